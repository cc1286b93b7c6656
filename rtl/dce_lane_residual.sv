// Residual store of one lane in two register files, addressed by tile parity and row.
module dce_lane_residual
  import dce_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // READ, CYCLE 0
  input  logic                         read_slot,                          // a row is at c0
  input  logic                         read_first,                         // its residual is taken as 0
  input  logic                         read_parity,
  input  logic [5:0]                   read_row,
  output logic signed [DOSE_WIDTH-1:0] residual [LANE_POSITIONS],          // cycle 1

  // WRITE, CYCLE 5
  input  logic                         write,
  input  logic signed [DOSE_WIDTH-1:0] write_data [LANE_POSITIONS]
);

  localparam int HALF = LANE_POSITIONS / 2;

  logic       read_enable;
  logic [6:0] read_address;
  logic [6:0] write_address;
  logic [6:0] address_c1;
  logic [6:0] address_c2;
  logic [6:0] address_c3;
  logic [6:0] address_c4;

  assign read_enable = read_slot && !read_first;
  assign read_address = {read_parity, read_row};

  // WRITE ADDRESS
  always_ff @(posedge clk) begin
    address_c1 <= read_address;
    address_c2 <= address_c1;
    address_c3 <= address_c2;
    address_c4 <= address_c3;
    write_address <= address_c4;
  end

  // REGISTER FILES
  // Positions 0 to 7 live in the low file and 8 to 15 in the high one, a byte each.
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [63:0] rdata;
    logic [63:0] wdata;

    for (genvar j = 0; j < HALF; j++) begin : g_byte
      assign residual[h*HALF + j] = $signed(rdata[8*j +: 8]);
      assign wdata[8*j +: 8] = write_data[h*HALF + j];
    end

    ram_regfile u_regfile (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .ren     (read_enable),
      .raddr   (read_address),
      .rdata   (rdata),
      .wen     (write),
      .waddr   (write_address),
      .wdata   (wdata),
      .wmask   ({64{1'b1}})
    );
  end

  // CHECKS
  logic checks_armed;

  check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  write_five_after_read : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1 || scan_en !== 1'b0)
    write |-> $past(read_slot, 5) && write_address == $past(read_address, 5));

  no_collision : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1 || scan_en !== 1'b0)
    !(read_enable && write && read_address == write_address));

endmodule
