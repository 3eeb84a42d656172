// Reset synchronizer with asynchronous assertion and synchronous release.
module wot_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Scan shift drives the reset from the pin, so the chains see no reset pulse from these flops
  assign rst_n_out = test_mode ? rst_n_in : sync_q;

endmodule
