`ifndef HOME_DATA_MODEL_SV
`define HOME_DATA_MODEL_SV

`ifndef HOME_RANDOM_SV
`include "home_random.sv"
`endif
`ifndef HOME_REF_MODEL_SV
`include "home_ref_model.sv"
`endif
`ifndef HOME_LINE_SV
`include "home_line.sv"
`endif

class home_data_model;

  home_ref_model score;
  home_random    random;
  int            credits;
  home_line      queue [$];
  int            held;          // lines in home's buffer as the bench counts them
  bit            valid;
  bit [63:0]     header;
  bit [575:0]    data;
  int            lines_in;
  int            lines_out;
  int            grants;          // credit pulses since home_up
  int            owed [$];        // edges of lines whose credit is still due
  int            matched;

  function new(home_ref_model score, home_random random);
    this.score = score;
    this.random = random;
  endfunction

  function void flush();
    queue.delete();
    credits = 0;
    held = 0;
    valid = 0;
    grants = 0;
    owed.delete();
    matched = 0;
  endfunction

  // Slots of lines whose EVICT has been taken may be freed before the drain shows on the port.
  function int claimed();
    int count;
    count = 0;
    foreach (score.lines[key]) begin
      home_line line;
      line = score.lines[key];
      if (line.sent && !line.drained && line.evict != null && line.evict.req_edge >= 0) count++;
    end
    return count;
  endfunction

  function void on_credit();
    credits++;
    grants++;
    if (credits > 8) score.fail($sformatf("data ingress holds %0d credits, more than 8", credits));
    if (credits + held > 128 && credits + held > 128 + claimed())
      score.fail($sformatf("data credit granted with %0d lines in a buffer of 128 slots", held));
  endfunction

  // With plenty of free slots a line's credit comes back within 4 cycles. Near a full buffer
  // credits may be withheld, so the lines owed then are not timed.
  function void check_returns(int cycle, int up_edge);
    while (owed.size() != 0 && matched < grants - 8) begin
      void'(owed.pop_front());
      matched++;
    end
    if (cycle >= up_edge + 12 && grants < 8)
      score.fail($sformatf("data ingress got %0d of its 8 credits after home_up", grants));
    if (held + credits > 100) begin
      foreach (owed[i]) owed[i] = cycle;
      return;
    end
    if (owed.size() != 0 && (owed[0] > up_edge + 8 ? owed[0] : up_edge + 8) <= cycle - 4) begin
      score.fail($sformatf("data credit for the line at edge %0d not returned", owed[0]));
      void'(owed.pop_front());
      matched++;
    end
  endfunction

  function void on_drain();
    held--;
    lines_out++;
  endfunction

  // DRIVE FOR THE NEXT EDGE
  function void step(int cycle);
    valid = 0;
    header = {random.next(), random.next()};
    if (credits == 0) return;
    for (int i = 0; i < queue.size(); i++) begin
      home_line line;
      line = queue[i];
      if (line.earliest > cycle + 1) continue;
      queue.delete(i);
      credits--;
      valid = 1;
      header = line.header();
      data = line.data;
      held++;
      lines_in++;
      owed.push_back(cycle + 1);
      score.on_line(line, cycle + 1);
      return;
    end
  endfunction

endclass

`endif
