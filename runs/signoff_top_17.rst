Sign-off of rcp_top, run top-17
===============================

The full sign-off run of the top on the layout of run top-17, from commit
e98b43e, with the slice's passing run (slice-16) beside it, ``-j 12`` and
``--record``, took 28 min 49 s. Its figures are in ``runs/signoff.csv``.
The slices are timed by their Liberty views here. Flat timing across both
levels is the project's own check (run record Own checks). Timing and power
rest on the register-file macro's typical-only Liberty and on the 3 mW per
macro that the limits give, so they are estimates.

.. code-block:: text

   signoff 1.6d: rcp_top (block, asap7)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      14 of 14 items passed
   PASS  crossings    7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  bench        16 of 16 items passed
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
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rcp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of every mode and corner
     - +6.8 ps
   * - hold slack, worst of every mode and corner
     - +5.7 ps
   * - clock latency (SS), skew, port skew, slew at the flops
     - 380.5 ps, 18.1 ps, 12.6 ps, 28.1 ps
   * - die and core, as the bounding box of the L
     - 92,664 um2 (264 x 351 um), 92,647 um2
   * - die of the L, less the notch of 132 x 175.5 um
     - 69,498 um2
   * - cells at synthesis, placed cells (the top's own)
     - 19,566, 32,187
   * - cells at synthesis, all levels
     - 123,724
   * - cell area, utilization of the core with slices and macros
     - 4,943.0 um2, 53.5%
   * - wire
     - 429,218 um
   * - power, with the four slices at 43.7 mW each
     - 226.4 mW
   * - worst static IR drop, VDD and VSS
     - 1.12% (7.81 mV) and 1.39% (9.75 mV), at most 2.4%
   * - lines and branches covered
     - 100%, 99.6%
   * - mutants caught, all modules and control logic
     - 93.3%, 95.0%

Notes of the run
----------------

.. code-block:: text

   note: the deck ran on 195 of the die's 972 windows; --seed draws others
   note: 197260 markers lie in 16 rules that stock blocks break too, and are not judged
   note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   note: traced to their pins, and not checked inside: rcp_slice
   note: timed by the project's Liberty views as given, not flat: rcp_slice
   note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
   note: static, with ideal supplies: VDD at the 258 points of power.sources; VSS at the 216 points of power.sources
   note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   note: survivor 0 (all): rtl/top/rcp_lane_queue.sv:74: u_packer.lane[1].u_queue.read_pointer_q[1] stuck at 0 in 'read_pointer_q == POINTER_BITS'(k)', in the logic of u_packer.lane[1].u_queue.oldest (Yosys's $eq, pin A, bit 1 of 3)
   note: survivor 18 (all): rtl/top/rcp_bist_ctrl.sv:127: u_ctrl.u_bist.background stuck at 0 in 'if (!rst_n) begin', in the logic of u_ctrl.u_bist.bist_bg
   note: survivor 90 (control): rtl/slice/rcp_slice_bank.sv:206: '!fill_if_duplicate' stuck at 1 in '!hit && !fill_if_duplicate', in the logic of u_slice1.u_bank0.open_if_duplicate

The three surviving mutants are the three that Japonica-RCP verification,
section Mutants and coverage, shows cannot be seen at the ports. The drc
check ran on a sample of 195 of the 972 windows, as its note says, so the
rest of the die was not checked by this run.
