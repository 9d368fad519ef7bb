// Shift-only stand-in for the partition, with chains as long as the routed partition's.
module srb_partition (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         in_valid,
  input  logic [18:0]  in_header,
  input  logic [255:0] in_data,
  output logic [1:0]   credit_return,
  output logic [3:0]   done_valid,
  input  logic         select_valid,
  input  logic [1:0]   select_port,
  output logic         out_valid,
  output logic [1:0]   out_port,
  output logic [8:0]   out_cell,
  output logic [255:0] out_data,
  output logic         event_complete,
  output logic [1:0]   event_error
);
  localparam int CHAINS = 8;
  localparam int LONGEST = 4096;

  // Every SDFH stage gives QN, so each stage here inverts as well.
  int length [CHAINS];
  logic [LONGEST-1:0] stages [CHAINS];

  initial begin
    string path;
    int file;
    int index;
    int count;
    string clock;
    if (!$value$plusargs("partition_chains=%s", path)) begin
      $fatal(1, "no +partition_chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(file, "%d %s %d", index, clock, count) != 3 || index != c || count < 1 || count > LONGEST) begin
        $fatal(1, "%s holds no usable entry for chain %0d", path, c);
      end
      length[c] = count;
    end
    $fclose(file);
  end

  always_ff @(posedge clk) begin
    if (scan_en) begin
      for (int c = 0; c < CHAINS; c++) begin
        stages[c] <= {~stages[c][LONGEST-2:0], ~scan_in[c]};
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHAINS; c++) begin
      scan_out[c] = stages[c][length[c] - 1];
    end
  end

  assign credit_return = '0;
  assign done_valid = '0;
  assign out_valid = 1'b0;
  assign out_port = '0;
  assign out_cell = '0;
  assign out_data = '0;
  assign event_complete = 1'b0;
  assign event_error = '0;
endmodule
