// Behavioural model of the fakeregfile_128x64 two-clock register file
//
// A read whose rising rclk edge lies within collision_ps of a write to the
// same word returns a torn word: each bit is the old or the new value at
// random. This covers writes shortly before and shortly after the read edge,
// so the testbench can show that no torn word is ever used. The window is
// 250 ps unless the plusarg +bwt_window_ps sets another.
//
// The model also checks the backward table's read schedule (specification,
// Slot schedules): datapath and register reads take six offsets of a slot and
// leave two in a row free, so in every 8 consecutive rclk cycles the read port
// rests for two cycles in a row. A read with nothing to serve breaks the rule
// and stops the simulation with an error.
module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  real       collision_ps;

  reg [63:0] mem [0:127];
  reg [63:0] old_word [0:127];
  realtime   write_time [0:127];
  realtime   read_time;
  reg [6:0]  read_addr;
  reg        read_pending;
  reg [63:0] read_old;
  integer    torn_reads;
  reg        read_before;
  integer    since_rest;

  function [63:0] mix_bits(input [63:0] a, input [63:0] b);
    reg [63:0] pick;
    begin
      pick = {$urandom, $urandom};
      mix_bits = (a & pick) | (b & ~pick);
    end
  endfunction

  initial begin
    collision_ps = 250.0;
    void'($value$plusargs("bwt_window_ps=%f", collision_ps));
    read_pending = 1'b0;
    torn_reads = 0;
    read_before = 1'b0;
    since_rest = 0;
    read_time = -1.0e9;
    for (int i = 0; i < 128; i++) begin
      write_time[i] = -1.0e9;
    end
  end

  // write port
  always @(posedge wclk) begin
    if (wen_in) begin
      old_word[waddr_in] = mem[waddr_in];
      mem[waddr_in] = (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
      write_time[waddr_in] = $realtime;
      // a read edge just before this write is disturbed as well
      if (read_pending && read_addr == waddr_in && ($realtime - read_time) * 1000.0 < collision_ps) begin
        rdata_out <= mix_bits(read_old, mem[waddr_in]);
        torn_reads = torn_reads + 1;
      end
    end
  end

  // read port
  always @(posedge rclk) begin
    if (ren_in) begin
      read_time = $realtime;
      read_addr = raddr_in;
      read_pending = 1'b1;
      read_old = mem[raddr_in];
      if (($realtime - write_time[raddr_in]) * 1000.0 < collision_ps) begin
        rdata_out <= mix_bits(old_word[raddr_in], mem[raddr_in]);
        torn_reads = torn_reads + 1;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

  // read schedule: two cycles in a row without a read in every 8
  always @(posedge rclk) begin
    if (ren_in !== 1'b1 && !read_before) begin
      since_rest = 0;
    end else begin
      since_rest = since_rest + 1;
      if (since_rest == 8) begin
        $error("%m: backward table read in 8 cycles without two free cycles in a row, against the slot schedule");
      end
    end
    read_before = (ren_in === 1'b1);
  end

endmodule
