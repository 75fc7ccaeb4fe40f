.. ----------------------------------------------------------------------------
.. release14.rst
.. Release sign-off runs of release 1.4
.. ----------------------------------------------------------------------------

==================================
The release runs of release 1.4
==================================

Release 1.4 carries the reset fix of ``runs/reset_release14.rst`` in all
three layouts, built again from the fixed RTL. Their figures were written to
``runs/signoff.csv`` at commit e164a57 by runs of the size, placement,
routing, power, slack and constraint checks with ``--record``, with the logic
and electrical checks added for the metal-only revision (``record_base_14``,
``record_final_14``, ``record_final_metal_14``). The three layouts were then
built from a clean clone of commit f3583be beside the lock of the
specification's limits, which changed no file of the clone, with an empty
build folder, and signed off by one command each, the base first and the
metal-only revision last::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12
   make signoff REVISION=final SIGNOFF_FLAGS=--release SIGNOFF_CORES=12
   make signoff REVISION=final_metal SIGNOFF_FLAGS=--release SIGNOFF_CORES=12

Release 1.4 is commit f3583be.

1. Release runs
===============

The base run took 20 minutes (23:50 to 00:11 UTC), the final base layers'
24 minutes (00:11 to 00:35 UTC) and the metal-only revision's 27 minutes
(00:35 to 01:02 UTC), each with the flow from synthesis, on 12 jobs. The
sign-off command ended as below::

   SIGNOFF PASS binarizer-base: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS binarizer-final: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS binarizer-final_metal: 32 passed; not applicable: antenna, levels

Every own check after the sign-off command passed in all three runs:
four-state reset on the RTL and on the synthesized and routed netlists (the
placed netlist too for the base and the final base layers), scan flush of
all 16 chains, the SLVT share, the floorplan check (51.26% against the
target of 51% and 53.82% against the ceiling of 56%), the base's release
floorplan check against release 1.0, the final base layers' frozen
floorplan against the base, the spare lists and the release manifests::

   release floorplan check: PASS (0 faults)
   MANIFEST PASS: 5 files equal to views/base/manifest.sha256
   frozen floorplan: 18 macros, 425 pins, 1575 rows, 2 grid statements compared, 0 faults
   MANIFEST PASS: 5 files equal to views/final/manifest.sha256
   spares: 969 cells in 57 groups, 12 used; nearest group within 30.5 um of every cell (Manhattan), 19.7 um for 99%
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
   PASS  bench        15 of 15 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    3 of 3 items passed
   PASS  macros       19 of 19 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   PASS  faults       7 of 7 items passed
   PASS  record       19 of 19 items passed

The bench check ran all twelve runs of the bench on the RTL, the reset runs
with the new monitor among them, and the gate-level check ran them on the
synthesized and routed netlists. The record check found every main figure
of each run within 2% of ``runs/signoff.csv`` (19 of 19 items in each of the
three). The faults check saw 4 of 4 planted faults caught in the base, 7 of
7 in the final base layers and 7 of 7 in the metal-only revision, whose
frozen check found 0 cells added, removed, resized or moved and 37 nets
routed again against the base layers' database.

2. Figures
==========

The figures of the release runs of commit f3583be are given below beside
those of release 1.3's release runs (``runs/release13.rst``). The hold
buffers and the split of power come from the record tables of these runs
(``runs/record_tables_14.rst``).

==================================== ============ ============ ============ ============ ============ ============
Figure                               Base 1.3     Base 1.4     Final base   Final base   Final metal  Final metal
                                                               layers 1.3   layers 1.4   1.3          1.4
==================================== ============ ============ ============ ============ ============ ============
Cells after synthesis                41,351       41,462       44,361       44,457       44,391       44,249
Starting utilization                 51.20%       51.26%       53.83%       53.82%       53.83%       53.82%
Cells placed                         54,218       56,401       59,081       57,190       59,081       57,190
Cell area                            8,432 um2    8,585 um2    8,961 um2    8,807 um2    8,961 um2    8,807 um2
Wire length                          631,562 um   631,810 um   634,322 um   634,991 um   635,174 um   635,601 um
Setup slack, every corner            +90.1 ps     +56.8 ps     +57.8 ps     +50.7 ps     +57.8 ps     +50.7 ps
Hold slack, every corner             +11.0 ps     +8.0 ps      +6.3 ps      +6.6 ps      +6.3 ps      +6.6 ps
Clock insertion, mean, SS            276.1 ps     290.7 ps     294.8 ps     308.5 ps     294.8 ps     308.5 ps
Clock skew, SS                       42.7 ps      34.7 ps      29.6 ps      35.1 ps      29.5 ps      35.1 ps
Port-register offset, SS             24.3 ps      20.3 ps      11.0 ps      12.3 ps      10.9 ps      12.3 ps
Static drop, worst rail              1.47%        1.44%        1.55%        1.49%        1.55%        1.49%
Power, workload, TT                  97.49 mW     97.45 mW     98.17 mW     97.98 mW     98.17 mW     97.98 mW
Clock power, TT                      3.94 mW      3.80 mW      4.51 mW      4.32 mW      4.51 mW      4.32 mW
Power, macros at spec. figures       51.6 mW      51.5 mW      52.3 mW      52.1 mW      52.3 mW      52.1 mW
Hold buffers                         4,927        5,131        6,606        4,178        6,606        4,178
SLVT share, synthesized and placed   1.8%, 4.2%   2.0%, 5.1%   2.2%, 6.0%   2.0%, 4.1%   2.2%, 6.0%   2.0%, 4.1%
==================================== ============ ============ ============ ============ ============ ============

Coverage (99.9% of lines, 99.6% of branches) and mutants (100% of both
sets) are unchanged in all three layouts, and both workloads' phases keep
their cycles. The metal-only revision's placed SLVT share is that of its
base layers, since the stage places no cell.

Every cell moved with the new runs of the flow, so the figures moved as
they did when the spares were placed in release 1.3. The base revision lost
33 ps of setup slack and the final base layers 7 ps, and both stay above
release 1.3's bar of +50 ps. The ECO stage found nothing to repair in
either base layout, so the final base layers' 1,262 ECO buffers of release
1.3 did not recur and their hold buffers fell to 4,178. The base
revision's skew fell to 34.7 ps and the final's rose to 35.1 ps, both over
the tree's target of 30 ps, which release 1.2's runs had already seen
vary by about 15 ps between builds. The power of the base revision
(97.45 mW) stays 0.30 mW over release 1.3's bar of 97.15 mW and that of the
final base layers (97.98 mW) 0.06 mW over its bar of 97.92 mW.

3. CI
=====

CI of commit 44c5201, which has the release's design, layouts and
configuration, passed every stage but the test of the own checks on spoilt
inputs: the four-state reset check passed the case that ties off the output
stage's reset register, which the fix now clears through the synchronizer
(``runs/reset_release14.rst``). Commit 900ec49 changes that case alone, and
CI of commit ece2837, which holds it and the documents of the release,
passed all 12 stages with HOME unset (``ci: 12 passed, 0 failed``).

4. Not run
==========

The record runs left out the function, decks and project groups, which the
release runs then ran in full. No figure of this record rests on a run
other than those named.
