// Record paging engine: spill packing, page writeback, eviction tracking, prefetch and fill unpacking.
module rpe
  import rpe_pkg::*;
#(
  parameter int TRACKER_DEPTH = 16
) (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         spill_valid,
  output logic         spill_ready,
  input  logic [1:0]   spill_queue,
  input  logic         spill_last,
  input  logic [255:0] spill_data,

  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [1:0]   fill_queue,
  output logic [7:0]   fill_tag,
  output logic         fill_last,
  output logic         fill_error,
  output logic [3:0]   fill_dwords,
  output logic [255:0] fill_data,

  input  logic         launch_valid,
  output logic         launch_ready,
  input  logic [63:0]  launch_data,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [5:0]   axi_awid,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [5:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [47:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq
);

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // resets
  logic core_reset;
  logic apb_reset;

  rpe_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_pin(rst_n),
    .test_mode  (test_mode),
    .reset      (core_reset)
  );

  rpe_reset_sync u_apb_reset (
    .clk        (pclk),
    .reset_n_pin(presetn),
    .test_mode  (test_mode),
    .reset      (apb_reset)
  );

  // configuration and status
  logic [3:0][PAGE_ADDR_BITS-1:0]  cfg_ring_base;
  logic [3:0][SIZE_FIELD_BITS-1:0] cfg_ring_size_m1;
  logic [3:0][SIZE_FIELD_BITS-1:0] cfg_record_size_m1;
  logic                            cfg_valid;
  logic [3:0]                      cfg_ring_reset;
  logic [3:0]                      cfg_hold;
  logic [3:0]                      queue_busy;
  logic [3:0]                      record_partial;
  logic [3:0]                      queue_open;
  logic [3:0][6:0]                 queue_pages;

  // spill packer and descriptor manager
  logic [3:0]                  slot_free;
  logic [3:0][SLOT_BITS-1:0]   open_slot;
  logic [3:0]                  close_request;
  logic                        page_open_valid;
  logic [1:0]                  page_open_queue;
  logic                        page_close_valid;
  logic [1:0]                  page_close_queue;
  logic [SLOT_BITS-1:0]        page_close_slot;
  logic [8:0]                  page_close_dwords;
  logic                        page_close_forced;
  logic [LINE_INDEX_BITS-1:0]  page_close_head_line;
  logic [5:0]                  page_close_full_lines;
  logic                        page_close_tail;
  logic                        record_done_valid;
  logic [1:0]                  record_done_queue;
  logic                        frame_error_valid;
  logic [1:0]                  frame_error_queue;
  logic                        writeback_space;

  // spill packer and spill staging
  logic                        staging_free_valid;
  logic [LINE_INDEX_BITS-1:0]  staging_free_index;
  logic                        line_write_valid;
  logic [LINE_INDEX_BITS-1:0]  line_write_index;
  logic [LINE_BITS-1:0]        line_write_data;
  logic                        line_link_valid;
  logic [LINE_INDEX_BITS-1:0]  line_link_prev;
  logic                        tail_write_valid;
  logic [1:0]                  tail_write_queue;
  logic [LINE_BITS-1:0]        tail_write_data;
  logic [3:0]                  tail_free;

  // writeback and spill staging
  logic                        wb_read_valid;
  logic [LINE_INDEX_BITS-1:0]  wb_read_index;
  logic [LINE_BITS-1:0]        staging_read_data;
  logic [LINE_INDEX_BITS-1:0]  wb_link_index;
  logic [LINE_INDEX_BITS-1:0]  staging_link_next;
  logic                        wb_free_valid;
  logic [LINE_INDEX_BITS-1:0]  wb_free_index;
  logic [1:0]                  wb_tail_queue;
  logic [LINE_BITS-1:0]        staging_tail_data;
  logic                        wb_tail_release;

  // writeback and tracker
  logic                        tracker_free;
  logic [AXI_ID_BITS-1:0]      tracker_free_id;
  logic                        tracker_reuse_valid;
  logic [AXI_ID_BITS-1:0]      tracker_reuse_id;
  logic                        wb_alloc_pending;
  logic [AXI_ID_BITS-1:0]      wb_alloc_id;
  logic                        wb_alloc_valid;
  logic [PAGE_ADDR_BITS-1:0]   wb_alloc_page_addr;
  logic [DESC_BITS-1:0]        wb_alloc_desc;

  // tracker and descriptor manager
  logic                        bdone_valid;
  logic [DESC_BITS-1:0]        bdone_desc;
  logic                        bdone_error;
  logic                        rd_req_valid;
  logic [ADDR_BITS-1:0]        rd_req_addr;
  logic [7:0]                  rd_req_len;
  logic                        rd_req_taken;

  // fill side
  logic                        burst_valid;
  logic [DESC_BITS-1:0]        burst_desc;
  logic [4:0]                  burst_len;
  logic [3:0]                  burst_last_dwords;
  logic                        burst_error;
  logic                        burst_page_done;
  logic                        burst_done;
  logic                        slot_release_valid;
  logic [DESC_BITS-1:0]        slot_release_desc;
  logic                        read_error_valid;
  logic [DESC_BITS-1:0]        read_error_desc;
  logic                        launch_issue_valid;
  logic [1:0]                  launch_issue_queue;
  logic [TAG_BITS-1:0]         launch_issue_tag;
  logic [LAUNCH_COUNT_BITS-1:0] launch_issue_count_m1;
  logic [SIZE_FIELD_BITS-1:0]  launch_issue_size_m1;
  logic [18:0]                 launch_issue_dwords;
  logic                        launch_done;
  logic                        staged_valid;
  logic [LINE_INDEX_BITS-1:0]  staged_index;
  logic [3:0]                  staged_dwords;
  logic                        staged_error;
  logic                        staged_pending;
  logic                        staged_pop;
  logic                        staged_read_enable;
  logic [LINE_INDEX_BITS-1:0]  staged_read_index;
  logic [LINE_BITS-1:0]        staged_read_data;
  logic [1:0]                  staged_free_valid;
  logic                        unpack_starve;
  logic                        unpack_split;

  rpe_apb_regs u_apb_regs (
    .pclk               (pclk),
    .apb_reset          (apb_reset),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_pstrb          (apb_pstrb),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .apb_irq            (apb_irq),
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .cfg_ring_base      (cfg_ring_base),
    .cfg_ring_size_m1   (cfg_ring_size_m1),
    .cfg_record_size_m1 (cfg_record_size_m1),
    .cfg_valid          (cfg_valid),
    .cfg_ring_reset     (cfg_ring_reset),
    .cfg_hold           (cfg_hold),
    .queue_busy         (queue_busy),
    .record_partial     (record_partial),
    .queue_open         (queue_open),
    .queue_pages        (queue_pages),
    .b_done_valid       (bdone_valid),
    .b_error            (bdone_error),
    .b_desc             (bdone_desc),
    .r_error_valid      (read_error_valid),
    .r_error_desc       (read_error_desc),
    .frame_error_valid  (frame_error_valid),
    .frame_error_queue  (frame_error_queue),
    .page_read_valid    (slot_release_valid)
  );

  rpe_spill_packer u_spill_packer (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .cfg_record_size_m1   (cfg_record_size_m1),
    .cfg_valid            (cfg_valid),
    .cfg_hold             (cfg_hold),
    .record_partial       (record_partial),
    .spill_valid          (spill_valid),
    .spill_ready          (spill_ready),
    .spill_queue          (spill_queue),
    .spill_last           (spill_last),
    .spill_data           (spill_data),
    .slot_free            (slot_free),
    .open_slot            (open_slot),
    .close_request        (close_request),
    .writeback_space      (writeback_space),
    .page_open_valid      (page_open_valid),
    .page_open_queue      (page_open_queue),
    .page_close_valid     (page_close_valid),
    .page_close_queue     (page_close_queue),
    .page_close_slot      (page_close_slot),
    .page_close_dwords    (page_close_dwords),
    .page_close_forced    (page_close_forced),
    .page_close_head_line (page_close_head_line),
    .page_close_full_lines(page_close_full_lines),
    .page_close_tail      (page_close_tail),
    .record_done_valid    (record_done_valid),
    .record_done_queue    (record_done_queue),
    .frame_error_valid    (frame_error_valid),
    .frame_error_queue    (frame_error_queue),
    .staging_free_valid   (staging_free_valid),
    .staging_free_index   (staging_free_index),
    .line_write_valid     (line_write_valid),
    .line_write_index     (line_write_index),
    .line_write_data      (line_write_data),
    .line_link_valid      (line_link_valid),
    .line_link_prev       (line_link_prev),
    .tail_write_valid     (tail_write_valid),
    .tail_write_queue     (tail_write_queue),
    .tail_write_data      (tail_write_data),
    .tail_free            (tail_free)
  );

  rpe_spill_staging u_spill_staging (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .free_valid        (staging_free_valid),
    .free_index        (staging_free_index),
    .line_write_valid  (line_write_valid),
    .line_write_index  (line_write_index),
    .line_write_data   (line_write_data),
    .line_link_valid   (line_link_valid),
    .line_link_prev    (line_link_prev),
    .tail_write_valid  (tail_write_valid),
    .tail_write_queue  (tail_write_queue),
    .tail_write_data   (tail_write_data),
    .tail_free         (tail_free),
    .read_valid        (wb_read_valid),
    .read_index        (wb_read_index),
    .read_data         (staging_read_data),
    .link_index        (wb_link_index),
    .link_next         (staging_link_next),
    .line_free_valid   (wb_free_valid),
    .line_free_index   (wb_free_index),
    .tail_queue        (wb_tail_queue),
    .tail_data         (staging_tail_data),
    .tail_release      (wb_tail_release)
  );

  rpe_writeback u_writeback (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .cfg_ring_base        (cfg_ring_base),
    .page_close_valid     (page_close_valid),
    .page_close_queue     (page_close_queue),
    .page_close_slot      (page_close_slot),
    .page_close_dwords    (page_close_dwords),
    .page_close_head_line (page_close_head_line),
    .page_close_full_lines(page_close_full_lines),
    .page_close_tail      (page_close_tail),
    .writeback_space      (writeback_space),
    .read_valid           (wb_read_valid),
    .read_index           (wb_read_index),
    .read_data            (staging_read_data),
    .link_index           (wb_link_index),
    .link_next            (staging_link_next),
    .line_free_valid      (wb_free_valid),
    .line_free_index      (wb_free_index),
    .tail_queue           (wb_tail_queue),
    .tail_data            (staging_tail_data),
    .tail_release         (wb_tail_release),
    .tracker_free         (tracker_free),
    .tracker_free_id      (tracker_free_id),
    .reuse_valid          (tracker_reuse_valid),
    .reuse_id             (tracker_reuse_id),
    .alloc_pending        (wb_alloc_pending),
    .alloc_id             (wb_alloc_id),
    .alloc_valid          (wb_alloc_valid),
    .alloc_page_addr      (wb_alloc_page_addr),
    .alloc_desc           (wb_alloc_desc),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_awid             (axi_awid),
    .axi_awaddr           (axi_awaddr),
    .axi_awlen            (axi_awlen),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_wlast            (axi_wlast)
  );

  rpe_tracker #(
    .DEPTH(TRACKER_DEPTH)
  ) u_tracker (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .free            (tracker_free),
    .free_id         (tracker_free_id),
    .reuse_valid     (tracker_reuse_valid),
    .reuse_id        (tracker_reuse_id),
    .alloc_pending   (wb_alloc_pending),
    .alloc_id        (wb_alloc_id),
    .alloc_valid     (wb_alloc_valid),
    .alloc_page_addr (wb_alloc_page_addr),
    .alloc_desc      (wb_alloc_desc),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .bdone_valid     (bdone_valid),
    .bdone_desc      (bdone_desc),
    .bdone_error     (bdone_error),
    .rd_req_valid    (rd_req_valid),
    .rd_req_addr     (rd_req_addr),
    .rd_req_len      (rd_req_len),
    .rd_req_taken    (rd_req_taken),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen)
  );

  rpe_desc_mgr u_desc_mgr (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .cfg_ring_base        (cfg_ring_base),
    .cfg_ring_size_m1     (cfg_ring_size_m1),
    .cfg_record_size_m1   (cfg_record_size_m1),
    .cfg_valid            (cfg_valid),
    .cfg_ring_reset       (cfg_ring_reset),
    .queue_busy           (queue_busy),
    .queue_open           (queue_open),
    .queue_pages          (queue_pages),
    .launch_valid         (launch_valid),
    .launch_ready         (launch_ready),
    .launch_data          (launch_data),
    .slot_free            (slot_free),
    .open_slot            (open_slot),
    .close_request        (close_request),
    .page_open_valid      (page_open_valid),
    .page_open_queue      (page_open_queue),
    .page_close_valid     (page_close_valid),
    .page_close_queue     (page_close_queue),
    .page_close_dwords    (page_close_dwords),
    .record_done_valid    (record_done_valid),
    .record_done_queue    (record_done_queue),
    .page_writing_valid   (wb_alloc_valid),
    .page_writing_desc    (wb_alloc_desc),
    .bdone_valid          (bdone_valid),
    .bdone_desc           (bdone_desc),
    .bdone_error          (bdone_error),
    .rd_req_valid         (rd_req_valid),
    .rd_req_addr          (rd_req_addr),
    .rd_req_len           (rd_req_len),
    .rd_req_taken         (rd_req_taken),
    .burst_valid          (burst_valid),
    .burst_desc           (burst_desc),
    .burst_len            (burst_len),
    .burst_last_dwords    (burst_last_dwords),
    .burst_error          (burst_error),
    .burst_page_done      (burst_page_done),
    .burst_done           (burst_done),
    .slot_release_valid   (slot_release_valid),
    .slot_release_desc    (slot_release_desc),
    .line_free_valid      (staged_free_valid),
    .launch_issue_valid   (launch_issue_valid),
    .launch_issue_queue   (launch_issue_queue),
    .launch_issue_tag     (launch_issue_tag),
    .launch_issue_count_m1(launch_issue_count_m1),
    .launch_issue_size_m1 (launch_issue_size_m1),
    .launch_issue_dwords  (launch_issue_dwords),
    .launch_done          (launch_done)
  );

  rpe_fill_staging u_fill_staging (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .burst_valid          (burst_valid),
    .burst_desc           (burst_desc),
    .burst_len            (burst_len),
    .burst_last_dwords    (burst_last_dwords),
    .burst_error          (burst_error),
    .burst_page_done      (burst_page_done),
    .burst_done           (burst_done),
    .slot_release_valid   (slot_release_valid),
    .slot_release_desc    (slot_release_desc),
    .read_error_valid     (read_error_valid),
    .read_error_desc      (read_error_desc),
    .launch_issue_valid   (launch_issue_valid),
    .launch_issue_queue   (launch_issue_queue),
    .launch_issue_count_m1(launch_issue_count_m1),
    .launch_issue_size_m1 (launch_issue_size_m1),
    .launch_issue_dwords  (launch_issue_dwords),
    .line_valid           (staged_valid),
    .line_index           (staged_index),
    .line_dwords          (staged_dwords),
    .line_error           (staged_error),
    .line_pending         (staged_pending),
    .line_pop             (staged_pop),
    .read_enable          (staged_read_enable),
    .read_index           (staged_read_index),
    .read_data            (staged_read_data),
    .starve               (unpack_starve),
    .split_grant          (unpack_split),
    .launch_done          (launch_done),
    .fill_ready           (fill_ready),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .axi_rlast            (axi_rlast)
  );

  rpe_fill_unpacker u_fill_unpacker (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .launch_issue_valid   (launch_issue_valid),
    .launch_issue_queue   (launch_issue_queue),
    .launch_issue_tag     (launch_issue_tag),
    .launch_issue_count_m1(launch_issue_count_m1),
    .launch_issue_size_m1 (launch_issue_size_m1),
    .launch_done          (launch_done),
    .line_valid           (staged_valid),
    .line_index           (staged_index),
    .line_dwords          (staged_dwords),
    .line_error           (staged_error),
    .line_pending         (staged_pending),
    .line_pop             (staged_pop),
    .read_enable          (staged_read_enable),
    .read_index           (staged_read_index),
    .read_data            (staged_read_data),
    .line_free_valid      (staged_free_valid),
    .starve               (unpack_starve),
    .split_grant          (unpack_split),
    .fill_valid           (fill_valid),
    .fill_ready           (fill_ready),
    .fill_queue           (fill_queue),
    .fill_tag             (fill_tag),
    .fill_last            (fill_last),
    .fill_error           (fill_error),
    .fill_dwords          (fill_dwords),
    .fill_data            (fill_data)
  );

endmodule
