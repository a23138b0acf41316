// Baseband sink with programmable ready patterns, and the checker of every beat against the expected packets.
module baseband_monitor #(
  parameter int EXPECT_DEPTH = 1 << 16,
  parameter int SAMPLE_DEPTH = 1 << 17
) (
  input  logic        clk_baseband,
  input  logic        rst_baseband_n,
  input  logic        baseband_valid,
  input  logic [63:0] baseband_data,
  input  logic        baseband_last,
  input  logic [3:0]  baseband_user,
  output logic        baseband_ready
);

  // READY PATTERNS
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_PERIODIC = 3;

  // EXPECTED ENTRY FIELDS
  localparam int KIND_REPORT = 1;
  localparam int KIND_READOUT = 2;
  localparam int END_COMPLETE = 0;
  localparam int END_OVERRUN = 1;
  localparam int END_STOPPED = 2;
  localparam int END_ABORT = 3;
  localparam int END_CUT = 4;

  logic [63:0] expected [0:EXPECT_DEPTH-1];
  logic [31:0] samples [0:SAMPLE_DEPTH-1];
  int sample_base [4];
  int sample_limit [4];           // samples held in the table for each stream

  int report_queue [256][$];      // entry offsets by {stream, tile, context}
  int readout_queue [4][$];       // entry offsets by stream

  int errors;
  bit trace;                      // print every beat
  int epoch;                      // advanced by the scenario at its events
  bit abort_window;               // abort beats are allowed
  bit abort_seen;
  int ready_mode;
  int ready_percent;
  int ready_high_cycles;
  int ready_low_cycles;
  logic [31:0] random_state;
  longint cycle;
  int reset_edges;
  int release_edges;
  bit reset_seen;                 // rst_baseband_n sampled low
  bit reset_pulsed;               // rst_baseband_n fell since the last rising edge
  bit checking;                   // the first reset has been released

  // Counts for the summary
  int beats;
  int reports_matched;
  int reports_skipped;
  int readouts_done;
  int readout_endings [5];
  int aborts;
  int open_readouts;
  int missing_reports [8];        // optional reports of each tile that never came
  logic [3:0] overrun_streams;    // streams whose read-out ended with an overrun
  int most_open_readouts;
  int captures_started [4];       // matched reports with the capture started flag
  int captures_busy [4];
  int reports_by_stream [4];      // matched reports
  int readouts_started [4];       // matched read-out headers

  // Packet in progress
  bit report_open;
  logic [1:0] report_stream;
  logic [63:0] report_beats [0:2];
  int report_count;
  real report_opened_at;
  real released_at;               // last rise of rst_baseband_n
  bit readout_open [4];
  int readout_entry [4];
  logic [31:0] readout_start [4];
  int readout_sent [4];           // sample beats so far

  // Last offered beat, for the hold rule
  bit offered;
  bit moved;
  logic [63:0] offered_data;
  logic offered_last;
  logic [3:0] offered_user;

  initial begin
    trace = 0;
    rearm();
  end

  // Start state, also between the cases of a run while the clocks stand still
  function automatic void rearm();
    baseband_ready = 1;
    errors = 0;
    epoch = 0;
    abort_window = 0;
    abort_seen = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    ready_high_cycles = 1;
    ready_low_cycles = 0;
    random_state = 32'h1;
    cycle = 0;
    reset_edges = 0;
    release_edges = 0;
    reset_seen = 0;
    reset_pulsed = 0;
    checking = 0;
    beats = 0;
    reports_matched = 0;
    reports_skipped = 0;
    readouts_done = 0;
    aborts = 0;
    open_readouts = 0;
    overrun_streams = 0;
    most_open_readouts = 0;
    report_open = 0;
    report_count = 0;
    report_opened_at = 0;
    released_at = 0;
    final_checked = 0;
    offered = 0;
    moved = 0;
    for (int s = 0; s < 4; s++) begin
      readout_open[s] = 0;
      sample_base[s] = 0;
      sample_limit[s] = 0;
      captures_started[s] = 0;
      captures_busy[s] = 0;
      reports_by_stream[s] = 0;
      readouts_started[s] = 0;
    end
    for (int k = 0; k < 5; k++) begin
      readout_endings[k] = 0;
    end
    for (int t = 0; t < 8; t++) begin
      missing_reports[t] = 0;
    end
    for (int key = 0; key < 256; key++) begin
      report_queue[key].delete();
    end
    for (int s = 0; s < 4; s++) begin
      readout_queue[s].delete();
    end
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t baseband: %s", $time, text);
    end
  endfunction

  // LOADING
  task automatic load_expected(input string path, input int count);
    int offset;
    logic [63:0] descriptor;
    if (count > EXPECT_DEPTH) begin
      fail($sformatf("%0d expected words do not fit", count));
      return;
    end
    if (count > 0) begin
      $readmemh(path, expected, 0, count - 1);
    end
    offset = 0;
    while (offset < count) begin
      descriptor = expected[offset];
      if (descriptor[63:60] == KIND_REPORT) begin
        report_queue[{descriptor[59:58], descriptor[54:52], descriptor[57:55]}].push_back(offset);
        offset += 4;
      end else if (descriptor[63:60] == KIND_READOUT) begin
        readout_queue[descriptor[59:58]].push_back(offset);
        offset += 3;
      end else begin
        fail($sformatf("expected word %0d is no entry: %016h", offset, descriptor));
        return;
      end
    end
  endtask

  task automatic load_samples(input string path, input int count);
    if (count > SAMPLE_DEPTH) begin
      fail($sformatf("%0d samples do not fit", count));
      return;
    end
    if (count > 0) begin
      $readmemh(path, samples, 0, count - 1);
    end
  endtask

  function automatic void set_ready(input int mode, input int percent, input int high_cycles, input int low_cycles);
    ready_mode = mode;
    ready_percent = percent;
    ready_high_cycles = high_cycles;
    ready_low_cycles = low_cycles;
  endfunction

  function automatic void seed_ready(input int seed);
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  // ENTRY TESTS
  function automatic bit entry_optional(input int offset);
    return expected[offset][51];
  endfunction

  function automatic bit entry_in_epoch(input int offset);
    logic [63:0] descriptor;
    descriptor = expected[offset];
    return epoch >= int'(descriptor[39:32]) && epoch <= int'(descriptor[47:40]);
  endfunction

  function automatic bit entry_expired(input int offset);
    return epoch > int'(expected[offset][47:40]);
  endfunction

  // A read-out entry gives the table position of sample 0 of its sequence in bits 62 to 48 of its information word, so
  // that a stream restarted in the middle of the table is checked against its own samples.
  function automatic logic [31:0] sample_at(input int stream, input logic [31:0] index, input int sequence_start = 0);
    if (sequence_start + index >= sample_limit[stream]) begin
      fail($sformatf("stream %0d sample %0d is beyond the %0d samples of the table", stream, sequence_start + index,
                     sample_limit[stream]));
      return 'x;
    end
    return samples[sample_base[stream] + sequence_start + index];
  endfunction

  // REPORT CHECK
  function automatic void match_report(input logic [63:0] beat0, input logic [63:0] beat1, input logic [63:0] beat2);
    logic [7:0] key;
    int offset;
    logic [63:0] mask;
    key = {beat0[59:58], beat0[54:52], beat0[57:55]};
    if (beat0[49:38] != 0 || beat2[4:0] != 0) begin
      fail($sformatf("report %016h %016h %016h has bits set that are listed zero", beat0, beat1, beat2));
    end
    while (report_queue[key].size() > 0) begin
      offset = report_queue[key][0];
      mask = expected[offset][50] ? ~(64'h3 << 50) : '1;
      if (entry_in_epoch(offset) && ((beat0 ^ expected[offset + 1]) & mask) == 0 && beat1 == expected[offset + 2]
          && beat2 == expected[offset + 3]) begin
        void'(report_queue[key].pop_front());
        reports_matched++;
        captures_started[key[7:6]] += beat0[51];
        captures_busy[key[7:6]] += beat0[50];
        reports_by_stream[key[7:6]]++;
        return;
      end
      if (!entry_optional(offset) && !entry_expired(offset)) begin
        break;
      end
      if (!entry_optional(offset)) begin
        fail($sformatf("stream %0d tile %0d context %0d report %016h %016h did not come before its event", key[7:6], key[5:3],
                       key[2:0], expected[offset + 1], expected[offset + 2]));
      end
      void'(report_queue[key].pop_front());
      reports_skipped++;
      missing_reports[key[5:3]]++;
    end
    if (report_queue[key].size() > 0) begin
      offset = report_queue[key][0];
      fail($sformatf("stream %0d tile %0d context %0d report %016h %016h %016h, expected %016h %016h %016h",
                     key[7:6], key[5:3], key[2:0], beat0, beat1, beat2,
                     expected[offset + 1], expected[offset + 2], expected[offset + 3]));
    end else begin
      fail($sformatf("stream %0d tile %0d context %0d report %016h %016h %016h, none expected",
                     key[7:6], key[5:3], key[2:0], beat0, beat1, beat2));
    end
  endfunction

  // READ-OUT CHECK
  function automatic void readout_header(input int stream, input logic [63:0] beat);
    int offset;
    logic [63:0] range;
    logic [63:0] information;
    logic [31:0] start;
    start = beat[31:0];
    if (beat[63:60] != 4'h2 || beat[59:58] != stream || beat[56:32] != 0) begin
      fail($sformatf("stream %0d read-out starts with %016h, not a header", stream, beat));
    end
    while (readout_queue[stream].size() > 0) begin
      offset = readout_queue[stream][0];
      range = expected[offset + 1];
      information = expected[offset + 2];
      if (entry_in_epoch(offset) && start >= range[31:0] && start <= range[63:32] && beat[57] == information[63]) begin
        void'(readout_queue[stream].pop_front());
        readout_open[stream] = 1;
        readout_entry[stream] = offset;
        readout_start[stream] = start;
        readout_sent[stream] = 0;
        readouts_started[stream]++;
        open_readouts++;
        if (open_readouts > most_open_readouts) begin
          most_open_readouts = open_readouts;
        end
        return;
      end
      if (!entry_optional(offset) && !entry_expired(offset)) begin
        break;
      end
      if (!entry_optional(offset)) begin
        fail($sformatf("stream %0d read-out from %0d did not come before its event", stream, range[31:0]));
      end
      void'(readout_queue[stream].pop_front());
    end
    if (readout_queue[stream].size() > 0) begin
      offset = readout_queue[stream][0];
      fail($sformatf("stream %0d read-out header %016h, expected start %0d to %0d, clamped %0d", stream, beat,
                     expected[offset + 1][31:0], expected[offset + 1][63:32], expected[offset + 2][63]));
    end else begin
      fail($sformatf("stream %0d read-out header %016h, none expected", stream, beat));
    end
  endfunction

  function automatic void close_readout(input int stream, input int ending);
    logic [63:0] information;
    information = expected[readout_entry[stream] + 2];
    if (!information[32 + ending]) begin
      fail($sformatf("stream %0d read-out from %0d ends with code %0d after %0d samples, allowed %05b",
                     stream, readout_start[stream], ending, 2 * readout_sent[stream], information[36:32]));
    end
    readout_open[stream] = 0;
    open_readouts--;
    readouts_done++;
    readout_endings[ending]++;
  endfunction

  function automatic void readout_beat(input int stream, input logic [63:0] beat, input logic last);
    logic [63:0] information;
    logic [31:0] index;
    logic [31:0] next_index;
    int length;
    int sequence_start;
    if (!readout_open[stream]) begin
      if (last) begin
        fail($sformatf("stream %0d read-out beat %016h with last and no open packet", stream, beat));
        return;
      end
      readout_header(stream, beat);
      return;
    end
    information = expected[readout_entry[stream] + 2];
    length = information[31:0];
    sequence_start = information[62:48];
    index = readout_start[stream] + 2 * readout_sent[stream];
    if (!last) begin
      if (2 * readout_sent[stream] >= length) begin
        fail($sformatf("stream %0d read-out from %0d sends more than %0d samples", stream, readout_start[stream], length));
      end else if (beat[63:32] !== sample_at(stream, index, sequence_start)
                   || beat[31:0] !== sample_at(stream, index + 1, sequence_start)) begin
        fail($sformatf("stream %0d read-out samples %0d and %0d are %08h %08h, expected %08h %08h", stream, index, index + 1,
                       beat[63:32], beat[31:0], sample_at(stream, index, sequence_start),
                       sample_at(stream, index + 1, sequence_start)));
      end
      readout_sent[stream]++;
      return;
    end
    if (beat[63:60] != 4'h3 || beat[59:58] != stream || beat[55:32] != 0) begin
      fail($sformatf("stream %0d read-out ends with %016h, not a status beat", stream, beat));
    end
    next_index = beat[31:0];
    case (beat[57:56])
      2'd0: begin
        if (2 * readout_sent[stream] != length || next_index != readout_start[stream] + length) begin
          fail($sformatf("stream %0d read-out from %0d completes after %0d of %0d samples with index %0d", stream,
                         readout_start[stream], 2 * readout_sent[stream], length, next_index));
        end
        close_readout(stream, END_COMPLETE);
      end
      2'd1, 2'd2: begin
        if (next_index != index) begin
          fail($sformatf("stream %0d read-out status %016h, the first sample not sent is %0d", stream, beat, index));
        end
        if (beat[57:56] == 2'd1) begin
          overrun_streams[stream] = 1;
        end
        close_readout(stream, beat[57:56] == 2'd1 ? END_OVERRUN : END_STOPPED);
      end
      default: begin
        abort_beat(beat);
        close_readout(stream, END_ABORT);
      end
    endcase
  endfunction

  // ABORT BEATS
  function automatic void abort_beat(input logic [63:0] beat);
    aborts++;
    abort_seen = 1;
    if (!abort_window) begin
      fail($sformatf("abort beat %016h outside a core reset", beat));
    end
    if (beat[31:0] != 0) begin
      fail($sformatf("abort beat %016h has a nonzero index", beat));
    end
  endfunction

  // BEAT INTAKE
  function automatic void take_beat(input logic [63:0] beat, input logic last, input logic [3:0] user);
    int stream;
    bit abort;
    stream = user[1:0];
    abort = last && beat[63:60] == 4'h3 && beat[57:56] == 2'd3;
    beats++;
    if (user[3:2] > 1) begin
      fail($sformatf("beat %016h with user %b", beat, user));
      return;
    end
    if (abort_window && abort_seen && !abort) begin
      fail($sformatf("beat %016h offered after the abort beats of a core reset", beat));
    end

    // Stale beat after a flush. A report's second beat holds the first-crossing index, whose top bits are zero in any
    // run of this bench, so a report header in its place means that the packet lost its last two beats. Outside a core
    // reset, which closes the packet with an abort beat, only a baseband reset removes beats from the FIFO. The first
    // beat was therefore written before the reset that removed the others, and it still left the port after it.
    if (report_open && report_count == 1 && user[3:2] == 0 && beat[63:60] == 4'h1) begin
      fail($sformatf("one-beat report: stream %0d report beat 0 %016h left %0.3f ns after rst_baseband_n rose and is followed by the header %016h of another report, so a beat written before the reset left after it",
                     report_stream, report_beats[0], report_opened_at - released_at, beat));
      report_open = 0;
    end
    if (report_open && (user[3:2] != 0 || stream != report_stream)) begin
      fail($sformatf("beat %016h user %b inside a report packet of stream %0d", beat, user, report_stream));
      report_open = 0;
    end
    if (user[3:2] == 1) begin
      readout_beat(stream, beat, last);
      return;
    end

    if (abort) begin
      if (!report_open) begin
        fail($sformatf("abort beat %016h with no open report packet", beat));
      end
      if (beat[59:58] != stream) begin
        fail($sformatf("abort beat %016h for stream %0d", beat, stream));
      end
      abort_beat(beat);
      report_open = 0;
      return;
    end
    if (!report_open) begin
      if (beat[63:60] != 4'h1) begin
        fail($sformatf("report packet of stream %0d opens with %016h, not a header", stream, beat));
      end
      report_open = 1;
      report_stream = stream;
      report_count = 0;
      report_opened_at = $realtime;
    end
    report_beats[report_count] = beat;
    report_count++;
    if (report_count < 3 && last) begin
      fail($sformatf("report packet of stream %0d ends after %0d beats", stream, report_count));
      report_open = 0;
    end else if (report_count == 3) begin
      report_open = 0;
      if (!last) begin
        fail($sformatf("report packet of stream %0d has no last on its third beat", stream));
      end
      if (report_beats[0][59:58] != stream) begin
        fail($sformatf("report beat %016h under user %b", report_beats[0], user));
      end
      match_report(report_beats[0], report_beats[1], report_beats[2]);
    end
  endfunction

  // Packets open at a baseband reset end without further beats.
  function automatic void baseband_reset_cut();
    report_open = 0;
    for (int s = 0; s < 4; s++) begin
      if (readout_open[s]) begin
        close_readout(s, END_CUT);
      end
    end
  endfunction

  // SINK
  // A pulse on rst_baseband_n between two rising edges restarts the count of release edges as a longer one does.
  always @(posedge clk_baseband) begin
    cycle <= cycle + 1;
    if (!rst_baseband_n) begin
      reset_edges <= reset_edges + 1;
      release_edges <= 0;
      reset_seen <= 1;
    end else if (reset_pulsed) begin
      reset_edges <= 0;
      release_edges <= 1;
      reset_seen <= 1;
    end else begin
      reset_edges <= 0;
      release_edges <= release_edges < 1000 ? release_edges + 1 : release_edges;
      checking <= checking || reset_seen;
    end
    reset_pulsed = 0;
    if (moved) begin
      if (trace) begin
        $display("BEAT %0t %b %b %016h", $time, offered_user, offered_last, offered_data);
      end
      take_beat(offered_data, offered_last, offered_user);
    end
  end

  always @(posedge rst_baseband_n) begin
    released_at = $realtime;
  end

  // A beat judged to move at the next rising edge does not move if the reset falls before that edge.
  always @(negedge rst_baseband_n) begin
    reset_pulsed = 1;
    offered = 0;
    moved = 0;
    baseband_reset_cut();
    #0.05;
    if (checking && baseband_valid) begin
      fail("baseband_valid stays high after rst_baseband_n falls");
    end
  end

  // Outputs are sampled and ready is changed at the falling edge, so the next rising edge moves a beat when both are high.
  // Nothing is judged until the bench's first reset has been released: before that the outputs hold the netlist's start
  // state, which the reset may not yet have reached.
  always @(negedge clk_baseband) begin
    bit in_reset;
    bit next_ready;
    in_reset = (!rst_baseband_n && reset_edges >= 1) || (rst_baseband_n && release_edges <= 2);

    if (checking && in_reset && baseband_valid) begin
      fail("baseband_valid is high while the baseband domain is in reset");
    end
    if (rst_baseband_n && release_edges > 2 && offered && !moved) begin
      if (!baseband_valid || baseband_data !== offered_data || baseband_last !== offered_last || baseband_user !== offered_user) begin
        fail($sformatf("offered beat %016h changed to %016h (valid %b) before it moved", offered_data, baseband_data, baseband_valid));
      end
    end

    random_state = {random_state[30:0], random_state[31] ^ random_state[21] ^ random_state[1] ^ random_state[0]};
    case (ready_mode)
      READY_RANDOM: next_ready = (random_state % 100) < ready_percent;
      READY_LOW: next_ready = 0;
      READY_PERIODIC: next_ready = (cycle % (ready_high_cycles + ready_low_cycles)) < ready_high_cycles;
      default: next_ready = 1;
    endcase
    baseband_ready <= next_ready;

    offered = checking && baseband_valid && !in_reset;
    moved = offered && next_ready;
    offered_data = baseband_data;
    offered_last = baseband_last;
    offered_user = baseband_user;
  end

  function automatic void close_check(input string when);
    if (report_open) begin
      fail($sformatf("a report packet of stream %0d is still open %s", report_stream, when));
    end
    for (int s = 0; s < 4; s++) begin
      if (readout_open[s]) begin
        fail($sformatf("stream %0d read-out from %0d is still open %s", s, readout_start[s], when));
      end
    end
  endfunction

  // FINAL CHECK
  bit final_checked;

  function automatic void final_check();
    int left;
    if (final_checked) begin
      return;
    end
    final_checked = 1;
    for (int s = 0; s < 4; s++) begin
      if (readout_open[s]) begin
        fail($sformatf("stream %0d read-out from %0d is still open after %0d samples", s, readout_start[s], 2 * readout_sent[s]));
      end
      foreach (readout_queue[s][k]) begin
        if (!entry_optional(readout_queue[s][k])) begin
          fail($sformatf("stream %0d read-out from %0d never came", s, expected[readout_queue[s][k] + 1][31:0]));
        end
      end
    end
    if (report_open) begin
      fail("a report packet is still open");
    end
    left = 0;
    for (int key = 0; key < 256; key++) begin
      foreach (report_queue[key][k]) begin
        if (entry_optional(report_queue[key][k])) begin
          missing_reports[key[5:3]]++;
        end else begin
          left++;
          if (left <= 5) begin
            fail($sformatf("stream %0d tile %0d context %0d report %016h %016h never came", key[7:6], key[5:3], key[2:0],
                           expected[report_queue[key][k] + 1], expected[report_queue[key][k] + 2]));
          end
        end
      end
    end
    if (left > 5) begin
      fail($sformatf("%0d expected reports never came", left));
    end
  endfunction

endmodule
