Release 1.4
===========

Release 1.4 is commit 492d262 (tag v1.4), the first metal revision of
release 1.3. Its layouts are those of runs slice-20 and top-21-eco-3, the
metal ECO of top-21 (run record ECO of release 1.4). On a clean checkout
of the commit, beside the lock, with an empty build folder that is a plain
directory of the checkout, one command built release 1.3 from ``rtl/``,
applied the ECO and judged all three layouts::

   make signoff SIGNOFF_FLAGS=--release

Every one of its 34 steps passed, in 126 min 31 s on 15 cores. The
sign-off command ran with the release bars on the slice, on release 1.3's
top and on the ECO's top: nothing was open or pending, the lock check
found the locked limits, testbench, models and case data equal to the
project's copies, the faults check planted the 15 serious findings of the
design review at the two levels of release 1.3 and the top's five and F1
again at the ECO, and each failed its check, the levels check found the
slice's own passing run on the same GDS and RTL, and the record check
found every main figure within its bar of the committed figures of
slice-20, top-21 and top-21-eco-3. The final DEFs are byte for byte those
of the development build that the README's figures come from (sha256
aea066e6aa17 for the slice, 36957cfb0922 for release 1.3's top and
ef2bd91b5bc6 for the ECO's). The run left the checkout as it found it.

What changed since 1.3
----------------------

- A write of 1 to ``BIST_CTRL.START`` is taken whatever the APB side's
  polled copy of the busy flag says (design review, row F1), by one pin
  of the accept gate moved onto the tie-low of spare group ``spare_6_4``.
- ``ID`` reads 0x52435002: revision bits 0 and 1 moved to their
  alternate ties.
- The masks M1, V1, M2, V2 and M3 of the top are re-cut; M4 to M9, V3 to
  V8, every cell and the slice are release 1.3's.
- The register map, the interface and control notes and the timing
  budgets note follow the RTL (rows M1 and M2). Row F2, a second START in
  a core reset, is open, with a failing test.
- ``rtl/`` and ``tb/`` stay release 1.3's; ``eco/`` holds the patches,
  the fault of F1 and the list of used spares.

Before and after
----------------

Release 1.3 is top-21; release 1.4 is top-21-eco-3, both as this run
judged them. The slice is slice-20 in both.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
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
     - 40 shift as listed; one gate on every macro input
     - the same
   * - throughput, latency, BIST cycles
     - 8.00 and 1.00 a cycle, 9 cycles, 2,577 cycles
     - the same
   * - power in the workload, top with its slices
     - 223.54 mW
     - 223.54 mW
   * - placed cells, top
     - 26,497
     - 26,497
   * - ``ID``
     - 0x52435001
     - 0x52435002
   * - START just after ``mbist_done`` or early in a core reset
     - dropped
     - starts a run

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``place-slice``, ``final-slice``, ``slice-views``
     - slice to GDS and its views
     - 1 min 54 s
   * - ``place-top``, ``cts-top``, ``grt-top``, ``route-top``, ``finish-top``, ``top-views``
     - release 1.3's top to GDS and its views (DEF 36957cfb0922)
     - 3 min 40 s
   * - ``eco-synth``, ``eco-top``, ``eco-views``
     - the patched RTL's synthesis, the metal ECO (DEF ef2bd91b5bc6) and its views
     - 43 s
   * - ``signoff-slice``
     - SIGNOFF PASS, release, 30 passed
     - 17 min 9 s
   * - ``signoff-top``
     - SIGNOFF PASS, release, 31 passed (release 1.3 rebuilt)
     - 17 min 30 s
   * - ``signoff-top-eco``
     - SIGNOFF PASS, release, 32 passed (frozen 19 items, goals, faults 6 of 6, record 22 of 22)
     - 18 min 14 s
   * - ``check-scan-slice``, ``check-scan-top``
     - 8 and 40 chains shift as listed, the top's on the ECO's netlist
     - 6 s
   * - ``check-four-state``, ``check-invariants``
     - pass on the patched copy, ID 0x52435002
     - 9 s
   * - ``check-slvt``, ``check-collar``, ``check-spares``
     - slice 1.49%, top 7.80%; one gate on every input of all 20 macros; 23 and 41 groups, the used spare and both alternates as listed, ID 0x52435002 from the ties
     - 17 s
   * - ``targets-slice``, ``targets-top``
     - utilization 54.5%, channels 11.6 um, notch clear
     - 4 s
   * - ``flat-timing``
     - 12 results met, worst setup +9.6 ps, worst hold +8.7 ps (FF) and +25.9 ps (SS)
     - 14 min 16 s
   * - ``check-ir-split``, ``scan-chain-list``
     - 1.58% (VDD) and 1.86% (VSS) against 3%; 40 chains
     - 4 s
   * - ``handoff-sdc``, ``unchecked-endpoints``
     - 18 resolved SDCs; every endpoint without a check in a class
     - 31 min 29 s
   * - ``handoff``, ``check-handoff``
     - every view present and read back, the top's model within 21.3 ps
     - 19 s
   * - ``cell-growth``, ``worst-paths``
     - 28,861 and 26,497 placed cells; worst paths in the build folder
     - 20 min 4 s
   * - ``drc-changed``
     - the 3 windows that the ECO changed all in the ECO run's DRC sample
     - 33 s

Sign-off, ``rcp_top_eco``
-------------------------

.. code-block:: text

   signoff 1.6d: rcp_top_eco (block, asap7); logs in build/signoff/rcp_top_eco
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 29 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  crossings    7 of 7 items passed, 100 s
   PASS  design       14 of 14 items passed, 113 s
   PASS  macros       11 of 11 items passed, 118 s
   PASS  frozen       19 of 19 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 135 s
   PASS  parasitics   3 of 3 items passed, 140 s
   PASS  electrical   19 of 19 items passed, 141 s
   PASS  slack        63 of 63 items passed, 145 s
   PASS  corners      14 of 14 items passed, 145 s
   PASS  coverage     3 of 3 items passed, 150 s
   PASS  bench        16 of 16 items passed, 152 s
   PASS  rtl          6 of 6 items passed, 155 s
   PASS  gatesim      24 of 24 items passed, 330 s
   PASS  routing      6 of 6 items passed, 362 s
   PASS  power        4 of 4 items passed, 436 s
   PASS  lvs          7 of 7 items passed, 448 s
   PASS  ir           2 of 2 items passed, 552 s
   PASS  exceptions   3 of 3 items passed, 738 s
   PASS  clocks       24 of 24 items passed, 738 s
   PASS  constrained  26 of 26 items passed, 738 s
   PASS  sdc          30 of 30 items passed, 740 s
   PASS  mutants      2 of 2 items passed, 852 s
   PASS  drc          3 of 3 items passed, 995 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       6 of 6 items passed, 94 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS rcp_top_eco: 32 passed; not applicable: antenna, rebuilt

What was not checked
--------------------

- DRC of each die rests on the sampled windows (run record DRC
  coverage); at the ECO every changed window was among them.
- ASAP7 has no LVS deck; LVS traced metal to the cells' pins.
- Row F2 is open, and ``+test=restart_in_core_reset`` fails.
- Scan capture was not simulated and no ATPG was run.
