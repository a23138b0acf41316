// Scan shift bench for the processing tile netlist.
module processing_tile_scan_tb;

  logic       clock;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // Shift clock, 100 MHz
  initial begin
    clock = 1'b0;
    forever #5ns clock = !clock;
  end

  processing_tile tile (
    .clk               (clock),
    .reset             (1'b0),
    .tile_enable       (1'b0),
    .scan_enable       (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .config_write      (1'b0),
    .config_read       (1'b0),
    .config_address    (9'd0),
    .config_write_data (32'd0),
    .config_read_data  (),
    .tile_stream       (),
    .sample_valid      (1'b0),
    .sample_data       (8'd0),
    .sample_index      (32'd0),
    .sample_position   (13'd0),
    .stream_restart    (1'b0),
    .sample_dropped    (),
    .read_request      (),
    .read_word         (),
    .read_tag          (),
    .read_grant        (1'b0),
    .read_return_valid (1'b0),
    .read_return_data  (64'd0),
    .read_return_tag   (8'd0),
    .report_valid      (),
    .report_data       (),
    .report_ready      (1'b0),
    .report_lost       (),
    .update_count      ()
  );

  scan_shift #(.CHAINS(4)) shift (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
