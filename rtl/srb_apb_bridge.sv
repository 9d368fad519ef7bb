// APB slave that turns each transfer into a command for the core clock domain.
module srb_apb_bridge (
  input  logic        pclk,
  input  logic        rst_n,               // APB reset, synchronized
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,           // byte address, bits [1:0] ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        peer_request,        // core side, clk domain
  input  logic        peer_acknowledge,    // core side, clk domain
  input  logic        peer_resetting,      // core side, clk domain
  output logic        request,
  output logic        acknowledge,
  output logic        crossing_stop,
  output logic        crossing_clear,
  output logic        running,
  output logic        command_valid,
  output logic [42:0] command,             // {write, word address, write data}
  input  logic        command_ready,
  input  logic        response_valid,
  input  logic [32:0] response,            // {error, read data}
  output logic        response_ready
);

  logic peer_request_seen;
  logic peer_acknowledge_seen;
  logic peer_resetting_seen;
  logic pending;
  logic core_down;
  logic [1:0] settled;            // edges since this half's reset, counted to two
  logic core_reset_seen;          // core in reset during this access
  logic refused;
  logic waiting;
  logic access;
  logic ready_q;
  logic error_q;
  logic [31:0] read_data_q;

  // CROSSING RESET HANDSHAKE
  srb_sync #(.WIDTH(3)) u_sync_peer (
    .clk (pclk),
    .d   ({peer_request, peer_acknowledge, peer_resetting}),
    .q   ({peer_request_seen, peer_acknowledge_seen, peer_resetting_seen})
  );

  // A new request is raised only once the acknowledge of the last round has gone, so an
  // acknowledge seen while requesting is always fresh.
  always_ff @(posedge pclk) begin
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

  always_ff @(posedge pclk) begin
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

  // The core holds its resetting flag up until this half has answered the core's request, but
  // drops it at once while this half is not running. A core request left over from a core
  // reset that ended while presetn was low therefore does not count as a core in reset. The
  // flag is read only from the fourth edge after this half's reset, because until then the
  // synchronizer can still hold samples from before the core dropped it.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      running <= 1'b0;
      settled <= '0;
      core_down <= 1'b0;
    end else begin
      running <= 1'b1;
      settled <= {settled[0], running};
      core_down <= (settled[1] && peer_resetting_seen) || (core_down && crossing_stop);
    end
  end

  // An access that starts while the core is in reset must end with an error, also when it starts
  // in the edges in which this half is still in its own reset. This flag therefore follows the
  // core's flag through every edge of the access and has no reset of its own. psel low or the
  // end of the access clears it.
  always_ff @(posedge pclk) begin
    if (!apb_psel || ready_q)
      core_reset_seen <= 1'b0;
    else if (peer_resetting_seen)
      core_reset_seen <= 1'b1;
  end

  // TRANSFER
  assign access = apb_psel && apb_penable && !ready_q;
  assign refused = core_down || core_reset_seen;
  assign command_valid = access && !waiting && !refused;
  assign command = {apb_pwrite, apb_paddr[11:2], apb_pwdata};
  assign response_ready = access && waiting && !refused;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      read_data_q <= '0;
    end else begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
      read_data_q <= '0;
      if (access && refused) begin
        waiting <= 1'b0;
        ready_q <= 1'b1;
        error_q <= 1'b1;
      end else if (command_valid && command_ready) begin
        waiting <= 1'b1;
      end else if (response_ready && response_valid) begin
        waiting <= 1'b0;
        ready_q <= 1'b1;
        error_q <= response[32];
        read_data_q <= response[31:0];
      end
    end
  end

  // Outputs fall with the asynchronous reset assertion, not at the next pclk edge.
  assign apb_pready = ready_q && rst_n;
  assign apb_pslverr = error_q && rst_n;
  assign apb_prdata = read_data_q & {32{rst_n}};

endmodule
