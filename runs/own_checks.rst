Scan shift, four-state power-up and SLVT share
==============================================

The sign-off command does not trace scan chains, run a four-state reset
check or count threshold voltages, so three checks of our own cover them.
Each is a make target in ``scripts/checks.mk``, writes under
``CHECKS_DIR`` (``build/checks`` by default), copies every flow output it
reads before use, and fails when an input, a tool or an expected line of
output is missing.

.. list-table::
   :header-rows: 1

   * - target
     - reads
     - passes when
   * - ``check-scan-slice``
     - the newer of the slice's routed and placed DEFs, ``rcp_slice_chains.txt``
     - every chain shifts its pattern through exactly as many flops as
       listed, with the predicted polarity
   * - ``check-scan-top``
     - top and slice DEFs, the slice LEF, the top's two chain lists and
       the slice's list
     - the same for all 40 chains, chain 39 on ``pclk``
   * - ``check-four-state``
     - the RTL, then the synthesized top and slice netlists
     - no control output is unknown after the power-up reset
   * - ``check-slvt``
     - slice DEF and top DEF
     - SLVT cells are at most 28% of the standard cells of each level

How the checks work
-------------------

**Scan shift.** The router writes the level's DEF as a netlist
(``scripts/scan_shift.tcl``). ``scripts/scan_shift.py`` traces each chain
in it from ``scan_out`` back to ``scan_in``, through buffers, inverters and
the slice instances of the top, and compares the flops it meets, in order,
with the chain lists. The lists give each chain's length. The polarity is
the length plus the inverters found between the flops, because SDFHx has
only QN. The script then writes a testbench with these expectations. The
bench holds ``scan_en`` and ``test_mode`` high and all other inputs low,
drives each chain with its own 32-bit LFSR sequence for the longest chain
plus 64 cycles at 10 ns, and records ``scan_out``. Each clock runs on its
own while the other rests, so a flop on the wrong clock does not shift.
The measured length is the smallest delay at which every later output bit
equals the sequence or its complement. Cells simulate from the kit's
Verilog models, renamed for LVT and SLVT in a run-time copy, with the
project's clock gate and macro models. A chain that differs from its list
is still simulated, so the log shows both views.

**Four-state power-up.** ``scripts/four_state/rcp_top_reset_tb.sv`` runs
``clk`` at 1 GHz and ``pclk`` at 100 MHz, 0.37 ns apart, and holds
``rst_n`` and ``presetn`` low together for four ``pclk`` cycles from time
0. From their release it checks ``ing_ready``, ``req_ready``,
``flit_valid``, ``mbist_done`` and ``mbist_fail`` at every falling ``clk``
edge, and ``pready`` and ``pslverr`` at every falling ``pclk`` edge. The
inputs stay idle apart from six APB reads (``ID``, ``TIMEOUT``,
``LINK_CREDITS``, ``BIST_STATUS``, an unmapped address and ``STATUS``),
whose data and error flag are compared with their reset values. The run
ends 626 ns after time 0, about 590 ``clk`` cycles after the release. At
its end, ``ing_ready`` and ``req_ready`` must be high. The netlist run reads the top's synthesized netlist with the
slice's synthesized netlist for the four slice cells, and starts every
flop unknown.

**SLVT share.** ``scripts/slvt_share.tcl`` reads one DEF with the kit's
LEFs and counts the standard cells by the threshold suffix of their
master (``_L``, ``_SL``, ``_R``). Taps, fillers, decaps, macros and the
slice blocks in the top are not counted.

Passing run
-----------

We ran all four targets on the flow outputs present at the time, with
``scripts/checks.mk`` given to make beside the Makefile and ``CHECKS_DIR``
outside the checkout:

.. code-block:: sh

   make -f Makefile -f scripts/checks.mk check-scan-slice check-scan-top \
     check-four-state check-slvt CHECKS_DIR=/var/cache/rcp/h12/checks

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
     - time
   * - scan, slice
     - ``3_place.def``
     - 8 chains of 758 or 759 flops, as listed; pass
     - 3 s
   * - scan, top
     - top and slice ``3_place.def``
     - 32 slice chains of 758 or 759, chains 32 to 38 of 926 or 927,
       chain 39 of 125 on ``pclk``; pass
     - 11 s
   * - four-state, RTL
     - ``rtl/``
     - 0 unknown samples; pass
     - 1 s
   * - four-state, netlist
     - synthesized top and slice
     - 0 unknown samples; pass
     - 1 s
   * - SLVT, slice
     - ``3_place.def``
     - 2,616 of 28,001 cells, 9.34%; pass
     - 1 s
   * - SLVT, top
     - ``3_place.def``
     - 2,747 of 25,544 cells, 10.75%; pass
     - 1 s

.. code-block:: text

   chain 1: 759 flops traced, 759 listed, 48 inverters, through no block
   chain 1: 759 flops, inverting, expected 759 flops, inverting
   SCAN PASS 8 chains
   chain 39: 125 flops, inverting, expected 125 flops, inverting
   SCAN PASS 40 chains
   read 0x000: 0x52435001 pslverr 0
   unknown at core clock edges: 0, at APB clock edges: 0
   FOUR STATE PASS
   cells 25544 (LVT 22797, SLVT 2747, RVT 0, other 0), 5121 physical or macro instances left out
   SLVT PASS 10.75 % of cells (at most 28 %)

Every slice chain passes 2 to 48 inverters between its flops, always an
even number so far. The polarity therefore still follows the chain list's
rule that every stage inverts, but the check does not rely on it.

Failing runs
------------

Each check was run on inputs broken on purpose, in copies outside the
checkout:

- Scan, slice: in a copy of the placed DEF, the ``SI`` pin of flop 401 of
  chain 3 was moved to the net feeding flop 400, so flop 400 drops out of
  the chain. The chain list was left as it was.
- Scan, top: top chain lists that held two stitches one after the other.
  The flow wrote such lists while its stitch script appended to the old
  files. The script now deletes them first.
- Four-state, RTL: a copy of ``rcp_bist_ctrl.sv`` without the reset of
  ``done``.
- Four-state, netlist: a copy of the bench with both resets high from time
  0.
- SLVT: a copy of the slice DEF with every third LVT cell made SLVT.
- Missing inputs: a DEF path that does not exist, a results folder without
  a DEF, a missing synthesized netlist, and a ``PATH`` without the router
  or the simulator (the shell then reports the command as not found).

.. code-block:: text

   chain 3: 758 own flops traced, 759 listed, or in another order
   chain 3: 758 flops, not inverting, expected 759 flops, inverting
   SCAN FAIL 1 of 8 chains

   scan shift: chain 32 starts twice in .../rcp_top_core_chains.txt, at lines 2 and 7551

   37.0 ns: core output unknown: ing_ready 00000000 req_ready 0 flit_valid 0 mbist_done x mbist_fail 0
   read 0x024: 0x0000000X pslverr 0
   unknown at core clock edges: 590, at APB clock edges: 0
   FOUR STATE FAIL

   37.0 ns: core output unknown: ing_ready xxxxxxxx req_ready x flit_valid x mbist_done x mbist_fail x
   ports not ready after the idle run: ing_ready xxxxxxxx req_ready x
   FOUR STATE FAIL

   SLVT FAIL 39.56 % of cells (at most 28 %)

   cp: cannot stat '.../missing.def': No such file or directory
   scan shift: no placed or routed DEF in .../nothing
   missing input: .../rcp_top/synth/rcp_top.v

Every one of these runs ended with make's error exit.

The two stitches in the top's lists were a real fault. The older stitch
listed chains of 1,076 to 1,077 flops, over the limit of 1,000, ahead of
the current chains of 926 to 927. With the last stitch of each list
alone, the same layout passed all 40 chains.

Not checked
-----------

- Shift only. Capture with ``scan_en`` low, and the ``test_mode`` paths,
  are not simulated. The slice has no ``test_mode`` port, and the top's
  RTL does not read it.
- No routed DEF existed yet, so only placed layouts were checked. The
  targets take ``6_final.def`` when it is newer than ``3_place.def``.
- The top's scan run reads the slice's current layout for its four slice
  cells. If the slice is placed again after the top's slice views were
  written, the slice chains seen from the top are those of the newer
  slice.
- The simulations are zero-delay, so shift timing and hold are left to
  sign-off's timing in the shift mode.
- The four-state run checks only the seven control outputs. ``prdata`` is
  compared in the six reads only, and ``flit_data`` and ``scan_out`` are
  not checked. Only idle traffic is run, with ``mbist_mode``, ``scan_en``
  and ``test_mode`` low.
- The netlist four-state run uses the synthesized netlists, not the placed
  ones, and the kit's RVT cell models for LVT and SLVT cells.
- The SLVT share is per level. With four slices, the whole block would be
  (2,747 + 4 x 2,616) / (25,544 + 4 x 28,001) = 9.6%, which no script
  computes.
