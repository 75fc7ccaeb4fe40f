.. ----------------------------------------------------------------------------
.. design_review.rst
.. Review findings on the plan and their coverage
.. ----------------------------------------------------------------------------

=====================
Design review record
=====================

1. Scope
========

The plan was reviewed against the requirements before design work, by
reviewers with no part in it, who worked concrete cases through it. Each
finding below gives the failing case, its severity, the fix, and the test or
run that covers it. Findings R11 to R13 were found while the specification
was written, and R14 onwards in a second reading of the plan. R19 to R22
are the hazards of the merge change of release 1.1, each answered by bench
runs whose cycle counts come from a scratch copy of the testbench that reads
the merge's handshakes (run ``throughput_release11``). R23 to R27 come from
the plan review of release 1.3, R23 and R27 on implicit RDPCM and R24 to R26
on the spare cells and the metal-only stage. The same review found the NxN
CU, the chroma mode derivation, inter CUs with bits 8, 6 and 4 set and a
change of the flag between slices sound, and run ``implicit_rdpcm`` gives
the test of each. R28 to R35 were found while release 1.3 was built.

2. Findings
===========

The findings and their coverage are listed below.

===== ==================================================== ======== =============================================== ===============================================
No.   Failing case                                         Severity Fix                                             Test or run
===== ==================================================== ======== =============================================== ===============================================
R1    A middle group of all ones gives 25 context-coded    high     Beats are any contiguous run of at most two     Bench run ``workload`` (FIGURE
      and 24 bypass bins; no beat can join two groups'              context-coded and sixteen bypass bins, cut      ctx_mbins_per_s, beat count equal to the
      context-coded bins, so it takes 13 beats (1,731 M             greedily (interface 4.1); the model computes    model's least count); run ``levels``
      bins/s); all twos take 14 beats                               the least count; the workload follows the       (all ones, all twos, escapes)
                                                                    two-per-beat rule
R2    A 56% figure cannot hold on a routed database;       high     Both 51% and 56% are starting figures of the    Floorplan check on the frozen base netlist,
      sign-off's utilisation counts macros (about 85%)              synthesized scan netlist over the core less     51.0% (route_first); final revision 53.99%
                                                                    the macros, measured by the project's script    at most 56% (signoff_final_pass)
R3    The base's contexts fill about 39 snapshot words     medium   The context file holds its input during save    Bench run ``wavefront`` (row r+1's first states
      while the next CTU's bins already arrive                      and restore, and the merge cuts beats at a      against the model)
                                                                    save (specification 2.3 and 5)
R4    Slice B starts mid-row; the next row restores        medium   Restore only with a valid snapshot; reset,      Bench run ``wavefront`` (slices at columns 0, 1,
      slice A's states; same at a tile's first row and              slice records and tile starts clear it; the     2 and mid-row, tiles); bench run ``reset``
      after reset                                                   same slice and tile rule for the line store
R5    The level unit updates a Rice counter in CTU 3       medium   Save, restore and clear markers reach the level Final revision's wavefront case (a skipped
      before the context file saves after CTU 2                     unit in the request queue in bitstream order    ``wpp_save`` CTU, statistics moved between a
                                                                    (specification 10.4, R18)                       save and its restore)
R6    With one configuration register, a queued slice      medium   A slice-start token in the bin stream           Bench run ``slices`` (dense CTU, three one-CTU
      takes the next slice's type and QP                            initializes the context file; residual          slices of other type and QP, coder stalled,
                                                                    requests carry their tool enables               sign hiding toggled)
R7    An all-skip CTU writes no group and never closes     medium   The quantizer writes all 384 slots of every     Bench run ``all_skip``
      its coefficient bank                                          CTU; the sequencer sends an end-of-CTU request
R8    One record per PU and transform block overflows      medium   Intra modes in the CU record, at most two PU    Bench run ``worst_records`` (intra and inter
      512 words (577 records)                                       records a CU, chroma in the luma TU record;     CTUs at a slice and a tile start)
                                                                    worst case 453 (interface 3.8)                  (453 records)
R9    Static drop has no margin at the record store        medium   Bumps modelled as strap points under each       Sign-off drop check on the first routed base
                                                                    16 um pad, 50 um apart; straps widened over     (1.65% base, 1.64% final, signoff_base_pass
                                                                    the record store                                and signoff_final_pass)
R10   The north band's channels are about 7 um wide        medium   Most logic in the south band; 256-bit buses     Congestion map of the first global route,
                                                                    over the macros on M5 to M7                     read in run route_first
R11   The intra scan order depends on the intra            medium   The TU record carries scanIdx for luma and      Bench runs ``random`` and ``worst_records``
      prediction mode, which the CU record gives only               chroma, since the quantizer already derives it
      as an MPM index or remainder
R12   The kit's scan flip-flops have no reset pin, so a    low      Both edges of rst_n pass through the two        Bench run ``reset`` (reset timing of interface
      synchronizer with asynchronous assertion cannot be            stages; the internal reset asserts at the       section 7)
      on a chain                                                    third edge after rst_n is sampled low
R13   A beat closed when the merge's input runs dry        medium   The merge closes a beat only on the packing     Every bench run compares beats exactly; run
      makes the beats depend on timing                              rule, a terminate bin of value 1 or a context   ``random_stall`` with back-pressure on every port
                                                                    event
R14   The second CTU of a row ends in merge_idx 0          medium   The merge cuts beats at every save, and         Bench runs ``wavefront`` (a 4x3 picture whose
      (context-coded), then come end_of_slice_segment_flag          terminate bins take slots with bin_ctx_term     saves follow merge_idx in slot 0 and in slot
      0 and the third CTU's split_cu_flag; one beat across          and a position (interface 4 and 4.1)            1, row ends in one beat and across two); model
      them lets the save hold the third CTU's update, and                                                           test decoding that picture with and without
      a single terminate marker cannot carry the two                                                                entropy sync
      terminate bins of a row end
R15   A reset comes when all 384 groups of CTU n are       medium   After any reset both streams restart at the     Bench run ``reset`` (a reset with one CTU's
      written but only half of its records; a restart at            first record and group write of one CTU,        groups written and its records held half way,
      "the first record and group of a CTU" leaves open             beginning with a slice record (interface 7)     at two seeds)
      whether the coefficient stream resumes at CTU n or
      n + 1
R16   A 32x32 inter CU of four 16x16 blocks, only the      medium   The TU record carries cbf_cb and cbf_cr of each Bench runs ``random`` (a picture of such CUs,
      last with Cb levels, codes cbf_cb 1 at its root               node of size 64 to 8, read from the record of   inter and intra, Cb and Cr, 64x64 to 8x8, with
      before the first block, and an 8x8 CU of four 4x4             the first block in the node (interface 3.7)     the ignored flags set at random); model test
      luma blocks codes its chroma flags before the first                                                           decoding such a picture
      one; chroma flags in the luma TU record that
      precedes the chroma blocks come too late
R17   A block that idles for hundreds of cycles at every   medium   The cycles from the first beat to the last are  Bench run ``workload``, which fails on the base
      CTU boundary passes both throughput checks, because           held to the least beat count plus 44 for each   RTL by 26 cycles, 13 idle at each CTU boundary
      the figure takes the best 1,024 cycles and the beat           initialization, save or restore between them    without a save or restore (run
      count leaves idle cycles out                                  (interface 4.1); the workload is four dense     throughput_sustained)
                                                                    CTUs over a row change, a save and a restore
R18   Final revision, wavefronts on: the second CTU of a   high     The CU sequencer sends rice_clear, rice_restore Final revision's bench runs (a wavefront
      row is skipped, so a copy of the Rice statistics              and rice_save markers in the residual request   picture with persistent Rice and a skipped
      taken when the level unit ends that CTU's last                queue, also for CTUs without residual, and the  wpp_save CTU, slices and tiles); model tests
      group is never made; the level unit also runs ahead           level unit clears, saves and restores the       of the markers (specification 10.4 and 11)
      of the context file and sees no slice or row start            statistics from its own register at them
                                                                    (specification 10.4)
R19   Release 1.1: an end-of-block token taken in the      medium   The CU chunk taken with the token is written    Bench runs ``workload``, ``wavefront``,
      same cycle as the CU stream's next chunk meets an             like any CU chunk: a token still waits until    ``reset`` (3 to 6 such cycles each, every beat
      initialization, save or restore token, whose hold             every bin before it has left the queue, and     against the model); fault entries
      must still come after the block's last bin                    stops the CU stream (specification 2.3)         ``shared_context_stale`` and
                                                                                                                    ``snapshot_one_beat_late``
R20   Release 1.1: the chunk taken with an end-of-block    medium   Terminate bins stay in bins 0 and 1 of a CU     Bench runs ``slices``, ``wavefront``,
      token holds end_of_slice_segment_flag or                      chunk and never fold, and the merge ends a      ``random`` (2 to 15 such cycles each)
      end_of_subset_one_bit, so the block's last beat               beat after a terminate bin of value 1, as
      and the terminate bins share one write                        before
R21   Release 1.1: the coder stalls while an end-of-block  medium   The skips depend only on the merge's and the    Bench runs ``slices`` and ``wavefront`` with
      or placeholder token is taken, or the queue is full           producers' registers; a stalled output holds    ``coder_stall``, ``random`` and ``reset`` with
      when one arrives                                              the queue, and a token waits with its chunk     ``stall`` (65 to 2,395 skips during a coder
                                                                    for room                                        stall, 17 to 4,558 with a full queue)
R22   Release 1.1: a reset comes while the merge is in a   medium   Reset clears the merge's mode, token and        Bench run ``reset`` (4 resets with the merge or
      block, its queue holds bins or the CU sequencer's             pointers and the FIFO's counts; the streams     the FIFO busy, at two seeds)
      middle chunks are full                                        restart at a CTU (interface 7)
R23   Release 1.3: the mode-10-or-26 bits of an intra CU   high     For an intra CU, TU record bits 8, 6 and 4,     Model tests of NxN blocks and of the chroma
      in the TU record's reserved bits 2:0, which nothing           already registered for explicit_rdpcm_flag and  derivation with mode 34; bench runs
      reads, so synthesis drops them at the record macros'          ignored for intra CUs, carry the bits, and      ``worst_records`` and ``random`` of
      read pins and a metal-only change would need about            slice record bit 5 is taken from the record     ``final_metal``; fault
      13 flip-flops and 40 gates to revive them                     register into one new register (interface 3.7,  ``implicit_rdpcm_ignored`` (run
                                                                    specification 10.8)                             ``implicit_rdpcm``)
R24   Release 1.3: a metal-only stage cannot add hold      high     The flow extracts its routed databases as       Run ``extraction_release13`` (SPEF equal to
      buffers, and the flow's extraction differed from              sign-off does (OpenROAD, the platform's via     sign-off's; macro inputs within 0.86 ps); hold
      sign-off's by up to 5.5 ps at the macro inputs                resistances), so that the ECO stage's 6 ps      of the base layers +6.25 ps and after the
      against a 6 ps repair margin                                  margin stands over a known difference           change +6.26 ps in the flow (``metal_release13``)
R25   Release 1.3: unclocked spare flip-flops fail the     high     Spare flip-flops are scan flip-flops clocked    Run ``spares_base`` (clocks, constrained and
      constrained check, and a scan flip-flop left off a            from the tree and stitched into the chains;     structure pass with no entry for the spares);
      chain fails the floorplan check                               their clock power is budgeted                   floorplan check of the chains; scan flush of
                                                                                                                    the routed netlists
R26   Release 1.3: placing spares moves every cell, so no  medium   Bars as margins: setup +50 ps, hold +3 ps,      Run ``spares_base``: setup +90.1 ps, hold
      figure of release 1.2 can be promised                         drop 1.6%, power release 1.2's plus the         +11.0 ps, drop 1.47%; power 97.49 mW against
                                                                    spares' own, with release 1.2's figures beside  97.15 mW, not met (``spares_release13``)
R27   Release 1.3: implicit_rdpcm_enabled_flag is a        medium   Decoder streams change the flag only with a new Bench run ``slices`` of ``final_metal`` (flag
      sequence-level flag, so no conforming decoder                 sequence parameter set and IDR picture; the     set, clear, set, set, clear, set); decoder test
      accepts it changing between slices of one sequence            stream writer refuses a flag that differs       test_implicit_rdpcm_changes_with_the_sequence
                                                                    between the slices of one sequence; the bench   (run ``implicit_rdpcm``)
                                                                    checks a change from one slice to the next
R28   Release 1.3: the base revision receives a slice      low      The base revision reads bit 5 as reserved and   ``make test-base-slice-bit5``: the base bench
      record with bit 5 set                                         ignores it (interface 3.2)                      passes on its cases with bit 5 set in every
                                                                                                                    slice record and fails with bit 50
R29   Release 1.3: a spare flip-flop has no reset, and     medium   Its D input is tied low, so it holds 0 after    Four-state reset check of the routed netlists;
      one that becomes a register of the change starts              the first clock edge; the register that the     scan flush of the routed netlists with the
      from an unknown value                                         change builds from it is loaded from a slice    spares in the chains; bench runs of
                                                                    record before any residual request uses it,     ``final_metal``
                                                                    as in the RTL, which does not reset it either
R30   Release 1.3: the change's first mapping took its     high     The terms are built from register outputs and   Run ``metal_release13``: setup +54.55 ps before
      bits after the request register's late load                   the early state decodes, gate only the          and after the change; first mappings -966 ps
      enable and spares 150 um apart, and missed setup              sign-hiding input of the load gate, and each    and -249 ps
      by 966 ps                                                     gate takes the spare nearest its drivers and
                                                                    loads
R31   Release 1.3: the router moves the wiring of nets     low      None yet; the moved nets are listed and the     Run ``metal_release13``: 34 nets routed again
      next to the spares that the change did not touch              masks that the change makes again are given     by the stage, 2 more moved, M1 to M7 and V1 to
                                                                                                                    V6 changed
R32   Release 1.3: the new placement changed the clock     medium   None yet                                        Run ``spares_base``: 710 gate copies against
      tree, and the base revision's power rose by more                                                              593, power 97.49 mW against the 97.15 mW bar
      than the spares' own
R33   Release 1.3: the change's record bits come from a    medium   Spare buffers beside the record register drive  Whole sign-off run of ``final_metal``: slew
      register 100 um away, whose output broke the slew             the four record bits to the change              0.368 ns at SS before the buffers; the flow's
      limit at SS                                                                                                   report 0 violations after
R34   Release 1.3: from an empty build folder, the         medium   ``make signoff`` builds that netlist before the Run ``record_final_metal_13``: the first try
      metal-only revision's sign-off found no                       sign-off command for that revision              ended with an equivalence error on the missing
      synthesized netlist, which only its equivalence                                                               file; the run after the change and
      check reads                                                                                                   ``release_final_metal_13`` passed
R35   Release 1.3: the final base layers took 6,606 hold   medium   None yet; the counts by cause and by stage are  Run ``release_final_13`` and
      buffers against 5,229 in release 1.2, most of the             recorded                                        ``runs/record_tables_13.rst``
      rise on scan and register inputs in the ECO
      stage's repair
R36   Release 1.4: the port handshake registers cleared on high     coef_ready, rec_ready and bin_valid also clear  Bench runs reset and reset with seed 4: failed
      their unit's reset register, so each port could take          on the reset synchronizer's output, one edge    at edge 4 before the fix (runs
      a transfer at the fourth edge after rst_n was                 ahead of the unit registers; release timing is  reset_before_base and
      sampled low, one edge after the internal reset took           unchanged (interface 7)                         reset_before_final_metal), pass after
      effect
R37   Release 1.4: a new run of the flow renumbers the     medium   Each net is found again by its function in the  Run metal_first_14: -258.9 ps; run
      nets that the metal-only change names, and the first          routed netlist; the decodes are taken at their  record_final_metal_14: equivalence and frozen
      mapping on the new base layers took the Cb and Cr             drivers beside the request logic                pass, 0 cells added or moved, 37 nets rerouted
      decodes at weak repeaters 165 um away and missed
      setup by 258.9 ps
===== ==================================================== ======== =============================================== ===============================================
