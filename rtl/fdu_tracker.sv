// ----------------------------------------------------------------------------
// fdu_tracker.sv  Owner-change tracker: ordering, match and acknowledgements
// ----------------------------------------------------------------------------

module fdu_tracker
  import fdu_pkg::*;
#(
  parameter int DEPTH       = TRACKER_DEPTH,
  parameter int INDEX_WIDTH = $clog2(DEPTH)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Receive FIFO head
  input  logic                   rx_valid,
  input  logic [31:0]            rx_signature,
  input  logic [4:0]             rx_owner,
  input  logic [7:0]             rx_epoch,
  input  logic [15:0]            rx_tag,
  output logic                   rx_pop,

  // Descriptor at P3
  input  logic                   stall,
  input  logic [31:0]            sig_next,
  input  logic                   sig_next_valid,
  input  logic                   sig_next_packet,
  output logic                   match_hold,

  // Descriptors entering the verdict queue
  input  logic                   verdict_push,

  // Issue
  output logic                   change_ready,
  output logic                   tracker_all_pending,
  output logic [31:0]            change_signature,
  output logic [4:0]             change_owner,
  output logic [7:0]             change_epoch,
  output logic [INDEX_WIDTH-1:0] change_index,
  input  logic                   change_issue,

  // P6 result
  input  logic                   result_valid,
  input  logic [INDEX_WIDTH-1:0] result_index,
  input  logic                   result_applied,

  // Transmit FIFO
  input  logic                   tx_ready,
  output logic                   tx_push,
  output logic [31:0]            tx_signature,
  output logic [4:0]             tx_owner,
  output logic [7:0]             tx_epoch,
  output logic                   tx_applied,
  output logic [15:0]            tx_tag
);

  localparam logic [INDEX_WIDTH-1:0] LAST = INDEX_WIDTH'(DEPTH - 1);
  localparam logic [INDEX_WIDTH:0]   FULL = (INDEX_WIDTH + 1)'(DEPTH);

  logic [INDEX_WIDTH-1:0]        alloc_pointer;
  logic [INDEX_WIDTH-1:0]        issue_pointer;
  logic [INDEX_WIDTH-1:0]        ack_pointer;
  logic [INDEX_WIDTH-1:0]        head_next;
  logic [INDEX_WIDTH:0]          used_count;
  logic [INDEX_WIDTH:0]          pending_count;

  logic [DEPTH-1:0]              pending;
  logic [DEPTH-1:0]              pending_next;
  logic [DEPTH-1:0]              done;
  logic [DEPTH-1:0]              applied_result;
  logic [DEPTH-1:0][2:0]         outstanding;
  logic [DEPTH-1:0][2:0]         outstanding_next;
  logic [DEPTH-1:0][31:0]        entry_signature;
  logic [DEPTH-1:0][4:0]         entry_owner;
  logic [DEPTH-1:0][7:0]         entry_epoch;
  logic [DEPTH-1:0][15:0]        entry_tag;
  logic [DEPTH-1:0]              entry_clk;

  logic [DEPTH-1:0]              allocate;
  logic [DEPTH-1:0]              applied_now;
  logic                          descriptor_passes;
  logic [2:0]                    in_flight;
  logic [2:0]                    in_flight_next;

  logic [DEPTH-1:0]              signature_match;
  logic [DEPTH-1:0]              match_vector;
  logic [DEPTH-1:0]              match_next;

  // Pop into a free entry
  assign rx_pop = rx_valid & (used_count != FULL);

  always_comb begin
    allocate    = '0;
    applied_now = '0;
    allocate[alloc_pointer]    = rx_pop;
    applied_now[issue_pointer] = change_issue;
  end

  // Descriptors between P3 and the verdict queue
  // A descriptor that passes P3 in the cycle of a pop counts as earlier, so
  // the new entry takes the count after this cycle.
  assign descriptor_passes = sig_next_valid & ~stall;
  assign in_flight_next    = in_flight + {2'b0, descriptor_passes} - {2'b0, verdict_push};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight_next;
    end
  end

  // Entry state
  always_comb begin
    pending_next = (pending & ~applied_now) | allocate;
    for (int i = 0; i < DEPTH; i++) begin
      if (allocate[i]) begin
        outstanding_next[i] = in_flight_next;
      end else if (verdict_push && outstanding[i] != 3'd0) begin
        outstanding_next[i] = outstanding[i] - 3'd1;
      end else begin
        outstanding_next[i] = outstanding[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending        <= '0;
      done           <= '0;
      applied_result <= '0;
      outstanding    <= '0;
    end else begin
      pending     <= pending_next;
      outstanding <= outstanding_next;
      for (int i = 0; i < DEPTH; i++) begin
        if (result_valid && result_index == INDEX_WIDTH'(i)) begin
          done[i]           <= 1'b1;
          applied_result[i] <= result_applied;
        end else if (tx_push && ack_pointer == INDEX_WIDTH'(i)) begin
          done[i] <= 1'b0;
        end
      end
    end
  end

  // Entry payload
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [31:0] signature;
    logic [4:0]  owner;
    logic [7:0]  epoch;
    logic [15:0] tag;

    fdu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (allocate[i] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      signature <= rx_signature;
      owner     <= rx_owner;
      epoch     <= rx_epoch;
      tag       <= rx_tag;
    end

    assign entry_signature[i] = signature;
    assign entry_owner[i]     = owner;
    assign entry_epoch[i]     = epoch;
    assign entry_tag[i]       = tag;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
      issue_pointer <= '0;
      ack_pointer   <= '0;
      used_count    <= '0;
      pending_count <= '0;
    end else begin
      if (rx_pop) begin
        alloc_pointer <= (alloc_pointer == LAST) ? '0 : alloc_pointer + 1'b1;
      end
      issue_pointer <= head_next;
      if (tx_push) begin
        ack_pointer <= (ack_pointer == LAST) ? '0 : ack_pointer + 1'b1;
      end
      used_count    <= used_count + {{INDEX_WIDTH{1'b0}}, rx_pop} - {{INDEX_WIDTH{1'b0}}, tx_push};
      pending_count <= pending_count + {{INDEX_WIDTH{1'b0}}, rx_pop} - {{INDEX_WIDTH{1'b0}}, change_issue};
    end
  end

  // Oldest unapplied change
  // The head change is registered from the entry that the issue pointer
  // names next, so that issue takes its address straight from flops.
  assign head_next = !change_issue         ? issue_pointer
                   : (issue_pointer == LAST) ? '0
                   : issue_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      change_ready <= 1'b0;
    end else begin
      change_ready <= pending_next[head_next] & (outstanding_next[head_next] == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (allocate[head_next]) begin
      change_signature <= rx_signature;
      change_owner     <= rx_owner;
      change_epoch     <= rx_epoch;
    end else begin
      change_signature <= entry_signature[head_next];
      change_owner     <= entry_owner[head_next];
      change_epoch     <= entry_epoch[head_next];
    end
  end

  assign tracker_all_pending = pending_count == FULL;
  assign change_index        = issue_pointer;

  // P3 match
  // The vector of a held packet only loses bits, as entries are applied, so
  // an entry reused by a later change never holds it.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      signature_match[i] = entry_signature[i] == sig_next;
    end
  end

  assign match_next = stall ? (match_vector & ~applied_now)
                            : (signature_match & pending & ~applied_now & {DEPTH{sig_next_packet}});
  assign match_hold = |match_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_vector <= '0;
    end else begin
      match_vector <= match_next;
    end
  end

  // Acknowledgement
  assign tx_push      = done[ack_pointer] & tx_ready;
  assign tx_signature = entry_signature[ack_pointer];
  assign tx_owner     = entry_owner[ack_pointer];
  assign tx_epoch     = entry_epoch[ack_pointer];
  assign tx_applied   = applied_result[ack_pointer];
  assign tx_tag       = entry_tag[ack_pointer];

  // Checks
  in_flight_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    !(verdict_push && in_flight == 3'd0));
  result_once: assert property (@(posedge clk) disable iff (!rst_n)
    !(result_valid && done[result_index]));

endmodule
