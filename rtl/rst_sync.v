// Reset synchroniser for one clock domain
//
// The raw reset is asynchronous to the domain, so it passes two flops before
// it is used. Scan flops have no asynchronous reset, which is why every flop
// behind this block takes a synchronous reset. In test mode the output is held
// inactive, so scan capture is not disturbed by the reset pins.
module rst_sync (
  input  wire clk,
  input  wire rst_n_raw,
  input  wire test_mode,
  output wire rst_n
);

  wire synced;

  cdc_sync u_sync (
    .clk(clk),
    .d  (rst_n_raw),
    .q  (synced)
  );

  assign rst_n = synced | test_mode;

endmodule
