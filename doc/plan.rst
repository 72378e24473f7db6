=====================================================
Madagascar-DAQ: specification, floorplan and clocking
=====================================================

This document is the specification of Madagascar-DAQ. It covers the
parameters, units, pipeline, memories, ordering rules, clocks, resets,
clock gating, scan, floorplan, power grid, timing budgets, verification
plan and size. The ports and registers are defined bit by bit in
*Madagascar-DAQ: ports, protocols, registers* (``doc/interface.rst``). This
document calls that the interface specification and cites it by section.
It does not repeat its bit tables.

Figures marked *planned* are design values. The first synthesis or layout
may change them. A change is written here with its reason and the run that
showed it. Every measured figure names the run that gave it, and the
commit of the files it ran on.

.. contents::
   :local:
   :depth: 2

1. Purpose and context
======================

Madagascar-DAQ is the decoupled access-execute queue unit of one core of a
long-vector processor. The chip has eight such cores, each with one unit.
The unit sits between the core's address processor and its execution
lanes.

The top takes decoded vector memory operations on a 128-bit valid/ready
port (``cmd_``). It checks each operation's byte range against a 32-entry
range table, and holds the operation until those that it overlaps have
completed. It allocates rows in the lanes' queues and sends one request per
operation to memory on a 64-bit valid/ready port (``req_``). From per-lane
credit pools it grants memory its return credits (``rcrd_``).

Each lane takes two 128-bit load-return streams (``ret0_``, ``ret1_``).
These are credit-based and out of order, and each beat carries its row
index. The lane writes them into two load-data queues. It releases the
elements in order, through an element aligner (offset rotate, sign or zero
extension), on two 128-bit valid/ready ports to execution (``exl0_``,
``exl1_``). It takes 128-bit store data from execution (``exs_``) into a
store-data queue, which drains to memory on a credit-based port
(``drn_``). Configuration, status and counters are on a 32-bit AHB-Lite
slave (``ahb_``) on the fabric clock.

Each lane sustains two load returns and one store per cycle: 32 load bytes
and 16 store bytes per cycle. At ``LANES`` = 8, a 256-element 64-bit load
on one stream passes through in 16 cycles.

The design has two levels. The partition ``mdaq_lane`` is hardened once
and placed ``LANES`` times. The top ``mdaq_top`` holds the partitions and
its own logic in a strip north of them. The technology is ASAP7 (7.5-track
cells, LVT and SLVT), signed off at the slow corner (SS, 0.63 V, 100 C).

1.1 Targets
-----------

The targets come from the block's requirements (*Madagascar-DAQ:
requirements*). Sign-off checks the limits in
``signoff/mdaq_top.limits.toml`` and ``signoff/mdaq_lane.limits.toml``.

The results are those of the runs of 2026-12-24: the lane's sign-off on
fdd5dad (``runs/mdaq_lane.signoff.txt``), the top's sign-off on 4fe2919
(``runs/mdaq_top.signoff.txt``), the project's measurements (``make
measure-*``) on 4fe2919 and the benches on the RTL of 7cfebcd, unless a
row names another run.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - result
   * - ``clk_core``
     - 1.35 GHz (0.7407 ns) at the slow corner
     - met at each level: lane +43.8 ps setup (SS), +9.5 ps hold (FF);
       top +2.7 ps, +1.6 ps. Flat timing across the hierarchy (``make
       measure-flat``, 4fe2919) misses hold at FF by up to 6.4 ps, and its
       verdict is CANNOT MEASURE: 236 drivers have no parasitics (open)
   * - ``clk_fab``
     - 400 MHz (2.5 ns), asynchronous
     - met (top sign-off: slack and crossings)
   * - scan shift
     - 100 MHz (10 ns) on both clock ports
     - met: setup +4.53 ns (lane), +4.34 ns (top)
   * - clock uncertainty
     - setup 22 ps, hold 8 ps
     - (a constraint)
   * - SLVT share, each level
     - at most 28% of cells
     - lane 5.33%, top 6.81% (``make measure-vt``)
   * - static IR drop
     - 3% per rail at 1.25 x full load
     - 1.178% (VDD), 1.147% (VSS), levels summed (``make measure-ir``;
       an estimate with 1.8 mW a macro)
   * - idle standard-cell power
     - at most 15% of full load
     - lane 1.46%, top 9.24%, whole design 2.69% (``make measure-power``)
   * - partial-load standard-cell power
     - at most 35% of full load
     - lane 13.01%, top 26.43%, whole design 15.13%
   * - flops behind clock gates, each level
     - at least 92%
     - lane 99.63%, top 97.54% (``make measure-gating``)
   * - macro enables
     - none in idle; active stream's in partial
     - met at both levels (``make measure-mem``)
   * - return port to element at execution
     - at most 8 cycles (7 by design)
     - 7 cycles (bench ``ret_to_exl_max_cycles``)
   * - command to release decision
     - at most 4 cycles (3 by design)
     - 3 cycles in every case from release 1.3 (``make decision``;
       assertion ``a_decision_latency`` of ``mdaq_top`` in every run of
       ``mdaq_tb``); release 1.2: up to 849 cycles under back-pressure
   * - ``vload256_cycles``
     - at most 16 cycles
     - 16
   * - ``ld_rate``, ``st_rate``
     - at least 2.0 and 1.0 per lane and cycle
     - 2.000 and 1.000 (``tests/run_bench.sh top``, RTL of 8b86f3b)

2. Parameters and data layout
=============================

2.1 LANES and N_EL
------------------

``LANES`` is the number of lane partitions: 4, 6 or 8. The first
synthesis set it to 8 (section 13.1). ``LANES`` is set in the
package ``mdaq_pkg`` (``rtl/mdaq_pkg.sv``), because the hardened lane
derives its element count from it. ``mdaq_top`` takes it from there.

``N_EL``, the number of elements per lane, is ``256 / LANES`` rounded up to
a multiple of 16. Lane L holds elements ``[L*N_EL, min((L+1)*N_EL, 256))``
of every operation, whatever ``vl`` is, so the execution lanes see a fixed
register layout (interface specification, sections 1 and 2). This replaces
``n = 256 / LANES`` of the architecture plan, for two reasons:

* 256/6 is not an integer.
* Lane L's segment starts at ``base + L*N_EL*EB``. Its offset in a 16-byte
  row equals ``base mod 16`` in every lane only if ``N_EL*EB`` is a
  multiple of 16 for every element size ``EB``. With ``EB`` = 1 byte this
  needs ``N_EL`` to be a multiple of 16.

=========  ======  =================================  =========  ======  =============================
``LANES``  N_EL    elements per lane                  largest R  macros  rows of lane 0 for 256 x 64 b
=========  ======  =================================  =========  ======  =============================
4          64      64 in each lane                    33         24      32
6          48      48 in lanes 0 to 4, 16 in lane 5   25         36      24
8          32      32 in each lane                    17         48      16
=========  ======  =================================  =========  ======  =============================

2.2 Rows and runs
-----------------

The interface specification (section 2) defines, for lane L and an
operation of ``vl`` elements of ``EB`` bytes at ``base``, the lane's
element count ``cnt_L``, the offset ``off = base mod 16`` (the same in
every lane) and the lane's row count ``rows_L``.

Every operation takes the same run of ``R`` consecutive rows (modulo 128)
of its queue in every lane. ``R`` is the row count of lane 0, which has
the most elements:

   ``R = ceil((off + min(vl, N_EL)*EB) / 16)``

A short vector therefore takes few rows. The largest ``R`` comes from a
64-bit load with ``off`` = 8: ``N_EL/2 + 1`` rows, which is 17 at 8 lanes,
25 at 6 and 33 at 4. A lane with fewer rows releases the rest of the run
itself, at once. An element never straddles a row, because elements are
naturally aligned.

2.3 Queues, tables and rates
----------------------------

* Queues per lane: LDQ0 (load stream 0), LDQ1 (load stream 1) and SDQ
  (stores). Each has 128 rows of 128 bits and 16 descriptor entries.
* Range table: 32 entries in the top, taken by legal loads and stores
  (section 5.3).
* Full rate is one row per cycle per queue in each lane.
* Requests are two 64-bit words per operation (interface specification,
  section 5). At full rate the three queues take 3 operations of 16 rows
  per 16 cycles: 6 request words per 16 cycles.
* A load queue allocates its rows up to 224 rows (``LD_ALLOC``) ahead of
  the slowest lane's releases; the store queue only rows that every lane
  has released. A load's request may therefore leave while up to 96 of its
  rows are still held by older loads, and memory keeps it until the return
  credits for all its rows have arrived (interface specification, section
  6), so memory's latency overlaps the wait for the older loads. With 128
  rows alone, one row per cycle needs the round trip from request to
  release under about 110 cycles, which memory's out-of-order latency of 20
  to 100 cycles does not meet (``ld_rate`` 1.982); with the 96 rows ahead
  the bench's memory is met with margin (section 5 of the interface
  specification states the assumption).
* The rule of *Madagascar-DAQ: architecture plan*, section 2, that an
  operation is issued only when its run of rows and one descriptor entry
  are free in every lane, now holds for stores only. For loads it cost
  rate: every idle cycle of the return ports in the workload run had the
  stream's requests in memory's latency while the next load waited for
  rows that older loads held or passed through the DAQ
  (``runs/ld_rate_diagnosis.rst``), and allocating ahead of the releases
  closed the gap (``runs/ld_rate_attempt_1.rst``). A load's rows are
  guarded by the return credits alone, and these are counted per
  allocation, not per row index: with 224 rows allocated one row index can
  belong to two loads of a stream, so a credit for row index ``r`` granted
  for the older owner must not let memory send the younger owner's beat
  for ``r``. Credits are counted in allocation order since ``rcrd_rst``
  fell; a request whose rows start at allocation count ``c`` with ``R``
  rows may return its row ``k`` only once (credits received) > ``c + k``.
  Word 1 of the request carries ``c mod 256`` (``count``), and memory
  applies the rule modulo 256 (interface specification, sections 2, 5 and
  6).

3. Units and pipeline
=====================

3.1 Top units (``mdaq_top``, 26,213 cells at synthesis)
-------------------------------------------------------

====================  =====================================================  ===============
unit                  function                                               place
====================  =====================================================  ===============
``mdaq_cmd_in``       input register and ``cmd_ready`` (C0); decode, range   west end
                      end and malformed check (C1); a null load of code 3
                      with ``sew < eew`` carries ``sew`` as its ``eew``
``mdaq_range_check``  32-entry table of loads and stores; compare and        west, beside
                      decision register (C2); decision queue of five         ``mdaq_cmd_in``
                      commands with their overlap masks
``mdaq_issue``        per-lane credit pools (rows, descriptor entries),      west third
                      lockstep allocation, request words, ``alc_``
                      descriptors, drain permissions
``mdaq_req_out``      request output register and skid buffer                north edge,
                                                                             west third
``mdaq_rcrd``         one register stage over each lane for its release      north edge,
                      counts; summary; ``rcrd_`` output registers            centre
``mdaq_pipe``         register stages for ``alc_``, ``rel_``, ``evt_``,      along the strip
                      one per about 250 um
``mdaq_ahb_regs``     AHB-Lite slave on ``clk_fab``; takes a transfer from   west end
                      the first cycle after ``rst_fab_n`` rises, with wait
                      states until its registers leave reset
``mdaq_cdc``          four-phase crossing between the clocks, cleared by     west end
                      either reset; ``rst_core_n`` synchronized into
                      ``clk_fab``
``mdaq_counters``     event counters on ``clk_core``                         west third
``mdaq_top``          return registers (``g_ret``) of each lane's            north edge,
                      ``retS_``; the valid is reset with the lane;           over each lane
                      ``STATUS.busy``: the top's units, every lane's
                      ``rel_busy`` and a hold of 8 cycles after the top's
                      own term falls
``mdaq_rst``          reset synchronizers, pipelined synchronous reset       west end
                      tree; the fabric registers leave reset at the third
                      ``clk_fab`` edge after ``rst_fab_n`` rises
====================  =====================================================  ===============

3.2 Lane units (``mdaq_lane``, 20,862 cells and 6 macros at synthesis)
-----------------------------------------------------------------------

======================  ====================================================================
unit                    function
======================  ====================================================================
``mdaq_ret_land`` (x2)  return input registers in the north band; row index decode; drop and
                        count of beats for rows not allocated or already landed
``mdaq_ldq`` (x2)       one ``mdaq_sram_128x128``, 128 slot-valid flops, in-order head that
                        releases a run's unused rows and the runs of loads with no
                        elements in the lane at once, 16-entry descriptor FIFO (no entry
                        for a load with no elements in the lane), macro enable control
``mdaq_align`` (x2)     two-row window, byte rotate by ``off``, element extraction, sign or
                        zero extension, output register and skid buffer
``mdaq_st_align``       rotates each ``exs_`` beat by ``off``, keeps the spill in a carry
                        register, writes each row once with a byte mask
``mdaq_stq``            one ``mdaq_sram_128x128``, 16 byte-valid flops and one row-complete
                        flop per row, 16-entry descriptor FIFO, drain permission count,
                        in-order drain with a 16-bit credit counter, ``drn_`` output
                        registers
``mdaq_lane_ctl``       ``alc_`` intake, ``rel_`` and ``evt_`` reporting (``rel_busy``:
                        descriptors arriving or a path busy; ``evt_proto``: the beats
                        dropped in the cycle, 0 to 2), root gate enables
======================  ====================================================================

Wrappers: ``mdaq_sram_128x128`` (section 4); ``mdaq_icg``, the ASAP7 clock
gate ``ICGx2_ASAP7_75t_L``, whose ``test_en`` opens the gate whatever the
enable is; ``mdaq_sync2``, a two-flop synchronizer whose two stages are
the only flops with an asynchronous reset. No other module instantiates a
kit cell or a macro.

3.3 Command pipeline
--------------------

=====  ======================  ==================================================================
stage  unit                    work
=====  ======================  ==================================================================
C0     ``mdaq_cmd_in``         handshake on ``cmd_``, input register; ``cmd_ready`` from a flop
C1     ``mdaq_cmd_in``         decode; ``hi = base + vl*EB - 1`` (48-bit add) and its carry out
                               of bit 47; malformed check (interface specification, section
                               3.2); the range register copied once per group of eight entries
C2     ``mdaq_range_check``    compare ``[lo, hi]`` with all 32 entries; the overlap bits (the
                               decision) registered at the end of C2 in the decision register
D      ``mdaq_range_check``    the decision register moves into the decision queue (5 entries)
Q      ``mdaq_range_check``    the queue's head leaves for ``mdaq_issue`` when its mask names no
                               live table entry and ``mdaq_issue`` has room
=====  ======================  ==================================================================

From command to release decision takes 3 cycles, in every case: C0, C1
and C2 never wait (release 1.3). The limit is 4. Release 1.2 stalled C2 and
the stages before it while its one decision register held a command, or
``mdaq_issue`` had no room, or the table was full; up to 849 cycles were
measured from the handshake to the decision (``runs/cmd_decision.rst``).

* A legal load or store takes its table entry at the end of its C2. A store
  taken in cycle t enters the table at the end of t+2. The command taken in
  t+1 compares in t+3 and sees it. This is the one-cycle visibility of the
  interface specification, section 4.
* The decision register (``d_valid``, ``d_mask`` and the command's fields)
  is loaded at the end of C2 by every command that is not no-length (a
  no-length command is consumed at C2). Each overlap bit loads one flop, as
  in release 1.2. At the next edge the command moves into the decision
  queue, always.
* The decision queue holds five commands in order. An entry is written
  from the decision register with ``mask = d_mask & live`` and its hold
  flag ``held = |(d_mask & live)``; in every later cycle ``mask <= mask &
  live`` and ``held <= |(mask & live)``, where ``live`` is the registered
  pending state of each table entry. A mask bit thus clears at the edge at
  which its table entry is freed and never names a later owner of that
  entry. The head leaves when ``held`` is 0 and ``mdaq_issue``'s room flag
  (a flop) is 1; the entries behind it wait (in-order issue). A command
  with no overlap is in the decision register one cycle and in the queue
  one cycle.
* ``cmd_ready`` is a flop. At the edge that ends cycle t-1 it is set for
  cycle t when ``CTRL.cmd_enable`` is 1 and both hold:

  - the queue: ``dq_used - dq_pop + m_valid + ready_q + 1 <= 5``, where
    ``dq_used`` counts the queue's entries, the decision register and the
    command in C2 that will be loaded into it at this edge, and ``dq_pop``
    is 1 when the head leaves at this edge (it comes last, through a final
    selection);
  - the table: ``table_room >= ins_q + (c1_valid & c1_legal) + m_valid +
    ready_q + 1``, where ``table_room`` is a register holding the number of
    free table entries as a thermometer code saturated at 5 and ``ins_q``
    a register that says whether an entry was taken at the end of the same
    cycle; both describe cycle t-2.

  The terms by stage, in cycle t-1: ``c1_valid & c1_legal`` is the legal
  command in C2 (the C1 result register is C2's input; "legal" is a
  command that takes a table entry: not null, not no-length), ``m_valid``
  the command in C1 (the input register), ``ready_q`` a command that may be
  taken in cycle t-1 (counted as taken whether or not ``cmd_valid`` is 1,
  and whatever its class, since it is not decoded yet), and the 1 the
  command that the new value admits. Every command
  counted ends in the queue, whose five entries take all of them, and a
  place freed on the way only adds room: so every command that reaches C2
  finds a place in the decision register and queue and, if legal, a free
  table entry. Assertions ``a_push_room`` and ``a_insert_free`` of
  ``mdaq_range_check`` check both in every bench run.
* One command a cycle: with no hazard and ``mdaq_issue`` keeping up, two
  commands are in the decision register and queue after each edge, and
  2 + 1 + 1 + 1 = 5, so ``cmd_ready`` stays 1. It falls for a cycle for
  each cycle in which the head is present and does not leave (held, or no
  room in ``mdaq_issue``) while commands arrive at full rate, and while the
  table has fewer free entries than the commands in flight need: at one
  command a cycle that is 5 free entries as counted two cycles before, so
  with 28 or more entries in use ``cmd_ready`` may fall although the table
  is not full (review finding Q3, section 9 of the review table). With one
  free table entry and nothing in flight it is 1 every other cycle, so the
  last entry is still taken.
* Timing contract of the table that the masks rely on (review finding Q5):
  ``live`` of an entry is one register after its pending test (``pend_q``
  and the valid bit), the entry chosen at C2 is the lowest free one by the
  valid bits of the C2 cycle, and an entry freed at an edge is never taken
  at the same edge (it is free only from the next cycle). A store that
  enters the table at the end of t+2 is live in t+3, when the load taken in
  t+1 compares, and still live in t+4, when that load's mask moves from the
  decision register into the queue.
* After the decision, ``mdaq_issue`` waits until every lane has the run of
  rows and one descriptor entry free. A null operation needs only the
  entry. It then allocates the run in lockstep, sends the descriptor on
  ``alc_`` and queues the request's two words (section 5.1). While it
  waits, the decision queue fills and ``cmd_ready`` falls.
* Commands are taken and issued in order, one per cycle at most.
* Descriptor sequence numbers (section 5.3): at most five commands are in
  the decision register and queue together, two in ``mdaq_issue``'s input
  queue and 16 in the lanes, 23 descriptors of one queue ahead of its
  completed count, inside the window of 32 that the pending test reads.

3.4 Load-return pipeline
------------------------

=====  ===================  ==========================================================
cycle  unit                 work
=====  ===================  ==========================================================
1      ``mdaq_top``         return register in the strip, next to the north ports
2      ``mdaq_ret_land``    land register at the lane's north edge (valid, row index, data)
3      ``mdaq_ldq``         macro write, slot valid set
4      ``mdaq_ldq``         head check (slot valid of the next row in order), macro read
5      ``mdaq_ldq``         read-data register beside the macro
6      ``mdaq_align``       two-row window, rotate by ``off``, extraction, extension
7      ``mdaq_align``       output register on ``exlS_``
=====  ===================  ==========================================================

A return beat at ``retS_`` in cycle t has the first beat that it completes
valid on ``exlS_`` by cycle t+7 when execution is ready (the partition
alone: t+6, from its own ``retS_`` pins); a widening row's other beats
follow, one a cycle. The top's return register was
added after the first routed top (section 11.3). The limit is 8
(interface specification, section 7). A row is never read in the cycle in
which it is written, because the write sets the slot valid that allows the
read.

A load with ``sew`` = ``eew`` sends one beat per row. A widening load sends
``2**(sew-eew)`` beats per row. The ``exlS_`` port then limits its stream
to one beat per cycle, so its rows are released more slowly.

3.5 Store pipeline
------------------

=====  ===================  ==========================================================
cycle  unit                 work
=====  ===================  ==========================================================
1      ``mdaq_st_align``    ``exs_`` input register
2      ``mdaq_st_align``    rotate by ``off``, merge with the carry, row byte mask
3      ``mdaq_stq``         macro write with byte mask; byte valids and row-complete set
4      ``mdaq_stq``         drain read (drain permission and credit held)
5      ``mdaq_stq``         read-data register beside the macro
6      ``mdaq_stq``         ``drn_`` output register at the north edge
=====  ===================  ==========================================================

The store path is 6 cycles from a beat on ``exs_`` to its row on ``drn_``,
when the store's drain permission and a credit are held. A store with
``off`` not 0 can need one row more than it has beats. The aligner then
writes the last row from the carry register, and the lane takes no beat
in that cycle.

3.6 Release and credit path
---------------------------

Each lane reports on ``rel_`` the rows and descriptors of each queue that
it has released since reset. These are counts that leave from flops
(interface specification, section 12). ``mdaq_pipe`` carries them along
the strip. ``mdaq_rcrd`` registers them once over each lane. It then forms,
for each load queue, the number of rows that every lane has released.
Lanes release rows in allocation order, so this is the smallest of the
lanes' counts, taken modulo 256 from the count already granted. Its
increase in a cycle is the credit count on ``rcrd_cnt0`` or
``rcrd_cnt1``. The ``rcrd_`` outputs leave from flops next to their pins.
Credit number ``n + 128`` since ``rcrd_rst`` fell is granted once every
lane has released the row at allocation count ``n``, so memory counts the
credits against the allocation count that each request carries (section
2.3), not per row index.
``mdaq_issue`` keeps its row and descriptor pools from the same counts.

4. Memories
===========

Each queue is one ``mdaq_sram_128x128``: two ``fakeregfile_128x64``
macros side by side, holding the low and the high 64 bits at the same
addresses. Together they give 128 rows of 128 bits, with one read and one
write per cycle. Read for this specification from the kit's LEF and
Liberty of ``fakeregfile_128x64``:

* size 8.36 x 33.6 um, with pins on M4 along one long edge;
* separate ``rclk`` and ``wclk``, and a write mask per bit, which the
  wrapper drives per byte;
* one Liberty view only, typical (0.7 V, 25 C), with a clock-to-output
  time of 218 ps. Sign-off derates the macros by 10%.

Read data are registered next to the macro in the cycle after the read.
The wrapper gates ``rclk`` and ``wclk`` by their own enables, with one gate
per clock, common to the low and the high macro. ``ren`` and ``wen`` are
asserted only in cycles that read or write. No macro is enabled in idle.
In partial load only the two macros of the active stream's queue are
enabled. In ``scan_mode`` the enables are held low. Slot valids, byte
valids and row-complete bits are flops outside the macros. Six macros per
lane give 48 at ``LANES`` = 8.

Macro power: the kit's Liberty gives 1.345 pJ for each rising and falling
edge of each clock. That is about 7.3 mW per macro at 1.35 GHz with both
clocks running. The requirements fix 1.8 mW per macro at full access. The
flow therefore reads a run-time copy of that Liberty, written into the
build directory (not committed) by ``flow/common/prepare_kit.py``, without
the macro's internal and leakage power. Sign-off adds 1.8 mW per instance
(``power.macro_mw`` in ``signoff/mdaq_lane.limits.toml``). That is
10.8 mW per lane and 86.4 mW at 8 lanes. Every power and IR report marks
this figure as an estimate (review finding B1).

The kit ships no simulation model with the LEF's pins. The repository's
model is ``tb/models/fakeregfile_128x64.sv``. A read and a write of one
address at one edge return the old word; the design does not depend on
this.

5. Ordering rules inside the design
===================================

These rules keep the promises of the interface specification, sections
4 to 8.

5.1 Request after descriptor (loads)
------------------------------------

A load's request leaves on ``req_`` only after every lane has taken its
descriptor. The ``alc_`` pipeline depth to the farthest lane sets this
delay. No return beat can then reach a lane before the lane knows its
operation. The lane opens the stream's root gate when it takes the
descriptor (section 7). Requests leave in issue order, so a store's
request may wait behind a load's.

5.2 Drain permission (stores)
-----------------------------

A store's rows leave on ``drn_`` only after its request's last word has
been taken on ``req_``. ``mdaq_req_out`` reports each store request taken.
``mdaq_issue`` then sends one drain permission (``alc_perm``) to every
lane through the ``alc_`` pipeline. Each lane counts the permissions, and
drains rows only of stores that hold one. Memory therefore has a row's
address before the row (interface specification, sections 5 and 8).

5.3 Range table with load entries
---------------------------------

The table holds loads and stores. Each entry has ``lo``, ``hi``, the kind
and a valid bit. Ranges are inclusive: ``[lo_a, hi_a]`` and
``[lo_b, hi_b]`` overlap when ``lo_a <= hi_b`` and ``lo_b <= hi_a``.

* A load is held until every older store that it overlaps has drained in
  every lane.
* A store is held until every older store that it overlaps has drained,
  and every older load that it overlaps has had all its rows read out of
  every lane's queue.
* Loads do not hold loads.
* A store entry is freed when every lane has sent its last row. A load
  entry is freed when every lane has released all its rows. The top learns
  both from the ``rel_desc_*`` counts.

A younger store therefore cannot overwrite memory before an older
overlapping load has read it (interface specification, section 4). The 32
entries serve loads and stores alike, so fewer than 32 remain for stores
while loads are pending. When all 32 are in use, commands wait. Malformed
commands take no entry.

5.4 Store row-complete flop
---------------------------

Each SDQ row has one row-complete flop beside its 16 byte-valid flops. The
store aligner's single write of the row sets it, whatever the row's mask
is. A row is complete when the store aligner has written it. The byte
valids give ``drn_mask``. A row whose elements are all masked is complete
and leaves with ``drn_mask`` = 0, so a masked element never stops the
drain. A row leaves when it is complete, its store holds a drain
permission and the lane holds a credit (interface specification, section
8).

5.5 Malformed commands and null operations
------------------------------------------

The classes are those of the interface specification, section 3.2.

* A command with a valid length (codes 3 to 7) becomes a null operation.
  It takes one descriptor entry and no rows in every lane, no table entry
  and no request. Its descriptor carries ``alc_null`` = 1 and
  ``alc_rows`` = 0. A null load sends its ``cnt_L`` elements in each lane
  as beats of zeros. A null store takes its beats on ``exs_`` and discards
  them. Execution therefore stays aligned with the command stream.
* A command with no valid length (codes 1 and 2) has no elements on either
  side. It sends nothing to the lanes.

Both are counted in ``CNT_MALFORMED``, flagged in ``STATUS.malformed``,
and never wait for a hazard.

5.6 Beats for unknown rows
--------------------------

A return beat for a row that the lane has not allocated, or that has
landed and not yet been read out, is dropped and counted (``evt_proto``,
``CNT_PROTO``; interface specification, section 6). The land register is
never behind a gate that can be closed when a beat arrives (section 7), so
such a beat is seen even while no rows are outstanding.

6. Clocks, modes and resets
===========================

6.1 Clocks
----------

=============  ======================  =====  ========================  ==========================================
clock (port)   ``func``                shift  enters at                 reaches
=============  ======================  =====  ========================  ==========================================
``clk_core``   0.7407 ns (1.35 GHz)    10 ns  north edge, centre        the strip's core logic, every partition
``clk_fab``    2.5 ns (400 MHz),       10 ns  west edge, in the strip   ``mdaq_ahb_regs``, ``mdaq_cdc``, its own
               asynchronous                                             reset synchronizer
=============  ======================  =====  ========================  ==========================================

* Top tree: ``clk_core`` drives one buffer next to its pin (the pin
  stage), so that the port sees one input and a few um of wire; behind it,
  a buffered trunk along the strip from the entry, with one tap
  over each partition's clock pin (centre of its north edge), and leaf
  clusters for the strip's registers. The trunk is balanced to the
  partitions' insertion delay as their timing views give it; its branch to
  the strip's own tree is a long wire that delays it to that balance.
  From release 1.3 that branch carries a repeater halfway along and no
  delay buffer, its far buffer sized to keep the branch's delay
  (``flow/top/eco2.tcl``, ``runs/release_1_3.rst``).
* Partition tree: from the clock pin, one root gate for each stream path
  (LDQ0, LDQ1, SDQ) and an ungated branch (section 7). Register-bank gates
  and the macro clock gates follow.
* ``clk_fab`` reaches ``clk_core`` logic only through ``mdaq_cdc`` and the
  synchronizers. The constraints declare the clocks asynchronous.

6.2 Modes
---------

======  =============  ===========  ================  ===========================================
mode    ``scan_mode``  ``scan_en``  clocks            constraints (each level)
======  =============  ===========  ================  ===========================================
func    0              0            section 6.1       ``constraints/mdaq_top/func.sdc``,
                                                      ``constraints/mdaq_lane/func.sdc``
shift   1              1            both ports 10 ns  ``constraints/mdaq_top/shift.sdc``,
                                                      ``constraints/mdaq_lane/shift.sdc``
======  =============  ===========  ================  ===========================================

Chains stay inside one clock domain, so the two shift clocks share no
path.

6.3 Resets
----------

``rst_core_n`` and ``rst_fab_n`` are active low. Each is asserted
asynchronously and released through a ``mdaq_sync2`` in its own domain
(``mdaq_rst``). Flops have a synchronous reset from their domain's reset
pipeline, because the ASAP7 scan flops have no asynchronous reset. Only
the synchronizer stages are reset asynchronously. A lane's ``rst_core_n``
is synchronous to ``clk_core``. It comes from the pipelined reset tree of
``mdaq_rst``, which has one register stage per about 250 um of strip.

Each reset alone (interface specification, section 10):

* ``rst_core_n`` returns every core-domain register to its reset state.
  ``cmd_ready``, ``exs_ready``, ``req_valid``, ``exlS_valid`` and
  ``drn_valid`` are 0 and no credit is granted. ``rcrd_rst`` and every
  ``drn_rst`` are 1. Operations in flight are lost, and memory drops its
  state for this core. The fabric domain runs on and answers core-register
  accesses with ERROR.
* ``rst_fab_n`` returns the fabric registers to their reset state and
  abandons an AHB access in flight. The core runs on.
* The first cycle after the core reset ends accepts a command. The AHB
  slave takes a transfer from the first ``clk_fab`` cycle after
  ``rst_fab_n`` rises; its registers leave reset at the third edge (the
  synchronizer and the register after it), and until then a taken
  transfer gets wait states.

The reset release reaches each lane through the same strip as the
descriptors. The reset pipeline to a lane is no longer than the path of a
first command to that lane (C0 to C2, issue and the ``alc_`` stages). A
lane is therefore out of reset before its first descriptor arrives.

While a domain's reset is active, every functional clock gate of that
domain is forced open through ``test_en``. A flop behind a root gate that
was closed when the reset began therefore still sees the synchronous
reset. The macro clock gates are not forced open, because the macros hold
no reset state.

Minimum lengths (interface specification, section 10):

==============  ==================  =======  =================
reset           ``clk_core``        time     ``clk_fab``
==============  ==================  =======  =================
``rst_core_n``  32 cycles           23.7 ns  9 cycles
``rst_fab_n``   27 cycles           20 ns    8 cycles
==============  ==================  =======  =================

23.7 ns holds 9 whole ``clk_fab`` periods, and 20 ns holds 27 whole
``clk_core`` periods. Each length covers the chains below. Each bound is
one that the RTL keeps (planned). The bench's reset runs test each length
(section 12).

``rst_core_n``, 32 ``clk_core`` cycles:

============================  ==============================================================
bound                         what the length covers
============================  ==============================================================
2 ``clk_core`` cycles         core reset synchronizer
4 ``clk_core`` cycles         reset pipeline to the farthest lane (about 560 um) and the
(planned)                     lane's input register
2 ``clk_core`` cycles         gates forced open from the next edge; the flops behind them
                              reset at the edge after
2 + 4 + 2 = 8 cycles          every flop of the farthest lane reset
2 + 4 + 16 = 22 cycles        memory ports: ``rcrd_rst`` from the third edge, the farthest
                              ``drn_rst`` after the pipeline, then memory's 16 cycles
4 ``clk_fab`` cycles = 10 ns  crossing: the fabric side sees the core reset through its
                              synchronizer (at most 3 ``clk_fab`` cycles) and drops its
                              request (1 cycle), before the core's synchronizer of that
                              request leaves reset
22 of 32 cycles;              longest chains against the length
10 ns of 23.7 ns
============================  ==============================================================

``rst_fab_n``, 8 ``clk_fab`` cycles:

============================  ==============================================================
bound                         what the length covers
============================  ==============================================================
2 ``clk_fab`` cycles          fabric reset synchronizer
2 ``clk_fab`` cycles          gates forced open; the flops behind them, among them the
                              crossing's request register, reset at the edge after
4 ``clk_core`` cycles =       crossing: the core side sees the request fall through its
3.0 ns                        synchronizer (at most 3 ``clk_core`` cycles) and drops its
                              acknowledge (1 cycle), before the fabric's synchronizer of the
                              acknowledge leaves reset
13.0 ns of 20 ns              longest chain against the length: 4 x 2.5 ns + 3.0 ns
============================  ==============================================================

Memory ports in reset (interface specification, sections 6 and 8): memory
is not reset with the core. On ``rcrd_rst`` and ``drn_rst`` it drops this
core's outstanding requests, return beats and credit state within 16
cycles. After reset the lanes' drain credit counts start at 0. Memory
grants drain credits again after ``drn_rst`` falls. In the first cycle
after ``rcrd_rst`` falls, the DAQ grants 128 return credits per stream.

7. Clock gating
===============

Gating is at three levels:

a. Root gates, one per lane and stream path (LDQ0, LDQ1, SDQ) and one per
   top unit. Each gate's enable comes straight from a register placed next
   to the gate, so that it settles early in the cycle without SLVT. A root
   gate is open while its path has work outstanding: descriptors held,
   rows outstanding or data in flight. This is known a cycle ahead from
   the descriptors.
b. Register-bank gates for every register group that has an enable.
c. The macros' ``rclk`` and ``wclk``, gated by their own enables (section
   4).

The target is at least 92% of flops behind a gate at each level
(``mdaq_lane`` and ``mdaq_top``). The rules:

* The return land registers and the ``drn_credit`` counters are never
  behind a gate that can be closed when a beat or a credit arrives,
  because beats and credits arrive unannounced. A land register's valid
  flop and each ``drn_credit`` counter are on the ungated branch. The
  land register's row-index and data flops are on the ungated branch too,
  or behind a register-bank gate whose enable is the arriving beat's own
  valid. Either way every beat, a stray one included, is captured and
  counted.
* The root gate of a stream path opens when the lane takes a descriptor
  with rows for that stream. The top sends the request only after that
  (section 5.1), so the queue logic behind the root gate is clocked before
  the first beat of the run lands.
* Synchronizer stages, the reset pipeline and the root-gate enable
  registers are never gated.
* Every gate of levels (a) and (b) is forced open while its domain's reset
  is active (section 6.3), and in ``scan_mode`` (section 8).

The gating serves the idle and partial-load power targets of section
1.1. Power comes from the routed design, with the activity of the bench's
``idle``, ``partial`` and ``workload`` runs (``make bench-vcd-gl``,
``make measure-power``). Result for the signed-off lane (typical corner,
standard cells, 2026-12-24, commit d9a2594): idle 0.281 mW, partial
2.501 mW, workload 19.22 mW, that is 1.46% and 13.01% of full load. The
top's own cells (commit 4fe2919): idle 2.664 mW, partial 7.622 mW,
workload 28.84 mW, that is 9.24% and 26.43%; the whole design, eight
lanes and the top: 2.69% and 15.13% of 182.6 mW.

8. Scan
=======

Every flop except the synchronizer stages is a scan flop (full scan).
Chains stay inside one level and one clock domain. The macros are not in
the chains. The scan ports are declared in the RTL.

===================  ==========================  =====================================================
level                chains                      ports at the top
===================  ==========================  =====================================================
each ``mdaq_lane``   8, ``clk_core``             ``scan_in[8*L +: 8]``, ``scan_out[8*L +: 8]``, north
                                                 edge over partition L
``mdaq_top``         4 ``clk_core``,             ``scan_in[LANES*8 +: 5]``, ``scan_out[LANES*8 +: 5]``,
                     1 ``clk_fab``               west edge
===================  ==========================  =====================================================

At ``LANES`` = 8 that is 69 scan inputs and 69 outputs (interface
specification, section 11). Chains are balanced within each level. Chain
lengths, from the scan stitch of the signed layouts (placement logs of the
lane of fdd5dad and the top of 4fe2919): 937 flops in each of a lane's 8
chains (7,496 flops); 2,263 or 2,264 flops in each of the top's 4
``clk_core`` chains and 99 in its ``clk_fab`` chain (9,153 flops).

``scan_mode`` forces every root and register-bank gate open through
``test_en``. It takes the reset synchronizers out, so the reset ports reach
the reset pipeline directly. It holds the macro enables low, so the macro
clock gates stay closed. ``scan_en`` selects shift. In ``func`` the scan
outputs carry the last flop of each chain. They are timed against 50% of
the ``clk_core`` period. A lane's chains end in its north band, under its
own scan ports (review finding B4).

9. Floorplan
============

Sizes are planned. The first synthesis fixes them.

9.1 Partition ``mdaq_lane``
---------------------------

* Outline about 74 x 148 um (height twice the width), 63% utilization,
  as planned. As built (``flow/lane/outline.tcl``, from the synthesized
  area): die 70.848 x 141.480 um, core 70.848 x 139.320 um; 62.04% of the
  core at placement (``make measure-util``, lane of commit d9a2594).
* Macros flush with the west and east core edges in two columns of three,
  with pins facing the centre. West column, north to south: LDQ0 low,
  LDQ0 high, SDQ low. East column: LDQ1 low, LDQ1 high, SDQ high.
* Bands, as in the figure: land and ``drn_`` registers north, under their
  pins; queue control in the centre; aligners and ``exl``/``exs``
  registers south, over their pins.
* Pins are on the north and south edges only, on M3 and M5.
  North: ``ret0_``, ``ret1_``, ``drn_``, ``scan_``, ``alc_``, ``rel_``,
  ``evt_``, ``cfg_lane``, ``rst_core_n``, and ``clk_core`` at the centre.
  South: ``exl0_``, ``exl1_``, ``exs_``.
* Signal routing uses M1 to M6. Grid: M1 and M2 rails, M5 and M6 straps,
  supply pins on M6. M7 stays free for the top.

::

              north edge: ret0_ ret1_ drn_ scan_ alc_ rel_ evt_ (M3, M5)
                                   clk_core (centre)
       +------+-----------------------------------------------+------+
       |      | north band: land registers x2, drn_ registers |      |
       | LDQ0 +-----------------------------------------------+ LDQ1 |
       | low  |                                               | low  |
       +------+                                               +------+
       | LDQ0 |   centre: mdaq_ldq x2, mdaq_stq,              | LDQ1 |
       | high |   mdaq_st_align, mdaq_lane_ctl                | high |
       +------+                                               +------+
       | SDQ  |                                               | SDQ  |
       | low  +-----------------------------------------------+ high |
       |      | south band: mdaq_align x2, exl/exs registers  |      |
       +------+-----------------------------------------------+------+
              south edge: exl0_ exl1_ exs_ (M3, M5)
       <----------------------- about 74 um ------------------------>
       height about 148 um; macros 8.36 x 33.6 um, pins on M4 inward

9.2 Top ``mdaq_top``
--------------------

* ``LANES`` partitions in a row, with channels of at most 12 um between
  them (planned 6 um). North of them is a strip about 30 um high. South of
  them is a band of at most 12 um for the execution ports' buffers. The
  die is about 650 x 190 um at ``LANES`` = 8 (planned). As built
  (``flow/top/floorplan.tcl``, top of 4fe2919): die 625.374 x 182.520 um,
  channels 6.048 um, strip 30.24 um, south band 10.80 um.
* Lane L's ``ret``, ``drn`` and scan ports are on the north edge, in line
  with partition L. Its ``exl0_``, ``exl1_`` and ``exs_`` ports are on the
  south edge, in line with it.
* ``cmd_``, ``ahb_``, the top's ``scan_`` ports, ``clk_fab`` and both
  resets are on the west edge, within the strip. ``scan_en`` and
  ``scan_mode`` are there too (planned). ``req_`` is on the north
  edge over the request path's region (``TOP_REGION_ISSUE``, 0.28 to 0.40
  of the die width in ``flow/top/config.tcl``), centred at 0.34 of the
  width: the architecture plan's west third (to 208.5 um) holds 12 of the
  67 request ports, the others lie up to 219.0 um from the west edge
  (pin-order check of ``make handoff-pins``). ``rcrd_`` and ``clk_core``
  are at the north centre.
* The top routes signals on M2 to M7 (M7 vertical, over the partitions).
  M8 and M9 carry the grid only.

::

                 north edge: ret, drn, scan of lane L over partition L;
                 req_ near the west third; rcrd_ and clk_core at the centre
               +-------------------------------------------------------+
   west edge:  | strip, about 30 um high:                              |
   cmd_        |  west end: cmd_in, range_check, issue, counters,      |
   ahb_        |  ahb_regs, cdc, rst;  north, west third: req_out;     |
   scan (top)  |  north centre: rcrd;  along the strip: pipe stages    |
   clk_fab     +------+--+------+--+------+- ... -+------+--+------+---+
   rst_core_n  |  L0  |ch|  L1  |ch|  L2  |       |  L6  |ch|  L7  |   |
   rst_fab_n   | 74 x |  |      |  |      |  ...  |      |  |      |   |
               | 148  |  |      |  |      |       |      |  |      |   |
               |  um  |  |      |  |      |       |      |  |      |   |
               +------+--+------+--+------+- ... -+------+--+------+---+
               | south band, at most 12 um: execution port buffers     |
               +-------------------------------------------------------+
                 south edge: exl0_, exl1_, exs_ of lane L under partition L
               <-------------------- about 650 um --------------------->
               ch: channel, at most 12 um (planned 6 um); height about 190 um

10. Power grid and IR
=====================

* Bumps lie on a 50 um array over the whole outline, alternating VDD and
  VSS. They are the top's supply sources on M9. Each rail has one bump per
  5,000 um2.
* Top mesh: M9 straps (vertical) and M8 straps (horizontal) under the
  bumps, with feed points that cover each bump's pad. Vias run down
  through M7 to the partitions' M6 supply pins and to the strip's own M5
  and M6 straps. M8 and M9 are wider and denser than the stock grid, sized
  for the planned density of about 2 W/mm2.
* Partition grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6.

Static drop is linear in current. The limit of 3% per rail at 1.25 times
full-load power therefore equals 2.4% at full-load power. The drops of the
two levels add, so the 2.4% is divided between them:

=============  =====================  =========  ===================================
level          share at full load     at 0.63 V  measured from
=============  =====================  =========  ===================================
``mdaq_lane``  0.4%                   2.5 mV     its M6 supply pins
``mdaq_top``   2.0%                   12.6 mV    the bumps to the partitions' pins
sum            2.4% (3% at 1.25 x)    15.1 mV
=============  =====================  =========  ===================================

Macros count 1.8 mW each at full access. That figure is an estimate, and
every IR report says so. A grid-only drop run at the planned density comes
before placement (review finding B2). Results: the routed levels'
sign-off drops are 0.242% (lane, VSS) and 0.633% (top, VDD) at full
load, 1.178% summed at 1.25 x (``make measure-ir``, 2026-12-24). The
grid-only run before placement (``make top``, commit 91de3c2, 2026-12-24)
gave 1.266% on VDD and 1.149% on VSS at 2 W/mm2, within the top's 2.0%
(*Madagascar-DAQ: review table*, section 2, B2).

11. Timing budgets
==================

Budgets are at the slow corner, with a 740.7 ps period. The uncertainty is
22 ps for setup and 8 ps for hold. Derates are 5% on cells and nets and
10% on the macros. Every port is driven by ``BUFx4_ASAP7_75t_L`` and
loaded with 5 fF.

11.1 Top ports
--------------

The share is the external delay, as part of the period of the port's
clock. The rest is left inside the design.

=================================  =================  ===========
ports                              share outside      left inside
=================================  =================  ===========
``ret*`` inputs                    65%                259 ps
``rcrd_*`` outputs                 65%                259 ps
``req_*``, ``drn_*``               50%                370 ps
``cmd_*``                          45%                407 ps
``exl*``, ``exs_*``                40%                444 ps
``ahb_*`` (``clk_fab``)            50%                1.25 ns
``scan_*`` in ``func``             50%                370 ps
every port in ``shift``            50% of 10 ns       5 ns
=================================  =================  ===========

11.2 Partition ports
--------------------

Each north and south port of ``mdaq_lane`` gets the top's budget plus the
top's share of the path. These budgets go into the partition's own
constraints.

=============================================================  =======  ============================  ===========
ports of ``mdaq_lane``                                         outside  top's share                   left inside
=============================================================  =======  ============================  ===========
``ret*`` inputs                                                30%      30%: top's return register    518 ps
``drn_*``                                                      60%      10%: strip to the north edge  296 ps
``exl*``, ``exs_*`` inputs                                     48%      8%: south band, derates       385 ps
``exl*``, ``exs_*`` outputs                                    45%      5%: south band buffers        407 ps
``alc_*``, ``rel_*``, ``evt_*``, ``rst_core_n``, ``cfg_lane``  30%      30%: ``mdaq_pipe`` flop       518 ps
``scan_*``                                                     50%      none: ports over the lane     370 ps
=============================================================  =======  ============================  ===========

11.3 Critical paths
-------------------

* Load returns: 259 ps from the top's port to the return registers in
  the strip (``mdaq_top``, ``g_ret``), next to the north ports; from
  there a full cycle to the first flops in each partition's north band.
  The first layout wired the ports straight to the partitions, with 10% of
  the period for the top and 25% inside the partition. The sign-off timing
  of that routed top (2026-12-24, 11:56) missed setup at SS by up to
  20.1 ps on 2,094 return inputs while their hold at FF was met by -1.1 to
  0 ps: the 5% derates on two clock paths with no common part (the top's
  reference register and the partition's flops) took more than the top's
  10%. The register stage costs one cycle of return latency (7 cycles to
  the execution port, limit 8).
* Execution inputs (``exl*_ready``, ``exs_*``): the top's share is 8%, as
  the same derates apply; the partition had 33 to 54 ps of setup to spare
  on them at 45% (final lane layout of 2026-12-24, 15:42).
* Credits: ``rcrd_`` leaves from flops next to its pins. They take the
  summary of one register stage over each lane (section 3.6), so no path
  crosses the die in the output cycle.
* Range check: one cycle. The path is the fan-out of the range to 32
  entries through four register copies, two 48-bit magnitude compares per
  entry, a 32-input OR and the hold decision into a register. The planning
  estimate is about 600 ps on LVT, from cell delays read in the
  slow-corner Liberty; it is not a timing run. SLVT goes along it only
  where the placed timing needs it. The routed top meets setup at SS in
  its sign-off (+2.7 ps at the worst end, commit 4fe2919, 2026-12-24), so
  the range check has at least that; its own path was last read on the
  first routed top, +40.5 ps (review finding B3; *Madagascar-DAQ: review
  table*, section 2).
* Root-gate enables come from registers next to the gates, so they settle
  early without SLVT.
* ``scan_out`` in ``func``: each lane's chains leave from the north edge
  over the partition, not across the die (review finding B4).
* SLVT: at most 28% of cells at each level. Result (``make
  measure-vt`` on the final netlists, 2026-12-24): lane 5.33% (1,459 of
  27,399 cells, commit d9a2594), top 6.81% (commit 4fe2919).

12. Verification plan
=====================

12.1 Benches
------------

``mdaq_tb`` has all 12 allowed runs, each named ``+test=NAME``:

=====================  =====================================================================
run                    content
=====================  =====================================================================
``workload``           both load streams and stores on all lanes, memory latency 20 to 100
                       cycles; prints ``ld_rate``, ``st_rate``; full-load activity for power
``idle``               clock running, no commands, queues empty; no macro enabled
``partial``            one load stream at a quarter of its rate, no stores; only that
                       stream's macros enabled
``vload256``           256-element 64-bit load, aligned base, stream 0, execution always
                       ready; prints ``vload256_cycles``
``hazard``             store-to-load, load-to-store and store-to-store overlaps, stores
                       drained by different lanes in either order, the one-cycle
                       visibility, ranges touching and crossing the top of the address
                       space; checks the final memory image
``random +seed=1``,    short vectors, misaligned bases, every ``eew``, ``sew`` and
``random +seed=2``     ``sext``, masked elements, malformed commands of every code,
                       back-pressure on every port, full tables and queues, memory down to
                       its minimum latency
``reset_core``         ``rst_core_n`` alone in mid-traffic at its minimum length, with
                       requests and drain credits outstanding and an AHB access waiting;
                       an access in the first cycle after; traffic checked to the last
                       element
``reset_fab``          ``rst_fab_n`` alone in mid-traffic at its minimum length, in each
                       cycle of an AHB access's crossing; an access in the first cycle after
``reset_both``         both resets together at their minimum lengths, in each cycle of a
                       transfer between the clocks
``ahb``                every register, access sizes, unmapped addresses, ERROR responses,
                       ``ERR_INFO`` write-one-to-clear, ``cnt_clear``
``credit``             each load queue's 128 rows filled while one lane keeps its rows,
                       across the 128-row and 256-count wraps; credits checked exactly
=====================  =====================================================================

The ``idle``, ``partial`` and ``workload`` runs give the activity for the
power figures.

``mdaq_lane_tb`` holds one ``mdaq_lane`` and has runs ``workload``,
``idle``, ``partial``, ``random +seed=1`` and ``directed``. It drives ``alc_`` as the top does and models
memory on ``ret`` and ``drn``. Its gate-level runs simulate one copy of the
lane, not eight (review finding B5).

The benches check at the ports only. Sign-off runs every bench run on the
synthesized and the final netlist, from three random start states and
from all ones. Those gate-level runs are the test of the resets from a
random start state.

12.2 Reference model and assertions
-----------------------------------

The reference model (``tb/mdaq_ref_pkg.sv``) is written from the interface
specification. It checks every element on ``exlS_``, every row on
``drn_``, the request words and the counters. The benches also assert:

* return beat to element within 8 cycles (the design's own assertion
  ``a_decision_latency`` in ``mdaq_top`` checks command to release
  decision within 4 cycles);
* no return beat from the bench's memory for a row whose request has not
  been taken. A beat from elsewhere that reaches a lane ahead of its
  descriptor is not asserted on directly: it is dropped and counted in
  ``CNT_PROTO``, which the model compares, and its row never lands, which
  the hang check reports;
* a load request leaves lacking credits for at most 96 of its rows, a
  store request with all its rows free, and the DAQ never withholds a
  credit that a released row allows;
* word 1's allocation count equals the memory model's own running sum of
  ``R`` modulo 256; the model places each load request by that count and
  sends its rows only by the count rule (interface specification,
  section 6);
* no row on ``drn_`` before its store's request word 1 was taken;
* no port accepts a transfer while its domain is in reset.

Macro enables are not seen at the ports, so the benches do not check them.
``make measure-mem`` reads them from the activity dumps of the ``idle``,
``partial`` and ``workload`` runs: none in ``idle`` and only the active
stream's in ``partial``, at both levels (RTL of 19a7743).

12.3 Figures
------------

The benches print ``FIGURE`` lines, which sign-off reads as
``bench_NAME``.

===================  ========================================================================  ============
figure               definition (run)                                                          goal
===================  ========================================================================  ============
``vload256_cycles``  first to last released beat, inclusive, of a 256-element 64-bit           at most 16
                     load, aligned base, stream 0, every lane, execution ready (``vload256``)
``ld_rate``          load-return beats accepted per lane per cycle over a steady window        at least 2.0
                     of at least 1,000 cycles (``workload``); at 6 lanes, per lane that
                     holds ``N_EL`` elements
``st_rate``          store beats accepted per lane per cycle, same window and lanes            at least 1.0
                     (``workload``)
===================  ========================================================================  ============

Results (``tests/run_bench.sh top`` and ``lane``, RTL and benches of
8b86f3b, 2026-12-24): ``vload256_cycles`` 16, ``ld_rate`` 2.000 (top and
lane), ``st_rate`` 1.000, ``ret_to_exl_max_cycles`` 7 (top); all twelve
runs of ``mdaq_tb`` and all five of ``mdaq_lane_tb`` pass. Before the load
queues allocated ahead of the releases (RTL of 7cfebcd), ``ld_rate`` was
1.982 (section 2.3).

12.4 The project's own measurements
-----------------------------------

Scripts under ``scripts/`` measure what sign-off does not: idle and
partial-load power against full load, macro enables per run, the gated
flop share and the SLVT share at each level, utilization and channel
widths, flat timing across the hierarchy, static IR at 1.25 times full
load, and, if the SDC limits clock-path transition, the slew at every
clock-tree pin at each corner and mode. ``mk/measure.mk`` runs them as
``make measure-gating``, ``measure-vt``, ``measure-util``,
``measure-power``, ``measure-mem``, ``measure-clock-slew``,
``measure-ir`` and ``measure-flat``, and ``make measure-test`` runs their
tests (``tests/scripts``). Their limits and results are in section 1.1.

13. Size and the LANES rule
===========================

Planned: 28,000 cells and 6 macros per ``mdaq_lane``, and 38,000 cells of
the top's own logic. At ``LANES`` = 8 that is 8 x 28,000 + 38,000 =
262,000 cells and 48 macros. The cell limit of each level is twice its
estimate: 56,000 for the lane and 76,000 for the top (the locked limits
files).

The rule: after the first synthesis, ``LANES`` is set to the value in 4,
6, 8 whose total comes nearest 262,000 cells. If the count is still off,
the planned size is corrected in this specification. The design is never
padded or cut to meet the estimate.

Consequences below 8 lanes:

* The 16-cycle figure cannot be met. 2,048 bytes at 16 bytes per lane and
  cycle need 8 lanes. ``vload256_cycles`` becomes 24 at 6 lanes and 32 at
  4 (section 2.1), and its locked goal of 16 fails.
* The outline has 6 or 4 partitions. Partitions and channels span about
  6 x 74 + 5 x 6 = 474 um or 4 x 74 + 3 x 6 = 314 um, against 634 um at
  8.
* ``N_EL`` becomes 48 or 64, and the largest run ``R`` 25 or 33 rows.
* At 6 lanes ``ld_rate`` and ``st_rate`` count the lanes that hold
  ``N_EL`` elements.

13.1 First synthesis and the LANES decision
-------------------------------------------

Counts of the synthesized netlists (synthesis as in ``tools/README.rst``,
ASAP7 LVT and SLVT at the slow corner, registers kept, clock gates
inferred; the top with its partitions as black boxes). "Cells" counts the
standard cells with buffers and ties, macros and partitions aside; sign-off
leaves buffers and ties out as well.

=========================  ============  ============  ==================================
netlist                    lane          top           where the figure comes from
=========================  ============  ============  ==================================
first synthesis            20,755        22,739        commits 9cc4ff5, 91de3c2 and
                                         (22,746 with  5d23d0e: ``make lane-synth`` on the
                                         buffers and   lane RTL of 584d7ad (20,761 cells
                                         ties)         with the 6 macros), ``make
                                                       top-synth`` on the RTL of fd39534
                                                       (``1_synth.counts``, logic cells)
signed netlists            20,862        26,213        ``make lane-synth`` of 2026-12-24
(RTL of 7cfebcd)           (20,852       (26,206       16:35 (20,868 cells with the 6
                           without       without       macros) and ``make top-synth`` of
                           buffers and   buffers and   20:45 (``1_synth.counts``;
                           ties)         ties)         log excerpts in ``tools/logs/``);
                                                       sign-off's ``size`` check and
                                                       ``runs/signoff.csv``
=========================  ============  ============  ==================================

The build folders of the first synthesis were written over by later runs,
so its two counts stand only in the commit messages and in this section;
they were not read again. Two trial synthesis runs before the flow
existed, with their own scripts, gave 21,799 cells for the lane and 25,892
for the top; they did not decide ``LANES``. Between the first synthesis
and 7cfebcd the lane's RTL changed only in ``mdaq_lane_ctl`` (credit loop,
f53b509), and the top's in ``mdaq_rcrd`` (2bd6d07), ``mdaq_issue`` and
``mdaq_req_out`` (f53b509), ``mdaq_top`` (return registers, fdd5dad) and
``mdaq_pipe`` (7cfebcd); the synthesis scripts changed as well. Which
change gave how many cells was not measured.

Only ``LANES`` = 8 was synthesized. The rows for 6 and 4 lanes multiply
the lane count of the first synthesis and keep the top's 8-lane count, so
they are upper bounds (the top's per-lane pipeline and credit logic shrink
with fewer lanes).

=========  ================  ================  =================  =======
``LANES``  cells per lane    cells of the top  total cells        macros
=========  ================  ================  =================  =======
8          20,755            22,739            188,779            48
6          20,755            22,739 or less    147,269 or less    36
4          20,755            22,739 or less    105,759 or less    24
=========  ================  ================  =================  =======

Decision: ``LANES`` = 8. Its total, 188,779 cells, is nearest to 262,000
(73,221 away; 6 lanes would be at least 114,731 away). The consequences of
fewer lanes listed above do not apply.

Corrected size. The count is off the estimate, so the planned size is
corrected here, not padded. At synthesis, on the signed netlists: 20,862
cells and 6 macros a lane and 26,213 cells of the top's own logic, in all
8 x 20,862 + 26,213 = 193,109 cells and 48 macros (sign-off counts 193,022
without buffers and ties, ``all_levels_cells`` of the top's sign-off of
4fe2919). The planned figures of sections 3.1 and 3.2 and of the locked
limits (28,000 a lane, 38,000 in the top, each level's cell limit twice
that) stay as the plan set them. Scan flops, the clock trees and hold
repair add cells in layout: the signed lane holds 28,950 instances besides
its macros after its ECO stage (1,551 taps among them; fill comes at the
final stage), and the signed top 68,578 cells besides its partitions, taps
and fill (``reports/5_4_eco.summary``).

14. Status
==========

14.1 RTL freeze
---------------

Declared at commit 7cfebcd (2026-12-24). The last RTL changes before it,
each with the report that called for it:

* f53b509: the load-return credit loop shortened (request delay 8 to 3
  edges, lane release counted at the read edge), for the ``ld_rate`` goal
  (bench ``workload``: 1.955 to 1.984).
* fdd5dad: the top's return registers (``g_ret``), for the sign-off
  timing of the first routed top (2,094 return inputs 20.1 ps short of
  setup at SS, hold met by -1.1 to 0 ps at FF).
* 7cfebcd: ``mdaq_pipe``'s stage registers as packed arrays, for
  sign-off's ``rtl`` check (two-clock memories left unmapped).

After the freeze an RTL change needs a reason from a report, a review or
a failing test, named in its commit.

15. Release 2.0: the plan before the runs
=========================================

Release 1.3 is release 1.1's layout with two functional ECOs on it. Release
2.0 implements both levels again from release 1.3's RTL (rtl/ with
``eco/eco1/``, ``eco/eco2/`` and ``eco/r2/rtl.patch``, ``make r2-src``) in
one flow each (``mk/r2.mk``: ``build/lane_r2``, ``build/top_r2``), with the
release's stage scripts and the settings that ``MDAQ_RELEASE=2`` selects in
``flow/lane/config.tcl``, ``flow/top/config.tcl`` and ``flow/top/late.tcl``.
This section was written from release 1.3's reports and the first trial
runs of the new flow (the trials are listed in ``runs/release_2_0.rst``).

15.1 Where the period goes in release 1.3
-----------------------------------------

``make r13-path-classes`` times release 1.3's final layouts
(``build/top_eco2``, ``build/lane_eco1``) one corner a session, on the
constraints as sign-off reads them, and splits the worst path of each class
(``flow/top/path_classes.tcl``, ``flow/lane/path_classes.tcl``,
``scripts/path_budget.py``). Figures in ps; setup at SS, hold at FF. Launch
and capture are the clock arrivals (for a port, at its reference register);
derates are what the 5% derates take of the two clock paths, less the
credit for their common part; pads are hold buffers; logic includes the
input and output buffers and, at a partition pin, the partition's own arc.

==============================  =====  =====  ======  =======  =======  =====  ====  =====
class (flow reading)            check  slack  launch  capture  derates   pads  wire  logic
==============================  =====  =====  ======  =======  =======  =====  ====  =====
return inputs to ``g_ret``      setup    4.0   470.9    406.5     43.8  122.8   2.3   24.6
return inputs to ``g_ret``      hold     9.0   247.3    291.0     26.9   52.3   1.3   11.4
credit outputs (``rcrd_``)      setup   38.9   468.1    404.4     25.6   34.1   0.6  118.1
credit outputs (``rcrd_``)      hold    25.1   243.8    285.8     15.2   15.1   1.4   47.5
``exl*_ready`` to partitions    setup    1.5   470.9    193.6     32.6   33.8   2.8   16.8
``exl*_ready`` to partitions    hold    13.3   247.3    151.4     20.2   13.3   1.1   11.2
``exs_``, ``drn_credit`` in     setup    5.5   470.9    194.2     32.6   53.2   1.5   20.2
command pipeline                setup   12.0   470.9    400.8     43.5    0.0  46.0  187.0
command pipeline                hold     4.3   248.6    293.9      0.0    0.0   0.1   33.6
issue and requests              setup   11.5   461.4    404.2     25.2   46.7  16.7  581.0
issue and requests              hold     3.1   244.4    296.3      0.0    0.0   0.2   38.4
lane registers                  setup   33.1   243.4    210.0      1.3    0.0   3.5  638.8
lane registers                  hold    10.0   122.2    144.6      0.0    0.0   0.1   27.9
lane return inputs              hold    13.8   122.4    144.9     13.3   19.6   0.5   13.4
==============================  =====  =====  ======  =======  =======  =====  ====  =====

What the table says:

* Every port path of the top pays the derates on its whole clock latency:
  its budget counts from a reference register (``at_mean_arrival``) whose
  clock path shares nothing with the capturing register's for the timer.
  At SS the strip's registers sat at 437.6 ps on average (sign-off's
  layout, ``6_final_SS.clocks``), so each port path lost about 44 ps of
  setup at SS and 27 ps of hold at FF to the derates alone.
* The return inputs are bound by their window: 35% of the period less the
  derates leaves room for the hold pads that FF needs (52.3 ps there,
  122.8 ps of the same pads at SS) and little more. A pad's delay at SS is
  2.1 to 2.4 times its delay at FF (LVT ``BUFx2`` to ``BUFx4``), so each ps
  of hold bought at FF costs over 2 ps of setup at SS.
* The inputs straight into the partitions (``exl*_ready``, ``exs_``,
  ``drn_credit``) have setup to spare inside their 40% budget once the
  partition's own setup arc (65 to 90 ps) is paid; their hold at FF is
  what binds them. Release 1.3's ECO mended it by clocking the strip's
  registers later (a shift of the register tree of up to 50 ps), which
  adds that delay to the latency of every other port path.
* The internal paths of the strip (command pipeline, issue) get the
  credit for their common clock path; they bind on logic depth, not on the
  clock.

15.2 Clock plan
---------------

Insertion delay at SS, release 1.3 (final layout) and the target of release
2.0, from its parts:

=====================================  ===========  ============================================
point                                  release 1.3  release 2.0 target and why
=====================================  ===========  ============================================
partition clock pins                   214.8        at most 215: the trunk stays (pin stage, root,
                                                    a repeater, two nodes, a tap: six BUFx16f-class
                                                    stages and about 40 ps of wire); a longer
                                                    segment would remove the repeater but raise the
                                                    slew at the nodes over the 54 ps aimed at
partition registers (pin + lane tree)  418.7        at most 435: the lane's tree stays (two gate
                                                    levels, eight to nine levels in all); three
                                                    trials of its settings moved it by 5 ps at most
strip registers, mean                  437.6        the partition registers' mean within 10 ps
                                                    (``TOP_ECO_OFFSET_MAX_PS``), not up to 50 ps
                                                    later; spread at most 30 ps (90.3 in 1.3)
=====================================  ===========  ============================================

What it gives back: each 10 ps of latency at the strip's registers is about
1 ps of setup at SS and 0.6 ps of hold at FF on every port path of the top.
Holding the strip within 10 ps of the partition registers, where release
1.3's own ECO stage chose up to 50 ps, keeps up to 4 ps of setup on every
port path; the inputs into the partitions then get LVT hold pads, for
which their setup has room. The structure is the release's: the balanced
trunk to the partitions' pins, the tree builder's tree for the strip's
registers, the lane's tree; a shallower lane tree (both gate levels driven
without the buffer levels in front of them) would give back up to 6 ps
more on every port path, but needs a tree built by hand and is not part of
this release.

Added after the runs (``runs/release_2_0.rst``, "Clock slew"): the strip's
register tree keeps its wires between cells at 50 um or less, for the
clock slew at SS; and the return valids' clock gates are the SLVT
``ICGx2`` with one enable buffer each ("Return valids").

15.3 Floorplan
--------------

* Command pipeline and range check (``west_end`` box, 0 to 0.28 of the die
  width) and credit arithmetic (``issue`` box, 0.28 to 0.40): the boxes
  stay. Wider boxes were tried (0.30 and 0.32 for the west end, issue to
  0.43 to 0.45) and raised the global-route overflow (127 to 453 edges
  against 72 to 113), since the two units' own wires and the wires between
  them grow with the box. Thinner bands for the return registers (5 um in
  place of 8) and a thinner foot band (2 um in place of 4) raised it too
  (150 to 561 edges).
* Return registers: in their band along the top of the strip over their
  lane, as in release 1.3. Each return valid port drives its nine clock
  gates through an input buffer and a second buffer of their own, both
  ``BUFx6f``; hold repair may pad ahead of the gates' driver and on the
  valid flop's own branch, never on the port's wire (in the first run of
  release 2.0 three hold buffers on that wire, shared with the gates,
  took the gates' enables 29 ps short of setup at SS).
* Release stage 1 of each lane (``g_rel[L]``, 49 flops) is fenced over its
  lane (``TOP_FENCE_REL0``): left free, five lanes' stages gathered at x =
  240 to 270 um, where the global routes overflowed most.
* Partitions, macros, pins and pin order, outline, bumps and the grid are
  placed as in release 1.3; no reason was found to move them.

15.4 Goals
----------

=======================================  ===============  ==================================================
goal                                     target           estimate it rests on
=======================================  ===============  ==================================================
lane setup at SS (sign-off)              >= 30 ps         repair to 35 ps on global routes; the first run of
                                                          release 2.0 read +51 ps after routing (margin 40)
lane hold at FF (sign-off)               >= 5 ps          hold repaired to 10 ps, as in release 1.3 (+9.4)
top setup at SS (sign-off)               >= 15 ps         the ECO stage repairs to 20 ps over the
                                                          constraints; the return inputs' window (15.1)
                                                          holds 18 ps of setup and 7 ps of hold with LVT pads
top hold at FF (sign-off)                >= 5 ps          the ECO stage repairs to 7 ps
clock slew, every clock pin, SS          <= 54 ps         lane 48.4 and top 59.6 ps in release 1.3; the top's
                                                          worst was a trunk pin beside an ECO net that the
                                                          new implementation does not have
flat timing                              >= +7.4 / +3 ps  the levels' own margins less up to 12 ps at ends
                                                          inside a partition (section on flat timing)
SLVT share                               <= 6.10 / 7.39%  no SLVT buffer at the top from the tree on
full-load standard-cell power (TT)       <= 187.1 mW      the same logic; fewer SLVT cells leak less
lane gated share                         >= 99.53%        ECO 1's seven flops behind a register-bank gate
global routing                           no edge over     fences as above; detailed routing waits for it
                                         the adjusted
                                         capacity
=======================================  ===============  ==================================================

16. Release 2.1: the plan before the runs
=========================================

Release 2.0 met its margins and paid for them in power. Release 2.1 takes
the same RTL (release 2.0's: ``build/r2/src``, ``make r2-src``) through
the same stages again (``mk/r21.mk``: ``build/lane_r21``,
``build/top_r21``), with the settings that ``MDAQ_RELEASE=2.1`` adds to
release 2.0's in ``flow/lane/config.tcl``, ``flow/lane/cts.tcl``,
``flow/top/config.tcl``, ``flow/top/cts.tcl`` and ``flow/top/late.tcl``.
No clock gate or function is removed, no constraint or margin is eased,
and the power figures use the same bench runs (idle, partial, sustained)
and activity as release 2.0. This section was written from release 2.0's
and release 1.3's power reports and from trials of the clock tree stage
on release 2.0's placements, before the first layout of release 2.1.

16.1 Where the power goes
-------------------------

Standard-cell power at TT on the sustained run (``scripts/power_run.tcl``
with ``POWER_INSTANCES``, one table of every instance, summed by
``scripts/power_breakdown.py``), in mW. Release 2.0: its signed-off
layouts, sign-off's TT parasitics and the bench's gate-level activity, as
in ``runs/handoff/power.txt``. Release 1.3: its final layouts
(``build/lane_eco1``, ``build/top_eco2``, found equal to the release by
``make release-1.3-check``) with the flow's own extraction, since its
sign-off folders were not kept, and activity from a gate-level bench run
of its netlists (``make bench-vcd-gl`` with release 1.3's files); its
totals are within 1.2% of its release run (lane 19.77 against 19.55 mW).
The clock group holds the buffers and gates of the clock network and the
wire and pin load that they drive; the registers' own internal power at
their clock pins stays with the registers. Sign-off's
``power/instances.tsv`` of release 2.0 (its own activity) gives the same
order: hold pads 12.7 of the top's 38.3 mW.

=================  ===========  ===========  ===========  ===========
group              lane R1.3    lane R2.0    top R1.3     top R2.0
=================  ===========  ===========  ===========  ===========
clock buffers      6.469        6.531        6.900        7.690
clock gates        0.893        0.894        0.999        1.002
registers          7.615        7.542        9.252        9.386
hold pads          0.755        0.720        8.953        14.169
repair buffers     0.293        0.340        0.582        0.730
port buffers       0.604        0.600        1.993        2.815
logic              3.144        3.097        2.507        2.290
total              19.773       19.726       31.186       38.082
leakage LVT        0.039        0.039        0.087        0.093
leakage SLVT       0.031        0.035        0.052        0.078
=================  ===========  ===========  ===========  ===========

The top rose by 6.9 mW from release 1.3, 5.2 mW of it in hold pads (23,862
in release 1.3). Counts: the lane has 671 clock buffers in release 2.0 (632 in 1.3), of
which 339 are ``BUFx16f``; the top's register tree has 550 ``BUFx16f``.
The top has 29,789 hold pads in release 2.0 (17,911 ``BUFx2``, 6,200
``BUFx4``, 3,570 ``BUFx3``, 1,899 ``BUFx6f`` and a few larger), the lane
3,260 (all ``HB1xp67`` to ``HB4xp67``).

The top's hold pads by path class (``scripts/hold_pads.tcl``: from each
pad back through buffers to the first other driver, and forward to every
other load), release 2.0, sustained run:

==========================================  =====  =====
class                                       pads   mW
==========================================  =====  =====
return data ports to ``g_ret`` registers    9,621  6.646
store data ports into the partitions        6,692  3.747
``g_ret`` registers into the partitions     4,070  2.060
``g_ret`` registers to the range check        820  0.488
store mask ports into the partitions          817  0.442
return slot ports to ``g_ret`` registers      531  0.217
102 other classes                           7,238  0.570
==========================================  =====  =====

What calls for them: every input's minimum delay is 0 from its reference,
the registers' mean arrival (``at_mean_arrival``), so a port path needs
pads for the hold uncertainty (8 ps), the 5% derates on the clock latency
that the reference and the capturing register do not share (about 27 ps
at FF for the strip's registers at 245.8 ps; ``6_final_FF.clocks``), the
register's hold time and the flow's margins (the ECO stage's 6 ps goal and
3 ps for the return registers). The paths from the strip into the
partitions pay the difference of the arrivals: the strip's registers sit
24.4 ps before the partitions' at FF (27.7 ps at SS). Release 1.3's ECO clocked the strip up to 50 ps later, and had 2,752 pads
on the store data and 814 on the ``g_ret`` outputs into the partitions
(9,066 on the return data); release 2.0 holds the strip within 10 ps and
pads the inputs into the partitions instead (6,692 and 4,070), as its plan
chose for the port paths' setup (section 15.2). Moving the strip later
moves pads from the paths into the partitions to the return data ports,
bit for bit, so the strip's offset changes the sum little; the delay that
each pad gives for its power does.

The lane's idle rise, named at its instances: at idle every clock gate is
closed and the clock runs only through the part of the lane's tree that
feeds the gates' clock pins and the 34 free-running registers (events,
valids, enables, the reset flop). In release 1.3 that part had 18 buffers
(one ``BUFx16f``, four ``BUFx12f``, nine ``BUFx4``, four ``BUFx8``); in
release 2.0 it has 70 (one ``BUFx16f``, 19 ``BUFx12f``, 15 ``BUFx8``, 35
``BUFx4``), for the same 47 loads: the tree builder laid release 2.0's
ungated loads out as a branch of seven levels (``clkbuf_7_*``) where
release 1.3's was joined in twos to fours (message CTS-0995 in its log). The
idle run reads 0.450 mW in clock buffers against 0.161 mW, 70 of the 671
buffers toggling (``clkbuf_0_clk_core`` 22 uW, each ``BUFx12f`` about 10
uW, most of it internal power), and 13 leaf buffers drive one clock gate
each.

16.2 Savings
------------

Each saving with its estimate (full load, TT, sustained run), what it rests
on, and what it costs in timing.

* Top, hold pads from the delay cells ``HB1xp67`` to ``HB4xp67``, which the
  platform's ``*xp*`` rule barred at the top (the lane uses them):
  **-9 mW**. At FF an ``HB4xp67`` gives 30.6 ps for 0.094 of internal
  energy and 0.85 fF of input, a ``BUFx2`` 13.0 ps for 0.248 and 0.60 fF
  (the kit's Liberty, smallest slew and load): a third of the energy per ps
  or less. A trial of the tree stage on release 2.0's placement put 2,414
  pads (2,411 of them HB) where release 2.0 put 3,711 buffers. Cost: none
  expected; an HB cell's SS to FF delay ratio is that of a buffer (1.79
  against 1.80 for ``BUFx2``), so the return window keeps its setup; weak
  drivers on long wires are left to the repair, which still takes buffer
  sizes there.
* Top, register tree without a root buffer of its own for each gated
  branch: **-1.9 mW**. 550 of its buffers are the ``BUFx16f`` that
  ``-root_buf`` put behind each gated branch; the trial gives 582
  ``BUFx4``, 239 ``BUFx8`` and 166 ``BUFx12f`` instead; the estimate is a
  quarter of the clock buffers' 7.7 mW, by the lane's trial. Cost: the
  strip's registers about 30 ps later at SS (trial: 416 to 442 ps against
  386 to 410), within 10 ps of the partitions' registers; the port paths'
  derates grow by about 1.5 ps at FF and 3 ps at SS.
* Lane, tree without root buffers, a skew limit of 40 ps, leaves aimed at
  45 ps: **-2.0 mW a lane**. Trial on release 2.0's placement (estimated
  wires, release 2.0's activity): 589 buffers, clock group 7.52 -> 5.18 mW,
  idle 0.593 -> 0.334 mW, the ungated part 39 buffers. Cost: the registers
  spread 29 ps at the tree (14 ps in release 2.0), latency 234 to 264 ps
  (252 to 266 ps); 130 more hold pads (+0.03 mW); the leaves' slew aim is
  lower.
* Lane, setup margin of the repairs 35 -> 15 ps at the tree and global
  route, the ECO stage mending setup below 10 ps: **-0.05 mW**. Releases
  1.3 (margin 5 ps) and 2.0 (35 ps) have the same logic and repair power
  (3.44 mW); the margin bought SLVT cells (leakage 0.035 against 0.031 mW).
  Cost: setup at sign-off expected near +45 ps (release 2.0: +67.4 ps with
  35 ps; release 1.3: +33 ps with 5 ps), against the goal of 30 ps.
* Vt and sizes where slack allows: **small**. Leakage is 0.07 mW a lane and
  0.17 mW at the top at TT, so swaps to LVT save under 0.1 mW. Not planned
  unless a level misses its power goal.

Together: the top about 38.1 - 10.9 = 27 mW, a lane about 19.7 - 2.1 = 17.6
mW, the whole design about 168 mW at full load, sustained run, TT.

16.3 Goals
----------

====================================================  =================  ==========================================
goal                                                  target             estimate it rests on
====================================================  =================  ==========================================
lane setup / hold at sign-off                         >= 30 / 5 ps       margin 15 ps at the repairs (16.2); hold
                                                                         repaired to 10 ps as before
top setup / hold at sign-off                          >= 15 / 5 ps       the ECO stage's goals as in release 2.0
lane's own standard-cell power at sign-off            <= 16.7 mW         release 2.0's sign-off figure 18.24 mW
(``power_mw - macro_power_mw``)                                          (power less macros) less a planned 1.5
                                                                         mW, three quarters of 16.2's estimate
top's own standard-cell power at sign-off             <= 30.3 mW         release 2.0's 38.29 mW less a planned 8
(``power_mw - macro_power_mw``, partitions out)                          mW, three quarters of 16.2's estimate
whole design at full load (project's figure)          <= 180.0 mW        about 168 mW (16.2)
top's own cells / a lane at full load                 <= 31.0 / 18.6 mW  about 27 / 17.6 mW
lane idle                                             <= 0.30 mW         0.334 mW in the trial: the ungated part
                                                                         keeps 39 buffers; this one is at risk
idle / partial shares                                 <= 15% / 35%       idle falls with the clock; partial about
                                                                         as in 2.0
gated share lane / top                                >= 99.53 / 97.66%  registers and gates unchanged
SLVT share top / lane                                 <= 6.10 / 6.04%    fewer setup repairs at the lane; no SLVT
                                                                         pad at the top
clock slew at SS, every clock pin                     <= 54 ps, and      lane leaves aimed at 45 ps (trial: 45.2 at
                                                      top <= 57.5, lane  the tree); the top's worst in 2.0 is a
                                                      <= 47.3            trunk pin, which stays: at risk
top global route                                      <= 116 edges over  fewer pads (2,414 against 3,711 at the
                                                      adjusted capacity  tree) free room in the strip
flat timing                                           >= +7.4 / +3 ps    the levels' margins as in release 2.0
IR at 1.25 x full load, levels summed                 <= 3% per rail     less current than release 2.0 (1.036%)
====================================================  =================  ==========================================

16.4 Added after the trials
---------------------------

The trials before the release run (``runs/release_2_1.rst``, "Trials")
changed three of the plan's settings; the goals stay as set above.

* The HB delay cells pad every end but the inputs whose window binds both
  ways: the return inputs (``ret0_*``, ``ret1_*``), ``exl0_ready``,
  ``exl1_ready``, ``exs_valid`` and the scan ports keep buffer pads
  (``TOP_R21_BUFFER_PAD_PORTS``). An HB cell's delay at SS with its load
  and wire is about 2.1 times its delay at FF, a buffer's 1.7 times, and
  the return registers' window at the top has no room for the difference.
  The saving on the pads is then smaller than planned, since the return
  data's 9,000 pads stay buffers (the outcome by group is in
  ``runs/release_2_1.rst``).
* The top's register tree keeps release 2.0's root buffers: without them
  the strip's registers came 50 ps later, and the ports' reference with
  them, which broke a scan-enable path into the fabric registers.
* The lane's tree keeps its skew limit at 30 ps rather than 40 ps (the
  window of ``exl0_ready`` at the top), and both levels' ECO stages make
  SLVT cells with slack to spare LVT (``flow/common/vt_relax.tcl``), since
  the new lane tree and the HB pads raised both levels' SLVT shares over
  their aims.

17. Release 3.0: repairs at the ports
=====================================

Release 3.0 repairs six faults that showed at ``mdaq_top``'s ports with
legal input, in the RTL of both levels, and implements both levels once
more from the repaired RTL. The RTL is release 2.0's with
``eco/r3/rtl.patch`` (``build/r3/src``, ``make r3-src``); the benches get
``eco/r3/bench.patch``. The flow runs release 2.1's settings with the top's changes of section
17.3 (``MDAQ_RELEASE=3``, ``mk/r3.mk``: ``build/lane_r3``, ``build/top_r3``);
the partition's pin table adds ``evt_proto[1]`` and ``rel_busy`` to the
control group at the centre of the north edge (``flow/lane/pin_order.tcl``).
No target, margin or constraint is eased.

17.1 The repairs
----------------

===========================  ==============================================  =======================================
unit                         change                                          what it restores (interface section)
===========================  ==============================================  =======================================
``mdaq_ldq``                 the head moves over a run's unused rows and     a return beat's first beat on
                             the runs of loads with no elements in the       ``exlS_`` 7 cycles after it, whatever
                             lane in the cycle of its last step; a load      the older loads' shares of the lane
                             with no elements takes no FIFO entry and        (7)
                             completes in order; the FIFO keeps a first
                             row position and forms rows and beats again
                             at the head
``mdaq_lane_ctl``,           ``rel_busy`` from each lane through the         ``STATUS.busy`` 1 until the last beat
``mdaq_pipe``, ``mdaq_top``  ``rel_`` stages; ``STATUS.busy`` ORs it with    is taken and the last row sent (9)
                             the top's term and an 8-cycle hold
``mdaq_lane_ctl``,           ``evt_proto`` counts the drops of a cycle       ``CNT_PROTO`` counts every drop (6, 9)
``mdaq_counters``            (0 to 2), summed over the lanes
``mdaq_stq``                 16-bit drain credit count; memory holds at      no wrap at 256 credits (8)
                             most 65,535 credits of a lane
``mdaq_cmd_in``              a null load of code 3 with ``sew < eew``        one beat of 16 zero 8-bit elements
                             carries ``sew`` as its ``eew``                  and ``exlS_last`` in the case (3.2)
``mdaq_ahb_regs``,           an address phase taken while the fabric         no transfer ends OKAY without effect
``mdaq_rst``                 registers are in reset is kept and gets wait    after ``rst_fab_n`` rises (10)
                             states until they leave it
===========================  ==============================================  =======================================

The load queue's new head costs no area: the FIFO entry drops its rows,
unused rows and beats (formed again from ``cnt_L``, ``off``, ``eew`` and
``sew`` at the head) for a first row position and a count of the loads
without elements before it, so the clear of the rows passed (two
thermometer codes of 128 bits) and the move are paid for. The lane's
synthesized area grows from 5,298.6 to 5,392.3 um2 (macros included); the
floorplan's figure before taps is 60.4% against the outline's limit of
60.5%, and placement reads 62.93% against 63%.

17.2 Goals
----------

The figures of the specification stay: ``ld_rate`` 2.0, ``st_rate`` 1.0,
``vload256_cycles`` 16, return port to execution 7 cycles, load command to
release decision 3 cycles, coverage and mutant bars. The sign-off goals are
release 2.1's margins: lane setup at least 30 ps and hold at least 5 ps,
the lane's own cells at most 16.7 mW; top setup at least 15 ps and hold at
least 5 ps. Release 2.1's aim for the top's own cells (at most 30.3 mW) was
not met by release 2.1's layout; it is not a goal of release 3.0's sign-off
configuration, and the figure is recorded against it.

17.3 The top's clock and ECO stage
----------------------------------

Release 3.0's first release layout (commit b1b2318) missed the top's hold
goal at the inputs into lanes 0 to 2 and the 60 ps clock-slew limit at SS
(``runs/release_3_0.rst``). Release 3.0 changes the top's flow, with
``MDAQ_RELEASE=3`` only:

* The partition trunk is cut into pieces of at most 75 um (100 um in
  release 2.1), so that neither the root nor a first-level node drives a
  fork of two 76 um ways from one output: each way gets a repeater, and
  the trunk has 24 buffers where it had 18. The balance takes the added
  latency out of the delay stages ahead of the trunk.
* The ECO stage reads the clock nets with OpenRCX's parasitics, the
  extractor that sign-off's parasitics come from, laid over the router's
  own extraction (``flow/top/clock_rcx.tcl``): the router's extraction read
  the partitions' clock pins 3.5 to 6.2 ps early. Its margins at the
  partitions' clock pins shrink to match: 1 ps of extra hold uncertainty
  (13 ps before) and no extra setup margin beyond the goal's own 3 ps.
* The ECO stage grows a clock buffer whose net reads more than 56 ps of
  slew at SS (step 0), and takes hold pads out only of the inputs whose
  hold it pads, and only while a removal gains setup (step 4).
