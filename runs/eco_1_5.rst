ECO of release 1.5
==================

Release 1.5 is release 1.4's routed top (run top-21-eco-3) with a
second metal-only ECO of the BIST start, and the first that uses a spare
flop. The slice is untouched, and its level run stays release 1.3's
(slice-20). ``ID`` reads 0x52435003.

Cause
-----

Release 1.4 takes a START only while the start handshake is idle: the
request low and the APB side's copy of the core's acknowledge
(``copy_start_seen``) low (design review, row F2). The copy is refreshed
once a poll round, so it stays high for up to a round after the request
has fallen. A START written in that window was dropped. That is harmless
while the first START's run goes on, since the controller would drop the
second START too, but wrong when a core reset has stopped that run in
between: no run follows, ``DONE`` never sets, and a program that polls
for it waits forever. Release 1.4 fails ``+test=restart_in_core_reset``
for a second START that ends 30 to 110 ns after the first.

The fix
-------

``eco/rtl_1_5.patch`` (after release 1.4's ``eco/rtl.patch``) adds a
pending start bit in the ``pclk`` domain:

.. code-block:: systemverilog

   assign handshake_idle = !start_request && !copy_start_seen;
   assign start_take     = (mode_sync && start_write) || start_pending;
   assign accept         = start_take && handshake_idle;
   start_pending <= start_take && !handshake_idle;   // APB reset to 0

A START that meets a busy handshake is held and raises ``start_request``
at the first idle edge, where the pending bit clears. BUSY includes the
pending bit, and DONE and FAIL are masked by it, so a START reads BUSY at
once and never the previous run's DONE. The bit is reset by the APB reset
like the crossing's other registers, and it sets ``ID_REVISION`` to 0x03.
The controller still drops a start that meets a run in progress, or that
arrives outside BIST mode.

Review
------

Before the metal edit, a reviewer with no part in the fix read the new
handshake against the interface note and worked through the cases of
the issue: a START in each phase of the handshake, an APB reset with a
start pending, a core reset in each phase, ``mbist_mode`` falling with a
start pending, three STARTs within 200 ns and a START as a run ends. The
reviewer used a harness of its own around ``rcp_ctrl`` in Verilator
(33,668 runs on release 1.5 and the same on release 1.4, which fails the
F2 cases). The findings are rows M3 to M6 of the design review:

- M3 (minor): the first form gated the pending bit with ``mbist_mode``,
  so a pending START was lost when the mode went low and high again
  inside a core reset, where a start held in the same reset ran. The
  mode now applies when the write is taken, as proposed, which also
  saved one pin of the metal edit.
- M4 (minor, notes and bench): a pending start reaches the controller up
  to one handshake (about 120 ns) after its write or after the reset's
  release. The notes give that bound, and the bench's windows follow it.
- M5 (minor, notes): an APB reset drops a start that is held or pending;
  software writes START again after an APB reset.
- M6 (note): a START written while another is pending merges with it.

The review's runs used the first form of the RTL. The final form was
checked by the bench and by sign-off, below.

The change in metal
-------------------

``flow/scripts/top_eco_1_5.tcl`` edits top-21-eco-3's routed database
after ``make eco15-top`` has checked its DEF's hash (ef2bd91b5bc6). It
takes its lookups from release 1.4's script, which stays as it was, and
finds every object by query, checking each master and pin on the way:

- the start request's hold gate (OA211 ``_33029_``: APB reset,
  ``!copy_start_seen`` and accept or the request), the inverter and OR5
  of the accept decode behind it, and the OR4 ``_23639_`` whose pin B
  release 1.4 put on a spare tie, with pins A (``start_request``), C
  (``copy_start_seen``) and D (``!mode_sync``);
- the status read: the AO21 ``_23281_`` of BUSY (``!start_request`` beside
  the busy copy) and the OA332s ``_23314_`` and ``_23325_`` of DONE and
  FAIL (``start_request`` in the OR group of each copy);
- the nearest spare group with a flop, ``spare_6_4``, 9.4 um from the
  hold gate, and its free gates;
- the leaf of the ``pclk`` tree, among those that clock the status
  crossing, with a pin nearest the spare flop: ``clknet_leaf_9_pclk``
  (12 sinks, a pin 0.43 um away);
- the pair of neighbours on the APB chain, both on that leaf, with the
  shortest detour through the flop: ``u_ctrl.u_cfg_cdc.bundle[13]``
  (stage 109) and ``u_ctrl.u_status_cdc.copy_done`` (detour 0 um), whose
  scan enable is ``net4678``;
- revision bit 0's own tie and its alternate.

The edits:

.. list-table::
   :header-rows: 1

   * - cell
     - pins and nets
     - function
   * - OR4 ``_23639_``
     - A and C from ``start_request`` and ``copy_start_seen`` to
       ``spare_6_4_zero``
     - the inverted OR5 becomes mode and START written alone
   * - ``spare_6_4_OAI22x1_ASAP7_75t_L_0``
     - A1 ``start_pending_n``, B1 the OR5's output ``_10633_``; Y
       ``start_take`` to ``_33029_/A1``
     - take = (mode and START written) or pending
   * - ``spare_6_4_NAND2x1_ASAP7_75t_L_0``
     - ``start_take`` and the APB reset ``net6571``
     - take with the APB reset, inverted
   * - ``spare_6_4_AOI21x1_ASAP7_75t_L_0``
     - ``!start_request`` (``_06490_``), ``!copy_start_seen``
       (``_06596_``), the NAND2
     - pending's next state: take, reset and a busy handshake
   * - ``spare_6_4_SDFHx1_ASAP7_75t_L_0``
     - D the AOI21; CLK ``clknet_leaf_9_pclk``; SE ``net4678``; SI
       ``_02003_`` (``bundle[13]``'s QN); QN ``start_pending_n`` to the
       gates and to ``copy_done/SI``
     - the pending bit, stage 110 of chain 39
   * - ``spare_6_4_INVx2_ASAP7_75t_L_0``
     - ``start_pending_n`` to ``start_pending``
     - true polarity
   * - ``spare_6_4_NOR2x1_ASAP7_75t_L_0``
     - ``start_request`` and ``start_pending`` to ``_23281_/A1``
     - BUSY's idle term
   * - ``spare_6_4_AOI22x1_ASAP7_75t_L_0``
     - ``!start_request`` and ``start_pending_n`` (B pins on the tie) to
       ``_23314_/B2`` and ``_23325_/A2``
     - the mask of DONE and FAIL
   * - ``u_revision.g_bit[0].g_one.u_tie`` and ``revision_alt_0``
     - ``_10255_`` back from the alternate (TIELO) to its own tie (TIEHI)
     - revision 0x03
   * - INV ``_33028_``
     - output left open, net ``_20092_`` removed
     - the old accept, now unused

Unused spares keep every input on the group's tie; the OAI22 keeps A2 and
B2 there and the AOI22 B1 and B2. No cell is added, removed, resized or
moved, and fill stays. Sign-off proves the result equal to the synthesis
of the patched RTL (``equiv``) and to the patched RTL (``rtl``), in which
the pending bit is the register ``start_pending``.

Nineteen nets change: the 12 of release 1.4 whose pins change
(``_02003_``, ``_06490_``, ``_06596_``, ``_10255_``, ``_10299_``,
``_10631_``, ``_10633_``, ``_20092_``, ``clknet_leaf_9_pclk``, ``net4678``,
``net6571``, ``spare_6_4_zero``) and the 7 new ones. The incremental
route sets the signal layers to M2 and M3. While the detailed router
works, every other net is made special, so that the router takes its
wires as fixed; without that the router moved neighbours whose wires run
over the spare group (runs below). New wire lies on M1 to M3. Four of the
nets routed again (``_02003_``, ``_06490_``, ``_10299_`` and
``spare_6_4_zero``) lose pieces of their release 1.4 wire on M4, so M4
and V3 change by removal only. M5 to M9 and V4 to V8 are release 1.4's,
which ``frozen`` holds. The ECO stage takes about 25 s, and its DEF is the
same on every run (sha256 222cefd29b17).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - RTL form, signal layers, other nets
     - nets with other wires
     - layers changed
   * - top-21-eco15-1
     - pending bit gated by the mode (as reviewed), M2 to M4, free
     - 20
     - M1 to M4, V1 to V3
   * - top-21-eco15-2
     - fix of M3, M2 to M4, free
     - 21: two neighbours moved, ``net1709`` on M5
     - M1 to M5, V1 to V4
   * - top-21-eco15-3
     - fix of M3, M2 and M3, free
     - 21: two neighbours moved on M2 and M3
     - M1 to M4, V1 to V3
   * - top-21-eco15-4
     - fix of M3, M2 to M4, held
     - 19
     - M1 to M4, V1 to V3
   * - top-21-eco15-5
     - fix of M3, M2 and M3, held
     - 19
     - M1 to M4, V1 to V3; new wire on M1 to M3 only

Top-21-eco15-5 is release 1.5. Taking the group's second inverter in
place of the first, tried between runs 3 and 4, left one neighbour
moving; holding the other nets cured it for any choice. With the clock's
layers lowered together with the signals', the detailed router routed
every net with wire above the top layer anew and stopped at the ports
(log excerpt in ``tools/``), so the clock keeps its layers and the leaf's
new branch stays on M1 to M3 by the route itself.

Tests
-----

``eco/bench_1_5.patch`` (after ``eco/bench.patch``, on a copy; ``tb/``
stays the locked copy) moves ``restart_in_core_reset`` into
``+test=bist``, sweeps every START test against the poll round in steps
of 1 ns by the phase of ``pclk`` against ``clk``, and adds the review's
cases (verification plan, section Release 1.5). The list stays at twelve
runs. Every case checks that a run really starts: ``mbist_done`` falls,
``BUSY``, then ``DONE`` with ``BIST_CYCLES`` 2,577, ``BIST_FAIL`` and
both pins.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.4 RTL
     - release 1.4 routed netlists
     - release 1.5 RTL
     - release 1.5 routed netlist
   * - ``+test=bist``
     - FAIL, 698 errors
     - FAIL, 698 errors, the same lines
     - PASS
     - PASS
   * - ``+test=bist``, the two fault runs
     - FAIL, 61 errors each
     - not run alone
     - PASS
     - PASS (sign-off ``gatesim``)
   * - ``+test=restart_in_core_reset``
     - FAIL, 639 errors
     - FAIL, 639 errors
     - PASS
     - PASS
   * - ``+test=start_after_done``, ``start_in_core_reset``
     - PASS (F1 fixed in 1.4)
     - PASS
     - PASS
     - PASS
   * - ``three_starts``, ``core_reset_in_handshake``,
       ``restart_short_reset``, ``mode_drop_pending``
     - FAIL, 8, 16, 31 and 5 errors
     - not run alone
     - PASS
     - inside ``+test=bist``
   * - ``start_in_handshake``, ``start_as_run_ends``, ``apb_reset_pending``
     - PASS
     - not run alone
     - PASS
     - inside ``+test=bist``
   * - ``+test=reset``
     - FAIL on ``ID`` alone (0x52435002 read)
     - not run
     - PASS
     - PASS
   * - the other seven runs
     - PASS
     - not run
     - PASS
     - PASS

The RTL ran in the simulator, and in Verilator as sign-off builds it; the
netlists (top-21-eco-3 or top-21-eco15-5, each with slice-20) ran in the
simulator from X without delays. On release 1.4 the restart sweep fails
at every point from 21 ns (the earliest that a second APB write can land)
to 110 ns, at some points up to 119 ns with the poll phase, and passes
from 120 ns, so both ends of the window are inside the sweep. The failing
lines on release 1.4, the same on the RTL and the routed netlists:

.. code-block:: text

   BENCH FAIL restart 21 ns after the first START: BIST_STATUS 00000000 on the first read after the release
   BENCH FAIL restart 21 ns after the first START: mbist_done never rose
   BENCH FAIL core reset 41 ns after START, START after the release: BIST_STATUS 00000000 on the first read after START
   BENCH FAIL restart 21 ns after the first START, in a 3 ns core reset: mbist_done never rose
   BENCH FAIL three STARTs 0 pclk apart, core reset after the first: BIST_STATUS 00000000 while the core is in reset
   BENCH FAIL START pending in a core reset, mbist_mode low for 3 pclk: mbist_done never rose
   BENCH FAIL bist: 698 errors

``mode_drop_pending`` also fails on the RTL as reviewed (review row M3).
The faults check of the ECO's sign-off plants release 1.3's accept (F1)
and release 1.4's (F2, ``eco/fault_f2_no_pending_start.patch``) in the
patched copy, and ``+test=bist`` fails on both, with R1, R2, R7, S4 and S5
caught as before (7 of 7).

The twelve runs take 67 s in sign-off's bench in the recorded run and 57 s in the release run, against 18 s in release
1.4, because every point of the sweeps is a whole BIST run; ``gatesim``
took 9.6 min and ``mutants`` 30 min in the sign-off run.

Before and after
----------------

Release 1.4 is the sign-off run of top-21-eco-3 with ``--record``;
release 1.5 is the sign-off run of top-21-eco15-5 with ``--record``,
SIGNOFF PASS with 31 checks passed, in 34 min 52 s on 8 cores. Flat is
``make flat-timing`` on the slice's and each top's sign-off folders.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (top-21-eco-3)
     - release 1.5 (top-21-eco15-5)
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
   * - port register skew, core clock (ps)
     - 18.6
     - 18.6
   * - power with the slices (mW)
     - 223.54
     - 223.54
   * - placed cells, cell area
     - 26,497, 4,480.1 um2
     - 26,497, 4,480.1 um2
   * - registers; cells after synthesis of the patched RTL
     - 6,617; 19,635
     - 6,618; 19,651
   * - wire length, vias
     - 445,967 um, 376,194
     - 446,040 um, 376,271
   * - responses and flits a cycle, latency, BIST cycles
     - 8 / 1 / 9 / 2,577
     - 8 / 1 / 9 / 2,577
   * - scan chains
     - 40; the APB chain 125 flops
     - 40; the APB chain 126 flops
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - faults planted at the top
     - 6 of 6 (R1, R2, R7, S4, S5, F1)
     - 7 of 7 (R1, R2, R7, S4, S5, F1, F2)
   * - ``ID``
     - 0x52435002
     - 0x52435003

The worst setup and hold slack of every mode and corner is release 1.4's.
The edited nets
add 73 um of wire and 77 vias. The placed cell count and area are
unchanged, because the spares were placed in release 1.3.

Paths of the new flop
---------------------

``make eco15-paths`` times the top in each mode at SS and at FF, as
sign-off does, from the top's sign-off folder, and reports the worst
setup and hold path into the flop's D and SI and into the SI of the next
chain flop, ``copy_done``, with every sink of the clock leaf; release
1.4's sign-off folder gives the leaf before the ECO. The release run does
not sign off release 1.4's top, so its parasitics were extracted by
sign-off's ``parasitics`` check alone into its folder of the release
build, and the target then ran there on top-21-eco15-5. Hold at FF
includes the 8 ps uncertainty of the limits. The three modes gave the
same worst paths and slacks:

.. list-table::
   :header-rows: 1

   * - pin, worst start point
     - setup at SS
     - setup at FF
     - hold at SS
     - hold at FF
   * - flop D; setup from ``psel``, hold from ``copy_start_seen``
     - +5,450.5 ps
     - +5,699.7 ps
     - +66.5 ps
     - +27.0 ps
   * - flop SI, from ``bundle[13]``
     - +9,882.7 ps
     - +9,924.2 ps
     - +40.1 ps
     - +14.0 ps
   * - ``copy_done`` SI, from the flop
     - +9,851.6 ps
     - +9,908.8 ps
     - +59.4 ps
     - +25.4 ps

.. list-table::
   :header-rows: 1

   * - leaf ``clknet_leaf_9_pclk``
     - sinks
     - arrival at FF (ps)
     - skew at FF
     - slew at FF
     - arrival at SS (ps)
     - skew at SS
     - slew at SS
   * - release 1.4 (top-21-eco-3)
     - 12
     - 150.3 to 151.4
     - 1.1 ps
     - 9.0 ps
     - 235.8 to 236.8
     - 1.1 ps
     - 13.9 ps
   * - release 1.5 (top-21-eco15-5)
     - 13
     - 150.4 to 151.8
     - 1.4 ps
     - 9.7 ps
     - 236.0 to 237.3
     - 1.3 ps
     - 14.6 ps

The flop adds one sink at 0.43 um from the leaf's nearest pin; the
leaf's skew grows by 0.3 ps at FF and 0.2 ps at SS and its slew by 0.7 ps, well inside the
tree's 37.4 ps skew and the 60 ps slew limit, and no other leaf changes.

Frozen figures and goals
------------------------

The goals were set from the patch before the sign-off run and written in
the configuration with their reasons.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - top-21-eco15-5
   * - ``cells_added``
     - at most 1
     - 1
   * - ``cells_removed``
     - at most 1
     - 1
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 19
     - 19

Sign-off counts a cell by its connections. Revision bit 0's own tie,
which release 1.4 left open, drives its load again and counts as added;
``revision_alt_0``, now open, counts as removed. The six spare gates and
the flop had their inputs on the group's tie already, so they count as
rewired, not added. The 19 nets are the 12 whose connections change and
the 7 new ones (section The change in metal). ``frozen`` found no change
in ports, pins, pin order, outline, placement, base layers, clock tree
or any of M5 to M9 and V4 to V8 (18 items, each passed), with the spare
flop under ``except``: a flop that the ECO clocks adds one sink to a
leaf, which the clock-tree key would otherwise count as a change.

DRC of the changed area
-----------------------

``make eco15-changes`` lists every new and removed wire and via of the
ECO against release 1.4's DEF (288 boxes; no cell added, removed, moved
or resized, 18 nets with other pins and wires; sign-off counts the
removed net ``_20092_`` as a nineteenth). They lie in 4 of sign-off's
DRC windows of 9.78 by 9.75 um: column 17 of row 15, column 18 of rows
14 and 15, and column 19 of row 14, which the spare group straddles.
The sign-off run's own sample drew the first three and not 19,14, so
``make drc-changed`` failed in the first release run. Sign-off's drc
check alone at seeds 1 and 2 (each with its own ``--out``, 19 and 20 min)
drew all four, passed, and found no marker outside the classes that
stock blocks break too:

.. code-block:: text

   signoff: 195 windows, 23 of them off the die; 172 on the die not checked before, 172 checked so far
   seed-1: 195 windows, 14 of them off the die; 71 on the die not checked before, 243 checked so far
   seed-2: 195 windows, 20 of them off the die; 47 on the die not checked before, 290 checked so far
   changed: 4 windows hold a new cell or a rerouted wire: 17,15 18,14 18,15 19,14
   DRC WINDOWS: every one of the 4 changed windows checked

The release run now runs the drc check at seed 1 as the step
``drc-seeds-changed``, and ``drc-changed`` counts it with the sign-off
run's sample (run record Release 1.5).

Project checks on the ECO
-------------------------

From the release run's steps (run record Release 1.5), on top-21-eco15-5:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift of the ECO's routed netlist
     - 40 chains shift as listed, chain 39 with 126 flops and the spare
       flop at stage 110
   * - BIST collar
     - one gate on every input pin of all 20 macros
   * - spare cells and revision ties
     - 41 groups; the seven used spares of ``spare_6_4`` and the group's
       tie with the connections of ``eco/spares_used_1_5.txt``, the flop's
       clock on a clock-tree leaf, the other 444 spares on their ties,
       bit 0 on its own tie and bit 1 on its alternate, and ``ID``
       0x52435003 from the ties
   * - four-state power-up, RTL, synthesized and routed netlists
     - no unknown at any clock edge after the reset, though the spare
       flop has no reset of its own; ``ID`` 0x52435003
   * - invariant assertions, twelve runs
     - pass
   * - SLVT share
     - 7.80% (2,068 of 26,497)
   * - IR split
     - 1.579% (VDD) and 1.859% (VSS) of 3%
   * - floorplan targets, slice and top
     - 13 of 13 each, on the placed DEFs that the ECOs keep
   * - flat timing, 12 results
     - all met: setup +9.6 ps (func, SS) and +54.1 ps (bist, SS), hold
       +8.7 ps (FF) and +25.9 ps (SS), as for release 1.4
   * - endpoints without a check
     - every one in a class; func and shift 16 without setup and 27
       without hold, as for release 1.4
   * - hand-off views read back
     - every view of both levels; the top's timing model within 22.5 ps
       of its routed netlist (``paddr`` hold at SS; 21.3 ps in release
       1.4); the top's LEF abstract byte for byte release 1.3's (sha256
       cdb4cbb85b96); the APB chain list of 128 stages (126 flops and
       the two ports), all in the netlist
   * - scan chain list
     - 40 chains, the APB chain's list from the ECO with 126 flops

The four-state check reads the routed netlists too since release 1.5,
because the spare flop starts unknown: the pending bit's next state is 0
while the APB reset is low (the NAND2 forces it), so it is known after
the first ``pclk`` edge of the reset, and no control output is unknown.

What was not checked
--------------------

- DRC of the rest of the top rests on the sampled windows, as for
  release 1.4.
- The review's harness ran the first form of the RTL, before the fix of
  M3; the final form was run by the bench, the four-state simulation and
  sign-off, not by the harness.
- Scan capture through the new flop was not simulated, only shift, and no
  ATPG was run.
- The bench's twelve runs take 57 to 67 s, over the 40 s that sign-off advises.
