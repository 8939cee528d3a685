.PHONY: scan-sim scan-sim-fails scan-count-fails scan-capture scan-capture-fails xsim xsim-fails sweep-gate-fails

# The netlist and the chain report are read as they stand, so these targets never start the flow.
SCAN_NETLIST ?= $(LAYOUT_BUILD)/final/$(DESIGN).v
SCAN_REPORT ?= $(BUILD)/gplace/log
SCAN_OUT ?= $(LAYOUT_BUILD)/scan_test

# kit cell and SRAM models, read in place
SCAN_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_MACROS := $(if $(wildcard $(LAYOUT_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(LAYOUT_DESIGN)"))["macros"]))'))
SCAN_MODELS = $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(foreach macro,$(SCAN_MACROS),$(SCAN_KIT)/sg13g2_sram/verilog/$(macro).v)

# RTL and bench as the layout's design.json lists them, from the project's root as sign-off reads them
SCAN_RTL := $(if $(wildcard $(LAYOUT_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(LAYOUT_DESIGN)"))["files"]))'))
BENCH_FILES := $(if $(wildcard $(LAYOUT_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(LAYOUT_DESIGN)"))["bench"]["files"]))'))
SCAN_SHIFT_TB := $(call layout_file,tb/scan_shift_tb.sv)
SCAN_CAPTURE_TB := $(call layout_file,tb/scan_capture_tb.sv)
XSIM_TB := $(call layout_file,tb/xprop_tb.sv)

# chain lengths as the stitching printed them, one plusarg a chain
SCAN_LENGTHS = sed -n 's/^scan: chain \([0-7]\) of \([0-9]*\) flops$$/+length\1=\2/p' $(SCAN_REPORT)
SCAN_CHAINS = lengths="$$($(SCAN_LENGTHS))"; count=$$(echo $$lengths | wc -w); \
    test $$count -eq 8 || { echo "scan shift: FAIL, $(SCAN_REPORT) gives $$count of 8 chain lengths"; exit 1; }

# The chains must hold every scan flop of the netlist, spare flops included, since a flop that
# the stitching missed shifts nothing and the simulation alone would not see it.
define scan_count
masters=$$(echo 'source flow/config.tcl; puts [lsort -unique [dict values $$scan_flops]]' | tclsh) \
    && counts=$$(awk -v masters="$$masters" 'BEGIN { split(masters, list, " "); for (i in list) scan[list[i]] = 1 } \
        scan[$$1] { flops++; if ($$2 ~ /^spare_[0-9]+_flop_/) spares++ } END { print flops + 0, spares + 0 }' $(1)) \
    || { echo "scan shift: FAIL, no scan flop count of $(1)"; exit 1; }; \
    set -- $$counts; chained=$$($(SCAN_LENGTHS) | awk -F = '{ sum += $$2 } END { print sum + 0 }'); \
    echo "scan chains: $$chained flops in the chain report, $$1 scan flops in $(1), $$2 of them spare"; \
    test "$$chained" -eq "$$1" || { echo "scan shift: FAIL, $$chained flops in chains against $$1 in the netlist"; exit 1; }
endef

# $(call scan_simulate,LOG,TOP,SOURCES AND PLUSARGS) leaves the exit status in LOG.status
define scan_simulate
mkdir -p $(dir $(1)); start=$$(date +%s.%N); \
    $(SIM_RUN) $(2) $(3) > $(1) 2>&1; echo $$? > $(1).status; \
    awk -v start=$$start -v end=$$(date +%s.%N) -v status=$$(cat $(1).status) \
        'BEGIN { printf "$(1): exit %d after %.1f s\n", status, end - start }'
endef

# $(call scan_passed,LOG,CLOSING) passes on exit 0 with the closing PASS line
define scan_passed
grep -E '^(PASS|FAIL) ' $(1); \
    if test "$$(cat $(1).status)" -eq 0 && grep '^$(2): PASS' $(1); then :; \
    else tail -5 $(1); echo "$(2): FAIL, see $(1)"; exit 1; fi
endef

scan-sim:
	@test -s $(SCAN_NETLIST) || { echo "scan shift: FAIL, no netlist $(SCAN_NETLIST)"; exit 1; }
	@$(SCAN_CHAINS); $(call scan_count,$(SCAN_NETLIST)); \
	    echo "scan shift of $(SCAN_NETLIST), chains from $(SCAN_REPORT):" $$lengths; \
	    $(call scan_simulate,$(SCAN_OUT)/shift.log,scan_shift_tb,$(SCAN_MODELS) $(SCAN_NETLIST) $(SCAN_SHIFT_TB) $$lengths)
	@$(call scan_passed,$(SCAN_OUT)/shift.log,scan shift)

# two neighbouring flops of chain 3 with their scan inputs swapped must shorten that chain alone by one
scan-sim-fails:
	@test -s $(SCAN_NETLIST) || { echo "scan-sim-fails: FAIL, no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_OUT)
	@python3 scripts/scan_swap_inputs.py $(SCAN_NETLIST) $(SCAN_OUT)/swapped.v --chain 3 --position 500
	@$(SCAN_CHAINS); \
	    $(call scan_simulate,$(SCAN_OUT)/swapped.log,scan_shift_tb,$(SCAN_MODELS) $(SCAN_OUT)/swapped.v $(SCAN_SHIFT_TB) $$lengths)
	@grep -E '^(PASS|FAIL) ' $(SCAN_OUT)/swapped.log
	@test "$$(cat $(SCAN_OUT)/swapped.log.status)" -ne 0 \
	    && grep -q '^scan shift: FAIL, 1 of 8 chains$$' $(SCAN_OUT)/swapped.log \
	    && awk 'BEGIN { short = 1 } /^FAIL chain 3: [0-9]+ flops, pattern out after/ && $$9 == $$4 - 1 { short = 0 } \
	        END { exit short }' $(SCAN_OUT)/swapped.log \
	    || { tail -5 $(SCAN_OUT)/swapped.log; echo "scan-sim-fails: FAIL, the swap did not fail chain 3 alone by one cycle"; exit 1; }
	@echo "scan-sim-fails: PASS, the scan shift simulation fails on chain 3 alone, one cycle short, as planned"

# a scan flop added to the netlist outside every chain must fail the count
scan-count-fails:
	@test -s $(SCAN_NETLIST) || { echo "scan-count-fails: FAIL, no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_OUT)
	@python3 tests/cases/scan_unstitched_flop.py $(SCAN_NETLIST) $(SCAN_OUT)/unstitched.v
	@if ($(SCAN_CHAINS); $(call scan_count,$(SCAN_OUT)/unstitched.v)) > $(SCAN_OUT)/unstitched.log 2>&1; then \
	    cat $(SCAN_OUT)/unstitched.log; echo "scan-count-fails: FAIL, the count passed the unstitched flop"; exit 1; fi
	@cat $(SCAN_OUT)/unstitched.log
	@awk '/^scan shift: FAIL, [0-9]+ flops in chains against [0-9]+ in the netlist$$/ && $$9 == $$4 + 1 { found = 1 } \
	    END { exit !found }' $(SCAN_OUT)/unstitched.log \
	    || { echo "scan-count-fails: FAIL, not one flop over the chain report"; exit 1; }
	@echo "scan-count-fails: PASS, the netlist's one unstitched scan flop fails the count, as planned"

# $(call scan_capture,NETLIST,NAME) traces the spare flops of NETLIST and simulates one capture on it
define scan_capture
mkdir -p $(SCAN_OUT); lengths="$$($(SCAN_LENGTHS))"; \
    python3 scripts/scan_positions.py $(if $(USED_SPARES),--used $(USED_SPARES)) $(1) $(SCAN_OUT)/$(2)_positions.txt $$lengths \
    || { echo "scan capture: FAIL, no spare flop positions in $(1)"; exit 1; }; \
    $(call scan_simulate,$(SCAN_OUT)/$(2).log,scan_capture_tb,$(SCAN_MODELS) $(1) $(SCAN_CAPTURE_TB) $$lengths \
        +positions=$(SCAN_OUT)/$(2)_positions.txt)
endef

# A layout changed in metal leaves the spare flops that its change uses (USED_SPARES) out of the
# capture, since their data input may now take a signal.
scan-capture: $(USED_SPARES)
	@test -s $(SCAN_NETLIST) || { echo "scan capture: FAIL, no netlist $(SCAN_NETLIST)"; exit 1; }
	@echo "scan capture of $(SCAN_NETLIST), chains from $(SCAN_REPORT)"
	@$(call scan_capture,$(SCAN_NETLIST),capture)
	@$(call scan_passed,$(SCAN_OUT)/capture.log,scan capture)

# one spare gate enabled by a tie-low again must leave exactly its own two flops holding the shifted 1
CAPTURE_FAULT_MODULE ?= spare_33
scan-capture-fails:
	@test -s $(SCAN_NETLIST) || { echo "scan-capture-fails: FAIL, no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_OUT)
	@python3 tests/cases/spare_capture_bad.py $(SCAN_NETLIST) $(SCAN_OUT)/capture_bad.v --module $(CAPTURE_FAULT_MODULE)
	@$(call scan_capture,$(SCAN_OUT)/capture_bad.v,capture_bad)
	@grep -E '^(PASS|FAIL) |^scan capture: ' $(SCAN_OUT)/capture_bad.log
	@test "$$(cat $(SCAN_OUT)/capture_bad.log.status)" -ne 0 \
	    && grep -Eq '^scan capture: FAIL, 2 of [0-9]+ spare flops, 0 bits wrong without capture$$' $(SCAN_OUT)/capture_bad.log \
	    && test "$$(sed -n 's/^FAIL \(spare_[0-9]*_flop_[0-9]*\): chain [0-9]* position [0-9]* reads 1 after capture, not 0$$/\1/p' \
	        $(SCAN_OUT)/capture_bad.log | sort | tr '\n' ' ')" = "$(CAPTURE_FAULT_MODULE)_flop_0 $(CAPTURE_FAULT_MODULE)_flop_1 " \
	    || { tail -5 $(SCAN_OUT)/capture_bad.log; \
	        echo "scan-capture-fails: FAIL, the check did not fail on the two flops of $(CAPTURE_FAULT_MODULE) alone"; exit 1; }
	@echo "scan-capture-fails: PASS, the scan capture check fails on $(CAPTURE_FAULT_MODULE)_flop_0 and _flop_1 alone, as planned"

xsim:
	@test -s $(SCAN_NETLIST) || { echo "four-state reset: FAIL, no netlist $(SCAN_NETLIST)"; exit 1; }
	@echo "four-state reset of the RTL"
	@$(call scan_simulate,$(SCAN_OUT)/xsim_rtl.log,xprop_tb,$(SCAN_MODELS) $(SCAN_RTL) $(XSIM_TB))
	@$(call scan_passed,$(SCAN_OUT)/xsim_rtl.log,four-state reset)
	@echo "four-state reset of $(SCAN_NETLIST)"
	@$(call scan_simulate,$(SCAN_OUT)/xsim_netlist.log,xprop_tb,$(SCAN_MODELS) $(SCAN_NETLIST) $(XSIM_TB))
	@$(call scan_passed,$(SCAN_OUT)/xsim_netlist.log,four-state reset)
	@echo "xsim: PASS, RTL and routed netlist"

# act_fill without its reset must leave act_valid unknown
XSIM_FAULT := tests/cases/xsim_act_fill_reset.patch
XSIM_FAULT_RTL := $(filter %/act.v,$(SCAN_RTL))
xsim-fails:
	@mkdir -p $(SCAN_OUT)/xsim_fault
	@cp $(XSIM_FAULT_RTL) $(SCAN_OUT)/xsim_fault/act.v
	@patch -s $(SCAN_OUT)/xsim_fault/act.v < $(XSIM_FAULT) \
	    || { echo "xsim-fails: FAIL, $(XSIM_FAULT) does not apply to $(XSIM_FAULT_RTL)"; exit 1; }
	@$(call scan_simulate,$(SCAN_OUT)/xsim_fault.log,xprop_tb,$(SCAN_MODELS) \
	    $(filter-out $(XSIM_FAULT_RTL),$(SCAN_RTL)) $(SCAN_OUT)/xsim_fault/act.v $(XSIM_TB))
	@grep -E '^(PASS|FAIL) ' $(SCAN_OUT)/xsim_fault.log
	@test "$$(cat $(SCAN_OUT)/xsim_fault.log.status)" -ne 0 \
	    && grep -q '^four-state reset: FAIL' $(SCAN_OUT)/xsim_fault.log \
	    && grep -q '^FAIL act_valid unknown' $(SCAN_OUT)/xsim_fault.log \
	    || { tail -5 $(SCAN_OUT)/xsim_fault.log; echo "xsim-fails: FAIL, act_valid was not found unknown"; exit 1; }
	@echo "xsim-fails: PASS, the four-state simulation finds act_valid unknown, as planned"

# the sweep gate closed at the last grant must trip the held-tick assertion in the prot run
SWEEP_FAULT := tests/cases/prot_sweep_gate.patch
SWEEP_FAULT_RTL := $(filter %/prot.v,$(SCAN_RTL))
sweep-gate-fails:
	@mkdir -p $(SCAN_OUT)/sweep_fault
	@cp $(SWEEP_FAULT_RTL) $(SCAN_OUT)/sweep_fault/prot.v
	@patch -s $(SCAN_OUT)/sweep_fault/prot.v < $(SWEEP_FAULT) \
	    || { echo "sweep-gate-fails: FAIL, $(SWEEP_FAULT) does not apply to $(SWEEP_FAULT_RTL)"; exit 1; }
	@$(call scan_simulate,$(SCAN_OUT)/sweep_fault.log,congo_fpe_tb,$(SCAN_MODELS) \
	    $(filter-out $(SWEEP_FAULT_RTL),$(SCAN_RTL)) $(SCAN_OUT)/sweep_fault/prot.v $(BENCH_FILES) +test=prot)
	@test "$$(cat $(SCAN_OUT)/sweep_fault.log.status)" -ne 0 \
	    && grep -q 'u_prot\.held_tick_restart' $(SCAN_OUT)/sweep_fault.log \
	    || { tail -5 $(SCAN_OUT)/sweep_fault.log; echo "sweep-gate-fails: FAIL, the held-tick assertion did not fail"; exit 1; }
	@echo "sweep-gate-fails: PASS, the prot run fails on the held-tick assertion, as planned"
