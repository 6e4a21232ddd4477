# Each released build rebuilt from this checkout must give its release's own final layouts

.PHONY: check-release check-release-selftest

# the release of each set; releases 1.1 and 1.2 (runs/release-1.1.sha256, runs/release-1.2.sha256) are rebuilt
# from their own commits, b8c9afb and 1214253
RELEASE_NAME_eqam := 1.0
RELEASE_NAME_eqam16 := 1.3
RELEASE_NAME := $(RELEASE_NAME_$(SET))
RELEASE_HASHES := runs/release-$(RELEASE_NAME).sha256
RELEASE_CHECK := $(SET_DIR)/checks/release

# $(call compare_release,LIST,BUILD_ROOT): the command, which exits 1 on any file that differs
compare_release = grep -v '^\#' $(1) | sed 's|  build/|  $(2)/|' | sha256sum --check --strict -

check-release: $(BUILD)/$(PART)/layout/6_final.gds $(BUILD)/$(TOP)/layout/6_final.gds
	@$(call compare_release,$(RELEASE_HASHES),$(BUILD)) \
	    || { echo "check-release: release $(RELEASE_NAME)'s layout differs from $(RELEASE_HASHES)" >&2; exit 1; }
	@echo "check-release: every file of $(RELEASE_HASHES) is byte-identical to release $(RELEASE_NAME)'s"

# The self-test changes one byte of a copy of the partition's DEF and must see the comparison fail.
check-release-selftest: $(BUILD)/$(PART)/layout/6_final.def
	@rm -rf $(RELEASE_CHECK); mkdir -p $(RELEASE_CHECK)/build/$(PART)/layout
	@sed '0,/^DESIGN $(PART) ;/s//DESIGN $(PART)  ;/' $(BUILD)/$(PART)/layout/6_final.def > $(RELEASE_CHECK)/build/$(PART)/layout/6_final.def
	@! cmp -s $(BUILD)/$(PART)/layout/6_final.def $(RELEASE_CHECK)/build/$(PART)/layout/6_final.def \
	    || { echo "check-release-selftest: the copy was not changed" >&2; exit 1; }
	@grep '$(PART)/layout/6_final.def' $(RELEASE_HASHES) > $(RELEASE_CHECK)/changed.sha256
	@if $(call compare_release,$(RELEASE_CHECK)/changed.sha256,$(RELEASE_CHECK)/build) > $(RELEASE_CHECK)/run.log 2>&1; then \
	    cat $(RELEASE_CHECK)/run.log; echo "check-release-selftest: a changed DEF passed" >&2; exit 1; fi
	@cat $(RELEASE_CHECK)/run.log
	@echo "check-release-selftest: a changed DEF of $(PART) fails against $(RELEASE_HASHES)"

# Release 1.4 is the top after ECO 1 on release 1.3's partition, whose own files check-release
# compares with release 1.3's.
.PHONY: check-release-1.4
check-release-1.4: $(BUILD)/eqam16/eco1/eqam16_top/layout/6_final.gds
	@$(call compare_release,runs/release-1.4.sha256,$(BUILD)) \
	    || { echo "check-release-1.4: release 1.4's layout differs from runs/release-1.4.sha256" >&2; exit 1; }
	@echo "check-release-1.4: every file of runs/release-1.4.sha256 is byte-identical to release 1.4's"

# Each release's synthesized netlists, compared on every landing, so that a change of a shared file
# that reaches a released layout fails within minutes and not only in the whole rebuild. Release 1.3's
# record holds the netlists that its final DEF and GDS were laid out from.
.PHONY: check-release-netlists
RELEASE_NETLISTS := runs/release-$(RELEASE_NAME)-netlists.sha256

check-release-netlists: $(BUILD)/$(PART)/synth/$(PART).v $(BUILD)/$(TOP)/synth/$(TOP).v
	@$(call compare_release,$(RELEASE_NETLISTS),$(BUILD)) \
	    || { echo "check-release-netlists: a synthesized netlist of release $(RELEASE_NAME) differs from $(RELEASE_NETLISTS)" >&2; exit 1; }
	@echo "check-release-netlists: both synthesized netlists are byte-identical to release $(RELEASE_NAME)'s"

# A release's function groups read the RTL as text and the testbench, which its netlists do not
# show, so CI leaves these groups out only while both the netlists and these inputs equal their
# records. The record is written only after the groups have passed on the inputs that it lists.
.PHONY: check-release-function-inputs release-function-record
RELEASE_FUNCTION_RECORD := runs/release-$(RELEASE_NAME)-function-inputs.txt
RELEASE_FUNCTION_CONFIGS := signoff/$(TOP).toml signoff/$(PART).toml
RELEASE_TOP_GROUPS := lock,design,bench,coverage,mutants
RELEASE_PART_GROUPS := lock,design,bench
RELEASE_FUNCTION_CHECK := $(SET_DIR)/checks/release_function

check-release-function-inputs:
	$(PYTHON) scripts/function_inputs.py --check $(RELEASE_FUNCTION_RECORD) $(RELEASE_FUNCTION_CONFIGS)

release-function-record:
	@mkdir -p $(RELEASE_FUNCTION_CHECK)
	$(PYTHON) scripts/function_inputs.py $(RELEASE_FUNCTION_CONFIGS) > $(RELEASE_FUNCTION_CHECK)/inputs.txt
	signoff run signoff/$(TOP).toml --only $(RELEASE_TOP_GROUPS) -j $(SIGNOFF_JOBS)
	signoff run signoff/$(PART).toml --only $(RELEASE_PART_GROUPS) -j $(SIGNOFF_JOBS)
	$(PYTHON) scripts/function_inputs.py --check $(RELEASE_FUNCTION_CHECK)/inputs.txt $(RELEASE_FUNCTION_CONFIGS)
	{ echo "# Release $(RELEASE_NAME)'s function groups ($(RELEASE_TOP_GROUPS) of $(TOP), $(RELEASE_PART_GROUPS) of $(PART)) passed on these tools and files; written by make release-function-record SET=$(SET)"; \
	  cat $(RELEASE_FUNCTION_CHECK)/inputs.txt; } > $(RELEASE_FUNCTION_RECORD)
