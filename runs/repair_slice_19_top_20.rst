Repair at its causes: slice-19 and top-20
=========================================

Release 1.0 (runs slice-17 and top-18) placed 150,746 cells in the block,
and everything above synthesis was repair: 11,334 hold cells, 9,905 setup
and design-rule cells, 2,537 clock buffers, 1,800 port buffers and 1,294
tie cells. We split each kind of repair by the paths it serves, removed
what a plan does better at its cause, and rebuilt both levels. Runs
slice-19 and top-20 are the result, built from commit d7a7cd3 with
``make signoff`` in a second checkout, where every step passed in 80
minutes. Both levels sign off with every target of release 1.0 held.
The RTL did not change.

Where the cells went
--------------------

``make cell-growth`` gives the causes by the names that the flow gives its
cells. The block counts four slices and the top.

.. list-table::
   :header-rows: 1

   * - cells
     - slice-17
     - slice-19
     - top-18
     - top-20
     - block, 1.0
     - block, 1.1
   * - after synthesis
     - 26,221
     - 26,221
     - 19,500
     - 19,468
     - 124,384
     - 124,352
   * - synthesized cells kept
     - 26,079
     - 25,896
     - 19,460
     - 19,414
     - 123,776
     - 122,998
   * - tie cells
     - 256
     - 256
     - 270
     - 270
     - 1,294
     - 1,294
   * - clock tree
     - 462
     - 458
     - 689
     - 489
     - 2,537
     - 2,321
   * - port buffers
     - 311
     - 311
     - 556
     - 638
     - 1,800
     - 1,882
   * - hold repair
     - 1,600
     - 232
     - 4,934
     - 1,389
     - 11,334
     - 2,317
   * - setup and design-rule repair
     - 1,406
     - 1,281
     - 4,381
     - 3,945
     - 9,905
     - 9,069
   * - placed
     - 30,114
     - 28,434
     - 30,290
     - 26,145
     - 150,746
     - 139,881

The top's synthesis reads the slice's slow Liberty view, which each new
slice layout changes, so the top's count after synthesis moved by 32
cells.

Hold repair by path class
-------------------------

``make repair-classes`` follows each hold cell through the chain of added
buffers to the pins it drives and back to its driver, and sorts it by the
path that it fixes. An endpoint is a pin that a hold chain ends on, and the
last columns give the hold cells per endpoint, which is the number of
buffers on each repaired path.

.. list-table::
   :header-rows: 1

   * - level, class
     - release 1.0: cells (endpoints, mean, max)
     - release 1.1: cells (endpoints, mean, max)
   * - slice, scan shift, flop to flop
     - 1,463 (1,413, 1.04, 2)
     - 135 (131, 1.03, 2)
   * - slice, scan shift, scan input to first flop
     - 21 (8, 2.62, 3)
     - 11 (8, 1.38, 2)
   * - slice, input ports
     - 42 (128, 1.12, 2)
     - 24 (24, 1.00, 1)
   * - slice, macro inputs
     - 1 (1, 1.00, 1)
     - 0
   * - slice, other functional
     - 73 (73, 1.00, 1)
     - 62 (61, 1.02, 2)
   * - top, scan shift, flop to flop
     - 3,007 (2,695, 1.12, 3)
     - 78 (71, 1.10, 3)
   * - top, ingress skid inputs
     - 795 (534, 2.94, 6)
     - 636 (525, 1.77, 5)
   * - top, slice outputs
     - 88 (48, 1.83, 3)
     - 140 (62, 2.26, 3)
   * - top, macro inputs
     - 966 (470, 2.50, 6)
     - 142 (126, 1.13, 3)
   * - top, other functional
     - 78 (209, 1.88, 5)
     - 393 (202, 2.00, 4)

In release 1.0 the scan shift paths took 1,484 of the slice's 1,600 hold
cells and 3,007 of the top's 4,934. Hold at the top's other classes moves
between classes from run to run, because a cell that serves several
endpoints takes the first class in the table's order.

Scan shift hold
~~~~~~~~~~~~~~~

The chains were stitched by location after global placement, before the
clock tree, so a flop's successor often sat on another leaf and was
clocked up to about 20 ps later. The chains are now ordered again after
the tree (``flow/scripts/scan_reorder.tcl``). Each chain keeps its ports
and its share of the flops; the flops of a level are dealt to its chains
in strips of whole leaves, west to east, and each chain runs through its
leaves from the latest clock arrival at the fast corner to the earliest,
each leaf's flops by nearest neighbour. The old rules hold: 8 chains in
each slice and 8 at the top, none over 1,000 flops, a synchronizer's first
stage never at a chain's end, and the APB chain on ``pclk``. The stitch
after placement keeps its own list for the placed layout, and the scan
shift check and the chain list read the new one of the routed layout.

The reorder's own count on slice-19: 5,674 links within a leaf, 389 to a
leaf clocked no later, and none to a later leaf. To measure the reorder
alone, both levels were built again from d7a7cd3 with the reorder left
out:

.. list-table::
   :header-rows: 1

   * - scan shift hold cells
     - ordered by location
     - ordered by clock arrival
   * - slice, routed
     - 833
     - 146
   * - top, after the clock tree
     - 1,789
     - 35

Without the reorder the top's global route failed (GRT-0116), so its
figure is the clock tree stage's.

Hold delay cells
~~~~~~~~~~~~~~~~

The don't-use pattern ``*xp*_ASAP7*``, which both levels take over from
the platform, bars the kit's hold delay cells ``HB1xp67`` to ``HB4xp67``
(at FF 11 to 30 ps for a BUFx2's 12 ps, at up to 1.4 times its area), so
release 1.0 repaired hold with BUFx2 and BUFx4 only. Timing repair now runs
setup with them barred and then hold with the LVT ones allowed, after the
tree, after global routing and in the router's repair after detailed
routing (``flow/scripts/hold_repair.tcl``). Sign-off accepts them: every
check of slice-19 and top-20 passes with 232 and 1,389 of them in
place. Built again from d7a7cd3 with the delay cells barred:

.. list-table::
   :header-rows: 1

   * - figure
     - delay cells barred
     - delay cells allowed
   * - slice hold cells
     - 255
     - 232
   * - top hold cells
     - 2,069
     - 1,389
   * - top placed cells
     - 26,928
     - 26,145
   * - slice cell area (um2)
     - 5,736
     - 5,719
   * - top cell area, slices and macros included (um2)
     - 49,158
     - 49,059
   * - slice power less the macros' (mW)
     - 9.08
     - 9.04
   * - top power less the slices' and macros' (mW)
     - 17.32
     - 16.60

Power is sign-off's ``power`` check on each build. Most of the saving is
at the top, whose ingress and macro paths need 50 ps or more each. The slice's remaining paths need one cell either way.

Macro and skid clocks
~~~~~~~~~~~~~~~~~~~~~

The flit buffer macros ask for 50 ps of hold. Each hung on a BUFx12 fed one
level above the leaf of the nearest flop. On run top-19 (the first build
with the reorder) that put ``u_ram3`` 51 ps after the flops that write it
at FF, and release 1.0 had 966 hold cells at the top's macro inputs. It
also fed ``u_ram0`` from a net behind the request unit's clock
gate, which would have gated the macro's clock. Both levels now feed each
macro's buffer from the nearest net of the ungated tree whose fast-corner
arrival lies 20 to 40 ps before the registers' mean, and move the feed up
the tree while the macro still clocks less than 5 ps before the mean
(``flow/scripts/macro_clocks.tcl``). The top's macro inputs took 142 hold
cells on top-20, and the slice's none.

The ingress skid buffers' gated branches clocked their flops up to 40 ps
after the reference register at FF (top-19), so every ingress input needed hold delay.
Each skid buffer's clock gate now hangs on the net that feeds its leaf
buffer, one buffer earlier. Ingress hold cells fell from 795 to 636, with
fewer on each path (mean 1.77, from 2.94). The earlier gates now bind the
top's setup: the worst path of top-20 runs from ``ing_valid[4]`` to the
enable of port 4's slot 1 clock gate, at +27.4 ps (func, SS).

Hold margins
~~~~~~~~~~~~

Release 1.0's top repaired hold to 5 ps above its 8 ps uncertainty,
because the slice's views once came from its placed database. Sign-off
read the top's worst hold path (``ing_data[367]`` into ``port[5]``'s skid
buffer) at +1.7 ps. Timed by the router on top-18's final database, the
path read +1.81 ps with the flow's own extraction and +1.90 ps with
sign-off's SPEF, so the flow's extracted view was within 0.2 ps of
sign-off's. The loss against the repair's 5 ps came from global routing's
estimates, on which the top's last hold repair ran; the top had no repair
on extracted parasitics. The slice's worst internal hold path
read +6.3 ps both alone and in flat timing.

The top now has the slice's repair after detailed routing on extracted
parasitics (``tools/top_route_post.tcl``), and the margins are what these
differences justify: 2 ps at the top, which keeps its hold at FF at or
above release 1.0's +1.7 ps, and 1 ps in the slice, in place of 6. On the
new layouts the flow's extracted hold read +10.6 ps in the slice and
+6.2 ps at the top, against sign-off's +10.3 ps and +6.7 ps at FF, and the
top's repair after routing found no path under its margin.

Setup and design-rule repair by class
-------------------------------------

.. list-table::
   :header-rows: 1

   * - level, class
     - release 1.0
     - release 1.1
   * - slice, long wire (16 pins or fewer, 100 um or more)
     - 13
     - 15
   * - slice, fanout (over 16 pins)
     - 1,142
     - 858
   * - slice, other
     - 251
     - 408
   * - top, lane placed in a south channel
     - 704
     - 687
   * - top, lane across the band
     - 468
     - 269
   * - top, lane across a channel
     - 1,123
     - 1,086
   * - top, long wire
     - 594
     - 657
   * - top, fanout
     - 921
     - 570
   * - top, other
     - 571
     - 676

The largest fanout tree of both levels was ``scan_en``: 289 cells in each
slice and 267 at the top. Every mode that sign-off times holds
``scan_en`` by case analysis, so no path from it is ever timed there, but
the flow timed it at the core clock and built a fast tree. The flow now
leaves the paths from ``scan_en`` to slew and load repair
(``flow/scripts/scan_enable.tcl``, a false path in the flow's sessions
only), and the tree takes 119 cells in a slice and 51 at the top.

Two more changes were judged at the clock tree stage or global route and
kept:

- The slice is placed at a density of 0.70 in place of 0.62, which
  shortened its wires: 28,434 placed cells against 28,718 in the trial at
  0.62, at the same setup slack (+69.3 ps and +69.9 ps, flow, func).
- The top's lanes (the nets of the slices' pins and of the ingress ports)
  are kept on M4 to M7 by the router's own command
  (``tools/top_lanes.tcl``): 26,145 placed cells against 26,312 without,
  and +25.0 ps against +20.3 ps at global route (func). The lanes took
  2,042 repair cells on top-20, against 2,295 in release 1.0.

With fewer hold cells on its ingress paths, the top's worst setup path at
the clock tree stage read +48.9 ps (func), against +2.2 ps on top-18.

Not kept, or not possible:

- Port buffers: sign-off's ``electrical`` check requires a buffer or a pad
  on every digital port, so the slice's input buffers stay even where a
  top register drives the pin over a short wire.
- Tie cells: sharing one tie among 16 or 4 bits of a macro's write mask
  was undone by the router's design repair, which gives every pin of a
  block its own tie (RSZ-9912), so the 256 ties of each slice stay.
- Placement with the timing-driven buffers dropped (``GPL_KEEP_OVERFLOW
  = 0``) saved 117 slice cells but cost 59 ps of setup.
- The router's option to spend slack on area in placement and repair
  changed the slice's placed cells by -178, -35 and +255 in three trials,
  and cost 18 to 41 ps of setup.
- The top at a placement density of 0.55 missed setup by 40.3 ps at global
  route.
- Power recovery in the repair after routing took the slice's setup from
  +70.0 to +3.1 ps, and with the slice's slower views the top's placement
  read -106.6 ps against +91.5 ps. The flow's own power recovery at global route
  (``RECOVER_POWER = 100``) took the top to -93 ps and then stopped the
  stage (STA-0103).

Power
-----

Sign-off's ``power`` check runs the workload at 1.0 GHz on the final
netlist with its parasitics. The top's figure includes its four slices and
four flit buffer macros, so its own logic is the total less the macros'
and slices' share.

.. list-table::
   :header-rows: 1

   * - mW
     - slice-17
     - slice-19
     - top-18
     - top-20
   * - total
     - 43.21
     - 43.12
     - 223.99
     - 223.12
   * - macros (and slices, at the top)
     - 34.08
     - 34.08
     - 206.88
     - 206.52
   * - clock tree
     - 2.08
     - 2.05
     - 2.79
     - 2.63
   * - registers
     - 3.42
     - 3.43
     - 6.51
     - 6.49
   * - other logic
     - 3.63
     - 3.55
     - 7.81
     - 7.48
   * - leakage (in the above)
     - 0.56
     - 0.56
     - 0.59
     - 0.58

Power is lower at both levels, by 0.2% in the slice and 0.4% at the top,
where the own logic went from 17.11 to 16.60 mW. The saving is small,
because most of the hold cells that went sat on scan shift paths, which
do not switch in the workload; the top's clock tree lost 200 of its 689
buffers. Recovery where paths have slack was tried with the router's power
recovery (above) and not kept: in the slice it spent 67 ps of setup and
slowed the slice's views, and at the top sign-off's setup slack of
+27.4 ps leaves little to spend. The top's SLVT share fell from 10.1% to
9.5% (2,489 cells).

The block aim
-------------

The aim was 135,000 placed cells or fewer. The block places 139,881, so
the aim is missed after three attempts: hold repair at its causes (the
scan order, delay cells, macro and skid clocks and the margins), design
repair at its causes (``scan_en``, density and the lanes' layers), and
the placement and repair options of the list above. What limits it:
synthesis gives 124,352 cells, and clock buffers, port buffers and ties,
which sign-off or the router require, add 5,497, which leaves 5,151 for
all repair. Release 1.1 spends 11,386 on it, 9,069 of which is setup and
design-rule repair. Of that, the top's lanes take 2,042, since the
ingress ports 4 to 7 enter 135 um south of the band by the floorplan, and
the slices' nets of more than 16 pins (up to 375) take 858 in each slice.
