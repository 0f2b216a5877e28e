# PAD LIST

PAD_DEF ?= $(PECTOLITE_BUILD)/final.def
PAD_NETLIST ?= $(PECTOLITE_BUILD)/final.v
PAD_CHAINS ?= $(PECTOLITE_BUILD)/scan_chains.txt
PAD_LIST = python3 scripts/pad_list.py --settings flow/settings.tcl --sdc constraints/func.sdc \
	--rtl rtl/pectolite_chip.sv --netlist $(PAD_NETLIST) --chains $(PAD_CHAINS)
WRONG_SIDE = $(PECTOLITE_BUILD)/pad_list_wrong_side

.PHONY: pad-list pad-list-bad pad-list-check

# The layout files are no prerequisites, so that a kept layout folder is
# listed as it stands and never rebuilt.
pad-list: scripts/pad_list.py scripts/check_floorplan.py flow/settings.tcl
	$(PAD_LIST) --def $(PAD_DEF) --output doc/pad_list.csv

pad-list-bad: scripts/pad_list.py tests/cases/pad_list_wrong_side/edit.py
	mkdir -p $(PECTOLITE_BUILD)
	rm -f $(WRONG_SIDE).csv
	python3 tests/cases/pad_list_wrong_side/edit.py $(PAD_DEF) $(WRONG_SIDE).def
	! $(PAD_LIST) --def $(WRONG_SIDE).def --output $(WRONG_SIDE).csv > $(WRONG_SIDE).txt
	cat $(WRONG_SIDE).txt
	grep -F -f tests/cases/pad_list_wrong_side/expected.txt $(WRONG_SIDE).txt
	test ! -e $(WRONG_SIDE).csv

# The committed pad list must be the one that the final layout gives.
pad-list-check: scripts/pad_list.py
	mkdir -p $(PECTOLITE_BUILD)
	$(PAD_LIST) --def $(PAD_DEF) --output $(PECTOLITE_BUILD)/pad_list.csv
	tail -n +2 doc/pad_list.csv > $(PECTOLITE_BUILD)/pad_list_committed.csv
	tail -n +2 $(PECTOLITE_BUILD)/pad_list.csv | diff $(PECTOLITE_BUILD)/pad_list_committed.csv -
