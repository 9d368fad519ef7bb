module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // A read in the cycle of a write to the same word returns the old word.
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= memory[raddr_in];

  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // CLOCK CHECK
  // Each edge is judged when its pin falls, because at the rise the testbench may not yet have
  // noted the core clock edge of the same time step.
  realtime read_clock_rise = -1.0;
  realtime write_clock_rise = -1.0;

  always @(posedge rclk)
    read_clock_rise = srb_tb_pkg::clock_time();

  always @(posedge wclk)
    write_clock_rise = srb_tb_pkg::clock_time();

  always @(negedge rclk)
    if (read_clock_rise >= 0.0 && !srb_tb_pkg::memory_clock_aligned(read_clock_rise))
      $error("%m: rclk rose at %0.3f ns, apart from the core clock's rising edge at %0.3f ns",
             read_clock_rise, srb_tb_pkg::core_clock_rise);

  always @(negedge wclk)
    if (write_clock_rise >= 0.0 && !srb_tb_pkg::memory_clock_aligned(write_clock_rise))
      $error("%m: wclk rose at %0.3f ns, apart from the core clock's rising edge at %0.3f ns",
             write_clock_rise, srb_tb_pkg::core_clock_rise);

endmodule
