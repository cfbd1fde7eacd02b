.. ============================================================================
.. cts-trial.rst                      First clock tree attempt
.. ============================================================================

===============================
Run cts-trial: first clock tree
===============================

A first clock tree was built on the placed database of run place-base, to
judge the tree before the clock tree stage is set up in the flow. It used
the SRAM clock hooks of ``flow/cts_pre.tcl`` and ``flow/cts_post.tcl``, no
repair inside the tree step, a 45 ps setup margin and a 15 ps hold margin,
on 6 threads. The run was stopped in hold repair. It is not part of the flow
and its database is not kept.

The tree builder split the clock as below (``CTS-0098`` to ``CTS-0102``)::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 81 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 7044 sinks.
    [INFO CTS-0099]  Sinks 7456            (core_clk_regs)
    [INFO CTS-0102]  Path depth 5 - 6      (core_clk_regs)
    [INFO CTS-0102]  Path depth 2 - 2      (each gated entry clock)
    [INFO RSZ-0046] Found 13826 endpoints with hold violations.

The 81 "macro" sinks are the 81 clock gates (16 store buffer entries, 16
reorder entries, 48 bank queue entries and the intake check register). The
builder gave them a short tree of their own, so the 7,000 flops behind the
gates are clocked well ahead of the ungated flops, and every path from a
gated flop into an ungated one misses hold. Hold repair inserted 5,700
buffers in 4,200 iterations without moving the worst endpoint (-74.6 ps at
``bank[3].channel.input_data[18]/SI``), and the run was stopped.

Next: the clock gates must be balanced against the register tree, either by
building the gated entry clocks as part of the register tree (gates placed
as leaves at the register tree's depth) or by a trunk of our own down to the
gates. This is the first item of the clock tree stage.

=========================  ===========================
Figure                     Value
=========================  ===========================
Hold endpoints after tree  13,826
Hold buffers when stopped  5,729
Worst hold at stop         -74.6 ps (fast corner)
Setup endpoints repaired   1,402 found, not all met
=========================  ===========================
