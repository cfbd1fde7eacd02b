.. ============================================================================
.. clean-rebuild.rst                  Rebuild with the clock fix, stopped
.. ============================================================================

======================================================================
Run clean-rebuild: make signoff from a clean clone, stopped in routing
======================================================================

This run was to rebuild the base with the clock fix of run clock-leaf
from a clean clone and an empty build folder, and to give both whole
sign-offs with ``--record``. It was stopped in the detailed router's
third pass, at the end of the session, so it gave no routed database and
no verdict.

Course of the run
-----------------

The clone was made at commit 261d11b, and placement ran there while two
global-routing variants of run clock-leaf ran beside it. The clone was
then moved forward to the commits that set the tree and routing settings,
and each ``make`` reused the stages whose inputs had not changed, by
their content stamps. Synthesis, floorplan and placement did not change
after 261d11b. The run is therefore not the single uninterrupted run from
a clean clone that the closure asks for.

The table gives the stage times, on 8 threads and 12 for the detailed
router.

========================  ===========  ==========================================
Stage                     Time         Note
========================  ===========  ==========================================
Synthesis                 2 min 27 s
Floorplan to placement    9 min 54 s   with two global routings beside it
Tree step                 3 min 15 s   3,594 hold buffers, as in run clock-wide
Global routing            20 min 50 s  failed twice in the new clock step (1)
Detailed routing, pass 0  36 min       64,713 violations (29,421 in base-rebuild)
Detailed routing, pass 1  52 min       21,538 violations (4,674 in base-rebuild)
Detailed routing, pass 2  stopped      19,346 violations at 80% of the pass
========================  ===========  ==========================================

(1) The step after global routing first stopped on ``CTS_BUF_LIST``,
which the flow clears before the routing stage, and then on ``EST-0104
inconsistent parasitics state`` in repair after the edits. Commits
2c39af9 and a90bd77 fixed both, and the stage was run again.

Global routing gave no overflow, and the clock step moved 35 clock pins
onto 9 new leaf buffers. On the global routes the worst clock pin read
42.8 ps at TT (run clock-leaf).

Detailed routing
----------------

The router's first passes left more than twice the violations of run
base-rebuild, and most of the new ones are on the wide clock wires. Of
the 10,000 markers written after pass 1, 9,945 of the ``Rect Only``
kind lie on clock nets, on M3 (2,150), M4 (2,315) and M5 (5,425):

::

    violation type: Rect Only
        srcs: net:clknet_3_5__leaf_bank\[3\].channel.queue.slot\[1\].entry_clk
        bbox = (25.0200, 57.3010) - (25.0380, 57.3210) on Layer M3

M1 to M6 of the kit carry ``LEF58_RECTONLY``, and a wire twice the
layer's width that meets a pin, a via or a narrow wire leaves a shape
that is not a rectangle. The wide rule of runs clock-wide and clock-leaf
therefore costs the router many passes on every leaf net. It was judged
at global routing only, where this does not show.

Outcome
-------

The run was stopped at 80% of pass 2, after 2 h 9 min of detailed
routing, so no layout, sign-off, 900 MHz round or view was made from it.
The flow now leaves the wide rule off and keeps the SRAM leaves and the
clock step after global routing, which on the global routes read no
clock pin over 55 ps at TT (run clock-leaf). ``make signoff`` from a
clean clone is still to be run with that flow.
