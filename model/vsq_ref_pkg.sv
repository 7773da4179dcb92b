package vsq_ref_pkg;

  typedef enum int {
    KIND_STORE      = 0,
    KIND_CONFIG     = 1,
    KIND_FENCE      = 2,
    KIND_INVALIDATE = 3
  } kind_e;

  // one store byte as the program writes it
  typedef struct {
    int           seq;
    byte unsigned value;
    bit           must;
  } byte_write_t;

  // memory contents that no store of the run has written
  function automatic byte unsigned initial_byte(longint unsigned pa);
    longint unsigned mixed;
    mixed = (pa + 64'h1234_5678_9abc_def1) * 64'h9e37_79b9_7f4a_7c15;
    return byte'(mixed >> 56);
  endfunction

  function automatic bit [31:0] default_frame(bit [35:0] vpn);
    bit [31:0] low;
    low = vpn[31:0] * 32'h9e37_79b1;
    return low ^ {28'h0, vpn[35:32]} ^ 32'h0005_a5a5;
  endfunction

  // xorshift64*, so that runs repeat whatever the simulator does with $urandom
  class rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) begin
        state = 1;
      end
      repeat (4) begin
        void'(next());
      end
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    // inclusive range
    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high) - longint'(low) + 1;
      return low + int'((next() >> 16) % span);
    endfunction

    function bit chance(int percent);
      return ((next() >> 16) % 100) < percent;
    endfunction
  endclass

  class page_map;
    bit [31:0] frame [bit [35:0]];
    bit        faulty [bit [35:0]];

    function bit [31:0] ppn(bit [35:0] vpn);
      if (frame.exists(vpn)) begin
        return frame[vpn];
      end
      return default_frame(vpn);
    endfunction

    function bit fault(bit [35:0] vpn);
      if (faulty.exists(vpn)) begin
        return faulty[vpn];
      end
      return 0;
    endfunction

    function void set(bit [35:0] vpn, bit [31:0] ppn_value, bit fault_value);
      frame[vpn] = ppn_value;
      faulty[vpn] = fault_value;
    endfunction

    function page_map copy();
      page_map other;
      other = new();
      other.frame = frame;
      other.faulty = faulty;
      return other;
    endfunction
  endclass

  class micro_op;
    kind_e     kind;
    int        seq;
    bit [7:0]  rob;
    bit [4:0]  tag;
    bit [47:0] base;
    bit [47:0] stride;
    int        nf;
    int        eew;
    int        vl;
    int        vstart;
    bit [7:0]  cfg_idle;
    bit        cfg_merge;
    bit        retired;

    // element enables and data, element (f, i) at f * vl + i
    bit           enable [];
    byte unsigned data [];

    page_map   map;
    page_map   remap;

    // expected completion
    bit        fault;
    bit        misaligned;
    int        segment;

    function new(kind_e kind_value);
      kind = kind_value;
      seq = -1;
      rob = 0;
      tag = 0;
      base = 0;
      stride = 0;
      nf = 1;
      eew = 0;
      vl = 0;
      vstart = 0;
      cfg_idle = 8'd64;
      cfg_merge = 1;
      retired = 0;
      map = null;
      remap = null;
      fault = 0;
      misaligned = 0;
      segment = 0;
    endfunction

    function int element_bytes();
      return 1 << eew;
    endfunction

    function bit [47:0] element_va(int field, int element);
      return base + 48'(element) * stride + 48'(field << eew);
    endfunction

    function bit [43:0] element_pa(int field, int element);
      bit [47:0] va;
      va = element_va(field, element);
      return {map.ppn(va[47:12]), va[11:0]};
    endfunction

    function bit element_misaligned(int field, int element);
      bit [47:0] va;
      va = element_va(field, element);
      return (va & 48'(element_bytes() - 1)) != 0;
    endfunction

    function bit element_page_fault(int field, int element);
      bit [47:0] va;
      va = element_va(field, element);
      return map.fault(va[47:12]);
    endfunction

    function bit element_enabled(int field, int element);
      return enable[field * vl + element];
    endfunction

    function byte unsigned element_byte(int field, int element, int index);
      return data[(field * vl + element) * 8 + index];
    endfunction

    function int beats_per_field();
      return (vl * element_bytes() + 31) / 32;
    endfunction

    function int element_count();
      if (kind != KIND_STORE || vl == 0 || vstart >= vl) begin
        return 0;
      end
      return nf * vl;
    endfunction

    // lowest faulting active segment; misaligned wins over a page fault at the same segment
    function void evaluate();
      fault = 0;
      misaligned = 0;
      segment = vl;
      if (kind != KIND_STORE) begin
        return;
      end
      for (int i = vstart; i < vl && !fault; i++) begin
        for (int f = 0; f < nf; f++) begin
          if (element_enabled(f, i)) begin
            if (element_misaligned(f, i)) begin
              fault = 1;
              segment = i;
              misaligned = 1;
            end else if (element_page_fault(f, i)) begin
              fault = 1;
              segment = i;
            end
          end
        end
      end
    endfunction

    // 0 nothing, 1 may be written (at or after the cut), 2 must be written
    function int element_write(int field, int element);
      if (kind != KIND_STORE || element < vstart || element >= vl) begin
        return 0;
      end
      if (!element_enabled(field, element)) begin
        return 0;
      end
      if (element_misaligned(field, element) || element_page_fault(field, element)) begin
        return 0;
      end
      if (fault && element >= segment) begin
        return 1;
      end
      return 2;
    endfunction
  endclass

  // the expected memory image, kept as the ordered writes to each byte
  class reference;
    byte_write_t history [longint unsigned][$];
    micro_op     stores [$];
    micro_op     by_seq [int];

    function void add(micro_op op);
      by_seq[op.seq] = op;
      if (op.kind != KIND_STORE) begin
        return;
      end
      stores.push_back(op);
      for (int f = 0; f < op.nf; f++) begin
        for (int i = 0; i < op.vl; i++) begin
          int write;
          write = op.element_write(f, i);
          if (write != 0) begin
            longint unsigned pa;
            pa = longint'(op.element_pa(f, i));
            for (int b = 0; b < op.element_bytes(); b++) begin
              byte_write_t entry;
              entry.seq = op.seq;
              entry.value = op.element_byte(f, i, b);
              entry.must = (write == 2);
              history[pa + b].push_back(entry);
            end
          end
        end
      end
    endfunction

    // flush: forget every micro-op at or after seq
    function void remove_from(int seq);
      while (stores.size() > 0 && stores[stores.size() - 1].seq >= seq) begin
        micro_op op;
        op = stores.pop_back();
        for (int f = 0; f < op.nf; f++) begin
          for (int i = 0; i < op.vl; i++) begin
            if (op.element_write(f, i) != 0) begin
              longint unsigned pa;
              pa = longint'(op.element_pa(f, i));
              for (int b = 0; b < op.element_bytes(); b++) begin
                while (history[pa + b].size() > 0 && history[pa + b][history[pa + b].size() - 1].seq >= seq) begin
                  void'(history[pa + b].pop_back());
                end
                if (history[pa + b].size() == 0) begin
                  history.delete(pa + b);
                end
              end
            end
          end
        end
      end
      foreach (by_seq[s]) begin
        if (s >= seq) begin
          by_seq.delete(s);
        end
      end
    endfunction

    // is value allowed at pa once every store older than seq_limit has written?
    function bit value_allowed(longint unsigned pa, int seq_limit, byte unsigned value, byte unsigned prior);
      byte unsigned settled;
      int          last_must;
      byte_write_t writes [$];
      if (!history.exists(pa)) begin
        return value == prior;
      end
      writes = history[pa];
      settled = prior;
      last_must = -1;
      foreach (writes[n]) begin
        if (writes[n].seq < seq_limit && writes[n].must) begin
          last_must = n;
          settled = writes[n].value;
        end
      end
      if (value == settled) begin
        return 1;
      end
      foreach (writes[n]) begin
        if (n > last_must && writes[n].seq < seq_limit && !writes[n].must && writes[n].value == value) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // does some store older than seq_limit have to write pa?
    function bit must_write(longint unsigned pa, int seq_limit);
      byte_write_t writes [$];
      if (!history.exists(pa)) begin
        return 0;
      end
      writes = history[pa];
      foreach (writes[n]) begin
        if (writes[n].seq < seq_limit && writes[n].must) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // may a retired store have put this value at pa?
    function bit retired_value(longint unsigned pa, byte unsigned value);
      byte_write_t writes [$];
      if (!history.exists(pa)) begin
        return 0;
      end
      writes = history[pa];
      foreach (writes[n]) begin
        if (writes[n].value == value && by_seq.exists(writes[n].seq)) begin
          if (by_seq[writes[n].seq].retired) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // is every retired store that could have put this value at pa younger than seq?
    function bit only_younger(longint unsigned pa, byte unsigned value, int seq);
      byte_write_t writes [$];
      bit          found;
      if (!history.exists(pa)) begin
        return 0;
      end
      writes = history[pa];
      found = 0;
      foreach (writes[n]) begin
        if (writes[n].value == value) begin
          if (writes[n].seq < seq) begin
            return 0;
          end
          found = 1;
        end
      end
      return found;
    endfunction

    // does a store older than seq_limit write pa?
    function bit older_write(longint unsigned pa, int seq_limit);
      if (!history.exists(pa)) begin
        return 0;
      end
      foreach (history[pa][n]) begin
        if (history[pa][n].seq < seq_limit) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // does a retired store write a byte of the line at line_pa?
    function bit retired_write_in_line(longint unsigned line_pa);
      for (int b = 0; b < 64; b++) begin
        if (history.exists(line_pa + b)) begin
          foreach (history[line_pa + b][n]) begin
            if (by_seq.exists(history[line_pa + b][n].seq) && by_seq[history[line_pa + b][n].seq].retired) begin
              return 1;
            end
          end
        end
      end
      return 0;
    endfunction

    function int element_total();
      int total;
      total = 0;
      foreach (stores[n]) begin
        total += stores[n].element_count();
      end
      return total;
    endfunction
  endclass

endpackage
