// Register file in the core clock domain, reached through the APB command and response FIFOs.
module srb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        peer_request,        // APB side, pclk domain
  input  logic        peer_acknowledge,    // APB side, pclk domain
  input  logic        peer_running,        // APB side, pclk domain
  output logic        request,
  output logic        acknowledge,
  output logic        crossing_stop,
  output logic        crossing_clear,
  output logic        resetting,
  input  logic        command_valid,
  input  logic [42:0] command,             // {write, word address, write data}
  output logic        command_ready,
  output logic        response_valid,
  output logic [32:0] response,            // {error, read data}
  input  logic        response_ready,
  input  logic        initialized,
  input  logic [3:0]  event_complete,
  input  logic [3:0]  event_count_zero,
  input  logic [3:0]  event_mismatch,
  input  logic [3:0]  event_range
);

  import srb_pkg::*;

  localparam int COUNTERS = 4;

  logic peer_request_seen;
  logic peer_acknowledge_seen;
  logic peer_running_seen;
  logic [3:0] resetting_edges;    // edges since the reset, counted to fifteen
  logic pending;
  logic held;                     // command taken, response not yet written
  logic held_write;
  logic [9:0] held_address;
  logic [31:0] held_data;
  logic execute;
  logic [7:0] revision;
  logic [31:0] scratch;
  logic status_hit;
  logic status_dropped;
  logic dropped;                  // a drop is counted at this edge
  logic [31:0] counter [COUNTERS];
  logic [3:0] counter_events [COUNTERS];
  logic [COUNTERS-1:0] counter_hit;
  logic [COUNTERS-1:0] counter_active;
  logic [31:0] read_data;
  logic error;

  // CROSSING RESET HANDSHAKE
  srb_sync #(.WIDTH(3)) u_sync_peer (
    .clk (clk),
    .d   ({peer_request, peer_acknowledge, peer_running}),
    .q   ({peer_request_seen, peer_acknowledge_seen, peer_running_seen})
  );

  // A new request is raised only once the acknowledge of the last round has gone, so an
  // acknowledge seen while requesting is always fresh.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b1;
      request <= request || !peer_acknowledge_seen;
    end else if (pending && !request) begin
      request <= !peer_acknowledge_seen;
    end else if (request && peer_acknowledge_seen && crossing_clear) begin
      pending <= 1'b0;
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      crossing_clear <= 1'b0;
      crossing_stop <= 1'b1;
    end else begin
      acknowledge <= peer_request_seen;
      crossing_clear <= peer_request_seen || (request && peer_acknowledge_seen);
      crossing_stop <= pending || request || acknowledge || crossing_clear ||
                       peer_request_seen || peer_acknowledge_seen;
    end
  end

  // The APB half ends its accesses with an error while it sees this flag. Held after the reset
  // until the APB half has answered this round's request, so that a short reset is seen there,
  // but dropped once the APB half is not running. It stays up for at least sixteen edges, longer
  // than a pclk period, so that the APB half samples even the shortest reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resetting <= 1'b1;
      resetting_edges <= '0;
    end else if (resetting_edges != '1) begin
      resetting_edges <= resetting_edges + 4'd1;
    end else if (!pending || (request && peer_acknowledge_seen) || !peer_running_seen) begin
      resetting <= 1'b0;
    end
  end

  // COMMAND
  assign command_ready = !held;

  always_ff @(posedge clk) begin
    if (!rst_n || crossing_stop)
      held <= 1'b0;
    else if (command_valid && command_ready)
      held <= 1'b1;
    else if (execute)
      held <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (command_valid && command_ready) begin
      held_write <= command[42];
      held_address <= command[41:32];
      held_data <= command[31:0];
    end
  end

  // A command caught by a crossing reset is dropped before it reaches a register.
  assign execute = held && response_ready && !crossing_stop;

  // REVISION
  srb_revision u_revision (
    .revision (revision)
  );

  // DECODE AND READ
  assign counter_events[0] = event_count_zero;
  assign counter_events[1] = event_mismatch;
  assign counter_events[2] = event_range;
  assign counter_events[3] = event_complete;

  always_comb begin
    read_data = '0;
    error = 1'b0;
    counter_hit = '0;
    status_hit = 1'b0;
    case (held_address)
      REG_ID[11:2]: begin
        read_data = {ID_NAME, revision};
        error = held_write;
      end
      REG_CONFIG[11:2]: begin
        read_data = 32'(BANKS);
        read_data[8] = initialized;
        error = held_write;
      end
      REG_SCRATCH[11:2]:        read_data = scratch;
      REG_STATUS[11:2]: begin
        read_data[0] = status_dropped;
        status_hit = 1'b1;
      end
      REG_ERR_COUNT_ZERO[11:2]: counter_hit[0] = 1'b1;
      REG_ERR_MISMATCH[11:2]:   counter_hit[1] = 1'b1;
      REG_ERR_RANGE[11:2]:      counter_hit[2] = 1'b1;
      REG_CELLS_DONE[11:2]:     counter_hit[3] = 1'b1;
      default:                  error = 1'b1;
    endcase
    for (int index = 0; index < COUNTERS; index++) begin
      if (counter_hit[index])
        read_data = counter[index];
    end
    if (error || held_write)
      read_data = '0;
  end

  // RESPONSE
  assign response_valid = held && !crossing_stop;
  assign response = {error, read_data};

  // SCRATCH
  always_ff @(posedge clk) begin
    if (!rst_n)
      scratch <= '0;
    else if (execute && held_write && held_address == REG_SCRATCH[11:2])
      scratch <= held_data;
  end

  // STATUS
  // DROPPED is set at the edge at which an error counter counts a drop. A write of one clears
  // it at that edge only if no drop is counted there, so no drop goes unseen.
  assign dropped = |counter_active[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      status_dropped <= 1'b0;
    else if (dropped)
      status_dropped <= 1'b1;
    else if (execute && held_write && status_hit && held_data[0])
      status_dropped <= 1'b0;
  end

  // EVENT COUNTERS
  // Events are summed a cycle ahead of the add. A write clears to the events that arrive
  // in its own cycle, so none is lost.
  // The low byte takes the events and the upper bits step by one from a copy incremented a
  // cycle earlier, which keeps the carry chain short. The low byte overflows at most once
  // in 64 cycles, so the copy is always current when it is used.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [2:0]  events;
    logic [8:0]  low_sum;
    logic [23:0] high_incremented;
    logic        high_full;

    always_ff @(posedge clk) begin
      if (!rst_n)
        events <= '0;
      else
        events <= 3'(counter_events[index][0]) + 3'(counter_events[index][1]) +
                  3'(counter_events[index][2]) + 3'(counter_events[index][3]);
    end

    assign counter_active[index] = |events;
    assign low_sum = {1'b0, counter[index][7:0]} + 9'(events);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (execute && held_write && counter_hit[index]) begin
        counter[index] <= 32'(events);
      end else if (low_sum[8] && high_full) begin
        counter[index] <= '1;
      end else begin
        counter[index][7:0] <= low_sum[7:0];
        if (low_sum[8])
          counter[index][31:8] <= high_incremented;
      end
    end

    always_ff @(posedge clk) begin
      high_incremented <= counter[index][31:8] + 1'b1;
      high_full <= &counter[index][31:8];
    end
  end

endmodule
