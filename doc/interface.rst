Japonica-RCP interface
======================

Japonica-RCP takes the snoop responses of one coherent socket link from
eight mesh stops, merges the responses of each transaction into one
message, and sends the messages to the link layer packed four to a
256-bit flit. This note gives everything that is visible at the ports and
in the registers of ``rcp_top``. It is the reference for the testbench and
the reference model.

Clocks and ports
----------------

Every port of the core domain is sampled and driven on the rising edge of
``clk`` (``core_clk``, 1.0 GHz). The APB ports use ``pclk`` (``apb_clk``,
100 MHz). The two clocks are asynchronous.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     - 
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``ing_valid``
     - in
     - 8
     - clk
     - response valid, one bit for each ingress port
   * - ``ing_data``
     - in
     - 512
     - clk
     - response of port ``p`` on bits ``[64p+63:64p]``
   * - ``ing_ready``
     - out
     - 8
     - clk
     - port ``p`` accepts a response
   * - ``req_valid``
     - in
     - 1
     - clk
     - outbound request valid
   * - ``req_data``
     - in
     - 64
     - clk
     - outbound request
   * - ``req_ready``
     - out
     - 1
     - clk
     - request accepted
   * - ``flit_valid``
     - out
     - 1
     - clk
     - one flit is sent in this cycle
   * - ``flit_data``
     - out
     - 256
     - clk
     - the flit, slot ``k`` on bits ``[64k+63:64k]``
   * - ``credit_valid``
     - in
     - 1
     - clk
     - the link layer returns one flit credit
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - pclk
     - APB control
   * - ``paddr``
     - in
     - 12
     - pclk
     - byte address, bits [1:0] ignored
   * - ``pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``pready``
     - out
     - 1
     - pclk
     - transfer complete
   * - ``pslverr``
     - out
     - 1
     - pclk
     - transfer error
   * - ``mbist_mode``
     - in
     - 1
     - static
     - memory BIST mode
   * - ``mbist_done``
     - out
     - 1
     - clk
     - the last BIST run has finished
   * - ``mbist_fail``
     - out
     - 1
     - clk
     - the last BIST run found a failing macro
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``
     - in
     - 40
     - clk or pclk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 40
     - clk or pclk
     - scan chain outputs

Handshakes
~~~~~~~~~~

A response transfers on ingress port ``p`` at a rising edge of ``clk``
where ``ing_valid[p]`` and ``ing_ready[p]`` are both high. The same rule
holds for ``req_valid`` and ``req_ready``. ``ing_ready`` and ``req_ready``
come from registers, except that both are forced low while ``rst_n`` is
low. A sender may raise or drop ``valid`` at any time, and ``ready`` does
not depend on ``valid`` in the same cycle.

Each input port has a two-entry skid buffer, so ``ing_ready[p]`` falls at
most one cycle after the buffer fills. Responses of one port to one lane
keep their order.

``flit_valid`` is high for exactly one cycle for each flit. There is no
ready signal: the block sends a flit only while it holds a link credit. A
cycle with ``credit_valid`` high returns one credit. ``flit_data`` is all
zeros in every cycle in which ``flit_valid`` is low, except while ``rst_n``
is low, and ``prdata`` and
``pslverr`` are 0 outside the access phase of a transfer.

Functional mode needs ``mbist_mode``, ``test_mode`` and ``scan_en`` low.
These are static straps: they change only while ``rst_n`` is low.
While ``mbist_mode`` is high, ``ing_ready`` and ``req_ready`` are low and
no flit is sent.

Formats
-------

Response
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [9:0]
     - ``txn_id``
     - transaction ID
   * - [15:10]
     - ``responder``
     - responding agent, 0 to 63
   * - [18:16]
     - ``state``
     - snoop state, ordered: a larger value is a stronger state
   * - [21:19]
     - ``expected``
     - responses that the transaction expects, 1 to 7
   * - [31:22]
     - ``addr_hash``
     - address hash
   * - [63:32]
     - ``payload``
     - small payload

Request
~~~~~~~

A request is 64 bits. Only ``addr_hash``, at bits [31:22] as in a
response, has a meaning to the block. All 64 bits reach the link
unchanged.

Slot
~~~~

A flit holds four 64-bit slots. A message fills one slot.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [31:0]
     - ``payload``
     - payload of the owner
   * - [34:32]
     - ``state``
     - merged state: the largest ``state`` of the merged responses
   * - [40:35]
     - ``owner``
     - ``responder`` of the merged response with the largest ``state``,
       the lowest such ``responder`` where several share it
   * - [43:41]
     - ``received``
     - number of responses merged into this message, 1 to 7
   * - [46:44]
     - ``expected``
     - ``expected`` of the last merged response (0 is sent as 0)
   * - [56:47]
     - ``txn_id``
     - transaction ID
   * - [57]
     - ``err_duplicate``
     - a response from a responder already in the message was dropped
   * - [58]
     - ``err_zero_expected``
     - a merged response had ``expected`` of 0
   * - [59]
     - ``err_parity``
     - the partial entry read back with a parity error
   * - [61:60]
     - ``cause``
     - why the message closed early: 0 none, 1 timeout, 2 request, 3 untracked
   * - [63:62]
     - ``kind``
     - 0 empty, 1 complete, 2 closed early, 3 request

A complete message (kind 1) holds the last expected response of its
transaction, and its ``cause`` is 0. Its ``received`` equals ``expected``
unless part of the transaction left earlier in a message of kind 2. A
message of kind 2 has a ``cause`` of 1, 2 or 3. An untracked message
(cause 3) always holds one response. An empty slot is all zeros.

Flit
~~~~

Slots are filled from slot 0 upwards, and every flit has a message in slot
0. A flit that carries a request holds nothing else: slot 0 is
``{2'b11, 62'b0}``, slot 1 is the 64-bit request unchanged, and slots 2
and 3 are empty.

Transaction home
~~~~~~~~~~~~~~~~

Each transaction ID has one home, a row of one bank of one slice:

- ``row = txn_id[9:3]``
- ``lane = txn_id[2:0] ^ row[2:0] ^ row[5:3] ^ {2'b00, row[6]}``
- ``slice = lane[2:1]`` and ``bank = lane[0]``

The map is a bijection between the 1,024 IDs and (slice, bank, row).
Responses of one ID reach their bank in the order in which they were
accepted, whichever ports they came on. Responses of one ID accepted at
one edge belong to one use of the ID, and their order is free. Messages of
one lane leave in the order in which they closed.

Coalescing
----------

Responses of a transaction are merged into one message while the
transaction is open. A slice tracks up to ``OPEN_PARTIALS`` open
transactions (64) with a timer each. The decision for each response uses
``count``, the number of responses of its transaction that the block has
taken since the transaction's last complete message. Duplicates that the
block detected are not counted. The fill test is
``count + 1 >= max(expected, 1)``, with ``expected`` from the arriving
response.

- A response that passes the fill test closes its transaction. Its message
  holds every response of the transaction that has not yet left, and it is
  complete (kind 1). ``count`` returns to 0.
- Otherwise the response is merged into the open message of its
  transaction, or opens one. ``count`` goes up by 1.
- When all ``OPEN_PARTIALS`` trackers of the slice are in use, a response
  that would open a message is sent at once, alone, as an untracked
  message (kind 2, cause 3), and ``count`` still goes up by 1. A later
  response of the same transaction opens a message if a tracker is free by
  then, and is sent alone as untracked otherwise.

An open message closes early when its age reaches ``TIMEOUT`` cycles
(cause 1, with ``CTRL.TIMEOUT_EN`` set) or when a request is accepted whose
``addr_hash`` equals that of a response in the message (cause 2). The age counts ``clk`` cycles from the
edge at which the bank opens the message, four edges after the opening
response transferred when nothing waits ahead of it. An early close keeps ``count``, so that the rest of
the transaction closes on its last expected response. A message opened by
a later response of the transaction starts a new age.

Merging a response into a message:

- ``received`` goes up by 1 and the responder's bit is set in the message's
  64-bit responder mask.
- ``state``, ``owner`` and ``payload`` are replaced by the arriving
  response's when its ``state`` is larger than the message's, or equal
  with a lower ``responder`` than the owner. The merged fields therefore
  do not depend on the order in which responses of different ports reach
  their bank.
- ``expected`` and ``txn_id`` are the arriving response's.
- A response of ``expected`` 0 sets ``err_zero_expected`` and is treated as
  expecting 1.

A response whose responder bit is already set in the mask of its open
message is a duplicate. It is not merged and not counted: it sets
``err_duplicate`` in the message, and it cannot close the transaction. The
fill test of every later response counts exactly the responses that were
not duplicates, however close together they arrive. A duplicate of a
response that has already left in a message is not detected. It counts as
a new response.

A transaction ID must not be reused until its last expected response has
been accepted, and every transaction's responses carry the same
``expected`` and the same ``addr_hash``. The block's behaviour when a mesh agent breaks either rule
is that of the counting rule above.

Where a copy of a response that had left was counted, ``count`` runs ahead
of the transaction's own responses. A message can then close one response
early and the next message hold the last responses of one use of the ID
and the first of the next, with two values of ``addr_hash``. A request on either closes it. Under the
two rules above no message holds responses of more than two uses. Where
they are broken, a request closes a message on the hash of its first
response and on that of its latest response.

Requests and order
------------------

One request is in flight at a time: ``req_ready`` stays low from the
request's transfer until its flit has been sent or buffered. Take a
request accepted at edge ``t``:

- every response accepted at an edge at or before ``t`` whose ``addr_hash``
  equals the request's, duplicates that the block drops aside, leaves in a
  flit ahead of the request's flit, either
  in a message closed by the request (cause 2) or in one that closed
  earlier;
- every response accepted after ``t`` leaves in a flit after the request's
  flit;
- the order of all other messages relative to the request is free.

A request does not close a message opened by a response accepted after
``t``. Messages of different lanes may leave in any order, and messages
of one lane leave in close order.

While a request is waiting to be passed to the slices, the ingress ports
hold ``ing_ready`` low. The request's flit is sent after the messages
described above, and then ``req_ready`` rises again.

Latency and throughput
----------------------

With empty queues and credit available, the message of a response that
closes its transaction is in a flit with ``flit_valid`` high at most 12
edges after the edge at which the response transferred. A message closed
by timeout leaves within 16 cycles after its age reaches ``TIMEOUT``, when
no other close in its bank competes.

Transaction IDs are evenly spread when, in every cycle, the eight
ingress heads belong to eight different lanes. Under that traffic, with
two responses to a message, open transactions within ``OPEN_PARTIALS``
and one credit returned a cycle, the block takes eight responses and
sends one full flit a cycle.

The packer sends a flit as soon as it has at least one message. It takes
the heads of up to four lanes in a cycle, in round-robin order.

Link credits
------------

The block holds a count of link credits. Each flit sent takes one, and
each cycle with ``credit_valid`` high returns one. When no credit is left,
flits are kept in a 128-flit buffer, and sent in order once credit
returns. ``credit_valid`` is ignored while ``rst_n`` is low.

``rst_n`` resets the link layer's receive buffers and credit returns too.
At the end of every core reset, once the configuration has landed, the
count is loaded with ``LINK_CREDITS``. The value loaded is that of the last
write to ``LINK_CREDITS`` that ended before the ingress ports opened after
the reset. A later write takes effect at the next core reset. A link layer
that keeps its state through a core reset loses the flits it holds.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through
two-flop synchronizers. The core domain leaves reset two ``clk`` edges
after ``rst_n`` rises, and the APB domain two ``pclk`` edges after
``presetn`` rises.
At power-up both resets must be asserted together for at least four
``pclk`` cycles, with both clocks running.

Core reset alone (``rst_n`` low, ``presetn`` high):

- open messages, queued responses and messages, buffered flits and the
  pending request are discarded, and every ``count`` returns to 0;
- the APB registers keep their values; BIST results are cleared;
- ``ing_ready``, ``req_ready`` and ``flit_valid`` are low from the moment
  ``rst_n`` falls;
- after the release, the core requests every configuration register
  from the APB domain; ``ing_ready`` and ``req_ready`` stay low until that
  transfer has landed, which takes at most 40 ``clk`` cycles plus 6
  ``pclk`` cycles;
- the link credit count is then loaded with ``LINK_CREDITS``, as written
  before ``ing_ready`` rose;
- a write of 1 to ``BIST_CTRL.START`` in BIST mode is held, and the run
  starts after the core leaves reset (section Memory BIST).

APB reset alone (``presetn`` low, ``rst_n`` high):

- ``pready`` is low and no transfer is accepted while ``presetn`` is low;
- every register returns to its default, and the defaults reach the core
  through the normal configuration transfer;
- traffic goes on; the core uses the new values once they land, and the
  link credit count is not reloaded;
- a BIST start that has not yet reached the core is dropped, whether it
  is pending behind an earlier start or held in a core reset that the APB
  reset overlaps, and no run follows, so software writes ``START`` again
  after an APB reset.

Registers
---------

The APB slave has no wait states: ``pready`` is high in every access phase
outside reset. A transfer whose setup phase falls before the APB domain
leaves reset is held with ``pready`` low until the cycle after the domain
leaves reset. An access to an address not in the table, or a write to a
read-only register, completes with ``pslverr`` high, reads as 0 and
changes nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - [31:8] ``BLOCK``, [7:0] ``REVISION``
     - 0x52435004
     - ``BLOCK``: 0x524350 ("RCP" in ASCII);
       ``REVISION``: the design revision, 0x04 in release 1.6 (``ID``
       0x52435004), 0x03 in release 1.5, 0x02 in release 1.4 and 0x01 in
       releases 1.0 to 1.3
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``TIMEOUT_EN``
     - 1
     - closing by timeout is enabled
   * - 0x008
     - ``TIMEOUT``
     - RW
     - [9:0]
     - 512
     - age at which an open message closes, in ``clk`` cycles; 0 acts as 1
   * - 0x00C
     - ``LINK_CREDITS``
     - RW
     - [7:0]
     - 16
     - link credits loaded at the end of a core reset; 0 acts as 1
   * - 0x010
     - ``STATUS``
     - RO
     - [0] ``CFG_DONE``, [1] ``CORE_READY``
     - 0
     - ``CFG_DONE``: the core holds the current register values;
       ``CORE_READY``: the core is out of reset and has its configuration
   * - 0x020
     - ``BIST_CTRL``
     - WO
     - [0] ``START``
     - 0
     - writing 1 starts a BIST run (rules below); reads as 0
   * - 0x024
     - ``BIST_STATUS``
     - RO
     - [0] ``BUSY``, [1] ``DONE``, [2] ``FAIL``
     - 0
     - state of the last run, as seen in the APB domain
   * - 0x028
     - ``BIST_FAIL``
     - RO
     - [19:0]
     - 0
     - one bit for each macro, valid once ``DONE`` is set
   * - 0x02C
     - ``BIST_CYCLES``
     - RO
     - [15:0]
     - 0
     - ``clk`` cycles of the last run, from start to done; counts up during
       a run; until the first snapshot after a start it may still show the
       previous run's count

``ID.REVISION`` tells software the revision of the silicon. Each of its
eight bits comes from a tie cell of its own, with a tie cell of the other
polarity placed beside it, so a revision made by a change of metal alone
moves the field as well (control note, section Revision field). Software
must read the whole field and must not assume that it only grows by one.

Unused bits read as 0 and writes to them are ignored. Bits of RO
registers are held stable while they change in the core domain, so a read
never returns a mix of old and new bits.

A write to ``CTRL``, ``TIMEOUT`` or ``LINK_CREDITS`` clears
``STATUS.CFG_DONE`` until the new values have landed in the core, which
takes at most 40 ``clk`` cycles plus 6 ``pclk`` cycles. Without a reset in
between, ``CFG_DONE`` reads 1 in every read whose setup phase ends more
than 8 ``clk`` plus 8 ``pclk`` cycles after the last such write.

A write of 1 to ``BIST_CTRL.START`` always completes without ``pslverr``.
It is taken whatever the APB side's polled copy of the core's busy flag
says, which lags the core by up to 8 ``clk`` plus 8 ``pclk`` cycles. A
start written while ``mbist_mode`` is low is ignored. A start is held
during a core reset, and held as pending while the handshake of an
earlier start is in progress (section Memory BIST). The BIST controller
acknowledges and drops a start that meets a run in progress, so a start
written as a run ends may be dropped or may start a new run. This is the
rule of releases 1.5 and 1.6.

Earlier releases have no pending start and drop a start written while an
earlier start's handshake is in progress. In release 1.4 this loses a
start written within about 110 ns of an accepted one when a core reset
stops the first run in between, and no run follows (design review, row
F2). On release 1.4, software should not write ``START`` twice within
200 ns. Releases 1.0 to 1.3 also drop a start written within the lag of
the busy copy after ``mbist_done`` rises or after a core reset that cut a
run short (design review, row F1). Releases 1.0 and 1.1 also drop every
start written during a core reset or in the first transfer after an APB
reset.

Memory BIST
-----------

A March C- test with two data backgrounds (all zeros and a checkerboard)
runs on all 20 macros at once on ``clk``. It needs ``mbist_mode`` high,
starts on a write of 1 to ``BIST_CTRL.START``, and takes 2,577 ``clk``
cycles, against at most 6,000. Any transfer may carry the start, the first
one after a reset of either domain included. ``mbist_done`` rises when the
run ends and stays high until the next start or a core reset.
``mbist_fail`` is high with it when a macro failed. The functional
contents of every macro are lost.

A start passes to the core through a four-phase handshake, which ends once
the APB side has seen the core's acknowledge fall again. With the
handshake idle and the core out of reset, the run begins three ``clk``
edges after the write. A start written while the handshake of an earlier
start is still in progress (up to about 110 ns after that start was taken)
is held as pending and passed on when that handshake ends. A start written
while the core is in reset is held until the core leaves reset. ``BUSY``
is set at once in every case, and the previous run's ``DONE`` and ``FAIL``
are no longer shown. ``mbist_done`` falls and the run begins up to one
handshake after the write or after the release of the core reset,
whichever is later. One handshake takes up to about 120 ns with ``pclk``
at 10 ns and ``clk`` at 1 ns.

- ``mbist_mode`` applies when the write is taken. A start taken in BIST
  mode runs if ``mbist_mode`` is still high when the start reaches the
  core. Otherwise the controller drops it and ``BUSY`` clears.
- A start written while another start is pending merges with it, so
  the two give one run, or one start that the controller drops.
- A start that reaches the controller during a run is dropped, and the run
  goes on. Once ``mbist_done`` has risen, every start begins a new run.
- An APB reset drops a start that is held or pending, and no run follows
  (section Resets).

The start is held rather than refused because the APB side sees a core
reset only as a low ``STATUS.CORE_READY``, which after power-up stays low
until the first configuration has landed, so a refusal would also drop a
start in the first transfer after power-up.

.. list-table::
   :header-rows: 1

   * - ``BIST_FAIL`` bit
     - macro instance
   * - ``4s + 2b``
     - ``u_slice<s>.u_bank<b>.u_ram_lo.u_macro`` (partial entry bits [63:0])
   * - ``4s + 2b + 1``
     - ``u_slice<s>.u_bank<b>.u_ram_hi.u_macro`` (responder mask)
   * - ``16 + k``
     - ``u_packer.u_flit_buffer.u_ram<k>.u_macro`` (slot ``k``)

For tests, the macro model takes ``+sram_fault=PATH``: the instance whose
hierarchical name ends in ``PATH`` reads bit 0 of word 0 as 1.

Scan
----

There are 40 chains. ``scan_in[8s+7:8s]`` and ``scan_out[8s+7:8s]`` belong
to ``u_slice<s>``, and ``scan_in[39:32]`` and ``scan_out[39:32]`` to the
top. Chain 39 holds the flops of the APB domain. Each chain is shifted by
its own clock (``clk``, or ``pclk`` for chain 39) at 100 MHz with
``scan_en`` and ``test_mode`` high. The chain list is a hand-off file.
