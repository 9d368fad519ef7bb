// Write half of an asynchronous FIFO, in the writer's clock domain.
module srb_async_fifo_wr #(
  parameter int WIDTH = 8,
  parameter int ADDRESS_BITS = 2
) (
  input  logic                                 clk,
  input  logic                                 stop,          // no writes while the crossing is in reset
  input  logic                                 clear,         // pointer reset
  input  logic                                 write_valid,
  input  logic [WIDTH-1:0]                     write_data,
  output logic                                 write_ready,
  output logic [(WIDTH << ADDRESS_BITS)-1:0]   storage,
  output logic [ADDRESS_BITS:0]                write_pointer, // Gray
  input  logic [ADDRESS_BITS:0]                read_pointer   // Gray, reader's domain
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [ADDRESS_BITS:0] binary;
  logic [ADDRESS_BITS:0] binary_next;
  logic [ADDRESS_BITS:0] read_pointer_synced;
  logic                  full;
  logic                  write;

  srb_sync #(.WIDTH(ADDRESS_BITS + 1)) u_sync_read_pointer (
    .clk (clk),
    .d   (read_pointer),
    .q   (read_pointer_synced)
  );

  // FULL FLAG
  assign full = write_pointer == {~read_pointer_synced[ADDRESS_BITS:ADDRESS_BITS-1],
                                  read_pointer_synced[ADDRESS_BITS-2:0]};
  assign write_ready = !stop && !full;
  assign write = write_valid && write_ready;
  assign binary_next = binary + 1'b1;

  // POINTERS
  always_ff @(posedge clk) begin
    if (clear) begin
      binary <= '0;
      write_pointer <= '0;
    end else if (write) begin
      binary <= binary_next;
      write_pointer <= binary_next ^ (binary_next >> 1);
    end
  end

  // STORAGE
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write && binary[ADDRESS_BITS-1:0] == entry)
        storage[entry*WIDTH +: WIDTH] <= write_data;
    end
  end

endmodule
