# Release 3.1: release 3.0's routed database changed in metal alone. Its function is the
# checkout's, which is resynthesized with release 3.0's script for the equivalence of the change.
V31 := $(BUILD)/v31
V31_CONFIG := signoff/$(DESIGN)_v31.toml
V31_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: v31-synth
v31-synth: $(V31)/synth/$(DESIGN).v
$(eval $(call stamp,v31/synth,tools/synth.tcl $(CHECKOUT_INPUTS) $(CONSTRAINTS)))
$(V31)/synth/$(DESIGN).v: $(V31)/synth/inputs.sha256
	@echo "v31 synth: $(words $(V31_RTL)) files"
	@rm -rf $@ $@.new $(@D)/stages
	@CLK_PERIOD_NS=$(STAGE_PERIOD_NS) $(SYNTH_RUN) $@.new $(SDC) $(V31_RTL) > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(@D)/log > $(@D)/cells.rpt
	@cat $(@D)/cells.rpt
	@mv $@.new $@

# estimate of the change before it is routed: loads, slews and distances of the nets it touches
.PHONY: v31-estimate
v31-estimate: $(BUILD)/v3/eco/$(DESIGN).odb eco/v31/metal.tcl flow/metal_estimate.tcl
	@mkdir -p $(V31)
	@INPUT=$< SDC=constraints/func.sdc CHANGE=eco/v31/metal.tcl REPORT=$(V31)/estimate.rpt \
	    CAP_LIMIT=$$(sed -n 's/^ *default_max_capacitance *: *\([0-9.]*\);.*/\1/p' $(SPARE_LIBERTY)) \
	    SLEW_LIMIT=$$(sed -n 's/^ *default_max_transition *: *\([0-9.]*\);.*/\1/p' $(SPARE_LIBERTY)) \
	    $(PNR_RUN) flow/metal_estimate.tcl > $(V31)/estimate.log 2>&1 || { tail -20 $(V31)/estimate.log; exit 1; }
	@cat $(V31)/estimate.rpt

# the estimate must refuse a tap on a net at its fanout limit
.PHONY: v31-estimate-fails
V31_OVER_FANOUT := tests/cases/metal_over_fanout.tcl
v31-estimate-fails: $(BUILD)/v3/eco/$(DESIGN).odb flow/metal_estimate.tcl $(V31_OVER_FANOUT)
	@mkdir -p $(V31)
	@if INPUT=$< SDC=constraints/func.sdc CHANGE=$(V31_OVER_FANOUT) REPORT=$(V31)/estimate_bad.rpt \
	    CAP_LIMIT=$$(sed -n 's/^ *default_max_capacitance *: *\([0-9.]*\);.*/\1/p' $(SPARE_LIBERTY)) \
	    SLEW_LIMIT=$$(sed -n 's/^ *default_max_transition *: *\([0-9.]*\);.*/\1/p' $(SPARE_LIBERTY)) \
	    $(PNR_RUN) flow/metal_estimate.tcl > $(V31)/estimate_bad.log 2>&1; then \
	    echo "v31-estimate-fails: FAIL, a tap on a net at fanout 8 passed"; exit 1; fi
	@grep -q '^nets over a limit after the change: _03782_$$' $(V31)/estimate_bad.rpt \
	    || { tail -5 $(V31)/estimate_bad.log; echo "v31-estimate-fails: FAIL, no net reported over its limit"; exit 1; }
	@echo "v31-estimate-fails: PASS, a tap on _03782_ (fanout 8) is refused, as planned"

# Before any routing: the change applied to release 3.0's netlist, proved equal to the patched RTL.
# Release 3.0's netlist unchanged must fail the same proof.
$(V31)/change/$(DESIGN).v: $(BUILD)/v3/eco/$(DESIGN).odb eco/v31/metal.tcl flow/metal_netlist.tcl
	@mkdir -p $(@D)
	@INPUT=$< CHANGE=eco/v31/metal.tcl NETLIST_OUT=$@ $(PNR_RUN) flow/metal_netlist.tcl > $(@D)/log 2>&1 \
	    || { tail -20 $(@D)/log; exit 1; }
$(V31)/change/unchanged.v: $(BUILD)/v3/eco/$(DESIGN).odb tests/cases/metal_none.tcl flow/metal_netlist.tcl
	@mkdir -p $(@D)
	@INPUT=$< CHANGE=tests/cases/metal_none.tcl NETLIST_OUT=$@ $(PNR_RUN) flow/metal_netlist.tcl > $(@D)/unchanged.log 2>&1 \
	    || { tail -20 $(@D)/unchanged.log; exit 1; }
.PHONY: v31-change-equiv v31-change-equiv-fails
v31-change-equiv: $(V31)/change/$(DESIGN).v $(V31)/synth/$(DESIGN).v
	@$(EQUIV_RUN) $(V31)/change/equiv $< $(V31)/synth/stages $(V31_RTL)
v31-change-equiv-fails: $(V31)/change/unchanged.v $(V31)/synth/$(DESIGN).v
	@if $(EQUIV_RUN) $(V31)/change/equiv_unchanged $< $(V31)/synth/stages $(V31_RTL) > $(V31)/change/unchanged.out 2>&1; then \
	    echo "v31-change-equiv-fails: FAIL, release 3.0's netlist proved equal to release 3.1's RTL"; exit 1; fi
	@grep -q 'NOT-EQUIVALENT' $(V31)/change/unchanged.out \
	    || { cat $(V31)/change/unchanged.out; echo "v31-change-equiv-fails: FAIL, no difference found"; exit 1; }
	@echo "v31-change-equiv-fails: PASS, release 3.0's netlist differs from release 3.1's RTL, as planned"

# release 3.1 to GDS: its sources, their synthesis for the equivalence checks, and the metal stage
# on release 3.0's routed database with its netlist and GDS
.PHONY: v31
v31:
	@$(MAKE) --no-print-directory v31-synth
	@$(MAKE) --no-print-directory v31-metal
	@$(MAKE) --no-print-directory v31-metal-final

# pictures of the areas that the change touches, one per used spare module, with the used cells
# boxed, the added wires in red and the removed ones in blue
.PHONY: v31-image
v31-image: $(V31)/final/$(DESIGN).gds $(V31)/eco/$(DESIGN).def $(V31)/used_spares.txt scripts/change_image.py \
    scripts/metal_wiring.py
	@$(LAYOUT_PYTHON) scripts/change_image.py --gds $< --def $(V31)/eco/$(DESIGN).def --base-def $(V3)/eco/$(DESIGN).def \
	    --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --report $(V31)/eco/eco.rpt \
	    --used $(V31)/used_spares.txt --image doc/layout_v31

# worst setup and hold path through each net of the change, on release 3.1's and on release 3.0's
# sign-off parasitics, for the record's estimate against the result
.PHONY: v31-paths
v31-paths: flow/metal_paths.tcl eco/v31/metal.tcl
	@mkdir -p $(V31)/paths
	@INPUT=$(V31)/eco/$(DESIGN).odb SDC=constraints/func.sdc CHANGE=eco/v31/metal.tcl RUN=$(V31_OUT) \
	    REPORT=$(V31)/paths/release_3.1.rpt $(PNR_RUN) flow/metal_paths.tcl > $(V31)/paths/release_3.1.log 2>&1 \
	    || { tail -20 $(V31)/paths/release_3.1.log; exit 1; }
	@INPUT=$(V3)/eco/$(DESIGN).odb SDC=constraints/func.sdc CHANGE=eco/v31/metal.tcl RUN=$(V3_OUT) \
	    REPORT=$(V31)/paths/release_3.0.rpt $(PNR_RUN) flow/metal_paths.tcl > $(V31)/paths/release_3.0.log 2>&1 \
	    || { tail -20 $(V31)/paths/release_3.0.log; exit 1; }
	@echo "release 3.0"; cat $(V31)/paths/release_3.0.rpt; echo "release 3.1"; cat $(V31)/paths/release_3.1.rpt
