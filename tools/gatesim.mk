# SETTINGS

FINAL_NETLIST ?= $(PECTOLITE_BUILD)/final.v
SCAN_CHAINS ?= $(PECTOLITE_BUILD)/scan_chains.txt
GATESIM = $(PECTOLITE_BUILD)/gatesim
GATESIM_TIMEOUT ?= 900

# The pad ring's corner and filler cells have no project model, so the kit's
# pad models are read as a library, which only fills in what the project's
# pad models leave out.
GATE_MODELS = $(filter-out %/sg13g2_io.v,$(KIT_MODELS)) $(wildcard tb/pad_models/*.sv) flow/bond_pad.v
GATE_LIBRARY = -v $(KIT)/sg13g2_io/verilog/sg13g2_io.v
SCAN_BENCH = tb/gate/scan_shift_tb.sv tb/gate/sram_macro_stubs.sv $(GATE_MODELS)
MBIST_BENCH = tb/gate/mbist_tap_tb.sv tb/jtag_host.sv $(SRAM_MODELS) $(GATE_MODELS)

# Poppy exits 1 on $error. A good run must also print the bench's final PASS
# line and a bad run its expected message, so that a crash or a timeout
# (exit 124) never passes.
GATE_RUN = timeout $(GATESIM_TIMEOUT) $(POPPY) $(GATE_LIBRARY)

.PHONY: scan-shift scan-shift-bad mbist-netlist mbist-netlist-bad

# SCAN SHIFT

# The chain table is made again on every run, so that it always belongs to
# the netlist that the run reads.
CHAIN_TABLE = python3 scripts/scan_chain_table.py $(SCAN_CHAINS) $(GATESIM)/scan_chain_table.svh \
	--netlist $(FINAL_NETLIST)

scan-shift: $(FINAL_NETLIST) $(SCAN_CHAINS) scripts/scan_chain_table.py $(SCAN_BENCH)
	mkdir -p $(GATESIM) $(LOGS)
	$(CHAIN_TABLE)
	start=$$(date +%s); \
		$(GATE_RUN) --top scan_shift_tb +incdir+$(GATESIM) $(SCAN_BENCH) $(FINAL_NETLIST) \
		> $(LOGS)/scan_shift.log 2>&1; status=$$?; \
		grep -E '(PASS|FAIL)' $(LOGS)/scan_shift.log; \
		echo "scan-shift: exit $$status after $$(( $$(date +%s) - start )) s"; [ $$status -eq 0 ]
	grep -q '^PASS scan_shift' $(LOGS)/scan_shift.log
	! grep -q 'FAIL' $(LOGS)/scan_shift.log

scan-shift-bad: $(FINAL_NETLIST) $(SCAN_CHAINS) scripts/scan_chain_table.py $(SCAN_BENCH) tests/cases/scan_broken_chain/edit.py
	mkdir -p $(GATESIM) $(LOGS)
	$(CHAIN_TABLE) > /dev/null
	python3 tests/cases/scan_broken_chain/edit.py $(FINAL_NETLIST) $(SCAN_CHAINS) $(GATESIM)/broken_chain.v
	! cmp -s $(FINAL_NETLIST) $(GATESIM)/broken_chain.v
	$(GATE_RUN) --top scan_shift_tb +incdir+$(GATESIM) $(SCAN_BENCH) $(GATESIM)/broken_chain.v \
		> $(LOGS)/scan_shift_broken.log 2>&1; status=$$?; \
		grep -E '(PASS|FAIL)' $(LOGS)/scan_shift_broken.log; \
		echo "scan-shift-bad: exit $$status"; [ $$status -eq 1 ]
	grep -F -f tests/cases/scan_broken_chain/expected.txt $(LOGS)/scan_shift_broken.log

# MBIST THROUGH THE TAP

mbist-netlist: $(FINAL_NETLIST) $(MBIST_BENCH)
	mkdir -p $(LOGS)
	start=$$(date +%s); \
		$(GATE_RUN) --top mbist_tap_tb $(MBIST_BENCH) $(FINAL_NETLIST) > $(LOGS)/mbist_netlist.log 2>&1; \
		status=$$?; grep -E '(PASS|FAIL|FIGURE)' $(LOGS)/mbist_netlist.log; \
		echo "mbist-netlist: exit $$status after $$(( $$(date +%s) - start )) s"; [ $$status -eq 0 ]
	grep -q '^PASS mbist_tap' $(LOGS)/mbist_netlist.log
	! grep -q 'FAIL' $(LOGS)/mbist_netlist.log

# One stuck cell per macro type. The bench must see exactly that macro fail
# at the stuck address, so a good bad-input run ends in the bench's PASS line.
MBIST_STUCK_CASES = $(notdir $(patsubst %/plusargs.txt,%,$(wildcard tests/cases/mbist_netlist_stuck*/plusargs.txt)))

.PHONY: $(MBIST_STUCK_CASES)

mbist-netlist-bad: $(MBIST_STUCK_CASES)

$(MBIST_STUCK_CASES): %: tests/cases/%/plusargs.txt tests/cases/%/expected.txt $(FINAL_NETLIST) $(MBIST_BENCH)
	mkdir -p $(LOGS)
	$(GATE_RUN) --top mbist_tap_tb $(MBIST_BENCH) $(FINAL_NETLIST) $$(cat tests/cases/$@/plusargs.txt) \
		> $(LOGS)/$@.log 2>&1; status=$$?; \
		grep -E '(NOTE|FAIL|FIGURE|fails MBIST|^PASS mbist_tap)' $(LOGS)/$@.log; \
		echo "$@: exit $$status"; [ $$status -eq 0 ]
	while read -r line; do grep -qF "$$line" $(LOGS)/$@.log || { echo "$@: missing '$$line'"; exit 1; }; \
		done < tests/cases/$@/expected.txt
	grep -q '^PASS mbist_tap' $(LOGS)/$@.log
	! grep -q 'FAIL' $(LOGS)/$@.log
