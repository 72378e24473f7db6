==============
Madagascar-DAQ
==============

Madagascar-DAQ is the decoupled access-execute queue unit of one core of a
long-vector processor, in ASAP7 at 1.35 GHz. It is built as eight hardened
lane partitions (``mdaq_lane``) under a top strip (``mdaq_top``).

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   models
   design_review

* ``plan``: the specification, with floorplan and clocking.
* ``interface``: ports, protocols and registers, bit by bit.
* ``integration``: notes for the chip integrator.
* ``models``: the protocol models (Murphi, checked with rumur) and what
  they leave out.
* ``design_review``: the review table: every finding of the reviews of the
  architecture plan and of this project's own reading, each with the run
  that covers it and its status.
