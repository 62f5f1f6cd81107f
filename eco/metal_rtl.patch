--- a/rtl/sfa.sv
+++ b/rtl/sfa.sv
@@ -89,6 +89,7 @@
   logic        st_valid;
   logic [85:0] st_data;
   logic        saturated;
+  logic        clear_request;
 
   sfa_apb #(
     .LANES (LANES)
@@ -97,6 +98,7 @@
     .prst_n        (apb_rst_n),
     .core_in_reset (!core_rst_apb_n),
     .saturated     (saturated),
+    .clear_request (clear_request),
     .psel          (apb_psel),
     .penable       (apb_penable),
     .pwrite        (apb_pwrite),
@@ -200,6 +202,18 @@
     .q     (saturated)
   );
 
+  // The clear request crosses into the core. Like the flag, its synchronizer
+  // is reset by the core reset alone, so a clear that the APB side has taken
+  // completes over an APB reset.
+  logic saturated_clear;
+
+  sfa_sync u_clear_sync (
+    .clk   (clk),
+    .rst_n (core_rst_n),
+    .d     (clear_request),
+    .q     (saturated_clear)
+  );
+
   // capture and the two subframe buffers
   logic         capture_enable;
   logic [1:0]   buf_wr_en;
@@ -576,7 +590,8 @@
     .best_v       (best_v),
     .best_cs      (best_cs),
     .best_share   (best_share),
-    .saturated    (metric_saturated)
+    .saturated    (metric_saturated),
+    .clear        (saturated_clear)
   );
 
   logic classify_clk;
--- a/rtl/sfa_apb.sv
+++ b/rtl/sfa_apb.sv
@@ -5,6 +5,7 @@
   input  logic        prst_n,
   input  logic        core_in_reset,
   input  logic        saturated,
+  output logic        clear_request,
 
   input  logic        psel,
   input  logic        penable,
@@ -33,7 +34,7 @@
   input  logic [85:0] st_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5fa0_0001 | (32'(LANES) << 8);
+  localparam logic [31:0] ID_VALUE = 32'h5fa0_0002 | (32'(LANES) << 8);
 
   localparam logic [7:0] WORD_ID = 8'd0;
   localparam logic [7:0] WORD_CTRL = 8'd1;
@@ -197,6 +198,19 @@
     end
   end
 
+  // write-one-to-clear request of STATUS.SATURATED
+  logic status_write;
+
+  assign status_write = psel && penable && pready && pwrite && register_window && (word == WORD_STATUS);
+
+  always_ff @(posedge pclk) begin
+    if (!prst_n) begin
+      clear_request <= 1'b0;
+    end else begin
+      clear_request <= status_write && pwdata[3];
+    end
+  end
+
   // settings are sent after a reset of either side and after every settings write
   logic [3:0] pilot_shift_clamped;
   logic       core_in_reset_last;
--- a/rtl/sfa_metric.sv
+++ b/rtl/sfa_metric.sv
@@ -22,7 +22,8 @@
   output logic        best_v,
   output logic [3:0]  best_cs,
   output logic [7:0]  best_share,
-  output logic        saturated
+  output logic        saturated,
+  input  logic        clear
 );
 
   localparam logic [1:0] KIND_PILOT = 2'b01;
@@ -292,12 +293,22 @@
     );
   end
 
-  // sticky clamp flag
+  // Sticky clamp flag. The synchronized clear stays high for about ten
+  // cycles, so only its rising edge clears the flag, and a clamp in that
+  // cycle keeps it set.
+  logic clear_seen;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
+      clear_seen <= 1'b0;
       saturated <= 1'b0;
-    end else if (update_valid && (bank_carry & update_bank) != '0) begin
-      saturated <= 1'b1;
+    end else begin
+      clear_seen <= clear;
+      if (update_valid && (bank_carry & update_bank) != '0) begin
+        saturated <= 1'b1;
+      end else if (clear && !clear_seen) begin
+        saturated <= 1'b0;
+      end
     end
   end
 
