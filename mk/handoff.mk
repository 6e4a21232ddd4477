# Hand-off of both levels from their final databases: GDS, abstract, Liberty, netlists and SPEF

.PHONY: handoff handoff-checks-selftest

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LEVELS := eqam_part eqam_top
HANDOFF_SIGNOFF := $(BUILD)/signoff
LAYOUT_THREADS ?= 4

# This file is read before mk/layout.mk, so targets and prerequisites name the layout's files by
# path, and the layout's variables are used in recipes only.
HANDOFF_WORDS = $(TIMER_VERSION) threads $(LAYOUT_THREADS) corners $(TECH_CORNERS)
HANDOFF_ENV = TECH_TCL=$(LAYOUT_TECH) LAYOUT_THREADS=$(LAYOUT_THREADS)

# $(call handoff_run,ENVIRONMENT,SCRIPT,LOG)
define handoff_run
	@echo "handoff: $(2) > $(3)"
	@$(HANDOFF_ENV) $(1) $(PNR) $(2) > $(3) 2>&1 || { tail -n 30 $(3); echo "handoff: $(2) failed, see $(3)"; exit 1; }
endef

# $(call handoff_level,DESIGN,BLOCK)
define handoff_level
HANDOFF_$(1)_LAYOUT_VIEWS := $(BUILD)/$(1)/layout/$(1).lef $(foreach corner,$(TECH_CORNERS),$(BUILD)/$(1)/layout/$(1)_$(corner).lib)
HANDOFF_$(1)_VIEWS := $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef \
  $(foreach corner,$(TECH_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib)
HANDOFF_$(1)_NETLISTS := $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).pg.v
HANDOFF_$(1)_SPEFS := $(foreach corner,$(TECH_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef)
HANDOFF_FILES += $$(HANDOFF_$(1)_VIEWS) $$(HANDOFF_$(1)_NETLISTS) $$(HANDOFF_$(1)_SPEFS)

# GDS, abstract and Liberty, as the layout flow wrote them
# The GDS is hashed here but not made. Its rule compares times with flow/common/gds.py, which a
# fresh checkout makes newer, and streaming it again would change the signed-off layout.
$(HANDOFF_WORK)/$(1)/views.stamp: $(BUILD)/$(1)/layout/6_final.def $$(HANDOFF_$(1)_LAYOUT_VIEWS) FORCE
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
	  flow/common/eco.tcl scripts/handoff/parasitics.tcl,$$(HANDOFF_WORDS))

$$(HANDOFF_$(1)_SPEFS) &: $(HANDOFF_WORK)/$(1)/parasitics.stamp
	$$(call handoff_run,DESIGN=$(1) HANDOFF_DB=$(BUILD)/$(1)/layout/6_final.odb HANDOFF_OUT=$(HANDOFF_DIR)/$(1) \
	  HANDOFF_WORK=$(HANDOFF_WORK)/$(1) HANDOFF_CORNERS="$$(TECH_CORNERS)",scripts/handoff/parasitics.tcl,$(HANDOFF_WORK)/$(1)/parasitics.log)

$(HANDOFF_WORK)/$(1)/signoff_spef.stamp: $$(HANDOFF_$(1)_SPEFS) FORCE
	$$(call content_stamp,$$@,$$(HANDOFF_$(1)_SPEFS) $$(wildcard $(HANDOFF_SIGNOFF)/$(1)/parasitics/*.spef) scripts/handoff.py,)

$(HANDOFF_WORK)/$(1)/signoff_spef.txt: $(HANDOFF_WORK)/$(1)/signoff_spef.stamp
	@$$(PYTHON) scripts/handoff.py parasitics --design $(1) --ours $(HANDOFF_DIR)/$(1) \
	  --signoff $(HANDOFF_SIGNOFF)/$(1)/parasitics --corners $$(TECH_CORNERS) --out $$@
endef

HANDOFF_BLOCK_eqam_part :=
HANDOFF_BLOCK_eqam_top := eqam_part
HANDOFF_FILES :=
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level),$(HANDOFF_BLOCK_$(level)))))

# manifest, redone when the files it lists or the scripts change
$(HANDOFF_WORK)/summary.stamp: FORCE
	$(call content_stamp,$@,scripts/handoff.py scripts/check_withdrawn.py,)

$(HANDOFF_DIR)/MANIFEST.sha256: $(HANDOFF_FILES) $(HANDOFF_WORK)/summary.stamp
	@$(PYTHON) scripts/handoff.py manifest --out $@ $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level))

handoff: $(HANDOFF_DIR)/MANIFEST.sha256 $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(level)/signoff_spef.txt)

# self-tests
# $(call handoff_expect,STATUS,TEXT,LOG,COMMAND): the command must exit with STATUS and print TEXT
define handoff_expect
	@$(4) > $(3) 2>&1; status=$$?; grep -m 2 -- '$(2)' $(3); \
	  [ $$status -eq $(1) ] && grep -q -- '$(2)' $(3) \
	  || { echo "handoff self-test: expected exit $(1) and '$(2)', got exit $$status, see $(3)"; exit 1; }
endef

# The checks must fail on an abstract without obstructions, on a netlist with supplies given
# as the logical one, and on parasitics of the wrong corners.
HANDOFF_CHECKS_SELFTEST := $(HANDOFF_WORK)/checks_selftest

handoff-checks-selftest: $(HANDOFF_FILES)
	@rm -rf $(HANDOFF_CHECKS_SELFTEST); mkdir -p $(HANDOFF_CHECKS_SELFTEST)/layout $(HANDOFF_CHECKS_SELFTEST)/spef
	@ln -s $(foreach file,6_final.def 6_final.gds $(foreach corner,$(TECH_CORNERS),eqam_part_$(corner).lib), \
	  $(abspath $(BUILD))/eqam_part/layout/$(file)) $(HANDOFF_CHECKS_SELFTEST)/layout/
	@sed '/^  OBS/,/^  END$$/d' $(BUILD)/eqam_part/layout/eqam_part.lef > $(HANDOFF_CHECKS_SELFTEST)/layout/eqam_part.lef
	$(call handoff_expect,1,no obstruction,$(HANDOFF_CHECKS_SELFTEST)/views.log, \
	  $(KLAYOUT_PYTHON) scripts/handoff.py views --design eqam_part --layout $(HANDOFF_CHECKS_SELFTEST)/layout \
	  --out $(HANDOFF_CHECKS_SELFTEST)/out --corners $(TECH_CORNERS) --tech-lef $(TECH_LEF) --macros $(TECH_MACROS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)')
	$(call handoff_expect,1,names a supply,$(HANDOFF_CHECKS_SELFTEST)/netlists.log, \
	  $(PYTHON) scripts/handoff.py netlists --flow $(BUILD)/eqam_part/layout/6_final.v --logical $(HANDOFF_DIR)/eqam_part/eqam_part.pg.v \
	  --supplies $(HANDOFF_DIR)/eqam_part/eqam_part.pg.v --physical $(HANDOFF_WORK)/eqam_part/physical.txt)
	@for pair in slow_1p08V_125C:fast_1p32V_m40C typ_1p20V_25C:typ_1p20V_25C fast_1p32V_m40C:slow_1p08V_125C; do \
	  ln -s $(abspath $(HANDOFF_DIR))/eqam_part/eqam_part_$${pair#*:}.spef $(HANDOFF_CHECKS_SELFTEST)/spef/eqam_part_$${pair%:*}.spef; \
	done
	$(call handoff_expect,1,counts capacitance in 0.88 pF,$(HANDOFF_CHECKS_SELFTEST)/parasitics.log, \
	  $(PYTHON) scripts/handoff.py parasitics --design eqam_part --ours $(HANDOFF_CHECKS_SELFTEST)/spef \
	  --signoff $(HANDOFF_SIGNOFF)/eqam_part/parasitics --corners $(TECH_CORNERS) --out $(HANDOFF_CHECKS_SELFTEST)/parasitics.txt)
	@echo "handoff-checks-selftest: every bad input failed as expected"
