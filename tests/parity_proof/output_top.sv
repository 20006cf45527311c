// Formal model only: the output stage alone with scan_en held at 0. Every other input is free on
// every edge, both resets included; the properties start at the unit's first reset.
module output_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_early_n,
  input  logic        out_wr_valid,
  input  logic        out_wr_buf,
  input  logic [7:0]  out_wr_addr,
  input  logic [31:0] out_wr_data,
  input  logic        out_start,
  input  logic        out_buf,
  input  logic        out_weight_error,
  input  logic        block_drop,
  input  logic        packet_reject
);

  fde_output u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_early_n      (rst_early_n),
    .scan_en          (1'b0),
    .out_wr_valid     (out_wr_valid),
    .out_wr_buf       (out_wr_buf),
    .out_wr_addr      (out_wr_addr),
    .out_wr_data      (out_wr_data),
    .out_start        (out_start),
    .out_buf          (out_buf),
    .out_weight_error (out_weight_error),
    .block_drop       (block_drop),
    .packet_reject    (packet_reject),
    .m_axis_tdata     (),
    .m_axis_tvalid    (),
    .m_axis_tuser     (),
    .m_axis_tlast     (),
    .m_status_drop    (),
    .m_status_parity  (),
    .m_status_reject  ()
  );

endmodule
