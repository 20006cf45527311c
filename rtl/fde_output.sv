// Output buffers, time-order readout, output registers and status pulses.
module fde_output
  import fde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_early_n,     // one cycle ahead of rst_n
  input  logic        scan_en,

  // PASS 2 WRITES
  input  logic        out_wr_valid,
  input  logic        out_wr_buf,
  input  logic [7:0]  out_wr_addr,
  input  logic [31:0] out_wr_data,

  // READOUT COMMAND
  input  logic        out_start,
  input  logic        out_buf,
`ifdef FDE_WGT_PARITY
  input  logic        out_weight_error,
`endif

  // DISCARD DECISIONS
  input  logic        block_drop,
  input  logic        packet_reject,

  // PORTS
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_status_drop,
`ifdef FDE_WGT_PARITY
  output logic        m_status_parity,
`endif
  output logic        m_status_reject
);

  localparam int COMMAND_STAGES = 3;          // about 250 um from the scheduler
  localparam int STATUS_STAGES  = STATUS_DELAY - 2;
  localparam int BUFFERS        = 2;

  localparam logic [7:0] LAST_SYMBOL = 8'(DATA_LEN - 1);

  // READOUT COMMAND PIPELINE
  logic command_valid [COMMAND_STAGES];
  logic command_buf   [COMMAND_STAGES];
`ifdef FDE_WGT_PARITY
  logic command_error [COMMAND_STAGES];
`endif

  for (genvar s = 0; s < COMMAND_STAGES; s++) begin : g_command_stage
    logic stage_clk;
    logic stage_valid_in;
    logic stage_buf_in;
    logic valid_q;
    logic buf_q;
`ifdef FDE_WGT_PARITY
    logic stage_error_in;
`endif

    if (s == 0) begin : g_first
      assign stage_valid_in = out_start;
      assign stage_buf_in = out_buf;
`ifdef FDE_WGT_PARITY
      assign stage_error_in = out_weight_error;
`endif
    end else begin : g_next
      assign stage_valid_in = command_valid[s-1];
      assign stage_buf_in = command_buf[s-1];
`ifdef FDE_WGT_PARITY
      assign stage_error_in = command_error[s-1];
`endif
    end

    clock_gate u_gate (.clk(clk), .enable(stage_valid_in), .scan_en(scan_en), .gclk(stage_clk));

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid_q <= 1'b0;
      else
        valid_q <= stage_valid_in;
    end

    always_ff @(posedge stage_clk)
      buf_q <= stage_buf_in;

    assign command_valid[s] = valid_q;
    assign command_buf[s] = buf_q;

`ifdef FDE_WGT_PARITY
    logic error_q;

    always_ff @(posedge stage_clk)
      error_q <= stage_error_in;

    assign command_error[s] = error_q;
`endif
  end

  // READ SEQUENCER
  logic       read_active;
  logic       read_active_next;
  logic [7:0] read_count;
  logic       read_buf;
  logic       read_buf_next;
  logic       command_arrives;
  logic       sequencer_enable;
  logic       sequencer_clk;

  assign command_arrives = command_valid[COMMAND_STAGES-1];
  assign read_active_next = command_arrives | (read_active & (read_count != LAST_SYMBOL));
  assign read_buf_next = command_arrives ? command_buf[COMMAND_STAGES-1] : read_buf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      sequencer_enable <= 1'b0;
    end else begin
      read_active <= read_active_next;
      sequencer_enable <= command_valid[COMMAND_STAGES-2] | read_active_next;
    end
  end

  clock_gate u_sequencer_gate (.clk(clk), .enable(sequencer_enable), .scan_en(scan_en),
                               .gclk(sequencer_clk));

  always_ff @(posedge sequencer_clk) begin
    read_count <= command_arrives ? 8'd0 : read_count + 8'd1;
    read_buf <= read_buf_next;
  end

`ifdef FDE_WGT_PARITY
  // The flag holds from the command until the next one, which comes a slot later, well after
  // the block's first beat.
  logic read_weight_error;

  always_ff @(posedge sequencer_clk)
    if (command_arrives)
      read_weight_error <= command_error[COMMAND_STAGES-1];
`endif

  // WRITE INPUT REGISTER
  logic        write_valid;
  logic        write_buf;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic        write_clk;

  clock_gate u_write_gate (.clk(clk), .enable(out_wr_valid), .scan_en(scan_en), .gclk(write_clk));

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= out_wr_valid;
  end

  always_ff @(posedge write_clk) begin
    write_buf <= out_wr_buf;
    write_addr <= out_wr_addr;
    write_data <= out_wr_data;
  end

  // MEMORY CHANNELS
  // Pass 2 finishes its writes before the readout of the same buffer starts, and the other buffer's
  // block is two slots away, so a read and a write never meet on one macro.
  logic [BUFFERS-1:0] write_request;
  logic [BUFFERS-1:0] read_request;
  logic [BUFFERS-1:0] channel_ce;
  logic [BUFFERS-1:0] channel_we;
  logic [BUFFERS-1:0] channel_enable;
  logic [BUFFERS-1:0] channel_clk;
  logic [7:0]         channel_addr  [BUFFERS];
  logic [31:0]        channel_wdata [BUFFERS];
  logic [31:0]        read_data     [BUFFERS];
  logic [BUFFERS-1:0] read_pending;
  logic [BUFFERS-1:0] capture_clk;
  logic [31:0]        capture_data  [BUFFERS];
  logic [BUFFERS-1:0] capture_valid;

  for (genvar b = 0; b < BUFFERS; b++) begin : g_channel
    assign write_request[b] = write_valid & (write_buf == b);
    assign read_request[b] = read_active & (read_buf == b);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        channel_ce[b] <= 1'b0;
        channel_we[b] <= 1'b0;
        channel_enable[b] <= 1'b0;
        read_pending[b] <= 1'b0;
        capture_valid[b] <= 1'b0;
      end else begin
        channel_ce[b] <= write_request[b] | read_request[b];
        channel_we[b] <= write_request[b];
        channel_enable[b] <= (out_wr_valid & (out_wr_buf == b)) | (read_active_next & (read_buf_next == b));
        read_pending[b] <= channel_ce[b] & ~channel_we[b];
        capture_valid[b] <= read_pending[b];
      end
    end

    clock_gate u_channel_gate (.clk(clk), .enable(channel_enable[b]), .scan_en(scan_en),
                               .gclk(channel_clk[b]));

    logic [7:0]  addr_q;
    logic [31:0] wdata_q;
    logic [31:0] capture_q;

    always_ff @(posedge channel_clk[b]) begin
      addr_q <= write_request[b] ? write_addr : read_count;
      wdata_q <= write_data;
    end

    assign channel_addr[b] = addr_q;
    assign channel_wdata[b] = wdata_q;

    clock_gate u_capture_gate (.clk(clk), .enable(read_pending[b]), .scan_en(scan_en), .gclk(capture_clk[b]));

    always_ff @(posedge capture_clk[b])
      capture_q <= read_data[b];

    assign capture_data[b] = capture_q;
  end

  sram_sp u_out0 (
    .clk   (clk),
    .ce    (channel_ce[0]),
    .we    (channel_we[0]),
    .addr  (channel_addr[0]),
    .wdata (channel_wdata[0]),
    .rdata (read_data[0])
  );

  sram_sp u_out1 (
    .clk   (clk),
    .ce    (channel_ce[1]),
    .we    (channel_we[1]),
    .addr  (channel_addr[1]),
    .wdata (channel_wdata[1]),
    .rdata (read_data[1])
  );

  // OUTPUT REGISTERS
  // A readout is 224 beats in a row with a gap after it, so the first and last beats are found from
  // the valid flags around them. The data register is cleared whenever valid falls, so its clock runs
  // while a beat is out and for one cycle after. The early reset opens the gate for the edge at which
  // the unit reset acts.
  logic beat_valid;
  logic beat_next;
  logic output_valid_next;
  logic output_enable;
  logic output_clk;

  assign beat_valid = |capture_valid;
  assign beat_next = |read_pending;
  assign output_valid_next = rst_n & beat_valid;

  always_ff @(posedge clk)
    output_enable <= ~rst_early_n | beat_next | output_valid_next;

  clock_gate u_output_gate (.clk(clk), .enable(output_enable), .scan_en(scan_en), .gclk(output_clk));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else begin
      m_axis_tvalid <= beat_valid;
      m_axis_tuser <= beat_valid & ~m_axis_tvalid;
      m_axis_tlast <= beat_valid & ~beat_next;
    end
  end

`ifdef FDE_WGT_PARITY
  always_ff @(posedge clk) begin
    if (!rst_n)
      m_status_parity <= 1'b0;
    else
      m_status_parity <= beat_valid & ~m_axis_tvalid & read_weight_error;
  end
`endif

  always_ff @(posedge output_clk)
    m_axis_tdata <= output_valid_next ? capture_data[capture_valid[1]] : '0;

  // STATUS PIPELINE
  // The decision is registered in the north-west, and these stages carry it along the strip to the
  // output pins with a register about every 80 um.
  logic [STATUS_STAGES-1:0] drop_stage;
  logic [STATUS_STAGES-1:0] reject_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_stage <= '0;
      reject_stage <= '0;
    end else begin
      drop_stage <= {drop_stage[STATUS_STAGES-2:0], block_drop};
      reject_stage <= {reject_stage[STATUS_STAGES-2:0], packet_reject};
    end
  end

  assign m_status_drop = drop_stage[STATUS_STAGES-1];
  assign m_status_reject = reject_stage[STATUS_STAGES-1];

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

  for (genvar b = 0; b < BUFFERS; b++) begin : g_channel_check
    single_access : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen))
      !(write_request[b] && read_request[b]));
  end

`ifdef FDE_WGT_PARITY
  parity_on_first_beat : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen))
    m_status_parity |-> m_axis_tuser);
`endif
`endif

endmodule
