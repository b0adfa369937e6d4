module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_q;

  // latch open while the clock is low, which the flow turns into an enable
  always @*
    if (!CLK)
      enable_q = GATE | SCE;

  assign GCLK = CLK & enable_q;

endmodule

// The model holds no contents. It sends the access that its pins ask for to
// the miter, which requires both sides to ask for the same one, and takes the
// read data from the miter, which gives both sides the same free word. The
// test port is left out, since the miter is built only with A_BIST_EN tied low.
module epe_sram_port #(
  parameter integer WIDTH = 16
) (
  input  wire             A_MEN,
  input  wire             A_WEN,
  input  wire             A_REN,
  input  wire [7:0]       A_ADDR,
  input  wire [WIDTH-1:0] A_DIN,
  input  wire [WIDTH-1:0] A_BM,
  output wire [WIDTH-1:0] A_DOUT,
  output wire [137:0]     access,
  input  wire [WIDTH-1:0] read_data
);

  wire        read = A_MEN & A_REN;
  wire        write = A_MEN & A_WEN;
  wire [7:0]  address = (read | write) ? A_ADDR : 8'd0;
  wire [63:0] mask = write ? A_BM : 64'd0;
  wire [63:0] data = A_DIN & mask;

  assign access = {read, write, address, mask, data};
  assign A_DOUT = read_data;

endmodule

module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  wire         A_CLK,
  input  wire         A_MEN,
  input  wire         A_WEN,
  input  wire         A_REN,
  input  wire [7:0]   A_ADDR,
  input  wire [15:0]  A_DIN,
  input  wire         A_DLY,
  output wire [15:0]  A_DOUT,
  input  wire [15:0]  A_BM,
  input  wire         A_BIST_CLK,
  input  wire         A_BIST_EN,
  input  wire         A_BIST_MEN,
  input  wire         A_BIST_WEN,
  input  wire         A_BIST_REN,
  input  wire [7:0]   A_BIST_ADDR,
  input  wire [15:0]  A_BIST_DIN,
  input  wire [15:0]  A_BIST_BM,
  output wire [137:0] access,
  input  wire [15:0]  read_data
);

  epe_sram_port #(.WIDTH(16)) u_port (
    .A_MEN     (A_MEN),
    .A_WEN     (A_WEN),
    .A_REN     (A_REN),
    .A_ADDR    (A_ADDR),
    .A_DIN     (A_DIN),
    .A_BM      (A_BM),
    .A_DOUT    (A_DOUT),
    .access    (access),
    .read_data (read_data)
  );

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire         A_CLK,
  input  wire         A_MEN,
  input  wire         A_WEN,
  input  wire         A_REN,
  input  wire [7:0]   A_ADDR,
  input  wire [63:0]  A_DIN,
  input  wire         A_DLY,
  output wire [63:0]  A_DOUT,
  input  wire [63:0]  A_BM,
  input  wire         A_BIST_CLK,
  input  wire         A_BIST_EN,
  input  wire         A_BIST_MEN,
  input  wire         A_BIST_WEN,
  input  wire         A_BIST_REN,
  input  wire [7:0]   A_BIST_ADDR,
  input  wire [63:0]  A_BIST_DIN,
  input  wire [63:0]  A_BIST_BM,
  output wire [137:0] access,
  input  wire [63:0]  read_data
);

  epe_sram_port #(.WIDTH(64)) u_port (
    .A_MEN     (A_MEN),
    .A_WEN     (A_WEN),
    .A_REN     (A_REN),
    .A_ADDR    (A_ADDR),
    .A_DIN     (A_DIN),
    .A_BM      (A_BM),
    .A_DOUT    (A_DOUT),
    .access    (access),
    .read_data (read_data)
  );

endmodule
