// Baseband FIFO, abort beats after a core reset and the port skid buffer.
module baseband_port (
  // CORE SIDE
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  input  logic [3:0]  beat_user,
  output logic        baseband_reset_core,  // baseband reset seen in the core domain

  // BASEBAND SIDE
  input  logic        clk_baseband,
  input  logic        baseband_reset,
  output logic        baseband_valid,
  input  logic        baseband_ready,
  output logic [63:0] baseband_data,
  output logic        baseband_last,
  output logic [3:0]  baseband_user
);

  localparam int BEAT_WIDTH = 69;           // {user, last, data}

  // BASEBAND FIFO
  logic                  fifo_valid;
  logic                  fifo_ready;
  logic [BEAT_WIDTH-1:0] fifo_beat;
  logic                  core_reset_seen;

  async_fifo #(
    .WIDTH      (BEAT_WIDTH),
    .DEPTH_LOG2 (3)
  ) fifo (
    .write_clk        (clk_core),
    .write_reset      (core_reset),
    .write_valid      (beat_valid),
    .write_ready      (beat_ready),
    .write_data       ({beat_user, beat_last, beat_data}),
    .write_peer_reset (baseband_reset_core),
    .read_clk         (clk_baseband),
    .read_reset       (baseband_reset),
    .read_valid       (fifo_valid),
    .read_ready       (fifo_ready),
    .read_data        (fifo_beat),
    .read_peer_reset  (core_reset_seen)
  );

  // OPEN PACKETS
  // Packets are counted open from the beat that enters the output register,
  // so after a core reset the beat on offer is finished first and every
  // packet it leaves open is closed by an abort beat.
  logic [3:0] readout_open;
  logic       report_open;
  logic [1:0] report_stream;
  logic       any_open;
  logic       closing;

  assign any_open = report_open || (|readout_open);

  // ABORT BEAT
  logic [BEAT_WIDTH-1:0] abort_beat;
  logic [3:0]            abort_user;

  always_comb begin
    abort_user = {2'b00, report_stream};
    if (!report_open) begin
      for (int stream = 3; stream >= 0; stream--) begin
        if (readout_open[stream]) begin
          abort_user = {2'b01, 2'(stream)};
        end
      end
    end
    abort_beat = {abort_user, 1'b1, 4'h3, abort_user[1:0], 2'd3, 56'd0};
  end

  // SKID BUFFER
  // baseband_ready only enables the output register and steers the skid
  // entry. The FIFO is read only into an empty skid entry, so its ready
  // comes from a register.
  logic                  offer_valid;
  logic                  skid_valid;
  logic [BEAT_WIDTH-1:0] skid_beat;
  logic                  output_free;
  logic                  load_output;
  logic [BEAT_WIDTH-1:0] next_beat;

  assign output_free = !offer_valid || baseband_ready;
  assign fifo_ready  = !skid_valid && !closing && !core_reset_seen;

  // PORT VALID
  // The synchronized reset asserts without a clock edge, so gating with it
  // drops baseband_valid as soon as rst_baseband_n falls. The register alone
  // would offer its beat for one more edge.
  assign baseband_valid = offer_valid && !baseband_reset;

  always_comb begin
    if (closing || core_reset_seen) begin
      load_output = any_open;
      next_beat   = abort_beat;
    end else if (skid_valid) begin
      load_output = 1'b1;
      next_beat   = skid_beat;
    end else begin
      load_output = fifo_valid;
      next_beat   = fifo_beat;
    end
  end

  always_ff @(posedge clk_baseband) begin
    if (baseband_reset) begin
      offer_valid    <= 1'b0;
      skid_valid     <= 1'b0;
      closing        <= 1'b0;
      readout_open   <= '0;
      report_open    <= 1'b0;
    end else begin
      closing <= core_reset_seen || (closing && any_open);

      if (output_free) begin
        offer_valid <= load_output;
      end

      if (closing || core_reset_seen) begin
        skid_valid <= 1'b0;
      end else if (output_free) begin
        skid_valid <= 1'b0;
      end else if (fifo_valid && fifo_ready) begin
        skid_valid <= 1'b1;
      end

      if (output_free && load_output) begin
        if (next_beat[68:67] == 2'b01) begin
          readout_open[next_beat[66:65]] <= !next_beat[64];
        end else begin
          report_open <= !next_beat[64];
        end
      end
    end
  end

  always_ff @(posedge clk_baseband) begin
    if (output_free && load_output) begin
      {baseband_user, baseband_last, baseband_data} <= next_beat;
    end
    if (!output_free && fifo_valid && fifo_ready) begin
      skid_beat <= fifo_beat;
    end
    if (output_free && load_output && next_beat[68:67] != 2'b01) begin
      report_stream <= next_beat[66:65];
    end
  end

endmodule
