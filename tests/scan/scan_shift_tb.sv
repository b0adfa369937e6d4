`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  // a walking one, a walking zero and random bits, each segment one bit longer than the longest chain
  localparam int SEGMENT = LONGEST + 1;
  localparam int PATTERN = 3 * SEGMENT;
  localparam int CYCLES = PATTERN + LONGEST;
  localparam real HALF_PERIOD = 20.0;

  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg scan_en = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD) clk = !clk;

`ifdef SCAN_TOP
  wire [767:0] sbus_out;
  wire [511:0] sh_data;
  wire [3:0] sh_run;
  wire [3:0] sh_err;

  epe_top dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .mk_data  (64'd0),
    .mk_tag   (8'd0),
    .sbus_in  (768'd0),
    .sbus_out (sbus_out),
    .sh_data  (sh_data),
    .sh_run   (sh_run),
    .sh_err   (sh_err),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  wire [127:0] sh_data;
  wire sh_run;
  wire sh_err;

  epe_channel dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .mk_data  (16'd0),
    .mk_run   (1'b0),
    .mk_first (1'b0),
    .tw_en    (1'b0),
    .tw_sel   (2'd0),
    .tw_addr  (8'd0),
    .tw_data  (64'd0),
    .sh_data  (sh_data),
    .sh_run   (sh_run),
    .sh_err   (sh_err),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  bit pattern [CHAINS][PATTERN];
  int errors [CHAINS];
  int failed = 0;
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++)
      for (int t = 0; t < SEGMENT; t++) begin
        pattern[c][t] = (t == 0);
        pattern[c][SEGMENT + t] = (t != 0);
        pattern[c][2 * SEGMENT + t] = $urandom_range(1);
      end

    // inputs change at the falling edge, scan_out is read just before it
    @(negedge clk);
    scan_en = 1'b1;
    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= LENGTH[c] && t - LENGTH[c] < PATTERN
            && scan_out[c] !== (pattern[c][t - LENGTH[c]] ^ INVERTED[c])) begin
          if (errors[c] < 4)
            $display("chain %0d: cycle %0d scan_out %b, expected bit %0d of the pattern, %b",
                     c, t, scan_out[c], t - LENGTH[c], pattern[c][t - LENGTH[c]] ^ INVERTED[c]);
          errors[c]++;
        end
        scan_in[c] = t < PATTERN ? pattern[c][t] : 1'b0;
      end
      @(negedge clk);
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong",
               c, LENGTH[c], PATTERN, errors[c]);
      failed += errors[c] != 0;
    end
    $display("shift cycles %0d, chains %0d, longest %0d", CYCLES, CHAINS, LONGEST);
    if (failed != 0)
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
