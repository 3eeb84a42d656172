// Port unit: issue, write log, completions and the timeout sweep of one CXL.mem port.
module wot_port
  import wot_pkg::*;
#(
  parameter int PORT_INDEX = 0,
  parameter int NUM_STREAMS = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // ISSUE QUEUE
  input  logic [1:0]             push_valid,
  input  issue_t [1:0]           push_entry,
  output logic                   room,

  // M2S
  output logic                   m2s_valid,
  output logic [TAG_BITS-1:0]    m2s_tag,
  output logic [ADDR_BITS-1:0]   m2s_addr,
  output logic [DATA_ID_BITS-1:0] m2s_data_id,
  output logic [3:0]             m2s_opcode,
  output logic [1:0]             m2s_meta,
  input  logic                   m2s_credit,

  // S2M
  input  logic                   s2m_valid,
  input  logic [TAG_BITS-1:0]    s2m_tag,
  input  logic [2:0]             s2m_opcode,

  // TIMEOUT
  input  logic [TICK_BITS-1:0]   tick_count,
  input  logic [LIMIT_BITS-1:0]  timeout_limit,

  // STATUS AND EVENTS
  output logic                   init_done,
  output logic                   quiet,
  output logic                   drained_valid,
  output logic [STREAM_BITS-1:0] drained_stream,
  output logic [EPOCH_BITS-1:0]  drained_epoch,
  output logic                   drained_error,
  output logic                   error_valid,
  output error_t                 error_report,
  output logic                   retire_event,
  output logic                   retire_open,
  output logic                   ndr_dropped,

  // LOG DUMP
  input  logic                   dump_valid,
  input  logic [TAG_BITS-1:0]    dump_tag,
  output logic                   dump_done,
  output logic [RSP_DATA_BITS-1:0] dump_data,
  output logic                   dump_in_use,
  output logic                   dump_retired
);

  logic ready;

  // INPUT REGISTERS
  // NDRs and credits are dropped at the pins until the count bank is cleared.
  logic ndr_valid_q;
  logic [TAG_BITS-1:0] ndr_tag_q;
  logic [2:0] ndr_opcode_q;
  logic credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ndr_valid_q <= 1'b0;
      ndr_tag_q <= '0;
      ndr_opcode_q <= '0;
      credit_q <= 1'b0;
    end else begin
      ndr_valid_q <= s2m_valid & ready;
      ndr_tag_q <= s2m_tag;
      ndr_opcode_q <= s2m_opcode;
      credit_q <= m2s_credit & ready;
    end
  end

  // ISSUE QUEUE
  logic head_valid;
  issue_t head_entry;
  logic head_pop;

  wot_port_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push_valid (push_valid),
    .push_entry (push_entry),
    .room       (room),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_entry (head_entry)
  );

  // M2S CREDITS
  logic [4:0] credits_q;
  logic issue_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 5'(M2S_CREDITS);
    end else begin
      credits_q <= credits_q - 5'(issue_go) + 5'(credit_q);
    end
  end

  // TAGS
  logic free_valid;
  logic [TAG_BITS-1:0] free_tag;
  logic [TAG_BITS-1:0] lookup_tag;
  logic lookup_in_use;
  logic lookup_retired;
  logic claim_valid;
  logic [TAG_BITS-1:0] claim_tag;
  logic claim_keep;
  logic tags_active;
  logic all_retired;

  wot_port_tags u_tags (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .allocate       (issue_go),
    .free_valid     (free_valid),
    .free_tag       (free_tag),
    .lookup_tag     (lookup_tag),
    .lookup_in_use  (lookup_in_use),
    .lookup_retired (lookup_retired),
    .claim_valid    (claim_valid),
    .claim_tag      (claim_tag),
    .claim_in_use   (claim_keep),
    .claim_retired  (claim_keep),
    .active         (tags_active),
    .all_retired    (all_retired)
  );

  // SWEEP SCHEDULE
  // The sweep is due after 15 cycles without a read and then takes the slot
  // ahead of the queue head.
  logic sweep_enable;
  logic sweep_due;
  logic [3:0] sweep_wait_q;

  assign sweep_enable = ready & (timeout_limit != '0);
  assign sweep_due = sweep_wait_q == 4'hf;

  // DUMP REQUEST
  // A request is taken once. The done pulse blocks a retake in the cycle
  // before wot_cfg drops its request.
  logic dump_busy_q;
  logic dump_done_q;
  logic dump_request;

  assign dump_request = dump_valid & !dump_busy_q & !dump_done_q;

  // SLOT ARBITRATION
  // One slot a cycle. Its owner takes the write log at the next edge and the
  // count bank one edge later, so the two never collide. The NDR wins every
  // slot because the S2M channel has no back-pressure.
  // With every tag retired, a write at the head is retired in its slot
  // without a header, a credit or a tag, so the markers behind it still pass.
  logic head_go;
  logic slot_ndr;
  logic slot_dump;
  logic slot_head;
  logic slot_sweep;
  logic head_write;
  logic head_retire;
  logic marker_go;

  assign head_go = ready & head_valid & (head_entry.marker | all_retired | ((credits_q != '0) & free_valid));
  assign slot_ndr = ndr_valid_q;
  assign slot_dump = !slot_ndr & dump_request;
  assign slot_head = !slot_ndr & !dump_request & !(sweep_enable & sweep_due) & head_go;
  assign slot_sweep = !slot_ndr & !dump_request & !slot_head & sweep_enable;
  assign head_write = slot_head & !head_entry.marker;
  assign issue_go = head_write & !all_retired;
  assign head_retire = head_write & all_retired;
  assign marker_go = slot_head & head_entry.marker;
  assign head_pop = slot_head;

  logic sweep_gated_clk;
  logic [TAG_BITS-1:0] sweep_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_wait_q <= '0;
    end else if (slot_sweep) begin
      sweep_wait_q <= '0;
    end else if (!sweep_due) begin
      sweep_wait_q <= sweep_wait_q + 4'd1;
    end
  end

  wot_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (slot_sweep | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sweep_gated_clk)
  );

  always_ff @(posedge sweep_gated_clk) begin
    if (!rst_n) begin
      sweep_tag_q <= '0;
    end else begin
      sweep_tag_q <= sweep_tag_q + TAG_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_busy_q <= 1'b0;
    end else begin
      dump_busy_q <= (dump_busy_q & !dump_done_q) | slot_dump;
    end
  end

  // WRITE LOG
  logic [TAG_BITS-1:0] log_addr;
  log_word_t log_write_word;
  log_word_t log_read_word;
  logic [63:0] log_rdata;

  assign log_addr = slot_ndr ? ndr_tag_q : slot_dump ? dump_tag : slot_sweep ? sweep_tag_q : free_tag;
  assign lookup_tag = log_addr;

  assign log_write_word.stamp = tick_count;
  assign log_write_word.attr = head_entry.attr;
  assign log_write_word.epoch = head_entry.epoch;
  assign log_write_word.stream = head_entry.stream;
  assign log_write_word.addr = head_entry.addr;

  wot_sram_256x64 u_log (
    .clk    (clk),
    .enable (slot_ndr | slot_dump | slot_sweep | issue_go),
    .write  (issue_go),
    .addr   (log_addr),
    .wdata  (log_write_word),
    .rdata  (log_rdata)
  );

  assign log_read_word = log_rdata;

  // M2S HEADER
  logic stage_issue_q;                     // an issue last cycle: the header's valid, and the log stage's
  logic m2s_gated_clk;
  logic [TAG_BITS-1:0] m2s_tag_q;
  logic [ADDR_BITS-1:0] m2s_addr_q;
  logic [DATA_ID_BITS-1:0] m2s_data_id_q;
  logic [3:0] m2s_opcode_q;
  logic [1:0] m2s_meta_q;

  // A head retirement loads the header registers too, without a valid, so
  // that m2s_addr_q holds its line address for the error report.
  wot_clock_gate u_m2s_gate (
    .clk         (clk),
    .enable      (head_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (m2s_gated_clk)
  );

  always_ff @(posedge m2s_gated_clk) begin
    if (!rst_n) begin
      m2s_tag_q <= '0;
      m2s_addr_q <= '0;
      m2s_data_id_q <= '0;
      m2s_opcode_q <= '0;
      m2s_meta_q <= '0;
    end else begin
      m2s_tag_q <= free_tag;
      m2s_addr_q <= head_entry.addr;
      m2s_data_id_q <= head_entry.data_id;
      m2s_opcode_q <= head_entry.attr[ATTR_PARTIAL] ? M2S_MEM_WR_PTL : M2S_MEM_WR;
      m2s_meta_q <= head_entry.attr[ATTR_META_LSB +: 2];
    end
  end

  // The header is valid in the cycle after an issue, as the log stage's
  // stage_issue_q: one register serves both (design review L16).
  assign m2s_valid = stage_issue_q;
  assign m2s_tag = m2s_tag_q;
  assign m2s_addr = m2s_addr_q;
  assign m2s_data_id = m2s_data_id_q;
  assign m2s_opcode = m2s_opcode_q;
  assign m2s_meta = m2s_meta_q;

  // LOG STAGE
  logic stage_ndr_q;
  logic stage_sweep_q;
  logic stage_dump_q;
  logic stage_marker_q;
  logic stage_retire_q;
  logic [TAG_BITS-1:0] stage_tag_q;
  logic [6:0] stage_row_q;
  logic stage_in_use_q;
  logic stage_retired_q;
  logic stage_cmp_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_ndr_q <= 1'b0;
      stage_sweep_q <= 1'b0;
      stage_dump_q <= 1'b0;
      stage_issue_q <= 1'b0;
      stage_marker_q <= 1'b0;
      stage_retire_q <= 1'b0;
      stage_tag_q <= '0;
      stage_row_q <= '0;
      stage_in_use_q <= 1'b0;
      stage_retired_q <= 1'b0;
      stage_cmp_q <= 1'b0;
    end else begin
      stage_ndr_q <= slot_ndr;
      stage_sweep_q <= slot_sweep;
      stage_dump_q <= slot_dump;
      stage_issue_q <= issue_go;
      stage_marker_q <= marker_go;
      stage_retire_q <= head_retire;
      stage_tag_q <= log_addr;
      stage_row_q <= {head_entry.stream, head_entry.epoch};
      stage_in_use_q <= lookup_in_use;
      stage_retired_q <= lookup_retired;
      stage_cmp_q <= ndr_opcode_q == S2M_CMP;
    end
  end

  // CLAIM STAGE
  // The flags were looked up one edge before the claim, so the claim made at
  // that edge is forwarded. An NDR and a sweep retirement of one tag in
  // consecutive cycles then see each other, and only the first one counts.
  logic last_claim_q;
  logic [TAG_BITS-1:0] last_tag_q;
  logic last_keep_q;
  logic forward;
  logic tag_in_use;
  logic tag_retired;

  assign forward = last_claim_q & (last_tag_q == stage_tag_q);
  assign tag_in_use = forward ? last_keep_q : stage_in_use_q;
  assign tag_retired = forward ? last_keep_q : stage_retired_q;

  logic [TICK_BITS-1:0] age;
  logic expired;
  logic ndr_complete;
  logic ndr_late;
  logic ndr_free;
  logic sweep_retire;

  assign age = tick_count - log_read_word.stamp;
  assign expired = age > TICK_BITS'(timeout_limit);

  assign ndr_complete = stage_ndr_q & tag_in_use & !tag_retired;
  assign ndr_late = stage_ndr_q & tag_in_use & tag_retired;
  assign ndr_free = stage_ndr_q & !tag_in_use;
  assign sweep_retire = stage_sweep_q & tag_in_use & !tag_retired & expired & (timeout_limit != '0);

  // A completion frees the tag. A retirement keeps it in use and marks it
  // retired, and the late NDR frees it.
  assign claim_valid = ndr_complete | ndr_late | sweep_retire;
  assign claim_tag = stage_tag_q;
  assign claim_keep = sweep_retire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_claim_q <= 1'b0;
      last_tag_q <= '0;
      last_keep_q <= 1'b0;
    end else begin
      last_claim_q <= claim_valid;
      last_tag_q <= claim_tag;
      last_keep_q <= claim_keep;
    end
  end

  logic [2:0] claim_error;

  always_comb begin
    claim_error = ERR_NONE;
    if (ndr_free) begin
      claim_error = ERR_TAG_FREE;
    end
    if (ndr_late) begin
      claim_error = ERR_TAG_LATE;
    end
    if (ndr_complete & !stage_cmp_q) begin
      claim_error = ERR_OPCODE;
    end
    if (sweep_retire) begin
      claim_error = ERR_TIMEOUT;
    end
  end

  // COUNT BANK
  // A head retirement has no log word, so its report takes tag 0 and the
  // line address from the header register. Its kind is ORed in after the
  // claim's, which it never meets, to keep it off the claim decision.
  logic head_update;
  logic [6:0] count_row;
  logic [2:0] report_error;
  logic [TAG_BITS-1:0] report_tag;
  logic [ADDR_BITS-1:0] report_addr;
  logic count_busy;

  assign head_update = stage_issue_q | stage_retire_q | stage_marker_q;
  assign count_row = head_update ? stage_row_q : {log_read_word.stream, log_read_word.epoch};
  assign report_error = claim_error | (stage_retire_q ? ERR_NO_TAG : ERR_NONE);
  assign report_tag = stage_retire_q ? '0 : stage_tag_q;
  assign report_addr = stage_retire_q ? m2s_addr_q : log_read_word.addr;

  wot_port_count #(
    .PORT_INDEX  (PORT_INDEX),
    .NUM_STREAMS (NUM_STREAMS)
  ) u_count (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_enable    (stage_ndr_q | stage_sweep_q | head_update),
    .read_row       (count_row),
    .op_increment   (stage_issue_q),
    .op_decrement   (ndr_complete),
    .op_retire      (sweep_retire),
    .op_head_retire (stage_retire_q),
    .op_marker      (stage_marker_q),
    .op_dropped     (ndr_free | ndr_late),
    .op_error       (report_error),
    .op_tag         (report_tag),
    .op_addr        (report_addr),
    .busy           (count_busy),
    .init_done      (ready),
    .drained_valid  (drained_valid),
    .drained_stream (drained_stream),
    .drained_epoch  (drained_epoch),
    .drained_error  (drained_error),
    .error_valid    (error_valid),
    .error_report   (error_report),
    .retire_event   (retire_event),
    .retire_open    (retire_open),
    .ndr_dropped    (ndr_dropped)
  );

  // LOG DUMP
  logic dump_gated_clk;
  logic [RSP_DATA_BITS-1:0] dump_data_q;
  logic dump_in_use_q;
  logic dump_retired_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_done_q <= 1'b0;
    end else begin
      dump_done_q <= stage_dump_q;
    end
  end

  wot_clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (stage_dump_q | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (dump_gated_clk)
  );

  always_ff @(posedge dump_gated_clk) begin
    if (!rst_n) begin
      dump_data_q <= '0;
      dump_in_use_q <= 1'b0;
      dump_retired_q <= 1'b0;
    end else begin
      dump_data_q <= log_read_word;
      dump_in_use_q <= tag_in_use;
      dump_retired_q <= tag_retired;
    end
  end

  assign dump_done = dump_done_q;
  assign dump_data = dump_data_q;
  assign dump_in_use = dump_in_use_q;
  assign dump_retired = dump_retired_q;

  // QUIET
  logic quiet_q;
  logic pipeline_busy;

  assign pipeline_busy = head_update | count_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_q <= 1'b0;
    end else begin
      quiet_q <= !head_valid & (push_valid == 2'b00) & !tags_active & !pipeline_busy;
    end
  end

  assign quiet = quiet_q;
  assign init_done = ready;

endmodule
