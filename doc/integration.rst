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

Scan has 40 chains shifted at 100 MHz with ``test_mode`` and ``scan_en``
high. The chain list (chain, clock, length, first and last flop) is a
hand-off file built with the layout. Memory BIST is started and read over
APB with ``mbist_mode`` high. Its register map is in the interface note,
section Registers and section Memory BIST.

Power
-----

Static IR drop is shared as 0.6% for a slice and 2.4% for the top. The
top's analysis uses the chip's bump positions over the M9 mesh, and each
macro is counted at 3 mW.

Delivered views
---------------

``make handoff`` builds, for ``rcp_top`` and ``rcp_slice``: GDS, LEF,
Liberty at the slow and fast corners, the netlist, SPEF and the SDC of each
mode. Timing figures that rest on the register-file macros' Liberty, which
has a single typical characterisation, are estimates.
