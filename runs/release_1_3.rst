Release 1.3
===========

Release 1.3 is commit 9dc41e2 (tag v1.3), the base for tape-out. Its
layouts are those of runs slice-20 and top-21. On a clean checkout of the
commit, beside the lock, with an empty build folder that is a plain
directory of the checkout, one command built both levels from ``rtl/`` and
judged them::

   make signoff SIGNOFF_FLAGS=--release

Every one of its 29 steps passed, in 113 min 4 s on 15 cores, with the
DRC seeds running beside it. The sign-off command ran with the release
bars at both levels: nothing was open or pending, the lock check found
the locked limits, testbench, models and case data equal to the
project's copies, the faults check planted all 15 serious findings of the
design review (10 at the slice, 5 at the top, R7 rebased onto the folded
sources) and each failed its check, the levels check found the slice's
own passing run on the same GDS and RTL, and the record check found every
main figure equal to the committed figures of slice-20 and top-21. The
final DEFs of both levels are byte for byte those of the development
build that the README's figures come from (sha256 aea066e6aa17 for the
slice, 36957cfb0922 for the top). The run left the checkout as it found
it.

What changed since 1.2
----------------------

- The ECO of release 1.2 is in the RTL and the testbench (design review,
  rows C1 to C3), and the testbench equals the locked copy again. ``eco/``
  and the ECO's targets left the tree; release 1.2 builds from its own
  checkout.
- ``ID[7:0]`` is a revision field, each bit from a kept tie cell of its
  own with a tie of the other polarity beside it (control note, section
  Revision field). ``ID`` still reads 0x52435001.
- Both levels carry spare cells, inserted after global placement, with
  their inputs and the flop's clock pin tied low (floorplan note, section
  Spare cells). ``make check-spares`` lists and checks them.
- ``make unchecked-endpoints`` sorts the endpoints that the hand-off SDCs
  leave without a check (timing budgets note, section Endpoints without a
  check).
- The top and slice notes give the lanes' credits as the RTL has them
  (design review, row D1).

Before and after
----------------

Release 1.2 is run slice-19 with the ECO's top, top-eco-4; release 1.3 is
slice-20 and top-21. Slack is sign-off's, flat is ``make flat-timing``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup at SS, func: slice, top, flat
     - +83.3, +27.4, +27.5 ps
     - +85.2, +9.6, +9.6 ps
   * - setup at SS, bist and shift at the top
     - +80.1 ps, +4,902 ps
     - +54.7 ps, +5,300 ps
   * - hold at FF: slice, top, flat
     - +10.3, +6.7, +6.7 ps
     - +8.7, +9.3, +8.7 ps
   * - hold at SS: slice, top, flat
     - +20.3, +22.8, +22.8 ps
     - +19.6, +25.9, +25.9 ps
   * - port budgets and port skew
     - met; port skew 14.8 and 20.3 ps
     - met; port skew 20.5 and 18.6 ps
   * - clock latency at SS, skew, slew: slice; top
     - 213 ps, 26.2 ps, 25.0 ps; 379 ps, 40.8 ps, 30.3 ps
     - 243 ps, 34.8 ps, 23.9 ps; 405 ps, 37.4 ps, 29.3 ps
   * - static IR drop: slice, top, sum VDD and VSS
     - 0.47%, 1.39%, 1.57% and 1.86%
     - 0.47%, 1.39%, 1.58% and 1.86%
   * - SLVT share: slice, top
     - 1.5%, 9.5%
     - 1.5%, 7.8%
   * - scan chains
     - 40, at most 927 flops
     - 40, at most 927 flops, no spare flop on any
   * - BIST collar
     - one gate on every input pin of all 20 macros
     - the same
   * - throughput, latency, BIST cycles
     - 8.00 responses and 1.00 flit a cycle, 9 cycles, 2,577 cycles
     - the same
   * - die area: slice, top bounding box
     - 10,840 um2, 92,664 um2
     - the same
   * - power in the workload: slice, top with its slices
     - 43.12 mW, 223.12 mW
     - 43.12 mW, 223.54 mW
   * - slice utilization, placed and routed
     - 54.2%, 55.2%
     - 54.5%, 55.7%
   * - cells after synthesis: slice, top
     - 26,221, 19,565 (the ECO's synthesis)
     - 26,221, 19,635
   * - placed cells: slice, top, block
     - 28,434, 26,147, 139,883
     - 28,861, 26,497, 141,941
   * - spare groups and cells with ties: slice, top
     - none
     - 23 and 276, 41 and 492 (and 8 revision ties)

Placed cells by cause, each level:

.. list-table::
   :header-rows: 1

   * - cells
     - slice-19
     - slice-20
     - top-20 (1.2 adds 2)
     - top-21
   * - synthesized cells kept
     - 25,896
     - 25,882
     - 19,414
     - 19,606
   * - spare cells and their ties
     - 0
     - 276
     - 0
     - 500
   * - tie cells
     - 256
     - 256
     - 270
     - 278
   * - clock tree
     - 458
     - 451
     - 489
     - 469
   * - port buffers
     - 311
     - 311
     - 638
     - 599
   * - hold repair
     - 232
     - 295
     - 1,389
     - 1,173
   * - setup and design-rule repair
     - 1,281
     - 1,390
     - 3,945
     - 3,872
   * - placed
     - 28,434
     - 28,861
     - 26,145
     - 26,497

Where the spares went
---------------------

The groups stand at the row points nearest the mean place of the logic
around each centre of a checkerboard, so they sit among the cells they
serve, and legalization moved those cells aside to make room. In the
slice that cost 172 repair cells (hold +63, setup and design rules +109),
and the clock tree's mean arrival at the port registers rose from 213 to
243 ps; a trial slice without spares, built from the same sources,
reproduced slice-19 exactly (43.12 mW, +83.3 ps, +10.3 ps). At the top,
repair fell by 289 cells, the top's tree having balanced to the slice's
later clock. The top's setup slack fell from +27.4 to +9.6 ps on the
packer's lane-queue paths, whose launch and capture clocks lie on
different gated branches; on the same slice views, a trial top without
spares read +24.3 ps at the clock tree and -0.7 ps at global route, and
one with spares -0.3 and -6.3 ps, so the tree's spread from run to run
is as large as the spares' effect, and we could not tie the loss to them.

Trials
------

Each trial ran from the same sources to the stage named, on 8 threads
unless stated. Power and slack are sign-off's where given.

.. list-table::
   :header-rows: 1

   * - trial
     - spares
     - result
   * - slice, pitch 20 x 17 um, full grid
     - 32 groups, flops' clock pins left open by a script fault
     - sign-off structure failed: 32 undriven clock pins
   * - slice, checkerboard of 15 um, flops on the clock for the tree
     - 35 groups, 1.1%, within 18.5 um
     - 43.26 mW
   * - slice, the same, flops hung on the nearest register's leaf
     - 35 groups
     - 43.18 mW
   * - slice, the same, flops' clock tied
     - 35 groups
     - 43.23 mW, over release 1.0's 43.2 mW
   * - slice, no spares
     - none
     - 43.12 mW, +83.3 ps setup, +10.3 ps hold, as slice-19
   * - slice, checkerboard of 18 um, flops' clock tied (slice-20)
     - 23 groups, 0.7%, within 26.9 um
     - 43.12 mW, +85.2 ps setup, +8.7 ps hold
   * - top, full grid of 28 um, placed
     - 63 groups, 2.0%, within 27.8 um
     - not kept for its area
   * - top, grid cells with logic at 36 um, placed
     - 42 groups, 1.4%, within 36.1 um
     - not kept for its reach
   * - top, checkerboard of 30 um, flops hung on the leaves, routed
     - 39 groups, 1.2%, within 35.0 um
     - sign-off clock slew 105 ps at a spare flop, over 60 ps
   * - top, the same, flops on the clock for the tree, routed
     - 39 groups
     - +30.6 ps setup, +7.9 ps hold, top's own power 50.79 mW
   * - top, checkerboard of 30 um, flops' clock tied (top-21)
     - 41 groups, 1.3%, within 34.4 um
     - +9.6 ps setup, +9.3 ps hold, 223.54 mW with its slices

The trial of the top with flops on the clock was built on the slice views
of the 15-um slice, so its slack does not compare with top-21's. We did
not try the top again with flops on the clock over slice-20's views.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``place-slice``, ``final-slice``, ``slice-views``
     - slice to GDS and its views
     - 2 min 1 s
   * - ``place-top`` to ``top-views``
     - top to GDS and its views
     - 4 min 29 s
   * - ``signoff-slice``
     - SIGNOFF PASS, release, 30 passed
     - 20 min 0 s
   * - ``signoff-top``
     - SIGNOFF PASS, release, 31 passed
     - 22 min 57 s
   * - ``check-scan-slice``, ``check-scan-top``
     - 8 and 40 chains shift as listed
     - 5 s
   * - ``check-four-state``, ``check-invariants``
     - pass
     - 9 s
   * - ``check-slvt``, ``check-collar``, ``check-spares``
     - slice 1.49%, top 7.80%; one gate on every input pin of all 20
       macros; 23 and 41 spare groups, every cell within 26.9 and 34.4 um,
       the 8 revision ties each on its own net beside an alternate
     - 19 s
   * - ``targets-slice``, ``targets-top``
     - utilization 54.5%, channels 11.6 um, notch clear
     - 4 s
   * - ``flat-timing``
     - 12 results met, worst setup +9.6 ps, worst hold +8.7 ps (FF) and +25.9 ps (SS)
     - 13 min 38 s
   * - ``check-ir-split``, ``scan-chain-list``
     - 1.58% (VDD) and 1.86% (VSS) against 3%; 40 chains
     - 2 s
   * - ``handoff-sdc``, ``unchecked-endpoints``
     - 18 resolved SDCs; every endpoint without a check in a class
     - 28 min 45 s
   * - ``handoff``, ``check-handoff``
     - every view present and read back, the top's model within 22.4 ps
     - 14 s
   * - ``cell-growth``, ``worst-paths``
     - 28,861 and 26,497 placed cells; worst paths in the build folder
     - 20 min 21 s

Sign-off, ``rcp_top``
---------------------

.. code-block:: text

   signoff 1.6d: rcp_top (block, asap7); logs in build/signoff/rcp_top
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   PASS  constrained  26 of 26 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  faults       5 of 5 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS rcp_top: 31 passed; not applicable: frozen, antenna, rebuilt

The lines left out above all read PASS (size, grid, design, crossings,
macros, parasitics, electrical, corners, coverage, gatesim, routing, lvs,
exceptions, sdc, mutants, goals). The slice's run ended in ``SIGNOFF PASS
rcp_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels``,
with ``faults 10 of 10`` and ``record 21 of 21``.

DRC
---

``make drc-coverage`` counted the release run's drc samples with seeds 1
and 2 at each level: 62 of the slice's 112 windows and 290 of the 738 on
the top's L, all clean (run record DRC coverage).

Not checked
-----------

What release 1.2 left unchecked stays so: the drc windows not drawn, LVS
beyond the cells' pins, scan capture and ATPG, and dynamic IR drop. Timing,
power and IR rest on the register-file macro's typical-only Liberty, the
limits' 3 mW a macro and the bumps that the specification requires of the
chip. No metal ECO was tried on the spares or the revision ties; their
structure is checked, not their use. The spare flops are not simulated.
