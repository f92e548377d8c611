`ifndef HOME_DIR_MODEL_SV
`define HOME_DIR_MODEL_SV

`ifndef HOME_REF_MODEL_SV
`include "home_ref_model.sv"
`endif
`ifndef HOME_TXN_SV
`include "home_txn.sv"
`endif

class home_dir_model;

  home_ref_model score;
  home_txn       queue [$];
  bit            valid;
  bit [159:0]    data;
  int            taken;

  function new(home_ref_model score);
    this.score = score;
  endfunction

  home_txn       offered;

  function void accepted(int at);
    if (queue.size() == 0 || queue[0] != offered) begin
      score.fail("bench: request taken that is no longer queued");
      return;
    end
    void'(queue.pop_front());
    taken++;
    score.on_request(offered, at);
  endfunction

  // DRIVE FOR THE NEXT EDGE
  function void step(int cycle);
    valid = 0;
    offered = null;
    if (queue.size() == 0 || queue[0].earliest > cycle + 1) return;
    valid = 1;
    offered = queue[0];
    data = offered.pack();
  endfunction

endclass

`endif
