Japonica-RCP floorplan
======================

Slice
-----

The slice (``rcp_slice``) is a rectangle of 80 x 135.5 um. Its signal pins
all lie on the north edge, which faces the top's band, and its four
register-file macros stand along the south edge, away from the pins. Data
enters at the pins, runs south through the input FIFOs to the close check,
reads the bank's macros, is merged in the gap between them and returns
north to the message lane. ``u_slice0`` is mirrored about the x axis at the
top, so its pins face south and the west to east order of everything below
is kept.

Outline
~~~~~~~

The width is fixed by the top: three slices and two 12 um channels span the
264 um of the die. We sized the height from the placed cell area at the
target utilization of 54%, counting cells, taps and macros over the core,
as the target check and sign-off count them. The table is from run
slice-11, with 80 open partials in the tracker.

.. list-table::
   :header-rows: 1

   * - part
     - count
     - area (um2)
   * - macros (``fakeregfile_128x64``, 8.36 x 33.6 um)
     - 4
     - 1,123.6
   * - scan flops (``SDFHx1``, ``SDFHx2``)
     - 6,071
     - 2,213.6
   * - logic, inverters and clock gates
     - 19,849
     - 2,047.1
   * - repair buffers and inverters
     - 1,825
     - 151.8
   * - taps and ties
     - 2,307
     - 71.0
   * - total at placement
     - 30,056
     - 5,607.1

Synthesis gave 26,055 cells and 4,918 um2 with the macros at their Liberty
area. The scan twins of the 6,071 flops, port buffers, repair and taps
bring the total to 5,607 um2. At 54% the core needs 10,383 um2, which is
133.4 um of height over the 77.84 um core width. The core sits 1.08 um
(four rows) inside the die on every side, which leaves room for the pins
and the end caps, so the die is 80 x 135.5 um. Its core holds 493 rows, so
the placed core is 77.81 x 133.11 um and utilization is 54.1% after global
and after detailed placement. The same netlist filled 56.9% of the earlier
80 x 129 um outline (run slice-10). The target allows 2 points either way,
about 210 um2 of cells, so a netlist that grows by more than that needs a
new outline. The outline is at the die limit of 10,850 um2, so release
1.6 keeps the tracker's second hash inside it by returning
``OPEN_PARTIALS`` to the plan's 64: its slice fills 53.7% of the core
after placement (run slice-24), where 80 slots filled 58.1% (run
slice-21). In a first clock tree trial on an earlier RTL, hold repair
added about two points, mostly buffers on the scan chains (run record
slice-06).

Macros
~~~~~~

Each bank holds its two macros side by side with their pin edges facing
each other. The west macro of a bank is flipped (``MY``), so that both pin
edges look into a 12 um gap that holds the bank's read-data bypass, merge
and write registers. The low half (``u_ram_lo``), whose data goes on to the
message lane, takes the outer place of each bank. The tracker, which both
banks read in the close check, sits between the banks.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - x (um)
     - y (um)
   * - ``u_bank0.u_ram_lo.u_macro``
     - MY
     - 1.080
     - 1.104
   * - ``u_bank0.u_ram_hi.u_macro``
     - R0
     - 21.440
     - 1.104
   * - ``u_bank1.u_ram_hi.u_macro``
     - MY
     - 49.896
     - 1.104
   * - ``u_bank1.u_ram_lo.u_macro``
     - R0
     - 70.534
     - 1.104

The bank gap follows from the macros' pins. Each macro has 80 timed inputs
on its pin edge, and each may need about five hold buffers, which with the
64 tie cells of the write masks is some 65 um2 of cells for the gap. A
12 um gap less two 1 um row halos gives 336 um2 of rows, so the gap stays
near 54% with part of the merge logic in it. The macros sit flush with the
core's west, east and south edges, so that no sliver of rows is left beside
them. A flipped macro is then moved west to a multiple of 0.432 um from
the core's west edge (the least common multiple of the 0.054 um site and the
0.036 and 0.048 um M3 and M5 track pitches), so that its pins meet the
tracks exactly as those of ``u_bank0.u_ram_lo`` do. At the 50.174 um that
the 12 um gap gave, the router left 407 spacing markers on M4 between the
pins of ``u_bank1.u_ram_hi`` and the ends of the macro's own supply bars,
48 nm away (run record slice-12). The gap of bank 1 is therefore 12.278 um,
and the tracker gap between the banks is 20.1 um. The script finds the
macros by their master and names, so a new RTL that keeps ``u_bank<b>`` and
``u_ram_<half>`` needs no change.

Pins
~~~~

All 315 signal pins are on M5 at the north edge, at least four tracks
(0.192 um) apart. Each bank's two lanes lie above that bank in lane order:
``rsp_valid``, ``rsp_marker``, ``rsp_data`` from bit 0 up and
``rsp_credit``, then the same for the message lane. The shared pins sit
above the tracker, with ``clk`` near the middle of the edge.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - x range (um)
   * - bank 0 lanes
     - 134
     - 0.7 to 26.3
   * - clock, reset, configuration, BIST, scan
     - 47
     - 29.9 to 50.1
   * - bank 1 lanes
     - 134
     - 53.7 to 79.2

Power grid
~~~~~~~~~~

VDD and VSS run on M1 and M2 rails on every row, M5 straps down to the
rails and M6 straps that are the block's supply pins. The M5 straps repeat
every 2.7 um, so no cell is more than 1.35 um of rail from a strap, and the
M6 straps every 5.4 um (20 rows). The M6 straps run to the slice's east and
west edges, where the top's outermost M7 straps over the slice lie, so the
top's straps, at 7.632 um, cross every M6 strap eleven times for each net.
The VDD M6 straps are centred at y = 1.964 + 5.4k um and the VSS ones at
y = 1.580 + 5.4k um (k = 0 to 24). The macros' supply pins are M4 bars
across their width. A macro grid puts M5 straps over each macro at a
1.35 um pitch, which joins those bars to M6.

The slice's share of the static drop limit is 0.6%. Its sign-off analysis
is fed only where the top's M7 straps cross its M6 straps of the same net,
because that is where current enters the slice at the top. Each net has
25 M6 straps, so the 275 crossings of each net are the ``[power]`` sources
of ``signoff/rcp_slice.toml``. ``flow/scripts/slice_power_sources.tcl``
writes them from the top's ``slice_feeds.tsv`` and the slice's final DEF
(``make slice-power-sources``), and refuses slices whose feeds lie at
different x. The four macros draw 34 of the slice's 44 mW. With the M5
straps every 5.4 um, the macro straps every 2.7 um and the M6 straps ending
at the core, the drop reached 0.75% at ``u_bank1.u_ram_lo``. The grid above
gives 0.46% on VDD and 0.47% on VSS (run record slice-16).

Scan chains
~~~~~~~~~~~

The 6,071 scan flops form eight chains of 758 or 759 flops. After a first
global placement the flops are cut into eight vertical strips of equal
count. Each chain runs south along the west half of its strip and back
north along the east half, so both its ends lie near the scan pins in the
middle of the north edge. ``SDFHx`` has only an inverted output, so every
stage inverts. This first order is written to
``build/rcp_slice/results/rcp_slice_chains_placed.txt``.

Once the clock tree is built, the chains are ordered again, because a
flop's successor on another leaf could be clocked up to 20 ps later, and
the shift paths then took 1,484 hold cells (slice-17). The flops are dealt
to the chains in strips of whole leaves, west to east, and each chain runs
through its leaves from the latest clock arrival at the fast corner to the
earliest, each leaf's flops by nearest neighbour. Every link then stays
on one leaf or goes to a leaf clocked no later, and the shift paths took
146 hold cells (slice-19). The final order is written to
``build/rcp_slice/results/rcp_slice_chains.txt``. ``scan_en`` is
constant in every mode that sign-off times, so the flow buffers it for
slew and load only: its tree has 119 cells over its 6,327 loads (the
flops and the clock gates' test enables), against 266 when the flow timed
it at the core clock (slice-16).

Spare cells
~~~~~~~~~~~

A metal-only ECO needs gates that already stand in the base layers near
the logic it mends. The flow inserts groups of spare cells after global
placement (``flow/scripts/spare_cells.tcl``, ahead of the placement
repair), and detailed placement then legalizes them with the rest. Both
levels use the same group.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - reason
   * - ``AOI21x1``
     - 1
     - the gate that the ECO of release 1.2 added to hold the
       configuration transfer at a write's edge
   * - ``OA21x2``
     - 1
     - the gate that the same ECO added to hold the start acknowledge in
       a core reset
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - the common two-input gates, at the drive that most of the netlist
       uses; with the inverters they make any function of two inputs
   * - ``INVx2``
     - 2
     - an inversion, and the select of the mux below; x2 drives an ECO
       wire across the group's reach
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - wider AND-OR and OR-AND logic, inverted
   * - ``AO22x1``
     - 1
     - with one ``INVx2`` on its select, a 2:1 mux, since the library has
       no mux cell
   * - ``BUFx4``
     - 1
     - a buffer for a longer ECO wire or a hold fix, between the ``BUFx3``
       and ``BUFx6f`` that repair uses most
   * - ``SDFHx1``
     - 1
     - a register, the scan flop that every register of the design uses
   * - ``TIELOx1``
     - 1
     - ties every input of the group low

A group is 5.35 um of row (1.44 um2). Its inputs are tied to the group's
own tie cell and its outputs are left open. The gates, the tie cell and
the tie net are dont_touch, so repair neither sizes nor removes them. The
flop is left free, because a dont_touch flop would stop the clock tree
builder once an ECO clocks it.

The flop's clock pin is tied low with its other inputs. On the clock it
cost power that the release could not spare: with the spare flops as sinks
of the tree the slice drew 43.26 mW in the workload, over release 1.0's
43.2 mW, and hung on the leaves after the tree, the far ones at the top
broke the 60 ps limit on clock slew (105 ps). An ECO that makes it a
register wires its clock pin to the leaf that the register needs, gated
or not, which it would have to choose in any case. D, SI and SE are tied
low, and it is not stitched into a chain, so the chains keep their lengths
and the scan tests their patterns. An ECO that uses it can stitch it by
metal at the place of a neighbouring flop. The floorplan targets check
lists spare flops as exempt from the chains.

The core is cut into cells of about the pitch, and the groups take the
centres of a checkerboard of them and every cell of the outer ring. Any
point then lies within one pitch of a centre, measured along x plus y,
with half the groups of a full grid of the same reach. A centre that no
logic has as its nearest gets no group, and a group stands at the row
point nearest the mean place of the logic that has its centre as the
nearest. The distance that the table gives is measured by ``make
check-spares`` from the centre of every standard cell to the centre of the
nearest group, along x plus y, on the routed layout. It is the wire that
an ECO must route in the worst case.

.. list-table::
   :header-rows: 1

   * - level
     - pitch
     - groups
     - spare cells and ties
     - area
     - largest distance
   * - slice
     - 18 um (4 x 7 cells of 19.5 x 19.0 um)
     - 23
     - 253 and 23
     - 33.2 um2, 0.7% of the cell area
     - 26.9 um (a port buffer at the north edge)
   * - top
     - 30 um (9 x 12 cells of 29.3 x 29.3 um)
     - 41
     - 451 and 41, and 8 revision ties
     - 59.2 um2, 1.3% of the cell area
     - 34.4 um (a lane queue flop in the band)

We first sized the slice's pitch for 1% of its cell area. At 15 um (35
groups, 1.1%) every cell lay within 19 um of a group, but the slice drew
43.23 mW in the workload, over release 1.0's 43.2 mW, where the slice
without spares draws 43.12 mW. At 18 um (23 groups, 0.7%) it draws 43.12
mW again, with every cell within 27 um of a group, so the slice keeps that
pitch. The top's logic is spread thin over the band, the channels and the
strip beside the flit buffer, and its rows are under a quarter full, so
the same share reaches less far. A pitch of 30 um puts every cell within
35 um of a group for 1.3% of the top's cell area, and a full grid of 28 um
took 2.0% for 28 um. The trials are in the run record Release 1.3, and
the table gives runs slice-20 and top-21. The spares take free row space, which
legalization makes by moving the cells around each group, and the placed
utilization of the slice rose from 54.2% to 54.5%, within the targets
check's band of 52% to 56%. Those moves cost the slice 172 repair cells
(run record Release 1.3).

Clock tree
~~~~~~~~~~

The tree is built of ``BUFx12`` cells with a bound of 30 ps on skew and an
aim of 60 ps of slew at the flops, because sign-off allows registers on port
paths 30 ps from the mean arrival and clock pins 60 ps of slew at the
typical corner. Of the 6,071 flops, 5,272 sit behind the 256 clock gates.
Only 799 are on ungated leaves, and those lie in the north half of the
slice, 20 to 35 um from the macros.

The macros' clock pins are taken off the clock before the tree is built, so
that the tree builder does not give them a branch of its own, and are joined
again after it. Each macro then gets its own ``BUFx12`` beside its clock
pins. Both clock pins together load 50 fF, on which a ``BUFx4`` gave 72 ps
of slew at the fast corner. The buffer is fed from the nearest net of the
ungated tree that arrives 20 to 40 ps before the registers' mean at the fast
corner, and its feed moves up the tree while the macro still clocks less
than 5 ps before the mean. The earlier clock pays most of the macros' 50 ps
of hold time. In slice-19 each of the four feeds moved up one level, and
the macros' inputs took no hold cell. Fed one level above the leaves, as
before, the macros clocked after the flops that write them in some builds
(372 hold cells in one trial). Hanging the macros on the nearest ungated
leaf, 20 to 35 um away, took 4,201 hold buffers against 1,646 (run record
slice-12).

Routing
~~~~~~~

Signals route on M1 to M6. The pins use M5 and the supply pins M6, so
nothing of the slice reaches M7, which the top uses over the slices.
