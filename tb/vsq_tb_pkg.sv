package vsq_tb_pkg;

  import vsq_ref_pkg::*;

  class bench_op extends micro_op;
    bit      doomed;
    bit      dispatched;
    bit      completed;
    bit      flushed;
    longint  dispatch_edge;
    longint  retire_edge;
    longint  complete_edge;
    longint  first_beat_edge;
    longint  cmp_seen_edge;
    int      data_delay;
    longint  early_write_edge;
    int      beats_left;
    int      elements_taken;
    longint  flush_edge;
    bit      lines [longint unsigned];

    function new(kind_e kind_value);
      super.new(kind_value);
      doomed = 0;
      dispatched = 0;
      completed = 0;
      flushed = 0;
      dispatch_edge = -1;
      retire_edge = -1;
      complete_edge = -1;
      first_beat_edge = -1;
      cmp_seen_edge = -1;
      data_delay = 0;
      early_write_edge = -1;
      beats_left = 0;
      elements_taken = 0;
      flush_edge = -1;
    endfunction

    // a copy to dispatch again after it was flushed
    function bench_op again();
      bench_op other;
      other = new(kind);
      other.base = base;
      other.stride = stride;
      other.nf = nf;
      other.eew = eew;
      other.vl = vl;
      other.vstart = vstart;
      other.cfg_idle = cfg_idle;
      other.cfg_merge = cfg_merge;
      other.enable = enable;
      other.data = data;
      other.map = map;
      other.remap = remap;
      other.fault = fault;
      other.misaligned = misaligned;
      other.segment = segment;
      other.data_delay = data_delay;
      return other;
    endfunction
  endclass

  // a branch or fault flush: the doomed micro-ops that follow it in the program are dispatched, then flushed
  class flush_point;
    bench_op after_retire;
    int      doomed_count;
    int      dispatch_limit;
    int      delay;
    bit      hold_completion;
    bit      want_held_beat;
    bit      dispatch_at_edge;

    function new();
      after_retire = null;
      doomed_count = 0;
      dispatch_limit = 0;
      delay = 0;
      hold_completion = 0;
      want_held_beat = 0;
      dispatch_at_edge = 0;
    endfunction
  endclass

  class program_item;
    bench_op    op;
    flush_point flush;

    function new(bench_op op_value, flush_point flush_value);
      op = op_value;
      flush = flush_value;
    endfunction
  endclass

  class beat;
    bench_op op;
    int      field;
    int      index;

    function new(bench_op op_value, int field_value, int index_value);
      op = op_value;
      field = field_value;
      index = index_value;
    endfunction
  endclass

  typedef struct {
    longint   accept_edge;
    bit       stale;
    bit       line_clear;
    bit       busy_replay;
    bit       ahead;
    bit       waived;
    int       seq_limit;
    bit [43:0] addr;
    int       size;
  } query_t;

endpackage
