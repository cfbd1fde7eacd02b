# ==============================================================================
# store_buffer_mutants.tcl          Entry clock gates as flop enables
# ==============================================================================

# The miter runs on one clock, so each gated entry flop becomes an enable flop
# on the core clock, enabled by its gate's enable. This is what the
# latch-based gate does with scan_en low.
yosys -import
yosys cd store_buffer_mutants

foreach copy {reference mutant} {
    for {set entry 0} {$entry < 16} {incr entry} {
        foreach reg {addr_reg data_reg be_reg} {
            set pattern "\$driver\$$copy.store_buffer.entry?$entry?.$reg"
            set name    "\$driver\$$copy.store_buffer.entry\[$entry\].$reg"
            chtype -set {$dffe} $pattern
            setparam -set EN_POLARITY 1 $pattern
            yosys connect -port $name EN "$copy.store_buffer.entry_write\[$entry\]"
            yosys connect -port $name CLK clk
        }
        delete "$copy.store_buffer.entry?$entry?.gate"
    }
}

yosys cd
