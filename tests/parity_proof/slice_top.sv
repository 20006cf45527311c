// Formal model only: the parity derivative's slice with scan_en held at 0 and the port reset low
// on the first edge. Every other input is free on every edge, resets included. The reset reaches
// every unit three edges after the port, so from the fourth edge on all have been reset.
module slice_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic [1:0]  s_axis_tuser,
  input  logic [15:0] scan_in
);

  logic [3:0] f_edges = 4'd0;

  always_ff @(posedge clk)
    if (f_edges != 4'd15)
      f_edges <= f_edges + 4'd1;

  always_comb
    if (f_edges == 4'd0)
      assume (!rst_n);

  fde_slice u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tuser    (s_axis_tuser),
    .m_axis_tdata    (),
    .m_axis_tvalid   (),
    .m_axis_tuser    (),
    .m_axis_tlast    (),
    .m_status_drop   (),
    .m_status_reject (),
    .m_status_parity (),
    .scan_en         (1'b0),
    .scan_in         (scan_in),
    .scan_out        ()
  );

`ifdef SINGLE_ACCESS_LEMMAS
  slice_lemmas u_lemmas (.clk(clk), .edges(f_edges));
`endif

endmodule
