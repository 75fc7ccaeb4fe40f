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

4. Open
=======

The stage does not hold the wiring of nets it did not change, so the router
may move neighbours, as it did here. Holding them would take a session in
which every other net is special wiring. Timing after the change is only the
flow's figure until the whole sign-off of the revision.
