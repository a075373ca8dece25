// Fill staging takes R beats into a ring of 128 lines spread over four two-port banks, bank b
// holding bits 64b+63:64b of every line, and hands them to the unpacker in arrival order.
// A line is registered at the east edge, written a cycle later and readable the cycle after.
// A beat planner walks the bursts and launches up to two lines ahead of R, one line a cycle even
// across a launch switch, and works out how many unpacker cycles each line will take. While the
// consumer is ready and the next line belongs to the launch being delivered, axi_rready admits it
// only when its first fill beat can still leave within the latency bound; otherwise R fills the ring.
module rpe_fill_staging
  import rpe_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          burst_valid,
  input  logic [DESC_BITS-1:0]          burst_desc,
  input  logic [4:0]                    burst_len,
  input  logic [3:0]                    burst_last_dwords,
  input  logic                          burst_error,
  input  logic                          burst_page_done,
  output logic                          burst_done,
  output logic                          slot_release_valid,
  output logic [DESC_BITS-1:0]          slot_release_desc,
  output logic                          read_error_valid,
  output logic [DESC_BITS-1:0]          read_error_desc,

  input  logic                          launch_issue_valid,
  input  logic [1:0]                    launch_issue_queue,
  input  logic [LAUNCH_COUNT_BITS-1:0]  launch_issue_count_m1,
  input  logic [SIZE_FIELD_BITS-1:0]    launch_issue_size_m1,
  input  logic [18:0]                   launch_issue_dwords,

  output logic                          line_valid,
  output logic [LINE_INDEX_BITS-1:0]    line_index,
  output logic [3:0]                    line_dwords,
  output logic                          line_error,
  output logic                          line_pending,
  input  logic                          line_pop,
  input  logic                          read_enable,
  input  logic [LINE_INDEX_BITS-1:0]    read_index,
  output logic [LINE_BITS-1:0]          read_data,
  input  logic                          starve,
  output logic                          split_grant,
  input  logic                          launch_done,
  input  logic                          fill_ready,

  input  logic                          axi_rvalid,
  output logic                          axi_rready,
  input  logic [LINE_BITS-1:0]          axi_rdata,
  input  logic [1:0]                    axi_rresp,
  input  logic                          axi_rlast
);

  // earliest first fill beat, in cycles from now, of a line taken now, of a line taken last
  // cycle and of a held line; and the bound from the R handshake to the first fill beat
  localparam logic [11:0] LINE_FIRST_BEAT = 12'd4;
  localparam logic [11:0] TAKEN_FIRST_BEAT = 12'd3;
  localparam logic [11:0] HELD_FIRST_BEAT = 12'd2;
  localparam logic [11:0] LATENCY_BOUND = 12'd6;

  typedef struct packed {
    logic [4:0] len;
    logic [3:0] last_dwords;
  } burst_shape_t;

  typedef struct packed {
    logic [DESC_BITS-1:0] desc;
    logic                 error;
    logic                 page_done;
  } burst_info_t;

  typedef struct packed {
    logic [1:0]                 queue_id;
    logic [SIZE_FIELD_BITS-1:0] size_m1;
    logic [12:0]                count;
    logic [18:0]                dwords;
  } launch_t;

  // Planner position: the launch and record state at the start of the next item, where an item
  // is either the next line to arrive on R or a queue's held line at the start of its launch.
  // The size of the next line is kept with the position, so a step starts from registers only.
  typedef struct packed {
    logic [FILL_LAUNCH_BITS:0] launch_ptr;
    logic                      active;
    logic [1:0]                queue_id;
    logic [5:0]                size_m1;
    logic [12:0]               records;
    logic [18:0]               launch_left;
    logic [5:0]                record_left;
    logic [2:0]                beat_fill;
    logic [FILL_BURST_BITS:0]  burst_ptr;
    logic [4:0]                burst_line;
    logic                      line_known;
    logic [3:0]                line_dwords;
    logic                      line_last;
    logic                      held_next;
    logic [2:0]                held_first;
    logic [3:0]                held_valid;
    logic [3:0][2:0]           held_start;
    logic [3:0][3:0]           held_dwords;
  } plan_t;

  // burst list
  burst_shape_t             burst_shape [FILL_BURSTS];
  burst_info_t              burst_info [FILL_BURSTS];
  logic [FILL_BURST_BITS:0] burst_write_ptr;

  always_ff @(posedge clk) begin
    if (burst_valid) begin
      burst_shape[burst_write_ptr[FILL_BURST_BITS-1:0]] <= {burst_len, burst_last_dwords};
      burst_info[burst_write_ptr[FILL_BURST_BITS-1:0]] <= {burst_desc, burst_error, burst_page_done};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      burst_write_ptr <= '0;
    end else if (burst_valid) begin
      burst_write_ptr <= burst_write_ptr + 1'b1;
    end
  end

  // launch list
  launch_t                   launch_entry [FILL_LAUNCHES];
  logic [FILL_LAUNCH_BITS:0] launch_write_ptr;

  always_ff @(posedge clk) begin
    if (launch_issue_valid) begin
      launch_entry[launch_write_ptr[FILL_LAUNCH_BITS-1:0]] <= {launch_issue_queue, launch_issue_size_m1, {1'b0, launch_issue_count_m1} + 13'd1, launch_issue_dwords};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      launch_write_ptr <= '0;
    end else if (launch_issue_valid) begin
      launch_write_ptr <= launch_write_ptr + 1'b1;
    end
  end

  // a planned line waiting for its R beat, with the unpacker cycles it takes
  typedef struct packed {
    logic [3:0]                 slots;
    logic                       extra_valid;
    logic [3:0]                 extra_slots;
    logic [3:0]                 dwords;
    logic                       last;
    logic [FILL_BURST_BITS-1:0] burst;
    logic [FILL_LAUNCH_BITS:0]  launch;
    plan_t                      next;
  } ahead_t;

  // planner registers
  plan_t           tail;
  logic [7:0][7:0] tail_divide;
  logic            tail_divided;
  plan_t           committed;
  ahead_t          ahead [2];
  logic [1:0]      ahead_valid;
  logic            held_pending;
  logic [3:0]      held_pending_slots;
  logic [11:0]     horizon;

  // Whole records and the dwords left over when a line has `space` dwords from a record start.
  // Records longer than 8 dwords never end twice in a line.
  function automatic logic [7:0] divide_space(input logic [3:0] space, input logic [5:0] size_m1);
    logic [3:0] size;
    logic [3:0] whole;
    logic [3:0] remainder;
    size = {1'b0, size_m1[2:0]} + 4'd1;
    whole = 4'd0;
    for (int j = 1; j <= 8; j++) begin
      if (8'(j) * {4'd0, size} <= {4'd0, space}) begin
        whole = 4'(j);
      end
    end
    remainder = space - 4'(whole * size);
    if (size_m1[5:3] != 3'd0) begin
      whole = 4'd0;
      remainder = space;
    end
    return {whole, remainder};
  endfunction

  function automatic logic [8:0][7:0] divide_table(input logic [5:0] size_m1);
    for (int k = 0; k <= 8; k++) begin
      divide_table[k] = divide_space(4'(k), size_m1);
    end
  endfunction

  // The divide for the next item is done a cycle early for each lane the item could start at, so
  // the step from one item to the next only selects a result. The table for the record size is
  // formed first and the line size, which is known late, only shifts it.
  function automatic logic [7:0][7:0] divide_lanes(input logic [3:0] dwords, input logic [8:0][7:0] table_by_space);
    for (int p = 0; p < 8; p++) begin
      divide_lanes[p] = '0;
      for (int d = 1; d <= 8; d++) begin
        if (dwords == 4'(d) && d > p) begin
          divide_lanes[p] = table_by_space[d - p];
        end
      end
    end
  endfunction

  // size of a burst line: the last line of a burst may be partial
  function automatic logic [4:0] line_shape(input logic [4:0] line, input burst_shape_t entry);
    return line == entry.len ? {1'b1, entry.last_dwords} : {1'b0, 4'd8};
  endfunction

  // line sizes next to the planner position
  burst_shape_t             here_entry;
  burst_shape_t             after_entry;
  logic [FILL_BURST_BITS:0] after_ptr;
  logic                     here_known;
  logic                     after_known;
  logic [4:0]               here_shape;
  logic [4:0]               same_shape;
  logic [4:0]               after_shape;

  assign after_ptr = tail.burst_ptr + 1'b1;
  assign here_entry = burst_shape[tail.burst_ptr[FILL_BURST_BITS-1:0]];
  assign after_entry = burst_shape[after_ptr[FILL_BURST_BITS-1:0]];
  assign here_known = tail.burst_ptr != burst_write_ptr;
  assign after_known = after_ptr != burst_write_ptr;
  assign here_shape = line_shape(tail.burst_line, here_entry);
  assign same_shape = line_shape(tail.burst_line + 5'd1, here_entry);
  assign after_shape = line_shape(5'd0, after_entry);

  // next item
  launch_t    tail_launch;
  logic       launch_in;
  logic       item_valid;
  logic       item_held;
  logic [3:0] item_slots;
  logic       item_ends;
  logic [3:0] item_stop;
  plan_t      item_next;

  assign tail_launch = launch_entry[tail.launch_ptr[FILL_LAUNCH_BITS-1:0]];
  assign launch_in = tail.launch_ptr != launch_write_ptr;
  assign item_valid = tail.active && tail_divided && (tail.held_next || tail.line_known);
  assign item_held = tail.held_next;

  always_comb begin
    logic [1:0]  item_queue;
    logic [6:0]  size;
    logic [12:0] records;
    logic [5:0]  record_left;
    logic [2:0]  beat_fill;
    logic [3:0]  dwords;
    logic [3:0]  first_end;
    logic [2:0]  position;
    logic        past_end;
    logic        at_end;
    logic [7:0]  divided;
    logic [3:0]  whole;
    logic [3:0]  remainder;
    logic [3:0]  leading;
    logic [3:0]  room;
    logic [3:0]  launch_stop;
    logic        launch_ends;
    logic        first;
    logic        started;
    logic [4:0]  records_low;
    logic [8:0]  records_high_less;

    item_queue = tail.queue_id;
    size = {1'b0, tail.size_m1} + 7'd1;
    records = tail.records;
    record_left = tail.record_left;
    beat_fill = tail.beat_fill;
    dwords = tail.line_dwords;

    // where the record in progress ends, relative to this line
    first_end = 4'd8 - {1'b0, beat_fill};
    position = tail.held_first | record_left[2:0];
    past_end = record_left[5:3] != 3'd0 || {1'b0, position} >= dwords;
    at_end = !item_held && record_left == 6'(dwords);
    divided = tail_divide[position];
    whole = divided[7:4];
    remainder = divided[3:0];

    // The launch end is found from its dword count, which keeps the record count and the
    // divide out of the loop from one item to the next.
    room = dwords - {1'b0, tail.held_first};
    launch_ends = tail.launch_left[18:4] == '0 && tail.launch_left[3:0] <= room;
    launch_stop = {1'b0, tail.held_first} + tail.launch_left[3:0];
    first = beat_fill == 3'd0 && record_left == 6'd0 && whole == 4'd0;
    item_ends = launch_ends;
    item_stop = launch_stop;

    if (beat_fill != 3'd0) begin
      leading = 7'(record_left) + 7'(beat_fill) > 7'd8 ? 4'd2 : 4'd1;
    end else begin
      leading = record_left != 6'd0 ? 4'd1 : 4'd0;
    end

    // records left after the ones started here, low part first
    started = remainder != 4'd0;
    records_low = {1'b0, records[3:0]} - {1'b0, whole} - 5'(started);
    records_high_less = records[12:4] - 9'd1;

    item_next = tail;
    if (item_held) begin
      item_next.held_next = 1'b0;
      item_next.held_first = 3'd0;
      item_next.held_valid[item_queue] = 1'b0;
      item_next.line_known = here_known;
      item_next.line_dwords = here_shape[3:0];
      item_next.line_last = here_shape[4];
    end else if (tail.line_last) begin
      item_next.burst_ptr = after_ptr;
      item_next.burst_line = 5'd0;
      item_next.line_known = after_known;
      item_next.line_dwords = after_shape[3:0];
      item_next.line_last = after_shape[4];
    end else begin
      item_next.burst_line = tail.burst_line + 5'd1;
      item_next.line_dwords = same_shape[3:0];
      item_next.line_last = same_shape[4];
    end

    item_next.launch_left = tail.launch_left - 19'(room);
    if (launch_ends) begin
      item_slots = leading + records[3:0];
      item_next.records = '0;
      item_next.record_left = 6'd0;
      item_next.beat_fill = 3'd0;
      if (launch_stop < dwords) begin
        item_next.held_valid[item_queue] = 1'b1;
        item_next.held_start[item_queue] = launch_stop[2:0];
        item_next.held_dwords[item_queue] = dwords;
      end
    end else if (past_end) begin
      // the record in progress reaches the end of the line
      item_next.record_left = record_left - 6'(dwords);
      if (beat_fill != 3'd0 && first_end >= dwords) begin
        item_slots = 4'd1;
        item_next.beat_fill = 3'd0;
      end else if (beat_fill != 3'd0 && at_end) begin
        item_slots = 4'd2;
        item_next.beat_fill = 3'd0;
      end else if (beat_fill != 3'd0) begin
        item_slots = 4'd1;
        item_next.beat_fill = 3'(dwords - first_end);
      end else begin
        item_slots = 4'd1;
        item_next.beat_fill = 3'd0;
      end
    end else begin
      item_next.records = {records_low[4] ? records_high_less : records[12:4], records_low[3:0]};
      if (!started) begin
        // records end exactly at the end of the line
        item_slots = leading + whole;
        item_next.record_left = 6'd0;
        item_next.beat_fill = 3'd0;
      end else begin
        // The last record started here runs into the next line. Its first beat is cut at the end
        // of an R line read in the same cycle. A held line is already in its queue's register.
        item_slots = leading + whole + ((remainder == 4'd8 || (first && !item_held)) ? 4'd1 : 4'd0);
        item_next.record_left = 6'(size - 7'(remainder));
        item_next.beat_fill = (remainder == 4'd8 || (first && !item_held)) ? 3'd0 : remainder[2:0];
      end
    end
    if (launch_ends) begin
      item_next.active = 1'b0;
    end
  end

  // divide tables for the record sizes of this launch and the next
  logic [8:0][7:0] tail_table;
  logic [8:0][7:0] launch_table;

  assign tail_table = divide_table(tail.size_m1);
  assign launch_table = divide_table(tail_launch.size_m1);

  // launch switch
  // A line that ends the launch also loads the next listed launch, and plans that launch's held
  // line in the same step when the launch goes on past it. The held line's inputs are all
  // registers, so this runs beside the line item instead of after it.
  logic       switch_item;
  logic       switch_fold;
  logic [3:0] switch_slots;
  plan_t      switch_next;
  logic [3:0] switch_dwords;

  always_comb begin
    logic [1:0]  next_queue;
    logic        same_queue;
    logic        has_held;
    logic [2:0]  held_first;
    logic [3:0]  room;
    logic        next_ends;
    logic [7:0]  divided;
    logic [3:0]  whole;
    logic [3:0]  remainder;
    logic        started;

    next_queue = tail_launch.queue_id;
    same_queue = next_queue == tail.queue_id;

    // the next launch's held line: the line ending now, or one kept from an earlier launch
    if (same_queue) begin
      has_held = item_stop < tail.line_dwords;
      held_first = item_stop[2:0];
      switch_dwords = tail.line_dwords;
    end else begin
      has_held = tail.held_valid[next_queue];
      held_first = tail.held_start[next_queue];
      switch_dwords = tail.held_dwords[next_queue];
    end
    room = switch_dwords - {1'b0, held_first};
    next_ends = tail_launch.dwords[18:4] == '0 && tail_launch.dwords[3:0] <= room;
    divided = launch_table[room];
    whole = divided[7:4];
    remainder = divided[3:0];
    started = remainder != 4'd0;

    switch_item = !item_held && item_ends && launch_in;
    switch_fold = has_held && !next_ends;

    if (!started) begin
      switch_slots = whole;
    end else begin
      switch_slots = whole + (remainder == 4'd8 ? 4'd1 : 4'd0);
    end

    switch_next = item_next;
    switch_next.launch_ptr = tail.launch_ptr + 1'b1;
    switch_next.active = 1'b1;
    switch_next.queue_id = next_queue;
    switch_next.size_m1 = tail_launch.size_m1;
    switch_next.records = tail_launch.count;
    switch_next.launch_left = tail_launch.dwords;
    if (switch_fold) begin
      switch_next.held_valid[next_queue] = 1'b0;
      switch_next.launch_left = tail_launch.dwords - 19'(room);
      switch_next.records = tail_launch.count - 13'(whole) - 13'(started);
      switch_next.record_left = started ? 6'(7'(tail_launch.size_m1) + 7'd1 - 7'(remainder)) : 6'd0;
      switch_next.beat_fill = (started && remainder != 4'd8) ? remainder[2:0] : 3'd0;
    end else if (has_held) begin
      // the next launch ends inside its held line too, which is then an item of its own
      switch_next.held_next = 1'b1;
      switch_next.held_first = held_first;
      switch_next.line_dwords = switch_dwords;
    end
  end

  // R handshake and split grant
  // The beat taken on R is planned from the cycle after, so axi_rvalid only loads the intake.
  logic r_take;
  logic grant_last;
  logic intake_valid;

  assign r_take = axi_rvalid && axi_rready;
  assign split_grant = starve && !axi_rready && !intake_valid && !grant_last;

  // planned lines after the one taken last cycle leaves
  ahead_t     shifted [2];
  logic [1:0] shifted_valid;
  logic       item_line;
  logic       item_push;
  logic       held_alone;
  logic       held_fold;
  logic       item_used;
  logic       fold_slot;

  assign shifted[0] = intake_valid ? ahead[1] : ahead[0];
  assign shifted[1] = ahead[1];
  assign shifted_valid = intake_valid ? {1'b0, ahead_valid[1]} : ahead_valid;

  assign item_line = item_valid && !item_held;
  assign item_push = item_line && !shifted_valid[1];
  assign fold_slot = shifted_valid[1];
  assign held_alone = item_valid && item_held && !shifted_valid[0];
  assign held_fold = item_valid && item_held && shifted_valid[0] && !shifted[fold_slot].extra_valid;
  assign item_used = item_push || held_alone || held_fold;

  // divide for the item after this cycle's update
  logic [3:0]      divide_dwords;
  logic [8:0][7:0] divide_by_space;

  always_comb begin
    divide_by_space = tail_table;
    if (item_used && item_held) begin
      divide_dwords = here_shape[3:0];
    end else if (item_used && switch_item && switch_next.held_next) begin
      divide_dwords = switch_dwords;
      divide_by_space = launch_table;
    end else if (item_used) begin
      divide_dwords = tail.line_last ? after_shape[3:0] : same_shape[3:0];
      if (switch_item) begin
        divide_by_space = launch_table;
      end
    end else if (!tail.active && launch_in) begin
      divide_dwords = tail.held_valid[tail_launch.queue_id] ? tail.held_dwords[tail_launch.queue_id] : tail.line_dwords;
      divide_by_space = launch_table;
    end else if (!tail.line_known && !tail.held_next) begin
      divide_dwords = here_shape[3:0];
    end else begin
      divide_dwords = tail.line_dwords;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_divide <= '0;
      tail_divided <= 1'b0;
    end else begin
      tail_divide <= divide_lanes(divide_dwords, divide_by_space);
      tail_divided <= !split_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= '0;
      committed <= '0;
      ahead_valid <= '0;
      for (int i = 0; i < 2; i++) begin
        ahead[i] <= '0;
      end
      held_pending <= 1'b0;
      held_pending_slots <= '0;
      grant_last <= 1'b0;
    end else begin
      grant_last <= split_grant;
      held_pending <= !split_grant && held_alone;
      held_pending_slots <= item_slots;

      if (split_grant) begin
        // the unpacker cuts the record at the end of its window line
        tail <= committed;
        tail.beat_fill <= 3'd0;
        committed.beat_fill <= 3'd0;
        ahead_valid <= '0;
      end else begin
        if (item_used && switch_item) begin
          tail <= switch_next;
        end else if (item_used) begin
          tail <= item_next;
        end else if (!tail.active && launch_in) begin
          tail.launch_ptr <= tail.launch_ptr + 1'b1;
          tail.active <= 1'b1;
          tail.queue_id <= tail_launch.queue_id;
          tail.size_m1 <= tail_launch.size_m1;
          tail.records <= tail_launch.count;
          tail.launch_left <= tail_launch.dwords;
          if (tail.held_valid[tail_launch.queue_id]) begin
            tail.held_next <= 1'b1;
            tail.held_first <= tail.held_start[tail_launch.queue_id];
            tail.line_dwords <= tail.held_dwords[tail_launch.queue_id];
          end
        end else if (!tail.line_known && !tail.held_next) begin
          tail.line_known <= here_known;
          tail.line_dwords <= here_shape[3:0];
          tail.line_last <= here_shape[4];
        end

        if (held_alone) begin
          committed <= item_next;
        end else if (intake_valid) begin
          committed <= ahead[0].next;
        end

        for (int i = 0; i < 2; i++) begin
          ahead[i] <= shifted[i];
        end
        ahead_valid <= shifted_valid;
        if (item_push) begin
          ahead[shifted_valid[0]].slots <= item_slots;
          ahead[shifted_valid[0]].extra_valid <= switch_item && switch_fold;
          ahead[shifted_valid[0]].extra_slots <= switch_slots;
          ahead[shifted_valid[0]].dwords <= tail.line_dwords;
          ahead[shifted_valid[0]].last <= tail.line_last;
          ahead[shifted_valid[0]].burst <= tail.burst_ptr[FILL_BURST_BITS-1:0];
          ahead[shifted_valid[0]].launch <= tail.launch_ptr - 1'b1;
          ahead[shifted_valid[0]].next <= switch_item ? switch_next : item_next;
          ahead_valid[shifted_valid[0]] <= 1'b1;
        end else if (held_fold) begin
          // a held line right behind a planned line is counted with that line
          ahead[fold_slot].extra_valid <= 1'b1;
          ahead[fold_slot].extra_slots <= item_slots;
          ahead[fold_slot].next <= item_next;
        end
      end
    end
  end

  // latency horizon: cycles from now until a new beat could next leave the unpacker
  // A held line is added only when no line is planned, so it never comes in the same cycle as a
  // taken line. Every check compares the horizon with a limit worked out from registers, and
  // fill_ready, which arrives late, only picks one of two results. Twelve bits cover a full ring:
  // 128 lines of at most 15 + 15 planned cycles each.
  logic [11:0] horizon_floor;
  logic [11:0] horizon_add;
  logic [11:0] horizon_raised;
  logic [11:0] horizon_kept;
  logic [11:0] horizon_spent;
  logic [11:0] horizon_next;
  logic [11:0] candidate_floor;
  logic [11:0] candidate_add;
  logic        candidate_in_time;

  assign horizon_floor = intake_valid ? TAKEN_FIRST_BEAT : (held_pending ? HELD_FIRST_BEAT : 12'd0);
  assign horizon_add = intake_valid ? 12'(ahead[0].slots) + (ahead[0].extra_valid ? 12'(ahead[0].extra_slots) : 12'd0)
                                    : (held_pending ? 12'(held_pending_slots) : 12'd0);
  assign horizon_raised = (horizon > horizon_floor ? horizon : horizon_floor) + horizon_add;

  // A split cuts a planned straddling beat in two, and the head left in the window was never
  // counted, so the grant adds its cycle after this cycle's step. It matters when a consumer
  // stall holds the cut back while lines are accepted.
  always_comb begin
    if (split_grant) begin
      horizon_kept = horizon_raised + 12'd1;
      horizon_spent = horizon_raised != 12'd0 ? horizon_raised : 12'd1;
    end else begin
      horizon_kept = horizon_raised;
      horizon_spent = horizon_raised != 12'd0 ? horizon_raised - 12'd1 : 12'd0;
    end
  end

  assign horizon_next = fill_ready ? horizon_spent : horizon_kept;

  assign candidate_floor = axi_rready ? LINE_FIRST_BEAT : 12'd0;
  assign candidate_add = axi_rready ? 12'(shifted[0].slots) + (shifted[0].extra_valid ? 12'(shifted[0].extra_slots) : 12'd0) : 12'd0;

  // The bound counts a line only when fill_ready was high the cycle before its handshake, so the
  // check is needed only with fill_ready high now.
  always_comb begin
    logic signed [13:0] limit;
    limit = 14'(LATENCY_BOUND) + 14'd1 - 14'(horizon_add) - 14'(candidate_add);
    candidate_in_time = limit >= 0 && 14'(horizon) <= limit
                     && 14'(horizon_floor) + 14'(horizon_add) + 14'(candidate_add) <= 14'(LATENCY_BOUND) + 14'd1
                     && 14'(candidate_floor) + 14'(candidate_add) <= 14'(LATENCY_BOUND) + 14'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      horizon <= '0;
    end else begin
      horizon <= horizon_next;
    end
  end

  // launches delivered
  // The unpacker reports each launch end a cycle after its last beat, which reaches the port a cycle
  // later still, so the count with this cycle's report never runs behind the port's head launch.
  logic [FILL_LAUNCH_BITS:0] launches_done;
  logic [FILL_LAUNCH_BITS:0] head_launch;
  logic [FILL_LAUNCH_BITS:0] line_launch;
  logic                      line_uncounted;

  always_ff @(posedge clk) begin
    if (reset) begin
      launches_done <= '0;
    end else if (launch_done) begin
      launches_done <= launches_done + 1'b1;
    end
  end

  assign head_launch = launches_done + (FILL_LAUNCH_BITS + 1)'(launch_done);

  // With no line planned ahead, take the launch from the tail: the line planned now is the next on
  // R, and the empty slot still holds an older line's launch.
  assign line_launch = shifted_valid[0] ? shifted[0].launch : tail.launch_ptr - 1'b1;
  assign line_uncounted = line_launch != head_launch;

  // R intake at the east edge
  logic                       intake_clock;
  logic [LINE_BITS-1:0]       intake_data;
  logic [LINE_INDEX_BITS-1:0] intake_index;
  logic                       intake_bad;
  logic                       intake_rlast;
  logic [3:0]                 intake_dwords;
  logic                       intake_last;
  logic [FILL_BURST_BITS-1:0] intake_burst;

  // Enabled by the registered axi_rready alone, to keep axi_rvalid out of a
  // gate enable. A load without a beat leaves intake_valid low.
  rpe_clock_gate u_intake_gate (
    .clk        (clk),
    .enable     (reset || axi_rready),
    .test_enable(scan_en),
    .gated_clk  (intake_clock)
  );

  always_ff @(posedge intake_clock) begin
    intake_data <= axi_rdata;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      intake_valid <= 1'b0;
      intake_bad <= 1'b0;
      intake_rlast <= 1'b0;
    end else begin
      intake_valid <= r_take;
      intake_bad <= resp_is_error(axi_rresp);
      intake_rlast <= axi_rlast;
    end
  end

  assign intake_index = order_write_ptr[LINE_INDEX_BITS-1:0];
  assign intake_dwords = ahead[0].dwords;
  assign intake_last = ahead[0].last;
  assign intake_burst = ahead[0].burst;

  assign line_pending = intake_valid;

  // line write and checks
  burst_info_t intake_entry;
  logic        intake_error;
  logic        rlast_wrong;

  assign intake_entry = burst_info[intake_burst];
  assign rlast_wrong = intake_rlast != intake_last;
  assign intake_error = intake_bad || rlast_wrong || intake_entry.error;

  for (genvar b = 0; b < 4; b++) begin : bank
    rpe_sram_2p_128x64 u_sram (
      .clk          (clk),
      .write_enable (intake_valid),
      .write_address(intake_index),
      .write_data   (intake_data[64*b +: 64]),
      .read_enable  (read_enable),
      .read_address (read_index),
      .read_data    (read_data[64*b +: 64])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      burst_done <= 1'b0;
      slot_release_valid <= 1'b0;
      slot_release_desc <= '0;
      read_error_valid <= 1'b0;
      read_error_desc <= '0;
    end else begin
      burst_done <= intake_valid && intake_last;
      slot_release_valid <= intake_valid && intake_last && intake_entry.page_done;
      slot_release_desc <= intake_entry.desc;
      read_error_valid <= intake_valid && (intake_bad || rlast_wrong);
      read_error_desc <= intake_entry.desc;
    end
  end

  // arrival order
  // Lines take the ring's positions in arrival order and the unpacker gives them back in the same
  // order, because it holds at most one of them and moves a kept line into a register. The
  // descriptor manager reserves a line for every beat of a read, so the ring never overruns.
  // The two oldest lines sit in registers. line_pop arrives too late from the west band to move
  // them in the same cycle, so it is registered and applied a cycle later, and until then the
  // unpacker is shown the second line instead of the first. It never pops twice before a pop is
  // applied, so two lines in registers always cover the line it sees.
  logic [3:0]                 order_dwords [POOL_LINES];
  logic [POOL_LINES-1:0]      order_error;
  logic [LINE_INDEX_BITS:0]   order_write_ptr;
  logic [LINE_INDEX_BITS:0]   order_read_ptr;
  logic                       order_waiting;
  logic                       next_valid;
  logic [LINE_INDEX_BITS-1:0] next_index;
  logic [3:0]                 next_dwords;
  logic                       next_error;

  // the line that fills a free head register: the oldest listed, else the one written now
  assign order_waiting = order_write_ptr != order_read_ptr;
  assign next_valid = order_waiting || intake_valid;
  assign next_index = order_read_ptr[LINE_INDEX_BITS-1:0];
  assign next_dwords = order_waiting ? order_dwords[next_index] : intake_dwords;
  assign next_error = order_waiting ? order_error[next_index] : intake_error;

  always_ff @(posedge clk) begin
    if (intake_valid) begin
      order_dwords[intake_index] <= intake_dwords;
      order_error[intake_index] <= intake_error;
    end
  end

  // head registers
  // The line the unpacker sees is marked by a one-hot pair that is cleared when it sees none, so
  // line_valid and line_dwords leave through one gate from lightly loaded flops. Forming the pair
  // puts a single AND gate between line_pop and its registers.
  logic                       pop_taken;
  logic                       first_shown;
  logic                       second_shown;
  logic [1:0]                 head_valid;
  logic [1:0]                 head_valid_next;
  logic [LINE_INDEX_BITS-1:0] head_index [2];
  logic [3:0]                 head_dwords [2];
  logic [1:0]                 head_error;
  logic [1:0]                 kept_valid;
  logic                       head_fill;
  logic                       fill_slot;

  assign kept_valid = pop_taken ? {1'b0, head_valid[1]} : head_valid;
  assign head_fill = !kept_valid[1] && next_valid;
  assign fill_slot = kept_valid[0];
  assign head_valid_next = kept_valid | (head_fill ? (fill_slot ? 2'b10 : 2'b01) : 2'b00);

  always_ff @(posedge clk) begin
    if (reset) begin
      order_write_ptr <= '0;
      order_read_ptr <= '0;
      pop_taken <= 1'b0;
      first_shown <= 1'b0;
      second_shown <= 1'b0;
      head_valid <= '0;
      head_error <= '0;
      for (int i = 0; i < 2; i++) begin
        head_index[i] <= '0;
        head_dwords[i] <= '0;
      end
    end else begin
      pop_taken <= line_pop;
      first_shown <= !line_pop && head_valid_next[0];
      second_shown <= line_pop && head_valid_next[1];

      if (intake_valid) begin
        order_write_ptr <= order_write_ptr + 1'b1;
      end

      if (pop_taken) begin
        head_index[0] <= head_index[1];
        head_dwords[0] <= head_dwords[1];
        head_error[0] <= head_error[1];
      end

      if (head_fill) begin
        order_read_ptr <= order_read_ptr + 1'b1;
        head_index[fill_slot] <= next_index;
        head_dwords[fill_slot] <= next_dwords;
        head_error[fill_slot] <= next_error;
      end

      head_valid <= head_valid_next;
    end
  end

  // line seen by the unpacker
  assign line_valid = first_shown || second_shown;
  assign line_dwords = ({4{first_shown}} & head_dwords[0]) | ({4{second_shown}} & head_dwords[1]);
  assign line_index = pop_taken ? head_index[1] : head_index[0];
  assign line_error = pop_taken ? head_error[1] : head_error[0];

  // R acceptance
  // With axi_rready high a beat may be taken now, so the next beat needs the plan after it. A line
  // that the bound cannot count, because fill_ready is low now or its launch is not yet the one
  // being delivered, is taken whenever the plan allows. Lines are numbered in launch order, so
  // once the next line is uncounted so is the one after it.
  logic planned;

  assign planned = axi_rready ? shifted_valid[0] && (shifted_valid[1] || item_line) : shifted_valid[0] || item_line;

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= planned && (!fill_ready || line_uncounted || candidate_in_time) && !starve && !split_grant;
    end
  end

endmodule
