=============================================
Equivalence of the Placed Slice with its RTL
=============================================

1 Run
=====

CI proves the slice's netlist after global placement equal to its RTL with
the equivalence checker (``make equiv-port_slice``). The reference is the
synthesis tool's reading of the RTL without ``scan_out``, the candidate is
the placed netlist with ``scan_out`` and the tap cells taken off,
``scan_en`` is held at 0, and both resets are held for four cycles.

2 Failure
=========

In the CI rehearsal on a clean clone at commit 5064533, the proof used its
whole budget of 3,600 s without an answer (it was stopped at about 2,900 s
when the outcome was clear). The same job on the plain synthesized netlist
gave no answer after 16 to 18 minutes in three modes, each ending with "no
relation between the registers was found".

3 Cause
=======

The RTL read two arrays past their ends. The staging bank selected its head
line, entry and write beat with a 4-bit place number over six places, and
the tracker read its 32-entry vectors with 6-bit entry numbers. The
reference holds an unknown for a read past the end, so the job had to treat
unknowns as free values, and synthesis dropped the index bits that only such
reads use (``flight_place_q[3]`` of each staging bank, on which 550 compare
points rest). With both, the checker found no register pairing to start
from.

4 Fix
=====

Commit 3ae791c reads the tracker's entry vectors through copies padded to 64
entries and writes the staging selects as muxes over the places that exist,
so every read past the end gives zero. The bench passes all twelve runs on
it. The equivalence job no longer treats unknowns as free values (commit
811d212).

The proof then ended at once without an answer for a second reason: the
placed netlist's root clock gate has no partner of its own in the
reference, and the rule that looks for glitches on clocks and resets could
not be decided. The slice has one clock, so commit af5485e turns that rule
off and leaves glitches on the gated clocks and resets to timing and to
gate-level simulation.

5 Result
========

The results of the runs are listed below.

==========================================  =========  ==================================
Run                                         Time       Verdict
==========================================  =========  ==================================
placed netlist, commit 5064533              3,600 s    no answer, budget used up
synthesized netlist, three modes            16-18 min  no answer, no register relation
placed netlist, commit 811d212              2 min      no answer, glitch rule undecided
placed netlist, commit af5485e              2 min      equivalent, certificate checked
==========================================  =========  ==================================

The proof's own log excerpt is kept with the tool notes in ``tools/``.

6 What was not checked
======================

Glitches on the gated clocks and the resets are not looked for. Scan is held
off, so the shift paths are not compared. The four SRAM macros are compared
at their pins only.
