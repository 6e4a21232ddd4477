# Metal-only ECO 1 of the derivative top: patched sources, synthesis, the ECO on release 1.3's routed top

ECO1 := eco1
ECO1_LEVEL := eqam16_top_eco1
ECO1_DIR := $(BUILD)/eqam16/$(ECO1)
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/$(ECO1)/rtl.patch $(wildcard eco/$(ECO1)/tb.patch)

.PHONY: eco1-sources

# patched copy
# The frozen RTL and the locked testbench are copied with their patches applied, and the vectors
# are generated again from the copy's generator, so that a run added by the patch has its data.
ECO1_SOURCE_FILES = $(sort $(wildcard rtl/*.sv rtl/eqam16/*.sv tb/*.sv tb/*.py tb/models/*.sv))

$(ECO1_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(ECO1_SOURCE_FILES) $(ECO1_PATCHES),)

$(ECO1_SRC)/sources.stamp: $(ECO1_SRC)/inputs.sha256
	@rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb
	@mkdir -p $(ECO1_SRC)/rtl/eqam16 $(ECO1_SRC)/tb/models
	@cp rtl/*.sv $(ECO1_SRC)/rtl/
	@cp rtl/eqam16/*.sv $(ECO1_SRC)/rtl/eqam16/
	@cp tb/*.sv tb/*.py $(ECO1_SRC)/tb/
	@cp tb/models/*.sv $(ECO1_SRC)/tb/models/
	@for patch in $(ECO1_PATCHES); do \
	    patch --no-backup-if-mismatch -p1 -d $(ECO1_SRC) < $$patch > $(ECO1_SRC)/patch.log 2>&1 \
	    || { cat $(ECO1_SRC)/patch.log; echo "eco1: $$patch does not apply" >&2; exit 1; }; \
	done
	PYTHONPATH=$(CURDIR) $(PYTHON) $(ECO1_SRC)/tb/gen_vectors.py --out $(ECO1_SRC)/tb/vectors16 \
	    --package $(ECO1_SRC)/rtl/eqam16/eqam_pkg.sv > $(ECO1_SRC)/vectors.log
	@touch $@

eco1-sources: $(ECO1_SRC)/sources.stamp
