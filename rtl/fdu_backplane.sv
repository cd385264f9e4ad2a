// ----------------------------------------------------------------------------
// fdu_backplane.sv  Backplane link with credits and message codec
// ----------------------------------------------------------------------------

module fdu_backplane (
  input  logic         clk,
  input  logic         bp_clk,
  input  logic         scan_en,
  input  logic         core_rst_n,
  input  logic         link_rst_n_core,
  input  logic         link_rst_n_bp,
  input  logic         core_clearing,

  input  logic         bp_rx_valid,
  input  logic [127:0] bp_rx_data,
  output logic         bp_rx_credit,

  output logic         bp_tx_valid,
  output logic [127:0] bp_tx_data,
  input  logic         bp_tx_credit,

  output logic         rx_valid,
  output logic [31:0]  rx_signature,
  output logic [4:0]   rx_owner,
  output logic [7:0]   rx_epoch,
  output logic [15:0]  rx_tag,
  input  logic         rx_pop,

  output logic         tx_ready,
  input  logic         tx_push,
  input  logic [31:0]  tx_signature,
  input  logic [4:0]   tx_owner,
  input  logic [7:0]   tx_epoch,
  input  logic         tx_applied,
  input  logic [15:0]  tx_tag,

  output logic [31:0]  st_unknown
);

  localparam logic [7:0] TYPE_OWNER_CHANGE = 8'h01;
  localparam logic [7:0] TYPE_ACKNOWLEDGE  = 8'h02;
  localparam logic [7:0] TYPE_RESYNC       = 8'h03;

  localparam int RX_WIDTH = 69;
  localparam int TX_WIDTH = 63;

  logic                discarding;

  assign discarding = !core_rst_n || core_clearing;

  // ==========================================================================
  // Receive
  // ==========================================================================

  logic [RX_WIDTH-1:0] rx_write_word;
  logic [RX_WIDTH-1:0] rx_read_word;
  logic                rx_empty;
  logic                rx_read;
  logic [3:0]          rx_freed;
  logic                rx_full_unused;

  // Type, tag, epoch, owner, signature
  assign rx_write_word = {bp_rx_data[127:120],
                          bp_rx_data[79:64],
                          bp_rx_data[47:40],
                          bp_rx_data[36:32],
                          bp_rx_data[31:0]};

  // The far end sends only with a credit, so the write side ignores full
  fdu_async_fifo #(
    .WIDTH (RX_WIDTH)
  ) u_rx_fifo (
    .scan_en           (scan_en),
    .write_clk         (bp_clk),
    .write_rst_n       (link_rst_n_bp),
    .write_en          (bp_rx_valid),
    .write_data        (rx_write_word),
    .full              (rx_full_unused),
    .read_pointer_seen (rx_freed),
    .read_clk          (clk),
    .read_rst_n        (link_rst_n_core),
    .read_en           (rx_read),
    .empty             (rx_empty),
    .read_data         (rx_read_word)
  );

  // --------------------------------------------------------------------------
  // Head register and decode
  // --------------------------------------------------------------------------

  logic                rx_head_valid;
  logic                rx_head_change;
  logic [60:0]         rx_head_fields;
  logic                rx_head_drop;
  logic                rx_head_done;
  logic                rx_head_clk;

  // rx_pop comes late from the core, so it enters last
  assign rx_head_drop = !rx_head_valid || discarding || !rx_head_change;
  assign rx_head_done = rx_head_valid && (rx_head_drop || rx_pop);
  assign rx_read      = (!rx_empty && rx_head_drop) || (!rx_empty && rx_pop);

  always_ff @(posedge clk) begin
    if (!link_rst_n_core) begin
      rx_head_valid <= 1'b0;
    end else if (rx_read) begin
      rx_head_valid <= 1'b1;
    end else if (rx_head_done) begin
      rx_head_valid <= 1'b0;
    end
  end

  fdu_clock_gate u_rx_head_gate (
    .clk       (clk),
    .enable    (rx_read || !core_rst_n || !link_rst_n_core),
    .scan_en   (scan_en),
    .gated_clk (rx_head_clk)
  );

  always_ff @(posedge rx_head_clk) begin
    rx_head_change <= rx_read_word[68:61] == TYPE_OWNER_CHANGE;
    rx_head_fields <= rx_read_word[60:0];
  end

  assign rx_valid     = rx_head_valid && rx_head_change && !discarding;
  assign rx_signature = rx_head_fields[31:0];
  assign rx_owner     = rx_head_fields[36:32];
  assign rx_epoch     = rx_head_fields[44:37];
  assign rx_tag       = rx_head_fields[60:45];

  // Unknown messages
  always_ff @(posedge clk) begin
    if (!core_rst_n || !link_rst_n_core) begin
      st_unknown <= '0;
    end else if (rx_head_valid && !rx_head_change && !core_clearing) begin
      st_unknown <= st_unknown + 32'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------

  logic [4:0]          rx_wait;
  logic                rx_started;
  logic [3:0]          rx_credited;
  logic                rx_credit_due;
  logic                rx_credit;

  // Start-up wait of 32 cycles
  assign rx_started = &rx_wait;

  always_ff @(posedge bp_clk) begin
    if (!link_rst_n_bp) begin
      rx_wait <= '0;
    end else if (!rx_started) begin
      rx_wait <= rx_wait + 5'd1;
    end
  end

  // Credits returned run 8 ahead of the entries freed, which gives the 8
  // start-up credits and then one for each entry popped.
  assign rx_credit_due = rx_started && rx_credited != {~rx_freed[3], rx_freed[2:0]};

  always_ff @(posedge bp_clk) begin
    if (!link_rst_n_bp) begin
      rx_credited <= '0;
      rx_credit   <= 1'b0;
    end else begin
      rx_credit <= rx_credit_due;
      if (rx_credit_due) begin
        rx_credited <= rx_credited + 4'd1;
      end
    end
  end

  assign bp_rx_credit = rx_credit && link_rst_n_bp;

  // ==========================================================================
  // Transmit
  // ==========================================================================

  logic                resync_due;
  logic                resync_push;
  logic                tx_full;
  logic                tx_write;
  logic [TX_WIDTH-1:0] tx_write_word;
  logic [TX_WIDTH-1:0] tx_read_word;
  logic                tx_empty;
  logic                tx_send;
  logic [3:0]          tx_read_unused;

  // Resync ahead of acknowledgements
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      resync_due <= 1'b1;
    end else if (resync_push) begin
      resync_due <= 1'b0;
    end
  end

  assign resync_push = resync_due && !discarding && !tx_full && link_rst_n_core;
  assign tx_ready    = !resync_due && !tx_full && core_rst_n && link_rst_n_core;
  assign tx_write    = resync_push || (tx_push && tx_ready);

  // Resync flag, tag, applied, epoch, owner, signature
  assign tx_write_word = {resync_due,
                          tx_tag,
                          tx_applied,
                          tx_epoch,
                          tx_owner,
                          tx_signature};

  fdu_async_fifo #(
    .WIDTH (TX_WIDTH)
  ) u_tx_fifo (
    .scan_en           (scan_en),
    .write_clk         (clk),
    .write_rst_n       (link_rst_n_core),
    .write_en          (tx_write),
    .write_data        (tx_write_word),
    .full              (tx_full),
    .read_pointer_seen (tx_read_unused),
    .read_clk          (bp_clk),
    .read_rst_n        (link_rst_n_bp),
    .read_en           (tx_send),
    .empty             (tx_empty),
    .read_data         (tx_read_word)
  );

  // --------------------------------------------------------------------------
  // Credit count and send
  // --------------------------------------------------------------------------

  logic                tx_credit_in;
  logic [3:0]          tx_credits;

  assign tx_send = !tx_empty && tx_credits != 4'd0;

  always_ff @(posedge bp_clk) begin
    if (!link_rst_n_bp) begin
      tx_credit_in <= 1'b0;
      tx_credits   <= '0;
      bp_tx_valid  <= 1'b0;
    end else begin
      tx_credit_in <= bp_tx_credit;
      tx_credits   <= tx_credits + 4'(tx_credit_in) - 4'(tx_send);
      bp_tx_valid  <= tx_send;
    end
  end

  // --------------------------------------------------------------------------
  // Output message
  // --------------------------------------------------------------------------

  logic                tx_data_clk;
  logic                tx_resync;
  logic [61:0]         tx_fields;
  logic [7:0]          tx_type;

  fdu_clock_gate u_tx_data_gate (
    .clk       (bp_clk),
    .enable    (tx_send || !link_rst_n_bp),
    .scan_en   (scan_en),
    .gated_clk (tx_data_clk)
  );

  // A resync carries no fields
  always_ff @(posedge tx_data_clk) begin
    tx_resync <= tx_read_word[62];
    tx_fields <= tx_read_word[61:0] & {62{!tx_read_word[62]}};
  end

  assign tx_type = tx_resync ? TYPE_RESYNC : TYPE_ACKNOWLEDGE;

  assign bp_tx_data = {tx_type,
                       40'b0,
                       tx_fields[61:46],
                       15'b0,
                       tx_fields[45],
                       tx_fields[44:37],
                       3'b0,
                       tx_fields[36:32],
                       tx_fields[31:0]};

endmodule
