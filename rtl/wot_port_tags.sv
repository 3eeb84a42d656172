// Tag flags of one port and the registered free-tag pick.
module wot_port_tags
  import wot_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // ALLOCATION
  input  logic                allocate,
  output logic                free_valid,
  output logic [TAG_BITS-1:0] free_tag,

  // LOOKUP
  input  logic [TAG_BITS-1:0] lookup_tag,
  output logic                lookup_in_use,
  output logic                lookup_retired,

  // CLAIM
  input  logic                claim_valid,
  input  logic [TAG_BITS-1:0] claim_tag,
  input  logic                claim_in_use,
  input  logic                claim_retired,

  output logic                active,
  output logic                all_retired
);

  logic [NUM_TAGS-1:0] in_use_q;
  logic [NUM_TAGS-1:0] retired_q;
  logic free_valid_q;
  logic [TAG_BITS-1:0] free_tag_q;

  // FLAGS
  // An allocation and a claim never meet on one tag, because a claim only
  // touches a tag that is in use and allocation only takes a free one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use_q <= '0;
      retired_q <= '0;
    end else begin
      if (allocate) begin
        in_use_q[free_tag_q] <= 1'b1;
      end
      if (claim_valid) begin
        in_use_q[claim_tag] <= claim_in_use;
        retired_q[claim_tag] <= claim_retired;
      end
    end
  end

  assign lookup_in_use = in_use_q[lookup_tag];
  assign lookup_retired = retired_q[lookup_tag];
  assign active = |(in_use_q & ~retired_q);

  // EVERY TAG RETIRED
  // The 256-input AND is registered to keep it off the head's issue decision,
  // so the flag trails the retired flags by a cycle.
  logic all_retired_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_retired_q <= 1'b0;
    end else begin
      all_retired_q <= &retired_q;
    end
  end

  assign all_retired = all_retired_q;

  // FREE-TAG PICK
  // The held pick is masked out of the search, so a pick loaded in the cycle
  // of an allocation is never the tag being allocated. Two 4-bit predecodes
  // keep each bit of the held-pick select a single AND.
  function automatic logic [NUM_TAGS-1:0] tag_decode(input logic [TAG_BITS-1:0] tag);
    logic [15:0] high;
    logic [15:0] low;
    for (int i = 0; i < 16; i++) begin
      high[i] = tag[7:4] == 4'(i);
      low[i] = tag[3:0] == 4'(i);
    end
    for (int t = 0; t < NUM_TAGS; t++) begin
      tag_decode[t] = high[t / 16] & low[t % 16];
    end
  endfunction

  logic [NUM_TAGS-1:0] held_select;
  logic [NUM_TAGS-1:0] candidate;

  assign held_select = free_valid_q ? tag_decode(free_tag_q) : '0;
  assign candidate = ~in_use_q & ~retired_q & ~held_select;

  // Lowest candidate by a binary tree, one mux level per tag bit.
  for (genvar level = 0; level <= TAG_BITS; level++) begin : g_pick
    localparam int WIDTH = NUM_TAGS >> level;
    logic [WIDTH-1:0] any;
    logic [WIDTH-1:0][TAG_BITS-1:0] index;

    if (level == 0) begin : g_leaf
      assign any = candidate;
      assign index = '0;
    end else begin : g_node
      for (genvar node = 0; node < WIDTH; node++) begin : g_pair
        logic low_any;
        assign low_any = g_pick[level-1].any[2*node];
        assign any[node] = low_any | g_pick[level-1].any[2*node+1];
        assign index[node] = low_any ? g_pick[level-1].index[2*node] : (g_pick[level-1].index[2*node+1] | TAG_BITS'(1 << (level - 1)));
      end
    end
  end

  // The pick is reloaded after an allocation and while none is held. A tag
  // freed meanwhile waits for the next reload.
  logic pick_load;
  logic pick_gated_clk;

  assign pick_load = allocate | !free_valid_q;

  wot_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (pick_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pick_gated_clk)
  );

  always_ff @(posedge pick_gated_clk) begin
    if (!rst_n) begin
      free_valid_q <= 1'b0;
      free_tag_q <= '0;
    end else begin
      free_valid_q <= g_pick[TAG_BITS].any[0];
      free_tag_q <= g_pick[TAG_BITS].index[0];
    end
  end

  assign free_valid = free_valid_q;
  assign free_tag = free_tag_q;

endmodule
