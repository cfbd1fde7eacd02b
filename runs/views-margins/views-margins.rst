.. ============================================================================
.. views-margins.rst                  Timing models held to flat timing, shift SDC
.. ============================================================================

===================
Run views-margins
===================

The hand-off views of both revisions made again, on the final databases of
run clean-signoff (commit d2c9830), with the view scripts of commits
51cd29a and bef5b81: ``make views REVISION=base`` and ``REVISION=eco`` in
the project's checkout on that run's build folder, then
``make views-selftest REVISION=base``. No flow stage ran.

Result
------

``views base: 87 read-back items pass, 0 fail`` and ``views eco: 87
read-back items pass, 0 fail`` (49 each before). The new items are the
sign-off comparison of each mode and corner (4), the bound of the model
under each port condition and corner (6), and the port read-backs under the
strong and weak conditions (4 flat and 24 model items).

Shift constraints
-----------------

Cause. The kit's ``ICGx1_ASAP7_75t_L`` has three CLK to GCLK arcs: a
falling arc with the condition ``!ENA * !SE``, a falling arc with
``ENA + !ENA * SE`` (the gate open), and an unconditional arc with both
edges. OpenSTA disables an unconditional arc when case analysis makes the
condition of another arc between the same pins true. With ``scan_en`` at 1
on its port, ``SE`` of each gate is 1, ``ENA + !ENA * SE`` is true, and
``report_edges`` on a gate shows the unconditional arc "Disabled by
constant" with ``SE=1``: only falling edges pass, and the rising-edge
registers behind the 81 gates neither launch nor capture. The sign-off
command's timing reads the kit's sequential libraries from copies in which
the ``when`` of the gate-open arc is taken out (``diff`` of its copy
against the kit's), so it keeps the unconditional arc.

Variants timed on the base netlist with its SPEF at SS (``sta``, one
session each), the written ``dmem_shift.sdc`` with:

=======================================================  ==============  ===========  ==========
Change                                                   Unconstrained   Setup (ps)   Hold (ps)
=======================================================  ==============  ===========  ==========
none (as written by run clean-signoff)                   7,130           4,915.9      31.6
``set_logic_dc`` on the 81 gates' SE                     81 (the SEs)    4,915.87     21.08
the same and ``set_false_path -to`` them                 81              4,915.87     21.08
the same and ``set_disable_timing`` on them              81              4,915.87     21.08
scan_en held on its tree's other loads, SE timed         0               4,619.14     21.08
the same and ``set_false_path -to`` the gates' SE        0               4,915.87     21.08
=======================================================  ==============  ===========  ==========

The last is the written view now (``flow/views/mode_sdc.tcl``): scan_en is
held on 2,259 pins of its buffer tree, the highest pin of each branch that
reaches no gate and each scan flop's SE where a branch does, its port is
not held, and SE of the 81 gates is left undecided with false paths to it.
With SE timed (the fifth row), the path from the scan_en port into the
gates' SE became the worst setup path, 297 ps under sign-off's shift
figure, on a pin that shift holds still. The sign-off whole run's shift
figures are setup 4,916.05 ps and hold 21.08 ps at SS, 5,347.67 ps and
6.12 ps at FF; the view reads 4,915.87 and 21.08, 5,348.59 and 6.12.

Timing models
-------------

The model as ``write_timing_model`` writes it, against the flat netlist at
the windows' conditions (BUFx2, 4 fF), read up to 29.2 ps more input hold
slack, 27.6 ps more input setup slack, 21.1 ps more output hold slack,
3.0 ps more output setup slack and 289.2 ps more reset slack at SS.

First try (commit 51cd29a): each port's excess at those conditions plus
0.5 ps folded into its arcs. Two findings:

- A second clock-to-output arc of the same pins, type and condition got
  the first arc's tables in OpenSTA: ``report_edges`` showed both edges of
  ``csr_ack`` at 206.21 ps, where the second arc's table gives 194.05 ps.
  ``timing_sense`` or ``min_delay_flag`` on the second arc did not change
  that, and a ``when`` that always holds disabled the first arc by the
  rule above. An ``sdf_cond`` on the second arc keeps its own tables and
  enables both (194.05 and 206.21 ps). The delivered model's second arc
  carries ``sdf_cond : "1'b1"``.
- Folded at one set of conditions, the model was within 0.7 ps of the
  flat netlist there, but with a BUFx6f on each input and 20 fF on each
  output (a trial outside the views) 1,562 port slacks read above the
  flat netlist's, by up to 7.4 ps of input hold (``req1_wdata[6]``) and
  6.7 ps of output setup (``ret0_data[6]``) at SS. Check arcs are single
  values and the margin of an output table is one number, so a margin
  fitted at one slew and load does not hold at another.

Second try (commit bef5b81), the delivered models: three sets of port
conditions (nominal, strong: BUFx12f and 32 fF, weak: BUFx2 with 20 fF of
input wire and 1 fF), each port and edge taking its largest excess over
them plus 0.5 ps. ``liberty_margins.py`` moved 2,286 tables on 573 pins
in each model. Largest pessimism left, flat minus model slack (ps), the
same in both revisions:

====================================  ==================  ==================
Kind                                  SS: nom, str, weak  FF: nom, str, weak
====================================  ==================  ==================
Input setup                           33.0, 38.9, 0.5     13.1, 15.5, 0.5
Input hold                            10.0, 0.5, 30.4     4.2, 1.8, 14.1
Output setup (max clock to output)    12.9, 1.3, 15.0     19.3, 1.5, 21.6
Output hold (min clock to output)     2.1, 12.4, 0.5      2.4, 18.6, 0.5
Reset recovery                        31.8, 37.5, 0.5     10.2, 12.1, 0.5
====================================  ==================  ==================

Self-test
---------

``make views-selftest REVISION=base``::

  tests/cases/views_model_early_arc_removed.py: FAIL liberty/bound: 3 port slacks of the model above the flat netlist's {issue_stall hold +22.32 ps} ...
  tests/cases/views_model_hold_lowered.py: FAIL liberty/bound: 1 port slacks of the model above the flat netlist's {req0_valid hold_rise +44.29 ps}
  tests/cases/views_shift_scan_en_port.tcl: FAIL sdc/shift/endpoints: 7130 unconstrained endpoints {scan_out[0]} {scan_out[5]} ...

Not done
--------

- The model's checks stay single values and each output's margin one
  number; input setup and reset recovery keep up to 38.9 ps and 37.5 ps of
  pessimism at SS (integration notes, section 10.3).
- The three port conditions are samples. Between and beyond them the
  model is not compared.
