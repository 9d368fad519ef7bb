// Shift test of every scan chain of the top on its gate-level netlist.
module scan_shift_top_tb;
  localparam int CHAINS = 9;
  localparam int CORE_CHAINS = 8;
  localparam int PARTITIONS = 4;
  localparam int PERIOD = 10;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Both clocks shift at the same period and phase. No chain holds flops of both.
  srb_top dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .pclk            (clk),
    .presetn         (1'b1),
    .ingress0_valid  (1'b0),
    .ingress0_header ('0),
    .ingress0_data   ('0),
    .ingress1_valid  (1'b0),
    .ingress1_header ('0),
    .ingress1_data   ('0),
    .ingress2_valid  (1'b0),
    .ingress2_header ('0),
    .ingress2_data   ('0),
    .ingress3_valid  (1'b0),
    .ingress3_header ('0),
    .ingress3_data   ('0),
    .egress0_grant   (1'b0),
    .egress1_grant   (1'b0),
    .egress2_grant   (1'b0),
    .egress3_grant   (1'b0),
    .apb_paddr       ('0),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_pwdata      ('0),
    .scan_en         (scan_en),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // CHAIN LENGTHS
  // Chains 0 to 7 pass the four partitions and then the top's own segment, chain 8 the top alone.
  int length [CHAINS];
  int longest;

  function automatic void read_chains(string plusarg, int first, int count, bit add);
    string path;
    int file;
    int index;
    int flops;
    string clock;
    if (!$value$plusargs({plusarg, "=%s"}, path)) begin
      $fatal(1, "no +%s=FILE given", plusarg);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    for (int c = first; c < first + count; c++) begin
      if ($fscanf(file, "%d %s %d", index, clock, flops) != 3 || index != c) begin
        $fatal(1, "%s holds no entry for chain %0d", path, c);
      end
      length[c] += add ? PARTITIONS * flops : flops;
    end
    $fclose(file);
  endfunction

  initial begin
    foreach (length[c]) begin
      length[c] = 0;
    end
    read_chains("partition_chains", 0, CORE_CHAINS, 1'b1);
    read_chains("chains", 0, CHAINS, 1'b0);
    longest = 0;
    foreach (length[c]) begin
      longest = length[c] > longest ? length[c] : longest;
    end
  end

  // SHIFT
  // A bit leaves a chain of odd length inverted. The pattern runs past twice the longest chain, so
  // that every flop passes bits of both values.
  bit history [CHAINS][$];
  int checked [CHAINS];
  int errors;

  initial begin
    int cycles;
    int seed;
    bit expected;
    errors = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    #1;
    cycles = 2 * longest + 64;
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (history[c].size() >= length[c]) begin
          expected = history[c][history[c].size() - length[c]] ^ bit'(length[c] % 2);
          if (scan_out[c] !== expected) begin
            if (errors < 10) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", c, t, scan_out[c], expected);
            end
            errors++;
          end
          checked[c]++;
        end
        scan_in[c] = $urandom_range(0, 1);
        history[c].push_back(scan_in[c]);
      end
    end
    // MISSION MODE
    // With scan_en low every scan_out must be low, as in the RTL.
    @(negedge clk);
    scan_en = 1'b0;
    repeat (2) @(negedge clk);
    if (scan_out !== '0) begin
      $display("scan_out %b with scan_en low, expected all low", scan_out);
      errors++;
    end
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d bits checked", c, length[c], checked[c]);
      if (checked[c] < length[c]) begin
        $error("chain %0d was checked on %0d bits only", c, checked[c]);
        errors++;
      end
    end
    if (errors != 0) begin
      $error("scan shift failed with %0d wrong bits", errors);
      $fatal(1);
    end
    $display("scan shift passed on %0d chains", CHAINS);
    $finish;
  end
endmodule
