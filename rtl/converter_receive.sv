// Converter port, input FIFO to the core and the split into one sample a core cycle.
module converter_receive (
  // CONVERTER SIDE
  input  logic         converter_clk,
  input  logic         converter_reset,
  input  logic         converter_valid,
  input  logic [127:0] converter_data,

  // CORE SIDE
  input  logic         clk,
  input  logic         reset,
  output logic         split_valid,
  output logic [1:0]   split_stream,
  output logic [3:0]   split_select,     // one-hot copy of split_stream
  output logic [31:0]  split_data,       // {I, Q}
  output logic         converter_restart
);

  // PORT REGISTERS
  logic         port_valid;
  logic [127:0] port_data;

  always_ff @(posedge converter_clk) begin
    if (converter_reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= converter_valid;
    end
  end

  always_ff @(posedge converter_clk) begin
    port_data <= converter_data;
  end

  // INPUT FIFO
  // The core drains a word every four cycles, faster than words arrive, so write_ready is low
  // only while the converter side is in reset or sees a core reset. A word offered then is meant
  // to be dropped, so write_ready is left unconnected.
  logic         fifo_valid;
  logic         fifo_ready;
  logic [127:0] fifo_data;
  logic         converter_in_reset;

  async_fifo #(
    .WIDTH      (128),
    .DEPTH_LOG2 (3)
  ) fifo (  /* verilator lint_off PINCONNECTEMPTY */
    .write_clk        (converter_clk),
    .write_reset      (converter_reset),
    .write_valid      (port_valid),
    .write_ready      (),
    .write_data       (port_data),
    .write_peer_reset (),
    .read_clk         (clk),
    .read_reset       (reset),
    .read_valid       (fifo_valid),
    .read_ready       (fifo_ready),
    .read_data        (fifo_data),
    .read_peer_reset  (converter_in_reset)
  );  /* verilator lint_on PINCONNECTEMPTY */

  // WORD SPLIT
  logic [1:0]       next_lane;
  logic [2:0][31:0] remaining;      // streams 1 to 3 of the current word

  assign fifo_ready = (next_lane == 2'd0);

  always_ff @(posedge clk) begin
    if (reset || converter_in_reset) begin
      next_lane   <= 2'd0;
      split_valid <= 1'b0;
    end else if (next_lane != 2'd0) begin
      next_lane   <= next_lane + 2'd1;
      split_valid <= 1'b1;
    end else begin
      next_lane   <= {1'b0, fifo_valid};
      split_valid <= fifo_valid;
    end
  end

  // The resampler takes the one-hot copy for its per-stream enables and selects, so that the
  // stream number does not fan out to every stream's state.
  always_ff @(posedge clk) begin
    if (next_lane != 2'd0) begin
      split_stream <= next_lane;
      split_select <= 4'd1 << next_lane;
      split_data   <= remaining[next_lane - 2'd1];
    end else if (fifo_valid) begin
      split_stream <= 2'd0;
      split_select <= 4'd1;
      split_data   <= fifo_data[31:0];
      remaining    <= fifo_data[127:32];
    end
  end

  // RESTART PULSE
  logic converter_in_reset_previous;

  always_ff @(posedge clk) begin
    if (reset) begin
      converter_in_reset_previous <= 1'b1;
      converter_restart           <= 1'b0;
    end else begin
      converter_in_reset_previous <= converter_in_reset;
      converter_restart           <= converter_in_reset_previous && !converter_in_reset;
    end
  end

endmodule
