module epe_run_ctrl (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [63:0] mk_q,
  input  wire [7:0]  mk_tag_q,
  input  wire [15:0] start_mask,
  input  wire [15:0] stop_mask,
  output wire [3:0]  run_word,
  output wire [63:0] ch_data,
  output wire [3:0]  ch_run,
  output wire [3:0]  ch_first
);

  // kind of the word in the input register
  reg [3:0] run_q;
  reg [3:0] first_q;
  reg [3:0] flush_q;
  reg [3:0] held_q;

  // masks of all four streams
  wire [3:0] start = start_mask[3:0] | start_mask[7:4] | start_mask[11:8] | start_mask[15:12];
  wire [3:0] stop = stop_mask[3:0] | stop_mask[7:4] | stop_mask[11:8] | stop_mask[15:12];

  // kind of the next word
  wire [3:0] live = run_q & ~flush_q;
  wire [3:0] next_flush = stop & live;
  wire [3:0] next_first = start & ~stop & ~live;
  wire [3:0] next_run = live | next_first;

  always @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 4'd0;
      first_q <= 4'd0;
      flush_q <= 4'd0;
    end else begin
      run_q <= next_run;
      first_q <= next_first;
      flush_q <= next_flush;
    end
  end

  assign run_word = run_q;
  assign ch_run = run_q;
  assign ch_first = first_q;

  // held level
  wire [3:0] samples;
  wire [3:0] last_sample = {mk_q[63], mk_q[47], mk_q[31], mk_q[15]};
  wire [3:0] held_load = live & samples;

  always @(posedge clk) begin
    if (!rst_n)
      held_q <= 4'd0;
    else
      held_q <= (held_q & ~held_load) | (last_sample & held_load);
  end

  // substitution at the partition pins
  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_chan
      assign samples[c] = (mk_tag_q[2*c+1:2*c] == 2'd0);
      assign ch_data[16*c+15:16*c] = (flush_q[c] | ~samples[c]) ? {16{held_q[c]}} : mk_q[16*c+15:16*c];
    end
  endgenerate

endmodule
