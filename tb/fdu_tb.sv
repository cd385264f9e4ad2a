// ----------------------------------------------------------------------------
// fdu_tb.sv  Self-checking top-level testbench of the unit
// ----------------------------------------------------------------------------

module fdu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fdu_model_pkg::*;
  import fdu_far_end_pkg::*;

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  real  clk_period_ns = 0.909;
  real  bp_period_ns  = 1.28;
  real  clk_high_ns   = 0.455;
  real  clk_low_ns    = 0.454;
  logic clk           = 1'b0;
  logic bp_clk        = 1'b0;

  initial begin
    string text;
    int    period_ps;
    if ($value$plusargs("period_ns=%s", text))
      clk_period_ns = text.atoreal();
    period_ps = int'(clk_period_ns * 1000.0);
    clk_high_ns = real'(period_ps / 2) / 1000.0;
    clk_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // Backplane clock
  initial begin
    #(0.37);
    forever begin
      #(bp_period_ns / 2.0) bp_clk = 1'b1;
      #(bp_period_ns / 2.0) bp_clk = 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Unit under test
  // ----------------------------------------------------------------------------

  logic         rst_n         = 1'b0;
  logic         bp_rst_n      = 1'b0;
  logic         desc_valid    = 1'b0;
  logic [319:0] desc_key      = '0;
  logic [63:0]  desc_meta     = '0;
  logic         verdict_ready = 1'b0;
  logic         bp_rx_valid   = 1'b0;
  logic [127:0] bp_rx_data    = '0;
  logic         bp_tx_credit  = 1'b0;
  wire          desc_ready;
  wire          verdict_valid;
  wire  [127:0] verdict_data;
  wire          bp_rx_credit;
  wire          bp_tx_valid;
  wire  [127:0] bp_tx_data;
  wire  [15:0]  scan_out;

  fdu dut (
    .clk           (clk),
    .bp_clk        (bp_clk),
    .rst_n         (rst_n),
    .bp_rst_n      (bp_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_key      (desc_key),
    .desc_meta     (desc_meta),
    .verdict_valid (verdict_valid),
    .verdict_ready (verdict_ready),
    .verdict_data  (verdict_data),
    .bp_rx_valid   (bp_rx_valid),
    .bp_rx_data    (bp_rx_data),
    .bp_rx_credit  (bp_rx_credit),
    .bp_tx_valid   (bp_tx_valid),
    .bp_tx_data    (bp_tx_data),
    .bp_tx_credit  (bp_tx_credit)
  );

  // ----------------------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------------------

  typedef struct {
    bit [319:0] key;
    bit [63:0]  meta;
  } stimulus_t;

  typedef struct {
    longint     id;
    bit [319:0] key;
    bit [63:0]  meta;
    longint     accepted;
    longint     ready_low;
    longint     config_busy;
    longint     change_busy;
    bit         timed;
  } accepted_t;

  // Far-end hooks
  class bench_hooks extends link_hooks;
    fdu_model     model;
    random_source random;

    function new(fdu_model model_handle, bit [63:0] seed);
      model = model_handle;
      random = new(seed);
    endfunction

    virtual function void fail(string text);
      bench_fail(text);
    endfunction

    virtual function longint cycle();
      return bench_cycle;
    endfunction

    virtual function bit [63:0] random64();
      return random.next64();
    endfunction

    virtual function longint accepted();
      return bench_accepted;
    endfunction

    virtual function longint verdict_head();
      return bench_verdict_head;
    endfunction

    virtual function void change_sent(int tag, bit [31:0] signature, bit [4:0] owner,
                                      bit [7:0] epoch, longint lo);
      model.change_sent(tag, signature, owner, epoch, lo);
    endfunction

    virtual function void change_lost(int tag);
      model.change_lost(tag);
    endfunction

    virtual function void ack_seen(int tag, bit applied, longint accepted);
      model.ack_seen(tag, applied, accepted);
    endfunction

    virtual function void unknown_sent();
      model.unknown_sent();
    endfunction
  endclass

  localparam int REQUEST_NONE    = 0;
  localparam int REQUEST_ASSERT  = 1;
  localparam int REQUEST_RELEASE = 2;

  fdu_model     model;
  bench_hooks   hooks;
  fdu_far_end   far;
  random_source random;
  string        test_name;
  int           seed;

  event         tick;
  event         bp_tick;
  bit           judging    = 1'b0;
  bit           bp_judging = 1'b0;
  longint       bp_cycle   = 0;
  longint       cycle_limit = 200000;

  // descriptor source
  stimulus_t    desc_queue [$];
  stimulus_t    offer;
  bit           offer_active  = 1'b0;
  int           offer_percent = 100;
  bit [31:0]    next_sequence = 32'd1;
  accepted_t    inflight [$];
  int           configs_inflight = 0;
  bit [127:0]   replies [bit [31:0]];

  // verdict sink
  int           ready_percent = 100;
  bit           previous_valid = 1'b0;
  bit           previous_ready = 1'b0;
  bit [127:0]   previous_data = '0;
  bit           head_seen = 1'b0;
  longint       head_first = 0;
  longint       verdicts_total = 0;
  longint       ready_low_cycles = 0;
  longint       config_cycles = 0;
  longint       change_cycles = 0;

  // latency
  bit           latency_window = 1'b0;
  int           latency_histogram [int];
  int           latency_quiet_max = 0;
  int           latency_quiet_count = 0;
  int           latency_max = 0;

  // core reset at the port
  int           core_request = REQUEST_NONE;
  bit           core_asserted = 1'b1;
  longint       core_edge = 0;
  bit           clear_pending = 1'b0;
  int           core_hold_count = 0;
  bit           reset_on_transfer = 1'b0;
  int           lost_descriptors = 0;
  bit           verbose = 1'b0;

  // link reset at the port and at the far end
  int           unit_link_request = REQUEST_NONE;
  int           far_link_request = REQUEST_NONE;
  bit           watch_ready = 1'b0;

  // ----------------------------------------------------------------------------
  // Verdict descriptions
  // ----------------------------------------------------------------------------

  function automatic string describe(bit [127:0] verdict);
    if (verdict[63:61] >= KIND_REPLY)
      return $sformatf("meta %h kind %0d data %h", verdict[127:64], verdict[63:61], verdict[55:0]);
    return $sformatf("meta %h kind %0d hit %0d role %0d owner %0d epoch %0d signature %h",
                     verdict[127:64], verdict[63:61], verdict[60], verdict[54], verdict[52:48],
                     verdict[47:40], verdict[31:0]);
  endfunction

  // ----------------------------------------------------------------------------
  // Core clock side, sampled and driven at the falling edge
  // ----------------------------------------------------------------------------

  function automatic void update_head();
    bench_verdict_head = inflight.size() > 0 ? inflight[0].id : bench_accepted;
  endfunction

  function automatic void take_verdict(bit [127:0] data);
    accepted_t  head;
    bit [127:0] expected;
    int         latency;
    verdicts_total++;
    if (verbose)
      $display("cycle %0d: verdict %s", bench_cycle, describe(data));
    if (inflight.size() == 0) begin
      bench_fail($sformatf("verdict with no descriptor outstanding: %s", describe(data)));
      return;
    end
    head = inflight.pop_front();
    if (head.meta[63])
      configs_inflight--;
    update_head();
    if (data[127:64] != head.meta)
      bench_fail($sformatf("verdict of descriptor %0d carries meta %h, descriptor had %h", head.id,
                           data[127:64], head.meta));
    else if (!model.check_descriptor(head.id, head.key, head.meta, data, bench_cycle, expected))
      bench_fail($sformatf("descriptor %0d: seen %s, expected %s", head.id, describe(data),
                           describe(expected)));
    if (head.meta[63])
      replies[head.meta[31:0]] = data;

    // latency without contention
    latency = int'(head_first - head.accepted);
    if (latency > latency_max)
      latency_max = latency;
    if (head.timed && !head.meta[63] && head.ready_low == ready_low_cycles
        && head.config_busy == config_cycles && head.change_busy == change_cycles) begin
      latency_quiet_count++;
      if (!latency_histogram.exists(latency))
        latency_histogram[latency] = 0;
      latency_histogram[latency]++;
      if (latency > latency_quiet_max)
        latency_quiet_max = latency;
      if (latency > 10)
        bench_fail($sformatf("descriptor %0d took %0d cycles without contention", head.id, latency));
    end
  endfunction

  function automatic void core_checks(bit ready, bit valid);
    if (core_asserted && core_edge >= 4 && ready)
      bench_fail($sformatf("desc_ready high at clk edge %0d of core reset", core_edge));
    if (core_asserted && core_edge >= 5 && valid)
      bench_fail($sformatf("verdict_valid high at clk edge %0d of core reset", core_edge));

    // descriptors lost with the reset
    if (core_asserted && core_edge == 5) begin
      lost_descriptors += inflight.size();
      inflight.delete();
      configs_inflight = 0;
      head_seen = 1'b0;
      model.core_reset();
      update_head();
    end

    if (clear_pending) begin
      if (ready) begin
        if (core_edge != 261 && core_edge != 262)
          bench_fail($sformatf("desc_ready first high at clk edge %0d after core reset", core_edge));
        clear_pending = 1'b0;
        far.core_clear_ended();
        core_hold_count = 12;
      end
      else if (core_edge > 262) begin
        bench_fail("desc_ready still low at clk edge 262 after core reset");
        clear_pending = 1'b0;
        far.core_clear_ended();
      end
    end
    if (watch_ready && !ready)
      bench_fail("desc_ready low during a link reset");
  endfunction

  function automatic bit offer_now();
    if (offer_percent >= 100)
      return 1'b1;
    if (offer_percent <= 0)
      return 1'b0;
    return random.chance(offer_percent);
  endfunction

  function automatic bit ready_now();
    if (ready_percent >= 100)
      return 1'b1;
    if (ready_percent <= 0)
      return 1'b0;
    return random.chance(ready_percent);
  endfunction

  function automatic void clock_step();
    bit         ready;
    bit         valid;
    bit [127:0] data;
    bit         take;
    ready = desc_ready;
    valid = verdict_valid;
    data = verdict_data;
    if (!judging)
      return;
    if ($isunknown({desc_ready, verdict_valid}) || (valid && $isunknown(verdict_data)))
      bench_fail("unknown value on a descriptor or verdict output");
    core_checks(ready, valid);

    // verdict link
    if (previous_valid && !previous_ready && !core_asserted
        && (!valid || data != previous_data))
      bench_fail("verdict_valid or verdict_data changed while verdict_ready was low");
    if (valid && !head_seen) begin
      head_seen = 1'b1;
      head_first = bench_cycle;
    end
    take = ready_now();
    verdict_ready = take;
    if (valid && take) begin
      take_verdict(data);
      head_seen = 1'b0;
    end
    previous_valid = valid;
    previous_ready = take;
    previous_data = data;

    // descriptor link
    if (!offer_active && desc_queue.size() > 0 && offer_now()) begin
      offer = desc_queue.pop_front();
      offer_active = 1'b1;
    end
    desc_valid = offer_active;
    if (offer_active) begin
      desc_key = offer.key;
      desc_meta = offer.meta;
    end
    if (offer_active && ready) begin
      accepted_t record;
      record.id = bench_accepted;
      record.key = offer.key;
      record.meta = offer.meta;
      record.accepted = bench_cycle;
      record.ready_low = ready_low_cycles;
      record.config_busy = config_cycles;
      record.change_busy = change_cycles;
      record.timed = latency_window;
      inflight.push_back(record);
      if (verbose)
        $display("cycle %0d: accepted %0d meta %h operand %h", bench_cycle, record.id, record.meta,
                 record.key[127:0]);
      bench_accepted++;
      if (offer.meta[63])
        configs_inflight++;
      offer_active = 1'b0;
      update_head();
      if (reset_on_transfer) begin
        reset_on_transfer = 1'b0;
        core_request = REQUEST_ASSERT;
      end
    end

    // contention seen at the ports
    if (!take)
      ready_low_cycles++;
    if (configs_inflight > 0 || (offer_active && offer.meta[63]))
      config_cycles++;
    if (far.copies.size() > 0)
      change_cycles++;
  endfunction

  function automatic void apply_core_request();
    if (core_hold_count > 0) begin
      core_hold_count--;
      if (core_hold_count == 0)
        far.send_enable = 1'b1;
    end
    case (core_request)
      REQUEST_ASSERT: begin
        if (verbose)
          $display("cycle %0d: rst_n asserted", bench_cycle);
        rst_n = 1'b0;
        core_asserted = 1'b1;
        core_edge = 1;
        far.core_reset_asserted();
      end
      REQUEST_RELEASE: begin
        if (verbose)
          $display("cycle %0d: rst_n released", bench_cycle);
        rst_n = 1'b1;
        core_asserted = 1'b0;
        core_edge = 1;
        clear_pending = 1'b1;
        far.send_enable = 1'b0;
      end
      default: ;
    endcase
    core_request = REQUEST_NONE;
  endfunction

  always @(negedge clk) begin
    bench_cycle++;
    core_edge++;
    if (bench_cycle >= 6)
      judging = 1'b1;
    clock_step();
    apply_core_request();
    if (bench_cycle > cycle_limit) begin
      bench_fail($sformatf("watchdog: test %s still running after %0d cycles", test_name,
                           cycle_limit));
      $display("BENCH FAIL watchdog");
      $finish;
    end
    -> tick;
  end

  // ----------------------------------------------------------------------------
  // Backplane clock side
  // ----------------------------------------------------------------------------

  always @(negedge bp_clk) begin
    bit         rx_valid;
    bit [127:0] rx_data;
    bit         tx_credit;
    bp_cycle++;
    if (bp_cycle >= 6)
      bp_judging = 1'b1;
    if (bp_judging && ($isunknown({bp_rx_credit, bp_tx_valid}) || (bp_tx_valid && $isunknown(bp_tx_data))))
      bench_fail("unknown value on a backplane output");
    far.step(bp_tx_valid, bp_tx_data, bp_rx_credit, bp_judging, rx_valid, rx_data, tx_credit);
    bp_rx_valid = rx_valid;
    bp_rx_data = rx_data;
    bp_tx_credit = tx_credit;

    case (unit_link_request)
      REQUEST_ASSERT: begin
        bp_rst_n = 1'b0;
        far.unit_port(1'b1);
        model.unknown_clear();
      end
      REQUEST_RELEASE: begin
        bp_rst_n = 1'b1;
        far.unit_port(1'b0);
      end
      default: ;
    endcase
    unit_link_request = REQUEST_NONE;
    case (far_link_request)
      REQUEST_ASSERT:  far.own_reset(1'b1);
      REQUEST_RELEASE: far.own_reset(1'b0);
      default: ;
    endcase
    far_link_request = REQUEST_NONE;
    -> bp_tick;
  end

  // ----------------------------------------------------------------------------
  // Stimulus helpers
  // ----------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_bp(int count);
    repeat (count) @(bp_tick);
  endtask

  function automatic bit [31:0] take_sequence();
    bit [31:0] sequence_number;
    sequence_number = next_sequence;
    next_sequence++;
    return sequence_number;
  endfunction

  // Each random draw stands alone in its statement, which keeps the order of draws the same in
  // every simulator
  function automatic bit [127:0] card_random(int card);
    int offset;
    int skip;
    offset = random.below(SLOTS);
    skip = random.range(1, SLOTS - 1);
    return card_operand(card, offset, skip);
  endfunction

  function automatic bit [127:0] random128();
    bit [319:0] value;
    value = random.key320();
    return value[127:0];
  endfunction

  function automatic bit [319:0] reverse(bit [319:0] key);
    return {key[319:288], key[143:0], key[287:144]};
  endfunction

  // Packet in either direction
  function automatic void send_packet(bit [319:0] key, bit front = 1'b0);
    stimulus_t stimulus;
    bit [31:0] upper;
    upper = random.next32();
    if (random.chance(50))
      key = reverse(key);
    stimulus.key = key;
    stimulus.meta = {1'b0, upper[30:0], take_sequence()};
    if (front)
      desc_queue.push_front(stimulus);
    else
      desc_queue.push_back(stimulus);
  endfunction

  function automatic bit [31:0] send_config(bit [3:0] opcode, bit [127:0] operand, bit front = 1'b0);
    stimulus_t stimulus;
    bit [31:0] sequence_number;
    bit [31:0] upper;
    sequence_number = take_sequence();
    upper = random.next32();
    stimulus.key = random.key320();
    stimulus.key[127:0] = operand;
    stimulus.meta = {1'b1, upper[2:0], opcode, upper[26:3], sequence_number};
    if (front)
      desc_queue.push_front(stimulus);
    else
      desc_queue.push_back(stimulus);
    return sequence_number;
  endfunction

  task automatic wait_reply(bit [31:0] sequence_number, output bit [127:0] verdict);
    int waited;
    waited = 0;
    while (!replies.exists(sequence_number)) begin
      @(tick);
      waited++;
      if (waited > 20000) begin
        bench_fail($sformatf("no reply to configuration descriptor %0d", sequence_number));
        verdict = '0;
        return;
      end
    end
    verdict = replies[sequence_number];
    replies.delete(sequence_number);
  endtask

  task automatic configure(bit [3:0] opcode, bit [127:0] operand, output bit [127:0] verdict);
    wait_reply(send_config(opcode, operand), verdict);
  endtask

  task automatic configure_quiet(bit [3:0] opcode, bit [127:0] operand);
    bit [127:0] verdict;
    wait_reply(send_config(opcode, operand), verdict);
  endtask

  task automatic read_status(int number, output bit [31:0] value);
    bit [127:0] verdict;
    configure(OP_STATUS, 128'(number), verdict);
    value = verdict[31:0];
  endtask

  // Operand bits that an opcode does not use, which the unit ignores
  function automatic bit [127:0] unused_bits(bit [3:0] opcode);
    bit [127:0] used;
    case (opcode)
      OP_MEMBERSHIP:  used = 128'hFFFFFFFF;
      OP_CARD:        used = 128'h1F | (128'h7FF << 16) | (128'h7FF << 32);
      OP_LOCAL:       used = 128'h1F;
      OP_SEED:        used = 128'h7 | (128'hFFFFFFFF_FFFFFFFF << 64);
      OP_CACHE_READ:  used = 128'hFFF;
      OP_CACHE_WRITE: used = 128'hFFF | (128'hFF_FFFFFFFF_FFFF << 64);
      OP_DIRECTOR:    used = 128'h7FF | (128'h1 << 16);
      OP_STATUS:      used = 128'h7;
      default:        used = '0;
    endcase
    return ~used;
  endfunction

  function automatic bit [31:0] send_config_noisy(bit [3:0] opcode, bit [127:0] operand);
    bit [127:0] noise;
    noise = random128();
    return send_config(opcode, operand | (noise & unused_bits(opcode)));
  endfunction

  function automatic bit [127:0] card_operand(int card, int offset, int skip);
    bit [127:0] operand;
    operand = '0;
    operand[4:0] = 5'(card);
    operand[26:16] = 11'(offset);
    operand[42:32] = 11'(skip);
    return operand;
  endfunction

  // Descriptor drain
  task automatic drain(int timeout = 40000);
    int waited;
    waited = 0;
    while (desc_queue.size() > 0 || offer_active || inflight.size() > 0) begin
      @(tick);
      waited++;
      if (waited > timeout) begin
        bench_fail($sformatf("descriptors still outstanding after %0d cycles: %0d queued, %0d open",
                             timeout, desc_queue.size(), inflight.size()));
        $display("BENCH FAIL desc_ready %0d, verdict_valid %0d, %0d changes outstanding",
                 desc_ready, verdict_valid, far.copies.size());
        if (inflight.size() > 0)
          $display("BENCH FAIL oldest open descriptor %0d: meta %h, signature %h", inflight[0].id,
                   inflight[0].meta, model.signature_of(inflight[0].key));
        return;
      end
    end
  endtask

  // Owner-change settle
  task automatic settle(int timeout = 20000);
    int waited;
    drain();
    waited = 0;
    while (!far.idle() || far.resync_expected > 0) begin
      @(tick);
      waited++;
      if (waited > timeout) begin
        bench_fail($sformatf("%0d owner changes without acknowledgement after %0d cycles",
                             far.copies.size() + far.send_queue.size(), timeout));
        return;
      end
    end
    wait_cycles(20);
    model.place_all();
    model.unknown_settle();
  endtask

  // Rebuild wait
  task automatic wait_rebuild(output int cycles, input int poll = 256, input int timeout = 60000);
    bit [31:0] status;
    int        waited;
    waited = 0;
    forever begin
      read_status(0, status);
      if (!status[0])
        break;
      wait_cycles(poll);
      waited += poll;
      if (waited > timeout) begin
        bench_fail("rebuild did not complete");
        break;
      end
    end
    read_status(7, status);
    cycles = int'(status);
  endtask

  // Spread parameters fill each slot at its first candidate, which keeps the rebuild short
  task automatic set_director(bit [31:0] members, bit spread = 1'b1);
    int        count;
    int        rank;
    int        cycles;
    count = $countones(members);
    rank = 0;
    for (int c = 0; c < CARDS; c++)
      if (members[c]) begin
        if (spread)
          void'(send_config(OP_CARD, card_operand(c, rank, count)));
        else
          void'(send_config(OP_CARD, card_random(c)));
        rank++;
      end
    configure_quiet(OP_MEMBERSHIP, 128'(members));
    wait_rebuild(cycles);
  endtask

  task automatic set_local(int card);
    configure_quiet(OP_LOCAL, 128'(card));
  endtask

  function automatic bit [319:0] key_in_set(int set_index);
    bit [319:0] key;
    bit [31:0]  signature;
    do begin
      key = random.key320();
      signature = model.signature_of(key);
    end while (int'(signature[9:0]) != set_index);
    return key;
  endfunction

  // Any bank when bank is negative
  function automatic bit [319:0] key_in_bank(int bank);
    bit [319:0] key;
    bit [31:0]  signature;
    do begin
      key = random.key320();
      signature = model.signature_of(key);
    end while (bank >= 0 && int'(signature[1:0]) != bank);
    return key;
  endfunction

  function automatic int set_of(bit [319:0] key);
    bit [31:0] signature;
    signature = model.signature_of(key);
    return int'(signature[9:0]);
  endfunction

  // Flow installs
  task automatic warm(ref bit [319:0] flows [$]);
    foreach (flows[i])
      send_packet(flows[i]);
    drain();
  endtask

  task automatic core_reset(int hold = 12);
    core_request = REQUEST_ASSERT;
    @(tick);
    wait_cycles(hold);
    core_request = REQUEST_RELEASE;
    @(tick);
  endtask

  task automatic wait_clear();
    int waited;
    waited = 0;
    while (clear_pending) begin
      @(tick);
      waited++;
      if (waited > 400) begin
        bench_fail("clear sequence did not end");
        return;
      end
    end
  endtask

  // Link reset at both ends
  task automatic link_reset(int hold, int skew);
    unit_link_request = REQUEST_ASSERT;
    far_link_request = REQUEST_ASSERT;
    @(bp_tick);
    wait_bp(hold);
    if (skew >= 0) begin
      unit_link_request = REQUEST_RELEASE;
      @(bp_tick);
      wait_bp(skew);
      far_link_request = REQUEST_RELEASE;
      @(bp_tick);
    end
    else begin
      far_link_request = REQUEST_RELEASE;
      @(bp_tick);
      wait_bp(-skew);
      unit_link_request = REQUEST_RELEASE;
      @(bp_tick);
    end
  endtask

  task automatic wait_link();
    int waited;
    waited = 0;
    @(bp_tick);
    while (far.in_reset || far.unit_in_reset || far.startup_wait > 0 || far.startup_pulses > 0
           || far.unit_startup) begin
      @(bp_tick);
      waited++;
      if (waited > 200) begin
        bench_fail("link did not come up");
        return;
      end
    end
  endtask

  // No output is judged before the resets, asserted from time zero, have acted
  task automatic start_run();
    far.core_reset_asserted();
    far.unit_port(1'b1);
    wait_cycles(16);
    core_request = REQUEST_RELEASE;
    unit_link_request = REQUEST_RELEASE;
    far_link_request = REQUEST_RELEASE;
    @(tick);
    wait_clear();
    wait_link();
  endtask

  // Receiver fill
  task automatic fill_receiver(bit [319:0] flows [$], int owner_low, int owner_high);
    int quiet;
    int sent;
    quiet = 0;
    sent = 0;
    while (quiet < 80 && sent < 200) begin
      if (far.send_queue.size() < 2) begin
        bit [319:0] key;
        key = flows[random.below(flows.size())];
        void'(far.queue_change(model.signature_of(key), 5'(random.range(owner_low, owner_high))));
        sent++;
      end
      @(tick);
      if (far.rx_credits == 0 && far.send_queue.size() > 0)
        quiet++;
      else
        quiet = 0;
    end
    if (sent >= 200)
      bench_fail("receiver never filled");
  endtask

  // Flows with room in their sets
  function automatic void make_flows(ref bit [319:0] flows [$], input int count, ref int per_set [SETS],
                                     input int limit, input int bank = -1);
    int made;
    made = 0;
    while (made < count) begin
      bit [319:0] key;
      int set_index;
      key = key_in_bank(bank);
      set_index = set_of(key);
      if (per_set[set_index] < limit) begin
        per_set[set_index]++;
        flows.push_back(key);
        made++;
      end
    end
  endfunction

  task automatic check_hash_example();
    bit [319:0] key;
    bit [31:0]  signature;
    bit [15:0]  hash;
    key = 320'h0000010600000000000000000000ffff0a00000101bb00000000000000000000ffff0a000002c350;
    signature = model.signature_of(key);
    hash = director_hash(signature, DIRECTOR_SEED);
    if (signature != 32'h73ed5842 || hash != 16'h743a || director_index(hash) != 925
        || model.signature_of(reverse(key)) != signature
        || toeplitz_signature(320'h1, reset_signature_seed()) != 32'h7f4a7c15)
      bench_fail("reference model disagrees with the hash example of the specification");
  endtask

  // ----------------------------------------------------------------------------
  // Test: workload
  // ----------------------------------------------------------------------------

  task automatic test_workload();
    bit [319:0] warm_flows [$];
    bit [319:0] new_flows [$];
    bit [319:0] known [$];
    bit [319:0] targets [$];
    int         per_set [SETS];
    longint     counted;
    int         peak;
    int         lookups;
    int         mixed_cycles;
    bit         mixing;
    bit [31:0]  status;
    realtime    traffic_start;
    realtime    traffic_end;

    start_run();
    set_director(32'h0000FFFF);
    set_local(3);

    foreach (per_set[s])
      per_set[s] = 0;
    make_flows(warm_flows, 512, per_set, 8);
    make_flows(new_flows, 1000, per_set, 8);
    foreach (warm_flows[i])
      if (per_set[set_of(warm_flows[i])] <= 4)
        targets.push_back(warm_flows[i]);
    warm(warm_flows);

    // hits in every cycle
    traffic_start = $realtime;
    latency_window = 1'b1;
    for (int i = 0; i < 1300; i++)
      send_packet(warm_flows[random.below(warm_flows.size())]);
    wait_cycles(150);
    counted = verdicts_total;
    wait_cycles(1000);
    peak = int'(verdicts_total - counted);
    drain();

    // mixed load with owner changes
    known = warm_flows;
    mixed_cycles = 8000;
    begin
      int next_new;
      next_new = 0;
      for (int i = 0; i < mixed_cycles + 200; i++)
        if (random.below(8) == 0 && next_new < new_flows.size()) begin
          send_packet(new_flows[next_new]);
          known.push_back(new_flows[next_new]);
          next_new++;
        end
        else
          send_packet(known[random.below(known.size())]);
    end
    far.ack_latency_max = 0;
    mixing = 1'b1;
    fork
      begin
        wait_cycles(100);
        counted = verdicts_total;
        wait_cycles(mixed_cycles - 1000);
        lookups = int'((verdicts_total - counted) * 1000 / (mixed_cycles - 1000));
        mixing = 1'b0;
      end
      begin
        while (mixing) begin
          bit [319:0] key;
          int owner;
          key = targets[random.below(targets.size())];
          if (random.chance(5))
            owner = random.range(16, 31);
          else
            owner = random.range(0, 15);
          void'(far.queue_change(model.signature_of(key), 5'(owner)));
          if (random.chance(3))
            far.queue_unknown();
          wait_cycles(random.range(14, 26));
        end
      end
    join
    settle();
    traffic_end = $realtime;
    if (far.ack_latency_max > 200)
      bench_fail($sformatf("an owner change took %0d cycles to its acknowledgement",
                           far.ack_latency_max));

    // isolated packets
    for (int i = 0; i < 20; i++) begin
      send_packet(known[random.below(known.size())]);
      wait_cycles(30);
    end
    drain();
    latency_window = 1'b0;
    for (int number = 0; number < 8; number++)
      read_status(number, status);
    foreach (latency_histogram[value])
      $display("workload: latency %0d cycles for %0d packets", value, latency_histogram[value]);

    $display("FIGURE peak_lookups_per_kcycle %0d", peak);
    $display("FIGURE lookups_per_kcycle %0d", lookups);
    $display("FIGURE latency_cycles %0d", latency_quiet_max);
    $display("FIGURE traffic_start_ns %0d", longint'(traffic_start));
    $display("FIGURE traffic_end_ns %0d", longint'(traffic_end));
    $display("workload: %0d owner changes, longest acknowledgement %0d cycles, %0d packets timed",
             far.changes_sent, far.ack_latency_max, latency_quiet_count);
    if (peak < 1000)
      bench_fail($sformatf("%0d verdicts per 1000 cycles with a hit in every cycle", peak));
    if (lookups < 541)
      bench_fail($sformatf("%0d verdicts per 1000 cycles under the mixed load", lookups));
  endtask

  // ----------------------------------------------------------------------------
  // Test: rebuild
  // ----------------------------------------------------------------------------

  task automatic timed_rebuild(bit [31:0] members, output int cycles, input bit shadow_reads = 1'b0);
    bit [127:0] verdict;
    bit [31:0]  status;
    longint     written;
    longint     last_busy;
    longint     first_done;
    configure(OP_MEMBERSHIP, 128'(members), verdict);
    written = bench_cycle;
    last_busy = written;
    forever begin
      read_status(0, status);
      if (!status[0]) begin
        first_done = bench_cycle;
        break;
      end
      last_busy = bench_cycle;
      if (shadow_reads) begin
        bit [127:0] operand;
        operand = 128'(random.below(SLOT_SPACE));
        operand[16] = 1'b1;
        configure(OP_DIRECTOR, operand, verdict);
        operand[16] = 1'b0;
        configure(OP_DIRECTOR, operand, verdict);
      end
      wait_cycles(shadow_reads ? 200 : 1000);
      if (bench_cycle - written > 60000) begin
        bench_fail("rebuild did not complete");
        break;
      end
    end
    read_status(7, status);
    cycles = int'(status);
    if (cycles < last_busy - written - 16 || cycles > first_done - written + 16)
      bench_fail($sformatf("status 7 gives %0d cycles, the ports saw the rebuild end between %0d and %0d",
                           cycles, last_busy - written, first_done - written));
    $display("rebuild of %0d members: %0d cycles, %0d candidates", $countones(members), cycles,
             model.rebuild_candidates());
  endtask

  task automatic read_director(int count, bit shadow);
    bit [127:0] operand;
    int         slot;
    for (int i = 0; i < count; i++) begin
      slot = random.below(SLOTS);
      if (i < 9)
        slot = SLOTS + i;
      operand = 128'(slot);
      operand[16] = shadow;
      void'(send_config(OP_DIRECTOR, operand));
    end
    drain();
  endtask

  task automatic read_all_slots(bit shadow);
    bit [127:0] operand;
    for (int slot = 0; slot < SLOT_SPACE; slot++) begin
      operand = 128'(slot);
      operand[16] = shadow;
      void'(send_config(OP_DIRECTOR, operand));
    end
    drain();
  endtask

  task automatic test_rebuild();
    bit [319:0] flows [$];
    int         per_set [SETS];
    int         cycles;
    int         longest;
    bit [127:0] verdict;
    bit [31:0]  status;

    start_run();
    foreach (per_set[s])
      per_set[s] = 0;
    make_flows(flows, 96, per_set, 4);

    // refused card parameters
    configure(OP_CARD, card_operand(5, 2039, 1), verdict);
    configure(OP_CARD, card_operand(5, 0, 0), verdict);
    configure(OP_CARD, card_operand(5, 0, 2039), verdict);
    configure(OP_CARD, card_operand(5, 2047, 2047), verdict);
    configure(OP_CARD, card_operand(5, 2038, 2038), verdict);
    wait_rebuild(cycles, 64);
    configure(OP_CARD, card_operand(5, 0, 1), verdict);
    wait_rebuild(cycles, 64);
    for (int number = 0; number < 8; number++)
      read_status(number, status);

    // equal permutations for 32
    foreach (flows[i])
      send_packet(flows[i]);
    fork
      timed_rebuild(32'hFFFFFFFF, cycles);
      begin
        for (int i = 0; i < 200; i++) begin
          send_packet(flows[random.below(flows.size())]);
          wait_cycles(97);
        end
      end
    join
    longest = cycles;
    warm(flows);
    read_director(300, 1'b0);
    read_director(40, 1'b1);

    // random parameters for 32
    for (int c = 0; c < CARDS; c++)
      void'(send_config(OP_CARD, card_random(c)));
    timed_rebuild(32'hFFFFFFFF, cycles);
    if (cycles > longest)
      longest = cycles;
    warm(flows);
    read_all_slots(1'b0);
    read_director(100, 1'b1);

    // 31 members with a restart
    void'(send_config(OP_MEMBERSHIP, 128'(32'hFFFFFDFF)));
    void'(send_config(OP_CARD, card_operand(9, 100, 3)));
    timed_rebuild(32'hFFFFFDFF, cycles, 1'b1);
    for (int i = 0; i < 2; i++)
      warm(flows);
    read_director(200, 1'b0);

    // no members
    timed_rebuild(32'h0, cycles);
    warm(flows);
    read_director(60, 1'b0);
    for (int i = 0; i < 16; i++) begin
      bit [31:0] signature;
      signature = model.signature_of(flows[i]);
      configure(OP_CACHE_READ, 128'({signature[9:0], 2'(model.way_of(signature) < 0 ? 0
                                                       : model.way_of(signature))}), verdict);
    end
    for (int number = 0; number < 8; number++)
      read_status(number, status);

    $display("FIGURE rebuild_cycles %0d", longest);
    if (longest > 40000)
      bench_fail($sformatf("rebuild of 32 members took %0d cycles", longest));
  endtask

  // ----------------------------------------------------------------------------
  // Test: core reset
  // ----------------------------------------------------------------------------

  task automatic test_core_reset();
    bit [319:0] flows [$];
    int         per_set [SETS];
    bit [31:0]  status;
    bit         traffic;

    start_run();
    set_director(32'h000000FF);
    set_local(2);
    foreach (per_set[s])
      per_set[s] = 0;
    make_flows(flows, 64, per_set, 4);
    warm(flows);

    // reset with the receiver full
    far.withhold = 1'b1;
    offer_percent = 80;
    ready_percent = 90;
    traffic = 1'b1;
    fork
      while (traffic) begin
        if (desc_queue.size() < 4)
          send_packet(flows[random.below(flows.size())]);
        @(tick);
      end
      begin
        fill_receiver(flows, 0, 7);
        $display("core_reset: %0d changes sent before the receiver filled", far.changes_sent);
        for (int i = 0; i < 12; i++)
          void'(far.queue_change(model.signature_of(flows[random.below(flows.size())]), 5'(i % 8)));
        core_reset(20);
        traffic = 1'b0;
      end
    join
    wait_clear();
    far.withhold = 1'b0;
    offer_percent = 100;
    ready_percent = 100;
    settle();
    for (int i = 0; i < 8; i++)
      send_packet(flows[i]);
    for (int number = 0; number < 8; number++)
      read_status(number, status);
    if (far.resyncs_received != 2)
      bench_fail($sformatf("%0d resync messages, 2 expected", far.resyncs_received));

    // reset with the pipeline full
    set_director(32'h000000FF);
    ready_percent = 0;
    for (int i = 0; i < 40; i++)
      send_packet(flows[random.below(flows.size())]);
    wait_cycles(80);
    if (desc_ready)
      bench_fail("desc_ready still high with the verdict link stopped");
    core_reset(12);
    wait_cycles(10);
    ready_percent = 100;
    wait_clear();
    drain();

    // reset during a transfer
    set_director(32'h000000FF);
    for (int i = 0; i < 60; i++)
      send_packet(flows[random.below(flows.size())]);
    wait_cycles(20);
    reset_on_transfer = 1'b1;
    while (reset_on_transfer)
      @(tick);
    offer_percent = 0;
    @(tick);
    desc_queue.delete();
    wait_cycles(12);
    core_request = REQUEST_RELEASE;
    @(tick);
    wait_cycles(200);
    void'(send_config(OP_STATUS, 128'h0, 1'b1));
    offer_percent = 100;
    wait_clear();
    drain();
    settle();
    for (int number = 0; number < 8; number++)
      read_status(number, status);
    if (far.resyncs_received != 4)
      bench_fail($sformatf("%0d resync messages, 4 expected", far.resyncs_received));
    $display("core_reset: %0d descriptors lost with the resets", lost_descriptors);
  endtask

  // ----------------------------------------------------------------------------
  // Test: link reset
  // ----------------------------------------------------------------------------

  task automatic test_link_reset();
    bit [319:0] flows [$];
    int         per_set [SETS];
    bit [31:0]  status;
    bit         traffic;
    int         received;

    start_run();
    set_director(32'h000000FF);
    set_local(1);
    foreach (per_set[s])
      per_set[s] = 0;
    make_flows(flows, 64, per_set, 4);
    warm(flows);
    for (int i = 0; i < 6; i++)
      void'(far.queue_change(model.signature_of(flows[i]), 5'(i)));
    settle();

    // link reset under traffic
    offer_percent = 75;
    traffic = 1'b1;
    fork
      while (traffic) begin
        if (desc_queue.size() < 4)
          send_packet(flows[random.below(flows.size())]);
        @(tick);
      end
      begin
        for (int i = 0; i < 30; i++) begin
          far.queue_unknown();
          wait_bp(3);
        end
        watch_ready = 1'b1;
        link_reset(12, 16);
        void'(far.queue_change(model.signature_of(flows[10]), 5'd6));
        wait_link();
        wait_cycles(100);
        watch_ready = 1'b0;
        for (int i = 0; i < 3; i++)
          far.queue_unknown();
        wait_cycles(200);
        traffic = 1'b0;
      end
    join
    offer_percent = 100;
    settle();
    read_status(6, status);
    send_packet(flows[10]);
    drain();

    // tracker kept over a link reset
    ready_percent = 0;
    for (int i = 0; i < 48; i++)
      send_packet(flows[i % 24]);
    wait_cycles(60);
    fill_receiver(flows, 0, 7);
    received = far.messages_received;
    link_reset(12, -16);
    wait_link();
    far.withhold = 1'b1;
    ready_percent = 100;
    for (int i = 0; i < 300 && far.messages_received - received < 8; i++)
      wait_cycles(1);
    wait_cycles(150);
    if (far.messages_received - received != 8)
      bench_fail($sformatf("unit sent %0d messages on the 8 credits of the link start-up",
                           far.messages_received - received));
    far.withhold = 1'b0;
    settle();
    for (int i = 0; i < 24; i++)
      send_packet(flows[i]);
    drain();
    for (int number = 0; number < 8; number++)
      read_status(number, status);

    // both resets together
    core_request = REQUEST_ASSERT;
    unit_link_request = REQUEST_ASSERT;
    far_link_request = REQUEST_ASSERT;
    @(tick);
    wait_cycles(14);
    core_request = REQUEST_RELEASE;
    @(tick);
    wait_clear();
    wait_cycles(100);
    unit_link_request = REQUEST_RELEASE;
    far_link_request = REQUEST_RELEASE;
    wait_link();
    settle();
    if (far.resyncs_received != 2)
      bench_fail($sformatf("%0d resync messages, 2 expected", far.resyncs_received));
    set_director(32'h000000FF);
    for (int i = 0; i < 8; i++)
      void'(far.queue_change(model.signature_of(flows[i]), 5'(i)));
    for (int i = 0; i < 24; i++)
      send_packet(flows[i]);
    settle();
  endtask

  // ----------------------------------------------------------------------------
  // Test: one bank
  // ----------------------------------------------------------------------------

  task automatic test_one_bank();
    bit [319:0] flows [$];
    bit [319:0] cached [$];
    int         per_set [SETS];
    int         next_new;
    bit         running;
    bit [31:0]  status;
    bit [319:0] key_of [bit [31:0]];

    start_run();
    set_director(32'h0000FFFF);
    set_local(4);
    foreach (per_set[s])
      per_set[s] = 0;
    make_flows(flows, 360, per_set, 4, 0);
    foreach (flows[i])
      key_of[model.signature_of(flows[i])] = flows[i];
    for (int i = 0; i < 200; i++)
      cached.push_back(flows[i]);
    warm(cached);
    next_new = 200;

    running = 1'b1;
    far.acked_signatures.delete();
    fork
      begin
        for (int i = 0; i < 3000; i++) begin
          if (random.below(4) == 0 && next_new < flows.size()) begin
            send_packet(flows[next_new]);
            cached.push_back(flows[next_new]);
            next_new++;
          end
          else
            send_packet(cached[random.below(cached.size())]);
        end
        drain();
        running = 1'b0;
      end
      while (running) begin
        for (int i = 0; i < 10; i++)
        begin
          bit [319:0] key;
          key = cached[random.below(200)];
          void'(far.queue_change(model.signature_of(key), 5'(random.range(0, 15))));
        end
        wait_cycles(random.range(100, 200));
      end
      while (running) begin
        // packet behind each acknowledgement
        while (far.acked_signatures.size() > 0)
          send_packet(key_of[far.acked_signatures.pop_front()], 1'b1);
        @(tick);
      end
    join
    settle();
    for (int number = 3; number < 6; number++)
      read_status(number, status);
    $display("one_bank: %0d owner changes, longest latency %0d cycles", far.changes_sent, latency_max);
  endtask

  // ----------------------------------------------------------------------------
  // Test: no director
  // ----------------------------------------------------------------------------

  task automatic test_no_director();
    bit [319:0] flows [$];
    int         per_set [SETS];
    bit [127:0] verdict;
    bit [31:0]  status;
    bit         traffic;

    start_run();
    foreach (per_set[s])
      per_set[s] = 0;
    make_flows(flows, 64, per_set, 4);
    foreach (flows[i]) begin
      send_packet(flows[i]);
      send_packet(flows[i]);
    end
    drain();
    void'(far.queue_change(model.signature_of(flows[0]), 5'd3));
    settle();
    for (int i = 0; i < 4; i++)
      send_packet(flows[i]);
    for (int i = 0; i < 12; i++)
      for (int way = 0; way < 4; way++)
        configure(OP_CACHE_READ, 128'({set_of(flows[i]), 2'(way)}), verdict);

    // lookups during the first rebuild
    traffic = 1'b1;
    fork
      while (traffic) begin
        if (desc_queue.size() < 2)
          send_packet(flows[random.below(flows.size())]);
        wait_cycles(3);
      end
      begin
        set_director(32'h0000000F);
        traffic = 1'b0;
      end
    join
    drain();
    warm(flows);
    for (int number = 0; number < 8; number++)
      read_status(number, status);
  endtask

  // ----------------------------------------------------------------------------
  // Test: owner changes
  // ----------------------------------------------------------------------------

  task automatic change_and_look(bit [319:0] key, int owner, int epoch);
    void'(far.queue_change(model.signature_of(key), 5'(owner), epoch));
    settle();
    send_packet(key);
    drain();
  endtask

  task automatic test_changes();
    bit [319:0] flows [$];
    int         per_set [SETS];
    bit [31:0]  status;
    longint     counted;
    bit         traffic;

    start_run();
    set_director(32'h000000FF);
    set_local(2);
    foreach (per_set[s])
      per_set[s] = 0;
    make_flows(flows, 64, per_set, 4);
    warm(flows);

    // two changes of one flow
    for (int round = 0; round < 6; round++) begin
      bit [319:0] key;
      key = flows[round];
      far.gap_low = round % 3;
      far.gap_high = round % 3;
      void'(far.queue_change(model.signature_of(key), 5'(round)));
      void'(far.queue_change(model.signature_of(key), 5'(round + 1)));
      for (int i = 0; i < 12; i++)
        send_packet(key);
      settle();
      send_packet(key);
      send_packet(key);
      drain();
    end
    far.gap_low = 0;
    far.gap_high = 0;

    // tracker reuse under a stall
    ready_percent = 8;
    fork
      for (int i = 0; i < 600; i++) begin
        send_packet(flows[random.below(3)]);
        if (desc_queue.size() > 8)
          wait_cycles(4);
      end
      for (int i = 0; i < 60; i++) begin
        bit [319:0] key;
        key = flows[random.below(4)];
        void'(far.queue_change(model.signature_of(key), 5'(random.range(0, 7))));
        wait_cycles(random.range(6, 14));
      end
    join
    ready_percent = 100;
    settle();

    // changes behind a configuration
    for (int round = 0; round < 3; round++) begin
      ready_percent = 0;
      for (int i = 0; i < 10; i++)
        send_packet(flows[40 + i]);
      void'(send_config(OP_STATUS, 128'(round == 2 ? 4 : 0)));
      send_packet(flows[41]);
      wait_cycles(30);
      void'(far.queue_change(model.signature_of(flows[41]), 5'(round + 1)));
      void'(far.queue_change(model.signature_of(flows[42]), 5'(round + 2)));
      wait_cycles(60);
      ready_percent = round == 1 ? 20 : 100;
      settle();
      ready_percent = 100;
    end

    // epochs compared modulo 256
    change_and_look(flows[20], 3, 250);
    change_and_look(flows[20], 4, 5);
    change_and_look(flows[20], 5, 200);
    change_and_look(flows[20], 6, 5);
    change_and_look(flows[20], 7, 132);
    change_and_look(flows[20], 1, 4);
    change_and_look(flows[20], 1, 3);
    change_and_look(flows[21], 6, 200);
    change_and_look(flows[22], 6, 0);
    change_and_look(flows[22], 5, 0);
    for (int number = 3; number < 6; number++)
      read_status(number, status);

    // transmit credits withheld
    far.withhold = 1'b1;
    traffic = 1'b1;
    fork
      while (traffic) begin
        if (desc_queue.size() < 4)
          send_packet(flows[random.below(flows.size())]);
        @(tick);
      end
      begin
        for (int i = 0; i < 70; i++) begin
          bit [319:0] key;
          key = flows[30 + random.below(30)];
          void'(far.queue_change(model.signature_of(key), 5'(random.range(0, 7))));
          wait_cycles(20);
        end
        counted = verdicts_total;
        wait_cycles(1000);
        if (verdicts_total - counted < 950)
          bench_fail($sformatf("%0d verdicts in 1000 cycles with acknowledgements held back",
                               verdicts_total - counted));
        traffic = 1'b0;
      end
    join
    far.withhold = 1'b0;
    settle();
    for (int number = 3; number < 6; number++)
      read_status(number, status);
  endtask

  // ----------------------------------------------------------------------------
  // Test: moved entries
  // ----------------------------------------------------------------------------

  task automatic look(bit [319:0] key);
    send_packet(key);
    drain();
  endtask

  task automatic read_set(int set_index);
    bit [127:0] verdict;
    for (int way = 0; way < 4; way++)
      configure(OP_CACHE_READ, 128'({10'(set_index), 2'(way)}), verdict);
  endtask

  // Install counter fill
  task automatic fill_installs(ref bit [319:0] others [$], input int target);
    while (model.install_counter() != target && others.size() > 0) begin
      send_packet(others.pop_front());
      drain();
    end
  endtask

  task automatic test_moved();
    bit [319:0] members [$];
    bit [319:0] others [$];
    bit [319:0] moved;
    int         set_index;
    int         per_set [SETS];
    bit [31:0]  status;

    start_run();
    set_director(32'h000000FF);
    set_local(0);

    // moved flow against installs
    set_index = 614;
    moved = key_in_set(set_index);
    for (int i = 0; i < 8; i++)
      members.push_back(key_in_set(set_index));
    look(moved);
    change_and_look(moved, 5, 1);
    for (int i = 0; i < 7; i++) begin
      look(members[i]);
      look(moved);
    end
    read_set(set_index);
    look(members[0]);
    look(members[6]);

    // evictions of moved entries
    set_index = 301;
    members.delete();
    for (int i = 0; i < 7; i++)
      members.push_back(key_in_set(set_index));
    for (int i = 0; i < 4; i++) begin
      look(members[i]);
      change_and_look(members[i], 4 + i, 1);
    end
    look(members[4]);
    change_and_look(members[5], 7, 9);
    look(members[0]);
    look(members[1]);
    read_set(set_index);
    read_status(3, status);

    // two new flows of a set
    set_index = 455;
    members.delete();
    for (int i = 0; i < 6; i++)
      members.push_back(key_in_set(set_index));
    for (int i = 0; i < 3; i++)
      look(members[i]);
    send_packet(members[3]);
    send_packet(members[4]);
    send_packet(members[3]);
    drain();
    read_set(set_index);
    for (int i = 0; i < 5; i++)
      look(members[i]);

    // ages across the counter wrap
    foreach (per_set[s])
      per_set[s] = 0;
    foreach (per_set[s])
      if (s == 77 || s == 301 || s == 455 || s == 614 || s == 900)
        per_set[s] = 4;
    make_flows(others, 600, per_set, 4);
    set_index = 77;
    members.delete();
    for (int i = 0; i < 6; i++)
      members.push_back(key_in_set(set_index));
    fill_installs(others, 254);
    look(members[0]);
    look(members[1]);
    fill_installs(others, 1);
    look(members[2]);
    look(members[3]);
    fill_installs(others, 20);
    read_set(set_index);
    look(members[4]);
    read_set(set_index);
    for (int i = 0; i < 5; i++)
      look(members[i]);

    // entry older than 256 installs
    set_index = 900;
    members.delete();
    for (int i = 0; i < 5; i++)
      members.push_back(key_in_set(set_index));
    begin
      int first_stamp;
      first_stamp = model.install_counter();
      for (int i = 0; i < 4; i++)
        send_packet(members[i]);
      drain();
      fill_installs(others, (first_stamp + 1) % 256);
    end
    read_set(set_index);
    look(members[4]);
    read_set(set_index);
    for (int i = 0; i < 5; i++)
      look(members[i]);
    for (int number = 0; number < 8; number++)
      read_status(number, status);
  endtask

  // ----------------------------------------------------------------------------
  // Test: configuration
  // ----------------------------------------------------------------------------

  task automatic test_config();
    bit [319:0] flows [$];
    bit [319:0] fresh;
    int         per_set [SETS];
    bit [31:0]  status;
    bit [127:0] verdict;
    bit [127:0] operand;
    bit [31:0]  signature;
    bit [63:0]  data;
    int         way;

    start_run();
    set_director(32'h000000FF);
    set_local(1);
    foreach (per_set[s])
      per_set[s] = 0;
    make_flows(flows, 16, per_set, 4);
    warm(flows);
    for (int number = 0; number < 8; number++)
      read_status(number, status);

    // unknown opcodes
    foreach (flows[i])
      send_packet(flows[i]);
    for (int opcode = 9; opcode < 16; opcode++)
      void'(send_config(4'(opcode), random128()));
    void'(send_config(4'd0, 128'h0));
    drain();

    // seeds, then a new flow
    data = random.next64();
    operand = {data, 61'h0, 3'd7};
    configure(OP_SEED, operand, verdict);
    for (int word = 0; word < 7; word++) begin
      data = random.next64();
      void'(send_config(OP_SEED, {data, 61'h0, 3'(word)}));
    end
    fresh = random.key320();
    for (int i = 0; i < 4; i++)
      send_packet(fresh);
    drain();
    foreach (flows[i])
      send_packet(flows[i]);
    drain();

    // cache read and write
    signature = model.signature_of(fresh);
    way = model.way_of(signature);
    configure(OP_CACHE_READ, 128'({signature[9:0], 2'(way)}), verdict);
    configure(OP_CACHE_WRITE, 128'({signature[9:0], 2'(way)}), verdict);
    send_packet(fresh);
    configure(OP_CACHE_READ, 128'({signature[9:0], 2'(way)}), verdict);
    begin
      bit [319:0] planted;
      bit [31:0]  planted_signature;
      planted = random.key320();
      planted_signature = model.signature_of(planted);
      operand = '0;
      operand[11:0] = {planted_signature[9:0], 2'd3};
      operand[119:64] = {1'b1, 1'b1, 1'b1, 5'd6, 8'd9, 8'd77, planted_signature};
      if (model.find_free(planted_signature) >= 0)
        operand[1:0] = 2'(model.find_free(planted_signature));
      void'(send_config(OP_CACHE_WRITE, operand));
      send_packet(planted);
      send_packet(planted);
      drain();
      read_set(int'(planted_signature[9:0]));
    end

    // partner ways kept by a cache write
    begin
      bit [319:0] first;
      bit [319:0] second;
      bit [31:0]  first_signature;
      first = random.key320();
      first_signature = model.signature_of(first);
      second = key_in_set(int'(first_signature[9:0]));
      send_packet(first);
      send_packet(second);
      drain();
      operand = '0;
      operand[11:0] = {first_signature[9:0], 2'(model.way_of(first_signature))};
      operand[119:64] = {1'b1, 1'b0, 1'b1, 5'd4, 8'd33, 8'd200, first_signature};
      void'(send_config(OP_CACHE_WRITE, operand));
      read_set(int'(first_signature[9:0]));
      send_packet(first);
      send_packet(second);
      drain();
    end

    // operand bits that the opcodes ignore
    for (int number = 0; number < 8; number++)
      void'(send_config_noisy(OP_STATUS, 128'(number)));
    for (int i = 0; i < 8; i++) begin
      signature = model.signature_of(flows[i]);
      void'(send_config_noisy(OP_CACHE_READ, 128'({signature[9:0], 2'(i % 4)})));
      void'(send_config_noisy(OP_DIRECTOR, 128'(random.below(SLOT_SPACE))));
    end
    void'(send_config_noisy(OP_LOCAL, 128'(2)));
    foreach (flows[i])
      send_packet(flows[i]);
    drain();

    // canonical order at equal addresses and equal endpoints
    begin
      bit [319:0] key;
      key = random.key320();
      key[287:160] = key[143:16];
      send_packet(key);
      send_packet(key);
      key[159:144] = key[15:0];
      send_packet(key);
      send_packet(key);
      drain();
    end

    // director reads
    read_director(40, 1'b0);
    read_director(20, 1'b1);

    // local card change
    set_local(5);
    foreach (flows[i])
      send_packet(flows[i]);
    drain();
    for (int number = 0; number < 8; number++)
      read_status(number, status);
  endtask

  // ----------------------------------------------------------------------------
  // Test: stale forwarder stubs
  // ----------------------------------------------------------------------------

  task automatic test_stale();
    bit [319:0] flows [$];
    bit [319:0] stubs [$];
    int         per_set [SETS];
    int         cycles;
    bit [31:0]  status;

    start_run();
    set_director(32'h0000001E);
    set_local(1);
    foreach (per_set[s])
      per_set[s] = 0;
    make_flows(flows, 200, per_set, 4);
    warm(flows);
    foreach (flows[i]) begin
      bit [63:0] entry;
      entry = model.entry_of(model.signature_of(flows[i]));
      if (entry[52:48] == 5'd3)
        stubs.push_back(flows[i]);
    end
    void'(far.queue_change(model.signature_of(flows[0]), 5'd3));
    void'(far.queue_change(model.signature_of(flows[1]), 5'd3));
    settle();
    stubs.push_back(flows[0]);
    stubs.push_back(flows[1]);
    $display("stale: %0d flows owned by card 3", stubs.size());

    // card 3 leaves
    configure_quiet(OP_MEMBERSHIP, 128'(32'h00000016));
    foreach (stubs[i])
      send_packet(stubs[i]);
    drain();
    wait_rebuild(cycles);
    foreach (stubs[i])
      send_packet(stubs[i]);
    drain();
    foreach (stubs[i])
      send_packet(stubs[i]);
    drain();
    for (int i = 0; i < 4; i++)
      read_set(set_of(stubs[i]));

    // stale ways with no members
    void'(far.queue_change(model.signature_of(stubs[2]), 5'd3));
    settle();
    configure_quiet(OP_MEMBERSHIP, 128'(32'h0));
    wait_rebuild(cycles);
    for (int i = 0; i < 4; i++)
      send_packet(stubs[i]);
    drain();
    read_set(set_of(stubs[2]));
    set_director(32'h00000016);
    for (int i = 0; i < 4; i++)
      send_packet(stubs[i]);
    drain();
    read_set(set_of(stubs[2]));
    for (int number = 0; number < 8; number++)
      read_status(number, status);
  endtask

  // ----------------------------------------------------------------------------
  // Test: random traffic
  // ----------------------------------------------------------------------------

  task automatic test_random();
    bit [319:0] pool [$];
    bit [319:0] hot [$];
    bit [319:0] seen [$];
    int         per_set [SETS];
    bit [31:0]  members;
    bit [31:0]  status;
    int         cycles;
    bit         running;
    int         phase_cycles;

    start_run();
    members = random.next32() | 32'h00000001;
    set_director(members, random.chance(50));
    set_local(random.below(CARDS));
    foreach (per_set[s])
      per_set[s] = 0;
    for (int i = 0; i < 3; i++) begin
      int set_index;
      set_index = random.below(SETS);
      if (per_set[set_index] == 0) begin
        per_set[set_index] = 8;
        for (int k = 0; k < 7; k++)
          hot.push_back(key_in_set(set_index));
      end
    end
    make_flows(pool, 140, per_set, 4);
    for (int i = 0; i < 20; i++)
      seen.push_back(pool[i]);
    warm(seen);

    running = 1'b1;
    fork
      // descriptors
      begin
        for (int phase = 0; phase < 24; phase++) begin
          offer_percent = random.range(40, 100);
          if (random.chance(20))
            ready_percent = random.range(5, 30);
          else
            ready_percent = random.range(60, 100);
          phase_cycles = random.range(200, 800);
          for (int i = 0; i < phase_cycles; i++) begin
            if (desc_queue.size() < 6) begin
              int choice;
              choice = random.below(100);
              if (choice < 8)
                send_packet(hot[random.below(hot.size())]);
              else if (choice < 14 && seen.size() < pool.size()) begin
                seen.push_back(pool[seen.size()]);
                send_packet(seen[seen.size() - 1]);
              end
              else if (choice < 15) begin
                int number;
                number = random.below(8);
                void'(send_config_noisy(OP_STATUS, 128'(number)));
              end
              else if (choice < 16) begin
                bit [127:0] operand;
                operand = 128'(random.below(SLOT_SPACE));
                operand[16] = random.chance(30);
                if (model.rebuild_pending())
                  operand[16] = 1'b0;
                void'(send_config_noisy(OP_DIRECTOR, operand));
              end
              else
                send_packet(seen[random.below(seen.size())]);
            end
            @(tick);
          end
          ready_percent = 100;

          // quiet configuration
          if (phase == 8 || phase == 16) begin
            drain();
            wait_rebuild(cycles);
            if (phase == 8) begin
              bit [31:0] added;
              added = random.next32() & random.next32();
              for (int c = 0; c < CARDS; c++)
                if (random.chance(20))
                  void'(send_config(OP_CARD, card_random(c)));
              members = (members ^ added) | (32'h1 << random.below(CARDS));
              void'(send_config(OP_MEMBERSHIP, 128'(members)));
            end
            else begin
              far.change_enable = 1'b0;
              settle();
              set_local(random.below(CARDS));
              for (int i = 0; i < 6; i++) begin
                bit [319:0] key;
                bit [31:0]  signature;
                key = seen[random.below(seen.size())];
                signature = model.signature_of(key);
                void'(send_config(OP_CACHE_READ, 128'({signature[9:0], 2'(random.below(4))})));
              end
              far.change_enable = 1'b1;
            end
          end
        end
        running = 1'b0;
      end

      // owner changes and unknown messages
      while (running) begin
        bit [319:0] key;
        bit [31:0]  signature;
        int         epoch;
        int         owner;
        key = seen[random.below(seen.size())];
        signature = model.signature_of(key);
        epoch = -1;
        if (random.chance(10) && model.way_of(signature) >= 0 && far.flow_epoch.exists(signature))
          epoch = int'(far.flow_epoch[signature]) - random.range(0, 3);
        if (random.chance(80))
          owner = random.below(CARDS);
        else
          owner = random.range(0, 3);
        if (model.way_of(signature) >= 0)
          void'(far.queue_change(signature, 5'(owner), epoch));
        if (random.chance(5))
          far.queue_unknown();
        far.gap_high = random.range(0, 6);
        wait_cycles(random.range(8, 60));
      end
    join
    offer_percent = 100;
    ready_percent = 100;
    settle();
    wait_rebuild(cycles);
    foreach (seen[i])
      send_packet(seen[i]);
    drain();
    for (int number = 0; number < 8; number++)
      read_status(number, status);
    $display("random: %0d descriptors, %0d owner changes, %0d unknown messages, %0d swaps",
             bench_accepted, far.changes_sent, far.unknown_sent, model.swaps_seen());
  endtask

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    begin
      bit [63:0] mixed;
      mixed = 64'(seed) * 64'h9E3779B97F4A7C15;
      for (int i = 0; i < test_name.len(); i++)
        mixed = (mixed ^ 64'(test_name.getc(i))) * 64'h100000001B3;
      random = new(mixed);
    end
    model = new();
    hooks = new(model, 64'(seed) ^ 64'hB5AD4ECEDA1CE2A9);
    far = new(hooks);
    far.verbose = verbose;
    check_hash_example();

    case (test_name)
      "workload":    begin cycle_limit = 60000;  test_workload();    end
      "rebuild":     begin cycle_limit = 120000; test_rebuild();     end
      "core_reset":  begin cycle_limit = 60000;  test_core_reset();  end
      "link_reset":  begin cycle_limit = 60000;  test_link_reset();  end
      "one_bank":    begin cycle_limit = 60000;  test_one_bank();    end
      "no_director": begin cycle_limit = 60000;  test_no_director(); end
      "changes":     begin cycle_limit = 60000;  test_changes();     end
      "moved":       begin cycle_limit = 60000;  test_moved();       end
      "config":      begin cycle_limit = 60000;  test_config();      end
      "stale":       begin cycle_limit = 60000;  test_stale();       end
      "random":      begin cycle_limit = 80000;  test_random();      end
      default:       bench_fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    settle();
    if (far.resync_expected > 0)
      bench_fail("a core reset ended without its resync message");
    $display("%s: %0d cycles, %0d descriptors, %0d verdicts, longest latency %0d", test_name,
             bench_cycle, bench_accepted, verdicts_total, latency_max);
    $display("FIGURE cycles %0d", bench_cycle);
    if (bench_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", bench_errors);
    $finish;
  end

endmodule
