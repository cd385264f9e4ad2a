// ----------------------------------------------------------------------------
// fdu_rebuild.sv  Maglev rebuild engine of the shadow director table
// ----------------------------------------------------------------------------

module fdu_rebuild (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [31:0]  members,
  input  logic [351:0] offsets,
  input  logic [351:0] skips,
  input  logic         pause,
  input  logic [255:0] shadow_rdata,
  output logic         clearing,
  output logic         busy,
  output logic         swap,
  output logic         port_due,
  output logic         port_enable,
  output logic         port_write,
  output logic [5:0]   port_addr,
  output logic [255:0] port_wdata
);

  localparam logic [10:0] LAST_FILL = 11'd2038;
  localparam int          DEPTH     = 4;

  // Step a candidate by a stride modulo 2039
  function automatic logic [10:0] step_slot(input logic [10:0] slot, input logic [10:0] stride);
    logic [10:0] plain;
    logic [11:0] wrapped;
    plain   = slot + stride;
    wrapped = {1'b0, slot} + {1'b0, stride} + 12'd9;
    return wrapped[11] ? wrapped[10:0] : plain;
  endfunction

  // Next member after a card, in ascending order with wrap
  function automatic logic [4:0] following(input logic [31:0] mask, input logic [4:0] card);
    logic [31:0] later;
    logic [4:0]  first_later;
    logic [4:0]  first_any;
    later       = mask & ~((32'd2 << card) - 32'd1);
    first_later = '0;
    first_any   = '0;
    for (int c = 31; c >= 0; c--) begin
      if (later[c])
        first_later = 5'(c);
      if (mask[c])
        first_any = 5'(c);
    end
    return (later != '0) ? first_later : first_any;
  endfunction

  // ==========================================================================
  // Phase
  // ==========================================================================

  logic        wiping;
  logic [5:0]  wipe_row;
  logic        probing;
  logic        alone;
  logic [10:0] filled;
  logic        wipe_write;
  logic        read_issue;
  logic        queue_empty;
  logic        claim;
  logic        claim_last;

  assign wipe_write = wiping && !pause;
  assign swap       = busy && !start && !probing && !wiping && queue_empty && !port_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      wiping   <= 1'b1;
      wipe_row <= '0;
      busy     <= 1'b0;
      probing  <= 1'b0;
      alone    <= 1'b0;
      filled   <= '0;
    end else if (start) begin
      wiping   <= 1'b1;
      wipe_row <= '0;
      busy     <= 1'b1;
      probing  <= members != '0;
      alone    <= (members & (members - 32'd1)) == '0;
      filled   <= '0;
    end else begin
      if (wipe_write) begin
        wipe_row <= wipe_row + 6'd1;
        if (wipe_row == 6'd63) begin
          wiping   <= 1'b0;
          clearing <= 1'b0;
        end
      end
      if (claim) begin
        filled <= filled + 11'd1;
        if (claim_last)
          probing <= 1'b0;
      end
      if (swap)
        busy <= 1'b0;
    end
  end

  // ==========================================================================
  // Card candidates
  // ==========================================================================

  logic [351:0] candidates;
  logic [4:0]   fetch_card;
  logic [10:0]  fetch_candidate;
  logic [10:0]  fetch_skip;
  logic [10:0]  claim_next;
  logic [4:0]   r2_card;

  // Next candidate of each card, reloaded from its offset at start
  for (genvar c = 0; c < 32; c++) begin : g_card
    logic        card_enable;
    logic        card_clk;
    logic [10:0] candidate;

    assign card_enable = !rst_n || start || (claim && r2_card == c);

    fdu_clock_gate u_gate (
      .clk       (clk),
      .enable    (card_enable),
      .scan_en   (scan_en),
      .gated_clk (card_clk)
    );

    always_ff @(posedge card_clk) begin
      candidate <= start ? offsets[11*c +: 11] : claim_next;
    end

    assign candidates[11*c +: 11] = candidate;
  end

  assign fetch_candidate = candidates[11*fetch_card +: 11];
  assign fetch_skip      = skips[11*fetch_card +: 11];

  // ==========================================================================
  // Next card, prepared a cycle ahead
  // ==========================================================================

  logic        next_valid;
  logic [10:0] next_a;
  logic [10:0] next_b;
  logic [10:0] next_stride;
  logic        load_next;

  always_ff @(posedge clk) begin
    next_a      <= fetch_candidate;
    next_b      <= step_slot(fetch_candidate, fetch_skip);
    next_stride <= step_slot(fetch_skip, fetch_skip);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      fetch_card <= '0;
    end else if (start) begin
      next_valid <= 1'b0;
      fetch_card <= following(members, 5'd31);
    end else begin
      next_valid <= !load_next;
      if (load_next)
        fetch_card <= following(members, fetch_card);
    end
  end

  // ==========================================================================
  // Probe pipeline
  // ==========================================================================

  // r1: the pair whose occupancy rows are read, r2: the pair being decided,
  // r3: the claimed slot's row with its new word
  logic        r1_valid;
  logic [4:0]  r1_card;
  logic [10:0] r1_a;
  logic [10:0] r1_b;
  logic [10:0] r1_stride;
  logic        r2_valid;
  logic [10:0] r2_a;
  logic [10:0] r2_b;
  logic [31:0] r2_word_a;
  logic [31:0] r2_word_b;
  logic        r3_valid;
  logic [5:0]  r3_row;
  logic [31:0] r3_word;
  logic        advance;
  logic        taken_a;
  logic        taken_b;
  logic        claim_first;
  logic        claim_second;
  logic [10:0] claim_slot;
  logic [31:0] claim_base;
  logic [31:0] claim_word;
  logic [31:0] claim_column;
  logic [31:0] row_a;
  logic [31:0] row_b;
  logic [31:0] probe_word_a;
  logic [31:0] probe_word_b;
  logic        queue_full;

  assign advance      = probing && !queue_full;
  assign taken_a      = r2_word_a[r2_a[4:0]];
  assign taken_b      = r2_word_b[r2_b[4:0]];
  assign claim_first  = r2_valid && !taken_a;
  assign claim_second = r2_valid && taken_a && !taken_b;
  assign claim        = advance && (claim_first || claim_second);
  assign claim_slot   = claim_first ? r2_a : r2_b;
  assign claim_next   = claim_first ? r2_b : r1_a;
  assign claim_last   = filled == LAST_FILL;

  // A sole member keeps its turn, and as it never meets a slot taken before,
  // it claims the first of every pair and goes on from the second
  assign load_next = advance && (claim ? !claim_last && !alone : !r1_valid && next_valid);

  fdu_rebuild_occupancy u_occupancy (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wipe        (start),
    .mark_valid  (r3_valid),
    .mark_row    (r3_row),
    .mark_word   (r3_word),
    .probe_row_a (r1_a[10:5]),
    .probe_row_b (r1_b[10:5]),
    .word_a      (row_a),
    .word_b      (row_b)
  );

  // The row in r3 is written only at the end of this cycle
  assign probe_word_a = (r3_valid && r3_row == r1_a[10:5]) ? r3_word : row_a;
  assign probe_word_b = (r3_valid && r3_row == r1_b[10:5]) ? r3_word : row_b;

  // New word of the claimed row
  always_comb begin
    claim_column = '0;
    claim_column[claim_slot[4:0]] = 1'b1;
  end

  assign claim_base = claim_first ? r2_word_a : r2_word_b;
  assign claim_word = claim_base | claim_column;

  // Every claim drops the pair behind it, which was read before the claim
  // reached r3, so a decision never needs forwarding of its own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
    end else if (start) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= claim;
      if (advance) begin
        if (claim && claim_last)
          r1_valid <= 1'b0;
        else if (load_next)
          r1_valid <= 1'b1;
        r2_valid <= r1_valid && !claim;
      end
    end
  end

  always_ff @(posedge clk) begin
    r3_row  <= claim_slot[10:5];
    r3_word <= claim_word;
    if (advance) begin
      if (load_next) begin
        r1_card   <= fetch_card;
        r1_a      <= next_a;
        r1_b      <= next_b;
        r1_stride <= next_stride;
      end else if (claim) begin
        r1_a <= r2_b;
        r1_b <= r1_a;
      end else begin
        r1_a <= step_slot(r1_a, r1_stride);
        r1_b <= step_slot(r1_b, r1_stride);
      end
      r2_card   <= r1_card;
      r2_a      <= r1_a;
      r2_b      <= r1_b;
      r2_word_a <= probe_word_a;
      r2_word_b <= probe_word_b;
    end
  end

  // ==========================================================================
  // Claim queue
  // ==========================================================================

  logic [15:0] queue [DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [15:0] head_claim;
  logic        pop;

  assign queue_empty = queue_count == '0;
  assign queue_full  = queue_count == 3'(DEPTH);
  assign head_claim  = queue[queue_head];
  assign pop         = port_due;

  always_ff @(posedge clk) begin
    if (claim)
      queue[queue_tail] <= {r2_card, claim_slot};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (claim)
        queue_tail <= queue_tail + 2'd1;
      if (pop)
        queue_head <= queue_head + 2'd1;
      queue_count <= queue_count + 3'(claim) - 3'(pop);
    end
  end

  // ==========================================================================
  // Shadow row writes
  // ==========================================================================

  // Read the head claim's row, then write it back with the slot filled
  assign read_issue = busy && !start && !wiping && !port_due && !pause && !queue_empty;

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      port_due <= 1'b0;
    else
      port_due <= read_issue;
  end

  // Decode the slot's byte rather than write a variable part select. The
  // flattened netlist gives that write a negative select base, which the
  // simulator takes as zero, so every entry but byte 0 was lost there.
  always_comb begin
    port_wdata = '0;
    if (port_due) begin
      port_wdata = shadow_rdata;
      for (int b = 0; b < 32; b++) begin
        if (head_claim[4:0] == 5'(b))
          port_wdata[8*b +: 8] = {1'b1, 2'b00, head_claim[15:11]};
      end
    end
  end

  assign port_enable = wipe_write || port_due || read_issue;
  assign port_write  = wipe_write || port_due;
  assign port_addr   = wiping ? wipe_row : head_claim[10:5];

endmodule
