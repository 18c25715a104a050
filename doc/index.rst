================================
Scarba-RDR Ring Stop Data Router
================================

``ring_stop`` routes 320-bit beats between the two directions of the
processor's data ring and four cores, holding data supplied before the
combined response in a speculative receive buffer, in ASAP7 at 1.0 GHz.

1 Documents
===========

The documents of the design are listed below.

======================  ==============================================================
Document                Content
======================  ==============================================================
``interface.rst``       ports, formats, registers and ordering rules, the reference
                        for verification
``plan.rst``            the specification of the implementation, with its units,
                        memories, clock tree, reset, test, floorplan and power grid
``design_review.rst``   faults found in the plan, their fixes and covering tests
``models.rst``          the message, pipeline and injection models and what each
                        leaves out
``constraints.rst``     constraints by mode, clock and interface, with the reasons
                        for every exception
``integration.rst``     datasheet for chip integration: outline, pins, clock, port
                        budgets, resets, test, power grid, workload power, hand-off
                        views and what was not analysed
======================  ==============================================================
