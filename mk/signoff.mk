# ==============================================================================
# signoff.mk                         Full sign-off from a clean checkout
# ==============================================================================

SIGNOFF_OUT := $(BUILD)/signoff/dmem

# ------------------------------------------------------------------------------
# Every check of the sign-off command, then the own scripts
# ------------------------------------------------------------------------------

# The own scripts run whatever the command's verdict, and the target fails
# when any of them or the command fails.
signoff: gds ## rebuild to GDS, run the sign-off command and the own scripts
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) || status=1; \
	for target in scan-shift four-state targets; do \
		$(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

.PHONY: signoff
