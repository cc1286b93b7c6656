// Shared sizes of the Dhole-DCE engine.
package dce_pkg;

  // SIZING
  localparam int SPILL_REACH = 2;       // positions on each side that take a spill
  localparam int SPILL_WIDTH = 10;      // signed bits in one spill bus slot

  // ARRAY
  localparam int POSITIONS = 64;        // positions in an exposure row
  localparam int LANES = 4;
  localparam int LANE_POSITIONS = 16;
  localparam int ROWS = 64;             // exposure rows in a tile

  // DATA WIDTHS
  localparam int DOSE_WIDTH = 8;
  localparam int SHARE_WIDTH = 7;       // a pass share is 0 to 66
  localparam int ONTIME_WIDTH = 9;      // lane on-time before the top's clamp
  localparam int ENTRY_WIDTH = 16;      // status entry {state, trim, w}
  localparam int TILE_TAG_WIDTH = 8;

  // BEAMLET STATES
  localparam logic [1:0] STATE_GOOD = 2'd0;
  localparam logic [1:0] STATE_DEAD = 2'd1;
  localparam logic [1:0] STATE_STUCK = 2'd2;
  localparam logic [1:0] STATE_WEAK = 2'd3;

  // SCAN
  localparam int PARTITION_CHAINS = 4;

endpackage
