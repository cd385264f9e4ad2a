diff --git a/rtl/fdu_decide.sv b/rtl/fdu_decide.sv
index bc3414b..fe42ee1 100644
--- a/rtl/fdu_decide.sv
+++ b/rtl/fdu_decide.sv
@@ -140,6 +140,7 @@ module fdu_decide
   logic [2:0]             kind;
   logic                   verdict_hit;
   logic                   verdict_role;
+  logic                   verdict_moved;
   logic [4:0]             verdict_owner;
   logic [7:0]             verdict_epoch;
 
@@ -370,18 +371,21 @@ module fdu_decide
       kind          = hit_local ? KIND_LOCAL : KIND_REDIRECT;
       verdict_hit   = 1'b1;
       verdict_role  = hit_entry.role;
+      verdict_moved = hit_entry.moved;
       verdict_owner = hit_entry.owner;
       verdict_epoch = hit_entry.epoch;
     end else if (director_valid) begin
       kind          = director_local ? KIND_LOCAL : KIND_REDIRECT;
       verdict_hit   = 1'b0;
       verdict_role  = ~director_local;
+      verdict_moved = 1'b0;
       verdict_owner = director_card;
       verdict_epoch = 8'd0;
     end else begin
       kind          = KIND_NO_OWNER;
       verdict_hit   = 1'b0;
       verdict_role  = 1'b0;
+      verdict_moved = 1'b0;
       verdict_owner = 5'd0;
       verdict_epoch = 8'd0;
     end
@@ -393,7 +397,7 @@ module fdu_decide
     if (reply_valid) begin
       verdict_word = {reply_meta, reply_error ? KIND_ERROR : KIND_REPLY, 5'b0, reply_data};
     end else begin
-      verdict_word = {p6_meta, kind, verdict_hit, 5'b0, verdict_role, 1'b0,
+      verdict_word = {p6_meta, kind, verdict_hit, stale, 4'b0, verdict_role, verdict_moved,
                       verdict_owner, verdict_epoch, 8'b0, p6_signature};
     end
   end
