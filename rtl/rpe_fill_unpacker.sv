// The fill unpacker turns the lines of fill staging, taken in arrival order, into record-aligned
// beats on the fill port. Each cycle it issues at most one beat, which reads at most one line: a
// beat starts in the window (the line read last) or a line read now, and a beat that runs past its
// start line takes its remaining dwords from the line read now. The read data and the window are
// rotated together into a three-entry output queue whose head drives the fill port. Every queue has
// its own line register, so a line that a launch ends inside simply stays there for the queue's
// next launch, and its fill staging line is given back at once.
module rpe_fill_unpacker
  import rpe_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          launch_issue_valid,
  input  logic [1:0]                    launch_issue_queue,
  input  logic [TAG_BITS-1:0]           launch_issue_tag,
  input  logic [LAUNCH_COUNT_BITS-1:0]  launch_issue_count_m1,
  input  logic [SIZE_FIELD_BITS-1:0]    launch_issue_size_m1,
  output logic                          launch_done,

  input  logic                          line_valid,
  input  logic [LINE_INDEX_BITS-1:0]    line_index,
  input  logic [3:0]                    line_dwords,
  input  logic                          line_error,
  input  logic                          line_pending,
  output logic                          line_pop,
  output logic                          read_enable,
  output logic [LINE_INDEX_BITS-1:0]    read_index,
  input  logic [LINE_BITS-1:0]          read_data,
  output logic [1:0]                    line_free_valid,
  output logic                          starve,
  input  logic                          split_grant,

  output logic                          fill_valid,
  input  logic                          fill_ready,
  output logic [1:0]                    fill_queue,
  output logic [TAG_BITS-1:0]           fill_tag,
  output logic                          fill_last,
  output logic                          fill_error,
  output logic [3:0]                    fill_dwords,
  output logic [LINE_BITS-1:0]          fill_data
);

  typedef struct packed {
    logic [1:0]                   queue_id;
    logic [TAG_BITS-1:0]          tag;
    logic [LAUNCH_COUNT_BITS-1:0] count_m1;
    logic [SIZE_FIELD_BITS-1:0]   size_m1;
  } launch_t;

  typedef struct packed {
    logic [1:0]          queue_id;
    logic [TAG_BITS-1:0] tag;
    logic                last;
    logic                error;
    logic [3:0]          dwords;
  } beat_t;

  // launch queue
  launch_t                   launch_entry [FILL_LAUNCHES];
  logic [FILL_LAUNCH_BITS:0] launch_write_ptr;
  logic [FILL_LAUNCH_BITS:0] launch_read_ptr;
  logic                      launch_waiting;
  launch_t                   launch_head;
  logic                      launch_load;

  assign launch_waiting = launch_write_ptr != launch_read_ptr;
  assign launch_head = launch_entry[launch_read_ptr[FILL_LAUNCH_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (launch_issue_valid) begin
      launch_entry[launch_write_ptr[FILL_LAUNCH_BITS-1:0]] <= {launch_issue_queue, launch_issue_tag, launch_issue_count_m1, launch_issue_size_m1};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      launch_write_ptr <= '0;
      launch_read_ptr <= '0;
    end else begin
      if (launch_issue_valid) begin
        launch_write_ptr <= launch_write_ptr + 1'b1;
      end
      if (launch_load) begin
        launch_read_ptr <= launch_read_ptr + 1'b1;
      end
    end
  end

  // current launch
  logic                         active;
  logic [1:0]                   launch_queue;
  logic [TAG_BITS-1:0]          tag;
  logic [SIZE_FIELD_BITS-1:0]   size_m1;
  logic [LAUNCH_COUNT_BITS-1:0] records_left;
  logic [6:0]                   dwords_left;
  logic                         record_fits;

  // current line, held in the window: its next lane and the dwords left from there
  // A line taken over from a held line no longer has a fill staging line to give back.
  logic                         current_valid;
  logic                         current_pooled;
  logic [2:0]                   current_start;
  logic [3:0]                   current_avail;
  logic                         current_error;

  // held lines, one per queue, each in its queue's line register
  logic [3:0]                   held_valid;
  logic [2:0]                   held_start [QUEUES];
  logic [3:0]                   held_avail [QUEUES];
  logic [3:0]                   held_error;

  logic                         split_pending;

  // output queue occupancy
  logic [1:0]                   out_count;
  logic                         stage_valid;
  logic                         credit;

  assign credit = out_count < 2'd2 || (out_count == 2'd2 && !stage_valid);

  // beat choice, from compares of registered sizes only
  logic [3:0] want;
  logic       last_record;
  logic [3:0] rest;
  logic       current_short;
  logic       current_exact;
  logic       next_cut;
  logic       next_exact;
  logic       line_short;
  logic       line_exact;
  logic       window_beat;
  logic       partial_beat;
  logic       straddle_beat;
  logic       fresh_beat;
  logic       beat;

  assign want = record_fits ? dwords_left[3:0] : 4'd8;
  assign last_record = records_left == '0;
  assign rest = want - current_avail;
  assign current_short = want > current_avail;
  assign current_exact = want == current_avail;
  assign next_cut = rest > line_dwords;
  assign next_exact = rest == line_dwords;
  assign line_short = want > line_dwords;
  assign line_exact = want == line_dwords;

  // A beat that starts on a line read in the same cycle cannot reach into the line after it. It is
  // cut at the line end, so that line's first beat never waits for the next R beat.
  assign window_beat = active && current_valid && !current_short && credit;
  assign partial_beat = active && current_valid && current_short && split_pending && credit;
  assign straddle_beat = active && current_valid && current_short && !split_pending && line_valid && credit;
  assign fresh_beat = active && !current_valid && line_valid && credit;
  assign beat = window_beat || partial_beat || straddle_beat || fresh_beat;

  // beat size and the line it ends in
  logic [3:0]                 beat_dwords;
  logic [3:0]                 a_dwords;
  logic [2:0]                 a_start;
  logic                       beat_error;
  logic                       record_end;
  logic                       launch_end;
  logic                       end_pooled;
  logic [2:0]                 end_start;
  logic [3:0]                 end_avail;
  logic                       end_error;
  logic                       end_spent;

  always_comb begin
    beat_dwords = want;
    a_dwords = want;
    a_start = current_start;
    beat_error = current_error;
    record_end = record_fits;
    end_pooled = current_pooled;
    end_start = current_start + want[2:0];
    end_avail = current_avail - want;
    end_error = current_error;
    end_spent = current_exact;

    if (partial_beat) begin
      beat_dwords = current_avail;
      a_dwords = current_avail;
      record_end = 1'b0;
      end_spent = 1'b1;
    end else if (straddle_beat) begin
      beat_dwords = next_cut ? current_avail + line_dwords : want;
      a_dwords = current_avail;
      beat_error = current_error || line_error;
      record_end = record_fits && !next_cut;
      end_pooled = 1'b1;
      end_start = rest[2:0];
      end_avail = line_dwords - rest;
      end_error = line_error;
      end_spent = next_cut || next_exact;
    end else if (!current_valid) begin
      beat_dwords = line_short ? line_dwords : want;
      a_dwords = beat_dwords;
      a_start = 3'd0;
      beat_error = line_error;
      record_end = record_fits && !line_short;
      end_pooled = 1'b1;
      end_start = want[2:0];
      end_avail = line_dwords - want;
      end_error = line_error;
      end_spent = line_short || line_exact;
    end
  end

  assign launch_end = beat && record_end && last_record;
  assign launch_load = (!active || launch_end) && launch_waiting;

  // line reads and pops
  logic beat_read;

  assign beat_read = straddle_beat || fresh_beat;
  assign read_enable = beat_read;
  assign read_index = line_index;
  assign line_pop = beat_read;

  // A straddling beat always spends the window's line. The line a beat ends in stays current, is
  // kept in its queue's register when the launch ends inside it, or is spent. Either of the last
  // two gives its fill staging line back, since the register keeps the data.
  logic end_free;
  logic end_hold;
  logic keep_line;
  logic held_load;

  assign end_free = beat && end_pooled && (end_spent || launch_end);
  assign end_hold = launch_end && !end_spent;

  // kept lines at a launch switch
  // A line kept for the next launch of the same queue simply stays current. Any other launch
  // takes its queue's held line as the current line when it loads.
  assign keep_line = end_hold && launch_waiting && launch_head.queue_id == launch_queue;
  assign held_load = launch_load && held_valid[launch_head.queue_id];

  always_ff @(posedge clk) begin
    if (reset) begin
      line_free_valid <= '0;
    end else begin
      line_free_valid[0] <= end_free;
      line_free_valid[1] <= straddle_beat && current_pooled;
    end
  end

  // The compare of dwords_left with a full line starts every beat choice, so record_fits is kept
  // in a register. No beat ends a record while it is low, and once high it stays high until the
  // record ends, so only a beat taken while it is low needs the count after the beat. That count
  // is picked by the beat size from compares made at the start of the cycle.
  logic [15:0] fits_after;

  always_comb begin
    for (int d = 0; d < 16; d++) begin
      fits_after[d] = dwords_left <= 7'(8 + d);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_fits <= 1'b1;
    end else if (launch_load) begin
      record_fits <= launch_head.size_m1[5:3] == 3'd0;
    end else if (beat) begin
      record_fits <= record_fits ? !record_end || size_m1[5:3] == 3'd0 : fits_after[beat_dwords];
    end
  end

  // launch and record state
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      launch_queue <= '0;
      tag <= '0;
      size_m1 <= '0;
      records_left <= '0;
      dwords_left <= '0;
    end else if (launch_load) begin
      active <= 1'b1;
      launch_queue <= launch_head.queue_id;
      tag <= launch_head.tag;
      size_m1 <= launch_head.size_m1;
      records_left <= launch_head.count_m1;
      dwords_left <= {1'b0, launch_head.size_m1} + 7'd1;
    end else if (launch_end) begin
      active <= 1'b0;
    end else if (beat && record_end) begin
      records_left <= records_left - 1'b1;
      dwords_left <= {1'b0, size_m1} + 7'd1;
    end else if (beat) begin
      dwords_left <= dwords_left - {3'd0, beat_dwords};
    end
  end

  // line state
  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      current_pooled <= 1'b0;
      current_start <= '0;
      current_avail <= '0;
      current_error <= 1'b0;
      held_valid <= '0;
      held_error <= '0;
      for (int q = 0; q < QUEUES; q++) begin
        held_start[q] <= '0;
        held_avail[q] <= '0;
      end
    end else begin
      if (held_load) begin
        current_valid <= 1'b1;
        current_pooled <= 1'b0;
        current_start <= held_start[launch_head.queue_id];
        current_avail <= held_avail[launch_head.queue_id];
        current_error <= held_error[launch_head.queue_id];
      end else if (beat) begin
        current_valid <= !end_spent && (!launch_end || keep_line);
        current_pooled <= end_pooled && !launch_end;
        current_start <= end_start;
        current_avail <= end_avail;
        current_error <= end_error;
      end

      if (held_load) begin
        held_valid[launch_head.queue_id] <= 1'b0;
      end
      if (end_hold && !keep_line) begin
        held_valid[launch_queue] <= 1'b1;
        held_start[launch_queue] <= end_start;
        held_avail[launch_queue] <= end_avail;
        held_error[launch_queue] <= end_error;
      end
    end
  end

  // A beat that needs the next line while no line is accepted or on its way waits until fill
  // staging grants a split. Fill staging stops R acceptance first, so its beat plan and the
  // split agree on where the record is cut.
  logic starve_now;

  assign starve_now = active && current_valid && current_short && !split_pending && !line_valid && !line_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      starve <= 1'b0;
      split_pending <= 1'b0;
      launch_done <= 1'b0;
    end else begin
      starve <= starve_now && !split_grant;
      if (split_grant) begin
        split_pending <= 1'b1;
      end else if (partial_beat) begin
        split_pending <= 1'b0;
      end
      launch_done <= launch_end;
    end
  end

  // rotate stage control
  logic                         line_load;
  logic [1:0]                   load_queue;
  logic                         stage_from_read;
  logic [1:0]                   stage_queue;
  logic [2:0]                   stage_a_start;
  logic [3:0]                   stage_a_dwords;
  logic [DWORDS_PER_LINE-1:0]   stage_a_mask;
  logic [DWORDS_PER_LINE-1:0]   stage_mask;
  beat_t                        stage_beat;

  function automatic logic [DWORDS_PER_LINE-1:0] lane_mask(input logic [3:0] dwords);
    for (int j = 0; j < DWORDS_PER_LINE; j++) begin
      lane_mask[j] = 4'(j) < dwords;
    end
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      line_load <= 1'b0;
      load_queue <= '0;
      stage_valid <= 1'b0;
      stage_from_read <= 1'b0;
      stage_queue <= '0;
      stage_a_start <= '0;
      stage_a_dwords <= '0;
      stage_a_mask <= '0;
      stage_mask <= '0;
      stage_beat <= '0;
    end else begin
      line_load <= beat_read;
      load_queue <= launch_queue;
      stage_valid <= beat;
      stage_from_read <= fresh_beat;
      stage_queue <= launch_queue;
      stage_a_start <= a_start;
      stage_a_dwords <= a_dwords;
      stage_a_mask <= lane_mask(a_dwords);
      stage_mask <= lane_mask(beat_dwords);
      stage_beat.queue_id <= launch_queue;
      stage_beat.tag <= tag;
      stage_beat.last <= record_end;
      stage_beat.error <= beat_error;
      stage_beat.dwords <= beat_dwords;
    end
  end

  // line registers, one per queue
  logic [LINE_BITS-1:0] stored [QUEUES];

  for (genvar r = 0; r < QUEUES; r++) begin : line_reg
    logic                 line_clock;
    logic [LINE_BITS-1:0] data;

    rpe_clock_gate u_gate (
      .clk        (clk),
      .enable     (reset || (line_load && load_queue == 2'(r))),
      .test_enable(scan_en),
      .gated_clk  (line_clock)
    );

    always_ff @(posedge line_clock) begin
      data <= read_data;
    end

    assign stored[r] = data;
  end

  // rotate
  // The read data arrives late from the staging column, so the rotate is only a lane select, two
  // dword shifters, an OR and the lane masks; every select was decided a cycle earlier, and the
  // window is picked from the queue's register before the read data arrives.
  logic [LINE_BITS-1:0] window;
  logic [LINE_BITS-1:0] a_line;
  logic [LINE_BITS-1:0] a_rotated;
  logic [LINE_BITS-1:0] b_rotated;
  logic [LINE_BITS-1:0] beat_data;

  assign window = stored[stage_queue];
  assign a_line = stage_from_read ? read_data : window;
  assign a_rotated = a_line >> {stage_a_start, 5'd0};
  assign b_rotated = read_data << {stage_a_dwords, 5'd0};

  always_comb begin
    for (int j = 0; j < DWORDS_PER_LINE; j++) begin
      beat_data[32*j +: 32] = ((a_rotated[32*j +: 32] & {32{stage_a_mask[j]}}) | b_rotated[32*j +: 32]) & {32{stage_mask[j]}};
    end
  end

  // output queue
  // A ring of three entries, so fill_ready moves only the read pointer and the
  // count. A shifting queue put fill_ready on the load enables of 768 data
  // flops, 92 ps over the west port budget after global route.
  logic [LINE_BITS-1:0] out_data [3];
  beat_t                out_beat [3];
  logic [1:0]           out_write_ptr;
  logic [1:0]           out_read_ptr;
  logic                 pop;

  assign pop = out_count != 2'd0 && fill_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_count <= '0;
      out_write_ptr <= '0;
      out_read_ptr <= '0;
    end else begin
      out_count <= out_count + 2'(stage_valid) - 2'(pop);
      if (stage_valid) begin
        out_write_ptr <= out_write_ptr == 2'd2 ? 2'd0 : out_write_ptr + 2'd1;
      end
      if (pop) begin
        out_read_ptr <= out_read_ptr == 2'd2 ? 2'd0 : out_read_ptr + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < 3; i++) begin : out_entry
    logic                 out_clock;
    logic                 load;
    beat_t                entry_beat;
    logic [LINE_BITS-1:0] data;

    assign load = stage_valid && out_write_ptr == 2'(i);

    rpe_clock_gate u_gate (
      .clk        (clk),
      .enable     (reset || load),
      .test_enable(scan_en),
      .gated_clk  (out_clock)
    );

    always_ff @(posedge out_clock) begin
      if (reset) begin
        entry_beat <= '0;
      end else begin
        entry_beat <= stage_beat;
      end
    end

    always_ff @(posedge out_clock) begin
      data <= beat_data;
    end

    assign out_beat[i] = entry_beat;
    assign out_data[i] = data;
  end

  assign fill_valid = out_count != 2'd0;
  assign fill_queue = out_beat[out_read_ptr].queue_id;
  assign fill_tag = out_beat[out_read_ptr].tag;
  assign fill_last = out_beat[out_read_ptr].last;
  assign fill_error = out_beat[out_read_ptr].error;
  assign fill_dwords = out_beat[out_read_ptr].dwords;
  assign fill_data = out_data[out_read_ptr];

endmodule
