# Flat timing and clock report across the top and its four partitions

.PHONY: flat-timing clock-report flat-timing-selftest

FLAT_DIR := $(SET_DIR)/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
FLAT_CLOCK_CORNERS := slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C

# worst setup and hold of each level over its modes and corners, as runs/signoff.csv records them;
# a flat class below them is marked in the summary
FLAT_LEVEL_SLACK_eqam := eqam_part {1.005 0.091} eqam_top {2.118 0.086}
FLAT_LEVEL_SLACK_eqam16 := eqam16_part {0.545 0.065} eqam16_top {2.029 0.097}
FLAT_LEVEL_SLACK := $(FLAT_LEVEL_SLACK_$(SET))

# inputs that the design never reads, so they end untimed; the same as the top's sign-off allows
FLAT_UNREAD_INPUTS := ahb_htrans[0]

FLAT_ENV = FLAT_BUILD=$(BUILD) FLAT_PART=$(PART) FLAT_TOP=$(TOP) FLAT_LEVEL_SLACK="$(FLAT_LEVEL_SLACK)" FLAT_UNREAD_INPUTS="$(FLAT_UNREAD_INPUTS)"

# The hand-off's parasitics, which carry the kit's via resistance as sign-off's do.
FLAT_SPEFS := $(foreach level,$(PART) $(TOP),$(foreach corner,$(FLAT_CORNERS),$(BUILD)/handoff/$(level)/$(level)_$(corner).spef))

# every mode and corner, and the table of their worst slacks
flat-timing: $(FLAT_SPEFS)
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    out=$(FLAT_DIR)/timing/$$mode/$$corner; mkdir -p $$out; rm -f $$out/verdict.txt; \
	    $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$$out \
	        $(call TIME_SCRIPT,scripts/flat_timing.tcl) > $$out/session.log 2>&1 || status=1; \
	    if [ -s $$out/verdict.txt ]; then head -1 $$out/verdict.txt; \
	    else echo "flat_timing $$mode $$corner: FAIL (no verdict, see $$out/session.log)"; tail -3 $$out/session.log; status=1; fi; \
	done; done; \
	{ printf '%-6s %-16s %9s %9s %9s %9s %6s %6s\n' mode corner setup_ns setup_tns hold_ns hold_tns setup_v hold_v; \
	  for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    summary=$(FLAT_DIR)/timing/$$mode/$$corner/summary.txt; \
	    [ -s $$summary ] || { echo "$$mode $$corner: no summary"; continue; }; \
	    awk -v mode=$$mode -v corner=$$corner '{ value[$$1] = $$2 } END { \
	        printf "%-6s %-16s %9s %9s %9s %9s %6s %6s\n", mode, corner, value["setup_wns_ns"], value["setup_tns_ns"], \
	            value["hold_wns_ns"], value["hold_tns_ns"], value["setup_violating_endpoints"], value["hold_violating_endpoints"] }' $$summary; \
	  done; done; } > $(FLAT_DIR)/timing.txt; \
	cat $(FLAT_DIR)/timing.txt; \
	exit $$status

# insertion delay and skew at each corner, in the functional mode
clock-report: $(FLAT_SPEFS)
	@status=0; \
	for corner in $(FLAT_CLOCK_CORNERS); do \
	    out=$(FLAT_DIR)/clocks/$$corner; mkdir -p $$out; rm -f $$out/verdict.txt $$out/clocks.txt; \
	    $(FLAT_ENV) FLAT_CHECKS=clocks FLAT_MODE=func FLAT_CORNER=$$corner FLAT_OUT=$$out \
	        $(call TIME_SCRIPT,scripts/flat_timing.tcl) > $$out/session.log 2>&1 || status=1; \
	    if [ -s $$out/clocks.txt ]; then sed '/^Clock /,$$d' $$out/clocks.txt; \
	    else echo "clock report $$corner: FAIL (no table, see $$out/session.log)"; tail -3 $$out/session.log; status=1; fi; \
	done; \
	exit $$status

# The flat check must fail on a core clock cut to 4 ns and on a partition without its SPEF.
FLAT_SELFTEST_DIR := $(FLAT_DIR)/selftest
flat-timing-selftest: $(FLAT_SPEFS)
	@rm -rf $(FLAT_SELFTEST_DIR); mkdir -p $(FLAT_SELFTEST_DIR)/build/$(PART)/layout $(FLAT_SELFTEST_DIR)/build/handoff
	@if $(FLAT_ENV) FLAT_CORE_PERIOD=4 FLAT_MODE=func FLAT_CORNER=slow_1p08V_125C FLAT_OUT=$(FLAT_SELFTEST_DIR)/period \
	        $(call TIME_SCRIPT,scripts/flat_timing.tcl) > $(FLAT_SELFTEST_DIR)/period.log 2>&1; then \
	    echo "flat-timing-selftest: a 4 ns core clock passed"; exit 1; fi; \
	grep -q "FAIL (negative setup slack" $(FLAT_SELFTEST_DIR)/period/verdict.txt || { \
	    echo "flat-timing-selftest: a 4 ns core clock failed for another reason"; cat $(FLAT_SELFTEST_DIR)/period.log; exit 1; }; \
	head -1 $(FLAT_SELFTEST_DIR)/period/verdict.txt
	@ln -s $(abspath $(BUILD))/tech $(abspath $(BUILD))/$(TOP) $(FLAT_SELFTEST_DIR)/build/
	@ln -s $(abspath $(BUILD))/handoff/$(TOP) $(FLAT_SELFTEST_DIR)/build/handoff/
	@ln -s $(abspath $(BUILD))/$(PART)/layout/6_final.v $(FLAT_SELFTEST_DIR)/build/$(PART)/layout/
	@if FLAT_BUILD=$(FLAT_SELFTEST_DIR)/build FLAT_PART=$(PART) FLAT_TOP=$(TOP) FLAT_MODE=func FLAT_CORNER=slow_1p08V_125C FLAT_OUT=$(FLAT_SELFTEST_DIR)/spef \
	        $(call TIME_SCRIPT,scripts/flat_timing.tcl) > $(FLAT_SELFTEST_DIR)/spef.log 2>&1; then \
	    echo "flat-timing-selftest: a partition without SPEF passed"; exit 1; fi; \
	grep -q "FAIL (missing input .*handoff/$(PART)/$(PART)_slow_1p08V_125C.spef" $(FLAT_SELFTEST_DIR)/spef/verdict.txt || { \
	    echo "flat-timing-selftest: a partition without SPEF failed for another reason"; cat $(FLAT_SELFTEST_DIR)/spef.log; exit 1; }; \
	head -1 $(FLAT_SELFTEST_DIR)/spef/verdict.txt
	@echo "flat-timing-selftest: both bad inputs failed as expected"

SIGNOFF_SCRIPTS += flat-timing clock-report
