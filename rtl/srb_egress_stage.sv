// Awaiting-egress bits, completion queues and the staging register of every egress port.
module srb_egress_stage
  import srb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic [BANKS-1:0]                      issue_last,
  input  logic [BANKS-1:0][ROW_BITS-1:0]        issue_row,
  input  logic [BANKS-1:0][1:0]                 issue_port,
  output logic [BANKS-1:0][PORTS-1:0]           space_ok,
  output logic [BANKS-1:0][ROWS-1:0]            awaiting,

  input  logic [BANKS-1:0]                      completion_valid,
  input  logic [BANKS-1:0][ROW_BITS-1:0]        completion_row,
  input  logic [BANKS-1:0][1:0]                 completion_port,

  output logic [BANKS-1:0]                      candidate_valid,
  output logic [BANKS-1:0][ROW_BITS-1:0]        candidate_row,
  input  logic [BANKS-1:0]                      egress_read,
  input  logic [BANKS-1:0][SUM_BITS-1:0]        egress_sums,

  input  logic                                  select_valid,
  input  logic [1:0]                            select_port,
  output logic [PORTS-1:0]                      done_valid,
  output logic                                  out_valid,
  output logic [1:0]                            out_port,
  output logic [LOCAL_CELL_BITS-1:0]            out_cell,
  output logic [DATA_BITS-1:0]                  out_data,
  output logic                                  event_complete
);

  localparam int QUEUE_BITS = $clog2(COMPLETION_DEPTH);
  localparam int BANK_BITS = (BANKS > 1) ? $clog2(BANKS) : 1;

  logic [BANKS-1:0][1:0]  candidate_port;
  logic [PORTS-1:0]       take;                 // egress read of the port's queue head
  logic [PORTS-1:0]       staging_busy;         // reserved or full
  logic [PORTS-1:0]       staging_full;

  always_comb begin
    take = '0;
    for (int b = 0; b < BANKS; b++)
      if (egress_read[b])
        take[candidate_port[b]] = 1'b1;
  end

  // AWAITING-EGRESS BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaiting <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (issue_last[b])
          awaiting[b][issue_row[b]] <= 1'b1;
        if (egress_read[b])
          awaiting[b][candidate_row[b]] <= 1'b0;
      end
    end
  end

  // COMPLETION SPACE
  // Counts queue entries plus lasts issued and not yet complete. When one entry is left,
  // only the bank named by an alternating priority may take it, so that the two banks
  // never claim it in the same cycle.
  logic [PORTS-1:0][QUEUE_BITS:0] reserved;
  logic                           priority_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      priority_bank <= 1'b0;
    end else begin
      priority_bank <= !priority_bank;
      for (int q = 0; q < PORTS; q++) begin
        logic [QUEUE_BITS:0] count;
        count = reserved[q];
        for (int b = 0; b < BANKS; b++)
          if (issue_last[b] && issue_port[b] == 2'(q))
            count = count + 1'b1;
        if (take[q])
          count = count - 1'b1;
        reserved[q] <= count;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      for (int q = 0; q < PORTS; q++)
        space_ok[b][q] = reserved[q] < (QUEUE_BITS+1)'(COMPLETION_DEPTH - 1)
                         || (reserved[q] == (QUEUE_BITS+1)'(COMPLETION_DEPTH - 1)
                             && (BANKS == 1 || priority_bank == 1'(b)));
  end

  // COMPLETION QUEUES
  // Shift registers with the oldest cell in entry 0, so that the candidate logic starts
  // from flops. Both banks can complete a cell for one port in the same cycle.
  logic [PORTS-1:0][COMPLETION_DEPTH-1:0][LOCAL_CELL_BITS-1:0] queue_cell;
  logic [PORTS-1:0][QUEUE_BITS:0]                              queue_count;
  logic [PORTS-1:0][LOCAL_CELL_BITS-1:0]                       queue_head;

  for (genvar q = 0; q < PORTS; q++) begin : gen_queue
    logic [BANKS-1:0] arrive;
    logic             queue_clk;

    for (genvar b = 0; b < BANKS; b++) begin : gen_arrive
      assign arrive[b] = completion_valid[b] && completion_port[b] == 2'(q);
    end

    assign queue_head[q] = queue_cell[q][0];

    always_ff @(posedge clk) begin
      if (!rst_n)
        queue_count[q] <= '0;
      else
        queue_count[q] <= queue_count[q] + (QUEUE_BITS+1)'($countones(arrive))
                          - (QUEUE_BITS+1)'(take[q]);
    end

    srb_clock_gate u_queue_gate (
      .clk       (clk),
      .enable    (take[q] || |arrive),
      .scan_en   (scan_en),
      .gated_clk (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      logic [QUEUE_BITS:0] position;
      if (take[q])
        for (int i = 0; i < COMPLETION_DEPTH - 1; i++)
          queue_cell[q][i] <= queue_cell[q][i+1];
      position = queue_count[q] - (QUEUE_BITS+1)'(take[q]);
      for (int b = 0; b < BANKS; b++) begin
        if (arrive[b]) begin
          queue_cell[q][position[QUEUE_BITS-1:0]] <= {completion_row[b], 1'(b)};
          position = position + 1'b1;
        end
      end
    end
  end

  // EGRESS READ CANDIDATES
  // A candidate is registered, and the bank that reads it gets none in the next cycle,
  // so a candidate never names a queue head that has just been taken.
  logic [BANKS-1:0][1:0] rotate;

  for (genvar b = 0; b < BANKS; b++) begin : gen_candidate
    logic [PORTS-1:0] eligible;
    logic             found;
    logic [1:0]       choice;

    for (genvar q = 0; q < PORTS; q++) begin : gen_eligible
      assign eligible[q] = queue_count[q] != '0 && !staging_busy[q]
                           && (BANKS == 1 || queue_head[q][0] == 1'(b));
    end

    always_comb begin
      found = 1'b0;
      choice = rotate[b];
      for (int i = 0; i < PORTS; i++) begin
        logic [1:0] q;
        q = rotate[b] + 2'(i);
        if (!found && eligible[q]) begin
          found = 1'b1;
          choice = q;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        candidate_valid[b] <= 1'b0;
        rotate[b] <= '0;
      end else begin
        candidate_valid[b] <= found && !egress_read[b];
        if (egress_read[b])
          rotate[b] <= candidate_port[b] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      candidate_port[b] <= choice;
      candidate_row[b] <= queue_head[choice][LOCAL_CELL_BITS-1:1];
    end
  end

  // ROUNDING
  logic [BANKS-1:0]                  read_valid;
  logic [BANKS-1:0][1:0]             read_port;
  logic [BANKS-1:0][ROW_BITS-1:0]    read_row;
  logic [BANKS-1:0][DATA_BITS-1:0]   rounded;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= '0;
    else
      read_valid <= egress_read;
  end

  always_ff @(posedge clk) begin
    read_port <= candidate_port;
    read_row <= candidate_row;
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_round
    for (genvar e = 0; e < DATA_BITS / 16; e++) begin : gen_element
      srb_bf16_round u_round (
        .value  (egress_sums[b][32*e +: 32]),
        .result (rounded[b][16*e +: 16])
      );
    end
  end

  // STAGING REGISTERS
  logic [PORTS-1:0][DATA_BITS-1:0]       staging_data;
  logic [PORTS-1:0][LOCAL_CELL_BITS-1:0] staging_cell;
  logic                                  selected;
  logic [PORTS-1:0]                      loaded;               // staging register loaded at the last edge

  assign selected = select_valid && staging_full[select_port];
  assign done_valid = staging_full;

  for (genvar q = 0; q < PORTS; q++) begin : gen_staging
    logic [BANKS-1:0] load;
    logic [BANK_BITS-1:0] source;
    logic staging_clk;

    always_comb begin
      source = '0;
      for (int b = 0; b < BANKS; b++) begin
        load[b] = read_valid[b] && read_port[b] == 2'(q);
        if (load[b])
          source = BANK_BITS'(b);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        staging_busy[q] <= 1'b0;
        staging_full[q] <= 1'b0;
      end else begin
        if (take[q])
          staging_busy[q] <= 1'b1;
        else if (selected && select_port == 2'(q))
          staging_busy[q] <= 1'b0;
        if (|load)
          staging_full[q] <= 1'b1;
        else if (selected && select_port == 2'(q))
          staging_full[q] <= 1'b0;
      end
    end

    // Loaded is set in reset, because a reset of a single edge in test mode can still let a
    // read load the staging register at the edge that ends it.
    always_ff @(posedge clk) begin
      if (!rst_n)
        loaded[q] <= 1'b1;
      else
        loaded[q] <= |load;
    end

    srb_clock_gate u_staging_gate (
      .clk       (clk),
      .enable    (|load),
      .scan_en   (scan_en),
      .gated_clk (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      staging_data[q] <= rounded[source];
      staging_cell[q] <= {read_row[source], BANKS > 1 ? 1'(source) : 1'b0};
    end
  end

  // OUTPUT
  // The output register keeps the value that loading it in every cycle would give. Its gate
  // passes an edge only when the port selected or that port's staging register has changed.
  logic output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= selected;
  end

  srb_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (!rst_n || select_port != out_port || loaded[select_port]),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_port <= select_port;
    out_cell <= staging_cell[select_port];
    out_data <= staging_data[select_port];
  end

  // COMPLETION EVENTS
  // Both banks can complete in one cycle, so events wait in a counter for the one-bit pulse.
  logic [2:0] events_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_pending <= '0;
      event_complete <= 1'b0;
    end else begin
      logic [2:0] events;
      events = events_pending + 3'($countones(completion_valid));
      event_complete <= events != '0;
      events_pending <= events - 3'(events != '0);
    end
  end

endmodule
