// Configuration banks of the phase estimator, one per configuration set.
module fde_phase_cfg
  import fde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic cfg_valid,                     // straight from a register, gates the write stage
  input  logic cfg_set,
  input  logic [3:0] cfg_index,               // 0 to 14 Wiener words, 15 constellation word
  input  logic [31:0] cfg_data,

  output logic [1:0][32*PKT_WIENER_WORDS-1:0] wiener,
  output logic [1:0][1:0] order,
  output logic [1:0][2:0] step,
  output logic [1:0][11:0] phi_ref
);

  // WRITE STAGE
  logic write_clock;
  logic [3:0] write_index;
  logic [31:0] write_data;
  logic [1:0] bank_write;

  clock_gate u_gate_write (.clk, .enable(cfg_valid), .scan_en, .gclk(write_clock));

  always_ff @(posedge write_clock) begin
    write_index <= cfg_index;
    write_data <= cfg_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      bank_write <= '0;
    else
      for (int b = 0; b < 2; b++)
        bank_write[b] <= cfg_valid && cfg_set == 1'(b);
  end

  // BANKS
  // Each Wiener sum takes three whole words (a in words 0 to 2, bpr and bpi in 9 to 14). The
  // words of sums that are not formed are accepted and dropped, and read as zero.
  function automatic bit word_used(input int word);
    return word < 3 || ICI_TAPS == 3 || (ICI_TAPS == 2 && word >= 9);
  endfunction

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_clock;
    logic [PKT_WIENER_WORDS-1:0][31:0] words;
    logic [1:0] bank_order;
    logic [2:0] bank_step;
    logic [11:0] bank_phi_ref;

    clock_gate u_gate (.clk, .enable(bank_write[b]), .scan_en, .gclk(bank_clock));

    for (genvar w = 0; w < PKT_WIENER_WORDS; w++) begin : g_word
      if (word_used(w)) begin : g_kept
        logic [31:0] value;

        always_ff @(posedge bank_clock)
          if (write_index == 4'(w))
            value <= write_data;

        assign words[w] = value;
      end else begin : g_dropped
        assign words[w] = '0;
      end
    end

    always_ff @(posedge bank_clock) begin
      if (write_index == 4'd15) begin
        bank_order <= write_data[1:0];
        bank_step <= write_data[6:4];
        bank_phi_ref <= write_data[27:16];
      end
    end

    assign wiener[b] = words;
    assign order[b] = bank_order;
    assign step[b] = bank_step;
    assign phi_ref[b] = bank_phi_ref;
  end

endmodule
