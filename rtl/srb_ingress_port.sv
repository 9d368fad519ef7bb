// Ingress port register with a two-entry skid buffer, so ready comes from a flop.
module srb_ingress_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         initialized,   // every bank has its credits
  input  logic         valid,
  output logic         ready,
  input  logic [23:0]  header,
  input  logic [255:0] data,
  output logic         head_valid,
  output logic [23:0]  head_header,
  output logic [255:0] head_data,
  input  logic         take           // the crossbar takes the head in this cycle
);

  logic         accept;
  logic         head_free;
  logic         skid_valid;
  logic         skid_valid_next;
  logic [23:0]  skid_header;
  logic [255:0] skid_data;
  logic         head_load;
  logic         skid_load;
  logic         head_clk;
  logic         skid_clk;

  assign accept = valid && ready;
  assign head_free = !head_valid || take;

  // CONTROL
  // Ready is high only with the skid entry empty, so an accepted beat always has a place.
  always_comb begin
    skid_valid_next = skid_valid;
    if (head_free)
      skid_valid_next = 1'b0;
    else if (accept)
      skid_valid_next = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      head_valid <= !head_free || skid_valid || accept;
      skid_valid <= skid_valid_next;
      ready <= initialized && !skid_valid_next;
    end
  end

  // DATA
  // Each data register loads only for a beat that can become valid, and its gate is closed
  // otherwise. A register left stale is never read, because head_valid and skid_valid stay low.
  assign head_load = head_free && (skid_valid || valid);
  assign skid_load = !head_free && !skid_valid && valid;

  srb_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  srb_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      head_header <= skid_header;
      head_data <= skid_data;
    end else begin
      head_header <= header;
      head_data <= data;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_header <= header;
    skid_data <= data;
  end

endmodule
