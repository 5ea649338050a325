// Top end of the register crossings into the rx and tx domains of one port.
// An access toggles the domain's request with the word held beside it, and
// ends when the synchronised acknowledge equals the request. A reset in the
// port clears its acknowledge and read data at once, so an answer counts only
// if the domain's ready stays high for a few cycles after it: three for read
// data, one for a write whose request is 0, and none for a write whose request
// is 1, because a reset can only bring the acknowledge to 0.
module reg_xing (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // access from reg_if
  input  wire         start_rx,
  input  wire         start_tx,
  input  wire         bus_wr,
  input  wire [11:0]  bus_addr,
  input  wire [127:0] bus_wdata,
  output wire         rx_up,
  output wire         rx_ready,
  output wire         tx_ready,
  output reg          done,
  output reg          fail,
  output reg  [127:0] rdata,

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

  wire rx_ack_seen;
  wire tx_ack_seen;
  wire tx_up;

  reg  [1:0]   state;
  reg  [1:0]   check_count;
  reg          on_tx;
  reg          held_wr;
  reg  [11:0]  held_addr;
  reg  [127:0] held_wdata;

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
  wire capture = (state == WAIT) & up & even;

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

  // access sequence
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      check_count <= 2'd0;
      on_tx <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      done <= 1'b0;
      fail <= 1'b0;
      case (state)
        IDLE: begin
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
          end else if (even) begin
            state <= CHECK;
            check_count <= 2'd0;
          end
        end
        default: begin
          if (!up) begin
            state <= IDLE;
            fail <= 1'b1;
          end else if (held_wr || check_count == 2'd2) begin
            state <= IDLE;
            done <= 1'b1;
          end else begin
            check_count <= check_count + 2'd1;
          end
        end
      endcase
    end
  end

  // held request word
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
    held_wdata <= bus_wdata;
  end

  assign rga_rx_wr    = held_wr;
  assign rga_rx_addr  = held_addr;
  assign rga_rx_wdata = held_wdata;
  assign rga_tx_wr    = held_wr;
  assign rga_tx_addr  = held_addr;
  assign rga_tx_wdata = held_wdata[63:0];

  // read data, qualified by the acknowledge
  wire rdata_clk;

  clk_gate u_rdata_gate (
    .clk    (clk),
    .enable (capture),
    .scan_en(scan_en),
    .gclk   (rdata_clk)
  );

  always @(posedge rdata_clk) begin
    if (on_tx) begin
      rdata <= {64'd0, rga_tx_rdata};
    end else begin
      rdata <= rga_rx_rdata;
    end
  end

endmodule
