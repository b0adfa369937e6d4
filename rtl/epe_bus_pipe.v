module epe_bus_pipe (
  input  wire         clk,
  input  wire [767:0] sbus_in,
  output wire [767:0] sbus_out
);

  reg [767:0] north_q;
  reg [767:0] south_q;

  always @(posedge clk) begin
    north_q <= sbus_in;
  end

  always @(posedge clk) begin
    south_q <= north_q;
  end

  assign sbus_out = south_q;

endmodule
