# ==============================================================================
# dmem.limits.toml                Rothesay-DMEM specification limits
# ==============================================================================

kind = "block"
kit  = "asap7"

# Ceiling of twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Each SRAM at 2.5 mW with all banks active
[power]
macro_mw.fakeram_256x64 = 2.5

# ==============================================================================
# Clocks
# ==============================================================================

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.156
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = ["csr_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = ["core_clk", "csr_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

# ==============================================================================
# Ports, functional mode
# ==============================================================================

[[timing.port]]
name      = ["req0_*", "req1_*"]
modes     = ["func"]
input_pct = [0, 50]

[[timing.port]]
name       = ["issue_stall"]
modes      = ["func"]
output_pct = [0, 55]

[[timing.port]]
name       = ["ret0_*", "ret1_*"]
modes      = ["func"]
output_pct = [0, 40]

[[timing.port]]
name       = ["dma_*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name      = ["csr_req", "csr_write", "csr_addr", "csr_wdata", "csr_ack", "csr_rdata"]
modes     = ["func"]
input_ns  = [0, 4.0]
output_ns = [0, 4.0]

# ==============================================================================
# Ports, scan shift mode
# ==============================================================================

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ==============================================================================
# Port drivers and loads, every mode
# ==============================================================================

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# ==============================================================================
# Goals
# ==============================================================================

# Two accesses a cycle on conflict-free streams, from the workload run
[[goal]]
figure = "bench_stream_accesses_per_cycle"
min    = 2.0

# Conflict-free load latency, from the workload run
[[goal]]
figure = "bench_load_latency_cycles"
max    = 8

# Sixteen fakeram_256x64 macros of 16.72 x 42.0 um
[[goal]]
figure = "macro_area_um2"
min    = 11235

# Outline fixed at RTL freeze from 56% utilization: die 213.408 x 216.000 um
[[goal]]
figure = "die_area_um2"
max    = 46097
