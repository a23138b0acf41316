// Report packets, burst read-outs and beat scheduling into the baseband FIFO.
module output_scheduler #(
  parameter int NUM_TILES = 4
) (
  input  logic                        clk,
  input  logic                        reset,

  // TILE REPORTS
  input  logic [NUM_TILES-1:0]        report_valid,
  input  logic [NUM_TILES-1:0][164:0] report_data,
  output logic [NUM_TILES-1:0]        report_ready,     // to the tiles, masked by the enable
  input  logic [NUM_TILES-1:0][1:0]   tile_stream,
  input  logic [NUM_TILES-1:0]        tile_enable_next,

  // CONFIGURATION
  input  logic [3:0]                  stream_enable,
  input  logic [3:0]                  stream_restart,
  input  logic [3:0][9:0]             lookback,
  input  logic [3:0][15:0]            readout_length,

  // BURST BUFFERS
  output logic [3:0]                  readout_active,
  output logic [3:0]                  read_request,
  output logic [3:0]                  read_cancel,      // fetch of an idle engine
  output logic [3:0][29:0]            read_word,
  input  logic [3:0]                  read_return_valid,
  input  logic [3:0]                  read_return_held,
  input  logic [3:0][127:0]           read_return_data,
  input  logic [3:0][31:0]            h_oldest,

  // STATUS
  output logic [3:0]                  stream_overrun,
  output logic [3:0]                  stream_clamp,

  // BASEBAND FIFO
  input  logic                        baseband_reset,   // baseband reset seen in the core domain
  output logic                        beat_valid,
  input  logic                        beat_ready,
  output logic [63:0]                 beat_data,
  output logic                        beat_last,
  output logic [3:0]                  beat_user
);

  typedef enum logic [3:0] {
    REPORT_EMPTY,
    REPORT_TAKEN,
    REPORT_OFFSET,
    REPORT_OFFSET_HIGH,
    REPORT_CLAMP,
    REPORT_DECIDE,
    REPORT_BEAT0,
    REPORT_BEAT1,
    REPORT_BEAT2
  } report_state_t;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_HEADER,
    ENGINE_DATA,
    ENGINE_STATUS
  } engine_state_t;

  localparam int SOURCES = 5;               // report packet and four read-out engines

  report_state_t      report_state;
  engine_state_t      engine_state [4];
  logic [SOURCES-1:0] push_grant;
  logic [3:0]         engine_start;
  logic [3:0]         engine_pending;       // burst buffer read in flight

  // TILE ARBITRATION
  // The grant comes from a register, so an offer is taken in the cycle
  // after it was seen, if it is still there. The tile's ready is a second
  // register, the grant masked by the tile's enable in the same cycle, as
  // the offers are, so that it goes straight to the tile.
  logic [NUM_TILES-1:0] grant;
  logic [NUM_TILES-1:0] grant_next;
  logic [NUM_TILES-1:0] after_last;
  logic [NUM_TILES-1:0] candidates;
  logic [NUM_TILES-1:0] pick;
  logic [2:0]           last_tile;
  logic                 report_take;

  assign report_take = |(report_valid & grant);
  assign grant_next  = (report_state == REPORT_EMPTY && !report_take && !baseband_reset) ? pick : '0;

  always_comb begin
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      after_last[tile] = tile > int'(last_tile);
    end
    candidates = (|(report_valid & after_last)) ? report_valid & after_last : report_valid;
    pick = candidates & (~candidates + 1'b1);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant        <= '0;
      report_ready <= '0;
      last_tile    <= '0;
    end else begin
      grant        <= grant_next;
      report_ready <= grant_next & tile_enable_next;
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        if (report_valid[tile] && grant[tile]) begin
          last_tile <= 3'(tile);
        end
      end
    end
  end

  // REPORT REGISTER
  logic [164:0] offered_report;
  logic [1:0]   offered_stream;
  logic [2:0]   offered_tile;

  always_comb begin
    offered_report = '0;
    offered_stream = '0;
    offered_tile   = '0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      if (grant[tile]) begin
        offered_report = offered_report | report_data[tile];
        offered_stream = offered_stream | tile_stream[tile];
        offered_tile   = offered_tile | 3'(tile);
      end
    end
  end

  logic [164:0] report_word;
  logic [1:0]   report_stream;
  logic [2:0]   report_tile;
  logic         report_started;
  logic         report_busy;

  logic [2:0]   report_context;
  logic         report_capture;
  logic [31:0]  report_first;
  logic [31:0]  report_peak;
  logic [37:0]  report_metric;
  logic [19:0]  report_c_real;
  logic [19:0]  report_c_imag;
  logic [18:0]  report_energy;

  assign report_context = report_word[164:162];
  assign report_capture = report_word[161];
  assign report_first   = report_word[160:129];
  assign report_peak    = report_word[128:97];
  assign report_metric  = report_word[96:59];
  assign report_c_real  = report_word[58:39];
  assign report_c_imag  = report_word[38:19];
  assign report_energy  = report_word[18:0];

  always_ff @(posedge clk) begin
    if (report_take) begin
      report_word   <= offered_report;
      report_stream <= offered_stream;
      report_tile   <= offered_tile;
    end
  end

  // READ-OUT START
  // The start is the first crossing less the look-back, clamped to a copy of
  // h_oldest. Both subtractions are split into 16-bit halves over three
  // register stages. Capture and an active read-out are judged in
  // REPORT_TAKEN. Only this sequence starts an engine, so an engine seen idle
  // there is still idle in REPORT_DECIDE.
  //
  // A report whose stream restarts from five cycles before it is taken until
  // its decision belongs to the old sequence and starts nothing, and so does
  // one whose stream is disabled before its decision. The tiles empty their
  // slots three cycles after the restart reaches this block, and the first
  // report of a new sequence needs at least 32 samples. A decision waits
  // while the previous read-out still has a fetch in flight, which the burst
  // buffer answers within three cycles, and then takes a fresh copy.
  localparam int RESTART_HISTORY = 6;

  logic [3:0]  restart_delay [RESTART_HISTORY];
  logic [3:0]  restart_recent;
  logic [9:0]  lookback_value;
  logic [31:0] start_candidate;
  logic        offset_borrow;
  logic        clamp_borrow;
  logic [31:0] oldest_copy;
  logic [15:0] clamp_high;                   // upper half of start_candidate - oldest_copy
  logic [31:0] start_index;
  logic        start_clamped;
  logic        capture_enabled;            // registered in REPORT_TAKEN, as is stream_active
  logic        stream_active;
  logic        start_blocked;              // restart or disable since the take
  logic        fetch_pending;              // registered in REPORT_CLAMP
  logic        decide_blocked;
  logic        decide_retry;
  logic        decide_start;

  assign clamp_high = start_candidate[31:16] - oldest_copy[31:16] - 16'(clamp_borrow);

  assign decide_blocked  = start_blocked || stream_restart[report_stream] || !stream_enable[report_stream];
  assign decide_retry    = capture_enabled && !stream_active && !decide_blocked && fetch_pending;
  assign decide_start    = report_state == REPORT_DECIDE && !baseband_reset && !decide_retry &&
                           capture_enabled && !stream_active && !decide_blocked;

  always_comb begin
    restart_recent = stream_restart;
    for (int delay = 0; delay < RESTART_HISTORY; delay++) begin
      restart_recent = restart_recent | restart_delay[delay];
    end
  end

  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      engine_start[stream] = decide_start && report_stream == 2'(stream);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int delay = 0; delay < RESTART_HISTORY; delay++) begin
        restart_delay[delay] <= '0;
      end
    end else begin
      restart_delay[0] <= stream_restart;
      for (int delay = 1; delay < RESTART_HISTORY; delay++) begin
        restart_delay[delay] <= restart_delay[delay - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (report_state == REPORT_TAKEN) begin
      lookback_value   <= lookback[report_stream];
      capture_enabled  <= report_capture && stream_enable[report_stream];
      stream_active    <= engine_state[report_stream] != ENGINE_IDLE;
      start_blocked    <= restart_recent[report_stream];
    end else if (stream_restart[report_stream] || !stream_enable[report_stream]) begin
      start_blocked    <= 1'b1;
    end
    if (report_state == REPORT_OFFSET) begin
      {offset_borrow, start_candidate[15:0]} <= {1'b0, report_first[15:0]} - {7'd0, lookback_value};
      oldest_copy <= h_oldest[report_stream];
    end
    if (report_state == REPORT_OFFSET_HIGH) begin
      start_candidate[31:16] <= report_first[31:16] - 16'(offset_borrow);
      clamp_borrow           <= start_candidate[15:0] < oldest_copy[15:0];
    end
    if (report_state == REPORT_CLAMP) begin
      start_clamped   <= clamp_high >= 16'h8000;
      start_index     <= clamp_high >= 16'h8000 ? oldest_copy : start_candidate;
      fetch_pending   <= engine_pending[report_stream];
    end
    if (report_state == REPORT_DECIDE) begin
      report_started <= decide_start;
      report_busy    <= capture_enabled && stream_active;
    end
  end

  // REPORT SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      report_state <= REPORT_EMPTY;
    end else begin
      case (report_state)
        REPORT_EMPTY: begin
          if (report_take) begin
            report_state <= REPORT_TAKEN;
          end
        end
        REPORT_TAKEN: begin
          report_state <= REPORT_OFFSET;
        end
        REPORT_OFFSET: begin
          report_state <= REPORT_OFFSET_HIGH;
        end
        REPORT_OFFSET_HIGH: begin
          report_state <= REPORT_CLAMP;
        end
        REPORT_CLAMP: begin
          report_state <= REPORT_DECIDE;
        end
        REPORT_DECIDE: begin
          if (baseband_reset || decide_retry) begin
            report_state <= REPORT_OFFSET;
          end else begin
            report_state <= REPORT_BEAT0;
          end
        end
        REPORT_BEAT0: begin
          if (push_grant[0]) begin
            report_state <= REPORT_BEAT1;
          end
        end
        REPORT_BEAT1: begin
          if (baseband_reset) begin
            report_state <= REPORT_EMPTY;
          end else if (push_grant[0]) begin
            report_state <= REPORT_BEAT2;
          end
        end
        default: begin
          if (baseband_reset || push_grant[0]) begin
            report_state <= REPORT_EMPTY;
          end
        end
      endcase
    end
  end

  // READ-OUT ENGINES
  // Each engine keeps one word of the burst buffer and one read in flight.
  // A beat that starts in lane 3 takes that sample from the carry register
  // and the next from lane 0 of the following word. read_word is steady
  // while read_request is high, because the index and carry only move once
  // the word has arrived. The header waits for the first word, and if that
  // word has been overwritten in the meantime the start moves up to the
  // burst buffer's current h_oldest and is flagged as clamped.
  logic [31:0]  engine_index [4];            // next sample to send
  logic         index_low_full [4];          // engine_index bits 15 to 1 all ones
  logic         word_low_full [4];           // engine_index bits 15 to 2 all ones
  logic [14:0]  engine_remaining [4];        // sample beats still to send
  logic         engine_more [4];             // engine_remaining is not zero
  logic         engine_clamped [4];
  logic         engine_stop [4];
  logic [1:0]   engine_code [4];
  logic         word_valid [4];
  logic [127:0] word_data [4];
  logic         carry_valid [4];
  logic [31:0]  carry_data [4];
  logic [14:0]  length_beats [4];
  logic [3:0]   oldest_word_low_full;

  logic [3:0]   running;
  logic [3:0]   fetch_go;
  logic [3:0]   carry_go;
  logic [3:0]   engine_request;
  logic [68:0]  engine_beat [4];             // {user, last, data}
  logic [3:0]   stop_disable;
  logic [3:0]   stop_overrun;
  logic [3:0]   first_missed;                // first word already overwritten

  for (genvar stream = 0; stream < 4; stream++) begin : stream_fields
    assign length_beats[stream]         = readout_length[stream][15:1];
    assign oldest_word_low_full[stream] = &h_oldest[stream][15:2];
  end

  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      logic        in_readout;
      logic [1:0]  lane;
      logic [31:0] first_value;
      logic [31:0] second_value;

      in_readout      = engine_state[stream] == ENGINE_HEADER || engine_state[stream] == ENGINE_DATA;
      running[stream] = in_readout && !engine_stop[stream] && engine_more[stream];
      lane            = engine_index[stream][1:0];

      read_word[stream] = {engine_index[stream][31:16] + 16'(carry_valid[stream] && word_low_full[stream]),
                           engine_index[stream][15:2] + 14'(carry_valid[stream])};
      fetch_go[stream]  = running[stream] && !word_valid[stream] && !engine_pending[stream];
      carry_go[stream]  = running[stream] && word_valid[stream] && lane == 2'd3 && !carry_valid[stream] &&
                          engine_state[stream] == ENGINE_DATA;

      case (lane)
        2'd0: first_value = word_data[stream][31:0];
        2'd1: first_value = word_data[stream][63:32];
        2'd2: first_value = word_data[stream][95:64];
        default: first_value = carry_data[stream];
      endcase
      case (lane)
        2'd0: second_value = word_data[stream][63:32];
        2'd1: second_value = word_data[stream][95:64];
        2'd2: second_value = word_data[stream][127:96];
        default: second_value = word_data[stream][31:0];
      endcase

      case (engine_state[stream])
        ENGINE_HEADER: begin
          engine_request[stream] = word_valid[stream] || !running[stream];
          engine_beat[stream] = {2'b01, 2'(stream), 1'b0, 4'h2, 2'(stream), engine_clamped[stream],
                                 25'd0, engine_index[stream]};
        end
        ENGINE_DATA: begin
          engine_request[stream] = running[stream] && word_valid[stream] && (lane != 2'd3 || carry_valid[stream]);
          engine_beat[stream] = {2'b01, 2'(stream), 1'b0, first_value, second_value};
        end
        ENGINE_STATUS: begin
          engine_request[stream] = 1'b1;
          engine_beat[stream] = {2'b01, 2'(stream), 1'b1, 4'h3, 2'(stream), engine_code[stream],
                                 24'd0, engine_index[stream]};
        end
        default: begin
          engine_request[stream] = 1'b0;
          engine_beat[stream] = '0;
        end
      endcase

      stop_disable[stream] = in_readout && (!stream_enable[stream] || stream_restart[stream]);
      first_missed[stream] = read_return_valid[stream] && !read_return_held[stream] &&
                             engine_state[stream] == ENGINE_HEADER && running[stream];
      stop_overrun[stream] = read_return_valid[stream] && !read_return_held[stream] &&
                             engine_state[stream] == ENGINE_DATA && !engine_stop[stream];

      readout_active[stream] = engine_state[stream] != ENGINE_IDLE || engine_pending[stream];
      read_cancel[stream]    = engine_state[stream] == ENGINE_IDLE && engine_pending[stream];
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 4; stream++) begin
      if (reset) begin
        engine_state[stream]   <= ENGINE_IDLE;
        engine_pending[stream] <= 1'b0;
        engine_stop[stream]    <= 1'b0;
        word_valid[stream]     <= 1'b0;
        carry_valid[stream]    <= 1'b0;
        read_request[stream]   <= 1'b0;
        stream_overrun[stream] <= 1'b0;
        stream_clamp[stream]   <= 1'b0;
      end else begin
        read_request[stream]   <= fetch_go[stream];
        stream_overrun[stream] <= stop_overrun[stream] && !stop_disable[stream];
        stream_clamp[stream]   <= (engine_start[stream] && start_clamped) || first_missed[stream];

        if (fetch_go[stream]) begin
          engine_pending[stream] <= 1'b1;
        end else if (read_return_valid[stream]) begin
          engine_pending[stream] <= 1'b0;
        end

        if (baseband_reset) begin
          engine_state[stream] <= ENGINE_IDLE;
        end else if (engine_start[stream]) begin
          engine_state[stream] <= ENGINE_HEADER;
          engine_stop[stream]  <= 1'b0;
          word_valid[stream]   <= 1'b0;
          carry_valid[stream]  <= 1'b0;
        end else begin
          if (stop_disable[stream] || stop_overrun[stream]) begin
            engine_stop[stream] <= 1'b1;
          end

          if (read_return_valid[stream] && read_return_held[stream] && running[stream]) begin
            word_valid[stream] <= 1'b1;
          end else if (carry_go[stream]) begin
            word_valid[stream]  <= 1'b0;
            carry_valid[stream] <= 1'b1;
          end

          case (engine_state[stream])
            ENGINE_HEADER: begin
              if (push_grant[stream + 1]) begin
                engine_state[stream] <= ENGINE_DATA;
              end
            end
            ENGINE_DATA: begin
              if (!running[stream]) begin
                engine_state[stream] <= ENGINE_STATUS;
              end else if (push_grant[stream + 1]) begin
                if (engine_index[stream][1:0] == 2'd2) begin
                  word_valid[stream] <= 1'b0;
                end
                if (engine_index[stream][1:0] == 2'd3) begin
                  carry_valid[stream] <= 1'b0;
                end
              end
            end
            ENGINE_STATUS: begin
              if (push_grant[stream + 1]) begin
                engine_state[stream] <= ENGINE_IDLE;
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // Datapath registers without reset
  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 4; stream++) begin
      if (read_return_valid[stream]) begin
        word_data[stream] <= read_return_data[stream];
      end
      if (carry_go[stream]) begin
        carry_data[stream] <= word_data[stream][127:96];
      end

      if (engine_start[stream]) begin
        engine_index[stream]     <= start_index;
        index_low_full[stream]   <= &start_index[15:1];
        word_low_full[stream]    <= &start_index[15:2];
        engine_clamped[stream]   <= start_clamped;
        engine_remaining[stream] <= length_beats[stream];
        engine_more[stream]      <= length_beats[stream] != '0;
        engine_code[stream]      <= 2'd0;
      end else begin
        if (first_missed[stream]) begin
          engine_index[stream]   <= h_oldest[stream];
          index_low_full[stream] <= 1'b0;
          word_low_full[stream]  <= oldest_word_low_full[stream];
          engine_clamped[stream] <= 1'b1;
        end else if (engine_state[stream] == ENGINE_DATA && push_grant[stream + 1]) begin
          // The upper half steps on a registered flag, so no carry chain is
          // longer than 16 bits.
          engine_index[stream][15:0] <= engine_index[stream][15:0] + 16'd2;
          if (index_low_full[stream]) begin
            engine_index[stream][31:16] <= engine_index[stream][31:16] + 16'd1;
          end
          index_low_full[stream]   <= engine_index[stream][15:1] == 15'h7FFE;
          word_low_full[stream]    <= engine_index[stream][1] ? engine_index[stream][15:2] == 14'h3FFE
                                                              : engine_index[stream][15:2] == 14'h3FFF;
          engine_remaining[stream] <= engine_remaining[stream] - 15'd1;
          engine_more[stream]      <= engine_remaining[stream] != 15'd1;
        end
        if (!engine_stop[stream]) begin
          if (stop_disable[stream]) begin
            engine_code[stream] <= 2'd2;
          end else if (stop_overrun[stream]) begin
            engine_code[stream] <= 2'd1;
          end
        end
      end
    end
  end

  // BEAT ARBITRATION
  // The source is chosen one cycle ahead and registered, so the beat select
  // runs from a register. A chosen source pushes only if it still has a beat
  // when its turn comes. An engine is never chosen twice in a row, because
  // its request may be the beat it is pushing. The three beats of a report
  // go back to back, so the report keeps the FIFO once its first beat is in.
  logic [SOURCES-1:0] source_request;
  logic [SOURCES-1:0] source_after_last;     // sources after the last one served
  logic [SOURCES-1:0] source_candidates;
  logic [SOURCES-1:0] source_choice;         // registered choice for this cycle
  logic [SOURCES-1:0] next_choice;
  logic [68:0]        report_beat;
  logic [68:0]        chosen_beat;
  logic               report_locked;
  logic               report_continues;
  logic               push_accept;

  assign report_locked    = report_state == REPORT_BEAT1 || report_state == REPORT_BEAT2;
  assign report_continues = report_locked || (report_state == REPORT_BEAT0 && push_grant[0]);
  assign push_accept      = (!beat_valid || beat_ready) && !baseband_reset;

  always_comb begin
    case (report_state)
      REPORT_BEAT0: begin
        report_beat = {2'b00, report_stream, 1'b0, 4'h1, report_stream, report_context, report_tile,
                       report_started, report_busy, 12'd0, report_metric};
      end
      REPORT_BEAT1: begin
        report_beat = {2'b00, report_stream, 1'b0, report_first, report_peak};
      end
      default: begin
        report_beat = {2'b00, report_stream, 1'b1, report_c_real, report_c_imag, report_energy, 5'd0};
      end
    endcase

    source_request[0] = report_state == REPORT_BEAT0 || report_locked;
    source_request[SOURCES-1:1] = report_locked ? 4'b0000 : engine_request;
    push_grant = push_accept ? source_choice & source_request : '0;

    source_candidates = source_request & ~{source_choice[SOURCES-1:1], 1'b0};
    if (|(source_candidates & source_after_last)) begin
      source_candidates = source_candidates & source_after_last;
    end
    if (report_continues) begin
      next_choice = 5'b00001;
    end else begin
      next_choice = source_candidates & (~source_candidates + 1'b1);
    end

    chosen_beat = source_choice[0] ? report_beat : '0;
    for (int stream = 0; stream < 4; stream++) begin
      chosen_beat = chosen_beat | (source_choice[stream + 1] ? engine_beat[stream] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid        <= 1'b0;
      source_choice     <= '0;
      source_after_last <= '0;
    end else begin
      source_choice <= baseband_reset ? '0 : next_choice;
      if (baseband_reset) begin
        beat_valid <= 1'b0;
      end else if (push_accept) begin
        beat_valid <= |push_grant;
      end
      if (|push_grant) begin
        source_after_last <= ~((push_grant << 1) - 1'b1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|push_grant) begin
      {beat_user, beat_last, beat_data} <= chosen_beat;
    end
  end

endmodule
