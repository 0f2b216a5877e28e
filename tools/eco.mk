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
