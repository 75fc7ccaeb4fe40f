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

3. Not checked
==============

The check is applied to the workload run alone, with the coder always ready.
The RTL is left as it is, and the bench run ``workload`` fails until the
block gives a beat every cycle across CTU boundaries. The idle cycles were
read with a copy of the bench that reads internal signals, which the
committed bench does not.
