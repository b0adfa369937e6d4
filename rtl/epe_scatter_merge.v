module epe_scatter_merge (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         shape_run,
  input  wire         shape_error,
  input  wire [1:0]   shape_valid,
  input  wire [1:0]   shape_rise,
  input  wire [4:0]   shape_start0,
  input  wire [4:0]   shape_start1,
  input  wire [63:0]  shape_taps0,
  input  wire [63:0]  shape_taps1,
  output wire [127:0] sh_data,
  output wire         sh_run,
  output wire         sh_err
);

  `include "epe_config.vh"

  // merges both edges into one lane, each by the maximum for a rise and the
  // minimum for a fall. The three compares run side by side to keep P8 short.
  function [7:0] merge_lane;
    input [7:0] base;
    input [7:0] level0;
    input [7:0] level1;
    input [1:0] rise;
    input [1:0] valid;
    reg         take0;
    reg         take1;
    reg         above;
    begin
      take0 = valid[0] && (rise[0] == (level0 > base));
      if (take0)
        above = (level1 > level0);
      else
        above = (level1 > base);
      take1 = valid[1] && (rise[1] == above);
      if (take1)
        merge_lane = level1;
      else if (take0)
        merge_lane = level0;
      else
        merge_lane = base;
    end
  endfunction

  wire window0_clk;
  wire window1_clk;
  wire out_clk;
  wire carry_clk;

  reg  [63:0]  window0_taps_q;
  reg  [3:0]   window0_group_q;
  reg  [7:0]   window0_mask_q;
  reg  [63:0]  window1_taps_q;
  reg  [3:0]   window1_group_q;
  reg  [7:0]   window1_mask_q;
  reg          window_run_q;
  reg          window_error_q;
  reg  [1:0]   window_valid_q;
  reg  [1:0]   window_rise_q;

  reg  [127:0] out_q;
  reg  [127:0] carry_q;
  reg          out_run_q;
  reg          out_error_q;

  // taps below the settled high level, as a rising edge at lane 0
  wire [63:0] ramp0;
  wire [63:0] ramp1;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_ramp
      if (lane < TAPS) begin : g_tap
        assign ramp0[8*lane +: 8] = shape_taps0[8*lane +: 8];
        assign ramp1[8*lane +: 8] = shape_taps1[8*lane +: 8];
      end else begin : g_high
        assign ramp0[8*lane +: 8] = 8'hff;
        assign ramp1[8*lane +: 8] = 8'hff;
      end
    end
  endgenerate

  // P7 keeps each edge in compact form: the taps rotated by the start lane's low three
  // bits, so that tap j sits in byte (start + j) mod 8, the 8-lane group of the start
  // lane, and a mask of the bytes at or above the start within that group
  wire [127:0] doubled0 = {ramp0, ramp0} << {shape_start0[2:0], 3'b000};
  wire [127:0] doubled1 = {ramp1, ramp1} << {shape_start1[2:0], 3'b000};
  wire [63:0]  taps0 = shape_rise[0] ? doubled0[127:64] : ~doubled0[127:64];
  wire [63:0]  taps1 = shape_rise[1] ? doubled1[127:64] : ~doubled1[127:64];

  epe_clock_gate u_window0_gate (
    .clk         (clk),
    .enable      (shape_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (window0_clk)
  );

  epe_clock_gate u_window1_gate (
    .clk         (clk),
    .enable      (shape_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (window1_clk)
  );

  // no reset: a window is read only under its valid bit
  always @(posedge window0_clk) begin
    window0_taps_q <= taps0;
    window0_group_q <= 4'b0001 << shape_start0[4:3];
    window0_mask_q <= 8'hff << shape_start0[2:0];
  end

  always @(posedge window1_clk) begin
    window1_taps_q <= taps1;
    window1_group_q <= 4'b0001 << shape_start1[4:3];
    window1_mask_q <= 8'hff << shape_start1[2:0];
  end

  always @(posedge clk) begin
    if (reset) begin
      window_run_q <= 1'b0;
      window_error_q <= 1'b0;
      window_valid_q <= 2'b00;
      window_rise_q <= 2'b00;
    end else begin
      window_run_q <= shape_run;
      window_error_q <= shape_error;
      window_valid_q <= shape_valid;
      window_rise_q <= shape_rise;
    end
  end

  // P8 expands each edge to 32 lanes and merges both onto the carry. lane 8 * group +
  // byte holds a tap where it is in the start's group at or above the start, or in the
  // next group below it, and the settled level beyond
  wire [255:0] merged;

  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : g_merge
      localparam integer GROUP = lane / 8;
      localparam integer BYTE = lane % 8;

      wire [7:0] base;
      wire       tap0;
      wire       tap1;
      wire       high0;
      wire       high1;
      wire [7:0] level0;
      wire [7:0] level1;

      if (lane < 16) begin : g_low
        assign base = carry_q[8*lane +: 8];
      end else begin : g_high
        assign base = carry_q[127:120];
      end

      if (GROUP == 0) begin : g_first
        assign tap0 = window0_group_q[0] & window0_mask_q[BYTE];
        assign tap1 = window1_group_q[0] & window1_mask_q[BYTE];
        assign high0 = 1'b0;
        assign high1 = 1'b0;
      end else begin : g_later
        assign tap0 = (window0_group_q[GROUP] & window0_mask_q[BYTE]) | (window0_group_q[GROUP-1] & ~window0_mask_q[BYTE]);
        assign tap1 = (window1_group_q[GROUP] & window1_mask_q[BYTE]) | (window1_group_q[GROUP-1] & ~window1_mask_q[BYTE]);
        if (GROUP == 1) begin : g_second
          assign high0 = window0_group_q[0] & window0_mask_q[BYTE];
          assign high1 = window1_group_q[0] & window1_mask_q[BYTE];
        end else begin : g_beyond
          assign high0 = (window0_group_q[GROUP-1] & window0_mask_q[BYTE]) | (|window0_group_q[GROUP-2:0]);
          assign high1 = (window1_group_q[GROUP-1] & window1_mask_q[BYTE]) | (|window1_group_q[GROUP-2:0]);
        end
      end

      assign level0 = tap0 ? window0_taps_q[8*BYTE +: 8] : {8{high0 ~^ window_rise_q[0]}};
      assign level1 = tap1 ? window1_taps_q[8*BYTE +: 8] : {8{high1 ~^ window_rise_q[1]}};
      assign merged[8*lane +: 8] = merge_lane(base, level0, level1, window_rise_q, window_valid_q);
    end
  endgenerate

  // out_q takes one more word after the run to show the settled carry
  epe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (window_run_q | out_run_q | reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  epe_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (window_run_q | reset),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  // a word that is not a run word has no valid slot, so merged holds the carry
  always @(posedge out_clk) begin
    if (reset)
      out_q <= 128'd0;
    else
      out_q <= merged[127:0];
  end

  always @(posedge carry_clk) begin
    if (reset)
      carry_q <= 128'd0;
    else
      carry_q <= merged[255:128];
  end

  always @(posedge clk) begin
    if (reset) begin
      out_run_q <= 1'b0;
      out_error_q <= 1'b0;
    end else begin
      out_run_q <= window_run_q;
      out_error_q <= window_error_q;
    end
  end

  assign sh_data = out_q;
  assign sh_run = out_run_q;
  assign sh_err = out_error_q;

endmodule
