.. ----------------------------------------------------------------------------
.. release12.rst
.. Record and release sign-off runs of release 1.2
.. ----------------------------------------------------------------------------

======================================================================
Runs record_base_12, record_final_12 and the release 1.2 runs
======================================================================

Release 1.2 changed the synthesis, some registers of the RTL, the clock tree
and the flow's repairs of both revisions (runs ``area_release12``,
``clock_release12`` and ``hold_release12``), so both layouts and their
figures moved. A first whole record run of the base (``record_base_12a``)
passed sign-off but drew 98.8 mW against release 1.1's 97.8 mW, which led to
the clock gates on the nonzero flags and the base's own tree. The figures
that then moved were written to ``runs/signoff.csv`` by runs of the size,
placement, routing, power and slack checks with ``--record`` at commit
936044c::

   signoff run signoff/binarizer.toml --record --only size,placement,routing,power,slack
   signoff run signoff/binarizer.toml -D revision=final -D design_json=build/final/design.json --record --only size,placement,routing,power,slack

Both revisions were then signed off for the release from a clean clone of
commit e9e5bea beside the lock of the specification's limits, with an empty
build folder, one command each and the base first::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12
   make signoff REVISION=final SIGNOFF_FLAGS=--release SIGNOFF_CORES=12

1. Release runs
===============

The base run took 65 minutes (03:41 to 04:46 UTC) and the final run
51 minutes (04:46 to 05:37 UTC), each with the flow from synthesis, on 12 jobs. The sign-off
command ended as below::

   SIGNOFF PASS binarizer-base: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS binarizer-final: 32 passed; not applicable: antenna, levels

Every own check after the sign-off command passed in both runs: four-state
reset on the RTL and on the synthesized, placed and routed netlists, scan
flush of all 16 chains, the SLVT share, the floorplan check (51.20% against
the target of 51% and 53.83% against the ceiling of 56%), the base's release
floorplan check against release 1.0, the final's frozen floorplan against
the base, and the release manifests::

   release floorplan check: PASS (0 faults)
   MANIFEST PASS: 5 files equal to views/base/manifest.sha256
   frozen floorplan: 18 macros, 425 pins, 1575 rows, 2 grid statements compared, 0 faults
   MANIFEST PASS: 5 files equal to views/final/manifest.sha256

The record check found every main figure of each run within 2% of
``runs/signoff.csv`` (19 of 19 items in the base, 19 of 19 in the final). The
faults check saw 4 of 4 planted faults caught in the base and 7 of 7 in the
final.

2. Figures
==========

The figures of the release runs are given below beside release 1.1's.

==================================== ============ ============ ============ ============
Figure                               Base 1.1     Base 1.2     Final 1.1    Final 1.2
==================================== ============ ============ ============ ============
Cells after synthesis                46,629       41,351       48,643       44,361
Starting utilization                 53.45%       51.20%       55.24%       53.83%
Cells placed                         58,743       53,530       61,283       58,030
Cell area                            8,625 um2    8,332 um2    8,966 um2    8,862 um2
Wire length                          634,398 um   639,413 um   636,640 um   649,333 um
Setup slack, every corner            +31.2 ps     +78.0 ps     +28.9 ps     +87.2 ps
Hold slack, every corner             +5.4 ps      +12.2 ps     +2.9 ps      +9.6 ps
Clock insertion, mean, SS            -            290.8 ps     -            317.9 ps
Clock skew, SS                       53.9 ps      38.5 ps      32.4 ps      43.4 ps
Port-register offset, SS             21.6 ps      15.2 ps      6.6 ps       22.7 ps
Static drop, worst rail              1.65%        1.64%        1.64%        1.67%
Power, workload, TT                  97.8 mW      97.0 mW      98.6 mW      97.8 mW
Power, macros at spec. figures       51.9 mW      51.1 mW      52.7 mW      51.9 mW
Coverage, lines and branches         99.9%, 99.6% 99.9%, 99.6% 99.9%, 99.6% 99.9%, 99.6%
Mutants caught, all and control      100%, 100%   100%, 100%   100%, 100%   100%, 100%
==================================== ============ ============ ============ ============

Power and drop rest on the kit's typical-only SRAM views and the
specification's macro powers, so they are estimates.

3. Hold buffers by cause
========================

``make record-tables`` wrote the tables of each release run
(``runs/record_tables_12.rst``). The hold buffers of both releases are
compared below by the pins that they drive, with their area and power
(release 1.1 from ``runs/record_tables_11.rst``).

============================== ======= ======= ========== ========== ======= ======= ========== ==========
Cause                          Base    Base    Base       Base       Final   Final   Final      Final
                               1.1     1.2     1.2, um2   1.2, uW    1.1     1.2     1.2, um2   1.2, uW
============================== ======= ======= ========== ========== ======= ======= ========== ==========
tile-store write data            1,249   1,394      111.4       25.0   1,512   2,088      165.5       24.4
tile-store address and control      18      11        0.9        0.0      22      13        1.1        0.1
other macro inputs                 288     249       20.4        3.1     215     301       24.9        2.5
port registers and input ports     786   1,008       92.0       21.2     763   1,125      101.5       16.6
scan inputs                      2,799   2,214      174.4       16.9   2,040   1,938      155.2       17.5
other register inputs              443     107        8.0        3.8     406     213       16.6        3.1
all                              5,583   4,983      407.0       70.0   4,958   5,678      464.8       64.2
============================== ======= ======= ========== ========== ======= ======= ========== ==========

In release 1.1 the buffers took 453.6 um2 and 101.7 uW in the base and
407.0 um2 and 70.8 uW in the final.

Scan inputs and other register inputs took fewer buffers in both
revisions, where the base's skew fell from 53.9 to 38.5 ps and the final's
repairs aimed at setup as well. The port registers and the tile-store write
data took more in both: the flow now reads the input ports as sign-off does
(run ``hold_release12``), where it read them 7.7 ps too well before, and the
ECO stage repairs to 6 ps. In all the base's buffers fell by 600 (47 um2,
32 uW) and the final's rose by 720 (58 um2, but 6.6 uW less power). Ordering
the scan chains by clock branch was not tried.

4. Open
=======

The clock skew of both revisions stays over the tree's own target of
30 ps (base 38.5 ps, final 43.4 ps), after the three attempts of run
``clock_release12``. The final revision's static drop is 1.67% against
1.64% in release 1.1, worst at a clock leaf buffer on the north edge
(``clkbuf_leaf_49_clk`` at 248.3, 133.7 um), so it misses the aim that no
figure gets worse, and its skew and port-register offset are higher than in
release 1.1. The figures that moved were recorded by runs of five checks,
not by whole runs, and the whole release runs matched them within the record
check's 2%. All are listed in the README's open items.
