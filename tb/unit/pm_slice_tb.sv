// Saturation of the PM counts and of PM_CUT, on one PM slice and its bank
`timescale 1ns / 1ps

module pm_slice_tb;

  localparam logic [1:0] BANK = 2'd1;
  localparam int MAIN_FULL = 131071;
  localparam int SHORT_FULL = 255;
  localparam int CUT_FULL = 65535;
  localparam int PLAN_STEPS = 8;

  logic clk = 1'b0;
  logic rx_clk = 1'b0;

  always #2.0 clk = ~clk;

  initial begin
    #0.37;
    forever #0.5 rx_clk = ~rx_clk;
  end

  // slice and bank

  logic         rst_n = 1'b0;
  logic [1:0]   epoch = 2'd0;
  logic         bus_cmd = 1'b0;
  logic         bus_cut_read = 1'b0;
  logic         bus_cut_clear = 1'b0;
  logic [2:0]   bus_port = 3'd0;
  logic [6:0]   bus_chan = 7'd0;
  wire  [31:0]  read_out;
  wire          valid_out;
  wire          done_out;
  wire          fail_out;
  wire          alarm_valid;
  wire          alarm_odd;
  wire  [6:0]   alarm_near;
  wire  [6:0]   alarm_far;
  logic [1:0]   pme_req = 2'b00;
  logic [69:0]  pme_rec = '0;
  logic [1:0]   rx_up = 2'b00;
  wire  [1:0]   pme_ack;
  wire          bank_ce;
  wire          bank_we;
  wire  [7:0]   bank_addr;
  wire  [255:0] bank_wdata;
  wire  [255:0] bank_rdata;

  pm_slice #(
    .BANK(BANK)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .epoch        (epoch),
    .bus_cmd      (bus_cmd),
    .bus_cut_read (bus_cut_read),
    .bus_cut_clear(bus_cut_clear),
    .bus_port     (bus_port),
    .bus_chan     (bus_chan),
    .read_in      (32'd0),
    .valid_in     (1'b0),
    .done_in      (1'b0),
    .fail_in      (1'b0),
    .read_out     (read_out),
    .valid_out    (valid_out),
    .done_out     (done_out),
    .fail_out     (fail_out),
    .alarm_valid  (alarm_valid),
    .alarm_odd    (alarm_odd),
    .alarm_near   (alarm_near),
    .alarm_far    (alarm_far),
    .pme_req      (pme_req),
    .pme_rec      (pme_rec),
    .pme_backlog  (2'b00),
    .rx_up        (rx_up),
    .pme_ack      (pme_ack),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata),
    .bank_rdata   (bank_rdata)
  );

  pm_bank_ram u_bank (
    .clk  (clk),
    .ce   (bank_ce),
    .we   (bank_we),
    .addr (bank_addr),
    .wdata(bank_wdata),
    .rdata(bank_rdata)
  );

  // Port ends, driven as the partition's queue drives them. Each record of a
  // plan stays on pme_rec until the acknowledge, back through three rx flops,
  // equals the request. port_reset stands for an rx reset of the port.

  logic [34:0] plan_record [2][PLAN_STEPS];
  int          plan_count [2][PLAN_STEPS];
  int          plan_size [2];
  int          plan_step [2];
  int          plan_sent [2];
  logic [1:0]  port_reset = 2'b00;
  logic [1:0]  ack_stage1 = 2'b00;
  logic [1:0]  ack_stage2 = 2'b00;
  logic [1:0]  ack_level = 2'b00;
  logic [1:0]  in_flight = 2'b00;

  initial begin
    plan_size = '{0, 0};
    plan_step = '{0, 0};
    plan_sent = '{0, 0};
  end

  always @(posedge rx_clk) begin
    ack_stage1 <= pme_ack;
    ack_stage2 <= ack_stage1;
    ack_level <= ack_stage2;
    for (int side = 0; side < 2; side++) begin
      if (port_reset[side]) begin
        pme_req[side] <= 1'b0;
        in_flight[side] <= 1'b0;
      end else if (in_flight[side]) begin
        if (ack_level[side] == pme_req[side]) in_flight[side] <= 1'b0;
      end else if (plan_step[side] < plan_size[side]) begin
        pme_req[side] <= ~pme_req[side];
        pme_rec[35*side +: 35] <= plan_record[side][plan_step[side]];
        in_flight[side] <= 1'b1;
        plan_sent[side]++;
        if (plan_sent[side] == plan_count[side][plan_step[side]]) begin
          plan_sent[side] = 0;
          plan_step[side]++;
        end
      end
    end
  end

  function automatic void plan_add(input int side, input int chan, input logic [27:0] flags, input int count);
    if (count == 0) return;
    plan_record[side][plan_size[side]] = {7'(chan), flags};
    plan_count[side][plan_size[side]] = count;
    plan_size[side]++;
  endfunction

  // every record sent and taken
  task automatic plan_wait();
    while (plan_step[0] < plan_size[0] || plan_step[1] < plan_size[1] || in_flight != 2'b00) @(negedge clk);
    repeat (40) @(negedge clk);
  endtask

  // register bus, driven as reg_if drives it

  int reads = 0;
  int wrong = 0;

  function automatic logic [2:0] port_of(input int side);
    return {BANK, 1'(side)};
  endfunction

  // PM_CMD, a one-cycle command with port and channel held until the last lane
  task automatic pm_command(input int side, input int chan, output logic [255:0] snapshot);
    int lane;
    @(negedge clk);
    bus_port = port_of(side);
    bus_chan = 7'(chan);
    bus_cmd = 1'b1;
    @(negedge clk);
    bus_cmd = 1'b0;
    lane = 0;
    snapshot = '0;
    forever begin
      if (valid_out) begin
        snapshot[32*lane +: 32] = read_out;
        lane++;
      end
      if (done_out) break;
      @(negedge clk);
    end
    if (lane != 8) begin
      wrong++;
      $display("FAIL  PM_CMD of port %0d channel %0d: %0d lanes", port_of(side), chan, lane);
    end
  endtask

  task automatic cut_read(input int side, output int value);
    @(negedge clk);
    bus_port = port_of(side);
    bus_cut_read = 1'b1;
    @(negedge clk);
    bus_cut_read = 1'b0;
    while (!done_out) @(negedge clk);
    value = read_out[15:0];
    reads++;
  endtask

  task automatic cut_clear(input int side);
    @(negedge clk);
    bus_port = port_of(side);
    bus_cut_clear = 1'b1;
    @(negedge clk);
    bus_cut_clear = 1'b0;
  endtask

  task automatic start(input logic [1:0] start_epoch);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    // the bank clear after reset
    repeat (260) @(negedge clk);
    epoch = start_epoch;
    rx_up = 2'b11;
    repeat (4) @(negedge clk);
  endtask

  // Test: 17-bit counts of the main word. Each near-end and far-end count of
  // a channel on either side has one of the steps as its number of events,
  // so one pass of records checks every step on several counts.

  task automatic test_main();
    int steps [4];
    string step_name [4];
    int target [2][14];
    int chan [2];
    int prev;
    int value;
    int expected;
    logic [27:0] flags;
    logic [255:0] snapshot [2];
    logic [255:0] rest;
    string misses;
    int matched;
    int fields;

    steps = '{MAIN_FULL - 1, MAIN_FULL, MAIN_FULL + 1, MAIN_FULL + 3};
    step_name = '{"2^17-2", "2^17-1", "one past 2^17-1", "three past 2^17-1"};
    chan = '{17, 62};
    start(2'd0);

    for (int side = 0; side < 2; side++) begin
      for (int level = 0; level < 7; level++) begin
        target[side][2*level] = steps[(level + 2*side) % 4];
        target[side][2*level+1] = steps[(level + 2*side + 1) % 4];
      end
      prev = 0;
      for (int k = 0; k < 4; k++) begin
        flags = '0;
        for (int level = 0; level < 7; level++) begin
          flags[4*level] = target[side][2*level] >= steps[k];
          flags[4*level+1] = target[side][2*level+1] >= steps[k];
        end
        plan_add(side, chan[side], flags, steps[k] - prev);
        prev = steps[k];
      end
    end
    plan_wait();

    for (int side = 0; side < 2; side++) pm_command(side, chan[side], snapshot[side]);
    for (int far = 0; far < 2; far++) begin
      for (int k = 0; k < 4; k++) begin
        expected = (steps[k] > MAIN_FULL) ? MAIN_FULL : steps[k];
        misses = "";
        fields = 0;
        matched = 0;
        for (int side = 0; side < 2; side++) begin
          for (int level = 0; level < 7; level++) begin
            if (target[side][2*level+far] != steps[k]) continue;
            value = snapshot[side][36*level + 17*far +: 17];
            fields++;
            if (value == expected) matched++;
            else misses = {misses, $sformatf(" port %0d level %0d read %0d;", port_of(side), level, value)};
          end
        end
        reads += fields;
        if (matched == fields) begin
          $display("pass  %s counts at %s (%0d events): %0d counts read %0d", far ? "far-end" : "near-end",
                   step_name[k], steps[k], fields, expected);
        end else begin
          wrong++;
          $display("FAIL  %s counts at %s (%0d events):%s expected %0d", far ? "far-end" : "near-end",
                   step_name[k], steps[k], misses, expected);
        end
      end
    end

    // defect seconds, epoch and flags stay 0
    for (int side = 0; side < 2; side++) begin
      rest = snapshot[side];
      for (int level = 0; level < 7; level++) rest[36*level +: 34] = '0;
      if (rest != '0) begin
        wrong++;
        $display("FAIL  snapshot of port %0d: bits outside the counts %064h", port_of(side), rest);
      end
    end

    // the read cleared the word, saturated counts included
    for (int side = 0; side < 2; side++) begin
      pm_command(side, chan[side], snapshot[side]);
      reads++;
      if (snapshot[side] == '0) begin
        $display("pass  port %0d channel %0d after its read and clear: 0", port_of(side), chan[side]);
      end else begin
        wrong++;
        $display("FAIL  port %0d channel %0d after its read and clear: %064h", port_of(side), chan[side], snapshot[side]);
      end
    end
  endtask

  // Test: 8-bit short counts and their saturation flag, snapshot bit 255.
  // The epoch is 1 from the start, so every channel is one tick behind and
  // its events go to the short counts. Channels 10 and 11 share one spare
  // word, as do 40 and 41.

  task automatic test_short();
    int chan [4];
    int side [4];
    int level [4];
    int far [4];
    int events [4];
    logic [27:0] flags;
    logic [255:0] snapshot;
    int expected;
    int value;

    chan = '{10, 11, 40, 41};
    side = '{0, 0, 1, 1};
    level = '{0, 6, 0, 6};
    far = '{0, 1, 1, 0};
    events = '{SHORT_FULL - 1, SHORT_FULL, SHORT_FULL - 1, SHORT_FULL + 1};
    start(2'd1);

    for (int i = 0; i < 4; i++) begin
      flags = '0;
      flags[4*level[i] + far[i]] = 1'b1;
      plan_add(side[i], chan[i], flags, events[i]);
    end
    plan_wait();

    // the first read returns the empty main word and the flag, and moves the short counts
    for (int i = 0; i < 4; i++) begin
      pm_command(side[i], chan[i], snapshot);
      reads++;
      expected = events[i] >= SHORT_FULL;
      if (snapshot[255] == expected[0] && snapshot[254:0] == '0) begin
        $display("pass  short count flag after %0d events on port %0d channel %0d: %0d", events[i],
                 port_of(side[i]), chan[i], snapshot[255]);
      end else begin
        wrong++;
        $display("FAIL  short count flag after %0d events on port %0d channel %0d: read %0d, expected %0d (snapshot %064h)",
                 events[i], port_of(side[i]), chan[i], snapshot[255], expected, snapshot);
      end
    end

    // the second returns the moved counts
    for (int i = 0; i < 4; i++) begin
      pm_command(side[i], chan[i], snapshot);
      reads++;
      expected = (events[i] > SHORT_FULL) ? SHORT_FULL : events[i];
      value = snapshot[36*level[i] + 17*far[i] +: 17];
      snapshot[36*level[i] + 17*far[i] +: 17] = '0;
      if (value == expected && snapshot == {2'b00, 2'(epoch), 252'd0}) begin
        $display("pass  short count after %0d events on port %0d channel %0d: read %0d", events[i],
                 port_of(side[i]), chan[i], value);
      end else begin
        wrong++;
        $display("FAIL  short count after %0d events on port %0d channel %0d: read %0d, expected %0d, other bits %064h",
                 events[i], port_of(side[i]), chan[i], value, expected, snapshot);
      end
    end
  endtask

  // Test: PM_CUT of both ports of the bank. Each event is a record that the
  // slice has taken from a port whose rx domain then resets, so that rx_up
  // falls before the record is used.

  task automatic cut_off(input int side, input int count);
    logic ack;
    repeat (count) begin
      ack = pme_ack[side];
      while (pme_ack[side] == ack) @(negedge clk);
      rx_up[side] = 1'b0;
      port_reset[side] = 1'b1;
      repeat (4) @(negedge clk);
      port_reset[side] = 1'b0;
      rx_up[side] = 1'b1;
    end
  endtask

  task automatic cut_events(input int even_count, input int odd_count);
    fork
      cut_off(0, even_count);
      cut_off(1, odd_count);
    join
    repeat (4) @(negedge clk);
  endtask

  // Two losses of one port in one cycle: a record is held while the next
  // request waits behind it, and rx_up falls. A PM_CMD runs meanwhile, so
  // that the held record is not taken first.

  task automatic double_off(input int side);
    int cycles;
    cycles = 0;
    while (!(dut.hold_valid[side] && dut.waiting[side]) && cycles < 40) begin
      @(negedge clk);
      cycles++;
    end
    if (!(dut.hold_valid[side] && dut.waiting[side])) begin
      wrong++;
      $display("FAIL  PM_CUT of port %0d: no record held with the next one waiting within 40 cycles", port_of(side));
      return;
    end
    rx_up[side] = 1'b0;
    port_reset[side] = 1'b1;
    repeat (4) @(negedge clk);
    port_reset[side] = 1'b0;
    rx_up[side] = 1'b1;
  endtask

  task automatic double_events(input logic [1:0] sides);
    logic [255:0] snapshot;
    fork
      pm_command(0, 5, snapshot);
      if (sides[0]) double_off(0);
      if (sides[1]) double_off(1);
    join
    repeat (4) @(negedge clk);
  endtask

  task automatic cut_check(input string step, input int events [2]);
    int value;
    int expected;
    for (int side = 0; side < 2; side++) begin
      expected = (events[side] > CUT_FULL) ? CUT_FULL : events[side];
      cut_read(side, value);
      if (value == expected) begin
        $display("pass  PM_CUT of port %0d at %s (%0d events): read %0d", port_of(side), step, events[side], value);
      end else begin
        wrong++;
        $display("FAIL  PM_CUT of port %0d at %s (%0d events): read %0d, expected %0d", port_of(side), step, events[side],
                 value, expected);
      end
    end
  endtask

  task automatic test_cut();
    int events [2];

    start(2'd0);
    for (int side = 0; side < 2; side++) plan_add(side, 30 + side, 28'h0000001, 1 << 30);

    cut_events(1, 1);
    events = '{1, 1};
    cut_check("1", events);
    double_events(2'b11);
    events = '{3, 3};
    cut_check("3, the last two in one cycle", events);
    cut_events(CUT_FULL - 4, CUT_FULL - 4);
    events = '{CUT_FULL - 1, CUT_FULL - 1};
    cut_check("2^16-2", events);

    double_events(2'b01);
    cut_events(0, 1);
    events = '{CUT_FULL + 1, CUT_FULL};
    cut_check("two in one cycle from 2^16-2 on the even port and one on the odd", events);
    cut_events(1, 1);
    events = '{CUT_FULL + 2, CUT_FULL + 1};
    cut_check("one more on each port", events);
    cut_events(2, 2);
    events = '{CUT_FULL + 4, CUT_FULL + 3};
    cut_check("two more on each port", events);

    // a write to PM_CUT of one port clears that port alone
    cut_clear(0);
    events = '{0, CUT_FULL + 3};
    cut_check("a clear of the even port", events);
    cut_events(1, 0);
    events = '{1, CUT_FULL + 3};
    cut_check("one after the clear", events);
    double_events(2'b11);
    events = '{3, CUT_FULL + 5};
    cut_check("two more in one cycle on each port", events);
  endtask

  // run

  initial begin
    string test;
    string name;
    test = "main";
    void'($value$plusargs("test=%s", test));
    name = (test == "cut") ? "PM_CUT" : {test, " counts"};
    fork
      begin
        #20ms;
        wrong++;
        $display("FAIL  %s: watchdog, not finished after 20 ms", name);
        $display("FAIL %s (pm_slice): watchdog", name);
        $error("watchdog");
        $finish;
      end
    join_none

    case (test)
      "main": test_main();
      "short": test_short();
      "cut": test_cut();
      default: begin
        wrong++;
        $display("FAIL  no test %s", test);
      end
    endcase

    if (wrong == 0) begin
      $display("PASS %s (pm_slice): %0d reads", name, reads);
    end else begin
      $display("FAIL %s (pm_slice): %0d of %0d reads wrong", name, wrong, reads);
      $error("%s: %0d wrong", name, wrong);
    end
    $finish;
  end

endmodule
