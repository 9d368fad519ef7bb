// Plain Verilog SRAM models, without the testbench's checks, for the gate-level idle runs and the rate runs.
module fakeram_256x128 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [127:0] wd_in,
  output reg [127:0] rd_out
);
  reg [127:0] memory [0:255];
  integer word;

  initial begin
    rd_out = 128'b0;
    for (word = 0; word < 256; word = word + 1)
      memory[word] = 128'b0;
  end

  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in];
    end
endmodule

module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);
  reg [63:0] memory [0:127];
  integer word;

  initial begin
    rdata_out = 64'b0;
    for (word = 0; word < 128; word = word + 1)
      memory[word] = 64'b0;
  end

  always @(posedge rclk)
    if (ren_in)
      rdata_out <= memory[raddr_in];

  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
endmodule
