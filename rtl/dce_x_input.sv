// Raster input of the X partition, with the tile tag check and the ready flag.
module dce_x_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         raster_valid,
  output logic         raster_ready,
  input  logic [127:0] raster_data,
  input  logic [7:0]   raster_tile,
  input  logic [5:0]   raster_row,
  input  logic [1:0]   half_writable,    // half can take a beat offered next cycle
  output logic         tile_done,        // last beat of a tile in this stage
  output logic         tile_done_half,
  output logic         write_valid,
  output logic         write_load,       // a beat is in this stage
  output logic [6:0]   write_address,
  output logic [1:0]   write_quarter,    // raster row mod 4
  output logic [23:0]  write_rotation,   // row group mod 8, one copy for each bank
  output logic [127:0] write_data,
  output logic         discard,
  output logic [15:0]  discard_count
);

  // PORT REGISTERS
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [7:0]   beat_tile;
  logic [5:0]   beat_row;
  logic [23:0]  beat_rotation;   // copies of row bits [4:2] for the rotator

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= raster_valid & raster_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (raster_valid & raster_ready) begin
      beat_data <= raster_data;
      beat_tile <= raster_tile;
      beat_row <= raster_row;
      beat_rotation <= {8{raster_row[4:2]}};
    end
  end

  // TILE STATE
  logic       writing;
  logic       tag_known;     // a tile has started since reset
  logic [7:0] tile_tag;
  logic [7:0] beat_count;
  logic       write_half;

  // TAG CHECK
  logic       tag_match;
  logic       expected;
  logic       tile_start;
  logic       take;
  logic       drop;
  logic [7:0] take_count;

  assign tag_match = beat_tile == tile_tag;
  assign expected = writing & tag_match & (beat_row == beat_count[7:2]);
  assign tile_start = (beat_row == 6'd0) & (~tag_known | ~tag_match);
  assign take = beat_valid & (expected | tile_start);
  assign drop = beat_valid & ~expected & ~tile_start;
  assign take_count = expected ? beat_count : 8'd0;
  assign tile_done = beat_valid & expected & (beat_count == 8'd255);
  assign tile_done_half = write_half;

  // WRITE REQUEST
  assign write_valid = take;
  assign write_load = beat_valid;
  assign write_address = {write_half, beat_row[5:2], take_count[1:0]};
  assign write_quarter = beat_row[1:0];
  assign write_rotation = beat_rotation;
  assign write_data = beat_data;

  // NEXT STATE
  logic [7:0] count_next;
  logic       writing_next;
  logic       half_next;

  assign count_next = take ? take_count + 8'd1 : beat_count;
  assign writing_next = take ? ~tile_done : writing & ~drop;
  assign half_next = write_half ^ tile_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      tag_known <= 1'b0;
      tile_tag <= 8'd0;
      beat_count <= 8'd0;
      write_half <= 1'b0;
    end else begin
      writing <= writing_next;
      beat_count <= count_next;
      write_half <= half_next;
      if (beat_valid & tile_start) begin
        tag_known <= 1'b1;
        tile_tag <= beat_tile;
      end
    end
  end

  // READY
  // The beat offered now may close the tile, so the beat after it can land
  // in the other half. Both halves must then be writable.
  logic closing;
  logic ready_next;
  logic ready_q;

  assign closing = beat_valid ? expected & (beat_count == 8'd254) : writing & (beat_count == 8'd255);
  assign ready_next = enable & half_writable[half_next] & (~closing | half_writable[~half_next]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // Ready falls in the first cycle of the port's reset, not one edge later.
  assign raster_ready = ready_q & rst_n;

  // DISCARDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= 1'b0;
      discard_count <= 16'd0;
    end else begin
      discard <= drop;
      if (drop && discard_count != 16'hffff) begin
        discard_count <= discard_count + 16'd1;
      end
    end
  end

endmodule
