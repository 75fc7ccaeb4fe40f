.. ----------------------------------------------------------------------------
.. throughput_release11.rst
.. A beat every cycle on streams of 4x4 blocks
.. ----------------------------------------------------------------------------

==================================================
Run throughput_release11: streams of 4x4 blocks
==================================================

Release 1.0 kept the sustained-rate bound only on dense 32x32 blocks. The
range-extension phase of the final workload took 67,586 cycles against the
55,287 that its least beats and holds allow (run ``throughput_final``), and
the base RTL lost the same cycles on the same CTUs. This run record follows
the change that removes those losses in both revisions (specification
sections 2.3, 8 and 9). The figures come from the simulator on the RTL of
commit 269b9b0 and its final revision, and on the RTL of release 1.0 (commit
3b81103) with the same testbench and cases.

1. Cause
========

A handshake trace of the merge on the final workload's second phase showed
three separate losses.

1. The end-of-block chunk and the placeholder each took a merge cycle with no
   bins, and the CU bins between two blocks (``cbf_luma`` alone in an intra
   NxN CU) took a third. The queue, which held about one beat in reserve at
   the end of a 4x4 block's bypass tail, ran empty.
2. Once those cycles were removed, the residual path ran dry at the start of
   each CU. The CU sequencer's walk was held by its two-entry chunk FIFO and
   issued a CU's first residual request only after the merge had taken most
   of its syntax, and the request then needs 11 cycles through the scan
   reader, the significance unit and the level unit. Its trace at a CU
   boundary reads (cycle, merge output, queued bins, chunks taken)::

       60098 beat 0 queued  3 CU chunk 1
       60099 beat 1 queued  2 residual request
       60101 beat 0 queued  2
       ...
       60110 beat 0 queued  2 residual chunk 9

3. With both removed, a 48-slot queue still ran short at block boundaries.
   The context-coded start of a 4x4 block fills the queue while beats take
   two bins a cycle, and the bypass tail then drains sixteen bins a cycle,
   as fast as the level unit delivers them, so the queue enters the next
   boundary with fewer than twenty bins.

2. Change
=========

The merge takes an end-of-block chunk together with the CU stream's next
chunk, and a placeholder together with the residual stream's next chunk, so
that a block boundary costs no cycle of its own. Its queue grew from 48 to 96
slots and takes a chunk while it holds at most 79 bins. The CU sequencer's
chunk FIFO gained four middle entries, and elements fold into its tail while
the tail cannot move into the head, so the walk runs through the next CU's
syntax while the merge codes a block. Queues of 64 and 80 slots were tried
first, all with six remainder lanes. The counts of both revisions' second
phases are given below.

============================ ============ ============ ============ ============
Queue slots, middle chunks   Base cycles  Base over    Final cycles Final over
============================ ============ ============ ============ ============
64, FIFO unchanged           -            -            61,237       5,950
64, 4                        59,362       984          56,035       748
80, 2                        58,881       503          55,771       484
96, 2                        58,517       139          55,409       122
80, 4                        58,380       2            55,283       0
96, 4                        58,378       0            55,281       0
============================ ============ ============ ============ ============

The change adds about 520 um2 of synthesized cell area, which would have
taken the final revision's starting utilization to about 58%. The level unit
therefore went from six Rice remainder lanes to four, the planned value: the
four runs of the two workloads take the same cycles at four lanes as at six
(specification section 8).

3. Results
==========

Every run of the bench passes in both revisions. The workload run of the
base revision gives::

    workload phase 1: first beat at cycle 773, last at cycle 21131, 20359 cycles; least beats 20271, holds of at most 88 cycles, 20359 cycles allowed
    workload phase 2: first beat at cycle 21222 (23585.974 ns), last at cycle 79599 (88442.821 ns), 58378 cycles; least beats 58112, holds of at most 266 cycles, 58378 cycles allowed
    BENCH PASS

and that of the final revision::

    workload phase 1: first beat at cycle 773, last at cycle 21131, 20359 cycles; least beats 20271, holds of at most 90 cycles, 20361 cycles allowed
    workload phase 2: first beat at cycle 21222 (23585.974 ns), last at cycle 76502 (85002.054 ns), 55281 cycles; least beats 55015, holds of at most 272 cycles, 55287 cycles allowed
    BENCH PASS

The cycles of each phase against its bound are given below, before and
after the change.

================= ======== ============ ============ ============ ============
Revision, phase   Allowed  Release 1.0  Over         This change  Over
================= ======== ============ ============ ============ ============
Base, phase 1     20,359   20,359       none         20,359       none
Base, phase 2     58,378   74,441       16,063       58,378       none
Final, phase 1    20,361   20,359       none         20,359       none
Final, phase 2    55,287   67,586       12,299       55,281       none
================= ======== ============ ============ ============ ============

A scratch copy of the testbench that reads the merge's handshakes sorted the
second phases' cycles without a beat at the merge output. A block's first
cycles are the five cycles from the one in which the merge takes its
placeholder. The committed testbench reads no internal signal.

============================ ============ ============ ============ ============
Place                        Base, 1.0    Base, now    Final, 1.0   Final, now
============================ ============ ============ ============ ============
First cycles of a block      8,782        0            6,705        0
Later in a block             4,177        2            3,168        2
CU stream                    3,109        3            2,437        3
Context file holds           261          261          261          261
============================ ============ ============ ============ ============

The five cycles left in each revision lie next to an initialization, save or
restore token, where the queue empties before the token leaves and fills
again after the hold. The hold bound of interface section 4.1 covers them:
the holds and these cycles take 266 cycles, against 266 allowed in the base
and 272 in the final. The sort of release 1.0 differs slightly from that of
run ``throughput_final``, which counted context file holds at the coder port.

4. Timing at placement
======================

The base revision was placed with the change (``make place``, commit
269b9b0) and read at SS in ``func`` with the flow's placement report, which
takes the scan-stitched netlist, the clock gates and the constraints' OCV
derate and uncertainty with ideal clocks. The merge's former loop is now
the worst path, level with the context file's initialization scale::

    mode          func
    setup_wns_ps  69.05
    setup_tns_ps  0.0
    utilization   0.5673

    Startpoint: u_bin_merge.read_pointer[0]$_DFFE_PP_
    Endpoint: u_bin_merge.pick_slot_valid[0]$_DFFE_PP_          69.1   slack (MET)
    Startpoint: u_context_file.scale_offset[20]$_DFFE_PP_
    Endpoint: u_context_file.bulk_state[19]$_DFFE_PP_           70.2   slack (MET)

The ring's pointers grew from six to seven bits, which adds one rotator
stage to the loop. The six-lane base of run ``lanes6_placement`` placed at a
worst slack of 71.65 ps, so the change costs about 3 ps there and keeps the
margin.

5. Checks of the change
=======================

The second phase's bound is new in the base revision and was waived in the
final. On the RTL of release 1.0 with the new testbench and cases, the bench
fails each::

    base:  BENCH FAIL workload phase 2 took 74441 cycles from its first beat to its last, 16063 more than the least beats and holds allow
    final: BENCH FAIL workload phase 2 took 67586 cycles from its first beat to its last, 12299 more than the least beats and holds allow

The scratch copy of the testbench also counted the merge's new edges in the
base revision's bench runs, all of which passed with every beat checked. The
counts are given below.

==================================== ========== ======== ========= ========
Event                                workload   slices   wavefront reset
                                                coder    seed 3,   seed 4,
                                                stall    coder     stall
                                                         stall
==================================== ========== ======== ========= ========
End-of-block with CU bins            2,052      202      384       894
End-of-block with a placeholder      1,056      108      131       549
End-of-block with terminate bins     9          5        15        13
End-of-block with a token            3          0        4         6
Placeholder with a residual chunk    2,062      185      293       808
Skip during a coder stall            0          845      2,395     1,918
Skip while the queue is full         4,403      2,311    4,142     4,558
Reset with the merge or FIFO busy    0          0        0         4
==================================== ========== ======== ========= ========

6. Open
=======

The bound is met exactly in the base revision's second phase, with no cycle
to spare. Streams other than the two workloads are not held to it: CU syntax
whose elements carry fewer than two context-coded bins each, and long runs of
such syntax between residual blocks, can still leave cycles without a beat
(interface section 4.1).
