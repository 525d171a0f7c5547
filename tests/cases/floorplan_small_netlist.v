// Undersized netlist

module menton_fsc (clk);
  input clk;
  fakeregfile_128x64 \u_bank_0.u_data.u_sram_0.u_macro  (
  );
  fakeregfile_32x46 \u_bank_0.u_tag.u_sram_tag.u_macro  (
  );
  DFFHQNx1_ASAP7_75t_L \state_q[0]$_DFF_P_  (
    .CLK(clk)
  );
  INVx1_ASAP7_75t_L _000001_ (
  );
endmodule
