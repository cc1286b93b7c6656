// X partition: raster input, corner turn, window sequencer and pass splitter.
module dce_x (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         raster_valid,
  output logic         raster_ready,
  input  logic [127:0] raster_data,
  input  logic [7:0]   raster_tile,
  input  logic [5:0]   raster_row,
  output logic         share_valid,
  output logic         share_first,
  output logic         share_last,
  output logic [5:0]   share_row,
  output logic         share_parity,
  output logic [5:0]   share_beam_row,
  output logic [447:0] share_dose,
  input  logic         cfg_enable,
  input  logic [2:0]   cfg_stagger,
  output logic         cfg_busy,
  output logic         cfg_discard,
  output logic [15:0]  cfg_discard_count,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // PORT REGISTERS
  logic       rst_n;
  logic       enable;
  logic [2:0] stagger;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      stagger <= 3'd0;
    end else begin
      enable <= cfg_enable;
      stagger <= cfg_stagger;
    end
  end

  // SCAN
  // Chains are stitched in the layout.
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = 4'd0;

  // RASTER INPUT
  logic [1:0]   half_writable;
  logic         tile_done;
  logic         tile_done_half;
  logic         write_valid;
  logic         write_load;
  logic [6:0]   write_address;
  logic [1:0]   write_quarter;
  logic [23:0]  write_rotation;
  logic [127:0] write_data;

  dce_x_input u_input (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .enable         (enable),
    .raster_valid   (raster_valid),
    .raster_ready   (raster_ready),
    .raster_data    (raster_data),
    .raster_tile    (raster_tile),
    .raster_row     (raster_row),
    .half_writable  (half_writable),
    .tile_done      (tile_done),
    .tile_done_half (tile_done_half),
    .write_valid    (write_valid),
    .write_load     (write_load),
    .write_address  (write_address),
    .write_quarter  (write_quarter),
    .write_rotation (write_rotation),
    .write_data     (write_data),
    .discard        (cfg_discard),
    .discard_count  (cfg_discard_count)
  );

  // WRITE ROTATOR
  logic         bank_write;
  logic [6:0]   bank_write_address;
  logic [3:0]   bank_write_select;
  logic [127:0] bank_write_piece;

  dce_x_write_rotator u_write_rotator (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .write_valid        (write_valid),
    .write_load         (write_load),
    .write_address      (write_address),
    .write_quarter      (write_quarter),
    .write_rotation     (write_rotation),
    .write_data         (write_data),
    .bank_write         (bank_write),
    .bank_write_address (bank_write_address),
    .bank_write_select  (bank_write_select),
    .bank_write_piece   (bank_write_piece)
  );

  // SEQUENCER
  logic        window_active;
  logic        window_start;
  logic        read;
  logic [55:0] read_address;
  logic        read_phase;
  logic [2:0]  read_rotation;
  logic [5:0]  read_row;
  logic [1:0]  read_pass;
  logic        read_first;
  logic        read_last;
  logic        read_parity;
  logic [5:0]  read_beam_row;

  dce_x_sequencer u_sequencer (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .enable         (enable),
    .stagger        (stagger),
    .tile_done      (tile_done),
    .tile_done_half (tile_done_half),
    .half_writable  (half_writable),
    .window_active  (window_active),
    .window_start   (window_start),
    .read           (read),
    .read_address   (read_address),
    .read_phase     (read_phase),
    .read_rotation  (read_rotation),
    .read_row       (read_row),
    .read_pass      (read_pass),
    .read_first     (read_first),
    .read_last      (read_last),
    .read_parity    (read_parity),
    .read_beam_row  (read_beam_row)
  );

  // CORNER TURN BANKS
  logic [511:0] read_data;

  dce_x_banks u_banks (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data),
    .write         (bank_write),
    .write_address (bank_write_address),
    .write_select  (bank_write_select),
    .write_piece   (bank_write_piece)
  );

  // READ ROTATOR
  logic [23:0]  data_rotation;
  logic [511:0] rotated;

  dce_x_read_rotator u_read_rotator (
    .read_data (read_data),
    .rotation  (data_rotation),
    .rotated   (rotated)
  );

  // STAGING
  logic         row_valid;
  logic [511:0] row_dose;
  logic [5:0]   row_number;
  logic [1:0]   row_pass;
  logic         row_first;
  logic         row_last;
  logic         row_parity;
  logic [5:0]   row_beam_row;
  logic         staging_busy;

  dce_x_staging u_staging (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .read          (read),
    .read_phase    (read_phase),
    .read_rotation (read_rotation),
    .read_row      (read_row),
    .read_pass     (read_pass),
    .read_first    (read_first),
    .read_last     (read_last),
    .read_parity   (read_parity),
    .read_beam_row (read_beam_row),
    .data_rotation (data_rotation),
    .rotated       (rotated),
    .row_valid     (row_valid),
    .row_dose      (row_dose),
    .row_number    (row_number),
    .row_pass      (row_pass),
    .row_first     (row_first),
    .row_last      (row_last),
    .row_parity    (row_parity),
    .row_beam_row  (row_beam_row),
    .busy          (staging_busy)
  );

  // SPLITTER
  dce_x_splitter u_splitter (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .row_valid      (row_valid),
    .row_dose       (row_dose),
    .row_number     (row_number),
    .row_pass       (row_pass),
    .row_first      (row_first),
    .row_last       (row_last),
    .row_parity     (row_parity),
    .row_beam_row   (row_beam_row),
    .share_valid    (share_valid),
    .share_first    (share_first),
    .share_last     (share_last),
    .share_row      (share_row),
    .share_parity   (share_parity),
    .share_beam_row (share_beam_row),
    .share_dose     (share_dose)
  );

  // BUSY
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_busy <= 1'b0;
    end else begin
      cfg_busy <= window_start | window_active | read | staging_busy | share_valid;
    end
  end

endmodule
