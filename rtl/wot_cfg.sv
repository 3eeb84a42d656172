// Configuration registers, counters, error log, tick count and power-failure sequencing.
module wot_cfg
  import wot_pkg::*;
#(
  parameter int NUM_STREAMS = 32
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     pwr_fail,
  input  logic                                     tick_toggle,
  input  logic                                     init_done,

  // CONFIGURATION ACCESS
  input  logic [1:0]                               cfg_valid,
  input  cfg_access_t [1:0]                        cfg_access,
  output logic                                     cfg_read_room,

  // FLUSH ANSWERS
  input  logic                                     answer_valid,
  output logic                                     answer_ready,
  input  logic [STREAM_BITS-1:0]                   answer_stream,
  input  logic [EPOCH_BITS-1:0]                    answer_epoch,
  input  logic                                     answer_error,
  output logic                                     answer_left_valid,
  output logic [STREAM_BITS-1:0]                   answer_left_stream,

  // ADMISSION
  output logic [NUM_CLASSES-1:0][OCCUPANCY_BITS-1:0] threshold,
  input  logic [OCCUPANCY_BITS-1:0]                occupancy,
  input  logic [1:0]                               writes_accepted,
  input  logic [1:0]                               packets_dropped,

  // PORTS
  output logic [TICK_BITS-1:0]                     tick_count,
  output logic [LIMIT_BITS-1:0]                    timeout_limit,
  input  logic [NUM_PORTS-1:0]                     error_valid,
  input  error_t [NUM_PORTS-1:0]                   error_report,
  input  logic [NUM_PORTS-1:0]                     retire_event,
  input  logic [NUM_PORTS-1:0]                     retire_open,
  input  logic [NUM_PORTS-1:0]                     ndr_dropped,
  output logic [NUM_PORTS-1:0]                     dump_valid,
  output logic [TAG_BITS-1:0]                      dump_tag,
  input  logic [NUM_PORTS-1:0]                     dump_done,
  input  logic [NUM_PORTS-1:0][RSP_DATA_BITS-1:0]  dump_data,
  input  logic [NUM_PORTS-1:0]                     dump_in_use,
  input  logic [NUM_PORTS-1:0]                     dump_retired,

  // IDLE FLAGS
  input  logic [NUM_PORTS-1:0]                     port_quiet,
  input  logic                                     admit_idle,
  input  logic                                     hold_idle,
  input  logic                                     steer_idle,

  // FABRIC RESPONSE
  output logic                                     fab_rsp_valid,
  output logic                                     fab_rsp_kind,
  output logic [1:0]                               fab_rsp_status,
  output logic [STREAM_BITS-1:0]                   fab_rsp_stream,
  output logic [EPOCH_BITS-1:0]                    fab_rsp_epoch,
  output logic [RSP_DATA_BITS-1:0]                 fab_rsp_data,
  output logic                                     pwr_fail_done
);

  localparam logic [31:0] ID_VALUE = 32'h574F_5400 + 32'(NUM_STREAMS);
  localparam logic [LIMIT_BITS-1:0] CONTROL_RESET = 8'd64;
  localparam int THRESHOLD_BITS = 9;
  localparam logic [NUM_CLASSES-1:0][THRESHOLD_BITS-1:0] THRESHOLD_RESET = {9'd414, 9'd352, 9'd288, 9'd224};

  // READ SELECT POSITIONS
  localparam int SEL_ID = 0;
  localparam int SEL_CONTROL = 1;
  localparam int SEL_THRESHOLD = 2;          // one a class, 2 to 5
  localparam int SEL_ERROR0 = 6;
  localparam int SEL_ERROR1 = 7;
  localparam int SEL_OCCUPANCY = 8;
  localparam int SEL_WRITES = 9;
  localparam int SEL_FLUSHES = 10;
  localparam int SEL_DROPPED = 11;
  localparam int SEL_NDR_DROPPED = 12;
  localparam int SEL_TIMEOUTS = 13;
  localparam int SEL_LOG = 14;
  localparam int SELECTS = 15;
  localparam int WORD_BITS = ADDR_BITS;      // widest register, ERROR1

  // ACCESS DECODE
  // cfg_valid is one of the latest signals from admission, so every address match is taken
  // from cfg_access alone and cfg_valid is ANDed in last.
  logic [1:0][SELECTS-1:0] address_select;
  logic [1:0] address_status;
  logic [1:0] access_read;
  logic [1:0] control_write;
  logic [1:0] status_write;
  logic [1:0][NUM_CLASSES-1:0] threshold_write;
  logic [1:0][THRESHOLD_BITS-1:0] threshold_value;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [CFG_ADDR_BITS-1:0] address;
      logic [CFG_WDATA_BITS-1:0] wdata;
      logic write;

      address = cfg_access[i].addr;
      wdata = cfg_access[i].wdata;
      write = cfg_access[i].write;

      address_select[i] = '0;
      address_select[i][SEL_ID] = address == REG_ID;
      address_select[i][SEL_CONTROL] = address == REG_CONTROL;
      for (int k = 0; k < NUM_CLASSES; k++) begin
        address_select[i][SEL_THRESHOLD + k] = address == REG_THRESHOLD0 + CFG_ADDR_BITS'(k);
      end
      address_select[i][SEL_ERROR0] = address == REG_ERROR0;
      address_select[i][SEL_ERROR1] = address == REG_ERROR1;
      address_select[i][SEL_OCCUPANCY] = address == REG_OCCUPANCY;
      address_select[i][SEL_WRITES] = address == REG_WRITES;
      address_select[i][SEL_FLUSHES] = address == REG_FLUSHES;
      address_select[i][SEL_DROPPED] = address == REG_DROPPED;
      address_select[i][SEL_NDR_DROPPED] = address == REG_NDR_DROPPED;
      address_select[i][SEL_TIMEOUTS] = address == REG_TIMEOUTS;
      address_select[i][SEL_LOG] = address[CFG_ADDR_BITS-1];
      address_status[i] = address == REG_STATUS;

      if (wdata > 32'(THRESHOLD_MAX)) begin
        threshold_value[i] = THRESHOLD_BITS'(THRESHOLD_MAX);
      end else begin
        threshold_value[i] = wdata[THRESHOLD_BITS-1:0];
      end

      access_read[i] = cfg_valid[i] && !write;
      control_write[i] = cfg_valid[i] && (write && address_select[i][SEL_CONTROL]);
      status_write[i] = cfg_valid[i] && (write && address_status[i]);
      for (int k = 0; k < NUM_CLASSES; k++) begin
        threshold_write[i][k] = cfg_valid[i] && (write && address_select[i][SEL_THRESHOLD + k]);
      end
    end
  end

  // CONTROL
  logic [LIMIT_BITS-1:0] control_q;
  logic control_clk;

  wot_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (|control_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Lane 1 is younger, so its write lands last.
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      control_q <= CONTROL_RESET;
    end else if (control_write[1]) begin
      control_q <= cfg_access[1].wdata[LIMIT_BITS-1:0];
    end else begin
      control_q <= cfg_access[0].wdata[LIMIT_BITS-1:0];
    end
  end

  assign timeout_limit = control_q;

  // THRESHOLDS
  logic [NUM_CLASSES-1:0][THRESHOLD_BITS-1:0] threshold_q;

  for (genvar k = 0; k < NUM_CLASSES; k++) begin : g_threshold
    logic threshold_clk;
    logic [THRESHOLD_BITS-1:0] value_q;

    wot_clock_gate u_threshold_gate (
      .clk         (clk),
      .enable      (threshold_write[0][k] || threshold_write[1][k] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      if (!rst_n) begin
        value_q <= THRESHOLD_RESET[k];
      end else if (threshold_write[1][k]) begin
        value_q <= threshold_value[1];
      end else begin
        value_q <= threshold_value[0];
      end
    end

    assign threshold_q[k] = value_q;
    assign threshold[k] = OCCUPANCY_BITS'(value_q);
  end

  // ERROR LOG
  logic [NUM_PORTS-1:0] error_first;
  logic any_error;
  logic error_clear;
  logic overflow_clear;
  logic log_valid_q;
  logic log_overflow_q;
  logic log_capture;
  error_t log_entry;
  error_t log_q;
  logic log_clk;

  assign error_clear = (status_write[0] && cfg_access[0].wdata[STATUS_ERROR_VALID])
                    || (status_write[1] && cfg_access[1].wdata[STATUS_ERROR_VALID]);
  assign overflow_clear = (status_write[0] && cfg_access[0].wdata[STATUS_ERROR_OVERFLOW])
                       || (status_write[1] && cfg_access[1].wdata[STATUS_ERROR_OVERFLOW]);
  assign any_error = |error_valid;
  assign error_first = error_valid & (~error_valid + NUM_PORTS'(1));

  // A clear in the same cycle as an error counts as earlier, so the error is logged.
  assign log_capture = any_error && (!log_valid_q || error_clear);

  always_comb begin
    log_entry = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      log_entry = log_entry | ({$bits(error_t){error_first[p]}} & error_report[p]);
    end
  end

  // Errors of higher ports in the capture cycle are later than the logged one and set overflow.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid_q <= 1'b0;
      log_overflow_q <= 1'b0;
    end else begin
      log_valid_q <= (log_valid_q && !error_clear) || any_error;
      log_overflow_q <= (log_overflow_q && !overflow_clear)
                     || (any_error && !log_capture)
                     || (log_capture && error_valid != error_first);
    end
  end

  wot_clock_gate u_log_gate (
    .clk         (clk),
    .enable      (log_capture || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  always_ff @(posedge log_clk) begin
    if (!rst_n) begin
      log_q <= '0;
    end else begin
      log_q <= log_entry;
    end
  end

  // EVENT CAPTURE
  function automatic logic [3:0] ones(input logic [NUM_PORTS-1:0] bits);
    logic [3:0][1:0] pairs;
    logic [1:0][2:0] quads;
    for (int k = 0; k < 4; k++) begin
      pairs[k] = 2'(bits[2*k]) + 2'(bits[2*k+1]);
    end
    for (int k = 0; k < 2; k++) begin
      quads[k] = 3'(pairs[2*k]) + 3'(pairs[2*k+1]);
    end
    return 4'(quads[0]) + 4'(quads[1]);
  endfunction

  logic [1:0] writes_q;
  logic [1:0] dropped_q;
  logic [3:0] ndr_dropped_q;                 // NDRs dropped this cycle, all ports
  logic [3:0] retired_q;                     // writes retired this cycle, all ports
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic timeout_event_q;
  (* keep *) logic timeout_open_q;
  (* keep *) logic status_clear_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writes_q <= '0;
      dropped_q <= '0;
      ndr_dropped_q <= '0;
      retired_q <= '0;
      timeout_event_q <= 1'b0;
      timeout_open_q <= 1'b0;
      status_clear_q <= 1'b0;
    end else begin
      writes_q <= writes_accepted;
      dropped_q <= packets_dropped;
      ndr_dropped_q <= ones(ndr_dropped);
      retired_q <= ones(retire_event);
      timeout_event_q <= |retire_event;
      timeout_open_q <= |(retire_event & retire_open);
      status_clear_q <= (status_write[0] && cfg_access[0].wdata[STATUS_TIMEOUT_STICKY])
                     || (status_write[1] && cfg_access[1].wdata[STATUS_TIMEOUT_STICKY]);
    end
  end

  // COUNTERS
  logic [31:0] writes_count;
  logic [31:0] flushes_count;
  logic [31:0] dropped_count;
  logic [31:0] ndr_dropped_count;
  logic [31:0] timeouts_count;

  wot_cfg_counter u_writes (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment ({2'b00, writes_q}),
    .count     (writes_count)
  );

  wot_cfg_counter u_flushes (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment ({3'b000, answer_left_valid}),
    .count     (flushes_count)
  );

  wot_cfg_counter u_dropped (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment ({2'b00, dropped_q}),
    .count     (dropped_count)
  );

  wot_cfg_counter u_ndr_dropped (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (ndr_dropped_q),
    .count     (ndr_dropped_count)
  );

  wot_cfg_counter u_timeouts (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (retired_q),
    .count     (timeouts_count)
  );

  // TICK COUNT
  logic tick_seen_q;
  logic tick_edge;
  logic [TICK_BITS-1:0] tick_count_q;
  logic tick_clk;

  assign tick_edge = tick_toggle != tick_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_seen_q <= 1'b0;
    end else begin
      tick_seen_q <= tick_toggle;
    end
  end

  wot_clock_gate u_tick_gate (
    .clk         (clk),
    .enable      (tick_edge || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tick_clk)
  );

  always_ff @(posedge tick_clk) begin
    if (!rst_n) begin
      tick_count_q <= '0;
    end else begin
      tick_count_q <= tick_count_q + TICK_BITS'(1);
    end
  end

  assign tick_count = tick_count_q;

  // POWER FAILURE
  logic pwr_fail_seen_q;
  logic all_idle;
  logic all_idle_q;
  logic pwr_fail_done_q;

  assign all_idle = admit_idle && hold_idle && steer_idle && &port_quiet;

  // Idle must hold for two cycles, so an entry in transit between units whose idle flags
  // are registered differently cannot look idle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pwr_fail_seen_q <= 1'b0;
      all_idle_q <= 1'b0;
      pwr_fail_done_q <= 1'b0;
    end else begin
      pwr_fail_seen_q <= pwr_fail_seen_q || pwr_fail;
      all_idle_q <= all_idle;
      pwr_fail_done_q <= pwr_fail_done_q || (pwr_fail_seen_q && all_idle && all_idle_q);
    end
  end

  assign pwr_fail_done = pwr_fail_done_q;

  // READ-DATA STAGE
  logic [1:0] read_q;
  logic log_read_q;                          // lane 0; lane 1 reads select_q[SEL_LOG]
  logic [SELECTS-1:0] select_q;              // lane 1
  logic [PORT_BITS+TAG_BITS-1:0] log_address_q;  // lane 1
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [1:0] status_sel_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
      log_read_q <= '0;
      select_q <= '0;
      log_address_q <= '0;
      status_sel_q <= '0;
    end else begin
      read_q <= access_read;
      log_read_q <= address_select[0][SEL_LOG];
      select_q <= address_select[1];
      log_address_q <= cfg_access[1].addr[PORT_BITS+TAG_BITS-1:0];
      status_sel_q <= access_read & address_status;
    end
  end

  // READ MUX
  // A lane 0 read is older than a write on lane 1 of its cycle, so its word is taken from the
  // registers in the access cycle. A lane 1 read is younger than a write on lane 0, so its word
  // is taken in the read-data stage, after that write has landed.
  logic [1:0][SELECTS-1:0] word_select;
  logic [1:0] word_status;
  logic [1:0][PORT_BITS+TAG_BITS-1:0] word_log_address;
  logic [1:0][WORD_BITS-1:0] register_word;

  assign word_select = {select_q, address_select[0]};
  assign word_status = {status_sel_q[1], address_status[0]};
  assign word_log_address = {log_address_q, cfg_access[0].addr[PORT_BITS+TAG_BITS-1:0]};

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [SELECTS-1:0] select;

      select = word_select[i];
      register_word[i] = '0;
      register_word[i][31:0] = {32{select[SEL_ID]}} & ID_VALUE;
      register_word[i][LIMIT_BITS-1:0] |= {LIMIT_BITS{select[SEL_CONTROL]}} & control_q;
      for (int k = 0; k < NUM_CLASSES; k++) begin
        register_word[i][THRESHOLD_BITS-1:0] |= {THRESHOLD_BITS{select[SEL_THRESHOLD + k]}} & threshold_q[k];
      end
      register_word[i][STATUS_ERROR_VALID] |= word_status[i] & log_valid_q;
      register_word[i][STATUS_ERROR_OVERFLOW] |= word_status[i] & log_overflow_q;
      register_word[i][STATUS_PWR_FAIL_DONE] |= word_status[i] & pwr_fail_done_q;
      register_word[i][STATUS_INIT_DONE] |= word_status[i] & init_done;
      register_word[i][21:0] |= {22{select[SEL_ERROR0]}} & {log_q.closed, log_q.epoch, log_q.stream, log_q.tag, log_q.port, log_q.kind};
      register_word[i][ADDR_BITS-1:0] |= {ADDR_BITS{select[SEL_ERROR1]}} & log_q.addr;
      register_word[i][OCCUPANCY_BITS-1:0] |= {OCCUPANCY_BITS{select[SEL_OCCUPANCY]}} & occupancy;
      register_word[i][31:0] |= {32{select[SEL_WRITES]}} & writes_count;
      register_word[i][31:0] |= {32{select[SEL_FLUSHES]}} & flushes_count;
      register_word[i][31:0] |= {32{select[SEL_DROPPED]}} & dropped_count;
      register_word[i][31:0] |= {32{select[SEL_NDR_DROPPED]}} & ndr_dropped_count;
      register_word[i][31:0] |= {32{select[SEL_TIMEOUTS]}} & timeouts_count;
      register_word[i][PORT_BITS+TAG_BITS-1:0] |= {(PORT_BITS+TAG_BITS){select[SEL_LOG]}} & word_log_address[i];
    end
  end

  // LANE 0 WORD
  logic [WORD_BITS-1:0] early_word_q;
  logic early_clk;

  wot_clock_gate u_early_gate (
    .clk         (clk),
    .enable      (access_read[0] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  always_ff @(posedge early_clk) begin
    if (!rst_n) begin
      early_word_q <= '0;
    end else begin
      early_word_q <= register_word[0];
    end
  end

  logic [1:0][RSP_DATA_BITS-1:0] read_word;

  always_comb begin
    read_word[0] = RSP_DATA_BITS'(early_word_q);
    read_word[1] = RSP_DATA_BITS'(register_word[1]);
  end

  // RESPONSES
  wot_cfg_response u_response (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .read_request       (access_read),
    .read_room          (cfg_read_room),
    .push_valid         (read_q),
    .push_data          (read_word),
    .push_log           ({select_q[SEL_LOG], log_read_q}),
    .answer_valid       (answer_valid),
    .answer_ready       (answer_ready),
    .answer_stream      (answer_stream),
    .answer_epoch       (answer_epoch),
    .answer_error       (answer_error),
    .answer_left_valid  (answer_left_valid),
    .answer_left_stream (answer_left_stream),
    .dump_valid         (dump_valid),
    .dump_tag           (dump_tag),
    .dump_done          (dump_done),
    .dump_data          (dump_data),
    .dump_in_use        (dump_in_use),
    .dump_retired       (dump_retired),
    .fab_rsp_valid      (fab_rsp_valid),
    .fab_rsp_kind       (fab_rsp_kind),
    .fab_rsp_status     (fab_rsp_status),
    .fab_rsp_stream     (fab_rsp_stream),
    .fab_rsp_epoch      (fab_rsp_epoch),
    .fab_rsp_data       (fab_rsp_data)
  );

endmodule
