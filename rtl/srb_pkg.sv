// Sizes, address map and beat layouts shared by every unit.
package srb_pkg;

  // SIZING
  localparam int BANKS = 2;                       // banks per partition, 1 or 2
  localparam int PARTITIONS = 4;
  localparam int PORTS = 4;
  localparam int LANES = 8;
  localparam int ROWS = 256;                      // cells per bank
  localparam int CELL_BITS = 11;
  localparam int ROW_BITS = 8;
  localparam int LOCAL_CELL_BITS = ROW_BITS + 1;  // {row, bank}
  localparam int DATA_BITS = 256;                 // sixteen BF16 values
  localparam int SUM_BITS = 512;                  // sixteen FP32 partial sums
  localparam int COUNT_BITS = 8;
  localparam int HEADER_BITS = 24;
  localparam int PART_HEADER_BITS = 19;           // {port, count, row, bank}
  localparam int BANK_QUEUE_DEPTH = 8;
  localparam int CREDIT_BITS = 4;
  localparam int COMPLETION_DEPTH = 8;
  localparam int OUTPUT_FIFO_DEPTH = 8;
  localparam int SCAN_CHAINS = 8;                 // clk chains at each level
  localparam int TOP_SCAN_PORTS = SCAN_CHAINS + 1; // plus the pclk chain

  // INGRESS HEADER
  // {reserved[2:0], egress_port[1:0], count[7:0], cell[10:0]}
  function automatic logic [CELL_BITS-1:0] header_cell(input logic [HEADER_BITS-1:0] header);
    return header[10:0];
  endfunction

  function automatic logic [COUNT_BITS-1:0] header_count(input logic [HEADER_BITS-1:0] header);
    return header[18:11];
  endfunction

  function automatic logic [1:0] header_port(input logic [HEADER_BITS-1:0] header);
    return header[20:19];
  endfunction

  // ADDRESS MAP
  // Two banks: address[1:0] partition, address[2] bank, address[10:3] row.
  // One bank: address[1:0] partition, address[9:2] row, address[10] must be zero.
  function automatic logic [1:0] cell_partition(input logic [CELL_BITS-1:0] address);
    return address[1:0];
  endfunction

  function automatic logic cell_bank(input logic [CELL_BITS-1:0] address);
    if (BANKS == 2)
      return address[2];
    else
      return 1'b0;
  endfunction

  function automatic logic [ROW_BITS-1:0] cell_row(input logic [CELL_BITS-1:0] address);
    if (BANKS == 2)
      return address[10:3];
    else
      return address[9:2];
  endfunction

  function automatic logic cell_in_range(input logic [CELL_BITS-1:0] address);
    if (BANKS == 2)
      return 1'b1;
    else
      return ~address[10];
  endfunction

  function automatic logic [CELL_BITS-1:0] global_cell(input logic [1:0] partition,
                                                      input logic [LOCAL_CELL_BITS-1:0] local_cell);
    if (BANKS == 2)
      return {local_cell[LOCAL_CELL_BITS-1:1], local_cell[0], partition};
    else
      return {1'b0, local_cell[LOCAL_CELL_BITS-1:1], partition};
  endfunction

  // PARTITION HEADER
  // {egress_port[1:0], count[7:0], row[7:0], bank}
  function automatic logic [PART_HEADER_BITS-1:0] partition_header(input logic [HEADER_BITS-1:0] header);
    logic [CELL_BITS-1:0] address;
    address = header_cell(header);
    return {header_port(header), header_count(header), cell_row(address), cell_bank(address)};
  endfunction

  // REGISTER MAP
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CONFIG         = 12'h004;
  localparam logic [11:0] REG_SCRATCH        = 12'h008;
  localparam logic [11:0] REG_STATUS         = 12'h00C;
  localparam logic [11:0] REG_ERR_COUNT_ZERO = 12'h010;
  localparam logic [11:0] REG_ERR_MISMATCH   = 12'h014;
  localparam logic [11:0] REG_ERR_RANGE      = 12'h018;
  localparam logic [11:0] REG_CELLS_DONE     = 12'h020;
  localparam logic [23:0] ID_NAME            = 24'h53_5242;   // "SRB", above the revision

endpackage
