# Own layout checks: the partition's supply points from the top, TopMetal2 spacing

.PHONY: supply-points check-tm2 check-tm2-selftest

CHECKS_DIR := $(BUILD)/checks
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
TOP_FINAL := $(BUILD)/eqam_top/layout/6_final
PART_FINAL := $(BUILD)/eqam_part/layout/6_final

# supply points
# The partition's ir check is fed where the top's TopMetal2 straps cross its TopMetal1 pins, so the
# fragment follows the top's layout and must be made again after the top is routed again.
# SUPPLY_COPY is the copy whose points gave the largest drop of the four.
SUPPLY_COPY ?= u_part3
SUPPLY_FRAGMENT := signoff/eqam_part.supply.toml

supply-points:
	$(PYTHON) scripts/supply_points.py --top $(TOP_FINAL).def --part $(PART_FINAL).def \
	    --instance $(SUPPLY_COPY) --out $(SUPPLY_FRAGMENT)
	signoff validate signoff/eqam_part.toml

# TopMetal2 spacing
check-tm2:
	$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py --expect-shapes $(TOP_FINAL).gds
	$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $(PART_FINAL).gds

# The self-test must fail on exactly the one bad pair of its GDS.
check-tm2-selftest:
	@mkdir -p $(CHECKS_DIR)/tm2
	$(KLAYOUT_PYTHON) tests/tm2/make_gds.py $(CHECKS_DIR)/tm2/selftest.gds
	@$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $(CHECKS_DIR)/tm2/selftest.gds > $(CHECKS_DIR)/tm2/selftest.log; \
	    status=$$?; cat $(CHECKS_DIR)/tm2/selftest.log; \
	    if [ $$status -ne 1 ]; then echo "check-tm2-selftest: the checker exited $$status, not 1" >&2; exit 1; fi; \
	    grep '^violation ' $(CHECKS_DIR)/tm2/selftest.log | diff tests/tm2/expected.txt - \
	    || { echo "check-tm2-selftest: violations differ from tests/tm2/expected.txt" >&2; exit 1; }

SIGNOFF_SCRIPTS += check-tm2
