package srb_tb_pkg;

  localparam int BANKS = srb_pkg::BANKS;
  localparam int CELLS = 2048;
  localparam int PORTS = 4;
  localparam int ELEMENTS = 16;
  localparam logic [31:0] ID_VALUE = 32'h5352_4202;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CONFIG         = 12'h004;
  localparam logic [11:0] ADDR_SCRATCH        = 12'h008;
  localparam logic [11:0] ADDR_STATUS         = 12'h00C;
  localparam logic [11:0] ADDR_ERR_COUNT_ZERO = 12'h010;
  localparam logic [11:0] ADDR_ERR_MISMATCH   = 12'h014;
  localparam logic [11:0] ADDR_ERR_RANGE      = 12'h018;
  localparam logic [11:0] ADDR_CELLS_DONE     = 12'h020;

  // SRAM WRITE LOG
  // The memory models append here; the testbench drains the queue every cycle.
  class sram_write;
    realtime     when;
    string       path;
    int unsigned address;
    logic [127:0] data;
  endclass

  sram_write sram_writes[$];

  function automatic void log_sram_write(realtime when, string path, int unsigned address,
                                         logic [127:0] data);
    sram_write entry = new;
    entry.when = when;
    entry.path = path;
    entry.address = address;
    entry.data = data;
    sram_writes.push_back(entry);
  endfunction

  // MEMORY CLOCK CHECK
  // Every testbench calls note_core_clock_rise at each rising edge of its core clock. The memory
  // models then hold each rising edge of their own clock pins to that time step.
  realtime core_clock_rise = -1.0;
  bit      core_clock_named = 0;
  int      memory_edges_checked = 0;
  int      memory_edges_unchecked = 0;

  function automatic realtime clock_time();
    return $realtime;
  endfunction

  function automatic void note_core_clock_rise();
    core_clock_named = 1;
    core_clock_rise = $realtime;
  endfunction

  // A testbench that names no core clock leaves the check off, and the first edge says so.
  function automatic bit memory_clock_aligned(realtime rise);
    if (!core_clock_named) begin
      if (memory_edges_unchecked == 0)
        $display("NOTE memory clock check off: the testbench names no core clock");
      memory_edges_unchecked++;
      return 1'b1;
    end
    memory_edges_checked++;
    return rise == core_clock_rise;
  endfunction

  // Netlists may flatten or escape hierarchical names, so only the digits after each
  // instance stem are used, skipping up to three separator characters.
  function automatic int number_after(string path, string stem);
    int position = -1;
    int value = -1;
    for (int i = 0; i + stem.len() <= path.len(); i++)
      if (path.substr(i, i + stem.len() - 1) == stem) begin
        position = i + stem.len();
        break;
      end
    if (position < 0)
      return -1;
    for (int skipped = 0; position < path.len() && skipped < 3; skipped++) begin
      if (path[position] >= "0" && path[position] <= "9")
        break;
      position++;
    end
    while (position < path.len() && path[position] >= "0" && path[position] <= "9") begin
      value = (value < 0 ? 0 : value * 10) + (path[position] - "0");
      position++;
    end
    return value;
  endfunction

  // Functions live in a class so that each call stays a call; inlining them at every
  // call site made the compiled testbench very large.
  class numbers;

    // PSEUDO-RANDOM NUMBERS
    // An own generator keeps runs identical across simulators and reseeded starts.
    static int unsigned random_state = 32'h1234_5678;

    static function void random_seed(int unsigned seed);
      random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
      if (random_state == 0)
        random_state = 1;
    endfunction

    static function int unsigned random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    static function int random_range(int low, int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    static function bit random_percent(int percent);
      return (random32() % 100) < percent;
    endfunction

    // NUMBER FORMATS
    static function bit fp32_is_nan(logic [31:0] x);
      return x[30:23] == 8'hFF && x[22:0] != 0;
    endfunction

    static function logic [31:0] fp32_flush(logic [31:0] x);
      return x[30:23] == 0 ? {x[31], 31'b0} : x;
    endfunction

    static function logic [31:0] bf16_widen(logic [15:0] x);
      return fp32_flush({x, 16'h0000});
    endfunction

    // The aligned operand keeps 40 bits below its LSB plus a half-unit bit. Bits shifted
    // out beyond that only set the half-unit bit, which never sits on a rounding boundary.
    static function logic [31:0] fp32_add(logic [31:0] a_in, logic [31:0] b_in);
      logic [31:0] a, b, swap;
      logic [127:0] big_a, aligned, full, exact, mantissa, remainder, half;
      int exponent_a, exponent_b, distance, top, shift, exponent;
      bit sticky;

      if (fp32_is_nan(a_in) || fp32_is_nan(b_in))
        return 32'h7FC0_0000;
      a = fp32_flush(a_in);
      b = fp32_flush(b_in);

      if (a[30:0] == 31'h7F80_0000 && b[30:0] == 31'h7F80_0000)
        return a[31] == b[31] ? a : 32'h7FC0_0000;
      if (a[30:0] == 31'h7F80_0000)
        return a;
      if (b[30:0] == 31'h7F80_0000)
        return b;

      if (a[30:0] == 0 && b[30:0] == 0)
        return {a[31] & b[31], 31'b0};
      if (a[30:0] == 0)
        return b;
      if (b[30:0] == 0)
        return a;

      if (b[30:0] > a[30:0]) begin
        swap = a;
        a = b;
        b = swap;
      end
      exponent_a = int'(a[30:23]);
      exponent_b = int'(b[30:23]);
      distance = exponent_a - exponent_b;
      big_a = 128'({1'b1, a[22:0]}) << 41;
      full = 128'({1'b1, b[22:0]}) << 40;
      if (distance >= 64) begin
        aligned = 0;
        sticky = 1;
      end else begin
        aligned = full >> distance;
        sticky = (full & ((128'd1 << distance) - 1)) != 0;
      end
      aligned = aligned << 1;
      if (a[31] == b[31])
        exact = big_a + aligned + 128'(sticky);
      else
        exact = big_a - aligned - 128'(sticky);
      if (exact == 0)
        return 32'h0000_0000;

      top = 127;
      while (!exact[top])
        top--;
      shift = top - 23;
      mantissa = exact >> shift;
      remainder = exact & ((128'd1 << shift) - 1);
      half = 128'd1 << (shift - 1);
      if (remainder > half || (remainder == half && mantissa[0]))
        mantissa = mantissa + 1;
      if (mantissa[24]) begin
        mantissa = mantissa >> 1;
        shift++;
      end
      exponent = shift + exponent_a - 41;
      if (exponent <= 0)
        return {a[31], 31'b0};
      if (exponent >= 255)
        return {a[31], 8'hFF, 23'b0};
      return {a[31], exponent[7:0], mantissa[22:0]};
    endfunction

    static function logic [15:0] fp32_to_bf16(logic [31:0] x);
      logic round_up;
      if (fp32_is_nan(x))
        return 16'h7FC0;
      if (x[30:23] == 8'hFF)
        return x[31:16];
      round_up = x[15] && (x[14:0] != 0 || x[16]);
      return x[31:16] + 16'(round_up);
    endfunction

    // TEST VALUES
    static function logic [15:0] random_bf16();
      int pick = random_range(0, 99);
      logic [7:0] exponent;
      if (pick < 40)
        exponent = 8'(random_range(117, 137));
      else if (pick < 45)
        exponent = 8'(random_range(1, 4));
      else if (pick < 50)
        exponent = 8'(random_range(250, 254));
      else if (pick < 54)
        exponent = 8'h00;
      else if (pick < 56)
        exponent = 8'hFF;
      else
        exponent = 8'(random_range(1, 254));
      if (exponent == 8'hFF && random_percent(60))
        return {random32() % 2 == 1, 8'hFF, 7'h00};
      if (exponent == 8'h00 && random_percent(50))
        return {random32() % 2 == 1, 15'h0000};
      return {random32() % 2 == 1, exponent, 7'(random32())};
    endfunction

    // Multiples of 1/8 below 16 in magnitude: any sum of up to 255 of them is exact in FP32,
    // so the order of summation cannot change the result.
    static function logic [15:0] exact_bf16();
      int numerator = random_range(-127, 127);
      logic [31:0] value;
      logic sign = numerator < 0;
      int magnitude = sign ? -numerator : numerator;
      int top;
      if (magnitude == 0)
        return random_percent(20) ? 16'h8000 : 16'h0000;
      top = 6;
      while (!magnitude[top])
        top--;
      value = {sign, 8'(127 + top - 3), 23'(magnitude << (23 - top))};
      return value[31:16];
    endfunction

    static function logic [255:0] random_data(bit exact);
      logic [255:0] data;
      for (int e = 0; e < ELEMENTS; e++)
        data[16*e +: 16] = exact ? exact_bf16() : random_bf16();
      return data;
    endfunction
  endclass

  function automatic void random_seed(int unsigned seed);
    numbers::random_seed(seed);
  endfunction

  function automatic int unsigned random32();
    return numbers::random32();
  endfunction

  function automatic int random_range(int low, int high);
    return numbers::random_range(low, high);
  endfunction

  function automatic bit random_percent(int percent);
    return numbers::random_percent(percent);
  endfunction

  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    return numbers::fp32_add(a, b);
  endfunction

  function automatic logic [15:0] fp32_to_bf16(logic [31:0] x);
    return numbers::fp32_to_bf16(x);
  endfunction

  function automatic logic [31:0] bf16_widen(logic [15:0] x);
    return numbers::bf16_widen(x);
  endfunction

  function automatic logic [255:0] random_data(bit exact);
    return numbers::random_data(exact);
  endfunction

  // CELL ADDRESS MAP
  function automatic logic [10:0] make_cell(int partition, int bank, int row);
    if (BANKS == 2)
      return {row[7:0], bank[0], partition[1:0]};
    else
      return {1'b0, row[7:0], partition[1:0]};
  endfunction

  function automatic logic [10:0] out_of_range_cell(int partition, int row);
    return {1'b1, row[7:0], partition[1:0]};
  endfunction

  function automatic int cell_partition(logic [10:0] cell_id);
    return int'(cell_id[1:0]);
  endfunction

  function automatic int cell_bank(logic [10:0] cell_id);
    return BANKS == 2 ? int'(cell_id[2]) : 0;
  endfunction

  function automatic int cell_row(logic [10:0] cell_id);
    return BANKS == 2 ? int'(cell_id[10:3]) : int'(cell_id[9:2]);
  endfunction

  function automatic bit cell_in_range(logic [10:0] cell_id);
    return BANKS == 2 || !cell_id[10];
  endfunction

  function automatic logic [23:0] make_header(logic [10:0] cell_id, int count, int port);
    return {3'(random32()), port[1:0], count[7:0], cell_id};
  endfunction

  // REFERENCE MODEL
  class beat;
    int          port;
    logic [10:0] cell_id;
    logic [255:0] data;
  endclass

  class srb_model;
    bit          active[CELLS];
    int          expected[CELLS];
    int          arrived[CELLS];
    logic [31:0] sums[CELLS][ELEMENTS];
    beat         finished[CELLS][$];
    int          waiting[PORTS];                 // finished and not yet delivered
    int unsigned err_count_zero, err_mismatch, err_range, cells_done;
    bit          dropped;                        // STATUS.DROPPED
    int unsigned rounds_delivered;

    function new();
      reset();
    endfunction

    function void reset();
      for (int c = 0; c < CELLS; c++) begin
        active[c] = 0;
        expected[c] = 0;
        arrived[c] = 0;
        finished[c].delete();
      end
      for (int p = 0; p < PORTS; p++)
        waiting[p] = 0;
      err_count_zero = 0;
      err_mismatch = 0;
      err_range = 0;
      cells_done = 0;
      dropped = 0;
    endfunction

    // Returns 1 when the contribution completes a round.
    function bit contribute(logic [23:0] header, logic [255:0] data);
      logic [10:0] cell_id = header[10:0];
      int count = int'(header[18:11]);
      int port = int'(header[20:19]);
      beat result;

      if (!cell_in_range(cell_id)) begin
        err_range++;
        dropped = 1;
        return 0;
      end
      if (count == 0) begin
        err_count_zero++;
        dropped = 1;
        return 0;
      end
      if (!active[cell_id]) begin
        active[cell_id] = 1;
        expected[cell_id] = count;
        arrived[cell_id] = 1;
        for (int e = 0; e < ELEMENTS; e++)
          sums[cell_id][e] = bf16_widen(data[16*e +: 16]);
      end else if (count != expected[cell_id]) begin
        err_mismatch++;
        dropped = 1;
        return 0;
      end else begin
        arrived[cell_id]++;
        for (int e = 0; e < ELEMENTS; e++)
          sums[cell_id][e] = fp32_add(sums[cell_id][e], {data[16*e +: 16], 16'h0000});
      end
      if (arrived[cell_id] < expected[cell_id])
        return 0;

      result = new;
      result.port = port;
      result.cell_id = cell_id;
      for (int e = 0; e < ELEMENTS; e++)
        result.data[16*e +: 16] = fp32_to_bf16(sums[cell_id][e]);
      finished[cell_id].push_back(result);
      waiting[port]++;
      active[cell_id] = 0;
      cells_done++;
      return 1;
    endfunction

    // Rounds of one cell may finish on different ports, and the order on a port is free,
    // so a beat is matched against every finished round of its cell on that port.
    function string deliver(int port, logic [10:0] cell_id, logic [255:0] data);
      int first = -1;
      foreach (finished[cell_id][i])
        if (finished[cell_id][i].port == port) begin
          if (first < 0)
            first = i;
          if (finished[cell_id][i].data === data) begin
            finished[cell_id].delete(i);
            waiting[port]--;
            rounds_delivered++;
            return "";
          end
        end
      if (first < 0)
        return $sformatf("port %0d delivered cell %0d, which has no finished round for it", port,
                         cell_id);
      begin
        string problem = $sformatf("cell %0d on port %0d data %h, expected %h", cell_id, port, data,
                                   finished[cell_id][first].data);
        finished[cell_id].delete(first);
        waiting[port]--;
        return problem;
      end
    endfunction

    function int total_waiting();
      int total = 0;
      for (int p = 0; p < PORTS; p++)
        total += waiting[p];
      return total;
    endfunction
  endclass

endpackage
