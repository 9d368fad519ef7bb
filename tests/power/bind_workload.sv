// Attaches the activity window to the testbench for a workload run.
bind srb_tb srb_power_window u_power_window (
  .clk   (clk),
  .ready (ingress_ready[0] && ingress_ready[1] && ingress_ready[2] && ingress_ready[3])
);
