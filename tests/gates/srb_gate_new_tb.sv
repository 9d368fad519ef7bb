// Enables of the clock gates added in release 1.1, held to the work of their registers.
module srb_gate_new_check (
  input  logic   strobe,
  input  logic   scan_en,
  input  int     cycle,
  input  logic   work,                          // expected enable
  input  logic   enable,
  output longint open_cycles,                   // open cycles, for the power estimate
  output longint checked_cycles
);

  parameter string NAME = "";
  parameter int    INDEX = 0;

  string name = NAME;
  int    mismatches = 0;

  // A path inside a generate loop names its index as [p] or [k], which is filled in here.
  initial begin
    open_cycles = 0;
    checked_cycles = 0;
    for (int i = 1; i + 2 < name.len(); i++)
      if (name[i] == "[" && name[i + 2] == "]" && (name[i + 1] == "p" || name[i + 1] == "k"))
        name = {name.substr(0, i - 1), $sformatf("[%0d]", INDEX), name.substr(i + 3, name.len() - 1)};
  end

  always @(posedge strobe)
    if (!scan_en) begin
      checked_cycles++;
      open_cycles += longint'(enable === 1'b1);
      // Only the first few mismatches of a gate are reported, to keep a gate held open from
      // filling the log.
      if (enable !== work) begin
        mismatches++;
        if (mismatches <= 3 && enable === 1'b1)
          $error("clock gate %s open with no work at edge %0d: enable %b, expected %b", name, cycle + 1,
                 enable, work);
        else if (mismatches <= 3)
          $error("clock gate %s closed with work at edge %0d: enable %b, expected %b", name, cycle + 1,
                 enable, work);
      end
    end

endmodule

module srb_gate_new_tb;
  import srb_pkg::*;

  // The locked gate check runs alongside and lends its bench, sampling strobe and reset windows.
  srb_gate_tb locked ();

  logic clk;
  logic strobe;
  logic scan_en;
  int   cycle;
  logic top_reset;
  logic partition_reset;

  assign clk = locked.clk;
  assign strobe = locked.strobe;
  assign scan_en = locked.scan_en;
  assign cycle = locked.cycle;
  assign top_reset = locked.top_reset;
  assign partition_reset = locked.partition_reset;

  // KINDS
  typedef enum int {
    HEAD, SKID, CROSSBAR, IN_BEAT, OUT_BEAT, EGRESS,
    INPUT, COUNT_CHECK, STAGING, COMPLETION, OUTPUT, KINDS
  } kind_t;

  localparam string KIND_NAME [KINDS] = '{
    "ingress head", "ingress skid", "ingress crossbar output", "station input beat",
    "station output beat", "egress register", "partition input", "partition count check",
    "egress staging", "completion queue", "partition output"
  };

  // Sixteen slots a kind, enough for four partitions of four ports.
  longint open_cycles [KINDS][16] = '{default: '{default: 0}};
  longint checked_cycles [KINDS][16] = '{default: '{default: 0}};

  `define SRB_GATE_CHECK(KIND, TAG, SLOT, PATH, WORK) \
    srb_gate_new_check #(.NAME(`"PATH`"), .INDEX(SLOT)) u_check_``KIND``_``TAG ( \
      .strobe  (strobe), \
      .scan_en (scan_en), \
      .cycle   (cycle), \
      .work    (WORK), \
      .enable  (locked.bench.dut.PATH.enable), \
      .open_cycles    (open_cycles[KIND][SLOT]), \
      .checked_cycles (checked_cycles[KIND][SLOT]) \
    );

  // INGRESS PORTS AND CROSSBAR
  // The skid entry and the head take a beat only when the pin offers one. The crossbar output
  // register of a partition loads with a grant.
  logic [3:0] head_work;
  logic [3:0] skid_work;
  logic [3:0] head_free;
  logic [3:0] crossbar_work;

  for (genvar p = 0; p < 4; p++) begin : g_ingress
    assign head_free[p] = !locked.bench.dut.g_ingress[p].u_ingress_port.head_valid || locked.bench.dut.u_ingress_xbar.take[p];
    assign head_work[p] = head_free[p]
                          && (locked.bench.dut.g_ingress[p].u_ingress_port.skid_valid || locked.bench.ingress_valid[p]);
    assign skid_work[p] = !head_free[p] && !locked.bench.dut.g_ingress[p].u_ingress_port.skid_valid
                          && locked.bench.ingress_valid[p];

    `SRB_GATE_CHECK(HEAD, p, p, g_ingress[p].u_ingress_port.u_head_gate, head_work[p])
    `SRB_GATE_CHECK(SKID, p, p, g_ingress[p].u_ingress_port.u_skid_gate, skid_work[p])
  end

  for (genvar k = 0; k < 4; k++) begin : g_crossbar
    assign crossbar_work[k] = locked.bench.dut.u_ingress_xbar.grant[k] != '0;

    `SRB_GATE_CHECK(CROSSBAR, k, k, u_ingress_xbar.g_partition[k].u_out_gate, crossbar_work[k])
  end

  // STATIONS
  // Each beat station loads only with the valid bit that travels beside it.
  for (genvar k = 0; k < 4; k++) begin : g_station
    `SRB_GATE_CHECK(IN_BEAT, k, k, g_station[k].u_in_beat.u_clock_gate, locked.bench.dut.xbar_in_valid[k])
    `SRB_GATE_CHECK(OUT_BEAT, k, k, g_station[k].u_out_beat.u_clock_gate, locked.bench.dut.out_valid[k])
  end

  // EGRESS REGISTERS
  // The egress register loads a beat one edge after a claiming grant and clears one edge after
  // it. Claims are taken from the port pins.
  // Claims here and the loaded flags below are updated at the clock edge itself, not at the
  // strobe, because in test mode rst_n can move between the strobe and the edge.
  logic [3:0] claimed = '0;
  logic [3:0] egress_work;

  for (genvar p = 0; p < 4; p++) begin : g_egress
    assign egress_work[p] = top_reset || claimed[p] || locked.bench.egress_valid[p];

    always @(posedge clk)
      claimed[p] <= !top_reset && locked.bench.egress_request[p] && locked.bench.egress_grant[p];

    `SRB_GATE_CHECK(EGRESS, p, p, g_egress[p].u_egress_port.u_output_gate, egress_work[p])
  end

  // PARTITIONS
  // A read reaches staging register q with read_valid and read_port of a bank. Queue q moves on
  // an egress read of its head (take) or a completion for port q (arrive). The output register
  // follows select_port and a staging register loaded in the previous cycle.
  // The loaded flags are set in reset, so the output register also loads in the first cycle after
  // the window. A one-edge reset in test mode can load a staging register at its last edge.
  `define SRB_PARTITION_CHECK(P) \
    logic [3:0] staging_work_``P; \
    logic [3:0] queue_work_``P; \
    logic [3:0] loaded_``P = '0; \
    logic       output_work_``P; \
    \
    always_comb begin \
      for (int q = 0; q < 4; q++) begin \
        staging_work_``P[q] = 1'b0; \
        queue_work_``P[q] = 1'b0; \
        for (int b = 0; b < BANKS; b++) begin \
          if (locked.bench.dut.u_partition``P.u_egress.read_valid[b] \
              && locked.bench.dut.u_partition``P.u_egress.read_port[b] == 2'(q)) \
            staging_work_``P[q] = 1'b1; \
          if (locked.bench.dut.u_partition``P.egress_read[b] \
              && locked.bench.dut.u_partition``P.u_egress.candidate_port[b] == 2'(q)) \
            queue_work_``P[q] = 1'b1; \
          if (locked.bench.dut.u_partition``P.completion_valid[b] \
              && locked.bench.dut.u_partition``P.completion_port[b] == 2'(q)) \
            queue_work_``P[q] = 1'b1; \
        end \
      end \
    end \
    \
    assign output_work_``P = partition_reset \
                             || locked.bench.dut.u_partition``P.select_port_pin != locked.bench.dut.u_partition``P.out_port \
                             || loaded_``P[locked.bench.dut.u_partition``P.select_port_pin]; \
    \
    always @(posedge clk) \
      loaded_``P <= partition_reset ? '1 : staging_work_``P; \
    \
    `SRB_GATE_CHECK(INPUT, P, P, u_partition``P.u_input_gate, locked.bench.dut.u_partition``P.in_valid) \
    `SRB_GATE_CHECK(COUNT_CHECK, P, P, u_partition``P.u_beat_gate, locked.bench.dut.u_partition``P.input_valid) \
    `SRB_GATE_CHECK(OUTPUT, P, P, u_partition``P.u_egress.u_output_gate, output_work_``P) \
    `SRB_GATE_CHECK(STAGING, ``P``_0, 4 * P + 0, u_partition``P.u_egress.gen_staging[0].u_staging_gate, staging_work_``P[0]) \
    `SRB_GATE_CHECK(STAGING, ``P``_1, 4 * P + 1, u_partition``P.u_egress.gen_staging[1].u_staging_gate, staging_work_``P[1]) \
    `SRB_GATE_CHECK(STAGING, ``P``_2, 4 * P + 2, u_partition``P.u_egress.gen_staging[2].u_staging_gate, staging_work_``P[2]) \
    `SRB_GATE_CHECK(STAGING, ``P``_3, 4 * P + 3, u_partition``P.u_egress.gen_staging[3].u_staging_gate, staging_work_``P[3]) \
    `SRB_GATE_CHECK(COMPLETION, ``P``_0, 4 * P + 0, u_partition``P.u_egress.gen_queue[0].u_queue_gate, queue_work_``P[0]) \
    `SRB_GATE_CHECK(COMPLETION, ``P``_1, 4 * P + 1, u_partition``P.u_egress.gen_queue[1].u_queue_gate, queue_work_``P[1]) \
    `SRB_GATE_CHECK(COMPLETION, ``P``_2, 4 * P + 2, u_partition``P.u_egress.gen_queue[2].u_queue_gate, queue_work_``P[2]) \
    `SRB_GATE_CHECK(COMPLETION, ``P``_3, 4 * P + 3, u_partition``P.u_egress.gen_queue[3].u_queue_gate, queue_work_``P[3])

  `SRB_PARTITION_CHECK(0)
  `SRB_PARTITION_CHECK(1)
  `SRB_PARTITION_CHECK(2)
  `SRB_PARTITION_CHECK(3)

  `undef SRB_PARTITION_CHECK
  `undef SRB_GATE_CHECK

  // SUMMARY
  // One line a kind with the share of open gate cycles. A kind with no checked cycle fails.
  final
    for (int kind = 0; kind < KINDS; kind++) begin
      longint kind_open;
      longint kind_checked;
      kind_open = 0;
      kind_checked = 0;
      for (int slot = 0; slot < 16; slot++) begin
        kind_open += open_cycles[kind][slot];
        kind_checked += checked_cycles[kind][slot];
      end
      if (kind_checked == 0)
        $error("clock gates %s: no cycle checked", KIND_NAME[kind]);
      else
        $display("GATES %s open %0d of %0d gate cycles (%0.2f%%)", KIND_NAME[kind], kind_open,
                 kind_checked, 100.0 * kind_open / kind_checked);
    end

endmodule
