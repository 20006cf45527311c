`timescale 1ps/1ps

module activity_tb;

  localparam int MAX_EDGES = 1 << 16;
  // The level's clock period, from +period_ps (909 ps for fde_slice, 800 ps for its 1.25 GHz grade).
  int PERIOD_PS = 909;

  logic        clk;
  logic        rst_n;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic [1:0]  s_axis_tuser;
  wire         m_axis_tvalid;

  fde_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tuser    (s_axis_tuser),
    .m_axis_tdata    (),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tuser    (),
    .m_axis_tlast    (),
    .m_status_drop   (),
    .m_status_reject (),
    .scan_en         (1'b0),
    .scan_in         (16'h0),
    .scan_out        ()
  );

  initial begin
    void'($value$plusargs("period_ps=%d", PERIOD_PS));
    clk = 1'b0;
    forever begin
      #(PERIOD_PS - PERIOD_PS / 2) clk = 1'b1;
      #(PERIOD_PS / 2) clk = 1'b0;
    end
  end

  logic [39:0] stimulus [MAX_EDGES];
  logic [39:0] expected [MAX_EDGES];

  initial begin
    string folder;
    string dump;
    int from_edge;
    int to_edge;
    int beats;
    int expected_beats;

    if (!$value$plusargs("case=%s", folder) || !$value$plusargs("vcd=%s", dump) ||
        !$value$plusargs("from=%d", from_edge) || !$value$plusargs("to=%d", to_edge)) begin
      $display("ACTIVITY FAIL needs +case=<folder> +vcd=<file> +from=<edge> +to=<edge>");
      $finish;
    end
    foreach (stimulus[x]) stimulus[x] = 'x;
    foreach (expected[x]) expected[x] = 'x;
    $readmemh({folder, "/stim.hex"}, stimulus);
    $readmemh({folder, "/expect.hex"}, expected);
    if (from_edge < 0 || to_edge <= from_edge || $isunknown(stimulus[to_edge - 1]) || $isunknown(expected[to_edge - 1])) begin
      $display("ACTIVITY FAIL window %0d to %0d lies outside %s", from_edge, to_edge, folder);
      $finish;
    end

    // The dump runs from the falling edge before edge from to the one after edge to - 1, so that
    // it spans exactly the window's clock periods.
    beats = 0;
    expected_beats = 0;
    for (int x = 0; x < to_edge; x++) begin
      if (x > 0)
        @(negedge clk);
      {rst_n, s_axis_tvalid, s_axis_tuser, s_axis_tdata} = stimulus[x][35:0];
      if (x == from_edge) begin
        $dumpfile(dump);
        $dumpvars(1, dut);
      end
      #(PERIOD_PS / 4);
      if (x >= from_edge) begin
        beats += m_axis_tvalid === 1'b1;
        expected_beats += expected[x][36];
      end
    end
    @(negedge clk);
    $dumpflush;

    $display("window edges %0d to %0d, %0d ps, %0d output beats, %0d expected", from_edge, to_edge,
             (to_edge - from_edge) * PERIOD_PS, beats, expected_beats);
    if (beats == expected_beats)
      $display("ACTIVITY PASS");
    else
      $display("ACTIVITY FAIL output beats differ from the vectors");
    $finish;
  end

endmodule
