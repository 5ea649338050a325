// Egress source of one port partition
//
// A cell of a channel below 80 reads its source-context word at cycle 2 and
// the backward table at cycles 2, 4 and 6, counting from the cycle in which
// its word 0 sits in the input register. Its words reach the rewrite stage
// from cycle 8 on, where the BIP state runs word by word and the level engines
// build the inserted bytes. The context is written back at cycle 17. Register
// accesses use memory cycles of the slot that the datapath leaves free.
module eg_source #(
  parameter LEVEL_ENGINES = 7
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         test_mode,

  input  wire         egi_valid,
  input  wire         egi_soc,
  input  wire [6:0]   egi_chan,
  input  wire [1:0]   egi_row,
  input  wire [7:0]   egi_wpos,
  input  wire [127:0] egi_data,

  output wire         ego_valid,
  output wire         ego_soc,
  output wire [6:0]   ego_chan,
  output wire [1:0]   ego_row,
  output wire [7:0]   ego_wpos,
  output wire [127:0] ego_data,

  output wire         src_ce,
  output wire         src_we,
  output wire [6:0]   src_addr,
  output wire [63:0]  src_wdata,
  input  wire [63:0]  src_rdata,

  output wire         bwt_ren,
  output wire [6:0]   bwt_raddr,
  input  wire [63:0]  bwt_rdata,

  input  wire         txm_req,
  input  wire [1:0]   txm_op,
  input  wire [6:0]   txm_addr,
  input  wire [63:0]  txm_wdata,
  output wire         txm_done,
  output wire [63:0]  txm_rdata,

  output wire [15:0]  highid_count,
  input  wire         highid_clear
);

  // register access sequence
  localparam [2:0] ACCESS_IDLE       = 3'd0;
  localparam [2:0] ACCESS_SRC_READ   = 3'd1;
  localparam [2:0] ACCESS_SRC_HOLD   = 3'd2;
  localparam [2:0] ACCESS_SRC_WAIT   = 3'd3;
  localparam [2:0] ACCESS_SRC_WRITE  = 3'd4;
  localparam [2:0] ACCESS_TABLE      = 3'd5;

  // Level L is served by engine L mod LEVEL_ENGINES. Index 7 stands for no
  // level, for an engine that has nothing to do in that row.
  function integer row1_level(input integer engine);
    integer level;
    begin
      row1_level = 7;
      for (level = 4; level <= 6; level = level + 1) begin
        if (level % LEVEL_ENGINES == engine) begin
          row1_level = level;
        end
      end
    end
  endfunction

  function integer row2_level(input integer engine);
    integer level;
    begin
      row2_level = 7;
      for (level = 0; level <= 3; level = level + 1) begin
        if (level % LEVEL_ENGINES == engine) begin
          row2_level = level;
        end
      end
    end
  endfunction

  // first byte (TTI) of a level in its overhead word
  function integer level_byte(input integer level);
    begin
      if (level >= 4) begin
        level_byte = 4 + 3 * (6 - level);
      end else begin
        level_byte = 3 * (3 - level);
      end
    end
  endfunction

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
      in_soc <= 1'b0;
    end else begin
      in_valid <= egi_valid;
      in_soc <= egi_soc;
    end
  end

  always @(posedge clk) begin
    in_chan <= egi_chan;
    in_row <= egi_row;
    in_wpos <= egi_wpos;
    in_data <= egi_data;
  end

  // slot phase of the word in the input register, one-hot
  reg  [7:0] phase_ahead;
  wire       cell_start = in_valid & in_soc;
  wire [7:0] at_phase = cell_start ? 8'd1 : phase_ahead;
  wire       odd_phase = at_phase[1] | at_phase[3] | at_phase[5] | at_phase[7];

  always @(posedge clk) begin
    if (!rst_n) begin
      phase_ahead <= 8'd1;
    end else begin
      phase_ahead <= {at_phase[6:0], at_phase[7]};
    end
  end

  // word classification
  reg  [8:1] stage_valid;
  reg  [8:1] stage_soc;
  reg  [8:1] stage_process;
  reg  [7:1] stage_follow;
  reg  [6:0] stage_chan [1:8];
  reg  [1:0] stage_row [1:8];
  reg  [7:0] stage_wpos [1:8];
  reg  [127:0] stage_data [1:8];

  // the words before the first cell start after reset have no slot phase
  reg  synced;
  wire in_process = in_valid & (synced | in_soc) & (in_chan < 7'd80);
  wire in_follow = in_process & stage_process[1] & (stage_chan[1] == in_chan);

  always @(posedge clk) begin
    if (!rst_n) begin
      synced <= 1'b0;
    end else if (cell_start) begin
      synced <= 1'b1;
    end
  end

  // high channel IDs, counted a cycle late with the saturation kept as a flag
  reg [15:0] highid;
  reg        highid_full;
  reg        high_cell;
  wire       highid_step = high_cell & ~highid_full;

  always @(posedge clk) begin
    if (!rst_n) begin
      high_cell <= 1'b0;
    end else begin
      high_cell <= in_valid & in_soc & (in_chan >= 7'd80);
    end
  end

  always @(posedge clk) begin
    if (!rst_n || highid_clear) begin
      highid <= 16'd0;
      highid_full <= 1'b0;
    end else if (highid_step) begin
      highid <= highid + 16'd1;
      highid_full <= highid == 16'hFFFE;
    end
  end

  assign highid_count = highid;

  // delay line to the rewrite stage
  integer stage;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 8'd0;
      stage_soc <= 8'd0;
      stage_process <= 8'd0;
      stage_follow <= 7'd0;
    end else begin
      stage_valid <= {stage_valid[7:1], in_valid};
      stage_soc <= {stage_soc[7:1], in_soc};
      stage_process <= {stage_process[7:1], in_process};
      stage_follow <= {stage_follow[6:1], in_follow};
    end
  end

  always @(posedge clk) begin
    stage_chan[1] <= in_chan;
    stage_row[1] <= in_row;
    stage_wpos[1] <= in_wpos;
    stage_data[1] <= in_data;
    for (stage = 2; stage <= 8; stage = stage + 1) begin
      stage_chan[stage] <= stage_chan[stage - 1];
      stage_row[stage] <= stage_row[stage - 1];
      stage_wpos[stage] <= stage_wpos[stage - 1];
      stage_data[stage] <= stage_data[stage - 1];
    end
  end

  // word flags for the rewrite stage
  wire [127:0] late_data = stage_data[7];
  wire         late_word0 = stage_wpos[7] == 8'd0;
  reg  [7:0]   late_parity;
  integer      late_byte;

  always @(*) begin
    late_parity = 8'd0;
    for (late_byte = 0; late_byte < 16; late_byte = late_byte + 1) begin
      late_parity = late_parity ^ late_data[8 * late_byte +: 8];
    end
  end

  reg [7:0] rewrite_parity;
  reg       rewrite_frame_start;
  reg       rewrite_frame_end;
  reg       rewrite_row1;
  reg       rewrite_row2;

  // only bytes 14 and 15 of word position 0 belong to the OPU
  always @(posedge clk) begin
    rewrite_parity <= late_word0 ? (late_data[15:8] ^ late_data[7:0]) : late_parity;
    rewrite_frame_start <= late_word0 & (stage_row[7] == 2'd0);
    rewrite_frame_end <= (stage_row[7] == 2'd3) & (stage_wpos[7] == 8'd238);
    rewrite_row1 <= stage_process[7] & late_word0 & (stage_row[7] == 2'd1);
    rewrite_row2 <= stage_process[7] & late_word0 & (stage_row[7] == 2'd2);
  end

  // register access state
  reg  [2:0]  access_state;
  reg         done_q;
  wire        access_request = txm_req & ~done_q & (access_state == ACCESS_IDLE);
  wire        src_launch = access_request & ~txm_op[1] & at_phase[6];
  wire        table_launch = access_request & txm_op[1] & at_phase[1];
  wire        config_launch = (access_state == ACCESS_SRC_WAIT) & at_phase[6];

  // source-context port
  reg         src_ce_q;
  reg         src_we_q;
  reg  [6:0]  src_addr_q;
  reg  [63:0] src_wdata_q;
  reg         ctx_process;
  reg  [6:0]  ctx_chan;
  reg  [33:0] ctx_config;
  reg  [29:0] held_state;
  wire [29:0] next_state;

  // The macro samples a register access at the start of phase 0, a
  // write-back at phase 1 and the datapath read at phase 2, each from the
  // flops loaded in the cycle before.
  always @(posedge clk) begin
    if (!rst_n) begin
      src_ce_q <= 1'b0;
      src_we_q <= 1'b0;
    end else begin
      src_ce_q <= (at_phase[0] & in_process) | src_launch | config_launch | (at_phase[7] & ctx_process);
      src_we_q <= config_launch | (at_phase[7] & ctx_process);
    end
  end

  always @(posedge clk) begin
    if (at_phase[0]) begin
      src_addr_q <= in_chan;
    end else if (at_phase[6]) begin
      src_addr_q <= txm_addr;
    end else if (at_phase[7]) begin
      src_addr_q <= ctx_chan;
    end
  end

  // A register write reaches the macro at the same edge as the cell context
  // and the write-back data are loaded, so both take its configuration when
  // they belong to its channel. The hits are found a cycle ahead.
  reg         load_hit;
  reg         commit_hit;
  wire [33:0] write_config = {txm_wdata[63:58], txm_wdata[27:0]};
  wire [33:0] commit_config = commit_hit ? write_config : ctx_config;
  wire [63:0] commit_word = {commit_config[33:28], next_state, commit_config[27:0]};

  always @(posedge clk) begin
    if (!rst_n) begin
      load_hit <= 1'b0;
      commit_hit <= 1'b0;
    end else begin
      load_hit <= config_launch & (txm_addr == stage_chan[6]);
      commit_hit <= config_launch & (txm_addr == ctx_chan);
    end
  end

  wire write_load = config_launch | (at_phase[7] & ctx_process);
  wire write_clk;

  clk_gate u_write_gate (
    .clk    (clk),
    .enable (write_load),
    .scan_en(scan_en),
    .gclk   (write_clk)
  );

  always @(posedge write_clk) begin
    if (at_phase[7]) begin
      src_wdata_q <= commit_word;
    end else begin
      src_wdata_q <= {txm_wdata[63:58], held_state, txm_wdata[27:0]};
    end
  end

  assign src_ce = src_ce_q & ~test_mode;
  assign src_we = src_we_q;
  assign src_addr = src_addr_q;
  assign src_wdata = src_wdata_q;

  // After reset the state of a channel reads as 0 until its first write-back,
  // which is marked here as it is loaded.
  reg  [127:0] written;
  wire         src_reading = src_ce_q & ~src_we_q;
  reg          read_sampled;
  reg          capture_ok;
  wire [6:0]   lookup_chan = at_phase[7] ? txm_addr : in_chan;

  always @(posedge clk) begin
    if (!rst_n) begin
      written <= 128'd0;
    end else if (at_phase[7] && ctx_process) begin
      written[ctx_chan] <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_sampled <= 1'b0;
    end else begin
      read_sampled <= src_reading;
    end
  end

  // looked up as the register read (phase 7) or the datapath read (phase 1)
  // sits in the port flops
  always @(posedge clk) begin
    if (at_phase[7] || at_phase[1]) begin
      capture_ok <= written[lookup_chan];
    end
  end

  // source-context read data
  reg  [63:0] ctx_capture;
  wire [29:0] capture_state = ctx_capture[57:28] & {30{capture_ok}};
  wire        capture_clk;

  clk_gate u_capture_gate (
    .clk    (clk),
    .enable (read_sampled),
    .scan_en(scan_en),
    .gclk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    ctx_capture <= src_rdata;
  end

  // cell configuration at the rewrite stage, loaded as word 0 enters it
  wire context_clk;

  clk_gate u_context_gate (
    .clk    (clk),
    .enable (at_phase[7]),
    .scan_en(scan_en),
    .gclk   (context_clk)
  );

  always @(posedge context_clk) begin
    ctx_config <= load_hit ? write_config : {ctx_capture[63:58], ctx_capture[27:0]};
    ctx_chan <= stage_chan[7];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ctx_process <= 1'b0;
    end else if (at_phase[7]) begin
      ctx_process <= stage_process[7];
    end
  end

  // A register write keeps the state that the memory holds, or that of a
  // write-back which lands just after our read. A cell still in flight writes
  // its own newer state back later.
  reg snoop_hit;

  always @(posedge clk) begin
    if (at_phase[7]) begin
      snoop_hit <= ctx_process & (ctx_chan == txm_addr);
    end
  end

  wire hold_clk;

  clk_gate u_hold_gate (
    .clk    (clk),
    .enable (access_state == ACCESS_SRC_HOLD),
    .scan_en(scan_en),
    .gclk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    held_state <= snoop_hit ? src_wdata_q[57:28] : capture_state;
  end

  // backward-table port: datapath at phases 0, 2, 4, register at 1, 3, 5
  reg       bwt_ren_q;
  reg [6:0] bwt_raddr_q;
  reg       table_sampled;
  wire      table_reading = table_launch | ((at_phase[3] | at_phase[5]) & (access_state == ACCESS_TABLE));

  always @(posedge clk) begin
    if (!rst_n) begin
      bwt_ren_q <= 1'b0;
      table_sampled <= 1'b0;
    end else begin
      bwt_ren_q <= odd_phase ? table_reading : (in_process & ~at_phase[6]);
      table_sampled <= bwt_ren_q;
    end
  end

  always @(posedge clk) begin
    bwt_raddr_q <= odd_phase ? txm_addr : in_chan;
  end

  assign bwt_ren = bwt_ren_q & ~test_mode;
  assign bwt_raddr = bwt_raddr_q;

  // backward-table read data
  reg  [63:0] table_capture;
  wire        table_capture_clk;

  clk_gate u_table_capture_gate (
    .clk    (clk),
    .enable (table_sampled),
    .scan_en(scan_en),
    .gclk   (table_capture_clk)
  );

  always @(posedge table_capture_clk) begin
    table_capture <= bwt_rdata;
  end

  // Datapath reads settle for a cycle before the compare. The accepted set
  // is loaded as word 0 enters the rewrite stage and held for the cell.
  reg  [36:0] first_read;
  reg  [36:0] second_read;
  reg  [36:0] accepted_first;
  reg  [36:0] accepted_third;
  reg         reads_agree;
  wire        first_clk;
  wire        second_clk;

  clk_gate u_first_gate (
    .clk    (clk),
    .enable (at_phase[3]),
    .scan_en(scan_en),
    .gclk   (first_clk)
  );

  clk_gate u_second_gate (
    .clk    (clk),
    .enable (at_phase[5]),
    .scan_en(scan_en),
    .gclk   (second_clk)
  );

  always @(posedge first_clk) begin
    first_read <= table_capture[36:0];
  end

  always @(posedge second_clk) begin
    second_read <= table_capture[36:0];
  end

  always @(posedge context_clk) begin
    reads_agree <= first_read == second_read;
    accepted_first <= first_read;
    accepted_third <= table_capture[36:0];
  end

  // register reads of the table: reads 2 and 3 share the second register
  reg  [63:0] table_first;
  reg  [63:0] table_second;
  reg         table_agree;
  wire        table_active = access_state == ACCESS_TABLE;
  wire        table_first_clk;
  wire        table_second_clk;

  clk_gate u_table_first_gate (
    .clk    (clk),
    .enable (table_active & at_phase[4]),
    .scan_en(scan_en),
    .gclk   (table_first_clk)
  );

  clk_gate u_table_second_gate (
    .clk    (clk),
    .enable (table_active & (at_phase[6] | at_phase[0])),
    .scan_en(scan_en),
    .gclk   (table_second_clk)
  );

  always @(posedge table_first_clk) begin
    table_first <= table_capture;
  end

  always @(posedge table_second_clk) begin
    table_second <= table_capture;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      table_agree <= 1'b0;
    end else if (table_active && at_phase[7]) begin
      table_agree <= table_first == table_second;
    end
  end

  // register access sequence
  always @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      done_q <= 1'b0;
    end else begin
      done_q <= at_phase[0] & (((access_state == ACCESS_SRC_READ) & ~txm_op[0]) | (access_state == ACCESS_SRC_WRITE) | table_active);
      case (access_state)
        ACCESS_IDLE: begin
          if (src_launch) begin
            access_state <= ACCESS_SRC_READ;
          end else if (table_launch) begin
            access_state <= ACCESS_TABLE;
          end
        end
        ACCESS_SRC_READ: begin
          if (at_phase[0]) begin
            access_state <= txm_op[0] ? ACCESS_SRC_HOLD : ACCESS_IDLE;
          end
        end
        ACCESS_SRC_HOLD: begin
          access_state <= ACCESS_SRC_WAIT;
        end
        ACCESS_SRC_WAIT: begin
          if (at_phase[6]) begin
            access_state <= ACCESS_SRC_WRITE;
          end
        end
        ACCESS_SRC_WRITE: begin
          if (at_phase[0]) begin
            access_state <= ACCESS_IDLE;
          end
        end
        ACCESS_TABLE: begin
          if (at_phase[0]) begin
            access_state <= ACCESS_IDLE;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  assign txm_done = done_q;
  assign txm_rdata = txm_op[1] ? (table_agree ? table_first : table_second)
                               : {ctx_capture[63:58], capture_state, ctx_capture[27:0]};

  // Rewrite stage: the state runs word by word. As word 0 enters, the state
  // comes from the memory, or from the cell ahead when it is the same channel.
  reg  [29:0] run_state;
  wire [7:0]  acc_in = run_state[7:0];
  wire [7:0]  prev1_in = run_state[15:8];
  wire [7:0]  prev2_in = run_state[23:16];
  wire [1:0]  frames_in = run_state[25:24];
  wire [1:0]  seq_row1_in = run_state[27:26];
  wire [1:0]  seq_row2_in = run_state[29:28];

  wire [7:0]  acc_sum = acc_in ^ rewrite_parity;
  wire [1:0]  frames_started = (rewrite_frame_start && frames_in == 2'd0) ? 2'd1 : frames_in;
  wire [1:0]  frames_ended = (frames_started == 2'd0 || frames_started == 2'd3) ? frames_started : frames_started + 2'd1;

  // accepted backward word
  wire [36:0] accepted = reads_agree ? accepted_first : accepted_third;
  wire [1:0]  word_seq = accepted[36:35];
  wire [6:0]  insert = ctx_config[6:0];
  wire        update_row1 = rewrite_row1 & (|insert[6:4]);
  wire        update_row2 = rewrite_row2 & (|insert[3:0]);
  wire        fresh_row1 = word_seq != seq_row1_in;
  wire        fresh_row2 = word_seq != seq_row2_in;

  assign next_state[7:0] = rewrite_frame_end ? 8'd0 : acc_sum;
  assign next_state[15:8] = rewrite_frame_end ? acc_sum : prev1_in;
  assign next_state[23:16] = rewrite_frame_end ? prev1_in : prev2_in;
  assign next_state[25:24] = rewrite_frame_end ? frames_ended : frames_started;
  assign next_state[27:26] = update_row1 ? word_seq : seq_row1_in;
  assign next_state[29:28] = update_row2 ? word_seq : seq_row2_in;

  wire run_start = at_phase[7] & ~stage_follow[7];
  wire run_clk;

  clk_gate u_run_gate (
    .clk    (clk),
    .enable (stage_process[8] | stage_process[7]),
    .scan_en(scan_en),
    .gclk   (run_clk)
  );

  always @(posedge run_clk) begin
    if (run_start) begin
      run_state <= capture_state;
    end else begin
      run_state <= next_state;
    end
  end

  // Level inputs in engine order. Entry 7 is the idle input of an engine
  // without a level in the row.
  wire [127:0] rewrite_data = stage_data[8];
  wire [25:0]  level_input [0:7];

  genvar level;
  generate
    for (level = 0; level < 7; level = level + 1) begin : g_level
      localparam integer BIP_BYTE = level_byte(level) + 1;
      assign level_input[level] = {insert[level],
                                   ctx_config[7 + 3 * level +: 3],
                                   (level >= 4) ? fresh_row1 : fresh_row2,
                                   accepted[5 * level +: 4],
                                   accepted[5 * level + 4],
                                   rewrite_data[127 - 8 * BIP_BYTE -: 8],
                                   rewrite_data[119 - 8 * BIP_BYTE -: 8]};
    end
  endgenerate

  assign level_input[7] = 26'd0;

  // level engines
  wire [7:0] engine_bip [0:LEVEL_ENGINES - 1];
  wire [7:0] engine_status [0:LEVEL_ENGINES - 1];
  wire       bip_ready = frames_in == 2'd3;

  genvar engine;
  generate
    for (engine = 0; engine < LEVEL_ENGINES; engine = engine + 1) begin : g_engine
      wire [25:0] selected = rewrite_row1 ? level_input[row1_level(engine)] : level_input[row2_level(engine)];

      eg_level u_level (
        .insert    (selected[25]),
        .stat      (selected[24:22]),
        .fresh     (selected[21]),
        .bei       (selected[20:17]),
        .bdi       (selected[16]),
        .bip_ready (bip_ready),
        .bip_prev  (prev2_in),
        .bip_in    (selected[15:8]),
        .status_in (selected[7:0]),
        .bip_out   (engine_bip[engine]),
        .status_out(engine_status[engine])
      );
    end
  endgenerate

  // output word
  reg [127:0] rewritten;
  integer     out_level;

  always @(*) begin
    rewritten = rewrite_data;
    for (out_level = 0; out_level < 7; out_level = out_level + 1) begin
      if (out_level >= 4 ? rewrite_row1 : rewrite_row2) begin
        rewritten[119 - 8 * level_byte(out_level) -: 8] = engine_bip[out_level % LEVEL_ENGINES];
        rewritten[111 - 8 * level_byte(out_level) -: 8] = engine_status[out_level % LEVEL_ENGINES];
      end
    end
  end

  // output register
  reg         out_valid;
  reg         out_soc;
  reg [6:0]   out_chan;
  reg [1:0]   out_row;
  reg [7:0]   out_wpos;
  reg [127:0] out_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_soc <= 1'b0;
      out_chan <= 7'd0;
      out_row <= 2'd0;
      out_wpos <= 8'd0;
      out_data <= 128'd0;
    end else begin
      out_valid <= stage_valid[8];
      out_soc <= stage_soc[8];
      out_chan <= stage_chan[8];
      out_row <= stage_row[8];
      out_wpos <= stage_wpos[8];
      out_data <= rewritten;
    end
  end

  assign ego_valid = out_valid;
  assign ego_soc = out_soc;
  assign ego_chan = out_chan;
  assign ego_row = out_row;
  assign ego_wpos = out_wpos;
  assign ego_data = out_data;

endmodule
