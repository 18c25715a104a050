=====================================
Second Pass: Root Gates, Drop, Holds
=====================================

1 Runs
======

The second pass started from the layouts of the first full pass and its
pending list. Both levels were rebuilt with ``make layout-LEVEL`` at eight
threads, and the slice's views with ``make abstract-port_slice``. Setup and
hold below are the flow's own reports at the slow corner, on extracted wires
for a routed run and on global routing estimates for the top's trials.
Each top run named below was built on the slice of 7a0f47d unless a row says
otherwise.

2 Slice
=======

The slice's runs, in order, are listed below.

=========  ================================================  ========  ========  ============
Commit     Change                                            WNS ps    Hold ps   View period
=========  ================================================  ========  ========  ============
00a26b3    M5 pins off the strap pairs (first full pass)     -21.0     +9.4      -
1e69c14    DC clock gates barred, pins a wide spacing and    +3.7      +13.1     979.2 ps
           one track off the strap pairs
7a0f47d    M3 and M5 kept clear beside the inner-end pins    +10.8     +10.5     1,023.8 ps
=========  ================================================  ========  ========  ============

2.1 Root gate enable
--------------------

The routed slice of 00a26b3 missed setup by 21 ps from ``core_egress_valid``
to the enable of the root clock gate. The resizer had chosen
ICGx6p67DC for the gate, whose enable setup at SS is 95.7 ps on that path.
The kit's DC clock gates need 85 to 95 ps of enable setup, against 46 to
55 ps for ICGx1 to ICGx5, so the DC cells are now barred at both levels.
The root gate became an ICGx3 with 52.0 ps of setup, and the path met by
3.7 ps, then by 10.8 ps once the inner end was cleared (section 2.3).

.. code-block:: text

   00a26b3  u_root_gate.u_icg ICGx6p67DC  library setup time  -95.71   slack -20.97
   1e69c14  u_root_gate.u_icg ICGx3       library setup time  -52.02   slack  +3.70

The tree below the weaker gate took one more buffer level, and the mean
register latency grew from about 286 to 314 ps.

2.2 Supply drop
---------------

The slice-only sign-off of 00a26b3 measured 1.36% of drop on VSS against
the slice's 0.6%, all of it on the core-edge row from x = 210 to 260 um,
while every other row stayed under 2 mV. The VSS rail of that row was fed
at one point only. The M5 straps from x = 216.3 to 259.5 um ended at
54.563 um, one row short of the edge, because the core pins stood 0.072 um
from the strap pairs, exactly the wide-metal spacing of M5, and pdngen cut
the straps at them. The pin keep-out now leaves the wide spacing and one
more track (a pin centre stays 0.132 um off a strap pair), and every strap
over the rows reaches both edge rails. The slice's sign-off run of this pass
gives the new figure (section 4).

2.3 Inner-end pin access
------------------------

With the slice of 1e69c14 the top's global routing stopped before it began
(DRT-0073): six ``rx_inner_beat`` pins of each mirrored slice had no access
point. The slice's own router had dropped vias under and over those pins,
so the abstract's obstructions on M3, M4 and M5 closed them in. Routing
obstructions on M3 and M5 now cover the 0.4 um beside the inner-end pin row,
which keeps the slice's wires there on M4 and leaves the pins open.

2.4 View minimum period
-----------------------

The slow timing view states a minimum period on ``fab_clk`` that does not
follow the slice's own timing. In the session that writes the view of
7a0f47d, ``report_clock_min_period`` gives 989.2 ps (1,010.2 ps with
reconvergence pessimism removal off), and the worst setup path meets by
10.8 ps, while the view states 1,023.8 ps. The figures of the earlier views
(1,009.1 ps for 69c7960, 979.2 ps for 1e69c14) do not follow the slice's
slack either. The cause is not found; the top's sign-off judges the figure
as written.

3 Top
=====

The top's trials are listed below. Hold buffers are those added after the
tree (CTS) and at global routing (GRT); setup is at global routing after its
repair.

===========  =================================================  ========  ========  ==============
Run          Change                                             Hold CTS  Hold GRT  Setup at GRT
===========  =================================================  ========  ========  ==============
7a0f47d      new slice, no top change                           9,787     12,119    -
SRAM clock   each SRAM clock pin on its own buffer              9,954     -         -
17202b7      scan chains grouped by clock gate, whole stripe    5,428     10,371    -119.3 ps
17202b7      the same within 40 rows, DC gates barred           5,551     6,858     -156.9 ps
trial        R2 held 60 um beside the channel                   -         -         stopped
94be260      R2 held in 80 um, 20 um short of the channel       5,861     10,364    -117.6 ps
trial        clock routed on M6 and M7 only                     7,172     -         stopped
trial        three buffers ahead of each slice clock pin        7,808     -         stopped
trial        congestion left to the detailed router             5,861     -         172 markers
===========  =================================================  ========  ========  ==============

3.1 Hold buffers
----------------

The top of the first pass carried 9,639 hold buffers, and the first build on
the new slice about 21,900. A walk over the hold buffer chains of that run
showed where they ended.

.. code-block:: text

   chain ends   SI pins 3,290   D pins 614   logic 648   SRAM inputs 272

Two thirds ended on scan inputs. The chains were stitched by location, so
consecutive flops often sat behind different clock gates, and a shift path
then carried the skew between two gated branches. The stitch now keeps the
flops of one clock gate together within windows of 40 rows, which took the
tree step's violating endpoints from 5,875 to 1,776. Grouping over a whole
stripe gave the same count but ran the chains up and down the stripe once
for each group.

The SRAMs' clock pins hung on the nearest register leaf, whose wire then ran
on to the macro's pin. A 64x21 macro was then clocked at 714 ps against about 600 ps
for the registers around it, behind 298 ps of slew, and its 50 ps input hold
took chains of eight buffers. Each SRAM clock pin now has its own BUFx12f,
placed at the pin and fed from the net above its leaf. On its own this
changed the tree step's count little (9,954), because the scan paths
dominated; it removes the late SRAM clocks and their slew.

3.2 R2 placement
----------------

At global routing the worst setup misses ran from a lane's R2 registers to
the inner-end pins of the slices, and on into each slice's root gate enable,
whose timing view asks for 370 ps of setup at the header pins. The
clockwise R2 registers had been placed at the west edge of the centre column,
230 um from the slices they feed, behind seven inverters. Each lane's R2 is
now held in an 80 um region of the column on the side of its slices. Held
in the 60 um beside the channel, the buses overflowed global routing at the
slices' corners.

3.3 Open after the trials
-------------------------

The remaining setup misses start at the core ports and end at the slices'
root gate enables (``core_egress_valid``, ``core_tag_valid``). Once routed,
the top's registers sit later than the slices' registers, which the tree
balanced on estimated wires, and the core ports' input delay counts from
the top's mean register arrival. Delaying the slices' clock pins by three
buffers added 1,947 hold buffers at the tree step, and that run's global
routing then stopped on congestion, like the run with the clock on M6 and
M7 only. A run that accepted the global router's first result with its
overflow (``-allow_congestion``) left 172 markers after detailed routing,
88 of them shorts, against 50 for the same design without, so the flow
keeps the router's stop on congestion.

4 Sign-off
==========

4.1 Slice
---------

The slice of 7a0f47d ran whole at 891a66e (``signoff run
signoff/port_slice.toml -j 4 --record``), beside the top's layout runs. It
passed 23 checks and ended SIGNOFF FAIL on its four constraint audits, each
of which ran past its one-hour time-out on the shared machine. Its figures
went to ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   ERROR sdc          0 of 1 items passed, 8859 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   SIGNOFF FAIL port_slice (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions

==========================  ==========================  ==========================
Figure                      First pass (69c7960)        Second pass (7a0f47d)
==========================  ==========================  ==========================
Setup at SS                 +14.95 ps                   +25.4 ps
Hold at FF                  +11.46 ps                   +8.9 ps
VSS drop                    2.80% (limit 0.6%)          0.29%
Power at TT                 11.19 mW                    11.24 mW
Placed cells                41,086                      42,059
==========================  ==========================  ==========================

The audits were then given three times the time-out (``patience = 3``) and
run on their own (section 4.3).

4.2 Top
-------

The top of a189eeb started a whole run at 2442634 with nine cores for DRC.
After 21 checks had reported, the kernel's out-of-memory killer stopped the
run's main process (14.4 GB) during the routing check, while DRC windows and
the constraint audits ran beside it. The remaining checks then ran as
separate runs (``--only``), each with its own output folder: DRC alone;
routing, lvs and mutants; power, ir, levels, goals and faults; bench and
goals; and the four constraint audits. The results are below.

=============  ==============  ================================================
Check          Result          Figure or cause
=============  ==============  ================================================
structure      pass            no dead buffers
lvs            pass            the slice cell in the merged GDS matches its own
equiv, rtl     pass            33 decoder points rest on random runs
gatesim        pass            24 of 24
electrical     pending row     the slew row is no longer needed
slack          fail            setup -38.2 ps at SS into the slices' root gate
                               enables, hold -5.1 ps at FF on four ring inputs,
                               minimum period -23.8 ps on the slices' view
drc            fail            two M6 spacing markers at the spine edge of
                               slice 3, on 260 of 1,296 windows
routing        fail            22 markers in six rules
power          pass            82.8 mW at TT
ir             pass            VDD 0.93%, VSS 1.13% (limit 1.8%)
mutants        pass            as in CI
levels         fail            the slice's whole run says FAIL
=============  ==============  ================================================

The hold miss is new. The flow's final report met hold by 7.9 ps with the
routed repair's 3 ps margin, and the sign-off extraction at FF takes more
than that. The routing markers and their causes are described in the run
record of the top's routing faults, section 4; the eight M5 shorts of this
layout are new, against the obstruction of section 2.3, which the top's vias
onto the inner-end M4 pins reach.

The top's four constraint audits, run on their own with the time-out of
the configuration at 2442634, pass: sdc (29 items), constrained (26),
clocks (15) and exceptions (3), in 8,670 s. The clock latency is 586 ps at
SS, the skew 73.0 ps, and the skew at the 1,334 port registers 38.1 ps
against 50 ps. The goals, run with the bench, pass (5 items).

4.3 Not run or not finished
---------------------------

No whole run of either level has passed. The top's figures are not in
``runs/signoff.csv``, because its checks ran in parts. The slice's audits,
run again alone with three times the time-out, finished in function and
shift after 76 minutes; the memory-test audit was still running when this
record was written, so the four checks are not judged.
