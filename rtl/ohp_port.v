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

  // resets
  wire rx_reset_n;
  wire tx_reset_n;

  rst_sync u_rx_rst_sync (
    .clk      (rx_clk),
    .rst_n_raw(rx_rst_n),
    .test_mode(test_mode),
    .rst_n    (rx_reset_n)
  );

  rst_sync u_tx_rst_sync (
    .clk      (tx_clk),
    .rst_n_raw(tx_rst_n),
    .test_mode(test_mode),
    .rst_n    (tx_reset_n)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = 4'd0;

  // ingress sink
  wire         act_valid;
  wire         act_soc;
  wire [6:0]   act_chan;
  wire [1:0]   act_row;
  wire [7:0]   act_wpos;
  wire [127:0] act_data;
  wire         act_process;
  wire         act_frame_start;
  wire         act_overhead_row1;
  wire         act_overhead_row2;
  wire         act_repl;
  wire         act_repl_prev2;
  wire [7:0]   act_bip_prev2;
  wire [1:0]   act_force;
  wire [6:1]   act_terminate;

  wire         rxm_req;
  wire         rxm_wr;
  wire [7:0]   rxm_addr;
  wire [127:0] rxm_wdata;
  wire         rxm_done;
  wire [127:0] rxm_rdata;

  wire         event_valid;
  wire [34:0]  event_record;
  wire [15:0]  rx_highid_count;
  wire         rx_highid_clear;
  wire         rx_clear_done;

  ig_sink #(
    .LEVEL_ENGINES(LEVEL_ENGINES)
  ) u_ig_sink (
    .clk              (rx_clk),
    .rst_n            (rx_reset_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .igi_valid        (igi_valid),
    .igi_soc          (igi_soc),
    .igi_chan         (igi_chan),
    .igi_row          (igi_row),
    .igi_wpos         (igi_wpos),
    .igi_data         (igi_data),
    .act_valid        (act_valid),
    .act_soc          (act_soc),
    .act_chan         (act_chan),
    .act_row          (act_row),
    .act_wpos         (act_wpos),
    .act_data         (act_data),
    .act_process      (act_process),
    .act_frame_start  (act_frame_start),
    .act_overhead_row1(act_overhead_row1),
    .act_overhead_row2(act_overhead_row2),
    .act_repl         (act_repl),
    .act_repl_prev2   (act_repl_prev2),
    .act_bip_prev2    (act_bip_prev2),
    .act_force        (act_force),
    .act_terminate    (act_terminate),
    .skc_ce           (skc_ce),
    .skc_we           (skc_we),
    .skc_addr         (skc_addr),
    .skc_wdata        (skc_wdata),
    .skc_rdata        (skc_rdata),
    .bwt_wen          (bwt_wen),
    .bwt_waddr        (bwt_waddr),
    .bwt_wdata        (bwt_wdata),
    .rxm_req          (rxm_req),
    .rxm_wr           (rxm_wr),
    .rxm_addr         (rxm_addr),
    .rxm_wdata        (rxm_wdata),
    .rxm_done         (rxm_done),
    .rxm_rdata        (rxm_rdata),
    .event_valid      (event_valid),
    .event_record     (event_record),
    .highid_count     (rx_highid_count),
    .highid_clear     (rx_highid_clear),
    .clear_done       (rx_clear_done)
  );

  // consequent actions and ingress output register
  ig_action u_ig_action (
    .clk          (rx_clk),
    .rst_n        (rx_reset_n),
    .valid        (act_valid),
    .soc          (act_soc),
    .chan         (act_chan),
    .row          (act_row),
    .wpos         (act_wpos),
    .data         (act_data),
    .processed    (act_process),
    .frame_start  (act_frame_start),
    .overhead_row1(act_overhead_row1),
    .overhead_row2(act_overhead_row2),
    .repl         (act_repl),
    .repl_prev2   (act_repl_prev2),
    .bip_prev2    (act_bip_prev2),
    .force_pattern(act_force),
    .terminate    (act_terminate),
    .igo_valid    (igo_valid),
    .igo_soc      (igo_soc),
    .igo_chan     (igo_chan),
    .igo_row      (igo_row),
    .igo_wpos     (igo_wpos),
    .igo_data     (igo_data)
  );

  // PM event queue
  wire        rx_reg_ready;
  wire [15:0] rx_lost_count;
  wire [5:0]  rx_queue_hwm;
  wire        rx_lost_clear;
  wire        rx_hwm_clear;

  pm_queue u_pm_queue (
    .clk             (rx_clk),
    .rst_n           (rx_reset_n),
    .scan_en         (scan_en),
    .event_valid     (event_valid),
    .event_record    (event_record),
    .reg_ready       (rx_reg_ready),
    .pme_req         (pme_req),
    .pme_rec         (pme_rec),
    .pme_backlog     (pme_backlog),
    .pme_ack         (pme_ack),
    .lost_count      (rx_lost_count),
    .lost_clear      (rx_lost_clear),
    .high_water      (rx_queue_hwm),
    .high_water_clear(rx_hwm_clear)
  );

  // egress source
  wire        txm_req;
  wire [1:0]  txm_op;
  wire [6:0]  txm_addr;
  wire [63:0] txm_wdata;
  wire        txm_done;
  wire [63:0] txm_rdata;
  wire [15:0] tx_highid_count;
  wire        tx_highid_clear;

  eg_source #(
    .LEVEL_ENGINES(LEVEL_ENGINES)
  ) u_eg_source (
    .clk         (tx_clk),
    .rst_n       (tx_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .egi_valid   (egi_valid),
    .egi_soc     (egi_soc),
    .egi_chan    (egi_chan),
    .egi_row     (egi_row),
    .egi_wpos    (egi_wpos),
    .egi_data    (egi_data),
    .ego_valid   (ego_valid),
    .ego_soc     (ego_soc),
    .ego_chan    (ego_chan),
    .ego_row     (ego_row),
    .ego_wpos    (ego_wpos),
    .ego_data    (ego_data),
    .src_ce      (src_ce),
    .src_we      (src_we),
    .src_addr    (src_addr),
    .src_wdata   (src_wdata),
    .src_rdata   (src_rdata),
    .bwt_ren     (bwt_ren),
    .bwt_raddr   (bwt_raddr),
    .bwt_rdata   (bwt_rdata),
    .txm_req     (txm_req),
    .txm_op      (txm_op),
    .txm_addr    (txm_addr),
    .txm_wdata   (txm_wdata),
    .txm_done    (txm_done),
    .txm_rdata   (txm_rdata),
    .highid_count(tx_highid_count),
    .highid_clear(tx_highid_clear)
  );

  // register access from the top
  reg_access u_reg_access (
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_reset_n),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_reset_n),
    .scan_en        (scan_en),
    .rx_clear_done  (rx_clear_done),
    .rga_rx_req     (rga_rx_req),
    .rga_rx_wr      (rga_rx_wr),
    .rga_rx_addr    (rga_rx_addr),
    .rga_rx_wdata   (rga_rx_wdata),
    .rga_rx_ack     (rga_rx_ack),
    .rga_rx_rdata   (rga_rx_rdata),
    .rga_rx_ready   (rga_rx_ready),
    .rga_tx_req     (rga_tx_req),
    .rga_tx_wr      (rga_tx_wr),
    .rga_tx_addr    (rga_tx_addr),
    .rga_tx_wdata   (rga_tx_wdata),
    .rga_tx_ack     (rga_tx_ack),
    .rga_tx_rdata   (rga_tx_rdata),
    .rga_tx_ready   (rga_tx_ready),
    .rga_reg_ready  (rga_reg_ready),
    .rx_reg_ready   (rx_reg_ready),
    .rxm_req        (rxm_req),
    .rxm_wr         (rxm_wr),
    .rxm_addr       (rxm_addr),
    .rxm_wdata      (rxm_wdata),
    .rxm_done       (rxm_done),
    .rxm_rdata      (rxm_rdata),
    .rx_highid_count(rx_highid_count),
    .rx_lost_count  (rx_lost_count),
    .rx_queue_hwm   (rx_queue_hwm),
    .rx_highid_clear(rx_highid_clear),
    .rx_lost_clear  (rx_lost_clear),
    .rx_hwm_clear   (rx_hwm_clear),
    .txm_req        (txm_req),
    .txm_op         (txm_op),
    .txm_addr       (txm_addr),
    .txm_wdata      (txm_wdata),
    .txm_done       (txm_done),
    .txm_rdata      (txm_rdata),
    .tx_highid_count(tx_highid_count),
    .tx_highid_clear(tx_highid_clear)
  );

endmodule
