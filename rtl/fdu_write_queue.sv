// ----------------------------------------------------------------------------
// fdu_write_queue.sv  Cache write queue with row coalescing
// ----------------------------------------------------------------------------

module fdu_write_queue
  import fdu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // P4 issue
  input  logic                  issue_read,
  input  logic [9:0]            issue_set,
  input  logic [3:0]            read_bank,

  // P6 push
  input  logic [9:0]            p6_set,
  input  logic                  p6_same_set,
  input  logic                  push_valid,
  input  logic                  push_macro,
  input  logic [127:0]          push_data,

  // P5 correction rows
  output logic [1:0]            queued_valid,
  output logic [1:0][127:0]     queued_row,

  // Clear sequence
  input  logic                  clear_write,
  input  logic [7:0]            clear_row,

  // Bank write port
  output logic [3:0][1:0]       bank_write,
  output logic [7:0]            write_row,
  output logic [127:0]          write_data,

  output logic [3:0]            count
);

  localparam int DEPTH = WRITE_QUEUE_DEPTH;

  logic [DEPTH-1:0]          valid;
  logic [DEPTH-1:0]          valid_next;
  logic [DEPTH-1:0][9:0]     slot_set;
  logic [DEPTH-1:0]          slot_macro;
  logic [DEPTH-1:0][127:0]   slot_data;
  logic [DEPTH-1:0]          slot_write;
  logic [DEPTH-1:0]          slot_clk;

  logic [1:0][DEPTH-1:0]     p5_select;
  logic [1:0][DEPTH-1:0]     p6_select;
  logic                      last_push;
  logic                      last_macro;
  logic [DEPTH-1:0]          last_slot;

  logic [1:0][DEPTH-1:0]     match;
  logic                      issue_same_set;
  logic [1:0][DEPTH-1:0]     target;
  logic [1:0]                target_found;
  logic [DEPTH-1:0]          free_slot;
  logic [DEPTH-1:0]          push_slot;
  logic                      push_allocates;

  logic [DEPTH-1:0]          candidate;
  logic [9:0]                candidate_set;
  logic                      candidate_macro;
  logic [127:0]              candidate_data;
  logic                      staged_valid;
  logic [DEPTH-1:0]          staged_slot;
  logic [9:0]                staged_set;
  logic                      staged_macro;
  logic [127:0]              staged_data;
  logic                      staged_stale;
  logic [DEPTH-1:0]          drain;
  logic [DEPTH-1:0]          released;
  logic                      freed;
  logic                      drain_valid;

  // Coalescing target of the P6 operation
  // The slot just written by the previous operation holds this row if both
  // operations share a set, and it is not in p6_select, which was formed a
  // cycle before that write.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (p6_same_set & last_push & (last_macro == m[0])) begin
        target[m] = last_slot;
      end else begin
        target[m] = p6_select[m] & valid;
      end
      target_found[m] = |target[m];
    end
  end

  // Free slot
  always_comb begin
    free_slot = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_slot = '0;
        free_slot[i] = 1'b1;
      end
    end
  end

  // Push
  assign push_allocates = push_valid & ~target_found[push_macro];
  assign push_slot      = target_found[push_macro] ? target[push_macro] : free_slot;
  assign slot_write     = push_valid ? push_slot : '0;

  // Drain
  // The next write is staged in a register, so that the macros take row and
  // data straight from flops and only the write enables wait for this
  // cycle's read. The staged slot is never staged twice in a row, so a
  // write held by reads of its bank lets the others through. A slot stays
  // valid, and visible to the correction, until its write is done. A slot
  // merged into after staging stays valid and drains again.
  assign drain_valid = staged_valid & ~read_bank[staged_set[1:0]];
  assign drain       = drain_valid ? staged_slot : '0;
  assign released    = staged_stale ? '0 : drain;

  always_comb begin
    candidate = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (valid[i] && !staged_slot[i]) begin
        candidate = '0;
        candidate[i] = 1'b1;
      end
    end
  end

  always_comb begin
    candidate_set   = '0;
    candidate_macro = 1'b0;
    candidate_data  = '0;
    for (int i = 0; i < DEPTH; i++) begin
      candidate_set   = candidate_set   | (candidate[i] ? slot_set[i] : '0);
      candidate_macro = candidate_macro | (candidate[i] & slot_macro[i]);
      candidate_data  = candidate_data  | (candidate[i] ? slot_data[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      staged_slot  <= '0;
      staged_stale <= 1'b0;
    end else begin
      staged_valid <= |candidate;
      staged_slot  <= candidate;
      staged_stale <= |(candidate & slot_write);
    end
  end

  // The queue is empty during the clear, so the staged data is zero then
  always_ff @(posedge clk) begin
    staged_set   <= candidate_set;
    staged_macro <= candidate_macro;
    staged_data  <= candidate_data;
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  // Slots
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    fdu_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_write[i] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[i])
    );

    logic [9:0]   set;
    logic         macro;
    logic [127:0] data;

    always_ff @(posedge slot_clk[i]) begin
      set   <= p6_set;
      macro <= push_macro;
      data  <= push_data;
    end

    assign slot_set[i]   = set;
    assign slot_macro[i] = macro;
    assign slot_data[i]  = data;
  end

  // Last push
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_push <= 1'b0;
    end else begin
      last_push <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_macro <= push_macro;
    last_slot  <= push_slot;
  end

  // P4 match
  // The P6 write of this cycle lands after the compare, so its slot joins the
  // match when it carries the issuing operation's set.
  assign issue_same_set = issue_set == p6_set;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int i = 0; i < DEPTH; i++) begin
        match[m][i] = (valid[i] & (slot_set[i] == issue_set) & (slot_macro[i] == m[0]))
                    | (issue_same_set & slot_write[i] & (push_macro == m[0]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p5_select    <= '0;
      p6_select    <= '0;
      queued_valid <= '0;
    end else begin
      p5_select <= issue_read ? match : '0;
      p6_select <= p5_select;
      for (int m = 0; m < 2; m++) begin
        queued_valid[m] <= issue_read & (|match[m]);
      end
    end
  end

  // P5 correction rows
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      queued_row[m]   = '0;
      for (int i = 0; i < DEPTH; i++) begin
        queued_row[m] = queued_row[m] | (p5_select[m][i] ? slot_data[i] : '0);
      end
    end
  end

  // Bank write port
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int m = 0; m < 2; m++) begin
        bank_write[b][m] = clear_write
                         | (drain_valid & (staged_set[1:0] == b[1:0]) & (staged_macro == m[0]));
      end
    end
  end

  assign write_row  = clear_write ? clear_row : staged_set[9:2];
  assign write_data = staged_data;

  // Occupancy
  // A slot released and merged into in one cycle stays valid
  assign valid_next = (valid & ~released) | slot_write;

  assign freed = |(released & ~slot_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push_allocates && !freed) begin
      count <= count + 4'd1;
    end else if (freed && !push_allocates) begin
      count <= count - 4'd1;
    end
  end

  // Checks
  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push_allocates && (&valid)));
  count_matches: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    count == 4'($countones(valid)));
  clear_data_zero: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(clear_write && staged_data != '0));
  no_read_conflict: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(drain_valid && read_bank[staged_set[1:0]]));

endmodule
