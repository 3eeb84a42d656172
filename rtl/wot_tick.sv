// Timeout tick divider in the reference clock domain.
module wot_tick (
  input  logic ref_clk,
  input  logic ref_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,                      // no gated groups in this domain
  /* verilator lint_on UNUSEDSIGNAL */
  output logic tick_toggle
);

  localparam logic [6:0] LAST_COUNT = 7'd99;

  logic [6:0] divide_q;
  logic toggle_q;

  // DIVIDE BY 100
  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n) begin
      divide_q <= '0;
      toggle_q <= 1'b0;
    end else if (divide_q == LAST_COUNT) begin
      divide_q <= '0;
      toggle_q <= ~toggle_q;
    end else begin
      divide_q <= divide_q + 7'd1;
    end
  end

  assign tick_toggle = toggle_q;

endmodule
