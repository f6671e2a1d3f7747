diff -ruN a/rtl/mra_csr.sv b/rtl/mra_csr.sv
--- a/rtl/mra_csr.sv
+++ b/rtl/mra_csr.sv
@@ -33,7 +33,7 @@
   input  logic [FAB_COUNTERS*16+FAB_STATUS:0] fab_snapshot
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4D52_4101;
+  localparam logic [31:0] BLOCK_ID = 32'h4D52_4102;
 
   // Register addresses
   localparam logic [11:0] ADDR_ID     = 12'h000;
@@ -99,8 +99,10 @@
   // ---------------------------------------------------------------------------
 
   logic                   write_ctrl;
+  logic                   load_word;
   logic [7:0]             credit_limit;
   logic [CONFIG_BITS-1:0] ctrl;
+  logic                   clear_request;
 
   assign write_ctrl = csr_req && !csr_ack && csr_write && csr_addr == ADDR_CTRL;
 
@@ -116,6 +118,20 @@
     end
   end
 
+  // The clear request is held until a transfer carries it, so a later write
+  // without it never cancels it
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      clear_request <= 1'b0;
+    end
+    else if (write_ctrl && csr_wdata[CONFIG_CLEAR]) begin
+      clear_request <= 1'b1;
+    end
+    else if (load_word) begin
+      clear_request <= 1'b0;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Configuration transfer
   // ---------------------------------------------------------------------------
@@ -129,6 +145,7 @@
   logic not_loaded;
 
   assign config_idle = config_req == 2'b00 && config_ack_sync == 2'b00;
+  assign load_word   = config_pending && config_idle;
   assign not_loaded  = (snapshot_req[0] && snapshot_ack_sync[0] && !rx_snapshot[RX_LOADED])
                      | (snapshot_req[1] && snapshot_ack_sync[1] && !fab_snapshot[FAB_LOADED]);
 
@@ -161,8 +178,9 @@
   end
 
   always_ff @(posedge clk) begin
-    if (config_pending && config_idle && !reset) begin
-      config_word <= ctrl;
+    if (load_word && !reset) begin
+      config_word               <= ctrl;
+      config_word[CONFIG_CLEAR] <= clear_request;
     end
   end
 
diff -ruN a/rtl/mra_domain_port.sv b/rtl/mra_domain_port.sv
--- a/rtl/mra_domain_port.sv
+++ b/rtl/mra_domain_port.sv
@@ -63,6 +63,22 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Counter clear
+  // ---------------------------------------------------------------------------
+
+  // Taken with the word, under the same qualification
+  logic counter_clear;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      counter_clear <= 1'b0;
+    end
+    else begin
+      counter_clear <= config_req_sync && !config_ack && config_word[CONFIG_CLEAR];
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Counters
   // ---------------------------------------------------------------------------
 
@@ -78,7 +94,7 @@
   // A saturating counter forces every bit high on a carry
   always_ff @(posedge clk) begin
     for (int i = 0; i < COUNTERS; i++) begin
-      if (reset) begin
+      if (reset || counter_clear) begin
         count[i] <= '0;
       end
       else begin
diff -ruN a/rtl/mra_pkg.sv b/rtl/mra_pkg.sv
--- a/rtl/mra_pkg.sv
+++ b/rtl/mra_pkg.sv
@@ -48,5 +48,6 @@
   // Configuration word
   localparam int CONFIG_BITS = 16;
   localparam logic [CONFIG_BITS-1:0] CONFIG_DEFAULT = 16'h8003;
+  localparam int                     CONFIG_CLEAR   = 2;
 
 endpackage
