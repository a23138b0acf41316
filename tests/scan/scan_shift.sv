// Shifts a pseudo-random pattern through every scan chain and checks each chain's length and polarity.
module scan_shift #(
  parameter int CHAINS = 4,
  parameter int WINDOW = 256
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int    length   [CHAINS];
  string polarity [CHAINS];
  bit    inverted [CHAINS];
  bit    listed   [CHAINS];
  bit    sent     [CHAINS][];
  bit    received [CHAINS][];
  int    cycles;

  // Pattern source, one Galois LFSR a chain
  logic [31:0] pattern [CHAINS];

  function automatic bit next_bit(int chain);
    bit out;
    out = pattern[chain][0];
    pattern[chain] = pattern[chain] >> 1;
    if (out) begin
      pattern[chain] ^= 32'hA300_0000;
    end
    return out;
  endfunction

  // Delay at which the output matches the input pattern, or -1
  function automatic int seen_after(int chain, bit invert);
    for (int delay = 0; delay + WINDOW <= cycles; delay++) begin
      bit match;
      match = 1;
      for (int position = 0; position < WINDOW && match; position++) begin
        if (received[chain][delay + position] != (sent[chain][position] ^ invert)) begin
          match = 0;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // Chain list, one line a chain: index, flops, inversions
  function automatic int read_chain_list();
    string chain_file;
    string line;
    int    file;
    int    index;
    int    flops;
    int    inversions;
    int    errors;

    errors = 0;
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("no chain list given (+chains=FILE)");
      return 1;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("cannot open %s", chain_file);
      return 1;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %d %d", index, flops, inversions) != 3) begin
        $display("unparsed line in %s: %s", chain_file, line);
        errors++;
      end else if (index < 0 || index >= CHAINS || listed[index]) begin
        $display("chain list names chain %0d, which the netlist has not or which is listed twice", index);
        errors++;
      end else begin
        listed[index] = 1;
        length[index] = flops;
        inverted[index] = inversions[0];
        polarity[index] = inversions[0] ? "inverted" : "true";
      end
    end
    $fclose(file);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        $display("chain %0d: not in the chain list", chain);
        errors++;
      end else if (length[chain] < 1) begin
        $display("chain %0d: no flops listed", chain);
        errors++;
      end
    end
    return errors;
  endfunction

  // Each pass samples scan_out after the rising edge and then drives the next scan_in bit, so
  // received[i] is sent[i - length] after a correct chain.
  task automatic shift();
    int longest;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + WINDOW;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      received[chain] = new[cycles];
      pattern[chain] = 32'h1D87_2B41 ^ (32'h9E37_79B9 * (chain + 1));
    end
    @(negedge clock);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
      @(negedge clock);
    end
  endtask

  function automatic int check();
    int wrong_chains;

    wrong_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      errors = 0;
      for (int cycle = length[chain]; cycle < length[chain] + WINDOW; cycle++) begin
        if (received[chain][cycle] != (sent[chain][cycle - length[chain]] ^ inverted[chain])) begin
          errors++;
        end
      end
      if (errors == 0) begin
        $display("chain %0d: %0d flops, %s, PASS", chain, length[chain], polarity[chain]);
      end else begin
        int true_delay;
        int inverted_delay;
        true_delay = seen_after(chain, 0);
        inverted_delay = seen_after(chain, 1);
        wrong_chains++;
        if (true_delay >= 0) begin
          $display("chain %0d: %0d flops %s expected, pattern seen true after %0d, FAIL",
                   chain, length[chain], polarity[chain], true_delay);
        end else if (inverted_delay >= 0) begin
          $display("chain %0d: %0d flops %s expected, pattern seen inverted after %0d, FAIL",
                   chain, length[chain], polarity[chain], inverted_delay);
        end else begin
          $display("chain %0d: %0d flops %s expected, %0d of %0d bits wrong and pattern not seen, FAIL",
                   chain, length[chain], polarity[chain], errors, WINDOW);
        end
      end
    end
    return wrong_chains;
  endfunction

  initial begin
    scan_in = '0;
    if (read_chain_list() > 0) begin
      $display("SCAN FAIL");
    end else begin
      shift();
      if (check() > 0) begin
        $display("SCAN FAIL");
      end else begin
        $display("SCAN PASS");
      end
    end
    $finish;
  end

endmodule
