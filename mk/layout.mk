# Layout of the partition and the top, from the netlist to GDS and views

LAYOUT_PROVIDES += ci-place-part check-floorplan-part layout-part views-part layout-top views-top

LAYOUT_THREADS ?= 4
LAYOUT_VIEWER ?= openroad
LAYOUT_TECH := $(TECH_DIR)/tech.tcl
LAYOUT_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
PNR = $(if $(ROUTER_EXE),$(ROUTER_EXE) -exit,$(error ROUTER_EXE is not set: tools/tools.mk names the router))

PART_NETLIST ?= $(BUILD)/$(PART)/synth/$(PART).v
PART_SDC ?= constraints/$(PART).sdc
PART_LAYOUT := $(BUILD)/$(PART)/layout
TOP_NETLIST ?= $(BUILD)/$(TOP)/synth/$(TOP).v
TOP_SDC ?= constraints/$(TOP).sdc
TOP_LAYOUT := $(BUILD)/$(TOP)/layout

# A level's stage script: the set's own where it has one, else release 1.0's for the same level.
# $(call stage_script,LEVEL,STAGE,RELEASE_LEVEL)
stage_script = $(or $(wildcard flow/$(1)/$(2).tcl),flow/$(3)/$(2).tcl)

# what synthesis, equivalence and the early sign-off read from the partition's layout
PART_PLACED_NETLIST := $(PART_LAYOUT)/2_place.v
PART_EARLY_INPUT := $(PART_LAYOUT)/2_place.def
PART_VIEW_LIB ?= $(PART_LAYOUT)/$(PART)_slow_1p08V_125C.lib

# the derivative's stages set the kit's via resistances again, which release 1.0's do not
CUT_RESISTANCE := $(if $(filter eqam,$(SET)),,flow/common/cut_resistance.tcl)
# and its global route and ECO stages repair the clock slew on routed wires
CLOCK_SLEW_ROUTED := $(if $(filter eqam,$(SET)),,flow/common/clock.tcl flow/common/clock_slew_routed.tcl)
# and its floorplans place spare cells
SPARE_CELLS := $(if $(filter eqam,$(SET)),,flow/common/spares.tcl)
LAYOUT_COMMON := flow/common/read_design.tcl flow/common/floorplan.tcl flow/common/scan.tcl flow/common/reports.tcl $(LAYOUT_HOOKS) $(CUT_RESISTANCE)
LAYOUT_TIMED := flow/common/read_design.tcl flow/common/reports.tcl flow/common/repair.tcl $(LAYOUT_HOOKS) $(CUT_RESISTANCE)
PART_VIEWS := $(PART_LAYOUT)/$(PART).lef $(foreach corner,$(LAYOUT_CORNERS),$(PART_LAYOUT)/$(PART)_$(corner).lib)
TOP_VIEWS := $(TOP_LAYOUT)/$(TOP).lef $(foreach corner,$(LAYOUT_CORNERS),$(TOP_LAYOUT)/$(TOP)_$(corner).lib)
PART_LIBS := $(foreach corner,$(LAYOUT_CORNERS),$(PART_LAYOUT)/$(PART)_$(corner).lib)

PART_ENV = DESIGN=$(PART) LAYOUT_DIR=$(PART_LAYOUT) NETLIST=$(PART_NETLIST) SDC=$(PART_SDC) \
  TECH_TCL=$(LAYOUT_TECH) LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) BLOCK_LEFS= BLOCK_LIBS= START_DB=
TOP_ENV = DESIGN=$(TOP) LAYOUT_DIR=$(TOP_LAYOUT) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) \
  TECH_TCL=$(LAYOUT_TECH) LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) START_DB= \
  BLOCK_LEFS=$(PART_LAYOUT)/$(PART).lef BLOCK_LIBS="$(PART_LIBS)"

# Each stage depends on a stamp of its inputs' hashes (content_stamp), so it runs again when what
# it reads changes, not when a file is touched.
LAYOUT_WORDS = $(TIMER_VERSION) threads $(LAYOUT_THREADS)

# $(call layout_run,ENVIRONMENT,SCRIPT,LOG)
define layout_run
	@echo "layout: $(2) > $(3)"
	@$(1) $(PNR) $(2) > $(3) 2>&1 || { tail -n 30 $(3); echo "layout: $(2) failed, see $(3)"; exit 1; }
endef

# $(call layout_stage,LEVEL_DIR,STAGE,PREVIOUS,INPUTS,ENVIRONMENT,SCRIPT)
# A stage from the clock tree on: its stamp, and its database and DEF from the previous stage's.
define layout_stage
$(1)/$(2).stamp: $(4) FORCE
	$$(call content_stamp,$$@,$(4),$$(LAYOUT_WORDS))

$(1)/$(2).odb $(1)/$(2).def &: $(1)/$(2).stamp $(1)/$(3).odb
	$$(call layout_run,$(5) START_DB=$(1)/$(3).odb,$(6),$(1)/$(2).log)
endef

# $(call stream_gds,LEVEL_DIR,DESIGN,BLOCK_LEFS,BLOCK_GDS)
define stream_gds
	@echo "layout: flow/common/gds.py > $(1)/6_final_gds.log"
	@$(PYTHON) flow/common/gds.py --def $(1)/6_final.def --top $(2) --lyt $(KLAYOUT_TECH) --map $(LAYER_MAP) \
	  --lef $(LEF_FILES) $(3) --gds $(GDS_FILES) --block-gds $(4) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $(1)/6_final.gds > $(1)/6_final_gds.log 2>&1 || { cat $(1)/6_final_gds.log; exit 1; }
	@tail -n 1 $(1)/6_final_gds.log
endef

# $(call write_views,ENVIRONMENT,LEVEL_DIR) runs one session a corner, because with several
# corners loaded a fast view takes the slow clock-to-output times.
define write_views
	@for corner in $(LAYOUT_CORNERS); do \
	  log=$(2)/abstract_$$corner.log; echo "layout: flow/common/abstract.tcl $$corner > $$log"; \
	  $(1) VIEW_DB=$(2)/6_final.odb VIEW_DIR=$(2) CORNER=$$corner $(PNR) flow/common/abstract.tcl > $$log 2>&1 \
	    || { tail -n 30 $$log; exit 1; }; \
	done
endef

.PHONY: layout-part views-part eco-part layout-top views-top eco-top layout-pictures \
  check-floorplan-part check-floorplan-top ci-place-part

# The stage rules are left out where a sub-make reads layouts that another step wrote, such as an
# ECO's, so that no stage of the level's own flow is redone into that build folder.
LAYOUT_RULES ?= 1
ifneq ($(LAYOUT_RULES),0)

# partition
PART_FLOORPLAN_INPUTS := $(PART_NETLIST) $(PART_SDC) $(LAYOUT_TECH) $(LAYOUT_COMMON) $(SPARE_CELLS) \
  $(call stage_script,$(PART),floorplan,eqam_part) $(call stage_script,$(PART),pdn,eqam_part)
PART_PLACE_INPUTS := $(PART_SDC) $(LAYOUT_TECH) $(LAYOUT_COMMON) $(SPARE_CELLS) $(call stage_script,$(PART),place,eqam_part)
# the derivative's trees are repaired for clock slew, which release 1.0 does not constrain
CLOCK_REPAIR := $(if $(filter eqam,$(SET)),,flow/common/clock_repair.tcl)
PART_CTS_INPUTS := $(PART_SDC) $(LAYOUT_TECH) $(LAYOUT_TIMED) $(SPARE_CELLS) flow/common/clock.tcl $(CLOCK_REPAIR) $(call stage_script,$(PART),cts,eqam_part)
PART_GROUTE_INPUTS := $(PART_SDC) $(LAYOUT_TECH) $(LAYOUT_TIMED) $(SPARE_CELLS) $(CLOCK_SLEW_ROUTED) $(call stage_script,$(PART),groute,eqam_part)
PART_ROUTE_INPUTS := $(PART_SDC) $(LAYOUT_TECH) $(LAYOUT_TIMED) $(call stage_script,$(PART),route,eqam_part)
PART_ECO_INPUTS := $(PART_SDC) $(LAYOUT_TECH) $(LAYOUT_TIMED) $(CLOCK_SLEW_ROUTED) flow/common/eco.tcl $(call stage_script,$(PART),eco,eqam_part)
PART_VIEW_INPUTS := $(PART_SDC) $(LAYOUT_TECH) flow/common/eco.tcl flow/common/cut_resistance.tcl flow/common/abstract.tcl

$(PART_LAYOUT)/1_floorplan.stamp: $(PART_FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,$@,$(PART_FLOORPLAN_INPUTS),$(LAYOUT_WORDS))

$(PART_LAYOUT)/1_floorplan.odb $(PART_LAYOUT)/1_floorplan.def &: $(PART_LAYOUT)/1_floorplan.stamp
	$(call layout_run,$(PART_ENV),$(call stage_script,$(PART),floorplan,eqam_part),$(PART_LAYOUT)/1_floorplan.log)

$(PART_LAYOUT)/2_place.stamp: $(PART_PLACE_INPUTS) FORCE
	$(call content_stamp,$@,$(PART_PLACE_INPUTS),$(LAYOUT_WORDS))

$(PART_LAYOUT)/2_place.odb $(PART_LAYOUT)/2_place.def $(PART_LAYOUT)/2_place.v &: $(PART_LAYOUT)/2_place.stamp $(PART_LAYOUT)/1_floorplan.odb
	$(call layout_run,$(PART_ENV) START_DB=$(PART_LAYOUT)/1_floorplan.odb,$(call stage_script,$(PART),place,eqam_part),$(PART_LAYOUT)/2_place.log)

$(eval $(call layout_stage,$(PART_LAYOUT),3_cts,2_place,$(PART_CTS_INPUTS),$(PART_ENV),$(call stage_script,$(PART),cts,eqam_part)))
$(eval $(call layout_stage,$(PART_LAYOUT),4_groute,3_cts,$(PART_GROUTE_INPUTS),$(PART_ENV),$(call stage_script,$(PART),groute,eqam_part)))
$(eval $(call layout_stage,$(PART_LAYOUT),5_route,4_groute,$(PART_ROUTE_INPUTS),$(PART_ENV),$(call stage_script,$(PART),route,eqam_part)))
$(eval $(call layout_stage,$(PART_LAYOUT),6_final,5_route,$(PART_ECO_INPUTS),$(PART_ENV),$(call stage_script,$(PART),eco,eqam_part)))

$(PART_LAYOUT)/gds.stamp: $(PART_LAYOUT)/6_final.def FORCE
	$(call content_stamp,$@,$(PART_LAYOUT)/6_final.def flow/common/gds.py,$(KLAYOUT_TECH) $(LAYER_MAP) $(GDS_FILES))

$(PART_LAYOUT)/6_final.gds: $(PART_LAYOUT)/gds.stamp
	$(call stream_gds,$(PART_LAYOUT),$(PART),,)

$(PART_LAYOUT)/views.stamp: $(PART_VIEW_INPUTS) FORCE
	$(call content_stamp,$@,$(PART_VIEW_INPUTS),$(LAYOUT_WORDS))

$(PART_VIEWS) &: $(PART_LAYOUT)/views.stamp $(PART_LAYOUT)/6_final.odb
	$(call write_views,$(PART_ENV),$(PART_LAYOUT))

layout-part: $(PART_LAYOUT)/6_final.gds
views-part: $(PART_VIEWS)
eco-part: $(PART_LAYOUT)/6_final.def

# top, on the views of the routed partition
TOP_FLOORPLAN_INPUTS := $(TOP_NETLIST) $(TOP_SDC) $(LAYOUT_TECH) $(LAYOUT_COMMON) $(SPARE_CELLS) $(PART_VIEWS) \
  $(call stage_script,$(TOP),floorplan,eqam_top) $(call stage_script,$(TOP),pdn,eqam_top)
TOP_PLACE_INPUTS := $(TOP_SDC) $(LAYOUT_TECH) $(LAYOUT_COMMON) $(SPARE_CELLS) $(PART_VIEWS) $(call stage_script,$(TOP),place,eqam_top)
# the derivative's top tree builder reads a copy of the partition's slow view, which its script writes
TREE_BUILDER_VIEW := $(if $(filter eqam,$(SET)),,flow/common/cts_view.tcl)
TOP_CTS_INPUTS := $(TOP_SDC) $(LAYOUT_TECH) $(LAYOUT_TIMED) $(SPARE_CELLS) $(PART_VIEWS) flow/common/clock.tcl $(CLOCK_REPAIR) $(TREE_BUILDER_VIEW) \
  $(call stage_script,$(TOP),cts,eqam_top)
TOP_GROUTE_INPUTS := $(TOP_SDC) $(LAYOUT_TECH) $(LAYOUT_TIMED) $(SPARE_CELLS) $(CLOCK_SLEW_ROUTED) $(PART_VIEWS) $(call stage_script,$(TOP),groute,eqam_top)
TOP_ROUTE_INPUTS := $(TOP_SDC) $(LAYOUT_TECH) $(LAYOUT_TIMED) $(PART_VIEWS) $(call stage_script,$(TOP),route,eqam_top)
TOP_ECO_INPUTS := $(TOP_SDC) $(LAYOUT_TECH) $(LAYOUT_TIMED) $(CLOCK_SLEW_ROUTED) $(PART_VIEWS) flow/common/eco.tcl flow/common/pin_diodes.tcl $(call stage_script,$(TOP),eco,eqam_top)
TOP_VIEW_INPUTS := $(TOP_SDC) $(LAYOUT_TECH) $(PART_VIEWS) flow/common/eco.tcl flow/common/cut_resistance.tcl flow/common/abstract.tcl

$(TOP_LAYOUT)/1_floorplan.stamp: $(TOP_FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,$@,$(TOP_FLOORPLAN_INPUTS),$(LAYOUT_WORDS))

$(TOP_LAYOUT)/1_floorplan.odb $(TOP_LAYOUT)/1_floorplan.def &: $(TOP_LAYOUT)/1_floorplan.stamp
	$(call layout_run,$(TOP_ENV),$(call stage_script,$(TOP),floorplan,eqam_top),$(TOP_LAYOUT)/1_floorplan.log)

$(TOP_LAYOUT)/2_place.stamp: $(TOP_PLACE_INPUTS) FORCE
	$(call content_stamp,$@,$(TOP_PLACE_INPUTS),$(LAYOUT_WORDS))

$(TOP_LAYOUT)/2_place.odb $(TOP_LAYOUT)/2_place.def $(TOP_LAYOUT)/2_place.v &: $(TOP_LAYOUT)/2_place.stamp $(TOP_LAYOUT)/1_floorplan.odb
	$(call layout_run,$(TOP_ENV) START_DB=$(TOP_LAYOUT)/1_floorplan.odb,$(call stage_script,$(TOP),place,eqam_top),$(TOP_LAYOUT)/2_place.log)

$(eval $(call layout_stage,$(TOP_LAYOUT),3_cts,2_place,$(TOP_CTS_INPUTS),$(TOP_ENV),$(call stage_script,$(TOP),cts,eqam_top)))
$(eval $(call layout_stage,$(TOP_LAYOUT),4_groute,3_cts,$(TOP_GROUTE_INPUTS),$(TOP_ENV),$(call stage_script,$(TOP),groute,eqam_top)))
$(eval $(call layout_stage,$(TOP_LAYOUT),5_route,4_groute,$(TOP_ROUTE_INPUTS),$(TOP_ENV),$(call stage_script,$(TOP),route,eqam_top)))
$(eval $(call layout_stage,$(TOP_LAYOUT),6_final,5_route,$(TOP_ECO_INPUTS),$(TOP_ENV),$(call stage_script,$(TOP),eco,eqam_top)))

$(TOP_LAYOUT)/gds.stamp: $(TOP_LAYOUT)/6_final.def $(PART_LAYOUT)/6_final.gds FORCE
	$(call content_stamp,$@,$(TOP_LAYOUT)/6_final.def $(PART_LAYOUT)/6_final.gds $(PART_LAYOUT)/$(PART).lef flow/common/gds.py,$(KLAYOUT_TECH) $(LAYER_MAP) $(GDS_FILES))

$(TOP_LAYOUT)/6_final.gds: $(TOP_LAYOUT)/gds.stamp
	$(call stream_gds,$(TOP_LAYOUT),$(TOP),$(PART_LAYOUT)/$(PART).lef,$(PART_LAYOUT)/6_final.gds)

$(TOP_LAYOUT)/views.stamp: $(TOP_VIEW_INPUTS) FORCE
	$(call content_stamp,$@,$(TOP_VIEW_INPUTS),$(LAYOUT_WORDS))

$(TOP_VIEWS) &: $(TOP_LAYOUT)/views.stamp $(TOP_LAYOUT)/6_final.odb
	$(call write_views,$(TOP_ENV),$(TOP_LAYOUT))

layout-top: $(TOP_LAYOUT)/6_final.gds
views-top: $(TOP_VIEWS)
eco-top: $(TOP_LAYOUT)/6_final.def

endif

# floorplan and scan targets
check-floorplan-part: $(PART_LAYOUT)/2_place.def
	$(PYTHON) scripts/check_floorplan.py $(PART) $(PART_LAYOUT) --lefs $(TECH_DIR)/lef.list

check-floorplan-top: $(TOP_LAYOUT)/2_place.def
	$(PYTHON) scripts/check_floorplan.py $(TOP) $(TOP_LAYOUT) --lefs $(TECH_DIR)/lef.list --lef $(PART_LAYOUT)/$(PART).lef

# The spare cell checks must fail on a placed partition with faulty spares: one unfixed, one moved,
# one output joined to a net, one reset undriven and one flop spliced into a chain.
.PHONY: check-floorplan-spares-selftest
SPARES_SELFTEST := $(PART_LAYOUT)/spares_selftest
check-floorplan-spares-selftest: $(PART_LAYOUT)/2_place.def
	@mkdir -p $(SPARES_SELFTEST)
	$(PYTHON) tests/floorplan/bad_spares.py $(PART_LAYOUT)/2_place.def $(SPARES_SELFTEST)/bad.def
	@$(PYTHON) scripts/check_floorplan.py $(PART) $(PART_LAYOUT) --lefs $(TECH_DIR)/lef.list --def $(SPARES_SELFTEST)/bad.def \
	  > $(SPARES_SELFTEST)/check.log; status=$$?; grep '^FAIL' $(SPARES_SELFTEST)/check.log; \
	  [ $$status -eq 1 ] || { echo "check-floorplan-spares-selftest: the check exited $$status, not 1"; exit 1; }; \
	  for fault in 'every spare cell is fixed' 'every spare group at its floorplan point' 'no spare cell drives a net' \
	    'every spare flop has its clock tied low' 'no spare flop is on a chain'; do \
	    grep -q "^FAIL  $$fault" $(SPARES_SELFTEST)/check.log \
	      || { echo "check-floorplan-spares-selftest: no failure on '$$fault'"; exit 1; }; \
	  done
	@echo "check-floorplan-spares-selftest: every faulty spare failed as expected"

# CI: the partition from its netlist through global placement, its DEF for the early sign-off
# run and its netlist for the equivalence check
ci-place-part: $(PART_LAYOUT)/2_place.def $(PART_LAYOUT)/2_place.v

# pictures for the documents, made on request only
layout-pictures: $(PART_LAYOUT)/6_final.def $(TOP_LAYOUT)/6_final.def
	QT_QPA_PLATFORM=offscreen TECH_TCL=$(LAYOUT_TECH) DEF=$(PART_LAYOUT)/6_final.def BLOCK_LEFS= \
	  IMAGE=doc/images/$(PART)_routed.png $(LAYOUT_VIEWER) -exit -no_splash flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_TCL=$(LAYOUT_TECH) DEF=$(TOP_LAYOUT)/6_final.def BLOCK_LEFS=$(PART_LAYOUT)/$(PART).lef \
	  IMAGE=doc/images/$(TOP)_routed.png $(LAYOUT_VIEWER) -exit -no_splash flow/common/picture.tcl

# equivalence of each level's final netlist with the RTL, with the scan outputs taken off both sides
.PHONY: equiv-part-final equiv-top-final
ALL_RESULTS += equiv-part-final equiv-top-final
equiv-part-final: $(PART_LAYOUT)/equiv/final.pass
equiv-top-final: $(TOP_LAYOUT)/equiv/final.pass

$(PART_LAYOUT)/equiv/final.sha256: $(PART_LAYOUT)/6_final.def FORCE
	$(call content_stamp,$@,$(RTL_FILES) $(EQUIV_SCRIPTS) $(LIB_SLOW) $(PART_LAYOUT)/6_final.v,$(EQUIV_VERSION))

$(PART_LAYOUT)/equiv/final.pass: $(PART_LAYOUT)/equiv/final.sha256
	$(call PROVE,$(PART),$(PART_LAYOUT)/6_final.v,$(PART_LAYOUT)/equiv/final,$(BUILD)/$(PART)/synth/stages,--scan-inserted)
	@touch $@

$(TOP_LAYOUT)/equiv/final.sha256: $(TOP_LAYOUT)/6_final.def FORCE
	$(call content_stamp,$@,$(RTL_FILES) $(EQUIV_SCRIPTS) $(LIB_SLOW) $(TOP_LAYOUT)/6_final.v,$(EQUIV_VERSION))

$(TOP_LAYOUT)/equiv/final.pass: $(TOP_LAYOUT)/equiv/final.sha256
	$(call PROVE,$(TOP),$(TOP_LAYOUT)/6_final.v,$(TOP_LAYOUT)/equiv/final,$(BUILD)/$(TOP)/synth/stages,--scan-inserted)
	@touch $@

# Fixed outlines: each floorplan must stop on a netlist that has outgrown its outline. The grown
# netlists carry unconnected flops, about 45,000 um2 more than the partition's margin and 450,000
# more than the top's.
.PHONY: check-outline-selftest check-outline-selftest-part check-outline-selftest-top
OUTLINE_TEST := $(SET_DIR)/checks/outline

# $(call outline_selftest,LEVEL,NETLIST,COUNT,ENVIRONMENT,SCRIPT)
define outline_selftest
	@mkdir -p $(OUTLINE_TEST)/$(1)
	$(PYTHON) tests/outline/grow_netlist.py $(2) --module $(1) --count $(3) --out $(OUTLINE_TEST)/$(1)/grown.v
	@$(4) LAYOUT_DIR=$(OUTLINE_TEST)/$(1) NETLIST=$(OUTLINE_TEST)/$(1)/grown.v $(PNR) $(5) > $(OUTLINE_TEST)/$(1)/floorplan.log 2>&1; \
	  status=$$?; grep '^floorplan:' $(OUTLINE_TEST)/$(1)/floorplan.log; \
	  if [ $$status -eq 0 ]; then echo "check-outline-selftest: the $(1) floorplan took the grown netlist" >&2; exit 1; fi; \
	  grep -q 'cells do not fit the fixed outline' $(OUTLINE_TEST)/$(1)/floorplan.log \
	    || { tail -n 20 $(OUTLINE_TEST)/$(1)/floorplan.log; echo "check-outline-selftest: the $(1) floorplan stopped for another reason" >&2; exit 1; }
	@echo "check-outline-selftest: $(1) stops on the grown netlist"
endef

check-outline-selftest-part: $(PART_NETLIST) $(LAYOUT_TECH)
	$(call outline_selftest,$(PART),$(PART_NETLIST),1000,$(PART_ENV),$(call stage_script,$(PART),floorplan,eqam_part))

check-outline-selftest-top: $(TOP_NETLIST) $(LAYOUT_TECH) $(PART_VIEWS)
	$(call outline_selftest,$(TOP),$(TOP_NETLIST),10000,$(TOP_ENV),$(call stage_script,$(TOP),floorplan,eqam_top))

check-outline-selftest: check-outline-selftest-part check-outline-selftest-top

SIGNOFF_SCRIPTS += check-outline-selftest
