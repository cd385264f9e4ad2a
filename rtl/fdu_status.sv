// ----------------------------------------------------------------------------
// fdu_status.sv  Status counters and the status register select
// ----------------------------------------------------------------------------

module fdu_status (
  input  logic        clk,
  input  logic        rst_n,

  // Counts
  input  logic        count_moved_eviction,
  input  logic        count_applied,
  input  logic        count_dropped,

  // Other units
  input  logic [4:0]  local_card,
  input  logic        st_busy,
  input  logic        st_select,
  input  logic [7:0]  st_epoch,
  input  logic [31:0] st_active_members,
  input  logic [31:0] st_members,
  input  logic [31:0] st_rebuild_cycles,
  input  logic [31:0] st_unknown,

  input  logic [2:0]  status_select,
  output logic [31:0] status_word
);

  logic        moved_eviction;
  logic        applied;
  logic        dropped;
  logic [31:0] moved_evictions;
  logic [31:0] changes_applied;
  logic [31:0] changes_dropped;

  // Counters
  // The counts arrive late in P6 and are taken a cycle later; a status read
  // comes at least three cycles after the last operation before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved_eviction  <= 1'b0;
      applied         <= 1'b0;
      dropped         <= 1'b0;
      moved_evictions <= '0;
      changes_applied <= '0;
      changes_dropped <= '0;
    end else begin
      moved_eviction <= count_moved_eviction;
      applied        <= count_applied;
      dropped        <= count_dropped;
      if (moved_eviction) begin
        moved_evictions <= moved_evictions + 32'd1;
      end
      if (applied) begin
        changes_applied <= changes_applied + 32'd1;
      end
      if (dropped) begin
        changes_dropped <= changes_dropped + 32'd1;
      end
    end
  end

  // Register select
  always_comb begin
    case (status_select)
      3'd0:    status_word = {11'b0, local_card, st_epoch, 6'b0, st_select, st_busy};
      3'd1:    status_word = st_active_members;
      3'd2:    status_word = st_members;
      3'd3:    status_word = moved_evictions;
      3'd4:    status_word = changes_applied;
      3'd5:    status_word = changes_dropped;
      3'd6:    status_word = st_unknown;
      default: status_word = st_rebuild_cycles;
    endcase
  end

endmodule
