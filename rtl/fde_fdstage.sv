// Inter-carrier interference deconvolution and MMSE weighting of one spectrum pass.
module fde_fdstage
  import fde_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               pass_start,
  input  logic               pass_two,
  input  logic [1:0]         pass_spec_buf,
  input  logic               pass_set,
  input  logic               pass_parity,
  input  logic [23:0]        p1_c0,
  input  logic [23:0]        p2_c0,
  input  logic [23:0]        p2_cm,
  input  logic [23:0]        p2_cp,
  output logic               spec_rd_en,
  output logic [1:0]         spec_rd_buf,
  output logic [7:0]         spec_rd_addr,
  input  logic [27:0]        spec_rd_data,
  output logic               wgt_rd_en,
  output logic               wgt_rd_set,
  output logic [7:0]         wgt_rd_addr,
  input  logic [WGT_WORD_W-1:0] wgt_rd_data,
`ifdef FDE_WGT_PARITY
  output logic               wgt_error,       // a word read had a parity error
  output logic               wgt_error_set,
  output logic               wgt_error_pass_two,
`endif
  output logic               inv_valid,
  output logic               inv_first,
  output logic [2:0]         inv_tag,
  output logic signed [13:0] inv_re,
  output logic signed [13:0] inv_im
);

  localparam int STORE_LATENCY = 4;   // fde_store, from a read request to its data

  // PIPELINE POSITIONS
  // A register at position d holds a bin d cycles after that bin's spectrum read request,
  // and its clock gate is enabled by valid[d-1].
  localparam int SPECTRUM       = STORE_LATENCY + 1;
  localparam int WINDOW         = SPECTRUM + 2;
  localparam int TAP_SUM        = WINDOW + 3;
  localparam int WEIGHT_REQUEST = TAP_SUM - STORE_LATENCY - 1;
  localparam int OUTPUT         = TAP_SUM + 3;

  localparam logic [7:0] FIRST_BIN = 8'd255;
  localparam logic [7:0] LAST_BIN  = 8'd254;

  // COMMAND
  // The tags are valid only with pass_start, so these registers are not gated.
  logic       start;
  logic       tag_pass_two;
  logic [1:0] tag_spec_buf;
  logic       tag_set;
  logic       tag_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= pass_start;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      tag_pass_two <= pass_two;
      tag_spec_buf <= pass_spec_buf;
      tag_set <= pass_set;
      tag_parity <= pass_parity;
    end
  end

  // READ SEQUENCE
  logic       read_pending;   // a spectrum read is issued on the next edge
  logic [7:0] read_addr_next;
  logic       read_last;
  logic       read_clk;

  assign read_addr_next = start ? FIRST_BIN : spec_rd_addr + 8'd1;
  assign read_last = read_addr_next == LAST_BIN;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= pass_start | (read_pending & ~read_last);
    end
  end

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_pending),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    spec_rd_addr <= read_addr_next;
    if (start) begin
      spec_rd_buf <= tag_spec_buf;
    end
  end

  // BIN CONTROL
  logic [OUTPUT:0]   valid;
  logic [OUTPUT:0]   first;
  logic [WINDOW-1:0] last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      first <= '0;
      last <= '0;
    end else begin
      valid <= {valid[OUTPUT-1:0], read_pending};
      first <= {first[OUTPUT-1:0], start};
      last <= {last[WINDOW-2:0], read_pending & read_last};
    end
  end

  assign spec_rd_en = valid[0];

  // CENTER TAP
  // The tap buses are sampled on the edge after pass_start and held until the
  // pass's first bin reaches the window, while the previous pass drains.
  logic [23:0] hold_center;
  logic [23:0] coef_center;
  logic        hold_clk;
  logic        coef_clk;

  clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  clock_gate u_coef_gate (
    .clk     (clk),
    .enable  (first[WINDOW-1]),
    .scan_en (scan_en),
    .gclk    (coef_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_center <= tag_pass_two ? p2_c0 : p1_c0;
  end

  always_ff @(posedge coef_clk) begin
    coef_center <= hold_center;
  end

  // WRAP BINS
  // Bins 255 and 0 arrive first and are needed again for Z[254] and Z[255].
  logic [27:0] keep_last_bin;
  logic [27:0] keep_bin_zero;
  logic        keep_last_clk;
  logic        keep_zero_clk;

  clock_gate u_keep_last_gate (
    .clk     (clk),
    .enable  (first[SPECTRUM-1]),
    .scan_en (scan_en),
    .gclk    (keep_last_clk)
  );

  clock_gate u_keep_zero_gate (
    .clk     (clk),
    .enable  (first[SPECTRUM]),
    .scan_en (scan_en),
    .gclk    (keep_zero_clk)
  );

  always_ff @(posedge keep_last_clk) begin
    keep_last_bin <= spec_rd_data;
  end

  always_ff @(posedge keep_zero_clk) begin
    keep_bin_zero <= spec_rd_data;
  end

  // WINDOW
  logic [27:0] bin_next;        // X[k+1] as it enters
  logic [27:0] sample_next;     // X[k+1]
  logic [27:0] sample_center;   // X[k]
  logic        window_clk;

  always_comb begin
    if (last[WINDOW-2]) begin
      bin_next = keep_last_bin;
    end else if (last[WINDOW-1]) begin
      bin_next = keep_bin_zero;
    end else begin
      bin_next = spec_rd_data;
    end
  end

  clock_gate u_window_gate (
    .clk     (clk),
    .enable  (valid[WINDOW-1]),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    sample_next <= bin_next;
    sample_center <= first[WINDOW-1] ? keep_bin_zero : sample_next;
  end

  // TAP OPERANDS
  logic [ICI_TAPS-1:0][13:0] tap_data_re;
  logic [ICI_TAPS-1:0][13:0] tap_data_im;
  logic [ICI_TAPS-1:0][11:0] tap_coef_re;
  logic [ICI_TAPS-1:0][11:0] tap_coef_im;

  assign tap_data_re[0] = sample_center[13:0];
  assign tap_data_im[0] = sample_center[27:14];
  assign tap_coef_re[0] = coef_center[11:0];
  assign tap_coef_im[0] = coef_center[23:12];

  // CHECKS
`ifndef SYNTHESIS
  // The checks start three edges after the first reset edge. A simulation may start from any
  // register values, and a unit whose reset stage powers up low sees a stray reset edge up to three
  // edges before the port's reset reaches every unit. The flag is sampled like the checked signals,
  // since a disable condition is read after the edge's updates.
  logic [1:0] reset_age = 2'd0;
  logic reset_seen;

  always_ff @(posedge clk)
    if ((!rst_n || reset_age != 2'd0) && reset_age != 2'd3)
      reset_age <= reset_age + 2'd1;

  assign reset_seen = reset_age == 2'd3;

  // A new pass may start only on the edge that issues the previous pass's last read.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) pass_start |-> !read_pending || read_last)
    else $error("fde_fdstage: pass_start while a pass is still reading");
`endif

  // SIDE TAPS
  // Outside pass 2 the side-tap operand registers hold zero, so those products are exactly
  // zero and never carry a stale or unknown value. They are cleared in reset, on each pass's
  // first bin and after the last bin of a pass 2, and are clocked in between only for pass 2.
  if (ICI_TAPS >= 2) begin : side
    logic load_next;
    logic load;         // a pass 2 bin enters the window on the next edge
    logic clock_next;   // the side operands load or clear on the next edge
    logic side_clk;

    assign load_next = valid[WINDOW-2] & (first[WINDOW-2] ? tag_pass_two : load);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        load <= 1'b0;
        clock_next <= 1'b1;
      end else begin
        load <= load_next;
        clock_next <= load_next | load | first[WINDOW-2];
      end
    end

    clock_gate u_gate (
      .clk     (clk),
      .enable  (clock_next),
      .scan_en (scan_en),
      .gclk    (side_clk)
    );

    // c(+1) x X[k-1]
    logic [23:0] plus_hold;
    logic [23:0] plus_coef;
    logic [27:0] plus_sample;

    always_ff @(posedge hold_clk) begin
      plus_hold <= tag_pass_two ? p2_cp : '0;
    end

    always_ff @(posedge coef_clk) begin
      plus_coef <= plus_hold;
    end

    always_ff @(posedge side_clk) begin
      if (!load) begin
        plus_sample <= '0;
      end else if (first[WINDOW-1]) begin
        plus_sample <= keep_last_bin;
      end else begin
        plus_sample <= sample_center;
      end
    end

`ifndef SYNTHESIS
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen))
      $past(rst_n) && !$past(load) |-> plus_sample == '0)
      else $error("fde_fdstage: c(+1) operand not zero outside pass 2");
`endif

    assign tap_data_re[1] = plus_sample[13:0];
    assign tap_data_im[1] = plus_sample[27:14];
    assign tap_coef_re[1] = plus_coef[11:0];
    assign tap_coef_im[1] = plus_coef[23:12];

    // c(-1) x X[k+1]
    if (ICI_TAPS >= 3) begin : minus
      logic [23:0] minus_hold;
      logic [23:0] minus_coef;
      logic [27:0] minus_sample;

      always_ff @(posedge hold_clk) begin
        minus_hold <= tag_pass_two ? p2_cm : '0;
      end

      always_ff @(posedge coef_clk) begin
        minus_coef <= minus_hold;
      end

      always_ff @(posedge side_clk) begin
        minus_sample <= load ? bin_next : '0;
      end

`ifndef SYNTHESIS
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen))
        $past(rst_n) && !$past(load) |-> minus_sample == '0)
        else $error("fde_fdstage: c(-1) operand not zero outside pass 2");
`endif

      assign tap_data_re[2] = minus_sample[13:0];
      assign tap_data_im[2] = minus_sample[27:14];
      assign tap_coef_re[2] = minus_coef[11:0];
      assign tap_coef_im[2] = minus_coef[23:12];
    end
  end

  // TAP SUM
  logic signed [13:0] z_re;
  logic signed [13:0] z_im;

  fde_fdstage_cmac #(
    .TERMS (ICI_TAPS),
    .SHIFT (11)
  ) u_taps (
    .clk          (clk),
    .scan_en      (scan_en),
    .stage_enable (valid[TAP_SUM-1:WINDOW]),
    .data_re      (tap_data_re),
    .data_im      (tap_data_im),
    .coef_re      (tap_coef_re),
    .coef_im      (tap_coef_im),
    .result_re    (z_re),
    .result_im    (z_im)
  );

  // WEIGHT READS
  // Four weights take three words, so every fourth bin reads nothing.
  logic [1:0] request_phase;
  logic [1:0] request_phase_next;
  logic       request_clk;

  assign request_phase_next = first[WEIGHT_REQUEST-1] ? 2'd0 : request_phase + 2'd1;

  clock_gate u_request_gate (
    .clk     (clk),
    .enable  (valid[WEIGHT_REQUEST-1]),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_phase <= request_phase_next;
    if (first[WEIGHT_REQUEST-1]) begin
      wgt_rd_addr <= 8'd0;
      wgt_rd_set <= tag_set;
    end else if (request_phase_next != 2'd3) begin
      wgt_rd_addr <= wgt_rd_addr + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wgt_rd_en <= 1'b0;
    end else begin
      wgt_rd_en <= valid[WEIGHT_REQUEST-1] & (request_phase_next != 2'd3);
    end
  end

  // WEIGHT UNPACKING
  // Weight 4g+m is bits [24m+23:24m] of words 3g to 3g+2 taken as one 96-bit group.
  logic [1:0]  unpack_phase;
  logic [1:0]  unpack_phase_next;
  logic [23:0] word_high;   // bits 31:8 of the last word read
  logic [23:0] weight;
  logic        unpack_clk;

  assign unpack_phase_next = first[TAP_SUM-1] ? 2'd0 : unpack_phase + 2'd1;

  clock_gate u_unpack_gate (
    .clk     (clk),
    .enable  (valid[TAP_SUM-1]),
    .scan_en (scan_en),
    .gclk    (unpack_clk)
  );

  always_ff @(posedge unpack_clk) begin
    unpack_phase <= unpack_phase_next;
    case (unpack_phase_next)
      2'd0: weight <= wgt_rd_data[23:0];
      2'd1: weight <= {wgt_rd_data[15:0], word_high[23:16]};
      2'd2: weight <= {wgt_rd_data[7:0], word_high[23:8]};
      default: weight <= word_high;
    endcase
    if (unpack_phase_next != 2'd3) begin
      word_high <= wgt_rd_data[31:8];
    end
  end

`ifdef FDE_WGT_PARITY
  // WEIGHT CHECK
  // The tags are taken as a pass's first word reaches the read register. The next pass may be
  // reading by then, but its first word comes to this point only after the last check of this one.
  logic word_read;
  logic check_clk;
  logic check_set;
  logic check_pass_two;

  assign word_read = valid[TAP_SUM-1] & (unpack_phase_next != 2'd3);

  clock_gate u_check_gate (
    .clk     (clk),
    .enable  (first[TAP_SUM-2]),
    .scan_en (scan_en),
    .gclk    (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_set <= tag_set;
    check_pass_two <= tag_pass_two;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      wgt_error <= 1'b0;
    else
      wgt_error <= word_read & (^{wgt_rd_data[32], wgt_rd_data[15:0]}
                                | ^{wgt_rd_data[33], wgt_rd_data[31:16]});
  end

  assign wgt_error_set = check_set;
  assign wgt_error_pass_two = check_pass_two;

`ifndef SYNTHESIS
  // A detection must not meet the reload of the tags that it is returned with.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen))
    wgt_error |-> !first[TAP_SUM-1])
    else $error("fde_fdstage: weight check tags reloaded under a detection");
`endif

`endif
  // WEIGHT PRODUCT
  fde_fdstage_cmac #(
    .TERMS (1),
    .SHIFT (10)
  ) u_weight (
    .clk          (clk),
    .scan_en      (scan_en),
    .stage_enable (valid[OUTPUT-1:TAP_SUM]),
    .data_re      (z_re),
    .data_im      (z_im),
    .coef_re      (weight[11:0]),
    .coef_im      (weight[23:12]),
    .result_re    (inv_re),
    .result_im    (inv_im)
  );

  // OUTPUT TAG
  logic tag_clk;

  clock_gate u_tag_gate (
    .clk     (clk),
    .enable  (first[OUTPUT-1]),
    .scan_en (scan_en),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    inv_tag <= {tag_pass_two, tag_set, tag_parity};
  end

  assign inv_valid = valid[OUTPUT];
  assign inv_first = first[OUTPUT];

endmodule
