// ----------------------------------------------------------------------------
// fdu.sv  Flow owner and director unit, top level
// ----------------------------------------------------------------------------

module fdu
  import fdu_pkg::*;
(
  input  logic         clk,
  input  logic         bp_clk,
  input  logic         rst_n,
  input  logic         bp_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [319:0] desc_key,
  input  logic [63:0]  desc_meta,

  output logic         verdict_valid,
  input  logic         verdict_ready,
  output logic [127:0] verdict_data,

  input  logic         bp_rx_valid,
  input  logic [127:0] bp_rx_data,
  output logic         bp_rx_credit,

  output logic         bp_tx_valid,
  output logic [127:0] bp_tx_data,
  input  logic         bp_tx_credit
);

  localparam int INDEX_WIDTH = $clog2(TRACKER_DEPTH);

  // --------------------------------------------------------------------------
  // Nets
  // --------------------------------------------------------------------------

  // Resets
  logic                    core_rst_n;
  logic                    link_rst_n_bp;
  logic                    link_rst_n_core;

  // Front end
  logic                    ready_reg;
  logic                    desc_transfer;
  logic                    stall;
  logic                    config_done;
  logic                    p1_valid;
  logic                    p1_config;
  logic [3:0]              p1_opcode;
  logic [63:0]             p1_meta;
  logic [319:0]            p1_key;
  logic                    seed_write;
  logic [2:0]              seed_word;
  logic [63:0]             seed_data;
  logic [31:0]             sig_next;
  logic                    sig_next_valid;
  logic                    sig_next_packet;
  logic                    p3_valid;
  logic                    p3_config;
  logic [3:0]              p3_opcode;
  logic [63:0]             p3_meta;
  logic [127:0]            p3_operand;
  logic [31:0]             p3_sig;
  logic [15:0]             p3_dir_hash;

  // Director
  logic                    clear_busy;
  logic                    lk_valid;
  logic [15:0]             lk_dir_hash;
  logic [7:0]              lk_entry;
  logic [31:0]             lk_members;
  logic                    cfg_valid;
  logic [3:0]              cfg_opcode;
  logic [127:0]            cfg_operand;
  logic                    cfg_done;
  logic                    cfg_error;
  logic [7:0]              cfg_data;
  logic                    st_busy;
  logic                    st_select;
  logic [7:0]              st_epoch;
  logic [31:0]             st_active_members;
  logic [31:0]             st_members;
  logic [31:0]             st_rebuild_cycles;

  // Backplane
  logic                    rx_valid;
  logic [31:0]             rx_signature;
  logic [4:0]              rx_owner;
  logic [7:0]              rx_epoch;
  logic [15:0]             rx_tag;
  logic                    rx_pop;
  logic                    tx_ready;
  logic                    tx_push;
  logic [31:0]             tx_signature;
  logic [4:0]              tx_owner;
  logic [7:0]              tx_epoch;
  logic                    tx_applied;
  logic [15:0]             tx_tag;
  logic [31:0]             st_unknown;

  // Tracker
  logic                    match_hold;
  logic                    change_ready;
  logic                    tracker_all_pending;
  logic [31:0]             change_signature;
  logic [4:0]              change_owner;
  logic [7:0]              change_epoch;
  logic [INDEX_WIDTH-1:0]  change_index;
  logic                    change_issue;
  logic                    result_valid;
  logic [INDEX_WIDTH-1:0]  result_index;
  logic                    result_applied;

  // Issue and P5
  logic                    config_issue;
  logic                    issue_read;
  logic [9:0]              issue_set;
  logic [3:0]              read_bank;
  logic [7:0]              read_row;
  logic                    p5_valid;
  logic                    p5_lookup;
  logic                    p5_change;
  logic                    p5_config;
  logic [31:0]             p5_signature;
  logic [9:0]              p5_set;
  logic [1:0]              p5_way;
  logic [63:0]             p5_meta;
  logic [4:0]              p5_owner;
  logic [7:0]              p5_epoch;
  logic [INDEX_WIDTH-1:0]  p5_index;

  // Cache banks
  logic [3:0][1:0]         bank_write;
  logic [7:0]              write_row;
  logic [127:0]            write_data;
  logic [1:0]              queued_valid;
  logic [1:0][127:0]       queued_row;
  cache_entry_t [3:0][3:0] bank_entry;
  logic [3:0][3:0]         bank_hit;
  logic [3:0][3:0]         bank_distance_zero;
  logic [3:0][3:0]         bank_distance_max;
  logic [3:0][3:0][3:0]    bank_older;

  // P6
  logic                    p6_valid;
  logic                    p6_verdict;
  logic [9:0]              p6_set;
  logic                    p6_same_set;
  logic                    push_valid;
  logic                    push_macro;
  logic [127:0]            push_data;
  logic                    verdict_push;
  logic [127:0]            verdict_word;
  logic [7:0]              counter;
  logic [7:0]              counter_next;
  logic                    count_moved_eviction;
  logic                    count_applied;
  logic                    count_dropped;
  logic [3:0]              verdict_count;
  logic [3:0]              write_count;

  // Configuration, status and clear
  logic                    config_busy;
  logic                    config_waiting;
  logic                    config_at_p6;
  logic [55:0]             cache_read_entry;
  logic                    config_cache_write;
  logic [55:0]             config_entry;
  logic                    reply_valid;
  logic                    reply_error;
  logic [55:0]             reply_data;
  logic [63:0]             reply_meta;
  logic [4:0]              local_card;
  logic [2:0]              status_select;
  logic [31:0]             status_word;
  logic                    core_clearing;
  logic                    clear_write;
  logic [7:0]              clear_row;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  fdu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  fdu_reset_sync u_link_reset_bp (
    .clk       (bp_clk),
    .rst_in_n  (bp_rst_n),
    .test_mode (test_mode),
    .rst_out_n (link_rst_n_bp)
  );

  fdu_reset_sync u_link_reset_core (
    .clk       (clk),
    .rst_in_n  (bp_rst_n),
    .test_mode (test_mode),
    .rst_out_n (link_rst_n_core)
  );

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  // The input unit sees transfers only, because its own ready_reg is still
  // high while the clear holds desc_ready low.
  assign desc_ready    = ready_reg & core_rst_n & ~core_clearing;
  assign desc_transfer = desc_valid & desc_ready;
  assign scan_out      = 16'b0;

  // --------------------------------------------------------------------------
  // Front end, P0 to P3
  // --------------------------------------------------------------------------

  fdu_input u_input (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .desc_valid  (desc_transfer),
    .desc_key    (desc_key),
    .desc_meta   (desc_meta),
    .ready_reg   (ready_reg),
    .stall       (stall),
    .config_done (config_done),
    .p1_valid    (p1_valid),
    .p1_config   (p1_config),
    .p1_opcode   (p1_opcode),
    .p1_meta     (p1_meta),
    .p1_key      (p1_key)
  );

  fdu_hash u_hash (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .stall           (stall),
    .p1_valid        (p1_valid),
    .p1_config       (p1_config),
    .p1_opcode       (p1_opcode),
    .p1_meta         (p1_meta),
    .p1_key          (p1_key),
    .seed_write      (seed_write),
    .seed_word       (seed_word),
    .seed_data       (seed_data),
    .sig_next        (sig_next),
    .sig_next_valid  (sig_next_valid),
    .sig_next_packet (sig_next_packet),
    .p3_valid        (p3_valid),
    .p3_config       (p3_config),
    .p3_opcode       (p3_opcode),
    .p3_meta         (p3_meta),
    .p3_operand      (p3_operand),
    .p3_sig          (p3_sig),
    .p3_dir_hash     (p3_dir_hash)
  );

  // --------------------------------------------------------------------------
  // Director
  // --------------------------------------------------------------------------

  fdu_director u_director (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .clear_busy        (clear_busy),
    .lk_valid          (lk_valid),
    .lk_dir_hash       (lk_dir_hash),
    .lk_entry          (lk_entry),
    .lk_members        (lk_members),
    .cfg_valid         (cfg_valid),
    .cfg_opcode        (cfg_opcode),
    .cfg_operand       (cfg_operand),
    .cfg_done          (cfg_done),
    .cfg_error         (cfg_error),
    .cfg_data          (cfg_data),
    .st_busy           (st_busy),
    .st_select         (st_select),
    .st_epoch          (st_epoch),
    .st_active_members (st_active_members),
    .st_members        (st_members),
    .st_rebuild_cycles (st_rebuild_cycles)
  );

  // --------------------------------------------------------------------------
  // Backplane
  // --------------------------------------------------------------------------

  fdu_backplane u_backplane (
    .clk             (clk),
    .bp_clk          (bp_clk),
    .scan_en         (scan_en),
    .core_rst_n      (core_rst_n),
    .link_rst_n_core (link_rst_n_core),
    .link_rst_n_bp   (link_rst_n_bp),
    .core_clearing   (core_clearing),
    .bp_rx_valid     (bp_rx_valid),
    .bp_rx_data      (bp_rx_data),
    .bp_rx_credit    (bp_rx_credit),
    .bp_tx_valid     (bp_tx_valid),
    .bp_tx_data      (bp_tx_data),
    .bp_tx_credit    (bp_tx_credit),
    .rx_valid        (rx_valid),
    .rx_signature    (rx_signature),
    .rx_owner        (rx_owner),
    .rx_epoch        (rx_epoch),
    .rx_tag          (rx_tag),
    .rx_pop          (rx_pop),
    .tx_ready        (tx_ready),
    .tx_push         (tx_push),
    .tx_signature    (tx_signature),
    .tx_owner        (tx_owner),
    .tx_epoch        (tx_epoch),
    .tx_applied      (tx_applied),
    .tx_tag          (tx_tag),
    .st_unknown      (st_unknown)
  );

  // --------------------------------------------------------------------------
  // Tracker
  // --------------------------------------------------------------------------

  fdu_tracker u_tracker (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .rx_valid            (rx_valid),
    .rx_signature        (rx_signature),
    .rx_owner            (rx_owner),
    .rx_epoch            (rx_epoch),
    .rx_tag              (rx_tag),
    .rx_pop              (rx_pop),
    .stall               (stall),
    .sig_next            (sig_next),
    .sig_next_valid      (sig_next_valid),
    .sig_next_packet     (sig_next_packet),
    .match_hold          (match_hold),
    .verdict_push        (verdict_push),
    .change_ready        (change_ready),
    .tracker_all_pending (tracker_all_pending),
    .change_signature    (change_signature),
    .change_owner        (change_owner),
    .change_epoch        (change_epoch),
    .change_index        (change_index),
    .change_issue        (change_issue),
    .result_valid        (result_valid),
    .result_index        (result_index),
    .result_applied      (result_applied),
    .tx_ready            (tx_ready),
    .tx_push             (tx_push),
    .tx_signature        (tx_signature),
    .tx_owner            (tx_owner),
    .tx_epoch            (tx_epoch),
    .tx_applied          (tx_applied),
    .tx_tag              (tx_tag)
  );

  // --------------------------------------------------------------------------
  // Issue, P4
  // --------------------------------------------------------------------------

  fdu_issue u_issue (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .p3_valid            (p3_valid),
    .p3_config           (p3_config),
    .p3_opcode           (p3_opcode),
    .p3_meta             (p3_meta),
    .p3_cache_address    (p3_operand[11:0]),
    .p3_sig              (p3_sig),
    .p3_dir_hash         (p3_dir_hash),
    .sig_next_valid      (sig_next_valid),
    .sig_next_packet     (sig_next_packet),
    .match_hold          (match_hold),
    .change_ready        (change_ready),
    .tracker_all_pending (tracker_all_pending),
    .change_signature    (change_signature),
    .change_owner        (change_owner),
    .change_epoch        (change_epoch),
    .change_index        (change_index),
    .change_issue        (change_issue),
    .verdict_count       (verdict_count),
    .write_count         (write_count),
    .p6_valid            (p6_valid),
    .p6_verdict          (p6_verdict),
    .config_busy         (config_busy),
    .config_waiting      (config_waiting),
    .stall               (stall),
    .config_issue        (config_issue),
    .issue_read          (issue_read),
    .issue_set           (issue_set),
    .read_bank           (read_bank),
    .read_row            (read_row),
    .lk_valid            (lk_valid),
    .lk_dir_hash         (lk_dir_hash),
    .p5_valid            (p5_valid),
    .p5_lookup           (p5_lookup),
    .p5_change           (p5_change),
    .p5_config           (p5_config),
    .p5_signature        (p5_signature),
    .p5_set              (p5_set),
    .p5_way              (p5_way),
    .p5_meta             (p5_meta),
    .p5_owner            (p5_owner),
    .p5_epoch            (p5_epoch),
    .p5_index            (p5_index)
  );

  // --------------------------------------------------------------------------
  // Cache banks and write queue, P4 and P5
  // --------------------------------------------------------------------------

  fdu_write_queue u_write_queue (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .issue_read   (issue_read),
    .issue_set    (issue_set),
    .read_bank    (read_bank),
    .p6_set       (p6_set),
    .p6_same_set  (p6_same_set),
    .push_valid   (push_valid),
    .push_macro   (push_macro),
    .push_data    (push_data),
    .queued_valid (queued_valid),
    .queued_row   (queued_row),
    .clear_write  (clear_write),
    .clear_row    (clear_row),
    .bank_write   (bank_write),
    .write_row    (write_row),
    .write_data   (write_data),
    .count        (write_count)
  );

  fdu_cache_bank u_bank0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .read_enable       (read_bank[0]),
    .read_row          (read_row),
    .write_enable      (bank_write[0]),
    .write_row         (write_row),
    .write_data        (write_data),
    .compare_signature (p5_signature),
    .counter           (counter),
    .counter_next      (counter_next),
    .queued_valid      (queued_valid),
    .queued_row        (queued_row),
    .set_entry         (bank_entry[0]),
    .set_hit           (bank_hit[0]),
    .set_distance_zero (bank_distance_zero[0]),
    .set_distance_max  (bank_distance_max[0]),
    .set_older         (bank_older[0])
  );

  fdu_cache_bank u_bank1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .read_enable       (read_bank[1]),
    .read_row          (read_row),
    .write_enable      (bank_write[1]),
    .write_row         (write_row),
    .write_data        (write_data),
    .compare_signature (p5_signature),
    .counter           (counter),
    .counter_next      (counter_next),
    .queued_valid      (queued_valid),
    .queued_row        (queued_row),
    .set_entry         (bank_entry[1]),
    .set_hit           (bank_hit[1]),
    .set_distance_zero (bank_distance_zero[1]),
    .set_distance_max  (bank_distance_max[1]),
    .set_older         (bank_older[1])
  );

  fdu_cache_bank u_bank2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .read_enable       (read_bank[2]),
    .read_row          (read_row),
    .write_enable      (bank_write[2]),
    .write_row         (write_row),
    .write_data        (write_data),
    .compare_signature (p5_signature),
    .counter           (counter),
    .counter_next      (counter_next),
    .queued_valid      (queued_valid),
    .queued_row        (queued_row),
    .set_entry         (bank_entry[2]),
    .set_hit           (bank_hit[2]),
    .set_distance_zero (bank_distance_zero[2]),
    .set_distance_max  (bank_distance_max[2]),
    .set_older         (bank_older[2])
  );

  fdu_cache_bank u_bank3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .read_enable       (read_bank[3]),
    .read_row          (read_row),
    .write_enable      (bank_write[3]),
    .write_row         (write_row),
    .write_data        (write_data),
    .compare_signature (p5_signature),
    .counter           (counter),
    .counter_next      (counter_next),
    .queued_valid      (queued_valid),
    .queued_row        (queued_row),
    .set_entry         (bank_entry[3]),
    .set_hit           (bank_hit[3]),
    .set_distance_zero (bank_distance_zero[3]),
    .set_distance_max  (bank_distance_max[3]),
    .set_older         (bank_older[3])
  );

  // --------------------------------------------------------------------------
  // Decision, P6
  // --------------------------------------------------------------------------

  fdu_decide u_decide (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .p5_valid             (p5_valid),
    .p5_lookup            (p5_lookup),
    .p5_change            (p5_change),
    .p5_config            (p5_config),
    .p5_signature         (p5_signature),
    .p5_set               (p5_set),
    .p5_way               (p5_way),
    .p5_meta              (p5_meta),
    .p5_owner             (p5_owner),
    .p5_epoch             (p5_epoch),
    .p5_index             (p5_index),
    .bank_entry           (bank_entry),
    .bank_hit             (bank_hit),
    .bank_distance_zero   (bank_distance_zero),
    .bank_distance_max    (bank_distance_max),
    .bank_older           (bank_older),
    .lk_entry             (lk_entry),
    .lk_members           (lk_members),
    .local_card           (local_card),
    .config_cache_write   (config_cache_write),
    .config_entry         (config_entry),
    .reply_valid          (reply_valid),
    .reply_error          (reply_error),
    .reply_data           (reply_data),
    .reply_meta           (reply_meta),
    .config_at_p6         (config_at_p6),
    .cache_read_entry     (cache_read_entry),
    .p6_valid             (p6_valid),
    .p6_verdict           (p6_verdict),
    .p6_set               (p6_set),
    .p6_same_set          (p6_same_set),
    .push_valid           (push_valid),
    .push_macro           (push_macro),
    .push_data            (push_data),
    .verdict_push         (verdict_push),
    .verdict_word         (verdict_word),
    .counter              (counter),
    .counter_next         (counter_next),
    .result_valid         (result_valid),
    .result_index         (result_index),
    .result_applied       (result_applied),
    .count_moved_eviction (count_moved_eviction),
    .count_applied        (count_applied),
    .count_dropped        (count_dropped)
  );

  // --------------------------------------------------------------------------
  // Verdict queue, P7
  // --------------------------------------------------------------------------

  fdu_verdict_queue u_verdict_queue (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .push          (verdict_push),
    .push_word     (verdict_word),
    .verdict_valid (verdict_valid),
    .verdict_ready (verdict_ready),
    .verdict_data  (verdict_data),
    .count         (verdict_count)
  );

  // --------------------------------------------------------------------------
  // Configuration, status and clear
  // --------------------------------------------------------------------------

  fdu_config u_config (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .config_issue       (config_issue),
    .p3_opcode          (p3_opcode),
    .p3_operand         (p3_operand),
    .p3_meta            (p3_meta),
    .config_busy        (config_busy),
    .config_waiting     (config_waiting),
    .config_at_p6       (config_at_p6),
    .cache_read_entry   (cache_read_entry),
    .config_cache_write (config_cache_write),
    .config_entry       (config_entry),
    .reply_valid        (reply_valid),
    .reply_error        (reply_error),
    .reply_data         (reply_data),
    .reply_meta         (reply_meta),
    .config_done        (config_done),
    .local_card         (local_card),
    .cfg_valid          (cfg_valid),
    .cfg_opcode         (cfg_opcode),
    .cfg_operand        (cfg_operand),
    .cfg_done           (cfg_done),
    .cfg_error          (cfg_error),
    .cfg_data           (cfg_data),
    .seed_write         (seed_write),
    .seed_word          (seed_word),
    .seed_data          (seed_data),
    .status_select      (status_select),
    .status_word        (status_word)
  );

  fdu_status u_status (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .count_moved_eviction (count_moved_eviction),
    .count_applied        (count_applied),
    .count_dropped        (count_dropped),
    .local_card           (local_card),
    .st_busy              (st_busy),
    .st_select            (st_select),
    .st_epoch             (st_epoch),
    .st_active_members    (st_active_members),
    .st_members           (st_members),
    .st_rebuild_cycles    (st_rebuild_cycles),
    .st_unknown           (st_unknown),
    .status_select        (status_select),
    .status_word          (status_word)
  );

  fdu_clear u_clear (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .clear_busy    (clear_busy),
    .core_clearing (core_clearing),
    .clear_write   (clear_write),
    .clear_row     (clear_row)
  );

endmodule
