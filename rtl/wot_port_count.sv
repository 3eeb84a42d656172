// Count-bank read-modify-write of one port with drained and error reports.
module wot_port_count
  import wot_pkg::*;
#(
  parameter int PORT_INDEX = 0,
  parameter int NUM_STREAMS = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // UPDATE AT THE READ EDGE
  input  logic                   read_enable,
  input  logic [6:0]             read_row,
  input  logic                   op_increment,
  input  logic                   op_decrement,
  input  logic                   op_retire,
  input  logic                   op_head_retire,
  input  logic                   op_marker,
  input  logic                   op_dropped,
  input  logic [2:0]             op_error,
  input  logic [TAG_BITS-1:0]    op_tag,
  input  logic [ADDR_BITS-1:0]   op_addr,
  output logic                   busy,

  // REPORTS
  output logic                   init_done,
  output logic                   drained_valid,
  output logic [STREAM_BITS-1:0] drained_stream,
  output logic [EPOCH_BITS-1:0]  drained_epoch,
  output logic                   drained_error,
  output logic                   error_valid,
  output error_t                 error_report,
  output logic                   retire_event,
  output logic                   retire_open,
  output logic                   ndr_dropped
);

  localparam int INIT_ROWS = NUM_STREAMS * NUM_EPOCHS;

  // ROW WORD
  typedef struct packed {
    logic error;                               // a write of the epoch was retired
    logic marker;                              // the flush marker has passed the port
    logic [COUNT_BITS-1:0] count;
  } row_t;

  localparam int ROW_BITS = $bits(row_t);

  // INIT SEQUENCE
  // Rows of streams beyond NUM_STREAMS are never updated, so only the rows in
  // use are cleared.
  logic [6:0] init_row_q;
  logic init_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row_q <= '0;
      init_done_q <= 1'b0;
    end else if (!init_done_q) begin
      init_row_q <= init_row_q + 7'd1;
      init_done_q <= init_row_q == 7'(INIT_ROWS - 1);
    end
  end

  // UPDATE STAGE
  logic update_increment_q;
  logic update_decrement_q;
  logic update_retire_q;
  logic update_head_retire_q;
  logic update_marker_q;
  logic update_dropped_q;
  logic [6:0] update_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_increment_q <= 1'b0;
      update_decrement_q <= 1'b0;
      update_retire_q <= 1'b0;
      update_head_retire_q <= 1'b0;
      update_marker_q <= 1'b0;
      update_dropped_q <= 1'b0;
      update_row_q <= '0;
    end else begin
      update_increment_q <= op_increment;
      update_decrement_q <= op_decrement;
      update_retire_q <= op_retire;
      update_head_retire_q <= op_head_retire;
      update_marker_q <= op_marker;
      update_dropped_q <= op_dropped;
      update_row_q <= read_row;
    end
  end

  // Error details are held only for updates that can report one.
  logic detail_load;
  logic detail_gated_clk;
  logic [2:0] update_error_q;
  logic [TAG_BITS-1:0] update_tag_q;
  logic [ADDR_BITS-1:0] update_addr_q;

  assign detail_load = op_decrement | op_retire | (op_error != ERR_NONE);

  wot_clock_gate u_detail_gate (
    .clk         (clk),
    .enable      (detail_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (detail_gated_clk)
  );

  always_ff @(posedge detail_gated_clk) begin
    if (!rst_n) begin
      update_error_q <= ERR_NONE;
      update_tag_q <= '0;
      update_addr_q <= '0;
    end else begin
      update_error_q <= op_error;
      update_tag_q <= op_tag;
      update_addr_q <= op_addr;
    end
  end

  // COUNT BANK
  logic write_enable;
  logic [6:0] write_row;
  row_t write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;                      // bits above the row word read as zero
  /* verilator lint_on UNUSEDSIGNAL */

  wot_rf_128x64 u_bank (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_row),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_addr   (write_row),
    .write_data   ({{(64 - ROW_BITS){1'b0}}, write_word})
  );

  // WRITE-BACK FORWARDING
  // A read of the row written at the same edge returns the old word, so the
  // word written at that edge is taken in its place. The row compare is made
  // and registered at the read edge to keep it out of the write-back cycle.
  logic forward_q;
  row_t last_word_q;
  row_t current;

  assign current = forward_q ? last_word_q : row_t'(read_data[ROW_BITS-1:0]);

  // MODIFY
  // A write retired at the queue head was never counted, so it only sets the
  // retired flag. Its marker is still behind it, so the row cannot drain here.
  logic update_count;
  logic retirement;
  logic count_zero;
  logic count_one;
  logic underflow;
  logic drained;
  row_t updated;

  assign update_count = update_decrement_q | update_retire_q;
  assign retirement = update_retire_q | update_head_retire_q;
  assign count_zero = current.count == '0;
  assign count_one = current.count == COUNT_BITS'(1);
  assign underflow = update_count & count_zero;

  always_comb begin
    updated = current;
    if (update_increment_q) begin
      updated.count = current.count + COUNT_BITS'(1);
    end
    if (update_count & !count_zero) begin
      updated.count = current.count - COUNT_BITS'(1);
    end
    if (retirement) begin
      updated.error = 1'b1;
    end
    if (update_marker_q) begin
      updated.marker = 1'b1;
    end
  end

  // Drained is taken from the old count to keep the zero test off the decrement.
  assign drained = (update_marker_q & count_zero) | (update_count & current.marker & count_one);

  // A drained row is cleared in the same write.
  assign write_enable = !init_done_q | update_increment_q | update_count | update_head_retire_q | update_marker_q;
  assign write_row = init_done_q ? update_row_q : init_row_q;
  assign write_word = (!init_done_q | drained) ? '0 : updated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_q <= 1'b0;
      last_word_q <= '0;
    end else begin
      forward_q <= write_enable & (write_row == read_row);
      last_word_q <= write_word;
    end
  end

  // DRAINED REPORT
  logic drained_valid_q;
  logic drained_gated_clk;
  logic [6:0] drained_row_q;
  logic drained_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_valid_q <= 1'b0;
    end else begin
      drained_valid_q <= drained;
    end
  end

  wot_clock_gate u_drained_gate (
    .clk         (clk),
    .enable      (drained | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (drained_gated_clk)
  );

  always_ff @(posedge drained_gated_clk) begin
    if (!rst_n) begin
      drained_row_q <= '0;
      drained_error_q <= 1'b0;
    end else begin
      drained_row_q <= update_row_q;
      drained_error_q <= updated.error;
    end
  end

  // ERROR REPORT
  // One report a cycle. An error found at the claim stage is reported in
  // place of a zero count found here for the same update.
  logic [2:0] error_kind;
  logic closed;
  logic error_gated_clk;
  logic error_valid_q;
  // The report's fields but its port, which is the unit's own index: see OUTPUTS
  logic [2:0] report_kind_q;
  logic [TAG_BITS-1:0] report_tag_q;
  logic [6:0] report_row_q;
  logic report_closed_q;
  logic [ADDR_BITS-1:0] report_addr_q;

  assign error_kind = (update_error_q == ERR_NONE && underflow) ? ERR_COUNT_ZERO : update_error_q;
  assign closed = update_count & current.marker;

  logic report;

  assign report = (update_count | update_head_retire_q | update_dropped_q) & (error_kind != ERR_NONE);

  wot_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (report | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (error_gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid_q <= 1'b0;
    end else begin
      error_valid_q <= report;
    end
  end

  always_ff @(posedge error_gated_clk) begin
    if (!rst_n) begin
      report_kind_q <= '0;
      report_tag_q <= '0;
      report_row_q <= '0;
      report_closed_q <= 1'b0;
      report_addr_q <= '0;
    end else begin
      report_kind_q <= error_kind;
      report_tag_q <= update_tag_q;
      report_row_q <= update_row_q;
      report_closed_q <= closed;
      report_addr_q <= update_addr_q;
    end
  end

  // RETIREMENT AND DROP PULSES
  logic retire_event_q;
  logic retire_open_q;
  logic ndr_dropped_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_event_q <= 1'b0;
      retire_open_q <= 1'b0;
      ndr_dropped_q <= 1'b0;
    end else begin
      retire_event_q <= retirement;
      retire_open_q <= retirement & !current.marker;
      ndr_dropped_q <= update_dropped_q;
    end
  end

  // OUTPUTS
  assign busy = update_increment_q | update_count | update_head_retire_q | update_marker_q;
  assign init_done = init_done_q;
  assign drained_valid = drained_valid_q;
  assign drained_stream = drained_row_q[6:2];
  assign drained_epoch = drained_row_q[1:0];
  assign drained_error = drained_error_q;
  assign error_valid = error_valid_q;
  // The port field is driven as a constant and not registered: flops loaded
  // with a constant were merged by synthesis, which a register-by-register
  // comparison with the RTL cannot match (design review L16).
  assign error_report = '{kind:   report_kind_q,
                          port:   PORT_BITS'(PORT_INDEX),
                          tag:    report_tag_q,
                          stream: report_row_q[6:2],
                          epoch:  report_row_q[1:0],
                          closed: report_closed_q,
                          addr:   report_addr_q};
  assign retire_event = retire_event_q;
  assign retire_open = retire_open_q;
  assign ndr_dropped = ndr_dropped_q;

endmodule
