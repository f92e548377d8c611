`ifndef HOME_RESPONSE_SV
`define HOME_RESPONSE_SV

`ifndef HOME_TXN_SV
`include "home_txn.sv"
`endif

class home_response;

  home_txn  txn;
  bit [1:0] kind;          // 0 INV_ACK, 1 FWD_DONE, 2 FWD_EVICTED
  int       entry;
  bit [5:0] responder;
  int       ready_edge;
  int       port;
  int       hold_until = -1;  // first edge it may leave, set by a test
  bit       waited;        // held for the cluster's own request

  function bit [47:0] pack(bit [32:0] junk);
    bit [47:0] d;
    d[1:0]   = kind;
    d[8:2]   = 7'(entry);
    d[14:9]  = responder;
    d[47:15] = junk;
    return d;
  endfunction

endclass

`endif
