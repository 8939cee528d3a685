.PHONY: spare-check spare-check-fails

SPARE_ROUTED = $(LAYOUT_BUILD)/eco/$(DESIGN).odb
SPARE_OUT = $(LAYOUT_BUILD)/layout
SPARE_BAD := tests/cases/spares_bad.tcl

# spare modules of the routed database: reach, contents, ties, open outputs, gate and flops
spare-check: $(SPARE_ROUTED) scripts/check_spares.tcl flow/config.tcl
	@mkdir -p $(SPARE_OUT)
	@INPUT=$(SPARE_ROUTED) $(PNR_RUN) scripts/check_spares.tcl > $(SPARE_OUT)/spares.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|     |spare check)' $(SPARE_OUT)/spares.log; \
	    grep -q '^spare check: ' $(SPARE_OUT)/spares.log || { tail -5 $(SPARE_OUT)/spares.log; status=1; }; \
	    exit $$status

# the same check on the database with a module short of its xor2, an open nand2 input and a flop
# out of its chain
spare-check-fails: $(SPARE_ROUTED) scripts/check_spares.tcl flow/config.tcl $(SPARE_BAD)
	@mkdir -p $(SPARE_OUT)
	@if EDIT=$(SPARE_BAD) INPUT=$(SPARE_ROUTED) $(PNR_RUN) scripts/check_spares.tcl \
	        > $(SPARE_OUT)/spares_bad.log 2>&1; then \
	    echo "spare-check passed $(SPARE_BAD)"; exit 1; fi
	@grep -q '^spare check: 3 of 6 groups failed' $(SPARE_OUT)/spares_bad.log \
	    || { tail -20 $(SPARE_OUT)/spares_bad.log; echo "spare-check did not fail the three planted groups"; exit 1; }
	@for group in modules ties flops; do \
	    grep -q "^FAIL $$group\$$" $(SPARE_OUT)/spares_bad.log || { echo "spare-check did not fail $$group"; exit 1; }; done
	@for fault in '^     spare_[0-9]*: xor2 has 0 cells, 0 of them ' '^     spare_[0-9]*_nand2_0/A is unconnected$$' \
	        '^     spare_[0-9]*_flop_0/SCD traces back through 0 flops to spare_[0-9]*_tielo_[0-9]*/L_LO, not a scan_in port$$'; do \
	    grep -q -- "$$fault" $(SPARE_OUT)/spares_bad.log || { echo "spare-check did not report: $$fault"; exit 1; }; done
	@grep '^planted: ' $(SPARE_OUT)/spares_bad.log
	@echo "spare-check fails as planned: a module without its xor2, an open nand2 input and a flop out of its chain"
