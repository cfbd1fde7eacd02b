.. ============================================================================
.. clock-leaf.rst                     Clock leaf repair after global routing
.. ============================================================================

=====================================================
Run clock-leaf: clock leaves judged at global routing
=====================================================

Run clock-wide left one cause of the clock slew miss at TT standing. With
the SRAM clocks on leaf buffers of their own and leaf wires twice as wide
on M3 to M7, the worst pins fell from 75 ps to at most 57 ps, except two
flops of one gated leaf whose branch the global router laid on M2 (125.8
ps). This run looked for a fix that does not depend on which leaf the
router happens to lay on M2.

Every variant ran the tree step or global routing in a build folder of
its own, from run base-rebuild's placement or from run clock-wide's tree
step, and was judged as in run clock-wide: OpenSTA at TT with sign-off's
TT Liberty, the func constraints and global-route parasitics, on every
register and SRAM clock pin.

Variants
--------

The table gives the variants in the order they ran.

==========  ===============================================  ==========  ==========  =================  ==========
Variant     Change against run clock-wide's variant A        Pins > 60   Pins > 55   Worst pin (ps)     Setup (1)
==========  ===============================================  ==========  ==========  =================  ==========
A           none (run clock-wide)                            2           7           125.8 (2)          +47.0
d20         leaf diameter 20 um in the tree step             4           5           116.8 (3)          +46.0
ra          resistance-aware global routing                  n/a         n/a         crashed (4)        n/a
r20, r25    tree-step split of sinks beyond 20 or 25 um      n/a         n/a         stopped (5)        n/a
aL          wide rule on leaf nets only                      2           7           60.1 (6)           +46.8
r25L        aL with the tree-step split beyond 25 um         7           8           71.5 (7)           +47.0
r30L        aL with the tree-step split beyond 30 um         1           1           71.9 (3)           +44.1
==========  ===============================================  ==========  ==========  =================  ==========

(1) Repair table of global routing, at SS and 1.156 ns, in ps.
(2) ``store_buffer.entry[9].data_reg[30]``, on M2.
(3) ``store_buffer.entry[12].data_reg[30]``, on M2.
(4) ``grt::FastRouteCore::getWireResistance``, signal 11, after 15 minutes.
(5) The router gave up the wide rule net by net after 30 passes each
    (``GRT-0273 Disabled NDR (to reduce congestion)``, three nets of the
    reorder buffer's gated trees) and was stopped.
(6) ``reorder.entry[14].control_reg[9]``.
(7) ``store_buffer.entry[1].data_reg[35]``.

The tree builder did not apply the leaf diameter to the gated trees
under the entry clock gates (d20), so their far flops stayed on the
same leaves. Splitting far sinks in the tree step did help, but which
leaf then took an M2 branch moved from run to run (r25L, r30L). Each
variant that widened every clock net, not only the leaves, filled M5 to
M7 over the reorder buffer's gated trees, where the non-leaf nets run
already, and global routing gave up its rule (r20, r25). Restricting the
rule to leaf nets (aL) removed the M2 branch of run clock-wide, but left
two pins at 60.1 ps.

Fix
---

The pins that the global routes take over budget are split off after
global routing instead of being predicted in the tree step
(``flow/grt_post.tcl``). Every clock pin is timed at the slow corner on
the global routes. Where a leaf has pins over 50 ps, those pins move, in
groups of 15 um, to a new leaf buffer of the same cell at the group's
centre, driven by the leaf buffer's own parent net, so the span becomes a
tree net on the clock layers. The new nets are routed incrementally, and
setup and hold are repaired again. On the 61 pins over 40 ps at TT in
variant aL, the slow corner read 1.10 to 1.19 times the TT figure (1.14
on average), so 50 ps at the slow corner is about 44 ps at TT.

Tried on variant aL's global-routed database, the step moved 35 pins of
five leaves onto 9 new buffers, and the worst clock pin then read 49.4 ps
at the slow corner. Worst hold on the global routes fell from +14.0 to
+9.1 ps before repair, which is why the step repairs timing again.

Result at global routing
------------------------

The flow now gives the SRAM clocks leaf buffers of their own, widens leaf
clock nets on M3 to M7, and runs the step above with a budget of 50 ps.
In run clean-rebuild it ran on the same tree and routes as variant aL.

::

    [INFO RSZ-0032] Inserted 1291 hold buffers.
    [INFO FLW-0971] round 1: 35 clock pins over 50 ps moved to 9 leaf buffers
    [INFO RSZ-0032] Inserted 9 hold buffers.
    [INFO FLW-0972] worst clock pin slew 49.4 ps at the slow corner

The table compares the judge's figures on the global routes with those of
run base-rebuild.

=================================  ==============  ==============
Figure                             base-rebuild    clean-rebuild
=================================  ==============  ==============
Clock pins timed at TT             14,511          14,511
Clock pins over 60 ps at TT        30              0
Clock pins over 50 ps at TT        n/a             0
Worst clock pin at TT              96.1 ps         42.8 ps
Setup at SS, repair table          +45.6 ps        +46.8 ps
Hold at FF, repair table           +14.0 ps        +14.0 ps
Hold buffers, global routing       1,934           1,300
Overflow                           none            none
=================================  ==============  ==============

Whether the routed database keeps these figures is judged by sign-off in
run clean-rebuild.

Without the wide rule
---------------------

Run clean-rebuild then showed that the wide wires break the kit's
rectangles-only rule on M3 to M5 in detailed routing. The same tree was
therefore routed globally once more with the SRAM leaves and the step
above, but no wide rule.

::

    [INFO RSZ-0032] Inserted 1446 hold buffers.
    [INFO FLW-0971] round 1: 70 clock pins over 50 ps moved to 19 leaf buffers
    [INFO RSZ-0032] Inserted 15 hold buffers.
    [INFO FLW-0972] worst clock pin slew 49.8 ps at the slow corner

The judge read no clock pin over 55 ps at TT. The worst pin is the clock
pin of a clock gate on the root's delay net (50.9 ps), and the worst
register clock pin reads 43.9 ps. Setup read +45.7 ps in the repair
table, hold +14.0 ps, with no overflow and 27.4% of the derated tracks
used. The flow takes this setting, with the wide rule off. It has not
been routed.
