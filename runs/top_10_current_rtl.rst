top-place-10 to 12: the current RTL on the taller slice
=======================================================

The top's RTL now has lane FIFOs of six entries, a second core reset
synchronizer ``u_rst_ports`` that gates only ``ing_ready``, ``req_ready``
and ``flit_valid``, and ``flit_data`` straight from its register. Synthesis
gives 19,577 cells, of which 6,617 registers, with the slices as hardened
cells. Every run here was made with ``make place-top`` in the repository.

top-place-10: the old slice views
---------------------------------

The first run read the views of the 80 x 126 um slice on the 264 x 332 um
die. Timing met in every mode (func and bist +78.3 ps, shift +4,812.0 ps),
and the stitch put 6,486 core flops into seven chains of at most 927. The
target check still failed the chains::

   FAIL scan chain length: longest 2006 flops, in chain 35 (at most 1000)
   FAIL full scan: 6613 flops to scan, 4 exempt: u_port0.slice_rst_n$_DFF_P_ listed twice; ...

The stitch appends to its chain lists, and the lists of an earlier run were
still in the results folder, so every chain was listed twice. The top's
stitch script now deletes both lists before it writes them, as the slice's
already did. The same run showed that ``u_rst_ports`` was left to the
placer, because the region of the synchronizers matched ``u_rst_core`` and
``u_rst_apb`` only ("4 reset synchronizer flops kept in the band"). The
region now takes all three (6 flops), and ``u_rst_ports`` is placed at
x 98 um, y 138 um, above the first channel.

top-place-11 and 12: the slice of 80 x 135.5 um
-----------------------------------------------

With the slice at 80 x 135.5 um (run slice-11), the bend moved to
y = 175.5 um and the die to 264 x 351 um. The floorplan note, section Top
level, derives it.

The first feed file of this die showed the M7 straps of ``u_slice2`` 4 nm
off those of ``u_slice0`` (76.284 against 76.288 um). The pitch was the
slice pitch over ten, 9,158.4 database units, which the grid generator
rounded, so the error grew by 0.4 nm a strap. The generator of the slice's
power sources refused the file::

   u_slice2 has its VDD feeds at x = 76.284, not at x = 76.288 as the other slices

The pitch is now the slice pitch over the first divisor that gives whole
units and stays under 10 um, twelve, so 7.632 um. Every slice then sees
its 11 straps of each net at the same x, and the top's DEF holds 250 VDD
and 275 VSS vias between M6 and M7 over ``u_slice1``, as many as the
generated sources of the slice. That generator failed, as it should, on a
copy of the feed file with one x of ``u_slice2`` moved by 4 nm and on a copy
of the slice's DEF without M6 wires.

Three endpoints miss in func and bist, all data bits of the packer's flit
register. The path counts the valid heads of the lane queues in a chain of
full adders and then fans the slot selection out to 256 data bits through
four buffers in series::

   Startpoint: u_packer.lane[1].u_queue.read_pointer_q[1]$_SDFFE_PP0P_
   Endpoint: u_packer.u_core.flit_data_q[204]$_DFF_P_
     2    1.3   69.4   60.3  545.1 ^ _21705_/SN (FAx1_ASAP7_75t_L)
    15    8.4   50.4   64.8  628.0 v _22880_/Y (OR3x2_ASAP7_75t_L)
    11    6.3   33.2   46.7  674.7 v rebuffer4757/Y (BUFx2_ASAP7_75t_L)
    17   10.7   52.7   49.9  765.8 v rebuffer4759/Y (BUFx2_ASAP7_75t_L)
                             945.5   data arrival time
                             941.6   data required time
                              -3.9   slack (VIOLATED)

That is within the -50 ps allowed at placement. The ready and valid
outputs that ``u_rst_ports`` gates all meet.

.. list-table::
   :header-rows: 1

   * -
     - top-place-10
     - top-place-11
   * - slice views
     - 80 x 126 um
     - 80 x 135.5 um
   * - die (um)
     - 264 x 332
     - 264 x 351
   * - M7 pitch (um)
     - 9.158
     - 7.632
   * - WNS func, bist, shift (ps)
     - +78.3, +78.3, +4,812.0
     - -3.9, -3.9, +4,782.7
   * - TNS func (ps)
     - 0
     - -7.0
   * - hold func, bist, fast, ideal clocks (ps)
     - +2.7, +3.3
     - +0.6, +4.7
   * - cells besides taps
     - 25,635
     - 25,544
   * - SLVT
     - 5.6%
     - 9.0%
   * - cell area, taps aside (um2)
     - 4,382
     - 4,596
   * - cells and taps over rows
     - 21.1%
     - 21.5%
   * - longest core chain, APB chain (flops)
     - 927, 125
     - 927, 125

top-place-12 repeated top-place-11 from a clean floorplan with the final
scripts and gave the same figures and the same feed file.

The target check on the DEF of top-place-12 passes 12 of its 13 checks:
the notch, channels of 11.584 um, pin edges, orientations, halos, the 40
chains (longest 927) and the partition chains. It fails full scan, because
its list of exempt flops names ``u_rst_core`` and ``u_rst_apb`` but not
``u_rst_ports``::

   FAIL full scan: 6613 flops to scan, 4 exempt: u_rst_ports.stage1$_DFF_PN0_ in no chain; u_rst_ports.stage2$_DFF_PN0_ in no chain

With ``u_rst_ports`` added to that list in a scratch copy of the targets,
all 13 checks pass. The targets file is not changed here. Sign-off's early
run on the placed DEF passed lock, placement (taps, 25,544 cells),
exceptions, constrained (41,229 timed endpoints) and sdc in 3 min 23 s.

Not checked: the clock tree, hold after it, routing, overflow and IR drop.
The slice's views still come from its placed database with ideal clocks.
