diff --git a/rtl/srb_pkg.sv b/rtl/srb_pkg.sv
index 6dd48bf..c607c7d 100644
--- a/rtl/srb_pkg.sv
+++ b/rtl/srb_pkg.sv
@@ -84,6 +84,7 @@ package srb_pkg;
   localparam logic [11:0] REG_ID             = 12'h000;
   localparam logic [11:0] REG_CONFIG         = 12'h004;
   localparam logic [11:0] REG_SCRATCH        = 12'h008;
+  localparam logic [11:0] REG_STATUS         = 12'h00C;
   localparam logic [11:0] REG_ERR_COUNT_ZERO = 12'h010;
   localparam logic [11:0] REG_ERR_MISMATCH   = 12'h014;
   localparam logic [11:0] REG_ERR_RANGE      = 12'h018;
diff --git a/rtl/srb_regs.sv b/rtl/srb_regs.sv
index e04c4b5..26ca542 100644
--- a/rtl/srb_regs.sv
+++ b/rtl/srb_regs.sv
@@ -35,9 +35,13 @@ module srb_regs (
   logic execute;
   logic [7:0] revision;
   logic [31:0] scratch;
+  logic status_hit;
+  logic status_dropped;
+  logic dropped;                  // a drop is counted at this edge
   logic [31:0] counter [COUNTERS];
   logic [3:0] counter_events [COUNTERS];
   logic [COUNTERS-1:0] counter_hit;
+  logic [COUNTERS-1:0] counter_active;
   logic [31:0] read_data;
   logic error;
 
@@ -113,6 +117,7 @@ module srb_regs (
     read_data = '0;
     error = 1'b0;
     counter_hit = '0;
+    status_hit = 1'b0;
     case (held_address)
       REG_ID[11:2]: begin
         read_data = {ID_NAME, revision};
@@ -124,6 +129,10 @@ module srb_regs (
         error = held_write;
       end
       REG_SCRATCH[11:2]:        read_data = scratch;
+      REG_STATUS[11:2]: begin
+        read_data[0] = status_dropped;
+        status_hit = 1'b1;
+      end
       REG_ERR_COUNT_ZERO[11:2]: counter_hit[0] = 1'b1;
       REG_ERR_MISMATCH[11:2]:   counter_hit[1] = 1'b1;
       REG_ERR_RANGE[11:2]:      counter_hit[2] = 1'b1;
@@ -150,6 +159,20 @@ module srb_regs (
       scratch <= held_data;
   end
 
+  // STATUS
+  // DROPPED is set at the edge at which an error counter counts a drop. A write of one clears
+  // it at that edge only if no drop is counted there, so no drop goes unseen.
+  assign dropped = |counter_active[2:0];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      status_dropped <= 1'b0;
+    else if (dropped)
+      status_dropped <= 1'b1;
+    else if (execute && held_write && status_hit && held_data[0])
+      status_dropped <= 1'b0;
+  end
+
   // EVENT COUNTERS
   // Events are summed a cycle ahead of the add. A write clears to the events that arrive
   // in its own cycle, so none is lost.
@@ -170,6 +193,7 @@ module srb_regs (
                   3'(counter_events[index][2]) + 3'(counter_events[index][3]);
     end
 
+    assign counter_active[index] = |events;
     assign low_sum = {1'b0, counter[index][7:0]} + 9'(events);
 
     always_ff @(posedge clk) begin
diff --git a/rtl/srb_revision.sv b/rtl/srb_revision.sv
index 2f11dd6..31e01c5 100644
--- a/rtl/srb_revision.sv
+++ b/rtl/srb_revision.sv
@@ -5,7 +5,7 @@ module srb_revision (
 
   // Every bit has a TIEHI and a TIELO cell side by side. The bit is wired to one of them and
   // the other output is left open, so a revision moves only the connection in metal.
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
 
   for (genvar index = 0; index < 8; index++) begin : g_bit
     logic high;
