# ==============================================================================
# patches_probe.tcl                  Router patches before and after extraction
# ==============================================================================

# Probe for run round2-trial, on the flow's gcd example for the kit, built to
# its routed database with
#   make -C $FLOW_HOME DESIGN_CONFIG=$FLOW_HOME/designs/asap7/gcd/config.mk \
#        WORK_HOME=$PWD NUM_CORES=2 do-yosys-canonicalize do-yosys do-1_synth \
#        do-floorplan do-place do-cts do-5_1_grt do-5_2_route
# and run from that folder with 'openroad -no_init -threads 2 -exit'. It
# takes every wire off, routes the die again as round 2 does, and writes a
# DEF after each later step of round 2. The count of RECT patches in each
# DEF's NETS section gave 507, 507, 507 and 0: extraction takes them out.

read_db results/asap7/gcd/base/5_2_route.odb
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
detailed_route -droute_end_iter 20 -verbose 0
write_def after_route.def
filler_placement -prefix ECO_FILL_ {FILLERxp5_ASAP7_75t_R DECAPx1_ASAP7_75t_R}
write_def after_fill.def
global_connect
write_def after_connect.def
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_def after_extraction.def
