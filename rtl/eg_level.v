// Egress level engine: new BIP-8 and BEI/BDI/STAT bytes of one inserted level
module eg_level (
  input  wire       insert,
  input  wire [2:0] stat,
  input  wire       fresh,
  input  wire [3:0] bei,
  input  wire       bdi,
  input  wire       bip_ready,
  input  wire [7:0] bip_prev,
  input  wire [7:0] bip_in,
  input  wire [7:0] status_in,
  output wire [7:0] bip_out,
  output wire [7:0] status_out
);

  // a count already sent goes out as 0
  wire [3:0] bei_sent = fresh ? bei : 4'd0;

  assign bip_out = (insert & bip_ready) ? bip_prev : bip_in;
  assign status_out = insert ? {bei_sent, bdi, stat} : status_in;

endmodule
