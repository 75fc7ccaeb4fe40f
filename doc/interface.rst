.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, records, beats and ordering rules
.. ----------------------------------------------------------------------------

=====================================
Binarizer interface specification
=====================================

1. Ports
========

The block has one clock, one reset pin and three valid/ready interfaces. A
transfer takes place on a rising edge of ``clk`` at which valid and ready are
both high. Every data input goes straight into a port register and every
output leaves one. The ports are listed below.

================== ===== ===== ==============================================
Port               Dir   Width Description
================== ===== ===== ==============================================
clk                in    1     Core clock (900 MHz) and scan shift clock
rst_n              in    1     Reset, active low, any phase
scan_en            in    1     Scan shift enable and clock-gate test enable
scan_in            in    16    Scan chain inputs, one a chain
scan_out           out   16    Scan chain outputs, one a chain
coef_valid         in    1     Coefficient group valid
coef_ready         out   1     Coefficient group ready (registered)
coef_addr          in    9     Group slot in the CTU
coef_data          in    256   Sixteen signed 16-bit levels, raster order
coef_last          in    1     Last group write of the CTU
rec_valid          in    1     Record valid
rec_ready          out   1     Record ready (registered)
rec_data           in    64    Record
rec_last           in    1     Last record of the CTU
bin_valid          out   1     Beat valid
bin_ready          in    1     Beat ready
bin_ctx_valid      out   2     Slot k holds a context-coded or terminate bin
bin_ctx_value      out   2     Bin value of slot k
bin_ctx_term       out   2     Slot k is a terminate bin
bin_ctx_state      out   14    State of slot k in bits 7k+6:7k
bin_ctx_pos        out   10    Position of slot k in bits 5k+4:5k
bin_bypass_count   out   5     Number of bypass bins in the beat, 0 to 16
bin_bypass         out   16    Bypass bins, bit 0 first
================== ===== ===== ==============================================

The data inputs go straight into port registers. The valid, last and
ready inputs also feed a few gates of handshake control, within the port
budget. Valid never depends on ready. Once valid is high, the data is held and valid
stays high until the transfer. Ready may rise and fall at any time.

2. Coefficient port
===================

The quantizer writes one 4x4 coefficient group a transfer. ``coef_data``
holds the sixteen levels of the group in raster order, level (x, y) in bits
16(4y+x)+15 to 16(4y+x), as two's complement values from -32768 to 32767.

The slot numbers of one CTU are given in the following table. Groups are
numbered in raster order within each plane.

=========== ============= =========================================
Component   Slots         Slot of the group at column gx, row gy
=========== ============= =========================================
Luma        0 to 255      gy * 16 + gx (gx, gy from 0 to 15)
Cb          256 to 319    256 + gy * 8 + gx (gx, gy from 0 to 7)
Cr          320 to 383    320 + gy * 8 + gx
=========== ============= =========================================

The quantizer must write every slot of every CTU exactly once, zero groups
included, in any order, and must set ``coef_last`` on the last write. The
write with ``coef_last`` closes the bank. A slot that was not written before
``coef_last`` reads as a zero group. Where one slot is written twice, the
later write holds. A write to slots 384 to 511 is accepted and dropped, and
its ``coef_last`` still closes the bank. The 384 writes of a CTU take at least 384 cycles.

The store has two banks. The quantizer fills one bank while the other is
read. ``coef_ready`` is low while the bank to be written next still holds an
earlier CTU, and it rises in the cycle after the scan reader releases that
bank. A bank can stay held until the block has read its CTU from both
ports, so the quantizer must write CTU n on each port without waiting for
the other port to accept CTU n+2.

3. Record port
==============

The quantizer writes one CTU's records in bitstream order, with ``rec_last``
on the last. A bank holds 512 records. Records past the 512th of a CTU are
accepted and discarded. ``rec_ready`` follows the same two-bank rule as
``coef_ready``, including the bound on how far one port may run ahead of the
other (section 2), and is released when the CU sequencer has read the CTU's
last record.

3.1 Record order
----------------

The records of one CTU come in this order:

1. A slice record, only when the CTU is the first of a slice.
2. The CTU record.
3. SAO records, one for each component whose SAO parameters are coded, when
   neither SAO merge flag is set: luma when ``slice_sao_luma_flag`` is set,
   Cb and Cr when ``slice_sao_chroma_flag`` is set.
4. For each CU in z-scan order, the CU record, then its PU records in
   partition order (none for a skipped or intra CU), each PU record followed
   by an MVD record when merge_flag is 0, inter_pred_idc is PRED_BI and
   ``mvd_l1_zero_flag`` is clear,
   then one TU record for each luma transform block of the CU in z-scan
   order. A CU with ``rqt_root_cbf`` clear has no TU record.

The type of each record is in bits 63:60. Bits marked reserved must be zero.
Every field is unsigned unless it is marked signed. Syntax element names are
those of ITU-T H.265, High efficiency video coding (section 7.3), and each
field holds the value of the element, or the value that the element would be
inferred to have when it is not coded.

3.2 Slice record (type 1)
-------------------------

The slice record carries the configuration of a slice. Its fields are given
below. Fields that the slice type does not code are ignored.

======= ============================================= =========================
Bits    Field                                         Note
======= ============================================= =========================
59:58   slice_type                                    0 B, 1 P, 2 I
57:52   SliceQpY                                      0 to 51
51      cabac_init_flag
50      sign_data_hiding_enabled_flag
49      transform_skip_enabled_flag
48      cu_qp_delta_enabled_flag
47:46   diff_cu_qp_delta_depth                        0 to 3
45      slice_sao_luma_flag
44      slice_sao_chroma_flag
43      entropy_coding_sync_enabled_flag
42      amp_enabled_flag
41:39   MaxNumMergeCand minus 1                       0 to 4
38:35   num_ref_idx_l0_active_minus1                  0 to 14
34:31   num_ref_idx_l1_active_minus1                  0 to 14
30      mvd_l1_zero_flag
29:27   max_transform_hierarchy_depth_inter           0 to 4
26:24   max_transform_hierarchy_depth_intra           0 to 4
23      10-bit samples                                0 for 8-bit
22:10   slice_segment_address                         CTU address in raster
9       persistent_rice_adaptation_enabled_flag       final revision
8       transform_skip_context_enabled_flag           final revision
7       transform_skip_rotation_enabled_flag          final revision
6       explicit_rdpcm_enabled_flag                   final revision
5       implicit_rdpcm_enabled_flag                   final revision, release
                                                      1.3 (``final_metal``)
4:0     reserved
======= ============================================= =========================

The block codes with a CTB of 64x64, a minimum CU of 8x8, transform blocks of
4x4 to 32x32, 4:2:0 chroma, and transform skip on 4x4 blocks only. PCM, CU
transquant bypass, dependent slice segments, chroma QP offsets and
cross-component prediction are not used. In the base revision bits 9:5 must
be zero, and so must bit 5 in release 1.2's final revision. In the final
revision they may change from one slice to the next, although a stream that
conforms to ITU-T H.265 keeps them for a whole sequence, because the
standard carries them in the sequence parameter set. The block takes each
slice's own flags, so a slice never codes with the flags of another.

The base revision reads bit 5 as a reserved bit and ignores it. A slice
record with bit 5 set therefore gives the same bins in the base revision as
one with bit 5 clear, with sign data hiding as bit 50 asks. Release 1.2's
final revision ignores bit 5 in the same way.

3.3 CTU record (type 2)
-----------------------

The CTU record gives the CTU's place and the events around it. A picture
holds at most 8,192 CTUs (7680x4320 holds 8,160), because
slice_segment_address has 13 bits.

======= ============================== =======================================
Bits    Field                          Note
======= ============================== =======================================
59:53   ctu_column                     CTU column in the picture, 0 to 127
52:46   ctu_row                        CTU row in the picture, 0 to 127
45:43   width_minus1                   8-sample columns inside the picture, minus 1
42:40   height_minus1                  8-sample rows inside the picture, minus 1
39:32   tile_id                        tile of the CTU
31      tile_start                     first CTU of a tile
30      row_start                      first CTU of a CTU row within its tile
29      wpp_save                       second CTU of a CTU row within its tile
28      end_of_slice_segment_flag
27      end_of_subset_one_bit          coded after this CTU
26      sao_merge_left_flag
25      sao_merge_up_flag
24:0    reserved
======= ============================== =======================================

A CTU at the right or bottom edge of the picture covers only part of its
64x64 area, and its split flags are inferred where a quadtree node crosses
the edge. ``end_of_subset_one_bit`` must be set exactly when
``end_of_slice_segment_flag`` is clear and the next CTU starts a new tile or,
with ``entropy_coding_sync_enabled_flag``, a new CTU row of its tile. The SAO
merge flags must be clear where the neighbouring CTU is not available. The
left CTU is available when it is the CTU coded just before, at column minus
one in the same row, with the same slice_segment_address and tile_id; the
CTU above is available when its line-store word holds row minus one, the
same slice_segment_address and the same tile_id. The same rule decides
whether sao_merge_left_flag and sao_merge_up_flag are coded and which
neighbours the split and skip contexts use.

3.4 SAO record (type 3)
-----------------------

======= ============================== =======================================
Bits    Field                          Note
======= ============================== =======================================
59:58   cIdx                           0 luma, 1 Cb, 2 Cr
57:56   SaoTypeIdx                     0 off, 1 band, 2 edge
55:36   sao_offset_abs[0..3]           5 bits each, offset 0 in bits 55:51
35:32   sao_offset_sign[0..3]          offset 0 in bit 35
31:27   sao_band_position
26:25   SaoEoClass
24:0    reserved
======= ============================== =======================================

For Cr, SaoTypeIdx and SaoEoClass must equal those of Cb, because they are
not coded for Cr.

3.5 CU record (type 4)
----------------------

======= ============================== =======================================
Bits    Field                          Note
======= ============================== =======================================
59:57   x                              CU column in the CTU, 8-sample units
56:54   y                              CU row in the CTU, 8-sample units
53:52   log2CbSize minus 3             0 to 3
51      cu_skip_flag
50      intra                          CuPredMode is MODE_INTRA
49:47   PartMode                       0 2Nx2N, 1 2NxN, 2 Nx2N, 3 NxN,
                                       4 2NxnU, 5 2NxnD, 6 nLx2N, 7 nRx2N
46      rqt_root_cbf
45:42   prev_intra_luma_pred_flag      partition 0 in bit 45
41:22   intra mode fields              5 bits a partition, partition 0 in
                                       bits 41:37: mpm_idx in the low 2 bits
                                       when the flag is set, else
                                       rem_intra_luma_pred_mode
21:19   intra_chroma_pred_mode         0 to 4
18:16   merge_idx                      of a skipped CU
15:0    reserved
======= ============================== =======================================

The rqt_root_cbf field of a skipped CU is ignored.

3.6 PU record (type 5) and MVD record (type 6)
----------------------------------------------

======= ============================== =======================================
Bits    Field                          Note
======= ============================== =======================================
59      merge_flag
58:56   merge_idx
55:54   inter_pred_idc                 0 PRED_L0, 1 PRED_L1, 2 PRED_BI
53:50   ref_idx_l0
49:46   ref_idx_l1
45      mvp_l0_flag
44      mvp_l1_flag
43:28   MvdLX[0], signed               the first list coded: L0 unless
27:12   MvdLX[1], signed               inter_pred_idc is PRED_L1
11:0    reserved
======= ============================== =======================================

The MVD record carries MvdL1 in bits 43:28 and 27:12 of a bi-predicted PU.
Its other bits are reserved.

3.7 TU record (type 7)
----------------------

A TU record describes one luma transform block and the chroma blocks coded
with it. Its position follows from the CU and the sizes of the TU records
before it, in z-scan order.

======= ============================== =======================================
Bits    Field                          Note
======= ============================== =======================================
59:58   log2TrafoSize minus 2          0 to 3
57      cbf_luma
56:53   cbf_cb of the nodes            transform tree nodes of log2 size 6,
52:49   cbf_cr of the nodes            5, 4, 3 (bits 56 and 52 for size 6)
48:44   luma last column               last significant position in the block
43:39   luma last row
38:35   Cb last column
34:31   Cb last row
30:27   Cr last column
26:23   Cr last row
22      transform_skip_flag, luma
21      transform_skip_flag, Cb
20      transform_skip_flag, Cr
19:18   scanIdx, luma                  0 diagonal, 1 horizontal, 2 vertical
17:16   scanIdx, chroma
15:9    CuQpDeltaVal, signed
8       explicit_rdpcm_flag, luma      final revision; intra CU: luma
                                       prediction mode is 10 or 26
7       explicit_rdpcm_dir_flag, luma  final revision
6       explicit_rdpcm_flag, Cb        final revision; intra CU: chroma
                                       prediction mode is 10 or 26
5       explicit_rdpcm_dir_flag, Cb    final revision
4       explicit_rdpcm_flag, Cr        final revision; intra CU: chroma
                                       prediction mode is 10 or 26
3       explicit_rdpcm_dir_flag, Cr    final revision
2:0     reserved
======= ============================== =======================================

Fields of elements that are inferred rather than coded (rqt_root_cbf,
cbf_luma, split and chroma flags) must hold the inferred value. The explicit
RDPCM bits (8:3) of an inter CU are read only for a block whose
explicit_rdpcm_flag is coded in the final revision, and are ignored
elsewhere. scanIdx must be the one that section 7.4.9.11 of the standard
derives. Where sign data hiding applies, the quantizer's levels must already
carry the parity that hides the sign.

In an intra CU, bits 8, 6 and 4 tell whether the prediction mode
(predModeIntra) of the luma, Cb and Cr block is 10 or 26, and bits 7, 5 and
3 are ignored. The quantizer supplies them as it supplies scanIdx, from the
modes that it chose. They are read only in the final revision of release 1.3
(``final_metal``), for a transform-skip block of a slice with
implicit_rdpcm_enabled_flag set, and are ignored elsewhere. The modes are
those below.

============== =================================================================
Block          Prediction mode
============== =================================================================
Luma, 2Nx2N    IntraPredModeY of the CU
Luma, NxN      IntraPredModeY of the block's own partition, so each of the four
               4x4 blocks of an 8x8 CU has its own bit
Cb and Cr      IntraPredModeC of section 8.4.3 of the standard (4:2:0), derived
               from intra_chroma_pred_mode and the luma mode of partition 0
               (xCb, yCb), also in an NxN CU: mode 4 takes the luma mode, modes
               0 to 3 take 0, 26, 10 and 1, and 34 where that equals the luma
               mode
============== =================================================================

An intra_chroma_pred_mode of 1 (26) with a luma mode of 26 therefore gives
mode 34 and a bit of 0, and one of 2 (10) with a luma mode of 26 gives mode
10 and a bit of 1. Bits 6 and 4 are equal in an intra CU, and each TU record
of the CU carries them, although only the record that carries the chroma
blocks is read. The level at a block's last position must be nonzero and
every level after it in scan order must be zero. The block's output for
records or data that break these rules is not specified.

The chroma flags of a node are read from the TU record of the first transform
block in that node, for each node from the CU down to the block itself. The
flags of 4x4 luma blocks' parent node are given in the record of the first of
the four. A node's flag is 1 when any chroma block inside it holds a nonzero
level. When only the last of the four 16x16 blocks of a 32x32 CU has Cb
levels, for example, the record of the first block holds cbf_cb 1 for size 32
and 0 for size 16, and the record of the last holds 1 for size 16. The last
positions are the actual column and row in the block. For vertical scans the
block swaps them into the coded syntax elements. The chroma fields belong to
the chroma blocks coded with this transform block and are ignored elsewhere.
The quantizer supplies scanIdx because it needs it for its own
rate-distortion search. CuQpDeltaVal is used only where cu_qp_delta_abs is coded.

3.8 Worst-case record count
---------------------------

The worst CTU has 64 CUs of 8x8. An inter CU has at most three records
before its TUs (CU, and two PUs or one bi-predicted PU with its MVD record,
since 8x4 and 4x8 PUs are never bi-predicted), and an intra CU has one. Each
CU has at most four TU records. With one slice record, one CTU record and
three SAO records, the worst CTU therefore holds 64 x (3 + 4) + 5 = 453
records, within the 512 of a bank.

4. Beats
========

The block hands the arithmetic coder a sequence of bins in syntax order. Each
beat carries a contiguous run of that sequence with at most two
context-coded or terminate bins (slots 0 and 1) and at most sixteen bypass
bins. The bypass bins are in ``bin_bypass``, bit 0 first. Slot k's position
``bin_ctx_pos[5k+4:5k]`` is the number of the beat's bypass bins that come
before it. Slot 0 comes first when both are used. A bypass codeword may be
split across beats.

``bin_ctx_state`` gives each context-coded bin's state {pStateIdx, valMps}
before the bin updates it. When both slots use one context, slot 1's state is
the state after slot 0's update. Terminate bins change no state, and their
state field is zero. Unused slots, their state and position, and bypass bits
at and above ``bin_bypass_count`` are zero. Context initialization, save and
restore give no beat at the coder port.

4.1 Beat boundaries
-------------------

The beats are fixed by the bin sequence alone, never by timing. The sequence
is cut into segments at every context initialization, restore and save
(section 5). Within a segment each beat takes the longest run of the
remaining bins that fits the limits above, and a beat also ends after a
terminate bin whose value is 1. The number of beats in each segment is
therefore the least that any partition of that segment can reach. Slot 1 is
used only when slot 0 is.

The block gives at most one beat a cycle. Once its buffers are full, with
the coder always ready and every CTU's groups and records written before the
block reaches that CTU, it gives a beat in every cycle from its first beat to
its last on the streams of the two workloads, except while the context file
holds for an initialization, save or restore. These are dense 32x32 residual
blocks, and 8x8 CUs, intra NxN or inter with two PUs, whose luma and chroma
blocks are all 4x4, with or without the range-extension tools (specification
sections 10.6 and 11), at CTU boundaries included. The holds are given
below, where W is the number of snapshot words
(39 in the base revision, 40 in the final). The context file walks one word
a cycle, and the last word passes the pipeline stages of the table before
the next beat is decoded. The final revision releases its input at the edge
that writes the last word, one cycle sooner than the base, so it takes one
cycle less than the bound. In the workloads, the few cycles next to a hold
in which the merge's queue empties before the token and fills again after it
fall within the hold's bound.

============== =============== ==================================================
Event          Cycles without  Stages after the last word in the base revision
               a beat, at most
============== =============== ==================================================
Initialization W + 6           lookup, scale, bulk write, release, decode, update
Restore        W + 6           macro read, read register, bulk write, release,
                               decode, update
Save           W + 4           macro write, release, decode, update
============== =============== ==================================================

For such a stream the cycles from the first beat to the last are therefore
at most the least beat count plus the holds between them. The merge takes an
end-of-block or placeholder token in the same cycle as the other stream's
next chunk, and its queue of 96 bins carries a 4x4 block's bypass tail and
the CU syntax after it. The CU sequencer produces one syntax element a
cycle, and its chunk FIFO lets the walk reach a CU's first residual request
while the previous block is still coded. Other streams can still lose cycles
where long stretches of CU syntax carry fewer than two context-coded bins an
element, or where a run of residual blocks carries more bypass bins than the
queue holds ahead of a block boundary. The workloads' phases take the
cycles below (run ``throughput_release11``).

======================= ============ ============ ==========================
Phase                   Beats        Cycles       Allowed (least beats and
                                                  holds)
======================= ============ ============ ==========================
Dense 32x32, base       20,271       20,359       20,359
4x4 blocks, base        58,112       58,378       58,378
Dense 32x32, final      20,271       20,359       20,361
4x4 blocks with the     55,015       55,281       55,287
range-extension tools,
final
======================= ============ ============ ==========================

Because a beat is never closed for lack of input, the last beat of a CTU
that ends neither a slice nor a subset (up to two context-coded and sixteen
bypass bins) stays in the block until the first bins of the next CTU arrive.
A last beat that already holds two context-coded or terminate bins and
sixteen bypass bins leaves at once.

At a wavefront save the beat before the save ends with the last bin of the
saving CTU, and end_of_slice_segment_flag opens the next beat, which may also
carry the first context-coded bin of the next CTU. At the end of a CTU row
with entropy sync, end_of_slice_segment_flag (0) and end_of_subset_one_bit
(1) are two terminate bins. They share a beat where it has a free slot, else
end_of_subset_one_bit opens the next beat, and each one's position counts the
bypass bins before it in its own beat.

A group whose levels are all 1 gives 25 context-coded and 24 bypass bins and
takes 13 beats. A run of context-coded bins between two bypass runs longer
than 16 needs half a beat more when its length is odd.

5. Context states
=================

The context states are initialized, restored and saved as described in ITU-T
H.265, sections 9.3.1 and 9.3.2, with the block's own rule for the wavefront
snapshot.

The states change at the events below. A save is placed after the last
syntax element of its CTU and before end_of_slice_segment_flag, where
section 9.3.1 of the standard stores them at the end of the CTU's syntax.

============================== =============================================
Event                          Effect on the states
============================== =============================================
Slice record                   initialized from slice_type, cabac_init_flag
                               and SliceQpY; snapshot invalid
CTU record with tile_start     initialized; snapshot invalid. A CTU record
                               with both tile_start and row_start
                               initializes the states once.
CTU record with row_start and  restored from the snapshot when it is valid,
entropy sync                   else initialized
After a CTU with wpp_save,     saved to the snapshot; snapshot valid
entropy sync and
end_of_slice_segment_flag
clear
Reset                          snapshot invalid; states undefined until the
                               next slice record
============================== =============================================

The snapshot holds the states after every bin of the CTU that saved it and
before any bin of the next CTU. Because slices and tiles clear the valid
flag, a restore only ever loads states saved in the same slice and tile.

6. Ordering where requests meet
===============================

============================================= ==============================
Case                                          Outcome
============================================= ==============================
A coefficient or record bank that is still    The writer waits; ready stays
being read                                    low
Two bins of one beat on one context           Slot 1 sees slot 0's update
Consecutive beats on one context              Each beat sees every update of
                                              the beats before it
Snapshot save and the bins after it           The save holds only the states
                                              of the bins before it
Restore and the bins after it                 Every bin after the restore
                                              sees the restored states
Line-store word written and read              The word of a CTU column is
                                              read at the start of the CTU
                                              below and written at the end
                                              of each CTU, never together
One coefficient slot written twice            The later write holds
============================================= ==============================

7. Reset
========

``rst_n`` may change at any time. Both its edges pass through a two-stage
synchronizer and one register stage of the reset tree. If rst_n is first
sampled high at rising edge 1, the internal reset ends after edge 3,
``coef_ready`` and ``rec_ready`` rise after edge 4, and edge 5 is the first
at which a transfer is accepted. If rst_n is first sampled low at edge 1, the
internal reset takes effect at edge 3 and the ready and valid outputs are low
after edge 3, so no transfer is taken at edge 4 or later. rst_n must stay
low for at least four rising edges.

A beat taken at the coder port up to edge 3 is a beat of the sequence, in
order. Transfers accepted on the quantizer ports up to edge 3 are discarded
with the rest of the partly written CTU. The first access after a reset may
be offered in the cycle after edge 3 of the release and is taken at edge 5.

While the internal reset is active, ``coef_ready``, ``rec_ready`` and
``bin_valid`` are low. Reset empties both banks of both stores and every
FIFO, discards any partly written CTU and any beat not yet taken, and
invalidates the snapshot. The macro contents are not cleared. After any reset
the quantizer restarts both streams at the first record and the first group
write of one and the same CTU, whatever either stream had reached before, and
that first record is a slice record. A CTU whose groups were all written
before the reset but whose records were not is therefore written again on
both ports. The coder is reset with the block, and the first beat after a
reset starts a new slice segment.
