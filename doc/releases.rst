.. ----------------------------------------------------------------------------
.. releases.rst
.. Releases of the binarizer block
.. ----------------------------------------------------------------------------

==================
Binarizer releases
==================

1. Release 1.4
==============

Release 1.4 is commit f3583be. It fixes the reset of the three port
handshake registers (``coef_ready``, ``rec_ready`` and ``bin_valid``), which
cleared one edge after the internal reset took effect, so that each port
could take a transfer at the fourth edge after ``rst_n`` was sampled low.
They now clear on the reset synchronizer's output as well, and fall after
the third edge (interface specification section 7). Release timing is
unchanged. The fix changes base RTL under all three layouts of release 1.3,
so the base revision and the final revision's base layers were built again
by the flow of release 1.3, with its settings and spare-cell plan, and
implicit RDPCM was mapped again onto the new base layers' spare cells as a
metal-only change (``runs/reset_release14.rst``).

1.1 Changes
-----------

The changes from release 1.3 are listed below.

=============================== ===============================================
Part                            Change
=============================== ===============================================
RTL                             the tile store's ready, the record store's
                                ``rec_ready`` and the output stage's
                                ``out_valid`` registers also clear on the
                                reset synchronizer's output
Testbench                       the reset monitor requires the three outputs
                                low after the third edge that samples
                                ``rst_n`` low
Layouts                         the base revision and the final base layers
                                from new runs of the flow; the ECO stage found
                                nothing to repair in either
Metal-only change               ``eco/implicit_rdpcm.metal`` names the new
                                base layers' nets; 12 spares used, 32 nets
                                routed again
Documents                       interface specification sections 2, 3, 3.1,
                                3.2, 3.3, 4.1, 5 and 7, integration notes
                                section 6
=============================== ===============================================

1.2 Sign-off
------------

The figures that moved were recorded first by runs of the size, placement,
routing, power, slack and constraint checks with ``--record`` (runs
``record_base_14``, ``record_final_14`` and ``record_final_metal_14``, the
last with the logic and electrical checks as well). The three layouts were
then built from a clean checkout of commit f3583be with an empty build
folder beside the lock of the specification's limits and signed off by one
command each with ``--release``, the base first and the metal-only revision
last. The runs ended as below (``runs/release14.rst``).

::

   SIGNOFF PASS binarizer-base: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS binarizer-final: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS binarizer-final_metal: 32 passed; not applicable: antenna, levels

Every own check that ``make signoff`` runs after the sign-off command passed
in all three runs. The metal-only revision's frozen check against the final
base layers' database found 0 cells added, removed, resized or moved and 37
nets routed again, and its equivalence check proved the layout equal to the
synthesized final RTL with implicit RDPCM.

1.3 Figures
-----------

The main figures of the release runs are given below beside those of
release 1.3. The README gives the full table of targets.

==================================== ============ ============ ============ ============ ============ ============
Figure                               Base 1.3     Base 1.4     Final base   Final base   Final metal  Final metal
                                                               layers 1.3   layers 1.4   1.3          1.4
==================================== ============ ============ ============ ============ ============ ============
Cells after synthesis                41,351       41,462       44,361       44,457       44,391       44,249
Cell area, placed and routed         8,432 um2    8,585 um2    8,961 um2    8,807 um2    8,961 um2    8,807 um2
Setup slack, every corner            +90.1 ps     +56.8 ps     +57.8 ps     +50.7 ps     +57.8 ps     +50.7 ps
Hold slack, every corner             +11.0 ps     +8.0 ps      +6.3 ps      +6.6 ps      +6.3 ps      +6.6 ps
Hold buffers                         4,927        5,131        6,606        4,178        6,606        4,178
Clock skew, SS                       42.7 ps      34.7 ps      29.6 ps      35.1 ps      29.5 ps      35.1 ps
Static IR drop, worst rail           1.47%        1.44%        1.55%        1.49%        1.55%        1.49%
Power, sign-off (estimate)           97.5 mW      97.4 mW      98.2 mW      98.0 mW      98.2 mW      98.0 mW
Power, macros at specification's     51.6 mW      51.5 mW      52.3 mW      52.1 mW      52.3 mW      52.1 mW
==================================== ============ ============ ============ ============ ============ ============

1.4 Open items
--------------

Release 1.4 leaves open the items of section 4 of the README. Release 1.3's
power bar, release 1.2's power plus the spares' own 0.13 mW, is still
missed, by 0.30 mW in the base revision and 0.06 mW in the final base
layers. The clock skew of every layout stays over the tree's target of
30 ps (34.7 ps and 35.1 ps).

1.5 Rebuilding release 1.3
--------------------------

Release 1.3 stays buildable from commit 3ac8717, whose sources, views and
manifests are those of that release: ``git checkout 3ac8717``, then ``make
signoff SIGNOFF_FLAGS=--release`` with no ``REVISION=``, with
``REVISION=final`` and with ``REVISION=final_metal``. Its reset lets each
port take one transfer at the fourth edge after ``rst_n`` is sampled low.

2. Release 1.3
==============

Release 1.3 is commit 3ac8717. It places spare cells in both revisions'
layouts and makes the final revision's function able to change in metal
alone, and proves that on a real change: the final revision gains implicit
RDPCM (specification section 10.8, interface specification sections 3.2 and
3.7) as a metal-only change on the spare cells of its base layers. Both
revisions keep release 1.0's outline, pins, pin order, macro placement and
power grid, and the base revision's function, bench and cases are those of
release 1.2 (``runs/spares_release13.rst``, ``runs/extraction_release13.rst``,
``runs/implicit_rdpcm.rst``, ``runs/metal_release13.rst``).

Release 1.3 has three layouts: the base revision; the final revision's base
layers (``REVISION=final``), which hold release 1.2's final function with the
spare cells; and the final revision after the metal-only change
(``REVISION=final_metal``), which is the final revision of this release.

2.1 Changes
-----------

The changes from release 1.2 are listed below.

=============================== ===============================================
Part                            Change
=============================== ===============================================
Spare cells                     969 cells in 57 groups of 17 (NAND2, NOR2,
                                inverters, AO/OA and AOI/OAI gates, buffers of
                                two strengths, tie cells and one scan
                                flip-flop), fixed before the first global
                                placement in the same places in both
                                revisions; the spare flip-flops are stitched
                                into the scan chains and clocked by the tree
                                (floorplan notes, section 8); ``make spares``
                                lists each with its place and state
Extraction                      the flow extracts the routed layouts as
                                sign-off does, so that the ECO stage's hold
                                repair and sign-off read the same parasitics
Final revision's function       implicit RDPCM, ``eco/implicit_rdpcm.patch``
                                on the final sources: slice record bit 5 and
                                TU record bits 8, 6 and 4 of an intra CU
Metal-only stage                ``make REVISION=final_metal metal`` builds the
                                gates of ``eco/implicit_rdpcm.metal`` from free
                                spares of the base layers, connects them and
                                routes the changed nets only; 12 spares used
Sign-off configuration          the metal-only revision's, with ``[frozen]``
                                against the base layers' database and two
                                planted layout faults (a moved spare, a spare
                                on the wrong net)
Views and pictures              ``views/final_metal/``; the placement picture
                                marks the spares, and a picture shows the
                                metal-only change
=============================== ===============================================

2.2 Sign-off
------------

The figures that moved were recorded first: the base revision's and the
final base layers' by runs of the size, placement, routing, power and slack
checks with ``--record`` (runs ``record_base_13`` and ``record_final_13``),
and the metal-only revision's by a whole run with ``--record`` from an empty
build folder (``record_final_metal_13``). The three layouts were then built
from a clean checkout of commit 3ac8717 with an empty build folder beside
the lock of the specification's limits and signed off by one command each
with ``--release``, the base first and the metal-only revision last. The
runs ended as below (``runs/release13.rst``).

::

   SIGNOFF PASS binarizer-base: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS binarizer-final: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS binarizer-final_metal: 32 passed; not applicable: antenna, levels

Every own check that ``make signoff`` runs after the sign-off command passed
in all three runs, the base's release floorplan check against release 1.0,
the final base layers' frozen floorplan against the base, the spare lists
and the three manifests among them. The metal-only revision's frozen check
against the final base layers' database found 0 cells added, removed,
resized or moved and 36 nets routed again, and its equivalence check
proved the layout equal to the synthesized final RTL with implicit RDPCM.

2.3 Figures
-----------

The main figures of the release runs are given below beside those of
release 1.2. The README gives the full table of targets.

==================================== ============ ============ ============ ============ ============
Figure                               Base 1.2     Base 1.3     Final 1.2    Final base   Final metal
                                                                            layers 1.3   1.3
==================================== ============ ============ ============ ============ ============
Cells after synthesis                41,351       41,351       44,361       44,361       44,391
Starting utilization                 51.2%        51.2%        53.8%        53.8%        53.8%
Spare cells, used                    -            969, 0       -            969, 0       969, 12
Cell area, placed and routed         8,343 um2    8,432 um2    8,817 um2    8,961 um2    8,961 um2
Setup slack, every corner            +83.1 ps     +90.1 ps     +84.4 ps     +57.8 ps     +57.8 ps
Hold slack, every corner             +11.2 ps     +11.0 ps     +8.2 ps      +6.3 ps      +6.3 ps
Hold buffers                         5,063        4,927        5,229        6,606        6,606
Clock skew, SS                       40.1 ps      42.7 ps      44.7 ps      29.6 ps      29.5 ps
Port-register offset, SS             19.2 ps      24.3 ps      19.8 ps      11.0 ps      10.9 ps
Static IR drop, worst rail           1.48%        1.47%        1.49%        1.55%        1.55%
Power, sign-off (estimate)           97.0 mW      97.5 mW      97.8 mW      98.2 mW      98.2 mW
Power, macros at specification's     51.1 mW      51.6 mW      51.9 mW      52.3 mW      52.3 mW
Workload, 4x4 phase, cycles          58,378       58,378       55,281       55,281       55,281
==================================== ============ ============ ============ ============ ============

2.4 Open items
--------------

Release 1.3 leaves open the items of section 4 of the README. Its own power
bar, release 1.2's power plus the spares' own 0.13 mW, is not met: the base
revision stands 0.34 mW over it and the final base layers 0.25 mW, from the
clock tree that the tree builder made on the placement with spares
(``runs/spares_release13.rst``). The final base layers took 6,606 hold
buffers against 5,229 in release 1.2, most of the rise on scan inputs and
register inputs in the ECO stage's repair, and the base revision's skew
stays over the tree's own target of 30 ps. The final revision's skew fell
to 29.6 ps and its setup slack to +57.8 ps, which meets the bar of +50 ps.

2.5 Rebuilding release 1.2
--------------------------

Release 1.2 stays buildable from commit b2b3be0, whose sources, views and
manifests are those of that release: ``git checkout b2b3be0``, then ``make
signoff SIGNOFF_FLAGS=--release`` and ``make signoff REVISION=final
SIGNOFF_FLAGS=--release``. Its final revision is ``REVISION=final`` of that
commit, without spare cells and without implicit RDPCM; at this release,
``make REVISION=final`` builds release 1.2's final function with the spare
cells, as the base layers of the metal-only change.

3. Release 1.2
==============

Release 1.2 is commit b2b3be0. It holds both revisions in release 1.0's
outline, pins, pin order, macro placement and power grid with no change of
function: every unit and macro keeps its size, the level unit keeps four
Rice remainder lanes, and both workloads' phases keep their cycles. It brings
the base revision back to the specification's 51% starting utilization,
which release 1.1 had left at 53.5%, makes the flow's hold repair agree
with sign-off, and lowers the static drop of both revisions
(``runs/area_release12.rst``, ``runs/hold_release12.rst``,
``runs/clock_release12.rst``, ``runs/drop_release12.rst``).

3.1 Changes
-----------

The changes from release 1.1 are listed below.

=============================== ===============================================
Part                            Change
=============================== ===============================================
Synthesis                       high effort, which also builds at medium and
                                keeps the better netlist
Tile store                      staging words held inverted; nonzero flags
                                held as zero flags, with a clock gate for
                                each macro's 64 flags
Scan reader                     ring and head levels held inverted
Level unit                      output chunk held inverted
Floorplan check                 the base held to 51% within half a point
                                again, the final to its ceiling of 56%
Flow constraints                read again once the wires are in, so that the
                                port delays count from the mean clock arrival
                                on those wires, as at sign-off
Flow repairs                    setup aimed 30 ps above the uncertainty; the
                                ECO stage repairs hold at FF up to 6 ps
Clock tree                      clock gates copied into their registers'
                                regions; each revision keeps its tree
                                settings; clock drivers over 1.5 um of rail
                                from the grid moved to their rail's feed
Placement picture               draws the standard cells
=============================== ===============================================

3.2 Sign-off
------------

Both revisions were signed off with ``--record`` for the figures that moved,
then built from a clean checkout of commit b2b3be0 with an empty build folder
beside the lock of the specification's limits and signed off by one command
with ``--release``, the base first. The runs ended as below
(``runs/release12.rst``).

::

   SIGNOFF PASS binarizer-base: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS binarizer-final: 32 passed; not applicable: antenna, levels

Every own check that ``make signoff`` runs after the sign-off command passed
in both runs, the base's release floorplan check against release 1.0, the
final's frozen floorplan against the base and both manifests among them.

An earlier commit, e9e5bea, passed the same release runs, but its final
revision's static drop was 1.67% against release 1.1's 1.64%. The worst node
was a clock leaf buffer at the far end of a rail that the grid feeds at one
point, in the channel between the record store's macro columns. Commit
b2b3be0 moves such clock drivers onto their rails' feeds, and is the
release (``runs/drop_release12.rst``).

3.3 Figures
-----------

The main figures of the release runs are given below beside those of
release 1.1. The README gives the full table of targets.

==================================== ============ ============ ============ ============
Figure                               Base 1.1     Base 1.2     Final 1.1    Final 1.2
==================================== ============ ============ ============ ============
Cells after synthesis                46,629       41,351       48,643       44,361
Starting utilization                 53.5%        51.2%        55.2%        53.8%
Cell area, placed and routed         8,625 um2    8,343 um2    8,966 um2    8,817 um2
Setup slack, every corner            +31.2 ps     +83.1 ps     +28.9 ps     +84.4 ps
Hold slack, every corner             +5.4 ps      +11.2 ps     +2.9 ps      +8.2 ps
Hold buffers                         5,583        5,063        4,958        5,229
Clock skew, SS                       53.9 ps      40.1 ps      32.4 ps      44.7 ps
Port-register offset, SS             21.6 ps      19.2 ps      6.6 ps       19.8 ps
Static IR drop, worst rail           1.65%        1.48%        1.64%        1.49%
Power, sign-off (estimate)           97.8 mW      97.0 mW      98.6 mW      97.8 mW
Power, macros at specification's     51.9 mW      51.1 mW      52.7 mW      51.9 mW
Workload, 4x4 phase, cycles          58,378       58,378       55,281       55,281
==================================== ============ ============ ============ ============

3.4 Open items
--------------

Release 1.2 leaves open the items of section 4 of the README. The clock skew
of both revisions stays over the tree's own target of 30 ps after three
attempts at its cause (``runs/clock_release12.rst``). The final revision's
skew (44.7 ps against 32.4 ps), port-register offset (19.8 ps against
6.6 ps) and hold buffers (5,229 against 4,958) are higher than in release
1.1. None of them is among the figures that the release was to keep from
getting worse (setup, hold, drop, power, coverage, mutants, faults and the
workloads' phases), and each of those is equal or better in both revisions.

3.5 Rebuilding release 1.1
--------------------------

Release 1.1 stays buildable from commit d1d0e72, whose sources, views and
manifests are those of that release: ``git checkout d1d0e72`` and then the
two commands of section 4.5.

4. Release 1.1
==============

Release 1.1 is commit d1d0e72. It holds both revisions in release 1.0's
outline, pins, pin order, macro placement and power grid, with one
functional change: the block gives a beat every cycle on streams of 4x4
blocks as well as on dense 32x32 blocks. In release 1.0 the range-extension
phase of the final workload took 67,586 cycles where its least beats and
holds allow 55,287, and the base RTL lost the same cycles on such streams
(``runs/throughput_final.rst``). Release 1.1 removes those losses
(``runs/throughput_release11.rst``, specification sections 2.3, 8 and 9).

4.1 Changes
-----------

The changes from release 1.0 are listed below.

=============================== ===============================================
Part                            Change
=============================== ===============================================
Bin merge                       end-of-block and placeholder tokens taken with
                                the other stream's next chunk; a queue of 96
                                bins, taking a chunk at 79 or fewer
CU sequencer                    chunk FIFO of a head, four middle entries and a
                                tail into which elements fold
Level unit                      four Rice remainder lanes instead of six
Workload and bench              the base workload gains a phase of 4x4 blocks;
                                both phases of both revisions are held to their
                                least beats and holds, with no waiver
Final revision's layout         six listed hold buffers after routing (one in
                                release 1.0)
Model tests                     every stream also decoded by ffmpeg's decoder
Checks                          the base layout is held to release 1.0's
                                outline, pins, macros and grid
                                (``make check-release-floorplan``)
=============================== ===============================================

4.2 Sign-off
------------

Each revision was built from a clean checkout of commit d1d0e72 with an empty
build folder and signed off by one command with ``--release``, the base
first. The runs ended as below (``runs/release11.rst``).

::

   SIGNOFF PASS binarizer-base: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS binarizer-final: 32 passed; not applicable: antenna, levels

Every own check that ``make signoff`` runs after the sign-off command passed
in both runs, the release floorplan check of the base and the manifests
among them.

4.3 Figures
-----------

The main figures of the release runs are given below beside those of
release 1.0. The README gives the full table of targets.

==================================== ============ ============ ============ ============
Figure                               Base 1.0     Base 1.1     Final 1.0    Final 1.1
==================================== ============ ============ ============ ============
Workload, 4x4 phase, cycles          -            58,378       67,586       55,281
Allowed for that phase               -            58,378       55,287       55,287
Cells after synthesis                45,893       46,629       49,273       48,643
Starting utilization                 51.3%        53.5%        54.0%        55.2%
Setup slack, every corner            +51.3 ps     +31.2 ps     +57.5 ps     +28.9 ps
Hold slack, every corner             +8.7 ps      +5.4 ps      +10.0 ps     +2.9 ps
Clock skew, SS                       36.6 ps      53.9 ps      29.8 ps      32.4 ps
Port-register offset, SS             18.7 ps      21.6 ps      15.7 ps      6.6 ps
Static IR drop, worst rail           1.65%        1.65%        1.58%        1.64%
Power, sign-off (estimate)           97.4 mW      97.8 mW      97.4 mW      98.6 mW
Power, macros at specification's     51.4 mW      51.9 mW      51.5 mW      52.7 mW
Context-coded bins at the coder port 1,800.2 M/s  1,800.2 M/s  1,800.2 M/s  1,800.2 M/s
==================================== ============ ============ ============ ============

4.4 Open items
--------------

Release 1.1 leaves open the items of section 4 of the README. The rate is
held to its bound on the two workloads' streams alone, the base's starting
utilization is 53.5% against the 51% at which the outline was fixed, and the
setup slack of both revisions is lower than in release 1.0.

4.5 Rebuilding release 1.0
--------------------------

Release 1.0 stays buildable from commit 3b81103, whose sources, views and
manifests are those of that release: ``git checkout 3b81103`` and then the
two commands of section 4.5.

5. Release 1.0
==============

Release 1.0 is commit 3b81103. It holds both revisions of the block in one
outline and pin set: the base revision for the consumer stepping and the
final revision, with range-extension residual coding, for the professional
product. Each was built from a clean checkout of that commit with an empty
build folder and signed off by one command with ``--release``, under which
no check may be open. The revisions are listed below.

========= ================================ ============================== ==============
Revision  Sources                          Sign-off configuration         Release run
========= ================================ ============================== ==============
base      ``rtl/``, ``tb/``, ``model/``,   ``signoff/binarizer.toml``     release_base
          ``design.json``                  with ``binarizer-base.toml``
final     the base sources with            ``signoff/binarizer.toml``     release_final
          ``eco/final.patch``              ``-D revision=final`` with
                                           ``binarizer-final.toml``
========= ================================ ============================== ==============

5.1 Sign-off
------------

The two release runs ended as below (``runs/release.rst``).

::

   SIGNOFF PASS binarizer-base: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS binarizer-final: 32 passed; not applicable: antenna, levels

Every own check that ``make signoff`` runs after the sign-off command
passed in both runs: the four-state reset simulation on the RTL and on the
synthesized, placed and routed netlists, the scan flush of the placed and
routed netlists, the SLVT share, the floorplan check, for the final revision
the frozen floorplan against the base, and the release manifest.

5.2 Hand-off
------------

The hand-off of each revision is listed below. The views that are not
committed are rebuilt by ``make views`` and held to the manifest.

=============================== ============================================
Item                            Place
=============================== ============================================
RTL and testbench               ``rtl/``, ``tb/``, with ``eco/final.patch``
                                for the final revision
Constraints by mode             ``constraints/func.sdc``,
                                ``constraints/shift.sdc``
Flow                            ``Makefile``, ``mk/``, ``flow/``, ``tools/``
Pin-order files                 ``flow/pins/``
Abstract, constraints as timed, ``views/base/``, ``views/final/``
timing models
Release manifest                ``views/REVISION/manifest.sha256``
GDS, DEF, database, netlist,    ``build/REVISION/final/`` and
SPEF                            ``build/REVISION/views/`` after a rebuild
Sign-off configuration          ``signoff/``
Run records                     ``runs/``
Integration notes               ``doc/integration.rst``
=============================== ============================================

5.3 Figures
-----------

The main figures of the release runs are given below. The README gives the
full table of targets.

==================================== ================== ===================
Figure                               Base               Final
==================================== ================== ===================
Setup slack, every corner            +51.3 ps           +57.5 ps
Hold slack, every corner             +8.7 ps            +10.0 ps
Port-register offset, SS             18.7 ps            15.7 ps
Static IR drop, worst rail           1.65%              1.58%
Power, sign-off (estimate)           97.4 mW            97.4 mW
Power, macros at specification's     51.4 mW            51.5 mW
Cells after synthesis                45,893             49,273
Context-coded bins at the coder port 1,800.2 M/s        1,800.2 M/s
==================================== ================== ===================

5.4 Open items
--------------

Release 1.0 leaves open the items of section 4 of the README. The main one
is the sustained beat rate on streams of 4x4 blocks, which falls about 22%
short of a beat a cycle in the final revision's range-extension workload
(``runs/throughput_final.rst``).

5.5 Rebuilding a revision
-------------------------

A revision is rebuilt and checked against its manifest from a clean
checkout of the release commit by ``make signoff SIGNOFF_FLAGS=--release``
(``REVISION=final`` for the final revision, after the base), or without the
sign-off by ``make gds views`` and ``make check-manifest``. The manifest
compares the five files byte for byte, since the flow gives the same bytes
at its pinned thread counts (run ``release_repeatable``).
