// Stowage-DFE receive front-end slice: four converter streams in, reports and bursts out.
module stowage_dfe (
  input  logic         clk_core,
  input  logic         clk_converter,
  input  logic         clk_baseband,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_converter_n,
  input  logic         rst_baseband_n,
  input  logic         rst_ring_n,

  // CONVERTER
  input  logic         converter_valid,
  input  logic [127:0] converter_data,

  // BASEBAND
  output logic         baseband_valid,
  input  logic         baseband_ready,
  output logic [63:0]  baseband_data,
  output logic         baseband_last,
  output logic [3:0]   baseband_user,

  // REGISTER RING
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic [3:0]   ring_node_id,

  // SCAN
  input  logic         scan_enable,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int NUM_TILES  = 4;
  localparam int TILE_WIDTH = $clog2(NUM_TILES);

  // Chains are stitched in the layout. Each tile's four chain inputs take one nibble of
  // scan_in until then.
  assign scan_out = '0;

  // RESET SYNCHRONIZERS
  logic core_reset;
  logic converter_reset;
  logic baseband_reset;
  logic ring_reset;

  reset_sync core_reset_sync (
    .clk        (clk_core),
    .reset_in_n (rst_core_n),
    .reset      (core_reset)
  );

  reset_sync converter_reset_sync (
    .clk        (clk_converter),
    .reset_in_n (rst_converter_n),
    .reset      (converter_reset)
  );

  reset_sync baseband_reset_sync (
    .clk        (clk_baseband),
    .reset_in_n (rst_baseband_n),
    .reset      (baseband_reset)
  );

  reset_sync ring_reset_sync (
    .clk        (clk_ring),
    .reset_in_n (rst_ring_n),
    .reset      (ring_reset)
  );

  // CORE RESET DISTRIBUTION
  // One register per unit, each placed with its unit, so that no single flop drives the reset
  // across the die. All copies are one cycle behind the synchronizer, so the whole core domain,
  // the crossings to the other domains included, leaves reset in the same cycle. Synthesis would
  // merge copies that share their input, so they are kept.
  logic                 bridge_reset;
  logic                 receive_reset;
  logic                 resampler_reset;
  logic                 quantizer_reset;
  logic [3:0]           burst_reset;
  logic [3:0]           line_reset;
  logic                 switch_reset;
  logic [NUM_TILES-1:0] tile_reset;
  logic                 scheduler_reset;
  logic                 baseband_port_reset;

  (* keep *) always_ff @(posedge clk_core) begin
    bridge_reset        <= core_reset;
    receive_reset       <= core_reset;
    resampler_reset     <= core_reset;
    quantizer_reset     <= core_reset;
    switch_reset        <= core_reset;
    scheduler_reset     <= core_reset;
    baseband_port_reset <= core_reset;
  end

  for (genvar stream = 0; stream < 4; stream++) begin : stream_resets
    logic burst_copy;
    logic line_copy;

    (* keep *) always_ff @(posedge clk_core) begin
      burst_copy <= core_reset;
      line_copy  <= core_reset;
    end

    assign burst_reset[stream] = burst_copy;
    assign line_reset[stream]  = line_copy;
  end

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : tile_resets
    logic copy;

    (* keep *) always_ff @(posedge clk_core) begin
      copy <= core_reset;
    end

    assign tile_reset[tile] = copy;
  end

  // REGISTER RING AND CONFIGURATION
  logic                             ring_request;
  logic                             ring_request_write;
  logic [15:0]                      ring_request_address;
  logic [31:0]                      ring_request_write_data;
  logic                             ring_acknowledge;
  logic [1:0]                       ring_response_status;
  logic [31:0]                      ring_response_read_data;

  logic [3:0]                       stream_enable;
  logic [NUM_TILES-1:0]             tile_enable;
  logic [NUM_TILES-1:0]             tile_enable_next;
  logic [3:0][31:0]                 rate;
  logic [3:0][3:0]                  shift;
  logic [3:0][9:0]                  lookback;
  logic [3:0][15:0]                 readout_length;
  logic [NUM_TILES-1:0]             config_write;
  logic [NUM_TILES-1:0]             config_read;
  logic [NUM_TILES-1:0][8:0]       config_address;
  logic [31:0]                      config_write_data;
  logic [NUM_TILES-1:0][31:0]       config_read_data;

  logic [3:0]                       stream_drop;
  logic [3:0]                       stream_overrun;
  logic [3:0]                       stream_clamp;
  logic [NUM_TILES-1:0]             tile_report_lost;
  logic [3:0][31:0]                 sample_count;
  logic [NUM_TILES-1:0][31:0]       update_count;

  ring_node ring (
    .clk                (clk_ring),
    .reset              (ring_reset),
    .ring_node_id       (ring_node_id),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .core_reset         (bridge_reset),
    .request            (ring_request),
    .request_write      (ring_request_write),
    .request_address    (ring_request_address),
    .request_write_data (ring_request_write_data),
    .acknowledge        (ring_acknowledge),
    .response_status    (ring_response_status),
    .response_read_data (ring_response_read_data)
  );

  register_bridge #(
    .NUM_TILES (NUM_TILES)
  ) registers (
    .clk                (clk_core),
    .reset              (bridge_reset),
    .request            (ring_request),
    .request_write      (ring_request_write),
    .request_address    (ring_request_address),
    .request_write_data (ring_request_write_data),
    .acknowledge        (ring_acknowledge),
    .response_status    (ring_response_status),
    .response_read_data (ring_response_read_data),
    .stream_enable      (stream_enable),
    .tile_enable        (tile_enable),
    .tile_enable_next   (tile_enable_next),
    .rate               (rate),
    .shift              (shift),
    .lookback           (lookback),
    .readout_length     (readout_length),
    .config_write       (config_write),
    .config_read        (config_read),
    .config_address     (config_address),
    .config_write_data  (config_write_data),
    .config_read_data   (config_read_data),
    .stream_drop        (stream_drop),
    .stream_overrun     (stream_overrun),
    .stream_clamp       (stream_clamp),
    .tile_report_lost   (tile_report_lost),
    .sample_count       (sample_count),
    .update_count       (update_count)
  );

  // CONVERTER RECEIVE
  logic        split_valid;
  logic [1:0]  split_stream;
  logic [3:0]  split_select;
  logic [31:0] split_data;
  logic        converter_restart;

  converter_receive receive (
    .converter_clk     (clk_converter),
    .converter_reset   (converter_reset),
    .converter_valid   (converter_valid),
    .converter_data    (converter_data),
    .clk               (clk_core),
    .reset             (receive_reset),
    .split_valid       (split_valid),
    .split_stream      (split_stream),
    .split_select      (split_select),
    .split_data        (split_data),
    .converter_restart (converter_restart)
  );

  // RESAMPLER (CYCLE 0)
  logic        resampled_valid;
  logic [1:0]  resampled_stream;
  logic [31:0] resampled_data;
  logic [3:0]  resampled_shift;
  logic [31:0] resampled_index;
  logic [12:0] resampled_position;
  logic [3:0]  stream_restart;

  farrow_resampler resampler (
    .clk                (clk_core),
    .reset              (resampler_reset),
    .split_valid        (split_valid),
    .split_stream       (split_stream),
    .split_select       (split_select),
    .split_data         (split_data),
    .converter_restart  (converter_restart),
    .stream_enable      (stream_enable),
    .rate               (rate),
    .shift              (shift),
    .resampled_valid    (resampled_valid),
    .resampled_stream   (resampled_stream),
    .resampled_data     (resampled_data),
    .resampled_shift    (resampled_shift),
    .resampled_index    (resampled_index),
    .resampled_position (resampled_position),
    .stream_restart     (stream_restart),
    .sample_count       (sample_count)
  );

  // QUANTIZER (CYCLE 1)
  logic        quantized_valid;
  logic [1:0]  quantized_stream;
  logic [7:0]  quantized_data;
  logic [31:0] quantized_index;
  logic [12:0] quantized_position;
  logic [3:0]  quantized_restart;

  quantizer quantize (
    .clk                (clk_core),
    .reset              (quantizer_reset),
    .resampled_valid    (resampled_valid),
    .resampled_stream   (resampled_stream),
    .resampled_data     (resampled_data),
    .resampled_shift    (resampled_shift),
    .resampled_index    (resampled_index),
    .resampled_position (resampled_position),
    .stream_restart     (stream_restart),
    .quantized_valid    (quantized_valid),
    .quantized_stream   (quantized_stream),
    .quantized_data     (quantized_data),
    .quantized_index    (quantized_index),
    .quantized_position (quantized_position),
    .quantized_restart  (quantized_restart)
  );

  // BURST BUFFERS
  logic [3:0]         readout_active;
  logic [3:0]         burst_read_request;
  logic [3:0]         burst_read_cancel;
  logic [3:0][29:0]   burst_read_word;
  logic [3:0]         burst_return_valid;
  logic [3:0]         burst_return_held;
  logic [3:0][127:0]  burst_return_data;
  logic [3:0][31:0]   burst_h_oldest;

  for (genvar stream = 0; stream < 4; stream++) begin : bursts
    burst_buffer #(
      .STREAM (stream)
    ) buffer (
      .clk               (clk_core),
      .reset             (burst_reset[stream]),
      .scan_enable       (scan_enable),
      .stream_enable     (stream_enable[stream]),
      .readout_active    (readout_active[stream]),
      .resampled_valid   (resampled_valid),
      .resampled_stream  (resampled_stream),
      .resampled_data    (resampled_data),
      .resampled_offset  (resampled_index[9:0]),
      .stream_restart    (stream_restart[stream]),
      .read_request      (burst_read_request[stream]),
      .read_cancel       (burst_read_cancel[stream]),
      .read_word         (burst_read_word[stream]),
      .read_return_valid (burst_return_valid[stream]),
      .read_return_held  (burst_return_held[stream]),
      .read_return_data  (burst_return_data[stream]),
      .h_oldest          (burst_h_oldest[stream])
    );
  end

  // DELAY LINES
  logic [3:0][NUM_TILES-1:0]         line_first_valid;
  logic [NUM_TILES-1:0][9:0]         line_first_word;
  logic [NUM_TILES-1:0][6:0]         line_first_tag;
  logic [3:0][NUM_TILES-1:0]         line_second_valid;
  logic [NUM_TILES-1:0][9:0]         line_second_word;
  logic [NUM_TILES-1:0][6:0]         line_second_tag;
  logic [3:0][NUM_TILES-1:0]         line_grant;
  logic [3:0]                        line_return_valid;
  logic [3:0][TILE_WIDTH-1:0]        line_return_tile;
  logic [3:0][6:0]                   line_return_tag;
  logic [3:0][63:0]                  line_return_data;

  for (genvar stream = 0; stream < 4; stream++) begin : lines
    delay_line #(
      .STREAM    (stream),
      .NUM_TILES (NUM_TILES)
    ) line (
      .clk                (clk_core),
      .reset              (line_reset[stream]),
      .scan_enable        (scan_enable),
      .stream_enable      (stream_enable[stream]),
      .quantized_valid    (quantized_valid),
      .quantized_stream   (quantized_stream),
      .quantized_data     (quantized_data),
      .quantized_position (quantized_position),
      .first_valid        (line_first_valid[stream]),
      .first_word         (line_first_word),
      .first_tag          (line_first_tag),
      .second_valid       (line_second_valid[stream]),
      .second_word        (line_second_word),
      .second_tag         (line_second_tag),
      .grant              (line_grant[stream]),
      .return_valid       (line_return_valid[stream]),
      .return_tile        (line_return_tile[stream]),
      .return_tag         (line_return_tag[stream]),
      .return_data        (line_return_data[stream])
    );
  end

  // TILE SWITCH (CYCLE 2)
  logic [NUM_TILES-1:0][1:0]   tile_stream;
  logic [NUM_TILES-1:0]        tile_sample_valid;
  logic [NUM_TILES-1:0][7:0]   tile_sample_data;
  logic [NUM_TILES-1:0][31:0]  tile_sample_index;
  logic [NUM_TILES-1:0][12:0]  tile_sample_position;
  logic [NUM_TILES-1:0]        tile_stream_restart;
  logic [NUM_TILES-1:0]        tile_read_request;
  logic [NUM_TILES-1:0][9:0]   tile_read_word;
  logic [NUM_TILES-1:0][7:0]   tile_read_tag;
  logic [NUM_TILES-1:0]        tile_read_grant;
  logic [NUM_TILES-1:0]        tile_return_valid;
  logic [NUM_TILES-1:0][63:0]  tile_return_data;
  logic [NUM_TILES-1:0][7:0]   tile_return_tag;

  tile_switch #(
    .NUM_TILES (NUM_TILES)
  ) switch (
    .clk                (clk_core),
    .reset              (switch_reset),
    .quantized_valid    (quantized_valid),
    .quantized_stream   (quantized_stream),
    .quantized_data     (quantized_data),
    .quantized_index    (quantized_index),
    .quantized_position (quantized_position),
    .quantized_restart  (quantized_restart),
    .tile_stream        (tile_stream),
    .sample_valid       (tile_sample_valid),
    .sample_data        (tile_sample_data),
    .sample_index       (tile_sample_index),
    .sample_position    (tile_sample_position),
    .stream_restart     (tile_stream_restart),
    .read_request       (tile_read_request),
    .read_word          (tile_read_word),
    .read_tag           (tile_read_tag),
    .read_grant         (tile_read_grant),
    .read_return_valid  (tile_return_valid),
    .read_return_data   (tile_return_data),
    .read_return_tag    (tile_return_tag),
    .line_first_valid   (line_first_valid),
    .line_first_word    (line_first_word),
    .line_first_tag     (line_first_tag),
    .line_second_valid  (line_second_valid),
    .line_second_word   (line_second_word),
    .line_second_tag    (line_second_tag),
    .line_grant         (line_grant),
    .line_return_valid  (line_return_valid),
    .line_return_tile   (line_return_tile),
    .line_return_tag    (line_return_tag),
    .line_return_data   (line_return_data)
  );

  // PROCESSING TILES
  logic [NUM_TILES-1:0]         tile_sample_dropped;
  logic [NUM_TILES-1:0]         tile_report_valid;
  logic [NUM_TILES-1:0][164:0]  tile_report_data;
  logic [NUM_TILES-1:0]         tile_report_ready;
  logic [NUM_TILES-1:0]         offer_valid;

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : tiles
    processing_tile processor (  /* verilator lint_off PINCONNECTEMPTY */
      .clk               (clk_core),
      .reset             (tile_reset[tile]),
      .tile_enable       (tile_enable[tile]),
      .scan_enable       (scan_enable),
      .scan_in           (scan_in[4*tile +: 4]),
      .scan_out          (),
      .config_write      (config_write[tile]),
      .config_read       (config_read[tile]),
      .config_address    (config_address[tile]),
      .config_write_data (config_write_data),
      .config_read_data  (config_read_data[tile]),
      .tile_stream       (tile_stream[tile]),
      .sample_valid      (tile_sample_valid[tile]),
      .sample_data       (tile_sample_data[tile]),
      .sample_index      (tile_sample_index[tile]),
      .sample_position   (tile_sample_position[tile]),
      .stream_restart    (tile_stream_restart[tile]),
      .sample_dropped    (tile_sample_dropped[tile]),
      .read_request      (tile_read_request[tile]),
      .read_word         (tile_read_word[tile]),
      .read_tag          (tile_read_tag[tile]),
      .read_grant        (tile_read_grant[tile]),
      .read_return_valid (tile_return_valid[tile]),
      .read_return_data  (tile_return_data[tile]),
      .read_return_tag   (tile_return_tag[tile]),
      .report_valid      (tile_report_valid[tile]),
      .report_data       (tile_report_data[tile]),
      .report_ready      (tile_report_ready[tile]),
      .report_lost       (tile_report_lost[tile]),
      .update_count      (update_count[tile])
    );  /* verilator lint_on PINCONNECTEMPTY */
  end

  // REPORT OFFERS AND STATUS
  // A disabled tile offers nothing and its slots keep their reports until the enable rises.
  assign offer_valid = tile_report_valid & tile_enable;

  always_comb begin
    stream_drop = '0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      if (tile_sample_dropped[tile]) begin
        stream_drop[tile_stream[tile]] = 1'b1;
      end
    end
  end

  // OUTPUT SCHEDULER AND BASEBAND PORT
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic        beat_last;
  logic [3:0]  beat_user;
  logic        baseband_reset_core;

  output_scheduler #(
    .NUM_TILES (NUM_TILES)
  ) scheduler (
    .clk               (clk_core),
    .reset             (scheduler_reset),
    .report_valid      (offer_valid),
    .report_data       (tile_report_data),
    .report_ready      (tile_report_ready),
    .tile_stream       (tile_stream),
    .tile_enable_next  (tile_enable_next),
    .stream_enable     (stream_enable),
    .stream_restart    (stream_restart),
    .lookback          (lookback),
    .readout_length    (readout_length),
    .readout_active    (readout_active),
    .read_request      (burst_read_request),
    .read_cancel       (burst_read_cancel),
    .read_word         (burst_read_word),
    .read_return_valid (burst_return_valid),
    .read_return_held  (burst_return_held),
    .read_return_data  (burst_return_data),
    .h_oldest          (burst_h_oldest),
    .stream_overrun    (stream_overrun),
    .stream_clamp      (stream_clamp),
    .baseband_reset    (baseband_reset_core),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_last         (beat_last),
    .beat_user         (beat_user)
  );

  baseband_port baseband (
    .clk_core            (clk_core),
    .core_reset          (baseband_port_reset),
    .beat_valid          (beat_valid),
    .beat_ready          (beat_ready),
    .beat_data           (beat_data),
    .beat_last           (beat_last),
    .beat_user           (beat_user),
    .baseband_reset_core (baseband_reset_core),
    .clk_baseband        (clk_baseband),
    .baseband_reset      (baseband_reset),
    .baseband_valid      (baseband_valid),
    .baseband_ready      (baseband_ready),
    .baseband_data       (baseband_data),
    .baseband_last       (baseband_last),
    .baseband_user       (baseband_user)
  );

  // LATENCY CHECK
  // A sample in the resampler output register reaches the switch register of every tile that
  // serves its stream two cycles later, and no other sample reaches a tile.
  logic [1:0]                  check_valid;
  logic [1:0][1:0]             check_stream;
  logic [1:0][7:0]             check_index;
  logic [NUM_TILES-1:0][1:0]   check_tile_stream;

  // The checks arm on a pattern that only the reset writes, so that a simulation that starts
  // from a random state does not judge the pipeline before its reset has acted.
  logic [15:0]                 check_armed;

  always_ff @(posedge clk_core) begin
    if (switch_reset) begin
      check_valid <= '0;
      check_armed <= 16'hC3A5;
    end else begin
      check_valid <= {check_valid[0], resampled_valid};
    end
    check_stream      <= {check_stream[0], resampled_stream};
    check_index       <= {check_index[0], resampled_index[7:0]};
    check_tile_stream <= tile_stream;
  end

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : latency_checks
    always_ff @(posedge clk_core) begin
      if (!switch_reset && check_armed == 16'hC3A5) begin
        assert (tile_sample_valid[tile] == (check_valid[1] && check_stream[1] == check_tile_stream[tile]));
        if (tile_sample_valid[tile]) begin
          assert (tile_sample_index[tile][7:0] == check_index[1]);
        end
      end
    end
  end

endmodule
