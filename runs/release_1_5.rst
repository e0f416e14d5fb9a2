Release 1.5
===========

Release 1.5 is commit fa89075 (tag v1.5), the second metal revision of
release 1.3, built on the first, release 1.4. Its layouts are those of
runs slice-20 and top-21-eco15-5, the metal ECO of top-21-eco-3 (run
record ECO of release 1.5). On a clean checkout of the commit, beside the
lock, with an empty build folder that is a plain directory of the
checkout, one command built release 1.3 from ``rtl/``, applied the ECO of
release 1.4 and checked its DEF's hash, applied the ECO of release 1.5,
and judged the slice and release 1.5's top::

   make signoff SIGNOFF_FLAGS=--release

Every one of its 35 steps passed, in 133 min 13 s on 15 cores. The sign-off
command ran with the release bars on the slice and on release 1.5's top:
nothing was open or pending, the lock check found the locked limits,
testbench, models and case data equal to the project's copies, the
faults check planted the 15 serious findings of the design review at the
two levels of the slice's run and, at the top, R1, R2, R7, S4, S5, F1 and
F2 in release 1.5's patched copy, and each failed its check, the levels
check found the slice's own passing run on the same GDS and RTL, and the
record check found every main figure within its bar of the committed
figures of slice-20 and top-21-eco15-5. The final DEFs are byte for byte
those of the development build that the README's figures come from
(sha256 aea066e6aa17 for the slice, 36957cfb0922 for release 1.3's top,
ef2bd91b5bc6 for release 1.4's and 222cefd29b17 for release 1.5's). The
run left the checkout as it found it.

A first release run, of commit 2c487c7, passed every one of its 34 steps
but the last, ``drc-changed``, in 105 min: the sign-off run's own DRC
sample held three of the four windows that the ECO changed, and not
column 19 of row 14. Sign-off's drc check alone at seeds 1 and 2 drew all
four and passed (run record DRC coverage, section Release 1.5), and
commit fa89075 added that run at seed 1 as the step
``drc-seeds-changed``. Nothing else changed between the two commits.

What changed since 1.4
----------------------

- A write of 1 to ``BIST_CTRL.START`` that meets a start handshake still
  in progress is held as a pending start and passed on when the
  handshake is idle, so a core reset between two STARTs no longer loses
  the second (design review, row F2, closed). Release 1.4's software
  rule of no second START within 200 ns does not apply to release 1.5.
- ``ID`` reads 0x52435003: revision bit 0 is back on its own tie.
- The pending bit is the spare ``SDFHx1`` of group ``spare_6_4``, one
  more sink of ``clknet_leaf_9_pclk`` and stage 110 of the APB chain
  (126 flops), with six spare gates of the group for its logic.
- The masks M1, V1, M2, V2, M3, V3 and M4 of the top are re-cut against
  release 1.4; M5 to M9, V4 to V8, every cell and the slice are release
  1.4's.
- The interface note, the BIST register map, the control note, the
  design review (rows F2 and M3 to M6) and the verification plan follow
  the RTL. ``rtl/`` and ``tb/`` stay release 1.3's; ``eco/`` holds the
  patches of both revisions, the faults F1 and F2 and the lists of used
  spares.

Before and after
----------------

Release 1.4 is top-21-eco-3 as its release run judged it; release 1.5
is top-21-eco15-5 as this run judged it. The slice is slice-20 in both.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - setup at SS, func / bist / shift at the top; flat
     - +9.6 / +54.7 / +4,906 ps; +9.6 ps
     - the same
   * - hold at FF and at SS at the top; flat
     - +9.3 and +25.9 ps; +8.7 and +25.9 ps
     - the same
   * - port budgets and port skew
     - met; 18.6 ps at the top
     - the same
   * - static IR drop, top; sum with the slice, VDD and VSS
     - 1.39%; 1.58% and 1.86%
     - the same
   * - SLVT share of the top
     - 7.8%
     - the same
   * - scan chains, collar
     - 40 shift as listed, the APB chain 125 flops; one gate on every
       macro input
     - 40 shift as listed, the APB chain 126 flops; the same collar
   * - throughput, latency, BIST cycles
     - 8.00 and 1.00 a cycle, 9 cycles, 2,577 cycles
     - the same
   * - power in the workload, top with its slices
     - 223.54 mW
     - 223.54 mW
   * - placed cells, top; registers
     - 26,497; 6,617
     - 26,497; 6,618
   * - wire length and vias, top
     - 445,967 um, 376,194
     - 446,040 um, 376,271
   * - ``ID``
     - 0x52435002
     - 0x52435003
   * - a second START during the handshake, with a core reset between
     - dropped, no run
     - held, a run with ``DONE`` and 2,577 cycles

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``place-slice``, ``final-slice``, ``slice-views``
     - slice to GDS and its views (DEF aea066e6aa17)
     - 2 min 8 s
   * - ``place-top``, ``cts-top``, ``grt-top``, ``route-top``, ``finish-top``, ``top-views``
     - release 1.3's top to GDS and its views (DEF 36957cfb0922)
     - 4 min 22 s
   * - ``eco-top``
     - release 1.4's synthesis and metal ECO (DEF ef2bd91b5bc6)
     - 16 s
   * - ``eco15-synth``, ``eco15-top``, ``eco15-views``
     - the synthesis of release 1.5's patched RTL, the hash of release 1.4's DEF checked, the
       metal ECO (DEF 222cefd29b17) and its views
     - 37 s
   * - ``signoff-slice``
     - SIGNOFF PASS, release, 30 passed
     - 23 min 15 s
   * - ``signoff-top-eco15``
     - SIGNOFF PASS, release, 32 passed (frozen 18 items, goals 10, faults 7 of 7, record 22 of 22)
     - 27 min 1 s
   * - ``check-scan-slice``, ``check-scan-top``
     - 8 and 40 chains shift as listed, the top's on the ECO's routed netlist, chain 39 with 126
       flops
     - 6 s
   * - ``check-four-state``, ``check-invariants``
     - pass on release 1.5's patched copy and on its synthesized and routed netlists, ID
       0x52435003
     - 9 s
   * - ``check-slvt``, ``check-collar``, ``check-spares``
     - slice 1.49%, top 7.80%; one gate on every input of all 20 macros; 23 and 41 groups, the
       eight used spares as listed, the flop on a clock-tree leaf, ID 0x52435003 from the ties
     - 16 s
   * - ``targets-slice``, ``targets-top``
     - 13 of 13 each: utilization, channels 11.6 um, notch clear
     - 5 s
   * - ``flat-timing``
     - 12 results met, worst setup +9.6 ps, worst hold +8.7 ps (FF) and +25.9 ps (SS)
     - 13 min 11 s
   * - ``check-ir-split``, ``scan-chain-list``
     - 1.579% (VDD) and 1.859% (VSS) against 3%; 40 chains
     - 3 s
   * - ``handoff-sdc``, ``unchecked-endpoints``
     - 18 resolved SDCs; every endpoint without a check in a class
     - 24 min 51 s
   * - ``handoff``, ``check-handoff``
     - every view present and read back, the top's model within 22.5 ps, the top's LEF release
       1.3's (cdb4cbb85b96)
     - 12 s
   * - ``cell-growth``, ``worst-paths``
     - 28,861 and 26,497 placed cells; the worst paths, from which the run record Worst paths
       was regenerated
     - 16 min 40 s
   * - ``drc-seeds-changed``
     - sign-off's drc check of the top alone at seed 1: passed, 3 of 3 items
     - 18 min 56 s
   * - ``drc-changed``
     - the 4 windows that the ECO changed all among the 243 that sign-off's run and seed 1
       checked
     - 1 min 5 s

Sign-off, ``rcp_top_eco15``
---------------------------

.. code-block:: text

   signoff 1.6d: rcp_top_eco15 (block, asap7); logs in build/signoff/rcp_top_eco15
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 27 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  crossings    7 of 7 items passed, 94 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  macros       11 of 11 items passed, 114 s
   PASS  frozen       18 of 18 items passed, 129 s
   PASS  electrical   19 of 19 items passed, 137 s
   PASS  parasitics   3 of 3 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  rtl          6 of 6 items passed, 145 s
   PASS  corners      14 of 14 items passed, 145 s
   PASS  slack        63 of 63 items passed, 148 s
   PASS  bench        16 of 16 items passed, 222 s
   PASS  coverage     3 of 3 items passed, 294 s
   PASS  power        4 of 4 items passed, 442 s
   PASS  lvs          7 of 7 items passed, 489 s
   PASS  gatesim      24 of 24 items passed, 510 s
   PASS  routing      6 of 6 items passed, 599 s
   PASS  ir           2 of 2 items passed, 600 s
   PASS  clocks       24 of 24 items passed, 789 s
   PASS  exceptions   3 of 3 items passed, 789 s
   PASS  constrained  26 of 26 items passed, 789 s
   PASS  sdc          30 of 30 items passed, 790 s
   PASS  drc          3 of 3 items passed, 1122 s
   PASS  mutants      2 of 2 items passed, 1363 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       7 of 7 items passed, 253 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS rcp_top_eco15: 32 passed; not applicable: antenna, rebuilt

What was not checked
--------------------

- DRC of each die rests on the sampled windows (run record DRC
  coverage); at the ECO every changed window was among them.
- ASAP7 has no LVS deck; LVS traced metal to the cells' pins.
- Release 1.3's and release 1.4's tops were rebuilt and their DEF hashes
  checked, but not signed off again.
- Scan capture was not simulated and no ATPG was run.
