======================================================================
eco2_decision_queue.rst: ECO 2, the top's decision queue (release 1.3)
======================================================================

The miss
  Release 1.2 (commit 5ee0ade) met every limit of sign-off but one target
  of the requirements: load command to release decision at most 4 cycles.
  ``make decision`` measured up to 849 cycles from the edge at which
  ``cmd_`` takes a load to the edge that registers its decision, because
  the input register, the skid buffer and C1 went on taking commands
  while an older command held C2 (review row P14; ``runs/cmd_decision.rst``
  keeps the release 1.2 figures: workload 48, random seed 1 849, random
  seed 2 822 cycles). ``make decision-r12-fails`` keeps the miss in every
  release run: it passes only while release 1.2's RTL fails the figure.

The change (``eco/eco2/rtl.patch``, applied after ``eco/eco1/``)
  C0, C1 and C2 never wait. The decision (the overlap mask) is registered
  at the end of C2 in the decision register, which moves at the next edge
  into a queue of five decided commands; the queue's head leaves for
  ``mdaq_issue`` when its hold flag is 0 and ``mdaq_issue`` has room.
  ``cmd_ready`` (a flop) falls ahead of time, so that every command that
  can still be taken has a place in the queue and, if legal, in the range
  table. The design is written in *Madagascar-DAQ: specification,
  floorplan and clocking* (``doc/plan.rst``), section 3.3, and at the
  ports in *Madagascar-DAQ: ports, protocols, registers*
  (``doc/interface.rst``), sections 3, 4 and 9. Files changed by the
  patch: ``mdaq_cmd_in.sv`` (no skid buffer; ``cmd_ready`` accounting),
  ``mdaq_range_check.sv`` (decision register that never waits, the queue,
  the registered free count of the table, the first free entry from two
  short AND terms), ``mdaq_top.sv`` (the new signals;
  ``a_decision_latency`` without the stalled cycles left out). Each opens
  with its banner; the header text of release 1.2 is in the plan.

Revisions before the layout closed
  The RTL went through four revisions on 2026-12-25, each judged at the
  global route of the ECO stage (``MDAQ_ECO2_STOP=grt``), with timing
  after repair on the start's extracted wires for the nets that the edit
  did not touch:

  1. A 4-entry queue written at C2 with its hold flag (the OR of the
     overlap bits) and a 32-bit sum for the free count of the table:
     the sum was a chain of full adders into ``cmd_ready`` (-312.7 ps at
     the global route before repair) and the hold flag written from the
     compare missed by -273.3 ps.
  2. No stored hold flag (the head's test ``|(mask & live)`` in the pop
     path) and a registered thermometer count of the table: the pop path
     then carried a 32-input OR and a mux into ``cmd_ready``,
     ``mdaq_issue`` and its clock gates (-327.6 ps before repair).
  3. A 5-entry queue written at C2 with a hold flag set on write and then
     registered from ``|(mask & live)``: -44.9 ps after repair, on overlap
     bits that each loaded five queue masks.
  4. (released) The release's decision register kept as a plain register
     at the end of C2 (each overlap bit loads one flop, as in release
     1.2), then the 5-entry queue written from it; the status bit
     ``held`` from the registered hold flags; the first free table entry
     from two short AND terms in place of the ``e_valid + 1`` carry chain
     that synthesis had made into ten gate levels to the entries' clock
     gates.

The ECO stage (``flow/top/eco2.tcl``, ``eco2_fix.tcl``, ``eco2_plan.py``; ``make top-eco2``)
  Start: the routed top of release 1.2 as ``make top-eco1`` rebuilds it
  (``build/top_eco1/6_final.odb``; its DEF equals release 1.2's by
  SHA-256, ``make release-1.2-check``). The plan compares the start's
  netlist with the patched RTL's synthesis (the release's script) point by
  point: register inputs, clock-gate enables, partition inputs and output
  ports, with the same random values on the registers, ports and partition
  outputs of both, and the points that simulation finds equal proven
  equal by ABC on a miter (unproven ones count as changed). The cones of
  the changed points are taken from the synthesis down to registers,
  ports, partition outputs, and down to every net that a net of the start
  is proven equal to or the complement of (a cut, reused through an
  inverter when complemented). The stage then, in one session:

  * creates the new cells (registers keep their synthesis names, other
    cells take the prefix ``eco2_``) and connects them; a register input
    that the new logic ties to an input port takes the port's signal
    behind the start's input and hold buffers;
  * moves each changed point's pin to its new net, takes the removed
    registers out of their scan chains and removes them, with their clock
    gates, and every cell that then drives nothing;
  * places the new cells at the mean place of their neighbours, spreads
    them with timing- and routability-driven global placement at density
    0.75 with every cell of the start LOCKED, and legalizes them;
  * hangs each new clock gate on the clock input net of the nearest gate
    of the start in the same tree that drives no clock buffer and has room
    (up to the most sinks that the tree builder gave such a net, 10; from
    commit cb537c8, ``runs/release_1_3.rst``) and drives its registers
    through one BUFx16f at their centre, as the tree builder did for every
    gate of the start; new registers on a root gate take the nearest leaf
    of its tree;
  * chains the new registers in four runs (ordered by clock net, then from
    west to east) into the four core chains after the nearest register;
  * routes the touched nets globally (from cb537c8 the signal nets among
    them that pass within 1 um of the clock trunk on M2 to M5, below the
    trunk's layers), repairs design rules, setup and hold (missed ends
    only) with the start's cells held, routes in detail, extracts, repairs
    once more on the routed layout;
  * from cb537c8, puts a repeater on the trunk's 126 um branch to the
    strip's tree and makes up its delay (``runs/release_1_3.rst``);
  * fills, and checks the router's rules, the wiring and the scan chains;
  * then, in sessions of one corner each, as sign-off times them
    (``flow/top/eco2_fix.tcl``: FF, SS, SS, FF; a session with nothing
    under its target changes nothing): at FF the hold of the ends under
    3 ps is repaired (missed ends only; release 1.2's own ends all meet
    hold by more than 5 ps), at SS the cells on the paths of the ends under
    4 ps of setup swap to their SLVT twin of the same footprint and pins
    where the end gains (no cell moves, no wire changes; hold buffers only
    on paths from an input port).

  Further trials: in a session with all three corners loaded the ECO's new
  logic read up to 10 ps better at SS than in a session of one corner, the
  way sign-off times it; the router's routed repair at SS added 4,141 cells
  (786 hold buffers in one round where hold met by 13.5 ps) for 11 ps, and
  a setup repair sized on estimated wires lost 4 ps once routed, hence the
  SLVT swaps; sign-off read the worst input of a partition 3.1 ps below
  the session (an ``exl0_ready`` pin, -0.7 ps) and the new registers'
  inputs 1.2 ps below it at FF (-0.3 ps), hence the targets of 4 ps and
  3 ps. The equivalence checker refused one layout of the stage: inputs of
  the new logic that read a new register whose output was not yet
  connected had been given a net of their own, without a driver; the
  stage now connects every output of the new cells before any input.

  Trials that shaped the stage (2026-12-25, all at the global route):
  connecting the new loads straight to a register's output gave one reset
  net 113 loads (1,059 ps slew), so new inputs take the nearest copy of
  their net behind the start's non-inverting buffers; the first
  global-route reading estimated every net and repaired 2,494 buffers into
  the start's paths, so the start's nets keep their extracted parasitics;
  new clock gates driving their registers without a buffer put their
  clock 129 ps behind the decision register's at FF (5,111 hold buffers),
  hence the BUFx16f; splicing each new register after its nearest chain
  register gave 553 scan hold misses, hence the runs by clock; a hold
  repair that padded every end under 2 ps at every corner added 5,332
  buffers, hence missed ends only; and reading the constraints before the
  parasitics (the order that ``flow/top/load.tcl`` corrects for the other
  stages) showed input ports 360 ps short of hold at SS.

Estimate and goals
  The goals of ``signoff/mdaq_top_eco2.toml`` were first set at 18:09 from
  revision 1's plan (2,398 new cells), before any run of the stage; the
  RTL then changed three times on the stage's trial runs (above), and the
  goals were set again from revision 4's plan before the first sign-off
  run: see the configuration's comment for the figures.

Results
  See ``runs/release_1_3.rst`` for the release run's figures (frozen
  figures against the goals, timing before and after, equivalence, the
  decision figures).

Code shared with the release scripts
  ``duplicates --change`` (2026-12-25, before the commit of the stage)
  lists the procedures of ``flow/top/eco2_lib.tcl`` and ``eco2.tcl`` that
  take the fillers out and put them back, route the touched nets and count
  the changes as copies of those in ``flow/lane/eco1.tcl`` and
  ``flow/lane/eco.tcl``. They are kept apart: the lane's scripts rebuild
  releases 1.1 and 1.2 from frozen inputs, and a change to them would
  change those stages.
