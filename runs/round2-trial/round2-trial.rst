.. ============================================================================
.. round2-trial.rst                   Round 2's routed path on a real edit
.. ============================================================================

=====================================================
Run round2-trial: round 2 on a real edit, not routed
=====================================================

Round 2 (``eco/round2_hold_slew_routed.tcl``) made no edit in the 900 MHz
revision, so its incremental detailed routing and the DRT-1231 remedy had
never run. This run makes it edit, on a scratch variant of the rounds,
``eco900_trial``, from the base's final database of run clean-signoff
(commit d2c9830), with round 2's margins raised::

    make eco ECO900_VARIANT=eco900_trial ECO900_ROUTED_HOLD_MARGIN=10 ECO900_SLEW_MARGIN=20

The released revision's variant, ``eco900``, and its settings are not
touched: round 1 keeps its hold margin of 5 ps (``ECO900_HOLD_MARGIN``),
and round 2 takes its own (``ECO900_ROUTED_HOLD_MARGIN``, by default the
same 5 ps). Result: round 2 edits 44 cells and its remedy for DRT-1231
worked twice, but the router never finished. It is **not** routed to
zero violations, and the sign-off checks on its database did not run.

Choice of margins
-----------------

Dry runs of round 2 (``DMEM_ECO_DRY_RUN=1``) on round 1's database of run
clean-signoff, 2 threads each:

=============  ==========  ==========================================  ===========
Hold margin    Slew        Edits                                       Nets again
=============  ==========  ==========================================  ===========
10 ps          10%         31 hold buffers (30 endpoints)              62
10 ps          20%         12 slew buffers in 9 nets, 32 hold buffers  84
10 ps          30%         114 slew buffers in 81 nets, 3 resized,     272
                           32 hold buffers
15 ps          10%         2,767 cells (2,768 endpoints under 15 ps)   5,506
=============  ==========  ==========================================  ===========

Hold 10 ps with slew 20% edits both kinds with 44 new cells, and was taken.

Tries
-----

First try, 20:42 UTC, commit 608619c with the variant setting: round 1
gave the released result again (40 swaps on 34 cells, +8.31 ps at
1.111 ns, hold +6.12 ps). Round 2 added its 44 cells, took 743 fill
cells out beside them, left legalisation no cell to move, and took the
wires off 84 nets; hold went to +10.02 ps at FF, setup stayed +8.31 ps.
After 12 min 46 s of the router's first pass (60%, 617 violations, 38 GB),
the router stopped::

    [ERROR DRT-1231] Pin bank\[14\].channel.queue.slot\[1\].entry_data\[47\]$_DFF_P_/D does not have access point
    Error: round2_hold_slew_routed.tcl, 214 ECO: the router names bank[14].channel.queue.slot[1].entry_data[47]$_DFF_P_/D, which is no pin of the block

The remedy took the backslashes out of the name, but the database holds
the instance with its brackets escaped: ``findInst`` finds
``bank\[14\]...`` and not ``bank[14]...`` (checked on round 1's
database). Fixed in commit 51cd29a: the name is looked up as printed,
then without the escapes.

Second try, 21:05 UTC, commit 51cd29a, 8 threads: the same DRT-1231 in
the first attempt, then::

    ECO: attempt 1: DRT-1231 at bank\[14\].channel.queue.slot\[1\].entry_data\[47\]$_DFF_P_/D, wires of bank\[14\].channel.input_data\[47\] taken off

The second attempt ran pin access again (3 min 49 s) and its first pass
over the whole die (21 min 17 s, 1,512 violations, 40.6 GB peak), and had
done 20% of its second pass when it was stopped at 21:58, so that the
release run's detailed routing (38.5 GB) would not run beside it on the
47 GB machine.

Third try, 23:26 UTC, commit bef5b81, 10 threads, started by a script when
the release run's detailed routing had written its database: the kernel
killed the router for memory at 23:39:57 (38.6 GB resident), 13 minutes
in, when the release run's whole sign-off started beside it.

Fourth try, 01:07 UTC on 2026-12-23, commit bef5b81, 14 threads, alone on
the machine: the first attempt stopped at the same pin as before and the
remedy took the wires off ``bank\[14\].channel.input_data\[47\]``. The
second attempt's passes left 1,512 violations (11 min 34 s) and 1,278
(11 min 40 s), 43.0 GB at peak, and in its third pass the router stopped
at another pin::

    [ERROR DRT-1231] Pin bank\[8\].channel.queue.slot\[0\].entry_data\[23\]$_DFF_P_/D does not have access point
    ECO: attempt 2: DRT-1231 at bank\[8\].channel.queue.slot\[0\].entry_data\[23\]$_DFF_P_/D, wires of bank\[8\].channel.input_data\[23\] taken off

The third and last attempt started over from its first pass and was at
50% of it (1,659 violations) when it was stopped at 01:57, before the
session's end.

Not done
--------

- The remedy works pin by pin: each DRT-1231 costs a whole new routing
  attempt from the first pass, and a different queue-slot flop's D pin
  (beside the inner SRAM columns) stopped the second attempt. With three
  attempts allowed, the round may well stop with an error on a larger
  edit. Taking off the wires of every net with a pin near the edited
  cells before the first attempt, or more attempts, are the next things
  to try; neither was run.

- Round 2's routed path has not reached zero violations, and
  ``signoff run signoff/dmem_eco.toml --only equiv,frozen,slack,electrical,drc,lvs -D variant=eco900_trial``
  has not run on it. The router needs about 43 GB and 11 to 21 minutes a
  pass over the whole die for an edit of 84 nets, so it has to run with
  nothing else on the machine, for more than the 50 minutes of the fourth
  try.
