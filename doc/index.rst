=========================
Transmit DAC serializer
=========================

The transmit DAC serializer turns IFFT blocks from the pulse shaper into
124-sample words for four DACs, in ASAP7 at a core clock of 1,125 MHz.

* `Specification <plan.html>`_ covers the design, its pipeline and latency,
  clocking, floorplan, power grid, scan and verification.
* `Interface specification <interface.html>`_ gives every port of both
  levels and every register, with the rules for verification.
* `Integration notes <integration.html>`_ give the views, pin orders, DAC
  timing view, routing reservation and power pins for chip integration.
* `Design review <design_review.html>`_ lists the faults found in the plan,
  their fixes and the runs that cover them.
