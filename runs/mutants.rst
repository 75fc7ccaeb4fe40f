.. ----------------------------------------------------------------------------
.. mutants.rst
.. Mutants that survived the testbench
.. ----------------------------------------------------------------------------

==========================================
Run mutants: survivors of the mutant check
==========================================

The function sign-off draws 30 mutants over all modules and 20 in control
logic, and counts one as caught when a bench run fails or hangs. The check was
run alone (coverage and mutants) on the default draw and with seeds 1 and 2.
Every survivor was rebuilt by hand in a scratch copy of the RTL (two of them
in a stronger form, at every position or channel at once) and run through
the twelve bench runs, once on the cases before the change and once
after, and the RTL itself was left as it is. The results of the check are
given below.

=========== ============================= ===================================
Draw        First run                     Last run
=========== ============================= ===================================
default     28 of 30, 20 of 20 (7193ee7)  30 of 30, 20 of 20 (ff323fc)
seed 1      not run                       28 of 30, 18 of 20 (ff323fc)
seed 2      27 of 30, 15 of 20 (ff323fc)  29 of 30, 16 of 20 (31d32ec)
=========== ============================= ===================================

An earlier draw of an older level unit had left two more, a sign bin and the
reset of the level unit's codeword stage, which section 1 and section 2
cover. The twelve runs take 5.2 s together, against 3.8 s before.

1. Survivors that the bench now catches
=======================================

The cases written before left the level unit's per-position logic almost
untried. Of the 108 cases of a scan position, a Rice parameter from 0 to 3
and a sign with a level at the parameter's threshold, they met 9. Of the 136
pairs of scan position and rank that a group can have, 91 had a coded
negative sign. No picture was wider than four CTUs. The fixes are listed
below.

================================== ======================================== ==============
Mutant                             Effect                                   Caught by
================================== ======================================== ==============
``level_unit.sv:319``, sign of     a level of -(3 << k) - 1 at scan         ``levels``
scan position 9 stuck at 0 in the  position 9 no longer raises cRiceParam,
Rice threshold (default draw)      so the next remainder is coded with k
``sign_bins[j]`` stuck at 0 for    the sign of the level of rank j is lost  ``levels``
one position (older level unit)    where it is negative
``rank[n] == 3`` with bit 2 of     the sign of the rank 7 level is also     ``levels``
the rank stuck at 0 (seed 2)       ORed into the bin of rank 3
``ctu_column[6]`` stuck at 0 in    the word of column 64 is written over    ``all_skip``
the line-store write address       column 0, so the CTU below column 0
(seed 2)                           takes the wrong depth and skip flags
joined bin 185 of the level unit   the bin is taken from the stale buffer   ``levels``
takes the buffer where it should   instead of the window's string
take the string (seed 2)
================================== ======================================== ==============

The ``levels`` case gains two CTUs. The first holds 128 groups of levels 1
and -2 that give every scan position every rank it can have, with the signs
and greater1 flags taken from one bit of the rank in eight patterns, so that
any two ranks differ in one of them, and 28 groups of one sign with zero
positions between position 0 and the top ones. It also holds 38 groups whose levels are
3 << cRiceParam or one more, of both signs, chosen greedily until every scan
position from 15 to 1 has met all four at every parameter that it can reach.
The second CTU holds a block of escapes from 24,576 to 32,767 that differ
from group to group, so that the longest windows of six remainders (up to
193 joined bins) are never a copy of the window before. The ``all_skip`` case
gains a picture of 65 by 2 CTUs without residual, in two slices, so that the
second row reads the line-store word of every address bit. The testbench now
holds 65,536 group writes for it.

Each fix was checked on hand-made mutants of the same kind, which all pass
every run on the earlier cases and fail ``levels`` or ``all_skip`` on the new
ones: the threshold sign stuck at 0 at scan positions 1, 9 and 12, the sign
bin of (position, rank) (9, 4) stuck at 0 and (3, 10) stuck at 1, the rank
bit at positions 0, 4 and 7, the line-store write address with bit 6
cleared, and the select of joined bin 185 inverted. The line that the first
of them fails on is shown below. The seed 2 survivors were caught by the
check itself at commit 31d32ec, and the escapes block was added after it to
catch the joined bin by design rather than by the stale bits that the sign
patterns happen to leave.

.. code-block:: text

   BENCH FAIL beat 6111 of levels: expected 000000010ddf7 (... bypass_count 16
   bypass ddf7), seen ... bypass_count 16 bypass 77f7

2. Survivors that no test can show
==================================

The mutants below change nothing that the ports can show for any input that
the interface specification allows. Each was rebuilt by hand and passes all
twelve runs, from the all-ones start that the check uses. The design was not
changed to remove them.

================================== ==========================================
Mutant                             Reason
================================== ==========================================
line-store chip enable stuck at 1  It adds reads only, and writes still need
(default draw)                     ``line_write``. The read word is sampled
                                   only in the state after the CTU record,
                                   which lasts one cycle and always follows
                                   the read of the same column: a probe saw
                                   132 such uses in the twelve runs on the
                                   earlier cases, each one cycle after its
                                   read. The check set it
                                   aside as a read that no output uses when
                                   it was run again.
reset of the level unit's          The stage drains in the second reset cycle,
codeword stage (older level unit)  because the buffer, the output register and
                                   the stage before it are already cleared and
                                   every legal kind of slot is then taken. The
                                   reset runs reset five times with the stage
                                   holding a slot, and the mutant passes all
                                   runs from a start of zeros. The current
                                   draw catches it only because the all-ones
                                   start gives the stage an unused kind that
                                   never drains. The four-state reset check
                                   also fails on it, where the level unit's
                                   assertions fail on unknown values.
reset of the context file stuck    The beat and the output register drain
inactive (seed 1)                  within three reset cycles into the output
                                   skid, which is in reset. An operation left
                                   running ends within 44 cycles and holds
                                   the input until then, and the first slice
                                   after reset initializes every state. The
                                   four-state reset check passes.
``slice_type == SLICE_B`` stuck at In a P slice the record must hold the
1 for inter_pred_idc (seed 1)      inferred PRED_L0, so bits 55:54 are zero.
snapshot enable also during        The extra reads during initialization end
initialization (seed 1)            in the same cycles as the scaled words,
                                   which take priority at the bulk write.
``trafo_depth_intra`` loaded       The record is held until the state
while the slice state waits        proceeds, so the same value is loaded.
(seed 1)
merge write mask past the chunk's  A chunk is taken only with at least 17
count (seed 2)                     free slots, so the extra writes land in
                                   free slots, which are written again
                                   before they are read.
``c_kind == SLOT_CHUNK`` stuck at  Headers and windows are already accepted
1 in the codeword stage's move     whenever the buffer is empty and the
(seed 2)                           output free. Only the unused fourth kind
                                   would differ.
constant of ``tu_next_aligned``    It changes only the value after the last
(seed 2)                           block of a CTU (6 to 7), which the CU size
                                   clamps and the next CU replaces.
read register load of a tile-store Without a select the register loads zero,
channel stuck at 1 (seed 2)        and the output takes that channel's zero
                                   word in the OR of the channels.
``b_windows == '0`` stuck at 0     A group without remainders sends an empty
(seed 2)                           window after its header: one cycle more
                                   and the same bins. ``levels`` ends one
                                   cycle later and ``all_skip`` 41 cycles
                                   later, and the workload's 1,800.2 M
                                   context-coded bins/s is unchanged, because
                                   its groups all have remainders.
================================== ==========================================

The last mutant breaks the level unit's rate of one cycle for a group without
remainders, which section 2.5 of the specification states but no port
measures. The interface does not bound the level unit's cycles, so the bench
does not check them.

Final revision
==============

The final revision's whole sign-off (``runs/signoff_final_pass.rst``) drew
the default 30 mutants and the control set from the patched RTL. One mutant
of the first set survived, twice:

::

   level_unit.sv:355: u_level_unit.a_data[70] stuck at 0 in '15'((3 << k) + 1) - 15'(sign[n])'

Bit 70 of the group register is the sign of the level at scan position 3,
and the mutated netlist shows the copy of the compare for cRiceParam 5
(``7'h61 - sign``). The mutant therefore changes only a negative level of
exactly 97 at position 3 while cRiceParam is 5, which needs the adaptation,
since the base caps the parameter at 4. The first added group read the bit
as bit 6 of the level at position 4, and the next draw left the mutant
again. The levels case now holds a group that climbs to cRiceParam 5, holds
it on levels of 96 and meets -97 at position 3, with remainders after it. A
copy of the RTL with that one compare mutated fails the ``levels`` run at
beat 13,355, and the RTL passes.
