// PM engine of one bank, shared by an even and an odd port. Event records
// cross from each port's rx domain and update the channel's main word, or its
// short counts while the epoch in its main word is not the current one. A
// copy of each channel's epoch is kept here, so the choice needs no extra
// read. Every operation is a read-modify-write of two cycles: the read slot's
// pins come from flops, and in the write slot the new word is formed from the
// bank's read data straight onto the write pins, so one operation ends before
// the next reads. A read and clear is up to three operations in a row: the
// main word is read and copied to the snapshot, a spare word of the bank; the
// short counts are read, and the main word is cleared or, if the channel was
// not current, takes them; and the short word is read again and its half
// cleared after a move. Eight reads of the spare word then send the snapshot
// to reg_if over the read bus, a lane each, and end the command. The slice
// also registers the read bus on its way west, once for each pair of ports.
module pm_slice #(
  parameter [1:0] BANK = 2'd0
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en,

  // register bus from reg_if; the port number selects the bank and its side
  input  wire [1:0]   epoch,
  input  wire         bus_cmd,
  input  wire         bus_cut_read,
  input  wire         bus_cut_clear,
  input  wire [2:0]   bus_port,
  input  wire [6:0]   bus_chan,

  // read bus, from the unit to the east and on to the west
  input  wire [31:0]  read_in,
  input  wire         valid_in,
  input  wire         done_in,
  input  wire         fail_in,
  output reg  [31:0]  read_out,
  output reg          valid_out,
  output reg          done_out,
  output reg          fail_out,

  // defects to the alarm summary
  output reg          alarm_valid,
  output reg          alarm_odd,
  output reg  [6:0]   alarm_near,
  output reg  [6:0]   alarm_far,

  // PM crossings, even port in bit 0 and record bits 34:0
  input  wire [1:0]   pme_req,
  input  wire [69:0]  pme_rec,
  input  wire [1:0]   pme_backlog,
  input  wire [1:0]   rx_up,
  output reg  [1:0]   pme_ack,

  // bank
  output wire         bank_ce,
  output reg          bank_we,
  output reg  [7:0]   bank_addr,
  output wire [255:0] bank_wdata,
  input  wire [255:0] bank_rdata
);

  localparam SNAP_MAIN   = 3'd0;
  localparam EVENT_MAIN  = 3'd1;
  localparam EVENT_SHORT = 3'd2;
  localparam MOVE_SHORT  = 3'd3;
  localparam CLEAR_SHORT = 3'd4;
  localparam SNAP_READ   = 3'd5;
  localparam CLEAR_BANK  = 3'd6;

  // spare word that holds the snapshot
  localparam [7:0] SNAP_WORD = 8'd255;

  // requests of the register port
  wire       addressed = (bus_port[2:1] == BANK);
  wire       cmd_req = bus_cmd & addressed;
  wire       cmd_odd = bus_port[0];
  wire [6:0] cmd_chan = bus_chan;
  wire [1:0] cut_clear = {2{bus_cut_clear & addressed}} & {bus_port[0], ~bus_port[0]};
  wire       cmd_done;

  // bank clear after reset
  reg       clearing;
  reg [7:0] clear_addr;

  always @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_addr <= 8'd0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  // slot phase: high in a write slot, while the next read is chosen
  reg phase;

  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  wire issue_slot = phase & ~clearing;

  // port ends of the PM crossings
  wire [1:0]  req_seen;
  wire [1:0]  backlog;
  wire [1:0]  pending;
  wire [1:0]  capture;
  wire [1:0]  drop;
  wire [1:0]  ripe;
  wire [1:0]  take;
  reg  [1:0]  hold_valid;
  reg  [3:0]  hold_age;
  wire [1:0]  hold_clk;
  reg  [34:0] hold_rec_even;
  reg  [34:0] hold_rec_odd;
  wire [69:0] hold_rec = {hold_rec_odd, hold_rec_even};
  reg  [1:0]  waiting;
  reg  [31:0] cut;

  genvar side;
  generate
    for (side = 0; side < 2; side = side + 1) begin : gen_side
      cdc_sync u_req_sync (
        .clk(clk),
        .d  (pme_req[side]),
        .q  (req_seen[side])
      );

      cdc_sync u_backlog_sync (
        .clk(clk),
        .d  (pme_backlog[side]),
        .q  (backlog[side])
      );

      wire [1:0]  age = hold_age[2*side+1:2*side];
      wire [6:0]  chan = hold_rec[35*side+28 +: 7];
      wire [1:0]  lost = {1'b0, drop[side]} + {1'b0, waiting[side] & ~rx_up[side]};
      wire [15:0] count = cut[16*side +: 16];
      wire [16:0] count_sum = {1'b0, count} + {15'd0, lost};

      // Records wait during the bank clear, so that a request toggle still in
      // the synchroniser from before a reset is never taken as a new record.
      assign pending[side] = rx_up[side] & ~clearing & (req_seen[side] != pme_ack[side]);
      assign capture[side] = pending[side] & (~hold_valid[side] | take[side]);
      assign drop[side]    = hold_valid[side] & ~rx_up[side];
      assign ripe[side]    = hold_valid[side] & rx_up[side] & age[1];

      always @(posedge clk) begin
        if (!rst_n || !rx_up[side]) begin
          pme_ack[side] <= 1'b0;
        end else if (capture[side]) begin
          pme_ack[side] <= ~pme_ack[side];
        end
      end

      // A reset in the port clears its record as the request falls, so a
      // record is used only after rx ready has stayed high for three cycles.
      always @(posedge clk) begin
        if (!rst_n) begin
          hold_valid[side] <= 1'b0;
          hold_age[2*side+1:2*side] <= 2'd0;
        end else if (capture[side]) begin
          hold_valid[side] <= 1'b1;
          hold_age[2*side+1:2*side] <= 2'd0;
        end else begin
          // no port sends a record above channel 79, and one would land on the spare words
          if (take[side] || drop[side] || chan >= 7'd80) begin
            hold_valid[side] <= 1'b0;
          end
          if (!age[1]) begin
            hold_age[2*side+1:2*side] <= age + 2'd1;
          end
        end
      end

      clk_gate u_hold_gate (
        .clk    (clk),
        .enable (capture[side]),
        .scan_en(scan_en),
        .gclk   (hold_clk[side])
      );

      // cut-off count
      always @(posedge clk) begin
        if (!rst_n) begin
          waiting[side] <= 1'b0;
          cut[16*side +: 16] <= 16'd0;
        end else begin
          waiting[side] <= pending[side] & ~capture[side];
          if (cut_clear[side]) begin
            cut[16*side +: 16] <= {14'd0, lost};
          end else if (count_sum[16]) begin
            cut[16*side +: 16] <= 16'hffff;
          end else begin
            cut[16*side +: 16] <= count_sum[15:0];
          end
        end
      end
    end
  endgenerate

  // Each side's record has its own register, because the two are loaded on
  // different gated clocks.
  always @(posedge hold_clk[0]) begin
    hold_rec_even <= pme_rec[34:0];
  end

  always @(posedge hold_clk[1]) begin
    hold_rec_odd <= pme_rec[69:35];
  end

  // epoch of each channel's last read and clear
  reg  [159:0] read_epoch_even;
  reg  [159:0] read_epoch_odd;

  // read and clear waiting for a slot, then the snapshot lanes to send
  reg        cmd_wait;
  reg        send_wait;
  reg  [2:0] send_lane;

  // issue
  reg        last_odd;
  reg  [1:0] clear_step;
  wire       cmd_ready = cmd_wait;
  wire       host_first = (cmd_ready | send_wait) & ~(|backlog);
  wire       pick_odd = ripe[1] & (~ripe[0] | ~last_odd);
  wire       step_issue = issue_slot & (clear_step != 2'd0);
  wire       record_issue = issue_slot & (clear_step == 2'd0) & (|ripe) & ~host_first;
  wire       snap_issue = issue_slot & (clear_step == 2'd0) & cmd_ready & ~record_issue;
  wire       read_issue = issue_slot & (clear_step == 2'd0) & send_wait & ~cmd_ready & ~record_issue;
  wire       issue = record_issue | snap_issue | step_issue | read_issue;
  wire [34:0] record = pick_odd ? hold_rec[69:35] : hold_rec[34:0];
  wire       issue_odd = record_issue ? pick_odd : cmd_odd;
  wire [6:0] issue_chan = record_issue ? record[34:28] : cmd_chan;
  wire [255:0] read_epoch_even_all = {96'd0, read_epoch_even};
  wire [255:0] read_epoch_odd_all = {96'd0, read_epoch_odd};
  wire [1:0] issue_read_epoch = issue_odd ? read_epoch_odd_all[2*issue_chan +: 2] : read_epoch_even_all[2*issue_chan +: 2];
  wire       issue_stale = (issue_read_epoch != epoch);
  wire [7:0] main_addr = {issue_odd, issue_chan};
  wire [7:0] short_addr = {issue_odd, 7'd80 + {1'b0, issue_chan[6:1]}};
  wire       short_issue = step_issue | (record_issue & issue_stale);
  wire [7:0] issue_addr = read_issue ? SNAP_WORD : short_issue ? short_addr : main_addr;
  wire [7:0] write_addr = snap_issue ? SNAP_WORD : issue_addr;
  wire [27:0] issue_flags = read_issue ? {record[27:3], send_lane} : record[27:0];

  assign take[0] = record_issue & ~pick_odd;
  assign take[1] = record_issue & pick_odd;

  reg         op_valid;
  reg  [2:0]  op_kind;
  reg  [7:0]  op_addr;
  reg         op_half;
  reg  [27:0] op_flags;
  reg  [1:0]  op_epoch;
  reg         op_stale;

  always @(posedge clk) begin
    if (!rst_n) begin
      last_odd <= 1'b0;
      cmd_wait <= 1'b0;
      send_wait <= 1'b0;
      clear_step <= 2'd0;
    end else begin
      if (record_issue) begin
        last_odd <= pick_odd;
      end
      if (cmd_req) begin
        cmd_wait <= 1'b1;
      end else if (snap_issue) begin
        cmd_wait <= 1'b0;
      end
      if (snap_issue) begin
        send_wait <= 1'b1;
      end else if (read_issue && send_lane == 3'd7) begin
        send_wait <= 1'b0;
      end
      if (snap_issue) begin
        clear_step <= 2'd1;
      end else if (step_issue) begin
        clear_step <= (clear_step == 2'd1 && op_stale) ? 2'd2 : 2'd0;
      end
    end
  end

  // The write data in a bank clear is the cleared word of epoch 0, which
  // CLEAR_BANK stands for from reset until the first issue.
  always @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_kind <= CLEAR_BANK;
    end else if (issue_slot) begin
      op_valid <= issue;
      if (record_issue) begin
        op_kind <= issue_stale ? EVENT_SHORT : EVENT_MAIN;
      end else if (snap_issue) begin
        op_kind <= SNAP_MAIN;
      end else if (step_issue) begin
        op_kind <= (clear_step == 2'd1) ? MOVE_SHORT : CLEAR_SHORT;
      end else if (read_issue) begin
        op_kind <= SNAP_READ;
      end
    end
  end

  wire op_clk;

  clk_gate u_op_gate (
    .clk    (clk),
    .enable (issue),
    .scan_en(scan_en),
    .gclk   (op_clk)
  );

  always @(posedge op_clk) begin
    op_addr <= write_addr;
    op_half <= issue_chan[0];
    op_flags <= issue_flags;
  end

  // The later steps of a read and clear keep the epoch and the choice that
  // its first step saw, since a tick may fall between them.
  always @(posedge clk) begin
    if (!rst_n) begin
      op_epoch <= 2'd0;
    end else if (issue && !step_issue) begin
      op_epoch <= epoch;
    end
  end

  always @(posedge clk) begin
    if (issue && !step_issue) begin
      op_stale <= issue_stale;
    end
  end

  // A reset leaves every channel read in epoch 0, as the cleared bank says.
  // Each field is written under its own compare, with a constant select. A
  // write at a variable offset comes out of Yosys as a shift by a negative
  // amount, which Verilator gets wrong. Channels above 79 write nothing.
  integer write_chan;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_epoch_even <= 160'd0;
      read_epoch_odd <= 160'd0;
    end else if (snap_issue) begin
      for (write_chan = 0; write_chan < 80; write_chan = write_chan + 1) begin
        if (cmd_chan == write_chan[6:0] && cmd_odd) begin
          read_epoch_odd[2*write_chan +: 2] <= epoch;
        end
        if (cmd_chan == write_chan[6:0] && !cmd_odd) begin
          read_epoch_even[2*write_chan +: 2] <= epoch;
        end
      end
    end
  end

  // defects of each record used
  always @(posedge clk) begin
    if (!rst_n) begin
      alarm_valid <= 1'b0;
    end else begin
      alarm_valid <= record_issue;
    end
  end

  always @(posedge clk) begin
    if (record_issue) begin
      alarm_odd <= pick_odd;
      alarm_near <= {record[26], record[22], record[18], record[14], record[10], record[6], record[2]};
      alarm_far <= {record[27], record[23], record[19], record[15], record[11], record[7], record[3]};
    end
  end

  // new word, from the read data in the write slot
  wire         write_slot = phase & op_valid;
  wire [127:0] old_half = op_half ? bank_rdata[255:128] : bank_rdata[127:0];
  wire [1:0]   age_of_main = op_epoch - bank_rdata[253:252];
  wire         missed = (age_of_main >= 2'd2);

  wire [255:0] fresh = {2'b00, op_epoch, 252'd0};
  wire [255:0] snap = {1'b0, missed, bank_rdata[253:0]};

  reg  [255:0] main_next;
  reg  [127:0] half_next;
  reg  [255:0] moved_next;
  reg  [255:0] word_next;
  reg          half_full;

  integer level;

  always @(*) begin
    main_next = bank_rdata;
    half_next = old_half;
    moved_next = fresh;
    half_full = old_half[126];
    for (level = 0; level < 7; level = level + 1) begin
      // main counts
      if (op_flags[4*level] && bank_rdata[36*level +: 17] != 17'h1ffff) begin
        main_next[36*level +: 17] = bank_rdata[36*level +: 17] + 17'd1;
      end
      if (op_flags[4*level+1] && bank_rdata[36*level+17 +: 17] != 17'h1ffff) begin
        main_next[36*level+17 +: 17] = bank_rdata[36*level+17 +: 17] + 17'd1;
      end
      main_next[36*level+34] = bank_rdata[36*level+34] | op_flags[4*level+2];
      main_next[36*level+35] = bank_rdata[36*level+35] | op_flags[4*level+3];

      // short counts
      if (op_flags[4*level] && old_half[18*level +: 8] != 8'hff) begin
        half_next[18*level +: 8] = old_half[18*level +: 8] + 8'd1;
      end
      if (op_flags[4*level+1] && old_half[18*level+8 +: 8] != 8'hff) begin
        half_next[18*level+8 +: 8] = old_half[18*level+8 +: 8] + 8'd1;
      end
      half_next[18*level+16] = old_half[18*level+16] | op_flags[4*level+2];
      half_next[18*level+17] = old_half[18*level+17] | op_flags[4*level+3];
      if (half_next[18*level +: 8] == 8'hff || half_next[18*level+8 +: 8] == 8'hff) begin
        half_full = 1'b1;
      end

      // short counts moved to the main word
      moved_next[36*level +: 17] = {9'd0, old_half[18*level +: 8]};
      moved_next[36*level+17 +: 17] = {9'd0, old_half[18*level+8 +: 8]};
      moved_next[36*level+34] = old_half[18*level+16];
      moved_next[36*level+35] = old_half[18*level+17];
    end
    half_next[126] = half_full;

    case (op_kind)
      EVENT_MAIN: begin
        word_next = main_next;
      end
      EVENT_SHORT: begin
        word_next = op_half ? {half_next, bank_rdata[127:0]} : {bank_rdata[255:128], half_next};
      end
      SNAP_MAIN: begin
        word_next = snap;
      end
      MOVE_SHORT: begin
        word_next = op_stale ? moved_next : fresh;
      end
      CLEAR_SHORT: begin
        word_next = op_half ? {128'd0, bank_rdata[127:0]} : {bank_rdata[255:128], 128'd0};
      end
      default: begin
        word_next = fresh;
      end
    endcase
  end

  assign bank_wdata = word_next;

  // Snapshot: the main word goes to the spare word in the first step, and
  // the saturation flag of the short counts, read in the second, is kept here.
  reg snap_full;

  assign cmd_done = write_slot & (op_kind == MOVE_SHORT);

  always @(posedge clk) begin
    if (!rst_n) begin
      snap_full <= 1'b0;
    end else if (cmd_done) begin
      snap_full <= old_half[126];
    end
  end

  always @(posedge clk) begin
    if (read_issue) begin
      send_lane <= send_lane + 3'd1;
    end else if (snap_issue) begin
      send_lane <= 3'd0;
    end
  end

  // register reads: the snapshot a lane at a time, or a cut-off count
  reg  [1:0]   cut_read;
  wire         snap_answer = write_slot & (op_kind == SNAP_READ);
  wire         snap_last = snap_answer & (op_flags[2:0] == 3'd7);
  wire [255:0] snap_word = {snap_full, bank_rdata[254:0]};
  wire [31:0]  snap_lane = snap_word[32*op_flags[2:0] +: 32];
  wire [15:0]  cut_lane = cut_read[1] ? cut[31:16] : cut[15:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      cut_read <= 2'd0;
    end else begin
      cut_read <= {2{bus_cut_read & addressed}} & {bus_port[0], ~bus_port[0]};
    end
  end

  // read bus stage
  always @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
      done_out <= 1'b0;
      fail_out <= 1'b0;
    end else begin
      valid_out <= valid_in | snap_answer;
      done_out <= done_in | snap_last | (|cut_read);
      fail_out <= fail_in;
    end
  end

  always @(posedge clk) begin
    read_out <= read_in | ({32{snap_answer}} & snap_lane) | {16'd0, {16{|cut_read}} & cut_lane};
  end

  // bank pins
  reg bank_enable;

  always @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= 1'b0;
    end else if (clearing) begin
      bank_enable <= 1'b1;
    end else if (phase) begin
      bank_enable <= issue;
    end else begin
      bank_enable <= op_valid & (op_kind != SNAP_READ);
    end
  end

  always @(posedge clk) begin
    if (clearing) begin
      bank_we <= 1'b1;
      bank_addr <= clear_addr;
    end else if (phase) begin
      bank_we <= 1'b0;
      bank_addr <= issue_addr;
    end else begin
      bank_we <= 1'b1;
      bank_addr <= (op_kind == MOVE_SHORT) ? {cmd_odd, cmd_chan} : op_addr;
    end
  end

  assign bank_ce = bank_enable & ~test_mode;

endmodule
