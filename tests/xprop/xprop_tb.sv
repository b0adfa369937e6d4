`timescale 1ns / 1ps

module xprop_tb;

  localparam int IDLE_CYCLES = 24;
  localparam real HALF_PERIOD = 3.571;

  reg clk = 1'b0;
  reg rst_n;
  reg [63:0] mk_data;
  reg [7:0] mk_tag;
  reg [767:0] sbus_in;
  reg scan_en;
  reg [19:0] scan_in;
  wire [767:0] sbus_out;
  wire [511:0] sh_data;
  wire [3:0] sh_run;
  wire [3:0] sh_err;
  wire [19:0] scan_out;

  always #(HALF_PERIOD) clk = !clk;

  epe_top dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .mk_data  (mk_data),
    .mk_tag   (mk_tag),
    .sbus_in  (sbus_in),
    .sbus_out (sbus_out),
    .sh_data  (sh_data),
    .sh_run   (sh_run),
    .sh_err   (sh_err),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int seed = 1;
  int reset_cycles = 16;
  bit reset_samples = 1'b0;
  int unknown_cycles = 0;
  int nonzero_cycles = 0;
  int checked = 0;

  function automatic logic [767:0] random_bits(int width);
    logic [767:0] bits = '0;
    for (int i = 0; i < width; i += 32)
      bits[i +: 32] = $urandom;
    return bits;
  endfunction

  // random words of any type while in reset (sample words alone with +reset_samples), and
  // sample words afterwards, so every channel stays idle
  task automatic drive(bit in_reset);
    mk_data = random_bits(64);
    mk_tag = in_reset && !reset_samples ? random_bits(8) : 8'd0;
    sbus_in = random_bits(768);
    scan_in = random_bits(20);
  endtask

  task automatic check(string phase, int cycle);
    bit unknown = $isunknown({sh_run, sh_err, scan_out, sh_data, sbus_out});
    bit nonzero = |{sh_run, sh_err, sh_data};
    checked++;
    if (unknown) begin
      if (unknown_cycles < 4)
        $display("%s cycle %0d: unknown bits in sh_run %b sh_err %b scan_out %b sh_data %0d sbus_out %0d",
                 phase, cycle, sh_run, sh_err, scan_out,
                 $countbits(sh_data, 'x, 'z), $countbits(sbus_out, 'x, 'z));
      unknown_cycles++;
    end else if (nonzero) begin
      if (nonzero_cycles < 4)
        $display("%s cycle %0d: sh_run %b sh_err %b, sh_data has %0d ones after reset",
                 phase, cycle, sh_run, sh_err, $countones(sh_data));
      nonzero_cycles++;
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    reset_samples = $test$plusargs("reset_samples");
    void'($urandom(seed));
    rst_n = 1'b0;
    scan_en = 1'b0;
    drive(1'b1);

    // reset of the specification's minimum length, inputs changing at the falling edge
    for (int cycle = 1; cycle <= reset_cycles; cycle++) begin
      @(negedge clk);
      drive(1'b1);
    end
    rst_n = 1'b1;
    drive(1'b0);
    check("reset", reset_cycles);

    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      check("idle", cycle);
      drive(1'b0);
    end

    $display("reset cycles %0d, idle cycles %0d, cycles checked %0d, with unknown outputs %0d, with nonzero outputs %0d",
             reset_cycles, IDLE_CYCLES, checked, unknown_cycles, nonzero_cycles);
    if (unknown_cycles != 0 || nonzero_cycles != 0)
      $error("XPROP FAIL");
    else
      $display("XPROP PASS");
    $finish;
  end

endmodule
