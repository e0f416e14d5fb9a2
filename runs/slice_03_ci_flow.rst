slice-03: CI flow, checks and equivalence
=========================================

This run is the reference for the CI flow of the slice: synthesis,
floorplan and global placement, then the checks of
``flow/scripts/slice_checks.tcl``. From a clean build folder it took
1 min 49 s on 8 threads. Detailed placement and the timing of all four
constraint files took another 42 s.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - synthesis
     - 46 s
   * - floorplan, macros, taps, grid
     - 10 s
   * - global placement, scan stitching, pins
     - 23 s
   * - checks
     - 6 s
   * - resize and detailed placement
     - 17 s
   * - equivalence, synthesized and placed netlists
     - 34 s
   * - sign-off's early run on ``3_place.def``
     - 2 min 39 s

The steps of the flow add up to less than the total, because each one
starts a new session and reads the libraries of both corners.

Timing at the slow corner after detailed placement, with scan flops,
232 clock gates, 5% derates (10% on the macros) and 30 ps of uncertainty:

.. list-table::
   :header-rows: 1

   * - constraints
     - WNS (ps)
     - TNS (ps)
   * - ``rcp_slice.sdc`` (flow, scan_en free)
     - +55.5
     - 0
   * - ``rcp_slice_func.sdc``
     - +55.5
     - 0
   * - ``rcp_slice_bist.sdc``
     - +55.5
     - 0
   * - ``rcp_slice_shift.sdc``
     - +5,726.5
     - 0

The worst paths run from the S1 registers of a bank (``s1_row``,
``s1_slot``) through the merge to the write data and addresses of its
macros, 865 ps against 920 ps required::

   Startpoint: u_bank0.s1_row[1]$_DFF_P_
   Endpoint: u_bank0.u_ram_lo.u_macro
                   26.5    0.7  864.5 v u_bank0.u_ram_lo.u_macro/wdata_in[60] (fakeregfile_128x64)
                                920.0   data required time
                                 55.5   slack (MET)

Cells after placement: 25,999, of which 431 (1.7%) are SLVT, all of them
port and repair buffers. The eight chains hold 721 or 722 flops each.

Checks seen failing
~~~~~~~~~~~~~~~~~~~

We ran the checks once on a broken copy of the placed database and a
broken SDC: one macro moved and unfixed, one flop's VDD pin disconnected,
a ``set_load`` on a port that does not exist and the output delays of the
message lanes removed. The run exited non-zero with::

   CHECK FAILED: 1 constraints match nothing
   CHECK FAILED: unconstrained endpoints, unclocked registers or loops
   CHECK FAILED: macro u_bank0.u_ram_hi.u_macro is not fixed
   CHECK FAILED: supply pin u_tracker.valid_q\[3\]$_SDFF_PP0_/VDD is unconnected

On the real database all four pass. The supply check runs in its
floorplan form, because cells are not on their rows yet after global
placement. In that form it also failed, on both nets, on a grid built
without the macro grid, where the four macros' supply pins were cut off
from the straps. A macro overlap and a macro off the grid were not
provoked.

Equivalence
~~~~~~~~~~~

Both the synthesized netlist and the netlist of the global placement,
with its stitched chains, were proved equal to the RTL, with ``scan_en``
held at 0 and ``scan_out`` taken off both sides of the second. The first
placed check took 13 min 42 s. Given synthesis's stages as hints, as the
synthesized check already was, it took 14 s, so CI stays well inside its
time.

Sign-off's early run on ``3_place.def`` passed lock, placement (taps),
exceptions, constrained and sdc.
