// Queue of accepted beats in front of one bank, with the head held in a register.
module srb_bank_queue
  import srb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [ROW_BITS-1:0]  lookup_row,      // beat one cycle before push
  input  logic                 beat_valid,      // beat for this bank, dropped or not
  input  logic                 push_valid,
  input  logic [ROW_BITS-1:0]  push_row,
  input  logic [1:0]           push_port,
  input  logic                 push_first,
  input  logic                 push_last,
  input  logic [DATA_BITS-1:0] push_data,

  input  logic                 pop,
  input  logic [ROWS-1:0]      awaiting,
  input  logic                 clear_valid,
  input  logic [ROW_BITS-1:0]  clear_row,

  output logic                 head_valid,
  output logic                 head_wait,
  output logic [ROW_BITS-1:0]  head_row,
  output logic [1:0]           head_port,
  output logic                 head_first,
  output logic                 head_last,
  output logic [DATA_BITS-1:0] head_data
);

  localparam int SLOTS = BANK_QUEUE_DEPTH - 1;    // the head register holds one more
  localparam int POINTER_BITS = $clog2(SLOTS);

  typedef struct packed {
    logic [ROW_BITS-1:0]  row;
    logic [1:0]           port;
    logic                 first;
    logic                 last;
    logic [DATA_BITS-1:0] data;
  } entry_t;

  entry_t                    slots [SLOTS];
  entry_t                    incoming;
  entry_t                    refill;
  entry_t                    oldest;
  logic [POINTER_BITS-1:0]   read_pointer;
  logic [POINTER_BITS-1:0]   write_pointer;
  logic [POINTER_BITS:0]     count;
  logic                      head_free;
  logic                      slots_empty;
  logic                      bypass;
  logic                      store;
  logic                      take;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(SLOTS - 1))
      return '0;
    else
      return pointer + 1'b1;
  endfunction

  assign incoming = '{row: push_row, port: push_port, first: push_first, last: push_last, data: push_data};
  assign head_free = !head_valid || pop;
  assign slots_empty = count == '0;

  // SLOTS is not a power of two, so the read mux is spelled out.
  always_comb begin
    oldest = slots[0];
    for (int i = 1; i < SLOTS; i++)
      if (read_pointer == POINTER_BITS'(i))
        oldest = slots[i];
  end

  assign refill = slots_empty ? incoming : oldest;
  assign bypass = head_free && slots_empty;
  assign store = push_valid && !bypass;
  assign take = head_free && !slots_empty;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (head_free)
        head_valid <= !slots_empty || push_valid;
      if (store)
        write_pointer <= advance(write_pointer);
      if (take)
        read_pointer <= advance(read_pointer);
      count <= count + store - take;
    end
  end

  // STORAGE
  // The slot under the write pointer is always free, so it is written for every beat of
  // this bank to keep the late accept decision off the data enables.
  always_ff @(posedge clk) begin
    if (beat_valid)
      slots[write_pointer] <= incoming;
    if (head_free) begin
      head_row <= refill.row;
      head_port <= refill.port;
      head_first <= refill.first;
      head_last <= refill.last;
      head_data <= refill.data;
    end
  end

  // AWAITING-EGRESS LOOKUP
  // The bit is looked up a cycle ahead for the entry that will be at the head, with this
  // cycle's egress read folded in. A bit set by this cycle's issue needs no folding, since
  // the bank cannot issue in the next cycle. A copy of the rows in a shift register, and an
  // earlier lookup for a beat that bypasses into the head, keep the muxes off this path.
  logic [ROW_BITS-1:0] rows [SLOTS];
  logic                incoming_wait;
  logic                wait_stay;
  logic                wait_refill;

  always_ff @(posedge clk) begin
    logic [POINTER_BITS-1:0] position;
    if (take)
      for (int i = 0; i < SLOTS - 1; i++)
        rows[i] <= rows[i+1];
    position = POINTER_BITS'(count - (POINTER_BITS+1)'(take));
    if (store)
      rows[position] <= push_row;
  end

  always_ff @(posedge clk)
    incoming_wait <= (awaiting[lookup_row] || (pop && head_last && head_row == lookup_row))
                     && !(clear_valid && clear_row == lookup_row);

  assign wait_stay = awaiting[head_row] && !(clear_valid && clear_row == head_row);
  assign wait_refill = slots_empty ? incoming_wait && !(clear_valid && clear_row == push_row)
                                   : awaiting[rows[0]] && !(clear_valid && clear_row == rows[0]);

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_wait <= 1'b0;
    else
      head_wait <= head_free ? wait_refill : wait_stay;
  end

endmodule
