// Ingress crossbar with per-partition round-robin arbitration and per-bank credits.
module srb_ingress_xbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        head_valid,
  input  logic [3:0][23:0]  head_header,
  input  logic [3:0][255:0] head_data,
  output logic [3:0]        take,
  output logic [3:0]        out_valid,      // per partition
  output logic [3:0][18:0]  out_header,
  output logic [3:0][255:0] out_data,
  input  logic [3:0][1:0]   credit_return,  // per partition and bank, after the station
  output logic              initialized,
  output logic [3:0]        event_range     // per ingress port
);

  import srb_pkg::*;

  logic [3:0]                       in_range;
  logic [3:0][1:0]                  target;
  logic [3:0]                       bank;
  logic [3:0][18:0]                 local_header;
  logic [3:0][1:0][CREDIT_BITS-1:0] credit;
  logic [3:0][1:0][CREDIT_BITS-1:0] credit_next;
  logic [3:0][1:0]                  credit_available;  // registered credit != 0
  logic [3:0][1:0]                  credit_full_seen;
  logic [3:0][3:0]                  grant;             // [partition][port], one-hot
  logic [3:0][1:0]                  spend;             // [partition][bank]

  // Grant the first request after the last winner, one-hot.
  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [3:0] last);
    logic [3:0] after;
    logic [3:0] upper;
    after = {last[2:0], last[3]};
    after = after | {after[2:0], 1'b0} | {after[1:0], 2'b0} | {after[0], 3'b0};
    upper = request & after;
    if (upper != '0)
      return upper & (~upper + 1'b1);
    else
      return request & (~request + 1'b1);
  endfunction

  // HEAD DECODE
  for (genvar port = 0; port < 4; port++) begin : g_decode
    assign in_range[port] = cell_in_range(header_cell(head_header[port]));
    assign target[port] = cell_partition(header_cell(head_header[port]));
    assign bank[port] = cell_bank(header_cell(head_header[port]));
    assign local_header[port] = partition_header(head_header[port]);
  end

  // ARBITERS AND OUTPUT REGISTERS
  for (genvar partition = 0; partition < 4; partition++) begin : g_partition
    logic [3:0] eligible;
    logic [3:0] last;
    logic [18:0] header_selected;
    logic [255:0] data_selected;
    logic out_clk;

    for (genvar port = 0; port < 4; port++) begin : g_eligible
      assign eligible[port] = head_valid[port] && in_range[port] && target[port] == partition &&
                              credit_available[partition][bank[port]];
    end

    assign grant[partition] = round_robin(eligible, last);

    for (genvar bank_index = 0; bank_index < 2; bank_index++) begin : g_spend
      assign spend[partition][bank_index] = |(grant[partition] & (bank_index == 0 ? ~bank : bank));
    end

    always_comb begin
      header_selected = '0;
      data_selected = '0;
      for (int port = 0; port < 4; port++) begin
        header_selected = header_selected | (local_header[port] & {19{grant[partition][port]}});
        data_selected = data_selected | (head_data[port] & {256{grant[partition][port]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last <= 4'b1000;
        out_valid[partition] <= 1'b0;
      end else begin
        if (grant[partition] != '0)
          last <= grant[partition];
        out_valid[partition] <= grant[partition] != '0;
      end
    end

    // The beat registers load only for a grant and hold a stale beat while out_valid is low.
    srb_clock_gate u_out_gate (
      .clk       (clk),
      .enable    (|grant[partition]),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_header[partition] <= header_selected;
      out_data[partition] <= data_selected;
    end
  end

  // TAKE
  // Out-of-range beats are taken at once and never reach a partition.
  for (genvar port = 0; port < 4; port++) begin : g_take
    assign take[port] = grant[0][port] || grant[1][port] || grant[2][port] || grant[3][port] ||
                        (head_valid[port] && !in_range[port]);

    always_ff @(posedge clk) begin
      if (!rst_n)
        event_range[port] <= 1'b0;
      else
        event_range[port] <= head_valid[port] && !in_range[port];
    end
  end

  // CREDITS
  // Counters start at zero and fill from the initial credits that each partition returns
  // after its count-table sweep. An absent bank never counts.
  for (genvar partition = 0; partition < 4; partition++) begin : g_credit_next
    for (genvar bank_index = 0; bank_index < 2; bank_index++) begin : g_bank
      always_comb begin
        credit_next[partition][bank_index] = credit[partition][bank_index];
        if (credit_return[partition][bank_index] && !spend[partition][bank_index])
          credit_next[partition][bank_index] = credit[partition][bank_index] + 1'b1;
        else if (!credit_return[partition][bank_index] && spend[partition][bank_index])
          credit_next[partition][bank_index] = credit[partition][bank_index] - 1'b1;
      end
    end
  end

  // The nonzero flag is registered beside the count to keep the compare out of the arbiter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
      credit_available <= '0;
      credit_full_seen <= '0;
    end else begin
      for (int partition = 0; partition < 4; partition++) begin
        for (int bank_index = 0; bank_index < 2; bank_index++) begin
          credit[partition][bank_index] <= credit_next[partition][bank_index];
          credit_available[partition][bank_index] <= credit_next[partition][bank_index] != '0;
          if (credit[partition][bank_index] == CREDIT_BITS'(BANK_QUEUE_DEPTH) || bank_index >= BANKS)
            credit_full_seen[partition][bank_index] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      initialized <= 1'b0;
    else
      initialized <= &credit_full_seen;
  end

endmodule
