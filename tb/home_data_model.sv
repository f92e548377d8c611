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
  int            due [$];         // edge by which each credit owed must be back, oldest first
  bit [575:0]    memory [bit [39:0]];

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
    due.delete();
  endfunction

  // HOME_UP: the 8 grants are owed from this edge
  function void start(int at);
    flush();
    repeat (8) due.push_back(at + 4);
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
    if (due.size() != 0) void'(due.pop_front());
    if (credits > 8) score.fail($sformatf("data ingress: home returned a credit it did not owe (%0d held, 8 at most)", credits));
    if (credits + held > 128 && credits + held > 128 + claimed())
      score.fail($sformatf("data credit granted with %0d lines in a buffer of 128 slots", held));
  endfunction

  // Home owes the credits the memory side lacks, the 8 grants from home_up and one for each line, and
  // follows the rule of the response ports while the buffer has room. It may withhold them while the
  // lines held and the credits out fill the buffer. The ports do not show when home frees a slot, so
  // the lines held are an upper bound, and every credit owed is given 4 cycles from the last edge at
  // which the buffer was full.
  function void check_returns(int cycle);
    if (held + credits >= 128) foreach (due[i]) if (due[i] < cycle + 4) due[i] = cycle + 4;
    if (last_pulse == cycle || due.size() == 0 || due[0] > cycle) return;
    score.fail($sformatf("data ingress: no credit at edge %0d while home owes %0d, the oldest due by edge %0d, with %0d lines held",
                         cycle, due.size(), due[0], held));
    foreach (due[i]) if (due[i] <= cycle) due[i] = cycle + 4;
  endfunction

  // MEMORY SIDE: a DRAIN_DIRTY line is written, a DRAIN_CLEAN line is dropped
  function void on_drain(bit [63:0] header, bit [575:0] line);
    held--;
    lines_out++;
    if (header[1:0] == 2'd1) memory[header[41:2]] = line;
  endfunction

  function bit memory_holds(bit [39:0] addr);
    return memory.exists(addr);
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
      due.push_back(cycle + 5);
      score.on_line(line, cycle + 1);
      return;
    end
  endfunction

endclass

`endif
