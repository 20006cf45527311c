// Spectrum buffers and weight tables with their request and channel registers.
module fde_store (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               fwd_valid,
  input  logic               fwd_first,
  input  logic [7:0]         fwd_index,
  input  logic [2:0]         fwd_tag,
  input  logic signed [13:0] fwd_re,
  input  logic signed [13:0] fwd_im,
  input  logic               wgt_wr_valid,
  input  logic               wgt_wr_set,
  input  logic [7:0]         wgt_wr_addr,
  input  logic [fde_pkg::WGT_WORD_W-1:0] wgt_wr_data,
  input  logic               spec_rd_en,
  input  logic [1:0]         spec_rd_buf,
  input  logic [7:0]         spec_rd_addr,
  output logic [27:0]        spec_rd_data,    // four cycles after its request
  input  logic               wgt_rd_en,
  input  logic               wgt_rd_set,
  input  logic [7:0]         wgt_rd_addr,
  output logic [fde_pkg::WGT_WORD_W-1:0] wgt_rd_data   // four cycles after its request
);

  localparam int SPEC_BUFFERS = 3;
  localparam int WEIGHT_SETS  = 2;
  localparam int WORD_W       = fde_pkg::WGT_WORD_W;

  function automatic logic [7:0] bitrev8(logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      bitrev8[i] = value[7-i];
    end
  endfunction

  // REQUEST DECODE
  logic       frame_live;   // tag of the frame being written
  logic [1:0] frame_buf;
  logic       write_live;
  logic [1:0] write_buf;

  logic [SPEC_BUFFERS-1:0] spec_write_request;
  logic [SPEC_BUFFERS-1:0] spec_read_request;
  logic [WEIGHT_SETS-1:0]  weight_write_request;
  logic [WEIGHT_SETS-1:0]  weight_read_request;

  assign write_live = fwd_first ? fwd_tag[2] : frame_live;
  assign write_buf = fwd_first ? fwd_tag[1:0] : frame_buf;

  for (genvar b = 0; b < SPEC_BUFFERS; b++) begin : spec_decode
    assign spec_write_request[b] = fwd_valid & write_live & (write_buf == 2'(b));
    assign spec_read_request[b] = spec_rd_en & (spec_rd_buf == 2'(b));
  end

  for (genvar s = 0; s < WEIGHT_SETS; s++) begin : weight_decode
    assign weight_write_request[s] = wgt_wr_valid & (wgt_wr_set == 1'(s));
    assign weight_read_request[s] = wgt_rd_en & (wgt_rd_set == 1'(s));
  end

  // REQUEST REGISTERS
  // No request is known a cycle ahead at this boundary, so each request is taken under the
  // requester's own enable first and reaches the macro pins on the next edge.
  logic [SPEC_BUFFERS-1:0] spec_access;
  logic [SPEC_BUFFERS-1:0] spec_write;
  logic                    spec_write_any;
  logic [WEIGHT_SETS-1:0]  weight_access;
  logic [WEIGHT_SETS-1:0]  weight_write;
  logic                    weight_write_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spec_access <= '0;
      spec_write <= '0;
      spec_write_any <= 1'b0;
      weight_access <= '0;
      weight_write <= '0;
      weight_write_any <= 1'b0;
    end else begin
      spec_access <= spec_write_request | spec_read_request;
      spec_write <= spec_write_request;
      spec_write_any <= |spec_write_request;
      weight_access <= weight_write_request | weight_read_request;
      weight_write <= weight_write_request;
      weight_write_any <= wgt_wr_valid;
    end
  end

  logic        fwd_clk;
  logic        spec_read_clk;
  logic        weight_write_clk;
  logic        weight_read_clk;
  logic [7:0]  spec_write_addr;
  logic [27:0] spec_write_data;
  logic [7:0]  spec_read_addr;
  logic [7:0]  weight_write_addr;
  logic [WORD_W-1:0] weight_write_data;
  logic [7:0]  weight_read_addr;

  clock_gate u_fwd_gate (
    .clk     (clk),
    .enable  (fwd_valid),
    .scan_en (scan_en),
    .gclk    (fwd_clk)
  );

  clock_gate u_spec_read_gate (
    .clk     (clk),
    .enable  (spec_rd_en),
    .scan_en (scan_en),
    .gclk    (spec_read_clk)
  );

  clock_gate u_weight_write_gate (
    .clk     (clk),
    .enable  (wgt_wr_valid),
    .scan_en (scan_en),
    .gclk    (weight_write_clk)
  );

  clock_gate u_weight_read_gate (
    .clk     (clk),
    .enable  (wgt_rd_en),
    .scan_en (scan_en),
    .gclk    (weight_read_clk)
  );

  always_ff @(posedge fwd_clk) begin
    spec_write_addr <= bitrev8(fwd_index);
    spec_write_data <= {fwd_im, fwd_re};
    if (fwd_first) begin
      frame_live <= fwd_tag[2];
      frame_buf <= fwd_tag[1:0];
    end
  end

  always_ff @(posedge spec_read_clk) begin
    spec_read_addr <= spec_rd_addr;
  end

  always_ff @(posedge weight_write_clk) begin
    weight_write_addr <= wgt_wr_addr;
    weight_write_data <= wgt_wr_data;
  end

  always_ff @(posedge weight_read_clk) begin
    weight_read_addr <= wgt_rd_addr;
  end

  // CHANNEL REGISTERS
  logic [SPEC_BUFFERS-1:0] spec_ce;
  logic [SPEC_BUFFERS-1:0] spec_we;
  logic [7:0]              spec_addr [SPEC_BUFFERS];
  logic [27:0]             spec_wdata;
  logic [WEIGHT_SETS-1:0]  weight_ce;
  logic [WEIGHT_SETS-1:0]  weight_we;
  logic [7:0]              weight_addr [WEIGHT_SETS];
  logic [WORD_W-1:0]       weight_wdata;
  logic                    spec_wdata_clk;
  logic                    weight_wdata_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spec_ce <= '0;
      spec_we <= '0;
      weight_ce <= '0;
      weight_we <= '0;
    end else begin
      spec_ce <= spec_access;
      spec_we <= spec_write;
      weight_ce <= weight_access;
      weight_we <= weight_write;
    end
  end

  for (genvar b = 0; b < SPEC_BUFFERS; b++) begin : spec_channel
    logic       addr_clk;
    logic [7:0] addr;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (spec_access[b]),
      .scan_en (scan_en),
      .gclk    (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr <= spec_write[b] ? spec_write_addr : spec_read_addr;
    end

    assign spec_addr[b] = addr;
  end

  for (genvar s = 0; s < WEIGHT_SETS; s++) begin : weight_channel
    logic       addr_clk;
    logic [7:0] addr;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (weight_access[s]),
      .scan_en (scan_en),
      .gclk    (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr <= weight_write[s] ? weight_write_addr : weight_read_addr;
    end

    assign weight_addr[s] = addr;
  end

  // Only one buffer of each kind is written at a time, so the write data registers are shared.
  clock_gate u_spec_wdata_gate (
    .clk     (clk),
    .enable  (spec_write_any),
    .scan_en (scan_en),
    .gclk    (spec_wdata_clk)
  );

  clock_gate u_weight_wdata_gate (
    .clk     (clk),
    .enable  (weight_write_any),
    .scan_en (scan_en),
    .gclk    (weight_wdata_clk)
  );

  always_ff @(posedge spec_wdata_clk) begin
    spec_wdata <= spec_write_data;
  end

  always_ff @(posedge weight_wdata_clk) begin
    weight_wdata <= weight_write_data;
  end

  // MACROS
  logic [31:0] spec_rdata [SPEC_BUFFERS];
  logic [WORD_W-1:0] weight_rdata [WEIGHT_SETS];

  sram_sp u_spec0 (
    .clk   (clk),
    .ce    (spec_ce[0]),
    .we    (spec_we[0]),
    .addr  (spec_addr[0]),
    .wdata ({4'b0, spec_wdata}),
    .rdata (spec_rdata[0])
  );

  sram_sp u_spec1 (
    .clk   (clk),
    .ce    (spec_ce[1]),
    .we    (spec_we[1]),
    .addr  (spec_addr[1]),
    .wdata ({4'b0, spec_wdata}),
    .rdata (spec_rdata[1])
  );

  sram_sp u_spec2 (
    .clk   (clk),
    .ce    (spec_ce[2]),
    .we    (spec_we[2]),
    .addr  (spec_addr[2]),
    .wdata ({4'b0, spec_wdata}),
    .rdata (spec_rdata[2])
  );

`ifdef FDE_WGT_PARITY
  sram_sp34 u_wgt0 (
    .clk   (clk),
    .ce    (weight_ce[0]),
    .we    (weight_we[0]),
    .addr  (weight_addr[0]),
    .wdata (weight_wdata),
    .rdata (weight_rdata[0])
  );

  sram_sp34 u_wgt1 (
    .clk   (clk),
    .ce    (weight_ce[1]),
    .we    (weight_we[1]),
    .addr  (weight_addr[1]),
    .wdata (weight_wdata),
    .rdata (weight_rdata[1])
  );
`else
  sram_sp u_wgt0 (
    .clk   (clk),
    .ce    (weight_ce[0]),
    .we    (weight_we[0]),
    .addr  (weight_addr[0]),
    .wdata (weight_wdata),
    .rdata (weight_rdata[0])
  );

  sram_sp u_wgt1 (
    .clk   (clk),
    .ce    (weight_ce[1]),
    .we    (weight_we[1]),
    .addr  (weight_addr[1]),
    .wdata (weight_wdata),
    .rdata (weight_rdata[1])
  );
`endif

  // READ DATA REGISTERS
  // A macro's output is valid only in the cycle after its read, so it is taken then.
  logic [SPEC_BUFFERS-1:0] spec_read_valid;
  logic [SPEC_BUFFERS-1:0] spec_select;
  logic [27:0]             spec_read_data [SPEC_BUFFERS];
  logic [WEIGHT_SETS-1:0]  weight_read_valid;
  logic [WEIGHT_SETS-1:0]  weight_select;
  logic [WORD_W-1:0]       weight_read_data [WEIGHT_SETS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spec_read_valid <= '0;
      spec_select <= '0;
      weight_read_valid <= '0;
      weight_select <= '0;
    end else begin
      spec_read_valid <= spec_ce & ~spec_we;
      spec_select <= spec_read_valid;
      weight_read_valid <= weight_ce & ~weight_we;
      weight_select <= weight_read_valid;
    end
  end

  for (genvar b = 0; b < SPEC_BUFFERS; b++) begin : spec_read
    logic        data_clk;
    logic [27:0] data;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (spec_read_valid[b]),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= spec_rdata[b][27:0];
    end

    assign spec_read_data[b] = data;
  end

  for (genvar s = 0; s < WEIGHT_SETS; s++) begin : weight_read
    logic              data_clk;
    logic [WORD_W-1:0] data;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (weight_read_valid[s]),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= weight_rdata[s];
    end

    assign weight_read_data[s] = data;
  end

  // READ DATA OUT
  // The select is one-hot while read data is valid and zero otherwise, so idle outputs are zero.
  always_comb begin
    spec_rd_data = '0;
    for (int b = 0; b < SPEC_BUFFERS; b++) begin
      spec_rd_data = spec_rd_data | (spec_select[b] ? spec_read_data[b] : '0);
    end
  end

  always_comb begin
    wgt_rd_data = '0;
    for (int s = 0; s < WEIGHT_SETS; s++) begin
      wgt_rd_data = wgt_rd_data | (weight_select[s] ? weight_read_data[s] : '0);
    end
  end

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

  for (genvar b = 0; b < SPEC_BUFFERS; b++) begin : spec_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen))
      !(spec_write_request[b] && spec_read_request[b]))
      else $error("fde_store: SPEC%0d read and written in one cycle", b);
  end

  for (genvar s = 0; s < WEIGHT_SETS; s++) begin : weight_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen))
      !(weight_write_request[s] && weight_read_request[s]))
      else $error("fde_store: WGT%0d read and written in one cycle", s);
  end
`endif

endmodule
