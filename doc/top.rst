Japonica-RCP top level
======================

The top level ``rcp_top`` takes responses from the eight ingress ports,
steers each one to its home lane, and sends it to one of the four slices.
It collects the closed messages that the slices return, packs them into
flits and holds the flits for link credit. The port contract is in the
interface note (Japonica-RCP interface), and the slice ports are in the
specification (Japonica-RCP specification, section Slice ports).

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - contents
   * - ``u_rst_core``, ``u_rst_apb``
     - ``reset_sync``
     - reset synchronizers
   * - ``u_ctrl``
     - ``rcp_ctrl``
     - APB registers, configuration transfer, BIST controller
   * - ``u_ingress``
     - ``rcp_ingress``
     - skid buffers (``rcp_skid_buffer``), one arbiter and one sender for
       each lane (``rcp_lane_arbiter``, ``rcp_lane_sender``), request unit
       (``rcp_request_unit``)
   * - ``u_port0`` to ``u_port3``
     - ``rcp_slice_port``
     - top-side boundary registers of each slice
   * - ``u_slice0`` to ``u_slice3``
     - ``rcp_slice``
     - the hardened partition
   * - ``u_packer``
     - ``rcp_packer``
     - lane queues (``rcp_lane_queue``), packer (``rcp_packer_core``),
       flit buffer (``rcp_flit_buffer``), its BIST stage
       (``rcp_flit_bist``), link credits (``rcp_link_credit``), output
       register (``rcp_flit_output``)

Lane ``L`` is bank ``L[0]`` of slice ``L[2:1]``. Lane ``L`` uses bits
``[64L+63:64L]`` of the 512-bit lane buses, so slice ``s`` gets bits
``[128s+127:128s]``.

Pipeline
--------

We count edges from edge ``t``, at which a response transfers at an
ingress port. ``S`` is the number of edges that the slice needs from its
input register to its message register, which is 3 for a response that
closes its transaction without waiting for the bank's read port.

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
     - work in the cycle before
   * - ``t``
     - skid entry and its home lane
     - home hash of ``txn_id`` at the port
   * - ``t+1``
     - lane register (top boundary)
     - arbitration, credit check, crossbar
   * - ``t+2``
     - slice input register
     - wire to the slice
   * - ``t+2+S``
     - slice message register
     - slice
   * - ``t+3+S``
     - top input register of the message lane
     - wire from the slice
   * - ``t+4+S``
     - flit register
     - slot assignment from the lane heads
   * - ``t+5+S``
     - output register, ``flit_valid`` rises
     - bypass, or write to the flit buffer
   * - ``t+6+S``
     - the link samples the flit
     -

The top therefore adds five edges up to the rise of ``flit_valid``, two
before the slice and three after it. With ``S = 3`` the link samples the
message 9 edges after the response transferred, which leaves three edges
against the limit of 12, and a slice of ``S = 4`` would still leave two. A
flit that waits in the flit buffer spends at least two more edges (write,
then read).

The lane queue presents its input register as its head while it holds
no entry, so a message needs no extra edge for the queue. The lane
register and the top input register are the only registers between the
arbiter and the slice and between the slice and the packer, so lanes to
``u_slice3`` (about 240 um) have one full cycle of wire in each direction.

Ingress
-------

Skid buffers
~~~~~~~~~~~~

Each port has a two-entry skid buffer. ``ing_ready`` comes from a register
that is set when at least one entry will be free after the edge, so the
port can transfer in every cycle while its entries leave at the same rate.
``ing_ready`` falls one cycle after both entries fill. The home lane of a
response is computed at the port and stored with the entry, so the
arbiters see a three-bit lane at the start of the cycle.

Arbitration
~~~~~~~~~~~

Each of the eight lanes has a round-robin arbiter over the sixteen skid
entries. An entry requests its own lane only, and only when no entry of
the same lane that was accepted at an earlier edge is still held, so every
lane takes its entries in the order of acceptance. Responses of one ID
therefore reach their bank in that order, whichever ports they came on,
and entries accepted at one edge, whose order is free, are left to the
arbiter. The order (``rcp_entry_order``) keeps one bit for each pair of
entries, which tells whether the lower-numbered entry was accepted first.
It takes the write strobes of the skid buffers from a register, because
they follow the ports' ``ing_valid`` late in the cycle, and an entry
written at the last edge counts as younger than every entry held before.
Because each entry belongs to exactly one lane, two lanes never grant the
same entry, and both entries of one port can leave in one cycle when they
go to different lanes. When both entries of a port hold the same lane,
only the older one requests. The arbiter keeps a mask of the entries above
its last grant and grants the lowest requesting entry inside the mask, or
the lowest outside it when none is inside.

A lane grants only while it holds a credit. One beat per lane and cycle
enters the lane register, so the crossbar delivers up to eight beats a
cycle. Under evenly spread IDs the eight port heads request eight
different lanes, no request is refused, and eight responses enter every
cycle.

Request barrier
~~~~~~~~~~~~~~~

A request is taken into a holding register, and ``req_ready`` then stays
low until the request flit leaves the flit register. The barrier works as
follows:

- At the accept edge the ready registers of all ports fall, so responses
  accepted at the same edge count as before the request.
- Arbitration goes on until every skid entry has left. These entries were
  all accepted at or before the request.
- Each lane then sends one marker beat (``rsp_marker`` high, the request's
  ``addr_hash`` at data bits [31:22], other bits zero) as soon as it has a
  credit.
- When the last marker has been sent, the ports open again. Every later
  response travels behind the marker of its lane.

With empty skid buffers and credits on every lane the ports lose one
accept edge for a request. The markers pass through the slices behind the
responses that arrived before them (Japonica-RCP specification, section
Lanes) and come back as marker beats on the message lanes.

Credits and queues
------------------

Every lane between the top and a slice bank is credited in both
directions, with ``LANE_DEPTH`` (6) credits. A returned credit can be
spent in the cycle in which it sits in the receiving boundary register.

.. list-table::
   :header-rows: 1

   * - loop
     - edges
     - credits
     - storage at the receiver
   * - response lane: lane register, slice input register, slice head
       register and ``rsp_credit``, top ``rsp_credit`` register, next
       lane register
     - 4
     - 6
     - slice input FIFO, 6 entries
   * - message lane: slice message register, top input register, pop and
       ``msg_credit`` register, slice credit register, next slice message
       register
     - 4
     - 6
     - top lane queue, 6 entries

Each loop is four edges long, so one beat a cycle needs four credits. The
two spare credits let a receiver keep up to two beats in storage after a
short stall of its reader (a close that takes the bank's read port, or a
cycle in which the flit register is not free) while the sender goes on at
one beat a cycle. The lane queue presents its input register as its head,
so the packer can pop a beat in the cycle after it arrives, and the queue
adds no edge to the message loop.

A beat holds its credit from the slice message register until it is
popped, so the slice message register, the top input register and the
queue together never hold more than six beats, and the six-entry queue
cannot overflow. The slice input FIFO is sized in the same way on its
side, where a beat holds its credit until it enters the head register.

Each queue entry is written on its own gated clock, including an entry
that is popped straight from the input register in the same cycle. Both
pointers then advance together, which keeps the write enable independent
of the packer decision.

Packer
------

Each cycle in which the flit register is free or empties, the packer looks
at the eight lane heads.

- A head that is a message can be taken. Up to four such lanes are taken
  in round-robin order starting at the pointer, into slots 0, 1, 2 and 3
  in that order. Unused slots are zero.
- A lane whose head is a marker is not taken from.
- When all eight heads are markers, the packer forms the request flit
  (slot 0 ``{2'b11, 62'b0}``, slot 1 the raw request, slots 2 and 3 zero)
  and pops all eight markers.
- A flit is formed whenever at least one message is available.

Each lane counts the messages ahead of it in round-robin order, and that
count selects its slot, so no rotation sits on the data path. When a fifth
message was waiting, its lane becomes the pointer for the next cycle, so a
lane that was skipped is served first. When the request flit leaves the
flit register, the request unit is told and ``req_ready`` rises again.

Flit buffer
-----------

The flit buffer holds 128 flits in four ``sram_1r1w_128x64`` macros.
Macro ``u_flit_buffer.u_ram<k>`` holds slot ``k``. A flit leaves the flit
register in one of two ways:

- It goes straight to the output register when the buffer holds no flit,
  no buffer read is in flight and a link credit is available.
- Otherwise it is written into the buffer at the write pointer, unless
  the buffer is full, in which case the flit register holds and the
  packer stalls. The lane queues then fill, and their credits stop the
  slices.

The buffer issues one read a cycle while it holds a flit and a credit is
available. The read data arrives in the next cycle and goes straight into
the output register. A stored flit is read at the earliest one edge after
its write, so no row is read and written at one edge. The bypass waits for
a read in flight because both would load the output register at the same
edge and the newer flit would overtake the older one.

The output register is loaded from the bypass or from the read data.
``flit_valid`` and ``flit_data`` are masked with the core reset and
``mbist_mode``, so both are low at once when ``rst_n`` falls, and
``flit_data`` is zero whenever ``flit_valid`` is low.

Link credits
------------

``credit_valid`` is registered at the input and is held at zero in reset.
The counter is loaded with ``LINK_CREDITS`` when ``cfg_credit_load``
pulses (0 loads 1), goes up by one for each registered ``credit_valid``
and down by one for each bypass or buffer read. A returned credit can be
spent in the cycle in which it sits in the input register.

Boundary registers toward the slices
------------------------------------

Every signal between the top and a slice is registered on the top side.

.. list-table::
   :header-rows: 1

   * - signals
     - top register
   * - ``rsp_valid``, ``rsp_marker``, ``rsp_data``
     - lane register in ``rcp_lane_sender``
   * - ``msg_credit``
     - pop register in ``rcp_lane_queue``
   * - ``rst_n``, ``cfg_timeout``, ``cfg_timeout_en``, ``bist_*``
       commands
     - ``rcp_slice_port``
   * - ``rsp_credit``, ``msg_valid``, ``msg_marker``, ``msg_data``,
       ``bist_fail``
     - ``rcp_slice_port``

The two credit loops use the lane register and the pop register as their
top boundary registers, so no third register enters a loop. The slice
reset is a registered copy of the synchronized core reset and releases one
edge after the top.

Scan chains 0 to 31 pass through the slices. Chains 32 to 39 belong to the
top and are stitched after placement, so ``scan_out[39:32]`` is tied low
in RTL and ``scan_in[39:32]`` has no reader.

BIST of the flit buffer
-----------------------

The BIST commands of ``u_ctrl`` pass one top register stage and then drive
the collars of the four macros. A write puts ``bist_pattern`` of the
command into the addressed row. A read is compared in the next cycle
against the pattern of the delayed command, and a mismatch sets the sticky
fail flag of that macro. The flags go to ``bist_fail[19:16]`` of
``u_ctrl``. ``bist_clear`` clears them. During BIST the functional reads,
writes and the bypass of the flit buffer are stopped.

Resets and modes
----------------

All top registers use a synchronous reset from ``u_rst_core`` or none.
``ing_ready``, ``req_ready`` and ``flit_valid`` are ANDed with the
synchronizer output and with ``mbist_mode`` low, so they fall as soon as
``rst_n`` falls. The ready registers stay low until ``cfg_valid`` is high.
A core reset empties the skid buffers, the lane queues, the flit buffer
pointers and the request unit.

Clock gates
-----------

Storage with a write enable uses ``clock_gate`` cells with ``scan_en`` as
the test enable. Each gate feeds at least 64 flops.

.. list-table::
   :header-rows: 1

   * - storage
     - gates
     - flops per gate
   * - skid entries (data and home lane)
     - 16
     - 67
   * - lane queue entries
     - 64
     - 65
   * - request holding register
     - 1
     - 64
   * - flit register data
     - 1
     - 256

Size
----

The lane queues and the crossbar (sixteen inputs of 64 bits for each of
eight lanes) take most of the top's cells. The measured counts are in the
run records.
