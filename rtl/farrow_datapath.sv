// Cubic Farrow interpolator for I and Q, each multiply over three stages.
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

  localparam int STAGES = 13;

  // Stage k holds valid[k - 1] and tag[k - 1]. The tag shifts on every cycle because it also
  // carries control without a sample. The data registers load on every cycle too, so that the
  // datapath has no clock gates: gated stages were built 185 ps apart by the tree builder.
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

  // STAGE 1 COEFFICIENT TERMS
  // Each coefficient is the sum of two terms formed here:
  // a3 = (x_2 - x_m1) + (3 x_0 - 3 x_1), a2 = (3 x_m1 + 3 x_1) - 6 x_0, a1 = (6 x_1 - 2 x_m1) - (3 x_0 + x_2).
  logic signed [16:0]      a3_outer_1 [2];
  logic signed [18:0]      a3_inner_1 [2];
  logic signed [18:0]      a2_outer_1 [2];
  logic signed [18:0]      six_x0_1   [2];
  logic signed [19:0]      a1_upper_1 [2];
  logic signed [18:0]      a1_lower_1 [2];
  logic        [11:0]      mu_1;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      a3_outer_1[part] <= 17'(signed'(x_2[part])) - 17'(signed'(x_m1[part]));
      a3_inner_1[part] <= 3 * 19'(signed'(x_0[part])) - 3 * 19'(signed'(x_1[part]));
      a2_outer_1[part] <= 3 * 19'(signed'(x_m1[part])) + 3 * 19'(signed'(x_1[part]));
      six_x0_1[part]   <= 6 * 19'(signed'(x_0[part]));
      a1_upper_1[part] <= 6 * 20'(signed'(x_1[part])) - 2 * 20'(signed'(x_m1[part]));
      a1_lower_1[part] <= 3 * 19'(signed'(x_0[part])) + 19'(signed'(x_2[part]));
    end
    mu_1 <= in_mu;
  end

  // STAGE 2 COEFFICIENTS
  logic signed [18:0]      a3_2     [2];
  logic signed [19:0]      a2_2     [2];
  logic signed [19:0]      a1_2     [2];
  logic signed [18:0]      six_x0_2 [2];
  logic        [1:0][5:0]  mu_low_2;
  logic        [1:0][5:0]  mu_high_2;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      a3_2[part]     <= 19'(a3_outer_1[part]) + a3_inner_1[part];
      a2_2[part]     <= 20'(a2_outer_1[part]) - 20'(six_x0_1[part]);
      a1_2[part]     <= a1_upper_1[part] - 20'(a1_lower_1[part]);
      six_x0_2[part] <= six_x0_1[part];
    end
  end

  // The copies of mu are kept in a process of their own, because synthesis merges equal
  // registers unless the process that makes them is kept.
  (* keep *) always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      mu_low_2[part]  <= mu_1[5:0];
      mu_high_2[part] <= mu_1[11:6];
    end
  end

  // MULTIPLY STAGES
  // A product by mu leaves its stage in carry-save form, as a sum vector and a carry vector from
  // a tree of 3:2 compressors, and the next stage adds the two. No stage then holds both a
  // partial-product tree and a carry chain. The stage after that adds the following coefficient
  // to the product's integer part: floor((c * mu + a * 4096) / 4096) = floor(c * mu / 4096) + a.
  // Each multiply stage has its own copy of each half of mu for I and for Q, so that a mu bit
  // drives one partial product.

  // Rows and vectors are kept modulo 2^32, which holds every signed 20-bit by 12-bit product.
  function automatic logic [1:0][31:0] compress(input logic [31:0] first, input logic [31:0] second, input logic [31:0] third);
    logic [1:0][31:0] result;
    result[1] = first ^ second ^ third;
    result[0] = ((first & second) | (first & third) | (second & third)) << 1;
    return result;
  endfunction

  // Index 1 of the result is the sum vector and index 0 the carry vector. The vectors are assigned
  // by concatenation, because Icarus stops on part-selects of a packed array there.
  function automatic logic [1:0][31:0] multiply_mu(input logic signed [19:0] coefficient, input logic [11:0] mu);
    logic [11:0][31:0] rows;
    logic [7:0][31:0]  level_1;
    logic [5:0][31:0]  level_2;
    logic [3:0][31:0]  level_3;
    logic [2:0][31:0]  level_4;
    for (int row = 0; row < 12; row++) begin
      rows[row] = mu[row] ? 32'(coefficient) << row : 32'd0;
    end

    for (int group = 0; group < 4; group++) begin
      {level_1[2*group+1], level_1[2*group]} = compress(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end

    {level_2[1], level_2[0]} = compress(level_1[0], level_1[1], level_1[2]);
    {level_2[3], level_2[2]} = compress(level_1[3], level_1[4], level_1[5]);
    {level_2[5], level_2[4]} = {level_1[7], level_1[6]};

    {level_3[1], level_3[0]} = compress(level_2[0], level_2[1], level_2[2]);
    {level_3[3], level_3[2]} = compress(level_2[3], level_2[4], level_2[5]);

    {level_4[1], level_4[0]} = compress(level_3[0], level_3[1], level_3[2]);
    level_4[2] = level_3[3];

    return compress(level_4[0], level_4[1], level_4[2]);
  endfunction

  // STAGE 3 FIRST PRODUCT
  logic        [1:0][31:0] h3_3      [2];
  logic signed [19:0]      a2_3      [2];
  logic signed [19:0]      a1_3      [2];
  logic signed [18:0]      six_x0_3  [2];
  logic        [11:0]      mu_3;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      h3_3[part]      <= multiply_mu(20'(a3_2[part]), {mu_high_2[part], mu_low_2[part]});
      a2_3[part]      <= a2_2[part];
      a1_3[part]      <= a1_2[part];
      six_x0_3[part]  <= six_x0_2[part];
    end
    mu_3 <= {mu_high_2[0], mu_low_2[0]};
  end

  // STAGE 4 FIRST PRODUCT SUM
  logic signed [30:0]      p3_4     [2];
  logic signed [19:0]      a2_4     [2];
  logic signed [19:0]      a1_4     [2];
  logic signed [18:0]      six_x0_4 [2];
  logic        [11:0]      mu_4;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      p3_4[part]     <= 31'(h3_3[part][1] + h3_3[part][0]);
      a2_4[part]     <= a2_3[part];
      a1_4[part]     <= a1_3[part];
      six_x0_4[part] <= six_x0_3[part];
    end
    mu_4 <= mu_3;
  end

  // STAGE 5 FIRST SUM
  logic signed [19:0]      s2_5     [2];
  logic signed [19:0]      a1_5     [2];
  logic signed [18:0]      six_x0_5 [2];
  logic        [1:0][5:0]  mu_low_5;
  logic        [1:0][5:0]  mu_high_5;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      s2_5[part]     <= 20'(p3_4[part] >>> 12) + a2_4[part];
      a1_5[part]     <= a1_4[part];
      six_x0_5[part] <= six_x0_4[part];
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      mu_low_5[part]  <= mu_4[5:0];
      mu_high_5[part] <= mu_4[11:6];
    end
  end

  // STAGE 6 SECOND PRODUCT
  logic        [1:0][31:0] h2_6      [2];
  logic signed [19:0]      a1_6      [2];
  logic signed [18:0]      six_x0_6  [2];
  logic        [11:0]      mu_6;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      h2_6[part]      <= multiply_mu(s2_5[part], {mu_high_5[part], mu_low_5[part]});
      a1_6[part]      <= a1_5[part];
      six_x0_6[part]  <= six_x0_5[part];
    end
    mu_6 <= {mu_high_5[0], mu_low_5[0]};
  end

  // STAGE 7 SECOND PRODUCT SUM
  logic signed [31:0]      p2_7     [2];
  logic signed [19:0]      a1_7     [2];
  logic signed [18:0]      six_x0_7 [2];
  logic        [11:0]      mu_7;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      p2_7[part]     <= h2_6[part][1] + h2_6[part][0];
      a1_7[part]     <= a1_6[part];
      six_x0_7[part] <= six_x0_6[part];
    end
    mu_7 <= mu_6;
  end

  // STAGE 8 SECOND SUM
  logic signed [19:0]      s1_8     [2];
  logic signed [18:0]      six_x0_8 [2];
  logic        [1:0][5:0]  mu_low_8;
  logic        [1:0][5:0]  mu_high_8;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      s1_8[part]     <= 20'(p2_7[part] >>> 12) + a1_7[part];
      six_x0_8[part] <= six_x0_7[part];
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      mu_low_8[part]  <= mu_7[5:0];
      mu_high_8[part] <= mu_7[11:6];
    end
  end

  // STAGE 9 THIRD PRODUCT
  logic        [1:0][31:0] h1_9      [2];
  logic signed [18:0]      six_x0_9  [2];

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      h1_9[part]      <= multiply_mu(s1_8[part], {mu_high_8[part], mu_low_8[part]});
      six_x0_9[part]  <= six_x0_8[part];
    end
  end

  // STAGE 10 THIRD PRODUCT SUM
  logic signed [31:0]      p1_10     [2];
  logic signed [18:0]      six_x0_10 [2];

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      p1_10[part]     <= h1_9[part][1] + h1_9[part][0];
      six_x0_10[part] <= six_x0_9[part];
    end
  end

  // STAGE 11 THIRD SUM
  logic signed [18:0]      s0_11 [2];

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      s0_11[part] <= 19'(p1_10[part] >>> 12) + six_x0_10[part];
    end
  end

  // STAGE 12 SCALE PRODUCT
  // 10923 / 65536 stands for 1/6, with 32768 added to round. 10923 is split as 42 * 256 + 171.
  logic signed [26:0]      scaled_low_12  [2];
  logic signed [24:0]      scaled_high_12 [2];

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      scaled_low_12[part]  <= 27'(s0_11[part]) * 27'sd171;
      scaled_high_12[part] <= 25'(s0_11[part]) * 25'sd42;
    end
  end

  // STAGE 13 SCALE SUM
  logic signed [16:0]      scaled_13 [2];

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      scaled_13[part] <= 17'((34'(scaled_high_12[part]) * 34'sd256 + 34'(scaled_low_12[part]) + 34'sd32768) >>> 16);
    end
  end

  // SATURATION
  logic [1:0][15:0] saturated;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      if (scaled_13[part][16] != scaled_13[part][15]) begin
        saturated[part] = {scaled_13[part][16], {15{!scaled_13[part][16]}}};
      end else begin
        saturated[part] = scaled_13[part][15:0];
      end
    end
  end

  assign out_valid = valid[STAGES-1];
  assign out_tag   = tag[STAGES-1];
  assign out_i     = saturated[1];
  assign out_q     = saturated[0];

endmodule
