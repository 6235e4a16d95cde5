bothwell-md documents
=====================

bothwell-md is the flicker-aware mode decision engine of an 8K encoder, an
ASAP7 hard macro used four times in ``bothwell_array``.

- `bothwell-md specification <specification.html>`_ describes the design, its
  floorplan, clocking, sizes and verification.
- `bothwell-md interface <interface.html>`_ specifies the ports and registers
  for verification.
- `bothwell-md integration notes <integration.html>`_ give what the chip team
  needs to place, connect, clock, power and program the array.
- `bothwell-md design review <design_review.html>`_ lists the faults found in
  the plan, their fixes and the runs that cover them.
- `bothwell-md test plan <test_plan.html>`_ maps the reset cases to the bench runs.
