==========================================
Scarba-RDR Ring Stop Data Router Interface
==========================================

1 Overview
==========

The ring stop ``ring_stop`` connects four cores to both directions of the
processor's data ring. It extracts beats addressed to its cores, inserts
their outgoing beats into free ring slots, and holds data supplied by another
cache in a speculative receive buffer until the combined response for its tag
is clean. Each core is served by one copy of the partition ``port_slice``.

Everything is clocked by ``fab_clk`` on its rising edge. All resets are
synchronous and active low. A cycle is the time between two rising edges, and
"edge k" is the rising edge that ends cycle k-1 and starts cycle k.

This document specifies what is seen at the ports and registers, fully enough
to verify the block from it. Where two requests can meet on one address or
resource, it gives the outcome or says that the order is free.

2 Top-level ports
=================

2.1 Port list
-------------

The ports of ``ring_stop`` are listed below. ``N`` stands for 0 to 3, and core
N is served by slice N.

=============================  =====  =====  ==================================================
Port                           Dir    Width  Content
=============================  =====  =====  ==================================================
``fab_clk``                    in     1      clock, 1.0 GHz in function, 100 MHz in scan shift
``rst_n``                      in     1      stop reset, synchronous, active low
``ring_rst_n``                 in     1      ring reset, synchronous, active low
``stop_id``                    in     4      strap, this stop's number, 0 to 11
``ring_cw_in_beat``            in     320    clockwise beat from the stop to the west
``ring_cw_out_beat``           out    320    clockwise beat to the stop to the east
``ring_ccw_in_beat``           in     320    counter-clockwise beat from the stop to the east
``ring_ccw_out_beat``          out    320    counter-clockwise beat to the stop to the west
``cresp_west_valid``           in     1      combined response at the west edge
``cresp_west_tag``             in     16     its tag
``cresp_west_code``            in     2      its code
``cresp_east_valid``           in     1      combined response at the east edge
``cresp_east_tag``             in     16     its tag
``cresp_east_code``            in     2      its code
``coreN_egress_valid``         in     1      core N offers an outgoing beat
``coreN_egress_ready``         out    1      the slice accepts it
``coreN_egress_data``          in     256    beat data
``coreN_egress_tag``           in     16     destination tag of the line
``coreN_egress_poison``        in     1      the core marks the data bad
``coreN_ingress_valid``        out    1      a received beat for core N
``coreN_ingress_ready``        in     1      core N takes it
``coreN_ingress_data``         out    256    corrected beat data
``coreN_ingress_line``         out    6      receive-buffer line of the tag
``coreN_ingress_beat``         out    1      beat index
``coreN_ingress_poison``       out    1      data is bad
``coreN_tag_valid``            in     1      core N requests a tag
``coreN_tag_ready``            out    1      a tag is granted
``coreN_tag_id``               out    16     the granted tag
``scan_en``                    in     1      scan shift enable
``scan_in``                    in     48     scan chain inputs
``scan_out``                   out    48     scan chain outputs
``mbist_mode``                 in     1      memory test mode
``mbist_start``                in     1      starts the memory test
``mbist_done``                 out    1      memory test finished
``mbist_fail``                 out    1      memory test found a fault
=============================  =====  =====  ==================================================

Clockwise traffic flows from stop k to stop (k+1) mod 12. It enters this stop
at the west edge and leaves at the east edge. Counter-clockwise traffic does
the reverse.

2.2 Timing at the ports
-----------------------

Every input is sampled at the rising edge of ``fab_clk`` and every output is
driven from a register, with the budgets below measured from the mean clock
arrival at the registers.

====================================  =========  ==========
Ports                                 Input      Output
====================================  =========  ==========
``ring_*``                            550 ps     550 ps
``cresp_*``                           500 ps     none
``core*``, ``stop_id``, resets,       400 ps     400 ps
``mbist_*``
``scan_*`` in shift mode              4 ns       4 ns
====================================  =========  ==========

``stop_id`` must be constant while ``rst_n`` is high and in the cycle before
``rst_n`` rises, because each slice copies it into a register of its own. It
may change only while both resets are low, because entries held through
``rst_n`` alone (section 9.2) still compare it with the tags of responses.

3 Formats
=========

3.1 Beat
--------

A beat has 320 bits. The fields are listed below.

==========  =====  ===========================================
Bits        Width  Field
==========  =====  ===========================================
255:0       256    data
264:256     9      check bits of data[127:0]
273:265     9      check bits of data[255:128]
319:274     46     header, header bit h is beat bit 274+h
==========  =====  ===========================================

The header fields are listed below by header bit.

=======  ==============  ===========================================================
Bits     Field           Meaning
=======  ==============  ===========================================================
0        ``valid``       the slot holds a beat
2:1      ``kind``        0 data, 1 configuration write, 2 configuration read,
                         3 configuration response
6:3      ``dest_stop``   destination stop, 0 to 11
8:7      ``dest_port``   destination port (slice) at that stop
14:9     ``line``        receive-buffer line of the tag (data beats)
18:15    ``gen``         tag generation (data beats)
19       ``beat``        beat index within the line
23:20    ``src_stop``    stop that inserted the beat
25:24    ``src_port``    port that sent it (the addressed port for a response)
26       ``poison``      data is bad
27       ``res_flag``    the slot is reserved
31:28    ``res_stop``    stop that holds the reservation
39:32    ``cfg_addr``    configuration register address (configuration kinds)
43:40    ``cfg_seq``     requester's sequence number, echoed in the response
45:44    reserved        written as zero by this stop, passed on unchanged
=======  ==============  ===========================================================

A slot with ``valid`` low is empty. An empty slot may still carry a
reservation. The fields other than ``res_flag`` and ``res_stop`` of an empty
slot are not specified.

3.2 Tag
-------

A tag names the requester and its receive-buffer line. It is 16 bits:
``line`` in bits 5:0, ``port`` in bits 7:6, ``stop`` in bits 11:8 and ``gen``
in bits 15:12. A data beat carries its tag in ``line``, ``dest_port``,
``dest_stop`` and ``gen``.

3.3 Line
--------

A line is two beats. Beat 0 carries data bytes 0 to 31 and beat 1 bytes 32 to
63. Every stop inserts beat 0 and beat 1 of a line into one ring direction
before any beat of its next line in that direction. Configuration beats are
single beats with ``beat`` 0.

3.4 Check bits
--------------

Each 128-bit half of the data has its own Hsiao SEC-DED code of 9 check bits.
The column of data bit i (0 to 127 within the half) is a 9-bit value. The
columns are all 84 values of weight 3 in ascending numeric order, followed by
the first 44 values of weight 5 in ascending numeric order. Check bit j is the
exclusive OR of the data bits whose column has bit j set. The column of check
bit j is the value with only bit j set.

The syndrome is the stored check bits exclusive-ORed with the check bits
computed from the stored data. A zero syndrome means no error. A syndrome
equal to a data column means a single error in that data bit, which is
corrected. A syndrome of weight one means a single error in a check bit, and
the data is taken as it is. Any other syndrome is an uncorrectable error.

Check bits are generated where the data enters the ring and checked where it
leaves. Ring registers, queues and buffers carry them unchanged.

3.5 Combined response
---------------------

A combined response carries a tag and a two-bit code, listed below.

======  ==========================================================
Code    Meaning
======  ==========================================================
0       retry, no line was supplied
1       retry, a cache supplied the line before the response
2       clean, memory supplies the line after the response
3       clean, a cache supplied the line before the response
======  ==========================================================

Each tag gets exactly one combined response, on one of the two edges. For
codes 1, 2 and 3 both beats of the line are expected, before or after the
response, in any order and from either ring direction.

4 Ring operation
================

4.1 Pipeline
------------

Each direction has three ring registers. For clockwise traffic R1 is at the
west edge, R2 in the centre and R3 in the spine between R2 and the east
edge. The counter-clockwise
ring is the mirror image. A beat sampled at ``ring_cw_in_beat`` at edge k is
in R1 in cycle k, in R2 in cycle k+1, in R3 in cycle k+2, and is sampled by
the next stop at edge k+3. The ring transit is therefore 3 cycles.

Beats that are not extracted leave unchanged, except for the reservation
fields of section 4.4. A slot whose beat is extracted and that is not filled
again leaves with ``valid`` low.

4.2 Extraction
--------------

A data beat (``kind`` 0) with ``valid`` high, ``dest_stop`` equal to
``stop_id`` and ``dest_port`` equal to P is extracted by slice P. The two west
slices (0 and 2) take clockwise beats from R1 and counter-clockwise beats from
R2. The two east slices (1 and 3) take counter-clockwise beats from R1 and
clockwise beats from R2. A beat is extracted whenever its slice's
``rx_hold`` is low (section 6.3), in reset and in memory test as in normal
operation. A beat that is not extracted stays on the ring and returns after a
loop.

Configuration writes and reads (``kind`` 1 and 2) addressed to ``stop_id``
are extracted at R2 by the configuration decoder (section 8). When both
directions bring one in the same cycle, the clockwise one is taken and the
counter-clockwise one stays on the ring. A configuration response (``kind``
3) addressed to this stop has no consumer here and is discarded, which frees
its slot.

While the stop is in reset (``rst_n`` low, section 9) or in memory test mode,
every configuration beat addressed to ``stop_id`` is discarded as it moves
from R1 to R2, whatever its port, so that its slot becomes free. A discarded
beat keeps its reservation, as an extracted beat does. A request discarded so
gets no response, and its requester must time out (section 8.1). In those
cycles the slices write no beat into the receive buffer. A beat that a held
entry waits for is taken by that entry (section 9.2), and any other is
dropped without a count, since the counters are reset.

4.3 Insertion
-------------

Each direction has an injection queue. A slot at R2 is free when it is empty
or its beat is extracted in that cycle, and it carries no reservation by
another stop. In a cycle in which a free slot is at R2 and the queue of that
direction holds a beat, the head beat is placed into the slot and goes to R3.
The decision is made in the cycle in which the slot reaches R2.

An inserted beat has ``src_stop`` equal to ``stop_id``, ``res_flag`` low and
reserved bits zero.

4.4 Slot reservation
--------------------

When the head of a queue has waited ``RESERVE_WAIT`` cycles (1 to 32, default
32) with a beat ready and no free slot, the stop reserves a slot. It writes
``res_flag`` high and ``res_stop`` equal to ``stop_id`` into the next beat at
R2 that is valid, not extracted here and carries no reservation. A stop holds
at most one reservation per direction. A stop that extracts a reserved beat
leaves the slot empty with its reservation. No other stop fills it. When the
reserved slot returns free to the reserving stop, that stop fills it from its
queue and clears the reservation, or clears the reservation and leaves the
slot empty if its queue is empty. A reserved slot that returns still full
keeps its reservation and passes on, and the stop fills it on a later loop.
Each stop therefore gets at least one slot in each ring loop in which its
reserved slot returns free.

4.5 Direction of outgoing beats
-------------------------------

The direction of a line sent by a core, or of a configuration response, is
chosen from the hop count d = (``dest_stop`` - ``stop_id``) mod 12. The line
goes clockwise for d from 1 to 5 and counter-clockwise for d from 7 to 11. For
d = 6 a data line goes clockwise when bit 0 of its ``line`` is 0 and
counter-clockwise otherwise, and a configuration response goes clockwise. A
line addressed to this stop itself (d = 0) goes clockwise round the whole
ring.

5 Core ports
============

5.1 Handshakes
--------------

Every core port is a valid/ready handshake. A transfer takes place at a rising
edge at which both valid and ready are high. Valid must not wait for ready,
and a sender must hold valid and its data until the transfer. A receiver's
ready may rise and fall freely. No port accepts a transfer while the logic
behind it is in reset (section 9).

5.2 Egress
----------

A core sends a line as two consecutive transfers on ``coreN_egress_*``. The
slice numbers them beat 0 and beat 1. A core offers beat 1 as soon as beat 0
is taken, because the queue of that direction takes no other line until
then. When the stop's ``rst_n`` falls after beat 0 of a line was taken and
before beat 1, the core withdraws the rest of that line, and the slice
completes it (section 9.1). Both beats carry the same
``coreN_egress_tag``, which is the tag of the requester at the destination.
The slice generates the check bits, sets ``src_stop`` and ``src_port``, and
queues the line for the direction of section 4.5.

The egress rate of a port is N / (eN - e1 + 1), where e1 to eN are the edges
of N transfers in a row and the core holds ``coreN_egress_valid`` high from
e1 to eN. The rate is 1, that is a transfer at every edge from e1 to eN, when
all of the following hold for each direction that the port's lines take:

* a free slot reaches R2 of that direction in every cycle from e1 to eN,
* the queue of that direction is empty at e1,
* no other port and no configuration response send in that direction from
  e1 to eN,

and the stop is out of reset and out of memory test mode. The rate holds
whether or not the port's lines change direction, whatever the queue of a
direction that they do not take holds (a full queue included), and whatever
other ports send in that direction. Two ports that send in opposite
directions on free slots therefore accept one beat per cycle each. A port
that was idle before e1 reaches the rate from its first transfer. Ports that
share a direction share its slots (section 11.2).

A line whose tag names a stop above 11 is accepted and dropped, and each of
its two beats is counted in ``EGRESS_ERRORS``.

5.3 Tag request
---------------

A core requests a tag by raising ``coreN_tag_valid``. ``coreN_tag_ready`` is
high when the slice can grant, and ``coreN_tag_id`` then shows the tag that
the transfer grants. The tag's line is the lowest-numbered free line. A
released line can be granted one cycle after its entry, so the grant right
after a release takes the lowest line that was free before it. A tag is
granted when the number of entries in use is below both ``TRACKER_ENTRIES``
and ``TAG_LIMIT``, a line is free, and the drain window of section 9.2 is
over.

An entry is held from its grant until its release, which follows the
combined response by three cycles when every beat has arrived. With combined
responses 96 cycles after the grant, a port sustains ``TRACKER_ENTRIES`` / 99
lines a cycle, which exceeds the required ``TRACKER_ENTRIES`` / 100
(0.96 x ``TRACKER_ENTRIES`` / 96, which allows four cycles of the stop's own
pipeline beyond the fabric's 96).

5.4 Ingress
-----------

The slice delivers each line whose response is clean as two transfers on
``coreN_ingress_*``, beat 0 then beat 1, with the tag's line and the beat
index. Lines are delivered in the order in which they became ready for
delivery. The data is corrected. ``coreN_ingress_poison`` is high when the
beat's ``poison`` bit was set on the ring or its check bits show an
uncorrectable error.

5.5 Clock gating and wake
-------------------------

Each slice stops its own clock when it has no work: no line in use, no beat,
response or egress beat in flight, no drain window, and no core valid or
configuration access in the previous cycle. Registers on the free-running
clock capture the core ports' valid signals, ``cfg_valid``, arriving beats
and combined responses, and restart the clock in the next cycle. While the
clock of slice N is stopped, ``coreN_egress_ready`` and ``coreN_tag_ready``
are low, so no transfer is lost. Beats and responses are captured in the
cycle in which they arrive, as on a running slice.

When ``coreN_egress_valid`` or ``coreN_tag_valid`` rises in cycle j on a
stopped slice, that port's ready is low in cycle j and can be high from cycle
j+1, so the first transfer takes place at edge j+2 at the earliest. The wake
latency is therefore one cycle. If the port could accept when the slice
stopped, its ready is high in cycle j+1. A core that holds valid as section 5.1
requires needs no other rule. The slice keeps its clock running in every
cycle that follows a cycle with either valid high, so only the first request
after an idle period waits.

The wake latency of each kind of event is listed below.

================================  ============  ================================================
Event on a stopped slice          Wake latency  Effect
================================  ============  ================================================
``coreN_egress_valid`` rises      1 cycle       ``coreN_egress_ready`` can be high from cycle j+1
``coreN_tag_valid`` rises         1 cycle       ``coreN_tag_ready`` can be high from cycle j+1
``cfg_valid`` (section 11.2)      none          the access takes place in the next cycle, as on
                                                a running slice
beat or combined response         none          captured at once, as on a running slice
================================  ============  ================================================

6 Slice operation
=================

6.1 Tracker
-----------

Each slice has ``TRACKER_ENTRIES`` entries and 64 lines. A granted tag holds
one entry and one line. The entry holds the request until its response and
every expected beat have arrived. The line holds the data until the core has
taken the last beat of the delivery, so a line is never granted again before
its own delivery is complete.

Every slice sees every combined response, and a response whose tag names
another stop or another port is ignored and not counted. A beat or response
for this slice is matched to its entry by its line. It is accepted when
the line has an entry in this slice that is waiting for it, its ``gen``
equals the slice's generation, and the drain window is over. Otherwise it is
dropped and counted in ``DROPS``. In reset and in the drain window the rule of
section 9.2 applies instead. A beat is received once it is written into
the receive buffer, and a dropped beat makes no SRAM access.

The outcomes of a response are listed below.

======  ===============================================================
Code    Outcome
======  ===============================================================
0       entry and line are released at once
1       entry and line are released once both beats are written,
        and nothing is delivered
2, 3    once both beats are written, the delivery is queued and the
        entry released, and the line is released when the core has
        taken beat 1
======  ===============================================================

A response that arrives for an entry that already has one is dropped and
counted.

The slice takes a response from both edges in one cycle. Both are processed
in that cycle. When both queue a delivery in the same cycle, the outer edge's
line is delivered first. The outer edge is the west edge for slices 0 and 2
and the east edge for slices 1 and 3.

A response and the write of the last expected beat in the same cycle act as if
the beat had been written first.

6.2 Receive buffer
------------------

The receive buffer has two banks of 64 lines. Bank b holds beat b of every
line. Each bank does at most one access per cycle. A delivery read has
priority over a staged write. At most one delivery read is made per cycle,
beat 0 of a line and then beat 1. A read is decided in the cycle before the
edge that registers its SRAM address (cycle k+2 for the first beat in section
6.4), and only while fewer than five beats whose reads were decided are not
yet taken by the core. A bank writes its oldest staged beat in each cycle in
which no delivery read of that bank is decided.

6.3 Staging and hold
--------------------

A slice accepts up to two beats per cycle, one from each rx channel. Beats
are staged by bank, not by channel, with ``STAGE_DEPTH`` places a bank. When
both channels bring a beat for the same bank in one cycle, the outer
channel's beat is the older. A beat extracted in cycle j is in the slice's
input registers in cycle j+1 and, once the tracker accepts it, is staged from
cycle j+2. It counts as staged until the end of the cycle after its bank
writes it (section 6.2).

``rx_hold`` is a register of the slice. It is high in cycle j+1 when, for
either bank, the beats staged, the beats in the slice's input registers and
the beats being extracted in cycle j exceed ``STAGE_DEPTH`` - 1.
``STAGE_DEPTH`` is 8, so ``rx_hold`` rises when a bank counts more than 7
beats. Staging never overflows, because delivery reads alternate between the
banks, and at the workload's rate ``rx_hold`` stays low with two lines open on
a channel. With code 3 responses 96 cycles after each grant, eight places keep
a port at 0.48 lines a cycle or more at 48 and 64 tracker entries (plan,
section 9).

6.4 Latency
-----------

For a line whose beats are both written, with no delivery queued ahead of it
and the core ready, the first beat is at the core port 6 cycles after the
response is captured. Counting edges, a response present at ``cresp_*`` and
sampled at edge k gives ``coreN_ingress_valid`` high with beat 0 from edge
k+6. The steps are listed below.

=====  ==================================================  ===================
Edge   Step                                                Place
=====  ==================================================  ===================
k      response captured in the edge register              top, end region
k+1    captured in the slice's input register              slice pins
k+2    tracker updated, delivery queued                    slice
k+3    bank chosen, SRAM address and enable registered     slice
k+4    SRAM read                                           slice macros
k+5    read data registered                                slice
k+6    corrected beat in the ingress register              slice
=====  ==================================================  ===================

The specification's limit is 7 cycles.

7 Injection queue
=================

Each direction has one injection queue of 64 lines in two SRAM banks. Bank b
holds beat b of every line, and line headers are kept in flip-flops. A write
buffer of two lines accepts up to two beats a cycle, from two different
slices or from a slice and the configuration decoder. A four-beat head buffer
feeds the insertion. Beats go straight from the write buffer to the head
buffer whenever the next beat in queue order is still in the write buffer,
so no line waits for a write of its own beat. Otherwise the
write buffer writes only the bank that the head buffer's read is not using,
so the queue sustains one write and one read a cycle. An arbiter grants whole lines
round robin among the four slices and the configuration decoder, and moves to
the next requester without a dead cycle.

The order of lines from different slices is free. Lines from one slice leave
in the order in which the slice accepted them, per direction.

8 Configuration
===============

8.1 Packets
-----------

A configuration write (``kind`` 1) or read (``kind`` 2) is a single beat with
``dest_stop`` equal to the target stop. ``cfg_addr`` bits 7:6 select the
register space, 0 for the stop's registers and 1 for the registers of slice
``dest_port``. Bits 5:0 select the register. The write data is in data bits
31:0, and the check bits cover the whole beat's data as in section 3.4.

The decoder corrects a single-bit error in the request's data and ignores the
request's poison bit. Outside the reset cases below, it answers every request
with one configuration response (``kind`` 3) addressed to the request's
``src_stop`` and ``src_port``, with ``src_port`` set to the request's
``dest_port``, the request's ``cfg_addr`` and ``cfg_seq``, and data bits 31:0
holding the register's value after the access. The other data bits are zero.
The response's ``poison`` is set, its data bits are zero, and nothing is
written, when the request's data has an uncorrectable error or its address is
not listed below. Such requests are counted in ``CFG_ERRORS``.

The decoder handles one request at a time. A request that reaches R2 while
the decoder is busy stays on the ring and is taken on a later loop. A request
at R2 in cycle t is taken at edge t+1, and its register is accessed no later
than cycle t+4. A write during traffic affects only what happens from the
cycle after the access. Lowering ``TAG_LIMIT`` below the entries in use stops
grants until enough entries are released.

The decoder's request pipeline and response register are cleared only by
``ring_rst_n``. A request taken at an edge before the edge that samples
``rst_n`` low is completed and answered with one configuration response. A
request taken at the edge that samples ``rst_n`` low gets no response, and
while ``rst_n`` is low or the stop is in memory test the decoder takes no
request (section 4.2). The registers of the stop and its slices are reset in
those cycles, so a write that completes in reset is answered, but its
register then holds its reset value.

8.2 Stop registers
------------------

The stop's registers (``cfg_addr`` 0x00 to 0x3f) are listed below. Counters
saturate and are cleared by any write. A line counts as queued in
``QUEUE_STATUS`` from the cycle after the queue's arbiter grants it until the
cycle after its last beat is inserted into the ring. A full direction reads
66 (64 lines in the banks and two in the head buffer). Every stop register
except ``QUEUE_STATUS`` is reset while the stop is in reset or memory test, so
``RESERVE_WAIT`` is then 32. A write to ``RESERVE_WAIT`` stores its data bits
7:0 limited to 1 to 32, so 0 stores 1 and 33 to 255 store 32. A read, and
the response to a write, return the stored value.

=======  ===================  ======  ==========  =========================================
Addr     Name                 Access  Reset       Bits
=======  ===================  ======  ==========  =========================================
0x00     ``STOP_INFO``        RO      n/a         3:0 ``stop_id``
0x01     ``RESERVE_WAIT``     RW      32          7:0 cycles before reserving, 1 to 32
0x02     ``QUEUE_STATUS``     RO      0           6:0 clockwise lines queued, 22:16 counter-clockwise,
                                                  cleared by ``ring_rst_n`` only
0x03     ``CFG_ERRORS``       RO, W0  0           15:0 requests refused
0x04     ``SCRATCH``          RW      0           31:0 free for software
=======  ===================  ======  ==========  =========================================

8.3 Slice registers
-------------------

The registers of each slice (``cfg_addr`` 0x40 to 0x7f) are listed below.
Counters saturate and are cleared by any write.

=======  =====================  ======  =====================  ======================================
Addr     Name                   Access  Reset                  Bits
=======  =====================  ======  =====================  ======================================
0x40     ``PORT_INFO``          RO      n/a                    1:0 port, 15:8 ``TRACKER_ENTRIES``,
                                                               19:16 generation
0x41     ``TAG_LIMIT``          RW      ``TRACKER_ENTRIES``    6:0 most entries in use
0x42     ``OCCUPANCY``          RO      0                      6:0 entries in use, 22:16 lines in use
0x43     ``DROPS``              RO, W0  0                      15:0 beats and responses dropped
0x44     ``ECC_CORRECTED``      RO, W0  0                      15:0 ingress beats corrected
0x45     ``ECC_UNCORRECTABLE``  RO, W0  0                      15:0 ingress beats with errors left
0x46     ``EGRESS_ERRORS``      RO, W0  0                      15:0 egress beats dropped
=======  =====================  ======  =====================  ======================================

``DROPS`` counts up to four events a cycle. ``ECC_CORRECTED`` counts a beat
with a single error in either half, in a data bit or a check bit, and no
uncorrectable half. ``ECC_UNCORRECTABLE`` counts a beat with an uncorrectable
half. Both count when the beat is corrected, before the core takes it. Addresses 0x47 to 0x7f, and 0x05
to 0x3f, are not listed and are refused.

9 Reset and modes
=================

9.1 Resets
----------

``rst_n`` is sampled into one reset register at the top, and every unit of the
stop, the slices included, uses that register, so all enter and leave reset
in the same cycle. The logic is in reset in every cycle in which the reset
register is low, and in those cycles every core port's ready and
``coreN_ingress_valid`` are low. A transfer at the edge that samples ``rst_n``
low is an ordinary transfer. An egress beat taken then is sent (a beat 0 is
completed by a poisoned beat 1), a tag granted then is held by the tracker as
in section 9.2, and an ingress beat taken then is delivered. A line whose beat
0 was taken at that edge is not completed, and the core discards it. When
``rst_n`` is sampled high at edge k after being low, the logic runs from cycle
k. Registered ready signals can therefore first be high in cycle k+1.

While ``rst_n`` is low the following hold.

* The ring registers keep passing beats through. The slices still extract
  the data beats addressed to them, and the configuration beats addressed to
  the stop are discarded (section 4.2).
* Each slice's tracker keeps the entries that wait for a response or a beat,
  with their lines, and still takes combined responses and beats for them
  (section 9.2). The rest of the tracker, the receive buffer, staging,
  deliveries, counters and configuration registers are reset. Every core
  port's ready is low, and no ingress beat is offered.
* The configuration decoder takes no request, and completes a request
  already taken as section 8.1 gives.
* The egress path beyond the core port and the injection path (write
  buffers, queues, head buffers, insertion and reservations) keep running, so
  lines already accepted from cores still leave. When ``rst_n`` falls after
  beat 0 of a line was accepted and before beat 1, the slice completes the
  line with a beat 1 of zero data, valid check bits and ``poison`` set.

``ring_rst_n`` clears the valid bits of R1, R2 and R3 and every reservation,
the egress path, the injection path and the configuration decoder, so it
loses the beats on the ring and in the queues. It must be asserted at every
stop of the ring in the same cycles, together with ``rst_n``, and only at
power-up of the whole chip, when no core owes a line and no stop waits for
one. Sampled low together with ``rst_n`` at one edge, it also clears each
slice's generation and its held entries (section 9.2). Asserted at every stop
at once, it clears every stop's reservation flag together with every marked
slot, so no stop is left holding a reservation whose mark was removed, and
every stop reserves again when its head waits. Asserted at one stop alone, it
would clear the marks of other stops' reservations as they pass its registers
while those stops still count them as held, and they would never reserve
again. A lost beat would also keep a held entry, and so the drain window of
section 9.2, open for good.

9.2 Generation and drain window
-------------------------------

Each slice has a 4-bit generation number, cleared when both resets are
sampled low at the same edge and advanced by one each time ``rst_n`` ends,
also when it ends to enter memory test. Granted tags carry it in bits 15:12.

An entry that waits for its combined response or for a beat when ``rst_n``
falls is held through the reset, and so is its line. This includes the entry
of a tag granted at the edge that samples ``rst_n`` low. A line held only for
a delivery is released, because the core has forgotten its tag. While
``rst_n`` is low and in the drain window below, a combined response or data
beat is taken by the held entry of its line if that entry still waits for it,
whatever its generation. It is matched by its line alone, it is not written
into the receive buffer and nothing is delivered, and it is not counted in
``DROPS``. A held entry is settled when it has its response and, for codes 1,
2 and 3, both beats. Every other beat or response present at the slice's pins
is dropped. It is counted in ``DROPS`` in the window, but not while ``rst_n``
is low, because the counters are then reset. Held entries and their lines are
not counted in ``OCCUPANCY``.

The drain window begins in cycle k of section 9.1. It lasts at least 256
cycles, to cycle k+255, and then until every held entry is settled. The
tracker grants no tag in the window. When the window ends, the held entries
are released with their lines, and after that the rule of section 6.1
applies, including the generation compare. Counting edges,
``coreN_tag_ready`` first rises in the later of cycle k+256 and cycle x+4,
where x is the cycle in which the last awaited beat is extracted (section 4.2)
or the edge at which the top samples the last awaited response at
``cresp_*``. A new ``rst_n`` in the window starts a new window and keeps the
held entries.

A line is therefore granted again only when every message of its previous tag
has reached the slice. A tag's entry is released only once its response and
every beat its code promises have arrived, both in normal operation and as a
held entry. Each tag gets exactly one response and the beats its code promises
(section 3.5), and in reset the slices still take beats and responses, so
none that a held entry waits for is lost. No message of an earlier tag of a
line can then arrive once the line is granted again, however long it waited
in a queue or how many times it passed its slice on the ring, and however
many resets came in between. The generation compare is not needed
for this and is kept as a check of the tags that cores return.

The window is longer than 256 cycles only when a held entry still waits for a
message at cycle k+255. A tag's line is offered at the supplying port within
96 cycles of the combined response, and its beats then wait in the injection
queue of another stop and on the ring. When every beat is taken at its first
pass, a beat is at most 12,293 cycles old, from 96 + 800 + 11,360 + 37 cycles
for the response, the line held in its slice behind the other direction, 142
insertions of 80 cycles in a full queue with ``RESERVE_WAIT`` at 32, and the
last ring loop. A beat that its slice leaves on the ring under ``rx_hold``, a
configuration request that meets a busy decoder and a reserved slot that
returns still full can each add a loop of 36 cycles, and nothing bounds how
often. Such delays lengthen the window and never let a stale beat land.

9.3 Stale beat under the generation count
-----------------------------------------

Before the held entries, the drain window lasted 256 cycles, or longer only
while a leaky count of 840 cycles per generation advance was above 840. That
rule relied on every message being at most 12,600 cycles old, the span of 15
advances. The case below breaks it with a beat that waits longer, about 12,800
cycles from the grant of T to step 7, which the delays listed at the end of
section 9.2 allow. It is written as a bench test, with the bench standing for
the other stops and the combined response network. Slice 0 of the stop is used, ``RESERVE_WAIT`` is 32, and the count is
zero at the start. The steps are listed below, with t the cycle of the grant.

=====  ==================  ============================================================
Step   Cycle               Action at the ports
=====  ==================  ============================================================
1      t                   core 0 is granted a tag T with line 0 and generation G
2      t+20                combined response for T with code 2
3      t+30                beat 0 of T (data A0) enters at ``ring_cw_in_beat``, the
                           bench keeps beat 1 of T (data A1) back
4      t+100+300i          ``rst_n`` low for 4 cycles, for i = 0 to 15, so 16 pulses
                           at a spacing of 300 cycles; the last ends at edge k16
5      k16+8,000           core 0 raises ``core0_tag_valid`` and holds it until it is
                           granted a tag T2
6      grant of T2 + 20    combined response for T2 with code 2
7      k16+8,200           beat 1 of T (data A1, generation G, line 0) enters
8      grant of T2 + 200   beats 0 and 1 of T2 (data B0, B1) enter
=====  ==================  ============================================================

Under the count, each advance adds 840 and 300 cycles leak between pulses, so
the count is 840 + 15 x 540 = 8,940 after the last pulse and the window ends
in cycle k16+8,100. T2 is then granted with line 0 and generation G, the same
tag as T. Beat 1 of T is taken at step 7 as beat 1 of T2, beat 1 of T2 is
dropped and counted at step 8, and core 0 receives B0 and A1 for T2 with valid
check bits.

With the held entries, T is held from the first pulse, waiting for beat 1, and
no tag is granted after the pulses. Step 5 finds ``coreN_tag_ready`` low, and
beat 1 of T is taken at step 7 by the held entry without a count in
``DROPS``. ``core0_tag_ready`` then first rises 4 cycles after the cycle in
which that beat is extracted, T2 is granted with line 0 and generation G, and
core 0 receives B0 and B1 for T2.

9.4 Modes
---------

The block has three modes, set by the test inputs as listed below.

========  ===========  ==============  ===================
Mode      ``scan_en``  ``mbist_mode``  ``fab_clk`` period
========  ===========  ==============  ===================
func      0            0               1.0 ns
shift     1            0               10 ns
mbist     0            1               1.0 ns
========  ===========  ==============  ===================

In shift, every SRAM of the stop is disabled. Its chip enable and write
enable are held low while ``scan_en`` is high, so shifting neither reads nor
writes a macro and the SRAM contents are kept. Memory test runs with
``scan_en`` low and is not affected.

9.5 Memory test
---------------

``mbist_mode`` may change only while ``rst_n`` is low, and not in the last ten
cycles before ``rst_n`` rises. While it is high, the
functional logic is held in reset as in section 9.1, and the memory test
controllers are out of reset once ``rst_n`` is high. A rising edge of
``mbist_start`` starts a March C- test of every SRAM of the stop: the top's
eight once the injection path is empty, and each slice's four at once.
``mbist_done`` rises when all have finished and stays high, with
``mbist_fail`` high if any read differed, until the next ``rst_n``. The test
takes fewer than 2,000 cycles from the cycle in which the injection path is
empty. Leaving the mode needs ``rst_n`` low, after
which the drain window of section 9.2 applies. No test pattern is ever
delivered to a core.

10 Scan
=======

The top has 48 scan chains. Chains 0 to 39 pass through a segment of the
top's flip-flops and then through chain c mod 10 of slice c / 10 (integer
division). Chains 40 to 47 hold only top flip-flops. No chain is longer than
1,000 flip-flops. Every flip-flop is a mux-D scan flop, and every clock gate
is transparent while ``scan_en`` is high.

11 Partition ports
==================

11.1 Port list
--------------

The ports of ``port_slice`` are listed below. The outer end of a slice is the
one nearer the short edge of the strip, and the inner end faces the centre
column. Where each pin is placed is given in the plan, section 7.

=============================  =====  =====  ===================================================
Port                           Dir    Width  Content
=============================  =====  =====  ===================================================
``fab_clk``                    in     1      clock
``rst_n``                      in     1      the top's reset register
``ring_rst_n``                 in     1      the top's ring reset register
``stop_id``                    in     4      strap
``port_id``                    in     2      this slice's port number, a constant at the top
``rx_outer_beat``              in     320    ring register at the outer end (R1 of one direction)
``rx_inner_beat``              in     320    ring register in the centre (R2 of the other)
``rx_hold``                    out    1      leave this slice's beats on the ring
``tx_valid``                   out    1      an outgoing beat is offered
``tx_ready``                   in     1      the top takes it
``tx_beat``                    out    320    the beat, header and check bits complete, and the
                                             slice's next beat in two ``cfg_addr`` bits (11.2)
``tx_dir``                     out    1      0 clockwise, 1 counter-clockwise
``cresp_outer_valid``          in     1      outer edge's registered response, to this port
``cresp_outer_tag``            in     16
``cresp_outer_code``           in     2
``cresp_inner_valid``          in     1      inner (far) edge's registered response, to this port
``cresp_inner_tag``            in     16
``cresp_inner_code``           in     2
``core_egress_*``              both          as ``coreN_egress_*``
``core_ingress_*``             both          as ``coreN_ingress_*``
``core_tag_*``                 both          as ``coreN_tag_*``
``cfg_valid``                  in     1      a register access for this slice
``cfg_write``                  in     1      write when high, read when low
``cfg_addr``                   in     6      register index, 0x00 to 0x3f
``cfg_wdata``                  in     32     write data
``cfg_rdata``                  out    32     register value after the access
``scan_en``                    in     1      scan shift enable
``scan_in``                    in     10     scan chain inputs
``scan_out``                   out    10     scan chain outputs, tied low in the RTL
``mbist_mode``                 in     1      memory test mode
``mbist_start``                in     1      starts the slice's memory test
``mbist_done``                 out    1      slice's memory test finished
``mbist_fail``                 out    1      slice's memory test found a fault
=============================  =====  =====  ===================================================

11.2 Handshakes between the levels
----------------------------------

The top drives ``rx_outer_beat`` and ``rx_inner_beat`` straight from its ring
registers. The slice decides for itself which beats it extracts, by the rule
of section 4.2 applied to its own registered ``rx_hold``, and the top marks
the same beats as taken, so both sides agree without a handshake.

``tx_ready`` depends only on the top's registers. A transfer takes place at
an edge at which ``tx_valid`` and ``tx_ready`` are both high. The slice offers
beat 0 and then beat 1 of a line, and once beat 0 has been taken the top keeps
``tx_ready`` for that slice until beat 1 has been taken, so the two beats of a
line are never separated by another requester's beat in the same queue.
The slice holds ``tx_valid``, ``tx_dir`` and ``tx_beat``, bits 306 and 307
aside, until the beat is taken.

A data beat does not use its ``cfg_addr`` field, so on ``tx_beat`` the slice
uses two of its bits to name its next beat. The bits are listed below. Both
are registered and hold in every cycle, also while ``tx_valid`` is low, and
the top never passes them into the ring.

=========  ======  ==========================================================
Beat bit   Field   Meaning on ``tx_beat``
=========  ======  ==========================================================
306        next    in this cycle the slice holds an outgoing beat that is not
                   yet on ``tx_beat``
307        dir     the direction of the oldest such beat, 0 clockwise,
                   1 counter-clockwise
=========  ======  ==========================================================

A queue holds room, a write-buffer entry and a line slot that are still free
in the next cycle, for a slice that names a next beat in the queue's
direction while no other requester of the queue waits, in either of two
cases: the slice's beat 1 is taken in that cycle, or the slice offers nothing
and its ``tx_ready`` is low. Its ``tx_ready`` is then high in the next cycle,
and the beat 0 that it offers there is granted in the cycle in which it is
taken. A queue holds room for one slice a cycle, the lowest-numbered when
several name it, and any other line waits a cycle for the arbiter's grant. A
lone slice and two slices that send in opposite directions therefore send one
beat per cycle, across changes of direction and beside a full queue of the
other direction, and a slice that starts after an idle period finds
``tx_ready`` high in the first cycle of its ``tx_valid``. A second requester
of a queue ends its room from the next cycle, and the arbiter moves on
without a dead cycle.

The top's edge registers raise a slice's ``cresp_outer_valid`` or
``cresp_inner_valid`` only for a response whose tag names this stop and that
slice's port, while tag and code go to every slice. The slice still compares
the tag and ignores any other. The slice captures a response in registers
clocked ahead of its root clock gate, and the gate opens in the next cycle on
their valid flag. Beats addressed to the slice are captured in the same way.

A slice registers ``cfg_valid`` ahead of its root clock gate and makes the
access in the next cycle, with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
as they are then. The top holds these three from the cycle of ``cfg_valid``
to the next access. ``cfg_rdata`` is valid two cycles after ``cfg_valid`` and
holds the register's value after the access. Each slice has its own
``cfg_valid``.

The slice's ``core_egress_ready``, ``core_tag_ready`` and
``core_ingress_valid`` can be high in the first cycle in which its ``rst_n``
is low. The slice takes no transfer then, and the top holds the core ports'
signals low (section 9.1).

``mbist_done`` and ``mbist_fail`` of each slice are registered and collected
by the top's controller.
