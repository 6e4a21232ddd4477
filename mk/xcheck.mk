# Four-state check: no control output of the top is unknown after reset

XCHECK_DIR := $(SET_DIR)/xcheck

.PHONY: xcheck

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@{ echo "+define+FUNCTIONAL";$(if $(BENCH_DEFINE), echo "+define+$(BENCH_DEFINE)";) printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS) tests/xcheck/eqam_xcheck_tb.sv; } > $(XCHECK_DIR)/files.f
	$(call SIMULATE,$(XCHECK_DIR)/files.f,eqam_xcheck_tb,1,) > $(XCHECK_DIR)/xcheck.log 2>&1; status=$$?; \
	    tail -n 5 $(XCHECK_DIR)/xcheck.log; \
	    grep -q "^XCHECK PASS" $(XCHECK_DIR)/xcheck.log && [ $$status -eq 0 ]
