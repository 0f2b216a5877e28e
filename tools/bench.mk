# SETTINGS

BENCH_LOGS = $(PECTOLITE_BUILD)/bench
BENCH_TIMEOUT ?= 1800
PRESET_RUNS = rst_n soft_reset mbist late_disable
PRESET_BENCH = tb/adc_source.sv tb/spi_host.sv tb/jtag_host.sv tb/preset_offset_tb.sv
PRESET_TOP = --top preset_offset_tb +cases=tests/cases
PRESET_UNGATED = $(BENCH_LOGS)/preset_offset_ungated

.PHONY: preset-offset preset-offset-netlist preset-offset-bad

preset-offset: $(addprefix preset-offset-rtl-,$(PRESET_RUNS))
preset-offset-netlist: $(addprefix preset-offset-netlist-,$(PRESET_RUNS))
preset-offset-bad: $(addprefix preset-offset-bad-,$(PRESET_RUNS))

.PHONY: $(addprefix preset-offset-rtl-,$(PRESET_RUNS)) $(addprefix preset-offset-netlist-,$(PRESET_RUNS)) \
	$(addprefix preset-offset-bad-,$(PRESET_RUNS))

# A good run exits 0, ends in BENCH PASS and shows no BENCH FAIL and no
# failed assertion, which Poppy reports as ERROR: without changing its exit.
define bench_good_run
	grep -E '^(BENCH|ERROR)' $(1); grep '^BENCH' $(1) | tail -1 | grep -q '^BENCH PASS'
	! grep -qE '^(BENCH FAIL|ERROR:)' $(1)
endef

# A bad run ends in BENCH FAIL with the expected line and no crash or watchdog.
define bench_bad_run
	grep -qF -f $(2) $(1)
	grep '^BENCH' $(1) | tail -1 | grep -qE '^BENCH FAIL [0-9]+ errors'
	! grep -qE '^ERROR:|watchdog' $(1)
endef

# PRESET OFFSETS

$(addprefix preset-offset-rtl-,$(PRESET_RUNS)): preset-offset-rtl-%: $(RTL_LIST)
	mkdir -p $(BENCH_LOGS)
	timeout $(BENCH_TIMEOUT) $(POPPY) $(PRESET_TOP) +test=$* $(PRESET_BENCH) $(SRAM_MODELS) \
		$$(cat $(RTL_LIST)) flow/bond_pad.v $(KIT_MODELS) > $(BENCH_LOGS)/preset_rtl_$*.log 2>&1; \
		echo "$@: exit $$?"
	$(call bench_good_run,$(BENCH_LOGS)/preset_rtl_$*.log)

$(addprefix preset-offset-netlist-,$(PRESET_RUNS)): preset-offset-netlist-%: $(FINAL_NETLIST)
	mkdir -p $(BENCH_LOGS)
	timeout $(BENCH_TIMEOUT) $(POPPY) $(GATE_LIBRARY) $(PRESET_TOP) +test=$* $(PRESET_BENCH) $(SRAM_MODELS) \
		$(GATE_MODELS) $(FINAL_NETLIST) > $(BENCH_LOGS)/preset_netlist_$*.log 2>&1; \
		echo "$@: exit $$?"
	$(call bench_good_run,$(BENCH_LOGS)/preset_netlist_$*.log)

# The bad input is a copy of the RTL whose tracker follows CTRL.track alone.
$(PRESET_UNGATED)/rtl.f: $(RTL_LIST) tests/cases/preset_offset_ungated/edit.sed
	rm -rf $(@D) && mkdir -p $(@D)
	sed -f tests/cases/preset_offset_ungated/edit.sed rtl/pectolite_core.sv > $(@D)/pectolite_core.sv
	! cmp -s rtl/pectolite_core.sv $(@D)/pectolite_core.sv
	sed 's#^rtl/pectolite_core.sv$$#$(@D)/pectolite_core.sv#' $(RTL_LIST) > $@
	grep -qx '$(@D)/pectolite_core.sv' $@

$(addprefix preset-offset-bad-,$(PRESET_RUNS)): preset-offset-bad-%: $(PRESET_UNGATED)/rtl.f
	timeout $(BENCH_TIMEOUT) $(POPPY) $(PRESET_TOP) +test=$* $(PRESET_BENCH) $(SRAM_MODELS) \
		$$(cat $<) flow/bond_pad.v $(KIT_MODELS) > $(BENCH_LOGS)/preset_bad_$*.log 2>&1; \
		echo "$@: exit $$?"
	$(call bench_bad_run,$(BENCH_LOGS)/preset_bad_$*.log,tests/cases/preset_offset_ungated/expected.txt)
