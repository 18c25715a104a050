=====================================
Scarba-RDR Timing Constraints
=====================================

1 Clock and modes
=================

Both levels are timed on the one clock ``fab_clk``, created on its port. The
constraints of a level stand in one file, ``constraints/LEVEL.sdc``, arranged
by clock and interface, and each mode has a short file that names the mode
and reads it. The modes and their settings are listed below.

============  ================================  ==========  ============  ==============
Mode          File                              Period      ``scan_en``   ``mbist_mode``
============  ================================  ==========  ============  ==============
func          ``LEVEL.func.sdc``                1000 ps     0             0
shift         ``LEVEL.shift.sdc``               10000 ps    1             0
mbist         ``LEVEL.mbist.sdc``               1000 ps     0             1
all           ``LEVEL.sdc`` read alone          1000 ps     free          free
============  ================================  ==========  ============  ==============

The mode ``all`` is the flow's. It times every path at the functional period
with both test inputs free, so that placement and repair see the shift and
memory-test paths too. Sign-off reads the three named modes.

Every mode sets a setup uncertainty of 30 ps and a hold uncertainty of 10 ps,
and derates of 5% early and late on cell and net delays. The SRAM views carry
the kit's typical timing only, so the two SRAM cells are derated by 10% each
way. Times are in ps and loads in fF, the units of the ASAP7 libraries.

2 Top-level ports
=================

The top's budgets are the specification's. Each is the time outside the
block, counted from the mean clock arrival at the registers, which the
sign-off helper ``at_mean_arrival`` supplies once the clock tree is built.
Every input, the clock included, is driven by ``BUFx4_ASAP7_75t_R``.

=================================  =========  ==========  ========
Ports                              Input      Output      Load
=================================  =========  ==========  ========
``ring_*``, with ``ring_rst_n``     550 ps     550 ps      10 fF
``cresp_*``                        500 ps     none
``core*``, straps, resets, test    400 ps     400 ps      5 fF
every port in shift                4000 ps    4000 ps     5 fF
=================================  =========  ==========  ========

3 Slice port budgets
====================

3.1 Method
----------

A slice port's budget is the top level's share of the cycle outside the pin,
derived from the strip's floorplan: the launching or capturing element at the
top, the length of the route between it and the pin, and the logic on the
way. The figures below assume, at the slow corner, a clock-to-output of about
60 ps for an SDFH flip-flop, about 0.9 ps per um for a route repeated with
strong buffers on M4 to M6 (as measured on the placed top's spine), and about
50 ps for a port-band buffer. The lower bound of every budget is zero, the
core inputs aside (section 3.3).

Distances are taken from the placed strip: end regions of 12 um, slices of
about 275 x 55 um, 6 um channels and a centre column of 165 um. The slice's
pins are placed as in the floorplan plan: ``rx_outer_*`` and
``cresp_outer_*`` on the spine edge over the logic channel, the handshake and
data pins of the core port on the core edge, ``rx_inner_*``, ``tx_*`` and
``cresp_inner_*`` on the inner end, and configuration, strap and test pins on
the spine edge next to the inner end.

3.2 Budgets
-----------

The slice's budgets in the functional and memory-test modes are listed
below. In shift every port has 40% of the 10 ns period, as at the top.

=======================================  ==========================================  ========  =======
Ports                                    Top-level source or sink                    Route     Budget
=======================================  ==========================================  ========  =======
``rx_outer_beat``                        R1 in the end region                        110 um    200 ps
``rx_inner_beat``                        R2 in the centre column                     90 um     200 ps
``tx_ready``                             injection arbiter, centre column            90 um     250 ps
``cfg_valid``, ``cfg_write``,            configuration decoder, centre column        90 um     250 ps
``cfg_addr``, ``cfg_wdata``
``cresp_outer_*``                        edge register, near end region              150 um    250 ps
``cresp_inner_*``                        edge register, far end region               450 um    450 ps
``rst_n``, ``ring_rst_n``,               reset and strap registers, centre column    350 um    400 ps
``stop_id``, ``port_id``
core port inputs                         core budget and port-band buffer            4 um      490 ps
``scan_en``, ``scan_in``,                test ports, trees across the strip                    450 ps
``mbist_mode``, ``mbist_start``
``rx_hold`` (output)                     extraction at R1 and at R2                  250 um    550 ps
``tx_valid``, ``tx_beat``, ``tx_dir``    arbiter and write-buffer mux                90 um     450 ps
core port outputs                        core budget and port-band buffer            4 um      450 ps
``cfg_rdata``                            decoder response mux                        90 um     450 ps
``mbist_done``, ``mbist_fail``           memory test collector                                 300 ps
``scan_out``                             top's scan ports, centre column             400 um    700 ps
=======================================  ==========================================  ========  =======

3.3 Derivations
---------------

``rx_outer_beat`` and ``rx_inner_beat`` come straight from ring registers,
about 110 um and 90 um away. A clock-to-output of 60 ps and 100 ps of route
leave 40 ps for the ring register's other loads, which gives 200 ps each.

``tx_ready``, ``cfg_*`` and ``cresp_outer_*`` come from registers of the
centre column or the near end region. A further 50 ps over the ring taps
covers the decoder's and arbiter's fan-out to four slices and, for the near
response, its 150 um route.

``cresp_inner_*`` crosses from the far end region to the inner end, the
longest route of the strip at about 450 um, where 60 ps and about 400 ps of
repeated route give 450 ps. The slice registers the response at its pins, so
it needs little of the remaining 520 ps.

``rst_n``, ``ring_rst_n`` and the straps come from the top's reset and strap
registers in the centre column and reach the far slices' pins over about
350 um, which takes 400 ps. The slice registers its handshake outputs, and
the top masks them with its reset registers on the way to the port, so no
reset path runs through the slice.

Core port budgets are the specification's 400 ps plus 50 ps for the port-band
buffer between the top's port and the slice's pin. The core inputs take 40 ps
more, and a lower bound of -40 ps in place of zero. The top meets setup at SS
and hold at FF on them only inside a narrow window, because the slice's early
registers (the ready and request registers ahead of its root gate) set the
setup arc of these pins and its late registers behind the tree set the hold
arc. The extra budget keeps the first paths short and makes the slice pad
the second itself, which widens the window that the top has at those inputs.

``scan_out`` ends at the top's scan ports over the middle of the centre
column, up to about 400 um from a slice's far end. At SS that route takes
about 220 ps of the top's cycle, so the slice's path from the end of a chain
to its pin must end within 270 ps of its mean clock arrival.

``rx_hold`` is a register of the slice that the top reads both at R1, in the
end region, and at R2, in the centre column. It ends in the insertion
decision and the R3 mux, so the top's share is the largest, 550 ps, and the
slice keeps 420 ps.

``tx_*`` and ``cfg_rdata`` end in the write buffers and the decoder's
response register in the centre column, behind a four-way choice among the
slices, which takes 450 ps.

4 Exceptions
============

Each exception stands in the constraint file with its reason right above it.
The exceptions are listed below.

==============================  ===================  ====================================================
Exception                       Modes                Reason
==============================  ===================  ====================================================
case analysis on ``scan_en``    func, shift, mbist   sets the mode
case analysis on                func, shift, mbist   sets the mode
``mbist_mode``
multicycle 10 from              all                  scan_en changes only between shift and capture and
``scan_en``                                          is timed at the shift clock in shift mode
multicycle 10 from              all                  mbist_mode changes only while rst_n is low and not
``mbist_mode``                                       in the last ten cycles before rst_n rises; every
                                                     sign-off mode holds it by case analysis
multicycle 10 from              all (top)            scan_in reaches only the chain heads' scan muxes,
``scan_in``                                          which take it in shift mode alone
false path from ``scan_in``     func, mbist (top)    scan_en is held at 0 by case analysis, so every
                                                     chain head takes D (Q = SE ? SI : D) and SI never
                                                     reaches its state
==============================  ===================  ====================================================

``scan_out`` is timed in every mode at its port budget. Its paths run from
the last flop of a chain through buffers only.

There is no other false path, clock group or disabled arc.
