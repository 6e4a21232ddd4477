# Clock-path slew of both levels of a set, against the limit that each level's SDC sets

.PHONY: clock-slew clock-slew-selftest

CLOCK_SLEW_DIR := $(BUILD)/checks/clock_slew
CLOCK_SLEW_BUILD ?= $(BUILD)
CLOCK_SLEW_MODES := func shift
CLOCK_SLEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CLOCK_SLEW_THREADS ?= 4

# The set whose constraints are read. Another set's SDC can be tried on this set's layouts, such as
# the derivative's limit on release 1.0 (CLOCK_SLEW_SDC_SET=eqam16 SET=eqam).
CLOCK_SLEW_SDC_SET ?= $(SET)

# level, its partition as a macro, its SDC
CLOCK_SLEW_RUNS := $(PART)::constraints/$(CLOCK_SLEW_SDC_SET)_part.sdc \
  $(TOP):$(PART):constraints/$(CLOCK_SLEW_SDC_SET)_top.sdc

# The hand-off's parasitics, which carry the kit's via resistance as sign-off's do.
CLOCK_SLEW_INPUTS := $(foreach level,$(PART) $(TOP),$(foreach corner,$(CLOCK_SLEW_CORNERS), \
    $(CLOCK_SLEW_BUILD)/handoff/$(level)/$(level)_$(corner).spef)) \
  $(foreach corner,$(CLOCK_SLEW_CORNERS),$(CLOCK_SLEW_BUILD)/$(PART)/layout/$(PART)_$(corner).lib)

CLOCK_SLEW_SUMMARY := $(CLOCK_SLEW_DIR)/$(SET)$(if $(filter-out $(SET),$(CLOCK_SLEW_SDC_SET)),_with_$(CLOCK_SLEW_SDC_SET)).txt

# $(call clock_slew_session,LEVEL,BLOCK,SDC,MODE,CORNER,OUT,BUILD)
clock_slew_session = CLOCK_SLEW_LEVEL=$(1) CLOCK_SLEW_BLOCK=$(2) CLOCK_SLEW_SDC=$(3) CLOCK_SLEW_MODE=$(4) \
  CLOCK_SLEW_CORNER=$(5) CLOCK_SLEW_OUT=$(6) CLOCK_SLEW_BUILD=$(7) CLOCK_SLEW_THREADS=$(CLOCK_SLEW_THREADS) \
  $(call TIME_SCRIPT,scripts/clock_slew.tcl) > $(6)/session.log 2>&1

# every level, mode and corner, one session each
clock-slew: $(CLOCK_SLEW_INPUTS)
	@mkdir -p $(CLOCK_SLEW_DIR); status=0; \
	for run in $(CLOCK_SLEW_RUNS); do IFS=: read -r level block sdc <<< "$$run"; \
	  for mode in $(CLOCK_SLEW_MODES); do for corner in $(CLOCK_SLEW_CORNERS); do \
	    out=$(CLOCK_SLEW_DIR)/$$level/$$mode/$$corner; mkdir -p $$out; \
	    $(call clock_slew_session,$$level,$$block,$$sdc,$$mode,$$corner,$$out,$(CLOCK_SLEW_BUILD)) || status=1; \
	    echo; \
	    [ -s $$out/table.txt ] && cat $$out/table.txt; \
	    if [ -s $$out/verdict.txt ]; then head -1 $$out/verdict.txt; \
	    else echo "clock_slew $$level $$mode $$corner: FAIL (no verdict, see $$out/session.log)"; tail -3 $$out/session.log; status=1; fi; \
	  done; done; \
	done > $(CLOCK_SLEW_SUMMARY); \
	cat $(CLOCK_SLEW_SUMMARY); \
	sessions=$$(grep -c '^clock_slew ' $(CLOCK_SLEW_SUMMARY)); failed=$$(grep -c '^clock_slew .*: FAIL' $(CLOCK_SLEW_SUMMARY)); \
	if [ $$status -ne 0 ] || [ $$failed -ne 0 ]; then \
	  echo "clock-slew: FAIL in $$failed of $$sessions sessions, see $(CLOCK_SLEW_SUMMARY)"; exit 1; fi; \
	echo "clock-slew: PASS, every clock pin of $(PART) and $(TOP) within its limit in $$sessions sessions"

# The check must fail on a limit just below the worst slew that it measured, naming that pin, on a
# partition without its SPEF, and on a core clock that reaches no pin.
CLOCK_SLEW_SELFTEST := $(CLOCK_SLEW_DIR)/selftest
CLOCK_SLEW_SELFTEST_SDC := constraints/$(CLOCK_SLEW_SDC_SET)_part.sdc
CLOCK_SLEW_SELFTEST_CORNER := slow_1p08V_125C

# $(call clock_slew_expect,CASE,SDC,BUILD,TEXT): the session must fail with TEXT in its verdict
define clock_slew_expect
	@mkdir -p $(CLOCK_SLEW_SELFTEST)/$(1)
	@if $(call clock_slew_session,$(PART),,$(2),func,$(CLOCK_SLEW_SELFTEST_CORNER),$(CLOCK_SLEW_SELFTEST)/$(1),$(3)); then \
	  echo "clock-slew-selftest: $(1) passed"; exit 1; fi; \
	grep -qF -- "$(4)" $(CLOCK_SLEW_SELFTEST)/$(1)/verdict.txt || { \
	  echo "clock-slew-selftest: $(1) failed for another reason"; tail -5 $(CLOCK_SLEW_SELFTEST)/$(1)/session.log; exit 1; }; \
	echo "clock-slew-selftest $(1): $$(head -1 $(CLOCK_SLEW_SELFTEST)/$(1)/verdict.txt)"
endef

clock-slew-selftest: $(CLOCK_SLEW_BUILD)/handoff/$(PART)/$(PART)_$(CLOCK_SLEW_SELFTEST_CORNER).spef
	@rm -rf $(CLOCK_SLEW_SELFTEST); mkdir -p $(CLOCK_SLEW_SELFTEST)/measured $(CLOCK_SLEW_SELFTEST)/build/handoff/$(PART)
	@$(call clock_slew_session,$(PART),,$(CLOCK_SLEW_SELFTEST_SDC),func,$(CLOCK_SLEW_SELFTEST_CORNER),$(CLOCK_SLEW_SELFTEST)/measured,$(CLOCK_SLEW_BUILD)); \
	[ -s $(CLOCK_SLEW_SELFTEST)/measured/slews.txt ] || { \
	  echo "clock-slew-selftest: nothing measured, see $(CLOCK_SLEW_SELFTEST)/measured/session.log"; exit 1; }; \
	awk 'NR == 2 { printf "%s %.4f\n", $$NF, 0.98 * $$2 }' $(CLOCK_SLEW_SELFTEST)/measured/slews.txt > $(CLOCK_SLEW_SELFTEST)/worst.txt; \
	read -r pin limit < $(CLOCK_SLEW_SELFTEST)/worst.txt; \
	sed "s/^\(set_max_transition -clock_path\) [0-9.]*/\1 $$limit/" $(CLOCK_SLEW_SELFTEST_SDC) > $(CLOCK_SLEW_SELFTEST)/lowered.sdc; \
	! cmp -s $(CLOCK_SLEW_SELFTEST_SDC) $(CLOCK_SLEW_SELFTEST)/lowered.sdc || { \
	  echo "clock-slew-selftest: $(CLOCK_SLEW_SELFTEST_SDC) has no clock-path limit to lower"; exit 1; }; \
	printf 'worst %s ' "$$pin" > $(CLOCK_SLEW_SELFTEST)/expected.txt
	@sed 's/^\(create_clock .*\) \[get_ports [^]]*\]$$/\1/' $(CLOCK_SLEW_SELFTEST_SDC) > $(CLOCK_SLEW_SELFTEST)/no_tree.sdc; \
	! cmp -s $(CLOCK_SLEW_SELFTEST_SDC) $(CLOCK_SLEW_SELFTEST)/no_tree.sdc || { \
	  echo "clock-slew-selftest: $(CLOCK_SLEW_SELFTEST_SDC) has no clock on a port to take away"; exit 1; }
	@ln -s $(abspath $(CLOCK_SLEW_BUILD))/tech $(abspath $(CLOCK_SLEW_BUILD))/$(PART) $(CLOCK_SLEW_SELFTEST)/build/
	$(call clock_slew_expect,lowered,$(CLOCK_SLEW_SELFTEST)/lowered.sdc,$(CLOCK_SLEW_BUILD),$$(cat $(CLOCK_SLEW_SELFTEST)/expected.txt))
	$(call clock_slew_expect,no_spef,$(CLOCK_SLEW_SELFTEST_SDC),$(CLOCK_SLEW_SELFTEST)/build,missing input $(CLOCK_SLEW_SELFTEST)/build/handoff/$(PART)/$(PART)_$(CLOCK_SLEW_SELFTEST_CORNER).spef)
	$(call clock_slew_expect,no_tree,$(CLOCK_SLEW_SELFTEST)/no_tree.sdc,$(CLOCK_SLEW_BUILD),core_clk reaches no pin)
	@echo "clock-slew-selftest: every bad input failed as expected"

# Release 1.0's SDC sets no clock-path limit, so its sign-off goes on without this check.
ifneq ($(SET),eqam)
SIGNOFF_SCRIPTS += clock-slew-selftest clock-slew
endif
