Release 1.1
===========

Release 1.1 is commit 9092a69. Its layouts are those of runs slice-19 and
top-20, in which the repair cells of release 1.0 were taken back to their
causes (run record Repair at its causes). On a clean checkout of the
commit, with an empty build folder and the build folder a plain directory
of the checkout, one command rebuilt both levels and judged them::

   make signoff SIGNOFF_FLAGS=--release

Every step passed, in 95 min 27 s on 15 cores, with other runs beside it.
The sign-off command ran with the release bars at both levels: nothing
was open or pending, the lock check found the locked limits, testbench,
models and case data equal to the project's copies, the faults check
planted all 15 serious findings of the design review (10 at the slice,
R9's supply fault included, and 5 at the top) and each failed its check,
and the record check found every main figure equal to the committed
figures of slice-19 and top-20. The final DEFs of both levels are byte for
byte those of slice-19 and top-20, and the GDS files hold the same layout
(KLayout's comparison; the files differ only in their dates). The run left
the checkout as it found it.

What changed since 1.0
----------------------

- The scan chains are ordered again after the clock tree, by clock
  arrival, and the placed and the routed chain lists are kept apart.
- Hold repair may place the kit's hold delay cells, at every stage that
  repairs hold.
- The flit buffer macros and the slice's macros hang on the ungated clock
  tree at a net that arrives before the registers' mean, and the ingress
  skid buffers' clock gates one buffer earlier.
- The flow leaves the paths from ``scan_en`` to slew and load repair.
- The top repairs hold after detailed routing on extracted parasitics, and
  the hold margins are 2 ps at the top and 1 ps in the slice.
- The slice is placed at a density of 0.70, and the top's lanes are kept
  on M4 to M7.
- ``make repair-classes`` splits each level's repair cells by path class,
  and ``make worst-paths`` writes its table under ``build/`` unless a run
  record is named.

The RTL, the constraints of sign-off's modes and the locked files did not
change. Placed cells went from 150,746 to 139,881 in the block (slice
30,114 to 28,434, top 30,290 to 26,145), power from 43.21 to 43.12 mW in
the slice and from 223.99 to 223.12 mW at the top, and every target of
release 1.0 still holds.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``place-slice``, ``final-slice``, ``slice-views``
     - slice to GDS and its views
     - 1 min 41 s
   * - ``place-top``, ``cts-top``, ``grt-top``, ``route-top``, ``finish-top``, ``top-views``
     - top to GDS and its views
     - 3 min 17 s
   * - ``signoff-slice``
     - SIGNOFF PASS, release, 30 passed
     - 17 min 39 s
   * - ``signoff-top``
     - SIGNOFF PASS, release, 31 passed
     - 20 min 37 s
   * - ``check-scan-slice``, ``check-scan-top``
     - 8 and 40 chains shift as listed
     - 8 s
   * - ``check-four-state``, ``check-invariants``
     - pass
     - 12 s
   * - ``check-slvt``
     - slice 1.52%, top 9.52%
     - 1 s
   * - ``check-collar``
     - one gate on every input pin of all 20 macros
     - 9 s
   * - ``targets-slice``, ``targets-top``
     - utilization 54.2%, channels 11.6 um, notch clear
     - 5 s
   * - ``flat-timing``
     - 12 results met, worst setup +27.5 ps, worst hold +6.7 ps
     - 15 min 18 s
   * - ``check-ir-split``
     - 1.57% (VDD) and 1.86% (VSS) against 3%
     - 0 s
   * - ``scan-chain-list``, ``handoff-sdc``, ``handoff``, ``check-handoff``
     - 40 chains, 18 resolved SDCs, every view present and read back
     - 18 min 38 s
   * - ``cell-growth``, ``worst-paths``
     - 28,434 and 26,145 placed cells; worst paths written to the build folder
     - 17 min 42 s

Figures compared with the README
--------------------------------

Every figure of the README's targets table was read again from this
run's reports: the slack of every mode and corner, clock latency, skew
and slew, IR drop and its sum, SLVT share, utilization, cell counts, die
and core areas, power, the bench figures and the flat results. Each
equals the README's, which gives them for slice-19 and top-20. Of the 110
figures of the slice's sign-off report and 121 of the top's, only the
simulator's run time differs from slice-19's and top-20's.

Views
-----

``make handoff`` collected, for each level, the GDS, LEF, Liberty at SS,
TT and FF, the routed netlist, SPEF at SS, TT and FF, the resolved SDC of
every mode and corner and the scan chain lists in their order after the
clock tree, and for the top also ``rcp_top_overlap.lef`` and the list of
all 40 chains. ``make check-handoff`` read every view back. The hand-off
note (Japonica-RCP hand-off) describes them.

DRC
---

Beside the run, further drc seeds on the same layouts checked 82 of the
slice's 112 windows (seeds 1 to 8) and 293 of the 738 windows on the
top's L (seeds 1 and 2), all clean (run record DRC coverage).

Sign-off, ``rcp_slice``
-----------------------

.. code-block:: text

   signoff 1.6d: rcp_slice (block, asap7); logs in build/signoff/rcp_slice
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  crossings    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       15 of 15 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          29 of 29 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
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
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  rtl          6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      14 of 14 items passed
   PASS  slack        63 of 63 items passed
   PASS  macros       11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       24 of 24 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          30 of 30 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       5 of 5 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS rcp_top: 31 passed; not applicable: frozen, antenna, rebuilt

Not checked
-----------

What release 1.0 left unchecked stays so: the drc windows not drawn, LVS
beyond the cells' pins, scan capture and ATPG, and dynamic IR drop. Timing,
power and IR rest on the register-file macro's typical-only Liberty, the
limits' 3 mW a macro and the bumps that the specification requires of the
chip.
