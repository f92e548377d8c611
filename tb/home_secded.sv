`ifndef HOME_SECDED_SV
`define HOME_SECDED_SV

class home_secded;

  static bit [63:0] check_mask [7];
  static int        data_index [128];
  static int        data_position [64];
  static bit        built;

  // POSITION TABLES
  static function void build();
    int index;
    if (built) return;
    index = 0;
    for (int j = 0; j < 7; j++) check_mask[j] = '0;
    for (int position = 0; position < 128; position++) data_index[position] = -1;
    for (int position = 1; position < 72; position++) begin
      if ((position & (position - 1)) == 0) continue;
      data_index[position] = index;
      data_position[index] = position;
      for (int j = 0; j < 7; j++)
        if (position[j]) check_mask[j][index] = 1'b1;
      index++;
    end
    built = 1;
  endfunction

  static function bit [7:0] encode(bit [63:0] data);
    bit [7:0] check;
    build();
    for (int j = 0; j < 7; j++) check[j] = ^(data & check_mask[j]);
    check[7] = (^data) ^ (^check[6:0]);
    return check;
  endfunction

  // ONE CODEWORD
  static function void decode(input bit [63:0] data_in, input bit [7:0] check_in,
                              output bit [63:0] data_out, output bit [7:0] check_out,
                              output bit single_error, output bit double_error);
    bit [7:0] recomputed;
    bit [6:0] syndrome;
    bit       parity;
    recomputed = encode(data_in);
    syndrome = check_in[6:0] ^ recomputed[6:0];
    parity = (^data_in) ^ (^check_in);
    data_out = data_in;
    check_out = check_in;
    single_error = 0;
    double_error = 0;
    if (parity && syndrome == 0) begin
      check_out[7] = ~check_in[7];
      single_error = 1;
    end else if (parity && syndrome <= 71) begin
      single_error = 1;
      if ((syndrome & (syndrome - 7'd1)) == 0) begin
        for (int j = 0; j < 7; j++)
          if (syndrome == (7'd1 << j)) check_out[j] = ~check_in[j];
      end else begin
        data_out[data_index[syndrome]] = ~data_in[data_index[syndrome]];
      end
    end else if (parity || syndrome != 0) begin
      double_error = 1;
    end
  endfunction

  // WHOLE LINES
  static function bit [575:0] encode_line(bit [511:0] payload);
    bit [575:0] line;
    for (int k = 0; k < 8; k++) begin
      line[64*k +: 64] = payload[64*k +: 64];
      line[512 + 8*k +: 8] = encode(payload[64*k +: 64]);
    end
    return line;
  endfunction

  static function void correct_line(input bit [575:0] line_in, output bit [575:0] line_out,
                                    output bit poison);
    bit [63:0] data;
    bit [7:0]  check;
    bit        single_error;
    bit        double_error;
    poison = 0;
    for (int k = 0; k < 8; k++) begin
      decode(line_in[64*k +: 64], line_in[512 + 8*k +: 8], data, check, single_error, double_error);
      line_out[64*k +: 64] = data;
      line_out[512 + 8*k +: 8] = check;
      if (double_error) poison = 1;
    end
  endfunction

  // BIT b OF CODEWORD k IN A LINE (b < 64 data, else check bit b - 64)
  static function int line_bit(int word, int codeword_bit);
    if (codeword_bit < 64) return 64*word + codeword_bit;
    return 512 + 8*word + (codeword_bit - 64);
  endfunction

endclass

`endif
