slice-12 to slice-15: clock tree, routing and the first sign-off
=================================================================

These runs take the slice-11 netlist (26,051 cells after synthesis) from
placement to GDS. The tree is built of ``BUFx12`` with
``-max_skew 30 -max_sink_slew 60`` (ps), and the constraints are read again
after the tree, as in slice-05. Each run starts from the stage that changed.
On 8 threads the whole layout, from the synthesized netlist to the GDS and
the timing of the four constraint files, takes 3 min 16 s.

Macro clocks
~~~~~~~~~~~~

The macros' clock pins are taken off the clock before the tree and joined
again after it. Of the 6,071 flops, 5,272 sit behind clock gates, and the
flops that write and read the macros are all among them, so no leaf near
a macro can take its clock. In slice-12 each macro was hung on the nearest
ungated leaf, 19 to 35 um away. Its clock then arrived late, and hold repair
at the macros' inputs, whose hold time is 50 ps, took 4,201 buffers.

From slice-13 on, each macro gets a buffer of its own beside its clock pins,
fed from the ungated tree one level above the leaves, so the macro is clocked
about one stage before the flops. Hold buffers after the tree fell to 2,513.
The two clock pins load 50 fF, and a ``BUFx4`` there gave 72 ps of slew at
the fast corner (router's timing report, quoted in Team tools, section Log
excerpts).

slice-14 uses a ``BUFx12``, and hold buffers after the tree fell to 1,646.

Routing markers at a flipped macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

slice-13 routed in 27 s but left 407 markers, all on M4 at x = 58.49 um:
228 of metal spacing, 91 of end-of-line spacing, 45 of corner spacing and
43 of end-of-line keep-out, 24 of them at pins hemmed in by obstructions or
supply wires (Team tools, section Log excerpts).

That is the pin edge of ``u_bank1.u_ram_hi.u_macro``, flipped (``MY``) at
x = 50.174 um, where each pin stands 48 nm from the end of one of the macro's
own M4 supply bars. The other flipped macro, at the core's west edge, routed
clean. slice-14 moves every flipped macro west to a multiple of 0.432 um
from the core's edge, so that its pins meet the M3 and M5 tracks and the
sites as those of the west macro do. ``u_bank1.u_ram_hi`` now stands at
49.896 um, and the router ends with no marker.

Hold after routing
~~~~~~~~~~~~~~~~~~

The timing script read the routed stages without wires at first
(``extract_parasitics`` annotates timing only with ``-for_timing``), and
showed hold misses of up to 37 ps that were not there. It now extracts with
that option, before and after the constraints are read. A hold repair on
extracted wires, with its own reroute, runs after detailed routing (a hook in
``tools/``, with the same 6 ps margin as the earlier stages). In slice-14 it
found nothing to do. In slice-15 it found five ends under the margin,
sized 391 cells, added 600 buffers and routed them clean.

IR drop
~~~~~~~

The first sign-off run (slice-14) passed every layout and timing check and
failed ``ir``::

   FAIL  ir           0 of 2 items passed, 1782 s
           fail drop/VDD: 0.75271 % (at most 0.6), 5.27 mV at u_bank1.u_ram_lo.u_macro (74.714, 18.048)
           fail drop/VSS: 0.666 % (at most 0.6), 4.66 mV at u_bank1.u_ram_lo.u_macro (74.714, 17.664)

The four macros draw 34.1 of the slice's 43.5 mW. The worst drop is at the
two outer macros, and the worst standard cell (4.05 mV) sits beside
``u_bank1.u_ram_lo``. slice-15 halves the pitch of the M5 straps over the
macros, from 2.7 to 1.35 um.

.. list-table::
   :header-rows: 1

   * -
     - slice-12
     - slice-13
     - slice-14
     - slice-15
   * - macro clock
     - nearest ungated leaf
     - own ``BUFx4``
     - own ``BUFx12``
     - own ``BUFx12``
   * - ``u_bank1.u_ram_hi`` x (um)
     - 50.174
     - 50.174
     - 49.896
     - 49.896
   * - M5 pitch over macros (um)
     - 2.7
     - 2.7
     - 2.7
     - 1.35
   * - tree latency, skew (ps)
     - 213.6 to 242.6, 29.0
     - 213.6 to 242.6, 29.0
     - 224.4 to 246.7, 22.3
     - 225.0 to 244.7, 19.7
   * - clock buffers
     - 474
     - 474
     - 487
     -
   * - hold buffers: tree, global route, after routing
     - 4,201, not run, not run
     - 2,513, 570, not run
     - 1,646, 599, 0
     - 2,013, 602, 600
   * - global route
     - not run
     - 5 edges over, tightest 112%
     - 3 edges over, tightest 103%
     - 4 edges over, tightest 104%
   * - router markers
     - not run
     - 407
     - 0
     - 0
   * - WNS func, slow (ps)
     - +5.7 (tree)
     - +30.0 (tree)
     - +67.9
     - +67.9
   * - hold, fast (ps)
     - +5.5 (tree)
     - +6.1 (tree)
     - +5.5
     - +10.5
   * - utilization
     - 59% (tree)
     - 58% (global route)
     - 57.1%
     - 57.7%

Edges over are global routing cells whose demand exceeds the derated
capacity, all with free tracks. Figures of slice-14 are sign-off's, those
of the other runs the router's with its own extraction or estimates. The
tree figures are the tree builder's before repair.

Sign-off of slice-14
~~~~~~~~~~~~~~~~~~~~

The whole run took 31 min 10 s with ``-j 8``. Setup and hold by mode and
corner (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func, bist
     - 0.068
     - 0.216
     - 0.242
     - 0.021
     - 0.012
     - 0.006
   * - shift
     - 5.796
     - 5.850
     - 5.879
     - 0.021
     - 0.012
     - 0.006

Clock latency 222.6 ps, skew 25.3 ps, port skew 13.0 ps, clock slew
24.3 ps. Wire 198,873 um, 333,232 vias, power 43.5 mW. ``clocks``,
``electrical``, ``slack``, ``routing``, ``drc``, ``lvs`` and ``equiv``
passed, and ASAP7 has no antenna rules. Besides ``ir``, two checks failed:

- ``gatesim``, on the BIST run with ``+sram_fault=u_slice2.u_bank1.u_ram_hi.u_macro``,
  for the synthesized and the final netlist alike. In the flat netlist the
  macro is the escaped instance ``\u_u_bank1.u_ram_hi.u_macro``, so the
  model's test of its own path matches no macro, no fault is planted and
  BIST reports none. With ``+sram_fault=u_macro`` all 20 macros take the
  fault and the run passes. The layout has no part in it. It stands in
  ``signoff/pending``.
- ``record``: ``runs/signoff.csv`` had no row for the slice yet.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A first version of the hook after the tree hung each macro on the nearest
  leaf whose driver was a buffer, which put all four behind clock gates.
  That run was discarded.
- The timing of slice-13 after routing was read without wires, so its
  routed figures are left out.
- The drc check runs the flow's deck on 36 of the die's 112 windows.
- The macro's power is its Liberty's and the 3 mW that the limits add, so
  the drop at the macros is an estimate.
