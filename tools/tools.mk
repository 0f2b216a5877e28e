# SETTINGS

PECTOLITE_BUILD ?= build/pectolite
RTL_LIST ?= $(PECTOLITE_BUILD)/rtl.f
NETLIST ?= $(PECTOLITE_BUILD)/synth.v
LAYOUT_THREADS ?= 8

LAYPNR = laypnr -exit -no_splash -threads $(LAYOUT_THREADS)
PICTURE = QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit
STAGE = DESIGN_DIR=$(PECTOLITE_BUILD) NETLIST=$(NETLIST)
LOGS = $(PECTOLITE_BUILD)/logs

.PHONY: synth floorplan place check-floorplan check-floorplan-bad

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

$(PECTOLITE_BUILD)/1_floorplan.odb: $(NETLIST) flow/floorplan.tcl flow/settings.tcl flow/bond_pad.lef $(wildcard constraints/*.sdc)
	mkdir -p $(LOGS)
	$(STAGE) $(LAYPNR) -log $(LOGS)/1_floorplan.log flow/floorplan.tcl > /dev/null

$(PECTOLITE_BUILD)/2_pads.odb: $(PECTOLITE_BUILD)/1_floorplan.odb flow/pads.tcl
	$(STAGE) $(LAYPNR) -log $(LOGS)/2_pads.log flow/pads.tcl > /dev/null

$(PECTOLITE_BUILD)/3_macros.odb: $(PECTOLITE_BUILD)/2_pads.odb flow/macros.tcl
	$(STAGE) $(LAYPNR) -log $(LOGS)/3_macros.log flow/macros.tcl > /dev/null

$(PECTOLITE_BUILD)/4_scan.odb: $(PECTOLITE_BUILD)/3_macros.odb flow/scan_swap.tcl
	$(STAGE) $(LAYPNR) -log $(LOGS)/4_scan.log flow/scan_swap.tcl > /dev/null

$(PECTOLITE_BUILD)/5_grid.odb: $(PECTOLITE_BUILD)/4_scan.odb flow/pdn.tcl
	$(STAGE) $(LAYPNR) -log $(LOGS)/5_grid.log flow/pdn.tcl > /dev/null

# PLACEMENT

place: $(PECTOLITE_BUILD)/6_place_timing.rpt $(PECTOLITE_BUILD)/6_place.png

$(PECTOLITE_BUILD)/6_place.odb: $(PECTOLITE_BUILD)/5_grid.odb flow/place.tcl
	$(STAGE) $(LAYPNR) -log $(LOGS)/6_place.log flow/place.tcl > /dev/null

$(PECTOLITE_BUILD)/6_place_timing.rpt: $(PECTOLITE_BUILD)/6_place.odb flow/report.tcl
	$(STAGE) REPORT_STAGE=6_place $(LAYPNR) -log $(LOGS)/6_report.log flow/report.tcl > /dev/null
	cat $@

$(PECTOLITE_BUILD)/6_place.png: $(PECTOLITE_BUILD)/6_place.odb flow/picture.tcl
	$(STAGE) PICTURE_STAGE=6_place $(PICTURE) flow/picture.tcl > $(LOGS)/6_picture.log 2>&1

# FLOORPLAN CHECK

check-floorplan: $(PECTOLITE_BUILD)/6_place.odb
	python3 scripts/check_floorplan.py --def $(PECTOLITE_BUILD)/6_place.def --settings flow/settings.tcl

check-floorplan-bad: $(PECTOLITE_BUILD)/6_place.odb
	sed -f tests/cases/floorplan_flipped_macro/edit.sed $(PECTOLITE_BUILD)/6_place.def > $(PECTOLITE_BUILD)/flipped_macro.def
	! python3 scripts/check_floorplan.py --def $(PECTOLITE_BUILD)/flipped_macro.def --settings flow/settings.tcl \
		> $(PECTOLITE_BUILD)/flipped_macro.txt
	grep -F -f tests/cases/floorplan_flipped_macro/expected.txt $(PECTOLITE_BUILD)/flipped_macro.txt
