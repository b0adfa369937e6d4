module epe_channel (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [15:0]  mk_data,
  input  wire         mk_run,
  input  wire         mk_first,
  input  wire         tw_en,
  input  wire [1:0]   tw_sel,
  input  wire [7:0]   tw_addr,
  input  wire [63:0]  tw_data,
  output wire [127:0] sh_data,
  output wire         sh_run,
  output wire         sh_err,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out
);

  // port shell: the data path lands unit by unit
  assign sh_data = 128'd0;
  assign sh_run = 1'b0;
  assign sh_err = 1'b0;
  assign scan_out = 4'd0;

endmodule
