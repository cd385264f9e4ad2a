// ----------------------------------------------------------------------------
// fdu_rebuild_occupancy.sv  Slot occupancy of the rebuild, two row reads
// ----------------------------------------------------------------------------

module fdu_rebuild_occupancy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wipe,
  input  logic        mark_valid,
  input  logic [5:0]  mark_row,
  input  logic [31:0] mark_word,
  input  logic [5:0]  probe_row_a,
  input  logic [5:0]  probe_row_b,
  output logic [31:0] word_a,
  output logic [31:0] word_b
);

  logic [31:0] rows [64];
  logic [31:0] write_word;

  // Every row loads one shared word, zero in reset and wipe, so that a bit
  // needs no gate of its own
  assign write_word = (!rst_n || wipe) ? 32'b0 : mark_word;

  for (genvar r = 0; r < 64; r++) begin : g_row
    localparam int WIDTH = (r == 63) ? 23 : 32;

    logic             row_enable;
    logic             row_clk;
    logic [WIDTH-1:0] row_taken;

    assign row_enable = !rst_n || wipe || (mark_valid && mark_row == r);

    fdu_clock_gate u_gate (
      .clk       (clk),
      .enable    (row_enable),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_taken <= write_word[WIDTH-1:0];
    end

    // Slots 2039 to 2047 are never candidates
    if (WIDTH == 32) begin : g_full
      assign rows[r] = row_taken;
    end else begin : g_last
      assign rows[r] = {9'b0, row_taken};
    end
  end

  // Row reads
  assign word_a = rows[probe_row_a];
  assign word_b = rows[probe_row_b];

endmodule
