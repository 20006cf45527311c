// Configuration packet decoder and configuration set state.
module fde_config
  import fde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PORT BEAT
  input  logic        port_valid,
  input  logic [1:0]  port_user,
  input  logic [31:0] port_data,

  // SET STATE
  input  logic [1:0]  set_held,
  output logic        active_set,
  output logic        active_valid,
  output logic        packet_reject,

  // WEIGHT WRITES
  output logic        wgt_wr_valid,
  output logic        wgt_wr_set,
  output logic [7:0]  wgt_wr_addr,
  output logic [WGT_WORD_W-1:0] wgt_wr_data,
`ifdef FDE_WGT_PARITY

  // WEIGHT CHECK
  input  logic        wgt_error,
  input  logic        wgt_error_set,
`endif

  // WIENER AND CONSTELLATION WORDS
  output logic        cfg_valid,
  output logic        cfg_set,
  output logic [3:0]  cfg_index,
  output logic [31:0] cfg_data
);

  localparam int WGT_STAGES = 2;              // about 100 um to the weight tables
  localparam int CFG_STAGES = 3;              // about 250 um to the phase estimator
`ifdef FDE_WGT_PARITY
  localparam int ERROR_STAGES = 2;            // about 100 um back from the frequency-domain stage
`endif

  localparam logic [7:0] FIRST_CFG_WORD = 8'(PKT_WEIGHT_WORDS);
  localparam logic [7:0] LAST_WORD      = 8'(PKT_BEATS - 2);

  // PACKET FRAMING
  // word_count is the word index of the port beat, the header being beat 0 and word 0 being beat 1.
  logic       packet_open;
  logic [7:0] word_count;
  logic [1:0] set_valid;
  logic       inactive_set;
  logic       packet_start;
  logic       packet_cut;
  logic       header_good;
  logic       packet_accept;
  logic       word_taken;
  logic       last_word;

  assign inactive_set = ~active_set;
  assign active_valid = set_valid[active_set];

  assign packet_start = port_valid & port_user[1] & ~port_user[0];
  assign packet_cut = packet_open & (~port_valid | port_user[0] | port_user[1]);
`ifdef FDE_WGT_PARITY
  assign header_good = (port_data[31:24] == PKT_TAG || port_data[31:24] == PKT_TAG_FLIP_LOW
                        || port_data[31:24] == PKT_TAG_FLIP_HIGH) && (port_data[15:0] == 16'(PKT_BEATS));
`else
  assign header_good = (port_data[31:24] == PKT_TAG) && (port_data[15:0] == 16'(PKT_BEATS));
`endif
  assign packet_accept = packet_start & header_good & ~set_held[inactive_set];
  assign word_taken = packet_open & ~packet_cut;
  assign last_word = word_count == LAST_WORD;

  logic       packet_open_next;
  logic [7:0] word_count_next;

  always_comb begin
    packet_open_next = packet_open;
    word_count_next = word_count + 8'd1;
    if (packet_accept) begin
      packet_open_next = 1'b1;
      word_count_next = 8'd0;
    end else if (word_taken) begin
      packet_open_next = ~last_word;
    end else if (packet_cut) begin
      packet_open_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      word_count <= 8'd0;
      packet_reject <= 1'b0;
    end else begin
      packet_open <= packet_open_next;
      word_count <= word_count_next;
      packet_reject <= packet_cut | (packet_start & ~packet_accept);
    end
  end

  // SET STATE
  // The completed set becomes active at once, so a block start on the next beat takes it.
`ifdef FDE_WGT_PARITY
  logic error_valid;
  logic error_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_set <= 1'b0;
      set_valid <= 2'b00;
    end else begin
      if (error_valid)
        set_valid[error_set] <= 1'b0;
      if (word_taken && last_word) begin
        active_set <= inactive_set;
        set_valid[inactive_set] <= 1'b1;
      end else if (packet_cut) begin
        set_valid[inactive_set] <= 1'b0;
      end
    end
  end

  // CHECK RETURN
  logic error_stage_valid [ERROR_STAGES];
  logic error_stage_set   [ERROR_STAGES];

  for (genvar s = 0; s < ERROR_STAGES; s++) begin : g_error_stage
    logic stage_valid_in;
    logic stage_set_in;
    logic stage_clk;
    logic valid_q;
    logic set_q;

    if (s == 0) begin : g_first
      assign stage_valid_in = wgt_error;
      assign stage_set_in = wgt_error_set;
    end else begin : g_next
      assign stage_valid_in = error_stage_valid[s-1];
      assign stage_set_in = error_stage_set[s-1];
    end

    clock_gate u_gate (.clk(clk), .enable(stage_valid_in), .scan_en(scan_en), .gclk(stage_clk));

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid_q <= 1'b0;
      else
        valid_q <= stage_valid_in;
    end

    always_ff @(posedge stage_clk)
      set_q <= stage_set_in;

    assign error_stage_valid[s] = valid_q;
    assign error_stage_set[s] = set_q;
  end

  assign error_valid = error_stage_valid[ERROR_STAGES-1];
  assign error_set = error_stage_set[ERROR_STAGES-1];
`else
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_set <= 1'b0;
      set_valid <= 2'b00;
    end else if (word_taken && last_word) begin
      active_set <= inactive_set;
      set_valid[inactive_set] <= 1'b1;
    end else if (packet_cut) begin
      set_valid[inactive_set] <= 1'b0;
    end
  end
`endif

  // GATE ENABLES
  logic weight_next;
  logic cfg_next;
  logic weight_enable;
  logic cfg_enable;

  assign weight_next = packet_open_next & (word_count_next < FIRST_CFG_WORD);
  assign cfg_next = packet_open_next & (word_count_next >= FIRST_CFG_WORD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_enable <= 1'b0;
      cfg_enable <= 1'b0;
    end else begin
      weight_enable <= weight_next;
      cfg_enable <= cfg_next;
    end
  end

`ifdef FDE_WGT_PARITY
  // PARITY INJECTION
  // A test header names one weight word whose stored parity is inverted. Numbers above the
  // last weight word never meet a weight word, so such a packet is stored as a normal one.
  logic [7:0] flip_word;
  logic [1:0] flip_half;
  logic [1:0] flip;

  always_ff @(posedge clk) begin
    if (packet_accept) begin
      flip_word <= port_data[23:16];
      flip_half <= {port_data[31:24] == PKT_TAG_FLIP_HIGH, port_data[31:24] == PKT_TAG_FLIP_LOW};
    end
  end

  assign flip = (word_count == flip_word) ? flip_half : 2'b00;

`endif
  // WEIGHT WRITE PIPELINE
  logic        weight_valid [WGT_STAGES];
  logic        weight_set   [WGT_STAGES];
  logic [7:0]  weight_addr  [WGT_STAGES];
  logic [WGT_WORD_W-1:0] weight_data [WGT_STAGES];

  for (genvar s = 0; s < WGT_STAGES; s++) begin : g_weight_stage
    logic stage_enable;
    logic stage_valid_in;
    logic stage_set_in;
    logic [7:0] stage_addr_in;
    logic [WGT_WORD_W-1:0] stage_data_in;

    if (s == 0) begin : g_first
      assign stage_enable = weight_enable;
      assign stage_valid_in = word_taken & (word_count < FIRST_CFG_WORD);
      assign stage_set_in = inactive_set;
      assign stage_addr_in = word_count;
`ifdef FDE_WGT_PARITY
      assign stage_data_in = {^port_data[31:16] ^ flip[1], ^port_data[15:0] ^ flip[0], port_data};
`else
      assign stage_data_in = port_data;
`endif
    end else begin : g_next
      assign stage_enable = weight_valid[s-1];
      assign stage_valid_in = weight_valid[s-1];
      assign stage_set_in = weight_set[s-1];
      assign stage_addr_in = weight_addr[s-1];
      assign stage_data_in = weight_data[s-1];
    end

    logic stage_clk;
    logic valid_q;
    logic set_q;
    logic [7:0] addr_q;
    logic [WGT_WORD_W-1:0] data_q;

    clock_gate u_gate (.clk(clk), .enable(stage_enable), .scan_en(scan_en), .gclk(stage_clk));

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid_q <= 1'b0;
      else
        valid_q <= stage_valid_in;
    end

    always_ff @(posedge stage_clk) begin
      set_q <= stage_set_in;
      addr_q <= stage_addr_in;
      data_q <= stage_data_in;
    end

    assign weight_valid[s] = valid_q;
    assign weight_set[s] = set_q;
    assign weight_addr[s] = addr_q;
    assign weight_data[s] = data_q;
  end

  assign wgt_wr_valid = weight_valid[WGT_STAGES-1];
  assign wgt_wr_set = weight_set[WGT_STAGES-1];
  assign wgt_wr_addr = weight_addr[WGT_STAGES-1];
  assign wgt_wr_data = weight_data[WGT_STAGES-1];

  // CONFIGURATION WORD PIPELINE
  logic        word_valid [CFG_STAGES];
  logic        word_set   [CFG_STAGES];
  logic [3:0]  word_index [CFG_STAGES];
  logic [31:0] word_data  [CFG_STAGES];

  for (genvar s = 0; s < CFG_STAGES; s++) begin : g_cfg_stage
    logic stage_enable;
    logic stage_valid_in;
    logic stage_set_in;
    logic [3:0] stage_index_in;
    logic [31:0] stage_data_in;

    if (s == 0) begin : g_first
      assign stage_enable = cfg_enable;
      assign stage_valid_in = word_taken & (word_count >= FIRST_CFG_WORD);
      assign stage_set_in = inactive_set;
      assign stage_index_in = word_count[3:0];
      assign stage_data_in = port_data;
    end else begin : g_next
      assign stage_enable = word_valid[s-1];
      assign stage_valid_in = word_valid[s-1];
      assign stage_set_in = word_set[s-1];
      assign stage_index_in = word_index[s-1];
      assign stage_data_in = word_data[s-1];
    end

    logic stage_clk;
    logic valid_q;
    logic set_q;
    logic [3:0] index_q;
    logic [31:0] data_q;

    clock_gate u_gate (.clk(clk), .enable(stage_enable), .scan_en(scan_en), .gclk(stage_clk));

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid_q <= 1'b0;
      else
        valid_q <= stage_valid_in;
    end

    always_ff @(posedge stage_clk) begin
      set_q <= stage_set_in;
      index_q <= stage_index_in;
      data_q <= stage_data_in;
    end

    assign word_valid[s] = valid_q;
    assign word_set[s] = set_q;
    assign word_index[s] = index_q;
    assign word_data[s] = data_q;
  end

  assign cfg_valid = word_valid[CFG_STAGES-1];
  assign cfg_set = word_set[CFG_STAGES-1];
  assign cfg_index = word_index[CFG_STAGES-1];
  assign cfg_data = word_data[CFG_STAGES-1];

`ifdef FDE_WGT_PARITY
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

  // A set is read only while a block holds it, and a packet writes only a set that no block holds.
  error_not_in_written_set : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen))
    error_valid |-> !(packet_open && error_set == inactive_set));
`endif
`endif

endmodule
