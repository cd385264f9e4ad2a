// ----------------------------------------------------------------------------
// fdu_model_pkg.sv  Transaction-level reference model of the unit
// ----------------------------------------------------------------------------

package fdu_model_pkg;

  // ----------------------------------------------------------------------------
  // Sizes, codes and reset values
  // ----------------------------------------------------------------------------

  localparam int SETS        = 1024;
  localparam int WAYS        = 4;
  localparam int SLOTS       = 2039;
  localparam int SLOT_SPACE  = 2048;
  localparam int CARDS       = 32;
  localparam int ERROR_LIMIT = 20;

  localparam bit [2:0] KIND_LOCAL    = 3'd0;
  localparam bit [2:0] KIND_REDIRECT = 3'd1;
  localparam bit [2:0] KIND_NO_OWNER = 3'd2;
  localparam bit [2:0] KIND_REPLY    = 3'd3;
  localparam bit [2:0] KIND_ERROR    = 3'd4;

  localparam bit [3:0] OP_MEMBERSHIP = 4'd1;
  localparam bit [3:0] OP_CARD       = 4'd2;
  localparam bit [3:0] OP_LOCAL      = 4'd3;
  localparam bit [3:0] OP_SEED       = 4'd4;
  localparam bit [3:0] OP_CACHE_READ = 4'd5;
  localparam bit [3:0] OP_CACHE_WRITE= 4'd6;
  localparam bit [3:0] OP_DIRECTOR   = 4'd7;
  localparam bit [3:0] OP_STATUS     = 4'd8;

  localparam bit [63:0] SEED_WORD     = 64'h9E3779B97F4A7C15;
  localparam bit [46:0] DIRECTOR_SEED = 47'h7F4A7C159E37;

  typedef bit [3:0][63:0] set_t;

  // ----------------------------------------------------------------------------
  // Error count and time shared by the bench
  // ----------------------------------------------------------------------------

  int unsigned bench_errors       = 0;
  longint      bench_cycle        = 0;
  longint      bench_accepted     = 0;
  longint      bench_verdict_head = 0;

  function automatic void bench_fail(string text);
    bench_errors++;
    $display("BENCH FAIL cycle %0d: %s", bench_cycle, text);
    if (bench_errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopping after %0d errors", bench_errors);
      $finish;
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Random numbers
  // ----------------------------------------------------------------------------

  // A generator of its own gives every simulator the same stimulus
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [63:0] next64();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function bit [31:0] next32();
      bit [63:0] value;
      value = next64();
      return value[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next32() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [319:0] key320();
      bit [319:0] key;
      // Each draw goes through a plain variable. The simulator can call a function twice on the
      // right of a part-select.
      for (int w = 0; w < 5; w++) begin
        bit [63:0] word;
        word = next64();
        key[64*w +: 64] = word;
      end
      return key;
    endfunction
  endclass

  // ----------------------------------------------------------------------------
  // Hashes
  // ----------------------------------------------------------------------------

  function automatic bit [350:0] reset_signature_seed();
    bit [350:0] seed;
    for (int w = 0; w < 5; w++)
      seed[64*w +: 64] = SEED_WORD;
    seed[350:320] = SEED_WORD[30:0];
    return seed;
  endfunction

  function automatic bit [319:0] canonical_key(bit [319:0] key);
    bit [143:0] endpoint_a;
    bit [143:0] endpoint_b;
    endpoint_a = key[143:0];
    endpoint_b = key[287:144];
    if (endpoint_b < endpoint_a)
      return {key[319:288], endpoint_a, endpoint_b};
    return key;
  endfunction

  function automatic bit [31:0] toeplitz_signature(bit [319:0] ck, bit [350:0] seed);
    bit [31:0] signature;
    for (int b = 0; b < 32; b++)
      signature[b] = ^(ck & seed[b +: 320]);
    return signature;
  endfunction

  function automatic bit [15:0] director_hash(bit [31:0] signature, bit [46:0] seed);
    bit [15:0] hash;
    for (int b = 0; b < 16; b++)
      hash[b] = ^(signature & seed[b +: 32]);
    return hash;
  endfunction

  function automatic int director_index(bit [15:0] hash);
    bit [31:0] product;
    product = {16'h0, hash} * 32'd2039;
    return int'(product >> 16);
  endfunction

  function automatic bit newer_epoch(bit [7:0] incoming, bit [7:0] held);
    bit [7:0] distance;
    distance = incoming - held;
    return distance >= 8'd1 && distance <= 8'd127;
  endfunction

  // ----------------------------------------------------------------------------
  // Cache entries and decisions
  // ----------------------------------------------------------------------------

  function automatic bit [63:0] make_entry(bit role, bit moved, bit [4:0] owner, bit [7:0] epoch,
                                           bit [7:0] age, bit [31:0] signature);
    return {8'h00, 1'b1, role, moved, owner, epoch, age, signature};
  endfunction

  function automatic int age_distance(bit [63:0] entry, bit [7:0] counter);
    bit [7:0] distance;
    distance = counter - entry[39:32];
    return int'(distance);
  endfunction

  // Victim choice
  function automatic int choose_victim(set_t ways, bit [7:0] counter);
    int best;
    int best_distance;
    for (int w = 0; w < WAYS; w++)
      if (!ways[w][55])
        return w;
    best = -1;
    best_distance = -1;
    for (int w = 0; w < WAYS; w++)
      if (!ways[w][53] && age_distance(ways[w], counter) > best_distance) begin
        best = w;
        best_distance = age_distance(ways[w], counter);
      end
    if (best >= 0)
      return best;
    for (int w = 0; w < WAYS; w++)
      if (age_distance(ways[w], counter) > best_distance) begin
        best = w;
        best_distance = age_distance(ways[w], counter);
      end
    return best;
  endfunction

  function automatic int find_way(set_t ways, bit [31:0] signature);
    for (int w = 0; w < WAYS; w++)
      if (ways[w][55] && ways[w][31:0] == signature)
        return w;
    return -1;
  endfunction

  typedef struct packed {
    bit [63:0] verdict;
    set_t      ways;
    bit        write;
    bit        installed;
    bit        moved_evicted;
  } packet_result_t;

  typedef struct packed {
    set_t ways;
    bit   write;
    bit   applied;
    bit   installed;
    bit   moved_evicted;
  } change_result_t;

  function automatic bit [63:0] packet_verdict(bit [2:0] kind, bit hit, bit role, bit [4:0] owner,
                                               bit [7:0] epoch, bit [31:0] signature);
    bit [63:0] verdict;
    verdict = '0;
    verdict[63:61] = kind;
    verdict[60] = hit;
    verdict[54] = role;
    verdict[52:48] = owner;
    verdict[47:40] = epoch;
    verdict[31:0] = signature;
    return verdict;
  endfunction

  function automatic packet_result_t decide_packet(set_t ways, bit [31:0] signature, bit [7:0] slot,
                                                   bit [31:0] members, bit [4:0] local_card,
                                                   bit [7:0] counter);
    packet_result_t result;
    int way;
    int victim;
    bit [4:0] owner;
    bit role;
    result = '0;
    result.ways = ways;
    way = find_way(ways, signature);

    // hit
    if (way >= 0 && members[ways[way][52:48]]) begin
      owner = ways[way][52:48];
      result.verdict = packet_verdict(owner == local_card ? KIND_LOCAL : KIND_REDIRECT, 1'b1,
                                      ways[way][54], owner, ways[way][47:40], signature);
      return result;
    end

    // miss or stale hit
    if (!slot[7]) begin
      result.verdict = packet_verdict(KIND_NO_OWNER, 1'b0, 1'b0, 5'd0, 8'd0, signature);
      return result;
    end
    owner = slot[4:0];
    role = owner != local_card;
    result.verdict = packet_verdict(owner == local_card ? KIND_LOCAL : KIND_REDIRECT, 1'b0, role,
                                    owner, 8'd0, signature);
    result.write = 1'b1;
    if (way >= 0) begin
      result.ways[way] = make_entry(role, 1'b0, owner, 8'd0, ways[way][39:32], signature);
      return result;
    end
    victim = choose_victim(ways, counter);
    result.moved_evicted = ways[victim][55] && ways[victim][53];
    result.ways[victim] = make_entry(role, 1'b0, owner, 8'd0, counter, signature);
    result.installed = 1'b1;
    return result;
  endfunction

  function automatic change_result_t decide_change(set_t ways, bit [31:0] signature, bit [4:0] owner,
                                                   bit [7:0] epoch, bit [4:0] local_card,
                                                   bit [7:0] counter);
    change_result_t result;
    int way;
    int victim;
    bit role;
    result = '0;
    result.ways = ways;
    role = owner != local_card;
    way = find_way(ways, signature);
    if (way >= 0 && ways[way][53] && !newer_epoch(epoch, ways[way][47:40]))
      return result;
    result.applied = 1'b1;
    result.write = 1'b1;
    if (way >= 0) begin
      result.ways[way] = make_entry(role, 1'b1, owner, epoch, ways[way][39:32], signature);
      return result;
    end
    victim = choose_victim(ways, counter);
    result.moved_evicted = ways[victim][55] && ways[victim][53];
    result.ways[victim] = make_entry(role, 1'b1, owner, epoch, counter, signature);
    result.installed = 1'b1;
    return result;
  endfunction

  // ----------------------------------------------------------------------------
  // Maglev population
  // ----------------------------------------------------------------------------

  function automatic int maglev_populate(bit [31:0] members, bit [10:0] offset [CARDS],
                                         bit [10:0] skip [CARDS], ref bit [7:0] slots [SLOT_SPACE]);
    int next [CARDS];
    bit taken [SLOTS];
    int filled;
    int candidates;
    int slot;
    for (int s = 0; s < SLOT_SPACE; s++)
      slots[s] = 8'h00;
    for (int s = 0; s < SLOTS; s++)
      taken[s] = 1'b0;
    for (int c = 0; c < CARDS; c++)
      next[c] = 0;
    filled = 0;
    candidates = 0;
    if (members == 0)
      return 0;
    while (filled < SLOTS) begin
      for (int c = 0; c < CARDS && filled < SLOTS; c++) begin
        if (members[c]) begin
          do begin
            slot = (int'(offset[c]) + next[c] * int'(skip[c])) % SLOTS;
            next[c]++;
            candidates++;
          end while (taken[slot]);
          taken[slot] = 1'b1;
          slots[slot] = {3'b100, 5'(c)};
          filled++;
        end
      end
    end
    return candidates;
  endfunction

  // ----------------------------------------------------------------------------
  // Owner changes in flight
  // ----------------------------------------------------------------------------

  // Descriptors from lo on may stand after the change, and those from hi on must
  typedef struct {
    int        tag;
    bit [31:0] signature;
    bit [4:0]  owner;
    bit [7:0]  epoch;
    longint    lo;
    longint    hi;
    bit        ack_seen;
    bit        ack_applied;
  } change_t;

  typedef struct {
    int   index;
    set_t value;
  } journal_t;

  // Order that explains a verdict
  typedef struct {
    int changes;
    bit swap;
    bit writes;
  } choice_t;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // ----------------------------------------------------------------------------
  // State of the unit after one serial order of operations
  // ----------------------------------------------------------------------------

  class fdu_state;

    // configuration
    bit [350:0] signature_seed;
    bit [46:0]  director_seed;
    bit [10:0]  offset [CARDS];
    bit [10:0]  skip [CARDS];
    bit [4:0]   local_card;
    bit [31:0]  written_members;

    // cache
    set_t       cache [SETS];
    bit [7:0]   install_counter;

    // director
    bit [7:0]   director [2][SLOT_SPACE];
    bit         select;
    bit [7:0]   table_epoch;
    bit [31:0]  active_members;

    // rebuild under way
    bit         rebuild_pending;
    bit [7:0]   rebuild_table [SLOT_SPACE];
    bit [7:0]   shadow_before [SLOT_SPACE];
    bit [31:0]  rebuild_members;
    longint     rebuild_start;
    int         rebuild_candidates;

    // status counters
    bit [31:0]  moved_evictions;
    bit [31:0]  changes_applied;
    bit [31:0]  changes_dropped;
    bit [31:0]  unknown_low;
    bit [31:0]  unknown_high;

    // owner changes in flight
    change_t    pending [$];
    bit         expected_ack [int];

    // trial orders
    bit         journaling;
    journal_t   journal [$];
    bit [7:0]   saved_counter;
    bit [31:0]  saved_moved;
    bit [31:0]  saved_applied;
    bit [31:0]  saved_dropped;

    // refuted state
    bit         failed;
    string      failure;
    int         swaps_seen;

    function new();
      core_reset();
      swaps_seen = 0;
    endfunction

    function fdu_state clone();
      fdu_state copy;
      copy = new();
      copy.signature_seed = signature_seed;
      copy.director_seed = director_seed;
      copy.offset = offset;
      copy.skip = skip;
      copy.local_card = local_card;
      copy.written_members = written_members;
      copy.cache = cache;
      copy.install_counter = install_counter;
      copy.director = director;
      copy.select = select;
      copy.table_epoch = table_epoch;
      copy.active_members = active_members;
      copy.rebuild_pending = rebuild_pending;
      copy.rebuild_table = rebuild_table;
      copy.shadow_before = shadow_before;
      copy.rebuild_members = rebuild_members;
      copy.rebuild_start = rebuild_start;
      copy.rebuild_candidates = rebuild_candidates;
      copy.moved_evictions = moved_evictions;
      copy.changes_applied = changes_applied;
      copy.changes_dropped = changes_dropped;
      copy.unknown_low = unknown_low;
      copy.unknown_high = unknown_high;
      copy.pending = pending;
      copy.expected_ack = expected_ack;
      copy.failed = failed;
      copy.failure = failure;
      copy.swaps_seen = swaps_seen;
      return copy;
    endfunction

    function void refute(string text);
      if (!failed) begin
        failed = 1'b1;
        failure = text;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    function void core_reset();
      signature_seed = reset_signature_seed();
      director_seed = DIRECTOR_SEED;
      for (int c = 0; c < CARDS; c++) begin
        offset[c] = 11'd0;
        skip[c] = 11'd1;
      end
      local_card = 5'd0;
      written_members = 32'h0;
      for (int s = 0; s < SETS; s++)
        cache[s] = '0;
      install_counter = 8'd0;
      for (int t = 0; t < 2; t++)
        for (int s = 0; s < SLOT_SPACE; s++)
          director[t][s] = 8'h00;
      select = 1'b0;
      table_epoch = 8'd0;
      active_members = 32'h0;
      rebuild_pending = 1'b0;
      rebuild_candidates = 0;
      moved_evictions = 32'h0;
      changes_applied = 32'h0;
      changes_dropped = 32'h0;
      unknown_low = 32'h0;
      unknown_high = 32'h0;
      pending.delete();
      expected_ack.delete();
      journaling = 1'b0;
      journal.delete();
      failed = 1'b0;
      failure = "";
    endfunction

    // ------------------------------------------------------------------------
    // Flow helpers
    // ------------------------------------------------------------------------

    function bit [31:0] signature_of(bit [319:0] key);
      return toeplitz_signature(canonical_key(key), signature_seed);
    endfunction

    function int slot_of(bit [31:0] signature);
      return director_index(director_hash(signature, director_seed));
    endfunction

    function int way_of(bit [31:0] signature);
      return find_way(cache[signature[9:0]], signature);
    endfunction

    function int find_free(bit [31:0] signature);
      for (int w = 0; w < WAYS; w++)
        if (!cache[signature[9:0]][w][55])
          return w;
      return -1;
    endfunction

    function bit [63:0] entry_of(bit [31:0] signature);
      int way;
      way = way_of(signature);
      if (way < 0)
        return 64'h0;
      return cache[signature[9:0]][way];
    endfunction

    // ------------------------------------------------------------------------
    // Journal for trial orders
    // ------------------------------------------------------------------------

    function void journal_begin();
      journaling = 1'b1;
      journal.delete();
      saved_counter = install_counter;
      saved_moved = moved_evictions;
      saved_applied = changes_applied;
      saved_dropped = changes_dropped;
    endfunction

    function void journal_undo();
      while (journal.size() > 0) begin
        journal_t step;
        step = journal.pop_back();
        cache[step.index] = step.value;
      end
      install_counter = saved_counter;
      moved_evictions = saved_moved;
      changes_applied = saved_applied;
      changes_dropped = saved_dropped;
      journaling = 1'b0;
    endfunction

    function void write_set(int index, set_t value);
      if (journaling)
        journal.push_back('{index, cache[index]});
      cache[index] = value;
    endfunction

    // ------------------------------------------------------------------------
    // Owner changes
    // ------------------------------------------------------------------------

    function void change_sent(int tag, bit [31:0] signature, bit [4:0] owner, bit [7:0] epoch,
                              longint lo);
      change_t change;
      change.tag = tag;
      change.signature = signature;
      change.owner = owner;
      change.epoch = epoch;
      change.lo = lo;
      change.hi = NEVER;
      change.ack_seen = 1'b0;
      change.ack_applied = 1'b0;
      pending.push_back(change);
    endfunction

    // Change lost with the receiver, or applied with its acknowledgement lost in the transmit FIFO
    function void change_lost(int tag);
      foreach (pending[i])
        if (pending[i].tag == tag) begin
          pending.delete(i);
          return;
        end
      if (expected_ack.exists(tag)) begin
        expected_ack.delete(tag);
        return;
      end
      refute($sformatf("change of tag %0d is never acknowledged, but packets saw it applied", tag));
    endfunction

    function void ack_seen(int tag, bit applied, longint accepted);
      if (expected_ack.exists(tag)) begin
        if (expected_ack[tag] != applied)
          refute($sformatf("acknowledgement of tag %0d: applied %0d, model %0d", tag, applied,
                           expected_ack[tag]));
        expected_ack.delete(tag);
        return;
      end
      foreach (pending[i]) begin
        if (pending[i].hi > accepted)
          pending[i].hi = accepted;
        if (pending[i].tag == tag) begin
          pending[i].ack_seen = 1'b1;
          pending[i].ack_applied = applied;
          return;
        end
      end
      refute($sformatf("acknowledgement of tag %0d, which the model does not hold", tag));
    endfunction

    function bit apply_change(change_t change);
      change_result_t result;
      int index;
      index = int'(change.signature[9:0]);
      result = decide_change(cache[index], change.signature, change.owner, change.epoch, local_card,
                             install_counter);
      if (result.write)
        write_set(index, result.ways);
      if (result.installed)
        install_counter++;
      if (result.moved_evicted)
        moved_evictions++;
      if (result.applied)
        changes_applied++;
      else
        changes_dropped++;
      return result.applied;
    endfunction

    function void finish_change(change_t change, bit applied);
      if (change.ack_seen) begin
        if (change.ack_applied != applied)
          refute($sformatf("acknowledgement of tag %0d (signature %h): applied %0d, model %0d",
                           change.tag, change.signature, change.ack_applied, applied));
      end
      else
        expected_ack[change.tag] = applied;
    endfunction

    function void place_first(int count);
      for (int k = 0; k < count; k++) begin
        change_t change;
        change = pending.pop_front();
        finish_change(change, apply_change(change));
      end
    endfunction

    function void place_forced(longint id);
      while (pending.size() > 0 && pending[0].hi <= id)
        place_first(1);
    endfunction

    function bit order_free(longint id);
      return pending.size() > 0 && pending[0].lo <= id;
    endfunction

    function bit order_free_in_set(longint id, int index);
      foreach (pending[i]) begin
        if (pending[i].lo > id)
          return 1'b0;
        if (int'(pending[i].signature[9:0]) == index)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit changes_touch_set(int first, int last, int index);
      for (int i = first; i < last && i < pending.size(); i++)
        if (int'(pending[i].signature[9:0]) == index)
          return 1'b1;
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Director
    // ------------------------------------------------------------------------

    function void start_rebuild(longint cycle);
      if (!rebuild_pending)
        for (int s = 0; s < SLOT_SPACE; s++)
          shadow_before[s] = director[!select][s];
      rebuild_members = written_members;
      rebuild_candidates = maglev_populate(written_members, offset, skip, rebuild_table);
      rebuild_pending = 1'b1;
      rebuild_start = cycle;
    endfunction

    function void commit_swap();
      for (int s = 0; s < SLOT_SPACE; s++)
        director[!select][s] = rebuild_table[s];
      select = !select;
      table_epoch++;
      active_members = rebuild_members;
      rebuild_pending = 1'b0;
      swaps_seen++;
    endfunction

    // A write during a rebuild restarts it. The model follows only a write that comes before
    // the earlier rebuild can have completed.
    function void rebuild_guard(longint cycle);
      if (rebuild_pending && cycle - rebuild_start > 56 + rebuild_candidates / 2)
        bench_fail("stimulus: director write while the outcome of a rebuild is unknown");
    endfunction

    // ------------------------------------------------------------------------
    // Packets
    // ------------------------------------------------------------------------

    function packet_result_t evaluate_packet(bit [31:0] signature, int slot, bit use_rebuild);
      bit [7:0] entry;
      bit [31:0] members;
      entry = use_rebuild ? rebuild_table[slot] : director[select][slot];
      members = use_rebuild ? rebuild_members : active_members;
      return decide_packet(cache[signature[9:0]], signature, entry, members, local_card,
                           install_counter);
    endfunction

    // Orders that explain a verdict
    function void packet_choices(longint id, bit [319:0] key, bit [63:0] meta, bit [127:0] seen,
                                 ref choice_t choices [$], output bit [127:0] expected);
      bit [31:0] signature;
      int slot;
      packet_result_t result;
      signature = signature_of(key);
      slot = slot_of(signature);
      place_forced(id);
      choices.delete();
      expected = {meta, evaluate_packet(signature, slot, 1'b0).verdict};
      journal_begin();
      for (int i = 0; ; i++) begin
        for (int swap = 0; swap < (rebuild_pending ? 2 : 1); swap++) begin
          result = evaluate_packet(signature, slot, swap[0]);
          if ({meta, result.verdict} == seen)
            choices.push_back('{i, swap[0], result.write});
        end
        if (i >= pending.size() || pending[i].lo > id)
          break;
        void'(apply_change(pending[i]));
      end
      journal_undo();
    endfunction

    function void commit_packet(longint id, bit [319:0] key, choice_t choice);
      bit [31:0] signature;
      int slot;
      packet_result_t result;
      signature = signature_of(key);
      slot = slot_of(signature);
      place_forced(id);
      place_first(choice.changes);
      if (choice.swap)
        commit_swap();
      result = evaluate_packet(signature, slot, 1'b0);
      if (result.write)
        write_set(int'(signature[9:0]), result.ways);
      if (result.installed)
        install_counter++;
      if (result.moved_evicted)
        moved_evictions++;
    endfunction

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    function bit [127:0] reply(bit [63:0] meta, bit [2:0] kind, bit [55:0] data);
      return {meta, kind, 5'b00000, data};
    endfunction

    function bit [55:0] status_value(int number, bit swapped);
      bit [55:0] value;
      value = '0;
      case (number)
        0: begin
          value[0] = swapped ? 1'b0 : rebuild_pending;
          value[1] = swapped ? !select : select;
          value[15:8] = swapped ? table_epoch + 8'd1 : table_epoch;
          value[20:16] = local_card;
        end
        1: value[31:0] = swapped ? rebuild_members : active_members;
        2: value[31:0] = written_members;
        3: value[31:0] = moved_evictions;
        4: value[31:0] = changes_applied;
        5: value[31:0] = changes_dropped;
        default: value = '0;
      endcase
      return value;
    endfunction

    function bit [7:0] director_value(int slot, bit shadow, bit swapped);
      if (slot >= SLOTS)
        return 8'h00;
      if (!shadow)
        return swapped ? rebuild_table[slot] : director[select][slot];
      return swapped ? director[select][slot] : director[!select][slot];
    endfunction

    // A read places the fewest changes that explain its reply, because a later descriptor can
    // still place the others before itself.
    function bit read_after_changes(longint id, bit [3:0] opcode, bit [127:0] operand,
                                    bit [63:0] meta, bit [127:0] seen, output bit [127:0] expected);
      int chosen;
      chosen = -1;
      journal_begin();
      for (int i = 0; ; i++) begin
        bit [55:0] data;
        if (opcode == OP_CACHE_READ)
          data = cache[operand[11:2]][operand[1:0]][55:0];
        else
          data = status_value(int'(operand[2:0]), 1'b0);
        if (i == 0)
          expected = reply(meta, KIND_REPLY, data);
        if (reply(meta, KIND_REPLY, data) == seen) begin
          chosen = i;
          break;
        end
        if (i >= pending.size() || pending[i].lo > id)
          break;
        void'(apply_change(pending[i]));
      end
      journal_undo();
      if (chosen < 0)
        return 1'b0;
      place_first(chosen);
      expected = seen;
      return 1'b1;
    endfunction

    function bit check_config(longint id, bit [319:0] key, bit [63:0] meta, bit [127:0] seen,
                              longint cycle, output bit [127:0] expected);
      bit [3:0] opcode;
      bit [127:0] operand;
      opcode = meta[59:56];
      operand = key[127:0];
      place_forced(id);
      case (opcode)
        OP_MEMBERSHIP: begin
          rebuild_guard(cycle);
          written_members = operand[31:0];
          start_rebuild(cycle);
          expected = reply(meta, KIND_REPLY, 56'h0);
        end

        OP_CARD: begin
          if (operand[26:16] >= 11'd2039 || operand[42:32] == 11'd0 || operand[42:32] >= 11'd2039)
            expected = reply(meta, KIND_ERROR, 56'h1);
          else begin
            rebuild_guard(cycle);
            offset[operand[4:0]] = operand[26:16];
            skip[operand[4:0]] = operand[42:32];
            start_rebuild(cycle);
            expected = reply(meta, KIND_REPLY, 56'h0);
          end
        end

        OP_LOCAL: begin
          if (order_free(id))
            bench_fail("stimulus: local-card write with an owner change in flight");
          local_card = operand[4:0];
          expected = reply(meta, KIND_REPLY, 56'h0);
        end

        OP_SEED: begin
          case (operand[2:0])
            3'd5: signature_seed[350:320] = operand[94:64];
            3'd6: director_seed = operand[110:64];
            3'd7: ;
            default: signature_seed[64*operand[2:0] +: 64] = operand[127:64];
          endcase
          expected = operand[2:0] == 3'd7 ? reply(meta, KIND_ERROR, 56'h1)
                                          : reply(meta, KIND_REPLY, 56'h0);
        end

        OP_CACHE_READ:
          return read_after_changes(id, opcode, operand, meta, seen, expected);

        OP_CACHE_WRITE: begin
          set_t ways;
          if (order_free_in_set(id, int'(operand[11:2])))
            bench_fail("stimulus: cache write with an owner change of its set in flight");
          ways = cache[operand[11:2]];
          ways[operand[1:0]] = {8'h00, operand[119:64]};
          write_set(int'(operand[11:2]), ways);
          expected = reply(meta, KIND_REPLY, 56'h0);
        end

        OP_DIRECTOR: begin
          int slot;
          bit shadow;
          slot = int'(operand[10:0]);
          shadow = operand[16];
          expected = reply(meta, KIND_REPLY, {48'h0, director_value(slot, shadow, 1'b0)});
          if (rebuild_pending && !shadow && slot < SLOTS && seen != expected
              && seen == reply(meta, KIND_REPLY, {48'h0, director_value(slot, 1'b0, 1'b1)})) begin
            commit_swap();
            expected = seen;
          end

          // shadow read during a rebuild
          if (rebuild_pending && shadow && slot < SLOTS
              && (seen == reply(meta, KIND_REPLY, {48'h0, shadow_before[slot]})
                  || seen == reply(meta, KIND_REPLY, 56'h0)
                  || seen == reply(meta, KIND_REPLY, {48'h0, rebuild_table[slot]})
                  || seen == reply(meta, KIND_REPLY, {48'h0, director[select][slot]})))
            expected = seen;
        end

        OP_STATUS: begin
          int number;
          number = int'(operand[2:0]);
          case (number)
            0, 1: begin
              expected = reply(meta, KIND_REPLY, status_value(number, 1'b0));
              if (rebuild_pending && seen != expected
                  && seen == reply(meta, KIND_REPLY, status_value(number, 1'b1))) begin
                commit_swap();
                expected = seen;
              end
            end
            3, 4, 5:
              return read_after_changes(id, opcode, operand, meta, seen, expected);
            6: begin
              expected = reply(meta, KIND_REPLY, {24'h0, unknown_low});
              if (seen[127:56] == expected[127:56] && seen[55:32] == 24'h0
                  && seen[31:0] >= unknown_low && seen[31:0] <= unknown_high)
                expected = seen;
            end
            7: expected = reply(meta, KIND_REPLY, {24'h0, seen[31:0]});
            default: expected = reply(meta, KIND_REPLY, status_value(number, 1'b0));
          endcase
        end

        default: expected = reply(meta, KIND_ERROR, 56'h2);
      endcase
      return expected == seen;
    endfunction

  endclass

  // ----------------------------------------------------------------------------
  // Candidate states of the unit
  // ----------------------------------------------------------------------------

  localparam int STATE_LIMIT = 16;

  class fdu_model;

    fdu_state states [$];
    bit       limit_noted;

    // A packet install and a change install in another set give the same verdicts in either
    // order but stamp different ages. While this is set, both orders are kept for the cache reads
    // to decide.
    bit       install_order_free;

    function new();
      fdu_state first;
      first = new();
      states.push_back(first);
      limit_noted = 1'b0;
      install_order_free = 1'b0;
    endfunction

    // Refuted states
    function void prune();
      fdu_state kept [$];
      foreach (states[i])
        if (!states[i].failed)
          kept.push_back(states[i]);
      if (kept.size() == 0) begin
        bench_fail(states[0].failure);
        states[0].failed = 1'b0;
        states[0].failure = "";
        kept.push_back(states[0]);
      end
      states = kept;
    endfunction

    // ------------------------------------------------------------------------
    // Events at the ports
    // ------------------------------------------------------------------------

    function void keep_first();
      fdu_state first;
      first = states[0];
      states.delete();
      states.push_back(first);
    endfunction

    function void core_reset();
      keep_first();
      states[0].core_reset();
    endfunction

    function void change_sent(int tag, bit [31:0] signature, bit [4:0] owner, bit [7:0] epoch,
                              longint lo);
      foreach (states[i])
        states[i].change_sent(tag, signature, owner, epoch, lo);
    endfunction

    function void change_lost(int tag);
      foreach (states[i])
        states[i].change_lost(tag);
      prune();
    endfunction

    function void ack_seen(int tag, bit applied, longint accepted);
      foreach (states[i])
        states[i].ack_seen(tag, applied, accepted);
      prune();
    endfunction

    // Changes known applied
    function void place_all();
      foreach (states[i])
        states[i].place_forced(NEVER);
      prune();
    endfunction

    function void unknown_sent();
      foreach (states[i])
        states[i].unknown_high++;
    endfunction

    function void unknown_clear();
      foreach (states[i]) begin
        states[i].unknown_low = 0;
        states[i].unknown_high = 0;
      end
    endfunction

    function void unknown_settle();
      foreach (states[i])
        states[i].unknown_low = states[i].unknown_high;
    endfunction

    // ------------------------------------------------------------------------
    // Verdicts
    // ------------------------------------------------------------------------

    // A packet that writes its set while a change of that set may stand on either side of it
    // can leave states that its verdict does not tell apart. Each of them is kept.
    function bit check_packet(longint id, bit [319:0] key, bit [63:0] meta, bit [127:0] seen,
                              output bit [127:0] expected);
      fdu_state next [$];
      bit [127:0] state_expected;
      bit [31:0] signature;
      int set_index;
      signature = states[0].signature_of(key);
      set_index = int'(signature[9:0]);
      foreach (states[i]) begin
        choice_t choices [$];
        int taken [$];
        states[i].packet_choices(id, key, meta, seen, choices, state_expected);
        if (i == 0)
          expected = state_expected;
        if (choices.size() == 0)
          continue;
        taken.push_back(0);
        for (int c = 1; c < choices.size(); c++)
          if (choices[c].changes > choices[taken[taken.size() - 1]].changes
              && (choices[0].writes || choices[c].writes)
              && (install_order_free
                  || states[i].changes_touch_set(choices[0].changes, choices[c].changes, set_index)))
            taken.push_back(c);
        foreach (taken[t]) begin
          fdu_state branch;
          branch = t == taken.size() - 1 ? states[i] : states[i].clone();
          branch.commit_packet(id, key, choices[taken[t]]);
          if (!branch.failed && next.size() < STATE_LIMIT)
            next.push_back(branch);
          else if (!branch.failed && !limit_noted) begin
            $display("model: more than %0d orders agree with the ports, the latest are dropped",
                     STATE_LIMIT);
            limit_noted = 1'b1;
          end
        end
      end
      if (next.size() == 0) begin
        choice_t fallback;
        fallback = '{0, 1'b0, 1'b0};
        states[0].failed = 1'b0;
        states[0].commit_packet(id, key, fallback);
        keep_first();
        return 1'b0;
      end
      states = next;
      return 1'b1;
    endfunction

    function bit check_config(longint id, bit [319:0] key, bit [63:0] meta, bit [127:0] seen,
                              longint cycle, output bit [127:0] expected);
      fdu_state next [$];
      bit [127:0] state_expected;
      foreach (states[i]) begin
        bit agrees;
        agrees = states[i].check_config(id, key, meta, seen, cycle, state_expected);
        if (i == 0)
          expected = state_expected;
        if (agrees && !states[i].failed)
          next.push_back(states[i]);
      end
      if (next.size() == 0) begin
        states[0].failed = 1'b0;
        keep_first();
        return 1'b0;
      end
      states = next;
      return 1'b1;
    endfunction

    function bit check_descriptor(longint id, bit [319:0] key, bit [63:0] meta, bit [127:0] seen,
                                  longint cycle, output bit [127:0] expected);
      bit agrees;
      if (meta[63])
        agrees = check_config(id, key, meta, seen, cycle, expected);
      else
        agrees = check_packet(id, key, meta, seen, expected);
      prune();
      return agrees;
    endfunction

    // ------------------------------------------------------------------------
    // Views for the stimulus
    // ------------------------------------------------------------------------

    function bit [31:0] signature_of(bit [319:0] key);
      return states[0].signature_of(key);
    endfunction

    function int way_of(bit [31:0] signature);
      return states[0].way_of(signature);
    endfunction

    function int find_free(bit [31:0] signature);
      return states[0].find_free(signature);
    endfunction

    function bit [63:0] entry_of(bit [31:0] signature);
      return states[0].entry_of(signature);
    endfunction

    function bit rebuild_pending();
      return states[0].rebuild_pending;
    endfunction

    function int rebuild_candidates();
      return states[0].rebuild_candidates;
    endfunction

    function int swaps_seen();
      return states[0].swaps_seen;
    endfunction

    function int install_counter();
      return int'(states[0].install_counter);
    endfunction

    function set_t cache_set(int index);
      return states[0].cache[index];
    endfunction

    // Card of the active director slot, or -1 for an invalid slot
    function int director_card(bit [31:0] signature);
      bit [7:0] entry;
      entry = states[0].director[states[0].select][states[0].slot_of(signature)];
      return entry[7] ? int'(entry[4:0]) : -1;
    endfunction

    function bit [31:0] active_members();
      return states[0].active_members;
    endfunction

    function bit [4:0] local_card();
      return states[0].local_card;
    endfunction

  endclass

endpackage
