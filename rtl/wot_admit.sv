// Stage-2 admission: per-stream ordering gate, issue slots, occupancy and credit return.
module wot_admit
  import wot_pkg::*;
#(
  parameter int NUM_STREAMS = 32
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,
  input  logic                                         init_done,
  input  logic                                         pwr_fail,

  // LANES
  input  logic [1:0]                                   lane_valid,
  input  packet_t [1:0]                                lane_packet,
  input  logic [1:0]                                   lane_late,
  output logic                                         lanes_advance,

  // HOLD BUFFER
  output logic [1:0]                                   park_valid,
  output packet_t [1:0]                                park_packet,
  input  logic                                         park_room,
  input  logic                                         release_valid,
  input  packet_t                                      release_packet,
  output logic                                         release_accept,
  output logic                                         release_blocked,
  input  logic                                         answer_left_valid,
  input  logic [STREAM_BITS-1:0]                       answer_left_stream,

  // STEERING
  output logic [2:0]                                   issue_valid,
  output issue_t [2:0]                                 issue_entry,
  input  logic                                         steer_room,

  // CONFIGURATION
  output logic [1:0]                                   cfg_valid,
  output cfg_access_t [1:0]                            cfg_access,
  input  logic                                         cfg_read_room,
  input  logic [NUM_CLASSES-1:0][OCCUPANCY_BITS-1:0]   threshold,
  output logic [OCCUPANCY_BITS-1:0]                    occupancy,
  output logic [1:0]                                   writes_accepted,
  output logic [1:0]                                   packets_dropped,

  // CREDITS
  output logic [7:0]                                   fab_crd_return,
  output logic                                         admit_idle
);

  // PER-STREAM STATE
  // The open count is held as open epochs minus one. The ready flags are
  // registered with the counts, so a lookup is one AND-OR tree a flag.
  logic [NUM_STREAMS-1:0][EPOCH_BITS-1:0] stream_slot;      // current epoch slot
  logic [NUM_STREAMS-1:0] listed;                           // parked packets not yet processed
  logic [NUM_STREAMS-1:0] several;                          // two or more of them
  logic [NUM_STREAMS-1:0] ordered_ready;                    // one epoch open
  logic [NUM_STREAMS-1:0] flush_ready;                      // at most three epochs open
  logic [NUM_STREAMS-1:0] flush_ready_next;                 // at most two epochs open

  // STREAM DECODE
  logic [NUM_STREAMS-1:0] release_hit;
  logic [NUM_STREAMS-1:0] lane0_hit;
  logic [NUM_STREAMS-1:0] lane1_hit;
  logic [NUM_STREAMS-1:0] answer_hit;

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_decode
    assign release_hit[s] = release_packet.stream == STREAM_BITS'(s);
    assign lane0_hit[s] = lane_packet[0].stream == STREAM_BITS'(s);
    assign lane1_hit[s] = lane_packet[1].stream == STREAM_BITS'(s);
    assign answer_hit[s] = answer_left_valid & (answer_left_stream == STREAM_BITS'(s));
  end

  // STATE LOOKUP
  logic [EPOCH_BITS-1:0] release_slot;
  logic release_ordered;
  logic release_flush;
  logic [EPOCH_BITS-1:0] lane0_slot;
  logic lane0_listed;
  logic lane0_several;
  logic lane0_ordered;
  logic lane0_flush;
  logic lane0_flush_next;
  logic [EPOCH_BITS-1:0] lane1_slot;
  logic lane1_listed;
  logic lane1_several;
  logic lane1_ordered;
  logic lane1_flush;
  logic lane1_flush_next;

  always_comb begin
    release_slot = '0;
    release_ordered = 1'b0;
    release_flush = 1'b0;
    lane0_slot = '0;
    lane0_listed = 1'b0;
    lane0_several = 1'b0;
    lane0_ordered = 1'b0;
    lane0_flush = 1'b0;
    lane0_flush_next = 1'b0;
    lane1_slot = '0;
    lane1_listed = 1'b0;
    lane1_several = 1'b0;
    lane1_ordered = 1'b0;
    lane1_flush = 1'b0;
    lane1_flush_next = 1'b0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      release_slot |= {EPOCH_BITS{release_hit[s]}} & stream_slot[s];
      release_ordered |= release_hit[s] & ordered_ready[s];
      release_flush |= release_hit[s] & flush_ready[s];
      lane0_slot |= {EPOCH_BITS{lane0_hit[s]}} & stream_slot[s];
      lane0_listed |= lane0_hit[s] & listed[s];
      lane0_several |= lane0_hit[s] & several[s];
      lane0_ordered |= lane0_hit[s] & ordered_ready[s];
      lane0_flush |= lane0_hit[s] & flush_ready[s];
      lane0_flush_next |= lane0_hit[s] & flush_ready_next[s];
      lane1_slot |= {EPOCH_BITS{lane1_hit[s]}} & stream_slot[s];
      lane1_listed |= lane1_hit[s] & listed[s];
      lane1_several |= lane1_hit[s] & several[s];
      lane1_ordered |= lane1_hit[s] & ordered_ready[s];
      lane1_flush |= lane1_hit[s] & flush_ready[s];
      lane1_flush_next |= lane1_hit[s] & flush_ready_next[s];
    end
  end

  // RELEASE CANDIDATE
  logic release_write;
  logic release_allowed;
  logic release_closes;

  assign release_write = release_packet.kind == KIND_WRITE;
  assign release_allowed = release_write ? (release_packet.attr[ATTR_RELAXED] | release_ordered) : release_flush;
  assign release_accept = release_valid & release_allowed & steer_room;
  assign release_blocked = release_valid & ~release_allowed;
  assign release_closes = release_accept & ~release_write;

  // LANE PACKETS
  logic lane0_request;
  logic lane0_write;
  logic lane0_relaxed;
  logic lane0_config;
  logic lane0_read;
  logic lane0_drop;
  logic lane0_keep;
  logic lane1_request;
  logic lane1_write;
  logic lane1_relaxed;
  logic lane1_config;
  logic lane1_read;
  logic lane1_drop;
  logic lane1_keep;

  assign lane0_request = lane_valid[0] & ~lane_packet[0].kind[1];
  assign lane0_write = lane_packet[0].kind == KIND_WRITE;
  assign lane0_relaxed = lane_packet[0].attr[ATTR_RELAXED];
  assign lane0_config = lane_valid[0] & lane_packet[0].kind[1];
  assign lane0_read = lane_valid[0] & (lane_packet[0].kind == KIND_CFG_READ);
  assign lane0_drop = lane0_request & (lane_late[0] | ~|lane0_hit);
  assign lane0_keep = lane0_request & ~lane0_drop;

  assign lane1_request = lane_valid[1] & ~lane_packet[1].kind[1];
  assign lane1_write = lane_packet[1].kind == KIND_WRITE;
  assign lane1_relaxed = lane_packet[1].attr[ATTR_RELAXED];
  assign lane1_config = lane_valid[1] & lane_packet[1].kind[1];
  assign lane1_read = lane_valid[1] & (lane_packet[1].kind == KIND_CFG_READ);
  assign lane1_drop = lane1_request & (lane_late[1] | ~|lane1_hit);
  assign lane1_keep = lane1_request & ~lane1_drop;

  // SAME-STREAM CORRECTIONS
  logic lane0_same_release;
  logic lane1_same_release;
  logic lane1_same_lane0;

  assign lane0_same_release = release_packet.stream == lane_packet[0].stream;
  assign lane1_same_release = release_packet.stream == lane_packet[1].stream;
  assign lane1_same_lane0 = lane0_keep & (lane_packet[0].stream == lane_packet[1].stream);

  // LANE 0 CANDIDATES
  // Alone: no release of the stream this cycle. Behind: an accepted release
  // of the stream, which may empty the list or open a new epoch.
  logic lane0_alone;
  logic lane0_behind;

  assign lane0_alone = ~lane0_listed & (lane0_write ? (lane0_relaxed | lane0_ordered) : lane0_flush);
  assign lane0_behind = ~lane0_several & (lane0_write ? (lane0_relaxed | (lane0_ordered & release_write))
                                                      : (release_write ? lane0_flush : lane0_flush_next));

  // LANE 1 CANDIDATES
  // Indexed by {release of the stream accepted, lane-0 flush of the stream
  // processed}. A flush needs open + flushes ahead <= 3.
  logic [3:0] lane1_candidate;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic after_release;
      logic after_flush;
      logic [1:0] shifts;
      logic flush_ok;
      after_release = c[1];
      after_flush = c[0];
      shifts = {1'b0, after_release & ~release_write} + {1'b0, after_flush};
      case (shifts)
        2'd0: flush_ok = lane1_flush;
        2'd1: flush_ok = lane1_flush_next;
        default: flush_ok = lane1_ordered;
      endcase
      lane1_candidate[c] = ~(after_release ? lane1_several : lane1_listed)
                         & (lane1_write ? (lane1_relaxed | (lane1_ordered & (shifts == 2'd0))) : flush_ok);
    end
  end

  // DECISIONS WITH AND WITHOUT THE RELEASE
  // Both outcomes of the release are decided in parallel and picked by
  // release_accept, which keeps the release off the lane decision path. The
  // release has an issue slot of its own, so it never holds the lanes.
  logic [1:0] lane0_allowed_if;
  logic [1:0] lane1_allowed_if;
  logic [1:0] lane0_process_if;
  logic [1:0] lane1_process_if;
  logic [1:0] lane0_park_if;
  logic [1:0] lane1_park_if;
  logic [1:0] advance_if;
  logic reads_ok;
  logic slots_ok;

  assign reads_ok = ~(lane0_read | lane1_read) | cfg_read_room;
  // A release is accepted only with steer_room high, so only the outcome
  // without it can lack slots.
  assign slots_ok = ~(lane0_process_if[0] | lane1_process_if[0]) | steer_room;

  for (genvar taken = 0; taken < 2; taken++) begin : g_outcome
    logic after_release0;
    logic after_release1;
    logic after_flush;
    logic parks_ok;

    assign after_release0 = (taken == 1) & lane0_same_release;
    assign after_release1 = (taken == 1) & lane1_same_release;
    assign lane0_allowed_if[taken] = after_release0 ? lane0_behind : lane0_alone;
    assign after_flush = lane1_same_lane0 & lane0_allowed_if[taken] & ~lane0_write;
    assign lane1_allowed_if[taken] = ~(lane1_same_lane0 & ~lane0_allowed_if[taken])
                                   & lane1_candidate[{after_release1, after_flush}];

    assign lane0_process_if[taken] = lane0_keep & lane0_allowed_if[taken];
    assign lane0_park_if[taken] = lane0_keep & ~lane0_allowed_if[taken];
    assign lane1_process_if[taken] = lane1_keep & lane1_allowed_if[taken];
    assign lane1_park_if[taken] = lane1_keep & ~lane1_allowed_if[taken];

    // Both lanes are held when either cannot be taken, so no packet passes
    // an older one of its stream.
    assign parks_ok = ~(lane0_park_if[taken] | lane1_park_if[taken]) | park_room;
    assign advance_if[taken] = slots_ok & parks_ok & reads_ok;
  end

  // OUTCOME
  logic lane0_after_release;
  logic lane0_shift;
  logic lane1_shift_release;
  logic lane1_shift_lane0;
  logic lane0_process;
  logic lane1_process;
  logic lane0_park;
  logic lane1_park;
  logic lane0_issue;
  logic lane1_issue;

  assign lanes_advance = release_accept ? advance_if[1] : advance_if[0];
  assign lane0_process = release_accept ? lane0_process_if[1] : lane0_process_if[0];
  assign lane1_process = release_accept ? lane1_process_if[1] : lane1_process_if[0];
  assign lane0_park = release_accept ? lane0_park_if[1] : lane0_park_if[0];
  assign lane1_park = release_accept ? lane1_park_if[1] : lane1_park_if[0];
  assign lane0_issue = lane0_process & lanes_advance;
  assign lane1_issue = lane1_process & lanes_advance;

  assign lane0_after_release = release_accept & lane0_same_release;
  assign lane0_shift = lane0_after_release & ~release_write;
  assign lane1_shift_release = release_accept & lane1_same_release & ~release_write;
  assign lane1_shift_lane0 = lane1_same_lane0 & lane0_process & ~lane0_write;

  // PARKS AND CONFIGURATION
  assign park_valid[0] = lane0_park & lanes_advance;
  assign park_valid[1] = lane1_park & lanes_advance;
  assign park_packet = lane_packet;

  // cfg_valid leaves unregistered because cfg_read_room is counted against
  // reads of the same cycle.
  assign cfg_valid[0] = lane0_config & lanes_advance;
  assign cfg_valid[1] = lane1_config & lanes_advance;

  for (genvar lane = 0; lane < 2; lane++) begin : g_cfg
    assign cfg_access[lane].write = lane_packet[lane].kind == KIND_CFG_WRITE;
    assign cfg_access[lane].addr = lane_packet[lane].addr[CFG_ADDR_BITS-1:0];
    assign cfg_access[lane].wdata = lane_packet[lane].wdata;
  end

  // ISSUE ENTRIES
  issue_t release_entry;
  issue_t lane0_entry;
  issue_t lane1_entry;

  assign release_entry.marker = ~release_write;
  assign release_entry.stream = release_packet.stream;
  assign release_entry.epoch = release_slot;
  assign release_entry.attr = release_packet.attr;
  assign release_entry.addr = release_packet.addr;
  assign release_entry.data_id = release_packet.data_id;

  assign lane0_entry.marker = ~lane0_write;
  assign lane0_entry.stream = lane_packet[0].stream;
  assign lane0_entry.epoch = lane0_slot + EPOCH_BITS'(lane0_shift);
  assign lane0_entry.attr = lane_packet[0].attr;
  assign lane0_entry.addr = lane_packet[0].addr;
  assign lane0_entry.data_id = lane_packet[0].data_id;

  assign lane1_entry.marker = ~lane1_write;
  assign lane1_entry.stream = lane_packet[1].stream;
  assign lane1_entry.epoch = lane1_slot + EPOCH_BITS'(lane1_shift_release) + EPOCH_BITS'(lane1_shift_lane0);
  assign lane1_entry.attr = lane_packet[1].attr;
  assign lane1_entry.addr = lane_packet[1].addr;
  assign lane1_entry.data_id = lane_packet[1].data_id;

  // ISSUE SLOTS
  // Slot 0 carries the release and slots 1 and 2 the lanes, in age order.
  // The registers hold while steer_room is low.
  logic [2:0] issue_valid_q;
  issue_t [2:0] issue_entry_held;
  logic [2:0] issue_valid_d;
  issue_t [2:0] issue_entry_d;

  assign issue_valid_d = {lane1_issue, lane0_issue, release_accept};
  assign issue_entry_d = {lane1_entry, lane0_entry, release_entry};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 3'b000;
    end else if (steer_room) begin
      issue_valid_q <= issue_valid_d;
    end
  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_issue
    logic issue_clk;
    issue_t issue_entry_q;

    wot_clock_gate u_issue_gate (
      .clk         (clk),
      .enable      (~rst_n | (steer_room & issue_valid_d[slot])),
      .test_enable (scan_en),
      .gated_clk   (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
      if (!rst_n) begin
        issue_entry_q <= '0;
      end else begin
        issue_entry_q <= issue_entry_d[slot];
      end
    end

    assign issue_entry_held[slot] = issue_entry_q;
  end

  assign issue_valid = issue_valid_q;
  assign issue_entry = issue_entry_held;

  // STREAM STATE UPDATE
  // Every next value and its flags are prepared from the registers for both
  // outcomes of lanes_advance, which picks one as the last step, to keep the
  // adders and the event decode off the decision path.
  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_stream
    logic released;
    logic release_close;
    logic [1:0] lane_parks;
    logic [1:0] lane_closes;
    logic answered;
    logic stream_enable;
    logic stream_clk;
    logic [EPOCH_BITS-1:0] slot_q;
    logic [1:0] open_q;
    logic [HOLD_INDEX_BITS-1:0] parked_q;
    logic listed_q;
    logic several_q;
    logic ordered_q;
    logic flush_q;
    logic flush_next_q;
    logic three_parked;
    logic [3:0][1:0] open_choice;
    logic [3:0][EPOCH_BITS-1:0] slot_choice;
    logic [1:0][HOLD_INDEX_BITS-1:0] parked_if;
    logic [1:0] listed_if;
    logic [1:0] several_if;
    logic [1:0][1:0] closes_if;
    logic [HOLD_INDEX_BITS-1:0] parked_d;
    logic listed_d;
    logic several_d;
    logic [1:0] closes;
    logic [1:0] open_d;

    assign released = release_accept & release_hit[s];
    assign release_close = release_closes & release_hit[s];
    assign lane_parks = {lane1_park & lane1_hit[s], lane0_park & lane0_hit[s]};
    assign lane_closes = {lane1_process & ~lane1_write & lane1_hit[s], lane0_process & ~lane0_write & lane0_hit[s]};
    assign answered = answer_hit[s];
    assign stream_enable = ~rst_n | released | (lanes_advance & |(lane_parks | lane_closes)) | answered;
    assign three_parked = (|parked_q[HOLD_INDEX_BITS-1:2]) | (&parked_q[1:0]);

    for (genvar advance = 0; advance < 2; advance++) begin : g_outcome
      logic [1:0] parks;

      assign parks = (advance == 1) ? ({1'b0, lane_parks[0]} + {1'b0, lane_parks[1]}) : 2'd0;
      assign closes_if[advance] = {1'b0, release_close}
                                + ((advance == 1) ? ({1'b0, lane_closes[0]} + {1'b0, lane_closes[1]}) : 2'd0);

      always_comb begin
        parked_if[advance] = parked_q;
        listed_if[advance] = listed_q;
        several_if[advance] = several_q;
        case ({parks, released})
          3'b001: begin
            parked_if[advance] = parked_q - 1'b1;
            listed_if[advance] = several_q;
            several_if[advance] = three_parked;
          end
          3'b010, 3'b101: begin
            parked_if[advance] = parked_q + 1'b1;
            listed_if[advance] = 1'b1;
            several_if[advance] = listed_q;
          end
          3'b100: begin
            parked_if[advance] = parked_q + HOLD_INDEX_BITS'(2);
            listed_if[advance] = 1'b1;
            several_if[advance] = 1'b1;
          end
          default: begin
          end
        endcase
      end
    end

    for (genvar c = 0; c < 4; c++) begin : g_choice
      assign open_choice[c] = open_q + 2'(c) - {1'b0, answered};
      assign slot_choice[c] = slot_q + EPOCH_BITS'(c);
    end

    assign parked_d = lanes_advance ? parked_if[1] : parked_if[0];
    assign listed_d = lanes_advance ? listed_if[1] : listed_if[0];
    assign several_d = lanes_advance ? several_if[1] : several_if[0];
    assign closes = lanes_advance ? closes_if[1] : closes_if[0];
    assign open_d = open_choice[closes];

    wot_clock_gate u_stream_gate (
      .clk         (clk),
      .enable      (stream_enable),
      .test_enable (scan_en),
      .gated_clk   (stream_clk)
    );

    always_ff @(posedge stream_clk) begin
      if (!rst_n) begin
        slot_q <= '0;
        open_q <= '0;
        parked_q <= '0;
        listed_q <= 1'b0;
        several_q <= 1'b0;
        ordered_q <= 1'b1;
        flush_q <= 1'b1;
        flush_next_q <= 1'b1;
      end else begin
        slot_q <= slot_choice[closes];
        open_q <= open_d;
        parked_q <= parked_d;
        listed_q <= listed_d;
        several_q <= several_d;
        ordered_q <= open_d == 2'd0;
        flush_q <= open_d != 2'd3;
        flush_next_q <= open_d <= 2'd1;
      end
    end

    assign stream_slot[s] = slot_q;
    assign listed[s] = listed_q;
    assign several[s] = several_q;
    assign ordered_ready[s] = ordered_q;
    assign flush_ready[s] = flush_q;
    assign flush_ready_next[s] = flush_next_q;
  end

  // OCCUPANCY AND COUNTERS
  logic [OCCUPANCY_BITS-1:0] occupancy_q;
  logic [OCCUPANCY_BITS-1:0] occupancy_d;
  logic [1:0] writes_accepted_q;
  logic [1:0] packets_dropped_q;
  logic [1:0] lane_park_count;
  logic [OCCUPANCY_BITS-1:0] occupancy_if_advance;
  logic [OCCUPANCY_BITS-1:0] occupancy_if_held;

  assign lane_park_count = {1'b0, lane0_park} + {1'b0, lane1_park};

  always_comb begin
    case ({lane_park_count, release_accept})
      3'b001: occupancy_if_advance = occupancy_q - 1'b1;
      3'b010: occupancy_if_advance = occupancy_q + 1'b1;
      3'b100: occupancy_if_advance = occupancy_q + OCCUPANCY_BITS'(2);
      3'b101: occupancy_if_advance = occupancy_q + 1'b1;
      default: occupancy_if_advance = occupancy_q;
    endcase
  end

  assign occupancy_if_held = release_accept ? occupancy_q - 1'b1 : occupancy_q;
  assign occupancy_d = lanes_advance ? occupancy_if_advance : occupancy_if_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy_q <= '0;
      writes_accepted_q <= '0;
      packets_dropped_q <= '0;
    end else begin
      occupancy_q <= occupancy_d;
      writes_accepted_q <= {1'b0, lanes_advance & lane0_keep & lane0_write}
                         + {1'b0, lanes_advance & lane1_keep & lane1_write};
      packets_dropped_q <= {1'b0, lanes_advance & lane0_drop} + {1'b0, lanes_advance & lane1_drop};
    end
  end

  assign occupancy = occupancy_q;
  assign writes_accepted = writes_accepted_q;
  assign packets_dropped = packets_dropped_q;

  // CREDIT TAPS
  // headroom_ge*_q describe the occupancy register of the previous cycle and
  // pipe_write_q the credit-bearing packets that left admission in that
  // cycle, which that occupancy does not count yet.
  (* keep *) logic [NUM_CLASSES-1:0] headroom_ge1_q;
  (* keep *) logic [NUM_CLASSES-1:0] headroom_ge2_q;
  (* keep *) logic [NUM_CLASSES-1:0] headroom_ge3_q;
  (* keep *) logic [1:0] pipe_write_q;

  logic [OCCUPANCY_BITS:0] occupancy_plus1;
  logic [OCCUPANCY_BITS:0] occupancy_plus2;
  logic [OCCUPANCY_BITS:0] occupancy_plus3;

  assign occupancy_plus1 = {1'b0, occupancy_q} + 1'b1;
  assign occupancy_plus2 = {1'b0, occupancy_q} + (OCCUPANCY_BITS + 1)'(2);
  assign occupancy_plus3 = {1'b0, occupancy_q} + (OCCUPANCY_BITS + 1)'(3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      headroom_ge1_q <= '0;
      headroom_ge2_q <= '0;
      headroom_ge3_q <= '0;
      pipe_write_q <= '0;
    end else begin
      for (int k = 0; k < NUM_CLASSES; k++) begin
        headroom_ge1_q[k] <= (occupancy_plus1 <= {1'b0, threshold[k]});
        headroom_ge2_q[k] <= (occupancy_plus2 <= {1'b0, threshold[k]});
        headroom_ge3_q[k] <= (occupancy_plus3 <= {1'b0, threshold[k]});
      end
      pipe_write_q[0] <= lanes_advance & lane0_request & ~lane_late[0];
      pipe_write_q[1] <= lanes_advance & lane1_request & ~lane_late[1];
    end
  end

  // CREDIT RETURN
  // The synchronized pwr_fail is held here until reset, as for the lanes.
  logic pwr_fail_held_q;
  logic credits_stopped;

  assign credits_stopped = pwr_fail | pwr_fail_held_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pwr_fail_held_q <= 1'b0;
    end else begin
      pwr_fail_held_q <= credits_stopped;
    end
  end

  logic [NUM_CLASSES-1:0][4:0] owed_q;                      // 0 to 16 credits
  logic [NUM_CLASSES-1:0] credit_open;
  logic [NUM_CLASSES-1:0][1:0] credit_count;
  logic [7:0] fab_crd_return_q;

  for (genvar k = 0; k < NUM_CLASSES; k++) begin : g_class
    logic [1:0] owed_add;
    logic [4:0] owed_left;

    assign credit_open[k] = headroom_ge1_q[k] & ~credits_stopped & init_done;
    assign credit_count[k] = ~credit_open[k] ? 2'd0
                           : (owed_q[k] >= 5'd2) ? 2'd2
                           : owed_q[k][1:0];
    // The lane terms do not depend on the decision, so only lanes_advance
    // is late here.
    assign owed_add = {1'b0, lane0_request & ~lane_late[0] & (lane_packet[0].class_id == CLASS_BITS'(k))}
                    + {1'b0, lane1_request & ~lane_late[1] & (lane_packet[1].class_id == CLASS_BITS'(k))};
    assign owed_left = owed_q[k] - {3'b000, credit_count[k]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed_q[k] <= '0;
        fab_crd_return_q[2*k +: 2] <= 2'd0;
      end else begin
        owed_q[k] <= lanes_advance ? owed_left + {3'b000, owed_add} : owed_left;
        fab_crd_return_q[2*k +: 2] <= credit_count[k];
      end
    end
  end

  assign fab_crd_return = fab_crd_return_q;

  // IDLE
  // Configuration packets use no port or hold entry, so a steady flow of them
  // must not keep the unit busy.
  assign admit_idle = ~(lane0_request | lane1_request) & (occupancy_q == '0) & ~|issue_valid_q;

endmodule
