// Ingress consequent actions and output register
//
// Every word of a frame whose replacement flag was set at its frame start
// carries the AIS, OCI or LCK pattern, except columns 1 to 14 of row 0. In the
// overhead words of rows 1 and 2 of a frame that is not replaced, the three
// bytes of each terminated TCM level are cleared, and the BIP-8 of every other
// level is XORed with the BIP-8 of the frame two back when that one was replaced.
module ig_action (
  input  wire         clk,
  input  wire         rst_n,

  // rewrite stage
  input  wire         valid,
  input  wire         soc,
  input  wire [6:0]   chan,
  input  wire [1:0]   row,
  input  wire [7:0]   wpos,
  input  wire [127:0] data,
  input  wire         processed,
  input  wire         frame_start,
  input  wire         overhead_row1,
  input  wire         overhead_row2,
  input  wire         repl,
  input  wire         repl_prev2,
  input  wire [7:0]   bip_prev2,
  input  wire [1:0]   force_pattern,
  input  wire [6:1]   terminate,

  // ingress stream out
  output reg          igo_valid,
  output reg          igo_soc,
  output reg  [6:0]   igo_chan,
  output reg  [1:0]   igo_row,
  output reg  [7:0]   igo_wpos,
  output reg  [127:0] igo_data
);

  // pattern byte
  wire [7:0] pattern = (force_pattern == 2'd3) ? 8'h55 :
                       (force_pattern == 2'd2) ? 8'h66 : 8'hFF;

  wire [6:0] terminated = {terminate, 1'b0};
  wire       replace    = processed & repl;
  wire       row1       = processed & overhead_row1;
  wire       row2       = processed & overhead_row2;

  // byte k of the word is data[127-8k -: 8], column k+1 in word position 0
  wire [127:0] data_next;

  genvar k;
  generate
    for (k = 0; k < 16; k = k + 1) begin : g_byte
      // level and role (0 TTI, 1 BIP-8, 2 BEI/BDI/STAT) in rows 2 and 1
      localparam         IN_ROW2    = (k < 12);
      localparam integer ROW2_LEVEL = IN_ROW2 ? 3 - k / 3 : 0;
      localparam integer ROW2_ROLE  = k % 3;
      localparam         IN_ROW1    = (k >= 4) && (k < 13);
      localparam integer ROW1_LEVEL = IN_ROW1 ? 6 - (k - 4) / 3 : 4;
      localparam integer ROW1_ROLE  = (k + 2) % 3;
      localparam         KEPT       = (k < 14);

      wire [7:0] byte_in = data[127-8*k -: 8];

      wire clear2 = row2 & IN_ROW2 & terminated[ROW2_LEVEL];
      wire clear1 = row1 & IN_ROW1 & terminated[ROW1_LEVEL];
      wire fix2   = row2 & IN_ROW2 & (ROW2_ROLE == 1) & repl_prev2;
      wire fix1   = row1 & IN_ROW1 & (ROW1_ROLE == 1) & repl_prev2;

      assign data_next[127-8*k -: 8] =
        (replace & ~(frame_start & KEPT)) ? pattern :
        (clear1 | clear2)                 ? 8'h00 :
        (fix1 | fix2)                     ? byte_in ^ bip_prev2 :
                                            byte_in;
    end
  endgenerate

  // output register
  always @(posedge clk) begin
    if (!rst_n) begin
      igo_valid <= 1'b0;
      igo_soc   <= 1'b0;
      igo_chan  <= 7'd0;
      igo_row   <= 2'd0;
      igo_wpos  <= 8'd0;
      igo_data  <= 128'd0;
    end else begin
      igo_valid <= valid;
      igo_soc   <= soc;
      igo_chan  <= chan;
      igo_row   <= row;
      igo_wpos  <= wpos;
      igo_data  <= data_next;
    end
  end

endmodule
