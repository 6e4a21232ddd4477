# Synthesis, constraint checks and equivalence of both levels

.PHONY: synth-part synth-top sdc-check-part sdc-check-top equiv-part equiv-top equiv-part-placed early-part early-top

PART_SYNTH := $(BUILD)/$(PART)/synth
TOP_SYNTH := $(BUILD)/$(TOP)/synth
PART_EQUIV := $(BUILD)/$(PART)/equiv
TOP_EQUIV := $(BUILD)/$(TOP)/equiv

# RTL of the set
# The derivative takes the shared files with its own package and levels, gathered by links in one
# folder, because synthesis and equivalence read a folder.
ifeq ($(SET),eqam)
RTL_DIR ?= rtl
RTL_FILES := $(sort $(wildcard $(RTL_DIR)/*.sv))
else
RTL_DIR := $(SET_DIR)/rtl
# A unit that the set has its own copy of replaces the shared file of the same name.
RTL_OWN := $(wildcard rtl/$(SET)/*.sv)
RTL_SOURCES := $(filter-out rtl/eqam_top.sv $(addprefix rtl/,$(notdir $(RTL_OWN))),$(wildcard rtl/*.sv)) $(RTL_OWN)
RTL_FILES := $(sort $(addprefix $(RTL_DIR)/,$(notdir $(RTL_SOURCES))))

$(RTL_DIR)/sources.sha256: FORCE
	$(call content_stamp,$@,$(RTL_SOURCES),)

$(RTL_FILES) &: $(RTL_DIR)/sources.sha256
	@rm -f $(RTL_DIR)/*.sv
	@for source in $(RTL_SOURCES); do ln -s $(abspath .)/$$source $(RTL_DIR)/; done

$(PART_SYNTH)/inputs.sha256 $(TOP_SYNTH)/inputs.sha256: $(RTL_FILES)
endif
SDC_HELPER := /opt/signoff/sdc.tcl
SLOW_INPUTS = $(TECH_DIR)/slow_1p08V_125C.libs $(LIB_SLOW)
SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_HELPER) $(SLOW_INPUTS) $(TECH_DIR)/lef.list $(LEF_FILES)

# The partition's slow Liberty view, once layout writes one. Left empty, the top is synthesized
# and checked with the partition as a black box of its RTL ports.
PART_VIEW_LIB ?=

# The partition's netlist after global placement, with its scan chains stitched.
PART_PLACED_NETLIST ?= $(BUILD)/$(PART)/layout/placed.v

# What the early sign-off run reads for each level: the placed DEF once layout names it, else the netlist.
PART_EARLY_INPUT ?= $(PART_SYNTH)/$(PART).v
TOP_EARLY_INPUT ?= $(TOP_SYNTH)/$(TOP).v

synth: synth-part synth-top
sdc-check: sdc-check-part sdc-check-top
equiv: equiv-part equiv-top

# synthesis
synth-part: $(PART_SYNTH)/$(PART).v
synth-top: $(TOP_SYNTH)/$(TOP).v

$(PART_SYNTH)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(SYNTH_INPUTS) constraints/$(PART).sdc,$(SYNTH_VERSION))

$(PART_SYNTH)/$(PART).v: $(PART_SYNTH)/inputs.sha256
	$(call SYNTHESIZE,$(PART),$(PART_SYNTH),$(RTL_DIR)) > $(PART_SYNTH)/synth.log 2>&1 || { tail -20 $(PART_SYNTH)/synth.log; exit 1; }
	@cat $(PART_SYNTH)/summary.txt

$(TOP_SYNTH)/inputs.sha256: $(if $(PART_VIEW_LIB),views-part) FORCE
	$(call content_stamp,$@,$(SYNTH_INPUTS) constraints/$(TOP).sdc $(PART_VIEW_LIB),$(SYNTH_VERSION) $(PART_VIEW_LIB))

$(TOP_SYNTH)/$(TOP).v: $(TOP_SYNTH)/inputs.sha256
	$(call SYNTHESIZE,$(TOP),$(TOP_SYNTH),$(RTL_DIR),$(PART_VIEW_LIB)) > $(TOP_SYNTH)/synth.log 2>&1 || { tail -20 $(TOP_SYNTH)/synth.log; exit 1; }
	@cat $(TOP_SYNTH)/summary.txt

# constraints read against the netlists, both modes
SDC_CHECK_INPUTS = constraints/check_sdc.tcl $(CHECK_HOOKS) $(SDC_HELPER) $(SLOW_INPUTS)
PART_CHECK_NETLISTS := $(PART_SYNTH)/$(PART).v
TOP_CHECK_NETLISTS := $(if $(PART_VIEW_LIB),,$(PART_SYNTH)/$(PART).v) $(TOP_SYNTH)/$(TOP).v

sdc-check-part: $(PART_SYNTH)/sdc_func.txt $(PART_SYNTH)/sdc_shift.txt
sdc-check-top: $(TOP_SYNTH)/sdc_func.txt $(TOP_SYNTH)/sdc_shift.txt

$(PART_SYNTH)/sdc.sha256: $(PART_CHECK_NETLISTS) FORCE
	$(call content_stamp,$@,$(SDC_CHECK_INPUTS) constraints/$(PART).sdc $(PART_CHECK_NETLISTS),$(TIMER_VERSION))

$(PART_SYNTH)/sdc_%.txt: $(PART_SYNTH)/sdc.sha256
	SIGNOFF_MODE=$* CHECK_HOOKS=$(CHECK_HOOKS) CHECK_LEVEL=$(PART) CHECK_REPORT=$@ CHECK_NETLISTS="$(PART_CHECK_NETLISTS)" CHECK_LIBS="$(LIB_SLOW)" \
	    $(call TIME_SCRIPT,constraints/check_sdc.tcl) > $(PART_SYNTH)/sdc_$*.log 2>&1 || { grep check_sdc $(PART_SYNTH)/sdc_$*.log; exit 1; }
	@grep "^check_sdc" $(PART_SYNTH)/sdc_$*.log

$(TOP_SYNTH)/sdc.sha256: $(TOP_CHECK_NETLISTS) FORCE
	$(call content_stamp,$@,$(SDC_CHECK_INPUTS) constraints/$(TOP).sdc $(TOP_CHECK_NETLISTS) $(PART_VIEW_LIB),$(TIMER_VERSION))

$(TOP_SYNTH)/sdc_%.txt: $(TOP_SYNTH)/sdc.sha256
	SIGNOFF_MODE=$* CHECK_HOOKS=$(CHECK_HOOKS) CHECK_LEVEL=$(TOP) CHECK_REPORT=$@ CHECK_NETLISTS="$(TOP_CHECK_NETLISTS)" CHECK_LIBS="$(LIB_SLOW) $(PART_VIEW_LIB)" \
	    $(call TIME_SCRIPT,constraints/check_sdc.tcl) > $(TOP_SYNTH)/sdc_$*.log 2>&1 || { grep check_sdc $(TOP_SYNTH)/sdc_$*.log; exit 1; }
	@grep "^check_sdc" $(TOP_SYNTH)/sdc_$*.log

# equivalence with the RTL
EQUIV_INPUTS = $(RTL_FILES) $(EQUIV_SCRIPTS) $(SLOW_INPUTS)

equiv-part: $(PART_EQUIV)/synth.pass
equiv-top: $(TOP_EQUIV)/synth.pass
equiv-part-placed: $(PART_EQUIV)/placed.pass

$(PART_EQUIV)/synth.sha256: $(PART_SYNTH)/$(PART).v FORCE
	$(call content_stamp,$@,$(EQUIV_INPUTS) $(PART_SYNTH)/$(PART).v,$(EQUIV_VERSION))

$(PART_EQUIV)/synth.pass: $(PART_EQUIV)/synth.sha256
	$(call PROVE,$(PART),$(PART_SYNTH)/$(PART).v,$(PART_EQUIV)/synth,$(PART_SYNTH)/stages)
	@touch $@

$(TOP_EQUIV)/synth.sha256: $(TOP_SYNTH)/$(TOP).v FORCE
	$(call content_stamp,$@,$(EQUIV_INPUTS) $(TOP_SYNTH)/$(TOP).v,$(EQUIV_VERSION))

$(TOP_EQUIV)/synth.pass: $(TOP_EQUIV)/synth.sha256
	$(call PROVE,$(TOP),$(TOP_SYNTH)/$(TOP).v,$(TOP_EQUIV)/synth,$(TOP_SYNTH)/stages)
	@touch $@

$(PART_EQUIV)/placed.sha256: ci-place-part $(PART_SYNTH)/$(PART).v FORCE
	$(call content_stamp,$@,$(EQUIV_INPUTS) $(PART_PLACED_NETLIST),$(EQUIV_VERSION))

$(PART_EQUIV)/placed.pass: $(PART_EQUIV)/placed.sha256
	$(call PROVE,$(PART),$(PART_PLACED_NETLIST),$(PART_EQUIV)/placed,$(PART_SYNTH)/stages,--scan-inserted)
	@touch $@

# early sign-off: constraints and taps in every mode and corner, before routing
early-part: $(PART_EARLY_INPUT)
	signoff run signoff/$(PART).toml --early $(PART_EARLY_INPUT)

early-top: $(TOP_EARLY_INPUT)
	signoff run signoff/$(TOP).toml --early $(TOP_EARLY_INPUT)
