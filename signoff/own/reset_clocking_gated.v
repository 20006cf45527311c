// Reset clocking self-test: the gate enable is a register that the unit reset sets.
module reset_clocking_gated (clk, rst_n, scan_en, din, dout);
  input clk;
  input rst_n;
  input scan_en;
  input din;
  output dout;
  wire \u_reset.port_rst ;
  wire \u_reset.port_rst_n ;
  wire \u_reset.unit_rst ;
  wire \u_a.din_n ;
  wire \u_a.enable_next ;
  wire \u_a.enable ;
  wire \u_a.gclk ;
  wire \u_a.count_next ;
  wire \u_a.count_n ;

  // RESET TREE
  DFFHQNx1_ASAP7_75t_L \u_reset.port_rst_n$_DFF_P_  (.CLK(clk), .D(rst_n), .QN(\u_reset.port_rst ));
  INVx1_ASAP7_75t_R \u_reset.port_inv  (.A(\u_reset.port_rst ), .Y(\u_reset.port_rst_n ));
  DFFHQNx1_ASAP7_75t_L \u_reset.unit_rst_n$_DFF_P_  (.CLK(clk), .D(\u_reset.port_rst_n ), .QN(\u_reset.unit_rst ));

  // ENABLE REGISTER, SET BY THE RESET
  INVx1_ASAP7_75t_R \u_a.din_inv  (.A(din), .Y(\u_a.din_n ));
  NOR2x1_ASAP7_75t_R \u_a.enable_logic  (.A(\u_reset.unit_rst ), .B(\u_a.din_n ), .Y(\u_a.enable_next ));
  DFFHQNx1_ASAP7_75t_L \u_a.enable$_DFF_P_  (.CLK(clk), .D(\u_a.enable_next ), .QN(\u_a.enable ));
  ICGx1_ASAP7_75t_L \u_a.u_gate.u_icg  (.CLK(clk), .ENA(\u_a.enable ), .SE(scan_en), .GCLK(\u_a.gclk ));

  // CLEARED REGISTER BEHIND THE GATE
  NOR2x1_ASAP7_75t_R \u_a.count_logic  (.A(\u_reset.unit_rst ), .B(\u_a.count_n ), .Y(\u_a.count_next ));
  DFFHQNx1_ASAP7_75t_L \u_a.count$_DFF_P_  (.CLK(\u_a.gclk ), .D(\u_a.count_next ), .QN(\u_a.count_n ));
  BUFx2_ASAP7_75t_R \u_a.out_buf  (.A(\u_a.count_n ), .Y(dout));
endmodule
