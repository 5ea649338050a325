// Ingress level engine
//
// The engine takes the overhead bytes of one level from an overhead word,
// advances that level's STAT and BDI persistence filters, checks the received
// BIP-8 against the expected value and evaluates the level's defects from the
// filters it has just updated. Two register ranks sit inside, so the results
// leave in the third cycle after the inputs, and ig_sink writes them back there.
module ig_level (
  input  wire       clk,
  input  wire       scan_en,

  // first stage
  input  wire       active,
  input  wire       tcm_level,
  input  wire       monitor,
  input  wire       tim,
  input  wire [7:0] bip_received,
  input  wire [7:0] status_received,
  input  wire [6:0] stat_filter,
  input  wire [3:0] bdi_filter,
  input  wire [7:0] bip_expected,
  input  wire       bip_check,

  // third stage
  output wire [6:0] stat_filter_next,
  output wire [3:0] bdi_filter_next,
  output wire [3:0] error_count,
  output wire       near_errored,
  output wire       far_errored,
  output wire       near_defect,
  output wire       far_defect
);

  wire [3:0] bei_received  = status_received[7:4];
  wire       bdi_received  = status_received[3];
  wire [2:0] stat_received = status_received[2:0];

  // STAT filter: accepted after 3 consecutive equal frames. The filter keeps
  // the accepted value, the candidate (the last received value) and whether
  // the candidate was also received in the frame before.
  wire [2:0] stat_accepted  = stat_filter[2:0];
  wire [2:0] stat_candidate = stat_filter[5:3];
  wire       stat_twice     = stat_filter[6];

  wire       stat_repeat = (stat_received == stat_candidate);
  wire [2:0] stat_accepted_new = (stat_repeat & stat_twice) ? stat_received : stat_accepted;

  // BDI filter: the received bit is accepted when it differs from the
  // accepted one in 5 consecutive frames. The filter keeps the accepted bit
  // and the count of consecutive differing frames before this one (0 to 4).
  wire       bdi_accepted = bdi_filter[0];
  wire [2:0] bdi_count    = bdi_filter[3:1];

  wire       bdi_differs = (bdi_received != bdi_accepted);
  wire       bdi_take    = bdi_differs & (bdi_count == 3'd4);
  wire [2:0] bdi_count_new;
  assign bdi_count_new = (!bdi_differs || bdi_take) ? 3'd0 : bdi_count + 3'd1;
  wire       bdi_accepted_new = bdi_take ? bdi_received : bdi_accepted;

  // far-end errored block
  wire bei_errored = (bei_received != 4'd0) & ((bei_received[3] == 1'b0) | (bei_received == 4'd8));

  // first rank
  wire gclk_first;
  wire gclk_second;

  clk_gate u_gate_first (
    .clk    (clk),
    .enable (active),
    .scan_en(scan_en),
    .gclk   (gclk_first)
  );

  reg       active_first;
  reg [6:0] stat_first;
  reg [3:0] bdi_first;
  reg [7:0] bip_difference;
  reg       check_first;
  reg       far_errored_first;
  reg       monitor_first;
  reg       tim_first;
  reg       tcm_first;

  always @(posedge clk) begin
    active_first <= active;
  end

  always @(posedge gclk_first) begin
    stat_first        <= {stat_repeat, stat_received, stat_accepted_new};
    bdi_first         <= {bdi_count_new, bdi_accepted_new};
    bip_difference    <= bip_received ^ bip_expected;
    check_first       <= monitor & bip_check;
    far_errored_first <= monitor & bei_errored;
    monitor_first     <= monitor;
    tim_first         <= tim;
    tcm_first         <= tcm_level;
  end

  // BIP-8 error count
  reg [3:0] ones;
  integer i;

  always @(*) begin
    ones = 4'd0;
    for (i = 0; i < 8; i = i + 1) begin
      ones = ones + {3'd0, bip_difference[i]};
    end
  end

  // defects from the updated filters
  wire [2:0] accepted = stat_first[2:0];
  wire stat_defect = (accepted == 3'b111) | (accepted == 3'b110) | (accepted == 3'b101) |
                     (tcm_first & (accepted == 3'b000));

  // second rank
  clk_gate u_gate_second (
    .clk    (clk),
    .enable (active_first),
    .scan_en(scan_en),
    .gclk   (gclk_second)
  );

  reg [6:0] stat_second;
  reg [3:0] bdi_second;
  reg [3:0] count_second;
  reg       far_errored_second;
  reg       near_defect_second;
  reg       far_defect_second;

  always @(posedge gclk_second) begin
    stat_second        <= stat_first;
    bdi_second         <= bdi_first;
    count_second       <= check_first ? ones : 4'd0;
    far_errored_second <= far_errored_first;
    near_defect_second <= monitor_first & (stat_defect | tim_first);
    far_defect_second  <= monitor_first & bdi_first[0];
  end

  // results
  assign stat_filter_next = stat_second;
  assign bdi_filter_next  = bdi_second;
  assign error_count      = count_second;
  assign near_errored     = (count_second != 4'd0);
  assign far_errored      = far_errored_second;
  assign near_defect      = near_defect_second;
  assign far_defect       = far_defect_second;

endmodule
