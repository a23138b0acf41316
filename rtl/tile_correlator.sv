// Fill counts, correlation products and the C and E accumulators of eight contexts.
module tile_correlator (
  input  logic             clk,
  input  logic             clear,
  input  logic             scan_enable,
  input  logic             operand_valid,
  input  logic             operand_speculative,
  input  logic [7:0]       operand_sample,
  input  logic [23:0]      operand_delayed,
  input  logic [2:0]       operand_context,
  input  logic [2:0]       operand_lane,
  input  logic             operand_parity,
  input  logic             operand_reload,
  input  logic [7:0]       input_sample,
  input  logic [7:0]       context_restart,
  input  logic             flush,
  input  logic [7:0][9:0]  lag,
  input  logic [7:0][8:0]  window,
  input  logic [7:0][10:0] span,
  output logic [7:0]       warm,
  output logic [7:0]       raise_low,
  output logic [7:0]       raise_high,
  output logic             update_issued,
  output logic             accumulator_valid,
  output logic [2:0]       accumulator_context,
  output logic             accumulator_restart,
  output logic             accumulator_armed,
  output logic [2:0]       accumulator_lane,
  output logic             accumulator_parity,
  output logic             accumulator_reload,
  output logic [19:0]      accumulator_real,
  output logic [19:0]      accumulator_imag,
  output logic [18:0]      accumulator_energy
);

  // FILL STATE
  // A restart is held pending until the context's next update, which then
  // starts from empty sums. Each context keeps its fill count plus one, so
  // the flags for the next update need only a compare against the settings.
  // The count stops once L + W is reached.
  logic [7:0]       restart_pending;
  logic [7:0][12:0] fill_ahead;
  logic [7:0]       reached_lag;
  logic [7:0]       reached_window;
  logic [7:0]       reached_both;

  logic [2:0]  update_context;
  logic [7:0]  update_select;    // one-hot
  logic        restart;
  logic [12:0] ahead_read;
  logic [9:0]  lag_read;
  logic [8:0]  window_read;
  logic [10:0] span_read;
  logic [12:0] ahead_used;
  logic        use_lag;
  logic        use_window;
  logic        use_both;

  assign update_context = operand_context;
  assign update_select  = 8'd1 << update_context;

  always_comb begin
    ahead_read  = '0;
    lag_read    = '0;
    window_read = '0;
    span_read   = '0;
    for (int h = 0; h < 8; h++) begin
      ahead_read  = ahead_read | (fill_ahead[h] & {13{update_select[h]}});
      lag_read    = lag_read | (lag[h] & {10{update_select[h]}});
      window_read = window_read | (window[h] & {9{update_select[h]}});
      span_read   = span_read | (span[h] & {11{update_select[h]}});
    end
  end

  assign restart    = |(restart_pending & update_select);
  assign ahead_used = restart ? 13'd1 : ahead_read;
  assign use_lag    = !restart && |(reached_lag & update_select);
  assign use_window = !restart && |(reached_window & update_select);
  assign use_both   = !restart && |(reached_both & update_select);

  assign update_issued = operand_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      restart_pending <= 8'hFF;
    end else begin
      for (int h = 0; h < 8; h++) begin
        if (context_restart[h] || flush) begin
          restart_pending[h] <= 1'b1;
        end else if (operand_valid && update_select[h]) begin
          restart_pending[h] <= 1'b0;
        end
      end
    end
  end

  for (genvar h = 0; h < 8; h++) begin : fill_counts
    logic        fill_clock;
    logic [12:0] count;
    logic        lag_flag;
    logic        window_flag;
    logic        both_flag;

    clock_gate fill_gate (
      .clk         (clk),
      .enable      (clear || (operand_valid && update_select[h])),
      .test_enable (scan_enable),
      .gated_clk   (fill_clock)
    );

    always_ff @(posedge fill_clock) begin
      if (clear) begin
        count       <= 13'd1;
        lag_flag    <= 1'b0;
        window_flag <= 1'b0;
        both_flag   <= 1'b0;
      end else begin
        count       <= use_both ? ahead_used : ahead_used + 13'd1;
        lag_flag    <= use_lag || ahead_used == {lag_read, 3'b000};
        window_flag <= use_window || ahead_used == {1'b0, window_read, 3'b000};
        both_flag   <= use_both || ahead_used[12:3] == span_read[9:0] && !span_read[10] && ahead_used[2:0] == 3'd0;
      end
    end

    assign fill_ahead[h]     = count;
    assign reached_lag[h]    = lag_flag;
    assign reached_window[h] = window_flag;
    assign reached_both[h]   = both_flag;
    assign warm[h]           = count[12:3] != 10'd0;
    assign raise_low[h]      = operand_valid && update_select[h] && operand_lane == 3'd3;
    assign raise_high[h]     = operand_valid && update_select[h] && operand_lane == 3'd7;
  end

  // PRODUCTS
  // Products are formed from the raw bytes and the terms that reach back
  // before the restart are zeroed afterwards, which keeps the fill count
  // lookup in parallel with the multipliers.
  logic [7:0] current;

  assign current = operand_speculative ? input_sample : operand_sample;

  logic signed [3:0] current_i;
  logic signed [3:0] current_q;
  logic signed [3:0] lagged_i;
  logic signed [3:0] lagged_q;
  logic signed [3:0] expiring_i;
  logic signed [3:0] expiring_q;
  logic signed [3:0] expiring_lagged_i;
  logic signed [3:0] expiring_lagged_q;

  assign current_i         = current[7:4];
  assign current_q         = current[3:0];
  assign lagged_i          = operand_delayed[7:4];
  assign lagged_q          = operand_delayed[3:0];
  assign expiring_i        = operand_delayed[15:12];
  assign expiring_q        = operand_delayed[11:8];
  assign expiring_lagged_i = operand_delayed[23:20];
  assign expiring_lagged_q = operand_delayed[19:16];

  logic signed [7:0] real_new_a;
  logic signed [7:0] real_new_b;
  logic signed [7:0] real_old_a;
  logic signed [7:0] real_old_b;
  logic signed [7:0] imag_new_a;
  logic signed [7:0] imag_new_b;
  logic signed [7:0] imag_old_a;
  logic signed [7:0] imag_old_b;
  logic        [6:0] energy_new_a;
  logic        [6:0] energy_new_b;
  logic        [6:0] energy_old_a;
  logic        [6:0] energy_old_b;

  logic signed [7:0] real_lag_a;
  logic signed [7:0] real_lag_b;
  logic signed [7:0] real_both_a;
  logic signed [7:0] real_both_b;
  logic signed [7:0] imag_lag_a;
  logic signed [7:0] imag_lag_b;
  logic signed [7:0] imag_both_a;
  logic signed [7:0] imag_both_b;
  logic        [6:0] energy_window_a;
  logic        [6:0] energy_window_b;

  assign real_lag_a      = current_i * lagged_i;
  assign real_lag_b      = current_q * lagged_q;
  assign real_both_a     = expiring_i * expiring_lagged_i;
  assign real_both_b     = expiring_q * expiring_lagged_q;
  assign imag_lag_a      = current_q * lagged_i;
  assign imag_lag_b      = -(current_i * lagged_q);
  assign imag_both_a     = expiring_q * expiring_lagged_i;
  assign imag_both_b     = -(expiring_i * expiring_lagged_q);
  assign energy_new_a    = 7'(current_i * current_i);
  assign energy_new_b    = 7'(current_q * current_q);
  assign energy_window_a = 7'(expiring_i * expiring_i);
  assign energy_window_b = 7'(expiring_q * expiring_q);

  assign real_new_a   = use_lag ? real_lag_a : 8'sd0;
  assign real_new_b   = use_lag ? real_lag_b : 8'sd0;
  assign imag_new_a   = use_lag ? imag_lag_a : 8'sd0;
  assign imag_new_b   = use_lag ? imag_lag_b : 8'sd0;
  assign real_old_a   = use_both ? real_both_a : 8'sd0;
  assign real_old_b   = use_both ? real_both_b : 8'sd0;
  assign imag_old_a   = use_both ? imag_both_a : 8'sd0;
  assign imag_old_b   = use_both ? imag_both_b : 8'sd0;
  assign energy_old_a = use_window ? energy_window_a : 7'd0;
  assign energy_old_b = use_window ? energy_window_b : 7'd0;

  // a + b - c - d = a + b + ~c + ~d + 2, with one of the two carries in each
  // carry vector's free bit 0.
  function automatic logic [39:0] carry_save4(
    input logic [19:0] a,
    input logic [19:0] b,
    input logic [19:0] c,
    input logic [19:0] d
  );
    logic [19:0] sum_first;
    logic [19:0] carry_first;
    logic [19:0] sum_second;
    logic [19:0] carry_second;
    sum_first    = a ^ b ^ ~c;
    carry_first  = {(a[18:0] & b[18:0]) | (a[18:0] & ~c[18:0]) | (b[18:0] & ~c[18:0]), 1'b1};
    sum_second   = sum_first ^ carry_first ^ ~d;
    carry_second = {(sum_first[18:0] & carry_first[18:0]) | (sum_first[18:0] & ~d[18:0])
                 | (carry_first[18:0] & ~d[18:0]), 1'b1};
    return {sum_second, carry_second};
  endfunction

  logic [39:0] real_delta;
  logic [39:0] imag_delta;
  logic [39:0] energy_delta;

  assign real_delta   = carry_save4(20'(real_new_a), 20'(real_new_b), 20'(real_old_a), 20'(real_old_b));
  assign imag_delta   = carry_save4(20'(imag_new_a), 20'(imag_new_b), 20'(imag_old_a), 20'(imag_old_b));
  assign energy_delta = carry_save4(20'(energy_new_a), 20'(energy_new_b), 20'(energy_old_a), 20'(energy_old_b));

  // ISSUE REGISTER
  // The previous sums of the context are read here. A context's sums reach
  // its registers one cycle after the add, so the result of this cycle's add
  // and the one held in the accumulator register are bypassed. One context
  // can then be updated on consecutive cycles while the adder drives only
  // two loads.
  logic        issue_valid;
  logic [2:0]  issue_context;
  logic        issue_armed;
  logic [2:0]  issue_lane;
  logic        issue_parity;
  logic        issue_reload;
  logic        issue_restart;
  logic [39:0] issue_real;
  logic [39:0] issue_imag;
  logic [37:0] issue_energy;
  logic [19:0] issue_previous_real;
  logic [19:0] issue_previous_imag;
  logic [18:0] issue_previous_energy;

  logic [7:0][19:0] sum_real;
  logic [7:0][19:0] sum_imag;
  logic [7:0][18:0] sum_energy;
  logic [19:0]      next_real;
  logic [19:0]      next_imag;
  logic [18:0]      next_energy;
  logic             bypass;
  logic             bypass_held;

  logic [19:0]      stored_real;
  logic [19:0]      stored_imag;
  logic [18:0]      stored_energy;

  assign bypass      = issue_valid && issue_context == update_context;
  assign bypass_held = accumulator_valid && accumulator_context == update_context;

  always_comb begin
    stored_real   = '0;
    stored_imag   = '0;
    stored_energy = '0;
    for (int h = 0; h < 8; h++) begin
      stored_real   = stored_real | (sum_real[h] & {20{update_select[h]}});
      stored_imag   = stored_imag | (sum_imag[h] & {20{update_select[h]}});
      stored_energy = stored_energy | (sum_energy[h] & {19{update_select[h]}});
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= operand_valid;
    end
    issue_context <= update_context;
    issue_restart <= restart;
    issue_armed   <= use_both;
    issue_lane    <= operand_lane;
    issue_parity  <= operand_parity;
    issue_reload  <= operand_reload;
    issue_real    <= real_delta;
    issue_imag    <= imag_delta;
    issue_energy  <= {energy_delta[38:20], energy_delta[18:0]};
    if (restart) begin
      issue_previous_real   <= 20'd0;
      issue_previous_imag   <= 20'd0;
      issue_previous_energy <= 19'd0;
    end else if (bypass) begin
      issue_previous_real   <= next_real;
      issue_previous_imag   <= next_imag;
      issue_previous_energy <= next_energy;
    end else if (bypass_held) begin
      issue_previous_real   <= accumulator_real;
      issue_previous_imag   <= accumulator_imag;
      issue_previous_energy <= accumulator_energy;
    end else begin
      issue_previous_real   <= stored_real;
      issue_previous_imag   <= stored_imag;
      issue_previous_energy <= stored_energy;
    end
  end

  // ACCUMULATORS
  // Three-operand sums are compressed by hand so that each ends in a plain
  // two-operand add, which synthesis maps to a parallel-prefix adder.
  function automatic logic [39:0] compress(
    input logic [19:0] a,
    input logic [19:0] b,
    input logic [19:0] c
  );
    return {a ^ b ^ c, ((a[18:0] & b[18:0]) | (a[18:0] & c[18:0]) | (b[18:0] & c[18:0])), 1'b0};
  endfunction

  logic [39:0] real_terms;
  logic [39:0] imag_terms;
  logic [39:0] energy_terms;

  assign real_terms   = compress(issue_previous_real, issue_real[39:20], issue_real[19:0]);
  assign imag_terms   = compress(issue_previous_imag, issue_imag[39:20], issue_imag[19:0]);
  assign energy_terms = compress(20'(issue_previous_energy), 20'(issue_energy[37:19]), 20'(issue_energy[18:0]));
  assign next_real    = real_terms[39:20] + real_terms[19:0];
  assign next_imag    = imag_terms[39:20] + imag_terms[19:0];
  assign next_energy  = energy_terms[38:20] + energy_terms[18:0];

  for (genvar h = 0; h < 8; h++) begin : accumulators
    logic        sum_clock;
    logic [19:0] real_part;
    logic [19:0] imag_part;
    logic [18:0] energy;

    clock_gate sum_gate (
      .clk         (clk),
      .enable      (accumulator_valid && accumulator_context == 3'(h)),
      .test_enable (scan_enable),
      .gated_clk   (sum_clock)
    );

    always_ff @(posedge sum_clock) begin
      real_part <= accumulator_real;
      imag_part <= accumulator_imag;
      energy    <= accumulator_energy;
    end

    assign sum_real[h]   = real_part;
    assign sum_imag[h]   = imag_part;
    assign sum_energy[h] = energy;
  end

  // ACCUMULATOR REGISTER
  always_ff @(posedge clk) begin
    if (clear) begin
      accumulator_valid <= 1'b0;
    end else begin
      accumulator_valid <= issue_valid;
    end
    accumulator_context <= issue_context;
    accumulator_restart <= issue_restart;
    accumulator_armed   <= issue_armed;
    accumulator_lane    <= issue_lane;
    accumulator_parity  <= issue_parity;
    accumulator_reload  <= issue_reload;
    accumulator_real    <= next_real;
    accumulator_imag    <= next_imag;
    accumulator_energy  <= next_energy;
  end

endmodule
