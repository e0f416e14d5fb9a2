Sign-off of rcp_slice, run slice-19
===================================

The full sign-off run of the slice on the layout of run slice-19, from
commit d7a7cd3, run by ``make signoff`` with ``--record``, took 8 min 2 s.
Its figures are in ``runs/signoff.csv``. The checkout had no locked files
beside it, so ``lock`` had nothing to compare there. Timing and power rest
on the register-file macro's typical-only Liberty and on the 3 mW per
macro that the limits give, so they are estimates.

.. code-block:: text

   signoff 1.6d: rcp_slice (block, asap7)
   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  crossings    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      14 of 14 items passed
   PASS  slack        54 of 54 items passed
   PASS  bench        15 of 15 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       15 of 15 items passed
   PASS  sdc          29 of 29 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   PASS  faults       9 of 9 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rcp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of every mode and corner
     - +83.3 ps
   * - hold slack, worst of every mode and corner
     - +10.3 ps (FF), +20.3 ps (SS)
   * - clock latency (SS), skew, port skew, slew at the flops
     - 213.3 ps, 26.2 ps, 14.8 ps, 25.0 ps
   * - die and core
     - 10,840 um2 (80 x 135.5 um), 10,358 um2
   * - cells at synthesis, placed cells
     - 26,221, 28,434
   * - cell area, utilization of the core with macros
     - 4,535.7 um2, 55.2%
   * - wire
     - 202,485 um
   * - power
     - 43.12 mW
   * - worst static IR drop, VDD and VSS
     - 0.46% (3.24 mV) and 0.47% (3.30 mV), at most 0.6%
   * - lines and branches covered
     - 100%, 100%
   * - mutants caught, all modules and control logic
     - 96.7%, 95.0%

Notes of the run
----------------

.. code-block:: text

   note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
   note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   note: the deck ran on 36 of the die's 112 windows; --seed draws others
   note: 30369 markers lie in 11 rules that stock blocks break too, and are not judged
   note: survivor 26 (all): rtl/slice/rcp_slice_fifo.sv:40: u_bank0.u_out_fifo.count[3] stuck at 0 in 'count == '0', in the logic of u_bank0.u_out_fifo.empty (Yosys's $logic_not, pin A, bit 3 of 4)
   note: survivor 101 (control): rtl/slice/rcp_slice_bank.sv:60: u_bank0.u_counts.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_bank0.in_valid
   note: static, with ideal supplies: VDD at the 275 points of power.sources; VSS at the 275 points of power.sources

The drc check ran on a sample of 36 of the 112 windows, as its note says;
further seeds are in the run record DRC coverage.
