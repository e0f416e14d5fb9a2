Japonica-RCP slice
==================

``rcp_slice`` is the hardened partition of Japonica-RCP. Each of its two
banks takes one lane of responses from the top, merges the responses of a
transaction into a 128-bit partial entry held in two 1R1W 128x64 macros,
and sends closed messages back on its own message lane. The two banks
share one tracker of ``OPEN_PARTIALS`` open partials (64 by default, 32 to
96 allowed). The behaviour at the ports is fixed by the interface note
(Japonica-RCP interface, sections Coalescing, Requests and order, Latency
and throughput) and by the specification (Japonica-RCP specification,
sections Partial entry, Slice ports, Lanes, BIST commands). This note
describes how the slice meets them.

Structure
---------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - contents
   * - ``u_tracker``
     - ``rcp_slice_tracker``
     - slots, lookups, free slot pick, close pick, ages, request snapshot
   * - ``u_bank0``, ``u_bank1``
     - ``rcp_slice_bank``
     - lane registers, input FIFO, S0 and S1, macros ``u_ram_lo`` and
       ``u_ram_hi``, output FIFO, BIST compare
   * - ``u_bank<b>.u_counts``
     - ``rcp_slice_counts``
     - the 3-bit count of each of the bank's 128 transaction IDs
   * - ``u_bank<b>.u_in_fifo``, ``u_bank<b>.u_out_fifo``
     - ``rcp_slice_fifo``
     - ``LANE_DEPTH`` (6) entries of 65 bits, one clock gate per entry

``rcp_slice`` itself holds the boundary registers of the reset, the
configuration and the BIST commands, and computes the BIST pattern. Every
input except ``scan_in`` goes straight into a register, and every output
comes from one. ``scan_out`` is tied low in RTL because the chains are
stitched in the layout.

Bank pipeline
-------------

The table counts edges from the edge at which the top loads its lane
register with a beat (edge 0). Without stalls, a bank takes one beat per
cycle.

.. list-table::
   :header-rows: 1

   * - edge
     - registers loaded
     - work in the cycle before the edge
   * - 1
     - input register (``rsp_valid``, ``rsp_marker``, ``rsp_data``)
     - none
   * - 2
     - head register, or input FIFO when the head is busy
     - head select between the input register and the FIFO
   * - 3
     - S1 registers, tracker slots, macro read address
     - S0 close check
   * - 4
     - macro write, bypass register, count row, message register
       (``msg_*``) or output FIFO
     - S1 merge

The head register holds the oldest beat of the bank. We give it its own
register so that the slot compare of S0 starts from a flop and not from
the FIFO read multiplexer. A beat goes straight from the input register to
the head register when the FIFO is empty and the head is free.

S0 close check
--------------

In S0 the bank picks one operation for its read port. The order is:

1. An early close from the tracker, request closes before timeouts.
2. The head beat, when it is a response.
3. The head beat, when it is a marker whose snapshot closes have all
   issued.

Nothing issues without a free output reservation (see Lanes) or while BIST
owns the macros. A close that is picked always takes the read port, so an
arrival waits behind it.

For a response at the head, S0 reads the tracker hit, the count of its ID
and the count threshold in parallel. The fill test of the interface,
``count + 1 >= max(expected, 1)``, is computed as ``count >= threshold``
with the threshold taken from the head register. The outcome is one of
five cases. An open request goes to the tracker, which allocates a slot in
the same cycle when one is free.

.. list-table::
   :header-rows: 1

   * - case
     - condition
     - read
     - S1 result
     - count
   * - fill
     - fill, slot hit
     - yes
     - merged entry closes as kind 1, slot freed
     - 0
   * - single
     - fill, no slot
     - no
     - the response alone closes as kind 1
     - 0
   * - merge
     - no fill, slot hit
     - yes
     - merged entry written back
     - +1
   * - open
     - no fill, no slot, slot free
     - no
     - fresh entry written, slot allocated in S0
     - +1
   * - untracked
     - no fill, no slot, no slot free
     - no
     - the response alone closes as kind 2 cause 3
     - +1

A duplicate found in S1 turns a fill or a merge into a write-back with
``err_duplicate`` set. The count keeps its old value and the slot stays.

The read address is the close row when a close issues and the head row
otherwise. The close row comes from a register, so the address only waits
for the close decision. The read enable uses the raw tracker hit, so that
it does not wait for the late duplicate select. A read that is not needed
is ignored in S1.

S0 also decides whether S1 must take the bypass register instead of the
macro data. That is the case when the operation now in S1 writes the row
that S0 reads, and the result is registered with the S1 stage.

S1 merge
--------

Read data arrives 218 ps after the edge. S1 first selects the entry, from
the bypass register when S0 marked the read as hitting the row written at
the same edge, and from the macros otherwise. The responder bit of the
arrival is then taken from the mask half to detect a duplicate, and the
low half is checked against its parity bits.

The merge follows the interface note (section Coalescing):

- ``received`` goes up by one, and the responder bit is set in the mask.
- ``state``, ``owner`` and ``payload`` are replaced when the arriving
  state is larger, or equal with a lower responder than the owner, so the
  result does not depend on the order of arrival.
- ``expected`` and ``txn_id`` come from the arrival.
- ``err_duplicate`` and ``err_zero_expected`` are sticky, and an
  ``expected`` of 0 sets the latter.

The write data gets fresh parity on bits [63:59]. We compute the parity
of each candidate (fresh, merged, flagged duplicate) in parallel and let
the duplicate result select one, so the XOR trees do not follow the
duplicate check. For the merged entry, payload, state and owner come all
from the arrival or all from the entry, so their parity is selected in the
same way. When the read failed parity, all five parity bits are written
inverted. The next read then fails parity whatever a faulty bit reads,
since a bit that reads other than written can flip only its own group back,
so the error ends up in ``err_parity`` of the message even where the
merge took payload, state and owner from the arrival. A fill writes its merged entry back as well. The row is dead
once the slot is freed, and writing it keeps the write enable free of the
duplicate result.

The message is built in S1 and loaded into the message register, or into
the output FIFO when the FIFO already holds messages or no credit is
left. Kind, cause and ``err_parity`` are added to entry bits [58:0]. A
marker leaves as a beat with ``msg_marker`` set and data 0.

Tracker
-------

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - written
   * - ``valid``
     - 1
     - set on allocation, cleared on release
   * - ``bank``
     - 1
     - on allocation
   * - ``row``
     - 7
     - on allocation
   * - ``addr_hash``
     - 10
     - on allocation
   * - latest ``addr_hash``
     - 10
     - by every merge that S1 finds no duplicate
   * - ``merged``
     - 1
     - cleared on allocation, set with the latest ``addr_hash``
   * - ``age``
     - 10
     - cleared on allocation, then counts every cycle up to 1023
   * - ``expired``
     - 1
     - every cycle, ``age >= max(TIMEOUT, 1)``
   * - ``pending``
     - 1
     - set by a request snapshot, cleared on release

Each bank also has a close candidate register and a close pick register
(64 bits each, with the cause and the picked row).

Lookups compare bank and row, because both banks use rows 0 to 127. A slot
is allocated in the S0 cycle of its first response and written by S1 one
cycle later. A read in that cycle is served by the bypass, so a valid slot
always has data and no separate data flag is kept.

Bank 0 takes the lowest free slot and bank 1 the highest. When exactly one
slot is free and both banks want one, bank 0 gets it and bank 1 sends its
response untracked. The open requests of both banks are late, so the slot
enables are written with each request as the last select on its path. A
slot is released in three ways:

- An early close releases it at the end of its S0 cycle.
- A fill releases it at the end of S1, unless S1 found a duplicate.
- Reset releases every slot.

A released slot is not free until the next cycle, so an allocation never
meets a release of the same slot.

``expired`` is registered. It is computed from the age before its
increment against ``max(TIMEOUT, 1) - 1``, so it is set in the same cycle
as the age reaches ``TIMEOUT``. Timeout closes apply only while
``cfg_timeout_en`` is set. ``cfg_timeout`` passes two registers before it
reaches the compare, and the compare's result a third. ``cfg_timeout_en``
passes three registers before it reaches the close pick, so a new
``TIMEOUT`` and a new enable that land at one edge take effect at one edge,
and no partial closes under the new enable by the old ``TIMEOUT``.

A partial can hold the last responses of one use of its ID and the first
responses of the next, whose ``addr_hash`` may differ (interface note,
section Coalescing). Each slot therefore keeps a second hash, that of the
latest response that S1 merged into it. A duplicate writes none, because
it is not part of the message. Under the interface note's rules a partial
holds responses of at most two uses, so the first and the latest hash are
all the hashes that it holds.

Close scheduler
---------------

The close pick of a bank takes two registered steps, so that the read
address never waits for the priority pick over all slots.

1. The candidate step takes the bank's pending slots, or its expired slots
   when none is pending, and registers them.
2. The pick step takes the lowest registered candidate and registers its
   one-hot slot, its row and its cause.

A registered pick closes in the next cycle unless the slot is being
filled by S1 in that cycle. Only a close or a fill of the bank can release
one of its slots, and both steps leave out the slot that closes or fills
in their own cycle, so a registered pick is always an open slot of the
bank. Both steps also leave out the current pick, whether it closes or
not, which keeps the close decision off the pick path. Closes therefore
issue one per cycle for as long as candidates remain.

A close has the read port ahead of the head response. When nothing
competes, an expired slot issues its close two cycles after ``expired`` is
set.

Per-ID counts
-------------

Each bank keeps a 3-bit count for each of its 128 IDs in flops. S1 writes
the count of its row at the end of the cycle, with the value selected by
the duplicate result. Reset clears every count. A count never exceeds 6,
because a response that would make it 7 passes the fill test.

Hazards and forwarding
----------------------

.. list-table::
   :header-rows: 1

   * - hazard
     - cover
   * - S0 reads a row that S1 writes at the same edge, and the macro
       returns unknown data
     - bypass register with the data written at the last edge, selected
       by a flag that S0 registers when the rows match
   * - S0 tests a response of the row that S1 holds, before S1 has
       written the count
     - S0 takes the count from S1 instead of the array, the old count
       when S1 finds a duplicate and the new count otherwise
   * - S1 holds a fill that may be cancelled by a duplicate, and S0 sees
       the slot still valid
     - S0 prepares both outcomes (slot gone with count 0, or slot kept
       with the old count) and the duplicate result selects one
   * - a timeout or request close picks the slot that S1 is filling
     - the tracker skips that slot in both pick steps and at the close,
       and picks it later if the fill was cancelled
   * - a registered pick whose slot was released after the pick
     - both pick steps leave out the slots that close or fill in their
       cycle
   * - a close and a merge of one slot in adjacent cycles
     - the close reads through the bypass and sees the merge
   * - two banks allocate in one cycle
     - lowest and highest free slot, bank 1 only with two free slots or
       with bank 0 not allocating
   * - one row number in both banks
     - tracker compares bank and row

The duplicate select is the late input of S0. Its fan-out is the fill
bit, the hit bit, the three count bits, the open request to the tracker
and, through the tracker, the slot enables and field selects.

Request markers
---------------

A marker travels in the input FIFO behind every response that the top
sent before it. When it reaches the head register, the bank takes a
snapshot. Every valid slot of the bank whose first or latest ``addr_hash``
equals the marker's gets its ``pending`` bit. This includes a slot that S1
writes in that cycle, because the slot was made valid when the response
issued, and S1's merge is compared with the marker's hash on its way into
the slot. The markers of both banks that snapshot at one edge belong to
the one request in flight and carry its hash, so one pair of compares for
each slot serves both banks. A slot that S1 releases by a fill at the same
edge is left out.

The close scheduler then closes the pending slots one per cycle with cause
2, lowest slot first, the first one three cycles after the snapshot. When
the bank has no pending slot left, the marker issues into S0 like a
response and passes S1 into the output FIFO. Every
message of a response ahead of the marker, and every close of its
snapshot, is therefore ahead of the marker on the lane. Responses behind
the marker wait in the FIFO. Timeout closes can still issue between the
snapshot closes.

A slot that is released after the snapshot loses its ``pending`` bit, so a
reused slot is never closed by an old request. A partial opened after the
snapshot is not pending.

Lanes and credit loops
----------------------

The slice starts with ``LANE_DEPTH`` (6) credits on each message lane and
the top with 6 on each response lane. A credit pulse that reaches the
input register can be spent in the same cycle.

Response lane (edges counted from the top loading its lane register):

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - top spends a credit and loads the lane register
   * - 1
     - slice input register
   * - 2
     - beat enters the head register, ``rsp_credit`` register set
   * - 3
     - top credit input register
   * - 4
     - top can load its lane register with the returned credit

The credit is returned when a beat enters the head register, from the
input register or from the FIFO. A beat holds its credit until then, so
the lane register, the input register and the FIFO together hold at most
6 beats, and the 6-entry FIFO cannot overflow. The head register is
outside the count.

Message lane (edges counted from the slice loading ``msg_valid``):

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - slice spends a credit and loads the message register
   * - 1
     - top lane input register, which heads the lane queue while the
       queue is empty
   * - 2
     - beat popped into the flit register, ``msg_credit`` register set
   * - 3
     - slice credit input register
   * - 4
     - slice can load the message register with the returned credit

The top pops a beat at the earliest in the cycle after it reaches the top
input register. A beat that is not popped then waits in the lane queue,
which holds 6 entries, and returns its credit when it is popped.

.. list-table::
   :header-rows: 1

   * - loop
     - edges
     - credits
     - spare credits
   * - response lane
     - 4
     - 6
     - 2
   * - message lane
     - 4
     - 6
     - 2

Both loops are 4 cycles, so 4 credits carry one beat per cycle. With 6, a
receiver can keep two beats in storage after a short stall of its reader
while the sender goes on at one beat per cycle.

Inside the bank, every S0 issue reserves one output entry, because a fill
is not final until S1. The reservation returns when the message is sent,
or at the end of S1 when the arrival sent nothing. The loop is 2 cycles
(issue at edge 3, release at edge 4, next issue at edge 5). The
reservation count is 6, which equals the output FIFO depth, so a message
always finds a FIFO entry.

When the top stops returning message credits, the bank sends 6 messages,
fills its 6 output reservations, and S0 stops. Responses then collect in
the input FIFO and the head register, and the top runs out of response
credits. Nothing is lost, and closes and arrivals resume with the first
returned credit.

Latency
-------

A response on ``rsp_*`` before edge 1 that closes its transaction is on
``msg_*`` after edge 4, so the slice adds four register stages to the
12-cycle bound of the interface note. A timeout close is loaded into the
message register four edges after the age reaches ``TIMEOUT`` when no
other close of the bank competes.

Memory BIST
-----------

The BIST inputs are registered once at the boundary. The registered
``bist_sel`` drives the collar select of all four macros, and the write
data is ``bist_pattern(bist_bg, bist_data, bist_addr)`` from the
registered inputs. For a read issued from the boundary registers in cycle
``n``, the macro samples the address at edge ``n+1``. The read data is
compared in cycle ``n+1`` with the pattern of that read, which is kept in
a second register stage, and a mismatch sets the macro's sticky flag at
edge ``n+2``.

.. list-table::
   :header-rows: 1

   * - ``bist_fail`` bit
     - macro
   * - 0
     - ``u_bank0.u_ram_lo``
   * - 1
     - ``u_bank0.u_ram_hi``
   * - 2
     - ``u_bank1.u_ram_lo``
   * - 3
     - ``u_bank1.u_ram_hi``

The comparator is a second load on the read data bus, next to S1. There is
no multiplexer between the macro and S1. ``bist_clear`` and reset clear
the flags. While ``bist_sel`` is set, S0 issues nothing, so no functional
read or write competes with the collar. The contents of the macros are
lost after BIST, while the tracker and the counts are kept, so a core
reset must follow a BIST run before traffic resumes.

Clock gates
-----------

Every gate is a ``clock_gate`` with ``scan_en`` as test enable.

.. list-table::
   :header-rows: 1

   * - registers
     - gates
     - flops per gate
     - enable
   * - tracker slot fields (bank, row, hash)
     - 64
     - 18
     - allocation of the slot
   * - tracker ages and expiry
     - 64
     - 11
     - slot valid or allocated
   * - per-ID counts
     - 64
     - 12
     - write of one of four rows, or reset
   * - FIFO entries
     - 32
     - 65
     - write of the entry
   * - head, S1 arrival fields, bypass, message registers
     - 8
     - 54 to 135
     - load of the register

The allocation enable of a tracker slot depends on the duplicate select,
so it arrives late. The gate's latch only needs it before the rising edge.

Reset
-----

``rst_n`` is registered once and then resets every control flop
synchronously. The FIFOs empty, every slot is released and every count is
cleared. Credits return to 6 and the BIST flags clear. Data registers
have no reset. A beat on ``rsp_*`` is dropped while the registered reset
is low, so the top must not send before its own reset has ended.

Timing
------

Two paths set the cycle.

- S0 runs from the head register through the row compare of every slot,
  the hit reduction, the count multiplexer and the fill test, then through
  the duplicate select into the slot enables of the tracker and the S1
  registers. The read address only waits for the close decision and the
  raw hit.
- S1 runs from read data (218 ps) through the bypass multiplexer, the
  responder bit select and the merge to the write data and the message
  register. The duplicate result leaves S1 for the late select of S0.

The priority picks use a prefix OR, so a pick over 64 slots takes six levels.

Size and timing estimate
------------------------

We synthesized the slice with the open synthesis tool and the ASAP7 LVT
library at SS, once with a 1,000 ps delay target and once with a 450 ps
target and buffering. The second netlist was timed with the 1.0 ns clock,
30 ps uncertainty and the macro timing model. There is no placement, so
wires are not counted and the figures are estimates.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cells, without buffering (1,000 ps target)
     - 27,271
   * - cells, with buffering
     - 29,662
   * - flops
     - 6,029
   * - clock gates
     - 232
   * - worst setup slack (read data to a tracker field select)
     - +126 ps
   * - read data to macro write pins
     - +159 ps
   * - to clock gate enables
     - +154 ps
   * - to macro read address and enable
     - +256 ps
