diff --git a/rtl/fdu.sv b/rtl/fdu.sv
index 03752f9..5929a67 100644
--- a/rtl/fdu.sv
+++ b/rtl/fdu.sv
@@ -100,6 +100,7 @@ module fdu
   logic [7:0]              tx_epoch;
   logic                    tx_applied;
   logic [15:0]             tx_tag;
+  logic [3:0]              tx_unread;
   logic [31:0]             st_unknown;
 
   // Tracker
@@ -160,6 +161,8 @@ module fdu
   logic                    count_moved_eviction;
   logic                    count_applied;
   logic                    count_dropped;
+  logic                    resend_dropped;
+  logic                    changes_dropped;
   logic [3:0]              verdict_count;
   logic [3:0]              write_count;
 
@@ -322,6 +325,7 @@ module fdu
     .tx_epoch        (tx_epoch),
     .tx_applied      (tx_applied),
     .tx_tag          (tx_tag),
+    .tx_unread       (tx_unread),
     .st_unknown      (st_unknown)
   );
 
@@ -333,6 +337,7 @@ module fdu
     .clk                 (clk),
     .rst_n               (core_rst_n),
     .scan_en             (scan_en),
+    .link_reset          (~link_rst_n_core),
     .rx_valid            (rx_valid),
     .rx_signature        (rx_signature),
     .rx_owner            (rx_owner),
@@ -355,13 +360,16 @@ module fdu
     .result_valid        (result_valid),
     .result_index        (result_index),
     .result_applied      (result_applied),
+    .count_dropped       (count_dropped),
+    .resend_dropped      (resend_dropped),
     .tx_ready            (tx_ready),
     .tx_push             (tx_push),
     .tx_signature        (tx_signature),
     .tx_owner            (tx_owner),
     .tx_epoch            (tx_epoch),
     .tx_applied          (tx_applied),
-    .tx_tag              (tx_tag)
+    .tx_tag              (tx_tag),
+    .tx_unread           (tx_unread)
   );
 
   // --------------------------------------------------------------------------
@@ -637,12 +645,15 @@ module fdu
     .status_word        (status_word)
   );
 
+  // Drops of the pipeline and of resends after a link reset, never together
+  assign changes_dropped = count_dropped | resend_dropped;
+
   fdu_status u_status (
     .clk                  (clk),
     .rst_n                (core_rst_n),
     .count_moved_eviction (count_moved_eviction),
     .count_applied        (count_applied),
-    .count_dropped        (count_dropped),
+    .count_dropped        (changes_dropped),
     .local_card           (local_card),
     .stub_disable         (stub_disable),
     .st_busy              (st_busy),
diff --git a/rtl/fdu_backplane.sv b/rtl/fdu_backplane.sv
index 9072bf3..4c14e69 100644
--- a/rtl/fdu_backplane.sv
+++ b/rtl/fdu_backplane.sv
@@ -33,6 +33,7 @@ module fdu_backplane (
   input  logic [7:0]   tx_epoch,
   input  logic         tx_applied,
   input  logic [15:0]  tx_tag,
+  output logic [3:0]   tx_unread,
 
   output logic [31:0]  st_unknown
 );
@@ -188,7 +189,9 @@ module fdu_backplane (
   logic [TX_WIDTH-1:0] tx_read_word;
   logic                tx_empty;
   logic                tx_send;
-  logic [3:0]          tx_read_unused;
+  logic [3:0]          tx_read_seen;
+  logic [3:0]          tx_written;
+  logic [7:0][3:0]     tx_read_late;
 
   // Resync ahead of acknowledgements
   always_ff @(posedge clk) begin
@@ -220,7 +223,7 @@ module fdu_backplane (
     .write_en          (tx_write),
     .write_data        (tx_write_word),
     .full              (tx_full),
-    .read_pointer_seen (tx_read_unused),
+    .read_pointer_seen (tx_read_seen),
     .read_clk          (bp_clk),
     .read_rst_n        (link_rst_n_bp),
     .read_en           (tx_send),
@@ -228,6 +231,22 @@ module fdu_backplane (
     .read_data         (tx_read_word)
   );
 
+  // Unread messages, for the tracker's release of entries
+  // The read count is taken eight cycles after its synchronizer, so that an
+  // entry is freed at the earliest 4 bp_clk cycles after its message was
+  // transferred, at either clk period.
+  always_ff @(posedge clk) begin
+    if (!link_rst_n_core) begin
+      tx_written   <= '0;
+      tx_read_late <= '0;
+    end else begin
+      tx_written   <= tx_written + 4'(tx_write);
+      tx_read_late <= {tx_read_late[6:0], tx_read_seen};
+    end
+  end
+
+  assign tx_unread = tx_written - tx_read_late[7];
+
   // --------------------------------------------------------------------------
   // Credit count and send
   // --------------------------------------------------------------------------
diff --git a/rtl/fdu_tracker.sv b/rtl/fdu_tracker.sv
index 9071eca..2b69bc1 100644
--- a/rtl/fdu_tracker.sv
+++ b/rtl/fdu_tracker.sv
@@ -11,6 +11,7 @@ module fdu_tracker
   input  logic                   clk,
   input  logic                   rst_n,
   input  logic                   scan_en,
+  input  logic                   link_reset,
 
   // Receive FIFO head
   input  logic                   rx_valid,
@@ -43,6 +44,8 @@ module fdu_tracker
   input  logic                   result_valid,
   input  logic [INDEX_WIDTH-1:0] result_index,
   input  logic                   result_applied,
+  input  logic                   count_dropped,
+  output logic                   resend_dropped,
 
   // Transmit FIFO
   input  logic                   tx_ready,
@@ -51,7 +54,8 @@ module fdu_tracker
   output logic [4:0]             tx_owner,
   output logic [7:0]             tx_epoch,
   output logic                   tx_applied,
-  output logic [15:0]            tx_tag
+  output logic [15:0]            tx_tag,
+  input  logic [3:0]             tx_unread
 );
 
   localparam logic [INDEX_WIDTH-1:0] LAST = INDEX_WIDTH'(DEPTH - 1);
@@ -60,14 +64,20 @@ module fdu_tracker
   logic [DEPTH-1:0]              alloc_slot;
   logic [DEPTH-1:0]              issue_slot;
   logic [DEPTH-1:0]              ack_slot;
+  logic [DEPTH-1:0]              release_slot;
   logic [DEPTH-1:0]              second_slot;
   logic [INDEX_WIDTH-1:0]        issue_pointer;
   logic [INDEX_WIDTH:0]          used_count;
   logic [INDEX_WIDTH:0]          pending_count;
+  logic [INDEX_WIDTH:0]          passed_count;
+  logic [INDEX_WIDTH:0]          pushed_count;
 
   logic [DEPTH-1:0]              pending;
   logic [DEPTH-1:0]              pending_next;
   logic [DEPTH-1:0]              done;
+  logic [DEPTH-1:0]              held;
+  logic [DEPTH-1:0]              guard;
+  logic [DEPTH-1:0]              skip;
   logic [DEPTH-1:0]              applied_result;
   logic [DEPTH-1:0][2:0]         outstanding;
   logic [DEPTH-1:0][2:0]         outstanding_next;
@@ -79,6 +89,20 @@ module fdu_tracker
 
   logic [DEPTH-1:0]              allocate;
   logic [DEPTH-1:0]              applied_now;
+  logic [DEPTH-1:0]              discard;
+  logic [DEPTH-1:0]              consume;
+  logic [DEPTH-1:0]              load;
+  logic                          guarded;
+  logic                          guard_here;
+  logic                          check_valid;
+  logic                          check_match;
+  logic                          resolve;
+  logic                          count_owed;
+  logic                          ack_skip;
+  logic                          ack_advance;
+  logic                          release_now;
+  logic                          release_skip;
+  logic                          release_pushed;
   logic [DEPTH-1:0]              ready_next;
   logic                          ready_current;
   logic                          ready_second;
@@ -98,12 +122,18 @@ module fdu_tracker
   logic [DEPTH-1:0]              match_vector;
   logic [DEPTH-1:0]              match_next;
 
-  // Pop into a free entry
-  assign rx_pop = rx_valid & (used_count != FULL);
+  // Pop into a free entry, or into the entry of the guard that it resends
+  assign rx_pop = rx_valid & ~link_reset & (guarded ? (resolve & check_match)
+                                                    : (used_count != FULL));
 
-  assign allocate    = rx_pop ? alloc_slot : '0;
+  assign allocate    = (rx_pop & ~guarded) ? alloc_slot : '0;
+  assign consume     = (rx_pop & guarded) ? ack_slot : '0;
+  assign load        = allocate | consume;
   assign applied_now = change_issue ? issue_slot : '0;
 
+  // A link reset drops the changes not yet issued
+  assign discard = link_reset ? (pending & ~applied_now) : '0;
+
   // Descriptors between P3 and the verdict queue
   // A descriptor that passes P3 in the cycle of a pop counts as earlier, so
   // the new entry takes the count after this cycle.
@@ -120,7 +150,7 @@ module fdu_tracker
 
   // Entry state
   always_comb begin
-    pending_next = (pending & ~applied_now) | allocate;
+    pending_next = (pending & ~applied_now & ~discard) | allocate;
     for (int i = 0; i < DEPTH; i++) begin
       if (allocate[i]) begin
         outstanding_next[i] = in_flight_next;
@@ -160,13 +190,46 @@ module fdu_tracker
         if (result_taken && result_slot == INDEX_WIDTH'(i)) begin
           done[i]           <= 1'b1;
           applied_result[i] <= result_bit;
-        end else if (tx_push && ack_slot[i]) begin
+        end else if (consume[i]) begin
+          done[i]           <= 1'b1;
+          applied_result[i] <= 1'b0;
+        end else if ((tx_push && ack_slot[i]) || (release_now && release_slot[i])) begin
           done[i] <= 1'b0;
         end
       end
     end
   end
 
+  // Held entries, guards and released guards
+  // At a link reset every held entry that was issued and not released as
+  // seen becomes a guard, its acknowledgement unsent, and a guard found not
+  // to match the next received change is kept as a skipped entry until the
+  // release pointer reaches it.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      held  <= '0;
+      guard <= '0;
+      skip  <= '0;
+    end else begin
+      for (int i = 0; i < DEPTH; i++) begin
+        if (release_now && release_slot[i]) begin
+          held[i] <= 1'b0;
+          skip[i] <= 1'b0;
+        end else begin
+          held[i] <= (held[i] & ~discard[i]) | allocate[i];
+          if (resolve && ack_slot[i] && !check_match) begin
+            skip[i] <= 1'b1;
+          end
+        end
+        if (link_reset) begin
+          guard[i] <= held[i] & ~discard[i] & ~skip[i];
+        end else if (resolve && ack_slot[i]) begin
+          guard[i] <= 1'b0;
+        end
+      end
+    end
+  end
+
   // Entry payload
   for (genvar i = 0; i < DEPTH; i++) begin : g_entry
     logic [31:0] signature;
@@ -176,7 +239,7 @@ module fdu_tracker
 
     fdu_clock_gate u_entry_gate (
       .clk       (clk),
-      .enable    (allocate[i] | ~rst_n),
+      .enable    (load[i] | ~rst_n),
       .scan_en   (scan_en),
       .gated_clk (entry_clk[i])
     );
@@ -199,30 +262,92 @@ module fdu_tracker
   // is also kept as a number for the pipeline.
   assign second_slot = {issue_slot[DEPTH-2:0], issue_slot[DEPTH-1]};
 
+  // The release pointer follows the acknowledgement pointer, freeing an
+  // entry once the transmit FIFO holds fewer unread messages than there are
+  // pushed entries, and a skipped entry at once. The FIFO's read count comes
+  // late by its synchronizer and a delay, so an acknowledgement that left
+  // shortly before a link reset still has its entry, which then becomes a
+  // guard.
+  assign ack_skip     = |(ack_slot & skip);
+  assign ack_advance  = tx_push | (ack_skip & ~link_reset);
+  assign release_skip = |(release_slot & skip);
+  assign release_pushed = release_now & ~release_skip;
+  assign release_now  = ~link_reset & (passed_count != '0)
+                      & (release_skip | (pushed_count > (INDEX_WIDTH + 1)'(tx_unread)));
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       alloc_slot    <= DEPTH'(1);
       issue_slot    <= DEPTH'(1);
       ack_slot      <= DEPTH'(1);
+      release_slot  <= DEPTH'(1);
       issue_pointer <= '0;
       used_count    <= '0;
       pending_count <= '0;
+      passed_count  <= '0;
+      pushed_count  <= '0;
     end else begin
-      if (rx_pop) begin
+      if (link_reset) begin
+        alloc_slot <= change_issue ? second_slot : issue_slot;
+      end else if (allocate != '0) begin
         alloc_slot <= {alloc_slot[DEPTH-2:0], alloc_slot[DEPTH-1]};
       end
       if (change_issue) begin
         issue_slot    <= second_slot;
         issue_pointer <= (issue_pointer == LAST) ? '0 : issue_pointer + 1'b1;
       end
-      if (tx_push) begin
+      if (link_reset) begin
+        ack_slot <= release_slot;
+      end else if (ack_advance) begin
         ack_slot <= {ack_slot[DEPTH-2:0], ack_slot[DEPTH-1]};
       end
-      used_count    <= used_count + (INDEX_WIDTH + 1)'(rx_pop) - (INDEX_WIDTH + 1)'(tx_push);
-      pending_count <= pending_count + (INDEX_WIDTH + 1)'(rx_pop) - (INDEX_WIDTH + 1)'(change_issue);
+      if (release_now) begin
+        release_slot <= {release_slot[DEPTH-2:0], release_slot[DEPTH-1]};
+      end
+      used_count <= used_count + (INDEX_WIDTH + 1)'(allocate != '0) - (INDEX_WIDTH + 1)'(release_now)
+                  - (link_reset ? pending_count - (INDEX_WIDTH + 1)'(change_issue) : '0);
+      pending_count <= link_reset ? '0
+                     : pending_count + (INDEX_WIDTH + 1)'(allocate != '0) - (INDEX_WIDTH + 1)'(change_issue);
+      if (link_reset) begin
+        passed_count <= '0;
+        pushed_count <= '0;
+      end else begin
+        passed_count <= passed_count + (INDEX_WIDTH + 1)'(ack_advance) - (INDEX_WIDTH + 1)'(release_now);
+        pushed_count <= pushed_count + (INDEX_WIDTH + 1)'(tx_push)
+                      - (INDEX_WIDTH + 1)'(release_pushed);
+      end
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Guards after a link reset
+  // --------------------------------------------------------------------------
+
+  // The acknowledgement pointer stops at the oldest guard, and the head
+  // change is compared with it in one cycle and the guard resolved in the
+  // next. A match takes the change into the guard's entry as a dropped
+  // resend, and a miss releases the guard, which the pointer then skips,
+  // and compares again with the next one. Only one dropped resend is counted
+  // at a time, since the status counter also takes the pipeline's drops.
+  assign guarded    = |guard;
+  assign guard_here = |(ack_slot & guard);
+  assign resolve    = check_valid & rx_valid & ~link_reset;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      check_valid <= 1'b0;
+      check_match <= 1'b0;
+      count_owed  <= 1'b0;
+    end else begin
+      check_valid <= rx_valid & guard_here & ~check_valid & ~count_owed & ~link_reset;
+      check_match <= tx_signature == rx_signature && tx_epoch == rx_epoch;
+      count_owed  <= (count_owed & count_dropped) | (rx_pop & guarded);
+    end
+  end
+
+  assign resend_dropped = count_owed & ~count_dropped;
+
+
   // Oldest unapplied change
   // The head change and the one behind it are selected from flops, and the
   // issue of this cycle only picks between them, so that issue takes its
@@ -240,7 +365,7 @@ module fdu_tracker
     if (!rst_n) begin
       change_ready <= 1'b0;
     end else begin
-      change_ready <= change_issue ? ready_second : ready_current;
+      change_ready <= ~link_reset & (change_issue ? ready_second : ready_current);
     end
   end
 
@@ -256,8 +381,8 @@ module fdu_tracker
   end
 
   // A change popped into the head entry in this cycle is taken from the port
-  assign current_allocated = rx_pop & |(issue_slot & alloc_slot);
-  assign second_allocated  = rx_pop & |(second_slot & alloc_slot);
+  assign current_allocated = |(issue_slot & allocate);
+  assign second_allocated  = |(second_slot & allocate);
 
   always_ff @(posedge clk) begin
     if (change_issue && !second_allocated) begin
@@ -283,8 +408,8 @@ module fdu_tracker
     end
   end
 
-  assign match_next = stall ? (match_vector & ~applied_now)
-                            : (signature_match & pending & ~applied_now & {DEPTH{sig_next_packet}});
+  assign match_next = stall ? (match_vector & ~applied_now & ~discard)
+                            : (signature_match & pending & ~applied_now & ~discard & {DEPTH{sig_next_packet}});
   assign match_hold = |match_next;
 
   always_ff @(posedge clk) begin
@@ -311,12 +436,16 @@ module fdu_tracker
     end
   end
 
-  assign tx_push = |(ack_slot & done) & tx_ready;
+  assign tx_push = |(ack_slot & done & ~guard & ~skip) & tx_ready & ~link_reset;
 
   // Checks
   in_flight_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     !(verdict_push && in_flight == 3'd0));
   result_once: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     !(result_taken && done[result_slot]));
+  result_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    !(result_taken && (skip[result_slot] || !held[result_slot])));
+  release_passed: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    !(release_now && |(release_slot & guard)));
 
 endmodule
