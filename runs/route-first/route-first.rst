.. ============================================================================
.. route-first.rst                    Detailed routing of the frozen RTL
.. ============================================================================

========================================
Run route-first: into detailed routing
========================================

The frozen RTL (commit f4a478c) was built again from an empty build folder
with the flow of commit 55f924c, 8 threads throughout: synthesis, floorplan
and placement (25 minutes, the same figures as run route-base: 76,406 cells
synthesized, 74,438 placed without taps, 51% utilization, WNS 0), the tree
step (7.5 minutes; setup +46.2 ps, 4,349 hold buffers, as in run
route-fix), then global and detailed routing.

Detailed routing with the stock global-route derating
-----------------------------------------------------

The first attempt routed from the stock global routing (commit 4b241fe:
27.01% of the derated tracks, no overflow, setup +43.3 ps, hold +10.0 ps
after 980 hold buffers, 31 minutes). The router's first pass took 56
minutes on 8 threads (33 GB at its peak) and left 37,006 violations; a
third are M2 end-of-line keep-outs::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    312      0    216      0     92      0     14      0
    EOL                  0      0   2302      0    472      0    152      0     25      0      6      0      4
    Metal Spacing      326      0    876      0   2186      0    177      0    232      0    122      0      8
    Recheck             33      0   4523      0   2905      0    868      0    226      0     45      0      3
    Short                0      1   3370    131   1097     30    207     36    165     14    145      2      0
    eolKeepOut           0      0  13188      0   1646      0    696      0    108      0     33      0     12
    Total wire length = 866272 um   (M2 168,244, M3 333,669, M4 174,349, M5 115,009, M6 70,454, M7 4,544)

The second pass had reached 30% after 20 minutes (27,674 violations left
in the part done so far). It was stopped there, since at that pace the
router's passes would not end within the session, and the derating of run
route-derate's second setting was taken into the flow instead.

Detailed routing with the derating of run route-derate
------------------------------------------------------

Global routing with 0.50 on M2, 0.40 on M3 and 0.15 on M4 to M7 is the
second setting of run route-derate (no overflow, setup +46.0 ps and hold
+10.0 ps in the repair tables, 251 hold buffers); that database, made in
a build folder of its own with the same hook, was taken as this run's
global routing, and the flow's stamps were brought up to the committed
setting. Detailed routing was started with ``ROUTE_END_ITERATION=1`` so
that a routed database, clean or not, would reach finish and GDS. The
first pass took 52 minutes (33 GB at its peak) and left 29,772
violations, 20% fewer than with the stock derating, with less wire on M2
and M3 and more on M5::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    225      0    382      0     96      0     31      0
    EOL                  0   1474      0    210      0    164      0     17      0     10      0      2
    Metal Spacing      304    560      0   1434      0    366      0    281      0    133      0      7
    Recheck             28   4615      0   2813      0   1082      0    280      0     32      0      2
    Short                0   1773     68    470     19    327     54    338      9    163      4      4
    eolKeepOut           0  10281      0    742      0    807      0    105      0     51      0      9
    Total wire length = 855196 um   (M2 132,632, M3 269,442, M4 190,553, M5 169,547, M6 83,452, M7 9,568)

An end iteration of 1 still runs the router's second pass (passes 0 and
1), which the cap was meant to leave out. The second pass was slower than
the first: 40% after 28 minutes with 22,027 violations left in the whole
database, and 80% after 57.5 minutes with 9,501 (35 GB). It was stopped
there, an hour before the session's end, so that the records could land;
no routed database was written, and fill, finish, GDS and the whole
sign-off run were not reached::

    Completing 40% with 22027 violations.
    elapsed time = 00:27:45, memory = 33842.89 (MB).
    Completing 80% with 9501 violations.
    elapsed time = 00:57:32, memory = 34911.91 (MB).

What follows from it: two passes of this router take about two hours at
this size on 8 threads, and the violations fall by two thirds in the
second pass, so the next run starts with the full pass count (no cap) in a
session of its own, with finish, GDS and the whole sign-off after it.

.. image:: dmem_grt.png
   :alt: Placement at global routing, run route-first
