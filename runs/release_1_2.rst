Release 1.2
===========

Release 1.2 is commit 2b50343: release 1.1 with the ECO of the control
block's crossings on its routed top (run record ECO of release 1.2). On a
clean checkout of the commit, beside the lock, with an empty build folder
that is a plain directory of the checkout, one command built release
1.1's levels, applied the ECO and judged the result::

   make signoff SIGNOFF_FLAGS=--release

Every step passed, in 110 min 16 s on 15 cores. The slice and the ECO's top
passed the sign-off command with the release bars: nothing was open or
pending, the lock check found the locked limits, testbench, models and
case data equal to the project's copies, the faults check planted all 15
serious findings of the design review (10 at the slice, 5 at the top, R7
rebased onto the ECO's sources) and each failed its check, the frozen
check found ports, placement, pins, pin order, outline and clock tree
unchanged against release 1.1, and the record check found every main
figure equal to the committed figures of slice-19 and top-eco-4. The
slice's final DEF and the top's DEF before the ECO are byte for byte those
of release 1.1 (sha256 68e34160f984 and d3552dc7ade7, which ``make
eco-top`` checks), and the ECO's DEF is that of top-eco-4 (15a3cc0d6df2).
The run left the checkout as it found it.

After the run, the header of the worst paths' table was found to name
release 1.1's DEF for the top, because the ECO's sign-off run reads its
start DEF too. Commit 92328fd has the table name each level's own DEF,
which must be one that the run read, and the run record Worst paths was
written with it from this run's folders.

A first attempt of the same run, a few minutes earlier, stopped in the
slice's faults check: its ten copies of the project and build ran the
disk full (``No space left on device``). Older build folders were removed,
and the run was started again from an empty build folder.

What changed since 1.1
----------------------

- ``eco/`` holds the RTL and testbench patches of the ECO and fault R7
  rebased onto them. ``make eco-src``, ``eco-synth``, ``eco-top`` and
  ``eco-views`` build the ECO, and ``make signoff`` signs off the ECO's top
  (``signoff/rcp_top_eco.toml``) in place of release 1.1's.
- The part of the top's sign-off configuration that both tops share is in
  ``signoff/rcp_top_common.toml``.
- The own checks, flat timing, the hand-off and the picture read the ECO's
  top; the four-state and invariant checks read the patched sources and
  the ECO's synthesis; cell growth and repair classes stay on release
  1.1's top.
- ``make drc-coverage`` holds the ECO's changed windows to the drc sample
  (``make eco-changes``).
- The interface, control, verification and hand-off notes describe release
  1.2, and the design review has rows C1 to C3.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``place-slice``, ``final-slice``, ``slice-views``
     - slice to GDS and its views
     - 2 min 7 s
   * - ``place-top`` to ``top-views``
     - release 1.1's top to GDS and its views
     - 3 min 38 s
   * - ``eco-synth``, ``eco-top``, ``eco-views``
     - the patched RTL synthesized, the ECO on the routed top, its views
     - 45 s
   * - ``signoff-slice``
     - SIGNOFF PASS, release, 30 passed
     - 21 min 1 s
   * - ``signoff-top-eco``
     - SIGNOFF PASS, release, 32 passed
     - 21 min 21 s
   * - ``check-scan-slice``, ``check-scan-top``
     - 8 and 40 chains shift as listed
     - 7 s
   * - ``check-four-state``, ``check-invariants``
     - pass, on the patched sources and the ECO's synthesis
     - 12 s
   * - ``check-slvt``
     - slice 1.52%, top 9.52%
     - 1 s
   * - ``check-collar``
     - one gate on every input pin of all 20 macros
     - 10 s
   * - ``targets-slice``, ``targets-top``
     - utilization 54.2%, channels 11.6 um, notch clear
     - 6 s
   * - ``flat-timing``
     - 12 results met, worst setup +27.5 ps, worst hold +6.7 ps (FF) and +22.8 ps (SS)
     - 15 min 56 s
   * - ``check-ir-split``
     - 1.574% (VDD) and 1.860% (VSS) against 3%
     - 0 s
   * - ``scan-chain-list``, ``handoff-sdc``, ``handoff``, ``check-handoff``
     - 40 chains, 18 resolved SDCs, every view present and read back, the top's model within 23.4 ps (setup) and 18.9 ps (hold) of its routed netlist
     - 21 min 39 s
   * - ``cell-growth``, ``worst-paths``
     - 28,434 and 26,145 placed cells (release 1.1's top, which the ECO
       adds 2 to); worst paths written to the build folder, from which
       the run record Worst paths was written
     - 23 min 14 s

Sign-off, ``rcp_top_eco``
-------------------------

.. code-block:: text

   signoff 1.6d: rcp_top_eco (block, asap7); logs in build/signoff/rcp_top_eco
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  frozen       6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       24 of 24 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          30 of 30 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        10 of 10 items passed
   PASS  faults       5 of 5 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS rcp_top_eco: 32 passed; not applicable: antenna, rebuilt

The slice's run printed the same lines as in release 1.1 (run record
Release 1.1), ending in ``SIGNOFF PASS rcp_slice: 30 passed``.

DRC
---

``make drc-coverage`` on the run's drc samples, with no further seed,
found the 4 windows that the ECO changed among the top's 171 checked
windows on the die, all clean (run record DRC coverage).

Figures compared with the README
--------------------------------

Every figure of the README's targets table was read again from this
run's reports: the slack of every mode and corner, clock latency, skew
and slew, IR drop and its sum, SLVT share, utilization, cell counts, die
and core areas, power, the bench figures and the flat results. Each
equals the README's, which gives them for slice-19 and top-eco-4. Of the
110 figures of the slice's sign-off report and 126 of the top's, only
the simulator's run time differs from those of slice-19's run and of
top-eco-4's run with ``--record``.

Not checked
-----------

What release 1.1 left unchecked stays so: the drc windows not drawn, LVS
beyond the cells' pins, scan capture and ATPG, and dynamic IR drop. Timing,
power and IR rest on the register-file macro's typical-only Liberty, the
limits' 3 mW a macro and the bumps that the specification requires of the
chip.
