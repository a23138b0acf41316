// Scan shift bench for the top netlist, with each tile simulated from its own netlist.
module stowage_dfe_scan_tb;

  logic        clock;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // Shift clock, 100 MHz on all four clock inputs
  initial begin
    clock = 1'b0;
    forever #5ns clock = !clock;
  end

  stowage_dfe slice (
    .clk_core        (clock),
    .clk_converter   (clock),
    .clk_baseband    (clock),
    .clk_ring        (clock),
    .rst_core_n      (1'b1),
    .rst_converter_n (1'b1),
    .rst_baseband_n  (1'b1),
    .rst_ring_n      (1'b1),
    .converter_valid (1'b0),
    .converter_data  (128'd0),
    .baseband_valid  (),
    .baseband_ready  (1'b0),
    .baseband_data   (),
    .baseband_last   (),
    .baseband_user   (),
    .ring_in_valid   (1'b0),
    .ring_in_data    (8'd0),
    .ring_out_valid  (),
    .ring_out_data   (),
    .ring_node_id    (4'd0),
    .scan_enable     (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  scan_shift #(.CHAINS(16)) shift (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
