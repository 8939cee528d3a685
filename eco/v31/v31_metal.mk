.PHONY: v31-metal v31-metal-final v31-metal-fails

# Release 3.1's change in metal alone on release 3.0's routed database. The change file moves pins
# with eco_connect; a net that gains a pin keeps its wiring and gains a branch, a net that loses one
# loses only its stub, new nets are routed whole, and every other net keeps its wiring. The
# branches are routed with every other net held, on the layers below the held ones.
METAL_CHANGE ?= eco/v31/metal.tcl
METAL_START ?= $(V3)/eco/$(DESIGN).def
METAL_OUT ?= $(BUILD)/v31/eco
METAL_FINAL ?= $(BUILD)/v31/final
METAL_HELD_LAYERS := Via4 Metal5 TopVia1 TopMetal1
METAL_LAYERS := Metal2-Metal4
METAL_WIRING = python3 scripts/metal_wiring.py --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
    --held "$(METAL_HELD_LAYERS)"
METAL_SCRIPTS := flow/metal_eco.tcl flow/metal_route.tcl flow/metal_check.tcl scripts/metal_wiring.py $(METAL_HOOK)

# release 3.0's routed database first, then the change
v31-metal:
	@$(MAKE) --no-print-directory v3-eco
	@$(MAKE) --no-print-directory $(METAL_OUT)/$(DESIGN).odb

# Pins move in the router, stubs are pruned from the DEF, the changed nets are routed in a scratch
# design and their wiring is spliced into the DEF, which the router reads back into the stage
# database. The report compares every net of the two DEFs. The output folder lies in the build
# folder, where the stamps are.
ifneq ($(filter $(BUILD)/%,$(METAL_OUT)),)
$(eval $(call stamp,$(patsubst $(BUILD)/%,%,$(METAL_OUT)),$(METAL_START) $(METAL_CHANGE) $(METAL_SCRIPTS) $(SETTINGS)))
endif
$(METAL_OUT)/$(DESIGN).odb: $(METAL_OUT)/inputs.sha256
	@find $(@D) -mindepth 1 ! -name inputs.sha256 -delete
	@echo "v31 metal eco: $(METAL_CHANGE)"
	@date +%s > $(@D)/started
	@STAGE_DIR=$(@D) INPUT=$(METAL_START) CHANGE=$(METAL_CHANGE) $(PNR_RUN) flow/metal_eco.tcl \
	    > $(@D)/connect.log 2>&1 || { tail -20 $(@D)/connect.log; exit 1; }
	@$(METAL_WIRING) prune --input $(METAL_START) --connected $(@D)/connected.def --changes $(@D)/changes.tsv \
	    --pins $(@D)/pins.tsv --taps $(@D)/taps.tsv --output $(@D)/patched.def | tee $(@D)/prune.log
	@STAGE_DIR=$(@D) INPUT=$(@D)/patched.def CHANGES=$(@D)/changes.tsv TAPS=$(@D)/taps.tsv METAL_HOOK=$(METAL_HOOK) \
	    METAL_LAYERS=$(METAL_LAYERS) $(PNR_RUN) flow/metal_route.tcl > $(@D)/route.log 2>&1 \
	    || { tail -20 $(@D)/route.log; exit 1; }
	@$(METAL_WIRING) splice --input $(METAL_START) --patched $(@D)/patched.def --routed $(@D)/routed.def \
	    --changes $(@D)/changes.tsv --taps $(@D)/taps.tsv --output $(@D)/$(DESIGN).def
	@STAGE_DIR=$(@D) INPUT=$(@D)/$(DESIGN).def CHANGES=$(@D)/changes.tsv ROUTE_DRC=$(@D)/route_drc.rpt \
	    $(PNR_RUN) flow/metal_check.tcl > $(@D)/check.log 2>&1 || { tail -20 $(@D)/check.log; rm -f $@; exit 1; }
	@$(METAL_WIRING) compare --input $(METAL_START) --output $(@D)/$(DESIGN).def --readback $(@D)/readback.def \
	    --changes $(@D)/changes.tsv --pins $(@D)/pins.tsv --taps $(@D)/taps.tsv --checks $(@D)/checks.tsv \
	    --change $(METAL_CHANGE) --started $(@D)/started --report $(@D)/eco.rpt > $(@D)/compare.log \
	    || { cat $(@D)/eco.rpt; rm -f $@; exit 1; }
	@grep -E '^(cells_|nets_|seconds|result)' $(@D)/eco.rpt

# routed netlist and GDS of the changed layout, as for release 2.0
v31-metal-final: $(METAL_FINAL)/$(DESIGN).gds
$(METAL_FINAL)/$(DESIGN).gds: $(METAL_OUT)/$(DESIGN).odb flow/finish.tcl scripts/def_to_gds.py
	@mkdir -p $(@D)
	@rm -f $@
	@STAGE_DIR=$(@D) INPUT=$< $(PNR_RUN) flow/finish.tcl > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@klayout -zz -r scripts/def_to_gds.py -rd def_file=$(METAL_OUT)/$(DESIGN).def -rd gds_file=$@.new \
	    -rd platform=$(FLOW_HOME)/platforms/ihp-sg13g2 -rd kit=$(PDK_ROOT)/ihp-sg13g2/libs.ref \
	    > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@mv $@.new $@
	@tail -1 $(@D)/gds.log

# The comparison must fail on the stage's DEF with a neighbour's wire moved, a Metal5 wire
# moved and a cell moved.
METAL_BAD := $(METAL_OUT)/bad
v31-metal-fails: $(METAL_OUT)/$(DESIGN).odb tests/cases/metal_bad.py
	@mkdir -p $(METAL_BAD)
	@python3 tests/cases/metal_bad.py $(METAL_OUT)/$(DESIGN).def $(METAL_OUT)/changes.tsv $(METAL_BAD)/$(DESIGN).def
	@if $(METAL_WIRING) compare --input $(METAL_START) --output $(METAL_BAD)/$(DESIGN).def \
	        --changes $(METAL_OUT)/changes.tsv --pins $(METAL_OUT)/pins.tsv --taps $(METAL_OUT)/taps.tsv \
	        --checks $(METAL_OUT)/checks.tsv --change $(METAL_CHANGE) --report $(METAL_BAD)/eco.rpt \
	        > $(METAL_BAD)/compare.log 2>&1; then \
	    echo "v31-metal-fails: FAIL, the comparison passed $(METAL_BAD)/$(DESIGN).def"; exit 1; fi
	@for fault in '^failed 1 cells moved' '^failed the nets whose wiring differs are not the changed nets' \
	        '^failed net .* changed on a held layer: Metal5' '^failed net .* leaves pins .* apart'; do \
	    grep -q -- "$$fault" $(METAL_BAD)/eco.rpt || { cat $(METAL_BAD)/eco.rpt; \
	        echo "v31-metal-fails: FAIL, no line $$fault"; exit 1; }; done
	@echo "v31-metal-fails: PASS, a moved cell, a neighbour's wire, a Metal5 wire and a branch joined by a patch alone are refused, as planned"
