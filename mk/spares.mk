.PHONY: spare-check spare-check-fails

SPARE_ROUTED = $(LAYOUT_BUILD)/eco/$(DESIGN).odb
SPARE_OUT = $(LAYOUT_BUILD)/layout
SPARE_BAD := tests/cases/spares_bad.tcl

# A layout changed in metal gives USED_SPARES, the list of the spare cells that its change uses,
# and those cells are then held to the rules of a used cell.
USED_SPARES ?=

# spare modules of the routed database: reach, contents, ties, open outputs, gate and flops
spare-check: $(SPARE_ROUTED) scripts/check_spares.tcl flow/config.tcl $(USED_SPARES)
	@mkdir -p $(SPARE_OUT)
	@INPUT=$(SPARE_ROUTED) USED_SPARES=$(USED_SPARES) $(PNR_RUN) scripts/check_spares.tcl > $(SPARE_OUT)/spares.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|     |spare check)' $(SPARE_OUT)/spares.log; \
	    grep -q '^spare check: ' $(SPARE_OUT)/spares.log || { tail -5 $(SPARE_OUT)/spares.log; status=1; }; \
	    exit $$status

# the same check on the database with a module short of its xor2, an open nand2 input, a flop
# out of its chain and a gate whose enable is tied low
spare-check-fails: $(SPARE_ROUTED) scripts/check_spares.tcl flow/config.tcl $(SPARE_BAD)
	@mkdir -p $(SPARE_OUT)
	@if EDIT=$(SPARE_BAD) INPUT=$(SPARE_ROUTED) $(PNR_RUN) scripts/check_spares.tcl \
	        > $(SPARE_OUT)/spares_bad.log 2>&1; then \
	    echo "spare-check passed $(SPARE_BAD)"; exit 1; fi
	@grep -q '^spare check: 4 of 6 groups failed' $(SPARE_OUT)/spares_bad.log \
	    || { tail -20 $(SPARE_OUT)/spares_bad.log; echo "spare-check did not fail the four planted groups"; exit 1; }
	@for group in modules ties gate flops; do \
	    grep -q "^FAIL $$group\$$" $(SPARE_OUT)/spares_bad.log || { echo "spare-check did not fail $$group"; exit 1; }; done
	@for fault in '^     spare_[0-9]*: xor2 has 0 cells, 0 of them ' '^     spare_[0-9]*_nand2_0/A is unconnected$$' \
	        '^     spare_[0-9]*_flop_0/SCD traces back through 0 flops to spare_[0-9]*_tielo_[0-9]*/L_LO, not a scan_in port$$' \
	        '^     spare_[0-9]*_gate_0/GATE is driven by spare_[0-9]*_tielo_[0-9]*/L_LO, not the tie-high of spare_[0-9]*$$' \
	        '^     spare_[0-9]*_tiehi_0/L_HI drives nothing, not spare_[0-9]*_gate_0/GATE$$'; do \
	    grep -q -- "$$fault" $(SPARE_OUT)/spares_bad.log || { echo "spare-check did not report: $$fault"; exit 1; }; done
	@grep '^planted: ' $(SPARE_OUT)/spares_bad.log
	@echo "spare-check fails as planned: a module without its xor2, an open nand2 input, a flop out of its chain and a gate enable tied low"

# A spare buffer of the nearest module spliced in metal into the net of the walker's worst
# setup endpoint, on a copy of the routed database, and timed at the slow corner on extracted wires
.PHONY: spare-splice
SPLICE_OUT = $(LAYOUT_BUILD)/splice
spare-splice: $(SPARE_ROUTED) flow/spare_splice.tcl
	@mkdir -p $(SPLICE_OUT)
	@STAGE_DIR=$(SPLICE_OUT) INPUT=$(SPARE_ROUTED) SDC=constraints/func.sdc $(PNR_RUN) flow/spare_splice.tcl \
	    > $(SPLICE_OUT)/log 2>&1 || { tail -20 $(SPLICE_OUT)/log; exit 1; }
	@cat $(SPLICE_OUT)/splice.rpt

# picture of the layout with the spare cells marked
.PHONY: spare-image
spare-image: $(LAYOUT_GDS) scripts/eco_image.py
	@$(LAYOUT_PYTHON) scripts/eco_image.py --gds $(LAYOUT_GDS) --def $(LAYOUT_BUILD)/eco/$(DESIGN).def \
	    --names 'spare_[0-9]+_' --image doc/layout_v3.png
