# Top-level testbench: vectors from the reference model, the runs in the simulator

BENCH_DIR := $(SET_DIR)/tb
BENCH_BIN := $(BENCH_DIR)/verilator/eqam_tb
BENCH_THREADS ?= 4

# patched copy
# The testbench in tb/ is locked. The runs take a copy of it under build/ with tests/bench/eqam_tb.patch
# applied, and vectors of both builds generated again from the copy's generator. The generator reads
# the packages beside its own folder, so both are copied too. The copy is shared by both sets and is
# redone only when its inputs change.
BENCH_COPY := $(BUILD)/bench/src
BENCH_PATCH := tests/bench/eqam_tb.patch
BENCH_COPY_INPUTS = $(sort $(wildcard tb/*.sv tb/*.py tb/models/*.sv model/*.py)) rtl/eqam_pkg.sv \
    rtl/eqam16/eqam_pkg.sv $(BENCH_PATCH)

$(BENCH_COPY)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(BENCH_COPY_INPUTS),)

$(BENCH_COPY)/sources.stamp: $(BENCH_COPY)/inputs.sha256
	@rm -rf $(BENCH_COPY)/tb $(BENCH_COPY)/rtl
	@mkdir -p $(BENCH_COPY)/tb/models $(BENCH_COPY)/rtl/eqam16
	@cp tb/*.sv tb/*.py $(BENCH_COPY)/tb/
	@cp tb/models/*.sv $(BENCH_COPY)/tb/models/
	@cp rtl/eqam_pkg.sv $(BENCH_COPY)/rtl/
	@cp rtl/eqam16/eqam_pkg.sv $(BENCH_COPY)/rtl/eqam16/
	@patch --no-backup-if-mismatch -p1 -d $(BENCH_COPY) < $(BENCH_PATCH) > $(BENCH_COPY)/patch.log 2>&1 \
	    || { cat $(BENCH_COPY)/patch.log; echo "bench: $(BENCH_PATCH) does not apply" >&2; exit 1; }
	PYTHONPATH=$(CURDIR) $(PYTHON) $(BENCH_COPY)/tb/gen_vectors.py --out $(BENCH_COPY)/tb/vectors \
	    --package $(BENCH_COPY)/rtl/eqam_pkg.sv > $(BENCH_COPY)/vectors.log
	PYTHONPATH=$(CURDIR) $(PYTHON) $(BENCH_COPY)/tb/gen_vectors.py --out $(BENCH_COPY)/tb/vectors16 \
	    --package $(BENCH_COPY)/rtl/eqam16/eqam_pkg.sv > $(BENCH_COPY)/vectors16.log
	@touch $@

bench-sources: $(BENCH_COPY)/sources.stamp
ALL_RESULTS += bench-sources

# The derivative takes the shared RTL with its own package and levels from rtl/$(SET)/, and the
# bench's EQAM16 define gives it the derivative's size, top and vectors.
ifeq ($(SET),eqam)
BENCH_RTL = rtl/eqam_pkg.sv $(filter-out rtl/eqam_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_DEFINE :=
VECTOR_DIR := $(BENCH_COPY)/tb/vectors
else
BENCH_OWN = $(sort $(wildcard rtl/$(SET)/*.sv))
BENCH_RTL = rtl/$(SET)/eqam_pkg.sv \
    $(filter-out rtl/eqam_top.sv $(addprefix rtl/,$(notdir $(BENCH_OWN))),$(sort $(wildcard rtl/*.sv))) \
    $(filter-out rtl/$(SET)/eqam_pkg.sv,$(BENCH_OWN))
BENCH_DEFINE := EQAM16
VECTOR_DIR := $(BENCH_COPY)/tb/vectors16
endif
BENCH_MODELS = tests/units/top/sg13g2_slgcp_1.sv \
    tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv \
    tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv
BENCH_TB = $(addprefix $(BENCH_COPY)/tb/,tb_pkg.sv tb_ahb_master.sv tb_stream_mux.sv tb_symbol_check.sv eqam_tb.sv)
BENCH_SOURCES = $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)

$(BENCH_TB): $(BENCH_COPY)/sources.stamp ;

# one run per line, as sign-off runs them
BENCH_RUNS := \
    +test=workload \
    +test=throughput \
    +test=aligned \
    +test=late+then=ready_after_null \
    +test=errors \
    +test=races \
    +test=registers+then=rate_bound \
    +test=reset_core+then=reset_in_read \
    +test=reset_fabric+then=reset_in_bist \
    +test=reset_crossing+then=restart_under_traffic \
    +test=reset_random+seed=1+ctx_stuck=31 \
    +test=reset_random+seed=2+sram_stuck=63
BENCH_PERIOD_NS ?= 9.523
BENCH_4STATE_RUN ?= +test=registers

.PHONY: vectors bench-sources bench bench-build bench-4state bench-part

# the locked testbench's own vectors
vectors:
	$(PYTHON) tb/gen_vectors.py --out tb/$(if $(BENCH_DEFINE),vectors16 --package rtl/$(SET)/eqam_pkg.sv,vectors)

$(BENCH_DIR)/files.f: FORCE
	@mkdir -p $(BENCH_DIR)
	@{ echo "+define+FUNCTIONAL";$(if $(BENCH_DEFINE), echo "+define+$(BENCH_DEFINE)";) printf '%s\n' $(BENCH_SOURCES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_DIR)/files.f $(BENCH_SOURCES)
	verilator --binary --timing -Wno-fatal -j $(BENCH_THREADS) --top-module eqam_tb --timescale 1ns/1ps \
	    -Mdir $(BENCH_DIR)/verilator -o eqam_tb -f $(BENCH_DIR)/files.f > $(BENCH_DIR)/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# Each run's log ends in BENCH PASS or BENCH FAIL. The runs go one after the
# other so that their wall times can be compared with the sign-off budget. The
# error limit lets a failing run go on to its summary.
bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | tr '+' ' ' | sed 's/ / +/g'); \
	    name=$$(echo $$run | sed 's/^+//; s/+/,/g; s/=/-/g'); \
	    start=$$(date +%s.%N); \
	    $(BENCH_BIN) $$args +verilator+error+limit+1000 +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/logs/$$name.log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/logs/$$name.log | tail -1); \
	    if [ "$$verdict" = "BENCH PASS" ] && ! grep -q '%Error' $(BENCH_DIR)/logs/$$name.log; then \
	        passed=$$((passed + 1)); verdict=PASS; \
	    else \
	        failed=$$((failed + 1)); verdict=FAIL; \
	    fi; \
	    printf '%-28s %s %6.1f s  %s\n' "$$name" "$$verdict" "$$seconds" \
	        "$$(grep -h '^FIGURE' $(BENCH_DIR)/logs/$$name.log | tr '\n' ' ')"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# one run in the four-state simulator
bench-4state: $(BENCH_DIR)/files.f
	$(call SIMULATE,$(BENCH_DIR)/files.f,eqam_tb,1,$(BENCH_4STATE_RUN) +period_ns=$(BENCH_PERIOD_NS))

# Partition testbench: the reset pin in test mode and in functional mode, in the simulator. It takes
# the partition's sources from its design file, as sign-off does.
PART_BENCH_DIR := $(SET_DIR)/tb_part
PART_BENCH_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(PART).json"))["files"]))')
PART_BENCH_RUNS := +seed=1 +seed=2

$(PART_BENCH_DIR)/files.f: FORCE
	@mkdir -p $(PART_BENCH_DIR)
	@{ echo "+define+FUNCTIONAL";$(if $(BENCH_DEFINE), echo "+define+$(BENCH_DEFINE)";) printf '%s\n' $(PART_BENCH_RTL) $(BENCH_MODELS) tb/eqam_part_tb.sv; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

bench-part: $(PART_BENCH_DIR)/files.f
	@mkdir -p $(PART_BENCH_DIR)/logs
	@failed=0; \
	for run in $(PART_BENCH_RUNS); do \
	    log=$(PART_BENCH_DIR)/logs/$$(echo $$run | sed 's/^+//; s/=/-/g').log; \
	    $(call SIMULATE,$(PART_BENCH_DIR)/files.f,eqam_part_tb,1,$$run +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ]; then \
	        echo "$$run PASS"; \
	    else \
	        echo "$$run FAIL (exit $$status, $$log)"; grep -i -m 5 error $$log; failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0

# The partition testbench on the partition's synthesized and final netlists, with the kit's cell
# models. The bench reads its sizes from the set's package, which the netlist itself does not hold.
PART_GATE_NETLISTS = $(BUILD)/$(PART)/synth/$(PART).v $(BUILD)/$(PART)/layout/6_final.v
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
PART_PACKAGE = $(firstword $(BENCH_RTL))

.PHONY: bench-part-netlists
bench-part-netlists: $(BUILD)/$(PART)/synth/$(PART).v $(BUILD)/$(PART)/layout/6_final.def
	@mkdir -p $(PART_BENCH_DIR)/netlists
	@failed=0; \
	for netlist in $(PART_GATE_NETLISTS); do \
	    stage=$$(basename $$(dirname $$netlist)); \
	    list=$(PART_BENCH_DIR)/netlists/$$stage.f; \
	    { echo "+define+FUNCTIONAL";$(if $(BENCH_DEFINE), echo "+define+$(BENCH_DEFINE)";) \
	      printf '%s\n' $(PART_PACKAGE) $(CELL_MODELS) $(filter-out tests/units/top/sg13g2_slgcp_1.sv,$(BENCH_MODELS)) $$netlist tb/eqam_part_tb.sv; } > $$list; \
	    for run in $(PART_BENCH_RUNS); do \
	        log=$(PART_BENCH_DIR)/netlists/$$stage-$$(echo $$run | sed 's/^+//; s/=/-/g').log; \
	        $(call SIMULATE,$$list,eqam_part_tb,1,$$run +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1; \
	        status=$$?; \
	        if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ]; then \
	            echo "$$netlist $$run PASS"; \
	        else \
	            echo "$$netlist $$run FAIL (exit $$status, $$log)"; grep -i -m 5 error $$log; failed=$$((failed + 1)); \
	        fi; \
	    done; \
	done; \
	test $$failed -eq 0

SIGNOFF_SCRIPTS += bench-part-netlists

# The five fault runs on the RTL of an earlier commit, with this checkout's patched testbench.
# On commit 6e35988, before the mends, each must fail in both builds; the target fails unless
# every run does.
REPRODUCE_COMMIT ?= 6e35988
REPRODUCE_RUNS := ready_after_null restart_under_traffic reset_in_bist reset_in_read rate_bound
REPRODUCE_DIR := $(SET_DIR)/reproduce/$(REPRODUCE_COMMIT)

.PHONY: bench-reproduce
bench-reproduce: $(BENCH_COPY)/sources.stamp
	@rm -rf $(REPRODUCE_DIR); mkdir -p $(REPRODUCE_DIR)/logs
	git archive $(REPRODUCE_COMMIT) rtl | tar -x -C $(REPRODUCE_DIR)
	@{ echo "+define+FUNCTIONAL";$(if $(BENCH_DEFINE), echo "+define+$(BENCH_DEFINE)";) \
	  printf '%s\n' $(addprefix $(REPRODUCE_DIR)/,$(BENCH_RTL)) $(BENCH_MODELS) $(BENCH_TB); } > $(REPRODUCE_DIR)/files.f
	verilator --binary --timing -Wno-fatal -j $(BENCH_THREADS) --top-module eqam_tb --timescale 1ns/1ps \
	    -Mdir $(REPRODUCE_DIR)/verilator -o eqam_tb -f $(REPRODUCE_DIR)/files.f > $(REPRODUCE_DIR)/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(REPRODUCE_DIR)/build.log; exit 1; }
	@failed=0; \
	for run in $(REPRODUCE_RUNS); do \
	    $(REPRODUCE_DIR)/verilator/eqam_tb +test=$$run +verilator+error+limit+1000 +period_ns=$(BENCH_PERIOD_NS) \
	        > $(REPRODUCE_DIR)/logs/$$run.log 2>&1; \
	    if grep -q '^BENCH PASS' $(REPRODUCE_DIR)/logs/$$run.log && ! grep -q '%Error' $(REPRODUCE_DIR)/logs/$$run.log; then \
	        echo "$$run: passes on $(REPRODUCE_COMMIT)"; \
	    else \
	        failed=$$((failed + 1)); \
	        echo "$$run: fails on $(REPRODUCE_COMMIT), $$(grep -c 'Assertion failed\|%Error' $(REPRODUCE_DIR)/logs/$$run.log) error lines, first:"; \
	        grep -m 1 -h 'Assertion failed\|%Error' $(REPRODUCE_DIR)/logs/$$run.log | sed 's/.*tb_pkg.fail: /    /' | cut -c1-240; \
	    fi; \
	done; \
	test $$failed -eq $(words $(REPRODUCE_RUNS))
