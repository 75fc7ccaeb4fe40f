.. ----------------------------------------------------------------------------
.. throughput_sustained.rst
.. Sustained beat rate of the workload
.. ----------------------------------------------------------------------------

==============================================
Run throughput_sustained: beats every cycle
==============================================

The two throughput checks of the workload run, the best 1,024-cycle window
(``FIGURE ctx_mbins_per_s``) and the beat count against the model's least
count, both pass a block that idles for hundreds of cycles at every CTU
boundary, because neither counts idle cycles. The workload run therefore
gained a third check from section 4.1 of the interface specification: the
cycles from the first beat to the last must not exceed the least beat count
plus 44 cycles for each initialization, save or restore between them. The
case generator writes that number of events into word 6 of ``info.hex``.

The workload grew from two dense CTUs in one row to four in two rows with
entropy sync (20,271 beats, one save and one restore between the first beat
and the last). The bench holds ``bin_ready`` low until the quantizer has
written two CTUs, so that the measured run begins with the block's buffers
full. All runs were made with the simulator on RTL at commit 466c834, with
the bench and cases of this change.

1. Results
==========

The block and two scratch copies of its RTL under ``build/v5`` were run. The
stall copy holds the coder port for 300 cycles after each beat with
end_of_slice_segment_flag 0. The queue copy puts a queue of 64 chunks between
the CU sequencer and the merge. The figures of the three runs are given
below.

============ ============ ============ ========== ======= ======== ======== ======
RTL          First beat   Last beat    Cycles     Beats   Allowed  Over     Window
============ ============ ============ ========== ======= ======== ======== ======
base         773          21,157       20,385     20,271  20,359   26       1800.2
stall copy   773          21,988       21,216     20,271  20,359   857      1800.2
queue copy   773          21,137       20,365     20,271  20,359   6        1800.2
============ ============ ============ ========== ======= ======== ======== ======

In all three runs the beat count equals the least count and the window
figure stays at its ceiling of 2,048 context-coded bins in 1,024 cycles, so
the two earlier checks pass the stall copy, while the new check fails it by
857 cycles::

    workload: first beat at cycle 773, last at cycle 21988, 21216 cycles; least beats 20271, holds 2 of at most 44 cycles, 20359 cycles allowed
    BENCH FAIL workload took 21216 cycles from its first beat to its last, 857 more than the least beats and holds allow

2. Failure of the base revision
===============================

The base revision fails the check by 26 cycles::

    workload: first beat at cycle 773, last at cycle 21157, 20385 cycles; least beats 20271, holds 2 of at most 44 cycles, 20359 cycles allowed
    BENCH FAIL workload took 20385 cycles from its first beat to its last, 26 more than the least beats and holds allow

A scratch copy of the bench that prints every gap between beats gives the
idle cycles below (beats numbered from 0 in the case, cycles counted from
the reset's release).

============== ======= ================= =========================================
Before beat    Cycle   Idle cycles       Place
============== ======= ================= =========================================
5067           5841    1                 end of CTU 0, holds end_of_slice_segment_flag
5068           5844    2                 CU syntax of CTU 1
5071           5857    10                first residual beat of CTU 1
10135          10964   43                save after CTU 1
10136          11010   45                restore before CTU 2
15203          16078   1                 end of CTU 2
15204          16081   2                 CU syntax of CTU 3
15207          16094   10                first residual beat of CTU 3
============== ======= ================= =========================================

The save and the restore take 88 cycles together, which the two events
allow, although the restore alone exceeds 44 by one cycle. The 26 cycles over
are the 13 idle cycles at each CTU boundary that has no save or restore.

The internal handshakes show the cause. Until cycle 5832 the merge holds
``cu_chunk_ready`` low while it codes the last residual block of CTU 0, so
the CU sequencer cannot pass on its next chunk and reads no record of CTU 1
(``record_ready`` low) until cycle 5835. The first request of CTU 1 reaches
the scan reader at cycle 5840, and its first residual chunk reaches the merge
at cycle 5851, 11 cycles later. Every CTU boundary thus
shows the latency of the whole residual path, because the CU stream has no
room to let the sequencer run ahead into the next CTU. Inside a CTU the
residual path stays ahead and no beat is missed.

In the queue copy the CU sequencer runs ahead, the residual bubble of 10
cycles is gone, and 1 and 2 idle cycles remain before the first two beats of
each boundary, 6 cycles over in all. A queue alone therefore does not meet
the check.

3. Fix at the CTU boundary
==========================

The CU sequencer formed one chunk from each syntax element and held at most
two chunks and one element. While the merge codes the last residual block of
a CTU it takes no CU chunk, and at the workload's boundary seven elements
stand between that block's placeholder and the next CTU's first one:
end_of_slice_segment_flag, then split_cu_flag, prev_intra_luma_pred_flag,
mpm_idx, intra_chroma_pred_mode and two transform tree nodes (nine bins,
eight of them context-coded). The walk stopped once it held three of them,
so the first residual request of the next CTU left only after the merge had
taken most of them, and the residual path then needed 11 cycles for its
first chunk.
Even with the walk ahead, the merge took that syntax in one chunk of one to
three bins a cycle, while each of its beats holds two context-coded bins and
needs the third to close. That gave the 1 and 2 idle cycles of the queue
copy.

The sequencer now folds elements into the head of its chunk queue while the
head waits. An element of bins is appended to a lone head when the merge
holds the CU stream, the bins stay within sixteen and the context-coded ones
within bins 0 to 7, and the element is neither a terminate element nor part
of a split one. The merge gives the hold (``cu_chunk_held``) from its
residual mode and token registers, so the head's input select does not wait
for the merge's ready. At the workload's boundary the head then holds
end_of_slice_segment_flag and the next six bins, the tail holds the last
node, and the placeholder enters the element register and sends the request
while the merge still codes the last block (at cycle 5759, 74 cycles before
the merge leaves it). The merge then takes the CU syntax in two chunks. Only chunk boundaries change, which the merge reads no
meaning into (specification section 2.2), so the beats are unchanged. The
change is commit 9ac1fdf. Folding occurred in every run of the list, also
while a token was held, for example 603 times in ``wavefront`` and 11 times
in ``workload``.

The workload run now passes::

    workload: first beat at cycle 773, last at cycle 21131, 20359 cycles; least beats 20271, holds 2 of at most 44 cycles, 20359 cycles allowed
    BENCH PASS

The idle cycles of the two revisions of the RTL are compared below.

============================== ========== ==========
Place                          Base       Fix
============================== ========== ==========
End of CTU 0                   1          0
CU syntax of CTU 1             2          0
First residual beat of CTU 1   10         0
Save after CTU 1               43         43
Restore before CTU 2           45         45
End of CTU 2                   1          0
CU syntax of CTU 3             2          0
First residual beat of CTU 3   10         0
All idle cycles                114        88
First to last beat             20,385     20,359
Over the allowance             26         0
============================== ========== ==========

Both revisions were synthesized, floorplanned and placed with the flow of
this commit, which gives the figures below. The head gains 21 flip-flops for
context bins 5 to 7, and synthesis keeps 7 more output bits of the level
unit. The starting utilization stays within the floorplan check's 0.5% of
51%::

    core 270.972 x 132.840 um, cells 7217 um2 after scan, utilization 51.3 %, channels 8.69 um

======================================== ========== ==========
Figure                                   Base       Fix
======================================== ========== ==========
Cells after synthesis                    45,568     45,893
Flip-flops                               9,354      9,382
Cell area after synthesis, um2           6,488.9    6,532.6
Cell area after scan replacement, um2    7,171      7,217
Starting utilization                     51.0%      51.3%
Placed setup WNS at SS, ps               +66.3      +55.8
======================================== ========== ==========

The worst placed path of the fix runs in the context file's initialization
(``scale_offset`` to ``bulk_state``), as paths of that kind did before. The
new head registers have 130 ps of slack at placement. All twelve runs of
``design.json`` pass on the fix.

4. Not checked
==============

The restore still takes 45 idle cycles, one more than section 4.1 of the
interface specification allows for one hold. The run passes because the save
takes 43 and the check adds the holds, so it has no cycle to spare. The
cause lies in the context file: an operation returns to idle one cycle after
its last bulk write, the next beat then spends a cycle in decode and one in
the update, and the restore has two stages more than the save (the macro
read and its register). It is not changed here.

The floorplan check of the fix's detail-placed design fails on one fault,
while that of its global placement, which CI runs, passes::

    FAULT chain 15: after u_cu_sequencer.slice_address[1]$_DFFE_PP_ the chain forks or stops

Timing repair placed a ``CKINVDCx20`` inverter between the last flop of
chain 15 and the buffer of ``scan_out[15]``, and the check traces chains
only through cells whose names begin with BUF, HB or INV. A copy of the
check that also passes ``CKINVDC`` cells finds all 16 chains whole, of 586
to 587 flops. The base placed with the same flow has no such inverter on a
chain. The check is not changed here.

The check is applied to the workload run alone, with the coder always ready.
Folding takes the workload's boundary syntax. Where more CU syntax comes
before a CTU's first residual block than two chunks hold, as with SAO
parameters of three components or a CU with motion vector differences, the
walk can still stop before the first request and the boundary idles. The
sequencer also walks one element a cycle, so a run of elements of one
context-coded bin each cannot fill a beat every cycle. No run of the list
measures such a stream. The idle cycles were read with a copy of the bench
that reads internal signals, which the committed bench does not.
