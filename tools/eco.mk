# SETTINGS

BASE_NETLIST ?= build/pectolite/final.v
ECO_NETLIST ?= build/eco/pectolite/final.v
ECO_LOGS = build/eco/logs
ECO_THREADS ?= 1
ECO_TIMEOUT ?= 1800
ECO_PRESET_RUNS = rst_n soft_reset mbist late_disable

# Runs go side by side under make -j, one thread each by default
ECO_POPPY = poppy sim --seed $(SEED) -nospecify --threads $(ECO_THREADS) --build-threads $(ECO_THREADS)
ECO_PRESET_BENCH = $(addprefix $(ECO_SRC)/tb/,adc_source.sv spi_host.sv jtag_host.sv preset_offset_tb.sv)
ECO_PRESET_TOP = --top preset_offset_tb +cases=$(ECO_SRC)/tests/cases
ECO_RTL_FILES = $$(python3 -c 'import json; print(" ".join("$(ECO_SRC)/" + f for f in json.load(open("$(ECO_SRC)/design.json"))["files"]))')
ECO_GATE_RUN = timeout $(ECO_TIMEOUT) $(ECO_POPPY) $(GATE_LIBRARY) $(ECO_PRESET_TOP) $(ECO_PRESET_BENCH) $(SRAM_MODELS) \
	$(GATE_MODELS)

# The base netlist must end each run in the bench's own line for a preset
# moved by the first two frames, with the run otherwise whole.
ECO_BASE_LINE = 'BENCH FAIL .*: the loop update of frame [01] moved [0-9]+ preset offsets'

.PHONY: eco-preset-rtl eco-preset-base eco-preset-eco

eco-preset-rtl: $(addprefix eco-preset-rtl-,$(ECO_PRESET_RUNS))
eco-preset-base: $(addprefix eco-preset-base-,$(ECO_PRESET_RUNS))
eco-preset-eco: $(addprefix eco-preset-eco-,$(ECO_PRESET_RUNS))

.PHONY: $(addprefix eco-preset-rtl-,$(ECO_PRESET_RUNS)) $(addprefix eco-preset-base-,$(ECO_PRESET_RUNS)) \
	$(addprefix eco-preset-eco-,$(ECO_PRESET_RUNS))

# A good run exits 0, ends in BENCH PASS and shows no BENCH FAIL and no
# failed assertion, which Poppy reports as ERROR: without changing its exit.
define eco_good_run
	grep -E '^(BENCH|ERROR)' $(1); grep '^BENCH' $(1) | tail -1 | grep -q '^BENCH PASS'
	! grep -qE '^(BENCH FAIL|ERROR:)' $(1)
endef

# PATCHED RTL

$(addprefix eco-preset-rtl-,$(ECO_PRESET_RUNS)): eco-preset-rtl-%: $(ECO_STAMP)
	mkdir -p $(ECO_LOGS)
	start=$$(date +%s); \
		timeout $(ECO_TIMEOUT) $(ECO_POPPY) $(ECO_PRESET_TOP) +test=$* $(ECO_PRESET_BENCH) $(SRAM_MODELS) \
		$(ECO_RTL_FILES) flow/bond_pad.v $(KIT_MODELS) > $(ECO_LOGS)/preset_rtl_$*.log 2>&1; status=$$?; \
		echo "$@: exit $$status after $$(( $$(date +%s) - start )) s"; [ $$status -eq 0 ]
	$(call eco_good_run,$(ECO_LOGS)/preset_rtl_$*.log)

# BASE NETLIST

$(addprefix eco-preset-base-,$(ECO_PRESET_RUNS)): eco-preset-base-%: $(ECO_STAMP) $(BASE_NETLIST)
	mkdir -p $(ECO_LOGS)
	start=$$(date +%s); \
		$(ECO_GATE_RUN) +test=$* $(BASE_NETLIST) > $(ECO_LOGS)/preset_base_$*.log 2>&1; status=$$?; \
		grep -E '^(BENCH|ERROR)' $(ECO_LOGS)/preset_base_$*.log | head -2; \
		echo "$@: exit $$status after $$(( $$(date +%s) - start )) s"; [ $$status -eq 0 ]
	grep -qE $(ECO_BASE_LINE) $(ECO_LOGS)/preset_base_$*.log
	grep '^BENCH' $(ECO_LOGS)/preset_base_$*.log | tail -1 | grep -qE '^BENCH FAIL [0-9]+ errors'
	! grep -qE '^ERROR:|watchdog' $(ECO_LOGS)/preset_base_$*.log

# ECO NETLIST

$(addprefix eco-preset-eco-,$(ECO_PRESET_RUNS)): eco-preset-eco-%: $(ECO_STAMP) $(ECO_NETLIST)
	mkdir -p $(ECO_LOGS)
	start=$$(date +%s); \
		$(ECO_GATE_RUN) +test=$* $(ECO_NETLIST) > $(ECO_LOGS)/preset_eco_$*.log 2>&1; status=$$?; \
		echo "$@: exit $$status after $$(( $$(date +%s) - start )) s"; [ $$status -eq 0 ]
	$(call eco_good_run,$(ECO_LOGS)/preset_eco_$*.log)

# ECO LAYOUT

# The patched copy is synthesized on its own for the equivalence runs and for
# sign-off's files.synth, and the ECO stage rewires spares on the routed base.
ECO_BUILD = build/eco/pectolite
ECO_SYNTH = $(ECO_SRC)/build/pectolite/synth.v
ECO_DESIGN = build/eco/design.json

.PHONY: eco-synth eco-layout eco-gds eco-design

eco-synth: $(ECO_SYNTH)
eco-layout: $(ECO_BUILD)/final.def
eco-gds: $(ECO_BUILD)/final.gds
eco-design: $(ECO_DESIGN)

$(ECO_SYNTH): $(ECO_STAMP)
	mkdir -p $(ECO_LOGS)
	$(MAKE) -C $(ECO_SRC) synth > $(ECO_LOGS)/synth.log 2>&1 || { tail -5 $(ECO_LOGS)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(ECO_LOGS)/synth.log

$(ECO_DESIGN): $(ECO_STAMP) scripts/eco_design.py
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $@ $(ECO_SRC)

$(ECO_BUILD)/final.def: $(PECTOLITE_BUILD)/final.odb flow/eco.tcl flow/spare_cells.tcl flow/spares.csv
	mkdir -p $(ECO_BUILD)/logs
	DESIGN_DIR=$(ECO_BUILD) ECO_BASE=$(PECTOLITE_BUILD) $(LAYPNR) -log $(ECO_BUILD)/logs/eco.log flow/eco.tcl > /dev/null
	grep -E '^(track load|island|spare used|ECO nets|routed antenna)|Number of violations|ANT-000[12]' $(ECO_BUILD)/logs/eco.log | tail -24

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.def ;

$(ECO_BUILD)/merged.gds: $(ECO_BUILD)/final.def $(PECTOLITE_BUILD)/bond_pad.gds $(PECTOLITE_BUILD)/seal_ring.gds flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd def=$< -rd lefs=$(GDS_LEFS) -rd cells=$(GDS_CELLS) \
		-rd layer_map=$(PLATFORM)/sg13g2.map -rd seal=$(PECTOLITE_BUILD)/seal_ring.gds -rd output=$@ > $(ECO_BUILD)/logs/gds_merge.log 2>&1
	tail -1 $(ECO_BUILD)/logs/gds_merge.log

# The base's fill is kept where it clears the new routes; see flow/metal_fill.py.
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/merged.gds $(PECTOLITE_BUILD)/final.gds $(PECTOLITE_BUILD)/merged.gds flow/metal_fill.py
	klayout -zz -r flow/metal_fill.py -rd input=$< -rd output=$@ -rd threads=$(LAYOUT_THREADS) \
		-rd base=$(PECTOLITE_BUILD)/final.gds -rd base_drawn=$(PECTOLITE_BUILD)/merged.gds > $(ECO_BUILD)/logs/metal_fill.log 2>&1
	grep -E 'kept|density' $(ECO_BUILD)/logs/metal_fill.log

# ECO EQUIVALENCE

# The ECO netlist against the patched RTL with the equivalence checker, at
# test_mode = 0 (nothing tied) and at test_mode = 1 in capture, by the
# copy's own targets on the copy's synthesis. The bad input of the first is
# the ECO netlist with every input of the cell that drives T's A_WEN tied
# low, which must be found not equal (exit 1) at that pin, as in release
# 2.0's run. In capture that pin is held low in both, and the run's own bad
# input is release 2.1's (equiv-test-mode-bad, the same target on the
# ungated netlist). A change inside the track gate is no bad input here: the checker
# relates the netlist's registers to the RTL's without pairing them, and
# with the base netlist, a flag stuck, its clear tied off or one tracker load
# ungated it found no relation and ended undecided (exit 2). The gate itself
# is judged by the preset-offset case on the ECO and base netlists.
ECO_EQUIV = $(MAKE) --no-print-directory -C $(ECO_SRC)
ECO_BROKEN = build/eco/broken/final.v

.PHONY: eco-equiv eco-equiv-normal eco-equiv-normal-bad eco-equiv-test-mode

eco-equiv: eco-equiv-normal eco-equiv-normal-bad eco-equiv-test-mode

eco-equiv-normal: $(ECO_SYNTH) $(ECO_BUILD)/final.v
	mkdir -p $(ECO_LOGS)
	$(ECO_EQUIV) equiv-normal FINAL_NETLIST=$(abspath $(ECO_BUILD)/final.v) > $(ECO_LOGS)/equiv_normal.log 2>&1; \
		status=$$?; grep -E 'Verdict|exit' $(ECO_LOGS)/equiv_normal.log; exit $$status

eco-equiv-test-mode: $(ECO_SYNTH) $(ECO_BUILD)/final.v
	mkdir -p $(ECO_LOGS)
	$(ECO_EQUIV) equiv-test-mode FINAL_NETLIST=$(abspath $(ECO_BUILD)/final.v) > $(ECO_LOGS)/equiv_test_mode.log 2>&1; \
		status=$$?; grep -E 'Verdict|exit' $(ECO_LOGS)/equiv_test_mode.log; exit $$status

$(ECO_BROKEN): $(ECO_BUILD)/final.v scripts/tie_pad_inputs.py
	mkdir -p $(@D)
	python3 scripts/tie_pad_inputs.py $< $@ --driver-of $(BROKEN_PIN)

eco-equiv-normal-bad: $(ECO_SYNTH) $(ECO_BROKEN)
	mkdir -p $(ECO_LOGS)
	! $(ECO_EQUIV) equiv-normal FINAL_NETLIST=$(abspath $(ECO_BROKEN)) EQUIV_NORMAL=build/pectolite/equiv_normal_broken_eco \
		> $(ECO_LOGS)/equiv_normal_broken.log 2>&1
	grep -E 'Verdict|exit' $(ECO_LOGS)/equiv_normal_broken.log
	grep -q 'exit 1 after' $(ECO_LOGS)/equiv_normal_broken.log
	grep -E 'Found difference for PO: u_core\.u_sram_t\.u_macro\.A_WEN ' $(ECO_SRC)/build/pectolite/equiv_normal_broken_eco/run.log

# ECO VIEWS

# The hand-off views of release 2.1.1, from the ECO's database, by the same
# rules as release 2.1's in build/eco/pectolite/views. The ECO's DEF and GDS
# are made by the targets above, so the views' make takes them as they are.
.PHONY: eco-views

eco-views: $(ECO_BUILD)/final.gds
	$(MAKE) views PECTOLITE_BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/final.def -o $(ECO_BUILD)/final.gds
