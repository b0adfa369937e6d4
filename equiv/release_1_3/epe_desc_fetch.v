module epe_desc_fetch (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        edge_run,
  input  wire        edge_first,
  input  wire        edge_error,
  input  wire        edge_short,
  input  wire [1:0]  edge_valid,
  input  wire [1:0]  edge_rise,
  input  wire [3:0]  edge_lane0,
  input  wire [3:0]  edge_lane1,
  input  wire [8:0]  edge_index,
  input  wire [1:0]  write_bank,
  input  wire [7:0]  write_addr,
  input  wire [15:0] write_data,
  output reg         desc_run,
  output reg         desc_first,
  output reg         desc_error,
  output reg  [1:0]  desc_valid,
  output reg  [1:0]  desc_rise,
  output reg  [3:0]  desc_lane0,
  output reg  [3:0]  desc_lane1,
  output wire [15:0] desc_slot0,
  output wire [15:0] desc_slot1
);

  wire        latch_clk;
  wire        data_clk;

  reg         latch_run_q;
  reg         latch_first_q;
  reg         latch_error_q;
  reg  [1:0]  latch_valid_q;
  reg  [1:0]  latch_rise_q;
  reg  [3:0]  latch_lane0_q;
  reg  [3:0]  latch_lane1_q;
  reg         latch_odd_q;
  reg         data_odd_q;

  wire [15:0] bank0_q;
  wire [15:0] bank1_q;

  // P3 bank select: an even index puts slot 0 on bank 0
  wire        odd = edge_index[0];
  wire [7:0]  half = edge_index[8:1];
  wire [7:0]  half_next = half + 8'd1;
  wire [7:0]  read_addr0 = odd ? half_next : half;
  wire        read0 = odd ? edge_valid[1] : edge_valid[0];
  wire        read1 = odd ? edge_valid[0] : edge_valid[1];

  wire [7:0]  addr0 = write_bank[0] ? write_addr : read_addr0;
  wire [7:0]  addr1 = write_bank[1] ? write_addr : half;

  // P3 latch stage beside the SRAM inputs
  epe_clock_gate u_latch_gate (
    .clk         (clk),
    .enable      (edge_run | reset),
    .test_enable (scan_en),
    .gated_clk   (latch_clk)
  );

  always @(posedge latch_clk) begin
    if (reset) begin
      latch_lane0_q <= 4'd0;
      latch_lane1_q <= 4'd0;
      latch_odd_q <= 1'b0;
    end else begin
      latch_lane0_q <= edge_lane0;
      latch_lane1_q <= edge_lane1;
      latch_odd_q <= odd;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      latch_run_q <= 1'b0;
      latch_first_q <= 1'b0;
      latch_error_q <= 1'b0;
      latch_valid_q <= 2'b00;
      latch_rise_q <= 2'b00;
    end else begin
      latch_run_q <= edge_run;
      latch_first_q <= edge_first;
      latch_error_q <= edge_error | edge_short;
      latch_valid_q <= edge_valid;
      latch_rise_q <= edge_rise;
    end
  end

  // P4 descriptors at the SRAM pins
  epe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (latch_run_q | reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  epe_sram_desc u_bank0 (
    .clk      (clk),
    .read_en  (read0),
    .write_en (write_bank[0]),
    .addr     (addr0),
    .wdata    (write_data),
    .out_clk  (data_clk),
    .out_rst  (reset),
    .rdata_q  (bank0_q)
  );

  epe_sram_desc u_bank1 (
    .clk      (clk),
    .read_en  (read1),
    .write_en (write_bank[1]),
    .addr     (addr1),
    .wdata    (write_data),
    .out_clk  (data_clk),
    .out_rst  (reset),
    .rdata_q  (bank1_q)
  );

  always @(posedge data_clk) begin
    if (reset) begin
      desc_lane0 <= 4'd0;
      desc_lane1 <= 4'd0;
      data_odd_q <= 1'b0;
    end else begin
      desc_lane0 <= latch_lane0_q;
      desc_lane1 <= latch_lane1_q;
      data_odd_q <= latch_odd_q;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      desc_run <= 1'b0;
      desc_first <= 1'b0;
      desc_error <= 1'b0;
      desc_valid <= 2'b00;
      desc_rise <= 2'b00;
    end else begin
      desc_run <= latch_run_q;
      desc_first <= latch_first_q;
      desc_error <= latch_error_q;
      desc_valid <= latch_valid_q;
      desc_rise <= latch_rise_q;
    end
  end

  // back to slot order after the register
  assign desc_slot0 = data_odd_q ? bank1_q : bank0_q;
  assign desc_slot1 = data_odd_q ? bank0_q : bank1_q;

endmodule
