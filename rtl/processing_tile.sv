// Processing tile: cyclic-prefix correlation with eight hypothesis contexts on one stream.
module processing_tile (
  input  logic         clk,
  input  logic         reset,
  input  logic         tile_enable,
  input  logic         scan_enable,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         config_write,
  input  logic         config_read,
  input  logic [8:0]   config_address,
  input  logic [31:0]  config_write_data,
  output logic [31:0]  config_read_data,
  output logic [1:0]   tile_stream,
  input  logic         sample_valid,
  input  logic [7:0]   sample_data,
  input  logic [31:0]  sample_index,
  input  logic [12:0]  sample_position,
  input  logic         stream_restart,
  output logic         sample_dropped,
  output logic         read_request,
  output logic [9:0]   read_word,
  output logic [7:0]   read_tag,
  input  logic         read_grant,
  input  logic         read_return_valid,
  input  logic [63:0]  read_return_data,
  input  logic [7:0]   read_return_tag,
  output logic         report_valid,
  output logic [164:0] report_data,
  input  logic         report_ready,
  output logic         report_lost,
  output logic [31:0]  update_count
);

  // Scan chains are stitched in the layout.
  assign scan_out = 4'd0;

  // ENABLE AND WORKING CLOCK
  // Working state runs on a gated clock that is held open in reset. It is
  // cleared in the first cycle after tile_enable rises, so nothing from
  // before a disable survives.
  logic enable_delayed;
  logic clear;
  logic work_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_delayed <= 1'b0;
    end else begin
      enable_delayed <= tile_enable;
    end
  end

  assign clear = reset || (tile_enable && !enable_delayed);

  clock_gate work_gate (
    .clk         (clk),
    .enable      (tile_enable || reset),
    .test_enable (scan_enable),
    .gated_clk   (work_clock)
  );

  // CONFIGURATION
  logic [7:0][9:0]  lag;
  logic [7:0][8:0]  window;
  logic [7:0][10:0] span;
  logic [7:0][15:0] threshold;
  logic [7:0]       context_enable;
  logic [7:0]       capture;
  logic [7:0]       context_restart;
  logic             remap;

  tile_config config_registers (
    .clk               (clk),
    .reset             (reset),
    .scan_enable       (scan_enable),
    .config_write      (config_write),
    .config_read       (config_read),
    .config_address    (config_address),
    .config_write_data (config_write_data),
    .config_read_data  (config_read_data),
    .tile_stream       (tile_stream),
    .lag               (lag),
    .window            (window),
    .span              (span),
    .threshold         (threshold),
    .context_enable    (context_enable),
    .capture           (capture),
    .context_restart   (context_restart),
    .remap             (remap)
  );

  // SCHEDULER
  logic [2:0]  select_context;
  logic [2:0]  select_lane;
  logic        select_ready;
  logic [23:0] select_delayed;
  logic        operand_valid;
  logic        operand_speculative;
  logic [7:0]  operand_sample;
  logic [23:0] operand_delayed;
  logic [2:0]  operand_context;
  logic [2:0]  operand_lane;
  logic        operand_parity;
  logic        operand_reload;
  logic [7:0]  input_sample;
  logic [28:0] reload_value;
  logic        round_active;
  logic [2:0]  plan_context;
  logic [2:0]  plan_lane;
  logic [2:0]  round_first;
  logic [2:0]  round_last;
  logic [9:0]  batch;
  logic        batch_step_pending;
  logic        flush;
  logic        dropped;
  logic        idle_arrival;
  logic        stalled;

  tile_scheduler scheduler (
    .clk                 (work_clock),
    .clear               (clear),
    .sample_valid        (sample_valid),
    .sample_data         (sample_data),
    .sample_index        (sample_index),
    .sample_position     (sample_position),
    .stream_restart      (stream_restart),
    .remap               (remap),
    .context_enable      (context_enable),
    .select_context      (select_context),
    .select_lane         (select_lane),
    .select_ready        (select_ready),
    .select_delayed      (select_delayed),
    .operand_valid       (operand_valid),
    .operand_speculative (operand_speculative),
    .operand_sample      (operand_sample),
    .operand_delayed     (operand_delayed),
    .operand_context     (operand_context),
    .operand_lane        (operand_lane),
    .operand_parity      (operand_parity),
    .operand_reload      (operand_reload),
    .input_sample        (input_sample),
    .reload_value        (reload_value),
    .round_active        (round_active),
    .plan_context        (plan_context),
    .plan_lane           (plan_lane),
    .round_first         (round_first),
    .round_last          (round_last),
    .batch               (batch),
    .batch_step_pending  (batch_step_pending),
    .flush               (flush),
    .sample_dropped      (dropped),
    .idle_arrival        (idle_arrival),
    .stalled             (stalled)
  );

  // WORD BUFFER
  logic [7:0] warm;
  logic [7:0] raise_low;
  logic [7:0] raise_high;
  logic       request_valid;

  tile_word_buffer word_buffer (
    .clk                (work_clock),
    .clear              (clear),
    .scan_enable        (scan_enable),
    .select_context     (select_context),
    .select_lane        (select_lane),
    .select_delayed     (select_delayed),
    .select_ready       (select_ready),
    .warm               (warm),
    .raise_low          (raise_low),
    .raise_high         (raise_high),
    .round_active       (round_active),
    .plan_context       (plan_context),
    .plan_lane          (plan_lane),
    .round_first        (round_first),
    .round_last         (round_last),
    .batch              (batch),
    .batch_step_pending (batch_step_pending),
    .lag                (lag),
    .window             (window),
    .span               (span),
    .request_valid      (request_valid),
    .request_word       (read_word),
    .request_tag        (read_tag),
    .read_grant         (read_grant),
    .read_return_valid  (read_return_valid),
    .read_return_data   (read_return_data),
    .read_return_tag    (read_return_tag)
  );

  // CORRELATOR
  logic        update_issued;
  logic        accumulator_valid;
  logic [2:0]  accumulator_context;
  logic        accumulator_restart;
  logic        accumulator_armed;
  logic [2:0]  accumulator_lane;
  logic        accumulator_parity;
  logic        accumulator_reload;
  logic [19:0] accumulator_real;
  logic [19:0] accumulator_imag;
  logic [18:0] accumulator_energy;

  tile_correlator correlator (
    .clk                 (work_clock),
    .clear               (clear),
    .scan_enable         (scan_enable),
    .operand_valid       (operand_valid),
    .operand_speculative (operand_speculative),
    .operand_sample      (operand_sample),
    .operand_delayed     (operand_delayed),
    .operand_context     (operand_context),
    .operand_lane        (operand_lane),
    .operand_parity      (operand_parity),
    .operand_reload      (operand_reload),
    .input_sample        (input_sample),
    .context_restart     (context_restart),
    .flush               (flush),
    .lag                 (lag),
    .window              (window),
    .span                (span),
    .warm                (warm),
    .raise_low           (raise_low),
    .raise_high          (raise_high),
    .update_issued       (update_issued),
    .accumulator_valid   (accumulator_valid),
    .accumulator_context (accumulator_context),
    .accumulator_restart (accumulator_restart),
    .accumulator_armed   (accumulator_armed),
    .accumulator_lane    (accumulator_lane),
    .accumulator_parity  (accumulator_parity),
    .accumulator_reload  (accumulator_reload),
    .accumulator_real    (accumulator_real),
    .accumulator_imag    (accumulator_imag),
    .accumulator_energy  (accumulator_energy)
  );

  // METRIC
  logic        compare_valid;
  logic [2:0]  compare_context;
  logic        compare_restart;
  logic        compare_armed;
  logic [31:0] compare_index;
  logic [54:0] compare_sum;
  logic [54:0] compare_carry;
  logic [37:0] compare_metric;
  logic [19:0] compare_real;
  logic [19:0] compare_imag;
  logic [18:0] compare_energy;

  tile_metric metric (
    .clk                 (work_clock),
    .clear               (clear),
    .threshold           (threshold),
    .accumulator_valid   (accumulator_valid),
    .accumulator_context (accumulator_context),
    .accumulator_restart (accumulator_restart),
    .accumulator_armed   (accumulator_armed),
    .accumulator_lane    (accumulator_lane),
    .accumulator_parity  (accumulator_parity),
    .accumulator_reload  (accumulator_reload),
    .accumulator_real    (accumulator_real),
    .accumulator_imag    (accumulator_imag),
    .accumulator_energy  (accumulator_energy),
    .reload_value        (reload_value),
    .compare_valid       (compare_valid),
    .compare_context     (compare_context),
    .compare_restart     (compare_restart),
    .compare_armed       (compare_armed),
    .compare_index       (compare_index),
    .compare_sum         (compare_sum),
    .compare_carry       (compare_carry),
    .compare_metric      (compare_metric),
    .compare_real        (compare_real),
    .compare_imag        (compare_imag),
    .compare_energy      (compare_energy)
  );

  // PEAK DETECTOR
  logic [7:0]       finish;
  logic [7:0][31:0] first_index;
  logic [7:0][31:0] peak_index;
  logic [7:0][37:0] peak_metric;
  logic [7:0][19:0] peak_real;
  logic [7:0][19:0] peak_imag;
  logic [7:0][18:0] peak_energy;

  tile_peak_detector peak_detector (
    .clk             (work_clock),
    .clear           (clear),
    .scan_enable     (scan_enable),
    .compare_valid   (compare_valid),
    .compare_context (compare_context),
    .compare_restart (compare_restart),
    .compare_armed   (compare_armed),
    .compare_index   (compare_index),
    .compare_sum     (compare_sum),
    .compare_carry   (compare_carry),
    .compare_metric  (compare_metric),
    .compare_real    (compare_real),
    .compare_imag    (compare_imag),
    .compare_energy  (compare_energy),
    .finish          (finish),
    .first_index     (first_index),
    .peak_index      (peak_index),
    .peak_metric     (peak_metric),
    .peak_real       (peak_real),
    .peak_imag       (peak_imag),
    .peak_energy     (peak_energy)
  );

  // SLOT FLUSH
  // A stream restart or a remap empties the report slots, so no report of the old sequence
  // or the old stream leaves afterwards. Excursions that end in the next 16 cycles belong to
  // samples from before the event and are discarded with them. A context needs at least
  // L + W = 32 new samples, four core cycles apart or more, before it can report again.
  logic       restart_seen;
  logic       slot_flush;
  logic [3:0] discard_count;
  logic       discarding;
  logic [7:0] finish_kept;

  always_ff @(posedge work_clock) begin
    if (clear) begin
      restart_seen <= 1'b0;
    end else begin
      restart_seen <= stream_restart;
    end
  end

  assign slot_flush = remap || restart_seen;

  always_ff @(posedge work_clock) begin
    if (clear) begin
      discard_count <= 4'd0;
    end else if (slot_flush) begin
      discard_count <= 4'd15;
    end else if (discarding) begin
      discard_count <= discard_count - 4'd1;
    end
  end

  assign discarding  = slot_flush || discard_count != 4'd0;
  assign finish_kept = finish & ~{8{discarding}};

  // REPORT SLOTS
  logic lost;
  logic offer_valid;

  tile_report_slots report_slots (
    .clk          (work_clock),
    .clear        (clear || slot_flush),
    .scan_enable  (scan_enable),
    .finish       (finish_kept),
    .first_index  (first_index),
    .peak_index   (peak_index),
    .peak_metric  (peak_metric),
    .peak_real    (peak_real),
    .peak_imag    (peak_imag),
    .peak_energy  (peak_energy),
    .capture      (capture),
    .report_valid (offer_valid),
    .report_data  (report_data),
    .report_ready (report_ready),
    .report_lost  (lost)
  );

  // OUTPUT QUALIFICATION
  // Working state freezes while the tile is disabled, so the request and the
  // pulses are masked until the state has been cleared. The offer is masked
  // too, because in the cycle in which tile_enable rises the slots still
  // hold reports from before the disable.
  assign report_valid   = offer_valid && enable_delayed;
  assign read_request   = request_valid && enable_delayed;
  assign sample_dropped = dropped && enable_delayed;
  assign report_lost    = lost && enable_delayed;

  // UPDATE COUNTER
  // Counted one cycle late from a registered strobe. The upper half takes its
  // carry from a compare on the lower half, which keeps both increments short.
  logic count_update;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_update <= 1'b0;
    end else begin
      count_update <= update_issued && tile_enable && enable_delayed;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      update_count <= 32'd0;
    end else if (count_update) begin
      update_count[15:0] <= update_count[15:0] + 16'd1;
      if (update_count[15:0] == 16'hFFFF) begin
        update_count[31:16] <= update_count[31:16] + 16'd1;
      end
    end
  end

  // LATENCY CHECKS
  // A sample taken by an idle tile with an empty queue reaches the compare
  // register of its first update exactly 6 cycles after it was on
  // sample_valid, and that of the last enabled context at most 13 cycles
  // after, unless a run stalled on a word, the configuration changed, or a
  // restart, remap or drop flushed the samples in flight.
  logic [5:0]      first_due;
  logic [5:0][2:0] first_context_due;
  logic [5:0][2:0] first_lane_due;
  logic [3:0]      last_countdown;
  logic [2:0]      last_context;
  logic [2:0]      last_lane;
  logic            last_waived;
  logic [2:0]      highest_enabled;
  logic [3:0]      enabled_count;
  logic [7:0]      enable_one_back;
  logic [7:0]      enable_two_back;
  logic [2:0]      round_first_context;
  logic            flush_event;
  logic            config_changing;
  logic            config_write_seen;

  // A configuration write takes effect a cycle after its strobe.
  always_ff @(posedge work_clock) begin
    config_write_seen <= config_write;
  end

  assign flush_event     = remap || restart_seen || dropped;
  assign config_changing = config_write || config_write_seen;

  // A speculative round starts from the lowest context enabled two cycles earlier, because the
  // scheduler registers it once and then loads it into its plan. The contexts above it are found
  // from the enables as they stand, so only the round's first context lags.
  always_ff @(posedge work_clock) begin
    enable_one_back <= context_enable;
    enable_two_back <= enable_one_back;
  end

  always_comb begin
    round_first_context = 3'd0;
    for (int h = 7; h >= 0; h--) begin
      if (enable_two_back[h]) begin
        round_first_context = 3'(h);
      end
    end
  end

  always_comb begin
    highest_enabled = 3'd0;
    enabled_count   = 4'd0;
    for (int h = 0; h < 8; h++) begin
      if (context_enable[h] && h >= int'(round_first_context)) begin
        highest_enabled = 3'(h);
        enabled_count   = enabled_count + 4'd1;
      end
    end
  end

  // The checks arm on a pattern that only the reset writes, so that a simulation that starts
  // from a random state does not judge the tile before its reset has acted.
  logic [15:0]     check_armed;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_armed <= 16'hC3A5;
    end
  end

  always_ff @(posedge work_clock) begin
    if (clear) begin
      first_due      <= 6'd0;
      last_countdown <= 4'd0;
    end else begin
      first_due         <= {first_due[4:0] & {5{!flush_event}}, idle_arrival};
      first_context_due <= {first_context_due[4:0], select_context};
      first_lane_due    <= {first_lane_due[4:0], select_lane};

      if (first_due[5] && check_armed == 16'hC3A5) begin
        assert (compare_valid && compare_context == first_context_due[5] && compare_index[2:0] == first_lane_due[5]);
      end

      if (idle_arrival && last_countdown == 4'd0) begin
        last_countdown <= 4'd5 + enabled_count;
        last_context   <= highest_enabled;
        last_lane      <= select_lane;
        last_waived    <= config_changing || flush_event;
      end else if (last_countdown != 4'd0) begin
        last_countdown <= last_countdown - 4'd1;
        if (stalled || config_changing || flush_event) begin
          last_waived <= 1'b1;
        end
        if (last_countdown == 4'd1 && !last_waived && check_armed == 16'hC3A5) begin
          assert (compare_valid && compare_context == last_context && compare_index[2:0] == last_lane);
        end
      end
    end
  end

  // RESTART RULE
  // The scheduler starts a run from the port without looking at stream_restart, which is only
  // correct because a restart never comes in the same cycle as a sample.
  always_ff @(posedge work_clock) begin
    if (!clear && check_armed == 16'hC3A5) begin
      assert (!(sample_valid && stream_restart));
    end
  end

endmodule
