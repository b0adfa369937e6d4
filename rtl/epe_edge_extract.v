module epe_edge_extract (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire [15:0] mk_data,
  input  wire        mk_run,
  input  wire        mk_first,
  output reg         edge_run,
  output reg         edge_first,
  output reg         edge_error,
  output reg  [1:0]  edge_valid,
  output reg  [1:0]  edge_rise,
  output reg  [3:0]  edge_lane0,
  output reg  [3:0]  edge_lane1,
  output reg  [8:0]  edge_index,
  output wire        edge_short
);

  function [3:0] lane_of;
    input [15:0] one_hot;
    integer bit_index;
    begin
      lane_of = 4'd0;
      for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1)
        if (one_hot[bit_index])
          lane_of = lane_of | bit_index[3:0];
    end
  endfunction

  wire input_clk;
  wire edge_clk;

  reg  [15:0] in_q;
  reg         in_run_q;
  reg         in_first_q;

  reg         level_q;
  reg  [8:0]  next_index_q;

  // P1 marker word at the pins
  epe_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (mk_run | reset),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always @(posedge input_clk) begin
    if (reset)
      in_q <= 16'd0;
    else
      in_q <= mk_data;
  end

  always @(posedge clk) begin
    if (reset) begin
      in_run_q <= 1'b0;
      in_first_q <= 1'b0;
    end else begin
      in_run_q <= mk_run;
      in_first_q <= mk_run & mk_first;
    end
  end

  // transitions against the marker level
  wire [15:0] change = in_q ^ {in_q[14:0], level_q};
  wire [15:0] below_first;
  wire [15:0] below_second;
  wire [15:0] after_first = change & below_first;
  wire [15:0] first_bit = change & ~below_first;

  // each lane ORs its own lower lanes, so no chain runs across the word
  genvar lane;
  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : g_below
      assign below_first[lane] = |(change & ((16'd1 << lane) - 16'd1));
      assign below_second[lane] = |(after_first & ((16'd1 << lane) - 16'd1));
    end
  endgenerate

  wire [15:0] second_bit = after_first & ~below_second;

  // the second transition is kept only for an even count
  wire        even = (level_q == in_q[15]);
  wire        keep0 = in_run_q & (|change);
  wire        keep1 = keep0 & even;
  wire        too_many = in_run_q & (|(after_first & below_second));

  // edge index, restarted by the first word
  wire [8:0]  base_index = in_first_q ? 9'd0 : next_index_q;
  wire [1:0]  kept = {keep1, keep0 & ~keep1};

  // P2 edge slots
  epe_clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (in_run_q | reset),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  always @(posedge edge_clk) begin
    if (reset) begin
      level_q <= 1'b0;
      next_index_q <= 9'd0;
      edge_lane0 <= 4'd0;
      edge_lane1 <= 4'd0;
      edge_index <= 9'd0;
    end else begin
      level_q <= in_q[15];
      next_index_q <= base_index + {7'd0, kept};
      edge_lane0 <= lane_of(first_bit);
      edge_lane1 <= lane_of(second_bit);
      edge_index <= base_index;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      edge_run <= 1'b0;
      edge_first <= 1'b0;
      edge_error <= 1'b0;
      edge_valid <= 2'b00;
      edge_rise <= 2'b00;
    end else begin
      edge_run <= in_run_q;
      edge_first <= in_first_q;
      edge_error <= too_many;
      edge_valid <= {keep1, keep0};
      edge_rise <= {level_q, ~level_q} & {2{in_run_q}};
    end
  end

  // short-pulse rule
  // deficit_q is 8 less the samples since the last transition, 0 from 8 on. It
  // runs on the free clock, so that idle and flush words clear it.
  reg  [2:0]  deficit_q;

  wire [3:0]  last_lane = edge_valid[1] ? edge_lane1 : edge_lane0;
  wire        short_first = edge_valid[0] & (edge_lane0 < {1'b0, deficit_q});
  wire        short_second = edge_valid[1] & ((edge_lane1[3] == edge_lane0[3]) | (edge_lane1[2:0] < edge_lane0[2:0]));

  assign edge_short = short_first | short_second;

  always @(posedge clk) begin
    if (reset)
      deficit_q <= 3'd0;
    else if (edge_valid[0] & last_lane[3])
      deficit_q <= last_lane[2:0];
    else
      deficit_q <= 3'd0;
  end

endmodule
