// Partition of the shared buffer: count table, bank queues, banks and egress staging.
module srb_partition
  import srb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out,

  input  logic                       in_valid,
  input  logic [PART_HEADER_BITS-1:0] in_header,
  input  logic [DATA_BITS-1:0]       in_data,
  output logic [1:0]                 credit_return,

  output logic [PORTS-1:0]           done_valid,
  input  logic                       select_valid,
  input  logic [1:0]                 select_port,
  output logic                       out_valid,
  output logic [1:0]                 out_port,
  output logic [LOCAL_CELL_BITS-1:0] out_cell,
  output logic [DATA_BITS-1:0]       out_data,

  output logic                       event_complete,
  output logic [1:0]                 event_error
);

  // RESET
  logic reset_pin;
  logic reset_n;

  always_ff @(posedge clk)
    reset_pin <= rst_n;

  assign reset_n = test_mode ? rst_n : reset_pin;

  // Chains are stitched in the netlist.
  assign scan_out = '0;

  // PIN REGISTERS
  logic                        input_valid;
  logic [PART_HEADER_BITS-1:0] input_header;
  logic [DATA_BITS-1:0]        input_data;
  logic                        select_valid_pin;
  logic [1:0]                  select_port_pin;
  logic                        input_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      select_valid_pin <= 1'b0;
    end else begin
      input_valid <= in_valid;
      select_valid_pin <= select_valid;
    end
  end

  // The input and count-check registers load only with a beat. A stale value in them is
  // never used, because every reader waits for input_valid or beat_valid.
  srb_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_header <= in_header;
    input_data <= in_data;
  end

  always_ff @(posedge clk)
    select_port_pin <= select_port;

  // COUNT CHECK
  logic                        beat_valid;
  logic [PART_HEADER_BITS-1:0] beat_header;
  logic [DATA_BITS-1:0]        beat_data;
  logic [LOCAL_CELL_BITS-1:0]  beat_cell;
  logic [COUNT_BITS-1:0]       beat_count;
  logic [1:0]                  beat_port;
  logic                        beat_accept;
  logic                        beat_first;
  logic                        beat_last;
  logic                        drop_zero;
  logic                        drop_mismatch;
  logic                        table_ready;
  logic                        beat_clk;

  always_ff @(posedge clk) begin
    if (!reset_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= input_valid;
  end

  srb_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (input_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_header <= input_header;
    beat_data <= input_data;
  end

  assign beat_cell = beat_header[LOCAL_CELL_BITS-1:0];
  assign beat_count = beat_header[LOCAL_CELL_BITS +: COUNT_BITS];
  assign beat_port = beat_header[PART_HEADER_BITS-1 -: 2];

  srb_count_table u_count_table (
    .clk           (clk),
    .rst_n         (reset_n),
    .lookup_valid  (input_valid),
    .lookup_cell   (input_header[LOCAL_CELL_BITS-1:0]),
    .check_valid   (beat_valid),
    .check_cell    (beat_cell),
    .check_count   (beat_count),
    .accept        (beat_accept),
    .first         (beat_first),
    .last          (beat_last),
    .drop_zero     (drop_zero),
    .drop_mismatch (drop_mismatch),
    .ready         (table_ready)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      event_error <= '0;
    else
      event_error <= {drop_mismatch, drop_zero};
  end

  // BANKS
  logic [BANKS-1:0]                 bank_issue;
  logic [BANKS-1:0]                 bank_issue_last;
  logic [BANKS-1:0][ROW_BITS-1:0]   bank_issue_row;
  logic [BANKS-1:0][1:0]            bank_issue_port;
  logic [BANKS-1:0][PORTS-1:0]      space_ok;
  logic [BANKS-1:0][ROWS-1:0]       awaiting;
  logic [BANKS-1:0]                 completion_valid;
  logic [BANKS-1:0][ROW_BITS-1:0]   completion_row;
  logic [BANKS-1:0][1:0]            completion_port;
  logic [BANKS-1:0]                 candidate_valid;
  logic [BANKS-1:0][ROW_BITS-1:0]   candidate_row;
  logic [BANKS-1:0]                 egress_read;
  logic [BANKS-1:0][SUM_BITS-1:0]   egress_sums;
  logic [BANKS-1:0]                 beat_drop;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic                 input_here;
    logic                 beat_here;
    logic                 queue_clk;
    logic                 bank_clk;
    logic                 bank_active;
    logic                 head_valid;
    logic                 head_wait;
    logic [ROW_BITS-1:0]  head_row;
    logic [1:0]           head_port;
    logic                 head_first;
    logic                 head_last;
    logic [DATA_BITS-1:0] head_data;

    assign input_here = input_valid && input_header[0] == 1'(b);
    assign beat_here = beat_valid && beat_cell[0] == 1'(b);
    assign beat_drop[b] = beat_here && !beat_accept;

    // Both gates stay open during reset so that the gated registers reset too.
    srb_clock_gate u_queue_gate (
      .clk       (clk),
      .enable    (!reset_n || input_here || beat_here || head_valid),
      .scan_en   (scan_en),
      .gated_clk (queue_clk)
    );

    srb_clock_gate u_bank_gate (
      .clk       (clk),
      .enable    (!reset_n || head_valid || candidate_valid[b] || bank_active),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    srb_bank_queue u_queue (
      .clk         (queue_clk),
      .rst_n       (reset_n),
      .lookup_row  (input_header[LOCAL_CELL_BITS-1:1]),
      .beat_valid  (beat_here),
      .push_valid  (beat_here && beat_accept),
      .push_row    (beat_cell[LOCAL_CELL_BITS-1:1]),
      .push_port   (beat_port),
      .push_first  (beat_first),
      .push_last   (beat_last),
      .push_data   (beat_data),
      .pop         (bank_issue[b]),
      .awaiting    (awaiting[b]),
      .clear_valid (egress_read[b]),
      .clear_row   (candidate_row[b]),
      .head_valid  (head_valid),
      .head_wait   (head_wait),
      .head_row    (head_row),
      .head_port   (head_port),
      .head_first  (head_first),
      .head_last   (head_last),
      .head_data   (head_data)
    );

    srb_bank u_bank (
      .clk              (bank_clk),
      .rst_n            (reset_n),
      .head_valid       (head_valid),
      .head_wait        (head_wait),
      .head_row         (head_row),
      .head_port        (head_port),
      .head_first       (head_first),
      .head_last        (head_last),
      .head_data        (head_data),
      .space_ok         (space_ok[b]),
      .issue            (bank_issue[b]),
      .candidate_valid  (candidate_valid[b]),
      .candidate_row    (candidate_row[b]),
      .egress_read      (egress_read[b]),
      .egress_sums      (egress_sums[b]),
      .completion_valid (completion_valid[b]),
      .completion_row   (completion_row[b]),
      .completion_port  (completion_port[b]),
      .active           (bank_active)
    );

    assign bank_issue_last[b] = bank_issue[b] && head_last;
    assign bank_issue_row[b] = head_row;
    assign bank_issue_port[b] = head_port;
  end

  // EGRESS
  srb_egress_stage u_egress (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .issue_last       (bank_issue_last),
    .issue_row        (bank_issue_row),
    .issue_port       (bank_issue_port),
    .space_ok         (space_ok),
    .awaiting         (awaiting),
    .completion_valid (completion_valid),
    .completion_row   (completion_row),
    .completion_port  (completion_port),
    .candidate_valid  (candidate_valid),
    .candidate_row    (candidate_row),
    .egress_read      (egress_read),
    .egress_sums      (egress_sums),
    .select_valid     (select_valid_pin),
    .select_port      (select_port_pin),
    .done_valid       (done_valid),
    .out_valid        (out_valid),
    .out_port         (out_port),
    .out_cell         (out_cell),
    .out_data         (out_data),
    .event_complete   (event_complete)
  );

  // CREDITS
  // A freed entry and a dropped beat can meet in one cycle, so credits wait in a
  // counter per bank. The initial credits follow the count-table sweep.
  logic [$clog2(BANK_QUEUE_DEPTH):0] initial_credits;
  logic                              initial_active;

  assign initial_active = table_ready && initial_credits != ($clog2(BANK_QUEUE_DEPTH)+1)'(BANK_QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!reset_n)
      initial_credits <= '0;
    else if (initial_active)
      initial_credits <= initial_credits + 1'b1;
  end

  for (genvar b = 0; b < 2; b++) begin : gen_credit
    if (b < BANKS) begin : gen_present
      logic [$clog2(BANK_QUEUE_DEPTH):0] pending;
      logic                              waiting;

      assign waiting = pending != '0;

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          pending <= '0;
          credit_return[b] <= 1'b0;
        end else begin
          credit_return[b] <= initial_active || waiting || beat_drop[b] || bank_issue[b];
          pending <= pending + ($clog2(BANK_QUEUE_DEPTH)+1)'(beat_drop[b])
                     + ($clog2(BANK_QUEUE_DEPTH)+1)'(bank_issue[b])
                     - ($clog2(BANK_QUEUE_DEPTH)+1)'(waiting || beat_drop[b] || bank_issue[b]);
        end
      end
    end else begin : gen_absent
      assign credit_return[b] = 1'b0;
    end
  end

  logic unused_scan;
  assign unused_scan = ^scan_in;

endmodule
