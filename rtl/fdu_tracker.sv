// ----------------------------------------------------------------------------
// fdu_tracker.sv  Owner-change tracker with match and acknowledgements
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

  logic [DEPTH-1:0]              alloc_slot;
  logic [DEPTH-1:0]              issue_slot;
  logic [DEPTH-1:0]              ack_slot;
  logic [DEPTH-1:0]              second_slot;
  logic [INDEX_WIDTH-1:0]        issue_pointer;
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
  logic [DEPTH-1:0]              ready_next;
  logic                          ready_current;
  logic                          ready_second;
  logic                          current_allocated;
  logic                          second_allocated;
  logic [31:0]                   second_signature;
  logic [4:0]                    second_owner;
  logic [7:0]                    second_epoch;
  logic                          result_taken;
  logic [INDEX_WIDTH-1:0]        result_slot;
  logic                          result_bit;
  logic                          descriptor_passes;
  logic [2:0]                    in_flight;
  logic [2:0]                    in_flight_next;

  logic [DEPTH-1:0]              signature_match;
  logic [DEPTH-1:0]              match_vector;
  logic [DEPTH-1:0]              match_next;

  // Pop into a free entry
  assign rx_pop = rx_valid & (used_count != FULL);

  assign allocate    = rx_pop ? alloc_slot : '0;
  assign applied_now = change_issue ? issue_slot : '0;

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

  // The P6 result is taken a cycle late, which only delays the
  // acknowledgement.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_taken <= 1'b0;
    end else begin
      result_taken <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_slot <= result_index;
    result_bit  <= result_applied;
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
        if (result_taken && result_slot == INDEX_WIDTH'(i)) begin
          done[i]           <= 1'b1;
          applied_result[i] <= result_bit;
        end else if (tx_push && ack_slot[i]) begin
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
  // One-hot pointers select entries without a decoder. The issue pointer
  // is also kept as a number for the pipeline.
  assign second_slot = {issue_slot[DEPTH-2:0], issue_slot[DEPTH-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_slot    <= DEPTH'(1);
      issue_slot    <= DEPTH'(1);
      ack_slot      <= DEPTH'(1);
      issue_pointer <= '0;
      used_count    <= '0;
      pending_count <= '0;
    end else begin
      if (rx_pop) begin
        alloc_slot <= {alloc_slot[DEPTH-2:0], alloc_slot[DEPTH-1]};
      end
      if (change_issue) begin
        issue_slot    <= second_slot;
        issue_pointer <= (issue_pointer == LAST) ? '0 : issue_pointer + 1'b1;
      end
      if (tx_push) begin
        ack_slot <= {ack_slot[DEPTH-2:0], ack_slot[DEPTH-1]};
      end
      used_count    <= used_count + (INDEX_WIDTH + 1)'(rx_pop) - (INDEX_WIDTH + 1)'(tx_push);
      pending_count <= pending_count + (INDEX_WIDTH + 1)'(rx_pop) - (INDEX_WIDTH + 1)'(change_issue);
    end
  end

  // Oldest unapplied change
  // The head change and the one behind it are selected from flops, and the
  // issue of this cycle only picks between them, so that issue takes its
  // address straight from registers.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ready_next[i] = pending_next[i] & (outstanding_next[i] == 3'd0);
    end
  end

  assign ready_current = |(issue_slot & ready_next);
  assign ready_second  = |(second_slot & ready_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      change_ready <= 1'b0;
    end else begin
      change_ready <= change_issue ? ready_second : ready_current;
    end
  end

  always_comb begin
    second_signature = '0;
    second_owner     = '0;
    second_epoch     = '0;
    for (int i = 0; i < DEPTH; i++) begin
      second_signature = second_signature | (second_slot[i] ? entry_signature[i] : '0);
      second_owner     = second_owner     | (second_slot[i] ? entry_owner[i]     : '0);
      second_epoch     = second_epoch     | (second_slot[i] ? entry_epoch[i]     : '0);
    end
  end

  // A change popped into the head entry in this cycle is taken from the port
  assign current_allocated = rx_pop & |(issue_slot & alloc_slot);
  assign second_allocated  = rx_pop & |(second_slot & alloc_slot);

  always_ff @(posedge clk) begin
    if (change_issue && !second_allocated) begin
      change_signature <= second_signature;
      change_owner     <= second_owner;
      change_epoch     <= second_epoch;
    end else if (change_issue || current_allocated) begin
      change_signature <= rx_signature;
      change_owner     <= rx_owner;
      change_epoch     <= rx_epoch;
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
  always_comb begin
    tx_signature = '0;
    tx_owner     = '0;
    tx_epoch     = '0;
    tx_applied   = 1'b0;
    tx_tag       = '0;
    for (int i = 0; i < DEPTH; i++) begin
      tx_signature = tx_signature | (ack_slot[i] ? entry_signature[i] : '0);
      tx_owner     = tx_owner     | (ack_slot[i] ? entry_owner[i]     : '0);
      tx_epoch     = tx_epoch     | (ack_slot[i] ? entry_epoch[i]     : '0);
      tx_applied   = tx_applied   | (ack_slot[i] & applied_result[i]);
      tx_tag       = tx_tag       | (ack_slot[i] ? entry_tag[i]       : '0);
    end
  end

  assign tx_push = |(ack_slot & done) & tx_ready;

  // Checks
  in_flight_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(verdict_push && in_flight == 3'd0));
  result_once: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(result_taken && done[result_slot]));

endmodule
