// Ingress sink
//
// Each cell of a processed channel reads its configuration and state words
// from the sink context, runs BIP-8 accumulation and the frame counters in
// stage 5 and the level engines in stages 5 to 7, and commits the state word
// in the slot two cells later. A cell that follows its
// own channel in the next slot reads the memory before the cell ahead has
// written back, so it takes every state field from the newest copy in flight,
// at the stage where that field is updated, word to word across the cells.
module ig_sink #(
  parameter LEVEL_ENGINES = 7
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         test_mode,

  // ingress stream in
  input  wire         igi_valid,
  input  wire         igi_soc,
  input  wire [6:0]   igi_chan,
  input  wire [1:0]   igi_row,
  input  wire [7:0]   igi_wpos,
  input  wire [127:0] igi_data,

  // rewrite stage, to ig_action
  output wire         act_valid,
  output wire         act_soc,
  output wire [6:0]   act_chan,
  output wire [1:0]   act_row,
  output wire [7:0]   act_wpos,
  output wire [127:0] act_data,
  output wire         act_process,
  output wire         act_frame_start,
  output wire         act_overhead_row1,
  output wire         act_overhead_row2,
  output wire         act_repl,
  output wire         act_repl_prev2,
  output wire [7:0]   act_bip_prev2,
  output wire [1:0]   act_force,
  output wire [6:1]   act_terminate,

  // sink context memory
  output wire         skc_ce,
  output wire         skc_we,
  output wire [7:0]   skc_addr,
  output wire [127:0] skc_wdata,
  input  wire [127:0] skc_rdata,

  // backward table write port
  output wire         bwt_wen,
  output wire [6:0]   bwt_waddr,
  output wire [63:0]  bwt_wdata,

  // register requests
  input  wire         rxm_req,
  input  wire         rxm_wr,
  input  wire [7:0]   rxm_addr,
  input  wire [127:0] rxm_wdata,
  output wire         rxm_done,
  output wire [127:0] rxm_rdata,

  // PM event records
  output wire         event_valid,
  output wire [34:0]  event_record,

  // counters and status
  output wire [15:0]  highid_count,
  input  wire         highid_clear,
  output wire         clear_done
);

  localparam integer ENGINES = LEVEL_ENGINES;

  // state word fields
  localparam integer BIP_ACC    = 0;
  localparam integer BIP_PREV1  = 8;
  localparam integer BIP_PREV2  = 16;
  localparam integer FRAMES     = 24;
  localparam integer REPL       = 26;
  localparam integer REPL_PREV1 = 27;
  localparam integer REPL_PREV2 = 28;
  localparam integer STAT_BASE  = 29;
  localparam integer BDI_BASE   = 78;
  localparam integer BEI_ROW1   = 106;
  localparam integer FEBE_ROW1  = 118;
  localparam integer SEQ        = 121;

  localparam [6:0] STAT_FILTER_INIT = 7'b0_001_001;
  localparam [122:0] STATE_INIT = {{45{1'b0}},
                                   {7{STAT_FILTER_INIT}},
                                   {29{1'b0}}};

  // Slot phase, the word index held in stage 1. Each task on the context
  // memory is loaded into the pin flops in the cycle of its phase.
  localparam [2:0] PH_STATE_READ     = 3'd0;
  localparam [2:0] PH_CONFIG_CAPTURE = 3'd1;
  localparam [2:0] PH_STATE_CAPTURE  = 3'd2;
  localparam [2:0] PH_REGISTER       = 3'd3;
  localparam [2:0] PH_FRAME_FIRST    = 3'd4;
  localparam [2:0] PH_COMMIT         = 3'd6;

  integer s;
  integer l;

  // input register
  reg         in_valid;
  reg         in_soc;
  reg [6:0]   in_chan;
  reg [1:0]   in_row;
  reg [7:0]   in_wpos;
  reg [127:0] in_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_soc   <= 1'b0;
    end else begin
      in_valid <= igi_valid;
      in_soc   <= igi_soc;
    end
  end

  always @(posedge clk) begin
    in_chan <= igi_chan;
    in_row  <= igi_row;
    in_wpos <= igi_wpos;
    in_data <= igi_data;
  end

  // Clear after reset. The clear waits 8 cycles after the reset ends, so that
  // its write of a backward-table word comes at least 8 cycles after the
  // datapath's last write of that word, then writes the 128 words in turn.
  reg       clear_started;
  reg [2:0] clear_wait;
  reg       clearing_done;
  reg [6:0] clear_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_started <= 1'b0;
      clear_wait    <= 3'd0;
      clearing_done <= 1'b0;
      clear_count   <= 7'd0;
    end else if (!clear_started) begin
      clear_wait <= clear_wait + 3'd1;
      if (clear_wait == 3'd7) begin
        clear_started <= 1'b1;
      end
    end else if (!clearing_done) begin
      clear_count <= clear_count + 7'd1;
      if (clear_count == 7'd127) begin
        clearing_done <= 1'b1;
      end
    end
  end

  wire clearing = clear_started & ~clearing_done;

  assign clear_done = clearing_done;

  // slot phase and cell decision
  reg [2:0] phase;
  reg [8:1] process_p;

  wire cell_start    = in_valid & in_soc;
  wire start_process = cell_start & (in_chan < 7'd80) & clearing_done;

  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= 3'd0;
    end else if (in_soc) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      process_p <= 8'd0;
    end else begin
      if (in_soc) begin
        process_p[1] <= start_process;
      end else if (phase == 3'd7) begin
        process_p[1] <= 1'b0;
      end
      process_p[8:2] <= process_p[7:1];
    end
  end

  // high channel IDs
  reg        highid_cell;
  reg [15:0] highid_total;

  always @(posedge clk) begin
    if (!rst_n) begin
      highid_cell  <= 1'b0;
      highid_total <= 16'd0;
    end else begin
      highid_cell <= cell_start & (in_chan >= 7'd80);
      if (highid_clear) begin
        highid_total <= {15'd0, highid_cell};
      end else if (highid_cell && highid_total != 16'hFFFF) begin
        highid_total <= highid_total + 16'd1;
      end
    end
  end

  assign highid_count = highid_total;

  // word pipeline, stages 1 to 8
  reg         valid_p [1:8];
  reg         soc_p   [1:8];
  reg [6:0]   chan_p  [1:8];
  reg [1:0]   row_p   [1:8];
  reg [7:0]   wpos_p  [1:8];
  reg [127:0] data_p  [1:8];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (s = 1; s <= 8; s = s + 1) begin
        valid_p[s] <= 1'b0;
        soc_p[s]   <= 1'b0;
      end
    end else begin
      valid_p[1] <= in_valid;
      soc_p[1]   <= in_soc;
      for (s = 2; s <= 8; s = s + 1) begin
        valid_p[s] <= valid_p[s-1];
        soc_p[s]   <= soc_p[s-1];
      end
    end
  end

  always @(posedge clk) begin
    chan_p[1] <= in_chan;
    row_p[1]  <= in_row;
    wpos_p[1] <= in_wpos;
    data_p[1] <= in_data;
    for (s = 2; s <= 8; s = s + 1) begin
      chan_p[s] <= chan_p[s-1];
      row_p[s]  <= row_p[s-1];
      wpos_p[s] <= wpos_p[s-1];
      data_p[s] <= data_p[s-1];
    end
  end

  // word decode in stage 1
  wire wpos_zero = (wpos_p[1] == 8'd0);
  wire frame_start_1 = wpos_zero & (row_p[1] == 2'd0);
  wire frame_end_1   = (wpos_p[1] == 8'd238) & (row_p[1] == 2'd3);
  wire overhead1_1   = wpos_zero & (row_p[1] == 2'd1);
  wire overhead2_1   = wpos_zero & (row_p[1] == 2'd2);

  reg [7:0] bip_word_1;
  integer b;

  always @(*) begin
    bip_word_1 = data_p[1][7:0] ^ data_p[1][15:8];
    if (!wpos_zero) begin
      for (b = 2; b < 16; b = b + 1) begin
        bip_word_1 = bip_word_1 ^ data_p[1][8*b +: 8];
      end
    end
  end

  // the cell ahead in the slot before, checked on word 0
  reg       last_process;
  reg [6:0] last_chan;

  wire follows_same = process_p[1] & last_process & (last_chan == chan_p[1]);

  always @(posedge clk) begin
    if (!rst_n) begin
      last_process <= 1'b0;
      last_chan    <= 7'd0;
    end else if (phase == PH_STATE_READ) begin
      last_process <= process_p[1];
      last_chan    <= chan_p[1];
    end
  end

  // word flags, stages 2 to 8
  reg [8:2] frame_start_p;
  reg [5:2] frame_end_p;
  reg [8:2] overhead1_p;
  reg [8:2] overhead2_p;
  reg [7:2] same_p;
  reg [7:0] bip_word_p [2:5];

  always @(posedge clk) begin
    frame_start_p <= {frame_start_p[7:2], frame_start_1};
    frame_end_p   <= {frame_end_p[4:2], frame_end_1};
    overhead1_p   <= {overhead1_p[7:2], overhead1_1};
    overhead2_p   <= {overhead2_p[7:2], overhead2_1};
    if (phase == PH_STATE_READ) begin
      same_p[2] <= follows_same;
    end
    same_p[7:3] <= same_p[6:2];
    bip_word_p[2] <= bip_word_1;
    for (s = 3; s <= 5; s = s + 1) begin
      bip_word_p[s] <= bip_word_p[s-1];
    end
  end

  // configuration capture, word 0 in stage 2
  wire gclk_config;
  reg [6:0] cfg_monitor;
  reg [6:1] cfg_terminate;
  reg [6:0] cfg_tim;
  reg [6:0] cfg_action;
  reg [1:0] cfg_force;

  clk_gate u_gate_config (
    .clk    (clk),
    .enable ((phase == PH_CONFIG_CAPTURE) & process_p[2]),
    .scan_en(scan_en),
    .gclk   (gclk_config)
  );

  always @(posedge gclk_config) begin
    for (l = 0; l < 7; l = l + 1) begin
      cfg_monitor[l] <= skc_rdata[4*l];
      cfg_tim[l]     <= skc_rdata[4*l+2];
      cfg_action[l]  <= skc_rdata[4*l+3];
    end
    for (l = 1; l < 7; l = l + 1) begin
      cfg_terminate[l] <= skc_rdata[4*l+1];
    end
    cfg_force <= skc_rdata[29:28];
  end

  genvar g;

  // state capture, word 0 in stage 3
  wire gclk_state;
  reg [122:0] state_capture;

  clk_gate u_gate_state (
    .clk    (clk),
    .enable ((phase == PH_STATE_CAPTURE) & process_p[3]),
    .scan_en(scan_en),
    .gclk   (gclk_state)
  );

  always @(posedge gclk_state) begin
    state_capture <= skc_rdata[122:0];
  end

  // level fields, written back in stage 7
  reg [122:29] level_state;

  // Replacement decision for a frame start in this cell, made on word 0 in
  // stage 4 from the captured word. Only the cell ahead can be missing from
  // the memory, and a cell that holds a frame start is 478 words past the
  // last overhead word, so the cell ahead changed no accepted STAT.
  reg repl_level;

  always @(*) begin
    repl_level = 1'b0;
    for (l = 0; l < 7; l = l + 1) begin
      if (cfg_monitor[l] && cfg_action[l] &&
          (cfg_tim[l] ||
           state_capture[STAT_BASE+7*l +: 3] == 3'b110 ||
           state_capture[STAT_BASE+7*l +: 3] == 3'b101 ||
           (l != 0 && state_capture[STAT_BASE+7*l +: 3] == 3'b000))) begin
        repl_level = 1'b1;
      end
    end
  end

  wire gclk_cell5;
  reg       repl_want;
  reg [6:0] monitor_5;
  reg [6:0] tim_5;

  clk_gate u_gate_cell5 (
    .clk    (clk),
    .enable ((phase == PH_REGISTER) & process_p[4]),
    .scan_en(scan_en),
    .gclk   (gclk_cell5)
  );

  always @(posedge gclk_cell5) begin
    repl_want <= (cfg_force != 2'd0) | repl_level;
    monitor_5 <= cfg_monitor;
    tim_5     <= cfg_tim;
  end

  // accumulate stage, stage 5: frame fields change with every word
  reg [28:0] frame_state;
  reg [28:0] frame_next;

  wire frame_first = (phase == PH_FRAME_FIRST) & ~same_p[5];
  wire [28:0] frame_base = frame_first ? state_capture[28:0] : frame_state;

  reg [7:0] bip_sum;
  reg [1:0] frames_started;
  reg       repl_started;

  always @(*) begin
    bip_sum        = frame_base[BIP_ACC +: 8] ^ bip_word_p[5];
    frames_started = frame_base[FRAMES +: 2];
    repl_started   = frame_base[REPL];
    if (frame_start_p[5]) begin
      repl_started = repl_want;
      if (frame_base[FRAMES +: 2] == 2'd0) begin
        frames_started = 2'd1;
      end
    end

    frame_next = frame_base;
    frame_next[BIP_ACC +: 8] = bip_sum;
    frame_next[FRAMES +: 2]  = frames_started;
    frame_next[REPL]         = repl_started;
    if (frame_end_p[5]) begin
      frame_next[BIP_ACC +: 8]   = 8'd0;
      frame_next[BIP_PREV1 +: 8] = bip_sum;
      frame_next[BIP_PREV2 +: 8] = frame_base[BIP_PREV1 +: 8];
      frame_next[REPL_PREV1]     = repl_started;
      frame_next[REPL_PREV2]     = frame_base[REPL_PREV1];
      if (frames_started != 2'd0 && frames_started != 2'd3) begin
        frame_next[FRAMES +: 2] = frames_started + 2'd1;
      end
    end
  end

  wire gclk_frame;

  clk_gate u_gate_frame (
    .clk    (clk),
    .enable (process_p[5]),
    .scan_en(scan_en),
    .gclk   (gclk_frame)
  );

  always @(posedge gclk_frame) begin
    frame_state <= frame_next;
  end

  // frame fields of the cell, held for its commit
  wire gclk_commit;
  reg [28:0] frame_final;

  clk_gate u_gate_commit (
    .clk    (clk),
    .enable ((phase == PH_FRAME_FIRST) & process_p[6]),
    .scan_en(scan_en),
    .gclk   (gclk_commit)
  );

  always @(posedge gclk_commit) begin
    frame_final <= frame_state;
  end

  // frame fields that later stages use, stages 7 and 8
  reg       repl_7;
  reg       repl_8;
  reg       repl_prev2_7;
  reg       repl_prev2_8;
  reg [7:0] bip_prev2_7;
  reg [7:0] bip_prev2_8;

  always @(posedge clk) begin
    repl_7       <= frame_state[REPL];
    repl_8       <= repl_7;
    repl_prev2_7 <= frame_state[REPL_PREV2];
    repl_prev2_8 <= repl_prev2_7;
    bip_prev2_7  <= frame_state[BIP_PREV2 +: 8];
    bip_prev2_8  <= bip_prev2_7;
  end

  // Level fields read in stage 5. Words 0 to 2 of a cell meet the words of
  // the cell ahead in stage 7, so they take the captured copy unless that cell
  // was of the same channel.
  wire level_from_capture = ((phase == PH_FRAME_FIRST) |
                             (phase == PH_FRAME_FIRST + 3'd1) |
                             (phase == PH_FRAME_FIRST + 3'd2)) & ~same_p[5];
  wire [122:29] level_read = level_from_capture ? state_capture[122:29] : level_state;

  // level engines
  wire [7*ENGINES-1:0] engine_stat;
  wire [4*ENGINES-1:0] engine_bdi;
  wire [4*ENGINES-1:0] engine_count;
  wire [ENGINES-1:0]   engine_near_errored;
  wire [ENGINES-1:0]   engine_far_errored;
  wire [ENGINES-1:0]   engine_near_defect;
  wire [ENGINES-1:0]   engine_far_defect;

  generate
    for (g = 0; g < ENGINES; g = g + 1) begin : g_engine
      // levels served: one of row 2 (levels 0 to 3), one of row 1 (4 to 6)
      localparam         HAS_ROW2   = (g < 4);
      localparam integer ROW2_LEVEL = HAS_ROW2 ? g : 0;
      localparam integer ROW1_LEVEL = (4 % ENGINES == g) ? 4 :
                                      (5 % ENGINES == g) ? 5 :
                                      (6 % ENGINES == g) ? 6 : 4;
      localparam         HAS_ROW1   = (4 % ENGINES == g) || (5 % ENGINES == g) || (6 % ENGINES == g);
      localparam integer ROW2_BIP   = 10 - 3 * ROW2_LEVEL;
      localparam integer ROW1_BIP   = 23 - 3 * ROW1_LEVEL;

      wire row1 = overhead1_p[5] & HAS_ROW1;
      wire row2 = overhead2_p[5] & HAS_ROW2;

      wire [7:0] bip_row2    = data_p[5][127-8*ROW2_BIP -: 8];
      wire [7:0] status_row2 = data_p[5][119-8*ROW2_BIP -: 8];
      wire [7:0] bip_row1    = data_p[5][127-8*ROW1_BIP -: 8];
      wire [7:0] status_row1 = data_p[5][119-8*ROW1_BIP -: 8];

      ig_level u_level (
        .clk             (clk),
        .scan_en         (scan_en),
        .active          (process_p[5] & (row1 | row2)),
        .tcm_level       (row1 | (ROW2_LEVEL != 0)),
        .monitor         (row1 ? monitor_5[ROW1_LEVEL] : monitor_5[ROW2_LEVEL]),
        .tim             (row1 ? tim_5[ROW1_LEVEL] : tim_5[ROW2_LEVEL]),
        .bip_received    (row1 ? bip_row1 : bip_row2),
        .status_received (row1 ? status_row1 : status_row2),
        .stat_filter     (row1 ? level_read[STAT_BASE+7*ROW1_LEVEL +: 7] : level_read[STAT_BASE+7*ROW2_LEVEL +: 7]),
        .bdi_filter      (row1 ? level_read[BDI_BASE+4*ROW1_LEVEL +: 4] : level_read[BDI_BASE+4*ROW2_LEVEL +: 4]),
        .bip_expected    (frame_base[BIP_PREV2 +: 8]),
        .bip_check       (frame_base[FRAMES +: 2] == 2'd3),
        .stat_filter_next(engine_stat[7*g +: 7]),
        .bdi_filter_next (engine_bdi[4*g +: 4]),
        .error_count     (engine_count[4*g +: 4]),
        .near_errored    (engine_near_errored[g]),
        .far_errored     (engine_far_errored[g]),
        .near_defect     (engine_near_defect[g]),
        .far_defect      (engine_far_defect[g])
      );
    end
  endgenerate

  // Defects of levels 4 to 6 for the row 2 records, from their filters as
  // row 1 left them
  reg [2:0] near_defect_row1;
  reg [2:0] far_defect_row1;

  always @(*) begin
    for (l = 4; l < 7; l = l + 1) begin
      near_defect_row1[l-4] = monitor_5[l] &
                              (tim_5[l] ||
                               level_read[STAT_BASE+7*l +: 3] == 3'b111 ||
                               level_read[STAT_BASE+7*l +: 3] == 3'b110 ||
                               level_read[STAT_BASE+7*l +: 3] == 3'b101 ||
                               level_read[STAT_BASE+7*l +: 3] == 3'b000);
      far_defect_row1[l-4] = monitor_5[l] & level_read[BDI_BASE+4*l];
    end
  end

  reg [2:0] near_defect_row1_6;
  reg [2:0] near_defect_row1_7;
  reg [2:0] far_defect_row1_6;
  reg [2:0] far_defect_row1_7;

  always @(posedge clk) begin
    near_defect_row1_6 <= near_defect_row1;
    near_defect_row1_7 <= near_defect_row1_6;
    far_defect_row1_6  <= far_defect_row1;
    far_defect_row1_7  <= far_defect_row1_6;
  end

  // write-back stage, stage 7: level fields change at most once per cell
  wire level_first = (phase == PH_COMMIT) & ~same_p[7];
  wire [122:29] level_base = level_first ? state_capture[122:29] : level_state;

  wire process_row1 = process_p[7] & overhead1_p[7];
  wire process_row2 = process_p[7] & overhead2_p[7];

  reg [122:29] level_next;
  reg [3:0]    level_count [0:6];
  reg [6:0]    level_near_errored;
  reg [6:0]    level_far_errored;
  reg [6:0]    level_near_defect;
  reg [6:0]    level_far_defect;
  reg [63:0]   backward_word;
  reg [1:0]    seq_next;

  always @(*) begin
    level_next = level_base;
    if (process_row1) begin
      for (l = 4; l < 7; l = l + 1) begin
        level_next[STAT_BASE+7*l +: 7]     = engine_stat[7*(l%ENGINES) +: 7];
        level_next[BDI_BASE+4*l +: 4]      = engine_bdi[4*(l%ENGINES) +: 4];
        level_next[BEI_ROW1+4*(l-4) +: 4]  = engine_count[4*(l%ENGINES) +: 4];
        level_next[FEBE_ROW1+(l-4)]        = engine_far_errored[l%ENGINES];
      end
    end
    seq_next = level_base[SEQ +: 2] + 2'd1;
    if (process_row2) begin
      for (l = 0; l < 4; l = l + 1) begin
        level_next[STAT_BASE+7*l +: 7] = engine_stat[7*l +: 7];
        level_next[BDI_BASE+4*l +: 4]  = engine_bdi[4*l +: 4];
      end
      level_next[SEQ +: 2] = seq_next;
    end

    // row 2 results of all seven levels
    for (l = 0; l < 4; l = l + 1) begin
      level_count[l]        = engine_count[4*l +: 4];
      level_near_errored[l] = engine_near_errored[l];
      level_far_errored[l]  = engine_far_errored[l];
      level_near_defect[l]  = engine_near_defect[l];
      level_far_defect[l]   = engine_far_defect[l];
    end
    for (l = 4; l < 7; l = l + 1) begin
      level_count[l]        = level_base[BEI_ROW1+4*(l-4) +: 4];
      level_near_errored[l] = (level_base[BEI_ROW1+4*(l-4) +: 4] != 4'd0);
      level_far_errored[l]  = level_base[FEBE_ROW1+(l-4)];
      level_near_defect[l]  = near_defect_row1_7[l-4];
      level_far_defect[l]   = far_defect_row1_7[l-4];
    end

    backward_word = 64'd0;
    for (l = 0; l < 7; l = l + 1) begin
      backward_word[5*l +: 4] = level_count[l];
      backward_word[5*l+4]    = level_near_defect[l];
    end
    backward_word[36:35] = seq_next;
  end

  wire gclk_level;

  clk_gate u_gate_level (
    .clk    (clk),
    .enable (process_p[7] & ((phase == PH_COMMIT) | overhead1_p[7] | overhead2_p[7])),
    .scan_en(scan_en),
    .gclk   (gclk_level)
  );

  always @(posedge gclk_level) begin
    level_state <= level_next;
  end

  // PM event record
  reg        event_pulse;
  reg [34:0] event_word;
  reg [27:0] event_flags;
  wire       gclk_event;

  always @(*) begin
    for (l = 0; l < 7; l = l + 1) begin
      event_flags[4*l]   = level_near_errored[l];
      event_flags[4*l+1] = level_far_errored[l];
      event_flags[4*l+2] = level_near_defect[l];
      event_flags[4*l+3] = level_far_defect[l];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      event_pulse <= 1'b0;
    end else begin
      event_pulse <= process_row2;
    end
  end

  clk_gate u_gate_event (
    .clk    (clk),
    .enable (process_row2),
    .scan_en(scan_en),
    .gclk   (gclk_event)
  );

  always @(posedge gclk_event) begin
    event_word <= {chan_p[7], event_flags};
  end

  assign event_valid  = event_pulse;
  assign event_record = event_word;

  // backward table write port
  reg        bwt_wen_q;
  reg [6:0]  bwt_waddr_q;
  reg [63:0] bwt_wdata_q;
  wire       gclk_backward;

  always @(posedge clk) begin
    if (!rst_n) begin
      bwt_wen_q <= 1'b0;
    end else begin
      bwt_wen_q <= clearing | process_row2;
    end
  end

  clk_gate u_gate_backward (
    .clk    (clk),
    .enable (~rst_n | clearing | process_row2),
    .scan_en(scan_en),
    .gclk   (gclk_backward)
  );

  always @(posedge gclk_backward) begin
    if (!rst_n) begin
      bwt_waddr_q <= 7'd0;
      bwt_wdata_q <= 64'd0;
    end else if (clearing) begin
      bwt_waddr_q <= clear_count;
      bwt_wdata_q <= 64'd0;
    end else begin
      bwt_waddr_q <= chan_p[7];
      bwt_wdata_q <= backward_word;
    end
  end

  assign bwt_wen   = bwt_wen_q & ~test_mode;
  assign bwt_waddr = bwt_waddr_q;
  assign bwt_wdata = bwt_wdata_q;

  // configuration of the rewrite stage, word 0 in stage 7
  wire gclk_cell8;
  reg [1:0] force_8;
  reg [6:1] terminate_8;

  clk_gate u_gate_cell8 (
    .clk    (clk),
    .enable ((phase == PH_COMMIT) & process_p[7]),
    .scan_en(scan_en),
    .gclk   (gclk_cell8)
  );

  always @(posedge gclk_cell8) begin
    force_8     <= cfg_force;
    terminate_8 <= cfg_terminate;
  end

  assign act_valid         = valid_p[8];
  assign act_soc           = soc_p[8];
  assign act_chan          = chan_p[8];
  assign act_row           = row_p[8];
  assign act_wpos          = wpos_p[8];
  assign act_data          = data_p[8];
  assign act_process       = process_p[8];
  assign act_frame_start   = frame_start_p[8];
  assign act_overhead_row1 = overhead1_p[8];
  assign act_overhead_row2 = overhead2_p[8];
  assign act_repl          = repl_8;
  assign act_repl_prev2    = repl_prev2_8;
  assign act_bip_prev2     = bip_prev2_8;
  assign act_force         = force_8;
  assign act_terminate     = terminate_8;

  // Sink context port: one task a cycle, in fixed phases of the slot. The
  // configuration read is loaded while word 0 is in the input register and the
  // state read a cycle later. The commit of a cell is loaded while its last word
  // is in stage 8, so it reaches the macro just ahead of the reads of the cell
  // two slots behind. A register request takes phase 3. A start of cell out of
  // step with the phase wins over a register request, which then waits a slot.
  wire config_read = start_process;
  wire state_read  = (phase == PH_STATE_READ) & process_p[1];
  wire commit      = (phase == PH_COMMIT) & process_p[8];
  wire register_go = (phase == PH_REGISTER) & rxm_req & clearing_done & ~config_read;

  reg        skc_ce_q;
  reg        skc_we_q;
  reg [7:0]  skc_addr_q;
  reg [127:0] skc_wdata_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      skc_ce_q   <= 1'b0;
      skc_we_q   <= 1'b0;
      skc_addr_q <= 8'd0;
    end else if (clearing) begin
      skc_ce_q   <= 1'b1;
      skc_we_q   <= 1'b1;
      skc_addr_q <= {clear_count, 1'b1};
    end else if (config_read) begin
      skc_ce_q   <= 1'b1;
      skc_we_q   <= 1'b0;
      skc_addr_q <= {in_chan, 1'b0};
    end else if (state_read) begin
      skc_ce_q   <= 1'b1;
      skc_we_q   <= 1'b0;
      skc_addr_q <= {chan_p[1], 1'b1};
    end else if (commit) begin
      skc_ce_q   <= 1'b1;
      skc_we_q   <= 1'b1;
      skc_addr_q <= {chan_p[8], 1'b1};
    end else if (register_go) begin
      // state words are written by the datapath only
      skc_ce_q   <= 1'b1;
      skc_we_q   <= rxm_wr & ~rxm_addr[0];
      skc_addr_q <= rxm_addr;
    end else begin
      skc_ce_q   <= 1'b0;
      skc_we_q   <= 1'b0;
    end
  end

  wire gclk_wdata;

  clk_gate u_gate_wdata (
    .clk    (clk),
    .enable (~rst_n | clearing | commit | (register_go & rxm_wr)),
    .scan_en(scan_en),
    .gclk   (gclk_wdata)
  );

  always @(posedge gclk_wdata) begin
    if (!rst_n) begin
      skc_wdata_q <= 128'd0;
    end else if (clearing) begin
      skc_wdata_q <= {5'd0, STATE_INIT};
    end else if (commit) begin
      skc_wdata_q <= {5'd0, level_state, frame_final};
    end else begin
      skc_wdata_q <= rxm_wdata;
    end
  end

  assign skc_ce    = skc_ce_q & ~test_mode;
  assign skc_we    = skc_we_q;
  assign skc_addr  = skc_addr_q;
  assign skc_wdata = skc_wdata_q;

  // register read data, captured one cycle after the macro's read
  reg register_pins;
  reg register_read;
  reg register_done;
  reg [127:0] register_data;
  wire gclk_register;

  always @(posedge clk) begin
    if (!rst_n) begin
      register_pins <= 1'b0;
      register_read <= 1'b0;
      register_done <= 1'b0;
    end else begin
      register_pins <= register_go;
      register_read <= register_pins;
      register_done <= register_read;
    end
  end

  clk_gate u_gate_register (
    .clk    (clk),
    .enable (~rst_n | register_read),
    .scan_en(scan_en),
    .gclk   (gclk_register)
  );

  always @(posedge gclk_register) begin
    if (!rst_n) begin
      register_data <= 128'd0;
    end else begin
      register_data <= skc_rdata;
    end
  end

  assign rxm_done  = register_done;
  assign rxm_rdata = register_data;

endmodule
