# AREA BY UNIT

# The RTL is synthesized once more with every module kept, and the netlist is
# broken down by unit against the flat netlist of synth.

AREA_UNITS = $(PECTOLITE_BUILD)/area_units
AREA_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
AREA_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
AREA_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(AREA_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach macro,$(AREA_MACROS),$(AREA_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) \
	flow/bond_pad.lib
AREA_ARGS = $(foreach lib,$(AREA_LIBERTY),--liberty $(lib)) \
	--fold 'sync_bit=sync and reset wrappers' --fold 'reset_sync=sync and reset wrappers' \
	--fold 'clock_gate=clock gates' \
	--detail u_core/u_mat --detail u_core/u_pos --detail u_core/u_trk --detail 'u_core/u_dec/g_lane[0].u_lane'

# Cells and area from the FLOW-040 note of a synthesis log
AREA_NOTE = sed -n 's/.*FLOW-040\] \([0-9]*\) cells, [0-9]* of them registers, area \([0-9.]*\);.*/\1 \2/p'

.PHONY: area-units area-units-bad

area-units: $(AREA_UNITS)/area_units.rst

$(AREA_UNITS)/synth_units.v: $(RTL_LIST) tools/synth_units.tcl $(wildcard constraints/*.sdc) $(shell cat $(RTL_LIST) 2>/dev/null)
	mkdir -p $(@D)
	gatesyn tools/synth_units.tcl $(RTL_LIST) $@ $(@D) > $(@D)/synth_units.log 2>&1
	grep -E 'FLOW-040|PROOF-001' $(@D)/synth_units.log

# The flat reference has no clock gates, as the kept build. The gates' saving
# is the difference between it and the flat netlist of synth.
$(AREA_UNITS)/synth_flat.v: $(RTL_LIST) tools/synth.tcl $(wildcard constraints/*.sdc) $(shell cat $(RTL_LIST) 2>/dev/null)
	mkdir -p $(AREA_UNITS)/flat
	gatesyn tools/synth.tcl $(RTL_LIST) $@ $(AREA_UNITS)/flat off > $(AREA_UNITS)/synth_flat.log 2>&1
	grep -E 'FLOW-040|PROOF-001' $(AREA_UNITS)/synth_flat.log

$(AREA_UNITS)/area_units.rst: $(AREA_UNITS)/synth_units.v $(AREA_UNITS)/synth_flat.v $(NETLIST) scripts/area_units.py
	python3 scripts/area_units.py --netlist $< --total $$($(AREA_NOTE) $(AREA_UNITS)/synth_units.log) \
		--reference $(AREA_UNITS)/synth_flat.v --reference-total $$($(AREA_NOTE) $(AREA_UNITS)/synth_flat.log) \
		$(AREA_ARGS) \
		--csv $(AREA_UNITS)/area_units.csv --groups $(AREA_UNITS)/enable_groups.csv \
		--arrays $(AREA_UNITS)/arrays.csv --rst $@
	echo "flat cells and area without clock gates: $$($(AREA_NOTE) $(AREA_UNITS)/synth_flat.log)," \
		"with: $$($(AREA_NOTE) $(LOGS)/synth.log)"

# The same breakdown of a copy of the netlist with one cell that no Liberty
# file holds must stop.
area-units-bad: $(AREA_UNITS)/synth_units.v tests/cases/area_units_unknown_cell/edit.sed
	sed -f tests/cases/area_units_unknown_cell/edit.sed $< > $(AREA_UNITS)/unknown_cell.v
	! python3 scripts/area_units.py --netlist $(AREA_UNITS)/unknown_cell.v $(AREA_ARGS) \
		--csv $(AREA_UNITS)/unknown_cell.csv --rst $(AREA_UNITS)/unknown_cell.rst > $(AREA_UNITS)/unknown_cell.txt
	cat $(AREA_UNITS)/unknown_cell.txt
	grep -F -f tests/cases/area_units_unknown_cell/expected.txt $(AREA_UNITS)/unknown_cell.txt

# CLOCK GATE GROUPS

# Every clock gate that synthesis adds must sit on core_clk in a group of
# eight bits or more. The list is committed as runs/clock_gate_groups.csv. The
# bad input moves all but two registers of one group to the ungated clock.
.PHONY: clock-gate-groups clock-gate-groups-bad

clock-gate-groups: $(NETLIST) scripts/clock_gate_groups.py
	python3 scripts/clock_gate_groups.py $(NETLIST) --csv $(PECTOLITE_BUILD)/clock_gate_groups.csv
	diff -I '^# Generated' runs/clock_gate_groups.csv $(PECTOLITE_BUILD)/clock_gate_groups.csv

clock-gate-groups-bad: $(NETLIST) scripts/clock_gate_groups.py tests/cases/clock_gate_groups_small/edit.py
	python3 tests/cases/clock_gate_groups_small/edit.py $(NETLIST) $(PECTOLITE_BUILD)/clock_gate_groups_small.v
	! python3 scripts/clock_gate_groups.py $(PECTOLITE_BUILD)/clock_gate_groups_small.v \
		--csv $(PECTOLITE_BUILD)/clock_gate_groups_small.csv > $(PECTOLITE_BUILD)/clock_gate_groups_small.txt
	grep -F -f tests/cases/clock_gate_groups_small/expected.txt $(PECTOLITE_BUILD)/clock_gate_groups_small.txt
