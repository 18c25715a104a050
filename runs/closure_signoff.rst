======================
Closure Sign-off Runs
======================

1 Slice
=======

The slice of the closure RTL, with the pins and abstract of 1da9696 and the
hold and clock changes of 46a6d6a, was laid out at a516f7a with
``make layout-port_slice THREADS=8`` and its views written with
``make abstract-port_slice``. The flow's final report gave setup +6.7 ps at
SS and hold +11.5 ps, with no router marker. The whole sign-off run was made
at 5c7a8f6 with ``signoff run signoff/port_slice.toml -j 4 --record``, with
six times the default time-outs. The top's layout, the top's first
detailed routing and a CI rehearsal ran on the machine beside it, so the run
was not alone.

The checks that bound the run's time are listed below. The four constraint
audits finished in 133 minutes, against the 60 minutes that stopped them in
the second pass.

==============  ==========  =========================================
Check           Seconds     Result
==============  ==========  =========================================
equiv           825         pass, compared with ``scan_en`` at 0
bench           2,464       pass, 15 of 15
drc             3,278       pass, on 36 of the die's 168 windows
gatesim         3,301       pass, 24 of 24
mutants         3,844       fail, 25 of 30 caught (bar 85%)
exceptions      7,976       pass, 3 of 3
clocks          7,977       pass, 15 of 15
constrained     7,977       pass, 26 of 26
sdc             7,984       pass, 29 of 29
==============  ==========  =========================================

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3844 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  slack        54 of 54 items passed, 1390 s
   SIGNOFF FAIL port_slice (not signed off): 27 passed; failed: mutants

The run's figures, which ``--record`` wrote to ``runs/signoff.csv``, are
listed below against those of the second pass.

====================  ==================  ==================
Figure                7a0f47d             a516f7a
====================  ==================  ==================
Setup slack at SS     +25.4 ps            +17.7 ps
Hold slack at FF      +8.9 ps             +10.8 ps
Power at TT           11.24 mW            10.61 mW
Cell area             6,345.1 um2         5,802.2 um2
Synthesized cells     28,170              28,556
Placed cells          42,059              36,274
Hold buffers          8,267               2,112
Die area              14,883.5 um2        14,883.5 um2
====================  ==================  ==================

The placed cells come from ``make cell-classes-port_slice`` on the routed
database (28,753 logic, 441 clock tree, 4,968 repair and 2,112 hold
buffers).

The five mutants that survived were given bench tests (89296bf), each shown
failing on its mutant made by hand. The mutant check, run again on its own
at 261f5b4 (``build/signoff/port_slice.mutants2``), then caught 29 of 30 and
19 of 20 in control logic in 392 seconds. The slice has had no whole run
since, so the top's levels check still reads FAIL.

2 Top
=====

No whole run of the top was made in this pass. The last top layout combines
the closure RTL, the slice of a516f7a and the trunk of 42649fa. Its first
attempt stopped at global routing (GRT-0116 at 4,620 overflowing tracks),
its second was ended by the flow's 60-minute time-out in the routed hold
repair, with 1,118 endpoints inside the 12 ps margin, and its third ran from
the global routes at bab328f. That make target kept the tree step of the
first attempt, which had built the trunk with its earlier rule of double
width, and ``make finish-LEVEL`` now removes the later stages' results
first. The top's figures of this pass come from separate checks of the
trunk layouts (Top Clock Trunk run record) and of the slice pins' top
(Slice Pins and Abstract run record).

3 CI
====

A clean-clone rehearsal of ``.ci/run`` at f8c7751 passed all 14 steps
(``ci: 14 passed, 0 failed``) in about 20 minutes, with the top's routing and
the slice's audits running beside it. The top's mutant check caught 29 of 30
and 20 of 20 in control logic, and coverage was 100% of lines and 99.74% of
branches.
