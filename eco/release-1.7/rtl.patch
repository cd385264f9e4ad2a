diff --git a/rtl/fdu_backplane.sv b/rtl/fdu_backplane.sv
index 4c14e69..d0e9fec 100644
--- a/rtl/fdu_backplane.sv
+++ b/rtl/fdu_backplane.sv
@@ -41,11 +41,16 @@ module fdu_backplane (
   localparam logic [7:0] TYPE_OWNER_CHANGE = 8'h01;
   localparam logic [7:0] TYPE_ACKNOWLEDGE  = 8'h02;
   localparam logic [7:0] TYPE_RESYNC       = 8'h03;
+  localparam logic [7:0] TYPE_ANSWER       = 8'h04;
 
   localparam int RX_WIDTH = 69;
   localparam int TX_WIDTH = 63;
 
   logic                discarding;
+  logic                awaiting;
+  logic                answer_match;
+  logic [15:0]         resync_number;
+  logic                resync_due;
 
   assign discarding = !core_rst_n || core_clearing;
 
@@ -91,13 +96,15 @@ module fdu_backplane (
 
   logic                rx_head_valid;
   logic                rx_head_change;
+  logic                rx_head_answer;
   logic [60:0]         rx_head_fields;
   logic                rx_head_drop;
   logic                rx_head_done;
   logic                rx_head_clk;
 
-  // rx_pop comes late from the core, so it enters last
-  assign rx_head_drop = !rx_head_valid || discarding || !rx_head_change;
+  // rx_pop comes late from the core, so it enters last. Every message is
+  // dropped while the unit waits for the answer to its resync.
+  assign rx_head_drop = !rx_head_valid || discarding || awaiting || !rx_head_change;
   assign rx_head_done = rx_head_valid && (rx_head_drop || rx_pop);
   assign rx_read      = (!rx_empty && rx_head_drop) || (!rx_empty && rx_pop);
 
@@ -120,10 +127,11 @@ module fdu_backplane (
 
   always_ff @(posedge rx_head_clk) begin
     rx_head_change <= rx_read_word[68:61] == TYPE_OWNER_CHANGE;
+    rx_head_answer <= rx_read_word[68:61] == TYPE_ANSWER;
     rx_head_fields <= rx_read_word[60:0];
   end
 
-  assign rx_valid     = rx_head_valid && rx_head_change && !discarding;
+  assign rx_valid     = rx_head_valid && rx_head_change && !discarding && !awaiting;
   assign rx_signature = rx_head_fields[31:0];
   assign rx_owner     = rx_head_fields[36:32];
   assign rx_epoch     = rx_head_fields[44:37];
@@ -133,11 +141,33 @@ module fdu_backplane (
   always_ff @(posedge clk) begin
     if (!core_rst_n || !link_rst_n_core) begin
       st_unknown <= '0;
-    end else if (rx_head_valid && !rx_head_change && !core_clearing) begin
+    end else if (rx_head_valid && !rx_head_change && !rx_head_answer && !core_clearing) begin
       st_unknown <= st_unknown + 32'd1;
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Wait for the resync answer
+  // --------------------------------------------------------------------------
+
+  // From a core reset until the far end answers the last resync queued,
+  // every received message is discarded, so that each change sent before
+  // the far end saw the resync comes again after the answer, in the order
+  // first sent. Only the answer that echoes the number of the last resync,
+  // once that resync has been queued, ends the wait. An answer in the head
+  // register when a link reset comes is lost with it, since the resync is
+  // then queued again.
+  assign answer_match = rx_head_valid && rx_head_answer && !discarding && !resync_due
+                     && link_rst_n_core && rx_head_fields[60:45] == resync_number;
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      awaiting <= 1'b1;
+    end else if (answer_match) begin
+      awaiting <= 1'b0;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Credit return
   // --------------------------------------------------------------------------
@@ -181,7 +211,6 @@ module fdu_backplane (
   // Transmit
   // ==========================================================================
 
-  logic                resync_due;
   logic                resync_push;
   logic                tx_full;
   logic                tx_write;
@@ -194,21 +223,36 @@ module fdu_backplane (
   logic [7:0][3:0]     tx_read_late;
 
   // Resync ahead of acknowledgements
+  // A link reset that comes while the unit waits for an answer queues the
+  // resync again, as it may have been lost with the FIFO.
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       resync_due <= 1'b1;
+    end else if (!link_rst_n_core && awaiting) begin
+      resync_due <= 1'b1;
     end else if (resync_push) begin
       resync_due <= 1'b0;
     end
   end
 
+  // Resync number: 1 for the first resync after both resets, one more for
+  // each resync queued after it. A core reset or a link reset alone leaves
+  // it, so that an answer to an earlier resync never ends the wait.
+  always_ff @(posedge clk) begin
+    if (!core_rst_n && !link_rst_n_core) begin
+      resync_number <= '0;
+    end else if (resync_push) begin
+      resync_number <= resync_number + 16'd1;
+    end
+  end
+
   assign resync_push = resync_due && !discarding && !tx_full && link_rst_n_core;
   assign tx_ready    = !resync_due && !tx_full && core_rst_n && link_rst_n_core;
   assign tx_write    = resync_push || (tx_push && tx_ready);
 
-  // Resync flag, tag, applied, epoch, owner, signature
+  // Resync flag, tag or resync number, applied, epoch, owner, signature
   assign tx_write_word = {resync_due,
-                          tx_tag,
+                          resync_due ? resync_number + 16'd1 : tx_tag,
                           tx_applied,
                           tx_epoch,
                           tx_owner,
@@ -284,10 +328,10 @@ module fdu_backplane (
     .gated_clk (tx_data_clk)
   );
 
-  // A resync carries no fields
+  // A resync carries its number in the tag field and no other field
   always_ff @(posedge tx_data_clk) begin
     tx_resync <= tx_read_word[62];
-    tx_fields <= tx_read_word[61:0] & {62{!tx_read_word[62]}};
+    tx_fields <= tx_read_word[61:0] & {16'hffff, {46{!tx_read_word[62]}}};
   end
 
   assign tx_type = tx_resync ? TYPE_RESYNC : TYPE_ACKNOWLEDGE;
