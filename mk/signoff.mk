# ==============================================================================
# signoff.mk                         Full sign-off from a clean checkout
# ==============================================================================

SIGNOFF_OUT := $(BUILD)/signoff/dmem

# Extra flags of both whole runs, for example --record to write
# runs/signoff.csv, or --release
SIGNOFF_FLAGS ?=

# ------------------------------------------------------------------------------
# Every check of the sign-off command, then the own scripts
# ------------------------------------------------------------------------------

# Both revisions are built and judged in turn: the base with its closing
# ECO, then the 900 MHz rounds on it, then each revision's hand-off views.
# Every part runs whatever the verdict before it, and the target fails when
# any of them fails.
signoff: base-eco ## rebuild to GDS with the closing ECO, sign off the base and its own scripts, then the 900 MHz ECO and both revisions' views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	for target in scan-shift four-state targets; do \
		$(SUBMAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	$(SUBMAKE) --no-print-directory eco-signoff || { echo "signoff: eco-signoff failed"; status=1; }; \
	for revision in base eco; do \
		$(SUBMAKE) --no-print-directory views REVISION=$$revision || { echo "signoff: views of $$revision failed"; status=1; }; \
	done; \
	exit $$status

.PHONY: signoff

# ------------------------------------------------------------------------------
# Routed timing at the 900 MHz period
# ------------------------------------------------------------------------------

# The SDC takes the core_clk period from CORE_CLK_PERIOD_PS, so the same
# database is timed at 1.111 ns. The verdict is PARTIAL at best (--only);
# the figures are read from the report.
timing-1111: ## routed slack at 1.111 ns, on the final database after the closing ECO
	CORE_CLK_PERIOD_PS=1111 signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only slack \
		--out $(BUILD)/signoff/dmem-1111

.PHONY: timing-1111
