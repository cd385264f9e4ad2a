diff --git a/tb/fdu_model_pkg.sv b/tb/fdu_model_pkg.sv
index cc1e58c..16f421d 100644
--- a/tb/fdu_model_pkg.sv
+++ b/tb/fdu_model_pkg.sv
@@ -217,13 +217,16 @@ package fdu_model_pkg;
     bit   moved_evicted;
   } change_result_t;
 
-  function automatic bit [63:0] packet_verdict(bit [2:0] kind, bit hit, bit role, bit [4:0] owner,
-                                               bit [7:0] epoch, bit [31:0] signature);
+  function automatic bit [63:0] packet_verdict(bit [2:0] kind, bit hit, bit stale, bit role,
+                                               bit moved, bit [4:0] owner, bit [7:0] epoch,
+                                               bit [31:0] signature);
     bit [63:0] verdict;
     verdict = '0;
     verdict[63:61] = kind;
     verdict[60] = hit;
+    verdict[59] = stale;
     verdict[54] = role;
+    verdict[53] = moved;
     verdict[52:48] = owner;
     verdict[47:40] = epoch;
     verdict[31:0] = signature;
@@ -238,6 +241,7 @@ package fdu_model_pkg;
     int victim;
     bit [4:0] owner;
     bit role;
+    bit stale;
     result = '0;
     result.ways = ways;
     way = find_way(ways, signature);
@@ -245,20 +249,23 @@ package fdu_model_pkg;
     // hit
     if (way >= 0 && members[ways[way][52:48]]) begin
       owner = ways[way][52:48];
-      result.verdict = packet_verdict(owner == local_card ? KIND_LOCAL : KIND_REDIRECT, 1'b1,
-                                      ways[way][54], owner, ways[way][47:40], signature);
+      result.verdict = packet_verdict(owner == local_card ? KIND_LOCAL : KIND_REDIRECT, 1'b1, 1'b0,
+                                      ways[way][54], ways[way][53], owner, ways[way][47:40],
+                                      signature);
       return result;
     end
 
     // miss or stale hit
+    stale = way >= 0;
     if (!slot[7]) begin
-      result.verdict = packet_verdict(KIND_NO_OWNER, 1'b0, 1'b0, 5'd0, 8'd0, signature);
+      result.verdict = packet_verdict(KIND_NO_OWNER, 1'b0, stale, 1'b0, 1'b0, 5'd0, 8'd0,
+                                      signature);
       return result;
     end
     owner = slot[4:0];
     role = owner != local_card;
-    result.verdict = packet_verdict(owner == local_card ? KIND_LOCAL : KIND_REDIRECT, 1'b0, role,
-                                    owner, 8'd0, signature);
+    result.verdict = packet_verdict(owner == local_card ? KIND_LOCAL : KIND_REDIRECT, 1'b0, stale,
+                                    role, 1'b0, owner, 8'd0, signature);
     result.write = 1'b1;
     if (way >= 0) begin
       result.ways[way] = make_entry(role, 1'b0, owner, 8'd0, ways[way][39:32], signature);
@@ -1178,6 +1185,13 @@ package fdu_model_pkg;
       return entry[7] ? int'(entry[4:0]) : -1;
     endfunction
 
+    // Card of the slot in the table under rebuild, or -1 for an invalid slot
+    function int rebuild_card(bit [31:0] signature);
+      bit [7:0] entry;
+      entry = states[0].rebuild_table[states[0].slot_of(signature)];
+      return entry[7] ? int'(entry[4:0]) : -1;
+    endfunction
+
     function bit [31:0] active_members();
       return states[0].active_members;
     endfunction
diff --git a/tb/fdu_tb.sv b/tb/fdu_tb.sv
index 8ca3ece..cdcfd72 100644
--- a/tb/fdu_tb.sv
+++ b/tb/fdu_tb.sv
@@ -265,9 +265,9 @@ module fdu_tb;
   function automatic string describe(bit [127:0] verdict);
     if (verdict[63:61] >= KIND_REPLY)
       return $sformatf("meta %h kind %0d data %h", verdict[127:64], verdict[63:61], verdict[55:0]);
-    return $sformatf("meta %h kind %0d hit %0d role %0d owner %0d epoch %0d signature %h",
-                     verdict[127:64], verdict[63:61], verdict[60], verdict[54], verdict[52:48],
-                     verdict[47:40], verdict[31:0]);
+    return $sformatf("meta %h kind %0d hit %0d stale %0d role %0d moved %0d owner %0d epoch %0d signature %h",
+                     verdict[127:64], verdict[63:61], verdict[60], verdict[59], verdict[54], verdict[53],
+                     verdict[52:48], verdict[47:40], verdict[31:0]);
   endfunction
 
   // ----------------------------------------------------------------------------
@@ -608,6 +608,18 @@ module fdu_tb;
     return sequence_number;
   endfunction
 
+  function automatic bit [31:0] send_config_key(bit [3:0] opcode, bit [319:0] key);
+    stimulus_t stimulus;
+    bit [31:0] sequence_number;
+    bit [31:0] upper;
+    sequence_number = take_sequence();
+    upper = random.next32();
+    stimulus.key = key;
+    stimulus.meta = {1'b1, upper[2:0], opcode, upper[26:3], sequence_number};
+    desc_queue.push_back(stimulus);
+    return sequence_number;
+  endfunction
+
   task automatic wait_reply(bit [31:0] sequence_number, output bit [127:0] verdict);
     int waited;
     waited = 0;
@@ -977,6 +989,23 @@ module fdu_tb;
            && int'(verdict[47:40]) == epoch;
   endfunction
 
+  function automatic void expect_flags(string label, bit [127:0] verdict, bit hit, bit stale,
+                                       bit moved);
+    if (verdict[63:61] >= KIND_REPLY || verdict[60] != hit || verdict[59] != stale
+        || verdict[53] != moved)
+      bench_fail($sformatf("%s: %s, expected hit %0d stale %0d moved %0d", label, describe(verdict),
+                           hit, stale, moved));
+  endfunction
+
+  task automatic look_flags(string label, bit [319:0] key, bit hit, bit stale, bit moved,
+                            output outcome_t seen);
+    bit [31:0] number;
+    number = send_recorded(key);
+    drain();
+    outcome_of(number, seen);
+    expect_flags(label, seen.data, hit, stale, moved);
+  endtask
+
   // Flow moved from its director card to the next member
   function automatic moved_flow_t moved_flow(bit [319:0] key);
     moved_flow_t flow;
@@ -2496,11 +2525,70 @@ module fdu_tb;
   // Test: no director
   // ----------------------------------------------------------------------------
 
+  task automatic expect_first_packets(string label, bit [31:0] numbers [$]);
+    foreach (numbers[i]) begin
+      outcome_t seen;
+      outcome_of(numbers[i], seen);
+      expect_flags(label, seen.data, 1'b0, 1'b0, 1'b0);
+      if (seen.data[63:61] != KIND_NO_OWNER)
+        bench_fail($sformatf("%s: %s, expected no owner", label, describe(seen.data)));
+    end
+  endtask
+
+  // M is 0 from a core reset until the first table becomes active, so entries written in that
+  // time are stale, and with no valid slot they stay in place
+  task automatic stale_after_reset(string label, bit [319:0] flows [$]);
+    bit [31:0]  numbers [$];
+    bit [31:0]  signature;
+    bit [127:0] operand;
+    outcome_t   seen;
+    int         logical;
+    core_reset(12);
+    wait_clear();
+    settle();
+
+    // first packets
+    for (int i = 0; i < 4; i++)
+      numbers.push_back(send_recorded(flows[i]));
+    drain();
+    expect_first_packets({label, ", first packets"}, numbers);
+
+    // planted entry and changed entry
+    signature = model.signature_of(flows[4]);
+    operand = '0;
+    operand[11:0] = {signature[9:0], 2'd0};
+    operand[119:64] = {1'b1, 1'b1, 1'b1, 5'd2, 8'd7, 8'd0, signature};
+    configure_quiet(OP_CACHE_WRITE, operand);
+    logical = far.queue_change(model.signature_of(flows[5]), 5'd1, 3);
+    settle();
+    expect_applied(label, logical, 1'b1);
+    for (int i = 0; i < 2; i++) begin
+      look_flags({label, ", planted entry"}, flows[4], 1'b0, 1'b1, 1'b0, seen);
+      if (seen.data[63:61] != KIND_NO_OWNER)
+        bench_fail($sformatf("%s: %s, expected no owner", label, describe(seen.data)));
+      look_flags({label, ", changed entry"}, flows[5], 1'b0, 1'b1, 1'b0, seen);
+      if (seen.data[63:61] != KIND_NO_OWNER)
+        bench_fail($sformatf("%s: %s, expected no owner", label, describe(seen.data)));
+    end
+
+    // first table
+    set_director(32'h0000000F);
+    look_flags({label, ", planted entry after the swap"}, flows[4], 1'b1, 1'b0, 1'b1, seen);
+    if (!shows(seen.data, 1'b1, 2, 7))
+      bench_fail($sformatf("%s: %s, expected a hit on owner 2 epoch 7", label, describe(seen.data)));
+    look_flags({label, ", changed entry after the swap"}, flows[5], 1'b1, 1'b0, 1'b1, seen);
+    if (!shows(seen.data, 1'b1, 1, 3))
+      bench_fail($sformatf("%s: %s, expected a hit on owner 1 epoch 3", label, describe(seen.data)));
+  endtask
+
   task automatic test_no_director();
     bit [319:0] flows [$];
     int         per_set [SETS];
     bit [127:0] verdict;
     bit [31:0]  status;
+    bit [31:0]  numbers [$];
+    bit [31:0]  stale_number;
+    outcome_t   seen;
     bit         traffic;
 
     start_run();
@@ -2508,17 +2596,24 @@ module fdu_tb;
       per_set[s] = 0;
     make_flows(flows, 64, per_set, 4);
     foreach (flows[i]) begin
-      send_packet(flows[i]);
-      send_packet(flows[i]);
+      numbers.push_back(send_recorded(flows[i]));
+      numbers.push_back(send_recorded(flows[i]));
     end
     drain();
+    expect_first_packets("first packets", numbers);
     void'(far.queue_change(model.signature_of(flows[0]), 5'd3));
     settle();
-    for (int i = 0; i < 4; i++)
+    stale_number = send_recorded(flows[0]);
+    for (int i = 1; i < 4; i++)
       send_packet(flows[i]);
     for (int i = 0; i < 12; i++)
       for (int way = 0; way < 4; way++)
         configure(OP_CACHE_READ, 128'({set_of(flows[i]), 2'(way)}), verdict);
+    outcome_of(stale_number, seen);
+    expect_flags("entry changed before the first table", seen.data, 1'b0, 1'b1, 1'b0);
+    if (seen.data[63:61] != KIND_NO_OWNER)
+      bench_fail($sformatf("entry changed before the first table: %s, expected no owner",
+                           describe(seen.data)));
 
     // lookups during the first rebuild
     traffic = 1'b1;
@@ -2537,6 +2632,9 @@ module fdu_tb;
     warm(flows);
     for (int number = 0; number < 8; number++)
       read_status(number, status);
+
+    // stale bits after a core reset
+    stale_after_reset("after a core reset", flows);
   endtask
 
   // ----------------------------------------------------------------------------
@@ -3024,6 +3122,74 @@ module fdu_tb;
     end
   endtask
 
+  task automatic hits_with_moved(string label);
+    moved_flow_t flow;
+    outcome_t    seen;
+    int          logical;
+    flow = moved_flow(fresh_key());
+    look_flags({label, ", miss"}, flow.key, 1'b0, 1'b0, 1'b0, seen);
+    if (!shows(seen.data, 1'b0, flow.old_owner, 0))
+      bench_fail($sformatf("%s: miss shows %s, expected owner %0d", label, describe(seen.data),
+                           flow.old_owner));
+    look_flags({label, ", unmoved entry"}, flow.key, 1'b1, 1'b0, 1'b0, seen);
+    if (!shows(seen.data, 1'b1, flow.old_owner, 0))
+      bench_fail($sformatf("%s: hit on the unmoved entry shows %s, expected owner %0d", label,
+                           describe(seen.data), flow.old_owner));
+    logical = far.queue_change(flow.signature, 5'(flow.new_owner), flow.epoch);
+    settle();
+    expect_applied(label, logical, 1'b1);
+    look_flags({label, ", moved entry"}, flow.key, 1'b1, 1'b0, 1'b1, seen);
+    if (!shows(seen.data, 1'b1, flow.new_owner, flow.epoch))
+      bench_fail($sformatf("%s: hit on the moved entry shows %s, expected owner %0d epoch %0d", label,
+                           describe(seen.data), flow.new_owner, flow.epoch));
+  endtask
+
+  // Packets of an installed flow in every cycle around the transfer of a change that moves it.
+  // The first packet on the new owner stands right behind the change in the serial order.
+  task automatic packets_behind_change(string label, int rounds);
+    for (int round = 0; round < rounds; round++) begin
+      moved_flow_t   flow;
+      timed_change_t changes [$];
+      timed_packet_t packets [$];
+      int            logicals [$];
+      bit [31:0]     numbers [$];
+      longint        reference;
+      int            first_moved;
+      flow = moved_flow(fresh_key());
+      look(flow.key);
+      changes.push_back('{flow.signature, flow.new_owner, flow.epoch});
+      for (int offset = -6; offset < 34; offset++)
+        packets.push_back('{flow.key, offset});
+      timed_send(changes, packets, logicals, numbers, reference);
+      settle();
+      expect_applied(label, logicals[0], 1'b1);
+
+      // verdicts in order
+      first_moved = -1;
+      foreach (numbers[i]) begin
+        outcome_t seen;
+        outcome_of(numbers[i], seen);
+        if (first_moved < 0 && shows(seen.data, 1'b1, flow.new_owner, flow.epoch))
+          first_moved = i;
+        if (first_moved < 0) begin
+          expect_flags({label, ", before the change"}, seen.data, 1'b1, 1'b0, 1'b0);
+          if (!shows(seen.data, 1'b1, flow.old_owner, 0))
+            bench_fail($sformatf("%s: packet %0d shows %s, expected owner %0d", label, i,
+                                 describe(seen.data), flow.old_owner));
+        end
+        else begin
+          expect_flags({label, ", after the change"}, seen.data, 1'b1, 1'b0, 1'b1);
+          if (!shows(seen.data, 1'b1, flow.new_owner, flow.epoch))
+            bench_fail($sformatf("%s: packet %0d shows %s after the change", label, i,
+                                 describe(seen.data)));
+        end
+      end
+      if (first_moved <= 0)
+        bench_fail($sformatf("%s: no packet on either side of the change (first new owner at %0d)",
+                             label, first_moved));
+    end
+  endtask
+
   task automatic test_moved();
     bit [319:0] members [$];
     bit [319:0] others [$];
@@ -3126,12 +3292,94 @@ module fdu_tb;
       look(members[i]);
     for (int number = 0; number < 8; number++)
       read_status(number, status);
+
+    // moved bit of hits
+    hits_with_moved("moved bit of hits");
+    packets_behind_change("moved bit behind a change", 2);
   endtask
 
   // ----------------------------------------------------------------------------
   // Test: configuration
   // ----------------------------------------------------------------------------
 
+  function automatic bit [319:0] read_key_on_own_set();
+    bit [319:0] key;
+    bit [31:0]  signature;
+    do begin
+      key = random.key320();
+      key[287:144] = key[143:0];
+      signature = model.signature_of(key);
+    end while (signature[9:0] != key[11:2] || model.way_of(signature) >= 0);
+    return key;
+  endfunction
+
+  // Cache reads whose own key hashes to the way they read, planted with that signature, an owner in
+  // or out of M and moved 0 or 1. The keys have equal endpoints, which the canonical order leaves
+  // in place, so packets with the same keys hit the planted ways.
+  task automatic reads_of_planted_ways(string label);
+    bit [31:0] members;
+    int        outside;
+    members = model.active_members();
+    outside = CARDS - 1;
+    while (outside > 0 && members[outside])
+      outside--;
+    for (int trial = 0; trial < 4; trial++) begin
+      bit [319:0] key;
+      bit [31:0]  signature;
+      bit [127:0] operand;
+      bit [127:0] verdict;
+      bit [31:0]  first_number;
+      bit [31:0]  second_number;
+      outcome_t   first_seen;
+      outcome_t   second_seen;
+      bit         stale;
+      bit         moved;
+      int         owner;
+      int         card;
+      // planted way and its read
+      stale = trial < 2;
+      moved = trial % 2 == 1;
+      owner = stale ? outside : other_card(int'(model.local_card()));
+      key = read_key_on_own_set();
+      signature = model.signature_of(key);
+      card = model.director_card(signature);
+      operand = '0;
+      operand[11:0] = key[11:0];
+      operand[119:64] = {1'b1, 1'b1, moved, 5'(owner), 8'(40 + trial), 8'd90, signature};
+      configure_quiet(OP_CACHE_WRITE, operand);
+      wait_reply(send_config_key(OP_CACHE_READ, key), verdict);
+      if (verdict[63:61] != KIND_REPLY || verdict[60:56] != 5'h00
+          || verdict[55:0] != operand[119:64])
+        bench_fail($sformatf("%s: cache read of way %0d of set %0d gives %s, expected entry %h",
+                             label, key[1:0], key[11:2], describe(verdict), operand[119:64]));
+
+      // packets of the planted flow
+      first_number = send_recorded(key);
+      second_number = send_recorded(key);
+      drain();
+      outcome_of(first_number, first_seen);
+      outcome_of(second_number, second_seen);
+      if (second_seen.accepted != first_seen.accepted + 1)
+        bench_fail($sformatf("stimulus: %s: packets accepted at cycles %0d and %0d", label,
+                             first_seen.accepted, second_seen.accepted));
+      if (stale) begin
+        expect_flags({label, ", stale hit"}, first_seen.data, 1'b0, 1'b1, 1'b0);
+        expect_flags({label, ", behind the stale rewrite"}, second_seen.data, 1'b1, 1'b0, 1'b0);
+        if (!shows(first_seen.data, 1'b0, card, 0) || !shows(second_seen.data, 1'b1, card, 0))
+          bench_fail($sformatf("%s: packets show %s and %s, expected the slot's card %0d", label,
+                               describe(first_seen.data), describe(second_seen.data), card));
+      end
+      else begin
+        expect_flags({label, ", hit"}, first_seen.data, 1'b1, 1'b0, moved);
+        expect_flags({label, ", hit"}, second_seen.data, 1'b1, 1'b0, moved);
+        if (!shows(first_seen.data, 1'b1, owner, 40 + trial)
+            || !shows(second_seen.data, 1'b1, owner, 40 + trial))
+          bench_fail($sformatf("%s: packets show %s and %s, expected the planted owner %0d", label,
+                               describe(first_seen.data), describe(second_seen.data), owner));
+      end
+    end
+  endtask
+
   task automatic test_config();
     bit [319:0] flows [$];
     bit [319:0] fresh;
@@ -3259,12 +3507,162 @@ module fdu_tb;
     drain();
     for (int number = 0; number < 8; number++)
       read_status(number, status);
+
+    // planted ways read back
+    reads_of_planted_ways("cache read of a planted way");
   endtask
 
   // ----------------------------------------------------------------------------
   // Test: stale forwarder stubs
   // ----------------------------------------------------------------------------
 
+  function automatic bit [319:0] key_on_card(int card);
+    bit [319:0] key;
+    do
+      key = fresh_key();
+    while (model.director_card(model.signature_of(key)) != card);
+    return key;
+  endfunction
+
+  // Packets of one flow in every cycle from right behind a membership write that removes its owner
+  // until 20 cycles after the verdicts change. Old-table hits come first, then one stale hit on the
+  // new table's slot, then hits on the slot's card, or stale hits again for an invalid slot.
+  task automatic stream_across_swap(string label, bit [319:0] key, bit [31:0] members);
+    bit [31:0]  signature;
+    bit [63:0]  entry;
+    bit [31:0]  numbers [$];
+    bit [31:0]  written;
+    bit         streaming;
+    int         owner;
+    int         epoch;
+    int         card;
+    int         first_stale;
+    outcome_t   seen [$];
+    signature = model.signature_of(key);
+    entry = model.entry_of(signature);
+    owner = int'(entry[52:48]);
+    epoch = int'(entry[47:40]);
+    card = -1;
+    written = send_config(OP_MEMBERSHIP, 128'(members));
+    streaming = 1'b1;
+    fork
+      while (streaming) begin
+        if (desc_queue.size() < 2)
+          numbers.push_back(send_recorded(key));
+        @(tick);
+      end
+      begin
+        bit [127:0] verdict;
+        bit         changed;
+        int         checked;
+        int         waited;
+        wait_reply(written, verdict);
+        card = model.rebuild_card(signature);
+        changed = 1'b0;
+        checked = 0;
+        waited = 0;
+        while (!changed && waited < 8000) begin
+          @(tick);
+          waited++;
+          while (!changed && checked < numbers.size() && outcomes.exists(numbers[checked])) begin
+            changed = !shows(outcomes[numbers[checked]].data, 1'b1, owner, epoch);
+            checked++;
+          end
+        end
+        wait_cycles(20);
+        streaming = 1'b0;
+      end
+    join
+    drain();
+
+    // one change of table
+    first_stale = -1;
+    foreach (numbers[i]) begin
+      outcome_t one;
+      outcome_of(numbers[i], one);
+      seen.push_back(one);
+      if (first_stale < 0 && !shows(one.data, 1'b1, owner, epoch))
+        first_stale = i;
+      if (first_stale < 0)
+        expect_flags({label, ", old table"}, one.data, 1'b1, 1'b0, entry[53]);
+      else if (i == first_stale || card < 0) begin
+        expect_flags({label, ", new table"}, one.data, 1'b0, 1'b1, 1'b0);
+        if (card < 0 ? one.data[63:61] != KIND_NO_OWNER : !shows(one.data, 1'b0, card, 0))
+          bench_fail($sformatf("%s: packet %0d shows %s, expected the new table's slot (card %0d)",
+                               label, i, describe(one.data), card));
+      end
+      else begin
+        expect_flags({label, ", rewritten entry"}, one.data, 1'b1, 1'b0, 1'b0);
+        if (!shows(one.data, 1'b1, card, 0))
+          bench_fail($sformatf("%s: packet %0d shows %s, expected a hit on card %0d", label, i,
+                               describe(one.data), card));
+      end
+    end
+    if (first_stale <= 0 || first_stale + 1 >= seen.size())
+      bench_fail($sformatf("%s: the verdicts of %0d packets change at packet %0d", label, seen.size(),
+                           first_stale));
+    else if (seen[first_stale - 1].accepted + 1 != seen[first_stale].accepted
+             || seen[first_stale].accepted + 1 != seen[first_stale + 1].accepted)
+      bench_fail($sformatf("stimulus: %s: the packets around the swap were not accepted in consecutive cycles",
+                           label));
+    else
+      $display("%s: %0d hits on card %0d before the swap to members %h", label, first_stale, owner,
+               members);
+  endtask
+
+  task automatic stale_across_swaps(string label);
+    bit [319:0] key;
+    bit [319:0] behind;
+    bit [31:0]  first_number;
+    bit [31:0]  second_number;
+    outcome_t   first_seen;
+    outcome_t   second_seen;
+    outcome_t   seen;
+    int         logicals [$];
+    int         card;
+
+    // flows moved to card 4
+    key = key_on_card(4);
+    behind = key_on_card(4);
+    look(key);
+    look(behind);
+    logicals.push_back(far.queue_change(model.signature_of(key), 5'd4, 11));
+    logicals.push_back(far.queue_change(model.signature_of(behind), 5'd4, 12));
+    settle();
+    foreach (logicals[i])
+      expect_applied(label, logicals[i], 1'b1);
+
+    // card 4 leaves
+    void'(send_config(OP_CARD, card_operand(1, 0, 2)));
+    void'(send_config(OP_CARD, card_operand(2, 1, 2)));
+    stream_across_swap(label, key, 32'h00000006);
+
+    // packet right behind a stale rewrite
+    card = model.director_card(model.signature_of(behind));
+    first_number = send_recorded(behind);
+    second_number = send_recorded(behind);
+    drain();
+    outcome_of(first_number, first_seen);
+    outcome_of(second_number, second_seen);
+    if (second_seen.accepted != first_seen.accepted + 1)
+      bench_fail($sformatf("stimulus: %s: packets accepted at cycles %0d and %0d", label,
+                           first_seen.accepted, second_seen.accepted));
+    expect_flags({label, ", stale hit of a moved entry"}, first_seen.data, 1'b0, 1'b1, 1'b0);
+    expect_flags({label, ", behind the stale rewrite"}, second_seen.data, 1'b1, 1'b0, 1'b0);
+    if (!shows(first_seen.data, 1'b0, card, 0) || !shows(second_seen.data, 1'b1, card, 0))
+      bench_fail($sformatf("%s: packets show %s and %s, expected the slot's card %0d", label,
+                           describe(first_seen.data), describe(second_seen.data), card));
+
+    // no members
+    stream_across_swap(label, key, 32'h0);
+    for (int i = 0; i < 2; i++) begin
+      look_flags({label, ", invalid slot"}, key, 1'b0, 1'b1, 1'b0, seen);
+      look_flags({label, ", invalid slot"}, behind, 1'b0, 1'b1, 1'b0, seen);
+    end
+    read_set(set_of(key));
+    read_set(set_of(behind));
+  endtask
+
   task automatic test_stale();
     bit [319:0] flows [$];
     bit [319:0] stubs [$];
@@ -3323,6 +3721,9 @@ module fdu_tb;
     read_set(set_of(stubs[2]));
     for (int number = 0; number < 8; number++)
       read_status(number, status);
+
+    // stale bits across table swaps
+    stale_across_swaps("stale across a swap");
   endtask
 
   // ----------------------------------------------------------------------------
