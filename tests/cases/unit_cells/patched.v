// Netlist of a small final layout whose registers all name units of the slice

module guwahati_sf (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;

  INVx1_ASAP7_75t_R _001_ (.A(d), .Y(n1));
  SDFHx1_ASAP7_75t_L \u_reset.core_reset$_DFF_P_  (.CLK(clk), .D(d), .SE(1'b0), .SI(1'b0), .QN(n2));
  SDFHx1_ASAP7_75t_L \u_bank0.hold_q$_DFF_P_  (.CLK(clk), .D(n1), .SE(1'b0), .SI(n2), .QN(q));
endmodule
