// Four-state simulation in which no control output of the slice may be unknown once its domain's reset has acted.
`timescale 1ns / 1ps

module four_state_tb;

  localparam logic [3:0] NODE_ID = 4'h9;
  localparam int RESPONSE_WAIT = 40;

  // REGISTER MAP
  localparam logic [15:0] TILE_ENABLE = 16'h0008;
  localparam logic [15:0] STREAM_ENABLE = 16'h0004;
  localparam logic [15:0] STATUS = 16'h000C;

  function automatic logic [15:0] context_register(input int tile, input int hypothesis, input logic [15:0] offset);
    return 16'h1000 + 16'h200 * tile + 16'h100 + 16'h10 * hypothesis + offset;
  endfunction

  function automatic logic [15:0] tile_stream_register(input int tile);
    return 16'h1000 + 16'h200 * tile;
  endfunction

  // PORTS OF THE DESIGN
  logic clk_core = 0;
  logic clk_converter = 0;
  logic clk_baseband = 0;
  logic clk_ring = 0;
  logic rst_core_n = 0;
  logic rst_converter_n = 0;
  logic rst_baseband_n = 0;
  logic rst_ring_n = 0;
  logic converter_valid = 0;
  logic [127:0] converter_data = '0;
  logic baseband_valid;
  logic baseband_ready = 1;
  logic [63:0] baseband_data;
  logic baseband_last;
  logic [3:0] baseband_user;
  logic ring_in_valid = 0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [15:0] scan_out;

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
    .ring_node_id    (NODE_ID),
    .scan_enable     (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  // CLOCKS
  always #0.4444 clk_core = !clk_core;
  always #2.0345 clk_converter = !clk_converter;
  always #0.625 clk_baseband = !clk_baseband;
  always #5 clk_ring = !clk_ring;

  // UNKNOWN CHECK
  // Each output is judged from the third edge of its clock after its domain's reset was first asserted.
  int unknowns = 0;
  int baseband_edges = 0;
  int ring_edges = 0;
  int beats = 0;
  int reports = 0;

  function automatic void unknown(input string text);
    unknowns++;
    if (unknowns <= 20) begin
      $display("UNKNOWN %0t %s", $time, text);
    end
  endfunction

  always @(posedge clk_baseband) begin
    baseband_edges <= baseband_edges + 1;
    if (baseband_edges >= 3) begin
      if ($isunknown(baseband_valid)) begin
        unknown("baseband_valid");
      end else if (baseband_valid && $isunknown({baseband_last, baseband_user})) begin
        unknown($sformatf("baseband_last %b or baseband_user %b", baseband_last, baseband_user));
      end
      if (baseband_valid === 1'b1 && baseband_ready) begin
        beats++;
        if ($isunknown(baseband_data)) begin
          unknown($sformatf("data of a beat, %h", baseband_data));
        end
        if (baseband_user[3:2] == 2'b00 && baseband_last === 1'b1) begin
          reports++;
        end
      end
    end
  end

  always @(posedge clk_ring) begin
    ring_edges <= ring_edges + 1;
    if (ring_edges >= 3) begin
      if ($isunknown(ring_out_valid)) begin
        unknown("ring_out_valid");
      end else if (ring_out_valid && $isunknown(ring_out_data)) begin
        unknown($sformatf("ring_out_data %h", ring_out_data));
      end
    end
  end

  // RING ACCESS
  logic [7:0] response [0:4];

  task automatic ring_request(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_data);
    logic [7:0] packet [0:6];
    int length;
    int waited;
    int received;
    packet[0] = {NODE_ID, write ? 2'd1 : 2'd0, 2'd0};
    packet[1] = address[15:8];
    packet[2] = address[7:0];
    {packet[3], packet[4], packet[5], packet[6]} = data;
    length = write ? 7 : 3;
    for (int k = 0; k < length; k++) begin
      @(negedge clk_ring);
      ring_in_valid = 1;
      ring_in_data = packet[k];
    end
    @(negedge clk_ring);
    ring_in_valid = 0;
    ring_in_data = '0;
    waited = 0;
    while (ring_out_valid !== 1'b1 && waited < RESPONSE_WAIT) begin
      @(negedge clk_ring);
      waited++;
    end
    received = 0;
    while (ring_out_valid === 1'b1 && received < 5) begin
      response[received] = ring_out_data;
      received++;
      @(negedge clk_ring);
    end
    read_data = {response[1], response[2], response[3], response[4]};
    if (received != (write ? 1 : 5) || response[0] !== {NODE_ID, 2'd2, 2'd0}) begin
      unknown($sformatf("response to %04h: %0d bytes from %h", address, received, response[0]));
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ring_request(1, address, data, ignored);
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    ring_request(0, address, '0, value);
    if (value !== expected) begin
      unknown($sformatf("register %04h reads %h, expected %h", address, value, expected));
    end
  endtask

  // CONVERTER WORDS
  // Stream 0 repeats every 32 words within blocks of 256, so a context with L = 16 at rate 2.0 finds each block and reports
  // at its end. The other streams carry a count.
  logic [31:0] pattern [0:31];
  int word;

  initial begin
    logic [31:0] state;
    state = 32'h1234_5678;
    for (int k = 0; k < 32; k++) begin
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
      pattern[k] = {16'(signed'(state[3:0])) <<< 9, 16'(signed'(state[7:4])) <<< 9};
    end
  end

  bit sending = 0;

  always @(negedge clk_converter) begin
    if (sending) begin
      converter_valid <= 1;
      converter_data <= {word[15:0], 16'h0, word[15:0], 16'h0, word[15:0], 16'h0, pattern[(word % 32) ^ ((word / 256) % 32)]};
      word <= word + 1;
    end else begin
      converter_valid <= 0;
    end
  end

  // STEPS
  task automatic configure_stream();
    write_register(context_register(1, 0, 16'h0), 16);
    write_register(context_register(1, 0, 16'h4), 16);
    write_register(context_register(1, 0, 16'h8), 16'h1000);
    write_register(context_register(1, 0, 16'hC), 1);
    write_register(16'h0104, 9);
    write_register(STREAM_ENABLE, 1);
  endtask

  // A converter reset that ends while the core is still in reset, with only a few converter edges
  // inside it, is the shortest power-up that the FIFO's flush handshake must settle from.
  initial begin
    if ($test$plusargs("converter_first")) begin
      #7;
      rst_converter_n = 1;
    end
  end

  initial begin
    word = 0;
    #40;
    @(negedge clk_core) rst_core_n = 1;
    @(negedge clk_baseband) rst_baseband_n = 1;
    @(negedge clk_ring) rst_ring_n = 1;
    @(posedge clk_ring);
    @(posedge clk_ring);

    // a context written to a disabled tile, read back, then the tile enabled
    configure_stream();
    check_register(context_register(1, 0, 16'h0), 16);
    check_register(context_register(1, 0, 16'h4), 16);
    check_register(context_register(1, 0, 16'h8), 16'h1000);
    check_register(context_register(1, 0, 16'hC), 1);
    check_register(tile_stream_register(1), 0);
    write_register(TILE_ENABLE, 2);

    // the stream's first sample in the first cycle after the converter reset
    @(negedge clk_converter) rst_converter_n = 1;
    @(posedge clk_converter);
    @(posedge clk_converter);
    sending = 1;
    if ($test$plusargs("inject_unknown")) begin
      @(negedge clk_ring);
      ring_in_valid = 1'bx;
      @(negedge clk_ring);
      ring_in_valid = 0;
    end
    #3000;

    // a tile disabled and enabled again in traffic
    write_register(TILE_ENABLE, 0);
    #200;
    write_register(TILE_ENABLE, 2);
    #2000;

    // a core reset in traffic, and the configuration again
    @(negedge clk_core) rst_core_n = 0;
    #100;
    @(negedge clk_core) rst_core_n = 1;
    #20;
    configure_stream();
    write_register(TILE_ENABLE, 2);
    #2000;
    check_register(STATUS, 0);

    if (reports == 0) begin
      unknown("no report left the slice, so the report path was not exercised");
    end
    $display("%0d beats, %0d reports, %0d unknown values", beats, reports, unknowns);
    if (unknowns == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule
