// Reset synchronizer: asynchronous assertion, release on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset            // active high, synchronous to clk
);

  logic [1:0] release_stages;

  // These two flops keep their asynchronous clear, so they stay out of the scan chains.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      release_stages <= 2'b00;
    end else begin
      release_stages <= {release_stages[0], 1'b1};
    end
  end

  assign reset = !release_stages[1];

endmodule
