// Two-port 128-word delay memory, 28 of 64 bits used.
module sram_dly (
  input  logic        clk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [27:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [27:0] rdata
);

  logic [63:0] read_word;

  fakeregfile_128x64 u_ram (
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  ({36'd0, wdata}),
    .wmask_in  ({36'd0, {28{1'b1}}}),
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (read_word)
  );

  assign rdata = read_word[27:0];

endmodule
