.PHONY: spare-delay

# Delay that a spare cell adds at the slow corner, from the kit's Liberty, the flow's wire
# settings and the extraction of a signed-off layout, and that layout's setup endpoints by unit
# against it.
SPARE_DELAY_OUT ?= $(LAYOUT_BUILD)/spare
SPARE_DISTANCE ?= 250
SPARE_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SPARE_CORNER := slow_1p08V_125C

spare-delay: scripts/spare_delay.py scripts/liberty.py flow/rc.tcl
	@mkdir -p $(SPARE_DELAY_OUT)
	@python3 scripts/spare_delay.py --liberty $(SPARE_LIBERTY) --rc flow/rc.tcl \
	    --platform $(FLOW_HOME)/platforms/ihp-sg13g2 --def $(LAYOUT_BUILD)/eco/$(DESIGN).def \
	    --spef $(LAYOUT_RUN)/parasitics/$(SPARE_CORNER).spef --slack $(LAYOUT_RUN)/timing/func/$(SPARE_CORNER)/sta.tsv \
	    --distance $(SPARE_DISTANCE) | tee $(SPARE_DELAY_OUT)/spare_delay.rpt; exit $${PIPESTATUS[0]}
