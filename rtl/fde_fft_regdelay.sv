// Register-file delay line with a clock gate per word and a registered read multiplexer.
module fde_fft_regdelay #(
  parameter int DEPTH = 62,
  parameter int WIDTH = 28
) (
  input  logic             clk,
  input  logic             control_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] write_word,
  output logic [WIDTH-1:0] read_word      // DEPTH + 1 cycles after write_word
);

  logic [DEPTH-1:0] word_enable;          // one-hot pointer
  logic [DEPTH-1:0] word_clk;
  logic [WIDTH-1:0] words [DEPTH];
  logic [WIDTH-1:0] selected;

  // POINTER
  // The word under the pointer is read and rewritten in the same cycle. The pointer turns with
  // the control clock, which is open whenever the rank is, so the delay stays exact.
  always_ff @(posedge control_clk)
    if (!rst_n)
      word_enable <= DEPTH'(1);
    else
      word_enable <= {word_enable[DEPTH-2:0], word_enable[DEPTH-1]};

  // WORDS
  for (genvar w = 0; w < DEPTH; w++) begin : g_word
    clock_gate u_gate (
      .clk     (clk),
      .enable  (word_enable[w]),
      .scan_en (scan_en),
      .gclk    (word_clk[w])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge word_clk[w])
      word <= write_word;

    assign words[w] = word;
  end

  // READ
  always_comb begin
    selected = '0;
    for (int w = 0; w < DEPTH; w++)
      selected = selected | (words[w] & {WIDTH{word_enable[w]}});
  end

  always_ff @(posedge clk)
    read_word <= selected;

endmodule
