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

.PHONY: all lint synth pnr pack sim unit model faults ci release release-pnr release-sim release-full release-bit release-timing clean
all: ci

-include flow/*.mk tests/*/*.mk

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
$(BUILD)/pnr/seed%/$(TOP).config: $(BUILD)/synth/$(TOP).json $(BUILD)/pnr/constraints.sha
	mkdir -p $(@D)
	$(fit_check)
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/$(TOP).json --lpf $(LPF) --placer static --seed $* \
	  $(PNR_FLAGS) --report $(@D)/report.json --write $(@D)/routed.json \
	  --textcfg $@ --log $(@D)/nextpnr.log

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
              model-cases review-test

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
	python3 tools/run_checks.py --build $(BUILD) --jobs 8 synth lint sim sim-mixed-stall faults $(UNIT_TESTS) \
	  --then pack

# ----------------------------------------------------------------------------
# Release: full-size runs from committed files
# ----------------------------------------------------------------------------

RELEASE_CONFIGS := $(foreach seed,$(SEEDS),$(BUILD)/pnr/seed$(seed)/$(TOP).config)

# A seed whose timing fails ends with an error; its report is still written.
release-pnr: $(BUILD)/synth/$(TOP).json
	-$(MAKE) -k -j4 $(RELEASE_CONFIGS)
	for seed in $(SEEDS); do \
	  python3 tools/pnr_summary.py --title "Seed $$seed" $(BUILD)/pnr/seed$$seed/report.json \
	    > $(BUILD)/pnr/seed$$seed/summary.md || true; done
	python3 tools/placement_png.py $(BUILD)/pnr/seed$(SEED)/routed.json $(BUILD)/pnr/placement.png

release-sim:
	BUILD_DIR=$(abspath $(BUILD))/tb-release JOBS=4 LIST=tests/top/tests_release.txt \
	  bash tests/top/run_ci.sh

release-full:
	BUILD_DIR=$(abspath $(BUILD))/tb-full bash tests/top/run_full.sh

release-bit: $(BUILD)/pnr/seed$(SEED)/$(TOP).bit

# Every clock must be met on the committed seed and on at least one other.
release-timing:
	python3 tools/pnr_summary.py --check --title "Seed $(SEED)" $(BUILD)/pnr/seed$(SEED)/report.json
	met=0; for seed in $(filter-out $(SEED),$(SEEDS)); do \
	  python3 tools/pnr_summary.py --check --title "Seed $$seed" $(BUILD)/pnr/seed$$seed/report.json \
	    > /dev/null && met=1; done; test $$met = 1

# The netlist smoke test builds for about an hour, so it runs beside the rest.
release: release-pnr
	python3 tools/run_checks.py --build $(BUILD) --jobs 4 release-timing release-sim release-full \
	  release-bit model io-timing-check release-coverage release-netlist release-fourstate

clean:
	rm -rf $(BUILD)/*
