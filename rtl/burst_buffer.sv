// Full-precision sample store of one stream for burst read-out.
module burst_buffer #(
  parameter int STREAM = 0
) (
  input  logic         clk,                 // ungated core clock
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         stream_enable,       // STREAM_ENABLE bit of this stream
  input  logic         readout_active,      // from the output scheduler

  // SAMPLE WRITE
  input  logic         resampled_valid,
  input  logic [1:0]   resampled_stream,
  input  logic [31:0]  resampled_data,
  input  logic [9:0]   resampled_offset,    // sample index bits 9 to 0
  input  logic         stream_restart,      // restart bit of this stream

  // READ PORT
  input  logic         read_request,
  input  logic         read_cancel,         // the engine has gone idle
  input  logic [29:0]  read_word,           // sample index bits 31 to 2
  output logic         read_return_valid,
  output logic         read_return_held,
  output logic [127:0] read_return_data,
  output logic [31:0]  h_oldest
);

  // CLOCK GATE
  logic gated_clk;
  logic clock_enable;

  assign clock_enable = stream_enable | readout_active | reset;

  clock_gate gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // INPUT REGISTER
  logic        sample_valid;
  logic        restart_seen;
  logic [31:0] sample_data;
  logic [9:0]  sample_offset;               // index modulo 1,024
  logic        own_sample;

  assign own_sample = resampled_valid && resampled_stream == 2'(STREAM);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
      restart_seen <= 1'b0;
    end else begin
      sample_valid <= own_sample;
      restart_seen <= stream_restart;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (own_sample) begin
      sample_data   <= resampled_data;
      sample_offset <= resampled_offset;
    end
  end

  // WRITE PACKER
  logic [2:0][31:0] packed_lanes;
  logic             write_now;

  assign write_now = sample_valid && sample_offset[1:0] == 2'd3;

  always_ff @(posedge gated_clk) begin
    if (sample_valid && sample_offset[1:0] != 2'd3) begin
      packed_lanes[sample_offset[1:0]] <= sample_data;
    end
  end

  // HELD RANGE
  // Both counters step by one word. The carry into the upper half is taken
  // from a flag registered in the cycle after the previous write, which
  // keeps every carry chain to 16 bits. Writes of one stream are at least
  // four cycles apart, so the flag is always current.
  logic [13:0] next_low;                     // h_next bits 15 to 2
  logic [15:0] next_high;
  logic        next_low_full;
  logic [13:0] oldest_low;                   // h_oldest bits 15 to 2
  logic [15:0] oldest_high;
  logic        oldest_low_full;
  logic        filled;                       // h_next has reached 1,020 since the restart

  assign h_oldest = {oldest_high, oldest_low, 2'b00};

  always_ff @(posedge gated_clk) begin
    if (reset || restart_seen) begin
      next_low        <= '0;
      next_high       <= '0;
      next_low_full   <= 1'b0;
      oldest_low      <= '0;
      oldest_high     <= '0;
      oldest_low_full <= 1'b0;
      filled          <= 1'b0;
    end else begin
      next_low_full   <= &next_low;
      oldest_low_full <= &oldest_low;
      if (write_now) begin
        next_low <= next_low + 14'd1;
        if (next_low_full) begin
          next_high <= next_high + 16'd1;
        end
        if (filled) begin
          oldest_low <= oldest_low + 14'd1;
          if (oldest_low_full) begin
            oldest_high <= oldest_high + 16'd1;
          end
        end
        if (sample_offset[9:2] == 8'd254) begin
          filled <= 1'b1;
        end
      end
    end
  end

  // READ REQUEST
  // A request waits here until the writer has finished its word. The range
  // checks are split into 15-bit halves and registered, so the macro enable
  // sees them one cycle old. That is safe because h_next only grows, and the
  // word just below h_oldest stays intact until the next write, which never
  // shares a cycle with a read. A restart, a disable or a cancel answers a
  // waiting request, or one that arrives with it, as not held. The engine
  // can fetch in the cycle in which the scheduler sees the restart, and a
  // baseband reset idles the engine with its fetch in flight. Such a request
  // would otherwise wait for the writer, without bound once it stops.
  logic        request_valid;
  logic [29:0] request_word;
  logic        request_checked;
  logic [14:0] next_distance;                // upper half of request_word - h_next word
  logic        next_borrow;
  logic [14:0] oldest_distance;              // upper half of request_word - h_oldest word
  logic        oldest_borrow;
  logic        request_written;
  logic        request_held;
  logic        request_cancel;
  logic        read_now;

  // Each upper-half difference is formed on both sides of the borrow out of its low byte, which
  // keeps the carry chain to eight bits.
  function automatic logic [14:0] upper_difference(input logic [14:0] minuend, input logic [14:0] subtrahend);
    logic [8:0] low;
    logic [6:0] high;
    logic [6:0] high_borrowed;
    low           = {1'b0, minuend[7:0]} - {1'b0, subtrahend[7:0]};
    high          = minuend[14:8] - subtrahend[14:8];
    high_borrowed = minuend[14:8] - subtrahend[14:8] - 7'd1;
    return {low[8] ? high_borrowed : high, low[7:0]};
  endfunction

  // The sign of the full difference is the upper half's sign after the borrow.
  assign request_written = next_distance[14] ^ (next_borrow && next_distance[13:0] == '0);
  assign request_held    = !(oldest_distance[14] ^ (oldest_borrow && oldest_distance[13:0] == '0));
  assign request_cancel  = (request_valid || read_request) && (restart_seen || !stream_enable || read_cancel);
  assign read_now        = request_valid && request_checked && request_written && !write_now && !request_cancel;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      request_valid     <= 1'b0;
      request_checked   <= 1'b0;
      read_return_valid <= 1'b0;
    end else begin
      if (read_request && !request_cancel) begin
        request_valid <= 1'b1;
      end else if (read_now || request_cancel) begin
        request_valid <= 1'b0;
      end
      request_checked   <= !read_request;
      read_return_valid <= read_now || request_cancel;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_request) begin
      request_word <= read_word;
    end
    next_distance   <= upper_difference(request_word[29:15], next_high[15:1]);
    next_borrow     <= request_word[14:0] < {next_high[0], next_low};
    oldest_distance <= upper_difference(request_word[29:15], oldest_high[15:1]);
    oldest_borrow   <= request_word[14:0] < {oldest_high[0], oldest_low};
    if (read_now || request_cancel) begin
      read_return_held <= request_held && !request_cancel;
    end
  end

  // MEMORY
  sram_256x128 memory (
    .clk          (gated_clk),
    .chip_enable  (write_now || read_now),
    .write_enable (write_now),
    .address      (write_now ? sample_offset[9:2] : request_word[7:0]),
    .write_data   ({sample_data, packed_lanes[2], packed_lanes[1], packed_lanes[0]}),
    .read_data    (read_return_data)
  );

endmodule
