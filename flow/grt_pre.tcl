# ==============================================================================
# grt_pre.tcl                        Global-route derating by layer
# ==============================================================================

# The floorplan's stock derating (0.25 on M2 to M7) stays in force for the
# placer. Global routing alone takes more off the two lowest signal layers
# and less off the four above: M2 carries a supply rail every row and the
# cells' pin access, M3 the via stacks from M2 to the M5 straps, and with
# the stock figure the detailed router's first pass left 37,006 violations,
# a third of them M2 end-of-line keep-outs, while M7 carried under 1% of the
# wire. Wire that leaves M2 and M3 needs room on M4 to M7: with 0.25 kept
# there, the clock nets (M5 to M7 only) took detours of up to 14 times their
# span around the reorder buffer and hold missed by 148 ps (run
# route-derate); with 0.15 the clock guides stayed as with the stock
# figure and repair needed 251 hold buffers instead of 980.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.15

# Hold repair here aims at the margin measured against sign-off (config.mk).
set ::env(HOLD_SLACK_MARGIN) $::env(DMEM_GRT_HOLD_MARGIN)

# ------------------------------------------------------------------------------
# Wide clock nets
# ------------------------------------------------------------------------------

# The global router applies the clock layers to non-leaf clock nets only, so
# leaf nets run on M2 to M4 as signals do, and their wire took far register
# clock pins to 71 ps at TT against a limit of 60 (run base-rebuild). Clock
# nets with no rule of their own get twice the width on the layers that
# DMEM_CLOCK_WIDE_LAYERS lists. The rule names every routing layer, since
# the parasitics estimate of global routing crashes on a layer that it
# leaves out.
if {$::env(DMEM_CLOCK_WIDE_LAYERS) ne ""} {
    set tech  [ord::get_db_tech]
    set block [ord::get_db_block]
    set clock_rule [odb::dbTechNonDefaultRule_create $block dmem_clock_wide]
    foreach name {M2 M3 M4 M5 M6 M7} {
        set layer  [$tech findLayer $name]
        set factor [expr {$name in $::env(DMEM_CLOCK_WIDE_LAYERS) ? 2 : 1}]
        set rule   [odb::dbTechLayerRule_create $clock_rule $layer]
        $rule setWidth [expr {$factor * [$layer getWidth]}]
        $rule setSpacing [$layer getSpacing]
    }
    # Nets that drive only tree buffers already run on the clock layers, so
    # the rule goes to leaf nets alone. On every clock net it filled M5 to M7
    # over the reorder buffer's gated trees, and global routing gave up the
    # rule net by net after 30 passes each (GRT-0273, run clock-wide).
    set wide_clock_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
            continue
        }
        set leaf 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
                set leaf 1
            }
        }
        if {$leaf} {
            $net setNonDefaultRule $clock_rule
            incr wide_clock_nets
        }
    }
    utl::info FLW 961 "$wide_clock_nets clock nets on the wide rule"
}
