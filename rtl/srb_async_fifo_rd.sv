// Read half of an asynchronous FIFO, in the reader's clock domain.
module srb_async_fifo_rd #(
  parameter int WIDTH = 8,
  parameter int ADDRESS_BITS = 2
) (
  input  logic                                 clk,
  input  logic                                 stop,          // no reads while the crossing is in reset
  input  logic                                 clear,         // pointer reset
  output logic                                 read_valid,
  output logic [WIDTH-1:0]                     read_data,
  input  logic                                 read_ready,
  input  logic [(WIDTH << ADDRESS_BITS)-1:0]   storage,       // writer's domain
  input  logic [ADDRESS_BITS:0]                write_pointer, // Gray, writer's domain
  output logic [ADDRESS_BITS:0]                read_pointer   // Gray
);

  logic [ADDRESS_BITS:0] binary;
  logic [ADDRESS_BITS:0] binary_next;
  logic [ADDRESS_BITS:0] write_pointer_synced;
  logic                  read;

  srb_sync #(.WIDTH(ADDRESS_BITS + 1)) u_sync_write_pointer (
    .clk (clk),
    .d   (write_pointer),
    .q   (write_pointer_synced)
  );

  // EMPTY FLAG AND HEAD
  assign read_valid = !stop && read_pointer != write_pointer_synced;
  assign read_data = storage[binary[ADDRESS_BITS-1:0]*WIDTH +: WIDTH];
  assign read = read_valid && read_ready;
  assign binary_next = binary + 1'b1;

  // POINTERS
  always_ff @(posedge clk) begin
    if (clear) begin
      binary <= '0;
      read_pointer <= '0;
    end else if (read) begin
      binary <= binary_next;
      read_pointer <= binary_next ^ (binary_next >> 1);
    end
  end

endmodule
