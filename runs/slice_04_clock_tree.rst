slice-04 to slice-06: port budgets and hold after the clock tree
================================================================

The clock tree is beyond the placement that CI checks, but its hooks were
tried on the slice-03 database.

In slice-04 the hook after the tree read ``1_synth.sdc`` again. By then the
flow keeps only a flattened copy of the constraints, which creates
``core_clk`` anew as an ideal clock and gives every port delay as a plain
number. Repair after the tree therefore worked against an ideal clock and
without the sign-off helper that counts port delays from the mean clock
arrival. It found 5,607 endpoints failing hold (the slice has 5,769 flops)
and inserted 3,007 hold buffers. A setup pass that ended at -11.9 ps WNS
was taken back as worse than its start, and the state it kept was not
timed again.

In slice-05 the hook reads the project's ``sdc/rcp_slice.sdc`` with
``clock_tree_built`` set, so every port delay gets its reference pin.

.. list-table::
   :header-rows: 1

   * -
     - slice-04
     - slice-05
     - slice-06
   * - constraints after the tree
     - flattened copy
     - project SDC
     - project SDC
   * - hold margin of repair (ps)
     - 0
     - 0
     - 6
   * - WNS func, slow (ps)
     - not timed
     - +60.2
     - +45.4
   * - hold, fast (ps)
     - not timed
     - +2.2
     - +6.0
   * - hold buffers
     - 3,007
     - 560
     - 1,674
   * - clock buffers
     -
     - 476
     - 476
   * - area (um2)
     -
     - 5,332 (55.4%)
     - 5,416 (56.3%)

slice-06 keeps 6 ps of hold margin inside the slice, because hold inside a
partition reads a few ps worse in flat timing than alone. Of the 1,674 hold
buffers, 1,284 drive the scan inputs of the next stage in a chain, whose
path from the previous flop is only a short wire. Those are needed in
shift mode whatever the margin.

Note that the flow writes its "cts final" report before the hook runs, so
that report shows -106 ps in both runs. The figures here come from
``flow/scripts/slice_timing.tcl`` on ``4_cts.odb``.

Not checked: the tree's skew and slew against sign-off's limits, the
macros' clock arrival against the flops', and routing. Shift mode is
timed with ``scan_en`` at 1, which holds the clock gates' test enables
high, and the timer then passes no edge through those gates, so the
registers behind them are untimed in that mode here.
