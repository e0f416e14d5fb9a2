Design review
=============

The plan was reviewed against the requirements before design work, and a
second time once the specification was written. Each reviewer worked
concrete cases through the plan and reported only faults with a failing
case. The table keeps each fault, its fix, and the test or run that covers
it. Test names are runs of the top-level testbench (``+test=NAME``); the
mapping of each check to its run is in the verification plan. Each serious
row also names the patch that puts its fault back into a copy of the
project, and the check that must then fail in sign-off's faults check.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A response lane has a four-cycle credit loop. With four credits, a
       registered credit counter or one retiming register gives 0.8 or
       0.67 responses a cycle on each lane and caps input at 6.4 or 5.3.
     - serious
     - A credit is usable in the cycle it arrives, each credited FIFO is
       at least as deep as its loop (6 entries for loops of 4
       cycles), and no register sits
       inside a loop beyond the two boundary registers.
     - ``workload`` (8 responses and 1 flit a cycle); ``credit`` (longest
       lane stalled, then every credit accounted for)

       Planted fault ``fault_r1_registered_lane_credit`` (four lane credits,
       each usable a cycle after it returns) must fail ``credit``. The faults
       run catches it.
   * - R2
     - Each port offers only its head, so with random IDs the entry behind
       a losing head waits although its lane is free. An 8-port
       input-queued switch saturates near 62%.
     - serious
     - Evenly spread IDs are defined as eight lanes in every cycle, which
       no arbiter refuses, and either skid entry may be granted.
     - ``workload``; ``overflow`` reports the rate of uniformly random IDs
       for information

       ``overflow`` also requires a port's responses for a free lane to
       pass its response for a lane that a burst of timeouts holds. Planted
       fault ``fault_r2_head_only`` (each skid buffer offers only its older
       entry) must fail ``overflow``. The faults run catches it.
   * - R3
     - With 64 slots and the two responses of each transaction 80 cycles
       apart, the tracker fills, a first response waits at the head of
       its lane, and every port stalls until timeouts.
     - serious
     - With no free slot, a response that would open a message leaves at
       once as an untracked message.
     - ``overflow``; pipeline model (no deadlock)

       Planted fault ``fault_r3_full_tracker_stalls`` (a response that would
       open a message waits for a free slot) must fail ``overflow``. The
       faults run catches it.
   * - R4
     - A request or timeout closes a transaction after its first
       response. The last response then opens a partial that never fills
       and leaves only at the next timeout.
     - serious
     - The count of each transaction is kept through an early close, so
       the rest closes on its last expected response.
     - ``split``; both models

       Planted fault ``fault_r4_close_clears_count`` (an early close clears
       the count) must fail ``split``. The faults run catches it.
   * - R5
     - The last response of an old partial is in S0 in the snapshot cycle
       of a request on its hash. It closes by fill while the marker
       enters the output FIFO, so the request overtakes it.
     - serious
     - The marker enters S0 behind every response ahead of it and behind
       the snapshot's closes.
     - ``order`` (fill and request on one hash in adjacent cycles);
       pipeline model

       Planted fault ``fault_r5_marker_skips_closes`` (the marker issues
       without waiting for its snapshot's closes) must fail ``order``. The
       faults run catches it.
   * - R6
     - IDs 0x000 and 0x001 share row 0 of slice 0 in different banks. A
       tracker keyed on the row alone lets 0x001 hit the slot of 0x000.
     - serious
     - Slots hold bank and row, and lookups compare both.
     - ``duplicate`` (both IDs open at once)

       Planted fault ``fault_r6_row_only_lookup`` (lookups compare the row
       alone) must fail ``duplicate``. The faults run catches it.
   * - R7
     - After TIMEOUT is written and delivered, a core reset alone returns
       the core's copy to its default while the register still reads the
       new value.
     - serious
     - At the end of a core reset the core requests every configuration
       register again, and the ready outputs stay low until it lands.
     - ``reset`` (timeout of 200 measured after a core reset)

       Planted fault ``fault_r7_core_reset_defaults`` (after a core reset the
       core runs on its defaults) must fail ``reset``. The faults run catches
       it.
   * - R8
     - A transaction expects responders 5 and 9. Responder 5 answers
       twice, S0 counts a fill, and a complete message leaves without the
       owner.
     - serious
     - A duplicate is detected in S1 from the mask, is not counted and
       cannot fill. ``expected`` of 0 is flagged and taken as 1.
     - ``duplicate``; pipeline model

       Planted fault ``fault_r8_duplicate_counted`` (S1 does not check the
       responder mask) must fail ``duplicate``. The faults run catches it.
   * - R9
     - A slice's sign-off feeds its M6 pins everywhere, while at the top
       current enters only under the M7 straps. At a 40 um strap pitch
       the drop between joins is 3.1%, outside both shares.
     - serious
     - Top M7 straps over the slices at 10 um or less, and the slice's IR
       analysis fed only at those points.
     - slice sign-off with those sources; top sign-off (both from the
       first routed run)

       Planted fault ``fault_r9_sparse_slice_feeds`` (the slice's IR analysis
       fed under every fifth top M7 strap, 38.2 um apart) must fail the
       slice's ``ir`` check. The faults run catches it.
   * - R10
     - After a credit stall the buffer's last flit is being read when the
       packer's next flit sees an empty buffer and a credit, and both
       reach the output register at one edge.
     - minor
     - Bypass only with no stored flit and no read in flight.
     - ``credit`` (backlog drained, order and count checked)
   * - R11
     - The plan named ``u_slice1`` as the far slice, but ``u_slice3`` has
       the longest lanes.
     - minor
     - The plan names ``u_slice3``.
     - flat timing reports the lanes of ``u_slice3`` (first routed run)

Second review
-------------

The second review read the plan after the first fixes. Every case below
held for the plan, and the specification was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - ID 5 expects two responses. The first leaves untracked with the
       tracker full. The second then finds no slot, allocates one at 1 of
       2 and waits for a timeout, and the stale slot corrupts the next
       use of ID 5.
     - serious
     - A 3-bit count is kept in flops for each ID, with or without a
       slot. The fill test uses it, so the second response closes at
       once.
     - ``overflow``; pipeline model

       Planted fault ``fault_s1_untracked_not_counted`` (an untracked message
       writes no count) must fail ``overflow``. The faults run catches it.
   * - S2
     - With credit withheld, a response accepted at cycle 0 waits in a
       slice input FIFO. A request on its hash at cycle 1,000 finds no
       open slot and leaves first.
     - serious
     - The request's marker travels down every lane behind each response
       accepted before it, and each bank takes its snapshot when the
       marker reaches S0.
     - ``order`` (request 1,000 cycles after a stalled response);
       message model

       ``order`` also sends a request 1,000 cycles after a response on its
       hash that waits in its bank's input FIFO. Planted fault
       ``fault_s2_marker_jumps_lane`` (a marker skips the bank's input FIFO)
       must fail ``order``. The faults run catches it.
   * - S3
     - A flushed slot keeps its hash with its row still holding the
       first response. A second request on the hash reads the row and
       sends that response again.
     - serious
     - An early close frees the slot (the count stays). A row is read
       only through a slot that holds data.
     - ``split`` (second request and second timeout after an early
       close); pipeline model

       Planted fault ``fault_s3_close_keeps_slot`` (an early close keeps its
       slot) must fail ``split``. The faults run catches it.
   * - S4
     - A 64-bit request sent in one slot loses bits [63:62] to the kind.
     - serious
     - The request flit carries the kind in slot 0 and the full request
       in slot 1.
     - ``order`` (requests that differ only in bits [63:62])

       Planted fault ``fault_s4_request_one_slot`` (the request in slot 0
       under the kind) must fail ``order``. The faults run catches it.
   * - S5
     - A core reset reloads link credits while the link layer still holds
       the flits it received, so new flits overflow it.
     - serious
     - ``rst_n`` resets the link layer's receive buffers and credit
       returns too, and both sides start from ``LINK_CREDITS``.
     - ``reset`` (core reset with credits outstanding)

       Planted fault ``fault_s5_credits_kept`` (the link credit count kept
       through a core reset) must fail ``reset``. The faults run catches it.
   * - S6
     - A transaction expects three. R1 is merged, a duplicate of R1 is
       in S0 at t and R2 at t+1. R2 sees a count of 2, fills, and a
       complete message leaves without R3.
     - serious
     - S0's count, hit and fill for the next response of the same row
       are computed for both duplicate outcomes and selected by S1's
       result.
     - ``duplicate``; pipeline model

       Planted fault ``fault_s6_duplicate_outcome_ignored`` (S0 always takes
       the outcome of a unique response in S1) must fail ``duplicate``. The
       faults run catches it.

Review of the signed-off layouts
--------------------------------

Once both levels had passed sign-off (runs slice-16 and top-17), what had
landed was reviewed again: the README, the run records, the documents,
the constraints, the flow scripts and the layout picture. No flow was run
for the review. Its findings, and the limits that were locked at the same
time, were closed as below. Runs slice-17 and top-18 are the layouts after
these fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 35

   * - id
     - finding
     - fix
     - covered by
   * - L0
     - The locked limits now bound the die area: 10,850 um2 for the slice
       and 92,700 um2 for the top.
     - Copied unchanged. Every later run is inside the outlines of
       slice-16 and top-17.
     - sign-off ``lock`` and ``goals`` at both levels
   * - L1
     - The README gave flat setup as +31.4 ps and the top's SLVT share as
       6.5%, which are figures of run top-16, beside figures of top-17.
     - Every figure of the README's table names its run, and each was
       checked against that run's record.
     - README, section Status; run records
   * - L2
     - The mutant that holds ``bist_bg`` at 0 survived, because the
       macro model's only fault is found by both backgrounds.
     - A bridge of bits 0 and 1 of word 0, which only the checkerboard
       drives apart, in the model and in the one-macro BIST run. The two
       other survivors keep their reasoning, each backed by an assertion
       of its invariant.
     - sign-off ``mutants`` (29 of 30, ``bist_bg`` caught);
       ``make check-invariants``, each assertion seen to fire on a broken
       copy
   * - L3
     - Flat timing checked setup at SS and hold at FF only.
     - Setup and hold at both corners in all three modes, with the top's
       port budgets counted from the top's own reference register.
     - ``make flat-timing`` (12 results)
   * - L4
     - Placed cells grew 64% over synthesis at the top and 21% in the
       slice, partly for hold margin that no check needs.
     - Growth recorded by cause. The top's 30 ps input hold margin is
       gone, and the slice's registered inputs have a minimum input delay
       of 14 ps, the top's shortest launch.
     - ``make cell-growth``; flat hold; run record Closure of the layout
       review
   * - L5
     - Nothing showed the BIST collar rule in the final netlists.
     - A netlist check of all 20 macros. It found two gates on the
       slice's read address and enable, and the RTL was changed.
     - ``make check-collar``, seen to fail on the routed slice of
       slice-16 and on planted extra gates
   * - L6
     - The top's IR analysis used bump positions that no chip plan gives.
     - The bumps are stated as the block's requirement on the chip's
       supply. The drop with half as many bumps in each direction is
       recorded as information.
     - ``make top-supply-study``; integration notes, section Power
   * - L7
     - The worst paths of the passing runs were not on record.
     - The five worst setup and hold paths of every level, mode and
       corner, and of the flat view, with where the delay goes.
     - ``make worst-paths``; run record Worst paths

Review of the repair cells
--------------------------

Release 1.0 placed 150,746 cells in the block, about 30,000 above the
requirements' estimate, and all of the excess was repair. Each level's
repair was split by the paths it serves (``make repair-classes``), and the
findings below changed the layouts. Runs slice-19 and top-20 are the
layouts after these fixes, and release 1.1 is built from them (run record
Repair at its causes).

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 35

   * - id
     - finding
     - fix
     - covered by
   * - A1
     - The chains were stitched by location before the clock tree, so scan
       shift paths ran to flops clocked up to 20 ps later and took 1,484
       of the slice's 1,600 hold cells and 3,007 of the top's 4,934.
     - The chains are ordered again after the tree, each through its
       leaves from the latest clock to the earliest, within the old chain
       rules.
     - scan shift check and chain list on slice-19 and top-20; shift-class
       hold cells 146 in the slice and 78 at the top
   * - A2
     - The platform's don't-use pattern barred the kit's hold delay cells,
       so hold repair placed buffers only.
     - Hold repair alone may place ``HB1xp67`` to ``HB4xp67`` (LVT), at
       every stage that repairs hold.
     - sign-off of slice-19 and top-20; a build without them placed 875
       more cells in the block
   * - A3
     - Each flit buffer macro hung one level above the leaf of its nearest
       flop. On top-19 that clocked ``u_ram3`` 51 ps after the flops that
       write it, and fed ``u_ram0`` from behind the request unit's clock
       gate, which gates the macro's clock.
     - Macros at both levels hang on the ungated tree, at a net that
       arrives 20 to 40 ps before the registers' mean, moved up while the
       macro still clocks after it.
     - flow log of every build (the feed and its arrival); macro-input hold
       cells 142 at the top and none in the slice; sign-off ``gatesim``
   * - A4
     - The ingress skid buffers' gated branches clocked their flops up to
       40 ps after the reference register, so every ingress input needed
       hold delay.
     - Each skid buffer's clock gate hangs one buffer earlier in the tree.
     - ingress hold cells 636 against 795; sign-off ``clocks`` (port
       registers within 50 ps of the mean)
   * - A5
     - The top's last hold repair ran on global routing's estimates with a
       5 ps margin, and sign-off read 3.3 ps less. The slice kept 6 ps for
       a flat-timing loss that flat timing did not show.
     - The top repairs hold again after detailed routing on extracted
       parasitics, which read within 0.2 ps of sign-off's, and the margins
       are 2 ps at the top and 1 ps in the slice.
     - sign-off hold at FF of top-20; flat timing
   * - A6
     - The flow timed ``scan_en`` at the core clock, although every mode
       that sign-off times holds it by case analysis, and built a fast tree
       of 289 cells in each slice.
     - The flow's sessions leave the paths from ``scan_en`` to slew and
       load repair (a false path in the flow only). The case analysis of
       every sign-off mode is the proof that no timed path starts there.
     - sign-off ``electrical`` and ``slack`` of every mode; 119 tree cells
       in the slice
   * - A7
     - The slice was placed at a density of 0.62, wider than its wires
       needed.
     - Density 0.70: 284 fewer placed cells at the same setup slack.
     - sign-off of slice-19
   * - A8
     - The top's lanes were routed and buffered on the thin lower layers.
     - The lanes' nets are kept on M4 to M7.
     - sign-off of top-20; lane repair 2,042 cells against 2,295

Review of the control block's crossings
---------------------------------------

A read of the control block's crossings against the interface note, after
release 1.1, found three cases that the RTL got wrong and that no test
drove. Each is now a directed test, seen failing on release 1.1's RTL and
on its synthesized and routed netlists, and passing on the ECO's. The fixes
are release 1.2, an ECO on release 1.1's routed top (run record ECO of
release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 35

   * - id
     - finding
     - fix
     - covered by
   * - C1
     - A write of 1 to ``BIST_CTRL.START`` in the first APB transfer after
       an APB reset, in BIST mode, completed and was lost, because the
       ``mbist_mode`` synchronizer took the APB reset and still read 0.
       This held for an APB reset alone and at power-up, with the setup
       phase held by the reset or after it.
     - The synchronizer is no longer reset. In the layout the reset input
       of each stage's NOR2 joins its data input, in metal alone.
     - test ``start_after_reset``, called from the three ``bist`` runs;
       failing on release 1.1 with "mbist_done never rose"
   * - C2
     - A ``LINK_CREDITS`` write whose last edge was the one that started
       the first transfer to land after a core reset went into the next
       transfer, which landed with ``cfg_valid`` already high, so the credit
       count kept the old value (16 flits sent on 4 credits).
     - No transfer starts at the edge of a configuration write. A new
       AOI21 of the write strobe and the APB reset gates the transfer's
       enable.
     - test ``credit_release``, called from the ``credit`` run, which moves
       the write across nine ``pclk`` edges of the release; failing on
       release 1.1 at edge 3 alone
   * - C3
     - A START written during a core reset was acknowledged in reset and
       dropped, although the interface note did not list a core reset
       among START's ignore cases.
     - The start is held and the run starts when the core leaves reset
       (interface note, section Memory BIST, gives the reason). A new OA21
       lets the start acknowledge follow a rising request only out of
       reset.
     - test ``start_in_reset``, called from the three ``bist`` runs;
       failing on release 1.1 with "mbist_done never rose"

Review of the datapath at its limits
------------------------------------

After release 1.2 the slice's tracker, same-ID bypass, timeout and
request order, and the top's crossbar, packer, flit buffer and link
credits were read against the interface note at their limits: a full
tracker with both banks opening, ``TIMEOUT`` of 0, 1 and 1023 with the age
at its ceiling, a last response, a timeout and a request on one hash in one
cycle, credits at zero with a return in the same cycle, every slice
back-pressured, and a core reset or BIST entry with traffic in flight.
The read found no functional fault in these units, and nothing was
simulated for it. Its one finding is in the documents, and
release 1.3 corrects them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 35

   * - id
     - finding
     - fix
     - covered by
   * - D1
     - The top note (section Credits and queues) gave 8 credits, 8-entry
       lane queues and two credit loops of four edges. The RTL
       (``LANE_DEPTH`` of 6) and the slice note (section Lanes and credit
       loops) gave 6 credits and a message loop of five edges. A trace of
       the RTL gives four edges for both loops, because the lane queue
       presents its input register as its head and the packer can pop a
       beat in the cycle after it arrives.
     - Both notes follow the RTL: 6 credits and 6 entries on each side of
       every lane, loops of four edges, and two spare credits on each
       lane. The design figures of the model note (lane FIFO, output queue
       and reservations) are 6 as well, and its tracker slots 80, the
       slice's ``OPEN_PARTIALS`` (it gave 64, the plan's default).
     - ``workload`` (8 responses and 1 flit a cycle); ``credit`` (every
       lane takes the same number of responses on a link stall, the lanes
       of ``u_slice3`` take one response a cycle after stalls, every
       credit used after each stall)

       Planted fault ``fault_r1_registered_lane_credit`` (four lane
       credits, each usable a cycle after it returns) must fail
       ``credit``.

       The limits of the read are driven by ``overflow`` (full tracker,
       untracked messages), ``split`` (timeouts on every slot of a bank,
       ``TIMEOUT`` 0), ``order`` (a fill and a request in one cycle),
       ``cases`` (``model_timeout_at_fill``, a merge in the cycle its slot
       expires), ``credit`` (credit withheld until every port stalls,
       ``LINK_CREDITS`` of 0 and 5), ``reset`` (core reset alone in
       mid-traffic) and ``bist`` (``mbist_mode`` raised with every port
       offering). No run programs ``TIMEOUT`` 1 or 1023 for traffic, none
       puts a fill, a timeout and a request of one slot in one cycle, and
       ``bist`` enters BIST mode with nothing in flight inside the block.

Review of the tape-out base
---------------------------

Release 1.2 fixed three faults with two new gates in the base layers,
which only a full mask set could have placed. The base had no spare cells
and no revision that a metal change could move, so the next fix after
tape-out would cost every mask and software could not tell the revisions
apart. Release 1.3 adds both.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 35

   * - id
     - finding
     - fix
     - covered by
   * - D2
     - Neither level had spare cells, so a fix after tape-out needed new
       base layers.
     - Groups of spare gates and a scan flop at both levels, inserted after
       global placement with their inputs tied and outputs open, every
       standard cell within 27 um of a group in the slice and 35 um at the
       top (Japonica-RCP floorplan, section Spare cells).
     - ``make check-spares``, which lists every spare with its place and
       tie and fails on a spare removed or an input left floating (run
       record Own checks, section Spare cells); sign-off's structure,
       equivalence and rtl checks of both levels with the spares in place
   * - D3
     - ``ID`` carried no revision, and its value was folded into the read
       decode as constants, so no metal change could move it.
     - ``ID[7:0]`` is a revision field. Each bit comes from a kept tie cell
       of its own, read by the decode as a signal, with a tie of the other
       polarity placed beside it (Japonica-RCP control, section Revision
       field). ``ID`` still reads 0x52435001.
     - ``make check-spares``, which lists each bit's tie, its load pins and
       its alternate, and fails on a bit without a tie, a tie whose loads
       span cells, or an alternate more than 2 um away; the ``reset`` run
       reads ``ID`` after power-up, after a write and after an APB reset,
       on the RTL and both netlists

Review of the BIST start, the registers and test mode
-----------------------------------------------------

A read of release 1.3's APB decode, configuration and status crossings,
BIST controller and collars, test-mode inputs and revision field against
the interface note and the BIST register map found one serious fault and
two contradictions in the notes. Nothing was simulated for the read.
Release 1.4 fixes F1 by a metal-only ECO on release 1.3's routed top and
corrects the notes for M1 and M2. The tests written for F1 found F2, which
release 1.4 leaves open and release 1.5 fixes (section Review of the
pending start (release 1.5)).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The APB side takes a start only while its polled copy of the core's
       busy flag is low, and that copy lags the core by up to one poll
       round (38 to 48 ns in the testbench). (a) START written within that
       round after ``mbist_done`` rises completes without ``pslverr``, but
       no run starts, and the results of the previous run read as the new
       one. (b) START written in the first poll round of a core reset that
       cut a run short is dropped instead of held, and ``DONE`` is never
       set.
     - serious
     - The copy of busy leaves the start's accept term, because the
       controller already drops a start that meets a run. In the layout
       the OR4 input that carried it moves to the tie-low of the nearest
       spare group, and two revision bits move to their alternate ties
       (``ID`` 0x52435002). No cell is added, removed or moved.
     - ``+test=start_after_done`` (a) and ``+test=start_in_core_reset``
       (b), inside ``+test=bist``, which fail on release 1.3's RTL and
       netlist and pass on release 1.4's; the old term planted again by
       fault F1 of the ECO's faults check, which ``+test=bist`` catches;
       ECO record of release 1.4
   * - M1
     - The BIST register map said that a start written while a core reset
       is asserted is ignored. The interface note (sections Resets and
       Memory BIST) and the RTL hold it until the core leaves reset.
     - minor
     - The register map gives the start rule of release 1.4 and, where
       earlier releases differ, what each release does. The interface
       note's section Registers gives the same rule and ``ID`` by release.
     - a read of both notes against the RTL of release 1.4
   * - M2
     - The timing budgets note (sections Top ports and Resets) and the
       comments of the top's common, func and shift constraints described
       a ``test_mode`` bypass of the reset synchronizers. The RTL has
       none, and ``test_mode`` has no load in release 1.3's routed
       netlist.
     - minor
     - The note and the comments follow the specification (no test
       bypass, ``test_mode`` drives no logic). No constraint command
       changed.
     - both levels built again to the final DEF with the new comments:
       the final DEFs and the flow's final SDCs are those of release 1.3
       byte for byte (DEF sha256 ``aea066e6aa17...`` for the slice and
       ``36957cfb0922...`` for the top)
   * - F2
     - A START that arrives after ``start_request`` has cleared, but before
       the polled copy of ``start_seen`` falls again, is dropped. When a
       core reset stopped the run of the first START in between, the
       second START is written in a core reset, where the interface note
       holds it, and no run follows: ``DONE`` is never set. Release 1.4
       loses a second START that ends 30 to 110 ns after the first.
     - serious, open in release 1.4
     - None in release 1.4: a fix needs the answering side to take a
       request raised again, or the APB side to raise it again after a
       core reset, which is more than a pin of the present gates. Left to
       the next revision; software should not write START twice within
       200 ns.
     - ``+test=restart_in_core_reset``, which fails on release 1.3 and on
       release 1.4 and runs outside sign-off's list; ECO record of
       release 1.4, section F2, left open

Review of the pending start (release 1.5)
-----------------------------------------

Release 1.5 fixes F2 by a metal-only ECO on release 1.4's routed top. A
start that meets a busy handshake is kept in a pending bit of the ``pclk``
domain and passed on once the handshake is idle (Japonica-RCP control,
section Start and status). The bit is a spare scan flop, and its logic
uses spare gates (ECO record of release 1.5).

Before the metal edit, the new handshake was reviewed by a reviewer with
no part in the fix. The review read the patched status crossing, register
block, BIST controller and reset synchronizers against the interface note
and the BIST register map, and worked the cases through a harness of its
own around the control block. The harness uses the real reset
synchronizers, ``clk`` at 1 ns and ``pclk`` at 10.03 ns. It sweeps the
phase of ``pclk`` against ``clk`` in steps of 0.25 to 0.5 ns, the write in
whole ``pclk`` cycles, and the start and length of the core reset. It
checks in every run that each START taken in BIST mode is accepted and
then launches or is dropped at the controller, that with no later core
reset the run ends with ``BIST_STATUS`` 0x2, ``BIST_CYCLES`` 2,577,
``BIST_FAIL`` 0 and the pins as expected, and that ``DONE`` never reads 1
after a START before the controller's ``done`` has risen again. It ran
33,668 cases on the RTL as reviewed and the same cases on release 1.4,
where it fails on F2. The review ran neither the testbench nor a netlist.

The RTL as reviewed gated the pending bit with ``mbist_mode``. Release
1.5 takes the fix of M3 instead, so the mode applies when the write is
taken. The other rows change only the notes and the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F2
     - Release 1.4 drops a START written after ``start_request`` has
       cleared but before the polled copy of ``start_seen`` falls. With a
       core reset that stopped the first run in between, no run follows
       and ``DONE`` is never set (section Review of the BIST start, the
       registers and test mode).
     - serious, fixed in release 1.5
     - A pending start bit, ``start_pending``, set by a START taken while
       the handshake is busy. It raises ``start_request`` at the first
       edge at which the handshake is idle and clears at that edge.
       ``BUSY`` includes it, and ``DONE`` and ``FAIL`` are masked by it. It
       has a synchronous APB reset, like the crossing's other registers.
       In the layout it is one spare ``SDFHx1`` on a leaf of the ``pclk``
       tree, stitched into the APB scan chain, with spare gates for its
       logic. ``ID`` reads 0x52435003.
     - ``+test=bist``, which now contains ``restart_in_core_reset`` and
       fails on release 1.4's RTL and routed netlists and passes on
       release 1.5's; fault ``fault_f2_no_pending_start`` (release 1.4's
       accept on the sources of release 1.5), planted by the faults check
       of the ECO's sign-off configuration, where ``+test=bist`` must
       fail; the review's core reset sweeps, 22,803 cases that pass on
       the RTL as reviewed, 11,314 of which fail on release 1.4
   * - M3
     - In the RTL as reviewed, START 1 is accepted and its run starts.
       ``rst_n`` falls one ``pclk`` later, and START 2, written in the
       reset while the handshake is busy, is held as pending.
       ``mbist_mode`` is lowered for 5 ns or more and raised again inside
       the reset, and ``rst_n`` is released in BIST mode. ``mode_sync``
       low has cleared the pending bit, so no run follows:
       ``BIST_STATUS`` and ``BIST_CYCLES`` read 0, ``mbist_done`` stays low
       and a program that polls ``DONE`` waits forever (27 of 30 runs). A
       START written in the same reset with the handshake idle is a
       request, which the mode does not gate, and it runs (15 of 15). The
       interface note (Memory BIST) runs a start held in a core reset if
       ``mbist_mode`` is high at the release.
     - minor
     - RTL: the mode applies when the write is taken and not to the
       pending bit, ``start_take = (mode_sync && start_write) ||
       start_pending``. A pending start then acts like a held request. The
       controller checks ``mbist_mode`` when the start reaches it, and
       with the mode low it acknowledges and drops the start, so ``BUSY``
       clears. Adopted in release 1.5's RTL as proposed.
     - ``mode_drop_pending`` of the 1.5 testbench patch, inside
       ``+test=bist`` and alone (fails on release 1.4 and on the RTL as
       reviewed, 5 errors): a restart with ``mbist_mode`` low for
       3 ``pclk`` inside the reset after START 2 and the release in BIST
       mode, which checks that ``mbist_done`` falls, ``BUSY``, then
       ``DONE`` with 2,577 cycles, ``BIST_FAIL`` and both pins; a
       companion case released with ``mbist_mode`` low, where no run
       starts, ``BUSY`` clears within two poll rounds and ``BIST_STATUS``
       reads 0
   * - M4
     - A START that meets a busy handshake reaches the controller only
       when the earlier handshake ends: up to 93 ns after its write with
       no reset, 110 ns for the third of three STARTs. A START written in
       a core reset shorter than about 100 ns launches up to 93 ns after
       the release (112 ns with three STARTs), not at the first ``clk``
       edge out of reset. After ``mbist_done`` rises, a START shortly after
       one that the ending run dropped makes ``mbist_done`` fall up to
       103 ns after its write. The rule holds in every case, but the notes
       gave three ``clk`` edges and the first edge out of reset. The
       testbench waited at most 100 ``clk`` for ``mbist_done`` to fall and
       40 for a run to begin after the release, so the restart test could
       fail on correct RTL for some phases (worked out from the harness,
       not from a testbench run).
     - minor (notes and testbench)
     - Notes: the interface note (Registers, Memory BIST) and the BIST
       register map (Running BIST) state that such a START is held as
       pending and passed on when the handshake ends, with ``BUSY`` set
       at once, and that ``mbist_done`` falls and the run begins up to
       one handshake (about 120 ns) after the write or the release,
       whichever is later. The rule of release 1.4, with F2 open and no
       second START within 200 ns, is kept for release 1.4 only.
       Testbench: both limits widened to one handshake (150 ``clk``).
     - ``restart_short_reset`` of the 1.5 testbench patch, inside
       ``+test=bist`` and alone (fails on release 1.4, 31 errors), and
       the three START tests, which allow one handshake for
       ``mbist_done`` to fall and for the run to begin after the release,
       print the measured delay, and sweep restarts with core resets
       shorter than the handshake (3 ns and 30 ns)
   * - M5
     - An APB reset drops a start that has not reached the controller.
       (a) START written with ``rst_n`` low (``BUSY``), ``presetn`` pulsed
       for 35 ns inside the core reset, then the release: no run follows,
       ``BIST_STATUS`` reads 0 and ``DONE`` never sets (18 of 18 runs, the
       same on release 1.4). (b) START 2 pending behind START 1 when
       ``presetn`` falls: START 2 is lost. With the core out of reset,
       release 1.4 loses a start only in the 2 to 3 ns before the core
       sees the request, and release 1.5 up to about 110 ns after the
       write. Where the controller holds an earlier run's results,
       ``BIST_STATUS`` then shows that run's ``DONE`` after the second
       snapshot (reasoned, not simulated). The interface note (Resets,
       APB reset alone) said nothing of a start in flight.
     - minor (notes)
     - Notes: the interface note (Resets, APB reset alone, and Memory
       BIST) and the BIST register map state that an APB reset drops a
       start that is held or pending, and that software writes START
       again after an APB reset. No RTL change: the pending bit belongs
       to the APB domain and is reset like the crossing's other
       registers.
     - ``apb_reset_pending`` of the 1.5 testbench patch, inside
       ``+test=bist`` and alone: a pending START, then ``presetn``, with
       ``BIST_STATUS`` 0 on the first read after the reset and a new START
       that runs (``mbist_done`` falls, ``DONE``, 2,577 cycles, pins); a
       START held in a core reset, then ``presetn`` inside that reset,
       with no run and ``BUSY`` clear, then a new START that runs
   * - M6
     - Three STARTs within 200 ns. The second is pending, and a third
       written while it is still pending, or at the edge at which it is
       taken, merges with it, so three writes give two start requests. The
       outcome is that of separate starts, because the third would have
       met a run in progress and been dropped. No case fails (8,640
       runs), but the notes did not say so.
     - note
     - Notes: the interface note (Memory BIST) and the BIST register map
       state that a START written while another is pending merges with
       it.
     - ``three_starts`` of the 1.5 testbench patch, inside
       ``+test=bist`` and alone (fails on release 1.4, 8 errors): three
       STARTs 0, 3 or 6 ``pclk`` apart with no reset, and 0 or 6 apart
       with a core reset after the first, the end state checked as for
       any run

The review found nothing in these cases:

- a START in each phase of the handshake with no reset, accepted at once
  when the handshake is idle and otherwise held as pending and taken at
  the first idle edge, without a gap in ``BUSY``;
- a core reset in each phase, with and without a run, lasting 3 to 400 ns;
- a START as a run ends, including the 7 to 98 ns after ``mbist_done``
  rises in which ``BUSY`` is stale;
- a start taken twice, a stale ``DONE`` after a START, or ``BUSY`` held
  for good, none of which occurred in any run;
- unknown values after reset, in a four-state simulation that powers up
  with both resets low for four ``pclk`` cycles and that fails once the
  pending bit's synchronous reset is removed.

``mbist_mode`` falling with a start pending and staying low, the reset
domains and the crossings of the new register were reasoned and not
simulated by the review. The ECO's gate form of the pending bit was not
run in the review's harness; the testbench's cases ran on it in sign-off's
gate simulation (ECO record of release 1.5, section Tests).

Review of the port rules (release 1.6)
--------------------------------------

A read of release 1.5 against the interface note's rules on legal input
found four faults at the ports and one constraint claim that held nowhere.
Release 1.6 fixes them in the RTL of both levels and in one new layout of
each, runs slice-24 and top-24 (run record Release 1.6).

The fixes were reviewed by a reviewer with no part in them, on the RTL
with the latest hash written at the lookup and 72 slots. The review
worked the cases of the four rows through the RTL by reading, ran the
testbench once, and ran harnesses of its own: random traffic with
throttled credits, BIST mode and core resets through the ingress alone
(9 seeds of 100,000 to 200,000 cycles, no entry taken out of acceptance
order, and 13,646 violations in 100,000 cycles with fault P1), legal
random traffic with resends and requests on four hashes through the top
(80 seeds), and the enable and ``TIMEOUT`` changes at one slice's ports.
It found row V1. It did not cover timing, scan, netlists, the APB forms
of row P4 and the bridge fault of row P3.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Eight responses of other IDs fill the skid entries of one lane.
       Then txn 132 gets responders 11 and 12 on ports 3 and 7 at edges
       100 and 101 (``expected`` 2), and its next use responder 13 on
       port 5 at edge 102. The lane's round robin takes 11, 13, 12, so one
       message holds 11 and 13 of two uses, and 12 opens a partial that
       times out. The count of the ID stays one ahead from then on.
     - serious
     - Each lane takes its skid entries in the order of acceptance
       (``rcp_entry_order``, one bit for each pair of entries). Entries
       accepted at one edge are left to the round robin, since their
       order is free. Throughput and latency are unchanged (8 in, 1 out,
       9 edges).
     - cases ``reuse_across_ports``, ``reuse_single_responses`` and
       ``reuse_contended`` in ``+test=cases``, which fail on release 1.5;
       the model accepts a changed order only among responses of one edge.
       Planted fault ``fault_p1_lane_round_robin`` must fail ``cases``.
   * - P2
     - TIMEOUT 20 closes the first response of txn 889 (hash 381), a
       resend of it completes alone, and the use's last response opens a
       partial on hash 381 with ``count`` one ahead. The next use (hash
       468) merges into it, and a request on hash 468 leaves ahead of it,
       since the tracker compared the request with the first response's
       hash only.
     - serious
     - Each tracker slot also keeps the hash of the latest response that
       S1 merged into it, and a request closes a slot on either hash.
       Under the interface note's rules a partial holds at most two uses,
       so these are all its hashes. The second hash costs about eleven
       flops a slot. With 80 slots the slice filled 58.1% of its core
       (run slice-21), outside the 54% target, so ``OPEN_PARTIALS``
       returns to the plan's 64, within the 32 to 96 that the
       requirements accept (53.7% placed, run slice-23).
     - case ``request_later_hash`` in ``+test=cases``, which fails on
       release 1.5; the model's cause 2 check takes any hash of the
       message. Planted fault ``fault_p2_first_hash_only`` must fail
       ``cases``.
   * - P3
     - With bit 0 of row 0 of a bank's low macro stuck at 1, a merge that
       reads the parity error and takes owner, state and payload from the
       arrival writes a payload bit of 0 with one parity bit inverted. The
       stuck bit and the inverted bit cancel at the next read, and the
       message leaves with payload bit 0 at 1 and ``err_parity`` 0.
     - minor
     - A parity error read back is written back with all five parity
       bits inverted, so the next read fails whatever the faulty bit
       reads.
     - ``+test=parity`` and the macro fault run of ``+test=bist``, with
       the model's parity flag due where a planted macro fault makes it
       so. Planted fault ``fault_p3_one_parity_bit`` must fail the fault
       run.
   * - P4
     - With ``CTRL`` 0 and ``TIMEOUT`` 2, ``TIMEOUT`` 1000 and ``CTRL`` 1
       land at one edge, and partials of about 100 cycles close by
       timeout within 25 cycles. An APB reset with ``CTRL`` 0 and
       ``TIMEOUT`` 17 does the same, as its defaults land together. The
       enable passed one register and ``TIMEOUT`` three before the close
       pick.
     - minor
     - ``cfg_timeout_en`` passes three registers, as ``cfg_timeout`` and
       the expiry flags do (Japonica-RCP slice, section Tracker).
     - ``timeout_enable_landing`` and ``timeout_enable_apb_reset`` in
       ``+test=reset``, which fail on release 1.5. Planted fault
       ``fault_p4_enable_ahead`` must fail ``reset``.
   * - V1
     - Found by the review of the fix. A first form of P2 wrote the latest
       hash at every lookup that found the slot, a duplicate's included.
       Txn 889 opens a partial with responder 2 on hash 381 behind a
       counted resend, and the only response of its next use, responder
       2 on hash 468, is dropped as a duplicate. A request on hash 468
       then closed the partial (cause 2), which holds no response of that
       hash.
     - minor
     - The latest hash is written in S1, only by a merge that is no
       duplicate, and a snapshot in that S1 cycle compares the merge's
       hash on its way into the slot.
     - case ``request_dropped_duplicate`` in ``+test=cases``, which fails
       on the first form
   * - P6
     - Found by sign-off's equivalence check on the first layouts of the
       fix (runs top-22 and top-23). Repair had buffered the output of
       the last flop of scan chain 32 with one buffer that fed both the
       scan output and functional logic. The scan order after the clock
       tree moved that buffer's input to the chain's new last flop, so
       ``request_copy_q[60]`` took a skid entry's data bit instead of the
       request's (``request_copy_q[21]`` in top-22).
     - serious
     - The scan order stops its walk back from a scan output at the first
       net that also feeds logic, and moves only the scan output's own
       path.
     - sign-off's ``equiv`` of the top, which failed on top-22 and top-23
       with one register of 6,754 and passes on top-24
   * - P5
     - The timing budgets note and the top's constraints said that the
       paths of ``scan_en`` fall under the crossing bound of one core
       period. The flow sets them false, and sign-off holds ``scan_en``
       by case analysis, so no mode times the tree.
     - note
     - The note, the constraints' comment and the hand-off note say that
       the scan enable tree is not timed in any mode. Scan capture is not
       a required mode. No constraint command changed.
     - a read of the flow's scan enable script and of the mode constraints
