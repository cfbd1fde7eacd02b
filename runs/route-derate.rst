.. ============================================================================
.. route-derate.rst                   Global-route derating of M2 and M3
.. ============================================================================

=========================================
Run route-derate: more derating on M2, M3
=========================================

Detailed routing of run route-base left most of its first-pass violations
on M2 and M3 while M7 carried under 1% of the wire, so this run took the
tree-step database of the frozen RTL (flow of commit fc7ad93; the same
database as run route-fix, with 4,349 hold buffers and setup +46.2 ps)
through global routing with a larger derating of the two
lowest signal layers: 0.50 on M2 and 0.40 on M3, set in the global-route
hook so that the placer kept the stock 0.25. M4 to M7 kept 0.25. 8
threads, 47 minutes.

The first routing left overflow, and the router needed 15 extra passes of
rip-up and reroute to clear it. The final usage of the derated tracks::

    M2              584479        264788           45.30%             0 /  0 /  0
    M3              916599        482690           52.66%             0 /  0 /  0
    M4              923867        309244           33.47%             0 /  0 /  0
    M5             1007811        300486           29.82%             0 /  0 /  0
    M6              748839        145163           19.39%             0 /  0 /  0
    M7              754620         23921            3.17%             0 /  0 /  0

Wire moved up as intended (M4 33% against 26%, M5 30% against 20%), but
the extra passes pushed the clock nets, which may use M5 to M7 only, into
long detours around the reorder buffer, where the signal wire now crowded
M5 and M6. Guide length against the span of the net's pins, from the
database after repair, for the worst nets of the 1,856 clock nets::

    clknet_3_5__leaf_reorder.entry[11].entry_clk   sinks 12  span  69.2 um  guides 380.8 um
    clknet_3_4__leaf_reorder.entry[2].entry_clk    sinks 10  span  60.5 um  guides 328.3 um
    clknet_2_2_0_reorder.entry[11].entry_clk       sinks  3  span  23.1 um  guides 323.8 um
    clknet_2_2_0_reorder.entry[2].entry_clk        sinks  3  span  49.0 um  guides 313.5 um

On the worst hold path the capture flop's clock arrived at 422.6 ps
against 192.1 ps at the launch flop, after 90 ps and 102 ps of wire delay
on the last two nets of its gated branch (slews of 270 and 305 ps). Hold
repair at global routing found 809 endpoints, inserted 200 buffers in 28
minutes and stopped (RSZ-0064); the timing read from the database with
global-route parasitics::

    hold  -148.3 ps at FF  reorder.entry[2].data_reg[59]/SI   (TNS -715.7 ps)
    setup  +19.2 ps at SS  intake.queue0[177]/D

The derating was taken back (commit 4b241fe). The stock derating of run
route-fix gives the same global routing here (27.01% of the derated
tracks, no overflow); detailed routing goes on from that.

Second setting, more room above
-------------------------------

The same tree-step database was routed again with 0.50 on M2, 0.40 on M3
and 0.15 on M4 to M7 (4 threads, 35 minutes, in a build folder of its
own, outside the committed flow). It also needed 15 extra passes, and
then had no overflow::

    M2              584479        248819           42.57%             0 /  0 /  0
    M3              916599        449955           49.09%             0 /  0 /  0
    M4             1030049        308853           29.98%             0 /  0 /  0
    M5             1140059        303929           26.66%             0 /  0 /  0
    M6              854938        149859           17.53%             0 /  0 /  0
    M7              864299         15423            1.78%             0 /  0 /  0
    Total          5390423       1476838           27.40%             0 /  0 /  0

The longest clock guides were back to those of the stock derating
(240.5 um of guides for the 101.2 um span of the check-stage leaf, against
238.3 um with the stock setting, and 215.5 um for the reorder-buffer net
that had 313.5 um above). Repair met both margins with less work than the
stock setting: 326 hold endpoints and 251 hold buffers (980 with the
stock setting), setup +46.0 ps and hold +10.0 ps in the repair tables::

        final |  0 |  58 | 18 |  0 |  2 | +0.0% |  45.995 | ... | reorder.out0_data[26]/D
        final |  0 | 251 |  0 | +0.1% | 10.002 | 0.000 | bank[12].channel.sram.ram/wd_in[36]

Its detailed routing was not run: one detailed route fills most of the
machine's 47 GB, and the run with the stock setting went first. Whether
this setting also lowers the router's M2 and M3 violations is open.
