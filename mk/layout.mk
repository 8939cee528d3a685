
LAYOUT_OUT ?= $(LAYOUT_BUILD)/layout
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYOUT_ROUTED := $(LAYOUT_BUILD)/eco/$(DESIGN).odb
LAYOUT_GDS := $(LAYOUT_BUILD)/final/$(DESIGN).gds
LAYOUT_BAD_GDS := $(LAYOUT_OUT)/bad/$(DESIGN).gds
LAYOUT_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_MACRO_LEFS = $(wildcard $(LAYOUT_PLATFORM)/lef/RM_IHPSG13_*.lef) \
    $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_*.lef)
LAYOUT_DRC_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json

# Supply currents come from the ir check of the layout's sign-off run. A run of that check alone
# can stand in while the grid is worked on:
#   signoff run signoff/congo_fpe.toml --only ir --out build/layout/ir -j 4
#   make em-check EM_RUN=build/layout/ir
EM_RUN ?= $(LAYOUT_RUN)
EM_PEAK_MW ?=
# the power that the grid is sized for, from the flow settings
EM_DESIGN_MW := $(shell awk '$$1 == "set" && $$2 == "peak_power" {print $$3 * 1000}' flow/config.tcl)
EM_CHECK = python3 scripts/grid_em.py --def $(LAYOUT_BUILD)/eco/$(DESIGN).def \
    --lef $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef $(LAYOUT_MACRO_LEFS) \
    --run $(EM_RUN) --config $(LAYOUT_CONFIG) $(if $(EM_PEAK_MW),--peak-mw $(EM_PEAK_MW)) \
    --design-mw $(EM_DESIGN_MW)

KEEPOUT_CHECK = $(LAYOUT_PYTHON) scripts/gds_keepout.py --size 250
DENSITY_CHECK = $(LAYOUT_PYTHON) scripts/metal_density.py --rules $(LAYOUT_DRC_RULES) --window 200 --step 100

.PHONY: em-check em-check-fails em-network em-network-fails layout-check layout-check-fails density-check \
    density-check-fails

# supply electromigration at peak power
em-check: scripts/grid_em.py
	@mkdir -p $(LAYOUT_OUT)
	@$(EM_CHECK) | tee $(LAYOUT_OUT)/em.rpt; exit $${PIPESTATUS[0]}

# one planted fault of tests/cases/em_bad.py and the line that em-check must fail it with
define em_fault
	@rm -rf $(LAYOUT_OUT)/em_bad_$(1)
	@python3 tests/cases/em_bad.py $(1) $(EM_RUN)/ir $(LAYOUT_OUT)/em_bad_$(1)
	@if $(EM_CHECK) --currents $(LAYOUT_OUT)/em_bad_$(1) > $(LAYOUT_OUT)/em_bad_$(1).log 2>&1; then \
	    cat $(LAYOUT_OUT)/em_bad_$(1).log; echo "em-check passed the $(1) fault"; exit 1; fi
	@grep -q '$(2)' $(LAYOUT_OUT)/em_bad_$(1).log \
	    || { tail -20 $(LAYOUT_OUT)/em_bad_$(1).log; echo "em-check did not fail the $(1) fault"; exit 1; }
	@echo "em-check fails the $(1) fault as planned: $$(grep '$(2)' $(LAYOUT_OUT)/em_bad_$(1).log | head -1)"
endef

em-check-fails: scripts/grid_em.py tests/cases/em_bad.py em-network-fails
	$(call em_fault,strap,^  VDD Metal5 strap at [0-9.]*% of the limit)
	$(call em_fault,design,^  TopMetal1 reaches its limit at [0-9.]* mW. under the design point of)
	$(call em_fault,tap,^  VSS taps carry [0-9.]* mA in all. but the net draws)

# a small network whose currents are worked out by hand in tests/cases/em_network.py, and the
# same network with each of its planted faults, which the check must report line for line
EM_NETWORK = $(LAYOUT_OUT)/em_network
EM_NETWORK_FAULTS = tap counterflow twoway rail
EM_NETWORK_CHECK = python3 scripts/grid_em.py --def $(EM_NETWORK)/$(1)/network.def \
    --lef $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef \
    --run $(EM_NETWORK)/$(1) --design-mw 0.3

em-network: scripts/grid_em.py tests/cases/em_network.py
	@rm -rf $(EM_NETWORK)/good
	@python3 tests/cases/em_network.py write $(EM_NETWORK)/good --def $(EM_NETWORK)/good/network.def
	@$(call EM_NETWORK_CHECK,good) --elements $(EM_NETWORK)/good/elements.tsv > $(EM_NETWORK)/good.log 2>&1 \
	    || { cat $(EM_NETWORK)/good.log; echo "em-check failed the network worked out by hand"; exit 1; }
	@python3 tests/cases/em_network.py compare $(EM_NETWORK)/good/elements.tsv

em-network-fails: scripts/grid_em.py tests/cases/em_network.py
	@for fault in $(EM_NETWORK_FAULTS); do \
	    rm -rf $(EM_NETWORK)/$$fault; \
	    python3 tests/cases/em_network.py write $(EM_NETWORK)/$$fault --def $(EM_NETWORK)/$$fault/network.def \
	        --fault $$fault || exit 1; \
	    if $(call EM_NETWORK_CHECK,$$fault) > $(EM_NETWORK)/$$fault.log 2>&1; then \
	        cat $(EM_NETWORK)/$$fault.log; echo "em-check passed the network's $$fault fault"; exit 1; fi; \
	    python3 tests/cases/em_network.py judge $$fault $(EM_NETWORK)/$$fault.log \
	        || { tail -20 $(EM_NETWORK)/$$fault.log; exit 1; }; \
	done

# utilization and clock trunk of the routed database, keep-out of the GDS
layout-check: $(LAYOUT_ROUTED) $(LAYOUT_GDS) scripts/check_layout.tcl flow/clock_trunk.tcl scripts/gds_keepout.py
	@mkdir -p $(LAYOUT_OUT)
	@INPUT=$(LAYOUT_ROUTED) $(PNR_RUN) scripts/check_layout.tcl > $(LAYOUT_OUT)/layout.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|     |layout check)' $(LAYOUT_OUT)/layout.log; \
	    grep -q '^layout check: ' $(LAYOUT_OUT)/layout.log || { tail -5 $(LAYOUT_OUT)/layout.log; status=1; }; \
	    $(KEEPOUT_CHECK) $(LAYOUT_GDS) || status=1; exit $$status

# the same checks on a routed database and a GDS with planted faults
$(LAYOUT_BAD_GDS): $(LAYOUT_GDS) tests/cases/gds_bad.py
	@mkdir -p $(@D)
	@$(LAYOUT_PYTHON) tests/cases/gds_bad.py $< $@

layout-check-fails: $(LAYOUT_ROUTED) $(LAYOUT_BAD_GDS) scripts/check_layout.tcl flow/clock_trunk.tcl scripts/gds_keepout.py \
        tests/cases/layout_bad.tcl tests/cases/layout_sparse.tcl
	@mkdir -p $(LAYOUT_OUT)
	@if EDIT=tests/cases/layout_bad.tcl INPUT=$(LAYOUT_ROUTED) $(PNR_RUN) scripts/check_layout.tcl \
	        > $(LAYOUT_OUT)/layout_bad.log 2>&1; then \
	    echo "layout-check passed tests/cases/layout_bad.tcl"; exit 1; fi
	@grep -q '^layout check: 2 of 2 groups failed' $(LAYOUT_OUT)/layout_bad.log \
	    || { tail -20 $(LAYOUT_OUT)/layout_bad.log; echo "layout-check did not fail both groups"; exit 1; }
	@for fault in '^     [0-9.]*% of cells and macros against' '(clk level 1) has no non-default rule' \
	        '^     planted_gate_clk (clk level 2) has no non-default rule' \
	        '^     clk: [0-9.]* um of Metal4 at 0.200 um wide' \
	        '^     clknet_0_clk: [0-9.]* um of Metal[0-9] at 0.400 um wide lies 0.300 um from rst_n' \
	        '(jtag_tck level 1) has no non-default rule' \
	        '^     jtag_tck: [0-9.]* um of Metal4 at 0.200 um wide' \
	        '^     [^ ]*jtag_tck: [0-9.]* um of Metal[0-9] at 0.400 um wide lies 0.300 um from jtag_tdi'; do \
	    grep -q -- "$$fault" $(LAYOUT_OUT)/layout_bad.log || { echo "layout-check did not report: $$fault"; exit 1; }; done
	@if EDIT=tests/cases/layout_sparse.tcl INPUT=$(LAYOUT_ROUTED) $(PNR_RUN) scripts/check_layout.tcl \
	        > $(LAYOUT_OUT)/layout_sparse.log 2>&1; then \
	    echo "layout-check passed tests/cases/layout_sparse.tcl"; exit 1; fi
	@grep -q '^FAIL utilization$$' $(LAYOUT_OUT)/layout_sparse.log \
	    && grep -q '^     [0-9.]*% of cells and macros against [0-9.]*% planned, under it by more than half a point$$' \
	        $(LAYOUT_OUT)/layout_sparse.log \
	    || { tail -20 $(LAYOUT_OUT)/layout_sparse.log; echo "layout-check did not fail the utilization under the plan"; exit 1; }
	@if $(KEEPOUT_CHECK) $(LAYOUT_BAD_GDS) > $(LAYOUT_OUT)/keepout_bad.log 2>&1; then \
	    cat $(LAYOUT_OUT)/keepout_bad.log; echo "keep-out check passed $(LAYOUT_BAD_GDS)"; exit 1; fi
	@grep -q '^  30/0: ' $(LAYOUT_OUT)/keepout_bad.log \
	    || { cat $(LAYOUT_OUT)/keepout_bad.log; echo "keep-out check did not report the Metal3 scrap"; exit 1; }
	@echo "layout-check fails as planned: utilization over and under the plan, trunk rule, gate on the trunk, trunk width" \
	    "and trunk spacing on clk, trunk rule, width and spacing on jtag_tck, and the Metal3 scrap in the keep-out"

# Metal5 and TopMetal1 density in stepped windows of the GDS
density-check: $(LAYOUT_GDS) scripts/metal_density.py
	@mkdir -p $(LAYOUT_OUT)
	@$(DENSITY_CHECK) $(LAYOUT_GDS) | tee $(LAYOUT_OUT)/density.rpt; exit $${PIPESTATUS[0]}

density-check-fails: $(LAYOUT_BAD_GDS) scripts/metal_density.py
	@if $(DENSITY_CHECK) $(LAYOUT_BAD_GDS) > $(LAYOUT_OUT)/density_bad.log 2>&1; then \
	    cat $(LAYOUT_OUT)/density_bad.log; echo "density-check passed $(LAYOUT_BAD_GDS)"; exit 1; fi
	@for layer in Metal5 TopMetal1; do \
	    grep -Eq "^$$layer +worst 100.0% .* [1-9][0-9]* windows over" $(LAYOUT_OUT)/density_bad.log \
	        || { cat $(LAYOUT_OUT)/density_bad.log; echo "density-check did not fail $$layer"; exit 1; }; done
	@echo "density-check fails the solid squares as planned on Metal5 and TopMetal1"
