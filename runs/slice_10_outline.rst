slice-10 and slice-11: 80 open partials and a taller outline
============================================================

With ``OPEN_PARTIALS`` at 80 and lane FIFOs of six entries, synthesis gives
26,055 cells and 6,071 registers (4,918 um2 with the macros), against
22,656 cells and 5,509 registers in slice-09. Placed in the 80 x 129 um
outline (slice-10), the slice filled 56.9% of its core, outside the target
of 54 +/- 2::

   Design area 5607 um^2 57% utilization.
   FAIL utilization: 56.9 % of a 9854 um2 core (target 54 +/- 2): outside the band

We kept the width, which the top's row of three slices fixes, and grew the
die to 80 x 135.5 um (slice-11). At 54% the 5,607 um2 need 10,383 um2 of
core, which is 133.4 um over the 77.84 um core width, and the core sits
1.08 um inside the die on every side. The floorplan note, section Slice,
gives the derivation.

The first run at the new size did not move anything. The flow's make file
does not follow its configuration, so ``make place-slice`` reported
"Nothing to be done" for the floorplan and placement and timed the old
database again. ``floorplan-slice`` now removes the floorplan, placement
and clock tree results when the configuration or a hook script is newer
than the floorplan, and the rerun rebuilt every stage. ``floorplan-top``
does the same for the top, and also follows the slice's abstract.

.. list-table::
   :header-rows: 1

   * -
     - slice-10
     - slice-11
   * - die (um)
     - 80 x 129
     - 80 x 135.5
   * - core (um2)
     - 9,854
     - 10,358
   * - placed area (um2)
     - 5,607
     - 5,607
   * - utilization, global and detailed placement
     - 56.9%
     - 54.1%
   * - WNS func and bist, slow (ps)
     - +62.9
     - +83.5
   * - WNS shift, slow (ps)
     - +5,808.4
     - +5,813.9
   * - hold, fast, ideal clocks (ps)
     - -0.3
     - -0.3
   * - longest chain (flops)
     - 759
     - 759

In slice-11 the worst path runs from the read data of a bank 0 macro
through the merge and the fill test to a slot's age register, 25 cells
after the macro's 240 ps read (218 ps and the 10% derate)::

   Startpoint: u_bank0.u_ram_hi.u_macro
   Endpoint: u_tracker.g_slot[34].age[6]$_DFFE_PP_
        239.8  239.8 v u_bank0.u_ram_hi.u_macro/rdata_out[43] (fakeregfile_128x64)
                858.1   data arrival time
                941.6   data required time
                 83.5   slack (MET)

The close check itself, from the head of a lane FIFO through the slot
lookup to a slot's age, now has 144.2 ps to spare (21 cells, from
``u_bank1.head_data[5]`` to ``u_tracker.g_slot[15].age[9]``), against
6.5 ps in slice-09. Both figures are at placement with ideal clocks.

In slice-11, 2,616 of the 30,056 instances are SLVT (8.7%, or 9.3% without
the taps), against 14.0% in the tighter outline of slice-10. The CI checks
passed, both netlists were proved equal to the RTL (both checks with the
export in 23 s), the target check passed all 13 checks after global and
after detailed placement, and sign-off's early run on ``3_place.def``
passed lock, placement (taps), exceptions, constrained and sdc in 1 min
57 s. ``make place-slice`` took 1 min 6 s from a synthesized netlist, and
synthesis about 40 s, on 8 threads.

Not checked: the clock tree, hold after it, routing and IR drop on this
netlist.
