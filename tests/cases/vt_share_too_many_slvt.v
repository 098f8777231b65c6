// A netlist with one SLVT cell in three, which the SLVT share check must refuse
module vt_share_too_many_slvt (input a, input b, output y);
  wire n1;
  wire n2;
  NAND2x1_ASAP7_75t_SL u_first (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_second (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_third (.A(n2), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
