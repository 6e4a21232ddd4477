# Metal-only ECO 1 of the derivative top: patched sources, synthesis, the ECO on release 1.3's routed top

# The ECO level's folder is laid out as a build folder of its own: the ECO top in eqam16_top/,
# links to release 1.3's partition, the library set and the sign-off runs, and the hand-off and
# checks that a sub-make writes there. The sub-make has no layout rules, so it reads these results
# and never rebuilds a stage of the top's own flow into the folder.
ECO1 := eco1
ECO1_LEVEL := eqam16_top_eco1
ECO1_DIR := $(BUILD)/eqam16/$(ECO1)
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/$(ECO1)/rtl.patch $(wildcard eco/$(ECO1)/tb.patch)

.PHONY: eco1-sources eco1-synth eco1-layout eco1-views eco1-cones eco1-equiv eco1-checks eco1-floorplan \
  eco1-floorplan-selftest eco1-handoff eco1-signoff eco1-release eco1-check-release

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

ifeq ($(SET)$(LAYOUT_RULES),eqam161)

# synthesis of the patched RTL
# Synthesis reads one folder, so the copy's files of the set are gathered there as the set's own
# RTL folder gathers the frozen ones.
ECO1_RTL := $(ECO1_DIR)/rtl
ECO1_SYNTH := $(ECO1_DIR)/$(TOP)/synth

$(ECO1_RTL)/sources.stamp: $(ECO1_SRC)/sources.stamp
	@rm -rf $(ECO1_RTL); mkdir -p $(ECO1_RTL)
	@for source in $(RTL_SOURCES); do cp $(ECO1_SRC)/$$source $(ECO1_RTL)/; done
	@touch $@

$(ECO1_SYNTH)/inputs.sha256: $(ECO1_RTL)/sources.stamp views-part FORCE
	$(call content_stamp,$@,$(sort $(wildcard $(ECO1_RTL)/*.sv)) $(SYNTH_SCRIPT) $(SDC_HELPER) $(SLOW_INPUTS) \
	  $(TECH_DIR)/lef.list $(LEF_FILES) constraints/$(TOP).sdc $(PART_VIEW_LIB),$(SYNTH_VERSION) $(PART_VIEW_LIB))

$(ECO1_SYNTH)/$(TOP).v: $(ECO1_SYNTH)/inputs.sha256
	$(call SYNTHESIZE,$(TOP),$(ECO1_SYNTH),$(ECO1_RTL),$(PART_VIEW_LIB)) > $(ECO1_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(ECO1_SYNTH)/synth.log; exit 1; }
	@cat $(ECO1_SYNTH)/summary.txt

eco1-synth: $(ECO1_SYNTH)/$(TOP).v

# the ECO on release 1.3's routed top
ECO1_LAYOUT := $(ECO1_DIR)/$(TOP)/layout
ECO1_START := $(TOP_LAYOUT)/6_final.odb
ECO1_TABLE := eco/$(ECO1)/connections.tsv
ECO1_SCRIPT := eco/$(ECO1)/eco.tcl
ECO1_INPUTS := $(ECO1_START) $(ECO1_TABLE) $(ECO1_SCRIPT) $(TOP_SDC) $(LAYOUT_TECH) $(LAYOUT_TIMED) $(PART_VIEWS) flow/common/eco.tcl
ECO1_ENV = DESIGN=$(TOP) LAYOUT_DIR=$(ECO1_LAYOUT) NETLIST= SDC=$(TOP_SDC) \
  TECH_TCL=$(LAYOUT_TECH) LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) START_DB=$(ECO1_START) \
  BLOCK_LEFS=$(PART_LAYOUT)/$(PART).lef BLOCK_LIBS="$(PART_LIBS)" ECO_TABLE=$(ECO1_TABLE)

$(ECO1_LAYOUT)/6_final.stamp: $(ECO1_INPUTS) FORCE
	$(call content_stamp,$@,$(ECO1_INPUTS),$(LAYOUT_WORDS))

$(ECO1_LAYOUT)/6_final.odb $(ECO1_LAYOUT)/6_final.def $(ECO1_LAYOUT)/6_final.v &: $(ECO1_LAYOUT)/6_final.stamp
	$(call layout_run,$(ECO1_ENV),$(ECO1_SCRIPT),$(ECO1_LAYOUT)/6_final.log)

# The GDS is streamed from the DEF in the database's own folder.
$(ECO1_LAYOUT)/gds.stamp: $(ECO1_LAYOUT)/6_final.def $(PART_LAYOUT)/6_final.gds FORCE
	$(call content_stamp,$@,$(ECO1_LAYOUT)/6_final.def $(PART_LAYOUT)/6_final.gds $(PART_LAYOUT)/$(PART).lef flow/common/gds.py,$(KLAYOUT_TECH) $(LAYER_MAP) $(GDS_FILES))

$(ECO1_LAYOUT)/6_final.gds: $(ECO1_LAYOUT)/gds.stamp
	$(call stream_gds,$(ECO1_LAYOUT),$(TOP),$(PART_LAYOUT)/$(PART).lef,$(PART_LAYOUT)/6_final.gds)

ECO1_VIEWS := $(ECO1_LAYOUT)/$(TOP).lef $(foreach corner,$(LAYOUT_CORNERS),$(ECO1_LAYOUT)/$(TOP)_$(corner).lib)
ECO1_VIEW_INPUTS := $(ECO1_LAYOUT)/6_final.odb $(TOP_SDC) $(LAYOUT_TECH) $(PART_VIEWS) flow/common/eco.tcl \
  flow/common/cut_resistance.tcl flow/common/abstract.tcl

$(ECO1_LAYOUT)/views.stamp: $(ECO1_VIEW_INPUTS) FORCE
	$(call content_stamp,$@,$(ECO1_VIEW_INPUTS),$(LAYOUT_WORDS))

$(ECO1_VIEWS) &: $(ECO1_LAYOUT)/views.stamp
	$(call write_views,$(subst START_DB=$(ECO1_START),START_DB=,$(ECO1_ENV)),$(ECO1_LAYOUT))

eco1-layout: $(ECO1_LAYOUT)/6_final.gds
eco1-views: $(ECO1_VIEWS)

# equivalence
# The released final netlist is proved against the patched RTL first, and must differ: the points
# that differ are the changed cones, and the net that the connection table moves onto the new term
# must be one where a single change mends them all. The netlists after synthesis and after the ECO
# must then be equal to the patched RTL.
ECO1_EQUIV := $(ECO1_DIR)/equiv
ECO1_NET := _00509_

eco1-cones: $(TOP_LAYOUT)/6_final.v $(ECO1_RTL)/sources.stamp
	@rm -rf $(ECO1_EQUIV)/cones; mkdir -p $(ECO1_EQUIV)
	@if $(call PROVE,$(TOP),$(TOP_LAYOUT)/6_final.v,$(ECO1_EQUIV)/cones,$(TOP_SYNTH)/stages,--scan-inserted,$(ECO1_RTL)) \
	    > $(ECO1_EQUIV)/cones.log 2>&1; then \
	  echo "eco1-cones: release 1.3's netlist is equal to the patched RTL, so the patch changes nothing" >&2; exit 1; fi
	$(call EQUIV_CONES,$(ECO1_EQUIV)/cones,$(ECO1_NET)) | tee $(ECO1_EQUIV)/cones.txt

eco1-equiv: $(ECO1_LAYOUT)/6_final.v $(ECO1_SYNTH)/$(TOP).v
	@mkdir -p $(ECO1_EQUIV)
	$(call PROVE,$(TOP),$(ECO1_SYNTH)/$(TOP).v,$(ECO1_EQUIV)/synth,$(ECO1_SYNTH)/stages,,$(ECO1_RTL))
	$(call PROVE,$(TOP),$(ECO1_LAYOUT)/6_final.v,$(ECO1_EQUIV)/final,$(TOP_SYNTH)/stages,--scan-inserted,$(ECO1_RTL))

# spare cells of the ECO level: the table's pins on their nets, every other spare as placed
ECO1_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py $(TOP) $(TOP_LAYOUT) --lefs $(TECH_DIR)/lef.list \
  --lef $(PART_LAYOUT)/$(PART).lef --def $(ECO1_LAYOUT)/6_final.def --spares-only

eco1-floorplan: $(ECO1_LAYOUT)/6_final.def
	$(ECO1_FLOORPLAN) --used $(ECO1_TABLE)

# Without the table, every spare pin that the ECO wired must fail the spare rules.
eco1-floorplan-selftest: $(ECO1_LAYOUT)/6_final.def
	@mkdir -p $(ECO1_DIR)/checks
	@if $(ECO1_FLOORPLAN) > $(ECO1_DIR)/checks/floorplan_selftest.log; then \
	  echo "eco1-floorplan-selftest: the wired spares passed without the table" >&2; exit 1; fi
	@grep '^FAIL' $(ECO1_DIR)/checks/floorplan_selftest.log
	@grep -q '^FAIL  no spare cell drives a net' $(ECO1_DIR)/checks/floorplan_selftest.log \
	  || { echo "eco1-floorplan-selftest: no failure on the driven spare nets" >&2; exit 1; }
	@echo "eco1-floorplan-selftest: the wired spares fail without the table, as expected"

# the level's build folder
$(ECO1_DIR)/links.stamp: $(ECO1_LAYOUT)/6_final.gds $(ECO1_VIEWS)
	@mkdir -p $(ECO1_DIR)/signoff
	@ln -sfn $(abspath $(TECH_DIR)) $(ECO1_DIR)/tech
	@ln -sfn $(abspath $(PART_LAYOUT)/..) $(ECO1_DIR)/$(PART)
	@ln -sfn $(abspath $(BUILD))/signoff/$(PART) $(ECO1_DIR)/signoff/$(PART)
	@ln -sfn $(abspath $(BUILD))/signoff/$(ECO1_LEVEL) $(ECO1_DIR)/signoff/$(TOP)
	@touch $@

# the sub-make on the level's folder
ECO1_MAKE = $(MAKE) --no-print-directory SET=eqam16 BUILD=$(ECO1_DIR) TECH_DIR=$(TECH_DIR) LAYOUT_RULES=0

# checks of the ECO level, on the hand-off's parasitics as at the released levels
# FLAT_LEVEL_SLACK gives the ECO top's worst sign-off slacks, which mark a flat class below them.
ECO1_LEVEL_SLACK := $(PART) {0.545 0.065} $(TOP) {2.029 0.097}
ECO1_BENCH_RTL = $(addprefix $(ECO1_SRC)/,$(BENCH_RTL))

eco1-handoff: $(ECO1_DIR)/links.stamp
	$(ECO1_MAKE) handoff-set

eco1-checks: eco1-handoff eco1-floorplan eco1-floorplan-selftest
	$(ECO1_MAKE) check-supply-points check-tm2 xcheck BENCH_RTL="$(ECO1_BENCH_RTL)"
	$(ECO1_MAKE) scan-shift-top SCAN_TOP_NETLIST=$(ECO1_LAYOUT)/6_final.v SCAN_PART_NETLIST=$(PART_LAYOUT)/2_place.v \
	  SCAN_TOP_REPORT=$(TOP_LAYOUT)/reports/scan_chains.rpt SCAN_PART_REPORT=$(PART_LAYOUT)/reports/scan_chains.rpt
	$(ECO1_MAKE) clock-slew
	$(ECO1_MAKE) flat-timing clock-report FLAT_LEVEL_SLACK="$(ECO1_LEVEL_SLACK)"

# sign-off of the ECO level, after make signoff has built and signed off release 1.3
eco1-signoff: eco1-sources eco1-synth eco1-layout eco1-views eco1-cones eco1-equiv
	signoff run signoff/$(ECO1_LEVEL).toml -j $(SIGNOFF_JOBS)
	$(MAKE) eco1-checks

eco1-release:
	signoff run signoff/$(ECO1_LEVEL).toml -j $(SIGNOFF_JOBS) --release

endif
