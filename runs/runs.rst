Runs
====

One row a run of the slice flow. Slack is at the slow corner in the
functional mode, hold at the fast corner, both with placement parasitics.
Before the clock tree the clock is ideal, so hold there is only a first
look. Area counts cells, taps and macros. Figures rest on the macro's
typical-only Liberty (derated by 10%) and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - slice-01
     - synthesis, stopped
     -
     -
     -
     -
     -
     -
     - `slice-01 <slice_01_sdc_helpers.rst>`_
   * - slice-02
     - detailed placement, 80 x 124 um
     - +39.6
     - 0
     - -0.2
     - not routed
     - not routed
     - 5,211 (55.0%)
     - `slice-02 <slice_02_outline.rst>`_
   * - slice-03
     - detailed placement, 80 x 126 um
     - +55.5
     - 0
     - -0.1
     - not routed
     - not routed
     - 5,202 (54.1%)
     - `slice-03 <slice_03_ci_flow.rst>`_
   * - slice-04
     - clock tree, flattened SDC
     - not timed
     -
     -
     - not routed
     - not routed
     -
     - `slice-04 <slice_04_clock_tree.rst>`_
   * - slice-05
     - clock tree, project SDC
     - +60.2
     - 0
     - +2.2
     - not routed
     - not routed
     - 5,332 (55.4%)
     - `slice-04 <slice_04_clock_tree.rst>`_
   * - slice-06
     - clock tree, 6 ps hold margin
     - +45.4
     - 0
     - +6.0
     - not routed
     - not routed
     - 5,416 (56.3%)
     - `slice-04 <slice_04_clock_tree.rst>`_
   * - slice-07
     - detailed placement, 80 x 126 um, newer RTL
     - +77.7
     - 0
     - -0.1
     - not routed
     - not routed
     - 5,316 (55.2%)
     - `slice-07 <slice_07_rtl_growth.rst>`_
   * - slice-08
     - detailed placement, 80 x 129 um
     - +63.9
     - 0
     - +0.1
     - not routed
     - not routed
     - 5,322 (54.0%)
     - `slice-07 <slice_07_rtl_growth.rst>`_
   * - slice-09
     - detailed placement, 80 x 129 um, newer RTL
     - +6.5
     - 0
     - -0.2
     - not routed
     - not routed
     - 5,084 (51.6%)
     - `slice-09 <slice_09_close_check.rst>`_
