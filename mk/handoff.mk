HANDOFF := $(BUILD)/handoff
HANDOFF_SDC := constraints/func.sdc
HANDOFF_CORNERS := slow_1p08V_125C fast_1p32V_m40C
HANDOFF_TAPS := 5
HANDOFF_TAP_LAYER := TopMetal1
HANDOFF_KEEPOUT := $(shell sed -n 's/^set keepout_size //p' flow/config.tcl)
HANDOFF_ROUTED := $(BUILD)/eco/$(DESIGN).odb
HANDOFF_INPUTS := $(HANDOFF_ROUTED) flow/config.tcl flow/libraries.tcl flow/rc.tcl $(ROUTER_HOOK) \
    $(sort $(wildcard constraints/*.sdc constraints/*.tcl)) /opt/signoff/sdc.tcl
HANDOFF_SESSION_VIEWS := $(addprefix $(HANDOFF)/$(DESIGN),.lef .spef .sdc)
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(DESIGN),.gds .v $(HANDOFF_CORNERS:%=_%.lib)) $(HANDOFF_SESSION_VIEWS)
HANDOFF_CHECK = python3 scripts/check_handoff.py --def $(BUILD)/eco/$(DESIGN).def --corners $(HANDOFF_CORNERS) \
    --taps $(HANDOFF_TAPS) --tap-layer $(HANDOFF_TAP_LAYER) --keepout $(HANDOFF_KEEPOUT)

.PHONY: handoff check-handoff check-handoff-fails

# views for chip integration, checked once written
handoff: $(HANDOFF_VIEWS)
	@$(MAKE) --no-print-directory check-handoff

# layout and netlist as the finishing stage wrote them
$(HANDOFF)/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).gds
	@mkdir -p $(@D)
	@cp $< $@
$(HANDOFF)/$(DESIGN).v: $(BUILD)/final/$(DESIGN).gds
	@mkdir -p $(@D)
	@cp $(BUILD)/final/$(DESIGN).v $@

# abstract, parasitics and constraints of the routed design
$(HANDOFF_SESSION_VIEWS) &: $(HANDOFF_INPUTS) flow/handoff.tcl
	@mkdir -p $(HANDOFF)
	@rm -f $(HANDOFF_SESSION_VIEWS)
	@echo "handoff: abstract, parasitics and constraints"
	@STAGE_DIR=$(HANDOFF) INPUT=$(HANDOFF_ROUTED) SDC=$(HANDOFF_SDC) $(PNR_RUN) flow/handoff.tcl > $(HANDOFF)/views.log 2>&1 \
	    || { tail -20 $(HANDOFF)/views.log; rm -f $(HANDOFF_SESSION_VIEWS); exit 1; }
	@$(UNMATCHED_CONSTRAINTS) $(HANDOFF)/views.log || { rm -f $(HANDOFF_SESSION_VIEWS); exit 1; }

# timing model of one corner, in a session of its own
$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN).spef $(HANDOFF_INPUTS) flow/timing_model.tcl
	@rm -f $@
	@echo "handoff: timing model at $*"
	@STAGE_DIR=$(HANDOFF) INPUT=$(HANDOFF_ROUTED) SPEF=$< SDC=$(HANDOFF_SDC) CORNER=$* $(PNR_RUN) flow/timing_model.tcl \
	    > $(HANDOFF)/model_$*.log 2>&1 || { tail -20 $(HANDOFF)/model_$*.log; rm -f $@; exit 1; }
	@$(UNMATCHED_CONSTRAINTS) $(HANDOFF)/model_$*.log || { rm -f $@; exit 1; }

check-handoff: scripts/check_handoff.py
	@$(HANDOFF_CHECK) $(HANDOFF) | tee $(HANDOFF)/check.rpt; exit $${PIPESTATUS[0]}

# the same check must fail on views with planted faults, each as the case lists it
HANDOFF_BAD ?= $(BUILD)/check/handoff_bad
check-handoff-fails: $(HANDOFF_VIEWS) scripts/check_handoff.py tests/cases/handoff_bad.py
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)
	@python3 tests/cases/handoff_bad.py $(HANDOFF) $(HANDOFF_BAD) $(DESIGN) $(HANDOFF_CORNERS)
	@if $(HANDOFF_CHECK) $(HANDOFF_BAD) > $(HANDOFF_BAD)/check.log 2>&1; then \
	    cat $(HANDOFF_BAD)/check.log; echo "check-handoff passed $(HANDOFF_BAD)"; exit 1; fi
	@grep -q '^handoff check: [0-9]* of [0-9]* groups failed' $(HANDOFF_BAD)/check.log \
	    || { tail -20 $(HANDOFF_BAD)/check.log; echo "check-handoff did not run to the end"; exit 1; }
	@while IFS= read -r line; do grep -Fq -- "$$line" $(HANDOFF_BAD)/check.log \
	    || { cat $(HANDOFF_BAD)/check.log; echo "check-handoff did not report: $$line"; exit 1; }; done < $(HANDOFF_BAD)/expected.txt
	@echo "check-handoff fails the planted views as planned: $$(grep -c '^FAIL' $(HANDOFF_BAD)/check.log) groups," \
	    "$$(wc -l < $(HANDOFF_BAD)/expected.txt) lines as expected"
