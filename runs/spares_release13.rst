.. ----------------------------------------------------------------------------
.. spares_release13.rst
.. Spare cells in the base revision's layout
.. ----------------------------------------------------------------------------

===========================================
Run spares_base: spare cells in the layout
===========================================

Both revisions now carry 57 groups of 17 spare cells, placed fixed before the
first global placement (floorplan document, section 8). The base revision
was built with them and with the extraction of run
``extraction_release13``, and signed off by the logic, timing and layout
groups (``spares_base``, 34 minutes on 8 threads) before the final
revision's base layers were built.

1. Result
=========

All 19 checks that ran passed: size, structure, crossings, equivalence, the
match with the RTL, placement, macros, grid, routing, power, drop, corners,
parasitics, slack, clocks, electrical, constraints, constrained paths and
exceptions. No entry of the configuration names the spares. The structure
check took their tied inputs and open outputs, and the equivalence and RTL
checks the spare flip-flops, whose tied D inputs hold them at 0.

=============================== =============== ================ ============
Figure                          Release 1.2     With spares      Bar
=============================== =============== ================ ============
Setup slack, SS                 +83.1 ps        +90.1 ps         +50 ps
Hold slack, FF                  +11.2 ps        +11.0 ps         +3 ps
Static drop, worst rail         1.48%           1.47%            1.6%
Power, workload, TT             97.02 mW        97.49 mW         97.15 mW
Cell area                       8,343 um2       8,432 um2        -
Placed cells                    53,732          54,218           -
Clock gates after the tree      593             710              -
Hold buffers                    5,063           4,927            -
Clock skew, SS (flow report)    42.7 ps         42.8 ps          -
=============================== =============== ================ ============

The worst VDD drop stands at the north end of the east channel, at a clock
leaf buffer (``clkbuf_leaf_147_clk``, 10.3 mV), and the worst VSS drop at the
context snapshot's pins, as before.

2. Power
========

The spares' own power is that of their flip-flops, their share of the clock
leaves that drive them, and their leakage. The spare gates switch nothing.

=============================================== ==========
Part                                            Power
=============================================== ==========
57 spare flip-flops, clock pins                 62.3 uW
Their share of the leaf buffers, by sink count  65.0 uW
Leakage of the 969 spare cells                  0.1 uW
Spares' own                                     127.4 uW
=============================================== ==========

The bar is release 1.2's 97.02 mW plus the spares' own 0.13 mW, 97.15 mW.
The layout draws 97.49 mW, 0.34 mW over it. The difference lies in the clock
tree. The tree builder copied the clock gates into their registers' regions
710 times on this placement against 593 in release 1.2 (the level unit's
second stage gate alone 20 times against 2), and it sized the buffers
otherwise, while the clock wiring kept its length (20.4 mm against
20.6 mm):

=========== ============== ================ =============
Buffer      Release 1.2    With spares      Power, mW
=========== ============== ================ =============
BUFx4       126            263              0.16 to 0.74
BUFx8       272            74               0.96 to 0.20
BUFx12f     118            163              1.68 to 2.30
BUFx16f     13             6                0.17 to 0.10
All         529            506              2.96 to 3.33
=========== ============== ================ =============

The spare flip-flops hang on 47 leaf nets, and the buffers that drive only
spares draw 11 uW, so the spares do not account for the rest directly. As a
check, the tree was built again in a scratch session on the same placement
with the spare flip-flops taken off the clock net, and each hung afterwards
on the nearest leaf net without a clock gate (at most 19.8 um away). The
flow's clock power estimate at SS, with its default activities, fell from
4.43 mW to 4.31 mW, about the spares' own share, and the builder still made
716 gate copies. So the rest follows from the new placement as a whole,
which the spares caused, and not from the spare flip-flops' place in the
tree. No setting of the tree was changed to bring it back, and the power bar
of the base revision is not met.

The final revision's base layers show the same. Their record run
(``record_final_13``) gave 98.17 mW against release 1.2's 97.79 mW, a bar of
about 97.92 mW with the spares' own, and their clock buffers drew 3.86 mW
against 3.46 mW, with 657 gate copies against 732.

3. Open
=======

The power of the base revision stands 0.34 mW over its bar and that of the
final revision's base layers about 0.25 mW over its own. The base
revision's skew stays over the tree's own target of 30 ps.
