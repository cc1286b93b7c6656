// Behavioural model of the 128 x 64 two-port register file macro.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic        read_armed;
  logic        write_armed;

  // READ PORT
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // CHECKS
  // The checks start after the first edge with both ports idle, so that
  // power-up and reset states of the driving logic are not reported.
  initial read_armed = 1'b0;
  initial write_armed = 1'b0;

  always @(posedge rclk) begin
    if (ren_in === 1'b0 && wen_in === 1'b0) begin
      read_armed <= 1'b1;
    end
  end

  always @(posedge wclk) begin
    if (ren_in === 1'b0 && wen_in === 1'b0) begin
      write_armed <= 1'b1;
    end
  end

  always @(posedge rclk) begin
    if (read_armed && $isunknown(ren_in)) begin
      $error("%m: unknown read enable");
    end
    if (read_armed && ren_in !== 1'b0 && $isunknown(raddr_in)) begin
      $error("%m: unknown read address during a read");
    end
  end

  // Both clocks are the same net in this design, so a collision is a read
  // and a write of one address at one edge.
  always @(posedge wclk) begin
    if (write_armed && $isunknown(wen_in)) begin
      $error("%m: unknown write enable");
    end
    if (write_armed && wen_in !== 1'b0 && $isunknown(waddr_in)) begin
      $error("%m: unknown write address during a write");
    end
    if (write_armed && ren_in === 1'b1 && wen_in === 1'b1 && raddr_in === waddr_in) begin
      $error("%m: read and write of address %0d in one cycle", waddr_in);
    end
  end

endmodule
