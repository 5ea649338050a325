// Self-checking top-level testbench of Redshank-OHP
`timescale 1ns / 1ps

module redshank_ohp_tb;
  import ohp_ref_pkg::*;
  import ohp_bench_pkg::*;

  // Clocks and resets

  logic rx_clk [8];
  logic tx_clk [8];
  logic reg_clk;
  logic scan_clk;
  logic rx_rst_n [8];
  logic tx_rst_n [8];
  logic reg_rst_n;
  realtime rx_high [8];
  realtime rx_low [8];
  realtime tx_high [8];
  realtime tx_low [8];
  realtime period_ns;
  bit clocks_go = 0;
  bit rx_clocked [8];
  bit tx_clocked [8];
  logic [15:0] ready_mask;

  // Streams, management port and test pins

  logic [146:0] igi_bits [8];
  wire  [146:0] igo_bits [8];
  logic [146:0] egi_bits [8];
  wire  [146:0] ego_bits [8];
  logic [33:0]  scan_in;
  wire  [33:0]  scan_out;
  logic         test_mode;
  logic         scan_en;
  logic         mgmt_req;
  logic         mgmt_wr;
  logic [15:0]  mgmt_addr;
  logic [31:0]  mgmt_wdata;
  logic         mgmt_tick;
  wire          mgmt_ack;
  wire  [31:0]  mgmt_rdata;
  wire          mgmt_irq;

  // Bench state

  ohp_rng rng;
  ohp_bwd_table bwd [8];
  ohp_pm_model pm;
  ohp_rx_check rxc [8];
  ohp_tx_check txc [8];
  ohp_driver rxd [8];
  ohp_driver txd [8];
  ohp_channel_stream rx_filler [8];
  ohp_channel_stream tx_filler [8];
  bit running = 0;
  int seed;

  realtime acc_req;
  realtime acc_ack;
  bit acc_done;
  bit host_abort = 0;
  bit mgmt_checking = 0;
  logic req_prev;
  logic ack_prev;
  int reg_low_cycles;
  bit irq_masked_off = 0;
  realtime reg_release_time;
  logic [31:0] stage [3];
  bit stage_known [3];
  realtime alarm_clear_lo [8][16];
  realtime alarm_clear_hi [8][16];
  logic [255:0] pm_snapshot;
  realtime pm_command_ns;
  int checks;

  // Reset-test bookkeeping

  bit cut_done;
  logic [31:0] cut_data;
  logic [31:0] cut_expected;
  bit ambiguous [128];
  logic [127:0] alternative_sink [128];
  logic [63:0] alternative_source [128];
  realtime reg_edge_time;
  int sweep_port = 3;
  localparam int SOC_RESET_LEAD = 5;
  real bwt_window_ps;
  logic [7:0] rx_soc_request = '0;
  logic [7:0] tx_soc_request = '0;
  int rx_soc_count [8] = '{default: 0};
  int tx_soc_count [8] = '{default: 0};

  // Clocks, with a phase of their own each

  initial begin
    reg_clk = 0;
    wait (clocks_go);
    #0.29;
    forever begin
      #2.0 reg_clk = ~reg_clk;
    end
  end

  initial begin
    scan_clk = 0;
    wait (clocks_go);
    forever begin
      #5.0 scan_clk = ~scan_clk;
    end
  end

  // A run stops the clocks of the ports that it leaves idle, after the
  // start-up reset: simulation time goes mostly into clock edges.
  for (genvar p = 0; p < 8; p++) begin : g_port
    initial begin
      rx_clk[p] = 0;
      wait (clocks_go);
      #(0.013 + 0.111 * p);
      forever begin
        rx_clk[p] = 1;
        #(rx_high[p]);
        rx_clk[p] = 0;
        #(rx_low[p]);
        if (!rx_clocked[p]) wait (rx_clocked[p]);
      end
    end

    initial begin
      tx_clk[p] = 0;
      wait (clocks_go);
      #(0.057 + 0.003 * p);
      forever begin
        tx_clk[p] = 1;
        #(tx_high[p]);
        tx_clk[p] = 0;
        #(tx_low[p]);
        if (!tx_clocked[p]) wait (tx_clocked[p]);
      end
    end

    // drive the next word and check the output of this edge
    always @(posedge rx_clk[p]) begin
      if (running) begin
        rxc[p].clock_edge(ohp_word_t'(igi_bits[p]), ohp_word_t'(igo_bits[p]), $realtime);
        igi_bits[p] <= rxd[p].next($realtime + rx_high[p] + rx_low[p]);
      end
    end

    always @(posedge tx_clk[p]) begin
      if (running) begin
        txc[p].clock_edge(ohp_word_t'(egi_bits[p]), ohp_word_t'(ego_bits[p]), $realtime);
        if (torn_watch[p]) torn_check(p, ohp_word_t'(ego_bits[p]));
        egi_bits[p] <= txd[p].next($realtime + tx_high[p] + tx_low[p]);
      end
    end

    // On request, a reset raised so that, after the two synchroniser stages,
    // it reaches the output register on the edge that would load a start of
    // cell, which must not leave
    always @(negedge rx_clk[p]) begin
      if (rx_soc_request[p]) begin
        if (rx_soc_count[p] > 0) begin
          rx_soc_count[p]--;
          if (rx_soc_count[p] == 0) begin
            rx_reset_on(p);
            rx_soc_request[p] = 1'b0;
          end
        end else if (igo_bits[p][145] === 1'b1) begin
          rx_soc_count[p] = SOC_RESET_LEAD;
        end
      end
    end

    always @(negedge tx_clk[p]) begin
      if (tx_soc_request[p]) begin
        if (tx_soc_count[p] > 0) begin
          tx_soc_count[p]--;
          if (tx_soc_count[p] == 0) begin
            tx_reset_on(p);
            tx_soc_request[p] = 1'b0;
          end
        end else if (ego_bits[p][145] === 1'b1) begin
          tx_soc_count[p] = SOC_RESET_LEAD;
        end
      end
    end
  end

  // Management port protocol

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) reg_low_cycles++;
    else reg_low_cycles = 0;
    if (mgmt_checking) begin
      if (mgmt_ack !== 1'b0 && mgmt_ack !== 1'b1) fail("mgmt_ack unknown");
      if (mgmt_irq !== 1'b0 && mgmt_irq !== 1'b1) fail("mgmt_irq unknown");
      if (mgmt_ack === 1'b1 && req_prev !== 1'b1) fail("mgmt_ack without a request");
      if (mgmt_ack === 1'b1 && ack_prev === 1'b1) fail("mgmt_ack high for two cycles");
      if (reg_low_cycles >= 3 && mgmt_ack !== 1'b0) fail("mgmt_ack during reg_clk reset");
    end
    req_prev = mgmt_req;
    ack_prev = mgmt_ack;
  end

  function automatic logic [15:0] port_addr(int port, int offset);
    return 16'h8000 + 16'(port) * 16'h1000 + 16'(offset);
  endfunction

  task automatic mgmt_access(input bit wr, input logic [15:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    int waited;
    @(posedge reg_clk);
    mgmt_req <= 1'b1;
    mgmt_wr <= wr;
    mgmt_addr <= addr;
    mgmt_wdata <= wdata;
    acc_req = $realtime;
    acc_done = 0;
    rdata = '0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (host_abort) break;
      if (mgmt_ack === 1'b1) begin
        acc_done = 1;
        rdata = mgmt_rdata;
        break;
      end
      waited++;
      if (waited > 1000) begin
        fail($sformatf("management access %s %04h not answered", wr ? "write" : "read", addr));
        break;
      end
    end
    acc_ack = $realtime;
    mgmt_req <= 1'b0;
    mgmt_wr <= 1'b0;
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    mgmt_access(0, addr, '0, data);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    mgmt_access(1, addr, data, unused);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    checks++;
    if (data !== expected) fail($sformatf("%s: read %04h gave %08h, expected %08h", what, addr, data, expected));
  endtask

  task automatic status_clear();
    reg_write(16'h0001, 32'h0000_0001);
  endtask

  task automatic wait_ready(input logic [15:0] mask);
    logic [31:0] data;
    int tries;
    tries = 0;
    forever begin
      reg_read(16'h0001, data);
      if ((data[23:8] & mask) == mask) break;
      tries++;
      if (tries > 300) begin
        fail($sformatf("domains not ready: STATUS %08h", data));
        break;
      end
    end
  endtask

  // Configuration through the write stage

  task automatic stage_lane(input int port, input int offset, input int lane, input logic [31:0] value);
    if (stage_known[lane] && stage[lane] == value) return;
    reg_write(port_addr(port, offset + lane), value);
    stage[lane] = value;
    stage_known[lane] = 1;
  endtask

  task automatic sink_config_write(input int port, input int chan, input logic [127:0] cfg);
    logic [31:0] unused;
    for (int lane = 0; lane < 3; lane++) stage_lane(port, 8 * chan, lane, cfg[32 * lane +: 32]);
    rxc[port].begin_config(chan, cfg, $realtime);
    mgmt_access(1, port_addr(port, 8 * chan + 3), cfg[127:96], unused);
    rxc[port].end_config(acc_ack);
  endtask

  task automatic source_config_write(input int port, input int chan, input logic [63:0] cfg);
    logic [31:0] unused;
    stage_lane(port, 16'h400 + 4 * chan, 0, cfg[31:0]);
    txc[port].begin_config(chan, cfg, $realtime);
    mgmt_access(1, port_addr(port, 16'h400 + 4 * chan + 1), cfg[63:32], unused);
    txc[port].end_config(acc_ack);
  endtask

  function automatic logic [127:0] sink_cfg(logic [6:0] monitor, logic [6:0] terminate, logic [6:0] tim,
                                            logic [6:0] action, logic [1:0] force_code, logic [31:0] top);
    logic [127:0] cfg;
    cfg = '0;
    for (int level = 0; level < LEVELS; level++) begin
      cfg[4 * level] = monitor[level];
      cfg[4 * level + 1] = terminate[level] && level != 0;
      cfg[4 * level + 2] = tim[level];
      cfg[4 * level + 3] = action[level];
    end
    cfg[29:28] = force_code;
    cfg[31:30] = top[1:0];
    cfg[63:32] = 32'h5A3C_0F96;
    cfg[95:64] = 32'hC3A5_9617;
    cfg[127:96] = top;
    return cfg;
  endfunction

  function automatic logic [63:0] source_cfg(logic [6:0] insert, logic [20:0] stat, logic [5:0] top);
    logic [63:0] cfg;
    cfg = '0;
    cfg[6:0] = insert;
    cfg[27:7] = stat;
    cfg[63:58] = top;
    return cfg;
  endfunction

  // reserved configuration bits inverted on odd channels, so that every
  // write-data bit of a port carries both values
  function automatic logic [127:0] varied(logic [127:0] cfg, int chan);
    if (chan % 2 == 1) cfg[127:30] = ~cfg[127:30];
    return cfg;
  endfunction

  // Register read-back against the model

  task automatic read_wide(input int port, input int offset, input int lanes, output logic [127:0] value,
                           output realtime lo, output realtime hi);
    logic [31:0] data;
    value = '0;
    for (int lane = 0; lane < lanes; lane++) begin
      reg_read(port_addr(port, offset + lane), data);
      value[32 * lane +: 32] = data;
      if (lane == 0) begin
        lo = acc_req;
        hi = acc_ack;
      end
    end
  endtask

  task automatic check_sink_config(input int port, input int chan);
    logic [127:0] value;
    realtime lo;
    realtime hi;
    read_wide(port, 8 * chan, 4, value, lo, hi);
    checks++;
    if (value !== rxc[port].config_of(chan))
      fail($sformatf("port %0d sink configuration of chan %0d: read %032h, expected %032h", port, chan, value,
                     rxc[port].config_of(chan)));
  endtask

  // lane 0 of a configuration word
  task automatic check_sink_lane0(input int port, input int chan);
    logic [31:0] data;
    reg_read(port_addr(port, 8 * chan), data);
    checks++;
    if (data !== rxc[port].config_of(chan)[31:0])
      fail($sformatf("port %0d sink configuration of chan %0d lane 0: read %08h, expected %08h", port, chan, data,
                     rxc[port].config_of(chan)[31:0]));
  endtask

  task automatic check_sink_state(input int port, input int chan);
    logic [127:0] value;
    logic [127:0] words [$];
    realtime lo;
    realtime hi;
    bit found;
    read_wide(port, 8 * chan + 4, 4, value, lo, hi);
    #30;
    rxc[port].versions.candidates(chan, lo, hi, words);
    found = 0;
    foreach (words[i]) if (words[i] === value) found = 1;
    checks++;
    if (!found)
      fail($sformatf("port %0d sink state of chan %0d: read %032h, expected %032h (%0d versions)", port, chan, value,
                     words.size() > 0 ? words[words.size() - 1] : 128'h0, words.size()));
  endtask

  task automatic check_source_word(input int port, input int chan);
    logic [127:0] value;
    logic [127:0] words [$];
    realtime lo;
    realtime hi;
    bit found;
    read_wide(port, 16'h400 + 4 * chan, 2, value, lo, hi);
    #30;
    checks++;
    if ((value[63:0] & SOURCE_CONFIG_MASK) !== txc[port].config_of(chan))
      fail($sformatf("port %0d source configuration of chan %0d: read %016h, expected %016h", port, chan,
                     value[63:0] & SOURCE_CONFIG_MASK, txc[port].config_of(chan)));
    if (!txc[port].clones[0].written_back[chan]) return;
    txc[port].state_candidates(chan, lo, hi, words);
    found = 0;
    foreach (words[i]) if ((words[i][63:0] & ~SOURCE_CONFIG_MASK) === (value[63:0] & ~SOURCE_CONFIG_MASK)) found = 1;
    if (!found)
      fail($sformatf("port %0d source state of chan %0d: read %016h, expected %016h", port, chan,
                     value[63:0] & ~SOURCE_CONFIG_MASK,
                     words.size() > 0 ? words[words.size() - 1][63:0] & ~SOURCE_CONFIG_MASK : 64'h0));
  endtask

  // configuration bits of a source-context word, in traffic
  task automatic check_source_config(input int port, input int chan);
    logic [127:0] value;
    realtime lo;
    realtime hi;
    read_wide(port, 16'h400 + 4 * chan, 2, value, lo, hi);
    checks++;
    if ((value[63:0] & SOURCE_CONFIG_MASK) !== txc[port].config_of(chan))
      fail($sformatf("port %0d source configuration of chan %0d: read %016h, expected %016h", port, chan,
                     value[63:0] & SOURCE_CONFIG_MASK, txc[port].config_of(chan)));
  endtask

  task automatic check_bwd_word(input int port, input int chan);
    logic [127:0] value;
    logic [63:0] words [$];
    realtime lo;
    realtime hi;
    bit found;
    read_wide(port, 16'h600 + 4 * chan, 2, value, lo, hi);
    #30;
    bwd[port].candidates(chan, lo - bwd_read_before_ns, hi + bwd_read_after_ns, words);
    found = 0;
    foreach (words[i]) if (words[i] === value[63:0]) found = 1;
    checks++;
    if (!found)
      fail($sformatf("port %0d backward word of chan %0d: read %016h, expected %016h (%0d candidates)", port, chan,
                     value[63:0], words.size() > 0 ? words[words.size() - 1] : 64'h0, words.size()));
  endtask

  // Lane 0 of a backward-table word, judged later so that the next access
  // can go out at once
  task automatic check_bwd_lane0(input int port, input int chan);
    logic [31:0] data;
    realtime lo;
    realtime hi;
    mgmt_access(0, port_addr(port, 16'h600 + 4 * chan), 32'h0, data);
    lo = acc_req;
    hi = acc_ack;
    fork
      begin
        logic [63:0] words [$];
        bit found;
        #30;
        bwd[port].candidates(chan, lo - bwd_read_before_ns, hi + bwd_read_after_ns, words);
        found = 0;
        foreach (words[i]) if (words[i][31:0] === data) found = 1;
        checks++;
        if (!found)
          fail($sformatf("port %0d backward word of chan %0d: lane 0 read %08h, expected %08h (%0d candidates)", port,
                         chan, data, words.size() > 0 ? words[words.size() - 1][31:0] : 32'h0, words.size()));
      end
    join_none
  endtask

  // PM_CMD and the snapshot lanes in the mask
  task automatic pm_read(input int port, input int chan, input logic [7:0] lanes);
    logic [255:0] snapshot;
    logic [255:0] mask;
    logic [255:0] expected;
    logic [31:0] data;
    realtime lo;
    realtime hi;
    string history;
    reg_write(16'h0030, {21'd0, 3'(port), 1'b0, 7'(chan)});
    lo = acc_req;
    hi = acc_ack;
    snapshot = '0;
    mask = '0;
    for (int k = 0; k < 8; k++) begin
      if (!lanes[k]) continue;
      reg_read(16'h0040 + 16'(k), data);
      snapshot[32 * k +: 32] = data;
      mask[32 * k +: 32] = '1;
    end
    pm_snapshot = snapshot;
    pm_command_ns = hi - lo;
    checks++;
    history = pm.describe(port, chan);
    if (!pm.command(port, chan, lo, hi, snapshot, mask, expected)) begin
      $display("  command %0.1f..%0.1f ns, before it: %s", lo, hi, history);
      fail($sformatf("PM snapshot of port %0d chan %0d differs from the model", port, chan));
      $display("  snapshot %064h", snapshot);
      $display("  expected %064h", expected);
      for (int k = 0; k < 8; k++)
        if (lanes[k] && snapshot[32 * k +: 32] !== expected[32 * k +: 32])
          $display("  lane %0d read %08h expected %08h", k, snapshot[32 * k +: 32], expected[32 * k +: 32]);
    end
  endtask

  task automatic alarm_check(input int port);
    logic [31:0] data;
    logic [15:0] must;
    logic [15:0] may;
    reg_read(16'h0010 + 16'(port), data);
    #30;
    pm.alarm_range(port, acc_req, acc_ack, alarm_clear_lo[port], alarm_clear_hi[port], must, may);
    checks++;
    if ((data & ~32'h7F7F) != 0 || (must & ~data[15:0]) != 0 || (data[15:0] & ~(must | may)) != 0)
      fail($sformatf("ALARM[%0d] read %08h, must have %04h, may have %04h", port, data, must, may));
  endtask

  task automatic alarm_clear(input int port, input logic [15:0] bits);
    reg_write(16'h0010 + 16'(port), {16'd0, bits});
    for (int b = 0; b < 16; b++) begin
      if (!bits[b]) continue;
      alarm_clear_lo[port][b] = acc_req;
      alarm_clear_hi[port][b] = acc_ack;
    end
  endtask

  task automatic counter_check(input int port, input int offset);
    logic [31:0] data;
    int low;
    int high;
    reg_read(port_addr(port, offset), data);
    #30;
    if (offset == 16'h800) rxc[port].pass_cells.range(acc_req, acc_ack, low, high);
    else txc[port].pass_cells.range(acc_req, acc_ack, low, high);
    checks++;
    if (data > high || data < low)
      fail($sformatf("port %0d counter %03h read %0d, expected %0d to %0d", port, offset, data, low, high));
  endtask

  task automatic counter_clear(input int port, input int offset);
    reg_write(port_addr(port, offset), 32'h0);
    if (offset == 16'h800) rxc[port].pass_cells.clear(acc_req, acc_ack);
    else txc[port].pass_cells.clear(acc_req, acc_ack);
  endtask

  task automatic tick();
    @(posedge reg_clk);
    mgmt_tick <= 1'b1;
    @(posedge reg_clk);
    mgmt_tick <= 1'b0;
    pm.tick($realtime);
  endtask

  task automatic irq_expect(input bit level, input string what);
    repeat (6) @(posedge reg_clk);
    checks++;
    if (mgmt_irq !== level) fail($sformatf("mgmt_irq %b, expected %b (%s)", mgmt_irq, level, what));
  endtask

  // Resets of one domain alone

  task automatic rx_reset_on(input int port);
    rx_rst_n[port] = 1'b0;
    rxc[port].resets.begin_reset($realtime);
  endtask

  // Idle slots around the release and the end of the clear, so that no
  // cell straddles either; cells in between pass unchanged.
  task automatic rx_reset_off(input int port);
    realtime cycle;
    realtime release_time;
    cycle = rx_high[port] + rx_low[port];
    release_time = $realtime + 16.0 * cycle;
    rxd[port].idle_window($realtime, release_time + 16.0 * cycle);
    rxd[port].idle_window(release_time + 112.0 * cycle, release_time + 168.0 * cycle);
    #(16.0 * cycle);
    rx_rst_n[port] = 1'b1;
    rxc[port].resets.end_reset($realtime);
  endtask

  // A raw rx reset of a few cycles. Its start cuts the cell in progress, so
  // the words are blanked from there to 16 cycles after the release, and
  // idle slots lie around the end of the clear as in rx_reset_off.
  task automatic rx_reset_pulse(input int port, input int cycles);
    realtime cycle;
    realtime release_time;
    cycle = rx_high[port] + rx_low[port];
    release_time = $realtime + cycles * cycle;
    rxd[port].blank_window($realtime, release_time + 16.0 * cycle);
    rxd[port].idle_window($realtime, release_time + 16.0 * cycle);
    rxd[port].idle_window(release_time + 112.0 * cycle, release_time + 168.0 * cycle);
    rx_reset_on(port);
    #(cycles * cycle);
    rx_rst_n[port] = 1'b1;
    rxc[port].resets.end_reset($realtime);
  endtask

  task automatic tx_reset_on(input int port);
    tx_rst_n[port] = 1'b0;
    txc[port].resets.begin_reset($realtime);
  endtask

  task automatic tx_reset_off(input int port);
    realtime cycle;
    realtime release_time;
    cycle = tx_high[port] + tx_low[port];
    release_time = $realtime + 16.0 * cycle;
    txd[port].idle_window($realtime, release_time + 16.0 * cycle);
    #(16.0 * cycle);
    tx_rst_n[port] = 1'b1;
    txc[port].resets.end_reset($realtime);
  endtask

  task automatic reg_reset_on();
    host_abort = 1;
    reg_rst_n = 1'b0;
    pm.reset_start($realtime);
    stage_known = '{0, 0, 0};
    for (int p = 0; p < 8; p++)
      for (int b = 0; b < 16; b++) begin
        alarm_clear_lo[p][b] = $realtime;
        alarm_clear_hi[p][b] = NEVER;
      end
  endtask

  task automatic reg_reset_off();
    reg_rst_n = 1'b1;
    reg_release_time = $realtime;
    pm.reset_end($realtime);
    for (int p = 0; p < 8; p++)
      for (int b = 0; b < 16; b++) alarm_clear_hi[p][b] = $realtime + pm_clear_ns;
    host_abort = 0;
  endtask

  // Traffic set-up

  function automatic ohp_channel_stream stream(int chan, int position, ohp_oh_policy policy, bit enabled);
    ohp_channel_stream s;
    s = new(chan, position, policy, rng);
    s.enabled = enabled;
    return s;
  endfunction

  function automatic ohp_oh_policy random_policy(int stat_pm, int bdi_pm, int bei_pm, int error_pm);
    ohp_oh_policy policy;
    policy = new(rng);
    policy.stat_change_pm = stat_pm;
    policy.bdi_change_pm = bdi_pm;
    policy.bei_pm = bei_pm;
    policy.bip_error_pm = error_pm;
    return policy;
  endfunction

  // every port: its own filler channel above 79 in both directions
  task automatic default_traffic();
    for (int p = 0; p < 8; p++) begin
      rx_filler[p] = stream(80 + 6 * p, rng.below(956), null, 1);
      tx_filler[p] = stream(81 + 6 * p, rng.below(956), null, 1);
      rxd[p].filler = rx_filler[p];
      txd[p].filler = tx_filler[p];
      rxd[p].pattern.delete();
      txd[p].pattern.delete();
      rxd[p].pattern.push_back(rx_filler[p]);
      txd[p].pattern.push_back(tx_filler[p]);
    end
  endtask

  function automatic void throughput_window(realtime from_ns, realtime to_ns);
    for (int p = 0; p < 8; p++) begin
      rxc[p].count_from = from_ns;
      rxc[p].count_to = to_ns;
      txc[p].count_from = from_ns;
      txc[p].count_to = to_ns;
    end
  endfunction

  // keep only these ports' rx and tx domains clocked
  task automatic clock_ports(input logic [7:0] rx_ports, input logic [7:0] tx_ports);
    for (int p = 0; p < 8; p++) begin
      rx_clocked[p] = rx_ports[p];
      tx_clocked[p] = tx_ports[p];
    end
    ready_mask = {tx_ports, rx_ports};
  endtask

  task automatic group(input string name);
    string padded;
    padded = name;
    while (padded.len() < 28) padded = {padded, " "};
    $display("CHECK %s %5d checks, %0d errors so far, at %0.1f ns", padded, checks, error_count, $realtime);
    checks = 0;
  endtask

  // All domains out of reset together, then ready
  task automatic start_up();
    for (int p = 0; p < 8; p++) begin
      rx_rst_n[p] = 1'b0;
      tx_rst_n[p] = 1'b0;
      rxc[p].resets.begin_reset(0.0);
      txc[p].resets.begin_reset(0.0);
    end
    reg_rst_n = 1'b0;
    pm.reset_start(0.0);
    running = 1;
    clocks_go = 1;
    #24;
    for (int p = 0; p < 8; p++) begin
      rxd[p].idle_window(0.0, 60.0);
      txd[p].idle_window(0.0, 60.0);
    end
    #16;
    for (int p = 0; p < 8; p++) begin
      rx_rst_n[p] = 1'b1;
      tx_rst_n[p] = 1'b1;
      rxc[p].resets.end_reset($realtime);
      txc[p].resets.end_reset($realtime);
      rxd[p].idle_window($realtime + 112.0, $realtime + 168.0);
    end
    reg_rst_n = 1'b1;
    pm.reset_end($realtime);
    for (int p = 0; p < 8; p++)
      for (int b = 0; b < 16; b++) begin
        alarm_clear_lo[p][b] = 0.0;
        alarm_clear_hi[p][b] = $realtime + pm_clear_ns;
      end
    repeat (3) @(posedge reg_clk);
    mgmt_checking = 1;
    #170;
    wait_ready(ready_mask);
    status_clear();
    group("start-up");
  endtask
  // Design under test

  redshank_ohp dut (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .mgmt_req  (mgmt_req),
    .mgmt_wr   (mgmt_wr),
    .mgmt_addr (mgmt_addr),
    .mgmt_wdata(mgmt_wdata),
    .mgmt_tick (mgmt_tick),
    .mgmt_ack  (mgmt_ack),
    .mgmt_rdata(mgmt_rdata),
    .mgmt_irq  (mgmt_irq),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in_0( scan_in[0]),
    .scan_in_1( scan_in[1]),
    .scan_in_2( scan_in[2]),
    .scan_in_3( scan_in[3]),
    .scan_in_4( scan_in[4]),
    .scan_in_5( scan_in[5]),
    .scan_in_6( scan_in[6]),
    .scan_in_7( scan_in[7]),
    .scan_in_8( scan_in[8]),
    .scan_in_9( scan_in[9]),
    .scan_in_10(scan_in[10]),
    .scan_in_11(scan_in[11]),
    .scan_in_12(scan_in[12]),
    .scan_in_13(scan_in[13]),
    .scan_in_14(scan_in[14]),
    .scan_in_15(scan_in[15]),
    .scan_in_16(scan_in[16]),
    .scan_in_17(scan_in[17]),
    .scan_in_18(scan_in[18]),
    .scan_in_19(scan_in[19]),
    .scan_in_20(scan_in[20]),
    .scan_in_21(scan_in[21]),
    .scan_in_22(scan_in[22]),
    .scan_in_23(scan_in[23]),
    .scan_in_24(scan_in[24]),
    .scan_in_25(scan_in[25]),
    .scan_in_26(scan_in[26]),
    .scan_in_27(scan_in[27]),
    .scan_in_28(scan_in[28]),
    .scan_in_29(scan_in[29]),
    .scan_in_30(scan_in[30]),
    .scan_in_31(scan_in[31]),
    .scan_in_32(scan_in[32]),
    .scan_in_33(scan_in[33]),
    .scan_out_0( scan_out[0]),
    .scan_out_1( scan_out[1]),
    .scan_out_2( scan_out[2]),
    .scan_out_3( scan_out[3]),
    .scan_out_4( scan_out[4]),
    .scan_out_5( scan_out[5]),
    .scan_out_6( scan_out[6]),
    .scan_out_7( scan_out[7]),
    .scan_out_8( scan_out[8]),
    .scan_out_9( scan_out[9]),
    .scan_out_10(scan_out[10]),
    .scan_out_11(scan_out[11]),
    .scan_out_12(scan_out[12]),
    .scan_out_13(scan_out[13]),
    .scan_out_14(scan_out[14]),
    .scan_out_15(scan_out[15]),
    .scan_out_16(scan_out[16]),
    .scan_out_17(scan_out[17]),
    .scan_out_18(scan_out[18]),
    .scan_out_19(scan_out[19]),
    .scan_out_20(scan_out[20]),
    .scan_out_21(scan_out[21]),
    .scan_out_22(scan_out[22]),
    .scan_out_23(scan_out[23]),
    .scan_out_24(scan_out[24]),
    .scan_out_25(scan_out[25]),
    .scan_out_26(scan_out[26]),
    .scan_out_27(scan_out[27]),
    .scan_out_28(scan_out[28]),
    .scan_out_29(scan_out[29]),
    .scan_out_30(scan_out[30]),
    .scan_out_31(scan_out[31]),
    .scan_out_32(scan_out[32]),
    .scan_out_33(scan_out[33]),
    .rx_clk_0   (rx_clk[0]),
    .rx_rst_n_0 (rx_rst_n[0]),
    .tx_clk_0   (tx_clk[0]),
    .tx_rst_n_0 (tx_rst_n[0]),
    .igi0_valid(igi_bits[0][146]),
    .igi0_soc  (igi_bits[0][145]),
    .igi0_chan (igi_bits[0][144:138]),
    .igi0_row  (igi_bits[0][137:136]),
    .igi0_wpos (igi_bits[0][135:128]),
    .igi0_data (igi_bits[0][127:0]),
    .egi0_valid(egi_bits[0][146]),
    .egi0_soc  (egi_bits[0][145]),
    .egi0_chan (egi_bits[0][144:138]),
    .egi0_row  (egi_bits[0][137:136]),
    .egi0_wpos (egi_bits[0][135:128]),
    .egi0_data (egi_bits[0][127:0]),
    .igo0_valid(igo_bits[0][146]),
    .igo0_soc  (igo_bits[0][145]),
    .igo0_chan (igo_bits[0][144:138]),
    .igo0_row  (igo_bits[0][137:136]),
    .igo0_wpos (igo_bits[0][135:128]),
    .igo0_data (igo_bits[0][127:0]),
    .ego0_valid(ego_bits[0][146]),
    .ego0_soc  (ego_bits[0][145]),
    .ego0_chan (ego_bits[0][144:138]),
    .ego0_row  (ego_bits[0][137:136]),
    .ego0_wpos (ego_bits[0][135:128]),
    .ego0_data (ego_bits[0][127:0]),
    .rx_clk_1   (rx_clk[1]),
    .rx_rst_n_1 (rx_rst_n[1]),
    .tx_clk_1   (tx_clk[1]),
    .tx_rst_n_1 (tx_rst_n[1]),
    .igi1_valid(igi_bits[1][146]),
    .igi1_soc  (igi_bits[1][145]),
    .igi1_chan (igi_bits[1][144:138]),
    .igi1_row  (igi_bits[1][137:136]),
    .igi1_wpos (igi_bits[1][135:128]),
    .igi1_data (igi_bits[1][127:0]),
    .egi1_valid(egi_bits[1][146]),
    .egi1_soc  (egi_bits[1][145]),
    .egi1_chan (egi_bits[1][144:138]),
    .egi1_row  (egi_bits[1][137:136]),
    .egi1_wpos (egi_bits[1][135:128]),
    .egi1_data (egi_bits[1][127:0]),
    .igo1_valid(igo_bits[1][146]),
    .igo1_soc  (igo_bits[1][145]),
    .igo1_chan (igo_bits[1][144:138]),
    .igo1_row  (igo_bits[1][137:136]),
    .igo1_wpos (igo_bits[1][135:128]),
    .igo1_data (igo_bits[1][127:0]),
    .ego1_valid(ego_bits[1][146]),
    .ego1_soc  (ego_bits[1][145]),
    .ego1_chan (ego_bits[1][144:138]),
    .ego1_row  (ego_bits[1][137:136]),
    .ego1_wpos (ego_bits[1][135:128]),
    .ego1_data (ego_bits[1][127:0]),
    .rx_clk_2   (rx_clk[2]),
    .rx_rst_n_2 (rx_rst_n[2]),
    .tx_clk_2   (tx_clk[2]),
    .tx_rst_n_2 (tx_rst_n[2]),
    .igi2_valid(igi_bits[2][146]),
    .igi2_soc  (igi_bits[2][145]),
    .igi2_chan (igi_bits[2][144:138]),
    .igi2_row  (igi_bits[2][137:136]),
    .igi2_wpos (igi_bits[2][135:128]),
    .igi2_data (igi_bits[2][127:0]),
    .egi2_valid(egi_bits[2][146]),
    .egi2_soc  (egi_bits[2][145]),
    .egi2_chan (egi_bits[2][144:138]),
    .egi2_row  (egi_bits[2][137:136]),
    .egi2_wpos (egi_bits[2][135:128]),
    .egi2_data (egi_bits[2][127:0]),
    .igo2_valid(igo_bits[2][146]),
    .igo2_soc  (igo_bits[2][145]),
    .igo2_chan (igo_bits[2][144:138]),
    .igo2_row  (igo_bits[2][137:136]),
    .igo2_wpos (igo_bits[2][135:128]),
    .igo2_data (igo_bits[2][127:0]),
    .ego2_valid(ego_bits[2][146]),
    .ego2_soc  (ego_bits[2][145]),
    .ego2_chan (ego_bits[2][144:138]),
    .ego2_row  (ego_bits[2][137:136]),
    .ego2_wpos (ego_bits[2][135:128]),
    .ego2_data (ego_bits[2][127:0]),
    .rx_clk_3   (rx_clk[3]),
    .rx_rst_n_3 (rx_rst_n[3]),
    .tx_clk_3   (tx_clk[3]),
    .tx_rst_n_3 (tx_rst_n[3]),
    .igi3_valid(igi_bits[3][146]),
    .igi3_soc  (igi_bits[3][145]),
    .igi3_chan (igi_bits[3][144:138]),
    .igi3_row  (igi_bits[3][137:136]),
    .igi3_wpos (igi_bits[3][135:128]),
    .igi3_data (igi_bits[3][127:0]),
    .egi3_valid(egi_bits[3][146]),
    .egi3_soc  (egi_bits[3][145]),
    .egi3_chan (egi_bits[3][144:138]),
    .egi3_row  (egi_bits[3][137:136]),
    .egi3_wpos (egi_bits[3][135:128]),
    .egi3_data (egi_bits[3][127:0]),
    .igo3_valid(igo_bits[3][146]),
    .igo3_soc  (igo_bits[3][145]),
    .igo3_chan (igo_bits[3][144:138]),
    .igo3_row  (igo_bits[3][137:136]),
    .igo3_wpos (igo_bits[3][135:128]),
    .igo3_data (igo_bits[3][127:0]),
    .ego3_valid(ego_bits[3][146]),
    .ego3_soc  (ego_bits[3][145]),
    .ego3_chan (ego_bits[3][144:138]),
    .ego3_row  (ego_bits[3][137:136]),
    .ego3_wpos (ego_bits[3][135:128]),
    .ego3_data (ego_bits[3][127:0]),
    .rx_clk_4   (rx_clk[4]),
    .rx_rst_n_4 (rx_rst_n[4]),
    .tx_clk_4   (tx_clk[4]),
    .tx_rst_n_4 (tx_rst_n[4]),
    .igi4_valid(igi_bits[4][146]),
    .igi4_soc  (igi_bits[4][145]),
    .igi4_chan (igi_bits[4][144:138]),
    .igi4_row  (igi_bits[4][137:136]),
    .igi4_wpos (igi_bits[4][135:128]),
    .igi4_data (igi_bits[4][127:0]),
    .egi4_valid(egi_bits[4][146]),
    .egi4_soc  (egi_bits[4][145]),
    .egi4_chan (egi_bits[4][144:138]),
    .egi4_row  (egi_bits[4][137:136]),
    .egi4_wpos (egi_bits[4][135:128]),
    .egi4_data (egi_bits[4][127:0]),
    .igo4_valid(igo_bits[4][146]),
    .igo4_soc  (igo_bits[4][145]),
    .igo4_chan (igo_bits[4][144:138]),
    .igo4_row  (igo_bits[4][137:136]),
    .igo4_wpos (igo_bits[4][135:128]),
    .igo4_data (igo_bits[4][127:0]),
    .ego4_valid(ego_bits[4][146]),
    .ego4_soc  (ego_bits[4][145]),
    .ego4_chan (ego_bits[4][144:138]),
    .ego4_row  (ego_bits[4][137:136]),
    .ego4_wpos (ego_bits[4][135:128]),
    .ego4_data (ego_bits[4][127:0]),
    .rx_clk_5   (rx_clk[5]),
    .rx_rst_n_5 (rx_rst_n[5]),
    .tx_clk_5   (tx_clk[5]),
    .tx_rst_n_5 (tx_rst_n[5]),
    .igi5_valid(igi_bits[5][146]),
    .igi5_soc  (igi_bits[5][145]),
    .igi5_chan (igi_bits[5][144:138]),
    .igi5_row  (igi_bits[5][137:136]),
    .igi5_wpos (igi_bits[5][135:128]),
    .igi5_data (igi_bits[5][127:0]),
    .egi5_valid(egi_bits[5][146]),
    .egi5_soc  (egi_bits[5][145]),
    .egi5_chan (egi_bits[5][144:138]),
    .egi5_row  (egi_bits[5][137:136]),
    .egi5_wpos (egi_bits[5][135:128]),
    .egi5_data (egi_bits[5][127:0]),
    .igo5_valid(igo_bits[5][146]),
    .igo5_soc  (igo_bits[5][145]),
    .igo5_chan (igo_bits[5][144:138]),
    .igo5_row  (igo_bits[5][137:136]),
    .igo5_wpos (igo_bits[5][135:128]),
    .igo5_data (igo_bits[5][127:0]),
    .ego5_valid(ego_bits[5][146]),
    .ego5_soc  (ego_bits[5][145]),
    .ego5_chan (ego_bits[5][144:138]),
    .ego5_row  (ego_bits[5][137:136]),
    .ego5_wpos (ego_bits[5][135:128]),
    .ego5_data (ego_bits[5][127:0]),
    .rx_clk_6   (rx_clk[6]),
    .rx_rst_n_6 (rx_rst_n[6]),
    .tx_clk_6   (tx_clk[6]),
    .tx_rst_n_6 (tx_rst_n[6]),
    .igi6_valid(igi_bits[6][146]),
    .igi6_soc  (igi_bits[6][145]),
    .igi6_chan (igi_bits[6][144:138]),
    .igi6_row  (igi_bits[6][137:136]),
    .igi6_wpos (igi_bits[6][135:128]),
    .igi6_data (igi_bits[6][127:0]),
    .egi6_valid(egi_bits[6][146]),
    .egi6_soc  (egi_bits[6][145]),
    .egi6_chan (egi_bits[6][144:138]),
    .egi6_row  (egi_bits[6][137:136]),
    .egi6_wpos (egi_bits[6][135:128]),
    .egi6_data (egi_bits[6][127:0]),
    .igo6_valid(igo_bits[6][146]),
    .igo6_soc  (igo_bits[6][145]),
    .igo6_chan (igo_bits[6][144:138]),
    .igo6_row  (igo_bits[6][137:136]),
    .igo6_wpos (igo_bits[6][135:128]),
    .igo6_data (igo_bits[6][127:0]),
    .ego6_valid(ego_bits[6][146]),
    .ego6_soc  (ego_bits[6][145]),
    .ego6_chan (ego_bits[6][144:138]),
    .ego6_row  (ego_bits[6][137:136]),
    .ego6_wpos (ego_bits[6][135:128]),
    .ego6_data (ego_bits[6][127:0]),
    .rx_clk_7   (rx_clk[7]),
    .rx_rst_n_7 (rx_rst_n[7]),
    .tx_clk_7   (tx_clk[7]),
    .tx_rst_n_7 (tx_rst_n[7]),
    .igi7_valid(igi_bits[7][146]),
    .igi7_soc  (igi_bits[7][145]),
    .igi7_chan (igi_bits[7][144:138]),
    .igi7_row  (igi_bits[7][137:136]),
    .igi7_wpos (igi_bits[7][135:128]),
    .igi7_data (igi_bits[7][127:0]),
    .egi7_valid(egi_bits[7][146]),
    .egi7_soc  (egi_bits[7][145]),
    .egi7_chan (egi_bits[7][144:138]),
    .egi7_row  (egi_bits[7][137:136]),
    .egi7_wpos (egi_bits[7][135:128]),
    .egi7_data (egi_bits[7][127:0]),
    .igo7_valid(igo_bits[7][146]),
    .igo7_soc  (igo_bits[7][145]),
    .igo7_chan (igo_bits[7][144:138]),
    .igo7_row  (igo_bits[7][137:136]),
    .igo7_wpos (igo_bits[7][135:128]),
    .igo7_data (igo_bits[7][127:0]),
    .ego7_valid(ego_bits[7][146]),
    .ego7_soc  (ego_bits[7][145]),
    .ego7_chan (ego_bits[7][144:138]),
    .ego7_row  (ego_bits[7][137:136]),
    .ego7_wpos (ego_bits[7][135:128]),
    .ego7_data (ego_bits[7][127:0])
  );

  // Test: workload

  task automatic test_workload();
    ohp_channel_stream rx_streams [$];
    ohp_channel_stream tx_streams [$];
    ohp_channel_stream rs;
    ohp_channel_stream ts;
    int chans [$];
    int all_ports [$];
    int all_chans [$];
    logic [127:0] scfg;
    logic [63:0] tcfg;
    realtime window_start;
    realtime window_ns;
    real rate;
    real least;
    int ingress_latency;
    int egress_latency;
    int order [9];
    logic [127:0] port_sink [8];
    logic [63:0] port_source [8];
    int first_chan [8];

    default_traffic();
    for (int p = 0; p < 8; p++) begin
      if (p % 4 == 0) chans = '{10 + p};
      else if (p % 4 == 2) chans = '{10 + p, 50 + p};
      else chans = '{20 + p, 30 + p, 40 + p};
      rxd[p].pattern.delete();
      txd[p].pattern.delete();
      rx_streams.delete();
      tx_streams.delete();
      foreach (chans[i]) begin
        rs = stream(chans[i], rng.below(956), random_policy(30, 30, 150, 100), 0);
        // every egress frame errored, so that each inserted BIP-8 differs
        ts = stream(chans[i], rng.below(956), random_policy(30, 30, 150, 1000), 0);
        rx_streams.push_back(rs);
        tx_streams.push_back(ts);
        all_ports.push_back(p);
        all_chans.push_back(chans[i]);
      end
      if (p % 4 == 0) begin
        rxd[p].pattern.push_back(rx_streams[0]);
        txd[p].pattern.push_back(tx_streams[0]);
      end else if (p % 4 == 2) begin
        for (int k = 0; k < 6; k++) begin
          rxd[p].pattern.push_back(rx_streams[0]);
          txd[p].pattern.push_back(tx_streams[0]);
        end
        rxd[p].pattern.push_back(rx_streams[1]);
        txd[p].pattern.push_back(tx_streams[1]);
        rxd[p].pattern.push_back(rx_filler[p]);
        txd[p].pattern.push_back(tx_filler[p]);
      end else begin
        // back to back, with a gap of one, and interleaved with fillers
        order = '{0, 0, 3, 1, 2, 1, 4, 2, 2};
        foreach (order[k]) begin
          if (order[k] < 3) begin
            rxd[p].pattern.push_back(rx_streams[order[k]]);
            txd[p].pattern.push_back(tx_streams[order[k]]);
          end else begin
            rxd[p].pattern.push_back(stream(100 + 3 * p + order[k], rng.below(956), null, 1));
            txd[p].pattern.push_back(stream(101 + 3 * p + order[k], rng.below(956), null, 1));
          end
        end
      end

      // monitoring and insertion, one set per port
      scfg = sink_cfg(7'h7F, (p % 3 == 1) ? 7'b0100010 : 7'h00, (p == 5) ? 7'b0001000 : 7'h00,
                      (p % 2 == 0) ? 7'h7F : 7'h00, 2'd0, rng.next());
      tcfg = source_cfg((p % 2 == 0) ? 7'h7F & ~7'(1 << (p % 7)) : 7'b1010101, 21'(rng.next()), 6'(rng.next()));
      foreach (chans[i]) sink_config_write(p, chans[i], scfg);
      foreach (chans[i]) source_config_write(p, chans[i], tcfg);
      port_sink[p] = scfg;
      port_source[p] = tcfg;
      first_chan[p] = chans[0];
      foreach (rx_streams[i]) rx_streams[i].enabled = 1;
      foreach (tx_streams[i]) tx_streams[i].enabled = 1;
    end
    group("configuration");

    // steady state, with register traffic inside the window
    #200;
    window_start = $realtime;
    window_ns = 1600.0;
    throughput_window(window_start, window_start + window_ns);
    for (int p = 0; p < 8; p++) alarm_clear(p, 16'h7F7F);

    // configuration changes in traffic: termination and insertion
    for (int p = 0; p < 8; p++) begin
      port_sink[p][27:4] = port_sink[p][27:4] ^ 24'h20_0202;
      sink_config_write(p, first_chan[p], port_sink[p]);
      port_source[p][27:7] = 21'(rng.next());
      port_source[p][p % 7] = !port_source[p][p % 7];
      source_config_write(p, first_chan[p], port_source[p]);
    end
    group("configuration in traffic");
    for (int p = 0; p < 8; p++) begin
      alarm_check(p);
      counter_check(p, 16'h800);
      counter_check(p, 16'hC00);
    end
    group("alarms and counters");
    for (int i = 1; i < all_ports.size(); i += 7) pm_read(all_ports[i], all_chans[i], 8'hFF);
    group("PM counts");
    wait_until(window_start + window_ns + 20.0);

    least = 1.0e9;
    ingress_latency = rxc[0].latency;
    egress_latency = txc[0].latency;
    for (int p = 0; p < 8; p++) begin
      rate = rxc[p].valid_words * 128.0 / window_ns;
      if (rate < least) least = rate;
      rate = txc[p].valid_words * 128.0 / window_ns;
      if (rate < least) least = rate;
      if (rxc[p].latency != ingress_latency || !rxc[p].measured) fail($sformatf("port %0d ingress latency differs", p));
      if (txc[p].latency != egress_latency || !txc[p].measured) fail($sformatf("port %0d egress latency differs", p));
    end
    $display("FIGURE throughput_gbps %0.1f", least);
    $display("FIGURE ingress_latency_cycles %0d", ingress_latency);
    $display("FIGURE egress_latency_cycles %0d", egress_latency);
    if (least < 128.0 * 0.99) fail($sformatf("least delivered rate %0.1f Gb/s, every slot was valid", least));
  endtask

  // Test: the same traffic on every port, for checks that must reach each
  // port's own copy of the logic

  task automatic test_every_port();
    ohp_channel_stream rx_a [8];
    ohp_channel_stream rx_b [8];
    ohp_channel_stream rx_c [8];
    ohp_channel_stream tx_a [8];
    ohp_channel_stream tx_c [8];
    ohp_channel_stream actions [$];
    ohp_channel_stream s;
    ohp_channel_stream idle;
    int base;
    int order [14];
    logic [63:0] tcfg [8];
    realtime enable_time;

    // channels 60 to 69 on every port, unused by the other runs
    base = 60;
    idle = null;
    default_traffic();
    // slot pattern: A is 0, B 1, C 2, the action channel of level L is L + 3,
    // and -1 an idle slot
    order = '{0, 0, 1, 3, 4, 5, 0, 0, 2, 6, 7, 8, 9, -1};
    for (int p = 0; p < 8; p++) begin
      // A back to back with row 2 early. B (row 1) and C (row 2) follow A,
      // with their overhead on word 1 or 2 of the cell, once A's level
      // fields differ from the initial ones.
      rx_a[p] = stream(base, 478 - 48 - (2 * p + 9) % 16, random_policy(30, 30, 150, 100), 0);
      rx_b[p] = stream(base + 1, 189 + p % 2, random_policy(200, 200, 300, 200), 0);
      rx_c[p] = stream(base + 2, 429 - p % 2, random_policy(200, 200, 300, 200), 0);
      // errored BIP-8 on egress input, so that an inserted BIP-8 differs
      tx_a[p] = stream(base, rng.below(956), random_policy(0, 0, 0, 500), 0);
      tx_c[p] = stream(base + 2, rng.below(956), random_policy(0, 0, 0, 500), 0);
      rxd[p].pattern.delete();
      foreach (order[k]) begin
        if (order[k] == 0) rxd[p].pattern.push_back(rx_a[p]);
        else if (order[k] == 1) rxd[p].pattern.push_back(rx_b[p]);
        else if (order[k] == 2) rxd[p].pattern.push_back(rx_c[p]);
        else if (order[k] < 0) rxd[p].pattern.push_back(idle);
        else begin
          // one channel for each level, whose frame start comes in its second cell
          s = stream(base + order[k], 948 - (order[k] + p) % 8, null, 0);
          actions.push_back(s);
          rxd[p].pattern.push_back(s);
        end
      end
      txd[p].pattern = '{tx_a[p], tx_a[p], tx_a[p], tx_c[p], idle};
    end

    // Sink configuration one port at a time, with only that port clocked.
    // Action channel of level L: TIM and action on L alone. C of port 6 has
    // its payload forced to AIS.
    for (int p = 0; p < 8; p++) begin
      clock_ports(8'(1 << p), 8'h00);
      sink_config_write(p, base, varied(sink_cfg(7'h7F, (p % 3 == 0) ? 7'b0100100 : 7'h00, 7'h00, 7'h7F, 2'd0,
                                                 32'(p)), base));
      sink_config_write(p, base + 1, varied(sink_cfg(7'h7F, (p % 3 == 1) ? 7'b1000010 : 7'h00, 7'h00, 7'h00, 2'd0,
                                                     32'(p)), base + 1));
      sink_config_write(p, base + 2, sink_cfg(7'h7F, 7'h00, 7'h00, 7'h00, (p == 6) ? 2'd1 : 2'd0, 32'(p)));
      for (int level = 0; level < LEVELS; level++)
        sink_config_write(p, base + 3 + level, sink_cfg(7'h7F, 7'h00, 7'(1 << level), 7'(1 << level), 2'd0, 32'(p)));
    end
    // Egress of A inserts one row only at first
    for (int p = 0; p < 8; p++) begin
      clock_ports(8'h00, 8'(1 << p));
      tcfg[p] = source_cfg((p % 2 == 0) ? 7'b1110000 : 7'b0001111, 21'(rng.next()), 6'(p));
      source_config_write(p, base, tcfg[p]);
      source_config_write(p, base + 2, source_cfg(7'h7F, 21'(rng.next()), ~6'(p)));
    end
    clock_ports(8'hFF, 8'hFF);
    group("configuration");

    enable_time = $realtime;
    for (int p = 0; p < 8; p++) begin
      rx_a[p].enabled = 1;
      rx_b[p].enabled = 1;
      rx_c[p].enabled = 1;
      tx_a[p].enabled = 1;
      tx_c[p].enabled = 1;
    end
    foreach (actions[i]) actions[i].enabled = 1;

    // The other row of A joins while its backward word stays the same, and
    // its STAT and reserved bits turn over. A second write then inverts every
    // configuration bit. A fills every egress slot meanwhile, so each write
    // meets a cell of A in flight, and each bit is written both ways so.
    wait_until(enable_time + 1200.0);
    for (int p = 0; p < 8; p++) txd[p].pattern = '{tx_a[p]};
    for (int p = 0; p < 8; p++) begin
      tcfg[p][6:0] = (p % 2 == 0) ? 7'h7F : 7'b1110000;
      tcfg[p][27:7] = ~tcfg[p][27:7];
      tcfg[p][63:58] = ~tcfg[p][63:58];
      source_config_write(p, base, tcfg[p]);
      check_source_config(p, base);
    end
    for (int p = 0; p < 8; p++) begin
      tcfg[p][27:0] = ~tcfg[p][27:0];
      tcfg[p][63:58] = ~tcfg[p][63:58];
      source_config_write(p, base, tcfg[p]);
      check_source_config(p, base);
    end
    for (int p = 0; p < 8; p++) txd[p].pattern = '{tx_a[p], tx_a[p], tx_a[p], tx_c[p], idle};
    group("configuration in traffic");
    wait_until(enable_time + 2600.0);
    for (int p = 0; p < 8; p++) begin
      rx_a[p].enabled = 0;
      rx_b[p].enabled = 0;
      rx_c[p].enabled = 0;
      tx_a[p].enabled = 0;
      tx_c[p].enabled = 0;
    end
    foreach (actions[i]) actions[i].enabled = 0;
    #40;

    // Writes to register offsets whose low bits name the memory word of A
    // must leave the memories alone.
    for (int p = 0; p < 8; p++) begin
      reg_write(port_addr(p, 16'h800 + 4 * 2 * base), rng.next());
      reg_write(port_addr(p, 16'hC00 + 4 * base), rng.next());
    end
    for (int p = 0; p < 8; p++) begin
      check_source_word(p, base);
      check_source_word(p, base + 2);
      alarm_check(p);
    end
    group("egress state and alarms");

    // configuration of A and B, state words of B and C, each port clocked alone
    for (int p = 0; p < 8; p++) begin
      clock_ports(8'(1 << p), 8'h00);
      check_sink_config(p, base);
      check_sink_config(p, base + 1);
      check_sink_state(p, base + 1);
      check_sink_state(p, base + 2);
    end
    clock_ports(8'hFF, 8'hFF);
    group("sink state");

    ready_timing();
    group("ready after resets");
  endtask

  // Both resets of every port. STATUS must not show a domain ready before
  // its clear (rx, 8 cycles and then 128) or its settling (tx, 32 cycles) is
  // over.
  task automatic ready_timing();
    logic [31:0] data;
    realtime start;
    realtime rx_release [8];
    realtime tx_release [8];
    bit rx_seen [8];
    bit tx_seen [8];

    rx_soc_request = 8'hFF;
    tx_soc_request = 8'hFF;
    do #1; while (rx_soc_request != 0 || tx_soc_request != 0);
    #30;
    start = $realtime;
    for (int p = 0; p < 8; p++) begin
      fork
        automatic int q = p;
        rx_reset_off(q);
        tx_reset_off(q);
      join_none
    end
    // the release in rx_reset_off and tx_reset_off is 16 cycles on
    for (int p = 0; p < 8; p++) begin
      rx_release[p] = start + 16.0 * (rx_high[p] + rx_low[p]);
      tx_release[p] = start + 16.0 * (tx_high[p] + tx_low[p]);
      rx_seen[p] = 0;
      tx_seen[p] = 0;
    end
    while ($realtime < start + 260.0) begin
      reg_read(16'h0001, data);
      checks++;
      for (int p = 0; p < 8; p++) begin
        if (data[8 + p] && acc_ack < rx_release[p] + 136.0 * (rx_high[p] + rx_low[p]))
          fail($sformatf("port %0d rx ready %0.1f ns after release, before its clear ended", p, acc_ack - rx_release[p]));
        if (data[16 + p] && acc_ack < tx_release[p] + 32.0 * (tx_high[p] + tx_low[p]))
          fail($sformatf("port %0d tx ready %0.1f ns after release, before 32 cycles", p, acc_ack - tx_release[p]));
        rx_seen[p] |= data[8 + p];
        tx_seen[p] |= data[16 + p];
      end
    end
    for (int p = 0; p < 8; p++)
      if (!rx_seen[p] || !tx_seen[p]) fail($sformatf("port %0d not ready 260 ns after its resets", p));
    wait_ready(ready_mask);
    status_clear();
  endtask

  // Test: context loop with one channel in every slot

  task automatic test_context_loop();
    ohp_script_policy policy;
    ohp_channel_stream rx_streams [4];
    ohp_channel_stream tx_streams [4];
    logic [2:0] faults [4];
    logic [6:0] fault_levels [4];
    logic [6:0] bdi_levels [4];
    int order [4];
    int chan [4];
    logic [127:0] scfg [4];
    realtime enable_time;
    realtime target;
    int p;

    clock_ports(8'h0F, 8'h0F);
    faults = '{3'b111, 3'b110, 3'b101, 3'b000};
    fault_levels = '{7'b0100010, 7'b0010100, 7'b1000100, 7'b1001000};
    bdi_levels = '{7'b1010101, 7'b0101010, 7'b1100110, 7'b0011001};
    default_traffic();
    for (p = 0; p < 4; p++) begin
      chan[p] = 5 + 9 * p;
      policy = new(rng);
      policy.fault_levels = fault_levels[p];
      policy.fault_stat = faults[p];
      policy.bdi_levels = bdi_levels[p];
      policy.bdi_end = 3;
      policy.error_level = (2 * p + 1) % 7;
      policy.error_from = 3;
      policy.bei_pm = 300;
      // row 1 of frame 0 first; frames start on cell word p + 5 and then p + 1
      rx_streams[p] = stream(chan[p], 239 - 48 - p, policy, 0);
      tx_streams[p] = stream(chan[p], 239 - 40 - 2 * p, random_policy(100, 100, 300, 0), 0);
      rxd[p].pattern = '{rx_streams[p]};
      txd[p].pattern = '{tx_streams[p]};
      scfg[p] = sink_cfg(7'h7F, (p == 0) ? 7'b0001000 : (p == 3) ? 7'b0100000 : 7'h00,
                         (p == 2) ? 7'b0000100 : 7'h00, (p % 2 == 1) ? 7'h7F : 7'h00,
                         (p == 2) ? 2'd3 : (p == 3) ? 2'd2 : 2'd0, 32'h1000_0000 * p + 32'h0123_4567);
      sink_config_write(p, chan[p], scfg[p]);
      source_config_write(p, chan[p], source_cfg(7'h7F, 21'(rng.next()), 6'(p)));
    end
    group("configuration");
    enable_time = $realtime;
    for (p = 0; p < 4; p++) begin
      rx_streams[p].enabled = 1;
      tx_streams[p].enabled = 1;
    end

    // Configuration writes while the channel runs back to back, acknowledged
    // 220, 120 or 20 ns before a frame start: termination on port 1, forced
    // OCI off on port 3 and tim on port 0 before the second frame, forced LCK
    // off on port 2 before the third.
    order = '{1, 3, 0, 2};
    foreach (order[i]) begin
      p = order[i];
      target = enable_time + 765.0 + p + 956.0 * (p == 2 ? 2 : 1) - (p == 1 ? 220.0 : p == 3 ? 120.0 : 20.0) - 80.0;
      wait_until(target);
      if (p >= 2) scfg[p][29:28] = 2'd0;
      else if (p == 1) scfg[p][4 * 3 + 1] = 1'b1;
      else scfg[p][4 * 4 + 2] = 1'b1;
      sink_config_write(p, chan[p], scfg[p]);
    end
    group("configuration in traffic");

    // state read back while the third frames run
    wait_until(enable_time + 765.0 + 956.0 * 2 + 120.0);
    for (p = 0; p < 4; p++) begin
      check_sink_state(p, chan[p]);
      check_bwd_word(p, chan[p]);
      check_source_word(p, chan[p]);
    end
    wait_until(enable_time + 765.0 + 956.0 * 2 + 600.0);
    for (p = 0; p < 4; p++) begin
      rx_streams[p].enabled = 0;
      tx_streams[p].enabled = 0;
    end
    group("state words in traffic");
    #40;
    for (p = 0; p < 4; p++) alarm_check(p);
    for (p = 0; p < 4; p++) pm_read(p, chan[p], 8'hFF);
    group("PM counts");
    for (p = 0; p < 4; p++) check_sink_state(p, chan[p]);
    check_sink_config(1, chan[1]);
    group("state words at rest");
  endtask

  // Test: source-context writes swept over a 24-cycle window

  task automatic test_source_write();
    ohp_channel_stream rx_streams [4];
    ohp_channel_stream tx_streams [8];
    int chan [8];
    int spacing [8];
    logic [63:0] tcfg [8];
    realtime cycle;
    realtime edge_time;
    realtime enable_time;
    longint edge_cycles;
    longint slot_number;
    int found;
    int position;
    logic [63:0] write_data;
    logic [31:0] unused;
    realtime last_write;
    int alone [2];

    clock_ports(8'h0F, 8'h0F);
    default_traffic();
    last_write = 0.0;
    alone = '{0, 0};
    // egress: channel A in runs of consecutive slots, channel G every (p + 1)th slot
    for (int p = 0; p < 4; p++) begin
      chan[p] = 3 + 7 * p;
      chan[p + 4] = 40 + 7 * p;
      spacing[p] = 1;
      spacing[p + 4] = p + 1;
      rx_streams[p] = stream(chan[p], rng.below(956), random_policy(200, 200, 400, 300), 0);
      tx_streams[p] = stream(chan[p], 956 - 30 - 8 * p, null, 0);
      tx_streams[p + 4] = stream(chan[p + 4], rng.below(956), null, 0);
      rxd[p].pattern = '{rx_streams[p]};
      txd[p].pattern.delete();
      for (int k = 0; k < p; k++) txd[p].pattern.push_back(tx_streams[p]);
      txd[p].pattern.push_back(p == 0 ? tx_streams[p] : tx_streams[p + 4]);
      txc[p].bip_levels = 7'h7F;
      sink_config_write(p, chan[p], sink_cfg(7'h7F, 7'h00, 7'(1 << p), 7'h00, 2'd0, 32'h0));
    end
    for (int i = 0; i < 8; i++) begin
      if (i == 4) continue;
      tcfg[i] = source_cfg(7'h7F, 21'(rng.next()), 6'(rng.next()));
      source_config_write(i % 4, chan[i], tcfg[i]);
    end
    group("configuration");
    enable_time = $realtime;
    for (int p = 0; p < 4; p++) rx_streams[p].enabled = 1;
    for (int i = 0; i < 8; i++) if (i != 4) tx_streams[i].enabled = 1;

    // Sweep: the commit request goes out k cycles after a cell of the
    // target channel starts, for k = 0 to 23, first to whichever channel
    // comes, then to channel G of port 2 and of port 3 alone. A write whose
    // read lands just before a write-back of G, with no cell of G in flight
    // until it lands, must keep the written-back state; with G in every slot
    // or every second slot a later cell of G is always in flight.
    cycle = tx_high[0] + tx_low[0];
    #400;
    for (int pass = 0; pass < 3; pass++)
    for (int k = 0; k < 24; k++) begin
      int only;
      only = (pass == 0) ? -1 : 5 + pass;
      found = -1;
      edge_time = 0.0;
      for (int j = 12; j < 400 && found < 0; j++) begin
        edge_time = reg_edge_after($realtime) + 4.0 * j;
        for (int q = 0; q < 8 && found < 0; q++) begin
          int i;
          int p;
          i = (k + q) % 8;
          p = i % 4;
          if (i == 4 || (only >= 0 && i != only)) continue;
          // first tx edge at or after the request, counted from the last slot start
          edge_cycles = longint'($ceil((edge_time - txd[p].slot_time) / cycle - 1.0e-3));
          if ((edge_cycles - k) % 8 != 0) continue;
          slot_number = txd[p].slot_position + (edge_cycles - k) / 8 + 1000 * txd[p].pattern.size();
          position = slot_number % txd[p].pattern.size();
          if (txd[p].pattern[position] != tx_streams[i]) continue;
          found = i;
        end
      end
      // the reg_clk edges reach only some offsets of one channel's cells
      if (found < 0 && only >= 0) continue;
      if (found < 0) begin
        fail($sformatf("no cell start %0d cycles before a reg_clk edge", k));
        continue;
      end
      if (only >= 0) alone[pass - 1]++;
      tcfg[found][27:7] = 21'(rng.next());
      tcfg[found][63:58] = 6'(rng.next());
      // state bits in the write data must be ignored
      write_data = tcfg[found] | (64'h03FF_FFFF_F000_0000 & {rng.next(), rng.next()});
      stage_lane(found % 4, 16'h400 + 4 * chan[found], 0, write_data[31:0]);
      while (reg_edge_after($realtime) < edge_time - 0.5) @(posedge reg_clk);
      txc[found % 4].begin_config(chan[found], write_data, $realtime);
      mgmt_access(1, port_addr(found % 4, 16'h400 + 4 * chan[found] + 1), write_data[63:32], unused);
      txc[found % 4].end_config(acc_ack);
      last_write = acc_ack;
      if (acc_req < edge_time - 0.5 || acc_req > edge_time + 0.5)
        fail($sformatf("sweep request at %0.3f ns, planned %0.3f ns", acc_req, edge_time));
    end
    for (int i = 0; i < 2; i++) begin
      checks++;
      if (alone[i] < 4) fail($sformatf("%0d writes to channel G of port %0d alone, not 4", alone[i], i + 2));
      $display("writes to channel G of port %0d alone: %0d", i + 2, alone[i]);
    end
    group("source writes");

    for (int i = 0; i < 8; i++) if (i != 4) check_source_word(i % 4, chan[i]);
    // A write that keeps a state older than the write-back which lands just
    // after its read loses that cell's share of the BIP-8. The byte goes out
    // two frames later, so the channels run for three frames of the slowest
    // (channel G of port 3, a cell every 4 slots, 3824 ns a frame) past the
    // last write, and the BIP-8 is checked on every port.
    wait_until((enable_time + 2700.0 > last_write + 3.0 * 3824.0) ? enable_time + 2700.0 : last_write + 3.0 * 3824.0);
    for (int i = 0; i < 8; i++) if (i != 4) tx_streams[i].enabled = 0;
    #40;
    for (int i = 0; i < 8; i++) if (i != 4) check_source_word(i % 4, chan[i]);
    for (int p = 0; p < 4; p++) begin
      checks++;
      if (txc[p].bip_checked == 0) fail($sformatf("no BIP-8 checked on the egress output of port %0d", p));
      $display("egress BIP-8 bytes checked on port %0d: %0d", p, txc[p].bip_checked);
    end
    group("read-back");
  endtask

  // Test: backward-table collisions with rx and tx about 700 ppm apart

  task automatic test_backward_collision();
    ohp_channel_stream rx_streams [4];
    ohp_channel_stream tx_streams [4];
    ohp_oh_policy policy;
    int chan [4];
    realtime enable_time;
    realtime next_row2;
    realtime soonest;
    int target_port;
    int offset;
    bit rx_reset_done;

    clock_ports(8'h0F, 8'h0F);
    rx_reset_done = 0;
    default_traffic();
    for (int p = 0; p < 4; p++) begin
      chan[p] = 11 + 8 * p;
      policy = random_policy(300, 300, 500, 700);
      policy.multi_bit = 1;
      rx_streams[p] = stream(chan[p], 956 - 48 - p, policy, 0);
      tx_streams[p] = stream(chan[p], 956 - 48 - 4 * p, null, 0);
      // odd ports carry the ingress at half rate, so egress reads each word twice
      if (p % 2 == 1) rxd[p].pattern = '{rx_streams[p], rx_filler[p]};
      else rxd[p].pattern = '{rx_streams[p]};
      txd[p].pattern = '{tx_streams[p]};
      sink_config_write(p, chan[p], sink_cfg(7'h7F, 7'h00, 7'(p * 13), 7'h00, 2'd0, 32'h0));
      source_config_write(p, chan[p], source_cfg(7'h7F, 21'(rng.next()), 6'(rng.next())));
    end
    group("configuration");
    enable_time = $realtime;
    for (int p = 0; p < 4; p++) begin
      rx_streams[p].enabled = 1;
      tx_streams[p].enabled = 1;
    end

    // Register reads of the table aimed at the ingress writes: each read
    // goes out a different distance from the row 2 word of one port.
    offset = 0;
    while ($realtime < enable_time + 3300.0) begin
      target_port = -1;
      soonest = NEVER;
      for (int p = 0; p < 4; p++) begin
        if (!rx_streams[p].enabled || rx_streams[p].row2_time == 0.0) continue;
        next_row2 = rx_streams[p].row2_time;
        while (next_row2 < $realtime + 24.0) next_row2 += 956.0 * rxd[p].pattern.size() * (rx_high[p] + rx_low[p]);
        if (next_row2 < soonest) begin
          soonest = next_row2;
          target_port = p;
        end
      end
      if (target_port < 0) begin
        #20;
      end else begin
        wait_until(soonest - 16.0 + 4.0 * (offset % 11));
        check_bwd_word(target_port, chan[target_port]);
        offset++;
      end
      // ingress of port 3 stops, port 2 goes through an rx reset
      if ($realtime > enable_time + 1700.0 && rx_streams[3].enabled) rx_streams[3].enabled = 0;
      if ($realtime > enable_time + 2000.0 && !rx_reset_done) begin
        rx_reset_done = 1;
        rx_reset_on(2);
        #30;
        rx_reset_off(2);
      end
    end
    group("table reads");
    for (int p = 0; p < 4; p++) pm_read(p, chan[p], 8'hFF);
    group("PM counts");
  endtask

  // Test: backward-table reads swept across the ingress writes. Every port
  // carries one channel back to back in both directions. On ports 2 to 7 tx
  // runs 2000 ppm slow, so each frame's write lands 2.096 ns later in the
  // egress slot than the last: about 0.1 ns past the next of the three
  // datapath reads. On port 0 the writes meet the first and the third read
  // in turn, and on port 1 the second read in every second frame (its
  // stream starts a word further back in the frame for this). Ports 0 to 3
  // send the written channel on egress, so their datapath reads meet the
  // writes, and register reads of an unwritten word go out around the same
  // slots. Ports 4 to 7 send another channel, and register reads of the
  // written word are aimed at their writes, so a register read that meets a
  // write has only its own three reads to choose from.

  task automatic test_backward_sweep();
    ohp_channel_stream rx_streams [8];
    ohp_channel_stream tx_streams [8];
    ohp_oh_policy policy;
    int chan [8];
    realtime enable_time;
    realtime next_row2;
    int target_port;
    int reads;
    int rx_start;

    // Every clock stops and starts again together, so rx and tx edges meet
    // on ports 0 and 1, whose tx runs at the rx rate from here.
    default_traffic();
    clock_ports(8'h00, 8'h00);
    #20;
    for (int p = 0; p < 8; p++) begin
      tx_low[p] = rx_low[p] + ((p < 2) ? 0.0 : 0.002);
      txc[p].period = tx_high[p] + tx_low[p];
    end
    clock_ports(8'hFF, 8'hFF);
    for (int p = 0; p < 8; p++) begin
      chan[p] = 40 + p;
      policy = random_policy(300, 300, 500, 700);
      policy.multi_bit = 1;
      rx_start = (956 * 2 - 40 - 5 * p - 239 * (p % 4) - 120 * (p / 4) - (p == 1)) % 956;
      rx_streams[p] = stream(chan[p], rx_start, policy, 0);
      rxd[p].pattern = '{rx_streams[p]};
      sink_config_write(p, chan[p], sink_cfg(7'h7F, 7'h00, 7'h00, 7'h00, 2'd0, 32'h0));
      // On ports 0 to 3 the egress frame runs 8 words behind the ingress frame
      // (12 on port 1), which puts the egress cell of row 2's overhead in the
      // slot of the write: in every second frame the write then meets read 3
      // on port 0 and read 2 on port 1, and on ports 2 and 3 it moves across
      // the reads. Elsewhere where egress starts doesn't matter.
      tx_streams[p] = stream((p < 4) ? chan[p] : chan[p] + 20,
                             (p < 4) ? (rx_start + 956 - ((p == 1) ? 12 : 8)) % 956 : rng.below(956), null, 0);
      txd[p].pattern = '{tx_streams[p]};
      source_config_write(p, tx_streams[p].chan, source_cfg(7'h7F, 21'(rng.next()), 6'(rng.next())));
    end
    group("configuration");

    enable_time = $realtime;
    for (int p = 0; p < 8; p++) begin
      rx_streams[p].enabled = 1;
      tx_streams[p].enabled = 1;
    end

    // Egress is held to the word as it stood at its second read (the model's
    // exact_candidates), so a read compare that takes read 3 when reads 1 and
    // 2 agree shows wherever the write fell between reads 2 and 3.
    for (int p = 0; p < 8; p++) bwd[p].exact_period_ns = txc[p].period;

    // Register reads of every port in turn, whose row 2 words lie an eighth
    // of a frame apart. A request 12 to 14 ns before the row 2 word puts the
    // access's three reads around the write, within the 8 ns by which the
    // egress slot grid moves them.
    reads = 0;
    while ($realtime < enable_time + 12000.0) begin
      target_port = (reads % 2) * 4 + (reads / 2) % 4;
      next_row2 = rx_streams[target_port].row2_time;
      if (next_row2 == 0.0) begin
        #20;
      end else begin
        while (next_row2 < $realtime + 24.0) next_row2 += 956.0 * (rx_high[target_port] + rx_low[target_port]);
        wait_until(next_row2 - 14.0 + 1.0 * (reads % 3));
        check_bwd_lane0(target_port, (target_port < 4) ? chan[target_port] + 20 : chan[target_port]);
        reads++;
      end
    end
    #100;
    for (int p = 0; p < 8; p++) begin
      rx_streams[p].enabled = 0;
      tx_streams[p].enabled = 0;
      bwd[p].exact_period_ns = 0.0;
    end
    group("swept reads");
  endtask

  // Test: capture in test_mode. Every reset pin is held low and the
  // functional clocks stop, and the design must still run on scan_clk: cells
  // above channel 79 pass through both directions of every port unchanged,
  // and the register port answers with every domain ready. The run ends here,
  // because the state that test_mode leaves is not modelled.

  task automatic test_scan_capture();
    ohp_word_t in_words [2][8][$];
    ohp_word_t out_words [2][8][$];
    ohp_word_t word;
    int lag;
    int waited;
    logic [31:0] data;

    default_traffic();
    #200;
    group("func mode");

    running = 0;
    mgmt_checking = 0;
    @(negedge scan_clk);
    test_mode = 1'b1;
    for (int p = 0; p < 8; p++) begin
      rx_rst_n[p] = 1'b0;
      tx_rst_n[p] = 1'b0;
    end
    reg_rst_n = 1'b0;
    clock_ports(8'h00, 8'h00);

    // one word a scan_clk cycle into every input, cells of one channel each;
    // outputs must hold from just after a rising edge to just before the next
    for (int n = 0; n < 64; n++) begin
      @(negedge scan_clk);
      #0.1;
      for (int p = 0; p < 8 && n > 0; p++) begin
        if (igo_bits[p] !== 147'(out_words[0][p][n - 1]) || ego_bits[p] !== 147'(out_words[1][p][n - 1])) begin
          fail($sformatf("port %0d: output in test_mode changed after the falling edge of scan_clk", p));
          break;
        end
      end
      for (int d = 0; d < 2; d++) begin
        for (int p = 0; p < 8; p++) begin
          word.valid = 1'b1;
          word.soc = (n % 8 == 0);
          word.chan = 7'(100 + 10 * d + p);
          word.row = 2'd3;
          word.wpos = 8'(100 + n % 8);
          word.data = rng.word128();
          in_words[d][p].push_back(word);
          if (d == 0) igi_bits[p] = word;
          else egi_bits[p] = word;
        end
      end
      #4.8;
      for (int p = 0; p < 8 && n > 0; p++) begin
        if (igo_bits[p] !== 147'(out_words[0][p][n - 1]) || ego_bits[p] !== 147'(out_words[1][p][n - 1])) begin
          fail($sformatf("port %0d: output in test_mode changed before the rising edge of scan_clk", p));
          break;
        end
      end
      @(posedge scan_clk);
      #0.1;
      for (int p = 0; p < 8; p++) begin
        out_words[0][p].push_back(ohp_word_t'(igo_bits[p]));
        out_words[1][p].push_back(ohp_word_t'(ego_bits[p]));
      end
    end

    // the outputs repeat the inputs at one fixed lag of at most 10 cycles
    for (int d = 0; d < 2; d++) begin
      for (int p = 0; p < 8; p++) begin
        lag = -1;
        for (int l = 1; l <= 10; l++)
          if (out_words[d][p][40] === in_words[d][p][40 - l]) lag = l;
        checks++;
        if (lag < 0) begin
          fail($sformatf("port %0d %s: output in test_mode is no input of the 10 cycles before", p,
                         d ? "egress" : "ingress"));
          continue;
        end
        for (int n = 16; n < 64; n++) begin
          checks++;
          if (out_words[d][p][n] !== in_words[d][p][n - lag]) begin
            fail($sformatf("port %0d %s: output %0d in test_mode differs from input %0d", p,
                           d ? "egress" : "ingress", n, n - lag));
            break;
          end
        end
      end
    end
    group("streams in test_mode");

    // register port on scan_clk: ID, then STATUS with every domain ready
    for (int k = 0; k < 2; k++) begin
      @(negedge scan_clk);
      mgmt_req = 1'b1;
      mgmt_wr = 1'b0;
      mgmt_addr = 16'(k);
      waited = 0;
      do begin
        #4.8;
        checks++;
        if (mgmt_ack !== 1'b0) fail("mgmt_ack in test_mode rose away from the rising edge of scan_clk");
        @(posedge scan_clk);
        #0.1;
        waited++;
      end while (mgmt_ack !== 1'b1 && waited < 50);
      data = mgmt_rdata;
      @(negedge scan_clk);
      #0.1;
      if (mgmt_ack !== 1'b1 || mgmt_rdata !== data) fail("mgmt_ack in test_mode changed at the falling edge of scan_clk");
      mgmt_req = 1'b0;
      checks++;
      if (waited >= 50) fail($sformatf("register %04h not answered in test_mode", k));
      else if (data !== ((k == 0) ? ID_VALUE : 32'h00FF_FF00))
        fail($sformatf("register %04h in test_mode read %08h", k, data));
      repeat (2) @(posedge scan_clk);
    end
    group("registers in test_mode");
  endtask

  // Test: PM event burst of 80 aligned channels on ports 0 and 1

  task automatic test_pm_burst();
    ohp_channel_stream streams [$];
    ohp_oh_policy policy;
    logic [127:0] scfg;
    logic [31:0] data;
    realtime enable_time;
    int next_read;
    logic [31:0] high_water;

    clock_ports(8'h03, 8'h00);
    pm_delay_max_ns = 3000.0;
    default_traffic();
    policy = random_policy(0, 0, 1000, 0);
    scfg = sink_cfg(7'b0000011, 7'h00, 7'b0000001, 7'h00, 2'd0, 32'h0);
    for (int p = 0; p < 2; p++) begin
      rxd[p].pattern.delete();
      for (int c = 0; c < 80; c++) begin
        // row 2 overhead in word 4 of the channel's first cell
        streams.push_back(stream(c, 478 - 4, policy, 0));
        rxd[p].pattern.push_back(streams[streams.size() - 1]);
        sink_config_write(p, c, scfg);
      end
    end
    for (int p = 0; p < 2; p++) reg_write(port_addr(p, 16'h802), 32'h0);
    group("configuration");

    // all 160 channels start at once
    enable_time = $realtime;
    foreach (streams[i]) streams[i].enabled = 1;

    // bank 0 read and cleared at full rate through the burst
    next_read = 0;
    while ($realtime < enable_time + 1700.0) begin
      pm_read(next_read % 2, (next_read * 7) % 80, 8'h87);
      next_read++;
    end
    group("PM during the burst");
    for (int p = 0; p < 2; p++) begin
      reg_expect(port_addr(p, 16'h801), 32'h0, "PM records lost");
      reg_read(port_addr(p, 16'h802), data);
      $display("PM queue high-water mark of port %0d: %0d", p, data);
      checks++;
      if (data > 48 || data <= 8) fail($sformatf("port %0d PM queue high-water mark %0d", p, data));
    end
    for (int c = 1; c < 80; c += 13) begin
      pm_read(0, c, 8'h87);
      pm_read(1, 79 - c, 8'h87);
    end
    group("PM after the burst");

    // Channel IDs 80 to 127 pass both directions unchanged and make no event.
    clock_ports(8'h03, 8'h03);
    for (int p = 0; p < 2; p++) begin
      rxd[p].pattern.delete();
      txd[p].pattern.delete();
      for (int c = 80; c < 128; c++) begin
        rxd[p].pattern.push_back(stream(c, rng.below(956), random_policy(300, 300, 500, 500), 1));
        txd[p].pattern.push_back(stream(c, rng.below(956), random_policy(300, 300, 500, 500), 1));
      end
    end
    #60;
    for (int p = 0; p < 2; p++) begin
      counter_clear(p, 16'h800);
      counter_clear(p, 16'hC00);
      reg_write(port_addr(p, 16'h802), 32'h0);
    end
    #800;
    for (int p = 0; p < 2; p++) begin
      counter_check(p, 16'h800);
      counter_check(p, 16'hC00);
      reg_expect(port_addr(p, 16'h802), 32'h0, "PM queue used by channels above 79");
    end
    pm_read(0, 3, 8'hFF);
    pm_read(1, 77, 8'hFF);
    group("channels 80 to 127");

    // Queue overflow: an aligned burst of 80 records on port 0 while the
    // banks clear after a reg_clk reset. The records wait in the queue, so
    // each one either raises the high-water mark or is counted as lost.
    clock_ports(8'h01, 8'h00);
    streams.delete();
    rxd[0].pattern.delete();
    for (int c = 0; c < 80; c++) begin
      streams.push_back(stream(c, 478 - 4, policy, 0));
      rxd[0].pattern.push_back(streams[c]);
    end
    #100;
    reg_write(port_addr(0, 16'h801), 32'h0);
    reg_write(port_addr(0, 16'h802), 32'h0);
    reg_reset_on();
    #20;
    reg_reset_off();
    next_read = (rxd[0].slot_index + 2) % 80;
    foreach (streams[i]) streams[i].enabled = 1;
    wait_until(reg_release_time + pm_clear_ns + 100.0);
    reg_read(port_addr(0, 16'h801), data);
    reg_read(port_addr(0, 16'h802), high_water);
    $display("PM queue overflow on port 0: %0d lost, high-water mark %0d", data, high_water);
    checks++;
    if (data == 0 || data + high_water != 80)
      fail($sformatf("port 0 lost %0d records with a high-water mark of %0d, 80 in the burst", data, high_water));
    pm_read(0, next_read, 8'h87);
    group("PM queue overflow");
  endtask

  // Test: PM seconds, with reads early and late after each tick

  task automatic test_pm_second();
    ohp_channel_stream rx_streams [8];
    ohp_channel_stream short_streams [8];
    realtime quiet_ns [8];
    int chan [8];
    realtime tick_time;

    // The two ports of a bank share a channel ID, so a read of one side that
    // marks the other side's channel as read shows in the other's counts.
    clock_ports(8'hFF, 8'h00);
    default_traffic();
    for (int p = 0; p < 8; p++) begin
      chan[p] = 7 + 9 * (p / 2);
      rx_streams[p] = stream(chan[p], 956 - 300 - 37 * p, random_policy(100, 100, 500, 300), 0);
      rxd[p].pattern = '{rx_streams[p]};
      sink_config_write(p, chan[p], sink_cfg(7'h7F, 7'h00, 7'(1 << (p % 7)), 7'h00, 2'd0, 32'h0));
    end
    for (int p = 0; p < 8; p++) rx_streams[p].enabled = 1;
    group("configuration");

    // second 1 ends once every channel checks BIP-8, in its fourth frame:
    // even ports read early, odd ports a frame later
    wait_until(3300.0);
    tick();
    tick_time = $realtime;
    reg_expect(16'h0002, 32'd1, "EPOCH");
    for (int p = 0; p < 8; p += 2) pm_read(p, chan[p], 8'hFF);
    wait_until(tick_time + 1000.0);
    for (int p = 1; p < 8; p += 2) pm_read(p, chan[p], 8'hFF);
    group("second 1");

    // second 2 ends: port 2 and the odd ports early, the other even ports
    // late, and port 3 misses it
    wait_until(tick_time + 1600.0);
    tick();
    tick_time = $realtime;
    foreach (chan[p]) if (p == 2 || (p % 2 == 1 && p != 3)) pm_read(p, chan[p], 8'hFF);
    wait_until(tick_time + 1000.0);
    foreach (chan[p]) if (p % 2 == 0 && p != 2) pm_read(p, chan[p], 8'hFF);
    group("second 2");

    // second 3 ends: port 3 reports the missed second
    wait_until(tick_time + 1600.0);
    tick();
    tick_time = $realtime;
    reg_expect(16'h0002, 32'd3, "EPOCH");
    pm_read(3, chan[3], 8'hFF);
    foreach (chan[p]) if (p != 3) pm_read(p, chan[p], 8'hFF);
    group("second 3");
    wait_until(tick_time + 1000.0);
    foreach (chan[p]) pm_read(p, chan[p], 8'hFF);
    group("second read in second 4");

    // the epoch wraps to 0, and every channel is read twice in it
    wait_until(tick_time + 1600.0);
    tick();
    tick_time = $realtime;
    reg_expect(16'h0002, 32'd0, "EPOCH");
    foreach (chan[p]) pm_read(p, chan[p], 8'hFF);
    wait_until(tick_time + 1000.0);
    foreach (chan[p]) pm_read(p, chan[p], 8'hFF);
    for (int p = 0; p < 8; p++) alarm_check(p);
    group("epoch 0 again");

    // A read and clear goes ahead of the records while neither queue of its
    // bank holds more than 8, so records on both ports of every bank, one
    // every 24 ns a port, may delay the command by one bank slot (8 ns) and
    // one reg_clk cycle of phase at most. Each port's command on a quiet
    // bank gives the time to compare with. The short frames take two cells
    // each, so rows 1 and 2 fall in different cells and STAT and BDI change
    // as in the full frames. Two slots in every three keep one record every
    // 24 ns.
    foreach (rx_streams[p]) rx_streams[p].enabled = 0;
    for (int p = 0; p < 8; p++) begin
      short_streams[p] = stream(chan[p] + 1, 0, random_policy(100, 100, 500, 300), 0);
      short_streams[p].shorten_to_two_cells();
      rxd[p].pattern = '{short_streams[p], short_streams[p], rx_filler[p]};
      sink_config_write(p, chan[p] + 1, sink_cfg(7'h7F, 7'h00, 7'h00, 7'h00, 2'd0, 32'h0));
    end
    #600;
    for (int p = 0; p < 8; p++) begin
      pm_read(p, chan[p] + 1, 8'h01);
      quiet_ns[p] = pm_command_ns;
    end
    for (int p = 0; p < 8; p++) short_streams[p].enabled = 1;
    #200;
    for (int p = 0; p < 8; p++) begin
      pm_read(p, chan[p] + 1, 8'h01);
      checks++;
      $display("PM_CMD of port %0d: %0.1f ns quiet, %0.1f ns among records", p, quiet_ns[p], pm_command_ns);
      if (pm_command_ns > quiet_ns[p] + 12.0)
        fail($sformatf("port %0d: PM_CMD took %0.1f ns among records, %0.1f ns on a quiet bank",
                       p, pm_command_ns, quiet_ns[p]));
    end
    foreach (short_streams[p]) short_streams[p].enabled = 0;
    #600;
    for (int p = 0; p < 8; p++) begin
      reg_expect(port_addr(p, 16'h801), 32'h0, "PM records lost");
      pm_read(p, chan[p] + 1, 8'hFF);
    end
    group("PM_CMD among records");
  endtask

  // Every channel's copy of its read epoch, on both sides of every bank,
  // after a reg_clk reset. The reset leaves each channel read in epoch 0, so
  // the records of epoch 0 go to its main word. Three ticks later the first
  // sweep (epoch 3) reads every channel, which returns them and makes the
  // channel current, and after a tick to epoch 0 the second sweep finds in
  // the main word exactly the records between the two reads. A copy with a
  // bit stuck at 1 sends the records of epoch 0 to the short counts, which
  // the first sweep sees, and one stuck at 0 those of epoch 3, which the
  // second sees.
  //
  // A read that also marks another channel of its side, or its channel on
  // the other side, as read sends that channel's later records to its main
  // word too early, which shows when that channel is read. So each sweep
  // reads in four blocks of 40 channels, with a burst of records between
  // blocks on the channels still to be read: the first sweep reads the even
  // side and then the odd, in rising channel order, and the second the odd
  // side and then the even, in falling order.
  //
  // A read that leaves the copy as it was keeps the channel stale in epoch 3
  // and current in epoch 0, so its records after the first read and those
  // before the second trade places. The first sweep ends with three records
  // on every channel and the second brings 0, 1 or 2 before each read, so
  // the two counts never agree.
  //
  // The port clocks run only for the configuration and the bursts, in which
  // every port that takes part sends a record every 24 ns, and each channel
  // of the burst one every 0.96 or 1.92 us. Every record carries a far-end
  // error on level 0, so each adds one to that count.
  ohp_channel_stream sweep [8][80];

  // Records on the channels lo to hi of each side's port in every bank (none
  // where lo > hi), one from each
  task automatic sweep_burst(input int even_lo, input int even_hi, input int odd_lo, input int odd_hi);
    int lo;
    int hi;
    int longest;
    logic [7:0] ports;
    longest = 0;
    ports = '0;
    for (int p = 0; p < 8; p++) begin
      lo = (p % 2 == 0) ? even_lo : odd_lo;
      hi = (p % 2 == 0) ? even_hi : odd_hi;
      rxd[p].pattern.delete();
      for (int c = lo; c <= hi; c++) begin
        sweep[p][c].enabled = 1;
        rxd[p].pattern.push_back(sweep[p][c]);
        for (int k = 0; k < 2; k++) rxd[p].pattern.push_back(rx_filler[p]);
      end
      ports[p] = rxd[p].pattern.size() > 0;
      if (rxd[p].pattern.size() > longest) longest = rxd[p].pattern.size();
    end
    clock_ports(ports, 8'h00);
    #(8.0 * longest + 40.0);
    for (int p = 0; p < 8; p++)
      for (int c = 0; c < 80; c++) sweep[p][c].enabled = 0;
    // the records cross into the banks before the port clocks stop, while
    // the next block is read
    fork
      begin
        #700;
        clock_ports(8'h00, 8'h00);
      end
    join_none
  endtask

  // one block of 40 channels on one side of every bank
  task automatic sweep_block(input int side, input int first, input int step);
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < 40; k++) pm_read(2 * b + side, first + step * k, 8'h01);
  endtask

  task automatic pm_epoch_sweep();
    logic [127:0] cfg;
    ohp_bei_policy bei_policy;

    reg_reset_on();
    #20;
    reg_reset_off();
    wait_until(reg_release_time + pm_clear_ns + 100.0);
    reg_expect(16'h0002, 32'd0, "EPOCH after reset");
    default_traffic();
    cfg = sink_cfg(7'h01, 7'h00, 7'h00, 7'h00, 2'd0, 32'h0);
    // idle ingress while the port is configured
    for (int p = 0; p < 8; p++) rxd[p].pattern.delete();
    for (int p = 0; p < 8; p++) begin
      clock_ports(8'(1 << p), 8'h00);
      for (int c = 0; c < 80; c++) begin
        bei_policy = new(rng);
        sweep[p][c] = stream(c, 0, bei_policy, 0);
        sweep[p][c].shorten();
        sink_config_write(p, c, cfg);
      end
    end
    sweep_burst(0, 79, 0, 79);
    #700;
    group("epoch sweep, epoch 0");
    repeat (3) tick();
    reg_expect(16'h0002, 32'd3, "EPOCH");

    sweep_block(0, 0, 1);
    sweep_burst(40, 79, 0, 39);
    sweep_block(0, 40, 1);
    sweep_burst(1, 0, 40, 79);
    sweep_block(1, 0, 1);
    sweep_burst(1, 0, 40, 79);
    sweep_block(1, 40, 1);
    repeat (3) begin
      sweep_burst(0, 79, 0, 79);
      #700;
    end
    group("epoch sweep, first reads");
    tick();
    reg_expect(16'h0002, 32'd0, "EPOCH");

    sweep_block(1, 79, -1);
    sweep_burst(40, 79, 0, 39);
    sweep_block(1, 39, -1);
    sweep_burst(0, 39, 1, 0);
    sweep_block(0, 79, -1);
    sweep_burst(0, 39, 1, 0);
    sweep_block(0, 39, -1);
    group("epoch sweep, second reads");
  endtask

  // Test: read and clear on both sides of every bank, twice in one second,
  // then a short count driven past its limit, and two to the edge of it

  task automatic test_pm_epoch();
    ohp_channel_stream streams [8][4];
    ohp_channel_stream burst;
    ohp_channel_stream edge_streams [2];
    ohp_channel_stream alarm_streams [8];
    ohp_script_policy policy;
    int chan [8][4];
    int edge_port [2];
    int edge_chan [2];
    int edge_events [2];
    logic [127:0] cfg;

    // Four channels a port, spread over the IDs. Each bank keeps its own
    // read epoch per side and channel, so every pair is a case of its own.
    chan = '{'{5, 31, 48, 72}, '{9, 26, 57, 78}, '{14, 37, 3, 62}, '{44, 67, 21, 2},
             '{18, 40, 75, 0}, '{7, 33, 52, 69}, '{29, 60, 79, 13}, '{24, 46, 65, 11}};
    default_traffic();
    cfg = sink_cfg(7'h01, 7'h00, 7'h00, 7'h00, 2'd0, 32'h0);
    for (int p = 0; p < 8; p++) begin
      clock_ports(8'(1 << p), 8'h00);
      rxd[p].pattern.delete();
      for (int j = 0; j < 4; j++) begin
        streams[p][j] = stream(chan[p][j], 0, random_policy(0, 0, 0, 1000), 0);
        streams[p][j].shorten();
        rxd[p].pattern.push_back(streams[p][j]);
        sink_config_write(p, chan[p][j], cfg);
      end
      // a record every 32 ns on each port, which its bank keeps up with
      for (int k = 0; k < 12; k++) rxd[p].pattern.push_back(rx_filler[p]);
    end
    clock_ports(8'hFF, 8'h00);
    foreach (streams[p, j]) streams[p][j].enabled = 1;
    group("configuration");

    // After the tick each channel is read once, which makes it current, so
    // its records up to the second read go to the main word. The last
    // channel of a port is read last, so a read of another channel that
    // wrongly marks it current comes only a whole sweep later.
    #300;
    tick();
    for (int j = 0; j < 4; j++)
      for (int p = 0; p < 8; p++) pm_read(p, chan[p][j], 8'h01);
    group("first read after the tick");
    for (int j = 0; j < 4; j++)
      for (int p = 0; p < 8; p++) pm_read(p, chan[p][j], 8'h01);
    group("second read in the same second");

    // Channel 70 of port 5 is not read in this second, so its errored blocks
    // go to the short counts, well over 255 of them. Channel 64 of port 2 and
    // channel 65 of port 6, also unread, run beside it with a BIP-8 error on
    // level 0 in frames 3 to 256 and 3 to 257, which makes 254 and 255
    // near-end events.
    foreach (streams[p, j]) streams[p][j].enabled = 0;
    #40;
    clock_ports(8'h64, 8'h00);
    burst = stream(70, 0, random_policy(0, 0, 0, 1000), 0);
    burst.shorten();
    rxd[5].pattern = '{burst, rx_filler[5], rx_filler[5]};
    sink_config_write(5, 70, sink_cfg(7'b0000011, 7'h00, 7'h00, 7'h00, 2'd0, 32'h0));
    edge_port = '{2, 6};
    edge_chan = '{64, 65};
    edge_events = '{254, 255};
    for (int i = 0; i < 2; i++) begin
      policy = new(rng);
      policy.error_level = 0;
      policy.error_value = 8'h01;
      policy.error_from = 3;
      policy.error_to = 3 + edge_events[i];
      edge_streams[i] = stream(edge_chan[i], 0, policy, 0);
      edge_streams[i].shorten();
      rxd[edge_port[i]].pattern = '{edge_streams[i], rx_filler[edge_port[i]], rx_filler[edge_port[i]]};
      sink_config_write(edge_port[i], edge_chan[i], sink_cfg(7'b0000001, 7'h00, 7'h00, 7'h00, 2'd0, 32'h0));
    end
    burst.enabled = 1;
    foreach (edge_streams[i]) edge_streams[i].enabled = 1;
    while (burst.enabled || edge_streams[0].enabled || edge_streams[1].enabled) begin
      @(posedge reg_clk);
      if (burst.frame >= 272) burst.enabled = 0;
      foreach (edge_streams[i]) if (edge_streams[i].frame > 3 + edge_events[i]) edge_streams[i].enabled = 0;
    end
    #700;
    reg_expect(port_addr(5, 16'h801), 32'h0, "PM records lost");
    pm_read(5, 70, 8'hFF);
    pm_read(5, 70, 8'h83);
    group("short counts saturated");

    // The first read returns the flag, bit 255, and moves the short counts
    // into the main word, where the second read finds them.
    for (int i = 0; i < 2; i++) begin
      reg_expect(port_addr(edge_port[i], 16'h801), 32'h0, "PM records lost");
      pm_read(edge_port[i], edge_chan[i], 8'hFF);
      checks++;
      if (pm_snapshot[255] !== (edge_events[i] >= 255))
        fail($sformatf("short counts of port %0d chan %0d after %0d events: flag %b", edge_port[i], edge_chan[i],
                       edge_events[i], pm_snapshot[255]));
      pm_read(edge_port[i], edge_chan[i], 8'h81);
      checks++;
      if (pm_snapshot[16:0] !== 17'(edge_events[i]) || pm_snapshot[255] !== 1'b0)
        fail($sformatf("main word of port %0d chan %0d after %0d short events: count %0d, flag %b", edge_port[i],
                       edge_chan[i], edge_events[i], pm_snapshot[16:0], pm_snapshot[255]));
    end
    group("short counts at 254 and 255");

    // Every alarm bit of every port: TIM and BDI on all levels of one channel
    // a port set all fourteen, and two clears then take half of them each.
    clock_ports(8'hFF, 8'h00);
    for (int p = 0; p < 8; p++) begin
      policy = new(rng);
      policy.bdi_levels = 7'h7F;
      alarm_streams[p] = stream(77, 0, policy, 0);
      alarm_streams[p].shorten();
      rxd[p].pattern = '{alarm_streams[p], rx_filler[p], rx_filler[p], rx_filler[p]};
      sink_config_write(p, 77, sink_cfg(7'h7F, 7'h00, 7'h7F, 7'h00, 2'd0, 32'h0));
      alarm_clear(p, 16'h7F7F);
    end
    foreach (alarm_streams[p]) alarm_streams[p].enabled = 1;
    while (alarm_streams[7].frame < 16) @(posedge reg_clk);
    foreach (alarm_streams[p]) alarm_streams[p].enabled = 0;
    #700;
    for (int p = 0; p < 8; p++) reg_expect(16'h0010 + 16'(p), 32'h7F7F, "ALARM after defects on every level");
    for (int p = 0; p < 8; p++) begin
      alarm_clear(p, 16'h5555);
      reg_expect(16'h0010 + 16'(p), 32'h2A2A, "ALARM after a clear of half its bits");
      alarm_clear(p, 16'h2A2A);
      reg_expect(16'h0010 + 16'(p), 32'h0, "ALARM after a clear of the other half");
    end
    group("every alarm bit");

    pm_epoch_sweep();
  endtask

  // Test: port 0 alone, for checks that must reach the partition's own
  // logic. Short frames carry errors in both directions, PM records pass
  // every queue entry, a full queue waits over a reg_clk reset, a tx reset
  // ends in the middle of a cell, and STATUS is read just after short
  // reg_clk resets.

  task automatic test_port_zero();
    ohp_script_policy policy;
    ohp_channel_stream ingress;
    ohp_channel_stream egress;
    ohp_channel_stream first;
    logic [31:0] data;
    realtime cycle;
    realtime reset_time;
    realtime clear_end;
    realtime window_end;
    realtime slot_start;
    int records;
    int kept;

    clock_ports(8'h01, 8'h01);
    default_traffic();

    // every BIP-8 bit of level 6 wrong, an error count of 8
    policy = new(rng);
    policy.error_level = 6;
    policy.error_value = 8'hFF;
    ingress = stream(20, 0, policy, 0);
    ingress.shorten();
    rxd[0].pattern = '{ingress, rx_filler[0], rx_filler[0]};
    sink_config_write(0, 20, sink_cfg(7'h7F, 7'h00, 7'h00, 7'h00, 2'd0, 32'h0));

    // egress errors on every level, which the inserted BIP-8 must replace
    egress = stream(21, 0, random_policy(0, 0, 0, 1000), 0);
    egress.shorten();
    txd[0].pattern = '{egress};
    txc[0].bip_levels = 7'h7F;
    source_config_write(0, 21, source_cfg(7'h7F, 21'(rng.next()), 6'h15));
    group("configuration");

    // Fifty records take the queue's write position once round all 48
    // entries and leave it at entry 2.
    ingress.enabled = 1;
    egress.enabled = 1;
    while (ingress.frame < 50) @(posedge reg_clk);
    ingress.enabled = 0;
    #700;
    pm_read(0, 20, 8'hC0);
    reg_expect(port_addr(0, 16'h801), 32'h0, "PM records lost");
    group("short frames");

    // A reg_clk reset holds the queue while channel 23 takes entry 2 and
    // channel 20 fills the rest and overflows. The first 48 are kept.
    first = stream(23, 0, null, 0);
    first.shorten();
    rxd[0].pattern = '{first, ingress, ingress, ingress};
    sink_config_write(0, 23, sink_cfg(7'h7F, 7'h00, 7'b0000100, 7'h00, 2'd0, 32'h0));
    reg_write(port_addr(0, 16'h802), 32'h0);
    reset_time = $realtime;
    reg_reset_on();
    first.enabled = 1;
    while (first.frame < 1) @(posedge reg_clk);
    first.enabled = 0;
    ingress.enabled = 1;
    while (ingress.frame < 110) @(posedge reg_clk);
    ingress.enabled = 0;
    #40;
    records = ingress.frame - 50 + 1;
    reg_reset_off();
    clear_end = reg_release_time + pm_clear_ns;
    pm.queue_overflow(0, reset_time, 48, clear_end + 1500.0);
    wait_until(clear_end + 1600.0);
    kept = (records < 48) ? records : 48;
    $display("PM records on port 0 over the reset: %0d, %0d of them kept", records, kept);
    reg_expect(port_addr(0, 16'h801), records - kept, "PM records lost to the full queue");
    reg_expect(port_addr(0, 16'h802), kept, "PM queue high-water mark");
    pm_read(0, 23, 8'h88);
    pm_read(0, 20, 8'hC0);
    group("queue full over a reg_clk reset");

    // The first words after the release are words 2 to 7 of a cell, with
    // both overhead words. They pass unprocessed: the slot phase is not known.
    cycle = tx_high[0] + tx_low[0];
    tx_reset_on(0);
    #30;
    window_end = $realtime + 32.0 * cycle;
    slot_start = txd[0].slot_time + 8.0 * cycle * $ceil((window_end - txd[0].slot_time) / (8.0 * cycle) - 1.0e-6);
    txd[0].blank_window($realtime, slot_start + 1.5 * cycle);
    tx_reset_off(0);
    wait_until(slot_start + 300.0);
    check_source_word(0, 21);
    group("tx reset in a cell");

    // Short reg_clk resets, each with the rx handshake of port 0 at 1: the
    // first access after the reset must find both ends ready.
    for (int k = 0; k < 8; k++) begin
      reg_read(port_addr(0, 16'h800), data);
      #(0.5 * k);
      reg_reset_on();
      repeat (3) @(posedge reg_clk);
      reg_reset_off();
      reg_read(16'h0001, data);
      checks++;
      if (data[8] !== 1'b1 || data[16] !== 1'b1)
        fail($sformatf("STATUS %08h just after a short reg_clk reset, port 0 not ready", data));
    end
    group("short reg_clk resets");
  endtask

  // Test: BDI persistence on port 0. One channel monitors every level, with
  // no trace mismatch, and receives BDI on every level in frames 3 to 5, 12
  // to 15 and 20 to 24. dBDI must come only from the run of 5, in its fifth
  // frame, and go in the fifth frame of 0 after it. The stream pauses after
  // frames 19, 23, 24, 27, 28 and 29, and once the records have reached the
  // bank a PM read gives the far-end defect bits of the records since the
  // read before, and ALARM[0] those since its last clear. Frames 24, 28 and
  // 29 are thus seen alone.
  task automatic test_bdi_persistence();
    ohp_bdi_policy policy;
    ohp_channel_stream ingress;
    int stops [6];
    bit raised [6];
    logic [31:0] data;
    logic [6:0] far_bits;
    logic [6:0] near_bits;

    // banks cleared after the last reg_clk reset
    clock_ports(8'h01, 8'h01);
    wait_until(reg_release_time + pm_clear_ns + 100.0);
    policy = new(rng);
    policy.bdi_frames = '{3, 4, 5, 12, 13, 14, 15, 20, 21, 22, 23, 24};
    ingress = stream(30, 0, policy, 0);
    ingress.shorten_to_two_cells();
    rxd[0].pattern = '{ingress, ingress, rx_filler[0]};
    sink_config_write(0, 30, sink_cfg(7'h7F, 7'h00, 7'h00, 7'h00, 2'd0, 32'h0));
    pm_read(0, 30, 8'hFF);
    alarm_clear(0, 16'h7F7F);
    group("BDI persistence, configuration");

    stops = '{19, 23, 24, 27, 28, 29};
    raised = '{0, 0, 1, 1, 1, 0};
    foreach (stops[i]) begin
      ingress.enabled = 1;
      do @(negedge rx_clk[0]); while (ingress.frame != stops[i] || ingress.position != 0);
      ingress.enabled = 0;
      #700;
      pm_read(0, 30, 8'hFF);
      for (int level = 0; level < LEVELS; level++) begin
        near_bits[level] = pm_snapshot[36 * level + 34];
        far_bits[level] = pm_snapshot[36 * level + 35];
      end
      checks++;
      if (far_bits !== (raised[i] ? 7'h7F : 7'h00) || near_bits !== 7'h00)
        fail($sformatf("BDI persistence: PM defect bits after frame %0d, far-end %07b, near-end %07b, dBDI %0s",
                       stops[i], far_bits, near_bits, raised[i] ? "expected" : "not expected"));
      reg_read(16'h0010, data);
      checks++;
      if (data !== (raised[i] ? 32'h0000_7F00 : 32'h0))
        fail($sformatf("BDI persistence: ALARM[0] %08h after frame %0d, dBDI %0s", data, stops[i],
                       raised[i] ? "expected" : "not expected"));
      alarm_check(0);
      alarm_clear(0, 16'h7F7F);
      check_sink_state(0, 30);
    end
    group("BDI persistence");
  endtask

  // Test: every kind of register access during traffic

  task automatic test_registers();
    ohp_channel_stream rx_streams [8];
    ohp_channel_stream tx_streams [8];
    int chan [8];
    logic [31:0] data;
    logic [127:0] cfg;
    logic [63:0] tcfg;
    logic [15:0] masks [8];
    logic [31:0] expected_lane;
    logic [127:0] init_state;
    bit without_effect;
    logic [31:0] status;
    int busy [3];
    logic [15:0] holes [9];

    default_traffic();
    for (int p = 0; p < 8; p++) begin
      chan[p] = 2 + 10 * p;
      rx_streams[p] = stream(chan[p], 478 - 40 - 8 * p, random_policy(50, 50, 300, 0), 0);
      tx_streams[p] = stream(chan[p], rng.below(956), null, 0);
      rxd[p].pattern = '{rx_streams[p], rx_filler[p]};
      txd[p].pattern = '{tx_streams[p], tx_filler[p]};
    end
    busy = '{0, 3, 7};
    holes = '{16'h0003, 16'h0007, 16'h0018, 16'h0031, 16'h0048, 16'h0058, 16'h00FF, 16'h0100, 16'h7FFF};
    foreach (busy[i]) begin
      sink_config_write(busy[i], chan[busy[i]], sink_cfg(7'h7F, 7'h00, 7'(1 << (busy[i] % 7)), 7'h00, 2'd0,
                                                         32'hA000_0000 + busy[i]));
      source_config_write(busy[i], chan[busy[i]], source_cfg(7'(busy[i] * 19), 21'(rng.next()), 6'(busy[i])));
      rx_streams[busy[i]].enabled = 1;
      tx_streams[busy[i]].enabled = 1;
    end
    group("configuration");

    // every port window answers, and the start-up clear reached the last words
    init_state = sink_initial();
    for (int p = 0; p < 8; p++) begin
      reg_expect(port_addr(p, 16'h801), 32'h0, "PM records lost");
      reg_expect(port_addr(p, 8 * 127 + 4), init_state[31:0], "state word of channel 127 after the clear");
      reg_expect(port_addr(p, 16'h600 + 4 * 127), 32'h0, "backward word 127 after the clear");
    end
    clock_ports(8'h9B, 8'h9B);

    // global registers
    reg_expect(16'h0000, ID_VALUE, "ID");
    reg_write(16'h0000, 32'hFFFF_FFFF);
    reg_expect(16'h0000, ID_VALUE, "ID after a write");
    reg_expect(16'h0001, 32'h00FF_FF00, "STATUS");
    for (int k = 0; k < 8; k++) reg_expect(16'h0040 + 16'(k), 32'h0, "PM_SNAP before any PM_CMD");
    foreach (holes[i]) begin
      reg_write(holes[i], 32'hFFFF_FFFF);
      reg_expect(holes[i], 32'h0, $sformatf("unlisted address %04h after a write", holes[i]));
    end
    reg_expect(16'h0001, 32'h00FF_FF00, "STATUS after writes to unlisted addresses");
    reg_expect(16'h0002, 32'd0, "EPOCH");
    for (int n = 1; n <= 5; n++) begin
      tick();
      reg_expect(16'h0002, n % 4, "EPOCH");
    end
    irq_masked_off = 0;
    for (int p = 0; p < 8; p++) begin
      masks[p] = 16'(rng.next()) & 16'h7F7F;
      reg_write(16'h0020 + 16'(p), {16'hFFFF, masks[p] | 16'h8080});
    end
    for (int p = 0; p < 8; p++) reg_expect(16'h0020 + 16'(p), {16'h0, masks[p]}, "ALARM_MASK");
    for (int p = 0; p < 8; p++) reg_write(16'h0020 + 16'(p), 32'h0);
    irq_expect(0, "all alarms masked");
    irq_masked_off = 1;
    reg_expect(16'h0052, 32'h0, "PM_CUT");
    reg_write(16'h0057, 32'h0);
    reg_expect(16'h0057, 32'h0, "PM_CUT after a clear");
    group("global registers");

    // counters and holes
    foreach (busy[i]) check_sink_config(busy[i], chan[busy[i]]);
    for (int p = 4; p < 5; p++) begin
      counter_check(p, 16'h800);
      counter_check(p, 16'hC00);
      counter_clear(p, 16'h800);
      counter_clear(p, 16'hC00);
      reg_read(port_addr(p, 16'h802), data);
      checks++;
      if (data > 48) fail($sformatf("port %0d PM queue high-water mark %0d", p, data));
      reg_write(port_addr(p, 16'h802), 32'h0);
      reg_expect(port_addr(p, 16'h803 + 16'(p) * 16'h71), 32'h0, "unused rx offset");
      reg_write(port_addr(p, 16'h9A5), 32'hFFFF_FFFF);
      reg_expect(port_addr(p, 16'h9A5), 32'h0, "unused rx offset after a write");
      reg_expect(port_addr(p, 16'hC01 + 16'(p) * 16'h7D), 32'h0, "unused tx offset");
      reg_write(port_addr(p, 16'hFFF), 32'hFFFF_FFFF);
      reg_expect(port_addr(p, 16'hFFF), 32'h0, "unused tx offset after a write");
      counter_check(p, 16'h800);
      counter_check(p, 16'hC00);
    end
    group("counters and holes");

    // memory words during traffic
    foreach (busy[i]) begin
      check_sink_state(busy[i], chan[busy[i]]);
      check_source_word(busy[i], chan[busy[i]]);
      check_bwd_word(busy[i], chan[busy[i]]);
    end
    // a write to a state word or to the backward table has no effect
    mgmt_access(1, port_addr(3, 8 * chan[3] + 7), 32'hDEAD_BEEF, data);
    check_sink_state(3, chan[3]);
    reg_write(port_addr(3, 16'h600 + 4 * chan[3]), 32'hFFFF_FFFF);
    reg_write(port_addr(3, 16'h600 + 4 * chan[3] + 1), 32'hFFFF_FFFF);
    check_bwd_word(3, chan[3]);
    group("memory words");

    // read latch: lanes 1 to 3 come from the last lane 0 read
    sink_config_write(4, 70, sink_cfg(7'h00, 7'h00, 7'h00, 7'h00, 2'd0, 32'h7777_0070));
    sink_config_write(4, 71, sink_cfg(7'h00, 7'h00, 7'h00, 7'h00, 2'd0, 32'h7777_0071));
    reg_read(port_addr(4, 8 * 71), data);
    reg_expect(port_addr(4, 8 * 70 + 3), 32'h7777_0071, "latched lane 3");
    reg_expect(port_addr(4, 8 * 70 + 1), rxc[4].config_of(71)[63:32], "latched lane 1");
    source_config_write(4, 75, source_cfg(7'h11, 21'h0A_5A5A, 6'h15));
    reg_read(port_addr(4, 16'h400 + 4 * 75), data);
    reg_read(port_addr(4, 16'h400 + 4 * 75 + 1), expected_lane);
    reg_read(port_addr(4, 16'h400 + 4 * 75), data);
    reg_expect(port_addr(4, 16'h400 + 4 * chan[4] + 1), expected_lane, "latched source lane 1");

    // write stage: lanes 0 to 2 of one word, top lane of another
    reg_write(port_addr(4, 8 * 70 + 0), 32'h0102_0304);
    reg_write(port_addr(4, 8 * 70 + 1), 32'h0506_0708);
    reg_write(port_addr(4, 8 * 70 + 2), 32'h090A_0B0C);
    stage = '{32'h0102_0304, 32'h0506_0708, 32'h090A_0B0C};
    cfg = {32'h0D0E_0F10, 32'h090A_0B0C, 32'h0506_0708, 32'h0102_0304};
    rxc[4].begin_config(71, cfg, $realtime);
    reg_write(port_addr(4, 8 * 71 + 3), 32'h0D0E_0F10);
    rxc[4].end_config(acc_ack);
    check_sink_config(4, 70);
    check_sink_config(4, 71);
    source_config_write(4, 76, source_cfg(7'h22, 21'h15_A5A5, 6'h0A));
    reg_write(port_addr(4, 16'h400 + 4 * 76), 32'h0ABC_DEF1);
    stage[0] = 32'h0ABC_DEF1;
    tcfg = {32'h8000_0001, 32'h0ABC_DEF1};
    source_config_write(4, 77, tcfg);
    check_source_word(4, 76);
    check_source_word(4, 77);
    group("lanes");

    // alarms, W1C and the interrupt
    foreach (busy[i]) alarm_check(busy[i]);
    alarm_clear(3, 16'(1 << 3));
    alarm_check(3);
    alarm_clear(3, 16'h7F7F);
    alarm_check(3);
    reg_read(16'h0010, data);
    irq_masked_off = 0;
    reg_write(16'h0020, 32'h0000_0001);
    irq_expect(data[0], "near-end alarm of level 0 on port 0 unmasked");
    reg_write(16'h0020, 32'h0000_7F7E);
    alarm_check(0);
    reg_write(16'h0020, 32'h0);
    irq_expect(0, "alarms masked again");
    irq_masked_off = 1;
    group("alarms");

    // Short reset sweeps on two more ports: a read cut by the reset, then
    // a read in the first reg_clk cycle after it. The later offsets reach
    // the cycles after the answer, in which the top checks that the domain
    // stays ready.
    sink_config_write(1, 66, {32'h0, 32'h5A3C_0F96, 32'h5A3C_0F96, 32'h6666_0042});
    sink_config_write(1, 67, {32'h0, 32'h5A3C_0F96, 32'h5A3C_0F96, 32'h6767_0043});
    source_config_write(7, 66, source_cfg(7'h42, 21'h06_6066, 6'h06));
    source_config_write(7, 67, source_cfg(7'h43, 21'h06_7067, 6'h07));
    for (int k = 2; k < 51; k += 7) begin
      for (int side = 0; side < 2; side++) begin
        int port;
        port = side == 0 ? 1 : 7;
        status_clear();
        cut_access(0, port, side, 66, k, side);
        #40;
        judge(0, $sformatf("port %0d %s reset k=%0d", port, side ? "tx" : "rx", k), cut_data, cut_expected,
              without_effect, status);
        if (side == 0) rx_reset_off(port);
        else tx_reset_off(port);
        mgmt_access(0, port_addr(port, side ? 16'h400 + 4 * 67 : 8 * 67), 32'h0, data);
        judge(0, $sformatf("port %0d first access after reset k=%0d", port, k), data,
              side ? txc[port].config_of(67)[31:0] : rxc[port].config_of(67)[31:0], without_effect, status);
        wait_ready(ready_mask);
      end
    end
    group("resets of ports 1 and 7");

    // STATUS bit 0: an access to a domain in reset
    source_config_write(7, 75, source_cfg(7'h33, 21'h12_3456, 6'h21));
    tx_reset_on(7);
    #30;
    reg_expect(port_addr(7, 16'h400 + 4 * chan[7]), 32'h0, "read of a domain in reset");
    reg_expect(16'h0001, 32'h007F_FF01, "STATUS with port 7 tx in reset");
    reg_write(16'h0001, 32'hFFFF_FFFE);
    reg_expect(16'h0001, 32'h007F_FF01, "STATUS after writing 0 to bit 0");
    status_clear();
    reg_expect(16'h0001, 32'h007F_FF00, "STATUS after W1C");
    tx_reset_off(7);
    mgmt_access(0, port_addr(7, 16'h400 + 4 * 75), 32'h0, data);
    judge(0, "first access after the tx reset of port 7", data, txc[7].config_of(75)[31:0], without_effect, status);
    wait_ready(ready_mask);
    reg_expect(16'h0001, 32'h00FF_FF00, "STATUS");

    // the same for an rx reset of port 0
    rx_reset_on(0);
    #30;
    reg_expect(port_addr(0, 8 * chan[0]), 32'h0, "read of a domain in reset");
    reg_expect(16'h0001, 32'h00FF_FE01, "STATUS with port 0 rx in reset");
    status_clear();
    rx_reset_off(0);
    mgmt_access(0, port_addr(0, 8 * chan[0]), 32'h0, data);
    judge(0, "first access after the rx reset of port 0", data, rxc[0].config_of(chan[0])[31:0], without_effect, status);
    wait_ready(ready_mask);
    reg_expect(16'h0001, 32'h00FF_FF00, "STATUS");
    group("STATUS");

    foreach (busy[i]) pm_read(busy[i], chan[busy[i]], 8'hFF);
    group("PM counts");
  endtask

  // One access to a port domain, cut by a reset that starts a given
  // number of cycles after the request. Kind 0 reads, kind 1 writes.
  task automatic cut_access(input int kind, input int port, input bit tx_side, input int word, input int k,
                            input int domain);
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] expected;
    int offset;
    offset = tx_side ? 16'h400 + 4 * word : 8 * word;
    expected = tx_side ? txc[port].config_of(word)[31:0] : rxc[port].config_of(word)[31:0];
    fork
      begin
        if (kind == 0) mgmt_access(0, port_addr(port, offset), 32'h0, data);
        else mgmt_access(1, port_addr(port, offset + (tx_side ? 1 : 3)), 32'hC0DE_0000 + k, data);
      end
      begin
        @(posedge reg_clk);
        case (domain)
          0: begin
            #(k * (rx_high[port] + rx_low[port]));
            rx_reset_on(port);
          end
          1: begin
            #(k * (tx_high[port] + tx_low[port]));
            tx_reset_on(port);
          end
          default: begin
            repeat (k) @(posedge reg_clk);
            reg_reset_on();
          end
        endcase
      end
    join
    cut_done = acc_done;
    cut_data = data;
    cut_expected = expected;
  endtask

  // the outcome of an access that was answered: acted, or answered without effect
  task automatic judge(input int kind, input string what, input logic [31:0] data, input logic [31:0] expected,
                       output bit without_effect, output logic [31:0] status);
    reg_read(16'h0001, status);
    without_effect = status[0];
    checks++;
    if (kind == 0 && without_effect && data !== 32'h0)
      fail($sformatf("%s: read answered without effect returned %08h", what, data));
    if (kind == 0 && !without_effect && data !== expected)
      fail($sformatf("%s: read returned %08h, expected %08h (STATUS %08h)", what, data, expected, status));
    if (without_effect) status_clear();
  endtask

  // Sweep of one domain's reset over a read and a write of the sweep port
  task automatic reset_sweep(input int domain);
    logic [31:0] data;
    logic [31:0] expected;
    logic [127:0] old_cfg;
    logic [63:0] old_tcfg;
    bit without_effect;
    bit tx_side;
    int word;
    int next_word;
    string name;
    realtime first_req;
    realtime first_ack;
    logic [31:0] status;

    tx_side = domain == 1;
    name = domain == 0 ? "rx reset" : domain == 1 ? "tx reset" : "reg_clk reset";
    for (int kind = 0; kind < 2; kind++) begin
      for (int k = 0; k < 16; k++) begin
        word = 64 + k;
        next_word = 64 + (k + 1) % 16;
        if (kind == 1 && !tx_side)
          for (int lane = 0; lane < 3; lane++)
            stage_lane(sweep_port, 8 * word, lane, rxc[sweep_port].config_of(word)[32 * lane +: 32] ^ (lane == 0 ? 32'h0000_0F00 : 32'h0));
        if (kind == 1 && tx_side) stage_lane(sweep_port, 16'h400 + 4 * word, 0, txc[sweep_port].config_of(word)[31:0] ^ 32'h0000_0F00);
        status_clear();
        cut_access(kind, sweep_port, tx_side, word, k, domain);

        if (domain == 2) begin
          // the host drops its request with the reset; an answered access acted
          #20;
          reg_reset_off();
          if (cut_done && kind == 0 && cut_data !== cut_expected)
            fail($sformatf("%s k=%0d: read returned %08h, expected %08h", name, k, cut_data, cut_expected));
          if (kind == 1) maybe_written(tx_side, word, k, cut_done);
        end else begin
          #40;
          judge(kind, $sformatf("%s k=%0d", name, k), cut_data, cut_expected, without_effect, status);
          checks++;
          if (status[8 + 8 * domain + sweep_port] !== 1'b0)
            fail($sformatf("%s k=%0d: port %0d reported ready in reset (STATUS %08h)", name, k, sweep_port, status));
          if (kind == 1) maybe_written(tx_side, word, k, !without_effect);
          if (domain == 0) rx_reset_off(sweep_port);
          else tx_reset_off(sweep_port);
        end

        // an access in the first reg_clk cycle after the reset ends
        expected = tx_side ? txc[sweep_port].config_of(next_word)[31:0] : rxc[sweep_port].config_of(next_word)[31:0];
        mgmt_access(0, port_addr(sweep_port, tx_side ? 16'h400 + 4 * next_word : 8 * next_word), 32'h0, data);
        first_req = acc_req;
        first_ack = acc_ack;
        if (!ambiguous[next_word])
          judge(0, $sformatf("%s k=%0d first access %0.1f..%0.1f ns, released %0.1f ns", name, k, first_req, first_ack,
                             domain == 2 ? reg_release_time : $realtime), data, expected, without_effect, status);
        else status_clear();
        wait_ready(ready_mask);
      end
    end
    group(name);

    // every word holds its old or its new value, and no abandoned write acted later
    #100;
    for (int w = 64; w < 80; w++) begin
      if (ambiguous[w]) resolve_word(tx_side, w);
      else if (tx_side) check_source_word(sweep_port, w);
      else check_sink_lane0(sweep_port, w);
    end
    group("no late writes");
  endtask

  // the write of word either acted or not; resolved by a later read
  task automatic maybe_written(input bit tx_side, input int word, input int k, input bit acted);
    logic [127:0] cfg;
    logic [63:0] tcfg;
    if (tx_side) begin
      tcfg = {32'hC0DE_0000 + k, stage[0]} & SOURCE_CONFIG_MASK;
      alternative_source[word] = tcfg;
      if (acted) txc[sweep_port].set_config(word, tcfg);
    end else begin
      cfg = {32'hC0DE_0000 + k, stage[2], stage[1], stage[0]};
      alternative_sink[word] = cfg;
      if (acted) rxc[sweep_port].set_config(word, cfg);
    end
    ambiguous[word] = !acted;
  endtask

  task automatic resolve_word(input bit tx_side, input int word);
    logic [127:0] value;
    realtime lo;
    realtime hi;
    if (tx_side) begin
      read_wide(sweep_port, 16'h400 + 4 * word, 2, value, lo, hi);
      if ((value[63:0] & SOURCE_CONFIG_MASK) === alternative_source[word]) txc[sweep_port].set_config(word, alternative_source[word]);
      else if ((value[63:0] & SOURCE_CONFIG_MASK) !== txc[sweep_port].config_of(word))
        fail($sformatf("source word %0d after a cut write: %016h, neither old nor new", word, value[63:0]));
    end else begin
      read_wide(sweep_port, 8 * word, 1, value, lo, hi);
      if (value[31:0] === alternative_sink[word][31:0]) rxc[sweep_port].set_config(word, alternative_sink[word]);
      else if (value[31:0] !== rxc[sweep_port].config_of(word)[31:0])
        fail($sformatf("sink word %0d after a cut write: lane 0 %08h, neither old nor new", word, value[31:0]));
    end
    checks++;
    ambiguous[word] = 0;
  endtask

  // traffic on the given ports and the sixteen target words of the sweep port
  task automatic reset_setup(input bit tx_side, input logic [7:0] ports, output ohp_channel_stream rx_streams [8],
                             output int chan [8]);
    ohp_channel_stream tx_stream;
    clock_ports(ports, ports);
    default_traffic();
    for (int p = 3; p < 8; p++) begin
      if (!ports[p]) continue;
      chan[p] = (4 + 9 * p) % 60;
      rx_streams[p] = stream(chan[p], 478 - 60 * p, random_policy(100, 100, 300, 200), 0);
      tx_stream = stream(chan[p], rng.below(956), null, 0);
      rxd[p].pattern = '{rx_streams[p], rx_filler[p]};
      txd[p].pattern = '{tx_stream, tx_filler[p]};
      sink_config_write(p, chan[p], sink_cfg(7'h7F, 7'h00, 7'(1 << (p % 7)), 7'h00, 2'd0, 32'h0));
      source_config_write(p, chan[p], source_cfg(7'h7F, 21'(rng.next()), 6'(p)));
      rx_streams[p].enabled = 1;
      tx_stream.enabled = 1;
    end
    // target words with a lane 0 of their own, so that a stale answer shows
    for (int w = 64; w < 80; w++) begin
      if (tx_side) source_config_write(sweep_port, w, source_cfg(7'(w), 21'(w * 1117), 6'(w)));
      else sink_config_write(sweep_port, w, {32'hA000_0000 + w, 32'hC3A5_9617, 32'h5A3C_0F96, {8'(w), 8'(~w), 8'(3 * w), 8'(7 * w)}});
      ambiguous[w] = 0;
    end
    group("configuration");
  endtask

  task automatic test_rx_reset();
    ohp_channel_stream rx_streams [8];
    ohp_channel_stream burst [8];
    int chan [8];
    logic [31:0] data;
    reset_setup(0, 8'h18, rx_streams, chan);
    reset_sweep(0);
    counter_check(3, 16'h800);
    reg_expect(port_addr(3, 16'h801), 32'h0, "PM records lost after rx resets");

    // an rx reset in the middle of an event burst on port 3
    for (int c = 0; c < 8; c++) begin
      burst[c] = stream(70 + c, 478 - 2, random_policy(0, 0, 1000, 0), 0);
      sink_config_write(3, 70 + c, sink_cfg(7'h03, 7'h00, 7'h01, 7'h00, 2'd0, 32'h0));
    end
    rxd[3].pattern.delete();
    for (int c = 0; c < 8; c++) rxd[3].pattern.push_back(burst[c]);
    for (int c = 0; c < 8; c++) burst[c].enabled = 1;
    #40;
    rx_reset_on(3);
    #30;
    rx_reset_off(3);
    wait_ready(ready_mask);
    #300;
    for (int c = 0; c < 8; c++) pm_read(3, 70 + c, 8'h83);
    reg_read(16'h0053, data);
    $display("PM_CUT[3] after the burst reset: %0d", data);
    checks++;
    if (data > 8) fail($sformatf("PM_CUT[3] %0d, more than the burst", data));
    for (int p = 3; p < 5; p++) pm_read(p, chan[p], 8'hFF);
    check_sink_state(3, chan[3]);
    group("reset in an event burst");
  endtask

  task automatic test_tx_reset();
    ohp_channel_stream rx_streams [8];
    int chan [8];
    sweep_port = 5;
    reset_setup(1, 8'h30, rx_streams, chan);
    reset_sweep(1);
    counter_check(5, 16'hC00);
    for (int p = 4; p < 6; p++) check_source_word(p, chan[p]);
    for (int p = 4; p < 6; p++) pm_read(p, chan[p], 8'hFF);
    group("after the resets");
  endtask

  task automatic test_reg_reset();
    ohp_channel_stream rx_streams [8];
    int chan [8];
    logic [31:0] data;
    sweep_port = 7;
    reset_setup(0, 8'h98, rx_streams, chan);
    irq_masked_off = 0;
    for (int p = 0; p < 8; p++) reg_write(16'h0020 + 16'(p), 32'h0000_0101);
    reset_sweep(2);
    for (int p = 3; p < 5; p++) reg_expect(16'h0020 + 16'(p), 32'h0, "ALARM_MASK after reset");
    irq_masked_off = 1;
    reg_expect(16'h0002, 32'h0, "EPOCH after reset");
    reg_expect(16'h0053, 32'h0, "PM_CUT after reg_clk resets");
    for (int p = 3; p < 8; p++) begin
      if (p == 5 || p == 6) continue;
      reg_read(port_addr(p, 16'h801), data);
      $display("records cut off by reg_clk resets on port %0d: %0d", p, data);
      checks++;
      if (data > 32) fail($sformatf("port %0d counts %0d cut records", p, data));
      // A record that the port holds in flight when the reset reaches it is
      // dropped and counted, not sent again after the reset. The sweep's
      // resets fall at the same times at every seed, and three of them met
      // a record in flight on each of these ports at seeds 1 to 5; a queue
      // that keeps the held record counts none.
      checks++;
      if (data < 1) fail($sformatf("port %0d counts no record cut off by the reg_clk resets", p));
      reg_expect(port_addr(p, 16'h841), 32'h0, "offset beside the lost-record counter");
    end
    wait_until(reg_release_time + pm_clear_ns + 50.0);
    for (int p = 3; p < 5; p++) pm_read(p, chan[p], 8'hFF);
    for (int p = 3; p < 5; p++) alarm_check(p);
    group("after the resets");
  endtask

  // Test: 3-cycle rx resets that start as channel 0 makes its row 2 write to
  // the backward table, so that the clear's write of word 0 comes as soon
  // after it as the reset allows. On each port of the set, egress reads
  // channel 0 in every slot, on a tx clock 1 ps a cycle slower than rx, and
  // inserts every level in each cell. Ingress frames of 13 words put a row 2
  // write within half a cycle of some read 1 once in 8 frames. Each reset
  // waits for such a write whose read 1 also lies within the macro model's
  // window, before the write and after it in turn, and the drift moves the
  // read to another point of the window each time. With read 1 after the
  // write, read 3 meets a clear that starts a cycle later as well, in the
  // 900 ps window. Reads 1 and 2 then differ, and the word that egress
  // takes from read 3 must be a whole word: the word before, the new one or
  // zero. TIM on every level sets every near-end defect bit of a written
  // word, so the seven BDI bits that a cell carries must be all 1 or all 0.
  // The resets run in the g_torn blocks below, one a port, and the egress
  // model holds the other fields to the same three words.
  task automatic test_torn_word(input logic [7:0] ports);
    ohp_oh_policy policy;
    ohp_channel_stream ingress [8];
    ohp_channel_stream egress [8];

    clock_ports(ports, ports);
    for (int p = 0; p < 8; p++) begin
      if (!ports[p]) continue;
      tx_low[p] = rx_low[p] + 0.001;
      txc[p].period = tx_high[p] + tx_low[p];

      // every BIP-8 of every frame errored, so that successive words differ
      policy = random_policy(0, 0, 0, 1000);
      policy.multi_bit = 1;
      ingress[p] = stream(0, 0, policy, 0);
      ingress[p].shorten_to_thirteen_words();
      egress[p] = stream(0, 0, null, 0);
      egress[p].shorten();
      rxd[p].pattern = '{ingress[p], rx_filler[p]};
      txd[p].pattern = '{egress[p]};
      sink_config_write(p, 0, sink_cfg(7'h7F, 7'h00, 7'h7F, 7'h00, 2'd0, 32'h0));
      source_config_write(p, 0, source_cfg(7'h7F, 21'(rng.next()), 6'(rng.next())));
    end
    group("torn word, configuration");

    for (int p = 0; p < 8; p++) begin
      torn_cells[p] = 0;
      torn_bdi[p] = '0;
    end
    torn_watch = ports;
    for (int p = 0; p < 8; p++) begin
      if (!ports[p]) continue;
      ingress[p].enabled = 1;
      egress[p].enabled = 1;
    end
    #200;
    for (int p = 0; p < 8; p++) torn_ingress[p] = ingress[p];
    torn_start = ports;
    wait (torn_start == 8'h00);
    #100;
    torn_watch = '0;
    for (int p = 0; p < 8; p++) begin
      if (!ports[p]) continue;
      checks++;
      if (torn_cells[p] < 100)
        fail($sformatf("torn word: %0d egress cells of channel 0 checked on port %0d", torn_cells[p], p));
      ingress[p].enabled = 0;
      egress[p].enabled = 0;
    end
    $display("torn word: %0d egress cells of channel 0 checked on port 0, window %0.0f ps", torn_cells[0],
             bwt_window_ps);
    group("torn word after a short rx reset");
  endtask

  // Torn-word test: the resets of each port, and the BDI bits that egress
  // inserts in one cell of channel 0, row 1 at word 2 and row 2 at word 4
  logic [7:0] torn_start = '0;
  logic [7:0] torn_watch = '0;
  ohp_channel_stream torn_ingress [8];
  int torn_cells [8];
  logic [6:0] torn_bdi [8];

  function automatic void torn_check(int port, ohp_word_t w);
    logic [7:0] third;
    if (w.valid !== 1'b1 || w.chan != 7'd0 || !is_overhead(w)) return;
    for (int level = 0; level < LEVELS; level++) begin
      if (level_row(level) != w.row) continue;
      third = byte_of(w.data, level_byte(level) + 2);
      torn_bdi[port][level] = third[3];
    end
    if (w.row != 2) return;
    torn_cells[port]++;
    if (torn_bdi[port] != 7'h00 && torn_bdi[port] != 7'h7F)
      fail($sformatf("port %0d egress chan 0: BDI bits %07b inserted from a torn backward word", port,
                     torn_bdi[port]));
  endfunction

  // Six resets, each at a row 2 write that meets read 1. Each port runs them
  // in a block of its own, because forked calls of one task, one a port,
  // lost their port argument in the simulator.
  for (genvar p = 0; p < 8; p++) begin : g_torn
    realtime rx_cycle;
    realtime tx_cycle;
    realtime window;
    realtime last_row2;
    realtime write_time;
    realtime read_time;
    realtime distance;
    realtime release_time;
    int searched;

    initial forever begin
      wait (torn_start[p]);
      rx_cycle = rx_high[p] + rx_low[p];
      tx_cycle = txc[p].period;
      window = bwt_window_ps / 1000.0;
      last_row2 = torn_ingress[p].row2_time;
      for (int n = 0; n < 6; n++) begin
        searched = 0;
        forever begin
          @(negedge rx_clk[p]);
          if (torn_ingress[p].row2_time == last_row2) continue;
          last_row2 = torn_ingress[p].row2_time;
          write_time = last_row2 + bwd_write_cycles * rx_cycle;
          read_time = txd[p].slot_time + 2.0 * tx_cycle;
          read_time += 8.0 * tx_cycle * $floor((write_time - read_time) / (8.0 * tx_cycle) + 0.5);
          distance = read_time - write_time;
          if (distance < window - 0.03 && distance > 0.03 - window && (distance > 0.0) == (n % 2 == 1)) break;
          searched++;
          if (searched > 80) break;
        end
        checks++;
        if (searched > 80) begin
          fail($sformatf("torn word: no row 2 write on port %0d met read 1 within %0.0f ps", p, bwt_window_ps));
          break;
        end

        // The write lands on the 9th edge after the word enters, and a raw
        // reset that falls between the 6th and the 7th leaves it in place.
        wait_until(last_row2 + 6.5 * rx_cycle);
        rx_reset_pulse(p, 3);
        release_time = $realtime;
        $display("torn word: rx reset %0d of port %0d, read 1 %0.3f ns from the row 2 write", n, p, distance);
        wait_until(release_time + 170.0 * rx_cycle);
        last_row2 = torn_ingress[p].row2_time;
      end
      torn_start[p] = 1'b0;
    end
  end

  always @(posedge reg_clk) begin
    reg_edge_time = $realtime;
    if (mgmt_checking && irq_masked_off && mgmt_irq === 1'b1) fail("mgmt_irq with every alarm masked");
  end

  task automatic wait_until(input realtime t);
    if (t > $realtime) #(t - $realtime);
  endtask

  function automatic realtime reg_edge_after(realtime t);
    return reg_edge_time + 4.0 * ($floor((t - reg_edge_time) / 4.0 + 1.0e-6) + 1.0);
  endfunction

  // Tests
  // Each test runs in an initial block of its own, so that the simulator's
  // C++ has one function a test. With the tests called from one block, that
  // one function took most of the bench's compile time.

  bit test_go = 0;
  bit test_done = 0;

  initial begin wait (test_go); if (test_name == "workload") begin test_workload(); test_done = 1; end end
  initial begin wait (test_go); if (test_name == "reg_reset") begin test_reg_reset(); test_done = 1; end end
  initial begin wait (test_go); if (test_name == "registers") begin test_registers(); test_done = 1; end end
  initial begin wait (test_go); if (test_name == "source_write") begin test_source_write(); test_done = 1; end end
  initial begin wait (test_go); if (test_name == "pm_burst") begin test_pm_burst(); test_done = 1; end end
  initial begin wait (test_go); if (test_name == "pm_second") begin test_pm_second(); test_done = 1; end end
  initial begin wait (test_go); if (test_name == "pm_epoch") begin test_pm_epoch(); test_done = 1; end end

  // The torn-word case follows both reset sweeps: on port 0 with the macro
  // model's window at 250 ps in the rx run, and on every port with the
  // window at 900 ps in the tx run.
  initial begin
    wait (test_go);
    if (test_name == "rx_reset") begin
      test_rx_reset();
      test_torn_word(8'h01);
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "tx_reset") begin
      test_tx_reset();
      test_torn_word(8'hFF);
      test_done = 1;
    end
  end

  // the checks on every port share the context loop's run
  initial begin
    wait (test_go);
    if (test_name == "context_loop") begin
      test_context_loop();
      test_every_port();
      test_done = 1;
    end
  end

  // the sweep shares the collision test's run
  initial begin
    wait (test_go);
    if (test_name == "backward_collision") begin
      test_backward_collision();
      test_backward_sweep();
      test_done = 1;
    end
  end

  // the capture in test_mode ends the run of port 0's cases
  initial begin
    wait (test_go);
    if (test_name == "port_zero") begin
      test_port_zero();
      test_bdi_persistence();
      test_scan_capture();
      test_done = 1;
    end
  end

  // Run

  initial begin
    string name;
    realtime limit_ns;
    period_ns = 1.0;
    seed = 1;
    name = "workload";
    bwt_window_ps = 250.0;
    void'($value$plusargs("test=%s", name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("bwt_window_ps=%f", bwt_window_ps));
    bwd_edge_ns = (bwt_window_ps + 50.0) / 1000.0;
    test_name = name;
    rng = new(64'(seed) * 64'd7919 + 64'd17);

    for (int p = 0; p < 8; p++) begin
      rx_high[p] = period_ns / 2.0;
      rx_low[p] = period_ns - rx_high[p];
      tx_high[p] = rx_high[p];
      tx_low[p] = rx_low[p];
      // about 700 ppm slower, rounded to the ps
      if (name == "backward_collision") tx_low[p] = tx_low[p] + 0.001;
    end

    clocks_go = 0;
    for (int p = 0; p < 8; p++) begin
      rx_clocked[p] = 1;
      tx_clocked[p] = 1;
    end
    ready_mask = 16'hFFFF;
    running = 0;
    mgmt_checking = 0;
    host_abort = 0;
    irq_masked_off = 0;
    req_prev = 0;
    ack_prev = 0;
    reg_low_cycles = 0;
    checks = 0;
    stage_known = '{0, 0, 0};
    stage = '{32'h0, 32'h0, 32'h0};
    reg_edge_time = 0.0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mgmt_req = 1'b0;
    mgmt_wr = 1'b0;
    mgmt_addr = '0;
    mgmt_wdata = '0;
    mgmt_tick = 1'b0;
    for (int w = 0; w < 128; w++) begin
      ambiguous[w] = 0;
      alternative_sink[w] = '0;
      alternative_source[w] = '0;
    end

    pm = new();
    for (int p = 0; p < 8; p++) begin
      igi_bits[p] = '0;
      egi_bits[p] = '0;
      bwd[p] = new();
      rxc[p] = new(p, bwd[p], pm);
      txc[p] = new(p, bwd[p]);
      rxc[p].period = rx_high[p] + rx_low[p];
      txc[p].period = tx_high[p] + tx_low[p];
      rxd[p] = new(rng);
      txd[p] = new(rng);
      // each port's egress slot grid a few cycles apart
      txd[p].word_index = p;
    end
    default_traffic();

    limit_ns = (name == "pm_epoch") ? 300000.0 : 30000.0;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run not finished after %0.1f ns", limit_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    start_up();
    irq_masked_off = 1;
    if (name inside {"workload", "rx_reset", "tx_reset", "reg_reset", "registers", "context_loop", "source_write",
                     "backward_collision", "pm_burst", "pm_second", "pm_epoch", "port_zero"}) begin
      test_go = 1;
      wait (test_done);
    end
    else fail($sformatf("unknown test %s", name));

    #100;
    for (int p = 0; p < 8; p++) begin
      if (rx_clocked[p] && rxc[p].checked == 0) fail($sformatf("port %0d: ingress never checked", p));
      if (tx_clocked[p] && txc[p].checked == 0) fail($sformatf("port %0d: egress never checked", p));
      if (rxc[p].clones.size() != 1 || txc[p].clones.size() != 1)
        $display("note: port %0d keeps %0d/%0d hypotheses", p, rxc[p].clones.size(), txc[p].clones.size());
    end
    $display("stream words checked: %0d ingress, %0d egress; %0d errors",
             rxc[0].checked + rxc[1].checked + rxc[2].checked + rxc[3].checked + rxc[4].checked +
             rxc[5].checked + rxc[6].checked + rxc[7].checked,
             txc[0].checked + txc[1].checked + txc[2].checked + txc[3].checked + txc[4].checked +
             txc[5].checked + txc[6].checked + txc[7].checked, error_count);
    $display("FIGURE sim_time_ns %0d", int'($realtime));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
