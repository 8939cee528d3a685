# views of the layout that LAYOUT_BUILD holds, on its sign-off run LAYOUT_RUN
HANDOFF ?= $(LAYOUT_BUILD)/handoff
HANDOFF_ROUTED := $(LAYOUT_BUILD)/eco/$(DESIGN).odb
HANDOFF_DEF := $(LAYOUT_BUILD)/eco/$(DESIGN).def
HANDOFF_INPUTS := $(HANDOFF_ROUTED) flow/config.tcl flow/libraries.tcl flow/rc.tcl $(ROUTER_HOOK)
HANDOFF_MODES := func shift capture mbist
HANDOFF_MODEL_CORNERS := slow_1p08V_125C fast_1p32V_m40C

# Corners that sign-off times, with the factor that it puts on the capacitance of the
# nominal extraction at each (its parasitics' *C_UNIT).
HANDOFF_SPEF_SCALES := slow_1p08V_125C:1.12 typ_1p20V_25C:1.0 fast_1p32V_m40C:0.88
HANDOFF_SPEF_CORNERS := $(subst :, ,$(HANDOFF_SPEF_SCALES))
HANDOFF_SPEF := $(foreach pair,$(HANDOFF_SPEF_SCALES),$(HANDOFF)/$(DESIGN)_$(firstword $(subst :, ,$(pair))).spef)

# the specification's static drop limit of each rail, at 1.25 times peak power
HANDOFF_IR_LIMIT := 2.0
HANDOFF_IR_FACTOR := 1.25

# timing models against the routed design: the output load of the constraints, and
# the largest difference allowed for interpolation in the model's tables
HANDOFF_LOAD := 0.020
HANDOFF_TOLERANCE := 0.010

# Against sign-off's timing, each arc may also differ by what sign-off's own 5% derates move
# it, which is 5% of the data and clock delays that make it up.
HANDOFF_DERATE := 0.05

# No arc of a model may be more optimistic than sign-off's timer by more than this. The
# margins make every setup and hold constraint larger, every late clock-to-output later and
# every early one earlier, so that no arc is optimistic at all. They cover the 1.1 ps by which
# the router's timer, on sign-off's parasitics, came out optimistic on release 2.0 (r79).
HANDOFF_OPTIMISM := 0.005
HANDOFF_CHECK_MARGIN := 0.002
HANDOFF_OUTPUT_MARGIN := 0.002

HANDOFF_TAPS := 5
HANDOFF_TAP_LAYER := TopMetal1
HANDOFF_KEEPOUT := $(shell sed -n 's/^set keepout_size //p' flow/config.tcl)

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(DESIGN),.gds .v .lef) $(HANDOFF_SPEF) \
    $(HANDOFF_MODES:%=$(HANDOFF)/$(DESIGN)_%.sdc) $(HANDOFF_MODEL_CORNERS:%=$(HANDOFF)/$(DESIGN)_%.lib)
HANDOFF_REPORTS := $(addprefix $(HANDOFF)/$(DESIGN)_,timing.rpt ir.rpt em.rpt)
HANDOFF_CHECK = python3 scripts/check_handoff.py --def $(HANDOFF_DEF) --design $(LAYOUT_DESIGN) --corners $(HANDOFF_MODEL_CORNERS) \
    --spef-corners $(HANDOFF_SPEF_CORNERS) --modes $(HANDOFF_MODES) --run $(LAYOUT_RUN) \
    --settings flow/config.tcl --signoff-config $(LAYOUT_CONFIG) \
    --taps $(HANDOFF_TAPS) --tap-layer $(HANDOFF_TAP_LAYER) --keepout $(HANDOFF_KEEPOUT) \
    --load $(HANDOFF_LOAD) --tolerance $(HANDOFF_TOLERANCE) --derate $(HANDOFF_DERATE) --optimism $(HANDOFF_OPTIMISM) \
    --ir-limit $(HANDOFF_IR_LIMIT) --ir-factor $(HANDOFF_IR_FACTOR)
HANDOFF_SUPPLY = python3 scripts/supply_reports.py --run $(LAYOUT_RUN) --def $(HANDOFF_DEF)
HANDOFF_EM = python3 scripts/grid_em.py --def $(HANDOFF_DEF) \
    --lef $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef $(LAYOUT_MACRO_LEFS) \
    --run $(LAYOUT_RUN) --config $(LAYOUT_CONFIG) --design-mw $(EM_DESIGN_MW)

# The abstract must keep release 3.0's size, pins, taps, obstruction layers and antenna figures,
# which releases 3.1 and 4.0 kept, so it is held equal to release 3.0's abstract as the hand-off
# stage writes it now (tests/cases/abstract_release_3.0.lef, which says how it was made).
REFERENCE_LEF ?= tests/cases/abstract_release_3.0.lef
LEF_EQUAL ?= 1
HANDOFF_COMPARE := handoff-lef-compare
LEF_COMPARE = python3 scripts/compare_lef.py --design $(DESIGN)

# A layout with spare modules (spare_NN, each of the cells that scripts/spare_list.py lists)
# sets HANDOFF_SPARES = 1, and its hand-off then holds the list of their cells and places.
# Without it the layout must hold no spare cell.
HANDOFF_SPARES ?=
HANDOFF_SPARE_LIST := $(HANDOFF)/$(DESIGN)_spares.csv
SPARE_LIST = python3 scripts/spare_list.py
# a layout changed in metal marks the cells of its used list (USED_SPARES) in a column of its own
SPARE_USED = $(if $(USED_SPARES),--used $(USED_SPARES))
SPARE_LEF = $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef

.PHONY: handoff check-handoff check-handoff-fails handoff-lef-compare handoff-lef-compare-fails handoff-spares \
    handoff-spares-fails

# views and reports for chip integration, checked once written
handoff: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)
	@status=0; $(MAKE) --no-print-directory check-handoff || status=1; \
	    for target in $(HANDOFF_COMPARE) handoff-spares; do $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

# layout and netlist as the finishing stage wrote them
$(HANDOFF)/$(DESIGN).gds: $(LAYOUT_BUILD)/final/$(DESIGN).gds
	@mkdir -p $(@D)
	@cp $< $@
$(HANDOFF)/$(DESIGN).v: $(LAYOUT_BUILD)/final/$(DESIGN).gds
	@mkdir -p $(@D)
	@cp $(LAYOUT_BUILD)/final/$(DESIGN).v $@

# abstract with the supply taps
$(HANDOFF)/$(DESIGN).lef: $(HANDOFF_INPUTS) flow/handoff.tcl
	@mkdir -p $(HANDOFF)/log
	@rm -f $@
	@echo "handoff: abstract"
	@STAGE_DIR=$(HANDOFF) INPUT=$(HANDOFF_ROUTED) $(PNR_RUN) flow/handoff.tcl > $(HANDOFF)/log/views.log 2>&1 \
	    || { tail -20 $(HANDOFF)/log/views.log; rm -f $@; exit 1; }

# Parasitics of each corner exactly as the sign-off run extracted them, so the chip times
# the block on the parasitics that it was signed off with.
$(HANDOFF)/$(DESIGN)_%.spef: $(LAYOUT_RUN)/parasitics/%.spef
	@mkdir -p $(@D)
	@cp $< $@.new
	@mv $@.new $@

# constraints of one mode, as timed on the routed clock tree
$(HANDOFF)/$(DESIGN)_%.sdc: constraints/%.sdc $(HANDOFF_SPEF) $(HANDOFF_INPUTS) $(CONSTRAINTS) flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF)/log
	@rm -f $@
	@echo "handoff: constraints of mode $*"
	@STAGE_DIR=$(HANDOFF) INPUT=$(HANDOFF_ROUTED) MODE=$* $(PNR_RUN) flow/handoff_sdc.tcl > $(HANDOFF)/log/sdc_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF)/log/sdc_$*.log; rm -f $@; exit 1; }
	@$(UNMATCHED_CONSTRAINTS) $(HANDOFF)/log/sdc_$*.log || { rm -f $@; exit 1; }

# timing model of one corner, in a session of its own on sign-off's parasitics of that
# corner, and the routed figures of its arcs; then the margins on its tables
$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN)_%.spef $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF_INPUTS) flow/timing_model.tcl \
        scripts/model_margin.py
	@rm -f $@ $(HANDOFF)/log/model_$*.lib
	@echo "handoff: timing model at $*"
	@STAGE_DIR=$(HANDOFF) INPUT=$(HANDOFF_ROUTED) SPEF=$< SDC=$(HANDOFF)/$(DESIGN)_func.sdc CORNER=$* \
	    MODEL=$(HANDOFF)/log/model_$*.lib $(PNR_RUN) flow/timing_model.tcl > $(HANDOFF)/log/model_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF)/log/model_$*.log; exit 1; }
	@$(UNMATCHED_CONSTRAINTS) $(HANDOFF)/log/model_$*.log
	@python3 scripts/model_margin.py $(HANDOFF)/log/model_$*.lib $@.new --check $(HANDOFF_CHECK_MARGIN) \
	    --output-delay $(HANDOFF_OUTPUT_MARGIN) >> $(HANDOFF)/log/model_$*.log || { tail -1 $(HANDOFF)/log/model_$*.log; exit 1; }
	@mv $@.new $@

# Slews and loads at which the models are compared with sign-off: the first and last that
# every table of the model holds, and the middle of the two, each slew on the clock pins
# against each on the other inputs and each load of every output.
.SECONDARY: $(HANDOFF_MODEL_CORNERS:%=$(HANDOFF)/log/points_%.tsv) $(HANDOFF_MODEL_CORNERS:%=$(HANDOFF)/log/loads_%.tsv)
$(HANDOFF)/log/points_%.tsv $(HANDOFF)/log/loads_%.tsv: $(HANDOFF)/$(DESIGN)_%.lib scripts/model_points.py scripts/liberty.py
	@python3 scripts/model_points.py $< $(HANDOFF)/log/points_$*.tsv $(HANDOFF)/log/loads_$*.tsv

# The arcs of each model timed again by sign-off's own timer, on the layout that the run
# judged and on its parasitics of that corner, one corner in each session and every point
# in it. Sign-off writes one slack for each endpoint, with the input drivers, the reference
# pins and the uncertainty counted in, so it gives no figure of an arc as the model holds it.
$(HANDOFF)/log/signoff_%.tsv: $(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/log/points_%.tsv $(HANDOFF)/log/loads_%.tsv \
        $(LAYOUT_RUN)/parasitics/%.spef $(HANDOFF_ROUTED) flow/model_arcs.tcl
	@rm -f $@
	@echo "handoff: model arcs at $* on the parasitics of sign-off, $$(($$(wc -l < $(HANDOFF)/log/points_$*.tsv) - 1)) points"
	@STAGE_DIR=$(HANDOFF) CORNER=$* MODEL=$< SDC=$(HANDOFF)/log/model_$*.sdc SPEF=$(LAYOUT_RUN)/parasitics/$*.spef \
	    DEF=$(HANDOFF_DEF) POINTS=$(HANDOFF)/log/points_$*.tsv LOADS=$(HANDOFF)/log/loads_$*.tsv OUT=$@.new \
	    $(STA_RUN) flow/model_arcs.tcl > $(HANDOFF)/log/signoff_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF)/log/signoff_$*.log; rm -f $@.new; exit 1; }
	@if grep -E '^\[(WARNING|ERROR)' $(HANDOFF)/log/signoff_$*.log; then rm -f $@.new; exit 1; fi
	@mv $@.new $@

# The reports are written whatever their verdict, which the check then reads, so that
# one run gives every view and every miss.
$(HANDOFF)/$(DESIGN)_timing.rpt: $(HANDOFF_MODEL_CORNERS:%=$(HANDOFF)/$(DESIGN)_%.lib) \
        $(HANDOFF_MODEL_CORNERS:%=$(HANDOFF)/log/signoff_%.tsv) scripts/timing_model_report.py scripts/model_points.py scripts/liberty.py
	@python3 scripts/timing_model_report.py --corners $(HANDOFF_MODEL_CORNERS) --models $(HANDOFF) --routed $(HANDOFF)/log \
	    --signoff $(HANDOFF)/log --design $(DESIGN) --load $(HANDOFF_LOAD) --tolerance $(HANDOFF_TOLERANCE) \
	    --derate $(HANDOFF_DERATE) --optimism $(HANDOFF_OPTIMISM) --insertion clk > $@.new || true
	@mv $@.new $@
	@grep -E '^(PASS|FAIL)' $@

# static drop from the sign-off run's ir results
$(HANDOFF)/$(DESIGN)_ir.rpt: $(LAYOUT_RUN)/report.json $(HANDOFF_DEF) scripts/supply_reports.py
	@mkdir -p $(@D)
	@$(HANDOFF_SUPPLY) ir --limit-pct $(HANDOFF_IR_LIMIT) --power-factor $(HANDOFF_IR_FACTOR) > $@.new || true
	@mv $@.new $@
	@tail -1 $@

# supply currents from the current check on the same run and layout
$(HANDOFF)/$(DESIGN)_em.rpt: $(LAYOUT_RUN)/report.json $(HANDOFF_DEF) scripts/supply_reports.py scripts/grid_em.py
	@mkdir -p $(HANDOFF)/log
	@$(HANDOFF_EM) > $(HANDOFF)/log/em_check.rpt 2> $(HANDOFF)/log/em_check.log || true
	@$(HANDOFF_SUPPLY) em --em $(HANDOFF)/log/em_check.rpt --config $(LAYOUT_CONFIG) > $@.new || true
	@mv $@.new $@
	@tail -1 $@

$(LAYOUT_RUN)/report.json:
	@echo "handoff: no sign-off run in $(LAYOUT_RUN); the IR and EM reports rest on one (make signoff)"; exit 1
$(LAYOUT_RUN)/parasitics/%.spef:
	@echo "handoff: no parasitics of $* in $(LAYOUT_RUN); the views and the timing report rest on a sign-off run (make signoff)"; exit 1

check-handoff: scripts/check_handoff.py
	@$(HANDOFF_CHECK) $(HANDOFF) | tee $(HANDOFF)/check.rpt; exit $${PIPESTATUS[0]}

# pins and taps of the abstract against the reference abstract
handoff-lef-compare: $(HANDOFF)/$(DESIGN).lef $(REFERENCE_LEF) scripts/compare_lef.py
	@$(LEF_COMPARE) $(if $(filter 1,$(LEF_EQUAL)),--equal) $(REFERENCE_LEF) $(HANDOFF)/$(DESIGN).lef \
	    | tee $(HANDOFF)/lef_compare.rpt; exit $${PIPESTATUS[0]}

# spare cells of the routed layout, listed and then read back against it
$(HANDOFF_SPARE_LIST): $(HANDOFF_DEF) scripts/spare_list.py $(USED_SPARES)
	@mkdir -p $(@D)
	@rm -f $@
	@$(SPARE_LIST) write $(HANDOFF_DEF) --list $@.new --lef $(SPARE_LEF) $(SPARE_USED) || { rm -f $@.new; exit 1; }
	@mv $@.new $@

ifeq ($(HANDOFF_SPARES),1)
handoff-spares: $(HANDOFF_SPARE_LIST)
	@$(SPARE_LIST) compare $(HANDOFF_DEF) --list $< --lef $(SPARE_LEF) $(SPARE_USED) | tee $(HANDOFF)/spare_compare.rpt; \
	    exit $${PIPESTATUS[0]}
else
handoff-spares: $(HANDOFF_DEF) scripts/spare_list.py
	@rm -f $(HANDOFF_SPARE_LIST) $(HANDOFF)/spare_compare.rpt
	@$(SPARE_LIST) absent $(HANDOFF_DEF)
endif

# the same checks must fail on views with planted faults, each as the case lists it
HANDOFF_BAD ?= $(LAYOUT_BUILD)/check/handoff_bad
check-handoff-fails: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS) scripts/check_handoff.py tests/cases/handoff_bad.py
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)
	@$(LAYOUT_PYTHON) tests/cases/handoff_bad.py $(HANDOFF) $(HANDOFF_BAD) $(DESIGN) $(HANDOFF_MODEL_CORNERS)
	@if $(HANDOFF_CHECK) $(HANDOFF_BAD) > $(HANDOFF_BAD)/check.log 2>&1; then \
	    cat $(HANDOFF_BAD)/check.log; echo "check-handoff passed $(HANDOFF_BAD)"; exit 1; fi
	@grep -q '^handoff check: [0-9]* of [0-9]* groups failed' $(HANDOFF_BAD)/check.log \
	    || { tail -20 $(HANDOFF_BAD)/check.log; echo "check-handoff did not run to the end"; exit 1; }
	@while IFS= read -r line; do grep -Fq -- "$$line" $(HANDOFF_BAD)/check.log \
	    || { cat $(HANDOFF_BAD)/check.log; echo "check-handoff did not report: $$line"; exit 1; }; done < $(HANDOFF_BAD)/expected.txt
	@echo "check-handoff fails the planted views as planned: $$(grep -c '^FAIL' $(HANDOFF_BAD)/check.log) groups," \
	    "$$(wc -l < $(HANDOFF_BAD)/expected.txt) lines as expected"
	@$(MAKE) --no-print-directory handoff-lef-compare-fails

handoff-lef-compare-fails: $(HANDOFF)/$(DESIGN).lef scripts/compare_lef.py tests/cases/lef_bad.py
	@rm -rf $(HANDOFF_BAD)/lef
	@python3 tests/cases/lef_bad.py $(HANDOFF)/$(DESIGN).lef $(HANDOFF_BAD)/lef
	@if $(LEF_COMPARE) $(HANDOFF)/$(DESIGN).lef $(HANDOFF_BAD)/lef/$(DESIGN).lef > $(HANDOFF_BAD)/lef/compare.log 2>&1; then \
	    cat $(HANDOFF_BAD)/lef/compare.log; echo "handoff-lef-compare passed $(HANDOFF_BAD)/lef"; exit 1; fi
	@while IFS= read -r line; do grep -Fq -- "$$line" $(HANDOFF_BAD)/lef/compare.log \
	    || { cat $(HANDOFF_BAD)/lef/compare.log; echo "handoff-lef-compare did not report: $$line"; exit 1; }; \
	    done < $(HANDOFF_BAD)/lef/expected.txt
	@echo "handoff-lef-compare fails the planted abstract as planned: $$(wc -l < $(HANDOFF_BAD)/lef/expected.txt) lines as expected"
	@$(MAKE) --no-print-directory handoff-spares-fails

# The spare list of the layout's own spare modules must pass, and each planted list must fail
# with its own line. The layout must not pass as one without spare cells.
handoff-spares-fails: $(HANDOFF_DEF) scripts/spare_list.py tests/cases/spare_list_bad.py
	@rm -rf $(HANDOFF_BAD)/spares
	@mkdir -p $(HANDOFF_BAD)/spares
	@cp $(HANDOFF_DEF) $(HANDOFF_BAD)/spares/$(DESIGN).def
	@$(SPARE_LIST) write $(HANDOFF_BAD)/spares/$(DESIGN).def --list $(HANDOFF_BAD)/spares/$(DESIGN)_spares.csv --lef $(SPARE_LEF)
	@$(SPARE_LIST) compare $(HANDOFF_BAD)/spares/$(DESIGN).def --list $(HANDOFF_BAD)/spares/$(DESIGN)_spares.csv \
	    --lef $(SPARE_LEF) > $(HANDOFF_BAD)/spares/good.log || { cat $(HANDOFF_BAD)/spares/good.log; exit 1; }
	@if $(SPARE_LIST) absent $(HANDOFF_BAD)/spares/$(DESIGN).def > $(HANDOFF_BAD)/spares/absent.log; then \
	    cat $(HANDOFF_BAD)/spares/absent.log; echo "the spare cells went unnoticed without HANDOFF_SPARES"; exit 1; fi
	@python3 tests/cases/spare_list_bad.py $(HANDOFF_BAD)/spares/$(DESIGN)_spares.csv $(HANDOFF_BAD)/spares/bad
	@for list in $(HANDOFF_BAD)/spares/bad/*.csv; do \
	    if $(SPARE_LIST) compare $(HANDOFF_BAD)/spares/$(DESIGN).def --list $$list --lef $(SPARE_LEF) > $${list%.csv}.log; then \
	        cat $${list%.csv}.log; echo "the spare list comparison passed $$list"; exit 1; fi; \
	    while IFS= read -r line; do grep -Fq -- "$$line" $${list%.csv}.log \
	        || { cat $${list%.csv}.log; echo "the spare list comparison did not report: $$line"; exit 1; }; done < $${list%.csv}.txt; \
	done
	@echo "the spare list comparison passes the layout's spare modules and fails the" \
	    "$$(ls $(HANDOFF_BAD)/spares/bad/*.csv | wc -l) planted lists as planned"
