.. ----------------------------------------------------------------------------
.. release12.rst
.. Record and release sign-off runs of release 1.2
.. ----------------------------------------------------------------------------

=========================================================================
Runs record_base_12, record_final_12, record_*_12b and the release runs
=========================================================================

Release 1.2 changed the synthesis, some registers of the RTL, the clock tree
and the flow's repairs of both revisions (runs ``area_release12``,
``clock_release12`` and ``hold_release12``), so both layouts and their
figures moved. A first whole record run of the base (``record_base_12a``)
passed sign-off but drew 98.8 mW against release 1.1's 97.8 mW, which led to
the clock gates on the nonzero flags and the base's own tree. The figures
that then moved were written to ``runs/signoff.csv`` by runs of the size,
placement, routing, power and slack checks with ``--record`` at commit
936044c (runs ``record_base_12`` and ``record_final_12``)::

   signoff run signoff/binarizer.toml --record --only size,placement,routing,power,slack
   signoff run signoff/binarizer.toml -D revision=final -D design_json=build/final/design.json --record --only size,placement,routing,power,slack

Both revisions were signed off for the release from a clean clone of commit
e9e5bea (section 4), but the final revision's static drop was 1.67%
against 1.64% in release 1.1. Run ``drop_release12`` found the cause at the
channels' rails and moved the clock drivers onto their rails' feeds (commit
d4c3722). The figures that moved again were recorded in the same way at
commit df3c7dc (runs ``record_base_12b`` and ``record_final_12b``), and both
revisions were signed off for the release once more from a clean clone of
commit b2b3be0 beside the lock of the specification's limits, with an empty
build folder, one command each and the base first::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12
   make signoff REVISION=final SIGNOFF_FLAGS=--release SIGNOFF_CORES=12

Release 1.2 is commit b2b3be0.

1. Release runs
===============

The base run took 44 minutes (07:34 to 08:18 UTC) and the final run
59 minutes (08:18 to 09:17 UTC), each with the flow from synthesis, on 12
jobs. The sign-off command ended as below::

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

The figures of the release runs of commit b2b3be0 are given below beside
release 1.1's and those of the first release runs of commit e9e5bea.

==================================== ============ ============ ============
Base revision                        1.1          e9e5bea      1.2
==================================== ============ ============ ============
Cells after synthesis                46,629       41,351       41,351
Starting utilization                 53.45%       51.20%       51.20%
Cells placed                         58,743       53,530       53,732
Cell area                            8,625 um2    8,332 um2    8,343 um2
Wire length                          634,398 um   639,413 um   640,228 um
Setup slack, every corner            +31.2 ps     +78.0 ps     +83.1 ps
Hold slack, every corner             +5.4 ps      +12.2 ps     +11.2 ps
Clock insertion, mean, SS            -            290.8 ps     289.8 ps
Clock skew, SS                       53.9 ps      38.5 ps      40.1 ps
Port-register offset, SS             21.6 ps      15.2 ps      19.2 ps
Static drop, worst rail              1.65%        1.64%        1.48%
Power, workload, TT                  97.8 mW      97.0 mW      97.0 mW
Power, macros at spec. figures       51.9 mW      51.1 mW      51.1 mW
Hold buffers                         5,583        4,983        5,063
==================================== ============ ============ ============

==================================== ============ ============ ============
Final revision                       1.1          e9e5bea      1.2
==================================== ============ ============ ============
Cells after synthesis                48,643       44,361       44,361
Starting utilization                 55.24%       53.83%       53.83%
Cells placed                         61,283       58,030       57,565
Cell area                            8,966 um2    8,862 um2    8,817 um2
Wire length                          636,640 um   649,333 um   641,484 um
Setup slack, every corner            +28.9 ps     +87.2 ps     +84.4 ps
Hold slack, every corner             +2.9 ps      +9.6 ps      +8.2 ps
Clock insertion, mean, SS            -            317.9 ps     314.8 ps
Clock skew, SS                       32.4 ps      43.4 ps      44.7 ps
Port-register offset, SS             6.6 ps       22.7 ps      19.8 ps
Static drop, worst rail              1.64%        1.67%        1.49%
Power, workload, TT                  98.6 mW      97.8 mW      97.8 mW
Power, macros at spec. figures       52.7 mW      51.9 mW      51.9 mW
Hold buffers                         4,958        5,678        5,229
==================================== ============ ============ ============

Coverage (99.9% of lines, 99.6% of branches) and mutants (100% of both
sets) are unchanged in both revisions.

Power and drop rest on the kit's typical-only SRAM views and the
specification's macro powers, so they are estimates. The worst rail is VDD
in the base (10.3 mV, at the top of the east channel) and VSS in the final
(10.4 mV, at the context snapshot's pin on the south edge).

3. Hold buffers by cause
========================

``make record-tables`` wrote the tables of each release run
(``runs/record_tables_12.rst``). The hold buffers of release 1.1 and of
both release 1.2 commits are compared below by the pins that they drive,
with the area and power of release 1.2's (release 1.1 from
``runs/record_tables_11.rst``).

============================== ======= ======= ======= ========== ========== ======= ======= ======= ========== ==========
Cause                          Base    Base    Base    Base       Base       Final   Final   Final   Final      Final
                               1.1     e9e5bea 1.2     1.2, um2   1.2, uW    1.1     e9e5bea 1.2     1.2, um2   1.2, uW
============================== ======= ======= ======= ========== ========== ======= ======= ======= ========== ==========
tile-store write data            1,249   1,394   1,368      108.6       25.5   1,512   2,088   1,902      151.6       23.0
tile-store address and control      18      11      12        0.9        0.1      22      13      10        0.8        0.0
other macro inputs                 288     249     233       18.9        3.3     215     301     319       26.2        2.9
port registers and input ports     786   1,008   1,016       93.0       21.5     763   1,125   1,056       91.8       14.8
scan inputs                      2,799   2,214   2,293      184.0       17.9   2,040   1,938   1,773      141.0       16.5
other register inputs              443     107     141       10.9        5.3     406     213     169       14.1        2.5
all                              5,583   4,983   5,063      416.2       73.6   4,958   5,678   5,229      425.6       59.7
============================== ======= ======= ======= ========== ========== ======= ======= ======= ========== ==========

In release 1.1 the buffers took 453.6 um2 and 101.7 uW in the base and
407.0 um2 and 70.8 uW in the final.

Scan inputs and other register inputs took fewer buffers in both
revisions than in release 1.1, where the base's skew fell from 53.9 to
40.1 ps and the final's repairs aimed at setup as well. The port registers
and the tile-store write data took more in both: the flow now reads the
input ports as sign-off does (run ``hold_release12``), where it read them
7.7 ps too well before, and the ECO stage repairs to 6 ps. In all the base's
buffers fell by 520 (37 um2, 28 uW) against release 1.1, and the final's rose
by 271 (19 um2, but 11 uW less power). Ordering the scan chains by clock
branch was not tried.

4. First release runs, commit e9e5bea
=====================================

The first release runs of release 1.2 were made in the same way from a clean
clone of commit e9e5bea. The base run took 65 minutes (03:41 to 04:46 UTC)
and the final run 51 minutes (04:46 to 05:37 UTC)::

   SIGNOFF PASS binarizer-base: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS binarizer-final: 32 passed; not applicable: antenna, levels

Every own check passed, the record check found 19 of 19 items within 2% in
each run, and the faults check caught 4 of 4 and 7 of 7 faults. The final
revision's static drop of 1.67% was worse than release 1.1's 1.64%, so that
commit was not kept as the release (run ``drop_release12``).

5. Open
=======

The clock skew of both revisions stays over the tree's own target of
30 ps (base 40.1 ps, final 44.7 ps), after the three attempts of run
``clock_release12``; moving the channels' clock drivers to their feeds
added 1.6 and 1.3 ps to it. The final revision's skew and port-register
offset are higher than in release 1.1, and its hold buffers are more by
271, though neither is among the figures that may not get worse. The
figures that moved were recorded by runs of five checks, not by whole runs,
and the whole release runs matched them within the record check's 2%. All
are listed in the README's open items.
