// Holds the design idle after reset so that the power breakdown sees its standing power.
module srb_power_idle_tb;

  // CLOCKS
  realtime period_ns = 0.952;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      period_ns = value;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #5.0 pclk = ~pclk;

  int cycle = 0;
  always @(posedge clk)
    cycle = cycle + 1;

  // DEVICE UNDER TEST
  logic [3:0]   ingress_ready;
  logic [3:0]   egress_request;
  logic [3:0]   egress_valid;
  logic [10:0]  egress_cell [4];
  logic [255:0] egress_data [4];
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [8:0]   scan_out;

  srb_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .ingress0_valid  (1'b0),
    .ingress0_ready  (ingress_ready[0]),
    .ingress0_header (24'h0),
    .ingress0_data   (256'h0),
    .ingress1_valid  (1'b0),
    .ingress1_ready  (ingress_ready[1]),
    .ingress1_header (24'h0),
    .ingress1_data   (256'h0),
    .ingress2_valid  (1'b0),
    .ingress2_ready  (ingress_ready[2]),
    .ingress2_header (24'h0),
    .ingress2_data   (256'h0),
    .ingress3_valid  (1'b0),
    .ingress3_ready  (ingress_ready[3]),
    .ingress3_header (24'h0),
    .ingress3_data   (256'h0),
    .egress0_request (egress_request[0]),
    .egress0_grant   (1'b0),
    .egress0_valid   (egress_valid[0]),
    .egress0_cell    (egress_cell[0]),
    .egress0_data    (egress_data[0]),
    .egress1_request (egress_request[1]),
    .egress1_grant   (1'b0),
    .egress1_valid   (egress_valid[1]),
    .egress1_cell    (egress_cell[1]),
    .egress1_data    (egress_data[1]),
    .egress2_request (egress_request[2]),
    .egress2_grant   (1'b0),
    .egress2_valid   (egress_valid[2]),
    .egress2_cell    (egress_cell[2]),
    .egress2_data    (egress_data[2]),
    .egress3_request (egress_request[3]),
    .egress3_grant   (1'b0),
    .egress3_valid   (egress_valid[3]),
    .egress3_cell    (egress_cell[3]),
    .egress3_data    (egress_data[3]),
    .apb_paddr       (12'h0),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_pwdata      (32'h0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (9'h0),
    .scan_out        (scan_out)
  );

  // The ports may read ready as the registers power up, so only a ready after the release counts.
  bit released = 0;

  srb_power_window u_power_window (
    .clk   (clk),
    .ready (released && &ingress_ready)
  );

  // RESET AS THE TESTBENCH DRIVES IT
  int release_cycle = 0;
  int ready_cycle = 0;
  int last_credit_cycle = 0;
  int errors = 0;

  initial begin
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(negedge clk);
    repeat (3) @(posedge pclk);
    #2.0;
    presetn = 1'b1;
    rst_n = 1'b1;
    release_cycle = cycle;
    released = 1;
    while (ingress_ready !== 4'hf) begin
      @(negedge clk);
      if (cycle - release_cycle > 1000) begin
        $display("IDLE FAIL ingress not ready %0d cycles after rst_n rose", cycle - release_cycle);
        $finish;
      end
    end
    ready_cycle = cycle;
    $display("IDLE READY %0d cycles after rst_n rose", ready_cycle - release_cycle);
  end

  // IDLE CHECKS
  // The window must hold no credit, completion or egress traffic, or it is not an idle run.
  always @(posedge clk) begin
    if (dut.u_partition0.credit_return != 2'b00)
      last_credit_cycle = cycle;
    if (u_power_window.dumping) begin
      if (dut.u_partition0.credit_return != 2'b00 || dut.u_partition0.out_valid !== 1'b0
          || egress_valid != 4'h0 || egress_request != 4'h0 || ingress_ready != 4'hf) begin
        errors++;
        if (errors <= 10)
          $display("IDLE FAIL traffic at cycle %0d inside the window", cycle);
      end
    end
  end

  final begin
    $display("IDLE LAST CREDIT %0d cycles after rst_n rose", last_credit_cycle - release_cycle);
    if (errors == 0 && ready_cycle > 0)
      $display("IDLE PASS");
    else
      $display("IDLE FAIL");
  end
endmodule
