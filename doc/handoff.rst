Japonica-RCP hand-off
=====================

Release 1.2 of Japonica-RCP is commit 2b50343, release 1.1 with an ECO
of the control block's crossings on its routed top. ``make signoff`` builds both levels
of release 1.1 to GDS, applies the ECO to the routed top, signs off the
slice and the ECO's top and checks them, and ``make handoff`` then
collects the views below in ``build/handoff``. The layouts are those of
runs slice-19 and top-eco-4 (run record ECO of release 1.2). Release 1.1
is commit 9092a69 and release 1.0 commit 4e08332.

What the ECO changed
--------------------

The ECO added two gates at the top, each in the place of a decap cell
beside the control block, and rewired twelve nets. No cell moved, and
ports, pins, pin order, outline and the clock tree are those of release
1.1. The slice did not change.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.2
   * - ``rcp_top.gds``, ``rcp_top.v``, ``rcp_top_*.spef``
     - written again from the ECO's database
   * - ``rcp_top_slow.lib``, ``_typ``, ``_fast``
     - written again from the ECO's database (``make eco-views``). The
       APB inputs' setup arcs grew by up to 106 ps at SS (``paddr``, to
       about 400 ps of the 10 ns ``pclk`` period), because the address
       decode now also holds the configuration transfer; the hold arc of
       ``mbist_mode`` by 13 ps, its synchronizer's first stage now taking
       it through a NOR2 with both inputs joined; ``pclk``'s minimum
       period by 37 ps; the other arcs by under 4 ps
   * - ``rcp_top_*.sdc``
     - resolved again on the ECO's sign-off folder; the constraints did
       not change
   * - ``rcp_top.lef``, ``rcp_top_overlap.lef``
     - release 1.1's, since pins and outline are frozen
   * - scan chain files
     - release 1.1's chains, traced again in the ECO's layout
   * - every view of the slice
     - release 1.1's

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
     - ``make eco-views``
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
  collars, the floorplan targets, the scan chain list, the resolved
  constraints and the hand-off views.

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
