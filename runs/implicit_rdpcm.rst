.. ----------------------------------------------------------------------------
.. implicit_rdpcm.rst
.. Implicit RDPCM in the final revision's function
.. ----------------------------------------------------------------------------

========================================================
Run implicit_rdpcm: implicit RDPCM in the final revision
========================================================

Release 1.3 gives the final revision implicit RDPCM (specification section
10.8). The tool changes one thing in the bin stream: a transform-skip block
of an intra CU whose prediction mode is 10 or 26 has no sign data hiding
when implicit_rdpcm_enabled_flag is set. The change is a patch of its own,
``eco/implicit_rdpcm.patch``, applied after ``eco/final.patch`` under
``build/final_metal/src`` (revision ``final_metal``), so that release 1.2's
final function is still built by ``eco/final.patch`` alone. This record
covers the function only: model, decoders, bench, coverage, mutants and the
planted fault. The layout of the change, a metal-only stage from the spare
cells of the final revision's base layers, is not part of it.

1. RTL change
=============

The change sits in the CU sequencer, where each residual request's
sign-hiding enable is formed, one register stage before the request
register and away from the level unit's Rice chain. Slice record bit 5 is
taken from the record register (``rec``) into a new register beside the
other slice flags, and two terms clear the enable of a luma or chroma
request. The registers and signals that it joins are listed below.

============================= ==================================================
Register or signal            Use
============================= ==================================================
``rec[5]``                    slice record bit 5, loaded in state S_SLICE
``implicit_rdpcm_enabled``    new register, loaded with the other slice flags
``cu_intra``                  register of the CU record, as for explicit RDPCM
``luma_skip``, ``rec[8]``     transform_skip_flag and mode bit of the luma block
``chroma_skip``,              transform_skip_flag of the Cb or Cr block and its
``chroma_rdpcm``              mode bit (``rec[6]`` or ``rec[4]``)
``sign_hiding``               slice register of sign_data_hiding_enabled_flag
``request_q[10]``             the request register's sign_hiding_enabled bit
============================= ==================================================

Synthesis of both copies (``make REVISION=final synth`` and ``make
REVISION=final_metal synth``, three threads, each under the worktree's own
build folder) gave the figures below. The new register is a
``DFFHQNx1_ASAP7_75t_R`` whose load is one OAI22 gate (the hold of its
value outside S_SLICE), and four gates lie between it and the request
register: two OR5 gates that fold the flag into the luma and chroma terms,
and two AO32 gates of the enable's select by state. The rest of the
difference in cell count is the optimizer's own restructuring elsewhere.

===================================== ============ ============ ==========
Figure                                final        final_metal  Change
===================================== ============ ============ ==========
Cells                                 44,361       44,391       +30
Flip-flops                            10,389       10,390       +1
Standard-cell area, um2               6,813.1      6,818.7      +5.6
Gates from the new register to        -            4            4
``request_q[10]``
Gates of the new register's load      -            1            1
===================================== ============ ============ ==========

2. Model, cases and decoders
============================

The model's CU sequencer marks a request ``implicit_rdpcm`` from the slice
flag, the intra CU, transform_skip_flag and the TU record's mode bit, and
its block coder leaves signHidden at 0 for such a block. The quantizer
writes the mode bits of every intra CU from the modes that it chose (each
NxN partition its own, chroma from the derivation of section 8.4.3 with
partition 0's luma mode), and hides no sign in such a block. The stream
writer carries the flag in sps_range_extension and refuses a flag that
differs between the slices of one sequence.

The cases of ``final_metal`` append the pictures of specification section
11 to three cases. Their content is checked by
``test_final_cases_reach_the_range_extension_tools``, which now also asks
for intra luma and chroma transform-skip blocks with implicit RDPCM where
sign hiding would hide a sign, blocks of other modes in which it does,
inter blocks with explicit_rdpcm_flag 1 in slices with the flag set, and a
change of the flag from 0 to 1 and from 1 to 0 between slices that each
hold blocks that the flag decides. The cases grow as given below.

============== ====================== ======================
Case           Beats, final           Beats, final_metal
============== ====================== ======================
random         25,402                 33,543
worst_records  13,456                 19,200
slices         14,827                 23,296
============== ====================== ======================

``make test-model-final_metal`` passed: 292 tests, one strict expected
failure (libde265's chroma rotation in pictures that mix intra and inter
CUs, unchanged) and the deselected check of the generated package.

Both decoders were run on every implicit RDPCM stream: libde265 1.1.3
through its library and ffmpeg 7.1.6's HEVC decoder. Each final stream is
decoded against a base stream of the same residual, in which every intra
transform-skip block of mode 10 or 26 is summed along rows (10) or columns
(26). Both decoders gave equal pictures and no message in every test below,
so libde265 supports the tool as far as these streams reach.

=================================================== ======== ======== ========
Test                                                Streams  libde265 ffmpeg
=================================================== ======== ======== ========
test_implicit_rdpcm (seeds 0 to 2): random I, P, B  3        pass     pass
pictures, implicit and explicit RDPCM, QP 4
test_implicit_rdpcm_changes_with_the_sequence: the  1        pass     pass
flag set, clear and set in three sequences, each
with its own SPS and IDR picture
=================================================== ======== ======== ========

Each check was seen to fail on a spoilt input in a scratch copy of the
patched sources:

- The SPS written with the flag at 0 under streams coded with it set:
  libde265 reported a CTB outside the image area, and ffmpeg's pictures
  differed from the base stream's.
- The base equivalent left unsummed: 8 of the 9 implicit RDPCM decoder
  tests failed (the ninth is the writer's refusal of a change between
  slices).
- Chroma taken from the mode of the block's own partition instead of
  partition 0's: the NxN test and three chroma derivation tests failed. The
  NxN test first gave partition 3 the mode of partition 0 and passed with
  that fault, so partition 3 now has mode 5.

3. Bench, coverage and mutants
==============================

The function sign-off of ``final_metal`` was run by::

   signoff run signoff/binarizer.toml -D revision=final_metal \
     -D design_json=build/final_metal/design.json \
     --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function-final_metal

Every run passed::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        15 of 15 items passed, 97 s
   PASS  coverage     3 of 3 items passed, 101 s
   PASS  mutants      2 of 2 items passed, 320 s
   figures: bench_ctx_mbins_per_s=1800.2 bench_phase2_from_ns=23586 bench_phase2_to_ns=85002 bench_cycles=76502
   SIGNOFF PARTIAL binarizer-final_metal (not signed off): 5 passed

Coverage reached 99.90% of lines (1,939 of 1,941) and 99.62% of branches
(788 of 791). The points not reached are a context file saturation arm
and two record store arms, none of them in the new logic. The mutants
check caught 30 of 30 mutants and 20 of 20 in control logic. The default
draw put no mutant in the new logic, which the planted fault covers
instead. The workload is unchanged, so its throughput
and power window are those of the final revision.

A first run of the same command was stopped during its mutants, because a
``make`` of the copy's model tests rebuilt ``build/final_metal/src`` while
the bench read its cases. The run above started afterwards on a copy whose
RTL and cases were compared equal to those from which the patch was made.

4. Planted faults
=================

``signoff/binarizer-final_metal.toml`` gives the final revision's three RTL
faults on the ``final_metal`` copy and a new one,
``implicit_rdpcm_ignored``, which ties both implicit RDPCM terms of the CU
sequencer to 0, as release 1.2 formed the enable. The faults were run by
``--only faults`` with the same options::

   ERROR faults       4 of 6 items passed, 182 s
     error pins_swapped_placed: the command fails without the fault: make: *** [Makefile:385: check-floorplan] Error 1
     error scan_chain_cut: the command fails without the fault: make: *** [mk/checks.mk:89: check-scan-routed] Error 1

The results are given below.

=================================== ============================================= ========
Fault                               Caught by                                     Result
=================================== ============================================= ========
shared_context_stale_final_metal    bench, ``workload`` first                     caught
snapshot_one_beat_late_final_metal  bench, ``reset`` first                        caught
rice_previous_group_final_metal     bench, ``workload`` first                     caught
implicit_rdpcm_ignored              bench: ``random`` (both runs),                caught
                                    ``worst_records``, ``slices``
pins_swapped_placed                 not run: no placed database of final_metal    error
scan_chain_cut                      not run: no routed netlist of final_metal     error
=================================== ============================================= ========

The new fault shows as a sign bin where the model expects none::

   BENCH FAIL beat 25715 of random: expected 2800b00104e44 (... bypass_count 16 bypass 4e44),
   seen 2800b0010ce44 (...)

The two layout faults of ``signoff/binarizer.toml`` apply to every
revision and read ``build/final_metal/place`` and ``build/final_metal/final``,
which the metal-only stage will write. Until it does, the faults check of
``final_metal`` fails on them, and they are the open item of this check.

5. Base revision with slice record bit 5 set
============================================

The base revision reads slice record bit 5 as reserved and ignores it, so it
codes sign data hiding as bit 50 asks. ``make test-base-slice-bit5`` shows
this without changing the base bench or cases: it copies the base sources
under ``build/base_slice_bit``, flips the bit in every slice record of a
copy of every base case (35 slice records in ten cases), keeps the beats,
and runs the base bench on them by ``signoff run ... --only design,bench``.
With bit 5 every run passed. With ``SLICE_BIT=50`` (sign hiding flipped)
the same target failed, as it must::

   SLICE_BIT=5:   PASS  bench        15 of 15 items passed, 39 s
   SLICE_BIT=50:  FAIL  bench        4 of 15 items passed, 36 s
                  fail run/test=levels: BENCH FAIL beat 23 of levels: expected 200100010b376 (...),
                  seen 2001000103376 (...)

6. Final revision unchanged
===========================

The final revision's copy (``make REVISION=final final-source``) was built
with the changed ``mk/final.mk`` and compared file by file with the copy
of the earlier make fragment: equal. Its function sign-off with the same
options as above passed::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 21 s
   PASS  bench        15 of 15 items passed, 85 s
   PASS  coverage     3 of 3 items passed, 96 s
   PASS  mutants      2 of 2 items passed, 312 s
   SIGNOFF PARTIAL binarizer-final (not signed off): 5 passed

with 99.90% of lines (1,938 of 1,940), 99.62% of branches (788 of 791), 30
of 30 mutants and 20 of 20 in control logic.

7. Review cases
===============

The cases that the plan review of release 1.3 named for this change, and
the test or run that shows each, are listed below.

============================== ============================================================================
Case                           Test or run
============================== ============================================================================
NxN intra CU                   model test
                               test_nxn_luma_blocks_take_their_own_modes_and_chroma_that_of_partition_0
                               (modes 26, 10, 9 and 5, chroma of partition 0); bench run ``worst_records``,
                               whose I slice holds NxN CUs of modes 10 and 26; decoder test
                               test_implicit_rdpcm_changes_with_the_sequence
Chroma mode derivation, mode   model tests test_chroma_mode_derivation (nine cases) and
34 substitution                test_chroma_follows_the_derived_mode (seven cases, two of them giving 34);
                               content check "implicit RDPCM, intra chroma" in ``random``,
                               ``worst_records`` and ``slices``; both decoders
Inter CUs with bits 8, 6 and 4 model test test_inter_cus_keep_bits_8_6_and_4_as_explicit_rdpcm_flags;
set                            content check "explicit_rdpcm_flag 1 beside implicit RDPCM" in
                               ``worst_records`` and ``slices``; bench runs of both
The flag changing between      bench run ``slices`` (with coder stalls), whose slices set, clear, set, set,
slices                         clear and set the flag, and the content checks of both changes; the stream
                               writer's refusal
                               (test_implicit_rdpcm_cannot_change_between_slices_of_one_sequence); the
                               decoders see the flag change only with a new SPS
Base revision with slice bit 5 ``make test-base-slice-bit5`` (section 5); model test
set                            test_base_revision_refuses_the_flag, since the base requires 0
============================== ============================================================================

8. Not checked
==============

- The layout of the change: no metal-only stage, no spare-cell mapping, no
  timing of the new register and gates, no equivalence of a final_metal
  netlist. The two layout faults of the configuration fail for
  ``final_metal`` until its layout exists (section 4).
- The gate count comes from synthesis of the RTL, not from the spare cells
  that the metal-only stage will use. The OR5 and AO32 gates that synthesis
  chose are not among the spare cell types (two-input NAND and NOR,
  inverters, AO/OA, AOI/OAI, buffers, scan flip-flops), so the mapping
  onto spares will take more, smaller gates.
- Mutants were drawn once, with the default seed, and none fell in the new
  logic.
- ``make test-base-slice-bit5`` is not a CI stage.
