// Netlist with too many SLVT cells, for the SLVT share check
module slvt_heavy (input a, input b, output y);
  wire n1;
  wire n2;
  AND2x2_ASAP7_75t_SL u_and (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_invert (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buffer (.A(n2), .Y(y));
endmodule
