module epe_timing_unit (
  input  wire       clk,
  input  wire       reset,
  input  wire       scan_en,
  input  wire       desc_run,
  input  wire       desc_first,
  input  wire       desc_error,
  input  wire [1:0] desc_valid,
  input  wire [1:0] desc_rise,
  input  wire [3:0] desc_lane0,
  input  wire [3:0] desc_lane1,
  input  wire [7:0] desc_offset0,
  input  wire [7:0] desc_offset1,
  output wire [4:0] phase0,
  output wire [4:0] phase1,
  output reg        place_run,
  output reg        place_error,
  output reg  [1:0] place_valid,
  output reg  [1:0] place_rise,
  output reg  [4:0] place_start0,
  output reg  [4:0] place_start1
);

  `include "epe_config.vh"

  localparam integer SPACE = 32 * TAPS;
  localparam [9:0] SPACING = SPACE[9:0];
  localparam [9:0] LIMIT = 10'd735;
  localparam [9:0] SHIFT = 10'd512 - SPACING;
  localparam [9:0] EARLY = LIMIT - SPACING;
  localparam [9:0] RESPACE = SHIFT - SPACING;

  // a time less an amount, floored at 0
  function [8:0] floor_sub;
    input [9:0] value;
    input [9:0] amount;
    begin
      if (value > amount)
        floor_sub = value[8:0] - amount[8:0];
      else
        floor_sub = 9'd0;
    end
  endfunction

  wire stage_clk;

  // last_q holds the bound for the next word's first edge, the latest
  // placement plus S less 512, floored at 0. A bound of 0 acts as none
  // because t is never negative.
  reg  [8:0] last_q;

  // edge times from lane and descriptor
  wire [4:0] whole0 = {1'b0, desc_lane0} + {2'b00, desc_offset0[7:5]};
  wire [4:0] whole1 = {1'b0, desc_lane1} + {2'b00, desc_offset1[7:5]};
  wire [9:0] time0 = {whole0, desc_offset0[4:0]};
  wire [9:0] time1 = {whole1, desc_offset1[4:0]};
  wire [9:0] spaced0 = time0 + SPACING;

  // every compare of the clamp in parallel
  wire [9:0] bound = desc_first ? 10'd0 : {1'b0, last_q};
  wire [9:0] spaced_bound = bound + SPACING;
  wire       after_bound = (time0 > bound);
  wire       late0 = (time0 > EARLY);
  wire       after_spaced0 = (time1 > spaced0);
  wire       after_spaced_bound = (time1 > spaced_bound);

  // first edge: max(t0, bound)
  wire [9:0] place0 = after_bound ? time0 : bound;
  wire [8:0] next0 = after_bound ? floor_sub(time0, SHIFT) : floor_sub(bound, SHIFT);

  // second edge: the limit where t0 + S passes it, else the largest of t1,
  // t0 + S and bound + S. bound + S never passes the limit for TAPS up to 8.
  reg  [9:0] place1;
  reg  [8:0] next1;

  always @(*) begin
    if (late0) begin
      place1 = LIMIT;
      next1 = floor_sub(LIMIT, SHIFT);
    end else if (after_spaced0 && after_spaced_bound) begin
      place1 = time1;
      next1 = floor_sub(time1, SHIFT);
    end else if (after_bound) begin
      place1 = spaced0;
      next1 = floor_sub(time0, RESPACE);
    end else begin
      place1 = spaced_bound;
      next1 = floor_sub(bound, RESPACE);
    end
  end

  // bound for the next word
  reg  [8:0] next_last;

  always @(*) begin
    if (desc_valid[1])
      next_last = next1;
    else if (desc_valid[0])
      next_last = next0;
    else
      next_last = 9'd0;
  end

  assign phase0 = place0[4:0];
  assign phase1 = place1[4:0];

  // P5 registers
  epe_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (desc_run | reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always @(posedge stage_clk) begin
    if (reset) begin
      last_q <= 9'd0;
      place_start0 <= 5'd0;
      place_start1 <= 5'd0;
    end else begin
      last_q <= next_last;
      place_start0 <= place0[9:5];
      place_start1 <= place1[9:5];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      place_run <= 1'b0;
      place_error <= 1'b0;
      place_valid <= 2'b00;
      place_rise <= 2'b00;
    end else begin
      place_run <= desc_run;
      place_error <= desc_error;
      place_valid <= desc_valid;
      place_rise <= desc_rise;
    end
  end

endmodule
