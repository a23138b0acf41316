// Behavioural model of the kit's 256x64 single-port memory in which a write replaces the word.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:255];

  // An unknown enable or address during a possible write spoils the whole array, as the kit's model does.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (we_in !== 1'b0 && $isunknown({ce_in, we_in, addr_in})) begin
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
      rd_out <= 'x;
    end else begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
