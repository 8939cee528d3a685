.PHONY: walker-proof walker-proof-fails walker-equiv walker-equiv-fails

PROOF_OUT ?= $(BUILD)/proofs
WALKER_PROOF := tests/cases/walker_cs_read.sby

# the port choice of a configuration read, by induction from reset, and a read of the odd PW table reached
walker-proof:
	@mkdir -p $(PROOF_OUT)
	@for task in prove cover; do \
	    sby -f -d $(PROOF_OUT)/walker_$$task $(WALKER_PROOF) $$task > $(PROOF_OUT)/walker_$$task.log 2>&1; \
	    status=$$?; grep -E 'summary: (successful|engine_0 .* returned|  (reached|failed))' $(PROOF_OUT)/walker_$$task.log; \
	    test $$status -eq 0 && grep -q 'DONE (PASS, rc=0)' $(PROOF_OUT)/walker_$$task.log \
	        || { tail -5 $(PROOF_OUT)/walker_$$task.log; echo "walker-proof: FAIL in $$task"; exit 1; }; done
	@echo "walker-proof: PASS, induction and cover"

# a configuration access taken with visits in flight must break port_free in a bounded run
WALKER_FAULT := tests/cases/walker_take_config.patch
walker-proof-fails:
	@mkdir -p $(PROOF_OUT)/walker_fault
	@cp rtl/walker.v $(PROOF_OUT)/walker_fault/walker.v
	@patch -s $(PROOF_OUT)/walker_fault/walker.v < $(WALKER_FAULT) \
	    || { echo "walker-proof-fails: FAIL, $(WALKER_FAULT) does not apply to rtl/walker.v"; exit 1; }
	@sby -f -d $(PROOF_OUT)/walker_fault_run $(WALKER_PROOF) fault > $(PROOF_OUT)/walker_fault.log 2>&1; \
	    status=$$?; grep -E 'summary:   failed' $(PROOF_OUT)/walker_fault.log; \
	    test $$status -ne 0 && grep -q 'failed assertion walker_cs_read.port_free' $(PROOF_OUT)/walker_fault.log \
	    || { tail -5 $(PROOF_OUT)/walker_fault.log; echo "walker-proof-fails: FAIL, port_free did not fail"; exit 1; }
	@echo "walker-proof-fails: PASS, port_free fails on the planted fault, as planned"

# the walker with the port-choice mutant, proved equal to the walker from reset, macros compared at their pins
WALKER_SOURCES := rtl/clock_gate.v rtl/mbist_collar.v rtl/walker_slots.v rtl/walker_fifo.v rtl/walker_port.v \
    rtl/walker.v rtl/sram_sp_512x64.v rtl/sram_sp_64x64.v
WALKER_MUTANT := tests/cases/walker_cs_read_mutant.patch
walker-equiv:
	@$(MUTANT_EQUIV_RUN) $(PROOF_OUT)/walker_equiv walker $(WALKER_MUTANT) $(WALKER_SOURCES) \
	    || { echo "walker-equiv: FAIL, see $(PROOF_OUT)/walker_equiv"; exit 1; }
	@echo "walker-equiv: PASS, the mutant is equivalent from reset"

# the planted fault in place of the mutant must be found unequal
walker-equiv-fails:
	@status=0; $(MUTANT_EQUIV_RUN) $(PROOF_OUT)/walker_equiv_fault walker $(WALKER_FAULT) $(WALKER_SOURCES) || status=$$?; \
	    test $$status -eq 1 || { echo "walker-equiv-fails: FAIL, exit $$status where 1 (not equivalent) was planned"; exit 1; }
	@echo "walker-equiv-fails: PASS, the planted fault is not equivalent, as planned"
