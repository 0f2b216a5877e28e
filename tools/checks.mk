# SETTINGS

CHECK_THREADS ?= 4
PLACED_STAGE ?= 6_place
TEST ?= workload
SEED ?= 1

CHECK_LAYPNR = laypnr -exit -no_splash -threads $(CHECK_THREADS)
POPPY = poppy sim --seed $(SEED) -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $(SIM_PROBE)
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_io/verilog/sg13g2_io.v
CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PAD_LIB = $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
MACROS = $(filter RM_IHPSG13_%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'))
MACRO_LIBS = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_MODELS = $(wildcard tb/sram_models/*.sv)
EQUIV = $(PECTOLITE_BUILD)/equiv

.PHONY: mbist-clock mbist-clock-bad equiv check-placed check-placed-bad reset-x reset-x-rtl reset-x-netlist \
	reset-x-final reset-x-bad sim \
	scan-quiet-rtl scan-quiet-rtl-bad mbist-test-mode mbist-test-mode-bad

# PLACED NETLIST

PLACED = $(PECTOLITE_BUILD)/$(PLACED_STAGE)

$(PLACED).v: $(PLACED).odb flow/write_netlist.tcl
	$(STAGE) NETLIST_STAGE=$(PLACED_STAGE) $(CHECK_LAYPNR) -log $(LOGS)/$(PLACED_STAGE)_netlist.log flow/write_netlist.tcl > /dev/null

# EQUIVALENCE

# eqcheck refuses inputs in its own folder and paths through links, so it runs
# in the real folder with everything it reads copied one folder below.
# The pad cells are read as logic from a copy of their Liberty without the pad
# attributes, because as pads they become boxes and the scan_en and test_mode
# constants never reach the core. The bond pad's pin is read as an input, as
# in its model, since the reader takes an inout on an input port for a second
# driver. The bond pads carry no logic and sit on a port net in one netlist
# and on the net behind an assign in the other, which the checker refuses to
# pair, so both compared copies leave them out. Scan data pins left open before stitching
# are tied low in the compared copy, which scan_en at 0 makes unobservable.
equiv: $(PLACED).v $(NETLIST) tools/equiv.yaml scripts/tie_open_scan_inputs.py
	rm -rf $(EQUIV)
	mkdir -p $(EQUIV)/in
	sed -e 's/direction : inout/direction : input/' flow/bond_pad.lib > $(EQUIV)/in/bond_pad.lib
	gatesyn ref --top pectolite_chip --threads $(CHECK_THREADS) --three-state \
		--lib $(CELL_LIB) --lib $(PAD_LIB) --lib $(EQUIV)/in/bond_pad.lib $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
		-o $(EQUIV)/in/ref.v --findings $(EQUIV)/in/ref.findings \
		$$(cat $(RTL_LIST)) > $(LOGS)/equiv_ref.log 2>&1
	perl -0pi -e 's/\n\s*pectolite_bond_pad\s+\S+\s*\([^;]*?\);//g' $(EQUIV)/in/ref.v
	python3 scripts/tie_open_scan_inputs.py $(PLACED).v $(EQUIV)/in/net_tied.v
	perl -0p -e 's/\n\s*pectolite_bond_pad\s+\S+\s*\([^;]*?\);//g' $(EQUIV)/in/net_tied.v > $(EQUIV)/in/net.v
	cp -r $(PECTOLITE_BUILD)/synth_stages $(EQUIV)/in/stages
	cp $(CELL_LIB) $(MACRO_LIBS) $(EQUIV)/in/
	sed -e '/pad_cell *:/d' -e '/is_pad *:/d' $(PAD_LIB) > $(EQUIV)/in/pads.lib
	cp tools/equiv.yaml $(EQUIV)/job.yaml
	cd $$(realpath $(EQUIV)) || exit 5; \
		start=$$(date +%s); \
		timeout 3900 eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		grep -E 'Verdict' run.log; \
		echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; \
		exit $$status

# PLACED DESIGN CHECKS

PLACED_CHECK = $(STAGE) CHECK_SDC=constraints/func.sdc CHECK_SPARES=flow/spares.csv $(CHECK_LAYPNR) flow/check_placed.tcl

check-placed: $(PLACED).odb flow/check_placed.tcl flow/spare_cells.tcl flow/spares.csv
	rm -f $(PLACED)_checks.rpt
	CHECK_DESIGN=$(PLACED).odb CHECK_REPORT=$(PLACED)_checks.rpt \
		$(PLACED_CHECK) > $(LOGS)/$(PLACED_STAGE)_checks.log 2>&1; \
		status=$$?; grep -E '^(FAIL|PASS)' $(LOGS)/$(PLACED_STAGE)_checks.log; exit $$status

check-placed-bad: $(PLACED).odb flow/check_placed.tcl flow/spare_cells.tcl flow/spares.csv
	sed -f tests/cases/placed_missing_port/edit.sed constraints/func.sdc > $(PECTOLITE_BUILD)/missing_port.sdc
	! CHECK_DESIGN=$(PLACED).odb CHECK_REPORT=$(PECTOLITE_BUILD)/missing_port.rpt \
		$(STAGE) CHECK_SDC=$(PECTOLITE_BUILD)/missing_port.sdc CHECK_SPARES=flow/spares.csv $(CHECK_LAYPNR) flow/check_placed.tcl \
		> $(PECTOLITE_BUILD)/missing_port.txt 2>&1
	grep -F -f tests/cases/placed_missing_port/expected.txt $(PECTOLITE_BUILD)/missing_port.txt
	sed -f tests/cases/placed_off_grid_macro/edit.sed $(PLACED).def > $(PECTOLITE_BUILD)/off_grid_macro.def
	! CHECK_DESIGN=$(PECTOLITE_BUILD)/off_grid_macro.def CHECK_REPORT=$(PECTOLITE_BUILD)/off_grid_macro.rpt \
		$(PLACED_CHECK) > $(PECTOLITE_BUILD)/off_grid_macro.txt 2>&1
	grep -F -f tests/cases/placed_off_grid_macro/expected.txt $(PECTOLITE_BUILD)/off_grid_macro.txt
	sed -f tests/cases/placed_band_without_spares/edit.sed $(PLACED).def > $(PECTOLITE_BUILD)/band_without_spares.def
	! cmp -s $(PLACED).def $(PECTOLITE_BUILD)/band_without_spares.def
	! CHECK_DESIGN=$(PECTOLITE_BUILD)/band_without_spares.def CHECK_REPORT=$(PECTOLITE_BUILD)/band_without_spares.rpt \
		$(PLACED_CHECK) > $(PECTOLITE_BUILD)/band_without_spares.txt 2>&1
	grep -F -f tests/cases/placed_band_without_spares/expected.txt $(PECTOLITE_BUILD)/band_without_spares.txt

# FAILED ASSERTIONS

# The simulator reports a failed concurrent assertion on an ERROR: line, and
# has exited 0 with the bench's pass line after one, so every run here also
# fails on that line. Each -bad target runs its good targets once more on a
# bad input whose assertion fails while the bench passes, with --error-exit 0
# so that only the error line can fail the run, and that run must fail.
SIM_PROBE ?=
PROBE = $(PECTOLITE_BUILD)/assertion_probe

# $(1) the target, $(2) its log, $(3) the bench's pass line, $(4) the case
# folder, $(5) the bad input's sources, $(6) more settings
define assertion_probe
	rm -rf $(PROBE)/$(1) && mkdir -p $(PROBE)/$(1)
	! $(MAKE) --no-print-directory $(1) LOGS=$(PROBE)/$(1) GATESIM=$(PROBE)/$(1)/gatesim \
		SIM_PROBE='--error-exit 0 $(5)' $(6) > $(PROBE)/$(1)/make.log 2>&1
	grep -q ': exit 0 after ' $(PROBE)/$(1)/make.log
	grep -q '$(3)' $(PROBE)/$(1)/$(2).log
	grep -A1 '^ERROR:' $(PROBE)/$(1)/$(2).log | grep -q -F -f $(4)/expected.txt
	echo "$(1) on $(notdir $(4)): failed, simulator exit 0, $$(grep -c '^ERROR:' $(PROBE)/$(1)/$(2).log) error lines"
endef

# RESET SIMULATION

# Poppy exits 1 on $error, and the bench ends on a PASS or FAIL line.
RESET_BENCH = tb/reset_x_tb.sv $(SRAM_MODELS) flow/bond_pad.v $(KIT_MODELS)
RESET_ASSERTION = tests/cases/reset_x_assertion

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl: $(RTL_LIST) tb/reset_x_tb.sv
	mkdir -p $(LOGS)
	start=$$(date +%s); \
		$(POPPY) --top reset_x_tb $(RESET_BENCH) $$(cat $(RTL_LIST)) > $(LOGS)/reset_x_rtl.log 2>&1; \
		status=$$?; echo "RTL: $$(tail -1 $(LOGS)/reset_x_rtl.log)"; \
		echo "reset-x-rtl: exit $$status after $$(( $$(date +%s) - start )) s"; [ $$status -eq 0 ]
	grep -q '^PASS reset_x' $(LOGS)/reset_x_rtl.log
	! grep -q '^ERROR:' $(LOGS)/reset_x_rtl.log

reset-x-netlist: $(NETLIST) tb/reset_x_tb.sv
	mkdir -p $(LOGS)
	start=$$(date +%s); \
		$(POPPY) --top reset_x_tb $(RESET_BENCH) $(NETLIST) > $(LOGS)/reset_x_netlist.log 2>&1; \
		status=$$?; echo "netlist: $$(tail -1 $(LOGS)/reset_x_netlist.log)"; \
		echo "reset-x-netlist: exit $$status after $$(( $$(date +%s) - start )) s"; [ $$status -eq 0 ]
	grep -q '^PASS reset_x' $(LOGS)/reset_x_netlist.log
	! grep -q '^ERROR:' $(LOGS)/reset_x_netlist.log

# The same four-state run on the routed netlist, with its scan, tie and
# lockup cells.
reset-x-final: $(PECTOLITE_BUILD)/final.v tb/reset_x_tb.sv
	mkdir -p $(LOGS)
	start=$$(date +%s); \
		$(POPPY) --top reset_x_tb $(RESET_BENCH) $(PECTOLITE_BUILD)/final.v > $(LOGS)/reset_x_final.log 2>&1; \
		status=$$?; echo "final netlist: $$(tail -1 $(LOGS)/reset_x_final.log)"; \
		echo "reset-x-final: exit $$status after $$(( $$(date +%s) - start )) s"; [ $$status -eq 0 ]
	grep -q '^PASS reset_x' $(LOGS)/reset_x_final.log
	! grep -q '^ERROR:' $(LOGS)/reset_x_final.log

reset-x-bad: $(RTL_LIST) $(NETLIST) $(PECTOLITE_BUILD)/final.v tb/reset_x_tb.sv $(RESET_ASSERTION)/checker.sv
	mkdir -p $(LOGS)
	sed -f tests/cases/reset_x_untied_flop/edit.sed $(NETLIST) > $(PECTOLITE_BUILD)/untied_flop.v
	! cmp -s $(NETLIST) $(PECTOLITE_BUILD)/untied_flop.v
	! $(POPPY) --top reset_x_tb $(RESET_BENCH) $(PECTOLITE_BUILD)/untied_flop.v > $(LOGS)/reset_x_untied.log 2>&1
	grep -F -f tests/cases/reset_x_untied_flop/expected.txt $(LOGS)/reset_x_untied.log
	$(call assertion_probe,reset-x-rtl,reset_x_rtl,^PASS reset_x,$(RESET_ASSERTION),$(RESET_ASSERTION)/checker.sv)
	$(call assertion_probe,reset-x-netlist,reset_x_netlist,^PASS reset_x,$(RESET_ASSERTION),$(RESET_ASSERTION)/checker.sv)
	$(call assertion_probe,reset-x-final,reset_x_final,^PASS reset_x,$(RESET_ASSERTION),$(RESET_ASSERTION)/checker.sv)

# MBIST CLOCK

# The gated MBIST clock must stay still while MBIST is idle; the bad input
# ties its enable high in a copy of the RTL. The assertion's bad input is a
# copy of the 256x32 wrapper whose settled check fails at every BIST write.
MBIST_CLOCK_BENCH = tb/mbist_clock_tb.sv tb/jtag_host.sv $(SRAM_MODELS) flow/bond_pad.v $(KIT_MODELS)
MBIST_CLOCK_COPY = $(PECTOLITE_BUILD)/mbist_clock_always
MBIST_CLOCK_ASSERTION = tests/cases/mbist_clock_assertion
MBIST_CLOCK_ASSERTION_COPY = $(PECTOLITE_BUILD)/mbist_clock_assertion

mbist-clock: $(RTL_LIST) $(MBIST_CLOCK_BENCH)
	mkdir -p $(LOGS)
	start=$$(date +%s); \
		$(POPPY) --top mbist_clock_tb $(MBIST_CLOCK_BENCH) $$(cat $(RTL_LIST)) > $(LOGS)/mbist_clock.log 2>&1; \
		status=$$?; tail -1 $(LOGS)/mbist_clock.log; \
		echo "mbist-clock: exit $$status after $$(( $$(date +%s) - start )) s"; [ $$status -eq 0 ]
	grep -q '^BENCH PASS' $(LOGS)/mbist_clock.log
	! grep -q '^ERROR:' $(LOGS)/mbist_clock.log

mbist-clock-bad: $(RTL_LIST) $(MBIST_CLOCK_BENCH) tests/cases/mbist_clock_always/edit.sed $(MBIST_CLOCK_ASSERTION)/edit.sed
	mkdir -p $(MBIST_CLOCK_COPY) $(MBIST_CLOCK_ASSERTION_COPY) $(LOGS)
	sed -f tests/cases/mbist_clock_always/edit.sed rtl/mbist.sv > $(MBIST_CLOCK_COPY)/mbist.sv
	! cmp -s rtl/mbist.sv $(MBIST_CLOCK_COPY)/mbist.sv
	! $(POPPY) --top mbist_clock_tb $(MBIST_CLOCK_BENCH) \
		$$(sed 's#^rtl/mbist.sv$$#$(MBIST_CLOCK_COPY)/mbist.sv#' $(RTL_LIST)) > $(LOGS)/mbist_clock_always.log 2>&1
	grep -F -f tests/cases/mbist_clock_always/expected.txt $(LOGS)/mbist_clock_always.log
	sed -f $(MBIST_CLOCK_ASSERTION)/edit.sed rtl/sram_256x32.sv > $(MBIST_CLOCK_ASSERTION_COPY)/sram_256x32.sv
	! cmp -s rtl/sram_256x32.sv $(MBIST_CLOCK_ASSERTION_COPY)/sram_256x32.sv
	sed 's#^rtl/sram_256x32.sv$$#$(MBIST_CLOCK_ASSERTION_COPY)/sram_256x32.sv#' $(RTL_LIST) \
		> $(MBIST_CLOCK_ASSERTION_COPY)/rtl.f
	$(call assertion_probe,mbist-clock,mbist_clock,^BENCH PASS,$(MBIST_CLOCK_ASSERTION),,RTL_LIST=$(MBIST_CLOCK_ASSERTION_COPY)/rtl.f)

# SCAN QUIET ON THE RTL

# Random MBIST, port and wrapper contents in test_mode must leave every
# macro's enable pins still. The bad input ties the wrappers' test_mode low
# in a copy of the core, which leaves the pins ungated as in release 1.0.1.
SCAN_QUIET_RTL_BENCH = tb/scan_quiet_rtl_tb.sv tb/jtag_host.sv $(SRAM_MODELS) flow/bond_pad.v $(KIT_MODELS)
SCAN_QUIET_COPY = $(PECTOLITE_BUILD)/scan_quiet_ungated

scan-quiet-rtl: $(RTL_LIST) $(SCAN_QUIET_RTL_BENCH)
	mkdir -p $(LOGS)
	start=$$(date +%s); \
		$(POPPY) --top scan_quiet_rtl_tb $(SCAN_QUIET_RTL_BENCH) $$(cat $(RTL_LIST)) > $(LOGS)/scan_quiet_rtl.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|FIGURE|ERROR)|macro pin edges|^  macro' $(LOGS)/scan_quiet_rtl.log; \
		echo "scan-quiet-rtl: exit $$status after $$(( $$(date +%s) - start )) s"; [ $$status -eq 0 ]
	grep -q '^PASS scan_quiet_rtl' $(LOGS)/scan_quiet_rtl.log
	! grep -q 'FAIL' $(LOGS)/scan_quiet_rtl.log
	! grep -q '^ERROR:' $(LOGS)/scan_quiet_rtl.log

scan-quiet-rtl-bad: $(RTL_LIST) $(SCAN_QUIET_RTL_BENCH) tests/cases/scan_quiet_ungated/edit.sed
	mkdir -p $(SCAN_QUIET_COPY) $(LOGS)
	sed -f tests/cases/scan_quiet_ungated/edit.sed rtl/pectolite_core.sv > $(SCAN_QUIET_COPY)/pectolite_core.sv
	! cmp -s rtl/pectolite_core.sv $(SCAN_QUIET_COPY)/pectolite_core.sv
	! $(POPPY) --top scan_quiet_rtl_tb $(SCAN_QUIET_RTL_BENCH) \
		$$(sed 's#^rtl/pectolite_core.sv$$#$(SCAN_QUIET_COPY)/pectolite_core.sv#' $(RTL_LIST)) \
		> $(LOGS)/scan_quiet_ungated.log 2>&1
	grep -E '^(PASS|FAIL)|macro pin edges|^  macro' $(LOGS)/scan_quiet_ungated.log
	grep -F -f tests/cases/scan_quiet_ungated/expected.txt $(LOGS)/scan_quiet_ungated.log

# BENCH

BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ifeq ($(strip $(BENCH_FILES)),)
BENCH_FILES = $(wildcard tb/*.sv)
endif

# The bench reports through BENCH PASS and BENCH FAIL lines and exits 0 either way.
sim: $(RTL_LIST)
	mkdir -p $(LOGS)
	$(POPPY) --top pectolite_tb +test=$(TEST) $(BENCH_FILES) $(filter-out $(BENCH_FILES),$(SRAM_MODELS)) \
		$$(cat $(RTL_LIST)) flow/bond_pad.v $(KIT_MODELS) \
		> $(LOGS)/sim_$(TEST).log 2>&1; \
		status=$$?; grep -E '^(BENCH|FIGURE|ERROR)' $(LOGS)/sim_$(TEST).log; [ $$status -eq 0 ]
	grep -q '^BENCH PASS' $(LOGS)/sim_$(TEST).log
	! grep -q '^BENCH FAIL' $(LOGS)/sim_$(TEST).log
	! grep -q '^ERROR:' $(LOGS)/sim_$(TEST).log

# The bench run test=test_mode: MBIST after a scan phase, a run started
# with test_mode high that fails every macro at address 0, and a run with
# test_mode low. With the wrappers' test_mode tied low the macros pass the
# second run, which the bench must report.
TEST_MODE_BENCH = $(BENCH_FILES) $(filter-out $(BENCH_FILES),$(SRAM_MODELS)) flow/bond_pad.v $(KIT_MODELS)

mbist-test-mode: $(RTL_LIST) $(TEST_MODE_BENCH)
	mkdir -p $(LOGS)
	start=$$(date +%s); \
		$(POPPY) --top pectolite_tb +test=test_mode $(TEST_MODE_BENCH) $$(cat $(RTL_LIST)) > $(LOGS)/mbist_test_mode.log 2>&1; \
		status=$$?; grep -E '^(BENCH|FIGURE|ERROR|NOTE.*MBIST)' $(LOGS)/mbist_test_mode.log; \
		echo "mbist-test-mode: exit $$status after $$(( $$(date +%s) - start )) s"; [ $$status -eq 0 ]
	grep -q '^BENCH PASS' $(LOGS)/mbist_test_mode.log
	! grep -q '^BENCH FAIL' $(LOGS)/mbist_test_mode.log
	! grep -q '^ERROR:' $(LOGS)/mbist_test_mode.log

mbist-test-mode-bad: $(RTL_LIST) $(TEST_MODE_BENCH) tests/cases/scan_quiet_ungated/edit.sed
	mkdir -p $(SCAN_QUIET_COPY) $(LOGS)
	sed -f tests/cases/scan_quiet_ungated/edit.sed rtl/pectolite_core.sv > $(SCAN_QUIET_COPY)/pectolite_core.sv
	$(POPPY) --top pectolite_tb +test=test_mode $(TEST_MODE_BENCH) \
		$$(sed 's#^rtl/pectolite_core.sv$$#$(SCAN_QUIET_COPY)/pectolite_core.sv#' $(RTL_LIST)) \
		> $(LOGS)/mbist_test_mode_ungated.log 2>&1; \
		status=$$?; grep -E '^(BENCH|NOTE.*MBIST)' $(LOGS)/mbist_test_mode_ungated.log; [ $$status -eq 0 ]
	! grep -q '^BENCH PASS' $(LOGS)/mbist_test_mode_ungated.log
	grep -F -f tests/cases/scan_quiet_ungated/expected_test_mode.txt $(LOGS)/mbist_test_mode_ungated.log

# TRACKER CASES

# Resets in traffic and pens at the ends of the axis, against the model's
# vectors in tests/cases/tracker. Each bad input is an edit of the tracker in
# a copy, and the runs that it names must report the expected difference.
TRACKER_BENCH = tb/adc_source.sv tb/spi_host.sv tb/jtag_host.sv tb/tracker_tb.sv $(SRAM_MODELS) flow/bond_pad.v \
	$(KIT_MODELS)
TRACKER_RUNS = rst_n soft_reset peaks
TRACKER_BAD = $(notdir $(patsubst %/edit.sed,%,$(wildcard tests/cases/tracker_*/edit.sed)))
TRACKER_COPY = $(PECTOLITE_BUILD)/tracker_copy

.PHONY: tracker-cases tracker-cases-bad $(addprefix tracker-run-,$(TRACKER_RUNS)) $(TRACKER_BAD)

tracker-cases: $(addprefix tracker-run-,$(TRACKER_RUNS))

$(addprefix tracker-run-,$(TRACKER_RUNS)): tracker-run-%: $(RTL_LIST) $(TRACKER_BENCH)
	mkdir -p $(LOGS)
	$(POPPY) --top tracker_tb +test=$* $(TRACKER_BENCH) $$(cat $(RTL_LIST)) > $(LOGS)/tracker_$*.log 2>&1; \
		status=$$?; grep -E '^(BENCH|ERROR)' $(LOGS)/tracker_$*.log; [ $$status -eq 0 ]
	grep -q '^BENCH PASS' $(LOGS)/tracker_$*.log
	! grep -q '^BENCH FAIL' $(LOGS)/tracker_$*.log
	! grep -q '^ERROR:' $(LOGS)/tracker_$*.log

tracker-cases-bad: $(TRACKER_BAD)

$(TRACKER_BAD): %: tests/cases/%/edit.sed tests/cases/%/expected.txt tests/cases/%/runs.txt $(RTL_LIST) $(TRACKER_BENCH)
	mkdir -p $(TRACKER_COPY)/$@ $(LOGS)
	sed -f tests/cases/$@/edit.sed rtl/offset_tracker.sv > $(TRACKER_COPY)/$@/offset_tracker.sv
	! cmp -s rtl/offset_tracker.sv $(TRACKER_COPY)/$@/offset_tracker.sv
	for run in $$(cat tests/cases/$@/runs.txt); do \
		$(POPPY) --top tracker_tb +test=$$run $(TRACKER_BENCH) \
			$$(sed 's#^rtl/offset_tracker.sv$$#$(TRACKER_COPY)/$@/offset_tracker.sv#' $(RTL_LIST)) \
			> $(LOGS)/$@_$$run.log 2>&1; \
		grep -E '^BENCH' $(LOGS)/$@_$$run.log | head -3; \
		! grep -q '^BENCH PASS' $(LOGS)/$@_$$run.log || exit 1; \
		grep -q -F -f tests/cases/$@/expected.txt $(LOGS)/$@_$$run.log || exit 1; \
	done

# LOCKSTEP

# Each changed unit of release 2.0 runs beside its released form under random
# legal traffic, and every output is compared in every cycle. The released
# units are taken from the last commit before the derivative's RTL, renamed
# with _reference. Each bad input is an edit of one unit's new RTL that the
# run must see.
LOCKSTEP_REFERENCE = f784dcc
LOCKSTEP = $(PECTOLITE_BUILD)/lockstep
LOCKSTEP_UNITS = decorrelator position_unit offset_tracker matrix_unit
LOCKSTEP_KIT = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
LOCKSTEP_RTL_decorrelator = rtl/clock_gate.sv rtl/latch_array.sv rtl/mac_lane.sv rtl/decorrelator.sv
LOCKSTEP_RTL_position_unit = rtl/clock_gate.sv rtl/latch_array.sv rtl/divider.sv rtl/position_unit.sv
LOCKSTEP_RTL_offset_tracker = rtl/clock_gate.sv rtl/latch_array.sv rtl/offset_tracker.sv
LOCKSTEP_RTL_matrix_unit = rtl/clock_gate.sv rtl/latch_array.sv rtl/divider.sv rtl/matrix_unit.sv
LOCKSTEP_BAD = $(notdir $(patsubst %/edit.sed,%,$(wildcard tests/cases/lockstep_*/edit.sed)))

.PHONY: lockstep lockstep-bad $(addprefix lockstep-,$(LOCKSTEP_UNITS)) $(LOCKSTEP_BAD)

$(LOCKSTEP)/reference.sv:
	mkdir -p $(@D)
	git show $(LOCKSTEP_REFERENCE):rtl/mac_lane.sv | sed 's/^module mac_lane\b/module mac_lane_reference/' > $@.part
	git show $(LOCKSTEP_REFERENCE):rtl/decorrelator.sv | sed -e 's/^module decorrelator\b/module decorrelator_reference/' \
		-e 's/^\(\s*\)mac_lane u_lane/\1mac_lane_reference u_lane/' >> $@.part
	for unit in position_unit offset_tracker matrix_unit; do \
		git show $(LOCKSTEP_REFERENCE):rtl/$$unit.sv | sed "s/^module $$unit\b/module $${unit}_reference/" >> $@.part \
			|| exit 1; \
	done
	test $$(grep -c '^module .*_reference' $@.part) -eq 5
	mv $@.part $@

lockstep: $(addprefix lockstep-,$(LOCKSTEP_UNITS))

$(addprefix lockstep-,$(LOCKSTEP_UNITS)): lockstep-%: $(LOCKSTEP)/reference.sv tb/lockstep_%_tb.sv
	mkdir -p $(LOGS)
	$(POPPY) --top lockstep_$*_tb tb/lockstep_$*_tb.sv $(LOCKSTEP)/reference.sv $(LOCKSTEP_RTL_$*) $(LOCKSTEP_KIT) \
		> $(LOGS)/lockstep_$*.log 2>&1; status=$$?; grep -E '^(LOCKSTEP|ERROR)' $(LOGS)/lockstep_$*.log; \
		[ $$status -eq 0 ]
	grep -q '^LOCKSTEP PASS' $(LOGS)/lockstep_$*.log
	! grep -qE '^(LOCKSTEP FAIL|ERROR:)' $(LOGS)/lockstep_$*.log

lockstep-bad: $(LOCKSTEP_BAD)

$(LOCKSTEP_BAD): lockstep_%: $(LOCKSTEP)/reference.sv tests/cases/lockstep_%/edit.sed tests/cases/lockstep_%/file.txt \
		tests/cases/lockstep_%/expected.txt
	mkdir -p $(LOCKSTEP)/$@ $(LOGS)
	unit=$$(echo $* | sed 's/^\(decorrelator\|position_unit\|offset_tracker\|matrix_unit\)_.*/\1/'); \
		file=$$(cat tests/cases/$@/file.txt); copy=$(LOCKSTEP)/$@/$$(basename $$file); \
		sed -f tests/cases/$@/edit.sed $$file > $$copy; \
		! cmp -s $$file $$copy || { echo "$@: the edit changes nothing"; exit 1; }; \
		$(POPPY) --top lockstep_$${unit}_tb tb/lockstep_$${unit}_tb.sv $(LOCKSTEP)/reference.sv \
			$$(for f in $(LOCKSTEP_RTL_decorrelator) $(LOCKSTEP_RTL_position_unit) $(LOCKSTEP_RTL_offset_tracker) \
				$(LOCKSTEP_RTL_matrix_unit); do echo $$f; done | awk '!seen[$$0]++' | sed "s#^$$file\$$#$$copy#") \
			$(LOCKSTEP_KIT) > $(LOGS)/$@.log 2>&1; \
		grep -E '^(LOCKSTEP|ERROR)' $(LOGS)/$@.log | head -3
	grep -q -F -f tests/cases/$@/expected.txt $(LOGS)/$@.log

# EQUIVALENCE IN TEST MODE

# Sign-off compares the netlist with the RTL at test_mode = 0. This run
# compares the final netlist with the RTL at test_mode = 1 and scan_en = 0
# (capture), where the gated macro pins must be low in both. The chain ends
# that reach afe_ctrl[5:0] in test_mode exist only in the laid-out netlist,
# and the RTL's scan outputs are tied low, so those six pad inputs are tied
# low in both compared copies. The bad input is the ungated netlist, whose
# macro pins follow the registers in test_mode: it must be found not equal
# (exit 1) at a macro enable or BIST pin. No answer (exit 2) is no pass
# either way.
EQUIV_REF = $(PECTOLITE_BUILD)/equiv_ref
EQUIV_TEST_MODE = $(PECTOLITE_BUILD)/equiv_test_mode
EQUIV_NORMAL = $(PECTOLITE_BUILD)/equiv_normal
CHAIN_END_PADS = $(foreach bit,0 1 2 3 4 5,--instance u_pad_afe_ctrl_$(bit))
NO_BOND_PADS = perl -0p -e 's/\n\s*pectolite_bond_pad\s+\S+\s*\([^;]*?\);//g'
FINAL_NETLIST ?= $(PECTOLITE_BUILD)/final.v

.PHONY: equiv-test-mode equiv-test-mode-bad equiv-normal equiv-normal-bad

$(EQUIV_REF)/ref.v: $(RTL_LIST) scripts/tie_pad_inputs.py flow/bond_pad.lib
	rm -rf $(@D) && mkdir -p $(@D) $(LOGS)
	sed -e 's/direction : inout/direction : input/' flow/bond_pad.lib > $(@D)/bond_pad.lib
	gatesyn ref --top pectolite_chip --threads $(CHECK_THREADS) --three-state \
		--lib $(CELL_LIB) --lib $(PAD_LIB) --lib $(@D)/bond_pad.lib $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
		-o $(@D)/rtl.v --findings $(@D)/ref.findings $$(cat $(RTL_LIST)) > $(LOGS)/equiv_ref_test_mode.log 2>&1
	$(NO_BOND_PADS) $(@D)/rtl.v > $(@D)/rtl_no_bond.v
	python3 scripts/tie_pad_inputs.py $(@D)/rtl_no_bond.v $@.new $(CHAIN_END_PADS)
	cp $(@D)/rtl.v.boxes $@.boxes
	mv $@.new $@

# $(1) the candidate netlist, $(2) the run's folder
define equiv_test_mode_run
	rm -rf $(2) && mkdir -p $(2)/in
	cp $(EQUIV_REF)/ref.v $(EQUIV_REF)/ref.v.boxes $(EQUIV_REF)/bond_pad.lib $(2)/in/
	$(NO_BOND_PADS) $(1) > $(2)/in/net_no_bond.v
	python3 scripts/tie_pad_inputs.py $(2)/in/net_no_bond.v $(2)/in/net.v $(CHAIN_END_PADS)
	rm $(2)/in/net_no_bond.v
	cp -r $(PECTOLITE_BUILD)/synth_stages $(2)/in/stages
	cp $(CELL_LIB) $(MACRO_LIBS) $(2)/in/
	sed -e '/pad_cell *:/d' -e '/is_pad *:/d' $(PAD_LIB) > $(2)/in/pads.lib
	sed -e 's/^constants: {scan_en: 0, test_mode: 0}$$/constants: {scan_en: 0, test_mode: 1}/' tools/equiv.yaml > $(2)/job.yaml
	grep -qx 'constants: {scan_en: 0, test_mode: 1}' $(2)/job.yaml
endef

# $(1) the run's folder, $(2) what the line names
define equiv_job
	cd $$(realpath $(1)) || exit 5; \
		start=$$(date +%s); \
		timeout 3900 eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		grep -E 'Verdict' run.log; \
		echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s"
endef

equiv-test-mode: $(EQUIV_REF)/ref.v $(FINAL_NETLIST) tools/equiv.yaml
	$(call equiv_test_mode_run,$(FINAL_NETLIST),$(EQUIV_TEST_MODE))
	$(call equiv_job,$(EQUIV_TEST_MODE),equivalence in test_mode$(comma) final netlist); \
		exit $$status

# The ungated netlist is named here too, since gatesim.mk is read after this
# file and a prerequisite takes the name as the file is read.
RELEASE_NETLIST ?= $(PECTOLITE_BUILD)/ungated/6_place.v

equiv-test-mode-bad: $(EQUIV_REF)/ref.v $(RELEASE_NETLIST) tools/equiv.yaml
	$(call equiv_test_mode_run,$(RELEASE_NETLIST),$(EQUIV_TEST_MODE)_bad)
	$(call equiv_job,$(EQUIV_TEST_MODE)_bad,equivalence in test_mode$(comma) ungated netlist (1 expected)); \
		[ $$status -eq 1 ] && grep -E 'Found difference for PO: u_core\.u_sram_\w+\.u_macro\.A_(BIST_)?(EN|MEN|WEN|REN) ' run.log

# EQUIVALENCE IN NORMAL OPERATION

# Sign-off proves the final netlist equal to the synthesized netlist, and
# that to the RTL with some points on random runs. This run compares the
# final netlist with the RTL directly, at test_mode = 0 and scan_en = 0, with
# nothing tied. Its bad input is the final netlist with every input of the
# cell that drives T's A_WEN tied low, which must be found not equal (exit 1)
# at that pin.
BROKEN_PIN = u_core.u_sram_t.u_macro:A_WEN

# $(1) the candidate netlist, $(2) the run's folder
define equiv_normal_run
	rm -rf $(2) && mkdir -p $(2)/in
	cp $(EQUIV_REF)/rtl_no_bond.v $(2)/in/ref.v
	cp $(EQUIV_REF)/rtl.v.boxes $(2)/in/ref.v.boxes
	cp $(EQUIV_REF)/bond_pad.lib $(2)/in/
	$(NO_BOND_PADS) $(1) > $(2)/in/net.v
	cp -r $(PECTOLITE_BUILD)/synth_stages $(2)/in/stages
	cp $(CELL_LIB) $(MACRO_LIBS) $(2)/in/
	sed -e '/pad_cell *:/d' -e '/is_pad *:/d' $(PAD_LIB) > $(2)/in/pads.lib
	cp tools/equiv.yaml $(2)/job.yaml
	grep -qx 'constants: {scan_en: 0, test_mode: 0}' $(2)/job.yaml
endef

equiv-normal: $(EQUIV_REF)/ref.v $(FINAL_NETLIST) tools/equiv.yaml
	$(call equiv_normal_run,$(FINAL_NETLIST),$(EQUIV_NORMAL))
	$(call equiv_job,$(EQUIV_NORMAL),equivalence in normal operation$(comma) final netlist); \
		exit $$status

equiv-normal-bad: $(EQUIV_REF)/ref.v $(FINAL_NETLIST) tools/equiv.yaml scripts/tie_pad_inputs.py
	rm -rf $(EQUIV_NORMAL)_broken && mkdir -p $(EQUIV_NORMAL)_broken
	python3 scripts/tie_pad_inputs.py $(FINAL_NETLIST) $(EQUIV_NORMAL)_broken/final.v --driver-of $(BROKEN_PIN)
	$(call equiv_normal_run,$(EQUIV_NORMAL)_broken/final.v,$(EQUIV_NORMAL)_bad)
	$(call equiv_job,$(EQUIV_NORMAL)_bad,equivalence in normal operation$(comma) damaged netlist (1 expected)); \
		[ $$status -eq 1 ] && grep -E 'Found difference for PO: u_core\.u_sram_t\.u_macro\.A_WEN ' run.log

# MACRO PINS IN SHIFT

# In shift (test_mode = 1, scan_en = 1) the chains move, so the netlist
# cannot equal the RTL there. The reference of this run is a copy of the same
# netlist with the seven enable and BIST pins of every macro tied low, and
# both are compared register by register at those constants, so that every
# register starts free and only the pins' cones can differ. A pass proves
# each pin 0 from any register state. The bad input is the ungated netlist,
# which must be found not equal (exit 1) at such a pin. No answer (exit 2) or
# a time-out is no pass either way.
SHIFT_QUIET = $(PECTOLITE_BUILD)/shift_quiet
SRAM_WRAPPERS = a0 a1 a2 a3 a4 b0 b1 b2 b3 b4 m t
QUIET_PINS = A_MEN A_WEN A_REN A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN
QUIET_PIN_COUNT = $(words $(foreach wrapper,$(SRAM_WRAPPERS),$(QUIET_PINS)))

.PHONY: shift-quiet-proof shift-quiet-proof-bad

# $(1) the netlist, $(2) the run's folder
define shift_quiet_run
	rm -rf $(2) && mkdir -p $(2)/in
	test $$(grep -cE '^\s*RM_IHPSG13_\w+\s' $(1)) -eq $(words $(SRAM_WRAPPERS))
	$(NO_BOND_PADS) $(1) > $(2)/in/net.v
	python3 scripts/tie_pad_inputs.py $(2)/in/net.v $(2)/in/quiet.v $(addprefix --pin ,$(QUIET_PINS)) \
		$(foreach wrapper,$(SRAM_WRAPPERS),--instance u_core.u_sram_$(wrapper).u_macro) > $(2)/tied_pins.txt
	test $$(grep -c ' tied low$$' $(2)/tied_pins.txt) -eq $(QUIET_PIN_COUNT)
	cp $(CELL_LIB) $(MACRO_LIBS) $(2)/in/
	sed -e '/pad_cell *:/d' -e '/is_pad *:/d' $(PAD_LIB) > $(2)/in/pads.lib
	cp tools/shift_quiet.yaml $(2)/job.yaml
	grep -qx 'constants: {scan_en: 1, test_mode: 1}' $(2)/job.yaml
endef

shift-quiet-proof: $(FINAL_NETLIST) tools/shift_quiet.yaml scripts/tie_pad_inputs.py
	$(call shift_quiet_run,$(FINAL_NETLIST),$(SHIFT_QUIET))
	$(call equiv_job,$(SHIFT_QUIET),macro pins in shift$(comma) final netlist$(comma) $(QUIET_PIN_COUNT) pins); \
		[ $$status -eq 0 ] && grep -q 'constants: scan_en=1, test_mode=1' run.log

shift-quiet-proof-bad: $(RELEASE_NETLIST) tools/shift_quiet.yaml scripts/tie_pad_inputs.py
	$(call shift_quiet_run,$(RELEASE_NETLIST),$(SHIFT_QUIET)_bad)
	$(call equiv_job,$(SHIFT_QUIET)_bad,macro pins in shift$(comma) ungated netlist (1 expected)); \
		pins=$$(grep -cE 'Found difference for PO: u_core\.u_sram_\w+\.u_macro\.A_(BIST_)?(EN|MEN|WEN|REN) ' run.log); \
		echo "macro pins found not equal: $$pins"; [ $$status -eq 1 ] && [ $$pins -gt 0 ]
