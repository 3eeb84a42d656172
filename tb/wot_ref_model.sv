package wot_ref_model_pkg;

  import wot_pkg::*;

  // POWER-FAIL STATE OF A TAKEN PACKET
  typedef enum int {
    PF_ACCEPTED,
    PF_UNCERTAIN,                            // taken while pwr_fail was being synchronized
    PF_DROPPED
  } pf_state_e;

  // RECORDS
  class write_record;
    int          uid;
    int          take_order;                 // order in which writes were taken
    logic [4:0]  stream;
    logic [1:0]  class_id;
    logic [3:0]  attr;
    logic [43:0] addr;
    logic [11:0] data_id;
    int          epoch;                      // flushes of its stream taken before it
    int          need_answers;               // answers of its stream that must leave before it issues
    longint      taken_cycle;
    pf_state_e   pf_state;
    bit          issued;
    int          port;
    int          tag;
    longint      issue_cycle;
    real         issue_ns;
    bit          delivered;
    real         delivered_ns;
    bit          retired;
    bit          head_retired;               // retired at the head of its port queue, no header
    bit          race;                       // NDR arrived while a timeout could claim it
    bit          stray;                      // stream at or above NUM_STREAMS, dropped
  endclass

  class flush_record;
    int          uid;
    int          stream;
    int          index;
    longint      taken_cycle;
    pf_state_e   pf_state;
    bit          stray;
    bit          answered;
    longint      answer_cycle;
    int          status;
  endclass

  class read_record;
    int          ticket;
    logic [11:0] addr;
    logic [63:0] expect_data;
    logic [63:0] mask;
    logic [1:0]  expect_status;
    logic [1:0]  status_mask;
  endclass

  // CYCLES IN WHICH EVERY TAG OF A PORT MAY BE RETIRED
  typedef struct {
    longint first;
    longint last;                            // -1 while the span is open
  } span_t;

  // SPECIFICATION MODEL
  class wot_ref_model;

    int          errors;
    int          report_limit = 25;
    longint      cycle;
    real         now_ns;

    write_record writes[int];
    flush_record flushes[int];
    int          open_writes[32][$];
    flush_record pending_flushes[32][$];
    int          flushes_taken[32];
    int          answered[32];
    int          stream_need[32];
    int          tag_owner[8][256];
    int          data_id_owner[4096];
    int          last_order[32][8];
    int          order_count;
    int          race_count[longint];
    int          pending_to_port[8];
    longint      last_take_to_port[8];
    int          owned_tags[8];              // tags held by issued writes, retired ones included
    span_t       retired_spans[8][$];

    // The full-port flag may lag two cycles, and an NDR frees its tag inside the block before
    // the answer it allows can leave, at most 7 cycles after the pins.
    localparam int HEAD_RETIRE_LAG = 9;

    read_record  reads[$];
    logic [63:0] read_data[int];
    logic [1:0]  read_status[int];
    int          next_ticket;
    int          reads_returned;

    // REGISTER SHADOW
    int          timeout_ticks;
    int          threshold[4];
    int          early_ticks;                // a reset of ref_clk may gain one tick
    int          num_streams = 32;
    bit          streams_known;              // set once the ID register has been read

    // EXPECTED COUNTS
    int          writes_min;
    int          writes_max;
    int          flush_answers;
    int          dropped_min;
    int          dropped_max;
    int          strays;
    int          ndr_dropped_min;
    int          ndr_dropped_max;
    int          timeouts_certain;
    int          timeouts_race;
    int          headers;
    bit          done_seen;

    function new();
      errors = 0;
      order_count = 0;
      next_ticket = 0;
      reads_returned = 0;
      early_ticks = 0;
      reset();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= report_limit)
        $display("BENCH FAIL cycle %0d: %s", cycle, text);
    endfunction

    // RESET
    // Everything in flight is lost with rst_n, so only the tickets of reads survive.
    function void reset();
      writes.delete();
      flushes.delete();
      race_count.delete();
      for (int s = 0; s < 32; s++) begin
        open_writes[s].delete();
        pending_flushes[s].delete();
        flushes_taken[s] = 0;
        answered[s] = 0;
        stream_need[s] = 0;
        for (int p = 0; p < 8; p++)
          last_order[s][p] = -1;
      end
      for (int p = 0; p < 8; p++) begin
        for (int t = 0; t < 256; t++)
          tag_owner[p][t] = -1;
        pending_to_port[p] = 0;
        last_take_to_port[p] = 0;
        owned_tags[p] = 0;
        retired_spans[p].delete();
      end
      for (int d = 0; d < 4096; d++)
        data_id_owner[d] = -1;
      reads_returned += reads.size();
      reads.delete();
      timeout_ticks = 64;
      threshold[0] = 224;
      threshold[1] = 288;
      threshold[2] = 352;
      threshold[3] = 414;
      writes_min = 0;
      writes_max = 0;
      flush_answers = 0;
      dropped_min = 0;
      dropped_max = 0;
      strays = 0;
      ndr_dropped_min = 0;
      ndr_dropped_max = 0;
      timeouts_certain = 0;
      timeouts_race = 0;
      headers = 0;
      done_seen = 0;
    endfunction

    // HELPERS
    static function int steer(logic [43:0] addr);
      return int'(addr[2:0] ^ addr[5:3]);
    endfunction

    function bit eligible(write_record w, real at_ns);
      real limit_ns;
      if (timeout_ticks == 0 || !w.issued)
        return 0;
      limit_ns = (timeout_ticks - early_ticks) * 1000.0 - 20.0;
      return (at_ns - w.issue_ns) >= limit_ns;
    endfunction

    // A write can be retired at the head of its queue in a span of its port that starts by the
    // given cycle and has not ended, less the lag, before the write was taken.
    function bit head_retire_possible(write_record w, longint by_cycle);
      int port;
      port = steer(w.addr);
      foreach (retired_spans[port][i])
        if (retired_spans[port][i].first <= by_cycle
            && (retired_spans[port][i].last < 0 || retired_spans[port][i].last + HEAD_RETIRE_LAG >= w.taken_cycle))
          return 1;
      return 0;
    endfunction

    function void retire_at_head(write_record w);
      w.retired = 1;
      w.head_retired = 1;
      timeouts_certain++;
      data_id_owner[w.data_id] = -1;
      pending_to_port[steer(w.addr)]--;
    endfunction

    // Opens a span on a port once all of its tags are held by writes past their timeout.
    function void watch_tags();
      bit all_expired;
      int open_spans;
      for (int p = 0; p < 8; p++) begin
        if (owned_tags[p] < NUM_TAGS)
          continue;
        open_spans = retired_spans[p].size();
        if (open_spans > 0 && retired_spans[p][open_spans - 1].last < 0)
          continue;
        all_expired = 1;
        for (int t = 0; t < NUM_TAGS && all_expired; t++)
          if (!eligible(writes[tag_owner[p][t]], now_ns))
            all_expired = 0;
        if (all_expired)
          retired_spans[p].push_back('{first: cycle, last: -1});
      end
    endfunction

    function void close_write(write_record w);
      int s;
      s = w.stream;
      foreach (open_writes[s][i])
        if (open_writes[s][i] == w.uid) begin
          open_writes[s].delete(i);
          break;
        end
    endfunction

    function int outstanding();
      int total;
      total = 0;
      for (int s = 0; s < 32; s++)
        total += open_writes[s].size() + pending_flushes[s].size();
      return total + reads.size();
    endfunction

    function int open_write_count();
      int total;
      total = 0;
      for (int s = 0; s < 32; s++)
        total += open_writes[s].size();
      return total;
    endfunction

    // PACKETS TAKEN FROM THE LANES
    function void take_write(int uid, logic [4:0] stream, logic [1:0] class_id, logic [3:0] attr,
                             logic [43:0] addr, logic [11:0] data_id, pf_state_e pf_state);
      write_record w;
      int s;
      s = stream;
      w = new();
      w.uid = uid;
      w.take_order = order_count++;
      w.stream = stream;
      w.class_id = class_id;
      w.attr = attr;
      w.addr = addr;
      w.data_id = data_id;
      w.taken_cycle = cycle;
      w.pf_state = pf_state;
      w.epoch = flushes_taken[s];
      writes[uid] = w;
      if (s >= num_streams) begin
        w.stray = 1;
        strays++;
        dropped_min++;
        dropped_max++;
        return;
      end
      if (pf_state == PF_DROPPED) begin
        dropped_min++;
        dropped_max++;
        return;
      end
      if (pf_state == PF_UNCERTAIN) begin
        dropped_max++;
        writes_max++;
      end else begin
        writes_min++;
        writes_max++;
      end
      if (!attr[ATTR_RELAXED] && stream_need[s] < w.epoch)
        stream_need[s] = w.epoch;
      w.need_answers = stream_need[s];
      if (data_id_owner[data_id] >= 0)
        fail($sformatf("bench: data id %0d still in use", data_id));
      data_id_owner[data_id] = uid;
      open_writes[s].push_back(uid);
      pending_to_port[steer(addr)]++;
      last_take_to_port[steer(addr)] = cycle;
    endfunction

    function void take_flush(int uid, logic [4:0] stream, pf_state_e pf_state);
      flush_record f;
      int s;
      s = stream;
      f = new();
      f.uid = uid;
      f.stream = s;
      f.taken_cycle = cycle;
      f.pf_state = pf_state;
      flushes[uid] = f;
      if (s >= num_streams) begin
        f.stray = 1;
        strays++;
        dropped_min++;
        dropped_max++;
        return;
      end
      if (pf_state == PF_DROPPED) begin
        dropped_min++;
        dropped_max++;
        return;
      end
      if (pf_state == PF_UNCERTAIN)
        dropped_max++;
      f.index = flushes_taken[s];
      if (stream_need[s] < f.index - 2)
        stream_need[s] = f.index - 2;
      flushes_taken[s]++;
      pending_flushes[s].push_back(f);
    endfunction

    function int take_read(logic [11:0] addr, logic [63:0] expect_data, logic [63:0] mask,
                           logic [1:0] expect_status, logic [1:0] status_mask);
      read_record r;
      r = new();
      r.ticket = next_ticket++;
      r.addr = addr;
      r.mask = mask;
      r.expect_status = expect_status;
      r.status_mask = status_mask;
      case (addr)
        REG_ID:        begin
                         r.expect_data = 64'h574F_5400 | 64'(num_streams);
                         r.mask = streams_known ? 64'hFFFF_FFFF_FFFF_FFFF : 64'hFFFF_FFFF_FFFF_FF00;
                       end
        REG_CONTROL:   begin r.expect_data = 64'(timeout_ticks); r.mask = 64'hFF; end
        12'h002, 12'h003, 12'h004, 12'h005:
                       begin r.expect_data = 64'(threshold[addr - 12'h002]); r.mask = 64'h1FF; end
        default:       r.expect_data = expect_data;
      endcase
      reads.push_back(r);
      return r.ticket;
    endfunction

    function void take_config_write(logic [11:0] addr, logic [31:0] wdata);
      int value;
      case (addr)
        REG_CONTROL: timeout_ticks = int'(wdata[7:0]);
        12'h002, 12'h003, 12'h004, 12'h005: begin
          value = int'(wdata[8:0]);
          threshold[addr - 12'h002] = value > THRESHOLD_MAX ? THRESHOLD_MAX : value;
        end
        default: ;
      endcase
    endfunction

    // RWD HEADER ON A PORT
    function int header(int port, int tag, logic [43:0] addr, logic [11:0] data_id,
                        logic [3:0] opcode, logic [1:0] meta, bit after_done);
      write_record w;
      int uid;
      int s;
      headers++;
      if (after_done)
        fail($sformatf("port %0d: RwD header after pwr_fail_done", port));
      uid = data_id_owner[data_id];
      if (uid < 0) begin
        fail($sformatf("port %0d: header with data id %0h of no pending write (tag %0d addr %0h)",
                       port, data_id, tag, addr));
        return -1;
      end
      w = writes[uid];
      s = w.stream;
      if (w.issued || w.pf_state == PF_DROPPED || w.stray)
        fail($sformatf("port %0d: write %0d issued twice, after pwr_fail or on a stream out of range", port, uid));
      if (steer(w.addr) != port)
        fail($sformatf("write %0d addr %0h left on port %0d, expected %0d", uid, w.addr, port, steer(w.addr)));
      if (addr !== w.addr)
        fail($sformatf("write %0d: address %0h, expected %0h", uid, addr, w.addr));
      if (opcode !== (w.attr[ATTR_PARTIAL] ? M2S_MEM_WR_PTL : M2S_MEM_WR))
        fail($sformatf("write %0d: opcode %b", uid, opcode));
      if (meta !== w.attr[3:2])
        fail($sformatf("write %0d: meta %b, expected %b", uid, meta, w.attr[3:2]));
      if (answered[s] < w.need_answers)
        fail($sformatf("write %0d of stream %0d (epoch %0d, %s) issued after %0d answers, needs %0d",
                       uid, s, w.epoch, w.attr[ATTR_RELAXED] ? "relaxed" : "ordered", answered[s], w.need_answers));
      if (last_order[s][port] > w.take_order)
        fail($sformatf("port %0d: write %0d of stream %0d left after a younger write of its stream", port, uid, s));
      last_order[s][port] = w.take_order;
      if (tag_owner[port][tag] >= 0)
        fail($sformatf("port %0d: tag %0d reused while write %0d holds it", port, tag, tag_owner[port][tag]));
      tag_owner[port][tag] = uid;
      owned_tags[port]++;
      data_id_owner[data_id] = -1;
      pending_to_port[port]--;
      w.issued = 1;
      w.port = port;
      w.tag = tag;
      w.issue_cycle = cycle;
      w.issue_ns = now_ns;
      return uid;
    endfunction

    // NDR ON A PORT
    // Returns the uid of the write that the NDR completes, or -1 when it must be dropped.
    function int ndr(int port, int tag);
      write_record w;
      int uid;
      uid = tag_owner[port][tag];
      if (uid < 0) begin
        ndr_dropped_min++;
        ndr_dropped_max++;
        return -1;
      end
      tag_owner[port][tag] = -1;
      owned_tags[port]--;
      if (retired_spans[port].size() > 0 && retired_spans[port][$].last < 0)
        retired_spans[port][$].last = cycle;
      w = writes[uid];
      if (w.retired) begin
        ndr_dropped_min++;
        ndr_dropped_max++;
        return -1;
      end
      if (eligible(w, now_ns)) begin
        w.race = 1;
        ndr_dropped_max++;
        timeouts_race++;
        race_count[{32'(w.stream), 32'(w.epoch)}]++;
      end
      w.delivered = 1;
      w.delivered_ns = now_ns;
      close_write(w);
      return uid;
    endfunction

    // FLUSH ANSWER ON fab_rsp
    function void answer(int stream, int slot, int status);
      flush_record f;
      write_record w;
      int s;
      int retired_here;
      int uid;
      s = stream;
      if (s >= num_streams) begin
        fail($sformatf("flush answer for stream %0d, out of range with %0d streams", s, num_streams));
        return;
      end
      if (pending_flushes[s].size() == 0) begin
        fail($sformatf("flush answer for stream %0d slot %0d with no flush pending", s, slot));
        return;
      end
      f = pending_flushes[s].pop_front();
      if (slot != f.index % 4)
        fail($sformatf("stream %0d flush %0d answered with slot %0d, expected %0d", s, f.index, slot, f.index % 4));
      retired_here = 0;
      for (int i = open_writes[s].size() - 1; i >= 0; i--) begin
        uid = open_writes[s][i];
        w = writes[uid];
        if (w.epoch > f.index)
          continue;
        if (!w.issued && head_retire_possible(w, cycle)) begin
          retire_at_head(w);
          if (w.epoch == f.index)
            retired_here++;
          open_writes[s].delete(i);
        end else if (!w.issued) begin
          fail($sformatf("stream %0d flush %0d answered before write %0d (epoch %0d, taken cycle %0d) issued",
                         s, f.index, uid, w.epoch, w.taken_cycle));
          open_writes[s].delete(i);
        end else if (!eligible(w, now_ns)) begin
          fail($sformatf("stream %0d flush %0d answered while write %0d (port %0d tag %0d, epoch %0d) is outstanding",
                         s, f.index, uid, w.port, w.tag, w.epoch));
          open_writes[s].delete(i);
        end else begin
          w.retired = 1;
          timeouts_certain++;
          if (w.epoch == f.index)
            retired_here++;
          open_writes[s].delete(i);
        end
      end
      if (retired_here > 0 && status != STATUS_TIMEOUT)
        fail($sformatf("stream %0d flush %0d: status %0d with a retired write", s, f.index, status));
      if (retired_here == 0 && !race_count.exists({32'(s), 32'(f.index)}) && status != STATUS_OK)
        fail($sformatf("stream %0d flush %0d: status %0d with every write completed", s, f.index, status));
      f.answered = 1;
      f.answer_cycle = cycle;
      f.status = status;
      answered[s]++;
      flush_answers++;
    endfunction

    // CONFIGURATION READ DATA ON fab_rsp
    function void read_response(logic [63:0] data, logic [1:0] status);
      read_record r;
      if (reads.size() == 0) begin
        fail($sformatf("read data %0h with no read pending", data));
        return;
      end
      r = reads.pop_front();
      if (((data ^ r.expect_data) & r.mask) != 0)
        fail($sformatf("read of %03h returned %016h, expected %016h under mask %016h",
                       r.addr, data, r.expect_data, r.mask));
      if (((status ^ r.expect_status) & r.status_mask) != 0)
        fail($sformatf("read of %03h returned status %b, expected %b", r.addr, status, r.expect_status));
      read_data[r.ticket] = data;
      read_status[r.ticket] = status;
      reads_returned++;
    endfunction

    // POWER-FAIL DONE
    function void power_done();
      write_record w;
      if (done_seen)
        return;
      done_seen = 1;
      for (int s = 0; s < 32; s++)
        for (int i = open_writes[s].size() - 1; i >= 0; i--) begin
          w = writes[open_writes[s][i]];
          if (w.pf_state == PF_ACCEPTED && !w.issued && head_retire_possible(w, cycle)) begin
            retire_at_head(w);
            open_writes[s].delete(i);
            continue;
          end
          if (w.pf_state == PF_ACCEPTED || w.issued)
            if (!eligible(w, now_ns))
              fail($sformatf("pwr_fail_done with write %0d (stream %0d, issued %0b, taken at edge %0d, %s, needs %0d answers, %0d left) outstanding",
                             w.uid, w.stream, w.issued, w.taken_cycle + 1, w.attr[ATTR_RELAXED] ? "relaxed" : "ordered", w.need_answers, answered[w.stream]));
        end
    endfunction

    // TIMEOUT COUNT RANGE
    function void timeout_range(output int low, output int high);
      write_record w;
      low = timeouts_certain;
      high = timeouts_certain + timeouts_race;
      for (int s = 0; s < 32; s++)
        foreach (open_writes[s][i]) begin
          w = writes[open_writes[s][i]];
          if (eligible(w, now_ns) || (!w.issued && head_retire_possible(w, cycle)))
            high++;
        end
    endfunction

  endclass

endpackage
