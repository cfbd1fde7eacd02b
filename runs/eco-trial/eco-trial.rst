.. ============================================================================
.. eco-trial.rst                      900 MHz ECO rounds on the base database
.. ============================================================================

=====================================================================
Run eco-trial: 900 MHz timing ECO rounds on the routed base database
=====================================================================

The 900 MHz revision of ``dmem`` raises ``core_clk`` from 1.156 to
1.111 ns by ECO rounds on the routed base database. This run applied the
first round to the final database of run base-eco (the base after its
closing ECO, ``build/flow/results/asap7/dmem/base_eco/6_final.odb``). It
was run on that database before the base's rebuild, with the scripts
as first committed (the commit that added ``eco/``; the working tree was
then commit cd52fd9 with those files on top). The rebuilt base will have other cells
and wires, so every figure below belongs to this database only.

Each round is a script in ``eco/`` (``make eco``, ``mk/eco.mk``) and is
checked by ``signoff run signoff/dmem_eco.toml -D stage=ROUND --only
equiv,frozen,slack,placement,goals`` (``-j 2``), whose ``[frozen]`` table
starts from the base_eco database. The 5% limit on touched cells is taken
of the 82,186 standard cells with a signal pin in that database (taps,
fill cells and SRAMs left out), so at most 4,109 cells.

1. Timing of the base at 1.111 ns
---------------------------------

Sign-off's slack check on the start database with the ECO's configuration
(``-D variant=base_eco -D stage=6_final --only slack -j 2``, 15 minutes)
gave::

    fail setup/func/SS: -0.009885 ns (at least 0), reorder.head[3]$_SDFF_PN0_/QN to
         reorder.out1_data[11]$_DFFE_PP_/D; 12 of 30089 endpoints miss, by 0.05522 ns in all
    fail hold/func/FF:  -0.000499 ns (at least 0), scan_in[0] to
         bank[7].channel.queue.slot[2].entry_data[29]$_DFF_P_/SI; 1 of 30082 endpoints miss
    fail hold/shift/FF: the same endpoint

Setup in shift passes by 4.92 ns. The hold miss is the base's own, listed
in ``signoff/pending`` for run base-eco, and does not depend on the period.
The setup misses fall into two groups, both in the reorder buffer, with a
third close behind:

- Read select of the reorder buffer's outputs. ``reorder.head[0]`` and
  ``[3]`` are decoded by an RVT NAND2x2 (``_110373_``) into a select that
  reaches some 70 loads through a chain of placement buffers. That stage
  alone takes 100.8 ps with a 200 ps slew, and the path ends on
  ``reorder.out0_data`` and ``out1_data`` a dozen stages later, four of
  them wire buffers on a long route (-9.9 ps at worst).
- Write of bit 59 into the entries. ``intake.check_packet[178]`` reaches
  ``reorder.entry[N].data_reg[59]`` of all sixteen entries through RVT
  cells that each drive long or wide nets: a NAND2x1 (115.9 ps), an OR3x1
  (97.8 ps), an AND5x1 (124.5 ps) and an INVx1 with a fanout of 16
  (129.7 ps, ``_087635_``), -8.1 ps at worst.
- Clock-gate enables of the reorder entries and of the check stage
  (``reorder.entry[5].gate.gate/ENA``, ``intake.check_gate.gate/ENA``),
  0.7 to 6.3 ps above zero.

The slowest stage of each path is a weak RVT or LVT driver on a
high-fanout select, write or enable net, so a faster threshold voltage on
those drivers is the fix, with no new cell and no routing.

2. Round 1: threshold-voltage swaps for setup
---------------------------------------------

``eco/round1_setup_vt.tcl`` reads the start database with the final
report's extraction at both corners and the SDC at ``CORE_CLK_PERIOD_PS``
1111. For every endpoint within 10 ps of zero setup slack it swaps the
slowest stage of the path that has a faster twin (RVT to LVT, LVT to
SLVT), one stage a path in each pass. Registers, clock gates and the
clock tree keep their masters. A swap that leaves less than 5 ps of hold
slack at the cell's output is taken back. A twin has the same footprint
and pins, so no wire moves and no routing is needed.

The round found 32 endpoints within 10 ps and made 36 swaps on 27 cells
in four passes, with none taken back. Its own timing before and after
the swaps, from the round's log::

    ECO: timing before the swaps, core_clk at 1111 ps: worst setup -9.88 ps, total -55.22 ps on 12 endpoints, worst hold -0.46 ps
    ECO: timing after the swaps: worst setup 10.11 ps, total 0.00 ps on 0 endpoints, worst hold -0.46 ps
    ECO: 36 swaps on 27 cells, 0 swaps taken back for hold

Some of the swaps::

    ECO: pass 1 swap _110373_ NAND2x2_ASAP7_75t_R -> NAND2x2_ASAP7_75t_L (stage 100.8 ps, setup -9.9 ps at reorder.out1_data[11]$_DFFE_PP_/D, hold 188.1 ps)
    ECO: pass 1 swap _087635_ INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_L (stage 129.7 ps, setup -8.1 ps at reorder.entry[11].data_reg[59]$_DFF_P_/D, hold 70.7 ps)
    ECO: pass 1 swap _087634_ AND5x1_ASAP7_75t_R -> AND5x1_ASAP7_75t_L (stage 124.5 ps, setup -3.8 ps at reorder.entry[4].data_reg[59]$_DFF_P_/D, hold 58.9 ps)
    ECO: pass 2 swap place13224 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL (stage 66.4 ps, setup -1.4 ps at reorder.out1_data[19]$_DFFE_PP_/D, hold 270.4 ps)
    ECO: pass 4 swap _086674_ XOR2x2_ASAP7_75t_R -> XOR2x2_ASAP7_75t_L (stage 83.9 ps, setup 9.4 ps at intake.check_gate.gate/ENA, hold 197.1 ps)

The 27 cells are 12 on the read select (NAND2x2, INVx1, OA21x2, OAI22x1
and eight buffers), 9 on the bit-59 write (NAND2x1, OR3x1, AND5x1, two
INVx1, an OA21x2 and three AO21x1) and 6 on the gate enables (two AND2x2
of the reorder entries' enables and four XOR2x2 of the check stage's
compare). Eighteen end as SLVT (nine of them from RVT through LVT) and
nine as LVT. The smallest hold slack left at a swapped cell was 55.2 ps.

The round ran three times on the same start, and the two runs that
finished wrote the same database (SHA-256 d6102db0 for
``round1_setup_vt.odb``, the file that sign-off checked below):

- The first run read the SDC before the parasitics and printed the
  timer's own worst slacks. Its worst hold slack was +4.44 ps, where
  sign-off finds -0.50 ps. The timer's running worst setup slack, read
  once after each pass, printed -485.51 and then -523.71 ps, although its
  path search found no endpoint below zero.
- The second read that worst slack after every swap, as the base's
  closing ECO does, and stopped in its first pass, before any swap was
  printed, with the Tcl error ``round1_setup_vt.tcl, 158 missing
  close-bracket``. It wrote nothing, and the cause was not found.
- The third, as committed, reads the SDC after the parasitics, as
  sign-off does, and takes its figures from a path search only: -0.46 ps
  of hold against sign-off's -0.50, and +10.11 ps of setup against
  sign-off's +10.11. Which of the two changes closed the gap in hold was
  not isolated. Its make rule
  then stopped on ``mv``, which refuses to move one hard link of the SPEF
  onto another of the same file. The rule now removes the old link first,
  and its last three moves were made by hand, so that the round was not
  run a fourth time.

3. Checks of round 1
--------------------

``signoff run signoff/dmem_eco.toml -D stage=round1_setup_vt --only
equiv,frozen,slack,placement,goals -j 2`` (16 minutes) ended::

    PASS  placement    4 of 4 items passed, 91 s
    PASS  frozen       10 of 10 items passed, 296 s
    PASS  equiv        6 of 6 items passed, 413 s
    FAIL  slack        40 of 42 items passed, 961 s
            fail hold/func/FF: -0.000499 ns (at least 0), scan_in[0] to bank[7].channel.queue.slot[2].entry_data[29]$_DFF_P_/SI; 1 of 30082 endpoints miss
            fail hold/shift/FF: the same endpoint
    ERROR goals        6 of 10 items passed, 0 s
    SIGNOFF FAIL dmem_eco (not signed off): 3 passed; failed: slack, goals

Setup at SS in func is +10.1 ps at 1.111 ns, now on the check stage's clock
gate enable (``intake.check_packet[177]`` to ``intake.check_gate.gate/ENA``).
Setup at TT is +170.5 ps and at FF +236.3 ps. Every frozen item reports 0
changes: ports, pins, pin order, outline, clock tree, logic and the supply
layers V7, M8, V8 and M9. The frozen check counts 27 cells resized and
none added, removed or moved, 0 nets rerouted. Equivalence with the frozen
synthesis netlist is proved for all 14,414 registers (next state, clock
and reset), 242 outputs and 1,200 SRAM inputs, with the scan enables held
low. The ECO's own goals pass: ``period_core_clk_ns`` 1.111 (at most
1.111) and ``eco_touched_cells_pct`` 0.033 (at most 5). The four goal
errors are figures that an ``--only`` run does not measure (the bench's
two, clock latency and skew), so goals cannot pass in a per-round check.

The one slack miss is the base's hold miss, unchanged to the femtosecond.
It sits on a scan input that drives a scan flop through one RVT hold
buffer, which no swap can slow, so it needs a new cell and routing.

4. Round 2: hold, slew and port buffers by new cells (not run)
--------------------------------------------------------------

``eco/round2_hold_slew_routed.tcl`` takes what swaps cannot mend: a
buffer at each input port that meets logic directly, slew repair with 10%
of margin, hold repair with 5 ps of margin, and setup repair with no
buffer removal only where a miss is left. New and resized cells are legalised with every
other cell locked, after the fill cells beside them (one row up and down,
2 um to each side) are taken out. The wires of every net on a new,
resized or moved cell are taken off, global routing runs incrementally,
and the detailed router runs. When it stops with DRT-1231, the wires of
the nets whose pins it names are taken off too and it runs again, at most
three times. Fill, extraction and a database with its SPEF follow. With
no edit it copies its input and routes nothing.

On this database its targets are the port buffers that scan_in[1], [2]
and [4] lack, a hold buffer on the scan_in[0] path above and the 326.7 ps
slew on the net of ``dma.request0_wdata[47]``, all of them the base's
misses. Its routing takes about 36 GB and an hour a pass at this size
(run base-eco), so it was not run. Its dry run (``make
eco-dry-round2_hold_slew_routed``) was not run either, since it was taken
out of the queue for the machine's shared lock to leave time for the
final report. Its fill handling, its DRT-1231 retry and its effect on the
frozen figures are untested.

5. Final report and GDS of the eco900 variant
---------------------------------------------

``make eco ECO900_ROUNDS=round1_setup_vt FLOW_CORES=2`` copied the
round's database and SDC into the variant as ``6_1_fill.odb`` and ran
the flow's final report (9 min 4 s, peak 3.6 GB) and the GDS merge
(26 s), with no error. The final report's own drop analysis, which is not
sign-off's, reads 12.6 mV at worst on VDD at the slow corner, against
12.1 mV in the base_eco variant's final report, with the same count of
cells in each class (136,802 fill cells, 6,032 taps, 16 SRAMs). The merge
log differs from the base_eco variant's only in its run time. The GDS
(``6_final.gds``) was not judged by sign-off's drc and lvs in this run.

6. Rounds
---------

The table gives each database's figures from sign-off's checks at 1.111
ns: setup at SS in func, hold at FF in both modes, the frozen check's
counts and the equivalence result.

===================  ========  ========  ========  ================================  =============
Database             WNS (ps)  TNS (ps)  Hold FF   Cells added / resized / moved     Equivalence
===================  ========  ========  ========  ================================  =============
start (base_eco)     -9.9      -55.2     -0.5      n/a                               not run
round1_setup_vt      +10.1     0         -0.5      0 / 27 / 0 (0.033% of 82,186)     pass
round2 (routed)      not run   not run   not run   not run                           not run
===================  ========  ========  ========  ================================  =============

7. Misses and what was not checked
----------------------------------

- Hold at FF is -0.5 ps on one scan-input shift path in both modes, the
  base's miss, which round 2 would mend with a new cell and routing.
- Goals cannot pass in a per-round ``--only`` check, since four of their
  figures come from checks that it leaves out.
- The own scan shift, four-state and SLVT checks on the variant's
  database were not run. The own SLVT check could not get the machine's shared lock within ten
  minutes and was not run. By count, the 18 new SLVT cells take the share
  from 5,001 to 5,019 of 82,186 cells, 6.1% against the limit of 35%.
- The rounds ran on the database before the base's rebuild. On the
  rebuilt base the paths, the cells and the figures will differ, and the
  rounds must run and be checked again.

8. Whole sign-off of the trial database
---------------------------------------

``signoff run signoff/dmem_eco.toml -j 8`` then ran on the variant's
final database (with the configuration before its workload period was set, 44 minutes, beside other jobs). It
passed 25 checks, among them equiv, frozen, clocks, routing, drc, lvs,
gatesim, mutants and the goals (period 1.111 ns, touched cells 0.033%
of 82,186)::

    SIGNOFF FAIL dmem_eco (not signed off): 25 passed; failed: power, ir, slack, electrical, record; not applicable: antenna, rebuilt, levels, faults

==============  ===========================================================
Check           Cause
==============  ===========================================================
slack           hold at FF -0.5 ps from scan_in[0], the base's miss
electrical      slew 326.7 and 323.5 ps at SS, three unbuffered scan inputs,
                the base's misses
power, ir       the workload ran core_clk at 1.156 ns, not at 1.111
record          ``runs/signoff.csv`` has no row for ``dmem_eco`` yet
==============  ===========================================================

The configuration now passes the workload ``+period_ns=1.111`` (commit
3f5bde6), and a run of power and ir alone on the same database then
passed both: 105.9 mW on the workload at 1.111 ns (SRAMs 81.3 mW, clock
network 9.5 mW), and a static drop of 0.88% (6.1 mV)::

    PASS  power        4 of 4 items passed, 818 s
    PASS  ir           2 of 2 items passed, 1226 s
    figures: power_mw=105.91

The slack and electrical misses are the base's, which run base-fix's
flow is meant to mend. No pending rows were added for ``dmem_eco``, and
no ``--record`` run was made, since the database will be rebuilt from
the new base.
