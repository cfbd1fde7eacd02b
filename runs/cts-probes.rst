.. ============================================================================
.. cts-probes.rst                     Clock tree probes on the base placement
.. ============================================================================

==========================================
Runs cts-probes: clock tree and scan order
==========================================

Three clock tree runs were made on the placed database of run place-base
(RTL of commit 33f67d1), to find why the earlier attempts (run cts-trial)
missed hold so widely. Each ran the flow's tree step on 4 threads with the
SRAM clock hooks. Runs A and B stopped after the tree with the SDC read
again and no repair; run C is the tree step as the flow now has it,
repair included.

Arrivals at the flop clock pins, taken from the timer after the tree, show
that the gated flops are balanced against the ungated ones. The 215 ps of
run cts-trial was the gate clock pins themselves, which are early by their
own insertion delay, and not the flops behind them::

    PROBE gated   fast n=7114 min 185 p5 186 med 206 p95 216 max 229   (run B)
    PROBE ungated fast n=7042 min 201 p5 204 med 210 p95 221 max 232
    PROBE gated   slow n=7114 min 363 p5 365 med 400 p95 422 max 435
    PROBE ungated slow n=7042 min 393 p5 399 med 411 p95 421 max 442

The worst hold endpoints were all scan inputs, for example
``bank[2].channel.input_data[52]/SI`` at -60.5 ps. The chains are stitched
after global placement by location alone, so nearly every link joins two
flops of different clock leaves, and often a gated flop to an ungated one.
Hold repair then has to pad thousands of shift paths.

Two changes followed. The tree is built of BUFx12, which lowered the
insertion delay and the spread against the BUFx24 that the builder chose by
itself (run A against run B). After the tree the chains are stitched again
with the same strips, keeping the flops of each clock leaf together in the
order in which the snake meets the leaves (run C). Each synchronizer pair
stays together, and the chain lengths stay at 2,022 to 2,024 and 243.

=====================================  ==========  ==========  ==============
Figure                                 Run A       Run B       Run C
=====================================  ==========  ==========  ==============
Tree buffers                           BUFx24      BUFx12      BUFx12
Chains after the tree                  as placed   as placed   by clock leaf
Median flop arrival, slow (ps)         424         411         411
Flop arrival spread, fast (ps)         189-245     185-232     185-232
Worst hold before repair (ps)          -81.0       -60.5       not recorded
Hold endpoints before repair           n/a         n/a         3,859
Hold buffers, tree step                n/a         n/a         3,751
Hold repair converged                  n/a         n/a         yes
=====================================  ==========  ==========  ==============

For comparison, the tree step of the same flow without the second
stitching found 10,276 hold endpoints, inserted 9,483 buffers and stopped
with -36.6 ps unrepaired (RSZ-0064), in 17 minutes against 10.

Global routing of run C (the rehearsal of the routing stages, 8 threads)
had no overflow (26.6% of the derated tracks), but hold fell again by up
to 75 ps against the tree step's estimate: 3,362 endpoints with a worst of
-64.6 ps, repaired with 3,708 more buffers in about 50 minutes. A hold
margin of 30 ps at the tree step, tried on the placement of run route-base
to move that work forward, did not converge (16,562 buffers and still
-41 ps after 14,740 iterations) and was dropped. The mismatch between the tree step's wire estimate and global
routing is open.
