.. ----------------------------------------------------------------------------
.. metal_release13.rst
.. Implicit RDPCM in metal on the final base layers
.. ----------------------------------------------------------------------------

=================================================
Run metal_release13: implicit RDPCM in metal only
=================================================

The final revision of release 1.3 is the routed final revision of release
1.2's function with spare cells (its base layers, ``make REVISION=final``),
changed in metal alone to add implicit RDPCM (``make REVISION=final_metal``).
The stage, ``flow/metal_eco.tcl``, reads the change as gates on spare cells
(``eco/implicit_rdpcm.metal``), maps each gate onto a free spare, connects
it, tears up the nets whose pins changed and routes them again. It then
compares every cell's name, master, place and orientation with the start and
stops on any difference.

1. The change
=============

The RTL adds one register, loaded from slice record bit 5 with the other
slice fields, and clears the sign-hiding enable of a residual request for an
intra transform-skip block whose mode bit is set (``runs/implicit_rdpcm.rst``).
In the base layers' netlist the request register's bit 10 takes the
sign-hiding value through pin A3 of its load gate (an AO32 whose other inputs
are the late load enable and the request kind). The change gates that pin
with the new term, built from register outputs and early state decodes, so
that it stays off the load enable, which is the block's worst setup path.

============ ========== ==================== ====================================
Gate         Cell       Spare                Function
============ ========== ==================== ====================================
flag_next    AOI22x1    spare_29_aoi22x1_0   load mux from slice record bit 5
flag         SDFHx1     spare_29_sdfhx1_0    implicit_rdpcm_enabled, inverted out
bit8_buffer  BUFx4      spare_47_bufx4_0     record bit 8, inverted, from the
                                             record store's channel
bit6_buffer  BUFx4      spare_46_bufx4_0     record bit 6, likewise
bit5_buffer  BUFx2      spare_47_bufx2_0     record bit 5, likewise
bit4_buffer  BUFx2      spare_48_bufx2_0     record bit 4, likewise
chroma_bit   AO22x1     spare_42_ao22x1_0    Cb or Cr mode bit, inverted
luma         NOR2x1     spare_20_nor2x1_1    neither Cb nor Cr
mode_bit_n   AO21x1     spare_41_ao21x1_0    mode bit of the component, inverted
intra_flag   NOR2x1     spare_26_nor2x1_0    flag and intra CU
intra_skip   NAND2x1    spare_26_nand2x1_0   and transform skip, inverted
hiding       OA21x2     spare_26_oa21x2_0    sign-hiding value to pin A3
============ ========== ==================== ====================================

The spare flip-flop keeps its place in scan chain 13, the 227th flip-flop
from ``scan_in[13]``, so the new register is
scanned with no change of the chains. Its value is not reset, as in the RTL,
since a slice record loads it before any residual request.

2. Mapping
==========

The first version of the change took the component and transform-skip bits
from the request register's D pins. Those nets carry the late load enable,
and the register bits stand 165 um apart, so the path missed setup by
966 ps. Taking them from the state decodes that feed those D pins left
-249 ps, because each gate was aimed at the middle of every cell on its input
nets and the NOR2 went to the west end of the south band. Each gate is now
aimed at the middle of the cells that drive its inputs and of those that its
output drives, found for the gates of the change by averaging, and takes the
nearest free spare of its cell.

The record register stands in the record store's channel, about 100 um from
the CU sequencer's logic. A whole sign-off run of that version failed the
electrical check: record bit 8's flip-flop drove the wire to the AO21 with
a slew of 0.368 ns at SS against the limit of 0.32 ns. Four spare buffers
beside the record register now drive the four record bits to the change
(a gate may name a cell to stand near, and a buffer is aimed at its
source). The flow's report of the result:

================================ ============== ===================
Figure, flow's extracted report  Base layers    After the change
================================ ============== ===================
Setup, func, SS                  +54.55 ps      +54.55 ps
Setup, shift, SS                 +115.17 ps     +114.43 ps
Hold, FF                         +6.25 ps       +6.26 ps
Cells                            59,081         59,081
================================ ============== ===================

3. Sign-off of the change
=========================

A sign-off run of the logic group on the result (``metal_logic``) passed
size, structure, equivalence with the synthesized final RTL with implicit
RDPCM (44,391 cells), crossings, the match with that RTL, and the frozen
check against the base layers' DEF, which keeps base layers, placement,
ports, pins, pin order and outline. Its figures:

================ =====
Figure           Value
================ =====
cells_added      0
cells_removed    0
cells_resized    0
cells_moved      0
nets_rerouted    32
================ =====

These figures are of the version without the record buffers. With them,
the stage routed 34 nets again: the eleven new ones, the nets that gained or
lost a pin (among them the slice fields' load enable and its complement,
with about 30 loads each) and the tie nets of the used groups. The router
also moved the wiring of two neighbouring nets by a track or two, which
makes 36 changed nets against the base layers (six moved neighbours in the
version before). The change alters shapes on M1 to M7 and on the via layers
V1 to V6 (VIA12 to VIA67). M8, M9 and their vias are unchanged, so a
metal-only respin would take new masks for M1 to M7 and V1 to V6.

``make spares REVISION=final_metal`` lists the twelve spares as used and the
other 957 as free.

4. Whole sign-off (run record_final_metal_13)
=============================================

The revision was built from an empty build folder at commit 7304bb1 (the
base floorplan, the final base layers, the metal-only stage and the views)
and signed off by ``make signoff REVISION=final_metal SIGNOFF_FLAGS=--record
SIGNOFF_CORES=12``. The layout, netlist, SPEF and views came out byte-equal
to those committed, and every own check after the sign-off command passed:
four-state reset on the synthesized and routed netlists, SLVT share, scan
flush of all 16 chains (the spare flip-flop's chain 13 among them), the spare
list (12 used) and the manifest. The sign-off command ended::

   SIGNOFF PASS binarizer-final_metal: 31 passed; not applicable: antenna, levels, record

======================================= ==============================
Figure                                  Value
======================================= ==============================
Setup slack, SS (func), shift SS        +57.8 ps, +115.0 ps
Hold slack, FF, SS, TT                  +6.35 ps, +27.9 ps, +15.8 ps
Clock skew, SS; port skew               29.5 ps; 10.9 ps
Static drop, worst rail                 10.8 mV, 1.55%
Power, workload, TT                     98.17 mW
Frozen: base layers, placement, ports,  0 changes each
pins, pin order, outline
Cells added, removed, resized, moved    0, 0, 0, 0
Nets rerouted                           36
Equivalence                             54 of 54 outputs, 10,446 of
                                        10,446 registers, 3,591 of
                                        3,591 macro inputs
Planted faults caught                   7 of 7
Coverage, lines and branches            99.90%, 99.62%
======================================= ==============================

The sign-off's setup slack (+57.8 ps) equals that of the base layers
(``record_final_13``, +57.8 ps), above the flow's own +54.55 ps, and the
hold slack at FF is the base layers' +6.35 ps: the change does not touch the
worst paths. The moved-spare fault was caught by the frozen placement item
and the wrong-net fault by the equivalence of ``request_q[10]``'s next state.
The figures of this run were written to ``runs/signoff.csv``.

4. Open
=======

The stage does not hold the wiring of nets it did not change, so the router
may move neighbours, as it did here. Holding them would take a session in
which every other net is special wiring.
