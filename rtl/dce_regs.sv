// Control registers, core half of the ring handshake and status access sequencing.
module dce_regs (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         core_ready,

  // HANDSHAKE
  input  logic         access_req,              // ring domain
  input  logic         access_write,            // ring domain, held with access_req
  input  logic [7:0]   access_addr,             // ring domain, held with access_req
  input  logic [7:0]   access_wdata,            // ring domain, held with access_req
  output logic         access_ack,
  output logic [7:0]   access_rdata,
  output logic         access_error,

  // X PARTITION
  output logic         cfg_enable,
  output logic         cfg_refuse_spill,        // to the lanes through the share stages
  output logic [2:0]   cfg_stagger,
  input  logic         x_busy,
  input  logic         x_share_valid,
  input  logic         x_discard,
  input  logic [15:0]  x_discard_count,

  // LANES
  input  logic [3:0]   stage_share_valid,
  input  logic [3:0]   lane_busy,
  input  logic [127:0] lane_dropped,            // lane L at [32L +: 32]
  input  logic [63:0]  lane_status_rdata,       // lane L at [16L +: 16]
  output logic [3:0]   status_req,
  output logic         status_write,
  output logic         status_fill,
  output logic [5:0]   status_addr,
  output logic [3:0]   status_pos,
  output logic [15:0]  status_wdata,

  // TOP COUNTERS
  input  logic [31:0]  edge_loss_count,
  input  logic [15:0]  clamp_count,
  input  logic         clamp_event,

  // PARTITION CLOCKS
  input  logic         raster_valid,
  input  logic         raster_ready,
  output logic         x_gate_enable,
  output logic         lane_gate_enable
);

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STAGGER = 8'h02;
  localparam logic [7:0] ADDR_STATE = 8'h03;
  localparam logic [7:0] ADDR_ERROR = 8'h04;
  localparam logic [7:0] ADDR_SNAPSHOT = 8'h05;
  localparam logic [7:0] ADDR_DISCARD = 8'h08;
  localparam logic [7:0] ADDR_EDGE_LOSS = 8'h0C;
  localparam logic [7:0] ADDR_CLAMPS = 8'h10;
  localparam logic [7:0] ADDR_DROPPED = 8'h20;
  localparam logic [7:0] ADDR_STATUS_ROW = 8'h30;
  localparam logic [7:0] ADDR_STATUS_POS = 8'h31;
  localparam logic [7:0] ADDR_STATUS_LO = 8'h32;
  localparam logic [7:0] ADDR_STATUS_HI = 8'h33;
  localparam logic [7:0] ADDR_STATUS_CMD = 8'h34;
  localparam logic [7:0] ID_VALUE = 8'hDC;

  localparam logic [2:0] CMD_WRITE = 3'd1;
  localparam logic [2:0] CMD_READ = 3'd2;
  localparam logic [2:0] CMD_FILL_ROW = 3'd3;
  localparam logic [2:0] CMD_FILL_ALL = 3'd4;

  // Request to the lane port, lane read data back in the top
  localparam logic [3:0] STATUS_ROUND_TRIP = 4'd8;

  // CONTROL REGISTERS
  logic        enable_q;
  logic        refuse_spill_q;
  logic [2:0]  stagger_q;
  logic        error_tag_q;
  logic        error_refused_q;
  logic        error_clamp_q;
  logic [5:0]  status_row_q;
  logic [5:0]  status_pos_q;
  logic [7:0]  status_lo_q;
  logic [7:0]  status_hi_q;
  logic        idle_q;

  // SHADOWS
  logic [15:0]  discard_shadow_q;
  logic [31:0]  edge_loss_shadow_q;
  logic [15:0]  clamp_shadow_q;
  logic [127:0] dropped_shadow_q;

  // HANDSHAKE CORE HALF
  // No reset here. Every state returns to idle once the synchronized
  // request is low, so a core reset can neither drop nor repeat an
  // acknowledge.
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_EXECUTE,
    ACCESS_WAIT,
    ACCESS_ACK
  } access_state_t;

  access_state_t access_state_q;
  logic          req_synced;
  logic          command_write_q;
  logic [7:0]    command_addr_q;
  logic [7:0]    command_wdata_q;
  logic          reset_hit_q;
  logic          access_ack_q;
  logic [7:0]    access_rdata_q;
  logic          access_error_q;
  logic          status_start_q;
  logic          status_active_q;

  logic          reset_hit;
  logic          execute;
  logic          refuse;
  logic          register_write;
  logic          status_start;

  // Decoded address, registered one cycle ahead of the access
  logic [7:0]    read_value;
  logic          read_legal;
  logic          write_legal;
  logic          idle_only;
  logic          command_valid;
  logic [7:0]    read_value_q;
  logic          read_legal_q;
  logic          write_legal_q;
  logic          idle_only_q;
  logic          command_valid_q;
  logic          select_ctrl_q;
  logic          select_stagger_q;
  logic          select_error_q;
  logic          select_snapshot_q;
  logic          select_row_q;
  logic          select_pos_q;
  logic          select_lo_q;
  logic          select_hi_q;
  logic          select_command_q;

  sync_bit u_req_sync (
    .clk (core_clk),
    .d   (access_req),
    .q   (req_synced)
  );

  assign reset_hit = reset_hit_q || !core_ready;
  assign execute = access_state_q == ACCESS_EXECUTE && req_synced;

  always_ff @(posedge core_clk) begin
    if (!req_synced) begin
      access_state_q <= ACCESS_IDLE;
      access_ack_q <= 1'b0;
    end else begin
      case (access_state_q)
        ACCESS_IDLE: begin
          if (!status_active_q) begin
            command_write_q <= access_write;
            command_addr_q <= access_addr;
            command_wdata_q <= access_wdata;
            reset_hit_q <= !core_ready;
            access_state_q <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          reset_hit_q <= reset_hit;
          access_state_q <= ACCESS_EXECUTE;
        end
        ACCESS_EXECUTE: begin
          reset_hit_q <= reset_hit;
          if (status_start) begin
            access_state_q <= ACCESS_WAIT;
          end else begin
            access_rdata_q <= command_write_q || reset_hit || !read_legal_q ? 8'd0 : read_value_q;
            access_error_q <= reset_hit || (command_write_q ? !write_legal_q || refuse : !read_legal_q);
            access_ack_q <= 1'b1;
            access_state_q <= ACCESS_ACK;
          end
        end
        ACCESS_WAIT: begin
          reset_hit_q <= reset_hit;
          if (!status_start_q && !status_active_q) begin
            access_rdata_q <= 8'd0;
            access_error_q <= reset_hit;
            access_ack_q <= 1'b1;
            access_state_q <= ACCESS_ACK;
          end
        end
        ACCESS_ACK: begin
          access_ack_q <= 1'b1;
        end
        default: begin
          access_state_q <= ACCESS_IDLE;
        end
      endcase
    end
  end

  assign access_ack = access_ack_q;
  assign access_rdata = access_rdata_q;
  assign access_error = access_error_q;

  // ADDRESS DECODE
  always_comb begin
    read_value = 8'd0;
    read_legal = 1'b1;
    write_legal = 1'b0;
    idle_only = 1'b0;
    case (command_addr_q)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CTRL: begin
        read_value = {6'd0, refuse_spill_q, enable_q};
        write_legal = 1'b1;
      end
      ADDR_STAGGER: begin
        read_value = {5'd0, stagger_q};
        write_legal = 1'b1;
        idle_only = 1'b1;
      end
      ADDR_STATE: begin
        read_value = {6'd0, x_busy, idle_q};
      end
      ADDR_ERROR: begin
        read_value = {5'd0, error_clamp_q, error_refused_q, error_tag_q};
        write_legal = 1'b1;
      end
      ADDR_SNAPSHOT: begin
        read_legal = 1'b0;
        write_legal = 1'b1;
      end
      ADDR_DISCARD: read_value = discard_shadow_q[7:0];
      ADDR_DISCARD + 8'd1: read_value = discard_shadow_q[15:8];
      ADDR_EDGE_LOSS: read_value = edge_loss_shadow_q[7:0];
      ADDR_EDGE_LOSS + 8'd1: read_value = edge_loss_shadow_q[15:8];
      ADDR_EDGE_LOSS + 8'd2: read_value = edge_loss_shadow_q[23:16];
      ADDR_EDGE_LOSS + 8'd3: read_value = edge_loss_shadow_q[31:24];
      ADDR_CLAMPS: read_value = clamp_shadow_q[7:0];
      ADDR_CLAMPS + 8'd1: read_value = clamp_shadow_q[15:8];
      ADDR_STATUS_ROW: begin
        read_value = {2'd0, status_row_q};
        write_legal = 1'b1;
      end
      ADDR_STATUS_POS: begin
        read_value = {2'd0, status_pos_q};
        write_legal = 1'b1;
      end
      ADDR_STATUS_LO: begin
        read_value = status_lo_q;
        write_legal = 1'b1;
      end
      ADDR_STATUS_HI: begin
        read_value = status_hi_q;
        write_legal = 1'b1;
      end
      ADDR_STATUS_CMD: begin
        read_legal = 1'b0;
        write_legal = 1'b1;
        idle_only = 1'b1;
      end
      default: begin
        if (command_addr_q[7:4] == ADDR_DROPPED[7:4]) begin
          read_value = dropped_shadow_q[8 * command_addr_q[3:0] +: 8];
        end else begin
          read_legal = 1'b0;
        end
      end
    endcase
  end

  assign command_valid = command_addr_q != ADDR_STATUS_CMD || (command_wdata_q >= 8'd1 && command_wdata_q <= 8'd4);

  always_ff @(posedge core_clk) begin
    read_value_q <= read_value;
    read_legal_q <= read_legal;
    write_legal_q <= write_legal;
    idle_only_q <= idle_only;
    command_valid_q <= command_valid;
    select_ctrl_q <= command_addr_q == ADDR_CTRL;
    select_stagger_q <= command_addr_q == ADDR_STAGGER;
    select_error_q <= command_addr_q == ADDR_ERROR;
    select_snapshot_q <= command_addr_q == ADDR_SNAPSHOT;
    select_row_q <= command_addr_q == ADDR_STATUS_ROW;
    select_pos_q <= command_addr_q == ADDR_STATUS_POS;
    select_lo_q <= command_addr_q == ADDR_STATUS_LO;
    select_hi_q <= command_addr_q == ADDR_STATUS_HI;
    select_command_q <= command_addr_q == ADDR_STATUS_CMD;
  end

  assign refuse = write_legal_q && (idle_only_q && !idle_q || !command_valid_q);
  assign register_write = execute && command_write_q && write_legal_q && !refuse && !reset_hit;
  assign status_start = register_write && select_command_q;

  // REGISTER UPDATE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      refuse_spill_q <= 1'b0;
      stagger_q <= 3'd0;
      status_row_q <= 6'd0;
      status_pos_q <= 6'd0;
    end else if (register_write) begin
      if (select_ctrl_q) begin
        enable_q <= command_wdata_q[0];
        refuse_spill_q <= command_wdata_q[1];
      end
      if (select_stagger_q) begin
        stagger_q <= command_wdata_q[2:0];
      end
      if (select_row_q) begin
        status_row_q <= command_wdata_q[5:0];
      end
      if (select_pos_q) begin
        status_pos_q <= command_wdata_q[5:0];
      end
    end
  end

  // The shadows take the counters as they stand before this edge
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      discard_shadow_q <= 16'd0;
      edge_loss_shadow_q <= 32'd0;
      clamp_shadow_q <= 16'd0;
      dropped_shadow_q <= 128'd0;
    end else if (register_write && select_snapshot_q) begin
      discard_shadow_q <= x_discard_count;
      edge_loss_shadow_q <= edge_loss_count;
      clamp_shadow_q <= clamp_count;
      dropped_shadow_q <= lane_dropped;
    end
  end

  // ERROR BITS
  logic error_clear;

  assign error_clear = register_write && select_error_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      error_tag_q <= 1'b0;
      error_refused_q <= 1'b0;
      error_clamp_q <= 1'b0;
    end else begin
      error_tag_q <= x_discard || (error_tag_q && !(error_clear && command_wdata_q[0]));
      error_refused_q <= (execute && command_write_q && refuse && !reset_hit) || (error_refused_q && !(error_clear && command_wdata_q[1]));
      error_clamp_q <= clamp_event || (error_clamp_q && !(error_clear && command_wdata_q[2]));
    end
  end

  // STATUS ACCESS SEQUENCER
  logic [2:0] status_command_q;
  logic [5:0] status_cursor_q;
  logic [3:0] status_timer_q;
  logic       status_capture_q;
  logic       status_next_row;
  logic [1:0] status_lane;

  assign status_lane = status_pos_q[5:4];
  assign status_next_row = status_command_q == CMD_FILL_ALL && status_cursor_q != 6'd63;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      status_start_q <= 1'b0;
    end else begin
      status_start_q <= status_start;
    end
    if (status_start) begin
      status_command_q <= command_wdata_q[2:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      status_active_q <= 1'b0;
      status_req <= 4'd0;
      status_write <= 1'b0;
      status_fill <= 1'b0;
      status_timer_q <= 4'd0;
      status_capture_q <= 1'b0;
    end else if (status_start_q) begin
      status_active_q <= 1'b1;
      status_cursor_q <= status_command_q == CMD_FILL_ALL ? 6'd0 : status_row_q;
      status_req <= status_command_q == CMD_WRITE || status_command_q == CMD_READ ? 4'd1 << status_lane : 4'hF;
      status_write <= status_command_q != CMD_READ;
      status_fill <= status_command_q == CMD_FILL_ROW || status_command_q == CMD_FILL_ALL;
      status_addr <= status_command_q == CMD_FILL_ALL ? 6'd0 : status_row_q;
      status_pos <= status_pos_q[3:0];
      status_wdata <= {status_hi_q, status_lo_q};
      status_timer_q <= STATUS_ROUND_TRIP;
    end else if (status_active_q) begin
      status_req <= 4'd0;
      status_capture_q <= status_timer_q == 4'd1 && status_command_q == CMD_READ;
      if (status_timer_q != 4'd0) begin
        status_timer_q <= status_timer_q - 4'd1;
      end else if (status_next_row) begin
        status_cursor_q <= status_cursor_q + 6'd1;
        status_req <= 4'hF;
        status_addr <= status_cursor_q + 6'd1;
        status_timer_q <= STATUS_ROUND_TRIP;
      end else begin
        status_active_q <= 1'b0;
      end
    end else begin
      status_capture_q <= 1'b0;
    end
  end

  // Entry of a status read, and the register writes
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      status_lo_q <= 8'd0;
      status_hi_q <= 8'd0;
    end else if (status_capture_q) begin
      {status_hi_q, status_lo_q} <= lane_status_rdata[16 * status_lane +: 16];
    end else if (register_write && select_lo_q) begin
      status_lo_q <= command_wdata_q;
    end else if (register_write && select_hi_q) begin
      status_hi_q <= command_wdata_q;
    end
  end

  // IDLE DETECTION
  logic       quiet;
  logic [3:0] idle_count_q;

  assign quiet = !enable_q && !x_busy && !x_share_valid && !(|stage_share_valid) && !(|lane_busy);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      idle_count_q <= 4'd0;
    end else if (!quiet) begin
      idle_count_q <= 4'd0;
    end else if (!idle_count_q[3]) begin
      idle_count_q <= idle_count_q + 4'd1;
    end
  end

  assign idle_q = idle_count_q[3];

  // OUTPUTS
  assign cfg_enable = enable_q;
  assign cfg_refuse_spill = refuse_spill_q;
  assign cfg_stagger = stagger_q;

  // PARTITION CLOCK GATES
  // A window or a row in flight keeps X and the lanes clocked, and so do
  // eight quiet cycles after it, in which their pipelines settle. A register
  // write opens them as well, because X and the lanes copy CTRL every cycle.
  // X also runs while a beat is offered and ready, so the first beat after
  // idle is taken without a bubble; the lanes need no such term, as X is busy
  // for four edges before a share reaches a lane. The reset clears the counts,
  // so both gates stay open until eight edges after it, five after the
  // partitions leave it.
  logic       beat_offered;
  logic       lane_quiet;
  logic       x_quiet;
  logic [3:0] lane_idle_count_q;
  logic [3:0] x_idle_count_q;

  assign beat_offered = raster_valid && raster_ready;
  assign lane_quiet = !register_write && !x_busy && !x_share_valid && !(|stage_share_valid) && !(|lane_busy);
  assign x_quiet = lane_quiet && !beat_offered;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_idle_count_q <= 4'd0;
      x_idle_count_q <= 4'd0;
    end else begin
      if (!lane_quiet) begin
        lane_idle_count_q <= 4'd0;
      end else if (!lane_idle_count_q[3]) begin
        lane_idle_count_q <= lane_idle_count_q + 4'd1;
      end
      if (!x_quiet) begin
        x_idle_count_q <= 4'd0;
      end else if (!x_idle_count_q[3]) begin
        x_idle_count_q <= x_idle_count_q + 4'd1;
      end
    end
  end

  assign x_gate_enable = !x_idle_count_q[3] || beat_offered;
  assign lane_gate_enable = !lane_idle_count_q[3] || status_start_q || status_active_q;

endmodule
