include Makefile

.PHONY: lockup-removed

# LOCKUP LATCH

# The copy's final layout loses its first lockup latch in place. Give make
# -o with the final DEF, or it remakes the layout stages that the copy lacks.
lockup-removed: $(METRICS_DESIGN) tests/cases/scan_chains_lockup_removed/remove_lockup.tcl
	CASE_INPUT=$(METRICS_DESIGN) CASE_OUTPUT=$(METRICS_DESIGN) \
		$(METRIC) tests/cases/scan_chains_lockup_removed/remove_lockup.tcl
