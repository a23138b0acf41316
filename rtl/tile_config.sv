// Tile configuration registers, read-back and window restart strobes.
module tile_config (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_enable,
  input  logic             config_write,
  input  logic             config_read,
  input  logic [8:0]       config_address,
  input  logic [31:0]      config_write_data,
  output logic [31:0]      config_read_data,
  output logic [1:0]       tile_stream,
  output logic [7:0][9:0]  lag,            // L / 8
  output logic [7:0][8:0]  window,         // W / 8
  output logic [7:0][10:0] span,           // (L + W) / 8
  output logic [7:0][15:0] threshold,
  output logic [7:0]       context_enable,
  output logic [7:0]       capture,
  output logic [7:0]       context_restart,
  output logic             remap
);

  // PORT REGISTERS
  // Writes are taken one cycle late so that the port goes straight into a
  // register. A ring access has no order against the samples, so the delay
  // cannot be seen. Bits above 15 of every register are unused. The address
  // is held from the cycle before each strobe, so a read decodes it from
  // this register and its data is still due in the cycle after the strobe.
  logic        write_valid;
  logic [8:0]  port_address;
  logic [15:0] write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= config_write;
    end
    port_address <= config_address;
    write_data   <= config_write_data[15:0];
  end

  // WRITE DECODE
  logic       write_stream;
  logic       write_context;
  logic [2:0] write_number;
  logic [1:0] write_register;

  assign write_stream   = write_valid && port_address == 9'h000;
  assign write_context  = write_valid && port_address[8:7] == 2'b10 && port_address[1:0] == 2'b00;
  assign write_number   = port_address[6:4];
  assign write_register = port_address[3:2];

  // REMAP
  // The flush lasts three cycles from the registered write, which covers the
  // old stream's last samples still in the switch register and the tile's
  // input register when TILE_STREAM changes.
  logic [1:0] remap_delay;

  assign remap = write_stream || |remap_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      remap_delay <= 2'd0;
    end else begin
      remap_delay <= {remap_delay[0], write_stream};
    end
  end

  // TILE_STREAM
  // Resets to zero because the tile has no index input. The top adds the
  // tile's own reset stream (t mod 4) on write and read-back.
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_stream <= 2'd0;
    end else if (write_stream) begin
      tile_stream <= write_data[1:0];
    end
  end

  // L + W
  // The sum is kept beside its parts so that no adder sits on the fill count
  // compare. It is formed in the cycle after a LAG or WINDOW write, from the
  // registers, with one adder for all contexts.
  logic        span_update;
  logic [2:0]  span_context;
  logic [10:0] span_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      span_update <= 1'b0;
    end else begin
      span_update <= write_context && write_register[1] == 1'b0;
    end
    span_context <= write_number;
  end

  assign span_sum = 11'(lag[span_context]) + 11'(window[span_context]);

  // CONTEXT REGISTERS
  for (genvar h = 0; h < 8; h++) begin : context_registers
    logic        selected;
    logic        write_lag;
    logic        write_window;
    logic        write_threshold;
    logic        write_control;
    logic        lag_clock;
    logic        window_clock;
    logic        threshold_clock;
    logic        span_clock;
    logic [9:0]  lag_value;
    logic [8:0]  window_value;
    logic [15:0] threshold_value;
    logic [1:0]  control_value;
    logic [10:0] span_value;

    assign selected        = write_context && write_number == 3'(h);
    assign write_lag       = selected && write_register == 2'd0;
    assign write_window    = selected && write_register == 2'd1;
    assign write_threshold = selected && write_register == 2'd2;
    assign write_control   = selected && write_register == 2'd3;

    clock_gate lag_gate (
      .clk         (clk),
      .enable      (write_lag || reset),
      .test_enable (scan_enable),
      .gated_clk   (lag_clock)
    );

    clock_gate window_gate (
      .clk         (clk),
      .enable      (write_window || reset),
      .test_enable (scan_enable),
      .gated_clk   (window_clock)
    );

    clock_gate threshold_gate (
      .clk         (clk),
      .enable      (write_threshold || reset),
      .test_enable (scan_enable),
      .gated_clk   (threshold_clock)
    );

    clock_gate span_gate (
      .clk         (clk),
      .enable      ((span_update && span_context == 3'(h)) || reset),
      .test_enable (scan_enable),
      .gated_clk   (span_clock)
    );

    always_ff @(posedge lag_clock) begin
      lag_value <= reset ? 10'd0 : write_data[12:3];
    end

    always_ff @(posedge window_clock) begin
      window_value <= reset ? 9'd0 : write_data[11:3];
    end

    always_ff @(posedge threshold_clock) begin
      threshold_value <= reset ? 16'd0 : write_data;
    end

    always_ff @(posedge span_clock) begin
      span_value <= reset ? 11'd0 : span_sum;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        control_value <= 2'd0;
      end else if (write_control) begin
        control_value <= write_data[1:0];
      end
    end

    assign lag[h]             = lag_value;
    assign window[h]          = window_value;
    assign span[h]            = span_value;
    assign threshold[h]       = threshold_value;
    assign context_enable[h]  = control_value[0];
    assign capture[h]         = control_value[1];
    assign context_restart[h] = write_lag || write_window || write_control;
  end

  // READ-BACK
  logic        read_stream;
  logic        read_context;
  logic [2:0]  read_number;
  logic [31:0] read_value;
  logic        read_clock;

  assign read_stream  = port_address == 9'h000;
  assign read_context = port_address[8:7] == 2'b10 && port_address[1:0] == 2'b00;
  assign read_number  = port_address[6:4];

  always_comb begin
    read_value = 32'd0;
    if (read_stream) begin
      read_value[1:0] = tile_stream;
    end else if (read_context) begin
      case (port_address[3:2])
        2'd0:    read_value[12:3] = lag[read_number];
        2'd1:    read_value[11:3] = window[read_number];
        2'd2:    read_value[15:0] = threshold[read_number];
        default: read_value[1:0]  = {capture[read_number], context_enable[read_number]};
      endcase
    end
  end

  clock_gate read_gate (
    .clk         (clk),
    .enable      (config_read || reset),
    .test_enable (scan_enable),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    config_read_data <= reset ? 32'd0 : read_value;
  end

endmodule
