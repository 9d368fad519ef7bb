// Reset synchronizer with asynchronous assertion and release after three clock edges.
module srb_reset_sync (
  input  logic clk,
  input  logic reset_n,    // raw pin
  input  logic test_mode,
  output logic synced_n
);

  logic [2:0] stages;
  logic       bypass_n;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      stages <= '0;
    else
      stages <= {stages[1:0], 1'b1};
  end

  // The pin enters the output only through this cell, which is held low outside test mode. A plain
  // mux lets synthesis add a consensus term that carries the raw pin into every register's reset.
  AND2x2_ASAP7_75t_R u_bypass (
    .A (reset_n),
    .B (test_mode),
    .Y (bypass_n)
  );

  assign synced_n = bypass_n || (stages[2] && !test_mode);

endmodule
