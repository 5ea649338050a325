// Port partition: ingress sink and actions on rx_clk, egress source on tx_clk,
// register access from the top and the PM event queue. Every memory pin and
// every top-facing pin is driven from or captured into a flop at the edge.
module ohp_port #(
  parameter LEVEL_ENGINES = 7
) (
  // clocks, resets and test
  input  wire         rx_clk,
  input  wire         rx_rst_n,
  input  wire         tx_clk,
  input  wire         tx_rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out,

  // ingress from framer
  input  wire         igi_valid,
  input  wire         igi_soc,
  input  wire [6:0]   igi_chan,
  input  wire [1:0]   igi_row,
  input  wire [7:0]   igi_wpos,
  input  wire [127:0] igi_data,

  // ingress to fabric
  output wire         igo_valid,
  output wire         igo_soc,
  output wire [6:0]   igo_chan,
  output wire [1:0]   igo_row,
  output wire [7:0]   igo_wpos,
  output wire [127:0] igo_data,

  // egress from fabric
  input  wire         egi_valid,
  input  wire         egi_soc,
  input  wire [6:0]   egi_chan,
  input  wire [1:0]   egi_row,
  input  wire [7:0]   egi_wpos,
  input  wire [127:0] egi_data,

  // egress to framer
  output wire         ego_valid,
  output wire         ego_soc,
  output wire [6:0]   ego_chan,
  output wire [1:0]   ego_row,
  output wire [7:0]   ego_wpos,
  output wire [127:0] ego_data,

  // sink context memory (rx)
  output wire         skc_ce,
  output wire         skc_we,
  output wire [7:0]   skc_addr,
  output wire [127:0] skc_wdata,
  input  wire [127:0] skc_rdata,

  // source context memory (tx)
  output wire         src_ce,
  output wire         src_we,
  output wire [6:0]   src_addr,
  output wire [63:0]  src_wdata,
  input  wire [63:0]  src_rdata,

  // backward table: write on rx, read on tx
  output wire         bwt_wen,
  output wire [6:0]   bwt_waddr,
  output wire [63:0]  bwt_wdata,
  output wire         bwt_ren,
  output wire [6:0]   bwt_raddr,
  input  wire [63:0]  bwt_rdata,

  // register access into rx, launched on reg_clk
  input  wire         rga_rx_req,
  input  wire         rga_rx_wr,
  input  wire [11:0]  rga_rx_addr,
  input  wire [127:0] rga_rx_wdata,
  output wire         rga_rx_ack,
  output wire [127:0] rga_rx_rdata,
  output wire         rga_rx_ready,

  // register access into tx, launched on reg_clk
  input  wire         rga_tx_req,
  input  wire         rga_tx_wr,
  input  wire [11:0]  rga_tx_addr,
  input  wire [63:0]  rga_tx_wdata,
  output wire         rga_tx_ack,
  output wire [63:0]  rga_tx_rdata,
  output wire         rga_tx_ready,

  // reg_clk domain out of reset, from the top
  input  wire         rga_reg_ready,

  // PM event records to the top
  output wire         pme_req,
  output wire [34:0]  pme_rec,
  output wire         pme_backlog,
  input  wire         pme_ack
);

endmodule
