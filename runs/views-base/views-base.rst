.. ============================================================================
.. views-base.rst                     Hand-off views of the base revision
.. ============================================================================

=====================================================
Run views-base: hand-off views of the base revision
=====================================================

The hand-off views of the base revision were made and read back by
``make views REVISION=base``, with the scripts as first committed (the
commit that added ``mk/views.mk``). The flow's routing settings changed
in the checkout during the run, but not the corner lists, LEFs and rules
that the views read, nor the constraints. The source was the final database of the closing ECO (flow
variant ``base_eco``) of run base-eco, the database that its whole
sign-off judged. The SHA-256 of ``6_final.odb`` (a06efe73...) and of
``6_final.gds`` (2f88cd40...) are those in that sign-off's report. Every
tool ran on two threads, one at a time, under a lock shared with the
other heavy jobs on the machine.

Views
-----

Each view came from a run of its own, as below. The extraction equals the
flow's final-report SPEF of the same database and sign-off's SS parasitics
of run base-eco line for line, apart from the date. The netlist equals the
flow's ``6_final.v`` apart from its header comment.

=====================  ==========  ========================================
Run                    Tool        Writes
=====================  ==========  ========================================
``physical``           OpenROAD    ``dmem_slow.spef``, ``dmem_fast.spef``,
                                   ``dmem.lef``, ``dmem.v``
``sdc_func``           OpenROAD    ``dmem_func.sdc``,
                                   ``dmem_model_slow.sdc``,
                                   ``dmem_model_fast.sdc``
``sdc_shift``          OpenROAD    ``dmem_shift.sdc``
``liberty_slow``       OpenROAD    ``dmem_slow.lib``
``liberty_fast``       OpenROAD    ``dmem_fast.lib``
=====================  ==========  ========================================

Read-back
---------

The views and the read-back took six ``make views`` runs while the faults
below were mended, each rerunning only what its changes touched. The
views came from the runs between 07:51 and 08:02 UTC, the flat read-back
from 08:41 to 08:53 and the model read-back from 09:01. The last run ended
with 49 items passing and none failing (``build/views/base/readback.txt``),
of which a few lines are these::

    PASS gds/cells: 194 cells, 0 unexpected without shapes []; empty as the kit ships them: ['fakeram_256x64']
    PASS lef/pins: 617 signal pins for 617 netlist port bits; missing:
    PASS lef/supply/VDD: use POWER, 10 shapes on M9, widths 1.600 um
    PASS spef/annotated: 1148 drivers without parasitics, 0 of them with a load , 0 not found , 0 partially annotated
    PASS sdc/func/timed: worst setup slack 35.1 ps, worst hold slack 1.5 ps at the slow corner
    PASS sdc/func/timed: worst setup slack 258.8 ps, worst hold slack -0.5 ps at the fast corner
    PASS sdc/shift/endpoints: 7130 unconstrained endpoints, 7130 of them on or fed by registers behind a clock gate whose test enable is held at 1, 0 others
    PASS liberty/arcs: 0 ports timed in only one of the flat netlist and the model

In ``func`` the written constraints give the worst slacks of the whole
sign-off of run base-eco in OpenSTA, within 0.4 ps. The slacks of both
modes are listed below.

==========  ======  ==================  ==================
Mode        Corner  Views (ps)          Sign-off (ps)
==========  ======  ==================  ==================
func        SS      setup +35.1,        setup +35.1,
                    hold +1.5           hold +1.1
func        FF      setup +258.8,       setup +258.8,
                    hold -0.5           hold -0.5
shift       SS      hold +7.1           hold +1.1
shift       FF      hold +6.2           hold -0.5
==========  ======  ==================  ==================

The shift hold figures differ because OpenSTA passes no rising edge
through a clock gate whose test enable is held at 1, so in ``shift`` it
leaves 7,130 endpoints untimed, those on the registers behind the 81
clock gates and those that such registers feed (the scan input of the
next register on the chain and ``scan_out[6]``). The sign-off command
times them, and its worst shift hold path ends on one of them
(``bank[7].channel.queue.slot[2].entry_data[29]``, a bank queue entry
behind its clock gate). The read-back traces each unconstrained endpoint
to such a clock gate and fails on any other. The shift slacks of the read-back are therefore not
sign-off figures, and a chip that times shift in OpenSTA with these views
inherits the same gap.

Timing model against flat timing
--------------------------------

Each model was placed alone in a top with the block's own ports, and every
data port was timed with ``ports.sdc``, which holds each port to the
clock edge at the clock pin with no budget and no uncertainty. The flat
netlist with its SPEF and 5% OCV was timed with the same file. The table
gives, for each group, the worst slack in ps in both views and the spread
of the difference (model minus flat) over the group's ports. A positive
difference means that the model promises more slack than the flat
netlist has.

=================  =====  ===========  =======  ========  ==============  =======  ========  ==============
Ports              Check  Ports timed  SS flat  SS model  SS difference   FF flat  FF model  FF difference
=================  =====  ===========  =======  ========  ==============  =======  ========  ==============
``req*`` inputs    setup  186          999.2    1014.8    -18.0 to +27.8  1071.7   1083.8    -5.9 to +15.7
``req*`` inputs    hold   186          -218.1   -190.8    +21.4 to +50.8  -150.1   -137.0    +12.6 to +28.6
``dma_*`` inputs   setup  87           986.3    1006.5    +15.2 to +29.6  1085.3   1103.3    +9.4 to +18.0
``dma_*`` inputs   hold   87           -213.9   -188.2    +22.0 to +32.4  -149.8   -135.0    +13.0 to +18.0
``csr_*`` inputs   setup  40           9481.7   9510.1    +8.9 to +29.9   9736.1   9751.3    +4.7 to +15.9
``csr_*`` inputs   hold   40           -33.4    -22.4     +11.0 to +19.4  -31.4    -25.3     +6.1 to +11.1
``scan_in[6:0]``   setup  7            1241.0   1238.0    -50.0 to +4.7   1209.9   1215.5    -17.9 to +5.6
``scan_in[6:0]``   hold   7            -253.3   -195.9    +32.6 to +71.9  -161.3   -142.0    +19.3 to +40.7
``scan_in[7]``     setup  1            9977.6   9982.1    +4.5            9999.4   10002.1   +2.8
``scan_in[7]``     hold   1            -29.8    -17.2     +12.6           -29.5    -22.5     +7.0
``core_rst_n``     setup  1            1024.6   1327.5    +302.9          1072.2   1266.0    +193.8
``csr_rst_n``      setup  1            9969.1   10081.6   +112.5          9983.4   10051.5   +68.1
``issue_stall``    setup  1            660.7    684.6     +23.9           866.9    880.9     +14.1
``issue_stall``    hold   1            424.0    468.4     +44.4           250.0    274.2     +24.2
``ret*`` outputs   setup  142          596.4    623.4     +20.4 to +27.0  826.6    842.6     +12.2 to +16.0
``ret*`` outputs   hold   142          365.0    398.5     +33.1 to +43.6  218.3    237.2     +18.5 to +23.4
``dma_*`` outputs  setup  66           688.4    710.9     +20.9 to +23.0  882.5    895.8     +12.6 to +13.8
``dma_*`` outputs  hold   66           369.8    405.7     +34.7 to +42.0  222.0    241.0     +19.0 to +22.8
``csr_*`` outputs  setup  33           9754.0   9766.1    +11.4 to +12.2  9866.2   9872.9    +6.4 to +7.0
``csr_*`` outputs  hold   33           195.5    217.3     +21.5 to +23.7  109.3    120.1     +10.6 to +11.5
``scan_out[6:0]``  setup  7            522.7    565.4     +33.6 to +42.6  751.7    783.9     +23.8 to +32.2
``scan_out[6:0]``  hold   7            481.2    512.3     +30.9 to +39.4  306.4    324.8     +14.5 to +19.9
``scan_out[7]``    setup  1            9741.1   9759.1    +17.9           9845.1   9858.6    +13.4
``scan_out[7]``    hold   1            218.9    239.8     +21.0           133.4    141.0     +7.6
=================  =====  ===========  =======  ========  ==============  =======  ========  ==============

The model is optimistic at almost every port: by up to 50.8 ps of hold at
the ``req*`` inputs and 71.9 ps at ``scan_in[4]`` at SS, and by up to
43.6 ps of hold at the ``ret*`` outputs, and by less at FF. Setup is
optimistic by up to 42.6 ps (``scan_out[6]``), and pessimistic by up to
50.0 ps at one scan input. The reset inputs, whose bound is a
``set_max_delay`` that ignores clock latency, appear in the model as
setup arcs and differ most, ``core_rst_n`` by 302.9 ps at SS and 193.8 ps
at FF and ``csr_rst_n`` by 112.5 and 68.1 ps. ``scan_en`` and
``scan_mode`` read 0 in both views, since both are held by case
analysis. The causes, and the figures after the fix, are given in the
next section.

Model against flat timing, cause
--------------------------------

The cause was found by timing single ports at SS in both views with
``report_checks -format full_clock_expanded``, with and without derates,
and by writing models in OpenSTA from the flat netlist under changed
constraints. Two faults in the views' scripts made up most of the
difference, and limits of ``write_timing_model`` make up the rest.

``write_timing_model`` writes every arc without derates. Three models
written in one session, with the constraints' derates, after
``unset_timing_derate`` and with derates of 0.5 and 2.0, were identical,
while the flat hold slack at the scan input fed by ``scan_in[4]`` read
+23.8, +56.2 and -412.7 ps in the same session. The read-back derated
the flat netlist only, on the assumption that the model held the
derates, and the integration notes told the chip not to derate the model
again.

The tool also counts an input's driving cell into the setup and hold
arcs of that port, as it does at a clock port, and the read-back's own
BUFx2 then drove the model pin a second time. ``scan_in[4]`` runs 25 fF
of wire straight to a scan input. Its old hold arc equals the flat
netlist's nominal hold requirement at the pin with the driver's 71.5 ps
inside it, and the read-back added 53.8 ps of driver in front of the
model. The old model at SS gave::

      26.20  111.12   53.81   53.81 v scan_in[4] (in)
                     220.63  220.63   library hold time
                            -166.82   slack (VIOLATED)

and the flat netlist at SS without derates gave::

      25.44  125.27   71.48   71.48 v scan_in[4] (in)
              17.90    1.08  289.61 ^ bank[11].channel.slot2_data[47]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                       2.50  292.11   library hold time
                            -220.63   slack (VIOLATED)

The same driver made input setup pessimistic, which hid the missing
derate there (-50.0 ps at ``scan_in[4]``). The models are now written
from one set of constraints a corner (``dmem_model_slow.sdc`` and
``dmem_model_fast.sdc``) with no driving cell on any input. Each of the
365 data inputs gets instead the transition that the constraints' BUFx2
gives it at that corner, read from the mode session. ``ports.sdc`` now
holds sign-off's derates for both views, so the model's arcs get the
chip's OCV like any other cell. The flat port tables of the rerun are
byte for byte those of the first run.

A seventh ``make views`` run remade the model constraints, both models
and every read-back but the GDS. An eighth, after ``mode_sdc.tcl`` changed
in its comments and in where one variable is set, wrote the same model constraints,
models and read-back report byte for byte. Both ended with 49 items
passing and none failing. The differences (model minus flat, in ps) before and after the
fix are listed below.

=================  =====  ================  ================  ================  ================
Ports              Check  SS before         SS after          FF before         FF after
=================  =====  ================  ================  ================  ================
``req*`` inputs    setup  -18.0 to +27.8    +8.8 to +26.7     -5.9 to +15.7     +4.8 to +16.6
``req*`` inputs    hold   +21.4 to +50.8    +22.9 to +29.8    +12.6 to +28.6    +14.0 to +19.0
``dma_*`` inputs   setup  +15.2 to +29.6    +13.1 to +27.6    +9.4 to +18.0     +9.3 to +17.0
``dma_*`` inputs   hold   +22.0 to +32.4    +24.1 to +29.0    +13.0 to +18.0    +13.6 to +15.9
``csr_*`` inputs   setup  +8.9 to +29.9     +8.1 to +27.2     +4.7 to +15.9     +4.6 to +14.9
``csr_*`` inputs   hold   +11.0 to +19.4    +14.2 to +20.5    +6.1 to +11.1     +7.5 to +10.2
``scan_in[6:0]``   setup  -50.0 to +4.7     -1.8 to +11.6     -17.9 to +5.6     -3.0 to +9.1
``scan_in[6:0]``   hold   +32.6 to +71.9    +21.7 to +29.1    +19.3 to +40.7    +15.5 to +20.2
``scan_in[7]``     setup  +4.5              +0.2              +2.8              +1.7
``scan_in[7]``     hold   +12.6             +15.2             +7.0              +8.0
``core_rst_n``     setup  +302.9            +302.8            +193.8            +195.1
``csr_rst_n``      setup  +112.5            +109.9            +68.1             +67.6
``issue_stall``    setup  +23.9             +0.3              +14.1             +0.3
``issue_stall``    hold   +44.4             +21.0             +24.2             +10.5
``ret*`` outputs   setup  +20.4 to +27.0    +0.2 to +2.8      +12.2 to +16.0    +0.2 to +2.6
``ret*`` outputs   hold   +33.1 to +43.6    +11.8 to +17.7    +18.5 to +23.4    +5.2 to +8.9
``dma_*`` outputs  setup  +20.9 to +23.0    +0.3 to +1.8      +12.6 to +13.8    +0.2 to +1.3
``dma_*`` outputs  hold   +34.7 to +42.0    +14.1 to +20.1    +19.0 to +22.8    +6.9 to +9.8
``csr_*`` outputs  setup  +11.4 to +12.2    +0.3 to +1.0      +6.4 to +7.0      +0.2 to +0.9
``csr_*`` outputs  hold   +21.5 to +23.7    +10.5 to +12.2    +10.6 to +11.5    +4.6 to +5.4
``scan_out[6:0]``  setup  +33.6 to +42.6    +7.0 to +13.1     +23.8 to +32.2    +7.5 to +13.6
``scan_out[6:0]``  hold   +30.9 to +39.4    +3.7 to +13.2     +14.5 to +19.9    -2.2 to +3.4
``scan_out[7]``    setup  +17.9             +5.9              +13.4             +6.4
``scan_out[7]``    hold   +21.0             +9.0              +7.6              +0.5
=================  =====  ================  ================  ================  ================

What remains lies in the tool and is unresolved. A setup or hold arc
holds the clock tree and the internal path at nominal delay, and no
derate of the chip reaches a check arc, so input checks stay optimistic
by about 5% of both. At ``scan_in[4]`` that is 18.1 ps, the step from
the nominal to the derated flat hold slack. A clock-to-output arc is one
table, filled from the late path, and it serves as the early delay too.
At ``ret0_valid`` the table gives 426.70 ps rising, where the flat early
path takes 414.30 ps without derates, so output hold stays optimistic by
about that spread. The model holds the 38.4 fF net from the last buffer
to ``scan_out[6]`` as pin capacitance without its 93 ps of RC delay,
which leaves the setup of ``scan_out[6:0]`` 7 to 14 ps optimistic. The
integration notes give the largest difference of each kind as the
margin that the chip must add to the models.

The reset differences do not show optimism against the silicon. The
model's setup arc at ``core_rst_n`` (-180.6 ps at SS) is the recovery
check of the synchronizer's first two flops counted from the clock edge
at those flops, about 286 ps after the edge at the pin, because the tool
applies no ``-ignore_clock_latency``. The flat bound ignores that
latency, as the constraints intend, and its worst endpoint is a NAND
input (``_105186_/A``) that no clock captures, so the model leaves it
out. The model cannot carry the reset bound, and the integration notes
give the chip the flat delay from each reset pin instead.

Faults met on the way
---------------------

The first model read-back left the clocks ideal at the model's pins. The
model's arcs contain the clock tree, and for an ideal clock the timer
takes it off again by the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on the clock pins, so every port was off by
about the insertion delay (input hold 368 to 397 ps better in the model
at SS, output setup 366 to 373 ps better). With the clocks propagated
in the read-back, as a chip must time the block, the differences fell to
those of the first comparison above.

The differences at SS before and after the change are listed below.

=================  =====  =============================  =====================
Ports              Check  Ideal clock at the model (ps)  Propagated clock (ps)
=================  =====  =============================  =====================
``req*`` inputs    setup  -256.7 to -210.9               -18.0 to +27.8
``req*`` inputs    hold   +367.4 to +396.8               +21.4 to +50.8
``dma_*`` inputs   setup  -223.5 to -209.1               +15.2 to +29.6
``dma_*`` inputs   hold   +368.0 to +378.4               +22.0 to +32.4
``csr_*`` inputs   setup  -80.4 to -59.3                 +8.9 to +29.9
``csr_*`` inputs   hold   +110.8 to +119.2               +11.0 to +19.4
``scan_in[6:0]``   setup  -288.7 to -234.0               -50.0 to +4.7
``scan_in[6:0]``   hold   +378.6 to +417.9               +32.6 to +71.9
``scan_in[7]``     setup  -84.8                          +4.5
``scan_in[7]``     hold   +112.4                         +12.6
``core_rst_n``     setup  +302.9                         +302.9
``csr_rst_n``      setup  +112.5                         +112.5
``issue_stall``    setup  +369.9                         +23.9
``issue_stall``    hold   -194.3                         +44.4
``ret*`` outputs   setup  +366.4 to +373.0               +20.4 to +27.0
``ret*`` outputs   hold   -205.6 to -195.2               +33.1 to +43.6
``dma_*`` outputs  setup  +366.9 to +369.0               +20.9 to +23.0
``dma_*`` outputs  hold   -204.0 to -196.7               +34.7 to +42.0
``csr_*`` outputs  setup  +111.1 to +111.9               +11.4 to +12.2
``csr_*`` outputs  hold   -67.7 to -65.6                 +21.5 to +23.7
``scan_out[6:0]``  setup  +379.6 to +388.6               +33.6 to +42.6
``scan_out[6:0]``  hold   -207.9 to -199.3               +30.9 to +39.4
``scan_out[7]``    setup  +117.7                         +17.9
``scan_out[7]``    hold   -68.3                          +21.0
=================  =====  =============================  =====================

The first run of ``physical.tcl`` stopped at ``set_layer_rc`` with
ORD-0013, since no library had set the units. The slow libraries are now
read first. The first filter that takes the driving cell off the clock
ports cut each bus port name at its bit index (``{{csr_addr[0}}]}``); the
run was stopped before a model was written from it. The filter now reads
the port list to the end of the line and fails on a line that it cannot
parse. The first parasitic check counted 1,148 drivers without
parasitics. They are 40 unread address inputs, 1,097 clock load cells
and 11 repair buffers (``wire*``, one ``load_slew*``) whose outputs drive
no load, so the check now holds only loaded nets to it. Those 11
buffers are dead cells in the final database, noted here for a later
ECO. The GDS check found the SRAM cell empty, because the kit ships
``fakeram_256x64`` with no layout. It is now the one cell allowed to be
empty, and the integration notes say so.

ECO revision
------------

``make views REVISION=eco`` was then run with the fixed scripts on the
final database of run eco-trial (variant ``eco900``, round 1 on run
base-eco's database, at 1.111 ns). All 49 read-back items pass. The
views differ from the base's only where the period and the 27 swapped
cells reach: functional setup reads +10.1 ps at SS and +236.3 ps at FF
(+35.1 and +258.8 on the base), hold +1.5 and -0.5 ps as on the base,
and every port window and model-against-flat difference is the base's
(the setup windows 45 ps shorter with the period)::

    views eco: 49 read-back items pass, 0 fail
    FIGURE slack func slow setup 10.1 hold 1.5
    FIGURE slack func fast setup 236.3 hold -0.5
    FIGURE compare req_inputs   hold  slow  ports 186 flat    -218.1 model    -195.1 difference   22.9 to   29.8 largest at req1_wdata[5]

These views belong to the trial database, which the base's rebuild will
replace.

Not done
--------

The margins against
the model were measured on the base revision at SS and FF only, and no
chip-level run with the models and those margins was made. The model
constraints' check for an input without a driving cell was not seen to
fail, while their slew parser was, on an empty report. The models take
each input's transition from the functional constraints, which load the
port with 4 fF, and ``ports.sdc`` loads no input, so the comparison
carries that small difference at the inputs. No model is written
for ``shift``, and no views at TT. The GDS was read in KLayout for its
outline and cells only, and no chip-level DRC or LVS was run with the
abstract and the GDS. The models were read by OpenSTA only. The SPEF of
the two corners is one extraction, because the kit's rules hold one
process corner.
