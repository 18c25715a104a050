==========================================
First Placement of the Slice and the Top
==========================================

1 Run
=====

Both levels were taken through global placement with the project's floorplan,
pin, macro, grid and scan hooks, by ``make place-port_slice
abstract-port_slice place-ring_stop`` on four threads. Timing is at the slow
corner with ideal clocks, scan flip-flops, clock gates, 5% OCV and 30 ps of
setup uncertainty, after the flow's repair before the clock tree. The
congestion estimate is a global route of the placed cells with ten rip-up
rounds (``make congestion-LEVEL``).

2 Slice
=======

With the plan's 40 um logic channel, the receive staging (1,270 um2 of
flip-flops) spilled past the bank 1 macro row, and the congestion estimate
showed 10,900 overflows across that row. The receive path holds 70% of the
slice's flip-flops. The floorplan script now sizes the logic channel by the
receive path's share of the cells, 136 to 138 um, and the M6 straps stand
10.8 um apart so that the inner rx bus crosses the bank 1 row between them.
The overflow fell to 572 at 42.8% track use.

The worst paths at commit 80c8008 are listed below.

==============================================================  ==========
Path                                                            Slack ps
==============================================================  ==========
u_tracker.grant_entry_q -> u_tracker.grant_entry_q              +17.8
u_tracker.resp_line_q -> u_tracker.lines_q                      about +20
u_receive.read_word_q -> u_receive.u_output.corrected_q         met after repair (-80 before)
==============================================================  ==========

The tracker paths are about 25 levels deep and will be the first to fail
once clock skew and routed wires count.

3 Top
=====

R3 was first held in the end region as planned. The slot is decided at R2 in
the centre column in the same cycle, and the path from a slice's ``rx_hold``
through the insertion mux to R3 missed by 96 ps over about 290 um of
repeated route. Left free, R3 moved next to R2, and the path from R3 to the
ring output missed by 67 ps. The flow now holds R3 in the spine between a
quarter and 0.6 of the way from the centre column to the edge, and both
paths meet (+34 ps).

The congestion estimate showed 7,517 overflows with the ``rx_outer`` pins
packed together. Spreading them brought it to 5,309 (M3 2,307, M2 1,494),
centred where the slices' 662 inner-end pins enter the centre column and
beside the queue macros. This is the open item of the top's floorplan. The
next steps are wider channels between the slices and the centre column, up to
the specification's 12 um, and queue macros against the spine.

The figures at commit 80c8008 are listed below.

================================  ====================  ====================
Figure                            Slice                 Top
================================  ====================  ====================
Synthesized cells                 28,127                25,739
Flip-flops                        8,065                 10,114
Placed cells                      32,562                58,936
Outline (um)                      269.784 x 55.080      741.096 x 147.960
Utilization                       51.9% start, 59%      69% placed
Setup WNS, TNS                    +17.8 ps, 0           +45.3 ps, 0
Hold, ideal clocks                +2.8 ps               +0.4 ps
Scan chains, longest              10, 807               48, 883
Congestion overflow               572                   5,309
================================  ====================  ====================

The stop as placed holds about 189,000 cells against the 113,000 planned.
About 33,000 of the top's cells are port and repair buffers on the 640-bit
ring lanes over 740 um, the rx and tx buses and the 2,300 core port bits.

4 What was not checked
======================

No clock tree, routing or extraction was run, so the slack omits skew and
routed wires. Hold with ideal clocks says little. The top's congestion is an
estimate on the placed cells.
