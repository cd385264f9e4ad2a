// ----------------------------------------------------------------------------
// fdu_decide.sv  P6 decision with correction, victim, verdict and write
// ----------------------------------------------------------------------------

module fdu_decide
  import fdu_pkg::*;
#(
  parameter int INDEX_WIDTH = $clog2(TRACKER_DEPTH)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // P5 register
  input  logic                   p5_valid,
  input  logic                   p5_lookup,
  input  logic                   p5_change,
  input  logic                   p5_config,
  input  logic [31:0]            p5_signature,
  input  logic [9:0]             p5_set,
  input  logic [1:0]             p5_way,
  input  logic [63:0]            p5_meta,
  input  logic [4:0]             p5_owner,
  input  logic [7:0]             p5_epoch,
  input  logic [INDEX_WIDTH-1:0] p5_index,

  // Bank set registers
  input  cache_entry_t [3:0][3:0] bank_entry,
  input  logic [3:0][3:0]        bank_hit,
  input  logic [3:0][3:0]        bank_distance_zero,
  input  logic [3:0][3:0]        bank_distance_max,
  input  logic [3:0][3:0][3:0]   bank_older,

  // Director entry
  input  logic [7:0]             lk_entry,
  input  logic [31:0]            lk_members,

  // Configuration
  input  logic [4:0]             local_card,
  input  logic                   config_cache_write,
  input  logic [55:0]            config_entry,
  input  logic                   reply_valid,
  input  logic                   reply_error,
  input  logic [55:0]            reply_data,
  input  logic [63:0]            reply_meta,
  output logic                   config_at_p6,
  output logic [55:0]            cache_read_entry,

  // P6 state for issue and the write queue
  output logic                   p6_valid,
  output logic                   p6_verdict,
  output logic [9:0]             p6_set,
  output logic                   p6_same_set,

  // Write queue push
  output logic                   push_valid,
  output logic                   push_macro,
  output logic [127:0]           push_data,

  // Verdict queue push
  output logic                   verdict_push,
  output logic [127:0]           verdict_word,

  // Install counter for the P5 compare
  output logic [7:0]             counter,
  output logic [7:0]             counter_next,

  // Change result
  output logic                   result_valid,
  output logic [INDEX_WIDTH-1:0] result_index,
  output logic                   result_applied,

  // Status counts
  output logic                   count_moved_eviction,
  output logic                   count_applied,
  output logic                   count_dropped
);

  // P6 register
  logic                   p6_lookup;
  logic                   p6_change;
  logic                   p6_config;
  logic [31:0]            p6_signature;
  logic [1:0]             p6_way;
  logic [63:0]            p6_meta;
  logic [4:0]             p6_owner;
  logic [7:0]             p6_epoch;
  logic [INDEX_WIDTH-1:0] p6_index;

  // Previous write
  logic                   same_set;
  logic                   last_matches;
  logic                   last_install;
  cache_entry_t           last_entry;

  // Corrected set
  cache_entry_t [3:0]     set_entry;
  logic [3:0]             set_hit;
  logic [3:0]             set_distance_zero;
  logic [3:0]             set_distance_max;
  logic [3:0][3:0]        set_older;
  logic [3:0]             override;
  cache_entry_t [3:0]     entry;
  logic [3:0]             hit;
  logic [3:0]             hit_way;
  logic [3:0][3:0]        older;

  // Victim
  logic [3:0]             valid;
  logic [3:0]             moved;
  logic [3:0]             lowest_invalid;
  logic [3:0][3:0]        beats;
  logic [3:0]             oldest;
  logic [3:0]             victim;

  // Decision
  cache_entry_t           hit_entry;
  logic [3:0]             member;
  logic                   hit_any;
  logic                   hit_member;
  logic                   stale;
  logic                   hit_local;
  logic                   director_valid;
  logic [4:0]             director_card;
  logic                   director_local;
  logic [7:0]             epoch_step;
  logic                   epoch_newer;
  logic                   drop;
  logic                   change_local;

  logic                   write;
  logic                   install;
  logic [3:0]             target;
  cache_entry_t           new_entry;
  logic                   target_macro;
  logic                   target_odd;
  cache_entry_t           partner_low;
  cache_entry_t           partner_high;
  cache_entry_t           target_entry;

  logic [2:0]             kind;
  logic                   verdict_hit;
  logic                   verdict_role;
  logic [4:0]             verdict_owner;
  logic [7:0]             verdict_epoch;

  // Correction by the operation ahead
  // The operation now at P6 pushes its row after the P5 read of the one
  // behind it, so the way that it writes is marked here and taken from its
  // new entry in the next cycle.
  assign same_set = p5_valid & p6_valid & (p5_set == p6_set);

  always_ff @(posedge clk) begin
    last_matches <= new_entry.valid & (new_entry.signature == p5_signature);
  end

  // P6 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p6_valid    <= 1'b0;
      p6_lookup   <= 1'b0;
      p6_change   <= 1'b0;
      p6_config   <= 1'b0;
      p6_same_set <= 1'b0;
      override    <= '0;
    end else begin
      p6_valid    <= p5_valid;
      p6_lookup   <= p5_lookup;
      p6_change   <= p5_change;
      p6_config   <= p5_config;
      p6_same_set <= same_set;
      override    <= write ? {4{same_set}} & target : '0;
    end
  end

  always_ff @(posedge clk) begin
    p6_signature <= p5_signature;
    p6_set       <= p5_set;
    p6_way       <= p5_way;
    p6_meta      <= p5_meta;
    p6_owner     <= p5_owner;
    p6_epoch     <= p5_epoch;
    p6_index     <= p5_index;
  end

  assign p6_verdict   = p6_lookup | p6_config;
  assign config_at_p6 = p6_config;

  // Bank select
  always_comb begin
    set_entry         = '0;
    set_hit           = '0;
    set_distance_zero = '0;
    set_distance_max  = '0;
    set_older         = '0;
    for (int b = 0; b < 4; b++) begin
      set_entry         = set_entry         | bank_entry[b];
      set_hit           = set_hit           | bank_hit[b];
      set_distance_zero = set_distance_zero | bank_distance_zero[b];
      set_distance_max  = set_distance_max  | bank_distance_max[b];
      set_older         = set_older         | bank_older[b];
    end
  end

  // Correction by the previous write
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      entry[w]    = override[w] ? last_entry : set_entry[w];
      hit[w]      = override[w] ? last_matches : set_hit[w];
    end
  end

  assign hit_way[0] = hit[0];
  assign hit_way[1] = hit[1] & ~hit[0];
  assign hit_way[2] = hit[2] & ~hit[1] & ~hit[0];
  assign hit_way[3] = hit[3] & ~hit[2] & ~hit[1] & ~hit[0];

  // Age order after the previous install
  // An install by the previous operation moved the counter on by one since
  // the bank compared ages. A way at distance 255 then turns into the
  // newest, and the way just installed sits at distance 1.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i == j) begin
          older[i][j] = 1'b0;
        end else if (!last_install) begin
          older[i][j] = set_older[i][j];
        end else if (override[i]) begin
          older[i][j] = set_distance_max[j];
        end else if (override[j]) begin
          older[i][j] = ~set_distance_max[i] & ~set_distance_zero[i];
        end else begin
          older[i][j] = ~set_distance_max[i] & (set_distance_max[j] | set_older[i][j]);
        end
      end
    end
  end

  // Victim
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      valid[w] = entry[w].valid;
      moved[w] = entry[w].moved;
    end
  end

  assign lowest_invalid[0] = ~valid[0];
  assign lowest_invalid[1] = ~valid[1] & valid[0];
  assign lowest_invalid[2] = ~valid[2] & valid[1] & valid[0];
  assign lowest_invalid[3] = ~valid[3] & valid[2] & valid[1] & valid[0];

  // Oldest unmoved way first, then oldest, ties to the lower way
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i == j) begin
          beats[i][j] = 1'b1;
        end else if (moved[i] != moved[j]) begin
          beats[i][j] = moved[j];
        end else if (i < j) begin
          beats[i][j] = ~older[j][i];
        end else begin
          beats[i][j] = older[i][j];
        end
      end
      oldest[i] = &beats[i];
    end
  end

  assign victim = (&valid) ? oldest : lowest_invalid;

  // Hit entry
  always_comb begin
    hit_entry = '0;
    for (int w = 0; w < 4; w++) begin
      hit_entry = hit_entry | (hit_way[w] ? entry[w] : '0);
      member[w] = lk_members[entry[w].owner];
    end
  end

  assign hit_any    = |hit;
  assign hit_member = |(hit_way & member);
  assign stale      = hit_any & ~hit_member;
  assign hit_local  = hit_entry.owner == local_card;

  assign director_valid = lk_entry[7];
  assign director_card  = lk_entry[4:0];
  assign director_local = director_card == local_card;

  // Epoch of a change against a moved entry
  assign epoch_step   = p6_epoch - hit_entry.epoch;
  assign epoch_newer  = (epoch_step != 8'd0) & ~epoch_step[7];
  assign drop         = hit_any & hit_entry.moved & ~epoch_newer;
  assign change_local = p6_owner == local_card;

  // Write
  always_comb begin
    new_entry           = '0;
    new_entry.valid     = 1'b1;
    new_entry.signature = p6_signature;
    write               = 1'b0;
    install             = 1'b0;
    target              = hit_any ? hit_way : victim;
    if (p6_change) begin
      write           = ~drop;
      install         = ~hit_any;
      new_entry.role  = ~change_local;
      new_entry.moved = 1'b1;
      new_entry.owner = p6_owner;
      new_entry.epoch = p6_epoch;
      new_entry.age   = hit_any ? hit_entry.age : counter;
    end else if (p6_config) begin
      write     = config_cache_write;
      target    = '0;
      target[p6_way] = 1'b1;
      new_entry = {8'b0, config_entry};
    end else if (p6_lookup) begin
      write           = ~hit_member & director_valid;
      install         = write & ~stale;
      new_entry.role  = ~director_local;
      new_entry.owner = director_card;
      new_entry.age   = stale ? hit_entry.age : counter;
    end
  end

  // Row build
  assign target_macro = target[2] | target[3];
  assign target_odd   = target[1] | target[3];
  assign partner_low  = target_macro ? entry[2] : entry[0];
  assign partner_high = target_macro ? entry[3] : entry[1];
  assign push_valid   = write;
  assign push_macro   = target_macro;
  assign push_data    = target_odd ? {new_entry, partner_low} : {partner_high, new_entry};

  // Evicted way
  always_comb begin
    target_entry = '0;
    for (int w = 0; w < 4; w++) begin
      target_entry = target_entry | (target[w] ? entry[w] : '0);
    end
  end

  // Install counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter      <= 8'd0;
      counter_next <= 8'd1;
    end else if (install) begin
      counter      <= counter + 8'd1;
      counter_next <= counter_next + 8'd1;
    end
  end

  // Previous write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_install <= 1'b0;
    end else begin
      last_install <= install;
    end
  end

  always_ff @(posedge clk) begin
    last_entry <= new_entry;
  end

  // Verdict
  always_comb begin
    if (hit_member) begin
      kind          = hit_local ? KIND_LOCAL : KIND_REDIRECT;
      verdict_hit   = 1'b1;
      verdict_role  = hit_entry.role;
      verdict_owner = hit_entry.owner;
      verdict_epoch = hit_entry.epoch;
    end else if (director_valid) begin
      kind          = director_local ? KIND_LOCAL : KIND_REDIRECT;
      verdict_hit   = 1'b0;
      verdict_role  = ~director_local;
      verdict_owner = director_card;
      verdict_epoch = 8'd0;
    end else begin
      kind          = KIND_NO_OWNER;
      verdict_hit   = 1'b0;
      verdict_role  = 1'b0;
      verdict_owner = 5'd0;
      verdict_epoch = 8'd0;
    end
  end

  assign verdict_push = p6_lookup | reply_valid;

  always_comb begin
    if (reply_valid) begin
      verdict_word = {reply_meta, reply_error ? KIND_ERROR : KIND_REPLY, 5'b0, reply_data};
    end else begin
      verdict_word = {p6_meta, kind, verdict_hit, 5'b0, verdict_role, 1'b0,
                      verdict_owner, verdict_epoch, 8'b0, p6_signature};
    end
  end

  // Configuration read
  assign cache_read_entry = entry[p6_way][55:0];

  // Change result
  assign result_valid   = p6_change;
  assign result_index   = p6_index;
  assign result_applied = ~drop;

  // Status counts
  assign count_moved_eviction = install & target_entry.valid & target_entry.moved;
  assign count_applied        = p6_change & ~drop;
  assign count_dropped        = p6_change & drop;

  // Checks
  one_push: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(reply_valid && p6_lookup));

endmodule
