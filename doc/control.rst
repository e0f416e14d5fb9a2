Japonica-RCP control
====================

``u_ctrl`` (``rcp_ctrl``) holds the APB registers, the crossings that carry
them between ``pclk`` and ``clk``, and the March C- controller that tests
all 20 macros. The APB side runs on ``pclk`` and is reset by ``apb_rst_n``.
The core side runs on ``clk`` and is reset by ``core_rst_n``. Every
core-side output comes from a flop. The block has no clock gate, so
``scan_en`` is unused.

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - contents
   * - ``rcp_ctrl_apb``
     - ``pclk``
     - register file, read and error decode
   * - ``rcp_ctrl_cfg_cdc``
     - both
     - configuration transfer, ``cfg_valid``, ``cfg_credit_load``,
       ``STATUS``
   * - ``rcp_ctrl_status_cdc``
     - both
     - BIST start, BIST status snapshot
   * - ``rcp_bist_ctrl``
     - ``clk``
     - March C- sequence, command registers, results

Register block
--------------

The slave has no wait states. The read data and the error flag are decoded
in the setup phase and registered at its closing edge, and ``pready`` is
high in the cycle after such a load. It is low while the APB domain is in
reset. A transfer whose setup phase fell in reset is loaded again in its
first access cycle, which then takes one wait state. The access phase therefore drives
``prdata`` and ``pslverr`` from flops, and the edge that ends the access
phase clears them again. A write takes effect at the edge that ends the
access phase. ``paddr[1:0]`` is ignored.

An address that is not in the table below, or a write to a read-only
register, ends with ``pslverr`` high, reads as 0 and changes nothing. A
read of ``BIST_CTRL`` returns 0 without an error.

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
     - block identifier and revision; 0x52435003 in release 1.5,
       0x52435002 in release 1.4 and 0x52435001 in releases 1.0 to 1.3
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
     - writing 1 starts a BIST run (ignored while ``mbist_mode`` is low,
       held during a core reset or while an earlier start's handshake is
       in progress, dropped by the controller during a run); reads as 0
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
     - ``clk`` cycles of the last run, from start to done

Unused bits read as 0. A zero in ``TIMEOUT`` or ``LINK_CREDITS`` reads back
as 0, and the core is sent 1 instead.

Revision field
~~~~~~~~~~~~~~

``ID.REVISION`` (bits [7:0]) is built for a change of metal alone.
``rcp_revision`` instantiates one tie cell for each bit (``TIEHIx1`` for a
1, ``TIELOx1`` for a 0) under ``u_ctrl.u_apb.u_revision``, and the read
decode takes each bit from its cell as a signal, never as a constant. The
cells are kept through synthesis, and the floorplan marks them dont_touch
ahead of the tie repair, which would otherwise move their loads onto new
cells. After global placement, the spare cell step places a tie of the
other polarity (``revision_alt_0`` to ``revision_alt_7``, outputs open)
beside each of them.

To move the field, a metal ECO changes ``ID_REVISION`` in
``rcp_ctrl_apb`` and, for each bit that changes, moves the one input pin
of the read decode that the bit's tie drives onto the output of the
neighbouring ``revision_alt`` cell. The old tie is left with its output
open. No cell is added, moved or resized, and the bits' pins and ties are
listed by ``make check-spares`` for each build. Releases 1.0 to 1.3 read
``REVISION`` 0x01. Release 1.4, the first metal revision, moved bits 0 and
1 to ``revision_alt_0`` and ``revision_alt_1`` and reads 0x02 (ECO record
of release 1.4). Release 1.5 moves bit 0 back onto its own tie, leaves bit
1 on ``revision_alt_1`` and reads 0x03. A bit's net keeps its name and its
loads, and only its driver changes. Release 1.6 is a new layout with
``ID_REVISION`` 0x04 in the RTL, so every bit is on its own tie again.

Clock-domain crossings
----------------------

Every synchronizer is a ``sync_2ff`` whose first stage takes exactly one
flop output of the other domain. Multi-bit values cross as qualified data.
The sending side holds them in a register that changes only when a
synchronized request or acknowledge allows it, and the receiving side
captures them one synchronizer delay after that. A synchronizer input is
always a flop output of the other domain, and held data reaches the
capturing flops through nothing but their load enable.

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - scheme
     - synchronizers
   * - configuration bundle (19 bits)
     - pclk to clk
     - toggle request, toggle acknowledge, qualified data
     - ``u_sync_request``, ``u_sync_acknowledge``
   * - ``cfg_valid`` to ``STATUS.CORE_READY``
     - clk to pclk
     - level
     - ``u_sync_ready``
   * - BIST start
     - pclk to clk
     - four-phase request, acknowledge returned in the status snapshot
     - ``u_sync_start``
   * - BIST status snapshot (40 bits)
     - clk to pclk
     - toggle poll from the APB side, toggle answer, qualified data
     - ``u_sync_poll``, ``u_sync_poll_acknowledge``
   * - ``mbist_mode``
     - pin to pclk
     - level
     - ``u_sync_mode``

The toggle synchronizers are never reset, so each side always sees the
other side's real state, even during and right after its own reset. Nor is
``u_sync_mode``, so the first transfer after an APB reset sees the strap.
The rules for a reset of either side are these:

- A sending side resets its request to 0 and keeps its held data, since the
  receiver may still be capturing it.
- A receiving side in reset keeps its acknowledge equal to the synchronized
  request, so it answers without capturing. The other side never waits on
  a domain in reset. The BIST start is the exception: its acknowledge
  follows a falling request in reset, and a rising one only out of reset.
- The APB side skips the first status answer after its reset, because that
  answer may be older than the reset.

A reset that cuts a request short makes the receiver see a pulse, and the
receiver then answers both of its edges. The core answers a change of a
request within 4 ``clk`` cycles, and the APB side sends again at least one
``pclk`` cycle after a reset edge. We rely on 4 ``clk`` cycles being
shorter than one ``pclk`` cycle. With the clocks of the functional and BIST
modes (1.0 GHz and 100 MHz) the margin is 6 ns. The same figure keeps the
status snapshot still when the APB side captures it.

The held bundle and snapshot need no reset. At power-up both resets must be
asserted together for a few ``pclk`` cycles, so that the first request
reaches a core that already knows its acknowledge.

The top constraints bound every path between the two clocks to one core
period. This covers the held data as well as the synchronizer inputs.

Configuration transfer
----------------------

``CTRL.TIMEOUT_EN``, ``TIMEOUT`` and ``LINK_CREDITS`` cross as one bundle.
The APB side keeps a pending flag. It is set by every write to one of the
three registers and by the APB reset. When the previous transfer has been
acknowledged and the flag is set, or ``CORE_READY`` is low, the APB side
loads the bundle from the registers, toggles the request and clears the
flag. No transfer starts at the edge that ends a write to one of the three
registers, since the bundle would still take the old value there. The
transfer starts at the next edge, so every transfer carries each write that
ended before it started.

The core lands a transfer at the first edge at which the synchronized
request differs from its acknowledge. That edge loads ``cfg_timeout``,
``cfg_timeout_en`` and ``cfg_link_credits`` and sets ``cfg_valid``. When
``cfg_valid`` was low, the same edge also raises ``cfg_credit_load`` for
one cycle. A core reset clears ``cfg_valid`` and returns the three outputs
to the register defaults. ``cfg_valid`` then stays low until the next
landing, and the low ``CORE_READY`` makes the APB side send again.

``STATUS.CORE_READY`` is ``cfg_valid`` through a synchronizer.
``STATUS.CFG_DONE`` is high when the APB side has no transfer in flight,
has nothing pending and sees ``CORE_READY``. A write therefore clears it in
the next access.

Each event leads to a transfer as follows:

- After a write, the APB side may have to wait for a transfer that started
  at an earlier edge with the old values. That transfer lands, its
  acknowledge returns, and the new one lands.
- After an APB reset, the registers and the flag return to their defaults.
  If the reset cut a transfer short, the core answers that first. The
  defaults then travel as an ordinary transfer. ``cfg_valid`` stays high
  and ``cfg_credit_load`` is not pulsed.
- After a core reset, transfers that reach the core in reset are answered
  and dropped. The APB side sends again once it sees the answer and the low
  ``CORE_READY``, and the first transfer after the release lands with
  ``cfg_credit_load``.

A synchronizer acts at most 4 destination cycles after its source changed
(one cycle to the first edge, one lost to metastability, two stages). From
that we get the worst cases below. The limit in the interface note
(Japonica-RCP interface, section Resets) is 40 ``clk`` cycles plus 6
``pclk`` cycles.

.. list-table::
   :header-rows: 1

   * - request
     - counted from
     - worst case
     - at 1.0 GHz and 100 MHz
   * - write to a configuration register
     - edge that ends the access phase
     - 8 ``clk`` + 4 ``pclk``
     - 48 ns
   * - APB reset alone
     - first ``pclk`` edge out of reset
     - 8 ``clk`` + 4 ``pclk``
     - 48 ns
   * - core reset alone
     - first ``clk`` edge out of reset
     - 4 ``clk`` + 4 ``pclk``
     - 44 ns

When both domains are in reset, the transfer starts once the later one is
released. A transfer lands within 4 ``clk`` cycles of its start, which is
less than one ``pclk`` cycle, so the first transfer to land after a core
reset carries every write that ended before the ingress ports opened, and
the credit count is loaded with it. A ``LINK_CREDITS`` write that ends
later reaches the core as an update, and the count takes it at the next
core reset.

Memory BIST
-----------

Sequence
~~~~~~~~

``rcp_bist_ctrl`` runs March C- with 128 rows and two backgrounds. Each
command is one operation on the same row of every macro. The slice and the
flit buffer build the data from ``bist_pattern(bist_bg, bist_data,
bist_addr)`` and compare each read one cycle later. The elements are as
follows.

.. list-table::
   :header-rows: 1

   * - element
     - rows
     - operations on each row
     - ``bist_data``
     - cycles
   * - 0
     - 0 up to 127
     - write
     - 0
     - 128
   * - 1
     - 0 up to 127
     - read, write
     - 0, 1
     - 256
   * - 2
     - 0 up to 127
     - read, write
     - 1, 0
     - 256
   * - 3
     - 127 down to 0
     - read, write
     - 0, 1
     - 256
   * - 4
     - 127 down to 0
     - read, write
     - 1, 0
     - 256
   * - 5
     - 0 up to 127
     - read
     - 0
     - 128

The six elements run with ``bist_bg`` at 0 (solid) and again at 1
(checkerboard), which gives 2,560 operations. There is one operation per
cycle with no idle cycle, and a read and a write never share a cycle. The
write that follows a read of the same row comes in the next cycle, because
the macro returns unknown data for a read of a row that is written at the
same edge. Between elements 2 and 3, and between elements 4 and 5, a write
is followed in the next cycle by a read of the same row, which the macro
serves correctly.

A run takes exactly 2,577 ``clk`` cycles from the edge that takes the
start to the edge that sets ``mbist_done``:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - start taken, ``bist_clear`` registered with ``bist_sel``
     - 1
   * - 2,560 operations
     - 2,560
   * - wait after the last read, then sample ``bist_fail``
     - 16
   * - total (``BIST_CYCLES``)
     - 2,577

The last read leaves the controller at edge L. It passes the top register
(L+1) and the slice input register (L+2), reads the macro at L+3 and sets
the sticky flag at L+4. The flag then needs up to four return registers
(L+8). The controller samples at L+16, so the top may add registers on
either path without a change here.

``bist_sel`` rises with ``bist_clear`` and falls one cycle after
``mbist_done`` rises. ``mbist_done`` stays high until the next start or a
core reset. ``mbist_fail`` is ``mbist_done`` with any bit of ``bist_fail``
set. A core reset stops a run at once and clears every result.

Start and status
~~~~~~~~~~~~~~~~

A write of 1 to ``BIST_CTRL.START`` is taken when ``mbist_mode``
(synchronized into ``pclk``) is high. The handshake is idle when the start
request is low and the last copy of the core's acknowledge is low. A start
taken with the handshake idle is accepted at once and raises the start
request. A start taken while the handshake is busy sets ``start_pending``
instead, and the pending bit is accepted at the first edge at which the
handshake is idle. The bit clears at the same edge at which the request
rises, so ``BUSY`` has no gap, and a write while the bit is set merges with
it. The bit does not look at ``mbist_mode`` again, because the controller
checks the mode when the start reaches it. The APB reset clears the bit
synchronously, like the crossing's other registers, and so drops a pending
start.

The copy of the core's busy flag is not consulted, because it lags the
core by up to a poll round. Releases 1.0 to 1.3 also required it low, and
so dropped a start written just after ``mbist_done`` rose or a core reset
began (design review, row F1). Releases 1.0 to 1.4 have no pending bit
and drop a start written after the request has fallen but before the copy
of the acknowledge falls, even where a core reset stopped the first run in
between (row F2, fixed in release 1.5).

An accepted or pending start sets ``BUSY`` in the APB view and hides
``DONE`` and ``FAIL`` at once, so the previous run's result is never read
after a new start. The core starts a run on the rising edge of the
synchronized request if it is idle, out of reset and in ``mbist_mode``. It
acknowledges a rising request only out of reset, so a start that arrives
during a core reset is held until the first edge out of reset, and
``BUSY`` stays set meanwhile. A start that meets a
busy controller, or a core that has left ``mbist_mode`` in the reset, is
acknowledged and dropped.

The APB side polls the core without a break. Each poll makes the core load
one snapshot of its acknowledge, busy, done, fail, the 20 fail bits and the
cycle count. The APB side copies it when the answer arrives and drops the
start request once a copy shows the acknowledge. ``BIST_STATUS``,
``BIST_FAIL`` and ``BIST_CYCLES`` are read from that copy, so the three
registers always come from one snapshot. A poll round takes at most 4
``clk`` plus 4 ``pclk`` cycles. After an APB reset the three registers
read 0 until the second answer arrives.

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
