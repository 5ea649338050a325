// Top end of the register crossings into the rx and tx domains of one port.
// An access toggles the domain's request with the word held beside it, and
// ends when the synchronised acknowledge equals the request. A reset in the
// port clears its acknowledge and read data at once, so an answer counts only
// if the domain's ready stays high for a few cycles after it: three for read
// data, one for a write whose request is 0, and none for a write whose request
// is 1, because a reset can only bring the acknowledge to 0.
//
// The held word is loaded from the write bus a lane at a time before the
// request. Once the acknowledge is seen, the port's held read word is taken a
// lane a cycle and sent on the read bus to reg_if's latch, and the ready
// check starts after the last lane.
module reg_xing #(
  parameter [2:0] PORT = 3'd0
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // register bus from reg_if
  input  wire         bus_start,
  input  wire         bus_load,
  input  wire [2:0]   bus_port,
  input  wire [1:0]   bus_lane,
  input  wire         bus_wr,
  input  wire [11:0]  bus_addr,
  input  wire [31:0]  bus_wdata,
  output wire         rx_up,
  output wire         rx_ready,
  output wire         tx_ready,

  // read bus, from the unit to the east and on to the west
  input  wire [31:0]  read_in,
  input  wire         valid_in,
  input  wire         done_in,
  input  wire         fail_in,
  output wire [31:0]  read_out,
  output wire         valid_out,
  output wire         done_out,
  output wire         fail_out,

  // rx handshake
  output reg          rga_rx_req,
  output wire         rga_rx_wr,
  output wire [11:0]  rga_rx_addr,
  output wire [127:0] rga_rx_wdata,
  input  wire         rga_rx_ack,
  input  wire [127:0] rga_rx_rdata,
  input  wire         rga_rx_ready,

  // tx handshake
  output reg          rga_tx_req,
  output wire         rga_tx_wr,
  output wire [11:0]  rga_tx_addr,
  output wire [63:0]  rga_tx_wdata,
  input  wire         rga_tx_ack,
  input  wire [63:0]  rga_tx_rdata,
  input  wire         rga_tx_ready
);

  localparam IDLE  = 2'd0;
  localparam WAIT  = 2'd1;
  localparam CHECK = 2'd2;
  localparam SEND  = 2'd3;

  wire rx_ack_seen;
  wire tx_ack_seen;
  wire tx_up;

  reg  [1:0]   state;
  reg  [1:0]   count;
  reg          on_tx;
  reg          done;
  reg          fail;
  reg          held_wr;
  reg  [11:0]  held_addr;
  reg  [127:0] held_wdata;

  // bus decode
  wire addressed = (bus_port == PORT);
  wire start_rx  = bus_start & addressed & ~bus_addr[10];
  wire start_tx  = bus_start & addressed & bus_addr[10];

  // synchronisers
  cdc_sync u_rx_ack_sync (
    .clk(clk),
    .d  (rga_rx_ack),
    .q  (rx_ack_seen)
  );

  cdc_sync u_tx_ack_sync (
    .clk(clk),
    .d  (rga_tx_ack),
    .q  (tx_ack_seen)
  );

  cdc_sync u_rx_ready_sync (
    .clk(clk),
    .d  (rga_rx_ready),
    .q  (rx_up)
  );

  cdc_sync u_tx_ready_sync (
    .clk(clk),
    .d  (rga_tx_ready),
    .q  (tx_up)
  );

  // domain readiness
  wire rx_even = (rga_rx_req == rx_ack_seen);
  wire tx_even = (rga_tx_req == tx_ack_seen);
  wire up      = on_tx ? tx_up : rx_up;
  wire even    = on_tx ? tx_even : rx_even;
  wire raised  = on_tx ? rga_tx_req : rga_rx_req;

  // lanes of the read word: one for a register, two for a tx word, four for rx
  wire [1:0] last_lane = held_addr[11] ? 2'd0 : on_tx ? 2'd1 : 2'd3;

  assign rx_ready = rx_up & rx_even;
  assign tx_ready = tx_up & tx_even;

  // request toggles, cleared while either end is in reset
  always @(posedge clk) begin
    if (!rst_n || !rx_up) begin
      rga_rx_req <= 1'b0;
    end else if (start_rx) begin
      rga_rx_req <= ~rga_rx_req;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || !tx_up) begin
      rga_tx_req <= 1'b0;
    end else if (start_tx) begin
      rga_tx_req <= ~rga_tx_req;
    end
  end

  // Access sequence. The count numbers the lanes sent in SEND and the
  // cycles of ready that follow in CHECK.
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 2'd0;
      on_tx <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      done <= 1'b0;
      fail <= 1'b0;
      case (state)
        IDLE: begin
          count <= 2'd0;
          if (start_rx || start_tx) begin
            state <= WAIT;
            on_tx <= start_tx;
          end
        end
        WAIT: begin
          if (!up) begin
            state <= IDLE;
            fail <= 1'b1;
          end else if (even && held_wr && raised) begin
            state <= IDLE;
            done <= 1'b1;
          end else if (even && held_wr) begin
            state <= CHECK;
          end else if (even) begin
            state <= SEND;
          end
        end
        SEND: begin
          if (!up || !even) begin
            state <= IDLE;
            fail <= 1'b1;
          end else if (count == last_lane) begin
            state <= CHECK;
            count <= 2'd0;
          end else begin
            count <= count + 2'd1;
          end
        end
        default: begin
          if (!up) begin
            state <= IDLE;
            fail <= 1'b1;
          end else if (held_wr || count == 2'd2) begin
            state <= IDLE;
            done <= 1'b1;
          end else begin
            count <= count + 2'd1;
          end
        end
      endcase
    end
  end

  // held request: address with the start, data lanes ahead of it
  wire held_clk;

  clk_gate u_held_gate (
    .clk    (clk),
    .enable (start_rx | start_tx | ~rst_n),
    .scan_en(scan_en),
    .gclk   (held_clk)
  );

  always @(posedge held_clk) begin
    if (!rst_n) begin
      held_wr <= 1'b0;
      held_addr <= 12'd0;
    end else begin
      held_wr <= bus_wr;
      held_addr <= bus_addr;
    end
  end

  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : gen_lane
      wire lane_clk;

      clk_gate u_lane_gate (
        .clk    (clk),
        .enable (bus_load & addressed & (bus_lane == part)),
        .scan_en(scan_en),
        .gclk   (lane_clk)
      );

      always @(posedge lane_clk) begin
        held_wdata[32*part +: 32] <= bus_wdata;
      end
    end
  endgenerate

  assign rga_rx_wr    = held_wr;
  assign rga_rx_addr  = held_addr;
  assign rga_rx_wdata = held_wdata;
  assign rga_tx_wr    = held_wr;
  assign rga_tx_addr  = held_addr;
  assign rga_tx_wdata = held_wdata[63:0];

  // read data, a lane a cycle, qualified by the acknowledge
  wire        capture = (state == SEND) & up & even;
  wire [31:0] rx_lane = rga_rx_rdata[32*count +: 32];
  wire [31:0] tx_lane = count[0] ? rga_tx_rdata[63:32] : rga_tx_rdata[31:0];
  wire        rdata_clk;
  reg  [31:0] rdata;
  reg         sent;

  clk_gate u_rdata_gate (
    .clk    (clk),
    .enable (capture),
    .scan_en(scan_en),
    .gclk   (rdata_clk)
  );

  always @(posedge rdata_clk) begin
    if (on_tx) begin
      rdata <= tx_lane;
    end else begin
      rdata <= rx_lane;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
    end else begin
      sent <= capture;
    end
  end

  // read bus
  assign read_out = read_in | ({32{sent}} & rdata);
  assign valid_out = valid_in | sent;
  assign done_out = done_in | done;
  assign fail_out = fail_in | fail;

endmodule
