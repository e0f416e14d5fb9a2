Japonica-RCP hand-off
=====================

Release 1.6 of Japonica-RCP, commit e8fae2a (tag v1.6), is a new layout of both levels, and every
mask of it is new. Its RTL is that of release 1.5 with the fixes of
design review rows P1 to P4, P6 and V1 (Japonica-RCP design review,
section Review of the port rules). ``make signoff`` builds both levels
from ``rtl/`` to GDS, signs off the slice and the top, and runs the
project's checks, and ``make handoff`` then collects the views below in
``build/handoff``. The layouts are those of runs slice-24 and top-24 (run
record Release 1.6). Earlier releases build from checkouts of their own
commits: release 1.5 is commit fa89075, release 1.4 commit 492d262,
release 1.3 commit 9dc41e2, release 1.2 commit 2b50343, release 1.1
commit 9092a69 and release 1.0 commit 4e08332.

What changed since release 1.5
------------------------------

- Every lane takes its skid entries in the order of acceptance, so the
  responses of one transaction ID reach their bank in that order,
  whichever ports they came on (row P1).
- A request closes every open partial that holds a response of its
  ``addr_hash``, including one that holds the end of one use of an ID and
  the start of the next on another hash (rows P2 and V1).
- A parity error read back from a partial entry stays in the message,
  whatever the faulty bit reads next (row P3).
- ``TIMEOUT`` and ``CTRL.TIMEOUT_EN`` that land at one edge take effect
  at one edge, so no partial closes by the old ``TIMEOUT`` under the new
  enable (row P4).
- ``OPEN_PARTIALS`` is 64, the plan's figure, in place of 80, so that the
  slice keeps its 54% utilization with the second hash of every slot.
- The pending start of release 1.5 and the accept rule of release 1.4 are
  part of the RTL now. ``ID`` reads 0x52435004.
- The scan chains' order after the clock tree no longer moves a buffer
  that feeds functional logic (row P6).
- The scan enable tree is not timed in any mode, as before; the notes now
  say so (row P5).

Masks
-----

Every mask, base layers included, is new against release 1.5, because
both levels were placed and routed again. The slice's outline, pins and
macro places and the top's outline and pins are those of release 1.5.

Spare cells
-----------

Each group holds two ``INVx2``, one each of ``NAND2x1``, ``NOR2x1``,
``AOI21x1``, ``OA21x2``, ``AOI22x1``, ``OAI22x1``, ``AO22x1`` and
``BUFx4``, and one ``SDFHx1``, all of the LVT flavour (Japonica-RCP
floorplan, section Spare cells). A group's cells are named
``spare_<column>_<row>_<cell>_<index>``, and every input is tied low to
the group's ``spare_<column>_<row>_tie`` on net
``spare_<column>_<row>_zero``. The outputs are open. The flop's clock
pin, D, SI and SE are tied low with the rest, and it is on no scan chain.
No spare is in use.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare cells
     - every standard cell within
     - listing
   * - ``rcp_slice``
     - 23
     - 253
     - 23 um
     - ``rcp_slice_spares.txt``
   * - ``rcp_top``
     - 41
     - 451
     - 35 um
     - ``rcp_top_spares.txt``

The listings give every spare's cell, place and the net on each pin, as
``make check-spares`` read them from the routed DEF. To use a spare, an
ECO disconnects the inputs it needs from the tie net and wires the output,
in metal alone. A flop that becomes a register takes its clock from a
leaf of the clock tree near it, of the gate that its register needs.

Revision ties
-------------

``ID.REVISION`` reads 0x04. The ties stand under
``u_ctrl.u_apb.u_revision``, each drives one load pin in the routed
netlist of run top-24, and each has an alternate tie of the other
polarity beside it. To change a bit, an ECO moves the load pin that its
tie drives onto the output of the alternate and changes ``ID_REVISION``
in ``rcp_ctrl_apb`` to match (Japonica-RCP control, section Revision
field). ``make check-spares`` lists every bit's driver, load and
alternate.

.. list-table::
   :header-rows: 1

   * - bit
     - tie
     - load pin
     - alternate (distance)
   * - 0
     - ``g_bit[0]`` (TIELOx1)
     - ``_26655_/A``
     - ``revision_alt_0`` (0.49 um)
   * - 1
     - ``g_bit[1]`` (TIELOx1)
     - ``_26660_/A``
     - ``revision_alt_6`` (1.08 um)
   * - 2
     - ``g_bit[2]`` (TIEHIx1)
     - ``_26667_/A``
     - ``revision_alt_2`` (1.08 um)
   * - 3
     - ``g_bit[3]`` (TIELOx1)
     - ``_26670_/A``
     - ``revision_alt_3`` (0.59 um)
   * - 4
     - ``g_bit[4]`` (TIELOx1)
     - ``_26674_/A``
     - ``revision_alt_4`` (0.86 um)
   * - 5
     - ``g_bit[5]`` (TIELOx1)
     - ``_26702_/A``
     - ``revision_alt_5`` (1.03 um)
   * - 6
     - ``g_bit[6]`` (TIELOx1)
     - ``_26645_/A``
     - ``revision_alt_1`` (0.32 um)
   * - 7
     - ``g_bit[7]`` (TIELOx1)
     - ``_26001_/A``
     - ``revision_alt_7`` (1.40 um)

Frozen keys for a metal ECO
---------------------------

A metal ECO on this layout starts from the routed top of run top-24
and signs off with a ``[frozen]`` table that keeps at least these keys:

.. code-block:: toml

   [frozen]
   start = "build/rcp_top/results/asap7/rcp_top/base/6_final.def"
   keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

``placement`` and ``base_layers`` hold every cell, fill included, in its
place, so only metal and vias change, and a ``layers`` key names the masks
that the ECO does not re-cut. ``clock_tree`` holds the tree's cells, places and
sinks, so a spare flop that the ECO clocks goes under ``except`` with its
reason. ``logic`` and ``netlist`` are not kept, because the ECO changes
the function. Sign-off counts a cell by its connections: a tie that gains
its first load counts as added and one left open as removed, while a
spare whose inputs move off its group's tie counts as rewired. The ECOs
of releases 1.4 and 1.5 show both kinds of table (their sign-off
configurations, at commit fa89075).

Views
-----

Every view is written by the flow or by a project script from the routed
layout of its level, and ``make check-handoff`` reads each one back.

.. list-table::
   :header-rows: 1

   * - file
     - what it is
     - written by
   * - ``rcp_top.gds``
     - the top with the four slices merged; the register-file macros
       are empty cells, because the kit gives them no layout
     - the flow's GDS step, from the final DEF
   * - ``rcp_slice.gds``
     - the slice
     - the same
   * - ``rcp_top.lef``, ``rcp_top_overlap.lef``
     - the top's abstract: the L on the OVERLAP layer, pins as placed,
       M1 to M8 obstructed, the M9 straps as supply pins; the second file
       defines the OVERLAP layer, which ASAP7's technology LEF leaves out
     - ``make top-views``
   * - ``rcp_slice.lef``
     - the slice's abstract, as the top reads it
     - ``make slice-views``
   * - ``rcp_top_slow.lib``, ``_typ``, ``_fast``
     - the top's timing model at SS, TT and FF, from the routed top with
       the slices' views, one corner a session
     - ``make top-views``
   * - ``rcp_slice_slow.lib``, ``_typ``, ``_fast``
     - the slice's timing model at each corner
     - ``make slice-views``
   * - ``rcp_top.v``, ``rcp_slice.v``
     - the routed netlists that sign-off judged
     - sign-off, from the final DEF
   * - ``rcp_top_SS.spef`` and the others
     - parasitics at SS, TT and FF, as sign-off extracted them
     - sign-off
   * - ``rcp_top_func_SS.sdc`` and the others
     - constraints for every level, mode and corner, with the port
       budgets' reference register named, so that no sign-off helper is
       needed; each gave the same figures when read back
     - ``make handoff-sdc``
   * - ``rcp_top_scan_chains.txt``
     - all 40 chains: clock, ports, length, polarity, first and last
       flop, and the slice chain that each of chains 0 to 31 passes
     - ``make scan-chain-list``
   * - ``rcp_top_core_chains.txt``, ``rcp_top_apb_chain.txt``,
       ``rcp_slice_chains.txt``
     - the chains as the layout flow ordered them after the clock tree, flop by flop
     - the flow's scan order
   * - ``rcp_slice_spares.txt``, ``rcp_top_spares.txt``
     - every spare cell with its place and the net on each pin, and at the
       top the revision ties with their loads and alternates
     - ``make check-spares``

The BIST register map (Japonica-RCP BIST register map) and the
integration notes go with the views.

What was run
------------

At each level:

- the sign-off command with the release bars, every check, ending in
  SIGNOFF PASS, on the slice and on the top, on a clean checkout of
  commit e8fae2a beside the lock (run record Release 1.6). Its bench and netlist
  runs include the BIST runs with a stuck bit in every macro and a bridge
  in one, the START tests of design review rows F1 and F2, and the tests
  of rows P1 to P4 and V1, on the RTL and on the synthesized and routed
  netlists. Its faults check planted the serious findings of the design
  review at the two levels, P1 to P4, F1 and F2 among them;
- the project's own checks: scan shift of every chain, the four-state
  power-up run on the RTL and on the synthesized and routed netlists, the
  invariant assertions, the SLVT share, the BIST collars, the spare cells
  and revision ties, the floorplan targets, the scan chain list, the
  resolved constraints, the endpoints that they leave without a check
  (Japonica-RCP timing budgets, section Endpoints without a check), and
  the hand-off views.

Across the levels: flat timing of both netlists with their parasitics,
setup and hold at SS and at FF in all three modes, and the sum of both
levels' IR drop on each rail.

What was not run
----------------

- DRC ran on the sampled windows of each die that the sign-off run drew.
  No further seed was run on these layouts, and the rest of each die was
  not checked.
- ASAP7 has no LVS deck. LVS traced the GDS's metal and vias to every
  cell pin, and no device was extracted.
- Scan capture was not simulated, only shift, and no ATPG was run.
- Dynamic IR drop and electromigration were not analysed.
- The scan enable tree is not timed in any mode: sign-off holds
  ``scan_en`` by case analysis, and the flow sets its paths false, so its
  delay is reported nowhere.
- Crosstalk was not analysed: the top was routed without the router's
  crosstalk repair, and no check computes coupled delay or noise.

Estimates
---------

These figures rest on inputs that are not measured, and are estimates:

- every timing figure of a path that starts or ends at a register-file
  macro, at both levels and flat, because the macro has a typical
  Liberty view only (derated by 10% at every corner);
- every power figure, because each macro is counted at the 3 mW that the
  limits give;
- every IR drop figure, for the same reason, and because the top's drop
  rests on the bumps that the specification requires of the chip
  (Japonica-RCP specification, section Chip supply).
