// Control ring node with the ring half of the register handshake.
module dce_ring_node (
  input  logic       ring_clk,
  input  logic       rst_n,

  // RING
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,

  // HANDSHAKE
  output logic       access_req,
  output logic       access_write,       // held while access_req is high
  output logic [7:0] access_addr,        // held while access_req is high
  output logic [7:0] access_wdata,       // held while access_req is high
  input  logic       access_ack,         // core domain
  input  logic [7:0] access_rdata,       // core domain, held while access_ack is high
  input  logic       access_error        // core domain, held while access_ack is high
);

  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;

  // INPUT REGISTER
  logic       in_valid_q;
  logic [7:0] in_data_q;
  logic [1:0] byte_index_q;               // position of in_data_q in its frame

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      byte_index_q <= 2'd0;
    end else begin
      in_valid_q <= ring_in_valid;
      byte_index_q <= in_valid_q ? byte_index_q + 2'd1 : 2'd0;
    end
    in_data_q <= ring_in_data;
  end

  // DELAY LINE
  // A frame is judged when its last byte is in the input register, and its
  // header is then in the third stage. Bytes of a frame cut short are never
  // marked for forwarding and fall off the end.
  logic       line1_valid_q;
  logic       line2_valid_q;
  logic       line3_valid_q;
  logic       line1_forward_q;
  logic       line2_forward_q;
  logic       line3_forward_q;
  logic [7:0] line1_data_q;
  logic [7:0] line2_data_q;
  logic [7:0] line3_data_q;

  logic       frame_complete;
  logic [1:0] header_kind;
  logic [5:0] header_hops;
  logic       header_request;
  logic       take_frame;
  logic       forward_header;
  logic [7:0] forward_header_data;

  assign frame_complete = in_valid_q && byte_index_q == 2'd3;
  assign header_kind = line3_data_q[7:6];
  assign header_hops = line3_data_q[5:0];
  assign header_request = header_kind == KIND_WRITE || header_kind == KIND_READ;
  assign take_frame = frame_complete && header_request && header_hops == 6'd0;
  assign forward_header = frame_complete && !take_frame;
  assign forward_header_data = header_request ? {header_kind, header_hops - 6'd1} : line3_data_q;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      line1_valid_q <= 1'b0;
      line2_valid_q <= 1'b0;
      line3_valid_q <= 1'b0;
      line1_forward_q <= 1'b0;
      line2_forward_q <= 1'b0;
      line3_forward_q <= 1'b0;
    end else begin
      line1_valid_q <= in_valid_q;
      line2_valid_q <= line1_valid_q;
      line3_valid_q <= line2_valid_q;
      line1_forward_q <= forward_header;
      line2_forward_q <= line1_forward_q | forward_header;
      line3_forward_q <= line2_forward_q | forward_header;
    end
    line1_data_q <= in_data_q;
    line2_data_q <= line1_data_q;
    line3_data_q <= line2_data_q;
  end

  // ACCESS SEQUENCE
  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_WAIT_ACK_LOW,
    NODE_REQUEST,
    NODE_RESPOND
  } node_state_t;

  node_state_t node_state_q;
  logic        ack_synced;
  logic        access_req_q;
  logic        access_write_q;
  logic [7:0]  access_addr_q;
  logic [7:0]  access_wdata_q;
  logic [7:0]  response_data_q;
  logic        response_error_q;
  logic        response_sending_q;
  logic [1:0]  response_index_q;
  logic        line_free;
  logic        response_send;

  sync_bit u_ack_sync (
    .clk (ring_clk),
    .d   (access_ack),
    .q   (ack_synced)
  );

  // The next four output cycles carry nothing that is already in the node
  assign line_free = !(in_valid_q || line1_valid_q || line2_valid_q || line3_valid_q);
  assign response_send = node_state_q == NODE_RESPOND && (response_sending_q || line_free);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      node_state_q <= NODE_IDLE;
      access_req_q <= 1'b0;
      response_sending_q <= 1'b0;
      response_index_q <= 2'd0;
    end else begin
      case (node_state_q)
        NODE_IDLE: begin
          if (take_frame && !ack_synced) begin
            access_req_q <= 1'b1;
            node_state_q <= NODE_REQUEST;
          end else if (take_frame) begin
            node_state_q <= NODE_WAIT_ACK_LOW;
          end
        end
        NODE_WAIT_ACK_LOW: begin
          if (!ack_synced) begin
            access_req_q <= 1'b1;
            node_state_q <= NODE_REQUEST;
          end
        end
        NODE_REQUEST: begin
          if (ack_synced) begin
            access_req_q <= 1'b0;
            node_state_q <= NODE_RESPOND;
          end
        end
        NODE_RESPOND: begin
          if (response_send) begin
            response_sending_q <= response_index_q != 2'd3;
            response_index_q <= response_index_q + 2'd1;
            if (response_index_q == 2'd3) begin
              node_state_q <= NODE_IDLE;
            end
          end
        end
        default: begin
          node_state_q <= NODE_IDLE;
        end
      endcase
    end
  end

  // A request that arrives while an access is open is dropped
  always_ff @(posedge ring_clk) begin
    if (node_state_q == NODE_IDLE && take_frame) begin
      access_write_q <= header_kind == KIND_WRITE;
      access_addr_q <= line2_data_q;
      access_wdata_q <= line1_data_q;
    end
    if (node_state_q == NODE_REQUEST && ack_synced) begin
      response_data_q <= access_write_q ? access_wdata_q : access_rdata;
      response_error_q <= access_error;
    end
  end

  assign access_req = access_req_q;
  assign access_write = access_write_q;
  assign access_addr = access_addr_q;
  assign access_wdata = access_wdata_q;

  // OUTPUT REGISTER
  logic [7:0] response_byte;

  always_comb begin
    case (response_index_q)
      2'd0: response_byte = {KIND_RESPONSE, 6'd0};
      2'd1: response_byte = access_addr_q;
      2'd2: response_byte = response_data_q;
      default: response_byte = {6'd0, response_error_q, 1'b1};
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= forward_header || line3_forward_q || response_send;
      if (forward_header) begin
        ring_out_data <= forward_header_data;
      end else if (line3_forward_q) begin
        ring_out_data <= line3_data_q;
      end else if (response_send) begin
        ring_out_data <= response_byte;
      end else begin
        ring_out_data <= 8'd0;
      end
    end
  end

endmodule
