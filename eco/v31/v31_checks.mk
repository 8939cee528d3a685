# Release 3.1's own checks. The change file lists every pin that the metal change moves, and the
# spare cells that it names are the cells used.
V31_CHANGE ?= eco/v31/metal.tcl
V31_USED ?= $(V31)/used_spares.txt
V31_CHECK_OUT := $(V31)/check

$(V31_USED): $(V31_CHANGE) scripts/used_spares.tcl
	@mkdir -p $(@D)
	@tclsh scripts/used_spares.tcl $< $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@

# The own checks that release 3.1 adds to those of every release, and the layout that they judge.
# Its scan chains are release 3.0's, its spare check and capture take the used list, its abstract
# is held equal to release 3.0's, and its hand-off marks the used spare cells.
V31_OWN_CHECKS := pin-table spare-check scan-capture v31-masks
V31_CHECK_RUN := $(BUILD)/signoff/$(DESIGN)_v31
V31_CHECK_LAYOUT = LAYOUT_BUILD=$(V31) LAYOUT_SOURCES=. LAYOUT_CONFIG=$(V31_CONFIG) LAYOUT_RUN=$(V31_CHECK_RUN) \
    SCAN_REPORT=$(V3)/gplace/log HANDOFF_SPARES=1 USED_SPARES=$(V31_USED) REFERENCE_LEF=$(V31_REFERENCE_LEF) LEF_EQUAL=1

.PHONY: spare-check-used-fails

# On release 3.0's database, a change on two spare cells in the form of a change file must pass
# the spare check with its used list and fail it without. With the planted faults of
# spare-check-fails, an unused input lifted off its tie-low onto the reset, another one left open
# and a used output left open, it must fail five groups, each with its own lines.
SPARE_USED_ROUTED := $(V3)/eco/$(DESIGN).odb
SPARE_USED_CHANGE := tests/cases/spares_used.tcl
SPARE_USED_EDIT := tests/cases/eco_connect.tcl $(SPARE_USED_CHANGE)
SPARE_USED_LIST := $(V31_CHECK_OUT)/spares_used.txt
SPARE_USED_BAD := $(SPARE_BAD) tests/cases/spares_lifted.tcl
SPARE_USED_RUN = INPUT=$(SPARE_USED_ROUTED) $(PNR_RUN) scripts/check_spares.tcl

# used lists of the test changes
$(V31_CHECK_OUT)/%.txt: tests/cases/%.tcl scripts/used_spares.tcl
	@mkdir -p $(@D)
	@tclsh scripts/used_spares.tcl $< $@

spare-check-used-fails: $(SPARE_USED_ROUTED) scripts/check_spares.tcl flow/config.tcl $(SPARE_USED_LIST) $(SPARE_USED_EDIT) \
        $(SPARE_USED_BAD)
	@EDIT="$(SPARE_USED_EDIT)" USED_SPARES=$(SPARE_USED_LIST) $(SPARE_USED_RUN) > $(V31_CHECK_OUT)/spares_used.log 2>&1 \
	    && grep -q '^spare check: all 6 groups passed, [0-9]* modules, 2 cells used: spare_65_inv_0, spare_65_nand2_0$$' \
	        $(V31_CHECK_OUT)/spares_used.log \
	    || { grep -E '^(PASS|FAIL|     |spare check)' $(V31_CHECK_OUT)/spares_used.log | tail -20; \
	        echo "spare-check-used-fails: FAIL, the change with its used list did not pass"; exit 1; }
	@grep '^spare check: ' $(V31_CHECK_OUT)/spares_used.log
	@if EDIT="$(SPARE_USED_EDIT)" $(SPARE_USED_RUN) > $(V31_CHECK_OUT)/spares_unlisted.log 2>&1; then \
	    echo "spare-check-used-fails: FAIL, the change passed without its used list"; exit 1; fi
	@grep -q '^spare check: 2 of 6 groups failed$$' $(V31_CHECK_OUT)/spares_unlisted.log \
	    && grep -q '^     spare_65_nand2_0/A is driven by u_prot.cfg_held_data\\\[36\\\]$$_DFF_PN0_/Q, not a tie-low of spare_65$$' \
	        $(V31_CHECK_OUT)/spares_unlisted.log \
	    && grep -q '^     spare_65_inv_0/Y drives 1 loads on check_command$$' $(V31_CHECK_OUT)/spares_unlisted.log \
	    || { tail -20 $(V31_CHECK_OUT)/spares_unlisted.log; echo "spare-check-used-fails: FAIL, not the ties and outputs of the two cells"; exit 1; }
	@grep '^spare check: ' $(V31_CHECK_OUT)/spares_unlisted.log | sed 's/$$/ without the used list/'
	@if EDIT="$(SPARE_USED_EDIT) $(SPARE_USED_BAD)" USED_SPARES=$(SPARE_USED_LIST) $(SPARE_USED_RUN) \
	        > $(V31_CHECK_OUT)/spares_used_bad.log 2>&1; then \
	    echo "spare-check-used-fails: FAIL, the planted faults passed"; exit 1; fi
	@grep -q '^spare check: 5 of 6 groups failed$$' $(V31_CHECK_OUT)/spares_used_bad.log \
	    || { tail -20 $(V31_CHECK_OUT)/spares_used_bad.log; echo "spare-check-used-fails: FAIL, not the five planted groups"; exit 1; }
	@for group in modules ties outputs gate flops; do \
	    grep -q "^FAIL $$group\$$" $(V31_CHECK_OUT)/spares_used_bad.log || { echo "spare-check-used-fails: FAIL, no FAIL $$group"; exit 1; }; done
	@for fault in '^     spare_00: xor2 has 0 cells, 0 of them ' '^     spare_01_nand2_0/A is unconnected$$' \
	        '^     spare_02_flop_0/SCD traces back through 0 flops to spare_02_tielo_[0-9]*/L_LO, not a scan_in port$$' \
	        '^     spare_03_gate_0/GATE is driven by spare_03_tielo_[0-9]*/L_LO, not the tie-high of spare_03$$' \
	        '^     spare_65_nor2_0/B is driven by [^ ]*, not a tie-low of spare_65$$' '^     spare_64_nor2_1/A is unconnected$$' \
	        '^     spare_65_inv_0/Y is used but drives no load, no net$$'; do \
	    grep -q -- "$$fault" $(V31_CHECK_OUT)/spares_used_bad.log || { echo "spare-check-used-fails: FAIL, no line $$fault"; exit 1; }; done
	@grep '^planted: ' $(V31_CHECK_OUT)/spares_used_bad.log
	@echo "spare-check-used-fails: PASS, the change passes with its used list and fails without it, and the planted" \
	    "faults fail five groups, an unused input lifted off its tie-low among them"

.PHONY: scan-capture-used-fails

# A netlist whose spare flop takes its module's tie-high on its data input must fail the capture
# check on that flop alone, and pass once the flop is in the used list.
CAPTURE_USED_CHANGE := tests/cases/spares_used_flop.tcl
CAPTURE_USED_LIST := $(V31_CHECK_OUT)/spares_used_flop.txt
CAPTURE_USED_OUT = $(V31_CHECK_OUT)/capture
scan-capture-used-fails: $(CAPTURE_USED_LIST) tests/cases/netlist_connect.py scripts/scan_positions.py
	@test -s $(SCAN_NETLIST) || { echo "scan-capture-used-fails: FAIL, no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(CAPTURE_USED_OUT)
	@python3 tests/cases/netlist_connect.py $(SCAN_NETLIST) $(CAPTURE_USED_CHANGE) $(CAPTURE_USED_OUT)/used_flop.v
	@if $(MAKE) --no-print-directory scan-capture SCAN_NETLIST=$(CAPTURE_USED_OUT)/used_flop.v \
	        SCAN_OUT=$(CAPTURE_USED_OUT)/unlisted USED_SPARES= > $(CAPTURE_USED_OUT)/unlisted.log 2>&1; then \
	    echo "scan-capture-used-fails: FAIL, the used flop passed the capture without the used list"; exit 1; fi
	@grep -Eq '^scan capture: FAIL, 1 of [0-9]+ spare flops, 0 bits wrong without capture$$' $(CAPTURE_USED_OUT)/unlisted.log \
	    && grep -Eq '^FAIL spare_65_flop_0: chain [0-9]+ position [0-9]+ reads 1 after capture, not 0$$' $(CAPTURE_USED_OUT)/unlisted.log \
	    || { tail -5 $(CAPTURE_USED_OUT)/unlisted.log; echo "scan-capture-used-fails: FAIL, not spare_65_flop_0 alone"; exit 1; }
	@grep -E '^FAIL spare_65_flop_0|^scan capture: ' $(CAPTURE_USED_OUT)/unlisted.log
	@$(MAKE) --no-print-directory scan-capture SCAN_NETLIST=$(CAPTURE_USED_OUT)/used_flop.v \
	    SCAN_OUT=$(CAPTURE_USED_OUT)/listed USED_SPARES=$(CAPTURE_USED_LIST) > $(CAPTURE_USED_OUT)/listed.log 2>&1 \
	    && grep -q '^scan positions: 1 spare flops used and left out: spare_65_flop_0$$' $(CAPTURE_USED_OUT)/listed.log \
	    || { tail -5 $(CAPTURE_USED_OUT)/listed.log; echo "scan-capture-used-fails: FAIL, the listed flop did not pass"; exit 1; }
	@grep -E '^scan (positions: 1|capture: )' $(CAPTURE_USED_OUT)/listed.log
	@echo "scan-capture-used-fails: PASS, the used flop fails the capture check alone and passes once listed"

# Release 3.1's abstract is held equal to release 3.0's, which signoff-v3's hand-off writes. Any
# other layout that names it as its reference writes it from release 3.0's database first.
V31_REFERENCE_LEF := $(V3)/handoff/$(DESIGN).lef
ifeq ($(abspath $(REFERENCE_LEF)),$(abspath $(V31_REFERENCE_LEF)))
ifneq ($(abspath $(LAYOUT_BUILD)),$(abspath $(V3)))
$(V31_REFERENCE_LEF): FORCE
	@$(MAKE) --no-print-directory LAYOUT_BUILD=$(V3) $@
endif
endif

.PHONY: handoff-lef-equal-fails

# Held equal, the abstract passes against itself and fails on the planted abstract with each line
# of handoff-lef-compare-fails and the Metal5 antenna area 5% larger, which the tolerance of the
# comparison with release 2.0 lets through.
LEF_EQUAL_BAD = $(V31_CHECK_OUT)/lef
handoff-lef-equal-fails: $(HANDOFF)/$(DESIGN).lef scripts/compare_lef.py tests/cases/lef_bad.py
	@rm -rf $(LEF_EQUAL_BAD)
	@$(LEF_COMPARE) --equal $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).lef > $(V31_CHECK_OUT)/lef_same.log 2>&1 \
	    || { cat $(V31_CHECK_OUT)/lef_same.log; echo "handoff-lef-equal-fails: FAIL, the abstract is not equal to itself"; exit 1; }
	@tail -1 $(V31_CHECK_OUT)/lef_same.log
	@python3 tests/cases/lef_bad.py $(HANDOFF)/$(DESIGN).lef $(LEF_EQUAL_BAD)
	@if $(LEF_COMPARE) --equal $(HANDOFF)/$(DESIGN).lef $(LEF_EQUAL_BAD)/$(DESIGN).lef > $(LEF_EQUAL_BAD)/compare.log 2>&1; then \
	    cat $(LEF_EQUAL_BAD)/compare.log; echo "handoff-lef-equal-fails: FAIL, the planted abstract passed"; exit 1; fi
	@grep -v '^FAIL abstract comparison: ' $(LEF_EQUAL_BAD)/expected.txt | while IFS= read -r line; do \
	    grep -Fq -- "$$line" $(LEF_EQUAL_BAD)/compare.log \
	    || { cat $(LEF_EQUAL_BAD)/compare.log; echo "handoff-lef-equal-fails: FAIL, no line $$line"; exit 1; }; done
	@grep -Eq '^     antenna cfg_in_valid: ANTENNAPARTIALMETALAREA Metal5 [0-9.]+, [0-9.]+ in the reference$$' \
	        $(LEF_EQUAL_BAD)/compare.log \
	    && grep -q '^FAIL abstract comparison: 11 differences' $(LEF_EQUAL_BAD)/compare.log \
	    || { cat $(LEF_EQUAL_BAD)/compare.log; echo "handoff-lef-equal-fails: FAIL, the Metal5 figure within tolerance passed"; exit 1; }
	@grep 'Metal5\|^FAIL' $(LEF_EQUAL_BAD)/compare.log
	@echo "handoff-lef-equal-fails: PASS, equal to itself, and the planted abstract fails with its ten lines and the Metal5 figure"

.PHONY: handoff-spares-used-fails

# On release 3.0's layout the spare list with the used cells of the test change marked must read
# back, and lists with a used cell unmarked, an unused cell marked and no used column must fail.
SPARES_USED_BAD = $(V31_CHECK_OUT)/spare_list
SPARES_USED_DEF := $(V3)/eco/$(DESIGN).def
handoff-spares-used-fails: $(SPARES_USED_DEF) $(SPARE_USED_LIST) scripts/spare_list.py tests/cases/spare_used_bad.py
	@rm -rf $(SPARES_USED_BAD)
	@mkdir -p $(SPARES_USED_BAD)
	@$(SPARE_LIST) write $(SPARES_USED_DEF) --list $(SPARES_USED_BAD)/$(DESIGN)_spares.csv --lef $(SPARE_LEF) \
	    --used $(SPARE_USED_LIST)
	@$(SPARE_LIST) compare $(SPARES_USED_DEF) --list $(SPARES_USED_BAD)/$(DESIGN)_spares.csv --lef $(SPARE_LEF) \
	    --used $(SPARE_USED_LIST) > $(SPARES_USED_BAD)/good.log || { cat $(SPARES_USED_BAD)/good.log; exit 1; }
	@tail -1 $(SPARES_USED_BAD)/good.log
	@python3 tests/cases/spare_used_bad.py $(SPARES_USED_BAD)/$(DESIGN)_spares.csv $(SPARES_USED_BAD)/bad \
	    spare_65_inv_0 spare_65_nor2_0
	@for list in $(SPARES_USED_BAD)/bad/*.csv; do \
	    if $(SPARE_LIST) compare $(SPARES_USED_DEF) --list $$list --lef $(SPARE_LEF) --used $(SPARE_USED_LIST) \
	            > $${list%.csv}.log; then \
	        cat $${list%.csv}.log; echo "handoff-spares-used-fails: FAIL, $$list passed"; exit 1; fi; \
	    while IFS= read -r line; do grep -Fq -- "$$line" $${list%.csv}.log \
	        || { cat $${list%.csv}.log; echo "handoff-spares-used-fails: FAIL, no line $$line"; exit 1; }; done < $${list%.csv}.txt; \
	    grep -h '^     \|^FAIL' $${list%.csv}.log | head -2; \
	done
	@if $(SPARE_LIST) compare $(SPARES_USED_DEF) --list $(SPARES_USED_BAD)/$(DESIGN)_spares.csv --lef $(SPARE_LEF) \
	        > $(SPARES_USED_BAD)/unlisted.log; then \
	    echo "handoff-spares-used-fails: FAIL, the marked list passed without the used list"; exit 1; fi
	@echo "handoff-spares-used-fails: PASS, the marked list reads back, and an unmarked used cell, a marked unused cell," \
	    "a list without its used column and a marked list without the used list fail"

.PHONY: v31-masks v31-masks-fails

# Release 3.1's GDS against release 3.0's, layer by layer. The change may reach Metal1 to Metal4
# and Via1 to Via3, and every other layer is held.
MASKS_REFERENCE ?= $(V3)/final/$(DESIGN).gds
MASKS_GDS ?= $(V31)/final/$(DESIGN).gds
MASKS_REPORT ?= $(V31)/masks.rpt
MASKS_MAY_CHANGE := Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
MASKS_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
# $(call masks,REFERENCE,CHANGED)
masks = $(LAYOUT_PYTHON) scripts/gds_masks.py $(1) $(2) --layers $(MASKS_LAYERS) --may-change $(MASKS_MAY_CHANGE)

v31-masks: $(MASKS_REFERENCE) $(MASKS_GDS) scripts/gds_masks.py
	@mkdir -p $(dir $(MASKS_REPORT))
	@$(call masks,$(MASKS_REFERENCE),$(MASKS_GDS)) > $(MASKS_REPORT).new 2>&1; status=$$?; \
	    mv $(MASKS_REPORT).new $(MASKS_REPORT); cat $(MASKS_REPORT); exit $$status

# Release 3.0's GDS must pass against itself with no layer changed and with a box planted on
# Metal2, and fail with a box on Metal5, with one cell placement moved, and on a file that
# cannot be read.
MASKS_BAD = $(V31_CHECK_OUT)/masks
MASKS_PLANT = $(LAYOUT_PYTHON) tests/cases/gds_masks_bad.py $(MASKS_REFERENCE)
v31-masks-fails: $(MASKS_REFERENCE) scripts/gds_masks.py tests/cases/gds_masks_bad.py
	@mkdir -p $(MASKS_BAD)
	@$(call masks,$(MASKS_REFERENCE),$(MASKS_REFERENCE)) > $(MASKS_BAD)/same.log 2>&1 \
	    && grep -q '^     [0-9]* layers, changed: none$$' $(MASKS_BAD)/same.log \
	    || { tail -5 $(MASKS_BAD)/same.log; echo "v31-masks-fails: FAIL, release 3.0 against itself"; exit 1; }
	@echo "against itself: $$(tail -1 $(MASKS_BAD)/same.log)"
	@$(MASKS_PLANT) $(MASKS_BAD)/metal2.gds --layer 10/0
	@$(call masks,$(MASKS_REFERENCE),$(MASKS_BAD)/metal2.gds) > $(MASKS_BAD)/metal2.log 2>&1 \
	    && grep -q '^     [0-9]* layers, changed: Metal2.drawing$$' $(MASKS_BAD)/metal2.log \
	    || { tail -5 $(MASKS_BAD)/metal2.log; echo "v31-masks-fails: FAIL, the Metal2 box did not pass as Metal2's change alone"; exit 1; }
	@echo "with the Metal2 box: $$(tail -1 $(MASKS_BAD)/metal2.log)"
	@$(MASKS_PLANT) $(MASKS_BAD)/metal5.gds --layer 67/0
	@if $(call masks,$(MASKS_REFERENCE),$(MASKS_BAD)/metal5.gds) > $(MASKS_BAD)/metal5.log 2>&1; then \
	    echo "v31-masks-fails: FAIL, the Metal5 box passed"; exit 1; fi
	@grep -q '^     held layer Metal5.drawing (67/0) changed: 1 shapes differ, 1.600 um2 of XOR$$' $(MASKS_BAD)/metal5.log \
	    && grep -q '^FAIL masks: 1 held layers changed$$' $(MASKS_BAD)/metal5.log \
	    || { tail -5 $(MASKS_BAD)/metal5.log; echo "v31-masks-fails: FAIL, not Metal5 alone"; exit 1; }
	@echo "with the Metal5 box: $$(grep '^     held' $(MASKS_BAD)/metal5.log | sed 's/^ *//'), $$(tail -1 $(MASKS_BAD)/metal5.log)"
	@$(MASKS_PLANT) $(MASKS_BAD)/moved.gds --move sg13g2_nand2_2
	@if $(call masks,$(MASKS_REFERENCE),$(MASKS_BAD)/moved.gds) > $(MASKS_BAD)/moved.log 2>&1; then \
	    echo "v31-masks-fails: FAIL, the moved cell passed"; exit 1; fi
	@grep -q '^     held layer Activ.drawing (1/0) changed' $(MASKS_BAD)/moved.log \
	    || { tail -5 $(MASKS_BAD)/moved.log; echo "v31-masks-fails: FAIL, Activ not changed by the moved cell"; exit 1; }
	@echo "with a moved cell: $$(tail -1 $(MASKS_BAD)/moved.log)"
	@rm -f $(MASKS_BAD)/missing.gds
	@if $(call masks,$(MASKS_REFERENCE),$(MASKS_BAD)/missing.gds) > $(MASKS_BAD)/missing.log 2>&1; then \
	    echo "v31-masks-fails: FAIL, a missing file passed"; exit 1; fi
	@grep -q '^FAIL masks: Unable to open file' $(MASKS_BAD)/missing.log \
	    || { cat $(MASKS_BAD)/missing.log; echo "v31-masks-fails: FAIL, no read failure"; exit 1; }
	@echo "with a missing file: $$(tail -1 $(MASKS_BAD)/missing.log)"
	@echo "v31-masks-fails: PASS, unchanged and Metal2 pass, Metal5, a moved cell and a missing file fail"

# every fails case of release 3.1's checks, on release 3.0's layout
.PHONY: v31-checks-fails
V31_FAILS := spare-check-used-fails scan-capture-used-fails handoff-lef-equal-fails handoff-spares-used-fails v31-masks-fails
v31-checks-fails:
	@mkdir -p $(V31_CHECK_OUT)
	@failed=""; for target in $(V31_FAILS); do \
	    $(MAKE) --no-print-directory $$target LAYOUT_BUILD=$(V3) LAYOUT_SOURCES=$(V30)/src SCAN_REPORT=$(V3)/gplace/log \
	        > $(V31_CHECK_OUT)/$$target.log 2>&1 || failed="$$failed $$target"; tail -1 $(V31_CHECK_OUT)/$$target.log; done; \
	    echo "v31-checks-fails: $(words $(V31_FAILS)) run, failed:$${failed:- none}"; test -z "$$failed"
