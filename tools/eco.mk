ECO_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# ECO STAGE

# The patched copy is synthesized by its own make into build/eco, and the
# layout stage carries the gated enables into the routed release database.
ECO_BUILD = build/eco
ECO_START = build/pectolite/final.odb
ECO_LOGS = $(ECO_BUILD)/logs
ECO_COPY_MAKE = $(MAKE) -C $(ECO_SRC) PECTOLITE_BUILD=$(CURDIR)/$(ECO_BUILD)
ECO_SLACK = $(foreach layout,release eco,$(foreach corner,slow fast,$(ECO_BUILD)/slack_$(layout)_$(corner).rpt))
ECO_CONFIG = signoff/pectolite_eco.toml
ECO_RELEASE = $(CURDIR)/build/pectolite
ECO_RTL_CHECKS = scan-quiet-rtl scan-quiet-rtl-bad mbist-test-mode mbist-test-mode-bad
ECO_NETLIST_CHECKS = scan-shift mbist-netlist scan-quiet scan-quiet-bad mbist-after-scan mbist-after-scan-bad

.PHONY: eco-synth eco-layout eco-slack eco-gds eco-rtl-checks eco-netlist-checks eco-signoff-quick eco-signoff \
	$(addprefix eco-,$(ECO_RTL_CHECKS) $(ECO_NETLIST_CHECKS))

eco-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/synth.v: $(ECO_STAMP)
	$(ECO_COPY_MAKE) synth

eco-layout: $(ECO_BUILD)/final.def

$(ECO_BUILD)/final.def: $(ECO_START) $(ECO_BUILD)/synth.v flow/eco.tcl flow/settings.tcl flow/hold_modes.tcl \
		$(wildcard constraints/*.sdc)
	mkdir -p $(ECO_LOGS)
	DESIGN_DIR=$(ECO_BUILD) ECO_START=$(ECO_START) $(EXTRACT) $(LAYPNR) -log $(ECO_LOGS)/eco.log flow/eco.tcl > /dev/null
	grep -E '^(ECO|fillers|routed antenna)|Number of violations|ANT-000[12]|RSZ-00(32|33|34|38|98)' $(ECO_LOGS)/eco.log | tail -12

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.def ;

# Slack at the 84 macro enables in every mode, one corner a session, before
# and after the change.
eco-slack: $(ECO_SLACK)

$(ECO_BUILD)/slack_release_%.rpt: $(ECO_START) flow/eco_slack.tcl $(wildcard constraints/*.sdc)
	mkdir -p $(ECO_LOGS)
	SLACK_LAYOUT=$(ECO_START) SLACK_CORNER=$* SLACK_REPORT=$@ $(EXTRACT) $(LAYPNR) \
		-log $(ECO_LOGS)/slack_release_$*.log flow/eco_slack.tcl > /dev/null

$(ECO_BUILD)/slack_eco_%.rpt: $(ECO_BUILD)/final.odb flow/eco_slack.tcl $(wildcard constraints/*.sdc)
	mkdir -p $(ECO_LOGS)
	SLACK_LAYOUT=$(ECO_BUILD)/final.odb SLACK_CORNER=$* SLACK_REPORT=$@ $(EXTRACT) $(LAYPNR) \
		-log $(ECO_LOGS)/slack_eco_$*.log flow/eco_slack.tcl > /dev/null

# The release's merge and fill recipes, run on the ECO's folder. The old GDS
# goes first, because the sub-make must not remake the ECO's DEF and so is
# told to take it as old.
eco-gds: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/gds_merge.py flow/metal_fill.py flow/bond_pad.py flow/settings.tcl
	rm -f $(ECO_BUILD)/merged.gds $@
	$(MAKE) -f tools/tools.mk -o $(ECO_BUILD)/final.def PECTOLITE_BUILD=$(ECO_BUILD) $@

# The patched benches' own runs: on the patched RTL, and on the ECO netlist,
# where the release netlist is the bad input of scan-quiet and
# mbist-after-scan. The ECO leaves the release's scan chains as they are.
eco-rtl-checks: $(addprefix eco-,$(ECO_RTL_CHECKS))

$(addprefix eco-,$(ECO_RTL_CHECKS)): eco-%: $(ECO_STAMP)
	$(ECO_COPY_MAKE) $*

eco-netlist-checks: $(addprefix eco-,$(ECO_NETLIST_CHECKS))

$(addprefix eco-,$(ECO_NETLIST_CHECKS)): eco-%: $(ECO_BUILD)/final.v $(ECO_STAMP)
	$(ECO_COPY_MAKE) SCAN_CHAINS=$(ECO_RELEASE)/scan_chains.txt RELEASE_NETLIST=$(ECO_RELEASE)/final.v \
		RELEASE_SCAN_CHAINS=$(ECO_RELEASE)/scan_chains.txt $*

eco-signoff-quick: $(ECO_BUILD)/final.def
	$(SIGNOFF) run $(ECO_CONFIG) --only slack,electrical,frozen --out $(ECO_BUILD)/signoff_quick

eco-signoff: $(ECO_BUILD)/final.gds
	$(SIGNOFF) run $(ECO_CONFIG) --out $(ECO_BUILD)/signoff


# The ECO's hand-off views, written from its own database by the release's
# view recipes.
.PHONY: eco-views

eco-views: $(ECO_BUILD)/final.gds
	$(MAKE) -f tools/tools.mk -o $(ECO_BUILD)/final.def -o $(ECO_BUILD)/final.gds PECTOLITE_BUILD=$(ECO_BUILD) views

.DEFAULT_GOAL := $(ECO_DEFAULT_GOAL)
