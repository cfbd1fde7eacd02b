.. ============================================================================
.. synth-depth.rst                    First synthesis and queue depth
.. ============================================================================

======================================
Run synth-depth: cell count and depth
======================================

The first full synthesis of the RTL (ORFS, ASAP7, slow corner, LVT, RVT and
SLVT allowed, flat) was run at the planned ``BANK_QUEUE_DEPTH`` of 4 and again
at 3, from the same RTL (commit c81c332 with the queue depth edited in a copy).
Both counts are ORFS ``synth_stat`` figures before scan insertion.

=====  ========  =====================  ==================  ==========
Depth  Cells     Cell area (um2)        Sequential (um2)    Flip-flops
=====  ========  =====================  ==================  ==========
4      80,874    10,723                 4,588               15,727
3      76,139    10,055                 4,200               14,399
=====  ========  =====================  ==================  ==========

The cell area is the ``synth_stat`` chip area (21,959 and 21,291 um2) less
the sixteen SRAMs, which Yosys counts at their Liberty area of 702.2 um2
each (11,236 um2 in all).

The specification plans about 50,000 cells. Both counts lie above it and
below the locked ceiling of 100,000 cells. Depth 3 comes nearest the plan,
so ``BANK_QUEUE_DEPTH`` is set to 3 in ``rtl/dmem.v``. The throughput goal
holds at depth 3, because the credit round trip is four cycles and a bank
then still has four credits (workload run at every depth, ``make sim-depth``).

Most of the excess over the plan is combinational logic around the flops of
the store buffer (compare and per-lane select) and the reorder buffer (four
write sources and two read ports of 16 entries). A generic-gate synthesis
with hierarchy kept (Yosys, ``abc -g``) gave these shares at depth 4:

======================  ======  ==========================================
Module                  Cells   Note
======================  ======  ==========================================
dmem_store_buffer       19,204  compare of two loads against 16 entries
dmem_reorder            17,830  16 x 64 data, four writers, two readers
dmem_bank (x16)         13,670  854 each, input register and result slots
dmem_bank_queue (x16)   11,100  694 each at depth 4
dmem_return_xbar        6,007   two of sixteen heads and the DMA merge
dmem_intake             2,065
dmem_csr                1,472
dmem_request_xbar       1,234
dmem_dma                519
======================  ======  ==========================================

A second depth-4 synthesis with ABC mapping instead of ``-noabc`` gave
81,050 cells and 21,931 um2, so the count follows the structure, not the
mapping script.
