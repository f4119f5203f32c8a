# ============================================================================
# release.mk : coverage, netlist, four-state and timing check runs
# ============================================================================

.PHONY: release-coverage release-netlist release-fourstate release-fourstate-plant release-netlist-plant \
        release-timing-test

COVERAGE_BAR ?= 90

# Every CI and release frame of the top-level testbench, with line counters
release-coverage:
	BUILD_DIR=$(abspath $(BUILD))/coverage JOBS=2 BAR=$(COVERAGE_BAR) bash tests/coverage/run.sh

# One short frame through the synthesized netlist, against the reference model
release-netlist: $(BUILD)/synth/$(TOP).json
	BUILD_DIR=$(abspath $(BUILD))/netlist NETLIST=$(abspath $(BUILD))/synth/$(TOP).json \
	  bash tests/netlist/run.sh

# The whole design in Icarus from power-up to past the end of every reset
release-fourstate:
	BUILD_DIR=$(abspath $(BUILD))/fourstate RTL="$(RTL)" ECP5_BB=$(ECP5_BB) bash tests/fourstate/run.sh

# The same checks on planted faults, each passing only when the check fails
release-fourstate-plant:
	BUILD_DIR=$(abspath $(BUILD))/fourstate RTL="$(RTL)" ECP5_BB=$(ECP5_BB) bash tests/fourstate/run.sh plant

release-netlist-plant: $(BUILD)/synth/$(TOP).json
	BUILD_DIR=$(abspath $(BUILD))/netlist-plant NETLIST=$(abspath $(BUILD))/synth/$(TOP).json \
	  bash tests/netlist/run.sh dropped plant

# The timing check of the release seeds on hand-written runs, each bad run
# refused by the check named for it
release-timing-test:
	python3 tests/release_timing/run_cases.py --build $(abspath $(BUILD))/release-timing-test
