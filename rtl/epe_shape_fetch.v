module epe_shape_fetch (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire [1:0]  read_valid,
  input  wire [2:0]  slew0,
  input  wire [2:0]  slew1,
  input  wire [4:0]  phase0,
  input  wire [4:0]  phase1,
  input  wire        write_en,
  input  wire [7:0]  write_addr,
  input  wire [63:0] write_data,
  input  wire        place_run,
  input  wire        place_error,
  input  wire [1:0]  place_valid,
  input  wire [1:0]  place_rise,
  input  wire [4:0]  place_start0,
  input  wire [4:0]  place_start1,
  output reg         shape_run,
  output reg         shape_error,
  output reg  [1:0]  shape_valid,
  output reg  [1:0]  shape_rise,
  output reg  [4:0]  shape_start0,
  output reg  [4:0]  shape_start1,
  output wire [63:0] shape_taps0,
  output wire [63:0] shape_taps1
);

  wire       copy0_clk;
  wire       copy1_clk;

  // P5 shape addresses
  wire [7:0] addr0 = write_en ? write_addr : {slew0, phase0};
  wire [7:0] addr1 = write_en ? write_addr : {slew1, phase1};

  // P6 taps at the SRAM pins. a copy's register and start lane load only after that
  // copy was read, and are used only under the slot's valid bit
  epe_clock_gate u_copy0_gate (
    .clk         (clk),
    .enable      (place_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (copy0_clk)
  );

  epe_clock_gate u_copy1_gate (
    .clk         (clk),
    .enable      (place_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (copy1_clk)
  );

  epe_sram_shape u_copy0 (
    .clk      (clk),
    .read_en  (read_valid[0]),
    .write_en (write_en),
    .addr     (addr0),
    .wdata    (write_data),
    .out_clk  (copy0_clk),
    .rdata_q  (shape_taps0)
  );

  epe_sram_shape u_copy1 (
    .clk      (clk),
    .read_en  (read_valid[1]),
    .write_en (write_en),
    .addr     (addr1),
    .wdata    (write_data),
    .out_clk  (copy1_clk),
    .rdata_q  (shape_taps1)
  );

  always @(posedge copy0_clk) begin
    shape_start0 <= place_start0;
  end

  always @(posedge copy1_clk) begin
    shape_start1 <= place_start1;
  end

  always @(posedge clk) begin
    if (reset) begin
      shape_run <= 1'b0;
      shape_error <= 1'b0;
      shape_valid <= 2'b00;
      shape_rise <= 2'b00;
    end else begin
      shape_run <= place_run;
      shape_error <= place_error;
      shape_valid <= place_valid;
      shape_rise <= place_rise;
    end
  end

endmodule
