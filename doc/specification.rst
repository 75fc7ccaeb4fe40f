.. ----------------------------------------------------------------------------
.. specification.rst
.. Binarizer block specification
.. ----------------------------------------------------------------------------

==================================================
HEVC syntax binarizer and context modeler
==================================================

1. Design
=========

The binarizer is the syntax binarizer and context modeler of an 8K HEVC
encoder. It reads quantized coefficients and CU and TU records from the
quantizer, walks every transform block in scan order, derives the context of
each context-coded bin, updates the probability states and hands the bins
with their states to the arithmetic coder. It is built in ASAP7 for 900 MHz
and is placed twice on the chip, each copy coding alternate tiles of an 8K60
stream. The syntax, binarization and context selection are those of ITU-T
H.265, High efficiency video coding (sections 7.3, 9.3.3 and 9.3.4). Ports,
record and beat formats, ordering rules and reset timing are given in the
interface specification (``doc/interface.rst``). The context numbering is in
``doc/contexts.rst``.

The block is one flat level, ``binarizer``. It has two modes, ``func`` with
``core_clk`` at 1.111 ns and ``shift`` with ``scan_clk`` at 10 ns, both on
port ``clk``. The revision, ``base`` or ``final``, is chosen in the sign-off
configuration. ``REMAINDER_LANES`` on ``binarizer`` sets the number of Rice
remainder lanes (2 to 6, section 8).

2. Units and pipeline
=====================

Data moves through nine units. The CU sequencer is the master: it walks the
CTU's records in bitstream order, emits its own bins, and for each coded
transform block sends a residual request to the scan reader and leaves a
placeholder in its bin stream. The merge takes the residual bins of each
request at its placeholder. Context indexes are fixed before the merge,
because no context increment depends on a probability state, so the context
file sits after the merge and sees bins in bitstream order.

The units, their functions and their planning estimates of cells after
synthesis are listed below.

==================== ======================================================= ======
Unit                 Function                                                Cells
==================== ======================================================= ======
tile_store           coefficient port, write staging, two banks of six        6,500
                     64x256 macros, read muxing, per-group nonzero flags
record_store         record port, two banks of two 256x64 macros, reader      1,500
cu_sequencer         configuration, SAO, CU, PU, MVD, transform tree, CBF,    8,000
                     QP delta, end of slice and subset, residual requests,
                     128x64 line store
scan_reader          block walk in reverse diagonal, horizontal or vertical   3,000
                     group order, coded-subblock map, scan permutation
significance_unit    block header (transform_skip_flag, last position),       4,500
                     coded_sub_block_flag and sig_coeff_flag of a group a
                     cycle
level_unit           greater-than-1 and greater-than-2 context sets, signs    9,000
                     with sign hiding, REMAINDER_LANES Rice lanes
bin_merge            in-order merge of CU and residual bins into beats        4,500
context_file         live states, initialization, two-bin                    8,000
                     read-modify-write, 64x28 wavefront snapshot
bin_output           two-entry skid register to the coder                       500
shared               reset synchronizer and tree, clock-gate and SRAM         1,500
                     wrappers
==================== ======================================================= ======

Release 1.2 synthesizes to 41,369 cells in the base revision and 44,379 in the
final revision, about 12% under the planning estimates of 47,000 and 51,000,
from higher synthesis effort and registers held inverted where the kit's
flip-flops would need an inverter a bit (run ``area_release12``).

2.1 Unit interfaces
-------------------

Units are joined by valid/ready interfaces with the types of
``rtl/binarizer_pkg.sv``. Valid and data come from registers or depend only
on the sender's registers. Ready may be combinational but never depends on
the same interface's valid. Every unit takes ``clk`` and an active-high
synchronous reset ``rst`` from its own register of the reset tree, and units
with macros or clock gates take ``scan_en``.

================================ =================== =========================
Interface                        Type                From, to
================================ =================== =========================
request_valid, _ready, request   residual_request_t  cu_sequencer, scan_reader
cu_chunk_valid, _ready, _chunk   chunk_t             cu_sequencer, bin_merge
item_valid, _ready, item         sig_item_t          significance_unit,
                                                     level_unit
residual_chunk_valid, _ready,    chunk_t             level_unit, bin_merge
_chunk
beat_valid, _ready, beat         beat_t              bin_merge, context_file
coder_valid, _ready, coder_beat  coder_beat_t        context_file, bin_output
================================ =================== =========================

The tile store, scan reader and significance unit share their own
interfaces, as do the record store and the CU sequencer.

2.2 Bin streams
---------------

Both bin streams carry chunks of up to sixteen bins, bin 0 first, and the
tokens below. Every bin carries whether it is context-coded or a terminate
bin, its value, and for context-coded bins the flat context index.

=================== ========== ================================================
Token               Stream     Meaning
=================== ========== ================================================
CHUNK_BINS_KIND     both       count bins
CHUNK_PLACEHOLDER   CU         the next residual block of the residual stream
CHUNK_END_BLOCK     residual   end of one residual block
CHUNK_INIT          CU         initialize every context from init_type and qp
CHUNK_SAVE          CU         save the live states to the snapshot
CHUNK_RESTORE       CU         load the live states from the snapshot
=================== ========== ================================================

Only the order of the bins is fixed. Where one chunk ends and the next
begins depends on timing, and the merge reads no meaning into it.

Residual requests are in the order of the placeholders. Each request covers
one transform block of one component. The sequencer also sends a request
marked ``end_of_ctu`` after the last block of every CTU, so that the scan
reader releases the coefficient bank even for a CTU with no residual.

2.3 Merge and beat packing
--------------------------

The merge moves bins from the CU stream, and from the residual stream between
a placeholder and its end-of-block token, into one queue in bitstream order.
It forms each beat from the head of the queue by the rule of the interface
specification (section 4.1): a beat is closed when the next bin would exceed
two context-coded or terminate bins or sixteen bypass bins, after a terminate
bin of value 1, or at an initialization, save or restore token, which it
passes to the context file as a beat of its own kind. The merge never closes
a beat for lack of input, so the beats do not depend on timing, and their
number is the least for the bin sequence.

The queue is a ring of 96 bins, and a chunk is taken while it holds at most
79. The end-of-block token is taken in the same cycle as the CU stream's
next chunk, and a placeholder in the same cycle as the residual stream's
next chunk, which then uses the write port, so a block boundary costs no
cycle of its own. Both decisions start from registers. The depth covers the
bypass tail of a 4x4 block: its context-coded start fills the queue while
beats take two bins a cycle, and the tail then drains up to sixteen bins a
cycle while the level unit delivers at most sixteen, so the queue must enter
the next block boundary with a few beats in reserve (run
``throughput_release11``).

The CU sequencer hands its chunks over through a FIFO of a head register,
four middle entries and a tail. An element of bins is appended to the tail
where it fits, while the tail cannot move into the head this cycle, and to a
lone head while the merge holds it. The walk therefore runs through a CU's
syntax while the merge still codes the previous block, and issues the CU's
first residual request early enough to cover the 11 cycles that the request
takes through the residual path.

2.4 Context file
----------------

The live states are held in registers, one 7-bit state {pStateIdx, valMps} a
context. A bin beat reads both slots' states, computes the updates of
section 9.3.4.3.2 of the standard, and writes both back in the same cycle.
When both slots use one context, slot 1 reads slot 0's result and only slot
1's result is written. Initialization computes section 9.3.2.2 for four
contexts a cycle. Save and restore move four states a word to and from the
64x28 snapshot macro, state 4w+j in bits 7j+6:7j of word w. The context file
accepts no beat while it initializes, saves or restores, and section 4.1 of
the interface specification gives the cycles that each takes.

2.5 Residual path
-----------------

The residual path handles one 4x4 group a cycle: a store read, the
permutation into scan order, a significance cycle and a level cycle, joined
by valid/ready with small FIFOs. The scan reader reads only groups whose
nonzero flag is set. Zero groups still give their coded_sub_block_flag bin.
The level unit codes up to ``REMAINDER_LANES`` remainders a cycle. Each lane
takes its Rice parameter from the previous lane's level, as section 9.3.3.11
of the standard defines the update. The level unit sends one chunk a cycle,
so a group takes a cycle for each chunk it forwards or sends and for each
window of remainders: a dense group (first level 2, the rest 1) takes about
five cycles, well within the thirteen beats that the merge spends on it. The
first group item of every block has ``first_group`` set and holds a nonzero
level (the level at the last position), and it restarts the greater-than-1
context state.

3. Memories
===========

Each macro sits behind a wrapper (``sram_64x256``, ``sram_256x64``,
``sram_128x64``, ``sram_64x28``) that holds chip enable low in shift mode.
The kit ships no simulation model for these macros, so the project writes its
own (``tb/models``). Every macro is single-ported and has one cycle of read
latency. The stores are listed below.

================ ================= ===== ======================================
Store            Macro             Count Organization
================ ================= ===== ======================================
Tile store       fakeram7_64x256   12    two banks of six; slot s in macro
                                         s / 64, word s mod 64
Record store     fakeram_256x64    4     two banks of two; a bank holds 512
                                         records
Line store       fakeram7_128x64   1     one word per CTU column
Context snapshot fakeram7_64x28    1     four 7-bit states a word
================ ================= ===== ======================================

The writer fills one bank while the reader drains the other, and each store
switches banks at CTU boundaries, so no bank is read and written together.
The nonzero flags (384 a bank) are registers set from the written data and
cleared when the bank is released. Each macro's 64 flags have a clock gate,
open only in reset, on a release of their bank and on a write to their
macro.

The line-store word of a CTU column holds, for the bottom row of the last CTU
coded in that column, the CU depth and cu_skip_flag of each 8x8 position,
with the CTU's row, slice_segment_address and tile_id. The word above is used
for the split and skip contexts, and the left CTU's right column, kept in
registers, likewise, only when that CTU lies in the current slice and tile.

4. In-band configuration
========================

Several slices can be in flight between the record reader and the coder, so
configuration travels with the data. The CU sequencer holds the slice record's
fields for its own syntax and places an initialization token, with the
initType and SliceQpY, in its bin stream. Each residual request carries the
tool enables that the residual units use. A slice therefore never takes the
configuration of another, however many are queued.

5. Wavefront snapshot
=====================

The states are saved after the CTU marked ``wpp_save`` (the second of a CTU
row within its tile) and restored before the CTU marked ``row_start``, when
``entropy_coding_sync_enabled_flag`` is set. A restore takes place only when
the snapshot is valid, else the states are initialized. Reset, every slice
record and every tile start clear the valid flag, so that a restore never
loads states from another slice, tile or an earlier picture. The merge cuts
beats at the save, and the context file holds its input during the save and
the restore
(section 4.1 of the interface specification gives their hold times).

6. Reset, scan and clocks
=========================

``rst_n`` passes through the two-stage ``reset_sync`` wrapper and one
register stage for each unit, whose output is that unit's synchronous reset,
because the kit's scan flip-flops have no reset pin. The three port
handshake registers (``coef_ready``, ``rec_ready`` and ``bin_valid``) also
clear on the wrapper's output, one edge before the unit registers, so that
no port takes a transfer at the edge where the logic behind it is reset.
Reset timing is given in section 7 of the interface specification.

Every flip-flop is on a scan chain. Sixteen chains are stitched by placement,
each from ``scan_in[i]`` to ``scan_out[i]``, of equal length within one flop,
and none ends on a synchronizer's first stage. The kit's scan flip-flop has
only an inverted output, so a chain may invert at every stage, and the flush
check traces the polarity of each chain. Clock gates are
``ICGx*_ASAP7_75t_R`` cells behind the ``clock_gate`` wrapper, with
``scan_en`` on the test enable. ``scan_en`` has its own buffer tree.

The SRAM clock pins are balanced with the channel registers that feed them.
The port registers form one leaf group each edge, so that their arrivals lie
within the port-skew bound.

7. Timing
=========

The clock is 1.111 ns in ``func`` at SS, 0.63 V, 100 C, with 5% on-chip
variation on cells and nets, 10% on the typical-only SRAM views, and
uncertainty of 35 ps for setup and 8 ps for hold. Hold is also met at FF.
``shift`` runs the same port at 100 MHz. The port budgets are those of the
specification's limits: inputs 445 ps (coefficients, records) and 555 ps
(``bin_ready``), outputs 500 ps (``coef_ready``, ``rec_ready``) and 555 ps
(``bin_*``), all from the mean clock arrival at the port registers.

Three loops and one edge set the clock. Their plans are given below.

========================= =====================================================
Path                      Plan
========================= =====================================================
Context read-modify-write one cycle: registered, pre-decoded context indexes
                          select two states; slot 1 selects slot 0's result on
                          a shared context; both write back in the same cycle
Rice chain                REMAINDER_LANES remainders a cycle, each lane's Rice
                          parameter from the previous lane's level
Scan permutation          read data registered in the macro channel, then the
                          bank mux and the permutation into a register
Significance selection    the contexts of sixteen positions from registered
                          position, block size, component and neighbour flags
========================= =====================================================

The cells are mixed from the kit's RVT, LVT and SLVT flavours. SLVT cells
must be at most 35% of the standard cells, counted by instance, with macros,
taps, fill and decap left out and tie cells counted.

Placed timing at SS with scan flops, clock gates, variation and uncertainty
must be within about 5% of the period (worst slack no worse than -55 ps)
before routing starts.

7.1 Supply drop
---------------

The specification allows a static drop of 3% of the supply on each rail,
from the bumps to the supply pins of the cells and macros. The block and the
chip's grid above it are in series, so their drops add, and the 3% is split
between them as given below. The figures are at TT, 0.70 V.

============================ ====== ======= ===============================================
Level                        Share  At TT   Covers
============================ ====== ======= ===============================================
Block                        2.0%   14 mV   from each bump's feed points on the block's M9
                                            straps down through M8, M5 and the rails to
                                            every cell and macro supply pin
Chip grid and bumps          1.0%   7 mV    the bump itself, the redistribution to the M9
                                            straps and any current that other loads draw
                                            through the same bumps
============================ ====== ======= ===============================================

The block is fed at the bump points of ``doc/floorplan.rst`` section 5
(each rail's bumps 50 um apart), so its figure already holds the spreading
from the bumps over its own mesh, and the chip's share holds nothing of the
block's grid. A top that places the bumps elsewhere or at another pitch must
compute the block's drop again with its own points. The block's figure is
the sign-off drop check at the workload's power, in which each macro is
charged its Liberty power and the specification's macro power on top, so it
is pessimistic by the Liberty charge (about 46 mW of the base revision's
97 mW). The sign-off configuration holds the block to its share by a goal
of at most 2% on the drop figure, besides the specification's limit of 3%.

8. Sizing
=========

``REMAINDER_LANES`` was first set from whole-block synthesis of the base RTL
(commit b6404e3 with the flow's synthesis settings at the slow corner) to
come nearest the planned 47,000 cells. Each lane adds about 1,300 cells. The
values tried are given below.

=============== ========= ============== ===========
REMAINDER_LANES Cells     Cell area um2  Flip-flops
=============== ========= ============== ===========
2               41,508    5,929          9,178
4               43,157    6,196          9,221
6               45,854    6,525          9,362
=============== ========= ============== ===========

Releases up to 1.0 used 6 lanes. Release 1.1 uses 4, the planned value,
because the deeper merge queue and the CU sequencer's chunk FIFO add about
520 um2 of synthesized cell area, and both workloads take the same cycles at
four lanes as at six in both revisions (run ``throughput_release11``). The
base then synthesizes to 46,629 cells and 6,776 um2 (release 1.0: 45,893
cells, 6,533 um2). Release 1.2 synthesizes at high effort and holds some
registers inverted (section 9), and the base synthesizes to 41,369 cells and
6,460 um2 (run ``area_release12``).

9. Base RTL freeze
==================

The base RTL is frozen at commit 466c834: the files that ``design.json``
lists, with ``REMAINDER_LANES`` at 6. The outline was fixed from the frozen
netlist at 51% starting utilization and holds for both revisions. Its sizes
are given below (``doc/floorplan.rst`` derives them).

==================== ===================== ==================
Size                 Value                 Note
==================== ===================== ==================
Die                  273.132 x 135.000 um  36,873 um2
Core                 270.972 x 132.840 um  35,996 um2
Starting utilization 51.0%                 frozen netlist
==================== ===================== ==================

A later change of the base RTL needs a reason from a report, a review or a
failing test, and is recorded with it. The changes since the freeze are
listed below.

======= ================================================ =====================
Commit  Change and reason                                Record
======= ================================================ =====================
9ac1fdf The CU sequencer folds syntax elements into the  runs/
        chunk waiting at its head while the merge codes  throughput_sustained
        a residual block, so that no cycle is lost at a
        CTU boundary (the sustained-rate check of the
        workload failed by 26 cycles). Cells 45,893,
        starting utilization 51.3%.
958a821 Release 1.1. The merge takes end-of-block and    runs/
104fbc8 placeholder tokens together with the other       throughput_release11
        stream's next chunk and has a queue of 96 bins,
        and the CU sequencer's chunk FIFO gains four
        middle entries and folds into its tail, so that
        streams of 4x4 blocks keep a beat every cycle
        (the final workload's second phase took 12,299
        cycles more than its bound).
269b9b0 Release 1.1. Four remainder lanes in place of    runs/
        six, to keep the final revision's starting       throughput_release11
        utilization at most 56%. Cells 46,629, starting
        utilization 53.5%.
447c7d6 Release 1.2. The tile store's staging words and  runs/area_release12
        nonzero flags, the scan reader's ring and head
        levels and the level unit's output chunk are
        held inverted, because the kit's flip-flops have
        only an inverted output and each such register
        needed an inverter a bit (the base's starting
        utilization was 53.5% against 51%). Cells
        42,457, starting utilization 51.4%.
96f09d0 Release 1.2. Clock gates on the tile store's     runs/area_release12
        nonzero flags, one for each macro's 64 flags     runs/clock_release12
        (the flags drew 0.83 mW clocked every cycle,
        and the base's power had risen to 98.8 mW).
        Cells 41,369, starting utilization 51.2%.
======= ================================================ =====================

10. Final revision
==================

The final revision adds range-extension residual coding for the
professional product: persistent Rice adaptation, transform-skip contexts
with 180-degree rotation of the residual, and explicit RDPCM flags, as
ITU-T H.265 defines them for its range extensions. Each tool is switched by
its flag in the slice record (bits 9:6, interface specification section
3.2). Release 1.3 adds implicit RDPCM (bit 5, section 10.8). Extended
precision, bypass alignment, CU transquant bypass and cross-component
prediction stay unused, so their flags are 0 in the stream that the block
describes.

10.1 Transform-skip contexts
----------------------------

When transform_skip_context_enabled_flag is set, every sig_coeff_flag of a
block with transform_skip_flag 1 uses one context, sigCtx 42 for luma and 16
for chroma (section 9.3.4.2.5 of the standard), which are flat indexes 153
and 154. Their initValues are 141 and 111 for initType 0 and 140 for both at
initType 1 and 2 (section 9.3.2.2). coded_sub_block_flag and the level flags
are unchanged.

10.2 Rotation
-------------

When transform_skip_rotation_enabled_flag is set, a 4x4 block with
transform_skip_flag 1 in an intra CU is coded rotated by 180 degrees, the
inverse of the rotation of section 8.6.2 of the standard. The level coded at
raster position r of the block (r = x + 4y) is the quantizer's level at
position 15 - r. The rotation applies to luma and chroma blocks alike. The
last position in the TU record is that of the rotated block, that is, of the
levels in the order in which they are coded. The scan reader applies the
rotation ahead of the scan permutation.

10.3 Explicit RDPCM
-------------------

When explicit_rdpcm_enabled_flag is set, a block with transform_skip_flag 1
in an inter CU codes explicit_rdpcm_flag after transform_skip_flag, and
explicit_rdpcm_dir_flag after it when explicit_rdpcm_flag is 1 (section
7.3.8.11 of the standard). The values come from the TU record (bits 8:3).
Each flag has one luma and one chroma context (flat indexes 155 and 156,
157 and 158) with initValue 139 at initType 1 and 2. A block with
explicit_rdpcm_flag 1 has no sign data hiding, so every sign of its groups
is coded. The significance unit sends the flags with the block header.

10.4 Persistent Rice adaptation
-------------------------------

When persistent_rice_adaptation_enabled_flag is set, the level unit keeps
the four class statistics StatCoeff of section 9.3.3.11 of the standard.
The class of a group is sbType = 2 for luma plus 1 for a block with
transform_skip_flag 1, so 0 to 3. The rules are given below.

========================= ====================================================
Step                      Rule
========================= ====================================================
Start of a group          cRiceParam = StatCoeff[sbType] / 4
First remainder of a      StatCoeff[sbType] rises by 1 if the remainder is at
group                     least 3 << (StatCoeff[sbType] / 4), else falls by 1
                          if twice the remainder is below
                          1 << (StatCoeff[sbType] / 4) and StatCoeff is
                          above 0
Each remainder            cRiceParam rises by 1 when the level exceeds
                          3 << cRiceParam, with no upper bound of 4
========================= ====================================================

With levels of at most 32,768 in magnitude, StatCoeff stays within 0 to 56
and cRiceParam within 0 to 14, so the Rice lanes take a 4-bit parameter.
When the flag is clear, cRiceParam starts at 0 in every group and is held to
at most 4, as in the base revision.

The statistics are set to 0 at every initialization of the contexts (slice
start, tile start and a row start without a valid snapshot). They are
copied into a register of the level unit at the point where the contexts
are saved, after the ``wpp_save`` CTU, and loaded from that copy where the
contexts are restored, as sections 9.3.2.4 and 9.3.2.5 of the standard store
and synchronize them with the context variables. The level unit runs ahead of
the context file and sees no bin tokens, so the CU sequencer sends these
events through the residual request queue in bitstream order.

=============== ============================== ===============================
Request marker  Sent                           Level unit action
=============== ============================== ===============================
rice_clear      with every initialization      StatCoeff set to 0
                token, ahead of the next
                block's request
rice_restore    with every restore token,      StatCoeff loaded from the copy
                ahead of the next block's
                request
rice_save       with the end-of-CTU request    copy loaded from StatCoeff
                of a CTU after which the
                contexts are saved
=============== ============================== ===============================

A marker is sent for every CTU at which its event happens, also for a CTU
without residual, so a skipped ``wpp_save`` CTU still saves the statistics
as they stood after the CTU before it. The markers pass through the scan
reader and the significance unit in order with the blocks.

10.5 Contexts, snapshot and throughput
--------------------------------------

The final revision has 159 contexts (``doc/contexts.rst``), so the snapshot
holds 40 words of the 64x28 macro. The beat rules and the throughput goal
are unchanged. The statistics make a group's first Rice parameter depend on
the first remainder of the previous group of its class, a loop of one cycle
in the level unit, which already spends several cycles on a dense group.

10.6 Workload
-------------

The final revision's workload is one run of two phases. The first phase is
the first phase of the base revision's workload, four dense CTUs in two rows
with entropy sync. The second phase follows it in the same run, with the coder
always ready, and is a range-extension stream, so that the power and
activity figures of the final revision come from a stream with the four
tools on. The second phase holds an I picture and then a P picture of
128x128 samples with entropy sync, each of one slice at QP 4 with sign data
hiding,
transform skip and the four range-extension flags set. Each CTU holds one
32x32 CU and 48 CUs of 8x8. The 32x32 CU codes a 32x32 luma block and two
16x16 chroma blocks, in which every group has eight nonzero levels and a
first remainder of 0 to 9 that moves StatCoeff of classes 2 and 0. Its run
of 1,290 to 1,317 beats with two context-coded bins each gives the
throughput window. The 8x8 CUs code four luma and two chroma 4x4 blocks,
all with transform_skip_flag 1 and about four in five levels nonzero, a
few of them up to 200. They are intra NxN CUs in the I picture, so every
block is rotated, and inter CUs of two PUs in the P picture, where about
three quarters of the blocks have explicit_rdpcm_flag 1. The coder is held
until the quantizer has written the first two CTUs of the first phase, as in
the base workload.

The second phase's blocks and their share of its bins are given below (run
``throughput_final``).

========================== ====== ============= =====================
Blocks                     Count  Share of bins Share of context-coded
                                                bins
========================== ====== ============= =====================
All residual blocks        2,328  94.2%         93.1%
transform_skip_flag 1      2,304  82.3%         72.9%
explicit_rdpcm_flag 1      867    31.7%         28.4%
Rotated                    1,152  40.4%         35.4%
========================== ====== ============= =====================

The case's counts file gives the beats, the least beats and the hold cycles
of the first phase and the hold cycles of the second, and the bench checks
each phase against them. Every bin of both phases is checked against the
model, each phase must take exactly its least beat count, and each is held
to the sustained-rate bound of interface section 4.1. The phases of the run
are given below (run ``throughput_release11``).

=============================== ============= ==============
Figure                          First phase   Second phase
=============================== ============= ==============
CTUs                            4             8
Beats, and least beats          20,271        55,015
Cycles allowed for the holds    90            272
Cycles, first to last beat      20,359        55,281
Cycles allowed                  20,361        55,287
=============================== ============= ==============

Release 1.0 waived the bound for the second phase, which took 67,586
cycles, because its merge lost about three cycles at the start of each 4x4
block. Release 1.1 removes those losses (section 2.3), and the waiver is
gone. The throughput goal is taken from the best window of the whole run,
which both phases reach. The power of the final revision is taken over the
second phase, from its first beat to its last, whose times the bench prints
as the figures ``phase2_from_ns`` and ``phase2_to_ns``.

10.7 Implementation
-------------------

The final revision is applied to a copy of the frozen base sources as a
patch (``eco/final.patch``), which changes the RTL, the model and its cases,
the testbench's case list and the test plan. ``make`` applies it under
``build/final/src`` and builds from there. The base RTL, scripts and
database stay as they are, so the base revision can still be rebuilt. The
final netlist is synthesized anew and implemented on the base revision's
floorplan: the same outline, pins, macro placement and power grid, which an
own check compares with the base database. Its sign-off configuration is
the ``final`` revision of ``signoff/binarizer.toml``, with the same limits, a
``[frozen]`` table against the base database, and its own targets: about
51,000 cells and a starting utilization of at most 56%.

10.8 Implicit RDPCM
-------------------

Release 1.3 adds implicit RDPCM to the final revision. When
implicit_rdpcm_enabled_flag is set, a block with transform_skip_flag 1 in an
intra CU whose prediction mode (predModeIntra of its component) is 10 or 26
has no sign data hiding, so every sign of its groups is coded (section
7.3.8.11 of the standard, signHidden). This is the only change that the tool
makes to the bin stream. The residual is summed along rows (mode 10) or
columns (mode 26) in the quantizer's and the decoder's reconstruction, and
the levels that the block codes are the quantizer's levels as before. The
rule is summarized below.

======================================================= ====================
Block                                                   Sign data hiding
======================================================= ====================
Intra CU, transform skip, mode 10 or 26, flag set       off
Intra CU, transform skip, mode 10 or 26, flag clear     as bit 50
Intra CU, another mode or no transform skip             as bit 50
Inter CU, explicit_rdpcm_flag 1                         off (section 10.3)
Inter CU, explicit_rdpcm_flag 0 or not coded            as bit 50
======================================================= ====================

The mode is that of the block's component. Each 4x4 luma block of an NxN CU
has the mode of its own partition. Chroma has the mode that section 8.4.3
of the standard derives for 4:2:0 from intra_chroma_pred_mode and the luma
mode of partition 0, with mode 34 in place of 0, 26, 10 or 1 where the luma
mode equals it. The quantizer supplies one bit a component for an intra CU,
in TU record bits 8, 6 and 4 (interface specification section 3.7), which
for an inter CU stay the explicit_rdpcm_flag bits.

The CU sequencer forms the sign-hiding enable of each residual request. It
holds slice record bit 5 in a register of its own beside the other slice
flags and clears the enable of a request for which the flag, its intra CU
flag, the block's transform_skip_flag and the mode bit are all 1. Every
unit after it already reads that enable per request, so a change of the flag
from one slice to the next takes effect at the first block of the new slice
however many blocks are queued. The change is a patch of its own
(``eco/implicit_rdpcm.patch``), applied after ``eco/final.patch`` to a copy
of the base sources under ``build/final_metal/src``, so that release 1.2's
final function (``eco/final.patch`` alone) can still be built. Its revision
is named ``final_metal`` in ``make`` and in the sign-off configuration,
because it is to be made in metal only from the spare cells of the final
revision's layout.

11. Verification
================

The reference model (``model/``) is bit-exact from the coefficient and record
streams to the beats with their states, and computes the least number of
beats of any bin sequence. The testbench is written from this specification,
drives the block from cases that the model generates (``tests/cases``), and
checks every beat against the model.

The final revision's cases are the base cases with range-extension pictures
appended (``scripts/gen_cases.py --revision final``), so every base picture is
still checked with the four flags at 0. The appended content of each case is
listed below.

============= =================================================================
Case          Appended content
============= =================================================================
random        two pictures whose slices draw the four flags each, rich in
              transform-skip 4x4 blocks of intra and inter CUs, with escapes
random_stall  one picture of the same kind
reset_b       I and B slices with every tool and entropy sync, played after
              each reset
worst_records 64 inter CUs of four transform-skip 4x4 blocks with RDPCM in
              both directions, and 64 intra NxN CUs with rotation
slices        five one-CTU slices of initType 0, 1 and 2, each with its own
              tools, so that the statistics are cleared at every slice
wavefront     persistent Rice across CTU rows with a skipped ``wpp_save``
              CTU, CTUs that move the statistics between a save and its
              restore, slices starting mid-row and a picture of tiles
levels        each StatCoeff class taken to 56 and back to 0, cRiceParam
              rising to 14 within a group, rotated blocks of every scan, and
              a second slice that clears the statistics
============= =================================================================

The all_skip and reset_a cases are unchanged. The workload plays the base
workload's dense phase and then the range-extension stream of section 10.6
in one run, and the bench holds both phases to the sustained-rate bound.

The cases of ``final_metal`` append more for implicit RDPCM (section 10.8),
listed below. Their 8x8 CUs code transform-skip 4x4 blocks, most of them with
levels at both ends of the scan, where sign hiding would hide a sign. Their
intra modes are mostly 10 and 26 and their chroma modes take all five
values, so that mode 34 replaces 10 and 26. In every intra CU of every case,
TU record bits 8, 6 and 4 carry the mode bits, which the final revision
ignores when the flag is clear.

============= =================================================================
Case          Appended content
============= =================================================================
random        a picture of I, P and B slices that draw the five flags, with
              implicit RDPCM set in the first slice alone
worst_records an I slice of intra 8x8 CUs, NxN and 2Nx2N, and a P slice of
              intra CUs and inter CUs of two PUs with explicit RDPCM, both
              with implicit RDPCM
slices        six one-CTU slices of I, P and B with implicit RDPCM set, clear,
              set, set, clear and set, so that the flag changes from one slice
              to the next in both directions
============= =================================================================

A stream that conforms to the standard changes the flag only with a new
sequence parameter set, so the slice-to-slice change is checked on the bench
against the model alone. The base revision's cases and bench do not change.
``make test-base-slice-bit5`` runs the base bench on copies of the base cases
with slice record bit 5 set in every slice record and their beats
unchanged.
The model's tests (``tests/model``) check that each case reaches the
content above, and decode the model's streams with two HEVC decoders
(section 11.1). ``make test-model-final`` runs them on the patched copy. It
leaves out the check of the generated context package and document, because
the copy holds no documents and the patch changes neither these files nor
their generator, and ``make test-model`` makes that check.

11.1 Decoders
-------------

Two decoders read the model's streams, and every decode test runs once with
each of them. CI installs both from Debian packages, and a test fails when
its decoder is missing. The decoders are listed below.

========= ======= ============ ==============================================
Decoder   Version Package      Use in the tests
========= ======= ============ ==============================================
libde265  1.1.3   libde265-0   library called from the test
ffmpeg    7.1.6   ffmpeg       ffmpeg's HEVC decoder, run as a program that
                               writes raw pictures in the format that
                               ffprobe reads from the stream (4:2:0 at 8 or
                               10 bits)
========= ======= ============ ==============================================

Each decoder's pictures are compared only with its own. A base-revision
stream is decoded in four variants, with cabac_init_flag and entropy sync
flipped where that cannot change the pictures, and every variant must give
all pictures, no error or warning, and the same pictures. A final-revision
stream is decoded together with a base-revision stream of the same residual,
and both must decode without a message, to every picture, and to the same
pictures.

Both decoders pass every decode test of both revisions but one. In
test_rotation_in_inter_pictures_chroma, chroma transform-skip blocks are
rotated in P and B pictures that mix intra and inter CUs. ffmpeg decodes
the final stream and its base equivalent to equal pictures, and the test
passes with it. libde265 decodes them to different pictures without a
message, and that case is kept as a strict expected failure, so a libde265
that decodes it as ffmpeg does makes it fail and the mark can be removed.
The same sequence with chroma transform skip cleared
(test_rotation_in_inter_pictures_luma) pass with both decoders.

test_statistics_at_their_top_and_back takes StatCoeff to 56 and cRiceParam
to 14, the highest values that 16-bit levels reach, and both decoders give
no message for it. With libde265 1.0.15,
test_statistics_across_wavefront_rows failed, and it passes with 1.1.3, so
the tests need that version.

Implicit RDPCM is decoded by both decoders, and both pass its tests. In
test_implicit_rdpcm, random I, P and B pictures with implicit and explicit
RDPCM are decoded against their base equivalents, in which each intra
transform-skip block of mode 10 or 26 is summed along rows or columns. In
test_implicit_rdpcm_changes_with_the_sequence, three sequences with the flag
set, clear and set follow one another in one stream, each with its own
parameter sets and IDR picture. The stream writer refuses a flag that
differs between the slices of one sequence.

The two decoders do not give the same pictures for every stream. Decoding
the six random sequences of test_random_sequences with both gave different
chroma samples in three of them (seeds 0 to 2), in pictures of two or three
slices with chroma SAO. The luma samples were equal, and the differences
were gone with chroma SAO off in every slice or with each picture coded as
one slice. Which decoder is right there was not checked.
