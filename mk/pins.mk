.PHONY: pin-table pin-table-fails

# Release 2.0's signal pins, port cells and port wires, which later layouts take over. The table
# was written from release 2.0's routed layout at commit d6073a6 (make pin-table-update there).
PIN_TABLE := flow/pin_table.tsv
PIN_OUT = $(LAYOUT_BUILD)/pins
define pin_table_of
	@mkdir -p $(PIN_OUT)
	@INPUT=$(1) TABLE=$(2) $(PNR_RUN) scripts/pin_table.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
	@grep '^pin table: ' $(2).log
endef

# the committed table against the layout checked, whose port cells are named by its own netlist
pin-table: $(LAYOUT_BUILD)/eco/$(DESIGN).odb scripts/pin_table.tcl scripts/compare_pin_tables.py
	$(call pin_table_of,$(LAYOUT_BUILD)/eco/$(DESIGN).odb,$(PIN_OUT)/layout.tsv)
	@python3 scripts/compare_pin_tables.py --any-names $(PIN_TABLE) $(PIN_OUT)/layout.tsv
	@$(MAKE) --no-print-directory pin-table-fails

# the comparison must fail on a table with a pin moved and a port cell of another master
PIN_BAD := tests/cases/pin_table_bad.py
pin-table-fails: $(PIN_TABLE) scripts/compare_pin_tables.py $(PIN_BAD)
	@mkdir -p $(PIN_OUT)
	@python3 $(PIN_BAD) $(PIN_TABLE) $(PIN_OUT)/bad.tsv
	@if python3 scripts/compare_pin_tables.py $(PIN_TABLE) $(PIN_OUT)/bad.tsv > $(PIN_OUT)/bad.log; then \
	    cat $(PIN_OUT)/bad.log; echo "pin-table passed $(PIN_BAD)"; exit 1; fi
	@grep -q '^pin table: FAIL, 2 of ' $(PIN_OUT)/bad.log || { cat $(PIN_OUT)/bad.log; exit 1; }
	@grep -q '^     acf_data\[[0-9]*\]: pin ' $(PIN_OUT)/bad.log || { cat $(PIN_OUT)/bad.log; exit 1; }
	@grep -q ': cells .* sg13g2_buf_2 .*, not .* sg13g2_buf_1 ' $(PIN_OUT)/bad.log || { cat $(PIN_OUT)/bad.log; exit 1; }
	@echo "pin-table fails $(PIN_BAD) as planned: a pin moved and a port cell of another master"
