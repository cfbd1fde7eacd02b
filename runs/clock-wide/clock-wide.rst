.. ============================================================================
.. clock-wide.rst                     Clock slew fix judged at global routing
.. ============================================================================

======================================================================
Run clock-wide: own SRAM clock leaves and wide clock wires, at GRT
======================================================================

Run base-rebuild missed clock slew at TT on 19 of 14,414 clock pins
(74.6 ps, limit 60). Its record gives two causes: each SRAM clock pin
(25 fF) hangs at the end of a register leaf, and leaf nets are routed on
M2 to M4 like signals, since the global router applies the clock layers
to non-leaf clock nets only. This run tried a fix for both and judged it
at global routing. It was not routed, and the flow was not changed.

Changes
-------

Both changes were made in a checkout of their own, and the flow ran in a
build folder of its own from run base-rebuild's placement, which its
content stamps kept. Only the tree step and global routing ran again.

- ``flow/cts_post.tcl``: each SRAM clock pin gets a BUFx12 of its own,
  placed at the pin and driven by the parent net of the nearest register
  leaf, in place of joining that leaf.
- ``flow/grt_pre.tcl``: a non-default rule with twice the layer width is
  assigned to every clock net that has none (1,248 nets; the tree's root
  nets keep the tree builder's double-spacing rule). Variant A widened M3
  to M7 and kept M2 at its width, variant B widened M2 to M7.

A rule that leaves a layer out stops global routing: the first try of
variant A, with no M2 entry, crashed in the parasitics estimate
(``est::MakeWireParasitics::layerRC``, signal 11), so the rule lists M2
in both variants.

Method
------

The clock pins were timed in OpenSTA at TT with sign-off's TT Liberty,
the func constraints and global-route parasitics (``estimate_parasitics
-global_routing``), on every register and SRAM clock pin. On run
base-rebuild's own global-routed database this gives 75.0 ps on the pin
that sign-off reads at 74.6 ps on the routed database, with the same
worst nets, so it serves as the judge. It counts 30 pins over 60 ps there,
where sign-off counts 19 after the closing ECO's SLVT leaf drivers.

Results
-------

=================================  ==============  ===========  ===========
Figure                             base-rebuild    Variant A    Variant B
=================================  ==============  ===========  ===========
Hold buffers, tree step            3,881           3,594        3,594
Setup at SS, repair table          +45.6 ps        +47.0 ps     +50.3 ps
Hold buffers, global routing       1,934           1,538        878 (3)
Usage of derated tracks            27.4%           28.4%        29.1%
Overflow                           none            none         none
Extra overflow iterations          14              15           27
Clock pins over 60 ps at TT        30              2            n/a
Clock pins over 55 ps at TT        39              7            n/a
Worst clock pin at TT              96.1 ps (2)     125.8 ps     n/a
Worst SRAM clock pin at TT         96.1 ps         22.5 ps      n/a
=================================  ==============  ===========  ===========

(2) ``bank[0].channel.sram.ram/clk`` on ``clknet_leaf_80``, before the
closing ECO made that leaf's driver SLVT.
(3) Stopped after 50 minutes of hold repair (1,010 iterations), with
``reorder.entry[11].data_reg[11]/SI`` held at -10.5 ps throughout; no
database was written, so its clock pins were not timed.

In variant A the SRAM clock pins read 22.5 ps at worst, and every leaf
but one stays at or under 57 ps. The exception is the gated leaf of store
buffer entry 9: two of its nine flops sit 30 um west of the leaf driver,
and their branch was routed on M2 (57 guide segments on M2, against 13
in run base-rebuild), the one layer that the rule leaves narrow, so they
read 125.8 ps. Variant B widens M2 too. Its global routing needed 27
extra iterations to remove overflow, and hold repair then stalled on one
scan input, so the run was stopped before its database was written.

The leaf with two far flops comes from the tree builder's clustering of a
gated clock with few registers; a leaf diameter below 40 um for the gated
trees, or a wide rule that also keeps M2 out of clock leaves, would be
the next step. Routing either variant is needed before it can go into
the flow, so both settings stay off by default in ``flow/config.mk``
(commit 2e973f8).

Not done
--------

Neither variant was routed, so its effect on the detailed router's time
and violations, on sign-off's clock slew and on hold after extraction is
not known. The variants' databases stay in the build folder of this run
only.
