Japonica-RCP specification
==========================

Japonica-RCP is the snoop-response coalescing packer of one coherent socket
link. It is built in ASAP7 at 1.0 GHz as one top level, ``rcp_top``, and
four instances of one hardened partition, ``rcp_slice`` (``u_slice0`` to
``u_slice3``). What is seen at the ports and registers is in the
interface note (Japonica-RCP interface). This document gives the internal
structure that the RTL, the constraints and the layout follow. Its
details are in these notes:

- Japonica-RCP slice: the bank pipeline, tracker, counts and lanes of the
  partition, cycle by cycle;
- Japonica-RCP top level: ingress, crossbar, request barrier, lane queues,
  packer and flit buffer;
- Japonica-RCP control: APB registers, crossings and the BIST controller;
- Japonica-RCP timing budgets: modes, port budgets and exceptions;
- Japonica-RCP floorplan and Japonica-RCP top-level floorplan: outlines,
  placement, pins, power grid and scan;
- Protocol models: the two Murphi models and what they decided.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - contents
   * - ``u_rst_core``, ``u_rst_apb``
     - ``reset_sync``
     - reset synchronizers of the two domains
   * - ``u_ctrl``
     - ``rcp_ctrl``
     - APB registers, configuration and status crossings, BIST controller
   * - ``u_ingress``
     - ``rcp_ingress``
     - eight skid buffers, transaction hash, crossbar with one arbiter for
       each lane, credited lanes to the slices, request unit
   * - ``u_slice0`` to ``u_slice3``
     - ``rcp_slice``
     - the hardened partition: two banks, the tracker, lane FIFOs, BIST
       comparators
   * - ``u_packer``
     - ``rcp_packer``
     - eight lane queues, packer, flit buffer (``u_flit_buffer``, four
       macros), link credit counter, output register

Partial entry
-------------

Each bank holds its 128 rows in two macros, ``u_ram_lo`` (entry bits
[63:0]) and ``u_ram_hi`` (entry bits [127:64]).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [58:0]
     - ``payload``, ``state``, ``owner``, ``received``, ``expected``,
       ``txn_id``, ``err_duplicate`` and ``err_zero_expected``, at the bit
       positions of the slot
   * - [63:59]
     - parity: bit ``59 + k`` is the XOR of bits ``[12k+11:12k]`` for
       ``k`` of 0 to 3, and bit 63 is the XOR of bits [58:48]
   * - [127:64]
     - responder mask: bit ``64 + r`` is set once responder ``r`` has been
       merged

A closed message is entry bits [58:0] with ``err_parity``, ``cause`` and
``kind`` added. A parity mismatch on a read sets ``err_parity``.

Slice ports
-----------

Every signal that crosses the slice boundary, scan aside, is registered on
both sides. Bank ``b`` uses bit ``b`` of each one-bit pair and bits
``[64b+63:64b]`` of each data bus.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, a registered copy of the core reset
   * - ``rsp_valid``
     - in
     - 2
     - a response or a request marker for the bank
   * - ``rsp_marker``
     - in
     - 2
     - the beat is a request marker; its ``addr_hash`` is at data bits
       [31:22] and the other bits are 0
   * - ``rsp_data``
     - in
     - 128
     - response data
   * - ``rsp_credit``
     - out
     - 2
     - one entry of the bank's input FIFO was freed
   * - ``msg_valid``
     - out
     - 2
     - a message or a marker from the bank
   * - ``msg_marker``
     - out
     - 2
     - the beat is the bank's request marker; its data is 0
   * - ``msg_data``
     - out
     - 128
     - the message, a slot with ``kind`` 1 or 2
   * - ``msg_credit``
     - in
     - 2
     - one entry of the bank's lane queue at the top was freed
   * - ``cfg_timeout``
     - in
     - 10
     - ``TIMEOUT``
   * - ``cfg_timeout_en``
     - in
     - 1
     - ``CTRL.TIMEOUT_EN``
   * - ``bist_sel``
     - in
     - 1
     - BIST owns the macros
   * - ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - write or read all four macros
   * - ``bist_addr``
     - in
     - 7
     - row
   * - ``bist_data``
     - in
     - 1
     - pattern polarity
   * - ``bist_bg``
     - in
     - 1
     - background: 0 solid, 1 checkerboard
   * - ``bist_clear``
     - in
     - 1
     - clears the fail flags
   * - ``bist_fail``
     - out
     - 4
     - sticky fail flag of each macro: bit ``2b`` for ``u_bank<b>.u_ram_lo``,
       bit ``2b + 1`` for ``u_bank<b>.u_ram_hi``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of the clock gates
   * - ``scan_in``
     - in
     - 8
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain outputs, driven by the stitched chains

Lanes
-----

Each lane between the top and a bank uses credits. The sender starts with
``LANE_DEPTH`` credits (6) and spends one for each beat. The receiver
returns one by a one-cycle pulse on its credit output whenever it frees an
entry. A credit is usable in the cycle it arrives, and no register is
placed inside a loop beyond the two boundary registers.

BIST commands
-------------

The BIST controller in ``u_ctrl`` drives ``bist_sel``, ``bist_wen``,
``bist_ren``, ``bist_addr``, ``bist_data``, ``bist_bg`` and ``bist_clear``
through pipeline registers to the slices and to the flit buffer. A write
puts ``bist_pattern(bist_bg, bist_data, bist_addr)`` into the addressed
row of every macro. A read compares, one cycle later, each macro's read
data against the pattern of the read, and a mismatch sets that macro's
sticky fail flag. The pattern is the solid background (all zeros) or a
checkerboard of alternating bits that flips on every row, inverted when
``bist_data`` is 1.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``bist``
     - ``shift``
   * - ``core_clk``
     - ``clk``
     - 1.0 ns
     - 1.0 ns
     - 10 ns
   * - ``apb_clk``
     - ``pclk``
     - 10 ns
     - 10 ns
     - 10 ns

The two clocks are asynchronous. Scan shift uses the same clock ports,
driven at 100 MHz by the tester, so there is no clock mux. Every scan
chain holds flops of one clock, so no lockup latch is needed. The modes
are fixed by ``test_mode``, ``scan_en`` and ``mbist_mode`` (0/0/0 for
``func``, 1/1/0 for ``shift``, 0/0/1 for ``bist``). Uncertainty is 30 ps
for setup and 8 ps for hold on both clocks in every mode.

Each reset is asserted asynchronously and released through a two-flop
synchronizer (``reset_sync``). The synchronizer has no test bypass: the
tester resets the design by holding ``rst_n`` or ``presetn`` low for two
clock cycles, and ``test_mode`` drives no logic. It only names the test
modes for the tester and for timing. All other flops use a synchronous
reset, because ASAP7 scan flops have no reset pin. The
slices get a registered copy of the synchronized core reset, registered
again inside the slice, so a slice leaves reset two cycles after the top.
The top sends nothing to a slice before its configuration has landed,
which takes longer than that.

Every crossing between the domains goes through ``sync_2ff``. Multi-bit
values (the configuration and the BIST results) cross as data held stable
under a synchronized handshake. The crossings are described in the control
note (Japonica-RCP control).

Clock gates (``clock_gate``, one ASAP7 integrated clock gate) sit on the
register arrays that have a common enable: FIFO and queue storage, the
tracker's slot fields and the per-ID counts. Their test enable is
``scan_en``, so every flop is clocked during shift.

Chip supply
-----------

The block takes ``VDD`` and ``VSS`` from the chip's bumps through its own
M9 mesh. No chip plan gives the bump positions yet, so the block states
what it needs, and its IR drop figures hold only for a supply that meets
this:

- a bump of each net every 40 um in x and in y over the L, the ``VDD``
  bumps centred at (10 + 40i, 10 + 40j) um and the ``VSS`` bumps at
  (30 + 40i, 30 + 40j) um in the block's coordinates;
- a pad of 16 x 16 um on M9 under each bump, which joins every M9 strap of
  its net that it covers;
- only bumps whose pad lies wholly on the L count: 43 for ``VDD`` and 36
  for ``VSS``.

The top level's drop analysis feeds current at three points on each such
strap under each pad. How the drop grows with fewer bumps is in the
integration notes (Integration notes, section Power).

Slice pipeline
--------------

Each bank runs a two-stage read-modify-write pipeline on its pair of
macros. The slice note (Japonica-RCP slice) gives it cycle by cycle. The
rules that the protocol models confirmed are these:

- S0 is the close check. In one cycle it looks up the arrival's bank and
  row in the tracker, reads the arrival's count, applies the fill test,
  compares a marker's hash against every open slot, and issues the read.
- S1 merges. Read data passes the same-row bypass, the duplicate test and
  the 128-bit merge, and is written back or becomes the closed message.
- S0 decides the next arrival of the same row for both outcomes of S1's
  duplicate test and takes the right one late in the cycle.
- Every age is compared with ``TIMEOUT`` on each cycle. The pick of one
  expired slot a bank, and of one snapshot slot during a request, is
  registered twice ahead of S0, which keeps the priority pick over all slots off
  the read address. A timeout close therefore enters S0 two cycles after
  expiry.
- A close pick skips the slot whose row S1 is filling in that cycle.
  Otherwise a timeout that falls in the fill's S1 cycle sends the
  transaction's responses twice.
- An early close frees its slot and keeps the count. A valid slot
  therefore always holds data, and a row is read only through a valid
  slot.
- Closes may take the read port before or after a waiting arrival. The
  design gives closes the port first, which bounds the latency of a
  timeout.
