Target check on bad inputs
==========================

``scripts/check_targets.tcl`` holds a placed DEF, its scan chain lists and
the flow's configuration to the floorplan and scan targets of one level,
which ``scripts/targets_rcp_slice.tcl`` and ``scripts/targets_rcp_top.tcl``
give. It prints one PASS or FAIL line per check with its figure, ends with
a count, and exits 1 when any check fails or an input is missing. We ran it
on the slice's placed design as the flow left it, on copies of that design
with one fault each, and on the top's placed design.

.. code-block:: sh

   TARGETS=scripts/targets_rcp_slice.tcl openroad -exit -no_init scripts/check_targets.tcl
   CHECK_STAGE=global CHECK_DEF=build/rcp_slice/results/3_3_place_gp.def \
     TARGETS=scripts/targets_rcp_slice.tcl openroad -exit -no_init scripts/check_targets.tcl

``CHECK_DEF``, ``CHECK_CHAINS``, ``CHECK_CONFIG`` and ``CHECK_LEFS`` point a
run at other inputs. ``CHECK_STAGE=global`` is for a design after global
placement, whose cells are not yet on rows. The halo is then held by the
rows alone.

Slice
-----

The slice's ``3_place.def`` and ``rcp_slice_chains.txt`` pass every check.
The same chain list with ``3_3_place_gp.def`` passes too, with 246 cells
still inside a halo before legalization.

.. code-block:: text

   PASS utilization: 54.1 % of a 9622 um2 core (target 54 +/- 2)
   PASS macro pairs: 2 pairs, each to face the other
   PASS pin edges: 315 north
   PASS scan chain length: longest 722 flops, in chain 7 (at most 1000)
   PASS full scan: 5769 flops to scan, 0 exempt
   targets: 13 passed, 0 failed

We then broke one input at a time:

- In a copy of the DEF, ``u_bank0.u_ram_lo.u_macro`` was placed ``N``
  instead of ``FN``, so its pins turn west, away from the other macro of
  bank 0. R0 is an allowed orientation for a slice macro, so only the pair
  check catches it.
- In a copy of the chain list, chain 7 was appended to chain 6, as a
  stitch into seven chains would leave it.
- A chain line lost its position field.
- The DEF path named a file that does not exist.

.. code-block:: text

   FAIL macro pairs: 2 pairs, each to face the other: group 0: u_bank0.u_ram_lo.u_macro pins face west, u_bank0.u_ram_hi.u_macro pins face west
   targets: 12 passed, 1 failed

   FAIL scan chain lists: 7 chains listed: chain 6 does not run from scan_in[6] to scan_out[6]
   FAIL scan chain count: 7 chains, 7 own (0 to 6) (target 8): own chains should be 0 to 7; 7 chains, not 8
   FAIL scan chain length: longest 1443 flops, in chain 6 (at most 1000): chain 6 has 1443
   FAIL scan stitching: 7 chains traced from scan input to scan output: chain 6: u_tracker.g_slot\[63\].age\[0\]$_DFFE_PP_ fed from port scan_in[7], not u_tracker.g_slot\[16\].age\[1\]$_DFFE_PP_/QN
   targets: 9 passed, 4 failed

   FAIL scan chain lists: 8 chains listed: unparsed line 100 of rcp_slice_chains_garbled.txt; chain 0 out of order from line 101 of rcp_slice_chains_garbled.txt

   FAIL inputs: .../no_such.def is missing

.. list-table::
   :header-rows: 1

   * - input
     - checks failed
     - exit
   * - slice as placed
     - none (13 passed)
     - 0
   * - slice after global placement
     - none (13 passed)
     - 0
   * - bank 0 low macro unflipped
     - macro pairs
     - 1
   * - chains 6 and 7 joined
     - chain lists, count, length, stitching
     - 1
   * - chain line without position
     - chain lists, full scan, stitching
     - 1
   * - DEF missing
     - inputs
     - 1

Top
---

The top's flow writes no DEF yet. We wrote one from its ``3_place.odb`` with
the router (``read_db``, ``write_def``) into a scratch folder, and the slice
abstract that database holds with it, and gave both to the check with the
flow's two chain lists. The notch, channels, pins, orientations, halo and
the 32 partition chains pass. The chain length target fails.

.. code-block:: text

   PASS channels: 2 channels, widest 11.584 um (at most 12)
   PASS notch: northeast quarter, x 132.000 to 264.000 um, y 164.000 to 328.000 um, 0 rows and 0 cells inside
   PASS pin edges: 434 south, 1 notch_south, 257 notch_west, 330 west
   PASS scan chain count: 40 chains, 8 own (32 to 39) and 8 in each of 4 partitions (target 40)
   FAIL scan chain length: longest 1077 flops, in chain 35 (at most 1000): chain 32 has 1076; chain 33 has 1076; chain 34 has 1076; chain 35 has 1077; 3 more
   PASS partition chains: 32 partition chains, each between its own pair of top ports
   targets: 12 passed, 1 failed

The cause is the chain plan, not the stitch. The top has 7,534 core flops
and 124 APB flops, and each chain holds one clock, so seven chains take the
core flops at 1,076 or 1,077 each. Eight core chains would hold 942 each,
but the top has only eight chains in all. The fix is either fewer top
flops, an APB chain that also takes core flops behind a lockup latch, or a
change of the target. None of these is made here, so the top fails this
check.

A copy of the top's DEF with ``u_slice2`` mirrored about the x axis also
fails the orientation check (``u_slice2 is MX, not R0``).

Not checked
-----------

- The top's DEF and slice abstract came from our own export, because the
  flow has no step that writes them. The slice abstract in that database is
  80 x 124 um, while the slice's configuration now makes an 80 x 126 um die.
- The chain lists give no clock, so the rule of one clock per chain is not
  checked.
- Supply pins are judged by their highest layer. The top's VDD and VSS pins
  also have short stubs on M1, M2, M6 and M8 at the die edge, which pass.
- The routing layer is checked in the flow's configuration only. Wires on
  the routed design are left to sign-off.
