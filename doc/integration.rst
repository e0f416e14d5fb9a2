Integration notes
=================

Japonica-RCP sits between the mesh stops of one socket link and that
link's link layer. The processor has four socket links and one block for
each. These notes are for the engineers who place the block in the chip.

Outline and neighbours
----------------------

The block is an L. Its bounding box leaves out the northeast quarter,
where the link layer is placed. The flit outputs leave on the notch's west
edge and ``credit_valid`` enters on the notch's south edge, so the link
layer should abut both. Ingress ports 0 to 3 and the request channel are
on the west edge. Ingress ports 4 to 7, APB, scan, BIST, clocks and resets
are on the south edge. Pin positions are in the LEF of ``rcp_top``.

Signal routing inside the block uses M1 to M7. M8 and M9 carry the power
mesh over the whole L, so chip-level signals must not cross the block on
M8 or M9 except where the chip's own power plan allows.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and ``pclk`` at 100 MHz, asynchronous to each
other. Both clock pins should be driven from a balanced chip tree. The
block's own tree balances its registers and the slices' internal trees.

``rst_n`` must also reset the link layer's receive buffers and its
pending credit returns. After a core reset both sides start from
``LINK_CREDITS``, which must not exceed the link layer's receive buffer.
``presetn`` resets only the APB registers, and the core picks up their
defaults without stopping traffic.

Mesh agents
-----------

The block relies on two rules of the coherence protocol:

- a transaction ID is not reused until its last expected response has
  been accepted;
- every response of a transaction carries the same ``expected`` and the
  same ``addr_hash``.

The order guarantees between responses and requests are given in the
interface note (Japonica-RCP interface, section Requests and order).

Test
----

Scan has 40 chains, shifted at 100 MHz with ``test_mode`` and ``scan_en``
high. Each chain holds the flops of one clock, and each of chains 0 to 31
passes through one slice, which it enters and leaves once.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - ports
     - holds
     - length
   * - 0 to 31
     - ``clk``
     - ``scan_in[8s+k]``, ``scan_out[8s+k]``
     - chain ``k`` of ``u_slice<s>``
     - 758 (``k`` = 0), 759
   * - 32 to 38
     - ``clk``
     - ``scan_in[38:32]``, ``scan_out[38:32]``
     - top, core domain
     - 926 (32, 34, 36), 927
   * - 39
     - ``pclk``
     - ``scan_in[39]``, ``scan_out[39]``
     - top, APB domain
     - 125

The chains hold 30,895 flops. The scan flops have only an inverted
output, so a chain returns the complement of what was shifted in when its
flops and inverters add up to an odd number. Chains 0, 8, 16, 24, 32, 34
and 36 return the data as sent, and the others return its complement.

The chain list, ``rcp_top_scan_chains.txt`` in the hand-off folder of
``rcp_top``, gives each chain's clock, ports, length, polarity, the slice
chain it passes and its first and last flop. ``make scan-chain-list``
writes it with ``scripts/scan_chain_list.py`` from the routed layouts of
both levels. The script traces every chain in netlists written from those
layouts, through buffers, inverters and the slice instances, and traces
the clock of every flop back to its port. It writes no list when a chain
differs from the chain lists that the layout flow wrote, or from the last
run of either scan shift check. The layout flow's own lists stay in the
hand-off folders as well.

Memory BIST is started and read over APB with ``mbist_mode`` high. Its
registers, the run's sequence and cycle counts, and the place of each
macro in the layout are in the BIST register map (Japonica-RCP BIST
register map).

Power
-----

Static IR drop is shared as 0.6% for a slice and 2.4% for the top, and
each macro is counted at 3 mW. The top's analysis feeds its M9 mesh at
bumps that no chip plan has given yet. They are the block's requirement on
the chip's supply, stated in the specification (Japonica-RCP
specification, section Chip supply):

.. list-table::
   :header-rows: 1

   * - item
     - requirement
   * - layer
     - M9, the top of the block's mesh
   * - pitch
     - 40 um in x and y for each net
   * - positions
     - ``VDD`` at (10 + 40i, 10 + 40j) um, ``VSS`` at (30 + 40i, 30 + 40j) um
   * - pad
     - 16 x 16 um, joining every M9 strap of its net under it
   * - count
     - 43 ``VDD`` and 36 ``VSS`` bumps whose pads lie wholly on the L

The drop depends strongly on the bump pitch, because M9 is thin. We ran
the ir check of the top on a copy of its configuration with the bumps
80 um apart in x and y (``make top-supply-study``), on the layout of run
top-17. These figures are information and were not judged:

.. list-table::
   :header-rows: 1

   * - bumps
     - top ``VDD``
     - top ``VSS``
     - slice and top, ``VDD``
     - slice and top, ``VSS``
   * - 40 um, 43 and 36 (sign-off)
     - 1.12%
     - 1.39%
     - 1.58%
     - 1.86%
   * - 80 um, 12 and 8
     - 2.62%
     - 4.48%
     - 3.08%
     - 4.96%

With the bumps 80 um apart, the sum of the two levels' drops is over the
3% limit on both rails, so the block needs the 40 um pitch or a chip
supply that is at least as dense.

Delivered views
---------------

``make handoff`` builds, for ``rcp_top`` and ``rcp_slice``: GDS, LEF,
Liberty at the slow, typical and fast corners, the netlist, SPEF at SS, TT
and FF, the SDC of each mode and the scan chain lists. ``make
check-handoff`` reads every view back and compares the top's timing model
with its routed netlist (Own checks, section Hand-off folder). Timing
figures that rest on the register-file macros' Liberty, which has a single
typical characterisation, are estimates.

The top's abstract, ``rcp_top.lef``, is written from the routed top:

- SIZE is the bounding box, 264 x 351 um. The L is a polygon on the
  OVERLAP layer, so the link layer can be placed in the notch. ASAP7's
  technology LEF has its OVERLAP layer commented out, so
  ``rcp_top_overlap.lef`` defines it and must be read with ``read_lef
  -tech`` after the technology LEF.
- The 1,022 signal pins are given as placed, on M3, M4, M5 and M7 at the
  block's edges.
- M1 to M8 are obstructed over the L and free over the notch.
- ``VDD`` and ``VSS`` are the M9 straps, 2 um wide and 10 um apart for
  each net, cut back to the die. The chip's bumps and M9 mesh connect to
  them there, as the top's IR analysis assumes. M8 holds the block's own
  straps and the vias up to M9, so it is an obstruction. M9 between the
  straps is left open for the chip's own mesh.

The top's timing models, ``rcp_top_slow.lib``, ``rcp_top_typ.lib`` and
``rcp_top_fast.lib``, are written from the routed top with the slices'
models, one corner in each session, from the top's constraints without
``set_driving_cell``. Each contains the setup and hold checks of the
inputs, the clock-to-output arcs, 20 combinational arcs and the insertion
delay of ``clk`` and ``pclk`` as clock tree paths, so the chip's clock
tree should be balanced against them with the clocks propagated. The arcs
carry no derate, and the chip's own derates apply to them. Note that the
router leaves out exceptions with ``-through`` or ``-to`` when it writes a
model, among them the top's bounds between its two clocks, so the model
can be tighter than the top's constraints.
The bounds on ``rst_n`` and ``presetn`` ignore clock latency in the top's
constraints, but the model's arcs include it, so those two inputs must be
timed from the chip's own reset constraints. Timed from the ports with the
same budgets, the models agree with the routed top within 22 ps at every
other port group.
