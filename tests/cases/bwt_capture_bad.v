// Bad input for scripts/check_bwt_capture.py: read 2 is compared straight
// from its capture flop, with no settling flop between
module bwt_capture_bad (
  input  wire       clk,
  input  wire [1:0] bwt_rdata,
  output wire       agree
);

  wire first_n;
  wire second_n;
  wire first_q_n;
  wire first_q;

  DFFHQNx1_ASAP7_75t_R capture_first (
    .QN(first_n),
    .CLK(clk),
    .D(bwt_rdata[0])
  );
  DFFHQNx1_ASAP7_75t_R capture_second (
    .QN(second_n),
    .CLK(clk),
    .D(bwt_rdata[1])
  );
  INVx1_ASAP7_75t_R settle_inv (
    .A(first_n),
    .Y(first_q)
  );
  DFFHQNx1_ASAP7_75t_R settle_first (
    .QN(first_q_n),
    .CLK(clk),
    .D(first_q)
  );
  XNOR2xp5_ASAP7_75t_R compare (
    .A(first_q_n),
    .B(second_n),
    .Y(agree)
  );

endmodule
