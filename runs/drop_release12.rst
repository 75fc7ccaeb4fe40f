.. ----------------------------------------------------------------------------
.. drop_release12.rst
.. Static drop of release 1.2 at the channel rails
.. ----------------------------------------------------------------------------

=====================================================================
Run drop_release12: static drop at the rails of the macro channels
=====================================================================

The first release runs of release 1.2 (commit e9e5bea, ``runs/release12.rst``)
signed off both revisions, but the final revision's static drop was 1.67%
against 1.64% in release 1.1, so it missed the aim that no figure of either
revision ends worse than in release 1.1. This run found the cause in the
sign-off command's drop report of those runs, moved the clock drivers of the
channels onto their rails' feeds (commit d4c3722), and measured the drop
again with ``signoff run --only power,ir,slack`` on the flow's layouts of
that commit.

1. Where the drop was
=====================

The worst VDD node of both revisions lay at the same place, the top row of
the east channel between the record store's macro columns, at the pin of a
clock leaf buffer::

   release 1.1 final  11.47 mV  1.64%   near clkbuf_leaf_200_clk (248.45, 133.65) um, 16.3 uW
   release 1.2 base   11.48 mV  1.64%   clkbuf_leaf_203_clk      (248.35, 133.65) um, 16.3 uW
   release 1.2 final  11.68 mV  1.67%   clkbuf_leaf_49_clk       (248.35, 133.65) um, 16.5 uW

The power drawn round that place had not risen: the cells within x = 240 to
256 um and y = 126 to 136 um drew 0.100 mW in the final of release 1.2 against 0.102 mW in
release 1.1, the macros drew the same, and the final's whole power fell
from 98.6 to 97.8 mW. The drop was local. Along the top row, registers of
about 1.1 uW read 8.2 to 8.8 mV while the leaf buffer read 11.7 mV, and
leaf buffers of the same power lower in the channel read 9.1 to 9.2 mV.

The frozen grid of release 1.0 feeds the M1 and M2 followpins through a via
stack wherever an M5 strap of the core grid crosses them, every 5.4 um in
the open core. Each of the four channels between the macro columns holds a
single strap, so each of its rows is fed at one point: the east channel's
rails run from x = 247.75 to 254.23 um and are fed at x = 251.2 um only, and
the west channel's from 35.42 to 41.90 um, fed at 40.6 um. With the sign-off
command's sheet resistances of M1 and M2 (1.268 and 0.832 ohm a square) and
the followpins' width of 0.018 um, the two layers together give about
28 ohm per um of rail. A leaf buffer at x = 248.35 um draws its 24 uA, with
its neighbours' current, through 2.85 um (about 80 ohm) of rail, which adds
2 to 3 mV to the channel's top, where the grid is already furthest from the
bumps. The open core's rails, fed from both sides, act as at most 1.35 um of
rail at any point.

2. Change
=========

The clock drivers (buffers and gates whose output drives a clock net) draw
16 to 27 uW each, against about 1 uW for a register. After the tree is
built, ``flow/cts.tcl`` takes each driver's VDD rail from the grid's
followpins and via stacks, and the length of rail that acts as its
resistance: the distance to the feed beyond the last feed, and ab/(a+b)
between feeds a and b away. A driver over 1.5 um is moved to the nearest
feed of its rail before the repairs and the legalizer, which then give it
the nearest free sites. The grid, the macros and the outline are unchanged.

==================================== ============ ============
Figure                               Base         Final
==================================== ============ ============
Clock drivers                        1,122        1,178
Moved to a feed                      131          127
Over 1.5 um of rail after legalizing 3 (2.26 um)  10 (3.23 um)
==================================== ============ ============

The moved drivers lie in the four channels and at the ends of rails that
end beyond their last feed.

3. Figures
==========

The flow's layouts of commit d4c3722, with ``signoff run --only
power,ir,slack`` (runs ``drop_base_12`` and ``drop_final_12``), against the
release runs of commit e9e5bea:

==================================== ============= ============= ============= =============
Figure                               Base e9e5bea  Base d4c3722  Final e9e5bea Final d4c3722
==================================== ============= ============= ============= =============
Static drop, VDD                     1.64%         1.48%         1.67%         1.44%
Static drop, VSS                     1.45%         1.45%         1.49%         1.49%
Worst clock driver, VDD              11.48 mV      10.32 mV      11.68 mV      10.05 mV
Power, workload, TT                  97.0 mW       97.0 mW       97.8 mW       97.8 mW
Setup slack, every corner            +78.0 ps      +83.1 ps      +87.2 ps      +84.4 ps
Hold slack, every corner             +12.2 ps      +11.2 ps      +9.6 ps       +8.2 ps
==================================== ============= ============= ============= =============

The worst rail is now VDD at 1.48% in the base and VSS at 1.49% in the
final, whose worst VSS node is the context snapshot's pin on the south edge
(10.4 mV, unchanged). The worst VDD node of both revisions stays at the top
of the east channel, now at a register (10.35 and 10.07 mV), with the
nearest leaf buffer 1 um from the feed. Every figure stays better than
release 1.1's (setup +31.2 and +28.9 ps, hold +5.4 and +2.9 ps, drop 1.65%
and 1.64%, power 97.8 and 98.6 mW).

The figures rest on the typical-only SRAM views and the specification's
macro powers, so they are estimates. The release runs of commit b2b3be0 are
in ``runs/release12.rst``.

4. Release runs
===============

The release runs of commit b2b3be0, whose layouts are byte for byte those
measured above, gave the same drops. The drop solver's lines from the
sign-off folders, and the check's verdicts, were::

   binarizer-base  VDD  Worstcase IR drop: 1.03e-02 V   Percentage drop : 1.48 %
   binarizer-base  VSS  Worstcase IR drop: 1.02e-02 V   Percentage drop : 1.45 %
   binarizer-final VDD  Worstcase IR drop: 1.01e-02 V   Percentage drop : 1.44 %
   binarizer-final VSS  Worstcase IR drop: 1.04e-02 V   Percentage drop : 1.49 %

   PASS  ir           2 of 2 items passed, 994 s     (base)
   PASS  ir           2 of 2 items passed, 1806 s    (final)

The moves cost the clock tree a little: the sign-off skew at SS went from
38.5 to 40.1 ps in the base and from 43.4 to 44.7 ps in the final, and the
mean insertion from 290.8 to 289.8 ps and from 317.9 to 314.8 ps.
