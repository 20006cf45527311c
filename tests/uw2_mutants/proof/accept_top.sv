// Formal model only: the scheduler's start accept, with every input free.
module accept_top (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start_next,
  input  logic       port_valid,
  input  logic [1:0] port_user,
  input  logic       block_cut,
  input  logic       active_set,
  input  logic       active_valid
);

  logic start_accept;

  fde_sched u_sched (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .start_next      (start_next),
    .port_valid      (port_valid),
    .port_user       (port_user),
    .block_cut       (block_cut),
    .active_set      (active_set),
    .active_valid    (active_valid),
    .start_accept    (start_accept),
    .start_spec_buf  (),
    .start_parity    (),
    .start_set       (),
    .transform_flush (),
    .inverse_flush   (),
    .set_held        (),
    .block_drop      (),
    .pass_start      (),
    .pass_two        (),
    .pass_spec_buf   (),
    .pass_set        (),
    .pass_parity     (),
    .out_start       (),
    .out_buf         ()
  );

  always_comb
    if (start_accept)
      assert (port_valid && port_user[0] && active_valid);

endmodule
