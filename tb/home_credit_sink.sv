`ifndef HOME_CREDIT_SINK_SV
`define HOME_CREDIT_SINK_SV

typedef class home_ref_model;

class home_credit_sink;

  string         name;
  home_ref_model score;
  int            limit;
  int            pending [$];      // limit field of each CONFIG taken and not yet applied, 0 keeps
  int            held;             // transfers whose credit is not yet returned
  int            due [$];          // edge at which each credit may go back
  bit            withhold;
  int            delay = 2;
  int            transfers;
  int            withheld_at = -1;  // last edge a credit was kept back
  int            starved_at = -1;   // last edge at which home held no credit
  int            stray;             // pulses for credits that home no longer counts

  function new(string name, home_ref_model score, int limit);
    this.name = name;
    this.score = score;
    this.limit = limit;
  endfunction

  function void transfer(int at);
    held++;
    transfers++;
    if (held > limit)
      score.fail($sformatf("%s transfer without a credit (%0d outstanding, limit %0d)",
                           name, held, limit));
    due.push_back(at + delay);
  endfunction

  // RETURN FOR THE NEXT EDGE
  function bit credit(int next_edge);
    bit back;
    back = 0;
    if (withhold) begin
      withheld_at = next_edge;
    end else if (due.size() != 0 && due[0] <= next_edge) begin
      void'(due.pop_front());
      held--;
      back = 1;
    end else if (stray != 0) begin
      stray--;
      back = 1;
    end
    if (held >= limit) starved_at = next_edge;
    return back;
  endfunction

  // LIMITS
  function void config_taken(int field);
    pending.push_back(field);
  endfunction

  function void config_applied();
    int field;
    if (pending.size() == 0) return;
    field = pending.pop_front();
    if (field != 0) limit = field;
  endfunction

  function void restart(int new_limit, bit keep_pending = 0);
    limit = new_limit;
    if (!keep_pending) pending.delete();
    held = 0;
    due.delete();
    withhold = 0;
    stray = 0;
  endfunction

endclass

`endif
