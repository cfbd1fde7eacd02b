# ==============================================================================
# sim.mk                             Testbench runs in Verilator
# ==============================================================================

SIM_DIR       := $(BUILD)/sim
SIM_RTL       := $(sort $(wildcard rtl/*.v))
SIM_MODELS    := tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v
SIM_BENCH     := tb/dmem_tb_pkg.sv tb/dmem_tb.sv tb/dmem_tb_probes.sv
SIM_INCLUDES  := tb/dmem_tb_tests.svh
SIM_TESTS     := workload hazards conflicts dma csr_watermark core_reset csr_reset random bank_pairs drain_age
SIM_PERIOD_NS := 1.156
SIM_JOBS      := 4
SIM_DEPTHS    := 3 4 5 6

# One model thread per run; builds and runs use SIM_JOBS cores
VERILATOR_SIM := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal \
                 --threads 1 -j $(SIM_JOBS) --build-jobs $(SIM_JOBS) \
                 -Itb --top-module dmem_tb

# ------------------------------------------------------------------------------
# Bench build
# ------------------------------------------------------------------------------

$(SIM_DIR)/obj/Vdmem_tb: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) $(SIM_INCLUDES)
	@mkdir -p $(SIM_DIR)
	@echo "verilator: building the bench into $(SIM_DIR)/obj"
	@$(VERILATOR_SIM) --Mdir $(SIM_DIR)/obj -o Vdmem_tb $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) \
	    > $(SIM_DIR)/build.log 2>&1 || { tail -40 $(SIM_DIR)/build.log; exit 1; }

# ------------------------------------------------------------------------------
# Every run, at most SIM_JOBS at a time, then a summary
# ------------------------------------------------------------------------------

# A run passes when its last line before the simulator's own report is
# BENCH PASS and no line says BENCH FAIL.
sim: $(SIM_DIR)/obj/Vdmem_tb ## every testbench run, with a summary
	@rm -f $(SIM_DIR)/*.log $(SIM_DIR)/*.seconds
	@printf '%s\n' $(SIM_TESTS) | xargs -P $(SIM_JOBS) -I{} bash -c \
	    'start=$$EPOCHREALTIME; \
	     $(SIM_DIR)/obj/Vdmem_tb +test={} +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/{}.log 2>&1; \
	     echo "$$start $$EPOCHREALTIME" > $(SIM_DIR)/{}.seconds'
	@failed=0; total=0; \
	printf '%-15s %-6s %8s  %s\n' run result seconds figures; \
	for test in $(SIM_TESTS); do \
	    log=$(SIM_DIR)/$$test.log; \
	    seconds=$$(awk '{printf "%.2f", $$2 - $$1}' $(SIM_DIR)/$$test.seconds); \
	    total=$$(awk -v a=$$total -v b=$$seconds 'BEGIN {printf "%.2f", a + b}'); \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then result=PASS; \
	    else result=FAIL; failed=$$((failed + 1)); fi; \
	    figures=$$(grep '^FIGURE' $$log | cut -d' ' -f2- | paste -sd' ' -); \
	    printf '%-15s %-6s %8s  %s\n' $$test $$result $$seconds "$$figures"; \
	    [ $$result = PASS ] || grep -v '^- ' $$log | grep -m1 'BENCH FAIL' || grep -v '^- ' $$log | tail -3; \
	done; \
	echo "runs $(words $(SIM_TESTS)), failed $$failed, run time $$total s"; \
	[ $$failed -eq 0 ]

# ------------------------------------------------------------------------------
# Workload run at every bank queue depth
# ------------------------------------------------------------------------------

# The bench may not override parameters, so each depth gets a copy of rtl/
# with the default of BANK_QUEUE_DEPTH in the top changed.
sim-depth: ## workload run at BANK_QUEUE_DEPTH 3 to 6, each at 2 accesses a cycle
	@failed=0; \
	for depth in $(SIM_DEPTHS); do \
	    dir=$(SIM_DIR)/depth_$$depth; \
	    rm -rf $$dir; \
	    mkdir -p $$dir/rtl; \
	    cp rtl/*.v $$dir/rtl/; \
	    sed -i -E 's/^([[:space:]]*parameter[[:space:]]+BANK_QUEUE_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1'$$depth'/' $$dir/rtl/dmem.v; \
	    if ! grep -Eq "^[[:space:]]*parameter[[:space:]]+BANK_QUEUE_DEPTH[[:space:]]*=[[:space:]]*$$depth\b" $$dir/rtl/dmem.v; then \
	        echo "depth $$depth: no BANK_QUEUE_DEPTH default found in rtl/dmem.v"; exit 1; \
	    fi; \
	    $(VERILATOR_SIM) --Mdir $$dir/obj -o Vdmem_tb $(SIM_MODELS) $$(ls $$dir/rtl/*.v | sort) $(SIM_BENCH) \
	        > $$dir/build.log 2>&1 || { tail -40 $$dir/build.log; exit 1; }; \
	    $$dir/obj/Vdmem_tb +test=workload +period_ns=$(SIM_PERIOD_NS) > $$dir/workload.log 2>&1; \
	    rate=$$(awk '$$1 == "FIGURE" && $$2 == "stream_accesses_per_cycle" {print $$3}' $$dir/workload.log); \
	    last=$$(grep -v '^- ' $$dir/workload.log | tail -1); \
	    if [ -z "$$rate" ]; then \
	        echo "depth $$depth: no stream_accesses_per_cycle figure"; failed=$$((failed + 1)); \
	        grep -v '^- ' $$dir/workload.log | tail -3; \
	    elif awk -v rate=$$rate 'BEGIN {exit !(rate < 2.0)}'; then \
	        echo "depth $$depth: stream_accesses_per_cycle $$rate, below 2.0"; failed=$$((failed + 1)); \
	    else \
	        echo "depth $$depth: stream_accesses_per_cycle $$rate ($$last)"; \
	        [ "$$last" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	    fi; \
	done; \
	[ $$failed -eq 0 ]

# ------------------------------------------------------------------------------
# Head age and hold count checks on patched RTL
# ------------------------------------------------------------------------------

# Each case patches a copy of rtl/, and each run that its 'Runs:' line names
# must then fail with the message of its 'Fails:' line. A case that does not
# apply exactly fails the target.
sim-age-selftest: ## the head age and HOLD_CYCLES checks must fail on each patched copy of rtl/
	@for case in tests/cases/age_limit_*.patch tests/cases/hold_cycles_*.patch; do \
	    message=$$(sed -n 's/^# Fails: //p' $$case); \
	    tests=$$(sed -n 's/^# Runs: //p' $$case); \
	    [ -n "$$message" ] && [ -n "$$tests" ] || { echo "$$case: no 'Fails' or 'Runs' line"; exit 1; }; \
	    dir=$(SIM_DIR)/$$(basename $$case .patch); \
	    rm -rf $$dir; \
	    mkdir -p $$dir/rtl; \
	    cp rtl/*.v $$dir/rtl/; \
	    patch --silent --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p1 -d $$dir < $$case \
	        || { echo "$$case: does not apply to rtl/"; exit 1; }; \
	    $(VERILATOR_SIM) --Mdir $$dir/obj -o Vdmem_tb $(SIM_MODELS) $$(ls $$dir/rtl/*.v | sort) $(SIM_BENCH) \
	        > $$dir/build.log 2>&1 || { tail -40 $$dir/build.log; exit 1; }; \
	    for test in $$tests; do \
	        $$dir/obj/Vdmem_tb +test=$$test +period_ns=$(SIM_PERIOD_NS) > $$dir/$$test.log 2>&1; \
	        if grep -qx 'BENCH PASS' $$dir/$$test.log; then \
	            echo "$$case: $$test passed"; exit 1; fi; \
	        grep -q "^BENCH FAIL $$test: $$message" $$dir/$$test.log \
	            || { echo "$$case: $$test gave no '$$message' failure"; grep -v '^- ' $$dir/$$test.log | tail -3; exit 1; }; \
	        echo "$$case: $$(grep -m1 '^BENCH FAIL' $$dir/$$test.log)"; \
	    done; \
	done

.PHONY: sim sim-depth sim-age-selftest
