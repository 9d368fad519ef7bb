// Four-state check that no output of srb_top is unknown in reset or after it.
module srb_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 4;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  always #0.476 clk = ~clk;
  always #5.0 pclk = ~pclk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
    srb_tb_pkg::note_core_clock_rise();
  end

  // DEVICE UNDER TEST
  logic         ingress_valid [PORTS];
  logic         ingress_ready [PORTS];
  logic [23:0]  ingress_header [PORTS];
  logic [255:0] ingress_data [PORTS];
  logic         egress_request [PORTS];
  logic         egress_grant [PORTS];
  logic         egress_valid [PORTS];
  logic [10:0]  egress_cell [PORTS];
  logic [255:0] egress_data [PORTS];

  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  initial
    for (int p = 0; p < PORTS; p++) begin
      ingress_valid[p] = 1'b0;
      ingress_header[p] = '0;
      ingress_data[p] = '0;
      egress_grant[p] = 1'b0;
    end

  srb_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .ingress0_valid  (ingress_valid[0]),
    .ingress0_ready  (ingress_ready[0]),
    .ingress0_header (ingress_header[0]),
    .ingress0_data   (ingress_data[0]),
    .ingress1_valid  (ingress_valid[1]),
    .ingress1_ready  (ingress_ready[1]),
    .ingress1_header (ingress_header[1]),
    .ingress1_data   (ingress_data[1]),
    .ingress2_valid  (ingress_valid[2]),
    .ingress2_ready  (ingress_ready[2]),
    .ingress2_header (ingress_header[2]),
    .ingress2_data   (ingress_data[2]),
    .ingress3_valid  (ingress_valid[3]),
    .ingress3_ready  (ingress_ready[3]),
    .ingress3_header (ingress_header[3]),
    .ingress3_data   (ingress_data[3]),
    .egress0_request (egress_request[0]),
    .egress0_grant   (egress_grant[0]),
    .egress0_valid   (egress_valid[0]),
    .egress0_cell    (egress_cell[0]),
    .egress0_data    (egress_data[0]),
    .egress1_request (egress_request[1]),
    .egress1_grant   (egress_grant[1]),
    .egress1_valid   (egress_valid[1]),
    .egress1_cell    (egress_cell[1]),
    .egress1_data    (egress_data[1]),
    .egress2_request (egress_request[2]),
    .egress2_grant   (egress_grant[2]),
    .egress2_valid   (egress_valid[2]),
    .egress2_cell    (egress_cell[2]),
    .egress2_data    (egress_data[2]),
    .egress3_request (egress_request[3]),
    .egress3_grant   (egress_grant[3]),
    .egress3_valid   (egress_valid[3]),
    .egress3_cell    (egress_cell[3]),
    .egress3_data    (egress_data[3]),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // The memory models log every write for the main testbench, which is not run here.
  always @(negedge clk)
    srb_tb_pkg::sram_writes.delete();

  // OUTPUT CHECKS
  int    passed = 0;
  int    failed = 0;
  bit    core_armed = 0;                          // core outputs are judged
  bit    apb_armed = 0;                           // APB outputs are judged
  string phase = "start";
  int    unknown_count [string];                  // by output and phase

  // Only the first unknown of each output in each phase is printed.
  function automatic void judge(string name, bit unknown);
    string key = {name, ", ", phase};
    if (!unknown) begin
      passed++;
      return;
    end
    failed++;
    if (!unknown_count.exists(key)) begin
      unknown_count[key] = 0;
      $display("UNKNOWN %s from cycle %0d (%0.3f ns), %s", name, cycle, $realtime, phase);
    end
    unknown_count[key]++;
  endfunction

  function automatic void check_core_outputs();
    for (int p = 0; p < PORTS; p++) begin
      judge($sformatf("ingress%0d_ready", p), $isunknown(ingress_ready[p]));
      judge($sformatf("egress%0d_request", p), $isunknown(egress_request[p]));
      judge($sformatf("egress%0d_valid", p), $isunknown(egress_valid[p]));
      judge($sformatf("egress%0d_cell", p), $isunknown(egress_cell[p]));
      judge($sformatf("egress%0d_data", p), $isunknown(egress_data[p]));
    end
    judge("scan_out", $isunknown(scan_out));
  endfunction

  function automatic void check_apb_outputs();
    judge("apb_pready", $isunknown(apb_pready));
    judge("apb_pslverr", $isunknown(apb_pslverr));
    judge("apb_prdata", $isunknown(apb_prdata));
  endfunction

  // Outputs are sampled half a clk cycle after each rising edge. The APB outputs follow
  // pclk but are sampled on clk as well, because they must also hold between pclk edges.
  always @(negedge clk) begin
    if (core_armed)
      check_core_outputs();
    if (apb_armed)
      check_apb_outputs();
  end

  // Anything that cannot be exercised counts as a failure, so the check never passes empty.
  function automatic void fail(string message);
    failed++;
    $display("FAIL %s at cycle %0d (%0.3f ns), %s", message, cycle, $realtime, phase);
  endfunction

  // EGRESS GRANTS
  bit grant_enable [PORTS] = '{default: 1'b1};    // grant whenever the port requests
  bit grant_force [PORTS] = '{default: 1'b0};     // grant without a request
  int beats = 0;

  always @(negedge clk)
    for (int p = 0; p < PORTS; p++)
      egress_grant[p] <= grant_force[p] || (grant_enable[p] && egress_request[p] === 1'b1);

  always @(negedge clk)
    for (int p = 0; p < PORTS; p++)
      if (egress_valid[p] === 1'b1)
        beats++;

  // INGRESS
  function automatic logic [23:0] header(int cell_id, int count, int egress_port);
    return {3'b000, 2'(egress_port), 8'(count), 11'(cell_id)};
  endfunction

  function automatic logic [255:0] values(int seed);
    logic [255:0] data;
    for (int e = 0; e < 16; e++)
      data[16 * e +: 16] = 16'h3F80 + 16'((seed * 7 + e) % 64);
    return data;
  endfunction

  // Ready and valid are compared half a cycle before the rising edge that takes the beat.
  task automatic offer(int port, logic [23:0] offer_header, logic [255:0] offer_data);
    int waited = 0;
    @(negedge clk);
    ingress_valid[port] = 1'b1;
    ingress_header[port] = offer_header;
    ingress_data[port] = offer_data;
    while (ingress_ready[port] !== 1'b1 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 400)
      fail($sformatf("ingress%0d did not take a contribution", port));
    @(negedge clk);
    ingress_valid[port] = 1'b0;
    ingress_header[port] = '0;
    ingress_data[port] = '0;
  endtask

  task automatic wait_ready(int limit);
    int waited = 0;
    while (waited < limit) begin
      @(negedge clk);
      waited++;
      if (ingress_ready[0] === 1'b1 && ingress_ready[1] === 1'b1 && ingress_ready[2] === 1'b1 &&
          ingress_ready[3] === 1'b1) begin
        $display("NOTE ingress ready %0d cycles after rst_n rose", waited);
        return;
      end
    end
    fail($sformatf("ingress not ready within %0d cycles", limit));
  endtask

  // APB
  int accesses = 0;

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] write_data);
    int waited = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && waited < 100) begin
      @(negedge pclk);
      waited++;
    end
    if (waited >= 100)
      fail($sformatf("APB access to %h did not end", address));
    else begin
      accesses++;
      $display("NOTE APB %s %h: data %h, pslverr %b, %0d wait states", write ? "write" : "read",
               address, write ? write_data : apb_prdata, apb_pslverr, waited);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  // RESETS
  // Every reset edge is placed 2 ns after a rising pclk edge, away from both clocks' edges.
  task automatic between_edges();
    @(posedge pclk);
    #2.0;
  endtask

  // Outputs of a domain are judged from the first clk edge after its reset falls.
  task automatic arm_after_next_edge(bit core, bit apb);
    @(posedge clk);
    #0.1;
    if (core)
      core_armed = 1;
    if (apb)
      apb_armed = 1;
  endtask

  // STIMULUS
  initial begin
    repeat (3) @(posedge pclk);

    phase = "power-on reset";
    between_edges();
    rst_n = 1'b0;
    presetn = 1'b0;
    arm_after_next_edge(1, 1);

    // Traffic and grants while in reset must not disturb the outputs.
    @(negedge clk);
    ingress_valid[1] = 1'b1;
    ingress_header[1] = header(9, 1, 1);
    ingress_data[1] = values(1);
    grant_force[2] = 1'b1;
    repeat (20) @(negedge clk);
    ingress_valid[1] = 1'b0;
    ingress_header[1] = '0;
    ingress_data[1] = '0;
    grant_force[2] = 1'b0;
    repeat (3) @(posedge pclk);
    between_edges();
    presetn = 1'b1;
    rst_n = 1'b1;

    phase = "idle after reset";
    wait_ready(250);
    repeat (300) @(negedge clk);

    phase = "register accesses";
    apb_access(0, 12'h000, '0);
    apb_access(0, 12'h004, '0);
    apb_access(1, 12'h008, 32'hA5A5_0F0F);
    apb_access(0, 12'h008, '0);
    apb_access(0, 12'h100, '0);
    apb_access(1, 12'h000, 32'h1);

    phase = "contributions";
    offer(0, header(0, 1, 0), values(2));
    offer(1, header(5, 2, 2), values(3));
    offer(2, header(5, 2, 2), values(4));
    offer(3, header(14, 0, 1), values(5));
    grant_enable[3] = 1'b0;
    offer(3, header(1027, 1, 3), values(6));
    repeat (60) @(negedge clk);
    apb_access(0, 12'h020, '0);
    apb_access(0, 12'h010, '0);
    if (beats != 2)
      fail($sformatf("%0d egress beats where 2 were expected", beats));

    // A finished cell still waits on egress 3 when the core is reset.
    phase = "core reset alone";
    between_edges();
    rst_n = 1'b0;
    repeat (30) @(negedge clk);
    between_edges();
    rst_n = 1'b1;
    grant_enable[3] = 1'b1;
    wait_ready(250);
    repeat (100) @(negedge clk);

    phase = "APB reset alone";
    between_edges();
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    between_edges();
    presetn = 1'b1;
    repeat (25) @(posedge pclk);
    apb_access(0, 12'h000, '0);
    repeat (100) @(negedge clk);

    foreach (unknown_count[key])
      $display("UNKNOWN %s: %0d samples", key, unknown_count[key]);
    if (accesses != 9)
      fail($sformatf("%0d APB accesses ended where 9 were expected", accesses));
    if (srb_tb_pkg::memory_edges_checked == 0 || srb_tb_pkg::memory_edges_unchecked != 0)
      fail($sformatf("memory clock edges: %0d checked, %0d unchecked", srb_tb_pkg::memory_edges_checked,
                     srb_tb_pkg::memory_edges_unchecked));
    $display("MEMORY CLOCKS %0d rising edges checked against clk", srb_tb_pkg::memory_edges_checked);
    $display("xcheck: %0d passed, %0d failed (%0d clk cycles, %0d egress beats)", passed, failed,
             cycle, beats);
    if (failed != 0)
      $error("xcheck: unknown outputs or unfinished steps");
    $finish;
  end

  initial begin
    #100us;
    $display("xcheck: %0d passed, %0d failed (timed out)", passed, failed + 1);
    $error("xcheck: timed out");
    $finish;
  end

endmodule
