`timescale 1ns/1ps

module fde_slice_tb;

  // INTERFACE NUMBERS
  localparam int BLOCK_BEATS   = 288;
  localparam int OUTPUT_BEATS  = 224;
  localparam int PACKET_BEATS  = 209;
  localparam int SLOT_CYCLES   = 512;
  localparam int FIRST_OUTPUT  = 1936;    // from t0
  localparam int LAST_OUTPUT   = 2159;    // from t0, end of flight
  localparam int HOLD_LAST     = 1935;    // from t0, last edge a block holds its set
  localparam int STATUS_DELAY  = 6;
  localparam int RESET_DELAY   = 3;
  localparam logic [7:0] PACKET_TAG = 8'hA5;
`ifdef FDE_WGT_PARITY
  localparam logic [7:0] TEST_TAG_LOW  = 8'hA6;
  localparam logic [7:0] TEST_TAG_HIGH = 8'hA7;
  localparam int WEIGHT_WORDS  = 192;
  localparam int DETECT_DELAY  = 590;     // from t0 to the set's invalid edge, read position 0 of pass 1
  localparam int PASS_SPACING  = 768;
`endif

  // BENCH LIMITS
  localparam int MAX_EDGES       = 1 << 16;
  localparam int MAX_ERRORS      = 20;
  localparam int WATCHDOG_MARGIN = 1000;  // edges past the vectors

  // The parity cases write one hex digit more per expect line, for bit 37.
`ifdef FDE_WGT_PARITY
  localparam int CONTROL_BITS = 6;
  localparam int LINE_BITS    = 44;
`else
  localparam int CONTROL_BITS = 5;
  localparam int LINE_BITS    = 40;
`endif
  localparam int OUTPUT_BITS = 32 + CONTROL_BITS;
  localparam logic [LINE_BITS-1:0] UNREAD = '1;

  // control bits of a predicted line
  localparam int PARITY = 5;
  localparam int TVALID = 4;
  localparam int TUSER  = 3;
  localparam int TLAST  = 2;
  localparam int DROP   = 1;
  localparam int REJECT = 0;

  // DUT
  logic        clk;
  logic        rst_n;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic [1:0]  s_axis_tuser;
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_status_drop;
  wire         m_status_reject;
  wire  [15:0] scan_out;
`ifdef FDE_WGT_PARITY
  wire         m_status_parity;
`endif

  fde_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tuser    (s_axis_tuser),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tlast    (m_axis_tlast),
    .m_status_drop   (m_status_drop),
    .m_status_reject (m_status_reject),
`ifdef FDE_WGT_PARITY
    .m_status_parity (m_status_parity),
`endif
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // VECTORS
  logic [LINE_BITS-1:0]    stimulus [MAX_EDGES];
  logic [LINE_BITS-1:0]    expected [MAX_EDGES];
  logic [31:0]             length_word [1];
  logic [CONTROL_BITS-1:0] predicted [MAX_EDGES];
  bit          quiet [MAX_EDGES];
  int          length;
  int          check_from;
  int          paired_start [$];

  // RESULTS
  int errors;
  int vector_mismatches;
  int rule_errors;
  int protocol_errors;
  int vector_blocks;
  int rule_blocks;
  int checked_edges;
  int block_beats;
  int output_first [$];
  int output_blocks;
  int cases_done;

  // CLOCK
  // The period is split into whole picoseconds so that every edge lands on the time grid.
  function automatic real period_from_plusargs();
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.909;
    return period;
  endfunction

  function automatic real high_phase(real period);
    return $floor(period * 500.0) / 1000.0;
  endfunction

  initial begin
    real period;
    real high_ns;
    real low_ns;
    period = period_from_plusargs();
    high_ns = high_phase(period);
    low_ns = period - high_ns;
    clk = 1'b0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // REPORTING
  function automatic void count_error(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("%s", message);
  endfunction

  function automatic string bit_text(string name, logic want, logic seen);
    if (want === seen)
      return "";
    return $sformatf(" %s expected %b seen %b", name, want, seen);
  endfunction

  function automatic string control_text(logic [CONTROL_BITS-1:0] want, logic [CONTROL_BITS-1:0] seen);
    string text;
    text = {bit_text("tvalid", want[TVALID], seen[TVALID]),
            bit_text("tuser", want[TUSER], seen[TUSER]),
            bit_text("tlast", want[TLAST], seen[TLAST]),
            bit_text("drop", want[DROP], seen[DROP]),
            bit_text("reject", want[REJECT], seen[REJECT])};
`ifdef FDE_WGT_PARITY
    text = {text, bit_text("parity", want[PARITY], seen[PARITY])};
`endif
    return text;
  endfunction

  // LOADING
  function automatic bit readable(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic string file_problem(string name, int width);
    for (int x = 0; x < length; x++) begin
      logic [LINE_BITS-1:0] line;
      line = name == "stim.hex" ? stimulus[x] : expected[x];
      if (line === UNREAD)
        return $sformatf("%s has %0d lines, length.hex gives %0d", name, x, length);
      if ((line >> width) != 0)
        return $sformatf("%s line %0d is wider than %0d bits", name, x, width);
    end
    return "";
  endfunction

  function automatic string load_case(string test);
    string folder;
    string problem;

    folder = {"tests/cases/", test, "/"};
    if (!readable({folder, "length.hex"}) || !readable({folder, "stim.hex"}) || !readable({folder, "expect.hex"}))
      return $sformatf("case %s is missing from tests/cases", test);

    length_word[0] = '0;
    $readmemh({folder, "length.hex"}, length_word);
    if (length_word[0] < 1 || length_word[0] > MAX_EDGES)
      return $sformatf("case %s has %0d edges, the bench takes 1 to %0d", test, length_word[0], MAX_EDGES);
    length = int'(length_word[0]);

    // Fill with a value no line can hold, so that a short file shows.
    foreach (stimulus[x]) stimulus[x] = UNREAD;
    foreach (expected[x]) expected[x] = UNREAD;
    $readmemh({folder, "stim.hex"}, stimulus, 0, length - 1);
    $readmemh({folder, "expect.hex"}, expected, 0, length - 1);
    problem = file_problem("stim.hex", 36);
    if (problem == "")
      problem = file_problem("expect.hex", OUTPUT_BITS);
    return problem;
  endfunction

  // RESET WINDOWS
  // Outputs are zero from e + 4 after rst_n is sampled low at e, through r + 8 when it is
  // sampled high again at r, because no beat is taken before r + 3 and a pulse follows by six.
  // So an edge is quiet when rst_n was low on any of the edges x - 9 to x - 4.
  task automatic find_reset_windows();
    check_from = -1;
    for (int x = 0; x < length; x++) begin
      quiet[x] = 0;
      if (check_from < 0 && stimulus[x][35] == 1'b0)
        check_from = x + RESET_DELAY + 1;
      for (int e = x - RESET_DELAY - STATUS_DELAY; e <= x - RESET_DELAY - 1; e++)
        if (e >= 0 && stimulus[e][35] == 1'b0)
          quiet[x] = 1;
    end
  endtask

  // BLOCK AND PACKET RULES
  // Predicts tvalid, tuser, tlast, both status pulses and, with weight parity, the block flags
  // from the stimulus alone.
  task automatic predict_control();
    int open_block;
    int open_packet;
    int packet_set;
    int active_set;
    bit set_valid [2];
    int anchor;
    int flight_start [$];
    int flight_set [$];
    int scheduled_until;
`ifdef FDE_WGT_PARITY
    int open_set;
    int packet_bad_word;
    int bad_word [2];                     // -1 when the set stores no bad word
    int detection_edge [$];
    int detection_set [$];
`endif

    open_block = -1;
    open_packet = -1;
    packet_set = 0;
    active_set = 0;
    set_valid[0] = 0;
    set_valid[1] = 0;
    anchor = 0;
    scheduled_until = 0;
    foreach (predicted[x]) predicted[x] = '0;
`ifdef FDE_WGT_PARITY
    open_set = 0;
    packet_bad_word = -1;
    bad_word[0] = -1;
    bad_word[1] = -1;
`endif

    for (int x = RESET_DELAY; x < length; x++) begin
      logic        valid;
      logic [1:0]  user;
      logic [31:0] data;
      bit          drop;
      bit          reject;

      // leave flight after the last output beat
      for (int i = flight_start.size() - 1; i >= 0; i--)
        if (flight_start[i] + LAST_OUTPUT < x) begin
          flight_start.delete(i);
          flight_set.delete(i);
        end

      // reset acting
      if (stimulus[x - RESET_DELAY][35] == 1'b0) begin
        open_block = -1;
        open_packet = -1;
        active_set = 0;
        set_valid[0] = 0;
        set_valid[1] = 0;
        flight_start.delete();
        flight_set.delete();
`ifdef FDE_WGT_PARITY
        detection_edge.delete();
        detection_set.delete();
`endif
        for (int y = x + 1; y <= scheduled_until; y++)
          predicted[y] = '0;
        continue;
      end

`ifdef FDE_WGT_PARITY
      // parity detections, seen by a start on the same edge
      for (int i = detection_edge.size() - 1; i >= 0; i--)
        if (detection_edge[i] == x) begin
          set_valid[detection_set[i]] = 0;
          detection_edge.delete(i);
          detection_set.delete(i);
        end
`endif

      valid = stimulus[x][34];
      user = stimulus[x][33:32];
      data = stimulus[x][31:0];
      drop = 0;
      reject = 0;

      // cut short by a start
      if (valid && user != 2'b00) begin
        if (open_block >= 0) begin
          drop = 1;
          for (int i = flight_start.size() - 1; i >= 0; i--)
            if (flight_start[i] == open_block) begin
              flight_start.delete(i);
              flight_set.delete(i);
            end
          open_block = -1;
        end
        if (open_packet >= 0) begin
          reject = 1;
          set_valid[packet_set] = 0;
          open_packet = -1;
        end
      end

      // block start
      if (valid && user[0]) begin
        if (!set_valid[active_set] || (flight_start.size() != 0 && (x - anchor) % SLOT_CYCLES != 0)) begin
          drop = 1;
        end
        else begin
          if (flight_start.size() == 0)
            anchor = x;
          flight_start.push_back(x);
          flight_set.push_back(active_set);
          open_block = x;
`ifdef FDE_WGT_PARITY
          open_set = active_set;
`endif
        end
      end

      // packet start
      else if (valid && user[1]) begin
        bit held;
        held = 0;
        foreach (flight_start[i])
          if (flight_set[i] != active_set && flight_start[i] + HOLD_LAST >= x)
            held = 1;
`ifdef FDE_WGT_PARITY
        if (!(data[31:24] inside {PACKET_TAG, TEST_TAG_LOW, TEST_TAG_HIGH})
            || data[15:0] != 16'(PACKET_BEATS) || held)
          reject = 1;
        else begin
          open_packet = x;
          packet_set = 1 - active_set;
          packet_bad_word = data[31:24] != PACKET_TAG && data[23:16] < WEIGHT_WORDS ? int'(data[23:16]) : -1;
        end
`else
        if (data[31:24] != PACKET_TAG || data[15:0] != 16'(PACKET_BEATS) || held)
          reject = 1;
        else begin
          open_packet = x;
          packet_set = 1 - active_set;
        end
`endif
      end

      // beat of an open block
      else if (open_block >= 0) begin
        if (!valid) begin
          drop = 1;
          for (int i = flight_start.size() - 1; i >= 0; i--)
            if (flight_start[i] == open_block) begin
              flight_start.delete(i);
              flight_set.delete(i);
            end
          open_block = -1;
        end
        else if (x == open_block + BLOCK_BEATS - 1) begin
          for (int y = open_block + FIRST_OUTPUT; y <= open_block + LAST_OUTPUT && y < length; y++) begin
            predicted[y][TVALID] = 1'b1;
            predicted[y][TUSER] = (y == open_block + FIRST_OUTPUT);
            predicted[y][TLAST] = (y == open_block + LAST_OUTPUT);
            scheduled_until = y > scheduled_until ? y : scheduled_until;
          end
`ifdef FDE_WGT_PARITY
          // Both passes read every word, so a block of a bad set is always flagged.
          if (bad_word[open_set] >= 0) begin
            int position;
            position = 4 * (bad_word[open_set] / 3) + bad_word[open_set] % 3;
            if (open_block + FIRST_OUTPUT < length)
              predicted[open_block + FIRST_OUTPUT][PARITY] = 1'b1;
            for (int pass = 0; pass < 2; pass++) begin
              detection_edge.push_back(open_block + DETECT_DELAY + position + PASS_SPACING * pass);
              detection_set.push_back(open_set);
            end
          end
`endif
          open_block = -1;
        end
      end

      // beat of an open packet
      else if (open_packet >= 0) begin
        if (!valid) begin
          reject = 1;
          set_valid[packet_set] = 0;
          open_packet = -1;
        end
        else if (x == open_packet + PACKET_BEATS - 1) begin
          set_valid[packet_set] = 1;
          active_set = packet_set;
          open_packet = -1;
`ifdef FDE_WGT_PARITY
          bad_word[packet_set] = packet_bad_word;
`endif
        end
      end

      // status pulses
      if ((drop || reject) && x + STATUS_DELAY < length) begin
        if (drop)
          predicted[x + STATUS_DELAY][DROP] = 1'b1;
        if (reject)
          predicted[x + STATUS_DELAY][REJECT] = 1'b1;
        scheduled_until = x + STATUS_DELAY > scheduled_until ? x + STATUS_DELAY : scheduled_until;
      end
    end

    rule_blocks = 0;
    for (int x = check_from; x < length; x++)
      if (predicted[x][TUSER])
        rule_blocks++;
  endtask

  // BLOCKS IN THE VECTORS
  // Output block k is paired with the k-th block start whose first output the vectors place
  // at t0 + 1936. An expected block with no such start is an error of the vectors.
  task automatic pair_vector_blocks();
    vector_blocks = 0;
    for (int x = check_from; x < length; x++) begin
      int start;
      if (!(expected[x][36] && expected[x][35]))
        continue;
      vector_blocks++;
      start = x - FIRST_OUTPUT;
      if (start >= 0 && stimulus[start][34] && stimulus[start][32])
        paired_start.push_back(start);
      else
        count_error($sformatf("edge %0d vectors: output block with no block start at edge %0d", x, start));
    end
  endtask

  // STIMULUS
  task automatic drive(int x);
    rst_n = stimulus[x][35];
    s_axis_tvalid = stimulus[x][34];
    s_axis_tuser = stimulus[x][33:32];
    s_axis_tdata = stimulus[x][31:0];
  endtask

  // CHECKS
  task automatic check_edge(int x);
    logic [OUTPUT_BITS-1:0] seen;
    logic [OUTPUT_BITS-1:0] want;
    string text;

`ifdef FDE_WGT_PARITY
    seen = {m_status_parity, m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_status_drop, m_status_reject, m_axis_tdata};
`else
    seen = {m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_status_drop, m_status_reject, m_axis_tdata};
`endif
    want = expected[x][OUTPUT_BITS-1:0];
    if (x < check_from)
      return;
    checked_edges++;

    // bit-exact against the vectors
    if (seen !== want) begin
      vector_mismatches++;
      text = control_text(want[OUTPUT_BITS-1:32], seen[OUTPUT_BITS-1:32]);
      if (want[31:0] !== seen[31:0])
        text = {text, $sformatf(" tdata expected %h seen %h", want[31:0], seen[31:0])};
      count_error($sformatf("edge %0d vectors:%s", x, text));
    end

    // control against the block and packet rules
    if (seen[OUTPUT_BITS-1:32] !== predicted[x]) begin
      rule_errors++;
      count_error($sformatf("edge %0d rules:%s", x, control_text(predicted[x], seen[OUTPUT_BITS-1:32])));
    end

    // idle data
    if (m_axis_tvalid !== 1'b1 && m_axis_tdata !== 32'h0) begin
      protocol_errors++;
      count_error($sformatf("edge %0d protocol: tdata %h while tvalid is low", x, m_axis_tdata));
    end

`ifdef FDE_WGT_PARITY
    // parity flag on a first beat alone
    if (m_status_parity !== 1'b0 && !(m_axis_tvalid === 1'b1 && m_axis_tuser === 1'b1)) begin
      protocol_errors++;
      count_error($sformatf("edge %0d protocol: m_status_parity %b off a first beat", x, m_status_parity));
    end
`endif

    // quiet while reset acts
    if (quiet[x] && seen !== '0) begin
      protocol_errors++;
      count_error($sformatf("edge %0d protocol: outputs %h during reset", x, seen));
    end

    // block framing
    if (quiet[x]) begin
      block_beats = 0;
    end
    else if (m_axis_tvalid === 1'b1) begin
      if (block_beats == 0 && m_axis_tuser !== 1'b1) begin
        protocol_errors++;
        count_error($sformatf("edge %0d protocol: beat outside a block", x));
      end
      else if (block_beats != 0 && m_axis_tuser !== 1'b0) begin
        protocol_errors++;
        count_error($sformatf("edge %0d protocol: tuser on beat %0d of a block", x, block_beats + 1));
        block_beats = 0;
      end
      if (m_axis_tuser === 1'b1) begin
        output_first.push_back(x);
        output_blocks++;
      end
      if (m_axis_tuser === 1'b1 || block_beats != 0)
        block_beats++;
      if (block_beats != 0 && m_axis_tlast !== (block_beats == OUTPUT_BEATS)) begin
        protocol_errors++;
        count_error($sformatf("edge %0d protocol: tlast %b on beat %0d of a block", x, m_axis_tlast, block_beats));
      end
      if (block_beats == OUTPUT_BEATS)
        block_beats = 0;
    end
    else if (block_beats != 0) begin
      protocol_errors++;
      count_error($sformatf("edge %0d protocol: block broken after %0d beats", x, block_beats));
      block_beats = 0;
    end
  endtask

  // FIGURES
  // Output block k is timed against the k-th paired start. The interval counts only blocks
  // whose starts took consecutive slots, so empty slots in the stimulus do not enter it.
  task automatic report_figures();
    int latency;
    int interval;
    int pairs;

    pairs = output_first.size() < paired_start.size() ? output_first.size() : paired_start.size();
    latency = -1;
    interval = -1;
    for (int k = 0; k < pairs; k++) begin
      int block_latency;
      int block_interval;
      block_latency = output_first[k] - (paired_start[k] + BLOCK_BEATS - 1);
      if (block_latency > latency)
        latency = block_latency;
      if (k > 0 && paired_start[k] - paired_start[k - 1] == SLOT_CYCLES) begin
        block_interval = output_first[k] - output_first[k - 1];
        if (block_interval > interval)
          interval = block_interval;
      end
    end
    if (interval >= 0)
      $display("FIGURE block_interval_cycles %0d", interval);
    if (latency >= 0)
      $display("FIGURE latency_cycles %0d", latency);
  endtask

  // WATCHDOG
  // Each case arms its own, which a later case leaves idle.
  task automatic watchdog(int case_number, int edges);
    #((edges + WATCHDOG_MARGIN) * period_from_plusargs());
    if (cases_done == case_number) begin
      $display("BENCH FAIL watchdog after %0d edges", edges + WATCHDOG_MARGIN);
      $finish;
    end
  endtask

  // ONE CASE
  task automatic run_case(string test, output string problem);
    real sample_delay;

    length = 0;
    vector_mismatches = 0;
    rule_errors = 0;
    protocol_errors = 0;
    checked_edges = 0;
    block_beats = 0;
    output_blocks = 0;
    paired_start.delete();
    output_first.delete();

    problem = load_case(test);
    if (problem == "") begin
      find_reset_windows();
      if (check_from < 0)
        problem = "the stimulus never resets the slice";
    end
    if (problem != "")
      return;

    predict_control();
    pair_vector_blocks();
    begin
      automatic int number = cases_done;
      fork
        watchdog(number, length);
      join_none
    end

    // Inputs for edge x change on the falling edge before it, and the outputs sampled at
    // edge x are read a quarter period before it.
    sample_delay = high_phase(period_from_plusargs()) / 2.0;
    if (cases_done > 0)
      @(negedge clk);
    drive(0);
    for (int x = 0; x < length && errors < MAX_ERRORS; x++) begin
      if (x > 0) begin
        @(negedge clk);
        drive(x);
      end
      #(sample_delay);
      check_edge(x);
    end

    // block counts
    if (errors < MAX_ERRORS) begin
      if (vector_blocks != rule_blocks)
        count_error($sformatf("blocks: the vectors hold %0d output blocks, the rules give %0d", vector_blocks, rule_blocks));
      if (output_blocks != vector_blocks)
        count_error($sformatf("blocks: the slice gave %0d output blocks, the vectors hold %0d", output_blocks, vector_blocks));
    end

    report_figures();
    $display("case %s: %0d edges, %0d checked, %0d vector mismatches, %0d rule errors, %0d protocol errors, %0d output blocks",
             test, length, checked_edges, vector_mismatches, rule_errors, protocol_errors, output_blocks);
    cases_done++;
  endtask

  // MAIN
  // +test= takes one case or several, comma-separated, run one after another. Each case
  // resets the slice on its first edges.
  initial begin
    string cases;
    string test;
    string problem;
    string verdict;
    int comma;

    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 2'b00;
    s_axis_tdata = 32'h0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    errors = 0;
    cases_done = 0;

    problem = "";
    if (!$value$plusargs("test=%s", cases))
      problem = "no +test=<case>";
    if (problem == "")
      do begin
        comma = 0;
        while (comma < cases.len() && cases[comma] != ",")
          comma++;
        test = cases.substr(0, comma - 1);
        cases = comma < cases.len() ? cases.substr(comma + 1, cases.len() - 1) : "";
        run_case(test, problem);
      end while (problem == "" && cases != "" && errors < MAX_ERRORS);

    if (problem != "") begin
      $display("BENCH FAIL %s", problem);
    end
    else if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      verdict = $sformatf("BENCH FAIL with %0d error", errors);
      if (errors > 1)
        verdict = {verdict, "s"};
      if (errors >= MAX_ERRORS)
        verdict = {verdict, ", stopped early"};
      $display("%s", verdict);
    end
    $finish;
  end

endmodule
