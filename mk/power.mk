# Power of one layout stage on the sustained workload, at the typical corner

.PHONY: stage-power stage-power-selftest

LEVEL ?= part
STAGE ?= 3_cts
POWER_THREADS ?= 4
POWER_MIN_ANNOTATED ?= 0.90
POWER_RUN := +test=workload

ifneq ($(filter stage-power stage-power-selftest power-report-only,$(MAKECMDGOALS)),)
ifeq ($(filter $(LEVEL),part top),)
$(error LEVEL must be part or top, not $(LEVEL))
endif
endif

POWER_DIR := $(SET_DIR)/power
POWER_WORK ?= $(POWER_DIR)/$(LEVEL)_$(STAGE)
POWER_TEXT := $(POWER_DIR)/$(LEVEL)_$(STAGE).txt
POWER_TABLE := $(POWER_DIR)/$(LEVEL)_$(STAGE).tsv

# level under test
# At the partition level the four partitions run as the stage's netlist under the RTL top, and the
# power is that of u_part0. At the top level the top runs as its netlist over RTL partitions, and
# the power is that of the top's own cells, with the partitions read through their typical view.
ifeq ($(LEVEL),part)
POWER_DESIGN := $(PART)
POWER_DB := $(PART_LAYOUT)/$(STAGE).odb
POWER_SCOPE := eqam_tb/dut/u_part0
POWER_BLOCK_LIBS :=
POWER_BLOCK_LEFS :=
else
POWER_DESIGN := $(TOP)
POWER_DB := $(TOP_LAYOUT)/$(STAGE).odb
POWER_SCOPE := eqam_tb/dut
POWER_BLOCK_LIBS := $(PART_LAYOUT)/$(PART)_typ_1p20V_25C.lib
POWER_BLOCK_LEFS := $(PART_LAYOUT)/$(PART).lef
endif
POWER_CLOCKS = $(shell $(PYTHON) -c 'import json; print(" ".join("%s %s" % (clock["port"], clock["period_ns"]) \
  for clock in json.load(open("designs/$(POWER_DESIGN).json"))["clocks"]))')

# sources of the gate-level run
# The RTL of the set, where a unit of the set's own replaces the shared file, less the level's own
# module, whose netlist stands in its place.
POWER_SHARED_RTL := $(if $(filter eqam,$(SET)),$(wildcard rtl/*.sv), \
  $(filter-out rtl/eqam_top.sv $(addprefix rtl/,$(notdir $(wildcard rtl/$(SET)/*.sv))),$(wildcard rtl/*.sv)) $(wildcard rtl/$(SET)/*.sv))
POWER_PART_RTL := $(filter %/$(PART).sv,$(POWER_SHARED_RTL))
POWER_TOP_RTL := $(filter %/$(TOP).sv,$(POWER_SHARED_RTL))

# Only u_part0 is measured, so at the partition level the other three copies stay RTL, under the
# name $(PART)_rtl in copies of the top and partition made for the run. That keeps the simulator's
# code to one netlist copy, which its compiler needs most of the build time for.
POWER_COPIES := $(POWER_DIR)/rtl/$(TOP).sv $(POWER_DIR)/rtl/$(PART)_rtl.sv
ifeq ($(LEVEL),part)
POWER_OWN_RTL := $(POWER_COPIES)
else
POWER_OWN_RTL := $(POWER_PART_RTL)
endif
POWER_RTL := $(filter %/eqam_pkg.sv,$(POWER_SHARED_RTL)) \
  $(sort $(filter-out %/eqam_pkg.sv $(POWER_PART_RTL) $(POWER_TOP_RTL),$(POWER_SHARED_RTL))) $(POWER_OWN_RTL)

POWER_MODELS := $(filter-out tests/units/top/sg13g2_slgcp_1.sv,$(BENCH_MODELS))

$(POWER_COPIES) &: $(POWER_PART_RTL) $(POWER_TOP_RTL)
	@mkdir -p $(POWER_DIR)/rtl
	@sed 's/^module $(PART)\b/module $(PART)_rtl/' $(POWER_PART_RTL) > $(POWER_DIR)/rtl/$(PART)_rtl.sv
	@sed 's/^\(\s*\)$(PART) \(u_part[1-9]\) (/\1$(PART)_rtl \2 (/' $(POWER_TOP_RTL) > $(POWER_DIR)/rtl/$(TOP).sv
	@test $$(grep -c '^module $(PART)_rtl\b' $(POWER_DIR)/rtl/$(PART)_rtl.sv) -eq 1 \
	  && test $$(grep -c '^\s*$(PART)_rtl u_part[1-9] (' $(POWER_DIR)/rtl/$(TOP).sv) -eq 3 \
	  && test $$(grep -c '^\s*$(PART) u_part0 (' $(POWER_DIR)/rtl/$(TOP).sv) -eq 1 \
	  || { echo "stage-power: $(POWER_TOP_RTL) does not hold the four partitions expected"; rm -f $(POWER_COPIES); exit 1; }

# The workload runs on the locked testbench and its own vectors, whose trace settings name tb/eqam_tb.sv.
POWER_TB := tb/tb_pkg.sv tb/tb_ahb_master.sv tb/tb_stream_mux.sv tb/tb_symbol_check.sv tb/eqam_tb.sv

POWER_SOURCES = $(POWER_RTL) tests/units/top/sg13g2_slgcp_1.sv $(POWER_MODELS) $(POWER_TB) \
  scripts/power/saif_main.cpp
POWER_WORDS := $(shell verilator --version) $(shell yosys -V) threads $(POWER_THREADS) $(POWER_RUN) $(LEVEL)

stage-power: $(POWER_TEXT)

# netlist of the stage
# The stage's database is read as it stands and never rebuilt from here. The netlist is written anew
# each time and replaced only when its content changes, so the run follows the netlist's content.
$(POWER_WORK)/netlist.v: FORCE
ifdef POWER_NETLIST_SOURCE
	@mkdir -p $(POWER_WORK)
	@cmp -s $(POWER_NETLIST_SOURCE) $@ || cp $(POWER_NETLIST_SOURCE) $@
else
	@test -s $(POWER_DB) || { echo "stage-power: $(POWER_DB) is missing, build the layout first"; exit 1; }
	@mkdir -p $(POWER_WORK)
	@POWER_DB=$(POWER_DB) POWER_NETLIST=$@.new $(call TIME_SCRIPT,scripts/power/stage_netlist.tcl) > $(POWER_WORK)/netlist.log 2>&1 \
	  || { tail -n 20 $(POWER_WORK)/netlist.log; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endif

# The kit's Verilog cells clock their flops through the delayed nets of their timing checks, which
# the simulator leaves undriven, and it does not order their UDP flops as flops. The cells are made
# from the typical Liberty instead, which leaves out the clock gate, and the bench's model of it
# takes its place.
POWER_CELL_LIB := $(filter %/sg13g2_stdcell_typ_1p20V_25C.lib,$(LIB_TYP))

$(POWER_DIR)/cells.v: $(POWER_CELL_LIB)
	@mkdir -p $(POWER_DIR)
	@yosys -q -p "read_liberty -ignore_miss_func $(POWER_CELL_LIB); write_verilog -noattr $@.new" > $(POWER_DIR)/cells.log 2>&1
	@grep -q '^module sg13g2_sdfrbpq_1(' $@.new && ! grep -q '^module sg13g2_slgcp_1(' $@.new \
	  || { echo "stage-power: $(POWER_CELL_LIB) did not give the cells expected"; rm -f $@.new; exit 1; }
	@mv $@.new $@

# activity
# Only the level's netlist is traced, by scope. The testbench's files are kept out of the trace, all
# but the line of the DUT instance, since a file that is out takes every instance it places out with it.
# At the top level the RTL partitions and the cells are kept out too, and of the netlist only the wire
# declarations are traced. With the top's ports or its cells in the trace, the simulator stops with an
# internal error in V3Localize, and crashes with -fno-localize. The cells' pins take the toggles of
# their wires afterwards (pin_activity.py).
POWER_UNTRACED := $(filter-out tb/eqam_tb.sv,$(POWER_TB)) \
  $(if $(filter top,$(LEVEL)),$(POWER_RTL) tests/units/top/sg13g2_slgcp_1.sv $(POWER_MODELS) $(abspath $(POWER_DIR))/cells.v)
POWER_NETLIST_PATH := $(abspath $(POWER_WORK))/netlist.v

# The same error came back on one top netlist with its wires alone traced, and -fno-gate cleared it.
POWER_SIM_OPTIONS := $(if $(filter top,$(LEVEL)),-fno-gate)

$(POWER_WORK)/trace.vlt: tb/eqam_tb.sv $(if $(filter top,$(LEVEL)),$(POWER_WORK)/netlist.v) FORCE
	@mkdir -p $(POWER_WORK)
	@line=$$(grep -n '^\s*$(TOP) dut (' tb/eqam_tb.sv | cut -d: -f1); \
	[ -n "$$line" ] || { echo "stage-power: tb/eqam_tb.sv places no $(TOP) dut"; exit 1; }; \
	$(if $(filter top,$(LEVEL)),first=$$(grep -n -m 1 '^\s*wire\b' $(POWER_WORK)/netlist.v | cut -d: -f1); \
	last=$$(grep -n '^\s*wire\b' $(POWER_WORK)/netlist.v | tail -n 1 | cut -d: -f1);) \
	{ echo '`verilator_config'; \
	  for file in $(POWER_UNTRACED); do echo "tracing_off -file \"$$file\""; done; \
	  echo "tracing_off -file \"tb/eqam_tb.sv\" -lines 1-$$((line - 1))"; \
	  echo "tracing_off -file \"tb/eqam_tb.sv\" -lines $$((line + 1))-100000"; \
	  echo 'tracing_off -scope "eqam_tb"'; \
	  echo 'tracing_off -scope "eqam_tb.*"'; \
	  echo 'tracing_on -scope "$(subst /,.,$(POWER_SCOPE)).*"'; \
	  $(if $(filter top,$(LEVEL)),echo 'tracing_on -scope "$(subst /,.,$(POWER_SCOPE))"'; \
	  if [ -n "$$first" ]; then \
	    echo "tracing_off -file \"$(POWER_NETLIST_PATH)\" -lines 1-$$((first - 1))"; \
	    echo "tracing_off -file \"$(POWER_NETLIST_PATH)\" -lines $$((last + 1))-100000000"; fi;) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_WORK)/files.f: FORCE
	@mkdir -p $(POWER_WORK)
	@{ echo "+define+FUNCTIONAL";$(if $(BENCH_DEFINE), echo "+define+$(BENCH_DEFINE)";) \
	   printf '%s\n' $(POWER_RTL) $(abspath $(POWER_DIR))/cells.v \
	     tests/units/top/sg13g2_slgcp_1.sv $(POWER_MODELS) $(abspath $(POWER_WORK))/netlist.v $(POWER_TB); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

POWER_SIM_INPUTS = $(POWER_WORK)/netlist.v $(POWER_WORK)/files.f $(POWER_WORK)/trace.vlt $(POWER_DIR)/cells.v \
  scripts/power/stage_netlist.tcl $(POWER_SOURCES)

$(POWER_WORK)/sim.stamp: $(POWER_SIM_INPUTS) FORCE
	$(call content_stamp,$@,$(POWER_SIM_INPUTS),$(POWER_WORDS))

# The run must end in BENCH PASS, or the toggles belong to a workload that went wrong.
$(POWER_WORK)/activity.saif: $(POWER_WORK)/sim.stamp
	@rm -rf $(POWER_WORK)/verilator $@
	@echo "stage-power: building the $(LEVEL) run of $(STAGE)"
	@start=$$(date +%s); \
	verilator --cc --exe --build --timing -Wno-fatal -j $(POWER_THREADS) --threads $(POWER_THREADS) $(POWER_SIM_OPTIONS) \
	    --trace-saif --trace-underscore --top-module eqam_tb --timescale 1ns/1ps \
	    -Mdir $(POWER_WORK)/verilator -o eqam_tb $(POWER_WORK)/trace.vlt -f $(POWER_WORK)/files.f \
	    scripts/power/saif_main.cpp > $(POWER_WORK)/build.log 2>&1 \
	  || { grep -m 20 -e '%Error' -e 'error:' $(POWER_WORK)/build.log; echo "stage-power: build failed, see $(POWER_WORK)/build.log"; exit 1; }; \
	echo "stage-power: built in $$(( $$(date +%s) - start )) s, running $(POWER_RUN)"; \
	start=$$(date +%s); \
	$(POWER_WORK)/verilator/eqam_tb $(POWER_RUN) +period_ns=$(BENCH_PERIOD_NS) +saif=$@.new > $(POWER_WORK)/run.log 2>&1; \
	status=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(POWER_WORK)/run.log | tail -1); \
	if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '%Error' $(POWER_WORK)/run.log || [ ! -s $@.new ]; then \
	  tail -n 20 $(POWER_WORK)/run.log; rm -f $@.new; \
	  echo "stage-power: the $(POWER_RUN) run did not pass (exit $$status), see $(POWER_WORK)/run.log"; exit 1; fi; \
	echo "stage-power: ran in $$(( $$(date +%s) - start )) s"
	@mv $@.new $@

# report
# The stage's database is written out as DEF for the power session, which runs in OpenROAD. The
# router's report_power prices a pin's internal power by its state tables alone and leaves out the
# table without a condition, which sign-off adds on top. On release 1.1's routed partition that made
# every register clocked each cycle about 2.2 uW lower than sign-off (11.11 against 13.88 mW), while
# OpenROAD on the same toggles and parasitics gives sign-off's figure to 0.1%.
$(POWER_WORK)/stage.def: FORCE
	@test -s $(POWER_DB) || { echo "stage-power: $(POWER_DB) is missing, build the layout first"; exit 1; }
	@mkdir -p $(POWER_WORK)
	@POWER_DB=$(POWER_DB) POWER_DEF=$@.new $(call TIME_SCRIPT,scripts/power/stage_def.tcl) > $(POWER_WORK)/def.log 2>&1 \
	  || { tail -n 20 $(POWER_WORK)/def.log; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

POWER_TIMER := openroad
POWER_TIMER_VERSION := $(shell $(POWER_TIMER) -version 2>/dev/null)
POWER_REPORT_INPUTS = $(POWER_WORK)/stage.def $(POWER_WORK)/netlist.v $(POWER_WORK)/activity.saif $(POWER_BLOCK_LIBS) \
  $(POWER_BLOCK_LEFS) $(TECH_DIR)/tech.tcl scripts/power/stage_power.tcl scripts/power/pin_activity.py scripts/power/summary.py

$(POWER_WORK)/report.stamp: $(POWER_WORK)/activity.saif $(POWER_WORK)/stage.def FORCE
	$(call content_stamp,$@,$(POWER_REPORT_INPUTS),$(POWER_TIMER_VERSION) $(POWER_CLOCKS) $(POWER_MIN_ANNOTATED))

# $(call power_report,SAIF,WORK,TEXT,TABLE)
define power_report
	@mkdir -p $(2)
	@$(PYTHON) scripts/power/pin_activity.py --scope $(POWER_SCOPE) $(if $(filter top,$(LEVEL)),--netlist $(POWER_WORK)/netlist.v) \
	  --out $(2)/pins.saif $(1) > $(2)/pins.log 2>&1 || { cat $(2)/pins.log; exit 1; }
	@POWER_TECH=$(TECH_DIR)/tech.tcl POWER_THREADS=$(POWER_THREADS) POWER_DEF=$(POWER_WORK)/stage.def POWER_SAIF=$(2)/pins.saif \
	  POWER_SCOPE=$(POWER_SCOPE) POWER_BLOCK_LIBS="$(POWER_BLOCK_LIBS)" POWER_BLOCK_LEFS="$(POWER_BLOCK_LEFS)" \
	  POWER_CLOCKS="$(POWER_CLOCKS)" POWER_OUT=$(2) \
	  $(POWER_TIMER) -threads $(POWER_THREADS) -no_init -exit scripts/power/stage_power.tcl > $(2)/report.log 2>&1 \
	  || { tail -n 20 $(2)/report.log; echo "stage-power: the power session failed, see $(2)/report.log"; exit 1; }
	@$(PYTHON) scripts/power/summary.py --work $(2) --level $(POWER_DESIGN) --stage $(STAGE) --min-annotated $(POWER_MIN_ANNOTATED) \
	  $(if $(POWER_BLOCK_LIBS),--block $(PART) --block-table $(POWER_DIR)/part_$(STAGE).tsv) --text $(3) --table $(4)
endef

$(POWER_TEXT) $(POWER_TABLE) &: $(POWER_WORK)/report.stamp
	$(call power_report,$(POWER_WORK)/activity.saif,$(POWER_WORK),$(POWER_TEXT),$(POWER_TABLE))
	@cat $(POWER_TEXT)

# The check must fail on a stage without a database, on a netlist that the run cannot build, on a SAIF
# without the level's scope, and on toggles for too few pins, which is the stage's own run with every
# other net taken out of its SAIF.
POWER_SELFTEST := $(POWER_DIR)/selftest/$(LEVEL)_$(STAGE)

# $(call power_expect_failure,CASE,MAKE_WORDS,TEXT): the nested make must fail with TEXT in its output
define power_expect_failure
	@if $(MAKE) --no-print-directory BUILD=$(BUILD) SET=$(SET) LEVEL=$(LEVEL) $(2) > $(POWER_SELFTEST)/$(1).log 2>&1; then \
	  cat $(POWER_SELFTEST)/$(1).log; echo "stage-power-selftest: $(1) passed"; exit 1; fi; \
	grep -q -- '$(3)' $(POWER_SELFTEST)/$(1).log || { tail -n 20 $(POWER_SELFTEST)/$(1).log; \
	  echo "stage-power-selftest: $(1) failed for another reason"; exit 1; }; \
	echo "stage-power-selftest $(1): $$(grep -m 1 -- '$(3)' $(POWER_SELFTEST)/$(1).log)"
endef

stage-power-selftest: $(POWER_WORK)/activity.saif
	@rm -rf $(POWER_SELFTEST); mkdir -p $(POWER_SELFTEST)/empty
	$(call power_expect_failure,no_database,stage-power STAGE=0_none,is missing)
	@echo "// no module" > $(POWER_SELFTEST)/empty/netlist.v
	$(call power_expect_failure,no_netlist,$(POWER_SELFTEST)/empty/activity.saif STAGE=$(STAGE) POWER_WORK=$(POWER_SELFTEST)/empty \
	  POWER_NETLIST_SOURCE=$(POWER_SELFTEST)/empty/netlist.v,build failed)
	@awk '/\(T0 / && ++count % 2 == 0 {next} {print}' $(POWER_WORK)/activity.saif > $(POWER_SELFTEST)/half.saif
	$(call power_expect_failure,wrong_scope,power-report-only STAGE=$(STAGE) POWER_REPORT_SAIF=$(POWER_WORK)/activity.saif \
	  POWER_REPORT_WORK=$(POWER_SELFTEST)/scope POWER_SCOPE=eqam_tb/dut/u_none,has no scope)
	$(call power_expect_failure,half_toggles,power-report-only STAGE=$(STAGE) POWER_REPORT_SAIF=$(POWER_SELFTEST)/half.saif \
	  POWER_REPORT_WORK=$(POWER_SELFTEST)/half,of pins annotated)
	@echo "stage-power-selftest: every bad input failed as expected"

# the report alone, on any SAIF
.PHONY: power-report-only
power-report-only: $(POWER_WORK)/stage.def
	$(call power_report,$(POWER_REPORT_SAIF),$(POWER_REPORT_WORK),$(POWER_REPORT_WORK)/power.txt,$(POWER_REPORT_WORK)/power.tsv)
