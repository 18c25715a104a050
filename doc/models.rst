.. ============================================================================
.. models.rst  Protocol model checks of the ring stop
.. ============================================================================

=====================================
Scarba-RDR Protocol Models
=====================================

The tag tracker, the receive path of a slice and the injection queue of the
top are checked as small Murphi models before their RTL is written. The models
are in ``model/`` and are checked with rumur. ``make model`` builds every run
into ``build/model/`` and fails when a run that must pass finds an error, when
a run that must find a known counterexample does not find it, or when any run
takes longer than five minutes. Each verifier is compiled with
``cc -O2 -mcx16`` and runs on four threads. The target is not part of CI.

Each model is written at the smallest size at which two requests meet on one
line, bank or buffer. Fields that hold nothing are undefined, so idle records
do not multiply the states. Deadlock is checked as a liveness property (from
every reachable state a state with the stated goal can be reached) rather
than by rumur's own deadlock check, because every model has an idle cycle
that is always enabled.

1 Message model
===============

1.1 Contents
------------

``model/messages.m`` holds one port of one slice. The slice grants tags,
takes combined responses and beats from an unordered network, queues clean
lines for delivery and hands beat 0 then beat 1 to the core, which may
withhold its ready in any cycle. The fabric turns each granted request into
exactly one combined response of any of the four codes and into exactly the
beats that the code promises. Beats and responses arrive in any order, which
covers both ring directions, data from memory that overtakes its response and
cache data that arrives after it. The stop's ``rst_n`` can assert in any
state. It frees the lines held for delivery and keeps every entry that waits
for a message. In reset and in the drain window a held entry takes its own
response and beats by line, whatever their generation, and the window ends
only when every held entry has its response and the beats its code promises
(interface specification, section 9.2). When ``rst_n`` ends the generation
advances. With ``HELD`` at 0 the model follows the earlier rule instead, in
which ``rst_n`` clears the tracker, every arrival in reset or in the window is
dropped, and the window ends after an unknown time.

A message does not store its generation. It stores its age, the number of
generation advances since its tag was granted modulo the number of
generations, so the slice's generation compare passes exactly when the age is
0, and a flag that marks a message whose tag was granted before an advance.
No message leaves the network except by arriving, so a message may wait
through any number of advances. With ``MAX_AGE`` above 0 a message instead
leaves after that many advances, which is how the earlier rule's time bound is
modelled.

1.2 Size
--------

The model size is given in the table below.

===================================  =========  ====================================
Parameter                            Value      Note
===================================  =========  ====================================
Receive-buffer lines (``LINES``)     2          two tags can be open at once
Tracker entries (``ENTRIES``)        2, and 1   the run with 1 binds the entry limit
Messages in flight (``NET``)         6          requests, responses and beats
Generations (``GENS``)               4          the design has 16, see 1.6
Longest message life (``MAX_AGE``)   0          no limit, see 1.6
Held entries (``HELD``)              1          0 for the earlier rule
===================================  =========  ====================================

1.3 Properties
--------------

Every message that a state does not expect is an error. A response or beat of
the current generation that arrives outside the drain window must find its
line waiting, and must be the first response or a beat not yet written. A
beat for a tag whose response supplied no line is an error. The other checks
are listed below.

=============  ================================================================
Check          Rule
=============  ================================================================
Ownership      a line is granted only when the core holds no tag on it
Ownership      no message of an earlier use of a line is in flight at its grant
Ownership      no message of a tag from before a reset is in flight at a grant
Data           a message whose generation wrapped to the current one never lands
Data           a line is queued for delivery only with both beats written
Order          the core takes beat 0 then beat 1 of each queued line, in queue order
Deadlock       from every state, all lines can become free without a further reset
=============  ================================================================

The deadlock property would be met by a reset alone, which frees every line.
A one-way switch that disables further resets is therefore part of the state,
and the property holds only where that switch is off.

1.4 Results
-----------

The results of ``make model`` are listed below.

======================  ======================  ==========  ========================================
Run                     States                  Time        Outcome
======================  ======================  ==========  ========================================
``messages``            15,114                  2 s         no error
``messages_one_entry``  1,158                   below 1 s   no error
``messages_count``      317,768                 44 s        no error (earlier rule, life of 3)
``messages_wrap``       stopped                 below 1 s   finds ``stale_gen_wrap`` as required
``messages_passes``     stopped                 below 1 s   finds ``stale_gen_wrap`` as required
======================  ======================  ==========  ========================================

``messages_count``, ``messages_wrap`` and ``messages_passes`` run the earlier
rule (``HELD`` 0) with a life of 3 advances, of 4, and without limit. The
earlier rule holds only while every message dies within one advance fewer
than there are generations, and the held entries hold without that bound.
Two changes were seen to fail before these runs were kept: a window that ends
without waiting for the held entries is caught at the next grant by the
ownership check, and a held entry is seen to take a message two advances old.
The figures are those of the runs at commit 1ded554.

1.5 Counterexample
------------------

``stale_gen_wrap`` (run ``messages_wrap``, a message that lives through as
many generation advances as there are generations). A tag is granted on line
0 and ``rst_n`` pulses before its combined response (code 2'b00) reaches the
slice. The response waits in the fabric while ``rst_n`` pulses three more
times. After the fourth advance its generation equals the slice's own, the
drain window has ended, and the response is accepted as current. With the
4-bit generation the same happens after 16 pulses. A beat of the old tag would
land in a re-granted line in the same way, with valid check bits.

The generation compare protects only messages that die within 15 advances,
and the drain window protects only those that arrive within 256 cycles of the
end of ``rst_n``. A beat can wait longer than 256 cycles in a remote
injection queue, since 64 lines at one reserved slot per 36-cycle ring loop
take about 4,600 cycles, and memory data after a response has no stated
limit. The proposed fix is to state the longest life of a beat or combined
response in the specification, and to hold the drain window until at least
512 cycles have passed since the previous generation advance, so that 15
advances span more than 7,600 cycles. The bench test ``stale_gen_wrap``
stalls one beat for a tag of this stop in a remote queue, pulses ``rst_n`` 16
times at the shortest spacing, and checks that the beat is dropped and
counted. The specification later settled the bound at 12,293 cycles with
``RESERVE_WAIT`` held to 1 to 32, and the count's step at 840 cycles
(interface specification, section 9.2). That bound holds only when every
beat is taken at its first pass, and nothing bounds how often a beat is left
on the ring or a reserved slot returns full. ``messages_passes`` shows the
same wrap with no bound on the life. The specification now holds each
waiting entry through ``rst_n`` instead, and section 9.3 of the interface
specification gives the failing case of the count as a bench test.

1.6 Limits
----------

The model leaves out the following:

- the 4-bit generation. With 16 generations and a life of 15 advances the
  run passed 18 million states in five minutes without ending. The model
  checks the same rule at 4 generations, and nothing in it depends on the
  number except the point of wrap.
- more than one port or stop, tags of other ports, and configuration
  accesses.
- cycle timing, the count of 256 cycles and the response-to-beat latency.
  Under the earlier rule the drain window ends at an unknown time, and with
  held entries at an unknown time after they are settled.
- ECC, the poison bit, and the poisoned beat 1 that a supplying slice sends
  when its ``rst_n`` cuts a line. That beat is an ordinary beat 1 here.
- ``ring_rst_n`` other than as the initial state, in which the whole ring is
  empty. The specification allows it only then.

1.7 Decisions
-------------

The model rests on these decisions, which the specification should state:

- A retry releases the core's tag when the slice releases the line. The core
  learns of the retry from the combined response and asks for a new tag.
- ``rst_n`` abandons every granted tag and any delivery in progress. The core
  must treat every tag granted before the reset as lost. The slice keeps the
  waiting entries until their messages have arrived.
- The fabric sends exactly one response and exactly the promised beats. A
  beat for a tag whose response is 2'b00 is an error of the fabric.
- A stale message (wrong generation, or a message in the drain window that no
  held entry waits for) is dropped and counted and never checked further.
- Responses and beats that reach the stop while ``rst_n`` is asserted are
  taken by the held entries, and the model lets them arrive at any time.
- Lines are granted lowest index first, and the delivery queue is in the order
  in which lines became complete.

2 Receive pipeline model
========================

2.1 Contents
------------

``model/pipeline.m`` follows the slice's receive path one cycle per rule. The
top offers at most one beat per rx channel per cycle and extracts it only
when ``rx_hold`` is low. The beat is in the slice's input register in the
next cycle and is pushed into its bank's staging queue at the end of that
cycle, outer channel first. Each bank does one access per cycle. A delivery
read, at most one per cycle and beat 0 then beat 1 of a line, takes its bank
ahead of the staged writes. Each bank that is not read writes its oldest
staged beat. ``rx_hold`` for the next cycle is registered from the count of
staged beats, beats in the input registers and beats being extracted, taken
for each bank, against the threshold ``HOLD``. The core's back-pressure and
the arrival of combined responses are free inputs in every cycle.

Beats are anonymous except for the two beats of one tracked line. The model
follows its staging places, its entry (response and written bits, updated in
the cycle of the write or the response), its place in the delivery queue and
its two delivery reads. Every other line is counted only, as written beats
not yet paired and complete lines waiting for delivery.

Two rules limit the arrivals. The line order rule is given as a skew: the
beats accepted on one channel never hold more than ``SKEW`` beats of one bank
ahead of the other bank. In the normal case, the arrivals also meet the
workload's rate of half a beat per cycle for each slice, with bursts of up to
four beats, which is one whole line on each channel at once.

2.2 Size
--------

The size of the checked runs is given in the table below.

===========================  ===========================================
Parameter                    Values
===========================  ===========================================
Staging depth (``DEPTH``)    5, 6, 7
Hold threshold (``HOLD``)    4, 5, 6
Channel skew (``SKEW``)      1 (one line open), 2 (two lines open)
Complete lines counted       2, more are read as if present
Tracked lines                1
===========================  ===========================================

2.3 Properties
--------------

The checks are listed below.

=============  ================================================================
Check          Rule
=============  ================================================================
No loss        a staging queue is never pushed when full
Data           a tracked beat is read only after it is written
Order          tracked beat 0 is read before beat 1, after every line ahead of it
Tables         the tracked line is queued only with its response and both beats
Deadlock       from every state, staging can empty and ``rx_hold`` can fall
Deadlock       from every state, the tracked line can be delivered
Normal case    ``rx_hold`` never asserts
=============  ================================================================

2.4 Results
-----------

The results of ``make model`` are listed below. A run that finds a
counterexample stops at the first, so its state count depends on the thread
schedule and is not given. The threshold is given as the
count that must be exceeded for ``rx_hold`` to assert.

=================================  =====  ====  ====  ======  =========  =======  ==========================================
Run                                DEPTH  HOLD  SKEW  Normal  States     Time     Outcome
=================================  =====  ====  ====  ======  =========  =======  ==========================================
``pipeline``                       6      4     2     no      617,031    118 s    no error
``pipeline_hold_one_later``        6      5     2     no      955,738    174 s    no error
``pipeline_hold_late``             6      6     2     no      stopped    7 s      finds ``rx_same_bank_burst`` as required
``pipeline_normal``                6      4     1     yes     204,279    33 s     no error, no hold
``pipeline_normal_depth5``         5      4     1     yes     204,279    34 s     no error, no hold
``pipeline_two_sources``           6      4     2     yes     stopped    1 s      finds ``rx_interleaved_sources`` as required
``pipeline_two_sources_depth7``    7      5     2     yes     849,175    166 s    no error, no hold
``pipeline_two_sources_hold5``     6      5     2     yes     849,175    167 s    no error, no hold
=================================  =====  ====  ====  ======  =========  =======  ==========================================

2.5 Staging depth and hold rule
-------------------------------

The planned rule (assert ``rx_hold`` when the count of either bank exceeds
``DEPTH``-2) never overflows. It is one place more cautious than it needs to
be. A count of ``DEPTH``-1 is also safe, because the delivery reads alternate
between the banks, so a bank with staged beats writes at least every other
cycle, and in the three cycles from the count to the push of two more beats
at least one beat leaves. A threshold of ``DEPTH`` overflows.

In the normal case with one line open on each channel, ``rx_hold`` never
asserts with a depth of 6 and the planned threshold, or with a depth of 5 and
a threshold of ``DEPTH``-1. The count of one bank then reaches 4 and no more.
With two lines open on one channel it reaches 5, so a depth of 6 with the
planned rule holds the ring without need, while a depth of 7 with the planned
rule, or a depth of 6 with a threshold of ``DEPTH``-1, does not.

The proposed rule is therefore a depth of 6 and ``rx_hold`` asserted for
cycle j+1 when, for either bank, the staged beats, the beats in the input
registers and the beats being extracted in cycle j together exceed 5
(``DEPTH``-1). This keeps the planned depth, never overflows, and stays low
at the workload's rate with up to two lines open on a channel.

The design now has a depth of 8 with the same threshold of ``DEPTH``-1,
because at 48 and 64 tracker entries six places a bank held the ring often
enough to keep a port below its rate goal (plan, section 9). A run at
``DEPTH`` 8 and ``HOLD`` 7 did not end within the five-minute limit of
``make model`` and is not in the table, so depth 8 itself is not checked. The
argument above for a threshold of ``DEPTH``-1 does not depend on the depth,
and the runs at depths 5 to 7 bear it out.

2.6 Counterexamples
-------------------

``rx_same_bank_burst`` (run ``pipeline_hold_late``, threshold ``DEPTH``).
Both channels bring a bank 0 beat in each of four cycles while delivery reads
take bank 0 in every other cycle, so the bank writes only every other cycle.
The count of bank 0 reaches 6 without ``rx_hold`` asserting, two more beats
are already extracted, and the push overflows. The bench test drives aligned
bank 0 bursts on both channels during a long delivery and checks that
``rx_hold`` asserts before the staging is full and that no beat is lost. This
is also the bench run of the design review, case DR-1.

``rx_interleaved_sources`` (run ``pipeline_two_sources``). The line order
rule holds for each stop but does not hold for a channel, because beats from
two stops can interleave as beat 0, beat 0, beat 1, beat 1. At the workload's
rate this drives the count of one bank to 5 and, with a depth of 6 and the
planned threshold, asserts ``rx_hold`` in the normal case. The fix is the
threshold of 2.5. The bench test sends the two lines of two source stops
interleaved on each channel at half a beat per cycle and checks that
``rx_hold`` stays low.

2.7 Limits
----------

The model leaves out the following:

- the tracker's own pipeline stages. The response capture, broadcast and
  bank schedule are fixed delays and are folded into one cycle, so the
  7-cycle latency is not checked here.
- beats dropped at write time. A dropped beat leaves its staging place in a
  write slot and is counted as a write.
- ring transit and the return of held beats, which are part of the free
  arrivals.
- more than one tracked line, and more than two complete lines waiting.
- reset. A delivery cut by ``rst_n`` is not modelled, and after a reset the
  staging is empty.

2.8 Decisions
-------------

The model rests on these decisions:

- Two beats pushed to one bank in one cycle enter outer channel first.
- The tracker updates an entry for a response and for up to two beat writes
  in the same cycle, and a line completed in that cycle is queued in it.
- Reads have priority, and a bank that is not read writes in the same cycle.
- The normal case is half a beat per cycle with bursts of four beats. A
  longer burst may assert ``rx_hold`` and is not counted as a needless hold.

3 Injection queue model
=======================

3.1 Contents
----------------

``model/injection.m`` holds the injection queue of one ring direction. A
write buffer of two lines takes up to two beats a cycle from two different
requesters, beat 0 then beat 1 of each line, and at most one beat from each
requester a cycle. An arbiter grants whole lines round robin to requesters
whose request it saw a cycle earlier, as the registered ``tx_ready`` of the
top allows, and a write-buffer line that empties in a cycle takes the next
requester's beat 0 in the same cycle. A requester whose beat 1 enters the
write buffer has room held for the next cycle when a write-buffer line and a
list place will still be free and no other request waits, and its next
beat 0 is then taken without a request. The SRAM pair holds beat b of each line
in bank b, with one access per bank per cycle. A four-beat head buffer takes
the next beat in queue order by an SRAM read or by a bypass from the write
buffer, and the write buffer writes its oldest beat only to a bank that the
read does not use. The head beat is inserted into the ring whenever a free
slot reaches R2. The queue is kept as one list of lines in grant order, and
each beat records whether it is still with its requester, in the write buffer,
in the SRAM, in the head buffer or sent.

3.2 Size
--------

The size of the runs is given in the table below.

==============================  ===========================  ======================  ======================
Parameter                       General run                  Saturated runs          Lone runs
==============================  ===========================  ======================  ======================
Requesters                      3                            5                       1
Write buffer                    2 lines                      2 lines                 2 lines
SRAM                            2 lines                      2 lines                 2 lines
Head buffer                     4 beats                      4 beats                 4 beats
Requester offers, free slots    free inputs every cycle      always                  always
==============================  ===========================  ======================  ======================

3.3 Properties
--------------

The checks are listed below.

=============  ================================================================
Check          Rule
=============  ================================================================
No loss        write buffer, SRAM and head buffer never exceed their size
No loss        at most two beats enter the write buffer in one cycle
Order          beat 0 of a line leaves before beat 1
Order          lines leave in grant order, so also in grant order per requester
Rate           with every slot free and every requester offering, a beat is
               inserted in every cycle after the first (the design review,
               case DR-6)
Rate           the same for a lone requester, which needs the held room
               (the design review, RV-31)
No loss        a requester with held room finds a write-buffer line and a
               list place for its beat 0
Deadlock       from every state, the queue can drain
=============  ================================================================

Because the queue is finite and loses nothing, one beat out in every cycle
also means one beat in per cycle on average, so the rate check covers both
sides of the queue.

3.4 Results
-----------

The results of ``make model`` on the model of commit 5380e49 are listed
below.

==========================  ========  ===========  ============================================
Run                         States    Time         Outcome
==========================  ========  ===========  ============================================
``injection``               185,093   96 s         no error
``injection_full``          17        below 1 s    no error
``injection_full_plan``     5         below 1 s    finds ``inj_bypass_split_line`` as required
``injection_lone``          6         below 1 s    no error
``injection_lone_no_hold``  6         below 1 s    finds ``inj_lone_no_hold`` as required
==========================  ========  ===========  ============================================

The saturated and lone runs have a single path, because every input is
fixed.

3.5 Counterexample
------------------

``inj_bypass_split_line`` (run ``injection_full_plan``, bypass only while the
SRAM holds no beat). The first cycle shows the requests. In the second two
lines are granted and both beat 0s enter the write buffer. In the third, line
A's beat 0 bypasses to the head buffer, and line B's beat 0 is written to
bank 0, which no read uses. In the fourth the SRAM is no longer empty, so
line A's beat 1 cannot bypass and is written to bank 1. In the fifth the head
buffer is empty and a free slot passes unfilled. The same happens whenever a line's beats straddle the moment
the SRAM becomes non-empty, so at full load the queue loses slots as in the
design review, case DR-6.

The proposed fix is to bypass the next beat in queue order whenever it is
still in the write buffer, that is, once every earlier line has left the
SRAM, whether or not later lines are already in it. The line headers carry
the grant order, and the SRAM read skips a line that went by the bypass. With
this rule the runs ``injection`` and ``injection_full`` pass. The bench test
starts from an empty queue with all four slices and the configuration decoder
offering lines to one direction and every slot free, and checks that a beat
is inserted in every cycle from the first insertion on.

``inj_lone_no_hold`` (run ``injection_lone_no_hold``, no held room). A lone
requester offers in every cycle. Its request is seen in the first cycle, its
beat 0 is taken in the second and its beat 1 in the third. In the fourth its
next request waits for the grant, so it brings two beats in every three
cycles after the first line, and once the head buffer has run dry a free slot
passes unfilled. With the held room (run ``injection_lone``) its next beat 0
is taken in the cycle after each beat 1, and a beat is inserted in every
cycle. The bench run with two ports that send in opposite directions checks
the same rate at the ports.

3.6 Limits
----------

The model leaves out the following:

- slot reservation. It needs several stops on a ring and a wait of 32 cycles,
  which do not fit this model. The bench run with a saturating pass-through
  stream covers it.
- the queue's 64 lines. Two SRAM lines are enough to fill the queue and
  bring read and write into the same cycles.
- five requesters with free offers. That run passed 410,000 states in two
  minutes without ending, so the general run has three, which is the least
  number that exceeds the write buffer's two lines.
- ``rst_n``, the poisoned beat 1 and memory BIST. The queue is reset only by
  ``ring_rst_n``.
- the line headers and the beat contents, which move with their beats.
- the other direction's queue and the slices. A slice names the direction of
  its next beat a cycle ahead, and room is held only in that direction's
  queue, so one queue sees a requester whose next line it takes. The room
  held for a slice that names its first beat after an idle period is left
  out, and such a line waits for its request as any other.

3.7 Decisions
-------------

The model rests on these decisions:

- A requester has at most one line in the write buffer, so the two beats of
  a cycle come from two different requesters.
- A requester may stall between beat 0 and beat 1 of its line. The write
  buffer line stays allocated meanwhile.
- A line takes an SRAM address at its first write and frees it when its last
  beat is read or bypassed. Both beats use the same address.
- SRAM read data reaches the head buffer at the end of the read cycle.
- Each bank not read writes the oldest waiting beat of that bank, so a cycle
  with no read can write both banks.
- At most one beat enters the head buffer per cycle, by read or by bypass.
