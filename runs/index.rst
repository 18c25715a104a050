=======================
Scarba-RDR Run Table
=======================

The runs that decided something are listed below, oldest first. For a
placement, setup slack is at the slow corner with ideal clocks, 5% OCV and 30
ps of uncertainty, after the flow's repair before the clock tree, and hold is
with ideal clocks. For a routing, setup and hold are the flow's final report
on extracted wires at the slow corner with the built tree, or the router's
own figures after its routed repair where the final extraction refused the
layout (stage "route est."), and DRC is the router's count of markers.
Stage "global rt." gives the flow's figures at global routing after its
repair, and a sign-off row the command's worst setup at SS and hold at FF.
Overflow is the global-route congestion estimate on the placed cells. Area is
the outline. A dash means that the stage gives no such figure. A commit
marked "work tree" is the state just before the named commit, which was not
kept.

===================  ==========  ===========  ==============  ======  ======  =====  ========  =====  ===============  ========================
Commit               Level       Stage        Cells           WNS ps  TNS ps  Hold   Overflow  DRC    Area (um)        Record
===================  ==========  ===========  ==============  ======  ======  =====  ========  =====  ===============  ========================
b081a65              port_slice  synthesis    28,621 at 32    -       -       -      -         -      -                first_synthesis.rst
                                              30,204 at 48
                                              31,225 at 64
2cb2a96              ring_stop   synthesis    26,196          -       -       -      -         -      -                first_synthesis.rst
work tree, ff83618   port_slice  placement    29,226          -       -       -      10,900    -      275.8 x 55.1     first_placement.rst
work tree, 455c139   ring_stop   placement    -               +34     0       -      7,517     -      741.1 x 148.0    first_placement.rst
80c8008              port_slice  placement    32,562 placed   +17.8   0       +2.8   572       -      269.8 x 55.1     first_placement.rst
80c8008              ring_stop   placement    58,936 placed   +45.3   0       +0.4   5,309     -      741.1 x 148.0    first_placement.rst
5064533              port_slice  placement    -               +37.8   0       +2.7   -         -      269.8 x 55.1     slice_equivalence.rst
5064533              port_slice  equivalence  -               -       -       -      -         -      -                slice_equivalence.rst
af5485e              port_slice  equivalence  -               -       -       -      -         -      -                slice_equivalence.rst
cfbd9f0              port_slice  placement    -               +29.1   0       +1.2   -         -      269.8 x 55.1     ci_rehearsal.rst
53652da              ring_stop   placement    -               +33.1   0       +1.4   5,806     -      742.8 x 148.0    top_congestion.rst
714309b              ring_stop   placement    -               +60.9   0       +3.4   899       -      754.1 x 156.6    top_congestion.rst
56d9394              port_slice  placement    32,132 placed   +29.1   0       +1.2   -         -      270.6 x 55.1     first_placement.rst
56d9394              ring_stop   placement    58,231 placed   +60.9   0       +3.4   -         -      754.1 x 156.6    top_congestion.rst
5a4277f              port_slice  placement    -               +29.1   0       +1.2   -         -      270.6 x 55.1     ci_rehearsal.rst
d5ba07a              port_slice  routing      -               -19.7   -       +24.5  -         17     270.6 x 55.1     first_full_pass.rst
668644e              port_slice  routing      -               -18.1   -18.1   +10.4  -         0      270.6 x 55.1     first_full_pass.rst
68b9bc3              port_slice  routing      -               -14.9   -19.8   +10.0  -         0      270.6 x 55.1     first_full_pass.rst
8f30587              port_slice  routing      -               +8.5    0       +9.4   -         0      270.6 x 55.1     first_full_pass.rst
8f30587              port_slice  sign-off     -               -       -       -      -         -      -                first_full_pass.rst
b583565              ring_stop   routing      -               -       -       -      -         -      754.1 x 156.6    first_full_pass.rst
e723c26              ring_stop   routing      -               -       -       -      12,915    -      754.1 x 156.6    first_full_pass.rst
2f68e79              ring_stop   route est.   -               +15.4   -       -      7,980     197    794.2 x 156.6    first_full_pass.rst
f52df4c              port_slice  routing      -               -13.1   -13.1   +12.6  -         3      270.6 x 55.1     first_full_pass.rst
f52df4c              ring_stop   routing      -               -       -       -      3,439     232    802.0 x 156.6    first_full_pass.rst
69c7960              port_slice  routing      41,086          +4.8    0       +11.9  -         0      270.2 x 55.1     first_full_pass.rst
69c7960              port_slice  sign-off     -               -       -       -      -         -      -                first_full_pass.rst
4878131              ring_stop   route est.   63,175 own      +1.2    0       +3.3   6,237     40     802.0 x 156.6    first_full_pass.rst
4878131              ring_stop   sign-off     -               -       -       -      -         -      -                first_full_pass.rst
00a26b3              port_slice  routing      -               -21.0   -48.8   +9.4   -         0      270.2 x 55.1     first_full_pass.rst
1e69c14              port_slice  routing      -               +3.7    0       +13.1  -         -      270.2 x 55.1     second_pass.rst
7a0f47d              port_slice  routing      -               +10.8   0       +10.5  -         0      270.2 x 55.1     second_pass.rst
7a0f47d              port_slice  sign-off     -               +25.4   0       +8.9   -         0      270.2 x 55.1     second_pass.rst
94be260              ring_stop   global rt.   -               -117.6  -3,790  -      -         -      802.0 x 156.6    second_pass.rst
a189eeb              ring_stop   routing      57,024 own      -56.4   -853    +7.9   -         49     802.0 x 156.6    second_pass.rst
a189eeb              ring_stop   sign-off     -               -38.2   -394    -5.1   -         -      802.0 x 156.6    second_pass.rst
work tree, 46a6d6a   port_slice  routing      35,138 placed   +22.7   0       +11.4  -         0      270.2 x 55.1     hold_buffers.rst
46a6d6a              port_slice  routing      35,064 placed   +11.5   0       +12.0  -         0      270.2 x 55.1     hold_buffers.rst
46a6d6a              port_slice  sign-off     -               +12.8   0       +4.8   -         -      270.2 x 55.1     hold_buffers.rst
42e7cd2              ring_stop   global rt.   -               -6.4    -17     -      -         -      802.0 x 156.6    clock_trunk.rst
42e7cd2              ring_stop   route est.   -               +1.1    -       -9.9   -         52     802.0 x 156.6    clock_trunk.rst
42e7cd2              ring_stop   sign-off     -               -7.6    -61     -8.9   -         -      802.0 x 156.6    clock_trunk.rst
1da9696              port_slice  routing      -               +17.6   0       +10.5  -         0      270.2 x 55.1     top_pins.rst
1da9696              ring_stop   routing      -               -18.7   -149    +3.6   -         0      802.0 x 156.6    top_pins.rst
a516f7a              port_slice  routing      36,274 placed   +6.7    0       +11.5  -         0      270.2 x 55.1     closure_signoff.rst
a516f7a              port_slice  sign-off     -               +17.7   0       +10.8  -         -      270.2 x 55.1     closure_signoff.rst
bab328f              ring_stop   routing      53,896 placed   -69.0   -6,051  +0.9   -         0      802.0 x 156.6    closure_signoff.rst
bab328f              ring_stop   sign-off     -               -63.6   -8,152  -12.7  -         -      802.0 x 156.6    closure_signoff.rst
4960795              port_slice  sign-off     -               +17.7   0       +10.8  -         -      270.2 x 55.1     closure_signoff.rst
work tree, 022d2be   ring_stop   route est.   -               -41.7   -445    -13.5  11,025    82     802.0 x 156.6    clock_corners.rst
ded5a39              ring_stop   route est.   -               -45.4   -176    -18.4  11,163    70     802.0 x 156.6    clock_corners.rst
10d308f              port_slice  routing      36,270 placed   +7.2    0       +11.5  -         0      270.2 x 55.1     closure_signoff.rst
10d308f              port_slice  sign-off     -               +17.7   0       +10.8  -         -      270.2 x 55.1     closure_signoff.rst
work tree, 55326ee   ring_stop   route est.   -               -136.0  -869    -5.2   -         173    802.0 x 156.6    corner_routing.rst
55326ee              ring_stop   route est.   53,389 placed   -14.8   -107    +1.7   -         63     802.0 x 156.6    corner_routing.rst
55326ee              ring_stop   sign-off     -               -25.2   -798    -16.4  -         -      802.0 x 156.6    corner_routing.rst
work tree, 3304053   ring_stop   routing      -               -33.3   -1,498  +1.2   5,999     0      802.0 x 156.6    corner_routing.rst
work tree, 3304053   ring_stop   sign-off     -               -50.2   -2,497  -16.8  -         -      802.0 x 156.6    corner_routing.rst
3304053              ring_stop   routing      -               -5.8    -13     -4.1   13,840    0      802.0 x 156.6    corner_routing.rst
3304053              ring_stop   sign-off     -               -24.3   -659    -20.9  -         -      802.0 x 156.6    corner_routing.rst
work tree, f4d19c5   ring_stop   routing      -               -10.5   -18     +1.4   13,840    0      802.0 x 156.6    corner_routing.rst
work tree, f4d19c5   ring_stop   sign-off     -               -9.7    -47     -19.6  -         -      802.0 x 156.6    corner_routing.rst
f4d19c5              ring_stop   routing      52,481 placed   -14.9   -163    +2.1   13,840    0      802.0 x 156.6    corner_routing.rst
f4d19c5              ring_stop   sign-off     -               -7.5    -47     -15.9  -         -      802.0 x 156.6    corner_routing.rst
50c8538              ring_stop   routing      48,717 placed   -15.9   -99     +12.2  9,682     0      802.0 x 156.6    clock_balance.rst
50c8538              ring_stop   sign-off     -               +3.9    0       +1.1   -         -      802.0 x 156.6    clock_balance.rst
work tree, 50c8538   ring_stop   routing      50,465 placed   -17.1   -143    +15.1  9,498     0      802.0 x 156.6    clock_balance.rst
work tree, 50c8538   ring_stop   sign-off     -               -10.5   -       +14.5  -         -      802.0 x 156.6    clock_balance.rst
4274092              port_slice  sign-off     -               +17.7   0       +10.8  -         -      270.2 x 55.1     clock_balance.rst
4274092              ring_stop   sign-off     -               +3.9    0       +1.1   -         -      802.0 x 156.6    clock_balance.rst
b6b7cf0              ring_stop   routing      -               -29.5   -357    +6.5   -         0      802.0 x 156.6    bump_array.rst
702b409              ring_stop   routing      -               -11.9   -85     +12.7  10,258    0      802.0 x 156.6    bump_array.rst
47aaad8              port_slice  routing      -               -2.8    -3      +13.8  -         0      270.2 x 55.1     repair_layout.rst
a1570d1              port_slice  routing      -               +7.9    0       +12.1  -         0      270.2 x 55.1     repair_layout.rst
a1570d1              ring_stop   routing      -               -110.5  -1,633  +14.5  -         0      802.0 x 156.6    repair_layout.rst
12f56cc              port_slice  routing      -               +6.2    0       +3.6   -         0      270.2 x 55.1     repair_layout.rst
12f56cc              ring_stop   route est.   -               +21.2   0       +14.2  -         2      802.0 x 156.6    repair_layout.rst
5a2d0b1              port_slice  routing      -               +0.8    0       +10.2  -         0      270.2 x 55.1     repair_layout.rst
5a2d0b1              ring_stop   routing      -               +4.6    0       +14.4  -         0      802.0 x 156.6    repair_layout.rst
611f7ea              ring_stop   routing      -               +18.0   0       +15.5  -         0      802.0 x 156.6    repair_layout.rst
a5b4585              port_slice  routing      40,582 placed   +15.5   0       +6.7   -         0      270.2 x 55.1     repair_layout.rst
a5b4585              port_slice  sign-off     -               +27.1   0       +8.3   -         -      270.2 x 55.1     repair_layout.rst
a5b4585              ring_stop   routing      -               +3.8    0       +15.4  -         0      802.0 x 156.6    repair_layout.rst
4b39168              ring_stop   routing      48,329 placed   -2.6    -5      +15.0  -         0      802.0 x 156.6    repair_layout.rst
4b39168              ring_stop   sign-off     -               +4.3    0       +14.3  -         -      802.0 x 156.6    repair_layout.rst
work tree, 96b11f8   port_slice  routing      -               +6.4    0       -31.5  -         0      270.2 x 55.1     flat_repair.rst
work tree, 96b11f8   port_slice  routing      -               -0.7    -1      +11.7  -         0      270.2 x 55.1     flat_repair.rst
d2366e4              port_slice  routing      -               -       -       -      -         1,933  270.2 x 55.1     flat_repair.rst
work tree, 96b11f8   port_slice  routing      -               -       -       -      -         608    270.2 x 55.1     flat_repair.rst
96b11f8              port_slice  routing      35,905 placed   +14.8   0       +4.6   -         0      270.2 x 55.1     flat_repair.rst
96b11f8              port_slice  sign-off     -               +19.8   0       +7.3   -         -      270.2 x 55.1     flat_repair.rst
dbea248              ring_stop   routing      47,906 placed   +25.8   0       +14.4  -         0      802.0 x 156.6    flat_repair.rst
dbea248              ring_stop   sign-off     -               +39.4   0       +4.3   -         -      802.0 x 156.6    flat_repair.rst
===================  ==========  ===========  ==============  ======  ======  =====  ========  =====  ===============  ========================
