.. ============================================================================
.. views-rebuild.rst                  Hand-off views of both rebuilt revisions
.. ============================================================================

=======================================================
Run views-rebuild: hand-off views of both revisions
=======================================================

The hand-off views of both revisions were made and read back by ``make
views REVISION=base`` and then ``make views REVISION=eco``. The scripts
were those of run views-base after its fixes, unchanged since commit
2a10c43. Every view was written anew from the final database of run
base-rebuild (variant ``base_eco``, 1.156 ns) and of run eco-900 (variant
``eco900``, 1.111 ns). The sources are listed below by the SHA-256 in
``source.sha256``. Each value equals the input of the same name in the
whole sign-off report of its revision.

========  =========  =========================  =========================
Revision  Variant    ``6_final.odb``            ``6_final.gds``
========  =========  =========================  =========================
Base      base_eco   feefed8a...                4e5f3731...
ECO       eco900     b7c89e79...                82495f20...
========  =========  =========================  =========================

Neither database is signed off. Both whole sign-off runs fail clocks on
clock slew at TT (74.6 ps on 19 of 14,414 pins, limit 60 ps), and the
views carry that tree as it is. By the files' times the base took 15
minutes, from 15:31 to 15:46 UTC, and the ECO revision 14 minutes, from
15:48 to 16:02.

Views
-----

The views of each revision have the sizes below.

========================================  ==============  ==============
File                                      Base (bytes)    ECO (bytes)
========================================  ==============  ==============
``dmem.gds``                              133,723,238     133,730,686
``dmem.lef``                              97,560          97,560
``dmem.v``                                11,040,326      11,040,330
``dmem_slow.spef``, ``dmem_fast.spef``    168,719,807     168,719,817
``dmem_slow.lib``                         470,032         470,032
``dmem_fast.lib``                         468,827         468,827
``dmem_func.sdc``                         311,861         311,861
``dmem_shift.sdc``                        300,858         300,858
========================================  ==============  ==============

The abstract, both timing models and ``dmem_shift.sdc`` are identical
byte for byte between the revisions. The netlists differ in the masters
of the 13 cells that the 900 MHz round swapped. The SPEF files differ in
their date and in the master named for the pins of those cells, and
their parasitics are the same. ``dmem_func.sdc`` and the two model constraint
files differ in the clock period and in the port budgets that scale
with it. The ECO revision's GDS holds 196 cells against 195.

Read-back
---------

All 49 read-back items pass for each revision, and none fails. The main
figures of the read-back are listed below.

=======================================  ===================  ===================
Item                                     Base                 ECO
=======================================  ===================  ===================
Items passed, failed                     49, 0                49, 0
GDS cells, empty as the kit ships them   195, 1               196, 1
Signal pins for netlist port bits        617 for 617          617 for 617
Netlist instances                        82,339               82,339
Drivers without parasitics (loaded)      533 (0)              533 (0)
Unconstrained endpoints, ``func``        0                    0
Unconstrained endpoints, ``shift``       7,130, all gated     7,130, all gated
Ports timed flat, each corner            575                  575
=======================================  ===================  ===================

A few lines of the base revision's ``readback.txt`` follow::

    PASS gds/cells: 195 cells, 0 unexpected without shapes []; empty as the kit ships them: ['fakeram_256x64']
    PASS lef/pins: 617 signal pins for 617 netlist port bits; missing:
    PASS lef/supply/VDD: use POWER, 10 shapes on M9, widths 1.600 um
    PASS spef/annotated: 533 drivers without parasitics, 0 of them with a load , 0 not found , 0 partially annotated
    PASS sdc/func/timed: worst setup slack 35.6 ps, worst hold slack 24.3 ps at the slow corner
    PASS sdc/shift/endpoints: 7130 unconstrained endpoints, 7130 of them on or fed by registers behind a clock gate whose test enable is held at 1, 0 others
    PASS liberty/arcs: 0 ports timed in only one of the flat netlist and the model

and of the ECO revision's::

    PASS gds/cells: 196 cells, 0 unexpected without shapes []; empty as the kit ships them: ['fakeram_256x64']
    PASS sdc/func/timed: worst setup slack 10.4 ps, worst hold slack 24.3 ps at the slow corner
    PASS sdc/func/timed: worst setup slack 231.8 ps, worst hold slack 7.1 ps at the fast corner

The written constraints give the slacks below in OpenSTA, next to those
of each revision's whole sign-off (runs base-rebuild and eco-900).

==========  ======  ==================  ==================  ==================  ==================
Mode        Corner  Base views (ps)     Base sign-off (ps)  ECO views (ps)      ECO sign-off (ps)
==========  ======  ==================  ==================  ==================  ==================
func        SS      setup +35.6,        setup +35.6,        setup +10.4,        setup +10.4,
                    hold +24.3          hold +24.3          hold +24.3          hold +24.3
func        FF      setup +254.3,       setup +255.0,       setup +231.8,       setup +232.5,
                    hold +7.1           hold +7.1           hold +7.1           hold +7.1
shift       SS      hold +25.3          hold +24.3          hold +25.3          hold +24.3
shift       FF      hold +8.1           hold +7.1           hold +8.1           hold +7.1
==========  ======  ==================  ==================  ==================  ==================

Setup at FF reads 0.7 ps less in the views than in sign-off for both
revisions, and the cause was not traced. The shift hold figures differ
for the reason given in run views-base. OpenSTA passes no rising edge
through a clock gate whose test enable is held at 1, so it leaves the
7,130 endpoints behind the gates untimed, while sign-off times them.

Timing model against flat timing
--------------------------------

The models were set against the flat netlist as in run views-base after
its fix, with ``ports.sdc`` and sign-off's derates on both views. The
differences (model minus flat, in ps) over each group's ports are listed
below. A positive difference means that the model promises more slack
than the flat netlist has.

===========================  =====  =====  ================  ================  ================  ================
Ports                        Check  Ports  SS base           SS ECO            FF base           FF ECO
===========================  =====  =====  ================  ================  ================  ================
``req*`` inputs              setup  186    +8.5 to +25.8     +8.5 to +25.8     +4.9 to +16.4     +4.9 to +16.4
``req*`` inputs              hold   186    +24.2 to +28.6    +24.2 to +28.6    +14.2 to +17.6    +14.2 to +17.6
``dma_*`` inputs             setup  87     +12.5 to +27.6    +12.5 to +27.6    +9.0 to +17.1     +9.0 to +17.1
``dma_*`` inputs             hold   87     +23.1 to +27.8    +23.1 to +27.8    +13.0 to +15.3    +13.0 to +15.3
``csr_*`` inputs             setup  40     +7.6 to +26.8     +7.6 to +26.8     +4.3 to +14.5     +4.3 to +14.5
``csr_*`` inputs             hold   40     +13.7 to +20.0    +13.7 to +20.0    +7.2 to +9.9      +7.2 to +9.9
``scan_in[6:0]``             setup  7      +9.9 to +13.0     +9.9 to +13.0     +7.8 to +10.2     +7.8 to +10.2
``scan_in[6:0]``             hold   7      +24.2 to +28.0    +24.2 to +28.0    +14.2 to +16.7    +14.2 to +16.7
``scan_in[7]``               setup  1      -0.3              -0.3              +1.4              +1.4
``scan_in[7]``               hold   1      +14.7             +14.7             +7.8              +7.8
``core_rst_n``               setup  1      +289.3            +289.3            +187.2            +187.2
``csr_rst_n``                setup  1      +103.8            +103.8            +63.6             +63.6
``issue_stall``              setup  1      +0.3              +0.3              +0.3              +0.3
``issue_stall``              hold   1      +20.3             +20.3             +10.8             +10.8
``ret*`` outputs             setup  142    +0.2 to +3.0      +0.2 to +3.0      +0.2 to +2.8      +0.2 to +2.8
``ret*`` outputs             hold   142    +12.8 to +16.6    +12.8 to +16.6    +5.1 to +8.8      +5.1 to +8.8
``dma_*`` outputs            setup  66     +0.3 to +1.7      +0.3 to +1.7      +0.3 to +1.3      +0.3 to +1.3
``dma_*`` outputs            hold   66     +14.7 to +21.0    +14.7 to +21.0    +7.0 to +9.7      +7.0 to +9.7
``csr_*`` outputs            setup  33     +0.3 to +0.9      +0.3 to +0.9      +0.2 to +0.8      +0.2 to +0.8
``csr_*`` outputs            hold   33     +8.8 to +10.7     +8.8 to +10.7     +3.9 to +4.8      +3.9 to +4.8
``scan_out[6:0]``            setup  7      +0.6 to +0.7      +0.5 to +0.7      +0.5 to +0.7      +0.5 to +0.7
``scan_out[6:0]``            hold   7      +15.9 to +19.0    +15.9 to +19.0    +8.2 to +10.2     +8.2 to +10.2
``scan_out[7]``              setup  1      +0.9              +0.9              +0.9              +0.9
``scan_out[7]``              hold   1      +8.2              +8.2              +4.5              +4.5
``scan_en``, ``scan_mode``   both   2      0.0               0.0               0.0               0.0
===========================  =====  =====  ================  ================  ================  ================

The two revisions differ only in the lower bound of ``scan_out[6:0]``
setup at SS, by 0.1 ps. Against run views-base after its fix, the
largest change is at ``scan_out[6:0]`` setup, from +7.0 to +13.1 ps at
SS to +0.6 to +0.7 ps. This agrees with the buffer that the flow now
places at every scan port, which would take the long net to
``scan_out[6]`` out of the model's lumped load, but the nets were not
measured here. The margins in the integration notes are the largest
differences of each kind in ``readback/ports_slow.tsv`` and
``readback/ports_fast.tsv``, with the reset inputs and scan enables
left out, rounded up. They are the same for both
revisions.

==================  =====================  =====================
Margin              SS (ps), largest       FF (ps), largest
==================  =====================  =====================
Input hold          29 (28.63)             18 (17.59)
Input setup         28 (27.61)             18 (17.09)
Output hold         21 (20.96)             11 (10.79)
Output setup        4 (3.01)               3 (2.75)
==================  =====================  =====================

The reset inputs keep the setup arcs that run views-base explained. The
flat delay from each reset pin to its synchronizer is 126.7 ps at SS and
76.8 ps at FF for ``core_rst_n``, and 31.5 ps and 16.9 ps for
``csr_rst_n``, in both revisions.

Not checked
-----------

The extraction was not compared with the flow's final-report SPEF or
with sign-off's parasitics in this run, and the netlist was not compared
with the flow's ``6_final.v``. The 533 drivers without parasitics were
not itemised, and only their count of loaded drivers (0) was checked.
The other gaps of run views-base remain. No model is written for
``shift`` and no view at TT, the models were read by OpenSTA only, and
no chip-level timing, DRC or LVS run was made with the views and the
margins. The SPEF of the two corners is one extraction, because the
kit's rules hold one process corner.
