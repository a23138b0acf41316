// Metric pipeline: squares of C and E, M = |C|^2, the threshold difference and the sample index.
module tile_metric (
  input  logic             clk,
  input  logic             clear,
  input  logic [7:0][15:0] threshold,
  input  logic             accumulator_valid,
  input  logic [2:0]       accumulator_context,
  input  logic             accumulator_restart,
  input  logic             accumulator_armed,
  input  logic [2:0]       accumulator_lane,
  input  logic             accumulator_parity,
  input  logic             accumulator_reload,
  input  logic [19:0]      accumulator_real,
  input  logic [19:0]      accumulator_imag,
  input  logic [18:0]      accumulator_energy,
  input  logic [28:0]      reload_value,
  output logic             compare_valid,
  output logic [2:0]       compare_context,
  output logic             compare_restart,
  output logic             compare_armed,
  output logic [31:0]      compare_index,
  output logic [54:0]      compare_sum,
  output logic [54:0]      compare_carry,
  output logic [37:0]      compare_metric,
  output logic [19:0]      compare_real,
  output logic [19:0]      compare_imag,
  output logic [18:0]      compare_energy
);

  // Every product is reduced in carry-save form and resolved in the next
  // stage, because no multiplier with its final add fits one cycle at SS.

  function automatic logic [77:0] compress(
    input logic [38:0] a,
    input logic [38:0] b,
    input logic [38:0] c
  );
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  function automatic logic [109:0] compress_wide(
    input logic [54:0] a,
    input logic [54:0] b,
    input logic [54:0] c
  );
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  // Folded square of a 19-bit magnitude y plus s * (2y + 1), which together
  // give x^2 for x = y or x = ~y. Row i starts at bit 2i and ends at bit 19 + i,
  // so rows i and i + 10 never overlap and share one vector.
  function automatic logic [77:0] square_rows(
    input logic [18:0] y,
    input logic        s
  );
    logic [10:0][38:0] rows;
    logic [38:0] row;
    logic [77:0] level1_a;
    logic [77:0] level1_b;
    logic [77:0] level1_c;
    logic [77:0] level2_a;
    logic [77:0] level2_b;
    logic [77:0] level3_a;
    logic [77:0] level3_b;
    logic [77:0] level4;
    rows = '0;
    for (int i = 0; i < 19; i++) begin
      row = '0;
      if (y[i]) begin
        row[2*i] = 1'b1;
        for (int j = i + 1; j < 19; j++) begin
          row[i + j + 1] = y[j];
        end
      end
      rows[i % 10] = rows[i % 10] | row;
    end
    rows[10] = s ? {19'd0, y, 1'b1} : 39'd0;
    level1_a = compress(rows[0], rows[1], rows[2]);
    level1_b = compress(rows[3], rows[4], rows[5]);
    level1_c = compress(rows[6], rows[7], rows[8]);
    level2_a = compress(level1_a[77:39], level1_a[38:0], level1_b[77:39]);
    level2_b = compress(level1_b[38:0], level1_c[77:39], level1_c[38:0]);
    level3_a = compress(level2_a[77:39], level2_a[38:0], level2_b[77:39]);
    level3_b = compress(level2_b[38:0], rows[9], rows[10]);
    level4   = compress(level3_a[77:39], level3_a[38:0], level3_b[77:39]);
    return compress(level4[77:39], level4[38:0], level3_b[38:0]);
  endfunction

  // STAGE 5: SQUARE TREES
  logic [77:0] real_square;
  logic [77:0] imag_square;
  logic [77:0] energy_square;

  assign real_square   = square_rows(accumulator_real[18:0] ^ {19{accumulator_real[19]}}, accumulator_real[19]);
  assign imag_square   = square_rows(accumulator_imag[18:0] ^ {19{accumulator_imag[19]}}, accumulator_imag[19]);
  assign energy_square = square_rows(accumulator_energy, 1'b0);

  // One level of the M sum is taken here to balance the two stages.
  logic [77:0] metric_partial;

  assign metric_partial = compress(real_square[77:39], {1'b0, real_square[37:0]}, imag_square[77:39]);

  logic        square_valid;
  logic [2:0]  square_context;
  logic        square_restart;
  logic        square_armed;
  logic [2:0]  square_lane;
  logic        square_parity;
  logic        square_reload;
  logic [37:0] square_metric_a;
  logic [37:0] square_metric_b;
  logic [37:0] square_metric_c;
  logic [36:0] square_energy_sum;
  logic [36:0] square_energy_carry;
  logic [19:0] square_real;
  logic [19:0] square_imag;
  logic [18:0] square_energy;

  always_ff @(posedge clk) begin
    if (clear) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= accumulator_valid;
    end
    square_context      <= accumulator_context;
    square_restart      <= accumulator_restart;
    square_armed        <= accumulator_armed;
    square_lane         <= accumulator_lane;
    square_parity       <= accumulator_parity;
    square_reload       <= accumulator_reload;
    square_metric_a     <= metric_partial[76:39];
    square_metric_b     <= metric_partial[37:0];
    square_metric_c     <= imag_square[37:0];
    square_energy_sum   <= energy_square[75:39];
    square_energy_carry <= energy_square[36:0];
    square_real         <= accumulator_real;
    square_imag         <= accumulator_imag;
    square_energy       <= accumulator_energy;
  end

  // STAGE 6: M AND E^2
  logic [15:0] threshold_read;

  always_comb begin
    threshold_read = '0;
    for (int h = 0; h < 8; h++) begin
      threshold_read = threshold_read | (threshold[h] & {16{square_context == 3'(h)}});
    end
  end

  logic [37:0] metric_value;
  logic [36:0] energy_squared;

  logic [77:0] metric_terms;

  assign metric_terms   = compress({1'b0, square_metric_a}, {1'b0, square_metric_b}, {1'b0, square_metric_c});
  assign metric_value   = metric_terms[76:39] + metric_terms[37:0];
  assign energy_squared = square_energy_sum + square_energy_carry;

  logic        product_valid;
  logic [2:0]  product_context;
  logic        product_restart;
  logic        product_armed;
  logic [2:0]  product_lane;
  logic        product_parity;
  logic        product_reload;
  logic [37:0] product_metric;
  logic [36:0] product_energy_squared;
  logic [15:0] product_threshold;
  logic [19:0] product_real;
  logic [19:0] product_imag;
  logic [18:0] product_energy;

  always_ff @(posedge clk) begin
    if (clear) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= square_valid;
    end
    product_context        <= square_context;
    product_restart        <= square_restart;
    product_armed          <= square_armed;
    product_lane           <= square_lane;
    product_parity         <= square_parity;
    product_reload         <= square_reload;
    product_metric         <= metric_value;
    product_energy_squared <= energy_squared;
    product_threshold      <= threshold_read;
    product_real           <= square_real;
    product_imag           <= square_imag;
    product_energy         <= square_energy;
  end

  // STAGE 7: T * E^2 - M * 16384 IN CARRY-SAVE FORM
  // Radix-4 Booth digits of the unsigned T. A negative digit adds the one's
  // complement of its row and a one at the row's first bit. Each row's sign
  // is carried as an inverted top bit, and the bias that this leaves is
  // folded into one constant row.
  logic [8:0][54:0] booth_rows;
  logic [54:0]      negative_ones;
  logic [54:0]      metric_row;
  logic [54:0]      constant_row;

  always_comb begin
    logic [18:0] digits;
    logic [37:0] magnitude;
    logic        negative;
    logic [38:0] row;
    digits        = {2'b00, product_threshold, 1'b0};
    negative_ones = '0;
    for (int j = 0; j < 9; j++) begin
      negative  = digits[2*j + 2];
      magnitude = '0;
      case (digits[2*j +: 3])
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {1'b0, product_energy_squared};
        3'b011, 3'b100:                 magnitude = {product_energy_squared, 1'b0};
        default:                        magnitude = '0;
      endcase
      row = {!negative, negative ? ~magnitude : magnitude};
      booth_rows[j] = 55'(row) << (2 * j);
      negative_ones[2 * j] = negative;
    end
  end

  // -M * 16384 = {~M, 14 zeros} + 16384 over 55 bits. The constant also
  // removes the Booth sign bias of 2^(38 + 2j) for every row j.
  assign metric_row   = {~{3'b000, product_metric}, 14'd0};
  assign constant_row = 55'h2AAAC000004000;

  logic [109:0] tree_a1;
  logic [109:0] tree_a2;
  logic [109:0] tree_a3;
  logic [109:0] tree_a4;
  logic [109:0] tree_b1;
  logic [109:0] tree_b2;
  logic [109:0] tree_c1;
  logic [109:0] tree_c2;
  logic [109:0] tree_d1;
  logic [109:0] tree_e1;

  assign tree_a1 = compress_wide(booth_rows[0], booth_rows[1], booth_rows[2]);
  assign tree_a2 = compress_wide(booth_rows[3], booth_rows[4], booth_rows[5]);
  assign tree_a3 = compress_wide(booth_rows[6], booth_rows[7], booth_rows[8]);
  assign tree_a4 = compress_wide(metric_row, negative_ones, constant_row);
  assign tree_b1 = compress_wide(tree_a1[109:55], tree_a1[54:0], tree_a2[109:55]);
  assign tree_b2 = compress_wide(tree_a2[54:0], tree_a3[109:55], tree_a3[54:0]);
  assign tree_c1 = compress_wide(tree_b1[109:55], tree_b1[54:0], tree_b2[109:55]);
  assign tree_c2 = compress_wide(tree_b2[54:0], tree_a4[109:55], tree_a4[54:0]);
  assign tree_d1 = compress_wide(tree_c1[109:55], tree_c1[54:0], tree_c2[109:55]);
  assign tree_e1 = compress_wide(tree_d1[109:55], tree_d1[54:0], tree_c2[54:0]);

  // SAMPLE INDEX
  // Only the lane and a batch parity travel with an update. The batch index
  // follows them here and is reloaded after a queue flush or a gap.
  logic [28:0] batch_index;
  logic [28:0] batch_index_next;

  assign batch_index_next = product_reload ? reload_value
                          : product_parity != batch_index[0] ? batch_index + 29'd1
                          : batch_index;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      batch_index <= batch_index_next;
    end
  end

  // COMPARE REGISTER
  always_ff @(posedge clk) begin
    if (clear) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= product_valid;
    end
    compare_context <= product_context;
    compare_restart <= product_restart;
    compare_armed   <= product_armed;
    compare_index   <= {batch_index_next, product_lane};
    compare_sum     <= tree_e1[109:55];
    compare_carry   <= tree_e1[54:0];
    compare_metric  <= product_metric;
    compare_real    <= product_real;
    compare_imag    <= product_imag;
    compare_energy  <= product_energy;
  end

endmodule
