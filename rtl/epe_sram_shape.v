module epe_sram_shape (
  input  wire        clk,
  input  wire        read_en,
  input  wire        write_en,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  input  wire        out_clk,
  output reg  [63:0] rdata_q
);

  wire [63:0] rdata;

  // a write owns the port; reads and writes never meet by construction
  RM_IHPSG13_1P_256x64_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (read_en | write_en),
    .A_WEN       (write_en),
    .A_REN       (read_en & ~write_en),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // output register at the macro pins, without reset
  always @(posedge out_clk) begin
    rdata_q <= rdata;
  end

endmodule
