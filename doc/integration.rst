.. ----------------------------------------------------------------------------
.. integration.rst
.. Hand-off views and integration notes
.. ----------------------------------------------------------------------------

================================
Binarizer integration notes
================================

1. Views
========

The binarizer is handed to chip integration as a hard block with one clock,
one reset, sixteen scan chains and three valid/ready interfaces on its south
edge. ``make views`` builds its views from the routed database of the
revision (``REVISION=base`` by default, ``REVISION=final`` for the final
revision's base layers and ``REVISION=final_metal`` for the final revision
after its metal-only change, which is the final revision of release 1.4)
into ``build/REVISION/views/`` and checks them. A view is written
again whenever the routed database, the view script or the constraints
change. The views are listed below.

======================= ========================================================
File                    Content
======================= ========================================================
binarizer.gds           layout, a copy of the final GDS
binarizer.v             routed netlist without taps and fill, a copy
binarizer.lef           abstract: pins, supply pins, obstructions
binarizer.spef          parasitics extracted from the routed database
binarizer_func.sdc      functional constraints as the block is timed
binarizer_shift.sdc     scan shift constraints as the block is timed
binarizer_ss.lib        timing model of the functional mode at SS
binarizer_ff.lib        timing model of the functional mode at FF
binarizer_tt.lib        timing model of the functional mode at TT
binarizer_shift_ss.lib  timing model of the scan shift mode at SS
binarizer_shift_ff.lib  timing model of the scan shift mode at FF
check.txt               result of the view check
======================= ========================================================

The layout, netlist and parasitics serve flat timing at the top and the
final merge. The abstract and the timing models serve placement, routing and
timing of the top with the block as one cell.

The abstract, the constraints and the timing models of each revision are
also committed under ``views/base/``, ``views/final/`` and
``views/final_metal/``, beside the
revision's release manifest (section 9). ``make commit-views REVISION=...``
copies them there from a checked build, and sign-off fails a run whose
views differ from the committed ones, with Liberty figures allowed to differ
by 1% or 0.5 ps. Each written view begins with one line that names its
generator in place of the writer's own name, version and library list, so
that the view depends on the routed database alone. The layout, netlist and
SPEF are not committed, and the manifest holds them instead.

2. Corners and conditions
=========================

Each timing model is written in a session of its own with only its corner's
libraries loaded, because a session with several corners gives the fast model
the slow corner's clock-to-output. The kit has one set of extraction rules,
so one SPEF serves every corner. The functional models are written at all
three corners below, the scan shift models at SS and FF only.

====== =================== ======== =========== ===============================
Corner Cell libraries      Voltage  Temperature Use
====== =================== ======== =========== ===============================
SS     RVT, LVT, SLVT SS   0.63 V   100 C       setup, the specification's
                                                corner
FF     RVT, LVT, SLVT FF   0.77 V   0 C         hold
TT     RVT, LVT, SLVT TT   0.70 V   25 C        typical timing and power
====== =================== ======== =========== ===============================

The SRAM macros have a typical view only, which every corner uses with 10%
derates either way. Every figure that rests on a macro path, such as the
models' minimum period, is therefore an estimate.

3. Pins
=======

The signal pins lie on two edges of the die, which is 273.132 x 135.000 um.
Their functions are given in section 1 of the interface specification
(``doc/interface.rst``), and their orders in the pin-order files under
``flow/pins/``, which are fixed for both revisions.

========= ================== ===== ===== =======================================
Group     Order file         Pins  Layer Place
========= ================== ===== ===== =======================================
coef      quantizer.order    268   M5    south edge, under the tile array
bin       coder.order        53    M5    south edge, under the third tile channel
rec       quantizer.order    67    M5    south edge, under the record store
test      test.order         35    M4    west edge, in the south band
========= ================== ===== ===== =======================================

South pins stand at a pitch of 0.192 um and west pins at 0.384 um. Each pin
shape is 0.024 um wide and 0.084 um deep, flush with the die edge, so the top
must reach each pin on its own layer from outside the die.

The abstract obstructs M1 to M7 over the whole die, as the kit's SRAM
abstracts do, and the obstruction covers the pin shapes, which the router
accepts as it does on the SRAMs. The top can therefore route no signal over
the block. M8 and M9 carry no obstruction.

4. Supply pins and grid
=======================

The block's grid ends in a mesh on M8 and M9, whose straps are the supply
pins ``VDD`` and ``VSS`` of the abstract. The top's grid must meet these
straps with its own M8 and M9 or connect to them from above. The mesh is
described below (section 5 of ``doc/floorplan.rst``).

===== ===== ======= ======= ========== ============== ==============
Layer Width Spacing Pitch   Direction  VDD straps     VSS straps
===== ===== ======= ======= ========== ============== ==============
M8    1.600 1.100   5.400   horizontal 24             25
M9    1.600 1.100   5.400   vertical   50             51
===== ===== ======= ======= ========== ============== ==============

Widths, spacings and pitches are in um. Each M8 strap spans the die width
and each M9 strap its height.

The block's static drop is computed at sign-off with the chip's bumps as
sources directly on its M9 straps, each rail's bumps 50 um apart (section 5
of ``doc/floorplan.rst``). The drop of the chip's grid and bumps adds to the
block's own, so the specification's 3% a rail is split between the two
levels (specification section 7.1).

=================== ====== ======= =============================================
Level               Share  At TT   Covers
=================== ====== ======= =============================================
Block               2.0%   14 mV   from the bump feed points on the M9 straps
                                   to every cell and macro supply pin
Chip grid and bumps 1.0%   7 mV    the bumps, the redistribution to the block's
                                   straps and other loads on the same bumps
=================== ====== ======= =============================================

The block's figure therefore holds the spreading from each bump over the
block's own mesh, and is valid only for bumps at these points. A top with
other bump places or another pitch must compute the block's drop again. The
figure is taken at the workload's power with each macro charged both its
Liberty power and the specification's macro power, so it is pessimistic by
the Liberty charge. Sign-off holds it to the block's share by a goal of 2%.
The figures of record are given below.

=========== ============================ ============== ======================
Layout      Run                          Worst rail     Share used
=========== ============================ ============== ======================
base        ``release_base_14``          10.1 mV, 1.44% 72% of 2.0%
final       ``release_final_14``         10.5 mV, 1.49% 75% of 2.0%
final_metal ``release_final_metal_14``   10.5 mV, 1.49% 75% of 2.0%
=========== ============================ ============== ======================

All rest on typical-only SRAM views and are estimates. The final
revision's figures are taken over the range-extension phase of its
workload.

5. Clocking
===========

The block has one clock pin, ``clk``, which carries ``core_clk`` (1.111 ns)
in the functional mode and ``scan_clk`` (10 ns) in scan shift. The clock tree
lies inside the block and starts at ``clk``. It reaches every flip-flop, the
clock gates and the 18 SRAM macros (section 6 of ``doc/floorplan.rst``).
The mean insertion delay at SS is given in the run records (291 ps in the
base revision, 309 ps in the final base layers and 309 ps in the final
revision at sign-off, ``runs/release14.rst``).

The port budgets of the specification count from the mean clock arrival at
the port registers, not from ``clk``. The written SDC files express this by
a ``-reference_pin`` on every port delay, which names the register clock pin
nearest the mean arrival. A top that times the block flat can read these
files with the netlist and SPEF. A top that uses the timing models needs no
reference pin, because the models' arcs count from ``clk`` and so contain
the insertion delay.

The models are written from a copy of the functional constraints without
``set_driving_cell``, because the model writer would count the driving cell
of ``clk`` into every arc. Their clock arcs hold the tree's delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk``. Their setup and
hold arcs and their minimum period include the block's 5% derates and the
10% on the SRAM macros. Their clock-to-output arcs and clock tree paths are
the corner's plain delays, so the top derates them as its own cells. The
figures of the committed views of each revision (``views/REVISION/``) are
given below, at zero input transition and the least output load of each
table, from the rising clock edge's tree paths and both edges of the
outputs.

============================= =========== ================ ================ ================
Figure                        Revision    SS               FF               TT
============================= =========== ================ ================ ================
Clock tree path, min to max   base        259.1 to 310.9   161.1 to 194.3   197.0 to 236.3
Clock tree path, min to max   final       256.3 to 305.1   164.0 to 191.7   198.1 to 232.9
Clock tree path, min to max   final_metal 256.3 to 305.1   164.0 to 191.7   198.1 to 232.9
Clock to output               base        403.7 to 692.3   233.0 to 384.6   294.4 to 495.2
Clock to output               final       394.4 to 622.3   235.2 to 362.4   292.9 to 460.3
Clock to output               final_metal 394.4 to 622.3   235.2 to 362.4   292.9 to 460.3
============================= =========== ================ ================ ================

All figures are in ps. Every data input needs hold after the edge at ``clk``,
because the tree delays the capture at the port registers.

6. Reset and scan
=================

Both edges of ``rst_n`` pass through the two plain clocked stages of the
``reset_sync`` wrapper and then the unit reset registers, so assertion is
synchronous, needs a running clock and takes effect at the edges that
section 7 of the interface specification gives. With the clock stopped
nothing is reset, and the outputs are defined only after those edges. The constraints bound the wire from ``rst_n`` to the
synchronizer's first stage to 500 ps and check no hold on it, so the models
give ``rst_n`` a setup arc and no hold arc.

Every flip-flop is on one of 16 chains, from ``scan_in[i]`` to
``scan_out[i]``, of equal length within one flip-flop (section 7 of
``doc/floorplan.rst``). The kit's scan flip-flop has an inverted output only,
so a chain may invert at every stage. ``scan_en`` enables the shift and opens
every clock gate. The functional constraints hold ``scan_en`` at 0, so the
functional models give it no arc. The shift constraints hold ``scan_en`` at 1
and give every scan and data port 40% of the 10 ns period as input or output
delay, from the mean clock arrival as in the functional mode.

The scan shift models are written like the functional ones, from a copy of the
shift constraints without ``set_driving_cell``, one corner a session. They
carry the same pins and arcs as the functional models of their corner, with
values that differ by 0.1 ps at most on either revision. The scan flip-flop
selects ``SI`` inside the cell, and the timer keeps the checks of both ``D``
and ``SI`` whatever ``scan_en`` holds, so every port reaches the same
registers in both modes. The clock gates pass the clock with ``scan_en`` at 1
as well, and no register of the base layout is left without a clock in either
mode. The modes differ in the clock period, which a model leaves to the top,
and in the port budgets, which a model does not carry. Because the D checks
stay, the minimum period of a shift model is that of the functional paths,
which the shift does not exercise, and it is pessimistic for the shift clock.

7. Timing exceptions
====================

The constraints under ``constraints/`` hold no false or multicycle path
between registers. Their only exceptions are listed below.

============================================ ======== ==========================
Exception                                    Mode     Reason
============================================ ======== ==========================
set_case_analysis 0 on scan_en               func     functional mode
set_case_analysis 1 on scan_en               shift    scan shift mode
set_max_delay -ignore_clock_latency 500 ps   both     asynchronous reset input,
from rst_n                                            bounded into its
                                                      synchronizer
set_false_path -hold from rst_n              both     the synchronizer takes
                                                      rst_n in any phase
============================================ ======== ==========================

8. Limits of the views
======================

The views leave out the following, which the top must take from elsewhere:

- the change of ``scan_en`` between shift and capture, since each mode holds
  it constant, so the top must time ``scan_en`` flat with the netlist and
  the SPEF;
- power and leakage, which the models do not carry;
- antenna values, which the abstract does not carry, so nets of the top that
  end on a block pin are checked in the merged GDS only;
- the SRAM layouts, since the kit ships the macros as abstracts and the GDS
  holds their cells empty;
- crosstalk, since the models count every coupling of the SPEF as a
  capacitance to ground.

``scripts/check_views.py`` holds the views to the netlist and the DEF. Every
port must be a pin of the abstract and of each model, with its direction,
and every input but ``clk`` and the inputs that the model's mode holds by
case analysis must have a setup arc. The abstract must have the DEF's die
size and supply pin shapes, and obstructions on M1 to M7 only. The SPEF must
name every net of the netlist that has two pins or more, and each SDC must
give every port a delay. In each mode, the fast model's clock-to-output must
lie below the slow model's on every output. ``make test-views-check`` spoils
one view at a time (``tests/cases/views_check/``), and the check must fail
on each.

9. Release manifests
====================

Each revision has a release manifest, ``views/REVISION/manifest.sha256``,
which holds the SHA-256 of the five files below. Each file is named there by
its place in the revision's build folder, so that a build in another folder
can be checked against the same manifest.

==================== ========================================= =====
File                 Content                                   Check
==================== ========================================= =====
final/binarizer.gds  GDS, merged with the kit's cell layouts   bytes
final/binarizer.def  routed DEF                                bytes
final/binarizer.odb  routed database                           bytes
final/binarizer.v    routed netlist                            bytes
views/binarizer.spef parasitics of the hand-off views          bytes
==================== ========================================= =====

The GDS is written without record dates, and the SPEF carries an empty date,
so no file holds the time of its build. A second build of the base revision
from synthesis to GDS in another folder, at the flow's 8 threads and 4 for the
views, gave the same bytes for all five files and for every committed view
(run ``release_repeatable``). Every file is therefore checked by its bytes. A
change of thread count, tool version or kit can change the layout, and the
manifest then fails until it is written again.

A revision is rebuilt from a clean checkout and checked against its
manifest by ``make signoff`` (``REVISION=final`` or ``REVISION=final_metal``
for the final revision's layouts),
which runs ``make check-manifest`` after its other checks. Without the
sign-off, the same is done by::

    make gds views REVISION=base
    make check-manifest REVISION=base

``make test-manifest-check`` spoils a copy of one file at a time
(``tests/cases/manifest_check/``), and the check must fail on each. After a
change of a revision's layout, ``make hand-off REVISION=...`` writes its
committed views and its manifest again, from a build whose views have
passed their check.

10. Power budget
================

The power of one binarizer is estimated at TT (0.70 V, 25 C) from the routed
netlist with its extracted parasitics, under the activity of the workload run
at the 1.111 ns clock: the whole run of both phases in the base revision,
and its range-extension phase in the final (specification section 10.6). For the
chip's budget each SRAM macro is counted at the specification's figure, 2.5
mW for a 64x256 or 256x64 macro and 1 mW for the 128x64 and 64x28 macros,
which is 42.0 mW for the 18 macros. The budget of one instance is given
below.

======================== ========== =========== ===========
Part                     Base, mW   Final base  Final
                                    layers, mW  (metal), mW
======================== ========== =========== ===========
Clock tree and gates     3.80       4.32        4.32
Registers                3.20       3.32        3.32
Logic                    2.53       2.43        2.43
Standard cells           9.54       10.07       10.07
SRAM macros              42.00      42.00       42.00
Block                    51.54      52.07       52.07
======================== ========== =========== ===========

The figures come from the release runs of release 1.4, commit f3583be
(``runs/release14.rst``). Release 1.2's were 51.11 mW in the base and
51.89 mW in the final; the rise lies mostly in the clock tree, which the
tree builder made otherwise on the placement with spare cells, and the
spare cells' own share is 0.13 mW.
The standard cells' figure is the sign-off power less the macro power of its
instance table (``power/instances.tsv``). The chip carries two instances, so
the binarizers take about 103 mW together in the base revision and 104 mW
in the final. The hold buffers are part of the
logic figure and take 0.074 mW in the base revision and 0.057 mW in the final.

The sign-off power of record (97.4 mW in the base and 98.0 mW in the final)
charges every macro
its Liberty power of about 2.55 mW as well as the specification's figure, so
it is 45.9 mW above this budget. The static drop of record is computed at
that higher current and is therefore pessimistic by the Liberty charge. All
figures are estimates, because the SRAM views are typical only and the
workload's activity leaves glitches out.
