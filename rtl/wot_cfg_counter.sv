// Wrapping 32-bit event counter of the configuration registers.
module wot_cfg_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  increment,
  output logic [31:0] count
);

  logic count_clk;
  logic [31:0] count_q;

  wot_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (|increment || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + 32'(increment);
    end
  end

  assign count = count_q;

endmodule
