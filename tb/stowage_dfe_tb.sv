// Self-checking top-level testbench of the Stowage-DFE slice.
`timescale 1ns / 1ps

module stowage_dfe_tb;

  // CASE PARAMETERS
  // Word positions in params.hex, written by tb/gen_vectors.py.
  localparam int P_TRAFFIC = 0;
  localparam int P_WORD_COUNT = 1;
  localparam int P_SETUP_COUNT = 2;
  localparam int P_EXPECT_COUNT = 3;
  localparam int P_SAMPLE_COUNT = 4;
  localparam int P_PLAY_WORDS = 5;
  localparam int P_DRAIN_NS = 6;
  localparam int P_STATUS_EXPECT = 7;
  localparam int P_STATUS_MASK = 8;
  localparam int P_READY_MODE = 9;
  localparam int P_READY_PERCENT = 10;
  localparam int P_LIMIT_US = 11;
  localparam int P_EVENT_LATE = 12;
  localparam int P_EVENT_LATE_SHORT = 13;
  localparam int P_SECOND_PLAY_WORDS = 14;
  localparam int P_SAMPLE_BASE = 16;
  localparam int P_SAMPLE_LIMIT = 20;
  localparam int P_EVENT = 32;
  localparam int P_SWEEP_POINT = 8;
  localparam int PARAM_WORDS = 128;
  localparam int SETUP_DEPTH = 1024;

  // REGISTER MAP
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] STREAM_ENABLE = 16'h0004;
  localparam logic [15:0] TILE_ENABLE = 16'h0008;
  localparam logic [15:0] STATUS = 16'h000C;
  localparam logic [15:0] SNAPSHOT = 16'h0010;
  localparam logic [15:0] CYCLE_COUNT = 16'h0014;
  localparam logic [15:0] UPDATE_COUNT = 16'h0018;
  localparam logic [15:0] RATE = 16'h00;
  localparam logic [15:0] SHIFT = 16'h04;
  localparam logic [15:0] LOOKBACK = 16'h08;
  localparam logic [15:0] READOUT_LENGTH = 16'h0C;
  localparam logic [15:0] SAMPLE_COUNT = 16'h10;
  localparam logic [15:0] TILE_STREAM = 16'h000;
  localparam logic [15:0] LAG = 16'h0;
  localparam logic [15:0] WINDOW = 16'h4;
  localparam logic [15:0] THRESHOLD = 16'h8;
  localparam logic [15:0] CONTROL = 16'hC;

  localparam logic [3:0] NODE_ID = 4'h9;
  localparam int RING_WAIT = 40;           // ring cycles that cover any response
  localparam real CONVERTER_PERIOD = 4.069;
  localparam real BASEBAND_PERIOD = 1.25;
  localparam real RING_PERIOD = 10.0;

  function automatic logic [15:0] stream_register(input int stream, input logic [15:0] offset);
    return 16'h0100 + 16'h20 * stream + offset;
  endfunction

  function automatic logic [15:0] tile_register(input int tile, input logic [15:0] offset);
    return 16'h1000 + 16'h200 * tile + offset;
  endfunction

  function automatic logic [15:0] context_register(input int tile, input int hypothesis, input logic [15:0] offset);
    return 16'h1000 + 16'h200 * tile + 16'h100 + 16'h10 * hypothesis + offset;
  endfunction

  // PORTS OF THE DESIGN
  logic clk_core;
  logic clk_converter;
  logic clk_baseband;
  logic clk_ring;
  logic rst_core_n;
  logic rst_converter_n;
  logic rst_baseband_n;
  logic rst_ring_n;
  logic converter_valid;
  logic [127:0] converter_data;
  logic baseband_valid;
  logic baseband_ready;
  logic [63:0] baseband_data;
  logic baseband_last;
  logic [3:0] baseband_user;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [3:0] ring_node_id;
  logic scan_enable;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  assign ring_node_id = NODE_ID;
  assign scan_enable = 1'b0;
  assign scan_in = '0;

  stowage_dfe dut (
    .clk_core        (clk_core),
    .clk_converter   (clk_converter),
    .clk_baseband    (clk_baseband),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_converter_n (rst_converter_n),
    .rst_baseband_n  (rst_baseband_n),
    .rst_ring_n      (rst_ring_n),
    .converter_valid (converter_valid),
    .converter_data  (converter_data),
    .baseband_valid  (baseband_valid),
    .baseband_ready  (baseband_ready),
    .baseband_data   (baseband_data),
    .baseband_last   (baseband_last),
    .baseband_user   (baseband_user),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_node_id    (ring_node_id),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  converter_driver converter (
    .clk_converter   (clk_converter),
    .converter_valid (converter_valid),
    .converter_data  (converter_data)
  );

  baseband_monitor baseband (
    .clk_baseband   (clk_baseband),
    .rst_baseband_n (rst_baseband_n),
    .baseband_valid (baseband_valid),
    .baseband_data  (baseband_data),
    .baseband_last  (baseband_last),
    .baseband_user  (baseband_user),
    .baseband_ready (baseband_ready)
  );

  ring_master ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .node_id        (NODE_ID),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // CLOCKS
  // Edges are placed from absolute time, so the rounding to picoseconds never accumulates into the ratios. Each case
  // starts the clocks again from an origin of its own, so that it meets the same phases between the clocks as a run
  // of that case alone. A stopped clock ends low.
  real core_period;
  real clock_origin;
  bit clocks_running;

  initial begin
    core_period = 0.8889;
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("clk_core period %0.4f ns", core_period);
    end
  end

  initial begin
    clock_origin = 0;
    clocks_running = 1;
  end

  initial begin
    real edge_time;
    forever begin
      clk_core = 0;
      wait (clocks_running);
      edge_time = clock_origin + 0.1;
      while (clocks_running || clk_core) begin
        #(edge_time - $realtime);
        clk_core = !clk_core;
        edge_time += core_period / 2;
      end
    end
  end

  initial begin
    real edge_time;
    forever begin
      clk_converter = 0;
      wait (clocks_running);
      edge_time = clock_origin + 0.37;
      while (clocks_running || clk_converter) begin
        #(edge_time - $realtime);
        clk_converter = !clk_converter;
        edge_time += CONVERTER_PERIOD / 2;
      end
    end
  end

  initial begin
    real edge_time;
    forever begin
      clk_baseband = 0;
      wait (clocks_running);
      edge_time = clock_origin + 0.23;
      while (clocks_running || clk_baseband) begin
        #(edge_time - $realtime);
        clk_baseband = !clk_baseband;
        edge_time += BASEBAND_PERIOD / 2;
      end
    end
  end

  initial begin
    real edge_time;
    forever begin
      clk_ring = 0;
      wait (clocks_running);
      edge_time = clock_origin + 1.3;
      while (clocks_running || clk_ring) begin
        #(edge_time - $realtime);
        clk_ring = !clk_ring;
        edge_time += RING_PERIOD / 2;
      end
    end
  end

  // RUN STATE
  string test_name;
  string case_folder;
  int seed;
  logic [31:0] params [0:PARAM_WORDS-1];
  logic [47:0] setup [0:SETUP_DEPTH-1];
  int errors;
  int tiles;
  real start_time;
  int case_number;
  string failed_cases;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t bench: %s", $time, text);
    end
  endfunction

  function automatic int event_word(input int k);
    return params[P_EVENT + k];
  endfunction

  function automatic int total_errors();
    return errors + converter.errors + ring.errors + baseband.errors;
  endfunction

  // WATCHDOG
  // A watchdog left from an earlier case of the run has no effect.
  task automatic watchdog(input int number);
    #(params[P_LIMIT_US] * 1000.0);
    if (number == case_number) begin
      fail($sformatf("watchdog: the case did not end within %0d us", params[P_LIMIT_US]));
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish;
    end
  endtask

  // LOADING
  task automatic load_case();
    string traffic_folder;
    case_folder = seed > 0 ? $sformatf("tests/cases/%s_seed%0d", test_name, seed) : $sformatf("tests/cases/%s", test_name);
    $readmemh({case_folder, "/params.hex"}, params);
    if ($isunknown(params[P_LIMIT_US]) || params[P_LIMIT_US] == 0) begin
      params[P_LIMIT_US] = 1;
      fail($sformatf("no case parameters in %s", case_folder));
      return;
    end
    traffic_folder = $sformatf("tests/cases/traffic_%0d", params[P_TRAFFIC]);
    converter.load({traffic_folder, "/converter.hex"}, params[P_WORD_COUNT]);
    baseband.load_samples({traffic_folder, "/samples.hex"}, params[P_SAMPLE_COUNT]);
    for (int s = 0; s < 4; s++) begin
      baseband.sample_base[s] = params[P_SAMPLE_BASE + s];
      baseband.sample_limit[s] = params[P_SAMPLE_LIMIT + s];
    end
    if (params[P_SETUP_COUNT] > 0) begin
      $readmemh({case_folder, "/setup.hex"}, setup, 0, params[P_SETUP_COUNT] - 1);
    end
    baseband.load_expected({case_folder, "/expect.hex"}, params[P_EXPECT_COUNT]);
    baseband.seed_ready(seed);
    baseband.set_ready(params[P_READY_MODE], params[P_READY_PERCENT], 1, 0);
  endtask

  // RESETS
  // A reset input rises between two edges of its own clock.
  task automatic release_core();
    @(negedge clk_core);
    rst_core_n = 1;
  endtask

  task automatic release_baseband();
    @(negedge clk_baseband);
    rst_baseband_n = 1;
  endtask

  task automatic release_ring();
    @(negedge clk_ring);
    rst_ring_n = 1;
  endtask

  initial begin
    rst_core_n = 0;
    rst_converter_n = 0;
    rst_baseband_n = 0;
    rst_ring_n = 0;
  end

  // RING OPERATIONS
  task automatic ring_operation(input int kind, input logic [15:0] address, input logic [31:0] data, input int expected,
                                input int length);
    ring.op_kind = kind;
    ring.op_address = address;
    ring.op_data = data;
    ring.op_expected = expected;
    ring.op_length = length;
    ring.op_valid = 1;
    wait (!ring.op_valid);
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data, input int expected,
                             output int status, output logic [31:0] value);
    ring_operation(write ? ring.OP_WRITE : ring.OP_READ, address, data, expected, 0);
    status = ring.result_status;
    value = ring.result_data;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    ring_operation(ring.OP_WRITE, address, data, 0, 0);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    ring_operation(ring.OP_READ, address, 0, 0, 0);
    value = ring.result_data;
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected);
    ring_operation(ring.OP_READ, address, 0, 0, 0);
    if (ring.result_data !== expected) begin
      fail($sformatf("register %04h reads %08h, expected %08h", address, ring.result_data, expected));
    end
  endtask

  task automatic ring_send(input int length);
    ring_operation(ring.OP_SEND, 0, 0, 0, length);
  endtask

  task automatic ring_forward(input int length);
    ring_operation(ring.OP_FORWARD, 0, 0, 0, length);
  endtask

  task automatic ring_idle(input int cycles);
    ring_operation(ring.OP_IDLE, 0, 0, 0, cycles);
  endtask

  task automatic ring_quiet(input string text);
    ring.op_text = text;
    ring_operation(ring.OP_QUIET, 0, 0, 0, 0);
  endtask

  // CONFIGURATION
  task automatic configure();
    for (int k = 0; k < params[P_SETUP_COUNT]; k++) begin
      write_register(setup[k][47:32], setup[k][31:0]);
    end
  endtask

  task automatic check_id();
    logic [31:0] value;
    read_register(ID, value);
    tiles = value[23:16];
    if (value[31:24] != 8'h01 || value[15:0] != 16'hDFE0 || tiles < 4 || tiles > 6) begin
      fail($sformatf("ID reads %08h", value));
      tiles = 4;
    end
  endtask

  // The first word goes out at the falling edge before the third rising edge after the release, the first edge that takes it.
  task automatic converter_start(input int words);
    @(negedge clk_converter);
    rst_converter_n = 1;
    @(posedge clk_converter);
    @(posedge clk_converter);
    converter.play(0, words);
  endtask

  // A case that needs known word times gives play_at, the time from the clock origin at which play starts.
  task automatic standard_start(input real play_at = 0);
    repeat (4) @(posedge clk_ring);
    release_core();
    release_baseband();
    release_ring();
    @(posedge clk_ring);
    @(posedge clk_ring);
    check_id();
    configure();
    if (play_at > 0) begin
      if ($realtime > clock_origin + play_at) begin
        fail($sformatf("configuration ended %0.3f us after the clock origin, after the play start at %0.3f us",
                       ($realtime - clock_origin) / 1000.0, play_at / 1000.0));
      end else begin
        #(clock_origin + play_at - $realtime);
      end
    end
    converter_start(params[P_PLAY_WORDS]);
    start_time = $realtime;
    $display("configured with %0d ring writes by %0.2f us", params[P_SETUP_COUNT], start_time / 1000.0);
  endtask

  // EVENTS
  task automatic wait_word(input int word);
    while (converter.position < word) begin
      @(negedge clk_converter);
    end
  endtask

  // An event made later than its case allows would move it out of the windows that the expected packets assume.
  function automatic void check_late(input int trigger, input int late, input string what);
    if (converter.position - trigger > late) begin
      fail($sformatf("%s took effect by word %0d, %0d words after word %0d", what, converter.position,
                     converter.position - trigger, trigger));
    end
  endfunction

  task automatic snapshot(output longint cycles, output longint updates);
    logic [31:0] value;
    write_register(SNAPSHOT, 32'h1);
    read_register(CYCLE_COUNT, value);
    cycles = value;
    updates = 0;
    for (int t = 0; t < tiles; t++) begin
      read_register(UPDATE_COUNT + 16'(4 * t), value);
      updates += value;
    end
  endtask

  task automatic check_status(input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    read_register(STATUS, value);
    if (((value ^ expected) & mask) != 0) begin
      fail($sformatf("STATUS reads %08h, expected %08h under mask %08h", value, expected, mask));
    end
  endtask

  // Reset values of every global and stream register, of each tile's stream and of one context.
  task automatic check_reset_values(input int hypothesis);
    check_register(STREAM_ENABLE, 0);
    check_register(TILE_ENABLE, 0);
    check_register(STATUS, 0);
    check_register(CYCLE_COUNT, 0);
    check_register(UPDATE_COUNT, 0);
    for (int s = 0; s < 4; s++) begin
      check_register(stream_register(s, RATE), 32'h0200_0000);
      check_register(stream_register(s, SHIFT), 0);
      check_register(stream_register(s, LOOKBACK), 0);
      check_register(stream_register(s, READOUT_LENGTH), 0);
      check_register(stream_register(s, SAMPLE_COUNT), 0);
    end
    for (int t = 0; t < tiles; t++) begin
      check_register(tile_register(t, TILE_STREAM), 0);
    end
    check_register(context_register(tiles - 1, hypothesis, LAG), 0);
    check_register(context_register(tiles - 1, hypothesis, WINDOW), 0);
    check_register(context_register(tiles - 1, hypothesis, THRESHOLD), 0);
    check_register(context_register(tiles - 1, hypothesis, CONTROL), 0);
  endtask

  task automatic finish_case();
    while (!converter.finished()) begin
      @(negedge clk_converter);
    end
    #(params[P_DRAIN_NS] * 1.0);
    baseband.final_check();
    ring_quiet("at the end of the case");
    check_status(params[P_STATUS_EXPECT] | baseband.overrun_streams << 8, params[P_STATUS_MASK] | 32'hF00);
    $display("SUMMARY %s: %0d beats, %0d reports matched, %0d optional reports absent, %0d read-outs (complete %0d, overrun %0d, stopped %0d, abort %0d, cut %0d), %0d ring accesses, %0.1f us",
             test_name, baseband.beats, baseband.reports_matched, baseband.reports_skipped, baseband.readouts_done,
             baseband.readout_endings[0], baseband.readout_endings[1], baseband.readout_endings[2], baseband.readout_endings[3],
             baseband.readout_endings[4], ring.accesses, ($realtime - clock_origin) / 1000.0);
    if (total_errors() == 0) begin
      $display("CASE PASS %s", test_name);
    end else begin
      $display("CASE FAIL %s: %0d errors", test_name, total_errors());
      failed_cases = {failed_cases, " ", test_name};
    end
  endtask

  // NEXT CASE
  // Every reset falls with the clocks running, and the clocks then stop. The bench's modules go back to their start
  // state, and the next case starts the clocks again at a whole microsecond, with every reset still low.
  task automatic next_case();
    rst_core_n = 0;
    rst_converter_n = 0;
    rst_baseband_n = 0;
    rst_ring_n = 0;
    converter.halt();
    repeat (4) @(posedge clk_ring);
    ring_quiet("between two cases");
    clocks_running = 0;
    #(RING_PERIOD);

    converter.rearm();
    ring.rearm();
    baseband.rearm();
    errors = 0;
    tiles = 4;
    for (int k = 0; k < PARAM_WORDS; k++) begin
      params[k] = 0;
    end
    clock_origin = 1000.0 * $ceil($realtime / 1000.0 + 0.5);
    #(clock_origin - $realtime);
    clocks_running = 1;
  endtask

  // WORKLOAD
  // Four NR streams at full load: the updates per core cycle between two snapshots in steady state.
  task automatic test_workload();
    longint cycles_first;
    longint cycles_last;
    longint updates_first;
    longint updates_last;
    real rate;
    standard_start();
    wait_word(event_word(0));
    snapshot(cycles_first, updates_first);
    wait_word(event_word(1));
    snapshot(cycles_last, updates_last);
    if (cycles_last <= cycles_first) begin
      fail($sformatf("CYCLE_COUNT went from %0d to %0d", cycles_first, cycles_last));
      cycles_last = cycles_first + 1;
    end
    rate = real'(updates_last - updates_first) / real'(cycles_last - cycles_first);
    $display("FIGURE updates_per_cycle %0.4f", rate);
    $display("workload window: %0d core cycles, %0d updates", cycles_last - cycles_first, updates_last - updates_first);
    if (rate < 3.45 || rate > 3.55) begin
      fail($sformatf("%0.4f updates per core cycle at full NR load, 3.495 stated", rate));
    end
    finish_case();
  endtask

  // MIX
  task automatic test_mix();
    standard_start();
    finish_case();
  endtask

  // LOAD AND RESTART SWEEP
  task automatic test_load();
    standard_start();
    while (!converter.finished()) begin
      @(negedge clk_converter);
    end
    restart_sweep();
    finish_case();
  endtask

  // Streams 0 and 2 restart in turn while the converter pauses, so that each new sequence starts at a known word. A
  // capture report of the old sequence waits in its slot while the baseband domain is held in reset, and each point
  // releases that reset at its own time after the last byte of the write that restarts the stream. The pause ends a
  // fixed time after that byte, so that one point's release does not move the clock phases of the next.
  localparam real SWEEP_PAUSE_NS = 80.0;

  // Every report that left with the capture started flag has a read-out header. Capture busy may be set on at most
  // busy_allowed reports since the last check.
  int busy_seen [4];

  task automatic check_capture_flags(input logic [3:0] streams, input int busy_allowed, input string when);
    for (int s = 0; s < 4; s++) begin
      if (!streams[s]) begin
        continue;
      end
      if (baseband.captures_started[s] != baseband.readouts_started[s]) begin
        fail($sformatf("%s: stream %0d has %0d reports with capture started and %0d read-outs", when, s,
                       baseband.captures_started[s], baseband.readouts_started[s]));
      end
      if (baseband.captures_busy[s] - busy_seen[s] > busy_allowed) begin
        fail($sformatf("%s: stream %0d has %0d new reports with capture busy, at most %0d expected", when, s,
                       baseband.captures_busy[s] - busy_seen[s], busy_allowed));
      end
      busy_seen[s] = baseband.captures_busy[s];
    end
  endtask

  task automatic restart_sweep();
    int first;
    int point;
    real last_byte;
    logic [3:0] enabled;
    logic [3:0] restarted;
    first = params[P_SETUP_COUNT];
    for (int k = 0; k < event_word(0); k++) begin
      write_register(setup[first + k][47:32], setup[first + k][31:0]);
    end
    enabled = event_word(2);
    busy_seen = '{default: 0};

    for (int k = 0; k < event_word(1); k++) begin
      point = P_SWEEP_POINT + 4 * k;
      restarted = 4'b1 << event_word(point + 2);
      converter.play(converter.position, event_word(point));
      wait_word(event_word(point + 1));
      check_capture_flags(enabled, 0, $sformatf("before sweep point %0d", k));
      @(negedge clk_baseband);
      rst_baseband_n = 0;
      baseband.epoch = k + 1;
      while (!converter.finished()) begin
        @(negedge clk_converter);
      end
      write_register(STREAM_ENABLE, enabled & ~restarted);
      fork
        write_register(STREAM_ENABLE, enabled);
        begin
          wait (ring.byte_index == 6);
          last_byte = $realtime;
          #(event_word(point + 3) / 1000.0);
          release_baseband();
          if ($realtime > last_byte + SWEEP_PAUSE_NS) begin
            fail($sformatf("sweep point %0d releases the baseband reset after the converter pause", k));
          end else begin
            #(last_byte + SWEEP_PAUSE_NS - $realtime);
          end
        end
      join
    end

    // read-outs still open end at a last baseband reset
    converter.play(converter.position, event_word(3));
    wait_word(event_word(4));
    @(negedge clk_baseband);
    rst_baseband_n = 0;
    repeat (4) @(negedge clk_baseband);
    release_baseband();
    check_capture_flags(enabled, 0, "after the sweep");
  endtask

  // CONVERTER RESET
  // Words keep coming during the reset and are ignored, and the first word taken after it is x[0] again.
  task automatic test_reset_converter();
    logic [31:0] count;
    standard_start();
    wait_word(event_word(0));
    @(negedge clk_converter);
    rst_converter_n = 0;
    baseband.epoch = 1;
    repeat (event_word(1)) @(negedge clk_converter);
    converter_start(params[P_SECOND_PLAY_WORDS]);
    wait_word(event_word(2));
    baseband.epoch = 2;
    read_register(stream_register(0, SAMPLE_COUNT), count);
    if (count > event_word(3)) begin
      fail($sformatf("stream 0 SAMPLE_COUNT is %0d after the converter reset, at most %0d expected", count, event_word(3)));
    end
    finish_case();
  endtask

  // A report packet is held open by baseband_ready low, so that a reset meets it; none may come within the limit.
  task automatic hold_report_packet(input int limit_words);
    int give_up;
    give_up = converter.position + limit_words;
    while (!baseband.report_open && converter.position < give_up) begin
      @(negedge clk_baseband);
    end
    baseband.set_ready(2, 0, 1, 0);
    if (baseband.report_open) begin
      $display("reset meets a report packet of stream %0d after %0d of its beats", baseband.report_stream, baseband.report_count);
    end else begin
      $display("no report packet was open within %0d words", limit_words);
    end
  endtask

  task automatic restore_ready();
    baseband.set_ready(params[P_READY_MODE], params[P_READY_PERCENT], 1, 0);
  endtask

  // CORE RESET
  // Writes whose access meets the end of a core reset, from before to after it, each done whole with status 0 or refused
  // with status 1.
  task automatic core_reset_sweep();
    int status;
    logic [31:0] ignored;
    logic [31:0] value;
    logic [15:0] scratch;
    int done_count;
    int refused_count;
    real target;
    real offset;
    scratch = stream_register(3, LOOKBACK);
    done_count = 0;
    refused_count = 0;
    for (int k = 0; k < event_word(3); k++) begin
      @(negedge clk_core);
      rst_core_n = 0;
      repeat (4) @(negedge clk_ring);
      offset = 6 * RING_PERIOD + (signed'(params[P_EVENT + 5]) + k * signed'(params[P_EVENT + 4])) / 1000.0;
      fork
        ring_access(1, scratch, 32'h100 + k, -1, status, ignored);
        begin
          wait (ring.byte_index == 0);
          @(posedge clk_ring);
          target = $realtime + offset;
          #(target - $realtime);
          release_core();
        end
      join
      read_register(scratch, value);
      if (status == 0) begin
        done_count++;
        if (value != 32'h100 + k) begin
          fail($sformatf("a write done with status 0 at the end of a core reset left %08h, not %08h", value, 32'h100 + k));
        end
      end else if (status == 1) begin
        refused_count++;
        if (value != 0) begin
          fail($sformatf("a write refused with status 1 at the end of a core reset left %08h", value));
        end
      end else begin
        fail($sformatf("status %0d for a write at the end of a core reset", status));
      end
    end
    $display("core reset sweep: %0d writes done, %0d refused", done_count, refused_count);
    if (done_count == 0 || refused_count == 0) begin
      fail("the writes of the sweep did not straddle the end of the core reset");
    end
  endtask

  task automatic test_reset_core();
    int status;
    logic [31:0] value;
    standard_start();
    wait_word(event_word(0));
    hold_report_packet(event_word(1));
    baseband.abort_window = 1;
    baseband.abort_seen = 0;
    baseband.epoch = 1;
    @(negedge clk_core);
    rst_core_n = 0;
    repeat (8) @(negedge clk_baseband);
    restore_ready();

    // accesses during the reset
    ring_access(1, STREAM_ENABLE, 32'hF, 1, status, value);
    ring_access(0, ID, 0, 1, status, value);
    if (value != 0) begin
      fail($sformatf("a read during the core reset returns %08h", value));
    end
    repeat (event_word(2)) @(negedge clk_core);
    baseband.close_check("at the end of the core reset");
    release_core();
    check_reset_values(7);
    check_register(ID, {8'h01, 8'(tiles), 16'hDFE0});
    core_reset_sweep();
    baseband.close_check("after the core reset");
    baseband.abort_window = 0;

    // a new sample sequence
    @(negedge clk_converter);
    rst_converter_n = 0;
    converter.halt();
    configure();
    baseband.epoch = 2;
    converter_start(params[P_SECOND_PLAY_WORDS]);
    finish_case();
  endtask

  // BASEBAND RESET
  task automatic test_reset_baseband();
    standard_start();
    wait_word(event_word(0));
    hold_report_packet(event_word(1));
    @(negedge clk_baseband);
    rst_baseband_n = 0;
    restore_ready();
    repeat (event_word(2)) @(negedge clk_baseband);
    release_baseband();
    finish_case();
  endtask

  // RING RESET
  // A reset at one byte of a packet for another node. A short reset ends while the packet still passes, a long one after it.
  task automatic ring_reset_passing(input int position, input bit long_reset);
    bit found;
    int length;
    longint launched;
    logic [7:0] bytes [0:15];
    ring.outgoing[0] = {NODE_ID ^ 4'h5, 2'd1, 2'd0};
    ring.outgoing[1] = 8'h00;
    ring.outgoing[2] = 8'h04;
    {ring.outgoing[3], ring.outgoing[4], ring.outgoing[5], ring.outgoing[6]} = 32'hC0DE_0000 + position;
    fork
      ring_send(7);
      begin
        wait (ring.byte_index == position);
        rst_ring_n = 0;
        if (long_reset) begin
          wait (ring.byte_index == -1);
          @(negedge clk_ring);
        end else begin
          repeat (2) @(negedge clk_ring);
        end
        rst_ring_n = 1;
      end
    join

    if (!long_reset) begin
      ring_idle(4);
    end
    ring.take_arrival(found, length, launched, bytes);
    if (found) begin
      if (length >= 7 || launched != ring.first_sample_cycle + 1) begin
        fail($sformatf("ring reset at byte %0d: %0d bytes leave from cycle %0d, the packet came at %0d", position, length,
                       launched, ring.first_sample_cycle));
      end
      for (int k = 0; k < length && k < 7; k++) begin
        if (bytes[k] !== ring.outgoing[k]) begin
          fail($sformatf("ring reset at byte %0d: byte %0d leaves as %02h, not %02h", position, k, bytes[k], ring.outgoing[k]));
        end
      end
    end

    // an access at the third rising edge after the release, or after the rest of the packet
    if (long_reset) begin
      @(posedge clk_ring);
      @(posedge clk_ring);
    end
    check_register(stream_register(0, RATE), setup_value(stream_register(0, RATE)));
  endtask

  // A reset at one byte of a write to this node, or up to five cycles after its last byte.
  task automatic ring_reset_request(input int position, input logic [31:0] new_value);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [15:0] scratch;
    scratch = stream_register(3, LOOKBACK);
    old_value = setup_value(scratch);
    ring.outgoing[0] = {NODE_ID, 2'd1, 2'd0};
    ring.outgoing[1] = scratch[15:8];
    ring.outgoing[2] = scratch[7:0];
    {ring.outgoing[3], ring.outgoing[4], ring.outgoing[5], ring.outgoing[6]} = new_value;
    fork
      ring_send(7);
      begin
        wait (ring.byte_index == (position < 7 ? position : 6));
        if (position >= 7) begin
          repeat (position - 6) @(negedge clk_ring);
        end
        rst_ring_n = 0;
        repeat (2) @(negedge clk_ring);
        rst_ring_n = 1;
      end
    join
    ring_idle(RING_WAIT);
    ring_quiet($sformatf("ring reset at byte %0d of a write", position));
    read_register(scratch, value);
    if (value != old_value && !(position >= 7 && value == (new_value & 32'h3FF))) begin
      fail($sformatf("ring reset at byte %0d of a write leaves %08h, neither %08h nor the new value %08h", position,
                     value, old_value, new_value));
    end
    if (value != old_value) begin
      write_register(scratch, old_value);
    end
  endtask

  task automatic test_reset_ring();
    logic [31:0] value;
    logic [15:0] address;
    standard_start();
    wait_word(event_word(0));
    for (int position = 0; position < 7; position++) begin
      ring_reset_passing(position, 0);
      ring_reset_passing(position, 1);
    end
    for (int position = 0; position < 12; position++) begin
      ring_reset_request(position, 32'h155 + position);
    end

    // configuration kept
    for (int k = 0; k < params[P_SETUP_COUNT]; k++) begin
      address = setup[k][47:32];
      read_register(address, value);
      if (value != setup_value(address)) begin
        fail($sformatf("register %04h reads %08h after the ring resets, %08h written", address, value, setup_value(address)));
      end
    end
    finish_case();
  endtask

  // Last value that the setup list writes to an address, 0 if none.
  function automatic logic [31:0] setup_value(input logic [15:0] address);
    logic [31:0] value;
    value = address == stream_register(0, RATE) ? 32'h0200_0000 : 0;
    for (int k = 0; k < params[P_SETUP_COUNT]; k++) begin
      if (setup[k][47:32] == address) begin
        value = setup[k][31:0] & register_mask(address);
      end
    end
    return value;
  endfunction

  function automatic logic [31:0] register_mask(input logic [15:0] address);
    if (address < 16'h0100) begin
      case (address)
        STREAM_ENABLE: return 32'hF;
        TILE_ENABLE: return (32'h1 << tiles) - 1;
        default: return '1;
      endcase
    end
    if (address < 16'h1000) begin
      case (address[4:0])
        5'h00: return '1;
        5'h04: return 32'hF;
        5'h08: return 32'h3FF;
        5'h0C: return 32'hFFFE;
        default: return '1;
      endcase
    end
    if (address[8:0] == 9'h000) begin
      return 32'h3;
    end
    case (address[3:0])
      4'h0: return 32'h1FF8;
      4'h4: return 32'h0FF8;
      4'h8: return 32'hFFFF;
      default: return 32'h3;
    endcase
  endfunction

  // BACKPRESSURE
  task automatic test_backpressure();
    standard_start();
    wait_word(event_word(0));
    baseband.set_ready(2, 0, 1, 0);
    #(event_word(1) * 1.0);
    restore_ready();
    while (!converter.finished()) begin
      @(negedge clk_converter);
    end
    #(params[P_DRAIN_NS] * 1.0);
    if (baseband.most_open_readouts < 2) begin
      fail("no two read-outs were ever open together");
    end
    check_lost_reports();
    finish_case();
  endtask

  // A tile's REPORT_LOST bit is set exactly when one of its reports in the stall never came.
  task automatic check_lost_reports();
    logic [31:0] value;
    baseband.final_check();
    read_register(STATUS, value);
    for (int t = 0; t < tiles; t++) begin
      if (value[16 + t] != (baseband.missing_reports[t] > 0)) begin
        fail($sformatf("STATUS.REPORT_LOST of tile %0d is %0d with %0d of its reports missing", t, value[16 + t],
                       baseband.missing_reports[t]));
      end
      if (value[16 + t]) begin
        $display("tile %0d lost %0d reports in the stall", t, baseband.missing_reports[t]);
      end
    end
  endtask

  // REGISTER RING
  // An all-ones write reads back as the register's field, and the reset value is written back.
  task automatic check_masked(input logic [15:0] address, input logic [31:0] field, input logic [31:0] reset_value = 0);
    write_register(address, '1);
    check_register(address, field);
    write_register(address, reset_value);
  endtask

  task automatic check_unmapped(input logic [15:0] address);
    int status;
    logic [31:0] value;
    ring_access(0, address, 0, 2, status, value);
    if (value !== 0) begin
      fail($sformatf("unmapped address %04h reads %08h", address, value));
    end
    ring_access(1, address, '1, 2, status, value);
  endtask

  task automatic test_ring();
    int status;
    logic [31:0] value;
    logic [31:0] first_cycles;
    logic [31:0] last_cycles;
    real first_time;
    bit found;
    int length;
    longint launched;
    logic [7:0] bytes [0:15];

    repeat (4) @(posedge clk_ring);
    release_core();
    release_baseband();
    release_ring();
    @(posedge clk_ring);
    @(posedge clk_ring);
    check_id();
    check_reset_values(0);
    write_context_registers();

    // read-write fields
    write_register(ID, '1);
    check_register(ID, {8'h01, 8'(tiles), 16'hDFE0});
    check_masked(STREAM_ENABLE, 32'hF);
    check_masked(TILE_ENABLE, (32'h1 << tiles) - 1);
    for (int s = 0; s < 4; s += 3) begin
      check_masked(stream_register(s, RATE), '1, 32'h0200_0000);
      check_masked(stream_register(s, SHIFT), 32'hF);
      check_masked(stream_register(s, LOOKBACK), 32'h3FF);
      check_masked(stream_register(s, READOUT_LENGTH), 32'hFFFE);
    end
    for (int t = 0; t < tiles; t++) begin
      check_masked(tile_register(t, TILE_STREAM), 32'h3);
    end

    // read-only and write-only registers
    write_register(CYCLE_COUNT, '1);
    check_register(CYCLE_COUNT, 0);
    write_register(stream_register(1, SAMPLE_COUNT), '1);
    check_register(stream_register(1, SAMPLE_COUNT), 0);
    write_register(UPDATE_COUNT, '1);
    check_register(UPDATE_COUNT, 0);
    check_register(SNAPSHOT, 0);

    // unmapped addresses
    check_unmapped(16'h0002);
    check_unmapped(16'h0018 + 16'(4 * tiles));
    check_unmapped(16'h0080);
    check_unmapped(16'h0114);
    check_unmapped(16'h0180);
    check_unmapped(16'h0FFC);
    check_unmapped(tile_register(0, 16'h004));
    check_unmapped(tile_register(1, 16'h0FC));
    check_unmapped(tile_register(2, 16'h180));
    check_unmapped(tile_register(tiles, TILE_STREAM));
    check_unmapped(16'hFFFC);
    check_register(STREAM_ENABLE, 0);
    check_register(tile_register(2, TILE_STREAM), 0);

    // unmapped tile space, then every context register
    check_unmapped_tiles();
    check_context_registers();

    // packets for other nodes and responses pass unchanged
    ring.outgoing[0] = {NODE_ID ^ 4'h1, 2'd0, 2'd0};
    ring.outgoing[1] = 8'h00;
    ring.outgoing[2] = 8'h04;
    ring_forward(3);
    ring.outgoing[0] = {NODE_ID ^ 4'h8, 2'd1, 2'd0};
    {ring.outgoing[3], ring.outgoing[4], ring.outgoing[5], ring.outgoing[6]} = 32'h0000_000F;
    ring_forward(7);
    ring.outgoing[0] = {NODE_ID ^ 4'h3, 2'd2, 2'd2};
    ring_forward(1);
    ring.outgoing[0] = {NODE_ID, 2'd2, 2'd0};
    {ring.outgoing[1], ring.outgoing[2], ring.outgoing[3], ring.outgoing[4]} = 32'hFEED_F00D;
    ring_forward(5);
    ring.outgoing[0] = {NODE_ID, 2'd3, 2'd1};
    ring_forward(3);
    ring.outgoing[0] = {NODE_ID ^ 4'h2, 2'd1, 2'd0};
    ring_forward(4);

    // short and long requests
    ring.outgoing[0] = {NODE_ID, 2'd1, 2'd0};
    ring.outgoing[1] = 8'h00;
    ring.outgoing[2] = 8'h04;
    ring.outgoing[3] = 8'hFF;
    ring.outgoing[4] = 8'hFF;
    ring.outgoing[5] = 8'hFF;
    ring_send(6);
    ring_idle(RING_WAIT);
    ring_quiet("after a short write request");
    ring_send(2);
    ring_idle(RING_WAIT);
    ring_quiet("after a short read request");
    check_register(STREAM_ENABLE, 0);
    ring.outgoing[0] = {NODE_ID, 2'd0, 2'd0};
    ring.outgoing[1] = 8'h00;
    ring.outgoing[2] = 8'h00;
    ring.outgoing[3] = 8'h12;
    ring.outgoing[4] = 8'h34;
    ring_send(5);
    ring_idle(RING_WAIT);
    ring.take_arrival(found, length, launched, bytes);
    if (!found || length != 5 || bytes[0] != {NODE_ID, 2'd2, 2'd0} || {bytes[1], bytes[2], bytes[3], bytes[4]} != {8'h01, 8'(tiles), 16'hDFE0}) begin
      fail($sformatf("a read of ID with two extra bytes gave %0d bytes from %02h", length, bytes[0]));
    end

    // a packet that meets a response is dropped
    fork
      ring_access(0, ID, 0, 0, status, value);
      begin
        wait (ring.byte_index == 2);
        wait (ring.byte_index == -1);
        while (!ring_out_valid) @(negedge clk_ring);
        ring.outgoing[0] = {NODE_ID ^ 4'h4, 2'd0, 2'd0};
        ring.outgoing[1] = 8'h00;
        ring.outgoing[2] = 8'h00;
        ring_send(3);
      end
    join
    ring_idle(RING_WAIT);
    ring_quiet("after a packet that met a response");

    // queue drops, with traffic for the counters
    configure();
    converter_start(params[P_PLAY_WORDS]);
    write_register(SNAPSHOT, 0);
    first_time = $realtime;
    read_register(CYCLE_COUNT, first_cycles);
    check_drops();
    write_register(SNAPSHOT, 0);
    read_register(CYCLE_COUNT, last_cycles);
    if (real'(last_cycles - first_cycles) < ($realtime - first_time) / core_period - 200
        || real'(last_cycles - first_cycles) > ($realtime - first_time) / core_period + 200) begin
      fail($sformatf("CYCLE_COUNT advanced by %0d over %0.1f ns", last_cycles - first_cycles, $realtime - first_time));
    end
    wait_word(event_word(1));
    read_register(stream_register(0, SAMPLE_COUNT), value);
    if (value < event_word(2) || value > event_word(3)) begin
      fail($sformatf("stream 0 SAMPLE_COUNT is %0d, expected %0d to %0d", value, event_word(2), event_word(3)));
    end

    // sticky status
    finish_ring_status();
    finish_case();
  endtask

  // CONTEXT REGISTERS
  // Each register of each context gets its own value, with every unstored bit set, before any other write of the run.
  // CONTROL is written first and the low bits of the later writes differ from it, so a write that also lands in CONTROL
  // shows, as does any later write, mapped or not, that reaches a context.
  function automatic logic [31:0] context_value(input int tile, input int hypothesis, input logic [15:0] offset);
    int k;
    k = 8 * tile + hypothesis;
    case (offset)
      LAG: return 32'hFFFF_E002 | 32'(16 + 32 * k);
      WINDOW: return 32'hFFFF_F002 | 32'(24 + 16 * k);
      THRESHOLD: return 32'hABCD_FE02 | 32'(4 * k);
      default: return 32'hFFFF_FFFC | 32'(1 + 2 * (k % 2));
    endcase
  endfunction

  task automatic write_context_registers();
    for (int t = 0; t < tiles; t++) begin
      for (int h = 0; h < 8; h++) begin
        write_register(context_register(t, h, CONTROL), context_value(t, h, CONTROL));
      end
    end
    for (int t = 0; t < tiles; t++) begin
      for (int h = 0; h < 8; h++) begin
        write_register(context_register(t, h, LAG), context_value(t, h, LAG));
        write_register(context_register(t, h, WINDOW), context_value(t, h, WINDOW));
        write_register(context_register(t, h, THRESHOLD), context_value(t, h, THRESHOLD));
      end
    end
  endtask

  task automatic check_context_registers();
    for (int t = 0; t < tiles; t++) begin
      check_register(tile_register(t, TILE_STREAM), 0);
      for (int h = 0; h < 8; h++) begin
        check_register(context_register(t, h, LAG), context_value(t, h, LAG) & 32'h1FF8);
        check_register(context_register(t, h, WINDOW), context_value(t, h, WINDOW) & 32'h0FF8);
        check_register(context_register(t, h, THRESHOLD), context_value(t, h, THRESHOLD) & 32'hFFFF);
        check_register(context_register(t, h, CONTROL), context_value(t, h, CONTROL) & 32'h3);
      end
    end
  endtask

  // Unmapped offsets in the space of every tile number, unaligned addresses, and addresses above the tile space whose
  // low bits name a mapped register.
  task automatic check_unmapped_tiles();
    int status;
    logic [31:0] ignored;
    for (int t = 0; t < 8; t++) begin
      ring_access(1, tile_register(t, t % 2 ? 16'h180 + 16'(t * 12) : 16'h004 + 16'(t * 36)), '1, 2, status, ignored);
      ring_access(1, context_register(t, 7 - t, LAG) + 16'(1 + t % 3), '1, 2, status, ignored);
      ring_access(1, 16'h2000 * 16'(1 + t % 7) + context_register(t % 4, t, 16'(4 * (t % 3))) - 16'h1000, '1, 2, status, ignored);
      if (t >= tiles) begin
        ring_access(1, tile_register(t, TILE_STREAM), '1, 2, status, ignored);
        ring_access(1, context_register(t, 2 * t % 8, t % 2 ? LAG : CONTROL), '1, 2, status, ignored);
      end
    end
  endtask

  // QUEUE DROPS
  // At the input rate every tile is overloaded by its eight contexts, so each stream drops samples. The tiles are
  // rotated over the streams so that every tile drops on every stream once, and STATUS.DROP is read per stream.
  task automatic check_drops();
    logic [31:0] value;
    for (int rotation = 0; rotation < 4; rotation++) begin
      for (int t = 0; t < tiles; t++) begin
        write_register(tile_register(t, TILE_STREAM), 32'((t + rotation) % 4));
      end
      write_register(STATUS, 32'hF);
      ring_idle(event_word(5));
      read_register(STATUS, value);
      if (value[3:0] != 4'hF) begin
        fail($sformatf("STATUS reads %08h with the tiles on streams rotated by %0d, DROP of every stream expected", value,
                       rotation));
      end
    end
  endtask


  // The case's STATUS bit stays set once the traffic has stopped: a write of zero keeps it and a write of one clears it.
  task automatic finish_ring_status();
    logic [31:0] value;
    logic [31:0] bit_mask;
    while (!converter.finished()) begin
      @(negedge clk_converter);
    end
    #(params[P_DRAIN_NS] * 1.0);
    bit_mask = 32'h1 << event_word(4);
    read_register(STATUS, value);
    if ((value & bit_mask) == 0) begin
      fail($sformatf("STATUS reads %08h without bit %0d", value, event_word(4)));
    end
    write_register(STATUS, ~bit_mask);
    read_register(STATUS, value);
    if ((value & bit_mask) == 0) begin
      fail("a write of zero cleared a STATUS bit");
    end
    write_register(STATUS, bit_mask);
    read_register(STATUS, value);
    if ((value & bit_mask) != 0) begin
      fail("a write of one did not clear a STATUS bit");
    end
  endtask

  // CONFIGURATION WHILE RUNNING
  task automatic write_at(input int word, input logic [15:0] address, input logic [31:0] data, input string what);
    wait_word(word);
    write_register(address, data);
    check_late(word, params[P_EVENT_LATE_SHORT], what);
  endtask

  task automatic test_config();
    int tile;
    int hypothesis;
    int overloaded;
    int pulse_start;
    logic [31:0] value;
    standard_start();

    // an overloaded tile keeps one context
    overloaded = event_word(12);
    wait_word(event_word(10));
    for (int h = 1; h < 8; h++) begin
      write_register(context_register(overloaded, h, CONTROL), 0);
    end
    check_late(event_word(10), params[P_EVENT_LATE], "the context disables");
    wait_word(event_word(11));
    read_register(STATUS, value);
    if (!value[event_word(13)]) begin
      fail($sformatf("STATUS reads %08h without DROP of stream %0d", value, event_word(13)));
    end
    write_register(STATUS, 32'h1 << event_word(13));
    read_register(STATUS, value);
    if (value[3:0] != 0) begin
      fail($sformatf("STATUS reads %08h after DROP was cleared", value));
    end

    // a threshold rewrite restarts nothing
    write_at(event_word(7), context_register(event_word(8) >> 4, event_word(8) & 7, THRESHOLD), event_word(9),
             "the threshold write");

    // a tile near its load limit takes a fifth context for the time of one write, so its queue backs up
    tile = event_word(15) >> 4;
    hypothesis = event_word(15) & 7;
    write_at(event_word(14), context_register(tile, hypothesis, CONTROL), 1, "the fifth context enable");
    pulse_start = converter.position;
    write_register(context_register(tile, hypothesis, CONTROL), 0);
    check_late(pulse_start, params[P_EVENT_LATE_SHORT], "the fifth context disable");

    // a context enabled on noise, then its window changed
    tile = event_word(1) >> 4;
    hypothesis = event_word(1) & 7;
    wait_word(event_word(0));
    write_register(context_register(tile, hypothesis, LAG), event_word(2));
    write_register(context_register(tile, hypothesis, WINDOW), event_word(3));
    write_register(context_register(tile, hypothesis, THRESHOLD), event_word(4));
    write_register(context_register(tile, hypothesis, CONTROL), 1);
    check_late(event_word(0), params[P_EVENT_LATE], "the context enable");
    write_at(event_word(5), context_register(tile, hypothesis, WINDOW), event_word(6), "the window change");
    finish_case();
  endtask

  // REMAP AND DISABLES
  task automatic test_remap();
    standard_start();

    // a tile disabled during an excursion
    write_at(event_word(6), TILE_ENABLE, event_word(13), "the tile disable");
    wait_word(event_word(7));
    baseband.epoch = 1;
    write_at(event_word(7), TILE_ENABLE, event_word(5), "the tile enable");

    // a tile disabled with a report pending, while baseband_ready is low
    wait_word(event_word(0));
    baseband.set_ready(2, 0, 1, 0);
    write_at(event_word(1), TILE_ENABLE, event_word(2), "the second tile disable");
    wait_word(event_word(3));
    restore_ready();
    wait_word(event_word(4));
    baseband.epoch = 2;
    write_at(event_word(4), TILE_ENABLE, event_word(5), "the second tile enable");

    // a tile remapped with samples queued
    write_at(event_word(8), tile_register(event_word(9), TILE_STREAM), event_word(10), "the remap");

    // a stream disabled during its read-out
    write_at(event_word(11), STREAM_ENABLE, event_word(12), "the stream disable");
    finish_case();
  endtask

  // SHORT RESETS
  // A point gives the word taken at the edge before its pulse and the pulse's offset and width in ps from that edge.
  localparam int P_PULSE_POINT = 4;

  // The driver moves its position at the falling edge, so at a rising edge the word on the port is the one before it.
  task automatic wait_taken(input int word);
    do begin
      @(posedge clk_converter);
    end while (converter.position - 1 < word);
    if (converter.position - 1 != word) begin
      fail($sformatf("word %0d was taken before the bench reached it", word));
    end
  endtask

  task automatic test_reset_converter_short();
    int point;
    standard_start();
    for (int k = 0; k < event_word(0); k++) begin
      point = P_PULSE_POINT + 4 * k;
      wait_taken(event_word(point));
      baseband.epoch = k + 1;
      #(event_word(point + 1) / 1000.0);
      rst_converter_n = 0;
      #(event_word(point + 2) / 1000.0);
      rst_converter_n = 1;

      // the restart word of the case is the one taken at the third edge
      repeat (3) @(posedge clk_converter);
      if (converter.position - 1 != event_word(point + 3)) begin
        fail($sformatf("pulse %0d: word %0d is taken at the third edge after it, the case has %0d", k,
                       converter.position - 1, event_word(point + 3)));
      end
    end
    finish_case();
  endtask

  // The capture report of each sequence and its read-out header must leave within a set number of words after the
  // restart, and the epoch moves on at that word. A point gives E0, the pulse's offset from it in ps and the restart
  // word, and all pulses have the same width.
  task automatic test_reset_converter_fetch();
    int point;
    int restart;
    standard_start();
    baseband.set_ready(baseband.READY_PERIODIC, 0, 1, event_word(2));
    restart = 0;
    for (int k = 0; k < event_word(0); k++) begin
      point = P_PULSE_POINT + 3 * k;
      wait_word(restart + event_word(1));
      baseband.epoch = 2 * k + 1;
      wait_taken(event_word(point));
      baseband.epoch = 2 * k + 2;
      #(event_word(point + 1) / 1000.0);
      rst_converter_n = 0;
      #(event_word(3) / 1000.0);
      rst_converter_n = 1;

      repeat (3) @(posedge clk_converter);
      if (converter.position - 1 != event_word(point + 2)) begin
        fail($sformatf("pulse %0d: word %0d is taken at the third edge after it, the case has %0d", k,
                       converter.position - 1, event_word(point + 2)));
      end
      restart = event_word(point + 2);
    end
    wait_word(restart + event_word(1));
    baseband.epoch = 2 * event_word(0) + 1;
    finish_case();
  endtask

  // HELD CAPTURE AROUND A RESTART
  // A point gives E0, the restart word, the kind of hold and the end of the hold in ps after E0. The hold starts a fixed
  // number of words before E0.
  localparam int HOLD_RESET = 0;
  localparam int HOLD_READY = 1;

  task automatic test_restart_capture();
    int point;
    int kind;
    int previous_kind;
    standard_start();
    busy_seen = '{default: 0};
    previous_kind = HOLD_RESET;
    for (int k = 0; k < event_word(0); k++) begin
      point = P_PULSE_POINT + 4 * k;
      kind = event_word(point + 2);
      wait_word(event_word(point) - event_word(1));
      check_capture_flags(4'b0001, previous_kind == HOLD_READY, $sformatf("before point %0d", k));
      if (kind == HOLD_RESET) begin
        @(negedge clk_baseband);
        rst_baseband_n = 0;
      end else begin
        baseband.set_ready(baseband.READY_LOW, 0, 1, 0);
      end
      baseband.epoch = k + 1;

      wait_taken(event_word(point));
      fork
        begin
          #(event_word(2) / 1000.0);
          rst_converter_n = 0;
          #(event_word(3) / 1000.0);
          rst_converter_n = 1;
          repeat (3) @(posedge clk_converter);
          if (converter.position - 1 != event_word(point + 1)) begin
            fail($sformatf("point %0d: word %0d is taken at the third edge after the pulse, the case has %0d", k,
                           converter.position - 1, event_word(point + 1)));
          end
        end
        begin
          #(event_word(point + 3) / 1000.0);
          if (kind == HOLD_RESET) begin
            release_baseband();
          end else begin
            restore_ready();
          end
        end
      join
      previous_kind = kind;
    end

    // the last read-out ends at a baseband reset
    while (!converter.finished()) begin
      @(negedge clk_converter);
    end
    @(negedge clk_baseband);
    rst_baseband_n = 0;
    repeat (4) @(negedge clk_baseband);
    release_baseband();
    check_capture_flags(4'b0001, previous_kind == HOLD_READY, "at the end");
    finish_case();
  endtask

  // BASEBAND RESET WHILE A READ-OUT WAITS
  // A point gives the hold word, the stop word, the word to play to after the check, the reports of streams 0 and 1
  // and the read-outs of stream 0 that must have left by the check, and whether stream 0 is then disabled, with the
  // value written to STREAM_ENABLE.
  localparam int P_WAIT_POINT = 4;

  task automatic test_reset_baseband_wait();
    int point;
    int headers;
    real released;
    standard_start();
    for (int k = 0; k < event_word(0); k++) begin
      point = P_WAIT_POINT + 8 * k;
      wait_word(event_word(point));
      @(negedge clk_baseband);
      rst_baseband_n = 0;
      baseband.epoch = 2 * k + 1;
      while (!converter.finished()) begin
        @(negedge clk_converter);
      end
      if (converter.position != event_word(point + 1)) begin
        fail($sformatf("point %0d: the converter stopped at word %0d, the case has %0d", k, converter.position,
                       event_word(point + 1)));
      end
      #(event_word(2) * 1.0);
      release_baseband();
      released = $realtime;

      headers = -1;
      if (event_word(point + 6)) begin
        #(event_word(3) * 1.0);
        headers = baseband.readouts_started[0];
        write_register(STREAM_ENABLE, event_word(point + 7));
      end
      #(released + event_word(1) - $realtime);
      if (baseband.reports_by_stream[0] != event_word(point + 3) || baseband.reports_by_stream[1] != event_word(point + 4)
          || baseband.readouts_started[0] != event_word(point + 5)) begin
        fail($sformatf("point %0d: %0.1f us after the baseband reset, with the converter stopped, %0d reports of stream 0, %0d of stream 1 and %0d read-outs of stream 0 have left, expected %0d, %0d and %0d",
                       k, event_word(1) / 1000.0, baseband.reports_by_stream[0], baseband.reports_by_stream[1],
                       baseband.readouts_started[0], event_word(point + 3), event_word(point + 4), event_word(point + 5)));
      end
      if (headers >= 0 && baseband.readouts_started[0] != headers) begin
        fail($sformatf("point %0d: %0d read-outs of stream 0 started after the write that disables it", k,
                       baseband.readouts_started[0] - headers));
      end
      baseband.epoch = 2 * k + 2;
      converter.play(converter.position, event_word(point + 2));
    end
    finish_case();
  endtask

  // DISABLE AROUND A HELD CAPTURE
  // A point gives the stop word and the end of the hold in ps after the last byte of the disable write. The hold starts
  // a fixed number of words before the stop.
  task automatic test_disable_capture();
    int point;
    standard_start();
    busy_seen = '{default: 0};
    for (int k = 0; k < event_word(0); k++) begin
      point = P_PULSE_POINT + 2 * k;
      wait_word(event_word(point) - event_word(1));
      check_capture_flags(4'b0001, 0, $sformatf("before point %0d", k));
      @(negedge clk_baseband);
      rst_baseband_n = 0;
      baseband.epoch = k + 1;
      while (!converter.finished()) begin
        @(negedge clk_converter);
      end

      fork
        write_register(STREAM_ENABLE, event_word(3) & ~32'h1);
        begin
          wait (ring.byte_index == 6);
          #(event_word(point + 1) / 1000.0);
          release_baseband();
        end
      join
      #(event_word(2) * 1.0);
      write_register(STREAM_ENABLE, event_word(3));
      converter.play(converter.position, k + 1 < event_word(0) ? event_word(point + 2) : params[P_WORD_COUNT]);
    end

    // the last read-out ends at a baseband reset
    while (!converter.finished()) begin
      @(negedge clk_converter);
    end
    @(negedge clk_baseband);
    rst_baseband_n = 0;
    repeat (4) @(negedge clk_baseband);
    release_baseband();
    check_capture_flags(4'b0001, 0, "at the end");
    finish_case();
  endtask

  task automatic test_reset_short();
    int point;
    int segment;
    real offset;
    real width;
    segment = 0;
    standard_start();
    for (int k = 0; k < event_word(0); k++) begin
      point = P_PULSE_POINT + 4 * k;
      if (event_word(point) != segment) begin
        fail($sformatf("pulse %0d belongs to segment %0d, the run is in %0d", k, event_word(point), segment));
      end
      wait_taken(event_word(point + 1));
      offset = (event_word(point + 2) & 32'hFFFF) / 1000.0;
      width = event_word(point + 3) / 1000.0;
      if (event_word(point + 2) >> 16 == 0) begin
        @(posedge clk_baseband);
        #(offset);
        rst_baseband_n = 0;
        #(width);
        rst_baseband_n = 1;
        continue;
      end

      baseband.abort_window = 1;
      baseband.abort_seen = 0;
      @(posedge clk_core);
      #(offset);
      rst_core_n = 0;
      #(width);
      rst_core_n = 1;
      repeat (400) @(negedge clk_core);
      baseband.close_check("after a short core reset");
      if (!baseband.abort_seen) begin
        fail("a short core reset closed no packet with an abort beat");
      end
      check_register(STREAM_ENABLE, 0);
      check_register(TILE_ENABLE, 0);
      check_register(STATUS, 0);
      check_register(stream_register(0, RATE), 32'h0200_0000);
      check_register(stream_register(0, READOUT_LENGTH), 0);
      check_register(context_register(0, 0, CONTROL), 0);
      baseband.abort_window = 0;

      // the traffic again from word 0
      @(negedge clk_converter);
      rst_converter_n = 0;
      converter.halt();
      configure();
      segment++;
      baseband.epoch = segment;
      converter_start(segment == event_word(1) - 1 ? params[P_SECOND_PLAY_WORDS] : params[P_PLAY_WORDS]);
    end
    if (segment != event_word(1) - 1) begin
      fail($sformatf("the run ends in segment %0d of %0d", segment, event_word(1)));
    end
    finish_case();
  endtask

  // DOUBLE BASEBAND RESET
  // Each point stalls the baseband from its first word and, after its pulse word, gives two pulses of rst_baseband_n
  // that end just before a time T at which clk_core and clk_baseband rise on the same picosecond. The pulses are placed
  // there because only at such an edge can the baseband synchronizer still take the acknowledge of the first flush
  // while the core side clears it. baseband_ready is high again from the end of the first pulse.
  localparam int P_DOUBLE_POINT = 5;

  real core_rose_at;
  real baseband_rose_at;

  always @(posedge clk_core) core_rose_at = $realtime;
  always @(posedge clk_baseband) baseband_rose_at = $realtime;

  function automatic longint picoseconds(input real time_ns);
    return longint'($floor(time_ns * 1000.0 + 0.5));
  endfunction

  // First time from the clock origin, in ps and not before earliest (absolute, in ns), at which both clocks rise on the
  // same picosecond. A core edge that falls on a half picosecond can round either way, so it is passed over.
  function automatic longint coincidence_after(input real earliest);
    longint cycle;
    longint baseband_rise;
    real core_ps;
    real core_rise;
    real fraction;
    core_ps = core_period * 1000.0;
    cycle = longint'($ceil(((earliest - clock_origin) * 1000.0 - 230.0) / (BASEBAND_PERIOD * 1000.0)));
    forever begin
      baseband_rise = 230 + cycle * longint'(BASEBAND_PERIOD * 1000.0);
      core_rise = 100.0 + $floor((baseband_rise - 100.0) / core_ps + 0.5) * core_ps;
      fraction = core_rise - $floor(core_rise);
      if ((fraction < 0.49 || fraction > 0.51) && longint'($floor(core_rise + 0.5)) == baseband_rise) begin
        return baseband_rise;
      end
      cycle++;
    end
  endfunction

  task automatic baseband_pulse(input real width, input int point, input string which);
    longint edges;
    edges = baseband.cycle;
    rst_baseband_n = 0;
    #(width);
    rst_baseband_n = 1;
    if (baseband.cycle != edges) begin
      fail($sformatf("point %0d: the %s pulse holds a rising edge of clk_baseband", point, which));
    end
  endtask

  task automatic test_reset_baseband_double();
    int point;
    real gap;
    longint target;
    real coincident;
    real second_start;
    standard_start(event_word(1));
    for (int k = 0; k < event_word(0); k++) begin
      point = P_DOUBLE_POINT + 4 * k;
      wait_word(event_word(point));
      baseband.set_ready(2, 0, 1, 0);
      wait_word(event_word(point + 1));
      check_late(event_word(point + 1), 8, $sformatf("pulse pair %0d", k));
      gap = event_word(point + 2) / 1000.0;

      // coincident edges
      target = coincidence_after($realtime + gap + 2.0);
      if (target != event_word(point + 3)) begin
        fail($sformatf("point %0d: the coincident edges are at %0.3f ns from the clock origin, the case planned %0.3f ns",
                       k, target / 1000.0, event_word(point + 3) / 1000.0));
      end
      coincident = clock_origin + target / 1000.0;
      second_start = coincident - event_word(4) / 1000.0;

      // pulse pair
      #(second_start - gap - event_word(2) / 1000.0 - $realtime);
      baseband_pulse(event_word(2) / 1000.0, k, "first");
      restore_ready();
      #(second_start - $realtime);
      baseband_pulse(event_word(3) / 1000.0, k, "second");

      // Both clocks must have risen at T, or the point would pass without the alignment it is there for.
      #(coincident + 0.05 - $realtime);
      if (picoseconds(core_rose_at) != picoseconds(coincident) || picoseconds(baseband_rose_at) != picoseconds(coincident)) begin
        fail($sformatf("point %0d: clk_core rose at %0.3f ns and clk_baseband at %0.3f ns, not both at %0.3f ns",
                       k, core_rose_at, baseband_rose_at, coincident));
      end
    end
    $display("%0d pulse pairs, gaps %0d to %0d ps, coincident edges %0.3f to %0.3f us from the clock origin",
             event_word(0), event_word(P_DOUBLE_POINT + 2), event_word(P_DOUBLE_POINT + 4 * event_word(0) - 2),
             event_word(P_DOUBLE_POINT + 3) / 1.0e6, event_word(P_DOUBLE_POINT + 4 * event_word(0) - 1) / 1.0e6);
    finish_case();
  endtask

  // CONTEXT ENABLE CHURN
  localparam int P_CHURN_WRITE = 8;

  task automatic test_context_enable();
    logic [31:0] updates;
    standard_start();
    for (int k = 0; k < event_word(0); k++) begin
      write_at(event_word(P_CHURN_WRITE + 2 * k), context_register(0, 0, CONTROL), 0, "the context disable");
      write_at(event_word(P_CHURN_WRITE + 2 * k + 1), context_register(0, 0, CONTROL), 1, "the context enable");
    end
    while (!converter.finished()) begin
      @(negedge clk_converter);
    end
    #(params[P_DRAIN_NS] * 1.0);
    write_register(SNAPSHOT, 1);
    read_register(UPDATE_COUNT, updates);
    if (updates < event_word(1) || updates > event_word(2)) begin
      fail($sformatf("UPDATE_COUNT of tile 0 is %0d, expected %0d to %0d", updates, event_word(1), event_word(2)));
    end
    finish_case();
  endtask

  // CASES
  task automatic run_case();
    load_case();
    if (total_errors() > 0) begin
      $display("BENCH FAIL %s: the case could not be loaded", test_name);
      $finish;
    end
    $display("CASE %s from %0.3f us", test_name, clock_origin / 1000.0);
    fork
      watchdog(case_number);
    join_none
    case (test_name)
      "workload": test_workload();
      "mix": test_mix();
      "load": test_load();
      "reset_converter": test_reset_converter();
      "reset_core": test_reset_core();
      "reset_baseband": test_reset_baseband();
      "reset_ring": test_reset_ring();
      "backpressure": test_backpressure();
      "ring": test_ring();
      "config": test_config();
      "remap": test_remap();
      "reset_converter_short": test_reset_converter_short();
      "reset_converter_fetch": test_reset_converter_fetch();
      "restart_capture": test_restart_capture();
      "reset_baseband_wait": test_reset_baseband_wait();
      "disable_capture": test_disable_capture();
      "reset_short": test_reset_short();
      "context_enable": test_context_enable();
      "reset_baseband_double": test_reset_baseband_double();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  endtask

  // MAIN
  // +test= names one case or several joined by +, which play in that order in one simulation.
  initial begin
    string test_list;
    string names [$];
    int first;
    errors = 0;
    tiles = 4;
    case_number = 0;
    failed_cases = "";
    for (int k = 0; k < PARAM_WORDS; k++) begin
      params[k] = 0;
    end
    if (!$value$plusargs("test=%s", test_list)) begin
      test_list = "mix";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 0;
    end
    baseband.trace = $test$plusargs("trace");
    first = 0;
    for (int k = 0; k <= test_list.len(); k++) begin
      if (k == test_list.len() || test_list[k] == "+") begin
        names.push_back(test_list.substr(first, k - 1));
        first = k + 1;
      end
    end

    foreach (names[k]) begin
      if (k > 0) begin
        next_case();
      end
      case_number = k;
      test_name = names[k];
      run_case();
    end
    if (failed_cases == "") begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL%s", failed_cases);
    end
    $finish;
  end

endmodule
