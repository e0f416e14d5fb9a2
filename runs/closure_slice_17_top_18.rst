Closure of the layout review: slice-17 and top-18
=================================================

A review of the signed-off layouts of slice-16 and top-17 found seven
items (Design review, section Review of the signed-off layouts). Four of
them changed the layouts: two constraints that bought hold margin nobody
needed, an RTL change for the BIST collar rule, and a scan stitch fix that
the rebuilt top called for. Runs slice-17 and top-18 are both levels
built from the sources of commit 4f21584 in a second checkout, and both
sign-off runs end in SIGNOFF PASS inside the locked outlines. Release 1.0
rebuilt them from a clean checkout with the same final DEFs.

Where the cells went
--------------------

``make cell-growth`` splits the placed cells by the cause that the flow's
instance names give, and checks the split against the stage logs.
Sign-off counts placed cells without macros, blocks, endcaps, taps and
fill, and so does this table.

.. list-table::
   :header-rows: 1

   * - cells
     - slice-16
     - slice-17
     - top-17
     - top-18
   * - after synthesis
     - 26,051
     - 26,221
     - 19,566
     - 19,500
   * - synthesized cells kept
     - 25,714
     - 26,079
     - 19,539
     - 19,460
   * - tie cells
     - 256
     - 256
     - 269
     - 270
   * - clock tree
     - 478
     - 462
     - 441
     - 689
   * - port buffers
     - 314
     - 311
     - 697
     - 556
   * - hold repair
     - 3,097
     - 1,600
     - 7,008
     - 4,934
   * - setup and design-rule repair
     - 1,612
     - 1,406
     - 4,233
     - 4,381
   * - placed
     - 31,471
     - 30,114
     - 32,187
     - 30,290
   * - growth over synthesis
     - +20.8%
     - +14.8%
     - +64.5%
     - +55.3%

With four slices, the block places 150,746 cells against 158,071 before
(the requirements estimate about 120,000). Hold repair was the largest
cause at both levels, and most of what it now places is real: at the
fast corner the scan shift paths from one flop's output to the next
flop's scan input are the shortest paths of the design, and at the top
the repair's own log names such ``SI`` pins as its last endpoints. The
top's setup and design-rule repair comes mostly from the long lanes
through the channels (``rebuffer`` and ``load_slew`` cells).

Hold margin that no check needed
--------------------------------

- The top repaired every core-clock input against a minimum input delay
  30 ps below its budget, because flat timing took the port budgets from
  the mean over every register of the flat design, the slices' included.
  The flat view now reads the top's resolved SDC, whose reference is the
  register that the top's own sign-off takes (Timing budgets, section
  Slice ports), so the margin went. At the clock tree stage, judged on
  the top alone before the slice changed, hold buffers fell from 3,780
  to 2,811 and func setup rose from +25.5 to +35.2 ps; at global route
  from 3,239 to 3,049 and from -1.2 to +44.8 ps.
- Every lane, control and BIST input of the slice is launched by a
  register of the top, so its minimum input delay is now the top's
  shortest launch, 14 ps, in place of 0. At the clock tree stage, judged
  on the slice alone, hold buffers fell from 2,504 to 2,387. The scan
  inputs keep 0, since they run from the top's pins.

The rest of the drop came with the RTL change below, which gave the
slice's read port a path of its own: the slice's hold buffers at the
clock tree stage fell to 1,088.

BIST collar
-----------

The new collar check found two gates of BIST on ``raddr_in`` and
``ren_in`` of the four slice macros of slice-16: the issue stop, which
takes the BIST select, ahead of the collar's mux, which synthesis had
merged with the read-row select. The slice now gives its macros a read
enable and row without the select, which the collar applies anyway, and
synthesis keeps the nets on both sides of the read port's muxes. The
check passes on slice-17 and top-18, with one gate on every pin.

Keeping the nets costs the slice setup margin, because the row select and
the collar's mux can no longer share a gate. A run with the two hold
changes and the new read enable but without the kept nets signed off the
slice at +76.8 ps (its drc failed on a GDS streamed with a stale layer
map, so it is not counted); with the kept nets the slice signs off at
+52.2 ps.

Scan chain ends
---------------

The rebuilt top placed the first stage of the status crossing's
acknowledge synchronizer at the end of chain 39, and sign-off's crossings
check failed, because that stage then drove ``scan_out[39]``. The stitch
now moves a synchronizer's first stage one place in from the end of a
chain. No slice chain holds a synchronizer.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice-16
     - slice-17
     - top-17
     - top-18
   * - setup at SS, func (bist)
     - +70.6 ps
     - +52.2 ps
     - +6.8 (+38.7) ps
     - +52.6 (+74.7) ps
   * - hold at FF
     - +7.0 ps
     - +6.3 ps
     - +5.7 ps
     - +1.7 ps
   * - clock latency, skew, slew
     - 217, 35.5, 23.5 ps
     - 223, 20.3, 23.4 ps
     - 380, 18.1, 28.1 ps
     - 388, 25.6, 22.8 ps
   * - static IR drop (worst rail)
     - 0.47%
     - 0.49%
     - 1.39%
     - 1.39%
   * - utilization
     - 57.9%
     - 56.5%
     -
     -

The top's hold slack at FF is +1.7 ps against +5.7 ps, inside the flow's
5 ps hold margin, because the repair works against the slice's timing
views and sign-off then reads the routed top. Flat timing, which times
both levels from their own netlists, is in the run record Own checks.

Worst paths
-----------

``make worst-paths`` wrote the five worst setup and hold paths of every
level, mode and corner, and of the flat view, to the run record Worst
paths, from the sign-off folders of slice-17 and top-18. The worst of
each, and what would be tried next if margin were needed:

.. list-table::
   :header-rows: 1

   * - view
     - worst path
     - where the delay goes
     - next step
   * - slice setup, SS, +52.2 ps
     - ``u_bank0.s1_fill`` to the tracker's expiry pick
       (``pick_row_q[1]``)
     - 853 ps of cells in a chain of wide AND gates, 14 ps of wire; the
       capture clock is 37 ps earlier than the launch
     - a later clock on the pick registers (useful skew), since their
       own outputs have margin; the pick is already registered twice
   * - slice hold, FF, +6.3 ps
     - one input FIFO entry to the next (scan shift path)
     - 29 ps of cells, no wire; the capture flop is clocked 21 ps late
     - a hold buffer on the scan input, or a stitch that keeps
       neighbours on one clock leaf
   * - top setup, SS, +52.6 ps
     - ``ing_data[0]`` into the ingress skid buffer
     - the 500 ps input budget, then 343 ps of cells, the largest a full
       adder (``FAx1``) of the lane computation
     - an SLVT swap of the adder and its drivers; the budget is the
       specification's and stays
   * - top hold, FF, +1.7 ps (SS +3.6 ps)
     - ``ing_data[367]`` into ``port[5]``'s skid buffer
     - 47 ps of cells and wire from the pin against a capture flop
       clocked 36 ps after the reference register
     - a hold margin of 10 ps on the ingress inputs alone, or the skid
       flops placed on a leaf nearer the mean; the 30 ps on every input
       that was removed is not needed for it
   * - flat setup, SS, +48.1 ps
     - ``port[4]``'s skid buffer to lane 0's sender
     - 842 ps of cells across the crossbar, 25 ps of wire
     - the same crossbar path as the top's own; an SLVT swap there
   * - flat hold, FF, +1.7 ps
     - the top's ``ing_data[367]`` path, as at the top alone
     - as at the top
     - as at the top
