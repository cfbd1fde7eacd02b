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
