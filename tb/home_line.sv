`ifndef HOME_LINE_SV
`define HOME_LINE_SV

`ifndef HOME_SECDED_SV
`include "home_secded.sv"
`endif
`ifndef HOME_TXN_SV
`include "home_txn.sv"
`endif

class home_line;

  bit [39:0]  addr;
  bit [5:0]   cluster;
  bit         clean;
  bit [15:0]  junk;             // ignored header bits
  bit [575:0] data;             // as sent, errors included
  bit [575:0] expect_data;      // corrected codewords
  bit         poison;
  int         earliest;
  bit         sent;
  int         sent_edge = -1;
  bit         drained;
  int         drain_edge = -1;
  bit         orphan;           // its EVICT timed out against the rules, so it stays in the buffer
  bit         handed;           // forwarded to a READ_UNIQUE, which took the line and its ownership
  home_txn    evict;

  function void fill(bit [511:0] payload, bit [575:0] flips);
    data = home_secded::encode_line(payload) ^ flips;
    home_secded::correct_line(data, expect_data, poison);
  endfunction

  function bit [63:0] header();
    bit [63:0] h;
    h = '0;
    h[1:0]   = {1'b0, clean};
    h[41:2]  = addr;
    h[47:42] = cluster;
    h[63:48] = junk;
    return h;
  endfunction

  function bit [45:0] key();
    return {addr, cluster};
  endfunction

  function string describe();
    return $sformatf("line addr %h cluster %0d", addr, cluster);
  endfunction

endclass

`endif
