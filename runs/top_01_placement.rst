top-place-1 to 9: first floorplans of the top
==============================================

Each of these runs took the top's RTL through synthesis, with the slices as
black boxes, and the flow through detailed placement. Runs 1 to 3 used the
RTL before the datapath commit (21,347 cells after synthesis), and runs 4 to
9 the RTL of that commit (7,662 registers, 21,637 to 21,737 cells).

Run 9 reads the slice's own views, written by ``make slice-views`` from the
slice's placed database (80 x 126 um, 317 pins, one corner a session).
Runs 1 to 8 came before them and read a stand-in abstract instead, with the
slice's outline (80 x 124 um, and 80 x 126 um in run 8), its pins bunched
in the middle of the north edge, M6 supply straps and fixed port timing
(60 ps setup and 90 ps clock to output at the slow corner). The slice's
views come from a placed database with ideal clocks, and the flit buffer
macro has a typical view only, so every figure here is an estimate. Slack is at the slow
corner with ideal clocks and placement parasitics, before any timing
repair. Hold is at the fast corner with ideal clocks. The scan scripts ran
with the two changes that the top needs (the reset synchronizers' flops
left unswapped, and chains numbered from 32 over a given list of flops),
and with the chain length limit reported instead of stopping the run.

The figures of every run stand in the table of runs.

No run was routed, so overflow and DRC have no figures. A global route of
top-place-9, outside the flow, used 21% of the tracks and overflowed on 6
gcell edges (M6, at the south edge under ``u_slice3``). The same route of
top-place-8, on the stand-in abstract, overflowed on 332 edges (M4 176, M6
82, M2 68), nearly all in the band's west half (x 40 to 80 um, y 120 to
160 um). Hold of -1.7 ps at the fast corner, with ideal clocks, is left to
the hold repair after the clock tree.

top-place-9 has 28,216 cells besides 4,892 taps, 8.1% of them SLVT, and 8
macros (41,444 um2). Cells and taps fill 24.7% of the 21,432 um2 of rows.
Synthesis took about 45 s, the floorplan and power grid 17 s and placement
62 s, on 8 threads. Both supply nets are connected: every flit buffer
macro has 176 vias on each net, and every slice 207 joins between its M6
pins and the M7 straps on each net. The placed-level target check passes 12
of its 13 checks and fails the chain length.

top-place-1: pins over the slices
---------------------------------

Ingress ports 4 to 7 entered on M7 under ``u_slice1`` and ``u_slice2``. No
cell can stand over a slice, so repair put the repeaters of these 124 um
wires in the channels, far from their path, and the placer filled both
channels with logic. The worst path was the ready output of port 0, which
the synchronized core reset forces low through the reset tree::

  u_rst_core.stage2$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)   61.7
  _21927_/Y (OA222x2_ASAP7_75t_L)                            148.7
  load_slew4906/Y (BUFx3_ASAP7_75t_L)                        353.7
  _21929_/Y (NOR2x1_ASAP7_75t_L)                             457.2
  ing_ready[0] (out)                                         567.9
  slack (VIOLATED)                                           -97.9

This run also lacked the SLVT cells' LEF in the placement session, so
repair could use LVT only. Both channels then got a soft placement
blockage (top-place-2). The worst path became an input of port 7, whose
repeaters went from the pin (x 132, y 0) to the second channel, back into
the band, down the first channel and up again::

  ing_data[471] (in)                                541.1
  load_slew4626/Y  (174.0, 61.0)                    634.2
  load_slew4627/Y  (146.4, 137.2)                   723.4
  load_slew4628/Y  (88.7, 92.6)                     807.2
  rebuffer1505/Y   (88.8, 17.3)                     831.5
  u_ingress.port[7].u_skid.slot[1].data_q[23]/D    1000.6
  slack (VIOLATED)                                  -67.0

Moving ingress 4 to 7 into the channels (top-place-3) closed every input
path.

top-place-4 and 5: the reset synchronizers
------------------------------------------

With the new RTL the synchronizers followed ``rst_n`` down the first channel
(x 88, y 33), and the core reset went up through the reset tree's buffers
in both channels and down again to ``ing_ready[5]`` (x 81, y 0)::

  u_rst_core.stage2$_DFF_PN0_/QN   (87.6, 33.5)    53.6
  load_slew5134/Y                  (173.7, 104.0) 314.2
  load_slew5165/Y                  (144.0, 127.4) 493.7
  _22224_/Y (OR3x1_ASAP7_75t_L)    (89.1, 76.1)   577.7
  ing_ready[5] (out)                              683.1
  slack (VIOLATED)                               -213.1

A region in the band above the first channel now holds both synchronizers,
and the asynchronous input takes the long wire. The worst path moved to
ports 6 and 7, which entered in the second channel, 90 um east of the
crossbar::

  ing_valid[7] (in)                                 520.6
  load_slew5059/Y (BUFx3_ASAP7_75t_L)               704.6
  load_slew5087/Y (BUFx3_ASAP7_75t_L)               793.6
  load_slew5117/Y (BUFx3_ASAP7_75t_L)               972.0
  u_ingress.port[7].u_skid.ready_q/D                995.7
  slack (VIOLATED)                                  -68.2

top-place-6 to 9: density, the first channel and the slice's views
-------------------------------------------------------------------

Single runs at densities of 0.35 to 0.65 gave the best slack at 0.45, and
all misses there were on ports 6 and 7. With all four south ingress ports
in the first channel (M3, M5 and M7), every path met: func 29.5 ps, bist
72.5 ps, shift 509.6 ps. The same floorplan with the slice's new outline
(top-place-8) gave 30.5, 69.7 and 515.0 ps.

With the slice's own views (top-place-9), 12 endpoints miss by 2.8 to
10.5 ps, all flit data outputs and one ready output. The core reset forces
``flit_data`` to zero, and its synchronizers stand in the band above the
first channel, 200 um from the flit pins::

  u_rst_core.stage2$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)    57.3
  _22299_/Y (OA222x2_ASAP7_75t_SL)                           189.0
  rebuffer8279/Y (BUFx2_ASAP7_75t_SL)                        398.7
  load_slew9430/Y (BUFx3_ASAP7_75t_L)  fanout 15             467.7
  _22608_/Y (NOR2x1_ASAP7_75t_L)                             526.9
  flit_data[254] (out)                                       580.5
  slack (VIOLATED)                                           -10.5

That is within the -50 ps allowed after placement.

Open after these runs
~~~~~~~~~~~~~~~~~~~~~

- The slice's views come from its placed database with ideal clocks. They
  must be written again from the slice's database after its clock tree.
- The top's chains 32 to 38 hold 1,077 flops each (7,534 core flops), over
  the limit of 1,000. The lane queues alone hold 4,248 flops.
- Hold with a clock tree, routing, IR drop and every later stage.
- The early sign-off run on the placed DEF of top-place-9, with the
  slice's views, took 6.7 minutes and passed lock, placement (taps, 28,216
  cells), sdc, constrained (26 items, 47,265 timed endpoints) and
  exceptions. The full run, with slack, routing and IR, was not made.
