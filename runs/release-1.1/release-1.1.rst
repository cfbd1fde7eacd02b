.. ============================================================================
.. release-1.1.rst                    make signoff from a clean clone, release 1.1
.. ============================================================================

=============================================================
Run release-1.1: make signoff from a clean clone, release 1.1
=============================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit bef5b81 with an empty build folder, started at 21:33 UTC on
2026-12-22. It ran without a stop from synthesis to the views of both
revisions. Commit bef5b81 changes, against run clean-signoff's d2c9830,
the view scripts (timing models held to flat timing, shift constraints
that OpenSTA times through the clock gates), round 2's DRT-1231 remedy
and hold-margin setting, and the ECO rounds' variant setting; no design,
constraint or flow stage file. Other jobs ran beside it on the machine
(15 cores, 47 GB): round 2's trial (run round2-trial) during placement,
clock tree and global routing, the landing checks during detailed
routing, and the release runs during the views.

The whole run's log and the build folder are on the machine only; the
figures below are taken from the stage logs, the ``ECO:`` lines, each
sign-off's ``report.json`` and the views' read-back reports.

Stage times
-----------

The stages run on 8 threads, the detailed router on 12. Clock times are
the write times of each stage's result.

==============================  ============  ========  =====================================================
Stage                           Time          At        Note
==============================  ============  ========  =====================================================
Synthesis                       2 min 30 s    21:36
Placement                       8 min         21:47     global placement 6 min 6 s
Clock tree                      4 min 9 s     21:51
Global routing                  22 min 42 s   22:14     no overflow; clock step and repair
Detailed routing                1 h 12 min    23:27     0 violations after 9 passes, 38.5 GB peak
Fill and final report           5 min         23:32
Closing ECO, report and GDS     6 min         23:38     1 threshold-voltage swap
Whole sign-off ``dmem``         22 min        00:00     SIGNOFF PASS
Own scripts, rounds, GDS        10 min        00:10     34 cells swapped; round 2 no edit
Whole sign-off ``dmem_eco``     22 min        00:32     SIGNOFF PASS, then the own scripts again
Views of both revisions         22 min        01:00     87 of 87 read-backs each
==============================  ============  ========  =====================================================

The base's verdict came 2 h 27 min after the start and the 900 MHz
revision's 2 h 59 min after it. The target ended with exit status 0
after 3 h 26 min 37 s, within the 6 hours set for it; alone on the
machine, run clean-signoff took 2 h 46 min.

Same databases as run clean-signoff
-----------------------------------

The router left 29,312, 4,487, 3,290, 78, 11, 9, 9, 2 and 0 violations
after its nine passes, as in run clean-signoff. The closing ECO swapped
the same buffer (``place12443`` to ``BUFx5_ASAP7_75t_SL``), and round 1
made the same 40 swaps on 34 cells (+8.31 ps at 1.111 ns, hold +6.12 ps).
Every figure of both whole sign-offs' ``report.json`` equals run
clean-signoff's but the bench's run time and the ECO goal's share of
touched cells, which now divides by the new base's 81,749 cells
(0.0416%, 0.0413% before the divisor changed):

- ``SIGNOFF PASS dmem: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``
- ``SIGNOFF PASS dmem_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record``

Setup +31.5 ps at SS and hold +6.1 ps at FF for the base, +8.3 ps and
+6.1 ps at 1.111 ns for the 900 MHz revision; clock slew 43.5 ps at TT;
power 100.6 mW and 102.9 mW.

Views
-----

``views base: 87 read-back items pass, 0 fail`` and ``views eco: 87
read-back items pass, 0 fail``. The models, the shift constraints and
every read-back figure of the base equal those of run views-margins on
run clean-signoff's database (the delivered slow model byte for byte).

Shift constraints against the whole sign-off, worst slack (ps):

==========  ========  ==================  ==================
Revision    Corner    View: setup, hold   Sign-off
==========  ========  ==================  ==================
both        SS        4,915.87, 21.08     4,916.05, 21.08
both        FF        5,348.59, 6.12      5,347.67, 6.12
==========  ========  ==================  ==================

No endpoint is unconstrained in either mode at either corner. The
functional mode reads 31.49 and 21.08 ps at SS (8.31 and 21.08 ps for
the 900 MHz revision) and 254.88 and 6.12 ps at FF (232.38 and 6.12 ps),
against sign-off's 31.49, 21.08, 254.93 and 6.12 ps (8.31, 21.08, 232.43
and 6.12 ps).

Timing models: no port of either model reads more setup or hold slack
than the flat netlist, by port and by edge, at either corner under any
of the three port conditions. The pessimism left, largest over the ports
of each kind (ps), the same in both revisions:

====================================  ==================  ==================
Kind                                  SS: nom, str, weak  FF: nom, str, weak
====================================  ==================  ==================
Input setup                           33.0, 38.9, 0.5     13.1, 15.5, 0.5
Input hold                            10.0, 0.5, 30.4     4.2, 1.8, 14.1
Output setup (max clock to output)    12.9, 1.3, 15.0     19.3, 1.5, 21.6
Output hold (min clock to output)     2.1, 12.4, 0.5      2.4, 18.6, 0.5
Reset recovery                        31.8, 37.5, 0.5     10.2, 12.1, 0.5
====================================  ==================  ==================

The model as written read up to 29.2 ps more input hold slack, 27.6 ps
more input setup slack, 21.1 ps more output hold slack and 3.0 ps more
output setup slack than flat timing at SS under the nominal conditions,
and up to 55.8 ps (input setup, weak) and 37.1 ps (input hold, strong)
under the others (integration notes, section 10.3).

Release runs
------------

In the project's checkout with ``build`` on this run's build folder:

- ``signoff run signoff/dmem.toml --release -j 6 --out build/signoff/rel-dmem``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dmem: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- ``signoff run signoff/dmem_eco.toml --release -j 6 --out build/signoff/rel-dmem_eco``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dmem_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both ran side by side from 00:38 to about 01:07, beside the views.
``runs/signoff.csv``, written again by this run's ``--record``, is
unchanged.

Excerpts
--------

Copied from this run's build folder: ``readback_base.txt`` and
``readback_eco.txt``, each revision's read-back report without the
per-group comparison and window lines (the PASS items and the figures);
``dmem_shift_head.sdc``, the head of the written shift constraints; and
``dmem_slow_head.lib``, the head of the delivered slow model.

Landing checks
--------------

``.ci/run`` with an empty home folder in a clean clone of bef5b81, during
this run's detailed routing: ``ci: 12 passed, 0 failed in 1157 s``.

