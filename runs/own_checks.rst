Own checks
==========

The sign-off command does not trace scan chains, run a four-state reset
check or count threshold voltages, so three checks of our own cover them.
It also judges each level alone, so two more look across the levels: the
sum of both levels' IR drop on each rail, and timing of both levels as one
netlist. The first four are make targets in ``scripts/checks.mk``, write
under ``CHECKS_DIR`` (``build/checks`` by default) and copy every flow
output they read before use. Flat timing is ``make flat-timing`` in
``flow/flat.mk``, writes under ``FLAT_DIR`` (``build/flat``) and reads the
sign-off folders in place. Every check fails when an input, a tool or an
expected line of output is missing.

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
   * - ``check-ir-split``
     - ``ir/VDD.log`` and ``ir/VSS.log`` in both sign-off folders
     - on each rail, the slice's worst drop plus the top's is at most 3.0%
       of the supply
   * - ``flat-timing``
     - ``layout/final.v`` and ``parasitics/SS.spef``, ``FF.spef`` in both
       sign-off folders, the top's mode SDCs
     - setup slack at SS and hold slack at FF are not negative in
       ``func``, ``bist`` and ``shift``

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

**IR split.** Sign-off holds the slice to 0.6% and the top to 2.4% of
the supply, each in its own analysis. The slice's analysis feeds its grid
at the crossings with the top's M7 straps, and those points sit at the
top's drop, so a cell in a slice sees both drops added. The requirement of
3% per rail is therefore checked on the sum. ``scripts/ir_split.py`` reads
copies of the logs that sign-off's ``ir`` check writes for each net,
takes the worst-case drop in volts from each, and divides by the supply
in the ``VDD`` log. Both levels must be analysed at the same supply. A log
without its closing line, a missing rail, a field in another unit and any
line that is not a field, a rule of hashes or a solver note fail the check.

**Flat timing.** ``scripts/flat_timing.tcl`` reads the final netlists of
both levels from their sign-off folders and links ``rcp_top`` with its
four slices as netlists. It reads the top's SPEF, then the slice's SPEF
once for each instance with ``read_spef -path``, and the mode's SDC with
``clock_tree_built`` set and every clock propagated. Cells are read from
the kit's LVT and SLVT Liberty at the session's corner. There are six
sessions: setup at SS and hold at FF, in each of the three modes. Each
prints a ``FLAT`` line with WNS, TNS and the failing endpoints, then the
worst path through each slice's ``rsp``, ``cfg``, ``bist`` and ``msg``
ports, and fails on a negative WNS.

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

IR split and flat timing runs
-----------------------------

The slice's full sign-off run had written its ``ir`` results, and the
top's sign-off had not run yet. The top's logs will have the same names
(``build/signoff/rcp_top/ir/VDD.log`` and ``VSS.log``), so a copy of the
slice's ``ir`` folder stood in for the top:

.. code-block:: sh

   make check-ir-split CHECKS_DIR=/var/cache/rcp/h15/checks \
     IR_TOP_OUT=/var/cache/rcp/h15/ir/top_good

.. code-block:: text

   VDD: slice 4.51 mV (0.644 %), top 4.51 mV (0.644 %), sum 1.289 % of 0.70 V (at most 3.0 %)
   VSS: slice 4.26 mV (0.609 %), top 4.26 mV (0.609 %), sum 1.217 % of 0.70 V (at most 3.0 %)
   IR SPLIT PASS

The slice's figures equal those of sign-off's own ``ir`` check in the
same run (0.64414% and 0.60914%), which fails both rails against the
slice's 0.6% share. Each of these top folders then made the target fail
with make's error exit:

.. list-table::
   :header-rows: 1

   * - top folder
     - output
   * - ``VDD`` drop edited from 4.51 to 18.0 mV
     - ``VDD: ... sum 3.216 % of 0.70 V (at most 3.0 %)``,
       ``IR SPLIT FAIL: VDD over 3.0 %``
   * - ``VSS.log`` removed
     - ``IR SPLIT FAIL: .../rcp_top/ir/VSS.log is missing``
   * - ``VDD.log`` cut after its ninth line
     - ``IR SPLIT FAIL: .../rcp_top/ir/VDD.log does not end its run``
   * - ``VSS`` drop given in mV
     - ``IR SPLIT FAIL: .../rcp_top/ir/VSS.log:10: unparsed line:
       Worstcase IR drop: 4.26e-03 mV``
   * - a folder without ``ir/``, and the default ``build/signoff/rcp_top``
     - ``IR SPLIT FAIL: no IR results in build/signoff/rcp_top``
   * - an empty ``ir/``
     - ``cp: cannot stat '.../ir/*.log': No such file or directory``

Flat timing could not run in full, because the top has no sign-off
folder. With the default folders, and again with a top folder that held a
netlist but no parasitics, all six sessions failed and so did the target:

.. code-block:: text

   FLAT FAIL: /work/main/build/signoff/rcp_top/layout/final.v is missing
   FLAT FAIL: /var/cache/rcp/h15/nospef_top/parasitics/SS.spef is missing
   FLAT FAIL: /var/cache/rcp/h15/nospef_top/parasitics/FF.spef is missing

To try the script's timing commands before the top exists, a copy of it
was pointed at a stand-in top, a wrapper that holds one slice instance
and passes every slice port through. The copy read the slice's final
netlist and SPEF from its sign-off folder and the slice's SDC in place of
the top's. No script bug was found.

.. list-table::
   :header-rows: 1

   * - run
     - stand-in
     - slice sign-off, same mode and corner
   * - ``func`` setup, SS
     - WNS 71.0 ps, 0 endpoints failing
     - 72.0 ps
   * - ``func`` hold, FF
     - WNS 3.4 ps (``bist_addr[6]`` into the slice)
     - 10.1 ps
   * - ``func`` setup, SS, SDC copy with a 900 ps clock
     - WNS -29.0 ps, 309 endpoints failing, ``FLAT FAIL: func misses
       setup at SS``, exit 1
     - not run

The stand-in has no top SPEF, and the router reported the slice SPEF's
315 port nets as not joined to their drivers (Team tools, section Log
excerpts). The 6.7 ps lower hold slack on a port path is not explained
further. The router returns 1 when a script stops on a Tcl error, so a
session that crashes fails the target too.

Runs on the routed layouts
--------------------------

Every check then ran on the layouts of runs slice-16 and top-17 and on
their sign-off folders, and every one passed.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - scan, slice
     - ``6_final.def``
     - 8 chains of 758 or 759 flops, as listed
   * - scan, top
     - top and slice ``6_final.def``
     - 40 chains: 32 slice chains, chains 32 to 38 of 926 or 927, chain 39
       of 125 on ``pclk``
   * - four-state, RTL and netlist
     - ``rtl/``, synthesized top and slice
     - 0 unknown samples
   * - SLVT, slice
     - ``6_final.def``
     - 321 of 31,471 cells, 1.02%
   * - SLVT, top
     - ``6_final.def``
     - 3,461 of 32,187 cells, 10.75%
   * - targets, slice and top
     - ``3_place.def`` of each level
     - 13 of 13 checks each, utilization 54.1%, channels 11.584 um
   * - IR split
     - both sign-off folders
     - VDD 0.463% + 1.116% = 1.579%, VSS 0.471% + 1.393% = 1.864%
   * - flat timing
     - both sign-off folders
     - setup at SS +24.8 ps (func), +38.5 ps (bist), +4,927 ps (shift),
       hold at FF +5.7 ps in every mode

.. code-block:: text

   FLAT func SS setup: WNS 24.8 ps, TNS 0.0 ps, 0 endpoints failing
   FLAT bist SS setup: WNS 38.5 ps, TNS 0.0 ps, 0 endpoints failing
   FLAT shift SS setup: WNS 4927.4 ps, TNS 0.0 ps, 0 endpoints failing
   FLAT func FF hold: WNS 5.7 ps, TNS 0.0 ps, 0 endpoints failing
   FLAT bist FF hold: WNS 5.7 ps, TNS 0.0 ps, 0 endpoints failing
   FLAT shift FF hold: WNS 5.7 ps, TNS 0.0 ps, 0 endpoints failing
   VDD: slice 3.24 mV (0.463 %), top 7.81 mV (1.116 %), sum 1.579 % of 0.70 V (at most 3.0 %)
   VSS: slice 3.30 mV (0.471 %), top 9.75 mV (1.393 %), sum 1.864 % of 0.70 V (at most 3.0 %)
   IR SPLIT PASS

The first real flat run, on top-14, failed hold at the fast corner in
func and shift (-2.1 ps at two ingress flops), which the top's flow then
repaired (run record top-13). On top-16 the flat run gave +31.4 ps of
setup and +5.6 ps of hold, and the IR split 1.580% and 1.866%. The read of
both SPEF files left no net unjoined to its driver. The target check on the final
DEF counts fill cells and the buffers of the tree and of hold repair, so
it holds utilization at placement, where the outline is sized. After
routing the slice is at 57.9% (sign-off's figure).

Not checked
-----------

- Shift only. Capture with ``scan_en`` low, and the ``test_mode`` paths,
  are not simulated. The slice has no ``test_mode`` port, and the top's
  RTL does not read it.
- The scan and SLVT checks take ``6_final.def`` when it is newer than
  ``3_place.def``, and the target check is run on ``3_place.def``.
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
- The SLVT share is per level. With four slices, the routed block has
  (3,461 + 4 x 321) / (32,187 + 4 x 31,471) = 3.0%, which no script
  computes.
- The IR split adds each level's worst drop, wherever it lies. The slice's
  worst point and the top's drop at that slice's feed points are not
  matched, so the sum is an upper bound.
- Flat timing times setup at SS and hold at FF only, not both at every
  corner as sign-off does, and it reads the register-file macro's typical
  Liberty, so paths through the macros are estimates.
