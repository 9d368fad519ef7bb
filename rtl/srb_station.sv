// One register stage on a long spine bus.
module srb_station #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b1  // clear to zero in reset (valid bits and pulses)
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             rst_n,         // unused without RESET
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (RESET) begin : g_control
    always_ff @(posedge clk) begin
      if (!rst_n)
        q <= '0;
      else
        q <= d;
    end
  end else begin : g_data
    always_ff @(posedge clk) begin
      q <= d;
    end
  end

endmodule
