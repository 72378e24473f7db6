===========================================
Madagascar-DAQ: ports, protocols, registers
===========================================

This document specifies what is seen at the ports and registers of
``mdaq_top`` and of the partition ``mdaq_lane``, bit by bit. The bench and
the reference model (``tb/mdaq_ref_pkg.sv``) are written from it. Where two requests
can meet on one address or resource, it states the outcome, or that the order
is free. Figures are at ``LANES`` = 8 unless stated.

.. contents::
   :local:

1. Conventions
==============

* ``LANES``: 4, 6 or 8; the build uses 8. It is set in ``rtl/mdaq_pkg.sv``
  (``mdaq_pkg::LANES``), which both levels read; ``mdaq_top``'s parameter
  ``LANES`` takes that value and must not be overridden alone, because the
  hardened lane derives ``N_EL`` from the package.
* ``N_EL``: elements per lane, ``256 / LANES`` rounded up to a multiple of 16:
  64, 48 and 32 for 4, 6 and 8 lanes. Lane L holds the elements
  ``[L*N_EL, min((L+1)*N_EL, 256))`` of every operation, whatever ``vl`` is.
* A lane bus of width W per lane is ``W*LANES`` bits wide; lane L owns bits
  ``[W*L +: W]``.
* Bytes are little-endian: byte i of a 128-bit word is bits ``[8*i +: 8]``.
* All ports except ``ahb_*`` are synchronous to ``clk_core``. ``ahb_*`` ports
  are synchronous to ``clk_fab``. ``rst_core_n`` and ``rst_fab_n`` are
  asynchronous inputs.
* A valid/ready transfer happens in a cycle where both are 1 at the rising
  edge. A valid, once raised, stays raised with stable data until the
  transfer (the DAQ keeps this rule on its outputs; the bench keeps it on the
  inputs and the DAQ does not depend on it for correctness).
* ``eew`` and ``sew`` codes: 0 = 8 bits, 1 = 16, 2 = 32, 3 = 64. ``EB`` is
  the element size in bytes, ``2**eew``.

2. Data model
=============

An operation is a unit-stride vector load or store of ``vl`` elements
(1 to 256) of ``EB`` bytes from byte address ``base`` (48 bits). Its range is
``[lo, hi]`` with ``lo = base`` and ``hi = base + vl*EB - 1`` (inclusive).

For lane L:

* ``cnt_L = min(max(vl - L*N_EL, 0), N_EL)`` elements;
* the lane's segment starts at ``seg_L = base + L*N_EL*EB``; its offset in a
  16-byte row is ``off = base mod 16``, the same in every lane because
  ``N_EL*EB`` is a multiple of 16;
* ``rows_L = 0`` if ``cnt_L = 0``, else ``ceil((off + cnt_L*EB) / 16)``;
* row k (``0 <= k < rows_L``) of the lane holds the 16 bytes at address
  ``(seg_L - off) + 16*k``.

Every operation takes the same run of ``R = rows_0`` consecutive rows (modulo
128) of its queue in every lane, starting at row ``first``. Lane 0 has the
most elements, so ``R`` is the largest ``rows_L``; at 8 lanes ``R`` is at most
17. A lane uses rows ``first .. first+rows_L-1`` and releases the rest of the
run itself, all at once (section 12). A null operation (section 3.2) takes
``R = 0`` rows.

Queues: LDQ0 (load stream 0), LDQ1 (load stream 1), SDQ (stores). Each has
128 rows and 16 descriptor entries in every lane. The DAQ allocates the rows
of the store queue only once every lane has released them; it allocates the
rows of a load queue up to 224 rows (``LD_ALLOC``) ahead of the slowest
lane's releases, so a load's run may name rows that older loads still hold
(section 6).

Allocation count: per queue, the number of rows allocated since
``rcrd_rst`` last fell (0 when it falls; the core domain's reset clears it,
section 10). A run that starts at allocation count ``c`` takes the
allocation counts ``c .. c+R-1``; its ``first`` is ``c mod 128``, and its
request carries ``c mod 256`` (section 5). Return credits are counted in the
same order (section 6). Because a load queue allocates up to 224 rows ahead
of the releases, one row index can belong to two loads of one stream at
once, at allocation counts 128 apart: a row index alone does not name an
owner, the allocation count does.

3. Command port (``cmd_``, west)
================================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``cmd_valid``
     - in
     - 1
     - a command is offered
   * - ``cmd_ready``
     - out
     - 1
     - the DAQ takes it in this cycle; from a register. Low while the core
       domain is in reset, from the cycle after ``CTRL.cmd_enable`` becomes
       0 in the core domain, and while the commands already taken could
       fill the decision queue or the range table (below)
   * - ``cmd_data``
     - in
     - 128
     - the command, below

3.1 Command format
------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [0]
     - ``kind``
     - 0 load, 1 store
   * - [1]
     - ``stream``
     - load stream, 0 or 1; 0 for a store
   * - [3:2]
     - ``eew``
     - element width in memory
   * - [5:4]
     - ``sew``
     - load: element width at the execution port, ``sew >= eew``; 0 for a
       store
   * - [6]
     - ``sext``
     - load: 1 sign-extends from ``eew`` to ``sew``, 0 zero-extends; 0 for a
       store
   * - [15:7]
     - ``vl``
     - number of elements, 1 to 256
   * - [63:16]
     - ``base``
     - byte address of element 0
   * - [127:64]
     - reserved
     - 0

3.2 Malformed commands
----------------------

A command is checked in this order; the first rule that applies gives its
class and its error code (``ERR_INFO.code``):

.. list-table::
   :header-rows: 1

   * - code
     - rule
     - class
   * - 1
     - ``vl = 0``
     - no-length
   * - 2
     - ``vl > 256``
     - no-length
   * - 3
     - reserved bits [127:64] not 0
     - null
   * - 4
     - store with ``stream``, ``sew`` or ``sext`` not 0
     - null
   * - 5
     - load with ``sew < eew``
     - null
   * - 6
     - ``base`` not a multiple of ``EB``
     - null
   * - 7
     - ``base + vl*EB - 1`` carries out of bit 47 (the range wraps at
       ``2**48``)
     - null

A range that ends exactly on the last byte, ``0xFFFF_FFFF_FFFF``, is legal.

Every malformed command is taken (``cmd_ready`` behaves as for a legal one),
counted in ``CNT_MALFORMED``, sets ``STATUS.malformed`` and, if that bit was
0, records its code and low command word in ``ERR_INFO`` and ``ERR_CMD``. It
never enters the range table, never waits for a hazard, makes no request and
moves no memory data.

* A no-length command has no elements. It has no other effect. Execution
  sends no store beats and expects no load beats for it.
* A null command keeps execution aligned (section 7): it takes one
  descriptor entry (no rows) in every lane. A null load delivers its
  ``cnt_L`` elements in every lane as beats of zeros on ``exlS_`` with the
  stream, ``eew`` and ``sew`` as decoded (for code 5, ``sew`` is taken as
  ``eew``; for code 3 as given, also below ``eew``: ``ceil(cnt_L*SB/16)``
  beats of ``cnt_L`` elements of ``sew`` bits). A null store takes its store
  beats on
  ``exs_`` in every lane and discards them.

``cmd_ready`` (release 1.3) is 1 in cycle t only if, at the edge that ends
cycle t-1, ``CTRL.cmd_enable`` was 1 and the DAQ had room for every command
that can still be taken before it decides them: the decision queue of five
commands holds the commands decided and not yet passed to issue, whose
input queue holds two more, and the range
table's free entries (counted two cycles before, section 4) cover every
legal command taken and not yet checked, counting a command that may be
taken in cycle t-1 as taken. It therefore falls for a cycle whenever the
oldest decided command does not leave for issue while commands arrive one a
cycle (a command held on a hazard, or no room for issue: rows or a
descriptor entry in some lane, or a request word), and stays low while five
commands wait decided. With no hazard, room for issue and at least five
free table entries, it stays 1 and one command a cycle is taken. A taken
command is never refused later: each is checked 2 cycles after it is taken
and its decision registered at the end of that cycle, 3 cycles in all
(section 4). The memory model of the benches and the address processor
must not depend on ``cmd_ready`` staying 1 in any other case.

4. Ordering and hazards
=======================

Commands are taken in order and issued in order, one per cycle at most.

* A load whose range overlaps the range of an older store that has not
  drained in every lane is held until that store has drained in every lane.
* A store whose range overlaps the range of an older store that has not
  drained, or of an older load whose rows have not all been read out of
  every lane's queue, is held until those have.
* While a command is held, no younger command is issued (in-order issue).
* A store taken in cycle t is seen by the check of a command taken in cycle
  t+1 (the one-cycle visibility).
* Loads do not hold loads.
* Two loads of one row index, one from each stream, do not meet: streams
  have their own queues.
* Two loads of one stream can hold the same row index at once (section 2):
  an older load whose row has not been read out of some lane, and a younger
  one allocated up to 96 rows ahead of that release. The row belongs to the
  older owner until the lane has read it out. A beat for that row index that
  arrives before then is taken as the older owner's data if the older
  owner's row has not landed, and is dropped and counted in ``CNT_PROTO`` if
  it has. Memory must not send the younger owner's beat before then: by the
  count rule of section 6 its credit comes only after every lane has
  released the row.

The range table has 32 entries, shared by pending loads and stores; an
entry is taken by each legal load and store at its check and freed when the
operation has completed in every lane (a load: all its rows read out of every
lane's queue; a store: its last row sent in every lane). A load's entry is
freed at most 8 ``clk_core`` cycles after the credits for its last row are
on ``rcrd_``. The command port
takes a command only while the free entries, as counted two cycles before,
exceed the legal commands taken since and not yet checked (section 3): at
one command a cycle that needs five free entries, so with 28 or more in use
``cmd_ready`` may fall although the table is not full, and with one entry
free and nothing in flight it is 1 every other cycle. Each queue has 16 descriptor entries, so at most 16
stores and 32 loads can be issued and pending at once.

From command to release decision (issue or hold) takes 3 cycles in every
case: taken in cycle C0, decoded in C1, checked in C2, decision (the set of
table entries that the command overlaps; empty means issue) registered at
the end of C2. No stage from C0 to C2 waits (release 1.3; release 1.2
stalled them behind a held decision). Decided commands wait in order in a
queue of five; the oldest is issued once none of the entries in its
decision is pending and issue has room. A command whose decision is empty
reaches issue 2 cycles after its check.

5. Request port (``req_``, north)
=================================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``req_valid``
     - out
     - 1
     - a request word is offered; low while the core domain is in reset
   * - ``req_ready``
     - in
     - 1
     - memory takes it
   * - ``req_data``
     - out
     - 64
     - the word
   * - ``req_last``
     - out
     - 1
     - 1 on the second (last) word of a request

Each legal operation sends one request of two words, in issue order:

* word 0 (``req_last`` = 0): [47:0] ``base``, [49:48] ``eew``, [58:50]
  ``vl``, [60:59] queue (0 LDQ0, 1 LDQ1, 2 SDQ), [63:61] 0.
* word 1 (``req_last`` = 1): [6:0] ``first``, [12:7] ``R``, [13] bit 7 of
  ``count``, [63:14] 0.

``count``, the bits [13] and [6:0] of word 1, is the allocation count of the
run's first row modulo 256 (section 2): the rows allocated in the queue
since ``rcrd_rst`` last fell, modulo 256. ``first`` is its low 7 bits.
Memory places a load's request among the return credits by ``count``
(section 6). It may keep its own running sum of the ``R`` fields of the
queue's requests since ``rcrd_rst`` fell, which equals ``count`` modulo 256
at every request; the bench's memory checks this and reports a difference
as an error. A store's request carries its count in the same form; memory
does not need it.

From ``base``, ``eew`` and ``vl`` memory computes ``cnt_L``, ``rows_L`` and
every row address of section 2. A load's request leaves only after its
descriptor has reached every lane. The delay from a command to its request
is not specified. A store's rows are drained only after its
request's last word has been taken (section 8).

Memory's contracts:

* Reads: a load's rows are read from memory after the request is taken; a
  row sent on ``drn_`` before the load's request was taken is visible to it.
  The DAQ holds every store that overlaps an older load until that load's
  rows have all been read out of every lane's queue (so they have all
  returned), so memory needs no other ordering between reads and later
  drained rows.
* Return latency: any. A load's request may leave before older loads have
  released its rows (section 6), so memory's latency overlaps the wait for
  them. The bench's memory answers in 20 to 100 cycles; the workload of
  the bench (256-element loads on both streams and stores, back to back)
  runs at full rate with latencies drawn from 20 up to 100 cycles when
  memory sends the oldest due request's rows first.

6. Load returns (``ret0_``, ``ret1_``, north, over each lane) and credits (``rcrd_``, north centre)
===================================================================================================

Per lane L and stream S:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width per lane
     - meaning
   * - ``retS_valid``
     - in
     - 1
     - a return beat for lane L
   * - ``retS_slot``
     - in
     - 7
     - the row index in LDQS
   * - ``retS_data``
     - in
     - 128
     - the row's 16 bytes

No ready: memory sends a beat only for a row whose credit it has received,
by the count rule below (credits are counted in allocation order, not per
row index). Memory sends exactly one beat per used row (``k < rows_L``) of
each lane, in any order, and none for the unused rows of the run.

A beat for a row index that the lane has not allocated, or that has already
landed and not yet been read out, is dropped and counted in
``CNT_PROTO``. A beat that arrives after its row has been read out and
reallocated is taken as a beat of the new owner; the credit protocol below
prevents it.

Two owners of one row index (section 2): while more than 128 rows of the
stream are outstanding, every row index is allocated, and a row index can
belong to an older load not yet read out of the lane and to a younger load
allocated 128 counts later. The row belongs to the older owner. A younger
owner's beat that arrives before the older owner's row is read out is taken
as the older owner's data if that row has not landed (the older load's own
beat is then dropped and counted, or, once the row has been read out, taken
as the younger load's data), and is dropped and counted in ``CNT_PROTO`` if
it has landed. Either way the data is wrong or the load
never completes; the DAQ cannot tell such a beat from a correct one while
the row index has an owner. Memory must not send it: by the count rule, the
credit for the younger owner's row is the one granted after every lane has
released the older owner's row.

Credits, one group per stream:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``rcrd_cnt0``, ``rcrd_cnt1``
     - out
     - 8
     - return credits granted in this cycle for LDQ0, LDQ1 (0 to 128)
   * - ``rcrd_rst``
     - out
     - 1
     - the reset level of the memory ports

Count rule. Memory keeps per stream the count of credits received since
``rcrd_rst`` last fell; the DAQ's allocation count of the stream's queue
(section 2) restarts at 0 at the same fall. Credits are counted in
allocation order: credit number ``n`` (from 0) is for the row at allocation
count ``n``, row index ``n mod 128``. The first 128 come in the first cycle
after ``rcrd_rst`` falls; credit ``n + 128`` is granted once every lane has
released the row at allocation count ``n``. A request whose rows start at
allocation count ``c`` with ``R`` rows may return its row ``k``
(``0 <= k < R``) only once (credits received) > ``c + k``. Memory reads
``c mod 256`` from word 1 (``count``, section 5) and keeps its credit count
modulo 256 or wider; the rule then reads: row ``k`` may return once
(credits received - (``count`` + ``k``)) mod 256 lies in 1 to 128. The
difference is exact modulo 256 because, while the row has not returned, it
lies in -95 to 128: at most 96 rows of a request lack credits when memory
takes it (below), and a row not yet returned keeps the credit count at most
128 above its allocation count. A credit received for a row index does not
let memory send a younger owner's beat for the same index: that beat needs
the credit 128 counts later.

Memory may return rows of a request only once every used row of the
request (every row ``k < R``: lane 0 uses them all) passes the count
rule. A load's request may leave before its rows hold
credits: the DAQ allocates a load queue's rows up to 224 rows ahead of the
slowest lane's releases, so when memory takes a request at most 96 of its
rows (224 - 128) lack credits, the rows that older loads of the stream
still hold in some lane. Memory keeps such a request, and may run its
latency and read its data, until the credits for all its rows have arrived;
it must be able to keep 16 requests per stream (the descriptor entries).
Credits come in allocation order and each depends only on older loads, so a
request waiting for credits never blocks an older one. The bench asserts
the 96-row bound when memory takes a request, places each request by its
``count`` and checks ``count`` against its own running sum.

Reset level: ``rcrd_rst`` is 1 from the third rising edge of ``clk_core``
after ``rst_core_n`` falls until the core domain's reset has ended
(section 10). On ``rcrd_rst`` = 1 memory drops this core's outstanding
requests, return beats and credit counts within 16 cycles, and sends no
return beat while it is 1. In the first cycle after ``rcrd_rst`` falls the
DAQ grants 128 credits per stream.

7. Execution ports (``exl0_``, ``exl1_``, ``exs_``, south, under each lane)
===========================================================================

Load elements, per lane L and stream S:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width per lane
     - meaning
   * - ``exlS_valid``
     - out
     - 1
     - a beat of elements
   * - ``exlS_ready``
     - in
     - 1
     - execution takes it
   * - ``exlS_data``
     - out
     - 128
     - ``K = 16/SB`` elements of ``sew`` bits (``SB`` = 2**sew bytes)
   * - ``exlS_last``
     - out
     - 1
     - 1 on the last beat of the operation in this lane

For each load (in issue order of its stream), lane L sends
``ceil(cnt_L / K)`` beats; a lane with ``cnt_L = 0`` sends none. Beat b,
slot i (bits ``[i*8*SB +: 8*SB]``) holds element ``L*N_EL + b*K + i``,
extended from ``eew`` to ``sew`` bits (sign extension if ``sext``). Slots past
``cnt_L`` in the last beat are 0. A null load sends the same beats with every
element 0.

Store data, per lane L:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width per lane
     - meaning
   * - ``exs_valid``
     - in
     - 1
     - a beat of store data
   * - ``exs_ready``
     - out
     - 1
     - the lane takes it; low while the lane has no store descriptor needing
       beats, and in reset
   * - ``exs_data``
     - in
     - 128
     - ``K' = 16/EB`` elements of ``eew`` bits, packed
   * - ``exs_mask``
     - in
     - 16
     - bit i = 1: element slot i is written; 0: memory keeps those bytes.
       Bits ``i >= K'`` are ignored.

For each store (in issue order), lane L takes ``ceil(cnt_L*EB/16)`` beats;
beat b, slot i holds element ``L*N_EL + b*K' + i``. Slots past ``cnt_L`` are
ignored. A beat offered before the lane holds a store needing it waits
(``exs_ready`` low). When ``rows_L`` exceeds the store's beat count (the
last bytes of the segment spill into a row that no beat starts, which needs
``off`` not 0), the lane writes that row from its carry register and takes
no beat for one cycle at the end of that store.

Latency: a return beat at ``retS_`` in cycle t has the first beat that it
completes valid on ``exlS_`` by cycle t+8 when execution is ready, whatever
the older loads' shares of the lane (7 cycles by design: one in the top's
return register, six in the lane; section 3 of the plan); a widening row's
other beats follow, one a cycle. With ``exlS_`` stalled, a lane reads at
most 6 rows of the stream out of its queue, so its credits run at most 6
used rows ahead of the beats taken.

8. Store drain (``drn_``, north, over each lane)
================================================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width per lane
     - meaning
   * - ``drn_valid``
     - out
     - 1
     - a store row
   * - ``drn_slot``
     - out
     - 7
     - its row index in SDQ
   * - ``drn_data``
     - out
     - 128
     - the row's bytes
   * - ``drn_mask``
     - out
     - 16
     - bytes to write; 0 bytes keep memory's
   * - ``drn_credit``
     - in
     - 1
     - one drain credit
   * - ``drn_rst``
     - out
     - 1
     - reset level of this lane's drain group

Each lane drains its rows in order, one row per credit and per cycle at most:
for each store, rows ``first .. first+rows_L-1`` (a row whose elements are all
masked is sent with ``drn_mask`` = 0). A row leaves once every beat that
places bytes in it has been written, its store's request has been taken on
``req_`` and the lane holds a credit. Memory applies a row's bytes at the
address of row k of section 2 for the store that owns the slot.

Ordering contract: a row sent on ``drn_`` is visible to every read requested
on ``req_`` after it. Two stores that overlap are never both pending (the
younger is held), so rows of different lanes never land out of order on one
address.

Credits: the lane's credit count (16 bits) is 0 after reset; each
``drn_credit`` pulse adds one, each row sent takes one. Memory holds at most
65,535 drain credits granted to a lane and not yet used by a row.
``drn_rst`` is 1 while the lane's reset
is active; on it memory forgets the credits it has granted to this lane
within 16 cycles and grants new ones only after it falls.

9. AHB-Lite (``ahb_``, west, ``clk_fab``)
=========================================

Ports: ``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``,
``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
``ahb_hwdata[31:0]``, ``ahb_hready`` in; ``ahb_hreadyout``,
``ahb_hrdata[31:0]``, ``ahb_hresp`` out. ``ahb_hburst`` and ``ahb_hprot`` are
not used. Only NONSEQ and SEQ transfers with ``ahb_hsize`` = 2 (word) are
accesses; IDLE and BUSY get a zero-wait OKAY.

Responses:

* An access of another size, or to an address not in the map, gets ERROR
  (two cycles: ``hresp`` = 1 with ``hreadyout`` = 0, then 1 and 1). An
  offset from 0x100 to 0x1FF that the map does not name gets its ERROR
  after the core's wait states.
* Fabric registers answer with no wait state.
* Core registers cross to ``clk_core`` by a four-phase handshake: wait states
  until the answer returns (4 to 8 ``clk_fab`` cycles at 400 MHz and
  1.35 GHz).
* While the core domain is in reset, as the fabric side sees it
  (``FAB_STATUS.core_in_reset``), a core register access gets ERROR. An access
  waiting when the core reset begins is ended with ERROR if the fabric side
  sees ``core_in_reset`` before the core's acknowledge; if the acknowledge
  reaches ``clk_fab`` first, the access ends with OKAY and carries the answer
  that the core gave before its reset took effect. A write of an access ended
  with ERROR may or may not have taken effect (stated freedom).
* A write to a read-only register is ignored with OKAY.

Register map (byte offsets in ``ahb_haddr[11:0]``; bits [31:12] are
ignored). Bits without a field read 0; writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - domain
     - access
     - contents
   * - 0x000
     - ``ID``
     - fab
     - RO
     - 0x4D44_4151
   * - 0x004
     - ``CONFIG``
     - fab
     - RO
     - [3:0] LANES, [15:8] 128 rows, [23:16] 16 descriptor entries, [31:24]
       32 table entries
   * - 0x008
     - ``SCRATCH``
     - fab
     - RW
     - 32 bits, reset 0
   * - 0x00C
     - ``FAB_STATUS``
     - fab
     - RO
     - [0] ``core_in_reset``
   * - 0x100
     - ``CTRL``
     - core
     - RW
     - [0] ``cmd_enable`` (reset 1); [1] ``cnt_clear``: writing 1 clears every
       counter, reads 0
   * - 0x104
     - ``STATUS``
     - core
     - RO
     - [0] ``busy`` (an operation is in flight: a command taken and not yet
       issued, an entry of the range table in use, or issue, request or
       lane work outstanding; 1 until a few ``clk_core`` cycles after the
       last beat is taken on ``exlS_`` and the last row sent on ``drn_``),
       [1] ``held`` (a decided command in the
       decision queue waits on a hazard: 1 from the second cycle after the
       edge that registers its decision up to the edge that ends the first
       cycle in which the check (C2) of a new command no longer finds the
       last entry that it overlaps),
       [2] ``table_full`` (all 32 range-table entries in use),
       [3] ``malformed`` (copy of ``ERR_INFO[31]``)
   * - 0x108
     - ``ERR_INFO``
     - core
     - RW1C
     - [31] ``malformed``: set by the first malformed command, cleared by
       writing 1; [3:0] its code (section 3.2), held while [31] is 1. While
       [31] is 0, [3:0] and ``ERR_CMD`` keep the last recorded values (0
       after reset)
   * - 0x10C
     - ``ERR_CMD``
     - core
     - RO
     - bits [31:0] of that command
   * - 0x140
     - ``CNT_CMD``
     - core
     - RO
     - commands taken
   * - 0x144
     - ``CNT_LOAD``
     - core
     - RO
     - legal loads issued
   * - 0x148
     - ``CNT_STORE``
     - core
     - RO
     - legal stores issued
   * - 0x14C
     - ``CNT_MALFORMED``
     - core
     - RO
     - malformed commands
   * - 0x150
     - ``CNT_HOLD``
     - core
     - RO
     - cycles in which ``STATUS.held`` was 1 (one count a cycle, however
       many commands wait)
   * - 0x154
     - ``CNT_REQ``
     - core
     - RO
     - request words taken by memory
   * - 0x158
     - ``CNT_RET``
     - core
     - RO
     - return beats landed, all lanes and streams
   * - 0x15C
     - ``CNT_EXL``
     - core
     - RO
     - load beats taken by execution, all lanes and streams
   * - 0x160
     - ``CNT_EXS``
     - core
     - RO
     - store beats taken, all lanes
   * - 0x164
     - ``CNT_DRN``
     - core
     - RO
     - rows drained, all lanes
   * - 0x168
     - ``CNT_PROTO``
     - core
     - RO
     - return beats dropped (section 6)

Counters are 32 bits, wrap, and count every event of a cycle (up to
``2*LANES`` beats a cycle for ``CNT_RET`` and ``CNT_PROTO``, two of them in
one lane). An event is in its counter at most 7 ``clk_core`` edges after the
cycle in which it is at a port, counting the edge that ends that cycle (a
return beat in lane 6 or 7, landed or dropped: the top's return register, the
lane's land and event registers, two ``evt_`` stages, and the counter block's
sum and count registers; a malformed command counts from the cycle in which it
is taken). A read returns each core register (``STATUS`` too) as it stood in
one ``clk_core`` cycle inside the access's wait states. A counter read and an
event in the same cycle: the read returns the value before or after the event
(stated freedom). ``cnt_clear`` and an event in the same cycle: the counter is
0 afterwards.

10. Clocks and resets
=====================

* ``clk_core``: 1.35 GHz in ``func``; ``clk_fab``: 400 MHz, asynchronous to
  ``clk_core``. In scan shift both carry 100 MHz.
* ``rst_core_n`` and ``rst_fab_n``: active low, asserted asynchronously,
  released through two-flop synchronizers in their own domains. Minimum
  assertion: ``rst_core_n`` 32 ``clk_core`` cycles (23.7 ns, 9 ``clk_fab``
  cycles); ``rst_fab_n`` 8 ``clk_fab`` cycles (20 ns, 27 ``clk_core``
  cycles). At other clock frequencies a reset lasts at least both of its
  cycle counts. Each length covers the synchronizer, the reset pipeline to the
  farthest lane, the clearing of every register behind a clock gate (gates
  are forced open in reset), the crossing handshake and the memory ports'
  16-cycle reset protocol.
* ``rst_core_n`` alone: every core-domain register returns to its reset
  state; ``cmd_ready``, ``exs_ready`` and ``req_valid`` are 0, ``exlS_valid``
  and ``drn_valid`` are 0, no credit is granted, ``rcrd_rst`` and ``drn_rst``
  are 1; every operation in flight is lost, memory drops its state; the
  fabric domain runs on, answering core registers with ERROR.
* ``rst_fab_n`` alone: the fabric registers (``SCRATCH``) return to reset;
  while the pin is low, ``hreadyout`` is 1 and ``hresp`` 0 and no transfer
  is taken (the AHB master is reset by the same ``rst_fab_n`` and drives
  IDLE meanwhile); an access in flight is abandoned (a write may or may not
  have reached its core register); the core runs on.
* Within 6 ``clk_core`` cycles of ``rst_core_n`` falling, every core-domain
  port is in its reset state (``cmd_ready``, ``exs_ready``, ``req_valid``,
  ``exlS_valid`` and ``drn_valid`` 0, ``rcrd_rst`` and ``drn_rst`` 1); the
  bench checks this bound.
* The first cycle after the core reset ends (``cmd_ready`` high) accepts a
  command. An AHB transfer is taken from the first ``clk_fab`` cycle after
  ``rst_fab_n`` rises (its address phase sampled at the second edge at
  which the pin is high, or later); until the fabric registers have left
  reset, at the third edge after the pin rises, it gets wait states
  (``hreadyout`` 0, ``hresp`` 0), then completes as usual.

11. Test ports
==============

``scan_en`` selects shift; ``scan_mode`` forces every functional clock gate
open (the macros' own clock gates follow their enables, which are then low),
bypasses the reset synchronizers and holds the macros' enables low.
``scan_in[LANES*8+4:0]`` and ``scan_out[LANES*8+4:0]``: bits ``[8*L +: 8]``
are lane L's chains (ports over partition L), bits ``[LANES*8 +: 4]`` the
top's ``clk_core`` chains and bit ``LANES*8+4`` its ``clk_fab`` chain (ports
on the west edge). In ``func`` and with ``scan_en`` = 0 the outputs carry the
last flop of each chain.

12. Partition ports (``mdaq_lane``)
===================================

The lane has the lane slice of every lane bus above under the same names
(``ret0_data[127:0]`` and so on), plus:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``
     - in
     - 1
     - core clock (north edge, centre)
   * - ``rst_core_n``
     - in
     - 1
     - synchronous reset from the top's reset pipeline
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - the lane's chains
   * - ``cfg_lane``
     - in
     - 3
     - the lane's index L (static)
   * - ``alc_valid``
     - in
     - 1
     - a descriptor
   * - ``alc_queue``
     - in
     - 2
     - 0 LDQ0, 1 LDQ1, 2 SDQ
   * - ``alc_first``
     - in
     - 7
     - first row of the run
   * - ``alc_rows``
     - in
     - 6
     - ``R`` (0 for a null operation)
   * - ``alc_off``
     - in
     - 4
     - ``base mod 16``
   * - ``alc_eew``, ``alc_sew``
     - in
     - 2
     - widths
   * - ``alc_sext``
     - in
     - 1
     - sign extension
   * - ``alc_vl``
     - in
     - 9
     - ``vl``
   * - ``alc_null``
     - in
     - 1
     - null operation
   * - ``alc_perm``
     - in
     - 1
     - one drain permission: the oldest store not yet permitted may drain
       (its request has been taken)
   * - ``rel_rows_ldq0``, ``rel_rows_ldq1``, ``rel_rows_sdq``
     - out
     - 8
     - rows of the queue released since reset, modulo 256
   * - ``rel_desc_ldq0``, ``rel_desc_ldq1``, ``rel_desc_sdq``
     - out
     - 6
     - descriptors of the queue completed since reset, modulo 64
   * - ``rel_busy``
     - out
     - 1
     - the lane has a descriptor arriving or work outstanding on one of its
       three paths (a load until its last beat is taken on ``exlS_``, a
       store until its last row is sent on ``drn_``)
   * - ``evt_ret0``, ``evt_ret1``, ``evt_exl0``, ``evt_exl1``, ``evt_exs``,
       ``evt_drn``
     - out
     - 1
     - one-cycle event pulses for the counters
   * - ``evt_proto``
     - out
     - 2
     - return beats dropped in the cycle, 0 to 2

A row is released when its contents have left the macro (LDQ: read into the
aligner; SDQ: sent on ``drn_``). The unused rows of a run are released at
once, with its last used row: in LDQ, when the head takes the next descriptor,
or the queue is empty, it releases every row up to that descriptor's first row
(or up to the end of the rows allocated), the runs of loads with no elements
in the lane included. ``rel_rows_*`` and ``rel_desc_*`` can therefore grow by
more than one in a cycle (``rel_rows_ldqS`` by up to 224). A load descriptor
completes when all its rows are released (a load with no elements in the lane:
with the descriptor before it in the queue, or at once when the queue holds
nothing older); a store descriptor when its last row is sent (a null store:
when its last beat is taken). All ``rel_`` and ``evt_`` outputs leave from
flops. The top carries ``alc_`` to each lane and ``rel_``/``evt_`` back
through register stages, so every value is later by a fixed number of cycles;
the protocol depends on no such number except the request delay of section 5.

Store queue, as built from release 1.2 (ECO 1, ``eco/eco1/``):

* ``rel_rows_sdq`` counts a row at the ``clk_core`` edge that puts the row
  on ``drn_`` (the edge at which ``drn_valid`` and ``drn_slot`` show it),
  never before: the count is in ``rel_rows_sdq`` from the cycle in which
  the row is on ``drn_``.
* A store's unused rows (``rows_L`` to ``R - 1`` of its run) are counted
  with its last row, at the same edge. A store with no row in the lane
  (``cnt_L = 0``, or a null store, whose ``R`` is 0) passes its run no
  earlier than the edge that puts the older stores' last row on ``drn_``:
  once it is the lane's oldest store, its beats have been taken (none for
  ``cnt_L = 0``) and, unless it is null, its drain permission has come.
* ``rel_desc_sdq`` counts a store at the same edge as its last row, or, for
  a store with no row in the lane, at the edge at which it passes its run.

So no count of a store row or of a store reaches the top before the row
is on ``drn_``, whatever the latency of the top's register stages, and a
load held on the store sends its request after the row (decision 3 of
section 13). Release 1.1 (``rtl/`` as released) counted both one edge
earlier, at the edge that loads the row into the read register next to
the macro. The store release check of both benches
(``mdaq_tb_sdq_rel``, ``runs/eco1_store_release.rst``) fails a count that
comes before its row: it fails on release 1.1 and passes on release 1.2.
It checks only this bound, not how much later a count may come.

13. Decisions taken for the protocol models
===========================================

The protocol models (``doc/models.rst``) needed an outcome where sections
6, 8, 9 and 12 left one open. The outcomes below are part of this
specification, and the models check them.

1. Memory while ``rcrd_rst`` is 1. ``rcrd_rst`` rises at the third
   ``clk_core`` edge after ``rst_core_n`` falls, while a request word can
   still be offered until the fourth edge and a lane can still send
   ``drn_`` rows until the fifth (``drn_rst`` rises then). Memory takes and
   discards every request word and every ``drn_`` row that arrives while
   ``rcrd_rst`` is 1. A store in flight at the reset may therefore have
   landed in some lanes and not in others; it is lost like every
   operation in flight. Without this decision, memory may have dropped a
   store's request when its row arrives (case
   ``tests/cases/models/reset_level_drain_row.txt``).
2. An AHB access waiting when ``rst_core_n`` falls is ended with ERROR
   when the fabric side sees the core in reset (``core_in_reset``) before
   the acknowledge. If the acknowledge reaches ``clk_fab`` first, the
   access ends with OKAY and carries its own answer, which the core gave
   before its reset took effect (section 9 states the same).
3. A store descriptor's completion (section 12) reaches the top later
   than its last row leaves on ``drn_``, so a load held on the store sends
   its request after the row. As built from release 1.2 (ECO 1,
   ``eco/eco1/rtl.patch``), the lane counts the row and the completion at
   the edge that puts the row on ``drn_`` (section 12): the order holds
   whatever the latency of the release path. Release 1.1 counted both at
   the edge after the drain read, one edge before the row is on ``drn_``,
   and met the order only through the fixed latency of that path (the
   ``rel_`` flop, ``mdaq_pipe``, the pair register, ``done_q``, the pending
   test, the hold flag, the issue queue, the ``alc_`` register and the
   request delay of section 5); the review listed that as a weakness (row
   M3 of ``doc/design_review.rst``). The store release check
   (``mdaq_tb_sdq_rel`` in both benches: ``make eco1-bench``, and
   ``make eco1-check-fails`` on the release 1.1 RTL) tests the order at
   each lane's ports (``runs/eco1_store_release.rst``). The message model
   takes the same order (``doc/models.rst``); its variant
   ``messages_bad8``, with the report before the row and any latency,
   fails.
