# Hand-off of both levels from their final databases: GDS, abstract, Liberty, netlists, SPEF and SDC

.PHONY: handoff handoff-set handoff-sdc-selftest handoff-checks-selftest

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
# the read-back table and manifest of the set, beside the levels' own folders
HANDOFF_SUFFIX := $(if $(filter eqam,$(SET)),,_$(SET))
HANDOFF_LEVELS := $(PART) $(TOP)
HANDOFF_MODES := func shift
HANDOFF_SIGNOFF := $(BUILD)/signoff
LAYOUT_THREADS ?= 4

# A read-back pair may differ by 5 ps in any slack, and the period and counts must be equal.
HANDOFF_CLOCK := core_clk
HANDOFF_TOLERANCE_NS := 0.005

# This file is read before mk/layout.mk, so targets and prerequisites name the layout's files by
# path, and the layout's variables are used in recipes only.
HANDOFF_WORDS = $(TIMER_VERSION) threads $(LAYOUT_THREADS) corners $(TECH_CORNERS)
HANDOFF_ENV = TECH_TCL=$(LAYOUT_TECH) LAYOUT_THREADS=$(LAYOUT_THREADS)

# $(call handoff_run,ENVIRONMENT,SCRIPT,LOG)
define handoff_run
	@echo "handoff: $(2) > $(3)"
	@$(HANDOFF_ENV) $(1) $(PNR) $(2) > $(3) 2>&1 || { tail -n 30 $(3); echo "handoff: $(2) failed, see $(3)"; exit 1; }
endef

# $(call handoff_block_lib,BLOCK,CORNER): the hand-off Liberty of a block placed in the level
handoff_block_lib = $(if $(1),$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib)

# $(call handoff_level,DESIGN,BLOCK)
define handoff_level
HANDOFF_$(1)_LAYOUT_VIEWS := $(BUILD)/$(1)/layout/$(1).lef $(foreach corner,$(TECH_CORNERS),$(BUILD)/$(1)/layout/$(1)_$(corner).lib)
HANDOFF_$(1)_VIEWS := $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef \
  $(foreach corner,$(TECH_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib)
HANDOFF_$(1)_NETLISTS := $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).pg.v
HANDOFF_$(1)_SPEFS := $(foreach corner,$(TECH_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef)
HANDOFF_$(1)_SDCS := $(foreach corner,$(TECH_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(corner).sdc))
HANDOFF_FILES += $$(HANDOFF_$(1)_VIEWS) $$(HANDOFF_$(1)_NETLISTS) $$(HANDOFF_$(1)_SPEFS) $$(HANDOFF_$(1)_SDCS)

# GDS, abstract and Liberty, as the layout flow wrote them
$(HANDOFF_WORK)/$(1)/views.stamp: $(BUILD)/$(1)/layout/6_final.gds $$(HANDOFF_$(1)_LAYOUT_VIEWS) FORCE
	$$(call content_stamp,$$@,$(BUILD)/$(1)/layout/6_final.gds $(BUILD)/$(1)/layout/6_final.def \
	  $$(HANDOFF_$(1)_LAYOUT_VIEWS) $(if $(2),$(BUILD)/$(2)/layout/6_final.gds) $$(TECH_LEF) scripts/handoff.py,$$(TECH_MACROS) $$(GDS_ALLOW_EMPTY))

$$(HANDOFF_$(1)_VIEWS) &: $(HANDOFF_WORK)/$(1)/views.stamp
	@echo "handoff: views of $(1) > $(HANDOFF_WORK)/$(1)/views.log"
	@$$(KLAYOUT_PYTHON) scripts/handoff.py views --design $(1) --layout $(BUILD)/$(1)/layout --out $(HANDOFF_DIR)/$(1) \
	  --corners $$(TECH_CORNERS) --tech-lef $$(TECH_LEF) --macros $$(TECH_MACROS) --allow-empty '$$(GDS_ALLOW_EMPTY)' \
	  $(if $(2),--block $(2)=$(BUILD)/$(2)/layout/6_final.gds) > $(HANDOFF_WORK)/$(1)/views.log 2>&1 \
	  || { cat $(HANDOFF_WORK)/$(1)/views.log; exit 1; }
	@grep -v -- ' -> ' $(HANDOFF_WORK)/$(1)/views.log

# netlists
$(HANDOFF_WORK)/$(1)/netlists.stamp: $(BUILD)/$(1)/layout/6_final.odb FORCE
	$$(call content_stamp,$$@,$(BUILD)/$(1)/layout/6_final.odb $(BUILD)/$(1)/layout/6_final.v \
	  scripts/handoff/netlists.tcl scripts/handoff.py,$$(HANDOFF_WORDS))

$$(HANDOFF_$(1)_NETLISTS) &: $(HANDOFF_WORK)/$(1)/netlists.stamp
	$$(call handoff_run,DESIGN=$(1) HANDOFF_DB=$(BUILD)/$(1)/layout/6_final.odb HANDOFF_OUT=$(HANDOFF_DIR)/$(1) \
	  HANDOFF_PHYSICAL=$(HANDOFF_WORK)/$(1)/physical.txt,scripts/handoff/netlists.tcl,$(HANDOFF_WORK)/$(1)/netlists.log)
	@$$(PYTHON) scripts/handoff.py netlists --flow $(BUILD)/$(1)/layout/6_final.v --logical $(HANDOFF_DIR)/$(1)/$(1).v \
	  --supplies $(HANDOFF_DIR)/$(1)/$(1).pg.v --physical $(HANDOFF_WORK)/$(1)/physical.txt

# parasitics, and their totals against sign-off's own extraction
$(HANDOFF_WORK)/$(1)/parasitics.stamp: $(BUILD)/$(1)/layout/6_final.odb FORCE
	$$(call content_stamp,$$@,$(BUILD)/$(1)/layout/6_final.odb $$(LAYOUT_TECH) $$(TECH_LEF) $$(RCX_RULES) \
	  flow/common/eco.tcl flow/common/cut_resistance.tcl scripts/handoff/parasitics.tcl,$$(HANDOFF_WORDS))

$$(HANDOFF_$(1)_SPEFS) &: $(HANDOFF_WORK)/$(1)/parasitics.stamp
	$$(call handoff_run,DESIGN=$(1) HANDOFF_DB=$(BUILD)/$(1)/layout/6_final.odb HANDOFF_OUT=$(HANDOFF_DIR)/$(1) \
	  HANDOFF_WORK=$(HANDOFF_WORK)/$(1) HANDOFF_CORNERS="$$(TECH_CORNERS)",scripts/handoff/parasitics.tcl,$(HANDOFF_WORK)/$(1)/parasitics.log)

$(HANDOFF_WORK)/$(1)/signoff_spef.stamp: $$(HANDOFF_$(1)_SPEFS) FORCE
	$$(call content_stamp,$$@,$$(HANDOFF_$(1)_SPEFS) $$(wildcard $(HANDOFF_SIGNOFF)/$(1)/parasitics/*.spef) scripts/handoff.py,)

$(HANDOFF_WORK)/$(1)/signoff_spef.txt: $(HANDOFF_WORK)/$(1)/signoff_spef.stamp
	@$$(PYTHON) scripts/handoff.py parasitics --design $(1) --ours $(HANDOFF_DIR)/$(1) \
	  --signoff $(HANDOFF_SIGNOFF)/$(1)/parasitics --corners $$(TECH_CORNERS) --out $$@

# read-back
$(HANDOFF_WORK)/$(1)/readback.stamp: $(HANDOFF_DIR)/$(1)/$(1).v $$(HANDOFF_$(1)_SPEFS) $$(HANDOFF_$(1)_SDCS) \
  $(foreach corner,$(TECH_CORNERS),$(call handoff_block_lib,$(2),$(corner))) FORCE
	$$(call content_stamp,$$@,$(HANDOFF_DIR)/$(1)/$(1).v $$(HANDOFF_$(1)_SPEFS) $$(HANDOFF_$(1)_SDCS) \
	  $(foreach corner,$(TECH_CORNERS),$(call handoff_block_lib,$(2),$(corner)) $$(LIB_$(corner))) \
	  constraints/$(1).sdc $$(SDC_HELPER) $$(LAYOUT_TECH) scripts/handoff/readback.tcl,$$(HANDOFF_WORDS) $(HANDOFF_CLOCK))
endef

# constraints, one session a mode and corner
# The port delays name the register nearest the mean clock arrival at the session's own corner, so
# each corner gets its own SDC, written with that corner's libraries, SPEF and block view.
# $(call handoff_constraints,DESIGN,BLOCK,CORNER)
define handoff_constraints
$(HANDOFF_WORK)/$(1)/constraints_$(3).stamp: $(BUILD)/$(1)/layout/6_final.odb $(HANDOFF_DIR)/$(1)/$(1)_$(3).spef \
  $(call handoff_block_lib,$(2),$(3)) FORCE
	$$(call content_stamp,$$@,$(BUILD)/$(1)/layout/6_final.odb $(HANDOFF_DIR)/$(1)/$(1)_$(3).spef \
	  $(call handoff_block_lib,$(2),$(3)) $$(LIB_$(3)) constraints/$(1).sdc $$(SDC_HELPER) \
	  $$(LAYOUT_TECH) scripts/handoff/constraints.tcl scripts/handoff.py,$$(HANDOFF_WORDS))

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(3).sdc) &: $(HANDOFF_WORK)/$(1)/constraints_$(3).stamp
	@for mode in $(HANDOFF_MODES); do \
	  log=$(HANDOFF_WORK)/$(1)/constraints_$$$${mode}_$(3).log; echo "handoff: scripts/handoff/constraints.tcl $$$$mode $(3) > $$$$log"; \
	  $$(HANDOFF_ENV) DESIGN=$(1) HANDOFF_MODE=$$$$mode HANDOFF_CORNER=$(3) \
	    HANDOFF_DB=$(BUILD)/$(1)/layout/6_final.odb HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef \
	    HANDOFF_BLOCK_LIBS="$(call handoff_block_lib,$(2),$(3))" HANDOFF_PROJECT_SDC=constraints/$(1).sdc \
	    HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$$$${mode}_$(3).sdc $$(PNR) scripts/handoff/constraints.tcl > $$$$log 2>&1 \
	    || { tail -n 30 $$$$log; echo "handoff: constraints of $(1) in $$$$mode at $(3) failed, see $$$$log"; exit 1; }; \
	done
	@$$(PYTHON) scripts/handoff.py sdc $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(3).sdc)
endef

# $(call handoff_readback,DESIGN,BLOCK,MODE,CORNER,KIND,SDC): figures of one fresh timing session
define handoff_readback
$(HANDOFF_WORK)/readback/$(1)/$(3)/$(4)/$(5).txt: $(HANDOFF_WORK)/$(1)/readback.stamp
	@mkdir -p $$(@D)
	@$$(HANDOFF_ENV) DESIGN=$(1) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) HANDOFF_KIND=$(5) HANDOFF_CLOCK=$(HANDOFF_CLOCK) \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(4).spef \
	  HANDOFF_BLOCK_LIBS="$(call handoff_block_lib,$(2),$(4))" HANDOFF_SDC=$(6) HANDOFF_FIGURES=$$@ \
	  $$(call TIME_SCRIPT,scripts/handoff/readback.tcl) > $$(@D)/$(5).log 2>&1 \
	  || { tail -n 20 $$(@D)/$(5).log; echo "handoff: read-back of $(1) $(3) $(4) with the $(5) SDC failed, see $$(@D)/$(5).log"; exit 1; }
endef

HANDOFF_BLOCK_$(PART) :=
HANDOFF_BLOCK_$(TOP) := $(PART)
HANDOFF_FILES :=
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level),$(HANDOFF_BLOCK_$(level)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(TECH_CORNERS), \
  $(eval $(call handoff_constraints,$(level),$(HANDOFF_BLOCK_$(level)),$(corner)))))

HANDOFF_RUNS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
  $(foreach corner,$(TECH_CORNERS),$(HANDOFF_WORK)/readback/$(level)/$(mode)/$(corner))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(TECH_CORNERS), \
  $(eval $(call handoff_readback,$(level),$(HANDOFF_BLOCK_$(level)),$(mode),$(corner),project,constraints/$(level).sdc)) \
  $(eval $(call handoff_readback,$(level),$(HANDOFF_BLOCK_$(level)),$(mode),$(corner),written,$(HANDOFF_DIR)/$(level)/$(level)_$(mode)_$(corner).sdc)))))

# read-back table and manifest, redone when the files they list or the scripts change
$(HANDOFF_WORK)/summary.stamp: FORCE
	$(call content_stamp,$@,scripts/handoff.py scripts/check_withdrawn.py,)

$(HANDOFF_DIR)/readback$(HANDOFF_SUFFIX).txt: $(foreach run,$(HANDOFF_RUNS),$(run)/project.txt $(run)/written.txt) $(HANDOFF_WORK)/summary.stamp
	@$(PYTHON) scripts/handoff.py readback --table $@ --tolerance-ns $(HANDOFF_TOLERANCE_NS) $(HANDOFF_RUNS)

# Earlier hand-offs wrote one SDC a mode, with the slow corner's reference registers, so these go.
$(HANDOFF_DIR)/MANIFEST$(HANDOFF_SUFFIX).sha256: $(HANDOFF_FILES) $(HANDOFF_WORK)/summary.stamp
	@rm -f $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc))
	@$(PYTHON) scripts/handoff.py manifest --out $@ $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)) \
	  --expect $(HANDOFF_FILES)

# Both sets, the twelve-channel build first. make signoff checks the build for the withdrawn SRAM before the
# hand-off exists, so each set's hand-off checks the hand-off folder once it is complete.
handoff:
	$(MAKE) SET=eqam handoff-set
	$(MAKE) SET=eqam16 handoff-set

handoff-set: $(HANDOFF_DIR)/MANIFEST$(HANDOFF_SUFFIX).sha256 $(HANDOFF_DIR)/readback$(HANDOFF_SUFFIX).txt \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(level)/signoff_spef.txt)
	$(PYTHON) scripts/check_withdrawn.py $(HANDOFF_DIR)

# self-tests
# $(call handoff_expect,STATUS,TEXT,LOG,COMMAND): the command must exit with STATUS and print TEXT
define handoff_expect
	@$(4) > $(3) 2>&1; status=$$?; grep -m 2 -- '$(2)' $(3); \
	  [ $$status -eq $(1) ] && grep -q -- '$(2)' $(3) \
	  || { echo "handoff self-test: expected exit $(1) and '$(2)', got exit $$status, see $(3)"; exit 1; }
endef

# $(call handoff_selftest_session,DESIGN,BLOCK,CORNER,SDC,FIGURES): the level timed in func under SDC
handoff_selftest_session = $(HANDOFF_ENV) DESIGN=$(1) HANDOFF_MODE=func HANDOFF_CORNER=$(3) \
  HANDOFF_KIND=written HANDOFF_CLOCK=$(HANDOFF_CLOCK) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef HANDOFF_BLOCK_LIBS="$(call handoff_block_lib,$(2),$(3))" \
  HANDOFF_SDC=$(4) HANDOFF_FIGURES=$(5) $(call TIME_SCRIPT,scripts/handoff/readback.tcl) > $(5:.txt=.log) 2>&1

# The read-back must fail on a written SDC without its output delays, on one with a shorter core
# clock and on the top's slow SDC timed at the fast corner, and must not pass an unfinished report.
# The project's own SDC is no plain SDC.
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest
HANDOFF_SELFTEST_RUN := $(HANDOFF_WORK)/readback/$(PART)/func/slow_1p08V_125C
HANDOFF_SELFTEST_SDC := $(HANDOFF_DIR)/$(PART)/$(PART)_func_slow_1p08V_125C.sdc
HANDOFF_SELFTEST_FAST_RUN := $(HANDOFF_WORK)/readback/$(TOP)/func/fast_1p32V_m40C
HANDOFF_SELFTEST_SLOW_SDC := $(HANDOFF_DIR)/$(TOP)/$(TOP)_func_slow_1p08V_125C.sdc
HANDOFF_SELFTEST_FAST_SDC := $(HANDOFF_DIR)/$(TOP)/$(TOP)_func_fast_1p32V_m40C.sdc
HANDOFF_COMPARE = $(PYTHON) scripts/handoff.py compare --tolerance-ns $(HANDOFF_TOLERANCE_NS)

handoff-sdc-selftest: $(HANDOFF_DIR)/readback$(HANDOFF_SUFFIX).txt
	@rm -rf $(HANDOFF_SELFTEST); mkdir -p $(HANDOFF_SELFTEST)
	@grep -v '^set_output_delay' $(HANDOFF_SELFTEST_SDC) > $(HANDOFF_SELFTEST)/no_outputs.sdc
	@sed 's/^\(create_clock -name core_clk -period\) [0-9.]*/\1 8.000000/' $(HANDOFF_SELFTEST_SDC) > $(HANDOFF_SELFTEST)/period.sdc
	@sed '$$d' $(HANDOFF_SELFTEST_RUN)/written.txt > $(HANDOFF_SELFTEST)/unfinished.txt
	@for edit in no_outputs period; do \
	  ! cmp -s $(HANDOFF_SELFTEST)/$$edit.sdc $(HANDOFF_SELFTEST_SDC) || { echo "handoff self-test: $$edit.sdc is unchanged"; exit 1; }; \
	  $(call handoff_selftest_session,$(PART),,slow_1p08V_125C,$(HANDOFF_SELFTEST)/$$edit.sdc,$(HANDOFF_SELFTEST)/$$edit.txt) \
	    || { echo "handoff self-test: the session on $$edit.sdc failed, see $(HANDOFF_SELFTEST)/$$edit.log"; exit 1; }; \
	done
	@! cmp -s $(HANDOFF_SELFTEST_SLOW_SDC) $(HANDOFF_SELFTEST_FAST_SDC) \
	  || { echo "handoff self-test: the slow and fast SDCs of $(TOP) are the same"; exit 1; }
	@$(call handoff_selftest_session,$(TOP),$(PART),fast_1p32V_m40C,$(HANDOFF_SELFTEST_SLOW_SDC),$(HANDOFF_SELFTEST)/wrong_corner.txt) \
	  || { echo "handoff self-test: the session on $(HANDOFF_SELFTEST_SLOW_SDC) failed, see $(HANDOFF_SELFTEST)/wrong_corner.log"; exit 1; }
	$(call handoff_expect,1,setup_to_outputs_ns written none,$(HANDOFF_SELFTEST)/no_outputs.compare, \
	  $(HANDOFF_COMPARE) --project $(HANDOFF_SELFTEST_RUN)/project.txt --written $(HANDOFF_SELFTEST)/no_outputs.txt)
	$(call handoff_expect,1,period_ns written 8.0000,$(HANDOFF_SELFTEST)/period.compare, \
	  $(HANDOFF_COMPARE) --project $(HANDOFF_SELFTEST_RUN)/project.txt --written $(HANDOFF_SELFTEST)/period.txt)
	$(call handoff_expect,1,: hold_[a-z_]*ns written,$(HANDOFF_SELFTEST)/wrong_corner.compare, \
	  $(HANDOFF_COMPARE) --project $(HANDOFF_SELFTEST_FAST_RUN)/project.txt --written $(HANDOFF_SELFTEST)/wrong_corner.txt)
	$(call handoff_expect,2,missing or unfinished,$(HANDOFF_SELFTEST)/unfinished.compare, \
	  $(HANDOFF_COMPARE) --project $(HANDOFF_SELFTEST_RUN)/project.txt --written $(HANDOFF_SELFTEST)/unfinished.txt)
	$(call handoff_expect,1,source is no SDC command,$(HANDOFF_SELFTEST)/project_sdc.lint, \
	  $(PYTHON) scripts/handoff.py sdc constraints/$(PART).sdc)
	@echo "handoff-sdc-selftest: every bad input failed as expected"

# The other checks must fail on an abstract without obstructions, on a netlist with supplies given
# as the logical one, on parasitics of the wrong corners and on a folder with a file that the
# hand-off no longer writes.
HANDOFF_CHECKS_SELFTEST := $(HANDOFF_WORK)/checks_selftest
HANDOFF_PART_FILES := $(notdir $(filter $(HANDOFF_DIR)/$(PART)/%,$(HANDOFF_FILES)))

handoff-checks-selftest: $(HANDOFF_FILES)
	@rm -rf $(HANDOFF_CHECKS_SELFTEST); mkdir -p $(HANDOFF_CHECKS_SELFTEST)/layout $(HANDOFF_CHECKS_SELFTEST)/spef \
	  $(HANDOFF_CHECKS_SELFTEST)/folder
	@ln -s $(foreach file,6_final.def 6_final.gds $(foreach corner,$(TECH_CORNERS),$(PART)_$(corner).lib), \
	  $(abspath $(BUILD))/$(PART)/layout/$(file)) $(HANDOFF_CHECKS_SELFTEST)/layout/
	@sed '/^  OBS/,/^  END$$/d' $(BUILD)/$(PART)/layout/$(PART).lef > $(HANDOFF_CHECKS_SELFTEST)/layout/$(PART).lef
	$(call handoff_expect,1,no obstruction,$(HANDOFF_CHECKS_SELFTEST)/views.log, \
	  $(KLAYOUT_PYTHON) scripts/handoff.py views --design $(PART) --layout $(HANDOFF_CHECKS_SELFTEST)/layout \
	  --out $(HANDOFF_CHECKS_SELFTEST)/out --corners $(TECH_CORNERS) --tech-lef $(TECH_LEF) --macros $(TECH_MACROS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)')
	$(call handoff_expect,1,names a supply,$(HANDOFF_CHECKS_SELFTEST)/netlists.log, \
	  $(PYTHON) scripts/handoff.py netlists --flow $(BUILD)/$(PART)/layout/6_final.v --logical $(HANDOFF_DIR)/$(PART)/$(PART).pg.v \
	  --supplies $(HANDOFF_DIR)/$(PART)/$(PART).pg.v --physical $(HANDOFF_WORK)/$(PART)/physical.txt)
	@for pair in slow_1p08V_125C:fast_1p32V_m40C typ_1p20V_25C:typ_1p20V_25C fast_1p32V_m40C:slow_1p08V_125C; do \
	  ln -s $(abspath $(HANDOFF_DIR))/$(PART)/$(PART)_$${pair#*:}.spef $(HANDOFF_CHECKS_SELFTEST)/spef/$(PART)_$${pair%:*}.spef; \
	done
	$(call handoff_expect,1,counts capacitance in,$(HANDOFF_CHECKS_SELFTEST)/parasitics.log, \
	  $(PYTHON) scripts/handoff.py parasitics --design $(PART) --ours $(HANDOFF_CHECKS_SELFTEST)/spef \
	  --signoff $(HANDOFF_SIGNOFF)/$(PART)/parasitics --corners $(TECH_CORNERS) --out $(HANDOFF_CHECKS_SELFTEST)/parasitics.txt)
	@ln -s $(addprefix $(abspath $(HANDOFF_DIR))/$(PART)/,$(HANDOFF_PART_FILES)) $(HANDOFF_CHECKS_SELFTEST)/folder/
	@cp $(HANDOFF_DIR)/$(PART)/$(PART)_func_slow_1p08V_125C.sdc $(HANDOFF_CHECKS_SELFTEST)/folder/$(PART)_func.sdc
	$(call handoff_expect,1,not of this hand-off,$(HANDOFF_CHECKS_SELFTEST)/manifest.log, \
	  $(PYTHON) scripts/handoff.py manifest --out $(HANDOFF_CHECKS_SELFTEST)/MANIFEST.sha256 $(HANDOFF_CHECKS_SELFTEST)/folder \
	  --expect $(addprefix $(HANDOFF_CHECKS_SELFTEST)/folder/,$(HANDOFF_PART_FILES)))
	@echo "handoff-checks-selftest: every bad input failed as expected"
