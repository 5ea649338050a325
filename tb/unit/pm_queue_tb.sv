// Saturation of the partition's count of lost PM records (port offset 0x801)
`timescale 1ns / 1ps

module pm_queue_tb;

  localparam int DEPTH = 48;
  localparam int FULL = 65535;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        event_valid = 1'b0;
  logic [34:0] event_record = '0;
  logic        reg_ready = 1'b0;
  logic        pme_ack = 1'b0;
  logic        lost_clear = 1'b0;
  logic        high_water_clear = 1'b0;
  wire         pme_req;
  wire  [34:0] pme_rec;
  wire         pme_backlog;
  wire  [15:0] lost_count;
  wire  [5:0]  high_water;

  int stored = 0;
  int losses = 0;
  int reads = 0;
  int wrong = 0;

  always #0.5 clk = ~clk;

  pm_queue dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .event_valid     (event_valid),
    .event_record    (event_record),
    .reg_ready       (reg_ready),
    .pme_req         (pme_req),
    .pme_rec         (pme_rec),
    .pme_backlog     (pme_backlog),
    .pme_ack         (pme_ack),
    .lost_count      (lost_count),
    .lost_clear      (lost_clear),
    .high_water      (high_water),
    .high_water_clear(high_water_clear)
  );

  // One record a cell slot, as the sink makes them. reg_clk is held in
  // reset, so nothing leaves the queue and every record after the 48th is
  // lost.
  task automatic records(input int count);
    repeat (count) begin
      @(negedge clk);
      event_valid = 1'b1;
      event_record = {7'd12, 28'(stored + losses)};
      @(negedge clk);
      event_valid = 1'b0;
      repeat (6) @(negedge clk);
      if (stored < DEPTH) stored++;
      else losses++;
    end
  endtask

  // reg_clk comes out of reset and falls back one cycle later, which cuts
  // off the handshake of the head record.
  task automatic cut_off();
    @(negedge clk);
    reg_ready = 1'b1;
    @(negedge clk);
    reg_ready = 1'b0;
    repeat (6) @(negedge clk);
    if (pme_req !== 1'b0 || high_water != 6'(DEPTH)) begin
      wrong++;
      $display("FAIL  cut-off handshake: request %b, high-water mark %0d", pme_req, high_water);
    end
    stored--;
    losses++;
  endtask

  // the register write to 0x801, a one-cycle clear
  task automatic clear();
    @(negedge clk);
    lost_clear = 1'b1;
    @(negedge clk);
    lost_clear = 1'b0;
    losses = 0;
  endtask

  task automatic check(input string step);
    int expected;
    expected = (losses > FULL) ? FULL : losses;
    @(negedge clk);
    reads++;
    if (lost_count === 16'(expected)) begin
      $display("pass  records lost at %s (%0d lost): read %0d", step, losses, lost_count);
    end else begin
      wrong++;
      $display("FAIL  records lost at %s (%0d lost): read %0d, expected %0d", step, losses, lost_count, expected);
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    records(DEPTH);
    check("a full queue");
    records(1);
    check("1");
    records(FULL - 2);
    check("2^16-2");
    cut_off();
    check("2^16-1, by a cut-off");
    records(1);
    check("2^16-1, the next record stored");
    records(1);
    check("one past 2^16-1");
    records(3);
    check("four past 2^16-1");
    cut_off();
    check("five past 2^16-1, by a cut-off");

    clear();
    check("a clear");
    records(2);
    check("a record stored and one lost after the clear");

    if (wrong == 0) begin
      $display("PASS records lost (pm_queue): %0d reads, to 2^16-1 and past it, and cleared from there", reads);
    end else begin
      $display("FAIL records lost (pm_queue): %0d of %0d reads wrong", wrong, reads);
      $error("records lost: %0d wrong", wrong);
    end
    $finish;
  end

endmodule
