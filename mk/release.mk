# Release 1.0 rebuilt from this checkout must give the release's own final layouts

.PHONY: check-release check-release-selftest

RELEASE_HASHES := runs/release-1.0.sha256
RELEASE_CHECK := $(BUILD)/checks/release

# $(call compare_release,LIST,BUILD_ROOT): the command, which exits 1 on any file that differs
compare_release = grep -v '^\#' $(1) | sed 's|  build/|  $(2)/|' | sha256sum --check --strict -

check-release: $(BUILD)/eqam_part/layout/6_final.gds $(BUILD)/eqam_top/layout/6_final.gds
	@$(call compare_release,$(RELEASE_HASHES),$(BUILD)) \
	    || { echo "check-release: release 1.0's layout differs from $(RELEASE_HASHES)" >&2; exit 1; }
	@echo "check-release: every file of $(RELEASE_HASHES) is byte-identical to release 1.0's"

# The self-test changes one byte of a copy of the partition's DEF and must see the comparison fail.
check-release-selftest: $(BUILD)/eqam_part/layout/6_final.def
	@rm -rf $(RELEASE_CHECK); mkdir -p $(RELEASE_CHECK)/build/eqam_part/layout
	@sed '0,/^DESIGN eqam_part ;/s//DESIGN eqam_part  ;/' $(BUILD)/eqam_part/layout/6_final.def > $(RELEASE_CHECK)/build/eqam_part/layout/6_final.def
	@! cmp -s $(BUILD)/eqam_part/layout/6_final.def $(RELEASE_CHECK)/build/eqam_part/layout/6_final.def \
	    || { echo "check-release-selftest: the copy was not changed" >&2; exit 1; }
	@grep 'eqam_part/layout/6_final.def' $(RELEASE_HASHES) > $(RELEASE_CHECK)/changed.sha256
	@if $(call compare_release,$(RELEASE_CHECK)/changed.sha256,$(RELEASE_CHECK)/build) > $(RELEASE_CHECK)/run.log 2>&1; then \
	    cat $(RELEASE_CHECK)/run.log; echo "check-release-selftest: a changed DEF passed" >&2; exit 1; fi
	@cat $(RELEASE_CHECK)/run.log
	@echo "check-release-selftest: a changed DEF fails"
