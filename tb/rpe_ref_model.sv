// Reference model of the record paging engine as seen at its ports.
package rpe_ref_model_pkg;

  localparam int QUEUES = 4;
  localparam int LINE_DWORDS = 8;
  localparam int PAGE_LINES = 32;
  localparam int PAGE_DWORDS = 256;
  localparam int MAX_SLOTS = 64;
  localparam int TRACKER_DEPTH = 16;

  // error log kinds
  localparam int KIND_B = 1;
  localparam int KIND_R = 2;
  localparam int KIND_FRAMING = 3;

  typedef struct {
    longint start;
    int     size;
    longint done_cycle;
  } record_t;

  typedef struct {
    int     queue;
    int     tag;
    longint first_record;
    int     count;
  } launch_t;

  // R beat awaiting its first fill beat
  typedef struct {
    longint low;
    longint high;
    longint cycle;
    bit     eligible;
    bit     measured;
  } read_beat_t;

  class rpe_page;
    int        queue = 0;
    int        slot = 0;
    longint    number = 0;
    int        lines = 0;
    int        id = 0;
    bit        checked = 1'b0;
    longint    start = 0;
    int        count = 0;
    bit        b_done = 1'b0;
    longint    b_cycle = 0;
    bit        b_error = 1'b0;
    bit [31:0] requested = '0;
    bit [31:0] received = '0;
    bit [31:0] line_error = '0;

    function bit [31:0] line_mask();
      return (lines >= 32) ? 32'hFFFF_FFFF : ((32'h1 << lines) - 32'h1);
    endfunction

    function bit all_received();
      return (received & line_mask()) == line_mask();
    endfunction
  endclass

  class rpe_write_burst;
    logic [255:0] data[$];
    logic [31:0]  strobe[$];
  endclass

  class rpe_read;
    rpe_page page = null;
    int      line = 0;
    int      lines = 0;
    int      done = 0;
  endclass

  class rpe_queue_model;
    int            record_size = 8;
    longint        ring_base = 0;
    int            ring_size = 64;
    int unsigned   stream[$];
    record_t       records[$];
    int            beat = 0;
    longint        pages_opened = 0;
    longint        placed = 0;
    longint        launched = 0;
    longint        delivered = 0;
    rpe_page       pages[$];
    rpe_page       slot_page[MAX_SLOTS];
    longint        launch_ends[$];
    read_beat_t    waiting[$];

    function new();
      clear();
    endfunction

    // The configuration is kept, because after a core reset the APB side sends it again.
    function void clear();
      stream.delete();
      records.delete();
      beat = 0;
      pages_opened = 0;
      placed = 0;
      launched = 0;
      delivered = 0;
      pages.delete();
      foreach (slot_page[i]) slot_page[i] = null;
      launch_ends.delete();
      waiting.delete();
    endfunction

    function longint dwords();
      return longint'(stream.size());
    endfunction

    function longint complete_records();
      return longint'(records.size()) - ((beat != 0) ? 1 : 0);
    endfunction

    function longint record_end(longint index);
      return records[index].start + records[index].size;
    endfunction

    // record holding a dword
    function longint record_of(longint dword);
      longint low = 0;
      longint high = longint'(records.size()) - 1;
      while (low < high) begin
        longint middle = (low + high + 1) / 2;
        if (records[middle].start <= dword) low = middle;
        else high = middle - 1;
      end
      return low;
    endfunction

    function rpe_page page_of(longint dword);
      int low = 0;
      int high = pages.size() - 1;
      if (pages.size() == 0) return null;
      while (low < high) begin
        int middle = (low + high + 1) / 2;
        if (pages[middle].start <= dword) low = middle;
        else high = middle - 1;
      end
      if (dword < pages[low].start || dword >= pages[low].start + pages[low].count) return null;
      return pages[low];
    endfunction
  endclass

  class rpe_ref_model;
    rpe_queue_model  queue[QUEUES];
    launch_t         launches[$];
    longint          head_records_done = 0;
    int              record_offset = 0;
    rpe_page         aw_waiting[$];
    rpe_write_burst  w_bursts[$];
    rpe_write_burst  w_current;
    rpe_page         outstanding[int];
    rpe_read         reads[$];

    // results
    longint cycle = 0;
    int     errors = 0;
    longint first_error_cycle = -1;
    longint pages_written = 0;
    longint pages_read = 0;
    longint b_responses = 0;
    longint error_events = 0;
    int     last_kind = 0;
    int     last_queue = 0;
    int     last_slot = 0;
    bit [2:0] status = '0;
    int     worst_latency = 0;
    longint worst_latency_cycle = 0;
    longint latency_samples = 0;
    longint spill_beats = 0;
    longint fill_beats = 0;
    longint closest_ar_after_b = 1 << 30;

    function new();
      foreach (queue[i]) queue[i] = new();
      w_current = new();
      core_reset();
    endfunction

    function void fail(string text);
      if (errors == 0) first_error_cycle = cycle;
      errors++;
      if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    function void core_reset();
      foreach (queue[i]) queue[i].clear();
      launches.delete();
      head_records_done = 0;
      record_offset = 0;
      aw_waiting.delete();
      w_bursts.delete();
      w_current = new();
      outstanding.delete();
      reads.delete();
      pages_written = 0;
      pages_read = 0;
      b_responses = 0;
      error_events = 0;
      last_kind = 0;
      last_queue = 0;
      last_slot = 0;
      status = 0;
    endfunction

    // configuration
    function void set_record_size(int q, int dwords);
      queue[q].record_size = dwords;
    endfunction

    // An accepted write to ring base or ring size moves the ring back to slot 0.
    function void set_ring(int q, longint base, int size);
      queue[q].ring_base = base;
      queue[q].ring_size = size;
      queue[q].pages_opened = 0;
      foreach (queue[q].slot_page[i]) queue[q].slot_page[i] = null;
    endfunction

    function void error_event(int kind, int q, int slot);
      error_events++;
      last_kind = kind;
      last_queue = q;
      last_slot = slot;
      status[kind - 1] = 1'b1;
    endfunction

    function bit decode(longint address, output int q, output int slot, output int line);
      q = 0;
      slot = 0;
      line = 0;
      for (int i = 0; i < QUEUES; i++) begin
        if (address >= queue[i].ring_base && address < queue[i].ring_base + 64'd1024 * queue[i].ring_size) begin
          q = i;
          slot = int'((address - queue[i].ring_base) >> 10);
          line = int'((address >> 5) & 31);
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // spill port
    function bit spill_beat(int q, bit last, logic [255:0] data);
      rpe_queue_model s = queue[q];
      int beats = (s.record_size + 7) / 8;
      int valid = s.record_size - 8 * s.beat;
      bit framing;
      if (valid > 8) valid = 8;
      if (s.beat == 0) s.records.push_back('{start: s.dwords(), size: s.record_size, done_cycle: -1});
      for (int i = 0; i < valid; i++) s.stream.push_back(data[32*i +: 32]);
      framing = (last != (s.beat == beats - 1));
      if (s.beat == beats - 1) begin
        s.records[s.records.size() - 1].done_cycle = cycle;
        s.beat = 0;
      end else begin
        s.beat++;
      end
      if (framing) error_event(KIND_FRAMING, q, -1);
      spill_beats++;
      return framing;
    endfunction

    // launch port
    function void launch(logic [63:0] data);
      launch_t entry;
      rpe_queue_model s;
      entry.queue = int'(data[1:0]);
      entry.tag = int'(data[15:8]);
      entry.count = int'(data[27:16]) + 1;
      s = queue[entry.queue];
      entry.first_record = s.launched;
      s.launched += entry.count;
      s.launch_ends.push_back(s.launched);
      launches.push_back(entry);
    endfunction

    // A page shorter than 256 dwords needs a received launch whose last record ends inside it.
    function bit close_justified(rpe_queue_model s, longint start, longint finish);
      while (s.launch_ends.size() > 0 && s.launch_ends[0] <= s.complete_records()
             && s.record_end(s.launch_ends[0] - 1) <= start)
        void'(s.launch_ends.pop_front());
      foreach (s.launch_ends[i]) begin
        longint launch_end;
        if (s.launch_ends[i] > s.complete_records()) break;
        launch_end = s.record_end(s.launch_ends[i] - 1);
        if (launch_end > start && launch_end <= finish) return 1'b1;
      end
      return 1'b0;
    endfunction

    // AXI write address
    function void aw(int id, longint address, int len);
      int q;
      int slot;
      int line;
      rpe_page page;
      rpe_page old;
      rpe_queue_model s;
      if (!decode(address, q, slot, line)) begin
        fail($sformatf("AW address %h lies in no ring", address));
        return;
      end
      s = queue[q];
      if (address[9:0] != 0) fail($sformatf("AW address %h is not at the start of a slot", address));
      if (len > 31) fail($sformatf("AWLEN %0d is longer than a page", len));
      if (slot != int'(s.pages_opened % s.ring_size))
        fail($sformatf("queue %0d page %0d written to slot %0d, expected slot %0d",
                       q, s.pages_opened, slot, s.pages_opened % s.ring_size));
      if (id >= TRACKER_DEPTH) fail($sformatf("AWID %0d is past the tracker depth", id));
      if (outstanding.exists(id)) fail($sformatf("AWID %0d reused while its write is outstanding", id));
      old = s.slot_page[slot];
      if (old != null && !old.b_error && !old.all_received())
        fail($sformatf("queue %0d slot %0d rewritten before the read of its page %0d completed", q, slot, old.number));
      page = new();
      page.queue = q;
      page.slot = slot;
      page.number = s.pages_opened;
      page.lines = (len > 31) ? 32 : len + 1;
      page.id = id;
      s.slot_page[slot] = page;
      s.pages_opened++;
      outstanding[id] = page;
      aw_waiting.push_back(page);
      pages_written++;
      pair_writes();
    endfunction

    // AXI write data
    function void w_beat(logic [255:0] data, logic [31:0] strobe, bit last);
      w_current.data.push_back(data);
      w_current.strobe.push_back(strobe);
      if (!last && w_current.data.size() == 32) fail("W burst runs past 32 beats without WLAST");
      if (last || w_current.data.size() == 32) begin
        w_bursts.push_back(w_current);
        w_current = new();
        pair_writes();
      end
    endfunction

    function void pair_writes();
      while (aw_waiting.size() > 0 && w_bursts.size() > 0) check_page(aw_waiting.pop_front(), w_bursts.pop_front());
    endfunction

    function void check_page(rpe_page page, rpe_write_burst burst);
      rpe_queue_model s = queue[page.queue];
      int beats = burst.data.size();
      int tail = 0;
      logic [31:0] last_strobe;
      if (beats != page.lines)
        fail($sformatf("queue %0d page %0d: W burst of %0d beats for %0d lines (WLAST misplaced)",
                       page.queue, page.number, beats, page.lines));
      if (beats > page.lines) beats = page.lines;
      for (int i = 0; i < beats - 1; i++)
        if (burst.strobe[i] != '1)
          fail($sformatf("queue %0d page %0d line %0d: WSTRB %h on a full line", page.queue, page.number, i, burst.strobe[i]));
      last_strobe = burst.strobe[beats - 1];
      for (int c = 1; c <= 8; c++)
        if (last_strobe == ((c == 8) ? 32'hFFFF_FFFF : ((32'h1 << (4 * c)) - 32'h1))) tail = c;
      if (tail == 0) begin
        fail($sformatf("queue %0d page %0d: last WSTRB %h is not a run of whole low dwords", page.queue, page.number, last_strobe));
        tail = 8;
      end
      page.start = s.placed;
      page.count = 8 * (beats - 1) + tail;
      if (page.start + page.count > s.dwords()) begin
        fail($sformatf("queue %0d page %0d holds %0d dwords from %0d, only %0d spilled",
                       page.queue, page.number, page.count, page.start, s.dwords()));
        page.count = int'(s.dwords() - page.start);
      end

      // data against the queue stream
      for (int i = 0; i < page.count; i++) begin
        logic [31:0] seen = burst.data[i / 8][32 * (i % 8) +: 32];
        if (seen != s.stream[page.start + i]) begin
          fail($sformatf("queue %0d page %0d slot %0d dword %0d (stream %0d): wrote %h, expected %h",
                         page.queue, page.number, page.slot, i, page.start + i, seen, s.stream[page.start + i]));
          break;
        end
      end

      if (page.count < PAGE_DWORDS && !close_justified(s, page.start, page.start + page.count))
        fail($sformatf("queue %0d page %0d closed at %0d dwords with no launch ending inside it",
                       page.queue, page.number, page.count));
      page.checked = 1'b1;
      s.placed += page.count;
      s.pages.push_back(page);
    endfunction

    // AXI write response
    function void b(int id, logic [1:0] resp);
      rpe_page page;
      if (!outstanding.exists(id)) begin
        fail($sformatf("B with ID %0d and no write outstanding", id));
        return;
      end
      page = outstanding[id];
      outstanding.delete(id);
      page.b_done = 1'b1;
      page.b_cycle = cycle;
      page.b_error = resp[1];
      b_responses++;
      if (resp[1]) error_event(KIND_B, page.queue, page.slot);
    endfunction

    // AXI read address
    function void ar_check(longint address, int len);
      int q;
      int slot;
      int line;
      rpe_page page;
      if (!decode(address, q, slot, line)) begin
        fail($sformatf("AR address %h lies in no ring", address));
        return;
      end
      if (address[4:0] != 0) fail($sformatf("AR address %h is not line aligned", address));
      if (line + len > 31) fail($sformatf("AR at line %0d with ARLEN %0d crosses the page", line, len));
      page = queue[q].slot_page[slot];
      if (page == null) begin
        fail($sformatf("AR to queue %0d slot %0d, which holds no page", q, slot));
        return;
      end
      if (!page.b_done || page.b_cycle >= cycle)
        fail($sformatf("AR to queue %0d slot %0d while the write of page %0d (AWID %0d) is outstanding",
                       q, slot, page.number, page.id));
      else if (cycle - page.b_cycle < closest_ar_after_b)
        closest_ar_after_b = cycle - page.b_cycle;
      if (line + len >= page.lines)
        fail($sformatf("AR to queue %0d slot %0d lines %0d..%0d, page %0d has %0d lines",
                       q, slot, line, line + len, page.number, page.lines));
      for (int l = line; l <= line + len && l < 32; l++)
        if (page.requested[l]) fail($sformatf("queue %0d page %0d line %0d read twice", q, page.number, l));
    endfunction

    function void ar_accept(longint address, int len);
      int q;
      int slot;
      int line;
      rpe_read entry;
      if (!decode(address, q, slot, line)) return;
      entry = new();
      entry.page = queue[q].slot_page[slot];
      if (entry.page == null) return;
      entry.line = line;
      entry.lines = len + 1;
      entry.done = 0;
      for (int l = line; l <= line + len && l < 32; l++) entry.page.requested[l] = 1'b1;
      reads.push_back(entry);
    endfunction

    // AXI read data
    function void r_beat(logic [255:0] data, logic [1:0] resp, bit last, bit fill_ready);
      rpe_read entry;
      rpe_page page;
      rpe_queue_model s;
      int line;
      longint low;
      longint high;
      bit bad;
      if (reads.size() == 0) begin
        fail("R beat with no read outstanding");
        return;
      end
      entry = reads[0];
      page = entry.page;
      s = queue[page.queue];
      line = entry.line + entry.done;
      entry.done++;
      bad = resp[1] || (last != (entry.done == entry.lines));
      if (entry.done == entry.lines) void'(reads.pop_front());
      if (line > 31) return;
      if (line == page.lines - 1 && !page.received[line]) pages_read++;
      page.received[line] = 1'b1;
      if (bad) begin
        page.line_error[line] = 1'b1;
        error_event(KIND_R, page.queue, page.slot);
      end
      if (!page.checked || line >= page.lines) return;
      low = page.start + 8 * line;
      high = low + 8;
      if (high > page.start + page.count) high = page.start + page.count;

      // page most recently written
      if (!bad && !page.b_error)
        for (longint d = low; d < high; d++)
          if (data[32 * (d - low) +: 32] != s.stream[d]) begin
            fail($sformatf("queue %0d page %0d line %0d read back %h at dword %0d, expected %h",
                           page.queue, page.number, line, data[32 * (d - low) +: 32], d - low, s.stream[d]));
            break;
          end

      if (high > s.delivered) begin
        read_beat_t waiting;
        longint first = (low > s.delivered) ? low : s.delivered;
        waiting.low = low;
        waiting.high = high;
        waiting.cycle = cycle;
        waiting.eligible = fill_ready && at_head(page.queue, first);
        waiting.measured = 1'b0;
        s.waiting.push_back(waiting);
      end
    endfunction

    // dword of the head launch
    function bit at_head(int q, longint dword);
      rpe_queue_model s = queue[q];
      longint index;
      if (launches.size() == 0 || launches[0].queue != q) return 1'b0;
      if (s.records.size() == 0 || dword >= s.dwords()) return 1'b0;
      index = s.record_of(dword);
      return index >= launches[0].first_record && index < launches[0].first_record + launches[0].count;
    endfunction

    // fill beat presented
    function void fill_presented(int dwords);
      rpe_queue_model s;
      longint low;
      longint high;
      if (launches.size() == 0) return;
      s = queue[launches[0].queue];
      low = s.delivered;
      high = low + ((dwords < 1) ? 1 : dwords);
      while (s.waiting.size() > 0 && s.waiting[0].high <= low) void'(s.waiting.pop_front());
      foreach (s.waiting[i]) begin
        if (s.waiting[i].low >= high) break;
        if (!s.waiting[i].measured && s.waiting[i].eligible) begin
          int latency = int'(cycle - s.waiting[i].cycle);
          latency_samples++;
          if (latency > worst_latency) begin
            worst_latency = latency;
            worst_latency_cycle = s.waiting[i].cycle;
          end
        end
        s.waiting[i].measured = 1'b1;
      end
    endfunction

    function void fill_ready_low();
      foreach (queue[q])
        foreach (queue[q].waiting[i]) queue[q].waiting[i].eligible = 1'b0;
    endfunction

    // short beats end at a line
    function bit line_boundary(rpe_queue_model s, longint finish);
      rpe_page page = s.page_of(finish - 1);
      if (page == null) return 1'b0;
      return ((finish - page.start) % 8 == 0) || (finish == page.start + page.count);
    endfunction

    // fill beat accepted
    function void fill_beat(int q, int tag, bit last, bit error, int dwords, logic [255:0] data);
      launch_t head;
      rpe_queue_model s;
      record_t record;
      longint index;
      longint position;
      int left;
      int normal;
      int count;
      bit expected_error = 1'b0;
      fill_beats++;
      if (launches.size() == 0) begin
        fail($sformatf("fill beat (queue %0d tag %0d) with no launch pending", q, tag));
        return;
      end
      head = launches[0];
      s = queue[head.queue];
      if (q != head.queue || tag != head.tag)
        fail($sformatf("fill beat for queue %0d tag %0d, expected queue %0d tag %0d", q, tag, head.queue, head.tag));
      index = head.first_record + head_records_done;
      if (index >= longint'(s.records.size())) begin
        fail($sformatf("fill beat for queue %0d record %0d, which has not been spilled", head.queue, index));
        return;
      end
      record = s.records[index];
      left = record.size - record_offset;
      normal = (left < 8) ? left : 8;
      position = record.start + record_offset;
      count = dwords;
      if (dwords < 1 || dwords > normal) begin
        fail($sformatf("queue %0d record %0d: fill_dwords %0d with %0d dwords left", head.queue, index, dwords, left));
        count = (dwords < 1) ? 1 : normal;
      end
      if (position + count > s.dwords()) begin
        fail($sformatf("queue %0d record %0d: fill beat carries dwords that have not been spilled", head.queue, index));
        return;
      end
      if (count < normal && !line_boundary(s, position + count))
        fail($sformatf("queue %0d record %0d: short beat of %0d dwords at dword %0d does not end at a line boundary",
                       head.queue, index, count, record_offset));
      if (last != (count == left))
        fail($sformatf("queue %0d record %0d: fill_last %0d with %0d of %0d dwords left",
                       head.queue, index, last, left, record.size));

      // expected error and reads
      for (longint d = position; d < position + count; d++) begin
        rpe_page page = s.page_of(d);
        int line;
        if (page == null) begin
          fail($sformatf("queue %0d dword %0d left on the fill port before its page was written", head.queue, d));
          break;
        end
        line = int'((d - page.start) / 8);
        if (page.b_error || page.line_error[line]) expected_error = 1'b1;
        else if (!page.received[line])
          fail($sformatf("queue %0d page %0d line %0d left on the fill port without being read", head.queue, page.number, line));
      end
      if (error != expected_error)
        fail($sformatf("queue %0d record %0d dword %0d: fill_error %0d, expected %0d",
                       head.queue, index, record_offset, error, expected_error));

      // data
      if (!error)
        for (int i = 0; i < count; i++)
          if (data[32*i +: 32] != s.stream[position + i]) begin
            fail($sformatf("queue %0d tag %0d record %0d dword %0d: fill data %h, expected %h",
                           head.queue, head.tag, index, record_offset + i, data[32*i +: 32], s.stream[position + i]));
            break;
          end
      for (int i = (dwords < 0) ? 0 : dwords; i < 8; i++)
        if (data[32*i +: 32] != 0) begin
          fail($sformatf("queue %0d record %0d: lane %0d above fill_dwords %0d is %h", head.queue, index, i, dwords, data[32*i +: 32]));
          break;
        end

      // advance
      record_offset += count;
      s.delivered += count;
      if (record_offset >= record.size) begin
        record_offset = 0;
        head_records_done++;
        if (head_records_done == head.count) begin
          void'(launches.pop_front());
          head_records_done = 0;
        end
      end
      while (s.waiting.size() > 0 && s.waiting[0].high <= s.delivered) void'(s.waiting.pop_front());
    endfunction

    // queries
    // Lines accepted on R whose dwords have not all left on the fill port. Each queue's list is in
    // stream order and loses its front as the fill port delivers, so its size is that queue's share.
    function int lines_held();
      int lines = 0;
      foreach (queue[q]) lines += queue[q].waiting.size();
      return lines;
    endfunction

    function bit queue_busy(int q);
      return queue[q].dwords() > queue[q].delivered;
    endfunction

    function bit queue_drained(int q);
      rpe_queue_model s = queue[q];
      if (s.delivered != s.dwords() || s.beat != 0 || s.launched != s.complete_records()) return 1'b0;
      foreach (outstanding[id]) if (outstanding[id].queue == q) return 1'b0;
      foreach (reads[i]) if (reads[i].page.queue == q) return 1'b0;
      return 1'b1;
    endfunction

    function bit drained();
      if (launches.size() > 0 || aw_waiting.size() > 0 || w_bursts.size() > 0 || w_current.data.size() > 0) return 1'b0;
      if (outstanding.size() > 0 || reads.size() > 0) return 1'b0;
      foreach (queue[q]) if (!queue_drained(q)) return 1'b0;
      return 1'b1;
    endfunction

    function string pending();
      string text = $sformatf("%0d launches, %0d writes, %0d reads open", launches.size(), outstanding.size(), reads.size());
      foreach (queue[q])
        text = {text, $sformatf("; queue %0d: %0d records spilled, %0d launched, %0d of %0d dwords delivered",
                                q, queue[q].complete_records(), queue[q].launched, queue[q].delivered, queue[q].dwords())};
      return text;
    endfunction

    // end of run
    function void final_check();
      if (launches.size() > 0) fail($sformatf("%0d launches not delivered", launches.size()));
      if (aw_waiting.size() > 0 || w_bursts.size() > 0 || w_current.data.size() > 0) fail("AW and W bursts left unpaired");
      if (outstanding.size() > 0) fail($sformatf("%0d writes without a B response", outstanding.size()));
      if (reads.size() > 0) fail($sformatf("%0d reads without all their R beats", reads.size()));
      foreach (queue[q]) begin
        if (queue[q].delivered != queue[q].dwords())
          fail($sformatf("queue %0d: %0d dwords spilled, %0d delivered", q, queue[q].dwords(), queue[q].delivered));
        if (queue[q].placed != queue[q].dwords())
          fail($sformatf("queue %0d: %0d dwords spilled, %0d written to memory", q, queue[q].dwords(), queue[q].placed));
      end
    endfunction
  endclass

endpackage
