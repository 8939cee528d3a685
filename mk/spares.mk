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

# Shift-mode timing of the chain hops into and out of the spare flops, which sign-off's timer
# leaves untimed (see signoff/pending), at the slow and fast corners of the layout's sign-off run
.PHONY: spare-shift-timing spare-shift-timing-fails
SPARE_CORNERS := slow_1p08V_125C:slow_1p08V_125C fast_1p32V_m40C:fast_1p32V_m55C
SPARE_SHIFT_BAD := tests/cases/spare_shift_bad.sdc
SPARE_TIMING = CELL_LIB=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
    MACRO_LIBS="$$(find $(LAYOUT_RUN)/liberty -name '*_$(2).lib') \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$(2).lib" \
    RUN=$(LAYOUT_RUN) CORNER=$(1) SDC_HELPER=/opt/signoff/sdc.tcl $(STA_RUN) scripts/spare_shift_timing.tcl

spare-shift-timing: scripts/spare_shift_timing.tcl
	@mkdir -p $(SPARE_OUT)
	@status=0; for pair in $(SPARE_CORNERS); do corner=$${pair%%:*}; macro=$${pair##*:}; \
	    $(call SPARE_TIMING,$$corner,$$macro) > $(SPARE_OUT)/spare_shift_$$corner.log 2>&1 || status=1; \
	    grep -E '^(setup|hold|     |spare shift timing)' $(SPARE_OUT)/spare_shift_$$corner.log; \
	    grep -q "^spare shift timing $$corner: PASS" $(SPARE_OUT)/spare_shift_$$corner.log || status=1; done; \
	    test $$status -eq 0 && echo "spare shift timing: PASS at both corners" || { echo "spare shift timing: FAIL"; exit 1; }

# the same check with a hold uncertainty that no chain hop meets
spare-shift-timing-fails: scripts/spare_shift_timing.tcl $(SPARE_SHIFT_BAD)
	@mkdir -p $(SPARE_OUT)
	@if EXTRA_SDC=$(SPARE_SHIFT_BAD) $(call SPARE_TIMING,fast_1p32V_m40C,fast_1p32V_m55C) \
	        > $(SPARE_OUT)/spare_shift_bad.log 2>&1; then \
	    tail -5 $(SPARE_OUT)/spare_shift_bad.log; echo "spare-shift-timing passed $(SPARE_SHIFT_BAD)"; exit 1; fi
	@grep -q '^spare shift timing fast_1p32V_m40C: FAIL, worst slack -' $(SPARE_OUT)/spare_shift_bad.log \
	    || { tail -5 $(SPARE_OUT)/spare_shift_bad.log; echo "spare-shift-timing did not fail on hold"; exit 1; }
	@echo "spare-shift-timing fails $(SPARE_SHIFT_BAD) as planned: $$(grep '^hold' $(SPARE_OUT)/spare_shift_bad.log | head -1)"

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
