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
  output logic [31:0] wgt_wr_data,

  // WIENER AND CONSTELLATION WORDS
  output logic        cfg_valid,
  output logic        cfg_set,
  output logic [3:0]  cfg_index,
  output logic [31:0] cfg_data
);

  localparam int WGT_STAGES = 2;              // about 100 um to the weight tables
  localparam int CFG_STAGES = 3;              // about 250 um to the phase estimator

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
  assign header_good = (port_data[31:24] == PKT_TAG) && (port_data[15:0] == 16'(PKT_BEATS));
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

  // WEIGHT WRITE PIPELINE
  logic        weight_valid [WGT_STAGES];
  logic        weight_set   [WGT_STAGES];
  logic [7:0]  weight_addr  [WGT_STAGES];
  logic [31:0] weight_data  [WGT_STAGES];

  for (genvar s = 0; s < WGT_STAGES; s++) begin : g_weight_stage
    logic stage_enable;
    logic stage_valid_in;
    logic stage_set_in;
    logic [7:0] stage_addr_in;
    logic [31:0] stage_data_in;

    if (s == 0) begin : g_first
      assign stage_enable = weight_enable;
      assign stage_valid_in = word_taken & (word_count < FIRST_CFG_WORD);
      assign stage_set_in = inactive_set;
      assign stage_addr_in = word_count;
      assign stage_data_in = port_data;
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

endmodule
