// Address interleave of issue slots into the eight port issue queues.
module wot_steer
  import wot_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // ADMISSION
  input  logic [1:0]                         issue_valid,
  input  issue_t [1:0]                       issue_entry,
  output logic                               steer_room,

  // PORT QUEUES
  output logic [NUM_PORTS-1:0][1:0]          push_valid,
  output issue_t [NUM_PORTS-1:0][1:0]        push_entry,
  input  logic [NUM_PORTS-1:0]               port_room,
  output logic                               steer_idle
);

  // The admission registers hold while steer_room is low, so they act as two
  // more entries of this buffer. taken_q marks the ones already pushed.
  logic [1:0] slot_valid_q;
  issue_t [1:0] slot_entry_q;
  logic [1:0] taken_q;
  logic steer_room_q;

  // CANDIDATES
  logic [1:0] fresh;
  logic first_valid;
  logic second_valid;
  issue_t first_entry;
  issue_t second_entry;
  logic second_from_slot;
  logic second_from_issue0;
  logic second_from_issue1;

  assign fresh = issue_valid & ~taken_q;

  always_comb begin
    first_valid = slot_valid_q[0] | fresh[0] | fresh[1];
    if (slot_valid_q[0]) begin
      first_entry = slot_entry_q[0];
    end else if (fresh[0]) begin
      first_entry = issue_entry[0];
    end else begin
      first_entry = issue_entry[1];
    end

    second_from_slot = slot_valid_q[1];
    second_from_issue0 = 1'b0;
    second_from_issue1 = 1'b0;
    if (slot_valid_q[0]) begin
      second_valid = slot_valid_q[1] | fresh[0] | fresh[1];
      second_from_issue0 = ~slot_valid_q[1] & fresh[0];
      second_from_issue1 = ~slot_valid_q[1] & ~fresh[0] & fresh[1];
    end else begin
      second_valid = fresh[0] & fresh[1];
      second_from_issue1 = fresh[0] & fresh[1];
    end
    if (slot_valid_q[1]) begin
      second_entry = slot_entry_q[1];
    end else if (second_from_issue0) begin
      second_entry = issue_entry[0];
    end else begin
      second_entry = issue_entry[1];
    end
  end

  // PORT SELECTION
  logic [PORT_BITS-1:0] first_port;
  logic [PORT_BITS-1:0] second_port;
  logic [NUM_PORTS-1:0] first_target;
  logic [NUM_PORTS-1:0] second_target;
  logic first_push;
  logic second_push;

  assign first_port = first_entry.addr[2:0] ^ first_entry.addr[5:3];
  assign second_port = second_entry.addr[2:0] ^ second_entry.addr[5:3];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_target
    assign first_target[p] = first_entry.marker | (first_port == PORT_BITS'(p));
    assign second_target[p] = second_entry.marker | (second_port == PORT_BITS'(p));
  end

  // A marker needs room in every queue, and nothing passes an entry that waits.
  assign first_push = first_valid & ~|(first_target & ~port_room);
  assign second_push = first_push & second_valid & ~|(second_target & ~port_room);

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_push
    logic first_here;
    logic second_here;

    assign first_here = first_push & first_target[p];
    assign second_here = second_push & second_target[p];
    assign push_valid[p][0] = first_here | second_here;
    assign push_valid[p][1] = first_here & second_here;
    assign push_entry[p][0] = first_here ? first_entry : second_entry;
    assign push_entry[p][1] = second_entry;
  end

  // REMAINDER
  // With steer_room high the slots are empty and whatever was not pushed
  // moves into them, because admission may load new entries behind it.
  logic keep_first;
  logic keep_second;
  logic [1:0] slot_valid_d;

  assign keep_first = first_valid & ~first_push;
  assign keep_second = second_valid & ~second_push & (second_from_slot | steer_room_q);

  always_comb begin
    slot_valid_d = 2'b00;
    if (keep_first) begin
      slot_valid_d = {keep_second, 1'b1};
    end else if (keep_second) begin
      slot_valid_d = 2'b01;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= 2'b00;
      taken_q <= 2'b00;
      steer_room_q <= 1'b0;
    end else begin
      slot_valid_q <= slot_valid_d;
      steer_room_q <= ~slot_valid_d[0];
      if (steer_room_q) begin
        taken_q <= 2'b00;
      end else begin
        taken_q <= taken_q | {second_push & second_from_issue1, second_push & second_from_issue0};
      end
    end
  end

  // SLOT DATA
  logic slot0_clk;
  logic slot1_clk;

  wot_clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      (~rst_n | keep_first | keep_second),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
  );

  wot_clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      (~rst_n | (keep_first & keep_second)),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
  );

  always_ff @(posedge slot0_clk) begin
    if (!rst_n) begin
      slot_entry_q[0] <= '0;
    end else begin
      slot_entry_q[0] <= keep_first ? first_entry : second_entry;
    end
  end

  always_ff @(posedge slot1_clk) begin
    if (!rst_n) begin
      slot_entry_q[1] <= '0;
    end else begin
      slot_entry_q[1] <= second_entry;
    end
  end

  assign steer_room = steer_room_q;
  assign steer_idle = ~slot_valid_q[0];

endmodule
