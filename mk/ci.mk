# ==============================================================================
# ci.mk                              Landing checks and sign-off runs
# ==============================================================================

SIGNOFF_CONFIG := signoff/dmem.toml
SIGNOFF_CORES  ?= 8
PLACED_ODB     := $(BUILD)/flow/results/asap7/dmem/base/3_place.odb

# ------------------------------------------------------------------------------
# Function: lock, design, bench and mutants on the RTL
# ------------------------------------------------------------------------------

signoff-function: ## lock, design, bench and mutants
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

# ------------------------------------------------------------------------------
# Placed database: constraints and taps before routing
# ------------------------------------------------------------------------------

signoff-early: place ## signoff --early on the placed database
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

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

.PHONY: signoff-function signoff-early model-tools ci
