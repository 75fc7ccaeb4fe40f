.. ----------------------------------------------------------------------------
.. area_release12.rst
.. Area recovery of release 1.2
.. ----------------------------------------------------------------------------

===================================================
Run area_release12: area recovery of both revisions
===================================================

Release 1.1 took the base revision's starting utilization from 51.3% to
53.45% of the free core, against the specification's 51% for the base in the
outline fixed at base RTL freeze, and the final revision to 55.24% against its
ceiling of 56%. This record follows the area recovery that brings the base
back to 51% with no change of function, unit or macro size. Areas are those
of the synthesized netlists with every flop counted as its scan twin, as the
floorplan check counts them, over a free core of 14,064 um2. Tables of
sections 1 and 4 are written by ``make area-by-unit`` (``scripts/area_by_unit.py``);
release 1.0 is commit 3b81103 and release 1.1 commit d1d0e72.

1. Where the area is
====================

The script gives each named register, clock gate and macro its unit, and each
other cell the unit of the nearest register, gate or port that it drives. An
inverter counts as a flop inverter where a flop's output drives it or it
drives a flop's data pin. The standard-cell area of the three releases by
unit is given below, with the flops of each unit.

====================  =========  ========  =========  ========  =========  ========
Base unit             Flops 1.0  Area 1.0  Flops 1.1  Area 1.1  Flops 1.2  Area 1.2
====================  =========  ========  =========  ========  =========  ========
tile_store                2,622   1,479.3      2,622   1,479.3      2,622   1,384.7
level_unit                1,571   1,786.7      1,431   1,425.7      1,431   1,354.1
context_file              1,698   1,316.9      1,698   1,314.2      1,698   1,310.0
bin_merge                   714     663.7      1,245   1,028.4      1,245   1,020.1
scan_reader               1,390     886.1      1,390     942.2      1,390     873.7
cu_sequencer                552     479.2        940     704.0        940     685.6
significance_unit           430     393.4        430     412.6        430     363.8
record_store                290     148.2        290     147.9        290     147.4
bin_output                  104      55.3        104      55.1        104      53.7
reset and ports              11       7.6         11       7.6         11       7.6
total                     9,382   7,216.5     10,161   7,517.0     10,161   7,200.6
Starting utilization               51.31%               53.45%               51.20%
====================  =========  ========  =========  ========  =========  ========

Release 1.1 added 531 flops to the bin merge (its queue from 48 to 96 slots of
11 bits) and 388 to the CU sequencer (four middle entries of its chunk FIFO,
97 bits each), 365 and 225 um2 with their logic, and took 140 flops and
361 um2 out of the level unit with the change from six remainder lanes to
four. The same table for the final revision follows.

====================  =========  ========  =========  ========  =========  ========
Final unit            Flops 1.0  Area 1.0  Flops 1.1  Area 1.1  Flops 1.2  Area 1.2
====================  =========  ========  =========  ========  =========  ========
tile_store                2,622   1,477.0      2,622   1,478.1      2,622   1,372.7
level_unit                1,631   1,968.5      1,490   1,563.8      1,490   1,503.3
context_file              1,752   1,359.1      1,752   1,355.4      1,752   1,344.2
bin_merge                   714     661.8      1,245   1,025.5      1,245   1,023.8
scan_reader               1,462     975.9      1,462     976.3      1,462   1,008.4
cu_sequencer                572     494.8        960     716.3        960     696.4
significance_unit           435     438.0        435     435.5        435     404.6
record_store                308     156.1        308     156.3        308     155.6
bin_output                  104      55.2        104      55.1        104      53.8
reset and ports              11       7.6         11       7.6         11       7.6
total                     9,611   7,593.9     10,389   7,769.8     10,389   7,570.4
Starting utilization               54.00%               55.24%               53.83%
====================  =========  ========  =========  ========  =========  ========

By cell class, the base revision's area is given below.

===============  =========  ========  =========  ========  =========  ========
Class            Cells 1.0  Area 1.0  Cells 1.1  Area 1.1  Cells 1.2  Area 1.2
===============  =========  ========  =========  ========  =========  ========
flops                9,382   3,420.1     10,161   3,704.2     10,161   3,704.2
flop inverters       4,908     217.2      4,873     215.9      3,197     142.6
other inverters      3,126     139.0      3,005     133.8      2,053      91.7
AO and OA cells     19,495   2,496.9     19,823   2,530.9     18,409   2,448.1
clock gates            230      60.4        282      74.0        294      77.2
buffers                124      23.4        101      20.1         74      14.7
other logic          8,628     859.5      8,384     838.2      7,163     722.2
===============  =========  ========  =========  ========  =========  ========

The scan flops are half the area, and they are the function's own: the
96-slot queue, the four middle entries, the context states and the tile
store's 256-bit words. The leads were judged as follows.

- The kit's flip-flops (DFFHQNx1, and SDFHx1 after the scan swap) have only
  an inverted output, and synthesis keeps each register's stored value equal
  to the source's, which the equivalence and RTL checks pair by name. A
  register that passes a word on unchanged, or drives a port or a macro pin,
  then needs an inverter a bit. Release 1.1's base had 4,873 such inverters
  (215.9 um2): 1,024 on the tile store's write words (the port register to
  the three staging registers, and those to the macro pins), 765 on the
  nonzero flags, 675 around the scan reader's ring and head levels and about
  600 on the level unit's stage registers.
- Registers with a reset are the control registers, the 768 nonzero flags and
  the 64-bit coded-subblock map, and each of them needs its reset. Synthesis
  merges the reset into the logic before each register, and the units'
  reset registers drive 138 cells in the whole base netlist of release 1.1,
  so a reset that is not needed is no lead here.
- The queue slot stores 11 bits: value, context-coded and terminate flags and
  the 8-bit context index. A bypass bin leaves the index unused, but a chunk
  of sixteen context-coded bins (significance flags) can fill any slot, so a
  separate index store needs as many entries, or it stalls the merge, whose
  base 4x4 phase has no cycle to spare.
- The tile store holds the coefficient word three times over: in the port
  register and in the three channel staging registers. Writing the macros
  straight from the port register removes 798 flops and 533 um2, which takes
  the base to 49.4% (49.7% at the synthesis effort of 1.1), below the
  target's tolerance, so it was not taken.
- Synthesis ran at its medium effort, where its high effort builds at medium
  too and keeps the better netlist. Its goal of area gave the same netlist,
  and the kit's small cells (``*xp*``), which the flow bars for their pin
  access, would have taken the base far under the target (section 2).

2. Changes
==========

Each change was synthesized from the same sources and settings, and judged at
synthesis (area, and the estimate's worst slack and total negative slack) and
then at placement and on the routed database with the slow corner, scan, clock
gates, OCV and uncertainty in. Synthesis repeats exactly at its pinned thread
count, so the differences below are those of the change alone, but a small
change of the text also draws the cells anew (about 1% either way), so only
the larger steps are read as gains.

Each row below is one synthesis of the base revision. Estimate is the
synthesis estimate's worst slack and total negative slack, by ideal clocks
and wires by fan-out, before any repair (release 1.1: -171 ps, -97.1 ns).

============================================== ======== ====== ============= ===========================
Base revision, sources and setting             Area     Start  Estimate, ps  Outcome
============================================== ======== ====== ============= ===========================
Release 1.1, medium effort                     7,517.0  53.45% -171 / -97.1k
Release 1.1, goal area                         7,517.0  53.45% -171 / -97.1k no change
Release 1.1, high effort                       7,358.5  52.32% -229 / -101k  kept
Staged write word and read word held           7,404.1  52.65% -307 / -115k
inverted, medium effort
Ring and head levels held inverted as well     7,439.9  52.90% -202 / -60.3k
The three above at high effort                 7,307.7  51.96% -300 / -82.5k the read word's inverters
                                                                             moved to its data pins
Read word true, nonzero flags true, high       7,292.1  51.85% -163 / -89.3k
Read word true, zero flags, high               7,264.5  51.65% -242 / -86.9k kept
Ring levels true, head level inverted          7,278.3  51.75% -177 / -91.2k not kept
Level unit stage registers A, R, C inverted    7,265.9  51.66% -398 / -190k  not kept
CU sequencer middle entries and level unit     7,234.0  51.44% -344 / -202k  head fold path, not kept
output chunk inverted
Level unit output chunk inverted               7,224.7  51.37% -262 / -74.7k kept
Clock gates on the nonzero flags (power)       7,200.6  51.20% -166 / -67.3k kept: release 1.2
Max effort on the 7,264.5 set                  7,255.5  51.59% -269 / -87.9k 4 minutes for 9 um2
Macros written from the port register, on      6,944.7  49.38% -168 / -109k  under the tolerance
the 7,264.5 set
The same on release 1.1's sources, medium      6,983.5  49.66% -312 / -112k  under the tolerance
Kit's small cells (``*xp*``) allowed, on the   6,681.8  47.51% -248 / -229k  under the tolerance, and
7,264.5 set                                                                  barred for pin access
Three middle entries in place of four          -        -      -             bench fails: the pointers
                                                                             wrap at four
============================================== ======== ====== ============= ===========================

The changes kept are these.

1. Synthesis builds at high effort, which also builds at medium and keeps the
   better netlist (``tools/synth.tcl``). It took 159 um2 from the base on
   release 1.1's sources.
2. The tile store's three staging registers hold the coefficient word
   inverted. The port register's inverted output then feeds them, and their
   inverted outputs feed the macro pins, with no inverter in between.
3. The scan reader's ring entries and head register hold the levels inverted.
4. The tile store's nonzero flags are held as zero flags.
5. The level unit's output chunk register holds its chunk inverted.

A sixth change came from the power of the first record run (run
``clock_release12``, section 3): the tile store's nonzero flags, clocked every
cycle, drew 0.83 mW, the most of any register group. Each macro's 64 flags
now have a clock gate, open in reset, on a release of their bank and on a
write to their macro. The twelve gates took the synthesis to 7,200.6 um2.

Together the changes removed 1,676 flop inverters, 952 other inverters and
83 um2 of AO and OA cells from the base. The final revision takes the same
changes through its patch, and stands at 53.83%.

3. The floorplan check holds the target again
=============================================

``flow/settings.mk`` no longer gives the base a ceiling, so the floorplan
check holds the base to 51% within half a point, and the final revision to its
ceiling of 56%. On release 1.1's base floorplan the check now fails::

   utilization 53.45 %, 18 macros, 16 chains of 635 to 636 flops, 1 synchronizer first stages
   FAULT utilization: 53.45 % of the free core at the floorplan, target 51 %
   floorplan check: FAIL (1 faults)

and on the base of this release it passes::

   utilization 51.20 %, 18 macros, 16 chains of 635 to 636 flops, 1 synchronizer first stages
   floorplan check: PASS (0 faults)

4. Planned size
===============

Synthesis now gives 41,369 cells for the base and 44,379 for the final
revision, against the plan's estimates of 47,000 and 51,000. The
specification's unit table keeps its planning estimates and states the
synthesized counts beside them (specification section 2).
