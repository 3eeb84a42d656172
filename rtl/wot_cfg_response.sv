// Read-data queue, write-log dump and response output of the configuration unit.
module wot_cfg_response
  import wot_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // READS
  input  logic [1:0]                              read_request,   // reads taken this cycle
  output logic                                    read_room,
  input  logic [1:0]                              push_valid,
  input  logic [1:0][RSP_DATA_BITS-1:0]           push_data,      // bits 10:0 hold port and tag of a log read
  input  logic [1:0]                              push_log,

  // FLUSH ANSWERS
  input  logic                                    answer_valid,
  output logic                                    answer_ready,
  input  logic [STREAM_BITS-1:0]                  answer_stream,
  input  logic [EPOCH_BITS-1:0]                   answer_epoch,
  input  logic                                    answer_error,
  output logic                                    answer_left_valid,
  output logic [STREAM_BITS-1:0]                  answer_left_stream,

  // WRITE-LOG DUMP
  output logic [NUM_PORTS-1:0]                    dump_valid,
  output logic [TAG_BITS-1:0]                     dump_tag,
  input  logic [NUM_PORTS-1:0]                    dump_done,
  input  logic [NUM_PORTS-1:0][RSP_DATA_BITS-1:0] dump_data,
  input  logic [NUM_PORTS-1:0]                    dump_in_use,
  input  logic [NUM_PORTS-1:0]                    dump_retired,

  // FABRIC RESPONSE
  output logic                                    fab_rsp_valid,
  output logic                                    fab_rsp_kind,
  output logic [1:0]                              fab_rsp_status,
  output logic [STREAM_BITS-1:0]                  fab_rsp_stream,
  output logic [EPOCH_BITS-1:0]                   fab_rsp_epoch,
  output logic [RSP_DATA_BITS-1:0]                fab_rsp_data
);

  localparam int DEPTH = 4;
  localparam int POINTER_BITS = 2;

  // QUEUE STATE
  logic [DEPTH-1:0][RSP_DATA_BITS-1:0] entry_data;
  logic [DEPTH-1:0][1:0] entry_status;
  logic [DEPTH-1:0] entry_waiting;           // log read not yet served by its port
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS:0] count_q;
  logic read_room_q;

  // HEAD
  logic [RSP_DATA_BITS-1:0] head_data;
  logic head_valid;
  logic head_ready;
  logic head_waiting;
  logic [PORT_BITS-1:0] head_port;
  logic read_pop;

  assign head_data = entry_data[read_pointer_q];
  assign head_valid = count_q != '0;
  assign head_waiting = entry_waiting[read_pointer_q];
  assign head_ready = head_valid && !head_waiting;
  assign head_port = head_data[TAG_BITS +: PORT_BITS];

  // Flush answers always win, so the merge unit never waits.
  assign answer_ready = 1'b1;
  assign read_pop = head_ready && !answer_valid;

  // DUMP REQUEST
  // dump_valid stays high through the cycle of dump_done, and only the first dump_done of a request is taken.
  logic [NUM_PORTS-1:0] dump_valid_q;
  logic [TAG_BITS-1:0] dump_tag_q;
  logic [NUM_PORTS-1:0] dump_accept;
  logic dump_start;
  logic fill;
  logic [RSP_DATA_BITS-1:0] fill_data;
  logic [1:0] fill_status;

  assign dump_start = head_valid && head_waiting && dump_valid_q == '0;
  assign dump_accept = dump_valid_q & dump_done;
  assign fill = |dump_accept;

  always_comb begin
    fill_data = '0;
    fill_status = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      fill_data = fill_data | ({RSP_DATA_BITS{dump_accept[p]}} & dump_data[p]);
      fill_status = fill_status | ({2{dump_accept[p]}} & {dump_retired[p], dump_in_use[p]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_valid_q <= '0;
      dump_tag_q <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        dump_valid_q[p] <= (dump_valid_q[p] && !dump_done[p]) || (dump_start && head_port == PORT_BITS'(p));
      end
      dump_tag_q <= head_data[TAG_BITS-1:0];
    end
  end

  assign dump_valid = dump_valid_q;
  assign dump_tag = dump_tag_q;

  // QUEUE ENTRIES
  logic [POINTER_BITS-1:0] second_pointer;

  assign second_pointer = write_pointer_q + POINTER_BITS'(push_valid[0]);

  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic push_first;
    logic push_second;
    logic fill_here;
    logic entry_clk;
    logic [RSP_DATA_BITS-1:0] data_q;
    logic [1:0] status_q;
    logic waiting_q;

    assign push_first = push_valid[0] && write_pointer_q == POINTER_BITS'(j);
    assign push_second = push_valid[1] && second_pointer == POINTER_BITS'(j);
    assign fill_here = fill && read_pointer_q == POINTER_BITS'(j);

    wot_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push_first || push_second || fill_here || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        data_q <= '0;
        status_q <= '0;
        waiting_q <= 1'b0;
      end else if (push_first) begin
        data_q <= push_data[0];
        status_q <= '0;
        waiting_q <= push_log[0];
      end else if (push_second) begin
        data_q <= push_data[1];
        status_q <= '0;
        waiting_q <= push_log[1];
      end else begin
        data_q <= fill_data;
        status_q <= fill_status;
        waiting_q <= 1'b0;
      end
    end

    assign entry_data[j] = data_q;
    assign entry_status[j] = status_q;
    assign entry_waiting[j] = waiting_q;
  end

  // POINTERS AND ROOM
  logic [POINTER_BITS:0] push_count;
  logic [POINTER_BITS:0] count_next;
  logic [POINTER_BITS:0] request_count;

  assign push_count = (POINTER_BITS+1)'(push_valid[0]) + (POINTER_BITS+1)'(push_valid[1]);
  assign count_next = count_q + push_count - (POINTER_BITS+1)'(read_pop);
  assign request_count = (POINTER_BITS+1)'(read_request[0]) + (POINTER_BITS+1)'(read_request[1]);

  // Reads taken this cycle reach the queue a cycle later, so they are counted against the room now.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      read_room_q <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + push_count[POINTER_BITS-1:0];
      read_pointer_q <= read_pointer_q + POINTER_BITS'(read_pop);
      count_q <= count_next;
      read_room_q <= count_next + request_count <= (POINTER_BITS+1)'(DEPTH - 2);
    end
  end

  assign read_room = read_room_q;

  // RESPONSE OUTPUT
  logic rsp_valid_q;
  logic rsp_kind_q;
  logic [1:0] rsp_status_q;
  logic [STREAM_BITS-1:0] rsp_stream_q;
  logic [EPOCH_BITS-1:0] rsp_epoch_q;
  logic [RSP_DATA_BITS-1:0] rsp_data_q;
  logic answer_left_q;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      rsp_kind_q <= RSP_FLUSH;
      rsp_status_q <= STATUS_OK;
      rsp_stream_q <= '0;
      rsp_epoch_q <= '0;
      answer_left_q <= 1'b0;
    end else begin
      rsp_valid_q <= answer_valid || head_ready;
      answer_left_q <= answer_valid;
      if (answer_valid) begin
        rsp_kind_q <= RSP_FLUSH;
        rsp_status_q <= answer_error ? STATUS_TIMEOUT : STATUS_OK;
        rsp_stream_q <= answer_stream;
        rsp_epoch_q <= answer_epoch;
      end else begin
        rsp_kind_q <= RSP_READ;
        rsp_status_q <= entry_status[read_pointer_q];
        rsp_stream_q <= '0;
        rsp_epoch_q <= '0;
      end
    end
  end

  // Data is loaded on every response and reads as zero on a flush answer.
  wot_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (answer_valid || head_ready || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      rsp_data_q <= '0;
    end else if (answer_valid) begin
      rsp_data_q <= '0;
    end else begin
      rsp_data_q <= head_data;
    end
  end

  assign fab_rsp_valid = rsp_valid_q;
  assign fab_rsp_kind = rsp_kind_q;
  assign fab_rsp_status = rsp_status_q;
  assign fab_rsp_stream = rsp_stream_q;
  assign fab_rsp_epoch = rsp_epoch_q;
  assign fab_rsp_data = rsp_data_q;
  assign answer_left_valid = answer_left_q;
  assign answer_left_stream = rsp_stream_q;

endmodule
