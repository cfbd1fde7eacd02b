# ==============================================================================
# cts_pre.tcl                        SRAM clock pins off the tree
# ==============================================================================

# The tree builder puts SRAMs on a macro tree of their own, clocked well ahead
# of the flops. Their clock pins leave the net here, with the net's name kept
# on the instance, and join register leaves once the tree is built.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set pin [$inst findITerm clk]
    odb::dbStringProperty_create $inst dmem_clock_net [[$pin getNet] getName]
    $pin disconnect
}

# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5.
set_wire_rc -clock -layer M5
