// ----------------------------------------------------------------------------
// fdu_director.sv  Director tables, lookup port and card configuration
// ----------------------------------------------------------------------------

module fdu_director (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  output logic         clear_busy,
  input  logic         lk_valid,
  input  logic [15:0]  lk_dir_hash,
  output logic [7:0]   lk_entry,
  output logic [31:0]  lk_members,
  input  logic         cfg_valid,
  input  logic [3:0]   cfg_opcode,
  input  logic [127:0] cfg_operand,
  output logic         cfg_done,
  output logic         cfg_error,
  output logic [7:0]   cfg_data,
  output logic         st_busy,
  output logic         st_select,
  output logic [7:0]   st_epoch,
  output logic [31:0]  st_active_members,
  output logic [31:0]  st_members,
  output logic [31:0]  st_rebuild_cycles
);

  localparam logic [3:0]  OPCODE_MEMBERSHIP = 4'd1;
  localparam logic [3:0]  OPCODE_PARAMETERS = 4'd2;
  localparam logic [3:0]  OPCODE_READ       = 4'd7;
  localparam logic [10:0] SLOTS             = 11'd2039;

  // ==========================================================================
  // Configuration writes
  // ==========================================================================

  logic        membership_write;
  logic        parameter_request;
  logic        parameter_refused;
  logic        parameter_write;
  logic        read_request;
  logic [4:0]  parameter_card;
  logic [10:0] parameter_offset;
  logic [10:0] parameter_skip;
  logic        start;
  logic [31:0] members;

  assign parameter_card    = cfg_operand[4:0];
  assign parameter_offset  = cfg_operand[26:16];
  assign parameter_skip    = cfg_operand[42:32];
  assign membership_write  = cfg_valid && cfg_opcode == OPCODE_MEMBERSHIP;
  assign parameter_request = cfg_valid && cfg_opcode == OPCODE_PARAMETERS;
  assign read_request      = cfg_valid && cfg_opcode == OPCODE_READ;
  assign parameter_refused = parameter_offset >= SLOTS || parameter_skip == '0 || parameter_skip >= SLOTS;
  assign parameter_write   = parameter_request && !parameter_refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      members   <= '0;
      start     <= 1'b0;
      cfg_error <= 1'b0;
    end else begin
      if (membership_write)
        members <= cfg_operand[31:0];
      start     <= membership_write || parameter_write;
      cfg_error <= parameter_request && parameter_refused;
    end
  end

  // Card parameters, one clock gate per card
  logic [351:0] offsets;
  logic [351:0] skips;

  for (genvar c = 0; c < 32; c++) begin : g_card
    logic        card_enable;
    logic        card_clk;
    logic [10:0] offset;
    logic [10:0] skip;

    assign card_enable = !rst_n || (parameter_write && parameter_card == c);

    fdu_clock_gate u_gate (
      .clk       (clk),
      .enable    (card_enable),
      .scan_en   (scan_en),
      .gated_clk (card_clk)
    );

    always_ff @(posedge card_clk) begin
      if (!rst_n) begin
        offset <= '0;
        skip   <= 11'd1;
      end else begin
        offset <= parameter_offset;
        skip   <= parameter_skip;
      end
    end

    assign offsets[11*c +: 11] = offset;
    assign skips[11*c +: 11]   = skip;
  end

  // ==========================================================================
  // Rebuild engine
  // ==========================================================================

  logic         busy;
  logic         swap;
  logic         port_due;
  logic         port_enable;
  logic         port_write;
  logic [5:0]   port_addr;
  logic [255:0] port_wdata;
  logic [255:0] shadow_rdata;
  logic         shadow_read_issue;
  logic [255:0] rdata0;
  logic [255:0] rdata1;
  logic         select;

  assign shadow_rdata = select ? rdata0 : rdata1;

  fdu_rebuild u_rebuild (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (start),
    .members      (members),
    .offsets      (offsets),
    .skips        (skips),
    .pause        (shadow_read_issue),
    .shadow_rdata (shadow_rdata),
    .clearing     (clear_busy),
    .busy         (busy),
    .swap         (swap),
    .port_due     (port_due),
    .port_enable  (port_enable),
    .port_write   (port_write),
    .port_addr    (port_addr),
    .port_wdata   (port_wdata)
  );

  // ==========================================================================
  // Select, epoch and rebuild time
  // ==========================================================================

  logic [31:0] active_members;
  logic [7:0]  epoch;
  logic [31:0] elapsed;
  logic [31:0] rebuild_cycles;
  logic [31:0] elapsed_next;

  // The count takes in the cycle of the configuration op, one before start
  assign elapsed_next = elapsed + 32'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select         <= 1'b0;
      epoch          <= '0;
      active_members <= '0;
      rebuild_cycles <= '0;
    end else if (swap) begin
      select         <= !select;
      epoch          <= epoch + 8'd1;
      active_members <= members;
      rebuild_cycles <= elapsed_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      elapsed <= 32'd2;
    else if (busy)
      elapsed <= elapsed_next;
  end

  // ==========================================================================
  // Configuration reads
  // ==========================================================================

  // Configuration is serializing, so no lookup is in flight while these run
  logic        read_pending;
  logic        read_shadow;
  logic [10:0] read_slot;
  logic        read_issue;
  logic        read_macro;
  logic        active_read_issue;

  assign read_issue        = read_pending && !clear_busy && !(read_shadow && port_due);
  assign read_macro        = select ^ read_shadow;
  assign shadow_read_issue = read_issue && read_shadow;
  assign active_read_issue = read_issue && !read_shadow;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else if (read_request)
      read_pending <= 1'b1;
    else if (read_issue)
      read_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_slot   <= cfg_operand[10:0];
      read_shadow <= cfg_operand[16];
    end
  end

  // ==========================================================================
  // Table ports
  // ==========================================================================

  logic [26:0] scaled_hash;
  logic [10:0] lookup_slot;
  logic        lookup0;
  logic        lookup1;
  logic        read0;
  logic        read1;
  logic        engine0;
  logic        engine1;
  logic        enable0;
  logic        write0;
  logic [5:0]  addr0;
  logic        enable1;
  logic        write1;
  logic [5:0]  addr1;

  // Director index, dh * 2039 / 65536 with 2039 = 2048 - 8 - 1
  assign scaled_hash = {lk_dir_hash, 11'b0} - {8'b0, lk_dir_hash, 3'b0} - {11'b0, lk_dir_hash};
  assign lookup_slot = scaled_hash[26:16];

  // The engine drives the shadow macro, and both during the reset clear
  assign engine0 = clear_busy || select;
  assign engine1 = clear_busy || !select;
  assign read0   = read_issue && !read_macro;
  assign read1   = read_issue && read_macro;

  // The index comes late, so it passes only the last gate of each address
  assign lookup0 = !engine0 && !active_read_issue;
  assign lookup1 = !engine1 && !active_read_issue;

  assign enable0 = (lookup0 && lk_valid) || read0 || (engine0 && port_enable);
  assign write0  = engine0 && port_write;
  assign addr0   = lookup0 ? lookup_slot[10:5] : read0 ? read_slot[10:5] : port_addr;
  assign enable1 = (lookup1 && lk_valid) || read1 || (engine1 && port_enable);
  assign write1  = engine1 && port_write;
  assign addr1   = lookup1 ? lookup_slot[10:5] : read1 ? read_slot[10:5] : port_addr;

  fdu_sram_director u_table0 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (enable0),
    .write     (write0),
    .addr      (addr0),
    .wdata     (port_wdata),
    .rdata     (rdata0)
  );

  fdu_sram_director u_table1 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (enable1),
    .write     (write1),
    .addr      (addr1),
    .wdata     (port_wdata),
    .rdata     (rdata1)
  );

  // ==========================================================================
  // Entry read
  // ==========================================================================

  logic         read_p5;
  logic         config_p5;
  logic         macro_p5;
  logic [4:0]   byte_p5;
  logic [31:0]  members_p5;
  logic [255:0] row_p5;
  logic [7:0]   entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_p5   <= 1'b0;
      config_p5 <= 1'b0;
    end else begin
      read_p5   <= lk_valid || read_issue;
      config_p5 <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    macro_p5   <= read_issue ? read_macro : select;
    byte_p5    <= read_issue ? read_slot[4:0] : lookup_slot[4:0];
    members_p5 <= active_members;
    lk_members <= members_p5;
  end

  assign row_p5 = macro_p5 ? rdata1 : rdata0;
  assign entry  = row_p5[8*byte_p5 +: 8];

  always_ff @(posedge clk) begin
    if (read_p5)
      lk_entry <= entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_done <= 1'b0;
    else
      cfg_done <= (cfg_valid && !read_request) || config_p5;
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign cfg_data          = lk_entry;
  assign st_busy           = busy || start;
  assign st_select         = select;
  assign st_epoch          = epoch;
  assign st_active_members = active_members;
  assign st_members        = members;
  assign st_rebuild_cycles = rebuild_cycles;

endmodule
