.. ----------------------------------------------------------------------------
.. floorplan.rst
.. Outline, macros, pins, power grid and scan chains
.. ----------------------------------------------------------------------------

=====================
Binarizer floorplan
=====================

1. Outline
==========

The block is a rectangle of about 2:1 whose core is sized from the
synthesized netlist. Its starting utilization is the standard-cell area after
scan replacement, taps and fill excluded, over the core area less the macro
footprints, measured at the floorplan. The target is 51% until base RTL
freeze, when ``CORE_SIZE`` in ``flow/settings.mk`` fixes the outline for both
revisions. ``flow/floorplan.py`` takes, of the sizes on the row and site grid
within 2% of the aspect ratio, the one whose utilization is nearest the
target.

The derivation below uses the first synthesis of the full RTL. The plan's
estimate of 6,200 um2 of cells held for the synthesized netlist, but scan
replacement adds 0.073 um2 to each of its 9,322 flip-flops.

================================== ============ ================================
Size                               Value        Derivation
================================== ============ ================================
Cells after synthesis              6,203 um2    43,171 cells, LEF footprints
Cells after scan replacement       6,883 um2    9,322 x (0.3645 - 0.2916) added
Macro footprints                   21,931 um2   18 macros, section 2
Core area at 51%                   35,427 um2   6,883 / 0.51 + 21,931
Core                               266.652 x    2 x 2469 sites by 2 x 246 rows
                                   132.840 um
Starting utilization               51.0%        6,883 / (35,422 - 21,931)
Die                                268.812 x    core plus 1.08 um each side
                                   135.000 um
================================== ============ ================================

2. Macros
=========

The macros follow the data flow from the south edge up into the tile store
and back. Every macro is placed R0 or MY, so that its pins, all on one edge on
M4, face a channel.

================ ================= ===== ============ =========================
Store            Macro             Count Size (um)    Place
================ ================= ===== ============ =========================
Tile store       fakeram7_64x256   12    33.25 x 46.8 north band, three pairs
Record store     fakeram_256x64    4     16.72 x 42.0 north band, east end
Line store       fakeram7_128x64   1     16.72 x 21.6 south-east corner
Context snapshot fakeram7_64x28    1     14.63 x 6.0  south edge, east of coder
================ ================= ===== ============ =========================

The tile store forms two rows of six macros in three column pairs at the top
of the core. In each pair the west macro is mirrored (MY), so that both pin
edges face one vertical channel. The upper row is bank 0 and the lower row
bank 1, so each channel serves two macros of each bank. The lower row stands
0.096 um (two M4 pitches) below the upper one, because with the rows abutting
the lowest M4 pin of each upper macro lay 0.048 um from the lower macro's M4
obstruction, under the 0.072 um spacing that the router then broke
(``runs/signoff_third.rst``). The record store is
a mirrored pair of two-macro columns flush with the east edge, bank 0 above
bank 1, with its own channel. The line store sits R0 in the south-east corner
beside the record port and the CU sequencer, and the snapshot sits R0 on the
south edge just east of the coder pins, below the context file. Macro heights
are multiples of 0.048 um above the die's origin, which puts their M4 pins on
the M4 tracks.

The widths of the north band fix the channels. The macros and the three gaps
of 1.08 um between pairs take 236.18 um of the 266.652 um, and the rest is
shared by four channels.

=================== ============ ============================================
Size                Value        Derivation
=================== ============ ============================================
North band          93.696 um    two rows of 46.8 um and their gap, flush with
                                 the top
South band          39.144 um    132.84 - 93.696
Channel             7.614 um     (266.652 - 236.18) / 4, on the site grid
Rows in a channel   5.454 um     7.614 - 2 x 1.08 of halo
Channel rows        1,991 um2    5.454 x (3 x 93.696 + 84.0)
=================== ============ ============================================

.. figure:: images/placed.png

   The base revision's placement of release 1.4, drawn by ``make picture``
   from the placed DEF, with the standard cells in grey, the macros in blue
   and the spare cells in red (section 8).

The channels therefore hold about a sixth of the rows. The first placement
filled them to 44 to 58% and put 6,406 um2 of the 7,370 um2 of placed cells in
the south band, as the plan expects. The 256-bit buses between the channels
and the south band run over the macros on M5 to M7, since the macros block M1
to M4 only.

3. Pins
=======

All three data interfaces lie on the south edge, on M5, at a pitch of 0.192 um
(four tracks). Clock, reset and scan pins lie on the west edge within the
south band, on M4, at a pitch of 0.384 um. The pin order of each group is held
in ``flow/pins/``, west to east or south to north, and is fixed for both
revisions. The groups are placed as follows.

========= ================== ===== ========================================
Group     Order file         Pins  Place
========= ================== ===== ========================================
coef      quantizer.order    268   centred under the tile array
bin       coder.order        53    centred under the third tile channel
rec       quantizer.order    67    under the record store's west column
test      test.order         35    west edge, centred on the south band
========= ================== ===== ========================================

The coefficient pins keep the quantizer's raster order: control first, then
the sixteen levels of the group from (0, 0) to (3, 3), each least significant
bit first. The coder pins keep the coder's order: handshake, slot 0, slot 1,
bypass count and bypass bins.

4. Keep-outs and taps
=====================

Rows are cut 1.08 um (four rows, twenty sites) round every macro, so that no
cell stands against a macro and the pin edges keep room for their wiring.
Taps stand every 25 um in every row and endcaps at both ends of each row
piece, which keeps every cell within the kit's 30 um of a tap, in the channel
rows too.

5. Power grid
=============

The grid is ``flow/pdn.tcl``. The rails of the rows are picked up by sparse
vertical straps on M5, which climb to a mesh on M8 and M9. The mesh carries
the block's supply pins. Each macro's M4 supply rails are joined to the mesh
by M5 straps across the macro.

============ ======= ========= ========= =====================================
Layer        Width   Spacing   Pitch     Use
============ ======= ========= ========= =====================================
M1, M2       0.018   rows      0.54      followpin rails
M5           0.120   0.600     5.4       straps over the rows
M5           0.120   0.600     4.32      straps over the tile macros
M5           0.216   0.864     2.16      straps over the record store, line
                                         store and snapshot
M8           1.600   1.100     5.4       mesh, supply pins
M9           1.600   1.100     5.4       mesh, supply pins
============ ======= ========= ========= =====================================

Widths and pitches are in um. The record store puts 10 mW in about 33 x 84
um, so its straps are 1.8 times as wide and twice as dense as those of the
tile macros. The line store and the snapshot take the same straps, because
they sit on the south edge, farthest from the bumps. The vias between M5 and
M8 are cut at a pitch of 0.078 um and those between M8 and M9 at 0.114 um, as
the kit's via spacing requires. Each stack from M5 to M8 has at most seven
rows of cuts, because it leaves pads on M6 and M7 as tall as its cut array,
and M6 may be at most 0.64 um wide across its direction.

The static drop is computed with the chip's bumps as sources, not with the
whole M8 and M9 mesh. Each rail has its bumps 50 um apart, the power bumps
from (25, 25) um of the die and the ground bumps half a pitch off in both
axes. A bump feeds the mesh only where the M9 straps of its net cross the M8
straps of its net under its 16 um pad, which is nine crossings for a bump
over the die. ``flow/power_sources.py`` writes these points from the grid of
the floorplan DEF into ``signoff/power_sources.toml`` (``make
power-sources``), and ``make check-power-sources`` fails when the committed
file no longer follows the floorplan. The bumps and points are counted below.

========= ===== ====== ================================================
Net       Bumps Points Bump centres (um)
========= ===== ====== ================================================
VDD       15    135    x = 25 to 225 by 50, y = 25, 75, 125
VSS       10    90     x = 50 to 250 by 50, y = 50, 100
========= ===== ====== ================================================

With the workload's 96.9 mW at TT, 87.9 mW of it in the macros at the
specification's macro powers, the sign-off drop check gives the figures
below. They rest on typical-only SRAM views and are estimates.

=============================== ============== ==============
Place                           VDD drop       VSS drop
=============================== ============== ==============
Worst, anywhere                 11.2 mV, 1.60% 10.0 mV, 1.43%
Context snapshot pins           9.5 mV         10.0 mV
Line store pins                 8.3 mV         7.7 mV
Record store pins               4.2 to 9.1 mV  3.0 to 3.3 mV
=============================== ============== ==============

The worst VDD drop lies at the top of the record store's channel, at
(248.6, 133.7) um, where the nearest power bump stands 25 um away at
(225, 125) um, since the next column of power bumps falls outside the die. With the tile macros'
straps on the line store and the snapshot, the snapshot's pins dropped
19.8 mV (2.83%), so both took the dense straps (``runs/ir_first.rst``).
The block's own drop adds to the chip's, so the limit of 3% is shared with
the top level: 2% for the block from the bump points down, and 1% for the
bumps and the chip's grid (specification section 7.1).

The M5 straps over the rows stand every 5.4 um in the open core, so a point
of a rail there lies at most 2.7 um from a feed on either side. Each of the
four channels between the macro columns holds a single strap, so each of its
rows is fed at one point, and a cell at the far end of such a rail draws its
current through up to 3.4 um of M1 and M2 followpin, about 95 ohm. The clock
drivers draw 16 to 27 uW each, against about 1 uW for a register, and in
the first layouts of release 1.2 the worst VDD drop stood at a leaf buffer
2.85 um from the east channel's feed. After the tree is built, each clock
driver whose rail acts as more than 1.5 um of resistance to the grid is
moved to the nearest feed of its rail before legalization (``flow/cts.tcl``,
run ``drop_release12``), which took the drop from 1.64% to 1.48% in the base
revision and from 1.67% to 1.49% in the final.

6. Clock tree
=============

The tree is built by ``flow/cts.tcl`` on the detailed placement. It starts at
``clk`` on the west edge and reaches 10,161 scan flip-flops in the base
revision, 8,774 of them behind the 294 clock gates of the RTL, and the 18 SRAM
macros. It uses LVT buffers only (BUFx4 to BUFx16f, a BUFx16f at the root,
no inverters), because their shorter insertion delay leaves less delay for
the 5% derates to spread. Leaves drive at most 20 sinks within 25 um. The
skew bound given to the builder is 30 ps, well inside the port registers'
bound of 55 ps (5% of the period about the mean arrival). Clock wires are
estimated with the resistance and capacitance of M4 and M5, the layers that
the router gives clock trunks (M4 to M7), in place of the platform's clock
estimate of about 51 ohm/um. The builder balances the branches behind the
clock gates against the free ones.

The final revision's tree leaves out BUFx4 and is built to a bound of 10 ps,
because BUFx4 leaves under the large gated branches gained 4 to 7 ps each in
routing (``runs/clock_skew_final.rst``). The same tree took the base's skew
from 51 to 37 ps but cost it 1.1 mW of clock power, more than the base's
power allows (``runs/clock_release12.rst``).

The builder copies each clock gate into the regions of its registers, so
that a gate that clocks a 256-bit word across the core height becomes several
gates, each with a local branch. The base's 294 gates became 593 and the
final's 305 became 732. The largest branches, of the tile store's staging and
read registers, still stand in the narrow channels between the macro
columns, and routing adds most of the remaining skew along them
(``runs/clock_release12.rst``).

The SRAM clock pins stay on the clock net while the tree is built. The
builder gives each macro a buffer of its own and balances it with the
registers, and the report below holds each macro to the registers that
write it. Taking the pins off before the tree and hanging each on a buffer
of its own at the nearest leaf's input afterwards was built and measured
first. The macros then came 4 to 28 ps after their write registers at the
fast corner, against at most 8 ps with the builder's balancing, and hold
repair needed 3,943 buffers against 2,406 on the same placement
(``runs/clock_tree_first.rst``). Clocking the macros ahead of their writers
by feeding them from higher in the tree cut the hold failures but moved the
port registers up to 46 ps from the mean.

After the tree the constraints are read again with ``clock_tree_built`` set,
so that the port delays count from the mean clock arrival at the registers.
They are read after the wires, as sign-off reads them, because the mean
arrival moves with the wires (``runs/hold_release12.rst``). Setup and hold are
then repaired at the slow and fast corners together, setup to 30 ps above
the uncertainty and hold to a margin of 5 ps, again on the global routes, and
hold once more on the routed database where it falls under 6 ps at FF.
``scan_en`` is left free in the flow, so that the shift paths get their hold
repair. The macros hold their inputs for 50 ps, more than a register's
clock-to-output of about 40 ps at the fast corner, so many of the hold
buffers sit on the write data of the tile store.

The tree is measured by ``flow/clock_report.tcl`` (``make cts`` on estimated
wires, ``make final`` on extracted ones), from the rising arrival at each
register clock pin, midway between early and late, as the sign-off port-skew
check takes it. The figures of the routed and extracted base revision of
release 1.2 (commit b2b3be0) are given below. A macro's lead is the mean arrival of the
registers that write it less its own clock arrival.

================================= ============= ============= =================
Figure                            SS            FF            Note
================================= ============= ============= =================
Insertion delay, mean             284.4 ps      171.1 ps      10,161 registers
Insertion delay, min to max       270 to 312 ps 161 to 188 ps
Skew, all registers               42.7 ps       26.5 ps
Mean behind gates, free           284.4, 284.4  171.0, 171.7  gated balanced
Port registers, worst offset      18.7 ps       16.2 ps       411, bound 55 ps
Macro lead over its writers       1.2 to 26.0   0.3 to 16.0   18 macros
================================= ============= ============= =================

The sign-off figures of the release layouts are given in
``runs/release12.rst``.

7. Scan chains
==============

Every flip-flop is replaced by its scan twin after the floorplan, and the 16
chains are stitched after a first global placement (``flow/scan_stitch.tcl``).
The chains take vertical strips of equal flop count from west to east, climb
the west half of their strip and come down the east half, so both ends lie in
the south band. The first run gave chains of 582 and 583 flip-flops. The
two stages of the reset synchronizer are kept next to each other in their
chain, first stage first, so that the first stage feeds only the second. The
kit's scan flop has QN only, so every chain inverts at each stage.

8. Spare cells
==============

Both revisions carry the same spare cells in the same places, so that a
change of function after the base layers are made can be built in metal
alone. They are placed fixed before the first global placement
(``flow/spares.tcl``), inputs tied low through tie cells of their own group,
outputs open, and marked so that repair leaves them alone. Each group is two
rows high and holds the cells below, all RVT like the registers.

========== ===== ========== ===================================================
Cell       Count Area, um2  Use
========== ===== ========== ===================================================
SDFHx1     1     0.3645     register, the scan flip-flop of the chains
NAND2x1    2     0.1750     two-input gates
NOR2x1     2     0.1750
INVx2      2     0.1166     inversions, hold delay
AOI21x1    1     0.1166     and-or and or-and gates
OAI21x1    1     0.1166
AO21x1     1     0.0875
OA21x2     1     0.1021
AO22x1     1     0.1312     2:1 multiplexer with an inverter on the select, as
AOI22x1    1     0.1458     the kit has no multiplexer
BUFx2      1     0.0729     buffers of two strengths
BUFx4      1     0.1021
TIELOx1    2     0.0875     one for each row of the group
Group      17    1.7934
========== ===== ========== ===================================================

A spare flip-flop is clocked from ``clk`` like any register, so the tree
balances it as a sink, and it is stitched into a scan chain with the others.
A register built from it is therefore scanned with no change of the chains.
Its D input is tied low, so it holds 0 after the first clock edge, whatever
its state at power-up.

The groups stand on a grid. The south band holds three rows of groups at a
pitch of 24 um across the core, 33 groups, and each of the four channels
between the macro columns holds four groups, evenly down its length. Eight
more groups stand between the grid points in the south-west and the middle
of the south band, where the level unit's Rice chain, the significance unit,
the scan reader's permutation and the CU sequencer place their registers,
since late changes are most likely there. A grid point under a macro moves to
the nearest rows that take the whole group. The count and spread are given
below for the base revision's routed layout (``make spares``).

=============================== ===================== ======================
Figure                          Value                 Share
=============================== ===================== ======================
Groups                          57                    33 band, 16 channel, 8
                                                      added
Cells                           969, 57 flip-flops    2.3% of the 41,351
                                                      synthesized cells,
                                                      1.8% of the 54,218
                                                      placed
Area                            102.2 um2             1.2% of the cell area
Nearest group, every cell       31.0 um (Manhattan)
Nearest group, 99% of cells     20.9 um
=============================== ===================== ======================

A change of a register and a few gates, such as the final revision's implicit
RDPCM (about one flip-flop and five gates in the CU sequencer), finds one
group within reach of any cell and two or three near the units above. The
final revision's own drop added about 3,000 cells and 470 um2 to the base,
three times the spares' count and four times their area, so a change of that
size still takes new base layers. The spares are meant for corrections of up
to a few tens of gates in one place.

The 57 spare flip-flops add 0.6% to the tree's 10,161 registers. In the
base revision's workload run they draw 62.3 uW at their clock pins, their
share of the clock leaves that drive them is 65.0 uW, and the 969 spare
cells leak 0.1 uW, so the spares' own power is 0.13 mW (run
``spares_base``).

The starting utilization of the floorplan check is taken before the spares
are placed, so it stays the synthesized netlist's. The placed utilization of
the routed base revision is 59.95% with the spares and 59.22% without them.
``make spares`` lists every spare of a revision's routed layout with its
cell, place, orientation and state, free or used, and fails where a spare is
missing, moved, resized, no longer fixed or not in the plan, and, for the
final revision, where it stands anywhere else than in the base revision.
``make test-spares`` fails it on spoilt copies of the global placement
(``tests/cases/spares``).

A change of function after the base layers are made is written as gates
on spare cells (``eco/implicit_rdpcm.metal`` for the final revision) and
built by the metal-only stage, ``make REVISION=final_metal``
(``flow/metal_eco.tcl``). The stage reads the routed database of the final
revision and the list of its free spares. Each gate is aimed at the middle
of the cells that drive its inputs and of those that its output drives, and
takes the nearest free spare of its cell. The stage connects the spares,
moves the listed pins, tears up the nets whose pins changed and routes them
again, and it stops if any cell was added, removed, moved or resized. The
final database, netlist, GDS and views of the revision follow from its
result as from a routed database. Sign-off holds the result to the base
layers with its frozen check, and to the resynthesized RTL by equivalence
(``runs/metal_release13.rst``).

.. figure:: images/metal_change.png

   The metal-only change of the final revision, drawn by ``make
   REVISION=final_metal doc/images/metal_change.png``: the twelve spares that
   it uses in red and the wiring of the nets that it routed again in colour,
   over the cells in grey and the macros in blue.

9. Checks
=========

``scripts/floorplan_check.py`` holds the placed design and the flow's
settings to this floorplan: starting utilization, outline, macro places and
orientations, pin edges facing channels, bank rows, keep-outs, pin sides and
order, chains and routing layers. It holds the base revision's starting
utilization to 51% within half a point, and the final revision's to its
ceiling of 56%. ``make ci-floorplan`` runs it on the global placement, and
``make check-floorplan`` on the detailed placement, where the cells are held
to the keep-outs too.

``scripts/release_floorplan.py`` holds a routed layout to the floorplan of
release 1.0, so that a new layout keeps the released outline, pins, macro
placement and power grid. Its reference, ``views/base/floorplan-1.0.txt``, is
written by ``make release-floorplan`` from the routed base DEF of release 1.0
(commit 3b81103), which is given as ``RELEASE_DEF`` and refused unless its
SHA-256 equals the one in that release's manifest. The reference lists the die
area, the rows as a digest, every signal pin with its layer, shape, place and
rank along its edge, every macro with its master, place and orientation, and
every power stripe. The supply pins, followpin rails, fill shapes and vias of
the grid are counted by net and layer, each group with its extent and a
digest. ``make check-release-floorplan`` compares the revision's routed DEF
with the reference, prints each difference and fails on any. Release 1.0's
final layout has the same floorplan, so the check applies to both revisions.
The check also prints the standard-cell utilization as the flow's stage
reports define it, which is the cell area without taps, endcaps and fill over
the core area less the macro footprints, with the core taken as the bounding
box of the rows. ``make test-release-floorplan-check`` writes a reference from
an excerpt of the release DEF in ``tests/cases/release_floorplan``, which must
pass, and then fails the check on spoilt copies of the excerpt (a pin moved,
two pins swapped, a macro moved, a stripe removed and the die widened).
