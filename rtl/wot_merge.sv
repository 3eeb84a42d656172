// Pending map of drained epochs and flush answer selection.
module wot_merge
  import wot_pkg::*;
#(
  parameter int NUM_STREAMS = 32
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [NUM_PORTS-1:0]                  drained_valid,
  input  logic [NUM_PORTS-1:0][STREAM_BITS-1:0] drained_stream,
  input  logic [NUM_PORTS-1:0][EPOCH_BITS-1:0]  drained_epoch,
  input  logic [NUM_PORTS-1:0]                  drained_error,
  output logic                                  answer_valid,
  input  logic                                  answer_ready,
  output logic [STREAM_BITS-1:0]                answer_stream,
  output logic [EPOCH_BITS-1:0]                 answer_epoch,
  output logic                                  answer_error
);

  // EVENT CAPTURE
  logic [NUM_PORTS-1:0] event_valid_q;
  logic [NUM_PORTS-1:0][STREAM_BITS-1:0] event_stream_q;
  logic [NUM_PORTS-1:0][EPOCH_BITS-1:0] event_epoch_q;
  logic [NUM_PORTS-1:0] event_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid_q <= '0;
      event_stream_q <= '0;
      event_epoch_q <= '0;
      event_error_q <= '0;
    end else begin
      event_valid_q <= drained_valid;
      event_stream_q <= drained_stream;
      event_epoch_q <= drained_epoch;
      event_error_q <= drained_error;
    end
  end

  // ANSWER REGISTER
  logic answer_valid_q;
  logic [STREAM_BITS-1:0] answer_stream_q;
  logic [EPOCH_BITS-1:0] answer_epoch_q;
  logic answer_error_q;
  logic answer_load;
  logic answer_take;

  assign answer_load = !answer_valid_q || answer_ready;
  assign answer_take = answer_valid_q && answer_ready;

  // PENDING MAP
  logic [NUM_STREAMS-1:0][EPOCH_BITS-1:0] oldest;
  logic [NUM_STREAMS-1:0] request;
  logic [NUM_STREAMS-1:0] request_error;

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_stream
    logic [NUM_PORTS-1:0] stream_hit;
    logic [NUM_PORTS-1:0] oldest_hit;
    logic [NUM_EPOCHS-1:0][NUM_PORTS-1:0] epoch_hit;
    logic [NUM_PORTS-1:0] oldest_row;
    logic taken;
    logic stream_clk;
    logic [NUM_EPOCHS-1:0][NUM_PORTS-1:0] pending_q;
    logic [NUM_EPOCHS-1:0] error_q;
    logic [EPOCH_BITS-1:0] oldest_q;

    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
      assign stream_hit[p] = event_valid_q[p] && event_stream_q[p] == STREAM_BITS'(s);
      assign oldest_hit[p] = stream_hit[p] && event_epoch_q[p] == oldest_q;
      for (genvar e = 0; e < NUM_EPOCHS; e++) begin : g_epoch
        assign epoch_hit[e][p] = stream_hit[p] && event_epoch_q[p] == EPOCH_BITS'(e);
      end
    end

    // Only the oldest open slot may answer, so the row is selected before the completion test.
    assign oldest_row = pending_q[oldest_q] | oldest_hit;
    assign request[s] = &oldest_row && !(answer_valid_q && answer_stream_q == STREAM_BITS'(s));
    assign request_error[s] = error_q[oldest_q] || |(oldest_hit & event_error_q);
    assign taken = answer_take && answer_stream_q == STREAM_BITS'(s);

    wot_clock_gate u_stream_gate (
      .clk         (clk),
      .enable      (|stream_hit || taken || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (stream_clk)
    );

    always_ff @(posedge stream_clk) begin
      if (!rst_n) begin
        pending_q <= '0;
        error_q <= '0;
        oldest_q <= '0;
      end else begin
        for (int e = 0; e < NUM_EPOCHS; e++) begin
          if (taken && answer_epoch_q == EPOCH_BITS'(e)) begin
            pending_q[e] <= epoch_hit[e];
            error_q[e] <= |(epoch_hit[e] & event_error_q);
          end else begin
            pending_q[e] <= pending_q[e] | epoch_hit[e];
            error_q[e] <= error_q[e] || |(epoch_hit[e] & event_error_q);
          end
        end
        if (taken) begin
          oldest_q <= oldest_q + EPOCH_BITS'(1);
        end
      end
    end

    assign oldest[s] = oldest_q;
  end

  // ROUND-ROBIN SELECT
  function automatic logic [NUM_STREAMS-1:0] lowest_set(input logic [NUM_STREAMS-1:0] bits);
    logic [NUM_STREAMS-1:0] below;
    below = bits << 1;
    for (int shift = 1; shift < NUM_STREAMS; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return bits & ~below;
  endfunction

  logic [NUM_STREAMS-1:0] after_last;
  logic [NUM_STREAMS-1:0] request_after;
  logic [NUM_STREAMS-1:0] grant;
  logic [STREAM_BITS-1:0] grant_stream;
  logic [EPOCH_BITS-1:0] grant_epoch;
  logic grant_error;
  logic any_request;

  // The stream of the last answer stays in answer_stream_q, which serves as the round-robin pointer.
  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      after_last[s] = STREAM_BITS'(s) > answer_stream_q;
    end
  end

  assign request_after = request & after_last;
  assign grant = |request_after ? lowest_set(request_after) : lowest_set(request);
  assign any_request = |request;

  always_comb begin
    grant_stream = '0;
    grant_epoch = '0;
    grant_error = 1'b0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      grant_stream = grant_stream | ({STREAM_BITS{grant[s]}} & STREAM_BITS'(s));
      grant_epoch = grant_epoch | ({EPOCH_BITS{grant[s]}} & oldest[s]);
      grant_error = grant_error | (grant[s] & request_error[s]);
    end
  end

  // ANSWER OUTPUT
  logic answer_clk;

  wot_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      ((answer_load && any_request) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!rst_n) begin
      answer_stream_q <= '0;
      answer_epoch_q <= '0;
      answer_error_q <= 1'b0;
    end else begin
      answer_stream_q <= grant_stream;
      answer_epoch_q <= grant_epoch;
      answer_error_q <= grant_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid_q <= 1'b0;
    end else if (answer_load) begin
      answer_valid_q <= any_request;
    end
  end

  assign answer_valid = answer_valid_q;
  assign answer_stream = answer_stream_q;
  assign answer_epoch = answer_epoch_q;
  assign answer_error = answer_error_q;

endmodule
