// Stream stimulus and per-port checkers of the Redshank-OHP testbench
package ohp_bench_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import ohp_ref_pkg::*;

  int error_count = 0;
  int error_printed = 0;
  string test_name = "";

  function automatic void fail(string text);
    error_count++;
    if (error_printed < 40) begin
      error_printed++;
      $display("MISMATCH %0.3f ns test=%s %s", $realtime, test_name, text);
    end
  endfunction

  // xorshift generator, so that every simulator draws the same stimulus
  class ohp_rng;
    logic [63:0] s;

    function new(logic [63:0] seed);
      s = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (s == 0) s = 1;
      void'(next());
      void'(next());
    endfunction

    function logic [31:0] next();
      s = s ^ (s << 13);
      s = s ^ (s >> 7);
      s = s ^ (s << 17);
      return s[63:32];
    endfunction

    function int below(int n);
      return int'(next() % n);
    endfunction

    function bit chance(int per_mille);
      return below(1000) < per_mille;
    endfunction

    function logic [127:0] word128();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // Overhead of one channel, chosen at each frame start

  class ohp_oh_policy;
    int stat_change_pm;
    int bdi_change_pm;
    int bei_pm;
    int bip_error_pm;
    bit multi_bit;
    ohp_rng rng;

    function new(ohp_rng rng);
      this.rng = rng;
      multi_bit = 0;
      stat_change_pm = 0;
      bdi_change_pm = 0;
      bei_pm = 0;
      bip_error_pm = 0;
    endfunction

    virtual function void new_frame(int frame, ref logic [2:0] stat[7], ref bit bdi[7],
                                    ref logic [3:0] bei[7], ref logic [7:0] bip_error[7]);
      logic [2:0] codes [6];
      codes = '{3'b001, 3'b111, 3'b110, 3'b101, 3'b000, 3'b010};
      for (int level = 0; level < LEVELS; level++) begin
        if (rng.chance(stat_change_pm)) stat[level] = codes[rng.below(6)];
        if (rng.chance(bdi_change_pm)) bdi[level] = !bdi[level];
        bei[level] = rng.chance(bei_pm) ? 4'(1 + rng.below(15)) : 4'd0;
        bip_error[level] = !rng.chance(bip_error_pm) ? 8'd0 : multi_bit ? 8'(rng.next()) : 8'(1 << rng.below(8));
      end
    endfunction
  endclass

  // A far-end error on level 0 in every frame (BEI 1 to 8), for counts that
  // grow by one with each record
  class ohp_bei_policy extends ohp_oh_policy;
    function new(ohp_rng rng);
      super.new(rng);
    endfunction

    virtual function void new_frame(int frame, ref logic [2:0] stat[7], ref bit bdi[7],
                                    ref logic [3:0] bei[7], ref logic [7:0] bip_error[7]);
      super.new_frame(frame, stat, bdi, bei, bip_error);
      bei[0] = 4'(1 + rng.below(8));
    endfunction
  endclass

  // Scripted overhead: level faults and BDI from a given frame on
  class ohp_script_policy extends ohp_oh_policy;
    logic [6:0] fault_levels;
    int fault_frame;
    logic [2:0] fault_stat;
    logic [6:0] bdi_levels;
    int bdi_frame;
    int bdi_end;
    int error_level;
    int error_from;
    int error_to;
    logic [7:0] error_value;

    function new(ohp_rng rng);
      super.new(rng);
      fault_levels = '0;
      fault_frame = 0;
      fault_stat = 3'b111;
      bdi_levels = '0;
      bdi_frame = 0;
      bdi_end = 1000;
      error_level = -1;
      error_from = 0;
      error_to = 32'h7FFF_FFFF;
      error_value = 8'h00;
    endfunction

    virtual function void new_frame(int frame, ref logic [2:0] stat[7], ref bit bdi[7],
                                    ref logic [3:0] bei[7], ref logic [7:0] bip_error[7]);
      super.new_frame(frame, stat, bdi, bei, bip_error);
      for (int level = 0; level < LEVELS; level++) begin
        if (fault_levels[level]) stat[level] = (frame >= fault_frame) ? fault_stat : 3'b001;
        if (bdi_levels[level]) bdi[level] = frame >= bdi_frame && frame < bdi_end;
      end
      // a single bit that moves each frame, unless a fixed error is given
      if (error_level >= 0 && frame >= error_from && frame < error_to)
        bip_error[error_level] = (error_value != 0) ? error_value : 8'(1 << (frame % 8));
    endfunction
  endclass

  // BDI on every level in the listed frames, and 0 in the others
  class ohp_bdi_policy extends ohp_oh_policy;
    int bdi_frames [$];

    function new(ohp_rng rng);
      super.new(rng);
    endfunction

    virtual function void new_frame(int frame, ref logic [2:0] stat[7], ref bit bdi[7],
                                    ref logic [3:0] bei[7], ref logic [7:0] bip_error[7]);
      bit set;
      super.new_frame(frame, stat, bdi, bei, bip_error);
      set = 0;
      foreach (bdi_frames[i]) if (bdi_frames[i] == frame) set = 1;
      for (int level = 0; level < LEVELS; level++) bdi[level] = set;
    endfunction
  endclass

  // One channel's ODU stream in frame order

  class ohp_channel_stream;
    int chan;
    int position;
    int frame;
    bit enabled;
    realtime row2_time;
    logic [7:0] bip_acc;
    logic [7:0] bip_prev1;
    logic [7:0] bip_prev2;
    logic [2:0] stat [7];
    bit bdi [7];
    logic [3:0] bei [7];
    logic [7:0] bip_error [7];
    ohp_oh_policy policy;
    ohp_rng rng;
    // word positions of a short frame, walked in place of all 956
    int short_frame [$];
    int short_step;

    function new(int chan, int position, ohp_oh_policy policy, ohp_rng rng);
      this.chan = chan;
      this.position = position;
      this.policy = policy;
      this.rng = rng;
      short_step = 0;
      frame = 0;
      enabled = 1;
      row2_time = 0.0;
      bip_acc = 0;
      bip_prev1 = 0;
      bip_prev2 = 0;
      for (int level = 0; level < LEVELS; level++) begin
        stat[level] = 3'b001;
        bdi[level] = 0;
        bei[level] = 0;
        bip_error[level] = 0;
      end
      if (policy != null) policy.new_frame(0, stat, bdi, bei, bip_error);
    endfunction

    // One cell per frame: the frame start, both overhead words and the frame
    // end, with a payload word after each. Counters then move once a cell.
    // The sink reads the row 2 defects of levels 4 to 6 before the row 1
    // word two words ahead writes them, so this shape carries no STAT or BDI
    // changes.
    function void shorten();
      short_frame = '{0, 1, 239, 240, 478, 479, 954, 955};
      short_step = 0;
      position = 0;
    endfunction

    // Two cells per frame, rows 0 and 1 in the first and rows 2 and 3 in the
    // second. Row 2 overhead comes four words after row 1, and the sink
    // needs three, so STAT and BDI may change.
    function void shorten_to_two_cells();
      short_frame = '{0, 1, 2, 3, 239, 240, 241, 242, 478, 479, 480, 481, 952, 953, 954, 955};
      short_step = 0;
      position = 0;
    endfunction

    // Thirteen words per frame, so that the row 2 word moves on 5 words in
    // its cell with each frame and takes each of the 8 offsets in turn. Row 2
    // overhead comes four words after row 1, as in the two-cell frames.
    function void shorten_to_thirteen_words();
      short_frame = '{0, 1, 2, 3, 239, 240, 241, 242, 478, 479, 480, 954, 955};
      short_step = 0;
      position = 0;
    endfunction

    function ohp_word_t next_word(bit soc, realtime t);
      ohp_word_t w;
      int byte_index;
      w.valid = 1;
      w.soc = soc;
      w.chan = chan;
      w.row = position / 239;
      w.wpos = position % 239;
      w.data = rng.word128();
      if (is_frame_start(w)) begin
        frame++;
        if (policy != null) policy.new_frame(frame, stat, bdi, bei, bip_error);
      end
      if (w.row == 2 && w.wpos == 0) row2_time = t;
      if (is_overhead(w)) begin
        for (int level = 0; level < LEVELS; level++) begin
          if (level_row(level) != w.row) continue;
          byte_index = level_byte(level);
          w.data = with_byte(w.data, byte_index + 1, bip_prev2 ^ bip_error[level]);
          w.data = with_byte(w.data, byte_index + 2, {bei[level], bdi[level], stat[level]});
        end
      end
      bip_acc ^= opu_parity(w);
      if (is_frame_end(w)) begin
        bip_prev2 = bip_prev1;
        bip_prev1 = bip_acc;
        bip_acc = 0;
      end
      if (short_frame.size() > 0) begin
        short_step = (short_step + 1) % short_frame.size();
        position = short_frame[short_step];
      end else begin
        position = (position + 1) % 956;
      end
      return w;
    endfunction
  endclass

  // Slot schedule and word driver of one direction of one port

  class ohp_driver;
    ohp_channel_stream pattern [$];
    ohp_channel_stream filler;
    int slot_index;
    int word_index;
    ohp_channel_stream current;
    bit current_idle;
    ohp_rng rng;
    realtime idle_from [$];
    realtime idle_to [$];
    realtime filler_from [$];
    realtime filler_to [$];
    realtime blank_from [$];
    realtime blank_to [$];
    longint slots;
    realtime slot_time;
    longint slot_position;

    function new(ohp_rng rng);
      this.rng = rng;
      slot_index = 0;
      word_index = 0;
      current = null;
      current_idle = 1;
      filler = null;
      slots = 0;
      slot_time = 0.0;
      slot_position = 0;
    endfunction

    function void idle_window(realtime from_ns, realtime to_ns);
      idle_from.push_back(from_ns);
      idle_to.push_back(to_ns);
    endfunction

    // only the filler channel in this window
    function void filler_window(realtime from_ns, realtime to_ns);
      filler_from.push_back(from_ns);
      filler_to.push_back(to_ns);
    endfunction

    // Idle words in this window, word by word. A cell that straddles its end
    // loses its first words, so the stream resumes in the middle of a cell.
    function void blank_window(realtime from_ns, realtime to_ns);
      blank_from.push_back(from_ns);
      blank_to.push_back(to_ns);
    endfunction

    local function bit in_window(ref realtime from_list[$], ref realtime to_list[$], realtime t);
      foreach (from_list[i]) if (t >= from_list[i] && t < to_list[i]) return 1;
      return 0;
    endfunction

    // the word to drive for the next edge, whose time is t
    function ohp_word_t next(realtime t);
      ohp_word_t w;
      ohp_channel_stream pick;
      if (word_index == 0) begin
        pick = null;
        slot_time = t;
        slot_position = slot_index;
        if (pattern.size() > 0) begin
          pick = pattern[slot_index % pattern.size()];
          slot_index++;
        end
        if (pick != null && !pick.enabled) pick = filler;
        if (pick != null && in_window(filler_from, filler_to, t)) pick = filler;
        if (in_window(idle_from, idle_to, t)) pick = null;
        current = pick;
        slots++;
      end
      if (current == null) begin
        w.valid = 0;
        w.soc = 0;
        w.chan = 7'(rng.next());
        w.row = 2'(rng.next());
        w.wpos = 8'(rng.next());
        w.data = rng.word128();
      end else begin
        w = current.next_word(word_index == 0, t);
        if (in_window(blank_from, blank_to, t)) begin
          w.valid = 0;
          w.soc = 0;
        end
      end
      word_index = (word_index + 1) % 8;
      return w;
    endfunction
  endclass

  // Reset windows of one domain, by raw edge times

  class ohp_reset_log;
    realtime assert_ns [$];
    realtime release_ns [$];

    function void begin_reset(realtime t);
      assert_ns.push_back(t);
      release_ns.push_back(NEVER);
    endfunction

    function void end_reset(realtime t);
      release_ns[release_ns.size() - 1] = t;
    endfunction

    // index of the reset whose window [assert, release + tail) holds t, else -1
    function int find(realtime t, realtime lead_ns, realtime tail_ns);
      for (int i = assert_ns.size() - 1; i >= 0; i--)
        if (t >= assert_ns[i] - lead_ns && t < release_ns[i] + tail_ns) return i;
      return -1;
    endfunction
  endclass

  // Ingress checker of one port

  class ohp_rx_check;
    int port;
    ohp_sink_model clones [$];
    ohp_bwd_table bwd_table;
    ohp_pm_model pm;
    ohp_versions versions;
    ohp_counter_model pass_cells;
    ohp_reset_log resets;
    ohp_word_t hist_word [$];
    realtime hist_time [$];
    int latency;
    bit measured;
    int released;
    int reset_seen;
    realtime period;
    // configuration writes in flight
    int pend_chan [$];
    logic [127:0] pend_config [$];
    realtime pend_req [$];
    realtime pend_ack [$];
    // throughput
    realtime count_from;
    realtime count_to;
    longint valid_words;
    longint checked;
    int mismatches;

    function new(int port, ohp_bwd_table bwd_table, ohp_pm_model pm);
      ohp_sink_model m;
      this.port = port;
      this.bwd_table = bwd_table;
      this.pm = pm;
      m = new(port);
      clones.push_back(m);
      versions = new();
      pass_cells = new();
      resets = new();
      latency = 9;
      measured = 0;
      released = 0;
      reset_seen = 0;
      period = 1.0;
      count_from = NEVER;
      count_to = NEVER;
      valid_words = 0;
      checked = 0;
      mismatches = 0;
    endfunction

    function void set_config(int chan, logic [127:0] cfg);
      foreach (clones[i]) clones[i].config_word[chan] = cfg;
    endfunction

    function logic [127:0] config_of(int chan);
      return clones[0].config_word[chan];
    endfunction

    // A configuration write acts at some point between its request and its
    // acknowledge: every cell of the channel in between may see either word.
    function void begin_config(int chan, logic [127:0] cfg, realtime t);
      pend_chan.push_back(chan);
      pend_config.push_back(cfg);
      pend_req.push_back(t);
      pend_ack.push_back(NEVER);
    endfunction

    function void end_config(realtime t);
      pend_ack[pend_ack.size() - 1] = t;
    endfunction

    local function void fork_config(ohp_word_t w, realtime t);
      ohp_sink_model next [$];
      ohp_sink_model c;
      while (pend_chan.size() > 0 && t > pend_ack[0]) begin
        foreach (clones[i]) begin
          clones[i].config_word[pend_chan[0]] = pend_config[0];
          clones[i].switched = 0;
        end
        void'(pend_chan.pop_front());
        void'(pend_config.pop_front());
        void'(pend_req.pop_front());
        void'(pend_ack.pop_front());
      end
      if (pend_chan.size() == 0) return;
      if (!(w.valid && w.soc && w.chan == pend_chan[0]) || t < pend_req[0]) return;
      foreach (clones[i]) begin
        next.push_back(clones[i]);
        if (!clones[i].switched) begin
          c = clones[i].copy();
          c.config_word[pend_chan[0]] = pend_config[0];
          c.switched = 1;
          next.push_back(c);
        end
      end
      clones = next;
    endfunction

    local function void dedupe();
      ohp_sink_model kept [$];
      bit dup;
      foreach (clones[i]) begin
        dup = 0;
        foreach (kept[j]) if (kept[j].same_as(clones[i])) dup = 1;
        if (!dup) kept.push_back(clones[i]);
      end
      clones = kept;
    endfunction

    // forward side effects on which every hypothesis agrees
    local function void drain(realtime now);
      bit agree;
      bit maybe;
      maybe = resets.find(now, 0.0, 0.0) >= 0;
      forever begin
        agree = clones[0].bwd_out.size() > 0;
        foreach (clones[i])
          if (clones[i].bwd_out.size() == 0 || clones[i].bwd_out[0].word != clones[0].bwd_out[0].word) agree = 0;
        if (!agree) break;
        bwd_table.write(clones[0].bwd_out[0].chan, clones[0].bwd_out[0].word, clones[0].bwd_out[0].time_ns,
                        clones[0].bwd_out[0].time_ns + bwd_write_late_ns, maybe,
                        clones[0].bwd_out[0].time_ns + bwd_write_cycles * period);
        foreach (clones[i]) void'(clones[i].bwd_out.pop_front());
      end
      forever begin
        agree = clones[0].pm_out.size() > 0;
        foreach (clones[i])
          if (clones[i].pm_out.size() == 0 || clones[i].pm_out[0].flags != clones[0].pm_out[0].flags) agree = 0;
        if (!agree) break;
        clones[0].pm_out[0].optional = maybe;
        pm.add_event(clones[0].pm_out[0]);
        foreach (clones[i]) void'(clones[i].pm_out.pop_front());
      end
      if (clones.size() == 1) begin
        while (clones[0].done_chan.size() > 0) begin
          versions.add(clones[0].done_chan.pop_front(), clones[0].done_state.pop_front(),
                       clones[0].done_time.pop_front());
        end
      end
    endfunction

    function void clock_edge(ohp_word_t in_word, ohp_word_t out_word, realtime now);
      ohp_word_t w;
      ohp_word_t expected;
      ohp_word_t first_expected;
      realtime t;
      realtime release_time;
      ohp_sink_model kept [$];
      int r;
      bit last;
      bit in_reset;
      hist_word.push_back(in_word);
      hist_time.push_back(now);
      measure(in_word, out_word, now);

      while (hist_word.size() > latency + 1) begin
        w = hist_word.pop_front();
        t = hist_time.pop_front();
        last = hist_word.size() == latency + 1;

        // rx reset: the cut-off cell may or may not leave its writes and events
        r = resets.find(t, 0.0, 0.0);
        in_reset = r >= 0;
        if (r >= reset_seen) begin
          reset_seen = r + 1;
          bwd_table.mark_optional_since(resets.assert_ns[r] - 40.0 * period);
          pm.port_reset(port, resets.assert_ns[r], 400.0);
        end
        if (!in_reset && released < reset_seen && t >= resets.release_ns[reset_seen - 1]) begin
          released = reset_seen;
          release_time = resets.release_ns[released - 1];
          foreach (clones[i]) clones[i].release_reset(release_time + 116.0 * period);
          bwd_table.clear_all(release_time, release_time + 200.0 * period);
          versions.reset_all(sink_initial(), release_time + 200.0 * period);
          pass_cells.clear(resets.assert_ns[released - 1], release_time + 4.0 * period);
        end

        kept.delete();
        first_expected = w;
        if (in_reset) begin
          kept = clones;
        end else begin
          if (w.valid && w.soc && w.chan >= PROCESSED)
            pass_cells.add(t, released > 0 && t < resets.release_ns[released - 1] + 200.0 * period);
          fork_config(w, t);
          foreach (clones[i]) begin
            expected = clones[i].step(w, t);
            if (i == 0) first_expected = expected;
            if (!last || expected === out_word) kept.push_back(clones[i]);
          end
        end
        if (!last) begin
          clones = kept;
          continue;
        end
        if (check_reset_window(out_word, now)) begin
          if (kept.size() > 0) clones = kept;
          continue;
        end
        if (kept.size() == 0) begin
          if (resets.find(now, 0.0, 0.0) >= 0 && out_word === '0) continue;
          mismatches++;
          fail($sformatf("port %0d ingress in@%0.3f: expected %s seen %s", port, t, word_text(first_expected),
                         word_text(out_word)));
          kept.push_back(clones[0]);
        end
        clones = kept;
        checked++;
        if (now >= count_from && now < count_to && out_word.valid === 1'b1) valid_words++;
      end
      dedupe();
      drain(now);
    endfunction

    // first cell out after a release: measure the latency
    local function void measure(ohp_word_t in_word, ohp_word_t out_word, realtime now);
      if (measured || out_word.valid !== 1'b1 || out_word.soc !== 1'b1 || resets.find(now, 0.0, 40.0 * period) >= 0)
        return;
      for (int i = hist_word.size() - 2; i >= 0; i--) begin
        if (hist_word[i].valid && hist_word[i].soc && hist_word[i].chan == out_word.chan &&
            hist_word[i].row == out_word.row && hist_word[i].wpos == out_word.wpos) begin
          latency = hist_word.size() - 2 - i;
          measured = 1;
          if (latency != 9) fail($sformatf("port %0d ingress latency %0d cycles, not 9", port, latency));
          return;
        end
      end
    endfunction

    // Outputs around a reset: 0 once it has acted, no valid word while the
    // pipeline refills. Returns 1 when the output was judged here.
    local function bit check_reset_window(ohp_word_t out_word, realtime now);
      int r;
      r = resets.find(now, 0.0, (latency + 6) * period);
      if (r < 0) return 0;
      if (now >= resets.assert_ns[r] + 4.0 * period && now < resets.release_ns[r] + 2.0 * period) begin
        if (out_word !== '0) fail($sformatf("port %0d ingress output not 0 in reset: %s", port, word_text(out_word)));
        return 1;
      end
      if (now >= resets.release_ns[r]) begin
        if (out_word.valid !== 1'b0) fail($sformatf("port %0d ingress valid out while leaving reset", port));
        return 1;
      end
      return 0;
    endfunction
  endclass

  // Egress checker of one port, with a BIP-8 sink on the egress output

  class ohp_tx_check;
    int port;
    ohp_source_model clones [$];
    ohp_bwd_table bwd_table;
    ohp_versions versions;
    ohp_counter_model pass_cells;
    ohp_reset_log resets;
    ohp_word_t hist_word [$];
    realtime hist_time [$];
    int latency;
    bit measured;
    int released;
    int reset_seen;
    realtime period;
    int pend_chan [$];
    logic [63:0] pend_config [$];
    realtime pend_req [$];
    realtime pend_ack [$];
    realtime count_from;
    realtime count_to;
    longint valid_words;
    longint checked;
    int mismatches;
    // BIP-8 sink on the output
    logic [6:0] bip_levels;
    logic [7:0] sink_acc [128];
    logic [7:0] sink_prev1 [128];
    logic [7:0] sink_prev2 [128];
    int sink_frames [128];
    longint bip_checked;

    function new(int port, ohp_bwd_table bwd_table);
      ohp_source_model m;
      this.port = port;
      this.bwd_table = bwd_table;
      m = new(port);
      clones.push_back(m);
      versions = new();
      pass_cells = new();
      resets = new();
      latency = 9;
      measured = 0;
      released = 0;
      reset_seen = 0;
      period = 1.0;
      count_from = NEVER;
      count_to = NEVER;
      valid_words = 0;
      checked = 0;
      mismatches = 0;
      bip_levels = '0;
      bip_checked = 0;
      for (int chan = 0; chan < 128; chan++) begin
        sink_acc[chan] = 0;
        sink_prev1[chan] = 0;
        sink_prev2[chan] = 0;
        sink_frames[chan] = 0;
      end
    endfunction

    function void set_config(int chan, logic [63:0] cfg);
      foreach (clones[i]) clones[i].config_word[chan] = cfg & SOURCE_CONFIG_MASK;
    endfunction

    function logic [63:0] config_of(int chan);
      return clones[0].config_word[chan];
    endfunction

    function void begin_config(int chan, logic [63:0] cfg, realtime t);
      pend_chan.push_back(chan);
      pend_config.push_back(cfg & SOURCE_CONFIG_MASK);
      pend_req.push_back(t);
      pend_ack.push_back(NEVER);
    endfunction

    function void end_config(realtime t);
      pend_ack[pend_ack.size() - 1] = t;
    endfunction

    local function void fork_config(ohp_word_t w, realtime t);
      ohp_source_model next [$];
      ohp_source_model c;
      while (pend_chan.size() > 0 && t > pend_ack[0]) begin
        foreach (clones[i]) begin
          clones[i].config_word[pend_chan[0]] = pend_config[0];
          clones[i].switched = 0;
        end
        void'(pend_chan.pop_front());
        void'(pend_config.pop_front());
        void'(pend_req.pop_front());
        void'(pend_ack.pop_front());
      end
      if (pend_chan.size() == 0) return;
      if (!(w.valid && w.soc && w.chan == pend_chan[0]) || t < pend_req[0]) return;
      foreach (clones[i]) begin
        next.push_back(clones[i]);
        if (!clones[i].switched) begin
          c = clones[i].copy();
          c.config_word[pend_chan[0]] = pend_config[0];
          c.switched = 1;
          next.push_back(c);
        end
      end
      clones = next;
    endfunction

    local function void dedupe();
      ohp_source_model kept [$];
      bit dup;
      foreach (clones[i]) begin
        dup = 0;
        foreach (kept[j]) if (kept[j].same_as(clones[i])) dup = 1;
        if (!dup) kept.push_back(clones[i]);
      end
      clones = kept;
    endfunction

    // state words that a register read in [lo, hi] may return, over every hypothesis
    function void state_candidates(int chan, realtime lo, realtime hi, ref logic [127:0] words[$]);
      versions.candidates(chan, lo, hi, words);
      foreach (clones[i]) begin
        words.push_back({64'd0, clones[i].state[chan]});
        for (int j = 0; j < clones[i].done_chan.size(); j++)
          if (clones[i].done_chan[j] == chan && clones[i].done_time[j] <= hi)
            words.push_back({64'd0, clones[i].done_state[j]});
      end
    endfunction

    // independent BIP-8 check of the inserted levels on the output
    local function void bip_sink(ohp_word_t w);
      int chan;
      if (!w.valid || w.chan >= PROCESSED) return;
      chan = w.chan;
      if (is_frame_start(w) && sink_frames[chan] == 0) sink_frames[chan] = 1;
      if (is_overhead(w) && sink_frames[chan] >= 3) begin
        for (int level = 0; level < LEVELS; level++) begin
          if (level_row(level) != w.row || !bip_levels[level]) continue;
          bip_checked++;
          if (byte_of(w.data, level_byte(level) + 1) != sink_prev2[chan])
            fail($sformatf("port %0d egress BIP-8 error on chan %0d level %0d: byte %02h, BIP %02h", port, chan,
                           level, byte_of(w.data, level_byte(level) + 1), sink_prev2[chan]));
        end
      end
      sink_acc[chan] ^= opu_parity(w);
      if (is_frame_end(w)) begin
        sink_prev2[chan] = sink_prev1[chan];
        sink_prev1[chan] = sink_acc[chan];
        sink_acc[chan] = 0;
        if (sink_frames[chan] != 0 && sink_frames[chan] < 3) sink_frames[chan]++;
      end
    endfunction

    function void clock_edge(ohp_word_t in_word, ohp_word_t out_word, realtime now);
      ohp_word_t w;
      ohp_word_t expected;
      ohp_word_t first_expected;
      realtime t;
      ohp_source_model kept [$];
      ohp_source_model c;
      int r;
      bit last;
      bit in_reset;
      bit ok;
      hist_word.push_back(in_word);
      hist_time.push_back(now);
      measure(in_word, out_word, now);

      while (hist_word.size() > latency + 1) begin
        w = hist_word.pop_front();
        t = hist_time.pop_front();
        last = hist_word.size() == latency + 1;

        r = resets.find(t, 0.0, 0.0);
        in_reset = r >= 0;
        if (r >= reset_seen) reset_seen = r + 1;
        if (!in_reset && released < reset_seen && t >= resets.release_ns[reset_seen - 1]) begin
          released = reset_seen;
          foreach (clones[i]) clones[i].release_reset();
          versions.reset_all('0, t);
          for (int chan = 0; chan < 128; chan++) sink_frames[chan] = 0;
          pass_cells.clear(resets.assert_ns[released - 1], resets.release_ns[released - 1] + 4.0 * period);
        end

        kept.delete();
        first_expected = w;
        if (in_reset) begin
          kept = clones;
        end else begin
          if (w.valid && w.soc && w.chan >= PROCESSED) pass_cells.add(t, 0);
          fork_config(w, t);
          foreach (clones[i]) begin
            ok = clones[i].step(w, out_word, t, bwd_table, expected);
            if (i == 0) first_expected = expected;
            if (!last || ok) kept.push_back(clones[i]);
            if (ok && clones[i].has_alternative) begin
              c = clones[i].copy();
              c.state[c.cell_chan] = clones[i].alternative;
              c.has_alternative = 0;
              kept.push_back(c);
            end
          end
        end
        if (!last) begin
          clones = kept;
          continue;
        end
        if (check_reset_window(out_word, now)) begin
          if (kept.size() > 0) clones = kept;
          continue;
        end
        if (kept.size() == 0) begin
          if (resets.find(now, 0.0, 0.0) >= 0 && out_word === '0) continue;
          mismatches++;
          fail($sformatf("port %0d egress in@%0.3f: expected %s seen %s", port, t, word_text(first_expected),
                         word_text(out_word)));
          kept.push_back(clones[0]);
        end
        clones = kept;
        checked++;
        bip_sink(out_word);
        if (now >= count_from && now < count_to && out_word.valid === 1'b1) valid_words++;
      end
      dedupe();
      if (clones.size() == 1) begin
        while (clones[0].done_chan.size() > 0) begin
          versions.add(clones[0].done_chan.pop_front(), {64'd0, clones[0].done_state.pop_front()},
                       clones[0].done_time.pop_front());
        end
      end
    endfunction

    local function void measure(ohp_word_t in_word, ohp_word_t out_word, realtime now);
      if (measured || out_word.valid !== 1'b1 || out_word.soc !== 1'b1 || resets.find(now, 0.0, 40.0 * period) >= 0)
        return;
      for (int i = hist_word.size() - 2; i >= 0; i--) begin
        if (hist_word[i].valid && hist_word[i].soc && hist_word[i].chan == out_word.chan &&
            hist_word[i].row == out_word.row && hist_word[i].wpos == out_word.wpos) begin
          latency = hist_word.size() - 2 - i;
          measured = 1;
          if (latency != 9) fail($sformatf("port %0d egress latency %0d cycles, not 9", port, latency));
          return;
        end
      end
    endfunction

    local function bit check_reset_window(ohp_word_t out_word, realtime now);
      int r;
      r = resets.find(now, 0.0, (latency + 6) * period);
      if (r < 0) return 0;
      if (now >= resets.assert_ns[r] + 4.0 * period && now < resets.release_ns[r] + 2.0 * period) begin
        if (out_word !== '0) fail($sformatf("port %0d egress output not 0 in reset: %s", port, word_text(out_word)));
        return 1;
      end
      if (now >= resets.release_ns[r]) begin
        if (out_word.valid !== 1'b0) fail($sformatf("port %0d egress valid out while leaving reset", port));
        return 1;
      end
      return 0;
    endfunction
  endclass

endpackage
