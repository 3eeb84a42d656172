  // TEST SEQUENCES
  // The sequences live in a class so that the simulator compiles each one once instead of inlining it.
  class sequences;

    task automatic cycles(int count);
      repeat (count) @(cycle_done);
    endtask

    // Applies rst_n for the given number of cycles and waits for the count-bank init to end.
    task automatic apply_reset(int length = 4, bit wait_ready = 1);
      rst_n = 1'b0;
      reset_start = cycle;
      in_init = 1;
      model.reset();
      lane0_queue.delete();
      lane1_queue.delete();
      for (int k = 0; k < 4; k++) begin
        fabric_credits[k] = FABRIC_CREDITS;
        credit_ready[k].delete();
      end
      clear_controllers();
      pwr_fail_edge = -1;
      pwr_fail = 1'b0;
      done_high = 0;
      cycles(length);
      rst_n = 1'b1;
      reset_release = cycle;
      if (wait_ready) begin
        wait_init();
        read_streams();
      end
    endtask

    // Reads NUM_STREAMS from the ID register and checks the count-bank init against it.
    task automatic read_streams();
      logic [63:0] data;
      logic [1:0] status;
      int init_length;
      init_length = int'(init_end - reset_release);
      config_read(REG_ID, data, status);
      if (data[7:0] < 24 || data[7:0] > 32) begin
        fail($sformatf("ID gives %0d streams, outside 24 to 32", data[7:0]));
        return;
      end
      if (!model.streams_known) begin
        num_streams = int'(data[7:0]);
        model.num_streams = num_streams;
        model.streams_known = 1;
        stream_limit = num_streams;
        $display("NUM_STREAMS %0d, count-bank init %0d cycles", num_streams, init_length);
      end
      // The upper bound allows for the reset synchronizer and the ready register.
      if (init_length < 4 * num_streams || init_length > 4 * num_streams + 16)
        fail($sformatf("fab_req ready rose %0d cycles after rst_n, count-bank init is %0d cycles", init_length,
                       4 * num_streams));
    endtask

    task automatic wait_init();
      while (in_init)
        cycles(1);
    endtask

    task automatic wait_sent();
      while (lane0_queue.size() > 0)
        cycles(1);
    endtask

    task automatic wait_reads(int limit = 1000);
      int waited;
      waited = 0;
      while (lane0_queue.size() > 0 || model.reads.size() > 0) begin
        cycles(1);
        if (++waited > limit) begin
          fail($sformatf("%0d reads not answered within %0d cycles", model.reads.size(), limit));
          return;
        end
      end
    endtask

    task automatic wait_issued(int uid, int limit = 2000);
      int waited;
      waited = 0;
      while (!(model.writes.exists(uid) && model.writes[uid].issued)) begin
        cycles(1);
        if (++waited > limit) begin
          fail($sformatf("write %0d not issued within %0d cycles", uid, limit));
          return;
        end
      end
    endtask

    task automatic wait_answered(int uid, int limit = 3000);
      int waited;
      waited = 0;
      while (!(model.flushes.exists(uid) && model.flushes[uid].answered)) begin
        cycles(1);
        if (++waited > limit) begin
          fail($sformatf("flush %0d not answered within %0d cycles", uid, limit));
          return;
        end
      end
    endtask

    // Waits until every write has completed, every flush is answered and every read is back.
    task automatic wait_quiet(int limit = 3000, string where = "");
      int waited;
      waited = 0;
      while (lane0_queue.size() > 0 || model.outstanding() > 0) begin
        cycles(1);
        if (++waited > limit) begin
          fail($sformatf("%s: not quiet after %0d cycles: %0d writes open, %0d reads open, %0d packets unsent",
                         where, limit, model.open_write_count(), model.reads.size(), lane0_queue.size()));
          for (int s = 0; s < 32; s++)
            if (model.open_writes[s].size() > 0 || model.pending_flushes[s].size() > 0)
              $display("  stream %0d: %0d writes open (first %0d), %0d flushes pending, %0d answered", s,
                       model.open_writes[s].size(), model.open_writes[s].size() > 0 ? model.open_writes[s][0] : -1,
                       model.pending_flushes[s].size(), model.answered[s]);
          return;
        end
      end
    endtask

    task automatic config_write(logic [11:0] addr, logic [31:0] wdata);
      send(make_config_write(addr, wdata));
    endtask

    // Sends a read and returns its data once the response is back.
    task automatic config_read(logic [11:0] addr, output logic [63:0] data, output logic [1:0] status,
                               input logic [63:0] expect_data = '0, input logic [63:0] mask = '0);
      fabric_packet p;
      int waited;
      p = make_read(addr, expect_data, mask);
      send(p);
      waited = 0;
      while (!(ticket_of.exists(p.uid) && model.read_data.exists(ticket_of[p.uid]))) begin
        cycles(1);
        if (++waited > 2000) begin
          fail($sformatf("read of %03h not answered (%s, ready %b)", addr,
                           ticket_of.exists(p.uid) ? "taken" : "never taken", fab_req0_ready));
          data = '0;
          status = '0;
          return;
        end
      end
      data = model.read_data[ticket_of[p.uid]];
      status = model.read_status[ticket_of[p.uid]];
    endtask

    task automatic check_read(logic [11:0] addr, logic [63:0] expect_data, logic [63:0] mask, string what);
      logic [63:0] data;
      logic [1:0] status;
      config_read(addr, data, status);
      if (((data ^ expect_data) & mask) != 0)
        fail($sformatf("%s: register %03h reads %0h, expected %0h (mask %0h)", what, addr, data, expect_data, mask));
    endtask

    task automatic check_count(logic [11:0] addr, int low, int high, string what);
      logic [63:0] data;
      logic [1:0] status;
      config_read(addr, data, status);
      if (longint'(data[31:0]) < low || longint'(data[31:0]) > high)
        fail($sformatf("%s reads %0d, expected %0d to %0d", what, data[31:0], low, high));
    endtask

    task automatic check_counters(string where);
      int low;
      int high;
      check_count(REG_WRITES, model.writes_min, model.writes_max, {where, ": WRITES"});
      check_count(REG_FLUSHES, model.flush_answers, model.flush_answers, {where, ": FLUSHES"});
      check_count(REG_DROPPED, model.dropped_min, model.dropped_max, {where, ": DROPPED"});
      check_count(REG_NDR_DROPPED, model.ndr_dropped_min, model.ndr_dropped_max, {where, ": NDR_DROPPED"});
      model.timeout_range(low, high);
      check_count(REG_TIMEOUTS, low, high, {where, ": TIMEOUTS"});
    endtask

    // ---------------------------------------------------------------------------
    // SHARED SEQUENCES

    // Closes every stream with a flush and waits until all is answered.
    task automatic close_all_streams(int limit, string where);
      gen_mode = GEN_NONE;
      wait_sent();
      for (int s = 0; s < num_streams; s += 2)
        send_pair(make_flush(s, s % 4), s + 1 < num_streams ? make_flush(s + 1, (s + 1) % 4) : idle_packet());
      wait_quiet(limit, where);
    endtask

    // Measures the answer latency of one uncontended flush on the given port.
    task automatic flush_latency(int port, int stream, output int latency);
      fabric_packet w;
      fabric_packet f;
      w = make_write(stream, 1, port % 4, addr_for_port(port), NDR_HOLD);
      f = make_flush(stream, (port + 1) % 4);
      send(w);
      send(f);
      wait_issued(w.uid);
      cycles(40);
      if (model.flushes[f.uid].answered)
        fail($sformatf("flush of stream %0d answered before its write completed", stream));
      release_ndr(w.uid, 1);
      wait_answered(f.uid, 200);
      latency = int'(model.flushes[f.uid].answer_cycle - ndr_cycle_of[w.uid]);
    endtask

    function automatic logic [63:0] log_word(write_record w);
      logic [63:0] word;
      word = '0;
      word[43:0] = w.addr;
      word[48:44] = w.stream;
      word[50:49] = 2'(w.epoch % 4);
      word[54:51] = w.attr;
      return word;
    endfunction

    function automatic logic [11:0] log_addr(int port, int tag);
      return REG_LOG_BASE + 12'(port * 256 + tag);
    endfunction

    // Pulses ref_rst_n for three ref_clk cycles and records the release time.
    task automatic pulse_ref_reset();
      @(posedge ref_clk);
      #1.3 ref_rst_n = 1'b0;
      repeat (3) @(posedge ref_clk);
      #1.3 ref_rst_n = 1'b1;
      ref_release_ns = $realtime;
      model.early_ticks = 1;
      @(cycle_done);
    endtask

    // Raises pwr_fail at a point inside the next cycle, away from both clock edges. The edge that
    // first samples it is recorded a cycle ahead, because the fabric driver classifies each take
    // before the pin changes.
    task automatic raise_pwr_fail();
      real fraction;
      fraction = 0.05 + 0.4 * real'($urandom_range(0, 1000)) / 1000.0;
      if ($urandom_range(0, 1) == 1)
        fraction += 0.5;
      pwr_fail_edge = fraction < 0.5 ? cycle + 2 : cycle + 3;
      @(cycle_done);
      #(fraction * period_ns);
      pwr_fail = 1'b1;
      $display("pwr_fail raised before edge %0d", pwr_fail_edge);
      @(cycle_done);
    endtask

    // ---------------------------------------------------------------------------
    // WORKLOAD
    task automatic test_workload();
      real gbps;
      lat_min = 30;
      lat_max = 150;
      gen_mode = GEN_MIX;
      mix_ordered = 8;
      mix_flush = 6;
      cycles(1500);

      close_all_streams(4000, "workload warm-up");
      gen_mode = GEN_STREAMING;
      mix_ordered = 10;
      cycles(300);
      window_start = cycle;
      window_writes = 0;
      window_headers = 0;
      window_ready_low = 0;
      window_short_offer = 0;
      $display("FIGURE workload_start_ns %0.1f", $realtime);
      cycles(4000);
      window_end = cycle;
      $display("FIGURE workload_end_ns %0.1f", $realtime);

      close_all_streams(5000, "workload drain");
      check_fabric_credits("workload");
      check_counters("workload");
      gbps = real'(window_writes) / real'(window_end - window_start) * 64.0 * 0.85;
      $display("window %0d cycles: %0d writes taken, %0d headers, %0d cycles with ready low, %0d cycles offered short",
               window_end - window_start, window_writes, window_headers, window_ready_low, window_short_offer);
      $display("FIGURE write_gbps %0.2f", gbps);
    endtask

    // ---------------------------------------------------------------------------
    // FLUSH LATENCY
    // The answer is due in cycle 7 at the latest when the NDR is on the pins in cycle 0.
    task automatic test_latency();
      int latency;
      int worst;
      worst = 0;
      for (int p = 0; p < 8; p++) begin
        flush_latency(p, 3 * p + 1, latency);
        $display("port %0d: flush answer %0d cycles after the NDR", p, latency);
        if (latency > worst)
          worst = latency;
      end
      $display("FIGURE flush_latency_cycles %0d", worst);
      if (worst > 7)
        fail($sformatf("flush answer %0d cycles after its NDR, limit 7", worst));
      check_counters("latency");
    endtask

    // ---------------------------------------------------------------------------
    // ORDERING
    task automatic test_ordering();
      fabric_packet w0;
      fabric_packet w1;
      fabric_packet r1;
      fabric_packet o1;
      fabric_packet r2;
      fabric_packet r3;
      fabric_packet f;
      fabric_packet f2;
      int latency;
      lat_min = 10;
      lat_max = 60;

      // Both lanes on one blocked stream
      w0 = make_write(2, 1, 0, random_addr(), NDR_HOLD);
      send_pair(w0, make_flush(2, 1));
      r1 = make_write(2, 1, 2, random_addr());
      o1 = make_write(2, 0, 3, random_addr());
      send_pair(r1, o1);
      r2 = make_write(2, 1, 0, random_addr());
      r3 = make_write(2, 1, 1, random_addr());
      send_pair(r2, r3);
      wait_issued(r1.uid, 300);
      cycles(60);
      if (model.writes[o1.uid].issued || model.writes[r2.uid].issued)
        fail("ordered write or a write behind it left before the older flush was answered");
      release_ndr(w0.uid);
      wait_quiet(600, "lanes on one stream");

      // Write and flush of one stream in one cycle, write on lane 0
      w0 = make_write(4, 1, 1, random_addr(), NDR_HOLD);
      f = make_flush(4, 2);
      send_pair(w0, f);
      wait_issued(w0.uid);
      cycles(80);
      release_ndr(w0.uid);
      wait_answered(f.uid, 300);

      // Flush on lane 0 and write on lane 1: the write opens the next epoch
      f = make_flush(5, 0);
      w1 = make_write(5, 1, 3, random_addr(), NDR_HOLD);
      send_pair(f, w1);
      wait_answered(f.uid, 300);
      if (model.writes[w1.uid].delivered)
        fail("lane 1 write completed before the lane 0 flush answer was checked");
      f2 = make_flush(5, 1);
      o1 = make_write(5, 0, 2, random_addr());
      send_pair(f2, o1);
      cycles(80);
      if (model.writes[o1.uid].issued)
        fail("ordered write on lane 1 left before the lane 0 flush was answered");
      release_ndr(w1.uid);
      wait_quiet(600, "write and flush in one cycle");

      // Answer latency for placing lane packets against releases
      flush_latency(1, 9, latency);

      // Lane packets of a stream that must park while two releases take both issue slots
      for (int trial = 0; trial < 22; trial++)
        release_collision(trial % 2, trial / 2 - 2, latency, trial);

      // Flush and relaxed write of one stream against releases, in both lane orders
      for (int trial = 0; trial < 18; trial++)
        lanes_held_trial(trial % 2, trial / 2 - 2, latency, trial);

      // Three answers due in one cycle, with the last answer on each stream in turn
      measure_contender_ports(6);
      for (int last = 0; last < num_streams; last++) begin
        answer_alone(last);
        round_robin_trial(last, '{(last + num_streams - 1) % num_streams, last, (last + 1) % num_streams},
                          $sformatf("last answer on stream %0d", last));
      end

      // Random mix on few streams
      lat_min = 5;
      lat_max = 200;
      gen_mode = GEN_MIX;
      stream_limit = 6;
      mix_ordered = 35;
      mix_flush = 15;
      cycles(2500);
      stream_limit = num_streams;
      close_all_streams(4000, "ordering mix");
      check_fabric_credits("ordering");
      check_counters("ordering");
    endtask

    // Stream A has ordered writes parked behind a held write. Its NDR is released so that the
    // parked writes are released around the cycle in which stream S offers a relaxed write and a
    // flush that must park because S already has three flushes open.
    task automatic release_collision(int variant, int offset, int latency, int trial);
      int stream_a;
      int stream_s;
      int held_s[3];
      fabric_packet wa;
      fabric_packet ws;
      fabric_packet fs;
      fabric_packet other;
      stream_a = 8 + trial % 8;
      stream_s = 16 + trial % (num_streams - 16);
      for (int j = 0; j < 3; j++)
        held_s[j] = block_stream(stream_s, j);
      wa = make_write(stream_a, 1, 3, random_addr(), NDR_HOLD);
      send_pair(wa, make_flush(stream_a, 2));
      for (int j = 0; j < 4; j++)
        send_pair(make_write(stream_a, 0, j, random_addr()), make_write(stream_a, 0, 3 - j, random_addr()));
      wait_sent();
      wait_issued(wa.uid);
      cycles(30);

      release_ndr(wa.uid, 1);
      cycles(latency + offset);
      ws = make_write(stream_s, 1, 1, random_addr(), NDR_HOLD);
      fs = make_flush(stream_s, 3);
      if (variant == 0)
        send_pair(ws, fs);
      else begin
        other = make_write(stream_a ^ 1, 1, 0, random_addr());
        send_pair(other, ws);
        send(fs);
      end
      cycles(20);
      for (int j = 0; j < 3; j++) begin
        release_ndr(held_s[j], 1 + 4 * j);
      end
      cycles(120);
      if (model.flushes[fs.uid].answered)
        fail($sformatf("trial %0d: flush answered while an older write of its stream is held", trial));
      release_ndr(ws.uid);
      wait_quiet(800, $sformatf("release collision trial %0d", trial));
    endtask

    // Parked ordered writes of stream A are released while stream S offers a flush and a relaxed
    // write, and a second flush of S follows in the next offer. A release and lane 0 fill both
    // issue slots, so lane 1 must be held with lane 0 and not decided after the second flush.
    task automatic lanes_held_trial(int order, int offset, int latency, int trial);
      int stream_a;
      int stream_s;
      fabric_packet wa;
      fabric_packet w2;
      fabric_packet f2;
      fabric_packet f3;
      write_record rec;
      stream_a = 8 + trial % 8;
      stream_s = 16 + trial % (num_streams - 16);
      wa = make_write(stream_a, 1, 3, addr_for_port(1), NDR_HOLD);
      send_pair(wa, make_flush(stream_a, 2));
      for (int j = 0; j < 4; j++)
        send_pair(make_write(stream_a, 0, j, random_addr()), make_write(stream_a, 0, 3 - j, random_addr()));
      wait_sent();
      wait_issued(wa.uid);
      cycles(30);

      release_ndr(wa.uid, 1);
      cycles(latency + offset);
      w2 = make_write(stream_s, 1, 1, random_addr(), NDR_HOLD);
      f2 = make_flush(stream_s, 0);
      f3 = make_flush(stream_s, 2);
      if (order == 0)
        send_pair(f2, w2);
      else
        send_pair(w2, f2);
      send_pair(f3, make_write(stream_s, 1, 3, random_addr()));
      wait_sent();
      wait_issued(w2.uid, 300);
      cycles(60);

      // The write log and the answers both give the epoch of W2
      rec = model.writes[w2.uid];
      send(make_read(log_addr(rec.port, rec.tag), log_word(rec), 64'h007F_FFFF_FFFF_FFFF, 2'b01, 2'b11));
      cycles(20);
      if (order == 0 && model.flushes[f3.uid].answered)
        fail($sformatf("lanes trial %0d: second flush answered while the lane 1 write behind the first is held", trial));
      if (order == 1 && model.flushes[f2.uid].answered)
        fail($sformatf("lanes trial %0d: flush answered while the lane 0 write ahead of it is held", trial));
      release_ndr(w2.uid);
      wait_quiet(800, $sformatf("lanes trial %0d (order %0d, offset %0d)", trial, order, offset));
    endtask

    // ---------------------------------------------------------------------------
    // ROUND ROBIN
    // Answers that fall due in one cycle leave one a cycle, in round-robin order. The search starts
    // above the stream of the last answer, so that stream comes last.
    int contender_latency[3];

    function automatic int contender_port(int index);
      return 1 + 3 * index;
    endfunction

    task automatic measure_contender_ports(int stream);
      for (int i = 0; i < 3; i++)
        flush_latency(contender_port(i), stream, contender_latency[i]);
    endtask

    // Answers a flush on a stream with no writes open, which leaves the pointer on that stream.
    task automatic answer_alone(int stream);
      fabric_packet f;
      f = make_flush(stream, stream % 4);
      send(f);
      wait_answered(f.uid, 300);
    endtask

    // Each stream gets a held write on its own port and a flush. The NDRs are spaced by the measured
    // latencies of their ports, so that every flush falls due in one cycle.
    task automatic round_robin_trial(int last, int streams[$], string where);
      fabric_packet w[$];
      fabric_packet f[$];
      int slowest;
      int first_cycle;
      int pointer;
      int pick;
      int distance;
      int best_distance;
      int waiting[$];
      string seen;
      slowest = 0;
      foreach (streams[i]) begin
        w.push_back(make_write(streams[i], 1, i % 4, addr_for_port(contender_port(i)), NDR_HOLD));
        f.push_back(make_flush(streams[i], (i + 2) % 4));
        send_pair(w[i], f[i]);
        if (contender_latency[i] > slowest)
          slowest = contender_latency[i];
      end
      wait_sent();
      foreach (w[i])
        wait_issued(w[i].uid);
      cycles(20);
      foreach (w[i])
        release_ndr(w[i].uid, 1 + slowest - contender_latency[i]);
      foreach (f[i])
        wait_answered(f[i].uid, 300);

      first_cycle = int'(model.flushes[f[0].uid].answer_cycle);
      seen = "";
      foreach (f[i]) begin
        if (model.flushes[f[i].uid].answer_cycle < first_cycle)
          first_cycle = int'(model.flushes[f[i].uid].answer_cycle);
        seen = {seen, $sformatf(" %0d@%0d", streams[i], model.flushes[f[i].uid].answer_cycle)};
      end

      // Replay the search from the pointer
      pointer = last;
      foreach (streams[i])
        waiting.push_back(i);
      for (int k = 0; k < streams.size(); k++) begin
        pick = 0;
        best_distance = num_streams;
        foreach (waiting[j]) begin
          distance = (streams[waiting[j]] - pointer - 1 + 2 * num_streams) % num_streams;
          if (distance < best_distance) begin
            best_distance = distance;
            pick = j;
          end
        end
        if (model.flushes[f[waiting[pick]].uid].answer_cycle != first_cycle + k) begin
          fail($sformatf("%s: answers (stream@cycle)%s, expected stream %0d in cycle %0d", where, seen,
                         streams[waiting[pick]], first_cycle + k));
          break;
        end
        pointer = streams[waiting[pick]];
        waiting.delete(pick);
      end
      wait_quiet(300, where);
    endtask

    // ---------------------------------------------------------------------------
    // EPOCH WINDOW AND HOLD BUFFER HAND-OFF
    task automatic test_window();
      int held_w[3];
      fabric_packet r;
      fabric_packet f3;
      fabric_packet w4;
      fabric_packet f4;
      int latency;
      lat_min = 8;
      lat_max = 40;

      // Three flushes open, so the fourth flush and everything behind it parks
      for (int j = 0; j < 3; j++)
        held_w[j] = block_stream(3, j);
      r = make_write(3, 1, 3, random_addr());
      send(r);
      wait_issued(r.uid, 300);
      f3 = make_flush(3, 0);
      w4 = make_write(3, 1, 1, random_addr());
      f4 = make_flush(3, 2);
      send_pair(f3, w4);
      send(f4);
      cycles(150);
      if (model.writes[w4.uid].issued)
        fail("write behind a flush on a full epoch window left before an answer freed a slot");
      release_ndr(held_w[0]);
      wait_issued(w4.uid, 300);
      release_ndr(held_w[1]);
      release_ndr(held_w[2], 5);
      wait_quiet(600, "full window");

      // Two flushes of one stream in one cycle with two and with three epochs open, on every stream
      flush_pair_trial(1);
      flush_pair_trial(2);

      flush_latency(2, 11, latency);
      $display("answer latency %0d cycles", latency);

      // Arrivals around the answer and the release of a stream with one parked write
      for (int offset = -3; offset <= 10; offset++)
        for (int kind = 0; kind < 3; kind++)
          arrival_trial(offset, kind, latency, (offset + 3) * 3 + kind);

      // A lone flush around the answer that releases the last parked write
      for (int offset = -3; offset <= 3; offset++)
        for (int lane = 0; lane < 2; lane++)
          append_trial(offset, lane, latency, (offset + 3) * 2 + lane);

      // An ordered and a relaxed write around an answer, with nothing parked
      for (int offset = -3; offset <= 3; offset++)
        for (int order = 0; order < 2; order++)
          answer_arrival_trial(offset, order, latency, (offset + 3) * 2 + order);

      // A flush on either lane around the release of a flush parked on a full window
      for (int offset = -3; offset <= 8; offset++)
        for (int lane = 0; lane < 2; lane++)
          full_window_trial(offset, lane, latency, (offset + 3) * 2 + lane);

      // Random traffic on three streams with frequent flushes
      lat_min = 20;
      lat_max = 120;
      gen_mode = GEN_MIX;
      stream_limit = 3;
      mix_ordered = 40;
      mix_flush = 30;
      cycles(2000);
      stream_limit = num_streams;
      close_all_streams(4000, "window mix");
      check_fabric_credits("window");
      check_counters("window");

      // Younger epochs drained on the port that an older epoch still waits for, on every stream
      for (int round = 0; round < 11; round++)
        younger_epochs_drain(round);
      check_fabric_credits("younger epochs drained first");
      check_counters("younger epochs drained first");
    endtask

    // Every stream closes three epochs with one held write each, on three different ports. The two
    // other epochs drain on each of those ports while the write is held, and each answer must still
    // wait for its own write. Epoch i of the trial uses port (i + i/4 + stream) mod 8, so that over
    // the 33 epochs of the rounds every stream holds a write on every port in every slot.
    task automatic younger_epochs_drain(int round);
      int held_uids[32][3];
      int flush_uids[32][3];
      fabric_packet w;
      fabric_packet f;
      int epoch;
      int port;
      for (int s = 0; s < num_streams; s++)
        for (int k = 0; k < 3; k++) begin
          epoch = 3 * round + k;
          port = (epoch + epoch / 4 + s) % 8;
          w = make_write(s, 1, (s + k) % 4, addr_for_port(port), NDR_HOLD);
          f = make_flush(s, (s + k + 1) % 4);
          held_uids[s][k] = w.uid;
          flush_uids[s][k] = f.uid;
          send_pair(w, f);
        end
      wait_sent();
      for (int s = 0; s < num_streams; s++)
        for (int k = 0; k < 3; k++)
          wait_issued(held_uids[s][k]);
      cycles(30);

      // Release the epochs oldest first, with time for a wrong answer in between
      for (int k = 0; k < 3; k++) begin
        for (int s = 0; s < num_streams; s++)
          if (model.flushes[flush_uids[s][k]].answered)
            fail($sformatf("younger epochs round %0d: stream %0d flush %0d answered while its write is held", round, s,
                           k));
        for (int s = 0; s < num_streams; s++)
          release_ndr(held_uids[s][k], 1 + s / 4);
        for (int s = 0; s < num_streams; s++)
          wait_answered(flush_uids[s][k], 400);
        cycles(20);
      end
    endtask

    // Each stream has the given number of flushes unanswered when flushes arrive on both lanes of
    // one cycle. The lane 0 flush is processed. The lane 1 flush is processed only while closing
    // its epoch leaves at most four open, and parks otherwise, with a relaxed write behind it.
    // Every stream runs the case at once.
    task automatic flush_pair_trial(int open_flushes);
      int held_uids[32][$];
      fabric_packet fa[32];
      fabric_packet fb[32];
      fabric_packet r[32];
      int answers_before[32];
      write_record rec;
      bit fits;
      fits = open_flushes + 2 <= 3;
      for (int s = 0; s < num_streams; s++)
        answers_before[s] = model.answered[s];
      for (int j = 0; j < open_flushes; j++)
        for (int s = 0; s < num_streams; s++)
          held_uids[s].push_back(block_stream(s, (s + j) % 4, (s + j + 3) % 8));
      wait_sent();
      for (int s = 0; s < num_streams; s++)
        foreach (held_uids[s][i])
          wait_issued(held_uids[s][i]);
      cycles(10);
      for (int s = 0; s < num_streams; s++) begin
        fa[s] = make_flush(s, (s + 1) % 4);
        fb[s] = make_flush(s, (s + 2) % 4);
        r[s] = make_write(s, 1, (s + 3) % 4, random_addr(), NDR_HOLD);
        send_pair(fa[s], fb[s]);
        send(r[s]);
      end
      wait_sent();
      cycles(100);
      for (int s = 0; s < num_streams; s++) begin
        if (model.answered[s] != answers_before[s])
          fail($sformatf("stream %0d answered while its first write is held", s));
        if (fits && !model.writes[r[s].uid].issued)
          fail($sformatf("stream %0d: write behind two flushes that fit the window with %0d open did not leave", s,
                         open_flushes));
        if (!fits && model.writes[r[s].uid].issued)
          fail($sformatf("stream %0d: write behind a lane 1 flush on a full window left before an answer", s));
      end

      for (int s = 0; s < num_streams; s++)
        release_ndr(held_uids[s][0], 1 + s / 2);
      for (int s = 0; s < num_streams; s++) begin
        wait_issued(r[s].uid, 300);
        if (!fits && model.answered[s] == answers_before[s])
          fail($sformatf("stream %0d: write behind a parked flush left before the first answer", s));
        rec = model.writes[r[s].uid];
        send(make_read(log_addr(rec.port, rec.tag), log_word(rec), 64'h007F_FFFF_FFFF_FFFF, 2'b01, 2'b11));
      end

      // Keep the NDRs held until the log reads return, because a queued read can be served after them
      wait_reads();
      for (int j = 1; j < open_flushes; j++)
        for (int s = 0; s < num_streams; s++)
          release_ndr(held_uids[s][j], 4 * j + s / 2);
      for (int s = 0; s < num_streams; s++)
        wait_answered(fb[s].uid, 400);
      for (int s = 0; s < num_streams; s++)
        release_ndr(r[s].uid, 1 + s / 2);
      close_all_streams(1000, $sformatf("flush pairs with %0d open", open_flushes));
    endtask

    task automatic arrival_trial(int offset, int kind, int latency, int trial);
      int stream;
      int held_uid;
      fabric_packet x;
      fabric_packet y;
      fabric_packet z;
      stream = trial % num_streams;
      held_uid = block_stream(stream, trial % 4);
      x = make_write(stream, 0, (trial + 1) % 4, random_addr());
      send(x);
      if (trial % 4 == 3)
        send(make_write(stream, 1, 2, random_addr()));
      wait_sent();
      wait_issued(held_uid);
      cycles(10);
      release_ndr(held_uid, 1);
      cycles(latency + offset > 0 ? latency + offset : 1);
      case (kind)
        0: y = make_flush(stream, 1);
        1: y = make_write(stream, 0, 2, random_addr());
        default: y = make_write(stream, 1, 3, random_addr());
      endcase
      z = make_write(stream, 0, 0, random_addr());
      send_pair(y, z);
      wait_quiet(400, $sformatf("arrival trial %0d (offset %0d, kind %0d)", trial, offset, kind));
    endtask

    // Waits until the packets queued now are driven at the given offset from the answer due after
    // an NDR released in this cycle.
    task automatic wait_answer_offset(int offset, int latency);
      cycles(latency + offset > 0 ? latency + offset : 1);
    endtask

    // One ordered write parks behind a closed epoch, and a flush of its stream arrives on one lane
    // around the answer that releases the write.
    task automatic append_trial(int offset, int lane, int latency, int trial);
      int stream;
      int held_uid;
      fabric_packet x;
      fabric_packet f;
      stream = (trial + 5) % num_streams;
      held_uid = block_stream(stream, trial % 4, 2);
      x = make_write(stream, 0, (trial + 1) % 4, random_addr());
      send(x);
      wait_sent();
      wait_issued(held_uid);
      cycles(10);

      release_ndr(held_uid, 1);
      wait_answer_offset(offset, latency);
      f = make_flush(stream, (trial + 2) % 4);
      if (lane == 0)
        send(f);
      else
        send_pair(idle_packet(), f);
      wait_issued(x.uid, 300);
      wait_answered(f.uid, 400);
      wait_quiet(400, $sformatf("append trial %0d (offset %0d, lane %0d)", trial, offset, lane));
    endtask

    // The stream has one closed epoch and nothing parked when its answer leaves. An ordered and a
    // relaxed write arrive together around that cycle, and both must issue.
    task automatic answer_arrival_trial(int offset, int order, int latency, int trial);
      int stream;
      int held_uid;
      fabric_packet o;
      fabric_packet r;
      stream = (trial + 7) % num_streams;
      held_uid = block_stream(stream, trial % 4, 2);
      wait_sent();
      wait_issued(held_uid);
      cycles(10);

      release_ndr(held_uid, 1);
      wait_answer_offset(offset, latency);
      o = make_write(stream, 0, (trial + 1) % 4, random_addr());
      r = make_write(stream, 1, (trial + 3) % 4, random_addr());
      if (order == 0)
        send_pair(o, r);
      else
        send_pair(r, o);
      wait_issued(o.uid, 300);
      wait_issued(r.uid, 300);
      wait_quiet(400, $sformatf("answer arrival trial %0d (offset %0d, order %0d)", trial, offset, order));
    endtask

    // Three epochs of the stream are closed and unanswered, and flush F1 is parked on the full
    // window. The first answer lets F1 be released, and flush F2 arrives on one lane around that
    // cycle. F2 would open a fifth epoch, so it parks, and an ordered write behind it waits for
    // every answer.
    task automatic full_window_trial(int offset, int lane, int latency, int trial);
      int stream;
      int held_uids[3];
      fabric_packet f1;
      fabric_packet f2;
      fabric_packet o;
      stream = (trial + 3) % num_streams;
      for (int j = 0; j < 3; j++)
        held_uids[j] = block_stream(stream, (trial + j) % 4, (trial + j) % 8);
      f1 = make_flush(stream, (trial + 3) % 4);
      send(f1);
      wait_sent();
      foreach (held_uids[j])
        wait_issued(held_uids[j]);
      cycles(10);

      release_ndr(held_uids[0], 1);
      wait_answer_offset(offset, latency);
      f2 = make_flush(stream, trial % 4);
      o = make_write(stream, 0, (trial + 1) % 4, random_addr());
      if (lane == 0)
        send(f2);
      else
        send_pair(idle_packet(), f2);
      send(o);
      cycles(60);
      if (model.writes[o.uid].issued)
        fail($sformatf("full window trial %0d: ordered write left while two older epochs are unanswered", trial));
      release_ndr(held_uids[1], 1);
      release_ndr(held_uids[2], 5);
      wait_quiet(600, $sformatf("full window trial %0d (offset %0d, lane %0d)", trial, offset, lane));
    endtask

    // ---------------------------------------------------------------------------
    // PARKING THROUGHPUT
    // The parked runs last 20,000 cycles, so a release shortfall of 0.01 a cycle leaves 200 more
    // packets parked at the end of the window and OCCUPANCY reaches T(0).
    task automatic test_parking();
      int fractions[3] = '{0, 25, 50};
      int lengths[3] = '{2000, 20000, 20000};
      int sample_cycles = 1000;
      int occupancy_limit = 224;             // reset value of T(0)
      real header_tolerance = 0.01;
      real writes_per_cycle;
      real packets_per_cycle;
      real headers_per_cycle;
      real parked_fraction;
      int occupancy;
      int occupancy_max;
      logic [63:0] data;
      logic [1:0] status;
      max_cycles = 100000;
      lat_min = 60;
      lat_max = 80;
      park_streams = 4;
      gen_mode = GEN_PARKING;
      foreach (fractions[i]) begin
        park_percent = fractions[i];
        cycles(700);
        window_start = cycle;
        window_end = -1;
        window_writes = 0;
        window_flushes = 0;
        window_parked = 0;
        window_headers = 0;
        window_ready_low = 0;
        window_short_offer = 0;
        window_held_max = 0;
        occupancy = 0;
        occupancy_max = 0;

        // OCCUPANCY is read every 1,000 cycles and once more at the end of the window.
        for (int sample = 1; sample <= lengths[i] / sample_cycles; sample++) begin
          while (cycle < window_start + sample * sample_cycles)
            cycles(1);
          if (sample == lengths[i] / sample_cycles)
            window_end = cycle;
          config_read(REG_OCCUPANCY, data, status);
          occupancy = int'(data[9:0]);
          if (occupancy > occupancy_max)
            occupancy_max = occupancy;
        end

        writes_per_cycle = real'(window_writes) / real'(window_end - window_start);
        packets_per_cycle = real'(window_writes + window_flushes) / real'(window_end - window_start);
        headers_per_cycle = real'(window_headers) / real'(window_end - window_start);
        parked_fraction = window_writes > 0 ? real'(window_parked) / real'(window_writes) : 0.0;
        $display("park target %0d%%: %0d writes and %0d flushes in %0d cycles, %0.3f parked, %0.3f headers a cycle, ready low %0d, short %0d",
                 fractions[i], window_writes, window_flushes, window_end - window_start, parked_fraction,
                 headers_per_cycle, window_ready_low, window_short_offer);
        $display("park target %0d%%: OCCUPANCY at most %0d, %0d at the end of the window, at most %0d writes held",
                 fractions[i], occupancy_max, occupancy, window_held_max);
        $display("FIGURE park%0d_writes_per_cycle %0.3f", fractions[i], writes_per_cycle);
        $display("FIGURE park%0d_headers_per_cycle %0.3f", fractions[i], headers_per_cycle);
        $display("FIGURE park%0d_occupancy_max %0d", fractions[i], occupancy_max);

        // CHECKS
        // The generator puts a flush in place of a parking write whenever a parking stream has none open,
        // so the lanes are judged by the packets they take and the ports by the writes taken.
        if (parked_fraction < fractions[i] / 100.0 - 0.02)
          fail($sformatf("%0.3f of the writes parked against a target of %0d%%", parked_fraction, fractions[i]));
        if (packets_per_cycle < 1.98)
          fail($sformatf("%0.3f packets a cycle taken with %0.3f of the writes parked, below 1.98", packets_per_cycle,
                         parked_fraction));
        if (headers_per_cycle < writes_per_cycle - header_tolerance)
          fail($sformatf("%0.3f RwD headers a cycle against %0.3f writes taken with %0.3f of them parked",
                         headers_per_cycle, writes_per_cycle, parked_fraction));
        if (occupancy_max >= occupancy_limit)
          fail($sformatf("OCCUPANCY reached %0d with %0.3f of the writes parked, limit %0d", occupancy_max,
                         parked_fraction, occupancy_limit));
      end
      window_start = -1;
      close_all_streams(5000, "parking drain");
      either_lane_parking();

      // Over a hundred packets parked on each stream in turn, two a cycle
      for (int stream = 0; stream < num_streams; stream++)
        deep_park(stream, stream == num_streams - 1 ? 56 : 50);

      // Once a deep list has drained, relaxed writes of its stream are processed at once
      for (int stream = 0; stream < num_streams; stream++)
        relaxed_after_drain(stream);
      wait_quiet(1000, "relaxed writes after the deep parks");
      check_fabric_credits("parking");
      check_counters("parking");
    endtask

    // PARKING PACKETS ON EITHER LANE
    // Four streams send ordered writes with a flush after every 16, so the writes behind each flush
    // park until it is answered. Each lane packet comes from one of them with the target's chance,
    // so both lanes can park in one cycle. The other streams send relaxed writes, and the addresses
    // go round the ports. A write counts as parked when it is taken while an older epoch of its
    // stream is still unanswered, which leaves out the writes parked behind a release. The chance
    // that gives each target depends on how soon flushes are answered, so the parked share is checked.
    task automatic either_lane_parking();
      int targets[2] = '{25, 50};
      int chances[2] = '{400, 520};      // per mille of lane packets from a parking stream
      int length = 12000;
      int sample_cycles = 1000;
      int occupancy_limit = 224;             // reset value of T(0)
      int saved_min;
      int saved_max;
      int occupancy;
      int occupancy_max;
      real writes_per_cycle;
      real packets_per_cycle;
      real headers_per_cycle;
      real parked_fraction;
      string name;
      logic [63:0] data;
      logic [1:0] status;
      saved_min = lat_min;
      saved_max = lat_max;
      max_cycles = 130000;
      lat_min = 8;
      lat_max = 24;
      credit_lag = 1;
      park_streams = 4;
      for (int s = 0; s < park_streams; s++)
        park_written[s] = 0;
      gen_mode = GEN_PARK_EITHER;
      foreach (targets[i]) begin
        name = $sformatf("park%0d_either", targets[i]);
        park_chance = chances[i];
        cycles(700);
        window_start = cycle;
        window_end = -1;
        window_writes = 0;
        window_flushes = 0;
        window_waiting = 0;
        window_headers = 0;
        window_ready_low = 0;
        window_short_offer = 0;
        occupancy = 0;
        occupancy_max = 0;
        for (int sample = 1; sample <= length / sample_cycles; sample++) begin
          while (cycle < window_start + sample * sample_cycles)
            cycles(1);
          if (sample == length / sample_cycles)
            window_end = cycle;
          config_read(REG_OCCUPANCY, data, status);
          occupancy = int'(data[9:0]);
          if (occupancy > occupancy_max)
            occupancy_max = occupancy;
        end

        writes_per_cycle = real'(window_writes) / real'(window_end - window_start);
        packets_per_cycle = real'(window_writes + window_flushes) / real'(window_end - window_start);
        headers_per_cycle = real'(window_headers) / real'(window_end - window_start);
        parked_fraction = window_writes > 0 ? real'(window_waiting) / real'(window_writes) : 0.0;
        $display("%s: %0d writes and %0d flushes in %0d cycles, %0.3f parked, ready low %0d, short %0d, OCCUPANCY at most %0d, %0d at the end",
                 name, window_writes, window_flushes, window_end - window_start, parked_fraction, window_ready_low,
                 window_short_offer, occupancy_max, occupancy);
        $display("FIGURE %s_packets_per_cycle %0.3f", name, packets_per_cycle);
        $display("FIGURE %s_writes_per_cycle %0.3f", name, writes_per_cycle);
        $display("FIGURE %s_headers_per_cycle %0.3f", name, headers_per_cycle);
        $display("FIGURE %s_occupancy_max %0d", name, occupancy_max);
        $display("FIGURE %s_parked_fraction %0.3f", name, parked_fraction);

        // CHECKS
        if (parked_fraction < targets[i] / 100.0 - 0.02)
          fail($sformatf("%s: %0.3f of the writes parked against a target of %0d%%", name, parked_fraction,
                         targets[i]));
        if (packets_per_cycle < 1.98)
          fail($sformatf("%s: %0.3f packets a cycle taken with %0.3f of the writes parked, below 1.98", name,
                         packets_per_cycle, parked_fraction));
        if (headers_per_cycle < writes_per_cycle - 0.01)
          fail($sformatf("%s: %0.3f RwD headers a cycle against %0.3f writes taken", name, headers_per_cycle,
                         writes_per_cycle));
        if (occupancy_max >= occupancy_limit)
          fail($sformatf("%s: OCCUPANCY reached %0d, limit %0d", name, occupancy_max, occupancy_limit));
      end
      window_start = -1;
      close_all_streams(8000, "either-lane parking drain");
      credit_lag = 0;
      lat_min = saved_min;
      lat_max = saved_max;
    endtask

    // Nothing of the stream is parked, so none of these writes may park and OCCUPANCY stays 0. A
    // parked count left wrong by the deep park would keep parking them.
    task automatic relaxed_after_drain(int stream);
      for (int i = 0; i < 12; i++)
        send_pair(make_write(stream, 1, i % 4, random_addr()), make_write(stream, 1, (i + 2) % 4, random_addr()));
      check_read(REG_OCCUPANCY, 0, 64'h3FF, $sformatf("OCCUPANCY under relaxed writes of drained stream %0d", stream));
    endtask

    // Parks pairs of packets of one stream on both lanes behind a held write, then releases them.
    // A few flushes among them keep the ordered writes behind each one waiting for its answer.
    task automatic deep_park(int stream, int pairs);
      int held_uid;
      fabric_packet a;
      fabric_packet b;
      held_uid = block_stream(stream, 0, 2);
      wait_sent();
      wait_issued(held_uid);
      cycles(20);
      for (int i = 0; i < pairs; i++) begin
        a = i % 17 == 9 ? make_flush(stream, i % 4) : make_write(stream, 0, i % 4, random_addr());
        b = make_write(stream, i % 3 == 0, (i + 1) % 4, random_addr());
        send_pair(a, b);
      end
      wait_sent();
      cycles(30);
      check_read(REG_OCCUPANCY, 2 * pairs, 64'h3FF, $sformatf("OCCUPANCY with stream %0d parked", stream));

      // Later relaxed writes of the stream park behind the others, before and during the release
      send(make_write(stream, 1, 2, random_addr()));
      send_pair(make_write(stream, 1, 3, random_addr()), make_write(stream, 1, 0, random_addr()));
      wait_sent();
      cycles(10);
      check_read(REG_OCCUPANCY, 2 * pairs + 3, 64'h3FF, $sformatf("OCCUPANCY with later writes of stream %0d", stream));
      release_ndr(held_uid);
      for (int i = 0; i < 40; i++) begin
        send(make_write(stream, 1, i % 4, random_addr()));
        cycles(8);
      end
      wait_quiet(3000, $sformatf("deep park on stream %0d", stream));
      check_read(REG_OCCUPANCY, 0, 64'h3FF, $sformatf("OCCUPANCY after stream %0d drained", stream));
      close_all_streams(1000, "deep park");
    endtask

    // ---------------------------------------------------------------------------
    // ADMISSION THRESHOLDS AND CREDITS
    task automatic test_credits();
      logic [63:0] data;
      logic [1:0] status;
      lat_min = 10;
      lat_max = 40;

      // Nested thresholds: classes stop in order as the hold buffer fills
      config_write(REG_THRESHOLD0, 20);
      config_write(REG_THRESHOLD0 + 1, 40);
      config_write(REG_THRESHOLD0 + 2, 60);
      config_write(REG_THRESHOLD0 + 3, 80);
      fill_hold_buffer(12, "nested thresholds");

      // Equal thresholds at the limit, with every fabric credit spent on blocked streams
      config_write(REG_THRESHOLD0, 414);
      config_write(REG_THRESHOLD0 + 1, 414);
      config_write(REG_THRESHOLD0 + 2, 414);
      config_write(REG_THRESHOLD0 + 3, 500);
      check_read(REG_THRESHOLD0 + 3, 414, 64'h1FF, "threshold write above 414");
      fill_hold_buffer(num_streams < 28 ? num_streams : 28, "full hold buffer");

      // Defaults again, then random traffic through the thresholds
      config_write(REG_THRESHOLD0, 224);
      config_write(REG_THRESHOLD0 + 1, 288);
      config_write(REG_THRESHOLD0 + 2, 352);
      config_write(REG_THRESHOLD0 + 3, 414);
      gen_mode = GEN_MIX;
      mix_ordered = 30;
      mix_flush = 10;
      cycles(1200);
      close_all_streams(4000, "credits mix");
      check_read(REG_OCCUPANCY, 0, 64'h3FF, "occupancy when idle");
      check_fabric_credits("credits");
      check_counters("credits");
    endtask

    // Blocks the given number of streams, parks packets behind them until the fabric has no credit
    // left, checks the occupancy, then releases everything.
    task automatic fill_hold_buffer(int streams, string where);
      int held_uids[$];
      int waited;
      int top;
      logic [63:0] data;
      logic [1:0] status;
      for (int s = 0; s < streams; s++)
        held_uids.push_back(block_stream(s, s % 4));
      wait_sent();
      foreach (held_uids[i])
        wait_issued(held_uids[i]);
      cycles(30);

      parked_by_edge.delete();
      parked_taken = 0;
      threshold_check = 1;
      for (int s = 0; s < streams; s += 2)
        send_pair(make_write(s, 0, s % 4, random_addr()), make_write(s + 1, 0, (s + 1) % 4, random_addr()));
      blocked_streams = streams;
      gen_mode = GEN_BLOCKED;
      waited = 0;
      while (!(fabric_credits[0] == 0 && fabric_credits[1] == 0 && fabric_credits[2] == 0 && fabric_credits[3] == 0
               && cycle - last_credit_cycle > 60)) begin
        cycles(1);
        if (++waited > 3000) begin
          fail($sformatf("%s: fabric credits %0d %0d %0d %0d never ran out", where, fabric_credits[0],
                         fabric_credits[1], fabric_credits[2], fabric_credits[3]));
          break;
        end
      end
      gen_mode = GEN_NONE;
      wait_sent();
      cycles(20);

      top = model.threshold[3];
      config_read(REG_OCCUPANCY, data, status);
      $display("%s: %0d packets parked, OCCUPANCY %0d, credits returned %0d %0d %0d %0d", where, parked_taken,
               data[9:0], credits_returned[0], credits_returned[1], credits_returned[2], credits_returned[3]);
      if (int'(data[9:0]) != parked_taken)
        fail($sformatf("%s: OCCUPANCY %0d with %0d packets parked", where, data[9:0], parked_taken));
      if (parked_taken < top || parked_taken > top + 66 || parked_taken > 480)
        fail($sformatf("%s: %0d packets parked with T(3) = %0d", where, parked_taken, top));

      threshold_check = 0;
      foreach (held_uids[i])
        release_ndr(held_uids[i], 1 + i);
      wait_quiet(5000, where);
      check_read(REG_OCCUPANCY, 0, 64'h3FF, {where, ": occupancy after release"});
      check_fabric_credits(where);
    endtask

    // ---------------------------------------------------------------------------
    // COMPLETION BURSTS
    task automatic test_completions();
      progress_limit = 4000;
      for (int phase = 0; phase < 16; phase++)
        completion_burst(phase, 1);
      for (int phase = 0; phase < 16; phase += 5)
        completion_burst(phase, 8);
      marker_behind_write();
      check_counters("completions");
      check_read(REG_STATUS, 64'h8, 64'hF, "no error after completion bursts");
      retired_port();
    endtask

    // Waits for a write to be issued or a flush to be answered, naming the step if it is not.
    task automatic await_packet(int uid, bit is_flush, int limit, string what);
      for (int waited = 0; waited <= limit; waited++) begin
        if (is_flush ? model.flushes.exists(uid) && model.flushes[uid].answered
                     : model.writes.exists(uid) && model.writes[uid].issued)
          return;
        cycles(1);
      end
      fail($sformatf("%s: not %s within %0d cycles", what, is_flush ? "answered" : "issued", limit));
    endtask

    // PORT WITH EVERY TAG RETIRED
    // Lost NDRs leave all 256 tags of one port retired. A write that reaches the head of its queue
    // is then retired there without a header, and a late NDR lets the port issue again.
    task automatic retired_port();
      int port;
      int other;
      int stream;
      int fill_stream;
      int first_tag;
      int second_tag;
      int dropped;
      int issued;
      int at_head;
      int retired_entries;
      longint first_issue;
      longint sync_edge;
      longint done_limit;
      logic [63:0] data;
      logic [63:0] error0;
      logic [1:0] status;
      bit used[32];
      int uids[$];
      fabric_packet a;
      fabric_packet b;
      fabric_packet fill_flushes[$];
      fabric_packet at_port;
      fabric_packet elsewhere;
      fabric_packet idle_flush;
      fabric_packet flush;
      fabric_packet reissued;
      fabric_packet reissued_flush;
      fabric_packet queued[$];
      fabric_packet dump[$];
      write_record w;

      port = $urandom_range(0, 7);
      other = (port + $urandom_range(1, 7)) % 8;
      stream = $urandom_range(0, num_streams - 2);
      progress_limit = 12000;
      apply_reset(4);
      config_write(REG_CONTROL, 1);
      $display("retired port: port %0d, stream %0d, idle stream %0d, other port %0d", port, stream, stream + 1, other);

      // Lost NDRs on every tag of the port, each stream closed by a flush
      for (int i = 0; i < 256; i++) begin
        do
          fill_stream = $urandom_range(0, num_streams - 1);
        while (fill_stream == stream || fill_stream == stream + 1);
        used[fill_stream] = 1;
        a = make_write(fill_stream, $urandom_range(0, 1), i % 4, addr_for_port(port), NDR_LOST);
        uids.push_back(a.uid);
        if (i % 2 == 0)
          b = a;
        else
          send_pair(b, a);
      end
      for (int s = 0; s < num_streams; s++)
        if (used[s]) begin
          fill_flushes.push_back(make_flush(s, s % 4));
          send(fill_flushes[$]);
        end
      wait_sent();
      foreach (uids[i])
        wait_issued(uids[i], 1000);
      first_issue = model.writes[uids[0]].issue_cycle;
      do begin
        cycles(100);
        config_read(REG_TIMEOUTS, data, status);
      end while (data[31:0] < 256 && cycle - first_issue < 12000);
      $display("retired port: TIMEOUTS %0d, %0d cycles after the first issue", data[31:0], cycle - first_issue);
      if (data[31:0] != 256)
        fail($sformatf("retired port: TIMEOUTS %0d with 256 NDRs lost on port %0d", data[31:0], port));
      foreach (fill_flushes[i]) begin
        wait_answered(fill_flushes[i].uid, 1000);
        if (model.flushes[fill_flushes[i].uid].status != STATUS_TIMEOUT)
          fail($sformatf("retired port: flush of stream %0d answered with status %0d", fill_flushes[i].stream,
                         model.flushes[fill_flushes[i].uid].status));
      end
      config_read(REG_ERROR0, error0, status);
      config_read(REG_ERROR1, data, status);
      first_tag = int'(error0[13:6]);
      if (error0[2:0] != ERR_TIMEOUT || error0[5:3] != 3'(port) || model.tag_owner[port][first_tag] < 0) begin
        fail($sformatf("retired port: ERROR0 %h after the timeouts, expected kind 4 on port %0d", error0, port));
      end else begin
        w = model.writes[model.tag_owner[port][first_tag]];
        if (error0[18:14] != w.stream || error0[20:19] != 2'(w.epoch % 4) || error0[21] != 1'b1 || data[43:0] != w.addr)
          fail($sformatf("retired port: ERROR0 %h ERROR1 %h do not match write %0d (stream %0d epoch %0d addr %h)",
                         error0, data[43:0], w.uid, w.stream, w.epoch, w.addr));
      end
      check_read(REG_STATUS, 64'hB, 64'hF, "retired port: error log after the timeouts");

      // Writes of one stream at the full port and at another, and a flush with nothing to wait for
      config_write(REG_STATUS, 3);
      cycles(5);
      at_port = make_write(stream, 1, 0, addr_for_port(port));
      elsewhere = make_write(stream, 1, 1, addr_for_port(other));
      idle_flush = make_flush(stream + 1, 2);
      flush = make_flush(stream, 3);
      send_pair(at_port, elsewhere);
      send(idle_flush);
      send(flush);
      await_packet(elsewhere.uid, 0, 20, $sformatf("retired port: write of stream %0d to port %0d", stream, other));
      await_packet(idle_flush.uid, 1, 40, $sformatf("retired port: flush of idle stream %0d", stream + 1));
      if (model.flushes[idle_flush.uid].answered && model.flushes[idle_flush.uid].status != STATUS_OK)
        fail($sformatf("retired port: flush of idle stream %0d answered with status %0d", stream + 1,
                       model.flushes[idle_flush.uid].status));
      await_packet(flush.uid, 1, 400, $sformatf("retired port: flush of stream %0d", stream));
      if (model.writes[at_port.uid].issued)
        fail($sformatf("retired port: write to port %0d sent a header with every tag retired", port));
      if (model.flushes[flush.uid].answered && model.flushes[flush.uid].status != STATUS_TIMEOUT)
        fail($sformatf("retired port: flush of stream %0d answered with status %0d, expected 1", stream,
                       model.flushes[flush.uid].status));
      cycles(10);
      check_count(REG_TIMEOUTS, 257, 257, "retired port: TIMEOUTS after a write retired at the head");
      check_read(REG_STATUS, 64'h9, 64'hF, "retired port: error log after a write retired at the head");
      w = model.writes[at_port.uid];
      check_read(REG_ERROR0, {42'h0, 1'b0, 2'(w.epoch % 4), 5'(stream), 8'd0, 3'(port), ERR_HEAD_RETIRE},
                 64'h3F_FFFF, "retired port: ERROR0 of a write retired at the head");
      check_read(REG_ERROR1, 64'(w.addr), 64'h0FFF_FFFF_FFFF, "retired port: ERROR1 of a write retired at the head");

      // The write took no tag, so tag 0 keeps the log word of its retired write
      if (model.tag_owner[port][0] >= 0) begin
        w = model.writes[model.tag_owner[port][0]];
        send(make_read(log_addr(port, 0), log_word(w), 64'h007F_FFFF_FFFF_FFFF, 2'b11, 2'b11));
        wait_reads();
      end else
        fail($sformatf("retired port: tag 0 of port %0d free before any late NDR", port));

      // A late NDR frees its tag, and the next write takes it
      config_write(REG_STATUS, 3);
      cycles(5);
      config_read(REG_NDR_DROPPED, data, status);
      dropped = int'(data[31:0]);
      first_tag = $urandom_range(0, 255);
      second_tag = (first_tag + $urandom_range(1, 255)) % 256;
      inject_ndr(port, first_tag);
      cycles(20);
      check_count(REG_NDR_DROPPED, dropped + 1, dropped + 1, "retired port: NDR_DROPPED after a late NDR");
      check_read(REG_STATUS, 64'h9, 64'hF, "retired port: error log after a late NDR");
      check_read(REG_ERROR0, {50'h0, 8'(first_tag), 3'(port), ERR_TAG_LATE}, 64'h3FFF, "retired port: ERROR0 of a late NDR");
      send(make_read(log_addr(port, first_tag), '0, '0, 2'b00, 2'b11));
      wait_reads();
      reissued = make_write(stream + 1, 1, 2, addr_for_port(port), NDR_HOLD);
      reissued_flush = make_flush(stream + 1, 3);
      send_pair(reissued, reissued_flush);
      wait_issued(reissued.uid, 40);
      if (model.writes[reissued.uid].issued && model.writes[reissued.uid].tag != first_tag)
        fail($sformatf("retired port: write issued with tag %0d, only tag %0d is free", model.writes[reissued.uid].tag,
                       first_tag));

      // A late NDR for a tag still retired leaves the new write outstanding
      inject_ndr(port, second_tag);
      cycles(30);
      if (model.flushes[reissued_flush.uid].answered)
        fail("retired port: late NDR for another tag completed the write issued after a late NDR");
      check_count(REG_NDR_DROPPED, dropped + 2, dropped + 2, "retired port: NDR_DROPPED after a second late NDR");
      release_ndr(reissued.uid);
      wait_answered(reissued_flush.uid, 100);
      if (!model.writes[reissued.uid].delivered)
        fail("retired port: write issued after a late NDR did not complete with its own NDR");

      // pwr_fail with writes queued behind the two free tags
      for (int i = 0; i < 6; i++) begin
        queued.push_back(make_write(stream + 1, 1, i % 4, addr_for_port(port), NDR_LOST));
        send(queued[$]);
      end
      wait_sent();
      cycles($urandom_range(20, 60));
      raise_pwr_fail();
      sync_edge = pwr_fail_edge + 1;

      // Bound of the integration notes: timeout, one tick and one sweep pass (at most 8,192 cycles)
      // for the issued writes, then one cycle for each write queued at the port.
      done_limit = sync_edge + longint'(2 * 1000.0 / period_ns) + 8192 + queued.size();
      while (!done_high && cycle < done_limit)
        cycles(1);
      if (!done_high) begin
        fail($sformatf("retired port: pwr_fail_done low %0d cycles after the synchronized pwr_fail", cycle - sync_edge));
        return;
      end
      $display("retired port: pwr_fail_done %0d cycles after the synchronized pwr_fail", cycle - sync_edge);
      issued = 0;
      at_head = 0;
      foreach (queued[i]) begin
        if (model.writes[queued[i].uid].issued)
          issued++;
        if (model.writes[queued[i].uid].head_retired)
          at_head++;
      end
      if (issued != 2 || at_head != queued.size() - 2)
        fail($sformatf("retired port: of %0d writes queued, %0d issued and %0d retired at the head", queued.size(),
                       issued, at_head));
      cycles(20);
      check_read(REG_STATUS, 64'h4, 64'h4, "retired port: STATUS after pwr_fail_done");
      check_count(REG_TIMEOUTS, 257 + queued.size(), 257 + queued.size(), "retired port: TIMEOUTS after pwr_fail_done");

      // Every tag of the port holds a retired write. TIMEOUTS counts these, the writes retired at the
      // head and the two retired writes whose late NDRs freed their tags.
      for (int t = 0; t < 256; t++) begin
        if (model.tag_owner[port][t] >= 0)
          dump.push_back(make_read(log_addr(port, t), log_word(model.writes[model.tag_owner[port][t]]),
                                   64'h007F_FFFF_FFFF_FFFF, 2'b11, 2'b11));
        else
          dump.push_back(make_read(log_addr(port, t)));
        send(dump[$]);
      end
      // Reads of one port's log are served one at a time, about four cycles apart.
      wait_reads(3000);
      retired_entries = 0;
      foreach (dump[i])
        if (model.read_status[ticket_of[dump[i].uid]][1])
          retired_entries++;
      $display("retired port: %0d retired entries in the log of port %0d, %0d writes retired at the head",
               retired_entries, port, at_head + 1);
      if (257 + queued.size() - retired_entries != at_head + 1 + 2)
        fail($sformatf("retired port: TIMEOUTS %0d less %0d retired entries does not give %0d writes retired at the head",
                       257 + queued.size(), retired_entries, at_head + 1));
    endtask

    // Fills 256 tags on each port used with writes whose NDRs are held, then returns them one a port a
    // cycle, starting at the given phase of a 16-cycle count from the end of init.
    task automatic completion_burst(int phase, int ports);
      int uids[$];
      fabric_packet a;
      fabric_packet b;
      fabric_packet flushes[$];
      int port;
      int stream;
      for (int i = 0; i < 256 * ports; i += 2) begin
        port = ports == 1 ? phase % 8 : (i / 2) % 8;
        stream = ports == 1 ? (2 * phase + (i % 64 == 0 ? 1 : 0)) % num_streams : (port + 8 * (phase % 4)) % num_streams;
        a = make_write(stream, 1, i % 4, addr_for_port(port), NDR_HOLD);
        if (ports == 8)
          port = (port + 4) % 8;
        b = make_write(ports == 1 ? stream : (port + 8 * (phase % 4)) % num_streams, 1, (i + 1) % 4, addr_for_port(port),
                       NDR_HOLD);
        uids.push_back(a.uid);
        uids.push_back(b.uid);
        send_pair(a, b);
      end
      if (ports == 1) begin
        flushes.push_back(make_flush((2 * phase) % num_streams, 0));
        flushes.push_back(make_flush((2 * phase + 1) % num_streams, 1));
      end else
        for (int p = 0; p < 8; p++)
          flushes.push_back(make_flush((p + 8 * (phase % 4)) % num_streams, p % 4));
      foreach (flushes[i])
        send(flushes[i]);
      wait_sent();
      foreach (uids[i])
        wait_issued(uids[i], 3000);
      cycles(10);
      while ((cycle - init_end) % 16 != phase)
        cycles(1);
      for (int p = 0; p < 8; p++)
        foreach (held[p][i]) begin
          ndr_entry e;
          e.due = cycle + 1;
          e.tag = model.writes[held[p][i]].tag;
          e.uid = held[p][i];
          e.opcode = S2M_CMP;
          ndr_queue[p].push_back(e);
        end
      for (int p = 0; p < 8; p++)
        held[p].delete();
      foreach (flushes[i])
        wait_answered(flushes[i].uid, 1500);
      wait_quiet(1000, $sformatf("completion burst phase %0d on %0d ports", phase, ports));
    endtask

    // A relaxed write and its flush in consecutive cycles, or on the two lanes of one cycle, so
    // that the flush marker reads the count row right behind the write's increment.
    task automatic marker_behind_write();
      int delays[13] = '{5, 6, 7, 8, 9, 10, 11, 12, 16, 24, 32, 40, 50};
      fabric_packet w;
      fabric_packet f;
      int latency;
      int port;
      int stream;
      int saved_min;
      int saved_max;
      saved_min = lat_min;
      saved_max = lat_max;
      foreach (delays[i])
        for (int layout = 0; layout < 2; layout++) begin
          port = (3 * i + layout) % 8;
          stream = (2 * i + layout) % num_streams;
          lat_min = delays[i];
          lat_max = delays[i];
          w = make_write(stream, 1, i % 4, addr_for_port(port));
          f = make_flush(stream, (i + 1) % 4);
          if (layout == 0) begin
            send(w);
            send(f);
          end else
            send_pair(w, f);
          wait_answered(f.uid, 300);
          if (!ndr_cycle_of.exists(w.uid)) begin
            fail($sformatf("marker behind write: flush answered before the NDR of its write (delay %0d, layout %0d)",
                           delays[i], layout));
            continue;
          end
          latency = int'(model.flushes[f.uid].answer_cycle - ndr_cycle_of[w.uid]);
          if (latency <= 0 || latency > 7)
            fail($sformatf("marker behind write: answer %0d cycles after the NDR (delay %0d, layout %0d), expected 1 to 7",
                           latency, delays[i], layout));
          wait_quiet(200, "marker behind write");
        end
      lat_min = saved_min;
      lat_max = saved_max;
    endtask

    // ---------------------------------------------------------------------------
    // ERRORS AND TIMEOUTS
    task automatic test_errors();
      fabric_packet w1;
      fabric_packet w2;
      fabric_packet w3;
      fabric_packet f;
      fabric_packet lost_closed;
      fabric_packet lost_open;
      fabric_packet flush_closed;
      logic [63:0] data;
      logic [1:0] status;
      int tag;
      int waited;
      longint answers_before;
      write_record w;
      logic [63:0] error0;
      progress_limit = 12000;
      lat_min = 10;
      lat_max = 60;
      config_write(REG_CONTROL, 2);
      config_write(REG_STATUS, 3);
      cycles(30);

      // NDR for a tag never issued
      inject_ndr(5, 200);
      cycles(20);
      check_read(REG_STATUS, 64'h9, 64'hF, "error log after an NDR for a free tag");
      check_read(REG_ERROR0, {50'h0, 8'd200, 3'd5, ERR_TAG_FREE}, 64'h3FFF, "ERROR0 for a free tag");
      check_count(REG_NDR_DROPPED, 1, 1, "NDR_DROPPED");

      // Two ports in one cycle log the lower one, and a later error sets the overflow bit
      config_write(REG_STATUS, 3);
      cycles(10);
      inject_ndr(6, 17);
      inject_ndr(3, 99);
      cycles(20);
      check_read(REG_ERROR0, {50'h0, 8'd99, 3'd3, ERR_TAG_FREE}, 64'h3FFF, "ERROR0 with two ports in one cycle");
      inject_ndr(1, 5);
      cycles(20);
      check_read(REG_STATUS, 64'hB, 64'hF, "overflow after a second error");
      config_write(REG_STATUS, 3);
      cycles(5);
      check_read(REG_STATUS, 64'h8, 64'hF, "error log cleared");
      status_clear_on_lane1();
      status_kept_by_other_writes();

      // Duplicate NDR, before and after the tag is reused
      w1 = make_write(6, 1, 0, addr_for_port(2));
      send(w1);
      wait_issued(w1.uid);
      while (!model.writes[w1.uid].delivered)
        cycles(1);
      cycles(20);
      tag = model.writes[w1.uid].tag;
      config_write(REG_STATUS, 3);
      cycles(5);
      inject_ndr(2, tag);
      cycles(20);
      check_read(REG_ERROR0, {50'h0, 8'(tag), 3'd2, ERR_TAG_FREE}, 64'h3FFF, "ERROR0 for a duplicate NDR");
      w2 = make_write(6, 1, 1, addr_for_port(2), NDR_HOLD);
      f = make_flush(6, 2);
      send_pair(w2, f);
      wait_issued(w2.uid);
      cycles(100);
      if (model.flushes[f.uid].answered)
        fail("flush answered while its write is held after a duplicate NDR");
      $display("duplicate NDR: tag %0d, reused by the next write: %0b", tag, model.writes[w2.uid].tag == tag);
      inject_ndr(2, model.writes[w2.uid].tag);
      wait_answered(f.uid, 200);
      config_write(REG_STATUS, 3);
      cycles(5);
      release_ndr(w2.uid);
      cycles(20);
      check_read(REG_ERROR0, {50'h0, 8'(model.writes[w2.uid].tag), 3'd2, ERR_TAG_FREE}, 64'h3FFF,
                 "ERROR0 for a duplicate of a completed NDR");
      check_count(REG_NDR_DROPPED, model.ndr_dropped_min, model.ndr_dropped_max, "NDR_DROPPED after duplicates");
      freed_tag_in_open_epoch();

      // NDR opcode other than Cmp completes the write and is logged
      config_write(REG_STATUS, 3);
      w3 = make_write(7, 1, 3, addr_for_port(4), NDR_BAD_OPCODE);
      f = make_flush(7, 0);
      send_pair(w3, f);
      wait_answered(f.uid, 400);
      check_read(REG_ERROR0, {50'h0, 8'(model.writes[w3.uid].tag), 3'd4, ERR_OPCODE}, 64'h3FFF, "ERROR0 for a bad opcode");

      // Lost NDRs, one in a closed epoch and one in the open epoch, under background traffic
      config_write(REG_STATUS, 3);
      cycles(5);
      lost_closed = make_write(1, 1, 0, addr_for_port(5), NDR_LOST);
      flush_closed = make_flush(1, 1);
      lost_open = make_write(2, 0, 2, addr_for_port(6), NDR_LOST);
      send_pair(lost_closed, flush_closed);
      send(lost_open);
      wait_issued(lost_closed.uid);
      wait_issued(lost_open.uid);
      stream_base = 8;
      stream_limit = num_streams - 8;
      idle_percent = 60;
      gen_mode = GEN_MIX;
      answers_before = answers_seen;
      wait_answered(flush_closed.uid, 12000);
      if (answers_seen - answers_before < 20)
        fail("other streams stopped while a write waited for its timeout");
      waited = 0;
      do begin
        cycles(200);
        config_read(REG_TIMEOUTS, data, status);
        waited += 200;
      end while (data[31:0] < 2 && waited < 9000);
      gen_mode = GEN_NONE;
      idle_percent = 0;
      stream_base = 0;
      stream_limit = num_streams;
      wait_quiet_except(2, 3000, "timeout background");

      config_read(REG_ERROR0, error0, status);
      config_read(REG_ERROR1, data, status);
      if (error0[2:0] != ERR_TIMEOUT)
        fail($sformatf("timeout logged with kind %0d", error0[2:0]));
      w = error0[5:3] == 3'd5 ? model.writes[lost_closed.uid] : model.writes[lost_open.uid];
      if (error0[5:3] != 3'(w.port) || error0[13:6] != 8'(w.tag) || error0[18:14] != w.stream
          || error0[20:19] != 2'(w.epoch % 4) || error0[21] != (w.uid == lost_closed.uid))
        fail($sformatf("timeout entry %h does not match write %0d (port %0d tag %0d stream %0d epoch %0d)",
                       error0, w.uid, w.port, w.tag, w.stream, w.epoch));
      if (data[43:0] != w.addr)
        fail($sformatf("ERROR1 %h, expected %h", data[43:0], w.addr));
      check_read(REG_STATUS, 64'hB, 64'hF, "two timeouts logged");
      for (int i = 0; i < 2; i++) begin
        w = model.writes[i == 0 ? lost_closed.uid : lost_open.uid];
        send(make_read(log_addr(w.port, w.tag), log_word(w), 64'h007F_FFFF_FFFF_FFFF, 2'b11, 2'b11));
      end
      f = make_flush(2, 3);
      send(f);
      wait_answered(f.uid, 300);

      // Late NDRs after retirement are dropped, logged and free the tag
      config_write(REG_STATUS, 3);
      cycles(5);
      w = model.writes[lost_closed.uid];
      inject_ndr(w.port, w.tag);
      cycles(20);
      check_read(REG_ERROR0, {50'h0, 8'(w.tag), 3'(w.port), ERR_TAG_LATE}, 64'h3FFF, "ERROR0 for a late NDR");
      send(make_read(log_addr(w.port, w.tag), '0, '0, 2'b00, 2'b01));
      w = model.writes[lost_open.uid];
      inject_ndr(w.port, w.tag);
      cycles(20);
      wait_quiet(500, "late NDRs");
      check_counters("timeouts");

      ndr_during_timeout();
      sweep_meets_ndr();
      check_counters("errors");
      check_fabric_credits("errors");
    endtask

    // STATUS bit 0 cleared by a write on lane 1, with lane 0 idle and then busy. The error log
    // must capture the next error each time.
    task automatic status_clear_on_lane1();
      inject_ndr(4, 33);
      cycles(20);
      check_read(REG_STATUS, 64'h9, 64'hF, "error before a lane 1 clear");
      send_pair(idle_packet(), make_config_write(REG_STATUS, 1));
      cycles(5);
      check_read(REG_STATUS, 64'h8, 64'hF, "STATUS after a lane 1 clear");
      inject_ndr(0, 44);
      cycles(20);
      check_read(REG_STATUS, 64'h9, 64'hF, "error after a lane 1 clear");
      check_read(REG_ERROR0, {50'h0, 8'd44, 3'd0, ERR_TAG_FREE}, 64'h3FFF, "ERROR0 after a lane 1 clear");

      send_pair(make_read(REG_STATUS, 64'h9, 64'hF), make_config_write(REG_STATUS, 3));
      cycles(5);
      check_read(REG_STATUS, 64'h8, 64'hF, "STATUS after a lane 1 clear beside a read");
      inject_ndr(7, 45);
      cycles(20);
      check_read(REG_ERROR0, {50'h0, 8'd45, 3'd7, ERR_TAG_FREE}, 64'h3FFF, "ERROR0 after a lane 1 clear beside a read");
      config_write(REG_STATUS, 3);
      cycles(5);
      status_kept_without_bit0();
    endtask

    // Writes to STATUS with bit 0 low, on either lane, clear the overflow bit but keep the log valid
    task automatic status_kept_without_bit0();
      logic [31:0] values[3] = '{32'h0000_0002, 32'h0000_0000, 32'hFFFF_FFFE};
      inject_ndr(2, 61);
      cycles(20);
      check_read(REG_STATUS, 64'h9, 64'hF, "error before writes without bit 0");
      for (int lane = 0; lane < 2; lane++)
        foreach (values[i]) begin
          inject_ndr(i + 3, 62 + i);
          cycles(12);
          check_read(REG_STATUS, 64'hB, 64'hF, $sformatf("overflow before a lane %0d write of %h", lane, values[i]));
          if (lane == 0)
            send(make_config_write(REG_STATUS, values[i]));
          else
            send_pair(idle_packet(), make_config_write(REG_STATUS, values[i]));
          cycles(5);
          check_read(REG_STATUS, values[i][1] ? 64'h9 : 64'hB, 64'hF,
                     $sformatf("STATUS after a lane %0d write of %h", lane, values[i]));
          if (!values[i][1])
            config_write(REG_STATUS, 2);
        end

      // Both lanes in one cycle, neither with bit 0
      send_pair(make_config_write(REG_STATUS, 0), make_config_write(REG_STATUS, 2));
      cycles(5);
      check_read(REG_STATUS, 64'h9, 64'hF, "STATUS after writes without bit 0 on both lanes");
      check_read(REG_ERROR0, {50'h0, 8'd61, 3'd2, ERR_TAG_FREE}, 64'h3FFF, "ERROR0 kept by writes without bit 0");

      // Bit 0 set on lane 1, then on lane 0
      send_pair(idle_packet(), make_config_write(REG_STATUS, 1));
      cycles(5);
      check_read(REG_STATUS, 64'h8, 64'hF, "STATUS after a lane 1 write of bit 0");
      inject_ndr(6, 66);
      cycles(12);
      check_read(REG_ERROR0, {50'h0, 8'd66, 3'd6, ERR_TAG_FREE}, 64'h3FFF, "ERROR0 after a lane 1 write of bit 0");
      send(make_config_write(REG_STATUS, 1));
      cycles(5);
      check_read(REG_STATUS, 64'h8, 64'hF, "STATUS after a lane 0 write of bit 0");
    endtask

    // Writes of ones to other registers, on both lanes, leave STATUS and the error log alone.
    task automatic status_kept_by_other_writes();
      logic [63:0] error0;
      logic [63:0] error1;
      logic [1:0] status;
      inject_ndr(6, 120);
      cycles(10);
      inject_ndr(1, 121);
      cycles(20);
      check_read(REG_STATUS, 64'hB, 64'hF, "error and overflow before other writes");
      config_read(REG_ERROR0, error0, status);
      config_read(REG_ERROR1, error1, status);
      send_pair(make_config_write(REG_CONTROL, 32'h0000_0303), make_config_write(REG_THRESHOLD0 + 3, 32'h0000_019F));
      send_pair(make_config_write(REG_THRESHOLD0, 32'h0000_00E3), make_config_write(REG_CONTROL, 32'h0000_0007));
      send_pair(make_config_write(REG_ERROR0, 32'hFFFF_FFFF), make_config_write(12'h00E, 32'hFFFF_FFFF));
      send_pair(make_config_write(12'h016, 32'hFFFF_FFFF), make_config_write(REG_LOG_BASE + 12'h006, 32'hFFFF_FFFF));
      send_pair(make_config_write(REG_ERROR1, 32'hFFFF_FFFF), make_config_write(REG_OCCUPANCY, 32'hFFFF_FFFF));
      cycles(5);
      check_read(REG_STATUS, 64'hB, 64'hF, "STATUS after writes to other registers");
      check_read(REG_ERROR0, error0, '1, "ERROR0 after writes to other registers");
      check_read(REG_ERROR1, error1, '1, "ERROR1 after writes to other registers");
      if (error0[13:0] != {8'd120, 3'd6, ERR_TAG_FREE})
        fail($sformatf("ERROR0 %h does not hold the first of two errors", error0));
      config_write(REG_CONTROL, 2);
      config_write(REG_THRESHOLD0, 224);
      check_read(REG_STATUS, 64'hB, 64'hF, "STATUS after the registers are restored");
      config_write(REG_STATUS, 3);
      cycles(5);
      check_read(REG_STATUS, 64'h8, 64'hF, "error log cleared after other writes");
    endtask

    // Write W1 completes and frees its tag while W2 of the same stream, epoch and port is still
    // outstanding. An NDR for the freed tag is dropped and must not count towards the flush.
    task automatic freed_tag_in_open_epoch();
      fabric_packet w1[8];
      fabric_packet w2[8];
      fabric_packet f[8];
      int tag[8];
      config_write(REG_STATUS, 3);
      cycles(5);
      for (int p = 0; p < 8; p++) begin
        w1[p] = make_write(9 + p, 1, p % 4, addr_for_port(p));
        w2[p] = make_write(9 + p, 1, (p + 1) % 4, addr_for_port(p), NDR_HOLD);
        send_pair(w1[p], w2[p]);
      end
      for (int p = 0; p < 8; p++) begin
        wait_issued(w2[p].uid);
        while (!model.writes[w1[p].uid].delivered)
          cycles(1);
      end
      cycles(10);
      for (int p = 0; p < 8; p++) begin
        tag[p] = model.writes[w1[p].uid].tag;
        f[p] = make_flush(9 + p, (p + 2) % 4);
        send(f[p]);
      end
      wait_sent();
      cycles(10);

      // One port at a time, so that each NDR is the first error after a clear
      for (int p = 0; p < 8; p++) begin
        inject_ndr(p, tag[p]);
        cycles(12);
        send_pair(make_read(REG_STATUS, 64'h9, 64'hF), make_read(REG_ERROR0, {50'h0, 8'(tag[p]), 3'(p), ERR_TAG_FREE}, 64'h3FFF));
        wait_reads();
        config_write(REG_STATUS, 3);
      end
      cycles(10);
      check_count(REG_NDR_DROPPED, model.ndr_dropped_min, model.ndr_dropped_max, "NDR_DROPPED after freed tags");
      for (int p = 0; p < 8; p++)
        if (model.flushes[f[p].uid].answered)
          fail($sformatf("port %0d: flush answered while a write of its epoch is held", p));
      for (int p = 0; p < 8; p++)
        release_ndr(w2[p].uid, 1 + p);
      for (int p = 0; p < 8; p++)
        wait_answered(f[p].uid, 200);
      config_write(REG_STATUS, 3);
      cycles(5);
    endtask

    task automatic wait_quiet_except(int allowed, int limit, string where);
      int waited;
      waited = 0;
      while (lane0_queue.size() > 0 || model.outstanding() > allowed) begin
        cycles(1);
        if (++waited > limit) begin
          fail($sformatf("%s: not quiet after %0d cycles", where, limit));
          return;
        end
      end
    endtask

    // Writes A meet the timeout sweep with their own NDRs. Each stream also holds a younger write B
    // in the same closed epoch on the same port, so a double count would answer the flush early.
    // Port 0 returns the NDRs of A in falling tag order and port 1 in rising order, so that one of
    // them meets the sweep head-on whichever way it runs.
    task automatic ndr_during_timeout();
      real release_ns;
      int a_tags[2][$];
      int b_uids[$];
      int a_count;
      fabric_packet flushes[$];
      fabric_packet w;
      fabric_packet w2;
      int timeouts_before;
      int dropped_before;
      logic [63:0] data;
      logic [1:0] status;
      int remaining;
      int half;
      config_write(REG_CONTROL, 3);
      cycles(5);
      config_read(REG_TIMEOUTS, data, status);
      timeouts_before = int'(data[31:0]);
      config_read(REG_NDR_DROPPED, data, status);
      dropped_before = int'(data[31:0]);

      // The tick phase is known after a reset of the ref_clk domain.
      pulse_ref_reset();
      release_ns = ref_release_ns;
      a_count = 0;
      half = (num_streams - 8) / 2;
      for (int i = 0; i < 224; i++) begin
        w = make_write(8 + i % half, 1, i % 4, addr_for_port(0), NDR_LOST);
        w2 = make_write(8 + half + i % half, 1, (i + 1) % 4, addr_for_port(1), NDR_LOST);
        send_pair(w, w2);
      end
      wait_sent();
      cycles(40);
      for (int p = 0; p < 2; p++)
        for (int t = 0; t < 256; t++)
          if (model.tag_owner[p][t] >= 0)
            a_tags[p].push_back(t);
      a_count = a_tags[0].size() + a_tags[1].size();
      if (a_count != 448 || $realtime > release_ns + 950.0)
        fail($sformatf("%0d writes A issued by %0.1f ns after ref_rst_n", a_count, $realtime - release_ns));

      // Writes B and the flushes, young enough to stay clear of their own timeout
      while ($realtime < release_ns + 3500.0)
        cycles(1);
      for (int s = 8; s < 8 + 2 * half; s++) begin
        w = make_write(s, 1, s % 4, addr_for_port(s < 8 + half ? 0 : 1), NDR_LOST);
        b_uids.push_back(w.uid);
        flushes.push_back(make_flush(s, (s + 1) % 4));
        send_pair(w, flushes[$]);
      end

      // NDRs of A from just after they become eligible
      while ($realtime < release_ns + 4100.0)
        cycles(1);
      a_tags[0].reverse();
      remaining = a_tags[0].size() > a_tags[1].size() ? a_tags[0].size() : a_tags[1].size();
      for (int i = 0; i < remaining; i++) begin
        for (int p = 0; p < 2; p++)
          if (i < a_tags[p].size())
            inject_ndr_tail(p, a_tags[p][i]);
        cycles($urandom_range(1, 3));
      end
      cycles(30);
      foreach (b_uids[i])
        if (model.writes[b_uids[i]].issued)
          inject_ndr_tail(model.writes[b_uids[i]].port, model.writes[b_uids[i]].tag);
        else
          fail("write B not issued");
      foreach (flushes[i])
        wait_answered(flushes[i].uid, 600);
      wait_quiet(600, "NDR during its own timeout");

      config_read(REG_TIMEOUTS, data, status);
      timeouts_before = int'(data[31:0]) - timeouts_before;
      config_read(REG_NDR_DROPPED, data, status);
      dropped_before = int'(data[31:0]) - dropped_before;
      $display("NDR during timeout: %0d of %0d writes retired by the sweep, %0d NDRs dropped", timeouts_before,
               a_count, dropped_before);
      if (timeouts_before != dropped_before)
        fail($sformatf("%0d retirements against %0d dropped NDRs: a write was counted twice or not at all",
                       timeouts_before, dropped_before));
      model.early_ticks = 0;
    endtask

    // SWEEP AGAINST ONE NDR
    // Every tag of the port but one is held by a retired write, so each write of the case takes the
    // free tag. Each round issues one write there and lets it age with the timeout off, then turns
    // the timeout on, so the next sweep read of the tag retires it. Rounds that repeat one schedule
    // from the previous retirement retire a pass length apart, and a meeting round puts the NDR at
    // -3 to +3 cycles from that read.
    task automatic sweep_meets_ndr();
      int port;
      int stream;
      int latency;
      int free_tag;
      int used;
      int outcome;
      int flips;
      int last_outcome;
      longint visit;
      longint next_visit;
      longint pass;
      string outcomes;
      fabric_packet f;
      int fill_uids[$];
      write_record rec;
      port = 3;
      stream = 5;
      flush_latency(port, stream, latency);
      config_write(REG_CONTROL, 1);

      // Retired writes on all tags but one
      for (int i = 0; i < 255; i += 2) begin
        fill_uids.push_back(next_uid);
        if (i + 1 < 255) begin
          fill_uids.push_back(next_uid + 1);
          send_pair(make_write(4, 1, i % 4, addr_for_port(port), NDR_LOST),
                    make_write(4, 1, (i + 1) % 4, addr_for_port(port), NDR_LOST));
        end else
          send(make_write(4, 1, i % 4, addr_for_port(port), NDR_LOST));
      end
      f = make_flush(4, 0);
      send(f);
      wait_answered(f.uid, 15000);
      used = 0;
      free_tag = -1;
      for (int t = 0; t < 256; t++)
        if (model.tag_owner[port][t] >= 0)
          used++;
        else
          free_tag = t;
      if (used != 255) begin
        fail($sformatf("sweep case: %0d tags of port %0d in use after the fill, expected 255", used, port));
        return;
      end

      // Pass length of the round schedule, measured twice
      sweep_round(port, stream, latency, free_tag, 0, 0, 0, 0, visit, outcome);
      next_visit = visit;
      sweep_round(port, stream, latency, free_tag, 1, 0, 0, 0, next_visit, outcome);
      pass = next_visit - visit;
      visit = next_visit;
      sweep_round(port, stream, latency, free_tag, 1, 0, 0, 0, next_visit, outcome);
      $display("sweep case: tag %0d of port %0d, retirements %0d and %0d cycles apart", free_tag, port, pass,
               next_visit - visit);
      if (next_visit - visit != pass)
        $display("sweep case: the round schedule does not repeat, so the offsets are approximate");
      pass = next_visit - visit;

      outcomes = "";
      flips = 0;
      last_outcome = -1;
      for (int offset = 3; offset >= -3; offset--) begin
        sweep_round(port, stream, latency, free_tag, 1, 1, offset, pass, next_visit, outcome);
        outcomes = {outcomes, $sformatf(" %0d:%s", offset, outcome == 1 ? "retired" : "completed")};
        if (last_outcome >= 0 && outcome != last_outcome)
          flips++;
        last_outcome = outcome;
        sweep_round(port, stream, latency, free_tag, 0, 0, 0, 0, next_visit, outcome);
      end
      $display("sweep case outcomes by offset:%s", outcomes);
      if (flips == 0)
        $display("sweep case: one outcome at every offset, so the NDR never met the sweep read");

      // Late NDRs free the filled tags
      foreach (fill_uids[i]) begin
        rec = model.writes[fill_uids[i]];
        inject_ndr_tail(rec.port, rec.tag);
      end
      wait_quiet(2000, "sweep case");
      config_write(REG_CONTROL, 64);
    endtask

    task automatic send_in_cycle(longint target, fabric_packet lane0, fabric_packet lane1);
      while (cycle < target - 1)
        cycles(1);
      send_pair(lane0, lane1);
    endtask

    // One write on the free tag. A free round leaves the timeout on and finds the read cycle from
    // the answer. A scheduled round starts from the retirement of the previous round, frees the tag
    // with a late NDR, and turns the timeout on once the write is two ticks old. A meeting round
    // also places the NDR at the given offset from the expected read and checks that exactly one
    // of the two counted.
    task automatic sweep_round(int port, int stream, int latency, int free_tag, bit scheduled, bit meet, int offset,
                               longint pass, inout longint visit, output int outcome);
      fabric_packet w;
      fabric_packet f;
      longint start;
      longint expected;
      logic [63:0] data;
      logic [1:0] status;
      int timeouts_before;
      int dropped_before;
      int retired;
      int dropped;
      w = make_write(stream, 1, 0, addr_for_port(port), NDR_LOST);
      f = make_flush(stream, 1);
      expected = visit + pass;
      if (scheduled) begin
        start = visit;
        if (cycle >= start + 20)
          fail("sweep case: round started late");
        send_in_cycle(start + 20, make_config_write(REG_CONTROL, 0), idle_packet());
        ndr_queue[port].push_back('{due: start + 40, tag: free_tag, opcode: S2M_CMP, uid: -1});
        send_in_cycle(start + 64, w, f);
      end else
        send_pair(w, f);
      wait_issued(w.uid);
      if (model.writes[w.uid].tag != free_tag)
        fail($sformatf("sweep case: write took tag %0d with only tag %0d free", model.writes[w.uid].tag, free_tag));
      if (meet) begin
        config_read(REG_TIMEOUTS, data, status);
        timeouts_before = int'(data[31:0]);
        config_read(REG_NDR_DROPPED, data, status);
        dropped_before = int'(data[31:0]);
        config_write(REG_STATUS, 3);
        ndr_queue[port].push_back('{due: expected + offset, tag: free_tag, opcode: S2M_CMP, uid: w.uid});
      end
      if (scheduled) begin
        if (cycle >= start + 64 + longint'(2000.0 / period_ns) + 150)
          fail("sweep case: timeout turned on late");
        send_in_cycle(start + 64 + longint'(2000.0 / period_ns) + 150, make_config_write(REG_CONTROL, 1), idle_packet());
      end
      wait_answered(f.uid, 12000);
      outcome = model.flushes[f.uid].status;
      if (outcome == 1)
        visit = model.flushes[f.uid].answer_cycle - latency + 1;
      if (!meet) begin
        if (outcome != 1)
          fail("sweep case: write with no NDR answered with status 0");
        return;
      end

      cycles(20);
      config_read(REG_TIMEOUTS, data, status);
      retired = int'(data[31:0]) - timeouts_before;
      config_read(REG_NDR_DROPPED, data, status);
      dropped = int'(data[31:0]) - dropped_before;
      if (!(outcome == 1 && retired == 1 && dropped == 1) && !(outcome == 0 && retired == 0 && dropped == 0))
        fail($sformatf("sweep case offset %0d: status %0d with %0d retirements and %0d NDRs dropped", offset, outcome,
                       retired, dropped));
      if (outcome == 1) begin
        if (visit != expected)
          $display("sweep case offset %0d: read in cycle %0d, expected %0d", offset, visit, expected);
        check_read(REG_ERROR0, {50'h0, 8'(free_tag), 3'(port), ERR_TIMEOUT}, 64'h3FFF,
                   $sformatf("sweep case offset %0d: first error", offset));
      end else
        check_read(REG_STATUS, 64'h0, 64'h1, $sformatf("sweep case offset %0d: error log after a completion", offset));
    endtask

    function automatic void inject_ndr_tail(int port, int tag);
      ndr_queue[port].push_back('{due: 0, tag: tag, opcode: S2M_CMP, uid: -1});
    endfunction

    // ---------------------------------------------------------------------------
    // POWER FAILURE
    task automatic test_power();
      fabric_packet lost_write;
      int lost_uids[$];
      write_record w;
      progress_limit = 12000;
      lat_min = 10;
      lat_max = 60;

      // Idle, with the fabric spending its held credits afterwards
      cycles(40);
      raise_pwr_fail();
      for (int i = 0; i < 40; i++) begin
        cycles($urandom_range(0, 12));
        if ($urandom_range(0, 4) == 0)
          send(make_flush($urandom_range(0, num_streams - 1), i % 4));
        else
          send_pair(make_write($urandom_range(0, num_streams - 1), 1, i % 4, random_addr()), idle_packet());
      end
      power_scenario_end(0, "idle");

      // Mid-traffic at several offsets
      for (int scenario = 1; scenario <= 10; scenario++) begin
        apply_reset(4 + scenario % 4);
        gen_mode = GEN_MIX;
        mix_ordered = 40;
        mix_flush = 15;
        cycles($urandom_range(60, 400));
        raise_pwr_fail();
        idle_percent = 50;
        cycles($urandom_range(20, 80));
        gen_mode = GEN_NONE;
        idle_percent = 0;
        power_scenario_end(0, $sformatf("mid-traffic %0d", scenario));
      end

      // Writes that never complete: done waits for their retirement, then the log gives them
      apply_reset(4);
      config_write(REG_CONTROL, 1);
      gen_mode = GEN_MIX;
      cycles(150);
      for (int p = 1; p < 8; p += 3) begin
        lost_write = make_write(num_streams - 12 + p, 1, p % 4, addr_for_port(p), NDR_LOST);
        lost_uids.push_back(lost_write.uid);
        send_pair(lost_write, make_flush(num_streams - 12 + p, 0));
      end
      cycles(100);
      raise_pwr_fail();
      idle_percent = 50;
      cycles(40);
      gen_mode = GEN_NONE;
      idle_percent = 0;
      power_scenario_end(3, "lost writes");
      foreach (lost_uids[i]) begin
        w = model.writes[lost_uids[i]];
        send(make_read(log_addr(w.port, w.tag), log_word(w), 64'h007F_FFFF_FFFF_FFFF, 2'b11, 2'b11));
      end
      while (model.reads.size() > 0 || lane0_queue.size() > 0)
        cycles(1);

      // Lanes held by a port short of header credits when pwr_fail arrives
      slow_port_power_fail();

      // Configuration packets offered from pwr_fail on
      for (int variant = 0; variant < 3; variant++)
        config_after_power_fail(variant);
    endtask

    // With every write completed and nothing parked, pwr_fail_done must rise within 8 cycles of the
    // synchronized pwr_fail, whatever configuration packets the lanes carry. Variant 0 offers a
    // STATUS read on lane 0 in every cycle, variant 1 in every second cycle, and variant 2 writes
    // to unlisted addresses on both lanes in every cycle, each for 3,000 cycles.
    task automatic config_after_power_fail(int variant);
      string where;
      longint sync_edge;
      longint done_cycle;
      where = $sformatf("configuration flood %0d", variant);
      apply_reset(4);
      gen_mode = GEN_MIX;
      mix_ordered = 30;
      mix_flush = 10;
      cycles(200);
      close_all_streams(3000, where);
      cycles(20);
      check_read(REG_OCCUPANCY, 0, 64'h3FF, {where, ": OCCUPANCY before pwr_fail"});

      for (int i = 0; i < 4; i++)
        flood_packet(variant, 0);
      raise_pwr_fail();
      sync_edge = pwr_fail_edge + 1;
      done_cycle = done_high ? cycle : -1;
      for (int i = 0; i < 3000; i++) begin
        while (lane0_queue.size() < 4)
          flood_packet(variant, done_cycle >= 0 && cycle > done_cycle + 2);
        cycles(1);
        if (done_high && done_cycle < 0)
          done_cycle = cycle;
      end
      wait_reads(200);
      if (done_cycle < 0)
        fail($sformatf("%s: pwr_fail_done still low 3,000 cycles after pwr_fail", where));
      else begin
        $display("%s: pwr_fail_done %0d cycles after the synchronized pwr_fail", where, done_cycle - sync_edge);
        if (done_cycle > sync_edge + 8)
          fail($sformatf("%s: pwr_fail_done %0d cycles after the synchronized pwr_fail, limit 8", where,
                         done_cycle - sync_edge));
      end
      check_read(REG_STATUS, 64'h4, 64'h4, {where, ": STATUS after the flood"});
      check_counters(where);
    endtask

    // Reads taken once pwr_fail_done is high must show STATUS bit 2.
    function automatic void flood_packet(int variant, bit after_done);
      fabric_packet read;
      read = after_done ? make_read(REG_STATUS, 64'h4, 64'h4) : make_read(REG_STATUS);
      case (variant)
        0: send(read);
        1: begin
          send(read);
          send(idle_packet());
        end
        default: send_pair(make_config_write(12'h00A + 12'($urandom_range(0, 5)), $urandom()),
                           make_config_write(12'h015 + 12'($urandom_range(0, 1000)), $urandom()));
      endcase
    endfunction

    // Port 0 returns each header credit 200 cycles late, so its writes fill the block and the lanes
    // stop with ready low. pwr_fail is raised during the stop. Once the credits come back the lanes
    // move a row at a time, and a row taken then waits behind an older one, with both lanes after
    // pwr_fail. Every write of such a row must be dropped.
    task automatic slow_port_power_fail();
      apply_reset(4);
      credit_delay_min = 200;
      credit_delay_max = 200;
      for (int i = 0; i < 36; i++)
        send_pair(make_write(i % num_streams, 1, i % 4, addr_for_port(0)),
                  make_write((i + 5) % num_streams, 1, (i + 1) % 4, addr_for_port(0)));
      cycles(80);
      if (fab_req0_ready !== 1'b0)
        fail("slow port: lanes not held with port 0 out of header credits");
      raise_pwr_fail();
      while (cycle <= pwr_fail_edge + 5) begin
        if (fab_req0_ready !== 1'b0)
          fail("slow port: lanes moved before the synchronized pwr_fail, so no late row was held");
        cycles(1);
      end
      power_scenario_end(0, "slow port");
      credit_delay_min = 1;
      credit_delay_max = 2;
    endtask

    // Waits for pwr_fail_done, checks that nothing leaves after it, and dumps the write log of the
    // writes that never completed.
    task automatic power_scenario_end(int lost_writes, string where);
      int waited;
      write_record w;
      int dumped;
      wait_sent();
      waited = 0;
      while (!done_high) begin
        cycles(1);
        if (++waited > 11000) begin
          fail($sformatf("%s: pwr_fail_done did not rise", where));
          return;
        end
      end
      $display("%s: pwr_fail_done %0d cycles after the last packet", where, waited);
      cycles(150);
      check_read(REG_STATUS, 64'hC, 64'hC, {where, ": STATUS after pwr_fail_done"});
      check_counters(where);
      for (int s = 0; s < 32; s++)
        foreach (model.pending_flushes[s][i])
          if (model.pending_flushes[s][i].pf_state == PF_ACCEPTED)
            fail($sformatf("%s: flush of stream %0d taken before pwr_fail never answered", where, s));
      dumped = 0;
      for (int s = 0; s < 32; s++)
        foreach (model.open_writes[s][i]) begin
          w = model.writes[model.open_writes[s][i]];
          if (!w.issued)
            continue;
          send(make_read(log_addr(w.port, w.tag), log_word(w), 64'h007F_FFFF_FFFF_FFFF, 2'b11, 2'b11));
          dumped++;
        end
      wait_sent();
      cycles(40);
    endtask

    // ---------------------------------------------------------------------------
    // CONFIGURATION
    task automatic test_config();
      logic [11:0] unlisted[5] = '{12'h00A, 12'h00F, 12'h015, 12'h100, 12'h7FF};
      int held_uids[$];
      int flush_uids[$];
      fabric_packet r0;
      fabric_packet r1;
      int released;
      int pairs;
      int latency;
      int worst;
      logic [11:0] addr0;
      logic [11:0] addr1;

      // Reset values
      check_read(REG_ID, 64'h574F_5400 | 64'(num_streams), '1, "ID");
      check_read(REG_CONTROL, 64, 64'hFF, "CONTROL");
      for (int k = 0; k < 4; k++)
        check_read(REG_THRESHOLD0 + 12'(k), model.threshold[k], 64'h1FF, "THRESHOLD");
      check_read(REG_STATUS, 64'h8, 64'h1F, "STATUS");
      check_read(REG_ERROR0, 0, '1, "ERROR0");
      check_read(REG_ERROR1, 0, '1, "ERROR1");
      check_read(REG_OCCUPANCY, 0, '1, "OCCUPANCY");
      for (int a = REG_WRITES; a <= REG_TIMEOUTS; a++)
        check_read(12'(a), 0, '1, "counter");
      foreach (unlisted[i])
        check_read(unlisted[i], 0, '1, "unlisted address");
      send(make_read(log_addr(3, 77), '0, '0, 2'b00, 2'b11));

      // Writes, limits and read-only registers
      config_write(REG_CONTROL, 32'h5A);
      check_read(REG_CONTROL, 32'h5A, 64'hFF, "CONTROL");
      config_write(REG_CONTROL, 32'hFFFF_FF17);
      check_read(REG_CONTROL, 32'h17, 64'hFF, "CONTROL");
      for (int k = 0; k < 4; k++)
        config_write(REG_THRESHOLD0 + 12'(k), 100 * (k + 1));
      for (int k = 0; k < 4; k++)
        check_read(REG_THRESHOLD0 + 12'(k), 100 * (k + 1), 64'h1FF, "THRESHOLD");
      config_write(REG_THRESHOLD0 + 3, 511);
      config_write(REG_THRESHOLD0 + 2, 415);
      check_read(REG_THRESHOLD0 + 3, 414, 64'h1FF, "THRESHOLD3 above the limit");
      check_read(REG_THRESHOLD0 + 2, 414, 64'h1FF, "THRESHOLD2 above the limit");
      config_write(REG_ID, 0);
      config_write(REG_OCCUPANCY, 5);
      config_write(REG_WRITES, 7);
      config_write(12'h00A, 32'h1234);
      check_read(REG_ID, 64'h574F_5400 | 64'(num_streams), '1, "ID after a write");
      check_read(REG_OCCUPANCY, 0, '1, "OCCUPANCY after a write");
      check_read(REG_WRITES, 0, '1, "WRITES after a write");
      check_read(12'h00A, 0, '1, "unlisted address after a write");
      config_write(REG_STATUS, 32'hFFFF_FFFF);
      check_read(REG_STATUS, 64'h8, 64'h1F, "STATUS after writing ones");

      // A write on lane 0 and a read of the same register on lane 1 in one cycle
      send_pair(make_config_write(REG_CONTROL, 32'h33), make_read(REG_CONTROL));
      wait_quiet(100, "write and read in one cycle");
      send_pair(make_read(REG_CONTROL), make_config_write(REG_CONTROL, 32'h40));
      wait_quiet(100, "read and write in one cycle");
      send(make_read(REG_CONTROL));
      send(make_config_write(REG_CONTROL, 32'h41));
      wait_quiet(100, "read and write in consecutive cycles");
      check_read(REG_CONTROL, 32'h41, 64'hFF, "CONTROL");
      for (int k = 0; k < 4; k++)
        config_write(REG_THRESHOLD0 + 12'(k), 224 + 64 * k - (k == 3 ? 2 : 0));
      wait_quiet(200, "register access");

      // Reads on both lanes for 64 cycles while flushes are answered
      lat_min = 4;
      lat_max = 12;
      for (int s = 0; s < 16; s++) begin
        held_uids.push_back(block_stream(s, s % 4));
        flush_uids.push_back(lane1_queue[$].uid);
      end
      wait_sent();
      foreach (held_uids[i])
        wait_issued(held_uids[i]);
      cycles(20);
      released = 0;
      pairs = 0;
      while (pairs < 64 || lane0_queue.size() > 0) begin
        if (pairs < 64 && lane0_queue.size() < 2) begin
          addr0 = 12'($urandom_range(0, 5));
          addr1 = $urandom_range(0, 3) == 0 ? REG_WRITES : 12'($urandom_range(0, 5));
          r0 = make_read(addr0);
          r1 = make_read(addr1);
          send_pair(r0, r1);
          pairs++;
        end
        if (pairs > 4 && released < 16 && cycle % 6 == 0) begin
          release_ndr(held_uids[released], 1);
          released++;
        end
        cycles(1);
      end
      while (released < 16) begin
        release_ndr(held_uids[released], 1);
        released++;
        cycles(6);
      end
      wait_quiet(600, "reads against flush answers");
      worst = 0;
      foreach (held_uids[i]) begin
        latency = int'(model.flushes[flush_uids[i]].answer_cycle - ndr_cycle_of[held_uids[i]]);
        if (latency > worst)
          worst = latency;
      end
      $display("flush answers during the read flood: worst %0d cycles after the NDR", worst);
      if (worst > 7)
        fail($sformatf("flush answer %0d cycles after its NDR while reads were queued", worst));

      stray_streams();

      // Counters after some traffic
      gen_mode = GEN_MIX;
      mix_read = 10;
      cycles(600);
      mix_read = 0;
      close_all_streams(3000, "config traffic");
      check_counters("config");
    endtask

    // Writes and flushes on streams at or above NUM_STREAMS are dropped, counted and return their
    // credit. Class 0 carries three times its credits in them, so the lanes stop if one is kept.
    // In-range streams with the same low bits are kept busy to show up any aliasing.
    task automatic stray_streams();
      int held_uids[$];
      int stray;
      int partner;
      int waited;
      int dropped_before;
      fabric_packet p;
      if (num_streams >= 32) begin
        $display("stream out of range: not reachable with %0d streams", num_streams);
        return;
      end
      wait_quiet(400, "before stray streams");
      dropped_before = model.dropped_min;
      for (int s = num_streams; s < 32; s++) begin
        partner = s % num_streams;
        held_uids.push_back(block_stream(partner, 1 + s % 3));
        send_pair(make_write(partner, 0, 2, random_addr()), make_write(s - 16, 0, 3, random_addr()));
      end
      for (int i = 0; i < 48; i++) begin
        stray = num_streams + i % (32 - num_streams);
        p = i % 3 == 2 ? make_flush(stray, 0) : make_write(stray, i % 2, 0, random_addr());
        if (i % 4 == 1)
          send_pair(make_write(stray % num_streams, 1, 1, random_addr()), p);
        else
          send(p);
      end
      waited = 0;
      while (lane0_queue.size() > 0) begin
        cycles(1);
        if (++waited > 600) begin
          fail($sformatf("stray streams: lanes stopped with %0d class 0 credits and %0d packets unsent",
                         fabric_credits[0], lane0_queue.size()));
          break;
        end
      end
      cycles(30);
      check_count(REG_DROPPED, model.dropped_min, model.dropped_max, "stray streams: DROPPED");
      $display("stray streams: %0d packets on streams %0d to 31 dropped", model.dropped_min - dropped_before,
               num_streams);
      foreach (held_uids[i])
        release_ndr(held_uids[i], 1 + i);
      wait_quiet(800, "stray streams");
      close_all_streams(1000, "stray streams");
      check_fabric_credits("stray streams");
      check_counters("stray streams");
    endtask

    // ---------------------------------------------------------------------------
    // RESETS
    task automatic test_resets();
      fabric_packet first_read;
      fabric_packet first_write;
      fabric_packet f;
      fabric_packet w;
      longint taken_before;
      int injected;
      int first_port;
      lat_min = 20;
      lat_max = 100;

      // rst_n alone in mid-traffic, at its minimum length, with stale NDRs and credits during init
      for (int trial = 0; trial < 2; trial++) begin
        gen_mode = GEN_MIX;
        mix_ordered = 15;
        mix_flush = 8;
        cycles($urandom_range(150, 400));
        for (int p = 0; p < 8; p++) begin
          stale_tags[p].delete();
          for (int t = 0; t < 256; t++)
            if (model.tag_owner[p][t] >= 0)
              stale_tags[p].push_back(t);
        end
        gen_mode = GEN_NONE;
        stale_inject = 1;
        offer_in_init = trial == 1;
        apply_reset(4, 0);
        first_read = make_read(REG_ID);
        first_write = make_write(3, trial == 0, 1, addr_for_port(3));
        if (trial == 0)
          send_pair(first_read, first_write);
        else
          send_pair(first_write, first_read);
        wait_init();
        stale_inject = 0;
        offer_in_init = 0;
        cycles(1);
        if (model.writes[first_write.uid].taken_cycle != init_end)
          fail("packet offered when ready rose was not taken in that cycle");
        read_streams();

        // Old NDRs after init, before any tag is reused on those ports, are dropped and counted
        injected = 0;
        first_port = -1;
        for (int p = 0; p < 8; p++)
          if (p != 3 && stale_tags[p].size() > 0 && injected < 4) begin
            inject_ndr(p, stale_tags[p][0]);
            if (first_port < 0)
              first_port = p;
            injected++;
          end
        cycles(20);
        check_count(REG_NDR_DROPPED, injected, injected, "NDR_DROPPED after old NDRs");
        if (injected > 0) begin
          check_read(REG_STATUS, injected > 1 ? 64'hB : 64'h9, 64'hF, "error log after old NDRs");
          check_read(REG_ERROR0, {50'h0, 8'(stale_tags[first_port][0]), 3'(first_port), ERR_TAG_FREE}, 64'h3FFF,
                     "ERROR0 after old NDRs");
        end

        // A slow controller after reset: the block has exactly 16 header credits a port
        credit_delay_min = 60;
        credit_delay_max = 70;
        for (int i = 0; i < 20; i++)
          send_pair(make_write(9, 1, i % 4, addr_for_port(4)), make_write(10, 1, (i + 2) % 4, addr_for_port(4)));
        cycles(50);
        if (m2s_credits[4] != 0)
          fail($sformatf("port 4 stopped with %0d header credits unused", m2s_credits[4]));
        credit_delay_min = 1;
        credit_delay_max = 2;
        close_all_streams(2000, "after rst_n");
      end

      // ref_rst_n alone in mid-traffic: the clk domain keeps working
      gen_mode = GEN_MIX;
      cycles(100);
      taken_before = packets_taken;
      pulse_ref_reset();
      cycles(20);
      if (packets_taken - taken_before < 20)
        fail("traffic stopped during ref_rst_n");
      cycles(100);

      // Both resets together from a busy state
      rst_n = 1'b0;
      fork
        pulse_ref_reset();
      join_none
      apply_reset(4, 0);
      gen_mode = GEN_NONE;
      w = make_write(5, 1, 2, random_addr());
      send_pair(w, make_flush(5, 3));
      wait_init();
      cycles(5);
      if (model.writes[w.uid].taken_cycle != init_end)
        fail("write offered when ready rose after both resets was not taken in that cycle");
      read_streams();
      wait_quiet(600, "after both resets");

      // rst_n in each cycle of a tick crossing, then a timeout that shows the tick still runs
      tick_phase_sweep(ref_release_ns);

      // rst_n while a flush answer is on its way out
      apply_reset(4);
      for (int offset = 0; offset <= 9; offset++)
        reset_near_answer(offset);

      // rst_n with open epochs and parked packets on every stream
      reset_with_open_epochs();

      // The round-robin pointer after rst_n
      pointer_after_reset();
    endtask

    // The last answer before rst_n is on the highest stream. rst_n clears the pointer with the other
    // registers, so the search starts above stream 0 and stream 0 comes last.
    task automatic pointer_after_reset();
      measure_contender_ports(4);
      answer_alone(num_streams - 1);
      apply_reset(4);
      round_robin_trial(0, '{0, 1, num_streams - 1}, "first answers after rst_n");
      check_counters("round robin after rst_n");
    endtask

    // The NDR that completes a flush is on the pins the given number of cycles before rst_n falls.
    // No answer may leave after the reset, and every stream starts again at slot 0.
    task automatic reset_near_answer(int offset);
      int stream;
      int held_uid;
      int flush_uid;
      stream = (3 * offset + 1) % num_streams;
      held_uid = block_stream(stream, offset % 4, offset % 8);
      flush_uid = lane1_queue[$].uid;
      wait_sent();
      wait_issued(held_uid);
      cycles(10);
      release_ndr(held_uid, 1);
      cycles(1 + offset);
      $display("rst_n %0d cycles after the NDR, answer %s", offset,
               model.flushes[flush_uid].answered ? "already out" : "not yet out");
      apply_reset(4);
      cycles(20);
      close_all_streams(1000, $sformatf("reset %0d cycles after the NDR", offset));
    endtask

    // Every stream holds three closed epochs behind held writes, a parked flush and two parked
    // writes, so that each bit of its slot, window and parked count differs from the reset value.
    // Only a few streams see traffic before rst_n. After the reset each stream must behave as new.
    task automatic reset_with_open_epochs();
      int parked;
      fabric_packet ordered[$];
      parked = 0;
      for (int j = 0; j < 3; j++)
        for (int s = 0; s < num_streams; s++)
          void'(block_stream(s, (s + j) % 4, (s + j) % 8));
      for (int s = 0; s < num_streams; s++) begin
        send_pair(make_flush(s, s % 4), make_write(s, 0, (s + 1) % 4, random_addr()));
        send(make_write(s, 1, (s + 2) % 4, random_addr()));
        parked += 3;
      end
      wait_sent();
      cycles(60);
      check_read(REG_OCCUPANCY, parked, 64'h3FF, "OCCUPANCY with every stream held");

      // Traffic on the top four streams only, then rst_n
      stream_base = num_streams - 4;
      stream_limit = 4;
      idle_percent = 30;
      gen_mode = GEN_MIX;
      cycles($urandom_range(40, 120));
      gen_mode = GEN_NONE;
      idle_percent = 0;
      stream_base = 0;
      stream_limit = num_streams;
      offer_in_init = 1;
      apply_reset(4, 0);
      send(make_read(REG_OCCUPANCY, 0, 64'h3FF));
      wait_init();
      offer_in_init = 0;
      read_streams();

      // An ordered write and a flush on every stream, twice
      for (int round = 1; round <= 2; round++) begin
        ordered.delete();
        for (int s = 0; s < num_streams; s++) begin
          ordered.push_back(make_write(s, 0, (s + round) % 4, random_addr()));
          send_pair(ordered[$], make_flush(s, (s + round + 1) % 4));
        end
        wait_sent();
        foreach (ordered[i]) begin
          wait_issued(ordered[i].uid, 200);
          if (model.writes[ordered[i].uid].issue_cycle - model.writes[ordered[i].uid].taken_cycle > 40)
            fail($sformatf("stream %0d: ordered write %0d after rst_n issued %0d cycles after it was taken", i, round,
                           model.writes[ordered[i].uid].issue_cycle - model.writes[ordered[i].uid].taken_cycle));
        end
        wait_quiet(1000, $sformatf("flushes %0d after rst_n", round));
        for (int s = 0; s < num_streams; s++)
          if (model.answered[s] != round)
            fail($sformatf("stream %0d: %0d answers after %0d flushes since rst_n", s, model.answered[s], round));
        check_read(REG_OCCUPANCY, 0, 64'h3FF, $sformatf("OCCUPANCY after flushes %0d", round));
      end
      check_fabric_credits("open epochs across rst_n");
      check_counters("open epochs across rst_n");
    endtask

    // Finds the cycle in which the tick count steps, from the issue stamps in the write log, then
    // applies rst_n at offsets of -6 to +2 cycles around later steps.
    task automatic tick_phase_sweep(real ref_release_ns);
      int uids[$];
      fabric_packet reads[$];
      logic [63:0] data;
      logic [1:0] status;
      int first_stamp;
      longint step_cycle;
      longint target;
      real cycles_per_tick;
      fabric_packet w;
      fabric_packet f;
      write_record rec;
      int stamp;
      int offset;

      cycles_per_tick = 1000.0 / period_ns;
      while ($realtime < ref_release_ns + 920.0)
        cycles(1);
      for (int i = 0; i < 128; i++) begin
        w = make_write(12 + i % 8, 1, i % 4, addr_for_port(i % 8));
        uids.push_back(w.uid);
        send(w);
      end
      wait_sent();
      foreach (uids[i])
        wait_issued(uids[i]);
      cycles(20);
      foreach (uids[i]) begin
        rec = model.writes[uids[i]];
        reads.push_back(make_read(log_addr(rec.port, rec.tag)));
        send(reads[$]);
      end
      wait_quiet(1000, "tick calibration reads");
      step_cycle = -1;
      first_stamp = -1;
      foreach (uids[i]) begin
        rec = model.writes[uids[i]];
        stamp = int'(model.read_data[ticket_of[reads[i].uid]][63:55]);
        if (first_stamp < 0)
          first_stamp = stamp;
        else if (stamp != first_stamp && step_cycle < 0)
          step_cycle = rec.issue_cycle;
      end
      close_all_streams(1000, "tick calibration");
      if (step_cycle < 0) begin
        fail("issue stamps show no tick step within 1.1 us of ref_rst_n");
        return;
      end
      $display("tick step seen at cycle %0d", step_cycle);

      for (int k = 2; k <= 10; k++) begin
        offset = k - 8;
        target = step_cycle + longint'(real'(k) * cycles_per_tick + 0.5) + offset;
        if (target <= cycle) begin
          fail("tick phase sweep fell behind");
          break;
        end
        while (cycle < target - 1)
          cycles(1);
        apply_reset(4);
        w = make_write(k, 1, k % 4, random_addr());
        f = make_flush(k, (k + 1) % 4);
        send_pair(w, f);
        wait_answered(f.uid, 400);
        rec = model.writes[w.uid];
        config_read(log_addr(rec.port, rec.tag), data, status);
        if (data[63:55] > 2)
          fail($sformatf("issue stamp %0d shortly after rst_n at offset %0d", data[63:55], offset));
      end

      config_write(REG_CONTROL, 1);
      w = make_write(num_streams - 2, 1, 0, addr_for_port(6), NDR_LOST);
      f = make_flush(num_streams - 2, 1);
      send_pair(w, f);
      wait_answered(f.uid, 9000);
      if (model.flushes[f.uid].status != STATUS_TIMEOUT)
        fail("lost write after the reset sweep was not retired");
    endtask

    // ---------------------------------------------------------------------------
    // RANDOM
    task automatic test_random();
      int held_uids[$];
      int t;
      int base;
      lat_min = 3;
      lat_max = 200;
      dup_percent = 2;
      stray_percent = 2;
      $display("random: %0d%% duplicate NDRs, %0d%% packets on streams out of range", dup_percent, stray_percent);
      if (num_streams >= 32)
        $display("stream out of range: not reachable with %0d streams", num_streams);
      gen_mode = GEN_RANDOM;
      mix_read = 5;
      mix_flush = 8;
      mix_ordered = 20;
      for (int round = 0; round < 8; round++) begin
        if (round == 4) begin
          cycles($urandom_range(0, 20));
          apply_reset(4 + $urandom_range(0, 3));
          held_uids.delete();
        end
        t = $urandom_range(0, 3);
        if (t == 0) begin
          base = $urandom_range(60, 224);
          for (int k = 0; k < 3; k++)
            config_write(REG_THRESHOLD0 + 12'(k), base + 40 * k);
        end
        else if (t == 1)
          config_write(REG_CONTROL, $urandom_range(0, 1) == 0 ? 0 : 64);
        held_uids.push_back(block_stream($urandom_range(0, num_streams - 1), $urandom_range(0, 3), $urandom_range(0, 7)));
        idle_percent = $urandom_range(0, 40);
        cycles($urandom_range(250, 450));
        if (held_uids.size() > 1)
          release_ndr(held_uids.pop_front());
      end
      idle_percent = 0;
      foreach (held_uids[i])
        release_ndr(held_uids[i]);
      dup_percent = 0;
      stray_percent = 0;
      if (num_streams < 32)
        $display("random: %0d packets generated on streams %0d to 31, %0d taken since the last reset", strays_sent,
                 num_streams, model.strays);
      close_all_streams(4000, "random drain");
      check_fabric_credits("random");
      check_counters("random");
    endtask

  endclass
