.PHONY: nonrev nonrev-synth nonrev-cones nonrev-frozen nonrev-frozen-fails

# Release 2.1's function is that of the copy shared with release 3.0. Its ECO resynthesizes the
# copy with release 2.0's script and patches the difference into release 2.0's routed database.
NONREV := $(BUILD)/nonrev
NONREV_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(V30)/src/design.json"))["files"]))')

nonrev-synth: $(NONREV)/synth/$(DESIGN).v

$(eval $(call stamp,nonrev/synth,tools/synth.tcl $(V30)/source/inputs.sha256 $(CONSTRAINTS)))
$(NONREV)/synth/$(DESIGN).v: $(NONREV)/synth/inputs.sha256 $(V30)/src/design.json
	@echo "nonrev synth: $(words $(NONREV_RTL)) files"
	@rm -rf $@ $@.new $(@D)/stages
	@CLK_PERIOD_NS=$(STAGE_PERIOD_NS) $(SYNTH_RUN) $@.new $(SDC) $(NONREV_RTL) > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(@D)/log > $(@D)/cells.rpt
	@cat $(@D)/cells.rpt
	@mv $@.new $@

# points whose function differs, release 2.0's netlist against the patched one
$(eval $(call stamp,nonrev/points,$(BUILD)/synth/$(DESIGN).v $(NONREV)/synth/$(DESIGN).v tools/changed_points.sh))
$(NONREV)/points.txt: $(NONREV)/points/inputs.sha256
	@rm -f $@
	@$(CHANGED_POINTS_RUN) $(NONREV)/points $(BUILD)/synth/$(DESIGN).v $(NONREV)/synth/$(DESIGN).v $@.new
	@mv $@.new $@

# their fan-in cones in the patched netlist, as data for the ECO
nonrev-cones: $(NONREV)/cones/cone.tcl
$(eval $(call stamp,nonrev/cones,$(NONREV)/points.txt $(NONREV)/synth/$(DESIGN).v flow/nonrev_cones.tcl $(SETTINGS)))
$(NONREV)/cones/cone.tcl: $(NONREV)/cones/inputs.sha256
	@mkdir -p $(@D)
	@rm -f $@
	@STAGE_DIR=$(@D) NETLIST=$(NONREV)/synth/$(DESIGN).v POINTS=$(NONREV)/points.txt $(PNR_RUN) flow/nonrev_cones.tcl \
	    > $(@D)/log 2>&1 || { tail -20 $(@D)/log; rm -f $@; exit 1; }
	@grep '^cone:' $(@D)/log

# the ECO on release 2.0's routed database
$(eval $(call stamp,nonrev/eco,$(BUILD)/eco/$(DESIGN).odb $(BUILD)/eco/$(DESIGN).spef $(NONREV)/cones/cone.tcl \
    flow/nonrev_eco.tcl flow/clock_trunk.tcl flow/clock_gates.tcl $(ECO_HOOK) $(CONSTRAINTS) $(SETTINGS)))
$(NONREV)/eco/$(DESIGN).odb: $(NONREV)/eco/inputs.sha256
	@find $(@D) -mindepth 1 ! -name inputs.sha256 -delete
	@echo "nonrev eco: $(BUILD)/eco/$(DESIGN).odb"
	@STAGE_DIR=$(@D) INPUT=$(BUILD)/eco/$(DESIGN).odb START_SPEF=$(BUILD)/eco/$(DESIGN).spef SDC=$(SDC) CLK_PERIOD_NS=$(STAGE_PERIOD_NS) \
	    CONE=$(NONREV)/cones/cone.tcl ECO_HOOK=$(ECO_HOOK) $(PNR_RUN) flow/nonrev_eco.tcl \
	    > $(@D)/log 2>&1 || { tail -20 $(@D)/log; rm -f $@; exit 1; }
	@$(UNMATCHED_CONSTRAINTS) $(@D)/log || { rm -f $@; exit 1; }
	@grep -E '^(cells|nets)_' $(@D)/eco.rpt

# routed netlist and GDS, as for release 2.0
$(NONREV)/final/$(DESIGN).gds: $(NONREV)/eco/$(DESIGN).odb flow/finish.tcl scripts/def_to_gds.py
	@mkdir -p $(@D)
	@rm -f $@
	@STAGE_DIR=$(@D) INPUT=$< $(PNR_RUN) flow/finish.tcl > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@klayout -zz -r scripts/def_to_gds.py -rd def_file=$(NONREV)/eco/$(DESIGN).def -rd gds_file=$@.new \
	    -rd platform=$(FLOW_HOME)/platforms/ihp-sg13g2 -rd kit=$(PDK_ROOT)/ihp-sg13g2/libs.ref \
	    > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@mv $@.new $@
	@tail -1 $(@D)/gds.log

# the removed cells stand by name in the frozen table of the sign-off configuration
nonrev-frozen: $(NONREV)/eco/$(DESIGN).odb
	@python3 scripts/nonrev_frozen.py $(NONREV)/eco/eco.rpt $(NONREV_CONFIG)

# the same comparison must fail on a configuration that lacks one removed cell
NONREV_STALE := tests/cases/nonrev_frozen_stale.sed
nonrev-frozen-fails: $(NONREV)/eco/$(DESIGN).odb $(NONREV_STALE)
	@sed -f $(NONREV_STALE) $(NONREV_CONFIG) > $(NONREV)/stale.toml
	@if python3 scripts/nonrev_frozen.py $(NONREV)/eco/eco.rpt $(NONREV)/stale.toml --check \
	        > $(NONREV)/stale.log 2>&1; then \
	    echo "nonrev-frozen-fails: FAIL, a list without one removed cell passed"; exit 1; fi
	@grep -q 'the frozen exceptions differ' $(NONREV)/stale.log \
	    || { cat $(NONREV)/stale.log; echo "nonrev-frozen-fails: FAIL, no difference reported"; exit 1; }
	@echo "nonrev-frozen-fails: PASS, a list without one removed cell is refused, as planned"

nonrev: $(NONREV)/final/$(DESIGN).gds
	@python3 scripts/nonrev_frozen.py $(NONREV)/eco/eco.rpt $(NONREV_CONFIG) --check

# picture of the ECO's layout with the added cells marked
.PHONY: nonrev-image
nonrev-image: $(NONREV)/final/$(DESIGN).gds scripts/eco_image.py
	@$(LAYOUT_PYTHON) scripts/eco_image.py --gds $< --def $(NONREV)/eco/$(DESIGN).def --report $(NONREV)/eco/eco.rpt \
	    --image doc/layout_eco.png
