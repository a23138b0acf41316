// Pending report slot per context and the round-robin report offer.
module tile_report_slots (
  input  logic             clk,
  input  logic             clear,
  input  logic             scan_enable,
  input  logic [7:0]       finish,
  input  logic [7:0][31:0] first_index,
  input  logic [7:0][31:0] peak_index,
  input  logic [7:0][37:0] peak_metric,
  input  logic [7:0][19:0] peak_real,
  input  logic [7:0][19:0] peak_imag,
  input  logic [7:0][18:0] peak_energy,
  input  logic [7:0]       capture,
  output logic             report_valid,
  output logic [164:0]     report_data,
  input  logic             report_ready,
  output logic             report_lost
);

  logic [7:0]        slot_valid;
  logic [7:0][160:0] slot_report;

  // OFFER
  // The offered slot is held as a registered one-hot select, so report_data
  // is a short mux from registers. An offer not yet taken stays until it is.
  // Otherwise the select moves to the next full slot above the last one
  // taken, wrapping round, so no context waits behind the others. A report
  // written in this cycle is a candidate at once and is offered in the next.
  // The next select is worked out both for a take and for none, and
  // report_ready only chooses between them, because it arrives late.
  logic [7:0] offer_select;     // one-hot
  logic [7:0] last_taken;       // one-hot
  logic [7:0] taken;
  logic [7:0] written_kept;
  logic [7:0] written_taken;
  logic [7:0] candidates_kept;
  logic [7:0] candidates_taken;
  logic [7:0] upper_kept;
  logic [7:0] upper_taken;
  logic [7:0] pick_kept;
  logic [7:0] pick_taken;
  logic [2:0] offered_context;
  logic       take;

  assign take  = report_valid && report_ready;
  assign taken = offer_select & {8{take}};

  assign written_kept     = finish & ~slot_valid;
  assign written_taken    = finish & (~slot_valid | offer_select);
  assign candidates_kept  = slot_valid | written_kept;
  assign candidates_taken = (slot_valid & ~offer_select) | written_taken;
  assign upper_kept       = candidates_kept & ~((last_taken << 1) - 8'd1);
  assign upper_taken      = candidates_taken & ~((offer_select << 1) - 8'd1);
  assign pick_kept        = (upper_kept != 8'd0) ? (upper_kept & (~upper_kept + 8'd1))
                                                 : (candidates_kept & (~candidates_kept + 8'd1));
  assign pick_taken       = (upper_taken != 8'd0) ? (upper_taken & (~upper_taken + 8'd1))
                                                  : (candidates_taken & (~candidates_taken + 8'd1));

  always_ff @(posedge clk) begin
    if (clear) begin
      offer_select <= 8'd0;
    end else if (!report_valid) begin
      offer_select <= pick_kept;
    end else if (report_ready) begin
      offer_select <= pick_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      last_taken <= 8'd0;
    end else if (take) begin
      last_taken <= offer_select;
    end
  end

  always_comb begin
    offered_context = 3'd0;
    report_data     = '0;
    for (int h = 0; h < 8; h++) begin
      if (offer_select[h]) begin
        offered_context = offered_context | 3'(h);
      end
      report_data[161:0] = report_data[161:0] | ({capture[h], slot_report[h]} & {162{offer_select[h]}});
    end
    report_data[164:162] = offered_context;
  end

  assign report_valid = |slot_valid;

  // SLOTS
  logic [7:0] lost;

  for (genvar h = 0; h < 8; h++) begin : slots
    logic free;
    logic full;
    logic write;
    logic slot_clock;
    logic [160:0] contents;

    assign free       = !full || taken[h];
    assign write      = finish[h] && free;
    assign lost[h]    = finish[h] && !free;

    always_ff @(posedge clk) begin
      if (clear) begin
        full <= 1'b0;
      end else if (write) begin
        full <= 1'b1;
      end else if (taken[h]) begin
        full <= 1'b0;
      end
    end

    clock_gate slot_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_enable),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      contents <= {first_index[h], peak_index[h], peak_metric[h], peak_real[h], peak_imag[h], peak_energy[h]};
    end

    assign slot_valid[h]  = full;
    assign slot_report[h] = contents;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      report_lost <= 1'b0;
    end else begin
      report_lost <= |lost;
    end
  end

endmodule
