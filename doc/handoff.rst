Japonica-RCP hand-off
=====================

Release 1.3 of Japonica-RCP is commit 9dc41e2 (tag v1.3), the base that goes to
tape-out. ``make signoff`` builds both levels from ``rtl/`` to GDS, signs
them off and checks them, and ``make handoff`` then collects the views
below in ``build/handoff``. The layouts are those of runs slice-20 and
top-21 (run record Release 1.3). Release 1.2 is commit 2b50343, release
1.1 commit 9092a69 and release 1.0 commit 4e08332, and each builds from a
checkout of its own commit.

What changed since release 1.2
------------------------------

- The RTL holds the fixes that release 1.2 made by ECO (design review,
  section Review of the control block's crossings), so both levels were
  synthesized, placed and routed again. The function is release 1.2's.
- Bits [7:0] of ``ID`` are the revision field. Each bit comes from a tie
  cell of its own with a tie of the other polarity beside it, so a metal
  ECO can move the field. ``ID`` still reads 0x52435001.
- Both levels carry groups of spare cells for a metal ECO.
- Every view below was written again. The outline, the pin placement
  and the constraints are release 1.2's.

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

Revision ties
-------------

``ID.REVISION`` reads 0x01. The ties stand under
``u_ctrl.u_apb.u_revision``, and their load pins are those of run top-21,
the release's routed netlist. To change a bit, an ECO moves the load pins
that its tie drives onto the output of its alternate tie, and changes
``ID_REVISION`` in ``rcp_ctrl_apb`` to match (Japonica-RCP control,
section Revision field). The ties, their loads and the alternates are
dont_touch, and ``make check-spares`` lists them.

.. list-table::
   :header-rows: 1

   * - bit
     - tie
     - load pins
     - alternate (distance)
   * - 0
     - ``g_bit[0]`` (TIEHIx1)
     - ``_23283_/A3``, ``_23283_/A2``
     - ``revision_alt_0`` (1.03 um)
   * - 1
     - ``g_bit[1]`` (TIELOx1)
     - ``_23319_/A3``, ``_23319_/A2``
     - ``revision_alt_1`` (0.81 um)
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

A metal ECO on this base signs off with a ``[frozen]`` table whose start
is the release's final DEF of the level, and keeps at least:

.. code-block:: toml

   [frozen]
   start = "build/rcp_top/results/asap7/rcp_top/base/6_final.def"
   keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

``placement`` and ``base_layers`` hold every cell, fill included, in its
place, so only metal and vias change. ``clock_tree`` holds the tree's
cells, places and sinks. A spare flop that the ECO clocks adds a sink to a leaf,
so such an ECO lists the flop under ``except``, with its reason. ``logic`` and ``netlist`` are not kept,
because the ECO changes the function.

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
  SIGNOFF PASS. Its bench and netlist runs include the BIST runs with a
  stuck bit in every macro and a bridge in one, on the RTL and on the
  synthesized and routed netlists from random and all-ones starts, and
  its faults check planted all 15 serious findings of the design review;
- the project's own checks: scan shift of every chain, the four-state
  power-up run, the invariant assertions, the SLVT share, the BIST
  collars, the spare cells and revision ties, the floorplan targets, the
  scan chain list, the resolved constraints, the endpoints that they
  leave without a check (Japonica-RCP timing budgets, section Endpoints
  without a check) and the hand-off views.

Across the levels: flat timing of both netlists with their parasitics,
setup and hold at SS and at FF in all three modes, and the sum of both
levels' IR drop on each rail.

What was not run
----------------

- DRC ran on sampled windows of each die. The run record DRC coverage
  lists the windows that the release run and the further seeds checked;
  the rest of each die was not checked.
- ASAP7 has no LVS deck. LVS traced the GDS's metal and vias to every
  cell pin, and no device was extracted.
- Scan capture was not simulated, only shift, and no ATPG was run.
- Dynamic IR drop and electromigration were not analysed.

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
