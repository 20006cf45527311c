// Formal model only: the packet decoder against a mutant copy of it, on the same free inputs.
module config_miter
  import fde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_valid,
  input  logic [1:0]  port_user,
  input  logic [31:0] port_data,
  input  logic [1:0]  set_held
);

  // FIRST EDGE IN RESET
  logic f_started = 1'b0;

  always_ff @(posedge clk)
    f_started <= 1'b1;

  always_comb
    if (!f_started)
      assume (!rst_n);

  // TWO COPIES
  logic        active_set [2];
  logic        active_valid [2];
  logic        active_uw_b [2];
  logic        packet_reject [2];
  logic        wgt_wr_valid [2];
  logic        wgt_wr_set [2];
  logic [7:0]  wgt_wr_addr [2];
  logic [WGT_WORD_W-1:0] wgt_wr_data [2];
  logic        cfg_valid [2];
  logic        cfg_set [2];
  logic [3:0]  cfg_index [2];
  logic [31:0] cfg_data [2];

  fde_config u_golden (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .port_valid    (port_valid),
    .port_user     (port_user),
    .port_data     (port_data),
    .set_held      (set_held),
    .active_set    (active_set[0]),
    .active_valid  (active_valid[0]),
    .active_uw_b   (active_uw_b[0]),
    .packet_reject (packet_reject[0]),
    .wgt_wr_valid  (wgt_wr_valid[0]),
    .wgt_wr_set    (wgt_wr_set[0]),
    .wgt_wr_addr   (wgt_wr_addr[0]),
    .wgt_wr_data   (wgt_wr_data[0]),
    .cfg_valid     (cfg_valid[0]),
    .cfg_set       (cfg_set[0]),
    .cfg_index     (cfg_index[0]),
    .cfg_data      (cfg_data[0])
  );

  fde_config_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .port_valid    (port_valid),
    .port_user     (port_user),
    .port_data     (port_data),
    .set_held      (set_held),
    .active_set    (active_set[1]),
    .active_valid  (active_valid[1]),
    .active_uw_b   (active_uw_b[1]),
    .packet_reject (packet_reject[1]),
    .wgt_wr_valid  (wgt_wr_valid[1]),
    .wgt_wr_set    (wgt_wr_set[1]),
    .wgt_wr_addr   (wgt_wr_addr[1]),
    .wgt_wr_data   (wgt_wr_data[1]),
    .cfg_valid     (cfg_valid[1]),
    .cfg_set       (cfg_set[1]),
    .cfg_index     (cfg_index[1]),
    .cfg_data      (cfg_data[1])
  );

  // SAME OUTPUTS
  // Registers without a reset power up apart in the two copies, so a payload is compared only
  // with its valid flag. The slice reads the active select only on an accepted block start, which
  // needs the active set valid (fde_sched, start_accept).
  always_comb begin
    if (f_started) begin
      assert (active_set[0] == active_set[1]);
      assert (active_valid[0] == active_valid[1]);
      assert (packet_reject[0] == packet_reject[1]);
      assert (wgt_wr_valid[0] == wgt_wr_valid[1]);
      assert (cfg_valid[0] == cfg_valid[1]);
      if (active_valid[0])
        assert (active_uw_b[0] == active_uw_b[1]);
      if (wgt_wr_valid[0])
        assert ({wgt_wr_set[0], wgt_wr_addr[0], wgt_wr_data[0]} == {wgt_wr_set[1], wgt_wr_addr[1], wgt_wr_data[1]});
      if (cfg_valid[0])
        assert ({cfg_set[0], cfg_index[0], cfg_data[0]} == {cfg_set[1], cfg_index[1], cfg_data[1]});
    end
  end

endmodule
