.. ----------------------------------------------------------------------------
.. reset_release14.rst
.. Port registers cleared where the internal reset takes effect
.. ----------------------------------------------------------------------------

===========================================================
Run reset_release14: no transfer at the reset's fourth edge
===========================================================

The testbench's reset monitor requires ``coef_ready``, ``rec_ready`` and
``bin_valid`` to be low after the third edge that samples ``rst_n`` low,
where the internal reset takes effect, and counts transfers only up to that
edge. Release 1.3's RTL kept the three outputs high until the fourth edge,
so each port could take one transfer at an edge where the logic behind it
was already being reset.

1. Failure
==========

Both reset runs of the bench failed on release 1.3's RTL, in the base
revision (run ``reset_before_base``) and in the final revision with implicit
RDPCM at four remainder lanes (``reset_before_final_metal``), at the first
reset of the test, in the middle of coefficient traffic::

   reset during coefficient traffic: coefficient lines 769 of 2304, records 193 of 554, beats 1122 of 6357 of reset_a
   BENCH FAIL coef_ready 1, rec_ready 1, bin_valid 1 during reset, edge 4 after rst_n was sampled  low

The run with seed 4, stalls and shuffled writes failed in the same way. The
other ten runs of the bench passed. Both failures stood in the pending list
until the fix.

2. Cause and fix
================

The reset tree gives each unit a register that samples the synchronizer's
output, so a unit's synchronous reset is high from edge 3. The tile store's
ready register, the record store's ``rec_ready`` register and the output
stage's ``out_valid`` register cleared on that reset, so they fell only at
edge 4. They now also clear while the synchronizer's output is low
(``rst_early`` at the top level), which makes them fall at edge 3. Their
release still waits for the unit's register, so ``coef_ready`` and
``rec_ready`` rise after the fourth edge that samples ``rst_n`` high, as
before. No other output handshake register can be high while its unit is in
reset: the other outputs are data, which are read only with ``bin_valid``,
and ``scan_out`` is driven by the chains.

After the fix both reset runs pass on both revisions (``reset_after_base``,
``reset_after_final_metal``)::

   reset during coefficient traffic: coefficient lines 769 of 2304, records 193 of 554, beats 1122 of 6357 of reset_a
   reset during record traffic: coefficient lines 856 of 2304, records 280 of 554, beats 1209 of 6357 of reset_a
   reset during beat traffic: coefficient lines 1536 of 2304, records 469 of 554, beats 3187 of 6357 of reset_a
   reset with the groups of CTU 5 written and 3 of its 6 records: coefficient lines 2304 of 2304, records 551 of 551, beats 5490 of 6357 of reset_a
   BENCH PASS

The base revision's bench, coverage and mutants and both final revisions'
benches pass. The workloads' cycle counts are those of release 1.3.

The four-state reset check's spoilt input tied off the output stage's own
reset register and expected ``bin_valid`` to stay unknown. With the fix the
output stage is cleared through ``rst_early`` as well, and its skid flag
then loads 0 while the port is free, so the check passed that input in CI
(``reset_unit_never_reset: the check passed a spoilt input``). The case now
ties off the context file's reset register, whose unknown valid reaches
``bin_valid`` through the output stage, and the check fails on it as
expected (``bin_valid FAIL unknown``).

3. Layouts
==========

The fix changes base RTL under all three layouts, so it was made once by
new runs of the flow: the base revision and the final revision's base layers
were built again from synthesis with the flow, settings and spare-cell plan
of release 1.3, and the metal-only change was mapped again onto the new base
layers. Synthesis numbers its nets afresh, so six of the nets that
``eco/implicit_rdpcm.metal`` names changed their names. Each was found again
by its function in the routed netlist of the new base layers.

================================== ============= =============
Net in the change                  Release 1.3   Release 1.4
================================== ============= =============
Slice fields' load enable          net8604       net4038
Its complement                     net4024       net4039
Cb state decode                    net3352       net3405
Cr state decode                    net3541       net3573
Transform-skip value               _043766_      _043605_
sign_hiding register's value       _043764_      _043615_
Gate of the request register's     _077435_      _077380_
sign-hiding bit
================================== ============= =============

The first mapping took the Cb and Cr decodes from the nets that reach the
request register's component bits. Those bits stand at the west end of the
south band, about 165 um from the request logic, and the nets were driven
there by INVx1 repeaters. The spare NOR2 and AO22 added 36 fF to that wire,
so the flow's report of the result missed setup by 258.9 ps::

   rebuffer3407/Y (INVx1_ASAP7_75t_R)   slew 558.7   1086.2 ^
   spare_37_nor2x1_0/Y (NOR2x1)         slew 292.1   1392.6 v
   spare_42_ao21x1_0/Y (AO21x1)                      1518.6 v
   spare_26_oa21x2_0/Y (OA21x2)                      1581.4 v
   u_cu_sequencer.request_q[10]$_DFFE_PP_/D          1631.1    slack -258.9

with five slew misses on those nets. The decodes are now taken at their
drivers beside the request logic (an INVx4 and an INVx3 with the same logic
values), and every gate of the change lies within 28 um of where it is
aimed. The stage used 12 spares and routed 32 nets again.

The flow's own extracted reports of the new layouts are given below beside
those of release 1.3. The ECO stage found nothing to repair in either base
layout.

=============================== ============ ============ ============ ============
Figure, flow's extracted report Final base   Final base   Final metal  Final metal
                                layers 1.3   layers 1.4   1.3          1.4
=============================== ============ ============ ============ ============
Setup, func, SS                 +54.55 ps    +49.83 ps    +54.55 ps    +49.83 ps
Hold, FF                        +6.25 ps     +6.62 ps     +6.26 ps     +6.62 ps
Cells                           59,081       57,190       59,081       57,190
=============================== ============ ============ ============ ============

4. Sign-off
===========

The figures of the new layouts were recorded by runs ``record_base_14``,
``record_final_14`` and ``record_final_metal_14``, and the three layouts
then passed sign-off under ``--release`` from a clean checkout of commit
f3583be (``runs/release14.rst``). The metal-only revision's frozen check
found 0 cells added, removed, resized or moved and 37 nets routed again,
five more than the stage routed, because the router moved neighbouring
wires. Its equivalence check proved 54 of 54 outputs, 10,445 of 10,445
registers and 3,591 of 3,591 macro inputs equal to the synthesized final
RTL with implicit RDPCM. The wrong-net fault of that revision now moves the
spare's input onto the new sign-hiding net (``_043615_``), and it and the
other six planted faults were caught.

5. Not done
===========

The fix was not made as a change in metal on the routed databases of
release 1.3, because the base revision's RTL and its layout must stay
buildable from the same sources by ``make``. The four-state reset check
starts from unknown values with ``rst_n`` low and reads the outputs through
the release, so the assertion in mid-traffic is checked by the bench's
reset monitor alone.
