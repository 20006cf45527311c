`timescale 1ns/1ps

module reset_x_tb;

  localparam int MAX_EDGES = 1 << 16;
  localparam int RESET_EFFECT = 4;        // outputs are defined from edge e + 4
  localparam int OUTPUT_BEATS = 224;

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

  logic [39:0] stimulus [MAX_EDGES];

  initial begin
    string path;
    int edges;
    int reset_edge;
    int control_unknown;
    int first_control_unknown;
    int data_unknown;
    int first_data_unknown;
    int first_block;
    int first_block_unknown;
    int blocks;
    logic [4:0] control;
    string summary;

    if (!$value$plusargs("stimulus=%s", path)) begin
      $display("XSIM FAIL no +stimulus=<stim.hex>");
      $finish;
    end
    foreach (stimulus[x]) stimulus[x] = 'x;
    $readmemh(path, stimulus);
    edges = 0;
    while (edges < MAX_EDGES && !$isunknown(stimulus[edges]))
      edges++;

    reset_edge = -1;
    for (int x = 0; x < edges && reset_edge < 0; x++)
      if (stimulus[x][35] == 1'b0)
        reset_edge = x;
    if (edges == 0 || reset_edge < 0) begin
      $display("XSIM FAIL %s holds %0d edges and no reset", path, edges);
      $finish;
    end

    control_unknown = 0;
    first_control_unknown = -1;
    data_unknown = 0;
    first_data_unknown = -1;
    first_block = -1;
    first_block_unknown = 0;
    blocks = 0;

    // Inputs for edge x change at the falling edge before it; outputs sampled at edge x are
    // read a quarter period before it.
    for (int x = 0; x < edges; x++) begin
      if (x > 0)
        @(negedge clk);
      {rst_n, s_axis_tvalid, s_axis_tuser, s_axis_tdata} = stimulus[x][35:0];
      #0.227;
      if (x < reset_edge + RESET_EFFECT)
        continue;

      control = {m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_status_drop, m_status_reject};
      if ($isunknown(control)) begin
        if (control_unknown == 0) begin
          first_control_unknown = x;
          $display("edge %0d: control outputs tvalid tuser tlast drop reject = %b", x, control);
        end
        control_unknown++;
      end
      if ($isunknown(m_axis_tdata)) begin
        if (data_unknown == 0)
          first_data_unknown = x;
        data_unknown++;
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tuser === 1'b1) begin
        blocks++;
        if (first_block < 0)
          first_block = x;
      end
      if (first_block >= 0 && x < first_block + OUTPUT_BEATS && $isunknown(m_axis_tdata))
        first_block_unknown++;
    end

    summary = $sformatf("edges %0d to %0d: unknown control on %0d edges, unknown data on %0d edges, %0d output blocks",
                        reset_edge + RESET_EFFECT, edges - 1, control_unknown, data_unknown, blocks);
    if (first_block >= 0)
      summary = {summary, $sformatf(", the first from edge %0d with %0d of %0d beats unknown", first_block,
                                    first_block_unknown, OUTPUT_BEATS)};
    if (control_unknown != 0)
      summary = {summary, $sformatf(", first unknown control at edge %0d", first_control_unknown)};
    if (data_unknown != 0)
      summary = {summary, $sformatf(", first unknown data at edge %0d", first_data_unknown)};

    if (first_block < 0 || first_block + OUTPUT_BEATS > edges)
      $display("XSIM FAIL no whole output block, %s", summary);
    else if (control_unknown != 0 || data_unknown != 0)
      $display("XSIM FAIL %s", summary);
    else
      $display("XSIM PASS %s", summary);
    $finish;
  end

endmodule
