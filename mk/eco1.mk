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

# reproduction on release 1.3
# The patched testbench is built on release 1.3's RTL, as its design file names it. There the
# registers run must fail on the write above the bound, and the throughput run, whose partition 0
# runs at the bound, must pass.
ECO1_BENCH_THREADS ?= 4
ECO1_RELEASE_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/eqam16_top.json"))["files"]))')
ECO1_REPRO_DIR := $(ECO1_DIR)/reproduce
ECO1_REPRO_BIN := $(ECO1_REPRO_DIR)/verilator/eqam_tb
ECO1_DIAG_DIR := $(ECO1_DIR)/diagnosis
ECO1_DIAG_BIN := $(ECO1_DIAG_DIR)/verilator/eqam_tb
ECO1_DEFINES := +define+FUNCTIONAL +define+EQAM16 +define+ECO1

.PHONY: eco1-reproduce eco1-diagnosis

# $(call eco1_file_list,LIST,RTL,TB_DIR)
define eco1_file_list
@mkdir -p $(dir $(1))
@printf '%s\n' $(ECO1_DEFINES) $(2) $(BENCH_MODELS) $(addprefix $(3)/,$(notdir $(BENCH_TB))) > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(call eco1_verilate,LIST,OBJ_DIR)
define eco1_verilate
verilator --binary --timing -Wno-fatal -j $(ECO1_BENCH_THREADS) --top-module eqam_tb --timescale 1ns/1ps \
    -Mdir $(2) -o eqam_tb -f $(1) > $(2).log 2>&1 || { grep -m 20 '%Error' $(2).log; exit 1; }
endef

# $(call eco1_run,BINARY,PLUSARGS,LOG), from the project root as sign-off runs it
eco1_run = $(1) $(2) +verilator+error+limit+1000 +period_ns=$(BENCH_PERIOD_NS) > $(3) 2>&1

$(ECO1_REPRO_DIR)/files.f: $(ECO1_SRC)/sources.stamp FORCE
	$(call eco1_file_list,$@,$(ECO1_RELEASE_RTL),$(ECO1_SRC)/tb)

$(ECO1_REPRO_BIN): $(ECO1_REPRO_DIR)/files.f $(ECO1_SRC)/sources.stamp $(ECO1_RELEASE_RTL) $(BENCH_MODELS)
	$(call eco1_verilate,$<,$(ECO1_REPRO_DIR)/verilator)

eco1-reproduce: $(ECO1_REPRO_BIN)
	@mkdir -p $(ECO1_REPRO_DIR)/logs
	@rm -f $(ECO1_REPRO_DIR)/logs/registers.log $(ECO1_REPRO_DIR)/logs/throughput.log
	@$(call eco1_run,$(ECO1_REPRO_BIN),+test=registers,$(ECO1_REPRO_DIR)/logs/registers.log); \
	$(call eco1_run,$(ECO1_REPRO_BIN),+test=throughput,$(ECO1_REPRO_DIR)/logs/throughput.log); \
	registers=$(ECO1_REPRO_DIR)/logs/registers.log; throughput=$(ECO1_REPRO_DIR)/logs/throughput.log; \
	echo "registers on release 1.3: $$(grep -E '^BENCH (PASS|FAIL)' $$registers | tail -1)"; \
	grep -E '%Error|failures$$' $$registers; \
	echo "throughput on release 1.3: $$(grep -E '^BENCH (PASS|FAIL)' $$throughput | tail -1)"; \
	grep -E 'labels checked|C of|^FIGURE|%Error' $$throughput; \
	grep -q -E 'write 0x10000000 to 0x11c ended with +OKAY, expected ERROR' $$registers \
	    || { echo "eco1-reproduce: the registers run did not fail on the write above the bound" >&2; exit 1; }; \
	if grep '%Error' $$registers | grep -v -q '0x11c'; then \
	    echo "eco1-reproduce: the registers run failed on more than CH_INCR[3]" >&2; exit 1; fi; \
	[ "$$(grep -E '^BENCH (PASS|FAIL)' $$throughput | tail -1)" = "BENCH PASS" ] && ! grep -q '%Error' $$throughput \
	    || { echo "eco1-reproduce: the throughput run at the bound failed on release 1.3" >&2; exit 1; }

# over-rate diagnosis
# A copy of release 1.3's RTL and the patched testbench, with diagnosis.patch on top, runs partition 0
# of the throughput run at 9 Msymbol/s, over what its encoder serves. Only that run's vectors are made.
# The run must fail at the ports of partition 0 alone, with a wrong label or the overflow or
# underrun assertion of the partition.
$(ECO1_DIAG_DIR)/sources.stamp: $(ECO1_SRC)/sources.stamp eco/$(ECO1)/diagnosis.patch
	@rm -rf $(ECO1_DIAG_DIR)/rtl $(ECO1_DIAG_DIR)/tb
	@mkdir -p $(ECO1_DIAG_DIR)/rtl/eqam16 $(ECO1_DIAG_DIR)/tb
	@cp rtl/*.sv $(ECO1_DIAG_DIR)/rtl/
	@cp rtl/eqam16/*.sv $(ECO1_DIAG_DIR)/rtl/eqam16/
	@cp $(ECO1_SRC)/tb/*.sv $(ECO1_SRC)/tb/*.py $(ECO1_DIAG_DIR)/tb/
	@patch --no-backup-if-mismatch -p1 -d $(ECO1_DIAG_DIR) < eco/$(ECO1)/diagnosis.patch > $(ECO1_DIAG_DIR)/patch.log 2>&1 \
	    || { cat $(ECO1_DIAG_DIR)/patch.log; echo "eco1: diagnosis.patch does not apply" >&2; exit 1; }
	PYTHONPATH=$(CURDIR) $(PYTHON) $(ECO1_DIAG_DIR)/tb/gen_vectors.py --out $(ECO1_DIAG_DIR)/tb/vectors16 \
	    --package $(ECO1_DIAG_DIR)/rtl/eqam16/eqam_pkg.sv --only throughput > $(ECO1_DIAG_DIR)/vectors.log
	@touch $@

$(ECO1_DIAG_DIR)/files.f: $(ECO1_DIAG_DIR)/sources.stamp FORCE
	$(call eco1_file_list,$@,$(addprefix $(ECO1_DIAG_DIR)/,$(ECO1_RELEASE_RTL)),$(ECO1_DIAG_DIR)/tb)

$(ECO1_DIAG_BIN): $(ECO1_DIAG_DIR)/files.f $(ECO1_DIAG_DIR)/sources.stamp $(BENCH_MODELS)
	$(call eco1_verilate,$<,$(ECO1_DIAG_DIR)/verilator)

# The run stops at the error limit. Its failing lines are sorted by kind, and the first of each kind
# is printed with its core cycle. Other failures in partition 0 are allowed, since wrong data
# reaches its encoder.
eco1-diagnosis: $(ECO1_DIAG_BIN)
	@mkdir -p $(ECO1_DIAG_DIR)/logs
	@log=$(ECO1_DIAG_DIR)/logs/throughput.log; rm -f $$log; \
	$(call eco1_run,$(ECO1_DIAG_BIN),+test=throughput,$$log); \
	echo "throughput at 9 Msymbol/s in partition 0 on release 1.3: $$(grep -E '^BENCH (PASS|FAIL)|Verilog \$$stop' $$log | tail -1)"; \
	awk -v period_ps=$$(echo "$(BENCH_PERIOD_NS) * 1000" | bc) ' \
	    !/Assertion failed/ { next } \
	    { kind = /u_part0\.|throughput ch[0-3] / ? "partition" : "outside" } \
	    /u_part0\..*no_underrun/ { kind = "underrun" } \
	    /u_part0\..*no_overflow/ { kind = "overflow" } \
	    /throughput ch[0-3] ep0: label [0-9]+ is/ { kind = "label" } \
	    { \
	        count[kind]++; \
	        if (count[kind] == 1) { \
	            order[++kinds] = kind; \
	            first[kind] = $$0 (/\(cycle [0-9]+\)$$/ ? "" : sprintf(" (cycle %d)", substr($$1, 2) / period_ps)); \
	        } \
	    } \
	    END { \
	        for (position = 1; position <= kinds; position++) print first[order[position]]; \
	        printf "%d underruns, %d overflows, %d wrong labels, %d other failures in partition 0, %d outside it\n", \
	            count["underrun"], count["overflow"], count["label"], count["partition"], count["outside"]; \
	        exit !(count["outside"] == 0 && count["underrun"] + count["overflow"] + count["label"] > 0); \
	    }' $$log \
	    || { echo "eco1-diagnosis: the over-rate run did not fail in partition 0 alone" >&2; exit 1; }; \
	! grep -q '^BENCH PASS' $$log || { echo "eco1-diagnosis: the over-rate run passed" >&2; exit 1; }
