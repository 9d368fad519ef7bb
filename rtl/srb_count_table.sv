// Round counts of the partition's cells, checked and updated as each beat enters.
module srb_count_table
  import srb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       lookup_valid,
  input  logic [LOCAL_CELL_BITS-1:0] lookup_cell,

  input  logic                       check_valid,
  input  logic [LOCAL_CELL_BITS-1:0] check_cell,
  input  logic [COUNT_BITS-1:0]      check_count,
  output logic                       accept,
  output logic                       first,
  output logic                       last,
  output logic                       drop_zero,
  output logic                       drop_mismatch,

  output logic                       ready
);

  localparam int WORDS = 128;
  localparam int ENTRY_BITS = 2 * COUNT_BITS;

  logic [6:0]  sweep_address;
  logic [63:0] read_data;
  logic        table_write;
  logic [6:0]  table_address;
  logic [63:0] table_data;
  logic [63:0] table_mask;

  // STORED ENTRY
  logic                       forward_valid;
  logic [ENTRY_BITS-1:0]      forward_entry;
  logic [ENTRY_BITS-1:0]      entry;
  logic [COUNT_BITS-1:0]      expected;
  logic [COUNT_BITS-1:0]      arrived;
  logic [COUNT_BITS-1:0]      arrived_next;
  logic                       idle;

  // The table returns the old word when the previous beat writes it in the same cycle.
  // The cell compare is made a cycle early, while the beat is still at lookup.
  always_comb begin
    if (forward_valid)
      entry = forward_entry;
    else
      entry = read_data[ENTRY_BITS*check_cell[1:0] +: ENTRY_BITS];
  end

  assign expected = entry[ENTRY_BITS-1:COUNT_BITS];
  assign arrived = entry[COUNT_BITS-1:0];
  assign arrived_next = arrived + 1'b1;
  assign idle = arrived == '0;

  // CHECK
  assign drop_zero = check_valid && check_count == '0;
  assign drop_mismatch = check_valid && check_count != '0 && !idle && check_count != expected;
  assign accept = check_valid && !drop_zero && !drop_mismatch;
  assign first = idle;
  assign last = idle ? check_count == COUNT_BITS'(1) : arrived_next == expected;

  logic [ENTRY_BITS-1:0] entry_next;

  always_comb begin
    if (last)
      entry_next = '0;
    else if (idle)
      entry_next = {check_count, COUNT_BITS'(1)};
    else
      entry_next = {expected, arrived_next};
  end

  // WRITE PORT
  always_comb begin
    if (!ready) begin
      table_write = 1'b1;
      table_address = sweep_address;
      table_data = '0;
      table_mask = '1;
    end else begin
      table_write = accept;
      table_address = check_cell[LOCAL_CELL_BITS-1:2];
      table_data = {4{entry_next}};
      table_mask = 64'(ENTRY_BITS'('1)) << (ENTRY_BITS * check_cell[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      sweep_address <= '0;
      forward_valid <= 1'b0;
    end else begin
      if (!ready) begin
        sweep_address <= sweep_address + 1'b1;
        ready <= sweep_address == 7'(WORDS - 1);
      end
      forward_valid <= ready && accept && lookup_valid && lookup_cell == check_cell;
    end
  end

  always_ff @(posedge clk)
    forward_entry <= entry_next;

  // TABLE
  srb_sram_128x64 u_table (
    .clk           (clk),
    .read_enable   (lookup_valid),
    .read_address  (lookup_cell[LOCAL_CELL_BITS-1:2]),
    .read_data     (read_data),
    .write_enable  (table_write),
    .write_address (table_address),
    .write_data    (table_data),
    .write_mask    (table_mask)
  );

endmodule
