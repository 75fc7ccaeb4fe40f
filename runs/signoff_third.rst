.. ----------------------------------------------------------------------------
.. signoff_third.rst
.. Third whole sign-off, after the tile-row gap
.. ----------------------------------------------------------------------------

=================================================
Run signoff_third: routing clean with a row gap
=================================================

The floorplan script of commit 29ef679 places the lower tile-store row
0.096 um (two M4 pitches) below the upper one, so that the lowest M4 pin of
each upper macro clears the lower macro's M4 obstruction by more than the
0.072 um spacing. The outline, pins and every other macro are unchanged. The
base revision was built again from the floorplan on the frozen RTL and
signed off with ``make signoff`` as one command (sign-off on 8 jobs, then
the project's checks on the synthesized, placed and routed netlists and the
floorplan check). The run took 39 minutes and ended::

   SIGNOFF FAIL binarizer-base (not signed off): 24 passed; failed: mutants, gatesim, power, ir, record

Every layout check passed: routing with no router marker (six before),
DRC with no marker beyond a stock block's, LVS, antennas, the grid,
parasitics, setup and hold in both modes at every corner, clocks,
electrical rules and constraints. The failures all come from one cause
outside the layout. During the run the testbench's ``workload`` run gained
the sustained-rate check of interface section 4.1, which the base RTL misses
by 26 cycles (``runs/throughput_sustained.rst``). That run therefore fails
on the RTL, so the mutant draw could not start, on both netlists (gatesim),
and as the activity of the power and drop checks, which measured nothing.
``record`` then found no power figure and a new cycle count. The bench check
itself passed because it ran before the cases changed.

Figures
=======

The flow's reports and the sign-off figures are given below beside those of
``signoff_second``.

=============================== ================ ================ ================
Figure                          signoff_second   Flow, this run   Sign-off
=============================== ================ ================ ================
Setup slack, SS                 +43.0 ps         +33.9 ps         +46.0 ps
Hold slack, FF                  +9.3 ps          +9.0 ps          +8.3 ps
Hold slack, SS                  +31.2 ps         +28.0 ps         +27.8 ps
Clock insertion, mean, SS       289.5 ps         -                273.7 ps
Clock skew                      32.5 ps          -                42.5 ps
Port-register offset            15.5 ps          -                25.4 ps
Clock slew at TT                31.6 ps          -                25.9 ps
Router markers                  6                0                0
DRC markers beyond stock        0                -                0
Cells (taps, fillers excluded)  56,901           56,624           56,624
Cell area                       8,117 um2        8,142 um2        8,142 um2
Wire length                     596,052 um       -                601,875 um
Static drop, power              1.60%, 97.0 mW   -                not measured
=============================== ================ ================ ================

The own checks passed: four-state reset on the RTL, synthesized, placed and
routed netlists, scan flush through all 16 chains of the routed netlist
(584 to 585 flops, 9,354 scan flops), SLVT share, and the floorplan check
(50.98% starting utilization).

Not checked
===========

Power, drop, mutants and the workload on the netlists wait for the RTL fix
of the sustained rate, and the record file keeps the figures of
``signoff_second`` until a run passes.
