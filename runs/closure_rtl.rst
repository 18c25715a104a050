===================================
Closure RTL Changes and Hold Margin
===================================

1 RTL changes
=============

The closure pass changed the RTL once, in one batch, before its layouts. Each
change came from a sign-off report or a design review finding, and each was
run in the bench, the models and synthesis before the layouts started. The
changes are listed below with their reasons.

=====  ===========================================  =============================================
Item   Change                                       Reason
=====  ===========================================  =============================================
1.1    Core valid inputs, ``cfg_valid`` and the     setup -38.2 ps at SS from the core ports into
       rx input registers wake the slice from       the slices' root gate enables (a189eeb), since
       registers on the free branch ahead of the    the gate sees the clock about 280 ps ahead of
       root gate; core ready is low while the       the registers
       gate is closed (one cycle of wake latency)
1.2    Each slice names the head of its egress      two ports sending in opposite directions, or
       queue on ``tx_beat`` bits 306 and 307, and   a lone port beside a full queue, moved two
       a queue holds room only for a slice that     beats in three cycles (RV-31)
       names a beat for its direction
1.3    SRAM chip and write enables held low while   shift enabled and wrote the SRAMs from the
       ``scan_en`` is high, in the SRAM wrapper     chains' contents (4,520 enables in 2,000
                                                    cycles of an RTL run with random inputs)
1.4    Waiting tracker entries are held through     a beat left on the ring has no bound on its
       ``rst_n`` and take their own messages, and   passes, so quick resets could bring a stale
       the drain window lasts until all are         generation back (RV-37, RV-21)
       settled; the leaky generation count is
       removed
1.6    The false path to ``scan_out`` is removed    it had no proof; the slice met its budget by
       at both levels                               261.5 ps without it, and the top's 63.2 ps
                                                    miss came from two unrepaired buffers
=====  ===========================================  =============================================

The synthesized counts before and after are listed below. They come from
``make synth-LEVEL`` at THREADS=4, before at 040c8c0 and after at the
merged RTL of d7003e7. Synthesis varies by about 300 slice cells between
equivalent forms of the same logic.

==========  ==================  ==================  ==========================
Level       Cells before        Cells after         Registers before / after
==========  ==================  ==================  ==========================
port_slice  28,174              28,560              8,074 / 8,065
ring_stop   25,712              25,788              10,114 / 10,115
==========  ==================  ==================  ==========================

The bench figures of the merged RTL (sign-off's lock, design, bench and goals
checks at 799dc0b) are below. Every run of the bench passes, and the goal on
the egress rate, new in this pass, is met. The egress figure before is that
of the new bench run on the old RTL.

==================================  ===========  ============
Figure                              040c8c0      799dc0b
==================================  ===========  ============
Ring clockwise                      31.97 GB/s   31.98 GB/s
Ring counter-clockwise              32.00 GB/s   32.00 GB/s
Response to first beat              6 cycles     6 cycles
Ring transit                        3 cycles     3 cycles
Port lines a cycle                  0.32         0.32
Port egress beats a cycle           0.670        1.0
Workload cycles                     4,459        4,468
==================================  ===========  ============

The bench gained the cases that cover the changes: a request in the first
cycle after an idle window (1.1), two ports sending in opposite directions
and a lone port beside a full queue (1.2), the SRAM enable check in the scan
shift simulation of the netlists (1.3), the stale beat after sixteen quick
resets and responses for held entries at the reset edges (1.4), and checks
that each clock gate opens only in cycles in which its registers load. The
mutant check catches 29 of 30 mutants and 20 of 20 in control logic. The one
survivor, a header row's gate enable held open, only adds clock edges. The
bench's gate count catches it under the simulator (``+fault_row_gate_open``
in ``make bench-faults``), but sign-off's bench cannot carry the gate monitor,
because its design check refuses a bench that reaches inside the design.

2 Routed hold margin
====================

Sign-off of a189eeb missed hold by 5.1 ps at FF on four ring inputs
(``ring_ccw_in_beat`` into ``u_ccw_lane.r1_payload``), where the flow's final
report met hold by 7.9 ps and its routed repair kept 3 ps. The two worst
paths were timed again in one session at FF, with sign-off's libraries and
the functional constraints, once with sign-off's extraction and once with the
flow's. The results are listed below.

=============================  ============================  ============================
Endpoint                       Sign-off extraction           Flow extraction
=============================  ============================  ============================
``r1_payload[11]``             -5.11 ps (required 381.94,    +1.38 ps (required 370.91,
                               arrival 376.83)               arrival 372.28)
``r1_payload[3]``              -0.91 ps                      +6.13 ps
=============================  ============================  ============================

Sign-off's extraction puts both clocks later, the capture clock by about
11 ps and the launch reference by about 4.5 ps, so the difference on these
paths is 6.5 to 7.0 ps. The two files differ by 1.3% in total wire
resistance and the flow's holds 8% more capacitance, so the cause on these
clock paths was not isolated. The routed repair of the top now keeps a hold
margin of 12 ps (``ROUTE_HOLD_MARGIN``), which covers the difference and the
flow's own 3 ps. The margin is judged on the top of this pass.
