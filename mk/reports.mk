.PHONY: scan-heads endpoint-groups

# the first flop of each scan chain and what clocks it, on a placed or routed database
HEADS_INPUT ?= $(LAYOUT_BUILD)/gplace/$(DESIGN).odb
scan-heads: $(HEADS_INPUT) scripts/scan_heads.tcl
	@INPUT=$(HEADS_INPUT) $(PNR_RUN) scripts/scan_heads.tcl 2>&1 | grep '^scan head: ' \
	    || { echo "scan-heads: no chain head found in $(HEADS_INPUT)"; exit 1; }

# worst setup slack of each endpoint group at the slow corner in function, on the router's
# extraction of a routed database (GROUPS_STAGE=eco) or its estimate of a placed one
GROUPS_STAGE ?= eco
GROUPS_OUT = $(LAYOUT_BUILD)/groups
endpoint-groups: $(LAYOUT_BUILD)/$(GROUPS_STAGE)/$(DESIGN).odb scripts/endpoint_groups.tcl
	@mkdir -p $(GROUPS_OUT)
	@INPUT=$< SDC=constraints/func.sdc REPORT=$(GROUPS_OUT)/$(GROUPS_STAGE).rpt \
	    $(if $(wildcard $(LAYOUT_BUILD)/$(GROUPS_STAGE)/$(DESIGN).spef),SPEF=$(LAYOUT_BUILD)/$(GROUPS_STAGE)/$(DESIGN).spef) \
	    $(PNR_RUN) scripts/endpoint_groups.tcl > $(GROUPS_OUT)/$(GROUPS_STAGE).log 2>&1 \
	    || { tail -5 $(GROUPS_OUT)/$(GROUPS_STAGE).log; exit 1; }
	@cat $(GROUPS_OUT)/$(GROUPS_STAGE).rpt

# timed endpoints of a sign-off run by mode and kind, which add up to its timed_endpoints figure
.PHONY: timed-endpoints
timed-endpoints: scripts/timed_endpoints.py
	@python3 scripts/timed_endpoints.py $(LAYOUT_RUN)

# power of a sign-off run by group: clock buffers and gates, spare cells, registers, macros
.PHONY: power-groups path-summary
power-groups: scripts/power_groups.py
	@python3 scripts/power_groups.py $(LAYOUT_RUN)

# the worst path of each endpoint group in two layouts side by side, from two endpoint-groups
# reports: make path-summary PATHS_A=... PATHS_B=... (their .rpt.paths files)
path-summary: scripts/path_summary.py
	@test -s "$(PATHS_A)" && test -s "$(PATHS_B)" || { echo "path-summary: give PATHS_A and PATHS_B"; exit 1; }
	@python3 scripts/path_summary.py $(or $(NAME_A),A) $(PATHS_A) $(or $(NAME_B),B) $(PATHS_B)
