// One bank: four SRAM quarters, eight FP32 lanes and a write-back buffer per half.
module srb_bank
  import srb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 head_valid,
  input  logic                 head_wait,
  input  logic [ROW_BITS-1:0]  head_row,
  input  logic [1:0]           head_port,
  input  logic                 head_first,
  input  logic                 head_last,
  input  logic [DATA_BITS-1:0] head_data,
  input  logic [PORTS-1:0]     space_ok,        // completion queue space for this bank
  output logic                 issue,

  input  logic                 candidate_valid,
  input  logic [ROW_BITS-1:0]  candidate_row,
  output logic                 egress_read,
  output logic [SUM_BITS-1:0]  egress_sums,

  output logic                 completion_valid,
  output logic [ROW_BITS-1:0]  completion_row,
  output logic [1:0]           completion_port,
  output logic                 active
);

  localparam int HALF_BITS = SUM_BITS / 2;       // eight FP32 sums
  localparam int WORD_BITS = HALF_BITS / 2;      // one SRAM word
  localparam int BUFFER_DEPTH = 2;

  logic [WORD_BITS-1:0] read_data [4];

  // ISSUE
  // The egress read takes the cycle after a half B read, or any cycle without a half B
  // read, and wins over the next issue.
  logic                 read_a;                  // half A read at the last edge
  logic                 read_b;
  logic [ROW_BITS-1:0]  issue_row;
  logic [1:0]           issue_port;
  logic                 issue_first;
  logic                 issue_last;
  logic [DATA_BITS-1:0] issue_data;

  assign egress_read = candidate_valid && !read_a;
  assign issue = head_valid && !head_wait && !read_a && !egress_read
                 && (!head_last || space_ok[head_port]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_a <= 1'b0;
      read_b <= 1'b0;
    end else begin
      read_a <= issue;
      read_b <= read_a;
    end
  end

  // Loaded at every edge except the one between the half A and half B reads, which keeps
  // the late issue decision off the 256-bit enable.
  always_ff @(posedge clk) begin
    if (!read_a) begin
      issue_row <= head_row;
      issue_port <= head_port;
      issue_first <= head_first;
      issue_last <= head_last;
      issue_data <= head_data;
    end
  end

  // PIPELINE TAGS
  logic                align_valid;
  logic                align_half;
  logic [ROW_BITS-1:0] align_row;
  logic                align_last;
  logic [1:0]          align_port;
  logic                result_valid;
  logic                result_half;
  logic [ROW_BITS-1:0] result_row;
  logic                result_last;
  logic [1:0]          result_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      align_valid <= read_a || read_b;
      result_valid <= align_valid;
    end
  end

  always_ff @(posedge clk) begin
    align_half <= read_b;
    align_row <= issue_row;
    align_last <= issue_last;
    align_port <= issue_port;
    result_half <= align_half;
    result_row <= align_row;
    result_last <= align_last;
    result_port <= align_port;
  end

  // WRITE-BACK BUFFERS
  // Two entries per half, used as a ring. A result is copied into the entry under the
  // write pointer in every cycle it is present, and the pointer moves only when the result
  // could not go straight to the SRAM, so the late write decision reaches a few flops only.
  // The entry under the write pointer is free whenever a result arrives, because a half
  // never has two entries waiting when a result is due.
  logic [1:0]           buffer_count   [2];
  logic                 buffer_read    [2];
  logic                 buffer_write   [2];
  logic [ROW_BITS-1:0]  buffer_row     [2][BUFFER_DEPTH];
  logic                 buffer_last    [2][BUFFER_DEPTH];
  logic [1:0]           buffer_port    [2][BUFFER_DEPTH];
  logic [HALF_BITS-1:0] buffer_sums    [2][BUFFER_DEPTH];
  logic [HALF_BITS-1:0] result_sums;
  logic [1:0]           result_here;
  logic [1:0]           pair_busy;
  logic [1:0]           write;
  logic [1:0]           push;
  logic [1:0]           pop;
  logic [ROW_BITS-1:0]  write_row  [2];
  logic [1:0]           write_last;
  logic [1:0]           write_port [2];
  logic [HALF_BITS-1:0] write_sums [2];

  assign pair_busy[0] = issue || egress_read;
  assign pair_busy[1] = read_a || egress_read;

  for (genvar h = 0; h < 2; h++) begin : gen_half
    logic buffered;

    assign result_here[h] = result_valid && result_half == 1'(h);
    assign buffered = buffer_count[h] != '0;
    assign write[h] = !pair_busy[h] && (buffered || result_here[h]);
    assign push[h] = result_here[h] && !(write[h] && !buffered);
    assign pop[h] = write[h] && buffered;
    assign write_row[h] = buffered ? buffer_row[h][buffer_read[h]] : result_row;
    assign write_last[h] = buffered ? buffer_last[h][buffer_read[h]] : result_last;
    assign write_port[h] = buffered ? buffer_port[h][buffer_read[h]] : result_port;
    assign write_sums[h] = buffered ? buffer_sums[h][buffer_read[h]] : result_sums;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_count[h] <= '0;
        buffer_read[h] <= 1'b0;
        buffer_write[h] <= 1'b0;
      end else begin
        buffer_count[h] <= buffer_count[h] + 2'(push[h]) - 2'(pop[h]);
        if (pop[h])
          buffer_read[h] <= !buffer_read[h];
        if (push[h])
          buffer_write[h] <= !buffer_write[h];
      end
    end

    always_ff @(posedge clk) begin
      if (result_here[h]) begin
        buffer_row[h][buffer_write[h]] <= result_row;
        buffer_last[h][buffer_write[h]] <= result_last;
        buffer_port[h][buffer_write[h]] <= result_port;
        buffer_sums[h][buffer_write[h]] <= result_sums;
      end
    end
  end

  // LANE INPUTS
  // Newest copy of the row wins: result register, then the younger buffer entry, then the
  // older one, then the SRAM. The row compares are made a cycle early against the entries
  // that the buffer will hold, so that only a 2:1 select follows the SRAM output.
  logic                   next_half;
  logic [ROW_BITS-1:0]    next_row;
  logic [1:0]             next_count;
  logic                   next_read;
  logic [1:0]             next_valid;
  logic [1:0]             next_match;
  logic [LANES-1:0]       hit_result;       // one copy per lane for fanout
  logic [LANES-1:0]       hit_buffer;
  logic [LANES-1:0]       hit_entry;
  logic [LANES-1:0]       half;
  logic [HALF_BITS-1:0]   lane_sums;
  logic [DATA_BITS/2-1:0] lane_operands;

  assign next_half = read_a;
  assign next_row = read_a ? issue_row : head_row;
  assign next_count = buffer_count[next_half] + 2'(push[next_half]) - 2'(pop[next_half]);
  assign next_read = buffer_read[next_half] ^ pop[next_half];

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : gen_match
    assign next_match[i] = (result_here[next_half] && buffer_write[next_half] == 1'(i))
                           ? result_row == next_row
                           : buffer_row[next_half][i] == next_row;
    assign next_valid[i] = next_count == 2'd2 || (next_count == 2'd1 && next_read == 1'(i));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_result <= '0;
      hit_buffer <= '0;
      half <= '0;
    end else begin
      hit_result <= {LANES{align_valid && align_half == next_half && align_row == next_row}};
      hit_buffer <= {LANES{|(next_valid & next_match)}};
      half <= {LANES{read_a}};
    end
  end

  // the younger entry when both match
  always_ff @(posedge clk) begin
    if (next_valid[0] && next_match[0] && next_valid[1] && next_match[1])
      hit_entry <= {LANES{!next_read}};
    else
      hit_entry <= {LANES{next_valid[1] && next_match[1]}};
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_select
    logic [31:0] stored;
    logic [31:0] forward;

    assign stored = half[l] ? (l < 4 ? read_data[1][32*(l%4) +: 32] : read_data[3][32*(l%4) +: 32])
                            : (l < 4 ? read_data[0][32*(l%4) +: 32] : read_data[2][32*(l%4) +: 32]);
    assign forward = hit_result[l] ? result_sums[32*l +: 32]
                                   : buffer_sums[half[l]][hit_entry[l]][32*l +: 32];
    assign lane_sums[32*l +: 32] = (hit_result[l] || hit_buffer[l]) ? forward : stored;
    assign lane_operands[16*l +: 16] = half[l] ? issue_data[DATA_BITS/2 + 16*l +: 16]
                                               : issue_data[16*l +: 16];
  end

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    srb_fp32_lane u_lane (
      .clk     (clk),
      .first   (issue_first),
      .sum     (lane_sums[32*l +: 32]),
      .operand (lane_operands[16*l +: 16]),
      .result  (result_sums[32*l +: 32])
    );
  end

  // SRAM PORTS
  // Quarters 0 and 2 hold half A, 1 and 3 half B; lanes 0 to 3 use the low word.
  logic [1:0]          pair_enable;
  logic [ROW_BITS-1:0] pair_address [2];

  assign pair_enable[0] = pair_busy[0] || write[0];
  assign pair_enable[1] = pair_busy[1] || write[1];

  always_comb begin
    if (issue)
      pair_address[0] = head_row;
    else if (egress_read)
      pair_address[0] = candidate_row;
    else
      pair_address[0] = write_row[0];

    if (read_a)
      pair_address[1] = issue_row;
    else if (egress_read)
      pair_address[1] = candidate_row;
    else
      pair_address[1] = write_row[1];
  end

  srb_sram_256x128 u_sram0 (
    .clk   (clk),
    .ce    (pair_enable[0]),
    .we    (write[0]),
    .addr  (pair_address[0]),
    .wdata (write_sums[0][WORD_BITS-1:0]),
    .rdata (read_data[0])
  );

  srb_sram_256x128 u_sram1 (
    .clk   (clk),
    .ce    (pair_enable[1]),
    .we    (write[1]),
    .addr  (pair_address[1]),
    .wdata (write_sums[1][WORD_BITS-1:0]),
    .rdata (read_data[1])
  );

  srb_sram_256x128 u_sram2 (
    .clk   (clk),
    .ce    (pair_enable[0]),
    .we    (write[0]),
    .addr  (pair_address[0]),
    .wdata (write_sums[0][HALF_BITS-1:WORD_BITS]),
    .rdata (read_data[2])
  );

  srb_sram_256x128 u_sram3 (
    .clk   (clk),
    .ce    (pair_enable[1]),
    .we    (write[1]),
    .addr  (pair_address[1]),
    .wdata (write_sums[1][HALF_BITS-1:WORD_BITS]),
    .rdata (read_data[3])
  );

  assign egress_sums = {read_data[3], read_data[1], read_data[2], read_data[0]};

  // COMPLETION
  // Half B of a contribution usually reaches the SRAM after half A, but a buffered half A
  // can lose its slots to an issue and an egress read. The cell is complete once both
  // halves of its last contribution are written, so the lasts written per half are counted.
  logic        last_a;
  logic        last_b;
  logic [3:0]  lead;                            // half A lasts minus half B lasts
  logic        complete;
  logic        from_b;

  assign last_a = write[0] && write_last[0];
  assign last_b = write[1] && write_last[1];
  assign complete = (last_a && last_b) || (last_a && lead[3]) || (last_b && !lead[3] && lead != '0);
  assign from_b = last_b && !lead[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead <= '0;
      completion_valid <= 1'b0;
    end else begin
      lead <= lead + 4'(last_a) - 4'(last_b);
      completion_valid <= complete;
    end
  end

  always_ff @(posedge clk) begin
    completion_row <= from_b ? write_row[1] : write_row[0];
    completion_port <= from_b ? write_port[1] : write_port[0];
  end

  assign active = read_a || read_b || align_valid || result_valid || completion_valid
                  || buffer_count[0] != '0 || buffer_count[1] != '0 || lead != '0;

endmodule
