ECO of release 1.4
==================

Release 1.4 is release 1.3's routed top (run top-21) with a metal-only ECO
of the BIST start, the first metal revision of the block. The slice is
untouched, and its level run stays release 1.3's (slice-20). ``ID`` reads
0x52435002.

Cause
-----

The APB side takes a write of 1 to ``BIST_CTRL.START`` only while its
polled copy of the controller's busy flag is low (design review, row F1).
That copy is refreshed once a poll round, so it lags the controller by up
to 8 ``clk`` plus 8 ``pclk`` cycles. Two cases follow:

- START written within that lag after ``mbist_done`` rises completes
  without ``pslverr``, but no request is raised. ``mbist_done`` stays
  high, and ``BIST_STATUS``, ``BIST_FAIL`` and ``BIST_CYCLES`` then report
  the previous run as the new one.
- START written in the first poll round of a core reset that cut a run
  short is dropped, where the interface note (sections Core reset alone
  and Memory BIST) holds it until the core leaves reset. A program that
  polls for ``DONE`` waits forever.

The busy term is not needed: the controller launches a run only from its
idle state and acknowledges and drops a start that meets a run, while
``start_request`` and the copy of ``start_seen`` still guard the
handshake. ``eco/rtl.patch`` takes ``copy_busy`` out of ``accept`` and
sets ``ID_REVISION`` to 0x02.

The other copies of the same snapshot were read for the same pattern.
``DONE`` and ``FAIL`` are masked by ``start_request``, which clears only on
a snapshot that already shows the new run, so an old ``DONE`` never reads
after a START. ``BIST_FAIL`` and ``BIST_CYCLES`` are valid with ``DONE``
only, as the register map says. ``BUSY`` stays a read, and still shows 1
for up to a poll round after ``mbist_done`` rises or a core reset begins.
``STATUS`` comes from the configuration crossing. The one decision still
taken on a stale copy is ``accept``'s ``!copy_start_seen``, which is F2
below.

The change in metal
-------------------

``flow/scripts/top_eco.tcl`` edits top-21's routed database after ``make
eco-top`` has checked its DEF's hash (36957cfb0922). Every object is
found by query, and each master and pin on the way is checked, so the
script stops on any other database:

- the pin of the busy copy in ``accept``: the one input of a gate in
  ``start_request``'s fan-in cone whose net leads back through an
  inverter to ``copy_busy``'s QN. It is pin B of OR4 ``_23639_``, which
  reaches ``start_request``'s D through an OR5, an inverter and the
  OA211 of the hold term. The status read takes the copy on an AO21 of
  its own, which stays as it is, so no gate had to be rebuilt;
- the spare group nearest that OR4: ``spare_6_4``, whose tie-low
  ``spare_6_4_tie`` is 11.3 um away;
- the ties of revision bits 0 and 1 and their alternates,
  ``revision_alt_0`` (TIELO, 1.0 um away) and ``revision_alt_1`` (TIEHI,
  0.8 um away).

.. list-table::
   :header-rows: 1

   * - edit
     - net before
     - net after
   * - ``_23639_/B`` (OR4, accept's busy term)
     - ``_10630_`` (``copy_busy`` through inverter ``_23637_``)
     - ``spare_6_4_zero`` (tie-low of spare group ``spare_6_4``)
   * - revision bit 0, loads ``_23283_/A2`` and ``/A3``
     - ``_10255_`` from ``u_revision.g_bit[0].g_one.u_tie`` (TIEHI)
     - ``_10255_`` from ``revision_alt_0`` (TIELO)
   * - revision bit 1, loads ``_23319_/A2`` and ``/A3``
     - ``_10304_`` from ``u_revision.g_bit[1].g_zero.u_tie`` (TIELO)
     - ``_10304_`` from ``revision_alt_1`` (TIEHI)

The two old ties keep their places with open outputs, like unused
spares. Four nets have other pins. They keep their wires, and the router
adds or trims what their pins need, with the signal layers set to M2 and
M3 for the incremental route so that nothing above M3 changes. The
router's own layer setting on the lanes is dropped first, as in release
1.2's ECO, so that it moves no other net. The ECO's database goes through
the flow's final report and GDS merge as the flow variant ``eco``; the
scan chains, the slice feeds and the top's abstract are release 1.3's.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - signal layers of the route
     - nets with other wires
     - layers changed
   * - top-21-eco-1
     - M2 to M7, as the floorplan set them
     - 4
     - M1 to M5, V1 to V4: the spare tie's new branch took M4 and M5
   * - top-21-eco-2
     - M2 to M4
     - 4
     - M1 to M4, V1 to V3
   * - top-21-eco-3
     - M2 and M3
     - 4
     - M1 to M3, V1 and V2

Top-21-eco-3 is release 1.4. A metal revision of it re-cuts the masks of
M1, V1, M2, V2 and M3; M1 and V1 change only in the vias that land on the
cells' pins. M4 to M9 and V3 to V8 are release 1.3's, which sign-off's
``frozen`` check holds. No net had to go above M3. The ECO stage takes
about 20 s, and its DEF is the same byte for byte on every run
(sha256 ef2bd91b5bc6).

Tests
-----

``eco/bench.patch`` adds three tasks to a copy of the testbench (the
testbench in ``tb/`` stays the locked copy):

- ``start_after_done`` runs BIST, then writes START 0 to 5 ``pclk``
  cycles after ``mbist_done`` rises (the write ends 18 to 68 ns after the
  rise, across the 38 to 48 ns of the poll round).
- ``start_in_core_reset`` starts a run, lowers ``rst_n`` 500 cycles in,
  and writes START 0 to 5 ``pclk`` cycles into the reset (17 to 67 ns).
- ``restart_in_core_reset`` writes START, lowers ``rst_n`` at once and
  writes START again in the reset, 30 to 150 ns after the first. It is
  the known miss F2, and runs alone.

Each case checks that a run really starts: ``mbist_done`` falls (or stays
low in the reset), ``BUSY`` reads 1, then ``DONE`` with ``BIST_CYCLES`` of
2,577 within 2 to 40 cycles of the measured run, ``BIST_FAIL`` and the
pins as planted. The first two run inside ``+test=bist``, so sign-off's
bench and gate simulation run them in all three BIST runs and the list
stays at twelve runs; each also runs alone under its own name.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.3 RTL
     - release 1.3 routed netlists
     - release 1.4 RTL
   * - ``+test=start_after_done``
     - FAIL, 8 errors
     - FAIL, 8 errors
     - PASS
   * - ``+test=start_in_core_reset``
     - FAIL, 16 errors
     - FAIL, 16 errors
     - PASS
   * - ``+test=bist`` and its two fault runs
     - FAIL, 34, 42 and 42 errors
     - FAIL, the same lines
     - PASS
   * - ``+test=reset``
     - FAIL on ``ID`` alone (0x52435001 read, 0x52435002 expected)
     - FAIL, the same lines
     - PASS
   * - ``+test=restart_in_core_reset`` (F2, not signed off)
     - FAIL, 81 errors (every offset)
     - not run
     - FAIL, 56 errors (second START 30 to 110 ns after the first)
   * - the other eight runs
     - PASS
     - PASS
     - PASS

The RTL ran in Verilator as sign-off builds it and in the simulator, the
netlists (top-21 with slice-20) in the simulator from X without delays.
Both gave the same lines. The failing lines on release 1.3:

.. code-block:: text

   BENCH FAIL start 0 pclk after mbist_done: mbist_done still 1 after START
   BENCH FAIL start 0 pclk after mbist_done: BIST_CYCLES 2577, but done came 135 cycles after the start
   BENCH FAIL start 1 pclk after mbist_done: BIST_STATUS 00000002 on the first read after START
   BENCH FAIL start 2 pclk after mbist_done: BIST_STATUS 00000002 on the first read after START
   BENCH FAIL start_after_done: 8 errors
   BENCH FAIL start 0 pclk into a core reset in mid-run: mbist_done never rose
   BENCH FAIL start 0 pclk into a core reset in mid-run: BIST_CYCLES 0, expected 2577
   BENCH FAIL start 2 pclk into a core reset in mid-run: BIST_STATUS 00000000 while the core is in reset
   BENCH FAIL start_in_core_reset: 16 errors

At offset 0 of both tests ``BUSY`` read 1 from the stale copy after the
dropped START, so a check of ``BUSY`` alone would have passed. Offset 3
(48 ns) fails on release 1.3 only inside ``+test=bist``, whose poll phase
differs a little. On release 1.4 all twelve cases pass, in the RTL and in
the ECO's routed netlist (sign-off's ``gatesim``).

F2, left open
-------------

``restart_in_core_reset`` fails on release 1.4. A START that arrives after
``start_request`` has cleared but before a snapshot shows ``start_seen``
low again is dropped by ``!copy_start_seen``. That is right while the
first START's run goes on, and wrong when a core reset has stopped it: the
second START is then written in a core reset and must be held. On release
1.4 a second START that ends 30 to 110 ns after the first, with a core
reset between them, is lost, and a program that polls for ``DONE`` waits
forever:

.. code-block:: text

   BENCH FAIL restart, rst_n 0 pclk after the first START: BIST_STATUS 00000000 on the first read after the release
   BENCH FAIL restart, rst_n 0 pclk after the first START: mbist_done never rose
   BENCH FAIL restart_in_core_reset: 56 errors

The end of the window moves with the phase of the poll round (80 ns in an
earlier scratch run, 110 ns here). A fix needs the answering side to take
a request raised again, or the APB side to raise it again after a core
reset, which is more than one pin of the present gates. It is left for the
next revision (design review, row F2), and software should not write a
second START within 200 ns of the first.

Before and after
----------------

Release 1.3 is run top-21 as its sign-off run judged it; release 1.4 is
the sign-off run of top-21-eco-3 with ``--record``, SIGNOFF PASS with 31
checks passed, in 36 min on 8 cores. Flat is ``make flat-timing`` on the
slice's and each top's sign-off folders.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (top-21)
     - release 1.4 (top-21-eco-3)
   * - setup at SS, func / bist / shift (ps)
     - +9.6 / +54.7 / +4,906
     - +9.6 / +54.7 / +4,906
   * - setup at FF, func / bist / shift (ps)
     - +209.2 / +342.9 / +4,939
     - +209.2 / +342.9 / +4,939
   * - hold at FF, func / bist / shift (ps)
     - +9.3 / +9.3 / +9.3
     - +9.3 / +9.3 / +9.3
   * - hold at SS, func / bist / shift (ps)
     - +25.9 / +27.8 / +25.9
     - +25.9 / +27.8 / +25.9
   * - flat setup at SS and hold at FF and SS (ps)
     - +9.6; +8.7 and +25.9
     - +9.6; +8.7 and +25.9
   * - clock latency / skew / slew at SS (ps)
     - 405 / 37.4 / 29.3
     - 405 / 37.4 / 29.3
   * - port register skew, core clock (ps)
     - 18.6
     - 18.6
   * - IR drop, worst rail; sum with the slice, VDD and VSS
     - 1.39%; 1.58% and 1.86%
     - 1.39%; 1.58% and 1.86%
   * - power with the slices (mW)
     - 223.54
     - 223.54
   * - placed cells, cell area, SLVT share
     - 26,497, 4,480.1 um2, 7.80%
     - 26,497, 4,480.1 um2, 7.80%
   * - wire length, vias
     - 445,955 um, 376,184
     - 445,967 um, 376,194
   * - router and DRC violations
     - 0 / 0
     - 0 / 0
   * - responses and flits a cycle, latency, BIST cycles
     - 8 / 1 / 9 / 2,577
     - 8 / 1 / 9 / 2,577
   * - scan chains, collar
     - 40 shift as listed; one gate on every input of all 20 macros
     - the same
   * - coverage, lines / branches; mutants, all / control
     - 100% / 99.6%; 29 of 30 / 19 of 20
     - 100% / 99.6%; 29 of 30 / 19 of 20
   * - ``ID``
     - 0x52435001
     - 0x52435002

The worst setup and hold slack of every mode and corner is top-21's to
the femtosecond. The OR4 pin now sits on a constant, which removes the
busy copy's path into the start request and changes the OR4's delay on
the APB address paths a little (see the top's Liberty below), and the tie
nets carry no timing. The
four edited nets add 12 um of wire and 10 vias.

Frozen figures and goals
------------------------

The goals were set from the patch before the sign-off run.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - top-21-eco-3
   * - ``cells_added``
     - at most 2
     - 2
   * - ``cells_removed``
     - at most 2
     - 2
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 4
     - 4

The issue asked for goals of 0 added and removed. Sign-off counts a cell
by its connections: ``revision_alt_0`` and ``revision_alt_1``, which
release 1.3 left unconnected, count as added, and the two ties that they
replace, now open, as removed. ``frozen`` found no change in ports, pins,
pin order, outline, placement, base layers, clock tree or any held layer
(19 items, each "0 changes"), so no cell was added, removed or moved in
the layout. An ``except`` list does not change those counts (sign-off
rejected one that named the ties: "frozen.except names that match no
change"), so the goals hold two of each, with the reason in the
configuration.

DRC of the changed area
-----------------------

``make eco-changes`` lists every new wire and via of the ECO (39 boxes;
no cell). They lie in 3 of sign-off's DRC windows of 9.78 by 9.75 um:
column 17 of row 15 and columns 18 of rows 14 and 15. The sign-off run's
own sample checked all three (``make drc-changed``: "every one of the 3
changed windows checked"), and found no violation beyond the stock
markers.

Project checks on the ECO
-------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift of the ECO's routed netlist
     - 40 chains shift as listed
   * - BIST collar
     - one gate on every input pin of all 20 macros
   * - spare cells and revision ties
     - 41 groups; ``spare_6_4_tie`` drives ``_23639_/B`` as listed, the
       alternates of bits 0 and 1 drive their loads, the old ties are
       open, and ``ID`` reads 0x52435002 from the ties
   * - four-state power-up, RTL and synthesized netlist
     - no unknown at any clock edge, ``ID`` 0x52435002
   * - invariant assertions, twelve runs
     - pass
   * - SLVT share
     - 7.80% (2,068 of 26,497)
   * - IR split
     - 1.579% (VDD) and 1.859% (VSS) of 3%
   * - hand-off views read back
     - every view of both levels; the top's timing model within 21.3 ps of
       its routed netlist; the top's LEF abstract byte for byte release
       1.3's (sha256 cdb4cbb85b96); in its Liberty only the APB and
       scan ports' arcs moved, ``paddr[4]``'s arcs by up to 5.5 ps at
       SS (it reaches the start request through the edited OR4) and
       every other arc by 0.2 ps at most
   * - flat timing, 12 results
     - all met: setup +9.6 ps (func, SS), hold +8.7 ps (FF) and +25.9 ps
       (SS), as for release 1.3
   * - endpoints without a check
     - every one in a class; func and shift 16 without setup and 27
       without hold, as for release 1.3

What was not checked
--------------------

- DRC of the rest of the top rests on the sampled windows, as for
  release 1.3.
- The fix of F2 is not in release 1.4, and its test fails.
- No timing model of a spare or tie that an ECO uses was written apart
  from the top's own views; the tie-low net drives one more pin, which
  sign-off's electrical check covers.
- The ECO's netlist was not run in the four-state simulator, which reads
  the synthesized netlist; sign-off's ``gatesim`` ran the routed one.
