// Eight-entry issue queue of one port, two pushes and one pop a cycle.
module wot_port_queue
  import wot_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // PUSH SIDE
  input  logic [1:0]   push_valid,
  input  issue_t [1:0] push_entry,
  output logic         room,

  // HEAD
  input  logic         pop,
  output logic         head_valid,
  output issue_t       head_entry
);

  localparam int DEPTH = 8;

  logic [2:0] write_ptr_q;
  logic [2:0] read_ptr_q;
  logic [3:0] fill_q;
  logic room_q;
  issue_t [DEPTH-1:0] entries;

  // PUSH PLACEMENT
  // A lone push on entry 1 is written at the write pointer, as if it were entry 0.
  logic push_any;
  logic push_both;
  issue_t first_entry;
  logic [2:0] second_ptr;
  logic [1:0] push_count;

  assign push_any = push_valid[0] | push_valid[1];
  assign push_both = push_valid[0] & push_valid[1];
  assign first_entry = push_valid[0] ? push_entry[0] : push_entry[1];
  assign second_ptr = write_ptr_q + 3'd1;
  assign push_count = {push_both, push_any & !push_both};

  // ENTRY STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic load_first;
    logic load_second;
    logic load;
    logic gated_clk;
    issue_t entry_q;

    assign load_first = push_any & (write_ptr_q == 3'(i));
    assign load_second = push_both & (second_ptr == 3'(i));
    assign load = load_first | load_second;

    wot_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else if (load_first) begin
        entry_q <= first_entry;
      end else begin
        entry_q <= push_entry[1];
      end
    end

    assign entries[i] = entry_q;
  end

  // POINTERS AND FILL
  // Room is registered from the fill after this cycle's pushes and pop, so it
  // covers the pair that steering may push in the next cycle.
  logic [3:0] fill_next;

  assign fill_next = fill_q + 4'(push_count) - 4'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      fill_q <= '0;
      room_q <= 1'b0;
    end else begin
      write_ptr_q <= write_ptr_q + 3'(push_count);
      read_ptr_q <= read_ptr_q + 3'(pop);
      fill_q <= fill_next;
      room_q <= fill_next <= 4'(DEPTH - 2);
    end
  end

  // OUTPUTS
  assign room = room_q;
  assign head_valid = fill_q != 4'd0;
  assign head_entry = entries[read_ptr_q];

endmodule
