// ----------------------------------------------------------------------------
// fdu_xcheck_tb.sv  Known outputs after reset, from an unknown start
// ----------------------------------------------------------------------------

`timescale 1ns/100fs

module fdu_xcheck_tb;

  localparam int HOLD_CYCLES = 8;
  localparam int RUN_EDGES   = 320;
  localparam int REPORTS     = 10;

  // Example flow, a miss with no owner after the clear
  localparam logic [319:0] KEY      = 320'h0000010600000000000000000000ffff0a00000101bb00000000000000000000ffff0a000002c350;
  localparam logic [63:0]  META     = 64'h0123456789abcdef;
  localparam logic [127:0] VERDICT  = {META, 3'd2, 29'h0, 32'h73ed5842};

  // First resync after a link reset, number 1
  localparam logic [127:0] RESYNC   = {8'h03, 40'h0, 16'd1, 64'h0};

  // ----------------------------------------------------------------------------
  // Unit in functional mode
  // ----------------------------------------------------------------------------

  reg          clk    = 1'b0;
  reg          bp_clk = 1'b0;
  reg          rst_n;
  reg          bp_rst_n;
  reg          desc_valid    = 1'b0;
  reg  [319:0] desc_key      = 320'h0;
  reg  [63:0]  desc_meta     = 64'h0;
  reg          verdict_ready = 1'b1;
  reg          bp_tx_credit  = 1'b0;
  wire         desc_ready;
  wire         verdict_valid;
  wire [127:0] verdict_data;
  wire         bp_rx_credit;
  wire         bp_tx_valid;
  wire [127:0] bp_tx_data;
  wire [15:0]  scan_out;

  fdu dut (
    .clk           (clk),
    .bp_clk        (bp_clk),
    .rst_n         (rst_n),
    .bp_rst_n      (bp_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_key      (desc_key),
    .desc_meta     (desc_meta),
    .verdict_valid (verdict_valid),
    .verdict_ready (verdict_ready),
    .verdict_data  (verdict_data),
    .bp_rx_valid   (1'b0),
    .bp_rx_data    (128'h0),
    .bp_rx_credit  (bp_rx_credit),
    .bp_tx_valid   (bp_tx_valid),
    .bp_tx_data    (bp_tx_data),
    .bp_tx_credit  (bp_tx_credit)
  );

  always #0.4545 clk    = ~clk;
  always #0.64   bp_clk = ~bp_clk;

  // ----------------------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------------------

  integer core_edge = -1;
  integer link_edge = -1;
  integer errors    = 0;
  integer unknowns  = 0;
  reg     core_reset;

  initial begin
    core_reset = !$test$plusargs("no_core_reset");
    rst_n      = core_reset ? 1'b0 : 1'b1;
    bp_rst_n   = 1'b0;

    // Both ports stay low for 8 whole cycles of bp_clk, the slower clock,
    // and are released together in the middle of a clk cycle.
    repeat (HOLD_CYCLES + 1) @(posedge bp_clk);
    @(negedge clk);
    rst_n     = 1'b1;
    bp_rst_n  = 1'b1;
    core_edge = 0;
    link_edge = 0;
    $display("resets released at %0.3f ns%0s", $realtime, core_reset ? "" : ", rst_n never asserted");
  end

  always @(posedge clk)
    if (core_edge >= 0)
      core_edge <= core_edge + 1;

  always @(posedge bp_clk)
    if (link_edge >= 0)
      link_edge <= link_edge + 1;

  integer unknown_count [string];
  integer unknown_first [string];
  integer unknown_last  [string];

  task automatic unknown(input string what, input integer edge_count);
    unknowns = unknowns + 1;
    if (!unknown_count.exists(what)) begin
      unknown_count[what] = 0;
      unknown_first[what] = edge_count;
    end
    unknown_count[what] = unknown_count[what] + 1;
    unknown_last[what]  = edge_count;
    if (unknowns <= REPORTS)
      $error("%0s unknown at edge %0d after release", what, edge_count);
  endtask

  // ----------------------------------------------------------------------------
  // Outputs of each clock domain, known from the release on
  // ----------------------------------------------------------------------------

  always @(negedge clk) begin
    if (core_edge >= 0) begin
      if ($isunknown(desc_ready))
        unknown("desc_ready", core_edge);
      if ($isunknown(verdict_valid))
        unknown("verdict_valid", core_edge);
      for (int chain = 0; chain < 15; chain++)
        if ($isunknown(scan_out[chain]))
          unknown($sformatf("scan_out[%0d]", chain), core_edge);
      if (verdict_valid === 1'b1 && $isunknown(verdict_data))
        unknown("verdict_data", core_edge);
    end
  end

  always @(negedge bp_clk) begin
    if (link_edge >= 0) begin
      if ($isunknown(bp_rx_credit))
        unknown("bp_rx_credit", link_edge);
      if ($isunknown(bp_tx_valid))
        unknown("bp_tx_valid", link_edge);
      if ($isunknown(scan_out[15]))
        unknown("scan_out[15]", link_edge);
      if (bp_tx_valid === 1'b1 && $isunknown(bp_tx_data))
        unknown("bp_tx_data", link_edge);
    end
  end

  // ----------------------------------------------------------------------------
  // One packet after the clear, and the far end's credits
  // ----------------------------------------------------------------------------

  integer first_ready = -1;
  integer sent        = 0;
  integer verdicts    = 0;
  integer credits     = 0;
  integer messages    = 0;

  always @(posedge clk) begin
    if (core_edge >= 0 && desc_ready === 1'b1 && first_ready < 0)
      first_ready = core_edge + 1;
    if (desc_valid && desc_ready === 1'b1) begin
      desc_valid <= 1'b0;
      sent       <= sent + 1;
    end else if (first_ready >= 0 && sent == 0) begin
      desc_valid <= 1'b1;
      desc_key   <= KEY;
      desc_meta  <= META;
    end
    if (verdict_valid === 1'b1 && verdict_ready) begin
      verdicts = verdicts + 1;
      if (verdict_data !== VERDICT) begin
        errors = errors + 1;
        $error("verdict %h, expected %h", verdict_data, VERDICT);
      end
    end
  end

  // The far end returns its 8 credits 40 cycles after the release
  always @(posedge bp_clk) begin
    bp_tx_credit <= link_edge >= 40 && link_edge < 48;
    if (bp_rx_credit === 1'b1)
      credits = credits + 1;
    if (bp_tx_valid === 1'b1) begin
      messages = messages + 1;
      if (bp_tx_data !== RESYNC) begin
        errors = errors + 1;
        $error("sent message %h, expected the resync %h", bp_tx_data, RESYNC);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------------------

  initial begin
    wait (core_edge >= 0);
    wait (core_edge >= RUN_EDGES);
    @(negedge clk);
    $display("first desc_ready at clk edge %0d, %0d verdicts, %0d receive credits, %0d messages sent",
             first_ready, verdicts, credits, messages);
    if (core_reset && (first_ready < 261 || first_ready > 262)) begin
      errors = errors + 1;
      $error("desc_ready first high at edge %0d, not 261 or 262", first_ready);
    end
    if (core_reset && (verdicts != 1 || credits != 8 || messages != 1)) begin
      errors = errors + 1;
      $error("expected 1 verdict, 8 receive credits and 1 resync message");
    end
    foreach (unknown_count[what])
      $display("unknown %0s in %0d samples, from edge %0d to %0d", what, unknown_count[what],
               unknown_first[what], unknown_last[what]);
    if (errors != 0 || unknowns != 0) begin
      $display("XCHECK FAIL");
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
