// ----------------------------------------------------------------------------
// fdu_input.sv  Skid buffer, input register and canonical endpoint order
// ----------------------------------------------------------------------------

module fdu_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         desc_valid,
  input  logic [319:0] desc_key,
  input  logic [63:0]  desc_meta,
  output logic         ready_reg,
  input  logic         stall,
  input  logic         config_done,
  output logic         p1_valid,
  output logic         p1_config,
  output logic [3:0]   p1_opcode,
  output logic [63:0]  p1_meta,
  output logic [319:0] p1_key
);

  logic [383:0] port_descriptor;
  logic         arrive;

  logic         first_valid;
  logic [383:0] first_descriptor;
  logic         first_load;
  logic         first_enable;
  logic         first_clk;

  logic         second_valid;
  logic [383:0] second_descriptor;
  logic         second_load;
  logic         second_enable;
  logic         second_clk;

  logic         p0_valid;
  logic [383:0] p0_descriptor;
  logic         p0_config;
  logic         p0_advance;
  logic         p0_free;
  logic         p0_load;
  logic         p0_enable;
  logic         p0_clk;
  logic         config_wait;

  logic         first_valid_next;
  logic         second_valid_next;
  logic         p0_valid_next;

  logic [143:0] endpoint_a;
  logic [143:0] endpoint_b;
  logic         swap;
  logic [319:0] canonical_key;
  logic         p1_enable;
  logic         p1_clk;

  assign port_descriptor = {desc_meta, desc_key};
  assign arrive          = desc_valid & ready_reg;

  // Kind decode
  assign p0_config = p0_descriptor[383];

  // P0 flow control
  // An empty P0 takes an arriving descriptor during a stall too; only the
  // move to P1 waits for the stall to end.
  assign p0_advance = p0_valid & ~stall & ~config_wait;
  assign p0_free    = ~p0_valid | p0_advance;
  assign p0_load    = p0_free & (first_valid | arrive);

  // Skid buffer
  always_comb begin
    if (p0_free) begin
      first_load        = first_valid & (second_valid | arrive);
      second_load       = arrive & second_valid;
      p0_valid_next     = first_valid | arrive;
      first_valid_next  = first_valid & (second_valid | arrive);
      second_valid_next = second_valid & arrive;
    end else begin
      first_load        = ~first_valid & arrive;
      second_load       = arrive & first_valid & ~second_valid;
      p0_valid_next     = 1'b1;
      first_valid_next  = first_valid | arrive;
      second_valid_next = second_valid | (first_valid & arrive);
    end
  end

  // Occupancy and ready
  // ready_reg falls only once P0 and both skid entries are full, so a
  // descriptor that arrives while it is still 1 always finds room.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_valid     <= 1'b0;
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
      ready_reg    <= 1'b0;
    end else begin
      p0_valid     <= p0_valid_next;
      first_valid  <= first_valid_next;
      second_valid <= second_valid_next;
      ready_reg    <= ~second_valid_next;
    end
  end

  // Configuration hold
  // config_done only clears this register, so the descriptor behind a
  // configuration leaves P0 one cycle after the pulse and sees its seeds.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_wait <= 1'b0;
    end else if (p0_advance && p0_config) begin
      config_wait <= 1'b1;
    end else if (config_done) begin
      config_wait <= 1'b0;
    end
  end

  // Skid entry clocks
  assign first_enable  = first_load | ~rst_n;
  assign second_enable = second_load | ~rst_n;

  fdu_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_enable),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  fdu_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_enable),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  // Skid entries
  always_ff @(posedge first_clk) begin
    if (second_valid) begin
      first_descriptor <= second_descriptor;
    end else begin
      first_descriptor <= port_descriptor;
    end
  end

  always_ff @(posedge second_clk) begin
    second_descriptor <= port_descriptor;
  end

  // P0 register
  assign p0_enable = p0_load | ~rst_n;

  fdu_clock_gate u_p0_gate (
    .clk       (clk),
    .enable    (p0_enable),
    .scan_en   (scan_en),
    .gated_clk (p0_clk)
  );

  always_ff @(posedge p0_clk) begin
    if (first_valid) begin
      p0_descriptor <= first_descriptor;
    end else begin
      p0_descriptor <= port_descriptor;
    end
  end

  // Canonical endpoint order
  // Configuration descriptors keep their raw key, which carries the operand.
  assign endpoint_a = p0_descriptor[143:0];
  assign endpoint_b = p0_descriptor[287:144];
  assign swap       = ~p0_config & (endpoint_a > endpoint_b);

  always_comb begin
    if (swap) begin
      canonical_key = {p0_descriptor[319:288], endpoint_a, endpoint_b};
    end else begin
      canonical_key = p0_descriptor[319:0];
    end
  end

  // P1 register
  assign p1_enable = p0_advance | ~rst_n;

  fdu_clock_gate u_p1_gate (
    .clk       (clk),
    .enable    (p1_enable),
    .scan_en   (scan_en),
    .gated_clk (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_key  <= canonical_key;
    p1_meta <= p0_descriptor[383:320];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid  <= 1'b0;
      p1_config <= 1'b0;
    end else if (!stall) begin
      p1_valid  <= p0_advance;
      p1_config <= p0_advance & p0_config;
    end
  end

  assign p1_opcode = p1_meta[59:56];

endmodule
