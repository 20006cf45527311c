// Slot grid, blocks in flight, pass and output commands, and block discard decisions.
module fde_sched
  import fde_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // PORT BEAT
  input  logic       start_next,
  input  logic       port_valid,
  input  logic [1:0] port_user,
  input  logic       block_cut,

  // CONFIGURATION STATE
  input  logic       active_set,
  input  logic       active_valid,
  output logic [1:0] set_held,

  // BLOCK START
  output logic       start_accept,
  output logic [1:0] start_spec_buf,
  output logic       start_parity,
  output logic       start_set,
  output logic       transform_flush,
  output logic       inverse_flush,
  output logic       block_drop,

  // PASS COMMANDS
  output logic       pass_start,
  output logic       pass_two,
  output logic [1:0] pass_spec_buf,
  output logic       pass_set,
  output logic       pass_parity,
`ifdef FDE_WGT_PARITY

  // WEIGHT CHECK
  input  logic       wgt_error,
  input  logic       wgt_error_pass_two,
`endif

  // OUTPUT COMMAND
  output logic       out_start,
`ifdef FDE_WGT_PARITY
  output logic       out_weight_error,
`endif
  output logic       out_buf
);

  localparam int PHASE_W = $clog2(SLOT_CYCLES);
  localparam int ENTRIES = IN_FLIGHT_END / SLOT_CYCLES + 1;

  // COMMAND TIMING
  localparam int PASS_STAGES  = 2;            // about 150 um to the frequency-domain stage
  localparam int OUTPUT_LEAD  = 10;           // command to first output beat through the output buffer
  localparam int FLUSH_STAGES = 2;            // about 200 um more to the inverse transform
`ifdef FDE_WGT_PARITY
  localparam int ERROR_STAGES = 2;            // about 150 um back from the frequency-domain stage
  localparam int CHECK_DELAY  = 12;           // pass_start to the check of the pass's first word
`endif

  localparam int PASS1_DUE = PASS1_START - 1 - PASS_STAGES;
  localparam int PASS2_DUE = PASS2_START - 1 - PASS_STAGES;
  localparam int OUT_DUE   = OUT_START - OUTPUT_LEAD;

  localparam logic [PHASE_W-1:0] LAST_PHASE = PHASE_W'(SLOT_CYCLES - 1);

  // SLOT TIMER
  // The phase belongs to the beat in the port register, so a block in entry k has age
  // k * SLOT_CYCLES + slot_phase.
  logic [PHASE_W-1:0] slot_phase;
  logic [PHASE_W-1:0] slot_phase_next;
  logic [1:0]         slot_spec_buf;
  logic               slot_parity;

  // IN-FLIGHT TABLE
  logic [ENTRIES-1:0] entry_valid;
  logic [1:0]         entry_spec_buf [ENTRIES];
  logic               entry_parity   [ENTRIES];
  logic               entry_set      [ENTRIES];

  function automatic logic at_age(input logic [ENTRIES-1:0] valid, input logic [PHASE_W-1:0] phase,
                                  input int age);
    return valid[age / SLOT_CYCLES] && phase == PHASE_W'(age % SLOT_CYCLES);
  endfunction

  // START DECISION
  // A start first cuts the open block, which is always entry 0, and then looks at what is left in flight.
  logic block_start;
  logic others_in_flight;
  logic on_grid;
  logic anchor;
  logic slot_end;

  assign block_start = port_valid & port_user[0];
  assign others_in_flight = (|entry_valid[ENTRIES-1:1]) | (entry_valid[0] & ~block_cut);
  assign on_grid = slot_phase == '0;
  assign start_accept = block_start & active_valid & (~others_in_flight | on_grid);
  assign anchor = start_accept & ~others_in_flight;
  assign start_spec_buf = slot_spec_buf;
  assign start_parity = slot_parity;
  assign start_set = active_set;

  assign slot_end = (slot_phase == LAST_PHASE) & ~anchor;
  assign slot_phase_next = anchor ? PHASE_W'(1) : slot_phase + PHASE_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_phase <= '0;
      slot_spec_buf <= 2'd0;
      slot_parity <= 1'b0;
      transform_flush <= 1'b0;
      block_drop <= 1'b0;
    end else begin
      slot_phase <= slot_phase_next;
      if (slot_end) begin
        slot_spec_buf <= (slot_spec_buf == 2'd2) ? 2'd0 : slot_spec_buf + 2'd1;
        slot_parity <= ~slot_parity;
      end
      transform_flush <= anchor;
      block_drop <= block_cut | (block_start & ~start_accept);
    end
  end

  // INVERSE FLUSH
  // No block is in flight when the grid is anchored, so the inverse transform is idle and can take
  // its flush a few cycles late.
  logic [FLUSH_STAGES-1:0] flush_stage;

  always_ff @(posedge clk) begin
    if (!rst_n)
      flush_stage <= '0;
    else
      flush_stage <= {flush_stage[FLUSH_STAGES-2:0], transform_flush};
  end

  assign inverse_flush = flush_stage[FLUSH_STAGES-1];

  // TABLE VALID FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (slot_end) begin
      entry_valid <= {entry_valid[ENTRIES-2:0], 1'b0};
    end else begin
      if (at_age(entry_valid, slot_phase, IN_FLIGHT_END))
        entry_valid[ENTRIES-1] <= 1'b0;
      if (start_accept)
        entry_valid[0] <= 1'b1;
      else if (block_cut)
        entry_valid[0] <= 1'b0;
    end
  end

  // TABLE TAGS
  logic table_enable;
  logic table_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      table_enable <= 1'b0;
    else
      table_enable <= start_next | (slot_phase_next == LAST_PHASE);
  end

  clock_gate u_table_gate (.clk(clk), .enable(table_enable), .scan_en(scan_en), .gclk(table_clk));

  always_ff @(posedge table_clk) begin
    if (slot_end) begin
      for (int k = 1; k < ENTRIES; k++) begin
        entry_spec_buf[k] <= entry_spec_buf[k-1];
        entry_parity[k] <= entry_parity[k-1];
        entry_set[k] <= entry_set[k-1];
      end
    end
    if (start_accept) begin
      entry_spec_buf[0] <= slot_spec_buf;
      entry_parity[0] <= slot_parity;
      entry_set[0] <= active_set;
    end
  end

`ifdef FDE_WGT_PARITY
  // WEIGHT CHECK RETURN
  logic error_stage_valid  [ERROR_STAGES];
  logic error_stage_second [ERROR_STAGES];

  for (genvar s = 0; s < ERROR_STAGES; s++) begin : g_error_stage
    logic stage_valid_in;
    logic stage_second_in;
    logic stage_clk;
    logic valid_q;
    logic second_q;

    if (s == 0) begin : g_first
      assign stage_valid_in = wgt_error;
      assign stage_second_in = wgt_error_pass_two;
    end else begin : g_next
      assign stage_valid_in = error_stage_valid[s-1];
      assign stage_second_in = error_stage_second[s-1];
    end

    clock_gate u_gate (.clk(clk), .enable(stage_valid_in), .scan_en(scan_en), .gclk(stage_clk));

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid_q <= 1'b0;
      else
        valid_q <= stage_valid_in;
    end

    always_ff @(posedge stage_clk)
      second_q <= stage_second_in;

    assign error_stage_valid[s] = valid_q;
    assign error_stage_second[s] = second_q;
  end

  // WEIGHT CHECK FLAGS
  // A detection returns at a fixed age of the block whose pass read the word, so the slot phase
  // gives its entry. A pass's words span less than a slot, but pass 2's cross a slot end.
  localparam int ERROR_AGE1 = PASS1_DUE + PASS_STAGES + CHECK_DELAY + ERROR_STAGES;
  localparam int ERROR_AGE2 = PASS2_DUE + PASS_STAGES + CHECK_DELAY + ERROR_STAGES;
  localparam int ERROR_ENTRY1 = ERROR_AGE1 / SLOT_CYCLES;
  localparam int ERROR_ENTRY2 = ERROR_AGE2 / SLOT_CYCLES;
  localparam logic [PHASE_W-1:0] ERROR_PHASE1 = PHASE_W'(ERROR_AGE1 % SLOT_CYCLES);
  localparam logic [PHASE_W-1:0] ERROR_PHASE2 = PHASE_W'(ERROR_AGE2 % SLOT_CYCLES);

  logic error_valid;
  logic error_second;
  int   error_entry;      // the reading block's entry now
  int   error_target;     // its entry after this edge's shift
  logic flag_enable;
  logic flag_clk;
  logic entry_weight_error [ENTRIES];

  assign error_valid = error_stage_valid[ERROR_STAGES-1];
  assign error_second = error_stage_second[ERROR_STAGES-1];

  always_comb begin
    if (error_second)
      error_entry = ERROR_ENTRY2 + ((slot_phase < ERROR_PHASE2) ? 1 : 0);
    else
      error_entry = ERROR_ENTRY1 + ((slot_phase < ERROR_PHASE1) ? 1 : 0);
    error_target = error_entry + (slot_end ? 1 : 0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      flag_enable <= 1'b0;
    else
      flag_enable <= start_next | (slot_phase_next == LAST_PHASE) | error_stage_valid[ERROR_STAGES-2];
  end

  clock_gate u_flag_gate (.clk(clk), .enable(flag_enable), .scan_en(scan_en), .gclk(flag_clk));

  always_ff @(posedge flag_clk) begin
    if (slot_end) begin
      for (int k = 1; k < ENTRIES; k++)
        entry_weight_error[k] <= entry_weight_error[k-1];
    end
    if (start_accept)
      entry_weight_error[0] <= 1'b0;
    for (int k = 1; k < ENTRIES; k++) begin
      if (error_valid && error_target == k)
        entry_weight_error[k] <= 1'b1;
    end
  end

`endif
  // HELD SETS
  // A block holds its set through age HOLD_END, which falls in entry HOLD_END / SLOT_CYCLES.
  localparam int HOLD_ENTRY = HOLD_END / SLOT_CYCLES;
  localparam logic [PHASE_W-1:0] HOLD_PHASE = PHASE_W'(HOLD_END % SLOT_CYCLES);

  always_comb begin
    set_held = 2'b00;
    for (int k = 0; k <= HOLD_ENTRY; k++) begin
      if (entry_valid[k] && (k < HOLD_ENTRY || slot_phase <= HOLD_PHASE))
        set_held[entry_set[k]] = 1'b1;
    end
  end

  // COMMAND DECISIONS
  localparam int PASS1_ENTRY = PASS1_DUE / SLOT_CYCLES;
  localparam int PASS2_ENTRY = PASS2_DUE / SLOT_CYCLES;
  localparam int OUT_ENTRY   = OUT_DUE / SLOT_CYCLES;

  logic pass1_due;
  logic pass2_due;
  logic out_due;
  logic command_enable;
  logic command_clk;

  assign pass1_due = at_age(entry_valid, slot_phase, PASS1_DUE);
  assign pass2_due = at_age(entry_valid, slot_phase, PASS2_DUE);
  assign out_due = at_age(entry_valid, slot_phase, OUT_DUE);

  always_ff @(posedge clk) begin
    if (!rst_n)
      command_enable <= 1'b0;
    else
      command_enable <= at_age(entry_valid, slot_phase, PASS1_DUE - 1)
                      | at_age(entry_valid, slot_phase, PASS2_DUE - 1)
                      | at_age(entry_valid, slot_phase, OUT_DUE - 1);
  end

  clock_gate u_command_gate (.clk(clk), .enable(command_enable), .scan_en(scan_en), .gclk(command_clk));

  // PASS COMMAND PIPELINE
  logic       pass_valid        [PASS_STAGES];
  logic       pass_second       [PASS_STAGES];
  logic [1:0] pass_buffer       [PASS_STAGES];
  logic       pass_cfg_set      [PASS_STAGES];
  logic       pass_block_parity [PASS_STAGES];

  for (genvar s = 0; s < PASS_STAGES; s++) begin : g_pass_stage
    logic       stage_clk;
    logic       valid_in;
    logic       second_in;
    logic [1:0] buffer_in;
    logic       cfg_set_in;
    logic       parity_in;
    logic       valid_q;
    logic       second_q;
    logic [1:0] buffer_q;
    logic       cfg_set_q;
    logic       parity_q;

    if (s == 0) begin : g_first
      assign stage_clk = command_clk;
      assign valid_in = pass1_due | pass2_due;
      assign second_in = pass2_due;
      assign buffer_in = pass2_due ? entry_spec_buf[PASS2_ENTRY] : entry_spec_buf[PASS1_ENTRY];
      assign cfg_set_in = pass2_due ? entry_set[PASS2_ENTRY] : entry_set[PASS1_ENTRY];
      assign parity_in = pass2_due ? entry_parity[PASS2_ENTRY] : entry_parity[PASS1_ENTRY];
    end else begin : g_next
      clock_gate u_gate (.clk(clk), .enable(pass_valid[s-1]), .scan_en(scan_en), .gclk(stage_clk));
      assign valid_in = pass_valid[s-1];
      assign second_in = pass_second[s-1];
      assign buffer_in = pass_buffer[s-1];
      assign cfg_set_in = pass_cfg_set[s-1];
      assign parity_in = pass_block_parity[s-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid_q <= 1'b0;
      else
        valid_q <= valid_in;
    end

    always_ff @(posedge stage_clk) begin
      second_q <= second_in;
      buffer_q <= buffer_in;
      cfg_set_q <= cfg_set_in;
      parity_q <= parity_in;
    end

    assign pass_valid[s] = valid_q;
    assign pass_second[s] = second_q;
    assign pass_buffer[s] = buffer_q;
    assign pass_cfg_set[s] = cfg_set_q;
    assign pass_block_parity[s] = parity_q;
  end

  assign pass_start = pass_valid[PASS_STAGES-1];
  assign pass_two = pass_second[PASS_STAGES-1];
  assign pass_spec_buf = pass_buffer[PASS_STAGES-1];
  assign pass_set = pass_cfg_set[PASS_STAGES-1];
  assign pass_parity = pass_block_parity[PASS_STAGES-1];

  // OUTPUT COMMAND
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_start <= 1'b0;
    else
      out_start <= out_due;
  end

  always_ff @(posedge command_clk)
    out_buf <= entry_parity[OUT_ENTRY];

`ifdef FDE_WGT_PARITY
  always_ff @(posedge command_clk)
    out_weight_error <= entry_weight_error[OUT_ENTRY];
`endif

  // PASS SPACING
  // A reset clears the table, so no pass 2 can follow one without its own pass 1.
  localparam int PASS_SPACING = PASS2_START - PASS1_START;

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

  pass_two_follows_pass_one : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen))
    (pass_start && pass_two) |-> $past(pass_start && !pass_two, PASS_SPACING)
                               && $past({pass_spec_buf, pass_set, pass_parity}, PASS_SPACING)
                                  == {pass_spec_buf, pass_set, pass_parity});

`ifdef FDE_WGT_PARITY
  // A detection names a block in flight.
  weight_error_in_flight : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen))
    error_valid |-> error_entry < ENTRIES && entry_valid[error_entry]);

  // Every flag is settled before its block's output command.
  weight_error_before_output : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen))
    error_valid |-> error_entry < OUT_ENTRY
                    || (error_entry == OUT_ENTRY && slot_phase < PHASE_W'(OUT_DUE % SLOT_CYCLES)));
`endif
`endif

endmodule
