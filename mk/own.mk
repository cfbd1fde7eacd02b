# ==============================================================================
# own.mk                             Scan, reset and target checks of our own
# ==============================================================================

OWN_DIR      := $(abspath $(BUILD))/own
OWN_THREADS  ?= 4
OWN_RTL      := $(sort $(wildcard rtl/*.v))
OWN_MODELS   := tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v

# The final database after the closing ECO by default; OWN_DATABASE=.../3_place.odb
# for a trial
OWN_DATABASE ?= $(ECO_RESULTS)/6_final.odb

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------

SCAN_SHIFT = FLOW_HOME=$(FLOW_HOME) THREADS=$(OWN_THREADS) scripts/scan_shift.sh $(abspath $(OWN_DATABASE))

scan-shift: ## shift simulation of every scan chain, on OWN_DATABASE
	$(SCAN_SHIFT) $(OWN_DIR)/scan_shift

# Each case breaks the stitching after the walk, so the simulation must fail
# on the chain that its 'Fails:' line names.
scan-shift-selftest: ## the scan shift check must fail on each bad case
	@mkdir -p $(OWN_DIR)
	@for case in tests/cases/scan_shift_*.tcl; do \
		chain=$$(sed -n 's/^# Fails: chain //p' $$case); \
		folder=$(OWN_DIR)/$$(basename $$case .tcl); \
		if DMEM_CHECK_CASE=$(abspath .)/$$case $(SCAN_SHIFT) $$folder > $$folder.log 2>&1; then \
			echo "$$case: the check passed a bad input"; exit 1; fi; \
		grep -q "^FAIL chain $$chain:" $$folder.log || { echo "$$case: no 'FAIL chain $$chain' in $$folder.log"; exit 1; }; \
		grep "^FAIL chain $$chain:" $$folder.log | sed "s|^|$$case: |"; \
	done

# ------------------------------------------------------------------------------
# Four-state simulation of the RTL after reset
# ------------------------------------------------------------------------------

four-state: ## Icarus run of the RTL: no unknown control output after reset
	@mkdir -p $(OWN_DIR)/four_state
	iverilog -g2012 -o $(OWN_DIR)/four_state/rtl.vvp -s dmem_four_state_tb $(OWN_MODELS) $(OWN_RTL) tb/dmem_four_state_tb.v
	@vvp -n $(OWN_DIR)/four_state/rtl.vvp > $(OWN_DIR)/four_state/rtl.log 2>&1 || true
	@grep -v '\$$finish called' $(OWN_DIR)/four_state/rtl.log
	@grep -qx 'FOUR STATE PASS' $(OWN_DIR)/four_state/rtl.log && ! grep -q '^FAIL' $(OWN_DIR)/four_state/rtl.log

# Each case stands in for the RTL and must show its output unknown.
four-state-selftest: ## the four-state check must fail on each bad case
	@mkdir -p $(OWN_DIR)/four_state
	@for case in tests/cases/four_state_*.v; do \
		name=$(OWN_DIR)/four_state/$$(basename $$case .v); \
		output=$$(sed -n 's|^// Fails: ||p' $$case); \
		iverilog -g2012 -o $$name.vvp -s dmem_four_state_tb $$case tb/dmem_four_state_tb.v || exit 1; \
		vvp -n $$name.vvp > $$name.log 2>&1; \
		if grep -qx 'FOUR STATE PASS' $$name.log; then echo "$$case: the check passed a bad input"; exit 1; fi; \
		grep -q "^FAIL .* $$output x" $$name.log || { echo "$$case: no unknown $$output in $$name.log"; exit 1; }; \
		echo "$$case: $$(grep -m1 "^FAIL .* $$output x" $$name.log)"; \
	done

# ------------------------------------------------------------------------------
# Targets: SLVT share of cells
# ------------------------------------------------------------------------------

# The outline and clock figures are the sign-off command's own, held by its
# goals; the SLVT share is the one target that it does not measure.
TARGETS_SLVT = openroad -exit -no_init -no_splash -threads $(OWN_THREADS) scripts/targets.tcl > /dev/null 2>&1

targets: ## SLVT share of the cells of OWN_DATABASE
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/targets_slvt.txt
	@status=0; \
	DMEM_DATABASE=$(OWN_DATABASE) DMEM_REPORT=$(OWN_DIR)/targets_slvt.txt $(TARGETS_SLVT) || status=1; \
	cat $(OWN_DIR)/targets_slvt.txt 2> /dev/null || { echo "FAIL SLVT share: no report from $(OWN_DATABASE)"; status=1; }; \
	exit $$status

# Each case must fail on the item that its 'Fails' line names.
targets-selftest: ## the target check must fail on each bad case
	@mkdir -p $(OWN_DIR)
	@for case in tests/cases/targets_*.tcl; do \
		item=$$(sed -n 's/^# Fails: //p' $$case); \
		[ -n "$$item" ] || { echo "$$case: no 'Fails' line"; exit 1; }; \
		report=$(OWN_DIR)/$$(basename $$case .tcl).txt; \
		if DMEM_CHECK_CASE=$(abspath .)/$$case DMEM_DATABASE=$(OWN_DATABASE) DMEM_REPORT=$$report $(TARGETS_SLVT); then \
			echo "$$case: the check passed a bad input"; exit 1; fi; \
		grep -q "^$$item.* FAIL" $$report || { echo "$$case: no failing '$$item' line in $$report"; exit 1; }; \
		echo "$$case: $$(grep -m1 "^$$item.* FAIL" $$report)"; \
	done

# ------------------------------------------------------------------------------
# Proofs of the surviving mutants
# ------------------------------------------------------------------------------

# Outside make ci: the induction step of write_second alone takes about 12
# minutes on one thread.
PROOF_DIR     := $(OWN_DIR)/proof_mutants
PROOF_TIMEOUT ?= 3600
PROOF_STEP     = read_aiger $(PROOF_DIR)/$(1)/model/design_aiger.aig; fold; strash; ind -F 2 -v

# One sby task, which must end with the status word given
define proof_task
	@mkdir -p $(PROOF_DIR)
	@timeout $(PROOF_TIMEOUT) sby -f -d $(PROOF_DIR)/$(2) tests/cases/$(1).sby $(2) > $(PROOF_DIR)/$(2).log 2>&1; \
	status=$$(cut -d ' ' -f 1 $(PROOF_DIR)/$(2)/status 2> /dev/null); \
	echo "$(1) $(2): $${status:-no status}, $$(grep -o 'Elapsed clock time.*' $(PROOF_DIR)/$(2).log | tail -n 1)"; \
	[ "$$status" = "$(3)" ]
endef

# Induction step of a task's model in yosys-abc; 1 asks for a proof, 0 for
# any verdict other than a proof
define proof_step
	@timeout $(PROOF_TIMEOUT) yosys-abc -c "$(call PROOF_STEP,$(1))" > $(PROOF_DIR)/$(1)_step.log 2>&1; \
	verdict=$$(grep -o 'Networks are [A-Za-z ]*' $(PROOF_DIR)/$(1)_step.log | tail -n 1); \
	echo "$(1) step: $${verdict:-no verdict}, $$(grep -o 'Time = *[0-9.]* sec' $(PROOF_DIR)/$(1)_step.log | tail -n 1)"; \
	if [ "$(2)" = 1 ]; then [ "$$verdict" = "Networks are equivalent" ]; \
	else [ -n "$$verdict" ] && [ "$$verdict" != "Networks are equivalent" ]; fi
endef

proof-mutants: ## proofs that sign-off mutants 14 and 107 change no output (about 13 min)
	$(call proof_task,store_buffer_ready_store0,ready_store0,PASS)
	$(call proof_task,store_buffer_second_write,second_write,PASS)
	$(call proof_step,second_write,1)

# Each bad input changes an output, so every check of the proofs must fail on it
proof-mutants-selftest: ## the mutant proofs must fail on each bad input
	$(call proof_task,store_buffer_ready_store0,ready_store0_low,FAIL)
	$(call proof_task,store_buffer_second_write,first_data_swapped,FAIL)
	$(call proof_step,first_data_swapped,0)

.PHONY: scan-shift scan-shift-selftest four-state four-state-selftest targets targets-selftest \
        proof-mutants proof-mutants-selftest
