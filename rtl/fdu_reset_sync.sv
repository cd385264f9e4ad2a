// ----------------------------------------------------------------------------
// fdu_reset_sync.sv  Reset synchronizer with synchronous assertion
// ----------------------------------------------------------------------------

module fdu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic sync1;
  logic sync2;
  logic hold1;
  logic hold2;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync1 <= 1'b0;
      sync2 <= 1'b0;
    end else begin
      sync1 <= 1'b1;
      sync2 <= sync1;
    end
  end

  // The two plain stages make the assertion synchronous too, so that no
  // register that survives the reset sees its enables change between edges.
  always_ff @(posedge clk) begin
    hold1 <= sync2;
    hold2 <= hold1;
  end

  // Test mode takes the reset straight from the port
  assign rst_out_n = test_mode ? rst_in_n : hold2;

endmodule
