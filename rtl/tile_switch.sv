// Switch registers between the stream datapath, the delay lines and the processing tiles.
module tile_switch #(
  parameter int NUM_TILES = 4
) (
  input  logic                                   clk,
  input  logic                                   reset,

  // QUANTIZER REGISTER
  input  logic                                   quantized_valid,
  input  logic [1:0]                             quantized_stream,
  input  logic [7:0]                             quantized_data,
  input  logic [31:0]                            quantized_index,
  input  logic [12:0]                            quantized_position,
  input  logic [3:0]                             quantized_restart,

  // TILE SAMPLE PORTS
  input  logic [NUM_TILES-1:0][1:0]              tile_stream,
  output logic [NUM_TILES-1:0]                   sample_valid,
  output logic [NUM_TILES-1:0][7:0]              sample_data,
  output logic [NUM_TILES-1:0][31:0]             sample_index,
  output logic [NUM_TILES-1:0][12:0]             sample_position,
  output logic [NUM_TILES-1:0]                   stream_restart,

  // TILE READ PORTS
  input  logic [NUM_TILES-1:0]                   read_request,
  input  logic [NUM_TILES-1:0][9:0]              read_word,
  input  logic [NUM_TILES-1:0][7:0]              read_tag,
  output logic [NUM_TILES-1:0]                   read_grant,
  output logic [NUM_TILES-1:0]                   read_return_valid,
  output logic [NUM_TILES-1:0][63:0]             read_return_data,
  output logic [NUM_TILES-1:0][7:0]              read_return_tag,

  // DELAY LINES
  output logic [3:0][NUM_TILES-1:0]              line_request_valid,
  output logic [NUM_TILES-1:0][9:0]              line_request_word,
  output logic [NUM_TILES-1:0][7:0]              line_request_tag,
  input  logic [3:0][NUM_TILES-1:0]              line_request_grant,
  input  logic [3:0]                             line_return_valid,
  input  logic [3:0][$clog2(NUM_TILES)-1:0]      line_return_tile,
  input  logic [3:0][7:0]                        line_return_tag,
  input  logic [3:0][63:0]                       line_return_data
);

  localparam int TILE_WIDTH = $clog2(NUM_TILES);

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : tiles

    // SAMPLE SWITCH REGISTER
    // Each tile has its own copy beside it, loaded only with a sample of its stream.
    logic selected;

    assign selected = quantized_valid && quantized_stream == tile_stream[tile];

    always_ff @(posedge clk) begin
      if (reset) begin
        sample_valid[tile]   <= 1'b0;
        stream_restart[tile] <= 1'b0;
      end else begin
        sample_valid[tile]   <= selected;
        stream_restart[tile] <= quantized_restart[tile_stream[tile]];
      end
    end

    always_ff @(posedge clk) begin
      if (selected) begin
        sample_data[tile]     <= quantized_data;
        sample_index[tile]    <= quantized_index;
        sample_position[tile] <= quantized_position;
      end
    end

    // READ REQUEST BUFFER
    // Two entries, so the grant to the tile comes from a register and the tile can still issue
    // a read on every cycle. An entry keeps the stream that the tile served when it was taken,
    // so its word always returns to the tile.
    logic [1:0] entry_count;
    logic [9:0] head_word;
    logic [7:0] head_tag;
    logic [1:0] head_stream;
    logic [9:0] next_word;
    logic [7:0] next_tag;
    logic [1:0] next_stream;
    logic [3:0] line_grant;
    logic       head_taken;

    for (genvar stream = 0; stream < 4; stream++) begin : grants
      assign line_grant[stream] = line_request_grant[stream][tile];
    end

    assign read_grant[tile] = read_request[tile] && entry_count != 2'd2;
    assign head_taken       = |(line_grant & (4'd1 << head_stream));

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_count <= '0;
      end else begin
        entry_count <= entry_count + 2'(read_grant[tile]) - 2'(head_taken);
      end
    end

    // A new request goes to the head when the buffer is empty once the head has left.
    always_ff @(posedge clk) begin
      if (read_grant[tile] && entry_count == 2'(head_taken)) begin
        head_word   <= read_word[tile];
        head_tag    <= read_tag[tile];
        head_stream <= tile_stream[tile];
      end else if (head_taken) begin
        head_word   <= next_word;
        head_tag    <= next_tag;
        head_stream <= next_stream;
      end
    end

    always_ff @(posedge clk) begin
      if (read_grant[tile] && entry_count != 2'(head_taken)) begin
        next_word   <= read_word[tile];
        next_tag    <= read_tag[tile];
        next_stream <= tile_stream[tile];
      end
    end

    // OUTSTANDING READS
    // A head entry for another stream waits until the reads in flight have returned, so two
    // delay lines never return to one tile in the same cycle and grant order holds.
    logic [1:0] outstanding;
    logic [1:0] outstanding_stream;
    logic [3:0] returning;
    logic       returned;
    logic       head_ready;

    for (genvar stream = 0; stream < 4; stream++) begin : returns
      assign returning[stream] = line_return_valid[stream] && line_return_tile[stream] == TILE_WIDTH'(tile);
    end

    assign returned   = |returning;
    assign head_ready = entry_count != 2'd0 && (outstanding == 2'd0 || outstanding_stream == head_stream);

    always_ff @(posedge clk) begin
      if (reset) begin
        outstanding <= '0;
      end else begin
        outstanding <= outstanding + 2'(head_taken) - 2'(returned);
      end
    end

    always_ff @(posedge clk) begin
      if (head_taken) begin
        outstanding_stream <= head_stream;
      end
    end

    // DELAY-LINE REQUEST
    for (genvar stream = 0; stream < 4; stream++) begin : requests
      assign line_request_valid[stream][tile] = head_ready && head_stream == 2'(stream);
    end

    assign line_request_word[tile] = head_word;
    assign line_request_tag[tile]  = head_tag;

    // READ RETURN REGISTER
    // This register closes the delay-line read: macro access, bank select and the wire to here.
    logic [63:0] return_data;
    logic [7:0]  return_tag;

    always_comb begin
      return_data = '0;
      return_tag  = '0;
      for (int stream = 0; stream < 4; stream++) begin
        if (returning[stream]) begin
          return_data = return_data | line_return_data[stream];
          return_tag  = return_tag | line_return_tag[stream];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        read_return_valid[tile] <= 1'b0;
      end else begin
        read_return_valid[tile] <= returned;
      end
    end

    always_ff @(posedge clk) begin
      if (returned) begin
        read_return_data[tile] <= return_data;
        read_return_tag[tile]  <= return_tag;
      end
    end

  end

endmodule
