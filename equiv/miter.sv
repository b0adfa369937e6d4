module channel_miter #(
  parameter integer MACROS = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [15:0] mk_data,
  input  wire        mk_run,
  input  wire        mk_first,
  input  wire        tw_en,
  input  wire [1:0]  tw_sel,
  input  wire [7:0]  tw_addr,
  input  wire [63:0] tw_data,
  input  wire [3:0]  scan_in
);

  // one read register for each SRAM, loaded with free data on a read
  wire [138*MACROS-1:0] reference_access;
  wire [138*MACROS-1:0] revision_access;
  wire [64*MACROS-1:0]  read_data;

  genvar index;
  generate
    for (index = 0; index < MACROS; index = index + 1) begin : g_sram
      wire [63:0] fresh = $anyseq;
      reg  [63:0] data_q;

      always @(posedge clk)
        if (reference_access[138*index + 137])
          data_q <= fresh;

      assign read_data[64*index +: 64] = data_q;

      always @*
        assert (revision_access[138*index +: 138] == reference_access[138*index +: 138]);
    end
  endgenerate

  wire [127:0] reference_data;
  wire         reference_run;
  wire         reference_error;
  wire [127:0] revision_data;
  wire         revision_run;
  wire         revision_error;

  epe_reference reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .mk_data       (mk_data),
    .mk_run        (mk_run),
    .mk_first      (mk_first),
    .tw_en         (tw_en),
    .tw_sel        (tw_sel),
    .tw_addr       (tw_addr),
    .tw_data       (tw_data),
    .sh_data       (reference_data),
    .sh_run        (reference_run),
    .sh_err        (reference_error),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (),
    .access        (reference_access),
    .read_data     (read_data)
  );

  epe_revision revision (
    .clk           (clk),
    .rst_n         (rst_n),
    .mk_data       (mk_data),
    .mk_run        (mk_run),
    .mk_first      (mk_first),
    .tw_en         (tw_en),
    .tw_sel        (tw_sel),
    .tw_addr       (tw_addr),
    .tw_data       (tw_data),
    .sh_data       (revision_data),
    .sh_run        (revision_run),
    .sh_err        (revision_error),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (),
    .access        (revision_access),
    .read_data     (read_data)
  );

  always @* begin
    data_equal: assert (revision_data == reference_data);
    run_equal: assert (revision_run == reference_run);
    error_equal: assert (revision_error == reference_error);
  end

endmodule
