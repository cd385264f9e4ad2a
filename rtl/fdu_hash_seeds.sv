// ----------------------------------------------------------------------------
// fdu_hash_seeds.sv  Signature and director seed registers
// ----------------------------------------------------------------------------

module fdu_hash_seeds (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         seed_write,
  input  logic [2:0]   seed_word,
  input  logic [63:0]  seed_data,
  output logic [350:0] signature_seed,
  output logic [46:0]  director_seed
);

  localparam logic [63:0] SIGNATURE_WORD = 64'h9E37_79B9_7F4A_7C15;
  localparam logic [46:0] DIRECTOR_RESET = 47'h7F4A_7C15_9E37;

  logic [6:0]  word_enable;
  logic [6:0]  word_clk;
  logic [30:0] signature_top;

  // Word clocks
  for (genvar w = 0; w < 7; w++) begin : g_word_gate
    assign word_enable[w] = (seed_write && seed_word == 3'(w)) || !rst_n;

    fdu_clock_gate u_gate (
      .clk       (clk),
      .enable    (word_enable[w]),
      .scan_en   (scan_en),
      .gated_clk (word_clk[w])
    );
  end

  // Signature seed words 0 to 4
  for (genvar w = 0; w < 5; w++) begin : g_signature_word
    logic [63:0] word;

    always_ff @(posedge word_clk[w]) begin
      if (!rst_n) begin
        word <= SIGNATURE_WORD;
      end else begin
        word <= seed_data;
      end
    end

    assign signature_seed[64*w +: 64] = word;
  end

  // Signature seed word 5
  always_ff @(posedge word_clk[5]) begin
    if (!rst_n) begin
      signature_top <= SIGNATURE_WORD[30:0];
    end else begin
      signature_top <= seed_data[30:0];
    end
  end

  assign signature_seed[350:320] = signature_top;

  // Director seed
  always_ff @(posedge word_clk[6]) begin
    if (!rst_n) begin
      director_seed <= DIRECTOR_RESET;
    end else begin
      director_seed <= seed_data[46:0];
    end
  end

endmodule
