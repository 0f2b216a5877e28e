# SETTINGS

PECTOLITE_BUILD ?= build/pectolite
RTL_LIST ?= $(PECTOLITE_BUILD)/rtl.f
NETLIST ?= $(PECTOLITE_BUILD)/synth.v
LAYOUT_THREADS ?= 8

LAYPNR = laypnr -exit -no_splash -threads $(LAYOUT_THREADS)
PICTURE = QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit
STAGE = DESIGN_DIR=$(PECTOLITE_BUILD) NETLIST=$(NETLIST)
# The pad nets join their bond pads by abutment, which the extractor takes
# for opens unless told to go on.
EXTRACT = EXTRACT_ARGS=-allow_connection_faults
LOGS = $(PECTOLITE_BUILD)/logs

.PHONY: synth floorplan place cts route finish gds views tester-hold check-floorplan check-floorplan-bad spare-list FORCE

# SYNTHESIS

synth: $(NETLIST)

$(PECTOLITE_BUILD)/rtl.f: $(wildcard design.json)
	mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@

$(NETLIST): $(RTL_LIST) tools/synth.tcl $(wildcard constraints/*.sdc) $(shell cat $(RTL_LIST) 2>/dev/null)
	mkdir -p $(LOGS)
	gatesyn tools/synth.tcl $(RTL_LIST) $@ $(PECTOLITE_BUILD) > $(LOGS)/synth.log 2>&1
	grep -E 'FLOW-040|PROOF-001' $(LOGS)/synth.log

# FLOORPLAN

floorplan: $(PECTOLITE_BUILD)/5_grid.odb

# A trial core side from CORE_SIDE is kept beside the layout, so that the
# layout is made again whenever the side changes.
$(PECTOLITE_BUILD)/core_side: FORCE
	mkdir -p $(@D)
	echo '$(CORE_SIDE)' | cmp -s - $@ || echo '$(CORE_SIDE)' > $@

$(PECTOLITE_BUILD)/1_floorplan.odb: $(NETLIST) flow/floorplan.tcl flow/settings.tcl flow/bond_pad.lef $(wildcard constraints/*.sdc) \
		$(PECTOLITE_BUILD)/core_side
	mkdir -p $(LOGS)
	$(STAGE) $(LAYPNR) -log $(LOGS)/1_floorplan.log flow/floorplan.tcl > /dev/null

$(PECTOLITE_BUILD)/2_pads.odb: $(PECTOLITE_BUILD)/1_floorplan.odb flow/pads.tcl
	$(STAGE) $(LAYPNR) -log $(LOGS)/2_pads.log flow/pads.tcl > /dev/null

$(PECTOLITE_BUILD)/3_macros.odb: $(PECTOLITE_BUILD)/2_pads.odb flow/macros.tcl flow/bands.tcl
	$(STAGE) $(LAYPNR) -log $(LOGS)/3_macros.log flow/macros.tcl > /dev/null

$(PECTOLITE_BUILD)/4_scan.odb: $(PECTOLITE_BUILD)/3_macros.odb flow/scan_swap.tcl
	$(STAGE) $(LAYPNR) -log $(LOGS)/4_scan.log flow/scan_swap.tcl > /dev/null

$(PECTOLITE_BUILD)/5_grid.odb: $(PECTOLITE_BUILD)/4_scan.odb flow/pdn.tcl
	$(STAGE) $(LAYPNR) -log $(LOGS)/5_grid.log flow/pdn.tcl > /dev/null

# PLACEMENT

place: $(PECTOLITE_BUILD)/6_place_timing.rpt $(PECTOLITE_BUILD)/6_place.png

$(PECTOLITE_BUILD)/6_global.odb: $(PECTOLITE_BUILD)/5_grid.odb flow/place.tcl flow/bands.tcl
	$(STAGE) $(LAYPNR) -log $(LOGS)/6_global.log flow/place.tcl > /dev/null

$(PECTOLITE_BUILD)/6_stitch.odb: $(PECTOLITE_BUILD)/6_global.odb flow/scan_stitch.tcl
	$(STAGE) $(LAYPNR) -log $(LOGS)/6_stitch.log flow/scan_stitch.tcl > /dev/null
	grep -E '^(chain|lockup|scan_en)' $(LOGS)/6_stitch.log

$(PECTOLITE_BUILD)/6_spares.odb: $(PECTOLITE_BUILD)/6_stitch.odb flow/spares.tcl
	$(STAGE) $(LAYPNR) -log $(LOGS)/6_spares.log flow/spares.tcl > /dev/null
	grep -E '^spares' $(LOGS)/6_spares.log

$(PECTOLITE_BUILD)/6_place.odb: $(PECTOLITE_BUILD)/6_spares.odb flow/legalize.tcl flow/bands.tcl
	$(STAGE) $(LAYPNR) -log $(LOGS)/6_place.log flow/legalize.tcl > /dev/null

# Files that a stage writes beside its database, so that a parallel make
# waits for the stage instead of missing them.
$(PECTOLITE_BUILD)/scan_chains.txt: $(PECTOLITE_BUILD)/6_stitch.odb ;
$(PECTOLITE_BUILD)/6_place.def: $(PECTOLITE_BUILD)/6_place.odb ;

$(PECTOLITE_BUILD)/6_place_timing.rpt: $(PECTOLITE_BUILD)/6_place.odb flow/report.tcl
	$(STAGE) REPORT_STAGE=6_place $(LAYPNR) -log $(LOGS)/6_report.log flow/report.tcl > /dev/null
	cat $@

$(PECTOLITE_BUILD)/6_place.png: $(PECTOLITE_BUILD)/6_place.odb flow/picture.tcl
	$(STAGE) PICTURE_STAGE=6_place $(PICTURE) flow/picture.tcl > $(LOGS)/6_picture.log 2>&1

# SPARE LIST

# The list written from the placed database is committed as flow/spares.csv
# (make spare-list), and sign-off compares the two.
SPARE_LIST = $(PECTOLITE_BUILD)/spares.csv

$(SPARE_LIST): $(PECTOLITE_BUILD)/6_place.odb scripts/spare_list.tcl
	SPARE_DESIGN=$< SPARE_LIST=$@ $(LAYPNR) -log $(LOGS)/spare_list.log scripts/spare_list.tcl > /dev/null
	tail -1 $(LOGS)/spare_list.log

spare-list: $(SPARE_LIST)
	cp $< flow/spares.csv

# CLOCK TREES AND REPAIR

cts: $(PECTOLITE_BUILD)/8_hold_timing.rpt

$(PECTOLITE_BUILD)/7_cts.odb: $(PECTOLITE_BUILD)/6_place.odb flow/cts.tcl flow/spare_cells.tcl $(SPARE_LIST)
	$(STAGE) $(LAYPNR) -log $(LOGS)/7_cts.log flow/cts.tcl > /dev/null
	grep -E 'root|SRAM branch taps' $(LOGS)/7_cts.log
	cat $(PECTOLITE_BUILD)/7_cts_latency.rpt

$(PECTOLITE_BUILD)/8_hold.odb: $(PECTOLITE_BUILD)/7_cts.odb flow/test_hold.tcl flow/hold_modes.tcl
	$(STAGE) $(LAYPNR) -log $(LOGS)/8_hold.log flow/test_hold.tcl > /dev/null
	grep -E 'RSZ-00(32|46)' $(LOGS)/8_hold.log

$(PECTOLITE_BUILD)/8_hold_timing.rpt: $(PECTOLITE_BUILD)/8_hold.odb flow/report.tcl
	$(STAGE) REPORT_STAGE=8_hold CLOCK_TREE_BUILT=1 $(LAYPNR) -log $(LOGS)/8_report.log flow/report.tcl > /dev/null
	cat $@

# ROUTING

route: $(PECTOLITE_BUILD)/11_eco_timing.rpt

$(PECTOLITE_BUILD)/9_groute.odb: $(PECTOLITE_BUILD)/8_hold.odb flow/groute.tcl
	$(STAGE) $(LAYPNR) -log $(LOGS)/9_groute.log flow/groute.tcl > /dev/null
	grep -E 'GRT-9010|GRT-9011|GRT-0015|worst|tns' $(LOGS)/9_groute.log

$(PECTOLITE_BUILD)/10_route.odb: $(PECTOLITE_BUILD)/9_groute.odb flow/route.tcl
	$(STAGE) $(LAYPNR) -log $(LOGS)/10_route.log flow/route.tcl > /dev/null
	grep -E 'Number of violations|ANT-000[12]' $(LOGS)/10_route.log | tail -3

$(PECTOLITE_BUILD)/11_eco.odb: $(PECTOLITE_BUILD)/10_route.odb flow/eco_hold.tcl flow/hold_modes.tcl
	$(STAGE) $(EXTRACT) $(LAYPNR) -log $(LOGS)/11_eco.log flow/eco_hold.tcl > /dev/null
	grep -E 'RSZ-00(32|33|46)|ECO nets|Number of violations|ANT-000[12]' $(LOGS)/11_eco.log | tail -6

$(PECTOLITE_BUILD)/11_eco_timing.rpt: $(PECTOLITE_BUILD)/11_eco.odb flow/report.tcl
	$(STAGE) REPORT_STAGE=11_eco CLOCK_TREE_BUILT=1 $(EXTRACT) $(LAYPNR) -log $(LOGS)/11_report.log flow/report.tcl > /dev/null
	cat $@

# The report run extracts the routed wires and totals the area.
$(PECTOLITE_BUILD)/11_eco.spef $(PECTOLITE_BUILD)/11_eco_area.rpt: $(PECTOLITE_BUILD)/11_eco_timing.rpt ;

# FINISHING

KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
comma = ,
GDS_LEFS = $(subst $(eval) ,$(comma),$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	$(PLATFORM)/lef/sg13g2_io.lef $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(sram).lef) $(CURDIR)/flow/bond_pad.lef)
GDS_CELLS = $(subst $(eval) ,$(comma),$(PLATFORM)/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_io/gds/sg13g2_io.gds \
	$(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/gds/$(sram).gds) $(abspath $(PECTOLITE_BUILD)/bond_pad.gds))
DIE_SIDE = $(shell python3 scripts/die_side.py flow/settings.tcl)

finish: $(PECTOLITE_BUILD)/final.def
gds: $(PECTOLITE_BUILD)/final.gds

$(PECTOLITE_BUILD)/final.def: $(PECTOLITE_BUILD)/11_eco.odb flow/finish.tcl
	$(STAGE) $(LAYPNR) -log $(LOGS)/12_finish.log flow/finish.tcl > /dev/null

$(PECTOLITE_BUILD)/bond_pad.gds: flow/bond_pad.py
	$(KLAYOUT_KIT) -r flow/bond_pad.py -rd output=$@ > $(LOGS)/bond_pad.log 2>&1

$(PECTOLITE_BUILD)/seal_ring.gds: flow/settings.tcl $(PECTOLITE_BUILD)/core_side
	$(KLAYOUT_KIT) -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
		-rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) -rd output=$@ > $(LOGS)/seal_ring.log 2>&1

$(PECTOLITE_BUILD)/merged.gds: $(PECTOLITE_BUILD)/final.def $(PECTOLITE_BUILD)/bond_pad.gds $(PECTOLITE_BUILD)/seal_ring.gds flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd def=$(PECTOLITE_BUILD)/final.def -rd lefs=$(GDS_LEFS) -rd cells=$(GDS_CELLS) \
		-rd layer_map=$(PLATFORM)/sg13g2.map -rd seal=$(PECTOLITE_BUILD)/seal_ring.gds -rd output=$@ > $(LOGS)/gds_merge.log 2>&1
	tail -1 $(LOGS)/gds_merge.log

$(PECTOLITE_BUILD)/final.gds: $(PECTOLITE_BUILD)/merged.gds flow/metal_fill.py
	klayout -zz -r flow/metal_fill.py -rd input=$< -rd output=$@ -rd threads=$(LAYOUT_THREADS) > $(LOGS)/metal_fill.log 2>&1
	grep -E 'density' $(LOGS)/metal_fill.log

# HAND-OFF VIEWS

VIEWS = $(PECTOLITE_BUILD)/views
VIEW_CORNERS = slow typ fast
VIEW_MODES = func mbist shift capture

DESIGN_VIEWS = $(addprefix $(VIEWS)/pectolite_chip,.lef .v _pg.v)

views: $(DESIGN_VIEWS) $(VIEWS)/pectolite_chip.gds \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/pectolite_chip_$(corner).lib $(VIEWS)/pectolite_chip_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/pectolite_chip_$(mode).sdc)

# The finishing run writes the database and the netlist together with the DEF.
$(PECTOLITE_BUILD)/final.odb $(PECTOLITE_BUILD)/final.v: $(PECTOLITE_BUILD)/final.def ;

$(DESIGN_VIEWS) &: $(PECTOLITE_BUILD)/final.odb flow/handoff.tcl flow/views.tcl
	$(STAGE) HANDOFF_CORNER=design $(LAYPNR) -log $(LOGS)/views_design.log flow/handoff.tcl > /dev/null

$(VIEWS)/pectolite_chip_%.lib $(VIEWS)/pectolite_chip_%.spef: $(PECTOLITE_BUILD)/final.odb flow/handoff.tcl flow/views.tcl $(wildcard constraints/*.sdc)
	$(STAGE) $(EXTRACT) HANDOFF_CORNER=$* $(LAYPNR) -log $(LOGS)/views_$*.log flow/handoff.tcl > /dev/null

$(VIEWS)/pectolite_chip_%.sdc: $(PECTOLITE_BUILD)/final.odb flow/handoff_mode.tcl flow/views.tcl $(wildcard constraints/*.sdc)
	$(STAGE) HANDOFF_MODE=$* $(LAYPNR) -log $(LOGS)/views_$*.log flow/handoff_mode.tcl > /dev/null

$(VIEWS)/pectolite_chip.gds: $(PECTOLITE_BUILD)/final.gds
	mkdir -p $(@D)
	cp $< $@

# Hold between the tester's clocks in scan shift and capture, for the
# integration notes (Test, Tester timing): one run a mode and corner on the
# hand-off parasitics, each pair of clocks with its worst path.
TESTER_HOLD = $(PECTOLITE_BUILD)/tester_hold.txt

tester-hold: $(TESTER_HOLD)
	sort -k8 -g $< | head -3

$(TESTER_HOLD): $(PECTOLITE_BUILD)/final.odb flow/tester_hold.tcl flow/views.tcl $(wildcard constraints/*.sdc) \
		$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/pectolite_chip_$(corner).spef)
	rm -f $@.tmp
	for mode in shift capture; do for corner in $(VIEW_CORNERS); do \
		$(STAGE) TESTER_HOLD_MODE=$$mode TESTER_HOLD_CORNER=$$corner $(LAYPNR) \
			-log $(LOGS)/tester_hold_$${mode}_$$corner.log flow/tester_hold.tcl > /dev/null || exit 1; \
		grep '^tester_hold ' $(LOGS)/tester_hold_$${mode}_$$corner.log >> $@.tmp || exit 1; \
	done; done
	mv $@.tmp $@

# FLOORPLAN CHECK

check-floorplan: $(PECTOLITE_BUILD)/6_place.odb
	python3 scripts/check_floorplan.py --def $(PECTOLITE_BUILD)/6_place.def --settings flow/settings.tcl --spares flow/spares.csv

check-floorplan-bad: $(PECTOLITE_BUILD)/6_place.odb
	sed -f tests/cases/floorplan_flipped_macro/edit.sed $(PECTOLITE_BUILD)/6_place.def > $(PECTOLITE_BUILD)/flipped_macro.def
	! python3 scripts/check_floorplan.py --def $(PECTOLITE_BUILD)/flipped_macro.def --settings flow/settings.tcl --spares flow/spares.csv \
		> $(PECTOLITE_BUILD)/flipped_macro.txt
	grep -F -f tests/cases/floorplan_flipped_macro/expected.txt $(PECTOLITE_BUILD)/flipped_macro.txt
