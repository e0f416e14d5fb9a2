Japonica-RCP top-level floorplan
================================

The top is an L. Its bounding box is 264 x 351 um, and the link layer takes
the northeast quarter (x 132 to 264, y 175.5 to 351). The four slices are hard
macros of one abstract, mirrored where needed and never rotated. The top's
own logic fills a band across the full width, the output region next to the
notch and, where the placer wants it, the strip above ``u_slice0``.

.. list-table::
   :header-rows: 1

   * - object
     - x (um)
     - y (um)
     - orientation
   * - ``u_slice1``
     - 0 to 80
     - 0 to 135.5
     - R0
   * - ``u_slice2``
     - 91.584 to 171.584
     - 0 to 135.5
     - R0
   * - ``u_slice3``
     - 183.168 to 263.168
     - 0 to 135.5
     - R0
   * - band
     - 0 to 264
     - 135.5 to 175.5
     -
   * - ``u_slice0``
     - 0 to 80
     - 175.5 to 311
     - MX
   * - flit buffer macro ``k``
     - 82.0 to 90.36
     - from 183.7 + 41.8 k, 33.6 high
     - MY
   * - output region logic
     - 92.4 to 132
     - 175.5 to 351
     -

Sizes
~~~~~

The die follows from the slice and the band. We take the slice's outline
from its LEF (80 x 135.5 um at 54% utilization, see the slice section). Three
slices and two channels of at most 12 um make the south row, so the width is
3 x 80 + 2 x 12 = 264 um. The band is 40 um high, and the notch is the
northeast quarter, so the bend is at y = 135.5 + 40 = 175.5 um and the
bounding box is 2 x 175.5 = 351 um high. ``u_slice0`` sits on the band's
north edge and leaves a 40 um strip above it. The die's outline is written
out in ``flow/rcp_top/config.mk``, so a new slice height needs a new
outline there, and the floorplan script stops if the slices do not fit.

Slices repeat every 91.584 um, which is 53 times 1.728 um, the least common
multiple of the 0.054 um site and the 0.036, 0.048 and 0.064 um track
pitches. The channels are therefore 11.584 um wide, and every slice meets the
same rows, tracks and M7 straps at the same offsets. The script derives the
pitch from the slice's LEF, so a new outline moves the slices without edits.

The band's height is set by the horizontal wires that cross it. The worst
cut is at the bend (x = 132 um), where the lanes of ``u_slice3`` and half of
those of ``u_slice2`` pass.

.. list-table::
   :header-rows: 1

   * - wires across the cut at x = 132 um
     - count
   * - ``u_slice3``: two response lanes (64 + valid + marker) and credits
     - 134
   * - ``u_slice3``: two message lanes and credits
     - 134
   * - ``u_slice3``: configuration, BIST commands and results
     - 28
   * - half of the same for ``u_slice2``
     - 148
   * - total
     - 444

A 40 um band holds 833 M4 tracks and 625 M6 tracks, of which the M6 supply
straps take about 17%, so about 1,350 horizontal tracks are left above the
cells' own M2. The cut at the bend uses a third of them, and at 30 um it
would use 44%. The rest serves the crossbar, which is the denser part of
the band. A global route of the placed top with the slice's own views (run
top-place-9, on the 80 x 126 um slice) used 30% of M4 and 26% of M6 and
overflowed on 6 gcell edges (M6, at the south edge under ``u_slice3``).
With an earlier stand-in abstract, whose pins were bunched in the middle of
the slice's edge, 332 edges overflowed in the band's west half (x 40 to
80 um), where the crossbar meets the pins of ``u_slice1`` and ``u_slice0``. The band has little margin there, and a lower
one would leave it fewer tracks.

The area is ample. The L covers 69,498 um2. The slices take 43,360 um2 and the
flit buffer 1,124 um2, and the channels are kept free of logic, so
22,092 um2 of rows remain for the top. Synthesis gives 19,577 cells for the
top, and after placement and repair its cells and taps take 4,745 um2,
21.5% of the rows, far below the slices' 54%. The placer packs the
logic at a density of 0.45 where the data flow puts it:

- the skid buffers and the crossbar in the band's west half (x 14 to 114 um);
- the lane queues of ``u_slice3`` in the middle of the band (x 145 to 181 um);
- the packer core, the flit buffer's logic and the output registers in the
  output region, the output registers next to the flit pins;
- the APB block, the configuration crossings and the BIST controller in the
  band's east half, above the second channel, where the APB pins enter.

.. figure:: images/rcp_top_routed.png
   :width: 60%

   The top of run top-17 after routing, without its supply grid
   (``make picture-top``).

Die shape
~~~~~~~~~

The die is a polygon of six corners (``DIE_AREA`` and ``CORE_AREA``), not a
rectangle with a blocked notch. The floorplan then makes rows only inside the
L, the grid generator clips every strap to it, and the router takes the notch
as an obstruction on every layer. No row, cell, strap or wire of ours lies in
the notch, and no blockage needs to be kept in step with the outline.

Two effects of the polygon must be known:

- The pin placer leaves the notch's edges out, so the flit and credit pins
  are placed one by one.
- The router sees the notch as an obstruction, so a pin flush with a notch
  edge is a short. In a small routed trial, pins 0.036 and 0.048 um from the
  edge still broke the spacing rule, and pins 0.072 and 0.096 um away were
  clean. Our notch pins stand 0.096 um (two M4 pitches) back from the edge.

Sign-off's placement and routing checks read the die's bounding box, so for
them the notch lies inside the die. That is harmless, because nothing of ours
is there. Its early run on the placed top passed the tap rule over the
polygon's rows.

Slices and macros
~~~~~~~~~~~~~~~~~

The script finds the slices by their master (``rcp_slice``) and orders them by
the number in their instance name. ``u_slice1`` to ``u_slice3`` stand in a row
on the south edge, west to east. ``u_slice0`` is mirrored about the x axis, so
that its pins face the band below it. ``u_slice3`` has the longest lanes, so
its lane queues belong in the middle of the band, and the placer puts them
there without a guide.

The four flit buffer macros (``fakeregfile_128x64``, found by master) stand in
a column against ``u_slice0``, 2 um from it, and are flipped about the y axis.
Their pins, on the macro's west edge in the kit, then face east, toward the
packer, the output registers and the flit pins on the notch edge. Slot 0 is
nearest the band, and the column is spread evenly over the 175.5 um of the
output region (8.2 um between macros). Rows stop 2 um short of every
macro.

The two channels carry a soft placement blockage. The placer keeps logic out
of them, and repair can still put repeaters there.

The flops of the three reset synchronizers (``u_rst_core``, ``u_rst_ports``,
``u_rst_apb``) are held in a region of the band above the first channel
(x 70 to 101.6, y 135.5 to 145.5). Most of the core reset's loads are in the
band. ``u_rst_ports`` gates only the ready and valid outputs: ``ing_ready``
of ports 0 to 3 and ``req_ready`` on the west edge, ``ing_ready`` of ports 4
to 7 at the foot of the first channel, and ``flit_valid`` on the notch's
west edge next to the bend. The region lies between all three, about 70 to
140 um of wire from each. Left free, the synchronizers followed ``rst_n``
down the first channel, and the reset climbed back to the band and down
again to the ready pins of ports 4 to 7. The asynchronous input has a full
period to reach them, so the long wire belongs on that side.

Pins
~~~~

Every pin is placed by the floorplan's own script on free routing tracks,
after the power grid, so that no pin lands under a strap. A group is spread
evenly over its stretch of edge, at two tracks or more between pins, in the
order of the table.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - stretch (um)
     - layer
   * - ingress 0, 1, 2, 3, then the request channel
     - west, at the band
     - y 135.5 to 175.5, 8 um each
     - M4
   * - ingress 4, then ingress 6
     - south, first channel
     - x 80.5 to 91.1
     - M3
   * - ingress 5, then ``clk``, ``rst_n``, ``pclk``, ``presetn``,
       ``test_mode``, ``scan_en``, ``mbist_mode``
     - south, first channel
     - x 80.5 to 91.1
     - M5
   * - ingress 7
     - south, first channel
     - x 80.5 to 91.1
     - M7
   * - APB
     - south, second channel
     - x 171.8 to 183.0
     - M3
   * - chains of the four slices (``scan_in/out[31:0]``)
     - south, second channel
     - x 171.8 to 183.0
     - M5
   * - the top's chains, ``mbist_done``, ``mbist_fail``
     - south, second channel
     - x 171.8 to 183.0
     - M7
   * - ``flit_data`` slot ``k``
     - notch west (x = 132)
     - the span of flit buffer macro ``k``
     - M4
   * - ``flit_valid``
     - notch west
     - y 176 to 177
     - M4
   * - ``credit_valid``
     - notch south (y = 175.5)
     - x 132.5 to 133.5
     - M5

Nothing of the top can stand over a slice, so every south pin enters in a
channel, where its wire runs straight up to the band and repair can put
repeaters beside it. Ingress ports 4 to 7 are the busiest of these inputs
and have 470 ps to reach their skid buffers, so they enter in the first
channel, just below the crossbar. The channel is 10.6 um wide inside its
margins and holds the four ports and the seven clock, reset and strap pins
on three layers: M3 takes 132 pins on 294 tracks, M5 73 on about 170 free
tracks and M7 66 on about 140, each at two tracks or more apart. With two
ports in each channel, ports 6 and 7 missed by 37 to 68 ps, because the
second channel lies 90 um east of the crossbar. The clocks come up the same
channel, which lies nearest the middle of the top's logic.

The second channel takes the APB port, the 64 pins of the slices' chains,
the top's own chains and the BIST result, whose budgets are a tenth of a
period or more or which run at 100 MHz. These pins first stood under the
slices on M7. A wire from such a pin climbs 135.5 um over the slice before it
meets a cell, and in the first routed top (top-13) 20 scan and APB inputs
arrived at their buffers with up to 391 ps of slew at the slow corner,
against the limit of 320 ps.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - covers
   * - M1, M2
     - 0.018
     - 0.54 (rails)
     - the top's rows
   * - M5
     - 0.12
     - 2.16
     - the top's cells, over the flit buffer
   * - M6
     - 0.288
     - 4.32
     - the top's cells
   * - M7
     - 0.544
     - 7.632
     - the whole L, over the slices too
   * - M8, M9
     - 2.0
     - 10.0
     - the whole L

M8 and M9 form a mesh over the whole L, with VDD and VSS 5 um apart, and the
M9 straps are the supply pins. M7 straps join M6 to M8. Over a slice they are
the only feed of its M6 supply pins, so their pitch sets the drop along those
pins between joins. The pitch must stay under the 10 um that keeps that
drop inside the slice's 0.6% share, and must divide the slice pitch in whole
database units, so that every slice has its feeds at the same x. The slice
pitch over ten (9.158 um) is 9,158.4 units, which the grid generator rounded,
and the feeds of ``u_slice2`` then lay 4 nm from those of ``u_slice0``. The
first divisor that gives whole units is twelve, so the pitch is 7.632 um.
Each slice then has 11 M7 straps of each net over it, and 275 joins of
each net to its M6 pins, which run to the slice's edges because the last
VDD strap lies 0.7 um from its east edge. The flow writes the straps' x, in the slice's own coordinates, to
``slice_feeds.tsv`` in the top's results, and the slice's own IR analysis is
fed at exactly those points (see the slice section). The flit buffer macros have their
supply pins on M4, joined to the M5 straps that cross them. Vias between M6
and M7 and between M8 and M9 use a wider cut pitch than the grid generator's
default, which breaks the cut spacing rules of V6 and V8.

The top's own IR analysis is fed where the chip's bumps would stand. We
take a bump of each net every 40 um in x and y, the two nets' grids offset
by half a pitch, with 16 um pads, and keep the bumps whose pad lies on the
L. Current enters at three points on every M9 strap of the bump's net under
its pad, 258 points for VDD and 216 for VSS.
``flow/scripts/top_power_sources.tcl`` writes them from the final DEF into
``signoff/rcp_top.toml`` (``make top-power-sources``). With other bump
positions at the chip, the target is run again with their pitch and pad.

Scan
~~~~

The top has eight chains (``scan_in/out[39:32]``). Chains 32 to 38 hold the
core flops and chain 39 the APB flops, so every chain has one clock. Flops are
swapped to scan flops after the floorplan, stitched by location after
global placement and ordered again by clock arrival after the tree, by the
same scripts as the slice. The reset synchronizers
keep their asynchronous flops and stay out of the chains. The top has 6,486
core flops and 125 APB flops, so its seven core chains hold 926 or 927
flops each, under the 1,000 that a chain may hold.

Spare cells and revision ties
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top takes the slice's group of spare cells on a checkerboard of
30 um over its logic: 39 groups in the band, the channels, the strip
beside the flit buffer and along the L's edges (Japonica-RCP floorplan,
section Spare cells, gives the mix, the pitch and the distances). The same
step places a tie of the other polarity, ``revision_alt_0`` to
``revision_alt_7``, beside each of the eight tie cells of the ``ID``
register's revision field, whose loads the floorplan keeps on those ties
(Japonica-RCP control, section Revision field).

Clock tree
~~~~~~~~~~

The tree's skew is bounded at 30 ps, and its clock wires are estimated on
M5, on which they are routed. The four flit buffer macros leave the clock
before the tree is built, as the slice's macros do, and each then gets a
``BUFx12`` beside its clock pins. Its feed is the nearest net of the
ungated tree that arrives 20 to 40 ps before the registers' mean at the
fast corner, moved up the tree while the macro still clocks less than
5 ps before the mean, so that the macros clock at about the time of the
flops that write them and their 50 ps of hold time is mostly paid. The
feed was once one level above the leaf of the nearest flop, which clocked
``u_ram3`` 51 ps after those flops and could pick a net behind a clock
gate (run top-19).

The gated branches of the ingress skid buffers clocked their flops up to
40 ps after the reference register of the port budgets, so every ingress
input needed hold delay. Each skid buffer's clock gate therefore hangs
on the net that feeds its leaf buffer, one buffer earlier. The skid flops
are port registers, and stay within sign-off's 50 ps of the mean arrival
(20.3 ps of port skew in top-20).
