// Per-stream phase accumulators and histories around the shared Farrow datapath.
module farrow_resampler (
  input  logic               clk,
  input  logic               reset,

  // INPUT SAMPLES
  input  logic               split_valid,
  input  logic [1:0]         split_stream,
  input  logic [3:0]         split_select,
  input  logic [31:0]        split_data,
  input  logic               converter_restart,

  // CONFIGURATION
  input  logic [3:0]         stream_enable,
  input  logic [3:0][31:0]   rate,
  input  logic [3:0][3:0]    shift,

  // OUTPUT REGISTER
  output logic               resampled_valid,
  output logic [1:0]         resampled_stream,
  output logic [31:0]        resampled_data,
  output logic [3:0]         resampled_shift,
  output logic [31:0]        resampled_index,
  output logic [12:0]        resampled_position,
  output logic [3:0]         stream_restart,
  output logic [3:0][31:0]   sample_count
);

  localparam logic [31:0] POSITION_ONE     = 32'h0100_0000;
  localparam logic [31:0] POSITION_RESTART = 32'h0200_0000;
  localparam logic [12:0] LAST_POSITION    = 13'd6143;

  // RESTART EVENTS
  logic [3:0] enable_previous;
  logic [3:0] restart_event;

  assign restart_event = stream_enable & (~enable_previous | {4{converter_restart}});

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_previous <= '0;
    end else begin
      enable_previous <= stream_enable;
    end
  end

  // STEP PER OUTPUT
  // The accumulator adds RATE - 1.0 after an output. An integer part of zero counts as one.
  logic [3:0][31:0] step;

  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      if (rate[stream] < POSITION_ONE) begin
        step[stream] = rate[stream];
      end else begin
        step[stream] = rate[stream] - POSITION_ONE;
      end
    end
  end

  // PHASE ACCUMULATORS AND HISTORIES
  // The stream's state is chosen by the one-hot select, an AND-OR over the four streams.
  logic [3:0][31:0]      position;
  logic [3:0][2:0][31:0] history;   // three newest samples, oldest in entry 0
  logic [3:0]            take_stream;
  logic                  take;
  logic [31:0]           current_position;
  logic [2:0][31:0]      current_history;
  logic [31:0]           current_step;
  logic                  produce;
  logic [31:0]           next_position;

  assign take_stream = {4{split_valid}} & split_select & stream_enable;
  assign take        = |take_stream;

  always_comb begin
    current_position = '0;
    current_history  = '0;
    current_step     = '0;
    for (int stream = 0; stream < 4; stream++) begin
      if (split_select[stream]) begin
        current_position = current_position | (restart_event[stream] ? POSITION_RESTART : position[stream]);
        current_history  = current_history | (restart_event[stream] ? '0 : history[stream]);
        current_step     = current_step | step[stream];
      end
    end
  end

  assign produce       = current_position[31:24] == 8'd0;
  assign next_position = produce ? current_position + current_step : current_position - POSITION_ONE;

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 4; stream++) begin
      if (reset || (restart_event[stream] && !take_stream[stream])) begin
        position[stream] <= POSITION_RESTART;
        history[stream]  <= '0;
      end else if (take_stream[stream]) begin
        position[stream] <= next_position;
        history[stream]  <= {split_data, current_history[2:1]};
      end
    end
  end

  // DATAPATH INPUT REGISTER
  // A restart travels down the pipeline with the samples, so it reaches the output register in
  // order with them and applies before a sample of its stream in the same cycle. SHIFT travels
  // with its sample too, so a write takes effect from the next input sample.
  logic                 farrow_valid;
  logic [9:0]           farrow_tag;
  logic [11:0]          farrow_mu;
  logic [3:0][31:0]     farrow_samples;

  always_ff @(posedge clk) begin
    if (reset) begin
      farrow_valid <= 1'b0;
      farrow_tag   <= '0;
    end else begin
      farrow_valid <= take && produce;
      farrow_tag   <= {shift[split_stream], restart_event, split_stream};
    end
  end

  always_ff @(posedge clk) begin
    if (take && produce) begin
      farrow_mu      <= current_position[23:12];
      farrow_samples <= {split_data, current_history};
    end
  end

  // SHARED DATAPATH
  logic        result_valid;
  logic [9:0]  result_tag;
  logic [3:0]  result_shift;
  logic [15:0] result_i;
  logic [15:0] result_q;
  logic [3:0]  result_restart;
  logic [1:0]  result_stream;

  farrow_datapath #(
    .TAG_WIDTH (10)
  ) datapath (
    .clk        (clk),
    .reset      (reset),
    .in_valid   (farrow_valid),
    .in_tag     (farrow_tag),
    .in_mu      (farrow_mu),
    .in_samples (farrow_samples),
    .out_valid  (result_valid),
    .out_tag    (result_tag),
    .out_i      (result_i),
    .out_q      (result_q)
  );

  assign {result_shift, result_restart, result_stream} = result_tag;

  // SAMPLE INDEX AND WRITE POSITION
  // A sample still in the pipeline when its stream is disabled is dropped here.
  logic                  emit;
  logic [3:0][12:0]      write_position;
  logic [31:0]           emit_index;
  logic [12:0]           emit_position;

  assign emit          = result_valid && stream_enable[result_stream];
  assign emit_index    = result_restart[result_stream] ? '0 : sample_count[result_stream];
  assign emit_position = result_restart[result_stream] ? '0 : write_position[result_stream];

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 4; stream++) begin
      if (reset) begin
        sample_count[stream]   <= '0;
        write_position[stream] <= '0;
      end else if (emit && result_stream == 2'(stream)) begin
        sample_count[stream]   <= emit_index + 32'd1;
        write_position[stream] <= (emit_position == LAST_POSITION) ? '0 : emit_position + 13'd1;
      end else if (result_restart[stream]) begin
        sample_count[stream]   <= '0;
        write_position[stream] <= '0;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      resampled_valid <= 1'b0;
      stream_restart  <= '0;
    end else begin
      resampled_valid <= emit;
      stream_restart  <= result_restart;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      resampled_stream   <= result_stream;
      resampled_data     <= {result_i, result_q};
      resampled_shift    <= result_shift;
      resampled_index    <= emit_index;
      resampled_position <= emit_position;
    end
  end

endmodule
