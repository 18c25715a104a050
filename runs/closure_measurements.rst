==========================================
Measurements on the Closure Layouts
==========================================

1 Runs
======

The project's own measurements ran again on the layouts of this pass: the
slice of 10d308f (whole sign-off run, SIGNOFF PASS, Closure Sign-off run
record, section 4) and the top of 55326ee (run F of the committed flow on
the new machine, Top Corner Routing run record, section 4), whose layout
has 63 router markers and 25 shorts and is not signed off. The scripts are
those of 55326ee. Where both a level's sign-off export and its extraction
exist, the make targets read them (``build/signoff/LEVEL/layout/final.v``
and ``parasitics/{SS,TT,FF}.spef``). The workloads started before the
top's sign-off run had exported its netlist, so they read the flow's
``6_final.v`` of the top; the slice's netlist is its sign-off export.

==========  ==============================  ==============  ==============
Level       Netlist (md5)                   TT extraction   DEF (md5)
==========  ==============================  ==============  ==============
port_slice  87f48223823b (sign-off export)  2803609d3f47    ea68bd0e43ad
ring_stop   b9eb62dedd23 (flow)             2c30ac65c8d5    458334545c73
==========  ==============================  ==============  ==============

==============================================  ===========  ============================
Command                                         Time         Result
==============================================  ===========  ============================
``make scan-shift-port_slice``                  5 s          pass
``make workloads``                              11 min       three runs reached their
                                                             windows' ends
``make power-ratio``                            2 min        pass
``make vt-gating``                              1 min        pass
``make scan-shift-ring_stop``, ``four-state``,  1 min        pass
``bist-netlist``
``make ir-maps``                                15 min       pass
``make flat-timing FLAT_JOBS=3``                30 min       fails, setup at SS
==============================================  ===========  ============================

They ran beside the top's sign-off run (``--only``, 8 cores), up to three
at a time.

2 Workloads and power
=====================

The windows are those that the bench prints on the RTL: ``workload`` 873 to
3,873 ns, ``idle`` 751 to 1,551 ns and ``one_port`` 573 to 2,073 ns. Nets of
unknown value took 9.0%, 39.8% and 46.4% of the net time in the three runs,
so the idle and one-port figures may be low.

Power in mW from the simulated activity, with each level's sign-off
extraction; the SRAMs at 3.0 mW a 64x256 and 0.4 mW a 64x21 at one access a
cycle, from typical-only views, so the SRAM columns are estimates:

.. code-block:: text

   TT        Top cells  Top SRAMs  Slice cells  Slice SRAMs   Cells   SRAMs   Total  Cells/full  Total/full
   workload     44.535      1.031       34.489       16.206  79.024  17.238  96.262      100.0%      100.0%
   idle          2.122      1.031        0.396        2.062   2.518   3.094   5.612        3.2%        5.8%
   one_port     14.103      1.031        9.157        5.558  23.260   6.589  29.849       29.4%       31.0%

   SS        Top cells  Top SRAMs  Slice cells  Slice SRAMs   Cells   SRAMs   Total  Cells/full  Total/full
   workload     36.217      1.031       28.158       16.201  64.374  17.232  81.606      100.0%      100.0%
   idle          2.108      1.031        1.145        2.062   3.254   3.094   6.347        5.1%        7.8%
   one_port     11.701      1.031        8.031        5.556  19.732   6.587  26.319       30.7%       32.3%

Idle standard-cell power is 3.2% of full load at TT (limit 15%), and one
port 29.4% of standard-cell and 31.0% of total power (limit 40%).

3 Static drop at 1.25 times full load
=====================================

.. code-block:: text

   rail               top            slice              sum  limit 3.0%
   VDD     1.172 (  8.2)   0.640 (  4.5)   1.812 ( 12.7)  PASS
   VSS     1.056 (  7.4)   0.515 (  3.6)   1.571 ( 11.0)  PASS
   VDD g_slice[0].u_slice: 1.172% at its pins in the top and 0.640% of its own, the slice's share 35%
   VSS g_slice[1].u_slice: 1.056% at its pins in the top and 0.514% of its own, the slice's share 33%

The top's share is within its 2.25%, but the slice takes 0.640% of VDD in
its own grid against its 0.75%. The maps of the top and of the slices in
their worst positions are committed in ``runs/ir/`` (reduced to 48
colours), in place of those of the second pass.

4 Thresholds, gating and netlist simulations
============================================

.. code-block:: text

   Level                     Cells    SLVT  SLVT %   Flops   Gated  Gated %
   port_slice                36270       0    0.00    8065    8057    99.90
   ring_stop own             53377       0    0.00   10115    9850    97.38
   stop (4 slices)          198457       0    0.00   42375   42078    99.30

   SCAN SHIFT PASS: port_slice, 10 chains, longest 807 flops, 4 SRAM macros disabled
   SCAN SHIFT PASS: ring_stop, 48 chains, longest 883 flops, 24 SRAM macros disabled
   FOUR STATE PASS: 1327 cycles checked from cycle 2, no unknown control output
   BIST PASS: mbist_done after 647 cycles, mbist_fail 0

The scan shift runs watch every SRAM's chip and write enables through
every shift, so the enables' gating by ``scan_en`` now stands on the final
netlists of the closure RTL.

5 Flat timing
=============

``make flat-timing`` timed both final netlists together, each slice from
its own netlist and extraction (``read_spef -path`` for each copy), with
propagated clocks, one mode and corner a session:

.. code-block:: text

   mode   corner setup WNS  setup TNS  hold WNS   hold TNS     skew   lat min   lat max port skew  result
   func   slow    -28.841  -4851.166    35.183      0.000    107.7     444.3     632.5     81.5  FAIL
   shift  slow   4018.060      0.000    35.183      0.000    107.7     444.3     632.5     96.8  PASS
   mbist  slow    -28.841  -4851.166    35.183      0.000    107.7     444.3     632.5     81.5  FAIL
   func   fast    205.121      0.000    10.687      0.000     84.9     247.6     379.0     74.3  PASS
   shift  fast   5043.393      0.000    10.687      0.000     84.9     247.6     379.0     74.3  PASS
   mbist  fast    205.121      0.000    10.687      0.000     84.9     247.6     379.0     74.3  PASS

Times are in picoseconds. The worst setup path runs from the ring input
``ring_ccw_in_beat[152]`` into ``u_ccw_lane.r1_payload[152]`` in the east
end region, a path that sign-off, which times the slices by their views,
does not report as its worst. Hold passes at both corners in every mode:
flat, the core egress inputs of slice 1 that sign-off's view-based timing
gives -16.4 ps at FF do not miss, so the slice's view states their hold
more strictly than its netlist needs. The cause of that difference was not
traced.

6 What was not run
==================

The hand-off's timing views and SPEF of the top were not written: the
router's extraction refuses a layout with shorts (RCX-0577), and
``make handoff`` stopped there (Top Corner Routing run record, section 4).
The top's DRC and its constraint audits were not run on this layout.
