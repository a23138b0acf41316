// Cubic Farrow interpolator for I and Q, one multiply per stage.
module farrow_datapath #(
  parameter int TAG_WIDTH = 10
) (
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [11:0]          in_mu,
  input  logic [3:0][31:0]     in_samples,   // x[n-3] .. x[n], each {I, Q}

  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [15:0]          out_i,
  output logic [15:0]          out_q
);

  localparam int STAGES = 8;

  // Stage k holds valid[k - 1] and tag[k - 1]. The tag shifts on every cycle because it also
  // carries control without a sample, while the data registers load only with their valid.
  logic [STAGES-1:0]                valid;
  logic [STAGES-1:0][TAG_WIDTH-1:0] tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      tag   <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
      tag   <= {tag[STAGES-2:0], in_tag};
    end
  end

  // Index 1 is I and index 0 is Q in every pair below.
  logic        [1:0][15:0] x_m1;
  logic        [1:0][15:0] x_0;
  logic        [1:0][15:0] x_1;
  logic        [1:0][15:0] x_2;

  assign x_m1 = in_samples[0];
  assign x_0  = in_samples[1];
  assign x_1  = in_samples[2];
  assign x_2  = in_samples[3];

  // STAGE 1 COEFFICIENTS
  logic signed [18:0]      a3_1 [2];
  logic signed [19:0]      a2_1 [2];
  logic signed [19:0]      a1_1 [2];
  logic        [1:0][15:0] x0_1;
  logic        [11:0]      mu_1;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int part = 0; part < 2; part++) begin
        a3_1[part] <= -19'(signed'(x_m1[part])) + 3 * 19'(signed'(x_0[part])) - 3 * 19'(signed'(x_1[part])) + 19'(signed'(x_2[part]));
        a2_1[part] <= 3 * 20'(signed'(x_m1[part])) - 6 * 20'(signed'(x_0[part])) + 3 * 20'(signed'(x_1[part]));
        a1_1[part] <= -2 * 20'(signed'(x_m1[part])) - 3 * 20'(signed'(x_0[part])) + 6 * 20'(signed'(x_1[part])) - 20'(signed'(x_2[part]));
      end
      x0_1 <= x_0;
      mu_1 <= in_mu;
    end
  end

  // STAGE 2 FIRST MULTIPLY
  logic signed [18:0]      h3_2 [2];
  logic signed [19:0]      a2_2 [2];
  logic signed [19:0]      a1_2 [2];
  logic        [1:0][15:0] x0_2;
  logic        [11:0]      mu_2;

  always_ff @(posedge clk) begin
    if (valid[0]) begin
      for (int part = 0; part < 2; part++) begin
        h3_2[part] <= 19'((31'(a3_1[part]) * 31'(signed'({1'b0, mu_1}))) >>> 12);
        a2_2[part] <= a2_1[part];
        a1_2[part] <= a1_1[part];
      end
      x0_2 <= x0_1;
      mu_2 <= mu_1;
    end
  end

  // STAGE 3 FIRST SUM
  logic signed [19:0]      s2_3 [2];
  logic signed [19:0]      a1_3 [2];
  logic        [1:0][15:0] x0_3;
  logic        [11:0]      mu_3;

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      for (int part = 0; part < 2; part++) begin
        s2_3[part] <= 20'(h3_2[part]) + a2_2[part];
        a1_3[part] <= a1_2[part];
      end
      x0_3 <= x0_2;
      mu_3 <= mu_2;
    end
  end

  // STAGE 4 SECOND MULTIPLY
  logic signed [18:0]      h2_4 [2];
  logic signed [19:0]      a1_4 [2];
  logic        [1:0][15:0] x0_4;
  logic        [11:0]      mu_4;

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      for (int part = 0; part < 2; part++) begin
        h2_4[part] <= 19'((32'(s2_3[part]) * 32'(signed'({1'b0, mu_3}))) >>> 12);
        a1_4[part] <= a1_3[part];
      end
      x0_4 <= x0_3;
      mu_4 <= mu_3;
    end
  end

  // STAGE 5 SECOND SUM
  logic signed [19:0]      s1_5 [2];
  logic        [1:0][15:0] x0_5;
  logic        [11:0]      mu_5;

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      for (int part = 0; part < 2; part++) begin
        s1_5[part] <= 20'(h2_4[part]) + a1_4[part];
      end
      x0_5 <= x0_4;
      mu_5 <= mu_4;
    end
  end

  // STAGE 6 THIRD MULTIPLY
  logic signed [19:0]      h1_6 [2];
  logic        [1:0][15:0] x0_6;

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      for (int part = 0; part < 2; part++) begin
        h1_6[part] <= 20'((32'(s1_5[part]) * 32'(signed'({1'b0, mu_5}))) >>> 12);
      end
      x0_6 <= x0_5;
    end
  end

  // STAGE 7 THIRD SUM
  logic signed [18:0]      s0_7 [2];

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      for (int part = 0; part < 2; part++) begin
        s0_7[part] <= 19'(h1_6[part]) + 6 * 19'(signed'(x0_6[part]));
      end
    end
  end

  // STAGE 8 SCALE BY ONE SIXTH
  // 10923 / 65536 stands for 1/6, with 32768 added to round.
  logic signed [16:0]      scaled_8 [2];

  always_ff @(posedge clk) begin
    if (valid[6]) begin
      for (int part = 0; part < 2; part++) begin
        scaled_8[part] <= 17'((33'(s0_7[part]) * 33'sd10923 + 33'sd32768) >>> 16);
      end
    end
  end

  // SATURATION
  logic [1:0][15:0] saturated;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      if (scaled_8[part][16] != scaled_8[part][15]) begin
        saturated[part] = {scaled_8[part][16], {15{!scaled_8[part][16]}}};
      end else begin
        saturated[part] = scaled_8[part][15:0];
      end
    end
  end

  assign out_valid = valid[STAGES-1];
  assign out_tag   = tag[STAGES-1];
  assign out_i     = saturated[1];
  assign out_q     = saturated[0];

endmodule
