`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CHECKED_BITS = 200;      // pattern bits compared after each chain has filled

  logic        clk;
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  fde_slice dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .s_axis_tdata    (32'h0),
    .s_axis_tvalid   (1'b0),
    .s_axis_tuser    (2'b00),
    .m_axis_tdata    (),
    .m_axis_tvalid   (),
    .m_axis_tuser    (),
    .m_axis_tlast    (),
    .m_status_drop   (),
    .m_status_reject (),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CLOCK, 200 MHZ SHIFT
  initial begin
    clk = 1'b0;
    forever #2.5 clk = ~clk;
  end

  // PATTERN
  // Each chain gets its own pseudo-random sequence, so that crossed chains show too.
  logic [30:0] lfsr [CHAINS];

  function automatic logic [30:0] lfsr_step(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  int length [CHAINS];
  int first_known [CHAINS];
  int mismatches [CHAINS];
  logic history [CHAINS][$];

  initial begin
    int longest;
    int cycles;
    int failed;

    failed = 0;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1) begin
        $display("SCAN FAIL no length for chain %0d", k);
        $finish;
      end
      longest = length[k] > longest ? length[k] : longest;
      lfsr[k] = 31'h1 + 31'(k) * 31'h9e3779b;
      first_known[k] = -1;
      mismatches[k] = 0;
    end
    cycles = longest + CHECKED_BITS;

    scan_en = 1'b1;
    for (int k = 0; k < CHAINS; k++)
      scan_in[k] = lfsr[k][0];

    // Inputs change at the falling edge; outputs are read just before the next rising edge.
    for (int n = 0; n < cycles; n++) begin
      #2.4;
      for (int k = 0; k < CHAINS; k++) begin
        if (first_known[k] < 0 && !$isunknown(scan_out[k]))
          first_known[k] = n;
        // Every scan flop passes QN on to the next SI, so a chain of odd length inverts.
        if (n >= length[k] && n < length[k] + CHECKED_BITS) begin
          logic want;
          want = history[k][n - length[k]] ^ logic'(length[k] % 2);
          if (scan_out[k] !== want)
            mismatches[k]++;
        end
      end
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        history[k].push_back(scan_in[k]);
        lfsr[k] = lfsr_step(lfsr[k]);
        scan_in[k] = lfsr[k][0];
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      bit good;
      good = first_known[k] == length[k] && mismatches[k] == 0;
      failed += good ? 0 : 1;
      $display("chain %2d  length %4d  first known after %4d shifts  %3d of %0d bits wrong  %s",
               k, length[k], first_known[k], mismatches[k], CHECKED_BITS, good ? "ok" : "BAD");
    end
    if (failed == 0)
      $display("SCAN PASS %0d chains", CHAINS);
    else
      $display("SCAN FAIL %0d of %0d chains do not shift their pattern out after exactly their length", failed, CHAINS);
    $finish;
  end

endmodule
