.. ============================================================================
.. route-base.rst                     First full pass on the frozen RTL
.. ============================================================================

======================================
Run route-base: frozen RTL to routing
======================================

The RTL of commit f4a478c (the freeze) was taken through the flow of
commit 25f8b9c on 8 threads to global routing and on 14 into detailed
routing.

Synthesis gave 76,406 cells and 14,410 flops (21,305.9 um2 with the
SRAMs). The outline was sized again from this netlist at 56% with the
allowances of the specification (section 16.1) and came out unchanged:
die 213.408 x 216.000 um (46,096 um2), core 209.088 x 211.680 um, aspect
ratio 1.012.

=============================  ==============  ==============  ==============
Stage                          Setup WNS (ps)  Hold WNS (ps)   Cells
=============================  ==============  ==============  ==============
placement, ideal clocks        0 (+40.4)       +5.0            77,308
clock tree, after repair       +0.8            +10 margin met  81,028
global routing, after repair   +21.3           +10.0           82,888
=============================  ==============  ==============  ==============

Setup figures are at SS with the 45 ps margin of the flow counted as zero
in the first column of the repair tables; the worst path at global routing
ends at ``intake.check_packet[187]`` (the check-stage dispatch of section
16.6). The clock tree step inserted 3,695 hold buffers for 4,421 hold
endpoints, most of them shift paths at the leaf boundaries of the chains
and the SRAM inputs. Global routing had no overflow, with 27.0% of the
derated tracks in use (M2 38.9%, M3 47.3%, M7 under 2%), and found 569
hold endpoints (worst -62.8 ps), repaired with 1,229 buffers::

    Total          5513632       1489566           27.02%             0 /  0 /  0
        final |  0 |  103 |  2 |  0 |  3 | +0.0% |  21.285 |  0.0 |  0.0 |  6 | intake.check_packet[187]/D
        final |  0 | 1229 |  0 | +0.5% | 10.003 | 0.000 | bank[7].channel.sram.ram/wd_in[54]

A hold margin of 30 ps at the tree step, tried before this run to move
the hold work of global routing forward, did not converge (16,562 buffers
and still -41 ps after 14,740 iterations) and was dropped.

.. image:: dmem_grt.png
   :alt: Placement at global routing

Detailed routing
----------------

The router's first pass took 44 minutes on 14 threads and left 36,504
violations, most of them on M2, where the cells' pins and the densest
short wiring meet. M7 carried 5.5 mm of the 867 mm of wire::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0   2198      0    508      0    177      0      9
    Metal Spacing      341    807      0   2132      0    171      0    200
    Recheck             21   4595      0   3045      0    958      0    214
    Short                0   3360    140   1078     26    164     38    182
    eolKeepOut           0  12633      0   1736      0    731      0     68

The second pass grew past 37 GB and was stopped, so that the rerun below
could go on, and because the sign-off findings below had already made
this database one that could not be signed off. Global routing derates
every layer by the platform's 25%; M2 and M3 need a larger share kept
free (the next step is a derating of about 0.5 on M2 and 0.4 on M3, judged
at global routing by the router's first pass).

Sign-off on the netlist of global routing
-----------------------------------------

``signoff run --only size,equiv,rtl,structure,crossings,gatesim -D
stage=5_1_grt`` judged this netlist. It found two faults of the tree step::

    fail macros: 4 of 1200 macro inputs differ from the synthesised netlist:
        bank[2].channel.sram.ram/clk, bank[15]..., bank[14]..., bank[13]...
    fail unlisted/func: 1579 crossings with no [[crossing]] entry:
        bank[2].channel.input_data[63] (core_clk) to bank[2].channel.sram.ram.wd_in[63] (csr_clk) ...
    fail drivers: 8 nets with drivers that can fight: scan_out[0], scan_out[1], ...
    fail loops: only in the final netlist: the loop through scan_out[7], ...
    fail registers: 1 of 14417 registers' next states differ: csr.rdata_reg[2]

The SRAM clock pins were joined to the nearest buffer that drives only
flops, and for four SRAMs near the register port that was a leaf of
``csr_clk``. The second stitching after the tree moved each scan output
port onto the new end of its chain, but a repair buffer still drove the
port's old net, which kept the port's name; in the written netlist that
net and the port became one, with two drivers. Gate simulation of the
netlist failed in every run for the same reasons, while the synthesized
netlist passed. Both were fixed in commit b1c616e: leaves are taken only
from the ungated ``core_clk`` tree, and a buffer that drives a scan output
takes the new end of its chain at its input.

Run route-fix
-------------

The tree step and global routing were run again from the same placement
with the fixes of commit b1c616e (5 threads). The second stitching found
all five synchronizer pairs, kept every scan output buffer, and gave
chains of 2,023 to 2,025 and 247 flops. The tree step met setup at
+46.2 ps and inserted 4,349 hold buffers. Global routing had no overflow
(27.0% of the derated tracks) and ended at +43.3 ps of setup and +10.0 ps
of hold, with 980 more hold buffers and 82,806 cells::

    Total          5513632       1489414           27.01%             0 /  0 /  0
        final |  0 |  53 | 30 |  0 |  7 | +0.0% |  43.307 | ... | return_xbar.dma_data_reg[42]/D
        final |  0 | 980 |  0 | +0.3% | 10.011 | 0.000 | bank[13].channel.queue.slot[0].entry_data[23]/D

Sign-off's logic checks on the netlist of its tree step passed every item
(size, structure 7 of 7, crossings 7 of 7, equiv 6 of 6, rtl 6 of 6, gate
simulation 20 of 20 on the synthesized and final netlists), apart from the
pending rows that named the faults above::

    PASS  size         2 of 2 items passed, 52 s
    FAIL  structure    7 of 8 items passed, 56 s
            fail pending/*: nothing fails under the pending row dmem:structure: remove the row

Detailed routing of this run was not started in the session. What was not
run: detailed routing, finish and GDS of either run, and so every layout,
timing and deck check of sign-off, the power and IR analysis, the routed
timing at 1.111 ns, and the scan shift simulation and SLVT count on a
final database.
