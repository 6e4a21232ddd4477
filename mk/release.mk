# Each released build rebuilt from this checkout must give its release's own final layouts

.PHONY: check-release check-release-selftest

# Both sets are release 1.5. Releases 1.0 to 1.4 are rebuilt from their own commits: 1.0 at
# 64d3340, 1.1 at b8c9afb, 1.2 at 1214253, 1.3 at a9e25c9 and 1.4 (ECO 1 and its level) at 4b2657c,
# against runs/release-1.0.sha256 to runs/release-1.4.sha256.
RELEASE_NAME := 1.5
RELEASE_TAG := $(RELEASE_NAME)-$(SET)
RELEASE_HASHES := runs/release-$(RELEASE_TAG).sha256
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

# Each release's synthesized netlists, compared on every landing, so that a change of a shared file
# that reaches a released layout fails within minutes and not only in the whole rebuild. The record
# holds the netlists that the release's final DEF and GDS were laid out from.
.PHONY: check-release-netlists
RELEASE_NETLISTS := runs/release-$(RELEASE_TAG)-netlists.sha256

check-release-netlists: $(BUILD)/$(PART)/synth/$(PART).v $(BUILD)/$(TOP)/synth/$(TOP).v
	@$(call compare_release,$(RELEASE_NETLISTS),$(BUILD)) \
	    || { echo "check-release-netlists: a synthesized netlist of release $(RELEASE_NAME) differs from $(RELEASE_NETLISTS)" >&2; exit 1; }
	@echo "check-release-netlists: both synthesized netlists are byte-identical to release $(RELEASE_NAME)'s"

# A release's function groups read the RTL as text and the testbench, which its netlists do not
# show, so CI leaves these groups out only while both the netlists and these inputs equal their
# records. The record is written only after the groups have passed on the inputs that it lists.
.PHONY: check-release-function-inputs release-function-record
RELEASE_FUNCTION_RECORD := runs/release-$(RELEASE_TAG)-function-inputs.txt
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

# Both records of a set, written from the build that the release was signed off on.
.PHONY: release-record
release-record: $(BUILD)/$(PART)/layout/6_final.gds $(BUILD)/$(TOP)/layout/6_final.gds
	{ echo "# SHA-256 of release $(RELEASE_NAME)'s final layouts of $(SET), from the layout of commit $$(git rev-parse --short HEAD),"; \
	  echo "# written by make release-record SET=$(SET) and read by make check-release SET=$(SET)"; \
	  cd $(BUILD)/.. && sha256sum $(notdir $(BUILD))/$(PART)/layout/6_final.def $(notdir $(BUILD))/$(PART)/layout/6_final.gds \
	      $(notdir $(BUILD))/$(TOP)/layout/6_final.def $(notdir $(BUILD))/$(TOP)/layout/6_final.gds; } > $(RELEASE_HASHES)
	{ echo "# Release $(RELEASE_NAME): SHA-256 of the synthesized netlists of both levels of $(SET) that the final DEF and GDS of"; \
	  echo "# $(RELEASE_HASHES) were laid out from, at commit $$(git rev-parse --short HEAD); written by make release-record SET=$(SET)"; \
	  cd $(BUILD)/.. && sha256sum $(notdir $(BUILD))/$(PART)/synth/$(PART).v $(notdir $(BUILD))/$(TOP)/synth/$(TOP).v; } > $(RELEASE_NETLISTS)
