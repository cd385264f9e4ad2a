// ----------------------------------------------------------------------------
// fdu_sram_director.sv  Wrapper of one 64x256 director macro
// ----------------------------------------------------------------------------

module fdu_sram_director (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // Chip enable held off in test mode
  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (enable & ~test_mode),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
