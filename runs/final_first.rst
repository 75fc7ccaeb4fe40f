.. ----------------------------------------------------------------------------
.. final_first.rst
.. First implementation and sign-off of the final revision
.. ----------------------------------------------------------------------------

=========================================================
Run final_first: the final revision on the base floorplan
=========================================================

The final revision is the base sources with ``eco/final.patch`` applied
under ``build/final/src`` (commit 6133193). It was synthesized anew and laid
out with the base revision's flow and floorplan script, so that the outline,
pins, macro places and power grid came out equal to the base's, which the
frozen floorplan check confirmed (18 macros, 425 pins, 1,575 rows and the
grid compared, no fault).

========================================= ============ ============
Figure                                    Base         Final
========================================= ============ ============
Cells after synthesis                     45,893       49,273
Cell area after scan replacement          7,217 um2    7,594 um2
Starting utilization                      51.3%        54.0%
Placed cells (routed database)            57,291       59,474
Setup slack, flow, SS                     +40.2 ps     +21.8 ps
Hold slack, flow, FF                      +8.9 ps      +8.6 ps
Slew violations after routing             0            32
========================================= ============ ============

The ECO stage resized 32 cells for the slew violations and inserted 126
hold buffers, and the router closed with no violation.

1. First whole sign-off
=======================

``make signoff REVISION=final`` first stopped in ``frozen``: the sign-off's
database reader takes an older schema than the layout tool writes
(``incompatible database schema revision 0.139 > 0.129``), so the
``[frozen]`` start became the base revision's DEF (commit f34c450).
The second attempt ran whole and ended::

   SIGNOFF FAIL binarizer-final (not signed off): 28 passed; failed: slack

   fail hold/func/FF: -0.000283 ns (at least 0), coef_addr[6] to u_tile_store.port_addr[6]$_DFF_P_/D; 1 of 23020 endpoints miss

Every other check passed, the frozen check against the base database among
them, and so did the project's checks (four-state reset on every netlist,
scan flush of the routed netlist, SLVT share 5.8% and 4.2%, floorplan at
53.99%, frozen floorplan). Setup slack was +31.7 ps and power 97.5 mW.

2. Cause and fix
================

The input port's budget is taken from the mean clock arrival, and the port
register of ``coef_addr[6]`` is clocked 25 ps after the register that
stands for the mean at FF. The flow times both corners in one session, in
which the mean's reference is chosen over both corners, and read this path
at +9.4 ps, so its repair left it alone. The next input path had +4.6 ps at
sign-off. A listed ECO stage (``flow/eco_list.tcl``, list
``eco/final_hold.txt``) puts one BUFx2 in front of that register's D pin on
the routed database and routes the two nets again, with no router
violation. The whole sign-off that follows is recorded in
``runs/signoff_final_pass.rst``.
