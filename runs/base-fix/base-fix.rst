.. ============================================================================
.. base-fix.rst                       Flow fixes for the base's misses
.. ============================================================================

===========================================
Run base-fix: the base rebuilt with fixes
===========================================

Run base-eco left four classes of miss on the base revision: scan ports
without a buffer, hold at FF, slew at SS and a clock slew 0.6 ps under
its limit at TT. This run put a fix for each into the flow (commit
af5cf4c) and rebuilt the base from the floorplan in
the cached build folder, since synthesis and the SDC were unchanged. The
flow ran on 8 threads and the router on 12.

Causes and fixes
----------------

The misses, their causes and the fixes are listed below.

=================================  ==========================================  ==========================================
Miss (run base-eco)                Cause                                       Fix in the flow
=================================  ==========================================  ==========================================
scan_in[1], [2], [4] unbuffered    chains stitched after port buffering        BUFx2 (RVT) at every scan port
hold -0.5 ps from scan_in[0]       no port buffer, so repair saw no port path  the same buffers, repaired as other ports
slew at SS 326.7 ps (limit 320)    repair to the limit, extraction added 17%   slew and capacitance margins of 20%
hold at FF -3.4 ps before the ECO  10 ps margin against a 13.4 ps gap          14 ps margin at global routing
clock slew at TT 59.4 ps (60)      leaves of up to 30 registers within 50 um   at most 20 registers within 40 um
=================================  ==========================================  ==========================================

The buffers are placed by ``flow/scan_stitch.tcl`` beside each scan
input and output when it stitches, and the second stitching by clock
leaf keeps them. The other settings are ``SLEW_MARGIN`` and
``CAP_MARGIN`` (placement and global routing), ``DMEM_GRT_HOLD_MARGIN``,
and ``CTS_CLUSTER_SIZE`` with ``CTS_CLUSTER_DIAMETER``.

Placement and clock tree
------------------------

Placement repair with the 20% margins found 81 slew and 11 capacitance
violations and inserted 225 buffers on 81 nets. The placed core_clk slack at SS is
+40.9 ps and at FF hold +5.1 ps (ideal clocks). The tree builder made
359 register leaves on ``core_clk_regs`` (347 of them with 20
registers) and 406 tree buffers, and repair at the tree step inserted
42 setup buffers and 3,881 hold buffers (4,349 in run route-first).

Hold margin at global routing
-----------------------------

The first try used a margin of 20 ps. Global routing found 13,417
endpoints under it, and repair had inserted 889 buffers in nine
minutes to reach +8.6 ps, about a buffer an endpoint, so the run was
stopped. The hold slacks at FF after the tree step, on placement
parasitics with the tree's M5 wire setting, sit close together above
that step's 10 ps margin:

==========================  =========
Hold slack at FF under      Endpoints
==========================  =========
12 ps                       765
14 ps                       2,598
16 ps                       6,981
20 ps                       14,169
==========================  =========

A margin of 14 ps covers the measured gap of 13.4 ps. With it, global
routing found 2,741 endpoints under the margin and inserted 1,934 hold
buffers in 21 minutes.

Global routing
--------------

The stage took 39.5 minutes. From its log and repair tables::

    [INFO RSZ-0038] Inserted 82 buffers in 38 nets.      (repair_design, 20% margins)
    final |  0 |  10 |  7 | ... |   45.631 | ...           (setup, 45 ps margin)
    [INFO RSZ-0032] Inserted 1934 hold buffers.
    final |  0 | 1934 | ... |  +0.6% |  14.001 | ...       (hold, 14 ps margin)
    Total          5390456       1475188           27.37%             0 /  0 /  0

=============================  ===================  ===================
Figure                         route-first          base-fix
=============================  ===================  ===================
Overflow                       none                 none
Setup at SS (repair table)     +46.0 ps             +45.6 ps
Hold at FF (repair table)      +10.0 ps             +14.0 ps
Hold buffers, tree step        4,349                3,881
Hold buffers, global routing   251                  1,934
Cells after global routing     82,186               82,323
M2 / M3 usage                  42.6% / 49.1%        42.2% / 49.2%
=============================  ===================  ===================

Detailed routing
----------------

The router's pin access took 5 minutes 44 seconds on 12 threads (9
minutes on 8 in run gds-first), and its first pass 38 minutes (56).
The first pass left 29,421 violations, again two thirds of them on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      0      1      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    202      0    377      0     63      0     17      0
    EOL                  0   1472      0    201      0    144      0     13      0     14      0      1
    Metal Spacing      335    621      0   1484      0    347      0    279      0    117      0      2
    Recheck             30   4225      0   2741      0   1017      0    229      0     30      0      3
    Short                0   1763     67    529     15    343     44    317     12    136      0      2
    eolKeepOut           0  10530      0    803      0    736      0    102      0     54      0      3

The second pass ran no faster on 12 threads than on 8 (20% done after
13 minutes in both runs).
The second pass ran no faster on 12 threads than on 8: it was 20% done
after 13 minutes and 80% after 54, as in run gds-first. Its time goes to
the few workers over the densest bins, which more threads do not share.

The router was then stopped by the kernel for memory, 1 h 45 min into the
stage and 80% into the second pass (9,580 violations left in the part
done)::

    Completing 80% with 9580 violations.
    elapsed time = 00:53:54, memory = 36679.46 (MB).
    Command terminated by signal 9
    Elapsed time: 1:44:53[h:]min:sec. CPU time: user 64142.22 sys 1150.39 (1037%). Peak memory: 38348612KB.

A whole sign-off run had started beside it: ``make -n signoff`` runs every
recipe line that names ``$(MAKE)``, and the ``signoff`` recipe is one such
line. The recipes now call make through ``SUBMAKE`` (commit af5cf4c), so
``make -n`` only prints. The stage was not started again, since it could
not end within the session, so this run has no routed database; the
final database judged by sign-off is still that of run base-eco.

First pass against pin density
------------------------------

The first pass was run once more on its own, from the same global
routing in a build folder of its own (``DETAILED_ROUTE_ARGS="-droute_end_iter
0"``, 10 threads), so that its markers were written out. It left the
same 29,421 violations, with the same counts at each tenth of the pass,
so the router's result does not depend on its thread count here. The
markers were binned by ``scripts/drc_bins.py`` against the global-routed
database's density map (``flow/density_map.tcl``, bins of 10.8 um). The
report holds at most 10,000 markers of one type, so it lists 27,193 of
them::

    cell share   bins   markers   markers/100um2   pins/um2
      0- 10%      92       106             1.29       0.11
     10- 20%      10       148            14.78       3.12
     20- 30%      25       995            42.54       5.83
     30- 40%      37      2155            74.02       8.71
     40- 50%     104     13238           117.23      12.01
     50- 60%      75      9671           110.55      12.41
     60- 70%       6       871           124.46      13.52

The markers follow the signal pins per um2 almost in proportion, with
no threshold: 84% of them lie in the 179 bins of 40% to 60% cell share
and 12 pins per um2, where each pin sees about one marker. The ten worst
bins (217 to 339 markers each) lie beside the pin edges of the inner
SRAM columns, east of B1 (x 78 to 110 um) and east of A2 (x 142 to 164
um), where the bank channel logic and the SRAM input hold buffers meet;
two of them reach 17.8 pins per um2. M2 end-of-line keep-outs between
neighbouring cells' pin shapes are most of them. This points to pin
access between abutted cells rather than wire congestion, which global
routing shows nowhere, but it was not shown by an experiment.

The next try is one site of padding on each side of every cell in
global and detailed placement, which the flow does not set and which
keeps the pins of neighbouring cells apart. Its placement was made from
the same floorplan in a build folder of its own (``make place
CELL_PAD_IN_SITES_GLOBAL_PLACEMENT=1 CELL_PAD_IN_SITES_DETAIL_PLACEMENT=1``)
and compared by the same density map:

==============================  ============  ============
Placed figure                   base-fix      padded
==============================  ============  ============
Pins per um2, median            9.87          9.65
Pins per um2, 90th percentile   12.73         12.15
Pins per um2, largest bin       17.77         15.35
Bins over 12 pins per um2       75            44
Bins under 5% cell share        91            79
Placement repair buffers        225           409
core_clk slack at SS (ideal)    +40.9 ps      +29.5 ps
==============================  ============  ============

Padding takes the peaks off but moves the median little, and costs 11 ps
of placed slack. Since the markers follow pin density almost in
proportion, it would lower the first pass's count only where neighbours'
pins now stand apart, which the density map cannot show. It was not
taken into the flow, and its router pass was not run.
