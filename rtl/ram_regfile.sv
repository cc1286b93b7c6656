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

  // No access during shift or reset, whatever state the flops hold
  assign access_allowed = rst_n & ~scan_en;

  fakeregfile_128x64 u_regfile (
    .rclk      (clk),
    .ren_in    (ren & access_allowed),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (wen & access_allowed),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
