# SETTINGS

METRICS_DESIGN ?= $(PECTOLITE_BUILD)/final.odb
METRICS_DEF ?= $(PECTOLITE_BUILD)/final.def
METRICS_SPEF ?= $(PECTOLITE_BUILD)/11_eco.spef
SCAN_CHAINS ?= $(PECTOLITE_BUILD)/scan_chains.txt
METRICS_TIMEOUT ?= 600
HOLD_SHARE_LIMIT ?= 8
UTILIZATION_BAND ?= $(shell sed -n 's/^set utilization_window {\([0-9. ]*\)}.*/\1/p' flow/settings.tcl)
ADC_INSERTION_LIMIT ?= 1.5
CLOCK_FANOUT_LIMIT ?= 8
AREA_STAGES ?= 4_scan 6_global 6_stitch 6_spares 6_place 7_cts 8_hold 9_groute 11_eco

METRIC = timeout $(METRICS_TIMEOUT) $(CHECK_LAYPNR)
METRIC_CASES = $(PECTOLITE_BUILD)/metric_cases

.PHONY: metrics hold-share hold-share-bad utilization utilization-bad scan-chains scan-chains-bad \
	clock-insertion clock-insertion-bad area-cell-lists area-breakdown area-breakdown-bad extraction-compare

# Each metric runs even where one before it failed, and any failure fails the whole.
# The metrics' inputs are made here first, so that no sub-make builds them
# beside a parallel one.
metrics: $(METRICS_DESIGN) $(METRICS_SPEF) $(SCAN_CHAINS)
	status=0; \
	for metric in hold-share utilization scan-chains clock-insertion; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$metric || status=1; \
	done; \
	exit $$status

# HOLD BUFFER SHARE

hold-share: $(METRICS_DESIGN) scripts/metrics/hold_share.tcl
	mkdir -p $(LOGS)
	METRIC_DESIGN=$(METRICS_DESIGN) HOLD_SHARE_LIMIT=$(HOLD_SHARE_LIMIT) \
		$(METRIC) scripts/metrics/hold_share.tcl > $(LOGS)/hold_share.log 2>&1; \
		status=$$?; grep -E '^(hold buffer|standard cell|PASS|FAIL)' $(LOGS)/hold_share.log; exit $$status
	grep -q '^PASS hold_share' $(LOGS)/hold_share.log

hold-share-bad: $(METRICS_DESIGN) scripts/metrics/hold_share.tcl tests/cases/hold_share_added/add_buffers.tcl
	mkdir -p $(METRIC_CASES)
	CASE_INPUT=$(METRICS_DESIGN) CASE_OUTPUT=$(METRIC_CASES)/hold_added.odb \
		$(METRIC) tests/cases/hold_share_added/add_buffers.tcl > $(METRIC_CASES)/hold_added.log 2>&1
	! METRIC_DESIGN=$(METRIC_CASES)/hold_added.odb HOLD_SHARE_LIMIT=$(HOLD_SHARE_LIMIT) \
		$(METRIC) scripts/metrics/hold_share.tcl > $(METRIC_CASES)/hold_added.txt 2>&1
	grep -F -f tests/cases/hold_share_added/expected.txt $(METRIC_CASES)/hold_added.txt

# UTILIZATION

utilization: $(METRICS_DESIGN) scripts/metrics/utilization.tcl
	mkdir -p $(LOGS)
	METRIC_DESIGN=$(METRICS_DESIGN) UTILIZATION_BAND="$(UTILIZATION_BAND)" \
		$(METRIC) scripts/metrics/utilization.tcl > $(LOGS)/utilization.log 2>&1; \
		status=$$?; grep -E '^(core area|standard cell|utilization|PASS|FAIL)' $(LOGS)/utilization.log; exit $$status
	grep -q '^PASS utilization' $(LOGS)/utilization.log

utilization-bad: $(METRICS_DEF) scripts/metrics/utilization.tcl tests/cases/utilization_small_core/edit.sed
	mkdir -p $(METRIC_CASES)
	sed -f tests/cases/utilization_small_core/edit.sed $(METRICS_DEF) > $(METRIC_CASES)/small_core.def
	! cmp -s $(METRICS_DEF) $(METRIC_CASES)/small_core.def
	! METRIC_DESIGN=$(METRIC_CASES)/small_core.def UTILIZATION_BAND="$(UTILIZATION_BAND)" \
		$(METRIC) scripts/metrics/utilization.tcl > $(METRIC_CASES)/small_core.txt 2>&1
	grep -F -f tests/cases/utilization_small_core/expected.txt $(METRIC_CASES)/small_core.txt

# SCAN CHAINS

scan-chains: $(METRICS_DESIGN) $(SCAN_CHAINS) scripts/metrics/scan_chains.tcl
	mkdir -p $(LOGS)
	METRIC_DESIGN=$(METRICS_DESIGN) SCAN_CHAINS_REPORT=$(SCAN_CHAINS) \
		$(METRIC) scripts/metrics/scan_chains.tcl > $(LOGS)/scan_chains.log 2>&1; \
		status=$$?; grep -E '^(chain|lockup latches|synchronizer|scan flops|PASS|FAIL)' $(LOGS)/scan_chains.log; exit $$status
	grep -q '^PASS scan_chains' $(LOGS)/scan_chains.log

scan-chains-bad: $(METRICS_DESIGN) $(SCAN_CHAINS) scripts/metrics/scan_chains.tcl \
		tests/cases/scan_chains_swapped_links/edit.sed tests/cases/scan_chains_lockup_removed/remove_lockup.tcl
	mkdir -p $(METRIC_CASES)
	sed -f tests/cases/scan_chains_swapped_links/edit.sed $(METRICS_DEF) > $(METRIC_CASES)/swapped_links.def
	! cmp -s $(METRICS_DEF) $(METRIC_CASES)/swapped_links.def
	! METRIC_DESIGN=$(METRIC_CASES)/swapped_links.def SCAN_CHAINS_REPORT=$(SCAN_CHAINS) \
		$(METRIC) scripts/metrics/scan_chains.tcl > $(METRIC_CASES)/swapped_links.txt 2>&1
	grep -F -f tests/cases/scan_chains_swapped_links/expected.txt $(METRIC_CASES)/swapped_links.txt
	CASE_INPUT=$(METRICS_DESIGN) CASE_OUTPUT=$(METRIC_CASES)/lockup_removed.odb \
		$(METRIC) tests/cases/scan_chains_lockup_removed/remove_lockup.tcl > $(METRIC_CASES)/lockup_removed.log 2>&1
	! METRIC_DESIGN=$(METRIC_CASES)/lockup_removed.odb SCAN_CHAINS_REPORT=$(SCAN_CHAINS) \
		$(METRIC) scripts/metrics/scan_chains.tcl > $(METRIC_CASES)/lockup_removed.txt 2>&1
	grep -F -f tests/cases/scan_chains_lockup_removed/expected.txt $(METRIC_CASES)/lockup_removed.txt

# CLOCK INSERTION DELAY

CLOCK_METRIC = METRIC_SPEF=$(METRICS_SPEF) ADC_INSERTION_LIMIT=$(ADC_INSERTION_LIMIT) \
	CLOCK_FANOUT_LIMIT=$(CLOCK_FANOUT_LIMIT) $(METRIC) scripts/metrics/clock_insertion.tcl

clock-insertion: $(METRICS_DESIGN) $(METRICS_SPEF) scripts/metrics/clock_insertion.tcl
	mkdir -p $(LOGS)
	METRIC_DESIGN=$(METRICS_DESIGN) $(CLOCK_METRIC) > $(LOGS)/clock_insertion.log 2>&1; \
		status=$$?; grep -E '^(SPEF|clock|core_clk|adc_clk|spi_sclk|tck|PASS|FAIL)' $(LOGS)/clock_insertion.log; exit $$status
	grep -q '^PASS clock_insertion' $(LOGS)/clock_insertion.log

clock-insertion-bad: $(METRICS_DESIGN) $(METRICS_SPEF) scripts/metrics/clock_insertion.tcl tests/cases/clock_insertion_long_leaf/add_chain.tcl \
		tests/cases/clock_insertion_unloaded_buffer/add_buffer.tcl
	mkdir -p $(METRIC_CASES)
	CASE_INPUT=$(METRICS_DESIGN) CASE_OUTPUT=$(METRIC_CASES)/long_leaf.odb \
		$(METRIC) tests/cases/clock_insertion_long_leaf/add_chain.tcl > $(METRIC_CASES)/long_leaf.log 2>&1
	! METRIC_DESIGN=$(METRIC_CASES)/long_leaf.odb $(CLOCK_METRIC) > $(METRIC_CASES)/long_leaf.txt 2>&1
	grep -F -f tests/cases/clock_insertion_long_leaf/expected.txt $(METRIC_CASES)/long_leaf.txt
	CASE_INPUT=$(METRICS_DESIGN) CASE_OUTPUT=$(METRIC_CASES)/unloaded_buffer.odb \
		$(METRIC) tests/cases/clock_insertion_unloaded_buffer/add_buffer.tcl > $(METRIC_CASES)/unloaded_buffer.log 2>&1
	! METRIC_DESIGN=$(METRIC_CASES)/unloaded_buffer.odb $(CLOCK_METRIC) > $(METRIC_CASES)/unloaded_buffer.txt 2>&1
	grep -F -f tests/cases/clock_insertion_unloaded_buffer/expected.txt $(METRIC_CASES)/unloaded_buffer.txt

# AREA BREAKDOWN

AREA_LAST = $(lastword $(AREA_STAGES))
AREA_DESIGN = $(PECTOLITE_BUILD)/$(AREA_LAST).odb
AREA_TOTAL = $(PECTOLITE_BUILD)/$(AREA_LAST)_area.rpt
AREA_CELL_LISTS = $(PECTOLITE_BUILD)/area_cells
AREA_METRIC = AREA_STAGES="$(AREA_STAGES)" AREA_CELL_LISTS=$(AREA_CELL_LISTS) SYNTH_NETLIST=$(NETLIST) \
	$(METRIC) scripts/metrics/area_breakdown.tcl

# The stage databases are read as they are and never made here, because
# their own rules would run the flow again wherever a flow script is newer.
area-cell-lists: scripts/metrics/area_breakdown.tcl
	mkdir -p $(AREA_CELL_LISTS)
	for stage in $(filter-out $(AREA_LAST),$(AREA_STAGES)); do \
		METRIC_DESIGN=$(PECTOLITE_BUILD)/$$stage.odb AREA_CELL_LIST=$(AREA_CELL_LISTS)/$$stage.cells \
			$(METRIC) scripts/metrics/area_breakdown.tcl > $(AREA_CELL_LISTS)/$$stage.log 2>&1 \
			|| { tail -3 $(AREA_CELL_LISTS)/$$stage.log; exit 1; }; \
	done

area-breakdown: area-cell-lists
	mkdir -p $(LOGS)
	METRIC_DESIGN=$(AREA_DESIGN) AREA_TOTAL_REPORT=$(AREA_TOTAL) AREA_REPORT=$(PECTOLITE_BUILD)/area_breakdown.rpt \
		$(AREA_METRIC) > $(LOGS)/area_breakdown.log 2>&1; \
		status=$$?; grep -E '^(synthesized|placed|classes|design area|PASS|FAIL)' $(LOGS)/area_breakdown.log; exit $$status
	grep -q '^PASS area_breakdown' $(LOGS)/area_breakdown.log

area-breakdown-bad: area-cell-lists tests/cases/area_breakdown_renamed_cell/rename_cell.tcl tests/cases/area_breakdown_total/edit.sed
	mkdir -p $(METRIC_CASES)
	CASE_INPUT=$(AREA_DESIGN) CASE_OUTPUT=$(METRIC_CASES)/renamed_cell.odb \
		$(METRIC) tests/cases/area_breakdown_renamed_cell/rename_cell.tcl > $(METRIC_CASES)/renamed_cell.log 2>&1
	! METRIC_DESIGN=$(METRIC_CASES)/renamed_cell.odb AREA_TOTAL_REPORT=$(AREA_TOTAL) \
		AREA_REPORT=$(METRIC_CASES)/renamed_cell.rpt $(AREA_METRIC) > $(METRIC_CASES)/renamed_cell.txt 2>&1
	grep -F -f tests/cases/area_breakdown_renamed_cell/expected.txt $(METRIC_CASES)/renamed_cell.txt
	sed -f tests/cases/area_breakdown_total/edit.sed $(AREA_TOTAL) > $(METRIC_CASES)/tampered_area.rpt
	! cmp -s $(AREA_TOTAL) $(METRIC_CASES)/tampered_area.rpt
	! METRIC_DESIGN=$(AREA_DESIGN) AREA_TOTAL_REPORT=$(METRIC_CASES)/tampered_area.rpt \
		AREA_REPORT=$(METRIC_CASES)/tampered_total.rpt $(AREA_METRIC) > $(METRIC_CASES)/tampered_total.txt 2>&1
	grep -F -f tests/cases/area_breakdown_total/expected.txt $(METRIC_CASES)/tampered_total.txt

# EXTRACTION RULES

EXTRACTION = $(PECTOLITE_BUILD)/extraction
KIT_RCX = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
RULES_platform = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
RULES_kit_min = $(KIT_RCX)/ihp-sg13g2.min.magic.rules
RULES_kit_nom = $(KIT_RCX)/ihp-sg13g2.nom.magic.rules
RULES_kit_max = $(KIT_RCX)/ihp-sg13g2.max.magic.rules
EXTRACTION_RULES = platform kit_min kit_nom kit_max
EXTRACTION_SPEF = $(EXTRACTION_RULES:%=$(EXTRACTION)/laypnr_%.spef) $(EXTRACTION_RULES:%=$(EXTRACTION)/openroad_%.spef)
SIGNOFF_SPEF ?= $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,build/signoff_quick/$(corner).spef)
EXTRACTION_RUN = EXTRACT_RULES=$(RULES_$*) EXTRACT_SPEF=$@ timeout $(METRICS_TIMEOUT)

# Every rule file is extracted by laypnr on the final database, as the flow
# extracts, and by OpenROAD on the final DEF, as sign-off extracts. One
# session a file, on one thread each, so that make -j4 runs four at a time.
# The layout is read as it is and never made here, and every SPEF is made
# again on each call.
$(EXTRACTION)/laypnr_%.spef: scripts/extraction_compare.tcl FORCE
	mkdir -p $(@D)
	EXTRACT_DESIGN=$(METRICS_DESIGN) $(EXTRACT) $(EXTRACTION_RUN) \
		laypnr -exit -no_splash -threads 1 scripts/extraction_compare.tcl > $(@:.spef=.log) 2>&1

# OpenROAD's extractor takes no -allow_connection_faults.
$(EXTRACTION)/openroad_%.spef: scripts/extraction_compare.tcl FORCE
	mkdir -p $(@D)
	EXTRACT_DESIGN=$(METRICS_DEF) EXTRACT_ARGS= $(EXTRACTION_RUN) \
		openroad -exit -no_splash -threads 1 scripts/extraction_compare.tcl > $(@:.spef=.log) 2>&1

extraction-compare: $(EXTRACTION_SPEF) scripts/spef_totals.py
	python3 scripts/spef_totals.py $(EXTRACTION_SPEF) $(SIGNOFF_SPEF) | tee $(EXTRACTION)/totals.txt
