// Fabric lane registers with a skid row behind one registered ready.
module wot_ingress
  import wot_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          init_done,
  input  logic          pwr_fail,

  // FABRIC LANES
  input  logic          fab_req0_valid,
  output logic          fab_req0_ready,
  input  logic [1:0]    fab_req0_kind,
  input  logic [1:0]    fab_req0_class,
  input  logic [4:0]    fab_req0_stream,
  input  logic [3:0]    fab_req0_attr,
  input  logic [43:0]   fab_req0_addr,
  input  logic [11:0]   fab_req0_data_id,
  input  logic [31:0]   fab_req0_wdata,
  input  logic          fab_req1_valid,
  output logic          fab_req1_ready,
  input  logic [1:0]    fab_req1_kind,
  input  logic [1:0]    fab_req1_class,
  input  logic [4:0]    fab_req1_stream,
  input  logic [3:0]    fab_req1_attr,
  input  logic [43:0]   fab_req1_addr,
  input  logic [11:0]   fab_req1_data_id,
  input  logic [31:0]   fab_req1_wdata,

  // ADMISSION
  output logic [1:0]    lane_valid,
  output packet_t [1:0] lane_packet,
  output logic [1:0]    lane_late,         // taken after the synchronized pwr_fail
  input  logic          lanes_advance
);

  logic ready_q;
  logic [1:0] main_valid_q;
  logic [1:0] skid_valid_q;
  packet_t [1:0] main_packet;
  packet_t [1:0] skid_packet;

  // FABRIC ROW
  packet_t [1:0] fabric_packet;
  logic [1:0] fabric_take;
  logic pwr_fail_held_q;
  logic fabric_late;

  assign fabric_packet[0].kind = fab_req0_kind;
  assign fabric_packet[0].class_id = fab_req0_class;
  assign fabric_packet[0].stream = fab_req0_stream;
  assign fabric_packet[0].attr = fab_req0_attr;
  assign fabric_packet[0].addr = fab_req0_addr;
  assign fabric_packet[0].data_id = fab_req0_data_id;
  assign fabric_packet[0].wdata = fab_req0_wdata;

  assign fabric_packet[1].kind = fab_req1_kind;
  assign fabric_packet[1].class_id = fab_req1_class;
  assign fabric_packet[1].stream = fab_req1_stream;
  assign fabric_packet[1].attr = fab_req1_attr;
  assign fabric_packet[1].addr = fab_req1_addr;
  assign fabric_packet[1].data_id = fab_req1_data_id;
  assign fabric_packet[1].wdata = fab_req1_wdata;

  // The drop after pwr_fail is decided by the cycle a packet is taken, so
  // the flag travels with the packet through the lane and skid registers.
  assign fabric_late = pwr_fail | pwr_fail_held_q;

  assign fabric_take[0] = fab_req0_valid & ready_q;
  assign fabric_take[1] = fab_req1_valid & ready_q;

  // ROW CONTROL
  // The two lanes form one row, so a packet taken later on lane 0 can never
  // be shown next to an older packet still waiting on lane 1.
  logic main_load;
  logic skid_full;
  logic [1:0] main_source_valid;
  logic [1:0] main_valid_d;
  logic [1:0] skid_valid_d;

  assign skid_full = |skid_valid_q;
  assign main_load = lanes_advance | ~|main_valid_q;
  assign main_source_valid = skid_full ? skid_valid_q : fabric_take;

  always_comb begin
    main_valid_d = main_valid_q;
    skid_valid_d = skid_valid_q;
    if (main_load) begin
      main_valid_d = main_source_valid;
      skid_valid_d = 2'b00;
    end else if (!skid_full) begin
      skid_valid_d = fabric_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 2'b00;
      skid_valid_q <= 2'b00;
      ready_q <= 1'b0;
      pwr_fail_held_q <= 1'b0;
    end else begin
      main_valid_q <= main_valid_d;
      skid_valid_q <= skid_valid_d;
      ready_q <= init_done & ~|skid_valid_d;
      pwr_fail_held_q <= fabric_late;
    end
  end

  // LANE DATA
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic main_enable;
    logic skid_enable;
    logic main_clk;
    logic skid_clk;
    packet_t main_packet_q;
    packet_t skid_packet_q;
    logic main_late_q;
    logic skid_late_q;

    assign main_enable = ~rst_n | (main_load & main_source_valid[lane]);
    assign skid_enable = ~rst_n | (~main_load & ~skid_full & fabric_take[lane]);

    wot_clock_gate u_main_gate (
      .clk         (clk),
      .enable      (main_enable),
      .test_enable (scan_en),
      .gated_clk   (main_clk)
    );

    wot_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_enable),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge main_clk) begin
      if (!rst_n) begin
        main_packet_q <= '0;
        main_late_q <= 1'b0;
      end else begin
        main_packet_q <= skid_full ? skid_packet[lane] : fabric_packet[lane];
        main_late_q <= skid_full ? skid_late_q : fabric_late;
      end
    end

    always_ff @(posedge skid_clk) begin
      if (!rst_n) begin
        skid_packet_q <= '0;
        skid_late_q <= 1'b0;
      end else begin
        skid_packet_q <= fabric_packet[lane];
        skid_late_q <= fabric_late;
      end
    end

    assign main_packet[lane] = main_packet_q;
    assign skid_packet[lane] = skid_packet_q;
    assign lane_late[lane] = main_late_q;
  end

  assign fab_req0_ready = ready_q;
  assign fab_req1_ready = ready_q;
  assign lane_valid = main_valid_q;
  assign lane_packet = main_packet;

endmodule
