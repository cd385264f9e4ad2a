// ----------------------------------------------------------------------------
// fdu_verdict_queue.sv  P7 verdict queue with registered outputs
// ----------------------------------------------------------------------------

module fdu_verdict_queue
  import fdu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [127:0] push_word,

  output logic         verdict_valid,
  input  logic         verdict_ready,
  output logic [127:0] verdict_data,

  output logic [3:0]   count
);

  // The output register is the first of the eight entries
  localparam int SLOTS = VERDICT_DEPTH - 1;

  logic [SLOTS-1:0][127:0] slot_data;
  logic [SLOTS-1:0]        slot_clk;
  logic [SLOTS-1:0]        slot_write;
  logic [SLOTS-1:0]        head;
  logic [SLOTS-1:0]        tail;
  logic [2:0]              stored;
  logic [127:0]            head_data;

  logic                    take;
  logic                    output_free;
  logic                    from_slots;
  logic                    bypass;
  logic                    to_slots;

  assign take        = verdict_valid & verdict_ready;
  assign output_free = ~verdict_valid | take;
  assign from_slots  = output_free & (stored != 3'd0);
  assign bypass      = output_free & (stored == 3'd0) & push;
  assign to_slots    = push & ~bypass;

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
    end else if (output_free) begin
      verdict_valid <= from_slots | push;
    end
  end

  always_comb begin
    head_data = '0;
    for (int i = 0; i < SLOTS; i++) begin
      head_data = head_data | (head[i] ? slot_data[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (from_slots) begin
      verdict_data <= head_data;
    end else if (bypass) begin
      verdict_data <= push_word;
    end
  end

  // Slots
  assign slot_write = to_slots ? tail : '0;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    fdu_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_write[i] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[i])
    );

    logic [127:0] data;

    always_ff @(posedge slot_clk[i]) begin
      data <= push_word;
    end

    assign slot_data[i] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head   <= SLOTS'(1);
      tail   <= SLOTS'(1);
      stored <= '0;
    end else begin
      if (from_slots) begin
        head <= {head[SLOTS-2:0], head[SLOTS-1]};
      end
      if (to_slots) begin
        tail <= {tail[SLOTS-2:0], tail[SLOTS-1]};
      end
      stored <= stored + {2'b0, to_slots} - {2'b0, from_slots};
    end
  end

  assign count = {3'b0, verdict_valid} + {1'b0, stored};

  // Checks
  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(to_slots && stored == 3'(SLOTS) && !from_slots));

endmodule
