SHELL := /bin/bash

include tools/tools.mk

DESIGN := congo_fpe
BUILD ?= build
SDC := constraints/flow.sdc

# The checkout holds release 4.1. It is laid out once, at the 140 MHz grade, and that layout is
# signed off at both grades. The earlier releases and their ECOs are built at commit d6073a6.
ROOT_BUILD ?= $(BUILD)
export ROOT_BUILD
SOURCES := .
SOURCE_INPUTS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') design.json
RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)

# Core clock period of the layout, the 140 MHz grade's. The stages take it whatever is given, so
# that the checks of the 115 MHz grade, which set CLK_PERIOD_NS, never rebuild the layout.
STAGE_PERIOD_NS := 7.142
CLK_PERIOD_NS ?= $(STAGE_PERIOD_NS)
export CLK_PERIOD_NS

# the grades: sign-off configuration, design description and the period of every bench run
GRADE_140_CONFIG := signoff/$(DESIGN)_140.toml
GRADE_140_DESIGN := $(ROOT_BUILD)/design_140.json
GRADE_140_PERIOD := 7.142
GRADE_115_CONFIG := signoff/$(DESIGN).toml
GRADE_115_DESIGN := design.json
GRADE_115_PERIOD := 8.695

# the layout that the own checks and the hand-off views judge, with its sources, sign-off
# configuration and sign-off run: the 140 MHz grade unless given
LAYOUT_BUILD ?= $(BUILD)
LAYOUT_SOURCES ?= .
LAYOUT_CONFIG ?= $(GRADE_140_CONFIG)
LAYOUT_RUN ?= $(BUILD)/signoff/$(DESIGN)_140
LAYOUT_DESIGN ?= $(GRADE_140_DESIGN)

# files of the layout's sources by their names in the repository (rtl/act.v)
layout_file = $(patsubst ./%,%,$(addprefix $(LAYOUT_SOURCES)/,$(1)))

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl)) /opt/signoff/sdc.tcl
SETTINGS := flow/config.tcl flow/libraries.tcl flow/rc.tcl $(ROUTER_HOOK)

.PHONY: all synth floorplan place cts route eco finish image grid-image ir-estimate early equiv ci ci-flow \
    check-floorplan check-floorplan-fails signoff signoff-140 signoff-115 grade-design clean-flow FORCE

all: cts

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/grid/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb
finish: $(BUILD)/final/$(DESIGN).gds

# A stage reruns when the content of its inputs changes. Each stamp is rewritten only when the
# hash of the tools, the thread count and the input files differs from the one it holds. The
# draft is named by process, since the grades' checks run side by side.
define stamp
$(BUILD)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@draft=$$@.$$$$$$$$; { echo "$(TOOL_VERSIONS) threads $(THREADS) period $(STAGE_PERIOD_NS)"; sha256sum $(2); } > $$$$draft; \
	    if cmp -s $$$$draft $$@; then rm $$$$draft; else mv $$$$draft $$@; fi
endef

define stage
$(call stamp,$(1),$(2) $(3) $(SETTINGS))
$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/inputs.sha256
	@rm -f $$@
	@echo "$(1): $(firstword $(2))"
	@STAGE_DIR=$(BUILD)/$(1) INPUT=$(firstword $(3)) NETLIST=$(BUILD)/synth/$(DESIGN).v SDC=$(SDC) CLK_PERIOD_NS=$(STAGE_PERIOD_NS) \
	    $(PNR_RUN) $(firstword $(2)) > $(BUILD)/$(1)/log 2>&1 || { tail -20 $(BUILD)/$(1)/log; rm -f $$@; exit 1; }
	@$(UNMATCHED_CONSTRAINTS) $(BUILD)/$(1)/log || { rm -f $$@; exit 1; }
endef

# the 140 MHz grade's description, the checkout's with clk at 7.142 ns, so that every bench run
# clocks clk at it
grade-design: $(GRADE_140_DESIGN)
$(GRADE_140_DESIGN): design.json scripts/grade_design.py
	@mkdir -p $(@D)
	@python3 scripts/grade_design.py design.json clk $(GRADE_140_PERIOD) $@

# Synthesis at 115 MHz, as for release 3.1, so that the port nets are those of the pin table. The
# layout is placed and repaired at 140 MHz.
SYNTH_PERIOD_NS := 8.695
$(eval $(call stamp,synth,$(SYNTH_INPUTS) $(SOURCE_INPUTS) $(CONSTRAINTS)))
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256 design.json
	@echo "synth: $(words $(RTL)) files"
	@rm -f $@ $@.new
	@CLK_PERIOD_NS=$(SYNTH_PERIOD_NS) $(SYNTH_RUN) $@.new $(SDC) $(RTL) > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(@D)/log > $(@D)/cells.rpt
	@cat $(@D)/cells.rpt
	@mv $@.new $@

# layout stages, each from the database of the one before, with release 2.0's pins, port cells and
# port wires from the pin table and the spare modules between the grid and global placement
PIN_INPUTS := flow/pin_table.tcl flow/pin_table.tsv
$(eval $(call stage,floorplan,flow/floorplan.tcl,$(BUILD)/synth/$(DESIGN).v $(CONSTRAINTS) $(PIN_INPUTS)))
$(eval $(call stage,scan,flow/scan_swap.tcl,$(BUILD)/floorplan/$(DESIGN).odb))
$(eval $(call stage,grid,flow/pdn.tcl,$(BUILD)/scan/$(DESIGN).odb))
$(eval $(call stage,spares,flow/spares.tcl,$(BUILD)/grid/$(DESIGN).odb $(PIN_INPUTS)))
$(eval $(call stage,gplace,flow/global_place.tcl flow/scan_stitch.tcl flow/port_cells.tcl,$(BUILD)/spares/$(DESIGN).odb $(CONSTRAINTS) $(PIN_INPUTS)))
$(eval $(call stage,place,flow/place.tcl,$(BUILD)/gplace/$(DESIGN).odb $(CONSTRAINTS)))
$(eval $(call stage,cts,flow/cts.tcl flow/sram_clock_report.tcl flow/clock_trunk.tcl flow/clock_gates.tcl flow/rail_spread.tcl,$(BUILD)/place/$(DESIGN).odb $(CONSTRAINTS) $(PIN_INPUTS)))
$(eval $(call stage,route,flow/route.tcl flow/sram_clock_report.tcl flow/clock_trunk.tcl flow/clock_gates.tcl \
    flow/port_wires.tcl,$(BUILD)/cts/$(DESIGN).odb $(CONSTRAINTS) $(PIN_INPUTS)))
$(eval $(call stage,eco,flow/eco.tcl flow/trunk_rule.tcl flow/sram_clock_report.tcl flow/clock_trunk.tcl \
    flow/clock_gates.tcl,$(BUILD)/route/$(DESIGN).odb $(CONSTRAINTS)))

# routed netlist, then the GDS merged from the routed DEF and the kit's cell and macro layouts
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/eco/$(DESIGN).odb flow/finish.tcl scripts/def_to_gds.py
	@mkdir -p $(@D)
	@rm -f $@
	@STAGE_DIR=$(@D) INPUT=$< $(PNR_RUN) flow/finish.tcl > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@klayout -zz -r scripts/def_to_gds.py -rd def_file=$(BUILD)/eco/$(DESIGN).def -rd gds_file=$@.new \
	    -rd platform=$(FLOW_HOME)/platforms/ihp-sg13g2 -rd kit=$(PDK_ROOT)/ihp-sg13g2/libs.ref \
	    > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@mv $@.new $@
	@tail -1 $(@D)/gds.log

# static drop of the grid at the planned peak power, on the placed design
ir-estimate: $(BUILD)/place/$(DESIGN).odb flow/ir_estimate.tcl
	@mkdir -p $(BUILD)/ir
	@STAGE_DIR=$(BUILD)/ir INPUT=$< SDC=$(SDC) $(PNR_RUN) flow/ir_estimate.tcl > $(BUILD)/ir/log 2>&1; \
	    status=$$?; cat $(BUILD)/ir/ir.rpt 2>/dev/null; test $$status -eq 0 || { tail -5 $(BUILD)/ir/log; exit 1; }

# constraints and taps of the placed design, as sign-off reads them
EARLY_CONFIG ?= $(GRADE_140_CONFIG)
early: $(BUILD)/gplace/$(DESIGN).odb
	@signoff run $(EARLY_CONFIG) --early $(BUILD)/gplace/$(DESIGN).def

# picture of the routed layout
image: $(BUILD)/eco/$(DESIGN).odb flow/image.tcl
	@DEF=$(BUILD)/eco/$(DESIGN).def IMAGE=doc/layout.png $(IMAGE_RUN) flow/image.tcl > $(BUILD)/eco/image.log 2>&1 \
	    || { tail -20 $(BUILD)/eco/image.log; exit 1; }
	@test -s doc/layout.png

# picture of the supply grid, the tap pins and the clock trunks
grid-image: $(BUILD)/eco/$(DESIGN).odb flow/grid_image.tcl flow/clock_trunk.tcl
	@DEF=$(BUILD)/eco/$(DESIGN).def IMAGE=doc/grid.png $(IMAGE_RUN) flow/grid_image.tcl > $(BUILD)/eco/grid_image.log 2>&1 \
	    || { tail -20 $(BUILD)/eco/grid_image.log; exit 1; }
	@test -s doc/grid.png

# floorplan and scan check of the placed design and the settings
CHECK_INPUT ?= $(BUILD)/gplace/$(DESIGN).odb
check-floorplan: $(CHECK_INPUT) scripts/check_floorplan.tcl
	@mkdir -p $(BUILD)/check
	@INPUT=$(CHECK_INPUT) $(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/check/floorplan.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|     |floorplan check)' $(BUILD)/check/floorplan.log; \
	    grep -q '^floorplan check: all' $(BUILD)/check/floorplan.log && exit $$status; \
	    tail -5 $(BUILD)/check/floorplan.log; exit 1

# the same check must fail on a floorplan broken on purpose, and on each planted fault
BAD_FLOORPLAN := tests/cases/floorplan_bad.tcl
BAD_FLOORPLAN_FAULTS := settings keep-out pins macros scan
check-floorplan-fails: $(CHECK_INPUT) scripts/check_floorplan.tcl $(BAD_FLOORPLAN)
	@mkdir -p $(BUILD)/check
	@if EDIT=$(BAD_FLOORPLAN) INPUT=$(CHECK_INPUT) $(PNR_RUN) scripts/check_floorplan.tcl \
	        > $(BUILD)/check/floorplan_bad.log 2>&1; then \
	    echo "check-floorplan passed $(BAD_FLOORPLAN)"; exit 1; fi
	@grep -q '^floorplan check: [0-9] of 8 groups failed' $(BUILD)/check/floorplan_bad.log \
	    || { tail -20 $(BUILD)/check/floorplan_bad.log; echo "check-floorplan did not run to the end"; exit 1; }
	@for group in $(BAD_FLOORPLAN_FAULTS); do \
	    grep -q "^FAIL $$group\$$" $(BUILD)/check/floorplan_bad.log || { echo "no FAIL $$group"; exit 1; }; done
	@echo "check-floorplan fails $(BAD_FLOORPLAN) as planned: $(BAD_FLOORPLAN_FAULTS)"

# synthesis through global placement for continuous integration, with the floorplan check both ways
ci-flow: $(BUILD)/gplace/$(DESIGN).odb
	@$(MAKE) --no-print-directory check-floorplan
	@$(MAKE) --no-print-directory check-floorplan-fails

# the last netlist of the CI flow, proved equal to the RTL
$(BUILD)/gplace/$(DESIGN).v: $(BUILD)/gplace/$(DESIGN).odb flow/write_netlist.tcl
	@INPUT=$< NETLIST_OUT=$@ $(PNR_RUN) flow/write_netlist.tcl > $(BUILD)/gplace/netlist.log 2>&1 \
	    || { tail -20 $(BUILD)/gplace/netlist.log; exit 1; }
equiv: $(BUILD)/gplace/$(DESIGN).v
	@$(EQUIV_RUN) $(BUILD)/equiv $< $(BUILD)/synth/stages $(RTL)

# The checks of every landing: the lock, design and bench of both grades, the mutants and coverage
# at 140 MHz, the MBIST run with a stuck bit in each macro, the walker's proofs, the pin table's
# planted fault, then the flow through global placement with the floorplan check both ways, the
# equivalence of that netlist with the sources, and sign-off's early checks on it. Each step stops
# the run when it fails.
CI_STEPS := function-140 function-115 mbist-faults walker-proof walker-equiv pin-table-fails ci-flow equiv early
ci:
	@$(MAKE) --no-print-directory grade-design
	@signoff run $(GRADE_140_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_140
	@signoff run $(GRADE_115_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_115
	@$(MAKE) --no-print-directory mbist-faults
	@$(MAKE) --no-print-directory walker-proof
	@$(MAKE) --no-print-directory walker-equiv
	@$(MAKE) --no-print-directory pin-table-fails
	@$(MAKE) --no-print-directory ci-flow
	@$(MAKE) --no-print-directory equiv
	@$(MAKE) --no-print-directory early
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# The layout to GDS, then at each grade the sign-off command, the project's own checks and the
# hand-off views, whose IR and EM reports rest on that grade's run. Every step runs, and the target
# fails when any of them failed.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8
OWN_CHECKS := scan-sim xsim mbist-faults em-check layout-check density-check handoff check-handoff-fails gating-report \
    pin-table spare-check scan-capture spare-splice spare-delay endpoint-groups

# $(call signoff_layout,CONFIG,RUN,LAYOUT) signs off one layout and runs the own checks on it
define signoff_layout
	@mkdir -p $(2)
	@status=0; signoff run $(1) --out $(2) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) | tee $(2).log; \
	    grep -q '^SIGNOFF PASS' $(2).log || status=1; \
	    failed=""; for check in $(OWN_CHECKS); do \
	        $(MAKE) --no-print-directory $$check $(3) > $(2)/$$check.log 2>&1 || failed="$$failed $$check"; \
	        tail -1 $(2)/$$check.log; done; \
	    echo "own checks: $(words $(OWN_CHECKS)) run, failed:$${failed:- none}"; \
	    test $$status -eq 0 && test -z "$$failed"
endef

# Each grade's checks write into a folder of their own, so that the two grades run side by side.
GRADE_140_OUT := $(BUILD)/signoff/$(DESIGN)_140
GRADE_115_OUT := $(BUILD)/signoff/$(DESIGN)
GRADE_140_LAYOUT := SCAN_REPORT=$(BUILD)/gplace/log HANDOFF_SPARES=1
GRADE_115_CHECKS := $(BUILD)/grade_115
GRADE_115_LAYOUT := LAYOUT_CONFIG=$(GRADE_115_CONFIG) LAYOUT_RUN=$(GRADE_115_OUT) LAYOUT_DESIGN=$(GRADE_115_DESIGN) \
    CLK_PERIOD_NS=$(GRADE_115_PERIOD) SCAN_REPORT=$(BUILD)/gplace/log HANDOFF_SPARES=1 \
    HANDOFF=$(GRADE_115_CHECKS)/handoff HANDOFF_BAD=$(GRADE_115_CHECKS)/handoff_bad LAYOUT_OUT=$(GRADE_115_CHECKS)/layout \
    SPARE_OUT=$(GRADE_115_CHECKS)/layout SCAN_OUT=$(GRADE_115_CHECKS)/scan_test GATING_OUT=$(GRADE_115_CHECKS)/gating \
    PIN_OUT=$(GRADE_115_CHECKS)/pins GROUPS_OUT=$(GRADE_115_CHECKS)/groups SPLICE_OUT=$(GRADE_115_CHECKS)/splice \
    SPARE_DELAY_OUT=$(GRADE_115_CHECKS)/spare
signoff-140: finish grade-design
	$(call signoff_layout,$(GRADE_140_CONFIG),$(GRADE_140_OUT),$(GRADE_140_LAYOUT))
signoff-115: finish
	$(call signoff_layout,$(GRADE_115_CONFIG),$(GRADE_115_OUT),$(GRADE_115_LAYOUT))

# the layout first, then both grades side by side
SIGNOFF_GRADES := 140 115
GRADE_JOBS ?= 6
signoff:
	@mkdir -p $(BUILD)/signoff
	@$(MAKE) --no-print-directory finish grade-design
	@failed=""; \
	    for grade in $(SIGNOFF_GRADES); do \
	        rm -f $(BUILD)/signoff/grade_$$grade.status; \
	        { $(MAKE) --no-print-directory signoff-$$grade SIGNOFF_JOBS=$(GRADE_JOBS) > $(BUILD)/signoff/grade_$$grade.log 2>&1; \
	          echo $$? > $(BUILD)/signoff/grade_$$grade.status; } & \
	        done; \
	    wait; \
	    for grade in $(SIGNOFF_GRADES); do \
	        test "$$(cat $(BUILD)/signoff/grade_$$grade.status 2>/dev/null)" = 0 || failed="$$failed $$grade"; \
	        cat $(BUILD)/signoff/grade_$$grade.log; done; \
	    echo "signoff: release 4.1 at 140 MHz and 115 MHz run, failed:$${failed:- none}"; \
	    test -z "$$failed"

clean-flow:
	rm -rf $(addprefix $(BUILD)/,synth floorplan scan grid spares gplace place cts route eco final check)

FORCE:

# checks and views of their own
include $(addprefix mk/,gating.mk handoff.mk layout.mk mbist.mk pins.mk proofs.mk reports.mk scan.mk spare_delay.mk spares.mk)
