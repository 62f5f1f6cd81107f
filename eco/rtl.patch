--- a/rtl/sfa.sv
+++ b/rtl/sfa.sv
@@ -88,6 +88,7 @@
   logic        tw_resp;
   logic        st_valid;
   logic [85:0] st_data;
+  logic        saturated;
 
   sfa_apb #(
     .LANES (LANES)
@@ -95,6 +96,7 @@
     .pclk          (apb_pclk),
     .prst_n        (apb_rst_n),
     .core_in_reset (!core_rst_apb_n),
+    .saturated     (saturated),
     .psel          (apb_psel),
     .penable       (apb_penable),
     .pwrite        (apb_pwrite),
@@ -187,6 +189,17 @@
     .dst_resp  (1'b0)
   );
 
+  // the clamp flag belongs to the core and survives an APB reset, so only the
+  // core reset clears its synchronizer
+  logic metric_saturated;
+
+  sfa_sync u_saturated_sync (
+    .clk   (apb_pclk),
+    .rst_n (core_rst_apb_n),
+    .d     (metric_saturated),
+    .q     (saturated)
+  );
+
   // capture and the two subframe buffers
   logic         capture_enable;
   logic [1:0]   buf_wr_en;
@@ -534,7 +547,8 @@
     .best_u       (best_u),
     .best_v       (best_v),
     .best_cs      (best_cs),
-    .best_share   (best_share)
+    .best_share   (best_share),
+    .saturated    (metric_saturated)
   );
 
   logic classify_clk;
--- a/rtl/sfa_apb.sv
+++ b/rtl/sfa_apb.sv
@@ -4,6 +4,7 @@
   input  logic        pclk,
   input  logic        prst_n,
   input  logic        core_in_reset,
+  input  logic        saturated,
 
   input  logic        psel,
   input  logic        penable,
@@ -97,7 +98,7 @@
         WORD_DET_THRESHOLD: read_value = {9'd0, det_threshold};
         WORD_SHARE_THRESHOLD: read_value = {24'd0, share_threshold};
         WORD_SPLIT_BUDGET: read_value = {16'd0, split_budget};
-        WORD_STATUS: read_value = {29'd0, sync_pending, snapshot[85], core_in_reset};
+        WORD_STATUS: read_value = {28'd0, saturated && !core_in_reset, sync_pending, snapshot[85], core_in_reset};
         WORD_OVERRUN: read_value = {16'd0, snapshot[15:0]};
         WORD_FRAME_ERROR: read_value = {16'd0, snapshot[31:16]};
         WORD_SUBFRAME: read_value = {16'd0, snapshot[47:32]};
--- a/rtl/sfa_metric.sv
+++ b/rtl/sfa_metric.sv
@@ -20,7 +20,8 @@
   output logic [4:0]  best_u,
   output logic        best_v,
   output logic [3:0]  best_cs,
-  output logic [7:0]  best_share
+  output logic [7:0]  best_share,
+  output logic        saturated
 );
 
   localparam logic [1:0] KIND_PILOT = 2'b01;
@@ -203,7 +204,16 @@
   logic [31:0] forward_sum [4];
   logic [31:0] forward_addend;
   logic [31:0] other_sum;
+  logic        other_carry;
   logic        other_select;
+  logic [3:0]  bank_carry;
+
+  // The carry out of a 32-bit add from the top bits of its operands and sum:
+  // both top bits set, or one set and the sum's top bit clear (a carry into
+  // the top bit).
+  function automatic logic carry_out(input logic a, input logic b, input logic sum);
+    return (a && b) || ((a ^ b) && !sum);
+  endfunction
 
   // a forwarded sample hits the bank that the previous one wrote
   always_comb begin
@@ -216,6 +226,7 @@
   // the sum that does not come from the macro is ready early, so each bank
   // is left with a two-way select after its adder
   assign other_sum = forward_addend + update_energy;
+  assign other_carry = carry_out(forward_addend[31], update_energy[31], other_sum[31]);
   assign other_select = update_first || update_match;
 
   for (genvar bank = 0; bank < 4; bank++) begin : g_bank
@@ -223,6 +234,8 @@
     logic        half_mask;
     logic [31:0] stored_metric;
     logic [31:0] stored_sum;
+    logic        stored_carry;
+    (* keep *) logic [31:0] selected_sum;
 
     // copies of the half select and the write mask per bank keep their
     // fanout local
@@ -235,8 +248,14 @@
 
     assign stored_metric = half_select ? bank_rdata[bank][63:32] : bank_rdata[bank][31:0];
     assign stored_sum = stored_metric + update_energy;
+    assign stored_carry = carry_out(stored_metric[31], update_energy[31], stored_sum[31]);
 
-    assign bank_sum[bank] = other_select ? other_sum : stored_sum;
+    // Clamp at full scale after the select, so that the adder still feeds
+    // the select directly. The select's output is kept through synthesis, so
+    // that the ECO finds the base revision's net there and leaves the adders.
+    assign selected_sum = other_select ? other_sum : stored_sum;
+    assign bank_carry[bank] = other_select ? other_carry : stored_carry;
+    assign bank_sum[bank] = selected_sum | {32{bank_carry[bank]}};
 
     always_ff @(posedge clk) begin
       if (update_valid && update_bank[bank]) begin
@@ -256,6 +275,15 @@
     );
   end
 
+  // sticky clamp flag
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      saturated <= 1'b0;
+    end else if (update_valid && (bank_carry & update_bank) != '0) begin
+      saturated <= 1'b1;
+    end
+  end
+
   // scan read data
   logic [3:0]  word_select;
   logic [63:0] stored_word;
