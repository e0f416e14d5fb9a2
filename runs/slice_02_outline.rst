slice-02: outline of 80 x 124 um
================================

The first placement of the slice RTL used the outline of the plan,
80 x 124 um, with the core 1.08 um inside the die. Timing closed with room
to spare, but the placed cells filled 55% of the core against the target
of 54%.

::

   Design area 5211 um^2 54% utilization.
   Sequential cell                        5769    2103.22
   Macro                                     4    1123.58
   Tap cell                               1929      56.25

The flow rounds the figure down. Over the placed core of 77.81 x 121.77 um
the area is 55.0%. The plan's 9,800 um2 rested on estimated cell counts,
and the scan flops (0.073 um2 more than a plain flop, 420 um2 over 5,769
flops) were not in it.

We kept the width, which the top's row of three slices fixes, and grew the
die to 126 um. At 54% the 5,202 um2 of slice-03 need 9,634 um2 of core,
which is 123.8 um of height. See the floorplan note, section Slice.

.. list-table::
   :header-rows: 1

   * -
     - slice-02
     - slice-03
   * - die (um)
     - 80 x 124
     - 80 x 126
   * - core (um2)
     - 9,475
     - 9,622
   * - placed area (um2)
     - 5,211
     - 5,202
   * - utilization
     - 55.0%
     - 54.1%
   * - WNS func, slow (ps)
     - +39.6
     - +55.5

The pins of slice-02 were packed at the least spacing in the middle of
each bank's span (bank 0 lanes between 15.7 and 28.5 um). slice-03 spreads
them at four M5 tracks, so they cover 4.2 to 29.7 um.

The top's die, channels and M7 straps were planned on 124 um slices and
must follow the 2 um change.
