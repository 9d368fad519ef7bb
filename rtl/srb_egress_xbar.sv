// Egress selection from the partitions' staging registers into the output FIFOs.
module srb_egress_xbar (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0][3:0] done_valid,      // [partition][port], after the station
  input  logic [3:0]      fifo_write,      // [port], a beat enters the output FIFO
  input  logic [3:0]      fifo_read,       // [port], a beat leaves it
  output logic [3:0]      select_valid,    // [partition]
  output logic [3:0][1:0] select_port
);

  import srb_pkg::*;

  // A select reaches the FIFO five edges after its own register (station, partition pin,
  // staging, station, FIFO write), and the partition's updated done_valid is seen four
  // edges after it. Both windows are counted here.
  localparam int FLIGHT = 5;
  localparam int BLOCK = 4;

  logic [3:0][FLIGHT-1:0]     flight;         // [port]
  logic [3:0][3:0][BLOCK-1:0] recent;         // [partition][port]
  logic [3:0][3:0]            occupied;       // [port], FIFO entries and beats in flight
  logic [3:0]                 room;           // [port]
  logic [3:0][3:0]            candidate;      // [port][partition]
  logic [3:0][3:0]            pick;           // [port][partition], one-hot
  logic [3:0][3:0]            asking;         // [partition][port]
  logic [3:0][3:0]            winner;         // [partition][port], one-hot
  logic [3:0][3:0]            last_partition; // [port], one-hot
  logic [3:0][3:0]            last_port;      // [partition], one-hot
  logic [3:0]                 win;            // [port]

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

  // ROOM IN EACH OUTPUT FIFO
  // A select whose beat does not arrive gives its entry back, so a lost beat cannot
  // shrink the FIFO for good.
  for (genvar port = 0; port < 4; port++) begin : g_room
    logic lost;

    assign lost = flight[port][FLIGHT-1] && !fifo_write[port];
    assign room[port] = occupied[port] < 4'(OUTPUT_FIFO_DEPTH);

    always_ff @(posedge clk) begin
      if (!rst_n)
        occupied[port] <= '0;
      else
        occupied[port] <= occupied[port] + 4'(win[port]) - 4'(fifo_read[port]) - 4'(lost);
    end
  end

  // PORT ARBITERS
  for (genvar port = 0; port < 4; port++) begin : g_port
    for (genvar partition = 0; partition < 4; partition++) begin : g_candidate
      assign candidate[port][partition] = done_valid[partition][port] && recent[partition][port] == '0;
    end

    assign pick[port] = round_robin(candidate[port], last_partition[port]) & {4{room[port]}};
  end

  // PARTITION ARBITERS
  // Two ports that pick the same partition are resolved here, and the loser tries again.
  for (genvar partition = 0; partition < 4; partition++) begin : g_partition
    for (genvar port = 0; port < 4; port++) begin : g_asking
      assign asking[partition][port] = pick[port][partition];
    end

    assign winner[partition] = round_robin(asking[partition], last_port[partition]);
  end

  for (genvar port = 0; port < 4; port++) begin : g_win
    assign win[port] = winner[0][port] || winner[1][port] || winner[2][port] || winner[3][port];
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= '0;
      last_partition <= {4{4'b1000}};
      last_port <= {4{4'b1000}};
      flight <= '0;
      recent <= '0;
    end else begin
      for (int partition = 0; partition < 4; partition++) begin
        select_valid[partition] <= winner[partition] != '0;
        if (winner[partition] != '0)
          last_port[partition] <= winner[partition];
        for (int port = 0; port < 4; port++)
          recent[partition][port] <= {recent[partition][port][BLOCK-2:0], winner[partition][port]};
      end
      for (int port = 0; port < 4; port++) begin
        if (win[port])
          last_partition[port] <= pick[port];
        flight[port] <= {flight[port][FLIGHT-2:0], win[port]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int partition = 0; partition < 4; partition++)
      select_port[partition] <= {winner[partition][3] || winner[partition][2],
                                 winner[partition][3] || winner[partition][1]};
  end

endmodule
