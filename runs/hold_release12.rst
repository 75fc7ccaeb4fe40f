.. ----------------------------------------------------------------------------
.. hold_release12.rst
.. Hold repair of the flow against sign-off
.. ----------------------------------------------------------------------------

====================================================
Run hold_release12: the flow's hold against sign-off
====================================================

In release 1.1 the final revision's first whole sign-off failed hold at FF by
0.3 to 2.0 ps on three endpoints that the flow's own session read as met,
and five hold buffers were listed by hand (``eco/final_hold.txt``). The same
happened on the first base layout of this release: the flow read its worst
hold at FF as +9.5 ps, and a sign-off run of the slack, clock and electrical
checks on the same layout (``so_base_b`` in the run table) found +2.9 ps.

1. Cause
========

The worst sign-off endpoints were the tile store's port registers, fed from
the quantizer's coefficient inputs::

   Endpoint: u_tile_store.port_data[157]$_DFF_P_     0.0029   slack (MET)
   Endpoint: u_tile_store.port_data[170]$_DFF_P_     0.0034   slack (MET)
   Endpoint: u_tile_store.port_data[125]$_DFF_P_     0.0040   slack (MET)

An input's delay counts from the registers' mean clock arrival, which the
constraints take from the timer when they are read (a reference pin at the
mean arrival). Sign-off reads the constraints after its parasitics. The flow
read them before: the reporting session, the repair after the tree, the
repairs on the global routes and the ECO stage each read the constraints and
then estimated or read the wires. The mean arrival was then measured on
wires without parasitics, and at FF it came out 7.7 ps later than on the
extracted wires, so every input path arrived 7.7 ps later in the flow than
at sign-off. The same endpoints in one session on the same database and SPEF:

================================ ============ ============ ========
Endpoint (D pin), hold at FF     Constraints  Parasitics   Sign-off
                                 first, ps    first, ps    ps
================================ ============ ============ ========
u_tile_store.port_data[157]         +11.27        +3.52      +2.9
u_tile_store.port_data[170]         +10.21        +2.46      +3.4
u_tile_store.port_data[125]            -          +3.91      +4.0
================================ ============ ============ ========

The second cause is the extraction. The flow extracts the routed database
with the layout tool's own extractor, and sign-off with OpenROAD's, with the
via resistances set. The worst 300 hold endpoints at FF of release 1.1's
final revision were timed in one session on each SPEF, and a copy of the
sign-off session on sign-off's SPEF gave sign-off's slack on all 24,698
endpoints. On sign-off's SPEF, with the constraints read after it, the flow's
session agreed with sign-off within 0.1 ps on register paths, and within 0.5
to 1.0 ps at the macros. On the flow's own SPEF the macro clock pins arrived
up to 4.4 ps early, and the macro inputs read up to 5.5 ps better than at
sign-off (``wd_in[132]`` of ``u_tile_store.u_bank0_ram1``: +8.00 against
+3.02 ps). Of that, 3.0 ps lies on one 72 um clock net to the macro's leaf
buffer, which the flow's extraction reduced to 309 ohm and sign-off's to 429
ohm. Other endpoints differed by up to 3.5 ps.

Release 1.1's routed database of the final revision, before its listed hold
buffers, reproduces the recorded failures in the sign-off session. The five
endpoints that were listed by hand are given below, hold at FF in ps.

=========================================== ======== ========= ==============
Endpoint                                    Sign-off Flow      Flow, constr.
                                                     as built  read after
=========================================== ======== ========= ==============
u_tile_store.u_bank0_ram1 ``wd_in[78]``        -1.99     +3.24          +3.24
u_tile_store.u_bank0_ram1 ``wd_in[85]``        -1.01     +4.16          +4.16
u_record_store.port_data[59] D                 -0.31    +10.62          +0.70
u_record_store.port_data[21] D                 +1.54    +11.97          +2.06
u_record_store.port_data[22] D                 +2.19    +13.05          +3.14
=========================================== ======== ========= ==============

The port registers are the first cause, and the macro inputs the second.
Neither a derate, the macros' hold time (50 ps in both), the number of
corners in a session nor reading the SPEF once for both corners made a
difference.

2. Fix
======

``read_parasitics`` in ``flow/common.tcl`` now reads the constraints again
once the wires are in, and the wires once more after them, as the hand-off
views already did. The tree stage, the global-route stage, the ECO stage and
every report take it. The ECO stage then repairs hold at FF up to 6 ps
(``ECO_HOLD_MARGIN``), where it repaired only below 0, which covers the
extraction difference of up to 5.5 ps with 0.5 ps to spare. The listed-edit
stage stays for what remains.

On release 1.1's final database without the listed buffers, the changed
report, ECO and final stages read hold at -2.77 ps after routing (a
``scan_in[5]`` path), added 775 hold buffers and resized 92 cells (0.2% of
the cell area), and a sign-off run of the slack check on the result passed
with +3.04 ps of hold and 28.86 ps of setup (release 1.1: 28.87 ps). With a
margin of 0 the same stages added 232 buffers and sign-off failed at
``wd_in[78]`` with -1.99 ps.

3. Release figures
==================

On the base layout of this release, the routed database read +5.8 ps of hold
at FF in the flow, under the new margin, so the ECO stage repaired it and
routed 899 nets again. The flow then read +12.6 ps, and sign-off +12.2 ps.
The final revision's routed database read +9.5 ps and needed no ECO, and
sign-off read +9.6 ps. Setup at sign-off was +78.0 ps (base) and +87.2 ps
(final), from the record runs ``record_base_12`` and ``record_final_12``. The
hold buffers of both releases are compared by cause in
``runs/release12.rst``.

4. Open
=======

The margin leaves 0.5 ps over the largest extraction difference seen. Paths
into the macros with 40 to 60 ps of slack differed by up to 9 ps (final) and
13 ps (base), so a later layout could bring such a path near the margin.
For the two to agree rather than stay on the safe side, the flow would have
to extract its routed database as sign-off does, which was not tried.
