// Montgomery-SRB top level: ingress and egress spine, APB crossing and four partitions.
module srb_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         ingress0_valid,
  output logic         ingress0_ready,
  input  logic [23:0]  ingress0_header,
  input  logic [255:0] ingress0_data,
  input  logic         ingress1_valid,
  output logic         ingress1_ready,
  input  logic [23:0]  ingress1_header,
  input  logic [255:0] ingress1_data,
  input  logic         ingress2_valid,
  output logic         ingress2_ready,
  input  logic [23:0]  ingress2_header,
  input  logic [255:0] ingress2_data,
  input  logic         ingress3_valid,
  output logic         ingress3_ready,
  input  logic [23:0]  ingress3_header,
  input  logic [255:0] ingress3_data,
  output logic         egress0_request,
  input  logic         egress0_grant,
  output logic         egress0_valid,
  output logic [10:0]  egress0_cell,
  output logic [255:0] egress0_data,
  output logic         egress1_request,
  input  logic         egress1_grant,
  output logic         egress1_valid,
  output logic [10:0]  egress1_cell,
  output logic [255:0] egress1_data,
  output logic         egress2_request,
  input  logic         egress2_grant,
  output logic         egress2_valid,
  output logic [10:0]  egress2_cell,
  output logic [255:0] egress2_data,
  output logic         egress3_request,
  input  logic         egress3_grant,
  output logic         egress3_valid,
  output logic [10:0]  egress3_cell,
  output logic [255:0] egress3_data,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  logic core_rst_n;
  logic apb_rst_n;

  // ingress ports
  logic [3:0]        ingress_valid;
  logic [3:0]        ingress_ready;
  logic [3:0][23:0]  ingress_header;
  logic [3:0][255:0] ingress_data;
  logic [3:0]        head_valid;
  logic [3:0][23:0]  head_header;
  logic [3:0][255:0] head_data;
  logic [3:0]        take;
  logic              initialized;
  logic [3:0]        event_range;

  // crossbar side of the stations, per partition
  logic [3:0]        xbar_in_valid;
  logic [3:0][18:0]  xbar_in_header;
  logic [3:0][255:0] xbar_in_data;
  logic [3:0][1:0]   spine_credit_return;
  logic [3:0][3:0]   spine_done_valid;
  logic [3:0]        xbar_select_valid;
  logic [3:0][1:0]   xbar_select_port;
  logic [3:0]        spine_out_valid;
  logic [3:0][1:0]   spine_out_port;
  logic [3:0][8:0]   spine_out_cell;
  logic [3:0][255:0] spine_out_data;
  logic [3:0]        spine_event_complete;
  logic [3:0][1:0]   spine_event_error;

  // partition side of the stations
  logic [3:0]        in_valid;
  logic [3:0][18:0]  in_header;
  logic [3:0][255:0] in_data;
  logic [3:0][1:0]   credit_return;
  logic [3:0][3:0]   done_valid;
  logic [3:0]        select_valid;
  logic [3:0][1:0]   select_port;
  logic [3:0]        out_valid;
  logic [3:0][1:0]   out_port;
  logic [3:0][8:0]   out_cell;
  logic [3:0][255:0] out_data;
  logic [3:0]        event_complete;
  logic [3:0][1:0]   event_error;
  logic [3:0][7:0]   partition_scan_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][7:0]   partition_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // egress ports
  logic [3:0]        fifo_write;
  logic [3:0]        fifo_read;
  logic [3:0]        egress_request;
  logic [3:0]        egress_grant;
  logic [3:0]        egress_valid;
  logic [3:0][10:0]  egress_cell;
  logic [3:0][255:0] egress_data;

  // APB crossing
  logic        apb_request;
  logic        apb_acknowledge;
  logic        apb_stop;
  logic        apb_clear;
  logic        apb_running;
  logic        core_request;
  logic        core_acknowledge;
  logic        core_stop;
  logic        core_clear;
  logic        core_resetting;
  logic        command_push;
  logic [42:0] command_in;
  logic        command_push_ready;
  logic [171:0] command_storage;
  logic [2:0]  command_write_pointer;
  logic [2:0]  command_read_pointer;
  logic        command_valid;
  logic [42:0] command;
  logic        command_ready;
  logic        response_push;
  logic [32:0] response_in;
  logic        response_push_ready;
  logic [131:0] response_storage;
  logic [2:0]  response_write_pointer;
  logic [2:0]  response_read_pointer;
  logic        response_valid;
  logic [32:0] response;
  logic        response_ready;

  // RESETS
  srb_reset_sync u_reset_core (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .synced_n  (core_rst_n)
  );

  srb_reset_sync u_reset_apb (
    .clk       (pclk),
    .reset_n   (presetn),
    .test_mode (test_mode),
    .synced_n  (apb_rst_n)
  );

  // PORT PINS
  assign ingress_valid[0] = ingress0_valid;
  assign ingress_header[0] = ingress0_header;
  assign ingress_data[0] = ingress0_data;
  assign ingress0_ready = ingress_ready[0];
  assign ingress_valid[1] = ingress1_valid;
  assign ingress_header[1] = ingress1_header;
  assign ingress_data[1] = ingress1_data;
  assign ingress1_ready = ingress_ready[1];
  assign ingress_valid[2] = ingress2_valid;
  assign ingress_header[2] = ingress2_header;
  assign ingress_data[2] = ingress2_data;
  assign ingress2_ready = ingress_ready[2];
  assign ingress_valid[3] = ingress3_valid;
  assign ingress_header[3] = ingress3_header;
  assign ingress_data[3] = ingress3_data;
  assign ingress3_ready = ingress_ready[3];
  assign egress0_request = egress_request[0];
  assign egress_grant[0] = egress0_grant;
  assign egress0_valid = egress_valid[0];
  assign egress0_cell = egress_cell[0];
  assign egress0_data = egress_data[0];
  assign egress1_request = egress_request[1];
  assign egress_grant[1] = egress1_grant;
  assign egress1_valid = egress_valid[1];
  assign egress1_cell = egress_cell[1];
  assign egress1_data = egress_data[1];
  assign egress2_request = egress_request[2];
  assign egress_grant[2] = egress2_grant;
  assign egress2_valid = egress_valid[2];
  assign egress2_cell = egress_cell[2];
  assign egress2_data = egress_data[2];
  assign egress3_request = egress_request[3];
  assign egress_grant[3] = egress3_grant;
  assign egress3_valid = egress_valid[3];
  assign egress3_cell = egress_cell[3];
  assign egress3_data = egress_data[3];

  // INGRESS
  for (genvar port = 0; port < 4; port++) begin : g_ingress
    srb_ingress_port u_ingress_port (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .initialized (initialized),
      .valid       (ingress_valid[port]),
      .ready       (ingress_ready[port]),
      .header      (ingress_header[port]),
      .data        (ingress_data[port]),
      .head_valid  (head_valid[port]),
      .head_header (head_header[port]),
      .head_data   (head_data[port]),
      .take        (take[port])
    );
  end

  srb_ingress_xbar u_ingress_xbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_header   (head_header),
    .head_data     (head_data),
    .take          (take),
    .out_valid     (xbar_in_valid),
    .out_header    (xbar_in_header),
    .out_data      (xbar_in_data),
    .credit_return (spine_credit_return),
    .initialized   (initialized),
    .event_range   (event_range)
  );

  // STATIONS
  // One station on every path of every partition, so all four see the same latency. The beat
  // stations load only with their valid and hold a stale beat in between.
  for (genvar partition = 0; partition < 4; partition++) begin : g_station
    srb_station #(.WIDTH(1)) u_in_valid (
      .clk   (clk),
      .rst_n (core_rst_n),
      .d     (xbar_in_valid[partition]),
      .q     (in_valid[partition])
    );

    srb_gated_station #(.WIDTH(19 + 256)) u_in_beat (
      .clk     (clk),
      .enable  (xbar_in_valid[partition]),
      .scan_en (scan_en),
      .d       ({xbar_in_header[partition], xbar_in_data[partition]}),
      .q       ({in_header[partition], in_data[partition]})
    );

    srb_station #(.WIDTH(2)) u_credit (
      .clk   (clk),
      .rst_n (core_rst_n),
      .d     (credit_return[partition]),
      .q     (spine_credit_return[partition])
    );

    srb_station #(.WIDTH(4)) u_done (
      .clk   (clk),
      .rst_n (core_rst_n),
      .d     (done_valid[partition]),
      .q     (spine_done_valid[partition])
    );

    srb_station #(.WIDTH(1)) u_select_valid (
      .clk   (clk),
      .rst_n (core_rst_n),
      .d     (xbar_select_valid[partition]),
      .q     (select_valid[partition])
    );

    srb_station #(.WIDTH(2), .RESET(1'b0)) u_select_port (
      .clk   (clk),
      .rst_n (core_rst_n),
      .d     (xbar_select_port[partition]),
      .q     (select_port[partition])
    );

    srb_station #(.WIDTH(1)) u_out_valid (
      .clk   (clk),
      .rst_n (core_rst_n),
      .d     (out_valid[partition]),
      .q     (spine_out_valid[partition])
    );

    srb_gated_station #(.WIDTH(2 + 9 + 256)) u_out_beat (
      .clk     (clk),
      .enable  (out_valid[partition]),
      .scan_en (scan_en),
      .d       ({out_port[partition], out_cell[partition], out_data[partition]}),
      .q       ({spine_out_port[partition], spine_out_cell[partition], spine_out_data[partition]})
    );

    srb_station #(.WIDTH(3)) u_event (
      .clk   (clk),
      .rst_n (core_rst_n),
      .d     ({event_complete[partition], event_error[partition]}),
      .q     ({spine_event_complete[partition], spine_event_error[partition]})
    );
  end

  // PARTITIONS
  // Clock-domain scan chains run through partitions 0 to 3 in turn.
  assign partition_scan_in[0] = scan_in[7:0];
  assign partition_scan_in[1] = partition_scan_out[0];
  assign partition_scan_in[2] = partition_scan_out[1];
  assign partition_scan_in[3] = partition_scan_out[2];

  srb_partition u_partition0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (partition_scan_in[0]),
    .scan_out       (partition_scan_out[0]),
    .in_valid       (in_valid[0]),
    .in_header      (in_header[0]),
    .in_data        (in_data[0]),
    .credit_return  (credit_return[0]),
    .done_valid     (done_valid[0]),
    .select_valid   (select_valid[0]),
    .select_port    (select_port[0]),
    .out_valid      (out_valid[0]),
    .out_port       (out_port[0]),
    .out_cell       (out_cell[0]),
    .out_data       (out_data[0]),
    .event_complete (event_complete[0]),
    .event_error    (event_error[0])
  );

  srb_partition u_partition1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (partition_scan_in[1]),
    .scan_out       (partition_scan_out[1]),
    .in_valid       (in_valid[1]),
    .in_header      (in_header[1]),
    .in_data        (in_data[1]),
    .credit_return  (credit_return[1]),
    .done_valid     (done_valid[1]),
    .select_valid   (select_valid[1]),
    .select_port    (select_port[1]),
    .out_valid      (out_valid[1]),
    .out_port       (out_port[1]),
    .out_cell       (out_cell[1]),
    .out_data       (out_data[1]),
    .event_complete (event_complete[1]),
    .event_error    (event_error[1])
  );

  srb_partition u_partition2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (partition_scan_in[2]),
    .scan_out       (partition_scan_out[2]),
    .in_valid       (in_valid[2]),
    .in_header      (in_header[2]),
    .in_data        (in_data[2]),
    .credit_return  (credit_return[2]),
    .done_valid     (done_valid[2]),
    .select_valid   (select_valid[2]),
    .select_port    (select_port[2]),
    .out_valid      (out_valid[2]),
    .out_port       (out_port[2]),
    .out_cell       (out_cell[2]),
    .out_data       (out_data[2]),
    .event_complete (event_complete[2]),
    .event_error    (event_error[2])
  );

  srb_partition u_partition3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (partition_scan_in[3]),
    .scan_out       (partition_scan_out[3]),
    .in_valid       (in_valid[3]),
    .in_header      (in_header[3]),
    .in_data        (in_data[3]),
    .credit_return  (credit_return[3]),
    .done_valid     (done_valid[3]),
    .select_valid   (select_valid[3]),
    .select_port    (select_port[3]),
    .out_valid      (out_valid[3]),
    .out_port       (out_port[3]),
    .out_cell       (out_cell[3]),
    .out_data       (out_data[3]),
    .event_complete (event_complete[3]),
    .event_error    (event_error[3])
  );

  // The chains are stitched in the netlist.
  assign scan_out = '0;

  // EGRESS
  srb_egress_xbar u_egress_xbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .done_valid   (spine_done_valid),
    .fifo_write   (fifo_write),
    .fifo_read    (fifo_read),
    .select_valid (xbar_select_valid),
    .select_port  (xbar_select_port)
  );

  for (genvar port = 0; port < 4; port++) begin : g_egress
    srb_egress_port #(.PORT(port)) u_egress_port (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .out_valid  (spine_out_valid),
      .out_port   (spine_out_port),
      .out_cell   (spine_out_cell),
      .out_data   (spine_out_data),
      .fifo_write (fifo_write[port]),
      .fifo_read  (fifo_read[port]),
      .request    (egress_request[port]),
      .grant      (egress_grant[port]),
      .egress_valid (egress_valid[port]),
      .egress_cell  (egress_cell[port]),
      .egress_data  (egress_data[port])
    );
  end

  // APB CROSSING
  srb_apb_bridge u_apb_bridge (
    .pclk             (pclk),
    .rst_n            (apb_rst_n),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .peer_request     (core_request),
    .peer_acknowledge (core_acknowledge),
    .peer_resetting   (core_resetting),
    .request          (apb_request),
    .acknowledge      (apb_acknowledge),
    .crossing_stop    (apb_stop),
    .crossing_clear   (apb_clear),
    .running          (apb_running),
    .command_valid    (command_push),
    .command          (command_in),
    .command_ready    (command_push_ready),
    .response_valid   (response_valid),
    .response         (response),
    .response_ready   (response_ready)
  );

  srb_async_fifo_wr #(.WIDTH(43), .ADDRESS_BITS(2)) u_command_wr (
    .clk           (pclk),
    .stop          (apb_stop),
    .clear         (apb_clear),
    .write_valid   (command_push),
    .write_data    (command_in),
    .write_ready   (command_push_ready),
    .storage       (command_storage),
    .write_pointer (command_write_pointer),
    .read_pointer  (command_read_pointer)
  );

  srb_async_fifo_rd #(.WIDTH(43), .ADDRESS_BITS(2)) u_command_rd (
    .clk           (clk),
    .stop          (core_stop),
    .clear         (core_clear),
    .read_valid    (command_valid),
    .read_data     (command),
    .read_ready    (command_ready),
    .storage       (command_storage),
    .write_pointer (command_write_pointer),
    .read_pointer  (command_read_pointer)
  );

  srb_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .peer_request     (apb_request),
    .peer_acknowledge (apb_acknowledge),
    .peer_running     (apb_running),
    .request          (core_request),
    .acknowledge      (core_acknowledge),
    .crossing_stop    (core_stop),
    .crossing_clear   (core_clear),
    .resetting        (core_resetting),
    .command_valid    (command_valid),
    .command          (command),
    .command_ready    (command_ready),
    .response_valid   (response_push),
    .response         (response_in),
    .response_ready   (response_push_ready),
    .initialized      (initialized),
    .event_complete   (spine_event_complete),
    .event_count_zero ({spine_event_error[3][0], spine_event_error[2][0],
                        spine_event_error[1][0], spine_event_error[0][0]}),
    .event_mismatch   ({spine_event_error[3][1], spine_event_error[2][1],
                        spine_event_error[1][1], spine_event_error[0][1]}),
    .event_range      (event_range)
  );

  srb_async_fifo_wr #(.WIDTH(33), .ADDRESS_BITS(2)) u_response_wr (
    .clk           (clk),
    .stop          (core_stop),
    .clear         (core_clear),
    .write_valid   (response_push),
    .write_data    (response_in),
    .write_ready   (response_push_ready),
    .storage       (response_storage),
    .write_pointer (response_write_pointer),
    .read_pointer  (response_read_pointer)
  );

  srb_async_fifo_rd #(.WIDTH(33), .ADDRESS_BITS(2)) u_response_rd (
    .clk           (pclk),
    .stop          (apb_stop),
    .clear         (apb_clear),
    .read_valid    (response_valid),
    .read_data     (response),
    .read_ready    (response_ready),
    .storage       (response_storage),
    .write_pointer (response_write_pointer),
    .read_pointer  (response_read_pointer)
  );

endmodule
