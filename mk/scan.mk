# Scan shift simulation of both levels through every chain

.PHONY: scan-shift-part scan-shift-top

SCAN_DIR := $(SET_DIR)/dft
SCAN_THREADS ?= 4
SCAN_BENCH := tests/scan/scan_shift_tb.sv
SCAN_LIBERTY = $(LIB_SLOW)

SCAN_PART_NETLIST ?= $(PART_LAYOUT)/2_place.v
SCAN_TOP_NETLIST ?= $(TOP_LAYOUT)/2_place.v
SCAN_PART_REPORT ?= $(PART_LAYOUT)/reports/scan_chains.rpt
SCAN_TOP_REPORT ?= $(TOP_LAYOUT)/reports/scan_chains.rpt

# $(call scan_shift,LEVEL,NETLISTS,REPORTS,CLOCKS,HELD_PORTS)
define scan_shift
	$(PYTHON) scripts/scan_shift.py prepare --work $(SCAN_DIR)/$(1) --top $(1) --netlist $(2) \
	    --liberty $(SCAN_LIBERTY) --report $(3) --clock $(4) --hold $(5) --bench $(SCAN_BENCH)
	$(call SIMULATE,$(SCAN_DIR)/$(1)/files.f,scan_shift_tb,1,) > $(SCAN_DIR)/$(1)/simulate.log 2>&1 \
	    || { tail -n 20 $(SCAN_DIR)/$(1)/simulate.log; echo "scan: simulation of $(1) failed, see $(SCAN_DIR)/$(1)/simulate.log"; exit 1; }
	$(PYTHON) scripts/scan_shift.py check --work $(SCAN_DIR)/$(1)
endef

scan-shift-part scan-shift-top: SIM_THREADS = $(SCAN_THREADS)

scan-shift-part: $(SCAN_PART_NETLIST)
	$(call scan_shift,$(PART),$(SCAN_PART_NETLIST),$(PART)=$(SCAN_PART_REPORT),core_clk,scan_en=1 test_mode=1 rst_n=1)

# The partitions' chains are checked again here, through the top's wiring of bits 4p+i.
scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST)
	$(call scan_shift,$(TOP),$(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST),$(PART)=$(SCAN_PART_REPORT) $(TOP)=$(SCAN_TOP_REPORT),core_clk hclk,scan_en=1 test_mode=1 rst_n=1 hresetn=1)

# The scan check must fail on a partition netlist with a spare flop spliced into a chain.
.PHONY: scan-shift-spares-selftest
SCAN_SPARES_SELFTEST := $(SCAN_DIR)/spares_selftest
scan-shift-spares-selftest: $(SCAN_PART_NETLIST)
	@mkdir -p $(SCAN_SPARES_SELFTEST)
	$(PYTHON) tests/scan/spare_in_chain.py $(SCAN_PART_NETLIST) $(SCAN_SPARES_SELFTEST)/netlist.v
	@if $(MAKE) --no-print-directory scan-shift-part SCAN_PART_NETLIST=$(SCAN_SPARES_SELFTEST)/netlist.v \
	    SCAN_DIR=$(SCAN_SPARES_SELFTEST) > $(SCAN_SPARES_SELFTEST)/run.log 2>&1; then \
	  echo "scan-shift-spares-selftest: a chain through a spare flop passed"; exit 1; fi
	@grep -m 1 'runs into the spare flop' $(SCAN_SPARES_SELFTEST)/run.log \
	  || { echo "scan-shift-spares-selftest: no failure on the spare flop, see $(SCAN_SPARES_SELFTEST)/run.log"; exit 1; }
	@echo "scan-shift-spares-selftest: the chain through a spare flop failed as expected"

# the derivative's spare cells, whose checks need a level that has them
SIGNOFF_SCRIPTS += $(if $(filter eqam,$(SET)),,check-floorplan-spares-selftest scan-shift-spares-selftest)
