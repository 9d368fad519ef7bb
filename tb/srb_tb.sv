module srb_tb;
  import srb_tb_pkg::*;

  // CLOCKS
  realtime period_ns = 0.952;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  bit armed = 0;                                  // monitors judge outputs once reset has acted

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      period_ns = value;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB master can stop pclk low, and the grid of 5 ns ticks goes on while it is stopped.
  bit   pclk_stopped = 0;
  event pclk_tick;

  initial forever begin
    #5.0;
    if (pclk || !pclk_stopped)
      pclk = ~pclk;
    -> pclk_tick;
  end

  int cycle = 0;                                  // rising clk edges so far
  realtime edge_time = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    edge_time = $realtime;
    note_core_clock_rise();
  end

  // DEVICE UNDER TEST
  logic         ingress_valid [PORTS];
  logic         ingress_ready [PORTS];
  logic [23:0]  ingress_header [PORTS];
  logic [255:0] ingress_data [PORTS];
  logic         egress_request [PORTS];
  logic         egress_grant [PORTS];
  logic         egress_valid [PORTS];
  logic [10:0]  egress_cell [PORTS];
  logic [255:0] egress_data [PORTS];

  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  initial
    for (int p = 0; p < PORTS; p++) begin
      ingress_valid[p] = 1'b0;
      ingress_header[p] = '0;
      ingress_data[p] = '0;
      egress_grant[p] = 1'b0;
    end

  srb_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .ingress0_valid    (ingress_valid[0]),
    .ingress0_ready    (ingress_ready[0]),
    .ingress0_header   (ingress_header[0]),
    .ingress0_data     (ingress_data[0]),
    .ingress1_valid    (ingress_valid[1]),
    .ingress1_ready    (ingress_ready[1]),
    .ingress1_header   (ingress_header[1]),
    .ingress1_data     (ingress_data[1]),
    .ingress2_valid    (ingress_valid[2]),
    .ingress2_ready    (ingress_ready[2]),
    .ingress2_header   (ingress_header[2]),
    .ingress2_data     (ingress_data[2]),
    .ingress3_valid    (ingress_valid[3]),
    .ingress3_ready    (ingress_ready[3]),
    .ingress3_header   (ingress_header[3]),
    .ingress3_data     (ingress_data[3]),
    .egress0_request   (egress_request[0]),
    .egress0_grant     (egress_grant[0]),
    .egress0_valid     (egress_valid[0]),
    .egress0_cell      (egress_cell[0]),
    .egress0_data      (egress_data[0]),
    .egress1_request   (egress_request[1]),
    .egress1_grant     (egress_grant[1]),
    .egress1_valid     (egress_valid[1]),
    .egress1_cell      (egress_cell[1]),
    .egress1_data      (egress_data[1]),
    .egress2_request   (egress_request[2]),
    .egress2_grant     (egress_grant[2]),
    .egress2_valid     (egress_valid[2]),
    .egress2_cell      (egress_cell[2]),
    .egress2_data      (egress_data[2]),
    .egress3_request   (egress_request[3]),
    .egress3_grant     (egress_grant[3]),
    .egress3_valid     (egress_valid[3]),
    .egress3_cell      (egress_cell[3]),
    .egress3_data      (egress_data[3]),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ERRORS AND CHECK GROUPS
  int errors = 0;
  int group_errors = 0;
  string group_name = "";
  string test_name = "";

  function automatic void fail(string message);
    errors++;
    group_errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  function automatic void group_begin(string name);
    group_name = name;
    group_errors = 0;
  endfunction

  // A ternary of two literals is a packed value padded to the longer one, so text goes through here.
  function automatic string text_if(bit condition, string yes, string no);
    return condition ? yes : no;
  endfunction

  function automatic void group_end();
    $display("CHECK %-60s %s", group_name, group_errors == 0 ? "ok" : $sformatf("FAILED (%0d)", group_errors));
  endfunction

  // TRAFFIC STATE
  typedef struct packed {
    logic         idle;                           // hold valid low for one cycle
    logic [23:0]  header;
    logic [255:0] data;
  } offer_t;

  srb_model model = new;
  offer_t   port_queue [PORTS][$];
  int       valid_percent = 100;
  int       grant_percent [PORTS] = '{default: 100};
  bit       random_traffic = 0;
  int       offer_percent = 30;
  int       last_take_edge [PORTS] = '{default: -1};
  int       take_from [PORTS] = '{default: 0};    // first and last edge at which a port may
  int       take_until [PORTS] = '{default: -1};  // offer, -1 for no limit
  bit       record_takes = 0;
  int       take_edges [PORTS][$];
  int       last_any_take = 0;
  int       takes = 0;

  int       cell_owner [CELLS];                   // -1 free, a port, or PORTS for a multi-port round
  int       cell_rounds [CELLS];                  // rounds generated and not yet delivered
  int       multi_pool = 32;                      // cells that most random rounds use

  int       claims [PORTS][$];                    // edges of claiming grants without a beat yet
  int       beats = 0;
  int       beat_edges [$];
  int       beats_on_port [PORTS];
  int       egress_latency_min = 1000;
  int       egress_latency_max = -1;

  bit       core_in_reset = 1;
  int       core_reset_fall_cycle = 0;

  // SRAM write history, kept only while a latency is measured
  typedef struct {
    int edge_index;
    int partition;
    int bank;
    int sram;
    int address;
  } write_record_t;

  bit            record_writes = 0;
  write_record_t write_history [$];
  int            path_cache [string];

  initial
    for (int c = 0; c < CELLS; c++) begin
      cell_owner[c] = -1;
      cell_rounds[c] = 0;
    end

  function automatic void clear_traffic_state();
    for (int p = 0; p < PORTS; p++) begin
      port_queue[p].delete();
      claims[p].delete();
    end
    for (int c = 0; c < CELLS; c++) begin
      cell_owner[c] = -1;
      cell_rounds[c] = 0;
    end
    model.reset();
  endfunction

  function automatic void push_offer(int port, logic [23:0] header, logic [255:0] data);
    offer_t offer;
    offer.idle = 1'b0;
    offer.header = header;
    offer.data = data;
    port_queue[port].push_back(offer);
  endfunction

  function automatic void push_idle(int port, int cycles);
    offer_t offer;
    offer = '0;
    offer.idle = 1'b1;
    repeat (cycles) port_queue[port].push_back(offer);
  endfunction

  function automatic void push_round(int port, logic [10:0] cell_id, int count, int egress_port,
                                     bit exact);
    for (int k = 0; k < count; k++)
      push_offer(port, make_header(cell_id, count, egress_port), random_data(exact));
    cell_rounds[cell_id]++;
  endfunction

  function automatic int queued_offers();
    int total = 0;
    for (int p = 0; p < PORTS; p++)
      total += port_queue[p].size();
    return total;
  endfunction

  // RANDOM ROUNDS
  function automatic logic [10:0] random_cell();
    int row = random_percent(70) ? random_range(0, multi_pool / (4 * BANKS) - 1) : random_range(0, 255);
    return make_cell(random_range(0, 3), random_range(0, BANKS - 1), row);
  endfunction

  function automatic int free_cell();
    for (int attempt = 0; attempt < 16; attempt++) begin
      logic [10:0] candidate = random_cell();
      if (cell_owner[candidate] == -1 && cell_rounds[candidate] == 0)
        return int'(candidate);
    end
    return -1;
  endfunction

  function automatic int random_count();
    int pick = random_range(0, 99);
    if (pick < 20) return 1;
    if (pick < 60) return random_range(2, 4);
    if (pick < 90) return random_range(5, 9);
    return random_range(10, 30);
  endfunction

  function automatic void single_port_round(int port, int cell_index);
    logic [10:0] cell_id = 11'(cell_index);
    int count = random_count();
    int egress_port = random_range(0, 3);
    int mismatch_after = (count >= 2 && random_percent(15)) ? random_range(0, count - 2) : -1;
    cell_owner[cell_id] = port;
    cell_rounds[cell_id]++;
    for (int k = 0; k < count; k++) begin
      push_offer(port, make_header(cell_id, count, egress_port), random_data(0));
      if (k == mismatch_after) begin
        int other = random_range(1, 255);
        if (other == count)
          other = count == 255 ? 1 : count + 1;
        push_offer(port, make_header(cell_id, other, egress_port), random_data(0));
      end
    end
  endfunction

  function automatic void new_random_job(int port);
    int pick = random_range(0, 99);
    int cell_index;
    if (pick < 8) begin
      push_offer(port, make_header(random_cell(), 0, random_range(0, 3)), random_data(0));
    end else if (pick < 12 && BANKS == 1) begin
      push_offer(port, make_header(out_of_range_cell(random_range(0, 3), random_range(0, 255)),
                                   random_range(1, 3), random_range(0, 3)), random_data(0));
    end else if (pick < 40) begin
      cell_index = free_cell();
      if (cell_index < 0)
        return;
      begin
        logic [10:0] cell_id = 11'(cell_index);
        int count = random_range(2, 10);
        int egress_port = random_range(0, 3);
        cell_owner[cell_id] = PORTS;
        cell_rounds[cell_id]++;
        for (int k = 0; k < count; k++)
          push_offer(random_range(0, 3), make_header(cell_id, count, egress_port), random_data(1));
      end
    end else begin
      // Another round on a cell this port already owns queues behind the earlier ones.
      for (int attempt = 0; attempt < 4 && pick < 55; attempt++) begin
        logic [10:0] candidate = random_cell();
        if (cell_owner[candidate] == port && cell_rounds[candidate] < 3) begin
          single_port_round(port, int'(candidate));
          return;
        end
      end
      cell_index = free_cell();
      if (cell_index >= 0)
        single_port_round(port, cell_index);
    end
  endfunction

  // CYCLE PROCESS
  // Inputs are driven and outputs sampled at the falling clk edge. A transfer seen here
  // happens at the next rising edge, numbered cycle + 1.
  always @(negedge clk) begin
    drain_writes();
    if (armed) begin
      watch_egress();
      watch_reset_outputs();
    end
    if (random_traffic && rst_n)
      for (int p = 0; p < PORTS; p++)
        if (port_queue[p].size() < 3 && random_percent(offer_percent))
          new_random_job(p);
    if (scan_shift)
      drive_scan_shift();
    else begin
      drive_ingress();
      drive_egress();
    end
  end

  // SCAN SHIFT
  // Every input except the clocks, the resets and test_mode takes a random value in every
  // cycle, so that the RTL's open gates and the netlist's chains both load arbitrary state.
  // Half the headers carry a count of 1 and grants are rare, so that the RTL also ends the
  // shift with finished cells in every unit.
  bit scan_shift = 0;

  function automatic void drive_scan_shift();
    scan_in = 9'(random32());
    for (int p = 0; p < PORTS; p++) begin
      ingress_valid[p] = random_percent(50);
      ingress_header[p] = 24'(random32());
      if (random_percent(50))
        ingress_header[p][18:11] = 8'd1;
      ingress_data[p] = {8{random32()}};
      egress_grant[p] = random_percent(10);
    end
  endfunction

  function automatic void drain_writes();
    while (sram_writes.size() > 0) begin
      sram_write entry = sram_writes.pop_front();
      int location;
      write_record_t record;
      if (!record_writes)
        continue;
      if (!path_cache.exists(entry.path)) begin
        int partition = number_after(entry.path, "u_partition");
        int bank = number_after(entry.path, "gen_bank");
        int sram = number_after(entry.path, "u_sram");
        if (partition < 0 || sram < 0)
          fail($sformatf("cannot place SRAM %s", entry.path));
        path_cache[entry.path] = (partition << 8) | ((bank < 0 ? 0 : bank) << 4) | sram;
      end
      location = path_cache[entry.path];
      record.edge_index = cycle - int'((edge_time - entry.when) / period_ns);
      record.partition = location >> 8;
      record.bank = (location >> 4) & 15;
      record.sram = location & 15;
      record.address = int'(entry.address);
      write_history.push_back(record);
    end
  endfunction

  function automatic void watch_egress();
    for (int p = 0; p < PORTS; p++) begin
      if (egress_valid[p]) begin
        string problem;
        int latency;
        if (claims[p].size() == 0) begin
          fail($sformatf("egress %0d valid for cell %0d without a claiming grant", p, egress_cell[p]));
          continue;
        end
        latency = cycle - claims[p].pop_front();
        if (latency < egress_latency_min) egress_latency_min = latency;
        if (latency > egress_latency_max) egress_latency_max = latency;
        if (latency != 1)
          fail($sformatf("egress %0d beat %0d cycles after its grant, expected 1", p, latency));
        problem = model.deliver(p, egress_cell[p], egress_data[p]);
        if (problem != "")
          fail(problem);
        else begin
          cell_rounds[egress_cell[p]]--;
          if (cell_rounds[egress_cell[p]] <= 0) begin
            cell_rounds[egress_cell[p]] = 0;
            cell_owner[egress_cell[p]] = -1;
          end
        end
        beats++;
        beats_on_port[p]++;
        beat_edges.push_back(cycle);
      end else if (egress_cell[p] != 0 || egress_data[p] != 0) begin
        fail($sformatf("egress %0d cell or data not zero while valid is low", p));
      end
      if (claims[p].size() > 0 && cycle - claims[p][0] > 1) begin
        fail($sformatf("egress %0d claimed at edge %0d and got no beat", p, claims[p][0]));
        void'(claims[p].pop_front());
      end
    end
  endfunction

  function automatic void watch_reset_outputs();
    if (rst_n || cycle <= core_reset_fall_cycle)
      return;
    for (int p = 0; p < PORTS; p++)
      if (ingress_ready[p] || egress_request[p] || egress_valid[p] || egress_cell[p] != 0 ||
          egress_data[p] != 0)
        fail($sformatf("port %0d outputs not idle during core reset", p));
  endfunction

  function automatic void drive_ingress();
    for (int p = 0; p < PORTS; p++) begin
      ingress_valid[p] = 1'b0;
      if (!rst_n || port_queue[p].size() == 0)
        continue;
      if (port_queue[p][0].idle) begin
        void'(port_queue[p].pop_front());
        continue;
      end
      if (cycle + 1 < take_from[p] || (take_until[p] >= 0 && cycle + 1 > take_until[p]))
        continue;
      if (!random_percent(valid_percent))
        continue;
      ingress_valid[p] = 1'b1;
      ingress_header[p] = port_queue[p][0].header;
      ingress_data[p] = port_queue[p][0].data;
      if (ingress_ready[p]) begin
        offer_t offer = port_queue[p].pop_front();
        void'(model.contribute(offer.header, offer.data));
        last_take_edge[p] = cycle + 1;
        last_any_take = cycle + 1;
        if (record_takes)
          take_edges[p].push_back(cycle + 1);
        takes++;
      end
    end
  endfunction

  function automatic void drive_egress();
    for (int p = 0; p < PORTS; p++) begin
      egress_grant[p] = random_percent(grant_percent[p]);
      if (!rst_n || core_in_reset)
        continue;
      if (egress_request[p]) begin
        if (model.waiting[p] - claims[p].size() <= 0)
          fail($sformatf("egress %0d requests with no finished cell waiting", p));
        if (egress_grant[p])
          claims[p].push_back(cycle + 1);
      end
    end
  endfunction

  // APB
  bit apb_drop = 0;                                // the master abandons its access at presetn
  bit apb_after_shift = 0;                         // from scan shift until the next presetn

  // Shift leaves the pclk half of the crossing and the read data register arbitrary, so the APB
  // outputs are not held until presetn has followed it.
  always @(negedge pclk)
    if (armed && !apb_after_shift) begin
      if (!apb_pready && apb_prdata != 0)
        fail("apb_prdata not zero while apb_pready is low");
      if (apb_pready && !(apb_psel && apb_penable))
        fail("apb_pready high outside an access phase");
    end

  always @(negedge clk)
    if (armed) begin
      if (!presetn && (apb_pready || apb_pslverr || apb_prdata != 0))
        fail("APB outputs not low while presetn is low");
      if (scan_out != 0)
        fail("scan_out not low");
    end

  // Access length in pclk cycles, the setup phase included, so a two-cycle access has length 2
  localparam int ACCESS_LIMIT = 8;
  localparam int FIRST_ACCESS_LIMIT = 28;         // access starting within the crossing's restart
  localparam int CROSSING_RESTART = 20;           // pclk cycles after presetn rises

  int  pclk_rises = 0;
  int  core_release_edge = 0;                     // pclk_rises when rst_n last rose
  int  apb_release_edge = 0;                      // pclk_rises when presetn last rose
  bit  apb_first_pending = 1;                     // no access has started since presetn rose
  bit  apb_now = 0;                               // next setup phase driven at once
  int  apb_start_edge = 0;                        // edge that sampled the last setup phase
  bit  apb_access_first = 0;                      // the last access was the first after presetn
  int  apb_access_cycles = 0;                     // pclk cycles of the last access phase
  int  apb_access_length = 0;                     // and of the whole access

  always @(posedge pclk)
    pclk_rises++;

  // With apb_now set, the setup phase is driven in the current time step, so that an access can
  // follow the last one back to back or start before the first edge of a restarted pclk.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit ended);
    int waited = 0;
    int limit;
    rdata = '0;
    slverr = 1'b0;
    ended = 1'b0;
    if (!apb_now)
      @(negedge pclk);
    apb_now = 0;
    if (!presetn)
      return;
    apb_start_edge = pclk_rises + 1;
    apb_access_first = apb_first_pending;
    apb_first_pending = 0;
    limit = apb_start_edge - apb_release_edge <= CROSSING_RESTART ? FIRST_ACCESS_LIMIT : ACCESS_LIMIT;
    apb_drop = 0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    if (!apb_drop) begin
      apb_penable = 1'b1;
      forever begin
        #0.5;
        if (apb_drop)
          break;
        if (apb_pready) begin
          rdata = apb_prdata;
          slverr = apb_pslverr;
          ended = 1'b1;
          apb_access_cycles = waited + 1;
          apb_access_length = apb_access_cycles + 1;
          if (apb_access_length > limit)
            fail($sformatf("APB %s %h started at pclk edge %0d took %0d pclk cycles, limit %0d%s",
                           text_if(write, "write to", "read of"), address, apb_start_edge,
                           apb_access_length, limit,
                           text_if(limit == FIRST_ACCESS_LIMIT, " within the crossing's restart after presetn", "")));
          @(negedge pclk);
          break;
        end
        @(negedge pclk);
        if (++waited > 100) begin
          fail($sformatf("APB access to %h started at pclk edge %0d did not end within %0d pclk cycles, limit %0d",
                         address, apb_start_edge, waited, limit));
          break;
        end
      end
    end
    if (!apb_drop) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] wdata, bit expect_error = 0);
    logic [31:0] rdata;
    bit slverr, ended;
    apb_access(1'b1, address, wdata, rdata, slverr, ended);
    if (!ended)
      fail($sformatf("APB write to %h did not end", address));
    else if (slverr != expect_error)
      fail($sformatf("APB write to %h ended with pslverr %0d, expected %0d", address, slverr,
                     expect_error));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] rdata, input bit expect_error = 0);
    bit slverr, ended;
    apb_access(1'b0, address, '0, rdata, slverr, ended);
    if (!ended)
      fail($sformatf("APB read of %h did not end", address));
    else if (slverr != expect_error)
      fail($sformatf("APB read of %h ended with pslverr %0d, expected %0d", address, slverr,
                     expect_error));
    else if (expect_error && rdata != 0)
      fail($sformatf("APB read of %h with error returned %h, expected 0", address, rdata));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if (rdata !== expected)
      fail($sformatf("%s read %h, expected %h", what, rdata, expected));
  endtask

  task automatic check_config(string when);
    logic [31:0] rdata;
    apb_read(ADDR_CONFIG, rdata);
    if (rdata[3:0] != 4'(BANKS) || !rdata[8])
      fail($sformatf("CONFIG %s read %h, expected BANKS %0d and bit 8 high", when, rdata, BANKS));
  endtask

  task automatic check_counters(string when);
    $display("NOTE counters %s: %0d count zero, %0d mismatch, %0d range, %0d done, dropped %0d", when,
             model.err_count_zero, model.err_mismatch, model.err_range, model.cells_done, model.dropped);
    apb_expect(ADDR_STATUS, 32'(model.dropped), {"STATUS ", when});
    apb_expect(ADDR_ERR_COUNT_ZERO, model.err_count_zero, {"ERR_COUNT_ZERO ", when});
    apb_expect(ADDR_ERR_MISMATCH, model.err_mismatch, {"ERR_MISMATCH ", when});
    apb_expect(ADDR_ERR_RANGE, model.err_range, {"ERR_RANGE ", when});
    apb_expect(ADDR_CELLS_DONE, model.cells_done, {"CELLS_DONE ", when});
  endtask

  task automatic clear_counters();
    apb_write(ADDR_ERR_COUNT_ZERO, 32'hFFFF_FFFF);
    apb_write(ADDR_ERR_MISMATCH, 32'h0);
    apb_write(ADDR_ERR_RANGE, 32'h1234_5678);
    apb_write(ADDR_CELLS_DONE, 32'h0);
    apb_write(ADDR_STATUS, 32'h1);
    model.dropped = 0;
    model.err_count_zero = 0;
    model.err_mismatch = 0;
    model.err_range = 0;
    model.cells_done = 0;
  endtask

  // RESETS
  int core_release_cycle = 0;

  // Returns the given time after a rising pclk edge, which places a reset edge between
  // pclk edges.
  task automatic at_pclk_offset(realtime offset);
    @(posedge pclk);
    #(offset);
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_in_reset = 1;
    core_reset_fall_cycle = cycle;
    clear_traffic_state();
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    core_release_cycle = cycle;
    core_release_edge = pclk_rises;
  endtask

  // After rst_n rises, every ingress port stays not ready while the partitions clear their count
  // tables, and is ready from the 145th rising clk edge after the release on, or from the 146th where
  // the reset synchronizer takes the release one edge later (interface specification, Core reset
  // alone). With test_mode high the reset synchronizer and the partitions' reset registers are
  // bypassed, and the ports are ready from exactly the 141st. A port that is ready earlier, or not
  // yet ready after that, fails the test.
  localparam int READY_EDGES = 145;
  localparam int TEST_MODE_READY_EDGES = 141;

  task automatic wait_core_ready(int first = READY_EDGES, int last = READY_EDGES + 1);
    int waited = 0;
    while (1) begin
      @(negedge clk);
      waited = cycle - core_release_cycle;
      if (ingress_ready[0] && ingress_ready[1] && ingress_ready[2] && ingress_ready[3]) begin
        if (waited < first)
          fail($sformatf("ingress ready %0d cycles after rst_n rose, before the %0d that the count table sweep takes",
                         waited, first));
        else if (waited > last)
          fail($sformatf("ingress ready %0d cycles after rst_n rose, later than the %0d allowed", waited, last));
        break;
      end
      if (waited < first && (ingress_ready[0] || ingress_ready[1] || ingress_ready[2] || ingress_ready[3])) begin
        fail($sformatf("an ingress port ready %0d cycles after rst_n rose, before the %0d that the count table sweep takes",
                       waited, first));
        break;
      end
      if (waited > last) begin
        fail($sformatf("ingress not ready %0d cycles after rst_n rose", waited));
        break;
      end
    end
    core_in_reset = 0;
  endtask

  task automatic assert_apb_reset();
    presetn = 1'b0;
    apb_drop = 1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic release_apb_reset();
    presetn = 1'b1;
    apb_release_edge = pclk_rises;
    apb_first_pending = 1;
  endtask

  task automatic power_on_reset();
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    core_in_reset = 1;
    core_reset_fall_cycle = cycle;
    repeat (4) @(negedge clk);
    armed = 1;
    repeat (3) @(posedge pclk);
    #2.0;
    release_apb_reset();
    release_core_reset();
    wait_core_ready();
  endtask

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_taken(int max_cycles = 5000);
    int start = cycle;
    while (queued_offers() > 0) begin
      @(negedge clk);
      if (cycle - start > max_cycles) begin
        fail($sformatf("%0d contributions not taken after %0d cycles", queued_offers(), max_cycles));
        for (int p = 0; p < PORTS; p++)
          port_queue[p].delete();
        break;
      end
    end
  endtask

  task automatic wait_delivered(int max_cycles = 5000);
    int start = cycle;
    wait_taken(max_cycles);
    while (model.total_waiting() > 0) begin
      @(negedge clk);
      if (cycle - start > max_cycles) begin
        fail($sformatf("%0d finished cells not delivered after %0d cycles", model.total_waiting(),
                       max_cycles));
        break;
      end
    end
    wait_cycles(4);
  endtask

  task automatic drain_all(int max_cycles = 20000);
    random_traffic = 0;
    for (int p = 0; p < PORTS; p++)
      grant_percent[p] = 100;
    valid_percent = 100;
    wait_delivered(max_cycles);
    wait_cycles(40);
    for (int p = 0; p < PORTS; p++)
      if (egress_request[p])
        fail($sformatf("egress %0d still requests after every cell was delivered", p));
  endtask

  // LATENCY MEASUREMENT
  // The sum is written when both SRAMs of half B (1 and 3) have been written for the row.
  function automatic int sum_written_edge(int partition, int bank, int row, int after_edge);
    int last_half = -1;
    for (int sram = 1; sram <= 3; sram += 2) begin
      int found = -1;
      foreach (write_history[i])
        if (write_history[i].partition == partition && write_history[i].bank == bank &&
            write_history[i].sram == sram && write_history[i].address == row &&
            write_history[i].edge_index >= after_edge) begin
          found = write_history[i].edge_index;
          break;
        end
      if (found < 0)
        return -1;
      if (found > last_half)
        last_half = found;
    end
    return last_half;
  endfunction

  int ingress_first_min = 1000, ingress_first_max = -1;
  int ingress_add_min = 1000, ingress_add_max = -1;

  task automatic measure_latencies();
    group_begin("ingress and egress latency per partition, bank and egress port");
    for (int partition = 0; partition < 4; partition++)
      for (int bank = 0; bank < BANKS; bank++)
        for (int egress_port = 0; egress_port < PORTS; egress_port++) begin
          int row = 250 - egress_port;
          logic [10:0] cell_id = make_cell(partition, bank, row);
          int port = (partition + egress_port) % PORTS;
          cell_rounds[cell_id]++;
          for (int k = 0; k < 2; k++) begin
            int take, written, latency;
            grant_percent[egress_port] = 0;
            write_history.delete();
            record_writes = 1;
            push_offer(port, make_header(cell_id, 2, egress_port), random_data(0));
            wait_taken(100);
            take = last_take_edge[port];
            wait_cycles(30);
            record_writes = 0;
            written = sum_written_edge(partition, bank, row, take);
            latency = written - take;
            if (written < 0)
              fail($sformatf("no sum written for partition %0d bank %0d row %0d", partition, bank, row));
            else if (latency > 11)
              fail($sformatf("ingress latency %0d cycles at partition %0d bank %0d, limit 11", latency,
                             partition, bank));
            if (written >= 0 && k == 0) begin
              if (latency < ingress_first_min) ingress_first_min = latency;
              if (latency > ingress_first_max) ingress_first_max = latency;
            end else if (written >= 0) begin
              if (latency < ingress_add_min) ingress_add_min = latency;
              if (latency > ingress_add_max) ingress_add_max = latency;
            end
          end
          if (!egress_request[egress_port])
            fail($sformatf("egress %0d does not request a finished cell", egress_port));
          grant_percent[egress_port] = 100;
          wait_delivered(100);
        end
    if (ingress_first_max != ingress_first_min || ingress_add_max != ingress_add_min)
      fail($sformatf("ingress latency differs between partitions and banks: %0d..%0d first, %0d..%0d add",
                     ingress_first_min, ingress_first_max, ingress_add_min, ingress_add_max));
    if (egress_latency_max != egress_latency_min)
      fail($sformatf("egress latency differs: %0d..%0d", egress_latency_min, egress_latency_max));
    group_end();
  endtask

  // REPLAY AFTER RESET
  // A fixed set of rounds with fixed grants, started when every ingress port has become ready.
  // The port trace of each replay must equal the one recorded after the power-on reset, cycle
  // for cycle, so that state a reset left behind shows even where it leaves the sums right.
  localparam int TRACE_CYCLES = 320;

  typedef logic [4*(3 + 11 + 32)-1:0] port_sample_t;

  bit           trace_on = 0;
  int           beats_before_reset = 0;
  port_sample_t trace [$];
  port_sample_t reference_trace [$];
  offer_t       replay_offers [PORTS][$];
  logic [10:0]  replay_cells [$];

  function automatic port_sample_t port_sample();
    port_sample_t sample = '0;
    for (int p = 0; p < PORTS; p++) begin
      logic [31:0] folded = '0;
      for (int word = 0; word < 8; word++)
        folded ^= egress_data[p][32*word +: 32];
      sample = {sample, ingress_ready[p], egress_request[p], egress_valid[p], egress_cell[p], folded};
    end
    return sample;
  endfunction

  always @(negedge clk)
    if (trace_on)
      trace.push_back(port_sample());

  function automatic void make_replay();
    for (int partition = 0; partition < 4; partition++)
      for (int bank = 0; bank < BANKS; bank++)
        for (int egress_port = 0; egress_port < PORTS; egress_port++) begin
          logic [10:0] cell_id = make_cell(partition, bank, 40 + 4 * egress_port + partition);
          int count = 1 + (partition + bank + egress_port) % 3;
          replay_cells.push_back(cell_id);
          for (int k = 0; k < count; k++) begin
            offer_t offer;
            offer.idle = 1'b0;
            offer.header = {3'b000, 2'(egress_port), 8'(count), cell_id};
            offer.data = random_data(1);
            replay_offers[(partition + egress_port + k) % PORTS].push_back(offer);
          end
        end
  endfunction

  // Called at a falling edge at which every ingress port has just become ready.
  task automatic replay_and_compare(string after);
    int first_difference = -1;
    if (replay_cells.size() == 0)
      make_replay();
    @(posedge clk);
    for (int p = 0; p < PORTS; p++) begin
      grant_percent[p] = 100;
      foreach (replay_offers[p][i])
        port_queue[p].push_back(replay_offers[p][i]);
    end
    foreach (replay_cells[i])
      cell_rounds[replay_cells[i]]++;
    valid_percent = 100;
    grant_percent[3] = 0;
    trace.delete();
    trace_on = 1;
    wait_cycles(120);
    grant_percent[3] = 100;
    wait_cycles(TRACE_CYCLES - 120);
    trace_on = 0;
    if (reference_trace.size() == 0) begin
      reference_trace = trace;
      if (model.total_waiting() != 0 || queued_offers() != 0)
        fail($sformatf("replay not finished within %0d cycles", TRACE_CYCLES));
    end else begin
      foreach (trace[i])
        if (first_difference < 0 && (i >= reference_trace.size() || trace[i] != reference_trace[i]))
          first_difference = i;
      if (first_difference >= 0)
        fail($sformatf("ports %s differ from the power-on replay from cycle %0d of %0d on", after,
                       first_difference, TRACE_CYCLES));
    end
    wait_delivered(500);
  endtask

  // Grants stay high after the release, so any cell left over in an output FIFO or a
  // partition shows as a request or a beat that no finished cell accounts for.
  task automatic expect_nothing_left(int cycles);
    for (int p = 0; p < PORTS; p++)
      grant_percent[p] = 100;
    wait_cycles(cycles);
    if (beats != beats_before_reset)
      fail($sformatf("%0d beats after the reset with nothing contributed", beats - beats_before_reset));
  endtask

  // TESTS
  task automatic test_random_traffic(int seed);
    int phases = 16;
    group_begin("random multi-port traffic with random grants");
    if (seed % 2 == 0)
      multi_pool = 16;
    random_traffic = 1;
    for (int phase = 0; phase < phases; phase++) begin
      offer_percent = random_range(10, 60);
      valid_percent = random_range(50, 100);
      for (int p = 0; p < PORTS; p++)
        grant_percent[p] = random_percent(20) ? 0 : random_range(10, 100);
      wait_cycles(800);
    end
    drain_all();
    group_end();

    group_begin("error and completion counters after random traffic");
    check_counters("after random traffic");
    group_end();
  endtask

  task automatic test_back_to_back();
    logic [15:0] pairs [$];
    logic [79:0] chains [$];
    logic [255:0] first, second;

    group_begin("eight back-to-back contributions to one cell from one port");
    for (int k = 0; k < 32; k++) begin
      logic [10:0] cell_id = make_cell(k % 4, (k / 4) % BANKS, 100 + k);
      push_round(k % 4, cell_id, 8, (k + 1) % 4, 0);
      if (k % 4 == 3)
        wait_delivered(300);
    end
    group_end();

    group_begin("eight back-to-back contributions to one cell from four ports");
    for (int k = 0; k < 8; k++) begin
      logic [10:0] cell_id = make_cell(k % 4, (k / 4) % BANKS, 30 + k);
      for (int c = 0; c < 2; c++)
        for (int p = 0; p < PORTS; p++)
          push_offer(p, make_header(cell_id, 8, k % 4), random_data(1));
      cell_rounds[cell_id]++;
      wait_delivered(300);
    end
    for (int k = 0; k < 8; k++) begin
      logic [10:0] cell_id = make_cell(k % 4, k % BANKS, 40 + k);
      for (int c = 0; c < 2; c++)
        for (int p = 0; p < PORTS; p++)
          push_offer(p, make_header(cell_id, 8, k % 4), random_data(1));
      cell_rounds[cell_id]++;
    end
    wait_delivered(1000);
    group_end();

    group_begin("rounding, special values and flushing");
    // Pairs of BF16 values summed in one element each: ties on bit 16, overflow in the
    // sum and in the BF16 rounding, infinities, NaNs, zero signs, flushed inputs and underflow.
    pairs = '{16'h3F80, 16'h3B80,  16'h3F81, 16'h3B80,  16'h7F80, 16'h3F80,  16'h7F80, 16'hFF80,
              16'h7FA0, 16'h3F80,  16'h0040, 16'h0000,  16'h8000, 16'h8000,  16'h3F80, 16'hBF80,
              16'h7F7F, 16'h7F7F,  16'h7F7F, 16'h7B00,  16'h0080, 16'h8081,  16'hBFC0, 16'h3FC0,
              16'h8001, 16'h8000,  16'hFF81, 16'h3F80,  16'hFF80, 16'hFF7F,  16'h0000, 16'h8000,
              16'h4B80, 16'h3F80,  16'hCB00, 16'h3F00,  16'h3380, 16'hB380,  16'h0001, 16'h3F80};
    for (int round = 0; round * 16 < pairs.size() / 2; round++) begin
      logic [10:0] cell_id = make_cell(round % 4, 0, 60 + round);
      first = random_data(0);
      second = random_data(0);
      for (int e = 0; e < ELEMENTS; e++)
        if ((round * 16 + e) * 2 + 1 < pairs.size()) begin
          first[16*e +: 16] = pairs[(round * 16 + e) * 2];
          second[16*e +: 16] = pairs[(round * 16 + e) * 2 + 1];
        end
      push_offer(round % 4, make_header(cell_id, 2, 0), first);
      push_offer(round % 4, make_header(cell_id, 2, 0), second);
      cell_rounds[cell_id]++;
      push_offer(round % 4, make_header(make_cell(round % 4, 0, 70 + round), 1, 1), first);
      push_offer(round % 4, make_header(make_cell(round % 4, 0, 80 + round), 1, 2), second);
    end
    wait_delivered(500);
    group_end();

    group_begin("FP32 rounding seen through the BF16 result");
    // Each chain ends one FP32 unit below a BF16 tie, then adds half a unit or a little
    // more or less, so the FP32 rounding decides the BF16 result.
    chains = '{64'h3F81_3B80_B400_3380, 64'h3F80_3B80_B400_3380, 64'h3F81_3B80_B400_3381,
               64'h3F81_3B80_B400_337F, 64'hBF81_BB80_3400_B380, 64'h3F81_3B80_B400_3300,
               64'h4B00_3F00_3F80_3F00, 64'h3F83_3B80_B400_3380};
    for (int round = 0; round < 2; round++) begin
      logic [10:0] cell_id = make_cell(2, BANKS - 1, 64 + round);
      logic [255:0] step [4];
      for (int k = 0; k < 4; k++)
        for (int e = 0; e < ELEMENTS; e++)
          step[k][16*e +: 16] = chains[(e + round) % 8][16*(3-k) +: 16];
      for (int k = 0; k < 4; k++)
        push_offer(1, make_header(cell_id, 4, 2), step[k]);
      cell_rounds[cell_id]++;
    end
    wait_delivered(300);
    group_end();

    group_begin("alignment sticky and rounding sticky seen through the BF16 result");
    // Each chain ends on an FP32 sum whose low half sits at or next to 0x8000, where one unit
    // of FP32 error changes the BF16 result. The first round turns on the alignment sticky of
    // the stored sum's lowest bit (elements 0 to 7) and on the sticky of a difference that
    // loses one bit (elements 8 to 15). The second round has carry-out sums above a tie by
    // their lowest bit alone, and the first chains again in the other half. Zeros pad short
    // chains.
    chains = '{80'h4429_B4C0_38D6_B857_4490, 80'h3916_453D_C620_0000_0000,
               80'hBD62_33B5_3F36_BEE5_B3FE, 80'hB87E_C451_C488_0000_0000,
               80'h3FF5_33BE_C09F_0000_0000, 80'hB8EB_C4B3_4561_0000_0000,
               80'h4429_B4C0_38D6_B857_4490, 80'h3916_453D_C620_0000_0000,
               80'h40EE_B5D0_C211_0000_0000, 80'hB8DD_4400_3784_442F_B493,
               80'hC3D6_38AF_450F_0000_0000, 80'h3F7C_B4ED_C103_0000_0000,
               80'hB478_4056_B507_C197_3115, 80'h3215_3216_4080_B48C_4003,
               80'h3866_B64D_C1E0_4480_C3A9, 80'h3EB6_BF21_3458_4087_0000,
               80'h34B3_4260_3888_36CE_4477, 80'h3460_41C8_3789_4368_0000,
               80'h3413_3E48_3FFC_0000_0000, 80'h368D_40B8_426A_0000_0000,
               80'h3044_3229_3376_3D88_3F78, 80'h3764_364E_411C_4379_4010,
               80'h3882_389B_4370_44FB_0000, 80'h34B3_4260_3888_36CE_4477};
    for (int e = 0; e < 8; e++)
      chains.push_back(chains[e]);
    for (int partition = 0; partition < 4; partition++)
      for (int bank = 0; bank < BANKS; bank++)
        for (int round = 0; round < 2; round++) begin
          logic [10:0] cell_id = make_cell(partition, bank, 140 + round);
          for (int k = 0; k < 5; k++) begin
            for (int e = 0; e < ELEMENTS; e++)
              first[16*e +: 16] = chains[ELEMENTS * round + e][16*(4-k) +: 16];
            push_offer(partition, make_header(cell_id, 5, bank + 2 * round), first);
          end
          cell_rounds[cell_id]++;
        end
    wait_delivered(500);
    group_end();

    group_begin("sums with one low bit beside a BF16 tie, through busy banks");
    // Every element ends on 1.0 to 2.0 with 0x8000 plus one bit in the low half of its FP32
    // sum, or 0x8000 alone, so a low sum bit lost or stuck on its way through the bank flips
    // the BF16 result. Single cells for other ports go between the contributions, so that
    // results wait in the write-back buffers behind issues and egress reads.
    for (int round = 0; round < 32; round++)
      for (int partition = 0; partition < 4; partition++)
        for (int bank = 0; bank < BANKS; bank++) begin
          logic [10:0] cell_id = make_cell(partition, bank, 150 + round % 16);
          int port = (partition + round) % 4;
          logic [255:0] step [3];
          for (int e = 0; e < ELEMENTS; e++) begin
            int position = (round + e) % 16;
            logic sign = random_percent(50);
            step[0][16*e +: 16] = {sign, 8'd127, 7'(random32()) & 7'h7E};
            step[1][16*e +: 16] = {sign, 8'd119, 7'h00};
            step[2][16*e +: 16] = position == 15 ? 16'h0000 : {sign, 8'(104 + position), 7'h00};
          end
          for (int k = 0; k < 3; k++) begin
            push_offer(port, make_header(cell_id, 3, round % 4), step[k]);
            push_round(port, make_cell(partition, bank, 170 + 3 * (round % 16) + k), 1,
                       (round + 1) % 4, 0);
          end
          cell_rounds[cell_id]++;
        end
    wait_delivered(3000);
    group_end();

    group_begin("255 contributions to one cell from one port");
    push_round(2, make_cell(1, BANKS - 1, 90), 255, 3, 0);
    wait_delivered(3000);
    group_end();

    group_begin("counters after back-to-back traffic");
    check_counters("after back-to-back traffic");
    group_end();
  endtask

  // Twelve cells in the other bank fill the FIFO and staging register of egress 1 and leave
  // three waiting, so a cell held for egress 1 stays in its bank.
  task automatic fill_egress_one(int partition, int bank);
    grant_percent[1] = 0;
    beats_on_port[1] = 0;
    for (int k = 0; k < 12; k++)
      push_round(3, make_cell(partition, BANKS - 1 - bank, 40 + k), 1, 1, 0);
    wait_taken(200);
    wait_cycles(40);
  endtask

  task automatic release_egress_one();
    if (beats_on_port[1] != 0)
      fail("egress 1 delivered while its grants were held");
    grant_percent[1] = 100;
    wait_delivered(300);
    if (beats_on_port[1] != 14)
      fail($sformatf("egress 1 delivered %0d cells, expected 14", beats_on_port[1]));
  endtask

  task automatic test_queued_rounds();
    group_begin("second round two cycles behind the first, egress held (R2)");
    for (int gap = 1; gap <= 4; gap++) begin
      logic [10:0] cell_id = make_cell(gap % 4, gap % BANKS, 8);
      grant_percent[1] = 0;
      push_round(0, cell_id, 1, 1, 0);
      push_idle(0, gap - 1);
      push_round(0, cell_id, 1, 1, 0);
      wait_taken(200);
      wait_cycles(100);
      if (beats_on_port[1] != 0)
        fail("egress 1 delivered while its grants were held");
      grant_percent[1] = 100;
      wait_delivered(300);
      beats_on_port[1] = 0;
    end
    group_end();

    group_begin("two and three queued rounds of one cell, egress held");
    begin
      logic [10:0] two_rounds = make_cell(1, BANKS - 1, 20);
      logic [10:0] three_rounds = make_cell(2, 0, 21);
      int other_beats;
      grant_percent[2] = 0;
      push_round(2, two_rounds, 3, 2, 0);
      push_round(2, two_rounds, 2, 2, 0);
      push_round(1, three_rounds, 2, 2, 0);
      push_round(1, three_rounds, 3, 2, 0);
      push_round(1, three_rounds, 1, 2, 0);
      wait_cycles(100);
      // Other banks and ports keep flowing while the held rounds wait.
      other_beats = beats_on_port[0];
      for (int k = 0; k < 6; k++)
        push_round(3, make_cell(3, k % BANKS, 22 + k), 2, 0, 0);
      wait_cycles(300);
      if (beats_on_port[0] - other_beats != 6)
        fail($sformatf("%0d of 6 cells for a free egress port delivered while port 2 was held",
                       beats_on_port[0] - other_beats));
      if (beats_on_port[2] != 0)
        fail("egress 2 delivered while its grants were held");
      grant_percent[2] = 100;
      wait_delivered(500);
      if (beats_on_port[2] != 5)
        fail($sformatf("egress 2 delivered %0d rounds, expected 5", beats_on_port[2]));
    end
    group_end();

    group_begin("egress-read burst while a last contribution is being written (R1)");
    // Twelve cells per held port fill its output FIFO and staging register, so the
    // release makes bank 0 read cells for three ports in quick succession.
    for (int offset = -16; offset <= 8; offset++) begin
      logic [10:0] target = make_cell(0, 0, 100 + offset + 16);
      int last_take;
      for (int p = 0; p < 3; p++)
        grant_percent[p] = 0;
      grant_percent[3] = 100;
      for (int p = 0; p < 3; p++)
        for (int k = 0; k < 12; k++)
          push_round(p, make_cell(0, 0, 130 + 12 * p + k), 1, p, 0);
      wait_taken(300);
      wait_cycles(60);
      for (int k = 0; k < 3; k++)
        push_offer(3, make_header(target, 4, 3), random_data(0));
      cell_rounds[target]++;
      wait_taken(100);
      wait_cycles(20);
      if (offset < 0) begin
        for (int p = 0; p < 3; p++)
          grant_percent[p] = 100;
        wait_cycles(-offset);
        push_offer(3, make_header(target, 4, 3), random_data(0));
      end else begin
        push_offer(3, make_header(target, 4, 3), random_data(0));
        wait_taken(100);
        last_take = last_take_edge[3];
        while (cycle + 1 < last_take + offset)
          @(negedge clk);
      end
      for (int p = 0; p < 3; p++)
        grant_percent[p] = 100;
      wait_delivered(500);
    end
    group_end();

    group_begin("later round of a held cell entering at egress reads of other rows");
    // The held cell stays in its bank behind a full egress 1. Sixteen cells of the same bank
    // back up behind egress 0 with the bank queue empty. Egress 0 is then released and the
    // later round of the held cell enters the empty queue at each offset, so its lookup meets
    // the bank's egress reads of other rows.
    for (int partition = 0; partition < 4; partition++)
      for (int bank = 0; bank < BANKS; bank++)
        for (int offset = 0; offset <= 15; offset++) begin
          logic [10:0] held = make_cell(partition, bank, 10 + offset);
          grant_percent[0] = 0;
          fill_egress_one(partition, bank);
          push_round(1, held, 1, 1, 0);
          for (int k = 0; k < 16; k++)
            push_round(0, make_cell(partition, bank, 70 + k), 1, 0, 0);
          wait_taken(200);
          wait_cycles(40);
          push_idle(2, offset);
          push_round(2, held, 1, 1, 0);
          grant_percent[0] = 100;
          wait_taken(100);
          wait_cycles(30);
          release_egress_one();
        end
    group_end();

    group_begin("held cell and a row 128 apart, the later beat refilled from the queue's slots");
    // Six single cells go ahead of the later beat, so it reaches the head from the slots after
    // the row copies have shifted. In the first case the later round belongs to the held cell,
    // in the second the held cell is the row 128 above the later beat's.
    for (int partition = 0; partition < 4; partition++)
      for (int bank = 0; bank < BANKS; bank++)
        for (int upper = 0; upper < 2; upper++) begin
          int row = 24 + 8 * partition + 2 * bank + upper;
          logic [10:0] held = make_cell(partition, bank, row + 128 * upper);
          logic [10:0] later = make_cell(partition, bank, row);
          fill_egress_one(partition, bank);
          push_round(1, held, 1, 1, 0);
          wait_taken(100);
          wait_cycles(40);
          for (int k = 0; k < 6; k++)
            push_round(2, make_cell(partition, bank, 100 + k), 1, 0, 0);
          push_round(2, later, 1, 1, 0);
          wait_taken(100);
          wait_cycles(40);
          release_egress_one();
        end
    group_end();
  endtask

  task automatic test_single_cell_egress();
    group_begin("single cells with grants held high, each delivered once (R5)");
    for (int egress_port = 0; egress_port < PORTS; egress_port++)
      for (int partition = 0; partition < 4; partition++)
        for (int bank = 0; bank < BANKS; bank++) begin
          grant_percent[egress_port] = 100;
          push_round(partition, make_cell(partition, bank, 4 + egress_port), 1, egress_port, 0);
          wait_delivered(100);
        end
    group_end();

    group_begin("single cells with sparse grants, each delivered once (R5)");
    for (int k = 0; k < 48; k++) begin
      int egress_port = k % PORTS;
      grant_percent[egress_port] = 30;
      push_round(k % 4, make_cell((k / 4) % 4, k % BANKS, 12 + k), 1, egress_port, 0);
      wait_cycles(random_range(0, 12));
    end
    wait_delivered(1000);
    group_end();

    group_begin("more single cells than an output FIFO holds, grants held high (R5)");
    for (int k = 0; k < 40; k++)
      push_round(k % 4, make_cell(k % 4, (k / 4) % BANKS, 70 + k), 1, 0, 0);
    for (int p = 0; p < PORTS; p++)
      grant_percent[p] = 100;
    wait_delivered(2000);
    if (beats_on_port[0] < 40)
      fail("cells lost on egress 0");
    group_end();

    group_begin("counters after single-cell traffic");
    check_counters("after single cells");
    group_end();
  endtask

  task automatic test_workload();
    int batches = 40;
    int first_beat, rows_base = 16;
    real rate;

    measure_latencies();
    $display("FIGURE ingress_latency_cycles %0d", ingress_first_max > ingress_add_max ?
             ingress_first_max : ingress_add_max);
    $display("FIGURE egress_latency_cycles %0d", egress_latency_max);
    $display("FIGURE latency_spread_cycles %0d",
             max3(ingress_first_max - ingress_first_min, ingress_add_max - ingress_add_min,
                  egress_latency_max - egress_latency_min));

    group_begin("sustained rate, one cell in flight per bank, eight contributions each");
    for (int p = 0; p < PORTS; p++)
      grant_percent[p] = 100;
    valid_percent = 100;
    first_beat = beat_edges.size();
    for (int batch = 0; batch < batches; batch++)
      for (int k = 0; k < 8; k++)
        for (int bank = 0; bank < BANKS; bank++)
          for (int p = 0; p < PORTS; p++) begin
            logic [10:0] cell_id = make_cell(p, bank, rows_base + batch);
            push_offer(p, make_header(cell_id, 8, (2 * p + bank) % 4), random_data(0));
            if (k == 0)
              cell_rounds[cell_id]++;
          end
    wait_delivered(batches * 40);
    if (beat_edges.size() - first_beat != batches * 4 * BANKS)
      fail($sformatf("%0d of %0d workload cells delivered", beat_edges.size() - first_beat,
                     batches * 4 * BANKS));
    else begin
      // Steady state: the middle of the run, in steps of one cell per bank.
      int per_step = 4 * BANKS;
      int from = first_beat + 8 * per_step - 1;
      int to = first_beat + (batches - 8) * per_step - 1;
      rate = real'(beat_edges[to] - beat_edges[from]) / real'(batches - 16);
      $display("FIGURE cycles_per_eight_cells %0.2f", rate);
      if (BANKS == 2 && rate > 17.0)
        fail($sformatf("sustained rate %0.2f cycles per eight cells, limit 17", rate));
    end
    group_end();

    group_begin("counters after the workload");
    check_counters("after the workload");
    group_end();
  endtask

  function automatic int max3(int a, int b, int c);
    int m = a > b ? a : b;
    return m > c ? m : c;
  endfunction

  task automatic test_egress_backpressure();
    int total = 400;
    group_begin("egress 0 held until ingress stops, then released (R3)");
    grant_percent[0] = 0;
    for (int k = 0; k < total; k++) begin
      push_round((k / 3) % 4, make_cell(k % 4, (k / 4) % BANKS, k / (4 * BANKS)), 1, 0, 0);
    end
    while (cycle - last_any_take < 300)
      @(negedge clk);
    if (queued_offers() == 0)
      fail($sformatf("all %0d cells for a held port were taken; ingress never stopped", total));
    for (int p = 0; p < PORTS; p++)
      if (port_queue[p].size() > 0 && ingress_ready[p])
        fail($sformatf("ingress %0d still ready with a held port", p));
    if (!egress_request[0])
      fail("egress 0 not requesting while held with finished cells");
    if (beats_on_port[0] != 0)
      fail("egress 0 delivered without a grant");
    $display("NOTE ingress stopped after %0d of %0d cells", takes, total);
    grant_percent[0] = 100;
    wait_delivered(5000);
    if (beats_on_port[0] != total)
      fail($sformatf("egress 0 delivered %0d cells, expected %0d", beats_on_port[0], total));
    group_end();

    group_begin("counters after backpressure");
    check_counters("after backpressure");
    group_end();
  endtask

  task automatic test_egress_capacity();
    // Output FIFO 8, staging register 1, completion queue 8, bank queue 8, ingress port 2.
    int capacity = 27;
    int extra = 5;
    int run = 0;

    group_begin("cells one ingress port can send toward a held egress port");
    for (int partition = 0; partition < 4; partition++)
      for (int bank = 0; bank < BANKS; bank++)
        for (int egress_port = 0; egress_port < PORTS; egress_port++) begin
          int port = run % PORTS;
          int taken_before = takes;
          int delivered_before = beats_on_port[egress_port];
          int start = cycle;
          int quiet = 0;
          int accepted;
          run++;

          grant_percent[egress_port] = 0;
          for (int k = 0; k < capacity + extra; k++)
            push_round(port, make_cell(partition, bank, 10 + k), 1, egress_port, 0);
          while (quiet < 200) begin
            @(negedge clk);
            quiet = ingress_ready[port] ? 0 : quiet + 1;
            if (cycle - start > 2000) begin
              fail($sformatf("ingress %0d still ready %0d cycles after egress %0d was held", port,
                             cycle - start, egress_port));
              break;
            end
          end
          accepted = takes - taken_before;
          if (accepted != capacity)
            fail($sformatf("partition %0d bank %0d: ingress %0d took %0d cells for held egress %0d, expected %0d",
                           partition, bank, port, accepted, egress_port, capacity));
          if (!egress_request[egress_port])
            fail($sformatf("egress %0d not requesting while held with finished cells", egress_port));
          if (beats_on_port[egress_port] != delivered_before)
            fail($sformatf("egress %0d delivered without a grant", egress_port));

          grant_percent[egress_port] = 100;
          wait_delivered(1000);
          if (beats_on_port[egress_port] - delivered_before != capacity + extra)
            fail($sformatf("egress %0d delivered %0d cells, expected %0d", egress_port,
                           beats_on_port[egress_port] - delivered_before, capacity + extra));
        end
    $display("NOTE %0d capacity runs, every bank of every partition toward every egress port", run);
    group_end();

    group_begin("counters after the capacity runs");
    check_counters("after the capacity runs");
    group_end();
  endtask

  task automatic test_error_counts();
    logic [10:0] cell_id;
    group_begin("count zero is dropped and counted");
    cell_id = make_cell(0, 0, 3);
    push_offer(0, make_header(cell_id, 0, 0), random_data(0));
    push_round(0, cell_id, 3, 0, 0);
    port_queue[0].insert(2, '{idle: 1'b0, header: make_header(cell_id, 0, 0), data: random_data(0)});
    push_offer(1, make_header(make_cell(1, BANKS - 1, 3), 0, 1), random_data(0));
    wait_delivered(300);
    check_counters("after count-zero contributions");
    group_end();

    group_begin("count mismatch is dropped and counted");
    cell_id = make_cell(2, BANKS - 1, 5);
    push_round(2, cell_id, 4, 2, 0);
    port_queue[2].insert(1, '{idle: 1'b0, header: make_header(cell_id, 5, 2), data: random_data(0)});
    port_queue[2].insert(3, '{idle: 1'b0, header: make_header(cell_id, 1, 2), data: random_data(0)});
    wait_delivered(300);
    // A new round behind a finished sum that waits for egress is no mismatch.
    grant_percent[3] = 0;
    cell_id = make_cell(3, 0, 6);
    push_round(3, cell_id, 2, 3, 0);
    push_round(3, cell_id, 5, 3, 0);
    wait_taken(300);
    wait_cycles(50);
    grant_percent[3] = 100;
    wait_delivered(300);
    check_counters("after mismatches");
    group_end();

    group_begin("cells with cell[10] high");
    for (int p = 0; p < PORTS; p++) begin
      cell_id = out_of_range_cell(p, 200 + p);
      push_offer(p, make_header(cell_id, 2, p), random_data(1));
      push_offer(p, make_header(cell_id, 2, p), random_data(1));
      if (BANKS == 2)
        cell_rounds[cell_id]++;
    end
    wait_delivered(300);
    check_counters(BANKS == 1 ? "after out-of-range cells" : "after high cells");
    group_end();

    group_begin("counters clear on write");
    clear_counters();
    check_counters("after clearing");
    group_end();
  endtask

  task automatic test_register_access();
    logic [31:0] rdata;
    logic [11:0] unmapped [8] = '{12'h030, 12'h01C, 12'h024, 12'h028, 12'h040, 12'h100,
                                  12'h800, 12'hFFC};

    group_begin("reset values");
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    check_config("after reset");
    apb_expect(ADDR_SCRATCH, 32'h0, "SCRATCH");
    check_counters("after reset");
    group_end();

    group_begin("SCRATCH read and write, address bits [1:0] ignored");
    apb_write(ADDR_SCRATCH, 32'hFFFF_FFFF);
    apb_expect(ADDR_SCRATCH, 32'hFFFF_FFFF, "SCRATCH");
    apb_write(ADDR_SCRATCH | 12'h1, 32'hA5A5_5A5A);
    apb_expect(ADDR_SCRATCH | 12'h3, 32'hA5A5_5A5A, "SCRATCH through address 0x00B");
    apb_write(ADDR_SCRATCH | 12'h2, 32'h0123_4567);
    apb_expect(ADDR_SCRATCH, 32'h0123_4567, "SCRATCH");
    apb_expect(ADDR_ID | 12'h2, ID_VALUE, "ID through address 0x002");
    group_end();

    group_begin("STATUS: write one to clear, other bits read 0, address bits [1:0] ignored");
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after writing ones with the bit clear");
    send_count_zero(1);
    apb_expect(ADDR_STATUS | 12'h3, 32'h1, "STATUS through address 0x00F after a drop");
    apb_write(ADDR_STATUS, 32'hFFFF_FFFE);
    apb_expect(ADDR_STATUS, 32'h1, "STATUS after a write with bit 0 low");
    apb_write(ADDR_STATUS | 12'h2, 32'h0000_0001);
    model.dropped = 0;
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after a write of one through address 0x00E");
    check_counters("after the STATUS writes");
    group_end();

    group_begin("writes to read-only registers");
    apb_write(ADDR_ID, 32'h0, 1);
    apb_write(ADDR_CONFIG, 32'hFFFF_FFFF, 1);
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    check_config("after a write");
    group_end();

    group_begin("unmapped addresses");
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], rdata, 1);
      apb_write(unmapped[i], 32'hDEAD_BEEF, 1);
    end
    apb_expect(ADDR_SCRATCH, 32'h0123_4567, "SCRATCH after unmapped writes");
    check_counters("after unmapped writes");
    group_end();

    group_begin("counters count and clear");
    for (int k = 0; k < 5; k++) begin
      logic [10:0] cell_id = make_cell(k % 4, k % BANKS, 40 + k);
      push_offer(k % 4, make_header(cell_id, 0, 0), random_data(0));
      push_round(k % 4, cell_id, 3, k % 4, 0);
      port_queue[k % 4].insert(port_queue[k % 4].size() - 1,
                               '{idle: 1'b0, header: make_header(cell_id, 7, 0), data: random_data(0)});
    end
    if (BANKS == 1)
      push_offer(0, make_header(out_of_range_cell(0, 9), 1, 0), random_data(0));
    wait_delivered(500);
    check_counters("after events");
    clear_counters();
    check_counters("after clearing");
    group_end();

    group_begin("counters past one byte, each cleared alone");
    begin
      int events = 300;
      logic [11:0] order [4] = '{ADDR_CELLS_DONE, ADDR_ERR_COUNT_ZERO, ADDR_ERR_RANGE, ADDR_ERR_MISMATCH};
      for (int k = 0; k < events; k++)
        push_offer(k % 4, make_header(make_cell(k % 4, 0, 2), 0, 0), random_data(0));
      // Each port holds a round open and sends it counts that differ, in its own order.
      for (int p = 0; p < PORTS; p++) begin
        logic [10:0] cell_id = make_cell(p, BANKS - 1, 3);
        push_offer(p, make_header(cell_id, 2, p), random_data(0));
        for (int k = 0; k < events / PORTS; k++)
          push_offer(p, make_header(cell_id, 3 + k % 200, p), random_data(0));
        push_offer(p, make_header(cell_id, 2, p), random_data(0));
        cell_rounds[cell_id]++;
      end
      for (int k = 0; k < events; k++)
        push_round(k % 4, make_cell(k % 4, (k / 4) % BANKS, 160 + k / (4 * BANKS)), 1, k % 4, 0);
      if (BANKS == 1)
        for (int k = 0; k < events; k++)
          push_offer(k % 4, make_header(out_of_range_cell(k % 4, k % 256), 1, 0), random_data(0));
      wait_delivered(3000);
      check_counters("past one byte");
      foreach (order[i]) begin
        apb_write(order[i], 32'h0);
        case (order[i])
          ADDR_ERR_COUNT_ZERO: model.err_count_zero = 0;
          ADDR_ERR_MISMATCH:   model.err_mismatch = 0;
          ADDR_ERR_RANGE:      model.err_range = 0;
          default:             model.cells_done = 0;
        endcase
        check_counters($sformatf("after clearing %h alone", order[i]));
      end
    end
    group_end();

    group_begin("counter cleared while events arrive");
    begin
      int before_clear, after_clear;
      logic [31:0] counted;
      for (int k = 0; k < 400; k++)
        push_offer(k % 4, make_header(make_cell(k % 4, 0, 1), 0, 0), random_data(0));
      wait_cycles(20);
      before_clear = takes;
      apb_write(ADDR_ERR_COUNT_ZERO, 32'h0);
      after_clear = takes;
      wait_taken(1000);
      wait_cycles(50);
      apb_read(ADDR_ERR_COUNT_ZERO, counted);
      if (counted < takes - after_clear || counted > takes - before_clear)
        fail($sformatf("ERR_COUNT_ZERO %0d after a clear, expected %0d to %0d", counted,
                       takes - after_clear, takes - before_clear));
      clear_counters();
    end
    group_end();
  endtask

  task automatic test_core_reset();
    logic [31:0] rdata;
    bit slverr, ended;

    group_begin("replay after the power-on reset");
    replay_and_compare("after the power-on reset");
    group_end();

    group_begin("core reset in mid-traffic with full bank queues (R14)");
    apb_write(ADDR_SCRATCH, 32'h5A5A_0001);
    for (int p = 0; p < PORTS; p++)
      grant_percent[p] = 0;
    for (int k = 0; k < 120; k++)
      push_round(k % 4, make_cell(0, 0, k), 1, k % 2, 0);
    random_traffic = 1;
    offer_percent = 40;
    wait_cycles(400);
    if (queued_offers() == 0)
      fail("ingress never backed up before the core reset");
    fork
      begin
        apb_access(1'b0, ADDR_SCRATCH, '0, rdata, slverr, ended);
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        #1.3;
        assert_core_reset();
        random_traffic = 0;
        for (int p = 0; p < PORTS; p++)
          grant_percent[p] = 100;
      end
    join
    if (!ended || !slverr || rdata != 0)
      fail($sformatf("APB read pending at core reset ended %0d pslverr %0d data %h", ended, slverr, rdata));
    wait_cycles(6);
    at_pclk_offset(2.0);
    release_core_reset();
    apb_access(1'b0, ADDR_SCRATCH, '0, rdata, slverr, ended);
    if (!ended || !slverr || rdata != 0)
      fail($sformatf("APB read starting just after core reset ended %0d pslverr %0d data %h",
                     ended, slverr, rdata));
    wait_core_ready();
    repeat (10) @(posedge pclk);
    apb_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after core reset");
    check_config("after core reset");
    check_counters("after core reset");
    for (int k = 0; k < 120; k++) begin
      push_offer(k % 4, make_header(make_cell(0, 0, k), 2, (k + 1) % 4), random_data(1));
      push_offer((k + 1) % 4, make_header(make_cell(0, 0, k), 2, (k + 1) % 4), random_data(1));
      cell_rounds[make_cell(0, 0, k)]++;
    end
    wait_delivered(3000);
    check_counters("after traffic following core reset");
    group_end();

    group_begin("core reset in mid-traffic with random grants");
    random_traffic = 1;
    for (int p = 0; p < PORTS; p++)
      grant_percent[p] = 50;
    wait_cycles(700);
    #(period_ns * 0.37);
    assert_core_reset();
    random_traffic = 0;
    wait_cycles(3);
    release_core_reset();
    wait_core_ready();
    random_traffic = 1;
    wait_cycles(600);
    drain_all();
    repeat (10) @(posedge pclk);
    check_counters("after the second core reset");
    group_end();

    group_begin("rst_n pulse after four accesses with one pending (R8)");
    apb_write(ADDR_SCRATCH, 32'h1111_1111);
    apb_expect(ADDR_SCRATCH, 32'h1111_1111, "SCRATCH");
    apb_write(ADDR_SCRATCH, 32'h2222_2222);
    apb_expect(ADDR_SCRATCH, 32'h2222_2222, "SCRATCH");
    fork
      apb_access(1'b1, ADDR_SCRATCH, 32'h3333_3333, rdata, slverr, ended);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #3.0;
        assert_core_reset();
        #1.0;
        release_core_reset();
      end
    join
    if (!ended || !slverr)
      fail($sformatf("APB write pending at the rst_n pulse ended %0d pslverr %0d", ended, slverr));
    wait_core_ready();
    repeat (10) @(posedge pclk);
    apb_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after the rst_n pulse");
    apb_expect(ADDR_ID, ID_VALUE, "ID after the rst_n pulse");
    apb_write(ADDR_SCRATCH, 32'h4444_4444);
    apb_expect(ADDR_SCRATCH, 32'h4444_4444, "SCRATCH after the rst_n pulse");
    push_round(1, make_cell(1, 0, 7), 3, 2, 0);
    wait_delivered(300);
    group_end();

    group_begin("core reset with a contribution in every bank pipeline");
    for (int delay = 1; delay <= 8; delay++) begin
      for (int p = 0; p < PORTS; p++)
        for (int bank = 0; bank < BANKS; bank++)
          push_offer(p, make_header(make_cell(p, bank, 30), 2, p), random_data(0));
      wait_taken(100);
      wait_cycles(delay);
      assert_core_reset();
      wait_cycles(2);
      release_core_reset();
      wait_core_ready();
      // A surviving round would drop the count-1 contribution as a mismatch.
      for (int p = 0; p < PORTS; p++)
        for (int bank = 0; bank < BANKS; bank++) begin
          push_round(p, make_cell(p, bank, 30), 1, p, 0);
          push_round((p + 1) % PORTS, make_cell(p, bank, 31), 2, (p + 2) % PORTS, 1);
        end
      wait_delivered(500);
    end
    repeat (10) @(posedge pclk);
    check_counters("after resets with contributions in flight");
    group_end();

    group_begin("core reset with every unit busy and egress held, at several points (R14)");
    for (int point = 0; point < 6; point++) begin
      int settle [6] = '{6, 23, 61, 140, 260, 420};
      for (int p = 0; p < PORTS; p++)
        grant_percent[p] = 0;
      for (int k = 0; k < 256; k++)
        push_round((k + point) % PORTS, make_cell(k % 4, (k / 4) % BANKS, 60 + k / 8), 1 + k % 3,
                   (k / 8) % PORTS, 0);
      wait_cycles(settle[point]);
      if (point == 5) begin
        for (int p = 0; p < PORTS; p++)
          if (!egress_request[p])
            fail($sformatf("egress %0d holds no cell before the reset", p));
        if (queued_offers() == 0)
          fail("ingress not backed up before the reset");
      end
      #(period_ns * (0.15 + 0.14 * point));
      assert_core_reset();
      beats_before_reset = beats;
      for (int p = 0; p < PORTS; p++)
        grant_percent[p] = 100;
      wait_cycles(2 + point);
      #(period_ns * 0.25);
      release_core_reset();
      wait_core_ready();
      expect_nothing_left(40);
      replay_and_compare($sformatf("after the reset at point %0d", point));
    end
    group_end();

    group_begin("core reset of a single clk edge in test mode, during traffic");
    test_mode = 1'b1;
    for (int point = 0; point < 12; point++) begin
      if (point % 2 == 0) begin
        // single-contribution rounds keep every bank pipeline issuing lasts
        for (int p = 0; p < PORTS; p++)
          grant_percent[p] = 100;
        for (int k = 0; k < 128; k++)
          push_round((k + k / 8) % 4, make_cell(k % 4, (k / 4) % BANKS, 150 + k / 8), 1, (k / 2) % 4, 0);
        wait_cycles(30 + point);
      end else begin
        random_traffic = 1;
        offer_percent = 60;
        for (int p = 0; p < PORTS; p++)
          grant_percent[p] = 60 + 10 * p;
        wait_cycles(90 + 23 * point);
      end
      // A 1 ns pulse that starts less than 0.43 ns after a falling edge holds exactly one
      // rising edge.
      #(period_ns * (0.05 + 0.03 * point));
      assert_core_reset();
      random_traffic = 0;
      beats_before_reset = beats;
      #1.0;
      release_core_reset();
      wait_core_ready(TEST_MODE_READY_EDGES, TEST_MODE_READY_EDGES);
      expect_nothing_left(40);
      replay_and_compare($sformatf("after the test-mode reset at point %0d", point));
    end
    test_mode = 1'b0;
    group_end();
  endtask

  task automatic send_count_zero(int count);
    for (int k = 0; k < count; k++)
      push_offer(k % 4, make_header(make_cell(k % 4, 0, 9), 0, 0), random_data(0));
    wait_taken(500);
    wait_cycles(60);
  endtask

  task automatic test_apb_reset();
    logic [31:0] rdata, previous;
    bit slverr, ended;
    int access_cycles, start;

    group_begin("APB reset in mid-traffic");
    apb_write(ADDR_SCRATCH, 32'hCAFE_0001);
    access_cycles = apb_access_cycles;
    random_traffic = 1;
    for (int p = 0; p < PORTS; p++)
      grant_percent[p] = 70;
    wait_cycles(300);
    at_pclk_offset(3.0);
    assert_apb_reset();
    wait_cycles(60);
    at_pclk_offset(2.0);
    release_apb_reset();
    apb_access(1'b0, ADDR_SCRATCH, '0, rdata, slverr, ended);
    if (!ended || slverr || rdata != 32'hCAFE_0001)
      fail($sformatf("read in the first pclk cycle after presetn ended %0d pslverr %0d data %h",
                     ended, slverr, rdata));
    else if (apb_access_cycles > access_cycles + 20)
      fail($sformatf("access after presetn took %0d pclk cycles, %0d without a reset", apb_access_cycles,
                     access_cycles));
    wait_cycles(300);
    drain_all();
    check_counters("after APB reset in mid-traffic");
    group_end();

    group_begin("presetn pulse after four accesses with one pending (R8)");
    apb_write(ADDR_ERR_COUNT_ZERO, 32'h0);
    model.err_count_zero = 0;
    apb_expect(ADDR_ERR_COUNT_ZERO, 32'h0, "ERR_COUNT_ZERO");
    apb_write(ADDR_SCRATCH, 32'h5555_5555);
    apb_expect(ADDR_SCRATCH, 32'h5555_5555, "SCRATCH");
    send_count_zero(5);
    fork
      apb_access(1'b0, ADDR_ERR_COUNT_ZERO, '0, rdata, slverr, ended);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #3.0;
        assert_apb_reset();
        #1.0;
        release_apb_reset();
      end
    join
    if (ended)
      fail("APB access pending at the presetn pulse returned a response");
    send_count_zero(3);
    apb_expect(ADDR_ERR_COUNT_ZERO, 32'd8, "ERR_COUNT_ZERO after the presetn pulse");
    apb_expect(ADDR_SCRATCH, 32'h5555_5555, "SCRATCH after the presetn pulse");
    apb_expect(ADDR_ID, ID_VALUE, "ID after the presetn pulse");
    group_end();

    group_begin("presetn just before a clk edge, command FIFO empty");
    for (int k = 0; k < 8; k++) begin
      apb_write(ADDR_ERR_COUNT_ZERO, 32'h0);
      model.err_count_zero = 0;
      repeat (6) @(posedge pclk);
      send_count_zero(k + 1);
      @(posedge pclk);
      #(1.0 + 0.7 * k);
      @(posedge clk);
      #(period_ns - 0.05);
      assert_apb_reset();
      #(1.0 + 2.0 * k);
      release_apb_reset();
      send_count_zero(2);
      apb_expect(ADDR_ERR_COUNT_ZERO, k + 3, "ERR_COUNT_ZERO after presetn");
    end
    group_end();

    group_begin("presetn at each core cycle of an access");
    apb_write(ADDR_SCRATCH, 32'h0);
    start = cycle;
    apb_write(ADDR_SCRATCH, 32'h0);
    access_cycles = cycle - start + 2;
    previous = 0;
    for (int k = 0; k <= access_cycles; k++) begin
      logic [31:0] value = 32'h7700_0000 + k;
      fork
        apb_access(1'b1, ADDR_SCRATCH, value, rdata, slverr, ended);
        begin
          @(negedge pclk);
          @(posedge clk);
          repeat (k) @(posedge clk);
          #(period_ns * 0.4);
          assert_apb_reset();
          #1.5;
          release_apb_reset();
        end
      join
      apb_expect(ADDR_ID, ID_VALUE, $sformatf("ID after presetn at core cycle %0d", k));
      apb_read(ADDR_SCRATCH, rdata);
      if (rdata != value && rdata != previous)
        fail($sformatf("SCRATCH %h after presetn at core cycle %0d, expected %h or %h", rdata, k,
                       previous, value));
      check_config("after presetn");
      previous = rdata;
    end
    group_end();
  endtask

  task automatic test_scan_shift_reset();
    int shift_cycles [3] = '{300, 450, 700};
    bit apb_before_apb_reset = $test$plusargs("apb_before_apb_reset");

    // Run alone, the power-on replay is recorded here; after test_core_reset it already exists.
    if (reference_trace.size() == 0) begin
      group_begin("replay after the power-on reset");
      replay_and_compare("after the power-on reset");
      group_end();
    end

    for (int round = 0; round < 3; round++) begin
      group_begin($sformatf("core reset after %0d cycles of scan shift, test_mode %0d, cells held before",
                            shift_cycles[round], round != 1));

      // Leave cells, sums and a register value behind, which the shift then scrambles.
      apb_write(ADDR_SCRATCH, 32'h5CA0_0000 + round);
      for (int p = 0; p < PORTS; p++)
        grant_percent[p] = 0;
      for (int k = 0; k < 64; k++)
        push_round(k % 4, make_cell(k % 4, (k / 4) % BANKS, 180 + k / 8), 1 + k % 3, (k + round) % 4, 0);
      wait_cycles(200);

      // Shift. The monitors rest until the core reset has acted, and the APB port stays idle.
      @(negedge clk);
      armed = 0;
      core_in_reset = 1;
      for (int p = 0; p < PORTS; p++)
        port_queue[p].delete();
      test_mode = round != 1;
      scan_en = 1'b1;
      scan_shift = 1;
      apb_after_shift = 1;
      wait_cycles(shift_cycles[round]);
      scan_shift = 0;
      scan_en = 1'b0;
      test_mode = 1'b0;
      scan_in = '0;
      for (int p = 0; p < PORTS; p++) begin
        ingress_valid[p] = 1'b0;
        egress_grant[p] = 1'b0;
      end
      wait_cycles(3);

      // Core reset in functional mode, as after any other power-up.
      #(period_ns * 0.3);
      assert_core_reset();
      beats_before_reset = beats;
      @(negedge clk);
      armed = 1;
      wait_cycles(4);
      release_core_reset();
      wait_core_ready();
      expect_nothing_left(40);
      // Chain 8 runs on pclk, so shift also scrambles the APB half of the crossing, which
      // rst_n does not reset. APB accesses before presetn can hang in the netlist, and
      // +apb_before_apb_reset keeps that order as a known miss.
      if (apb_before_apb_reset) begin
        repeat (10) @(posedge pclk);
        apb_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after scan shift and core reset");
        apb_expect(ADDR_ID, ID_VALUE, "ID after scan shift and core reset");
        check_config("after scan shift and core reset");
        check_counters("after scan shift and core reset");
      end
      replay_and_compare("after scan shift and core reset");
      group_end();

      group_begin($sformatf("APB registers after scan shift %0d and an APB reset as well", round));
      at_pclk_offset(3.0);
      assert_apb_reset();
      repeat (3) @(posedge pclk);
      #2.0;
      release_apb_reset();
      apb_after_shift = 0;
      repeat (20) @(posedge pclk);
      apb_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after scan shift and both resets");
      apb_expect(ADDR_ID, ID_VALUE, "ID after scan shift and both resets");
      check_config("after scan shift and both resets");
      check_counters("after scan shift and both resets");
      group_end();

      group_begin($sformatf("random traffic after scan shift %0d", round));
      random_traffic = 1;
      for (int phase = 0; phase < 4; phase++) begin
        offer_percent = random_range(20, 60);
        for (int p = 0; p < PORTS; p++)
          grant_percent[p] = random_range(30, 100);
        wait_cycles(600);
      end
      drain_all();
      check_counters($sformatf("after traffic following scan shift %0d", round));
      group_end();
    end
  endtask

  // STATUS
  // Kinds of drop: 0 count zero, 1 count mismatch, 2 cell out of range (one-bank build only).
  localparam int DROP_KINDS = BANKS == 1 ? 3 : 2;
  localparam int STREAM = 100;

  function automatic logic [11:0] drop_counter(int kind);
    return kind == 0 ? ADDR_ERR_COUNT_ZERO : kind == 1 ? ADDR_ERR_MISMATCH : ADDR_ERR_RANGE;
  endfunction

  // A mismatch needs a round in progress, which is opened here and closed by close_round.
  function automatic logic [10:0] drop_cell(int kind, int partition);
    if (kind == 2)
      return out_of_range_cell(partition, 13);
    return make_cell(partition, kind == 0 ? 0 : BANKS - 1, 11 + kind);
  endfunction

  function automatic void push_drop(int kind, int port, int partition);
    push_offer(port, make_header(drop_cell(kind, partition), kind == 1 ? 3 : kind == 0 ? 0 : 1, port),
               random_data(0));
  endfunction

  task automatic open_round(int port, int partition);
    push_offer(port, make_header(drop_cell(1, partition), 2, port), random_data(0));
    wait_taken(100);
    wait_cycles(20);
  endtask

  task automatic close_round(int port, int partition);
    push_offer(port, make_header(drop_cell(1, partition), 2, port), random_data(0));
    cell_rounds[drop_cell(1, partition)]++;
    wait_delivered(300);
  endtask

  task automatic set_counter_model(int kind, int unsigned value);
    case (kind)
      0:       model.err_count_zero = value;
      1:       model.err_mismatch = value;
      default: model.err_range = value;
    endcase
  endtask

  // Waits for a falling pclk edge 10 ns before the one at which the next access raises
  // apb_psel, such that every pclk rising edge of the access lies 0.22 to 0.28 or 0.72 to 0.78
  // of a clk period after a clk rising edge. Accesses started this way take their effect at the
  // same number of clk edges after their start.
  task automatic wait_aligned_start(output int start);
    forever begin
      real phase;
      @(negedge pclk);
      phase = ($realtime + 15.0) / period_ns - 0.5;
      phase = phase - $floor(phase);
      if (phase >= 0.22 && phase < 0.24)
        break;
    end
    start = cycle;
  endtask

  // A stream of drops of one kind, one at each edge from start + 1 to start + STREAM, with a
  // clearing write of their counter in the middle. The count that survives the write gives the
  // offset from the aligned start to the take whose drop is counted at the write's edge.
  task automatic calibrate_clear(int kind, int port, int partition, output int offset);
    int start;
    logic [31:0] counted;
    if (kind == 1)
      open_round(port, partition);
    take_from[port] = 1 << 30;
    for (int k = 0; k < STREAM; k++)
      push_drop(kind, port, partition);
    wait_aligned_start(start);
    take_from[port] = start + 1;
    take_until[port] = start + STREAM;
    take_edges[port].delete();
    record_takes = 1;
    apb_write(drop_counter(kind), 32'h0);
    while (cycle < start + STREAM + 60)
      @(negedge clk);
    record_takes = 0;
    take_from[port] = 0;
    take_until[port] = -1;
    if (take_edges[port].size() != STREAM || take_edges[port][0] != start + 1 ||
        take_edges[port][STREAM - 1] != start + STREAM)
      fail($sformatf("drop stream of kind %0d took %0d beats, not one at every edge", kind,
                     take_edges[port].size()));
    apb_read(drop_counter(kind), counted);
    if (counted == 0 || counted >= STREAM)
      fail($sformatf("clearing write of kind %0d left %0d of %0d drops, not inside the stream", kind,
                     counted, STREAM));
    set_counter_model(kind, counted);
    offset = STREAM + 1 - int'(counted);
    $display("NOTE kind %0d: the drop taken %0d edges after the aligned start is counted at the clearing edge",
             kind, offset);
    if (kind == 1)
      close_round(port, partition);
  endtask

  // One drop taken at start + offset + shift, and a clearing write of STATUS from an aligned
  // start. The bit must stay set for a drop counted at the write's edge or later.
  task automatic clear_with_drop(int kind, int port, int partition, int offset, int shift);
    int start;
    bit expected = shift >= 0;
    if (!model.dropped) begin
      push_drop(0, port, partition);
      wait_taken(100);
      wait_cycles(40);
    end
    if (kind == 1)
      open_round(port, partition);
    take_from[port] = 1 << 30;
    push_drop(kind, port, partition);
    wait_aligned_start(start);
    take_from[port] = start + offset + shift;
    take_until[port] = start + offset + shift;
    apb_write(ADDR_STATUS, 32'h1);
    while (cycle < start + offset + 60)
      @(negedge clk);
    take_from[port] = 0;
    take_until[port] = -1;
    if (last_take_edge[port] != start + offset + shift)
      fail($sformatf("drop of kind %0d taken at edge %0d, not %0d", kind, last_take_edge[port] - start,
                     offset + shift));
    model.dropped = expected;
    apb_expect(ADDR_STATUS, 32'(expected), $sformatf("STATUS after a clear with a drop of kind %0d in partition %0d %0d edges from the clearing edge",
                                                       kind, partition, shift));
    if (kind == 1)
      close_round(port, partition);
  endtask

  task automatic test_status();
    int offsets [3];

    group_begin("DROPPED set by each kind of drop in every partition, cleared by a write of one");
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    for (int partition = 0; partition < 4; partition++)
      for (int kind = 0; kind < 3; kind++) begin
        int port = (partition + kind) % PORTS;
        if (kind == 1)
          open_round(port, partition);
        if (kind < DROP_KINDS)
          push_drop(kind, port, partition);
        else
          push_round(port, make_cell(partition, 0, 128 + 13), 1, port, 0);
        wait_delivered(300);
        if (kind == 1)
          close_round(port, partition);
        check_counters($sformatf("after a drop of kind %0d in partition %0d", kind, partition));
        apb_write(ADDR_STATUS, 32'h1);
        model.dropped = 0;
        apb_expect(ADDR_STATUS, 32'h0, "STATUS after a write of one");
      end
    group_end();

    group_begin("drop at the clearing edge of STATUS, at the edge before and at the edge after");
    for (int kind = 0; kind < DROP_KINDS; kind++) begin
      int again;
      calibrate_clear(kind, kind, kind, offsets[kind]);
      calibrate_clear(kind, kind, kind, again);
      if (again != offsets[kind])
        fail($sformatf("clearing edge of kind %0d moved from %0d to %0d edges after an aligned start",
                       kind, offsets[kind], again));
    end
    for (int partition = 0; partition < 4; partition++)
      for (int shift = -1; shift <= 1; shift++)
        clear_with_drop(0, partition, partition, offsets[0], shift);
    for (int kind = 1; kind < DROP_KINDS; kind++)
      for (int shift = -1; shift <= 1; shift++)
        clear_with_drop(kind, kind, kind, offsets[kind], shift);
    check_counters("after the clears at drops");
    group_end();

    group_begin("DROPPED across core resets, with accesses and a drop right after them");
    for (int mode = 0; mode < 2; mode++) begin
      logic [31:0] rdata;
      bit slverr, ended;
      realtime released;
      int first_ready = mode == 1 ? TEST_MODE_READY_EDGES : READY_EDGES;
      test_mode = mode == 1;
      send_count_zero(1);
      apb_expect(ADDR_STATUS, 32'h1, "STATUS before the core reset");

      // An access starting as rst_n rises ends in error, and one ten pclk cycles later reads the
      // reset value.
      assert_core_reset();
      wait_cycles(4);
      at_pclk_offset(2.0);
      release_core_reset();
      released = $realtime;
      fork
        wait_core_ready(first_ready, mode == 1 ? first_ready : first_ready + 1);
        begin
          apb_access(1'b0, ADDR_STATUS, '0, rdata, slverr, ended);
          if (!ended || !slverr || rdata != 0)
            fail($sformatf("STATUS read as rst_n rises ended %0d pslverr %0d data %h", ended, slverr,
                           rdata));
          while ($realtime < released + 93.0)
            @(negedge pclk);
          apb_expect(ADDR_STATUS, 32'h0, "STATUS read from the tenth pclk cycle after rst_n rises");
        end
      join

      // A drop taken at the first edge at which the ports are ready.
      send_count_zero(1);
      assert_core_reset();
      wait_cycles(4);
      release_core_reset();
      push_drop(0, 0, 0);
      wait_core_ready(first_ready, mode == 1 ? first_ready : first_ready + 1);
      wait_cycles(40);
      if (last_take_edge[0] - core_release_cycle < first_ready ||
          last_take_edge[0] - core_release_cycle > first_ready + 1)
        fail($sformatf("drop after the core reset taken %0d edges after rst_n rose",
                       last_take_edge[0] - core_release_cycle));
      repeat (10) @(posedge pclk);
      check_counters($sformatf("after a drop at the first ready edge, test_mode %0d", mode));
    end
    test_mode = 1'b0;
    group_end();

    group_begin("DROPPED across APB resets, with an access in the first pclk cycle after each");
    for (int pulse = 0; pulse < 3; pulse++) begin
      logic [31:0] rdata;
      bit slverr, ended;
      if (pulse == 1) begin
        apb_write(ADDR_STATUS, 32'h1);
        model.dropped = 0;
        apb_expect(ADDR_STATUS, 32'h0, "STATUS before the APB reset");
      end else
        send_count_zero(1);
      at_pclk_offset(3.0);
      assert_apb_reset();
      // The core goes on, and a drop while presetn is low sets the bit.
      if (pulse == 1)
        send_count_zero(1);
      else
        wait_cycles(60);
      at_pclk_offset(2.0);
      release_apb_reset();
      if (pulse == 2) begin
        apb_access(1'b1, ADDR_STATUS, 32'h1, rdata, slverr, ended);
        model.dropped = 0;
      end else
        apb_access(1'b0, ADDR_STATUS, '0, rdata, slverr, ended);
      if (!ended || slverr || (pulse != 2 && rdata != 32'h1))
        fail($sformatf("STATUS %s in the first pclk cycle after presetn ended %0d pslverr %0d data %h",
                       pulse == 2 ? "write" : "read", ended, slverr, rdata));
      check_counters($sformatf("after APB reset %0d", pulse));
    end
    group_end();
  endtask

  // RESET ORDERS
  // Outcome the reset rules require of an access, from the edge that sampled its setup phase
  localparam int IN_RESET = 0;                    // error with read data 0
  localparam int EITHER = 1;
  localparam int NORMAL = 2;
  localparam int CORE_SETTLE_EDGES = 10;          // from the rst_n release to a normal access

  int          order_outcomes [3];
  int          order_either_errors = 0;
  int          order_longest_first = 0;
  int          order_longest_other = 0;
  logic [31:0] order_scratch = '0;                // SCRATCH as the accesses left it
  logic [31:0] order_value = 32'h0DE0_0000;

  function automatic int required_outcome(int start);
    if (!rst_n || core_release_edge >= start)
      return IN_RESET;
    if (start - core_release_edge >= CORE_SETTLE_EDGES && start - apb_release_edge >= 1)
      return NORMAL;
    return EITHER;
  endfunction

  function automatic void order_counts_clear();
    order_outcomes = '{default: 0};
    order_either_errors = 0;
    order_longest_first = 0;
    order_longest_other = 0;
  endfunction

  function automatic void order_counts_show(string what);
    $display("NOTE %s: %0d accesses started with rst_n low, %0d in the open window (%0d ended in error), %0d past both limits; longest access %0d pclk cycles as the first after presetn, %0d otherwise",
             what, order_outcomes[IN_RESET], order_outcomes[EITHER], order_either_errors,
             order_outcomes[NORMAL], order_longest_first, order_longest_other);
  endfunction

  // Accesses follow one another from presetn on, ID reads first and then an ID read, a SCRATCH
  // write and a SCRATCH read in turn, until four have started past both limits. Each is held to
  // the outcome its start edge requires, and a normal end must also carry the right data.
  task automatic order_accesses(string label, int id_reads, int lead, int gap, bit at_release,
                                output int first_outcome, output bit first_error, output int first_cycles);
    int normal = 0;
    wait (presetn === 1'b1);
    repeat (lead) @(negedge pclk);
    apb_now = at_release && lead == 0;
    for (int index = 0; normal < 4 && index < 40; index++) begin
      int kind;
      bit write, slverr, ended;
      logic [11:0] address;
      logic [31:0] wdata, rdata, expected;
      int outcome;
      string what;

      kind = index < id_reads ? 0 : (index - id_reads) % 3;
      write = kind == 1;
      address = kind == 0 ? ADDR_ID : ADDR_SCRATCH;
      wdata = '0;
      if (write) begin
        wdata = order_value;
        order_value++;
      end
      if (index > 0) begin
        if (gap == 0)
          apb_now = 1;
        else
          repeat (gap - 1) @(negedge pclk);
      end
      apb_access(write, address, wdata, rdata, slverr, ended);
      outcome = required_outcome(apb_start_edge);
      what = $sformatf("%s: %s started %0d pclk edges after presetn rose, %s", label,
                       text_if(kind == 0, "ID read", text_if(write, "SCRATCH write", "SCRATCH read")),
                       apb_start_edge - apb_release_edge,
                       text_if(outcome == IN_RESET, "with rst_n low",
                               $sformatf("%0d after rst_n rose", apb_start_edge - core_release_edge)));
      if (index == 0) begin
        first_outcome = outcome;
        first_error = slverr;
        first_cycles = apb_access_length;
      end
      if (!ended)
        continue;

      order_outcomes[outcome]++;
      if (outcome == EITHER && slverr)
        order_either_errors++;
      if (apb_access_first && apb_access_length > order_longest_first)
        order_longest_first = apb_access_length;
      if (!apb_access_first && apb_access_length > order_longest_other)
        order_longest_other = apb_access_length;
      if (outcome == NORMAL)
        normal++;

      // Outcome, then data and effect
      if (outcome == IN_RESET && !slverr)
        fail($sformatf("%s ended without pslverr, data %h", what, rdata));
      else if (outcome == NORMAL && slverr)
        fail($sformatf("%s ended with pslverr high", what));
      expected = kind == 0 ? ID_VALUE : order_scratch;
      if (slverr && rdata != 0)
        fail($sformatf("%s ended in error with data %h", what, rdata));
      else if (!slverr && !write && rdata !== expected)
        fail($sformatf("%s returned %h, expected %h", what, rdata, expected));
      else if (!slverr && write && outcome != IN_RESET)
        order_scratch = wdata;
    end
    if (normal < 4)
      fail($sformatf("%s: accesses never reached both limits", label));
  endtask

  // Core side of a case: the ports must become ready in time and then replay the power-on trace.
  task automatic order_core_side(string label);
    wait (rst_n === 1'b1);
    wait_core_ready();
    replay_and_compare({"after ", label});
  endtask

  // fall_order 0 takes both resets low together, 1 takes rst_n low two pclk cycles ahead of
  // presetn, and 2 presetn ahead of rst_n.
  task automatic order_falls(int fall_order);
    at_pclk_offset(1.0);
    if (fall_order != 2)
      assert_core_reset();
    if (fall_order != 1)
      assert_apb_reset();
    if (fall_order != 0) begin
      repeat (2) @(posedge pclk);
      #1.0;
      if (fall_order == 1)
        assert_apb_reset();
      else
        assert_core_reset();
    end
    repeat (3) @(posedge pclk);
    order_scratch = '0;
  endtask

  // The second release follows the first after the given number of rising pclk edges, each at
  // its own offset from the edge before it. Both offsets are in ns, and a presetn release stays
  // ahead of the falling edge so that the first access can start at the next rising edge.
  task automatic order_case(string label, bit core_first, int spacing, int fall_order,
                            realtime first_offset, realtime second_offset, int lead, int gap);
    int first_outcome, first_cycles;
    bit first_error;
    order_falls(fall_order);
    fork
      begin
        at_pclk_offset(first_offset);
        if (core_first)
          release_core_reset();
        else
          release_apb_reset();
        if (spacing == 0)
          #(second_offset - first_offset);
        else begin
          repeat (spacing - 1) @(posedge pclk);
          at_pclk_offset(second_offset);
        end
        if (core_first)
          release_apb_reset();
        else
          release_core_reset();
      end
      order_core_side(label);
      order_accesses(label, 0, lead, gap, 0, first_outcome, first_error, first_cycles);
    join
    check_config({"after ", label});
  endtask

  // rst_n released the given time after a clk edge, away from any pclk edge
  task automatic release_core_after_clk(realtime offset);
    forever begin
      real phase;
      @(posedge clk);
      phase = ($realtime + offset) / 5.0;
      phase = phase - $floor(phase);
      if (phase > 0.05 && phase < 0.95)
        break;
    end
    #(offset);
    release_core_reset();
  endtask

  task automatic test_reset_orders();
    int first_outcome, first_cycles;
    bit first_error;
    realtime restart_delays [3] = '{-2.5, 0.5, 2.5};

    if (reference_trace.size() == 0) begin
      group_begin("replay after the power-on reset");
      replay_and_compare("after the power-on reset");
      group_end();
    end

    group_begin("rst_n 15 pclk cycles ahead of presetn, two ID reads back to back");
    order_counts_clear();
    order_falls(0);
    fork
      begin
        release_core_after_clk(0.3);
        repeat (15) @(posedge pclk);
        #2.5;
        release_apb_reset();
      end
      order_core_side("rst_n 15 pclk cycles ahead of presetn");
      order_accesses("rst_n 15 pclk cycles ahead of presetn", 2, 0, 0, 0, first_outcome, first_error,
                     first_cycles);
    join
    if (first_outcome != NORMAL)
      fail("the first ID read did not start where the rules require a normal end");
    check_config("after rst_n 15 pclk cycles ahead of presetn");
    check_counters("after rst_n 15 pclk cycles ahead of presetn");
    order_counts_show("rst_n 15 pclk cycles ahead of presetn");
    group_end();

    // pclk stops low while both resets are low and restarts with the presetn release, its first
    // rising edge 2.5 ns ahead of the release or 0.5 and 2.5 ns after it. The restarted pclk has
    // had no edge since rst_n rose, so by the rules the first accesses may end either way.
    group_begin("pclk stopped with presetn low, restarted with the presetn release");
    order_counts_clear();
    foreach (restart_delays[variant]) begin
      realtime delay = restart_delays[variant];
      string label = $sformatf("pclk restarted %0.1f ns %s presetn", delay < 0 ? -delay : delay,
                               text_if(delay < 0, "ahead of", "after"));
      order_falls(0);
      repeat (2) @(posedge pclk);
      pclk_stopped = 1;
      @(negedge pclk);
      fork
        begin
          release_core_after_clk(0.3);
          repeat (30) @(pclk_tick);
          pclk_stopped = 0;
          if (delay < 0) begin
            @(posedge pclk);
            #(-delay);
          end else
            #(5.0 - delay);
          release_apb_reset();
        end
        order_core_side(label);
        order_accesses(label, 2, 0, 0, delay > 0, first_outcome, first_error,
                       first_cycles);
      join
      $display("NOTE %s: the first ID read started in the %s and ended %s, %0d pclk cycles long", label,
               text_if(first_outcome == NORMAL, "normal range",
                       text_if(first_outcome == EITHER, "open window", "core reset")),
               text_if(first_error, "in error", "normally"), first_cycles);
      check_config({"after ", label});
    end
    check_counters("after the pclk restarts");
    order_counts_show("pclk stopped and restarted");
    group_end();

    for (int core_first = 1; core_first >= 0; core_first--) begin
      string first_reset = text_if(core_first, "rst_n", "presetn");
      group_begin({first_reset, " released first, spacings of 0 to 30 pclk cycles"});
      order_counts_clear();
      for (int spacing = 0; spacing <= 30; spacing++) begin
        realtime first_offset = 0.6 + 0.37 * ((spacing * 5 + core_first) % 11);
        realtime second_offset;
        if (core_first)
          second_offset = spacing == 0 ? first_offset + 0.4 : 0.5 + 0.41 * ((spacing * 3 + 1) % 11);
        else
          second_offset = spacing == 0 ? first_offset + 0.8 : 0.3 + 0.89 * ((spacing * 7 + 2) % 11);
        order_case($sformatf("%s first, spacing %0d", first_reset, spacing), core_first,
                   spacing, spacing % 3, first_offset, second_offset,
                   (spacing + core_first) % 4 == 3 ? 2 : 0, (spacing + 2 * core_first) % 3);
        if (spacing % 10 == 9)
          check_counters($sformatf("after spacing %0d", spacing));
      end
      check_counters("after every spacing");
      order_counts_show(group_name);
      group_end();
    end

    group_begin("both resets released in the same time step");
    order_counts_clear();
    order_case("released together", 1, 0, 0, 2.0, 2.0, 0, 1);
    check_counters("after the release together");
    order_counts_show(group_name);
    group_end();
  endtask

  // TEST SELECTION
  initial begin
    int seed = 1;
    int watchdog_us = 150;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random_traffic";
    random_seed(seed);
    $display("TEST %s seed %0d, BANKS %0d, clk period %0.3f ns", test_name, seed, BANKS, period_ns);

    fork
      begin
        #(watchdog_us * 1000.0);
        $display("ERROR watchdog expired in %s at cycle %0d", group_name, cycle);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    power_on_reset();
    case (test_name)
      "random_traffic":      test_random_traffic(seed);
      "back_to_back":        test_back_to_back();
      "queued_rounds":       test_queued_rounds();
      "single_cell_egress":  test_single_cell_egress();
      "workload":            test_workload();
      "egress_backpressure": test_egress_backpressure();
      "egress_capacity":     test_egress_capacity();
      // Twelve runs at most: the STATUS test opens the error-count run.
      "error_counts": begin
        test_status();
        test_error_counts();
      end
      "register_access":     test_register_access();
      // Sign-off allows twelve runs, so the scan shift test follows the core reset test.
      "core_reset": begin
        test_core_reset();
        test_scan_shift_reset();
      end
      // The reset order test opens the APB reset run, which keeps the runs at twelve.
      // make lockstep leaves the reset orders out, where release 1.2.1 answers differently.
      "apb_reset": begin
        if (!$test$plusargs("skip_reset_orders"))
          test_reset_orders();
        test_apb_reset();
      end
      "scan_shift_reset":    test_scan_shift_reset();
      "status":              test_status();
      "reset_orders":        test_reset_orders();
      default:               fail($sformatf("unknown test %s", test_name));
    endcase

    group_begin("end of run: nothing left to deliver");
    drain_all(5000);
    for (int c = 0; c < CELLS; c++)
      if (model.finished[c].size() != 0)
        fail($sformatf("cell %0d finished and never delivered", c));
    group_end();

    group_begin("end of run: memory clocks checked");
    if (memory_edges_checked == 0 || memory_edges_unchecked != 0)
      fail($sformatf("memory clock edges: %0d checked, %0d unchecked", memory_edges_checked,
                     memory_edges_unchecked));
    group_end();

    $display("MEMORY CLOCKS %0d rising edges checked against clk", memory_edges_checked);
    $display("RESULT %s: %0d contributions, %0d beats, %0d errors", test_name, takes, beats, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
