diff --git a/rtl/tm_spine.sv b/rtl/tm_spine.sv
index 076592b..b550a3c 100644
--- a/rtl/tm_spine.sv
+++ b/rtl/tm_spine.sv
@@ -173,6 +173,8 @@ module tm_spine
   logic [63:0]      word;
   logic             reset_flag;
   logic             clk_reset_status;
+  logic             idle_flag;
+  logic             idle_status;
   logic             table_pending;
   logic             table_active;
   logic [1:0]       table_engine;
@@ -487,6 +489,21 @@ module tm_spine
     .busy        (output_busy)
   );
 
+  // Quiescence flag for STATUS.IDLE, on the free clk: set from the state
+  // after each edge when the clk domain is out of reset, past its restamp
+  // pass, and holds no accepted candidate in the input register, the reorder
+  // buffer (which covers the dispatch queues, stations and engines from
+  // allocation to retire) or the output register
+  always_ff @(posedge clk) begin
+    idle_flag <= open && !clk_reset && !candidate_valid && !rob_busy && !output_busy;
+  end
+
+  tm_sync u_idle_sync (
+    .clk (pclk),
+    .d   (idle_flag),
+    .q   (idle_status)
+  );
+
   // APB slave and handshake
   tm_spine_apb u_apb (
     .pclk             (pclk_spine),
@@ -500,6 +517,7 @@ module tm_spine
     .apb_pready       (apb_pready),
     .apb_pslverr      (apb_pslverr),
     .clk_reset_status (clk_reset_status),
+    .idle_status      (idle_status),
     .launch           (launch),
     .launch_table     (launch_table),
     .launch_write     (launch_write),
diff --git a/rtl/tm_spine_apb.sv b/rtl/tm_spine_apb.sv
index 2cd6406..80ed482 100644
--- a/rtl/tm_spine_apb.sv
+++ b/rtl/tm_spine_apb.sv
@@ -16,6 +16,7 @@ module tm_spine_apb
   output logic        apb_pslverr,
 
   input  logic        clk_reset_status,
+  input  logic        idle_status,
 
   output logic        launch,
   output logic        launch_table,
@@ -80,7 +81,7 @@ module tm_spine_apb
         clk_access = 1'b1;
       end
       REG_STATUS: begin
-        read_value = {31'd0, clk_reset_status};
+        read_value = {30'd0, idle_status, clk_reset_status};
       end
       REG_TABLE_ADDR: begin
         read_value = {10'd0, table_engine, 1'b0, table_code, 7'd0, table_index};
