// Extended Hamming (72,64) decoder that corrects one bit and flags two.
module home_secded_dec (
  input  logic [63:0] data_in,
  input  logic [7:0]  check_in,
  output logic [63:0] data_out,
  output logic [7:0]  check_out,
  output logic        single_error,
  output logic        double_error
);

  // SYNDROME AND PARITY
  // Data bit i sits at the i-th codeword position that is not a power of two (3, 5, 6, 7, 9, ...).
  logic [6:0] syndrome;
  logic       parity;

  always_comb begin
    int index;
    syndrome = check_in[6:0];
    index = 0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data_in[index]) begin
          syndrome = syndrome ^ 7'(position);
        end
        index++;
      end
    end
  end

  assign parity = ^{data_in, check_in};

  // CLASSIFY
  assign single_error = parity && (syndrome <= 7'd71);
  assign double_error = (parity && (syndrome > 7'd71)) || (!parity && (syndrome != 7'd0));

  // CORRECT
  always_comb begin
    int index;
    data_out = data_in;
    check_out = check_in;
    index = 0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        data_out[index] = data_out[index] ^ (single_error && (syndrome == 7'(position)));
        index++;
      end
    end
    for (int j = 0; j < 7; j++) begin
      check_out[j] = check_out[j] ^ (single_error && (syndrome == 7'(1 << j)));
    end
    check_out[7] = check_out[7] ^ (single_error && (syndrome == 7'd0));
  end

endmodule
