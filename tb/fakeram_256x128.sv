module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  always @(posedge clk)
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        srb_tb_pkg::log_sram_write($realtime, $sformatf("%m"), addr_in, wd_in);
      end else begin
        rd_out <= memory[addr_in];
      end
    end

  // CLOCK CHECK
  // The edge is judged when the pin falls, because at its rise the testbench may not yet have
  // noted the core clock edge of the same time step.
  realtime clock_rise = -1.0;

  always @(posedge clk)
    clock_rise = srb_tb_pkg::clock_time();

  always @(negedge clk)
    if (clock_rise >= 0.0 && !srb_tb_pkg::memory_clock_aligned(clock_rise))
      $error("%m: clk rose at %0.3f ns, apart from the core clock's rising edge at %0.3f ns",
             clock_rise, srb_tb_pkg::core_clock_rise);

endmodule
