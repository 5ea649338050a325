// Reference model of Redshank-OHP: stream processing, backward table, PM and registers
package ohp_ref_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 8;
  localparam int LEVELS = 7;
  localparam int PROCESSED = 80;
  localparam logic [31:0] ID_VALUE = 32'h5248_0001;
  localparam realtime NEVER = 1.0e15;

  // Timing windows (ns) of what the interface specification leaves to the
  // implementation: when a write lands, when an event reaches its bank.
  realtime bwd_write_late_ns = 40.0;
  realtime bwd_read_before_ns = 4.0;
  realtime bwd_read_after_ns = 16.0;

  // This implementation's cycles, which the backward-table sweep holds it to:
  // a row 2 word's write lands on the rx edge 9 cycles after the word enters,
  // and egress reads the table on the tx edges 2, 4 and 6 cycles after word 0
  // of the cell enters. The accepted word is read 1 when reads 1 and 2 agree
  // and read 3 otherwise, which is the word as it stood at read 2; a write
  // within the macro model's window of that edge may give either word.
  // bwd_edge_ns is that window with 50 ps to spare, 0.3 ns for the 250 ps
  // window, and the bench sets it from +bwt_window_ps as the model does.
  int      bwd_write_cycles = 9;
  int      bwd_second_read_cycles = 4;
  realtime bwd_edge_ns = 0.3;
  realtime pm_delay_min_ns = 4.0;
  realtime pm_delay_max_ns = 600.0;
  realtime pm_clear_ns = 1100.0;
  realtime counter_delay_ns = 40.0;
  realtime commit_delay_ns = 40.0;

  typedef struct packed {
    logic         valid;
    logic         soc;
    logic [6:0]   chan;
    logic [1:0]   row;
    logic [7:0]   wpos;
    logic [127:0] data;
  } ohp_word_t;

  // sink context state word
  typedef struct packed {
    logic [4:0]  reserved;
    logic [1:0]  seq;
    logic [2:0]  febe_row1;
    logic [11:0] bei_row1;
    logic [27:0] bdi_filter;
    logic [48:0] stat_filter;
    logic        repl_prev2;
    logic        repl_prev1;
    logic        repl;
    logic [1:0]  frames;
    logic [7:0]  bip_prev2;
    logic [7:0]  bip_prev1;
    logic [7:0]  bip_acc;
  } sink_state_t;

  // source context word
  typedef struct packed {
    logic [5:0]  reserved;
    logic [1:0]  seq_row2;
    logic [1:0]  seq_row1;
    logic [1:0]  frames;
    logic [7:0]  bip_prev2;
    logic [7:0]  bip_prev1;
    logic [7:0]  bip_acc;
    logic [20:0] stat;
    logic [6:0]  insert;
  } source_word_t;

  localparam logic [63:0] SOURCE_CONFIG_MASK = 64'hFC00_0000_0FFF_FFFF;

  // Byte and field access

  function automatic logic [7:0] byte_of(logic [127:0] data, int k);
    return data[127 - 8 * k -: 8];
  endfunction

  function automatic logic [127:0] with_byte(logic [127:0] data, int k, logic [7:0] value);
    logic [127:0] result;
    result = data;
    result[127 - 8 * k -: 8] = value;
    return result;
  endfunction

  function automatic logic [7:0] fold_bytes(logic [127:0] data);
    logic [63:0] a;
    logic [31:0] b;
    logic [15:0] c;
    a = data[127:64] ^ data[63:0];
    b = a[63:32] ^ a[31:0];
    c = b[31:16] ^ b[15:0];
    return c[15:8] ^ c[7:0];
  endfunction

  // XOR of the word's bytes that lie in the OPU area
  function automatic logic [7:0] opu_parity(ohp_word_t w);
    if (w.wpos == 0) return w.data[15:8] ^ w.data[7:0];
    return fold_bytes(w.data);
  endfunction

  function automatic int level_row(int level);
    return (level >= 4) ? 1 : 2;
  endfunction

  // byte index of the level's TTI; BIP-8 and BEI/BDI/STAT follow it
  function automatic int level_byte(int level);
    case (level)
      0: return 9;
      1: return 6;
      2: return 3;
      3: return 0;
      4: return 10;
      5: return 7;
      default: return 4;
    endcase
  endfunction

  function automatic int popcount8(logic [7:0] v);
    int n;
    n = 0;
    for (int i = 0; i < 8; i++) n += v[i];
    return n;
  endfunction

  function automatic bit is_frame_start(ohp_word_t w);
    return w.row == 0 && w.wpos == 0;
  endfunction

  function automatic bit is_frame_end(ohp_word_t w);
    return w.row == 3 && w.wpos == 238;
  endfunction

  function automatic bit is_overhead(ohp_word_t w);
    return w.wpos == 0 && (w.row == 1 || w.row == 2);
  endfunction

  function automatic sink_state_t sink_initial();
    sink_state_t s;
    s = '0;
    for (int level = 0; level < LEVELS; level++) s.stat_filter[7 * level +: 7] = 7'b0_001_001;
    return s;
  endfunction

  function automatic bit near_end_defect(sink_state_t s, logic [127:0] cfg, int level, bit with_ais);
    logic [2:0] accepted;
    if (!cfg[4 * level]) return 0;
    accepted = s.stat_filter[7 * level +: 3];
    if (with_ais && accepted == 3'b111) return 1;
    if (accepted == 3'b110 || accepted == 3'b101) return 1;
    if (level != 0 && accepted == 3'b000) return 1;
    return cfg[4 * level + 2];
  endfunction

  function automatic bit far_end_defect(sink_state_t s, logic [127:0] cfg, int level);
    return cfg[4 * level] && s.bdi_filter[4 * level];
  endfunction

  function automatic string word_text(ohp_word_t w);
    return $sformatf("v%0d s%0d ch%0d r%0d w%0d %032h", w.valid, w.soc, w.chan, w.row, w.wpos, w.data);
  endfunction

  // Side effects of the ingress sink

  class ohp_pm_event;
    int port;
    int chan;
    logic [27:0] flags;
    realtime time_ns;
    realtime early_ns;
    realtime late_ns;
    bit optional;

    function new(int port, int chan, logic [27:0] flags, realtime time_ns);
      this.port = port;
      this.chan = chan;
      this.flags = flags;
      this.time_ns = time_ns;
      this.early_ns = time_ns + pm_delay_min_ns;
      this.late_ns = time_ns + pm_delay_max_ns;
      this.optional = 0;
    endfunction
  endclass

  class ohp_bwd_event;
    int chan;
    logic [63:0] word;
    realtime time_ns;

    function new(int chan, logic [63:0] word, realtime time_ns);
      this.chan = chan;
      this.word = word;
      this.time_ns = time_ns;
    endfunction
  endclass

  // Backward table of one port: every word ever written, with the window
  // in which the write may land

  class ohp_bwd_entry;
    logic [63:0] word;
    realtime early_ns;
    realtime late_ns;
    realtime edge_ns;   // the write's own edge, or 0 where it is not known
    bit optional;
  endclass

  class ohp_bwd_table;
    ohp_bwd_entry history [128][$];
    // Where set above 0, the tx period: egress is then held to the word as it
    // stood at its second read, for writes whose edge is known.
    realtime exact_period_ns = 0.0;

    function void write(int chan, logic [63:0] word, realtime early_ns, realtime late_ns, bit optional,
                        realtime edge_ns = 0.0);
      ohp_bwd_entry e;
      int keep;
      e = new();
      e.word = word;
      e.early_ns = early_ns;
      e.late_ns = late_ns;
      e.edge_ns = edge_ns;
      e.optional = optional;
      history[chan].push_back(e);
      // older words can no longer be read once a later one has surely landed
      keep = 0;
      for (int i = 0; i < history[chan].size(); i++)
        if (!history[chan][i].optional && history[chan][i].late_ns + 2000.0 < early_ns) keep = i;
      for (int i = 0; i < keep; i++) void'(history[chan].pop_front());
    endfunction

    function void clear_all(realtime early_ns, realtime late_ns);
      for (int chan = 0; chan < 128; chan++) write(chan, '0, early_ns, late_ns, 0);
    endfunction

    function void mark_optional_since(realtime t);
      for (int chan = 0; chan < 128; chan++)
        for (int i = 0; i < history[chan].size(); i++)
          if (history[chan][i].early_ns >= t) history[chan][i].optional = 1;
    endfunction

    // words that a read somewhere in [lo, hi] may return
    function void candidates(int chan, realtime lo, realtime hi, ref logic [63:0] words[$]);
      int first;
      words.delete();
      first = 0;
      for (int i = 0; i < history[chan].size(); i++)
        if (!history[chan][i].optional && history[chan][i].late_ns < lo) first = i;
      for (int i = first; i < history[chan].size(); i++)
        if (history[chan][i].early_ns <= hi) words.push_back(history[chan][i].word);
    endfunction

    // words that egress may take from a cell whose second read falls at
    // read_ns: a write with a known edge counts within bwd_edge_ns of it, any
    // other within its whole window
    function void exact_candidates(int chan, realtime read_ns, ref logic [63:0] words[$]);
      int first;
      realtime lo;
      realtime hi;
      words.delete();
      first = 0;
      for (int i = 0; i < history[chan].size(); i++) begin
        hi = history[chan][i].edge_ns > 0.0 ? history[chan][i].edge_ns + bwd_edge_ns : history[chan][i].late_ns;
        if (!history[chan][i].optional && hi < read_ns) first = i;
      end
      for (int i = first; i < history[chan].size(); i++) begin
        lo = history[chan][i].edge_ns > 0.0 ? history[chan][i].edge_ns - bwd_edge_ns : history[chan][i].early_ns;
        if (lo <= read_ns) words.push_back(history[chan][i].word);
      end
    endfunction

    function logic [63:0] latest(int chan);
      if (history[chan].size() == 0) return '0;
      return history[chan][history[chan].size() - 1].word;
    endfunction
  endclass

  // State versions for register read-back during traffic

  class ohp_version;
    logic [127:0] word;
    realtime time_ns;
  endclass

  class ohp_versions;
    ohp_version list [128][$];

    function void add(int chan, logic [127:0] word, realtime t);
      ohp_version v;
      v = new();
      v.word = word;
      v.time_ns = t;
      list[chan].push_back(v);
      while (list[chan].size() > 24) void'(list[chan].pop_front());
    endfunction

    function void reset_all(logic [127:0] word, realtime t);
      for (int chan = 0; chan < 128; chan++) begin
        list[chan].delete();
        add(chan, word, t);
      end
    endfunction

    // versions that a memory read in [lo, hi] may see
    function void candidates(int chan, realtime lo, realtime hi, ref logic [127:0] words[$]);
      int first;
      words.delete();
      first = 0;
      for (int i = 0; i < list[chan].size(); i++)
        if (list[chan][i].time_ns + commit_delay_ns < lo) first = i;
      for (int i = first; i < list[chan].size(); i++)
        if (list[chan][i].time_ns <= hi) words.push_back(list[chan][i].word);
    endfunction

    function logic [127:0] latest(int chan);
      if (list[chan].size() == 0) return '0;
      return list[chan][list[chan].size() - 1].word;
    endfunction
  endclass

  // Ingress sink of one port

  class ohp_sink_model;
    int port;
    logic [127:0] config_word [128];
    sink_state_t state [128];
    realtime clear_until;

    // cell in progress
    bit cell_processed;
    int cell_chan;
    int cell_word;
    logic [127:0] cell_config;

    // this hypothesis already took the configuration write in flight
    bit switched;

    ohp_bwd_event bwd_out[$];
    ohp_pm_event pm_out[$];
    logic [127:0] done_state [$];
    int done_chan [$];
    realtime done_time [$];

    function new(int port);
      this.port = port;
      for (int chan = 0; chan < 128; chan++) begin
        config_word[chan] = '0;
        state[chan] = sink_initial();
      end
      clear_until = 0.0;
      cell_processed = 0;
      cell_chan = 0;
      cell_word = 0;
      cell_config = '0;
      switched = 0;
    endfunction

    function ohp_sink_model copy();
      ohp_sink_model c;
      c = new(port);
      c.config_word = config_word;
      c.state = state;
      c.clear_until = clear_until;
      c.cell_processed = cell_processed;
      c.cell_chan = cell_chan;
      c.cell_word = cell_word;
      c.cell_config = cell_config;
      c.switched = switched;
      c.bwd_out = bwd_out;
      c.pm_out = pm_out;
      c.done_state = done_state;
      c.done_chan = done_chan;
      c.done_time = done_time;
      return c;
    endfunction

    // same future behaviour as another hypothesis
    function bit same_as(ohp_sink_model o);
      if (switched != o.switched) return 0;
      if (cell_processed != o.cell_processed || cell_config != o.cell_config) return 0;
      for (int chan = 0; chan < 128; chan++)
        if (config_word[chan] != o.config_word[chan] || state[chan] != o.state[chan]) return 0;
      if (bwd_out.size() != o.bwd_out.size() || pm_out.size() != o.pm_out.size()) return 0;
      foreach (bwd_out[i]) if (bwd_out[i].word != o.bwd_out[i].word) return 0;
      foreach (pm_out[i]) if (pm_out[i].flags != o.pm_out[i].flags) return 0;
      return 1;
    endfunction

    // rx reset released: every state word back to its initial value
    function void release_reset(realtime clear_end);
      for (int chan = 0; chan < 128; chan++) state[chan] = sink_initial();
      clear_until = clear_end;
      cell_processed = 0;
    endfunction

    function ohp_word_t step(ohp_word_t w, realtime t);
      ohp_word_t out;
      out = w;
      if (!w.valid) return out;
      if (w.soc) begin
        cell_word = 0;
        cell_chan = w.chan;
        cell_processed = (w.chan < PROCESSED) && (t >= clear_until);
        if (cell_processed) cell_config = config_word[w.chan];
      end else begin
        cell_word++;
      end
      if (!cell_processed) return out;
      out = process_word(w, t);
      if (cell_word == 7) begin
        done_state.push_back(state[cell_chan]);
        done_chan.push_back(cell_chan);
        done_time.push_back(t);
      end
      return out;
    endfunction

    local function ohp_word_t process_word(ohp_word_t w, realtime t);
      sink_state_t s;
      logic [127:0] cfg;
      ohp_word_t out;
      logic [7:0] pattern;
      int byte_index;
      s = state[cell_chan];
      cfg = cell_config;
      out = w;

      // frame start and replacement decision
      if (is_frame_start(w)) begin
        if (s.frames == 0) s.frames = 1;
        s.repl = (cfg[29:28] != 0);
        for (int level = 0; level < LEVELS; level++)
          if (cfg[4 * level + 3] && near_end_defect(s, cfg, level, 0)) s.repl = 1;
      end

      // consequent actions on the output word
      if (s.repl) begin
        pattern = (cfg[29:28] == 3) ? 8'h55 : (cfg[29:28] == 2) ? 8'h66 : 8'hFF;
        if (is_frame_start(w)) out.data[15:0] = {pattern, pattern};
        else out.data = {16{pattern}};
      end else if (is_overhead(w)) begin
        for (int level = 0; level < LEVELS; level++) begin
          if (level_row(level) != w.row) continue;
          byte_index = level_byte(level);
          if (level != 0 && cfg[4 * level + 1]) begin
            out.data = with_byte(out.data, byte_index, 8'h00);
            out.data = with_byte(out.data, byte_index + 1, 8'h00);
            out.data = with_byte(out.data, byte_index + 2, 8'h00);
          end else if (s.repl_prev2) begin
            out.data = with_byte(out.data, byte_index + 1, byte_of(out.data, byte_index + 1) ^ s.bip_prev2);
          end
        end
      end

      // BIP-8 and overhead
      s.bip_acc ^= opu_parity(w);
      if (is_overhead(w)) levels(w, t, s, cfg);

      // frame end
      if (is_frame_end(w)) begin
        s.bip_prev2 = s.bip_prev1;
        s.bip_prev1 = s.bip_acc;
        s.bip_acc = 0;
        s.repl_prev2 = s.repl_prev1;
        s.repl_prev1 = s.repl;
        if (s.frames != 0 && s.frames != 3) s.frames++;
      end

      state[cell_chan] = s;
      return out;
    endfunction

    local function void levels(ohp_word_t w, realtime t, ref sink_state_t s, input logic [127:0] cfg);
      int counts [LEVELS];
      bit febe [LEVELS];
      logic [7:0] third;
      logic [7:0] received_bip;
      logic [6:0] filter;
      logic [3:0] bdi_filter;
      bit repeated;
      bit differs;
      bit take;
      logic [63:0] bwd_word;
      logic [27:0] flags;
      bit monitor;
      ohp_bwd_event b;
      ohp_pm_event e;

      for (int level = 0; level < LEVELS; level++) begin
        counts[level] = 0;
        febe[level] = 0;
      end

      for (int level = 0; level < LEVELS; level++) begin
        if (level_row(level) != w.row) continue;
        third = byte_of(w.data, level_byte(level) + 2);
        received_bip = byte_of(w.data, level_byte(level) + 1);
        monitor = cfg[4 * level];

        // STAT filter: accepted 2:0, candidate 5:3, candidate also in the frame before 6
        filter = s.stat_filter[7 * level +: 7];
        repeated = third[2:0] == filter[5:3];
        if (repeated && filter[6]) filter[2:0] = third[2:0];
        filter[5:3] = third[2:0];
        filter[6] = repeated;
        s.stat_filter[7 * level +: 7] = filter;

        // BDI filter: accepted 0, differing frames before this one 3:1
        bdi_filter = s.bdi_filter[4 * level +: 4];
        differs = third[3] != bdi_filter[0];
        take = differs && bdi_filter[3:1] == 4;
        bdi_filter[3:1] = (!differs || take) ? 3'd0 : bdi_filter[3:1] + 3'd1;
        if (take) bdi_filter[0] = third[3];
        s.bdi_filter[4 * level +: 4] = bdi_filter;

        if (monitor && s.frames == 3) counts[level] = popcount8(received_bip ^ s.bip_prev2);
        febe[level] = monitor && third[7:4] >= 1 && third[7:4] <= 8;
        if (w.row == 1) begin
          s.bei_row1[4 * (level - 4) +: 4] = counts[level];
          s.febe_row1[level - 4] = febe[level];
        end
      end

      if (w.row != 2) return;

      for (int level = 4; level < LEVELS; level++) begin
        counts[level] = s.bei_row1[4 * (level - 4) +: 4];
        febe[level] = s.febe_row1[level - 4];
      end

      bwd_word = '0;
      flags = '0;
      for (int level = 0; level < LEVELS; level++) begin
        bwd_word[5 * level +: 4] = counts[level];
        bwd_word[5 * level + 4] = near_end_defect(s, cfg, level, 1);
        flags[4 * level] = counts[level] != 0;
        flags[4 * level + 1] = febe[level];
        flags[4 * level + 2] = near_end_defect(s, cfg, level, 1);
        flags[4 * level + 3] = far_end_defect(s, cfg, level);
      end
      s.seq = s.seq + 1;
      bwd_word[36:35] = s.seq;
      b = new(cell_chan, bwd_word, t);
      bwd_out.push_back(b);
      e = new(port, cell_chan, flags, t);
      pm_out.push_back(e);
    endfunction
  endclass

  // Egress source of one port

  class ohp_source_model;
    int port;
    logic [63:0] config_word [128];
    source_word_t state [128];
    bit written_back [128];

    bit cell_processed;
    int cell_chan;
    int cell_word;
    realtime cell_time;
    logic [63:0] cell_config;

    bit switched;

    // another backward word gave the same output but a different state
    bit has_alternative;
    source_word_t alternative;

    logic [63:0] done_state [$];
    int done_chan [$];
    realtime done_time [$];

    function new(int port);
      this.port = port;
      for (int chan = 0; chan < 128; chan++) begin
        config_word[chan] = '0;
        state[chan] = '0;
        written_back[chan] = 0;
      end
      cell_processed = 0;
      cell_chan = 0;
      cell_word = 0;
      cell_time = 0.0;
      cell_config = '0;
      switched = 0;
      has_alternative = 0;
      alternative = '0;
    endfunction

    function ohp_source_model copy();
      ohp_source_model c;
      c = new(port);
      c.config_word = config_word;
      c.state = state;
      c.written_back = written_back;
      c.cell_processed = cell_processed;
      c.cell_chan = cell_chan;
      c.cell_word = cell_word;
      c.cell_time = cell_time;
      c.cell_config = cell_config;
      c.switched = switched;
      c.done_state = done_state;
      c.done_chan = done_chan;
      c.done_time = done_time;
      return c;
    endfunction

    function bit same_as(ohp_source_model o);
      if (switched != o.switched) return 0;
      if (cell_processed != o.cell_processed || cell_config != o.cell_config) return 0;
      for (int chan = 0; chan < 128; chan++)
        if (config_word[chan] != o.config_word[chan] || state[chan] != o.state[chan]) return 0;
      return 1;
    endfunction

    // tx reset released: the datapath sees every state as 0
    function void release_reset();
      for (int chan = 0; chan < 128; chan++) begin
        state[chan] = '0;
        written_back[chan] = 0;
      end
      cell_processed = 0;
    endfunction

    // the output word for one backward-table candidate; state in s
    local function ohp_word_t insert(ohp_word_t w, ref source_word_t s, input logic [63:0] cfg,
                                     input logic [63:0] bwd, input bit use_bwd);
      ohp_word_t out;
      int byte_index;
      logic [1:0] seq;
      logic [1:0] last;
      logic [3:0] bei;
      bit any;
      out = w;
      any = 0;
      seq = bwd[36:35];
      last = (w.row == 1) ? s.seq_row1 : s.seq_row2;
      for (int level = 0; level < LEVELS; level++) begin
        if (level_row(level) != w.row || !cfg[level]) continue;
        any = 1;
        byte_index = level_byte(level);
        if (s.frames == 3) out.data = with_byte(out.data, byte_index + 1, s.bip_prev2);
        bei = (seq == last || !use_bwd) ? 4'd0 : bwd[5 * level +: 4];
        out.data = with_byte(out.data, byte_index + 2, {bei, bwd[5 * level + 4] & use_bwd, cfg[7 + 3 * level +: 3]});
      end
      if (any && use_bwd) begin
        if (w.row == 1) s.seq_row1 = seq;
        else s.seq_row2 = seq;
      end
      return out;
    endfunction

    local function bit row_inserted(logic [63:0] cfg, int row);
      for (int level = 0; level < LEVELS; level++)
        if (level_row(level) == row && cfg[level]) return 1;
      return 0;
    endfunction

    // Step one word. Returns 1 when seen matches an allowed output; the
    // allowed output (or the likeliest one) is left in expected.
    function bit step(ohp_word_t w, ohp_word_t seen, realtime t, ohp_bwd_table bwd_table,
                      output ohp_word_t expected);
      source_word_t s;
      source_word_t trial;
      source_word_t chosen;
      logic [63:0] words [$];
      ohp_word_t out;
      bit found;
      expected = w;
      if (!w.valid) return seen == w;
      if (w.soc) begin
        cell_word = 0;
        cell_chan = w.chan;
        cell_time = t;
        cell_processed = w.chan < PROCESSED;
        if (cell_processed) cell_config = config_word[w.chan];
      end else begin
        cell_word++;
      end
      if (!cell_processed) return seen == w;

      s = state[cell_chan];
      if (is_frame_start(w) && s.frames == 0) s.frames = 1;
      s.bip_acc ^= opu_parity(w);

      has_alternative = 0;
      if (is_overhead(w) && row_inserted(cell_config, w.row)) begin
        if (bwd_table.exact_period_ns > 0.0)
          bwd_table.exact_candidates(cell_chan, cell_time + bwd_second_read_cycles * bwd_table.exact_period_ns, words);
        else
          bwd_table.candidates(cell_chan, cell_time - bwd_read_before_ns, cell_time + bwd_read_after_ns, words);
        found = 0;
        for (int i = words.size() - 1; i >= 0; i--) begin
          trial = s;
          out = insert(w, trial, cell_config, words[i], 1);
          if (i == words.size() - 1 && !found) expected = out;
          if (out != seen) continue;
          if (!found) begin
            expected = out;
            chosen = trial;
            found = 1;
          end else if (trial != chosen && !has_alternative) begin
            has_alternative = 1;
            alternative = trial;
          end
        end
        if (found) s = chosen;
        if (words.size() == 0) expected = insert(w, s, cell_config, '0, 0);
      end else begin
        expected = w;
        found = (seen == w);
      end

      if (is_frame_end(w)) begin
        s.bip_prev2 = s.bip_prev1;
        s.bip_prev1 = s.bip_acc;
        s.bip_acc = 0;
        if (s.frames != 0 && s.frames != 3) s.frames++;
      end
      state[cell_chan] = s;
      if (cell_word == 7) begin
        written_back[cell_chan] = 1;
        done_state.push_back(s);
        done_chan.push_back(cell_chan);
        done_time.push_back(t);
      end
      return found;
    endfunction
  endclass

  // PM bank word of one channel, in one hypothesis

  class ohp_pm_branch;
    int consumed;
    logic [6:0][16:0] main_ne;
    logic [6:0][16:0] main_fe;
    logic [6:0] main_nds;
    logic [6:0] main_fds;
    logic [1:0] main_epoch;
    logic [6:0][7:0] short_ne;
    logic [6:0][7:0] short_fe;
    logic [6:0] short_nds;
    logic [6:0] short_fds;
    bit short_sat;

    function new();
      consumed = 0;
      wipe();
    endfunction

    function void wipe();
      main_ne = '0;
      main_fe = '0;
      main_nds = '0;
      main_fds = '0;
      main_epoch = '0;
      short_ne = '0;
      short_fe = '0;
      short_nds = '0;
      short_fds = '0;
      short_sat = 0;
    endfunction

    function ohp_pm_branch copy();
      ohp_pm_branch c;
      c = new();
      c.consumed = consumed;
      c.main_ne = main_ne;
      c.main_fe = main_fe;
      c.main_nds = main_nds;
      c.main_fds = main_fds;
      c.main_epoch = main_epoch;
      c.short_ne = short_ne;
      c.short_fe = short_fe;
      c.short_nds = short_nds;
      c.short_fds = short_fds;
      c.short_sat = short_sat;
      return c;
    endfunction

    function bit same_as(ohp_pm_branch o);
      return consumed == o.consumed && main_ne == o.main_ne && main_fe == o.main_fe &&
             main_nds == o.main_nds && main_fds == o.main_fds && main_epoch == o.main_epoch &&
             short_ne == o.short_ne && short_fe == o.short_fe && short_nds == o.short_nds &&
             short_fds == o.short_fds && short_sat == o.short_sat;
    endfunction

    function void apply(logic [27:0] flags, logic [1:0] epoch);
      for (int level = 0; level < LEVELS; level++) begin
        if (main_epoch == epoch) begin
          if (flags[4 * level] && main_ne[level] != 17'h1FFFF) main_ne[level]++;
          if (flags[4 * level + 1] && main_fe[level] != 17'h1FFFF) main_fe[level]++;
          main_nds[level] |= flags[4 * level + 2];
          main_fds[level] |= flags[4 * level + 3];
        end else begin
          if (flags[4 * level] && short_ne[level] != 8'hFF) short_ne[level]++;
          if (flags[4 * level + 1] && short_fe[level] != 8'hFF) short_fe[level]++;
          if (short_ne[level] == 8'hFF || short_fe[level] == 8'hFF) short_sat = 1;
          short_nds[level] |= flags[4 * level + 2];
          short_fds[level] |= flags[4 * level + 3];
        end
      end
    endfunction

    function logic [255:0] main_word();
      logic [255:0] word;
      word = '0;
      for (int level = 0; level < LEVELS; level++) begin
        word[36 * level +: 17] = main_ne[level];
        word[36 * level + 17 +: 17] = main_fe[level];
        word[36 * level + 34] = main_nds[level];
        word[36 * level + 35] = main_fds[level];
      end
      word[253:252] = main_epoch;
      return word;
    endfunction

    // PM_CMD: the snapshot, then read and clear
    function logic [255:0] command(logic [1:0] epoch);
      logic [255:0] snapshot;
      logic [1:0] age;
      snapshot = main_word();
      age = epoch - main_epoch;
      snapshot[254] = age >= 2;
      snapshot[255] = short_sat;
      if (main_epoch != epoch) begin
        for (int level = 0; level < LEVELS; level++) begin
          main_ne[level] = {9'd0, short_ne[level]};
          main_fe[level] = {9'd0, short_fe[level]};
        end
        main_nds = short_nds;
        main_fds = short_fds;
      end else begin
        main_ne = '0;
        main_fe = '0;
        main_nds = '0;
        main_fds = '0;
      end
      short_ne = '0;
      short_fe = '0;
      short_nds = '0;
      short_fds = '0;
      short_sat = 0;
      main_epoch = epoch;
      return snapshot;
    endfunction
  endclass

  class ohp_pm_channel;
    ohp_pm_event events[$];
    ohp_pm_branch branches[$];
    realtime resolved_ns;

    function new();
      ohp_pm_branch b;
      b = new();
      branches.push_back(b);
      resolved_ns = 0.0;
    endfunction
  endclass

  // PM engine: per-channel hypotheses of when each event met each tick,
  // read-and-clear and reset. A read resolves them against its snapshot.
  class ohp_pm_model;
    ohp_pm_channel channels [PORTS][PROCESSED];
    realtime mark_time [$];
    int mark_kind [$];   // 0 tick, 1 reg_clk reset
    realtime clear_end_ns;
    ohp_pm_event port_events [PORTS][$];
    string last_error;

    function new();
      for (int p = 0; p < PORTS; p++)
        for (int c = 0; c < PROCESSED; c++) channels[p][c] = new();
      clear_end_ns = 0.0;
    endfunction

    function void add_event(ohp_pm_event e);
      ohp_pm_channel ch;
      if (e.time_ns < clear_end_ns) e.late_ns = clear_end_ns + pm_delay_max_ns;
      // through a handle: a method call on a member of a two-dimensional
      // element loses earlier entries in Verilator 5.046
      ch = channels[e.port][e.chan];
      ch.events.push_back(e);
      port_events[e.port].push_back(e);
      while (port_events[e.port].size() > 0 && port_events[e.port][0].time_ns + 40000.0 < e.time_ns)
        void'(port_events[e.port].pop_front());
    endfunction

    function void tick(realtime t);
      mark_time.push_back(t);
      mark_kind.push_back(0);
    endfunction

    // reg_clk reset asserted at t: events near it may be cut off, later ones wait for the clear
    function void reset_start(realtime t);
      ohp_pm_event e;
      mark_time.push_back(t);
      mark_kind.push_back(1);
      clear_end_ns = NEVER;
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < port_events[p].size(); i++) begin
          e = port_events[p][i];
          if (e.late_ns >= t) begin
            if (e.early_ns <= t + 40.0) e.optional = 1;
            e.late_ns = NEVER;
          end
        end
    endfunction

    function void reset_end(realtime t);
      ohp_pm_event e;
      clear_end_ns = t + pm_clear_ns;
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < port_events[p].size(); i++) begin
          e = port_events[p][i];
          if (e.late_ns == NEVER) e.late_ns = clear_end_ns + pm_delay_max_ns;
        end
    endfunction

    // an rx reset of the port at t loses queued records
    function void port_reset(int port, realtime t, realtime queue_ns);
      ohp_pm_event e;
      for (int i = 0; i < port_events[port].size(); i++) begin
        e = port_events[port][i];
        if (e.time_ns >= t - queue_ns) e.optional = 1;
      end
    endfunction

    // Records of the port from from_ns on met a full queue: the first kept of
    // them wait and are counted by late_ns, and the rest are lost, so they
    // count nothing and raise no alarm.
    function void queue_overflow(int port, realtime from_ns, int kept, realtime late_ns);
      ohp_pm_event e;
      int seen;
      seen = 0;
      for (int i = 0; i < port_events[port].size(); i++) begin
        e = port_events[port][i];
        if (e.time_ns < from_ns) continue;
        if (seen < kept) begin
          e.optional = 0;
          e.late_ns = late_ns;
        end else begin
          e.flags = '0;
        end
        seen++;
      end
    endfunction

    local function logic [1:0] epoch_at(realtime t);
      int e;
      e = 0;
      foreach (mark_time[i]) begin
        if (mark_time[i] >= t) break;
        if (mark_kind[i] == 1) e = 0;
        else e = (e + 1) % 4;
      end
      return e;
    endfunction

    // every way of consuming the channel's next events before a point in [lo, hi]
    local function void expand(ohp_pm_channel ch, ohp_pm_branch b, realtime lo, realtime hi, logic [1:0] epoch,
                               ref ohp_pm_branch out[$]);
      ohp_pm_event e;
      ohp_pm_branch taken;
      ohp_pm_branch skipped;
      bit must;
      if (b.consumed >= ch.events.size()) begin
        out.push_back(b);
        return;
      end
      e = ch.events[b.consumed];
      must = e.late_ns < lo;
      if (!must) out.push_back(b.copy());
      if (e.early_ns > hi) return;
      taken = b.copy();
      taken.apply(e.flags, epoch);
      taken.consumed++;
      expand(ch, taken, lo, hi, epoch, out);
      if (e.optional) begin
        skipped = b.copy();
        skipped.consumed++;
        expand(ch, skipped, lo, hi, epoch, out);
      end
    endfunction

    local function void dedupe(ref ohp_pm_branch list[$]);
      ohp_pm_branch kept[$];
      bit dup;
      foreach (list[i]) begin
        dup = 0;
        foreach (kept[j]) if (kept[j].same_as(list[i])) dup = 1;
        if (!dup) kept.push_back(list[i]);
        if (kept.size() > 256) break;
      end
      list = kept;
    endfunction

    // Advance a channel over every tick and reset before t.
    local function void advance(ohp_pm_channel ch, realtime t);
      ohp_pm_branch next[$];
      logic [1:0] epoch;
      foreach (mark_time[m]) begin
        if (mark_time[m] <= ch.resolved_ns) continue;
        if (mark_time[m] >= t) break;
        epoch = epoch_at(mark_time[m]);
        next.delete();
        foreach (ch.branches[i]) expand(ch, ch.branches[i], mark_time[m], mark_time[m], epoch, next);
        if (mark_kind[m] == 1) foreach (next[i]) next[i].wipe();
        dedupe(next);
        ch.branches = next;
        ch.resolved_ns = mark_time[m];
      end
    endfunction

    // PM_CMD for (port, chan) acted between lo and hi and gave snapshot.
    // Returns 1 when some hypothesis gives exactly this snapshot.
    function bit command(int port, int chan, realtime lo, realtime hi, logic [255:0] snapshot,
                         logic [255:0] mask, output logic [255:0] expected);
      ohp_pm_channel ch;
      ohp_pm_branch next[$];
      ohp_pm_branch kept[$];
      ohp_pm_branch trial;
      logic [255:0] result;
      logic [1:0] epoch;
      int low;
      ch = channels[port][chan];
      advance(ch, lo);
      epoch = epoch_at(lo);
      foreach (ch.branches[i]) expand(ch, ch.branches[i], lo, hi, epoch, next);
      dedupe(next);
      expected = '0;
      foreach (next[i]) begin
        trial = next[i];
        result = trial.command(epoch);
        if (i == 0) expected = result;
        if ((result & mask) == (snapshot & mask)) begin
          expected = result;
          kept.push_back(trial);
        end
      end
      ch.resolved_ns = hi;
      if (kept.size() == 0) begin
        // keep going from the likeliest hypothesis
        if (next.size() > 0) kept.push_back(next[0]);
        ch.branches = kept;
        return 0;
      end
      dedupe(kept);
      ch.branches = kept;
      // drop events that every hypothesis has consumed
      low = kept[0].consumed;
      foreach (kept[i]) if (kept[i].consumed < low) low = kept[i].consumed;
      for (int i = 0; i < low; i++) void'(ch.events.pop_front());
      foreach (kept[i]) kept[i].consumed -= low;
      return 1;
    endfunction

    function string describe(int port, int chan);
      string text;
      ohp_pm_channel ch;
      ch = channels[port][chan];
      text = $sformatf("%0d hypotheses, resolved to %0.1f ns, events:", ch.branches.size(), ch.resolved_ns);
      foreach (ch.events[i])
        text = {text, $sformatf(" [%0.1f..%0.1f %07h%s]", ch.events[i].early_ns, ch.events[i].late_ns, ch.events[i].flags,
                                ch.events[i].optional ? " opt" : "")};
      foreach (ch.branches[i]) text = {text, $sformatf(" b%0d:consumed %0d epoch %0d", i, ch.branches[i].consumed,
                                                       ch.branches[i].main_epoch)};
      return text;
    endfunction

    // number of hypotheses still open for a channel (1 after a clean read)
    function int open_count(int port, int chan);
      return channels[port][chan].branches.size();
    endfunction

    // Alarm bits of a port: must and may sets for a read in [lo, hi]
    // after the last clear in [clear_lo, clear_hi].
    function void alarm_range(int port, realtime lo, realtime hi, realtime clear_lo[16], realtime clear_hi[16],
                              output logic [15:0] must, output logic [15:0] may);
      logic [15:0] bits;
      ohp_pm_event e;
      must = '0;
      may = '0;
      for (int i = 0; i < port_events[port].size(); i++) begin
        e = port_events[port][i];
        bits = '0;
        for (int level = 0; level < LEVELS; level++) begin
          bits[level] = e.flags[4 * level + 2];
          bits[8 + level] = e.flags[4 * level + 3];
        end
        for (int b = 0; b < 16; b++) begin
          if (!bits[b]) continue;
          if (!e.optional && e.late_ns < lo && e.early_ns > clear_hi[b]) must[b] = 1;
          if (e.early_ns <= hi && e.late_ns >= clear_lo[b]) may[b] = 1;
        end
      end
    endfunction
  endclass

  // Counter of timed events with clear-on-write and reset

  class ohp_counter_model;
    realtime events [$];
    bit optional [$];
    realtime clear_lo;
    realtime clear_hi;

    function new();
      clear_lo = 0.0;
      clear_hi = 0.0;
    endfunction

    function void add(realtime t, bit maybe);
      events.push_back(t);
      optional.push_back(maybe);
    endfunction

    function void clear(realtime lo, realtime hi);
      clear_lo = lo;
      clear_hi = hi;
      while (events.size() > 0 && events[0] + counter_delay_ns < lo) begin
        void'(events.pop_front());
        void'(optional.pop_front());
      end
    endfunction

    function void range(realtime lo, realtime hi, output int min_value, output int max_value);
      min_value = 0;
      max_value = 0;
      foreach (events[i]) begin
        if (!optional[i] && events[i] > clear_hi && events[i] + counter_delay_ns < lo) min_value++;
        if (events[i] + counter_delay_ns >= clear_lo && events[i] <= hi) max_value++;
      end
      if (min_value > 65535) min_value = 65535;
      if (max_value > 65535) max_value = 65535;
    endfunction
  endclass

endpackage
