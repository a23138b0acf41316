// Asynchronous FIFO with Gray pointers and a flush handshake between its two resets.
module async_fifo #(
  parameter int WIDTH      = 64,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_peer_reset,

  input  logic             read_clk,
  input  logic             read_reset,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic             read_peer_reset
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;

  // A reset of either side runs a four-phase handshake with the other. A write-side reset drops
  // the words not yet published and freezes the published write pointer until its request falls.
  // The read side copies that pointer while it sees the request, which discards every older word.
  // Words written after the write side leaves reset are kept and published once the request has
  // fallen, one entry a cycle, so the first word after a reset pulse of any width reaches the
  // read side. A read-side reset drops the unpublished words too, and the read side copies the
  // synchronized write pointer. The write pointers are cleared only while both requests are up,
  // so the read side is holding and the write side is not writing, and the acknowledge vouches
  // for the cleared value. This also sets them at power-up. Each acknowledge leaves a
  // register at least one cycle after the pointer that it vouches for settled, so a side that
  // sees the acknowledge also sees that pointer. Each side raises a new request only after the
  // last acknowledge has fallen, because an acknowledge still high from the previous flush would
  // end the new one before the other side has seen it. The read side holds from its reset until
  // its request has fallen, and holds its request for the whole of its reset. It also raises its
  // request while it sees the write side's, because the write side publishes nothing then and
  // rolls back what it stored once it sees the read request. At power-up that is the only way in.

  logic [WIDTH-1:0] memory [DEPTH];

  logic                write_request;
  logic                write_pending;
  logic                write_acknowledge;
  logic                write_seen_request;
  logic                write_seen_acknowledge;
  logic                write_hold;
  logic                write_full;
  logic                write_take;
  logic                write_publish;
  logic [DEPTH_LOG2:0] write_count;       // next entry to write
  logic [DEPTH_LOG2:0] write_count_next;
  logic [DEPTH_LOG2:0] write_count_gray;
  logic [DEPTH_LOG2:0] write_published;   // entries the read side may take
  logic [DEPTH_LOG2:0] write_published_next;
  logic [DEPTH_LOG2:0] write_gray;        // Gray copy of write_published
  logic [DEPTH_LOG2:0] write_read_gray;

  logic                read_request;
  logic                read_pending;
  logic                read_acknowledge;
  logic                read_seen_request;
  logic                read_seen_acknowledge;
  logic                read_hold;
  logic                read_caught_up;
  logic [DEPTH_LOG2:0] read_count;
  logic [DEPTH_LOG2:0] read_count_next;
  logic [DEPTH_LOG2:0] read_gray;
  logic [DEPTH_LOG2:0] read_write_gray;

  // WRITE SIDE SYNCHRONIZERS
  sync_2ff write_request_sync (
    .clk      (write_clk),
    .data_in  (read_request),
    .data_out (write_seen_request)
  );

  sync_2ff write_acknowledge_sync (
    .clk      (write_clk),
    .data_in  (read_acknowledge),
    .data_out (write_seen_acknowledge)
  );

  for (genvar bit_index = 0; bit_index <= DEPTH_LOG2; bit_index++) begin : write_pointer_sync
    sync_2ff stage (
      .clk      (write_clk),
      .data_in  (read_gray[bit_index]),
      .data_out (write_read_gray[bit_index])
    );
  end

  // WRITE SIDE FLUSH
  assign write_hold       = write_reset || write_seen_request;
  assign write_publish    = !write_reset && !write_request && !write_pending && !write_seen_request;
  assign write_peer_reset = write_seen_request;

  always_ff @(posedge write_clk) begin
    if (write_request) begin
      if (!write_reset && write_seen_acknowledge) begin
        write_request <= 1'b0;
      end
    end else if ((write_reset || write_pending) && !write_seen_acknowledge) begin
      write_request <= 1'b1;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_request || !write_seen_acknowledge) begin
      write_pending <= 1'b0;
    end else if (write_reset) begin
      write_pending <= 1'b1;
    end
  end

  // Writes stop in the cycle that the read request is seen, so the acknowledge follows the
  // last pointer change by a cycle. While its own request is up the write side acknowledges once
  // the pointers are cleared, and never waits to leave its own reset, so a read-side flush never
  // waits for the converter.
  always_ff @(posedge write_clk) begin
    write_acknowledge <= write_seen_request && (!write_request || (write_gray == '0 && write_count == '0));
  end

  // WRITE POINTER AND STORE
  assign write_count_gray = write_count ^ (write_count >> 1);
  assign write_full       = (write_count_gray == {~write_read_gray[DEPTH_LOG2 -: 2], write_read_gray[DEPTH_LOG2-2:0]});
  assign write_ready      = !write_hold && !write_full;
  assign write_take       = write_valid && write_ready;
  assign write_count_next = write_count + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_request && write_seen_request) begin
      write_count <= '0;
    end else if (write_reset || write_seen_request) begin
      write_count <= write_published;
    end else if (write_take) begin
      write_count <= write_count_next;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_take) begin
      memory[write_count[DEPTH_LOG2-1:0]] <= write_data;
    end
  end

  // PUBLISHED POINTER
  // The published pointer steps at most one entry a cycle, so the Gray copy changes one bit at a
  // time. In steady traffic it moves with the write itself.
  assign write_published_next = write_published + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_request && write_seen_request) begin
      write_published <= '0;
      write_gray      <= '0;
    end else if (write_publish && (write_published != write_count || write_take)) begin
      write_published <= write_published_next;
      write_gray      <= write_published_next ^ (write_published_next >> 1);
    end
  end

  // READ SIDE SYNCHRONIZERS
  sync_2ff read_request_sync (
    .clk      (read_clk),
    .data_in  (write_request),
    .data_out (read_seen_request)
  );

  sync_2ff read_acknowledge_sync (
    .clk      (read_clk),
    .data_in  (write_acknowledge),
    .data_out (read_seen_acknowledge)
  );

  for (genvar bit_index = 0; bit_index <= DEPTH_LOG2; bit_index++) begin : read_pointer_sync
    sync_2ff stage (
      .clk      (read_clk),
      .data_in  (write_gray[bit_index]),
      .data_out (read_write_gray[bit_index])
    );
  end

  // READ SIDE FLUSH
  assign read_hold       = read_reset || read_request || read_pending || read_seen_request;
  assign read_caught_up  = (read_gray == read_write_gray);
  assign read_peer_reset = read_seen_request;

  always_ff @(posedge read_clk) begin
    if (read_request) begin
      if (!read_reset && read_seen_acknowledge && read_caught_up) begin
        read_request <= 1'b0;
      end
    end else if ((read_reset || read_pending) && (!read_seen_acknowledge || read_seen_request)) begin
      read_request <= 1'b1;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_request || !read_seen_acknowledge) begin
      read_pending <= 1'b0;
    end else if (read_reset) begin
      read_pending <= 1'b1;
    end
  end

  // The read side has copied the frozen write pointer once it has caught up with it while the
  // request is up. While its own request is up the write pointers may still be clearing.
  always_ff @(posedge read_clk) begin
    read_acknowledge <= !read_reset && !read_request && read_seen_request && read_caught_up;
  end

  // READ POINTER AND WORD SELECT
  logic [DEPTH_LOG2:0] read_write_count;

  always_comb begin
    for (int bit_index = 0; bit_index <= DEPTH_LOG2; bit_index++) begin
      read_write_count[bit_index] = ^(read_write_gray >> bit_index);
    end
  end

  assign read_valid      = !read_hold && !read_caught_up;
  assign read_data       = memory[read_count[DEPTH_LOG2-1:0]];
  assign read_count_next = read_count + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_hold) begin
      read_count <= read_write_count;
      read_gray  <= read_write_gray;
    end else if (read_valid && read_ready) begin
      read_count <= read_count_next;
      read_gray  <= read_count_next ^ (read_count_next >> 1);
    end
  end

endmodule
