// Address interleave of issue slots into the eight port issue queues.
module wot_steer
  import wot_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // ADMISSION
  input  logic [2:0]                         issue_valid,
  input  issue_t [2:0]                       issue_entry,
  output logic                               steer_room,

  // PORT QUEUES
  output logic [NUM_PORTS-1:0][1:0]          push_valid,
  output issue_t [NUM_PORTS-1:0][1:0]        push_entry,
  input  logic [NUM_PORTS-1:0]               port_room,
  output logic                               steer_idle
);

  localparam int WIDTH = 3;

  // The admission registers hold while steer_room is low. Entries left over
  // wait in the slots, and only the slots are pushed until they are empty.
  logic [WIDTH-1:0] slot_valid_q;                            // packed from slot 0
  issue_t [WIDTH-1:0] slot_entry_q;
  logic steer_room_q;

  // CANDIDATES
  // Each group is in age order, and the issue registers may have gaps.
  logic [WIDTH-1:0] candidate_valid;
  issue_t [WIDTH-1:0] candidate_entry;

  assign candidate_valid = steer_room_q ? issue_valid : slot_valid_q;
  assign candidate_entry = steer_room_q ? issue_entry : slot_entry_q;

  // PORT SELECTION
  logic [WIDTH-1:0][NUM_PORTS-1:0] target;
  logic [WIDTH-1:0] fits;

  for (genvar c = 0; c < WIDTH; c++) begin : g_target
    logic [PORT_BITS-1:0] port;

    assign port = candidate_entry[c].addr[2:0] ^ candidate_entry[c].addr[5:3];

    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
      assign target[c][p] = candidate_entry[c].marker | (port == PORT_BITS'(p));
    end

    assign fits[c] = ~|(target[c] & ~port_room);
  end

  // PUSHES
  // Candidates leave in order, and nothing passes an entry that waits. A
  // marker needs room in every queue. A queue takes two entries a cycle, so
  // the third waits when all three share a queue.
  logic [WIDTH-1:0] push;
  logic three_share;

  assign three_share = |(target[0] & target[1] & target[2]) & candidate_valid[0] & candidate_valid[1];
  assign push[0] = candidate_valid[0] & fits[0];
  assign push[1] = candidate_valid[1] & fits[1] & (~candidate_valid[0] | push[0]);
  assign push[2] = candidate_valid[2] & fits[2] & ~three_share
                 & (~candidate_valid[1] | push[1]) & (~candidate_valid[0] | push[0]);

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_push
    logic [WIDTH-1:0] here;

    assign here = {push[2] & target[2][p], push[1] & target[1][p], push[0] & target[0][p]};
    assign push_valid[p][0] = |here;
    assign push_valid[p][1] = (here[0] & (here[1] | here[2])) | (here[1] & here[2]);
    assign push_entry[p][0] = here[0] ? candidate_entry[0] : here[1] ? candidate_entry[1] : candidate_entry[2];
    assign push_entry[p][1] = (here[0] & here[1]) ? candidate_entry[1] : candidate_entry[2];
  end

  // REMAINDER
  // The pushes are a prefix of the valid candidates, so what is left is
  // packed into the slots in order.
  logic [WIDTH-1:0] keep;
  logic [WIDTH-1:0] slot_valid_d;
  issue_t [WIDTH-1:0] slot_entry_d;

  assign keep = candidate_valid & ~push;

  always_comb begin
    slot_entry_d = slot_entry_q;
    case (keep)
      3'b001, 3'b011, 3'b111: slot_entry_d = candidate_entry;
      3'b010, 3'b110: slot_entry_d = {slot_entry_q[2], candidate_entry[2:1]};
      3'b101: slot_entry_d = {slot_entry_q[2], candidate_entry[2], candidate_entry[0]};
      3'b100: slot_entry_d[0] = candidate_entry[2];
      default: begin
      end
    endcase
    case (keep)
      3'b000: slot_valid_d = 3'b000;
      3'b001, 3'b010, 3'b100: slot_valid_d = 3'b001;
      3'b111: slot_valid_d = 3'b111;
      default: slot_valid_d = 3'b011;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
      steer_room_q <= 1'b0;
    end else begin
      slot_valid_q <= slot_valid_d;
      steer_room_q <= ~slot_valid_d[0];
    end
  end

  // SLOT DATA
  for (genvar slot = 0; slot < WIDTH; slot++) begin : g_slot
    logic slot_clk;
    issue_t entry_q;

    wot_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (~rst_n | slot_valid_d[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= slot_entry_d[slot];
      end
    end

    assign slot_entry_q[slot] = entry_q;
  end

  assign steer_room = steer_room_q;
  assign steer_idle = ~slot_valid_q[0];

endmodule
