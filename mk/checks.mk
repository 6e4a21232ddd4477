# Own layout checks: the partition's supply points from the top, TopMetal2 spacing

.PHONY: supply-points check-supply-points check-supply-points-selftest check-tm2 check-tm2-selftest

CHECKS_DIR := $(SET_DIR)/checks
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
TOP_FINAL := $(BUILD)/$(TOP)/layout/6_final
PART_FINAL := $(BUILD)/$(PART)/layout/6_final

# supply points
# The partition's ir check is fed where the top's TopMetal2 straps cross its TopMetal1 pins, so the
# fragment follows the top's layout and must be made again after the top is routed again.
# SUPPLY_COPY is the copy whose points gave the largest drop of the four.
SUPPLY_COPY ?= u_part3
SUPPLY_FRAGMENT := signoff/$(PART).supply.toml

supply-points:
	$(PYTHON) scripts/supply_points.py --top $(TOP_FINAL).def --part $(PART_FINAL).def \
	    --master $(PART) --instance $(SUPPLY_COPY) --out $(SUPPLY_FRAGMENT)
	signoff validate signoff/$(PART).toml

# make signoff solves the partition's drop only at points that the top it has just built gives.
SUPPLY_CHECK := $(CHECKS_DIR)/supply

# $(call compare_supply,COMMITTED)
define compare_supply
	@mkdir -p $(SUPPLY_CHECK)
	$(PYTHON) scripts/supply_points.py --top $(TOP_FINAL).def --part $(PART_FINAL).def \
	    --master $(PART) --instance $(SUPPLY_COPY) --out $(SUPPLY_CHECK)/$(PART).supply.toml > $(SUPPLY_CHECK)/supply_points.log
	@diff -u $(1) $(SUPPLY_CHECK)/$(PART).supply.toml > $(SUPPLY_CHECK)/supply.diff \
	    || { head -n 20 $(SUPPLY_CHECK)/supply.diff; echo "check-supply-points: $(1) differs from the points of the top just built; run make supply-points and commit it" >&2; exit 1; }
	@echo "check-supply-points: $(1) equals the points of $(TOP_FINAL).def"
endef

check-supply-points: $(TOP_FINAL).def $(PART_FINAL).def
	$(call compare_supply,$(SUPPLY_FRAGMENT))

# The self-test moves one point of a copy of the fragment by 60 um and must see the check fail.
check-supply-points-selftest: $(TOP_FINAL).def $(PART_FINAL).def
	@mkdir -p $(SUPPLY_CHECK)/selftest
	sed '0,/TopMetal1", \([0-9.]*\), 10.000/s//TopMetal1", \1, 70.000/' $(SUPPLY_FRAGMENT) > $(SUPPLY_CHECK)/selftest/stale.toml
	@! cmp -s $(SUPPLY_FRAGMENT) $(SUPPLY_CHECK)/selftest/stale.toml || { echo "check-supply-points-selftest: the copy was not changed" >&2; exit 1; }
	@if $(MAKE) --no-print-directory compare-supply-stale > $(SUPPLY_CHECK)/selftest/run.log 2>&1; then \
	    cat $(SUPPLY_CHECK)/selftest/run.log; echo "check-supply-points-selftest: a stale fragment passed" >&2; exit 1; fi
	@grep 'differs from the points' $(SUPPLY_CHECK)/selftest/run.log
	@echo "check-supply-points-selftest: a stale fragment fails"

.PHONY: compare-supply-stale
compare-supply-stale:
	$(call compare_supply,$(SUPPLY_CHECK)/selftest/stale.toml)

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

SIGNOFF_SCRIPTS += check-tm2 check-supply-points-selftest

# closest approach of the top's wires to the partitions' outlines, which the fill notes give
.PHONY: fill-edge-gap
fill-edge-gap: $(TOP_FINAL).gds
	@mkdir -p $(CHECKS_DIR)
	$(KLAYOUT_PYTHON) scripts/fill_edge_gap.py $(TOP_FINAL).gds --partition $(PART) | tee $(CHECKS_DIR)/fill_edge_gap.txt
