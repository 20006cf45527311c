// Pipelined CORDIC shared by the vectoring and rotation requests of the phase estimator.
module fde_cordic
  import fde_pkg::*;
#(
  parameter int DESTS = 12,
  parameter int DEST_W = $clog2(DESTS)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic in_valid,                      // straight from a register, gates the input stage
  input  logic in_rotate,
  input  logic [DEST_W-1:0] in_dest,
  input  logic signed [CORR_W-1:0] in_x,
  input  logic signed [CORR_W-1:0] in_y,
  input  logic [ANGLE_W-1:0] in_angle,

  output logic [DESTS-1:0] out_load,          // one-hot by destination, high while the result is out
  output logic [ANGLE_W-1:0] out_angle,
  output logic signed [COEF_W-1:0] out_re,
  output logic signed [COEF_W-1:0] out_im
);

  // One micro-rotation a stage. Two in series, each a 26-bit add after the sign of the
  // one before, take about 800 ps at SS.
  localparam int WIDTH = CORR_W + 2;
  localparam int STAGES = CORDIC_STEPS;

  // atan(2^-i) in 1/65536 of a turn
  function automatic logic [ANGLE_W-1:0] arctangent(input int step);
    case (step)
      0: arctangent = 16'd8192;
      1: arctangent = 16'd4836;
      2: arctangent = 16'd2555;
      3: arctangent = 16'd1297;
      4: arctangent = 16'd651;
      5: arctangent = 16'd326;
      6: arctangent = 16'd163;
      7: arctangent = 16'd81;
      8: arctangent = 16'd41;
      9: arctangent = 16'd20;
      10: arctangent = 16'd10;
      11: arctangent = 16'd5;
      12: arctangent = 16'd3;
      13: arctangent = 16'd1;
      14: arctangent = 16'd1;
      default: arctangent = 16'd0;
    endcase
  endfunction

  // sat12(rhe(v, 2))
  function automatic logic signed [COEF_W-1:0] round_tap(input logic signed [ANGLE_W-1:0] value);
    logic signed [ANGLE_W-2:0] rounded;
    rounded = (ANGLE_W-1)'(value >>> 2) + (ANGLE_W-1)'({value[1] & (value[0] | value[2])});
    if (rounded > (ANGLE_W-1)'(2047))
      round_tap = 12'sd2047;
    else if (rounded < -(ANGLE_W-1)'(2048))
      round_tap = -12'sd2048;
    else
      round_tap = rounded[COEF_W-1:0];
  endfunction

  logic [STAGES:0][WIDTH-1:0] x_stage;
  logic [STAGES:0][WIDTH-1:0] y_stage;
  logic [STAGES:0][ANGLE_W-1:0] z_stage;
  logic [STAGES-1:0] rotate_stage;
  logic [STAGES-1:0][DEST_W-1:0] dest_stage;
  logic [STAGES-1:0] valid_stage;

  // INPUT STAGE
  logic input_clock;
  logic signed [WIDTH-1:0] x_start;
  logic signed [WIDTH-1:0] y_start;
  logic [ANGLE_W-1:0] z_start;
  logic half_turn;
  logic signed [WIDTH-1:0] x_input;
  logic signed [WIDTH-1:0] y_input;
  logic [ANGLE_W-1:0] z_input;
  logic rotate_input;
  logic [DEST_W-1:0] dest_input;
  logic valid_input;

  clock_gate u_gate_input (.clk, .enable(in_valid), .scan_en, .gclk(input_clock));

  // Vectoring starts in the right half plane, rotation within a quarter turn of zero.
  always_comb begin
    half_turn = in_rotate ? in_angle[ANGLE_W-1] ^ in_angle[ANGLE_W-2] : in_x[CORR_W-1];
    if (in_rotate) begin
      x_start = half_turn ? -WIDTH'(CORDIC_GAIN_START) : WIDTH'(CORDIC_GAIN_START);
      y_start = '0;
      z_start = in_angle ^ {half_turn, {(ANGLE_W-1){1'b0}}};
    end else begin
      x_start = half_turn ? -WIDTH'(in_x) : WIDTH'(in_x);
      y_start = half_turn ? -WIDTH'(in_y) : WIDTH'(in_y);
      z_start = {half_turn, {(ANGLE_W-1){1'b0}}};
    end
  end

  always_ff @(posedge input_clock) begin
    x_input <= x_start;
    y_input <= y_start;
    z_input <= z_start;
    rotate_input <= in_rotate;
    dest_input <= in_dest;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_input <= 1'b0;
    else
      valid_input <= in_valid;
  end

  assign x_stage[0] = x_input;
  assign y_stage[0] = y_input;
  assign z_stage[0] = z_input;
  assign rotate_stage[0] = rotate_input;
  assign dest_stage[0] = dest_input;
  assign valid_stage[0] = valid_input;

  // MICRO-ROTATIONS
  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic stage_clock;
    logic clockwise;
    logic signed [WIDTH-1:0] x_shifted;
    logic signed [WIDTH-1:0] y_shifted;
    logic signed [WIDTH-1:0] x_next;
    logic signed [WIDTH-1:0] y_next;
    logic [ANGLE_W-1:0] z_next;
    logic signed [WIDTH-1:0] x;
    logic signed [WIDTH-1:0] y;
    logic [ANGLE_W-1:0] z;

    clock_gate u_gate (.clk, .enable(valid_stage[k]), .scan_en, .gclk(stage_clock));

    // Vectoring turns clockwise while y >= 0, rotation while z < 0.
    assign clockwise = rotate_stage[k] ? z_stage[k][ANGLE_W-1] : !y_stage[k][WIDTH-1];
    assign x_shifted = $signed(x_stage[k]) >>> k;
    assign y_shifted = $signed(y_stage[k]) >>> k;
    assign x_next = clockwise ? x_stage[k] + y_shifted : x_stage[k] - y_shifted;
    assign y_next = clockwise ? y_stage[k] - x_shifted : y_stage[k] + x_shifted;
    assign z_next = clockwise ? z_stage[k] + arctangent(k) : z_stage[k] - arctangent(k);

    always_ff @(posedge stage_clock) begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
    end

    assign x_stage[k+1] = x;
    assign y_stage[k+1] = y;
    assign z_stage[k+1] = z;

    // The result stage needs no mode, and its destination goes to out_load.
    if (k + 1 < STAGES) begin : g_control
      logic valid;
      logic rotate;
      logic [DEST_W-1:0] dest;

      always_ff @(posedge stage_clock) begin
        rotate <= rotate_stage[k];
        dest <= dest_stage[k];
      end

      always_ff @(posedge clk) begin
        if (!rst_n)
          valid <= 1'b0;
        else
          valid <= valid_stage[k];
      end

      assign valid_stage[k+1] = valid;
      assign rotate_stage[k+1] = rotate;
      assign dest_stage[k+1] = dest;
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_load <= '0;
    else
      for (int d = 0; d < DESTS; d++)
        out_load[d] <= valid_stage[STAGES-1] && dest_stage[STAGES-1] == DEST_W'(d);
  end

  assign out_angle = z_stage[STAGES];
  assign out_re = round_tap(ANGLE_W'(x_stage[STAGES]));
  assign out_im = round_tap(ANGLE_W'(y_stage[STAGES]));

endmodule
