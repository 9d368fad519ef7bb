// Output FIFO and egress register of one egress port.
module srb_egress_port #(
  parameter int PORT = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [3:0]          out_valid,     // per partition, after the station
  input  logic [3:0][1:0]     out_port,
  input  logic [3:0][8:0]     out_cell,      // {row, bank}
  input  logic [3:0][255:0]   out_data,
  output logic                fifo_write,
  output logic                fifo_read,
  output logic                request,
  input  logic                grant,
  output logic                egress_valid,
  output logic [10:0]         egress_cell,
  output logic [255:0]        egress_data
);

  import srb_pkg::*;

  localparam int DEPTH = OUTPUT_FIFO_DEPTH;
  localparam int ADDRESS_BITS = $clog2(DEPTH);

  logic [3:0]              arriving;
  logic                    write;
  logic [10:0]             write_cell;
  logic [255:0]            write_data;
  logic                    gated_clk;
  logic                    output_clk;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [3:0]              unclaimed;
  logic [3:0]              unclaimed_next;
  logic                    claim;
  logic                    grant_q;
  logic [10:0]             entry_cell [DEPTH];
  logic [255:0]            entry_data [DEPTH];

  // WRITE SIDE
  // At most one partition delivers to a port in a cycle, so the beats are ORed.
  always_comb begin
    write_cell = '0;
    write_data = '0;
    for (int partition = 0; partition < 4; partition++) begin
      arriving[partition] = out_valid[partition] && out_port[partition] == 2'(PORT);
      if (arriving[partition]) begin
        write_cell = write_cell | global_cell(2'(partition), out_cell[partition]);
        write_data = write_data | out_data[partition];
      end
    end
  end

  assign write = |arriving;
  assign fifo_write = write;
  assign fifo_read = grant_q;

  // The gate is held open in reset.
  srb_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (write || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (write) begin
      entry_cell[write_address] <= write_cell;
      entry_data[write_address] <= write_data;
    end
  end

  // CLAIMS
  // Request is high only while a beat remains that no grant has claimed.
  assign claim = grant && request;
  assign unclaimed_next = unclaimed + 4'(write) - 4'(claim);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= '0;
      unclaimed <= '0;
      request <= 1'b0;
      grant_q <= 1'b0;
      egress_valid <= 1'b0;
    end else begin
      if (write)
        write_address <= write_address + 1'b1;
      if (grant_q)
        read_address <= read_address + 1'b1;
      unclaimed <= unclaimed_next;
      request <= unclaimed_next != '0;
      grant_q <= claim;
      egress_valid <= grant_q;
    end
  end

  // EGRESS REGISTER
  // The register is already clear in a cycle after one without a grant, so its gate
  // passes only the edges that load a beat or clear the last one.
  srb_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (!rst_n || grant_q || egress_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n || !grant_q) begin
      egress_cell <= '0;
      egress_data <= '0;
    end else begin
      egress_cell <= entry_cell[read_address];
      egress_data <= entry_data[read_address];
    end
  end

endmodule
