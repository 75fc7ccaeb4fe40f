.. ----------------------------------------------------------------------------
.. release13.rst
.. Record and release sign-off runs of release 1.3
.. ----------------------------------------------------------------------------

=====================================================================
Runs record_*_13, record_final_metal_13 and the release runs of 1.3
=====================================================================

Release 1.3 placed spare cells in both revisions' layouts, so every cell
moved and the figures of both revisions moved with them. The base
revision's were written to ``runs/signoff.csv`` by a run of the size,
placement, routing, power and slack checks with ``--record`` at commit
0bfdd72 (``record_base_13``), after the logic, timing and layout groups had
passed on the same layout (``spares_base``). The final base layers' were
written in the same way at commit 3451c6f (``record_final_13``). The
metal-only revision, which is new, was built from an empty build folder and
signed off whole with ``--record`` at commit 7304bb1
(``record_final_metal_13``, ``runs/metal_release13.rst``)::

   signoff run signoff/binarizer.toml --record --only size,placement,routing,power,slack
   signoff run signoff/binarizer-final.toml ... --record --only size,placement,routing,power,slack
   make signoff REVISION=final_metal SIGNOFF_FLAGS=--record SIGNOFF_CORES=12

The three layouts were then built from a clean clone of commit 3ac8717
beside the lock of the specification's limits, which changed no file of the
clone, with an empty build folder, and signed off by one command each, the
base first and the metal-only revision last::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12
   make signoff REVISION=final SIGNOFF_FLAGS=--release SIGNOFF_CORES=12
   make signoff REVISION=final_metal SIGNOFF_FLAGS=--release SIGNOFF_CORES=12

Release 1.3 is commit 3ac8717.

1. Release runs
===============

The base run took 35 minutes (14:18 to 14:54 UTC), the final base layers'
42 minutes (14:54 to 15:36 UTC) and the metal-only revision's 39
minutes (15:36 to 16:15 UTC), each with the flow from synthesis, on 12
jobs. The sign-off command ended as below::

   SIGNOFF PASS binarizer-base: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS binarizer-final: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS binarizer-final_metal: 32 passed; not applicable: antenna, levels

Every own check after the sign-off command passed in all three runs:
four-state reset on the RTL and on the synthesized and routed netlists (the
placed netlist too for the base and the final base layers), scan flush of
all 16 chains, the SLVT share, the floorplan check (51.20% against the
target of 51% and 53.83% against the ceiling of 56%), the base's release
floorplan check against release 1.0, the final base layers' frozen
floorplan against the base, the spare lists and the release manifests::

   release floorplan check: PASS (0 faults)
   MANIFEST PASS: 5 files equal to views/base/manifest.sha256
   frozen floorplan: 18 macros, 425 pins, 1575 rows, 2 grid statements compared, 0 faults
   MANIFEST PASS: 5 files equal to views/final/manifest.sha256
   spares: 969 cells in 57 groups, 12 used; nearest group within 31.5 um of every cell (Manhattan), 19.6 um for 99%
   MANIFEST PASS: 5 files equal to views/final_metal/manifest.sha256

The metal-only revision's run printed these lines for its checks, in the
order in which they ended (an excerpt of its log)::

   PASS  rebuilt      8 of 8 items passed
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  crossings    3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       19 of 19 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   PASS  faults       7 of 7 items passed
   PASS  record       19 of 19 items passed

The record check found every main figure of each run within 2% of
``runs/signoff.csv`` (19 of 19 items in each of the three). The faults check
saw 4 of 4 planted faults caught in the base, 7 of 7 in the final base
layers and 7 of 7 in the metal-only revision, whose frozen check found
0 cells added, removed, resized or moved and 36 nets routed again
against the base layers' database.

2. Figures
==========

The figures of the release runs of commit 3ac8717 are given below beside
those of release 1.2's release runs (``runs/release12.rst``). The bars of
release 1.3 are setup slack of +50 ps and hold slack of +3 ps at every
corner, static drop of 1.6% and power no more than release 1.2's plus the
spares' own 0.13 mW for the base revision and the final base layers, and
for the metal-only revision every limit of the specification with setup of
+30 ps and hold of +3 ps.

==================================== ============ ============ ============ ============ ============
Figure                               Base 1.2     Base 1.3     Final 1.2    Final base   Final metal
                                                                            layers 1.3   1.3
==================================== ============ ============ ============ ============ ============
Cells after synthesis                41,351       41,351       44,361       44,361       44,391
Starting utilization                 51.20%       51.20%       53.83%       53.83%       53.83%
Cells placed                         53,732       54,218       57,565       59,081       59,081
Spare cells, used                    -            969, 0       -            969, 0       969, 12
Cell area                            8,343 um2    8,432 um2    8,817 um2    8,961 um2    8,961 um2
Wire length                          640,228 um   631,562 um   641,484 um   634,322 um   635,174 um
Setup slack, every corner            +83.1 ps     +90.1 ps     +84.4 ps     +57.8 ps     +57.8 ps
Hold slack, every corner             +11.2 ps     +11.0 ps     +8.2 ps      +6.3 ps      +6.3 ps
Clock insertion, mean, SS            289.8 ps     276.1 ps     314.8 ps     294.8 ps     294.8 ps
Clock skew, SS                       40.1 ps      42.7 ps      44.7 ps      29.6 ps      29.5 ps
Port-register offset, SS             19.2 ps      24.3 ps      19.8 ps      11.0 ps      10.9 ps
Static drop, worst rail              1.48%        1.47%        1.49%        1.55%        1.55%
Power, workload, TT                  97.02 mW     97.49 mW     97.79 mW     98.17 mW     98.17 mW
Power, macros at spec. figures       51.1 mW      51.6 mW      51.9 mW      52.3 mW      52.3 mW
Hold buffers                         5,063        4,927        5,229        6,606        6,606
SLVT share, synthesized and placed   1.8%, 4.7%   1.8%, 4.2%   2.2%, 4.2%   2.2%, 6.0%   2.2%, 6.0%
==================================== ============ ============ ============ ============ ============

Coverage (99.9% of lines, 99.6% of branches) and mutants (100% of both
sets) are unchanged in all three layouts, and both workloads' phases keep
their cycles.

Against the bars, setup, hold and drop are met in all three layouts. The
power of the base revision (97.49 mW) stands 0.34 mW over its bar of
97.15 mW and that of the final base layers (98.17 mW) 0.25 mW over its bar
of 97.92 mW (release 1.2's 97.79 mW plus the spares' own 0.13 mW); the
metal-only change added 0.002 mW. Section 3 of ``runs/spares_release13.rst``
gives the cause, which lies in the clock tree that the tree builder made on
the new placement: its clock power is 3.94 mW against 3.54 mW in the base
and 4.51 mW against 4.17 mW in the final. The skew and hold buffers are
given beside release 1.2's and stay open.

3. Hold buffers by cause
========================

``make record-tables`` wrote the tables of each release run
(``runs/record_tables_13.rst``). The hold buffers of release 1.2 and 1.3 are
compared below by the pins that they drive. The metal-only revision holds
the final base layers' buffers, and its change added none.

============================== ======= ======= ========== ======= ======= ==========
Cause                          Base    Base    Base 1.3,  Final   Final   Final 1.3,
                               1.2     1.3     uW         1.2     1.3     uW
============================== ======= ======= ========== ======= ======= ==========
tile-store write data            1,368   1,270       25.9   1,902   2,155       24.5
tile-store address and control      12      15        0.0      10      11        0.0
other macro inputs                 233     465        4.2     319     311        2.1
port registers and input ports   1,016   1,035       20.6   1,056   1,158       17.0
scan inputs                      2,293   2,020       17.4   1,773   2,540       31.1
other register inputs              141     122        2.7     169     431       13.7
all                              5,063   4,927       70.8   5,229   6,606       88.4
============================== ======= ======= ========== ======= ======= ==========

By stage, the tree and global routing placed about as many in both releases
of both revisions, and the ECO stage, which repairs hold at FF on the
extracted routed layout up to 6 ps, added 354 in the base (345 in release
1.2) but 1,262 in the final base layers, where release 1.2's added none;
938 of those are on scan inputs and 107 on other register inputs. Release
1.3's flow extracts the routed layout as sign-off does
(``runs/extraction_release13.rst``), but the base revision's ECO stage did
not change with it, so the cause of the final's rise is not known. The hold
slack at FF is +11.0 ps in the base and +6.35 ps in the final base layers,
both over the bar of +3 ps, and the buffers take 0.071 mW and 0.088 mW.

4. Open
=======

- The power bar of release 1.3 is not met in the base revision (0.34 mW
  over) or the final base layers (0.25 mW over); see section 2.
- The base revision's skew (42.7 ps) stays over the tree's own target of
  30 ps, and the final base layers' hold buffers rose to 6,606 (section 3).
- The base revision and the final base layers were recorded by runs of the
  size, placement, routing, power and slack checks, not by whole runs; the
  release runs matched them within the record check's 2%.
