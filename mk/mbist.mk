.PHONY: mbist-faults mbist-faults-fails

# the mbist_flags run with a stuck bit planted in each macro in turn; the planting reaches into the memory
# models, which the sign-off bench may not, so it runs here with the kit's models
MBIST_FAULT := tests/cases/mbist_macro_fault.sv
mbist-faults:
	@$(call scan_simulate,$(SCAN_OUT)/mbist_faults.log,congo_fpe_tb,$(SCAN_MODELS) $(SCAN_RTL) $(BENCH_FILES) \
	    $(MBIST_FAULT) +test=mbist_flags +planted +period_ns=$(CLK_PERIOD_NS))
	@grep '^mbist_flags: ' $(SCAN_OUT)/mbist_faults.log
	@test "$$(cat $(SCAN_OUT)/mbist_faults.log.status)" -eq 0 \
	    && grep -q '^BENCH PASS$$' $(SCAN_OUT)/mbist_faults.log \
	    && test "$$(grep -c '^mbist_flags: planted fault in .*, flag bit [0-9]* alone$$' $(SCAN_OUT)/mbist_faults.log)" -eq 12 \
	    || { tail -5 $(SCAN_OUT)/mbist_faults.log; echo "mbist-faults: FAIL, see $(SCAN_OUT)/mbist_faults.log"; exit 1; }
	@echo "mbist-faults: PASS, a stuck bit in each of the 12 macros sets its own status flag alone"

# the same run with nothing planted must fail at the first macro, whose flag stays clear
mbist-faults-fails:
	@$(call scan_simulate,$(SCAN_OUT)/mbist_faults_none.log,congo_fpe_tb,$(SCAN_MODELS) $(SCAN_RTL) $(BENCH_FILES) \
	    +test=mbist_flags +planted +period_ns=$(CLK_PERIOD_NS))
	@test "$$(cat $(SCAN_OUT)/mbist_faults_none.log.status)" -ne 0 \
	    && grep -q '^mbist_flags: stuck bit in cc_bank 3: MBIST status 4001, expected 4023' $(SCAN_OUT)/mbist_faults_none.log \
	    || { tail -5 $(SCAN_OUT)/mbist_faults_none.log; echo "mbist-faults-fails: FAIL, the run without a fault was not failed at cc_bank 3"; exit 1; }
	@echo "mbist-faults-fails: PASS, with no fault planted the run fails at cc_bank 3, as planned"
