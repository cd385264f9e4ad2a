diff --git a/tb/fdu_model_pkg.sv b/tb/fdu_model_pkg.sv
index 16f421d..e848c83 100644
--- a/tb/fdu_model_pkg.sv
+++ b/tb/fdu_model_pkg.sv
@@ -235,7 +235,7 @@ package fdu_model_pkg;
 
   function automatic packet_result_t decide_packet(set_t ways, bit [31:0] signature, bit [7:0] slot,
                                                    bit [31:0] members, bit [4:0] local_card,
-                                                   bit [7:0] counter);
+                                                   bit stub_disable, bit [7:0] counter);
     packet_result_t result;
     int way;
     int victim;
@@ -266,6 +266,8 @@ package fdu_model_pkg;
     role = owner != local_card;
     result.verdict = packet_verdict(owner == local_card ? KIND_LOCAL : KIND_REDIRECT, 1'b0, stale,
                                     role, 1'b0, owner, 8'd0, signature);
+    if (stub_disable && role)
+      return result;
     result.write = 1'b1;
     if (way >= 0) begin
       result.ways[way] = make_entry(role, 1'b0, owner, 8'd0, ways[way][39:32], signature);
@@ -384,6 +386,7 @@ package fdu_model_pkg;
     bit [10:0]  offset [CARDS];
     bit [10:0]  skip [CARDS];
     bit [4:0]   local_card;
+    bit         stub_disable;
     bit [31:0]  written_members;
 
     // cache
@@ -441,6 +444,7 @@ package fdu_model_pkg;
       copy.offset = offset;
       copy.skip = skip;
       copy.local_card = local_card;
+      copy.stub_disable = stub_disable;
       copy.written_members = written_members;
       copy.cache = cache;
       copy.install_counter = install_counter;
@@ -486,6 +490,7 @@ package fdu_model_pkg;
         skip[c] = 11'd1;
       end
       local_card = 5'd0;
+      stub_disable = 1'b0;
       written_members = 32'h0;
       for (int s = 0; s < SETS; s++)
         cache[s] = '0;
@@ -730,7 +735,7 @@ package fdu_model_pkg;
       entry = use_rebuild ? rebuild_table[slot] : director[select][slot];
       members = use_rebuild ? rebuild_members : active_members;
       return decide_packet(cache[signature[9:0]], signature, entry, members, local_card,
-                           install_counter);
+                           stub_disable, install_counter);
     endfunction
 
     // Orders that explain a verdict
@@ -794,6 +799,7 @@ package fdu_model_pkg;
           value[1] = swapped ? !select : select;
           value[15:8] = swapped ? table_epoch + 8'd1 : table_epoch;
           value[20:16] = local_card;
+          value[21] = stub_disable;
         end
         1: value[31:0] = swapped ? rebuild_members : active_members;
         2: value[31:0] = written_members;
@@ -875,6 +881,7 @@ package fdu_model_pkg;
           if (order_free(id))
             bench_fail("stimulus: local-card write with an owner change in flight");
           local_card = operand[4:0];
+          stub_disable = operand[8];
           expected = reply(meta, KIND_REPLY, 56'h0);
         end
 
diff --git a/tb/fdu_tb.sv b/tb/fdu_tb.sv
index cdcfd72..58fc030 100644
--- a/tb/fdu_tb.sv
+++ b/tb/fdu_tb.sv
@@ -657,7 +657,7 @@ module fdu_tb;
     case (opcode)
       OP_MEMBERSHIP:  used = 128'hFFFFFFFF;
       OP_CARD:        used = 128'h1F | (128'h7FF << 16) | (128'h7FF << 32);
-      OP_LOCAL:       used = 128'h1F;
+      OP_LOCAL:       used = 128'h11F;
       OP_SEED:        used = 128'h7 | (128'hFFFFFFFF_FFFFFFFF << 64);
       OP_CACHE_READ:  used = 128'hFFF;
       OP_CACHE_WRITE: used = 128'hFFF | (128'hFF_FFFFFFFF_FFFF << 64);
@@ -761,8 +761,16 @@ module fdu_tb;
     wait_rebuild(cycles);
   endtask
 
-  task automatic set_local(int card);
-    configure_quiet(OP_LOCAL, 128'(card));
+  function automatic bit [127:0] local_operand(int card, bit stub);
+    bit [127:0] operand;
+    operand = '0;
+    operand[4:0] = 5'(card);
+    operand[8] = stub;
+    return operand;
+  endfunction
+
+  task automatic set_local(int card, bit stub = 1'b0);
+    configure_quiet(OP_LOCAL, local_operand(card, stub));
   endtask
 
   function automatic bit [319:0] key_in_set(int set_index);
@@ -807,6 +815,22 @@ module fdu_tb;
     @(tick);
   endtask
 
+  // Both resets again, so that a test can follow another in one run
+  task automatic restart_run();
+    core_request = REQUEST_ASSERT;
+    unit_link_request = REQUEST_ASSERT;
+    far_link_request = REQUEST_ASSERT;
+    @(tick);
+    wait_cycles(14);
+    core_request = REQUEST_RELEASE;
+    unit_link_request = REQUEST_RELEASE;
+    far_link_request = REQUEST_RELEASE;
+    @(tick);
+    wait_clear();
+    wait_link();
+    settle();
+  endtask
+
   task automatic wait_clear();
     int waited;
     waited = 0;
@@ -3726,6 +3750,857 @@ module fdu_tb;
     stale_across_swaps("stale across a swap");
   endtask
 
+  // ----------------------------------------------------------------------------
+  // Test: stub disable
+  // ----------------------------------------------------------------------------
+
+  // New flow in an empty, unclaimed set whose active slot names card. The search gives up after
+  // a bound, because a model that missed a table swap sees no valid slot at all.
+  function automatic bit [319:0] fresh_on_card(int card);
+    bit [319:0] key;
+    bit [31:0]  signature;
+    set_t       ways;
+    int         set_index;
+    for (int tries = 0; tries < 4000; tries++) begin
+      key = random.key320();
+      signature = model.signature_of(key);
+      set_index = int'(signature[9:0]);
+      ways = model.cache_set(set_index);
+      if (!claimed.exists(set_index) && !(ways[0][55] | ways[1][55] | ways[2][55] | ways[3][55])
+          && model.director_card(signature) == card) begin
+        claimed[set_index] = 1'b1;
+        return key;
+      end
+    end
+    bench_fail($sformatf("stimulus: no new flow found on card %0d", card));
+    return key;
+  endfunction
+
+  // Flow of a given set whose active slot names card, or any other card when card is negative
+  function automatic bit [319:0] set_key_on_card(int set_index, int card);
+    bit [319:0] key;
+    int         slot_card;
+    for (int tries = 0; tries < 200; tries++) begin
+      key = key_in_set(set_index);
+      slot_card = model.director_card(model.signature_of(key));
+      if (card >= 0 ? slot_card == card : slot_card >= 0 && slot_card != int'(model.local_card()))
+        return key;
+    end
+    bench_fail($sformatf("stimulus: no flow of set %0d found on card %0d", set_index, card));
+    return key;
+  endfunction
+
+  task automatic expect_stub_status(string label, int card, bit stub);
+    bit [31:0] status;
+    read_status(0, status);
+    if (status[21] != stub || int'(status[20:16]) != card || status[31:22] != 10'h0)
+      bench_fail($sformatf("%s: status 0 reads %h, stub disable %0d card %0d, expected stub disable %0d card %0d",
+                           label, status, status[21], status[20:16], stub, card));
+  endtask
+
+  task automatic expect_verdict(string label, bit [127:0] verdict, bit [2:0] kind, bit hit, bit stale,
+                                bit role, bit moved, int owner, int epoch);
+    if (verdict[63:61] != kind || verdict[60] != hit || verdict[59] != stale || verdict[54] != role
+        || verdict[53] != moved || int'(verdict[52:48]) != owner || int'(verdict[47:40]) != epoch)
+      bench_fail($sformatf("%s: %s, expected kind %0d hit %0d stale %0d role %0d moved %0d owner %0d epoch %0d",
+                           label, describe(verdict), kind, hit, stale, role, moved, owner, epoch));
+  endtask
+
+  // Miss or stale hit decided by the slot's card
+  task automatic expect_slot_verdict(string label, bit [127:0] verdict, int card, bit stale);
+    bit local_slot;
+    local_slot = 5'(card) == model.local_card();
+    expect_verdict(label, verdict, local_slot ? KIND_LOCAL : KIND_REDIRECT, 1'b0, stale, !local_slot,
+                   1'b0, card, 0);
+  endtask
+
+  task automatic look_verdict(bit [319:0] key, output bit [127:0] verdict);
+    bit [31:0] number;
+    outcome_t  seen;
+    number = send_recorded(key);
+    drain();
+    outcome_of(number, seen);
+    verdict = seen.data;
+  endtask
+
+  task automatic expect_way(string label, int set_index, int way, bit [63:0] entry);
+    bit [127:0] verdict;
+    configure(OP_CACHE_READ, 128'({10'(set_index), 2'(way)}), verdict);
+    if (verdict[55:0] != entry[55:0])
+      bench_fail($sformatf("%s: way %0d of set %0d holds %h, expected %h", label, way, set_index,
+                           verdict[55:0], entry[55:0]));
+  endtask
+
+  task automatic expect_empty(string label, int set_index);
+    bit [127:0] verdict;
+    for (int way = 0; way < WAYS; way++) begin
+      configure(OP_CACHE_READ, 128'({10'(set_index), 2'(way)}), verdict);
+      if (verdict[55])
+        bench_fail($sformatf("%s: way %0d of set %0d holds %h, expected no entry", label, way,
+                             set_index, verdict[55:0]));
+    end
+  endtask
+
+  // Install of a new local flow into way 0 of an empty set. Its age is the install counter, checked
+  // against expected unless that is negative.
+  task automatic probe_counter(string label, int expected, output int counter);
+    bit [319:0] key;
+    bit [31:0]  signature;
+    bit [127:0] verdict;
+    key = fresh_on_card(int'(model.local_card()));
+    signature = model.signature_of(key);
+    look_verdict(key, verdict);
+    expect_slot_verdict({label, ", local install"}, verdict, int'(model.local_card()), 1'b0);
+    configure(OP_CACHE_READ, 128'({signature[9:0], 2'd0}), verdict);
+    counter = int'(verdict[39:32]);
+    if (!verdict[55] || verdict[54] || verdict[31:0] != signature)
+      bench_fail($sformatf("%s: local install holds %h, expected an owner entry of signature %h",
+                           label, verdict[55:0], signature));
+    else if (expected >= 0 && counter != expected % 256)
+      bench_fail($sformatf("%s: local install holds %h, expected age %0d", label, verdict[55:0],
+                           expected % 256));
+  endtask
+
+  task automatic plant_way(int set_index, int way, bit [63:0] entry);
+    bit [127:0] operand;
+    operand = '0;
+    operand[11:0] = {10'(set_index), 2'(way)};
+    operand[119:64] = entry[55:0];
+    configure_quiet(OP_CACHE_WRITE, operand);
+  endtask
+
+  // Four moved ways of other flows with way 2 the oldest
+  function automatic set_t moved_set(int set_index, bit [31:0] avoid);
+    bit [31:0] used [$];
+    int        distances [WAYS];
+    set_t      ways;
+    used.push_back(avoid);
+    distances = '{12, 31, 60, 44};
+    for (int way = 0; way < WAYS; way++)
+      ways[way] = make_entry(1'b1, 1'b1, 5'(other_card(way)), 8'(20 + way),
+                             8'(model.install_counter() - distances[way]),
+                             signature_in_set(set_index, used));
+    return ways;
+  endfunction
+
+  task automatic stub_register(string label);
+    bit [31:0] status;
+
+    // reset value, then both fields together
+    expect_stub_status({label, ", after reset"}, 0, 1'b0);
+    set_local(5, 1'b1);
+    expect_stub_status({label, ", set with card 5"}, 5, 1'b1);
+    set_local(5, 1'b0);
+    expect_stub_status({label, ", cleared"}, 5, 1'b0);
+    set_local(6, 1'b1);
+    expect_stub_status({label, ", set with card 6"}, 6, 1'b1);
+    set_local(3, 1'b0);
+    expect_stub_status({label, ", cleared with card 3"}, 3, 1'b0);
+    void'(send_config_noisy(OP_LOCAL, local_operand(7, 1'b1)));
+    expect_stub_status({label, ", set with unused bits"}, 7, 1'b1);
+    expect_stub_status({label, ", read again"}, 7, 1'b1);
+
+    // other registers and opcodes leave it. Set 77 puts a 1 in operand bit 8 of the cache reads.
+    for (int number = 1; number < 8; number++)
+      read_status(number, status);
+    read_set(77);
+    configure_quiet(OP_SEED, {64'h0123456789ABCDEF, 61'h0, 3'd7});
+    expect_stub_status({label, ", after other opcodes"}, 7, 1'b1);
+    void'(send_config_noisy(OP_LOCAL, local_operand(7, 1'b0)));
+    expect_stub_status({label, ", cleared with unused bits"}, 7, 1'b0);
+  endtask
+
+  task automatic remote_misses(string label);
+    bit [319:0] remote;
+    bit [319:0] other;
+    bit [31:0]  signature;
+    bit [31:0]  numbers [$];
+    bit [127:0] verdict;
+    outcome_t   first_seen;
+    outcome_t   second_seen;
+    int         card;
+    int         counter;
+    int         next;
+
+    probe_counter({label, ", counter before"}, -1, counter);
+
+    // first and second packet of a remote flow
+    card = other_card(int'(model.local_card()));
+    remote = fresh_on_card(card);
+    signature = model.signature_of(remote);
+    for (int i = 0; i < 2; i++) begin
+      look_verdict(remote, verdict);
+      expect_slot_verdict({label, ", remote miss"}, verdict, card, 1'b0);
+      expect_empty({label, ", remote miss"}, int'(signature[9:0]));
+    end
+
+    // two packets in consecutive cycles, and a second remote flow
+    other = fresh_on_card(other_card(card));
+    numbers.push_back(send_recorded(remote));
+    numbers.push_back(send_recorded(remote));
+    numbers.push_back(send_recorded(other));
+    numbers.push_back(send_recorded(other));
+    drain();
+    outcome_of(numbers[0], first_seen);
+    outcome_of(numbers[1], second_seen);
+    if (second_seen.accepted != first_seen.accepted + 1)
+      bench_fail($sformatf("stimulus: %s: packets accepted at cycles %0d and %0d", label,
+                           first_seen.accepted, second_seen.accepted));
+    expect_slot_verdict({label, ", back to back"}, first_seen.data, card, 1'b0);
+    expect_slot_verdict({label, ", back to back"}, second_seen.data, card, 1'b0);
+    outcome_of(numbers[2], first_seen);
+    expect_slot_verdict({label, ", second flow"}, first_seen.data, other_card(card), 1'b0);
+    outcome_of(numbers[3], second_seen);
+    expect_slot_verdict({label, ", second flow"}, second_seen.data, other_card(card), 1'b0);
+    expect_empty({label, ", back to back"}, int'(signature[9:0]));
+    expect_empty({label, ", second flow"}, set_of(other));
+    probe_counter({label, ", counter after"}, counter + 1, next);
+  endtask
+
+  task automatic local_misses(string label);
+    bit [319:0] key;
+    bit [31:0]  signature;
+    bit [127:0] verdict;
+    int         card;
+    int         counter;
+    int         next;
+    probe_counter({label, ", counter"}, -1, counter);
+    card = int'(model.local_card());
+    key = fresh_on_card(card);
+    signature = model.signature_of(key);
+    look_verdict(key, verdict);
+    expect_slot_verdict({label, ", miss"}, verdict, card, 1'b0);
+    expect_way({label, ", install"}, int'(signature[9:0]), 0,
+               make_entry(1'b0, 1'b0, 5'(card), 8'd0, 8'(counter + 1), signature));
+    look_verdict(key, verdict);
+    expect_verdict({label, ", hit"}, verdict, KIND_LOCAL, 1'b1, 1'b0, 1'b0, 1'b0, card, 0);
+    probe_counter({label, ", counter after"}, counter + 2, next);
+  endtask
+
+  // Ways planted with an owner outside M and a slot that names another card, then the local card
+  task automatic stale_hits(string label);
+    bit [319:0] key;
+    bit [31:0]  signature;
+    bit [31:0]  numbers [$];
+    bit [127:0] verdict;
+    bit [63:0]  planted;
+    bit [63:0]  partner;
+    bit [31:0]  used [$];
+    outcome_t   seen;
+    int         set_index;
+    int         outside;
+    int         card;
+    int         counter;
+    int         next;
+
+    outside = CARDS - 1;
+    while (outside > 0 && model.active_members()[outside])
+      outside--;
+    probe_counter({label, ", counter before"}, -1, counter);
+
+    // remote slot
+    card = other_card(int'(model.local_card()));
+    key = fresh_on_card(card);
+    signature = model.signature_of(key);
+    set_index = int'(signature[9:0]);
+    used.push_back(signature);
+    planted = make_entry(1'b1, 1'b1, 5'(outside), 8'd33, 8'd90, signature);
+    partner = make_entry(1'b1, 1'b0, 5'(card), 8'd0, 8'd91, signature_in_set(set_index, used));
+    plant_way(set_index, 2, planted);
+    plant_way(set_index, 0, partner);
+    for (int i = 0; i < 2; i++) begin
+      look_verdict(key, verdict);
+      expect_slot_verdict({label, ", remote slot"}, verdict, card, 1'b1);
+    end
+    numbers.push_back(send_recorded(key));
+    numbers.push_back(send_recorded(key));
+    drain();
+    foreach (numbers[i]) begin
+      outcome_of(numbers[i], seen);
+      expect_slot_verdict({label, ", remote slot, back to back"}, seen.data, card, 1'b1);
+    end
+    expect_way({label, ", remote slot"}, set_index, 2, planted);
+    expect_way({label, ", remote slot partner"}, set_index, 0, partner);
+    expect_way({label, ", remote slot free way"}, set_index, 1, 64'h0);
+    expect_way({label, ", remote slot free way"}, set_index, 3, 64'h0);
+
+    // local slot
+    card = int'(model.local_card());
+    key = fresh_on_card(card);
+    signature = model.signature_of(key);
+    set_index = int'(signature[9:0]);
+    planted = make_entry(1'b1, 1'b1, 5'(outside), 8'd34, 8'd92, signature);
+    plant_way(set_index, 1, planted);
+    look_verdict(key, verdict);
+    expect_slot_verdict({label, ", local slot"}, verdict, card, 1'b1);
+    expect_way({label, ", local slot rewrite"}, set_index, 1,
+               make_entry(1'b0, 1'b0, 5'(card), 8'd0, 8'd92, signature));
+    look_verdict(key, verdict);
+    expect_verdict({label, ", behind the rewrite"}, verdict, KIND_LOCAL, 1'b1, 1'b0, 1'b0, 1'b0,
+                   card, 0);
+    probe_counter({label, ", counter after"}, counter + 1, next);
+  endtask
+
+  // Entries present before the bit was set, and one written by a cache write while it is set
+  task automatic hits_on_entries(string label);
+    bit [319:0] stub;
+    bit [319:0] owned;
+    bit [319:0] planted;
+    bit [31:0]  signature;
+    bit [127:0] verdict;
+    bit [63:0]  entry;
+    int         card;
+    int         local_card;
+    local_card = int'(model.local_card());
+    card = other_card(local_card);
+    set_local(local_card, 1'b0);
+    stub = fresh_on_card(card);
+    owned = fresh_on_card(local_card);
+    look(stub);
+    look(owned);
+    set_local(local_card, 1'b1);
+    for (int i = 0; i < 3; i++) begin
+      look_verdict(stub, verdict);
+      expect_verdict({label, ", stub"}, verdict, KIND_REDIRECT, 1'b1, 1'b0, 1'b1, 1'b0, card, 0);
+      look_verdict(owned, verdict);
+      expect_verdict({label, ", owner entry"}, verdict, KIND_LOCAL, 1'b1, 1'b0, 1'b0, 1'b0,
+                     local_card, 0);
+    end
+    signature = model.signature_of(stub);
+    expect_way({label, ", stub kept"}, int'(signature[9:0]), 0, model.entry_of(signature));
+    signature = model.signature_of(owned);
+    expect_way({label, ", owner entry kept"}, int'(signature[9:0]), 0, model.entry_of(signature));
+
+    // cache write of a stub
+    planted = fresh_on_card(other_card(card));
+    signature = model.signature_of(planted);
+    entry = make_entry(1'b1, 1'b0, 5'(card), 8'd0, 8'd150, signature);
+    plant_way(int'(signature[9:0]), 3, entry);
+    expect_way({label, ", written stub"}, int'(signature[9:0]), 3, entry);
+    look_verdict(planted, verdict);
+    expect_verdict({label, ", written stub"}, verdict, KIND_REDIRECT, 1'b1, 1'b0, 1'b1, 1'b0, card, 0);
+  endtask
+
+  task automatic changes_with_stub(string label);
+    bit [319:0]  key;
+    bit [31:0]   signature;
+    bit [127:0]  verdict;
+    bit [31:0]   evictions_before;
+    bit [31:0]   evictions_after;
+    set_t        ways;
+    int          logical;
+    int          victim;
+    int          counter;
+    int          next;
+    int          card;
+    card = other_card(other_card(int'(model.local_card())));
+    probe_counter({label, ", counter before"}, -1, counter);
+
+    // install for a remote owner
+    key = fresh_on_card(other_card(int'(model.local_card())));
+    signature = model.signature_of(key);
+    logical = far.queue_change(signature, 5'(card), 7);
+    settle();
+    expect_applied(label, logical, 1'b1);
+    expect_way({label, ", install"}, int'(signature[9:0]), 0,
+               make_entry(1'b1, 1'b1, 5'(card), 8'd7, 8'(counter + 1), signature));
+    look_verdict(key, verdict);
+    expect_verdict({label, ", after the install"}, verdict, KIND_REDIRECT, 1'b1, 1'b0, 1'b1, 1'b1,
+                   card, 7);
+
+    // update of that entry to another remote owner
+    card = other_card(card);
+    logical = far.queue_change(signature, 5'(card), 8);
+    settle();
+    expect_applied(label, logical, 1'b1);
+    expect_way({label, ", update"}, int'(signature[9:0]), 0,
+               make_entry(1'b1, 1'b1, 5'(card), 8'd8, 8'(counter + 1), signature));
+    look_verdict(key, verdict);
+    expect_verdict({label, ", after the update"}, verdict, KIND_REDIRECT, 1'b1, 1'b0, 1'b1, 1'b1,
+                   card, 8);
+
+    // install over a moved way, counted
+    key = fresh_on_card(other_card(int'(model.local_card())));
+    signature = model.signature_of(key);
+    ways = moved_set(int'(signature[9:0]), signature);
+    for (int way = 0; way < WAYS; way++)
+      plant_way(int'(signature[9:0]), way, ways[way]);
+    read_status(3, evictions_before);
+    logical = far.queue_change(signature, 5'(card), 9);
+    settle();
+    expect_applied(label, logical, 1'b1);
+    read_status(3, evictions_after);
+    if (evictions_after != evictions_before + 1)
+      bench_fail($sformatf("%s: status 3 went from %0d to %0d over a change that evicts a moved way",
+                           label, evictions_before, evictions_after));
+    victim = choose_victim(ways, 8'(counter + 2));
+    if (victim != 2)
+      bench_fail($sformatf("stimulus: %s: victim way %0d", label, victim));
+    ways[2] = make_entry(1'b1, 1'b1, 5'(card), 8'd9, 8'(counter + 2), signature);
+    expect_set({label, ", moved eviction"}, int'(signature[9:0]), ways);
+    look_verdict(key, verdict);
+    expect_verdict({label, ", after the eviction"}, verdict, KIND_REDIRECT, 1'b1, 1'b0, 1'b1, 1'b1,
+                   card, 9);
+    probe_counter({label, ", counter after"}, counter + 3, next);
+  endtask
+
+  // Remote miss into a full set of moved ways, then a local miss into it
+  task automatic moved_victims(string label);
+    bit [319:0] owned;
+    bit [319:0] remote;
+    bit [31:0]  signature;
+    bit [31:0]  evictions_before;
+    bit [31:0]  evictions_after;
+    bit [127:0] verdict;
+    set_t       ways;
+    int         set_index;
+    int         counter;
+    owned = fresh_on_card(int'(model.local_card()));
+    set_index = set_of(owned);
+    remote = set_key_on_card(set_index, -1);
+    signature = model.signature_of(remote);
+    ways = moved_set(set_index, signature);
+    for (int way = 0; way < WAYS; way++)
+      plant_way(set_index, way, ways[way]);
+    counter = model.install_counter();
+
+    read_status(3, evictions_before);
+    for (int i = 0; i < 2; i++) begin
+      look_verdict(remote, verdict);
+      expect_slot_verdict({label, ", remote miss"}, verdict, model.director_card(signature), 1'b0);
+    end
+    read_status(3, evictions_after);
+    if (evictions_after != evictions_before)
+      bench_fail($sformatf("%s: status 3 went from %0d to %0d over remote misses into moved ways",
+                           label, evictions_before, evictions_after));
+    expect_set({label, ", remote miss"}, set_index, ways);
+
+    // the local miss still evicts and counts
+    look_verdict(owned, verdict);
+    expect_slot_verdict({label, ", local miss"}, verdict, int'(model.local_card()), 1'b0);
+    read_status(3, evictions_after);
+    if (evictions_after != evictions_before + 1)
+      bench_fail($sformatf("%s: status 3 went from %0d to %0d over a local miss into moved ways",
+                           label, evictions_before, evictions_after));
+    signature = model.signature_of(owned);
+    ways[2] = make_entry(1'b0, 1'b0, model.local_card(), 8'd0, 8'(counter), signature);
+    expect_set({label, ", local miss"}, set_index, ways);
+  endtask
+
+  // Acceptance of a configuration descriptor while earlier descriptors are still open
+  task automatic wait_accepted(string label, bit [31:0] sequence_number);
+    int waited;
+    for (waited = 0; waited < 2000; waited++) begin
+      foreach (inflight[i])
+        if (inflight[i].meta[63] && inflight[i].meta[31:0] == sequence_number) begin
+          if (i == 0)
+            bench_fail($sformatf("stimulus: %s: no descriptor ahead of the write was open at its acceptance",
+                                 label));
+          return;
+        end
+      @(tick);
+    end
+    bench_fail($sformatf("stimulus: %s: the write was not accepted", label));
+  endtask
+
+  // Opcode 3 right behind packets of new flows, with more behind it. Packets ahead of it are
+  // decided by the old local card and bit, the others by the new ones.
+  task automatic write_behind_packets(string label, int old_card, bit old_stub, int new_card,
+                                      bit new_stub, bit stalled);
+    bit [319:0] ahead [$];
+    bit [319:0] behind [$];
+    bit [319:0] repeated;
+    bit [31:0]  numbers [$];
+    bit [31:0]  written;
+    int         cards [3];
+    int         counter;
+    outcome_t   seen;
+    set_local(old_card, old_stub);
+    probe_counter({label, ", counter before"}, -1, counter);
+    counter++;
+    cards = '{old_card, new_card, other_card(other_card(new_card))};
+    if (cards[2] == old_card)
+      cards[2] = other_card(cards[2]);
+    for (int i = 0; i < 9; i++)
+      ahead.push_back(fresh_on_card(cards[i % 3]));
+    for (int i = 0; i < 9; i++)
+      behind.push_back(fresh_on_card(cards[i % 3]));
+    repeated = fresh_on_card(cards[1]);
+
+    if (stalled)
+      ready_percent = 0;
+    foreach (ahead[i])
+      numbers.push_back(send_recorded(ahead[i]));
+    numbers.push_back(send_recorded(repeated));
+    written = send_config(OP_LOCAL, local_operand(new_card, new_stub));
+    numbers.push_back(send_recorded(repeated));
+    foreach (behind[i])
+      numbers.push_back(send_recorded(behind[i]));
+    if (stalled) begin
+      wait_cycles(40);
+      ready_percent = 100;
+    end
+    wait_accepted(label, written);
+    drain();
+
+    // verdicts and entries ahead of the write
+    foreach (ahead[i]) begin
+      bit [31:0] signature;
+      bit        role;
+      signature = model.signature_of(ahead[i]);
+      role = cards[i % 3] != old_card;
+      outcome_of(numbers[i], seen);
+      expect_verdict({label, ", ahead"}, seen.data, role ? KIND_REDIRECT : KIND_LOCAL, 1'b0, 1'b0,
+                     role, 1'b0, cards[i % 3], 0);
+      if (old_stub && role)
+        expect_empty({label, ", ahead"}, int'(signature[9:0]));
+      else begin
+        expect_way({label, ", ahead"}, int'(signature[9:0]), 0,
+                   make_entry(role, 1'b0, 5'(cards[i % 3]), 8'd0, 8'(counter), signature));
+        counter++;
+      end
+    end
+    outcome_of(numbers[9], seen);
+    expect_verdict({label, ", repeated flow ahead"}, seen.data, KIND_REDIRECT, 1'b0, 1'b0, 1'b1, 1'b0,
+                   cards[1], 0);
+    if (!old_stub)
+      counter++;
+
+    // verdicts and entries behind it
+    outcome_of(numbers[10], seen);
+    if (old_stub) begin
+      expect_verdict({label, ", repeated flow behind"}, seen.data, KIND_LOCAL, 1'b0, 1'b0, 1'b0, 1'b0,
+                     cards[1], 0);
+      counter++;
+    end
+    else
+      expect_verdict({label, ", repeated flow behind"}, seen.data, KIND_LOCAL, 1'b1, 1'b0, 1'b1, 1'b0,
+                     cards[1], 0);
+    foreach (behind[i]) begin
+      bit [31:0] signature;
+      bit        role;
+      signature = model.signature_of(behind[i]);
+      role = cards[i % 3] != new_card;
+      outcome_of(numbers[11 + i], seen);
+      expect_verdict({label, ", behind"}, seen.data, role ? KIND_REDIRECT : KIND_LOCAL, 1'b0, 1'b0,
+                     role, 1'b0, cards[i % 3], 0);
+      if (new_stub && role)
+        expect_empty({label, ", behind"}, int'(signature[9:0]));
+      else begin
+        expect_way({label, ", behind"}, int'(signature[9:0]), 0,
+                   make_entry(role, 1'b0, 5'(cards[i % 3]), 8'd0, 8'(counter), signature));
+        counter++;
+      end
+    end
+    expect_stub_status({label, ", after"}, new_card, new_stub);
+  endtask
+
+  task automatic test_stub();
+    restart_run();
+    stub_register("stub disable register");
+    $display("stub: register done");
+
+    set_director(32'h000000FF);
+    set_local(2, 1'b1);
+    expect_stub_status("stub disable set", 2, 1'b1);
+    remote_misses("remote flow");
+    $display("stub: remote misses done");
+    local_misses("local flow");
+    $display("stub: local misses done");
+    stale_hits("stale hit");
+    $display("stub: stale hits done");
+    hits_on_entries("hit on present entries");
+    $display("stub: hits done");
+    changes_with_stub("owner change");
+    $display("stub: owner changes done");
+    moved_victims("moved victim");
+    $display("stub: moved victims done");
+
+    write_behind_packets("stub disable set behind packets", 1, 1'b0, 2, 1'b1, 1'b0);
+    write_behind_packets("stub disable cleared behind packets", 3, 1'b1, 4, 1'b0, 1'b1);
+    write_behind_packets("stub disable set behind held packets", 5, 1'b0, 1, 1'b1, 1'b1);
+    $display("stub: serialization done");
+  endtask
+
+  // ----------------------------------------------------------------------------
+  // Test: stub disable across resets
+  // ----------------------------------------------------------------------------
+
+  function automatic void expect_first_access(string label);
+    if (inflight.size() == 0)
+      bench_fail($sformatf("%s: no descriptor accepted when desc_ready rose", label));
+    else if (inflight[0].accepted != clear_end)
+      bench_fail($sformatf("%s: first descriptor accepted at cycle %0d, desc_ready rose at cycle %0d",
+                           label, inflight[0].accepted, clear_end));
+  endfunction
+
+  // Packets in every cycle, of new remote flows and of installed flows, until stopped
+  task automatic stub_traffic(ref bit traffic, ref bit [319:0] sent [$], input bit [319:0] known [$]);
+    while (traffic) begin
+      if (desc_queue.size() < 3) begin
+        if (random.chance(60)) begin
+          bit [319:0] key;
+          key = fresh_on_card(other_card(int'(model.local_card())));
+          sent.push_back(key);
+          send_packet(key);
+        end
+        else
+          send_packet(known[random.below(known.size())]);
+      end
+      @(tick);
+    end
+  endtask
+
+  // Remote flows sent under the bit miss again. Only the first few sets are read, since a stub left
+  // in any of the others shows as a hit.
+  task automatic expect_no_stubs(string label, bit [319:0] sent [$]);
+    foreach (sent[i]) begin
+      bit [127:0] verdict;
+      bit [31:0]  signature;
+      signature = model.signature_of(sent[i]);
+      look_verdict(sent[i], verdict);
+      expect_slot_verdict(label, verdict, model.director_card(signature), 1'b0);
+      if (i < 6)
+        expect_empty(label, int'(signature[9:0]));
+    end
+  endtask
+
+  task automatic remote_install(string label, int age);
+    bit [319:0] key;
+    bit [31:0]  signature;
+    bit [127:0] verdict;
+    int         card;
+    card = other_card(int'(model.local_card()));
+    key = fresh_on_card(card);
+    signature = model.signature_of(key);
+    look_verdict(key, verdict);
+    expect_slot_verdict({label, ", miss"}, verdict, card, 1'b0);
+    expect_way({label, ", stub"}, int'(signature[9:0]), 0,
+               make_entry(1'b1, 1'b0, 5'(card), 8'd0, 8'(age), signature));
+    look_verdict(key, verdict);
+    expect_verdict({label, ", hit"}, verdict, KIND_REDIRECT, 1'b1, 1'b0, 1'b1, 1'b0, card, 0);
+  endtask
+
+  task automatic remote_no_install(string label);
+    bit [319:0] key;
+    bit [31:0]  signature;
+    bit [127:0] verdict;
+    int         card;
+    card = other_card(int'(model.local_card()));
+    key = fresh_on_card(card);
+    signature = model.signature_of(key);
+    for (int i = 0; i < 2; i++) begin
+      look_verdict(key, verdict);
+      expect_slot_verdict(label, verdict, card, 1'b0);
+    end
+    expect_empty(label, int'(signature[9:0]));
+  endtask
+
+  // Core reset in traffic, at a descriptor transfer, with a status read or a packet offered when the
+  // clear ends
+  task automatic core_reset_in_traffic(string label, bit [319:0] known [$], bit first_status);
+    bit [319:0] sent [$];
+    bit [319:0] first;
+    bit [127:0] verdict;
+    bit [31:0]  number;
+    bit         traffic;
+    outcome_t   seen;
+    first = fresh_on_card(other_card(int'(model.local_card())));
+    traffic = 1'b1;
+    fork
+      stub_traffic(traffic, sent, known);
+      begin
+        wait_cycles(120);
+        reset_on_transfer = 1'b1;
+        while (reset_on_transfer)
+          @(tick);
+        offer_percent = 0;
+        traffic = 1'b0;
+        @(tick);
+      end
+    join
+    desc_queue.delete();
+    wait_cycles(12);
+    core_request = REQUEST_RELEASE;
+    @(tick);
+    wait_cycles(200);
+    if (first_status)
+      number = send_config(OP_STATUS, 128'h0, 1'b1);
+    else
+      number = send_recorded(first);
+    offer_percent = 100;
+    wait_clear();
+    expect_first_access(label);
+    drain();
+    settle();
+
+    // fresh unit
+    if (first_status) begin
+      wait_reply(number, verdict);
+      if (verdict[63:61] != KIND_REPLY || verdict[21:16] != 6'h00)
+        bench_fail($sformatf("%s: first status read after the reset gives %s, expected stub disable 0 card 0",
+                             label, describe(verdict)));
+    end
+    else begin
+      outcome_of(number, seen);
+      expect_verdict({label, ", first packet"}, seen.data, KIND_NO_OWNER, 1'b0, 1'b0, 1'b0, 1'b0, 0,
+                     0);
+      expect_empty({label, ", first packet"}, set_of(first));
+    end
+    expect_stub_status({label, ", after the reset"}, 0, 1'b0);
+    $display("%s: %0d new remote flows offered before the reset", label, sent.size());
+  endtask
+
+  task automatic link_reset_in_traffic(string label, bit [319:0] known [$]);
+    bit [319:0] sent [$];
+    bit [319:0] edge_flows [$];
+    bit [31:0]  edge_numbers [$];
+    bit         traffic;
+    longint     released;
+    int         counter;
+    int         next;
+    probe_counter({label, ", counter before"}, -1, counter);
+    offer_percent = 100;
+    traffic = 1'b1;
+    fork
+      stub_traffic(traffic, sent, known);
+      begin
+        wait_cycles(60);
+        watch_ready = 1'b1;
+        link_reset(12, 16);
+        wait_link();
+        wait_cycles(100);
+        watch_ready = 1'b0;
+        traffic = 1'b0;
+      end
+
+      // new remote flows in each cycle after bp_rst_n rises, through the synchronizer's release
+      begin
+        @(posedge bp_rst_n);
+        released = bench_cycle;
+        for (int i = 0; i < 8; i++) begin
+          bit [319:0] key;
+          key = fresh_on_card(other_card(int'(model.local_card())));
+          edge_flows.push_back(key);
+          edge_numbers.push_back(next_sequence);
+          send_packet(key, 1'b1);
+          @(tick);
+        end
+      end
+    join
+    drain();
+    settle();
+    foreach (edge_numbers[i]) begin
+      outcome_t seen;
+      outcome_of(edge_numbers[i], seen);
+      if (seen.accepted != released + 1 + i)
+        bench_fail($sformatf("stimulus: %s: packet %0d after the release accepted at cycle %0d, released at %0d",
+                             label, i, seen.accepted, released));
+      expect_slot_verdict({label, ", after the release"}, seen.data,
+                          model.director_card(model.signature_of(edge_flows[i])), 1'b0);
+      expect_empty({label, ", after the release"}, set_of(edge_flows[i]));
+    end
+    expect_stub_status({label, ", after the link reset"}, int'(model.local_card()), 1'b1);
+    expect_no_stubs({label, ", remote flows"}, sent);
+    remote_no_install({label, ", new remote flow"});
+    probe_counter({label, ", counter after"}, counter + 1, next);
+    $display("%s: %0d new remote flows offered around the link reset", label, sent.size());
+  endtask
+
+  // First change after a link reset, for a remote owner, still installs
+  task automatic change_after_link_reset(string label);
+    bit [319:0] key;
+    bit [31:0]  signature;
+    bit [127:0] verdict;
+    int         logical;
+    int         card;
+    int         counter;
+    probe_counter({label, ", counter"}, -1, counter);
+    settle();
+    link_reset(12, 8);
+    wait_link();
+    card = other_card(int'(model.local_card()));
+    key = fresh_on_card(card);
+    signature = model.signature_of(key);
+    logical = far.queue_change(signature, 5'(card), 3);
+    settle();
+    expect_applied(label, logical, 1'b1);
+    expect_way(label, int'(signature[9:0]), 0,
+               make_entry(1'b1, 1'b1, 5'(card), 8'd3, 8'(counter + 1), signature));
+    look_verdict(key, verdict);
+    expect_verdict(label, verdict, KIND_REDIRECT, 1'b1, 1'b0, 1'b1, 1'b1, card, 3);
+  endtask
+
+  task automatic test_stub_reset();
+    bit [319:0] known [$];
+    bit [319:0] key;
+    bit [31:0]  signature;
+    bit [127:0] verdict;
+
+    restart_run();
+    set_director(32'h000000FF);
+    for (int i = 0; i < 16; i++)
+      known.push_back(fresh_on_card(i % 8));
+    warm(known);
+
+    // core reset alone
+    set_local(3, 1'b1);
+    expect_stub_status("core reset, bit set", 3, 1'b1);
+    core_reset_in_traffic("core reset with a status read first", known, 1'b1);
+    set_director(32'h000000FF);
+    remote_install("core reset, remote flow", 0);
+    set_local(3, 1'b1);
+    ready_percent = 80;
+    core_reset_in_traffic("core reset with a packet first", known, 1'b0);
+    ready_percent = 100;
+    set_director(32'h000000FF);
+    remote_install("core reset, remote flow after the first packet", 0);
+    $display("stub_reset: core reset done");
+
+    // link reset alone
+    known.delete();
+    for (int i = 0; i < 16; i++)
+      known.push_back(fresh_on_card(i % 8));
+    warm(known);
+    set_local(4, 1'b1);
+    link_reset_in_traffic("link reset", known);
+    change_after_link_reset("first change after a link reset");
+    expect_stub_status("link reset, after the change", 4, 1'b1);
+    $display("stub_reset: link reset done");
+
+    // both resets
+    core_request = REQUEST_ASSERT;
+    unit_link_request = REQUEST_ASSERT;
+    far_link_request = REQUEST_ASSERT;
+    @(tick);
+    wait_cycles(14);
+    core_request = REQUEST_RELEASE;
+    @(tick);
+    wait_clear();
+    wait_cycles(100);
+    unit_link_request = REQUEST_RELEASE;
+    far_link_request = REQUEST_RELEASE;
+    wait_link();
+    settle();
+    expect_stub_status("both resets", 0, 1'b0);
+
+    // set again before the first table, with the local card 0 and every slot invalid
+    set_local(0, 1'b1);
+    expect_stub_status("both resets, set again", 0, 1'b1);
+    key = fresh_key();
+    signature = model.signature_of(key);
+    for (int i = 0; i < 2; i++) begin
+      look_verdict(key, verdict);
+      expect_verdict("both resets, invalid slot", verdict, KIND_NO_OWNER, 1'b0, 1'b0, 1'b0, 1'b0, 0, 0);
+    end
+    expect_empty("both resets, invalid slot", int'(signature[9:0]));
+    set_director(32'h000000FF);
+    remote_no_install("both resets, set again, remote flow");
+    set_local(0, 1'b0);
+    remote_install("both resets, cleared, remote flow", 0);
+    $display("stub_reset: both resets done");
+  endtask
+
   // ----------------------------------------------------------------------------
   // Test: random traffic
   // ----------------------------------------------------------------------------
@@ -3744,7 +4619,11 @@ module fdu_tb;
     start_run();
     members = random.next32() | 32'h00000001;
     set_director(members, random.chance(50));
-    set_local(random.below(CARDS));
+    begin
+      int card;
+      card = random.below(CARDS);
+      set_local(card, random.chance(30));
+    end
     foreach (per_set[s])
       per_set[s] = 0;
     for (int i = 0; i < 3; i++) begin
@@ -3818,7 +4697,11 @@ module fdu_tb;
             else begin
               far.change_enable = 1'b0;
               settle();
-              set_local(random.below(CARDS));
+              begin
+                int card;
+                card = random.below(CARDS);
+                set_local(card, random.chance(50));
+              end
               for (int i = 0; i < 6; i++) begin
                 bit [319:0] key;
                 bit [31:0]  signature;
@@ -3895,13 +4778,13 @@ module fdu_tb;
     case (test_name)
       "workload":    begin cycle_limit = 60000;  test_workload();    end
       "rebuild":     begin cycle_limit = 120000; test_rebuild();     end
-      "core_reset":  begin cycle_limit = 150000; test_core_reset();  end
+      "core_reset":  begin cycle_limit = 180000; test_core_reset(); test_stub_reset(); end
       "link_reset":  begin cycle_limit = 60000;  test_link_reset();  end
       "one_bank":    begin cycle_limit = 60000;  test_one_bank();    end
       "no_director": begin cycle_limit = 60000;  test_no_director(); end
       "changes":     begin cycle_limit = 60000;  test_changes();     end
       "moved":       begin cycle_limit = 60000;  test_moved();       end
-      "config":      begin cycle_limit = 60000;  test_config();      end
+      "config":      begin cycle_limit = 70000;  test_config(); test_stub(); end
       "stale":       begin cycle_limit = 60000;  test_stale();       end
       "random":      begin cycle_limit = 80000;  test_random();      end
       default:       bench_fail($sformatf("unknown test %s", test_name));
