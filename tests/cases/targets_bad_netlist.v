// Netlist with too many SLVT cells

module menton_fsc (clk, a, b, y, z);
  input clk;
  input a;
  input b;
  output y;
  output z;
  wire n1;
  wire n2;

  TAPCELL_ASAP7_75t_L PHY_TAP_0 ();
  INVx1_ASAP7_75t_SL u_inverter (.A(a),
    .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(n1),
    .B(b),
    .Y(n2));
  BUFx2_ASAP7_75t_R u_buffer (.A(n2),
    .Y(y));
  DFFHQNx1_ASAP7_75t_L \u_flop$_DFF_P_  (.CLK(clk),
    .D(n2),
    .QN(z));
endmodule
