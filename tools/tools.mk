# synthesis, the router, the simulator and the equivalence checker
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

THREADS ?= 4

SYNTH_RUN = THREADS=$(THREADS) $(SYNTH) tools/synth.tcl
# options of the router's own, added to the OpenROAD stages
ROUTER_HOOK = tools/hooks/router.tcl
PNR_RUN = ROUTER_HOOK=$(ROUTER_HOOK) $(PNR) -threads $(THREADS) -no_splash -exit
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
# sign-off's own timer, for the models' arcs on its parasitics
STA_RUN = openroad -no_init -threads $(THREADS) -no_splash -exit

TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) --version 2>&1 | head -1)

# constraints that match nothing are warnings in the router, so the stage log is read afterwards
UNMATCHED_CONSTRAINTS = tools/hooks/unmatched_constraints.sh

# equivalence of a layout netlist with the RTL, guided by the synthesis stages
EQUIV_RUN = tools/equiv.sh

# zero-delay four-state simulation of a testbench top and its sources
SIM_RUN = THREADS=$(THREADS) SIM=$(SIM) tools/sim.sh

# equivalence from reset of a module and a mutant of it, patched in
MUTANT_EQUIV_RUN = THREADS=$(THREADS) tools/mutant_equiv.sh

# points that differ between two netlists, registers paired by name
CHANGED_POINTS_RUN = THREADS=$(THREADS) tools/changed_points.sh

# options of the router's own for an ECO on a routed database
ECO_HOOK = tools/hooks/eco.tcl

# options of the router's own for the metal-only ECO
METAL_HOOK = tools/hooks/metal_eco.tcl
