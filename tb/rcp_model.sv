// Transaction-level reference model and scoreboard of the packer.
package rcp_model;

  // FORMATS
  typedef struct {
    int unsigned serial;
    longint      edge_number;
    int          port;
    bit [9:0]    txn_id;
    bit [5:0]    responder;
    bit [2:0]    state;
    bit [2:0]    expected;
    bit [9:0]    addr_hash;
    bit [31:0]   payload;
    bit          contended;
  } response_t;

  typedef struct {
    longint    edge_number;
    bit [63:0] data;
  } request_t;

  typedef struct {
    bit [1:0] kind;
    bit [1:0] cause;
    int       received;
  } expectation_t;

  // A TIMEOUT_EN and TIMEOUT pair that the APB side has held since the last
  // landing the bench knows of. Every transfer carries one such pair.
  typedef struct {
    bit     enabled;
    int     floor;
    longint last_edge;     // last edge at which it may still act, -1 while it may land
  } timeout_setting_t;

  localparam bit [1:0] KIND_EMPTY    = 2'd0;
  localparam bit [1:0] KIND_COMPLETE = 2'd1;
  localparam bit [1:0] KIND_EARLY    = 2'd2;
  localparam bit [1:0] KIND_REQUEST  = 2'd3;

  localparam bit [1:0] CAUSE_TIMEOUT   = 2'd1;
  localparam bit [1:0] CAUSE_REQUEST   = 2'd2;
  localparam bit [1:0] CAUSE_UNTRACKED = 2'd3;

  localparam int OPEN_PARTIALS = 64;
  localparam int TIMEOUT_SLACK = 16;
  localparam int LATENCY_LIMIT = 12;
  localparam int SETTLE_EDGES  = 4;    // a read that follows the row's last write by less may take the bypass
  localparam int CLOSE_EDGES   = 16;   // an early close read this soon after the last merge may take the bypass

  // HOME OF A TRANSACTION
  function automatic bit [2:0] home_lane(bit [9:0] txn_id);
    bit [6:0] row;
    row = txn_id[9:3];
    return txn_id[2:0] ^ row[2:0] ^ row[5:3] ^ {2'b00, row[6]};
  endfunction

  function automatic bit [9:0] txn_at(bit [2:0] lane, bit [6:0] row);
    bit [2:0] low;
    low = lane ^ row[2:0] ^ row[5:3] ^ {2'b00, row[6]};
    return {row, low};
  endfunction

  function automatic bit [63:0] make_response(bit [9:0] txn_id, bit [5:0] responder, bit [2:0] state,
                                              bit [2:0] expected, bit [9:0] addr_hash, bit [31:0] payload);
    return {payload, addr_hash, expected, state, responder, txn_id};
  endfunction

  function automatic string slot_text(bit [63:0] slot);
    return $sformatf("kind %0d cause %0d txn %0d received %0d expected %0d state %0d owner %0d payload %08h dup %0d zero %0d parity %0d",
                     slot[63:62], slot[61:60], slot[56:47], slot[43:41], slot[46:44], slot[34:32],
                     slot[40:35], slot[31:0], slot[57], slot[58], slot[59]);
  endfunction

  function automatic string response_text(response_t r);
    return $sformatf("#%0d edge %0d port %0d txn %0d responder %0d state %0d expected %0d hash %0d payload %08h",
                     r.serial, r.edge_number, r.port, r.txn_id, r.responder, r.state, r.expected,
                     r.addr_hash, r.payload);
  endfunction

  // SCOREBOARD
  class scoreboard;

    response_t    pending[1024][$];
    int           count[1024];
    expectation_t expectations[1024][$];
    request_t     requests[$];

    int unsigned  next_serial;
    int unsigned  last_close_by_port[8][8];
    int unsigned  last_close_by_lane[8];

    // Transactions of a slice that may hold a tracker: accepted and not yet
    // finished. The block can only be out of trackers when this reaches
    // OPEN_PARTIALS.
    int           slice_open[4];
    longint       slice_full_edge[4];

    // configuration as the core should see it
    int           timeout_floor;
    int           timeout_ceiling;
    bit           timeout_enabled;
    timeout_setting_t timeout_written[$];
    bit           strict_lane_order;
    bit           check_timeout_bound;
    bit           timeout_bound_resting;
    bit           check_latency;
    int           timeout_latency[8];   // exact edges from opener to timeout flit, 0 unchecked
    int           last_latency;

    // planted macro faults: row 0 of these lanes reads entry bit 0 as 1
    bit [7:0]     parity_fault_lanes;
    longint       parity_errors_due;
    longint       parity_messages_certain;

    // link credits
    int           credits;
    bit           credits_known;

    // figures
    int           errors;
    longint       responses_accepted;
    longint       messages_seen;
    longint       flits_seen;
    longint       requests_seen;
    longint       untracked_seen;
    longint       timeouts_seen;
    longint       request_closes_seen;
    longint       duplicates_seen;
    int           worst_latency;
    int           latency_samples;

    function new();
      reset_state();
      timeout_floor       = 512;
      timeout_ceiling     = 512;
      timeout_enabled     = 1;
      strict_lane_order   = 0;
      check_timeout_bound   = 1;
      timeout_bound_resting = 0;
      check_latency       = 0;
      last_latency        = 0;
      parity_fault_lanes  = 8'd0;
      parity_errors_due   = 0;
      parity_messages_certain = 0;
      for (int l = 0; l < 8; l++)
        timeout_latency[l] = 0;
      errors              = 0;
      responses_accepted  = 0;
      messages_seen       = 0;
      flits_seen          = 0;
      requests_seen       = 0;
      untracked_seen      = 0;
      timeouts_seen       = 0;
      request_closes_seen = 0;
      duplicates_seen     = 0;
      worst_latency       = 0;
      latency_samples     = 0;
      next_serial       = 1;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 30)
        $display("BENCH FAIL %s", text);
    endfunction

    // A core reset discards everything the block holds.
    function void reset_state();
      for (int t = 0; t < 1024; t++) begin
        pending[t].delete();
        count[t] = 0;
      end
      requests.delete();
      for (int s = 0; s < 4; s++) begin
        slice_open[s]      = 0;
        slice_full_edge[s] = -1;
      end
      for (int l = 0; l < 8; l++) begin
        last_close_by_lane[l] = 0;
        for (int p = 0; p < 8; p++)
          last_close_by_port[l][p] = 0;
      end
      credits_known = 0;
      credits       = 0;
    endfunction

    function void drop_expectations();
      for (int t = 0; t < 1024; t++)
        expectations[t].delete();
    endfunction

    function void load_credits(int value);
      credits       = (value == 0) ? 1 : value;
      credits_known = 1;
    endfunction

    function void expect_message(bit [9:0] txn_id, bit [1:0] kind, bit [1:0] cause, int received);
      expectation_t e;
      e.kind     = kind;
      e.cause    = cause;
      e.received = received;
      expectations[txn_id].push_back(e);
    endfunction

    // TIMEOUT SETTINGS
    // The three configuration registers cross as one bundle, so the core only
    // ever holds a pair that the APB side held at some time. Until the bench
    // has seen the last write land, each pair written since then may be in
    // force, and a timeout close must be allowed by one of them.
    function void timeout_setting_written(bit enabled, int timeout);
      timeout_setting_t setting;
      setting.enabled = enabled;
      setting.floor   = (timeout == 0) ? 1 : timeout;
      setting.last_edge   = -1;
      timeout_written.push_back(setting);
    endfunction

    // A close decided just before the landing leaves a few edges later.
    function void timeout_settings_landed(longint edge_number);
      foreach (timeout_written[i])
        if (timeout_written[i].last_edge < 0)
          timeout_written[i].last_edge = edge_number + longint'(TIMEOUT_SLACK);
    endfunction

    function bit timeout_allowed(longint age, longint edge_number, output bit any_enabled, output int lowest_floor);
      bit allowed;
      any_enabled  = timeout_enabled;
      lowest_floor = timeout_floor;
      allowed      = timeout_enabled && age >= longint'(timeout_floor);
      for (int i = timeout_written.size() - 1; i >= 0; i--) begin
        if (timeout_written[i].last_edge >= 0 && timeout_written[i].last_edge < edge_number) begin
          timeout_written.delete(i);
          continue;
        end
        if (!timeout_written[i].enabled)
          continue;
        if (!any_enabled || timeout_written[i].floor < lowest_floor)
          lowest_floor = timeout_written[i].floor;
        any_enabled = 1;
        if (age >= longint'(timeout_written[i].floor))
          allowed = 1;
      end
      return allowed;
    endfunction

    // STATE QUERIES
    function bit idle(bit [9:0] txn_id);
      return pending[txn_id].size() == 0 && count[txn_id] == 0;
    endfunction

    function int pending_total();
      int total;
      total = 0;
      for (int t = 0; t < 1024; t++)
        total += pending[t].size();
      return total;
    endfunction

    function int expectations_total();
      int total;
      total = 0;
      for (int t = 0; t < 1024; t++)
        total += expectations[t].size();
      return total;
    endfunction

    function void report_pending(string where);
      int shown;
      shown = 0;
      for (int t = 0; t < 1024; t++) begin
        for (int i = 0; i < pending[t].size(); i++) begin
          if (shown < 10)
            fail($sformatf("%s: response never left: %s", where, response_text(pending[t][i])));
          shown++;
        end
        if (expectations[t].size() != 0)
          fail($sformatf("%s: txn %0d still expects %0d messages", where, t, expectations[t].size()));
      end
      foreach (requests[i])
        fail($sformatf("%s: request %016h of edge %0d never left", where, requests[i].data, requests[i].edge_number));
    endfunction

    // INPUT TRANSFERS
    function void accept_response(bit [63:0] data, int port, longint edge_number, bit contended);
      response_t r;
      r.serial    = next_serial;
      r.edge_number = edge_number;
      r.port        = port;
      r.txn_id      = data[9:0];
      r.responder   = data[15:10];
      r.state       = data[18:16];
      r.expected    = data[21:19];
      r.addr_hash   = data[31:22];
      r.payload     = data[63:32];
      r.contended   = contended;
      next_serial++;
      responses_accepted++;
      if (idle(r.txn_id))
        slice_open[home_lane(r.txn_id) >> 1]++;
      if (slice_open[home_lane(r.txn_id) >> 1] >= OPEN_PARTIALS)
        slice_full_edge[home_lane(r.txn_id) >> 1] = edge_number;
      pending[r.txn_id].push_back(r);
    endfunction

    function void accept_request(bit [63:0] data, longint edge_number);
      request_t q;
      q.edge_number = edge_number;
      q.data        = data;
      requests.push_back(q);
    endfunction

    // LINK CREDITS
    // A flit seen at an edge can use every credit returned at earlier edges.
    function void observe_link(bit flit_valid, bit credit_valid, longint edge_number);
      if (flit_valid) begin
        if (!credits_known)
          fail($sformatf("edge %0d: flit sent before the credit count was loaded", edge_number));
        else if (credits <= 0)
          fail($sformatf("edge %0d: flit sent without a link credit", edge_number));
        credits--;
      end
      if (credit_valid)
        credits++;
    endfunction

    // FLITS
    function void observe_flit(bit [255:0] flit, longint edge_number);
      bit [63:0] slot[4];
      bit        ended;
      flits_seen++;
      for (int k = 0; k < 4; k++)
        slot[k] = flit[64*k +: 64];

      if (slot[0][63:62] == KIND_REQUEST || slot[1][63:62] == KIND_REQUEST ||
          slot[2][63:62] == KIND_REQUEST || slot[3][63:62] == KIND_REQUEST) begin
        observe_request_flit(slot, edge_number);
        return;
      end

      if (slot[0][63:62] == KIND_EMPTY)
        fail($sformatf("edge %0d: flit %064h has no message in slot 0", edge_number, flit));
      ended = 0;
      for (int k = 0; k < 4; k++) begin
        if (slot[k][63:62] == KIND_EMPTY) begin
          if (slot[k] != 64'd0)
            fail($sformatf("edge %0d: empty slot %0d is not zero: %016h", edge_number, k, slot[k]));
          ended = 1;
        end else begin
          if (ended)
            fail($sformatf("edge %0d: slot %0d holds a message behind an empty slot", edge_number, k));
          observe_message(slot[k], edge_number);
        end
      end
    endfunction

    function void observe_request_flit(bit [63:0] slot[4], longint edge_number);
      request_t q;
      requests_seen++;
      if (slot[0] != {2'b11, 62'd0} || slot[2] != 64'd0 || slot[3] != 64'd0)
        fail($sformatf("edge %0d: request flit malformed: %016h %016h %016h %016h",
                       edge_number, slot[3], slot[2], slot[1], slot[0]));
      if (requests.size() == 0) begin
        fail($sformatf("edge %0d: request flit %016h without an accepted request", edge_number, slot[1]));
        return;
      end
      q = requests.pop_front();
      if (slot[1] != q.data)
        fail($sformatf("edge %0d: request flit carries %016h, expected %016h (accepted at edge %0d)",
                       edge_number, slot[1], q.data, q.edge_number));

      // Every earlier response on the hash must already have left, except a
      // copy of a responder still waiting in the same transaction, which the
      // block drops as a duplicate.
      for (int t = 0; t < 1024; t++) begin
        for (int i = 0; i < pending[t].size(); i++) begin
          bit copy;
          copy = 0;
          for (int j = 0; j < i; j++)
            if (pending[t][j].responder == pending[t][i].responder)
              copy = 1;
          if (pending[t][i].addr_hash == q.data[31:22] && pending[t][i].edge_number <= q.edge_number && !copy)
            fail($sformatf("edge %0d: request %016h of edge %0d left ahead of %s",
                           edge_number, q.data, q.edge_number, response_text(pending[t][i])));
        end
      end
    endfunction

    // MESSAGES
    // The message tells where the block closed it, so the model walks the
    // transaction's responses in order and checks every field of that group.
    function void observe_message(bit [63:0] slot, longint edge_number);
      bit [1:0]  kind;
      bit [1:0]  cause;
      bit [9:0]  txn_id;
      int        received;
      bit [63:0] mask;
      int        merged;
      int        taken;
      bit        filled;
      bit        duplicate;
      bit        zero_expected;
      bit [2:0]  best_state;
      bit [2:0]  last_expected;
      int        needed;
      response_t group[$];
      response_t closer;
      response_t opener;
      response_t r;
      string     where;
      bit        doubtful;
      bit        ambiguous;
      int        chosen[$];
      int        errors_before;
      bit        any_enabled;
      int        lowest_floor;
      bit        parity_due;
      bit        parity_doubtful;

      errors_before = errors;
      kind     = slot[63:62];
      cause    = slot[61:60];
      txn_id   = slot[56:47];
      received = int'(slot[43:41]);
      messages_seen++;
      where = $sformatf("edge %0d: message (%s)", edge_number, slot_text(slot));

      if (kind != KIND_COMPLETE && kind != KIND_EARLY) begin
        fail($sformatf("%s has kind %0d", where, kind));
        return;
      end
      if (kind == KIND_COMPLETE && cause != 2'd0)
        fail($sformatf("%s: complete message with a cause", where));
      if (kind == KIND_EARLY && cause == 2'd0)
        fail($sformatf("%s: early close without a cause", where));
      if (slot[59] && !parity_fault_row(txn_id))
        fail($sformatf("%s: parity error flagged", where));
      if (pending[txn_id].size() == 0) begin
        fail($sformatf("%s: no accepted response of txn %0d is waiting", where, txn_id));
        return;
      end

      // walk the responses in order
      mask          = 64'd0;
      merged        = 0;
      taken         = 0;
      filled        = 0;
      duplicate     = 0;
      zero_expected = 0;
      best_state    = 3'd0;
      last_expected = 3'd0;
      chosen.delete();
      if (pick_reordered(slot, chosen)) begin
        foreach (chosen[i]) begin
          r = pending[txn_id][chosen[i]];
          group.push_back(r);
          merged++;
          count[txn_id]++;
          if (r.expected == 3'd0)
            zero_expected = 1;
          last_expected = r.expected;
          needed = (r.expected == 3'd0) ? 1 : int'(r.expected);
          if (count[txn_id] >= needed) begin
            filled        = 1;
            closer        = r;
            count[txn_id] = 0;
          end
        end
        taken = -1;
      end
      while (taken >= 0 && taken < pending[txn_id].size()) begin
        r = pending[txn_id][taken];
        if (mask[r.responder]) begin
          if (kind == KIND_EARLY && merged == received && (!slot[57] || duplicate))
            break;
          duplicate = 1;
          taken++;
          continue;
        end
        if (kind == KIND_EARLY && merged == received)
          break;
        mask[r.responder] = 1'b1;
        group.push_back(r);
        merged++;
        taken++;
        count[txn_id]++;
        if (r.expected == 3'd0)
          zero_expected = 1;
        last_expected = r.expected;
        needed = (r.expected == 3'd0) ? 1 : int'(r.expected);
        if (count[txn_id] >= needed) begin
          filled        = 1;
          closer        = r;
          count[txn_id] = 0;
          break;
        end
      end

      // grouping
      if (kind == KIND_COMPLETE && !filled)
        fail($sformatf("%s: complete, but its %0d responses leave the transaction at count %0d of %0d",
                       where, merged, count[txn_id], pending[txn_id][0].expected));
      if (kind == KIND_EARLY && filled)
        fail($sformatf("%s: closed early, but it holds the last expected response %s",
                       where, response_text(closer)));
      if (merged != received)
        fail($sformatf("%s: received %0d, but %0d responses are merged into it", where, received, merged));
      if (duplicate != slot[57])
        fail($sformatf("%s: err_duplicate %0d, model %0d", where, slot[57], duplicate));
      if (zero_expected != slot[58])
        fail($sformatf("%s: err_zero_expected %0d, model %0d", where, slot[58], zero_expected));
      if (merged == 0) begin
        fail($sformatf("%s: message without a response", where));
        return;
      end

      // merged fields
      opener = group[0];
      foreach (group[i])
        if (group[i].state > best_state)
          best_state = group[i].state;
      if (slot[34:32] != best_state)
        fail($sformatf("%s: state %0d, model %0d", where, slot[34:32], best_state));
      if (slot[46:44] != last_expected)
        fail($sformatf("%s: expected %0d, model %0d", where, slot[46:44], last_expected));
      doubtful = 0;
      foreach (group[i])
        if (group[i].contended)
          doubtful = 1;

      // parity of the partial entry
      parity_due      = 0;
      parity_doubtful = 0;
      if (parity_fault_row(txn_id)) begin
        parity_expected(group, kind, cause, duplicate, edge_number, parity_due, parity_doubtful);
        if (parity_due)
          parity_errors_due++;
        if (!parity_doubtful) begin
          parity_messages_certain++;
          if (slot[59] != parity_due)
            fail($sformatf("%s: err_parity %0d, model %0d with the planted fault in row 0 of lane %0d",
                           where, slot[59], parity_due, home_lane(txn_id)));
        end
      end
      check_owner(slot, group, best_state, (parity_due || parity_doubtful) ? 32'd1 : 32'd0, where);

      // close cause
      if (kind == KIND_EARLY) begin
        case (cause)
          CAUSE_TIMEOUT: begin
            timeouts_seen++;
            if (!timeout_allowed(edge_number - opener.edge_number, edge_number, any_enabled, lowest_floor)) begin
              if (!any_enabled)
                fail($sformatf("%s: timeout close while CTRL.TIMEOUT_EN is 0", where));
              else
                fail($sformatf("%s: timeout close after %0d cycles, TIMEOUT %0d, opened by %s", where,
                               edge_number - opener.edge_number, lowest_floor, response_text(opener)));
            end
            if (check_timeout_bound && !timeout_bound_resting && edge_number - opener.edge_number > longint'(timeout_ceiling) + longint'(TIMEOUT_SLACK))
              fail($sformatf("%s: timeout close after %0d cycles, TIMEOUT %0d allows %0d", where,
                             edge_number - opener.edge_number, timeout_ceiling, timeout_ceiling + TIMEOUT_SLACK));
            if (timeout_latency[home_lane(txn_id)] != 0 &&
                edge_number - opener.edge_number != longint'(timeout_latency[home_lane(txn_id)]))
              fail($sformatf("%s: timeout close %0d edges after its opener, %0d on an idle lane", where,
                             edge_number - opener.edge_number, timeout_latency[home_lane(txn_id)]));
          end
          CAUSE_REQUEST: begin
            bit found;
            request_closes_seen++;
            // A partial may hold responses of a later use with another hash.
            found = 0;
            foreach (requests[i])
              foreach (group[j])
                if (requests[i].data[31:22] == group[j].addr_hash && requests[i].edge_number >= opener.edge_number)
                  found = 1;
            if (!found)
              fail($sformatf("%s: closed by request, but no waiting request since edge %0d has the hash of one of its %0d responses",
                             where, opener.edge_number, group.size()));
          end
          CAUSE_UNTRACKED: begin
            untracked_seen++;
            if (received != 1)
              fail($sformatf("%s: untracked message with %0d responses", where, received));
            if (slice_full_edge[home_lane(txn_id) >> 1] < opener.edge_number)
              fail($sformatf("%s: untracked message, but slice %0d had at most %0d open transactions since %s",
                             where, home_lane(txn_id) >> 1, OPEN_PARTIALS - 1, response_text(opener)));
          end
          default: ;
        endcase
      end

      // order against waiting requests
      foreach (group[i])
        foreach (requests[j])
          if (group[i].edge_number > requests[j].edge_number)
            fail($sformatf("%s: %s left ahead of the request %016h of edge %0d", where,
                           response_text(group[i]), requests[j].data, requests[j].edge_number));

      // lane close order and latency
      if (kind == KIND_COMPLETE) begin
        last_latency = int'(edge_number - closer.edge_number);
        ambiguous = 0;
        for (int i = 0; i < pending[txn_id].size(); i++)
          if (pending[txn_id][i].serial != closer.serial && pending[txn_id][i].edge_number == closer.edge_number)
            ambiguous = 1;
        check_lane_order(closer, doubtful, ambiguous, where);
        if (check_latency)
          note_latency(int'(edge_number - closer.edge_number), where);
      end

      // expectations from the stimulus
      if (expectations[txn_id].size() != 0) begin
        expectation_t e;
        e = expectations[txn_id].pop_front();
        if (e.kind != kind || e.cause != cause || e.received != received)
          fail($sformatf("%s: stimulus expected kind %0d cause %0d received %0d", where, e.kind, e.cause, e.received));
      end

      if (slot[57])
        duplicates_seen++;
      if (errors != errors_before && errors <= 30)
        for (int i = 0; i < pending[txn_id].size(); i++)
          $display("  waiting %s", response_text(pending[txn_id][i]));
      if (taken < 0) begin
        chosen.rsort();
        foreach (chosen[i])
          pending[txn_id].delete(chosen[i]);
      end else begin
        for (int i = 0; i < taken; i++)
          void'(pending[txn_id].pop_front());
      end
      if (idle(txn_id))
        slice_open[home_lane(txn_id) >> 1]--;
    endfunction

    // Responses of one transaction reach their bank in the order of
    // acceptance, except that those accepted at one edge belong to one use and
    // may be merged in either order. Where responses waited at the ports and
    // the oldest responses cannot form the message, the responses of the edge
    // at its end may be exchanged for others of that same edge. This needs
    // distinct responders, so no duplicate can be involved.
    function bit pick_reordered(bit [63:0] slot, ref int chosen[$]);
      bit [9:0]  txn_id;
      bit        doubtful;
      bit [63:0] seen;
      int        owner;
      int        received;
      int        first;
      int        last;
      int        needed;
      bit [2:0]  best;
      txn_id   = slot[56:47];
      received = int'(slot[43:41]);
      doubtful = 0;
      seen     = 64'd0;
      for (int i = 0; i < pending[txn_id].size(); i++) begin
        if (pending[txn_id][i].contended)
          doubtful = 1;
        if (seen[pending[txn_id][i].responder])
          return 0;
        seen[pending[txn_id][i].responder] = 1'b1;
      end
      if (!doubtful || received == 0 || received > pending[txn_id].size() || slot[57])
        return 0;

      // the oldest responses already fit
      best = 3'd0;
      for (int i = 0; i < received; i++)
        if (pending[txn_id][i].state > best)
          best = pending[txn_id][i].state;
      for (int i = 0; i < received; i++)
        if (pending[txn_id][i].responder == slot[40:35] && pending[txn_id][i].payload == slot[31:0] &&
            best == slot[34:32])
          return 0;

      // responses of the edge at the end of the message
      first = received - 1;
      while (first > 0 && pending[txn_id][first - 1].edge_number == pending[txn_id][received - 1].edge_number)
        first--;
      last = received - 1;
      while (last + 1 < pending[txn_id].size() &&
             pending[txn_id][last + 1].edge_number == pending[txn_id][received - 1].edge_number)
        last++;
      if (last == received - 1)
        return 0;

      owner = -1;
      for (int i = 0; i <= last && owner < 0; i++)
        if (pending[txn_id][i].responder == slot[40:35] && pending[txn_id][i].payload == slot[31:0] &&
            pending[txn_id][i].state == slot[34:32])
          owner = i;
      if (owner < 0)
        return 0;

      // every earlier edge is taken whole
      needed = (owner >= first) ? received - 1 : received;
      for (int i = 0; i < first; i++)
        chosen.push_back(i);
      for (int i = first; i <= last && chosen.size() < needed; i++)
        if (i != owner && pending[txn_id][i].state <= slot[34:32])
          chosen.push_back(i);
      if (chosen.size() != needed) begin
        chosen.delete();
        return 0;
      end
      if (owner >= first)
        chosen.push_back(owner);
      chosen.sort();
      return 1;
    endfunction

    // The owner is the lowest responder among the merged responses with the
    // top state, whatever order they were merged in.
    // Payload bits that a read with a parity error may have changed are left out.
    function void check_owner(bit [63:0] slot, response_t group[$], bit [2:0] best_state, bit [31:0] unreliable,
                              string where);
      response_t lowest;
      bit        found;
      found = 0;
      foreach (group[i]) begin
        if (group[i].state != best_state)
          continue;
        if (!found || group[i].responder < lowest.responder) begin
          lowest = group[i];
          found  = 1;
        end
      end
      if (found && (slot[40:35] != lowest.responder || (slot[31:0] & ~unreliable) != (lowest.payload & ~unreliable))) begin
        fail($sformatf("%s: owner %0d payload %08h, model %0d payload %08h", where, slot[40:35], slot[31:0],
                       lowest.responder, lowest.payload));
      end
    endfunction

    // Responses of one port to one lane keep their order, so complete messages
    // closed by them leave in that order. Where another response of the
    // transaction was accepted at the closer's edge, either may have closed the
    // message. Where responses waited at the ports, responses of different
    // transactions and ports may reach the lane in any order.
    function void check_lane_order(response_t closer, bit doubtful, bit ambiguous, string where);
      bit [2:0] lane;
      lane = home_lane(closer.txn_id);
      if (ambiguous)
        return;
      if (closer.serial < last_close_by_port[lane][closer.port])
        fail($sformatf("%s: lane %0d sent it after a message closed later on port %0d", where, lane, closer.port));
      else
        last_close_by_port[lane][closer.port] = closer.serial;
      if (doubtful)
        return;
      if (strict_lane_order && closer.serial < last_close_by_lane[lane])
        fail($sformatf("%s: lane %0d sent it after a message closed later", where, lane));
      else
        last_close_by_lane[lane] = closer.serial;
    endfunction

    // PLANTED FAULT
    // With +sram_fault on a bank's u_ram_lo, row 0 of that bank reads entry
    // bit 0, the payload's bit 0, as 1.
    function bit parity_fault_row(bit [9:0] txn_id);
      return parity_fault_lanes[home_lane(txn_id)] && txn_id[9:3] == 7'd0;
    endfunction

    // Every response after the first of a partial reads its row, and so does a
    // close by timeout or request. Until the first parity error the row holds
    // what the model merged, and the error then stays with the message. A read
    // close behind the row's last write may take the same-row bypass instead.
    function void parity_expected(response_t group[$], bit [1:0] kind, bit [1:0] cause, bit duplicate,
                                  longint edge_number, output bit due, output bit doubtful);
      response_t owner;
      int        last;
      due      = 0;
      doubtful = duplicate;
      if (group.size() == 0)
        return;

      // merge reads
      owner = group[0];
      for (int i = 1; i < group.size(); i++) begin
        if (owner.payload[0] == 1'b0) begin
          if (group[i].contended || group[i - 1].contended ||
              group[i].edge_number - group[i - 1].edge_number < longint'(SETTLE_EDGES))
            doubtful = 1;
          else
            due = 1;
        end
        if (group[i].state > owner.state || (group[i].state == owner.state && group[i].responder < owner.responder))
          owner = group[i];
      end

      // close read
      last = group.size() - 1;
      if (kind == KIND_EARLY && (cause == CAUSE_TIMEOUT || cause == CAUSE_REQUEST) && owner.payload[0] == 1'b0) begin
        if (group[last].contended || edge_number - group[last].edge_number < longint'(CLOSE_EDGES))
          doubtful = 1;
        else
          due = 1;
      end
      if (due)
        doubtful = 0;
    endfunction

    function void note_latency(int cycles, string where);
      latency_samples++;
      if (cycles > worst_latency)
        worst_latency = cycles;
      if (cycles > LATENCY_LIMIT)
        fail($sformatf("%s: latency %0d cycles, limit %0d", where, cycles, LATENCY_LIMIT));
    endfunction

  endclass

endpackage
