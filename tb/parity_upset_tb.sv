`timescale 1ns/1ps

module parity_upset_tb;

  // INTERFACE NUMBERS
  localparam int PACKET_BEATS  = 209;
  localparam int SLOT_CYCLES   = 512;
  localparam int FIRST_OUTPUT  = 1936;    // from t0
  localparam int STATUS_DELAY  = 6;
  localparam int RESET_DELAY   = 3;
  localparam int WEIGHT_WORDS  = 192;
  localparam int READ_DELAY    = 585;     // from t0 to the macro read of position 0 in pass 1
  localparam int DETECT_DELAY  = 590;     // from t0 to the set's invalid edge, position 0 in pass 1
  localparam int PASS_SPACING  = 768;
  localparam logic [7:0] PACKET_TAG = 8'hA5;

  // UPSET PLACEMENT
  // Block n is the block whose pass 2 is the first read after the upset, and block n + 1 has
  // read the word in pass 1 before it. The upset lands between those two reads.
  localparam int UPSET_BLOCK  = 2;        // n, counted among the stimulus's block starts
  localparam int UPSET_LEAD   = 128;      // edges before block n's pass 2 read
  localparam int STARTS_AFTER = 4;        // starts needed after block n

  // BENCH LIMITS
  localparam int MAX_EDGES  = 1 << 16;
  localparam int MAX_REPORT = 10;

  // DUT
  logic        clk;
  logic        rst_n;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic [1:0]  s_axis_tuser;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_status_drop;
  wire         m_status_reject;
  wire         m_status_parity;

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
    .m_status_parity (m_status_parity),
    .scan_en         (1'b0),
    .scan_in         (16'h0),
    .scan_out        ()
  );

  // CLOCK, 909 PS
  initial begin
    clk = 1'b0;
    forever begin
      #0.455 clk = 1'b1;
      #0.454 clk = 1'b0;
    end
  end

  // STIMULUS
  logic [35:0] stimulus [MAX_EDGES];
  int edges;
  int reset_edge;
  int packet_edge;
  int packet_last;
  int starts [$];

  // PREDICTION
  int word;
  int upset_bit;
  int position;
  int upset_edge;
  int invalid_edge;
  bit want_drop  [MAX_EDGES];
  bit want_first [MAX_EDGES];
  bit want_flag  [MAX_EDGES];
  int accepted [$];
  int discarded [$];
  int flagged [$];

  // RESULTS
  int errors;
  int port_errors;
  int white_box_errors;
  string first_port_error;
  string first_white_box_error;
  int fall_edge;

  function automatic void count_error(string message);
    errors++;
    if (errors <= MAX_REPORT)
      $display("%s", message);
  endfunction

  function automatic void port_error(string message);
    port_errors++;
    if (port_errors == 1)
      first_port_error = message;
    count_error(message);
  endfunction

  function automatic void white_box_error(string message);
    white_box_errors++;
    if (white_box_errors == 1)
      first_white_box_error = message;
    count_error(message);
  endfunction

  function automatic string error_text(int count, string kind, string first);
    return $sformatf("%0d %s mismatch%s (first: %s)", count, kind, count == 1 ? "" : "es", first);
  endfunction

  function automatic string edge_list(int list [$]);
    string text;
    text = "";
    foreach (list[i])
      text = {text, $sformatf(" %0d", list[i])};
    return list.size() == 0 ? " none" : text;
  endfunction

  // LOADING
  // The bench needs one packet after reset and then blocks at full load, as in the workload case.
  function automatic string load_stimulus(string path);
    foreach (stimulus[x]) stimulus[x] = 'x;
    $readmemh(path, stimulus);
    edges = 0;
    while (edges < MAX_EDGES && !$isunknown(stimulus[edges]))
      edges++;

    reset_edge = -1;
    packet_edge = -1;
    for (int x = 0; x < edges; x++) begin
      logic       valid;
      logic [1:0] user;
      valid = stimulus[x][34];
      user = stimulus[x][33:32];
      if (reset_edge < 0 && stimulus[x][35] == 1'b0)
        reset_edge = x;
      if (valid && user == 2'b10) begin
        if (packet_edge >= 0)
          return $sformatf("%s holds more than one packet", path);
        packet_edge = x;
      end
      if (valid && user[0])
        starts.push_back(x);
    end
    if (edges == 0 || reset_edge < 0)
      return $sformatf("%s holds %0d edges and no reset", path, edges);
    if (packet_edge < 0)
      return $sformatf("%s holds no packet", path);

    packet_last = packet_edge + PACKET_BEATS - 1;
    if (stimulus[packet_edge][31:24] != PACKET_TAG || stimulus[packet_edge][15:0] != 16'(PACKET_BEATS))
      return $sformatf("the packet at edge %0d is not a normal one", packet_edge);
    for (int x = packet_edge + 1; x <= packet_last; x++)
      if (stimulus[x][34:32] != 3'b100)
        return $sformatf("the packet at edge %0d is cut at edge %0d", packet_edge, x);

    if (starts.size() < UPSET_BLOCK + STARTS_AFTER + 1)
      return $sformatf("%s holds %0d block starts, the bench needs %0d", path, starts.size(),
                       UPSET_BLOCK + STARTS_AFTER + 1);
    if (starts[0] <= packet_last)
      return $sformatf("the block at edge %0d starts before the packet completes", starts[0]);
    foreach (starts[k])
      if (k > 0 && starts[k] - starts[k-1] != SLOT_CYCLES)
        return $sformatf("the block starts at edges %0d and %0d are not one slot apart", starts[k-1], starts[k]);
    if (starts[$] + FIRST_OUTPUT >= edges)
      return $sformatf("%s ends before the last block's first output beat", path);
    return "";
  endfunction

  // EXPECTED PORTS
  // A read at edge upset_edge or later sees the inverted bit. Each such read is a detection at
  // t0 + 590 + position + 768 pass, and a start at the first detection or later is discarded.
  task automatic predict();
    position = 4 * (word / 3) + word % 3;
    upset_edge = starts[UPSET_BLOCK] + READ_DELAY + position + PASS_SPACING - UPSET_LEAD;
    invalid_edge = MAX_EDGES;

    foreach (starts[k]) begin
      int t0;
      bit flag;
      t0 = starts[k];
      if (t0 >= invalid_edge) begin
        want_drop[t0 + STATUS_DELAY] = 1;
        discarded.push_back(t0);
        continue;
      end

      accepted.push_back(t0);
      want_first[t0 + FIRST_OUTPUT] = 1;
      flag = 0;
      for (int pass = 0; pass < 2; pass++)
        if (t0 + READ_DELAY + position + PASS_SPACING * pass >= upset_edge) begin
          int detection;
          detection = t0 + DETECT_DELAY + position + PASS_SPACING * pass;
          flag = 1;
          if (detection < invalid_edge)
            invalid_edge = detection;
        end
      if (flag) begin
        want_flag[t0 + FIRST_OUTPUT] = 1;
        flagged.push_back(t0);
      end
    end
  endtask

  // UPSET
  // White-box: the bit is inverted in the array of the WGT1 macro model, because no port can
  // spoil a stored word between two passes. The only packet is taken while set A is active, so
  // it writes set B, which is WGT1. The stored word is first checked against the packet beat.
  task automatic upset();
    logic [33:0] stored;
    stored = dut.u_store.u_wgt1.u_ram.memory[word];
    if (stored[31:0] !== stimulus[packet_edge + 1 + word][31:0] || ^stored[15:0] !== stored[32]
        || ^stored[31:16] !== stored[33])
      white_box_error($sformatf("edge %0d WGT1 word %0d holds %h before the upset, the packet sent %h", upset_edge,
                            word, stored, stimulus[packet_edge + 1 + word][31:0]));
    dut.u_store.u_wgt1.u_ram.memory[word][upset_bit] = ~stored[upset_bit];
  endtask

  // CHECKS
  // The valid flag of set B is white-box as well. It is read before edge x, so it holds the value
  // that edge x - 1 wrote. The decoder takes beats from the port register, so the flag rises at
  // the edge after the packet's last beat, and it must fall at the detection edge itself.
  task automatic check_edge(int x);
    logic set_valid;
    bit want_valid;

    if (m_status_drop !== want_drop[x])
      port_error($sformatf("edge %0d m_status_drop expected %b seen %b", x, want_drop[x], m_status_drop));
    if (m_axis_tuser !== want_first[x])
      port_error($sformatf("edge %0d m_axis_tuser expected %b seen %b", x, want_first[x], m_axis_tuser));
    if (m_status_parity !== want_flag[x])
      port_error($sformatf("edge %0d m_status_parity expected %b seen %b", x, want_flag[x], m_status_parity));
    if (m_status_reject !== 1'b0)
      port_error($sformatf("edge %0d m_status_reject expected 0 seen %b", x, m_status_reject));

    set_valid = dut.u_config.set_valid[1];
    want_valid = x - 1 > packet_last && x - 1 < invalid_edge;
    if (set_valid !== want_valid)
      white_box_error($sformatf("edge %0d set B valid flag after edge %0d expected %b seen %b", x, x - 1, want_valid,
                            set_valid));
    if (set_valid === 1'b0 && x - 1 > packet_last + 1 && fall_edge < 0)
      fall_edge = x - 1;
  endtask

  // MAIN
  initial begin
    string path;
    string problem;
    int check_from;

    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 2'b00;
    s_axis_tdata = 32'h0;
    errors = 0;
    port_errors = 0;
    white_box_errors = 0;
    first_port_error = "";
    first_white_box_error = "";
    fall_edge = -1;

    if (!$value$plusargs("stimulus=%s", path))
      path = "tests/cases/workload/stim.hex";
    if (!$value$plusargs("bit=%d", upset_bit))
      upset_bit = 32;
    problem = "";
    if (!$value$plusargs("word=%d", word))
      problem = "no +word=<weight word>";
    else if (word < 0 || word >= WEIGHT_WORDS)
      problem = $sformatf("word %0d is not a weight word", word);
    else if (upset_bit != 32 && upset_bit != 33)
      problem = $sformatf("bit %0d is not a parity bit", upset_bit);
    if (problem == "")
      problem = load_stimulus(path);
    if (problem != "") begin
      $error("parity upset bench stopped");
      $display("TEST FAIL %s", problem);
      $finish;
    end

    predict();
    $display("word %0d, read position %0d: bit %0d inverted before edge %0d, detection expected at edge %0d",
             word, position, upset_bit, upset_edge, invalid_edge);
    $display("starts accepted:%s", edge_list(accepted));
    $display("starts flagged:%s", edge_list(flagged));
    $display("starts discarded:%s", edge_list(discarded));

    // Inputs for edge x change at the falling edge before it, and the outputs sampled at edge x
    // are read a quarter period before it.
    check_from = reset_edge + RESET_DELAY + 1;
    for (int x = 0; x < edges; x++) begin
      if (x > 0)
        @(negedge clk);
      {rst_n, s_axis_tvalid, s_axis_tuser, s_axis_tdata} = stimulus[x];
      if (x == upset_edge)
        upset();
      #0.227;
      if (x >= check_from)
        check_edge(x);
    end

    $display("set B valid flag fell at edge %0d, expected %0d", fall_edge, invalid_edge);
    // $error sets the exit status, and the verdict follows it to stay the last line.
    if (errors == 0) begin
      $display("TEST PASS word %0d", word);
    end
    else begin
      string text;
      text = port_errors == 0 ? "" : error_text(port_errors, "port", first_port_error);
      if (white_box_errors != 0)
        text = {text, text == "" ? "" : ", ", error_text(white_box_errors, "white-box", first_white_box_error)};
      $error("parity upset checks failed");
      $display("TEST FAIL word %0d: %s", word, text);
    end
    $finish;
  end

endmodule
