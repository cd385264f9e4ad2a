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
  localparam int SEGMENTS = 4;

  logic [COUNTERS-1:0]                increment;
  logic [COUNTERS-1:0][SEGMENTS-1:1]  carry;
  logic [COUNTERS-1:0][31:0]          count;

  // Counters
  // The counts arrive late in P6 and are taken a cycle later. Each byte
  // above the lowest takes its carry a cycle after the lowest byte steps,
  // judged from all the bytes below it then, so no carry chain runs
  // through the counter. A status read comes at least four cycles after the
  // last operation before it, so neither delay shows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment <= {count_dropped, count_applied, count_moved_eviction};
    end
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[c][7:0] <= '0;
      end else if (increment[c]) begin
        count[c][7:0] <= count[c][7:0] + 8'd1;
      end
    end

    for (genvar k = 1; k < SEGMENTS; k++) begin : g_byte
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          carry[c][k]        <= 1'b0;
          count[c][8*k +: 8] <= '0;
        end else begin
          carry[c][k] <= increment[c] & (&count[c][8*k-1:0]);
          if (carry[c][k]) begin
            count[c][8*k +: 8] <= count[c][8*k +: 8] + 8'd1;
          end
        end
      end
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
