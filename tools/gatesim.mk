# SETTINGS

FINAL_NETLIST ?= $(PECTOLITE_BUILD)/final.v
SCAN_CHAINS ?= $(PECTOLITE_BUILD)/scan_chains.txt
GATESIM = $(PECTOLITE_BUILD)/gatesim
GATESIM_TIMEOUT ?= 900
SCAN_ASSERTION = tests/cases/scan_assertion
MBIST_ASSERTION = tests/cases/mbist_netlist_assertion

# The pad ring's corner and filler cells have no project model, so the kit's
# pad models are read as a library, which only fills in what the project's
# pad models leave out.
GATE_MODELS = $(filter-out %/sg13g2_io.v,$(KIT_MODELS)) $(wildcard tb/pad_models/*.sv) flow/bond_pad.v
GATE_LIBRARY = -v $(KIT)/sg13g2_io/verilog/sg13g2_io.v
SCAN_BENCH = tb/gate/scan_shift_tb.sv tb/gate/sram_macro_stubs.sv $(GATE_MODELS)
MBIST_BENCH = tb/gate/mbist_tap_tb.sv tb/jtag_host.sv $(SRAM_MODELS) $(GATE_MODELS)

# Poppy exits 1 on $error. A good run must also print the bench's final PASS
# line and no ERROR: line, and a bad run its expected message, so that a
# crash, a timeout (exit 124) or a failed assertion never passes.
GATE_RUN = timeout $(GATESIM_TIMEOUT) $(POPPY) $(GATE_LIBRARY)

.PHONY: scan-shift scan-shift-bad mbist-netlist mbist-netlist-bad scan-quiet scan-quiet-bad mbist-after-scan \
	mbist-after-scan-bad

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
	! grep -q '^ERROR:' $(LOGS)/scan_shift.log

scan-shift-bad: $(FINAL_NETLIST) $(SCAN_CHAINS) scripts/scan_chain_table.py $(SCAN_BENCH) tests/cases/scan_broken_chain/edit.py \
		$(SCAN_ASSERTION)/checker.sv
	mkdir -p $(GATESIM) $(LOGS)
	$(CHAIN_TABLE) > /dev/null
	python3 tests/cases/scan_broken_chain/edit.py $(FINAL_NETLIST) $(SCAN_CHAINS) $(GATESIM)/broken_chain.v
	! cmp -s $(FINAL_NETLIST) $(GATESIM)/broken_chain.v
	$(GATE_RUN) --top scan_shift_tb +incdir+$(GATESIM) $(SCAN_BENCH) $(GATESIM)/broken_chain.v \
		> $(LOGS)/scan_shift_broken.log 2>&1; status=$$?; \
		grep -E '(PASS|FAIL)' $(LOGS)/scan_shift_broken.log; \
		echo "scan-shift-bad: exit $$status"; [ $$status -eq 1 ]
	grep -F -f tests/cases/scan_broken_chain/expected.txt $(LOGS)/scan_shift_broken.log
	$(call assertion_probe,scan-shift,scan_shift,^PASS scan_shift,$(SCAN_ASSERTION),$(SCAN_ASSERTION)/checker.sv)

# SCAN QUIET

# With test_mode high no macro enable pin may move in shift or capture.
# FINAL_NETLIST and SCAN_CHAINS name the netlist under test. The bad input is
# the placed and stitched netlist of a copy of the project whose SRAM wrappers
# take test_mode tied low, so that the pins follow the chains as in release
# 1.0.1, and its run must fail.
UNGATED = $(PECTOLITE_BUILD)/ungated
UNGATED_SRC = $(UNGATED)/src
RELEASE_NETLIST ?= $(UNGATED)/6_place.v
RELEASE_SCAN_CHAINS ?= $(UNGATED)/scan_chains.txt
UNGATED_INPUTS = $(shell git ls-files rtl flow constraints tools scripts tb design.json Makefile 2>/dev/null)

.PHONY: ungated-netlist

ungated-netlist: $(RELEASE_NETLIST)

$(UNGATED)/src.stamp: $(UNGATED_INPUTS) tests/cases/scan_quiet_ungated/edit.sed
	rm -rf $(UNGATED_SRC) $@
	mkdir -p $(UNGATED_SRC)/build
	git ls-files -z rtl flow constraints tools scripts tb tests design.json Makefile | tar --null -T - -cf - | tar -xf - -C $(UNGATED_SRC)
	sed -f tests/cases/scan_quiet_ungated/edit.sed rtl/pectolite_core.sv > $(UNGATED_SRC)/rtl/pectolite_core.sv
	! cmp -s rtl/pectolite_core.sv $(UNGATED_SRC)/rtl/pectolite_core.sv
	touch $@

$(UNGATED)/6_place.v $(UNGATED)/scan_chains.txt &: $(UNGATED)/src.stamp
	mkdir -p $(LOGS)
	$(MAKE) -C $(UNGATED_SRC) PECTOLITE_BUILD=$(abspath $(UNGATED)) LAYOUT_THREADS=$(CHECK_THREADS) \
		$(abspath $(UNGATED))/6_place.v > $(LOGS)/ungated_netlist.log 2>&1 || { tail -20 $(LOGS)/ungated_netlist.log; exit 1; }
SCAN_QUIET_BENCH = tb/gate/scan_quiet_tb.sv tb/gate/sram_macro_stubs.sv $(GATE_MODELS)
SCAN_QUIET_LINES = '^(PASS|FAIL)|^macro enable|^  macro'

scan-quiet: $(FINAL_NETLIST) $(SCAN_CHAINS) scripts/scan_chain_table.py $(SCAN_QUIET_BENCH)
	mkdir -p $(GATESIM)/scan_quiet $(LOGS)
	python3 scripts/scan_chain_table.py $(SCAN_CHAINS) $(GATESIM)/scan_quiet/scan_chain_table.svh \
		--netlist $(FINAL_NETLIST) > /dev/null
	start=$$(date +%s); \
		$(GATE_RUN) --top scan_quiet_tb +incdir+$(GATESIM)/scan_quiet $(SCAN_QUIET_BENCH) $(FINAL_NETLIST) \
		> $(LOGS)/scan_quiet.log 2>&1; status=$$?; \
		grep -E $(SCAN_QUIET_LINES) $(LOGS)/scan_quiet.log; \
		echo "scan-quiet: exit $$status after $$(( $$(date +%s) - start )) s"; [ $$status -eq 0 ]
	grep -q '^PASS scan_quiet' $(LOGS)/scan_quiet.log
	! grep -q 'FAIL' $(LOGS)/scan_quiet.log
	! grep -q '^ERROR:' $(LOGS)/scan_quiet.log

scan-quiet-bad: $(RELEASE_NETLIST) $(RELEASE_SCAN_CHAINS) scripts/scan_chain_table.py $(SCAN_QUIET_BENCH) \
		tests/cases/scan_quiet_release/expected.txt $(FINAL_NETLIST) $(SCAN_CHAINS) $(SCAN_ASSERTION)/checker.sv
	mkdir -p $(GATESIM)/scan_quiet_release $(LOGS)
	python3 scripts/scan_chain_table.py $(RELEASE_SCAN_CHAINS) $(GATESIM)/scan_quiet_release/scan_chain_table.svh \
		--netlist $(RELEASE_NETLIST) > /dev/null
	$(GATE_RUN) --top scan_quiet_tb +incdir+$(GATESIM)/scan_quiet_release $(SCAN_QUIET_BENCH) $(RELEASE_NETLIST) \
		> $(LOGS)/scan_quiet_release.log 2>&1; status=$$?; \
		grep -E $(SCAN_QUIET_LINES) $(LOGS)/scan_quiet_release.log; \
		echo "scan-quiet-bad: exit $$status"; [ $$status -eq 1 ]
	grep -F -f tests/cases/scan_quiet_release/expected.txt $(LOGS)/scan_quiet_release.log
	$(call assertion_probe,scan-quiet,scan_quiet,^PASS scan_quiet,$(SCAN_ASSERTION),$(SCAN_ASSERTION)/checker.sv)

# MBIST THROUGH THE TAP

mbist-netlist: $(FINAL_NETLIST) $(MBIST_BENCH)
	mkdir -p $(LOGS)
	start=$$(date +%s); \
		$(GATE_RUN) --top mbist_tap_tb $(MBIST_BENCH) $(FINAL_NETLIST) > $(LOGS)/mbist_netlist.log 2>&1; \
		status=$$?; grep -E '(PASS|FAIL|FIGURE)' $(LOGS)/mbist_netlist.log; \
		echo "mbist-netlist: exit $$status after $$(( $$(date +%s) - start )) s"; [ $$status -eq 0 ]
	grep -q '^PASS mbist_tap' $(LOGS)/mbist_netlist.log
	! grep -q 'FAIL' $(LOGS)/mbist_netlist.log
	! grep -q '^ERROR:' $(LOGS)/mbist_netlist.log

# MBIST AFTER SCAN

# Random chain data, the scan exit in reset, then MBIST through the TAP. The
# SRAM models also report any enable around a change of BIST_EN, which the
# ungated netlist shows in the scan phase, so it is the bad input here too.
MBIST_SCAN_BENCH = tb/gate/mbist_after_scan_tb.sv tb/jtag_host.sv $(SRAM_MODELS) $(GATE_MODELS)

mbist-after-scan: $(FINAL_NETLIST) $(SCAN_CHAINS) scripts/scan_chain_table.py $(MBIST_SCAN_BENCH)
	mkdir -p $(GATESIM)/mbist_after_scan $(LOGS)
	python3 scripts/scan_chain_table.py $(SCAN_CHAINS) $(GATESIM)/mbist_after_scan/scan_chain_table.svh \
		--netlist $(FINAL_NETLIST) > /dev/null
	start=$$(date +%s); \
		$(GATE_RUN) --top mbist_after_scan_tb +incdir+$(GATESIM)/mbist_after_scan $(MBIST_SCAN_BENCH) $(FINAL_NETLIST) \
		> $(LOGS)/mbist_after_scan.log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL|FIGURE)' $(LOGS)/mbist_after_scan.log; \
		echo "SRAM model reports: $$(grep -c '^BENCH FAIL' $(LOGS)/mbist_after_scan.log)"; \
		echo "mbist-after-scan: exit $$status after $$(( $$(date +%s) - start )) s"; [ $$status -eq 0 ]
	grep -q '^PASS mbist_after_scan' $(LOGS)/mbist_after_scan.log
	! grep -q 'FAIL' $(LOGS)/mbist_after_scan.log
	! grep -q '^ERROR:' $(LOGS)/mbist_after_scan.log

mbist-after-scan-bad: $(RELEASE_NETLIST) $(RELEASE_SCAN_CHAINS) scripts/scan_chain_table.py $(MBIST_SCAN_BENCH) \
		tests/cases/scan_quiet_release/expected_mbist.txt $(FINAL_NETLIST) $(SCAN_CHAINS) $(SCAN_ASSERTION)/checker.sv
	mkdir -p $(GATESIM)/mbist_after_scan_release $(LOGS)
	python3 scripts/scan_chain_table.py $(RELEASE_SCAN_CHAINS) $(GATESIM)/mbist_after_scan_release/scan_chain_table.svh \
		--netlist $(RELEASE_NETLIST) > /dev/null
	$(GATE_RUN) --top mbist_after_scan_tb +incdir+$(GATESIM)/mbist_after_scan_release $(MBIST_SCAN_BENCH) \
		$(RELEASE_NETLIST) > $(LOGS)/mbist_after_scan_release.log 2>&1; status=$$?; \
		grep -E '^(PASS mbist|FAIL|FIGURE)' $(LOGS)/mbist_after_scan_release.log; \
		echo "SRAM model reports: $$(grep -c '^BENCH FAIL' $(LOGS)/mbist_after_scan_release.log)"; \
		echo "mbist-after-scan-bad: exit $$status"; [ $$status -eq 0 ]
	grep -m 3 -F -f tests/cases/scan_quiet_release/expected_mbist.txt $(LOGS)/mbist_after_scan_release.log
	$(call assertion_probe,mbist-after-scan,mbist_after_scan,^PASS mbist_after_scan,$(SCAN_ASSERTION),$(SCAN_ASSERTION)/checker.sv)

# One stuck cell per macro type. The bench must see exactly that macro fail
# at the stuck address, so a good bad-input run ends in the bench's PASS line.
# The failed assertion's bad input runs on the netlist run and on one stuck
# case.
MBIST_STUCK_CASES = $(notdir $(patsubst %/plusargs.txt,%,$(wildcard tests/cases/mbist_netlist_stuck*/plusargs.txt)))

.PHONY: $(MBIST_STUCK_CASES)

mbist-netlist-bad: $(MBIST_STUCK_CASES) $(MBIST_ASSERTION)/checker.sv
	$(call assertion_probe,mbist-netlist,mbist_netlist,^PASS mbist_tap,$(MBIST_ASSERTION),$(MBIST_ASSERTION)/checker.sv)
	$(call assertion_probe,mbist_netlist_stuck,mbist_netlist_stuck,^PASS mbist_tap,$(MBIST_ASSERTION),$(MBIST_ASSERTION)/checker.sv)

$(MBIST_STUCK_CASES): %: tests/cases/%/plusargs.txt tests/cases/%/expected.txt $(FINAL_NETLIST) $(MBIST_BENCH)
	mkdir -p $(LOGS)
	start=$$(date +%s); \
		$(GATE_RUN) --top mbist_tap_tb $(MBIST_BENCH) $(FINAL_NETLIST) $$(cat tests/cases/$@/plusargs.txt) \
		> $(LOGS)/$@.log 2>&1; status=$$?; \
		grep -E '(NOTE|FAIL|FIGURE|fails MBIST|^PASS mbist_tap)' $(LOGS)/$@.log; \
		echo "$@: exit $$status after $$(( $$(date +%s) - start )) s"; [ $$status -eq 0 ]
	while read -r line; do grep -qF "$$line" $(LOGS)/$@.log || { echo "$@: missing '$$line'"; exit 1; }; \
		done < tests/cases/$@/expected.txt
	grep -q '^PASS mbist_tap' $(LOGS)/$@.log
	! grep -q 'FAIL' $(LOGS)/$@.log
	! grep -q '^ERROR:' $(LOGS)/$@.log

# LATCH ARRAY CAPTURE

# Each listed fault is forced on a latch array's enable or select net during
# the capture cycles of its own pattern, and the chains must unload a known
# bit that differs from the good machine's. The bad input lists a fault whose
# pattern has too few captures to write a word and read it back.
CAPTURE_FAULTS ?= $(wildcard tests/capture/*.txt)
CAPTURE_BENCH = tb/gate/capture_fault_tb.sv tb/gate/sram_macro_stubs.sv $(GATE_MODELS)
CAPTURE_LINES = '^(DETECTED|UNDETECTED|PASS|FAIL|capture_faults)'
CAPTURE_TIMEOUT ?= 2400

.PHONY: capture-faults capture-faults-bad

define capture_run
	mkdir -p $(GATESIM)/$(2) $(LOGS)
	python3 scripts/capture_faults.py $(SCAN_CHAINS) $(FINAL_NETLIST) $(GATESIM)/$(2)/capture_faults.svh $(1) \
		> $(LOGS)/$(2).log
	cat $(LOGS)/$(2).log
	start=$$(date +%s); \
		timeout $(CAPTURE_TIMEOUT) $(POPPY) $(GATE_LIBRARY) --top capture_fault_tb +incdir+$(GATESIM)/$(2) \
		$(CAPTURE_BENCH) $(FINAL_NETLIST) \
		>> $(LOGS)/$(2).log 2>&1; status=$$?; \
		grep -E $(CAPTURE_LINES) $(LOGS)/$(2).log; \
		echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s"; echo $$status > $(GATESIM)/$(2)/status
endef

capture-faults: $(FINAL_NETLIST) $(SCAN_CHAINS) scripts/capture_faults.py $(CAPTURE_FAULTS) $(CAPTURE_BENCH)
	$(call capture_run,$(CAPTURE_FAULTS),capture_faults)
	[ "$$(cat $(GATESIM)/capture_faults/status)" -eq 0 ]
	grep -q '^PASS capture_faults' $(LOGS)/capture_faults.log
	! grep -qE '^(UNDETECTED|FAIL|ERROR:)' $(LOGS)/capture_faults.log

# The failed assertion's bad input runs with the 22 lane faults alone, which
# take well under a minute.
CAPTURE_PROBE_FAULTS = tests/capture/mac_lanes.txt

capture-faults-bad: $(FINAL_NETLIST) $(SCAN_CHAINS) scripts/capture_faults.py $(CAPTURE_BENCH) \
		tests/cases/capture_one_cycle/faults.txt tests/cases/capture_one_cycle/expected.txt \
		$(CAPTURE_PROBE_FAULTS) $(SCAN_ASSERTION)/checker.sv
	$(call capture_run,tests/cases/capture_one_cycle/faults.txt,capture_one_cycle)
	[ "$$(cat $(GATESIM)/capture_one_cycle/status)" -eq 1 ]
	grep -F -f tests/cases/capture_one_cycle/expected.txt $(LOGS)/capture_one_cycle.log
	$(call assertion_probe,capture-faults,capture_faults,^PASS capture_faults,$(SCAN_ASSERTION),$(SCAN_ASSERTION)/checker.sv,CAPTURE_FAULTS=$(CAPTURE_PROBE_FAULTS))
