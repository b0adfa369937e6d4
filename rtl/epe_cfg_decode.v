module epe_cfg_decode (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [15:0] word,
  input  wire [1:0]  tag,
  input  wire        run_word,
  output wire [3:0]  start_mask,
  output wire [3:0]  stop_mask,
  output reg         tw_en,
  output reg  [1:0]  tw_sel,
  output reg  [7:0]  tw_addr,
  output wire [63:0] tw_data,
  output reg         err
);

  `include "epe_config.vh"

  localparam integer GROUP = (TAPS + 1) / 2;
  localparam integer GROUP_BITS = 16 * GROUP;
  localparam integer GROUP_LAST = GROUP - 1;

  localparam [1:0] TAG_HEADER = 2'd1;
  localparam [1:0] TAG_PAYLOAD = 2'd2;
  localparam [1:0] TAG_RESERVED = 2'd3;

  localparam [3:0] OP_DESC_WR = 4'd1;
  localparam [3:0] OP_SHAPE_WR = 4'd2;
  localparam [3:0] OP_START = 4'd3;
  localparam [3:0] OP_STOP = 4'd4;

  localparam [1:0] SEL_SHAPE = 2'd2;

  reg                  packet_open;
  reg                  packet_shape;
  reg [8:0]            index;
  reg [1:0]            group_word;
  reg [GROUP_BITS-1:0] tw_shift;

  // word type and opcode
  wire is_header = (tag == TAG_HEADER);
  wire is_payload = (tag == TAG_PAYLOAD);
  wire is_reserved = (tag == TAG_RESERVED);

  wire [3:0] opcode = word[15:12];
  wire op_desc = is_header & (opcode == OP_DESC_WR);
  wire op_shape = is_header & (opcode == OP_SHAPE_WR);
  wire op_start = is_header & (opcode == OP_START);
  wire op_stop = is_header & (opcode == OP_STOP);
  wire op_reserved = is_header & ~(op_desc | op_shape | op_start | op_stop);

  assign start_mask = {4{op_start}} & word[3:0];
  assign stop_mask = {4{op_stop}} & word[3:0];

  // packet events
  wire open_desc = op_desc & ~run_word;
  wire open_shape = op_shape & ~run_word;
  wire payload_dropped = is_payload & run_word;
  wire payload_taken = is_payload & packet_open & ~run_word;
  wire group_last = (group_word == GROUP_LAST[1:0]);
  wire write_now = payload_taken & (~packet_shape | group_last);

  // every word but a taken payload closes the packet, erroneous ones included
  wire packet_close = ~is_payload | payload_dropped;
  wire group_broken = packet_open & packet_shape & (group_word != 2'd0) & packet_close;

  wire packet_error = is_reserved | op_reserved | ((op_desc | op_shape) & run_word) | payload_dropped | (is_payload & ~packet_open) | group_broken;

  // packet state
  always @(posedge clk) begin
    if (!rst_n)
      packet_open <= 1'b0;
    else if (open_desc | open_shape)
      packet_open <= 1'b1;
    else if (packet_close)
      packet_open <= 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n)
      packet_shape <= 1'b0;
    else if (open_desc | open_shape)
      packet_shape <= open_shape;
  end

  always @(posedge clk) begin
    if (open_desc | open_shape)
      index <= word[8:0];
    else if (write_now)
      index <= index + 9'd1;
  end

  always @(posedge clk) begin
    if (open_shape | write_now)
      group_word <= 2'd0;
    else if (payload_taken)
      group_word <= group_word + 2'd1;
  end

  // table write register
  always @(posedge clk) begin
    if (!rst_n)
      tw_en <= 1'b0;
    else
      tw_en <= write_now;
  end

  always @(posedge clk) begin
    if (packet_shape) begin
      tw_sel <= SEL_SHAPE;
      tw_addr <= index[7:0];
    end else begin
      tw_sel <= {1'b0, index[0]};
      tw_addr <= index[8:1];
    end
  end

  // every payload word shifts, taken or not, which keeps the run state off the enable of these flops.
  // a payload that is not taken closes the packet or finds it closed, and its group is discarded.
  always @(posedge clk) begin
    if (is_payload) begin
      tw_shift[GROUP_BITS-1:GROUP_BITS-16] <= word;
      tw_shift[GROUP_BITS-17:16] <= tw_shift[GROUP_BITS-1:32];
      if (packet_shape)
        tw_shift[15:0] <= tw_shift[31:16];
      else
        tw_shift[15:0] <= word;
    end
  end

  generate
    if (GROUP_BITS < 64) begin : g_pad
      assign tw_data = {{(64 - GROUP_BITS){1'b0}}, tw_shift};
    end else begin : g_full
      assign tw_data = tw_shift;
    end
  endgenerate

  // packet error
  always @(posedge clk) begin
    if (!rst_n)
      err <= 1'b0;
    else
      err <= packet_error;
  end

endmodule
