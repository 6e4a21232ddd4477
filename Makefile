# Alturas-EQAM build

SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
.PHONY: help all tech synth sdc-check equiv layout signoff signoff-set release ci check-withdrawn FORCE

BUILD := build
TECH_DIR := $(BUILD)/tech
PYTHON ?= python3

# build set
# eqam is the twelve-channel build (three channels a partition), eqam16 the sixteen-channel derivative. The levels
# take the set's name, and outputs that belong to no level go to SET_DIR.
SET ?= eqam
ifeq ($(filter $(SET),eqam eqam16),)
$(error SET must be eqam or eqam16, not $(SET))
endif
PART := $(SET)_part
TOP := $(SET)_top
SET_DIR := $(if $(filter eqam,$(SET)),$(BUILD),$(BUILD)/$(SET))

# stage stamps
# A stage depends on a stamp that holds the hash of its inputs' contents and its options. The stamp
# is rewritten only when that hash changes, so a stage is redone when what it reads changes and
# never because a file was touched or checked out again.
# $(call content_stamp,STAMP,FILES,WORDS)
define content_stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2) && echo '$(3)'; } > $(1).new || { rm -f $(1).new; exit 1; }
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

FORCE:

# library set
$(TECH_DIR)/tech.mk: FORCE
	@$(PYTHON) flow/tech/setup.py --quiet --out $(TECH_DIR)

-include $(TECH_DIR)/tech.mk

tech:
	$(PYTHON) flow/tech/setup.py --out $(TECH_DIR)

# Layout steps have their recipes in mk/layout.mk, which names each one it gives in LAYOUT_PROVIDES.
# Until then a step fails, so that no build passes without it.
LAYOUT_STEPS := ci-place-part check-floorplan-part layout-part views-part layout-top views-top
LAYOUT_PROVIDES :=

# Other parts of the build add their results and sign-off scripts to these.
ALL_RESULTS :=
SIGNOFF_SCRIPTS := check-withdrawn check-floorplan-part check-floorplan-top scan-shift-part scan-shift-top xcheck

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

define layout_placeholder
.PHONY: $(1)
$(1):
	@echo "$(1): mk/layout.mk has no recipe for this step yet" >&2
	@exit 1
endef
$(foreach step,$(filter-out $(LAYOUT_PROVIDES),$(LAYOUT_STEPS)),$(eval $(call layout_placeholder,$(step))))

layout: layout-part layout-top views-part views-top

all: tech synth sdc-check equiv layout $(ALL_RESULTS)

check-withdrawn:
	$(PYTHON) scripts/check_withdrawn.py $(BUILD)

ci:
	scripts/ci_steps.sh

# The partition's drop is solved at the supply points of the top just built, so a stale fragment
# stops the run before the partition is signed off.
SIGNOFF_JOBS ?= 12

# Both sets, each with its layout compared with its release's: the twelve-channel build, then the
# derivative.
signoff:
	$(MAKE) SET=eqam signoff-set
	$(MAKE) SET=eqam check-release check-release-selftest
	$(MAKE) SET=eqam16 signoff-set
	$(MAKE) SET=eqam16 check-release check-release-selftest

signoff-set: all
	$(MAKE) check-supply-points
	signoff run signoff/$(PART).toml -j $(SIGNOFF_JOBS)
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS)
	$(MAKE) $(SIGNOFF_SCRIPTS)

# the release bars, on the build that make signoff has signed off
release:
	$(MAKE) check-supply-points
	signoff run signoff/$(PART).toml -j $(SIGNOFF_JOBS) --release
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --release

help:
	@echo "make all                rebuild every result from the committed files"
	@echo "make tech               library set in $(TECH_DIR)"
	@echo "make synth-part         synthesize eqam_part into $(BUILD)/eqam_part/synth"
	@echo "make synth-top          synthesize eqam_top, the partition as a black box or its view"
	@echo "make sdc-check          read both levels' constraints against their netlists, func and shift"
	@echo "make equiv-part         prove the partition's netlist equal to the RTL"
	@echo "make equiv-top          prove the top's netlist equal to the RTL"
	@echo "make equiv-part-placed  prove the partition after global placement equal to the RTL"
	@echo "make early-part         early sign-off of the partition's constraints (early-top for the top)"
	@echo "make layout             place, route and write views of both levels (mk/layout.mk)"
	@echo "make eco-part           ECO pass on the routed partition, to 6_final (eco-top for the top)"
	@echo "make equiv-part-final   prove the partition's final netlist equal to the RTL (equiv-top-final)"
	@echo "make handoff            GDS, abstract, Liberty, netlists, SPEF and SDC of both levels in $(BUILD)/handoff"
	@echo "make check-withdrawn    fail if the build names the withdrawn SRAM"
	@echo "make supply-points      write the partition's supply points from the routed top (check-supply-points compares)"
	@echo "make check-outline-selftest  each floorplan must stop on a netlist grown past its fixed outline"
	@echo "make ci                 the landing checks"
	@echo "make signoff            rebuild everything and run sign-off on both levels"
	@echo "make release            sign-off of both levels with the release bars, after make signoff"
	@echo "make check-release      the set's final DEF and GDS against release 1.5's SHA-256 (make release-record writes it)"
