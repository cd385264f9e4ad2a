// ----------------------------------------------------------------------------
// fdu_far_end_pkg.sv  Far end of the backplane links
// ----------------------------------------------------------------------------

package fdu_far_end_pkg;

  localparam int       RECEIVER_DEPTH = 8;
  localparam int       STARTUP_WAIT   = 32;
  localparam bit [7:0] MSG_CHANGE     = 8'h01;
  localparam bit [7:0] MSG_ACK        = 8'h02;
  localparam bit [7:0] MSG_RESYNC     = 8'h03;

  // ----------------------------------------------------------------------------
  // What the far end needs from the bench
  // ----------------------------------------------------------------------------

  virtual class link_hooks;
    pure virtual function void fail(string text);
    pure virtual function longint cycle();
    pure virtual function bit [63:0] random64();
    pure virtual function longint accepted();
    pure virtual function longint verdict_head();
    pure virtual function void change_sent(int tag, bit [31:0] signature, bit [4:0] owner,
                                           bit [7:0] epoch, longint lo);
    pure virtual function void change_lost(int tag);
    pure virtual function void ack_seen(int tag, bit applied, longint accepted);
    pure virtual function void unknown_sent();
  endclass

  typedef struct {
    bit [127:0] data;
    bit         change;
    int         logical;
  } message_t;

  typedef struct {
    int        tag;
    int        logical;
    bit [31:0] signature;
    bit [4:0]  owner;
    bit [7:0]  epoch;
    longint    sent;
    bit        limbo;
    bit        discarded;
    bit        optional;
  } copy_t;

  typedef struct {
    bit [31:0] signature;
    bit [4:0]  owner;
    bit [7:0]  epoch;
    bit        acked;
    bit        applied;
    int        queued;
    int        first_tag;
    longint    sent;
    longint    acked_at;
    longint    sent_edge;
    longint    acked_edge;
  } logical_t;

  typedef struct {
    int     tag;
    int     logical;
    bit     applied;
    longint cycle;
  } ack_record_t;

  class fdu_far_end;

    link_hooks bench;

    // own link reset
    bit        in_reset;
    int        startup_wait;
    int        startup_pulses;
    longint    bp_edge;

    // receive link of the unit
    int        rx_credits;
    int        rx_outstanding;

    // transmit link of the unit
    int        unit_allowance;
    longint    return_at [$];
    int        credit_delay_low;
    int        credit_delay_high;
    bit        withhold;
    int        messages_received;

    // unit's link reset
    bit        unit_in_reset;
    longint    unit_edge;
    bit        unit_startup;
    int        unit_pulses;
    longint    unit_first_pulse;

    // sending
    message_t  send_queue [$];
    bit        send_enable;
    bit        change_enable;
    int        gap_low;
    int        gap_high;
    int        gap_count;

    // changes and their copies
    logical_t  logical [$];
    copy_t     copies [$];
    int        next_tag;
    bit [7:0]  flow_epoch [bit [31:0]];

    // core reset seen from here
    int        resync_expected;
    int        resyncs_received;
    longint    resync_at;
    bit        core_discarding;
    bit        late_clear;

    bit        verbose;

    // figures
    int          ack_latency_max;
    bit [31:0]   acked_signatures [$];
    int          changes_sent;
    int          unknown_sent;
    int          credit_pulses;
    ack_record_t acks [$];

    function new(link_hooks hooks);
      bench = hooks;
      in_reset = 1'b1;
      startup_wait = 0;
      startup_pulses = 0;
      bp_edge = 0;
      rx_credits = 0;
      rx_outstanding = 0;
      unit_allowance = 0;
      credit_delay_low = 1;
      credit_delay_high = 4;
      withhold = 1'b0;
      verbose = 1'b0;
      messages_received = 0;
      unit_in_reset = 1'b1;
      unit_edge = 0;
      unit_startup = 1'b0;
      unit_pulses = 0;
      unit_first_pulse = 0;
      send_enable = 1'b1;
      change_enable = 1'b1;
      gap_low = 0;
      gap_high = 0;
      gap_count = 0;
      next_tag = 1;
      resync_expected = 0;
      resyncs_received = 0;
      resync_at = 0;
      core_discarding = 1'b0;
      late_clear = 1'b0;
      credit_pulses = 0;
      ack_latency_max = 0;
      changes_sent = 0;
      unknown_sent = 0;
    endfunction

    function int range(int low, int high);
      bit [63:0] value;
      if (high <= low)
        return low;
      value = bench.random64();
      return low + int'(value[31:0] % (high - low + 1));
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    function int queue_change(bit [31:0] signature, bit [4:0] owner, int epoch = -1);
      logical_t change;
      message_t message;
      if (epoch < 0) begin
        if (!flow_epoch.exists(signature))
          flow_epoch[signature] = 8'd0;
        flow_epoch[signature] = flow_epoch[signature] + 8'd1;
        change.epoch = flow_epoch[signature];
      end
      else begin
        change.epoch = 8'(epoch);
        flow_epoch[signature] = 8'(epoch);
      end
      change.signature = signature;
      change.owner = owner;
      change.acked = 1'b0;
      change.applied = 1'b0;
      change.queued = 1;
      change.first_tag = 0;
      change.sent = 0;
      change.acked_at = 0;
      change.sent_edge = 0;
      change.acked_edge = 0;
      logical.push_back(change);
      message.change = 1'b1;
      message.logical = logical.size() - 1;
      message.data = '0;
      send_queue.push_back(message);
      return logical.size() - 1;
    endfunction

    function void queue_unknown();
      message_t message;
      bit [7:0] kind;
      bit [63:0] low;
      bit [63:0] high;
      kind = 8'(bench.random64());
      if (kind == MSG_CHANGE)
        kind = 8'hFF;
      message.change = 1'b0;
      message.logical = -1;
      low = bench.random64();
      high = bench.random64();
      message.data = {kind, high[55:0], low};
      send_queue.push_back(message);
    endfunction

    function bit idle();
      return send_queue.size() == 0 && copies.size() == 0;
    endfunction

    function int unacked();
      int count;
      count = 0;
      foreach (logical[i])
        if (!logical[i].acked)
          count++;
      return count;
    endfunction

    // A resent change takes a new tag, so that each acknowledgement names one copy
    function void resend_unacked();
      message_t resend [$];
      foreach (logical[i])
        if (!logical[i].acked && logical[i].queued == 0) begin
          message_t message;
          message.change = 1'b1;
          message.logical = i;
          message.data = '0;
          logical[i].queued++;
          resend.push_back(message);
        end
      for (int i = resend.size() - 1; i >= 0; i--)
        send_queue.push_front(resend[i]);
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Own link reset
    function void own_reset(bit asserted);
      if (verbose)
        $display("cycle %0d: far end link reset %0d, %0d messages outstanding", bench.cycle(), asserted,
                 rx_outstanding);
      if (asserted) begin
        lose_receiver();
        in_reset = 1'b1;
        rx_credits = 0;
        rx_outstanding = 0;
        unit_allowance = 0;
        return_at.delete();
        startup_pulses = 0;
        startup_wait = 0;
      end
      else begin
        in_reset = 1'b0;
        startup_wait = STARTUP_WAIT;
        startup_pulses = RECEIVER_DEPTH;
        resend_unacked();
      end
    endfunction

    // A change not yet acknowledged at a link reset may have been taken or lost
    function void lose_receiver();
      foreach (copies[i])
        copies[i].optional = 1'b1;
    endfunction

    function void unit_port(bit asserted);
      unit_in_reset = asserted;
      unit_edge = 1;
      unit_startup = !asserted;
      unit_pulses = 0;
    endfunction

    function void core_reset_asserted();
      resync_expected++;
      core_discarding = 1'b1;
      foreach (copies[i]) begin
        copies[i].limbo = 1'b1;
        copies[i].discarded = 1'b0;
      end
    endfunction

    function void core_clear_ended();
      core_discarding = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Messages from the unit
    // ------------------------------------------------------------------------

    function void receive(bit [127:0] data);
      case (data[127:120])
        MSG_ACK:    receive_ack(data);
        MSG_RESYNC: receive_resync(data);
        default:    bench.fail($sformatf("bp_tx message of type %h", data[127:120]));
      endcase
    endfunction

    function void receive_ack(bit [127:0] data);
      int tag;
      int found;
      copy_t copy;
      tag = int'(data[79:64]);
      if (data[119:80] != 0 || data[63:49] != 0 || data[39:37] != 0)
        bench.fail($sformatf("acknowledgement with bits set outside its fields: %h", data));
      found = -1;
      foreach (copies[i])
        if (copies[i].tag == tag) begin
          found = i;
          break;
        end
      if (found < 0) begin
        bench.fail($sformatf("acknowledgement of tag %0d, which is not outstanding", tag));
        return;
      end

      // copies lost with a reset
      for (int i = 0; i < found; i++) begin
        if (!copies[i].limbo && !copies[i].optional)
          bench.fail($sformatf("acknowledgement of tag %0d ahead of tag %0d", tag, copies[i].tag));
        if (!copies[i].limbo) begin
          if (verbose)
            $display("cycle %0d: change tag %0d lost with the link reset", bench.cycle(), copies[i].tag);
          bench.change_lost(copies[i].tag);
        end
      end
      copy = copies[found];
      if (copy.discarded)
        bench.fail($sformatf("acknowledgement of tag %0d, sent during a core reset", tag));
      if (verbose)
        $display("cycle %0d: acknowledgement tag %0d applied %0d", bench.cycle(), tag, data[48]);
      for (int i = 0; i <= found; i++)
        void'(copies.pop_front());

      if (data[31:0] != copy.signature || data[36:32] != copy.owner || data[47:40] != copy.epoch)
        bench.fail($sformatf("acknowledgement of tag %0d echoes %h/%0d/%0d, change was %h/%0d/%0d",
                             tag, data[31:0], data[36:32], data[47:40], copy.signature, copy.owner,
                             copy.epoch));
      logical[copy.logical].acked = 1'b1;
      logical[copy.logical].applied = data[48];
      logical[copy.logical].acked_at = bench.cycle();
      logical[copy.logical].acked_edge = bp_edge;
      acks.push_back('{tag, copy.logical, data[48], bench.cycle()});
      if (!copy.limbo && resync_expected > 0)
        bench.fail($sformatf("acknowledgement of tag %0d ahead of the resync", tag));
      if (!copy.limbo) begin
        if (data[48])
          acked_signatures.push_back(copy.signature);
        bench.ack_seen(tag, data[48], bench.accepted());
        if (int'(bench.cycle() - copy.sent) > ack_latency_max)
          ack_latency_max = int'(bench.cycle() - copy.sent);
      end
    endfunction

    function void receive_resync(bit [127:0] data);
      if (data[119:0] != 0)
        bench.fail($sformatf("resync with bits set: %h", data));
      if (resync_expected == 0) begin
        bench.fail("resync without a core reset");
        return;
      end
      if (core_discarding)
        bench.fail("resync before the clear ended");
      resync_expected--;
      resyncs_received++;
      resync_at = bench.cycle();

      // copies lost with the core reset
      for (int i = copies.size() - 1; i >= 0; i--)
        if (copies[i].limbo) begin
          logical[copies[i].logical].queued = 0;
          copies.delete(i);
        end
      resend_unacked();
    endfunction

    // ------------------------------------------------------------------------
    // One bp_clk cycle
    // ------------------------------------------------------------------------

    function void step(input bit tx_valid, input bit [127:0] tx_data, input bit rx_credit,
                       input bit judging,
                       output bit rx_valid, output bit [127:0] rx_data, output bit tx_credit);
      bit [63:0] low;
      bit [63:0] high;
      bp_edge++;
      unit_edge++;
      rx_valid = 1'b0;
      low = bench.random64();
      high = bench.random64();
      rx_data = {high, low};
      tx_credit = 1'b0;
      if (!judging)
        return;

      // unit's link reset at its port
      if (unit_in_reset && unit_edge >= 4 && rx_credit)
        bench.fail($sformatf("bp_rx_credit high at bp_clk edge %0d of link reset", unit_edge));
      if (unit_in_reset && unit_edge >= 5 && tx_valid)
        bench.fail($sformatf("bp_tx_valid high at bp_clk edge %0d of link reset", unit_edge));
      if (unit_startup) begin
        if (rx_credit) begin
          if (unit_pulses == 0) begin
            unit_first_pulse = unit_edge;
            if (unit_edge != 37 && unit_edge != 38)
              bench.fail($sformatf("first start-up credit at bp_clk edge %0d after link reset",
                                   unit_edge));
          end
          else if (unit_edge != unit_first_pulse + unit_pulses)
            bench.fail("start-up credits not in consecutive cycles");
          unit_pulses++;
          if (unit_pulses == RECEIVER_DEPTH)
            unit_startup = 1'b0;
        end
        else if (unit_pulses > 0 || unit_edge > 38) begin
          bench.fail($sformatf("%0d start-up credits after link reset, %0d expected", unit_pulses,
                               RECEIVER_DEPTH));
          unit_startup = 1'b0;
        end
      end

      // credits from the unit
      if (rx_credit) begin
        credit_pulses++;
        if (in_reset && !(unit_in_reset && unit_edge <= 3))
          bench.fail("bp_rx_credit while the far end is in link reset");
        else if (in_reset)
          ;
        else if (rx_credits >= RECEIVER_DEPTH)
          bench.fail("bp_rx_credit beyond the depth of the receiver");
        else begin
          rx_credits++;
          if (rx_outstanding > 0)
            rx_outstanding--;
        end
      end

      // messages from the unit
      if (tx_valid) begin
        if (in_reset && !(unit_in_reset && unit_edge <= 4))
          bench.fail("bp_tx message while the far end is in link reset");
        else if (in_reset)
          ;
        else if (unit_allowance <= 0)
          bench.fail("bp_tx message without a credit");
        else begin
          unit_allowance--;
          messages_received++;
          return_at.push_back(bp_edge + range(credit_delay_low, credit_delay_high));
          receive(tx_data);
        end
      end
      if (in_reset)
        return;

      // credits to the unit
      if (startup_wait > 0)
        startup_wait--;
      else if (startup_pulses > 0) begin
        startup_pulses--;
        tx_credit = 1'b1;
        unit_allowance++;
      end
      else if (!withhold && return_at.size() > 0 && return_at[0] <= bp_edge) begin
        void'(return_at.pop_front());
        tx_credit = 1'b1;
        unit_allowance++;
      end

      // messages to the unit
      if (gap_count > 0)
        gap_count--;
      else if (send_enable && rx_credits > 0 && send_queue.size() > 0
               && (change_enable || !send_queue[0].change)) begin
        message_t message;
        message = send_queue.pop_front();
        rx_credits--;
        rx_outstanding++;
        gap_count = range(gap_low, gap_high);
        if (message.change) begin
          copy_t copy;
          logical_t change;
          bit discarding;
          change = logical[message.logical];
          logical[message.logical].queued--;
          if (logical[message.logical].first_tag == 0)
            logical[message.logical].first_tag = next_tag;
          logical[message.logical].sent = bench.cycle();
          logical[message.logical].sent_edge = bp_edge;

          // A change sent in the last cycles of the clear may be discarded or taken
          discarding = core_discarding && !late_clear;
          copy.tag = next_tag;
          copy.logical = message.logical;
          copy.signature = change.signature;
          copy.owner = change.owner;
          copy.epoch = change.epoch;
          copy.sent = bench.cycle();
          copy.limbo = discarding;
          copy.discarded = discarding;
          copy.optional = core_discarding && late_clear;
          copies.push_back(copy);
          message.data = '0;
          message.data[127:120] = MSG_CHANGE;
          message.data[79:64] = 16'(next_tag);
          message.data[47:40] = change.epoch;
          message.data[36:32] = change.owner;
          message.data[31:0] = change.signature;
          if (verbose)
            $display("cycle %0d: change tag %0d signature %h owner %0d epoch %0d", bench.cycle(),
                     next_tag, change.signature, change.owner, change.epoch);
          if (!discarding)
            bench.change_sent(next_tag, change.signature, change.owner, change.epoch,
                              bench.verdict_head());
          next_tag = next_tag == 65535 ? 1 : next_tag + 1;
          changes_sent++;
        end
        else begin
          unknown_sent++;
          if (!core_discarding)
            bench.unknown_sent();
        end
        rx_valid = 1'b1;
        rx_data = message.data;
      end
    endfunction

  endclass

endpackage
