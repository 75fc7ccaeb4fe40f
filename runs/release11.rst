.. ----------------------------------------------------------------------------
.. release11.rst
.. Record and release sign-off runs of release 1.1
.. ----------------------------------------------------------------------------

=================================================================
Runs record_base_11, record_final_11 and the release 1.1 runs
=================================================================

Release 1.1 changed the RTL of both revisions (run
``throughput_release11``), so both layouts and their figures moved. Each
revision was first signed off with ``--record`` in the working checkout, the
base at commit 20e9fbb and the final, after six listed hold buffers, at
commit afa64f0::

   make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12
   make signoff REVISION=final SIGNOFF_FLAGS=--record SIGNOFF_CORES=12

and the figures were committed in ``runs/signoff.csv``. Both revisions were
then signed off for the release from a clean clone of commit d1d0e72, with an
empty build folder, one command each and the base first::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12
   make signoff REVISION=final SIGNOFF_FLAGS=--release SIGNOFF_CORES=12

1. Record runs
==============

The base run took 43 minutes and passed::

   SIGNOFF PASS binarizer-base: 30 passed; not applicable: frozen, antenna, levels, record

with every own check after it passing: four-state reset, scan flush of the
16 chains, SLVT share, the floorplan check at 53.45%, the release floorplan
check against release 1.0 and the manifest. The final revision's first
record run found hold at FF missed on three endpoints, where the flow's own
two-corner session had read them as met::

   FAIL  slack        34 of 36 items passed, 503 s
         fail hold/func/FF: -0.001991 ns (at least 0), u_tile_store.gen_stage[0].data[78]$_DFF_P_/QN to u_tile_store.u_bank0_ram1.u_macro/wd_in[78]; 3 of 24628 endpoints miss, by 0.003319 ns in all

The run was stopped. Buffers were listed before the two tile-store macro
inputs and the record input that missed, and before the two record inputs
within 2.2 ps of them (``eco/final_hold.txt``), and the listed-edit stage
placed and routed them on the routed database with no router violation. A
sign-off run of the slack check alone then passed at setup +28.9 ps and hold
+2.9 ps, and the second record run passed::

   SIGNOFF PASS binarizer-final: 31 passed; not applicable: antenna, levels, record

The figures that moved are given below.

==================================== ============ ============ ============ ============
Figure                               Base 1.0     Base 1.1     Final 1.0    Final 1.1
==================================== ============ ============ ============ ============
Bench cycles                         21,131       79,599       88,807       76,502
Cells after synthesis                45,893       46,629       49,273       48,643
Cells placed                         57,291       58,743       59,941       61,283
Cell area                            8,203 um2    8,625 um2    8,584 um2    8,966 um2
Wire length                          609,809 um   634,398 um   639,393 um   636,640 um
Timed endpoints                      45,194       48,414       46,164       49,380
Setup slack, every corner            +51.3 ps     +31.2 ps     +57.5 ps     +28.9 ps
Hold slack, every corner             +8.7 ps      +5.4 ps      +10.0 ps     +2.9 ps
Clock skew, SS                       36.6 ps      53.9 ps      29.8 ps      32.4 ps
Port-register offset, SS             18.7 ps      21.6 ps      15.7 ps      6.6 ps
Static drop, worst rail              1.65%        1.65%        1.58%        1.64%
Power, workload, TT                  97.4 mW      97.8 mW      97.4 mW      98.6 mW
Power, macros at spec. figures       51.4 mW      51.9 mW      51.5 mW      52.7 mW
Coverage, lines and branches         99.9%, 99.6% 99.9%, 99.6% 99.9%, 99.6% 99.9%, 99.6%
Mutants caught, all and control      100%, 100%   100%, 100%   100%, 100%   100%, 100%
==================================== ============ ============ ============ ============

The base revision's bench cycles now include the 4x4 phase, and its power is
taken over the whole run of both phases. Power and drop rest on the kit's
typical-only SRAM views and the specification's macro powers, so they are
estimates.

2. Paths, hold buffers and power
================================

``make record-tables`` wrote the tables of each record run, timed by
OpenSTA on the run's netlist, parasitics and constraints. Its first run on
the base stopped with ``Error: port objects do not have a is_port
property``: a hold buffer of the new layout drives an output port, which
the timer returns as a port object without that property.
``flow/record_paths.tcl`` now finds a port by looking its name up, both for
a buffer's loads and for a path's startpoint, and the tables equal the
sign-off's worst slacks.

The five worst setup paths of the base revision at SS are in the level
unit's remainder coding stage (+31.2 to +36.8 ps), and the merge's former
loop follows at +39.4 ps. Its five worst hold paths at FF are port inputs
into the tile store and the record store (+5.4 to +8.1 ps).

The base revision holds 5,583 hold buffers (4,827 in release 1.0), 454 um2
and 0.10 mW, 2,799 of them on scan inputs and 1,249 on the tile-store write
data. With every macro at the specification's figure the base draws 51.94
mW: 9.94 mW of standard cells and 42.0 mW of macros.

The final revision's five worst setup paths at SS are in the level unit,
from its chunk stage into the bin buffer (+28.9 to +31.9 ps), the context
file's initialization scale follows at +35.2 ps and the merge's loop at
+56.2 ps. Its worst hold path at FF is +2.9 ps. It holds 4,958 hold buffers
(4,408 in release 1.0), 407 um2 and 0.07 mW, six of them from the listed
edits, and draws 52.73 mW with every macro at the specification's figure:
10.73 mW of standard cells and 42.0 mW of macros. The generated tables of
both revisions, with the worst path into each unit and each of the
specification's tight spots, are in ``runs/record_tables_11.rst``.

3. Release runs
===============

The clone lay beside the lock of the specification's limits, so that the
lock check compared it. A first start from a clone in another folder was
stopped ten minutes in, because the lock check found no lock there and
answered not applicable. The base run took 47 minutes (22:02 to 22:50 UTC)
and the final run 58 minutes (22:52 to 23:50 UTC) on 12 jobs. The sign-off
command ended as below::

   SIGNOFF PASS binarizer-base: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS binarizer-final: 32 passed; not applicable: antenna, levels

Every own check after the sign-off command passed in both runs: four-state
reset on the RTL and on the synthesized, placed and routed netlists, scan
flush of all 16 chains, the SLVT share, the floorplan check (53.45% and
55.24%), the base's release floorplan check against release 1.0, the final's
frozen floorplan against the base, and the release manifests::

   release floorplan check: PASS (0 faults)
   MANIFEST PASS: 5 files equal to views/base/manifest.sha256
   MANIFEST PASS: 5 files equal to views/final/manifest.sha256

The record check found every figure of each run within 2% of
``runs/signoff.csv`` (19 of 19 items in the base, 19 of 19 in the final), and
every figure equals that of the record run, so the flow repeated both
layouts from a clean checkout. The faults check saw 4 of 4 planted faults
caught in the base and 7 of 7 in the final, the stale second bin and the late
snapshot among them, and the release-only frozen pin-order fault in the
final.

4. Open
=======

The base revision's clock skew rose from 36.6 to 53.9 ps with its tree
settings unchanged, and the final's from 29.8 to 32.4 ps, so both stand over
the tree's own target of 30 ps. Setup slack fell from +51.3 to +31.2 ps in
the base and from +57.5 to +28.9 ps in the final, the worst paths moving to
the level unit, and the final's hold slack at FF is +2.9 ps after the listed
buffers. All are listed in the README's open items.
