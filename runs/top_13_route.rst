top-13 to top-17: clock tree, routing and the first sign-offs of the top
========================================================================

These runs take the top from synthesis to GDS against the views of the
routed slice (slice-15 for top-13, slice-16 after it), each corner's view
written in a session of its own. On 8 threads the whole top, from the
synthesized netlist to the GDS with the timing of every mode, takes about
3 minutes. A full sign-off run of the top takes about 50 minutes with
``-j 8``, most of it in ``drc``.

Row under the notch
-------------------

The first placement stopped in legalization, because seven fixed cells,
the taps and end cap of one row, lay under a placement blockage (Team
tools, section Log excerpts).

The floorplan kept cells off the row just below the notch with a
placement blockage, because the grid generator puts no via on the rail
that lies on the notch's south edge. The taps that the flow places on that
row then stood under the blockage. The floorplan now ends that row at the
bend, like the rows above it, and the taps go with it.

Clock tree
----------

The tree builder balances each slice's clock pin against the slice's own
insertion delay, which its views give as the clock tree path of ``clk``
(206 ps at the slow corner, 123 ps at the fast one). The flit buffer's
macros are taken off the clock before the tree and hung on the leaves of
nearby flops after it. In top-14 the builder reported a latency of 141.3
to 396.0 ps, a slew of at most 38.8 ps at the registers and 17,140 um of
clock wire, with the registers 92.2 ps apart by the timer (Team tools,
section Log excerpts). The latency range counts the slices' clock pins,
which are reached early by their own insertion delay. The tree has 420 buffers on ``clk`` and 17
on ``pclk``, and hold repair after it added 3,544 buffers.

Sign-off of top-13
------------------

The run was stopped in ``drc`` after 40 minutes, to start top-14. Besides
``drc``, ``mutants`` and ``clocks``, which had not reported, every check
passed except these::

   FAIL  structure    6 of 7 items passed, 45 s
           fail unread_input: 24 unread inputs not listed under [[allow]] what = "unread_input": paddr[0], paddr[1], pwdata[10], pwdata[11], pwdata[12] and 19 more
   FAIL  electrical   12 of 19 items passed, 689 s
           fail slew/func/SS: 20 pins over; worst load_slew12308/A 0.3914 ns (at most 0.32), load_slew12309/A 0.3872 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ing_valid[5]

- The register map ignores ``paddr[1:0]`` and no writable field reaches
  above bit 9. Those 24 inputs are listed under ``[[allow]]`` with that
  reason.
- All 20 slew misses were inputs whose pins stood on M7 under a slice
  (16 scan inputs and 4 APB inputs). The 163 pins of the chains, the BIST
  result and the APB port all stood there. Nothing of the top can stand over a slice, so each wire climbed 136 um
  before it met its buffer (``scan_in[5]``: 42 fF and 4.3 kOhm). In top-14
  these pins enter in the second channel, on M3, M5 and M7, where their
  buffers stand at the channel's foot.
- Timing repair after the tree removed both buffers of ``ing_valid[5]``,
  whose path is the tightest at the ingress. From top-14 on, the nets from
  the input ports are kept (``set_dont_touch``) before the tree, so each
  port keeps its first buffer, which repair may still size.

Flat hold at the inputs
-----------------------

The sign-off of top-14 passed ``electrical`` (19 of 19) and ``slack`` (63
of 63), with a worst hold slack of +9.9 ps at the fast corner. Flat timing
of top-14 with slice-16 passed setup in every mode (+40.7 ps in func and
bist) and failed hold at the fast corner in func and shift::

   FLAT func FF hold: WNS -2.1 ps, TNS -4.0 ps, 2 endpoints failing

Both endpoints are skid buffer flops of ``ing_data[117]``. The same path
has +10.6 ps at the top alone. Port budgets count from the mean clock
arrival at the registers, and in the flat design the slices' 24,284
registers join the mean. At the fast corner they are clocked earlier than
the top's own, so the reference arrival falls from 219.6 ps to 207.0 ps,
and every input's hold slack with it. top-15 repairs hold after the tree
against a minimum input delay 20 ps below the budget's on the ingress,
request and credit inputs. A flat run on the router's own extraction of
top-15 then passed with +1.7 ps in func and +0.6 ps in bist, where the
worst path came from ``scan_in[38]`` and the reference arrival had moved to
200.8 ps. top-16 takes 30 ps on every input of the core clock, the scan
inputs of chains 0 to 38 included. The same kind of flat run gave +5.9 ps
of hold in every mode and +32.7 ps of setup in func, for 4,481 hold
buffers after the tree against 3,544 in top-14.

Sign-off of top-16
------------------

The full sign-off run of top-16 passed every check but one, ``drc`` and
``levels`` (with the slice's passing run) included::

   FAIL  clocks       21 of 24 items passed, 1584 s
           fail slew/func/TT: 95.754 ps (at most 60), u_packer.u_output.data_q[253]$_SDFF_PP0_/CLK; 111 of 6617 pins over
   SIGNOFF FAIL rcp_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The 111 clock pins were those of the flops on the four leaves that the
flit buffer's macros had been hung on (59 of ``u_packer.u_output``, 42 of
``u_port0`` and ``u_port1``, and the BIST and request flops beside them),
and the macros' own clock pins, up to 107 ps. Each macro's two clock pins
load 50 fF. As in the slice, each macro now has a ``BUFx12`` of its own
beside its clock pins, fed from the net above a leaf whose driver and
whose feed are tree buffers. A timing session of our own on the router's
extraction at TT read the worst clock pin slew as 112 ps with 115 pins
over 60 ps on top-16, and 37 ps with none over on top-17.

The first sign-off run of top-16 failed ``lvs``, because its database had
been built in a copy of the build folder::

   fail gds/cells: 2 cells differ between the GDS and the database: u_slice0 (rcp_slice) is not at its place in the GDS, only the GDS has a rcp_slice at 0.000 175.500 um

The GDS merge finds the slice's LEF by a path counted from the DEF's
folder, and from the copy it found none (``Macro not found in LEF file:
rcp_slice - creating dummy macro``), so the mirrored ``u_slice0`` went into
the GDS without its offset. The final stage was run again in the build
folder itself, and ``lvs`` passed. Later runs kept the final stage there.

Sign-off of top-17
------------------

top-17 is top-16 from the tree on, with the macros' own clock buffers.
Its full sign-off run ends in SIGNOFF PASS, with every check passed (run
record Sign-off of rcp_top, run top-17): setup +6.8 ps in func and +38.7 ps
in bist at SS, hold +5.7 ps at FF, clock skew 18.1 ps and slew 28.1 ps at
the flops, IR drop 1.39% at most. Flat timing with the slice-16 sign-off
folder gave +24.8 ps of setup and +5.7 ps of hold, and the IR split 1.864%
on VSS. Setup at the top alone fell from +12.9 ps to +6.8 ps, on an
ingress path, as the tree changed.

.. list-table::
   :header-rows: 1

   * -
     - top-13
     - top-14
     - top-15
     - top-16
     - top-17
   * - south pins under the slices
     - 163, on M7
     - none
     - none
     - none
     - none
   * - hold margin at the core inputs (ps)
     - 5
     - 5
     - 25, ingress, request, credit
     - 35, every core input
     - 35, every core input
   * - hold buffers after the tree
     - 3,230
     - 3,544
     - 4,027
     - 4,481
     - 3,780
   * - setup at global route, func (ps)
     - +40.9
     - +1.3
     - +10.3
     - -2.8
     - -1.2
   * - hold at global route (ps)
     - +8.0
     - +8.0
     - +8.0
     - +7.9
     - +8.0
   * - router markers
     - 0
     - 0
     - 0
     - 0
     - 0
   * - slew misses at sign-off, SS
     - 20, worst 391 ps
     - 0
     - not run
     - 0
     - 0
   * - ports without a buffer
     - 1
     - 0
     - not run
     - 0
     - 0
   * - setup at sign-off, SS, func and bist (ps)
     - not run
     - not run
     - not run
     - +12.9, +82.4
     - +6.8, +38.7
   * - flat hold, FF, func (ps)
     - not run
     - -2.1
     - +1.7 (router's extraction)
     - +5.6 (+5.9 on the router's extraction)
     - +5.7 (sign-off extraction)
