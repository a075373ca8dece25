// Writeback: sends every closed page as one AXI4 write burst to its ring slot, pages in close
// order. AW is issued as soon as a tracker entry is free and may run ahead of W. A line reader
// walks the page's links in spill staging, one line a cycle, returns each line to the pool as it
// reads it and feeds a four-entry read-ahead buffer in front of the registered W channel. A page's
// first W beat is loaded once its AW is issued, without waiting for AWREADY.
module rpe_writeback
  import rpe_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,
  input  logic [3:0][PAGE_ADDR_BITS-1:0] cfg_ring_base,

  input  logic                           page_close_valid,
  input  logic [1:0]                     page_close_queue,
  input  logic [SLOT_BITS-1:0]           page_close_slot,
  input  logic [8:0]                     page_close_dwords,
  input  logic [LINE_INDEX_BITS-1:0]     page_close_head_line,
  input  logic [5:0]                     page_close_full_lines,
  input  logic                           page_close_tail,
  output logic                           writeback_space,

  output logic                           read_valid,
  output logic [LINE_INDEX_BITS-1:0]     read_index,
  input  logic [LINE_BITS-1:0]           read_data,
  output logic [LINE_INDEX_BITS-1:0]     link_index,
  input  logic [LINE_INDEX_BITS-1:0]     link_next,
  output logic                           line_free_valid,
  output logic [LINE_INDEX_BITS-1:0]     line_free_index,
  output logic [1:0]                     tail_queue,
  input  logic [LINE_BITS-1:0]           tail_data,
  output logic                           tail_release,

  input  logic                           tracker_free,
  input  logic [AXI_ID_BITS-1:0]         tracker_free_id,
  input  logic                           reuse_valid,
  input  logic [AXI_ID_BITS-1:0]         reuse_id,
  output logic                           alloc_pending,
  output logic [AXI_ID_BITS-1:0]         alloc_id,
  output logic                           alloc_valid,
  output logic [PAGE_ADDR_BITS-1:0]      alloc_page_addr,
  output logic [DESC_BITS-1:0]           alloc_desc,

  output logic                           axi_awvalid,
  input  logic                           axi_awready,
  output logic [AXI_ID_BITS-1:0]         axi_awid,
  output logic [ADDR_BITS-1:0]           axi_awaddr,
  output logic [7:0]                     axi_awlen,
  output logic                           axi_wvalid,
  input  logic                           axi_wready,
  output logic [LINE_BITS-1:0]           axi_wdata,
  output logic [LINE_BITS/8-1:0]         axi_wstrb,
  output logic                           axi_wlast
);

  localparam int PAGE_ENTRIES = 8;
  localparam int PAGE_POINTER_BITS = $clog2(PAGE_ENTRIES) + 1;
  localparam int BUFFER_ENTRIES = 4;
  localparam int BUFFER_POINTER_BITS = $clog2(BUFFER_ENTRIES);
  localparam int PAGE_OFFSET_BITS = ADDR_BITS - PAGE_ADDR_BITS;

  // closed pages
  logic [1:0]                   page_queue [PAGE_ENTRIES];
  logic [SLOT_BITS-1:0]         page_slot [PAGE_ENTRIES];
  logic [LINE_INDEX_BITS-1:0]   page_head_line [PAGE_ENTRIES];
  logic [5:0]                   page_full_lines [PAGE_ENTRIES];
  logic [PAGE_ENTRIES-1:0]      page_tail;
  logic [2:0]                   page_tail_dwords [PAGE_ENTRIES];
  logic [PAGE_ADDR_BITS-1:0]    ring_base [QUEUES];
  logic [PAGE_POINTER_BITS-1:0] push_pointer;
  logic [PAGE_POINTER_BITS-2:0] push_entry;
  logic [PAGE_POINTER_BITS-1:0] address_pointer;
  logic [PAGE_POINTER_BITS-1:0] reader_pointer;
  logic [PAGE_POINTER_BITS-1:0] push_pointer_next;
  logic [PAGE_POINTER_BITS-1:0] address_pointer_next;
  logic [PAGE_POINTER_BITS-1:0] reader_pointer_next;
  logic [PAGE_POINTER_BITS-1:0] address_backlog;
  logic [PAGE_POINTER_BITS-1:0] reader_backlog;
  logic                         address_load;
  logic                         page_load;

  assign push_entry = push_pointer[PAGE_POINTER_BITS-2:0];

  always_ff @(posedge clk) begin
    if (page_close_valid) begin
      page_queue[push_entry] <= page_close_queue;
      page_slot[push_entry] <= page_close_slot;
      page_head_line[push_entry] <= page_close_head_line;
      page_full_lines[push_entry] <= page_close_full_lines;
      page_tail[push_entry] <= page_close_tail;
      page_tail_dwords[push_entry] <= page_close_dwords[2:0];
    end
  end

  assign push_pointer_next = push_pointer + PAGE_POINTER_BITS'(page_close_valid);
  assign address_pointer_next = address_pointer + PAGE_POINTER_BITS'(address_load);
  assign reader_pointer_next = reader_pointer + PAGE_POINTER_BITS'(page_load);
  assign address_backlog = push_pointer_next - address_pointer_next;
  assign reader_backlog = push_pointer_next - reader_pointer_next;

  // The packer decides on a close one cycle before the close reaches this list, so it is told
  // there is space only while two entries are free.
  always_ff @(posedge clk) begin
    if (reset) begin
      push_pointer <= '0;
      address_pointer <= '0;
      reader_pointer <= '0;
      writeback_space <= 1'b1;
    end else begin
      push_pointer <= push_pointer_next;
      address_pointer <= address_pointer_next;
      reader_pointer <= reader_pointer_next;
      writeback_space <= address_backlog <= PAGE_POINTER_BITS'(PAGE_ENTRIES - 2)
                      && reader_backlog <= PAGE_POINTER_BITS'(PAGE_ENTRIES - 2);
    end
  end

  // write address
  // A page moves from the list into a one-entry address stage first, so the ring base addition
  // starts from flops. The stage reloads in the cycle after an issue, which costs nothing, because
  // AW cannot issue again before the cycle after its handshake.
  logic [PAGE_POINTER_BITS-2:0] address_entry;
  logic                      stage_valid;
  logic [1:0]                stage_queue;
  logic [SLOT_BITS-1:0]      stage_slot;
  logic [6:0]                stage_lines;
  logic [PAGE_ADDR_BITS-1:0] slot_page_addr;
  logic                      address_wait;
  logic                      address_issue;
  logic                      address_fire;
  logic                      address_clock;
  logic [DESC_BITS-1:0]      address_desc;

  assign address_entry = address_pointer[PAGE_POINTER_BITS-2:0];
  assign address_wait = !axi_awvalid && stage_valid;
  assign address_issue = address_wait && (tracker_free || reuse_valid);
  assign address_load = !stage_valid && address_pointer != push_pointer;
  assign address_fire = axi_awvalid && axi_awready;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_queue <= '0;
      stage_slot <= '0;
      stage_lines <= '0;
    end else if (address_load) begin
      stage_valid <= 1'b1;
      stage_queue <= page_queue[address_entry];
      stage_slot <= page_slot[address_entry];
      stage_lines <= {1'b0, page_full_lines[address_entry]} + 7'(page_tail[address_entry]);
    end else if (address_issue) begin
      stage_valid <= 1'b0;
    end
  end

  // unpacked copy, because not every simulator takes a variable index into a packed port array
  for (genvar q = 0; q < QUEUES; q++) begin : ring_lanes
    assign ring_base[q] = cfg_ring_base[q];
  end

  assign slot_page_addr = ring_base[stage_queue] + PAGE_ADDR_BITS'(stage_slot);

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_awvalid <= 1'b0;
    end else if (address_issue) begin
      axi_awvalid <= 1'b1;
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  // With every entry in use, the ID answered on B goes straight out on AW in the next cycle, which
  // the full write rate at the longest B latency needs. The registers load in every waiting cycle,
  // so B reaches them only through the ID select.
  rpe_clock_gate u_address_gate (
    .clk        (clk),
    .enable     (reset || address_wait),
    .test_enable(scan_en),
    .gated_clk  (address_clock)
  );

  always_ff @(posedge address_clock) begin
    if (reset) begin
      axi_awid <= '0;
      axi_awaddr <= '0;
      axi_awlen <= '0;
      address_desc <= '0;
    end else begin
      axi_awid <= tracker_free ? tracker_free_id : reuse_id;
      axi_awaddr <= {slot_page_addr, {PAGE_OFFSET_BITS{1'b0}}};
      axi_awlen <= 8'(stage_lines - 7'd1);
      address_desc <= {stage_queue, stage_slot};
    end
  end

  assign alloc_pending = axi_awvalid;
  assign alloc_id = axi_awid;
  assign alloc_valid = address_fire;
  assign alloc_page_addr = axi_awaddr[ADDR_BITS-1:PAGE_OFFSET_BITS];
  assign alloc_desc = address_desc;

  // line reader
  logic [PAGE_POINTER_BITS-2:0] reader_entry;
  logic                       reader_busy;
  logic [LINE_INDEX_BITS-1:0] reader_line;
  logic [5:0]                 reader_lines_left;
  logic                       reader_tail;
  logic [1:0]                 reader_queue;
  logic [2:0]                 reader_tail_dwords;
  logic [2:0]                 beats_held;
  logic                       issue;
  logic                       issue_line;
  logic                       issue_tail;
  logic                       last_item;
  logic                       page_finished;

  assign reader_entry = reader_pointer[PAGE_POINTER_BITS-2:0];

  // beats_held counts lines in flight from staging, in the buffer and in the W register
  assign issue = reader_busy && beats_held < 3'(BUFFER_ENTRIES);
  assign issue_line = issue && reader_lines_left != 6'd0;
  assign issue_tail = issue && reader_lines_left == 6'd0;
  assign last_item = reader_lines_left == 6'd0 || (reader_lines_left == 6'd1 && !reader_tail);
  assign page_finished = issue && last_item;
  assign page_load = (!reader_busy || page_finished) && reader_pointer != push_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      reader_busy <= 1'b0;
      reader_line <= '0;
      reader_lines_left <= '0;
      reader_tail <= 1'b0;
      reader_queue <= '0;
      reader_tail_dwords <= '0;
    end else if (page_load) begin
      reader_busy <= 1'b1;
      reader_line <= page_head_line[reader_entry];
      reader_lines_left <= page_full_lines[reader_entry];
      reader_tail <= page_tail[reader_entry];
      reader_queue <= page_queue[reader_entry];
      reader_tail_dwords <= page_tail_dwords[reader_entry];
    end else if (page_finished) begin
      reader_busy <= 1'b0;
    end else if (issue_line) begin
      reader_line <= link_next;
      reader_lines_left <= reader_lines_left - 6'd1;
    end
  end

  assign read_valid = issue_line;
  assign read_index = reader_line;
  assign link_index = reader_line;
  assign line_free_valid = issue_line;
  assign line_free_index = reader_line;

  // fetch
  logic                       fetch_valid;
  logic                       fetch_tail;
  logic                       fetch_last;
  logic [DWORDS_PER_LINE-1:0] fetch_mask;
  logic [DWORDS_PER_LINE-1:0] tail_mask;
  logic [LINE_BITS-1:0]       fetch_data;

  always_comb begin
    for (int j = 0; j < DWORDS_PER_LINE; j++) begin
      tail_mask[j] = 3'(j) < reader_tail_dwords;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      fetch_tail <= 1'b0;
      fetch_last <= 1'b0;
      fetch_mask <= '0;
      tail_queue <= '0;
    end else begin
      fetch_valid <= issue;
      fetch_tail <= issue_tail;
      fetch_last <= last_item;
      fetch_mask <= issue_tail ? tail_mask : '1;
      if (issue_tail) begin
        tail_queue <= reader_queue;
      end
    end
  end

  assign tail_release = fetch_valid && fetch_tail;
  assign fetch_data = fetch_tail ? tail_data : read_data;

  // read-ahead buffer
  logic [LINE_BITS-1:0]           buffer_data [BUFFER_ENTRIES];
  logic [DWORDS_PER_LINE-1:0]     buffer_mask [BUFFER_ENTRIES];
  logic [BUFFER_ENTRIES-1:0]      buffer_last;
  logic [BUFFER_POINTER_BITS-1:0] buffer_write_pointer;
  logic [BUFFER_POINTER_BITS-1:0] buffer_read_pointer;
  logic [2:0]                     buffer_count;
  logic                           write_load;
  logic                           write_fire;
  logic [3:0]                     address_credit;
  logic                           data_clock;
  logic                           head_last;

  for (genvar i = 0; i < BUFFER_ENTRIES; i++) begin : buffer_entry
    logic                       load;
    logic                       gated_clk;
    logic [LINE_BITS-1:0]       data;
    logic [DWORDS_PER_LINE-1:0] mask;

    assign load = fetch_valid && buffer_write_pointer == BUFFER_POINTER_BITS'(i);

    rpe_clock_gate u_gate (
      .clk        (clk),
      .enable     (reset || load),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= fetch_data;
      mask <= fetch_mask;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        buffer_last[i] <= 1'b0;
      end else if (load) begin
        buffer_last[i] <= fetch_last;
      end
    end

    assign buffer_data[i] = data;
    assign buffer_mask[i] = mask;
  end

  // W channel
  // address_credit counts pages whose AW has been issued and whose last beat is not yet loaded.
  // It counts the issue and not the handshake, because a slave may hold AWREADY until it sees WVALID.
  // WREADY decides a load only in the D path, because the data gate is clocked ahead of the
  // registers it feeds and cannot take a port input in its enable.
  logic data_waiting;

  assign head_last = buffer_last[buffer_read_pointer];
  assign data_waiting = buffer_count != 3'd0 && address_credit != 4'd0;
  assign write_load = data_waiting && (!axi_wvalid || axi_wready);
  assign write_fire = axi_wvalid && axi_wready;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_write_pointer <= '0;
      buffer_read_pointer <= '0;
      buffer_count <= '0;
      beats_held <= '0;
      address_credit <= '0;
      axi_wvalid <= 1'b0;
    end else begin
      buffer_write_pointer <= buffer_write_pointer + BUFFER_POINTER_BITS'(fetch_valid);
      buffer_read_pointer <= buffer_read_pointer + BUFFER_POINTER_BITS'(write_load);
      buffer_count <= buffer_count + 3'(fetch_valid) - 3'(write_load);
      beats_held <= beats_held + 3'(issue) - 3'(write_fire);
      address_credit <= address_credit + 4'(address_issue) - 4'(write_load && head_last);
      if (write_load) begin
        axi_wvalid <= 1'b1;
      end else if (axi_wready) begin
        axi_wvalid <= 1'b0;
      end
    end
  end

  rpe_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (reset || data_waiting),
    .test_enable(scan_en),
    .gated_clk  (data_clock)
  );

  // The head entry is a kept net, so synthesis cannot fold the WREADY load decision into the
  // entry select, which fanned WREADY out to every select leg of every data bit.
  (* keep *) logic [LINE_BITS-1:0]       head_data;
  (* keep *) logic [DWORDS_PER_LINE-1:0] head_mask;

  assign head_data = buffer_data[buffer_read_pointer];
  assign head_mask = buffer_mask[buffer_read_pointer];

  always_ff @(posedge data_clock) begin
    if (write_load) begin
      axi_wdata <= head_data;
    end
  end

  always_ff @(posedge data_clock) begin
    if (reset) begin
      axi_wstrb <= '0;
      axi_wlast <= 1'b0;
    end else if (write_load) begin
      for (int j = 0; j < DWORDS_PER_LINE; j++) begin
        axi_wstrb[4*j +: 4] <= {4{head_mask[j]}};
      end
      axi_wlast <= head_last;
    end
  end

  // the byte count of a page comes from its line count and tail
  logic unused_close_dwords;
  assign unused_close_dwords = ^page_close_dwords[8:3];

endmodule
