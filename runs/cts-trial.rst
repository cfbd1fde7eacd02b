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

Second attempt: tree alone, from the CI placement
-------------------------------------------------

The tree was built again on the placed database of run place-base (commit
aa25aae), once with the flow's tree options and once with
``-balance_levels`` added, and timed after the SDC was read again with
``clock_tree_built`` set, without any repair. The second option is gone
from this OpenROAD, and both runs wrote the same database::

    [WARNING CTS-0132] -balance_levels is obsolete.
    4_1_cts      245 s   sha1 089b7f95c13d90aa7497   (both runs)

Timed without repair (``report_worst_slack``, ``report_clock_skew``)::

    worst slack min -71.66
    worst slack max -401.01
    hold endpoints below zero: 5777
    Clock core_clk
     452.46 source latency bank[5].channel.slot0_valid/CLK ^
    -237.55 target latency bank[5].channel.queue.slot[0].gate.gate/CLK ^
     249.92 setup skew

The clock gates sit about 215 ps ahead of the flops, so the gate enables
also miss setup (``reorder.entry[4].gate.gate/ENA`` at -56.2 ps, with the
gate clocked at 293 ps against 498 ps at the launching flop).

The worst setup misses are in the bounded group, not in ``core_clk``. After
the tree the input delay of ``core_rst_n`` counts from the mean register
arrival (508 ps), and its bound of one period then leaves 520 ps to reach
``issue_stall``, whose output gate takes the synchronized reset::

    core_rst_n (in)                 527.5
    _101656_/Y (AO21x2, scan bypass) 766.8
    _102977_/Y (AND2x2)             926.5
    issue_stall (out)              1011.4   required 520.2   slack -491.2

The same bound reaches ``dma_rsp_valid``, both ``ret`` valids,
``dma_req_ready`` and the DMA response FIFO (through the reset-gated
``dma_rsp_valid``), from -281 to -491 ps.

Next, for the clock tree stage: the gates must be balanced against the
register tree (hold, and setup of the gate enables), and the reset gates on
the port outputs, which make the asynchronous reset inputs reach outputs
and the DMA response FIFO combinationally, need either an RTL change (ports
that close at the first edge of the reset, when the logic behind them
enters reset, as review item R7 allows) or a bound that the specification
justifies.
