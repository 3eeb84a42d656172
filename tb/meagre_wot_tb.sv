`include "wot_ref_model.sv"

module meagre_wot_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import wot_pkg::*;
  import wot_ref_model_pkg::*;

  // NDR MODES OF A WRITE
  localparam int NDR_NORMAL = 0;
  localparam int NDR_HOLD = 1;               // returned when the test releases it
  localparam int NDR_LOST = 2;               // never returned unless the test injects it
  localparam int NDR_BAD_OPCODE = 3;         // returned with an opcode other than Cmp

  // GENERATOR MODES
  localparam int GEN_NONE = 0;
  localparam int GEN_MIX = 1;
  localparam int GEN_STREAMING = 2;
  localparam int GEN_PARKING = 3;
  localparam int GEN_BLOCKED = 4;
  localparam int GEN_RANDOM = 5;
  localparam int GEN_PARK_EITHER = 6;

  // ERROR KIND OF A WRITE RETIRED AT THE HEAD OF ITS PORT QUEUE
  localparam logic [2:0] ERR_HEAD_RETIRE = 3'd6;

  // CLOCKS AND RESETS
  real  period_ns = 1.176;
  logic clk = 1'b0;
  logic ref_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ref_rst_n = 1'b0;
  logic pwr_fail = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The reference clock starts at an odd phase so that its edges walk across the clk cycle.
  initial begin
    #3.7071;
    forever #5.0 ref_clk = ~ref_clk;
  end

  // DUT PORTS
  logic         pwr_fail_done;
  logic         fab_req0_valid = 1'b0;
  logic         fab_req0_ready;
  logic [1:0]   fab_req0_kind = '0;
  logic [1:0]   fab_req0_class = '0;
  logic [4:0]   fab_req0_stream = '0;
  logic [3:0]   fab_req0_attr = '0;
  logic [43:0]  fab_req0_addr = '0;
  logic [11:0]  fab_req0_data_id = '0;
  logic [31:0]  fab_req0_wdata = '0;
  logic         fab_req1_valid = 1'b0;
  logic         fab_req1_ready;
  logic [1:0]   fab_req1_kind = '0;
  logic [1:0]   fab_req1_class = '0;
  logic [4:0]   fab_req1_stream = '0;
  logic [3:0]   fab_req1_attr = '0;
  logic [43:0]  fab_req1_addr = '0;
  logic [11:0]  fab_req1_data_id = '0;
  logic [31:0]  fab_req1_wdata = '0;
  logic         fab_rsp_valid;
  logic         fab_rsp_kind;
  logic [1:0]   fab_rsp_status;
  logic [4:0]   fab_rsp_stream;
  logic [1:0]   fab_rsp_epoch;
  logic [63:0]  fab_rsp_data;
  logic [7:0]   fab_crd_return;
  logic [7:0]   port_m2s_valid;
  logic [63:0]  port_m2s_tag;
  logic [351:0] port_m2s_addr;
  logic [95:0]  port_m2s_data_id;
  logic [31:0]  port_m2s_opcode;
  logic [15:0]  port_m2s_meta;
  logic [7:0]   port_m2s_credit = '0;
  logic [7:0]   port_s2m_valid = '0;
  logic [63:0]  port_s2m_tag = '0;
  logic [23:0]  port_s2m_opcode = '0;
  logic [7:0]   scan_out;

  meagre_wot dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ref_clk          (ref_clk),
    .ref_rst_n        (ref_rst_n),
    .pwr_fail         (pwr_fail),
    .pwr_fail_done    (pwr_fail_done),
    .fab_req0_valid   (fab_req0_valid),
    .fab_req0_ready   (fab_req0_ready),
    .fab_req0_kind    (fab_req0_kind),
    .fab_req0_class   (fab_req0_class),
    .fab_req0_stream  (fab_req0_stream),
    .fab_req0_attr    (fab_req0_attr),
    .fab_req0_addr    (fab_req0_addr),
    .fab_req0_data_id (fab_req0_data_id),
    .fab_req0_wdata   (fab_req0_wdata),
    .fab_req1_valid   (fab_req1_valid),
    .fab_req1_ready   (fab_req1_ready),
    .fab_req1_kind    (fab_req1_kind),
    .fab_req1_class   (fab_req1_class),
    .fab_req1_stream  (fab_req1_stream),
    .fab_req1_attr    (fab_req1_attr),
    .fab_req1_addr    (fab_req1_addr),
    .fab_req1_data_id (fab_req1_data_id),
    .fab_req1_wdata   (fab_req1_wdata),
    .fab_rsp_valid    (fab_rsp_valid),
    .fab_rsp_kind     (fab_rsp_kind),
    .fab_rsp_status   (fab_rsp_status),
    .fab_rsp_stream   (fab_rsp_stream),
    .fab_rsp_epoch    (fab_rsp_epoch),
    .fab_rsp_data     (fab_rsp_data),
    .fab_crd_return   (fab_crd_return),
    .port_m2s_valid   (port_m2s_valid),
    .port_m2s_tag     (port_m2s_tag),
    .port_m2s_addr    (port_m2s_addr),
    .port_m2s_data_id (port_m2s_data_id),
    .port_m2s_opcode  (port_m2s_opcode),
    .port_m2s_meta    (port_m2s_meta),
    .port_m2s_credit  (port_m2s_credit),
    .port_s2m_valid   (port_s2m_valid),
    .port_s2m_tag     (port_s2m_tag),
    .port_s2m_opcode  (port_s2m_opcode),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );

  // RUN STATE
  wot_ref_model model;
  string  test_name = "workload";
  int     seed = 1;
  longint cycle = 0;
  longint max_cycles = 60000;                 // the errors run needs about 40,000 for its two tick-bound timeouts
  event   cycle_done;

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  // FABRIC MODEL
  typedef struct {
    bit          valid;
    logic [1:0]  kind;
    logic [1:0]  class_id;
    logic [4:0]  stream;
    logic [3:0]  attr;
    logic [43:0] addr;
    logic [31:0] wdata;
    int          uid;
    int          ndr_mode;
    logic [63:0] expect_data;
    logic [63:0] mask;
    logic [1:0]  expect_status;
    logic [1:0]  status_mask;
  } fabric_packet;

  fabric_packet lane0_queue[$];
  fabric_packet lane1_queue[$];
  int     fabric_credits[4];
  int     credits_returned[4];
  int     credit_lag = 0;                    // extra cycles before the fabric spends a returned credit
  longint credit_ready[4][$];
  int     next_uid = 1;
  int     gen_mode = GEN_NONE;
  int     ndr_mode_of[int];
  bit     release_pending[int];
  int     ticket_of[int];
  longint answer_cycle_of[int];
  longint writes_taken = 0;
  longint packets_taken = 0;
  longint last_progress = 0;
  int     progress_limit = 3000;

  // PORT CONTROLLER MODEL
  typedef struct {
    longint     due;
    int         tag;
    logic [2:0] opcode;
    int         uid;
  } ndr_entry;

  ndr_entry ndr_queue[8][$];
  int       held[8][$];
  int       lost[8][$];
  longint   credit_due[8][$];
  longint   last_credit_due[8];
  int       m2s_credits[8];
  longint   ndr_cycle_of[int];
  int       lat_min = 20;
  int       lat_max = 80;
  int       credit_delay_min = 1;
  int       credit_delay_max = 2;
  int       dup_percent /*verilator public_flat_rw*/ = 0;  // public, so that the sequences' stores are kept
  bit       stale_inject = 0;
  int       stale_tags[8][$];

  // RESET AND POWER STATE
  bit     checks_armed = 0;
  bit     in_init = 1;
  bit     offer_in_init = 0;                 // drive valid while ready is still low after a reset
  longint reset_start = 0;
  longint reset_release = 0;
  longint init_end = 0;
  longint pwr_fail_edge = -1;
  bit     done_high = 0;
  longint headers_seen = 0;
  longint last_credit_cycle = 0;
  longint answers_seen = 0;
  bit     header_seen[8];                    // an RwD header on the port since rst_n
  bit     response_seen = 0;                 // a response on fab_rsp since rst_n

  // CREDIT THRESHOLD CHECK
  // Parked packets taken by each edge, used to check that no class returns credits at or above its threshold.
  bit     threshold_check = 0;
  int     parked_by_edge[longint];
  int     parked_taken = 0;
  localparam int ADMIT_LAG = 6;

  // STATS FOR FIGURES
  longint window_start = -1;
  longint window_end = -1;
  longint window_writes = 0;
  longint window_flushes = 0;
  longint window_parked = 0;
  longint window_headers = 0;
  longint window_ready_low = 0;
  longint window_short_offer = 0;
  longint window_held_max = 0;               // writes taken and not yet sent as RwD headers
  longint window_waiting = 0;                // writes counted as parked, see take()
  int     last_parked[32] = '{default: -1};   // uid of the last write counted as parked, per stream

  // ---------------------------------------------------------------------------
  // PACKET CONSTRUCTORS
  function automatic logic [43:0] random_addr();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [43:0] addr_for_port(int port);
    logic [43:0] addr;
    addr = random_addr();
    addr[2:0] = addr[5:3] ^ 3'(port);
    return addr;
  endfunction

  function automatic fabric_packet make_write(int stream, bit relaxed, int class_id, logic [43:0] addr,
                                              int ndr_mode = NDR_NORMAL);
    fabric_packet p;
    p = '{default: '0};
    p.valid = 1;
    p.kind = KIND_WRITE;
    p.class_id = 2'(class_id);
    p.stream = 5'(stream);
    p.attr = {2'($urandom_range(0, 3)), 1'($urandom_range(0, 1)), relaxed};
    p.addr = addr;
    p.uid = next_uid++;
    p.ndr_mode = ndr_mode;
    return p;
  endfunction

  function automatic fabric_packet make_flush(int stream, int class_id);
    fabric_packet p;
    p = '{default: '0};
    p.valid = 1;
    p.kind = KIND_FLUSH;
    p.class_id = 2'(class_id);
    p.stream = 5'(stream);
    p.uid = next_uid++;
    return p;
  endfunction

  function automatic fabric_packet make_read(logic [11:0] addr, logic [63:0] expect_data = '0,
                                             logic [63:0] mask = '0, logic [1:0] expect_status = '0,
                                             logic [1:0] status_mask = '0);
    fabric_packet p;
    p = '{default: '0};
    p.valid = 1;
    p.kind = KIND_CFG_READ;
    p.addr = {32'h0, addr};
    p.uid = next_uid++;
    p.expect_data = expect_data;
    p.mask = mask;
    p.expect_status = expect_status;
    p.status_mask = status_mask;
    return p;
  endfunction

  function automatic fabric_packet make_config_write(logic [11:0] addr, logic [31:0] wdata);
    fabric_packet p;
    p = '{default: '0};
    p.valid = 1;
    p.kind = KIND_CFG_WRITE;
    p.addr = {32'h0, addr};
    p.wdata = wdata;
    p.uid = next_uid++;
    return p;
  endfunction

  function automatic fabric_packet idle_packet();
    fabric_packet p;
    p = '{default: '0};
    return p;
  endfunction

  function automatic void send_pair(fabric_packet lane0, fabric_packet lane1);
    lane0_queue.push_back(lane0);
    lane1_queue.push_back(lane1);
  endfunction

  function automatic void send(fabric_packet packet);
    send_pair(packet, idle_packet());
  endfunction

  function automatic int random_class();
    return $urandom_range(0, 3);
  endfunction

  // ---------------------------------------------------------------------------
  // GENERATORS
  int park_percent = 0;
  int park_streams = 4;
  int park_rotation = 0;
  int lane1_count = 0;
  int mix_ordered = 10;
  int mix_flush = 8;
  int mix_read = 0;
  int num_streams = 32;                      // from the ID register after each reset
  int stream_limit = 32;
  int stream_base = 0;
  int stray_percent /*verilator public_flat_rw*/ = 0;  // public, so that the sequences' stores are kept
  int strays_sent = 0;
  int idle_percent = 0;
  int avoid_port = -1;
  int blocked_streams = 0;
  int blocked_flush_percent = 10;
  longint last_answer_of[32];
  real    ref_release_ns = 0.0;
  int     park_chance = 0;                   // per mille of lane packets from a parking stream
  int     park_epoch_writes = 16;
  int     park_written[32];
  int     port_turn = 0;

  function automatic logic [43:0] generator_addr();
    logic [43:0] addr;
    addr = random_addr();
    if (avoid_port >= 0 && wot_ref_model::steer(addr) == avoid_port)
      addr[2:0] = addr[2:0] ^ 3'b001;
    return addr;
  endfunction

  function automatic int class_with_credit(int need_more);
    int start;
    int k;
    start = $urandom_range(0, 3);
    for (int i = 0; i < 4; i++) begin
      k = (start + i) % 4;
      if (fabric_credits[k] > need_more)
        return k;
    end
    return -1;
  endfunction

  function automatic bit stream_clean(int stream);
    return model.flushes_taken[stream] == model.answered[stream] && cycle - last_answer_of[stream] > 24;
  endfunction

  function automatic fabric_packet generate_one(int lane, int first_class);
    fabric_packet p;
    int roll;
    int s;
    int k;
    k = class_with_credit((first_class >= 0 && fabric_credits[first_class] > 0) ? 1 : 0);
    if (k < 0)
      return idle_packet();
    roll = $urandom_range(0, 99);
    case (gen_mode)
      GEN_MIX, GEN_RANDOM: begin
        s = stream_base + $urandom_range(0, stream_limit - 1);
        if (stray_percent > 0 && num_streams < 32 && $urandom_range(0, 99) < stray_percent) begin
          s = $urandom_range(num_streams, 31);
          strays_sent++;
        end
        if (roll < mix_read)
          p = make_read(12'($urandom_range(0, 20)));
        else if (roll < mix_read + mix_flush)
          p = make_flush(s, k);
        else if (roll < mix_read + mix_flush + mix_ordered)
          p = make_write(s, 0, k, generator_addr());
        else
          p = make_write(s, 1, k, generator_addr());
      end
      GEN_STREAMING: begin
        s = $urandom_range(0, stream_limit - 1);
        if (roll < mix_ordered && stream_clean(s))
          p = make_write(s, 0, k, generator_addr());
        else
          p = make_write(s, 1, k, generator_addr());
      end
      GEN_PARKING: begin
        // Lane 1 carries the parking writes, on every cycle for half of all writes and on every
        // other cycle for a quarter. They go to streams 0 to park_streams-1, each kept behind an
        // unanswered flush, so there is at most one park a cycle.
        s = -1;
        if (lane == 1)
          lane1_count++;
        if (lane == 1 && (park_percent >= 50 || (park_percent >= 25 && lane1_count % 2 == 0))) begin
          for (int i = 0; i < park_streams; i++)
            if (model.flushes_taken[i] == model.answered[i]) begin
              s = i;
              break;
            end
          if (s >= 0)
            p = make_flush(s, k);
          else begin
            // Rotate over the parking streams on their own count: the cycle number has the parity of
            // the quarter rate and would send every parking write to half of the streams.
            s = park_rotation % park_streams;
            park_rotation++;
            p = make_write(s, 0, k, generator_addr());
            if (window_start >= 0 && window_end < 0)
              window_parked++;
          end
        end else
          p = make_write(park_streams + $urandom_range(0, num_streams - 1 - park_streams), 1, k, generator_addr());
      end
      GEN_PARK_EITHER: begin
        if ($urandom_range(0, 999) < park_chance) begin
          s = $urandom_range(0, park_streams - 1);
          if (park_written[s] >= park_epoch_writes) begin
            p = make_flush(s, k);
            park_written[s] = 0;
          end else begin
            p = make_write(s, 0, k, addr_for_port(port_turn % 8));
            park_written[s]++;
            port_turn++;
          end
        end else begin
          p = make_write(park_streams + $urandom_range(0, num_streams - 1 - park_streams), 1, k,
                         addr_for_port(port_turn % 8));
          port_turn++;
        end
      end
      GEN_BLOCKED: begin
        s = $urandom_range(0, blocked_streams - 1);
        if (roll < blocked_flush_percent)
          p = make_flush(s, k);
        else
          p = make_write(s, $urandom_range(0, 3) == 0, k, generator_addr());
      end
      default: p = idle_packet();
    endcase
    return p;
  endfunction

  function automatic void generate_pair();
    fabric_packet p0;
    fabric_packet p1;
    if (idle_percent > 0 && $urandom_range(0, 99) < idle_percent) begin
      send_pair(idle_packet(), idle_packet());
      return;
    end
    p0 = generate_one(0, -1);
    p1 = p0.valid && p0.kind <= KIND_FLUSH ? generate_one(1, int'(p0.class_id)) : generate_one(1, -1);
    if (p0.valid && p1.valid && p0.kind <= KIND_FLUSH && p1.kind <= KIND_FLUSH && p0.class_id == p1.class_id
        && fabric_credits[p0.class_id] < 2)
      p1 = idle_packet();
    send_pair(p0, p1);
  endfunction

  // ---------------------------------------------------------------------------
  // TAKE OF A PACKET
  function automatic pf_state_e pf_state_for(longint edge_index);
    if (pwr_fail_edge < 0 || edge_index < pwr_fail_edge)
      return PF_ACCEPTED;
    if (edge_index <= pwr_fail_edge + 4)
      return PF_UNCERTAIN;
    return PF_DROPPED;
  endfunction

  function automatic void take(fabric_packet p);
    pf_state_e state;
    state = pf_state_for(cycle + 1);
    packets_taken++;
    case (p.kind)
      KIND_WRITE: begin
        model.take_write(p.uid, p.stream, p.class_id, p.attr, p.addr, 12'(p.uid), state);
        ndr_mode_of[p.uid] = p.ndr_mode;
        writes_taken++;
        // A write parks while an older epoch of its stream is unanswered, or behind a parked write of
        // its stream that has not been processed. Processing is seen here as the header leaving, a
        // few cycles later, so the count is slightly high.
        if ((model.writes[p.uid].need_answers > model.answered[p.stream])
            || (last_parked[p.stream] >= 0 && model.writes.exists(last_parked[p.stream])
                && model.writes[last_parked[p.stream]] != null && !model.writes[last_parked[p.stream]].issued))
          last_parked[p.stream] = p.uid;
        if (window_start >= 0 && window_end < 0) begin
          window_writes++;
          if (last_parked[p.stream] == p.uid)
            window_waiting++;
        end
      end
      KIND_FLUSH: begin
        model.take_flush(p.uid, p.stream, state);
        if (window_start >= 0 && window_end < 0)
          window_flushes++;
      end
      KIND_CFG_READ:
        ticket_of[p.uid] = model.take_read(p.addr[11:0], p.expect_data, p.mask, p.expect_status, p.status_mask);
      default:
        model.take_config_write(p.addr[11:0], p.wdata);
    endcase
    if (threshold_check && p.kind <= KIND_FLUSH)
      parked_taken++;
  endfunction

  // ---------------------------------------------------------------------------
  // RESET VALUES
  // rst_n clears every output register, so the header fields and the stream, epoch and data of
  // fab_rsp stay at zero until the first valid after it, whatever they held before. The kind and
  // status of fab_rsp are left out, since nothing is said of them in a cycle without a response.
  function automatic void check_reset_values();
    for (int p = 0; p < 8; p++) begin
      if (port_m2s_valid[p] === 1'b1)
        header_seen[p] = 1;
      if (!header_seen[p] && {port_m2s_tag[8*p +: 8], port_m2s_addr[44*p +: 44], port_m2s_data_id[12*p +: 12],
                              port_m2s_opcode[4*p +: 4], port_m2s_meta[2*p +: 2]} !== '0) begin
        fail($sformatf("port %0d: header fields tag %h addr %h data id %h opcode %h meta %h before its first header",
                       p, port_m2s_tag[8*p +: 8], port_m2s_addr[44*p +: 44], port_m2s_data_id[12*p +: 12],
                       port_m2s_opcode[4*p +: 4], port_m2s_meta[2*p +: 2]));
        header_seen[p] = 1;
      end
    end
    if (fab_rsp_valid === 1'b1)
      response_seen = 1;
    if (!response_seen && {fab_rsp_stream, fab_rsp_epoch, fab_rsp_data} !== '0) begin
      fail($sformatf("fab_rsp stream %0d epoch %0d data %h before the first response", fab_rsp_stream,
                     fab_rsp_epoch, fab_rsp_data));
      response_seen = 1;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // OUTPUT MONITOR
  function automatic void observe();
    int   returned;
    int   uid;
    int   tag;
    int   lagged;
    longint reset_age;
    longint due;

    if (!rst_n) begin
      reset_age = cycle - reset_start;
      header_seen = '{default: 0};
      response_seen = 0;
      if (reset_age >= 3) begin
        checks_armed = 1;
        check_reset_values();
        if (fab_req0_ready !== 1'b0 || fab_req1_ready !== 1'b0)
          fail("fab_req ready high during rst_n");
        if (fab_crd_return !== 8'h00 || port_m2s_valid !== 8'h00 || fab_rsp_valid !== 1'b0 || pwr_fail_done !== 1'b0)
          fail($sformatf("output active during rst_n (crd %h m2s %h rsp %b done %b)",
                         fab_crd_return, port_m2s_valid, fab_rsp_valid, pwr_fail_done));
      end
      return;
    end
    if (!checks_armed)
      return;
    check_reset_values();

    if (fab_req0_ready !== fab_req1_ready)
      fail("fab_req0_ready differs from fab_req1_ready");

    // Count-bank init
    if (in_init) begin
      if (fab_crd_return !== 8'h00 || port_m2s_valid !== 8'h00 || fab_rsp_valid !== 1'b0)
        fail($sformatf("output active during count-bank init (crd %h m2s %h rsp %b)",
                       fab_crd_return, port_m2s_valid, fab_rsp_valid));
      if (fab_req0_ready === 1'b1) begin
        in_init = 0;
        init_end = cycle;
      end else if (cycle - reset_start > 600)
        fail("fab_req ready did not rise after reset");
      else
        return;
    end

    // Fabric credits
    for (int k = 0; k < 4; k++) begin
      returned = int'(fab_crd_return[2*k +: 2]);
      if (returned == 3)
        fail($sformatf("class %0d: three credits returned in one cycle", k));
      if (returned != 0 && pwr_fail_edge >= 0 && cycle > pwr_fail_edge + 5)
        fail($sformatf("class %0d: credit returned after pwr_fail", k));
      if (returned != 0 && threshold_check) begin
        lagged = parked_by_edge.exists(cycle - ADMIT_LAG) ? parked_by_edge[cycle - ADMIT_LAG] : 0;
        if (lagged >= model.threshold[k])
          fail($sformatf("class %0d: credit returned with %0d packets parked by cycle %0d, threshold %0d",
                         k, lagged, cycle - ADMIT_LAG, model.threshold[k]));
      end
      if (returned != 0)
        last_credit_cycle = cycle;
      credits_returned[k] += returned;
      if (credit_lag > 0) begin
        for (int i = 0; i < returned; i++) begin
          due = cycle + $urandom_range(0, credit_lag);
          if (credit_ready[k].size() > 0 && credit_ready[k][$] > due)
            due = credit_ready[k][$];
          credit_ready[k].push_back(due);
        end
        returned = 0;
      end
      while (credit_ready[k].size() > 0 && credit_ready[k][0] <= cycle) begin
        void'(credit_ready[k].pop_front());
        returned++;
      end
      fabric_credits[k] += returned;
      if (fabric_credits[k] > FABRIC_CREDITS)
        fail($sformatf("class %0d: fabric holds %0d credits", k, fabric_credits[k]));
    end

    // RwD headers
    for (int p = 0; p < 8; p++) begin
      if (port_m2s_valid[p] !== 1'b1) begin
        if (port_m2s_valid[p] !== 1'b0)
          fail($sformatf("port %0d: m2s valid unknown", p));
        continue;
      end
      if (m2s_credits[p] <= 0)
        fail($sformatf("port %0d: RwD header without an M2S credit", p));
      m2s_credits[p]--;
      tag = int'(port_m2s_tag[8*p +: 8]);
      uid = model.header(p, tag, port_m2s_addr[44*p +: 44], port_m2s_data_id[12*p +: 12],
                         port_m2s_opcode[4*p +: 4], port_m2s_meta[2*p +: 2], done_high);
      headers_seen++;
      last_progress = cycle;
      if (window_start >= 0 && window_end < 0)
        window_headers++;
      credit_due[p].push_back(last_credit_due[p] >= cycle + credit_delay_min ? last_credit_due[p] + 1
                                                                          : cycle + $urandom_range(credit_delay_min, credit_delay_max));
      last_credit_due[p] = credit_due[p][$];
      if (uid >= 0)
        schedule_ndr(p, tag, uid);
    end

    // Responses
    if (fab_rsp_valid === 1'b1) begin
      answers_seen++;
      last_progress = cycle;
      if (fab_rsp_kind == RSP_FLUSH) begin
        model.answer(int'(fab_rsp_stream), int'(fab_rsp_epoch), int'(fab_rsp_status));
        last_answer_of[fab_rsp_stream] = cycle;
      end else
        model.read_response(fab_rsp_data, fab_rsp_status);
    end else if (fab_rsp_valid !== 1'b0)
      fail("fab_rsp_valid unknown");

    // Power-fail done
    if (pwr_fail_done === 1'b1) begin
      if (pwr_fail_edge < 0)
        fail("pwr_fail_done without pwr_fail");
      else if (!done_high)
        model.power_done();
      done_high = 1;
    end else if (done_high)
      fail("pwr_fail_done fell before rst_n");
  endfunction

  // ---------------------------------------------------------------------------
  // PORT CONTROLLERS
  function automatic void schedule_ndr(int port, int tag, int uid);
    ndr_entry e;
    int mode;
    mode = ndr_mode_of.exists(uid) ? ndr_mode_of[uid] : NDR_NORMAL;
    e.tag = tag;
    e.uid = uid;
    e.opcode = S2M_CMP;
    e.due = cycle + $urandom_range(lat_min, lat_max);
    case (mode)
      NDR_HOLD:
        if (release_pending.exists(uid)) begin
          e.due = cycle + 1;
          ndr_queue[port].push_back(e);
        end else
          held[port].push_back(uid);
      NDR_LOST:
        lost[port].push_back(uid);
      NDR_BAD_OPCODE: begin
        e.opcode = 3'b010;
        ndr_queue[port].push_back(e);
      end
      default:
        ndr_queue[port].push_back(e);
    endcase
  endfunction

  function automatic bit port_quiet(int port);
    return model.pending_to_port[port] == 0 && cycle - model.last_take_to_port[port] > 12;
  endfunction

  function automatic void drive_controllers();
    int best;
    ndr_entry e;
    int uid;
    port_m2s_credit = '0;
    port_s2m_valid = '0;
    port_s2m_tag = {$urandom(), $urandom()};
    port_s2m_opcode = '0;
    for (int p = 0; p < 8; p++) begin
      if (!rst_n || in_init) begin
        // Stale NDRs and credits from before the reset; the block must ignore them.
        if (stale_inject && (!rst_n || cycle - reset_start < 90)) begin
          if ($urandom_range(0, 3) == 0)
            port_m2s_credit[p] = 1'b1;
          if (stale_tags[p].size() > 0 && $urandom_range(0, 2) == 0) begin
            port_s2m_valid[p] = 1'b1;
            port_s2m_tag[8*p +: 8] = 8'(stale_tags[p][$urandom_range(0, stale_tags[p].size() - 1)]);
          end
        end
        continue;
      end

      if (credit_due[p].size() > 0 && credit_due[p][0] <= cycle) begin
        void'(credit_due[p].pop_front());
        port_m2s_credit[p] = 1'b1;
        m2s_credits[p]++;
        if (m2s_credits[p] > M2S_CREDITS)
          fail($sformatf("bench: port %0d controller returned a credit it does not owe", p));
      end

      best = -1;
      foreach (ndr_queue[p][i])
        if (ndr_queue[p][i].due <= cycle && (best < 0 || ndr_queue[p][i].due < ndr_queue[p][best].due))
          best = i;
      if (best >= 0) begin
        e = ndr_queue[p][best];
        ndr_queue[p].delete(best);
        if (e.uid == -2 && !port_quiet(p))
          continue;
        port_s2m_valid[p] = 1'b1;
        port_s2m_tag[8*p +: 8] = 8'(e.tag);
        port_s2m_opcode[3*p +: 3] = e.opcode;
        uid = model.ndr(p, e.tag);
        if (e.uid >= 0)
          ndr_cycle_of[e.uid] = cycle;
        last_progress = cycle;
        if (dup_percent > 0 && e.uid >= 0 && $urandom_range(0, 99) < dup_percent)
          ndr_queue[p].push_back('{due: cycle + $urandom_range(2, 30), tag: e.tag, opcode: S2M_CMP, uid: -2});
      end
    end
  endfunction

  function automatic void release_ndr(int uid, int delay = 1);
    ndr_entry e;
    write_record w;
    if (!model.writes.exists(uid) || !model.writes[uid].issued) begin
      release_pending[uid] = 1;
      return;
    end
    w = model.writes[uid];
    foreach (held[w.port][i])
      if (held[w.port][i] == uid) begin
        held[w.port].delete(i);
        break;
      end
    e.due = cycle + delay;
    e.tag = w.tag;
    e.uid = uid;
    e.opcode = S2M_CMP;
    ndr_queue[w.port].push_back(e);
  endfunction

  function automatic void release_all_held();
    int uids[$];
    for (int p = 0; p < 8; p++)
      foreach (held[p][i])
        uids.push_back(held[p][i]);
    foreach (uids[i])
      release_ndr(uids[i], 1 + i / 8);
  endfunction

  // An NDR that the test places directly, ahead of the scheduled ones.
  function automatic void inject_ndr(int port, int tag, logic [2:0] opcode = S2M_CMP);
    ndr_queue[port].push_front('{due: 0, tag: tag, opcode: opcode, uid: -1});
  endfunction

  // ---------------------------------------------------------------------------
  // FABRIC DRIVER
  function automatic void drive_fabric();
    fabric_packet p0;
    fabric_packet p1;
    int need[4];
    bit enough;
    fab_req0_valid = 1'b0;
    fab_req1_valid = 1'b0;
    if (!rst_n || (in_init && !offer_in_init))
      return;

    if (lane0_queue.size() == 0 && gen_mode != GEN_NONE)
      generate_pair();
    if (lane0_queue.size() == 0)
      return;

    p0 = lane0_queue[0];
    p1 = lane1_queue[0];
    if (!p0.valid && !p1.valid) begin
      if (window_start >= 0 && window_end < 0)
        window_short_offer++;
      void'(lane0_queue.pop_front());
      void'(lane1_queue.pop_front());
      return;
    end

    need = '{0, 0, 0, 0};
    if (p0.valid && p0.kind <= KIND_FLUSH)
      need[p0.class_id]++;
    if (p1.valid && p1.kind <= KIND_FLUSH)
      need[p1.class_id]++;
    enough = 1;
    for (int k = 0; k < 4; k++)
      if (need[k] > fabric_credits[k])
        enough = 0;
    if (!enough) begin
      if (window_start >= 0 && window_end < 0)
        window_short_offer++;
      return;
    end

    if (window_start >= 0 && window_end < 0) begin
      if (fab_req0_ready !== 1'b1)
        window_ready_low++;
      if (!(p0.valid && p1.valid))
        window_short_offer++;
    end
    drive_lane(0, p0);
    drive_lane(1, p1);
    if (fab_req0_ready === 1'b1) begin
      for (int k = 0; k < 4; k++)
        fabric_credits[k] -= need[k];
      if (p0.valid)
        take(p0);
      if (p1.valid)
        take(p1);
      if (threshold_check)
        parked_by_edge[cycle + 1] = parked_taken;
      void'(lane0_queue.pop_front());
      void'(lane1_queue.pop_front());
      last_progress = cycle;
    end
  endfunction

  function automatic void drive_lane(int lane, fabric_packet p);
    logic [11:0] data_id;
    data_id = 12'(p.uid);
    if (lane == 0) begin
      fab_req0_valid = p.valid;
      fab_req0_kind = p.kind;
      fab_req0_class = p.class_id;
      fab_req0_stream = p.stream;
      fab_req0_attr = p.attr;
      fab_req0_addr = p.addr;
      fab_req0_data_id = data_id;
      fab_req0_wdata = p.wdata;
    end else begin
      fab_req1_valid = p.valid;
      fab_req1_kind = p.kind;
      fab_req1_class = p.class_id;
      fab_req1_stream = p.stream;
      fab_req1_attr = p.attr;
      fab_req1_addr = p.addr;
      fab_req1_data_id = data_id;
      fab_req1_wdata = p.wdata;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // CYCLE PROCESS
  always @(negedge clk) begin
    cycle++;
    model.cycle = cycle;
    model.now_ns = $realtime;
    observe();
    model.watch_tags();
    drive_controllers();
    drive_fabric();
    if (window_start >= 0 && window_end < 0 && writes_taken - headers_seen > window_held_max)
      window_held_max = writes_taken - headers_seen;
    if (threshold_check && !parked_by_edge.exists(cycle + 1))
      parked_by_edge[cycle + 1] = parked_taken;
    if (model.errors >= model.report_limit)
      finish_run();
    if (cycle >= max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      finish_run();
    end
    if (rst_n && !in_init && model.outstanding() > 0 && cycle - last_progress > progress_limit) begin
      fail($sformatf("watchdog: no progress for %0d cycles with %0d writes open", progress_limit,
                     model.open_write_count()));
      finish_run();
    end
    -> cycle_done;
  end

  // ---------------------------------------------------------------------------
  // TEST HELPERS
  function automatic void clear_controllers();
    for (int p = 0; p < 8; p++) begin
      ndr_queue[p].delete();
      held[p].delete();
      lost[p].delete();
      credit_due[p].delete();
      last_credit_due[p] = 0;
      m2s_credits[p] = M2S_CREDITS;
    end
    release_pending.delete();
  endfunction

  // Blocks a stream behind a write whose NDR is held, so that later ordered writes park.
  function automatic int block_stream(int stream, int class_id, int port = -1);
    fabric_packet w;
    w = make_write(stream, 1, class_id, port >= 0 ? addr_for_port(port) : random_addr(), NDR_HOLD);
    send_pair(w, make_flush(stream, class_id));
    return w.uid;
  endfunction

  function automatic void check_fabric_credits(string where);
    for (int k = 0; k < 4; k++)
      if (fabric_credits[k] != FABRIC_CREDITS)
        fail($sformatf("%s: fabric holds %0d credits of class %0d once idle", where, fabric_credits[k], k));
  endfunction

  bit finished = 0;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    if (model.errors > 0) begin
      $display("BENCH FAIL test=%s seed=%0d errors=%0d cycles=%0d", test_name, seed, model.errors, cycle);
      $finish(0);
      return;
    end
    $display("test=%s seed=%0d cycles=%0d writes=%0d headers=%0d answers=%0d", test_name, seed, cycle,
             writes_taken, headers_seen, answers_seen);
    $display("BENCH PASS");
    $finish(0);
  endfunction

  `include "meagre_wot_tests.sv"

  // ---------------------------------------------------------------------------
  // MAIN
  sequences seq;

  initial begin
    model = new();
    for (int k = 0; k < 4; k++) begin
      fabric_credits[k] = FABRIC_CREDITS;
      credits_returned[k] = 0;
    end
    for (int s = 0; s < 32; s++)
      last_answer_of[s] = 0;
    clear_controllers();
    seq = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test=%s seed=%0d period_ns=%0.3f", test_name, seed, period_ns);

    // Power-on reset of both domains
    rst_n = 1'b0;
    ref_rst_n = 1'b0;
    reset_start = 0;
    seq.cycles(12);
    ref_rst_n = 1'b1;
    seq.cycles(2);
    seq.apply_reset(4);

    case (test_name)
      "workload":    seq.test_workload();
      "latency":     seq.test_latency();
      "ordering":    seq.test_ordering();
      "window":      seq.test_window();
      "parking":     seq.test_parking();
      "credits":     seq.test_credits();
      "completions": seq.test_completions();
      "errors":      seq.test_errors();
      "power":       seq.test_power();
      "config":      seq.test_config();
      "resets":      seq.test_resets();
      "random":      seq.test_random();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
