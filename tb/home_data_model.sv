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
  int            last_pulse;
  int            quiet_since;     // last pulse, the edge the count owed left zero, or a full buffer
  int            owed_before;
  int            young [$];       // edges of lines taken in the last 3 cycles
  int            settled_before;
  bit            room_before;     // 2 slots to spare, so home could not withhold

  function new(home_ref_model score, home_random random);
    this.score = score;
    this.random = random;
  endfunction

  function void flush();
    queue.delete();
    credits = 0;
    held = 0;
    valid = 0;
    last_pulse = -1;
    quiet_since = 0;
    owed_before = 0;
    young.delete();
    settled_before = 0;
    room_before = 0;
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

  function void on_credit(int at);
    credits++;
    last_pulse = at;
    if (credits > 8) score.fail($sformatf("data ingress: home returned a credit it did not owe (%0d held, 8 at most)", credits));
    if (credits + held > 128 && credits + held > 128 + claimed())
      score.fail($sformatf("data credit granted with %0d lines in a buffer of 128 slots", held));
  endfunction

  // Home owes the credits the memory side lacks, 8 after home_up, and may withhold them only while
  // the lines held and the credits out fill the buffer. Otherwise a pulse must come at most 4 cycles
  // after the last one, or after the edge at which the count left zero, and once the pulses have
  // started, in every cycle while home owes a credit for a line taken 3 or more cycles earlier. That
  // rule is applied only with 2 slots to spare, because the ports do not show when home frees a slot.
  function void check_returns(int cycle);
    int owed;
    bit pulse;
    owed = 8 - credits;
    pulse = last_pulse == cycle;
    while (young.size() != 0 && young[0] <= cycle - 3) void'(young.pop_front());
    if (owed_before == 0 || pulse || held + credits >= 128) quiet_since = cycle;
    if (!pulse && last_pulse == cycle - 1 && room_before && settled_before > 0) begin
      score.fail($sformatf("data ingress: no credit at edge %0d after one at edge %0d while home owes %0d for lines taken by edge %0d with %0d lines held",
                           cycle, cycle - 1, settled_before, cycle - 4, held));
      quiet_since = cycle;
    end else if (owed > 0 && cycle - quiet_since >= 4) begin
      score.fail($sformatf("data ingress: no credit in the 4 cycles after edge %0d while home owes %0d with %0d lines held",
                           quiet_since, owed, held));
      quiet_since = cycle;
    end
    owed_before = owed;
    settled_before = owed - young.size();
    room_before = held + credits <= 126;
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
      young.push_back(cycle + 1);
      score.on_line(line, cycle + 1);
      return;
    end
  endfunction

endclass

`endif
