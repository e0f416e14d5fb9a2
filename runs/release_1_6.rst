Release 1.6
===========

Release 1.6 is a new layout of both levels, runs slice-24 and top-24. It
fixes design review rows P1 to P4, P6 and V1 (section Review of the port
rules) in the RTL of both levels and in the layout flow, and states row
P5 in the notes. The patches of the metal revisions 1.4 and 1.5 are part
of ``rtl/`` and ``tb/`` now, and ``ID`` reads 0x52435004.

On a clean checkout of commit e8fae2a beside the lock, with an empty build
folder that is a plain directory of the checkout, ``make signoff
SIGNOFF_FLAGS=--release`` built both levels from ``rtl/`` to GDS. Its
final DEFs are byte for byte those of the development build that the
figures come from (sha256 1b39f5f9d0ba for the slice and 6849f05842b8 for
the top). In two attempts the kernel killed the slice's sign-off for
memory in its faults check, which with the release bars plants thirteen
faults side by side, so each level's sign-off was run again alone with the
release bars and six cores (``-j 6``), and the project checks of the run
by their own targets on the same build (section Steps). Both ended in SIGNOFF PASS: the slice with 30 checks passed and the top with 31, nothing open or pending.

The figures were first recorded by ``make signoff`` on a clean checkout of
commit ccc10bb, which passed every step but ``check-four-state`` (section
What was not run or not met), and committed as ``runs/signoff.csv`` in
commit d9e76a9.

What changed since 1.5
----------------------

- Crossbar: every lane takes its skid entries in the order of acceptance
  (``rcp_entry_order``, one bit for each pair of the sixteen entries), so
  the responses of one ID reach their bank in that order (row P1).
- Tracker: each slot keeps the hash of the latest response that S1 merged
  into it beside that of its first, and a request closes a slot on either
  (rows P2 and V1). ``OPEN_PARTIALS`` is 64.
- Bank: a parity error read back is written back with all five parity
  bits inverted (row P3).
- Slice: ``cfg_timeout_en`` passes three registers to the close pick, as
  ``TIMEOUT`` does (row P4).
- Flow: the scan order after the clock tree moves only a scan output's own
  path (row P6).
- ``make signoff`` builds both levels from ``rtl/`` and signs off
  ``rcp_top``; the makefiles, scripts and configurations of the metal
  revisions stay in the tree and run at commit fa89075.

Trials
------

Each trial went to GDS. The slice's utilization is the target check's, on
the placed DEF, against the 54% +/- 2 of the floorplan note.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - slice-21
     - latest hash written at every lookup that found the slot, 80 slots
     - 58.1% of the core placed (synthesis 27,068 cells, 5,243 um2,
       against 26,225 and 4,924 in release 1.5), outside the target
   * - slice-22, top-22
     - as slice-21 with 72 slots
     - 55.3% placed; the slice passed every sign-off check but the record;
       the top's equivalence failed (below)
   * - slice-23, top-23
     - latest hash written in S1 by a merge that is no duplicate, after
       the review's case V1; 64 slots (72 gave an estimated 56.7%)
     - 53.7% placed; the top's equivalence failed again
   * - slice-24, top-24
     - the scan order fix of row P6
     - SIGNOFF PASS at both levels

Equivalence of the top
----------------------

Sign-off's ``equiv`` of top-22 found one register of 6,754 whose next state
differed from the synthesized netlist, and top-23 another::

   FAIL  equiv        5 of 6 items passed, 324 s
         fail registers: 1 of 6754 registers' next states differ from the synthesised netlist: u_packer.u_core.request_copy_q[21]
   FAIL  equiv        5 of 6 items passed, 32 s
         fail registers: 1 of 6754 registers' next states differ from the synthesised netlist: u_packer.u_core.request_copy_q[60]

In top-23 the D input of ``request_copy_q[60]`` was driven, through a
repair buffer, by ``u_ingress.port[0].u_skid.slot[0].data_q[12]`` instead
of ``u_ingress.u_request.hold_q[60]``. A trace of every stage's database
put the change in the clock tree step. Placement repair had buffered
``hold_q[60]``'s output with one buffer, ``load_slew7453``, that fed both
the scan output of chain 32, whose last flop ``hold_q[60]`` was, and the
functional path to ``request_copy_q[60]``. The scan order after the clock
tree walks back from each scan output to the pin that it moves onto the
chain's new last flop, and it stopped only at the last flop's own net, so
it moved the shared buffer's input. The walk now stops at the first net
that also feeds logic and moves only the scan output's own path. top-24
passes with 6,754 of 6,754 registers proved, and the slice's flow figures
were the same before and after the fix. The fault was latent in every earlier
layout: no chain there ended on a buffer shared with logic.

Before and after
----------------

Release 1.5 is top-21-eco15-5 on slice-20 as its release run judged it;
release 1.6 is slice-24 and top-24.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - setup at SS, func / bist at the top; slice; flat
     - +9.6 / +54.7 ps; +85.2 ps; +9.6 ps
     - +25.2 / +37.1 ps; +98.3 ps; +24.9 ps
   * - hold at FF, top / slice / flat
     - +9.3 / +8.7 / +8.7 ps
     - +9.1 / +10.1 / +9.1 ps
   * - hold at SS, top / slice / flat
     - +25.9 / +19.6 / +25.9 ps
     - +27.7 / +20.4 / +27.7 ps
   * - worst setup path of the top, func at SS
     - ``ing_data[1]`` to a skid entry's lane
     - a skid entry's lane through the acceptance order to a lane sender
   * - cells after synthesis, slice / top
     - 26,221 / 19,635
     - 23,849 / 21,743
   * - placed cells, slice / top
     - 28,861 / 26,497
     - 26,696 / 29,189
   * - slice utilization, placed / routed
     - 54.5% / 55.7%
     - 53.7% / 55.1%
   * - SLVT share, slice / top
     - 1.5% / 7.8%
     - 1.3% / 7.6%
   * - power in the workload, slice / top with its slices
     - 43.1 / 223.5 mW
     - 43.6 / 225.5 mW
   * - static IR drop, sum of both levels, VDD / VSS
     - 1.579% / 1.859%
     - 1.573% / 1.874%
   * - ``OPEN_PARTIALS``
     - 80
     - 64
   * - ``ID``
     - 0x52435003
     - 0x52435004

Power is higher by 0.5 mW a slice and 2.0 mW at the top with its slices.
The new cells are the slice's 704 flops of the second hash and its write
port and the crossbar's 120 order bits with their compares. No power
recovery was run.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - where
   * - ``place-slice`` to ``top-views``
     - both levels to GDS and their views; DEFs 1b39f5f9d0ba and 6849f05842b8
     - release checkout, ``make signoff``
   * - sign-off of ``rcp_slice``, release bars, ``-j 6``
     - SIGNOFF PASS, 30 passed (lock, faults 13 of 13, record 21 of 21), 41 min
     - release checkout, alone
   * - sign-off of ``rcp_top``, release bars, ``-j 6``
     - SIGNOFF PASS, 31 passed (lock, levels, faults 8 of 8, record 22 of 22), 73 min
     - release checkout, alone
   * - ``check-scan-slice``, ``check-scan-top``, ``check-invariants``, ``check-slvt``,
       ``check-spares``, ``cell-growth``, ``targets-slice``, ``targets-top``
     - all passed: 8 and 40 chains shift as listed; SLVT 1.27% and 7.56%; 23 and 41 spare groups,
       none in use, ID 0x52435004 from the ties; utilization 53.7%, channels 11.6 um
     - release checkout
   * - ``check-four-state``, ``check-collar``, ``check-ir-split``, ``scan-chain-list``
     - all passed: the four-state power-up on the RTL and both netlists, ID 0x52435004 and no unknown output; one gate on every input of all 20 macros; IR sum 1.573% (VDD) and 1.874% (VSS); 40 chains listed
     - release checkout
   * - ``flat-timing``, ``handoff-sdc``, ``unchecked-endpoints``, ``handoff``, ``check-handoff``,
       ``worst-paths``
     - all passed: flat timing as below, 18 resolved SDCs, every endpoint without a check in a class, every view present
       and read back; the worst paths, from which the run record Worst paths was generated
     - recording checkout of ccc10bb, same DEFs

Sign-off, ``rcp_top``
---------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 243 s
   PASS  crossings    7 of 7 items passed, 276 s
   PASS  rtl          6 of 6 items passed, 418 s
   PASS  lvs          7 of 7 items passed, 505 s
   PASS  macros       11 of 11 items passed, 517 s
   PASS  parasitics   3 of 3 items passed, 631 s
   PASS  electrical   19 of 19 items passed, 632 s
   PASS  slack        63 of 63 items passed, 633 s
   PASS  corners      14 of 14 items passed, 633 s
   PASS  power        4 of 4 items passed, 650 s
   PASS  bench        16 of 16 items passed, 831 s
   PASS  routing      6 of 6 items passed, 1048 s
   PASS  ir           2 of 2 items passed, 1439 s
   PASS  coverage     3 of 3 items passed, 1888 s
   PASS  gatesim      24 of 24 items passed, 1908 s
   PASS  clocks       24 of 24 items passed, 1979 s
   PASS  exceptions   3 of 3 items passed, 1979 s
   PASS  constrained  26 of 26 items passed, 1979 s
   PASS  sdc          30 of 30 items passed, 1981 s
   PASS  drc          3 of 3 items passed, 3387 s
   PASS  mutants      2 of 2 items passed, 3720 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 650 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS rcp_top: 31 passed; not applicable: frozen, antenna, rebuilt

Sign-off, ``rcp_slice``
-----------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 14 s
   PASS  grid         7 of 7 items passed, 20 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 80 s
   PASS  lvs          7 of 7 items passed, 90 s
   PASS  crossings    4 of 4 items passed, 140 s
   PASS  macros       7 of 7 items passed, 188 s
   PASS  routing      5 of 5 items passed, 294 s
   PASS  parasitics   3 of 3 items passed, 339 s
   PASS  electrical   19 of 19 items passed, 340 s
   PASS  slack        54 of 54 items passed, 340 s
   PASS  corners      14 of 14 items passed, 340 s
   PASS  rtl          6 of 6 items passed, 604 s
   PASS  bench        15 of 15 items passed, 690 s
   PASS  exceptions   3 of 3 items passed, 751 s
   PASS  constrained  26 of 26 items passed, 751 s
   PASS  clocks       15 of 15 items passed, 751 s
   PASS  sdc          29 of 29 items passed, 752 s
   PASS  power        3 of 3 items passed, 763 s
   PASS  coverage     3 of 3 items passed, 828 s
   PASS  ir           2 of 2 items passed, 1253 s
   PASS  drc          3 of 3 items passed, 1311 s
   PASS  gatesim      24 of 24 items passed, 1496 s
   PASS  mutants      2 of 2 items passed, 1547 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       13 of 13 items passed, 922 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rcp_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The recording run of ccc10bb passed the same builds, both sign-offs
(without the release bars), ``flat-timing`` (worst setup +24.9 ps, worst
hold +9.1 ps at FF and +27.7 ps at SS), ``check-ir-split`` (1.573% VDD,
1.874% VSS) and ``handoff-sdc``; its later steps were stopped when the
release run started and were run again on its build afterwards. The
release checkout's own ``flat-timing`` was still resolving its SDCs when
this record was written, so it is not counted.


What was not run or not met
---------------------------

- The first recording run, of commit ccc10bb, failed ``check-four-state``,
  whose bench still expected ``ID`` 0x52435003; commit d9e76a9 corrected
  it, and that check's failure on the stale value is the check seen to
  fail once on a bad input. Every other step of that run passed.
- Power is above release 1.0's at both levels (README, table of targets).
- DRC ran on sign-off's sampled windows only; no further seed was run.
- The review of the fixes ran on the form before row V1's fix.
