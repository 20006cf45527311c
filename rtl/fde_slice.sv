// Equalizer slice top: unit instances and the buses between them.
module fde_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic [1:0]  s_axis_tuser,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_status_drop,
  output logic        m_status_reject,
`ifdef FDE_WGT_PARITY
  output logic        m_status_parity,
`endif
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // UNIT RESETS
  localparam int UNITS       = 9;
  localparam int UNIT_INPUT  = 0;
  localparam int UNIT_CONFIG = 1;
  localparam int UNIT_SCHED  = 2;
  localparam int UNIT_FWD    = 3;
  localparam int UNIT_STORE  = 4;
  localparam int UNIT_FD     = 5;
  localparam int UNIT_INV    = 6;
  localparam int UNIT_PHASE  = 7;
  localparam int UNIT_OUTPUT = 8;

  logic [UNITS-1:0] unit_rst_n;
  logic [UNITS-1:0] unit_rst_early_n;

  // The chains are stitched by the flow after placement.
  assign scan_out = '0;

  // PORT BEAT
  logic        port_valid;
  logic [1:0]  port_user;
  logic [31:0] port_data;

  // BLOCK START
  logic       start_next;
  logic       block_cut;
  logic       start_accept;
  logic [1:0] start_spec_buf;
  logic       start_parity;
  logic       start_set;
  logic       transform_flush;
  logic       inverse_flush;
  logic       block_drop;

  // CONFIGURATION STATE
  logic       active_set;
  logic       active_valid;
  logic [1:0] set_held;
  logic       packet_reject;

  // FORWARD TRANSFORM
  logic              fwd_in_valid;
  logic              fwd_in_first;
  logic [2:0]        fwd_in_tag;
  logic signed [13:0] fwd_in_re;
  logic signed [13:0] fwd_in_im;
  logic              fwd_out_valid;
  logic              fwd_out_first;
  logic [7:0]        fwd_out_index;
  logic [2:0]        fwd_out_tag;
  logic signed [13:0] fwd_out_re;
  logic signed [13:0] fwd_out_im;

  // UNIQUE WORD
  logic              uw_valid;
  logic              uw_parity;
  logic              uw_set;
  logic signed [23:0] uw_re;
  logic signed [23:0] uw_im;

  // WEIGHT WRITES
  logic        wgt_wr_valid;
  logic        wgt_wr_set;
  logic [7:0]  wgt_wr_addr;
  logic [fde_pkg::WGT_WORD_W-1:0] wgt_wr_data;

  // CONFIGURATION WORDS
  logic        cfg_valid;
  logic        cfg_set;
  logic [3:0]  cfg_index;
  logic [31:0] cfg_data;

  // PASS COMMANDS
  logic       pass_start;
  logic       pass_two;
  logic [1:0] pass_spec_buf;
  logic       pass_set;
  logic       pass_parity;

  // STORE READS
  logic        spec_rd_en;
  logic [1:0]  spec_rd_buf;
  logic [7:0]  spec_rd_addr;
  logic [27:0] spec_rd_data;
  logic        wgt_rd_en;
  logic        wgt_rd_set;
  logic [7:0]  wgt_rd_addr;
  logic [fde_pkg::WGT_WORD_W-1:0] wgt_rd_data;

`ifdef FDE_WGT_PARITY

  // WEIGHT CHECK
  logic        wgt_error;
  logic        wgt_error_set;
  logic        wgt_error_pass_two;
  logic        out_weight_error;
`endif

  // TAPS
  logic [23:0] p1_c0;
  logic [23:0] p2_c0;
  logic [23:0] p2_cm;
  logic [23:0] p2_cp;

  // INVERSE TRANSFORM
  logic              inv_in_valid;
  logic              inv_in_first;
  logic [2:0]        inv_in_tag;
  logic signed [13:0] inv_in_re;
  logic signed [13:0] inv_in_im;
  logic              inv_out_valid;
  logic              inv_out_first;
  logic [7:0]        inv_out_index;
  logic [2:0]        inv_out_tag;
  logic signed [13:0] inv_out_re;
  logic signed [13:0] inv_out_im;

  // OUTPUT BUFFER
  logic        out_wr_valid;
  logic        out_wr_buf;
  logic [7:0]  out_wr_addr;
  logic [31:0] out_wr_data;
  logic        out_start;
  logic        out_buf;

  // RESET
  reset_tree #(.UNITS(UNITS)) u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .unit_rst_n       (unit_rst_n),
    .unit_rst_early_n (unit_rst_early_n)
  );

  // INPUT STAGE
  fde_input u_input (
    .clk            (clk),
    .rst_n          (unit_rst_n[UNIT_INPUT]),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tuser   (s_axis_tuser),
    .start_next     (start_next),
    .port_valid     (port_valid),
    .port_user      (port_user),
    .port_data      (port_data),
    .block_cut      (block_cut),
    .start_accept   (start_accept),
    .start_spec_buf (start_spec_buf),
    .start_parity   (start_parity),
    .start_set      (start_set),
    .fwd_valid      (fwd_in_valid),
    .fwd_first      (fwd_in_first),
    .fwd_tag        (fwd_in_tag),
    .fwd_re         (fwd_in_re),
    .fwd_im         (fwd_in_im),
    .uw_valid       (uw_valid),
    .uw_parity      (uw_parity),
    .uw_set         (uw_set),
    .uw_re          (uw_re),
    .uw_im          (uw_im)
  );

  // CONFIGURATION DECODER
  fde_config u_config (
    .clk           (clk),
    .rst_n         (unit_rst_n[UNIT_CONFIG]),
    .scan_en       (scan_en),
    .port_valid    (port_valid),
    .port_user     (port_user),
    .port_data     (port_data),
    .set_held      (set_held),
    .active_set    (active_set),
    .active_valid  (active_valid),
    .packet_reject (packet_reject),
    .wgt_wr_valid  (wgt_wr_valid),
    .wgt_wr_set    (wgt_wr_set),
    .wgt_wr_addr   (wgt_wr_addr),
    .wgt_wr_data   (wgt_wr_data),
`ifdef FDE_WGT_PARITY
    .wgt_error     (wgt_error),
    .wgt_error_set (wgt_error_set),
`endif
    .cfg_valid     (cfg_valid),
    .cfg_set       (cfg_set),
    .cfg_index     (cfg_index),
    .cfg_data      (cfg_data)
  );

  // SCHEDULER
  fde_sched u_sched (
    .clk             (clk),
    .rst_n           (unit_rst_n[UNIT_SCHED]),
    .scan_en         (scan_en),
    .start_next      (start_next),
    .port_valid      (port_valid),
    .port_user       (port_user),
    .block_cut       (block_cut),
    .active_set      (active_set),
    .active_valid    (active_valid),
    .start_accept    (start_accept),
    .start_spec_buf  (start_spec_buf),
    .start_parity    (start_parity),
    .start_set       (start_set),
    .transform_flush (transform_flush),
    .inverse_flush   (inverse_flush),
    .set_held        (set_held),
    .block_drop      (block_drop),
    .pass_start      (pass_start),
    .pass_two        (pass_two),
    .pass_spec_buf   (pass_spec_buf),
    .pass_set        (pass_set),
    .pass_parity     (pass_parity),
`ifdef FDE_WGT_PARITY
    .wgt_error          (wgt_error),
    .wgt_error_pass_two (wgt_error_pass_two),
    .out_weight_error   (out_weight_error),
`endif
    .out_start       (out_start),
    .out_buf         (out_buf)
  );

  // FORWARD TRANSFORM
  fde_fft #(.INVERSE(1'b0), .TAG_W(3)) u_fwd_fft (
    .clk       (clk),
    .rst_n     (unit_rst_n[UNIT_FWD]),
    .scan_en   (scan_en),
    .flush     (transform_flush),
    .in_valid  (fwd_in_valid),
    .in_first  (fwd_in_first),
    .in_tag    (fwd_in_tag),
    .in_re     (fwd_in_re),
    .in_im     (fwd_in_im),
    .out_valid (fwd_out_valid),
    .out_first (fwd_out_first),
    .out_index (fwd_out_index),
    .out_tag   (fwd_out_tag),
    .out_re    (fwd_out_re),
    .out_im    (fwd_out_im)
  );

  // SPECTRUM AND WEIGHT STORES
  fde_store u_store (
    .clk          (clk),
    .rst_n        (unit_rst_n[UNIT_STORE]),
    .scan_en      (scan_en),
    .fwd_valid    (fwd_out_valid),
    .fwd_first    (fwd_out_first),
    .fwd_index    (fwd_out_index),
    .fwd_tag      (fwd_out_tag),
    .fwd_re       (fwd_out_re),
    .fwd_im       (fwd_out_im),
    .wgt_wr_valid (wgt_wr_valid),
    .wgt_wr_set   (wgt_wr_set),
    .wgt_wr_addr  (wgt_wr_addr),
    .wgt_wr_data  (wgt_wr_data),
    .spec_rd_en   (spec_rd_en),
    .spec_rd_buf  (spec_rd_buf),
    .spec_rd_addr (spec_rd_addr),
    .spec_rd_data (spec_rd_data),
    .wgt_rd_en    (wgt_rd_en),
    .wgt_rd_set   (wgt_rd_set),
    .wgt_rd_addr  (wgt_rd_addr),
    .wgt_rd_data  (wgt_rd_data)
  );

  // FREQUENCY-DOMAIN STAGE
  fde_fdstage u_fdstage (
    .clk           (clk),
    .rst_n         (unit_rst_n[UNIT_FD]),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .pass_two      (pass_two),
    .pass_spec_buf (pass_spec_buf),
    .pass_set      (pass_set),
    .pass_parity   (pass_parity),
    .p1_c0         (p1_c0),
    .p2_c0         (p2_c0),
    .p2_cm         (p2_cm),
    .p2_cp         (p2_cp),
    .spec_rd_en    (spec_rd_en),
    .spec_rd_buf   (spec_rd_buf),
    .spec_rd_addr  (spec_rd_addr),
    .spec_rd_data  (spec_rd_data),
    .wgt_rd_en     (wgt_rd_en),
    .wgt_rd_set    (wgt_rd_set),
    .wgt_rd_addr   (wgt_rd_addr),
    .wgt_rd_data   (wgt_rd_data),
`ifdef FDE_WGT_PARITY
    .wgt_error          (wgt_error),
    .wgt_error_set      (wgt_error_set),
    .wgt_error_pass_two (wgt_error_pass_two),
`endif
    .inv_valid     (inv_in_valid),
    .inv_first     (inv_in_first),
    .inv_tag       (inv_in_tag),
    .inv_re        (inv_in_re),
    .inv_im        (inv_in_im)
  );

  // INVERSE TRANSFORM
  fde_fft #(.INVERSE(1'b1), .TAG_W(3)) u_inv_fft (
    .clk       (clk),
    .rst_n     (unit_rst_n[UNIT_INV]),
    .scan_en   (scan_en),
    .flush     (inverse_flush),
    .in_valid  (inv_in_valid),
    .in_first  (inv_in_first),
    .in_tag    (inv_in_tag),
    .in_re     (inv_in_re),
    .in_im     (inv_in_im),
    .out_valid (inv_out_valid),
    .out_first (inv_out_first),
    .out_index (inv_out_index),
    .out_tag   (inv_out_tag),
    .out_re    (inv_out_re),
    .out_im    (inv_out_im)
  );

  // SLICER AND PHASE ESTIMATOR
  fde_phase u_phase (
    .clk          (clk),
    .rst_n        (unit_rst_n[UNIT_PHASE]),
    .scan_en      (scan_en),
    .ifft_valid   (inv_out_valid),
    .ifft_first   (inv_out_first),
    .ifft_index   (inv_out_index),
    .ifft_tag     (inv_out_tag),
    .ifft_re      (inv_out_re),
    .ifft_im      (inv_out_im),
    .uw_valid     (uw_valid),
    .uw_parity    (uw_parity),
    .uw_set       (uw_set),
    .uw_re        (uw_re),
    .uw_im        (uw_im),
    .cfg_valid    (cfg_valid),
    .cfg_set      (cfg_set),
    .cfg_index    (cfg_index),
    .cfg_data     (cfg_data),
    .p1_c0        (p1_c0),
    .p2_c0        (p2_c0),
    .p2_cm        (p2_cm),
    .p2_cp        (p2_cp),
    .out_wr_valid (out_wr_valid),
    .out_wr_buf   (out_wr_buf),
    .out_wr_addr  (out_wr_addr),
    .out_wr_data  (out_wr_data)
  );

  // OUTPUT BUFFER
  fde_output u_output (
    .clk             (clk),
    .rst_n           (unit_rst_n[UNIT_OUTPUT]),
    .rst_early_n     (unit_rst_early_n[UNIT_OUTPUT]),
    .scan_en         (scan_en),
    .out_wr_valid    (out_wr_valid),
    .out_wr_buf      (out_wr_buf),
    .out_wr_addr     (out_wr_addr),
    .out_wr_data     (out_wr_data),
    .out_start       (out_start),
    .out_buf         (out_buf),
`ifdef FDE_WGT_PARITY
    .out_weight_error (out_weight_error),
    .m_status_parity  (m_status_parity),
`endif
    .block_drop      (block_drop),
    .packet_reject   (packet_reject),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tlast    (m_axis_tlast),
    .m_status_drop   (m_status_drop),
    .m_status_reject (m_status_reject)
  );

endmodule
