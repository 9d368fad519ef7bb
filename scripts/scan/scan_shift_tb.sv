// Shift test of the partition's scan chains on its gate-level netlist.
module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int PERIOD = 10;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  srb_partition dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_en       (scan_en),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (1'b0),
    .in_header     ('0),
    .in_data       ('0),
    .select_valid  (1'b0),
    .select_port   ('0)
  );

  always #(PERIOD / 2) clk = ~clk;

  // CHAIN LIST
  int length [CHAINS];
  int longest;

  initial begin
    string path;
    int file;
    int index;
    int count;
    string clock;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(file, "%d %s %d", index, clock, count) != 3 || index != c) begin
        $fatal(1, "%s holds no entry for chain %0d", path, c);
      end
      length[c] = count;
    end
    $fclose(file);
    longest = 0;
    foreach (length[c]) begin
      longest = length[c] > longest ? length[c] : longest;
    end
  end

  // SHIFT
  // Every SDFH stage takes SI and gives QN, so a bit leaves a chain of odd length inverted.
  // The pattern is longer than twice the longest chain, so that every bit comes out once.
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
