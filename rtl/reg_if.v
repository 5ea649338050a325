// Management port. It serves one access at a time: global registers at once,
// and everything kept along the strip over the register bus, which every
// crossing and PM slice decodes by port number. A port access first loads the
// crossing's held word a lane at a time from the write stage, then starts the
// crossing, which returns the read word on the read bus a lane at a time into
// the read latch. A read and clear returns the snapshot the same way. Only the
// addressed unit puts data on that bus. An access that needs a port domain
// that is not ready is answered at once, reads 0 and sets STATUS bit 0.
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

  // register bus to the crossings and PM slices
  output reg           bus_start,
  output wire          bus_load,
  output reg           bus_cmd,
  output reg           bus_cut_read,
  output reg           bus_cut_clear,
  output wire [2:0]    bus_port,
  output wire [1:0]    bus_lane,
  output wire          bus_wr,
  output wire [11:0]   bus_addr,
  output wire [31:0]   bus_wdata,
  output reg  [1:0]    epoch,
  input  wire [7:0]    rx_ready,
  input  wire [7:0]    tx_ready,

  // read bus
  input  wire [31:0]   read_data,
  input  wire          read_valid,
  input  wire          read_done,
  input  wire          read_fail,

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
  localparam LOAD = 2'd1;
  localparam WAIT = 2'd2;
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
  wire [1:0] last_lane = memory ? (sink ? 2'd3 : 2'd1) : 2'd0;

  wire       cut_read = global_space & ~wr_in & (group == 5'h0a);

  reg  [1:0] state;
  reg  [2:0] beat;
  reg        answer;
  wire       begin_access = (state == IDLE) & req_in;
  wire       local_access = begin_access & ~fetch & ~pm_command & ~cut_read;
  wire       refused = begin_access & fetch & ~ready;
  wire       bus_done = (state == WAIT) & read_done;
  wire       bus_fail = (state == WAIT) & read_fail;
  wire       local_write = local_access & wr_in;

  // word to the port, a lane a cycle, the top lane from the write itself
  wire [95:0] stage;
  reg  [31:0] stage_lane;

  always @(*) begin
    case (beat[1:0])
      2'd0: stage_lane = stage[31:0];
      2'd1: stage_lane = stage[63:32];
      default: stage_lane = stage[95:64];
    endcase
  end

  assign bus_load = (state == LOAD);
  assign bus_lane = beat[1:0];
  assign bus_wdata = (bus_load && beat[1:0] != last_lane) ? stage_lane : wdata_in;
  assign bus_wr = wr_in;
  assign bus_addr = addr_in[11:0];

  // a PM register goes to the slice of its bank, with the side in bit 0
  reg [2:0] unit;

  always @(*) begin
    if (window) begin
      unit = port;
    end else if (group == 5'h06) begin
      unit = wdata_in[10:8];
    end else begin
      unit = index;
    end
  end

  assign bus_port = unit;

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
      beat <= 3'd0;
      answer <= 1'b0;
      bus_start <= 1'b0;
      bus_cmd <= 1'b0;
      bus_cut_read <= 1'b0;
    end else begin
      answer <= 1'b0;
      bus_start <= 1'b0;
      bus_cmd <= 1'b0;
      bus_cut_read <= 1'b0;
      case (state)
        IDLE: begin
          if (begin_access) begin
            if (fetch && ready && wr_in) begin
              state <= LOAD;
            end else if (fetch && ready) begin
              state <= WAIT;
              bus_start <= 1'b1;
            end else if (pm_command) begin
              state <= WAIT;
              bus_cmd <= 1'b1;
            end else if (cut_read) begin
              state <= WAIT;
              bus_cut_read <= 1'b1;
            end else begin
              state <= HOLD;
              answer <= 1'b1;
            end
          end
        end
        LOAD: begin
          if (beat[1:0] == last_lane) begin
            state <= WAIT;
            beat <= 3'd0;
            bus_start <= 1'b1;
          end else begin
            beat <= beat + 3'd1;
          end
        end
        WAIT: begin
          if (read_done || read_fail) begin
            state <= HOLD;
            beat <= 3'd0;
            answer <= 1'b1;
          end else if (read_valid) begin
            beat <= beat + 3'd1;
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

  // Read latch, filled a lane at a time from the crossing. Every port read
  // passes lane 0 through it to mgmt_rdata, but only a memory word takes lanes
  // 1 to 3. A refused or failed fetch clears the latch, and a tx word leaves
  // lanes 2 and 3 at 0; both are flags here rather than cleared lanes.
  wire [127:0] latch;
  reg          latch_valid;
  reg          latch_wide;
  wire         fetch_read = memory & ~wr_in & (lane == 2'd0);

  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : gen_latch
      wire latch_clk;

      clk_gate u_latch_gate (
        .clk    (clk),
        .enable ((state == WAIT) & read_valid & window & (beat == part) & ((part == 0) | memory)),
        .scan_en(scan_en),
        .gclk   (latch_clk)
      );

      reg [31:0] word;

      always @(posedge latch_clk) begin
        word <= read_data;
      end

      assign latch[32*part +: 32] = word;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      latch_valid <= 1'b0;
      latch_wide <= 1'b0;
    end else if (fetch_read && (refused || bus_done || bus_fail)) begin
      latch_valid <= bus_done;
      latch_wide <= ~on_tx;
    end
  end

  // Snapshot of the last read and clear, sent by the PM slice a lane at a
  // time before it ends the command. It reads 0 from a reset until then.
  wire [255:0] snapshot;
  reg          snap_valid;

  generate
    for (part = 0; part < 8; part = part + 1) begin : gen_snapshot
      wire snapshot_clk;

      clk_gate u_snapshot_gate (
        .clk    (clk),
        .enable ((state == WAIT) & read_valid & pm_command & (beat == part)),
        .scan_en(scan_en),
        .gclk   (snapshot_clk)
      );

      reg [31:0] word;

      always @(posedge snapshot_clk) begin
        word <= read_data;
      end

      assign snapshot[32*part +: 32] = word;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      snap_valid <= 1'b0;
    end else if (bus_done && pm_command) begin
      snap_valid <= 1'b1;
    end
  end

  // global register writes
  reg status_refused;

  always @(posedge clk) begin
    if (!rst_n) begin
      status_refused <= 1'b0;
      alarm_clear <= 1'b0;
      mask_write <= 1'b0;
      bus_cut_clear <= 1'b0;
      epoch <= 2'd0;
    end else begin
      if (refused || bus_fail) begin
        status_refused <= 1'b1;
      end else if (local_write && global_space && addr_in[7:0] == 8'h01 && wdata_in[0]) begin
        status_refused <= 1'b0;
      end
      alarm_clear <= local_write & global_space & (group == 5'h02);
      mask_write <= local_write & global_space & (group == 5'h04);
      bus_cut_clear <= local_write & global_space & (group == 5'h0a);
      if (tick) begin
        epoch <= epoch + 2'd1;
      end
    end
  end

  // write stage, one gate per lane
  generate
    for (part = 0; part < 3; part = part + 1) begin : gen_stage
      wire stage_clk;

      clk_gate u_stage_gate (
        .clk    (clk),
        .enable ((local_write & memory & low_lane & (lane == part)) | ~rst_n),
        .scan_en(scan_en),
        .gclk   (stage_clk)
      );

      reg [31:0] word;

      always @(posedge stage_clk) begin
        if (!rst_n) begin
          word <= 32'd0;
        end else begin
          word <= wdata_in;
        end
      end

      assign stage[32*part +: 32] = word;
    end
  endgenerate

  // read data
  reg [31:0] local_data;
  reg [14:0] alarm_word;
  reg [14:0] mask_word;

  integer entry;

  always @(*) begin
    alarm_word = 15'd0;
    mask_word = 15'd0;
    for (entry = 0; entry < 8; entry = entry + 1) begin
      if (index == entry[2:0]) begin
        alarm_word = alarm[15*entry +: 15];
        mask_word = alarm_mask[15*entry +: 15];
      end
    end
  end

  always @(*) begin
    local_data = 32'd0;
    if (memory) begin
      if (latch_valid && (latch_wide || !lane[1])) begin
        local_data = latch[32*lane +: 32];
      end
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
          local_data = {17'd0, alarm_word};
        end
        5'h04: begin
          local_data = {17'd0, mask_word};
        end
        5'h08: begin
          if (snap_valid) begin
            local_data = snapshot[32*index +: 32];
          end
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
    end else if (bus_done && !wr_in) begin
      mgmt_rdata <= fetch ? latch[31:0] : read_data;
    end else begin
      mgmt_rdata <= 32'd0;
    end
  end

endmodule
