// Shift and saturation of each resampled sample to 4-bit I and Q.
module quantizer (
  input  logic            clk,
  input  logic            reset,

  // RESAMPLER OUTPUT REGISTER
  input  logic            resampled_valid,
  input  logic [1:0]      resampled_stream,
  input  logic [31:0]     resampled_data,
  input  logic [3:0]      resampled_shift,
  input  logic [31:0]     resampled_index,
  input  logic [12:0]     resampled_position,
  input  logic [3:0]      stream_restart,

  // QUANTIZER REGISTER
  output logic            quantized_valid,
  output logic [1:0]      quantized_stream,
  output logic [7:0]      quantized_data,     // {qI, qQ}
  output logic [31:0]     quantized_index,
  output logic [12:0]     quantized_position,
  output logic [3:0]      quantized_restart
);

  // SHIFT AND SATURATE
  logic signed [15:0] shifted [2];
  logic [3:0]         clamped [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      shifted[part] = $signed(resampled_data[16*part +: 16]) >>> resampled_shift;
      if (shifted[part] < -16'sd8) begin
        clamped[part] = 4'b1000;
      end else if (shifted[part] > 16'sd7) begin
        clamped[part] = 4'b0111;
      end else begin
        clamped[part] = 4'(shifted[part]);
      end
    end
  end

  // QUANTIZER REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      quantized_valid   <= 1'b0;
      quantized_restart <= '0;
    end else begin
      quantized_valid   <= resampled_valid;
      quantized_restart <= stream_restart;
    end
  end

  always_ff @(posedge clk) begin
    if (resampled_valid) begin
      quantized_stream   <= resampled_stream;
      quantized_data     <= {clamped[1], clamped[0]};
      quantized_index    <= resampled_index;
      quantized_position <= resampled_position;
    end
  end

endmodule
