// Converter source that sends one 128-bit word per clk_converter cycle from a vector file.
module converter_driver #(
  parameter int DEPTH = 1 << 16
) (
  input  logic         clk_converter,
  output logic         converter_valid,
  output logic [127:0] converter_data
);

  logic [127:0] words [0:DEPTH-1];

  int word_count;
  int position;         // next word to send
  int stop;             // first word not sent
  bit playing;
  int errors;

  initial begin
    rearm();
  end

  // Start state, also between the cases of a run while the clocks stand still
  function automatic void rearm();
    converter_valid = 0;
    converter_data = '0;
    word_count = 0;
    position = 0;
    stop = 0;
    playing = 0;
    errors = 0;
  endfunction

  task automatic load(input string path, input int count);
    if (count <= 0 || count > DEPTH) begin
      errors++;
      $display("ERROR converter: %0d words do not fit the driver", count);
      return;
    end
    $readmemh(path, words, 0, count - 1);
    word_count = count;
  endtask

  // Words from first up to last - 1, the first at the next falling edge.
  task automatic play(input int first, input int last);
    if (last > word_count) begin
      errors++;
      $display("ERROR converter: word %0d is beyond the %0d loaded", last, word_count);
      last = word_count;
    end
    position = first;
    stop = last;
    playing = 1;
  endtask

  task automatic halt();
    playing = 0;
  endtask

  function automatic bit finished();
    return !playing || position >= stop;
  endfunction

  // DRIVE
  // Data outside a valid word is a running pattern, so that a word taken without valid shows up.
  always @(negedge clk_converter) begin
    if (playing && position < stop) begin
      converter_valid <= 1'b1;
      converter_data <= words[position];
      position <= position + 1;
    end else begin
      converter_valid <= 1'b0;
      converter_data <= {4{32'h5A5A_0000 | position[15:0]}};
    end
  end

endmodule
