// Clock selector ahead of a functional clock tree: scan_clk in test mode
module clk_mux (
  input  wire func_clk,
  input  wire scan_clk,
  input  wire test_mode,
  output wire clk
);

  assign clk = test_mode ? scan_clk : func_clk;

endmodule
