// Redshank-OHP top: eight port partitions, their 28 memories, the register
// port, the PM engine and the alarm summary
// The body below the port list is written by scripts/gen_top.py.
module redshank_ohp (
  // management port
  input  wire         reg_clk,
  input  wire         reg_rst_n,
  input  wire         mgmt_req,
  input  wire         mgmt_wr,
  input  wire [15:0]  mgmt_addr,
  input  wire [31:0]  mgmt_wdata,
  input  wire         mgmt_tick,
  output wire         mgmt_ack,
  output wire [31:0]  mgmt_rdata,
  output wire         mgmt_irq,

  // test
  input  wire         scan_clk,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire         scan_in_0,
  input  wire         scan_in_1,
  input  wire         scan_in_2,
  input  wire         scan_in_3,
  input  wire         scan_in_4,
  input  wire         scan_in_5,
  input  wire         scan_in_6,
  input  wire         scan_in_7,
  input  wire         scan_in_8,
  input  wire         scan_in_9,
  input  wire         scan_in_10,
  input  wire         scan_in_11,
  input  wire         scan_in_12,
  input  wire         scan_in_13,
  input  wire         scan_in_14,
  input  wire         scan_in_15,
  input  wire         scan_in_16,
  input  wire         scan_in_17,
  input  wire         scan_in_18,
  input  wire         scan_in_19,
  input  wire         scan_in_20,
  input  wire         scan_in_21,
  input  wire         scan_in_22,
  input  wire         scan_in_23,
  input  wire         scan_in_24,
  input  wire         scan_in_25,
  input  wire         scan_in_26,
  input  wire         scan_in_27,
  input  wire         scan_in_28,
  input  wire         scan_in_29,
  input  wire         scan_in_30,
  input  wire         scan_in_31,
  input  wire         scan_in_32,
  input  wire         scan_in_33,
  output wire         scan_out_0,
  output wire         scan_out_1,
  output wire         scan_out_2,
  output wire         scan_out_3,
  output wire         scan_out_4,
  output wire         scan_out_5,
  output wire         scan_out_6,
  output wire         scan_out_7,
  output wire         scan_out_8,
  output wire         scan_out_9,
  output wire         scan_out_10,
  output wire         scan_out_11,
  output wire         scan_out_12,
  output wire         scan_out_13,
  output wire         scan_out_14,
  output wire         scan_out_15,
  output wire         scan_out_16,
  output wire         scan_out_17,
  output wire         scan_out_18,
  output wire         scan_out_19,
  output wire         scan_out_20,
  output wire         scan_out_21,
  output wire         scan_out_22,
  output wire         scan_out_23,
  output wire         scan_out_24,
  output wire         scan_out_25,
  output wire         scan_out_26,
  output wire         scan_out_27,
  output wire         scan_out_28,
  output wire         scan_out_29,
  output wire         scan_out_30,
  output wire         scan_out_31,
  output wire         scan_out_32,
  output wire         scan_out_33,

  // port 0
  input  wire         rx_clk_0,
  input  wire         rx_rst_n_0,
  input  wire         tx_clk_0,
  input  wire         tx_rst_n_0,
  input  wire         igi0_valid,
  input  wire         igi0_soc,
  input  wire [6:0]   igi0_chan,
  input  wire [1:0]   igi0_row,
  input  wire [7:0]   igi0_wpos,
  input  wire [127:0] igi0_data,
  input  wire         egi0_valid,
  input  wire         egi0_soc,
  input  wire [6:0]   egi0_chan,
  input  wire [1:0]   egi0_row,
  input  wire [7:0]   egi0_wpos,
  input  wire [127:0] egi0_data,
  output wire         igo0_valid,
  output wire         igo0_soc,
  output wire [6:0]   igo0_chan,
  output wire [1:0]   igo0_row,
  output wire [7:0]   igo0_wpos,
  output wire [127:0] igo0_data,
  output wire         ego0_valid,
  output wire         ego0_soc,
  output wire [6:0]   ego0_chan,
  output wire [1:0]   ego0_row,
  output wire [7:0]   ego0_wpos,
  output wire [127:0] ego0_data,

  // port 1
  input  wire         rx_clk_1,
  input  wire         rx_rst_n_1,
  input  wire         tx_clk_1,
  input  wire         tx_rst_n_1,
  input  wire         igi1_valid,
  input  wire         igi1_soc,
  input  wire [6:0]   igi1_chan,
  input  wire [1:0]   igi1_row,
  input  wire [7:0]   igi1_wpos,
  input  wire [127:0] igi1_data,
  input  wire         egi1_valid,
  input  wire         egi1_soc,
  input  wire [6:0]   egi1_chan,
  input  wire [1:0]   egi1_row,
  input  wire [7:0]   egi1_wpos,
  input  wire [127:0] egi1_data,
  output wire         igo1_valid,
  output wire         igo1_soc,
  output wire [6:0]   igo1_chan,
  output wire [1:0]   igo1_row,
  output wire [7:0]   igo1_wpos,
  output wire [127:0] igo1_data,
  output wire         ego1_valid,
  output wire         ego1_soc,
  output wire [6:0]   ego1_chan,
  output wire [1:0]   ego1_row,
  output wire [7:0]   ego1_wpos,
  output wire [127:0] ego1_data,

  // port 2
  input  wire         rx_clk_2,
  input  wire         rx_rst_n_2,
  input  wire         tx_clk_2,
  input  wire         tx_rst_n_2,
  input  wire         igi2_valid,
  input  wire         igi2_soc,
  input  wire [6:0]   igi2_chan,
  input  wire [1:0]   igi2_row,
  input  wire [7:0]   igi2_wpos,
  input  wire [127:0] igi2_data,
  input  wire         egi2_valid,
  input  wire         egi2_soc,
  input  wire [6:0]   egi2_chan,
  input  wire [1:0]   egi2_row,
  input  wire [7:0]   egi2_wpos,
  input  wire [127:0] egi2_data,
  output wire         igo2_valid,
  output wire         igo2_soc,
  output wire [6:0]   igo2_chan,
  output wire [1:0]   igo2_row,
  output wire [7:0]   igo2_wpos,
  output wire [127:0] igo2_data,
  output wire         ego2_valid,
  output wire         ego2_soc,
  output wire [6:0]   ego2_chan,
  output wire [1:0]   ego2_row,
  output wire [7:0]   ego2_wpos,
  output wire [127:0] ego2_data,

  // port 3
  input  wire         rx_clk_3,
  input  wire         rx_rst_n_3,
  input  wire         tx_clk_3,
  input  wire         tx_rst_n_3,
  input  wire         igi3_valid,
  input  wire         igi3_soc,
  input  wire [6:0]   igi3_chan,
  input  wire [1:0]   igi3_row,
  input  wire [7:0]   igi3_wpos,
  input  wire [127:0] igi3_data,
  input  wire         egi3_valid,
  input  wire         egi3_soc,
  input  wire [6:0]   egi3_chan,
  input  wire [1:0]   egi3_row,
  input  wire [7:0]   egi3_wpos,
  input  wire [127:0] egi3_data,
  output wire         igo3_valid,
  output wire         igo3_soc,
  output wire [6:0]   igo3_chan,
  output wire [1:0]   igo3_row,
  output wire [7:0]   igo3_wpos,
  output wire [127:0] igo3_data,
  output wire         ego3_valid,
  output wire         ego3_soc,
  output wire [6:0]   ego3_chan,
  output wire [1:0]   ego3_row,
  output wire [7:0]   ego3_wpos,
  output wire [127:0] ego3_data,

  // port 4
  input  wire         rx_clk_4,
  input  wire         rx_rst_n_4,
  input  wire         tx_clk_4,
  input  wire         tx_rst_n_4,
  input  wire         igi4_valid,
  input  wire         igi4_soc,
  input  wire [6:0]   igi4_chan,
  input  wire [1:0]   igi4_row,
  input  wire [7:0]   igi4_wpos,
  input  wire [127:0] igi4_data,
  input  wire         egi4_valid,
  input  wire         egi4_soc,
  input  wire [6:0]   egi4_chan,
  input  wire [1:0]   egi4_row,
  input  wire [7:0]   egi4_wpos,
  input  wire [127:0] egi4_data,
  output wire         igo4_valid,
  output wire         igo4_soc,
  output wire [6:0]   igo4_chan,
  output wire [1:0]   igo4_row,
  output wire [7:0]   igo4_wpos,
  output wire [127:0] igo4_data,
  output wire         ego4_valid,
  output wire         ego4_soc,
  output wire [6:0]   ego4_chan,
  output wire [1:0]   ego4_row,
  output wire [7:0]   ego4_wpos,
  output wire [127:0] ego4_data,

  // port 5
  input  wire         rx_clk_5,
  input  wire         rx_rst_n_5,
  input  wire         tx_clk_5,
  input  wire         tx_rst_n_5,
  input  wire         igi5_valid,
  input  wire         igi5_soc,
  input  wire [6:0]   igi5_chan,
  input  wire [1:0]   igi5_row,
  input  wire [7:0]   igi5_wpos,
  input  wire [127:0] igi5_data,
  input  wire         egi5_valid,
  input  wire         egi5_soc,
  input  wire [6:0]   egi5_chan,
  input  wire [1:0]   egi5_row,
  input  wire [7:0]   egi5_wpos,
  input  wire [127:0] egi5_data,
  output wire         igo5_valid,
  output wire         igo5_soc,
  output wire [6:0]   igo5_chan,
  output wire [1:0]   igo5_row,
  output wire [7:0]   igo5_wpos,
  output wire [127:0] igo5_data,
  output wire         ego5_valid,
  output wire         ego5_soc,
  output wire [6:0]   ego5_chan,
  output wire [1:0]   ego5_row,
  output wire [7:0]   ego5_wpos,
  output wire [127:0] ego5_data,

  // port 6
  input  wire         rx_clk_6,
  input  wire         rx_rst_n_6,
  input  wire         tx_clk_6,
  input  wire         tx_rst_n_6,
  input  wire         igi6_valid,
  input  wire         igi6_soc,
  input  wire [6:0]   igi6_chan,
  input  wire [1:0]   igi6_row,
  input  wire [7:0]   igi6_wpos,
  input  wire [127:0] igi6_data,
  input  wire         egi6_valid,
  input  wire         egi6_soc,
  input  wire [6:0]   egi6_chan,
  input  wire [1:0]   egi6_row,
  input  wire [7:0]   egi6_wpos,
  input  wire [127:0] egi6_data,
  output wire         igo6_valid,
  output wire         igo6_soc,
  output wire [6:0]   igo6_chan,
  output wire [1:0]   igo6_row,
  output wire [7:0]   igo6_wpos,
  output wire [127:0] igo6_data,
  output wire         ego6_valid,
  output wire         ego6_soc,
  output wire [6:0]   ego6_chan,
  output wire [1:0]   ego6_row,
  output wire [7:0]   ego6_wpos,
  output wire [127:0] ego6_data,

  // port 7
  input  wire         rx_clk_7,
  input  wire         rx_rst_n_7,
  input  wire         tx_clk_7,
  input  wire         tx_rst_n_7,
  input  wire         igi7_valid,
  input  wire         igi7_soc,
  input  wire [6:0]   igi7_chan,
  input  wire [1:0]   igi7_row,
  input  wire [7:0]   igi7_wpos,
  input  wire [127:0] igi7_data,
  input  wire         egi7_valid,
  input  wire         egi7_soc,
  input  wire [6:0]   egi7_chan,
  input  wire [1:0]   egi7_row,
  input  wire [7:0]   egi7_wpos,
  input  wire [127:0] egi7_data,
  output wire         igo7_valid,
  output wire         igo7_soc,
  output wire [6:0]   igo7_chan,
  output wire [1:0]   igo7_row,
  output wire [7:0]   igo7_wpos,
  output wire [127:0] igo7_data,
  output wire         ego7_valid,
  output wire         ego7_soc,
  output wire [6:0]   ego7_chan,
  output wire [1:0]   ego7_row,
  output wire [7:0]   ego7_wpos,
  output wire [127:0] ego7_data
);

  // reg_clk domain
  wire reg_root;
  wire reg_rst_sync_n;

  clk_mux u_reg_clk_mux (
    .func_clk (reg_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (reg_root)
  );

  rst_sync u_reg_rst_sync (
    .clk      (reg_root),
    .rst_n_raw(reg_rst_n),
    .test_mode(test_mode),
    .rst_n    (reg_rst_sync_n)
  );

  // register bus, broadcast east from reg_if
  wire          bus_start;
  wire          bus_load;
  wire          bus_cmd;
  wire          bus_cut_read;
  wire          bus_cut_clear;
  wire [2:0]    bus_port;
  wire [1:0]    bus_lane;
  wire          bus_wr;
  wire [11:0]   bus_addr;
  wire [31:0]   bus_wdata;
  wire [1:0]    epoch;
  wire [7:0]    rx_up;
  wire [7:0]    rx_ready;
  wire [7:0]    tx_ready;
  wire          alarm_clear;
  wire          mask_write;
  wire [2:0]    alarm_port;
  wire [6:0]    alarm_near;
  wire [6:0]    alarm_far;
  wire [119:0]  alarm;
  wire [119:0]  alarm_mask;

  // read bus, from the east end through every crossing and PM slice to reg_if
  wire [31:0]   read_xing7;
  wire          valid_xing7;
  wire          done_xing7;
  wire          fail_xing7;
  wire [31:0]   read_slice3;
  wire          valid_slice3;
  wire          done_slice3;
  wire          fail_slice3;
  wire [31:0]   read_xing6;
  wire          valid_xing6;
  wire          done_xing6;
  wire          fail_xing6;
  wire [31:0]   read_xing5;
  wire          valid_xing5;
  wire          done_xing5;
  wire          fail_xing5;
  wire [31:0]   read_slice2;
  wire          valid_slice2;
  wire          done_slice2;
  wire          fail_slice2;
  wire [31:0]   read_xing4;
  wire          valid_xing4;
  wire          done_xing4;
  wire          fail_xing4;
  wire [31:0]   read_xing3;
  wire          valid_xing3;
  wire          done_xing3;
  wire          fail_xing3;
  wire [31:0]   read_slice1;
  wire          valid_slice1;
  wire          done_slice1;
  wire          fail_slice1;
  wire [31:0]   read_xing2;
  wire          valid_xing2;
  wire          done_xing2;
  wire          fail_xing2;
  wire [31:0]   read_xing1;
  wire          valid_xing1;
  wire          done_xing1;
  wire          fail_xing1;
  wire [31:0]   read_slice0;
  wire          valid_slice0;
  wire          done_slice0;
  wire          fail_slice0;
  wire [31:0]   read_xing0;
  wire          valid_xing0;
  wire          done_xing0;
  wire          fail_xing0;

  reg_if u_reg_if (
    .clk          (reg_root),
    .rst_n        (reg_rst_sync_n),
    .scan_en      (scan_en),
    .mgmt_req     (mgmt_req),
    .mgmt_wr      (mgmt_wr),
    .mgmt_addr    (mgmt_addr),
    .mgmt_wdata   (mgmt_wdata),
    .mgmt_tick    (mgmt_tick),
    .mgmt_ack     (mgmt_ack),
    .mgmt_rdata   (mgmt_rdata),
    .bus_start    (bus_start),
    .bus_load     (bus_load),
    .bus_cmd      (bus_cmd),
    .bus_cut_read (bus_cut_read),
    .bus_cut_clear(bus_cut_clear),
    .bus_port     (bus_port),
    .bus_lane     (bus_lane),
    .bus_wr       (bus_wr),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .epoch        (epoch),
    .rx_ready     (rx_ready),
    .tx_ready     (tx_ready),
    .read_data    (read_xing0),
    .read_valid   (valid_xing0),
    .read_done    (done_xing0),
    .read_fail    (fail_xing0),
    .alarm_clear  (alarm_clear),
    .mask_write   (mask_write),
    .alarm_port   (alarm_port),
    .alarm_near   (alarm_near),
    .alarm_far    (alarm_far),
    .alarm        (alarm),
    .alarm_mask   (alarm_mask)
  );

  // alarm summary
  wire [3:0]  event_valid;
  wire [3:0]  event_odd;
  wire [27:0] event_near;
  wire [27:0] event_far;

  alarm_summary u_alarm_summary (
    .clk        (reg_root),
    .rst_n      (reg_rst_sync_n),
    .event_valid(event_valid),
    .event_odd  (event_odd),
    .event_near (event_near),
    .event_far  (event_far),
    .alarm_clear(alarm_clear),
    .mask_write (mask_write),
    .write_port (alarm_port),
    .write_near (alarm_near),
    .write_far  (alarm_far),
    .alarm      (alarm),
    .alarm_mask (alarm_mask),
    .irq        (mgmt_irq)
  );

  // chains of the top's own reg_clk tree are stitched in the layout
  assign scan_out_32 = 1'b0;
  assign scan_out_33 = 1'b0;

  // port 0
  wire         rx_root_0;
  wire         tx_root_0;
  wire         skc_ce_0;
  wire         skc_we_0;
  wire [7:0]   skc_addr_0;
  wire [127:0] skc_wdata_0;
  wire [127:0] skc_rdata_0;
  wire         src_ce_0;
  wire         src_we_0;
  wire [6:0]   src_addr_0;
  wire [63:0]  src_wdata_0;
  wire [63:0]  src_rdata_0;
  wire         bwt_wen_0;
  wire [6:0]   bwt_waddr_0;
  wire [63:0]  bwt_wdata_0;
  wire         bwt_ren_0;
  wire [6:0]   bwt_raddr_0;
  wire [63:0]  bwt_rdata_0;
  wire         rga_rx_req_0;
  wire         rga_rx_wr_0;
  wire [11:0]  rga_rx_addr_0;
  wire [127:0] rga_rx_wdata_0;
  wire         rga_rx_ack_0;
  wire [127:0] rga_rx_rdata_0;
  wire         rga_rx_ready_0;
  wire         rga_tx_req_0;
  wire         rga_tx_wr_0;
  wire [11:0]  rga_tx_addr_0;
  wire [63:0]  rga_tx_wdata_0;
  wire         rga_tx_ack_0;
  wire [63:0]  rga_tx_rdata_0;
  wire         rga_tx_ready_0;
  wire         pme_req_0;
  wire [34:0]  pme_rec_0;
  wire         pme_backlog_0;
  wire         pme_ack_0;

  clk_mux u_rx_clk_mux0 (
    .func_clk (rx_clk_0),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (rx_root_0)
  );

  clk_mux u_tx_clk_mux0 (
    .func_clk (tx_clk_0),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (tx_root_0)
  );

  ohp_port u_port0 (
    .rx_clk       (rx_root_0),
    .rx_rst_n     (rx_rst_n_0),
    .tx_clk       (tx_root_0),
    .tx_rst_n     (tx_rst_n_0),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      ({scan_in_3, scan_in_2, scan_in_1, scan_in_0}),
    .scan_out     ({scan_out_3, scan_out_2, scan_out_1, scan_out_0}),
    .igi_valid    (igi0_valid),
    .igi_soc      (igi0_soc),
    .igi_chan     (igi0_chan),
    .igi_row      (igi0_row),
    .igi_wpos     (igi0_wpos),
    .igi_data     (igi0_data),
    .igo_valid    (igo0_valid),
    .igo_soc      (igo0_soc),
    .igo_chan     (igo0_chan),
    .igo_row      (igo0_row),
    .igo_wpos     (igo0_wpos),
    .igo_data     (igo0_data),
    .egi_valid    (egi0_valid),
    .egi_soc      (egi0_soc),
    .egi_chan     (egi0_chan),
    .egi_row      (egi0_row),
    .egi_wpos     (egi0_wpos),
    .egi_data     (egi0_data),
    .ego_valid    (ego0_valid),
    .ego_soc      (ego0_soc),
    .ego_chan     (ego0_chan),
    .ego_row      (ego0_row),
    .ego_wpos     (ego0_wpos),
    .ego_data     (ego0_data),
    .skc_ce       (skc_ce_0),
    .skc_we       (skc_we_0),
    .skc_addr     (skc_addr_0),
    .skc_wdata    (skc_wdata_0),
    .skc_rdata    (skc_rdata_0),
    .src_ce       (src_ce_0),
    .src_we       (src_we_0),
    .src_addr     (src_addr_0),
    .src_wdata    (src_wdata_0),
    .src_rdata    (src_rdata_0),
    .bwt_wen      (bwt_wen_0),
    .bwt_waddr    (bwt_waddr_0),
    .bwt_wdata    (bwt_wdata_0),
    .bwt_ren      (bwt_ren_0),
    .bwt_raddr    (bwt_raddr_0),
    .bwt_rdata    (bwt_rdata_0),
    .rga_rx_req   (rga_rx_req_0),
    .rga_rx_wr    (rga_rx_wr_0),
    .rga_rx_addr  (rga_rx_addr_0),
    .rga_rx_wdata (rga_rx_wdata_0),
    .rga_rx_ack   (rga_rx_ack_0),
    .rga_rx_rdata (rga_rx_rdata_0),
    .rga_rx_ready (rga_rx_ready_0),
    .rga_tx_req   (rga_tx_req_0),
    .rga_tx_wr    (rga_tx_wr_0),
    .rga_tx_addr  (rga_tx_addr_0),
    .rga_tx_wdata (rga_tx_wdata_0),
    .rga_tx_ack   (rga_tx_ack_0),
    .rga_tx_rdata (rga_tx_rdata_0),
    .rga_tx_ready (rga_tx_ready_0),
    .rga_reg_ready(reg_rst_sync_n),
    .pme_req      (pme_req_0),
    .pme_rec      (pme_rec_0),
    .pme_backlog  (pme_backlog_0),
    .pme_ack      (pme_ack_0)
  );

  sink_ctx_ram u_sink_ctx0 (
    .clk  (rx_root_0),
    .ce   (skc_ce_0),
    .we   (skc_we_0),
    .addr (skc_addr_0),
    .wdata(skc_wdata_0),
    .rdata(skc_rdata_0)
  );

  src_ctx_ram u_src_ctx0 (
    .clk  (tx_root_0),
    .ce   (src_ce_0),
    .we   (src_we_0),
    .addr (src_addr_0),
    .wdata(src_wdata_0),
    .rdata(src_rdata_0)
  );

  bwd_tbl_ram u_bwd_tbl0 (
    .wclk (rx_root_0),
    .wen  (bwt_wen_0),
    .waddr(bwt_waddr_0),
    .wdata(bwt_wdata_0),
    .rclk (tx_root_0),
    .ren  (bwt_ren_0),
    .raddr(bwt_raddr_0),
    .rdata(bwt_rdata_0)
  );

  reg_xing #(
    .PORT(3'd0)
  ) u_reg_xing0 (
    .clk         (reg_root),
    .rst_n       (reg_rst_sync_n),
    .scan_en     (scan_en),
    .bus_start   (bus_start),
    .bus_load    (bus_load),
    .bus_port    (bus_port),
    .bus_lane    (bus_lane),
    .bus_wr      (bus_wr),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .rx_up       (rx_up[0]),
    .rx_ready    (rx_ready[0]),
    .tx_ready    (tx_ready[0]),
    .read_in     (read_slice0),
    .valid_in    (valid_slice0),
    .done_in     (done_slice0),
    .fail_in     (fail_slice0),
    .read_out    (read_xing0),
    .valid_out   (valid_xing0),
    .done_out    (done_xing0),
    .fail_out    (fail_xing0),
    .rga_rx_req  (rga_rx_req_0),
    .rga_rx_wr   (rga_rx_wr_0),
    .rga_rx_addr (rga_rx_addr_0),
    .rga_rx_wdata(rga_rx_wdata_0),
    .rga_rx_ack  (rga_rx_ack_0),
    .rga_rx_rdata(rga_rx_rdata_0),
    .rga_rx_ready(rga_rx_ready_0),
    .rga_tx_req  (rga_tx_req_0),
    .rga_tx_wr   (rga_tx_wr_0),
    .rga_tx_addr (rga_tx_addr_0),
    .rga_tx_wdata(rga_tx_wdata_0),
    .rga_tx_ack  (rga_tx_ack_0),
    .rga_tx_rdata(rga_tx_rdata_0),
    .rga_tx_ready(rga_tx_ready_0)
  );

  // port 1
  wire         rx_root_1;
  wire         tx_root_1;
  wire         skc_ce_1;
  wire         skc_we_1;
  wire [7:0]   skc_addr_1;
  wire [127:0] skc_wdata_1;
  wire [127:0] skc_rdata_1;
  wire         src_ce_1;
  wire         src_we_1;
  wire [6:0]   src_addr_1;
  wire [63:0]  src_wdata_1;
  wire [63:0]  src_rdata_1;
  wire         bwt_wen_1;
  wire [6:0]   bwt_waddr_1;
  wire [63:0]  bwt_wdata_1;
  wire         bwt_ren_1;
  wire [6:0]   bwt_raddr_1;
  wire [63:0]  bwt_rdata_1;
  wire         rga_rx_req_1;
  wire         rga_rx_wr_1;
  wire [11:0]  rga_rx_addr_1;
  wire [127:0] rga_rx_wdata_1;
  wire         rga_rx_ack_1;
  wire [127:0] rga_rx_rdata_1;
  wire         rga_rx_ready_1;
  wire         rga_tx_req_1;
  wire         rga_tx_wr_1;
  wire [11:0]  rga_tx_addr_1;
  wire [63:0]  rga_tx_wdata_1;
  wire         rga_tx_ack_1;
  wire [63:0]  rga_tx_rdata_1;
  wire         rga_tx_ready_1;
  wire         pme_req_1;
  wire [34:0]  pme_rec_1;
  wire         pme_backlog_1;
  wire         pme_ack_1;

  clk_mux u_rx_clk_mux1 (
    .func_clk (rx_clk_1),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (rx_root_1)
  );

  clk_mux u_tx_clk_mux1 (
    .func_clk (tx_clk_1),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (tx_root_1)
  );

  ohp_port u_port1 (
    .rx_clk       (rx_root_1),
    .rx_rst_n     (rx_rst_n_1),
    .tx_clk       (tx_root_1),
    .tx_rst_n     (tx_rst_n_1),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      ({scan_in_7, scan_in_6, scan_in_5, scan_in_4}),
    .scan_out     ({scan_out_7, scan_out_6, scan_out_5, scan_out_4}),
    .igi_valid    (igi1_valid),
    .igi_soc      (igi1_soc),
    .igi_chan     (igi1_chan),
    .igi_row      (igi1_row),
    .igi_wpos     (igi1_wpos),
    .igi_data     (igi1_data),
    .igo_valid    (igo1_valid),
    .igo_soc      (igo1_soc),
    .igo_chan     (igo1_chan),
    .igo_row      (igo1_row),
    .igo_wpos     (igo1_wpos),
    .igo_data     (igo1_data),
    .egi_valid    (egi1_valid),
    .egi_soc      (egi1_soc),
    .egi_chan     (egi1_chan),
    .egi_row      (egi1_row),
    .egi_wpos     (egi1_wpos),
    .egi_data     (egi1_data),
    .ego_valid    (ego1_valid),
    .ego_soc      (ego1_soc),
    .ego_chan     (ego1_chan),
    .ego_row      (ego1_row),
    .ego_wpos     (ego1_wpos),
    .ego_data     (ego1_data),
    .skc_ce       (skc_ce_1),
    .skc_we       (skc_we_1),
    .skc_addr     (skc_addr_1),
    .skc_wdata    (skc_wdata_1),
    .skc_rdata    (skc_rdata_1),
    .src_ce       (src_ce_1),
    .src_we       (src_we_1),
    .src_addr     (src_addr_1),
    .src_wdata    (src_wdata_1),
    .src_rdata    (src_rdata_1),
    .bwt_wen      (bwt_wen_1),
    .bwt_waddr    (bwt_waddr_1),
    .bwt_wdata    (bwt_wdata_1),
    .bwt_ren      (bwt_ren_1),
    .bwt_raddr    (bwt_raddr_1),
    .bwt_rdata    (bwt_rdata_1),
    .rga_rx_req   (rga_rx_req_1),
    .rga_rx_wr    (rga_rx_wr_1),
    .rga_rx_addr  (rga_rx_addr_1),
    .rga_rx_wdata (rga_rx_wdata_1),
    .rga_rx_ack   (rga_rx_ack_1),
    .rga_rx_rdata (rga_rx_rdata_1),
    .rga_rx_ready (rga_rx_ready_1),
    .rga_tx_req   (rga_tx_req_1),
    .rga_tx_wr    (rga_tx_wr_1),
    .rga_tx_addr  (rga_tx_addr_1),
    .rga_tx_wdata (rga_tx_wdata_1),
    .rga_tx_ack   (rga_tx_ack_1),
    .rga_tx_rdata (rga_tx_rdata_1),
    .rga_tx_ready (rga_tx_ready_1),
    .rga_reg_ready(reg_rst_sync_n),
    .pme_req      (pme_req_1),
    .pme_rec      (pme_rec_1),
    .pme_backlog  (pme_backlog_1),
    .pme_ack      (pme_ack_1)
  );

  sink_ctx_ram u_sink_ctx1 (
    .clk  (rx_root_1),
    .ce   (skc_ce_1),
    .we   (skc_we_1),
    .addr (skc_addr_1),
    .wdata(skc_wdata_1),
    .rdata(skc_rdata_1)
  );

  src_ctx_ram u_src_ctx1 (
    .clk  (tx_root_1),
    .ce   (src_ce_1),
    .we   (src_we_1),
    .addr (src_addr_1),
    .wdata(src_wdata_1),
    .rdata(src_rdata_1)
  );

  bwd_tbl_ram u_bwd_tbl1 (
    .wclk (rx_root_1),
    .wen  (bwt_wen_1),
    .waddr(bwt_waddr_1),
    .wdata(bwt_wdata_1),
    .rclk (tx_root_1),
    .ren  (bwt_ren_1),
    .raddr(bwt_raddr_1),
    .rdata(bwt_rdata_1)
  );

  reg_xing #(
    .PORT(3'd1)
  ) u_reg_xing1 (
    .clk         (reg_root),
    .rst_n       (reg_rst_sync_n),
    .scan_en     (scan_en),
    .bus_start   (bus_start),
    .bus_load    (bus_load),
    .bus_port    (bus_port),
    .bus_lane    (bus_lane),
    .bus_wr      (bus_wr),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .rx_up       (rx_up[1]),
    .rx_ready    (rx_ready[1]),
    .tx_ready    (tx_ready[1]),
    .read_in     (read_xing2),
    .valid_in    (valid_xing2),
    .done_in     (done_xing2),
    .fail_in     (fail_xing2),
    .read_out    (read_xing1),
    .valid_out   (valid_xing1),
    .done_out    (done_xing1),
    .fail_out    (fail_xing1),
    .rga_rx_req  (rga_rx_req_1),
    .rga_rx_wr   (rga_rx_wr_1),
    .rga_rx_addr (rga_rx_addr_1),
    .rga_rx_wdata(rga_rx_wdata_1),
    .rga_rx_ack  (rga_rx_ack_1),
    .rga_rx_rdata(rga_rx_rdata_1),
    .rga_rx_ready(rga_rx_ready_1),
    .rga_tx_req  (rga_tx_req_1),
    .rga_tx_wr   (rga_tx_wr_1),
    .rga_tx_addr (rga_tx_addr_1),
    .rga_tx_wdata(rga_tx_wdata_1),
    .rga_tx_ack  (rga_tx_ack_1),
    .rga_tx_rdata(rga_tx_rdata_1),
    .rga_tx_ready(rga_tx_ready_1)
  );

  // PM bank 0, ports 0 and 1
  wire         bank_ce_0;
  wire         bank_we_0;
  wire [7:0]   bank_addr_0;
  wire [255:0] bank_wdata_0;
  wire [255:0] bank_rdata_0;

  pm_slice #(
    .BANK(2'd0)
  ) u_pm_slice0 (
    .clk          (reg_root),
    .rst_n        (reg_rst_sync_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .epoch        (epoch),
    .bus_cmd      (bus_cmd),
    .bus_cut_read (bus_cut_read),
    .bus_cut_clear(bus_cut_clear),
    .bus_port     (bus_port),
    .bus_chan     (bus_wdata[6:0]),
    .read_in      (read_xing1),
    .valid_in     (valid_xing1),
    .done_in      (done_xing1),
    .fail_in      (fail_xing1),
    .read_out     (read_slice0),
    .valid_out    (valid_slice0),
    .done_out     (done_slice0),
    .fail_out     (fail_slice0),
    .alarm_valid  (event_valid[0]),
    .alarm_odd    (event_odd[0]),
    .alarm_near   (event_near[6:0]),
    .alarm_far    (event_far[6:0]),
    .pme_req      ({pme_req_1, pme_req_0}),
    .pme_rec      ({pme_rec_1, pme_rec_0}),
    .pme_backlog  ({pme_backlog_1, pme_backlog_0}),
    .rx_up        (rx_up[1:0]),
    .pme_ack      ({pme_ack_1, pme_ack_0}),
    .bank_ce      (bank_ce_0),
    .bank_we      (bank_we_0),
    .bank_addr    (bank_addr_0),
    .bank_wdata   (bank_wdata_0),
    .bank_rdata   (bank_rdata_0)
  );

  pm_bank_ram u_pm_bank0 (
    .clk  (reg_root),
    .ce   (bank_ce_0),
    .we   (bank_we_0),
    .addr (bank_addr_0),
    .wdata(bank_wdata_0),
    .rdata(bank_rdata_0)
  );

  // port 2
  wire         rx_root_2;
  wire         tx_root_2;
  wire         skc_ce_2;
  wire         skc_we_2;
  wire [7:0]   skc_addr_2;
  wire [127:0] skc_wdata_2;
  wire [127:0] skc_rdata_2;
  wire         src_ce_2;
  wire         src_we_2;
  wire [6:0]   src_addr_2;
  wire [63:0]  src_wdata_2;
  wire [63:0]  src_rdata_2;
  wire         bwt_wen_2;
  wire [6:0]   bwt_waddr_2;
  wire [63:0]  bwt_wdata_2;
  wire         bwt_ren_2;
  wire [6:0]   bwt_raddr_2;
  wire [63:0]  bwt_rdata_2;
  wire         rga_rx_req_2;
  wire         rga_rx_wr_2;
  wire [11:0]  rga_rx_addr_2;
  wire [127:0] rga_rx_wdata_2;
  wire         rga_rx_ack_2;
  wire [127:0] rga_rx_rdata_2;
  wire         rga_rx_ready_2;
  wire         rga_tx_req_2;
  wire         rga_tx_wr_2;
  wire [11:0]  rga_tx_addr_2;
  wire [63:0]  rga_tx_wdata_2;
  wire         rga_tx_ack_2;
  wire [63:0]  rga_tx_rdata_2;
  wire         rga_tx_ready_2;
  wire         pme_req_2;
  wire [34:0]  pme_rec_2;
  wire         pme_backlog_2;
  wire         pme_ack_2;

  clk_mux u_rx_clk_mux2 (
    .func_clk (rx_clk_2),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (rx_root_2)
  );

  clk_mux u_tx_clk_mux2 (
    .func_clk (tx_clk_2),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (tx_root_2)
  );

  ohp_port u_port2 (
    .rx_clk       (rx_root_2),
    .rx_rst_n     (rx_rst_n_2),
    .tx_clk       (tx_root_2),
    .tx_rst_n     (tx_rst_n_2),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      ({scan_in_11, scan_in_10, scan_in_9, scan_in_8}),
    .scan_out     ({scan_out_11, scan_out_10, scan_out_9, scan_out_8}),
    .igi_valid    (igi2_valid),
    .igi_soc      (igi2_soc),
    .igi_chan     (igi2_chan),
    .igi_row      (igi2_row),
    .igi_wpos     (igi2_wpos),
    .igi_data     (igi2_data),
    .igo_valid    (igo2_valid),
    .igo_soc      (igo2_soc),
    .igo_chan     (igo2_chan),
    .igo_row      (igo2_row),
    .igo_wpos     (igo2_wpos),
    .igo_data     (igo2_data),
    .egi_valid    (egi2_valid),
    .egi_soc      (egi2_soc),
    .egi_chan     (egi2_chan),
    .egi_row      (egi2_row),
    .egi_wpos     (egi2_wpos),
    .egi_data     (egi2_data),
    .ego_valid    (ego2_valid),
    .ego_soc      (ego2_soc),
    .ego_chan     (ego2_chan),
    .ego_row      (ego2_row),
    .ego_wpos     (ego2_wpos),
    .ego_data     (ego2_data),
    .skc_ce       (skc_ce_2),
    .skc_we       (skc_we_2),
    .skc_addr     (skc_addr_2),
    .skc_wdata    (skc_wdata_2),
    .skc_rdata    (skc_rdata_2),
    .src_ce       (src_ce_2),
    .src_we       (src_we_2),
    .src_addr     (src_addr_2),
    .src_wdata    (src_wdata_2),
    .src_rdata    (src_rdata_2),
    .bwt_wen      (bwt_wen_2),
    .bwt_waddr    (bwt_waddr_2),
    .bwt_wdata    (bwt_wdata_2),
    .bwt_ren      (bwt_ren_2),
    .bwt_raddr    (bwt_raddr_2),
    .bwt_rdata    (bwt_rdata_2),
    .rga_rx_req   (rga_rx_req_2),
    .rga_rx_wr    (rga_rx_wr_2),
    .rga_rx_addr  (rga_rx_addr_2),
    .rga_rx_wdata (rga_rx_wdata_2),
    .rga_rx_ack   (rga_rx_ack_2),
    .rga_rx_rdata (rga_rx_rdata_2),
    .rga_rx_ready (rga_rx_ready_2),
    .rga_tx_req   (rga_tx_req_2),
    .rga_tx_wr    (rga_tx_wr_2),
    .rga_tx_addr  (rga_tx_addr_2),
    .rga_tx_wdata (rga_tx_wdata_2),
    .rga_tx_ack   (rga_tx_ack_2),
    .rga_tx_rdata (rga_tx_rdata_2),
    .rga_tx_ready (rga_tx_ready_2),
    .rga_reg_ready(reg_rst_sync_n),
    .pme_req      (pme_req_2),
    .pme_rec      (pme_rec_2),
    .pme_backlog  (pme_backlog_2),
    .pme_ack      (pme_ack_2)
  );

  sink_ctx_ram u_sink_ctx2 (
    .clk  (rx_root_2),
    .ce   (skc_ce_2),
    .we   (skc_we_2),
    .addr (skc_addr_2),
    .wdata(skc_wdata_2),
    .rdata(skc_rdata_2)
  );

  src_ctx_ram u_src_ctx2 (
    .clk  (tx_root_2),
    .ce   (src_ce_2),
    .we   (src_we_2),
    .addr (src_addr_2),
    .wdata(src_wdata_2),
    .rdata(src_rdata_2)
  );

  bwd_tbl_ram u_bwd_tbl2 (
    .wclk (rx_root_2),
    .wen  (bwt_wen_2),
    .waddr(bwt_waddr_2),
    .wdata(bwt_wdata_2),
    .rclk (tx_root_2),
    .ren  (bwt_ren_2),
    .raddr(bwt_raddr_2),
    .rdata(bwt_rdata_2)
  );

  reg_xing #(
    .PORT(3'd2)
  ) u_reg_xing2 (
    .clk         (reg_root),
    .rst_n       (reg_rst_sync_n),
    .scan_en     (scan_en),
    .bus_start   (bus_start),
    .bus_load    (bus_load),
    .bus_port    (bus_port),
    .bus_lane    (bus_lane),
    .bus_wr      (bus_wr),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .rx_up       (rx_up[2]),
    .rx_ready    (rx_ready[2]),
    .tx_ready    (tx_ready[2]),
    .read_in     (read_slice1),
    .valid_in    (valid_slice1),
    .done_in     (done_slice1),
    .fail_in     (fail_slice1),
    .read_out    (read_xing2),
    .valid_out   (valid_xing2),
    .done_out    (done_xing2),
    .fail_out    (fail_xing2),
    .rga_rx_req  (rga_rx_req_2),
    .rga_rx_wr   (rga_rx_wr_2),
    .rga_rx_addr (rga_rx_addr_2),
    .rga_rx_wdata(rga_rx_wdata_2),
    .rga_rx_ack  (rga_rx_ack_2),
    .rga_rx_rdata(rga_rx_rdata_2),
    .rga_rx_ready(rga_rx_ready_2),
    .rga_tx_req  (rga_tx_req_2),
    .rga_tx_wr   (rga_tx_wr_2),
    .rga_tx_addr (rga_tx_addr_2),
    .rga_tx_wdata(rga_tx_wdata_2),
    .rga_tx_ack  (rga_tx_ack_2),
    .rga_tx_rdata(rga_tx_rdata_2),
    .rga_tx_ready(rga_tx_ready_2)
  );

  // port 3
  wire         rx_root_3;
  wire         tx_root_3;
  wire         skc_ce_3;
  wire         skc_we_3;
  wire [7:0]   skc_addr_3;
  wire [127:0] skc_wdata_3;
  wire [127:0] skc_rdata_3;
  wire         src_ce_3;
  wire         src_we_3;
  wire [6:0]   src_addr_3;
  wire [63:0]  src_wdata_3;
  wire [63:0]  src_rdata_3;
  wire         bwt_wen_3;
  wire [6:0]   bwt_waddr_3;
  wire [63:0]  bwt_wdata_3;
  wire         bwt_ren_3;
  wire [6:0]   bwt_raddr_3;
  wire [63:0]  bwt_rdata_3;
  wire         rga_rx_req_3;
  wire         rga_rx_wr_3;
  wire [11:0]  rga_rx_addr_3;
  wire [127:0] rga_rx_wdata_3;
  wire         rga_rx_ack_3;
  wire [127:0] rga_rx_rdata_3;
  wire         rga_rx_ready_3;
  wire         rga_tx_req_3;
  wire         rga_tx_wr_3;
  wire [11:0]  rga_tx_addr_3;
  wire [63:0]  rga_tx_wdata_3;
  wire         rga_tx_ack_3;
  wire [63:0]  rga_tx_rdata_3;
  wire         rga_tx_ready_3;
  wire         pme_req_3;
  wire [34:0]  pme_rec_3;
  wire         pme_backlog_3;
  wire         pme_ack_3;

  clk_mux u_rx_clk_mux3 (
    .func_clk (rx_clk_3),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (rx_root_3)
  );

  clk_mux u_tx_clk_mux3 (
    .func_clk (tx_clk_3),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (tx_root_3)
  );

  ohp_port u_port3 (
    .rx_clk       (rx_root_3),
    .rx_rst_n     (rx_rst_n_3),
    .tx_clk       (tx_root_3),
    .tx_rst_n     (tx_rst_n_3),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      ({scan_in_15, scan_in_14, scan_in_13, scan_in_12}),
    .scan_out     ({scan_out_15, scan_out_14, scan_out_13, scan_out_12}),
    .igi_valid    (igi3_valid),
    .igi_soc      (igi3_soc),
    .igi_chan     (igi3_chan),
    .igi_row      (igi3_row),
    .igi_wpos     (igi3_wpos),
    .igi_data     (igi3_data),
    .igo_valid    (igo3_valid),
    .igo_soc      (igo3_soc),
    .igo_chan     (igo3_chan),
    .igo_row      (igo3_row),
    .igo_wpos     (igo3_wpos),
    .igo_data     (igo3_data),
    .egi_valid    (egi3_valid),
    .egi_soc      (egi3_soc),
    .egi_chan     (egi3_chan),
    .egi_row      (egi3_row),
    .egi_wpos     (egi3_wpos),
    .egi_data     (egi3_data),
    .ego_valid    (ego3_valid),
    .ego_soc      (ego3_soc),
    .ego_chan     (ego3_chan),
    .ego_row      (ego3_row),
    .ego_wpos     (ego3_wpos),
    .ego_data     (ego3_data),
    .skc_ce       (skc_ce_3),
    .skc_we       (skc_we_3),
    .skc_addr     (skc_addr_3),
    .skc_wdata    (skc_wdata_3),
    .skc_rdata    (skc_rdata_3),
    .src_ce       (src_ce_3),
    .src_we       (src_we_3),
    .src_addr     (src_addr_3),
    .src_wdata    (src_wdata_3),
    .src_rdata    (src_rdata_3),
    .bwt_wen      (bwt_wen_3),
    .bwt_waddr    (bwt_waddr_3),
    .bwt_wdata    (bwt_wdata_3),
    .bwt_ren      (bwt_ren_3),
    .bwt_raddr    (bwt_raddr_3),
    .bwt_rdata    (bwt_rdata_3),
    .rga_rx_req   (rga_rx_req_3),
    .rga_rx_wr    (rga_rx_wr_3),
    .rga_rx_addr  (rga_rx_addr_3),
    .rga_rx_wdata (rga_rx_wdata_3),
    .rga_rx_ack   (rga_rx_ack_3),
    .rga_rx_rdata (rga_rx_rdata_3),
    .rga_rx_ready (rga_rx_ready_3),
    .rga_tx_req   (rga_tx_req_3),
    .rga_tx_wr    (rga_tx_wr_3),
    .rga_tx_addr  (rga_tx_addr_3),
    .rga_tx_wdata (rga_tx_wdata_3),
    .rga_tx_ack   (rga_tx_ack_3),
    .rga_tx_rdata (rga_tx_rdata_3),
    .rga_tx_ready (rga_tx_ready_3),
    .rga_reg_ready(reg_rst_sync_n),
    .pme_req      (pme_req_3),
    .pme_rec      (pme_rec_3),
    .pme_backlog  (pme_backlog_3),
    .pme_ack      (pme_ack_3)
  );

  sink_ctx_ram u_sink_ctx3 (
    .clk  (rx_root_3),
    .ce   (skc_ce_3),
    .we   (skc_we_3),
    .addr (skc_addr_3),
    .wdata(skc_wdata_3),
    .rdata(skc_rdata_3)
  );

  src_ctx_ram u_src_ctx3 (
    .clk  (tx_root_3),
    .ce   (src_ce_3),
    .we   (src_we_3),
    .addr (src_addr_3),
    .wdata(src_wdata_3),
    .rdata(src_rdata_3)
  );

  bwd_tbl_ram u_bwd_tbl3 (
    .wclk (rx_root_3),
    .wen  (bwt_wen_3),
    .waddr(bwt_waddr_3),
    .wdata(bwt_wdata_3),
    .rclk (tx_root_3),
    .ren  (bwt_ren_3),
    .raddr(bwt_raddr_3),
    .rdata(bwt_rdata_3)
  );

  reg_xing #(
    .PORT(3'd3)
  ) u_reg_xing3 (
    .clk         (reg_root),
    .rst_n       (reg_rst_sync_n),
    .scan_en     (scan_en),
    .bus_start   (bus_start),
    .bus_load    (bus_load),
    .bus_port    (bus_port),
    .bus_lane    (bus_lane),
    .bus_wr      (bus_wr),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .rx_up       (rx_up[3]),
    .rx_ready    (rx_ready[3]),
    .tx_ready    (tx_ready[3]),
    .read_in     (read_xing4),
    .valid_in    (valid_xing4),
    .done_in     (done_xing4),
    .fail_in     (fail_xing4),
    .read_out    (read_xing3),
    .valid_out   (valid_xing3),
    .done_out    (done_xing3),
    .fail_out    (fail_xing3),
    .rga_rx_req  (rga_rx_req_3),
    .rga_rx_wr   (rga_rx_wr_3),
    .rga_rx_addr (rga_rx_addr_3),
    .rga_rx_wdata(rga_rx_wdata_3),
    .rga_rx_ack  (rga_rx_ack_3),
    .rga_rx_rdata(rga_rx_rdata_3),
    .rga_rx_ready(rga_rx_ready_3),
    .rga_tx_req  (rga_tx_req_3),
    .rga_tx_wr   (rga_tx_wr_3),
    .rga_tx_addr (rga_tx_addr_3),
    .rga_tx_wdata(rga_tx_wdata_3),
    .rga_tx_ack  (rga_tx_ack_3),
    .rga_tx_rdata(rga_tx_rdata_3),
    .rga_tx_ready(rga_tx_ready_3)
  );

  // PM bank 1, ports 2 and 3
  wire         bank_ce_1;
  wire         bank_we_1;
  wire [7:0]   bank_addr_1;
  wire [255:0] bank_wdata_1;
  wire [255:0] bank_rdata_1;

  pm_slice #(
    .BANK(2'd1)
  ) u_pm_slice1 (
    .clk          (reg_root),
    .rst_n        (reg_rst_sync_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .epoch        (epoch),
    .bus_cmd      (bus_cmd),
    .bus_cut_read (bus_cut_read),
    .bus_cut_clear(bus_cut_clear),
    .bus_port     (bus_port),
    .bus_chan     (bus_wdata[6:0]),
    .read_in      (read_xing3),
    .valid_in     (valid_xing3),
    .done_in      (done_xing3),
    .fail_in      (fail_xing3),
    .read_out     (read_slice1),
    .valid_out    (valid_slice1),
    .done_out     (done_slice1),
    .fail_out     (fail_slice1),
    .alarm_valid  (event_valid[1]),
    .alarm_odd    (event_odd[1]),
    .alarm_near   (event_near[13:7]),
    .alarm_far    (event_far[13:7]),
    .pme_req      ({pme_req_3, pme_req_2}),
    .pme_rec      ({pme_rec_3, pme_rec_2}),
    .pme_backlog  ({pme_backlog_3, pme_backlog_2}),
    .rx_up        (rx_up[3:2]),
    .pme_ack      ({pme_ack_3, pme_ack_2}),
    .bank_ce      (bank_ce_1),
    .bank_we      (bank_we_1),
    .bank_addr    (bank_addr_1),
    .bank_wdata   (bank_wdata_1),
    .bank_rdata   (bank_rdata_1)
  );

  pm_bank_ram u_pm_bank1 (
    .clk  (reg_root),
    .ce   (bank_ce_1),
    .we   (bank_we_1),
    .addr (bank_addr_1),
    .wdata(bank_wdata_1),
    .rdata(bank_rdata_1)
  );

  // port 4
  wire         rx_root_4;
  wire         tx_root_4;
  wire         skc_ce_4;
  wire         skc_we_4;
  wire [7:0]   skc_addr_4;
  wire [127:0] skc_wdata_4;
  wire [127:0] skc_rdata_4;
  wire         src_ce_4;
  wire         src_we_4;
  wire [6:0]   src_addr_4;
  wire [63:0]  src_wdata_4;
  wire [63:0]  src_rdata_4;
  wire         bwt_wen_4;
  wire [6:0]   bwt_waddr_4;
  wire [63:0]  bwt_wdata_4;
  wire         bwt_ren_4;
  wire [6:0]   bwt_raddr_4;
  wire [63:0]  bwt_rdata_4;
  wire         rga_rx_req_4;
  wire         rga_rx_wr_4;
  wire [11:0]  rga_rx_addr_4;
  wire [127:0] rga_rx_wdata_4;
  wire         rga_rx_ack_4;
  wire [127:0] rga_rx_rdata_4;
  wire         rga_rx_ready_4;
  wire         rga_tx_req_4;
  wire         rga_tx_wr_4;
  wire [11:0]  rga_tx_addr_4;
  wire [63:0]  rga_tx_wdata_4;
  wire         rga_tx_ack_4;
  wire [63:0]  rga_tx_rdata_4;
  wire         rga_tx_ready_4;
  wire         pme_req_4;
  wire [34:0]  pme_rec_4;
  wire         pme_backlog_4;
  wire         pme_ack_4;

  clk_mux u_rx_clk_mux4 (
    .func_clk (rx_clk_4),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (rx_root_4)
  );

  clk_mux u_tx_clk_mux4 (
    .func_clk (tx_clk_4),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (tx_root_4)
  );

  ohp_port u_port4 (
    .rx_clk       (rx_root_4),
    .rx_rst_n     (rx_rst_n_4),
    .tx_clk       (tx_root_4),
    .tx_rst_n     (tx_rst_n_4),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      ({scan_in_19, scan_in_18, scan_in_17, scan_in_16}),
    .scan_out     ({scan_out_19, scan_out_18, scan_out_17, scan_out_16}),
    .igi_valid    (igi4_valid),
    .igi_soc      (igi4_soc),
    .igi_chan     (igi4_chan),
    .igi_row      (igi4_row),
    .igi_wpos     (igi4_wpos),
    .igi_data     (igi4_data),
    .igo_valid    (igo4_valid),
    .igo_soc      (igo4_soc),
    .igo_chan     (igo4_chan),
    .igo_row      (igo4_row),
    .igo_wpos     (igo4_wpos),
    .igo_data     (igo4_data),
    .egi_valid    (egi4_valid),
    .egi_soc      (egi4_soc),
    .egi_chan     (egi4_chan),
    .egi_row      (egi4_row),
    .egi_wpos     (egi4_wpos),
    .egi_data     (egi4_data),
    .ego_valid    (ego4_valid),
    .ego_soc      (ego4_soc),
    .ego_chan     (ego4_chan),
    .ego_row      (ego4_row),
    .ego_wpos     (ego4_wpos),
    .ego_data     (ego4_data),
    .skc_ce       (skc_ce_4),
    .skc_we       (skc_we_4),
    .skc_addr     (skc_addr_4),
    .skc_wdata    (skc_wdata_4),
    .skc_rdata    (skc_rdata_4),
    .src_ce       (src_ce_4),
    .src_we       (src_we_4),
    .src_addr     (src_addr_4),
    .src_wdata    (src_wdata_4),
    .src_rdata    (src_rdata_4),
    .bwt_wen      (bwt_wen_4),
    .bwt_waddr    (bwt_waddr_4),
    .bwt_wdata    (bwt_wdata_4),
    .bwt_ren      (bwt_ren_4),
    .bwt_raddr    (bwt_raddr_4),
    .bwt_rdata    (bwt_rdata_4),
    .rga_rx_req   (rga_rx_req_4),
    .rga_rx_wr    (rga_rx_wr_4),
    .rga_rx_addr  (rga_rx_addr_4),
    .rga_rx_wdata (rga_rx_wdata_4),
    .rga_rx_ack   (rga_rx_ack_4),
    .rga_rx_rdata (rga_rx_rdata_4),
    .rga_rx_ready (rga_rx_ready_4),
    .rga_tx_req   (rga_tx_req_4),
    .rga_tx_wr    (rga_tx_wr_4),
    .rga_tx_addr  (rga_tx_addr_4),
    .rga_tx_wdata (rga_tx_wdata_4),
    .rga_tx_ack   (rga_tx_ack_4),
    .rga_tx_rdata (rga_tx_rdata_4),
    .rga_tx_ready (rga_tx_ready_4),
    .rga_reg_ready(reg_rst_sync_n),
    .pme_req      (pme_req_4),
    .pme_rec      (pme_rec_4),
    .pme_backlog  (pme_backlog_4),
    .pme_ack      (pme_ack_4)
  );

  sink_ctx_ram u_sink_ctx4 (
    .clk  (rx_root_4),
    .ce   (skc_ce_4),
    .we   (skc_we_4),
    .addr (skc_addr_4),
    .wdata(skc_wdata_4),
    .rdata(skc_rdata_4)
  );

  src_ctx_ram u_src_ctx4 (
    .clk  (tx_root_4),
    .ce   (src_ce_4),
    .we   (src_we_4),
    .addr (src_addr_4),
    .wdata(src_wdata_4),
    .rdata(src_rdata_4)
  );

  bwd_tbl_ram u_bwd_tbl4 (
    .wclk (rx_root_4),
    .wen  (bwt_wen_4),
    .waddr(bwt_waddr_4),
    .wdata(bwt_wdata_4),
    .rclk (tx_root_4),
    .ren  (bwt_ren_4),
    .raddr(bwt_raddr_4),
    .rdata(bwt_rdata_4)
  );

  reg_xing #(
    .PORT(3'd4)
  ) u_reg_xing4 (
    .clk         (reg_root),
    .rst_n       (reg_rst_sync_n),
    .scan_en     (scan_en),
    .bus_start   (bus_start),
    .bus_load    (bus_load),
    .bus_port    (bus_port),
    .bus_lane    (bus_lane),
    .bus_wr      (bus_wr),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .rx_up       (rx_up[4]),
    .rx_ready    (rx_ready[4]),
    .tx_ready    (tx_ready[4]),
    .read_in     (read_slice2),
    .valid_in    (valid_slice2),
    .done_in     (done_slice2),
    .fail_in     (fail_slice2),
    .read_out    (read_xing4),
    .valid_out   (valid_xing4),
    .done_out    (done_xing4),
    .fail_out    (fail_xing4),
    .rga_rx_req  (rga_rx_req_4),
    .rga_rx_wr   (rga_rx_wr_4),
    .rga_rx_addr (rga_rx_addr_4),
    .rga_rx_wdata(rga_rx_wdata_4),
    .rga_rx_ack  (rga_rx_ack_4),
    .rga_rx_rdata(rga_rx_rdata_4),
    .rga_rx_ready(rga_rx_ready_4),
    .rga_tx_req  (rga_tx_req_4),
    .rga_tx_wr   (rga_tx_wr_4),
    .rga_tx_addr (rga_tx_addr_4),
    .rga_tx_wdata(rga_tx_wdata_4),
    .rga_tx_ack  (rga_tx_ack_4),
    .rga_tx_rdata(rga_tx_rdata_4),
    .rga_tx_ready(rga_tx_ready_4)
  );

  // port 5
  wire         rx_root_5;
  wire         tx_root_5;
  wire         skc_ce_5;
  wire         skc_we_5;
  wire [7:0]   skc_addr_5;
  wire [127:0] skc_wdata_5;
  wire [127:0] skc_rdata_5;
  wire         src_ce_5;
  wire         src_we_5;
  wire [6:0]   src_addr_5;
  wire [63:0]  src_wdata_5;
  wire [63:0]  src_rdata_5;
  wire         bwt_wen_5;
  wire [6:0]   bwt_waddr_5;
  wire [63:0]  bwt_wdata_5;
  wire         bwt_ren_5;
  wire [6:0]   bwt_raddr_5;
  wire [63:0]  bwt_rdata_5;
  wire         rga_rx_req_5;
  wire         rga_rx_wr_5;
  wire [11:0]  rga_rx_addr_5;
  wire [127:0] rga_rx_wdata_5;
  wire         rga_rx_ack_5;
  wire [127:0] rga_rx_rdata_5;
  wire         rga_rx_ready_5;
  wire         rga_tx_req_5;
  wire         rga_tx_wr_5;
  wire [11:0]  rga_tx_addr_5;
  wire [63:0]  rga_tx_wdata_5;
  wire         rga_tx_ack_5;
  wire [63:0]  rga_tx_rdata_5;
  wire         rga_tx_ready_5;
  wire         pme_req_5;
  wire [34:0]  pme_rec_5;
  wire         pme_backlog_5;
  wire         pme_ack_5;

  clk_mux u_rx_clk_mux5 (
    .func_clk (rx_clk_5),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (rx_root_5)
  );

  clk_mux u_tx_clk_mux5 (
    .func_clk (tx_clk_5),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (tx_root_5)
  );

  ohp_port u_port5 (
    .rx_clk       (rx_root_5),
    .rx_rst_n     (rx_rst_n_5),
    .tx_clk       (tx_root_5),
    .tx_rst_n     (tx_rst_n_5),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      ({scan_in_23, scan_in_22, scan_in_21, scan_in_20}),
    .scan_out     ({scan_out_23, scan_out_22, scan_out_21, scan_out_20}),
    .igi_valid    (igi5_valid),
    .igi_soc      (igi5_soc),
    .igi_chan     (igi5_chan),
    .igi_row      (igi5_row),
    .igi_wpos     (igi5_wpos),
    .igi_data     (igi5_data),
    .igo_valid    (igo5_valid),
    .igo_soc      (igo5_soc),
    .igo_chan     (igo5_chan),
    .igo_row      (igo5_row),
    .igo_wpos     (igo5_wpos),
    .igo_data     (igo5_data),
    .egi_valid    (egi5_valid),
    .egi_soc      (egi5_soc),
    .egi_chan     (egi5_chan),
    .egi_row      (egi5_row),
    .egi_wpos     (egi5_wpos),
    .egi_data     (egi5_data),
    .ego_valid    (ego5_valid),
    .ego_soc      (ego5_soc),
    .ego_chan     (ego5_chan),
    .ego_row      (ego5_row),
    .ego_wpos     (ego5_wpos),
    .ego_data     (ego5_data),
    .skc_ce       (skc_ce_5),
    .skc_we       (skc_we_5),
    .skc_addr     (skc_addr_5),
    .skc_wdata    (skc_wdata_5),
    .skc_rdata    (skc_rdata_5),
    .src_ce       (src_ce_5),
    .src_we       (src_we_5),
    .src_addr     (src_addr_5),
    .src_wdata    (src_wdata_5),
    .src_rdata    (src_rdata_5),
    .bwt_wen      (bwt_wen_5),
    .bwt_waddr    (bwt_waddr_5),
    .bwt_wdata    (bwt_wdata_5),
    .bwt_ren      (bwt_ren_5),
    .bwt_raddr    (bwt_raddr_5),
    .bwt_rdata    (bwt_rdata_5),
    .rga_rx_req   (rga_rx_req_5),
    .rga_rx_wr    (rga_rx_wr_5),
    .rga_rx_addr  (rga_rx_addr_5),
    .rga_rx_wdata (rga_rx_wdata_5),
    .rga_rx_ack   (rga_rx_ack_5),
    .rga_rx_rdata (rga_rx_rdata_5),
    .rga_rx_ready (rga_rx_ready_5),
    .rga_tx_req   (rga_tx_req_5),
    .rga_tx_wr    (rga_tx_wr_5),
    .rga_tx_addr  (rga_tx_addr_5),
    .rga_tx_wdata (rga_tx_wdata_5),
    .rga_tx_ack   (rga_tx_ack_5),
    .rga_tx_rdata (rga_tx_rdata_5),
    .rga_tx_ready (rga_tx_ready_5),
    .rga_reg_ready(reg_rst_sync_n),
    .pme_req      (pme_req_5),
    .pme_rec      (pme_rec_5),
    .pme_backlog  (pme_backlog_5),
    .pme_ack      (pme_ack_5)
  );

  sink_ctx_ram u_sink_ctx5 (
    .clk  (rx_root_5),
    .ce   (skc_ce_5),
    .we   (skc_we_5),
    .addr (skc_addr_5),
    .wdata(skc_wdata_5),
    .rdata(skc_rdata_5)
  );

  src_ctx_ram u_src_ctx5 (
    .clk  (tx_root_5),
    .ce   (src_ce_5),
    .we   (src_we_5),
    .addr (src_addr_5),
    .wdata(src_wdata_5),
    .rdata(src_rdata_5)
  );

  bwd_tbl_ram u_bwd_tbl5 (
    .wclk (rx_root_5),
    .wen  (bwt_wen_5),
    .waddr(bwt_waddr_5),
    .wdata(bwt_wdata_5),
    .rclk (tx_root_5),
    .ren  (bwt_ren_5),
    .raddr(bwt_raddr_5),
    .rdata(bwt_rdata_5)
  );

  reg_xing #(
    .PORT(3'd5)
  ) u_reg_xing5 (
    .clk         (reg_root),
    .rst_n       (reg_rst_sync_n),
    .scan_en     (scan_en),
    .bus_start   (bus_start),
    .bus_load    (bus_load),
    .bus_port    (bus_port),
    .bus_lane    (bus_lane),
    .bus_wr      (bus_wr),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .rx_up       (rx_up[5]),
    .rx_ready    (rx_ready[5]),
    .tx_ready    (tx_ready[5]),
    .read_in     (read_xing6),
    .valid_in    (valid_xing6),
    .done_in     (done_xing6),
    .fail_in     (fail_xing6),
    .read_out    (read_xing5),
    .valid_out   (valid_xing5),
    .done_out    (done_xing5),
    .fail_out    (fail_xing5),
    .rga_rx_req  (rga_rx_req_5),
    .rga_rx_wr   (rga_rx_wr_5),
    .rga_rx_addr (rga_rx_addr_5),
    .rga_rx_wdata(rga_rx_wdata_5),
    .rga_rx_ack  (rga_rx_ack_5),
    .rga_rx_rdata(rga_rx_rdata_5),
    .rga_rx_ready(rga_rx_ready_5),
    .rga_tx_req  (rga_tx_req_5),
    .rga_tx_wr   (rga_tx_wr_5),
    .rga_tx_addr (rga_tx_addr_5),
    .rga_tx_wdata(rga_tx_wdata_5),
    .rga_tx_ack  (rga_tx_ack_5),
    .rga_tx_rdata(rga_tx_rdata_5),
    .rga_tx_ready(rga_tx_ready_5)
  );

  // PM bank 2, ports 4 and 5
  wire         bank_ce_2;
  wire         bank_we_2;
  wire [7:0]   bank_addr_2;
  wire [255:0] bank_wdata_2;
  wire [255:0] bank_rdata_2;

  pm_slice #(
    .BANK(2'd2)
  ) u_pm_slice2 (
    .clk          (reg_root),
    .rst_n        (reg_rst_sync_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .epoch        (epoch),
    .bus_cmd      (bus_cmd),
    .bus_cut_read (bus_cut_read),
    .bus_cut_clear(bus_cut_clear),
    .bus_port     (bus_port),
    .bus_chan     (bus_wdata[6:0]),
    .read_in      (read_xing5),
    .valid_in     (valid_xing5),
    .done_in      (done_xing5),
    .fail_in      (fail_xing5),
    .read_out     (read_slice2),
    .valid_out    (valid_slice2),
    .done_out     (done_slice2),
    .fail_out     (fail_slice2),
    .alarm_valid  (event_valid[2]),
    .alarm_odd    (event_odd[2]),
    .alarm_near   (event_near[20:14]),
    .alarm_far    (event_far[20:14]),
    .pme_req      ({pme_req_5, pme_req_4}),
    .pme_rec      ({pme_rec_5, pme_rec_4}),
    .pme_backlog  ({pme_backlog_5, pme_backlog_4}),
    .rx_up        (rx_up[5:4]),
    .pme_ack      ({pme_ack_5, pme_ack_4}),
    .bank_ce      (bank_ce_2),
    .bank_we      (bank_we_2),
    .bank_addr    (bank_addr_2),
    .bank_wdata   (bank_wdata_2),
    .bank_rdata   (bank_rdata_2)
  );

  pm_bank_ram u_pm_bank2 (
    .clk  (reg_root),
    .ce   (bank_ce_2),
    .we   (bank_we_2),
    .addr (bank_addr_2),
    .wdata(bank_wdata_2),
    .rdata(bank_rdata_2)
  );

  // port 6
  wire         rx_root_6;
  wire         tx_root_6;
  wire         skc_ce_6;
  wire         skc_we_6;
  wire [7:0]   skc_addr_6;
  wire [127:0] skc_wdata_6;
  wire [127:0] skc_rdata_6;
  wire         src_ce_6;
  wire         src_we_6;
  wire [6:0]   src_addr_6;
  wire [63:0]  src_wdata_6;
  wire [63:0]  src_rdata_6;
  wire         bwt_wen_6;
  wire [6:0]   bwt_waddr_6;
  wire [63:0]  bwt_wdata_6;
  wire         bwt_ren_6;
  wire [6:0]   bwt_raddr_6;
  wire [63:0]  bwt_rdata_6;
  wire         rga_rx_req_6;
  wire         rga_rx_wr_6;
  wire [11:0]  rga_rx_addr_6;
  wire [127:0] rga_rx_wdata_6;
  wire         rga_rx_ack_6;
  wire [127:0] rga_rx_rdata_6;
  wire         rga_rx_ready_6;
  wire         rga_tx_req_6;
  wire         rga_tx_wr_6;
  wire [11:0]  rga_tx_addr_6;
  wire [63:0]  rga_tx_wdata_6;
  wire         rga_tx_ack_6;
  wire [63:0]  rga_tx_rdata_6;
  wire         rga_tx_ready_6;
  wire         pme_req_6;
  wire [34:0]  pme_rec_6;
  wire         pme_backlog_6;
  wire         pme_ack_6;

  clk_mux u_rx_clk_mux6 (
    .func_clk (rx_clk_6),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (rx_root_6)
  );

  clk_mux u_tx_clk_mux6 (
    .func_clk (tx_clk_6),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (tx_root_6)
  );

  ohp_port u_port6 (
    .rx_clk       (rx_root_6),
    .rx_rst_n     (rx_rst_n_6),
    .tx_clk       (tx_root_6),
    .tx_rst_n     (tx_rst_n_6),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      ({scan_in_27, scan_in_26, scan_in_25, scan_in_24}),
    .scan_out     ({scan_out_27, scan_out_26, scan_out_25, scan_out_24}),
    .igi_valid    (igi6_valid),
    .igi_soc      (igi6_soc),
    .igi_chan     (igi6_chan),
    .igi_row      (igi6_row),
    .igi_wpos     (igi6_wpos),
    .igi_data     (igi6_data),
    .igo_valid    (igo6_valid),
    .igo_soc      (igo6_soc),
    .igo_chan     (igo6_chan),
    .igo_row      (igo6_row),
    .igo_wpos     (igo6_wpos),
    .igo_data     (igo6_data),
    .egi_valid    (egi6_valid),
    .egi_soc      (egi6_soc),
    .egi_chan     (egi6_chan),
    .egi_row      (egi6_row),
    .egi_wpos     (egi6_wpos),
    .egi_data     (egi6_data),
    .ego_valid    (ego6_valid),
    .ego_soc      (ego6_soc),
    .ego_chan     (ego6_chan),
    .ego_row      (ego6_row),
    .ego_wpos     (ego6_wpos),
    .ego_data     (ego6_data),
    .skc_ce       (skc_ce_6),
    .skc_we       (skc_we_6),
    .skc_addr     (skc_addr_6),
    .skc_wdata    (skc_wdata_6),
    .skc_rdata    (skc_rdata_6),
    .src_ce       (src_ce_6),
    .src_we       (src_we_6),
    .src_addr     (src_addr_6),
    .src_wdata    (src_wdata_6),
    .src_rdata    (src_rdata_6),
    .bwt_wen      (bwt_wen_6),
    .bwt_waddr    (bwt_waddr_6),
    .bwt_wdata    (bwt_wdata_6),
    .bwt_ren      (bwt_ren_6),
    .bwt_raddr    (bwt_raddr_6),
    .bwt_rdata    (bwt_rdata_6),
    .rga_rx_req   (rga_rx_req_6),
    .rga_rx_wr    (rga_rx_wr_6),
    .rga_rx_addr  (rga_rx_addr_6),
    .rga_rx_wdata (rga_rx_wdata_6),
    .rga_rx_ack   (rga_rx_ack_6),
    .rga_rx_rdata (rga_rx_rdata_6),
    .rga_rx_ready (rga_rx_ready_6),
    .rga_tx_req   (rga_tx_req_6),
    .rga_tx_wr    (rga_tx_wr_6),
    .rga_tx_addr  (rga_tx_addr_6),
    .rga_tx_wdata (rga_tx_wdata_6),
    .rga_tx_ack   (rga_tx_ack_6),
    .rga_tx_rdata (rga_tx_rdata_6),
    .rga_tx_ready (rga_tx_ready_6),
    .rga_reg_ready(reg_rst_sync_n),
    .pme_req      (pme_req_6),
    .pme_rec      (pme_rec_6),
    .pme_backlog  (pme_backlog_6),
    .pme_ack      (pme_ack_6)
  );

  sink_ctx_ram u_sink_ctx6 (
    .clk  (rx_root_6),
    .ce   (skc_ce_6),
    .we   (skc_we_6),
    .addr (skc_addr_6),
    .wdata(skc_wdata_6),
    .rdata(skc_rdata_6)
  );

  src_ctx_ram u_src_ctx6 (
    .clk  (tx_root_6),
    .ce   (src_ce_6),
    .we   (src_we_6),
    .addr (src_addr_6),
    .wdata(src_wdata_6),
    .rdata(src_rdata_6)
  );

  bwd_tbl_ram u_bwd_tbl6 (
    .wclk (rx_root_6),
    .wen  (bwt_wen_6),
    .waddr(bwt_waddr_6),
    .wdata(bwt_wdata_6),
    .rclk (tx_root_6),
    .ren  (bwt_ren_6),
    .raddr(bwt_raddr_6),
    .rdata(bwt_rdata_6)
  );

  reg_xing #(
    .PORT(3'd6)
  ) u_reg_xing6 (
    .clk         (reg_root),
    .rst_n       (reg_rst_sync_n),
    .scan_en     (scan_en),
    .bus_start   (bus_start),
    .bus_load    (bus_load),
    .bus_port    (bus_port),
    .bus_lane    (bus_lane),
    .bus_wr      (bus_wr),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .rx_up       (rx_up[6]),
    .rx_ready    (rx_ready[6]),
    .tx_ready    (tx_ready[6]),
    .read_in     (read_slice3),
    .valid_in    (valid_slice3),
    .done_in     (done_slice3),
    .fail_in     (fail_slice3),
    .read_out    (read_xing6),
    .valid_out   (valid_xing6),
    .done_out    (done_xing6),
    .fail_out    (fail_xing6),
    .rga_rx_req  (rga_rx_req_6),
    .rga_rx_wr   (rga_rx_wr_6),
    .rga_rx_addr (rga_rx_addr_6),
    .rga_rx_wdata(rga_rx_wdata_6),
    .rga_rx_ack  (rga_rx_ack_6),
    .rga_rx_rdata(rga_rx_rdata_6),
    .rga_rx_ready(rga_rx_ready_6),
    .rga_tx_req  (rga_tx_req_6),
    .rga_tx_wr   (rga_tx_wr_6),
    .rga_tx_addr (rga_tx_addr_6),
    .rga_tx_wdata(rga_tx_wdata_6),
    .rga_tx_ack  (rga_tx_ack_6),
    .rga_tx_rdata(rga_tx_rdata_6),
    .rga_tx_ready(rga_tx_ready_6)
  );

  // port 7
  wire         rx_root_7;
  wire         tx_root_7;
  wire         skc_ce_7;
  wire         skc_we_7;
  wire [7:0]   skc_addr_7;
  wire [127:0] skc_wdata_7;
  wire [127:0] skc_rdata_7;
  wire         src_ce_7;
  wire         src_we_7;
  wire [6:0]   src_addr_7;
  wire [63:0]  src_wdata_7;
  wire [63:0]  src_rdata_7;
  wire         bwt_wen_7;
  wire [6:0]   bwt_waddr_7;
  wire [63:0]  bwt_wdata_7;
  wire         bwt_ren_7;
  wire [6:0]   bwt_raddr_7;
  wire [63:0]  bwt_rdata_7;
  wire         rga_rx_req_7;
  wire         rga_rx_wr_7;
  wire [11:0]  rga_rx_addr_7;
  wire [127:0] rga_rx_wdata_7;
  wire         rga_rx_ack_7;
  wire [127:0] rga_rx_rdata_7;
  wire         rga_rx_ready_7;
  wire         rga_tx_req_7;
  wire         rga_tx_wr_7;
  wire [11:0]  rga_tx_addr_7;
  wire [63:0]  rga_tx_wdata_7;
  wire         rga_tx_ack_7;
  wire [63:0]  rga_tx_rdata_7;
  wire         rga_tx_ready_7;
  wire         pme_req_7;
  wire [34:0]  pme_rec_7;
  wire         pme_backlog_7;
  wire         pme_ack_7;

  clk_mux u_rx_clk_mux7 (
    .func_clk (rx_clk_7),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (rx_root_7)
  );

  clk_mux u_tx_clk_mux7 (
    .func_clk (tx_clk_7),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (tx_root_7)
  );

  ohp_port u_port7 (
    .rx_clk       (rx_root_7),
    .rx_rst_n     (rx_rst_n_7),
    .tx_clk       (tx_root_7),
    .tx_rst_n     (tx_rst_n_7),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      ({scan_in_31, scan_in_30, scan_in_29, scan_in_28}),
    .scan_out     ({scan_out_31, scan_out_30, scan_out_29, scan_out_28}),
    .igi_valid    (igi7_valid),
    .igi_soc      (igi7_soc),
    .igi_chan     (igi7_chan),
    .igi_row      (igi7_row),
    .igi_wpos     (igi7_wpos),
    .igi_data     (igi7_data),
    .igo_valid    (igo7_valid),
    .igo_soc      (igo7_soc),
    .igo_chan     (igo7_chan),
    .igo_row      (igo7_row),
    .igo_wpos     (igo7_wpos),
    .igo_data     (igo7_data),
    .egi_valid    (egi7_valid),
    .egi_soc      (egi7_soc),
    .egi_chan     (egi7_chan),
    .egi_row      (egi7_row),
    .egi_wpos     (egi7_wpos),
    .egi_data     (egi7_data),
    .ego_valid    (ego7_valid),
    .ego_soc      (ego7_soc),
    .ego_chan     (ego7_chan),
    .ego_row      (ego7_row),
    .ego_wpos     (ego7_wpos),
    .ego_data     (ego7_data),
    .skc_ce       (skc_ce_7),
    .skc_we       (skc_we_7),
    .skc_addr     (skc_addr_7),
    .skc_wdata    (skc_wdata_7),
    .skc_rdata    (skc_rdata_7),
    .src_ce       (src_ce_7),
    .src_we       (src_we_7),
    .src_addr     (src_addr_7),
    .src_wdata    (src_wdata_7),
    .src_rdata    (src_rdata_7),
    .bwt_wen      (bwt_wen_7),
    .bwt_waddr    (bwt_waddr_7),
    .bwt_wdata    (bwt_wdata_7),
    .bwt_ren      (bwt_ren_7),
    .bwt_raddr    (bwt_raddr_7),
    .bwt_rdata    (bwt_rdata_7),
    .rga_rx_req   (rga_rx_req_7),
    .rga_rx_wr    (rga_rx_wr_7),
    .rga_rx_addr  (rga_rx_addr_7),
    .rga_rx_wdata (rga_rx_wdata_7),
    .rga_rx_ack   (rga_rx_ack_7),
    .rga_rx_rdata (rga_rx_rdata_7),
    .rga_rx_ready (rga_rx_ready_7),
    .rga_tx_req   (rga_tx_req_7),
    .rga_tx_wr    (rga_tx_wr_7),
    .rga_tx_addr  (rga_tx_addr_7),
    .rga_tx_wdata (rga_tx_wdata_7),
    .rga_tx_ack   (rga_tx_ack_7),
    .rga_tx_rdata (rga_tx_rdata_7),
    .rga_tx_ready (rga_tx_ready_7),
    .rga_reg_ready(reg_rst_sync_n),
    .pme_req      (pme_req_7),
    .pme_rec      (pme_rec_7),
    .pme_backlog  (pme_backlog_7),
    .pme_ack      (pme_ack_7)
  );

  sink_ctx_ram u_sink_ctx7 (
    .clk  (rx_root_7),
    .ce   (skc_ce_7),
    .we   (skc_we_7),
    .addr (skc_addr_7),
    .wdata(skc_wdata_7),
    .rdata(skc_rdata_7)
  );

  src_ctx_ram u_src_ctx7 (
    .clk  (tx_root_7),
    .ce   (src_ce_7),
    .we   (src_we_7),
    .addr (src_addr_7),
    .wdata(src_wdata_7),
    .rdata(src_rdata_7)
  );

  bwd_tbl_ram u_bwd_tbl7 (
    .wclk (rx_root_7),
    .wen  (bwt_wen_7),
    .waddr(bwt_waddr_7),
    .wdata(bwt_wdata_7),
    .rclk (tx_root_7),
    .ren  (bwt_ren_7),
    .raddr(bwt_raddr_7),
    .rdata(bwt_rdata_7)
  );

  reg_xing #(
    .PORT(3'd7)
  ) u_reg_xing7 (
    .clk         (reg_root),
    .rst_n       (reg_rst_sync_n),
    .scan_en     (scan_en),
    .bus_start   (bus_start),
    .bus_load    (bus_load),
    .bus_port    (bus_port),
    .bus_lane    (bus_lane),
    .bus_wr      (bus_wr),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .rx_up       (rx_up[7]),
    .rx_ready    (rx_ready[7]),
    .tx_ready    (tx_ready[7]),
    .read_in     (32'd0),
    .valid_in    (1'b0),
    .done_in     (1'b0),
    .fail_in     (1'b0),
    .read_out    (read_xing7),
    .valid_out   (valid_xing7),
    .done_out    (done_xing7),
    .fail_out    (fail_xing7),
    .rga_rx_req  (rga_rx_req_7),
    .rga_rx_wr   (rga_rx_wr_7),
    .rga_rx_addr (rga_rx_addr_7),
    .rga_rx_wdata(rga_rx_wdata_7),
    .rga_rx_ack  (rga_rx_ack_7),
    .rga_rx_rdata(rga_rx_rdata_7),
    .rga_rx_ready(rga_rx_ready_7),
    .rga_tx_req  (rga_tx_req_7),
    .rga_tx_wr   (rga_tx_wr_7),
    .rga_tx_addr (rga_tx_addr_7),
    .rga_tx_wdata(rga_tx_wdata_7),
    .rga_tx_ack  (rga_tx_ack_7),
    .rga_tx_rdata(rga_tx_rdata_7),
    .rga_tx_ready(rga_tx_ready_7)
  );

  // PM bank 3, ports 6 and 7
  wire         bank_ce_3;
  wire         bank_we_3;
  wire [7:0]   bank_addr_3;
  wire [255:0] bank_wdata_3;
  wire [255:0] bank_rdata_3;

  pm_slice #(
    .BANK(2'd3)
  ) u_pm_slice3 (
    .clk          (reg_root),
    .rst_n        (reg_rst_sync_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .epoch        (epoch),
    .bus_cmd      (bus_cmd),
    .bus_cut_read (bus_cut_read),
    .bus_cut_clear(bus_cut_clear),
    .bus_port     (bus_port),
    .bus_chan     (bus_wdata[6:0]),
    .read_in      (read_xing7),
    .valid_in     (valid_xing7),
    .done_in      (done_xing7),
    .fail_in      (fail_xing7),
    .read_out     (read_slice3),
    .valid_out    (valid_slice3),
    .done_out     (done_slice3),
    .fail_out     (fail_slice3),
    .alarm_valid  (event_valid[3]),
    .alarm_odd    (event_odd[3]),
    .alarm_near   (event_near[27:21]),
    .alarm_far    (event_far[27:21]),
    .pme_req      ({pme_req_7, pme_req_6}),
    .pme_rec      ({pme_rec_7, pme_rec_6}),
    .pme_backlog  ({pme_backlog_7, pme_backlog_6}),
    .rx_up        (rx_up[7:6]),
    .pme_ack      ({pme_ack_7, pme_ack_6}),
    .bank_ce      (bank_ce_3),
    .bank_we      (bank_we_3),
    .bank_addr    (bank_addr_3),
    .bank_wdata   (bank_wdata_3),
    .bank_rdata   (bank_rdata_3)
  );

  pm_bank_ram u_pm_bank3 (
    .clk  (reg_root),
    .ce   (bank_ce_3),
    .we   (bank_we_3),
    .addr (bank_addr_3),
    .wdata(bank_wdata_3),
    .rdata(bank_rdata_3)
  );

endmodule
