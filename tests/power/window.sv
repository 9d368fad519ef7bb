// Dumps the netlist's activity over a window of clk cycles for the power breakdown.
module srb_power_window (
  input logic clk,
  input logic ready                              // every ingress port ready
);
  string vcd_file = "activity.vcd";
  string start = "ready";
  int cycles = 0;                                // 0 dumps until the bench finishes
  int settle = 0;
  realtime start_time;
  bit dumping = 0;

  initial begin
    void'($value$plusargs("power_vcd=%s", vcd_file));
    void'($value$plusargs("power_start=%s", start));
    void'($value$plusargs("power_cycles=%d", cycles));
    void'($value$plusargs("power_settle=%d", settle));
    if (start == "ready") begin
      wait (ready === 1'b1);
      @(negedge clk);
      repeat (settle) @(negedge clk);
    end
    start_time = $realtime;
    $dumpfile(vcd_file);
`ifdef POWER_SCOPES
    // Only the nets of the netlists' own scopes, so that the cell models' insides stay out.
    $dumpvars(1, `POWER_SCOPES);
`else
    $dumpvars(0);
`endif
    dumping = 1;
    $display("POWER WINDOW START %0.3f ns", start_time);
    if (cycles > 0) begin
      repeat (cycles) @(negedge clk);
      $display("POWER WINDOW END %0.3f ns, %0d cycles", $realtime, cycles);
      $dumpflush;
      $finish;
    end
  end

  final
    if (dumping && cycles == 0)
      $display("POWER WINDOW END %0.3f ns", $realtime);
endmodule
