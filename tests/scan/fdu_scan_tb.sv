// ----------------------------------------------------------------------------
// fdu_scan_tb.sv  Shift of every scan chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fdu_scan_tb;

  localparam int CHAINS = 16;
  localparam int DEPTH  = 1 << 16;
  localparam int SLOT   = 10;

  // ----------------------------------------------------------------------------
  // Unit in shift mode
  // ----------------------------------------------------------------------------

  reg          clk    = 1'b0;
  reg          bp_clk = 1'b0;
  reg   [15:0] scan_in = 16'h0;
  wire  [15:0] scan_out;

  fdu dut (
    .clk           (clk),
    .bp_clk        (bp_clk),
    .rst_n         (1'b1),
    .bp_rst_n      (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .desc_valid    (1'b0),
    .desc_ready    (),
    .desc_key      (320'h0),
    .desc_meta     (64'h0),
    .verdict_valid (),
    .verdict_ready (1'b0),
    .verdict_data  (),
    .bp_rx_valid   (1'b0),
    .bp_rx_data    (128'h0),
    .bp_rx_credit  (),
    .bp_tx_valid   (),
    .bp_tx_data    (),
    .bp_tx_credit  (1'b0)
  );

  // ----------------------------------------------------------------------------
  // Chain table: chain, flops, inversion, clock (0 clk, 1 bp_clk)
  // ----------------------------------------------------------------------------

  integer length   [0:CHAINS-1];
  reg     inverted [0:CHAINS-1];
  reg     clock    [0:CHAINS-1];
  reg     used     [0:CHAINS-1];
  integer errors   [0:CHAINS-1];
  integer unknown  [0:CHAINS-1];
  integer first    [0:CHAINS-1];

  reg [15:0] stream   [0:DEPTH-1];
  reg [15:0] observed [0:DEPTH-1];

  integer pulses [0:1];
  reg     pulsed [0:1];

  integer file, status, chain, flops, inversion, domain;
  integer longest, width, total, slot, seed, index, n, delay, best, matched;
  integer failed, chain_count;
  reg     expected, got, flip;
  reg [8*256-1:0] table_name;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      used[chain]    = 1'b0;
      errors[chain]  = 0;
      unknown[chain] = 0;
      first[chain]   = -1;
    end
    if (!$value$plusargs("chains=%s", table_name)) begin
      $display("SHIFT FAIL: no +chains table");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    file = $fopen(table_name, "r");
    if (file == 0) begin
      $display("SHIFT FAIL: cannot read %0s", table_name);
      $fatal(1);
    end
    longest     = 0;
    chain_count = 0;
    status      = $fscanf(file, "%d %d %d %d\n", chain, flops, inversion, domain);
    while (status == 4) begin
      used[chain]     = 1'b1;
      length[chain]   = flops;
      inverted[chain] = inversion;
      clock[chain]    = domain;
      chain_count     = chain_count + 1;
      if (flops > longest)
        longest = flops;
      status = $fscanf(file, "%d %d %d %d\n", chain, flops, inversion, domain);
    end
    $fclose(file);

    // Patterns, each longer than the longest chain: a walking 1, a walking 0
    // and random bits, then random bits to flush the last one out.
    width = longest + 8;
    total = 3 * width + longest;
    if (chain_count == 0 || longest < 1 || total > DEPTH) begin
      $display("SHIFT FAIL: %0d chains, longest %0d flops", chain_count, longest);
      $fatal(1);
    end
    for (index = 0; index < total; index = index + 1) begin
      if (index < width)
        stream[index] = (index == width / 2) ? 16'hffff : 16'h0000;
      else if (index < 2 * width)
        stream[index] = (index == width + width / 2) ? 16'h0000 : 16'hffff;
      else
        stream[index] = $random(seed);
    end

    // Shift
    pulses[0] = 0;
    pulses[1] = 0;
    slot      = 0;
    while (pulses[0] < total || pulses[1] < total) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = stream[pulses[clock[chain]] < total ? pulses[clock[chain]] : total - 1][chain];

      // Each clock leaves out one pulse in 32, at its own slots, so that a
      // chain holding flops of both clocks falls out of step.
      pulsed[0] = pulses[0] < total && slot % 32 != 11;
      pulsed[1] = pulses[1] < total && slot % 32 != 27;
      #1;
      if (pulsed[0]) clk = 1'b1;
      #2.5;
      if (pulsed[1]) bp_clk = 1'b1;
      #2.5;
      clk = 1'b0;
      #2.5;
      bp_clk = 1'b0;
      #1;
      for (domain = 0; domain < 2; domain = domain + 1)
        if (pulsed[domain])
          pulses[domain] = pulses[domain] + 1;

      // Compare: after n pulses a chain of L flops gives bit n - L
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (used[chain] && pulsed[clock[chain]]) begin
          n   = pulses[clock[chain]];
          got = scan_out[chain];
          observed[n][chain] = got;
          if (n >= length[chain] && n - length[chain] < 3 * width) begin
            expected = stream[n - length[chain]][chain] ^ inverted[chain];
            if (got !== expected) begin
              errors[chain] = errors[chain] + 1;
              if (got === 1'bx || got === 1'bz)
                unknown[chain] = unknown[chain] + 1;
              if (first[chain] < 0)
                first[chain] = n;
            end
          end
        end
      end
      #(SLOT - 9.5);
      slot = slot + 1;
    end

    // Results
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!used[chain])
        continue;
      if (errors[chain] == 0) begin
        $display("chain %2d  %5d flops  %0s  %0s  pass", chain, length[chain],
                 inverted[chain] ? "inverting" : "true", clock[chain] ? "bp_clk" : "clk");
        continue;
      end
      failed = failed + 1;

      // The delay and inversion under which the random bits come back
      best = -1;
      for (delay = 1; delay < 2 * width && best < 0; delay = delay + 1)
        for (inversion = 0; inversion < 2 && best < 0; inversion = inversion + 1) begin
          matched = 1;
          flip    = inversion;
          for (index = 2 * width; index < 2 * width + 64 && matched; index = index + 1)
            if (observed[index + delay][chain] !== (stream[index][chain] ^ flip))
              matched = 0;
          if (matched) begin
            best = delay;
            flip = inversion;
          end
        end
      $display("FAIL chain %0d: %0d of %0d bits wrong, %0d of them X or Z, first after pulse %0d",
               chain, errors[chain], 3 * width, unknown[chain], first[chain]);
      if (best >= 0)
        $display("FAIL chain %0d: %0d flops %0s expected, the random bits return after %0d pulses %0s",
                 chain, length[chain], inverted[chain] ? "inverting" : "true", best,
                 flip ? "inverted" : "true");
      else
        $display("FAIL chain %0d: %0d flops expected, the random bits return after no delay up to %0d",
                 chain, length[chain], 2 * width - 1);
    end

    $display("%0d chains shifted %0d bits, %0d clk and %0d bp_clk pulses in %0d slots",
             chain_count, 3 * width, pulses[0], pulses[1], slot);
    if (failed != 0) begin
      $display("SHIFT FAIL");
      $fatal(1);
    end
    $display("SHIFT PASS");
    $finish;
  end

endmodule
