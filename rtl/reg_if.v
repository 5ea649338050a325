// Management port. It serves one access at a time: global registers at once,
// read and clear through the PM slice of the bank, and port windows through
// the port's crossing. Port memories move a whole word at a time, through the
// read latch on a lane 0 read and from the write stage on a top-lane write.
// An access that needs a port domain that is not ready is answered at once,
// reads 0 and sets STATUS bit 0.
module reg_if (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  // management port
  input  wire          mgmt_req,
  input  wire          mgmt_wr,
  input  wire [15:0]   mgmt_addr,
  input  wire [31:0]   mgmt_wdata,
  input  wire          mgmt_tick,
  output wire          mgmt_ack,
  output reg  [31:0]   mgmt_rdata,

  // port crossings
  output wire          bus_wr,
  output wire [11:0]   bus_addr,
  output wire [127:0]  bus_wdata,
  output reg  [7:0]    start_rx,
  output reg  [7:0]    start_tx,
  input  wire [7:0]    rx_ready,
  input  wire [7:0]    tx_ready,
  input  wire [7:0]    xing_done,
  input  wire [7:0]    xing_fail,
  input  wire [1023:0] xing_rdata,

  // PM engine
  output reg  [1:0]    epoch,
  output reg  [3:0]    pm_cmd_req,
  output wire          pm_cmd_odd,
  output wire [6:0]    pm_cmd_chan,
  input  wire [3:0]    pm_snap_load,
  input  wire [3:0]    pm_cmd_done,
  input  wire [1023:0] pm_snap,
  input  wire [127:0]  pm_cut,
  output reg  [7:0]    cut_clear,

  // alarm summary
  output reg           alarm_clear,
  output reg           mask_write,
  output wire [2:0]    alarm_port,
  output wire [6:0]    alarm_near,
  output wire [6:0]    alarm_far,
  input  wire [119:0]  alarm,
  input  wire [119:0]  alarm_mask
);

  localparam IDLE = 2'd0;
  localparam PORT = 2'd1;
  localparam PM   = 2'd2;
  localparam HOLD = 2'd3;

  localparam [31:0] CHIP_ID = 32'h5248_0001;

  // input registers
  reg        req_in;
  reg        tick;
  reg        wr_in;
  reg [15:0] addr_in;
  reg [31:0] wdata_in;

  always @(posedge clk) begin
    if (!rst_n) begin
      req_in <= 1'b0;
      tick <= 1'b0;
    end else begin
      req_in <= mgmt_req;
      tick <= mgmt_tick;
    end
  end

  always @(posedge clk) begin
    wr_in <= mgmt_wr;
    addr_in <= mgmt_addr;
    wdata_in <= mgmt_wdata;
  end

  // decode
  wire       window = addr_in[15];
  wire       global_space = (addr_in[15:8] == 8'h00);
  wire [2:0] port = addr_in[14:12];
  wire       on_tx = addr_in[10];
  wire       memory = window & ~addr_in[11];
  wire       sink = memory & ~addr_in[10];
  wire       backward = memory & addr_in[10] & addr_in[9];
  wire [1:0] lane = addr_in[1:0];
  wire       top_lane = sink ? (lane == 2'd3) : (lane == 2'd1);
  wire       low_lane = sink ? (lane != 2'd3) : (lane == 2'd0);
  wire       fetch = window & (~memory | (wr_in ? (top_lane & ~backward) : (lane == 2'd0)));
  wire       ready = on_tx ? tx_ready[port] : rx_ready[port];
  wire [2:0] index = addr_in[2:0];
  wire [4:0] group = addr_in[7:3];
  wire       pm_command = global_space & wr_in & (addr_in[7:0] == 8'h30) & (wdata_in[6:0] < 7'd80);
  wire [1:0] bank = wdata_in[10:9];

  reg  [1:0] state;
  reg        answer;
  wire       begin_access = (state == IDLE) & req_in;
  wire       local_access = begin_access & ~fetch & ~pm_command;
  wire       refused = begin_access & fetch & ~ready;
  wire       port_done = (state == PORT) & (|xing_done);
  wire       port_fail = (state == PORT) & (|xing_fail);
  wire       pm_done = (state == PM) & pm_cmd_done[bank];
  wire       local_write = local_access & wr_in;

  // word to the port, lanes merged
  reg  [95:0] stage;

  assign bus_wr = wr_in;
  assign bus_addr = {addr_in[11:2], memory ? 2'b00 : addr_in[1:0]};
  assign bus_wdata[127:96] = wdata_in;
  assign bus_wdata[95:64] = stage[95:64];
  assign bus_wdata[63:32] = sink ? stage[63:32] : wdata_in;
  assign bus_wdata[31:0] = memory ? stage[31:0] : wdata_in;

  assign pm_cmd_odd = wdata_in[8];
  assign pm_cmd_chan = wdata_in[6:0];
  assign alarm_port = index;
  assign alarm_near = wdata_in[6:0];
  assign alarm_far = wdata_in[14:8];

  // An answer set in the last cycle before the synchronised reset falls is
  // masked, so that mgmt_ack stays low for the whole reset.
  assign mgmt_ack = answer & rst_n;

  // access sequence
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      answer <= 1'b0;
      start_rx <= 8'd0;
      start_tx <= 8'd0;
      pm_cmd_req <= 4'd0;
    end else begin
      answer <= 1'b0;
      start_rx <= 8'd0;
      start_tx <= 8'd0;
      case (state)
        IDLE: begin
          if (begin_access) begin
            if (fetch && ready) begin
              state <= PORT;
              start_rx[port] <= ~on_tx;
              start_tx[port] <= on_tx;
            end else if (pm_command) begin
              state <= PM;
              pm_cmd_req[bank] <= 1'b1;
            end else begin
              state <= HOLD;
              answer <= 1'b1;
            end
          end
        end
        PORT: begin
          if (port_done || port_fail) begin
            state <= HOLD;
            answer <= 1'b1;
          end
        end
        PM: begin
          if (pm_done) begin
            state <= HOLD;
            answer <= 1'b1;
            pm_cmd_req <= 4'd0;
          end
        end
        default: begin
          if (!req_in) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // global register writes
  reg status_refused;

  always @(posedge clk) begin
    if (!rst_n) begin
      status_refused <= 1'b0;
      alarm_clear <= 1'b0;
      mask_write <= 1'b0;
      cut_clear <= 8'd0;
      epoch <= 2'd0;
    end else begin
      if (refused || port_fail) begin
        status_refused <= 1'b1;
      end else if (local_write && global_space && addr_in[7:0] == 8'h01 && wdata_in[0]) begin
        status_refused <= 1'b0;
      end
      alarm_clear <= local_write & global_space & (group == 5'h02);
      mask_write <= local_write & global_space & (group == 5'h04);
      cut_clear <= {8{local_write & global_space & (group == 5'h0a)}} & (8'd1 << index);
      if (tick) begin
        epoch <= epoch + 2'd1;
      end
    end
  end

  // write stage, one gate per lane
  genvar part;
  generate
    for (part = 0; part < 3; part = part + 1) begin : gen_stage
      wire stage_clk;

      clk_gate u_stage_gate (
        .clk    (clk),
        .enable ((local_write & memory & low_lane & (lane == part)) | ~rst_n),
        .scan_en(scan_en),
        .gclk   (stage_clk)
      );

      always @(posedge stage_clk) begin
        if (!rst_n) begin
          stage[32*part +: 32] <= 32'd0;
        end else begin
          stage[32*part +: 32] <= wdata_in;
        end
      end
    end
  endgenerate

  // read latch
  reg  [127:0] latch;
  wire [127:0] port_word = xing_rdata[128*port +: 128];
  wire         fetch_read = memory & ~wr_in;
  wire         latch_load = fetch_read & (refused | port_done | port_fail);
  wire         latch_clk;

  clk_gate u_latch_gate (
    .clk    (clk),
    .enable (latch_load | ~rst_n),
    .scan_en(scan_en),
    .gclk   (latch_clk)
  );

  always @(posedge latch_clk) begin
    if (!rst_n || !port_done) begin
      latch <= 128'd0;
    end else begin
      latch <= port_word;
    end
  end

  // snapshot of the last read and clear: the main word first, then the
  // saturation flag of the short counts
  reg  [254:0] snapshot_main;
  reg          snapshot_full;
  wire [255:0] snapshot = {snapshot_full, snapshot_main};
  wire         snapshot_load = (state == PM) & pm_snap_load[bank];
  wire         snapshot_clk;

  clk_gate u_snapshot_gate (
    .clk    (clk),
    .enable (snapshot_load | ~rst_n),
    .scan_en(scan_en),
    .gclk   (snapshot_clk)
  );

  always @(posedge snapshot_clk) begin
    if (!rst_n) begin
      snapshot_main <= 255'd0;
    end else begin
      snapshot_main <= pm_snap[256*bank +: 255];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      snapshot_full <= 1'b0;
    end else if (pm_done) begin
      snapshot_full <= pm_snap[256*bank+255];
    end
  end

  // read data
  reg [31:0] local_data;

  always @(*) begin
    local_data = 32'd0;
    if (memory) begin
      local_data = latch[32*lane +: 32];
    end else if (global_space) begin
      case (group)
        5'h00: begin
          if (index == 3'd0) begin
            local_data = CHIP_ID;
          end else if (index == 3'd1) begin
            local_data = {8'd0, tx_ready, rx_ready, 7'd0, status_refused};
          end else if (index == 3'd2) begin
            local_data = {30'd0, epoch};
          end
        end
        5'h02: begin
          local_data = {17'd0, alarm[15*index +: 15]};
        end
        5'h04: begin
          local_data = {17'd0, alarm_mask[15*index +: 15]};
        end
        5'h08: begin
          local_data = snapshot[32*index +: 32];
        end
        5'h0a: begin
          local_data = {16'd0, pm_cut[16*index +: 16]};
        end
        default: begin
          local_data = 32'd0;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      mgmt_rdata <= 32'd0;
    end else if (local_access && !wr_in) begin
      mgmt_rdata <= local_data;
    end else if (port_done && !wr_in) begin
      mgmt_rdata <= port_word[31:0];
    end else begin
      mgmt_rdata <= 32'd0;
    end
  end

endmodule
