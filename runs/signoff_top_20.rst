Sign-off of rcp_top, run top-20
===============================

The full sign-off run of the top on the layout of run top-20, from commit
d7a7cd3, with the slice's passing run (slice-19) beside it, run by ``make
signoff`` with ``--record``, took 19 min 52 s. Its figures are in
``runs/signoff.csv``. The checkout had no locked files beside it, so
``lock`` had nothing to compare there. The slices are timed by their
Liberty views here. Flat timing across both levels is the project's own
check. Timing and power rest on the register-file macro's typical-only
Liberty and on the 3 mW per macro that the limits give, so they are
estimates.

.. code-block:: text

   signoff 1.6d: rcp_top (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      14 of 14 items passed
   PASS  macros       11 of 11 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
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
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rcp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of every mode and corner
     - +27.4 ps (func), +80.1 ps (bist)
   * - hold slack, worst of every mode and corner
     - +6.7 ps (FF), +22.8 ps (SS)
   * - clock latency (SS), skew, port skew, slew at the flops
     - 379.4 ps, 40.8 ps, 20.3 ps, 30.3 ps
   * - die and core, as the bounding box of the L
     - 92,664 um2 (264 x 351 um), 92,647 um2
   * - cells at synthesis, placed cells (the top's own)
     - 19,468, 26,145
   * - cells at synthesis, all levels
     - 124,306
   * - cell area, utilization of the core with slices and macros
     - 4,426.1 um2, 53.0%
   * - wire
     - 448,349 um
   * - power, with the four slices at 43.12 mW each
     - 223.12 mW
   * - worst static IR drop, VDD and VSS
     - 1.11% (7.78 mV) and 1.39% (9.72 mV), at most 2.4%
   * - lines and branches covered
     - 100%, 99.6%
   * - mutants caught, all modules and control logic
     - 96.7%, 95.0%

Notes of the run
----------------

.. code-block:: text

   note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
   note: timed by the project's Liberty views as given, not flat: rcp_slice
   note: each rcp_slice counts with the 43.12 mW of its own run
   note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   note: traced to their pins, and not checked inside: rcp_slice
   note: static, with ideal supplies: VDD at the 258 points of power.sources; VSS at the 216 points of power.sources
   note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   note: survivor 0 (all): rtl/top/rcp_lane_queue.sv:74: u_packer.lane[1].u_queue.read_pointer_q[1] stuck at 0 in 'read_pointer_q == POINTER_BITS'(k)', in the logic of u_packer.lane[1].u_queue.oldest (Yosys's $eq, pin A, bit 1 of 3)
   note: survivor 90 (control): rtl/slice/rcp_slice_bank.sv:206: '!fill_if_duplicate' stuck at 1 in '!hit && !fill_if_duplicate', in the logic of u_slice1.u_bank0.open_if_duplicate
   note: the deck ran on 195 of the die's 972 windows; --seed draws others
   note: 206252 markers lie in 16 rules that stock blocks break too, and are not judged

The drc check ran on a sample of 195 of the 972 windows, as its note says;
further seeds are in the run record DRC coverage.
