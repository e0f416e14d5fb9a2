Japonica-RCP verification
=========================

The top-level testbench ``rcp_tb`` (``tb/rcp_tb.sv``) drives ``rcp_top`` at
its ports and checks every flit, ready output and APB transfer against a
transaction-level model, the package ``rcp_model`` (``tb/rcp_model.sv``).
Both were written from the Japonica-RCP interface note by an engineer who
did not write the RTL, and neither looks inside the design. The bench
reads case files from ``tests/cases`` and writes nothing.

Testbench
---------

The bench drives every input at the falling edge of ``clk`` and samples
every output at the rising edge, so a transfer is seen exactly at the edge
where ``valid`` and ``ready`` are both high. ``clk`` takes its period from
``+period_ns``. ``pclk`` runs at 10.03 ns, so its phase drifts across the
core clock instead of repeating.

- Each ingress port and the request channel have a queue. The head of a
  queue is offered until it transfers, and the data lines carry random
  values while ``valid`` is low.
- The link model returns one credit four cycles after each flit. It can
  withhold credits and later return them one a cycle. It forgets every
  withheld credit when ``rst_n`` falls, as the link layer does.
- The APB master runs one transfer at a time, counts the access cycles
  with ``pready`` low, and flags a wait state later than the third
  ``pclk`` edge after ``presetn`` rises.
- A stream generator feeds the queues in three modes. In the evenly spread
  mode each new head takes a lane that no other head holds, preferring
  lane ``(p + cycle) mod 8`` for port ``p``, so the eight heads always
  belong to eight lanes. The other modes pick random lanes, or a fixed
  lane for each port. IDs are chosen by inverting the home map, and an ID
  is reused only once its last message has left.

Every run starts from both resets at once, waits for the ports to be
ready, and polls ``STATUS`` until the configuration has landed. A
watchdog ends a run after 400 us of simulated time. A run prints
``BENCH PASS`` as its last line only when no check failed.

Reference model
---------------

The model keeps, for each transaction ID, the accepted responses that
have not left yet and the count of the counting rule. A message tells
the model where the block closed it, so the model walks the oldest
waiting responses of that ID through the counting rule, up to the
message's ``received``, and then judges the group. Grouping that depends
on timing (a timeout, a request, a full tracker) is therefore never
predicted, but every message must be a group that the rules allow.
Directed tests add exact expectations (kind, cause and ``received`` of the
next messages of an ID) where the grouping is fixed by the stimulus.

Two rules cover what the ports cannot show.

- Responses of one ID reach their bank in the order of acceptance, and
  only responses of one ID accepted at one edge may be merged in another
  order. Where the ports stalled and the oldest responses cannot form a
  message, the model takes a group around the owner only among responses
  of one edge, and skips the lane order check across ports for that
  message.
- A request closes a message by cause 2 only if the message holds a
  response of the request's hash, whichever response opened it. A
  request flit must leave behind every earlier response of its hash,
  except a copy of a responder that still waits in the same transaction,
  which the block drops aside.
- Where ``+sram_fault`` plants a stuck bit in a partial macro, the model
  expects ``err_parity`` on every message whose entry was read with a 0
  in that bit, and leaves that bit out of the owner check. Elsewhere
  ``err_parity`` must be 0.
- A timeout close must be allowed by the ``TIMEOUT`` and ``TIMEOUT_EN`` in
  force or by a pair written since the last landing that the bench saw,
  an APB reset's defaults included.
- An untracked message is legal only if its slice may have been out of
  trackers. The model counts, for each slice, the transactions that have
  an accepted response or a nonzero count, and allows an untracked message
  only if that count reached ``OPEN_PARTIALS`` (64) at or after the
  response was accepted.

.. list-table::
   :header-rows: 1

   * - check
     - rule in the interface note
   * - every accepted response leaves in exactly one message, except a
       detected duplicate, and nothing else leaves
     - Coalescing
   * - a complete message holds the response that passes the fill test,
       and a message of kind 2 never does
     - Coalescing, Slot
   * - ``received``, ``state``, ``owner``, ``payload``, ``expected``,
       ``txn_id``, ``err_duplicate`` and ``err_zero_expected`` match the
       group, and ``err_parity`` is 0
     - Coalescing, Slot
   * - a duplicate is not counted and cannot close, and a copy of a
       response that has left counts again
     - Coalescing
   * - cause 1 only with ``CTRL.TIMEOUT_EN`` set, at least ``TIMEOUT``
       cycles after the opening response, and at most ``TIMEOUT`` plus 16.
       The upper bound rests from a link stall until the block has
       drained, because it assumes credit.
     - Coalescing, Latency and throughput
   * - where a timeout is alone in its bank and the lane is idle, its
       message leaves exactly ``TIMEOUT`` plus 3 edges later than the
       message of a single response on the same port and lane
     - Japonica-RCP slice, sections Tracker, Close scheduler and Latency
   * - with one lane fed alone from port 0 during a link stall, every lane
       takes the same number of responses before the port stalls
     - Japonica-RCP slice, section Lanes and credit loops
   * - cause 2 only while a request on the group's hash, accepted at or
       after the opening response, waits
     - Requests and order
   * - cause 3 holds one response, and only where the slice may have
       been out of trackers
     - Coalescing
   * - a request flit is ``{2'b11, 62'b0}``, the request unchanged, and
       two empty slots, and requests leave in their order
     - Flit, Requests and order
   * - every response on the request's hash accepted at or before its
       edge leaves ahead of the request flit, and every response accepted
       after it leaves behind it
     - Requests and order
   * - complete messages closed by one port on one lane leave in order,
       and in the workload run complete messages of one lane leave in
       order
     - Handshakes, Transaction home
   * - slot 0 always holds a message, slots fill upwards, empty slots are
       zero, and ``flit_data`` is zero while ``flit_valid`` is low
     - Flit, Handshakes
   * - a flit never goes out without a credit, and after a stall with
       messages waiting every credit has been used
     - Link credits
   * - ``ing_ready``, ``req_ready`` and ``flit_valid`` are low from the
       fall of ``rst_n``, from the first edge at which ``mbist_mode`` is
       high, and for two edges after ``rst_n`` rises, and the ports are
       ready within 40 ``clk`` and 6 ``pclk`` cycles after that
     - Resets, Handshakes
   * - ``pready`` is low while ``presetn`` is low, and ``prdata`` and
       ``pslverr`` are 0 outside an access phase
     - Handshakes, Resets
   * - after an APB reset, a transfer whose setup phase ends at the
       first, second or third ``pclk`` edge after ``presetn`` rises sees
       ``pready`` low in two, one or no access cycles, and reads the reset
       value
     - Resets, Registers
   * - every register reads its reset or written value, ``BIST_CTRL``
       reads 0, and ``LINK_CREDITS`` of 0 reads 0 and loads one credit
     - Registers, Link credits
   * - ``mbist_fail`` only with ``mbist_done``, both low until a run has
       started since the last core reset, and ``mbist_done`` high from the
       end of a run until the next start or core reset
     - Memory BIST
   * - ``BIST_STATUS`` is 1 on the first read after a start, and at the
       end ``BIST_CYCLES`` is 2,577 and ``BIST_FAIL`` has exactly the bits
       of the macros whose names end in the fault path
     - Registers, Memory BIST
   * - the latency of a complete message is at most 12 edges where the
       run is uncontended
     - Latency and throughput
   * - no control or APB output is unknown once reset has acted
     - Resets

Runs
----

Sign-off runs the bench once for each of the twelve entries below, from
the repository root, with ``+period_ns`` added last. The tests of the
control block's crossings came with release 1.2, as a patch to the
testbench of release 1.1, and have been part of the testbench since
release 1.3.

.. list-table::
   :header-rows: 1

   * - plusargs
     - what the run does
     - figures
   * - ``+test=workload``
     - evenly spread IDs, two responses a message from two responders
       2 to 6 cycles apart, default ``LINK_CREDITS`` of 16, credit back
       after four cycles. A 3,000-cycle window follows 500 cycles of
       warm-up. This run also gives the power activity.
     - ``responses_per_cycle``, ``flits_per_cycle``
   * - ``+test=latency``
     - for each port and each lane, one transaction of one response and
       one of two responses (the second six cycles after the first, on
       another port), each alone in the block
     - ``latency_cycles``
   * - ``+test=order``
     - requests on a matching and on another partial, a response and a
       request in one cycle, a fill and a request in one cycle, fills
       and requests from three cycles before to three after on every
       lane, requests with each value of bits [63:62], and a request
       1,000 cycles after responses on its hash were stuck behind
       withheld credit. Then four rounds in which one bank of every slice
       opens a partial on each tracker, each with its own hash, and a
       request on each hash and on a neighbour of it (one bit flipped)
       follows. The second round of each bank inverts the hashes. Last, a
       response on a request's hash waits in its bank's input FIFO behind
       a link stall, and the request follows 1,000 cycles later.
     -
   * - ``+test=split``
     - ``TIMEOUT`` of 60. Timeouts after one and after two responses, a
       request after one response, a second request on a flushed
       transaction, a request after a timeout, a remainder that times
       out again, timeouts disabled, and ``TIMEOUT`` 0. Then four rounds
       in which one bank of every slice opens one transaction for each
       tracker, four cycles apart, all of them time out (``TIMEOUT`` of
       1000, 555, 682 and 341) at an exact time measured against a
       single response of the lane, and the remainders close alone
     -
   * - ``+test=duplicate``
     - a copy of R1 in the next cycle and in the same cycle with
       ``expected`` 3, a stronger copy, a copy after a timeout,
       ``expected`` 0 alone and after a partial, and the IDs of one row in
       both banks of every slice (0x000 and 0x001 among them)
     -
   * - ``+test=overflow``
     - evenly spread IDs, three responses a transaction 46 to 52 cycles
       apart and 36 open transactions a lane, so about 72 a slice are
       open. It fails unless 98% of the offered responses are taken and
       at least one untracked message is seen. The IDs are then reused
       with the trackers free. Uniformly random lanes follow, one to
       three responses 1 to 20 cycles apart, for information
       (``+test=random`` runs this part alone). Last, a port's responses
       for a free lane must pass its response for a lane that a burst of
       timeouts holds.
     - ``overflow_responses_per_cycle``, ``random_responses_per_cycle``,
       ``random_flits_per_cycle``
   * - ``+test=credit``
     - each lane alone stalled on the link from port 0, with the same
       number of responses taken on every lane, then credit withheld
       until every port stalls (exactly 16 flits), drain
       under traffic, six stalls with 5 credits, four stalls of the two
       lanes of ``u_slice3`` fed by two ports each, a rate check of those
       lanes, a final stall that must use every credit, and
       ``LINK_CREDITS`` of 0, which must send exactly one flit on a stall.
       Last, ``LINK_CREDITS`` of 4 is written as a core reset ends, its
       last edge moved over nine ``pclk`` edges around the release, and a
       stall must use the value of the last write that ended before the
       ports opened (``+test=credit_release`` runs this part alone)
     -
   * - ``+test=bist``
     - START outside BIST mode is ignored. ``mbist_mode`` rises with every
       port offering a response and a request, none is taken, and a core
       reset in BIST mode keeps the ports closed. Two runs follow, the
       first with a second START that is ignored, each checked for
       ``BIST_STATUS``, ``BIST_FAIL``, ``BIST_CYCLES`` and the pins. A core
       reset that lowers ``mbist_mode`` clears the results, and traffic
       runs again. Before that, START is the first transfer after an APB
       reset alone and after a power-up reset, with its setup phase held
       by the reset and after it (``+test=start_after_reset``), and START
       is written during a core reset, which must start a run once the
       core leaves reset, and none if ``mbist_mode`` falls in that reset
       (``+test=start_in_reset``).
     - ``bist_cycles``
   * - ``+test=bist +sram_fault=u_slice2.u_bank1.u_ram_hi.u_macro
       +sram_fault_kind=bridge``
     - the same without the traffic, with bits 0 and 1 of word 0 of
       that macro bridged, and ``BIST_FAIL`` must be exactly bit 11
     - ``bist_cycles``
   * - ``+test=bist +sram_fault=u_macro``
     - the same with all 20 macros faulty, so ``BIST_FAIL`` must be
       0xFFFFF
     - ``bist_cycles``
   * - ``+test=reset``
     - register reset values, writable bits, ignored address bits,
       ``pslverr`` on read-only and unmapped addresses, ``CFG_DONE``, and a
       programmed timeout. Then a core reset alone in traffic with
       ``TIMEOUT`` 200 and ``LINK_CREDITS`` 20, the ports offering from the
       first cycle, a 200-cycle timeout afterwards, exactly 20 flits on a
       stall, and an APB reset alone in traffic with a read in its first
       cycle, defaults read back, a 512-cycle timeout, and credits not
       reloaded. Three more APB resets alone check the wait states of a
       transfer whose setup phase ends at the first, second and third
       ``pclk`` edge after the release. Last, every ID is left at a
       count of 1 to 6, the core is reset, and every ID then takes seven
       responses of ``expected`` 7, interleaved 32 rows at a time on each
       lane, which must close complete at the seventh.
     -
   * - ``+test=cases``
     - every file in ``tests/cases/index.txt``, with both resets between
       files
     -

Review coverage
---------------

Each serious row of the design review maps to the checks below.

.. list-table::
   :header-rows: 1

   * - row
     - check
     - run
   * - R1
     - 8 responses and 1 flit a cycle, no flit without credit, every
       credit used after each stall of the far lanes, far lanes still
       take one response a cycle
     - ``workload``, ``credit``
   * - R2
     - 8 responses a cycle with evenly spread IDs, random rate reported,
       a port's responses for a free lane pass one for a stalled lane
     - ``workload``, ``overflow``
   * - R3
     - 98% of offered responses taken with about 72 open a slice,
       untracked messages hold one response
     - ``overflow``
   * - R4
     - remainder after a timeout or request closes complete within 12
       cycles, with the expected kinds and counts
     - ``split``
   * - R5
     - fill and request on one hash from three cycles apart to the same
       cycle, on every lane
     - ``order``
   * - R6
     - two IDs of one row in both banks, open at once, each message with
       its own fields
     - ``duplicate``
   * - R7
     - 200-cycle timeout after a core reset, ready low until the
       configuration lands
     - ``reset``
   * - R8
     - a duplicate cannot complete, ``err_duplicate`` and
       ``err_zero_expected`` set
     - ``duplicate``
   * - R10
     - backlog drained under traffic, order and count checked
     - ``credit``
   * - S1
     - first response untracked, second closes complete at once,
       the ID reused
     - ``overflow``
   * - S2
     - request 1,000 cycles after responses on its hash stalled behind
       withheld credit, and 1,000 cycles after a response on its hash that
       waits in its bank's input FIFO
     - ``order``
   * - S3
     - second request and second timeout on a flushed transaction send
       nothing
     - ``split``
   * - S4
     - request flit with each value of bits [63:62]
     - ``order``
   * - S5
     - link model resets with ``rst_n``, exactly ``LINK_CREDITS`` flits
       after a core reset
     - ``reset``
   * - S6
     - R1, a copy of R1 and R2 on consecutive cycles do not complete three
       expected
     - ``duplicate``

Results
-------

We ran the twelve entries on the RTL in Verilator 5.046 with
``+period_ns=1.0``, and the same entries in the four-state simulator, with
the same outcome. The figures are from Verilator. The four-state
simulator seeds its random numbers differently, so its rates differ in
the last digits (7.53 responses a cycle in ``overflow``).

.. list-table::
   :header-rows: 1

   * - run
     - result
     - figures
     - Verilator time
   * - ``workload``
     - pass
     - 8.0000 responses and 1.0000 flits a cycle
     - 0.7 s
   * - ``latency``
     - pass
     - 9 cycles
     - 0.4 s
   * - ``order``
     - pass
     - 660 request flits, 1,285 request closes
     - 2.2 s
   * - ``split``
     - pass
     - 1,286 timeouts
     - 1.3 s
   * - ``duplicate``
     - pass
     -
     - 0.1 s
   * - ``overflow``
     - pass
     - 7.60 responses a cycle, every offered response taken, 322
       untracked; random lanes 5.43 responses and 0.98 flits a cycle
     - 0.8 s
   * - ``credit``
     - pass
     - 166 responses taken by each lane alone on a stall
     - 1.6 s
   * - ``bist``
     - pass
     - 2,577 cycles
     - 0.6 s
   * - ``bist`` with the bridge in one macro
     - pass
     - 2,577 cycles, ``BIST_FAIL`` 0x00800
     - 0.6 s
   * - ``bist`` with the fault in every macro
     - pass
     - 2,577 cycles, ``BIST_FAIL`` 0xFFFFF
     - 0.7 s
   * - ``reset``
     - pass
     -
     - 1.0 s
   * - ``cases``
     - pass
     - 11 cases
     - 0.4 s

All twelve runs take about 10 s of Verilator time together.

Mutants and coverage
--------------------

Sign-off draws 30 mutants over all modules and 20 more in control logic,
and lists the survivors. We answered the survivors of the draw on the
RTL with 64 trackers with these tests:

- ``ing_ready`` kept high by BIST mode. The bench now requires the ready
  outputs low from the first edge at which ``mbist_mode`` is high, and
  offers a response on every port and a request in BIST mode.
- APB reset released one ``pclk`` edge early. The ``reset`` run counts
  the wait states of transfers whose setup phase ends at the first three
  edges after ``presetn`` rises.
- The tracker's row field of slot 51 and the age counters of slot 42.
  The ``split`` run opens a transaction on every tracker of every slice,
  from both banks and with every row bit at both values, and checks each
  timeout against both bounds.
- ``row_done`` of the BIST controller, which lengthens the run to 3,089
  cycles. ``BIST_CYCLES`` must now be exactly 2,577.
- The BIST compare of ``u_slice1.u_bank0`` never enabled. The run with a
  fault in every macro sets all 20 bits of ``BIST_FAIL``.

``bist_bg`` held at 0 survived at first. Both passes then use the solid
background, and the macro model's stuck bit (bit 0 of word 0 reads as 1)
fails the solid background as well. The model now also takes
``+sram_fault_kind=bridge``, which makes the faulty macro read bits 0 and
1 of word 0 as their AND. The alternating background writes
``{32{2'b01}}``, inverted on odd rows and by the element's polarity, so
bits 0 and 1 of every row differ throughout its pass. The solid
background always writes them equal. Every read of row 0 in the
alternating pass therefore fails, and no read in the solid pass does. The
run with the bridge in ``u_slice2.u_bank1.u_ram_hi.u_macro`` requires
``BIST_FAIL`` to be exactly bit 11. On a copy of the RTL with ``bist_bg``
held at 0 it failed in both BIST runs with ``BIST_FAIL`` 0, and on the
RTL it passes. Sign-off allows twelve bench runs, so the bridge run
replaced the run with the stuck bit in one macro. The run that faults all
20 macros still uses the stuck bit.

Two survivors change nothing at the ports, so no test can catch them.
Each rests on an invariant of the RTL, which an assertion checks
(``tb/rcp_invariants.sv``). Sign-off's bench may not reach into the
design, so the assertions are bound into the RTL modules by an own check,
``make check-invariants``, which repeats every run of the bench in the
four-state simulator with the binds added and fails on any assertion.
It runs in CI and in ``make signoff``.

- ``open_if_duplicate`` without its fill term. It only matters when S1
  holds a duplicate of the row at the head while the head misses in the
  tracker. A duplicate needs a slot hit in S1, and that slot is released
  only by a fill without a duplicate or by an early close, which takes
  the read port in place of the head. The head therefore always hits.
  ``head_hits_behind_duplicate`` requires a hit for a head that issues
  while S1 holds a duplicate of its row.
- Bit 1 of the read pointer stuck at 0 in one compare of the lane queue's
  head select. Only the compares for entries 1, 4 and 5 can survive. A
  false match with pointer 3 is overridden by the compare for entry 3,
  and pointers 6 and 7 never occur with six entries.
  ``read_pointer_in_range`` requires the read pointer to stay within 0
  to 5.

.. list-table::
   :header-rows: 1

   * - measure
     - before
     - after
   * - mutants caught, all modules
     - 26 of 30 (86.7%)
     - 28 of 30 (93.3%)
   * - mutants caught, control logic
     - 15 of 20 (75%)
     - 18 of 20 (90%), 19 of 20 with the run that faults every macro
   * - lines covered
     - 100% (669 of 669)
     - 100% (679 of 679)
   * - branches covered
     - 99.6% (250 of 251)
     - 99.6% (254 of 255)

The before figures are from the draw on the RTL with 64 trackers and the
earlier bench. The after figures are from a new draw on the RTL with 80
trackers, which changed the draw, with the bench's new tests and the run
list that sign-off had then (``+test=random`` in place of the run that
faults every macro). We ran that run's survivors on the mutated design
separately. The old survivors that the new draw no longer holds (the
ready mutant and the row field of slot 51) were caught on the earlier
mutated design or on a stand-in design (see Fault injection).

The one branch left is the load of one credit when ``LINK_CREDITS`` is 0
in ``rcp_link_credit``. The configuration crossing already sends 1 in
place of 0, so the branch cannot be reached from the ports. The ``credit``
run checks the rule at the ports.

Slice draw
~~~~~~~~~~

Sign-off of ``rcp_slice`` draws its mutants in the slice's RTL and runs
this bench on the top, with the mutant in all four slices. Six mutants
survived the draw on the current RTL. We answered four of them with
tests, each written from the interface note or the slice note, and each
was seen to fail its run on its mutant.

.. list-table::
   :header-rows: 1

   * - mutant
     - test
     - run
     - check that failed
   * - bit 4 of bank 1's lookup hash inverted into the hash field of
       slot 63
     - request on every slot. Bank 1 takes the highest free slot, so
       its 17th open partial lands in slot 63.
     - ``order``
     - request flit ahead of an earlier response on its hash
   * - bit 2 of the count of row 58 of bank 0 stuck at 0
     - seven responses of ``expected`` 7 on every ID. A count reaches 4
       only after four responses of a transaction of ``expected`` 5 or
       more.
     - ``reset``
     - responses of row 58 never leave, because the seventh finds a
       count of 2 and does not close
   * - bit 1 of bank 1's output reservation count stuck at 0 in the issue
       test, so S0 stops with two reservations left
     - each lane alone stalled on the link. The bank holds two messages
       fewer, and its lane takes 164 responses against 166.
     - ``credit``
     - lanes take different numbers of responses
   * - bit 1 of the age loaded on allocation of slot 77 set, so the
       partial times out two cycles early
     - openers four cycles apart on every slot, each timeout checked to
       the edge
     - ``split``
     - timeout 1,010 edges after its opener instead of 1,012

The counts test also covers a count array that a core reset does not
clear. On a stand-in design whose counts have no reset, kept outside the
repository, it failed with a complete message of one response.

Two survivors cannot be seen at the ports.

- Bit 3 of the output FIFO's count stuck at 0 in the empty test. The
  count has four bits for six entries. The writer never pushes into a
  full FIFO, because every S0 issue holds one of six output
  reservations, and a pop needs a FIFO that is not empty, so the count
  stays within 0 to 6 and bit 3 is always 0.
- The reset of bank 0's input valid register removed. The slice's reset is
  a registered copy of the top's, two edges behind it. The top clears its
  lane valid register at the first edge of a core reset, so ``rsp_valid``
  is already low at every edge at which the slice is in reset, and the
  top sends nothing after the release until its configuration has
  landed. The register therefore loads 0 with or without its reset.

.. list-table::
   :header-rows: 1

   * - measure
     - before
     - after
   * - slice draw, mutants caught, all modules
     - 26 of 30 (86.7%)
     - 29 of 30 (96.7%)
   * - slice draw, mutants caught, control logic
     - 18 of 20 (90%)
     - 19 of 20 (95%)

Sign-off found one more control mutant of that draw equivalent (the age
clock gate of slot 18 always enabled), and the control figures count the
other 20.

With the new tests, the top's own draw caught 28 of 30 mutants over all
modules and 19 of 20 in control logic, and left three survivors (the lane
queue's read pointer, ``bist_bg`` and ``open_if_duplicate``). Line
coverage stayed at 100% (679 of 679) and branch coverage at 99.6% (254 of
255), with the same branch left. With the bridge run in the run list, the
same draw catches ``bist_bg`` in that run.

.. list-table::
   :header-rows: 1

   * - top draw
     - before the bridge run
     - with the bridge run
   * - mutants caught, all modules
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - mutants caught, control logic
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - survivors
     - lane queue read pointer, ``bist_bg``, ``open_if_duplicate``
     - lane queue read pointer, ``open_if_duplicate``

Release 1.3 folds the ECO's patches into the RTL and the testbench and
adds the revision ties of ``ID``. Coverage and the mutants were run again
on it: the slice keeps 100% of 247 lines and 98 branches, and the top
reaches 100% of 680 lines and 99.6% of 257 branches (the branch left is
the same, ``rcp_link_credit.sv`` line 31). Both draws catch 29 of 30
mutants over all modules and 19 of 20 in control logic, with the
survivors answered above (sign-off runs of slice-20, and of the top's
sources of release 1.3 with lock, design, bench, coverage and mutants).

Fault injection
---------------

Every check below was seen to fail on a stand-in design, kept outside the
repository, into which one fault at a time was put.

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - check that failed
   * - a duplicate is merged and counted
     - ``duplicate``, ``cases``
     - complete message without its last expected response
   * - a request leaves without closing the partials on its hash
     - ``order``, ``split``, ``cases``
     - request flit ahead of an earlier response on its hash
   * - bits [63:62] of the request lost in the flit
     - ``order``
     - request flit contents
   * - one link credit too many after reset
     - ``credit``
     - flit without a credit
   * - one link credit too few after reset
     - ``credit``, ``reset``
     - credits left unused after a stall
   * - the link credit count reloaded by an APB reset
     - ``reset``
     - flit without a credit
   * - ``flit_data`` left on the port after a flit
     - ``workload``, ``latency``
     - ``flit_data`` while ``flit_valid`` is low
   * - the core keeps the default configuration
     - ``reset``
     - expected timeout close
   * - timeout at half of ``TIMEOUT``
     - ``split``
     - timeout earlier than ``TIMEOUT``
   * - count cleared by a timeout
     - ``split``
     - early close holding the last expected response
   * - owner replaced on an equal state
     - ``latency``, ``workload``
     - owner
   * - a message in slot 1 behind an empty slot 0
     - ``latency``
     - slot 0 and slot order
   * - messages of one lane swapped in the packer
     - ``workload``, ``credit``
     - lane order
   * - eight trackers a slice
     - ``workload``
     - untracked message with the slice not full
   * - ready not forced low by ``rst_n``
     - ``reset``
     - ready during core reset
   * - ready in BIST mode
     - ``bist``
     - ready in BIST mode
   * - ready cut by BIST mode only through its own register, one edge
       late
     - ``bist``
     - ready in BIST mode
   * - ``mbist_done`` cleared one cycle after it rises
     - ``bist``
     - ``mbist_done`` held until the next start
   * - ``mbist_fail`` following the fail flags while the run goes on
     - ``bist`` with a fault
     - ``mbist_fail`` without ``mbist_done``
   * - ``mbist_done`` set by the core reset
     - ``workload``
     - ``mbist_done`` with no run since the core reset
   * - ``BUSY`` shown only once the core answers
     - ``bist``
     - ``BIST_STATUS`` on the first read after START
   * - timeouts 20 cycles late
     - ``split``
     - timeout later than ``TIMEOUT`` plus 16
   * - ``LINK_CREDITS`` of 0 sent to the core as 2
     - ``credit``
     - flit without a credit
   * - ``pslverr`` missing on unmapped addresses
     - ``reset``
     - ``pslverr``
   * - ``prdata`` driven outside the access phase
     - ``reset``
     - ``prdata`` outside access
   * - wrong ``BIST_FAIL`` bit
     - ``bist`` with the fault
     - ``BIST_FAIL``
   * - four more cycles in each slice
     - ``latency``, ``split``
     - latency limit

These mutants of sign-off's draws failed the new checks:

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - check that failed
   * - APB reset synchronizer with its first stage stuck at 1
     - ``reset``
     - wait states after an APB reset
   * - ``row_done`` of the BIST controller without its ``paired`` term
     - ``bist``
     - ``BIST_CYCLES`` of 3,089
   * - age of slot 42 counting with bit 2 stuck at 1, or bit 5 stuck at 0
     - ``split``
     - timeout earlier than ``TIMEOUT``, or no timeout
   * - row field of slot 51 in ``u_slice2`` with bit 3 stuck at 1 for bank 0
     - ``split``
     - message fields and parity
   * - BIST compare of ``u_slice1.u_bank0`` never enabled
     - ``bist`` with the fault in every macro
     - ``BIST_FAIL``
   * - ``bist_bg`` held at 0
     - ``bist`` with the bridge in one macro
     - ``BIST_FAIL`` 0 against 0x00800

Each invariant assertion fired on a copy of the RTL, kept outside the
repository, that breaks its invariant, and ``make check-invariants``
failed on both copies in the runs below. Both assertions pass every run
on the RTL.

.. list-table::
   :header-rows: 1

   * - assertion
     - copy of the RTL
     - runs in which it fired
   * - ``read_pointer_in_range``
     - the lane queue's read pointer wraps after 6 instead of 5
     - ``workload``, ``latency``, ``order``, ``split``, ``overflow``,
       ``credit``, ``bist``, ``reset``, ``cases``
   * - ``head_hits_behind_duplicate``
     - the bank sees a tracker miss whenever S1 holds a duplicate of the
       head's row
     - ``duplicate``, ``cases``

Planted faults
--------------

Each serious row of the design review has a patch in ``tests/cases`` that
puts its fault back into a copy of the project. Where the fault lives in
the RTL, the patch is the smallest change that re-creates the row's failing
case. R9 is a fault of the power grid, so its patch feeds the slice's IR
analysis only where top M7 straps about 40 um apart would meet the slice's
M6 straps (every fifth strap, 38.2 um apart). The configuration of each
level lists its patches with the check or bench run that must fail.
Sign-off's faults check runs each named check on a clean copy, then
applies each patch to its own copy and requires its check to fail there. Faults in the
slice's RTL are listed at the slice level, whose bench is this testbench
with the slice's RTL in all four slices.

.. list-table::
   :header-rows: 1

   * - row
     - patch
     - must fail
     - result
   * - R1
     - ``fault_r1_registered_lane_credit``
     - ``credit``
     - caught, far lanes take 320 responses in 400 cycles (``workload``
       and ``overflow`` fail too)
   * - R2
     - ``fault_r2_head_only``
     - ``overflow``
     - caught by the stalled-lane test below
   * - R3
     - ``fault_r3_full_tracker_stalls``
     - ``overflow``
     - caught, 963 of 5,563 offered responses taken and no untracked
       message (``reset`` reaches the watchdog, ``cases`` fails too)
   * - R4
     - ``fault_r4_close_clears_count``
     - ``split``
     - caught, a remainder times out holding its last expected response
       (``order``, ``duplicate``, ``reset`` and ``cases`` fail too)
   * - R5
     - ``fault_r5_marker_skips_closes``
     - ``order``
     - caught, request flit ahead of an earlier response on its hash
       (``split`` and ``cases`` fail too)
   * - R6
     - ``fault_r6_row_only_lookup``
     - ``duplicate``
     - caught (every run but ``latency``, ``split`` and the two BIST fault
       runs fails too)
   * - R7
     - ``fault_r7_core_reset_defaults``
     - ``reset``
     - caught, timeout after 524 cycles with ``TIMEOUT`` 200 (``credit``
       fails too)
   * - R8
     - ``fault_r8_duplicate_counted``
     - ``duplicate``
     - caught, complete message of two responses with ``received`` 3
       (``cases`` fails too)
   * - R9
     - ``fault_r9_sparse_slice_feeds``
     - slice ``ir``
     - caught, drop 2.55% on VDD and 2.54% on VSS against the slice's
       share of 0.6% (0.47% with every feed point)
   * - S1
     - ``fault_s1_untracked_not_counted``
     - ``overflow``
     - caught, an untracked message holds the last expected response
       (``cases`` fails too)
   * - S2
     - ``fault_s2_marker_jumps_lane``
     - ``order``
     - caught by the queued-response test below
   * - S3
     - ``fault_s3_close_keeps_slot``
     - ``split``
     - caught, a closed partial times out again with no response waiting
       (``order``, ``duplicate``, ``overflow``, ``reset`` and ``cases``
       fail too)
   * - S4
     - ``fault_s4_request_one_slot``
     - ``order``
     - caught, request flit malformed (``split`` and ``cases`` fail too)
   * - S5
     - ``fault_s5_credits_kept``
     - ``reset``
     - caught, 10 link credits unused after a core reset (``credit`` and
       ``cases`` fail too)
   * - S6
     - ``fault_s6_duplicate_outcome_ignored``
     - ``duplicate``
     - caught, complete message of two responses with ``expected`` 3
       (``cases`` fails too)

Two faults passed every run at first, and we answered each with a test
written from the top-level and slice notes.

- R2. Under evenly spread IDs no two skid entries of a port wait for one
  lane, so a skid buffer that offers only its older entry still takes 8
  responses a cycle. Only the random rate of ``overflow`` fell, from 5.43
  to 4.97 responses a cycle, and that rate is for information. The
  ``overflow`` run now ends with a stalled lane. 76 partials of lane 2
  time out together, so the bank's S0 serves closes ahead of arrivals for
  about 100 cycles. Port 1 fills the lane, and port 0 then offers one
  response for lane 2 followed by 16 for lane 5, which must all be taken
  before the response for lane 2 leaves. The timeout bound rests in this
  test, because the closes compete in one bank.
- S2. The request that ``order`` sends 1,000 cycles into a link stall
  found its responses long gone from the slice input FIFOs, because the
  markers leave the top only once the skid buffers are empty. The
  ``order`` run now stalls the link while port 0 feeds lane 6 alone, and
  counts the responses the lane holds. On a second stall it sends five
  fewer, the last on the request's hash. That response then waits in the
  bank's input FIFO with credit left on the lane, and the request follows
  1,000 cycles later.

.. list-table::
   :header-rows: 1

   * - test
     - RTL
     - planted fault
   * - stalled lane (``overflow``)
     - port 0 takes all 17 responses in 33 cycles while its response for
       lane 2 waits
     - port 0 takes 11 of 17 before its response for lane 2 leaves
   * - queued response (``order``)
     - lane 6 holds 166 responses, the request flit leaves behind the
       response
     - request flit at edge 4,138 ahead of the response accepted at edge
       2,893

Both tests pass every run of both benches on the RTL, in our Verilator
runs and in the clean runs of the faults check at both levels. We did not
run them in the four-state simulator.

We ran the faults check of each level with ``-j 4``.

.. list-table::
   :header-rows: 1

   * - level
     - entries
     - result
     - time
   * - top
     - 5 bench faults
     - 5 of 5 caught
     - 413 s
   * - slice
     - 9 bench faults and R9
     - 10 of 10 caught
     - 2,484 s

A bench fault rebuilds the testbench in Verilator and runs the twelve
entries, in two to three minutes. The R3 and S3 faults hang the ``reset``
run until its watchdog, so theirs take about three. The slice's bench
faults were done 10 minutes after the start. R9 reruns the slice's
gate-level activity, power and IR analysis on its copy (1,045 s) and then
on the clean copy (1,130 s), one after the other, which makes up the rest
of the slice's time. Its entry could carry ``release = true``. Every
other entry is short enough for each whole run.

Release 1.4
-----------

Release 1.4 is a metal ECO of release 1.3's top, so its testbench is the
locked one with ``eco/bench.patch`` applied to a copy by ``make eco-src``.
The patch adds three tasks and sets the expected ``ID`` to 0x52435002.

.. list-table::
   :header-rows: 1

   * - test
     - what it checks
     - runs in
   * - ``start_after_done``
     - a run, then START written 0 to 5 ``pclk`` cycles after
       ``mbist_done`` rises (ending 18 to 68 ns after it, across the poll
       round): ``mbist_done`` falls, ``BUSY``, then ``DONE`` with
       ``BIST_CYCLES`` 2,577 within 2 to 40 cycles of the measured run,
       ``BIST_FAIL`` and the pins as planted
     - ``+test=bist`` and its two fault runs, and alone
   * - ``start_in_core_reset``
     - a run cut by ``rst_n`` 500 cycles in, and START written 0 to 5
       ``pclk`` cycles into the reset (17 to 67 ns): ``BUSY`` and both
       pins low in the reset, then a whole run after it with the same end
       checks
     - ``+test=bist`` and its two fault runs, and alone
   * - ``restart_in_core_reset``
     - START, ``rst_n`` low at once, and START again in the reset 30 to
       150 ns after the first: a whole run must follow the reset
     - alone; fails on release 1.4 (design review, row F2)

The first two fail on release 1.3's RTL and on its routed netlists (8 and
16 errors alone; 34 and 42 errors in the three ``bist`` runs) and pass on
release 1.4's RTL and, in sign-off's ``gatesim``, on the ECO's routed
netlist (ECO record of release 1.4). Fault F1 of the ECO's sign-off
configuration puts ``copy_busy`` back into ``accept`` in the patched
copy, and ``+test=bist`` catches it. The ECO's faults check planted R1,
R2, R7, S4, S5 and F1 again, and all six were caught. Coverage and the
mutants of the top now run on the patched copy.

Release 1.5
-----------

Release 1.5 is a metal ECO of release 1.4's top. Its testbench is the
locked one with ``eco/bench.patch`` and ``eco/bench_1_5.patch`` applied to
a copy by ``make eco15-src``. The second patch sets the expected ``ID`` to
0x52435003, moves ``restart_in_core_reset`` into ``+test=bist`` and adds
the cases of the review of the pending start (design review, section
Review of the pending start).

The START tests place the write against the core by time, not by
``pclk`` cycle. The bench stretches one low phase of ``pclk`` by less
than a period before the write, so that every later ``pclk`` edge, the
status poll included, moves with it against ``clk``. Each case then lands
the write at its offset in steps of 1 ns, across more than two poll
rounds (a round is three ``pclk`` cycles, 30 ns here), and prints the
offset and the measured delays in a NOTE line. Both ends of each window
are hit whatever the poll phase. ``start_after_done`` measures the run's
length once, so it knows when ``mbist_done`` will rise.

.. list-table::
   :header-rows: 1

   * - test
     - what it checks
     - sweep
   * - ``start_after_done``
     - a run ends, then START lands after ``mbist_done`` rises: a new run
       starts and ends as any other
     - 0.25 to 62.25 ns after the rise
   * - ``start_in_core_reset``
     - a run cut by ``rst_n``, START in the reset: ``BUSY`` and both pins
       low in the reset, then a whole run after the release
     - 1 to 63 ns after ``rst_n`` falls
   * - ``restart_in_core_reset``
     - START, ``rst_n`` low 6 ns later, START again in the reset: a whole
       run follows the release (row F2)
     - second START 21 to 125 ns after the first, past both ends of
       release 1.4's window
   * - ``start_in_handshake``
     - a second START 21, 71 or 121 ns after the first with no reset: it
       meets the run and is dropped, and no second run follows
     - three points
   * - ``three_starts``
     - three STARTs 0, 3 or 6 ``pclk`` apart, with no reset and with a
       core reset after the first: exactly one run
     - five cases
   * - ``start_as_run_ends``
     - START landing 5.75 to 0.75 ns before ``mbist_done`` rises: either
       dropped by the ending run or a whole new run
     - four points
   * - ``core_reset_in_handshake``
     - a core reset 1 to 121 ns after START, then START after the
       release: exactly one run
     - four points
   * - ``restart_short_reset``
     - resets of 3 and 30 ns, shorter than a handshake, around the second
       START (row M4)
     - six cases
   * - ``apb_reset_pending``
     - an APB reset drops a pending START and one held in a core reset;
       a new START then runs (row M5)
     - two cases
   * - ``mode_drop_pending``
     - ``mbist_mode`` low for 3 ``pclk`` in the reset with a START
       pending: a run follows a release in BIST mode, none one outside it
       (row M3)
     - two cases

Every case checks that a run really starts: ``mbist_done`` falls (or
stays low in a reset), ``BUSY`` reads 1, then ``DONE`` with
``BIST_CYCLES`` of 2,577, ``BIST_FAIL`` and both pins as planted. A case
that meets a run in progress checks that the run ends normally and that
no second run follows for 300 edges. A start held behind a busy handshake
may begin up to 150 edges after its write or the release (row M4), and
the NOTE line gives the measured delay. The plain ``+test=bist`` runs
every sweep and case; its two fault runs run each sweep at every 16th
point and none of the review's cases. Each test also runs alone.

The START tests of release 1.4, ``start_after_done`` and
``start_in_core_reset``, pass on release 1.4, which fixed F1. The rest
fail on release 1.4's RTL and routed netlists and pass on release 1.5's
(ECO record of release 1.5, section Tests). The faults check of the
ECO's sign-off plants F1 and F2 in the patched copy, and ``+test=bist``
catches both.

The bench's runs take about a minute together in Verilator, over the 40 s
that sign-off advises, because every point of the sweeps is a whole BIST
run of 2,577 cycles; gate simulation and the mutants take longer in
proportion.

Release 1.6
-----------

Release 1.6 is a new layout of both levels, built from ``rtl/`` with the
fixes of design review rows P1 to P6 and V1. The patches of releases 1.4
and 1.5 are part of ``rtl/`` and ``tb/`` now. Each new test fails on the
RTL of commit 2901b27, which is release 1.5's, and passes on release 1.6.

.. list-table::
   :header-rows: 1

   * - row
     - test
     - runs in
     - on release 1.5
   * - P1
     - ``reuse_across_ports``, ``reuse_single_responses``,
       ``reuse_contended``: two uses of txn 132 on three ports behind
       eight responses that fill lane 6, with and without contention
     - ``cases``
     - the uses merge into one message, one part times out, and the
       second use leaves ahead of the first
   * - P2
     - ``request_later_hash``: the issue's trace, the next use on another
       hash merged into a partial and a request on that hash
     - ``cases``
     - the request flit at edge 3,982 leaves ahead of response 7 of
       edge 3,950
   * - V1
     - ``request_dropped_duplicate``: the only response of the next use
       is a dropped duplicate, and a request on its hash must leave the
       partial open
     - ``cases``
     - passes; fails on the first form of the P2 fix
   * - P3
     - ``run_parity``: six partials in row 0 of lane 0 with the stuck bit
       (a merge that takes owner, state and payload from the arrival, the
       same closed by timeout, a merge that keeps the owner, a fill that
       reads the fault, a request close, and a partial that writes 1 to
       the faulty bit)
     - ``bist`` with ``+sram_fault=u_macro``, after BIST mode ends, and
       alone as ``+test=parity``
     - ``err_parity`` 0 on two messages where it is due
   * - P4
     - ``timeout_enable_landing`` and ``timeout_enable_apb_reset``: the
       issue's two top-level cases, with a partial opened every cycle
       across the landing
     - ``reset``
     - timeout closes after 20 to 157 cycles under ``TIMEOUT`` 512 or
       1000

The twelve runs of sign-off's bench stay as they were, because sign-off
takes at most twelve, so the parity cases join the macro fault run.

The sign-off runs of slice-24 and top-24 drew one mutant of the latest
hash at each level that survived: bit 6 of the snapshot hash inverted in
the compare with the latest hash (slice draw), and bit 4 of one slot's
latest hash inverted (top draw). Both had a test only on lane 2, where
``request_later_hash`` runs. The case ``request_mixed_every_slot``,
written by ``gen_mixed_every_slot.py``, puts a partial of two uses on two
hashes into all 64 slots of every slice and closes each by a request on
its second hash. Each mutant, planted by hand, fails it (31 and 9
errors), as does fault P2. With the case, the slice's draw in the release
run caught 28 of 30 mutants over all modules and 19 of 20 in control
logic, and its two survivors are the two that cannot be seen at the ports
(section Mutants and coverage). The
faults check of each level plants P1 (top), P2, P3 and P4 (slice), and
F1 and F2 (top) in ``rtl/``, and each is caught by the run named in the
level's configuration.

Known misses
------------

- The bench sees only the ports. A fault that changes no port value in
  these runs (a parity flag that never sets, a BIST collar that is never
  used) goes unseen.
- ``err_parity`` is checked with a stuck bit in row 0 of one lane's low
  macro only, in six directed partials after BIST. A bridge fault and
  faults in other rows are not run in traffic. Where a read may take the
  same-row bypass the model accepts either value of the flag.
- Responses of one ID accepted at one edge may be merged in any order,
  and under stalls the model skips the lane order check across ports for
  such a message. A fault that reorders only responses of one edge can
  hide there.
- The slice's own case of the ``TIMEOUT_EN`` landing (both fields at its
  ports at one edge) is driven only through the top, whose bench cannot
  drive the slice's configuration ports. A partial opened every cycle
  across the landing covers the ages 2 to 11 of that case.
- The untracked rule counts transactions, not trackers, so a block that
  runs out of trackers a little early passes.
- These checks were never seen to fail: unknown outputs, ``pready`` during
  APB reset, the ready bound after a core reset, a cause 2 message without
  its request, and a response accepted after a request that leaves ahead
  of it.
- A message closed early is matched against the oldest waiting responses
  of its ID. When a copy of a response arrives just after an early close,
  the model may place it in the wrong group.
- The timeout bound of ``TIMEOUT`` plus 16 cycles, counted from the
  transfer of the opening response, is checked in every run but rests
  from a link stall until the block has drained. The stream runs see
  almost no timeouts, so the bound is exercised mainly by the directed
  runs, where no other close competes in the bank.
- The ready bound after a core reset is checked only when ``presetn``
  stays high. ``CFG_DONE`` is not required to be 0 on the first read after
  a write, because the note gives no lower bound for the transfer.
- A run can hold one fault path and one fault kind. The stuck bit is
  injected in all 20 macros and the bridge in one, so the mapping of
  ``BIST_FAIL`` bits to macros is checked for bit 11 alone.
- The ``bist`` run raises ``mbist_mode`` outside a core reset, which the
  interface does not allow of a sender, to check that the ready outputs
  fall at the next edge. Its BIST runs then start after a core reset in
  BIST mode.
- The interface gives one wait state to a transfer whose setup phase
  falls before the APB domain leaves reset. When the setup phase ends at
  the first ``pclk`` edge after ``presetn`` rises, the first access cycle
  is still in reset and ``pready`` is low for two access cycles. We read
  the note as counting wait states outside reset only, and the bench
  expects two low cycles there.
- Two mutants cannot be seen at the ports (see Mutants and coverage),
  and their invariants are checked only by the own check on the RTL,
  not in sign-off's bench or in netlist runs. The branch that
  loads one credit for ``LINK_CREDITS`` of 0 cannot be reached from the
  ports either.
- ``restart_in_core_reset`` fails on release 1.4: a second START written
  within about 110 ns of the first, with a core reset between them, is
  dropped (design review, row F2). It runs outside sign-off's twelve runs,
  so sign-off's bench passes with it failing.
- The start tests move the write in whole ``pclk`` cycles and do not
  control the phase of the poll round, so the exact end of each window is
  not measured.
- ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0, and
  ``scan_out`` is not checked. Scan has its own shift simulation.
- The lost-credit check of the far lanes can only see a loss that drops a
  lane below one response a cycle, so a lane that loses fewer credits
  than its slack passes.
- The exact timeout check and the stall check of each lane compare the
  block with itself, the first with a single response on the same lane
  and the second across lanes. A fault that shifts every lane alike, or a
  timeout and a single response alike, passes both. Neither number is
  derived from the ports alone, because the top's share of each path is
  not given in the interface note.
