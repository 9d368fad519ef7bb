package srb_gate_pkg;
  function automatic string fault(logic enable);
    if (enable)
      return "open with no work";
    return "closed with work";
  endfunction
endpackage

// Both gates of one bank against the bank's own account of its work.
module srb_gate_bank_check (
  input  logic       strobe,
  input  logic       scan_en,
  input  int         cycle,
  input  logic       reset,                       // the partition's window of the core reset
  input  logic       input_here,                  // input register holds a contribution for the bank
  input  logic       beat_here,                   // count-check register holds one
  input  logic       beat_accept,
  input  logic       issue,
  input  logic       read_pending,
  input  logic       completion,
  input  logic [1:0] sram_write,                  // half A and half B written back
  input  logic       queue_enable,
  input  logic       bank_enable,
  output longint     queue_open,                  // open cycles, for the power estimate
  output longint     bank_open,
  output longint     checked
);

  parameter string NAME = "";

  int held = 0;                                   // contributions in the queue, head included
  int halves = 0;                                 // halves issued and not yet written back

  initial begin
    queue_open = 0;
    bank_open = 0;
    checked = 0;
  end

  always @(posedge strobe) begin
    bit queue_work;
    bit bank_work;

    queue_work = reset || input_here || beat_here || held > 0;
    bank_work = reset || held > 0 || read_pending || halves > 0 || completion;

    if (!scan_en) begin
      checked++;
      queue_open += longint'(queue_enable);
      bank_open += longint'(bank_enable);
      if (queue_enable !== queue_work)
        $error("clock gate %s.u_queue_gate %s at edge %0d: %0d held, input %0b, count check %0b, reset %0b",
               NAME, srb_gate_pkg::fault(queue_enable), cycle + 1, held,
               input_here, beat_here, reset);
      if (bank_enable !== bank_work)
        $error("clock gate %s.u_bank_gate %s at edge %0d: %0d held, %0d halves in flight, read pending %0b, completion %0b, reset %0b",
               NAME, srb_gate_pkg::fault(bank_enable), cycle + 1, held, halves,
               read_pending, completion, reset);
    end

    if (reset) begin
      held = 0;
      halves = 0;
    end else begin
      held += int'(beat_here && beat_accept) - int'(issue);
      halves += 2 * int'(issue) - int'(sram_write[0]) - int'(sram_write[1]);
    end
    if (held < 0 || halves < 0)
      $error("clock gate check of %s lost count at edge %0d: %0d held, %0d halves", NAME, cycle + 1,
             held, halves);
  end

endmodule

module srb_gate_tb;
  import srb_pkg::*;

  srb_tb bench ();

  logic clk;
  logic scan_en;
  int   cycle;

  assign clk = bench.clk;
  assign scan_en = bench.scan_en;
  assign cycle = bench.cycle;

  // SAMPLING
  // Enables are sampled in the low phase, where they decide the next rising edge. The strobe
  // comes a tenth of a period after the falling edge because the bench moves rst_n at falling
  // edges, and a sample in the same time step would depend on the order of processes.
  logic strobe = 1'b0;

  always @(negedge clk) begin
    #(bench.period_ns * 0.1);
    strobe = 1'b1;
    #(bench.period_ns * 0.1);
    strobe = 1'b0;
  end

  // CORE RESET WINDOWS
  // The output FIFO gates follow the core reset from rst_n falling to the third rising edge
  // after it rises, and the partitions' gates from the second edge after the fall to the fourth
  // after the rise. In test mode both follow rst_n itself.
  logic rst_n;
  logic test_mode;
  int   edges_released = 0;
  logic partition_window = 1'b0;
  logic top_reset;
  logic partition_reset;

  assign rst_n = bench.rst_n;
  assign test_mode = bench.test_mode;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      edges_released <= 0;
    else if (edges_released < 3)
      edges_released <= edges_released + 1;

  always @(posedge clk)
    partition_window <= !rst_n || edges_released < 3;

  assign top_reset = test_mode ? !rst_n : !rst_n || edges_released < 3;
  assign partition_reset = test_mode ? !rst_n : partition_window;

  // BANK GATES
  longint queue_open [4][2];
  longint bank_open [4][2];
  longint bank_checked [4][2];

  `define SRB_BANK_CHECK(P, B) \
    if (BANKS > B) begin : gen_check_``P``_``B \
      srb_gate_bank_check #(.NAME(`"u_partition``P``.gen_bank[B]`")) u_check ( \
        .strobe       (strobe), \
        .scan_en      (scan_en), \
        .cycle        (cycle), \
        .reset        (partition_reset), \
        .input_here   (bench.dut.u_partition``P``.input_valid \
                       && (BANKS == 1 || bench.dut.u_partition``P``.input_header[0] == 1'(B))), \
        .beat_here    (bench.dut.u_partition``P``.beat_valid \
                       && (BANKS == 1 || bench.dut.u_partition``P``.beat_cell[0] == 1'(B))), \
        .beat_accept  (bench.dut.u_partition``P``.beat_accept), \
        .issue        (bench.dut.u_partition``P``.bank_issue[B]), \
        .read_pending (bench.dut.u_partition``P``.candidate_valid[B]), \
        .completion   (bench.dut.u_partition``P``.completion_valid[B]), \
        .sram_write   (bench.dut.u_partition``P``.gen_bank[B].u_bank.write), \
        .queue_enable (bench.dut.u_partition``P``.gen_bank[B].u_queue_gate.enable), \
        .bank_enable  (bench.dut.u_partition``P``.gen_bank[B].u_bank_gate.enable), \
        .queue_open   (queue_open[P][B]), \
        .bank_open    (bank_open[P][B]), \
        .checked      (bank_checked[P][B]) \
      ); \
    end

  `SRB_BANK_CHECK(0, 0)
  `SRB_BANK_CHECK(0, 1)
  `SRB_BANK_CHECK(1, 0)
  `SRB_BANK_CHECK(1, 1)
  `SRB_BANK_CHECK(2, 0)
  `SRB_BANK_CHECK(2, 1)
  `SRB_BANK_CHECK(3, 0)
  `SRB_BANK_CHECK(3, 1)

  `undef SRB_BANK_CHECK

  // OUTPUT FIFO GATES
  logic [3:0] fifo_enable;
  longint     fifo_open = 0;
  longint     fifo_checked = 0;

  assign fifo_enable = {bench.dut.g_egress[3].u_egress_port.u_clock_gate.enable,
                        bench.dut.g_egress[2].u_egress_port.u_clock_gate.enable,
                        bench.dut.g_egress[1].u_egress_port.u_clock_gate.enable,
                        bench.dut.g_egress[0].u_egress_port.u_clock_gate.enable};

  always @(posedge strobe)
    if (!scan_en)
      for (int port = 0; port < 4; port++) begin
        bit entering;
        entering = 1'b0;
        for (int partition = 0; partition < 4; partition++)
          if (bench.dut.spine_out_valid[partition] && bench.dut.spine_out_port[partition] == 2'(port))
            entering = 1'b1;
        fifo_checked++;
        fifo_open += longint'(fifo_enable[port]);
        if (fifo_enable[port] !== (top_reset || entering))
          $error("clock gate g_egress[%0d].u_egress_port.u_clock_gate %s at edge %0d: cell entering %0b, reset %0b",
                 port, srb_gate_pkg::fault(fifo_enable[port]), cycle + 1, entering,
                 top_reset);
      end

  // SUMMARY
  // The share of open edges, one line per kind, for the power estimate.
  final begin
    longint queue_total = 0;
    longint bank_total = 0;
    longint bank_cycles = 0;
    for (int partition = 0; partition < 4; partition++)
      for (int bank = 0; bank < BANKS; bank++) begin
        queue_total += queue_open[partition][bank];
        bank_total += bank_open[partition][bank];
        bank_cycles += bank_checked[partition][bank];
      end
    $display("GATES bank queue open %0d of %0d gate cycles (%0.2f%%)", queue_total, bank_cycles,
             100.0 * queue_total / (bank_cycles > 0 ? bank_cycles : 1));
    $display("GATES bank pipeline open %0d of %0d gate cycles (%0.2f%%)", bank_total, bank_cycles,
             100.0 * bank_total / (bank_cycles > 0 ? bank_cycles : 1));
    $display("GATES output FIFO open %0d of %0d gate cycles (%0.2f%%)", fifo_open, fifo_checked,
             100.0 * fifo_open / (fifo_checked > 0 ? fifo_checked : 1));
  end

endmodule
