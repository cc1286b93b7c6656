// Lane partition: residual loop, spill and on-times of sixteen positions.
module dce_lane
  import dce_pkg::*;
(
  input  logic                                   core_clk,
  input  logic                                   core_rst_n,
  input  logic                                   share_valid,
  input  logic                                   share_first,
  input  logic                                   share_last,
  input  logic [5:0]                             share_row,
  input  logic                                   share_parity,
  input  logic [5:0]                             share_beam_row,
  input  logic [LANE_POSITIONS*SHARE_WIDTH-1:0]  share_dose,
  input  logic                                   share_refuse,
  output logic                                   ontime_valid,
  output logic [LANE_POSITIONS*ONTIME_WIDTH-1:0] ontime_data,
  output logic [SPILL_REACH*SPILL_WIDTH-1:0]     spill_west_out,
  output logic [SPILL_REACH*SPILL_WIDTH-1:0]     spill_east_out,
  input  logic [SPILL_REACH*SPILL_WIDTH-1:0]     spill_west_in,
  input  logic [SPILL_REACH*SPILL_WIDTH-1:0]     spill_east_in,
  input  logic                                   cfg_status_req,
  input  logic                                   cfg_status_write,
  input  logic                                   cfg_status_fill,
  input  logic [5:0]                             cfg_status_addr,
  input  logic [3:0]                             cfg_status_pos,
  input  logic [ENTRY_WIDTH-1:0]                 cfg_status_wdata,
  output logic [ENTRY_WIDTH-1:0]                 cfg_status_rdata,
  output logic                                   cfg_busy,
  output logic [31:0]                            cfg_dropped,
  input  logic                                   scan_en,
  input  logic [PARTITION_CHAINS-1:0]            scan_in,
  output logic [PARTITION_CHAINS-1:0]            scan_out
);

  logic clk;

  assign clk = core_clk;

  // PORT REGISTERS
  logic                                  rst_n;
  logic                                  valid_port;
  logic                                  first_port;
  logic                                  last_port;
  logic [5:0]                            row_port;
  logic                                  parity_port;
  logic [5:0]                            beam_row_port;
  logic [LANE_POSITIONS*SHARE_WIDTH-1:0] pass_dose_port;
  logic                                  refuse_port;

  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_port <= 1'b0;
    end else begin
      valid_port <= share_valid;
    end
    first_port <= share_first;
    last_port <= share_last;
    row_port <= share_row;
    parity_port <= share_parity;
    beam_row_port <= share_beam_row;
    pass_dose_port <= share_dose;
    refuse_port <= share_refuse;
  end

  // DATAPATH CLOCK
  // The row pipeline and the units after it are clocked while a row is at the
  // port register or in flight, and throughout a reset, whose synchronous
  // clears need the clock. row_busy lasts to the last update of the on-time
  // and dropped-dose units. The port registers and the status store's access
  // side stay on the partition clock.
  logic row_busy;
  logic datapath_clk;

  clock_gate u_datapath_gate (
    .clk     (clk),
    .enable  (row_busy || !rst_n),
    .scan_en (scan_en),
    .gclk    (datapath_clk)
  );

  // ROW PIPELINE
  logic                                  valid_c0;
  logic                                  valid_c1;
  logic                                  valid_c2;
  logic                                  valid_c3;
  logic                                  valid_c4;
  logic                                  valid_c5;
  logic                                  first_c0;
  logic                                  first_c1;
  logic                                  last_c0;
  logic                                  last_c1;
  logic                                  last_c2;
  logic                                  last_c3;
  logic                                  last_c4;
  logic                                  last_c5;
  logic [5:0]                            row_c0;
  logic                                  parity_c0;
  logic [LANE_POSITIONS*SHARE_WIDTH-1:0] pass_dose_c0;
  logic [LANE_POSITIONS*SHARE_WIDTH-1:0] pass_dose_c1;
  logic                                  refuse_c0;
  logic                                  refuse_c1;
  logic                                  refuse_c2;

  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      valid_c0 <= 1'b0;
      valid_c1 <= 1'b0;
      valid_c2 <= 1'b0;
      valid_c3 <= 1'b0;
      valid_c4 <= 1'b0;
      valid_c5 <= 1'b0;
    end else begin
      valid_c0 <= valid_port;
      valid_c1 <= valid_c0;
      valid_c2 <= valid_c1;
      valid_c3 <= valid_c2;
      valid_c4 <= valid_c3;
      valid_c5 <= valid_c4;
    end
    first_c0 <= first_port;
    first_c1 <= first_c0;
    last_c0 <= last_port;
    last_c1 <= last_c0;
    last_c2 <= last_c1;
    last_c3 <= last_c2;
    last_c4 <= last_c3;
    last_c5 <= last_c4;
    row_c0 <= row_port;
    parity_c0 <= parity_port;
    pass_dose_c0 <= pass_dose_port;
    pass_dose_c1 <= pass_dose_c0;
    refuse_c0 <= refuse_port;
    refuse_c1 <= refuse_c0;
    refuse_c2 <= refuse_c1;
  end

  // STATUS
  logic [1:0] state_c1 [LANE_POSITIONS];
  logic [7:0] fraction_c1 [LANE_POSITIONS];
  logic [5:0] trim_c1 [LANE_POSITIONS];
  logic [7:0] limit_c1 [LANE_POSITIONS];

  dce_lane_status u_status (
    .clk              (clk),
    .row_clk          (datapath_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .row_valid        (valid_port),
    .row_beam         (beam_row_port),
    .state            (state_c1),
    .fraction         (fraction_c1),
    .trim             (trim_c1),
    .limit            (limit_c1),
    .request          (cfg_status_req),
    .request_write    (cfg_status_write),
    .request_fill     (cfg_status_fill),
    .request_row      (cfg_status_addr),
    .request_position (cfg_status_pos),
    .request_entry    (cfg_status_wdata),
    .read_entry       (cfg_status_rdata)
  );

  // RESIDUAL STORE
  logic signed [DOSE_WIDTH-1:0] residual_c1 [LANE_POSITIONS];
  logic signed [DOSE_WIDTH-1:0] residual_c5 [LANE_POSITIONS];

  dce_lane_residual u_residual (
    .clk         (datapath_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .read_slot   (valid_c0),
    .read_first  (first_c0),
    .read_parity (parity_c0),
    .read_row    (row_c0),
    .residual    (residual_c1),
    .write       (valid_c5 && !last_c5),
    .write_data  (residual_c5)
  );

  // POSITIONS
  logic signed [SPILL_WIDTH-1:0] shares_next [LANE_POSITIONS][SPILL_REACH];
  logic signed [SPILL_WIDTH-1:0] shares_c3 [LANE_POSITIONS][SPILL_REACH];
  logic signed [9:0]             sent_c3 [LANE_POSITIONS];
  logic signed [8:0]             dose0_c3 [LANE_POSITIONS];
  logic [1:0]                    state_c3 [LANE_POSITIONS];
  logic [7:0]                    fraction_c3 [LANE_POSITIONS];
  logic [5:0]                    trim_c3 [LANE_POSITIONS];
  logic                          accept_c3 [LANE_POSITIONS];
  logic signed [SPILL_WIDTH-1:0] inbound_c3 [LANE_POSITIONS][2*SPILL_REACH];
  logic signed [SPILL_WIDTH-1:0] crossing [LANE_POSITIONS];
  logic [7:0]                    delivered_c5 [LANE_POSITIONS];
  logic [7:0]                    limited_c5 [LANE_POSITIONS];
  logic                          drive_c5 [LANE_POSITIONS];
  logic [5:0]                    trim_c5 [LANE_POSITIONS];

  for (genvar j = 0; j < LANE_POSITIONS; j++) begin : g_position
    dce_lane_phase1 u_phase1 (
      .clk          (datapath_clk),
      .share        (pass_dose_c1[j*SHARE_WIDTH +: SHARE_WIDTH]),
      .residual     (residual_c1[j]),
      .first        (first_c1),
      .state        (state_c1[j]),
      .fraction     (fraction_c1[j]),
      .trim         (trim_c1[j]),
      .limit        (limit_c1[j]),
      .last         (last_c2),
      .refuse       (refuse_c2),
      .shares_next  (shares_next[j]),
      .shares       (shares_c3[j]),
      .sent         (sent_c3[j]),
      .dose         (dose0_c3[j]),
      .state_out    (state_c3[j]),
      .fraction_out (fraction_c3[j]),
      .trim_out     (trim_c3[j]),
      .accept       (accept_c3[j])
    );

    // Positions within reach of an edge take a bus slot
    dce_lane_phase2 #(
      .SLOT (j < SPILL_REACH || j > LANE_POSITIONS - 1 - SPILL_REACH)
    ) u_phase2 (
      .clk       (datapath_clk),
      .dose      (dose0_c3[j]),
      .sent      (sent_c3[j]),
      .state     (state_c3[j]),
      .fraction  (fraction_c3[j]),
      .trim      (trim_c3[j]),
      .accept    (accept_c3[j]),
      .inbound   (inbound_c3[j]),
      .crossing  (crossing[j]),
      .delivered (delivered_c5[j]),
      .limited   (limited_c5[j]),
      .drive     (drive_c5[j]),
      .trim_out  (trim_c5[j]),
      .residual  (residual_c5[j])
    );
  end

  // SPILL
  dce_lane_spill u_spill (
    .clk            (datapath_clk),
    .valid          (valid_c2),
    .shares_next    (shares_next),
    .shares         (shares_c3),
    .spill_west_out (spill_west_out),
    .spill_east_out (spill_east_out),
    .spill_west_in  (spill_west_in),
    .spill_east_in  (spill_east_in),
    .inbound        (inbound_c3),
    .crossing       (crossing)
  );

  // ON-TIMES
  logic ontime_busy;

  dce_lane_ontime u_ontime (
    .clk          (datapath_clk),
    .rst_n        (rst_n),
    .valid        (valid_c5),
    .limited      (limited_c5),
    .trim         (trim_c5),
    .drive        (drive_c5),
    .ontime_valid (ontime_valid),
    .ontime_data  (ontime_data),
    .busy         (ontime_busy)
  );

  // DROPPED DOSE
  logic dropped_busy;

  dce_lane_dropped u_dropped (
    .clk            (datapath_clk),
    .rst_n          (rst_n),
    .valid          (valid_c3),
    .last           (last_c3),
    .dose           (dose0_c3),
    .spill_west_out (spill_west_out),
    .spill_east_out (spill_east_out),
    .spill_west_in  (spill_west_in),
    .spill_east_in  (spill_east_in),
    .delivered      (delivered_c5),
    .residual       (residual_c5),
    .dropped        (cfg_dropped),
    .busy           (dropped_busy)
  );

  // BUSY
  assign row_busy = valid_port || valid_c0 || valid_c1 || valid_c2 || valid_c3 || valid_c4 || valid_c5
                    || ontime_busy || dropped_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_busy <= 1'b0;
    end else begin
      cfg_busy <= row_busy;
    end
  end

  // SCAN
  // Chains are stitched in the layout.
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

endmodule
