Japonica-RCP BIST register map
==============================

Memory BIST tests all 20 register-file macros of ``rcp_top`` (ASAP7's
``fakeregfile_128x64``, 128 rows of 64 bits) at once. A March C-
controller in the top runs on ``clk`` with two data backgrounds, all zeros
and a checkerboard, and each macro has its own sticky fail flag. The run is
started and read back over the APB slave, and two pins report its end.
The register map follows the interface note (Japonica-RCP interface,
sections Registers and Memory BIST), and we checked each figure against
the RTL and the testbench.

Pins
----

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - clock
     - description
   * - ``mbist_mode``
     - in
     - static
     - BIST mode; changes only while ``rst_n`` is low
   * - ``mbist_done``
     - out
     - ``clk``
     - the last run has finished; high until the next start or a core reset
   * - ``mbist_fail``
     - out
     - ``clk``
     - high with ``mbist_done`` when a macro failed

While ``mbist_mode`` is high, ``ing_ready`` and ``req_ready`` are low and
no flit is sent. ``test_mode`` and ``scan_en`` must be low.

Registers
---------

The APB slave uses ``pclk`` and has no wait states. ``paddr[1:0]`` is
ignored. An address not in the table, or a write to a read-only register,
ends with ``pslverr`` high, reads as 0 and changes nothing. Unused bits
read as 0 and writes to them are ignored. The reset values are those after
``presetn``. A core reset also clears ``BIST_STATUS``, ``BIST_FAIL`` and
``BIST_CYCLES`` once the next snapshot arrives (see below).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - field
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - [31:0]
     - ``BLOCK`` [31:8], ``REVISION`` [7:0]
     - 0x52435004
     - block identifier and revision; 0x52435003 in release 1.5,
       0x52435002 in release 1.4 and 0x52435001 in releases 1.0 to 1.3
   * - 0x004
     - ``CTRL``
     - RW
     - [0]
     - ``TIMEOUT_EN``
     - 1
     - closing by timeout is enabled
   * - 0x008
     - ``TIMEOUT``
     - RW
     - [9:0]
     -
     - 512
     - age at which an open message closes, in ``clk`` cycles; 0 acts as 1
   * - 0x00C
     - ``LINK_CREDITS``
     - RW
     - [7:0]
     -
     - 16
     - link credits loaded at the end of a core reset; 0 acts as 1
   * - 0x010
     - ``STATUS``
     - RO
     - [0]
     - ``CFG_DONE``
     - 0
     - the core holds the current register values
   * -
     -
     -
     - [1]
     - ``CORE_READY``
     - 0
     - the core is out of reset and has its configuration
   * - 0x020
     - ``BIST_CTRL``
     - WO
     - [0]
     - ``START``
     - 0
     - writing 1 starts a run (see Running BIST for when it does not);
       a read returns 0 without an error
   * - 0x024
     - ``BIST_STATUS``
     - RO
     - [0]
     - ``BUSY``
     - 0
     - a run is in flight, set at once by a start that is taken, held or
       pending
   * -
     -
     -
     - [1]
     - ``DONE``
     - 0
     - the last run has finished
   * -
     -
     -
     - [2]
     - ``FAIL``
     - 0
     - the last run found a failing macro, valid with ``DONE``
   * - 0x028
     - ``BIST_FAIL``
     - RO
     - [19:0]
     -
     - 0
     - one bit for each macro (see Macros), valid with ``DONE``
   * - 0x02C
     - ``BIST_CYCLES``
     - RO
     - [15:0]
     -
     - 0
     - ``clk`` cycles of the last run, from start to done; counts up during
       a run; until the first snapshot after a start it may still show the
       previous run's count

``BIST_STATUS``, ``BIST_FAIL`` and ``BIST_CYCLES`` are copies of one
snapshot of the controller, which the APB side asks for without a break
(once every three ``pclk`` cycles in the testbench). The three registers
therefore always agree, and a read never returns a mix of old and new
bits. After a ``presetn`` they read 0 until the second snapshot arrives.

Running BIST
------------

A run is 2,560 operations, one a cycle, each on the same row of all 20
macros. For each of the two backgrounds, the six March C- elements take
128 rows each: one element of writes, four of read-write pairs and one of
reads, which is 1,280 cycles. With one cycle to clear the fail flags and 16
cycles for the last compare to return, a run takes exactly 2,577 ``clk``
cycles, within the limit of 6,000. The functional contents of every macro
are lost.

#. Assert ``rst_n``, raise ``mbist_mode`` and release ``rst_n``. Wait until
   ``STATUS`` reads 0x3.
#. Write 1 to ``BIST_CTRL``. From the next read on, ``BIST_STATUS`` reads
   0x1 (``BUSY``). ``mbist_done`` falls within one handshake of the write
   (see below), three ``clk`` edges after it when no other start is in
   flight.
#. Poll ``BIST_STATUS`` until ``DONE`` is set. It then reads 0x2 for a
   pass and 0x6 for a fail. ``mbist_done`` rises a little earlier (see the
   table below), so a program that waits for the pin must still see
   ``DONE`` before it reads the other two registers.
#. Read ``BIST_FAIL`` and ``BIST_CYCLES``. ``BIST_CYCLES`` must be 2,577.
#. Assert ``rst_n``, lower ``mbist_mode`` and release ``rst_n`` before
   traffic is sent. The core reset clears the results and the pins.

A write of 1 to ``START`` always completes without ``pslverr``. The APB
side takes the start whatever its polled copy of the controller's busy
flag says, and passes it to the core through a four-phase handshake that
ends when the APB side sees the core's acknowledge fall again. In release
1.5 the start is treated as follows:

- With ``mbist_mode`` low at the write, as seen through its ``pclk``
  synchronizer, the start is ignored. The mode is not looked at again on
  the APB side, and the controller drops a start that reaches it outside
  BIST mode, after which ``BUSY`` clears.
- A start written while the handshake of an earlier start is in progress
  (up to about 110 ns after that start was taken) is held as pending, with
  ``BUSY`` set, and passed on when that handshake ends.
- A start written while another start is pending merges with it.
- During a core reset the start is held, with ``BUSY`` set, and passed to
  the controller after the reset.
- ``mbist_done`` falls and the run begins up to one handshake after the
  write or after the release of the core reset, whichever is later. One
  handshake takes up to about 120 ns in the testbench.
- A start that reaches the controller during a run is acknowledged and
  dropped, and the run goes on. A start written as a run ends may
  therefore be dropped or may start a new run. Once ``mbist_done`` has
  risen, a start always begins a new run.
- An APB reset drops a start that is held or pending, and no run
  follows. Software writes ``START`` again after an APB reset.

A core reset stops a run at once.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - in the testbench
   * - write of ``START``, setup and access phase
     - 2 ``pclk``
     - 20.1 ns
   * - start request through its synchronizer to the edge that takes it
     - 3 ``clk`` edges
     - 2.7 ns
   * - the run (``BIST_CYCLES``)
     - 2,577 ``clk``
     - 2,577 ns
   * - ``mbist_done`` to ``DONE`` in ``BIST_STATUS``
     - at most 8 ``clk`` plus 8 ``pclk``
     - 48.2 ns and 38.4 ns
   * - each read of ``BIST_STATUS``, ``BIST_FAIL``, ``BIST_CYCLES``
     - 2 ``pclk``
     - 20.1 ns

In the testbench (``clk`` at 1.0 ns, ``pclk`` at 10.03 ns) the first run
took 2.72 us from the end of the ``START`` write to the read of
``BIST_CYCLES``, and ``mbist_done`` rose 2,579.7 ns after that write.

Start in earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~

Earlier releases drop a start in more cases. Releases 1.0 to 1.4 have no
pending start, and drop a start written while an earlier start's handshake
is in progress. Where a core reset stopped the first run in between, no
run follows and ``DONE`` is never set (design review, row F2, fixed in
release 1.5). On release 1.4, software should not write ``START`` twice
within 200 ns. Releases 1.0 to 1.3 also refuse a start while the APB
side's copy of the core's busy flag is high. That copy lags the controller
by up to one poll round (the step from ``mbist_done`` to ``DONE`` above),
so a start written within that time after ``mbist_done`` rises, or after a
core reset that cut a run short, is lost (design review, row F1). A start
lost after ``mbist_done`` leaves ``BIST_STATUS``, ``BIST_FAIL`` and
``BIST_CYCLES`` showing the previous run as if it were the new one. One
lost after a core reset leaves ``DONE`` clear, so a program that polls for
it waits forever. Releases 1.0 and 1.1 also drop a start in the first
transfer after an APB reset and one written during a core reset (rows C1
and C3).

.. list-table::
   :header-rows: 1

   * - write of 1 to ``START``
     - releases 1.0, 1.1
     - releases 1.2, 1.3
     - release 1.4
     - releases 1.5, 1.6
   * - in the first transfer after an APB reset
     - dropped
     - taken
     - taken
     - taken
   * - during a core reset
     - dropped
     - held
     - held
     - held
   * - within one poll round of ``mbist_done`` rising, or of a core
       reset that cut a run short
     - dropped
     - dropped
     - taken, and held while the core is in reset
     - taken, and held while the core is in reset
   * - while an earlier start's handshake is in progress
     - dropped
     - dropped
     - dropped
     - pending, passed on when the handshake ends
   * - reaching the controller during a run
     - dropped
     - dropped
     - dropped
     - dropped

Macros
------

Bit ``4s + 2b`` of ``BIST_FAIL`` belongs to the partial-entry macro
(``u_ram_lo``, entry bits [63:0]) of bank ``b`` of slice ``s``, and bit
``4s + 2b + 1`` to its responder-mask macro (``u_ram_hi``). Bits 16 to 19
belong to the four flit buffer macros, slot ``k`` on bit ``16 + k``. Each
slice compares its own four macros and returns four sticky flags, and the
top compares the flit buffer.

The table gives each macro's hierarchical name and its place in the final
DEF of its own level, from runs slice-16 and top-17. A location is the
lower-left corner of the placed macro in um, as DEF gives it, followed by
the orientation. The macro is 8.36 um wide and 33.6 um high. In the slice's
DEF the instance name is the hierarchical name without ``u_slice<s>.``. The
last column places the slice macros in ``rcp_top`` through the slice
instances below.

.. list-table::
   :header-rows: 1

   * - bit
     - macro
     - level
     - location in the level
     - location in ``rcp_top``
   * - 0
     - ``u_slice0.u_bank0.u_ram_lo.u_macro``
     - ``rcp_slice``
     - (1.08, 1.104) FN
     - (1.08, 276.296) S
   * - 1
     - ``u_slice0.u_bank0.u_ram_hi.u_macro``
     - ``rcp_slice``
     - (21.44, 1.104) N
     - (21.44, 276.296) FS
   * - 2
     - ``u_slice0.u_bank1.u_ram_lo.u_macro``
     - ``rcp_slice``
     - (70.534, 1.104) N
     - (70.534, 276.296) FS
   * - 3
     - ``u_slice0.u_bank1.u_ram_hi.u_macro``
     - ``rcp_slice``
     - (49.896, 1.104) FN
     - (49.896, 276.296) S
   * - 4
     - ``u_slice1.u_bank0.u_ram_lo.u_macro``
     - ``rcp_slice``
     - (1.08, 1.104) FN
     - (1.08, 1.104) FN
   * - 5
     - ``u_slice1.u_bank0.u_ram_hi.u_macro``
     - ``rcp_slice``
     - (21.44, 1.104) N
     - (21.44, 1.104) N
   * - 6
     - ``u_slice1.u_bank1.u_ram_lo.u_macro``
     - ``rcp_slice``
     - (70.534, 1.104) N
     - (70.534, 1.104) N
   * - 7
     - ``u_slice1.u_bank1.u_ram_hi.u_macro``
     - ``rcp_slice``
     - (49.896, 1.104) FN
     - (49.896, 1.104) FN
   * - 8
     - ``u_slice2.u_bank0.u_ram_lo.u_macro``
     - ``rcp_slice``
     - (1.08, 1.104) FN
     - (92.664, 1.104) FN
   * - 9
     - ``u_slice2.u_bank0.u_ram_hi.u_macro``
     - ``rcp_slice``
     - (21.44, 1.104) N
     - (113.024, 1.104) N
   * - 10
     - ``u_slice2.u_bank1.u_ram_lo.u_macro``
     - ``rcp_slice``
     - (70.534, 1.104) N
     - (162.118, 1.104) N
   * - 11
     - ``u_slice2.u_bank1.u_ram_hi.u_macro``
     - ``rcp_slice``
     - (49.896, 1.104) FN
     - (141.48, 1.104) FN
   * - 12
     - ``u_slice3.u_bank0.u_ram_lo.u_macro``
     - ``rcp_slice``
     - (1.08, 1.104) FN
     - (184.248, 1.104) FN
   * - 13
     - ``u_slice3.u_bank0.u_ram_hi.u_macro``
     - ``rcp_slice``
     - (21.44, 1.104) N
     - (204.608, 1.104) N
   * - 14
     - ``u_slice3.u_bank1.u_ram_lo.u_macro``
     - ``rcp_slice``
     - (70.534, 1.104) N
     - (253.702, 1.104) N
   * - 15
     - ``u_slice3.u_bank1.u_ram_hi.u_macro``
     - ``rcp_slice``
     - (49.896, 1.104) FN
     - (233.064, 1.104) FN
   * - 16
     - ``u_packer.u_flit_buffer.u_ram0.u_macro``
     - ``rcp_top``
     - (82, 183.744) FN
     - (82, 183.744) FN
   * - 17
     - ``u_packer.u_flit_buffer.u_ram1.u_macro``
     - ``rcp_top``
     - (82, 225.552) FN
     - (82, 225.552) FN
   * - 18
     - ``u_packer.u_flit_buffer.u_ram2.u_macro``
     - ``rcp_top``
     - (82, 267.36) FN
     - (82, 267.36) FN
   * - 19
     - ``u_packer.u_flit_buffer.u_ram3.u_macro``
     - ``rcp_top``
     - (82, 309.216) FN
     - (82, 309.216) FN

.. list-table::
   :header-rows: 1

   * - slice instance
     - location in ``rcp_top``
   * - ``u_slice0``
     - (0, 175.5) FS
   * - ``u_slice1``
     - (0, 0) N
   * - ``u_slice2``
     - (91.584, 0) N
   * - ``u_slice3``
     - (183.168, 0) N

Sources of the figures
----------------------

The two location tables are written by ``scripts/bist_macro_places.py``,
which reads both final DEFs and the macro's LEF and stops when a macro or
a slice instance is missing or has a rotated orientation:

.. code-block:: sh

   python3 scripts/bist_macro_places.py \
     --slice-def build/rcp_slice/results/6_final.def \
     --top-def build/rcp_top/results/asap7/rcp_top/base/6_final.def \
     --macro-lef $FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef

Every other figure was checked as follows.

.. list-table::
   :header-rows: 1

   * - figure
     - checked against
   * - addresses, fields, access and reset values
     - the register block's RTL; testbench ``+test=reset``, which reads
       every register after reset and writes every writable one
   * - start rules by release
     - the status crossing's RTL of releases 1.0, 1.3, 1.4 and 1.5
       (release 1.3's with the patches of the two ECOs), by reading; the
       directed tests of the design review, rows C1, C3, F1 and F2
   * - pending start, its merging, the one-handshake bound and the APB
       reset
     - the status crossing's RTL of release 1.5, by reading; the
       harness of the review of the pending start, 33,668 cases on the RTL
       as reviewed before the fix of row M3, with a start reaching the
       controller up to 112 ns after its write or the release (design
       review, section Review of the pending start (release 1.5), rows M3
       to M6)
   * - 2,577 cycles
     - the controller's RTL (1 + 2 x 1,280 + 16); ``FIGURE bist_cycles
       2577`` in testbench ``+test=bist`` on the RTL and on the final
       netlist (sign-off's ``gatesim`` of run top-17), where the testbench
       requires ``BIST_CYCLES`` to equal 2,577
   * - ``BIST_FAIL`` bits
     - the RTL's connection of the fail flags; testbench ``+test=bist``
       with ``+sram_fault``, which requires ``BIST_FAIL`` to equal the bits
       of the named macros (table below)
   * - step times
     - a run of testbench ``+test=bist`` on the RTL, with the times of the
       start, the controller's states, ``mbist_done`` and each APB
       transfer printed from the design's signals

.. list-table::
   :header-rows: 1

   * - ``+sram_fault``
     - ``BIST_FAIL``
     - run
   * - ``u_slice2.u_bank1.u_ram_hi.u_macro``
     - 0x00800 (bit 11)
     - sign-off ``gatesim`` of top-17
   * - ``u_macro`` (every macro)
     - 0xFFFFF
     - sign-off ``gatesim`` of top-17
   * - ``u_slice3.u_bank0.u_ram_lo.u_macro``
     - 0x01000 (bit 12)
     - RTL
   * - ``u_ram2.u_macro``
     - 0x40000 (bit 18)
     - RTL

Every one of these runs ended in ``BENCH PASS``. The macro model reads
bit 0 of word 0 as 1 in each macro that ``+sram_fault`` names.
