.. ----------------------------------------------------------------------------
.. signoff_base_pass.rst
.. Whole sign-off of the base revision that passed
.. ----------------------------------------------------------------------------

=================================================
Run signoff_base_pass: base revision signed off
=================================================

The base RTL gained the CU sequencer's folding of syntax elements (commit
9ac1fdf, ``runs/throughput_sustained.rst``), which removed the 13 idle
cycles at each plain CTU boundary that made the workload's sustained-rate
check fail in ``signoff_third``. The bench then allowed each context-file
hold the cycles that interface section 4.1 states for it (commit f2281a4).
The revision was synthesized again and laid out on the unchanged floorplan
script, with the flow of commit 29ef679, and signed off on commit 570f19c
with ``make signoff SIGNOFF_FLAGS=--record`` as one command on 8 jobs. It took 48 minutes and
ended::

   SIGNOFF PASS binarizer-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks that the target runs afterwards all passed: the
four-state reset on the RTL, synthesized, placed and routed netlists, the
scan flush through the 16 chains of the placed and routed netlists (586 to
587 flops), the SLVT share of the synthesized and placed netlists, and the
floorplan check. The run wrote ``runs/signoff.csv`` anew, so ``record``
compared nothing.

Figures
=======

The sign-off figures are given below beside those of ``signoff_third``,
whose RTL was the frozen one.

=============================== ================ ================
Figure                          signoff_third    This run
=============================== ================ ================
Cells after synthesis           45,568           45,893
Starting utilization            50.98%           51.31%
Setup slack, SS                 +46.0 ps         +51.3 ps
Hold slack, FF                  +8.3 ps          +8.7 ps
Hold slack, SS                  +27.8 ps         +31.9 ps
Clock insertion, mean, SS       273.7 ps         275.6 ps
Clock skew                      42.5 ps          36.6 ps
Port-register offset            25.4 ps          18.7 ps
Clock slew at TT                25.9 ps          26.7 ps
Router and DRC markers          0 and 0          0 and 0
Cells placed                    56,624           57,291
Cell area                       8,142 um2        8,203 um2
Wire length                     601,875 um       609,809 um
Static drop, worst rail         not measured     11.5 mV, 1.65%
Power, workload, TT             not measured     97.4 mW
Coverage, lines and branches    99.9%, 99.6%     99.9%, 99.6%
Mutants caught, all and control not run          100%, 100%
Workload, first to last beat    -                21,131 cycles
=============================== ================ ================

Power and drop rest on the kit's typical-only SRAM views and the
specification's macro powers, so they are estimates.
