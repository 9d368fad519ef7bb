// Reset synchronizer with asynchronous assertion and release after three clock edges.
module srb_reset_sync (
  input  logic clk,
  input  logic reset_n,    // raw pin
  input  logic test_mode,
  output logic synced_n
);

  logic [2:0] stages;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      stages <= '0;
    else
      stages <= {stages[1:0], 1'b1};
  end

  assign synced_n = test_mode ? reset_n : stages[2];

endmodule
