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
  int   clk_period_ps = 909;
  int   clk_low_ps    = 455;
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
    clk_period_ps = period_ps;
    clk_low_ps = period_ps - period_ps / 2;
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

  typedef struct {
    longint     accepted;
    longint     seen;
    bit [127:0] data;
  } outcome_t;

  typedef struct {
    bit [31:0] signature;
    int        owner;
    int        epoch;
  } timed_change_t;

  typedef struct {
    bit [319:0] key;
    int         offset;
  } timed_packet_t;

  typedef struct {
    bit [319:0] key;
    bit [31:0]  signature;
    int         old_owner;
    int         new_owner;
    int         epoch;
  } moved_flow_t;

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
  int           ready_period = 0;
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

  // directed cases
  outcome_t     outcomes [bit [31:0]];
  bit           idle_watch = 1'b0;
  longint       idle_verdicts [$];
  longint       clear_end = 0;
  bit           claimed [int];
  bit [319:0]   fill_flows [$];
  int           fill_next = 0;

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
    else
      outcomes[head.meta[31:0]] = '{head.accepted, head_first, data};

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
        clear_end = bench_cycle;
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

  // With a period set, verdict_ready is high in one cycle of each period
  function automatic bit ready_now();
    if (ready_period > 0)
      return bench_cycle % ready_period == 0;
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
    if (idle_watch && !valid)
      idle_verdicts.push_back(bench_cycle);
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
  // Directed case helpers
  // ----------------------------------------------------------------------------

  // Simulation time in ps. The time goes through a variable, because one simulator scales
  // $realtime to whole units inside an expression.
  function automatic longint now_ps();
    realtime moment;
    moment = $realtime;
    return longint'(moment * 1000.0);
  endfunction

  function automatic bit [31:0] send_recorded(bit [319:0] key);
    bit [31:0] sequence_number;
    sequence_number = next_sequence;
    send_packet(key);
    return sequence_number;
  endfunction

  task automatic outcome_of(bit [31:0] sequence_number, output outcome_t outcome);
    int waited;
    waited = 0;
    while (!outcomes.exists(sequence_number)) begin
      @(tick);
      waited++;
      if (waited > 20000) begin
        bench_fail($sformatf("no verdict for the packet of sequence number %0d", sequence_number));
        outcome = '{0, 0, '0};
        return;
      end
    end
    outcome = outcomes[sequence_number];
  endtask

  // New flow in a set that holds nothing and that no other case uses
  function automatic bit [319:0] fresh_key();
    bit [319:0] key;
    set_t       ways;
    int         set_index;
    forever begin
      key = random.key320();
      set_index = set_of(key);
      ways = model.cache_set(set_index);
      if (!claimed.exists(set_index) && !ways[0][55] && !ways[1][55] && !ways[2][55] && !ways[3][55])
        break;
    end
    claimed[set_index] = 1'b1;
    return key;
  endfunction

  // Next card of the active membership after card
  function automatic int other_card(int card);
    bit [31:0] members;
    members = model.active_members();
    for (int step = 1; step <= CARDS; step++)
      if (members[(card + step + CARDS) % CARDS])
        return (card + step + CARDS) % CARDS;
    return 0;
  endfunction

  function automatic bit shows(bit [127:0] verdict, bit hit, int owner, int epoch);
    return verdict[63:61] <= KIND_REDIRECT && verdict[60] == hit && int'(verdict[52:48]) == owner
           && int'(verdict[47:40]) == epoch;
  endfunction

  // Flow moved from its director card to the next member
  function automatic moved_flow_t moved_flow(bit [319:0] key);
    moved_flow_t flow;
    flow.key = key;
    flow.signature = model.signature_of(key);
    flow.old_owner = model.director_card(flow.signature);
    flow.new_owner = other_card(flow.old_owner);
    flow.epoch = random.range(1, 127);
    return flow;
  endfunction

  task automatic look_moved(string label, moved_flow_t flow);
    bit [31:0] number;
    outcome_t  seen;
    number = send_recorded(flow.key);
    drain();
    outcome_of(number, seen);
    if (!shows(seen.data, 1'b1, flow.new_owner, flow.epoch))
      bench_fail($sformatf("%s: packet after the acknowledgement shows %s, expected a hit on owner %0d epoch %0d",
                           label, describe(seen.data), flow.new_owner, flow.epoch));
  endtask

  // Age is not checked when negative
  task automatic expect_entry(string label, bit [31:0] signature, int way, int owner, int epoch,
                              bit moved, int age = -1);
    bit [127:0] verdict;
    configure(OP_CACHE_READ, 128'({signature[9:0], 2'(way)}), verdict);
    if (!verdict[55] || verdict[31:0] != signature || verdict[53] != moved
        || int'(verdict[52:48]) != owner || int'(verdict[47:40]) != epoch
        || (age >= 0 && int'(verdict[39:32]) != age))
      bench_fail($sformatf("%s: way %0d of set %0d holds %h, expected signature %h owner %0d epoch %0d moved %0d age %0d",
                           label, way, signature[9:0], verdict[55:0], signature, owner, epoch, moved, age));
  endtask

  task automatic expect_applied(string label, int logical, bit applied);
    if (!far.logical[logical].acked || far.logical[logical].applied != applied)
      bench_fail($sformatf("%s: change to signature %h epoch %0d acknowledged %0d with applied %0d, expected applied %0d",
                           label, far.logical[logical].signature, far.logical[logical].epoch,
                           far.logical[logical].acked, far.logical[logical].applied, applied));
  endtask

  // The changes are queued so that the first reaches bp_rx at least 100 ps from a clk edge. The
  // reference is the first clk edge after that transfer, given as the bench cycle at which a
  // descriptor that the edge accepts is recorded. Each packet is accepted offset cycles after
  // the reference if desc_ready allows, and the offsets must rise.
  task automatic timed_send(timed_change_t changes [$], timed_packet_t packets [$],
                            output int logicals [$], output bit [31:0] numbers [$],
                            output longint reference);
    longint start_ps;
    longint bp_ps;
    longint transfer_ps;
    longint phase_ps;
    longint reference_ps;
    int     lead;
    int     earliest;
    logicals.delete();
    numbers.delete();
    bp_ps = longint'(bp_period_ns * 1000.0);
    earliest = 0;
    foreach (packets[i])
      if (packets[i].offset < earliest)
        earliest = packets[i].offset;

    // queueing edge
    @(bp_tick);
    start_ps = now_ps();
    lead = 0;
    do begin
      lead++;
      transfer_ps = start_ps + (lead + 1) * bp_ps + bp_ps / 2;
      phase_ps = (transfer_ps - clk_low_ps) % clk_period_ps;
      reference_ps = transfer_ps - phase_ps + clk_period_ps;
    end while (phase_ps < 100 || phase_ps > clk_period_ps - 100
               || reference_ps + (earliest - 1) * clk_period_ps - clk_low_ps < start_ps + clk_period_ps);

    fork
      begin
        repeat (lead) @(bp_tick);
        if (far.send_queue.size() > 0 || far.rx_credits == 0 || far.gap_count > 0 || !far.send_enable)
          bench_fail("stimulus: a timed change waits behind the link");
        foreach (changes[i])
          logicals.push_back(far.queue_change(changes[i].signature, 5'(changes[i].owner),
                                              changes[i].epoch));
      end
      begin
        foreach (packets[i]) begin
          longint push_ps;
          push_ps = reference_ps + (packets[i].offset - 1) * clk_period_ps - clk_low_ps;
          while (now_ps() < push_ps)
            @(tick);
          if (now_ps() != push_ps)
            bench_fail("stimulus: a timed packet missed its cycle");
          reference = bench_cycle + 1 - packets[i].offset;
          numbers.push_back(send_recorded(packets[i].key));
        end
        if (packets.size() == 0) begin
          while (now_ps() < reference_ps - clk_low_ps)
            @(tick);
          reference = bench_cycle;
        end
      end
    join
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

    // model test cases
    reset_with_link_idle();
    $display("TC-11 done");
    reset_with_receiver_full(flows);
    $display("TC-12 done");
    change_in_reset("TC-14", 100);
    $display("TC-14 done");
    change_in_reset("TC-15", -1);
    $display("TC-15 done");

    // first change after a core reset, and its entry reused
    core_reset(12);
    wait_clear();
    settle();
    set_director(32'h000000FF);
    held_behind_first_change("first change after a core reset");
    for (int i = 0; i < 15; i++)
      void'(far.queue_change(model.signature_of(fresh_key()), 5'(other_card(i)), 1));
    settle();
    held_behind_first_change("first tracker entry reused");

    // victims after a core reset
    core_reset(12);
    wait_clear();
    settle();
    set_director(32'h000000FF);
    victims_after_reset("victim choice after a core reset");
    planted_victims("victim choice over planted ages");
    packets_back_to_back("back-to-back installs");
    change_between_packets("change between two installs");
    change_onto_unmoved("TC-10");
    $display("TC-10 done");

    begin
      bit [319:0] blockers [$];
      bit [319:0] last_key;
      moved_flow_t flow;
      for (int i = 0; i < 24; i++)
        blockers.push_back(fresh_key());
      resent_older_change("TC-9", 244, 259, blockers, last_key);
      set_director(32'h000000FF);
      flow = '{last_key, model.signature_of(last_key), 0, 5, 2};
      look_moved("TC-9", flow);
      $display("TC-9 done");
    end
    $display("core_reset: %0d descriptors lost with the resets", lost_descriptors);
  endtask

  // ----------------------------------------------------------------------------
  // Model test cases: core reset
  // ----------------------------------------------------------------------------

  // Core reset with the link idle, the unit holding all 8 transmit credits and the far end all 8
  // receive credits
  task automatic reset_with_link_idle();
    int         pulses;
    int         resyncs;
    int         logical;
    bit [319:0] key;
    settle();
    wait_bp(20);
    if (far.unit_allowance != RECEIVER_DEPTH || far.rx_credits != RECEIVER_DEPTH)
      bench_fail($sformatf("stimulus: the link is not idle, the unit holds %0d credits and the far end %0d",
                           far.unit_allowance, far.rx_credits));
    pulses = far.credit_pulses;
    resyncs = far.resyncs_received;
    core_reset(12);
    wait_clear();

    // far end kept quiet while the credit pulses are counted
    core_hold_count = 0;
    wait_cycles(60);
    if (far.credit_pulses != pulses)
      bench_fail($sformatf("TC-12: %0d credit pulses after a core reset with the receiver empty",
                           far.credit_pulses - pulses));
    far.send_enable = 1'b1;
    settle();
    if (far.resyncs_received != resyncs + 1)
      bench_fail("TC-11: no resync after a core reset with all transmit credits held");
    key = fresh_key();
    logical = far.queue_change(model.signature_of(key), 5'd3, 9);
    settle();
    expect_applied("TC-11", logical, 1'b1);
  endtask

  // Core reset with the receiver full and the far end holding no credit
  task automatic reset_with_receiver_full(bit [319:0] flows [$]);
    int pulses;
    settle();
    far.withhold = 1'b1;
    fill_receiver(flows, 0, 7);
    far.send_enable = 1'b0;
    wait_bp(20);
    if (far.rx_credits != 0)
      bench_fail($sformatf("stimulus: the far end still holds %0d credits with the receiver full",
                           far.rx_credits));
    pulses = far.credit_pulses;
    core_reset(12);
    wait_clear();
    core_hold_count = 0;
    wait_cycles(60);
    far.withhold = 1'b0;
    if (far.credit_pulses - pulses != RECEIVER_DEPTH)
      bench_fail($sformatf("TC-12: %0d credit pulses after a core reset with the receiver full, %0d expected",
                           far.credit_pulses - pulses, RECEIVER_DEPTH));
    far.send_enable = 1'b1;
    settle();
  endtask

  // Change discarded in a core reset, sent delay cycles into the clear, or while rst_n is low for a
  // negative delay
  task automatic change_in_reset(string label, int delay);
    bit [319:0] key;
    bit [31:0]  signature;
    int         logical;
    int         resyncs;
    settle();
    key = fresh_key();
    signature = model.signature_of(key);
    resyncs = far.resyncs_received;
    core_request = REQUEST_ASSERT;
    @(tick);
    if (delay < 0) begin
      wait_cycles(2);
      logical = far.queue_change(signature, 5'd4, 17);
      wait_cycles(10);
    end
    else
      wait_cycles(12);
    core_request = REQUEST_RELEASE;
    @(tick);
    if (delay >= 0) begin
      wait_cycles(delay);
      logical = far.queue_change(signature, 5'd4, 17);
      far.send_enable = 1'b1;
    end
    wait_clear();
    settle();
    if (far.resyncs_received != resyncs + 1)
      bench_fail($sformatf("%s: %0d resync messages after one core reset", label,
                           far.resyncs_received - resyncs));
    else if (far.resync_at <= clear_end)
      bench_fail($sformatf("%s: resync at cycle %0d, desc_ready rose at cycle %0d", label, far.resync_at,
                           clear_end));
    expect_applied(label, logical, 1'b1);
    foreach (far.acks[i])
      if (far.acks[i].tag == far.logical[logical].first_tag)
        bench_fail($sformatf("%s: the copy sent during the reset was acknowledged", label));
    expect_cached(label, signature, 4, 17, 1'b1);
  endtask

  // First change after a reset, with packets of its flow behind a full verdict queue. A change is
  // taken within the 200 cycles that bound its acknowledgement, so packets offered 250 cycles
  // after its transfer must wait for it.
  task automatic held_behind_first_change(string label);
    moved_flow_t flow;
    int          logical;
    bit [31:0]   numbers [$];
    flow = moved_flow(fresh_key());
    ready_percent = 0;
    for (int i = 0; i < 8; i++)
      send_packet(fresh_key());
    for (int i = 0; i < 3; i++)
      send_packet(flow.key);
    wait_cycles(40);
    logical = far.queue_change(flow.signature, 5'(flow.new_owner), flow.epoch);
    wait_cycles(250);
    for (int i = 0; i < 6; i++)
      numbers.push_back(send_recorded(flow.key));
    wait_cycles(10);
    ready_percent = 100;
    settle();
    foreach (numbers[i]) begin
      outcome_t seen;
      outcome_of(numbers[i], seen);
      if (!shows(seen.data, 1'b1, flow.new_owner, flow.epoch))
        bench_fail($sformatf("%s: packet offered after the change was taken shows %s, expected owner %0d epoch %0d",
                             label, describe(seen.data), flow.new_owner, flow.epoch));
    end
    expect_applied(label, logical, 1'b1);
  endtask

  // Flows of one new set, the first in the set of a fresh key
  function automatic void flows_in_set(ref bit [319:0] keys [$], input int count);
    keys.delete();
    keys.push_back(fresh_key());
    for (int i = 1; i < count; i++)
      keys.push_back(key_in_set(set_of(keys[0])));
  endfunction

  task automatic expect_installed(string label, bit [319:0] key, int way, int age);
    bit [31:0] signature;
    signature = model.signature_of(key);
    expect_entry(label, signature, way, model.director_card(signature), 0, 1'b0, (age % 256 + 256) % 256);
  endtask

  // One install into each of 170 sets whose four ways are planted by cache writes, unmoved for
  // the first 85 and moved for the others. The oldest way sits at an age distance of 255, and the
  // other three take the distances from 0 to 254 in turn.
  task automatic planted_victims(string label);
    for (int test = 0; test < 170; test++) begin
      bit [319:0] key;
      bit [31:0]  signature;
      int         set_index;
      int         oldest;
      int         counter;
      int         distance;
      key = fresh_key();
      signature = model.signature_of(key);
      set_index = set_of(key);
      oldest = test % 4;
      counter = model.install_counter();
      distance = 3 * (test % 85);
      for (int way = 0; way < 4; way++) begin
        bit [127:0] operand;
        bit [31:0]  planted;
        int         age;
        do begin
          planted = random.next32();
          planted[9:0] = 10'(set_index);
        end while (planted == signature);
        if (way == oldest)
          age = counter + 1;
        else begin
          age = counter - distance;
          distance++;
        end
        operand = '0;
        operand[11:0] = {10'(set_index), 2'(way)};
        operand[119:64] = {1'b1, 1'b1, test >= 85, 5'(other_card(way)), 8'(test), 8'(age), planted};
        void'(send_config(OP_CACHE_WRITE, operand));
      end
      look(key);
      expect_installed(label, key, oldest, counter);
    end
  endtask

  // Victim choice right after a core reset and across the wrap of the install counter
  task automatic victims_after_reset(string label);
    bit [319:0] keys [$];
    int         base;
    int         logical;

    // five flows of one set, the fifth replaces way 0
    flows_in_set(keys, 5);
    base = model.install_counter();
    foreach (keys[i])
      look(keys[i]);
    expect_installed(label, keys[4], 0, base + 4);
    for (int way = 1; way < 4; way++)
      expect_installed(label, keys[way], way, base + way);

    // eight flows of one set, the replacements rotate through the ways
    flows_in_set(keys, 8);
    base = model.install_counter();
    foreach (keys[i])
      look(keys[i]);
    for (int way = 0; way < 4; way++)
      expect_installed(label, keys[4 + way], way, base + 4 + way);

    // the oldest unmoved way goes before a moved way 0
    flows_in_set(keys, 5);
    base = model.install_counter();
    for (int i = 0; i < 4; i++)
      look(keys[i]);
    logical = far.queue_change(model.signature_of(keys[0]), 5'd6, 40);
    settle();
    expect_applied(label, logical, 1'b1);
    look(keys[4]);
    expect_entry(label, model.signature_of(keys[0]), 0, 6, 40, 1'b1, base);
    expect_installed(label, keys[4], 1, base + 4);

    // way 3 at an age distance of 255 goes before the ways installed ahead of it
    flows_in_set(keys, 5);
    for (int i = 0; i < 4; i++)
      look(keys[i]);
    base = (model.install_counter() + 252) % 256;
    for (int i = 0; i < 254; i++)
      send_packet(fresh_key());
    drain();
    if (model.install_counter() != (base + 258) % 256)
      bench_fail("stimulus: the fill installs missed the install counter's target");
    look(keys[4]);
    expect_installed(label, keys[4], 3, base + 258);
    for (int way = 0; way < 3; way++)
      expect_installed(label, keys[way], way, base + way);
  endtask

  // ----------------------------------------------------------------------------
  // Installs in consecutive cycles
  // ----------------------------------------------------------------------------

  // Five flows of one set miss in turn, so each packet installs and the counter steps by one
  task automatic advance_counter(int target);
    int steps;
    if (fill_flows.size() == 0)
      flows_in_set(fill_flows, 5);
    steps = (target - model.install_counter() + 256) % 256;
    for (int i = 0; i < steps; i++) begin
      send_packet(fill_flows[fill_next]);
      fill_next = (fill_next + 1) % 5;
    end
    drain();
    if (model.install_counter() != target % 256)
      bench_fail($sformatf("stimulus: the install counter is %0d, not %0d", model.install_counter(),
                           target % 256));
  endtask

  function automatic bit [31:0] signature_in_set(int set_index, ref bit [31:0] used [$]);
    bit [31:0] signature;
    bit        taken;
    do begin
      signature = random.next32();
      signature[9:0] = 10'(set_index);
      taken = 1'b0;
      foreach (used[i])
        if (used[i] == signature)
          taken = 1'b1;
    end while (taken);
    used.push_back(signature);
    return signature;
  endfunction

  function automatic bit [63:0] missed_entry(bit [31:0] signature, int age);
    int owner;
    owner = model.director_card(signature);
    return make_entry(5'(owner) != model.local_card(), 1'b0, 5'(owner), 8'd0, 8'(age), signature);
  endfunction

  function automatic bit [63:0] changed_entry(bit [31:0] signature, int owner, int epoch, int age);
    return make_entry(5'(owner) != model.local_card(), 1'b1, 5'(owner), 8'(epoch), 8'(age), signature);
  endfunction

  // Unmoved ways planted around the counter of one install. The way at position newest takes that
  // counter as its age, so the install sees it at distance 0 and an install one earlier at 255.
  // The other ways take spread distances, and one of them 255 with oldest set. The way at
  // position empty stays invalid, and the way at position twin takes the counter as its age too.
  function automatic set_t planted_set(int set_index, int counter, int newest, int empty, int twin,
                                       int trial, bit oldest, ref bit [31:0] used [$]);
    int   distances [3];
    int   ages [WAYS];
    int   rank;
    set_t ways;
    distances[0] = 3 + trial * 5 % 30;
    distances[1] = 70 + trial * 11 % 50;
    distances[2] = oldest ? 255 : 150 + trial * 17 % 90;
    rank = 0;
    for (int step = 0; step < WAYS; step++) begin
      int way;
      way = (newest + step) % WAYS;
      if (step == 0 || way == twin)
        ages[way] = counter;
      else if (way != empty) begin
        ages[way] = counter - distances[(rank + trial) % 3];
        rank++;
      end
    end
    ways = '0;
    for (int way = 0; way < WAYS; way++)
      if (way != empty) begin
        bit [31:0] signature;
        int        owner;
        signature = signature_in_set(set_index, used);
        owner = random.below(CARDS);
        ways[way] = make_entry(1'b1, 1'b0, 5'(other_card(owner)), 8'd0,
                               8'((ages[way] % 256 + 256) % 256), signature);
      end
    return ways;
  endfunction

  task automatic plant(int set_index, set_t ways);
    for (int way = 0; way < WAYS; way++) begin
      bit [127:0] operand;
      operand = '0;
      operand[11:0] = {10'(set_index), 2'(way)};
      operand[119:64] = ways[way][55:0];
      void'(send_config(OP_CACHE_WRITE, operand));
    end
    drain();
  endtask

  // Victim of an install, checked to differ from the victim of a counter one install behind
  function automatic int install_into(ref set_t ways, input bit [63:0] entry, input int counter,
                                      input bit second, input string label);
    int victim;
    victim = choose_victim(ways, 8'(counter));
    if (second && choose_victim(ways, 8'(counter - 1)) == victim)
      bench_fail($sformatf("stimulus: %s: the planted ages do not tell the counter from the one before",
                           label));
    ways[victim] = entry;
    return victim;
  endfunction

  task automatic expect_set(string label, int set_index, set_t ways);
    bit [127:0] verdict;
    for (int way = 0; way < WAYS; way++) begin
      configure(OP_CACHE_READ, 128'({10'(set_index), 2'(way)}), verdict);
      if (ways[way][55] ? verdict[55:0] != ways[way][55:0] : verdict[55])
        bench_fail($sformatf("%s: way %0d of set %0d holds %h, expected %h", label, way, set_index,
                             verdict[55:0], ways[way][55:0]));
    end
  endtask

  // Two new flows offered in consecutive cycles, the second into a planted set. The first goes
  // to an empty set, to the invalid way of the second's set, or to the lower of two ways of that
  // set that share the newest age. The counter steps through the wrap.
  task automatic packets_back_to_back(string label);
    int targets [$];
    targets = '{60, 127, 190, 249, 252, 255, 1, 4, 7, 10, 13, 16};
    foreach (targets[trial]) begin
      bit [319:0] first;
      bit [319:0] second;
      bit [31:0]  first_signature;
      bit [31:0]  second_signature;
      bit [31:0]  used [$];
      bit [31:0]  first_number;
      bit [31:0]  second_number;
      outcome_t   first_seen;
      outcome_t   second_seen;
      set_t       empty_set;
      set_t       ways;
      set_t       planted;
      int         kind;
      int         newest;
      int         counter;
      int         first_way;
      int         second_way;
      int         stale_way;
      kind = trial % 3;
      newest = trial % 4;
      advance_counter(targets[trial]);
      counter = model.install_counter();

      first = fresh_key();
      second = kind == 0 ? fresh_key() : key_in_set(set_of(first));
      first_signature = model.signature_of(first);
      second_signature = model.signature_of(second);
      used.push_back(first_signature);
      used.push_back(second_signature);
      case (kind)
        0: planted = planted_set(set_of(second), counter + 1, newest, -1, -1, trial, trial % 2, used);
        1: planted = planted_set(set_of(second), counter + 1, newest, (newest + 2) % 4, -1, trial, trial % 2,
                                 used);
        default: planted = planted_set(set_of(second), counter + 1, newest, -1, (newest + 3) % 4, trial,
                                       trial % 2, used);
      endcase

      // expected ways
      empty_set = '0;
      ways = planted;
      if (kind == 0)
        first_way = install_into(empty_set, missed_entry(first_signature, counter), counter, 1'b0, label);
      else
        first_way = install_into(ways, missed_entry(first_signature, counter), counter, 1'b0, label);
      stale_way = choose_victim(ways, 8'(counter));
      second_way = install_into(ways, missed_entry(second_signature, counter + 1), counter + 1, 1'b1,
                                label);

      plant(set_of(second), planted);
      wait_cycles(4);
      first_number = send_recorded(first);
      second_number = send_recorded(second);
      drain();
      outcome_of(first_number, first_seen);
      outcome_of(second_number, second_seen);
      if (second_seen.accepted != first_seen.accepted + 1 || first_seen.seen - first_seen.accepted != 7
          || second_seen.seen - second_seen.accepted != 7)
        bench_fail($sformatf("%s: packets accepted at cycles %0d and %0d with latencies %0d and %0d did not issue in consecutive cycles",
                             label, first_seen.accepted, second_seen.accepted,
                             first_seen.seen - first_seen.accepted, second_seen.seen - second_seen.accepted));
      if (kind == 0)
        expect_set(label, set_of(first), empty_set);
      expect_set($sformatf("%s at counter %0d, second install due in way %0d (way %0d by the earlier counter)",
                           label, counter, second_way, stale_way), set_of(second), ways);
    end
  endtask

  // Hits at every offset of the stream, except that flows first and second take the offsets
  // first_offset and first_offset + 1. The gap is the single cycle of the stream without a
  // verdict, or -1, and the cycles in gap and seen count from the reference.
  localparam int STREAM_FIRST = -20;
  localparam int STREAM_LAST  = 36;

  task automatic stream_with_change(bit [319:0] hits [$], timed_change_t change, int first_offset,
                                    bit [319:0] first, bit [319:0] second, output int logical,
                                    output longint gap, output outcome_t seen [$]);
    timed_change_t changes [$];
    timed_packet_t packets [$];
    int            logicals [$];
    bit [31:0]     numbers [$];
    longint        reference;
    int            gaps;
    changes.push_back(change);
    for (int offset = STREAM_FIRST; offset <= STREAM_LAST; offset++)
      if (offset == first_offset)
        packets.push_back('{first, offset});
      else if (offset == first_offset + 1)
        packets.push_back('{second, offset});
      else
        packets.push_back('{hits[(offset - STREAM_FIRST) % hits.size()], offset});
    idle_verdicts.delete();
    idle_watch = 1'b1;
    timed_send(changes, packets, logicals, numbers, reference);
    settle();
    idle_watch = 1'b0;
    logical = logicals[0];

    seen.delete();
    foreach (numbers[i]) begin
      outcome_t outcome;
      outcome_of(numbers[i], outcome);
      outcome.accepted -= reference;
      outcome.seen -= reference;
      seen.push_back(outcome);
    end
    gap = -1;
    gaps = 0;
    foreach (idle_verdicts[i])
      if (idle_verdicts[i] - reference > seen[0].seen
          && idle_verdicts[i] - reference < seen[seen.size() - 1].seen) begin
        gap = idle_verdicts[i] - reference;
        gaps++;
      end
    if (gaps != 1)
      gap = -1;
  endtask

  // Hits in every cycle keep a change of a new flow waiting until it takes the issue slot after
  // 16 cycles, which leaves one cycle without a verdict. A probe finds the packets on either side
  // of that cycle, and the trials make them new flows, so that a packet, the change and a packet
  // install in consecutive cycles. The change goes to a set of its own, to the first packet's set
  // or to the second packet's.
  task automatic change_between_packets(string label);
    bit [319:0]    hits [$];
    int            targets [$];
    int            first_offset;
    int            logical;
    longint        gap;
    outcome_t      seen [$];
    timed_change_t change;
    for (int i = 0; i < 6; i++)
      hits.push_back(fresh_key());
    warm(hits);

    // probe
    change = '{model.signature_of(fresh_key()), other_card(0), 1};
    stream_with_change(hits, change, STREAM_FIRST - 2, hits[0], hits[0], logical, gap, seen);
    first_offset = STREAM_FIRST - 2;
    foreach (seen[i])
      if (seen[i].seen == gap - 1 && i + 1 < seen.size() && seen[i + 1].seen == gap + 1)
        first_offset = int'(seen[i].accepted);
    if (gap < 0 || first_offset < STREAM_FIRST)
      bench_fail($sformatf("stimulus: %s: no single cycle without a verdict in the stream", label));
    else
      $display("%s: the change takes the issue slot between the packets at offsets %0d and %0d", label,
               first_offset, first_offset + 1);

    targets = '{60, 150, 237, 240, 243, 246, 249, 252, 255, 2, 5, 8};
    foreach (targets[trial]) begin
      bit [319:0] first;
      bit [319:0] second;
      bit [31:0]  first_signature;
      bit [31:0]  second_signature;
      bit [31:0]  used [$];
      set_t       planted [int];
      set_t       expected [int];
      set_t       ways;
      int         kind;
      int         newest;
      int         counter;
      int         change_set;
      int         victims [3];
      kind = trial % 3;
      newest = trial % 4;
      advance_counter(targets[trial]);
      counter = model.install_counter();

      first = fresh_key();
      second = fresh_key();
      first_signature = model.signature_of(first);
      second_signature = model.signature_of(second);
      used.push_back(first_signature);
      used.push_back(second_signature);
      case (kind)
        0:       change_set = set_of(fresh_key());
        1:       change_set = set_of(first);
        default: change_set = set_of(second);
      endcase
      change = '{signature_in_set(change_set, used), other_card(trial), 1 + trial};

      // planted sets
      case (kind)
        0: planted[change_set] = planted_set(change_set, counter + 1, newest, -1, -1, trial, trial % 2,
                                             used);
        1: planted[change_set] = planted_set(change_set, counter + 1, newest, (newest + 2) % 4, -1, trial,
                                             trial % 2, used);
        default: ;
      endcase
      if (kind == 2)
        planted[set_of(second)] = planted_set(set_of(second), counter + 2, newest, (newest + 2) % 4, -1,
                                              trial, trial % 2, used);
      else
        planted[set_of(second)] = planted_set(set_of(second), counter + 2, (newest + 1) % 4, -1, -1,
                                              trial + 1, (trial + 1) % 2, used);

      // expected ways
      expected = planted;
      if (!expected.exists(set_of(first)))
        expected[set_of(first)] = '0;
      if (!expected.exists(change_set))
        expected[change_set] = '0;
      ways = expected[set_of(first)];
      victims[0] = install_into(ways, missed_entry(first_signature, counter), counter, 1'b0, label);
      expected[set_of(first)] = ways;
      ways = expected[change_set];
      victims[1] = install_into(ways, changed_entry(change.signature, change.owner, change.epoch,
                                                    counter + 1), counter + 1, kind != 2, label);
      expected[change_set] = ways;
      ways = expected[set_of(second)];
      victims[2] = install_into(ways, missed_entry(second_signature, counter + 2), counter + 2, 1'b1, label);
      expected[set_of(second)] = ways;

      foreach (planted[index])
        plant(index, planted[index]);
      model.install_order_free = 1'b1;
      stream_with_change(hits, change, first_offset, first, second, logical, gap, seen);
      model.install_order_free = 1'b0;
      if (gap < 0 || seen[first_offset - STREAM_FIRST].seen != gap - 1
          || seen[first_offset - STREAM_FIRST + 1].seen != gap + 1)
        bench_fail($sformatf("%s: the change did not issue between the two new flows (gap %0d, their verdicts %0d and %0d)",
                             label, gap, seen[first_offset - STREAM_FIRST].seen,
                             seen[first_offset - STREAM_FIRST + 1].seen));
      expect_applied(label, logical, 1'b1);
      foreach (expected[index])
        expect_set($sformatf("%s at counter %0d, installs due in ways %0d, %0d and %0d", label, counter,
                             victims[0], victims[1], victims[2]), index, expected[index]);
    end
  endtask

  // Change with epoch 200 onto an unmoved entry
  task automatic change_onto_unmoved(string label);
    moved_flow_t flow;
    int          logical;
    bit [31:0]   number;
    outcome_t    seen;
    flow = moved_flow(fresh_key());
    flow.epoch = 200;
    number = send_recorded(flow.key);
    drain();
    outcome_of(number, seen);
    if (!shows(seen.data, 1'b0, flow.old_owner, 0))
      bench_fail($sformatf("%s: first packet shows %s", label, describe(seen.data)));
    expect_cached(label, flow.signature, flow.old_owner, 0, 1'b0);
    logical = far.queue_change(flow.signature, 5'(flow.new_owner), flow.epoch);
    settle();
    expect_applied(label, logical, 1'b1);
    look_moved(label, flow);
  endtask

  // Two changes of a flow around a core reset, the second sent first to last cycles after the
  // release. The first is kept unready by the stopped verdict link, so that the reset loses it.
  task automatic resent_older_change(string label, int first, int last, bit [319:0] blockers [$],
                                     output bit [319:0] key);
    int taken;
    taken = 0;
    for (int delay = first; delay <= last; delay++) begin
      bit [31:0] signature;
      int        first_logical;
      int        second_logical;
      longint    released;
      bit        second_taken;
      key = fresh_key();
      signature = model.signature_of(key);
      settle();
      ready_percent = 0;
      foreach (blockers[i])
        send_packet(blockers[i]);
      wait_cycles(40);
      first_logical = far.queue_change(signature, 5'd3, 1);
      wait_cycles(60);
      core_request = REQUEST_ASSERT;
      @(tick);
      wait_cycles(12);
      ready_percent = 100;
      core_request = REQUEST_RELEASE;
      @(tick);
      released = bench_cycle;
      second_logical = far.queue_change(signature, 5'd5, 2);
      while (bench_cycle < released + delay)
        @(tick);
      far.late_clear = 1'b1;
      far.send_enable = 1'b1;
      wait_clear();
      far.late_clear = 1'b0;
      settle();

      second_taken = 1'b0;
      foreach (far.acks[i])
        if (far.acks[i].tag == far.logical[second_logical].first_tag) begin
          second_taken = 1'b1;
          if (!far.acks[i].applied)
            bench_fail($sformatf("%s: the second change, taken after the clear, has applied = 0", label));
        end
      if (second_taken) begin
        taken++;
        expect_applied(label, first_logical, 1'b0);
      end
      expect_cached(label, signature, 5, 2, 1'b1);
    end
    if (taken == 0)
      bench_fail($sformatf("%s: the second change was never taken after the clear", label));
    $display("%s: the second change was taken after the clear in %0d of %0d trials", label, taken,
             last - first + 1);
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

    // model test cases
    link_released_apart("TC-13", flows);
    $display("TC-13 done");
    acknowledgements_lost("TC-9", flows);
    $display("TC-9 done");

    // first change after a link reset
    settle();
    link_reset(12, 8);
    wait_link();
    settle();
    held_behind_first_change("first change after a link reset");
  endtask

  // ----------------------------------------------------------------------------
  // Model test cases: link reset
  // ----------------------------------------------------------------------------

  // Link reset with the unit released 16 bp_clk cycles before the far end
  task automatic link_released_apart(string label, bit [319:0] flows [$]);
    int logicals [$];
    settle();
    link_reset(12, 16);
    wait_link();
    wait_bp(10);
    if (far.rx_credits != RECEIVER_DEPTH || far.unit_allowance != RECEIVER_DEPTH)
      bench_fail($sformatf("%s: after the link reset the far end holds %0d credits and the unit %0d",
                           label, far.rx_credits, far.unit_allowance));
    for (int i = 0; i < 4; i++)
      logicals.push_back(far.queue_change(model.signature_of(flows[i]), 5'(other_card(i))));
    settle();
    foreach (logicals[i])
      expect_applied(label, logicals[i], 1'b1);
  endtask

  // Acknowledgements of two changes lost in the transmit FIFO by a link reset. Withheld credits
  // alone leave the unit its 8, so eight other changes spend them first.
  task automatic acknowledgements_lost(string label, bit [319:0] flows [$]);
    moved_flow_t flow;
    int          first_logical;
    int          second_logical;
    int          waited;
    bit          seen_second;
    flow = moved_flow(fresh_key());
    settle();

    // the unit spends its credits
    far.withhold = 1'b1;
    for (int i = 0; i < RECEIVER_DEPTH; i++)
      void'(far.queue_change(model.signature_of(flows[i]), 5'(other_card(i))));
    waited = 0;
    while ((far.unit_allowance > 0 || far.copies.size() > 0) && waited < 2000) begin
      @(tick);
      waited++;
    end
    if (far.unit_allowance > 0 || far.copies.size() > 0)
      bench_fail($sformatf("stimulus: the unit still holds %0d transmit credits", far.unit_allowance));

    // both changes applied, seen by a packet
    first_logical = far.queue_change(flow.signature, 5'(flow.new_owner), 1);
    second_logical = far.queue_change(flow.signature, 5'(other_card(flow.new_owner)), 2);
    flow.new_owner = other_card(flow.new_owner);
    flow.epoch = 2;
    seen_second = 1'b0;
    for (int i = 0; i < 50 && !seen_second; i++) begin
      bit [31:0] number;
      outcome_t  seen;
      wait_cycles(20);
      number = send_recorded(flow.key);
      drain();
      outcome_of(number, seen);
      seen_second = shows(seen.data, 1'b1, flow.new_owner, 2);
    end
    if (!seen_second)
      bench_fail($sformatf("%s: the second change never showed with transmit credits withheld", label));
    if (far.logical[first_logical].acked || far.logical[second_logical].acked)
      bench_fail($sformatf("%s: an acknowledgement left with transmit credits withheld", label));

    far.withhold = 1'b0;
    link_reset(12, 4);
    wait_link();
    settle();
    expect_applied(label, first_logical, 1'b0);
    expect_applied(label, second_logical, 1'b0);
    look_moved(label, flow);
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

    // model test cases
    begin
      bit [319:0] newcomers [$];
      bit [319:0] batch [$];
      bit [319:0] changed [$];
      bit         used [int];
      make_flows(newcomers, 120, per_set, 4, 0);
      verdict_queue_full("TC-2", cached, newcomers, 0);
      verdict_queue_full("TC-2", cached, newcomers, 3);
      $display("TC-2 done");
      for (int i = 0; i < 200 && changed.size() < 16; i++)
        if (!used.exists(set_of(cached[i]))) begin
          used[set_of(cached[i])] = 1'b1;
          changed.push_back(cached[i]);
        end
      for (int i = 0; i < 48 && newcomers.size() > 0; i++)
        batch.push_back(newcomers.pop_front());
      write_queue_full("TC-3", changed, batch);
      $display("TC-3 done");
    end
    $display("one_bank: %0d owner changes, longest latency %0d cycles", far.changes_sent, latency_max);
  endtask

  // ----------------------------------------------------------------------------
  // Model test cases: full queues
  // ----------------------------------------------------------------------------

  task automatic expect_cached(string label, bit [31:0] signature, int owner, int epoch, bit moved);
    if (model.way_of(signature) < 0)
      bench_fail($sformatf("%s: signature %h is not in the cache", label, signature));
    else
      expect_entry(label, signature, model.way_of(signature), owner, epoch, moved);
  endtask

  // Descriptors in every cycle against held verdicts, until desc_ready has been low for 20 cycles.
  // With a period, verdict_ready is high in one cycle of each.
  task automatic verdict_queue_full(string label, bit [319:0] cached [$], ref bit [319:0] fresh [$],
                                    input int period);
    longint accepted_before;
    longint verdicts_before;
    int     after;
    drain();
    accepted_before = bench_accepted;
    verdicts_before = verdicts_total;
    if (period > 0)
      ready_period = period;
    else
      ready_percent = 0;
    after = -1;
    while (after < 20) begin
      if (desc_queue.size() == 0) begin
        if (random.below(4) == 0 && fresh.size() > 0)
          send_packet(fresh.pop_front());
        else
          send_packet(cached[random.below(cached.size())]);
      end
      @(tick);
      if (after < 0 && !desc_ready)
        after = 0;
      if (after >= 0)
        after++;
      else if (bench_accepted - accepted_before > 300) begin
        bench_fail($sformatf("%s: desc_ready still high after 300 descriptors with verdicts held back",
                             label));
        break;
      end
    end
    ready_period = 0;
    ready_percent = 100;
    drain();
    if (verdicts_total - verdicts_before != bench_accepted - accepted_before)
      bench_fail($sformatf("%s: %0d verdicts for %0d accepted descriptors", label,
                           verdicts_total - verdicts_before, bench_accepted - accepted_before));
    $display("%s: %0d descriptors accepted with verdicts held back", label,
             bench_accepted - accepted_before);
  endtask

  // Changes and new flows on bank 0
  task automatic write_queue_full(string label, bit [319:0] changed [$], bit [319:0] newcomers [$]);
    int logicals [$];
    foreach (newcomers[i])
      send_packet(newcomers[i]);
    wait_cycles(6);
    foreach (changed[i])
      logicals.push_back(far.queue_change(model.signature_of(changed[i]), 5'(random.range(0, 15))));
    settle();
    foreach (changed[i]) begin
      expect_applied(label, logicals[i], 1'b1);
      expect_cached(label, model.signature_of(changed[i]), far.logical[logicals[i]].owner,
                    far.logical[logicals[i]].epoch, 1'b1);
    end
    foreach (newcomers[i])
      expect_cached(label, model.signature_of(newcomers[i]),
                    model.director_card(model.signature_of(newcomers[i])), 0, 1'b0);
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

    // model test cases
    begin
      bit [319:0] ahead [$];
      bit [319:0] others [$];
      bit [319:0] stream [$];
      int         boundary;
      int         unused;
      for (int i = 0; i < 8; i++)
        ahead.push_back(flows[i]);
      for (int i = 0; i < 14; i++)
        others.push_back(flows[44 + i]);
      for (int i = 0; i < 20; i++)
        stream.push_back(flows[i]);

      // The wide first sweep finds the take, around which the others center theirs
      sweep_single("TC-7", -8, 23, boundary);
      $display("changes: a lone packet counts as later than the change from offset %0d", boundary);
      $display("TC-7 done");
      sweep_single("TC-5", boundary - 8, boundary + 7, unused);
      $display("TC-5 done");
      sweep_pair("TC-8", boundary - 9, boundary + 6, 1'b0);
      $display("TC-8 done");
      changes_into_one_set("TC-1", 12);
      sweep_pair("TC-1", boundary - 9, boundary + 6, 1'b1);
      $display("TC-1 done");
      stream_against_change("TC-4", 4);
      $display("TC-4 done");
      reused_entry("TC-6", boundary - 12, boundary + 3, ahead, others);
      $display("TC-6 done");
      change_waits_for_slot("change behind hits", 4, stream, flows[60]);
    end
    change_intake("change intake");
  endtask

  // ----------------------------------------------------------------------------
  // Model test cases: owner changes against packets
  // ----------------------------------------------------------------------------

  // Lone packet against a change of its flow. The boundary is the first offset from which the
  // packet counts as later than the change and hits the moved entry.
  task automatic sweep_single(string label, int first, int last, output int boundary);
    bit later [$];
    int offsets [$];
    for (int offset = first; offset <= last; offset++) begin
      moved_flow_t   flow;
      timed_change_t changes [$];
      timed_packet_t packets [$];
      int            logicals [$];
      bit [31:0]     numbers [$];
      longint        reference;
      outcome_t      seen;
      int            actual;
      flow = moved_flow(fresh_key());
      changes.push_back('{flow.signature, flow.new_owner, flow.epoch});
      packets.push_back('{flow.key, offset});
      timed_send(changes, packets, logicals, numbers, reference);
      settle();
      outcome_of(numbers[0], seen);
      actual = int'(seen.accepted - reference);
      offsets.push_back(actual);
      if (shows(seen.data, 1'b1, flow.new_owner, flow.epoch))
        later.push_back(1'b1);
      else if (shows(seen.data, 1'b0, flow.old_owner, 0))
        later.push_back(1'b0);
      else begin
        later.push_back(1'b0);
        bench_fail($sformatf("%s: packet at offset %0d shows %s, expected owner %0d or %0d", label, actual,
                             describe(seen.data), flow.old_owner, flow.new_owner));
      end
      expect_applied(label, logicals[0], 1'b1);
      look_moved(label, flow);
    end

    // boundary
    boundary = offsets[offsets.size() - 1] + 1;
    for (int i = offsets.size() - 1; i >= 0 && later[i]; i--)
      boundary = offsets[i];
    if (boundary == offsets[0] || boundary > offsets[offsets.size() - 1])
      bench_fail($sformatf("%s: the sweep from offset %0d to %0d does not span the change's take", label,
                           first, last));
  endtask

  // Two packets in consecutive cycles against a change of their flow. With partner set, another
  // flow holds way 0, so that the change installs into the other half of that row.
  task automatic sweep_pair(string label, int first, int last, bit partner);
    int splits;
    splits = 0;
    for (int offset = first; offset <= last; offset++) begin
      moved_flow_t   flow;
      moved_flow_t   other;
      timed_change_t changes [$];
      timed_packet_t packets [$];
      int            logicals [$];
      bit [31:0]     numbers [$];
      longint        reference;
      outcome_t      first_seen;
      outcome_t      second_seen;
      bit            first_later;
      bit            second_later;
      flow = moved_flow(fresh_key());
      if (partner) begin
        other = moved_flow(key_in_set(set_of(flow.key)));
        look(other.key);
      end
      changes.push_back('{flow.signature, flow.new_owner, flow.epoch});
      packets.push_back('{flow.key, offset});
      packets.push_back('{flow.key, offset + 1});
      timed_send(changes, packets, logicals, numbers, reference);
      settle();
      outcome_of(numbers[0], first_seen);
      outcome_of(numbers[1], second_seen);
      first_later = shows(first_seen.data, 1'b1, flow.new_owner, flow.epoch);
      second_later = shows(second_seen.data, 1'b1, flow.new_owner, flow.epoch);
      if (!first_later && !shows(first_seen.data, 1'b0, flow.old_owner, 0))
        bench_fail($sformatf("%s: first packet at offset %0d shows %s", label, offset, describe(first_seen.data)));
      if (!second_later && !shows(second_seen.data, 1'b1, flow.old_owner, 0))
        bench_fail($sformatf("%s: second packet at offset %0d shows %s", label, offset + 1,
                             describe(second_seen.data)));
      if (first_later && !second_later)
        bench_fail($sformatf("%s: the second packet shows the old owner after the first showed the change",
                             label));
      if (!first_later && second_later)
        splits++;
      expect_applied(label, logicals[0], 1'b1);
      expect_entry(label, flow.signature, partner ? 1 : 0, flow.new_owner, flow.epoch, 1'b1);
      if (partner)
        expect_entry(label, other.signature, 0, other.old_owner, 0, 1'b0);
      look_moved(label, flow);
    end
    if (splits == 0)
      bench_fail($sformatf("%s: no offset from %0d to %0d put the change between the two packets", label,
                           first, last));
    $display("%s: the change fell between the two packets at %0d of %0d offsets", label, splits,
             last - first + 1);
  endtask

  // Changes for two new flows of one set, 0 to 3 idle bp_clk cycles apart, with no descriptors
  task automatic changes_into_one_set(string label, int rounds);
    for (int round = 0; round < rounds; round++) begin
      moved_flow_t first;
      moved_flow_t second;
      int          first_logical;
      int          second_logical;
      first = moved_flow(fresh_key());
      second = moved_flow(key_in_set(set_of(first.key)));
      far.gap_low = round % 4;
      far.gap_high = round % 4;
      first_logical = far.queue_change(first.signature, 5'(first.new_owner), first.epoch);
      second_logical = far.queue_change(second.signature, 5'(second.new_owner), second.epoch);
      settle();
      far.gap_low = 0;
      far.gap_high = 0;
      expect_applied(label, first_logical, 1'b1);
      expect_applied(label, second_logical, 1'b1);
      expect_entry(label, first.signature, 0, first.new_owner, first.epoch, 1'b1);
      expect_entry(label, second.signature, 1, second.new_owner, second.epoch, 1'b1);
    end
  endtask

  // Packets of a new flow in every cycle for 40 cycles from the transfer of its change
  task automatic stream_against_change(string label, int rounds);
    for (int round = 0; round < rounds; round++) begin
      moved_flow_t   flow;
      timed_change_t changes [$];
      timed_packet_t packets [$];
      int            logicals [$];
      bit [31:0]     numbers [$];
      longint        reference;
      longint        acknowledged;
      flow = moved_flow(fresh_key());
      changes.push_back('{flow.signature, flow.new_owner, flow.epoch});
      for (int offset = 0; offset < 40; offset++)
        packets.push_back('{flow.key, offset});
      timed_send(changes, packets, logicals, numbers, reference);
      settle();
      expect_applied(label, logicals[0], 1'b1);
      acknowledged = far.logical[logicals[0]].acked_at;
      foreach (numbers[i]) begin
        outcome_t seen;
        outcome_of(numbers[i], seen);
        if (seen.seen > (seen.accepted > acknowledged ? seen.accepted : acknowledged) + 10)
          bench_fail($sformatf("%s: packet accepted at cycle %0d has its verdict at %0d, the acknowledgement came at %0d",
                               label, seen.accepted, seen.seen, acknowledged));
        if (seen.accepted > acknowledged && !shows(seen.data, 1'b1, flow.new_owner, flow.epoch))
          bench_fail($sformatf("%s: packet accepted after the acknowledgement shows %s", label,
                               describe(seen.data)));
      end
    end
  endtask

  // Packet waiting on two changes of its flow behind a full verdict queue. The third change of
  // the flow reaches the first one's entry only after changes of other flows have taken the
  // other 14 entries, so 14 such changes come between.
  task automatic reused_entry(string label, int first, int last, bit [319:0] ahead [$],
                              bit [319:0] others [$]);
    int covered;
    covered = 0;
    for (int start = first; start <= last; start++) begin
      bit [319:0]    key;
      bit [31:0]     signature;
      int            owners [3];
      int            third;
      timed_change_t changes [$];
      timed_packet_t packets [$];
      int            logicals [$];
      bit [31:0]     numbers [$];
      longint        reference;
      outcome_t      seen;
      key = fresh_key();
      signature = model.signature_of(key);
      owners[0] = other_card(model.director_card(signature));
      owners[1] = other_card(owners[0]);
      owners[2] = other_card(owners[1]);
      changes.push_back('{signature, owners[0], 1});
      changes.push_back('{signature, owners[1], 2});
      for (int i = 0; i < 8; i++)
        packets.push_back('{ahead[i], start + i});
      packets.push_back('{key, start + 8});
      ready_percent = 0;
      timed_send(changes, packets, logicals, numbers, reference);
      wait_cycles(4);
      for (int i = 0; i < 14; i++)
        void'(far.queue_change(model.signature_of(others[i]), 5'(other_card(i))));
      third = far.queue_change(signature, 5'(owners[2]), 3);
      wait_cycles(150);
      ready_percent = 100;
      settle();

      outcome_of(numbers[8], seen);
      if (shows(seen.data, 1'b1, owners[2], 3))
        bench_fail($sformatf("%s: the waiting packet shows the third change, which was taken after it passed P3",
                             label));
      else if (shows(seen.data, 1'b1, owners[1], 2))
        covered++;
      else if (!shows(seen.data, 1'b1, owners[0], 1)
               && !shows(seen.data, 1'b0, model.director_card(signature), 0))
        bench_fail($sformatf("%s: the waiting packet shows %s", label, describe(seen.data)));
      expect_applied(label, logicals[0], 1'b1);
      expect_applied(label, logicals[1], 1'b1);
      expect_applied(label, third, 1'b1);
      begin
        moved_flow_t flow;
        flow = '{key, signature, 0, owners[2], 3};
        look_moved(label, flow);
      end
    end
    if (covered == 0)
      bench_fail($sformatf("%s: in no trial did the packet wait on both changes", label));
    $display("%s: the packet waited on both changes in %0d of %0d trials", label, covered,
             last - first + 1);
  endtask

  // Hits in every cycle and one change of another flow, which takes the issue slot only after
  // waiting 16 cycles and leaves the first cycle without a verdict. The bound counts from the first
  // clk edge after the transfer. Its margin is the synchronizers, the wait for readiness and the
  // stages after issue, which can only delay the gap.
  task automatic change_waits_for_slot(string label, int rounds, bit [319:0] stream [$],
                                       bit [319:0] target);
    for (int round = 0; round < rounds; round++) begin
      timed_change_t changes [$];
      timed_packet_t packets [$];
      int            logicals [$];
      bit [31:0]     numbers [$];
      longint        reference;
      longint        gap;
      changes.push_back('{model.signature_of(target), other_card(round), -1});
      for (int offset = -40; offset <= 60; offset++)
        packets.push_back('{stream[random.below(stream.size())], offset});
      idle_verdicts.delete();
      idle_watch = 1'b1;
      timed_send(changes, packets, logicals, numbers, reference);
      settle();
      idle_watch = 1'b0;
      gap = -1;
      foreach (idle_verdicts[i])
        if (idle_verdicts[i] > reference - 25 && idle_verdicts[i] < reference + 66) begin
          gap = idle_verdicts[i];
          break;
        end
      if (gap < 0)
        bench_fail($sformatf("%s: no cycle without a verdict while the change was applied", label));
      else if (gap < reference + 16)
        bench_fail($sformatf("%s: the change took the issue slot within %0d cycles of its transfer, before it had waited 16 cycles",
                             label, gap - reference));
      else
        $display("changes: first cycle without a verdict %0d cycles after the change's transfer",
                 gap - reference);
      expect_applied(label, logicals[0], 1'b1);
      if (far.logical[logicals[0]].acked_at - far.logical[logicals[0]].sent > 200)
        bench_fail($sformatf("%s: acknowledgement %0d cycles after the change", label,
                             far.logical[logicals[0]].acked_at - far.logical[logicals[0]].sent));
    end
  endtask

  // Changes of 64 new flows sent as fast as 8 credits allow, with transmit credits returned at
  // once. At one message per bp_clk cycle the 64 span 63 cycles. A unit that takes a change only
  // every second clk cycle returns the 56 credits after the first 8 at least 1818 ps apart, which
  // spans 55 * 1818 / 1280 = 78 cycles or more, so the bound of 70 lies between the two.
  localparam int INTAKE_CHANGES = 64;
  localparam int INTAKE_BOUND   = 70;

  task automatic change_intake(string label);
    int     logicals [$];
    int     waited;
    longint first_sent;
    longint last_sent;
    longint last_ack;
    settle();
    waited = 0;
    while ((far.rx_credits != RECEIVER_DEPTH || far.unit_allowance != RECEIVER_DEPTH)
           && waited < 200) begin
      @(bp_tick);
      waited++;
    end
    if (far.rx_credits != RECEIVER_DEPTH || far.unit_allowance != RECEIVER_DEPTH)
      bench_fail($sformatf("stimulus: the link is not idle, the unit holds %0d credits and the far end %0d",
                           far.unit_allowance, far.rx_credits));
    far.credit_delay_low = 0;
    far.credit_delay_high = 0;
    far.gap_low = 0;
    far.gap_high = 0;
    for (int i = 0; i < INTAKE_CHANGES; i++)
      logicals.push_back(far.queue_change(model.signature_of(fresh_key()), 5'(other_card(i)), 1));
    settle();
    far.credit_delay_low = 1;
    far.credit_delay_high = 4;
    first_sent = far.logical[logicals[0]].sent_edge;
    last_sent = far.logical[logicals[INTAKE_CHANGES - 1]].sent_edge;
    last_ack = 0;
    foreach (logicals[i]) begin
      expect_applied(label, logicals[i], 1'b1);
      if (far.logical[logicals[i]].acked_edge > last_ack)
        last_ack = far.logical[logicals[i]].acked_edge;
    end
    $display("%s: %0d changes sent in %0d bp_clk cycles, the last acknowledged %0d cycles after the first change",
             label, INTAKE_CHANGES, last_sent - first_sent, last_ack - first_sent);
    if (last_sent - first_sent > INTAKE_BOUND)
      bench_fail($sformatf("%s: %0d changes took %0d bp_clk cycles to send, more than %0d", label,
                           INTAKE_CHANGES, last_sent - first_sent, INTAKE_BOUND));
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
      "core_reset":  begin cycle_limit = 150000; test_core_reset();  end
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
