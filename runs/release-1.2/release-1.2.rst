.. ============================================================================
.. release-1.2.rst                    make signoff from a clean clone, release 1.2
.. ============================================================================

=============================================================
Run release-1.2: make signoff from a clean clone, release 1.2
=============================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 6b05667 with an empty build folder, started at 00:11 UTC on
2026-12-24. It ran without a stop from synthesis to the views of both
revisions. Commit 6b05667 changes, against the commits that run
hold-count laid out (9b78ca3, with the 900 MHz rounds at 2b6cb83), only
the view scripts (the shift constraints' port reference, commit 0f43793),
``signoff/pending`` and documents; no design, constraint or flow stage
file. The landing checks ran beside it twice on the machine (15 cores,
47 GB): during synthesis, placement and global routing, and during the
900 MHz revision's whole sign-off and the base's views.

The whole run's log and the build folder are on the machine only; the
figures below are taken from the stage logs, the ``ECO:`` lines, each
sign-off's ``report.json`` and the views' read-back reports.

Stage times
-----------

The stages run on 8 threads, the detailed router on 12. Clock times are
the write times of each stage's result.

==============================  =============  ========  =====================================================
Stage                           Time           At        Note
==============================  =============  ========  =====================================================
Synthesis                       3 min 9 s      00:14
Floorplan to placement          8 min 42 s     00:22
Clock tree                      3 min 21 s     00:26
Global routing                  27 min 4 s     00:53     no overflow; 2,277 hold buffers, 30 after the clock step
Detailed routing                1 h 7 min      02:00     0 violations after 7 passes, 37.3 GB peak
Fill and final report           4 min 29 s     02:04
Closing ECO, report and GDS     5 min 31 s     02:10     1 threshold-voltage swap
Whole sign-off ``dmem``         22 min 39 s    02:33     SIGNOFF PASS
Own scripts, rounds, GDS        10 min 37 s    02:43     26 cells swapped; round 2 no edit
Whole sign-off ``dmem_eco``     23 min 27 s    03:07     SIGNOFF PASS, then the own scripts again
Views of both revisions         30 min         03:40     87 of 87 read-backs each
==============================  =============  ========  =====================================================

The base's verdict came 2 h 22 min after the start and the 900 MHz
revision's 2 h 56 min after it. The target ended with exit status 0
after 3 h 29 min 7 s, within the 6 hours set for it.

Same databases as run hold-count
--------------------------------

The router left 30,629, 4,600, 3,169, 81, 7, 7 and 0 violations after
its seven passes, as in run hold-count. The closing ECO swapped the same
buffer (``place14361`` to ``BUFx10_ASAP7_75t_SL``, for a pin at
300.6 ps), and round 1 made the same 26 swaps on 26 cells (+4.92 ps at
1.111 ns, hold +4.12 ps). Every figure of both whole sign-offs'
``report.json`` equals run hold-count's but the RTL simulation's run
time:

- ``SIGNOFF PASS dmem: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``
- ``SIGNOFF PASS dmem_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record``

Lock is not applicable in the clone, which has no lock folder beside it,
and record because ``--record`` writes the record; both are checked by
the release runs below. ``runs/signoff.csv``, written again by this
run's ``--record``, is unchanged.

Setup +22.8 ps at SS and hold +4.1 ps at FF for the base, +4.9 ps and
+4.1 ps at 1.111 ns for the 900 MHz revision; power 100.8 mW and
103.0 mW.

Views
-----

``views base: 87 read-back items pass, 0 fail`` and ``views eco: 87
read-back items pass, 0 fail``. The netlist, the delivered slow model and
the shift constraints of the base are the same byte for byte as those of
run hold-count, and so is its whole read-back report. The GDS of each
revision has the same records as run hold-count's but for the libraries'
and cells' dates. The figures of the integration notes, sections 9 and
10, therefore hold for this release.

Release runs
------------

In the project's checkout at commit 64f2740, with ``build`` on this run's
build folder, side by side from 03:40 to 04:14:

- ``signoff run signoff/dmem.toml --release -j 6 --out build/signoff/rel-dmem``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dmem: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- ``signoff run signoff/dmem_eco.toml --release -j 6 --out build/signoff/rel-dmem_eco``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dmem_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Excerpts
--------

Copied from this run's build folder: ``readback_base.txt`` and
``readback_eco.txt``, each revision's read-back report without the
per-port window and comparison lines; ``dmem_shift_head.sdc``, the head
of the written shift constraints; and ``dmem_slow_head.lib``, the head of
the delivered slow model.

Landing checks
--------------

``.ci/run`` with an empty home folder in a clean clone: ``ci: 12 passed,
0 failed in 955 s`` at commit 6b05667, during this run's synthesis,
placement and global routing, and ``ci: 12 passed, 0 failed in 1056 s``
at commit 64f2740, during the 900 MHz revision's whole sign-off and the
base's views.
