--- a/rtl/lsq_apb.sv
+++ b/rtl/lsq_apb.sv
@@ -34,7 +34,8 @@
   input  logic [2:0]      answer_valid,
   input  logic [2:0]      answer_rex,
   input  logic            flush_valid,
-  output logic [15:0]     wrap_point
+  output logic [15:0]     wrap_point,
+  output logic            rex_all
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4c53_5101;
@@ -203,7 +204,7 @@
   always_comb begin
     unmapped = 1'b0;
     case (request_addr)
-      12'h004: selected = {31'd0, count_enable};
+      12'h004: selected = {29'd0, rex_all, 1'b0, count_enable};
       12'h008: selected = {19'd0, check_occupancy, replay_occupancy, clearing, disp_hold, lsq_ready};
       12'h00c: selected = {16'd0, wrap_point};
       12'h010: selected = counter[0];
@@ -227,11 +228,13 @@
       acknowledge <= 1'b0;
       error_core <= 1'b0;
       count_enable <= 1'b0;
+      rex_all <= 1'b0;
     end else if (access) begin
       acknowledge <= 1'b1;
       error_core <= unmapped;
       if (request_write & (request_addr == 12'h004)) begin
         count_enable <= request_wdata[0];
+        rex_all <= request_wdata[2];
       end
     end else if (!request_core) begin
       acknowledge <= 1'b0;
--- a/rtl/lsq_check.sv
+++ b/rtl/lsq_check.sv
@@ -26,6 +26,7 @@
   output logic [3:0][15:0]    bank_check_ssn,
   output logic [3:0][15:0]    bank_check_svw,
   input  logic [3:0]          bank_answer_rex,
+  input  logic                rex_all,
 
   output logic [2:0]          answer_valid,
   output logic [2:0][6:0]     answer_tag,
@@ -376,7 +377,7 @@
       for (int j = 0; j < 3; j++) begin
         answer_valid[j] <= group_valid[2][j] & !flush_valid;
         if (group_valid[2][j]) begin
-          answer_rex[j] <= bank_answer_rex[group_bank[2][j]];
+          answer_rex[j] <= bank_answer_rex[group_bank[2][j]] | rex_all;
         end
       end
     end
--- a/rtl/lsq_top.sv
+++ b/rtl/lsq_top.sv
@@ -528,6 +528,7 @@
   logic [2:0][6:0] answer_tag;
   logic [2:0]      answer_rex;
   logic [4:0]      check_occupancy;
+  logic            rex_all;
 
   lsq_check u_check (
     .clk                  (clk),
@@ -547,6 +548,7 @@
     .bank_check_ssn       (bank_check_ssn),
     .bank_check_svw       (bank_check_svw),
     .bank_answer_rex      (bank_answer_rex),
+    .rex_all              (rex_all),
     .answer_valid         (answer_valid),
     .answer_tag           (answer_tag),
     .answer_rex           (answer_rex),
@@ -590,7 +592,8 @@
     .answer_valid     (answer_valid),
     .answer_rex       (answer_rex),
     .flush_valid      (flush_valid_q),
-    .wrap_point       (wrap_point)
+    .wrap_point       (wrap_point),
+    .rex_all          (rex_all)
   );
 
   // Banks
