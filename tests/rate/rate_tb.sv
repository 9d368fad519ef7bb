module rate_tb;
  import srb_pkg::*;

  localparam int BANK_COUNT = 4 * BANKS;          // banks in the block, one cell of each a round
  localparam int STEPS = 2 * BANK_COUNT;          // contributions of one port in a round
  localparam int COUNT = 8;                       // contributions per cell, two from each port
  localparam int WARM_ROUNDS = 20;                // left out at each end of the run

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  int   cycle = 0;                                // rising clk edges so far

  always #0.476 clk = ~clk;
  always #5.0 pclk = ~pclk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DEVICE UNDER TEST
  logic         ingress_valid [4];
  logic         ingress_ready [4];
  logic [23:0]  ingress_header [4];
  logic [255:0] ingress_data [4];
  logic         egress_request [4];
  logic         egress_grant [4];
  logic         egress_valid [4];
  logic [10:0]  egress_cell [4];
  logic [255:0] egress_data [4];
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [8:0]   scan_out;

  initial
    for (int p = 0; p < 4; p++) begin
      ingress_valid[p] = 1'b0;
      ingress_header[p] = '0;
      ingress_data[p] = '0;
      egress_grant[p] = 1'b1;
    end

  srb_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .ingress0_valid  (ingress_valid[0]),
    .ingress0_ready  (ingress_ready[0]),
    .ingress0_header (ingress_header[0]),
    .ingress0_data   (ingress_data[0]),
    .ingress1_valid  (ingress_valid[1]),
    .ingress1_ready  (ingress_ready[1]),
    .ingress1_header (ingress_header[1]),
    .ingress1_data   (ingress_data[1]),
    .ingress2_valid  (ingress_valid[2]),
    .ingress2_ready  (ingress_ready[2]),
    .ingress2_header (ingress_header[2]),
    .ingress2_data   (ingress_data[2]),
    .ingress3_valid  (ingress_valid[3]),
    .ingress3_ready  (ingress_ready[3]),
    .ingress3_header (ingress_header[3]),
    .ingress3_data   (ingress_data[3]),
    .egress0_request (egress_request[0]),
    .egress0_grant   (egress_grant[0]),
    .egress0_valid   (egress_valid[0]),
    .egress0_cell    (egress_cell[0]),
    .egress0_data    (egress_data[0]),
    .egress1_request (egress_request[1]),
    .egress1_grant   (egress_grant[1]),
    .egress1_valid   (egress_valid[1]),
    .egress1_cell    (egress_cell[1]),
    .egress1_data    (egress_data[1]),
    .egress2_request (egress_request[2]),
    .egress2_grant   (egress_grant[2]),
    .egress2_valid   (egress_valid[2]),
    .egress2_cell    (egress_cell[2]),
    .egress2_data    (egress_data[2]),
    .egress3_request (egress_request[3]),
    .egress3_grant   (egress_grant[3]),
    .egress3_valid   (egress_valid[3]),
    .egress3_cell    (egress_cell[3]),
    .egress3_data    (egress_data[3]),
    .apb_paddr       (12'h000),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_pwdata      (32'h0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (9'h000),
    .scan_out        (scan_out)
  );

  // CHECKS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  int unsigned random_state = 1;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Small integers keep every partial sum exact, so the expected cell does not depend on the
  // order in which the block adds the contributions.
  function automatic logic [15:0] bf16_of(int value);
    int exponent = 0;
    if (value == 0)
      return 16'h0000;
    while ((value >> (exponent + 1)) != 0)
      exponent++;
    return {1'b0, 8'(127 + exponent), 7'(((value << 7) >> exponent) & 'h7f)};
  endfunction

  // ORDERS
  // Banks are numbered partition * BANKS + bank, or by cell address with +address_walk, and
  // port p starts at bank p * BANKS. With +skew=N, port p offers its first contribution N * p
  // cycles after port 0.
  string order = "staggered";
  int    rounds = 3000;
  int    seed = 1;
  bit    address_walk = 0;
  int    skew = 0;

  function automatic int bank_at(int port, int step);
    int start = port * BANKS;
    case (order)
      "staggered":       return (start + step) % BANK_COUNT;
      "stride":          return (start + 3 * step) % BANK_COUNT;
      "one_apart":       return (start + 2 * (step / 4) + step % 2) % BANK_COUNT;
      "back_to_back":    return (start + step / 2) % BANK_COUNT;
      "partition_pairs": return ((port + step / 2) % 4) * BANKS + step / 8;
      default:           return -1;
    endcase
  endfunction

  function automatic void round_order(int port, output int banks [STEPS]);
    if (order == "random") begin
      for (int step = 0; step < STEPS; step++)
        banks[step] = step % BANK_COUNT;
      for (int step = STEPS - 1; step > 0; step--) begin
        int other = int'(random32() % (step + 1));
        int held = banks[step];
        banks[step] = banks[other];
        banks[other] = held;
      end
    end else
      for (int step = 0; step < STEPS; step++)
        banks[step] = bank_at(port, step);
  endfunction

  // TRAFFIC
  typedef struct packed {
    logic [23:0]  header;
    logic [255:0] data;
  } offer_t;

  offer_t port_queue [4][$];
  int     expected_sum [][BANK_COUNT][16];        // [round][bank]
  int     open_rounds [2048][$];                  // rounds of a cell not yet delivered
  int     total_cells = 0;
  int     total_offers = 0;

  // A row is used again 256 rounds later, long after its earlier round has left.
  function automatic logic [10:0] round_cell(int round, int bank_index);
    if (address_walk)
      return global_cell(2'(bank_index % 4), {8'(round), 1'(bank_index / 4)});
    return global_cell(2'(bank_index / BANKS), {8'(round), 1'(bank_index % BANKS)});
  endfunction

  function automatic int cell_bank_index(logic [10:0] address);
    if (address_walk)
      return int'(cell_partition(address)) + 4 * int'(cell_bank(address));
    return int'(cell_partition(address)) * BANKS + int'(cell_bank(address));
  endfunction

  function automatic void build_traffic();
    expected_sum = new[rounds];
    for (int round = 0; round < rounds; round++) begin
      int arrivals [BANK_COUNT];
      for (int bank_index = 0; bank_index < BANK_COUNT; bank_index++) begin
        open_rounds[round_cell(round, bank_index)].push_back(round);
        arrivals[bank_index] = 0;
        total_cells++;
      end
      for (int port = 0; port < 4; port++) begin
        int banks [STEPS];
        round_order(port, banks);
        for (int step = 0; step < STEPS; step++) begin
          logic [10:0] address = round_cell(round, banks[step]);
          offer_t offer;
          offer.header = {3'b000, 2'(banks[step] % 4), 8'(COUNT), address};
          for (int e = 0; e < 16; e++) begin
            int value = 1 + int'(random32() % 8);
            offer.data[16 * e +: 16] = bf16_of(value);
            expected_sum[round][banks[step]][e] += value;
          end
          arrivals[banks[step]]++;
          port_queue[port].push_back(offer);
          total_offers++;
        end
      end
      for (int bank_index = 0; bank_index < BANK_COUNT; bank_index++)
        if (arrivals[bank_index] != COUNT)
          fail($sformatf("round %0d has %0d contributions for bank %0d", round,
                         arrivals[bank_index], bank_index));
    end
  endfunction

  // CYCLE PROCESS
  // Inputs are driven and outputs sampled at the falling edge, so a transfer seen here
  // happens at the next rising edge.
  bit running = 0;
  int start_cycle = 0;
  int takes = 0;
  int beats = 0;
  int beat_cycles [$];

  always @(negedge clk)
    if (running) begin
      watch_egress();
      count_stalls();
      for (int p = 0; p < 4; p++) begin
        ingress_valid[p] = port_queue[p].size() > 0 && cycle >= start_cycle + p * skew;
        if (!ingress_valid[p])
          continue;
        ingress_header[p] = port_queue[p][0].header;
        ingress_data[p] = port_queue[p][0].data;
        if (ingress_ready[p]) begin
          void'(port_queue[p].pop_front());
          takes++;
        end
      end
    end

  function automatic void watch_egress();
    for (int p = 0; p < 4; p++) begin
      logic [10:0] address;
      int round;
      int bank_index;
      if (!egress_valid[p])
        continue;
      address = egress_cell[p];
      beats++;
      beat_cycles.push_back(cycle);
      if (open_rounds[address].size() == 0) begin
        fail($sformatf("egress %0d delivered cell %0d, which has no open round", p, address));
        continue;
      end
      round = open_rounds[address].pop_front();
      bank_index = cell_bank_index(address);
      if (bank_index % 4 != p)
        fail($sformatf("cell %0d on egress %0d, expected %0d", address, p, bank_index % 4));
      for (int e = 0; e < 16; e++)
        if (egress_data[p][16 * e +: 16] != bf16_of(expected_sum[round][bank_index][e])) begin
          fail($sformatf("cell %0d round %0d element %0d is %04h, expected %04h (sum %0d)",
                         address, round, e, egress_data[p][16 * e +: 16],
                         bf16_of(expected_sum[round][bank_index][e]),
                         expected_sum[round][bank_index][e]));
          break;
        end
    end
  endfunction

  // STALL COUNTERS
  // Counted between the first and the last beat of the measured window. A port's head waits
  // either for its bank's credit or because the partition's arbiter granted another port.
  logic [3:0][1:0] bank_issue;
  logic [3:0][1:0] bank_head;

  assign bank_issue[0] = 2'(dut.u_partition0.bank_issue);
  assign bank_issue[1] = 2'(dut.u_partition1.bank_issue);
  assign bank_issue[2] = 2'(dut.u_partition2.bank_issue);
  assign bank_issue[3] = 2'(dut.u_partition3.bank_issue);

  if (BANKS == 2) begin : g_two_banks
    assign bank_head[0] = {dut.u_partition0.gen_bank[1].head_valid,
                           dut.u_partition0.gen_bank[0].head_valid};
    assign bank_head[1] = {dut.u_partition1.gen_bank[1].head_valid,
                           dut.u_partition1.gen_bank[0].head_valid};
    assign bank_head[2] = {dut.u_partition2.gen_bank[1].head_valid,
                           dut.u_partition2.gen_bank[0].head_valid};
    assign bank_head[3] = {dut.u_partition3.gen_bank[1].head_valid,
                           dut.u_partition3.gen_bank[0].head_valid};
  end else begin : g_one_bank
    assign bank_head[0] = {1'b0, dut.u_partition0.gen_bank[0].head_valid};
    assign bank_head[1] = {1'b0, dut.u_partition1.gen_bank[0].head_valid};
    assign bank_head[2] = {1'b0, dut.u_partition2.gen_bank[0].head_valid};
    assign bank_head[3] = {1'b0, dut.u_partition3.gen_bank[0].head_valid};
  end

  int window_first = 0;
  int window_last = 0;
  int window_cycles = 0;
  int ready_cycles [4];
  int wait_credit [4][4];                         // [port][partition]
  int wait_arbiter [4][4];
  int lost_to [4][4];                             // [port][winning port]
  int partition_beats [4];
  int issue_cycles [BANK_COUNT];
  int empty_cycles [BANK_COUNT];

  function automatic void count_stalls();
    if (beats <= window_first || beats > window_last)
      return;
    window_cycles++;
    for (int p = 0; p < 4; p++) begin
      ready_cycles[p] += int'(ingress_ready[p]);
      if (dut.head_valid[p] && !dut.take[p]) begin
        logic [10:0] address = header_cell(dut.head_header[p]);
        int partition = int'(cell_partition(address));
        if (!dut.u_ingress_xbar.credit_available[partition][cell_bank(address)])
          wait_credit[p][partition]++;
        else begin
          wait_arbiter[p][partition]++;
          for (int winner = 0; winner < 4; winner++)
            lost_to[p][winner] += int'(dut.u_ingress_xbar.grant[partition][winner]);
        end
      end
    end
    for (int q = 0; q < 4; q++) begin
      partition_beats[q] += int'(dut.xbar_in_valid[q]);
      for (int b = 0; b < BANKS; b++) begin
        issue_cycles[q * BANKS + b] += int'(bank_issue[q][b]);
        empty_cycles[q * BANKS + b] += int'(!bank_head[q][b]);
      end
    end
  endfunction

  function automatic real share(int count);
    return real'(count) / real'(window_cycles);
  endfunction

  // RUN
  initial begin
    int limit;
    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("seed=%d", seed));
    address_walk = $test$plusargs("address_walk");
    void'($value$plusargs("skew=%d", skew));
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (random_state == 0)
      random_state = 1;
    if (order != "random" && bank_at(0, 0) < 0)
      $fatal(1, "unknown order %s", order);
    if (rounds < 2 * WARM_ROUNDS + 10)
      $fatal(1, "rounds must be at least %0d", 2 * WARM_ROUNDS + 10);
    build_traffic();
    window_first = WARM_ROUNDS * BANK_COUNT;
    window_last = (rounds - WARM_ROUNDS) * BANK_COUNT;
    $display("ORDER %s banks %0d seed %0d rounds %0d cells %0d contributions %0d", order, BANKS,
             seed, rounds, total_cells, total_offers);

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    limit = cycle + 400;
    while (!(ingress_ready[0] && ingress_ready[1] && ingress_ready[2] && ingress_ready[3]) &&
           cycle < limit)
      @(negedge clk);
    if (cycle >= limit)
      $fatal(1, "ingress ports not ready after reset");

    running = 1;
    start_cycle = cycle;
    limit = cycle + 100 * rounds + 1000;
    while (beats < total_cells && cycle < limit)
      @(negedge clk);
    repeat (50) @(negedge clk);

    if (takes != total_offers)
      fail($sformatf("%0d of %0d contributions taken", takes, total_offers));
    if (beats != total_cells)
      fail($sformatf("%0d cells delivered, expected %0d", beats, total_cells));
    else begin
      int first_cycle;
      int last_cycle;
      real rate;
      first_cycle = beat_cycles[window_first - 1];
      last_cycle = beat_cycles[window_last - 1];
      rate = real'(last_cycle - first_cycle) * 8.0 / real'(window_last - window_first);
      $display("WINDOW cells %0d to %0d, cycles %0d to %0d", window_first, window_last,
               first_cycle, last_cycle);
      $display("RATE %0.2f", rate);
      for (int p = 0; p < 4; p++) begin
        string arbiter;
        string credit;
        string winners;
        arbiter = "";
        credit = "";
        winners = "";
        for (int q = 0; q < 4; q++) begin
          arbiter = {arbiter, $sformatf(" %0.3f", share(wait_arbiter[p][q]))};
          credit = {credit, $sformatf(" %0.3f", share(wait_credit[p][q]))};
          winners = {winners, $sformatf(" %0.3f", share(lost_to[p][q]))};
        end
        $display("PORT %0d ready %0.3f, head waits at partitions 0-3 %s", p, share(ready_cycles[p]),
                 $sformatf("for the arbiter%s, for a credit%s, lost to ports 0-3%s", arbiter, credit,
                           winners));
      end
      for (int q = 0; q < 4; q++) begin
        string banks;
        banks = "";
        for (int b = 0; b < BANKS; b++)
          banks = {banks, $sformatf(", bank %0d issue %0.3f empty %0.3f", b,
                                    share(issue_cycles[q * BANKS + b]),
                                    share(empty_cycles[q * BANKS + b]))};
        $display("PARTITION %0d input %0.3f%s", q, share(partition_beats[q]), banks);
      end
    end
    $display(errors == 0 ? "BENCH PASS" : $sformatf("BENCH FAIL (%0d errors)", errors));
    $finish;
  end

endmodule
