diff --git a/rtl/fdu.sv b/rtl/fdu.sv
index 844ebf3..03752f9 100644
--- a/rtl/fdu.sv
+++ b/rtl/fdu.sv
@@ -175,6 +175,7 @@ module fdu
   logic [55:0]             reply_data;
   logic [63:0]             reply_meta;
   logic [4:0]              local_card;
+  logic                    stub_disable;
   logic [2:0]              status_select;
   logic [31:0]             status_word;
   logic                    core_clearing;
@@ -554,6 +555,7 @@ module fdu
     .lk_entry             (lk_entry),
     .lk_members           (lk_members),
     .local_card           (local_card),
+    .stub_disable         (stub_disable),
     .config_cache_write   (config_cache_write),
     .config_entry         (config_entry),
     .reply_valid          (reply_valid),
@@ -621,6 +623,7 @@ module fdu
     .reply_meta         (reply_meta),
     .config_done        (config_done),
     .local_card         (local_card),
+    .stub_disable       (stub_disable),
     .cfg_valid          (cfg_valid),
     .cfg_opcode         (cfg_opcode),
     .cfg_operand        (cfg_operand),
@@ -641,6 +644,7 @@ module fdu
     .count_applied        (count_applied),
     .count_dropped        (count_dropped),
     .local_card           (local_card),
+    .stub_disable         (stub_disable),
     .st_busy              (st_busy),
     .st_select            (st_select),
     .st_epoch             (st_epoch),
diff --git a/rtl/fdu_config.sv b/rtl/fdu_config.sv
index fe188e3..f6845ff 100644
--- a/rtl/fdu_config.sv
+++ b/rtl/fdu_config.sv
@@ -32,6 +32,7 @@ module fdu_config
 
   // Local card
   output logic [4:0]   local_card,
+  output logic         stub_disable,
 
   // Director
   output logic         cfg_valid,
@@ -109,12 +110,16 @@ module fdu_config
   assign seed_word    = operand[2:0];
   assign seed_data    = operand[127:64];
 
-  // Local card
+  // Local card and stub disable
+  // Opcode 3 writes both: operand bit 8 stops installs for flows owned by
+  // other cards (section Packet lookup of the interface specification)
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      local_card <= 5'd0;
+      local_card   <= 5'd0;
+      stub_disable <= 1'b0;
     end else if (config_at_p6 && opcode == OPCODE_LOCAL_CARD) begin
-      local_card <= operand[4:0];
+      local_card   <= operand[4:0];
+      stub_disable <= operand[8];
     end
   end
 
diff --git a/rtl/fdu_decide.sv b/rtl/fdu_decide.sv
index fe42ee1..8950e5a 100644
--- a/rtl/fdu_decide.sv
+++ b/rtl/fdu_decide.sv
@@ -36,6 +36,7 @@ module fdu_decide
 
   // Configuration
   input  logic [4:0]             local_card,
+  input  logic                   stub_disable,
   input  logic                   config_cache_write,
   input  logic [55:0]            config_entry,
   input  logic                   reply_valid,
@@ -316,7 +317,9 @@ module fdu_decide
       target[p6_way] = 1'b1;
       new_entry = {8'b0, config_entry};
     end else if (p6_lookup) begin
-      write           = ~hit_member & director_valid;
+      // With stub disable set, a miss or stale hit whose slot names another
+      // card writes nothing: no install, no count, the stale way stays
+      write           = ~hit_member & director_valid & ~(stub_disable & ~director_local);
       install         = write & ~stale;
       new_entry.role  = ~director_local;
       new_entry.owner = director_card;
diff --git a/rtl/fdu_status.sv b/rtl/fdu_status.sv
index 4462a6d..47dae69 100644
--- a/rtl/fdu_status.sv
+++ b/rtl/fdu_status.sv
@@ -13,6 +13,7 @@ module fdu_status (
 
   // Other units
   input  logic [4:0]  local_card,
+  input  logic        stub_disable,
   input  logic        st_busy,
   input  logic        st_select,
   input  logic [7:0]  st_epoch,
@@ -74,7 +75,7 @@ module fdu_status (
   // Register select
   always_comb begin
     case (status_select)
-      3'd0:    status_word = {11'b0, local_card, st_epoch, 6'b0, st_select, st_busy};
+      3'd0:    status_word = {10'b0, stub_disable, local_card, st_epoch, 6'b0, st_select, st_busy};
       3'd1:    status_word = st_active_members;
       3'd2:    status_word = st_members;
       3'd3:    status_word = count[0];
