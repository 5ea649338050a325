// Register access of one port partition
//
// This holds the rx and tx ends of the register crossings from reg_clk. Each
// end synchronises the request toggle, acts once whenever its level differs
// from the last one seen, and answers by copying that level to its
// acknowledge, with the read data held beside it. Memory words go to the sink
// or the source through a level request, and the port's counters are read
// here.
//
// An end stays closed, with its seen and acknowledge flops cleared, until its
// ready flop is set: rx after the clear, tx 32 cycles after its reset. Both
// are long enough for the reg_clk end to see ready low and clear its request
// first, so a request toggled before a short reset never acts afterwards.
module reg_access (
  input  wire         rx_clk,
  input  wire         rx_rst_n,
  input  wire         tx_clk,
  input  wire         tx_rst_n,
  input  wire         scan_en,
  input  wire         rx_clear_done,

  input  wire         rga_rx_req,
  input  wire         rga_rx_wr,
  input  wire [11:0]  rga_rx_addr,
  input  wire [127:0] rga_rx_wdata,
  output wire         rga_rx_ack,
  output wire [127:0] rga_rx_rdata,
  output wire         rga_rx_ready,

  input  wire         rga_tx_req,
  input  wire         rga_tx_wr,
  input  wire [11:0]  rga_tx_addr,
  input  wire [63:0]  rga_tx_wdata,
  output wire         rga_tx_ack,
  output wire [63:0]  rga_tx_rdata,
  output wire         rga_tx_ready,

  input  wire         rga_reg_ready,
  output wire         rx_reg_ready,

  output wire         rxm_req,
  output wire         rxm_wr,
  output wire [7:0]   rxm_addr,
  output wire [127:0] rxm_wdata,
  input  wire         rxm_done,
  input  wire [127:0] rxm_rdata,
  input  wire [15:0]  rx_highid_count,
  input  wire [15:0]  rx_lost_count,
  input  wire [5:0]   rx_queue_hwm,
  output wire         rx_highid_clear,
  output wire         rx_lost_clear,
  output wire         rx_hwm_clear,

  output wire         txm_req,
  output wire [1:0]   txm_op,
  output wire [6:0]   txm_addr,
  output wire [63:0]  txm_wdata,
  input  wire         txm_done,
  input  wire [63:0]  txm_rdata,
  input  wire [15:0]  tx_highid_count,
  output wire         tx_highid_clear
);

  // rx crossing
  wire rx_request_level;
  wire rx_registers_ready;

  cdc_sync u_rx_request_sync (
    .clk(rx_clk),
    .d  (rga_rx_req),
    .q  (rx_request_level)
  );

  cdc_sync u_rx_ready_sync (
    .clk(rx_clk),
    .d  (rga_reg_ready),
    .q  (rx_registers_ready)
  );

  assign rx_reg_ready = rx_registers_ready;

  reg  rx_seen;
  reg  rx_ack_q;
  reg  rx_mem_req;
  reg  rx_ready_q;
  wire rx_open = rx_ready_q & rx_registers_ready;
  wire rx_idle = (rx_seen == rx_ack_q) & ~rx_mem_req;
  wire rx_start = rx_open & rx_idle & (rx_request_level != rx_seen);
  wire rx_decode = rx_open & (rx_seen != rx_ack_q) & ~rx_mem_req;

  // rx request, captured when it is taken
  reg         rx_wr;
  reg [11:0]  rx_addr;
  reg [127:0] rx_wdata;
  wire        rx_request_clk;

  clk_gate u_rx_request_gate (
    .clk    (rx_clk),
    .enable (rx_start),
    .scan_en(scan_en),
    .gclk   (rx_request_clk)
  );

  always @(posedge rx_request_clk) begin
    rx_wr <= rga_rx_wr;
    rx_addr <= rga_rx_addr;
    rx_wdata <= rga_rx_wdata;
  end

  // rx decode: odd sink-context words take no write
  wire rx_sink_access = (rx_addr[11:10] == 2'b00) & ~(rx_wr & rx_addr[2]);
  wire rx_mem_done = rx_mem_req & rxm_done;
  wire rx_local_done = rx_decode & ~rx_sink_access;
  wire rx_finish = rx_mem_done | rx_local_done;

  reg [31:0] rx_register;

  always @(*) begin
    case (rx_addr)
      12'h800: rx_register = {16'd0, rx_highid_count};
      12'h801: rx_register = {16'd0, rx_lost_count};
      12'h802: rx_register = {26'd0, rx_queue_hwm};
      default: rx_register = 32'd0;
    endcase
  end

  always @(posedge rx_clk) begin
    if (!rx_open) begin
      rx_seen <= 1'b0;
      rx_ack_q <= 1'b0;
    end else begin
      if (rx_start) begin
        rx_seen <= rx_request_level;
      end
      if (rx_finish) begin
        rx_ack_q <= rx_seen;
      end
    end
  end

  // A memory request runs to its end even when reg_clk resets meanwhile,
  // because the sink may already have acted on it.
  always @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      rx_mem_req <= 1'b0;
    end else if (rx_mem_done) begin
      rx_mem_req <= 1'b0;
    end else if (rx_decode && rx_sink_access) begin
      rx_mem_req <= 1'b1;
    end
  end

  // rx read data
  reg  [127:0] rx_rdata;
  wire         rx_rdata_load = (rx_finish & ~rx_wr) | ~rx_rst_n;
  wire         rx_rdata_clk;

  clk_gate u_rx_rdata_gate (
    .clk    (rx_clk),
    .enable (rx_rdata_load),
    .scan_en(scan_en),
    .gclk   (rx_rdata_clk)
  );

  always @(posedge rx_rdata_clk) begin
    if (!rx_rst_n) begin
      rx_rdata <= 128'd0;
    end else if (rx_mem_req) begin
      rx_rdata <= rxm_rdata;
    end else begin
      rx_rdata <= {96'd0, rx_register};
    end
  end

  // rx counter clears and ready
  reg rx_highid_clear_q;
  reg rx_lost_clear_q;
  reg rx_hwm_clear_q;

  always @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      rx_highid_clear_q <= 1'b0;
      rx_lost_clear_q <= 1'b0;
      rx_hwm_clear_q <= 1'b0;
      rx_ready_q <= 1'b0;
    end else begin
      rx_highid_clear_q <= rx_local_done & rx_wr & (rx_addr == 12'h800);
      rx_lost_clear_q <= rx_local_done & rx_wr & (rx_addr == 12'h801);
      rx_hwm_clear_q <= rx_local_done & rx_wr & (rx_addr == 12'h802);
      rx_ready_q <= rx_clear_done;
    end
  end

  assign rga_rx_ack = rx_ack_q;
  assign rga_rx_rdata = rx_rdata;
  assign rga_rx_ready = rx_ready_q;
  assign rxm_req = rx_mem_req;
  assign rxm_wr = rx_wr;
  assign rxm_addr = rx_addr[9:2];
  assign rxm_wdata = rx_wdata;
  assign rx_highid_clear = rx_highid_clear_q;
  assign rx_lost_clear = rx_lost_clear_q;
  assign rx_hwm_clear = rx_hwm_clear_q;

  // tx crossing
  wire tx_request_level;
  wire tx_registers_ready;

  cdc_sync u_tx_request_sync (
    .clk(tx_clk),
    .d  (rga_tx_req),
    .q  (tx_request_level)
  );

  cdc_sync u_tx_ready_sync (
    .clk(tx_clk),
    .d  (rga_reg_ready),
    .q  (tx_registers_ready)
  );

  reg  tx_seen;
  reg  tx_ack_q;
  reg  tx_mem_req;
  reg  tx_ready_q;
  wire tx_open = tx_ready_q & tx_registers_ready;
  wire tx_idle = (tx_seen == tx_ack_q) & ~tx_mem_req;
  wire tx_start = tx_open & tx_idle & (tx_request_level != tx_seen);
  wire tx_decode = tx_open & (tx_seen != tx_ack_q) & ~tx_mem_req;

  // tx request, captured when it is taken
  reg        tx_wr;
  reg [11:0] tx_addr;
  reg [63:0] tx_wdata;
  wire       tx_request_clk;

  clk_gate u_tx_request_gate (
    .clk    (tx_clk),
    .enable (tx_start),
    .scan_en(scan_en),
    .gclk   (tx_request_clk)
  );

  always @(posedge tx_request_clk) begin
    tx_wr <= rga_tx_wr;
    tx_addr <= rga_tx_addr;
    tx_wdata <= rga_tx_wdata;
  end

  // tx decode: source context 0x400, backward table 0x600 (read only)
  wire tx_table = tx_addr[9];
  wire tx_mem_access = (tx_addr[11:10] == 2'b01) & ~(tx_table & tx_wr);
  wire tx_mem_done = tx_mem_req & txm_done;
  wire tx_local_done = tx_decode & ~tx_mem_access;
  wire tx_finish = tx_mem_done | tx_local_done;
  wire [31:0] tx_register = (tx_addr == 12'hC00) ? {16'd0, tx_highid_count} : 32'd0;

  always @(posedge tx_clk) begin
    if (!tx_open) begin
      tx_seen <= 1'b0;
      tx_ack_q <= 1'b0;
    end else begin
      if (tx_start) begin
        tx_seen <= tx_request_level;
      end
      if (tx_finish) begin
        tx_ack_q <= tx_seen;
      end
    end
  end

  always @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      tx_mem_req <= 1'b0;
    end else if (tx_mem_done) begin
      tx_mem_req <= 1'b0;
    end else if (tx_decode && tx_mem_access) begin
      tx_mem_req <= 1'b1;
    end
  end

  // tx read data
  reg  [63:0] tx_rdata;
  wire        tx_rdata_load = (tx_finish & ~tx_wr) | ~tx_rst_n;
  wire        tx_rdata_clk;

  clk_gate u_tx_rdata_gate (
    .clk    (tx_clk),
    .enable (tx_rdata_load),
    .scan_en(scan_en),
    .gclk   (tx_rdata_clk)
  );

  always @(posedge tx_rdata_clk) begin
    if (!tx_rst_n) begin
      tx_rdata <= 64'd0;
    end else if (tx_mem_req) begin
      tx_rdata <= txm_rdata;
    end else begin
      tx_rdata <= {32'd0, tx_register};
    end
  end

  // tx counter clear and ready
  reg       tx_highid_clear_q;
  reg [4:0] tx_settle;

  always @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      tx_highid_clear_q <= 1'b0;
    end else begin
      tx_highid_clear_q <= tx_local_done & tx_wr & (tx_addr == 12'hC00);
    end
  end

  always @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      tx_settle <= 5'd0;
      tx_ready_q <= 1'b0;
    end else if (!tx_ready_q) begin
      tx_settle <= tx_settle + 5'd1;
      tx_ready_q <= &tx_settle;
    end
  end

  assign rga_tx_ack = tx_ack_q;
  assign rga_tx_rdata = tx_rdata;
  assign rga_tx_ready = tx_ready_q;
  assign txm_req = tx_mem_req;
  assign txm_op = tx_table ? 2'd2 : {1'b0, tx_wr};
  assign txm_addr = tx_addr[8:2];
  assign txm_wdata = tx_wdata;
  assign tx_highid_clear = tx_highid_clear_q;

endmodule
