// Reset clocking self-test: the gate enable is forced open by the unit reset through an OR gate.
module reset_clocking_forced (clk, rst_n, scan_en, din, dout);
  input clk;
  input rst_n;
  input scan_en;
  input din;
  output dout;
  wire \u_reset.port_rst ;
  wire \u_reset.port_rst_n ;
  wire \u_reset.unit_rst ;
  wire \u_b.busy_n ;
  wire \u_b.busy ;
  wire \u_b.enable ;
  wire \u_b.gclk ;
  wire \u_b.count_next ;
  wire \u_b.count_n ;

  // RESET TREE
  DFFHQNx1_ASAP7_75t_L \u_reset.port_rst_n$_DFF_P_  (.CLK(clk), .D(rst_n), .QN(\u_reset.port_rst ));
  INVx1_ASAP7_75t_R \u_reset.port_inv  (.A(\u_reset.port_rst ), .Y(\u_reset.port_rst_n ));
  DFFHQNx1_ASAP7_75t_L \u_reset.unit_rst_n$_DFF_P_  (.CLK(clk), .D(\u_reset.port_rst_n ), .QN(\u_reset.unit_rst ));

  // ENABLE WITHOUT RESET, OPENED BY THE RESET
  DFFHQNx1_ASAP7_75t_L \u_b.busy$_DFF_P_  (.CLK(clk), .D(din), .QN(\u_b.busy_n ));
  INVx1_ASAP7_75t_R \u_b.busy_inv  (.A(\u_b.busy_n ), .Y(\u_b.busy ));
  OR2x2_ASAP7_75t_R \u_b.enable_or_reset  (.A(\u_b.busy ), .B(\u_reset.unit_rst ), .Y(\u_b.enable ));
  ICGx1_ASAP7_75t_L \u_b.u_gate.u_icg  (.CLK(clk), .ENA(\u_b.enable ), .SE(scan_en), .GCLK(\u_b.gclk ));

  // CLEARED REGISTER BEHIND THE GATE
  NOR2x1_ASAP7_75t_R \u_b.count_logic  (.A(\u_reset.unit_rst ), .B(\u_b.count_n ), .Y(\u_b.count_next ));
  DFFHQNx1_ASAP7_75t_L \u_b.count$_DFF_P_  (.CLK(\u_b.gclk ), .D(\u_b.count_next ), .QN(\u_b.count_n ));
  BUFx2_ASAP7_75t_R \u_b.out_buf  (.A(\u_b.count_n ), .Y(dout));
endmodule
