# ============================================================================
# Makefile : build, test and release targets
# ============================================================================

BUILD    ?= build
TOP      := wainfleet_top
DEVICE   := --85k --package CABGA756 --speed 8
LPF      := constraints/wainfleet.lpf
SEED     ?= 1
SEEDS    ?= 1 2 3 4
JOBS     ?= 4

# Packages first, then the library, then the units
PACKAGES := rtl/pkg/wf_pkg.sv $(sort $(filter-out rtl/pkg/wf_pkg.sv,$(wildcard rtl/*/*_pkg.sv)))
RTL      := $(PACKAGES) $(sort $(wildcard rtl/lib/*.sv)) \
            $(sort $(filter-out $(PACKAGES) rtl/lib/%,$(wildcard rtl/*/*.sv)))
ECP5_BB  := $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: all lint synth pnr pack sim unit model faults ci release release-pnr release-sim release-full release-bit release-timing \
        release-packet-rate release-engine-rate clean
all: ci

-include flow/*.mk tests/*/*.mk

# A recipe that fails removes its target, so that a configuration written by a
# nextpnr run that then failed is never taken as up to date, nor packed.
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

lint:
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module $(TOP) \
	  flow/lint_cells.vlt -v $(ECP5_BB) $(RTL)
	yosys -q -l $(BUILD)/lint/slang.log -p "read_slang $(ECP5_BB) $(RTL) --top $(TOP); \
	  hierarchy -check -top $(TOP)"

# ----------------------------------------------------------------------------
# Synthesis, place and route, packing
# ----------------------------------------------------------------------------

# Stages rerun when the content of their inputs changes, not their dates,
# because a new checkout gives every file a new date.
define content_stamp
	mkdir -p $(@D)
	{ cat $(filter-out FORCE,$^); yosys -V; nextpnr-ecp5 --version; } 2>&1 | sha256sum > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new
endef

.PHONY: FORCE
$(BUILD)/synth/inputs.sha: $(RTL) flow/synth.tcl FORCE
	$(content_stamp)

$(BUILD)/pnr/constraints.sha: $(LPF) FORCE
	$(content_stamp)

$(BUILD)/synth/$(TOP).json: $(BUILD)/synth/inputs.sha
	mkdir -p $(BUILD)/synth
	BUILD=$(BUILD) TOP=$(TOP) RTL="$(RTL)" ECP5_BB=$(ECP5_BB) yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl

synth: $(BUILD)/synth/$(TOP).json

# Packing alone first, so a design that does not fit fails in minutes.
define fit_check
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/$(TOP).json --lpf $(LPF) --pack-only \
	  --log $(@D)/fit.log > /dev/null
	python3 tools/check_fit.py $(@D)/fit.log
endef

# One seed per folder; the release runs four side by side with make -j.
SEED_PNR = nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/$(TOP).json --lpf $(LPF) --placer static \
  --seed $* $(PNR_FLAGS) --report $(@D)/report.json --write $(@D)/routed.json \
  --textcfg $@ --log $(@D)/nextpnr.log

# Keep the command and exit status in nextpnr.status beside the log and the
# report, because make -k runs on past a failing seed and forgets its status.
$(BUILD)/pnr/seed%/$(TOP).config: $(BUILD)/synth/$(TOP).json $(BUILD)/pnr/constraints.sha
	mkdir -p $(@D)
	rm -f $(@D)/nextpnr.status $(@D)/nextpnr.log $(@D)/report.json $(@D)/routed.json
	$(fit_check)
	printf 'command %s\n' '$(SEED_PNR)' > $(@D)/nextpnr.status
	$(SEED_PNR); status=$$?; echo "exit $$status" >> $(@D)/nextpnr.status; exit $$status

pnr: $(BUILD)/pnr/seed$(SEED)/$(TOP).config

# CI's packing run proves the design places, routes and packs. It is not a
# timing sign-off, so it alone allows timing to fail, and says so.
$(BUILD)/pack/$(TOP).config: $(BUILD)/synth/$(TOP).json $(BUILD)/pnr/constraints.sha
	mkdir -p $(@D)
	$(fit_check)
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/$(TOP).json --lpf $(LPF) --placer static --seed 1 \
	  --timing-allow-fail --report $(@D)/report.json --textcfg $@ --log $(@D)/nextpnr.log
	python3 tools/pnr_summary.py --title "Packing run, timing allowed to fail" $(@D)/report.json

%.bit: %.config
	ecppack --compress $< $@

pack: $(BUILD)/pack/$(TOP).bit

# ----------------------------------------------------------------------------
# Unit tests and CI
# ----------------------------------------------------------------------------

.PHONY: sim-mixed-stall doc-check host-test control-test rx-test model-cases lib-test models-test sweep-test review-test

host-test:
	BUILD=$(abspath $(BUILD))/host/host sh tests/host/run.sh

control-test:
	BUILD=$(abspath $(BUILD))/host/ctrl sh tests/ctrl/run.sh

rx-test:
	python3 tests/rx/run_rx_tests.py --build $(BUILD)/rx --seeds 1

model-cases:
	BUILD_DIR=$(abspath $(BUILD))/model-cases bash tests/model/run.sh
	BUILD_DIR=$(abspath $(BUILD))/model-cases python3 tests/model/check_model.py

doc-check:
	python3 tools/check_docs.py

review-test:
	BUILD=$(abspath $(BUILD))/review bash tests/review/run.sh

lib-test:
	BUILD=$(abspath $(BUILD))/lib bash tests/lib/run.sh

models-test:
	BUILD=$(abspath $(BUILD))/models bash tests/models/run.sh

sweep-test:
	mkdir -p $(abspath $(BUILD))/sweep/sim0 $(abspath $(BUILD))/sweep/sim5 $(abspath $(BUILD))/sweep/sim7
	$(MAKE) -C tests/sweep test BUILD=$(abspath $(BUILD))/sweep

UNIT_TESTS := doc-check pins-check clocks-test lib-test models-test host-test control-test rx-test \
              slicer-test sweep-test ring-test cluster-test merger-test framer-test \
              model-cases review-test release-timing-test

unit:
	python3 tools/run_checks.py --build $(BUILD) --jobs 6 $(UNIT_TESTS)

# The CI frames; mixed_stall runs on its own because it is a known miss.
SIM_RUNS := errors_drift dropped refloss resets reset_words ref_41mhz ref_43mhz

sim:
	BUILD_DIR=$(abspath $(BUILD))/tb JOBS=4 bash tests/top/run_ci.sh $(SIM_RUNS)

sim-mixed-stall:
	BUILD_DIR=$(abspath $(BUILD))/tb-stall bash tests/top/run_ci.sh mixed_stall

faults:
	python3 tools/faults.py run --build $(abspath $(BUILD))/faults

ci:
	python3 tools/run_checks.py --build $(BUILD) --jobs 8 synth lint sim sim-mixed-stall faults \
	  reset-check-cases reset-check $(UNIT_TESTS) --then pack

# ----------------------------------------------------------------------------
# Release: full-size runs from committed files
# ----------------------------------------------------------------------------

RELEASE_CONFIGS := $(foreach seed,$(SEEDS),$(BUILD)/pnr/seed$(seed)/$(TOP).config)

# A failing seed leaves its status, log and report for release-timing.
release-pnr: $(BUILD)/synth/$(TOP).json
	-$(MAKE) -k -j4 $(RELEASE_CONFIGS)
	python3 tools/placement_png.py $(BUILD)/pnr/seed$(SEED)/routed.json $(BUILD)/pnr/placement.png

release-sim:
	BUILD_DIR=$(abspath $(BUILD))/tb-release JOBS=4 LIST=tests/top/tests_release.txt \
	  bash tests/top/run_ci.sh

release-full:
	BUILD_DIR=$(abspath $(BUILD))/tb-full bash tests/top/run_full.sh

# Packet cycle with backlogs in one and both regions, and the rate of one
# engine when windows exceed a bank
release-packet-rate:
	python3 tests/top/run_rates.py packets --build $(abspath $(BUILD))/tb-packets --jobs $(JOBS)

release-engine-rate:
	python3 tests/top/run_rates.py engine --build $(abspath $(BUILD))/tb-engine --jobs $(JOBS)

# Only the committed seed is packed, and only when it met every check.
release-bit:
	rm -f $(BUILD)/pnr/seed$(SEED)/$(TOP).bit
	python3 tools/pnr_summary.py --check $(SEED) $(BUILD)/pnr/seed$(SEED)
	ecppack --compress $(BUILD)/pnr/seed$(SEED)/$(TOP).config $(BUILD)/pnr/seed$(SEED)/$(TOP).bit

# The committed seed and at least one other must meet every check. The record
# names the checks that decided each seed.
release-timing:
	mkdir -p $(BUILD)/pnr
	python3 tools/pnr_summary.py --committed $(SEED) \
	  $(foreach seed,$(SEEDS),--check $(seed) $(BUILD)/pnr/seed$(seed)) > $(BUILD)/pnr/timing.md; \
	  status=$$?; cat $(BUILD)/pnr/timing.md; exit $$status

# The netlist smoke test builds for about an hour, so it runs beside the rest.
release: release-pnr
	python3 tools/run_checks.py --build $(BUILD) --jobs 4 release-timing release-sim release-full \
	  release-bit model io-timing-check release-coverage release-netlist release-fourstate \
	  release-packet-rate release-engine-rate

clean:
	rm -rf $(BUILD)/*
