// Behavioural model of the fakeram_256x128 macro: synchronous read of the old word
//
// The model also checks the sink context's slot schedule (specification, Slot
// schedules): reads come only at the configuration-read, state-read and
// register offsets of a slot, so in every 8 consecutive cycles the port takes
// no read in two cycles in a row (offsets 4 and 5). Writes are not counted,
// since the clear after an rx reset writes in every cycle. A read with nothing
// to serve breaks the rule and stops the simulation with an error.
module fakeram_256x128 (
  input  wire           clk,
  input  wire           ce_in,
  input  wire           we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];
  reg         read_before;
  integer     since_rest;

  initial begin
    read_before = 1'b0;
    since_rest = 0;
  end

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

  // slot schedule: two cycles in a row without a read in every 8
  always @(posedge clk) begin
    if (!(ce_in === 1'b1 && we_in === 1'b0) && !read_before) begin
      since_rest = 0;
    end else begin
      since_rest = since_rest + 1;
      if (since_rest == 8) begin
        $error("%m: sink context read in 8 cycles without two free cycles in a row, against the slot schedule");
      end
    end
    read_before = (ce_in === 1'b1 && we_in === 1'b0);
  end

endmodule
