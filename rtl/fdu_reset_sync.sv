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

  // Test mode takes the reset straight from the port. The bypass is built
  // from kit cells, because synthesis otherwise folds the port into a gate
  // that test_mode does not cut, and the raw reset then reaches registers.
  logic func_mode;

  INVx1_ASAP7_75t_R u_mode_inv (
    .A (test_mode),
    .Y (func_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (func_mode),
    .B2 (hold2),
    .Y  (rst_out_n)
  );

endmodule
