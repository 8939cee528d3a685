.PHONY: gating-report gating-report-fails

# the routed netlist is read as it stands, so these targets never start the flow
GATING_NETLIST ?= $(BUILD)/final/$(DESIGN).v
GATING_OUT ?= $(BUILD)/gating

# units whose RTL has its clock gates so far, and the least share of flops behind a gate in
# percent; both grow as the gates land unit by unit
GATING_UNITS ?= u_cfg
GATING_FLOOR ?= 4

GATING_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
GATING_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(GATING_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
GATING_REPORT = python3 scripts/gating_report.py $(addprefix --liberty ,$(GATING_LIBERTY)) --clock clk --clock jtag_tck \
    --gated-units $(GATING_UNITS) --min-share $(GATING_FLOOR)

# flops behind clock gates, by unit
gating-report: scripts/gating_report.py
	@test -s $(GATING_NETLIST) || { echo "clock gating: FAIL, no netlist $(GATING_NETLIST)"; exit 1; }
	@mkdir -p $(GATING_OUT)
	@$(GATING_REPORT) $(GATING_NETLIST) | tee $(GATING_OUT)/gating.rpt; exit $${PIPESTATUS[0]}

# the data gate of the configuration unit bypassed: its flops take the gate's own clock, and the
# gate drives nothing
GATING_BYPASSED := u_cfg.u_data_gate.u_cell
gating-report-fails: scripts/gating_report.py tests/cases/gating_bypass.py
	@test -s $(GATING_NETLIST) || { echo "gating-report-fails: FAIL, no netlist $(GATING_NETLIST)"; exit 1; }
	@mkdir -p $(GATING_OUT)
	@python3 tests/cases/gating_bypass.py $(GATING_NETLIST) $(GATING_OUT)/bypassed.v --gate $(GATING_BYPASSED)
	@if $(GATING_REPORT) $(GATING_OUT)/bypassed.v > $(GATING_OUT)/bypassed.log 2>&1; then \
	    cat $(GATING_OUT)/bypassed.log; echo "gating-report-fails: FAIL, the report passed the bypassed gate"; exit 1; fi
	@grep -E '^(PASS|FAIL|     )' $(GATING_OUT)/bypassed.log
	@grep -q '^PASS netlist read$$' $(GATING_OUT)/bypassed.log \
	    && grep -q '^PASS every flop and gate traced to a clock port$$' $(GATING_OUT)/bypassed.log \
	    && grep -q '^     gate $(GATING_BYPASSED) drives no flop$$' $(GATING_OUT)/bypassed.log \
	    || { tail -20 $(GATING_OUT)/bypassed.log; echo "gating-report-fails: FAIL, not the planned failure"; exit 1; }
	@echo "gating-report-fails: PASS, the report fails $(GATING_BYPASSED) as a gate that drives no flop, as planned"
