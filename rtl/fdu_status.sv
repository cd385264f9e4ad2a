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

  // Moved evictions, changes applied, changes dropped
  localparam int COUNTERS = 3;

  logic [COUNTERS-1:0]       increment;
  logic [COUNTERS-1:0]       carry;
  logic [COUNTERS-1:0][15:0] count_low;
  logic [COUNTERS-1:0][15:0] count_high;
  logic [COUNTERS-1:0][31:0] count;

  // Counters
  // The counts arrive late in P6 and are taken a cycle later, and the upper
  // half takes its carry a cycle after the lower half wraps. A status read
  // comes at least three cycles after the last operation before it, so
  // neither delay shows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment  <= '0;
      carry      <= '0;
      count_low  <= '0;
      count_high <= '0;
    end else begin
      increment <= {count_dropped, count_applied, count_moved_eviction};
      for (int c = 0; c < COUNTERS; c++) begin
        carry[c] <= increment[c] & (&count_low[c]);
        if (increment[c]) begin
          count_low[c] <= count_low[c] + 16'd1;
        end
        if (carry[c]) begin
          count_high[c] <= count_high[c] + 16'd1;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      count[c] = {count_high[c], count_low[c]};
    end
  end

  // Register select
  always_comb begin
    case (status_select)
      3'd0:    status_word = {11'b0, local_card, st_epoch, 6'b0, st_select, st_busy};
      3'd1:    status_word = st_active_members;
      3'd2:    status_word = st_members;
      3'd3:    status_word = count[0];
      3'd4:    status_word = count[1];
      3'd5:    status_word = count[2];
      3'd6:    status_word = st_unknown;
      default: status_word = st_rebuild_cycles;
    endcase
  end

endmodule
