# Release 3.1: release 3.0's routed database changed in metal alone. Its sources are a copy of the
# checkout with the patches of eco/v31 applied forward; release 3.0 and the earlier releases never
# see them.
V31 := $(BUILD)/v31
V31_PATCHES := $(sort $(wildcard eco/v31/*.patch))
V31_CONFIG := signoff/$(DESIGN)_v31.toml

.PHONY: v31-src
v31-src: $(V31)/src/design.json
$(eval $(call stamp,v31/source,$(sort $(wildcard rtl/* tb/*)) design.json $(V31_PATCHES) scripts/eco_source.py))
$(V31)/src/design.json: $(V31)/source/inputs.sha256
	@python3 scripts/eco_source.py $(V31)/src $(V31_PATCHES)

# the patched copy resynthesized with release 3.0's script, for the equivalence of the change
V31_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(V31)/src/design.json)
.PHONY: v31-synth
v31-synth: $(V31)/synth/$(DESIGN).v
$(eval $(call stamp,v31/synth,tools/synth.tcl $(V31)/source/inputs.sha256 $(CONSTRAINTS)))
$(V31)/synth/$(DESIGN).v: $(V31)/synth/inputs.sha256 $(V31)/src/design.json
	@echo "v31 synth: $(words $(V31_RTL)) files"
	@rm -rf $@ $@.new $(@D)/stages
	@$(SYNTH_RUN) $@.new $(SDC) $(V31_RTL) > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(@D)/log > $(@D)/cells.rpt
	@cat $(@D)/cells.rpt
	@mv $@.new $@
