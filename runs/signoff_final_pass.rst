.. ----------------------------------------------------------------------------
.. signoff_final_pass.rst
.. Whole sign-off of the final revision that passed
.. ----------------------------------------------------------------------------

=================================================
Run signoff_final_pass: final revision signed off
=================================================

The final revision's routed database gained the listed hold buffer of
``eco/final_hold.txt`` (``runs/final_first.rst``), and the router closed on
it with no violation. Whole runs of ``make signoff REVISION=final
SIGNOFF_FLAGS=--record`` were then made on that layout, which did not change
between them. The first two gave SIGNOFF PASS with 29 checks, but their
mutant draw left one survivor, which ``runs/mutants.rst`` analyses::

   survivor 2 (all): level_unit.sv:355: u_level_unit.a_data[70] stuck at 0
   in '15'((3 << k) + 1) - 15'(sign[n])', in the logic of u_level_unit.load_levels

The first added test read the bit wrongly, so the second run (commit
6aaeadb) left the same survivor. The levels case then gained a group that
meets a negative level one above 3 << 5 at scan position 3 while cRiceParam
is 5, and the third run, on commit 1db4a4e, ended::

   SIGNOFF PASS binarizer-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with every mutant of both draws caught. It took 41 minutes on 8 jobs. The
project's own checks that the target runs after it passed: the
four-state reset on the RTL, synthesized, placed and routed netlists, the
scan flush through the 16 chains of the placed and routed netlists (600 to
601 flops), the SLVT share (5.8% synthesized, 4.2% placed), the floorplan
check at 53.99% starting utilization, and the frozen floorplan check (18
macros, 425 pins, 1,575 rows and the grid equal to the base's).

Figures
=======

The figures of the final revision are given below beside the base's.

=============================== ================ ================
Figure                          Base             Final
=============================== ================ ================
Cells after synthesis           45,893           49,273
Starting utilization            51.31%           53.99%
Setup slack, SS                 +51.3 ps         +31.7 ps
Hold slack, FF                  +8.7 ps          +4.6 ps
Hold slack, SS                  +31.9 ps         +31.5 ps
Clock insertion, mean, SS       275.6 ps         274.0 ps
Clock skew                      36.6 ps          50.6 ps
Port-register offset            18.7 ps          21.2 ps
Clock slew at TT                26.7 ps          28.0 ps
Router and DRC markers          0 and 0          0 and 0
Cells placed                    57,291           59,601
Cell area                       8,203 um2        8,510 um2
Wire length                     609,809 um       639,448 um
Static drop, worst rail         11.5 mV, 1.65%   11.5 mV, 1.64%
Power, workload, TT             97.4 mW          97.5 mW
Coverage, lines and branches    99.9%, 99.6%     99.9%, 99.6%
Mutants caught, all and control 100%, 100%       100%, 100%
=============================== ================ ================

Power and drop rest on the kit's typical-only SRAM views and the
specification's macro powers, so they are estimates.
