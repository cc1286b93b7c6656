// Dhole-DCE beamlet defect compensation engine, top level.
module dce
  import dce_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         raster_valid,
  output logic         raster_ready,
  input  logic [127:0] raster_data,
  input  logic [7:0]   raster_tile,
  input  logic [5:0]   raster_row,
  output logic         blank_valid,
  output logic [511:0] blank_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  localparam int SPILL_BUS = SPILL_REACH * SPILL_WIDTH;

  // RESETS
  logic       core_logic_rst_n;
  logic       x_rst_n;
  logic [3:0] lane_rst_n;
  logic       core_ready;
  logic       ring_logic_rst_n;

  dce_reset u_reset (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .core_logic_rst_n (core_logic_rst_n),
    .x_rst_n          (x_rst_n),
    .lane_rst_n       (lane_rst_n),
    .core_ready       (core_ready),
    .ring_logic_rst_n (ring_logic_rst_n)
  );

  // PARTITION CLOCKS
  logic       x_gate_enable;
  logic       lane_gate_enable;
  logic       x_clk;
  logic [3:0] lane_clk;

  clock_gate u_x_clock_gate (
    .clk     (core_clk),
    .enable  (x_gate_enable),
    .scan_en (scan_en),
    .gclk    (x_clk)
  );

  clock_gate u_lane0_clock_gate (
    .clk     (core_clk),
    .enable  (lane_gate_enable),
    .scan_en (scan_en),
    .gclk    (lane_clk[0])
  );

  clock_gate u_lane1_clock_gate (
    .clk     (core_clk),
    .enable  (lane_gate_enable),
    .scan_en (scan_en),
    .gclk    (lane_clk[1])
  );

  clock_gate u_lane2_clock_gate (
    .clk     (core_clk),
    .enable  (lane_gate_enable),
    .scan_en (scan_en),
    .gclk    (lane_clk[2])
  );

  clock_gate u_lane3_clock_gate (
    .clk     (core_clk),
    .enable  (lane_gate_enable),
    .scan_en (scan_en),
    .gclk    (lane_clk[3])
  );

  // RING NODE
  logic       access_req;
  logic       access_write;
  logic [7:0] access_addr;
  logic [7:0] access_wdata;
  logic       access_ack;
  logic [7:0] access_rdata;
  logic       access_error;

  dce_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .rst_n          (ring_logic_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .access_error   (access_error)
  );

  // REGISTERS
  logic         cfg_enable;
  logic         cfg_refuse_spill;
  logic [2:0]   cfg_stagger;
  logic         x_busy;
  logic         x_discard;
  logic [15:0]  x_discard_count;
  logic [3:0]   lane_busy;
  logic [127:0] lane_dropped;
  logic [63:0]  lane_status_rdata;
  logic [3:0]   status_req;
  logic         status_write;
  logic         status_fill;
  logic [5:0]   status_addr;
  logic [3:0]   status_pos;
  logic [15:0]  status_wdata;
  logic [31:0]  edge_loss_count;
  logic [15:0]  clamp_count;
  logic         clamp_event;
  logic         x_share_valid;
  logic [3:0]   lane_share_valid;

  dce_regs u_regs (
    .core_clk          (core_clk),
    .rst_n             (core_logic_rst_n),
    .core_ready        (core_ready),
    .access_req        (access_req),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_ack        (access_ack),
    .access_rdata      (access_rdata),
    .access_error      (access_error),
    .cfg_enable        (cfg_enable),
    .cfg_refuse_spill  (cfg_refuse_spill),
    .cfg_stagger       (cfg_stagger),
    .x_busy            (x_busy),
    .x_share_valid     (x_share_valid),
    .x_discard         (x_discard),
    .x_discard_count   (x_discard_count),
    .stage_share_valid (lane_share_valid),
    .lane_busy         (lane_busy),
    .lane_dropped      (lane_dropped),
    .lane_status_rdata (lane_status_rdata),
    .status_req        (status_req),
    .status_write      (status_write),
    .status_fill       (status_fill),
    .status_addr       (status_addr),
    .status_pos        (status_pos),
    .status_wdata      (status_wdata),
    .edge_loss_count   (edge_loss_count),
    .clamp_count       (clamp_count),
    .clamp_event       (clamp_event),
    .raster_valid      (raster_valid),
    .raster_ready      (raster_ready),
    .x_gate_enable     (x_gate_enable),
    .lane_gate_enable  (lane_gate_enable)
  );

  // SCAN CHAINS
  // Chains 0 to 3 run through X and then the lanes in order. The top's own
  // flops join them in the layout flow.
  logic [3:0] chain [6];

  assign chain[0] = scan_in[3:0];
  assign scan_out[3:0] = chain[5];
  assign scan_out[4] = 1'b0;

  // X PARTITION
  logic         x_share_first;
  logic         x_share_last;
  logic [5:0]   x_share_row;
  logic         x_share_parity;
  logic [5:0]   x_share_beam_row;
  logic [447:0] x_share_dose;

  dce_x u_x (
    .core_clk          (x_clk),
    .core_rst_n        (x_rst_n),
    .raster_valid      (raster_valid),
    .raster_ready      (raster_ready),
    .raster_data       (raster_data),
    .raster_tile       (raster_tile),
    .raster_row        (raster_row),
    .share_valid       (x_share_valid),
    .share_first       (x_share_first),
    .share_last        (x_share_last),
    .share_row         (x_share_row),
    .share_parity      (x_share_parity),
    .share_beam_row    (x_share_beam_row),
    .share_dose        (x_share_dose),
    .cfg_enable        (cfg_enable),
    .cfg_stagger       (cfg_stagger),
    .cfg_busy          (x_busy),
    .cfg_discard       (x_discard),
    .cfg_discard_count (x_discard_count),
    .scan_en           (scan_en),
    .scan_in           (chain[0]),
    .scan_out          (chain[1])
  );

  // SHARE STAGES
  logic         lane_share_first [4];
  logic         lane_share_last [4];
  logic [5:0]   lane_share_row [4];
  logic         lane_share_parity [4];
  logic [5:0]   lane_share_beam_row [4];
  logic [111:0] lane_share_dose [4];
  logic         lane_share_refuse [4];
  logic         lane_status_req [4];
  logic         lane_status_write [4];
  logic         lane_status_fill [4];
  logic [5:0]   lane_status_addr [4];
  logic [3:0]   lane_status_pos [4];
  logic [15:0]  lane_status_wdata [4];
  logic [15:0]  lane_cfg_status_rdata [4];
  logic         lane_cfg_busy [4];
  logic [31:0]  lane_cfg_dropped [4];

  dce_share_stage u_share_stage0 (
    .core_clk          (core_clk),
    .rst_n             (core_logic_rst_n),
    .x_share_valid     (x_share_valid),
    .x_share_first     (x_share_first),
    .x_share_last      (x_share_last),
    .x_share_row       (x_share_row),
    .x_share_parity    (x_share_parity),
    .x_share_beam_row  (x_share_beam_row),
    .x_share_dose      (x_share_dose[112*0 +: 112]),
    .refuse_spill      (cfg_refuse_spill),
    .status_req        (status_req[0]),
    .status_write      (status_write),
    .status_fill       (status_fill),
    .status_addr       (status_addr),
    .status_pos        (status_pos),
    .status_wdata      (status_wdata),
    .share_valid       (lane_share_valid[0]),
    .share_first       (lane_share_first[0]),
    .share_last        (lane_share_last[0]),
    .share_row         (lane_share_row[0]),
    .share_parity      (lane_share_parity[0]),
    .share_beam_row    (lane_share_beam_row[0]),
    .share_dose        (lane_share_dose[0]),
    .share_refuse      (lane_share_refuse[0]),
    .cfg_status_req    (lane_status_req[0]),
    .cfg_status_write  (lane_status_write[0]),
    .cfg_status_fill   (lane_status_fill[0]),
    .cfg_status_addr   (lane_status_addr[0]),
    .cfg_status_pos    (lane_status_pos[0]),
    .cfg_status_wdata  (lane_status_wdata[0]),
    .cfg_status_rdata  (lane_cfg_status_rdata[0]),
    .cfg_busy          (lane_cfg_busy[0]),
    .cfg_dropped       (lane_cfg_dropped[0]),
    .lane_status_rdata (lane_status_rdata[16*0 +: 16]),
    .lane_busy         (lane_busy[0]),
    .lane_dropped      (lane_dropped[32*0 +: 32])
  );

  dce_share_stage u_share_stage1 (
    .core_clk          (core_clk),
    .rst_n             (core_logic_rst_n),
    .x_share_valid     (x_share_valid),
    .x_share_first     (x_share_first),
    .x_share_last      (x_share_last),
    .x_share_row       (x_share_row),
    .x_share_parity    (x_share_parity),
    .x_share_beam_row  (x_share_beam_row),
    .x_share_dose      (x_share_dose[112*1 +: 112]),
    .refuse_spill      (cfg_refuse_spill),
    .status_req        (status_req[1]),
    .status_write      (status_write),
    .status_fill       (status_fill),
    .status_addr       (status_addr),
    .status_pos        (status_pos),
    .status_wdata      (status_wdata),
    .share_valid       (lane_share_valid[1]),
    .share_first       (lane_share_first[1]),
    .share_last        (lane_share_last[1]),
    .share_row         (lane_share_row[1]),
    .share_parity      (lane_share_parity[1]),
    .share_beam_row    (lane_share_beam_row[1]),
    .share_dose        (lane_share_dose[1]),
    .share_refuse      (lane_share_refuse[1]),
    .cfg_status_req    (lane_status_req[1]),
    .cfg_status_write  (lane_status_write[1]),
    .cfg_status_fill   (lane_status_fill[1]),
    .cfg_status_addr   (lane_status_addr[1]),
    .cfg_status_pos    (lane_status_pos[1]),
    .cfg_status_wdata  (lane_status_wdata[1]),
    .cfg_status_rdata  (lane_cfg_status_rdata[1]),
    .cfg_busy          (lane_cfg_busy[1]),
    .cfg_dropped       (lane_cfg_dropped[1]),
    .lane_status_rdata (lane_status_rdata[16*1 +: 16]),
    .lane_busy         (lane_busy[1]),
    .lane_dropped      (lane_dropped[32*1 +: 32])
  );

  dce_share_stage u_share_stage2 (
    .core_clk          (core_clk),
    .rst_n             (core_logic_rst_n),
    .x_share_valid     (x_share_valid),
    .x_share_first     (x_share_first),
    .x_share_last      (x_share_last),
    .x_share_row       (x_share_row),
    .x_share_parity    (x_share_parity),
    .x_share_beam_row  (x_share_beam_row),
    .x_share_dose      (x_share_dose[112*2 +: 112]),
    .refuse_spill      (cfg_refuse_spill),
    .status_req        (status_req[2]),
    .status_write      (status_write),
    .status_fill       (status_fill),
    .status_addr       (status_addr),
    .status_pos        (status_pos),
    .status_wdata      (status_wdata),
    .share_valid       (lane_share_valid[2]),
    .share_first       (lane_share_first[2]),
    .share_last        (lane_share_last[2]),
    .share_row         (lane_share_row[2]),
    .share_parity      (lane_share_parity[2]),
    .share_beam_row    (lane_share_beam_row[2]),
    .share_dose        (lane_share_dose[2]),
    .share_refuse      (lane_share_refuse[2]),
    .cfg_status_req    (lane_status_req[2]),
    .cfg_status_write  (lane_status_write[2]),
    .cfg_status_fill   (lane_status_fill[2]),
    .cfg_status_addr   (lane_status_addr[2]),
    .cfg_status_pos    (lane_status_pos[2]),
    .cfg_status_wdata  (lane_status_wdata[2]),
    .cfg_status_rdata  (lane_cfg_status_rdata[2]),
    .cfg_busy          (lane_cfg_busy[2]),
    .cfg_dropped       (lane_cfg_dropped[2]),
    .lane_status_rdata (lane_status_rdata[16*2 +: 16]),
    .lane_busy         (lane_busy[2]),
    .lane_dropped      (lane_dropped[32*2 +: 32])
  );

  dce_share_stage u_share_stage3 (
    .core_clk          (core_clk),
    .rst_n             (core_logic_rst_n),
    .x_share_valid     (x_share_valid),
    .x_share_first     (x_share_first),
    .x_share_last      (x_share_last),
    .x_share_row       (x_share_row),
    .x_share_parity    (x_share_parity),
    .x_share_beam_row  (x_share_beam_row),
    .x_share_dose      (x_share_dose[112*3 +: 112]),
    .refuse_spill      (cfg_refuse_spill),
    .status_req        (status_req[3]),
    .status_write      (status_write),
    .status_fill       (status_fill),
    .status_addr       (status_addr),
    .status_pos        (status_pos),
    .status_wdata      (status_wdata),
    .share_valid       (lane_share_valid[3]),
    .share_first       (lane_share_first[3]),
    .share_last        (lane_share_last[3]),
    .share_row         (lane_share_row[3]),
    .share_parity      (lane_share_parity[3]),
    .share_beam_row    (lane_share_beam_row[3]),
    .share_dose        (lane_share_dose[3]),
    .share_refuse      (lane_share_refuse[3]),
    .cfg_status_req    (lane_status_req[3]),
    .cfg_status_write  (lane_status_write[3]),
    .cfg_status_fill   (lane_status_fill[3]),
    .cfg_status_addr   (lane_status_addr[3]),
    .cfg_status_pos    (lane_status_pos[3]),
    .cfg_status_wdata  (lane_status_wdata[3]),
    .cfg_status_rdata  (lane_cfg_status_rdata[3]),
    .cfg_busy          (lane_cfg_busy[3]),
    .cfg_dropped       (lane_cfg_dropped[3]),
    .lane_status_rdata (lane_status_rdata[16*3 +: 16]),
    .lane_busy         (lane_busy[3]),
    .lane_dropped      (lane_dropped[32*3 +: 32])
  );

  // LANES
  logic [3:0]           ontime_valid;
  logic [575:0]         ontime_data;
  logic [SPILL_BUS-1:0] spill_west [4];
  logic [SPILL_BUS-1:0] spill_east [4];

  dce_lane u_lane0 (
    .core_clk         (lane_clk[0]),
    .core_rst_n       (lane_rst_n[0]),
    .share_valid      (lane_share_valid[0]),
    .share_first      (lane_share_first[0]),
    .share_last       (lane_share_last[0]),
    .share_row        (lane_share_row[0]),
    .share_parity     (lane_share_parity[0]),
    .share_beam_row   (lane_share_beam_row[0]),
    .share_dose       (lane_share_dose[0]),
    .share_refuse     (lane_share_refuse[0]),
    .ontime_valid     (ontime_valid[0]),
    .ontime_data      (ontime_data[144*0 +: 144]),
    .spill_west_out   (spill_west[0]),
    .spill_east_out   (spill_east[0]),
    .spill_west_in    ('0),
    .spill_east_in    (spill_west[1]),
    .cfg_status_req   (lane_status_req[0]),
    .cfg_status_write (lane_status_write[0]),
    .cfg_status_fill  (lane_status_fill[0]),
    .cfg_status_addr  (lane_status_addr[0]),
    .cfg_status_pos   (lane_status_pos[0]),
    .cfg_status_wdata (lane_status_wdata[0]),
    .cfg_status_rdata (lane_cfg_status_rdata[0]),
    .cfg_busy         (lane_cfg_busy[0]),
    .cfg_dropped      (lane_cfg_dropped[0]),
    .scan_en          (scan_en),
    .scan_in          (chain[1]),
    .scan_out         (chain[2])
  );

  dce_lane u_lane1 (
    .core_clk         (lane_clk[1]),
    .core_rst_n       (lane_rst_n[1]),
    .share_valid      (lane_share_valid[1]),
    .share_first      (lane_share_first[1]),
    .share_last       (lane_share_last[1]),
    .share_row        (lane_share_row[1]),
    .share_parity     (lane_share_parity[1]),
    .share_beam_row   (lane_share_beam_row[1]),
    .share_dose       (lane_share_dose[1]),
    .share_refuse     (lane_share_refuse[1]),
    .ontime_valid     (ontime_valid[1]),
    .ontime_data      (ontime_data[144*1 +: 144]),
    .spill_west_out   (spill_west[1]),
    .spill_east_out   (spill_east[1]),
    .spill_west_in    (spill_east[0]),
    .spill_east_in    (spill_west[2]),
    .cfg_status_req   (lane_status_req[1]),
    .cfg_status_write (lane_status_write[1]),
    .cfg_status_fill  (lane_status_fill[1]),
    .cfg_status_addr  (lane_status_addr[1]),
    .cfg_status_pos   (lane_status_pos[1]),
    .cfg_status_wdata (lane_status_wdata[1]),
    .cfg_status_rdata (lane_cfg_status_rdata[1]),
    .cfg_busy         (lane_cfg_busy[1]),
    .cfg_dropped      (lane_cfg_dropped[1]),
    .scan_en          (scan_en),
    .scan_in          (chain[2]),
    .scan_out         (chain[3])
  );

  dce_lane u_lane2 (
    .core_clk         (lane_clk[2]),
    .core_rst_n       (lane_rst_n[2]),
    .share_valid      (lane_share_valid[2]),
    .share_first      (lane_share_first[2]),
    .share_last       (lane_share_last[2]),
    .share_row        (lane_share_row[2]),
    .share_parity     (lane_share_parity[2]),
    .share_beam_row   (lane_share_beam_row[2]),
    .share_dose       (lane_share_dose[2]),
    .share_refuse     (lane_share_refuse[2]),
    .ontime_valid     (ontime_valid[2]),
    .ontime_data      (ontime_data[144*2 +: 144]),
    .spill_west_out   (spill_west[2]),
    .spill_east_out   (spill_east[2]),
    .spill_west_in    (spill_east[1]),
    .spill_east_in    (spill_west[3]),
    .cfg_status_req   (lane_status_req[2]),
    .cfg_status_write (lane_status_write[2]),
    .cfg_status_fill  (lane_status_fill[2]),
    .cfg_status_addr  (lane_status_addr[2]),
    .cfg_status_pos   (lane_status_pos[2]),
    .cfg_status_wdata (lane_status_wdata[2]),
    .cfg_status_rdata (lane_cfg_status_rdata[2]),
    .cfg_busy         (lane_cfg_busy[2]),
    .cfg_dropped      (lane_cfg_dropped[2]),
    .scan_en          (scan_en),
    .scan_in          (chain[3]),
    .scan_out         (chain[4])
  );

  dce_lane u_lane3 (
    .core_clk         (lane_clk[3]),
    .core_rst_n       (lane_rst_n[3]),
    .share_valid      (lane_share_valid[3]),
    .share_first      (lane_share_first[3]),
    .share_last       (lane_share_last[3]),
    .share_row        (lane_share_row[3]),
    .share_parity     (lane_share_parity[3]),
    .share_beam_row   (lane_share_beam_row[3]),
    .share_dose       (lane_share_dose[3]),
    .share_refuse     (lane_share_refuse[3]),
    .ontime_valid     (ontime_valid[3]),
    .ontime_data      (ontime_data[144*3 +: 144]),
    .spill_west_out   (spill_west[3]),
    .spill_east_out   (spill_east[3]),
    .spill_west_in    (spill_east[2]),
    .spill_east_in    ('0),
    .cfg_status_req   (lane_status_req[3]),
    .cfg_status_write (lane_status_write[3]),
    .cfg_status_fill  (lane_status_fill[3]),
    .cfg_status_addr  (lane_status_addr[3]),
    .cfg_status_pos   (lane_status_pos[3]),
    .cfg_status_wdata (lane_status_wdata[3]),
    .cfg_status_rdata (lane_cfg_status_rdata[3]),
    .cfg_busy         (lane_cfg_busy[3]),
    .cfg_dropped      (lane_cfg_dropped[3]),
    .scan_en          (scan_en),
    .scan_in          (chain[4]),
    .scan_out         (chain[5])
  );

  // EDGE LOSS
  dce_edge_loss u_edge_loss (
    .core_clk        (core_clk),
    .rst_n           (core_logic_rst_n),
    .west_spill      (spill_west[0]),
    .east_spill      (spill_east[3]),
    .edge_loss_count (edge_loss_count)
  );

  // OUTPUT
  dce_output u_output (
    .core_clk     (core_clk),
    .rst_n        (core_logic_rst_n),
    .ontime_valid (ontime_valid),
    .ontime_data  (ontime_data),
    .blank_valid  (blank_valid),
    .blank_data   (blank_data),
    .clamp_count  (clamp_count),
    .clamp_event  (clamp_event)
  );

endmodule
