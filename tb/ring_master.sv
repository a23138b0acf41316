// Register ring master, standing for every other node of the ring.
module ring_master (
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  input  logic [3:0] node_id,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  localparam int RESPONSE_BOUND = 16;
  localparam int RESPONSE_WAIT = 32;
  localparam int PACKET_LIMIT = 16;

  int errors;
  longint cycle;                 // rising edges of clk_ring so far
  int reset_edges;               // rising edges since rst_ring_n fell
  int release_edges;             // rising edges since rst_ring_n rose
  bit reset_seen;                // rst_ring_n sampled low
  bit checking;                  // the first reset has been released

  // Outgoing packet, filled by the caller
  logic [7:0] outgoing [0:PACKET_LIMIT-1];
  int byte_index;                // byte on ring_in_data, -1 when idle
  longint first_sample_cycle;    // edge that samples the last packet's first byte
  longint last_sample_cycle;     // edge that samples its last byte

  // Packets seen on ring_out, oldest first
  logic [7:0] arrival_bytes [$];
  int arrival_length [$];
  longint arrival_cycle [$];     // edge that launched the first byte

  logic [7:0] receiving_bytes [0:PACKET_LIMIT-1];
  int receiving_length;
  longint receiving_cycle;
  int accesses;

  initial begin
    rearm();
  end

  // Start state, also between the cases of a run while the clocks stand still
  function automatic void rearm();
    ring_in_valid = 0;
    ring_in_data = '0;
    errors = 0;
    cycle = 0;
    reset_edges = 0;
    release_edges = 0;
    reset_seen = 0;
    checking = 0;
    byte_index = -1;
    receiving_length = 0;
    accesses = 0;
    arrival_bytes.delete();
    arrival_length.delete();
    arrival_cycle.delete();
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ring: %s", $time, text);
    end
  endfunction

  // EDGE COUNT
  always @(posedge clk_ring) begin
    cycle <= cycle + 1;
    if (!rst_ring_n) begin
      reset_edges <= reset_edges + 1;
      release_edges <= 0;
      reset_seen <= 1;
    end else begin
      reset_edges <= 0;
      release_edges <= release_edges < 1000 ? release_edges + 1 : release_edges;
      checking <= checking || reset_seen;
    end
  end

  // OUTPUT MONITOR
  // Sampled at the falling edge, so a byte is seen in the cycle of the rising edge that launched it. Nothing is taken
  // until the bench's first reset has been released, since the netlist's start state may show on ring_out before then.
  always @(negedge clk_ring) begin
    bit valid;
    valid = checking && ring_out_valid;
    if (((!rst_ring_n && reset_edges >= 1) || (rst_ring_n && release_edges <= 2)) && valid) begin
      fail("ring_out_valid is high while the ring domain is in reset");
    end
    if (valid) begin
      if (receiving_length == 0) begin
        receiving_cycle = cycle;
      end
      if (receiving_length < PACKET_LIMIT) begin
        receiving_bytes[receiving_length] = ring_out_data;
      end else begin
        fail("a packet on ring_out is longer than any packet sent");
      end
      receiving_length++;
    end else if (receiving_length > 0) begin
      for (int k = 0; k < receiving_length && k < PACKET_LIMIT; k++) begin
        arrival_bytes.push_back(receiving_bytes[k]);
      end
      arrival_length.push_back(receiving_length < PACKET_LIMIT ? receiving_length : PACKET_LIMIT);
      arrival_cycle.push_back(receiving_cycle);
      receiving_length = 0;
    end
  end

  // PACKET SEND
  // One byte per cycle from the falling edge, then one idle cycle.
  task automatic send_packet(input int length);
    for (int k = 0; k < length; k++) begin
      @(negedge clk_ring);
      ring_in_valid = 1;
      ring_in_data = outgoing[k];
      byte_index = k;
      if (k == 0) begin
        first_sample_cycle = cycle + 1;
      end
    end
    last_sample_cycle = cycle + 1;
    @(negedge clk_ring);
    ring_in_valid = 0;
    ring_in_data = 8'hA5;
    byte_index = -1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk_ring);
  endtask

  // Take the oldest packet seen, if any has ended.
  function automatic void take_arrival(output bit found, output int length, output longint launched,
                                       output logic [7:0] bytes [0:PACKET_LIMIT-1]);
    found = arrival_length.size() > 0;
    length = 0;
    launched = 0;
    if (!found) begin
      return;
    end
    length = arrival_length.pop_front();
    launched = arrival_cycle.pop_front();
    for (int k = 0; k < length; k++) begin
      bytes[k] = arrival_bytes.pop_front();
    end
  endfunction

  function automatic bit quiet();
    return arrival_length.size() == 0 && receiving_length == 0;
  endfunction

  task automatic expect_quiet(input string context_text);
    bit found;
    int length;
    longint launched;
    logic [7:0] bytes [0:PACKET_LIMIT-1];

    while (!quiet()) begin
      if (receiving_length > 0) begin
        @(negedge clk_ring);
        continue;
      end
      take_arrival(found, length, launched, bytes);
      fail($sformatf("%s: unexpected %0d-byte packet %02h.. on ring_out", context_text, length, bytes[0]));
    end
  endtask

  // REGISTER ACCESS
  // A request, then its response within the bound. expected_status below zero accepts any status.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data, input int expected_status,
                        output int status, output logic [31:0] read_data);
    bit found;
    int length;
    longint launched;
    logic [7:0] bytes [0:PACKET_LIMIT-1];
    longint deadline;

    expect_quiet($sformatf("before the access to %04h", address));
    outgoing[0] = {node_id, write ? 2'd1 : 2'd0, 2'd0};
    outgoing[1] = address[15:8];
    outgoing[2] = address[7:0];
    {outgoing[3], outgoing[4], outgoing[5], outgoing[6]} = data;
    send_packet(write ? 7 : 3);
    accesses++;

    deadline = last_sample_cycle + RESPONSE_WAIT + 8;
    while (arrival_length.size() == 0 && cycle < deadline) begin
      @(negedge clk_ring);
    end
    status = -1;
    read_data = 'x;
    take_arrival(found, length, launched, bytes);
    if (!found) begin
      fail($sformatf("no response to the %s of %04h", write ? "write" : "read", address));
      return;
    end
    if (launched - last_sample_cycle > RESPONSE_BOUND) begin
      fail($sformatf("response to %04h starts %0d cycles after the request's last byte", address, launched - last_sample_cycle));
    end
    if (bytes[0][7:4] != node_id || bytes[0][3:2] != 2'd2) begin
      fail($sformatf("response header %02h to %04h", bytes[0], address));
    end
    if (length != (write ? 1 : 5)) begin
      fail($sformatf("%0d-byte response to the %s of %04h", length, write ? "write" : "read", address));
      return;
    end
    status = bytes[0][1:0];
    if (!write) begin
      read_data = {bytes[1], bytes[2], bytes[3], bytes[4]};
    end
    if (expected_status >= 0 && status != expected_status) begin
      fail($sformatf("status %0d from the %s of %04h, expected %0d", status, write ? "write" : "read", address, expected_status));
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    int status;
    logic [31:0] ignored;
    access(1, address, data, 0, status, ignored);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    int status;
    access(0, address, '0, 0, status, data);
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      fail($sformatf("register %04h reads %08h, expected %08h", address, data, expected));
    end
  endtask

  // FORWARDING
  // The packet in outgoing, for another node, must leave whole and one cycle later.
  task automatic forward(input int length);
    bit found;
    int seen_length;
    longint launched;
    logic [7:0] bytes [0:PACKET_LIMIT-1];

    expect_quiet("before a packet to forward");
    send_packet(length);
    repeat (3) @(negedge clk_ring);
    take_arrival(found, seen_length, launched, bytes);
    if (!found) begin
      fail($sformatf("packet %02h.. of %0d bytes was not forwarded", outgoing[0], length));
      return;
    end
    if (launched != first_sample_cycle + 1) begin
      fail($sformatf("packet %02h.. forwarded %0d cycles after it arrived", outgoing[0], launched - first_sample_cycle));
    end
    if (seen_length != length) begin
      fail($sformatf("packet %02h.. of %0d bytes forwarded with %0d", outgoing[0], length, seen_length));
    end
    for (int k = 0; k < length && k < seen_length; k++) begin
      if (bytes[k] !== outgoing[k]) begin
        fail($sformatf("byte %0d of forwarded packet %02h.. is %02h, sent %02h", k, outgoing[0], bytes[k], outgoing[k]));
      end
    end
  endtask

  // OPERATIONS
  // The bench posts one operation at a time and waits for it, so the send and response code exists once.
  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_SEND = 2;
  localparam int OP_FORWARD = 3;
  localparam int OP_QUIET = 4;
  localparam int OP_IDLE = 5;

  bit op_valid;
  int op_kind;
  logic [15:0] op_address;
  logic [31:0] op_data;
  int op_expected;
  int op_length;
  string op_text;
  int result_status;
  logic [31:0] result_data;

  initial begin
    op_valid = 0;
    forever begin
      wait (op_valid);
      case (op_kind)
        OP_READ, OP_WRITE: access(op_kind == OP_WRITE, op_address, op_data, op_expected, result_status, result_data);
        OP_SEND: send_packet(op_length);
        OP_FORWARD: forward(op_length);
        OP_QUIET: expect_quiet(op_text);
        default: idle(op_length);
      endcase
      op_valid = 0;
    end
  end

endmodule
