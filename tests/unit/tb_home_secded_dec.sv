// Unit testbench for the SEC-DED decoder.
`timescale 1ns / 1ps

module tb_home_secded_dec;

  logic [63:0] data_in;
  logic [7:0]  check_in;
  logic [63:0] data_out;
  logic [7:0]  check_out;
  logic        single_error;
  logic        double_error;

  home_secded_dec dut (
    .data_in      (data_in),
    .check_in     (check_in),
    .data_out     (data_out),
    .check_out    (check_out),
    .single_error (single_error),
    .double_error (double_error)
  );

  int errors;
  int checks;

  // REFERENCE ENCODER
  // Built position by position from the codeword numbering, independently of the decoder.
  function automatic logic [7:0] encode(input logic [63:0] data);
    logic [71:1] codeword;
    logic [7:0]  check;
    int          index;
    codeword = '0;
    index = 0;
    for (int position = 1; position <= 71; position++) begin
      if ((position & (position - 1)) != 0) begin
        codeword[position] = data[index];
        index++;
      end
    end
    check = '0;
    for (int j = 0; j < 7; j++) begin
      for (int position = 1; position <= 71; position++) begin
        if (((position >> j) & 1) == 1 && (position & (position - 1)) != 0) begin
          check[j] = check[j] ^ codeword[position];
        end
      end
    end
    check[7] = ^{data, check[6:0]};
    return check;
  endfunction

  // Codeword position of bit b of {check, data}, with zero for the overall parity bit
  function automatic int position_of(input int b);
    int index;
    if (b >= 64) begin
      return (b == 71) ? 0 : (1 << (b - 64));
    end
    index = 0;
    for (int position = 3; position <= 71; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (index == b) return position;
        index++;
      end
    end
    return -1;
  endfunction

  task automatic expect_result(input string name, input logic [63:0] data_expected, input logic [7:0] check_expected,
                               input logic single_expected, input logic double_expected);
    #1;
    checks++;
    if (data_out !== data_expected || check_out !== check_expected ||
        single_error !== single_expected || double_error !== double_expected) begin
      errors++;
      if (errors <= 10) begin
        $display("FAIL %s: in %h/%h out %h/%h single %b double %b, expected %h/%h single %b double %b",
                 name, data_in, check_in, data_out, check_out, single_error, double_error,
                 data_expected, check_expected, single_expected, double_expected);
      end
    end
  endtask

  // STIMULUS
  logic [63:0] words [24];
  logic [71:0] codeword;
  logic [71:0] flipped;

  initial begin
    errors = 0;
    checks = 0;
    words[0] = 64'h0;
    words[1] = 64'hffff_ffff_ffff_ffff;
    words[2] = 64'h5555_5555_5555_5555;
    words[3] = 64'h8000_0000_0000_0001;
    for (int w = 4; w < 24; w++) begin
      words[w] = {$urandom(), $urandom()};
    end

    for (int w = 0; w < 24; w++) begin
      codeword = {encode(words[w]), words[w]};

      // Clean word
      {check_in, data_in} = codeword;
      expect_result("clean", codeword[63:0], codeword[71:64], 1'b0, 1'b0);

      // Every single-bit error, data and check
      for (int bit_a = 0; bit_a < 72; bit_a++) begin
        flipped = codeword;
        flipped[bit_a] = ~flipped[bit_a];
        {check_in, data_in} = flipped;
        expect_result("single", codeword[63:0], codeword[71:64], 1'b1, 1'b0);
      end

      // Every double-bit error on the first eight words
      if (w < 8) begin
        for (int bit_a = 0; bit_a < 72; bit_a++) begin
          for (int bit_b = bit_a + 1; bit_b < 72; bit_b++) begin
            flipped = codeword;
            flipped[bit_a] = ~flipped[bit_a];
            flipped[bit_b] = ~flipped[bit_b];
            {check_in, data_in} = flipped;
            expect_result("double", flipped[63:0], flipped[71:64], 1'b0, 1'b1);
          end
        end
      end
    end

    // Triple errors: the decoder acts on the syndrome exactly as a single error would, or flags it
    for (int w = 0; w < 24; w++) begin
      codeword = {encode(words[w]), words[w]};
      for (int n = 0; n < 200; n++) begin
        int          bits [3];
        int          syndrome;
        logic [71:0] corrected;
        bits[0] = $urandom() % 72;
        bits[1] = (bits[0] + 1 + ($urandom() % 70)) % 72;
        do begin
          bits[2] = $urandom() % 72;
        end while (bits[2] == bits[0] || bits[2] == bits[1]);
        flipped = codeword;
        syndrome = 0;
        for (int k = 0; k < 3; k++) begin
          flipped[bits[k]] = ~flipped[bits[k]];
          syndrome = syndrome ^ position_of(bits[k]);
        end
        {check_in, data_in} = flipped;
        if (syndrome > 71) begin
          expect_result("triple", flipped[63:0], flipped[71:64], 1'b0, 1'b1);
        end else begin
          corrected = flipped;
          for (int b = 0; b < 72; b++) begin
            if (position_of(b) == syndrome) corrected[b] = ~corrected[b];
          end
          expect_result("triple", corrected[63:0], corrected[71:64], 1'b1, 1'b0);
        end
      end
    end

    if (errors == 0) begin
      $display("PASS tb_home_secded_dec (%0d checks)", checks);
    end else begin
      $display("FAIL tb_home_secded_dec (%0d of %0d checks failed)", errors, checks);
    end
    $finish;
  end

endmodule
