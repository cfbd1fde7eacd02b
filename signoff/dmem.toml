# ==============================================================================
# dmem.toml                          Sign-off configuration, base revision
# ==============================================================================

include = "signoff/dmem.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/dmem/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/dmem/base/6_final.odb"
gds   = "build/flow/results/asap7/dmem/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
