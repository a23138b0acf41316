// Core-side register map reached from the ring node.
module register_bridge #(
  parameter int NUM_TILES = 4
) (
  input  logic                       clk,
  input  logic                       reset,

  // RING HANDSHAKE
  input  logic                       request,           // from clk_ring, synchronized here
  input  logic                       request_write,
  input  logic [15:0]                request_address,
  input  logic [31:0]                request_write_data,
  output logic                       acknowledge,
  output logic [1:0]                 response_status,
  output logic [31:0]                response_read_data,

  // CONFIGURATION
  output logic [3:0]                 stream_enable,
  output logic [NUM_TILES-1:0]       tile_enable,
  output logic [NUM_TILES-1:0]       tile_enable_next,  // value from the next cycle
  output logic [3:0][31:0]           rate,
  output logic [3:0][3:0]            shift,
  output logic [3:0][9:0]            lookback,
  output logic [3:0][15:0]           readout_length,

  // TILE CONFIGURATION BUS
  output logic [NUM_TILES-1:0]       config_write,
  output logic [NUM_TILES-1:0]       config_read,
  output logic [NUM_TILES-1:0][8:0]  config_address,
  output logic [31:0]                config_write_data,
  input  logic [NUM_TILES-1:0][31:0] config_read_data,

  // STATUS AND COUNTERS
  input  logic [3:0]                 stream_drop,
  input  logic [3:0]                 stream_overrun,
  input  logic [3:0]                 stream_clamp,
  input  logic [NUM_TILES-1:0]       tile_report_lost,
  input  logic [3:0][31:0]           sample_count,
  input  logic [NUM_TILES-1:0][31:0] update_count
);

  typedef enum logic [2:0] {
    BRIDGE_IDLE,
    BRIDGE_DECODE,
    BRIDGE_ACCESS,
    BRIDGE_TILE_READ,
    BRIDGE_DONE
  } bridge_state_t;

  localparam logic [31:0] ID_VALUE = {8'h01, 8'(NUM_TILES), 16'hDFE0};

  // HANDSHAKE
  // A request still high when the core leaves reset was answered by the
  // ring node already, so a request is taken only after one has been seen low.
  logic          request_seen;
  logic          armed;
  bridge_state_t state;

  sync_2ff request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // ACCESS REGISTERS
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;

  always_ff @(posedge clk) begin
    if (state == BRIDGE_IDLE && request_seen && armed) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_data    <= request_write_data;
    end
  end

  // ADDRESS DECODE
  logic       decode_global;
  logic       decode_stream;
  logic       decode_tile;
  logic [3:0] decode_global_index;
  logic [1:0] decode_stream_index;
  logic [2:0] decode_stream_offset;
  logic [2:0] decode_tile_index;
  logic [8:0] tile_offset;
  logic       tile_mapped;

  assign tile_offset = access_address[8:0];
  assign tile_mapped = access_address[15:12] == 4'h1 && access_address[11:9] < 3'(NUM_TILES) &&
                       tile_offset[1:0] == 2'd0 && (tile_offset[8:2] == '0 || tile_offset[8:7] == 2'b10);

  always_ff @(posedge clk) begin
    if (state == BRIDGE_DECODE) begin
      decode_global <= access_address[15:6] == '0 && access_address[1:0] == 2'd0 &&
                       access_address[5:2] < 4'(6 + NUM_TILES);
      decode_stream <= access_address[15:7] == 9'h002 && access_address[1:0] == 2'd0 &&
                       access_address[4:2] < 3'd5;
      decode_tile   <= tile_mapped;
      decode_global_index  <= access_address[5:2];
      decode_stream_index  <= access_address[6:5];
      decode_stream_offset <= access_address[4:2];
      decode_tile_index    <= access_address[11:9];
    end
  end

  // CONFIGURATION REGISTERS
  logic global_write;
  logic stream_write;
  logic snapshot;

  assign global_write = state == BRIDGE_ACCESS && access_write && decode_global;
  assign stream_write = state == BRIDGE_ACCESS && access_write && decode_stream;
  assign snapshot     = global_write && decode_global_index == 4'd4;

  // The report handshake masks its ready register with the enable that the next cycle brings.
  assign tile_enable_next = (global_write && decode_global_index == 4'd2) ? access_data[NUM_TILES-1:0] : tile_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_enable  <= '0;
      tile_enable    <= '0;
      rate           <= {4{32'h0200_0000}};
      shift          <= '0;
      lookback       <= '0;
      readout_length <= '0;
    end else begin
      if (global_write && decode_global_index == 4'd1) begin
        stream_enable <= access_data[3:0];
      end
      tile_enable <= tile_enable_next;
      for (int stream = 0; stream < 4; stream++) begin
        if (stream_write && decode_stream_index == 2'(stream)) begin
          case (decode_stream_offset)
            3'd0: rate[stream] <= access_data;
            3'd1: shift[stream] <= access_data[3:0];
            3'd2: lookback[stream] <= access_data[9:0];
            3'd3: readout_length[stream] <= {access_data[15:1], 1'b0};
            default: begin
            end
          endcase
        end
      end
    end
  end

  // STATUS
  // An event in the cycle of a clearing write stays set, so none is lost.
  logic                 status_write;
  logic [3:0]           drop_status;
  logic [3:0]           overrun_status;
  logic [3:0]           clamp_status;
  logic [NUM_TILES-1:0] lost_status;

  assign status_write = global_write && decode_global_index == 4'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_status    <= '0;
      overrun_status <= '0;
      clamp_status   <= '0;
      lost_status    <= '0;
    end else if (status_write) begin
      drop_status    <= (drop_status & ~access_data[3:0]) | stream_drop;
      overrun_status <= (overrun_status & ~access_data[11:8]) | stream_overrun;
      clamp_status   <= (clamp_status & ~access_data[15:12]) | stream_clamp;
      lost_status    <= (lost_status & ~access_data[16+NUM_TILES-1:16]) | tile_report_lost;
    end else begin
      drop_status    <= drop_status | stream_drop;
      overrun_status <= overrun_status | stream_overrun;
      clamp_status   <= clamp_status | stream_clamp;
      lost_status    <= lost_status | tile_report_lost;
    end
  end

  // COUNTERS AND SNAPSHOT
  // The cycle counter's upper half steps on a flag registered one cycle
  // ahead, which keeps its carry chain to 16 bits.
  logic [15:0]                cycle_low;
  logic [15:0]                cycle_high;
  logic                       cycle_low_full;
  logic [31:0]                cycle_snapshot;
  logic [NUM_TILES-1:0][31:0] update_snapshot;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_low       <= '0;
      cycle_high      <= '0;
      cycle_low_full  <= 1'b0;
      cycle_snapshot  <= '0;
      update_snapshot <= '0;
    end else begin
      cycle_low      <= cycle_low + 16'd1;
      cycle_low_full <= cycle_low == 16'hFFFE;
      if (cycle_low_full) begin
        cycle_high <= cycle_high + 16'd1;
      end
      if (snapshot) begin
        cycle_snapshot  <= {cycle_high, cycle_low};
        update_snapshot <= update_count;
      end
    end
  end

  // READ DATA
  logic [31:0] global_value;
  logic [31:0] stream_value;

  always_comb begin
    case (decode_global_index)
      4'd0: global_value = ID_VALUE;
      4'd1: global_value = {28'd0, stream_enable};
      4'd2: global_value = 32'(tile_enable);
      4'd3: global_value = 32'({lost_status, clamp_status, overrun_status, 4'd0, drop_status});
      4'd5: global_value = cycle_snapshot;
      default: global_value = '0;
    endcase
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      if (decode_global_index == 4'(6 + tile)) begin
        global_value = update_snapshot[tile];
      end
    end

    case (decode_stream_offset)
      3'd0: stream_value = rate[decode_stream_index];
      3'd1: stream_value = {28'd0, shift[decode_stream_index]};
      3'd2: stream_value = {22'd0, lookback[decode_stream_index]};
      3'd3: stream_value = {16'd0, readout_length[decode_stream_index]};
      default: stream_value = sample_count[decode_stream_index];
    endcase
  end

  // TILE BUS
  always_ff @(posedge clk) begin
    if (reset) begin
      config_write <= '0;
      config_read  <= '0;
    end else begin
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        config_write[tile] <= state == BRIDGE_DECODE && tile_mapped && access_address[11:9] == 3'(tile) &&
                              access_write;
        config_read[tile]  <= state == BRIDGE_DECODE && tile_mapped && access_address[11:9] == 3'(tile) &&
                              !access_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == BRIDGE_DECODE) begin
      config_write_data <= access_data;
    end
  end

  // Each tile has its own copy of the address beside it. It is taken with the access registers,
  // so it is valid from the cycle before a strobe, in which the tile registers it for its
  // read-back. Synthesis would merge copies that share their input, so they are kept.
  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : tile_addresses
    logic [8:0] copy;

    (* keep *) always_ff @(posedge clk) begin
      if (state == BRIDGE_IDLE && request_seen && armed) begin
        copy <= request_address[8:0];
      end
    end

    assign config_address[tile] = copy;
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= BRIDGE_IDLE;
      armed       <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
      case (state)
        BRIDGE_IDLE: begin
          if (request_seen && armed) begin
            state <= BRIDGE_DECODE;
          end
        end
        BRIDGE_DECODE: begin
          state <= BRIDGE_ACCESS;
        end
        BRIDGE_ACCESS: begin
          if (decode_tile && !access_write) begin
            state <= BRIDGE_TILE_READ;
          end else begin
            state       <= BRIDGE_DONE;
            acknowledge <= 1'b1;
          end
        end
        BRIDGE_TILE_READ: begin
          state       <= BRIDGE_DONE;
          acknowledge <= 1'b1;
        end
        default: begin
          if (!request_seen) begin
            state       <= BRIDGE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (state == BRIDGE_ACCESS) begin
      response_status <= (decode_global || decode_stream || decode_tile) ? 2'd0 : 2'd2;
      if (access_write || decode_tile) begin
        response_read_data <= '0;
      end else if (decode_global) begin
        response_read_data <= global_value;
      end else if (decode_stream) begin
        response_read_data <= stream_value;
      end else begin
        response_read_data <= '0;
      end
    end else if (state == BRIDGE_TILE_READ) begin
      response_read_data <= config_read_data[decode_tile_index];
    end
  end

endmodule
