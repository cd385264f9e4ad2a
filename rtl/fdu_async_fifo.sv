// ----------------------------------------------------------------------------
// fdu_async_fifo.sv  Eight-entry FIFO between asynchronous clocks
// ----------------------------------------------------------------------------

module fdu_async_fifo #(
  parameter int WIDTH = 64
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_en,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  output logic [3:0]       read_pointer_seen,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_en,
  output logic             empty,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 8;

  logic [3:0]       write_binary;
  logic [3:0]       write_next;
  logic [3:0]       write_gray;
  logic [3:0]       write_gray_next;
  logic [3:0]       write_gray_seen;
  logic [3:0]       read_gray_full;
  logic             full_now;
  logic             full_after_write;

  logic [3:0]       read_binary;
  logic [3:0]       read_next;
  logic [3:0]       read_gray;
  logic [3:0]       read_gray_seen;

  logic [WIDTH-1:0] words [DEPTH];

  // --------------------------------------------------------------------------
  // Write pointer
  // --------------------------------------------------------------------------

  assign write_next      = write_binary + 4'd1;
  assign write_gray_next = write_next ^ (write_next >> 1);

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_en) begin
      write_binary <= write_next;
      write_gray   <= write_gray_next;
    end
  end

  // Full, as the write side sees it. Both outcomes are formed ahead of
  // write_en, which may arrive late in the cycle.
  assign read_gray_full   = read_gray_seen ^ 4'b1100;
  assign full_now         = write_gray == read_gray_full;
  assign full_after_write = write_gray_next == read_gray_full;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      full <= 1'b0;
    end else begin
      full <= write_en ? full_after_write : full_now;
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  // These gates are not forced open in reset. The words take no reset, and
  // an open gate would overwrite a word that the read side, not yet in
  // reset, may be loading as the link reset arrives.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    fdu_clock_gate u_gate (
      .clk       (write_clk),
      .enable    (write_en && write_binary[2:0] == 3'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign words[i] = word;
  end

  // --------------------------------------------------------------------------
  // Read pointer
  // --------------------------------------------------------------------------

  assign read_next = read_binary + 4'd1;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_en) begin
      read_binary <= read_next;
      read_gray   <= read_next ^ (read_next >> 1);
    end
  end

  assign empty     = read_gray == write_gray_seen;
  assign read_data = words[read_binary[2:0]];

  // --------------------------------------------------------------------------
  // Pointer synchronizers
  // --------------------------------------------------------------------------

  // The stages take no reset. A link reset holds both pointers at 0 for at
  // least 8 cycles of each clock, so the synchronized copies have settled to
  // 0 before either side leaves reset.
  for (genvar i = 0; i < 4; i++) begin : g_sync
    fdu_sync_bit u_write_sync (
      .clk (read_clk),
      .d   (write_gray[i]),
      .q   (write_gray_seen[i])
    );

    fdu_sync_bit u_read_sync (
      .clk (write_clk),
      .d   (read_gray[i]),
      .q   (read_gray_seen[i])
    );

    assign read_pointer_seen[i] = ^read_gray_seen[3:i];
  end

endmodule
