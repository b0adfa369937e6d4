module epe_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [63:0]  mk_data,
  input  wire [7:0]   mk_tag,
  input  wire [767:0] sbus_in,
  output wire [767:0] sbus_out,
  output wire [511:0] sh_data,
  output wire [3:0]   sh_run,
  output wire [3:0]   sh_err,
  input  wire         scan_en,
  input  wire [19:0]  scan_in,
  output wire [19:0]  scan_out
);

  // port shell: the top lands unit by unit
  assign sbus_out = 768'd0;
  assign sh_data = 512'd0;
  assign sh_run = 4'd0;
  assign sh_err = 4'd0;
  assign scan_out = 20'd0;

endmodule
