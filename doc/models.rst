Protocol models
===============

Two Murphi models check the coalescing and request-ordering rules of the
block. The message model follows responses, markers and requests as
messages between the agents, one slice and the link, and checks ownership,
data, order and deadlock. The pipeline model runs one bank of a slice
cycle by cycle with its tracker, counts, row store, bypass, close
scheduler and output reservation. The rules come from the interface note
(Japonica-RCP interface, sections Coalescing and Requests and order), and
the pipeline follows the slice note (Japonica-RCP slice, sections S0 close
check, S1 merge, Tracker, Hazards and forwarding, Request markers).

``make model`` runs ``model/run.sh``. It translates each model with rumur,
compiles the verifier with ``cc -O2 -mcx16``, runs it for at most five
minutes and fails when a model reports an error, runs too long or cannot
be built. The models are not part of CI.

Message model
-------------

``model/rcp_messages.m`` takes one message per step. A bank handles the
beat at the head of its lane completely in one step, so the model says
nothing about pipeline timing.

- An agent opens a use of a transaction ID with an ``expected`` of 1 or 2
  and sends one response for each responder it picks, with a state of 0
  or 1. ID 0 may be reused once every expected response of its first use
  has been accepted.
- A response is accepted into its lane in one step. This stands for the
  top's barrier, which closes the ports at the accept edge of a request
  and drains the skid buffers before any marker is sent.
- The request unit accepts a request, keeps the ports closed until every
  lane holds its marker, and opens them again.
- A bank applies the counting rule to a response. At a marker it closes
  every open partial of the bank on the marker's hash, then passes the
  marker to its output queue.
- A timeout may close any open partial at any step.
- The packer sends any queue head that is a message, and sends the request
  once every queue head is a marker.
- The link side checks every message and request that it receives.

.. list-table::
   :header-rows: 1

   * - parameter
     - model
     - design
   * - transaction IDs
     - 2, both on lane 0, hashes 0 and 1
     - 1,024
   * - uses of an ID
     - 2 for ID 0, 1 for ID 1
     - unbounded
   * - responders
     - 2
     - 64
   * - ``expected``
     - 1 or 2
     - 0 to 7
   * - tracker slots
     - 1
     - 80
   * - lanes
     - 2 (lane 1 carries only markers)
     - 8
   * - lane FIFO and output queue depth
     - 2 each
     - 6 each
   * - requests
     - 1, on hash 0 or 1, at any step
     - one at a time, unbounded

Pipeline model
--------------

``model/rcp_pipeline.m`` is one bank, and one rule fires one clock cycle.
The inputs of a cycle are the beat that enters the input FIFO (none, a
response, a resent response or a marker), whether the top returns a
message credit, and which tracker slot, if any, reaches its timeout.

- S0 picks a request close before a timeout close and skips the slot that
  S1 fills. It issues a close, else a response at the head, else a marker
  whose snapshot closes have all issued, and only with a free output
  reservation.
- The fill test takes the count and the slot hit from S1 when S1 holds the
  same row, selected by S1's duplicate result.
- S1 takes the entry from the bypass register or from the read data,
  detects a duplicate from the mask, writes back, writes the count,
  releases the slot and builds the message.
- A read of the row written at the same edge returns unknown data. A row
  whose slot was released holds no defined data until it is opened again.
- Every S0 issue reserves an output entry. The entry returns at the end of
  S1 when nothing is sent, or when the message leaves with a credit.
- The other bank's share of the tracker is one slot that it holds for the
  whole run, chosen at reset.

.. list-table::
   :header-rows: 1

   * - parameter
     - model
     - design
   * - transaction IDs
     - 2, each with ``expected`` of 1 or 2, hash of ID 1 chosen at reset
     - 128 for each bank
   * - responders
     - 2
     - 64
   * - resent responses
     - 1, before the last expected response of its ID
     - unbounded
   * - tracker slots
     - 2, one of them possibly held by the other bank
     - 80, shared by two banks
   * - input FIFO depth
     - 2, head register included
     - 6 and the head register
   * - output reservations and FIFO depth
     - 2
     - 6
   * - markers
     - 1, on hash 0 or 1
     - one request at a time

Checks
------

Both models carry a record of which response each partial and message
holds. The modeled logic never reads it. The link side of the message
model and the output of the bank in the pipeline model apply these
checks.

- Every accepted response leaves in exactly one message. In the pipeline
  model a resent response may instead be dropped as a duplicate while its
  first copy is in an open partial.
- ``received`` and the responder mask equal the responses the message
  holds, the state is the strongest of them, and the owner is the lowest
  responder among them with that state.
- A message holds responses of one use of its ID. A complete message
  leaves only after the last expected response of that use was accepted,
  and is its last message.
- An untracked message holds one response, and a request closes only
  partials on its own hash.
- A request (in the pipeline model, its marker) never leaves while a
  response on its hash accepted before it is still inside, and no response
  accepted after it leaves ahead of it.
- A marker is found only while a request is in flight.
- Where no response of an ID is in its lane or in S1, the count of the ID
  equals its accepted responses modulo ``expected``, and a count of 0 means
  that no slot holds the ID.
- The pipeline model also checks that S1 never uses unknown or undefined
  row data, that an ID has at most one slot, and that output reservations,
  FIFO entries and S1 add up to the FIFO depth.

In the pipeline model the checks on ``err_duplicate`` and complete
messages apply to IDs without a resent response. A copy sent
after its first copy has left counts as a new response, as the interface
note says, so such an ID may legally complete early.

Deadlock is checked differently in the two models. In the message model
every rule except the one for the quiet state moves a message or uses up
an agent's budget, so every run ends, and rumur's stuck detection shows
that it always ends in the quiet state. The pipeline model clocks every
state, so a stall looks like a loop. A rule runs up to 24 cycles from
every state with credit returned and the slots expiring in turn, and
asserts that the input FIFO, S1, the output FIFO and the tracker are then
empty and the marker has left. Those cycles are ordinary transitions, so
the rule adds no states. We first used rumur's liveness property for
this. Its proof took 59 s on a message model of 1.2 million states, but
did not finish within five minutes on the pipeline model or on the larger
message models.

Results
-------

Both models pass. The times are from the shared build machine, with the
verifier's default of one thread per core (15), while other jobs ran. The
C compile takes one to three minutes for each model and is not counted.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - ``rcp_messages``
     - 4,465,988
     - 12,080,382
     - 22 to 79 s
   * - ``rcp_pipeline``
     - 2,169,600
     - 29,822,432
     - 80 to 168 s

Larger message models were run and cut back:

.. list-table::
   :header-rows: 1

   * - change to the message model
     - states
     - time
     - outcome
   * - two requests in turn
     - 8,660,699
     - 106 s
     - passed, cut for margin
   * - three responders and ``expected`` up to 3, in an earlier version
       with one resent response and no reuse
     - over 20,700,000
     - 280 s
     - stopped
   * - one resent response besides the reuse of ID 0
     - over 18,600,000
     - 150 s
     - stopped

Resent responses are therefore checked in the pipeline model only, and
reuse of an ID in the message model only.

The checks below were each seen to fail on a changed model. Each row is
one change, most of them an earlier rule of the plan. The simpler
consistency checks (kind against cause, one use for each message, a
marker or a request close without a request, the FIFO overflow) were not
made to fail.

.. list-table::
   :header-rows: 1

   * - model
     - change
     - first failing check
     - test
   * - pipeline
     - S0 ignores S1's duplicate result for the same row
     - one slot for each transaction
     - ``duplicate_three``, ``model_duplicate_two``
   * - pipeline
     - a duplicate does not cancel the fill
     - response delivered twice
     - ``model_duplicate_two``
   * - pipeline
     - no same-row bypass
     - read of a row written at the same edge
     - ``model_adjacent_merge``
   * - pipeline
     - the close pick does not skip the slot that S1 fills
     - response delivered twice
     - ``model_timeout_at_fill``
   * - pipeline
     - an early close clears the count
     - count matches the responses taken
     - ``timeout_remainder``, ``request_split``
   * - pipeline
     - an untracked response is not counted
     - count matches the responses taken
     - ``model_untracked_count``
   * - pipeline
     - the snapshot ignores the hash
     - request closes a partial on another hash
     - ``model_request_edges``
   * - pipeline
     - an equal state keeps the owner whatever the responder
     - owner is not the lowest responder of the merged state
     - ``model_adjacent_merge``
   * - pipeline
     - a stronger state does not replace the state
     - merged state is not the strongest
     - ``model_adjacent_merge``
   * - pipeline
     - a merge does not count ``received``
     - received count differs from the merged responses
     - ``model_adjacent_merge``
   * - message
     - the snapshot is taken when the request is accepted
     - request leaves ahead of an earlier response on its hash
     - ``model_request_edges``
   * - message
     - the ports stay open while markers are sent
     - response accepted after the request leaves ahead of it
     - ``model_request_edges``
   * - message
     - an early close clears the count
     - count matches the open responses
     - ``request_split``
   * - message
     - an untracked response is not counted
     - count matches the open responses
     - ``model_untracked_count``
   * - message
     - a fill keeps the count for the next use of the ID
     - count matches the open responses
     - ``model_untracked_count``
   * - message
     - the fill test counts one response too many
     - count matches the open responses, and without that invariant,
       complete message before the last expected response
     - ``model_adjacent_merge``
   * - message
     - a fill keeps its slot
     - count matches the open responses, and without that invariant,
       response delivered twice
     - ``model_duplicate_two``
   * - message
     - the packer pops only the marker of lane 0
     - marker only while a request is in flight
     - ``model_request_edges``
   * - pipeline
     - an early close keeps its slot
     - row read without an open partial
     - ``timeout_remainder``
   * - pipeline
     - the marker issues without testing for pending slots or a close
     - pipeline does not drain
     - ``fill_then_request``
   * - pipeline
     - an arrival that sends nothing keeps its reservation
     - output reservation covers the FIFO and S1
     - ``credit_hold``

Two changes passed. S0 may take an arrival ahead of a waiting close, and
the marker may issue without its own test for pending slots. Both are
discussed below.

Findings
--------

- **The close pick must skip the slot that S1 fills.** A transaction of
  two responses opens a slot, and its second response is in S1 in the
  first cycle in which the slot is expired. Without the skip, S0 closes the
  slot by timeout in that cycle, reads the merged row through the bypass,
  and both responses leave twice. The slice note has the rule, and the
  specification should carry it as part of the tracker contract. The
  case ``model_timeout_at_fill`` steps the second response across the
  expiry cycle.
- **A transaction's responses must carry one address hash.** The tracker
  keeps the hash of the response that opened the partial. A transaction
  expecting three opens with a response on hash 0 and merges a response
  on hash 1, and a request on hash 1 then leaves ahead of the message that
  holds the second response (a trace of 11 steps, found with three
  responders and one ID). The interface note requires one ``expected``
  for all responses of a transaction but says nothing of ``addr_hash``. It
  should require one hash as well, or give the order as free for such a
  response. We wrote no case, since the outcome is not yet specified.
- **Close priority is free.** With an arrival taken ahead of a waiting
  timeout close, every check still passes. Closes first, as the slice note
  has it, only sets latency.
- **The marker's pending test is implied.** While a marker waits at the
  head no response issues, so S1 never holds a fill of a pending slot, and
  a fill that S1 completes at the snapshot edge releases its slot unmarked.
  Every pending slot is therefore a close candidate, and removing
  ``!pending_any`` from the marker issue still passes. The test costs
  little and can stay.
- A dropped duplicate never leaves, so the first rule of the interface
  note, section Requests and order, holds for merged responses only. The
  sentence should say so.

Decisions
---------

These points are open in the interface note and the specification. The
models take the choice shown.

- A response accepted at the request's edge counts as before it, as the
  interface note says, and the top's barrier gives that order.
- The partial's hash is that of its first response (see Findings). The
  design goes further: each tracker slot keeps the hash of its first
  response and that of its latest, and a request closes a partial on
  either, so a partial that holds the end of one use of an ID and the
  start of the next is closed by a request on the hash of either use
  (Japonica-RCP slice, section Tracker). No model holds a resent
  response and the reuse of an ID together, so neither covers a partial
  of two uses.
- A timeout may fall in any cycle after the cycle in which the slot was
  allocated, which covers every value of ``TIMEOUT`` including 1. Runs
  with timeouts disabled are among these runs.
- Request closes go before timeout closes, lowest slot first. The order
  of closes at the ports is free.
- A resent response comes before its transaction's last expected response.
- An untracked response counts toward the fill test.
- ``expected`` is the same in every response of a use, and the first
  response of a new use finds a count of 0.

What the models leave out
-------------------------

- Flit packing, the flit buffer and link credits. The message model sends
  one message at a time and the link always takes it.
- ``expected`` of 0 and above 2, payloads (the owner stands for the
  payload), parity, BIST and reset.
- The exact age and ``TIMEOUT`` value, and the timing of the credit loops.
  The pipeline model returns a credit in any cycle.
- In the pipeline model, reuse of an ID, more than one marker, and the
  other bank's changing use of the tracker.
- In the message model, pipeline timing, resent responses and a second
  request.
- Other slices and lanes with responses. Both models are one slice, and
  the message model has responses on one lane.
