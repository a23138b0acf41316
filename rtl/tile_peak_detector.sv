// Threshold decision and per-context excursion tracking.
module tile_peak_detector (
  input  logic             clk,
  input  logic             clear,
  input  logic             scan_enable,
  input  logic             compare_valid,
  input  logic [2:0]       compare_context,
  input  logic             compare_restart,
  input  logic             compare_armed,
  input  logic [31:0]      compare_index,
  input  logic [54:0]      compare_sum,
  input  logic [54:0]      compare_carry,
  input  logic [37:0]      compare_metric,
  input  logic [19:0]      compare_real,
  input  logic [19:0]      compare_imag,
  input  logic [18:0]      compare_energy,
  output logic [7:0]       finish,
  output logic [7:0][31:0] first_index,
  output logic [7:0][31:0] peak_index,
  output logic [7:0][37:0] peak_metric,
  output logic [7:0][19:0] peak_real,
  output logic [7:0][19:0] peak_imag,
  output logic [7:0][18:0] peak_energy
);

  // THRESHOLD
  logic [54:0] difference;
  logic        crossing;

  assign difference = compare_sum + compare_carry;
  assign crossing   = compare_armed && difference[54];

  // EXCURSIONS
  logic [7:0] active;
  logic       in_excursion;
  logic       larger;
  logic       start;
  logic       new_peak;
  logic       ending;

  logic [7:0]  compare_select;   // one-hot
  logic [37:0] peak_read;

  assign compare_select = 8'd1 << compare_context;

  always_comb begin
    peak_read = '0;
    for (int h = 0; h < 8; h++) begin
      peak_read = peak_read | (peak_metric[h] & {38{compare_select[h]}});
    end
  end

  assign in_excursion = |(active & compare_select) && !compare_restart;
  assign larger       = compare_metric > peak_read;
  assign start        = compare_valid && crossing && !in_excursion;
  assign new_peak     = compare_valid && crossing && in_excursion && larger;
  assign ending       = compare_valid && !crossing && in_excursion;

  always_ff @(posedge clk) begin
    if (clear) begin
      active <= 8'd0;
    end else if (compare_valid) begin
      active[compare_context] <= crossing;
    end
  end

  for (genvar h = 0; h < 8; h++) begin : excursions
    logic        selected;
    logic        first_clock;
    logic        peak_clock;
    logic [31:0] first_value;
    logic [31:0] index_value;
    logic [37:0] metric_value;
    logic [19:0] real_value;
    logic [19:0] imag_value;
    logic [18:0] energy_value;

    assign selected = compare_select[h];

    clock_gate first_gate (
      .clk         (clk),
      .enable      (start && selected),
      .test_enable (scan_enable),
      .gated_clk   (first_clock)
    );

    clock_gate peak_gate (
      .clk         (clk),
      .enable      ((start || new_peak) && selected),
      .test_enable (scan_enable),
      .gated_clk   (peak_clock)
    );

    always_ff @(posedge first_clock) begin
      first_value <= compare_index;
    end

    always_ff @(posedge peak_clock) begin
      index_value  <= compare_index;
      metric_value <= compare_metric;
      real_value   <= compare_real;
      imag_value   <= compare_imag;
      energy_value <= compare_energy;
    end

    assign finish[h]      = ending && selected;
    assign first_index[h] = first_value;
    assign peak_index[h]  = index_value;
    assign peak_metric[h] = metric_value;
    assign peak_real[h]   = real_value;
    assign peak_imag[h]   = imag_value;
    assign peak_energy[h] = energy_value;
  end

endmodule
