// Four-state run of the engine from unknown through the testbench's reset sequence.
`timescale 1ns/1ps

module four_state_tb;

  localparam int CORE_RESET_CYCLES = 20;    // as the testbench's power-up
  localparam int RING_RESET_CYCLES = 10;
  localparam int WATCH_CORE_CYCLES = 200;
  localparam int WATCH_RING_CYCLES = 24;

  // PORTS
  logic core_clk;
  logic core_rst_n;
  logic raster_valid;
  logic raster_ready;
  logic [127:0] raster_data;
  logic [7:0] raster_tile;
  logic [5:0] raster_row;
  logic blank_valid;
  logic [511:0] blank_data;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en;
  logic [4:0] scan_in;
  logic [4:0] scan_out;

  dce dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .raster_valid(raster_valid),
    .raster_ready(raster_ready),
    .raster_data(raster_data),
    .raster_tile(raster_tile),
    .raster_row(raster_row),
    .blank_valid(blank_valid),
    .blank_data(blank_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever begin
      #0.472 core_clk = 1'b1;
      #0.471 core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // UNKNOWN OUTPUTS
  bit core_released;
  bit ring_released;
  int core_watched;
  int ring_watched;
  int unknown_samples;
  string unknown_names [$];

  function automatic void expect_known(input string name, input logic value);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (!(name inside {unknown_names})) begin
        unknown_names.push_back(name);
        $display("four-state: %s is unknown at %0.3f ns", name, $realtime);
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_released) begin
      core_watched++;
      expect_known("raster_ready", raster_ready);
      expect_known("blank_valid", blank_valid);
      expect_known("u_x.raster_ready", dut.u_x.raster_ready);
      expect_known("u_x.share_valid", dut.u_x.share_valid);
      expect_known("u_x.share_first", dut.u_x.share_first);
      expect_known("u_x.share_last", dut.u_x.share_last);
      expect_known("u_x.cfg_busy", dut.u_x.cfg_busy);
      expect_known("u_x.cfg_discard", dut.u_x.cfg_discard);
      expect_known("u_lane0.ontime_valid", dut.u_lane0.ontime_valid);
      expect_known("u_lane1.ontime_valid", dut.u_lane1.ontime_valid);
      expect_known("u_lane2.ontime_valid", dut.u_lane2.ontime_valid);
      expect_known("u_lane3.ontime_valid", dut.u_lane3.ontime_valid);
      expect_known("u_lane0.cfg_busy", dut.u_lane0.cfg_busy);
      expect_known("u_lane1.cfg_busy", dut.u_lane1.cfg_busy);
      expect_known("u_lane2.cfg_busy", dut.u_lane2.cfg_busy);
      expect_known("u_lane3.cfg_busy", dut.u_lane3.cfg_busy);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_released) begin
      ring_watched++;
      expect_known("ring_out_valid", ring_out_valid);
    end
  end

  // RESET SEQUENCE
  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    raster_valid = 1'b0;
    raster_data = '0;
    raster_tile = '0;
    raster_row = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #0.2 core_rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #0.3 ring_rst_n = 1'b1;
        ring_released = 1'b1;
      end
    join
    fork
      repeat (WATCH_CORE_CYCLES) @(posedge core_clk);
      repeat (WATCH_RING_CYCLES) @(posedge ring_clk);
    join
    $display("four-state: %0d core and %0d ring cycles watched after reset, %0d unknown samples",
             core_watched, ring_watched, unknown_samples);
    if (unknown_samples != 0 || core_watched == 0 || ring_watched == 0) begin
      $error("control outputs unknown after reset");
      $display("FOUR-STATE FAIL");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
