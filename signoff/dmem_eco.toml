# ==============================================================================
# dmem_eco.toml                      Sign-off configuration, 900 MHz revision
# ==============================================================================

include = "signoff/dmem.limits.toml"
design  = "design.json"
patience = 4

# The final database of the eco900 variant by default; -D stage=NAME judges
# the database that one round wrote (NAME as in eco/NAME.tcl).
[vars]
variant = "eco900"
stage   = "6_final"

[files]
synth = "build/flow/results/asap7/dmem/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/dmem/$variant/$stage.odb"
gds   = "build/flow/results/asap7/dmem/$variant/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# ==============================================================================
# Frozen base
# ==============================================================================

# The rounds may resize, swap threshold voltage, move and add standard cells.
# M8 and M9 and the vias onto them carry supply only, so their shapes are
# the power grid's and stay as they were.
[frozen]
start  = "build/flow/results/asap7/dmem/base_eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the 900 MHz revision is a timing ECO on the routed base database after its closing ECO"

# ==============================================================================
# Modes
# ==============================================================================

# The workload runs core_clk at the signed-off period, as power needs.
[power]
workload = "test=workload +period_ns=1.111"

# The SDC takes the core_clk period from CORE_CLK_PERIOD_PS. Shift runs at
# 10 ns whatever it says.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_CLK_PERIOD_PS = "1111" }

# ==============================================================================
# Scan
# ==============================================================================

# In func the scan ports are idle, and they keep the shift budget of 40% of
# the clock of their chain, core_clk for chains 0 to 6 and csr_clk for 7.
[[timing.port]]
name       = ["scan_in", "scan_out"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

# The RTL carries the scan ports with scan_out tied low; the chains are
# stitched on the database, and functional mode holds both enables low.
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched on the placed database; func holds scan_en and scan_mode low"

# ==============================================================================
# Structure
# ==============================================================================

# The memory aliases every 32 KB, and bits 2 to 0 give way to the byte enables.
[[allow]]
what   = "unread_input"
names  = ["req0_addr[0]", "req0_addr[1]", "req0_addr[2]", "req0_addr[15]", "req0_addr[16]", "req0_addr[17]",
          "req0_addr[18]", "req0_addr[19]", "req0_addr[20]", "req0_addr[21]", "req0_addr[22]", "req0_addr[23]",
          "req0_addr[24]", "req0_addr[25]", "req0_addr[26]", "req0_addr[27]", "req0_addr[28]", "req0_addr[29]",
          "req0_addr[30]", "req0_addr[31]",
          "req1_addr[0]", "req1_addr[1]", "req1_addr[2]", "req1_addr[15]", "req1_addr[16]", "req1_addr[17]",
          "req1_addr[18]", "req1_addr[19]", "req1_addr[20]", "req1_addr[21]", "req1_addr[22]", "req1_addr[23]",
          "req1_addr[24]", "req1_addr[25]", "req1_addr[26]", "req1_addr[27]", "req1_addr[28]", "req1_addr[29]",
          "req1_addr[30]", "req1_addr[31]"]
reason = "only addr[14:3] is decoded; the memory aliases every 32 KB and the byte enables replace addr[2:0]"

# ==============================================================================
# Clock-domain crossings
# ==============================================================================

# Request and acknowledge flags of the two four-phase handshakes
[[crossing]]
scheme = "synchroniser"
from   = ["csr.counter_ack_reg", "csr.counter_req", "csr.watermark_ack", "csr.watermark_req_reg"]
reason = "four-phase handshake flags between core_clk and csr_clk, each through a two-flop dmem_sync"

# Core-domain reset state, read by the register port while the core is held
# in reset
[[crossing]]
scheme = "synchroniser"
from   = ["core_reset_sync.fourth_stage"]
reason = "last stage of the core reset synchronizer, a core_clk flop, into a two-flop dmem_sync of csr_clk that lets register reads complete while the core domain is in reset"

# Held data, captured only once the request flag has passed its synchronizer
[[crossing]]
scheme = "qualified"
from   = ["csr.watermark_hold_reg", "csr.counter_hold", "csr.counter_loaded"]
reason = "held data of the handshakes, stable from before the request rises until the acknowledge returns; the loaded mark alone can fall at a core reset during a capture, where either value is safe and the flop has a csr_clk period to settle"

# Reset inputs, asserted asynchronously and released through dmem_reset_sync
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "csr_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs; each reaches only the two release flops of its reset synchronizer"

# In shift the synchronizers are bypassed, and each reset input reaches the
# synchronous reset of every flop of its domain through the bypass mux.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "csr_rst_n"]
modes  = ["shift"]
reason = "scan shift takes both resets straight from the ports; the tester holds them high and static for the whole shift"

# ==============================================================================
# Goals of the ECO
# ==============================================================================

# The fast speed bin runs core_clk at 900 MHz.
[[goal]]
figure = "period_core_clk_ns"
max    = 1.111

# Cells added, removed, resized (threshold-voltage swaps included) and moved,
# as a share of the 82,288 standard cells with a signal pin in the start
# database of run hold-count (taps, fillers and SRAMs left out), the count
# that round 1 prints
[[goal]]
figure = "eco_touched_cells_pct"
value  = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / 82288"
max    = 5.0

# ==============================================================================
# Outline and clock tree targets
# ==============================================================================

[[goal]]
figure = "core_aspect_ratio"
value  = "max(core_width_um, core_height_um) / min(core_width_um, core_height_um)"
max    = 1.2

[[goal]]
figure = "die_aspect_ratio"
value  = "max(die_width_um, die_height_um) / min(die_width_um, die_height_um)"
max    = 1.2

[[goal]]
figure = "utilisation_pct"

[[goal]]
figure = "clock_latency_ns"

[[goal]]
figure = "clock_skew_ns"
