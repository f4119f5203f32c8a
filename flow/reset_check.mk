# ============================================================================
# reset_check.mk : reset crossings of the elaborated design
# ============================================================================

.PHONY: reset-check reset-check-cases

RESET_CHECK := $(BUILD)/reset-check

reset-check-cases:
	BUILD_DIR=$(abspath $(RESET_CHECK))/cases ECP5_BB=$(ECP5_BB) bash tests/reset/run.sh

# The design run repeats the cases in its own folder, so that CI can run both
# targets side by side and still fail on the cases alone while the design
# run is a known miss.
reset-check:
	BUILD_DIR=$(abspath $(RESET_CHECK))/self-test ECP5_BB=$(ECP5_BB) bash tests/reset/run.sh
	mkdir -p $(RESET_CHECK)
	yosys -q -l $(RESET_CHECK)/yosys.log -p "read_slang $(ECP5_BB) $(RTL) --top $(TOP); \
	  hierarchy -check -top $(TOP); proc; flatten; opt_clean; write_json $(RESET_CHECK)/$(TOP).json"
	python3 tools/reset_check.py $(RESET_CHECK)/$(TOP).json --top $(TOP) \
	  --table flow/reset_domains.txt --list $(RESET_CHECK)/flagged.txt
