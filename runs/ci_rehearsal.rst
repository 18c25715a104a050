==========================================
Landing Checks on a Clean Clone
==========================================

1 Run
=====

``.ci/run`` was run on a fresh clone of commit cfbd9f0, with an empty home
folder and the machine's environment only, as CI runs it. It ran the steps
of ``make ci`` in order, each into ``build/ci/STEP.log``.

2 Result
========

Every step passed, in about 21 minutes in all. The steps and their times are
listed below.

========================  =========  ==========================================
Step                      Time       Result
========================  =========  ==========================================
SRAM views and test       1 s        views equal the kit's timing
SRAM model test           8 s        both simulators, the altered model fails
Lock, design, bench       51 s       twelve runs pass
Mutants                   716 s      27 of 30 caught, 18 of 20 in control
Slice to placement        47 s       28,187 cells, setup +29.1 ps, hold +1.2
Slice equivalence         12 s       placed netlist equal to the RTL
Placement gate test       2 s        passes clean, fails each damaged copy
Slice early sign-off      280 s      lock, taps, exceptions, constraints, SDC
Floorplan check           3 s        passes, fails both damaged copies
Top synthesis             7 s        25,729 cells, 10,114 flip-flops
Top early sign-off        113 s      lock, exceptions, constraints, SDC
========================  =========  ==========================================

The bench printed these figures.

.. code-block:: text

   bench_ring_cw_gbytes_per_s=31.97 bench_ring_ccw_gbytes_per_s=32
   bench_cresp_to_ingress_cycles=6 bench_ring_transit_cycles=3
   bench_tracker_entries=32 bench_port_lines_per_cycle=0.32

3 Mutants that survived
=======================

The surviving mutants are listed below. Each gets a directed test.

=====  ======================  ===============================================
No.    Place                   Change
=====  ======================  ===============================================
13     egress_path.v:76        one bit of a line's destination stop stuck at 1
23     inj_queue.v:304         a header row's clock gate enable stuck at 1
26     tag_tracker.v:545       an inner-edge response's line compare stuck at 0
101    delivery_queue.v:131    a third delivery push in one cycle lost
110    delivery_queue.v:160    one write condition of slot 19 inverted
=====  ======================  ===============================================

4 Run at commit 5a4277f
=======================

The same run on a fresh clone of commit 5a4277f, with the bench's own fault
test added and new bench phases aimed at the survivors above, passed every
step in about 19 minutes and ended with ``ci: 13 passed, 0 failed``. The
mutant check caught 28 of 30 over all modules and 20 of 20 in control logic.
The bench figures were unchanged. Mutants 26, 101 and 110 are now caught by
phases of the ``responses`` run: an entry released by an inner-edge response
and given to another line while a late beat still names the old line, and
three and four deliveries queued in one cycle at every place of the delivery
queue.

Two survive. Mutant 13 forces bit 1 of a line's destination stop in the
egress path, but that value only feeds the test for a stop above 11, which
reads bits 3 and 2 alone, so no input can show it. Mutant 23 holds one header
row's clock gate enable high, and the extra edges load the same header value
that the grant wrote, so no output changes. Neither reasoning has a proof.

5 What was not checked
======================

The first run did not include the bench's own fault test (added in commit
fda0855). The top is not placed in CI. The early runs judge constraints and
taps only, with ideal clocks and no parasitics.
