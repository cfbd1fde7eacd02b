# ==============================================================================
# signoff.mk                         Full sign-off from a clean checkout
# ==============================================================================

SIGNOFF_OUT := $(BUILD)/signoff/dmem

# ------------------------------------------------------------------------------
# Every check of the sign-off command, then the own scripts
# ------------------------------------------------------------------------------

# The own scripts run whatever the command's verdict, and the target fails
# when any of them or the command fails.
signoff: base-eco ## rebuild to GDS with the closing ECO, run the sign-off command and the own scripts
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) || status=1; \
	for target in scan-shift four-state targets; do \
		$(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; status=1; }; \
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
