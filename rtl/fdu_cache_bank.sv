// ----------------------------------------------------------------------------
// fdu_cache_bank.sv  Cache bank with its macros, compare and set register
// ----------------------------------------------------------------------------

module fdu_cache_bank
  import fdu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,

  // P4 read
  input  logic                  read_enable,
  input  logic [7:0]            read_row,

  // Write port
  input  logic [1:0]            write_enable,
  input  logic [7:0]            write_row,
  input  logic [127:0]          write_data,

  // P5 correction and compare
  input  logic [31:0]           compare_signature,
  input  logic [7:0]            counter,
  input  logic [7:0]            counter_next,
  input  logic [1:0]            queued_valid,
  input  logic [1:0][127:0]     queued_row,

  // P5 register
  output cache_entry_t [3:0]    set_entry,
  output logic [3:0]            set_hit,
  output logic [3:0]            set_distance_zero,
  output logic [3:0]            set_distance_max,
  output logic [3:0][3:0]       set_older
);

  logic [1:0][127:0]  read_data;
  logic               read_done;
  logic [1:0][127:0]  corrected_row;
  cache_entry_t [3:0] entry;
  logic [3:0]         hit;
  logic [3:0]         wrapped;
  logic [3:0]         distance_zero;
  logic [3:0]         distance_max;
  logic [3:0][3:0]    older;
  logic               holding;
  logic               set_enable;
  logic               set_clk;

  // Macros
  fdu_sram_cache u_ram0 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (read_enable | write_enable[0]),
    .write     (write_enable[0]),
    .addr      (read_enable ? read_row : write_row),
    .wdata     (write_data),
    .rdata     (read_data[0])
  );

  fdu_sram_cache u_ram1 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (read_enable | write_enable[1]),
    .write     (write_enable[1]),
    .addr      (read_enable ? read_row : write_row),
    .wdata     (write_data),
    .rdata     (read_data[1])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_enable;
    end
  end

  // Correction by queued writes
  // Every write leaves the reserved bits at 0, so they are not carried on.
  // The set register, the write queue and the row build drop them.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      corrected_row[m] = queued_valid[m] ? queued_row[m] : read_data[m];
    end
    entry = corrected_row;
    for (int w = 0; w < 4; w++) begin
      entry[w].reserved = '0;
    end
  end

  // Four-way compare
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      hit[w] = entry[w].valid & (entry[w].signature == compare_signature);
    end
  end

  // Age order
  // A way whose age lies above the counter has wrapped, so it is older than
  // every way that has not. Within each group the smaller age is older.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      wrapped[w]       = entry[w].age > counter;
      distance_zero[w] = entry[w].age == counter;
      distance_max[w]  = entry[w].age == counter_next;
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i == j) begin
          older[i][j] = 1'b0;
        end else if (wrapped[i] != wrapped[j]) begin
          older[i][j] = wrapped[i];
        end else begin
          older[i][j] = entry[i].age < entry[j].age;
        end
      end
    end
  end

  // Set register
  // A bank that was not read loads zeros, so the decision takes the set
  // of the P6 operation as the OR of the four banks, with no select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= 1'b0;
    end else begin
      holding <= read_done;
    end
  end

  assign set_enable = read_done | holding | ~rst_n;

  fdu_clock_gate u_set_gate (
    .clk       (clk),
    .enable    (set_enable),
    .scan_en   (scan_en),
    .gated_clk (set_clk)
  );

  always_ff @(posedge set_clk) begin
    set_entry         <= read_done ? entry         : '0;
    set_hit           <= read_done ? hit           : '0;
    set_distance_zero <= read_done ? distance_zero : '0;
    set_distance_max  <= read_done ? distance_max  : '0;
    set_older         <= read_done ? older         : '0;
  end

endmodule
