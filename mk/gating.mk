.PHONY: gating-report gating-report-fails gate-enable-fails

# the routed netlist is read as it stands, so these targets never start the flow
GATING_NETLIST ?= $(LAYOUT_BUILD)/final/$(DESIGN).v
GATING_OUT ?= $(LAYOUT_BUILD)/gating

# Every unit that the specification gates, and the least share of flops behind any gate, in
# percent. The plan puts 99.6% of the flops behind a gate (95.4% behind group gates).
GATING_UNITS ?= u_cfg,u_cc_rx,u_sec_mon,u_lane0,u_lane1,u_lane2,u_seq,u_walker,u_prot,u_act,u_mbist,u_tap
GATING_FLOOR ?= 99

# spare modules, whose flops and gates are counted apart from the units
GATING_SPARES ?= ^spare_[0-9]+_

GATING_MACROS := $(if $(wildcard $(LAYOUT_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(LAYOUT_DESIGN)"))["macros"]))'))
GATING_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(GATING_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
GATING_REPORT = python3 scripts/gating_report.py $(addprefix --liberty ,$(GATING_LIBERTY)) --clock clk --clock jtag_tck \
    --gated-units $(GATING_UNITS) --min-share $(GATING_FLOOR) --spares '$(GATING_SPARES)'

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

# The flow stages fail when a ready input reaches a gate enable. The same check must fail on the
# placed tree with act_ready planted into the enable of the configuration unit's response gate.
GATE_ENABLE_INPUT ?= $(BUILD)/cts/$(DESIGN).odb
GATE_ENABLE_PLANTED := act_ready to u_cfg.u_response_gate.u_cell/GATE
gate-enable-fails: $(GATE_ENABLE_INPUT) flow/clock_gates.tcl scripts/check_gate_enables.tcl tests/cases/gate_enable_bad.tcl
	@mkdir -p $(GATING_OUT)
	@if EDIT=tests/cases/gate_enable_bad.tcl INPUT=$(GATE_ENABLE_INPUT) SDC=$(SDC) REPORT=$(GATING_OUT)/gate_enable_bad.rpt \
	        $(PNR_RUN) scripts/check_gate_enables.tcl > $(GATING_OUT)/gate_enable_bad.log 2>&1; then \
	    tail -5 $(GATING_OUT)/gate_enable_bad.log; echo "gate-enable-fails: FAIL, the check passed the planted path"; exit 1; fi
	@grep -q '^gate enables: FAIL, 1 reached from a ready input$$' $(GATING_OUT)/gate_enable_bad.log \
	    && grep -q '^  $(GATE_ENABLE_PLANTED), slack ' $(GATING_OUT)/gate_enable_bad.rpt \
	    || { tail -20 $(GATING_OUT)/gate_enable_bad.log; echo "gate-enable-fails: FAIL, not the planned failure"; exit 1; }
	@echo "gate-enable-fails: PASS, the check fails on $(GATE_ENABLE_PLANTED), as planned"
