// ----------------------------------------------------------------------------
// fdu_config.sv  Configuration operations and their replies
// ----------------------------------------------------------------------------

module fdu_config
  import fdu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Issue
  input  logic         config_issue,
  input  logic [3:0]   p3_opcode,
  input  logic [127:0] p3_operand,
  input  logic [63:0]  p3_meta,
  output logic         config_busy,
  output logic         config_waiting,

  // P6
  input  logic         config_at_p6,
  input  logic [55:0]  cache_read_entry,
  output logic         config_cache_write,
  output logic [55:0]  config_entry,

  // Reply
  output logic         reply_valid,
  output logic         reply_error,
  output logic [55:0]  reply_data,
  output logic [63:0]  reply_meta,
  output logic         config_done,

  // Local card
  output logic [4:0]   local_card,

  // Director
  output logic         cfg_valid,
  output logic [3:0]   cfg_opcode,
  output logic [127:0] cfg_operand,
  input  logic         cfg_done,
  input  logic         cfg_error,
  input  logic [7:0]   cfg_data,

  // Seeds
  output logic         seed_write,
  output logic [2:0]   seed_word,
  output logic [63:0]  seed_data,

  // Status
  output logic [2:0]   status_select,
  input  logic [31:0]  status_word
);

  logic [3:0]   opcode;
  logic [127:0] operand;
  logic [63:0]  meta;
  logic         operation_clk;

  logic         director_operation;
  logic         seed_refused;
  logic         now_error;
  logic [55:0]  now_data;

  // Operation register
  fdu_clock_gate u_operation_gate (
    .clk       (clk),
    .enable    (config_issue | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    opcode  <= p3_opcode;
    operand <= p3_operand;
    meta    <= p3_meta;
  end

  // Progress
  assign director_operation = (opcode == OPCODE_MEMBERSHIP)
                            | (opcode == OPCODE_CARD)
                            | (opcode == OPCODE_DIRECTOR_READ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_busy    <= 1'b0;
      config_waiting <= 1'b0;
    end else begin
      if (config_issue) begin
        config_busy <= 1'b1;
      end else if (reply_valid) begin
        config_busy <= 1'b0;
      end
      if (cfg_valid) begin
        config_waiting <= 1'b1;
      end else if (cfg_done) begin
        config_waiting <= 1'b0;
      end
    end
  end

  // Director operations
  assign cfg_valid   = config_at_p6 & director_operation;
  assign cfg_opcode  = opcode;
  assign cfg_operand = operand;

  // Seeds
  assign seed_refused = operand[2:0] == 3'd7;
  assign seed_write   = config_at_p6 & (opcode == OPCODE_SEED) & ~seed_refused;
  assign seed_word    = operand[2:0];
  assign seed_data    = operand[127:64];

  // Local card
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_card <= 5'd0;
    end else if (config_at_p6 && opcode == OPCODE_LOCAL_CARD) begin
      local_card <= operand[4:0];
    end
  end

  // Cache operations
  assign config_cache_write = opcode == OPCODE_CACHE_WRITE;
  assign config_entry       = operand[119:64];
  assign status_select      = operand[2:0];

  // Immediate replies
  always_comb begin
    now_error = 1'b0;
    now_data  = '0;
    case (opcode)
      OPCODE_LOCAL_CARD,
      OPCODE_CACHE_WRITE: begin
        now_data = '0;
      end
      OPCODE_SEED: begin
        now_error = seed_refused;
        now_data  = seed_refused ? ERROR_REFUSED : '0;
      end
      OPCODE_CACHE_READ: begin
        now_data = cache_read_entry;
      end
      OPCODE_STATUS: begin
        now_data = {24'b0, status_word};
      end
      default: begin
        now_error = 1'b1;
        now_data  = ERROR_OPCODE;
      end
    endcase
  end

  // Reply
  always_comb begin
    if (config_waiting) begin
      reply_valid = cfg_done;
      reply_error = cfg_error;
      reply_data  = '0;
      if (cfg_error) begin
        reply_data = ERROR_REFUSED;
      end else if (opcode == OPCODE_DIRECTOR_READ) begin
        reply_data = {48'b0, cfg_data};
      end
    end else begin
      reply_valid = config_at_p6 & ~director_operation;
      reply_error = now_error;
      reply_data  = now_data;
    end
  end

  assign reply_meta  = meta;
  assign config_done = reply_valid;

endmodule
