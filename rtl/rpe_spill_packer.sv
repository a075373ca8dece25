// Spill packer: packs the record beats of four queues into each queue's dword stream, 8 dwords a
// line and 256 dwords a page, in spill staging. Beats enter two slots so that spill_ready comes
// from a flop. In one cycle the beat of one slot is framed by its queue's record size, rotated to
// follow the queue's residue and merged with it. The completed line, the page events and any
// forced close leave from one register stage in the next cycle.
module rpe_spill_packer
  import rpe_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,
  input  logic [3:0][SIZE_FIELD_BITS-1:0] cfg_record_size_m1,
  input  logic                            cfg_valid,
  input  logic [3:0]                      cfg_hold,
  output logic [3:0]                      record_partial,

  input  logic                            spill_valid,
  output logic                            spill_ready,
  input  logic [1:0]                      spill_queue,
  input  logic                            spill_last,
  input  logic [LINE_BITS-1:0]            spill_data,

  input  logic [3:0]                      slot_free,
  input  logic [3:0][SLOT_BITS-1:0]       open_slot,
  input  logic [3:0]                      close_request,
  input  logic                            writeback_space,
  output logic                            page_open_valid,
  output logic [1:0]                      page_open_queue,
  output logic                            page_close_valid,
  output logic [1:0]                      page_close_queue,
  output logic [SLOT_BITS-1:0]            page_close_slot,
  output logic [8:0]                      page_close_dwords,
  output logic                            page_close_forced,
  output logic [LINE_INDEX_BITS-1:0]      page_close_head_line,
  output logic [5:0]                      page_close_full_lines,
  output logic                            page_close_tail,
  output logic                            record_done_valid,
  output logic [1:0]                      record_done_queue,
  output logic                            frame_error_valid,
  output logic [1:0]                      frame_error_queue,

  input  logic                            staging_free_valid,
  input  logic [LINE_INDEX_BITS-1:0]      staging_free_index,
  output logic                            line_write_valid,
  output logic [LINE_INDEX_BITS-1:0]      line_write_index,
  output logic [LINE_BITS-1:0]            line_write_data,
  output logic                            line_link_valid,
  output logic [LINE_INDEX_BITS-1:0]      line_link_prev,
  output logic                            tail_write_valid,
  output logic [1:0]                      tail_write_queue,
  output logic [LINE_BITS-1:0]            tail_write_data,
  input  logic [3:0]                      tail_free
);

  typedef logic [DWORDS_PER_LINE-1:0][31:0] line_t;
  typedef logic [DWORDS_PER_LINE-2:0][31:0] residue_t;

  logic accept;

  // input slots
  // Two slots take beats from the port. The packer works on one slot a cycle, normally the older.
  // A beat that its own queue holds (full ring or configuration write) is passed by a beat of
  // another queue in the other slot, so a beat taken on the port never waits for another queue.
  logic [1:0]       slot_valid;
  logic [1:0][1:0]  slot_queue;
  logic [1:0]       slot_last;
  line_t            slot_data [2];
  logic [1:0]       slot_wait;
  logic             older;
  logic             pick;
  logic             push;
  logic [1:0]       slot_keep;
  logic [1:0]       slot_take;
  logic             target;
  logic [1:0]       slot_valid_next;
  logic [1:0][1:0]  slot_queue_next;
  logic [1:0]       slot_wait_next;
  logic             older_next;
  logic             pick_next;
  logic [QUEUES-1:0] queue_waits;

  logic       head_valid;
  logic [1:0] head_queue;
  logic       head_last;
  line_t      head_data;

  assign head_valid = slot_valid[pick];
  assign head_queue = slot_queue[pick];
  assign head_last = slot_last[pick];
  assign head_data = slot_data[pick];

  assign push = spill_valid && spill_ready;
  assign slot_keep[0] = slot_valid[0] && !(accept && !pick);
  assign slot_keep[1] = slot_valid[1] && !(accept && pick);

  // spill_ready promises a free slot, so a beat goes to slot 0 unless slot 0 stays full
  assign target = slot_keep[0];
  assign slot_take[0] = push && !target;
  assign slot_take[1] = push && target;

  for (genvar i = 0; i < 2; i++) begin : slot
    logic       gated_clk;
    logic [1:0] queue;
    logic       last;
    line_t      data;

    assign slot_valid_next[i] = slot_keep[i] || slot_take[i];
    assign slot_queue_next[i] = slot_take[i] ? spill_queue : slot_queue[i];

    // held by its own queue: set when tried and refused, cleared once the queue may go on
    always_comb begin
      if (slot_take[i] || !slot_keep[i]) begin
        slot_wait_next[i] = 1'b0;
      end else if (pick == 1'(i) && head_valid && !accept) begin
        slot_wait_next[i] = queue_waits[slot_queue[i]];
      end else begin
        slot_wait_next[i] = slot_wait[i] && !(slot_free[slot_queue[i]] && !cfg_hold[slot_queue[i]]);
      end
    end

    // The gate opens whenever the port may deliver into this slot, so spill_valid stays out of it.
    rpe_clock_gate u_gate (
      .clk        (clk),
      .enable     (reset || (spill_ready && target == 1'(i))),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        queue <= '0;
        last <= 1'b0;
      end else begin
        queue <= spill_queue;
        last <= spill_last;
      end
    end

    always_ff @(posedge gated_clk) begin
      data <= spill_data;
    end

    assign slot_queue[i] = queue;
    assign slot_last[i] = last;
    assign slot_data[i] = data;
  end

  // pick the older slot unless it waits for its queue and the younger holds another queue
  always_comb begin
    older_next = slot_keep[1] && (!slot_keep[0] || older);
    if (!slot_valid_next[0]) begin
      pick_next = 1'b1;
    end else if (!slot_valid_next[1]) begin
      pick_next = 1'b0;
    end else if (slot_wait_next[older_next] && !slot_wait_next[!older_next]
                 && slot_queue_next[0] != slot_queue_next[1]) begin
      pick_next = !older_next;
    end else begin
      pick_next = older_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      slot_wait <= '0;
      older <= 1'b0;
      pick <= 1'b0;
      spill_ready <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      slot_wait <= slot_wait_next;
      older <= older_next;
      pick <= pick_next;
      spill_ready <= cfg_valid && !(&slot_valid_next);
    end
  end

  // queue state
  logic [QUEUES-1:0]           queue_page_open;
  logic [QUEUES-1:0]           queue_last_line;
  logic [7:0]                  queue_page_dwords [QUEUES];
  logic [2:0]                  queue_beat [QUEUES];
  residue_t                    residue [QUEUES];

  // per-queue framing
  logic [QUEUES-1:0]           record_end;
  logic [3:0]                  beat_dwords [QUEUES];
  logic [7:0]                  dwords_after [QUEUES];
  logic [2:0]                  residue_after [QUEUES];
  logic [QUEUES-1:0]           line_complete;
  logic [QUEUES-1:0]           page_complete;
  logic [QUEUES-1:0]           page_carry;
  logic [QUEUES-1:0]           page_start;
  logic [QUEUES-1:0]           beat_fits;
  logic [QUEUES-1:0]           fresh_fits;
  logic [QUEUES-1:0]           head_fits;
  logic [QUEUES-1:0]           close_fits;
  logic [QUEUES-1:0]           close_busy;
  logic [QUEUES-1:0]           close_picked;
  logic [QUEUES-1:0]           close_held;
  logic                        force_close;
  logic [1:0]                  force_queue;

  for (genvar q = 0; q < QUEUES; q++) begin : framing
    logic [SIZE_FIELD_BITS-1:0] size_m1;
    logic [3:0]                 line_fill;

    assign size_m1 = cfg_record_size_m1[q];
    assign record_end[q] = queue_beat[q] == size_m1[5:3];
    assign beat_dwords[q] = record_end[q] ? {1'b0, size_m1[2:0]} + 4'd1 : 4'd8;
    assign line_fill = {1'b0, queue_page_dwords[q][2:0]} + beat_dwords[q];
    assign line_complete[q] = line_fill[3];
    assign residue_after[q] = line_fill[2:0];
    assign dwords_after[q] = queue_page_dwords[q] + 8'(beat_dwords[q]);
    assign page_complete[q] = line_complete[q] && queue_last_line[q];
    assign page_carry[q] = page_complete[q] && line_fill[2:0] != 3'd0;
    assign page_start[q] = !queue_page_open[q] || page_carry[q];

    // fit beside this cycle's close
    assign close_picked[q] = |close_fits && force_queue == 2'(q);
    assign close_held[q] = !close_picked[q] && queue_last_line[q] && slot_free[q];

    assign beat_fits[q] = (!line_complete[q] || staging_free_valid)
                       && (!page_complete[q] || writeback_space && (!(|close_fits) || close_held[q]))
                       && (!page_start[q] || slot_free[q]);

    assign fresh_fits[q] = (!beat_dwords[q][3] || staging_free_valid) && slot_free[q];
    assign head_fits[q] = !cfg_hold[q] && (close_picked[q] ? fresh_fits[q] : beat_fits[q]);

    assign record_partial[q] = queue_beat[q] != 3'd0;
    assign queue_waits[q] = cfg_hold[q] || (!slot_free[q] && (page_start[q] || close_picked[q]));

    assign close_fits[q] = close_request[q]
                        && queue_page_open[q]
                        && !close_busy[q]
                        && writeback_space
                        && (queue_page_dwords[q][2:0] == 3'd0 || tail_free[q]);
  end

  // A forced close costs no beat. Its residue goes to the tail-line buffer, and a head beat of the
  // same queue starts the next page at dword 0 in that cycle. There is one close port, so another
  // queue's close waits while the head beat is in the last line of its page, but only while the
  // head queue has a free slot, so that a close never waits behind a full ring.
  logic head_close;

  always_comb begin
    force_queue = 2'd0;
    for (int q = QUEUES - 1; q >= 0; q--) begin
      if (close_fits[q]) begin
        force_queue = 2'(q);
      end
    end
  end

  assign head_close = head_valid && close_picked[head_queue];
  assign force_close = |close_fits && !(head_valid && close_held[head_queue]);
  assign accept = head_valid && head_fits[head_queue];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_page_open <= '0;
      queue_last_line <= '0;
      for (int q = 0; q < QUEUES; q++) begin
        queue_page_dwords[q] <= '0;
        queue_beat[q] <= '0;
      end
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (accept && head_queue == 2'(q)) begin
          // Past the page end the 8-bit count wraps to exactly the dwords carried into the next page.
          queue_page_open[q] <= head_close || !page_complete[q] || page_carry[q];
          queue_last_line[q] <= !head_close && dwords_after[q][7:3] == 5'd31;
          queue_page_dwords[q] <= head_close ? 8'(beat_dwords[q]) : dwords_after[q];
          queue_beat[q] <= record_end[q] ? 3'd0 : queue_beat[q] + 3'd1;
        end else if (force_close && force_queue == 2'(q)) begin
          queue_page_open[q] <= 1'b0;
          queue_last_line[q] <= 1'b0;
          queue_page_dwords[q] <= '0;
        end
      end
    end
  end

  // The head beat's residue count is kept in its own register, loaded with the head from the
  // queue state as it will be after this cycle, so the rotate select starts from a flop.
  logic [1:0] head_queue_next;
  logic [2:0] residue_next_count [QUEUES];
  logic [2:0] head_shift;

  assign head_queue_next = slot_queue_next[pick_next];

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      if (accept && head_queue == 2'(q)) begin
        residue_next_count[q] = head_close ? beat_dwords[q][2:0] : residue_after[q];
      end else if (force_close && force_queue == 2'(q)) begin
        residue_next_count[q] = 3'd0;
      end else begin
        residue_next_count[q] = queue_page_dwords[q][2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_shift <= '0;
    end else begin
      head_shift <= residue_next_count[head_queue_next];
    end
  end

  // rotate and merge
  residue_t   head_residue;
  line_t      rotated;
  line_t      merged;
  line_t      line_data;
  residue_t   residue_next;
  logic       line_done;

  assign head_residue = residue[head_queue];

  always_comb begin
    for (int j = 0; j < DWORDS_PER_LINE; j++) begin
      rotated[j] = head_data[3'(j) - head_shift];
    end

    merged = rotated;
    for (int j = 0; j < DWORDS_PER_LINE - 1; j++) begin
      if (3'(j) < head_shift) begin
        merged[j] = head_residue[j];
      end
    end
  end

  // head_shift was loaded before the close was known, so a beat that starts the next page skips
  // the rotate instead of changing the shift.
  always_comb begin
    if (head_close) begin
      line_data = head_data;
      residue_next = head_data[DWORDS_PER_LINE-2:0];
    end else begin
      line_data = merged;
      residue_next = line_complete[head_queue] ? rotated[DWORDS_PER_LINE-2:0] : merged[DWORDS_PER_LINE-2:0];
    end
  end

  assign line_done = head_close ? beat_dwords[head_queue][3] : line_complete[head_queue];

  for (genvar q = 0; q < QUEUES; q++) begin : residue_bank
    logic     load;
    logic     gated_clk;
    residue_t lanes;

    assign load = accept && head_queue == 2'(q);

    rpe_clock_gate u_gate (
      .clk        (clk),
      .enable     (reset || load),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      lanes <= residue_next;
    end

    assign residue[q] = lanes;
  end

  // forced-close tail
  logic [2:0] tail_dwords;
  residue_t   force_residue;
  line_t      tail_lanes;

  assign tail_dwords = queue_page_dwords[force_queue][2:0];
  assign force_residue = residue[force_queue];

  always_comb begin
    tail_lanes = '0;
    for (int j = 0; j < DWORDS_PER_LINE - 1; j++) begin
      if (3'(j) < tail_dwords) begin
        tail_lanes[j] = force_residue[j];
      end
    end
  end

  // output stage
  logic                              line_first;
  logic [1:0]                        beat_queue;
  logic                              line_clock;
  logic                              tail_clock;
  logic [LINE_INDEX_BITS-1:0]        head_line [QUEUES];
  logic [LINE_INDEX_BITS-1:0]        last_line [QUEUES];
  logic [SLOT_BITS-1:0]              page_slot [QUEUES];

  always_ff @(posedge clk) begin
    if (reset) begin
      line_write_valid <= 1'b0;
      line_first <= 1'b0;
      beat_queue <= '0;
      page_open_valid <= 1'b0;
      record_done_valid <= 1'b0;
      frame_error_valid <= 1'b0;
      page_close_valid <= 1'b0;
      page_close_queue <= '0;
      page_close_forced <= 1'b0;
      page_close_dwords <= '0;
      page_close_full_lines <= '0;
      page_close_tail <= 1'b0;
      tail_write_valid <= 1'b0;
      tail_write_queue <= '0;
    end else begin
      line_write_valid <= accept && line_done;
      line_first <= head_close || queue_page_dwords[head_queue][7:3] == 5'd0;
      beat_queue <= head_queue;
      page_open_valid <= accept && (head_close || page_start[head_queue]);
      record_done_valid <= accept && record_end[head_queue];
      frame_error_valid <= accept && head_last != record_end[head_queue];

      page_close_valid <= force_close || (accept && page_complete[head_queue]);
      page_close_queue <= force_close ? force_queue : head_queue;
      page_close_forced <= force_close;
      page_close_dwords <= force_close ? {1'b0, queue_page_dwords[force_queue]} : 9'(DWORDS_PER_PAGE);
      page_close_full_lines <= force_close ? {1'b0, queue_page_dwords[force_queue][7:3]} : 6'(LINES_PER_PAGE);
      page_close_tail <= force_close && tail_dwords != 3'd0;
      tail_write_valid <= force_close && tail_dwords != 3'd0;
      tail_write_queue <= force_queue;
    end
  end

  rpe_clock_gate u_line_gate (
    .clk        (clk),
    .enable     (reset || (accept && line_done)),
    .test_enable(scan_en),
    .gated_clk  (line_clock)
  );

  always_ff @(posedge line_clock) begin
    line_write_data <= line_data;
  end

  rpe_clock_gate u_tail_gate (
    .clk        (clk),
    .enable     (reset || force_close),
    .test_enable(scan_en),
    .gated_clk  (tail_clock)
  );

  always_ff @(posedge tail_clock) begin
    tail_write_data <= tail_lanes;
  end

  assign page_open_queue = beat_queue;
  assign record_done_queue = beat_queue;
  assign frame_error_queue = beat_queue;

  // line allocation and links
  assign line_write_index = staging_free_index;
  assign line_link_valid = line_write_valid && !line_first;
  assign line_link_prev = last_line[beat_queue];
  assign page_close_slot = page_slot[page_close_queue];
  assign page_close_head_line = head_line[page_close_queue];

  // unpacked copy, because not every simulator takes a variable index into a packed port array
  for (genvar q = 0; q < QUEUES; q++) begin : slot_lanes
    assign page_slot[q] = open_slot[q];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int q = 0; q < QUEUES; q++) begin
        head_line[q] <= '0;
        last_line[q] <= '0;
      end
    end else if (line_write_valid) begin
      last_line[beat_queue] <= staging_free_index;
      if (line_first) begin
        head_line[beat_queue] <= staging_free_index;
      end
    end
  end

  // The descriptor manager may take one more cycle to drop close_request after a close, so a
  // queue's next forced close waits until its last close is two cycles old. A page opened in
  // between cannot be asked to close that soon. The window is kept as one-hot masks so the
  // forced-close decision starts from flops.
  logic [QUEUES-1:0] close_mask;
  logic [QUEUES-1:0] close_recent_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      close_mask <= '0;
      close_recent_mask <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        close_mask[q] <= force_close ? force_queue == 2'(q) : accept && page_complete[q] && head_queue == 2'(q);
      end
      close_recent_mask <= close_mask;
    end
  end

  assign close_busy = close_mask | close_recent_mask;

endmodule
