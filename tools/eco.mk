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

# EQUIVALENCE IN TEST MODE

# Sign-off compares the netlist with the patched RTL at test_mode = 0. This run
# compares the ECO netlist with the patched RTL at test_mode = 1 and
# scan_en = 0 (capture), where the gated macro pins must be low in both. The
# chain ends that reach afe_ctrl[5:0] in test_mode exist only in the laid-out
# netlist, and the RTL's scan outputs are tied low, so those six pad inputs are
# tied low in both compared copies. The release netlist is the bad input:
# its macro pins follow the registers in test_mode, so it must be found not
# equal (exit 1) at a macro enable or BIST pin; no answer (exit 2) is no pass
# either way.
ECO_EQUIV = $(ECO_BUILD)/equiv_test_mode
ECO_EQUIV_REF = $(ECO_BUILD)/equiv_ref
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_CHAIN_END_PADS = $(foreach bit,0 1 2 3 4 5,--instance u_pad_afe_ctrl_$(bit))
ECO_NO_BOND_PADS = perl -0p -e 's/\n\s*pectolite_bond_pad\s+\S+\s*\([^;]*?\);//g'

.PHONY: eco-equiv-test-mode eco-equiv-test-mode-bad

$(ECO_EQUIV_REF)/ref.v: $(ECO_STAMP) scripts/tie_pad_inputs.py flow/bond_pad.lib
	rm -rf $(@D) && mkdir -p $(@D) $(ECO_LOGS)
	sed -e 's/direction : inout/direction : input/' flow/bond_pad.lib > $(@D)/bond_pad.lib
	gatesyn ref --top pectolite_chip --threads $(CHECK_THREADS) --three-state \
		--lib $(CELL_LIB) --lib $(PAD_LIB) --lib $(@D)/bond_pad.lib $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
		-o $(@D)/rtl.v --findings $(@D)/ref.findings $(ECO_RTL_FILES) > $(ECO_LOGS)/equiv_ref.log 2>&1
	$(ECO_NO_BOND_PADS) $(@D)/rtl.v > $(@D)/rtl_no_bond.v
	python3 scripts/tie_pad_inputs.py $(@D)/rtl_no_bond.v $@.new $(ECO_CHAIN_END_PADS)
	cp $(@D)/rtl.v.boxes $@.boxes
	mv $@.new $@

# $(1) the candidate netlist, $(2) the run's folder
define eco_equiv_run
	rm -rf $(2) && mkdir -p $(2)/in
	cp $(ECO_EQUIV_REF)/ref.v $(ECO_EQUIV_REF)/ref.v.boxes $(ECO_EQUIV_REF)/bond_pad.lib $(2)/in/
	$(ECO_NO_BOND_PADS) $(1) > $(2)/in/net_no_bond.v
	python3 scripts/tie_pad_inputs.py $(2)/in/net_no_bond.v $(2)/in/net.v $(ECO_CHAIN_END_PADS)
	rm $(2)/in/net_no_bond.v
	cp -r $(ECO_RELEASE)/synth_stages $(2)/in/stages
	cp $(CELL_LIB) $(MACRO_LIBS) $(2)/in/
	sed -e '/pad_cell *:/d' -e '/is_pad *:/d' $(PAD_LIB) > $(2)/in/pads.lib
	sed -e 's/^constants: {scan_en: 0, test_mode: 0}$$/constants: {scan_en: 0, test_mode: 1}/' tools/equiv.yaml > $(2)/job.yaml
	grep -qx 'constants: {scan_en: 0, test_mode: 1}' $(2)/job.yaml
endef

eco-equiv-test-mode: $(ECO_EQUIV_REF)/ref.v $(ECO_BUILD)/final.v tools/equiv.yaml
	$(call eco_equiv_run,$(ECO_BUILD)/final.v,$(ECO_EQUIV))
	cd $$(realpath $(ECO_EQUIV)) || exit 5; \
		start=$$(date +%s); \
		timeout 2100 eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		grep -E 'Verdict' run.log; \
		echo "equivalence in test_mode, ECO netlist: exit $$status after $$(( $$(date +%s) - start )) s"; \
		exit $$status

eco-equiv-test-mode-bad: $(ECO_EQUIV_REF)/ref.v $(ECO_RELEASE)/final.v tools/equiv.yaml
	$(call eco_equiv_run,$(ECO_RELEASE)/final.v,$(ECO_EQUIV)_bad)
	cd $$(realpath $(ECO_EQUIV)_bad) || exit 5; \
		start=$$(date +%s); \
		timeout 2100 eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		grep -E 'Verdict' run.log; \
		echo "equivalence in test_mode, release netlist: exit $$status after $$(( $$(date +%s) - start )) s (1 expected)"; \
		[ $$status -eq 1 ] && grep -E 'Found difference for PO: u_core\.u_sram_\w+\.u_macro\.A_(BIST_)?(EN|MEN|WEN|REN) ' run.log

# Both runs are among the ECO's netlist checks.
eco-netlist-checks: eco-equiv-test-mode eco-equiv-test-mode-bad

# EQUIVALENCE IN NORMAL OPERATION

# Sign-off proves the ECO netlist equal to the patched synthesized netlist,
# and that to the patched RTL with some points on random runs. This run
# compares the ECO netlist with the patched RTL directly, at test_mode = 0
# and scan_en = 0, with nothing tied. Its bad input is the ECO netlist with
# the B input of T's A_WEN gate tied low, which must be found not equal
# (exit 1) at that pin.
ECO_EQUIV_NORMAL = $(ECO_BUILD)/equiv_normal
ECO_BROKEN_GATE = eco_gate_u_sram_t_A_WEN

.PHONY: eco-equiv-normal eco-equiv-normal-bad

# $(1) the candidate netlist, $(2) the run's folder
define eco_equiv_normal_run
	rm -rf $(2) && mkdir -p $(2)/in
	cp $(ECO_EQUIV_REF)/rtl_no_bond.v $(2)/in/ref.v
	cp $(ECO_EQUIV_REF)/rtl.v.boxes $(2)/in/ref.v.boxes
	cp $(ECO_EQUIV_REF)/bond_pad.lib $(2)/in/
	$(ECO_NO_BOND_PADS) $(1) > $(2)/in/net.v
	cp -r $(ECO_RELEASE)/synth_stages $(2)/in/stages
	cp $(CELL_LIB) $(MACRO_LIBS) $(2)/in/
	sed -e '/pad_cell *:/d' -e '/is_pad *:/d' $(PAD_LIB) > $(2)/in/pads.lib
	cp tools/equiv.yaml $(2)/job.yaml
	grep -qx 'constants: {scan_en: 0, test_mode: 0}' $(2)/job.yaml
endef

eco-equiv-normal: $(ECO_EQUIV_REF)/ref.v $(ECO_BUILD)/final.v tools/equiv.yaml
	$(call eco_equiv_normal_run,$(ECO_BUILD)/final.v,$(ECO_EQUIV_NORMAL))
	cd $$(realpath $(ECO_EQUIV_NORMAL)) || exit 5; \
		start=$$(date +%s); \
		timeout 2100 eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		grep -E 'Verdict' run.log; \
		echo "equivalence in normal operation, ECO netlist: exit $$status after $$(( $$(date +%s) - start )) s"; \
		exit $$status

eco-equiv-normal-bad: $(ECO_EQUIV_REF)/ref.v $(ECO_BUILD)/final.v tools/equiv.yaml scripts/tie_pad_inputs.py
	rm -rf $(ECO_EQUIV_NORMAL)_broken && mkdir -p $(ECO_EQUIV_NORMAL)_broken
	python3 scripts/tie_pad_inputs.py $(ECO_BUILD)/final.v $(ECO_EQUIV_NORMAL)_broken/final.v \
		--pin B --instance $(ECO_BROKEN_GATE)
	$(call eco_equiv_normal_run,$(ECO_EQUIV_NORMAL)_broken/final.v,$(ECO_EQUIV_NORMAL)_bad)
	cd $$(realpath $(ECO_EQUIV_NORMAL)_bad) || exit 5; \
		start=$$(date +%s); \
		timeout 2100 eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		grep -E 'Verdict' run.log; \
		echo "equivalence in normal operation, damaged ECO netlist: exit $$status after $$(( $$(date +%s) - start )) s (1 expected)"; \
		[ $$status -eq 1 ] && grep -E 'Found difference for PO: u_core\.u_sram_t\.u_macro\.A_WEN ' run.log

eco-netlist-checks: eco-equiv-normal eco-equiv-normal-bad
