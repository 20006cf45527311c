// Carry-save adder tree that reduces a set of words to a sum word and a carry word.
module fde_fft_csa #(
  parameter int TERMS = 7,
  parameter int WIDTH = 26
) (
  input  logic [WIDTH-1:0] terms [TERMS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry      // sum + carry equals the sum of the terms, modulo 2^WIDTH
);

  // Words left after a number of levels of 3:2 compressors
  function automatic int words(input int level);
    int count;
    count = TERMS;
    for (int l = 0; l < level; l++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int depth();
    int level;
    level = 0;
    while (words(level) > 2)
      level++;
    return level;
  endfunction

  localparam int LEVELS = depth();

  logic [WIDTH-1:0] word [LEVELS+1][TERMS];

  for (genvar t = 0; t < TERMS; t++) begin : g_input
    assign word[0][t] = terms[t];
  end

  // LEVELS
  for (genvar l = 1; l <= LEVELS; l++) begin : g_level
    localparam int GROUPS = words(l - 1) / 3;
    localparam int PASSED = words(l - 1) % 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a, b, c;
      logic [WIDTH-1:0] majority;

      assign a = word[l-1][3*g];
      assign b = word[l-1][3*g+1];
      assign c = word[l-1][3*g+2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign word[l][2*g] = a ^ b ^ c;
      assign word[l][2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar p = 0; p < PASSED; p++) begin : g_pass
      assign word[l][2*GROUPS+p] = word[l-1][3*GROUPS+p];
    end
  end

  assign sum = word[LEVELS][0];
  assign carry = word[LEVELS][1];

endmodule
