// ----------------------------------------------------------------------------
// fdu_hash.sv  Toeplitz signature and director hash, P2 and P3
// ----------------------------------------------------------------------------

module fdu_hash (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         p1_valid,
  input  logic         p1_config,
  input  logic [3:0]   p1_opcode,
  input  logic [63:0]  p1_meta,
  input  logic [319:0] p1_key,
  input  logic         seed_write,
  input  logic [2:0]   seed_word,
  input  logic [63:0]  seed_data,
  output logic [31:0]  sig_next,
  output logic         sig_next_valid,
  output logic         sig_next_packet,
  output logic         p3_valid,
  output logic         p3_config,
  output logic [3:0]   p3_opcode,
  output logic [63:0]  p3_meta,
  output logic [127:0] p3_operand,
  output logic [31:0]  p3_sig,
  output logic [15:0]  p3_dir_hash
);

  logic [350:0]      signature_seed;
  logic [46:0]       director_seed;

  logic [31:0][7:0]  partial_next;
  logic              p2_enable;
  logic              p2_operand_enable;
  logic              p2_clk;
  logic              p2_operand_clk;
  logic              p2_valid;
  logic              p2_config;
  logic [63:0]       p2_meta;
  logic [127:0]      p2_operand;
  logic [31:0][7:0]  p2_partial;

  logic [15:0]       dir_hash_next;
  logic              p3_enable;
  logic              p3_operand_enable;
  logic              p3_clk;
  logic              p3_operand_clk;

  // Seeds
  fdu_hash_seeds u_seeds (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .seed_write     (seed_write),
    .seed_word      (seed_word),
    .seed_data      (seed_data),
    .signature_seed (signature_seed),
    .director_seed  (director_seed)
  );

  // Toeplitz partial sums
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      for (int j = 0; j < 8; j++) begin
        partial_next[b][j] = ^(p1_key[40*j +: 40] & signature_seed[40*j + b +: 40]);
      end
    end
  end

  // P2 clocks
  // Configuration descriptors also load the partial sums, which the tracker
  // ignores through sig_next_packet. Only they load the operand.
  assign p2_enable         = (~stall & p1_valid) | ~rst_n;
  assign p2_operand_enable = (~stall & p1_valid & p1_config) | ~rst_n;

  fdu_clock_gate u_p2_gate (
    .clk       (clk),
    .enable    (p2_enable),
    .scan_en   (scan_en),
    .gated_clk (p2_clk)
  );

  fdu_clock_gate u_p2_operand_gate (
    .clk       (clk),
    .enable    (p2_operand_enable),
    .scan_en   (scan_en),
    .gated_clk (p2_operand_clk)
  );

  // P2 register
  always_ff @(posedge p2_clk) begin
    p2_meta    <= p1_meta;
    p2_partial <= partial_next;
  end

  always_ff @(posedge p2_operand_clk) begin
    p2_operand <= p1_key[127:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid  <= 1'b0;
      p2_config <= 1'b0;
    end else if (!stall) begin
      p2_valid  <= p1_valid;
      p2_config <= p1_valid & p1_config;
    end
  end

  // Final XOR
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      sig_next[b] = ^p2_partial[b];
    end
  end

  assign sig_next_valid  = p2_valid;
  assign sig_next_packet = p2_valid & ~p2_config;

  // Director hash
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      dir_hash_next[b] = ^(sig_next & director_seed[b +: 32]);
    end
  end

  // P3 clocks
  assign p3_enable         = (~stall & p2_valid) | ~rst_n;
  assign p3_operand_enable = (~stall & p2_valid & p2_config) | ~rst_n;

  fdu_clock_gate u_p3_gate (
    .clk       (clk),
    .enable    (p3_enable),
    .scan_en   (scan_en),
    .gated_clk (p3_clk)
  );

  fdu_clock_gate u_p3_operand_gate (
    .clk       (clk),
    .enable    (p3_operand_enable),
    .scan_en   (scan_en),
    .gated_clk (p3_operand_clk)
  );

  // P3 register
  always_ff @(posedge p3_clk) begin
    p3_meta     <= p2_meta;
    p3_sig      <= sig_next;
    p3_dir_hash <= dir_hash_next;
  end

  always_ff @(posedge p3_operand_clk) begin
    p3_operand <= p2_operand;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid  <= 1'b0;
      p3_config <= 1'b0;
    end else if (!stall) begin
      p3_valid  <= p2_valid;
      p3_config <= p2_config;
    end
  end

  assign p3_opcode = p3_meta[59:56];

endmodule
