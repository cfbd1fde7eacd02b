# ==============================================================================
# liberty.tcl                        Timing model of one corner
# ==============================================================================

source $::env(DMEM_VIEWS_KIT)
set views  $::env(DMEM_VIEWS_DIR)
set corner $::env(DMEM_VIEWS_CORNER)

# One corner a session. With both loaded, the fast model took the slow
# corner's clock-to-output, which hides hold misses at the chip level.
foreach file $kit([string toupper $corner]_LIB_FILES) {
    read_liberty $file
}

read_db $::env(DMEM_VIEWS_ODB)
read_spef $views/dmem_$corner.spef
read_sdc $views/dmem_model_$corner.sdc

# The arcs come out without the derates of the constraints, which the tool
# does not apply. The chip derates them as it derates any other cell. This
# is the model as written; liberty_margins.py then holds it to the flat
# netlist's slack.
file mkdir $views/model
write_timing_model -library_name dmem_$corner -cell_name dmem $views/model/dmem_${corner}_written.lib
