==================
Top Clock Corners
==================

1 Question
==========

The closure top of bab328f (closure RTL, slice a516f7a, placed at 5c7a8f6)
missed setup by 63.6 ps at SS on 320 endpoints and hold by 12.7 ps at FF on
273 ring inputs (Closure Sign-off run record). Its worst setup paths ran
from the core egress inputs into the slices behind six HB1 hold cells, and
from the slices' ``rx_hold`` outputs into the centre column's lane
registers. This record finds the common cause in the top's clock and the
fixes that follow from it.

2 Measurement
=============

``make clock-latency`` (``scripts/clock_latency.tcl``) times the routed top
of bab328f on the sign-off run's extraction at each corner and prints the
late clock arrival along the trunk, the mean over the top's own 10,123
registers, and each slice's register mean: its pin arrival plus the mean of
the earliest and latest insertion delay that the slice's view of that
corner states at the pin's slew, derated late by 5% as the constraints
derate the top's cells. The tables below were made with the script of
942cbc7 on the build folder's layout of bab328f.

.. code-block:: text

   late arrival (ps)              SS      TT      FF
   trunk hub output             100.9    71.3    55.5
   west trunk, second repeater  318.2   248.8   206.6
   slice 0 clock pin            326.5   256.9   214.6
   slice 1 clock pin            307.5   240.6   200.1
   top register mean            517.2   372.0   290.0
   slice 0 register mean        600.5   455.0   369.2   (+83.3, +83.0, +79.1 to the top)
   slice 1 register mean        580.6   438.0   354.2   (+63.4, +66.1, +64.2 to the top)

The slices' registers were clocked 63 to 83 ps after the top's at every
corner. The taps had been matched to the slices' stated insertion on the
global routes (``clock_rematch.tcl``). The same table on the same final
layout at SS, with the flow's own extraction (``CLOCK_SPEF`` set to the
flow's ``6_final.spef``) and with the global-route estimate that the
matching uses (``CLOCK_SPEF=estimate``), shows where that went wrong:

.. code-block:: text

   SS, late arrival (ps)     sign-off   flow's extraction   global-route estimate
   slice 0 clock pin           326.5         321.6                 276.5
   slice 1 clock pin           307.5         292.6                 271.8
   top register mean           517.2         514.9                 540.5
   slice 0 skew to the top     +83.3         +80.3                  +8.4
   slice 1 skew to the top     +63.4         +50.3                  +2.7

The flow's extraction is within 15 ps of sign-off's. The estimate reads the
trunk's two 125 um segments to the slices 45 to 50 ps short and the taps'
trees 23 ps long, so the matching left the slices about 70 ps late.

This one skew explains both classes of the setup miss. The slices launch
``rx_hold`` and their ring outputs 63 to 83 ps late into the top's
registers. The core egress inputs count from the top's mean register, and
their hold at the slice pins, 111.5 ps after the pin at FF in the slice's
view, was met by the routed repair with six HB1 cells (98 ps at FF), which
take 215 ps at SS where 153 ps were left before the slice's 185.5 ps of
setup.

The hold miss at the ring inputs had a second cause. The west end tap's
first matching buffer was driven over 262 um of bare wire from the branch
buffer beside the first trunk repeater, and sign-off gave that stage
123.7 ps at FF. Wire delay hardly shrinks from SS to FF as the cells' do, so
the end region's registers were late against the column's, whose tap path
is all cells, at FF only, and the ring inputs that they capture missed
hold there by 12.7 ps after a routed repair that kept 12 ps.

3 Runs
======

Every run below started from the placement of bab328f (5c7a8f6), which the
flow's settings since then leave unchanged, and went on from the clock tree
step, or from global routing where only later steps changed, with the
router on 4 or 8 threads. Those stopped by hand were stopped once the
detailed router's marker count at a given iteration was plainly worse than
that of a run that had finished.

===  ==========================================  ===========  ===============================
Run  Change against the closure top (bab328f)    Overflow     Detailed routing
===  ==========================================  ===========  ===============================
A    trunk repeaters every 50 um, not 130         16,419       500 to 600 markers at the
                                                               seventh iteration, stopped
C    taps fed every 65 um; taps matched again     11,025       ended with 82 markers, all at
     on the routed, extracted trunk                            the east slices' inner ends
E1   C with another seed of the router            (C)          about 300 at the eighth, stopped
E2   C with M6 blocked over the slices            28,506       7,106 at the fifth, stopped
E3   C with M6 blocked at the slices' inner       24,631       about 1,000 at the fifth,
     corners only                                              stopped
F    C without the trunk's spacing rule           11,163       see section 4
G    F without the end taps' feeds                15,068       about 680 at the fifth, stopped
H    F with half the global-route capacity of     24,425       1,131 at the fourth, stopped
     M6 and M7 over a 15 um band along each
     slice's inner end
===  ==========================================  ===========  ===============================

Run A put the slices' clock pins at 339.7 ps at the tree step's estimate,
against 241 ps before, and the matching then needed 11 to 17 buffers a tap,
which crowded the taps' pins. The step went back to 130 um.

Run C is the fix of section 2 as designed. Its clock tree step matched the
taps to 558.6 ps on the placement estimate and its global routing to
567 ps. Routed and extracted, the slices' pins came at 254.7 to 257.7 ps and
their register mean at 528.3 ps, with the column's taps at 519.0 to
531.1 ps, the SRAM taps at 534.9 to 558.0 ps and the end taps at 531.2 and
539.1 ps (flow log of the routing step). The routed matching changed seven
buffers. The routed repair then started from setup -41.7 ps and hold
-13.5 ps (the flow's extraction, both corners) and its first round reached
-24.2 ps and +1.8 ps, all at ``scan_out`` ports, but every round was undone
because of the 82 markers that detailed routing had left, and the fill step
stopped at three matching buffers off the sites (they were barred from
changes while the router placed them, which ``clock_routed_match.tcl`` now
lifts for that call). The markers lay at the corners where the east slices'
inner ends meet the spine, where the router reported more nets than tracks;
its further calls (``finish_route``, and a second detailed routing of 20
iterations) left 44 to 92.

Run F differs from C only in the trunk's routing rule, so its detailed
routing shows what the rule cost: it ended with 70 markers after 64
minutes on 8 threads (C: 82), at the same corners, of which 27 in one
window at (521.6, 99.7) um with more nets than tracks. The clock tree step
matched the taps to 558.6 ps, and the routed matching found the slices'
register mean at 538.9 ps and changed four buffers; its incremental routing
left 46 markers. The routed repair started from setup -45.4 ps and hold
-18.4 ps (flow's extraction).

4 Run F
=======

The routed repair of run F (``tools/route_eco.tcl``) started from setup
-45.4 ps, worst at the ``scan_out`` ports, and hold -18.4 ps, worst at the
slices' core egress inputs, on the flow's extraction at both corners. Its
first round reached -28.2 ps and +1.5 ps before routing, and most rounds
were then undone for the markers that their routing left (45 to 59 against
46 before them); round 3 was kept at -35.3 ps and -11.9 ps.

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -45.378, total -175.712, hold slack -18.400, pins at or over limits 41.
   [INFO RCX-0912] Round 1 undone: ... hold slack -16.083, ...; violations of design rules, antennas, connections 54 0 66.
   [INFO RCX-0911] Round 3 kept: setup slack -35.274, total -176.735, hold slack -11.898, pins at or over limits 33.
   [INFO RCX-0912] Round 4 undone: ... setup slack -34.705, ... hold slack 2.480, ...; violations ... 45 0 64.

The run was still in its repair rounds when this pass ended (11 rounds by
09:19, two of them kept), so it reached neither its plain rounds nor the
final steps, and its layout was not judged by sign-off. Its figures above
are the flow's, from ``5_2_route.log``.

It went on past the pass. After its repair rounds it made plain rounds
(repair on extraction, then routing of the changed cells only): the first
ended at setup -74.4 ps and hold +1.8 ps with 74 markers, the second at
-12.1 ps and +1.9 ps with 82 markers and 840 global-route overflows. The
third was running when the machine was shut down, and the build folder
with its logs was lost, so these figures come from the log as it was read
during the run and no layout of run F was judged. The routed repair now
goes straight to the plain rounds where markers remain (55326ee), and run
F was made again on the new machine (Top Corner Routing run record).

5 Open
======

The top is not closed. The markers at the east slices' inner ends block
every routed repair round, and neither the trunk's rule nor a cap on the
router's use of M6 and M7 there cleared them: each cap moved the overflow
into the spine and channel and made detailed routing worse. The 64
spine-edge pins of each slice in the 16 um beside its inner-end corner are
the part of the floorplan that the top cannot change, so the next step is
in the slice's pin plan, followed by a new slice layout and whole run.
Run F's flow also ran past the 90-minute bound of ``FLOW_TIMEOUT``; the
bound's process was stopped by hand so that the run could go on, and the
bound is now 150 minutes (fd4984e).
