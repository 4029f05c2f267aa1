# POWER BY REGISTER GROUP
# Sign-off's per-instance power of one run, by register group, with the clock network split
# out. A run is a sign-off folder, which holds power/instances.tsv and report.json, with the
# routed netlist and the limits file that it was signed off with. Setting POWER_GROUPS_AFTER
# and its netlist adds a second run and the difference between the two.
PYTHON ?= python3

POWER_GROUPS_DIR            ?= build/power_groups
POWER_GROUPS_NAME           ?= 1.4
POWER_GROUPS_BEFORE         ?= build/ref/signoff_1.4
POWER_GROUPS_BEFORE_NETLIST ?= build/compact_eco/layout/final.v
POWER_GROUPS_BEFORE_LIMITS  ?= signoff/bev_splat_compact_eco.limits.toml
POWER_GROUPS_BEFORE_LABEL   ?= 1.4
POWER_GROUPS_AFTER          ?=
POWER_GROUPS_AFTER_NETLIST  ?=
POWER_GROUPS_AFTER_LIMITS   ?= $(POWER_GROUPS_BEFORE_LIMITS)
POWER_GROUPS_AFTER_LABEL    ?= after

power_groups_runs    = $(POWER_GROUPS_BEFORE) $(POWER_GROUPS_AFTER)
power_groups_netlist = $(POWER_GROUPS_BEFORE_NETLIST) $(if $(POWER_GROUPS_AFTER),$(POWER_GROUPS_AFTER_NETLIST))
power_groups_limits  = $(POWER_GROUPS_BEFORE_LIMITS) $(if $(POWER_GROUPS_AFTER),$(POWER_GROUPS_AFTER_LIMITS))
power_groups_label   = $(POWER_GROUPS_BEFORE_LABEL) $(if $(POWER_GROUPS_AFTER),$(POWER_GROUPS_AFTER_LABEL))
power_groups_tables  = $(addsuffix /power/instances.tsv,$(power_groups_runs))
power_groups_reports = $(addsuffix /report.json,$(power_groups_runs))

.PHONY: power-groups

power-groups: $(POWER_GROUPS_DIR)/$(POWER_GROUPS_NAME).txt

$(POWER_GROUPS_DIR)/$(POWER_GROUPS_NAME).txt: scripts/power_groups.py $(power_groups_tables) $(power_groups_reports) \
    $(power_groups_netlist) $(power_groups_limits)
	@test -n "$(POWER_GROUPS_AFTER_NETLIST)" -o -z "$(POWER_GROUPS_AFTER)" \
	  || { echo "power-groups: POWER_GROUPS_AFTER needs POWER_GROUPS_AFTER_NETLIST"; exit 1; }
	@mkdir -p $(@D)
	$(PYTHON) scripts/power_groups.py --power $(power_groups_tables) --report $(power_groups_reports) \
	  --netlist $(power_groups_netlist) --limits $(power_groups_limits) --label $(power_groups_label) \
	  --output $@
