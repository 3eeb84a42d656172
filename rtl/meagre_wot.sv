// Persistent-write ordering tracker for one cluster of eight CXL.mem ports.
module meagre_wot
  import wot_pkg::*;
#(
  parameter int NUM_STREAMS = 24
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ref_clk,
  input  logic         ref_rst_n,

  // POWER FAILURE
  input  logic         pwr_fail,
  output logic         pwr_fail_done,

  // FABRIC REQUEST LANE 0
  input  logic         fab_req0_valid,
  output logic         fab_req0_ready,
  input  logic [1:0]   fab_req0_kind,
  input  logic [1:0]   fab_req0_class,
  input  logic [4:0]   fab_req0_stream,
  input  logic [3:0]   fab_req0_attr,
  input  logic [43:0]  fab_req0_addr,
  input  logic [11:0]  fab_req0_data_id,
  input  logic [31:0]  fab_req0_wdata,

  // FABRIC REQUEST LANE 1
  input  logic         fab_req1_valid,
  output logic         fab_req1_ready,
  input  logic [1:0]   fab_req1_kind,
  input  logic [1:0]   fab_req1_class,
  input  logic [4:0]   fab_req1_stream,
  input  logic [3:0]   fab_req1_attr,
  input  logic [43:0]  fab_req1_addr,
  input  logic [11:0]  fab_req1_data_id,
  input  logic [31:0]  fab_req1_wdata,

  // FABRIC RESPONSE AND CREDITS
  output logic         fab_rsp_valid,
  output logic         fab_rsp_kind,
  output logic [1:0]   fab_rsp_status,
  output logic [4:0]   fab_rsp_stream,
  output logic [1:0]   fab_rsp_epoch,
  output logic [63:0]  fab_rsp_data,
  output logic [7:0]   fab_crd_return,

  // PORT M2S, INDEXED BY PORT
  output logic [7:0]   port_m2s_valid,
  output logic [63:0]  port_m2s_tag,
  output logic [351:0] port_m2s_addr,
  output logic [95:0]  port_m2s_data_id,
  output logic [31:0]  port_m2s_opcode,
  output logic [15:0]  port_m2s_meta,
  input  logic [7:0]   port_m2s_credit,

  // PORT S2M, INDEXED BY PORT
  input  logic [7:0]   port_s2m_valid,
  input  logic [63:0]  port_s2m_tag,
  input  logic [23:0]  port_s2m_opcode,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS AND CROSSINGS
  logic sync_rst_n;
  logic ref_sync_rst_n;
  logic pwr_fail_sync;
  logic tick_toggle;
  logic tick_toggle_sync;

  wot_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (sync_rst_n)
  );

  wot_reset_sync u_ref_reset_sync (
    .clk       (ref_clk),
    .rst_n_in  (ref_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ref_sync_rst_n)
  );

  wot_sync u_pwr_fail_sync (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (pwr_fail),
    .q     (pwr_fail_sync)
  );

  wot_tick u_tick (
    .ref_clk     (ref_clk),
    .ref_rst_n   (ref_sync_rst_n),
    .scan_en     (scan_en),
    .tick_toggle (tick_toggle)
  );

  wot_sync u_tick_sync (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (tick_toggle),
    .q     (tick_toggle_sync)
  );

  // INGRESS TO ADMISSION
  logic [1:0] lane_valid;
  packet_t [1:0] lane_packet;
  logic [1:0] lane_late;                       // taken after the synchronized pwr_fail
  logic lanes_advance;
  logic init_done;

  wot_ingress u_ingress (
    .clk              (clk),
    .rst_n            (sync_rst_n),
    .scan_en          (scan_en),
    .init_done        (init_done),
    .pwr_fail         (pwr_fail_sync),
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
    .lane_valid       (lane_valid),
    .lane_packet      (lane_packet),
    .lane_late        (lane_late),
    .lanes_advance    (lanes_advance)
  );

  // ADMISSION, HOLD BUFFER AND STEERING
  logic [1:0] park_valid;
  packet_t [1:0] park_packet;
  logic park_room;
  logic release_valid;
  packet_t release_packet;
  logic release_accept;
  logic release_blocked;
  logic answer_left_valid;
  logic [STREAM_BITS-1:0] answer_left_stream;
  logic [2:0] issue_valid;
  issue_t [2:0] issue_entry;
  logic steer_room;
  logic [1:0] cfg_valid;
  cfg_access_t [1:0] cfg_access;
  logic cfg_read_room;
  logic [NUM_CLASSES-1:0][OCCUPANCY_BITS-1:0] threshold;
  logic [OCCUPANCY_BITS-1:0] occupancy;
  logic [1:0] writes_accepted;
  logic [1:0] packets_dropped;
  logic admit_idle;
  logic hold_idle;
  logic steer_idle;

  wot_admit #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_admit (
    .clk                (clk),
    .rst_n              (sync_rst_n),
    .scan_en            (scan_en),
    .init_done          (init_done),
    .pwr_fail           (pwr_fail_sync),
    .lane_valid         (lane_valid),
    .lane_packet        (lane_packet),
    .lane_late          (lane_late),
    .lanes_advance      (lanes_advance),
    .park_valid         (park_valid),
    .park_packet        (park_packet),
    .park_room          (park_room),
    .release_valid      (release_valid),
    .release_packet     (release_packet),
    .release_accept     (release_accept),
    .release_blocked    (release_blocked),
    .answer_left_valid  (answer_left_valid),
    .answer_left_stream (answer_left_stream),
    .issue_valid        (issue_valid),
    .issue_entry        (issue_entry),
    .steer_room         (steer_room),
    .cfg_valid          (cfg_valid),
    .cfg_access         (cfg_access),
    .cfg_read_room      (cfg_read_room),
    .threshold          (threshold),
    .occupancy          (occupancy),
    .writes_accepted    (writes_accepted),
    .packets_dropped    (packets_dropped),
    .fab_crd_return     (fab_crd_return),
    .admit_idle         (admit_idle)
  );

  wot_hold #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_hold (
    .clk                (clk),
    .rst_n              (sync_rst_n),
    .scan_en            (scan_en),
    .park_valid         (park_valid),
    .park_packet        (park_packet),
    .park_room          (park_room),
    .release_valid      (release_valid),
    .release_packet     (release_packet),
    .release_accept     (release_accept),
    .release_blocked    (release_blocked),
    .answer_left_valid  (answer_left_valid),
    .answer_left_stream (answer_left_stream),
    .hold_idle          (hold_idle)
  );

  logic [NUM_PORTS-1:0][1:0] push_valid;
  issue_t [NUM_PORTS-1:0][1:0] push_entry;
  logic [NUM_PORTS-1:0] port_room;

  wot_steer u_steer (
    .clk         (clk),
    .rst_n       (sync_rst_n),
    .scan_en     (scan_en),
    .issue_valid (issue_valid),
    .issue_entry (issue_entry),
    .steer_room  (steer_room),
    .push_valid  (push_valid),
    .push_entry  (push_entry),
    .port_room   (port_room),
    .steer_idle  (steer_idle)
  );

  // PORT UNITS
  logic [TICK_BITS-1:0] tick_count;
  logic [LIMIT_BITS-1:0] timeout_limit;
  logic [NUM_PORTS-1:0] port_init_done;
  logic [NUM_PORTS-1:0] port_quiet;
  logic [NUM_PORTS-1:0] drained_valid;
  logic [NUM_PORTS-1:0][STREAM_BITS-1:0] drained_stream;
  logic [NUM_PORTS-1:0][EPOCH_BITS-1:0] drained_epoch;
  logic [NUM_PORTS-1:0] drained_error;
  logic [NUM_PORTS-1:0] error_valid;
  error_t [NUM_PORTS-1:0] error_report;
  logic [NUM_PORTS-1:0] retire_event;
  logic [NUM_PORTS-1:0] retire_open;
  logic [NUM_PORTS-1:0] ndr_dropped;
  logic [NUM_PORTS-1:0] dump_valid;
  logic [TAG_BITS-1:0] dump_tag;
  logic [NUM_PORTS-1:0] dump_done;
  logic [NUM_PORTS-1:0][RSP_DATA_BITS-1:0] dump_data;
  logic [NUM_PORTS-1:0] dump_in_use;
  logic [NUM_PORTS-1:0] dump_retired;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    wot_port #(
      .PORT_INDEX  (p),
      .NUM_STREAMS (NUM_STREAMS)
    ) u_port (
      .clk           (clk),
      .rst_n         (sync_rst_n),
      .scan_en       (scan_en),
      .push_valid    (push_valid[p]),
      .push_entry    (push_entry[p]),
      .room          (port_room[p]),
      .m2s_valid     (port_m2s_valid[p]),
      .m2s_tag       (port_m2s_tag[p*8 +: 8]),
      .m2s_addr      (port_m2s_addr[p*44 +: 44]),
      .m2s_data_id   (port_m2s_data_id[p*12 +: 12]),
      .m2s_opcode    (port_m2s_opcode[p*4 +: 4]),
      .m2s_meta      (port_m2s_meta[p*2 +: 2]),
      .m2s_credit    (port_m2s_credit[p]),
      .s2m_valid     (port_s2m_valid[p]),
      .s2m_tag       (port_s2m_tag[p*8 +: 8]),
      .s2m_opcode    (port_s2m_opcode[p*3 +: 3]),
      .tick_count    (tick_count),
      .timeout_limit (timeout_limit),
      .init_done     (port_init_done[p]),
      .quiet         (port_quiet[p]),
      .drained_valid (drained_valid[p]),
      .drained_stream(drained_stream[p]),
      .drained_epoch (drained_epoch[p]),
      .drained_error (drained_error[p]),
      .error_valid   (error_valid[p]),
      .error_report  (error_report[p]),
      .retire_event  (retire_event[p]),
      .retire_open   (retire_open[p]),
      .ndr_dropped   (ndr_dropped[p]),
      .dump_valid    (dump_valid[p]),
      .dump_tag      (dump_tag),
      .dump_done     (dump_done[p]),
      .dump_data     (dump_data[p]),
      .dump_in_use   (dump_in_use[p]),
      .dump_retired  (dump_retired[p])
    );
  end

  assign init_done = &port_init_done;

  // MERGE
  logic answer_valid;
  logic answer_ready;
  logic [STREAM_BITS-1:0] answer_stream;
  logic [EPOCH_BITS-1:0] answer_epoch;
  logic answer_error;

  wot_merge #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_merge (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .scan_en        (scan_en),
    .drained_valid  (drained_valid),
    .drained_stream (drained_stream),
    .drained_epoch  (drained_epoch),
    .drained_error  (drained_error),
    .answer_valid   (answer_valid),
    .answer_ready   (answer_ready),
    .answer_stream  (answer_stream),
    .answer_epoch   (answer_epoch),
    .answer_error   (answer_error)
  );

  // CONFIGURATION AND RESPONSES
  wot_cfg #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_cfg (
    .clk                (clk),
    .rst_n              (sync_rst_n),
    .scan_en            (scan_en),
    .pwr_fail           (pwr_fail_sync),
    .tick_toggle        (tick_toggle_sync),
    .init_done          (init_done),
    .cfg_valid          (cfg_valid),
    .cfg_access         (cfg_access),
    .cfg_read_room      (cfg_read_room),
    .answer_valid       (answer_valid),
    .answer_ready       (answer_ready),
    .answer_stream      (answer_stream),
    .answer_epoch       (answer_epoch),
    .answer_error       (answer_error),
    .answer_left_valid  (answer_left_valid),
    .answer_left_stream (answer_left_stream),
    .threshold          (threshold),
    .occupancy          (occupancy),
    .writes_accepted    (writes_accepted),
    .packets_dropped    (packets_dropped),
    .tick_count         (tick_count),
    .timeout_limit      (timeout_limit),
    .error_valid        (error_valid),
    .error_report       (error_report),
    .retire_event       (retire_event),
    .retire_open        (retire_open),
    .ndr_dropped        (ndr_dropped),
    .dump_valid         (dump_valid),
    .dump_tag           (dump_tag),
    .dump_done          (dump_done),
    .dump_data          (dump_data),
    .dump_in_use        (dump_in_use),
    .dump_retired       (dump_retired),
    .port_quiet         (port_quiet),
    .admit_idle         (admit_idle),
    .hold_idle          (hold_idle),
    .steer_idle         (steer_idle),
    .fab_rsp_valid      (fab_rsp_valid),
    .fab_rsp_kind       (fab_rsp_kind),
    .fab_rsp_status     (fab_rsp_status),
    .fab_rsp_stream     (fab_rsp_stream),
    .fab_rsp_epoch      (fab_rsp_epoch),
    .fab_rsp_data       (fab_rsp_data),
    .pwr_fail_done      (pwr_fail_done)
  );

  // SCAN OUTPUTS ARE DRIVEN ONCE CHAINS ARE STITCHED
  assign scan_out = '0;

endmodule
