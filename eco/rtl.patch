diff --git a/rtl/tdu_ahb_slave.sv b/rtl/tdu_ahb_slave.sv
index e01ae24..f81178c 100644
--- a/rtl/tdu_ahb_slave.sv
+++ b/rtl/tdu_ahb_slave.sv
@@ -29,8 +29,8 @@ module tdu_ahb_slave (
   localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
   localparam logic [1:0] HTRANS_SEQ = 2'b11;
 
-  // word registers at 0x000 to 0x024 and 0x030 to 0x04c, less 0x048
-  localparam logic [31:0] LOW_WORDS = 32'h000B_F3FF;
+  // word registers at 0x000 to 0x028 and 0x030 to 0x04c, less 0x048
+  localparam logic [31:0] LOW_WORDS = 32'h000B_F7FF;
 
   typedef enum logic [1:0] {
     IDLE,
diff --git a/rtl/tdu_core_regs.sv b/rtl/tdu_core_regs.sv
index 1f4dded..26bd14d 100644
--- a/rtl/tdu_core_regs.sv
+++ b/rtl/tdu_core_regs.sv
@@ -36,8 +36,8 @@ module tdu_core_regs
   input  logic [31:0]                   cfg_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5444_5501;
-  localparam int IRQ_BITS = 2 * NUM_LANES + 2;
+  localparam logic [31:0] ID_VALUE = 32'h5444_5502;
+  localparam int IRQ_BITS = 2 * NUM_LANES + 3;
 
   // local register word index
   localparam int REG_ID = 0;
@@ -47,7 +47,8 @@ module tdu_core_regs
   localparam int REG_BEATS = 4;
   localparam int REG_STALLS = 8;
   localparam int REG_COUNT_CLEAR = 9;
-  localparam int REG_WORDS = 10;
+  localparam int REG_STALL_LIMIT = 10;
+  localparam int REG_WORDS = 11;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -76,6 +77,10 @@ module tdu_core_regs
   logic [31:0]                   stalls;
   logic                          count_clear;
   logic                          local_write;
+  logic [15:0]                   stall_limit;
+  logic [15:0]                   run_count;
+  logic                          run_fired;
+  logic                          stall_hit;
 
   tdu_sync u_req_sync (
     .clk(core_clk),
@@ -197,6 +202,9 @@ module tdu_core_regs
     if (reg_select[REG_STALLS]) begin
       read_value = stalls;
     end
+    if (reg_select[REG_STALL_LIMIT]) begin
+      read_value[15:0] = stall_limit;
+    end
   end
 
   always_ff @(posedge core_clk) begin
@@ -233,6 +241,32 @@ module tdu_core_regs
     end
   end
 
+  always_ff @(posedge core_clk) begin
+    if (!rst_n) begin
+      stall_limit <= '0;
+    end else if (local_write && reg_select[REG_STALL_LIMIT]) begin
+      stall_limit <= acc_wdata[15:0];
+    end
+  end
+
+  // stall run, one edge behind the pins like stall itself; the count holds at its top value
+  always_ff @(posedge core_clk) begin
+    if (!rst_n || !stall) begin
+      run_count <= '0;
+      run_fired <= 1'b0;
+    end else begin
+      if (run_count != '1) begin
+        run_count <= run_count + 16'd1;
+      end
+      if (stall_hit) begin
+        run_fired <= 1'b1;
+      end
+    end
+  end
+
+  // at most one event a run, however the limit changes during it
+  assign stall_hit = stall && !run_fired && stall_limit != '0 && run_count >= stall_limit - 16'd1;
+
   // interrupt status, where a new event wins over a clear of the same bit
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
@@ -240,7 +274,7 @@ module tdu_core_regs
       irq_status <= '0;
       irq_pending <= 1'b0;
     end else begin
-      event_q <= {evt_flush, evt_release, evt_spec, evt_error};
+      event_q <= {stall_hit, evt_flush, evt_release, evt_spec, evt_error};
       irq_status <= (irq_status & ~status_clear) | event_q;
       irq_pending <= |(irq_status & irq_enable);
     end
