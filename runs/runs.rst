Runs
====

One row a run, of either level. Slack is at the slow corner and hold at
the fast corner, both with placement parasitics. Before the clock tree the
clock is ideal, so hold there is only a first look. For the top, WNS is
given for the functional and the BIST mode, and TNS for the functional
mode. From slice-12 and top-13 on, runs go through the clock tree and
routing: their slack is that of the sign-off run where there was one, and
otherwise the router's, marked with the stage. Overflow counts global
routing cells whose demand is over their derated capacity, all with free
tracks. From slice-16 on, SLVT share is that of the SLVT check, over
standard cells without taps and fill.

Area and utilization differ by level. A slice's area counts cells, taps and
macros, over its core. The top's area counts its own cells without taps,
and its utilization is cells and taps over its rows, which leave out the
slices, the flit buffer and their halos. SLVT share is of all placed
instances, taps included. Figures rest on the register-file macro's
typical-only Liberty (derated by 10%) and, at the top, on the slice's views
from its placed database, so they are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - utilization
     - SLVT
     - record
   * - slice-01
     - slice
     - synthesis, stopped
     -
     -
     -
     -
     -
     -
     -
     -
     - `slice-01 <slice_01_sdc_helpers.rst>`_
   * - slice-02
     - slice
     - detailed placement, 80 x 124 um
     - +39.6
     - 0
     - -0.2
     - not routed
     - not routed
     - 5,211
     - 55.0%
     -
     - `slice-02 <slice_02_outline.rst>`_
   * - slice-03
     - slice
     - detailed placement, 80 x 126 um
     - +55.5
     - 0
     - -0.1
     - not routed
     - not routed
     - 5,202
     - 54.1%
     - 1.7%
     - `slice-03 <slice_03_ci_flow.rst>`_
   * - slice-04
     - slice
     - clock tree, flattened SDC
     - not timed
     -
     -
     - not routed
     - not routed
     -
     -
     -
     - `slice-04 <slice_04_clock_tree.rst>`_
   * - slice-05
     - slice
     - clock tree, project SDC
     - +60.2
     - 0
     - +2.2
     - not routed
     - not routed
     - 5,332
     - 55.4%
     -
     - `slice-04 <slice_04_clock_tree.rst>`_
   * - slice-06
     - slice
     - clock tree, 6 ps hold margin
     - +45.4
     - 0
     - +6.0
     - not routed
     - not routed
     - 5,416
     - 56.3%
     -
     - `slice-04 <slice_04_clock_tree.rst>`_
   * - slice-07
     - slice
     - detailed placement, 80 x 126 um, newer RTL
     - +77.7
     - 0
     - -0.1
     - not routed
     - not routed
     - 5,316
     - 55.2%
     - 1.3%
     - `slice-07 <slice_07_rtl_growth.rst>`_
   * - slice-08
     - slice
     - detailed placement, 80 x 129 um
     - +63.9
     - 0
     - +0.1
     - not routed
     - not routed
     - 5,322
     - 54.0%
     - 0.6%
     - `slice-07 <slice_07_rtl_growth.rst>`_
   * - slice-09
     - slice
     - detailed placement, 80 x 129 um, newer RTL
     - +6.5
     - 0
     - -0.2
     - not routed
     - not routed
     - 5,084
     - 51.6%
     -
     - `slice-09 <slice_09_close_check.rst>`_
   * - slice-10
     - slice
     - detailed placement, 80 x 129 um, 80 open partials
     - +62.9
     - 0
     - -0.3
     - not routed
     - not routed
     - 5,607
     - 56.9%
     - 14.0%
     - `slice-10 <slice_10_outline.rst>`_
   * - slice-11
     - slice
     - detailed placement, 80 x 135.5 um
     - +83.5
     - 0
     - -0.3
     - not routed
     - not routed
     - 5,607
     - 54.1%
     - 8.7%
     - `slice-10 <slice_10_outline.rst>`_
   * - slice-12
     - slice
     - clock tree; macros on the nearest ungated leaf
     - +5.7 (tree)
     - 0
     - +5.5 (tree)
     - not routed
     - not routed
     -
     - 59%
     -
     - `slice-12 <slice_12_route.rst>`_
   * - slice-13
     - slice
     - detailed routing; a BUFx4 beside each macro
     - +30.0 (tree)
     - 0
     - +6.1 (tree)
     - 5 edges, tightest 112%
     - 407 router markers
     -
     - 58%
     -
     - `slice-12 <slice_12_route.rst>`_
   * - slice-14
     - slice
     - GDS and sign-off; BUFx12 macro buffers, flipped macros on the 0.432 um grid
     - +68 (sign-off)
     - 0
     - +6 (sign-off)
     - 3 edges, tightest 103%
     - 0 router markers; sign-off drc passed
     -
     - 57.1%
     -
     - `slice-12 <slice_12_route.rst>`_
   * - slice-15
     - slice
     - GDS and sign-off; M5 straps over the macros at 1.35 um; IR 0.644%
     - +72.0 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 4 edges, tightest 104%
     - 0 router markers; sign-off drc passed
     -
     - 57.7%
     -
     - `slice-12 <slice_12_route.rst>`_
   * - slice-16
     - slice
     - GDS and sign-off; M6 straps to the edges, M5 every 2.7 um; IR 0.47%
     - +70.6 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 7 edges, tightest 104%
     - 0 router markers; sign-off drc passed
     - 5,997
     - 57.9%
     - 1.0%
     - `slice-16 <slice_16_ir.rst>`_
   * - slice-17
     - slice
     - GDS and sign-off, SIGNOFF PASS; inputs' minimum 14 ps; macro read without the BIST select, read collar nets kept
     - +52.2 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 3 edges
     - 0 router markers; sign-off drc passed
     - 5,851
     - 56.5%
     - 1.2%
     - `closure <closure_slice_17_top_18.rst>`_
   * - slice-18
     - slice
     - GDS; scan chains ordered after the tree, hold delay cells
     - +76.6 (route)
     - 0
     - +10.1 (route)
     - not recorded
     - 0 router markers
     - 5,769
     - 56%
     -
     - `repair <repair_slice_19_top_20.rst>`_
   * - slice-19
     - slice
     - GDS and sign-off, SIGNOFF PASS; macro clocks from the ungated tree, hold margin 1 ps, scan_en left to slew repair, density 0.70
     - +83.3 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 10 edges, tightest 106%
     - 0 router markers; sign-off drc passed
     - 5,719
     - 55.2%
     - 1.5%
     - `repair <repair_slice_19_top_20.rst>`_
   * - top-place-1
     - top
     - detailed placement, first floorplan, density 0.55
     - -97.9 / +2.6
     - -1,772
     - -6.3
     - not routed
     - not routed
     - 4,654
     -
     -
     - `top-place-1 to 9 <top_01_placement.rst>`_
   * - top-place-2
     - top
     - detailed placement, soft blockages in the channels
     - -67.0 / +74.8
     - -135.7
     - -4.6
     - not routed
     - not routed
     - 4,637
     -
     -
     - `top-place-1 to 9 <top_01_placement.rst>`_
   * - top-place-3
     - top
     - detailed placement, ingress 4 to 7 in both channels
     - -31.1 / +52.1
     - -31.1
     - +1.2
     - not routed
     - not routed
     - 4,651
     -
     -
     - `top-place-1 to 9 <top_01_placement.rst>`_
   * - top-place-4
     - top
     - detailed placement, new RTL
     - -213.1 / +32.4
     - -442.9
     - +5.3
     - not routed
     - not routed
     -
     -
     -
     - `top-place-1 to 9 <top_01_placement.rst>`_
   * - top-place-5
     - top
     - detailed placement, reset synchronizers held in the band
     - -68.2 / +66.4
     - -220.5
     - +2.8
     - not routed
     - not routed
     - 4,634
     -
     -
     - `top-place-1 to 9 <top_01_placement.rst>`_
   * - top-place-6
     - top
     - detailed placement, density 0.45
     - -36.6 / +63.8
     - -127.8
     - +1.2
     - not routed
     - not routed
     - 4,650
     -
     -
     - `top-place-1 to 9 <top_01_placement.rst>`_
   * - top-place-7
     - top
     - detailed placement, ingress 4 to 7 in the first channel
     - +29.5 / +72.5
     - 0
     - +1.8
     - not routed
     - not routed
     - 4,632
     -
     -
     - `top-place-1 to 9 <top_01_placement.rst>`_
   * - top-place-8
     - top
     - detailed placement, slice of 80 x 126 um
     - +30.5 / +69.7
     - 0
     - -1.7
     - not routed
     - not routed
     - 4,654
     -
     -
     - `top-place-1 to 9 <top_01_placement.rst>`_
   * - top-place-9
     - top
     - detailed placement, the slice's own views
     - -10.5 / +59.4
     - -72.0
     - -1.7
     - not routed
     - not routed
     - 5,161
     - 24.7%
     - 8.1%
     - `top-place-1 to 9 <top_01_placement.rst>`_
   * - top-place-10
     - top
     - detailed placement, current RTL, old slice views
     - +78.3 / +78.3
     - 0
     - +2.7
     - not routed
     - not routed
     - 4,382
     - 21.1%
     - 5.6%
     - `top-place-10 <top_10_current_rtl.rst>`_
   * - top-place-11
     - top
     - detailed placement, slice of 80 x 135.5 um, die of 264 x 351 um
     - -3.9 / -3.9
     - -7.0
     - +0.6
     - not routed
     - not routed
     - 4,596
     - 21.5%
     - 9.0%
     - `top-place-10 <top_10_current_rtl.rst>`_
   * - top-place-12
     - top
     - top-place-11 again from the repository's final scripts
     - -3.9 / -3.9
     - -7.0
     - +0.6
     - not routed
     - not routed
     - 4,596
     - 21.5%
     - 9.0%
     - `top-place-10 <top_10_current_rtl.rst>`_
   * - top-13
     - top
     - GDS, slice-15 views; sign-off stopped in drc
     - +40.9 / +41.6 (global route)
     - 0
     - +8.0 (global route)
     - not recorded
     - 0 router markers
     -
     -
     -
     - `top-13 <top_13_route.rst>`_
   * - top-14
     - top
     - GDS, slice-16 views; south pins in the channels; sign-off stopped in drc
     - +1.3 / +65.9 (global route)
     - 0
     - +8.0 (global route)
     - 55 edges, tightest 100%
     - 0 router markers
     -
     -
     -
     - `top-13 <top_13_route.rst>`_
   * - top-15
     - top
     - GDS; hold margin of 20 ps at the ingress inputs
     - +10.3 (global route)
     - 0
     - +8.0 (global route)
     - 35 edges, tightest 100%
     - 0 router markers
     -
     -
     -
     - `top-13 <top_13_route.rst>`_
   * - top-16
     - top
     - GDS and sign-off; hold margin of 30 ps at every core input; clock slew 96 ps at the flit buffer
     - +12.9 / +82.4 (sign-off)
     - 0
     - +5.6 (sign-off)
     - 85 edges, tightest 102%
     - 0 router markers; sign-off drc passed
     - 4,995
     - 53.6% of the core, slices and macros included
     - 6.5%
     - `top-13 <top_13_route.rst>`_
   * - top-17
     - top
     - GDS and sign-off, SIGNOFF PASS; a BUFx12 beside each flit buffer macro
     - +6.8 / +38.7 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 90 edges, tightest 102%
     - 0 router markers; sign-off drc passed
     - 4,943
     - 53.5% of the core, slices and macros included
     - 10.8%
     - `top-13 <top_13_route.rst>`_
   * - top-18
     - top
     - GDS and sign-off, SIGNOFF PASS; no extra hold margin at the inputs; slice-17 views; chain 39 ends off the synchronizer
     - +52.6 / +74.7 (sign-off)
     - 0
     - +1.7 (sign-off)
     - 131 edges, all with free tracks
     - 0 router markers; sign-off drc passed
     - 4,763
     - 53.3% of the core, slices and macros included
     - 10.1%
     - `closure <closure_slice_17_top_18.rst>`_

   * - top-19
     - top
     - GDS; slice-18 views; scan chains ordered after the tree, hold delay cells; a flit buffer macro on a gated clock net
     - +0.3 (global route)
     - 0
     - +9.6 (global route)
     - not recorded
     - 0 router markers
     -
     -
     -
     - `repair <repair_slice_19_top_20.rst>`_
   * - top-20
     - top
     - GDS and sign-off, SIGNOFF PASS; slice-19 views; macro and skid clocks moved, hold margin 2 ps and repair after routing, lanes on M4 to M7
     - +27.4 / +80.1 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 10 edges, 2 without free tracks
     - 0 router markers; sign-off drc passed
     - 4,426
     - 53.0% of the core, slices and macros included
     - 9.5%
     - `repair <repair_slice_19_top_20.rst>`_
   * - top-eco-1
     - top
     - ECO on top-20; C1 tied 107 um away, edited nets routed again; 93 untouched nets moved by the router
     - not timed
     -
     -
     - not recorded
     - 0 router markers
     -
     -
     -
     - `ECO <eco_1_2.rst>`_
   * - top-eco-2
     - top
     - as top-eco-1, the router's layer setting dropped first; 15 nets with other wires, 22 DRC windows; its sign-off run was stopped
     - not timed
     -
     -
     - not recorded
     - 0 router markers
     -
     -
     -
     - `ECO <eco_1_2.rst>`_
   * - top-eco-3
     - top
     - as top-eco-2, edited nets keep their wires; 14 nets, 15 DRC windows
     - not timed
     -
     -
     - not recorded
     - 0 router markers
     -
     -
     -
     - `ECO <eco_1_2.rst>`_
   * - top-eco-4
     - top
     - GDS and sign-off, SIGNOFF PASS; release 1.2: C1 in metal alone, two new gates; 14 nets, 4 DRC windows
     - +27.4 / +80.1 (sign-off)
     - 0
     - +6.7 (sign-off)
     - not recorded
     - 0 router markers; sign-off drc passed
     - 4,426
     - 53.0% of the core, slices and macros included
     - 9.5%
     - `ECO <eco_1_2.rst>`_
   * - slice-20
     - slice
     - GDS and sign-off, SIGNOFF PASS; release 1.3: folded RTL, 23 spare groups
     - +85.2 (sign-off)
     - 0
     - +8.7 (sign-off)
     - not recorded
     - 0 router markers; sign-off drc passed
     - 5,709
     - 55.7%
     - 1.5%
     - `release 1.3 <release_1_3.rst>`_
   * - top-21
     - top
     - GDS and sign-off, SIGNOFF PASS; release 1.3: folded RTL, revision ties, 41 spare groups
     - +9.6 / +54.7 (sign-off)
     - 0
     - +9.3 (sign-off)
     - not recorded
     - 0 router markers; sign-off drc passed
     - 4,480
     - 53.0% of the core, slices and macros included
     - 7.8%
     - `release 1.3 <release_1_3.rst>`_
   * - top-21-eco-1
     - top
     - metal ECO of top-21, F1 and revision 0x02, signal layers M2 to M7; 4 nets with other wires, M4 and M5 among the changed layers
     - not timed
     -
     -
     - not recorded
     - 0 router markers
     - 4,480
     -
     - 7.8%
     - `ECO of 1.4 <eco_1_4.rst>`_
   * - top-21-eco-2
     - top
     - as top-21-eco-1, signal layers M2 to M4; M1 to M4 changed
     - not timed
     -
     -
     - not recorded
     - 0 router markers
     - 4,480
     -
     - 7.8%
     - `ECO of 1.4 <eco_1_4.rst>`_
   * - top-21-eco-3
     - top
     - GDS and sign-off, SIGNOFF PASS; release 1.4: as top-21-eco-1, signal layers M2 and M3; M1 to M3 changed, 3 DRC windows
     - +9.6 / +54.7 (sign-off)
     - 0
     - +9.3 (sign-off)
     - not recorded
     - 0 router markers; sign-off drc passed
     - 4,480
     - 53.0% of the core, slices and macros included
     - 7.8%
     - `ECO of 1.4 <eco_1_4.rst>`_
   * - top-21-eco15-1
     - top
     - metal ECO of top-21-eco-3, F2 with the pending bit gated by the mode (before review row M3), signal layers M2 to M4; 20 nets, M1 to M4 changed
     - not timed
     -
     -
     - not recorded
     - 0 router markers
     - 4,480
     -
     - 7.8%
     - `ECO of 1.5 <eco_1_5.rst>`_
   * - top-21-eco15-2
     - top
     - as top-21-eco15-1 with the fix of M3, signal layers M2 to M4; the router moved two neighbours, one of them on M5
     - not timed
     -
     -
     - not recorded
     - 0 router markers
     - 4,480
     -
     - 7.8%
     - `ECO of 1.5 <eco_1_5.rst>`_
   * - top-21-eco15-3
     - top
     - as top-21-eco15-2, signal layers M2 and M3; two neighbours moved on M2 and M3
     - not timed
     -
     -
     - not recorded
     - 0 router markers
     - 4,480
     -
     - 7.8%
     - `ECO of 1.5 <eco_1_5.rst>`_
   * - top-21-eco15-4
     - top
     - as top-21-eco15-2, every other net held; 19 nets, M1 to M4 changed
     - not timed
     -
     -
     - not recorded
     - 0 router markers
     - 4,480
     -
     - 7.8%
     - `ECO of 1.5 <eco_1_5.rst>`_
   * - top-21-eco15-5
     - top
     - GDS and sign-off, SIGNOFF PASS; release 1.5: as top-21-eco15-4, signal layers M2 and M3; 19 nets, M1 to M4 changed
     - +9.6 / +54.7 (sign-off)
     - 0
     - +9.3 (sign-off)
     - not recorded
     - 0 router markers; sign-off drc passed
     - 4,480
     - 53.0% of the core, slices and macros included
     - 7.8%
     - `ECO of 1.5 <eco_1_5.rst>`_
   * - slice-21
     - slice
     - GDS; fixes P1 to P4 with the latest hash written at the lookup, 80 slots; placed at 58.1%, outside the target
     - +64.9 (router)
     - 0
     - +10.4 (router)
     - not recorded
     - not recorded
     - 6,019 (placed)
     - 58.1% placed
     - not recorded
     - `release 1.6 <release_1_6.rst>`_
   * - slice-22
     - slice
     - GDS and sign-off, every check but record passed; as slice-21 with 72 slots
     - +77.0 (sign-off)
     - 0
     - +7.8 (sign-off)
     - not recorded
     - sign-off drc passed
     - 4,710
     - 55.3% placed
     - not recorded
     - `release 1.6 <release_1_6.rst>`_
   * - top-22
     - top
     - GDS; slack and electrical passed in sign-off, equiv failed on ``request_copy_q[21]`` (row P6)
     - met (sign-off, figure not kept)
     - 0
     - met (sign-off)
     - 6 tracks
     - 0 router markers
     - not recorded
     -
     - not recorded
     - `release 1.6 <release_1_6.rst>`_
   * - slice-23
     - slice
     - GDS; latest hash written in S1 by merges alone (row V1), 64 slots
     - +86.8 (router)
     - 0
     - +10.6 (router)
     - not recorded
     - not recorded
     - not recorded
     - 53.7% placed
     - not recorded
     - `release 1.6 <release_1_6.rst>`_
   * - top-23
     - top
     - GDS; equiv failed on ``request_copy_q[60]`` (row P6)
     - +0.8 (router, global route)
     - 0
     - +9.7 (router, global route)
     - not recorded
     - not recorded
     - not recorded
     -
     - not recorded
     - `release 1.6 <release_1_6.rst>`_
   * - slice-24
     - slice
     - GDS and sign-off, SIGNOFF PASS; release 1.6: as slice-23 with the scan order of row P6
     - +98.3 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 7 tracks
     - 0 router markers; sign-off drc passed
     - 4,520
     - 55.1%
     - 1.3%
     - `release 1.6 <release_1_6.rst>`_
   * - top-24
     - top
     - GDS and sign-off, SIGNOFF PASS; release 1.6: the scan order of row P6
     - +25.2 / +37.1 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 7 tracks
     - 0 router markers; sign-off drc passed
     - 4,715
     - 53.3% of the core, slices and macros included
     - 7.6%
     - `release 1.6 <release_1_6.rst>`_

Runs top-place-1 to 8 read a stand-in abstract of the slice. Runs
top-place-10 to 12 have the top's RTL with lane FIFOs of six entries and
the port synchronizer ``u_rst_ports`` (19,577 cells after synthesis, of
which 6,617 registers). Run times on 8 threads, from a synthesized
netlist and with the timing sessions of every mode: ``make place-slice``
1 min 6 s, ``make place-top`` 1 min 31 s to 1 min 49 s.

Run make-signoff-1 rebuilt slice-16 and top-17 from a clean checkout of
commit 49da2c5 with ``make signoff`` and passed every step, with the same
figures (`make-signoff-1 <make_signoff_1.rst>`_).

Runs slice-17 and top-18 came from the sources of commit 4f21584, built in
a second checkout (`closure <closure_slice_17_top_18.rst>`_). Release 1.0,
commit 4e08332, rebuilt them from a clean checkout with ``make signoff
SIGNOFF_FLAGS=--release``: every step passed in 89 min 8 s, with the same
final DEFs (`release 1.0 <release_1_0.rst>`_). Further drc seeds on these
layouts are in `DRC coverage <drc_coverage.rst>`_.

Runs slice-18 and top-19 were the first builds with the scan chains
ordered after the clock tree and the hold delay cells; trials between them
and slice-19 and top-20 are in the repair record. Runs slice-19 and
top-20 were built from commit d7a7cd3 with ``make signoff`` in a second
checkout, and every step passed (`repair <repair_slice_19_top_20.rst>`_).
Release 1.1, commit 9092a69, rebuilt them from a clean checkout with
``make signoff SIGNOFF_FLAGS=--release``: every step passed, with the same
final DEFs (`release 1.1 <release_1_1.rst>`_).

Runs top-eco-1 to 4 are ECOs of release 1.1's routed top, the last of
which is release 1.2 (`ECO <eco_1_2.rst>`_). The ECO's incremental global
route reported no overflow figure. Release 1.2, commit 2b50343, rebuilt
slice-19 and top-20 from a clean checkout and applied the ECO with ``make
signoff SIGNOFF_FLAGS=--release``: every step passed, with the final DEFs
of slice-19, top-20 and top-eco-4 (`release 1.2 <release_1_2.rst>`_).

Runs slice-20 and top-21 are release 1.3, built from the folded RTL with
the spare cells and the revision ties. The trials of the spare cells
before them (pitches, the spare flops' clock, a slice without spares) are
in the release record (`release 1.3 <release_1_3.rst>`_). Release 1.3,
commit 9dc41e2, rebuilt them from a clean checkout with ``make signoff
SIGNOFF_FLAGS=--release``: every step passed in 113 min 4 s, with the same
final DEFs.

Runs top-21-eco-1 to 3 are metal ECOs of release 1.3's routed top, the
last of which is release 1.4 (`ECO of 1.4 <eco_1_4.rst>`_). They differ only in
the signal layers of the incremental route, and each changed the wires of
the same four nets and no cell. Release 1.4, commit 492d262, rebuilt slice-20 and top-21
from a clean checkout, applied the ECO and signed off all three with
``make signoff SIGNOFF_FLAGS=--release``: every step passed in 126 min
31 s, with the final DEFs of slice-20, top-21 and top-21-eco-3
(`release 1.4 <release_1_4.rst>`_).

Runs top-21-eco15-1 to 5 are metal ECOs of release 1.4's routed top, the
last of which is release 1.5 (`ECO of 1.5 <eco_1_5.rst>`_). The first has
the RTL as reviewed; the rest have the fix of review row M3. They differ
in the signal layers of the incremental route and in whether the nets
that the ECO does not touch are held during the detailed route.
Release 1.5, commit fa89075, rebuilt slice-20, top-21 and top-21-eco-3
from a clean checkout, checked top-21-eco-3's DEF hash, applied the ECO
of release 1.5 and signed off the slice and top-21-eco15-5 with ``make
signoff SIGNOFF_FLAGS=--release``: every step passed in 133 min 13 s, with the
final DEFs of slice-20, top-21, top-21-eco-3 and top-21-eco15-5. The
first release run, of commit 2c487c7, failed only ``drc-changed``, since
sign-off's DRC sample missed one changed window; the drc check at seed 1
covers it (`release 1.5 <release_1_5.rst>`_).

Runs slice-21 to 24 and top-22 to 24 are release 1.6, a new layout of both
levels with the fixes of design review rows P1 to P6 and V1. The first
two slices differ in ``OPEN_PARTIALS`` and the third in where the latest
hash is written; top-22 and top-23 failed sign-off's equivalence on a
scan order fault, which top-24 fixes (`release 1.6 <release_1_6.rst>`_).
