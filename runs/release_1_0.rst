Release 1.0
===========

Release 1.0 is commit 4e08332. On a clean checkout of it, with an empty
build folder and the build folder a plain directory of the checkout, one
command rebuilt both levels and judged them::

   make signoff SIGNOFF_FLAGS=--release

Every step passed, in 89 min 8 s on 15 cores, with other runs beside it.
The sign-off command ran with the release bars at both levels: nothing
was open or pending, the faults check planted all 15 serious findings of
the design review (10 at the slice, R9's supply fault included, and 5 at
the top) and each failed its check, and the record check found every main
figure equal to the committed figures of runs slice-17 and top-18. The
final DEFs of both levels are byte for byte those of slice-17 and top-18,
and the GDS files hold the same layout (KLayout's comparison), so the
release layouts are these runs' layouts.

To save time, the slice's resolved SDCs, the top's at TT and the levels'
worst-path reports were built beside the run by ``make -j 6`` of the same
make targets, once the sign-off folders existed; the run's own steps then
found them up to date.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``place-slice``, ``final-slice``, ``slice-views``
     - slice to GDS and its views
     - 3 min 1 s
   * - ``place-top``, ``cts-top``, ``grt-top``, ``route-top``, ``finish-top``, ``top-views``
     - top to GDS and its views
     - 3 min 56 s
   * - ``signoff-slice``
     - SIGNOFF PASS, release, 30 passed
     - 27 min 51 s
   * - ``signoff-top``
     - SIGNOFF PASS, release, 31 passed
     - 30 min 25 s
   * - ``check-scan-slice``, ``check-scan-top``
     - 8 and 40 chains shift as listed
     - 10 s
   * - ``check-four-state``, ``check-invariants``
     - pass
     - 12 s
   * - ``check-slvt``
     - slice 1.17%, top 10.08%
     - 2 s
   * - ``check-collar``
     - one gate on every input pin of all 20 macros
     - 11 s
   * - ``targets-slice``, ``targets-top``
     - utilization 54.1%, channels 11.6 um, notch clear
     - 8 s
   * - ``flat-timing``
     - 12 results met, worst setup +48.1 ps, worst hold +1.7 ps
     - 22 min 29 s
   * - ``check-ir-split``
     - 1.61% (VDD) and 1.86% (VSS) against 3%
     - 1 s
   * - ``scan-chain-list``, ``handoff-sdc``, ``handoff``, ``check-handoff``
     - 40 chains, 18 resolved SDCs, every view present and read back
     - 21 s
   * - ``cell-growth``, ``worst-paths``
     - 30,114 and 30,290 placed cells; worst paths written
     - 20 s

Figures compared with the README
--------------------------------

Every figure of the README's targets table was read again from this
run's reports: the slack of every mode and corner, clock latency, skew
and slew, IR drop and its sum, SLVT share, utilization, cell counts, die
and core areas, the bench figures and the flat results. Each equals the
README's, which gives them for slice-17 and top-18.

Views
-----

``make handoff`` collected, for each level, the GDS, LEF, Liberty at SS,
TT and FF, the routed netlist, SPEF at SS, TT and FF, the resolved SDC of
every mode and corner and the scan chain lists, and for the top also
``rcp_top_overlap.lef`` and the list of all 40 chains. The hand-off note
(Japonica-RCP hand-off) describes them.

Sign-off, ``rcp_slice``
-----------------------

.. code-block:: text

   signoff 1.6d: rcp_slice (block, asap7); logs in build/signoff/rcp_slice
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  crossings    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  rtl          6 of 6 items passed
   PASS  corners      14 of 14 items passed
   PASS  slack        54 of 54 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       15 of 15 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          29 of 29 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   PASS  faults       10 of 10 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS rcp_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Sign-off, ``rcp_top``
---------------------

.. code-block:: text

   signoff 1.6d: rcp_top (block, asap7); logs in build/signoff/rcp_top
   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  bench        16 of 16 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          30 of 30 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       5 of 5 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS rcp_top: 31 passed; not applicable: frozen, antenna, rebuilt

Not covered
-----------

- DRC ran on sampled windows: 81 of the slice's 112 and 293 of the top's
  738 on the die, with the further seeds (run record DRC coverage).
- LVS traced metal to cell pins only, because ASAP7 has no LVS deck.
- Scan capture was not simulated, and no ATPG was run.
- Timing, power and IR rest on the register-file macro's typical-only
  Liberty, the limits' 3 mW a macro and the bumps that the specification
  requires of the chip.
