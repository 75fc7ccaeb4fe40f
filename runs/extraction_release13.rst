.. ----------------------------------------------------------------------------
.. extraction_release13.rst
.. The flow's extraction against sign-off's
.. ----------------------------------------------------------------------------

==================================================
Run extraction_release13: extraction as sign-off's
==================================================

Release 1.2 repaired hold on the routed database to 6 ps at FF, 0.5 ps over
the largest difference between the flow's timing and sign-off's that run
``hold_release12`` had found at the macro inputs. Paths with more slack
differed by up to 9 ps (final) and 13 ps (base). A change in metal can add
no hold buffer, so the base layers of release 1.3 must leave a margin that
is known, not one that merely covers the differences seen so far.

1. Cause
========

The flow extracted each routed database with the layout tool's own
extractor. Sign-off exports the DEF and extracts it with OpenROAD, using the
kit's rule file and, on the cut layers, the via resistances of the
platform's estimates (17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for V6
and V7, 6.3 for V8 and V9). The technology LEF gives the cut layers no
resistance, so the flow's extraction had none. On release 1.2's routed base
revision (commit b2b3be0) the two SPEF files compare as below.

================================ ============== ==============
Figure                           Flow           Sign-off
================================ ============== ==============
Nets                             57,819         57,892
Capacitance, all nets            125.1 pF       115.3 pF
Resistance, all nets             24.16 Mohm     24.58 Mohm
================================ ============== ==============

Setting the same via resistances before the flow's own extraction changed
nothing in its SPEF, so that extractor does not take them.

2. Fix
======

Routed databases are now extracted by OpenROAD from their DEF
(``flow/extract.tcl``): the routed stage's database, which the ECO stage and
the routed reports read, and the final database, which the final reports,
the clock report and the hand-off SPEF read. The script sets the via
resistances from the platform's estimates on the cut layers and writes the
SPEF with an empty date, so that a rebuild gives the same bytes. On release
1.2's routed base DEF it wrote sign-off's SPEF byte for byte apart from the
date line. Extraction takes 48 s on one thread.

3. Result
=========

The base revision with spare cells was built with the new extraction and
timed by sign-off (``spares_base``, ``--only logic,timing,layout``). The five
worst hold endpoints at FF agree to 0.1 ps::

   Endpoint                                         Flow      Sign-off
   u_level_unit.a_data[243]$_DFF_P_                 11.0 ps   11.0 ps
   u_level_unit.c_data[22]$_DFF_P_                  11.9 ps   11.9 ps
   u_level_unit.a_data[81]$_DFF_P_                  12.3 ps   12.3 ps
   u_scan_reader.gen_ring[2].level_n[132]$_DFF_P_   12.4 ps   12.3 ps
   u_cu_sequencer.chunk_middle[2]$_DFF_P_           12.4 ps   12.4 ps

Every one of the 3,561 macro input pins with a hold path was also timed at
FF in the flow's session and in an OpenSTA session on sign-off's netlist,
SPEF and written constraints. The two agree within 0.5 ps on 2,985 pins and
within 1.0 ps on 3,504. The flow reads at most 0.86 ps more slack than
sign-off (``wd_in[215]`` of ``u_tile_store.u_bank0_ram1``), and on the
other pins it reads less, down to 11.2 ps less on an address pin. The worst
macro input reads 17.09 ps in the flow and 17.04 ps in OpenSTA.

The ECO stage's margin of 6 ps therefore stands 5.1 ps above the largest
difference that remains, and sign-off read the base revision's worst hold
at +11.0 ps, as the flow did. The margin was kept, because the metal-only
stage must find hold on its base layers at least that far above sign-off's
bar of +3 ps.

4. Open
=======

Setup still differs: the flow read the worst setup at SS as +84.2 ps and
sign-off as +90.1 ps on the same layout, the flow being the more cautious.
The setup difference was not traced.
