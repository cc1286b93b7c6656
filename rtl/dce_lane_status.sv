// Beamlet status store of one lane, with its access port and Cmax table.
module dce_lane_status
  import dce_pkg::*;
(
  input  logic                   clk,
  input  logic                   row_clk,                    // datapath clock
  input  logic                   rst_n,
  input  logic                   scan_en,

  // ROW READ
  input  logic                   row_valid,                  // port stage
  input  logic [5:0]             row_beam,
  output logic [1:0]             state [LANE_POSITIONS],     // c1
  output logic [7:0]             fraction [LANE_POSITIONS],
  output logic [5:0]             trim [LANE_POSITIONS],
  output logic [7:0]             limit [LANE_POSITIONS],

  // ACCESS PORT
  input  logic                   request,
  input  logic                   request_write,
  input  logic                   request_fill,
  input  logic [5:0]             request_row,
  input  logic [3:0]             request_position,
  input  logic [ENTRY_WIDTH-1:0] request_entry,
  output logic [ENTRY_WIDTH-1:0] read_entry
);

  // ACCESS REGISTERS
  // The request fields and the read data change only a few times per status load, so their clocks are gated.
  logic                   request_clk;
  logic                   access_write;
  logic                   access_fill;
  logic [5:0]             access_row;
  logic [3:0]             access_position;
  logic [ENTRY_WIDTH-1:0] access_entry;

  clock_gate u_request_gate (
    .clk     (clk),
    .enable  (request),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    access_write <= request_write;
    access_fill <= request_fill;
    access_row <= request_row;
    access_position <= request_position;
    access_entry <= request_entry;
  end

  // ACCESS SEQUENCE
  logic access;         // read, or write of a whole row
  logic read_back;      // read data on the RAM output
  logic merge;          // write of the word read in the cycle before

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
      read_back <= 1'b0;
      merge <= 1'b0;
    end else begin
      access <= request;
      read_back <= access && !access_fill;
      merge <= access && access_write && !access_fill;
    end
  end

  // STATUS RAM
  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_address;
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata;

  assign ram_enable = row_valid || access || merge;
  assign ram_write = (access && access_write && access_fill) || merge;
  assign ram_address = (access || merge) ? access_row : row_beam;

  // A fill writes the entry everywhere, a merge only at its position
  for (genvar j = 0; j < LANE_POSITIONS; j++) begin : g_wdata
    assign ram_wdata[j*ENTRY_WIDTH +: ENTRY_WIDTH] =
      (access || access_position == 4'(j)) ? access_entry : ram_rdata[j*ENTRY_WIDTH +: ENTRY_WIDTH];
  end

  ram_status u_ram (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce      (ram_enable),
    .we      (ram_write),
    .addr    (ram_address),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata)
  );

  // READ DATA
  logic read_clk;

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_back),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_entry <= ram_rdata[access_position*ENTRY_WIDTH +: ENTRY_WIDTH];
  end

  // ROW FIELDS
  for (genvar j = 0; j < LANE_POSITIONS; j++) begin : g_position
    logic [ENTRY_WIDTH-1:0] entry;
    logic [7:0]             limit_next;

    assign entry = ram_rdata[j*ENTRY_WIDTH +: ENTRY_WIDTH];

    dce_lane_limit u_limit (
      .trim  (entry[13:8]),
      .limit (limit_next)
    );

    always_ff @(posedge row_clk) begin
      state[j] <= entry[15:14];
      trim[j] <= entry[13:8];
      fraction[j] <= entry[7:0];
      limit[j] <= limit_next;
    end
  end

  // CHECKS
  logic checks_armed;

  check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  no_access_during_rows : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1 || scan_en !== 1'b0)
    !(row_valid && (access || merge)));

endmodule
