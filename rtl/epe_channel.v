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

  reg         reset_q;

  reg         tw_en_q;
  reg  [1:0]  tw_sel_q;
  reg  [7:0]  tw_addr_q;
  reg  [63:0] tw_data_q;
  wire        write_clk;

  wire        edge_run;
  wire        edge_first;
  wire        edge_error;
  wire        edge_short;
  wire [1:0]  edge_valid;
  wire [1:0]  edge_rise;
  wire [3:0]  edge_lane0;
  wire [3:0]  edge_lane1;
  wire [8:0]  edge_index;

  wire        desc_run;
  wire        desc_first;
  wire        desc_error;
  wire [1:0]  desc_valid;
  wire [1:0]  desc_rise;
  wire [3:0]  desc_lane0;
  wire [3:0]  desc_lane1;
  wire [15:0] desc_slot0;
  wire [15:0] desc_slot1;

  wire [4:0]  phase0;
  wire [4:0]  phase1;
  wire        place_run;
  wire        place_error;
  wire [1:0]  place_valid;
  wire [1:0]  place_rise;
  wire [4:0]  place_start0;
  wire [4:0]  place_start1;

  wire        shape_run;
  wire        shape_error;
  wire [1:0]  shape_valid;
  wire [1:0]  shape_rise;
  wire [4:0]  shape_start0;
  wire [4:0]  shape_start1;
  wire [63:0] shape_taps0;
  wire [63:0] shape_taps1;

  // reset and table writes at the pins, on the free clock
  always @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  always @(posedge clk) begin
    if (reset_q) begin
      tw_en_q <= 1'b0;
      tw_sel_q <= 2'd0;
    end else begin
      tw_en_q <= tw_en;
      tw_sel_q <= tw_sel;
    end
  end

  // write address and data load only with a write, and are used only under tw_en_q
  epe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (tw_en),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk) begin
    tw_addr_q <= tw_addr;
    tw_data_q <= tw_data;
  end

  wire [1:0]  write_bank = {tw_en_q & (tw_sel_q == 2'd1), tw_en_q & (tw_sel_q == 2'd0)};
  wire        write_shape = tw_en_q & (tw_sel_q == 2'd2);

  // P1 and P2
  epe_edge_extract u_edge (
    .clk        (clk),
    .reset      (reset_q),
    .scan_en    (scan_en),
    .mk_data    (mk_data),
    .mk_run     (mk_run),
    .mk_first   (mk_first),
    .edge_run   (edge_run),
    .edge_first (edge_first),
    .edge_error (edge_error),
    .edge_valid (edge_valid),
    .edge_rise  (edge_rise),
    .edge_lane0 (edge_lane0),
    .edge_lane1 (edge_lane1),
    .edge_index (edge_index),
    .edge_short (edge_short)
  );

  // P3 and P4
  epe_desc_fetch u_desc (
    .clk        (clk),
    .reset      (reset_q),
    .scan_en    (scan_en),
    .edge_run   (edge_run),
    .edge_first (edge_first),
    .edge_error (edge_error),
    .edge_short (edge_short),
    .edge_valid (edge_valid),
    .edge_rise  (edge_rise),
    .edge_lane0 (edge_lane0),
    .edge_lane1 (edge_lane1),
    .edge_index (edge_index),
    .write_bank (write_bank),
    .write_addr (tw_addr_q),
    .write_data (tw_data_q[15:0]),
    .desc_run   (desc_run),
    .desc_first (desc_first),
    .desc_error (desc_error),
    .desc_valid (desc_valid),
    .desc_rise  (desc_rise),
    .desc_lane0 (desc_lane0),
    .desc_lane1 (desc_lane1),
    .desc_slot0 (desc_slot0),
    .desc_slot1 (desc_slot1)
  );

  // P5
  epe_timing_unit u_timing (
    .clk          (clk),
    .reset        (reset_q),
    .scan_en      (scan_en),
    .desc_run     (desc_run),
    .desc_first   (desc_first),
    .desc_error   (desc_error),
    .desc_valid   (desc_valid),
    .desc_rise    (desc_rise),
    .desc_lane0   (desc_lane0),
    .desc_lane1   (desc_lane1),
    .desc_offset0 (desc_slot0[7:0]),
    .desc_offset1 (desc_slot1[7:0]),
    .phase0       (phase0),
    .phase1       (phase1),
    .place_run    (place_run),
    .place_error  (place_error),
    .place_valid  (place_valid),
    .place_rise   (place_rise),
    .place_start0 (place_start0),
    .place_start1 (place_start1)
  );

  // P5 shape addresses and P6
  epe_shape_fetch u_shape (
    .clk          (clk),
    .reset        (reset_q),
    .scan_en      (scan_en),
    .read_valid   (desc_valid),
    .slew0        (desc_slot0[10:8]),
    .slew1        (desc_slot1[10:8]),
    .phase0       (phase0),
    .phase1       (phase1),
    .write_en     (write_shape),
    .write_addr   (tw_addr_q),
    .write_data   (tw_data_q),
    .place_run    (place_run),
    .place_error  (place_error),
    .place_valid  (place_valid),
    .place_rise   (place_rise),
    .place_start0 (place_start0),
    .place_start1 (place_start1),
    .shape_run    (shape_run),
    .shape_error  (shape_error),
    .shape_valid  (shape_valid),
    .shape_rise   (shape_rise),
    .shape_start0 (shape_start0),
    .shape_start1 (shape_start1),
    .shape_taps0  (shape_taps0),
    .shape_taps1  (shape_taps1)
  );

  // P7 and P8
  epe_scatter_merge u_merge (
    .clk          (clk),
    .reset        (reset_q),
    .scan_en      (scan_en),
    .shape_run    (shape_run),
    .shape_error  (shape_error),
    .shape_valid  (shape_valid),
    .shape_rise   (shape_rise),
    .shape_start0 (shape_start0),
    .shape_start1 (shape_start1),
    .shape_taps0  (shape_taps0),
    .shape_taps1  (shape_taps1),
    .sh_data      (sh_data),
    .sh_run       (sh_run),
    .sh_err       (sh_err)
  );

  // chains are stitched after placement
  assign scan_out = 4'd0;

endmodule
