.. ----------------------------------------------------------------------------
.. clock_release12.rst
.. Clock skew of release 1.2 and tree trials
.. ----------------------------------------------------------------------------

============================================
Run clock_release12: clock skew at its cause
============================================

Release 1.1 signed off with a clock skew of 53.9 ps (base) and 32.4 ps
(final) at SS, against the tree's own target of 30 ps, and the base's skew had
risen from 36.6 ps with its tree settings unchanged. Run ``clock_skew_final``
found the skew set by the large gated branches: each of the tile store's
staging and read gates and the scan reader's ring and head gates clocks 256
to 297 registers spread over the core height, and routing adds 16 to 22 ps to
those branches over the tree builder's estimate. This record follows three
attempts at that cause.

Skew below is the spread of the register clock arrivals, each midway between
its early and late value, on the flow's extracted routed database, measured
at every register clock pin by the same commands as ``flow/clock_report.tcl``.
Release 1.1's base database measured 56.1 ps so, on sign-off's SPEF, where
sign-off gave 53.9 ps. Setup and hold slack are the flow's on the same
database, before the hold fix of run ``hold_release12``.

1. Trials
=========

Each trial ran the whole flow from the same synthesized netlist.

================================= ======== ===== ===== ========= ====== ====== ======
Trial                             Revision Skew  Skew  Insertion Setup  Hold   Gate
                                           SS    FF    mean SS   slack  slack  copies
================================= ======== ===== ===== ========= ====== ====== ======
Release 1.1 (sign-off)            base     53.9  -     275.6     +31.2  +5.4   0
Release 1.1 (sign-off)            final    32.4  -     -         +28.9  +2.9   0
1. Gates copied by region         base     46.6  30.8  276.8     +43.6  +9.4   287
2. As 1, no BUFx4, bound 10 ps    base     40.4  -     290.3     +59.3  +9.7   343
2. As 1, no BUFx4, bound 10 ps    final    30.6  30.7  356.9     +52.8  +8.8   310
3. As 2, clusters of 12 and 12 um base     41.3  -     338.2     +21.8  +7.3   473
================================= ======== ===== ===== ========= ====== ====== ======

Times are in ps. Trials 1 to 3 ran on an earlier netlist of this release
(the changes of run ``area_release12`` without the level unit's output
chunk), which is why they differ from the release figures of section 3.

Trial 1 lets the tree builder copy the integrated clock gates
(``clock_tree_synthesis -clone_clock_gates``) into the regions of their
registers, where it copied only buffers and plain gates before. The staging
gate of a channel became up to 16 copies of 7 to 37 registers each. It took
7 ps off the base and the early end came up with it.

Trial 2 gives the base the final revision's tree of release 1.1 as well (no
BUFx4, a bound of 10 ps), which took the base to 40.4 ps with 16 ps more
setup slack, at a cost in clock power (section 3).

Trial 3 halves the sink clusters to draw shorter leaf nets. It added 130 gate
copies and 48 ps of insertion, lost 37 ps of setup and did not lower the skew.

2. What limits the skew
=======================

In every trial the latest registers are the tile store's staging and read
registers and the scan reader's head, in the 5.4 um wide channels between
the macro columns (x of 112 to 117 um, y of 40 to 130 um). A copied gate
there sits at one end of a column of registers up to 70 um tall, and its
leaves drive nets along the channel. For the latest register of trial 2 the
gate's clock pin is reached at 235.6 ps, its leaf buffer at 280.1 ps and the
register at 318.2 ps, where the earliest registers, in the south band, are
clocked at 277.8 ps through five BUFx12f and BUFx16f stages. The builder
balances these on its own estimate and holds them within 14 to 19 ps, and
routing then adds 20 to 25 ps along the channels. The channels are the
registers' right place, beside the macro pins that they write and read, so
the remaining skew follows the floorplan. Tightening the bound further was
not tried again, as run ``clock_skew_final`` found that it costs setup
through the added insertion.

3. Clock power
==============

The base revision's first record run (``record_base_12a`` in the run table)
passed sign-off with the tree of trial 2, but its power was 98.8 mW against
97.8 mW in release 1.1. Its instance power, split by part, showed the
difference in the clock tree.

==================== ================ ================ =========
Part, base, mW       Release 1.1      Trial 2 tree     Change
==================== ================ ================ =========
Clock buffers        3.15             4.35             +1.19
Clock gates (RTL)    0.27             0.19             -0.08
Flip-flops           3.98             4.00             +0.02
Hold buffers         0.10             0.06             -0.04
Other logic          2.43             2.33             -0.10
==================== ================ ================ =========

Without BUFx4 and under the 10 ps bound, the builder balanced the base's tree
with 273 BUFx12f (88 in release 1.1), which drew 2.99 mW, and the gate copies
added 0.3 mW. Three trees were then built from the same placement and
compared by OpenSTA's clock power at SS under a uniform input activity of
0.1 (``report_power``), a figure that followed sign-off's clock power within
7% on the two layouts above.

=================================== ===== ===== ========= ====== ===== ========
Base tree, gates copied             Skew  Skew  Insertion Setup  Hold  Clock
                                    SS    FF    mean SS   slack  slack power
=================================== ===== ===== ========= ====== ===== ========
Release 1.1 (not copied)            56.1  -     274.2     -      -     3.91 mW
A. BUFx4 kept, bound 30 ps          51.0  30.4  270.3     +67.6  +9.4  4.18 mW
B. BUFx4 kept, bound 10 ps          38.5  23.1  288.6     +52.2  +10.3 4.82 mW
C. BUFx8 and BUFx16f only, 10 ps    38.4  21.4  321.7     +54.4  +7.4  4.99 mW
Trial 2 tree (release candidate)    37.0  20.5  278.5     +77.5  +8.1  4.95 mW
=================================== ===== ===== ========= ====== ===== ========

Each 12 to 14 ps taken off the base's skew cost 0.6 to 0.8 mW of clock power,
which the gate copies and the smaller logic could not pay for. The base
therefore keeps release 1.1's buffers and bound (tree A) with the gates
copied, and the final revision keeps its own tree with the gates copied, whose
clock power stayed within 0.1 mW of release 1.1's by the same measure (4.60
against 4.66 mW). The tile store's nonzero flags, which drew 0.83 mW clocked
every cycle, were given clock gates as well (run ``area_release12``).

4. Release trees
================

The release layouts take tree A in the base and the final revision's own
tree, both with the gates copied. On the flow's extracted routed databases
they measured as below, and their sign-off figures are given in
``runs/release12.rst``.

========== ===== ===== ========= ====== ====== ======
Revision   Skew  Skew  Insertion Setup  Hold   Gate
           SS    FF    mean SS   slack  slack  copies
========== ===== ===== ========= ====== ====== ======
base       41.4  22.7  287.6     +61.1  +12.6  299
final      44.7  28.7  313.9     +76.3  +9.5   427
========== ===== ===== ========= ====== ====== ======

The final revision's skew on the flow's database was 30.6, 39.3, 42.0 and
44.7 ps over four builds of this release with the same tree settings, from
small changes of the netlist and of the repairs, so its figure is not steady
to better than about 15 ps. Neither revision meets the tree's own target of 30 ps.
