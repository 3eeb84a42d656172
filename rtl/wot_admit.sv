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
  output logic [1:0]                                   issue_valid,
  output issue_t [1:0]                                 issue_entry,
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
  logic [NUM_STREAMS-1:0][EPOCH_BITS-1:0] stream_slot;      // current epoch slot
  logic [NUM_STREAMS-1:0][1:0] stream_open;                 // open epochs minus one
  logic [NUM_STREAMS-1:0][HOLD_INDEX_BITS-1:0] stream_parked;  // parked and not yet processed
  logic [NUM_STREAMS-1:0] listed;
  logic [NUM_STREAMS-1:0] several;

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_flags
    assign listed[s] = |stream_parked[s];
    assign several[s] = |stream_parked[s][HOLD_INDEX_BITS-1:1];
  end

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
  logic [1:0] release_open;
  logic [EPOCH_BITS-1:0] lane0_slot;
  logic [1:0] lane0_open;
  logic lane0_listed;
  logic lane0_several;
  logic [EPOCH_BITS-1:0] lane1_slot;
  logic [1:0] lane1_open;
  logic lane1_listed;
  logic lane1_several;

  always_comb begin
    release_slot = '0;
    release_open = '0;
    lane0_slot = '0;
    lane0_open = '0;
    lane0_listed = 1'b0;
    lane0_several = 1'b0;
    lane1_slot = '0;
    lane1_open = '0;
    lane1_listed = 1'b0;
    lane1_several = 1'b0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      release_slot |= {EPOCH_BITS{release_hit[s]}} & stream_slot[s];
      release_open |= {2{release_hit[s]}} & stream_open[s];
      lane0_slot |= {EPOCH_BITS{lane0_hit[s]}} & stream_slot[s];
      lane0_open |= {2{lane0_hit[s]}} & stream_open[s];
      lane0_listed |= lane0_hit[s] & listed[s];
      lane0_several |= lane0_hit[s] & several[s];
      lane1_slot |= {EPOCH_BITS{lane1_hit[s]}} & stream_slot[s];
      lane1_open |= {2{lane1_hit[s]}} & stream_open[s];
      lane1_listed |= lane1_hit[s] & listed[s];
      lane1_several |= lane1_hit[s] & several[s];
    end
  end

  // RELEASE CANDIDATE
  logic release_write;
  logic release_allowed;
  logic release_closes;

  assign release_write = release_packet.kind == KIND_WRITE;
  assign release_allowed = release_write ? (release_packet.attr[ATTR_RELAXED] | (release_open == 2'd0))
                                         : (release_open != 2'd3);
  assign release_accept = release_valid & release_allowed & steer_room;
  assign release_blocked = release_valid & ~release_allowed;
  assign release_closes = release_accept & ~release_write;

  // LANE 0
  logic lane0_request;
  logic lane0_write;
  logic lane0_relaxed;
  logic lane0_config;
  logic lane0_read;
  logic lane0_drop;
  logic lane0_after_release;
  logic lane0_waits;
  logic lane0_shift;
  logic lane0_allowed;
  logic lane0_process;
  logic lane0_park;

  assign lane0_request = lane_valid[0] & ~lane_packet[0].kind[1];
  assign lane0_write = lane_packet[0].kind == KIND_WRITE;
  assign lane0_relaxed = lane_packet[0].attr[ATTR_RELAXED];
  assign lane0_config = lane_valid[0] & lane_packet[0].kind[1];
  assign lane0_read = lane_valid[0] & (lane_packet[0].kind == KIND_CFG_READ);
  assign lane0_drop = lane0_request & pwr_fail;

  // An accepted release of the same stream changes the state lane 0 sees.
  assign lane0_after_release = release_accept & (release_packet.stream == lane_packet[0].stream);
  assign lane0_waits = lane0_after_release ? lane0_several : lane0_listed;
  assign lane0_shift = lane0_after_release & ~release_write;
  assign lane0_allowed = ~lane0_waits & (lane0_write ? (lane0_relaxed | ((lane0_open == 2'd0) & ~lane0_shift))
                                                     : (lane0_shift ? (lane0_open <= 2'd1) : (lane0_open != 2'd3)));
  assign lane0_process = lane0_request & ~pwr_fail & lane0_allowed;
  assign lane0_park = lane0_request & ~pwr_fail & ~lane0_allowed;

  // LANE 1
  logic lane1_request;
  logic lane1_write;
  logic lane1_relaxed;
  logic lane1_config;
  logic lane1_read;
  logic lane1_drop;
  logic lane1_after_release;
  logic lane1_after_lane0;
  logic lane1_waits;
  logic lane1_shift_release;
  logic lane1_shift_lane0;
  logic lane1_allowed;
  logic lane1_process;
  logic lane1_park;
  logic [1:0] lane1_flush_limit;

  assign lane1_request = lane_valid[1] & ~lane_packet[1].kind[1];
  assign lane1_write = lane_packet[1].kind == KIND_WRITE;
  assign lane1_relaxed = lane_packet[1].attr[ATTR_RELAXED];
  assign lane1_config = lane_valid[1] & lane_packet[1].kind[1];
  assign lane1_read = lane_valid[1] & (lane_packet[1].kind == KIND_CFG_READ);
  assign lane1_drop = lane1_request & pwr_fail;

  assign lane1_after_release = release_accept & (release_packet.stream == lane_packet[1].stream);
  assign lane1_after_lane0 = lane0_request & (lane_packet[0].stream == lane_packet[1].stream);
  assign lane1_waits = (lane1_after_release ? lane1_several : lane1_listed) | (lane1_after_lane0 & lane0_park);
  assign lane1_shift_release = lane1_after_release & ~release_write;
  assign lane1_shift_lane0 = lane1_after_lane0 & lane0_process & ~lane0_write;

  // A flush needs open + shifts <= 3, with the open count held as open - 1.
  always_comb begin
    case ({lane1_shift_release, lane1_shift_lane0})
      2'b00: lane1_flush_limit = 2'd2;
      2'b11: lane1_flush_limit = 2'd0;
      default: lane1_flush_limit = 2'd1;
    endcase
  end

  assign lane1_allowed = ~lane1_waits & (lane1_write ? (lane1_relaxed | ((lane1_open == 2'd0) & ~lane1_shift_release & ~lane1_shift_lane0))
                                                     : (lane1_open <= lane1_flush_limit));
  assign lane1_process = lane1_request & ~pwr_fail & lane1_allowed;
  assign lane1_park = lane1_request & ~pwr_fail & ~lane1_allowed;

  // ADVANCE
  // Both lanes are held when either cannot be taken, so no packet passes an
  // older one of its stream.
  logic slots_ok;
  logic parks_ok;
  logic reads_ok;

  assign slots_ok = ~(lane0_process | lane1_process)
                  | (steer_room & ~(release_accept & lane0_process & lane1_process));
  assign parks_ok = ~(lane0_park | lane1_park) | park_room;
  assign reads_ok = ~(lane0_read | lane1_read) | cfg_read_room;
  assign lanes_advance = slots_ok & parks_ok & reads_ok;

  logic lane0_issue;
  logic lane1_issue;

  assign lane0_issue = lane0_process & lanes_advance;
  assign lane1_issue = lane1_process & lanes_advance;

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
  // Slots are packed from slot 0, releases first. The registers hold while
  // steer_room is low, and steering tracks which entries it has taken.
  logic [1:0] issue_valid_q;
  issue_t [1:0] issue_entry_held;
  logic [1:0] issue_valid_d;
  issue_t [1:0] issue_entry_d;

  always_comb begin
    issue_valid_d[0] = release_accept | lane0_issue | lane1_issue;
    issue_valid_d[1] = (release_accept & (lane0_issue | lane1_issue)) | (lane0_issue & lane1_issue);
    if (release_accept) begin
      issue_entry_d[0] = release_entry;
    end else if (lane0_issue) begin
      issue_entry_d[0] = lane0_entry;
    end else begin
      issue_entry_d[0] = lane1_entry;
    end
    if (release_accept & lane0_issue) begin
      issue_entry_d[1] = lane0_entry;
    end else begin
      issue_entry_d[1] = lane1_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 2'b00;
    end else if (steer_room) begin
      issue_valid_q <= issue_valid_d;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_issue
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
  // Each increment is prepared from the register and picked by the late
  // event bits, to keep the adders off the decision path.
  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_stream
    logic released;
    logic [1:0] parks;
    logic [1:0] closes;
    logic answered;
    logic stream_enable;
    logic stream_clk;
    logic [EPOCH_BITS-1:0] slot_q;
    logic [1:0] open_q;
    logic [HOLD_INDEX_BITS-1:0] parked_q;
    logic [HOLD_INDEX_BITS-1:0] parked_d;
    logic [1:0] open_d;

    assign released = release_accept & release_hit[s];
    assign parks = {1'b0, park_valid[0] & lane0_hit[s]} + {1'b0, park_valid[1] & lane1_hit[s]};
    assign closes = {1'b0, release_closes & release_hit[s]}
                  + {1'b0, lane0_issue & ~lane0_write & lane0_hit[s]}
                  + {1'b0, lane1_issue & ~lane1_write & lane1_hit[s]};
    assign answered = answer_hit[s];
    assign stream_enable = ~rst_n | released | (|parks) | (|closes) | answered;

    always_comb begin
      case ({parks, released})
        3'b001: parked_d = parked_q - 1'b1;
        3'b010: parked_d = parked_q + 1'b1;
        3'b100: parked_d = parked_q + HOLD_INDEX_BITS'(2);
        3'b101: parked_d = parked_q + 1'b1;
        default: parked_d = parked_q;
      endcase
    end

    assign open_d = open_q + closes - {1'b0, answered};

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
      end else begin
        slot_q <= slot_q + closes;
        open_q <= open_d;
        parked_q <= parked_d;
      end
    end

    assign stream_slot[s] = slot_q;
    assign stream_open[s] = open_q;
    assign stream_parked[s] = parked_q;
  end

  // OCCUPANCY AND COUNTERS
  logic [OCCUPANCY_BITS-1:0] occupancy_q;
  logic [OCCUPANCY_BITS-1:0] occupancy_d;
  logic [1:0] writes_accepted_q;
  logic [1:0] packets_dropped_q;
  logic [1:0] park_count;

  assign park_count = {1'b0, park_valid[0]} + {1'b0, park_valid[1]};

  always_comb begin
    case ({park_count, release_accept})
      3'b001: occupancy_d = occupancy_q - 1'b1;
      3'b010: occupancy_d = occupancy_q + 1'b1;
      3'b100: occupancy_d = occupancy_q + OCCUPANCY_BITS'(2);
      3'b101: occupancy_d = occupancy_q + 1'b1;
      default: occupancy_d = occupancy_q;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy_q <= '0;
      writes_accepted_q <= '0;
      packets_dropped_q <= '0;
    end else begin
      occupancy_q <= occupancy_d;
      writes_accepted_q <= {1'b0, lanes_advance & lane_valid[0] & lane0_write & ~pwr_fail}
                         + {1'b0, lanes_advance & lane_valid[1] & lane1_write & ~pwr_fail};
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
      pipe_write_q[0] <= lanes_advance & lane0_request & ~pwr_fail;
      pipe_write_q[1] <= lanes_advance & lane1_request & ~pwr_fail;
    end
  end

  // CREDIT RETURN
  logic [NUM_CLASSES-1:0][4:0] owed_q;                      // 0 to 16 credits
  logic [NUM_CLASSES-1:0] credit_open;
  logic [NUM_CLASSES-1:0][1:0] credit_count;
  logic [7:0] fab_crd_return_q;

  for (genvar k = 0; k < NUM_CLASSES; k++) begin : g_class
    logic [1:0] owed_add;

    assign credit_open[k] = headroom_ge1_q[k] & ~pwr_fail & init_done;
    assign credit_count[k] = ~credit_open[k] ? 2'd0
                           : (owed_q[k] >= 5'd2) ? 2'd2
                           : owed_q[k][1:0];
    assign owed_add = {1'b0, lanes_advance & lane0_request & ~pwr_fail & (lane_packet[0].class_id == CLASS_BITS'(k))}
                    + {1'b0, lanes_advance & lane1_request & ~pwr_fail & (lane_packet[1].class_id == CLASS_BITS'(k))};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed_q[k] <= '0;
        fab_crd_return_q[2*k +: 2] <= 2'd0;
      end else begin
        owed_q[k] <= owed_q[k] - {3'b000, credit_count[k]} + {3'b000, owed_add};
        fab_crd_return_q[2*k +: 2] <= credit_count[k];
      end
    end
  end

  assign fab_crd_return = fab_crd_return_q;

  // IDLE
  assign admit_idle = ~|lane_valid & (occupancy_q == '0) & ~|issue_valid_q;

endmodule
