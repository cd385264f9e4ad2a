// ----------------------------------------------------------------------------
// fdu_clear.sv  Cache clear sequence after a core reset
// ----------------------------------------------------------------------------

module fdu_clear
  import fdu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear_busy,
  output logic       core_clearing,
  output logic       clear_write,
  output logic [7:0] clear_row
);

  logic [8:0] row_count;
  logic       last_row;

  // One row of all eight macros per cycle
  assign clear_write = core_clearing & ~row_count[8];
  assign clear_row   = row_count[7:0];
  assign last_row    = row_count[8] | (row_count[7:0] == 8'(CLEAR_ROWS - 1));

  // The clear ends with the edge that writes the last row, unless the
  // director is still clearing its tables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_clearing <= 1'b1;
      row_count     <= '0;
    end else if (core_clearing) begin
      if (clear_write) begin
        row_count <= row_count + 9'd1;
      end
      if (last_row && !clear_busy) begin
        core_clearing <= 1'b0;
      end
    end
  end

endmodule
