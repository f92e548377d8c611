`ifndef HOME_RANDOM_SV
`define HOME_RANDOM_SV

class home_random;

  bit [63:0] state;

  function new(int unsigned seed);
    state = {32'h9e3779b9, seed} ^ 64'h2545_f491_4f6c_dd1d;
    if (state == 0) state = 64'h1;
    repeat (4) void'(next());
  endfunction

  // XORSHIFT64
  function bit [31:0] next();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32];
  endfunction

  function int range(int low, int high);
    if (high <= low) return low;
    return low + int'(next() % (high - low + 1));
  endfunction

  function bit chance(int percent);
    return range(0, 99) < percent;
  endfunction

  function bit [63:0] bits64();
    return {next(), next()};
  endfunction

  function bit [511:0] bits512();
    bit [511:0] value;
    for (int k = 0; k < 16; k++) value[32*k +: 32] = next();
    return value;
  endfunction

endclass

`endif
