// The descriptor manager keeps the state of every page (descriptor = queue x 64 + ring slot), each
// queue's ring pointers and the launch table. Its prefetcher takes launches in arrival order,
// walks the launch's queue stream page by page from the queue's fill cursor, and issues one read
// burst for the lines of each page that hold the launch's records, as soon as the page is written.
// Each burst is announced to fill staging when its AR is taken, and each launch to fill staging
// and the unpacker before its first burst.
module rpe_desc_mgr
  import rpe_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  input  logic [3:0][PAGE_ADDR_BITS-1:0]    cfg_ring_base,
  input  logic [3:0][SIZE_FIELD_BITS-1:0]   cfg_ring_size_m1,
  input  logic [3:0][SIZE_FIELD_BITS-1:0]   cfg_record_size_m1,
  input  logic                              cfg_valid,
  input  logic [3:0]                        cfg_ring_reset,
  output logic [3:0]                        queue_busy,
  output logic [3:0]                        queue_open,
  output logic [3:0][6:0]                   queue_pages,

  input  logic                              launch_valid,
  output logic                              launch_ready,
  input  logic [63:0]                       launch_data,

  output logic [3:0]                        slot_free,
  output logic [3:0][SLOT_BITS-1:0]         open_slot,
  output logic [3:0]                        close_request,
  input  logic                              page_open_valid,
  input  logic [1:0]                        page_open_queue,
  input  logic                              page_close_valid,
  input  logic [1:0]                        page_close_queue,
  input  logic [8:0]                        page_close_dwords,
  input  logic                              record_done_valid,
  input  logic [1:0]                        record_done_queue,
  input  logic                              page_writing_valid,
  input  logic [DESC_BITS-1:0]              page_writing_desc,
  input  logic                              bdone_valid,
  input  logic [DESC_BITS-1:0]              bdone_desc,
  input  logic                              bdone_error,

  output logic                              rd_req_valid,
  output logic [ADDR_BITS-1:0]              rd_req_addr,
  output logic [7:0]                        rd_req_len,
  input  logic                              rd_req_taken,

  output logic                              burst_valid,
  output logic [DESC_BITS-1:0]              burst_desc,
  output logic [4:0]                        burst_len,
  output logic [3:0]                        burst_last_dwords,
  output logic                              burst_error,
  output logic                              burst_page_done,
  input  logic                              burst_done,
  input  logic                              slot_release_valid,
  input  logic [DESC_BITS-1:0]              slot_release_desc,
  input  logic [1:0]                        line_free_valid,

  output logic                              launch_issue_valid,
  output logic [1:0]                        launch_issue_queue,
  output logic [TAG_BITS-1:0]               launch_issue_tag,
  output logic [LAUNCH_COUNT_BITS-1:0]      launch_issue_count_m1,
  output logic [SIZE_FIELD_BITS-1:0]        launch_issue_size_m1,
  output logic [18:0]                       launch_issue_dwords,
  input  logic                              launch_done
);

  localparam int DESCS = 256;
  localparam int TABLE_LAUNCHES = 128;

  typedef enum logic [3:0] {
    WALK_IDLE,
    WALK_SIZE,
    WALK_WAIT,
    WALK_PREFIX,
    WALK_READ,
    WALK_COUNT,
    WALK_PLAN,
    WALK_LINES,
    WALK_ISSUE
  } walk_t;

  // page events, one-hot by descriptor
  logic [DESCS-1:0] open_hot;
  logic [DESCS-1:0] close_hot;
  logic [DESCS-1:0] writing_hot;
  logic [DESCS-1:0] bdone_hot;
  logic [DESCS-1:0] reading_hot;
  logic [DESCS-1:0] release_hot;

  logic [3:0][SLOT_BITS-1:0] write_slot;
  logic [DESC_BITS-1:0]      open_desc;
  logic [DESC_BITS-1:0]      close_desc;
  logic                      mark_reading;
  logic [DESC_BITS-1:0]      reading_desc;

  assign open_desc = {page_open_queue, write_slot[page_open_queue]};
  assign close_desc = {page_close_queue, open_slot[page_close_queue]};

  // The AW handshake comes late from the east port, so it is registered before it is decoded
  // to the descriptors and a page turns WRITING a cycle after its AW. Its tracker entry is taken
  // in the AW cycle itself, so any read issued once the page is WRITING is compared with it, and
  // its B response reaches the descriptors three cycles after the AW at the earliest.
  logic                 writing_valid;
  logic [DESC_BITS-1:0] writing_desc;

  always_ff @(posedge clk) begin
    if (reset) begin
      writing_valid <= 1'b0;
      writing_desc <= '0;
    end else begin
      writing_valid <= page_writing_valid;
      writing_desc <= page_writing_desc;
    end
  end

  assign open_hot = DESCS'(page_open_valid) << open_desc;
  assign close_hot = DESCS'(page_close_valid) << close_desc;
  assign writing_hot = DESCS'(writing_valid) << writing_desc;
  assign bdone_hot = DESCS'(bdone_valid) << bdone_desc;
  assign reading_hot = DESCS'(mark_reading) << reading_desc;
  assign release_hot = DESCS'(slot_release_valid) << slot_release_desc;

  // descriptor state and error bits
  desc_state_t      state [DESCS];
  logic [DESCS-1:0] page_error;

  // A page read while still writing stays READING when its B response arrives.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int d = 0; d < DESCS; d++) begin
        state[d] <= DESC_FREE;
      end
      page_error <= '0;
    end else begin
      for (int d = 0; d < DESCS; d++) begin
        if (open_hot[d]) begin
          state[d] <= DESC_OPEN;
        end else if (close_hot[d]) begin
          state[d] <= DESC_CLOSED;
        end else if (writing_hot[d]) begin
          state[d] <= DESC_WRITING;
        end else if (reading_hot[d]) begin
          state[d] <= DESC_READING;
        end else if (bdone_hot[d] && state[d] == DESC_WRITING) begin
          state[d] <= DESC_RESIDENT;
        end else if (release_hot[d]) begin
          state[d] <= DESC_FREE;
        end

        if (open_hot[d]) begin
          page_error[d] <= 1'b0;
        end else if (bdone_hot[d] && bdone_error) begin
          page_error[d] <= 1'b1;
        end
      end
    end
  end

  // ring pointers
  logic [3:0][SLOT_BITS-1:0] read_slot;
  logic [3:0][8:0]           read_offset;
  logic [3:0][2:0]           prefix;
  logic [3:0]                page_open_flag;

  function automatic logic [SLOT_BITS-1:0] slot_after(input logic [SLOT_BITS-1:0] slot, input logic [SIZE_FIELD_BITS-1:0] size_m1);
    return slot == size_m1 ? '0 : slot + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= '0;
      open_slot <= '0;
      page_open_flag <= '0;
      queue_pages <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (cfg_ring_reset[q]) begin
          write_slot[q] <= '0;
        end else if (page_open_valid && page_open_queue == 2'(q)) begin
          write_slot[q] <= slot_after(write_slot[q], cfg_ring_size_m1[q]);
          open_slot[q] <= write_slot[q];
        end

        // a full page can close and its successor open in the same cycle
        if (page_open_valid && page_open_queue == 2'(q)) begin
          page_open_flag[q] <= 1'b1;
        end else if (page_close_valid && page_close_queue == 2'(q)) begin
          page_open_flag[q] <= 1'b0;
        end

        if (page_open_valid && page_open_queue == 2'(q) && !(slot_release_valid && slot_release_desc[7:6] == 2'(q))) begin
          queue_pages[q] <= queue_pages[q] + 7'd1;
        end else if (!(page_open_valid && page_open_queue == 2'(q)) && slot_release_valid && slot_release_desc[7:6] == 2'(q)) begin
          queue_pages[q] <= queue_pages[q] - 7'd1;
        end
      end
    end
  end

  // queue status
  // A queue also counts as busy while its head launch has been issued to the fill side, so that a
  // record size write cannot change the framing of a launch that is partly delivered.
  logic [DESCS-1:0] free_map;
  logic [3:0]       launch_active;

  always_comb begin
    for (int d = 0; d < DESCS; d++) begin
      free_map[d] = state[d] == DESC_FREE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_free <= '0;
      queue_busy <= '0;
      queue_open <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        slot_free[q] <= free_map[{2'(q), write_slot[q]}];
        queue_busy[q] <= queue_pages[q] != 7'd0 || prefix[q] != 3'd0 || launch_active[q];
        queue_open[q] <= page_open_flag[q];
      end
    end
  end

  // launch intake
  logic                         intake_valid;
  logic [1:0]                   intake_queue;
  logic [TAG_BITS-1:0]          intake_tag;
  logic [LAUNCH_COUNT_BITS-1:0] intake_count_m1;

  always_ff @(posedge clk) begin
    if (reset) begin
      intake_valid <= 1'b0;
      intake_queue <= '0;
      intake_tag <= '0;
      intake_count_m1 <= '0;
    end else begin
      intake_valid <= launch_valid && launch_ready;
      intake_queue <= launch_data[1:0];
      intake_tag <= launch_data[15:8];
      intake_count_m1 <= launch_data[27:16];
    end
  end

  logic unused_launch_bits;
  assign unused_launch_bits = ^{launch_data[63:28], launch_data[7:2]};

  // launch table
  // The table has one port. A launch is written the cycle after it is taken, and a read that
  // finds the port busy drops launch_ready for a cycle so that it cannot be starved.
  logic [7:0]  table_write_ptr;
  logic [7:0]  table_read_ptr;
  logic [7:0]  table_count;
  logic        table_read;
  logic        table_read_done;
  logic        read_wanted;
  logic [63:0] table_read_data;
  logic        next_valid;
  logic [1:0]                   next_queue;
  logic [TAG_BITS-1:0]          next_tag;
  logic [LAUNCH_COUNT_BITS-1:0] next_count_m1;
  logic        head_valid;
  logic        head_finish;
  logic        head_load;
  logic [1:0]  head_queue;

  assign table_count = table_write_ptr - table_read_ptr;
  assign read_wanted = table_count != 8'd0 && !next_valid && !table_read_done;
  assign table_read = read_wanted && !intake_valid;

  rpe_sram_1p_128x64 launch_table (
    .clk         (clk),
    .enable      (intake_valid || table_read),
    .write_enable(intake_valid),
    .address     (intake_valid ? table_write_ptr[6:0] : table_read_ptr[6:0]),
    .write_data  ({42'd0, intake_count_m1, intake_tag, intake_queue}),
    .read_data   (table_read_data)
  );

  logic unused_table_bits;
  assign unused_table_bits = ^table_read_data[63:22];

  always_ff @(posedge clk) begin
    if (reset) begin
      table_write_ptr <= '0;
      table_read_ptr <= '0;
      table_read_done <= 1'b0;
      launch_ready <= 1'b0;
    end else begin
      if (intake_valid) begin
        table_write_ptr <= table_write_ptr + 8'd1;
      end
      if (table_read) begin
        table_read_ptr <= table_read_ptr + 8'd1;
      end
      table_read_done <= table_read;
      launch_ready <= cfg_valid
                   && 9'(table_count) + 9'(intake_valid) <= 9'(TABLE_LAUNCHES - 2)
                   && !(read_wanted && !table_read);
    end
  end

  assign head_load = next_valid && (!head_valid || head_finish);

  // The next launch's record size is taken when it is read from the table, and the walk checks
  // it again before the first read like any other.
  logic [12:0]                next_records;
  logic [6:0]                 next_record_size;
  logic [SIZE_FIELD_BITS-1:0] next_size_m1;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
      next_queue <= '0;
      next_tag <= '0;
      next_count_m1 <= '0;
      next_records <= '0;
      next_record_size <= '0;
      next_size_m1 <= '0;
    end else begin
      if (table_read_done) begin
        next_valid <= 1'b1;
        next_queue <= table_read_data[1:0];
        next_tag <= table_read_data[9:2];
        next_count_m1 <= table_read_data[21:10];
        next_records <= {1'b0, table_read_data[21:10]} + 13'd1;
        next_record_size <= {1'b0, cfg_record_size_m1[table_read_data[1:0]]} + 7'd1;
        next_size_m1 <= cfg_record_size_m1[table_read_data[1:0]];
      end else if (head_load) begin
        next_valid <= 1'b0;
      end
    end
  end

  // records received and not yet given to a launch; negative while a launch waits for records
  // A launch's records are taken off a cycle after it becomes the head, so the walk's first
  // waiting cycle does not look at the backlog.
  logic [3:0][15:0]             backlog;
  logic [3:0]                   backlog_top;

  for (genvar i = 0; i < QUEUES; i++) begin : backlog_bit
    assign backlog_top[i] = backlog[i][15];
  end
  logic                         claim_valid;
  logic [1:0]                   claim_queue;
  logic [LAUNCH_COUNT_BITS-1:0] claim_count_m1;

  always_ff @(posedge clk) begin
    if (reset) begin
      backlog <= '0;
      claim_valid <= 1'b0;
      claim_queue <= '0;
      claim_count_m1 <= '0;
    end else begin
      claim_valid <= head_load;
      claim_queue <= next_queue;
      claim_count_m1 <= next_count_m1;
      for (int i = 0; i < QUEUES; i++) begin
        // subtracting count_m1 + 1 is adding its complement
        backlog[i] <= backlog[i] + ((claim_valid && claim_queue == 2'(i)) ? {4'hf, ~claim_count_m1} : 16'd0)
                    + 16'(record_done_valid && record_done_queue == 2'(i));
      end
    end
  end

  // head launch
  logic [TAG_BITS-1:0]          head_tag;
  logic [LAUNCH_COUNT_BITS-1:0] head_count_m1;
  logic [SIZE_FIELD_BITS-1:0]   head_size_m1;
  logic                         head_issued;
  logic [18:0]                  total;
  walk_t                        walk;

  assign launch_active = QUEUES'(head_valid && head_issued) << head_queue;

  // walk data
  logic [1:0]                q;
  logic [PAGE_ADDR_BITS-1:0] walk_ring_base;
  logic [SLOT_BITS-1:0]      slot;
  logic [8:0]                offset;
  logic                      cursor_ready;
  logic                      size_changed;
  logic [1:0]                size_wait;

  assign walk_ring_base = cfg_ring_base[q];

  assign q = head_queue;
  assign slot = read_slot[q];

  // each queue's cursor page
  desc_state_t queue_cursor_state [QUEUES];

  always_comb begin
    for (int i = 0; i < QUEUES; i++) begin
      queue_cursor_state[i] = state[{2'(i), read_slot[i]}];
    end
  end

  // the page being planned, fixed while the walk works on it
  logic [SLOT_BITS-1:0] walk_slot;
  logic [DESC_BITS-1:0] walk_desc;
  logic [2:0]           walk_prefix;
  logic                 prefix_covers;

  assign walk_desc = {q, walk_slot};

  // The walk looks at the cursor page's state a cycle late, sampled for the queue that is head in
  // the next cycle. The copy keeps the descriptor it was taken from, and counts only while that is
  // still the cursor, so a cursor that moves in the sampling cycle costs a cycle instead of
  // misleading the walk.
  logic [1:0]           sample_queue;
  desc_state_t          cursor_state_late;
  logic [DESC_BITS-1:0] cursor_desc_late;

  assign sample_queue = head_load ? next_queue : q;

  always_ff @(posedge clk) begin
    if (reset) begin
      cursor_state_late <= DESC_FREE;
      cursor_desc_late <= '0;
    end else begin
      cursor_state_late <= queue_cursor_state[sample_queue];
      cursor_desc_late <= {sample_queue, read_slot[sample_queue]};
    end
  end

  assign cursor_ready = prefix[q] != 3'd0
                     || (cursor_desc_late == {q, slot} && (cursor_state_late == DESC_WRITING || cursor_state_late == DESC_RESIDENT));

  // The size compare is a cycle late too. A configuration write needs an idle queue and holds
  // the packer around it, so the cursor page cannot become ready within a cycle of the change.
  always_ff @(posedge clk) begin
    if (reset) begin
      size_changed <= 1'b0;
    end else if (head_load) begin
      size_changed <= next_size_m1 != cfg_record_size_m1[next_queue];
    end else begin
      size_changed <= head_size_m1 != cfg_record_size_m1[q];
    end
  end

  // total dwords = records x record size: operands, two partial products, then their sum
  // The operands hold the next launch's count and size, so that a head that follows straight on
  // finds its dwords multiplied out. A head whose record size changed while it waited loads its
  // own, and the next launch's come back when that is done.
  logic [12:0] records;
  logic [6:0]  record_size;
  logic        operands_next;
  logic        next_multiplied;
  logic        resize;
  logic [16:0] product_low;
  logic [15:0] product_high;
  logic [18:0] product_total;

  assign resize = walk == WALK_WAIT && cursor_ready && !head_issued && size_changed;

  always_ff @(posedge clk) begin
    if (reset) begin
      records <= '0;
      record_size <= '0;
      operands_next <= 1'b0;
      next_multiplied <= 1'b0;
    end else begin
      next_multiplied <= operands_next && !head_load;
      if (resize) begin
        records <= {1'b0, head_count_m1} + 13'd1;
        record_size <= {1'b0, cfg_record_size_m1[q]} + 7'd1;
        operands_next <= 1'b0;
      end else if (table_read_done) begin
        records <= {1'b0, table_read_data[21:10]} + 13'd1;
        record_size <= {1'b0, cfg_record_size_m1[table_read_data[1:0]]} + 7'd1;
        operands_next <= 1'b1;
      end else if (!operands_next && next_valid && walk != WALK_SIZE) begin
        records <= next_records;
        record_size <= next_record_size;
        operands_next <= 1'b1;
      end else if (head_load) begin
        operands_next <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    product_low <= records * record_size[3:0];
    product_high <= records * record_size[6:4];
  end

  assign product_total = 19'(product_low) + 19'({product_high, 4'd0});

  // fill-side credits
  logic [7:0]                line_credit;
  logic [FILL_BURST_BITS:0]  bursts_out;
  logic [FILL_LAUNCH_BITS:0] launches_out;

  // descriptor table: page close writes the dword count, the walk reads it
  logic [63:0] desc_read_data;

  rpe_sram_1p_256x64 desc_table (
    .clk         (clk),
    .enable      (page_close_valid || walk == WALK_READ),
    .write_enable(page_close_valid),
    .address     (page_close_valid ? close_desc : walk_desc),
    .write_data  ({55'd0, page_close_dwords}),
    .read_data   (desc_read_data)
  );

  logic unused_desc_bits;
  assign unused_desc_bits = ^desc_read_data[63:9];

  // Each queue keeps the count and low address of the page it planned last, and a launch that goes
  // on in that page skips the table read, even when launches of other queues came in between. An
  // entry is dropped when its descriptor is closed again or its ring is changed.
  logic [3:0]                page_known;
  logic [3:0][SLOT_BITS-1:0] page_slot;
  logic [3:0][8:0]           page_count;
  logic [3:0][6:0]           page_low;
  logic                      page_hit;

  assign page_hit = page_known[q] && page_slot[q] == slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      page_known <= '0;
      page_slot <= '0;
      page_count <= '0;
      page_low <= '0;
    end else begin
      for (int i = 0; i < QUEUES; i++) begin
        if (walk == WALK_COUNT && q == 2'(i)) begin
          page_known[i] <= 1'b1;
          page_slot[i] <= walk_slot;
          page_count[i] <= desc_read_data[8:0];
          page_low[i] <= {1'b0, walk_ring_base[5:0]} + {1'b0, walk_slot};
        end else if ((page_close_valid && close_desc == {2'(i), page_slot[i]}) || cfg_ring_reset[i]) begin
          page_known[i] <= 1'b0;
        end
      end
    end
  end

  // page plan
  logic [8:0]                page_dwords;
  logic [6:0]                addr_low;
  logic [31:0]               addr_high;
  logic [PAGE_ADDR_BITS-1:0] page_addr;
  logic [8:0]                take;
  logic [8:0]                take_end;
  logic [5:0]                first_line;
  logic [5:0]                end_line;
  logic [8:0]                page_minus_one;
  logic                      has_lines;
  logic                      reach_end;
  logic [4:0]                plan_first_line;
  logic [5:0]                plan_line_count;
  logic                      plan_page_last;

  // a first line already held in fill staging is not read again
  assign first_line = offset[8:3] + 6'(offset[2:0] != 3'd0);
  assign end_line = 6'((take_end - 9'd1) >> 3);
  assign page_minus_one = page_dwords - 9'd1;
  assign has_lines = first_line <= end_line;
  assign reach_end = total[18:9] != '0 || 10'(offset) + 10'(total[8:0]) >= 10'(page_dwords);

  // burst issue
  logic issue;
  logic request_clock;

  assign issue = walk == WALK_ISSUE && !rd_req_valid && 8'(plan_line_count) <= line_credit && bursts_out < (FILL_BURST_BITS + 1)'(FILL_BURSTS);

  // the page is marked READING a cycle after its last line is asked for
  always_ff @(posedge clk) begin
    if (reset) begin
      mark_reading <= 1'b0;
      reading_desc <= '0;
    end else begin
      mark_reading <= issue && plan_page_last;
      reading_desc <= walk_desc;
    end
  end

  rpe_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (reset || issue),
    .test_enable(scan_en),
    .gated_clk  (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (reset) begin
      rd_req_addr <= '0;
    end else begin
      rd_req_addr <= {page_addr, plan_first_line, 5'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_credit <= 8'(POOL_LINES);
      bursts_out <= '0;
      launches_out <= '0;
    end else begin
      line_credit <= line_credit + 8'(line_free_valid[0]) + 8'(line_free_valid[1]) - (issue ? 8'(plan_line_count) : 8'd0);
      bursts_out <= bursts_out + (FILL_BURST_BITS + 1)'(issue) - (FILL_BURST_BITS + 1)'(burst_done);
      launches_out <= launches_out + (FILL_LAUNCH_BITS + 1)'(launch_issue_valid) - (FILL_LAUNCH_BITS + 1)'(launch_done);
    end
  end

  logic [DESC_BITS-1:0] request_desc;
  logic [3:0]           request_tail;
  logic                 request_page_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_req_valid <= 1'b0;
      rd_req_len <= '0;
      request_desc <= '0;
      request_tail <= '0;
      request_page_done <= 1'b0;
    end else if (issue) begin
      rd_req_valid <= 1'b1;
      rd_req_len <= {2'd0, plan_line_count - 6'd1};
      request_desc <= walk_desc;
      request_tail <= plan_page_last ? {1'b0, page_minus_one[2:0]} + 4'd1 : 4'd8;
      request_page_done <= plan_page_last;
    end else if (rd_req_taken) begin
      rd_req_valid <= 1'b0;
    end
  end

  // The tracker holds the AR until the page's B response has been handled, so the error bit is
  // final by the AR handshake except for a response reported in that same cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      burst_valid <= 1'b0;
      burst_desc <= '0;
      burst_len <= '0;
      burst_last_dwords <= '0;
      burst_error <= 1'b0;
      burst_page_done <= 1'b0;
    end else begin
      burst_valid <= rd_req_valid && rd_req_taken;
      burst_desc <= request_desc;
      burst_len <= rd_req_len[4:0];
      burst_last_dwords <= request_tail;
      burst_error <= page_error[request_desc] || (bdone_valid && bdone_error && bdone_desc == request_desc);
      burst_page_done <= request_page_done;
    end
  end

  // The issue fields are the head registers themselves. None of them moves in the cycle after the
  // walk issues the launch, which is the only cycle in which fill staging and the unpacker sample them.
  assign launch_issue_queue = head_queue;
  assign launch_issue_tag = head_tag;
  assign launch_issue_count_m1 = head_count_m1;
  assign launch_issue_size_m1 = head_size_m1;
  assign launch_issue_dwords = total;

  // walk
  // The head is released when its last burst is asked for, and the next head, already multiplied
  // out, loads in the same cycle and starts waiting at once. A launch of one 63-dword record fills
  // in eight beats, so the walk must average less: a launch that goes on in the same page takes
  // four cycles (wait, plan, lines, issue), and a burst in a new page adds two for the table read
  // and the count. After a burst the walk does not wait for the AR handshake, and the next burst
  // waits in issue until the tracker has taken the previous AR.
  assign prefix_covers = total <= 19'(walk_prefix);
  assign head_finish = (walk == WALK_PREFIX && prefix_covers)
                    || (walk == WALK_LINES && !has_lines && total == 19'(take))
                    || (issue && total == 19'(take));

  always_ff @(posedge clk) begin
    if (reset) begin
      walk <= WALK_IDLE;
      head_valid <= 1'b0;
      head_queue <= '0;
      head_tag <= '0;
      head_count_m1 <= '0;
      head_size_m1 <= '0;
      walk_slot <= '0;
      offset <= '0;
      walk_prefix <= '0;
      head_issued <= 1'b0;
      size_wait <= '0;
      total <= '0;
      read_slot <= '0;
      read_offset <= '0;
      prefix <= '0;
      page_dwords <= '0;
      addr_low <= '0;
      addr_high <= '0;
      page_addr <= '0;
      plan_first_line <= '0;
      plan_line_count <= '0;
      plan_page_last <= 1'b0;
      take <= '0;
      take_end <= '0;
      launch_issue_valid <= 1'b0;
    end else begin
      launch_issue_valid <= 1'b0;

      case (walk)
        WALK_SIZE: begin
          size_wait <= size_wait - 2'd1;
          if (size_wait == 2'd0) begin
            total <= product_total;
            walk <= WALK_WAIT;
          end
        end

        // The record size is checked again when the first data is there, because until then
        // the queue may be idle and its record size may still be written.
        WALK_WAIT: begin
          if (resize) begin
            head_size_m1 <= cfg_record_size_m1[q];
            size_wait <= 2'd1;
            walk <= WALK_SIZE;
          end else if (cursor_ready && (head_issued || launches_out < (FILL_LAUNCH_BITS + 1)'(FILL_LAUNCHES))) begin
            if (!head_issued) begin
              launch_issue_valid <= 1'b1;
              head_issued <= 1'b1;
            end
            if (prefix[q] != 3'd0) begin
              walk <= WALK_PREFIX;
            end else if (page_hit) begin
              walk <= WALK_PLAN;
            end else begin
              walk <= WALK_READ;
            end
          end
          // loaded in every waiting cycle to keep them off the decision's fanout
          walk_slot <= slot;
          offset <= read_offset[q];
          walk_prefix <= prefix[q];
          page_dwords <= page_count[q];
          addr_low <= page_low[q];
          addr_high <= walk_ring_base[PAGE_ADDR_BITS-1:6];
        end

        // dwords of a held line left over at the end of the previous page come first
        WALK_PREFIX: begin
          if (prefix_covers) begin
            prefix[q] <= walk_prefix - 3'(total);
          end else begin
            prefix[q] <= '0;
            total <= total - 19'(walk_prefix);
            walk <= WALK_WAIT;
          end
        end

        WALK_READ: begin
          if (!page_close_valid) begin
            walk <= WALK_COUNT;
          end
        end

        // the page address is ring base + slot, added over two cycles
        WALK_COUNT: begin
          page_dwords <= desc_read_data[8:0];
          addr_low <= {1'b0, walk_ring_base[5:0]} + {1'b0, slot};
          addr_high <= walk_ring_base[PAGE_ADDR_BITS-1:6];
          walk <= WALK_PLAN;
        end

        WALK_PLAN: begin
          take <= reach_end ? page_dwords - offset : total[8:0];
          take_end <= reach_end ? page_dwords : offset + total[8:0];
          page_addr <= {addr_low[6] ? addr_high + 32'd1 : addr_high, addr_low[5:0]};
          walk <= WALK_LINES;
        end

        // the launch ends inside the held line, so there is nothing to read
        WALK_LINES: begin
          plan_first_line <= first_line[4:0];
          plan_line_count <= end_line - first_line + 6'd1;
          plan_page_last <= end_line == page_minus_one[8:3];
          if (!has_lines) begin
            read_offset[q] <= take_end;
            total <= total - 19'(take);
            walk <= WALK_WAIT;
          end else begin
            walk <= WALK_ISSUE;
          end
        end

        WALK_ISSUE: begin
          if (issue) begin
            total <= total - 19'(take);
            if (plan_page_last) begin
              read_slot[q] <= slot_after(walk_slot, cfg_ring_size_m1[q]);
              read_offset[q] <= '0;
              prefix[q] <= 3'(page_dwords - take_end);
            end else begin
              read_offset[q] <= take_end;
            end
            walk <= WALK_WAIT;
          end
        end

        default: begin
        end
      endcase

      for (int i = 0; i < QUEUES; i++) begin
        if (cfg_ring_reset[i]) begin
          read_slot[i] <= '0;
          read_offset[i] <= '0;
          prefix[i] <= '0;
        end
      end

      if (head_load) begin
        head_valid <= 1'b1;
        head_queue <= next_queue;
        head_tag <= next_tag;
        head_count_m1 <= next_count_m1;
        head_size_m1 <= next_size_m1;
        head_issued <= 1'b0;
        if (next_multiplied) begin
          total <= product_total;
          walk <= WALK_WAIT;
        end else begin
          size_wait <= 2'd1;
          walk <= WALK_SIZE;
        end
      end else if (head_finish) begin
        head_valid <= 1'b0;
        walk <= WALK_IDLE;
      end
    end
  end

  // records asked for, per queue
  // The counts run modulo 2**21 from the queue's stream start and are compared by the sign of their
  // difference, which never spans more than 2**20 records. A launch is counted two cycles after it
  // is taken, which can only delay its close.
  logic                         asked_valid;
  logic [1:0]                   asked_queue;
  logic [12:0]                  asked_records;
  logic [3:0][20:0]             records_asked;
  logic [3:0][20:0]             records_received;
  logic [3:0][20:0]             page_first_record;
  logic [3:0]                   page_asked;
  logic [3:0]                   asked_received;

  always_ff @(posedge clk) begin
    if (reset) begin
      asked_valid <= 1'b0;
      asked_queue <= '0;
      asked_records <= '0;
    end else begin
      asked_valid <= intake_valid;
      asked_queue <= intake_queue;
      asked_records <= {1'b0, intake_count_m1} + 13'd1;
    end
  end

  // A page that opens in the cycle a record ends starts with that record, so its first record is
  // the count before this cycle's record.
  always_ff @(posedge clk) begin
    if (reset) begin
      records_asked <= '0;
      records_received <= '0;
      page_first_record <= '0;
    end else begin
      for (int i = 0; i < QUEUES; i++) begin
        if (asked_valid && asked_queue == 2'(i)) begin
          records_asked[i] <= records_asked[i] + 21'(asked_records);
        end
        if (record_done_valid && record_done_queue == 2'(i)) begin
          records_received[i] <= records_received[i] + 21'd1;
        end
        if (page_open_valid && page_open_queue == 2'(i)) begin
          page_first_record[i] <= records_received[i];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < QUEUES; i++) begin
      page_asked[i] = $signed(page_first_record[i] - records_asked[i]) < 21'sd0;
      asked_received[i] = $signed(records_received[i] - records_asked[i]) >= 21'sd0;
    end
  end

  // forced close
  // The open page is closed as soon as it holds asked-for records and every asked-for record is in,
  // wherever the walk is. The walk's own request remains for a launch whose records are in while a
  // later launch of the same queue still waits for records.
  always_ff @(posedge clk) begin
    if (reset) begin
      close_request <= '0;
    end else begin
      for (int i = 0; i < QUEUES; i++) begin
        close_request[i] <= (page_open_flag[i] && page_asked[i] && asked_received[i])
                         || (walk == WALK_WAIT && !claim_valid && q == 2'(i) && prefix[i] == 3'd0
                             && queue_cursor_state[i] == DESC_OPEN && !backlog_top[i]);
      end
    end
  end

endmodule
