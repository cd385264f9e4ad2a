// ----------------------------------------------------------------------------
// fdu_issue.sv  P4 issue, reservations and the global stall
// ----------------------------------------------------------------------------

module fdu_issue
  import fdu_pkg::*;
#(
  parameter int INDEX_WIDTH = $clog2(TRACKER_DEPTH)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // P3 register
  input  logic                   p3_valid,
  input  logic                   p3_config,
  input  logic [3:0]             p3_opcode,
  input  logic [63:0]            p3_meta,
  input  logic [11:0]            p3_cache_address,
  input  logic [31:0]            p3_sig,
  input  logic [15:0]            p3_dir_hash,
  input  logic                   sig_next_valid,
  input  logic                   sig_next_packet,

  // Tracker
  input  logic                   match_hold,
  input  logic                   change_ready,
  input  logic                   tracker_all_pending,
  input  logic [31:0]            change_signature,
  input  logic [4:0]             change_owner,
  input  logic [7:0]             change_epoch,
  input  logic [INDEX_WIDTH-1:0] change_index,
  output logic                   change_issue,

  // Occupancy behind issue
  input  logic [3:0]             verdict_count,
  input  logic [3:0]             write_count,
  input  logic                   p6_valid,
  input  logic                   p6_verdict,
  input  logic                   config_busy,
  input  logic                   config_waiting,

  // Global stall
  output logic                   stall,

  // Configuration taken from P3
  output logic                   config_issue,

  // Macro read
  output logic                   issue_read,
  output logic [9:0]             issue_set,
  output logic [3:0]             read_bank,
  output logic [7:0]             read_row,

  // Director lookup
  output logic                   lk_valid,
  output logic [15:0]            lk_dir_hash,

  // P5 register
  output logic                   p5_valid,
  output logic                   p5_lookup,
  output logic                   p5_change,
  output logic                   p5_config,
  output logic [31:0]            p5_signature,
  output logic [9:0]             p5_set,
  output logic [1:0]             p5_way,
  output logic [63:0]            p5_meta,
  output logic [4:0]             p5_owner,
  output logic [7:0]             p5_epoch,
  output logic [INDEX_WIDTH-1:0] p5_index
);

  logic       take_p3;
  logic       issue;
  logic       config_reads;
  logic       change_blocked;
  logic       write_room_now;

  logic       next_valid;
  logic       next_config;
  logic [2:0] verdicts_in_flight;
  logic [2:0] writes_in_flight;
  logic       verdict_room;
  logic       write_room;
  logic       quiet;
  logic [3:0] wait_count;
  logic       change_waited;
  logic       change_forced;
  logic       hold;
  logic       stall_next;

  // Slot owner
  // The P3 operation must be taken in every cycle without a stall, so a
  // change issues only into a held or empty slot.
  assign take_p3        = p3_valid & ~stall;
  assign change_blocked = (p3_valid & p3_config) | config_busy;
  assign write_room_now = ({1'b0, write_count} + {4'b0, p5_valid} + {4'b0, p6_valid}) <= 5'd7;
  assign change_issue   = change_ready & ~take_p3 & ~change_blocked & write_room_now;
  assign issue          = take_p3 | change_issue;
  assign config_issue   = take_p3 & p3_config;

  // Macro read
  assign config_reads = (p3_opcode == OPCODE_CACHE_READ) | (p3_opcode == OPCODE_CACHE_WRITE);
  assign issue_read   = change_issue | (take_p3 & (~p3_config | config_reads));

  always_comb begin
    if (!take_p3) begin
      issue_set = change_signature[9:0];
    end else if (p3_config) begin
      issue_set = p3_cache_address[11:2];
    end else begin
      issue_set = p3_sig[9:0];
    end
  end

  always_comb begin
    read_bank = '0;
    read_bank[issue_set[1:0]] = issue_read;
  end

  assign read_row = issue_set[9:2];

  // Director lookup
  assign lk_valid    = take_p3 & ~p3_config;
  assign lk_dir_hash = p3_dir_hash;

  // P5 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p5_valid  <= 1'b0;
      p5_lookup <= 1'b0;
      p5_change <= 1'b0;
      p5_config <= 1'b0;
    end else begin
      p5_valid  <= issue;
      p5_lookup <= take_p3 & ~p3_config;
      p5_change <= change_issue;
      p5_config <= take_p3 & p3_config;
    end
  end

  always_ff @(posedge clk) begin
    p5_signature <= take_p3 ? p3_sig : change_signature;
    p5_set       <= issue_set;
    p5_way       <= p3_cache_address[1:0];
    p5_meta      <= p3_meta;
    p5_owner     <= change_owner;
    p5_epoch     <= change_epoch;
    p5_index     <= change_index;
  end

  // Change priority
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (!change_ready || change_issue) begin
      wait_count <= '0;
    end else if (wait_count != 4'd15) begin
      wait_count <= wait_count + 4'd1;
    end
  end

  assign change_waited = wait_count == 4'd15;
  assign change_forced = change_ready & ~change_issue & (change_waited | tracker_all_pending);

  // Reservations for the operation that would issue next cycle
  assign verdicts_in_flight = {2'b0, take_p3}
                            + {2'b0, p5_lookup | p5_config}
                            + {2'b0, p6_verdict}
                            + {2'b0, config_waiting};
  assign writes_in_flight   = {2'b0, issue} + {2'b0, p5_valid} + {2'b0, p6_valid};
  assign verdict_room       = ({1'b0, verdict_count} + {2'b0, verdicts_in_flight}) <= 5'd7;
  assign write_room         = ({1'b0, write_count} + {2'b0, writes_in_flight}) <= 5'd7;

  // Serialization
  assign quiet = ~issue & ~p5_valid & ~p6_valid & (write_count == 4'd0) & ~config_busy;

  // Global stall
  // A waiting change never holds a configuration operation, which blocks
  // changes until it has taken effect.
  assign next_valid  = stall ? p3_valid  : sig_next_valid;
  assign next_config = stall ? p3_config : ~sig_next_packet;
  assign hold        = match_hold
                     | ~verdict_room
                     | ~write_room
                     | (next_config & ~quiet)
                     | (change_forced & ~next_config);
  assign stall_next  = next_valid & hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

endmodule
