# Writes the body of rtl/redshank_ohp.v below its fixed port list
import os
import re
import sys
path = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'rtl', 'redshank_ohp.v')
src = open(path).read()
head = src[:src.index(');\n') + 3]

# units along the strip from west to east, as the floorplan places them
order = []
for p in range(8):
    order.append(('xing', p))
    if p % 2 == 0:
        order.append(('slice', p // 2))

def east(unit):
    i = order.index(unit)
    return order[i + 1] if i + 1 < len(order) else None

def east_read(unit):
    e = east(unit)
    return "32'd0" if e is None else f'read_{e[0]}{e[1]}'

def east_valid(unit):
    e = east(unit)
    return "1'b0" if e is None else f'valid_{e[0]}{e[1]}'

def east_done(unit):
    e = east(unit)
    return "1'b0" if e is None else f'done_{e[0]}{e[1]}'

def east_fail(unit):
    e = east(unit)
    return "1'b0" if e is None else f'fail_{e[0]}{e[1]}'

chain = []
for kind, n in reversed(order):
    chain.append(f'  wire [31:0]   read_{kind}{n};')
    chain.append(f'  wire          valid_{kind}{n};')
    chain.append(f'  wire          done_{kind}{n};')
    chain.append(f'  wire          fail_{kind}{n};')

out = []
w = out.append
w('''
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
@@CHAIN@@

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
''')

for p in range(8):
    w(f'''
  // port {p}
  wire         rx_root_{p};
  wire         tx_root_{p};
  wire         skc_ce_{p};
  wire         skc_we_{p};
  wire [7:0]   skc_addr_{p};
  wire [127:0] skc_wdata_{p};
  wire [127:0] skc_rdata_{p};
  wire         src_ce_{p};
  wire         src_we_{p};
  wire [6:0]   src_addr_{p};
  wire [63:0]  src_wdata_{p};
  wire [63:0]  src_rdata_{p};
  wire         bwt_wen_{p};
  wire [6:0]   bwt_waddr_{p};
  wire [63:0]  bwt_wdata_{p};
  wire         bwt_ren_{p};
  wire [6:0]   bwt_raddr_{p};
  wire [63:0]  bwt_rdata_{p};
  wire         rga_rx_req_{p};
  wire         rga_rx_wr_{p};
  wire [11:0]  rga_rx_addr_{p};
  wire [127:0] rga_rx_wdata_{p};
  wire         rga_rx_ack_{p};
  wire [127:0] rga_rx_rdata_{p};
  wire         rga_rx_ready_{p};
  wire         rga_tx_req_{p};
  wire         rga_tx_wr_{p};
  wire [11:0]  rga_tx_addr_{p};
  wire [63:0]  rga_tx_wdata_{p};
  wire         rga_tx_ack_{p};
  wire [63:0]  rga_tx_rdata_{p};
  wire         rga_tx_ready_{p};
  wire         pme_req_{p};
  wire [34:0]  pme_rec_{p};
  wire         pme_backlog_{p};
  wire         pme_ack_{p};

  clk_mux u_rx_clk_mux{p} (
    .func_clk (rx_clk_{p}),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (rx_root_{p})
  );

  clk_mux u_tx_clk_mux{p} (
    .func_clk (tx_clk_{p}),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (tx_root_{p})
  );

  ohp_port u_port{p} (
    .rx_clk       (rx_root_{p}),
    .rx_rst_n     (rx_rst_n_{p}),
    .tx_clk       (tx_root_{p}),
    .tx_rst_n     (tx_rst_n_{p}),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      ({{scan_in_{4*p+3}, scan_in_{4*p+2}, scan_in_{4*p+1}, scan_in_{4*p}}}),
    .scan_out     ({{scan_out_{4*p+3}, scan_out_{4*p+2}, scan_out_{4*p+1}, scan_out_{4*p}}}),
    .igi_valid    (igi{p}_valid),
    .igi_soc      (igi{p}_soc),
    .igi_chan     (igi{p}_chan),
    .igi_row      (igi{p}_row),
    .igi_wpos     (igi{p}_wpos),
    .igi_data     (igi{p}_data),
    .igo_valid    (igo{p}_valid),
    .igo_soc      (igo{p}_soc),
    .igo_chan     (igo{p}_chan),
    .igo_row      (igo{p}_row),
    .igo_wpos     (igo{p}_wpos),
    .igo_data     (igo{p}_data),
    .egi_valid    (egi{p}_valid),
    .egi_soc      (egi{p}_soc),
    .egi_chan     (egi{p}_chan),
    .egi_row      (egi{p}_row),
    .egi_wpos     (egi{p}_wpos),
    .egi_data     (egi{p}_data),
    .ego_valid    (ego{p}_valid),
    .ego_soc      (ego{p}_soc),
    .ego_chan     (ego{p}_chan),
    .ego_row      (ego{p}_row),
    .ego_wpos     (ego{p}_wpos),
    .ego_data     (ego{p}_data),
    .skc_ce       (skc_ce_{p}),
    .skc_we       (skc_we_{p}),
    .skc_addr     (skc_addr_{p}),
    .skc_wdata    (skc_wdata_{p}),
    .skc_rdata    (skc_rdata_{p}),
    .src_ce       (src_ce_{p}),
    .src_we       (src_we_{p}),
    .src_addr     (src_addr_{p}),
    .src_wdata    (src_wdata_{p}),
    .src_rdata    (src_rdata_{p}),
    .bwt_wen      (bwt_wen_{p}),
    .bwt_waddr    (bwt_waddr_{p}),
    .bwt_wdata    (bwt_wdata_{p}),
    .bwt_ren      (bwt_ren_{p}),
    .bwt_raddr    (bwt_raddr_{p}),
    .bwt_rdata    (bwt_rdata_{p}),
    .rga_rx_req   (rga_rx_req_{p}),
    .rga_rx_wr    (rga_rx_wr_{p}),
    .rga_rx_addr  (rga_rx_addr_{p}),
    .rga_rx_wdata (rga_rx_wdata_{p}),
    .rga_rx_ack   (rga_rx_ack_{p}),
    .rga_rx_rdata (rga_rx_rdata_{p}),
    .rga_rx_ready (rga_rx_ready_{p}),
    .rga_tx_req   (rga_tx_req_{p}),
    .rga_tx_wr    (rga_tx_wr_{p}),
    .rga_tx_addr  (rga_tx_addr_{p}),
    .rga_tx_wdata (rga_tx_wdata_{p}),
    .rga_tx_ack   (rga_tx_ack_{p}),
    .rga_tx_rdata (rga_tx_rdata_{p}),
    .rga_tx_ready (rga_tx_ready_{p}),
    .rga_reg_ready(reg_rst_sync_n),
    .pme_req      (pme_req_{p}),
    .pme_rec      (pme_rec_{p}),
    .pme_backlog  (pme_backlog_{p}),
    .pme_ack      (pme_ack_{p})
  );

  sink_ctx_ram u_sink_ctx{p} (
    .clk  (rx_root_{p}),
    .ce   (skc_ce_{p}),
    .we   (skc_we_{p}),
    .addr (skc_addr_{p}),
    .wdata(skc_wdata_{p}),
    .rdata(skc_rdata_{p})
  );

  src_ctx_ram u_src_ctx{p} (
    .clk  (tx_root_{p}),
    .ce   (src_ce_{p}),
    .we   (src_we_{p}),
    .addr (src_addr_{p}),
    .wdata(src_wdata_{p}),
    .rdata(src_rdata_{p})
  );

  bwd_tbl_ram u_bwd_tbl{p} (
    .wclk (rx_root_{p}),
    .wen  (bwt_wen_{p}),
    .waddr(bwt_waddr_{p}),
    .wdata(bwt_wdata_{p}),
    .rclk (tx_root_{p}),
    .ren  (bwt_ren_{p}),
    .raddr(bwt_raddr_{p}),
    .rdata(bwt_rdata_{p})
  );

  reg_xing #(
    .PORT(3'd{p})
  ) u_reg_xing{p} (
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
    .rx_up       (rx_up[{p}]),
    .rx_ready    (rx_ready[{p}]),
    .tx_ready    (tx_ready[{p}]),
    .read_in     ({east_read(('xing', p))}),
    .valid_in    ({east_valid(('xing', p))}),
    .done_in     ({east_done(('xing', p))}),
    .fail_in     ({east_fail(('xing', p))}),
    .read_out    (read_xing{p}),
    .valid_out   (valid_xing{p}),
    .done_out    (done_xing{p}),
    .fail_out    (fail_xing{p}),
    .rga_rx_req  (rga_rx_req_{p}),
    .rga_rx_wr   (rga_rx_wr_{p}),
    .rga_rx_addr (rga_rx_addr_{p}),
    .rga_rx_wdata(rga_rx_wdata_{p}),
    .rga_rx_ack  (rga_rx_ack_{p}),
    .rga_rx_rdata(rga_rx_rdata_{p}),
    .rga_rx_ready(rga_rx_ready_{p}),
    .rga_tx_req  (rga_tx_req_{p}),
    .rga_tx_wr   (rga_tx_wr_{p}),
    .rga_tx_addr (rga_tx_addr_{p}),
    .rga_tx_wdata(rga_tx_wdata_{p}),
    .rga_tx_ack  (rga_tx_ack_{p}),
    .rga_tx_rdata(rga_tx_rdata_{p}),
    .rga_tx_ready(rga_tx_ready_{p})
  );
''')
    if p % 2 == 1:
        k = p // 2
        e, o = p - 1, p
        w(f'''
  // PM bank {k}, ports {e} and {o}
  wire         bank_ce_{k};
  wire         bank_we_{k};
  wire [7:0]   bank_addr_{k};
  wire [255:0] bank_wdata_{k};
  wire [255:0] bank_rdata_{k};

  pm_slice #(
    .BANK(2'd{k})
  ) u_pm_slice{k} (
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
    .read_in      ({east_read(('slice', k))}),
    .valid_in     ({east_valid(('slice', k))}),
    .done_in      ({east_done(('slice', k))}),
    .fail_in      ({east_fail(('slice', k))}),
    .read_out     (read_slice{k}),
    .valid_out    (valid_slice{k}),
    .done_out     (done_slice{k}),
    .fail_out     (fail_slice{k}),
    .alarm_valid  (event_valid[{k}]),
    .alarm_odd    (event_odd[{k}]),
    .alarm_near   (event_near[{7*k+6}:{7*k}]),
    .alarm_far    (event_far[{7*k+6}:{7*k}]),
    .pme_req      ({{pme_req_{o}, pme_req_{e}}}),
    .pme_rec      ({{pme_rec_{o}, pme_rec_{e}}}),
    .pme_backlog  ({{pme_backlog_{o}, pme_backlog_{e}}}),
    .rx_up        (rx_up[{o}:{e}]),
    .pme_ack      ({{pme_ack_{o}, pme_ack_{e}}}),
    .bank_ce      (bank_ce_{k}),
    .bank_we      (bank_we_{k}),
    .bank_addr    (bank_addr_{k}),
    .bank_wdata   (bank_wdata_{k}),
    .bank_rdata   (bank_rdata_{k})
  );

  pm_bank_ram u_pm_bank{k} (
    .clk  (reg_root),
    .ce   (bank_ce_{k}),
    .we   (bank_we_{k}),
    .addr (bank_addr_{k}),
    .wdata(bank_wdata_{k}),
    .rdata(bank_rdata_{k})
  );
''')

w('\nendmodule\n')
body = ''.join(out).replace('@@CHAIN@@\n', '\n'.join(chain) + '\n')
open(path, 'w').write(head + body)
