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
     - the slice's routed DEF, or its placed one before routing, ``rcp_slice_chains.txt``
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
       sign-off folders, the top's resolved SDCs at SS and FF
     - setup and hold slack at SS and at FF are not negative in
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
four slices as netlists. It reads the top's resolved SDC of the mode and
corner (section Resolved constraints), then the top's SPEF and the slice's
SPEF once for each instance with ``read_spef -path``. Cells are read from
the kit's Liberty at the session's corner. There are six sessions, one for
each mode at SS and at FF, and each times setup and hold. Each prints two
``FLAT`` lines with WNS, TNS and the failing endpoints, then the worst
path through each slice's ``rsp``, ``cfg``, ``bist`` and ``msg`` ports,
and fails on a negative WNS.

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

Scan chain list
---------------

``make scan-chain-list`` writes the hand-off chain list from the final
DEFs of both levels (``scripts/scan_chain_list.py``). It traces every
chain and the clock of every flop in netlists written from those DEFs,
compares each chain with the layout flow's chain lists, and compares its
length and route with ``chains.log`` of both scan shift checks and its
length and polarity with the top check's ``simulation.log``. Any
difference, an unparsed line of those logs and a missing input stop it
before the list is written. We ran it on the layouts of slice-16 and
top-17 with the logs of the last check runs in ``build/checks``:

.. code-block:: sh

   make scan-chain-list SCAN_LIST_DIR=/var/cache/rcp/s7/list

.. code-block:: text

   scan chain list: 40 chains, 30895 flops, 125 to 927 a chain, all as traced by the check, written to .../rcp_top_scan_chains.txt

The run took 4 s. The last top check had read the slice's ``3_place.def``,
which was newer than its ``6_final.def``. A chain of the routed slice
passes up to 6 inverters more or fewer than in the placed one (chain 6: 30
against 36), always an even number, so lengths and polarity agree. The
list does not compare inverter counts.

Each of these inputs, in copies outside the checkout, stopped the target
with make's error exit and no list:

.. list-table::
   :header-rows: 1

   * - input
     - output
   * - top core chain list without flop 500 of chain 35
     - ``chain 35: 927 own flops traced, 926 listed, or in another order``
   * - top check's ``chains.log`` with chain 12 at 760 flops
     - ``chain 12: 759 flops through u_slice1, the check traced 760 (760
       listed) through u_slice1``
   * - top check's ``simulation.log`` with chain 39 not inverting
     - ``chain 39: 125 flops, inverting, the simulation shifted through
       125, not inverting``
   * - slice check's ``chains.log`` with chain 5 at 758 flops
     - ``chain 5: 759 flops in u_slice0, the check of rcp_slice traced 758
       in its chain 5``, and the same for chains 13, 21 and 29
   * - chain 39 expected on ``clk`` (the script alone, exit 1)
     - ``chain 39: flops on pclk, expected clk``
   * - a ``CHECKS_DIR`` without the checks' logs
     - ``missing input: .../scan_slice/chains.log``

Resolved constraints
--------------------

Every mode SDC sources sign-off's helper, whose ``at_mean_arrival`` names
the register nearest the mean clock arrival of the routed layout as the
reference of the port budgets. Chip integration does not have the helper,
so ``make handoff-sdc`` writes each level's constraints with that register
named (``scripts/sdc_resolve.tcl``). For each level, mode and corner, one
OpenROAD session opens the level as sign-off times it: the routed database
and the corner's SPEF from the sign-off folder, and the kit's Liberty at
the corner, with the slice's view of that corner for the top. It reads the
mode SDC, propagates the clocks, reads the SPEF again after the output
loads and writes the constraints with ``write_sdc``. A second session
without the helper reads only the written file. It must give the same
setup and hold WNS and TNS, the same number of failing endpoints and the
same number of endpoints without a setup or hold check, or the file is not
kept. The files go to ``build/resolved_sdc``, ``make handoff-sdc`` copies
them to ``build/handoff/rcp_slice`` and ``build/handoff/rcp_top``, and
``make handoff`` hands them over.

The reference register differs by corner, and at the top also between
``bist`` and the other modes. Each level therefore has one file for each
mode and corner (``rcp_top_func_SS.sdc`` and so on, 18 in all). In all 18 the
register is the one that sign-off's own timing of that mode and corner
used.

.. list-table:: Reference registers (clock pin ``CLK``)
   :header-rows: 1

   * - level, corner
     - ``core_clk``
     - ``apb_clk``
   * - slice, SS
     - ``u_tracker.g_slot[8].age[7]$_DFFE_PP_``
     -
   * - slice, TT
     - ``u_bank0.bypass_entry[119]$_DFF_P_``
     -
   * - slice, FF
     - ``u_tracker.g_slot[10].row_field[1]$_DFF_P_``
     -
   * - top, SS
     - ``u_packer.lane[3].u_queue.entry[0].value_q[49]$_DFF_P_``, in
       ``bist`` ``u_packer.lane[2].u_queue.entry[2].value_q[3]$_DFF_P_``
     - ``u_ctrl.u_status_cdc.u_sync_poll_acknowledge.stage1$_DFF_P_``
   * - top, TT
     - ``u_packer.lane[0].u_queue.entry[4].value_q[23]$_DFF_P_``, in
       ``bist`` ``u_packer.lane[4].u_queue.entry[4].value_q[35]$_DFF_P_``
     - ``u_ctrl.u_apb.prdata[11]$_SDFF_PP0_``
   * - top, FF
     - ``u_packer.lane[7].u_queue.read_pointer_q[0]$_SDFFE_PP0P_``, in
       ``bist`` ``u_packer.lane[4].u_queue.entry[1].value_q[40]$_DFF_P_``
     - ``u_ctrl.u_status_cdc.status_cycles[10]$_DFFE_PP_``

We ran the target on the sign-off folders of slice-16 and top-17, in one
make run with the flat check and the worst paths and with the results
outside the checkout. The run took 27 min 13 s:

.. code-block:: sh

   make -j3 -k handoff-sdc worst-paths flat-timing TOOL_THREADS=1 \
     SDC_RESOLVED_DIR=/var/cache/rcp/s8/run2/resolved_sdc HANDOFF_DIR=/var/cache/rcp/s8/run2/handoff \
     WORST_DIR=/var/cache/rcp/s8/run2/worst_paths FLAT_DIR=/var/cache/rcp/s8/run2/flat \
     WORST_RUNS="slice-16 and top-17"

All 18 files were read back with the same figures. No session has a
failing endpoint, and every TNS is 0. The WNS are those of sign-off's
reports of slice-16 and top-17 to within 0.01 ps.

.. list-table:: Figures of the writing sessions
   :header-rows: 1

   * - level
     - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
     - endpoints without setup, hold
     - read back
   * - slice
     - ``func``
     - SS
     - 70.624
     - 18.452
     - 4, 4
     - same
   * - slice
     - ``func``
     - TT
     - 199.728
     - 12.530
     - 4, 4
     - same
   * - slice
     - ``func``
     - FF
     - 231.131
     - 6.997
     - 4, 4
     - same
   * - slice
     - ``bist``
     - SS
     - 70.624
     - 18.452
     - 4, 4
     - same
   * - slice
     - ``bist``
     - TT
     - 199.728
     - 12.530
     - 4, 4
     - same
   * - slice
     - ``bist``
     - FF
     - 231.131
     - 6.997
     - 4, 4
     - same
   * - slice
     - ``shift``
     - SS
     - 5787.938
     - 18.452
     - 4, 4
     - same
   * - slice
     - ``shift``
     - TT
     - 5844.265
     - 12.530
     - 4, 4
     - same
   * - slice
     - ``shift``
     - FF
     - 5873.320
     - 6.997
     - 4, 4
     - same
   * - top
     - ``func``
     - SS
     - 6.811
     - 19.657
     - 9, 20
     - same
   * - top
     - ``func``
     - TT
     - 145.641
     - 11.312
     - 9, 20
     - same
   * - top
     - ``func``
     - FF
     - 221.217
     - 5.739
     - 9, 20
     - same
   * - top
     - ``bist``
     - SS
     - 38.710
     - 19.657
     - 3254, 3265
     - same
   * - top
     - ``bist``
     - TT
     - 285.127
     - 11.312
     - 3254, 3265
     - same
   * - top
     - ``bist``
     - FF
     - 326.667
     - 5.739
     - 3254, 3265
     - same
   * - top
     - ``shift``
     - SS
     - 4927.437
     - 19.657
     - 9, 20
     - same
   * - top
     - ``shift``
     - TT
     - 4946.402
     - 11.312
     - 9, 20
     - same
   * - top
     - ``shift``
     - FF
     - 4954.694
     - 5.739
     - 9, 20
     - same

In ``bist`` at the top, 3,254 endpoints have no setup check, 2,486 of them
``D`` and ``SI`` pins in ``u_ingress``. Sign-off's ``constrained`` check
passes in that mode.

Two things had to be set right in the sessions before their figures
matched sign-off's:

- The kit's clock gates carry a ``when`` condition on ``ENA`` and ``SE`` in
  their clock arcs, so with ``SE`` held at 1 in ``shift`` the timer passes
  no rising edge through them and leaves the gated registers untimed. With
  the kit's files, the slice's ``shift`` session at SS chose
  ``u_tracker.g_bank[1].pick_q[7]$_SDFF_PP0_`` and gave 5,797.8 ps of
  setup and 17.4 ps of hold, against 5,787.9 and 18.5 ps in sign-off. Every
  session (also the flat ones and those of the worst paths) now reads
  run-time copies of the sequential libraries without that condition.
- The router runs the helper through procs of its own, built from public
  commands, which chose ``u_tracker.g_slot[25].row_field[3]$_DFF_P_`` for
  the slice at SS and gave 69.3 ps of setup against sign-off's 70.6 ps.
  The router's delay calculation also differs by a few tenths of a ps a
  stage. The constraints are therefore resolved in OpenROAD, as sign-off
  times them.

The read-back was then seen to fail. A copy of ``rcp_top_func_SS.sdc``
without its line ``set_input_delay 500.0000 ... -max ... [get_ports
{ing_data[201]}]`` (the port of the top's worst setup path) was read back
against the log of the session that wrote the file. The reader exited 1:

.. code-block:: text

   SDC rcp_top func SS read: setup WNS 32.472 ps, TNS 0.000 ps, 0 failing; hold WNS 19.657 ps, TNS 0.000 ps, 0 failing; 14627 endpoints, 11 without setup, 20 without hold
   SDC rcp_top func SS write: setup WNS 6.811 ps, TNS 0.000 ps, 0 failing; hold WNS 19.657 ps, TNS 0.000 ps, 0 failing; 14627 endpoints, 9 without setup, 20 without hold
   SDC FAIL: .../rcp_top_func_SS.sdc read back gives other figures than the session that wrote it

A sign-off folder without ``layout/final.odb`` stops the target with
make's error exit (``No rule to make target '.../layout/final.odb'``).

Flat timing at both corners
---------------------------

The requirement is 1.0 GHz at SS with hold met at FF, so hold must also be
met at SS. Each flat session now times setup and hold, at SS and at FF, so
the six sessions give twelve results. The sessions read the top's resolved
SDC of the mode and corner in place of the mode SDC, so the top's ports
count from the top's own reference register and not from the mean of the
flat design (Japonica-RCP timing budgets, section Slice ports). Each log
names the two registers. The parasitics are read after the constraints.
The make run of section Resolved constraints gave:

.. list-table:: Flat WNS in ps, with the former run on the same layouts in parentheses
   :header-rows: 1

   * - mode
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - ``func``
     - +6.8 (+24.8)
     - +18.5
     - +221.3
     - +5.7 (+5.7)
   * - ``bist``
     - +38.5 (+38.5)
     - +18.5
     - +313.1
     - +5.7 (+5.7)
   * - ``shift``
     - +4,927.4 (+4,927.4)
     - +18.5
     - +4,954.7
     - +5.7 (+5.7)

No endpoint fails in any session. Setup in ``func`` at SS fell from +24.8
to +6.8 ps. The worst path is now ``ing_data[201]`` into the skid buffer
of ingress port 3, which is the top's own worst path at SS in sign-off
(+6.8 ps), because its input delay counts from the same register. Hold at
SS is +18.5 ps in every mode, on a path inside the slices
(``u_tracker.g_slot[42].row_field[6]`` to ``g_slot[30].row_field[1]``),
the same as the slice's sign-off at SS.

Each of these inputs made the target fail with make's error exit, with
``FLAT_MODES=func``:

.. list-table::
   :header-rows: 1

   * - input
     - output
   * - ``FLAT_SDC_DIR`` an empty folder
     - ``FLAT FAIL: .../rcp_top_func_SS.sdc is missing``, and the same for
       ``FF``
   * - SS copy with 30 ps of hold uncertainty on ``core_clk``, FF copy with
       a period of 700 ps
     - ``FLAT func SS hold: WNS -3.5 ps, TNS -55.7 ps, 42 endpoints
       failing``, ``FLAT FAIL: func misses hold at SS``, ``FLAT func FF
       setup: WNS -78.7 ps, TNS -7329.5 ps, 606 endpoints failing``,
       ``FLAT FAIL: func misses setup at FF``

Worst paths
-----------

``make worst-paths`` writes ``runs/worst_paths.rst`` from one session for
each level, mode and corner, in OpenROAD with the mode SDC as sign-off
times it, and one for each mode of the flat view at SS and FF, on the
router with the top's resolved SDC. Each session writes
``report_checks -fields {input_pin}`` for the five worst paths of each
path group, and ``scripts/worst_paths.py`` takes every path apart into
clock latencies, input delay, cell and wire delay, setup or hold time,
uncertainty and CRPR. Those pieces must add up to the report's arrival and
required times within 1 fs a row, or the generator fails. The make run of
section Resolved constraints wrote the file. ``rcp_slice.sdc`` then
changed in the working tree, after slice-16 had been signed off, so the
slice's nine sessions were run again with the committed ``sdc/`` from a
copy of the checkout, and the file was written again from those reports.
An unknown line in a report (``library setup margin``) and a report cut
before its end each made the generator fail without writing the file:

.. code-block:: text

   WORST PATHS FAIL: .../rcp_top_func_SS.txt: unknown item in the required time:  -23.379  976.621   library setup margin
   WORST PATHS FAIL: .../flat_func_FF.txt: the report does not end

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
- Flat timing times SS and FF, not TT, and it reads the register-file
  macro's typical Liberty, so paths through the macros are estimates.

BIST collars
------------

The requirements allow BIST at most one gate on each macro's functional
address, data and enable inputs, and nothing between read data and its
first functional register. ``make check-collar`` checks this on the routed
netlists of both levels, by default ``layout/final.v`` in the two sign-off
folders (``COLLAR_SLICE_NETLIST`` and ``COLLAR_TOP_NETLIST`` select
others). The four slice instances of the top share one layout, so the
slice's netlist is checked once for its four macros, and the top's for
the four macros of the flit buffer, 20 in all. ``scripts/check_collar.py``
reads copies of the netlists with the kit's LEFs and the slice's LEF. It
prints one row per macro and pin group and writes the cells of every pin
to ``pins.log``.

The script finds the collar in the flat netlist as follows:

- Every net is marked by the sources in its combinational fan-in: the
  collar's select register (``bist_sel_q`` in the slice,
  ``u_packer.u_flit_bist.sel_q`` at the top), the other BIST registers and
  ports, and functional sources. A net with BIST sources alone is a BIST
  net.
- For each bit of ``raddr_in``, ``waddr_in``, ``wdata_in``, ``ren_in`` and
  ``wen_in``, it goes back from the pin through buffers and inverters to
  the first logic gate, which is taken as the collar. That gate must take
  a BIST net that depends on the select, and at least one functional net.
  Behind its functional inputs, every gate up to the registers that takes
  a BIST net is counted with it, and more than one gate fails.
- Each ``rdata_out`` bit is followed through buffers and inverters to its
  loads. A load whose fan-out ends only at the fail flags is the
  comparator. Every bit must have a comparator load and a functional
  load, no load may feed both, and no gate up to the first functional
  register may take a BIST net. The search ends at the collar gates,
  because the slice's merge path leads back to the write data.
- ``wmask_in`` must be tied. A cell of unknown function, a macro pin
  without a rule, a missing file and a line that does not parse fail the
  check.

Runs on the routed layouts
^^^^^^^^^^^^^^^^^^^^^^^^^^

We ran the target on the current sign-off folders of both levels, and
again on the flow's ``6_final.v`` of both levels. Both runs gave the same
table and took 13 to 17 s.

.. code-block:: sh

   make check-collar CHECKS_DIR=/var/cache/rcp/s5/checks_real

.. list-table::
   :header-rows: 1

   * - level
     - pins of the 4 macros
     - gates on the functional side
     - result
   * - slice
     - ``waddr_in``, ``wdata_in``, ``wen_in``
     - 1
     - pass
   * - slice
     - ``raddr_in``, ``ren_in``
     - 2
     - fail, 32 pins
   * - slice
     - ``rdata_out``
     - none, comparator on 256 of 256 bits, first register after 2 to 5
       gates
     - pass
   * - top
     - ``raddr_in``, ``waddr_in``, ``wdata_in``, ``ren_in``, ``wen_in``
     - 1
     - pass
   * - top
     - ``rdata_out``
     - none, comparator on 256 of 256 bits, first register after 1 gate
     - pass

The buffers and inverters are listed apart from the gates. Between the
pins and their collar gates the slice has 164 hold buffers and 2
inverters, and the top 458 hold buffers and 86 buffers of timing repair.
Between read data and its loads, synthesis placed 16 inverters in the
slice and 224 at the top. These counts are per pin, so a cell on the
shared address and enable nets of a bank's two macros is counted twice.

.. code-block:: text

   level      macro                              pins       bits gates buf/inv  loads                                  verdict
   rcp_slice  u_bank0.u_ram_lo                   raddr_in      7     2       0                                         FAIL
   rcp_slice  u_bank0.u_ram_lo                   wdata_in     64     1      31                                         pass
   rcp_slice  u_bank0.u_ram_lo                   rdata_out    64     0      12  comparator 64/64, register after 2-5   pass
   rcp_top    u_packer.u_flit_buffer.u_ram0      rdata_out    64     0      56  comparator 64/64, register after 1     pass
   rcp_top holds 4 instances of rcp_slice, whose one netlist is checked above
   macros covered: 20
   rcp_slice u_bank0.u_ram_lo raddr_in[0]: functional side: remap5561 (AO21x2), _26424_ (OR2x2)
   rcp_slice u_bank0.u_ram_lo ren_in: functional side: _30522_ (AO221x2), _26424_ (OR2x2)
   COLLAR FAIL 32 findings

The slice fails on ``raddr_in`` and ``ren_in`` of all four macros. The
collar gates themselves are single: each address bit has an AO21 that
takes the functional address, the inverted select and a BIST term of the
address and the select (an AND2 or a NOR2). The second gate is the S0 issue stop (``can_issue``), which
is one gate per bank: ``_26424_`` (OR2) in bank 0 and ``_29121_`` (NOR2)
in bank 1. Each takes the select register through buffers and inverters,
and an AND4 of the bank's four ``space`` flops. It lies in the same cycle
as the read row and the read enable, ahead of the collar. On ``ren_in``
synthesis merged the collar into the last gate of the read enable, an
AO221. Its BIST term is a NOR2 of the BIST read enable and the select,
and its functional side takes no select, because the read enable is
already low while the select is set. The design was not changed.

Failing runs
^^^^^^^^^^^^

The bad inputs are copies under ``/var/cache/rcp/s5/bad``. To see each
fault alone, the slice was replaced in these runs by a copy in which the
select inputs of ``_26424_`` and ``_29121_`` are tied to 0. With that copy
and the real top the check passed.

.. list-table::
   :header-rows: 1

   * - input
     - output
   * - slice copy, real top
     - ``COLLAR PASS``
   * - top copy with an AND2 (other input ``rst_n``) between the collar
       gate ``_21775_`` and ``wdata_in[5]`` of ``u_ram1``
     - ``wdata_in[5]: first gate collar_extra_gate (AND2x2) does not take
       the select``, ``functional side: collar_extra_gate (AND2x2),
       _21775_ (AO21x1)``, ``COLLAR FAIL 2 findings``
   * - top copy with an AND2 between ``rdata_out[7]`` of ``u_ram2`` and
       its loads, other input the select register's output
     - ``load read_extra_gate (AND2x2) feeds the comparator and functional
       logic``, ``BIST gate on the read path: read_extra_gate (AND2x2)``,
       ``no comparator load``, ``no functional load``, ``COLLAR FAIL 4
       findings``
   * - top copy with the line ``wire #5 _late_;``
     - ``COLLAR FAIL: .../top_unparsed.v:59: unparsed line, expected name,
       found '#'``
   * - a top netlist that does not exist
     - ``missing input: /var/cache/rcp/s5/bad/missing.v``

Every failing run ended with make's error exit. The two gate faults also
failed with the real slice, with 34 and 36 findings.

Not checked
^^^^^^^^^^^

- A functional gate added between read data and its register cannot be
  told from the design's own logic. The depth to the first register is
  reported but not judged.
- The select and BIST registers are found by instance name. A missing
  select register fails the check, but a renamed BIST register would be
  taken as functional.
- ``mbist_mode`` is a port of the top and counts as functional, so its
  gating of the flit buffer's read and write enables is not counted.
- The check counts gates. Their delay is left to timing.

Hand-off folder
---------------

``make handoff`` now also copies the top's own views, which ``make
top-views`` writes into ``build/rcp_top/views`` from the routed top: the
abstract ``rcp_top.lef``, a two-line ``rcp_top_overlap.lef`` that defines
the OVERLAP layer (ASAP7's technology LEF has it commented out) and the
timing models ``rcp_top_slow.lib``, ``rcp_top_typ.lib`` and
``rcp_top_fast.lib``. Each model is written in a session of its own from
an SDC without ``set_driving_cell``. The target's last session reads the
technology, cell, macro and new LEFs in the router, reads the three models
in the timer and links a wrapper that instantiates ``rcp_top``.

``make check-handoff`` (``scripts/check_handoff.py`` with
``scripts/check_handoff.tcl``) then reads the hand-off folder of both
levels and prints one line for each item:

.. list-table::
   :header-rows: 1

   * - item
     - passes when
   * - files
     - GDS, LEF, the three Liberty views, the netlist, SPEF at SS, TT and
       FF, the SDC of each mode and the chain lists are present and not
       empty (the top also has its OVERLAP addition)
   * - lef and liberty
     - the LEF reads without a warning, has both supply pins and, for the
       top, an OVERLAP outline smaller than its bounding box, and every
       corner's model has exactly the LEF's signal pins and links in a
       wrapper generated from the LEF
   * - timing, each mode and corner
     - netlist, SPEF and the mode's SDC read and link, and worst setup and
       hold slack are reported with no loaded net left unannotated
   * - chains
     - every instance and port of each chain list is in the netlist
   * - gds
     - KLayout reads the GDS, its only top cell has the level's name, and
       every master of the netlist is a cell in it
   * - model, top only
     - setup and hold slack of every port group from the top's models
       agree with the routed top within 30 ps, at SS and FF in ``func``

A router message other than the two that a Liberty-only session always
gives (no LEF read, tied slice pins), an unparsed line, a missing session
end, a non-zero exit or a time-out fails its item. The check prints
``HANDOFF PASS`` or ``HANDOFF FAIL`` and exits 1 on any failed item.

**Model against the routed top.** The routed top is read as its sign-off
netlist with the slices' Liberty views and the sign-off SPEF, the model as
a wrapper around ``rcp_top``. Both sessions read ``sdc/rcp_top_func.sdc``
before any clock is propagated and then propagate every clock, so the
port budgets count from the clock port in both and the model's clock tree
path at ``clk`` stands for the tree. The model has no registers to take a
mean arrival from, which is why the sign-off budgets' reference pins are
not used. The slacks are therefore not sign-off's, but both sessions time
the same budgets. ``rst_n`` and ``presetn`` are listed and not compared,
because their ``set_max_delay -ignore_clock_latency`` leaves out the
clock latency that the model's arcs contain (the models differ from the
routed top there by 346 ps and 173 ps at SS). The router also warns that
the model leaves out exceptions with ``-through`` or ``-to``.

The tolerance is 30 ps. The model gives each clock one insertion delay
range at ``clk``, so a port path reads the range's edge rather than the
latency of its own register. Sign-off allows a register on a port path to
be clocked up to 30 ps from the mean arrival (the ``clocks`` check), so a
larger difference means the model misstates a port by more than sign-off
lets the layout differ.

.. code-block:: sh

   make top-views TOOL_THREADS=4
   make check-handoff HANDOFF_DIR=/var/cache/rcp/s6/handoff \
     CHECKS_DIR=/var/cache/rcp/s6/checks

The folder held the hand-off of slice-16 and top-17 with the new top
views added. ``make top-views`` took 27 s and the check 30 s, and every
item passed:

.. code-block:: text

   PASS rcp_top lef: 264 x 351 um, 1022 signal pins, 2 supply pins, L of 69498 um2 on OVERLAP
   PASS rcp_top liberty fast: 1022 pins, 0 not in the LEF, 0 of the LEF missing, wrapper linked
   PASS rcp_top timing func SS: WNS setup 6.4 ps, hold 19.7 ps, 0 loaded nets unannotated, 52 drivers without load
   PASS rcp_top chains rcp_top_core_chains.txt: 6500 stages, 0 not in the netlist
   PASS rcp_top gds: top cell rcp_top, 197 cells, 140 of 140 netlist masters found
   PASS rcp_top model SS setup: 21 port groups, largest difference -21.9 ps (scan_in), tolerance 30 ps
   HANDOFF PASS

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS at SS, ``func``, ``bist``, ``shift``
     - hold WNS at FF
     - masters in GDS
   * - slice
     - 69.3, 69.3, 5,780.5 ps
     - 7.0 ps
     - 125 of 125
   * - top
     - 6.4, 38.5, 4,927.4 ps
     - 5.7 ps
     - 140 of 140

The drivers without load are unread input ports (``paddr[1:0]``,
``pwdata[31:10]`` and ``test_mode`` at the top) and spare tie cells. They
have no net in the SPEF and are counted apart. The top's setup WNS at SS
in ``func`` is 6.4 ps here and +6.8 ps in its sign-off run.

.. list-table:: Model minus routed top, ``func``, largest differences
   :header-rows: 1

   * - port group
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``ing_data``
     - -4.6 ps
     - +5.6 ps
     - -3.5 ps
     - +0.1 ps
   * - ``flit_data``
     - -1.5 ps
     - -3.4 ps
     - +0.9 ps
     - -3.3 ps
   * - ``scan_in``
     - -21.9 ps
     - +4.8 ps
     - -10.5 ps
     - +3.7 ps
   * - ``paddr``
     - -17.6 ps
     - +12.8 ps
     - -11.0 ps
     - +7.3 ps
   * - ``pwdata``
     - -12.5 ps
     - +14.1 ps
     - -8.7 ps
     - +9.1 ps
   * - ``prdata``
     - +9.5 ps
     - -9.7 ps
     - +13.1 ps
     - -8.8 ps

The core clock's ports agree within 6.1 ps. The APB ports and the scan
inputs differ most, and the cause was not traced further. A first
comparison that took the 5% derates off the model read the outputs 25 to
35 ps optimistic, so the models' arcs carry no derate and a chip session
derates them as it does any other cell.

**Failing runs.** Each fault was made in a copy of the folder with the
other files hard-linked, and each run ended with ``HANDOFF FAIL`` and
make's error exit:

.. list-table::
   :header-rows: 1

   * - fault
     - output
   * - pin ``flit_data[0]`` removed from ``rcp_top.lef``
     - ``FAIL rcp_top lef and liberty: [WARNING STA-0200] ... instance
       u_block: pin flit_data has 255 bits and is given 256.``
   * - ``rcp_top_fast.lib`` cut after 1,000,000 bytes
     - ``FAIL rcp_top lef and liberty: unparsed line: [ERROR STA-0164]
       .../rcp_top_fast.lib line 29497, syntax error: a string has no end``
   * - cell ``INVx1_ASAP7_75t_L`` renamed in ``rcp_slice.gds``
     - ``FAIL rcp_slice gds: top cell rcp_slice, 154 cells, 124 of 125
       netlist masters found INVx1_ASAP7_75t_L``
   * - the three faults above and ``rcp_slice_TT.spef`` removed
     - ``FAIL rcp_slice files: 12 of 13 present, missing
       rcp_slice_TT.spef``, then both levels' read-back and the model
       comparison ``not run``

The first check run pointed at a checks folder that did not exist, and
make failed when the shell could not create the log. The target now
creates the folder first.

Not checked by the hand-off check:

- The model is compared in ``func`` only, at SS and FF. ``bist`` and
  ``shift`` are read back but not compared at the ports.
- The SDC files are read as the hand-off gives them. The check does not
  compare them with the SDC that sign-off reads.
- The LEF's pins are not compared with the DEF's, and the GDS is matched
  by cell names only.
- The slice's models are read back but not compared with its routed
  netlist.

Cell growth and DRC windows
---------------------------

``make cell-growth`` (``scripts/cell_growth.py``) counts each level's
placed cells by the cause that the flow's instance names give (tie cells,
clock tree, port buffers, hold repair, setup and design-rule repair, and
the synthesized cells that the layout kept), leaves out macros, blocks,
endcaps, taps, fill and decap as sign-off does, and prints the inserts and
removals of each stage's log beside them. It fails when the causes do not
add up to the components of the DEF, and on a missing DEF, netlist or log.
Pointed at a results folder that does not exist, it stopped with
``GROWTH FAIL: /nonexistent/6_final.def is missing``. On slice-16 and
top-17 its placed counts equal sign-off's (31,471 and 32,187).

``make drc-coverage`` (``scripts/drc_windows.py``) names the windows that
each sign-off run's drc check drew and counts how many of the die have
been checked by the sign-off run and by further seeds (``make
drc-seeds``). The check cuts the die's bounding box into equal columns and
rows of at most 10 um and writes each drawn window as a GDS of every shape
that touches it, grown by 0.6 um. The script takes the only window whose
grown outline touches every via of a file. A window in the top's notch
holds no via, or only the vias along the die's edge, and is counted as off
the die. It fails when two files name one window, when no window fits a
file, and on a run folder without window files: with a seed that had not
been run it stopped with ``DRC WINDOWS FAIL: no window GDS in
build/signoff_drc/rcp_slice_seed9/drc``. On the runs of slice-16 and
top-17 it found the 36 windows of the slice and 171 of the top on the die,
with 24 of the top's 195 in the notch.

Repair classes
--------------

``make repair-classes`` (``scripts/repair_classes.py``) follows each hold
cell of a level through the chain of added buffers to the pins it drives
and back to its driver, sorts it by the class of path it fixes, and sorts
each setup and design-rule repair cell by the net it serves (the lanes of
the top's channels and band, long wires, fanout over 16 pins, other). It
also counts the hold cells that each stage's log inserted, with the
section of a hook after detailed routing. It fails when the classes do
not add up to the counts of ``make cell-growth``, when the logs insert
fewer hold cells than the layout holds, and on a missing file, an
unparsed DEF line or a hold repair without a result. It was seen to fail
on four bad inputs made from slice-17: a DEF cut inside its nets
(``CLASSES FAIL: ... ends inside its NETS section``), a DEF with the net
``scan_en`` renamed, a DEF with one hold cell cut off its output net
(``the hold classes hold 1599 cells, cell growth counts 1600``), and a
global-route log without its line of inserted hold buffers. With the
script as released, the cut log (``hold repair without a result``) and a
DEF cut inside its components failed again. On slice-17 and top-18, and on
slice-19 and top-20, every cell landed in one class.

Runs on slice-17 and top-18
---------------------------

Every check ran on the layouts of runs slice-17 and top-18 and their
sign-off folders, and every one passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-scan-slice``, ``check-scan-top``
     - 8 and 40 chains shift as listed (758 or 759, 926 or 927, 125)
   * - ``check-four-state``
     - no control output unknown after reset, RTL and netlists
   * - ``check-invariants``
     - 12 runs pass with both assertions bound
   * - ``check-slvt``
     - slice 1.17% (351 of 30,114), top 10.08% (3,053 of 30,290)
   * - ``check-collar``
     - one gate on every input pin of all 20 macros, comparator and
       functional register on every read data bit
   * - ``handoff-sdc``
     - 18 files, each read back with the figures of the session that
       wrote it
   * - ``flat-timing``
     - all 12 results met, worst setup +48.1 ps (``func``, SS), worst
       hold +1.7 ps (FF) and +3.5 ps (SS)
   * - ``check-ir-split``
     - 1.606% (VDD) and 1.860% (VSS) against 3%
   * - ``scan-chain-list``
     - 40 chains, 30,895 flops, equal to the shift checks' traces
   * - ``top-views``, ``check-handoff``
     - every view read back; the model within 22.1 ps (setup) and
       15.0 ps (hold) of the routed top at SS and FF, against 30 ps
   * - ``cell-growth``
     - slice 30,114 placed, top 30,290, as sign-off counts

Runs on slice-19 and top-20
---------------------------

Every check ran again in the release run of release 1.1 (run record
Release 1.1), on the layouts of runs slice-19 and top-20, and every one
passed: the scan shift checks on the chains as ordered after the clock
tree (758 or 759, 926 or 927, 125 flops), SLVT 1.52% and 9.52%, the
collars, 18 resolved SDCs read back, flat timing with all 12 results met
(worst setup +27.5 ps, worst hold +6.7 ps at FF and +22.8 ps at SS), IR
split 1.574% and 1.860%, the chain list of 40 chains, the hand-off
read-back with the top's model within 21.7 ps (setup) and 18.9 ps (hold)
of its routed netlist, and the cell growth (28,434 and 26,145 placed).
