SHELL := /bin/bash

include tools/tools.mk

DESIGN := congo_fpe
BUILD ?= build
SDC := constraints/flow.sdc

# The sources hold release 3.1's function, which releases 3.1 and 4.0 build from. Releases 2.1 and
# 3.0 share a copy with the patches of eco/v31 taken out again, and release 2.0 takes the same copy
# with release 2.1's two patches also taken out. Release 3.1 itself is release 3.0's routed
# database changed in metal alone (mk/v31.mk).
RELEASE ?= 2.0
export RELEASE
ROOT_BUILD ?= $(BUILD)
export ROOT_BUILD
ECO_PATCHES := eco/rtl.patch eco/tb.patch
V31_PATCHES := $(sort $(wildcard eco/v31/*.patch))
V20 := $(ROOT_BUILD)/v20
V30 := $(ROOT_BUILD)/v30
CHECKOUT_INPUTS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') design.json
ifeq ($(RELEASE),2.0)
SOURCES := $(V20)/src
SOURCE_INPUTS := $(V20)/source/inputs.sha256
else ifeq ($(RELEASE),3.0)
SOURCES := $(V30)/src
SOURCE_INPUTS := $(V30)/source/inputs.sha256
else
SOURCES := .
SOURCE_INPUTS := $(CHECKOUT_INPUTS)
endif

# Core clock period of the grade: 115 MHz up to release 3.1, 140 MHz for release 4.0. The layout
# stages take their release's period whatever is given, so that the checks of one grade, which
# set CLK_PERIOD_NS, never rebuild a layout of the other.
ifeq ($(RELEASE),4.0)
STAGE_PERIOD_NS := 7.142
else
STAGE_PERIOD_NS := 8.695
endif
CLK_PERIOD_NS ?= $(STAGE_PERIOD_NS)
export CLK_PERIOD_NS
RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SOURCES)/design.json)

# the layout that the own checks and the hand-off views judge, with its sources, sign-off
# configuration and sign-off run: release 2.0 unless given
LAYOUT_BUILD ?= $(BUILD)
LAYOUT_SOURCES ?= $(SOURCES)
LAYOUT_CONFIG ?= signoff/$(DESIGN).toml
LAYOUT_RUN ?= $(BUILD)/signoff/$(DESIGN)

# files of the layout's sources by their names in the repository (rtl/act.v)
layout_file = $(patsubst ./%,%,$(addprefix $(LAYOUT_SOURCES)/,$(1)))
LAYOUT_DESIGN = $(call layout_file,design.json)

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl)) /opt/signoff/sdc.tcl
SETTINGS := flow/config.tcl flow/libraries.tcl flow/rc.tcl $(ROUTER_HOOK)

.PHONY: all synth floorplan place cts route eco finish image grid-image ir-estimate early equiv ci ci-flow \
    check-floorplan check-floorplan-fails signoff signoff-frozen signoff-nonrev signoff-v3 clean-flow FORCE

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
# draft is named by process, since the releases' sign-offs run side by side.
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

# Sources of the earlier releases. A fault of releases 2.1 and 3.0 is planted in their copy after
# the reversal, since it was written for the lines of that function: make v30-src FAULT=PATCH.
FAULT ?=
.PHONY: v20-src v30-src
v20-src: $(V20)/src/design.json
v30-src: $(V30)/src/design.json
$(eval $(call stamp,v20/source,$(sort $(wildcard rtl/* tb/*)) design.json $(ECO_PATCHES) $(V31_PATCHES) scripts/eco_source.py))
$(V20)/src/design.json: $(V20)/source/inputs.sha256
	@python3 scripts/eco_source.py --reverse $(V20)/src $(ECO_PATCHES) $(V31_PATCHES)
$(eval $(call stamp,v30/source,$(sort $(wildcard rtl/* tb/*)) design.json $(V31_PATCHES) $(FAULT) scripts/eco_source.py))
$(V30)/src/design.json: $(V30)/source/inputs.sha256
	@python3 scripts/eco_source.py --reverse $(V30)/src $(V31_PATCHES) $(if $(FAULT),--plant $(FAULT))

# synthesis, at the grade's period unless a release takes another's netlist
SYNTH_PERIOD_NS ?= $(STAGE_PERIOD_NS)
$(eval $(call stamp,synth,tools/synth.tcl $(SOURCE_INPUTS) $(CONSTRAINTS)))
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256 $(SOURCES)/design.json
	@echo "synth: $(words $(RTL)) files"
	@rm -f $@ $@.new
	@CLK_PERIOD_NS=$(SYNTH_PERIOD_NS) $(SYNTH_RUN) $@.new $(SDC) $(RTL) > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(@D)/log > $(@D)/cells.rpt
	@cat $(@D)/cells.rpt
	@mv $@.new $@

# layout stages, each from the database of the one before; from release 3.0 on the pins and port
# cells are those of release 2.0's pin table
ifeq ($(RELEASE),2.0)
PIN_INPUTS :=
else
PIN_INPUTS := flow/pin_table.tcl flow/pin_table.tsv
endif
$(eval $(call stage,floorplan,flow/floorplan.tcl,$(BUILD)/synth/$(DESIGN).v $(CONSTRAINTS) $(OUTLINE_DEF) $(PIN_INPUTS)))
$(eval $(call stage,scan,flow/scan_swap.tcl,$(BUILD)/floorplan/$(DESIGN).odb))
$(eval $(call stage,grid,flow/pdn.tcl,$(BUILD)/scan/$(DESIGN).odb))
ifeq ($(RELEASE),2.0)
PLACE_START := $(BUILD)/grid/$(DESIGN).odb
else
$(eval $(call stage,spares,flow/spares.tcl,$(BUILD)/grid/$(DESIGN).odb $(PIN_INPUTS)))
PLACE_START := $(BUILD)/spares/$(DESIGN).odb
endif
$(eval $(call stage,gplace,flow/global_place.tcl flow/scan_stitch.tcl flow/port_cells.tcl,$(PLACE_START) $(CONSTRAINTS) $(PIN_INPUTS)))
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
EARLY_CONFIG ?= signoff/$(DESIGN).toml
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

# The checks of every landing: the lock, then the design and bench of each release's sources (the
# copies of releases 2.0, 2.1 and 3.0, and the checkout at 115 MHz), the checkout at 140 MHz with its
# mutants and coverage, and release 4.0's flow through global placement with the floorplan check
# both ways, the equivalence of that netlist with the sources, and sign-off's early checks on it.
# Each step stops the run when it fails.
CI_STEPS := function-v20 function-v30 function-v31 function-v40 mbist-faults walker-proof walker-equiv pin-table-fails \
    ci-flow equiv early
ci:
	@$(MAKE) --no-print-directory v20-src v30-src v40-design
	@signoff run signoff/$(DESIGN).toml --only lock,design,bench --out $(BUILD)/signoff/ci
	@signoff run $(V3_CONFIG) --only design,bench --out $(BUILD)/signoff/ci_v3
	@signoff run $(V31_CONFIG) --only design,bench --out $(BUILD)/signoff/ci_v31
	@signoff run $(V40_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_v40
	@$(MAKE) --no-print-directory mbist-faults LAYOUT_SOURCES=. LAYOUT_BUILD=$(V40) CLK_PERIOD_NS=$(V40_PERIOD)
	@$(MAKE) --no-print-directory walker-proof
	@$(MAKE) --no-print-directory walker-equiv
	@$(MAKE) --no-print-directory pin-table-fails
	@$(MAKE) --no-print-directory v40-ci-flow
	@$(MAKE) --no-print-directory v40-equiv
	@$(MAKE) --no-print-directory v40-early EARLY_CONFIG=$(V40_CONFIG)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Each release to GDS, the sign-off command, then the project's own checks and the hand-off
# views, whose IR and EM reports rest on that run: release 2.0, then the ECO of release 2.1 on
# its routed database. Every step runs, and the target fails when any of them failed.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8
OWN_CHECKS := scan-sim xsim mbist-faults em-check layout-check density-check handoff gating-report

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

# release 2.0
SIGNOFF_OUT := $(BUILD)/signoff/$(DESIGN)
signoff-frozen: finish
	$(call signoff_layout,signoff/$(DESIGN).toml,$(SIGNOFF_OUT),LAYOUT_RUN=$(SIGNOFF_OUT))

# Release 2.1, built by mk/nonrev.mk. Without that file the ECO cannot be signed off, which
# fails the target rather than leaving release 2.1 out.
NONREV_CONFIG := signoff/$(DESIGN)_nonrev.toml
NONREV_OUT := $(BUILD)/signoff/$(DESIGN)_nonrev
NONREV_LAYOUT := LAYOUT_BUILD=$(BUILD)/nonrev LAYOUT_SOURCES=$(V30)/src LAYOUT_CONFIG=$(NONREV_CONFIG) \
    LAYOUT_RUN=$(NONREV_OUT)
signoff-nonrev:
	@test -f mk/nonrev.mk || { echo "signoff-nonrev: FAIL, no build of release 2.1 (mk/nonrev.mk)"; exit 1; }
	@$(MAKE) --no-print-directory nonrev
	$(call signoff_layout,$(NONREV_CONFIG),$(NONREV_OUT),$(NONREV_LAYOUT))

# Release 3.0, built by the main flow in a folder of its own. Its own checks add its pins, port
# cells and port wires against release 2.0's pin table, the spare modules, the capture of the
# spare flops, the splice of a spare into the walker's worst endpoint
# and the delay that a spare adds against the layout's endpoints.
V3_CONFIG := signoff/$(DESIGN)_v3.toml
V3_OUT := $(BUILD)/signoff/$(DESIGN)_v3
V3_LAYOUT = LAYOUT_BUILD=$(V3) LAYOUT_SOURCES=$(V30)/src LAYOUT_CONFIG=$(V3_CONFIG) LAYOUT_RUN=$(V3_OUT) \
    SCAN_REPORT=$(V3)/gplace/log HANDOFF_SPARES=1
signoff-v3: OWN_CHECKS += pin-table spare-check scan-capture spare-splice spare-delay
signoff-v3:
	@$(MAKE) --no-print-directory v3-finish
	$(call signoff_layout,$(V3_CONFIG),$(V3_OUT),$(V3_LAYOUT))

# Release 3.1, release 3.0's routed database changed in metal alone (mk/v31.mk, mk/v31_metal.mk and
# mk/v31_checks.mk). Its own checks add the pin table, the spare check with the used cells, the
# capture of the spare flops, the masks against release 3.0, the change on release 3.0's netlist
# proved equal to the patched RTL, and the fails cases of that proof, of the estimate and of the
# metal stage's comparison; its abstract is held equal to release 3.0's.
V31_OUT := $(BUILD)/signoff/$(DESIGN)_v31
signoff-v31: OWN_CHECKS += $(V31_OWN_CHECKS) v31-change-equiv v31-change-equiv-fails v31-estimate-fails v31-metal-fails
signoff-v31:
	@$(MAKE) --no-print-directory v31
	$(call signoff_layout,$(V31_CONFIG),$(V31_OUT),$(V31_CHECK_LAYOUT))

# Release 4.0, the 140 MHz grade laid out afresh on release 3.0's floorplan. Its own checks are
# release 3.0's and the endpoint groups, at the grade's period, and its abstract is held equal to
# release 3.0's, antenna figures included.
V40_OUT := $(BUILD)/signoff/$(DESIGN)_140
V40_LAYOUT = LAYOUT_BUILD=$(V40) LAYOUT_SOURCES=. LAYOUT_DESIGN=$(V40)/design.json LAYOUT_CONFIG=$(V40_CONFIG) \
    LAYOUT_RUN=$(V40_OUT) SCAN_REPORT=$(V40)/gplace/log HANDOFF_SPARES=1 REFERENCE_LEF=$(V31_REFERENCE_LEF) LEF_EQUAL=1 \
    CLK_PERIOD_NS=$(V40_PERIOD)
signoff-v40: OWN_CHECKS += pin-table spare-check scan-capture spare-splice spare-delay endpoint-groups
signoff-v40:
	@$(MAKE) --no-print-directory v40-finish
	$(call signoff_layout,$(V40_CONFIG),$(V40_OUT),$(V40_LAYOUT))

# The layouts are built one after the other, since release 2.1's ECO starts from release 2.0's
# database and release 3.1's change from release 3.0's, and then signed off side by side, three at
# a time: four runs at once took more than the machine's 47 GB, and the kernel stopped one. The
# abstracts of releases 2.0 and 3.0, which the later releases' abstracts are held to, are written
# before them. Release 4.0 goes first, as the longest run.
SIGNOFF_RELEASES := v40 frozen nonrev v3 v31
SIGNOFF_SLOTS ?= 3
signoff:
	@mkdir -p $(BUILD)/signoff
	@$(MAKE) --no-print-directory finish nonrev v3-finish $(BUILD)/handoff/$(DESIGN).lef
	@$(MAKE) --no-print-directory v31
	@$(MAKE) --no-print-directory v40-finish
	@$(MAKE) --no-print-directory LAYOUT_BUILD=$(V3) $(V3)/handoff/$(DESIGN).lef
	@failed=""; \
	    for release in $(SIGNOFF_RELEASES); do \
	        rm -f $(BUILD)/signoff/release_$$release.status; \
	        while [ $$(jobs -rp | wc -l) -ge $(SIGNOFF_SLOTS) ]; do sleep 10; done; \
	        { $(MAKE) --no-print-directory signoff-$$release SIGNOFF_JOBS=5 > $(BUILD)/signoff/release_$$release.log 2>&1; \
	          echo $$? > $(BUILD)/signoff/release_$$release.status; } & \
	        done; \
	    wait; \
	    for release in $(SIGNOFF_RELEASES); do \
	        test "$$(cat $(BUILD)/signoff/release_$$release.status 2>/dev/null)" = 0 || failed="$$failed $$release"; \
	        cat $(BUILD)/signoff/release_$$release.log; done; \
	    echo "signoff: releases 2.0 (frozen), 2.1 (nonrev), 3.0 (v3), 3.1 (v31) and 4.0 (v40) run, failed:$${failed:- none}"; \
	    test -z "$$failed"

# Release 3.0, a base layout of the sources with spare modules, in a build folder of its own on
# release 2.0's outline: make v3-finish, v3-route and so on run that stage of it.
V3 := $(BUILD)/v3
V3_MAKE = $(MAKE) --no-print-directory RELEASE=3.0 BUILD=$(V3) OUTLINE_DEF=$(BUILD)/floorplan/$(DESIGN).def
ifneq ($(OUTLINE_DEF),)
export OUTLINE_DEF
endif
v3-%: $(BUILD)/floorplan/$(DESIGN).odb
	@$(V3_MAKE) $*

# Release 4.0, the 140 MHz grade of the checkout, laid out afresh on release 3.0's floorplan in a
# build folder of its own: make v40-finish, v40-route and so on run that stage of it. It starts from
# release 3.1's netlist, the checkout synthesized at 115 MHz, so that its port nets are those of the
# pin table, and is placed and repaired at 140 MHz. Its design description is the checkout's with
# the grade's period, so that every bench run clocks clk at it.
V40 := $(BUILD)/v40
V40_PERIOD := 7.142
V40_CONFIG := signoff/$(DESIGN)_140.toml
V40_MAKE = $(MAKE) --no-print-directory RELEASE=4.0 BUILD=$(V40) CLK_PERIOD_NS=$(V40_PERIOD) SYNTH_PERIOD_NS=8.695 \
    OUTLINE_DEF=$(BUILD)/floorplan/$(DESIGN).def
.PHONY: v40-design
v40-design: $(V40)/design.json
$(V40)/design.json: design.json scripts/grade_design.py
	@mkdir -p $(@D)
	@python3 scripts/grade_design.py design.json clk $(V40_PERIOD) $@
v40-%: $(BUILD)/floorplan/$(DESIGN).odb $(V40)/design.json
	@$(V40_MAKE) $*

# picture of release 4.0's routed layout
.PHONY: v40-image
v40-image: flow/image.tcl
	@test -s $(V40)/eco/$(DESIGN).def || { echo "v40-image: no routed layout in $(V40)/eco (make v40-finish)"; exit 1; }
	@DEF=$(V40)/eco/$(DESIGN).def IMAGE=doc/layout_v40.png $(IMAGE_RUN) flow/image.tcl > $(V40)/eco/image.log 2>&1 \
	    || { tail -20 $(V40)/eco/image.log; exit 1; }
	@test -s doc/layout_v40.png

clean-flow:
	rm -rf $(addprefix $(BUILD)/,synth floorplan scan grid gplace place cts route final check)

FORCE:

# checks and views of their own
include $(sort $(wildcard mk/*.mk))
