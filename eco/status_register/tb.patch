diff --git a/tb/srb_tb.sv b/tb/srb_tb.sv
index 7c78e51..0187173 100644
--- a/tb/srb_tb.sv
+++ b/tb/srb_tb.sv
@@ -151,6 +151,10 @@ module srb_tb;
   bit       random_traffic = 0;
   int       offer_percent = 30;
   int       last_take_edge [PORTS] = '{default: -1};
+  int       take_from [PORTS] = '{default: 0};    // first and last edge at which a port may
+  int       take_until [PORTS] = '{default: -1};  // offer, -1 for no limit
+  bit       record_takes = 0;
+  int       take_edges [PORTS][$];
   int       last_any_take = 0;
   int       takes = 0;
 
@@ -425,6 +429,8 @@ module srb_tb;
         void'(port_queue[p].pop_front());
         continue;
       end
+      if (cycle + 1 < take_from[p] || (take_until[p] >= 0 && cycle + 1 > take_until[p]))
+        continue;
       if (!random_percent(valid_percent))
         continue;
       ingress_valid[p] = 1'b1;
@@ -435,6 +441,8 @@ module srb_tb;
         void'(model.contribute(offer.header, offer.data));
         last_take_edge[p] = cycle + 1;
         last_any_take = cycle + 1;
+        if (record_takes)
+          take_edges[p].push_back(cycle + 1);
         takes++;
       end
     end
@@ -559,8 +567,9 @@ module srb_tb;
   endtask
 
   task automatic check_counters(string when);
-    $display("NOTE counters %s: %0d count zero, %0d mismatch, %0d range, %0d done", when,
-             model.err_count_zero, model.err_mismatch, model.err_range, model.cells_done);
+    $display("NOTE counters %s: %0d count zero, %0d mismatch, %0d range, %0d done, dropped %0d", when,
+             model.err_count_zero, model.err_mismatch, model.err_range, model.cells_done, model.dropped);
+    apb_expect(ADDR_STATUS, 32'(model.dropped), {"STATUS ", when});
     apb_expect(ADDR_ERR_COUNT_ZERO, model.err_count_zero, {"ERR_COUNT_ZERO ", when});
     apb_expect(ADDR_ERR_MISMATCH, model.err_mismatch, {"ERR_MISMATCH ", when});
     apb_expect(ADDR_ERR_RANGE, model.err_range, {"ERR_RANGE ", when});
@@ -572,6 +581,8 @@ module srb_tb;
     apb_write(ADDR_ERR_MISMATCH, 32'h0);
     apb_write(ADDR_ERR_RANGE, 32'h1234_5678);
     apb_write(ADDR_CELLS_DONE, 32'h0);
+    apb_write(ADDR_STATUS, 32'h1);
+    model.dropped = 0;
     model.err_count_zero = 0;
     model.err_mismatch = 0;
     model.err_range = 0;
@@ -1413,7 +1424,7 @@ module srb_tb;
 
   task automatic test_register_access();
     logic [31:0] rdata;
-    logic [11:0] unmapped [8] = '{12'h00C, 12'h01C, 12'h024, 12'h028, 12'h040, 12'h100,
+    logic [11:0] unmapped [8] = '{12'h030, 12'h01C, 12'h024, 12'h028, 12'h040, 12'h100,
                                   12'h800, 12'hFFC};
 
     group_begin("reset values");
@@ -1433,6 +1444,20 @@ module srb_tb;
     apb_expect(ADDR_ID | 12'h2, ID_VALUE, "ID through address 0x002");
     group_end();
 
+    group_begin("STATUS: write one to clear, other bits read 0, address bits [1:0] ignored");
+    apb_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
+    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    apb_expect(ADDR_STATUS, 32'h0, "STATUS after writing ones with the bit clear");
+    send_count_zero(1);
+    apb_expect(ADDR_STATUS | 12'h3, 32'h1, "STATUS through address 0x00F after a drop");
+    apb_write(ADDR_STATUS, 32'hFFFF_FFFE);
+    apb_expect(ADDR_STATUS, 32'h1, "STATUS after a write with bit 0 low");
+    apb_write(ADDR_STATUS | 12'h2, 32'h0000_0001);
+    model.dropped = 0;
+    apb_expect(ADDR_STATUS, 32'h0, "STATUS after a write of one through address 0x00E");
+    check_counters("after the STATUS writes");
+    group_end();
+
     group_begin("writes to read-only registers");
     apb_write(ADDR_ID, 32'h0, 1);
     apb_write(ADDR_CONFIG, 32'hFFFF_FFFF, 1);
@@ -1915,6 +1940,255 @@ module srb_tb;
     end
   endtask
 
+  // STATUS
+  // Kinds of drop: 0 count zero, 1 count mismatch, 2 cell out of range (one-bank build only).
+  localparam int DROP_KINDS = BANKS == 1 ? 3 : 2;
+  localparam int STREAM = 100;
+
+  function automatic logic [11:0] drop_counter(int kind);
+    return kind == 0 ? ADDR_ERR_COUNT_ZERO : kind == 1 ? ADDR_ERR_MISMATCH : ADDR_ERR_RANGE;
+  endfunction
+
+  // A mismatch needs a round in progress, which is opened here and closed by close_round.
+  function automatic logic [10:0] drop_cell(int kind, int partition);
+    if (kind == 2)
+      return out_of_range_cell(partition, 13);
+    return make_cell(partition, kind == 0 ? 0 : BANKS - 1, 11 + kind);
+  endfunction
+
+  function automatic void push_drop(int kind, int port, int partition);
+    push_offer(port, make_header(drop_cell(kind, partition), kind == 1 ? 3 : kind == 0 ? 0 : 1, port),
+               random_data(0));
+  endfunction
+
+  task automatic open_round(int port, int partition);
+    push_offer(port, make_header(drop_cell(1, partition), 2, port), random_data(0));
+    wait_taken(100);
+    wait_cycles(20);
+  endtask
+
+  task automatic close_round(int port, int partition);
+    push_offer(port, make_header(drop_cell(1, partition), 2, port), random_data(0));
+    cell_rounds[drop_cell(1, partition)]++;
+    wait_delivered(300);
+  endtask
+
+  task automatic set_counter_model(int kind, int unsigned value);
+    case (kind)
+      0:       model.err_count_zero = value;
+      1:       model.err_mismatch = value;
+      default: model.err_range = value;
+    endcase
+  endtask
+
+  // Waits for a falling pclk edge 10 ns before the one at which the next access raises
+  // apb_psel, such that every pclk rising edge of the access lies 0.22 to 0.28 or 0.72 to 0.78
+  // of a clk period after a clk rising edge. Accesses started this way take their effect at the
+  // same number of clk edges after their start.
+  task automatic wait_aligned_start(output int start);
+    forever begin
+      real phase;
+      @(negedge pclk);
+      phase = ($realtime + 15.0) / period_ns - 0.5;
+      phase = phase - $floor(phase);
+      if (phase >= 0.22 && phase < 0.24)
+        break;
+    end
+    start = cycle;
+  endtask
+
+  // A stream of drops of one kind, one at each edge from start + 1 to start + STREAM, with a
+  // clearing write of their counter in the middle. The count that survives the write gives the
+  // offset from the aligned start to the take whose drop is counted at the write's edge.
+  task automatic calibrate_clear(int kind, int port, int partition, output int offset);
+    int start;
+    logic [31:0] counted;
+    if (kind == 1)
+      open_round(port, partition);
+    take_from[port] = 1 << 30;
+    for (int k = 0; k < STREAM; k++)
+      push_drop(kind, port, partition);
+    wait_aligned_start(start);
+    take_from[port] = start + 1;
+    take_until[port] = start + STREAM;
+    take_edges[port].delete();
+    record_takes = 1;
+    apb_write(drop_counter(kind), 32'h0);
+    while (cycle < start + STREAM + 60)
+      @(negedge clk);
+    record_takes = 0;
+    take_from[port] = 0;
+    take_until[port] = -1;
+    if (take_edges[port].size() != STREAM || take_edges[port][0] != start + 1 ||
+        take_edges[port][STREAM - 1] != start + STREAM)
+      fail($sformatf("drop stream of kind %0d took %0d beats, not one at every edge", kind,
+                     take_edges[port].size()));
+    apb_read(drop_counter(kind), counted);
+    if (counted == 0 || counted >= STREAM)
+      fail($sformatf("clearing write of kind %0d left %0d of %0d drops, not inside the stream", kind,
+                     counted, STREAM));
+    set_counter_model(kind, counted);
+    offset = STREAM + 1 - int'(counted);
+    $display("NOTE kind %0d: the drop taken %0d edges after the aligned start is counted at the clearing edge",
+             kind, offset);
+    if (kind == 1)
+      close_round(port, partition);
+  endtask
+
+  // One drop taken at start + offset + shift, and a clearing write of STATUS from an aligned
+  // start. The bit must stay set for a drop counted at the write's edge or later.
+  task automatic clear_with_drop(int kind, int port, int partition, int offset, int shift);
+    int start;
+    bit expected = shift >= 0;
+    if (!model.dropped) begin
+      push_drop(0, port, partition);
+      wait_taken(100);
+      wait_cycles(40);
+    end
+    if (kind == 1)
+      open_round(port, partition);
+    take_from[port] = 1 << 30;
+    push_drop(kind, port, partition);
+    wait_aligned_start(start);
+    take_from[port] = start + offset + shift;
+    take_until[port] = start + offset + shift;
+    apb_write(ADDR_STATUS, 32'h1);
+    while (cycle < start + offset + 60)
+      @(negedge clk);
+    take_from[port] = 0;
+    take_until[port] = -1;
+    if (last_take_edge[port] != start + offset + shift)
+      fail($sformatf("drop of kind %0d taken at edge %0d, not %0d", kind, last_take_edge[port] - start,
+                     offset + shift));
+    model.dropped = expected;
+    apb_expect(ADDR_STATUS, 32'(expected), $sformatf("STATUS after a clear with a drop of kind %0d in partition %0d %0d edges from the clearing edge",
+                                                       kind, partition, shift));
+    if (kind == 1)
+      close_round(port, partition);
+  endtask
+
+  task automatic test_status();
+    int offsets [3];
+
+    group_begin("DROPPED set by each kind of drop in every partition, cleared by a write of one");
+    apb_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
+    for (int partition = 0; partition < 4; partition++)
+      for (int kind = 0; kind < 3; kind++) begin
+        int port = (partition + kind) % PORTS;
+        if (kind == 1)
+          open_round(port, partition);
+        if (kind < DROP_KINDS)
+          push_drop(kind, port, partition);
+        else
+          push_round(port, make_cell(partition, 0, 128 + 13), 1, port, 0);
+        wait_delivered(300);
+        if (kind == 1)
+          close_round(port, partition);
+        check_counters($sformatf("after a drop of kind %0d in partition %0d", kind, partition));
+        apb_write(ADDR_STATUS, 32'h1);
+        model.dropped = 0;
+        apb_expect(ADDR_STATUS, 32'h0, "STATUS after a write of one");
+      end
+    group_end();
+
+    group_begin("drop at the clearing edge of STATUS, at the edge before and at the edge after");
+    for (int kind = 0; kind < DROP_KINDS; kind++) begin
+      int again;
+      calibrate_clear(kind, kind, kind, offsets[kind]);
+      calibrate_clear(kind, kind, kind, again);
+      if (again != offsets[kind])
+        fail($sformatf("clearing edge of kind %0d moved from %0d to %0d edges after an aligned start",
+                       kind, offsets[kind], again));
+    end
+    for (int partition = 0; partition < 4; partition++)
+      for (int shift = -1; shift <= 1; shift++)
+        clear_with_drop(0, partition, partition, offsets[0], shift);
+    for (int kind = 1; kind < DROP_KINDS; kind++)
+      for (int shift = -1; shift <= 1; shift++)
+        clear_with_drop(kind, kind, kind, offsets[kind], shift);
+    check_counters("after the clears at drops");
+    group_end();
+
+    group_begin("DROPPED across core resets, with accesses and a drop right after them");
+    for (int mode = 0; mode < 2; mode++) begin
+      logic [31:0] rdata;
+      bit slverr, ended;
+      realtime released;
+      int first_ready = mode == 1 ? TEST_MODE_READY_EDGES : READY_EDGES;
+      test_mode = mode == 1;
+      send_count_zero(1);
+      apb_expect(ADDR_STATUS, 32'h1, "STATUS before the core reset");
+
+      // An access starting as rst_n rises ends in error, and one ten pclk cycles later reads the
+      // reset value.
+      assert_core_reset();
+      wait_cycles(4);
+      at_pclk_offset(2.0);
+      release_core_reset();
+      released = $realtime;
+      fork
+        wait_core_ready(first_ready, mode == 1 ? first_ready : first_ready + 1);
+        begin
+          apb_access(1'b0, ADDR_STATUS, '0, rdata, slverr, ended);
+          if (!ended || !slverr || rdata != 0)
+            fail($sformatf("STATUS read as rst_n rises ended %0d pslverr %0d data %h", ended, slverr,
+                           rdata));
+          while ($realtime < released + 93.0)
+            @(negedge pclk);
+          apb_expect(ADDR_STATUS, 32'h0, "STATUS read from the tenth pclk cycle after rst_n rises");
+        end
+      join
+
+      // A drop taken at the first edge at which the ports are ready.
+      send_count_zero(1);
+      assert_core_reset();
+      wait_cycles(4);
+      release_core_reset();
+      push_drop(0, 0, 0);
+      wait_core_ready(first_ready, mode == 1 ? first_ready : first_ready + 1);
+      wait_cycles(40);
+      if (last_take_edge[0] - core_release_cycle < first_ready ||
+          last_take_edge[0] - core_release_cycle > first_ready + 1)
+        fail($sformatf("drop after the core reset taken %0d edges after rst_n rose",
+                       last_take_edge[0] - core_release_cycle));
+      repeat (10) @(posedge pclk);
+      check_counters($sformatf("after a drop at the first ready edge, test_mode %0d", mode));
+    end
+    test_mode = 1'b0;
+    group_end();
+
+    group_begin("DROPPED across APB resets, with an access in the first pclk cycle after each");
+    for (int pulse = 0; pulse < 3; pulse++) begin
+      logic [31:0] rdata;
+      bit slverr, ended;
+      if (pulse == 1) begin
+        apb_write(ADDR_STATUS, 32'h1);
+        model.dropped = 0;
+        apb_expect(ADDR_STATUS, 32'h0, "STATUS before the APB reset");
+      end else
+        send_count_zero(1);
+      at_pclk_offset(3.0);
+      assert_apb_reset();
+      // The core goes on, and a drop while presetn is low sets the bit.
+      if (pulse == 1)
+        send_count_zero(1);
+      else
+        wait_cycles(60);
+      at_pclk_offset(2.0);
+      presetn = 1'b1;
+      if (pulse == 2) begin
+        apb_access(1'b1, ADDR_STATUS, 32'h1, rdata, slverr, ended);
+        model.dropped = 0;
+      end else
+        apb_access(1'b0, ADDR_STATUS, '0, rdata, slverr, ended);
+      if (!ended || slverr || (pulse != 2 && rdata != 32'h1))
+        fail($sformatf("STATUS %s in the first pclk cycle after presetn ended %0d pslverr %0d data %h",
+                       pulse == 2 ? "write" : "read", ended, slverr, rdata));
+      check_counters($sformatf("after APB reset %0d", pulse));
+    end
+    group_end();
+  endtask
+
   // TEST SELECTION
   initial begin
     int seed = 1;
@@ -1944,7 +2218,11 @@ module srb_tb;
       "workload":            test_workload();
       "egress_backpressure": test_egress_backpressure();
       "egress_capacity":     test_egress_capacity();
-      "error_counts":        test_error_counts();
+      // Twelve runs at most: the STATUS test opens the error-count run.
+      "error_counts": begin
+        test_status();
+        test_error_counts();
+      end
       "register_access":     test_register_access();
       // Sign-off allows twelve runs, so the scan shift test follows the core reset test.
       "core_reset": begin
@@ -1953,6 +2231,7 @@ module srb_tb;
       end
       "apb_reset":           test_apb_reset();
       "scan_shift_reset":    test_scan_shift_reset();
+      "status":              test_status();
       default:               fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/srb_tb_pkg.sv b/tb/srb_tb_pkg.sv
index ccedb09..be297fa 100644
--- a/tb/srb_tb_pkg.sv
+++ b/tb/srb_tb_pkg.sv
@@ -4,12 +4,13 @@ package srb_tb_pkg;
   localparam int CELLS = 2048;
   localparam int PORTS = 4;
   localparam int ELEMENTS = 16;
-  localparam logic [31:0] ID_VALUE = 32'h5352_4201;
+  localparam logic [31:0] ID_VALUE = 32'h5352_4202;
 
   // REGISTER MAP
   localparam logic [11:0] ADDR_ID             = 12'h000;
   localparam logic [11:0] ADDR_CONFIG         = 12'h004;
   localparam logic [11:0] ADDR_SCRATCH        = 12'h008;
+  localparam logic [11:0] ADDR_STATUS         = 12'h00C;
   localparam logic [11:0] ADDR_ERR_COUNT_ZERO = 12'h010;
   localparam logic [11:0] ADDR_ERR_MISMATCH   = 12'h014;
   localparam logic [11:0] ADDR_ERR_RANGE      = 12'h018;
@@ -341,6 +342,7 @@ package srb_tb_pkg;
     beat         finished[CELLS][$];
     int          waiting[PORTS];                 // finished and not yet delivered
     int unsigned err_count_zero, err_mismatch, err_range, cells_done;
+    bit          dropped;                        // STATUS.DROPPED
     int unsigned rounds_delivered;
 
     function new();
@@ -360,6 +362,7 @@ package srb_tb_pkg;
       err_mismatch = 0;
       err_range = 0;
       cells_done = 0;
+      dropped = 0;
     endfunction
 
     // Returns 1 when the contribution completes a round.
@@ -371,10 +374,12 @@ package srb_tb_pkg;
 
       if (!cell_in_range(cell_id)) begin
         err_range++;
+        dropped = 1;
         return 0;
       end
       if (count == 0) begin
         err_count_zero++;
+        dropped = 1;
         return 0;
       end
       if (!active[cell_id]) begin
@@ -385,6 +390,7 @@ package srb_tb_pkg;
           sums[cell_id][e] = bf16_widen(data[16*e +: 16]);
       end else if (count != expected[cell_id]) begin
         err_mismatch++;
+        dropped = 1;
         return 0;
       end else begin
         arrived[cell_id]++;
