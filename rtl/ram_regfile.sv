// Two-port register file wrapper with a bit write mask.
module ram_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  logic access_allowed;
  logic ram_clk;

  // No access during shift or reset, whatever state the flops hold
  assign access_allowed = rst_n & ~scan_en;

  // CLOCK GATE
  // The file is clocked in the cycles that access it, and throughout a reset,
  // in which its enables are low.
  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (ren | wen | ~rst_n),
    .scan_en (scan_en),
    .gclk    (ram_clk)
  );

  fakeregfile_128x64 u_regfile (
    .rclk      (ram_clk),
    .ren_in    (ren & access_allowed),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (ram_clk),
    .wen_in    (wen & access_allowed),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
