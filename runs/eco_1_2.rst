ECO of release 1.2
==================

Release 1.2 is release 1.1's routed top (run top-20) with an ECO of the
control block's crossings. Three cases did not do what the interface
note requires (design review, section Review of the control block's
crossings, C1 to C3). Each was first shown failing on release 1.1 by a
directed test, then fixed in the RTL as a patch and in the routed
database by a script. The slice is untouched, and its level run stays
release 1.1's (slice-19).

How the ECO is built
--------------------

The RTL and the testbench in the repository stay release 1.1's, so that
make still builds its database. ``eco/`` holds the RTL patch, the
testbench patch and fault R7 rebased onto the patched sources. ``make
eco-src`` applies the patches to a copy under ``build/eco/src``, which
``make eco-synth`` synthesizes as the top of release 1.1 was (19,573 cells,
against 19,468). ``make eco-top`` checks that the start is release 1.1's
DEF by its hash, runs ``flow/scripts/top_eco.tcl`` on its routed
database, and finishes the result as a flow variant of its own with the
flow's final report and GDS merge. ``make eco-views`` writes the top's
timing views from it and keeps release 1.1's abstract, since pins and
outline are frozen.

The script finds each gate from the registers that it serves and checks
every master and pin on the way, so it stops on any other database. New
cells go in the place of decap cells next to the logic they serve, no
other cell moves, and the filler step fills what is left of the gaps.
The edited nets keep their wires and the router adds or trims what their
pins need.

.. list-table::
   :header-rows: 1

   * - case
     - edit
     - new cells
   * - C1, START after an APB reset
     - The ``mbist_mode`` synchronizer's two stages are each a NOR2 of the
       APB reset and the inverted data. The reset input of each joins its
       data input, so the NOR2 is an inverter: metal alone.
     - none
   * - C2, link credits at the end of a core reset
     - The OA211 that gives the transfer's enable (send, and out of APB
       reset) takes its reset input from ``eco_cfg_send_hold``, an AOI21
       of the write strobe and the address decode (the two inputs of the
       pending flag's gate) and the APB reset.
     - ``eco_cfg_send_hold`` (AOI21x1), because the netlist has no gate
       that could hold the transfer at a write's edge
   * - C3, START during a core reset
     - ``start_seen``'s D comes from ``eco_start_seen_hold``, an OA21 of
       the nearest buffer of the released core reset, the acknowledge
       itself and the synchronized request.
     - ``eco_start_seen_hold`` (OA21x2), because the acknowledge had no
       term of the core reset at all

The AOI21 and the OA21 each took the place of a DECAPx10 at (180.144,
144.720) and (172.800, 145.530), and three decap and two filler cells
filled the rest of the two gaps. Twelve nets were edited (ten that lost
or gained a pin and the two new ones), and the router moved two more, so
14 nets have other wires.

Three earlier runs of the script were not kept:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - nets with other wires
     - DRC windows touched
   * - top-eco-1
     - C1 tied to the nearest low tie cell, 107 um away; the edited
       nets' wires destroyed and routed again
     - 105
     - not counted
   * - top-eco-2
     - as top-eco-1, with the router's own layer setting dropped on the
       routed nets before the route
     - 15
     - 22
   * - top-eco-3
     - as top-eco-2, with the edited nets keeping their wires
     - 14
     - 15
   * - top-eco-4
     - as top-eco-3, with C1 made by joining each NOR2's inputs
     - 14
     - 4

In top-eco-1 the router also moved 93 nets that the ECO did not touch: a
detailed route on the loaded database with no edit at all moved the same
93. They are lanes and nets behind the lanes' repeaters, which carry the
router's own layer setting and miss its lengths by a few wires (50 of
them, by its report). With the setting dropped on every routed net
before the route, a route with no edit changed no net. The tie of
top-eco-1 to 3 ran 107 um up column 18 and touched 11 DRC windows on its
own, so C1 was made without it. Top-eco-4 is release 1.2.

Frozen figures and targets
--------------------------

The targets were set from the patch before the sign-off run: two cells
added, none removed, resized or moved, and at most 24 nets with other
wires (the twelve edited and as many neighbours again).

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - top-eco-4
   * - ``cells_added``
     - at most 2
     - 2
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 24
     - 14

``[frozen]`` keeps ports, placement, pins, pin order, outline and clock
tree, and each passed with no change. The two decap cells that the new
gates replaced are not counted as removed, and the new filler cells not
as added.

Tests
-----

The three tests are in the testbench patch. Each runs alone under its own
name, and inside the signed-off runs: ``start_after_reset`` and
``start_in_reset`` in the three ``bist`` runs, ``credit_release`` in the
``credit`` run, so the list stays at twelve runs. On release 1.1 the
sign-off command ran the patched testbench (``make eco-src`` with the
testbench patch alone, ``-D layout=base -D synth=build/rcp_top/synth``);
on release 1.2 it ran in the sign-off run below. The standalone runs used
the binaries that those runs built.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.1 RTL
     - release 1.1 netlists
     - release 1.2 RTL and netlists
   * - ``+test=start_after_reset``
     - FAIL, 24 errors
     - FAIL, 24 errors (synthesized and routed)
     - PASS
   * - ``+test=credit_release``
     - FAIL, 14 errors
     - FAIL, 14 errors (synthesized and routed)
     - PASS
   * - ``+test=start_in_reset``
     - FAIL, 6 errors
     - FAIL, 6 errors (synthesized and routed)
     - PASS
   * - ``+test=bist`` and its two fault runs
     - FAIL
     - FAIL from all four starts
     - PASS
   * - ``+test=credit``
     - FAIL
     - FAIL from all four starts
     - PASS
   * - the other seven runs
     - PASS
     - PASS
     - PASS

On release 1.1 the sign-off command's bench check failed 4 of its 16
items and gatesim 8 of its 24, all in the ``bist`` and ``credit`` runs.
The failing lines, as printed:

.. code-block:: text

   BENCH FAIL start after APB reset (setup held by reset): BIST_STATUS 00000000 on the first read after START
   BENCH FAIL start after power-up reset (setup after reset): mbist_done never rose
   BENCH FAIL credits at core reset release, write ending at pclk edge 3: 16 flits sent, expected 4 (write ended at edge 28, ports opened at edge 32)
   BENCH FAIL start in core reset: BIST_STATUS 00000000 on read 3 while the core is in reset
   BENCH FAIL start in core reset: mbist_done never rose

``credit_release`` moves the write's last edge over nine ``pclk`` edges,
from three before the release of ``rst_n`` to six after. Release 1.1
failed at edge 3 alone, the edge that started the first transfer to
land. With the fix the ports open at that point one ``pclk`` cycle later,
with the new value. The second half of ``start_in_reset`` (``mbist_mode``
falling in the reset, so no run) passes on release 1.1 as it should. It
was seen failing on a copy of release 1.2's RTL whose start ignored
``mbist_mode``.

Timing and checks before and after
----------------------------------

Release 1.1 is run top-20 as the release run judged it. Release 1.2 is
the sign-off run of top-eco-4 with ``--record``, 24 min 51 s, SIGNOFF PASS
with 30 checks passed (``lock`` had nothing to compare in that checkout).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup at SS, func / bist / shift (ps)
     - +27.4 / +80.1 / +4,902
     - +27.4 / +80.1 / +4,902
   * - hold at FF, every mode (ps)
     - +6.7
     - +6.7
   * - hold at SS (ps)
     - +22.8
     - +22.8
   * - clock latency / skew / slew (ps)
     - 379 / 40.8 / 30.3
     - 379 / 40.8 / 30.3
   * - port register skew, core clock (ps)
     - 20.3
     - 20.3
   * - IR drop, worst rail
     - 1.39%
     - 1.39%
   * - power with the slices (mW)
     - 223.12
     - 223.12
   * - placed cells (top)
     - 26,145
     - 26,147
   * - cell area (um2)
     - 4,426.1
     - 4,426.3
   * - SLVT share
     - 9.52%
     - 9.52%
   * - router and DRC violations
     - 0 / 0
     - 0 / 0
   * - responses and flits a cycle, latency, BIST cycles
     - 8 / 1 / 9 / 2,577
     - 8 / 1 / 9 / 2,577
   * - coverage, lines / branches
     - 100% / 99.6%
     - 100% / 99.6%
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20

The worst path of every mode and corner is that of release 1.1. In the
shift mode, where the APB paths are the longest after the reset's, the
paths from ``paddr`` into the configuration bundle now pass the new AOI21
and are third to fifth worst at every corner (+5,347 ps at SS, where
release 1.1's third was +5,404 ps from ``penable`` to ``prdata``; run
record Worst paths). The paths through the new cells, timed by the flow's
extraction of the ECO's database in the functional mode:

.. list-table::
   :header-rows: 1

   * - through
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``eco_cfg_send_hold`` (``pclk``, from ``psel`` and ``paddr``)
     - +5,340
     - +94.4
   * - ``eco_start_seen_hold`` (``clk``, from the core reset and the
       start synchronizer)
     - +532
     - +34.1

DRC of the changed area
-----------------------

``make eco-changes`` lists the new cells and every wire and via that the
start did not have (86 boxes). They lie in 4 of the top's DRC windows
(columns 15, 17 and 18 of row 14, and column 17 of row 15, in sign-off's
grid of 9.78 by 9.75 um). The sign-off run's own drc sample checked all 4
(``make drc-coverage``: "every one of the 4 changed windows checked"), and
found no violation beyond the stock markers.

What was not checked
--------------------

- DRC of the rest of the top rests on the sampled windows, as for release
  1.1 (run record DRC coverage).
- The ``ID`` register still reads 0x52435001. The fixes change no
  register, field or reset value, and software needs no workaround on
  release 1.2, so the revision was not changed.
- The three crossings' fixes rest on simulation and on the sign-off
  command's crossings check; no formal proof of the handshakes was run.
