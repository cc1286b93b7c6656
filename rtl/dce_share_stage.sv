// Register stage under one lane for its share row, configuration and returns.
module dce_share_stage (
  input  logic         core_clk,
  input  logic         rst_n,

  // FROM X
  input  logic         x_share_valid,
  input  logic         x_share_first,
  input  logic         x_share_last,
  input  logic [5:0]   x_share_row,
  input  logic         x_share_parity,
  input  logic [5:0]   x_share_beam_row,
  input  logic [111:0] x_share_dose,          // this lane's slice

  // FROM THE REGISTERS
  input  logic         refuse_spill,          // CTRL.REFUSE_SPILL
  input  logic         status_req,
  input  logic         status_write,
  input  logic         status_fill,
  input  logic [5:0]   status_addr,
  input  logic [3:0]   status_pos,
  input  logic [15:0]  status_wdata,

  // TO THE LANE
  output logic         share_valid,
  output logic         share_first,
  output logic         share_last,
  output logic [5:0]   share_row,
  output logic         share_parity,
  output logic [5:0]   share_beam_row,
  output logic [111:0] share_dose,
  output logic         share_refuse,
  output logic         cfg_status_req,
  output logic         cfg_status_write,
  output logic         cfg_status_fill,
  output logic [5:0]   cfg_status_addr,
  output logic [3:0]   cfg_status_pos,
  output logic [15:0]  cfg_status_wdata,

  // FROM THE LANE
  input  logic [15:0]  cfg_status_rdata,
  input  logic         cfg_busy,
  input  logic [31:0]  cfg_dropped,

  // RETURNS
  output logic [15:0]  lane_status_rdata,
  output logic         lane_busy,
  output logic [31:0]  lane_dropped
);

  // SHARE ROW
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      share_valid <= 1'b0;
      share_first <= 1'b0;
      share_last <= 1'b0;
    end else begin
      share_valid <= x_share_valid;
      share_first <= x_share_first;
      share_last <= x_share_last;
    end
    share_row <= x_share_row;
    share_parity <= x_share_parity;
    share_beam_row <= x_share_beam_row;
    share_dose <= x_share_dose;
    // Each row takes the setting of the cycle in which it passes here, the same in every lane
    share_refuse <= refuse_spill;
  end

  // STATUS ACCESS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_status_req <= 1'b0;
      cfg_status_write <= 1'b0;
      cfg_status_fill <= 1'b0;
    end else begin
      cfg_status_req <= status_req;
      cfg_status_write <= status_write;
      cfg_status_fill <= status_fill;
    end
    cfg_status_addr <= status_addr;
    cfg_status_pos <= status_pos;
    cfg_status_wdata <= status_wdata;
  end

  // RETURN PATH
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_busy <= 1'b0;
    end else begin
      lane_busy <= cfg_busy;
    end
    lane_status_rdata <= cfg_status_rdata;
    lane_dropped <= cfg_dropped;
  end

endmodule
