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

  // input registers at the north pins
  reg [63:0] mk_q;
  reg [7:0]  mk_tag_q;
  reg        rst_n_q;

  always @(posedge clk) begin
    mk_q <= mk_data;
    mk_tag_q <= mk_tag;
    rst_n_q <= rst_n;
  end

  // packet decode, one per stream
  wire [15:0] start_mask;
  wire [15:0] stop_mask;
  wire [3:0]  run_word;
  wire [3:0]  tw_en;
  wire [7:0]  tw_sel;
  wire [31:0] tw_addr;
  wire [255:0] tw_data;
  wire [3:0]  packet_err;

  epe_cfg_decode u_dec0 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .word       (mk_q[15:0]),
    .tag        (mk_tag_q[1:0]),
    .run_word   (run_word[0]),
    .start_mask (start_mask[3:0]),
    .stop_mask  (stop_mask[3:0]),
    .tw_en      (tw_en[0]),
    .tw_sel     (tw_sel[1:0]),
    .tw_addr    (tw_addr[7:0]),
    .tw_data    (tw_data[63:0]),
    .err        (packet_err[0])
  );

  epe_cfg_decode u_dec1 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .word       (mk_q[31:16]),
    .tag        (mk_tag_q[3:2]),
    .run_word   (run_word[1]),
    .start_mask (start_mask[7:4]),
    .stop_mask  (stop_mask[7:4]),
    .tw_en      (tw_en[1]),
    .tw_sel     (tw_sel[3:2]),
    .tw_addr    (tw_addr[15:8]),
    .tw_data    (tw_data[127:64]),
    .err        (packet_err[1])
  );

  epe_cfg_decode u_dec2 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .word       (mk_q[47:32]),
    .tag        (mk_tag_q[5:4]),
    .run_word   (run_word[2]),
    .start_mask (start_mask[11:8]),
    .stop_mask  (stop_mask[11:8]),
    .tw_en      (tw_en[2]),
    .tw_sel     (tw_sel[5:4]),
    .tw_addr    (tw_addr[23:16]),
    .tw_data    (tw_data[191:128]),
    .err        (packet_err[2])
  );

  epe_cfg_decode u_dec3 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .word       (mk_q[63:48]),
    .tag        (mk_tag_q[7:6]),
    .run_word   (run_word[3]),
    .start_mask (start_mask[15:12]),
    .stop_mask  (stop_mask[15:12]),
    .tw_en      (tw_en[3]),
    .tw_sel     (tw_sel[7:6]),
    .tw_addr    (tw_addr[31:24]),
    .tw_data    (tw_data[255:192]),
    .err        (packet_err[3])
  );

  // run control
  wire [63:0] ch_data;
  wire [3:0]  ch_run;
  wire [3:0]  ch_first;

  epe_run_ctrl u_run (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .mk_q       (mk_q),
    .mk_tag_q   (mk_tag_q),
    .start_mask (start_mask),
    .stop_mask  (stop_mask),
    .run_word   (run_word),
    .ch_data    (ch_data),
    .ch_run     (ch_run),
    .ch_first   (ch_first)
  );

  // sample bus
  epe_bus_pipe u_bus (
    .clk      (clk),
    .sbus_in  (sbus_in),
    .sbus_out (sbus_out)
  );

  // partitions
  wire [511:0] part_data;
  wire [3:0]   part_run;
  wire [3:0]   part_err;

  epe_channel u_ch0 (
    .clk      (clk),
    .rst_n    (rst_n_q),
    .mk_data  (ch_data[15:0]),
    .mk_run   (ch_run[0]),
    .mk_first (ch_first[0]),
    .tw_en    (tw_en[0]),
    .tw_sel   (tw_sel[1:0]),
    .tw_addr  (tw_addr[7:0]),
    .tw_data  (tw_data[63:0]),
    .sh_data  (part_data[127:0]),
    .sh_run   (part_run[0]),
    .sh_err   (part_err[0]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[3:0]),
    .scan_out (scan_out[3:0])
  );

  epe_channel u_ch1 (
    .clk      (clk),
    .rst_n    (rst_n_q),
    .mk_data  (ch_data[31:16]),
    .mk_run   (ch_run[1]),
    .mk_first (ch_first[1]),
    .tw_en    (tw_en[1]),
    .tw_sel   (tw_sel[3:2]),
    .tw_addr  (tw_addr[15:8]),
    .tw_data  (tw_data[127:64]),
    .sh_data  (part_data[255:128]),
    .sh_run   (part_run[1]),
    .sh_err   (part_err[1]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[7:4]),
    .scan_out (scan_out[7:4])
  );

  epe_channel u_ch2 (
    .clk      (clk),
    .rst_n    (rst_n_q),
    .mk_data  (ch_data[47:32]),
    .mk_run   (ch_run[2]),
    .mk_first (ch_first[2]),
    .tw_en    (tw_en[2]),
    .tw_sel   (tw_sel[5:4]),
    .tw_addr  (tw_addr[23:16]),
    .tw_data  (tw_data[191:128]),
    .sh_data  (part_data[383:256]),
    .sh_run   (part_run[2]),
    .sh_err   (part_err[2]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[11:8]),
    .scan_out (scan_out[11:8])
  );

  epe_channel u_ch3 (
    .clk      (clk),
    .rst_n    (rst_n_q),
    .mk_data  (ch_data[63:48]),
    .mk_run   (ch_run[3]),
    .mk_first (ch_first[3]),
    .tw_en    (tw_en[3]),
    .tw_sel   (tw_sel[7:6]),
    .tw_addr  (tw_addr[31:24]),
    .tw_data  (tw_data[255:192]),
    .sh_data  (part_data[511:384]),
    .sh_run   (part_run[3]),
    .sh_err   (part_err[3]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[15:12]),
    .scan_out (scan_out[15:12])
  );

  // top chains, tied low until they are stitched
  assign scan_out[19:16] = 4'd0;

  // output registers at the south pins
  reg [511:0] sh_data_q;
  reg [3:0]   sh_run_q;
  reg [3:0]   sh_err_q;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      sh_data_q <= 512'd0;
      sh_run_q <= 4'd0;
      sh_err_q <= 4'd0;
    end else begin
      sh_data_q <= part_data;
      sh_run_q <= part_run;
      sh_err_q <= sh_err_q | packet_err | part_err;
    end
  end

  assign sh_data = sh_data_q;
  assign sh_run = sh_run_q;
  assign sh_err = sh_err_q;

endmodule
