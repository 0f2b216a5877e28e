# Pectolite-DIG build. Every target runs from the project root and writes to build/.

SIGNOFF ?= signoff
CONFIG = signoff/pectolite.toml
MBIST_CONFIG = signoff/pectolite_mbist.toml
PLACED_DEF = build/pectolite/6_place.def

include tools/tools.mk
-include scripts/pad_list.mk
-include tools/checks.mk
-include tools/metrics.mk
-include tools/gatesim.mk
-include tools/area_plan.mk
-include tools/bench.mk

.PHONY: all layout picture test model cases cases-check ci ci-flow ci-layout ci-checks early own-checks own-checks-bad \
	equiv-checks signoff signoff-quick clean

all: place

layout: gds

# VERIFICATION

test: model cases-check
	$(SIGNOFF) run $(CONFIG) $(if $(TEST_CORES),-j $(TEST_CORES)) --only lock,design,bench,coverage,mutants \
		--out build/signoff_test

model:
	python3 model/pectolite_model.py --self-check

cases:
	python3 model/make_cases.py

# The committed vectors must be what the generator writes today.
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	python3 model/make_cases.py --output build/cases
	diff -r -x README.rst -x 'floorplan_*' -x 'placed_*' -x 'reset_x_*' -x 'hold_share_*' -x 'utilization_*' \
		-x 'scan_*' -x 'clock_insertion_*' -x 'mbist_netlist_*' -x 'pad_list_*' -x 'area_breakdown_*' -x 'area_units_*' -x 'mbist_clock_*' -x 'tracker*' -x 'capture_*' -x 'lockstep_*' -x 'clock_gate_groups_*' \
		-x 'preset_offset_*' -x host -x '*_fault' -x 'reg_file_*' tests/cases build/cases
	python3 model/make_tracker_cases.py --output build/cases/tracker
	diff -r tests/cases/tracker build/cases/tracker
	python3 model/make_host_cases.py --output build/cases/host
	diff -r tests/cases/host build/cases/host

# OWN CHECKS ON THE FINAL LAYOUT

# What sign-off does not measure: the four-state reset simulation, hold buffer
# share, utilization, scan chains, clock insertion, scan shift and MBIST on the
# final netlist. Each also runs on a bad input that it must fail.
own-checks: mutant-proofs reset-x reset-x-final mbist-clock metrics scan-shift mbist-netlist pad-list-check area-breakdown \
	scan-quiet-rtl mbist-test-mode scan-quiet mbist-after-scan tracker-cases lockstep capture-faults \
	clock-gate-groups shift-quiet-proof preset-offset preset-offset-netlist settings-frame settings-frame-netlist \
	report-copy report-copy-netlist mbist-handshake mbist-handshake-netlist register-read

own-checks-bad: reset-x-bad mbist-clock-bad hold-share-bad utilization-bad scan-chains-bad clock-insertion-bad \
	scan-shift-bad mbist-netlist-bad pad-list-bad area-breakdown-bad \
	scan-quiet-rtl-bad mbist-test-mode-bad scan-quiet-bad mbist-after-scan-bad tracker-cases-bad lockstep-bad \
	capture-faults-bad clock-gate-groups-bad shift-quiet-proof-bad mutant-proofs-bad preset-offset-bad \
	settings-frame-bad report-copy-bad mbist-handshake-bad register-read-bad

# The final netlist against the RTL in capture and in normal operation, each
# with its bad input. They take minutes each, so only make signoff runs them.
equiv-checks: equiv-test-mode equiv-test-mode-bad equiv-normal equiv-normal-bad

# MUTANT PROOFS

# Two of the six surviving mutants are proved equal to the RTL at their
# unit's outputs (runs/mutants_2_1.rst). Each proof has a bad input that the
# same miter must fail.
MUTANT_PROOF = yosys -q -c tests/mutants/prove.tcl --

.PHONY: mutant-proofs mutant-proofs-bad

mutant-proofs:
	$(MUTANT_PROOF) mbist tests/mutants/mbist_clock_enable_high.patch build/mutant_proofs/mbist_clock_enable_high
	$(MUTANT_PROOF) position_unit tests/mutants/position_peak_pen_match.patch build/mutant_proofs/position_peak_pen_match

# A crash is no catch: the bad input must end in a counterexample.
mutant-proofs-bad:
	mkdir -p build/mutant_proofs
	! $(MUTANT_PROOF) mbist tests/mutants/mbist_start_not_clocked.patch build/mutant_proofs/mbist_start_not_clocked \
		> build/mutant_proofs/mbist_start_not_clocked.log 2>&1
	grep -E 'Output 0 of miter .* was asserted in frame' build/mutant_proofs/mbist_start_not_clocked.log

# SCAN ENABLE SETTLING

# scan_en's latest arrival at its loads and its worst slack against the 20 ns
# bound of capture, on the whole sign-off's netlist and parasitics. The bad
# input holds scan_en in capture, so no path leaves the pad.
SCAN_EN_SIGNOFF = build/signoff_full
SCAN_EN_RUN = SCAN_EN_NETLIST=$(SCAN_EN_SIGNOFF)/layout/final.v timeout 900 sta -no_splash -exit scripts/scan_en_settling.tcl

.PHONY: scan-en-settling scan-en-settling-bad

scan-en-settling:
	mkdir -p build/scan_en
	SCAN_EN_SPEF=$(SCAN_EN_SIGNOFF)/parasitics/slow_1p08V_125C.spef SCAN_EN_SDC=constraints/capture.sdc SCAN_EN_CORNER=slow \
		$(SCAN_EN_RUN) > build/scan_en/slow.log 2>&1 || { tail -5 build/scan_en/slow.log; exit 1; }
	SCAN_EN_SPEF=$(SCAN_EN_SIGNOFF)/parasitics/fast_1p32V_m40C.spef SCAN_EN_SDC=constraints/capture.sdc SCAN_EN_CORNER=fast \
		$(SCAN_EN_RUN) > build/scan_en/fast.log 2>&1 || { tail -5 build/scan_en/fast.log; exit 1; }
	grep -h '^scan_en ' build/scan_en/slow.log build/scan_en/fast.log

scan-en-settling-bad:
	mkdir -p build/scan_en
	sed -f tests/cases/scan_en_settling_held/edit.sed constraints/capture.sdc > build/scan_en/held.sdc
	! SCAN_EN_SPEF=$(SCAN_EN_SIGNOFF)/parasitics/slow_1p08V_125C.spef SCAN_EN_SDC=build/scan_en/held.sdc SCAN_EN_CORNER=slow \
		$(SCAN_EN_RUN) > build/scan_en/held.log 2>&1
	grep -F -f tests/cases/scan_en_settling_held/expected.txt build/scan_en/held.log

# CONTINUOUS INTEGRATION

# .ci/run runs make test beside the flow, and the checks of ci-flow and
# ci-layout two at a time once the layout is built. TEST_CORES and EARLY_CORES
# cap the sign-off runs' cores, and sign-off chooses for itself when unset.
ci: test ci-flow ci-layout

ci-flow: place check-placed equiv early check-floorplan check-floorplan-bad check-placed-bad

ci-layout: route finish own-checks own-checks-bad

# The checks of both, once the layout is built, with the two longest queued
# first. Without the wait, make queues the short checks while it looks at the
# trial core side and then starts them ahead of the long ones.
ci-checks: $(PLACED).v .WAIT equiv capture-faults ci-flow ci-layout

early: $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) $(if $(EARLY_CORES),-j $(EARLY_CORES)) --early $(PLACED_DEF) --out build/signoff_early

# Each pair writes the same file, so the second waits for the first.
scan-shift-bad: | scan-shift
mbist-test-mode-bad: | scan-quiet-rtl-bad

# SIGN-OFF

signoff-quick: finish
	$(SIGNOFF) run $(CONFIG) --only slack,electrical --out build/signoff_quick

# The whole sign-off and the MBIST power run go beside the own checks and the
# equivalence runs. Each branch writes its log to build/logs, and the target
# fails if any step fails. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_LOGS = build/logs

signoff: route gds
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	( branch=0; \
	  $(SIGNOFF) run $(CONFIG) --out build/signoff_full $(SIGNOFF_ARGS) || branch=1; \
	  $(MAKE) scan-en-settling scan-en-settling-bad || branch=1; \
	  $(SIGNOFF) run $(MBIST_CONFIG) --only power,ir --out build/signoff_mbist || branch=1; \
	  echo "sign-off branch: $$([ $$branch -eq 0 ] && echo passed || echo failed)"; \
	  exit $$branch ) > $(SIGNOFF_LOGS)/signoff_runs.log 2>&1 & runs=$$!; \
	( branch=0; \
	  $(MAKE) own-checks own-checks-bad || branch=1; \
	  $(MAKE) equiv-checks || branch=1; \
	  echo "own-check branch: $$([ $$branch -eq 0 ] && echo passed || echo failed)"; \
	  exit $$branch ) > $(SIGNOFF_LOGS)/own_checks.log 2>&1 & checks=$$!; \
	wait $$runs || status=1; \
	wait $$checks || status=1; \
	cat $(SIGNOFF_LOGS)/signoff_runs.log $(SIGNOFF_LOGS)/own_checks.log; \
	echo "make signoff: $$([ $$status -eq 0 ] && echo passed || echo failed)"; \
	exit $$status

clean:
	rm -rf build/*

# PICTURE

# doc/layout.png is generated here from the final layout.
picture: finish
	DESIGN_DIR=build/pectolite PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/picture.tcl > build/pectolite/logs/final_picture.log 2>&1
	convert build/pectolite/final.png -resize 480x480 doc/layout.png
