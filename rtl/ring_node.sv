// Register ring node with a request and acknowledge handshake to the core.
module ring_node (
  input  logic        clk,                  // clk_ring
  input  logic        reset,                // ring domain reset
  input  logic [3:0]  ring_node_id,

  // RING
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // CORE HANDSHAKE
  input  logic        core_reset,           // core domain reset, synchronized here
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [1:0]  response_status,
  input  logic [31:0] response_read_data
);

  typedef enum logic [1:0] {
    PARSE_IDLE,
    PARSE_FORWARD,
    PARSE_RECEIVE,
    PARSE_DISCARD
  } parse_state_t;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_START,
    ACCESS_WAIT,
    ACCESS_SEND,
    ACCESS_GAP
  } access_state_t;

  localparam logic [3:0] WAIT_LIMIT = 4'd10;   // ring cycles before a missing acknowledge counts as a core reset

  // INPUT REGISTERS
  // These sample the port in reset too, because a packet may start only
  // after ring_in_valid was seen low, and a sample taken in reset counts.
  logic       in_valid;
  logic [7:0] in_data;
  logic       previous_valid;
  logic [3:0] node_id;

  always_ff @(posedge clk) begin
    in_valid       <= ring_in_valid;
    in_data        <= ring_in_data;
    previous_valid <= in_valid;
    node_id        <= ring_node_id;
  end

  // SYNCHRONIZERS
  logic acknowledge_seen;
  logic core_in_reset;

  sync_2ff acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  sync_2ff core_reset_sync (
    .clk      (clk),
    .data_in  (core_reset),
    .data_out (core_in_reset)
  );

  // PACKET PARSER
  parse_state_t  parse_state;
  access_state_t access_state;
  logic          packet_start;
  logic          header_is_request;
  logic          forward_byte;
  logic          request_done;
  logic [2:0]    byte_count;
  logic          receive_write;
  logic [15:0]   receive_address;
  logic [23:0]   receive_data;

  assign packet_start      = in_valid && !previous_valid;
  assign header_is_request = in_data[7:4] == node_id && !in_data[3];
  assign forward_byte      = in_valid && ((parse_state == PARSE_IDLE && packet_start && !header_is_request &&
                                           access_state == ACCESS_IDLE) ||
                                          parse_state == PARSE_FORWARD);
  assign request_done      = in_valid && parse_state == PARSE_RECEIVE &&
                             byte_count == (receive_write ? 3'd5 : 3'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      parse_state <= PARSE_IDLE;
    end else if (!in_valid) begin
      parse_state <= PARSE_IDLE;
    end else begin
      case (parse_state)
        PARSE_IDLE: begin
          if (!packet_start || access_state != ACCESS_IDLE) begin
            parse_state <= PARSE_DISCARD;
          end else if (header_is_request) begin
            parse_state <= PARSE_RECEIVE;
          end else begin
            parse_state <= PARSE_FORWARD;
          end
        end
        PARSE_RECEIVE: begin
          if (request_done) begin
            parse_state <= PARSE_DISCARD;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (parse_state == PARSE_IDLE) begin
      byte_count    <= 3'd0;
      receive_write <= in_data[2];
    end else if (in_valid && parse_state == PARSE_RECEIVE) begin
      byte_count <= byte_count + 3'd1;
      if (byte_count < 3'd2) begin
        receive_address <= {receive_address[7:0], in_data};
      end else begin
        receive_data <= {receive_data[15:0], in_data};
      end
    end
  end

  // ACCESS AND RESPONSE
  // A request waits in ACCESS_START until the previous acknowledge has
  // fallen. An acknowledge that never comes means the core was reset during
  // the access, which is answered with status 1.
  logic [3:0]  wait_count;
  logic [2:0]  send_count;
  logic [39:0] response;                    // header and data, sent from the top byte
  logic        response_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_state <= ACCESS_IDLE;
      request      <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (request_done) begin
            access_state <= ACCESS_START;
          end
        end
        ACCESS_START: begin
          if (core_in_reset || wait_count == WAIT_LIMIT) begin
            access_state <= ACCESS_SEND;
          end else if (!acknowledge_seen) begin
            access_state <= ACCESS_WAIT;
            request      <= 1'b1;
          end
        end
        ACCESS_WAIT: begin
          if (acknowledge_seen || core_in_reset || wait_count == WAIT_LIMIT) begin
            access_state <= ACCESS_SEND;
            request      <= 1'b0;
          end
        end
        ACCESS_SEND: begin
          if (send_count == '0) begin
            access_state <= ACCESS_GAP;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_IDLE) begin
      wait_count <= 4'd0;
    end else begin
      wait_count <= wait_count + 4'd1;
    end

    if (request_done && access_state == ACCESS_IDLE) begin
      request_write      <= receive_write;
      request_address    <= receive_write ? receive_address : {receive_address[7:0], in_data};
      request_write_data <= {receive_data, in_data};
      response_read      <= !receive_write;
    end

    if ((access_state == ACCESS_START && (core_in_reset || wait_count == WAIT_LIMIT)) ||
        (access_state == ACCESS_WAIT && !acknowledge_seen && (core_in_reset || wait_count == WAIT_LIMIT))) begin
      response   <= {node_id, 2'b10, 2'd1, 32'd0};
      send_count <= response_read ? 3'd4 : 3'd0;
    end else if (access_state == ACCESS_WAIT && acknowledge_seen) begin
      response   <= {node_id, 2'b10, response_status, response_read ? response_read_data : 32'd0};
      send_count <= response_read ? 3'd4 : 3'd0;
    end else if (access_state == ACCESS_SEND) begin
      response   <= {response[31:0], 8'd0};
      send_count <= send_count - 3'd1;
    end
  end

  // OUTPUT REGISTER
  // The synchronized reset asserts without a clock edge, so gating with it
  // drops ring_out_valid as soon as rst_ring_n falls.
  logic out_valid;

  assign ring_out_valid = out_valid && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= forward_byte || access_state == ACCESS_SEND;
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_SEND) begin
      ring_out_data <= response[39:32];
    end else if (forward_byte) begin
      ring_out_data <= in_data;
    end
  end

endmodule
