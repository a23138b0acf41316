// Delayed-sample word buffer with half-word refill requests and operand select.
module tile_word_buffer (
  input  logic             clk,
  input  logic             clear,
  input  logic             scan_enable,
  input  logic [2:0]       select_context,
  input  logic [2:0]       select_lane,
  output logic [23:0]      select_delayed,
  output logic             select_ready,
  input  logic [7:0]       warm,
  input  logic [7:0]       raise_low,
  input  logic [7:0]       raise_high,
  input  logic             round_active,
  input  logic [2:0]       plan_context,
  input  logic [2:0]       plan_lane,
  input  logic [2:0]       round_first,
  input  logic [2:0]       round_last,
  input  logic [9:0]       batch,
  input  logic             batch_step_pending,
  input  logic [7:0][9:0]  lag,
  input  logic [7:0][8:0]  window,
  input  logic [7:0][10:0] span,
  output logic             request_valid,
  output logic [9:0]       request_word,
  output logic [7:0]       request_tag,
  input  logic             read_grant,
  input  logic             read_return_valid,
  input  logic [63:0]      read_return_data,
  input  logic [7:0]       read_return_tag
);

  // Terms: 0 is q(n-L), 1 is q(n-W), 2 is q(n-W-L). A half-word is ready when
  // no request for it is wanted or outstanding. A need raised while a read is
  // outstanding keeps the half not ready, so stale data is never used.

  // RETURN REGISTER
  logic        return_valid;
  logic [63:0] return_data;
  logic [2:0]  return_context;
  logic [1:0]  return_term;
  logic [1:0]  return_halves;

  always_ff @(posedge clk) begin
    if (clear) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= read_return_valid;
    end
    return_data    <= read_return_data;
    return_context <= read_return_tag[2:0];
    return_term    <= read_return_tag[4:3];
    return_halves  <= read_return_tag[6:5];
  end

  // PICK STAGE SIGNALS
  logic       pick_valid;
  logic [2:0] pick_context;
  logic [1:0] pick_term;
  logic [1:0] pick_halves;
  logic       pick_take;
  logic [2:0] pick_next_context;
  logic [1:0] pick_next_term;
  logic [1:0] pick_next_halves;
  logic       pick_found;

  // HALF-WORD STATE AND STORAGE
  logic [7:0][2:0] chosen_low;    // picked in this cycle
  logic [7:0][2:0] chosen_high;
  logic [7:0][2:0] need_low;
  logic [7:0][2:0] need_high;
  logic [7:0][2:0] pending_low;
  logic [7:0][2:0] pending_high;
  logic [1535:0] words;          // word of context h and term t at 192h + 64t

  for (genvar h = 0; h < 8; h++) begin : contexts
    for (genvar t = 0; t < 3; t++) begin : terms
      logic returned;
      logic picked_low;
      logic picked_high;
      logic write_low;
      logic write_high;
      logic low_clock;
      logic high_clock;
      logic [31:0] low_lanes;
      logic [31:0] high_lanes;
      logic want_low;
      logic want_high;
      logic wait_low;
      logic wait_high;

      assign returned   = return_valid && return_context == 3'(h) && return_term == 2'(t);
      assign picked_low  = pick_take && chosen_low[h][t];
      assign picked_high = pick_take && chosen_high[h][t];
      assign write_low  = returned && return_halves[0];
      assign write_high = returned && return_halves[1];

      always_ff @(posedge clk) begin
        if (clear) begin
          want_low  <= 1'b0;
          want_high <= 1'b0;
          wait_low  <= 1'b0;
          wait_high <= 1'b0;
        end else begin
          if (raise_low[h]) begin
            want_low <= 1'b1;
          end else if (picked_low) begin
            want_low <= 1'b0;
          end

          if (raise_high[h]) begin
            want_high <= 1'b1;
          end else if (picked_high) begin
            want_high <= 1'b0;
          end

          if (picked_low) begin
            wait_low <= 1'b1;
          end else if (write_low) begin
            wait_low <= 1'b0;
          end

          if (picked_high) begin
            wait_high <= 1'b1;
          end else if (write_high) begin
            wait_high <= 1'b0;
          end
        end
      end

      clock_gate low_gate (
        .clk         (clk),
        .enable      (write_low),
        .test_enable (scan_enable),
        .gated_clk   (low_clock)
      );

      clock_gate high_gate (
        .clk         (clk),
        .enable      (write_high),
        .test_enable (scan_enable),
        .gated_clk   (high_clock)
      );

      always_ff @(posedge low_clock) begin
        low_lanes <= return_data[31:0];
      end

      always_ff @(posedge high_clock) begin
        high_lanes <= return_data[63:32];
      end

      assign words[192*h + 64*t +: 64] = {high_lanes, low_lanes};
      assign need_low[h][t]     = want_low;
      assign need_high[h][t]    = want_high;
      assign pending_low[h][t]  = wait_low;
      assign pending_high[h][t] = wait_high;
    end
  end

  // OPERAND SELECT
  logic [63:0] select_one_hot;
  logic [2:0]  half_ready;

  for (genvar h = 0; h < 8; h++) begin : select_decode
    for (genvar l = 0; l < 8; l++) begin : lanes
      assign select_one_hot[8*h + l] = select_context == 3'(h) && select_lane == 3'(l);
    end
  end

  logic [2:0] selected_need_low;
  logic [2:0] selected_need_high;
  logic [2:0] selected_pending_low;
  logic [2:0] selected_pending_high;

  assign selected_need_low     = need_low[select_context];
  assign selected_need_high    = need_high[select_context];
  assign selected_pending_low  = pending_low[select_context];
  assign selected_pending_high = pending_high[select_context];

  for (genvar t = 0; t < 3; t++) begin : select_terms
    always_comb begin
      select_delayed[8*t +: 8] = 8'd0;
      for (int h = 0; h < 8; h++) begin
        for (int l = 0; l < 8; l++) begin
          select_delayed[8*t +: 8] = select_delayed[8*t +: 8] | (words[192*h + 64*t + 8*l +: 8] & {8{select_one_hot[8*h + l]}});
        end
      end
    end

    assign half_ready[t] = select_lane[2]
                         ? !selected_need_high[t] && !selected_pending_high[t]
                         : !selected_need_low[t] && !selected_pending_low[t];
  end

  assign select_ready = !warm[select_context] || &half_ready;

  // CONTEXT POSITION
  // Lane of the next update of each context within the plan batch, 8 meaning
  // the start of the next batch. Contexts earlier in the round have finished it.
  logic [7:0][3:0] next_lane;
  logic [7:0]      finished_round;

  assign finished_round = ~(8'hFF << plan_context);

  for (genvar h = 0; h < 8; h++) begin : positions
    assign next_lane[h] = batch_step_pending       ? 4'd8
                        : !round_active            ? 4'(round_first)
                        : finished_round[h]        ? 4'(round_last) + 4'd1
                        : 3'(h) == plan_context    ? 4'(plan_lane)
                        : 4'(round_first);
  end

  // PICK
  // Lowest context and term first. Both halves go in one read when they
  // target the same batch, otherwise the high half goes first. The choice is
  // one-hot, so each half-word state updates from its own bits.
  logic            stage_target_free;
  logic [7:0][2:0] low_wanted;
  logic [7:0][2:0] high_wanted;
  logic [7:0][2:0] candidate;
  logic [7:0][2:0] chosen;        // one-hot over all 24
  logic [7:0]      context_wants;
  logic [7:0]      context_first; // one-hot
  logic [7:0]      halves_split;

  assign low_wanted  = need_low & ~pending_low;
  assign high_wanted = need_high & ~pending_high;
  assign candidate   = low_wanted | high_wanted;

  always_comb begin
    for (int h = 0; h < 8; h++) begin
      context_wants[h] = |candidate[h];
    end
    context_first = context_wants & ~(context_wants << 1) & ~(context_wants << 2) & ~(context_wants << 3)
                  & ~(context_wants << 4) & ~(context_wants << 5) & ~(context_wants << 6) & ~(context_wants << 7);
  end

  for (genvar h = 0; h < 8; h++) begin : choice
    logic [3:0] lane;
    logic [2:0] first_term;

    assign lane            = next_lane[h];
    assign halves_split[h] = lane[3:2] == 2'b01;
    assign first_term      = candidate[h] & ~(candidate[h] << 1) & ~(candidate[h] << 2);
    assign chosen[h]       = first_term & {3{context_first[h]}};
    assign chosen_high[h]  = chosen[h] & high_wanted[h];
    assign chosen_low[h]   = chosen[h] & low_wanted[h] & ~(high_wanted[h] & {3{halves_split[h]}});
  end

  assign pick_found = |context_wants;
  assign pick_take  = pick_found && (!pick_valid || stage_target_free);

  always_comb begin
    logic [2:0] row;
    pick_next_context = 3'd0;
    pick_next_term    = 2'd0;
    pick_next_halves  = 2'd0;
    for (int h = 0; h < 8; h++) begin
      row = chosen[h];
      if (|row) begin
        pick_next_context = pick_next_context | 3'(h);
      end
      pick_next_term   = pick_next_term | {row[2], row[1]};
      pick_next_halves = pick_next_halves | {|chosen_high[h], |chosen_low[h]};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      pick_valid <= 1'b0;
    end else if (pick_take) begin
      pick_valid <= 1'b1;
    end else if (stage_target_free) begin
      pick_valid <= 1'b0;
    end
    if (pick_take) begin
      pick_context <= pick_next_context;
      pick_term    <= pick_next_term;
      pick_halves  <= pick_next_halves;
    end
  end

  // TARGET STAGE
  logic        target_valid;
  logic [9:0]  target_batch;
  logic [10:0] target_offset;
  logic [6:0]  target_tag;
  logic        address_free;
  logic [3:0]  pick_lane;
  logic        target_increment;
  logic [9:0]  lag_picked;
  logic [8:0]  window_picked;
  logic [10:0] span_picked;

  assign stage_target_free = !target_valid || address_free;
  assign pick_lane        = next_lane[pick_context];
  assign target_increment = pick_halves[1] ? pick_lane[3] : pick_lane[3] || pick_lane[2];
  assign lag_picked       = lag[pick_context];
  assign window_picked    = window[pick_context];
  assign span_picked      = span[pick_context];

  always_ff @(posedge clk) begin
    if (clear) begin
      target_valid <= 1'b0;
    end else if (pick_valid && stage_target_free) begin
      target_valid <= 1'b1;
    end else if (address_free) begin
      target_valid <= 1'b0;
    end
    if (pick_valid && stage_target_free) begin
      target_batch  <= (target_increment && batch == 10'd767) ? 10'd0 : batch + 10'(target_increment);
      target_offset <= pick_term == 2'd0 ? 11'(lag_picked)
                     : pick_term == 2'd1 ? 11'(window_picked)
                     : span_picked;
      target_tag    <= {pick_halves, pick_term, pick_context};
    end
  end

  // ADDRESS STAGE
  // Offsets above 768 words only arise from unsupported settings. They are
  // still folded into the array so that the bank select never sees them.
  logic signed [12:0] difference;
  logic signed [12:0] wrapped_once;
  logic signed [12:0] wrapped_twice;
  logic [9:0]         word_address;

  assign address_free  = !request_valid || read_grant;
  assign difference    = 13'(target_batch) - 13'(target_offset);
  assign wrapped_once  = difference + 13'sd768;
  assign wrapped_twice = difference + 13'sd1536;
  assign word_address  = !difference[12]   ? difference[9:0]
                       : !wrapped_once[12] ? wrapped_once[9:0]
                       : wrapped_twice[9:0];

  always_ff @(posedge clk) begin
    if (clear) begin
      request_valid <= 1'b0;
    end else if (target_valid && address_free) begin
      request_valid <= 1'b1;
    end else if (read_grant) begin
      request_valid <= 1'b0;
    end
    if (target_valid && address_free) begin
      request_word <= word_address;
      request_tag  <= {1'b0, target_tag};
    end
  end

endmodule
