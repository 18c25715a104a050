=====================================
First Synthesis and TRACKER_ENTRIES
=====================================

1 Run
=====

Both levels were synthesized alone at the slow corner (SS libraries, the
project's SRAM views, registers kept by name and polarity), the slice at
commit b081a65 with ``TRACKER_ENTRIES`` set to 32, 48 and 64, and the top at
commit 2cb2a96 with the slices as black boxes. The cell counts are the
synthesis tool's own, hierarchy kept, before scan and placement.

2 Slice
=======

The slice's cells by unit are listed below.

=====================================  ==========  ==========  ==========
Unit                                   32 entries  48 entries  64 entries
=====================================  ==========  ==========  ==========
Tracker with its delivery queue        9,270       10,896      11,872
Receive buffer                         15,894      15,838      15,897
  of which staging, two banks          8,997       9,003       8,996
  of which ingress output and ECC      4,096       4,028       4,099
  of which input registers, schedule   2,801       2,807       2,802
Egress with check-bit generation       2,292       2,318       2,304
Configuration registers                481         461         465
Memory test controller                 649         650         649
Total                                  28,621      30,204      31,225
Flip-flops                             8,070       8,198       8,326
=====================================  ==========  ==========  ==========

An entry costs about 80 cells, so the count moves little with the entries.
The staging holds six beats of 275 bits in each bank and is the largest
unit. ``TRACKER_ENTRIES`` is set to 32, the value in the accepted range that
comes nearest the estimate of 24,000 cells. At 32 entries a port sustains 32
lines per 99 cycles against responses 96 cycles after the grant, a ratio of
0.97 to entries / 96, and the bench's ``port_peak`` run measures it.

The estimate of 24,000 cells is missed by about 19%. Nothing was cut to meet
it, since every unit is in the specification.

3 Top
=====

The top's own cells by unit are listed below.

=====================================  ==========  ==========
Unit                                   Cells       Flip-flops
=====================================  ==========  ==========
Injection queue, clockwise             8,946       3,747
Injection queue, counter-clockwise     8,933       3,747
Ring lane, clockwise                   2,340       969
Ring lane, counter-clockwise           2,338       969
Configuration decoder                  2,207       509
Memory test                            1,294       114
Response broadcast, reset, glue        138         47
Total                                  26,196      10,102
=====================================  ==========  ==========

The top is over the plan's 17,000 cells mainly through its 10,100
flip-flops, each of which needs an inverter, because the kit's scan
flip-flop has only an inverted output and synthesis keeps register polarity.
The plan had expected about 9,000 flip-flops.

4 What was not checked
======================

The counts are synthesis estimates. Placement adds buffers (section 3 of the
first placement record), and scan replacement changes the flip-flop cells.
