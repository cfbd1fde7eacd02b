# ==============================================================================
# ci.mk                              Landing checks and sign-off runs
# ==============================================================================

SIGNOFF_CONFIG := signoff/dmem.toml
SIGNOFF_CORES  ?= 8
PLACED_ODB     := $(BUILD)/flow/results/asap7/dmem/base/3_place.odb

# ------------------------------------------------------------------------------
# Function: lock, design, bench, coverage and mutants on the RTL
# ------------------------------------------------------------------------------

signoff-function: ## lock, design, bench, coverage and mutants
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# ------------------------------------------------------------------------------
# Placed database: constraints and taps before routing
# ------------------------------------------------------------------------------

signoff-early: place ## signoff --early on the placed database
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

# ------------------------------------------------------------------------------
# Reset fanout on the RTL, Yosys in functional mode
# ------------------------------------------------------------------------------

RESET_CONE_DIR := $(BUILD)/reset_cone

reset-cone: ## asynchronous resets reach no logic past their synchronizer
	@mkdir -p $(RESET_CONE_DIR)
	@yosys -q -c scripts/reset_cone.tcl > $(RESET_CONE_DIR)/dmem.log 2>&1; status=$$?; \
	grep -v '^Warning' $(RESET_CONE_DIR)/dmem.log; \
	[ $$status -eq 0 ] && grep -q '^PASS' $(RESET_CONE_DIR)/dmem.log

reset-cone-selftest: ## the reset fanout check must fail on each bad case
	@mkdir -p $(RESET_CONE_DIR)
	@for case in tests/cases/reset_cone_*.v; do \
		item=$$(sed -n 's,^// Fails: ,,p' $$case); \
		top=$$(basename $$case .v); \
		log=$(RESET_CONE_DIR)/$$top.log; \
		if RESET_CONE_TOP=$$top RESET_CONE_SOURCES="rtl/dmem_reset_sync.v $$case" \
			yosys -q -c scripts/reset_cone.tcl > $$log 2>&1; then \
			echo "$$case: the check passed a bad input"; exit 1; fi; \
		grep -q "^FAIL $$item:" $$log || { echo "$$case: no 'FAIL $$item' in $$log"; exit 1; }; \
		echo "$$case: failed on $$item as expected"; \
	done

# ------------------------------------------------------------------------------
# Packages for the runs outside CI
# ------------------------------------------------------------------------------

model-tools: ## install rumur for make model
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

# ------------------------------------------------------------------------------
# Everything that CI runs on a landing
# ------------------------------------------------------------------------------

ci: ## the landing checks, as CI runs them
	scripts/ci_steps.sh

.PHONY: signoff-function signoff-early reset-cone reset-cone-selftest model-tools ci
