====================================
Scarba-RDR Ring Stop Design Review
====================================

1 Findings
==========

The plan was checked before design work by working concrete failing cases
through it, and each fault below was fixed in the plan and in the interface
specification. RV-17 to RV-20 come from a second check of the fixed plan,
and RV-21 to RV-33 from a check of the specification's later changes (the
generation and its count, the discard in reset, delivery priority, the
injection bypass and held room, the reset masks and the tracker size).
RV-34 onwards come from a check of the later changes that alter the
architecture: the generation count's step and limit, the per-slice response
valid, the slice's root gate enable with its response registers ahead of the
gate, the strap copies in the slice and the outgoing beat pins on the spine
edge. A serious finding names at least one test, model or run that covers
it, or is marked open. Bench
run names are those of the top-level testbench, and the three models run
with ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RV-1
     - Both rx channels bring beats 0, 0, 1, 1 in step. With one queue per
       channel both heads want the same bank about every other cycle. A
       four-place queue overflows after about 12 lines, a beat is lost and
       its entry never completes.
     - serious
     - Beats are staged by bank, and each bank writes its oldest staged beat
       from either channel. ``STAGE_DEPTH`` and the ``rx_hold`` rule come
       from the pipeline model, using the rule that a stop sends both beats
       of a line before its next line. A beat counts as received once
       written.
     - pipeline model, same_bank run, backpressure run
   * - RV-2
     - A clean response arrives before memory's data. The entry was freed at
       the response, the core received the line's old contents with valid
       check bits, and memory's beats later landed in a line granted again.
     - serious
     - The response code says whether a line was or will be supplied. A
       clean response always has a line, and the entry waits for both of
       its beats.
     - message model, workload run, responses run
   * - RV-3
     - ``rst_n`` is low for 20 cycles in mid-traffic. Clearing R1 to R3 loses
       passing beats owed to other stops, and not clearing them lets
       power-up contents circulate. The configuration decoder left reset
       before the slices.
     - serious
     - ``rst_n`` leaves the ring passing beats. ``ring_rst_n`` clears the
       ring's valid and reservation bits at power-up. One reset register at
       the top releases every unit in the same cycle.
     - resets run
   * - RV-4
     - A tag granted before a reset gets its response and beats after its
       entry was granted again, and the old line reaches the new request
       with valid check bits.
     - serious
     - For 256 cycles after ``rst_n`` ends the tracker grants no tag and
       drops and counts every arrival. RV-17 extends this fix.
     - message model, resets run
   * - RV-5
     - One request's response frees its entry in cycle 2, nothing else is
       pending, the root gate closes in cycle 3 and the SRAM read never
       happens. Reset needs edges that a closed gate withholds, memory test
       gets no clock, and a standing tag offer would hold the gate open in
       idle.
     - serious
     - The root gate stays open while any line is in use or any stage,
       queue or staging place holds something, on any incoming valid or tag
       request, on a configuration access, during either reset and the
       cycle after, and while ``mbist_mode`` is high. Tags are requested by
       the core, so the request wakes the slice.
     - idle run, resets run, mbist run
   * - RV-6
     - At full load each line costs one write and one read in each
       single-port bank, so both banks are busy every cycle. A lost write
       cycle at a grant hand-over, or all four slices sending into one
       direction, leaves slots unfilled, about 28 GB/s against 31.9.
     - serious
     - A two-line write buffer per direction takes up to two beats a cycle.
       Beats bypass to the head buffer while the SRAM is empty, writes use
       only the bank that the read is not using, and the arbiter hands over
       without a dead cycle.
     - injection model, workload run. Open: with random destinations the
       workload run gives 27.78 and 28.03 GB/s, because a slice sends its
       lines in order across both directions (plan, section 10.2)
   * - RV-7
     - Entry 17 is released at its response in cycle 2 and granted again in
       cycle 3, while the old line 17 reaches the core in cycles 6 and 7, so
       the core cannot tell the two apart. With the tracker's own cycles a
       48-entry port gives 0.48 lines a cycle.
     - serious
     - The tag names the receive-buffer line, which is held until the core
       takes beat 1. The entry is released on its own and found from the
       line. The port goal is 0.96 of entries / 96 lines a cycle.
     - message model, port_peak run
   * - RV-8
     - A steady pass-through stream fills every slot at this stop's R2. The
       stop inserts nothing, its queue fills and its slices stall without
       bound.
     - serious
     - After ``RESERVE_WAIT`` cycles of waiting the stop reserves a slot,
       which every stop honours, so it gets a slot in each ring loop in which
       that slot returns free.
     - reservation run
   * - RV-9
     - A centre column of 95 x 130 um holds 6,471 um2 of macros and about
       8,800 flip-flops, about 89% full. The top's flip-flops alone are over
       half of its 17,000-cell estimate.
     - serious
     - The centre column is about 165 um wide with the flip-flop groups at
       the spine crossing. The top's estimate is raised toward 20,000 cells
       and settled at the first synthesis.
     - top placement density map
   * - RV-10
     - The slices' core-side edges were the die edges, so the top could
       neither reach the core pins nor place the buffers that every port
       needs.
     - serious
     - A 4 um band of top rows runs along each long edge.
     - sign-off electrical check at the top
   * - RV-11
     - In a 50 um slice about 710 horizontal tracks pass a 64x256 macro row,
       and the pin arrangement made 520 to 658 signals pass one.
     - serious
     - The slice is about 55 um tall, with about 8 um of rows beside its
       macro row. Pins are placed so that a macro row is passed by one rx
       bus and a few tens of control signals. The slice grows if global
       routing overflows.
     - slice placement congestion map
   * - RV-12
     - The kit's SRAM Liberty charges 2.69 pJ of clock energy every cycle,
       enabled or not. Power and IR would be judged at 64.6 mW of SRAM power
       instead of the specified 27.2 mW, and the specified scaling with the
       access rate could not be applied.
     - serious
     - The project's Liberty views of both macros keep the kit's timing and
       charge 3.0 pJ and 0.4 pJ per access, from a committed script.
     - SRAM view test (``make test-views``), sign-off power and IR checks,
       idle run
   * - RV-13
     - A configuration write with a one-bit error was written uncorrected,
       responses left with wrong check bits, and configuration reads had no
       way back onto the ring.
     - minor
     - The decoder checks and corrects requests, generates check bits for
       its responses, and is a fifth requester of the injection queues.
     - config run
   * - RV-14
     - Leaving memory test without a reset left March patterns, all valid
       codewords, to be delivered as data.
     - minor
     - Memory test is entered and left only through ``rst_n``, and the
       functional logic is held in reset while it runs.
     - mbist run, followed by traffic
   * - RV-15
     - A copy mirrored about the x axis cannot keep both M4 and M6
       short-edge pins on the top's tracks.
     - minor
     - Short-edge pins are on M4 only and long-edge pins on M5, and the
       slice outline is a whole number of rows and tracks.
     - floorplan check script
   * - RV-16
     - The spine carries about 700 bits at 64% of its M4 and M6 tracks when
       30 um wide, and the longest response route is about 400 um, not half
       the strip.
     - minor
     - The spine is sized at about 65% track use, and the response
       broadcast is given a whole cycle with no logic.
     - top placement density map, sign-off electrical check at the top
   * - RV-17
     - A stale line from a busy queue elsewhere on the ring arrives more
       than 256 cycles after ``rst_n`` ends, so the drain window alone lets
       it land in a new tag with the same line.
     - serious
     - Each slice keeps a 4-bit tag generation, advanced at the end of
       every ``rst_n`` and cleared only when both resets are low (RV-22).
       Granted tags and
       data beats carry it, and arrivals of another generation are dropped.
     - message model, resets run
   * - RV-18
     - A stop held in reset or in memory test leaves every beat addressed to
       it on the ring. The ring fills with such beats and other stops can no
       longer insert.
     - serious
     - A slice extracts the data beats addressed to it whenever its
       ``rx_hold`` is low, in reset and memory test too. Such a beat is
       taken by a held entry that waits for it or dropped, and
       configuration beats for the stop are discarded, so every slot is
       freed (interface specification, section 4.2).
     - resets and mbist runs, with the stop in reset or memory test while
       its direction is full of beats for it and while its reservation
       would sit on such a beat
   * - RV-19
     - Resetting a stop throws away lines it has already accepted from its
       cores, so requesters elsewhere wait for them without end.
     - serious
     - The egress and injection paths are reset only by ``ring_rst_n``. A
       line half sent when ``rst_n`` falls is completed with a poisoned beat
       1. The queue macros start their memory test only once the injection
       path is empty.
     - injection model, resets run, mbist run
   * - RV-20
     - Under traffic on both rx channels, staged writes served ahead of
       deliveries delay the first ingress beat beyond the 7-cycle limit.
     - serious
     - Delivery reads have priority over staged writes in each bank. The
       staging depth and the hold rule are derived again in the pipeline
       model with that priority.
     - pipeline model, responses run, same_bank run
   * - RV-21
     - The bound on a stale beat's age, 4,704 cycles, leaves out the wait
       for a reservation. With ``RESERVE_WAIT`` at 32 a full remote queue
       drains in about 8,800 cycles, and ``RESERVE_WAIT`` 0 gives no bound,
       so 16 quick resets can still bring a stale generation back.
     - serious
     - ``RESERVE_WAIT`` holds 1 to 32, and a write outside that range
       stores the nearer limit. With 32 the worst age is 12,293 cycles,
       since the head buffer, the arbiter's other lines, a slice line held
       behind the other direction and the wait for a slot to mark also
       count. The step is 840, so 15 steps are 12,600 cycles, and the count
       is limited to 16 steps (interface specification, section 9.2). The
       bound assumes that each beat is taken on its first pass. This is
       superseded by the held entries of RV-37: no age bound or count is
       used for correctness any more, and ``RESERVE_WAIT`` keeps its range.
     - message model runs ``messages`` and ``messages_count``; config and
       reservation runs (``RESERVE_WAIT`` range)
   * - RV-22
     - ``ring_rst_n`` alone clears the generation without a drain window,
       so an old tag's beat can match a new tag, and entries whose beats
       were not lost stop matching.
     - serious
     - The generation and its count are cleared only when both resets are
       sampled low at the same edge, and ``ring_rst_n`` alone leaves them
       (interface specification, section 9.1).
     - resets run (ring reset alone, both resets together)
   * - RV-23
     - Responses are broadcast to every slice, so a response matched by line
       and generation alone could release another port's line.
     - serious
     - Already handled. A slice ignores responses whose tag names another
       stop or port, and does not count them. The specification now says so.
     - responses run, which sends responses for every port; a directed case
       with one line outstanding in two slices is not written yet
   * - RV-24
     - The slice's root gate list had no term for the drain window, so an
       idle slice would stop counting it.
     - serious
     - Already handled in the RTL, whose gate stays open while the window
       or the count is open. The plan's list now names it.
     - idle run, resets run
   * - RV-25
     - A core that holds beat 1 of a line across ``rst_n`` sees it taken as
       beat 0 of a new line after the poisoned completion.
     - serious
     - A core withdraws the rest of a half-sent line when ``rst_n`` falls.
       This is a rule for the core, stated in the interface
       specification.
     - resets run, which checks the poisoned completion; the rule on the
       core is not checked
   * - RV-26
     - Ingress beat 0 taken at the edge that samples ``rst_n`` low is never
       followed by beat 1.
     - minor
     - The core discards such a line. Stated in the specification.
     - resets run
   * - RV-27
     - A discarded beat that carries another stop's reservation must keep it,
       or that stop starves.
     - minor
     - Already so in the RTL. Stated in the specification.
     - reservation run
   * - RV-28
     - ``ring_rst_n`` at one stop alone clears other stops' reservations as
       they pass, and they never reserve again.
     - serious if ``ring_rst_n`` is used at one stop alone
     - ``ring_rst_n`` is asserted at every stop in the same cycles, only
       together with ``rst_n`` and only at power-up (interface
       specification, section 9.1). Every reservation flag and mark is then
       cleared at once, so no stop keeps a reservation whose mark was
       removed. No timeout is added, since the held entries of RV-37 need
       the same rule.
     - a rule for the chip; the bench asserts that ``ring_rst_n`` is low
       only while ``rst_n`` is low
   * - RV-29
     - A configuration request discarded in reset gets no response.
     - minor
     - Stated in the specification. The requester times out.
     - resets run
   * - RV-30
     - ``QUEUE_STATUS`` read after ``rst_n`` with lines still queued.
     - minor
     - Already so in the RTL, which clears it with ``ring_rst_n`` only.
       Stated in the specification.
     - config run
   * - RV-31
     - A core that waits long between beat 0 and beat 1 holds the queue
       of that direction for its line, and the held room needs room in both
       queues, so a lone slice drops to two beats in three cycles when the
       other queue is full.
     - minor
     - Each slice names the head of its egress queue and its direction on
       ``tx_beat`` bits 306 and 307 (interface specification, section
       11.2). A queue holds room only for a slice that names a beat for its
       direction, at the slice's beat 1 or while it is idle, so two ports
       sending in opposite directions and a lone port beside a full queue
       move one beat a cycle (section 5.2).
     - one_port run (``port_egress_beats_per_cycle`` 1.0, lone port with
       the counter-clockwise queue full); model runs ``injection_lone`` and
       ``injection_lone_no_hold``
   * - RV-32
     - The port throughput goal of 0.96 x entries / 96 is below the plain
       proportion of the requirements (entries / 96), and an entry is held
       three cycles past its 96-cycle response.
     - serious
     - The goal counts the stop's own response path, release and grant on
       top of the fabric's 96-cycle response: 0.96 x entries / 96 is
       entries / 100, four cycles of the stop's pipeline (plan, section 9;
       interface specification, section 5.3). The design holds an entry for
       99 cycles, and at 32 entries the bench measures 0.3200 lines a cycle.
     - port_peak run
   * - RV-33
     - The plan's positions and the R3 placement were those of the 701 um
       strip with R3 at the edge.
     - minor
     - The plan and the interface specification now place R3 in the spine
       and say which positions are still the planned ones.
     - slice and top placement runs
   * - RV-34
     - On the routed slice the root gate's enable missed setup against the
       gate's early clock by up to 20 ps. The late paths came from the pins:
       the response tag and stop compare (20 ps), the busy flags' logic with
       ``core_egress_valid`` (18 ps), the response valid pins (13 ps) and the
       beat address compare from the strap pins (2 ps).
     - serious
     - The top raises each slice's response valid only for its own tags
       (e6f8037). The enable is the pins and ``awake_q`` alone, and
       ``awake_q`` takes the busy flags (7cbcd40). The straps are copied
       into slice registers (b2b3674). Responses are captured in tracker
       registers on the clock ahead of the gate, which opens on their valid
       flag (787ea94). These registers take the place of the slice's input
       register at edge k+1, so the latency stays 6 cycles. A response in
       the gate's last open cycle is captured all the same and taken at the
       next edge, and a stale one is dropped and counted. Every busy flag of
       the tracker, receive buffer and egress path rises only at an edge
       opened by an arrival or a set flag, except the line and entry counts
       after a grant (RV-35).
     - routed slice timing runs, every bench run (responses run at b8b1019:
       ``cresp_to_ingress_cycles`` 6, pass); the last-cycle and stale
       responses were checked by a directed slice simulation that is not
       kept as a test
   * - RV-35
     - A core takes a tag and lowers ``core_tag_valid`` in the next cycle.
       The grant register is not a busy flag, so ``awake_q`` is low at the
       edge at which the line and entry counts rise, and the slice stops its
       clock with a line in use. The interface specification (section 11.2)
       still says that the gate opens on either response valid pin, and the
       plan's gate table (section 4.2) still lists a valid response input,
       a line in use and the status flags as direct conditions.
     - minor
     - No RTL change. The grant is complete at that edge, the tag offer
       would not change at the next one, and any later response, beat or
       request wakes the slice. Both documents are to describe the enable as
       built: the pins, the response flag and ``awake_q``.
     - directed slice simulation (not kept); the interface specification
       (section 11.2) and the plan (section 4.2) now describe the enable as
       built
   * - RV-36
     - ``stop_id`` changes in the cycle in which ``rst_n`` rises, which
       section 2.2 of the interface specification allows. In the first
       cycle after the reset the top's strap register holds the new number
       and the slice's copy, loaded from it one edge later, the old one. A
       data beat for the new number at R1 is taken off the ring by the top
       and not captured by the slice, so it is lost without a count in
       ``DROPS``. A beat for the old number is captured and counted while
       the top leaves it on the ring.
     - minor
     - The specification (section 2.2) now requires ``stop_id`` constant
       from the cycle before ``rst_n`` rises. The beat falls in the drain
       window, so only ``DROPS`` is affected. This is a rule for the chip,
       and no test holds the strap to it.
     - directed slice simulation (not kept); the rule is not checked
   * - RV-37
     - The age bound of 12,293 cycles assumes that every beat is taken on
       its first pass. A head beat at stop S reserves a slot whose beat is
       for a slice at stop D whose ``rx_hold`` is high as it passes. At S's
       R2 the slot is still valid and not taken, so S neither fills it nor
       clears the reservation, and its head waits another loop of 36 cycles
       with no new reservation. A configuration request that meets a busy
       decoder, or the counter-clockwise one of two requests in a cycle,
       does the same, and a stale beat left by ``rx_hold`` at its own slice
       arrives one loop later per pass. The span of 12,600 cycles leaves 307
       over the bound, so nine such loops among the 152 insertions and the
       final arrival break it. Nothing bounds how often a beat is left.
     - serious
     - An entry that waits for its response or a beat when ``rst_n`` falls
       is held with its line through the reset, takes its own messages by
       line whatever their generation, and the drain window lasts until
       every held entry has its response and the beats its code promises.
       Beats and responses for a stop in reset or memory test are still
       taken by its slices, so none that a held entry waits for is lost. A
       line is granted again only after every message of its previous tag,
       for any delay or number of passes, and the leaky count is removed
       (interface specification, sections 9.1 to 9.3).
     - message model runs ``messages`` (no life limit, passes),
       ``messages_passes`` and ``messages_wrap`` (the earlier rule's
       failure found); resets run (the stale beat after sixteen quick
       resets of section 9.3)
   * - RV-38
     - ``rst_n`` and ``ring_rst_n`` are asserted together at a stop in
       mid-traffic, which the specification does not forbid. The generation
       is cleared to 0 and the count to zero, so the generation is 1 again
       when ``rst_n`` ends, as it was from power-up, and the window lasts
       only 256 cycles. A core at another stop still owes a line for an old
       tag of generation 1. It
       offers the line within 96 cycles, the line waits in a full queue for
       up to 11,360 cycles and then matches a new tag of the same line, and
       the old data is delivered with valid check bits after one reset.
     - serious
     - The specification (section 9.1) now allows both resets together
       only at power-up of the whole chip, when no core owes a line. This
       is a rule for the chip. The other fix, a full reset that keeps the
       generation and sets the count to its limit, would delay the first
       grant after power-up by 12,600 cycles.
     - resets run (both resets together after quick pulses); the rule on
       the chip is not checked

2 Closure findings
==================

The first full pass left both levels routed and signed off once, with the
slice layout of 7a0f47d and the top layout of a189eeb. Its misses and the
findings of the review that followed are listed below, each with its fix at
the cause and the run or test that covers it. The run records named are in
runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - CL-1
     - Setup missed by 38.2 ps at SS on 26 endpoints from
       ``coreN_egress_valid`` and ``coreN_tag_valid`` into the slices' root
       gate enables, because the gate sees the clock about 280 ps ahead of
       the registers and the pins reached its enable directly.
     - serious
     - The core valid inputs, ``cfg_valid`` and the rx input registers are
       captured on the free branch ahead of the gate, which opens on them in
       the next cycle. The core ready registers run ahead of the gate and
       rise only for a cycle in which it is open. The wake latency is one
       cycle (interface specification, section 5.5), and the configuration
       access is made one cycle after ``cfg_valid`` (section 11.2). Only the
       two reset registers reach the enable, since a reset must act at its
       first edge.
     - idle run (requests in the first cycle after an idle window, first
       transfer at edge j+2); the idle gate check; Closure RTL run record
   * - CL-2
     - Egress moved two beats in three cycles for two ports sending in
       opposite directions, and for a lone port beside a full queue (RV-31).
     - serious
     - See RV-31: each slice names the head of its egress queue, and a queue
       holds room only for a slice that names a beat for its direction.
     - one_port run (``port_egress_beats_per_cycle`` 1.0 against the goal
       of 1.0, lone port with the counter-clockwise queue full)
   * - CL-3
     - Scan shift enabled and wrote the SRAMs from the chains' contents
       (4,520 enables in 2,000 cycles of an RTL run with random inputs).
     - serious
     - The SRAM wrapper holds chip and write enables low while ``scan_en``
       is high (interface specification, section 9.4).
     - scan shift simulation of the netlists (``make gatesim``), which fails
       on a netlist with one SRAM enable fed from a scan flop
   * - CL-4
     - A stale beat could match a new tag after quick resets, since nothing
       bounds how often a beat is left on the ring (RV-37, RV-21).
     - serious
     - See RV-37: waiting entries are held through ``rst_n`` and the drain
       window lasts until every held entry is settled. RV-28 is settled by
       specifying ``ring_rst_n`` only together with ``rst_n`` at power-up.
     - message model runs; resets run with the stale beat of section 9.3 and
       responses for held entries at the reset edges
   * - CL-5
     - Three mutants survived: the stop-range bit, a gate enable that only
       adds clock edges, and the beat after a retry without a line while an
       earlier beat waits.
     - minor
     - The retry case is run by ``same_bank`` (20 trials on ports 0 and 3)
       and kills its mutant. The changed RTL no longer draws a stop-range
       mutant. A header row's gate held open only adds clock edges and
       survives in sign-off's mutant check, whose bench cannot carry a gate
       monitor. The design stays as it is.
     - mutant check 29 of 30 and 20 of 20 in control logic; the bench's
       gate count catches the survivor under the simulator
       (``+fault_row_gate_open`` in ``make bench-faults``)
   * - CL-6
     - The false path to ``scan_out`` in func and mbist had no proof.
     - minor
     - Removed at both levels. The slice met its budget by 261.5 ps without
       it. The top missed by 63.2 ps through two buffers that the flow had
       never repaired, because its own mode carried the exception, and the
       flow now repairs them.
     - sign-off slack in func and mbist at both levels (constraints
       document, section 4)
   * - CL-7
     - RV-32, the port throughput goal of 0.96 x entries / 96.
     - minor
     - Derived in the plan (section 9) and the interface specification
       (section 5.3). See RV-32.
     - port_peak run
   * - CL-8
     - The top's tree was the tree builder's own: 5 to 16 levels, insertion
       270 to 588 ps and 318 ps across its sinks, and 112 ps of skew at the
       slice-boundary port registers in the flat netlist. The planned trunk
       was not built.
     - serious
     - A buffered trunk runs from the root at the north edge to the spine and
       along it to the slices' clock pins, with taps for the column quarters,
       the spine, the end regions and each SRAM, and the tree builder below
       the taps (``flow/ring_stop/clock_trunk.tcl``). The taps are matched to
       the slices' stated insertion at the tree step and again on the global
       routes (``clock_rematch.tcl``). Routed, the taps lay within
       24.4 ps at SS, against 90 ps before the second matching, and
       sign-off missed by 4.9 ps (setup) and 0.9 ps (hold) on one endpoint
       each (42649fa). The closure top of bab328f missed setup by 63.6 ps
       at the slices' core egress inputs; its cause is CL-15. The trunk
       now has no rule of its own (CL-17).
     - Top Clock Trunk and Closure Sign-off run records; the top's slack
       check
   * - CL-9
     - The slice's slow view stated a minimum period of 1,023.8 ps against
       989.2 ps in its own timing, and the top read it as a 23.8 ps miss at
       each slice clock pin.
     - serious
     - The view writer states the period at the largest clock slew of its
       tables (313.5 ps). The clock pin drove the root gate and the free
       tree's first buffer directly, and that buffer slows far more with
       slew than the gate, with no common path to credit. One BUFx12f at
       the pin now drives both (``CLOCK_PIN_BUFFER``), and the slow view of
       46a6d6a states 988.5 ps, equal to the slice's own timing.
     - Hold Buffers run record, section 5; the top's min-period check
   * - CL-10
     - Hold missed by 5.1 ps at FF on four ring inputs, where the routed
       repair kept 3 ps.
     - serious
     - Sign-off's extraction gave these paths 6.5 to 7.0 ps less slack than
       the flow's. The routed repair of the top keeps 12 ps
       (``ROUTE_HOLD_MARGIN``).
     - Closure RTL run record, section 2; the top's slack check
   * - CL-11
     - 8,267 hold buffers in each slice and 13,753 in the top, about 47,000
       of the stop's 225,260 cells, twice the plan.
     - serious
     - In the slice, scan chains are ordered by clock gate, each SRAM is
       clocked from two levels below the root gate through its own buffer,
       and the kit's HB delay cells are freed for repair (synthesis still
       bars them), which left 1,435 hold buffers (46a6d6a). The top frees
       the delay cells too, and its trunk (CL-8) removes most of its port
       buffers. The plan's counts follow synthesis (28,200 a slice, 25,700
       for the top).
     - Hold Buffers run record; ``make cell-classes-LEVEL``
   * - CL-12
     - The top's routing check found 22 markers and DRC two M6.S.2 markers,
       all where the top's wires meet the slices. Vias onto 0.084 um M5 pins
       had no M6 track inside in some orientations, vias onto the inner-end
       M4 pins met an M5 routing keep-out that the abstract wrote as metal,
       spine-edge neighbours three tracks apart jogged into each other on one
       M6 track, and merged abstract obstructions counted as wide metal.
     - serious
     - Long-edge M5 pins are 0.12 um deep, with M4 and M6 kept clear over
       them after the power grid. The spine-edge configuration and outgoing
       rows take every fourth track. The abstract leaves out the slice's
       routing keep-outs and gives its M6 obstructions the least width
       (1da9696).
     - Slice Pins and Abstract run record; the top's routing check of
       1da9696 found no marker
   * - CL-13
     - The slice's constraint audits timed out on a shared machine, and the
       top's whole run was stopped by the out-of-memory killer with DRC
       beside its routing check.
     - serious
     - The slice runs with six times the default time-outs, from the audits'
       measured 68 to 90 minutes. The slice's whole run of this pass ran
       with only the top's layout and CI beside it, not alone. The top's
       whole run was not made in this pass (Closure Sign-off run record).
     - Closure Sign-off run record; ``runs/signoff.csv``
   * - CL-14
     - The project's own measurements did not all reach a judged result:
       ``make ir-maps`` annotated no slice pin, and flat timing could not
       time scan shift.
     - serious
     - The activity scope names each slice plainly, the drop maps are solved
       from layer resistances with the power set per instance, and each
       slice is drawn with its own activity. Flat shift timing leaves
       ``scan_en`` free at the clock gates and holds each flip-flop's scan
       enable at 1, with the checks at D left out. Power is split by level,
       standard cells and SRAMs apart, at TT and SS.
     - Measurements run record; the scripts' tests in ``tests/``
   * - CL-15
     - The closure top of bab328f clocked the slices' registers 63 to 83 ps
       after its own at SS, TT and FF (``make clock-latency``), so the
       slices' outputs missed setup into the column and the core egress
       inputs took six hold cells that then missed setup by 63.6 ps.
     - serious
     - The taps had been matched on the global routes, whose estimate read
       the trunk's two 125 um segments to the slices 45 to 50 ps short and
       the taps' trees 23 ps long. They are now matched once more on the
       routed, extracted trunk ahead of the routed repair
       (``clock_routed_match.tcl``): the slices first to the latest of
       them, then every other tap to their register mean, with the changed
       buffers placed and routed by the router. In the routing of run C the
       matching changed seven buffers and put the taps within 12 ps of the
       slices' mean of 528.3 ps.
     - Top Clock Corners run record; the top's slack check
   * - CL-16
     - The ring inputs missed hold by 12.7 ps at FF into the west end
       region's registers on bab328f, behind a routed repair that kept
       12 ps.
     - serious
     - The end tap's first matching buffer was driven over 262 um of bare
       wire, 124 ps at FF, which does not shrink from SS to FF as the
       column taps' cells do. The end taps are now fed through repeaters
       at most 65 um apart (``CLOCK_FEED_STEP``).
     - Top Clock Corners run record; the top's slack check
   * - CL-17
     - Detailed routing of the top leaves markers at the east slices'
       inner ends, where 64 spine-edge pins of each slice lie in the 16 um
       next to the corner and the spine's top-row nets pass over the
       slice's edge: 82 markers in run C, and each routed repair round
       after it was undone for them. The closure top of bab328f had two
       there.
     - serious
     - Fixed in 3304053. A rule of twice the spacing on the trunk, M6
       blocked over the slices or at their corners, and half the
       global-route capacity of M6 and M7 along the inner ends were each
       tried and did not clear it
       (blocking overflowed global routing 2.2 to 2.6 times). In run F the
       routed repair kept only the rounds whose routing added no marker
       (rounds 3 and 9 of the first 11, hold from -18.4 to -6.6 ps); where
       markers remain after it, the repair now goes on in plain rounds, so
       that timing is repaired though the markers stay. Two more attempts
       did not clear it: the slice's configuration row on every eighth
       track failed the slice's own global routing, since the outgoing
       row then ran 22 um further over bank 1's macros, and soft placement
       blockages over the channels emptied them but left the window at
       138% in global routing and 173 markers after detailed routing. The
       window holds the east slices' inner-end buses turning out of the
       spine and buffered nets between the column and the spine, over the
       slice's free tracks at the corner. The top's own nets there were
       those of the clockwise queue's head and the insertion muxes ahead
       of R3, placed at the channel's mouth between the column and R3.
       Each head and its muxes are now held in the column beside the
       spine; the routed top keeps no marker, and sign-off's routing check
       and LVS pass.
     - Top Clock Corners and Top Corner Routing run records; the top's
       routing check
   * - CL-18
     - With the knot gone, the top of 3304053 missed setup by 24.3 ps at
       SS out of the slices and hold by 20.9 ps at FF into them, where the
       flow's own timing gave -5.8 and -4.1 ps.
     - serious
     - Sign-off's parasitics put the ends of the long trunk 11 to 32 ps
       later than the router's extraction does, with the same wire totals,
       and the column's taps within 5 ps. The routed matching now meets
       the taps as sign-off reads them, and the routed repair times the
       slices' input checks with that difference at their clock pins:
       setup -7.5 ps and hold -15.9 ps at f4d19c5. Fixed in 50c8538 with
       the regions dropped after global placement (CL-19) and 15 ps of
       setup kept by the routed repair: setup +3.9 ps at SS and hold
       +1.1 ps at FF in the release run at 4274092. The slices still move
       against the top's registers by 14 to 25 ps from SS to FF (dbea248).
       The slice's core input budgets of 12f56cc (490 ps, and -40 ps for
       hold) keep its early-register paths short and pad its late-register
       paths inside the slice. The clock pin difference that the routed
       repair allows was measured again on 4b39168 (dbea248): 10 to 15 ps
       at SS and 9 to 13 ps at FF, where 24 to 32 ps had made the repair put
       125 ps (SS) of delay cells ahead of slice 1's ``core1_egress_valid``
       pin and flat timing miss setup by 14.7 ps. On dbea248 the top meets
       setup by 39.4 ps at SS and hold by 4.3 ps at FF, and flat timing
       meets setup by 23.3 ps.
     - Top Corner Routing run record, section 6.3; Top Clock Balance run
       record; the top's slack check
   * - CL-19
     - The top's clock check found 61.7 ps of slew at TT against 60 ps at
       one queue-head entry of f4d19c5, whose leaf buffer stood 15 um from
       its sinks.
     - serious
     - The legalizer and the tree builder keep every cell that is not a
       region's member out of the region, inclusive or not, so all 64 leaf
       buffers of the head entries stood on the head regions' edges, and
       repair buffers were kept out too. Fixed in 50c8538: the regions are
       dropped once their members are placed. The leaves stand within
       2.6 um of their sinks' centre, and the largest register clock slew
       at TT is 24.9 ps.
     - Top Clock Balance run record, sections 2 and 3; the top's clock
       check
