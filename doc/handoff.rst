Japonica-RCP hand-off
=====================

Release 1.5 of Japonica-RCP, commit fa89075 (tag v1.5), is the second
metal revision of release 1.3
(commit 9dc41e2, tag v1.3), the base that goes to tape-out, and is built
on the first, release 1.4 (commit 492d262, tag v1.4). ``make signoff``
builds both levels of release 1.3 from ``rtl/`` to GDS, applies the metal
ECO of release 1.4 to the routed top and checks its DEF's hash, applies
the metal ECO of release 1.5 to that, signs off the slice and release
1.5's top, and checks them, and ``make handoff`` then collects the views
below in ``build/handoff``. The layouts are those of runs slice-20 and
top-21-eco15-5, an ECO of top-21-eco-3 (run record ECO of release 1.5).
Earlier releases build from checkouts of their own commits: release 1.4
is commit 492d262, release 1.3 commit 9dc41e2, release 1.2 commit 2b50343,
release 1.1 commit 9092a69 and release 1.0 commit 4e08332.

What changed since release 1.4
------------------------------

- A write of 1 to ``BIST_CTRL.START`` that meets a start handshake still
  in progress is held as a pending start and passed on when the handshake
  ends (design review, row F2, closed). Release 1.4 dropped it, and a
  core reset between the two STARTs then left no run. The software rule
  of release 1.4 (no second START within 200 ns) does not apply to
  release 1.5.
- ``ID`` reads 0x52435003: revision bit 0 is back on its own tie, and bit
  1 stays on its alternate.
- Only the top changed, and only in metal. The pending start uses six
  spare gates and the spare flop of group ``spare_6_4``; the flop is one
  more sink of the ``pclk`` leaf ``clknet_leaf_9_pclk`` and stage 110 of
  the APB scan chain (chain 39, now 126 flops). Every cell, fill
  included, is in its place. The slice, its views and its GDS are release
  1.3's.
- The top's netlist, parasitics, constraints, timing views, GDS and APB
  chain list were written again from the ECO. Its LEF abstract is release
  1.3's, since the outline and pins are frozen.

Masks
-----

.. list-table::
   :header-rows: 1

   * - release
     - re-cut against release 1.4
     - re-cut against release 1.3
     - kept from release 1.3
   * - 1.4
     - none
     - M1, V1, M2, V2, M3
     - M4 to M9, V3 to V8, base layers
   * - 1.5
     - M1, V1, M2, V2, M3, V3, M4
     - M1, V1, M2, V2, M3, V3, M4
     - M5 to M9, V4 to V8, base layers

Release 1.5's new wires keep to M1 to M3. M4 and V3 change only where
four of the nets routed again lose a piece of their release 1.4 wire
(ECO record of release 1.5, section The change in metal).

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
     - 27 um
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

Release 1.5 uses these spares of the top, all in group ``spare_6_4``, and
release 1.4's tie:

.. list-table::
   :header-rows: 1

   * - spare
     - use
   * - ``spare_6_4_tie``
     - drives ``_23639_/A``, ``/B`` and ``/C`` (the OR4 of the start's
       accept terms) besides its group's inputs, on ``spare_6_4_zero``
   * - ``spare_6_4_OAI22x1_ASAP7_75t_L_0``
     - ``start_take`` = (mode and START written) or pending
   * - ``spare_6_4_NAND2x1_ASAP7_75t_L_0``
     - ``start_take`` with the APB reset
   * - ``spare_6_4_AOI21x1_ASAP7_75t_L_0``
     - the pending bit's next state
   * - ``spare_6_4_SDFHx1_ASAP7_75t_L_0``
     - the pending bit (QN), clocked from ``clknet_leaf_9_pclk``, on chain
       39 between ``u_ctrl.u_cfg_cdc.bundle[13]`` and
       ``u_ctrl.u_status_cdc.copy_done``, scan enable ``net4678``
   * - ``spare_6_4_INVx2_ASAP7_75t_L_0``
     - the pending bit, true polarity
   * - ``spare_6_4_NOR2x1_ASAP7_75t_L_0``
     - BUSY's idle term
   * - ``spare_6_4_AOI22x1_ASAP7_75t_L_0``
     - the mask of DONE and FAIL

Left unused: 444 of the top's 451 spare cells (40 flops and 404 gates,
with group ``spare_6_4``'s second inverter, ``OA21x2``, ``AO22x1`` and
``BUFx4`` on their tie), and all 253 in each slice. ``eco/spares_used_1_5.txt``
lists what the ECOs use, and ``make check-spares`` holds the layout to it.

Revision ties
-------------

``ID.REVISION`` reads 0x03. The ties stand under
``u_ctrl.u_apb.u_revision``, and their load pins are those of run
top-21-eco15-5, the release's routed netlist. To change a bit, an ECO moves
the load pins that its tie drives onto the output of its alternate tie,
and changes ``ID_REVISION`` in ``rcp_ctrl_apb`` to match (Japonica-RCP
control, section Revision field). Release 1.4 did so for bits 0 and 1,
whose nets kept their names and loads and took the alternates as drivers.
Release 1.5 gave bit 0 back to its own tie and left ``revision_alt_0``
open again. ``make check-spares`` lists every bit's driver, loads and
alternate.

.. list-table::
   :header-rows: 1

   * - bit
     - tie
     - load pins
     - alternate (distance)
   * - 0
     - ``g_bit[0]`` (TIEHIx1), again since release 1.5
     - ``_23283_/A3``, ``_23283_/A2``
     - ``revision_alt_0`` (TIELOx1, 1.03 um)
   * - 1
     - ``revision_alt_1`` (TIEHIx1), since release 1.4
     - ``_23319_/A3``, ``_23319_/A2``
     - ``g_bit[1]`` (TIELOx1, 0.81 um)
   * - 2
     - ``g_bit[2]`` (TIELOx1)
     - ``_23324_/C2``
     - ``revision_alt_2`` (0.54 um)
   * - 3
     - ``g_bit[3]`` (TIELOx1)
     - ``_23332_/B3``, ``_23332_/B2``
     - ``revision_alt_3`` (0.81 um)
   * - 4
     - ``g_bit[4]`` (TIELOx1)
     - ``_23338_/C2``
     - ``revision_alt_4`` (0.54 um)
   * - 5
     - ``g_bit[5]`` (TIELOx1)
     - ``_23344_/C2``
     - ``revision_alt_5`` (0.65 um)
   * - 6
     - ``g_bit[6]`` (TIELOx1)
     - ``_23350_/C2``
     - ``revision_alt_6`` (0.49 um)
   * - 7
     - ``g_bit[7]`` (TIELOx1)
     - ``_23356_/B3``, ``_23356_/B2``
     - ``revision_alt_7`` (1.03 um)

Frozen keys for a metal ECO
---------------------------

The ECO of release 1.5 signs off with this ``[frozen]`` table, and a
later metal ECO on this base keeps at least the same keys:

.. code-block:: toml

   [frozen]
   start = "build/rcp_top/results/asap7/rcp_top/eco/6_final.def"
   keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
   except = ["spare_6_4_SDFHx1_ASAP7_75t_L_0"]
   layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]

``placement`` and ``base_layers`` hold every cell, fill included, in its
place, so only metal and vias change. ``layers`` holds the masks that the
ECO does not re-cut. ``clock_tree`` holds the tree's cells, places and
sinks; the spare flop that the ECO clocks adds a sink to a leaf, so it is
listed under ``except`` with that reason. ``logic`` and ``netlist`` are
not kept, because the ECO changes the function. Sign-off counts a cell by
its connections: a tie that gains its first load counts as added and one
left open as removed, while a spare whose inputs move off its group's tie
counts as rewired. Release 1.5's goals allow one added (bit 0's own tie)
and one removed (``revision_alt_0``), no cell resized or moved, and 19
nets routed again. Release 1.4's table had ``start`` at top-21's DEF and
``layers`` from M4 and V3 up.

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
     - the flow's GDS step, from the ECO's final DEF
   * - ``rcp_slice.gds``
     - the slice
     - the same
   * - ``rcp_top.lef``, ``rcp_top_overlap.lef``
     - the top's abstract: the L on the OVERLAP layer, pins as placed,
       M1 to M8 obstructed, the M9 straps as supply pins; the second file
       defines the OVERLAP layer, which ASAP7's technology LEF leaves out
     - ``make top-views``, from top-21; ``make eco15-views`` copies it
       unchanged
   * - ``rcp_slice.lef``
     - the slice's abstract, as the top reads it
     - ``make slice-views``
   * - ``rcp_top_slow.lib``, ``_typ``, ``_fast``
     - the top's timing model at SS, TT and FF, from the ECO's routed top
       with the slices' views, one corner a session
     - ``make eco15-views``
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
  SIGNOFF PASS, on the slice and on release 1.5's top. Its bench and
  netlist runs include the BIST runs with a stuck bit in every macro and a
  bridge in one, and the START tests of design review rows F1 and F2
  swept against the poll round in steps of 1 ns, on the RTL and on the
  synthesized and routed netlists from random and all-ones starts. Its
  faults check planted all 15 serious findings of the design review at
  the two levels, and at the top its five with F1 and F2 again;
- the project's own checks: scan shift of every chain, the four-state
  power-up run on the RTL and on the synthesized and routed netlists, the
  invariant assertions, the SLVT share, the BIST collars, the spare cells
  and revision ties, the floorplan targets, the scan chain list, the
  resolved constraints, the endpoints that they leave without a check
  (Japonica-RCP timing budgets, section Endpoints without a check), the
  DRC of the windows that the ECO changed, and the hand-off views.

Across the levels: flat timing of both netlists with their parasitics,
setup and hold at SS and at FF in all three modes, and the sum of both
levels' IR drop on each rail.

The new flop's worst paths and its clock leaf against release 1.4's come
from ``make eco15-paths``, which reads release 1.4's top in its own
sign-off folder too, so it is not a step of the release run (ECO record
of release 1.5, section Paths of the new flop).

What was not run
----------------

- DRC ran on sampled windows of each die. The run record DRC coverage
  lists the windows that the release run and the further seeds checked;
  the rest of each die was not checked.
- ASAP7 has no LVS deck. LVS traced the GDS's metal and vias to every
  cell pin, and no device was extracted.
- Scan capture was not simulated, only shift, and no ATPG was run. The
  new flop's scan path was shifted, not captured through.
- Dynamic IR drop and electromigration were not analysed.
- The scan enable tree is not timed in any mode: sign-off holds
  ``scan_en`` by case analysis, and the flow sets its paths false, so its
  delay is reported nowhere.
- Crosstalk was not analysed: the top was routed without the router's
  crosstalk repair, and no check computes coupled delay or noise.
- The ECO's DRC covers the windows that it changed, with the rest of the
  sample; the other windows are release 1.4's layout as checked then.
- Release 1.3's and release 1.4's tops are rebuilt on the way and their
  DEF hashes checked, but not signed off again in this release.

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
