`timescale 1ns/1ps

// Random source and AXI memory model of the rpe testbench
package rpe_tb_pkg;

  class rpe_random;
    bit [63:0] state = 64'h1;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function logic [255:0] line();
      logic [255:0] value;
      for (int i = 0; i < 8; i++) value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  class rpe_axi_write;
    int           id = 0;
    longint       address = 0;
    int           len = 0;
    longint       due = 0;
    logic [1:0]   resp = '0;
    logic [255:0] data[$];
    logic [31:0]  strobe[$];

    function bit complete();
      return data.size() == len + 1;
    endfunction
  endclass

  class rpe_axi_read;
    longint address = 0;
    int     len = 0;
    longint ready_cycle = 0;
  endclass

  // AXI slave with byte-strobed storage. A write becomes visible when its B response is presented and
  // not at all when the response is an error, so a read that passes an outstanding write sees old data.
  class rpe_axi_memory;
    int aw_ready_percent;
    int aw_wait;
    bit aw_after_w;
    int w_ready_percent;
    int ar_ready_percent;
    int b_latency_min;
    int b_latency_max;
    int r_latency_min;
    int r_latency_max;
    int slow_reads;
    int slow_read_latency;
    longint slow_write_address;
    int slow_write_latency;
    int r_gap_percent;
    int r_gap_max;
    int b_error_percent;
    int r_error_percent;
    int b_exokay_percent;
    int r_exokay_percent;
    int forced_b_errors;
    longint forced_b_low;
    longint forced_b_high;
    logic [1:0] forced_b_resp;
    int forced_r_errors;
    logic [1:0] forced_r_resp;
    int forced_rlast_errors;
    longint forced_r_low;
    longint forced_r_high;

    rpe_random    random = null;
    logic [255:0] lines[longint];
    bit           error_pages[longint];
    rpe_axi_write writes[$];
    rpe_axi_read  reads[$];
    logic [255:0] early_data[$];
    logic [31:0]  early_strobe[$];
    int           b_index = 0;
    int           aw_waited = 0;
    int           r_beat = 0;
    int           r_gap = 0;
    longint       b_errors_sent = 0;
    longint       r_errors_sent = 0;

    // outputs to the engine
    bit           awready;
    bit           wready;
    bit           arready;
    bit           bvalid;
    logic [5:0]   bid;
    logic [1:0]   bresp;
    bit           rvalid;
    logic [255:0] rdata;
    logic [1:0]   rresp;
    bit           rlast;

    function new(bit [63:0] seed);
      random = new(seed);
      aw_ready_percent = 100;
      aw_wait = 0;
      aw_after_w = 1'b0;
      w_ready_percent = 100;
      ar_ready_percent = 100;
      b_latency_min = 20;
      b_latency_max = 100;
      r_latency_min = 8;
      r_latency_max = 20;
      slow_reads = 0;
      slow_read_latency = 0;
      slow_write_address = -1;
      slow_write_latency = 0;
      r_gap_percent = 0;
      r_gap_max = 1;
      b_error_percent = 0;
      r_error_percent = 0;
      b_exokay_percent = 0;
      r_exokay_percent = 0;
      forced_b_errors = 0;
      forced_b_low = 0;
      forced_b_high = 0;
      forced_b_resp = 2'b10;
      forced_r_errors = 0;
      forced_r_resp = 2'b10;
      forced_rlast_errors = 0;
      forced_r_low = 0;
      forced_r_high = 0;
      reset();
    endfunction

    // The fabric port is reset with rst_n, and the stored data stays.
    function void reset();
      writes.delete();
      reads.delete();
      early_data.delete();
      early_strobe.delete();
      b_index = 0;
      aw_waited = 0;
      r_beat = 0;
      r_gap = 0;
      awready = 1'b0;
      wready = 1'b0;
      arready = 1'b0;
      bvalid = 1'b0;
      bid = '0;
      bresp = '0;
      rvalid = 1'b0;
      rdata = '0;
      rresp = '0;
      rlast = 1'b0;
    endfunction

    function bit idle();
      return writes.size() == 0 && reads.size() == 0 && early_data.size() == 0 && !bvalid && !rvalid;
    endfunction

    function logic [1:0] pick_bresp(longint address);
      longint page = address >> 10;
      if (forced_b_errors > 0 && address >= forced_b_low && address < forced_b_high) begin
        forced_b_errors--;
        return forced_b_resp;
      end
      if (random.chance(b_error_percent) && !error_pages.exists(page)) return 2'b10;
      if (random.chance(b_exokay_percent)) return 2'b01;
      return 2'b00;
    endfunction

    // At most one injected R error per page, so every counting of error events agrees.
    function logic [1:0] pick_rresp(longint address);
      longint page = address >> 10;
      if (!error_pages.exists(page)) begin
        if (forced_r_errors > 0 && address >= forced_r_low && address < forced_r_high) begin
          forced_r_errors--;
          error_pages[page] = 1'b1;
          return forced_r_resp;
        end
        if (random.chance(r_error_percent)) begin
          error_pages[page] = 1'b1;
          return 2'b10;
        end
      end
      if (random.chance(r_exokay_percent)) return 2'b01;
      return 2'b00;
    endfunction

    function void commit(rpe_axi_write entry);
      for (int beat = 0; beat <= entry.len; beat++) begin
        longint key = (entry.address >> 5) + beat;
        logic [255:0] value = lines.exists(key) ? lines[key] : '0;
        for (int i = 0; i < 32; i++)
          if (entry.strobe[beat][i]) value[8*i +: 8] = entry.data[beat][8*i +: 8];
        lines[key] = value;
      end
      error_pages.delete(entry.address >> 10);
    endfunction

    function void attach_w(logic [255:0] data, logic [31:0] strobe);
      foreach (writes[i])
        if (!writes[i].complete()) begin
          writes[i].data.push_back(data);
          writes[i].strobe.push_back(strobe);
          return;
        end
      early_data.push_back(data);
      early_strobe.push_back(strobe);
    endfunction

    // one clock edge
    function void step(longint now,
                       bit awvalid, logic [5:0] awid, logic [47:0] awaddr, logic [7:0] awlen,
                       bit wvalid, logic [255:0] wdata, logic [31:0] wstrb,
                       bit bready,
                       bit arvalid, logic [47:0] araddr, logic [7:0] arlen,
                       bit rready);
      if (awvalid && awready) begin
        rpe_axi_write entry = new();
        entry.id = awid;
        entry.address = awaddr;
        entry.len = awlen;
        entry.due = now + ((longint'(awaddr) == slow_write_address) ? slow_write_latency
                                                                    : random.range(b_latency_min, b_latency_max));
        entry.resp = pick_bresp(awaddr);
        writes.push_back(entry);
        while (early_data.size() > 0 && !entry.complete()) begin
          entry.data.push_back(early_data.pop_front());
          entry.strobe.push_back(early_strobe.pop_front());
        end
      end
      if (wvalid && wready) attach_w(wdata, wstrb);
      if (bvalid && bready) begin
        writes.delete(b_index);
        bvalid = 1'b0;
      end
      if (arvalid && arready) begin
        rpe_axi_read entry = new();
        entry.address = araddr;
        entry.len = arlen;
        entry.ready_cycle = now + ((slow_reads > 0) ? slow_read_latency : random.range(r_latency_min, r_latency_max));
        if (slow_reads > 0) slow_reads--;
        reads.push_back(entry);
      end
      if (rvalid && rready) begin
        rvalid = 1'b0;
        if (r_beat == reads[0].len) begin
          void'(reads.pop_front());
          r_beat = 0;
        end else begin
          r_beat++;
        end
        if (random.chance(r_gap_percent)) r_gap = random.range(1, r_gap_max);
      end

      // With aw_wait set, AWREADY rises only after AWVALID has been high for that many cycles.
      // With aw_after_w set, it rises only once a W beat of a write without its AW has been taken,
      // which AXI allows a slave to do.
      aw_waited = (awvalid && !awready) ? aw_waited + 1 : 0;
      if (aw_after_w)
        awready = early_data.size() > 0;
      else
        awready = (aw_wait > 0) ? aw_waited >= aw_wait : random.chance(aw_ready_percent);
      wready = random.chance(w_ready_percent);
      arready = random.chance(ar_ready_percent);

      // B reordered across IDs
      if (!bvalid) begin
        int due[$];
        foreach (writes[i])
          if (writes[i].complete() && writes[i].due <= now + 1) due.push_back(i);
        if (due.size() > 0) begin
          b_index = due[random.range(0, due.size() - 1)];
          bvalid = 1'b1;
          bid = 6'(writes[b_index].id);
          bresp = writes[b_index].resp;
          if (bresp[1]) begin
            b_errors_sent++;
            error_pages[writes[b_index].address >> 10] = 1'b1;
          end else begin
            commit(writes[b_index]);
          end
        end
      end

      if (!rvalid && reads.size() > 0 && reads[0].ready_cycle <= now + 1) begin
        if (r_gap > 0) begin
          r_gap--;
        end else begin
          longint address = reads[0].address + 32 * r_beat;
          rvalid = 1'b1;
          rresp = pick_rresp(address);
          rlast = (r_beat == reads[0].len);
          if (rresp[1]) begin
            r_errors_sent++;
            rdata = random.line();
          end else begin
            rdata = lines.exists(address >> 5) ? lines[address >> 5] : random.line();
            if (forced_rlast_errors > 0 && address >= forced_r_low && address < forced_r_high
                && !error_pages.exists(address >> 10)) begin
              forced_rlast_errors--;
              error_pages[address >> 10] = 1'b1;
              r_errors_sent++;
              rlast = !rlast;
            end
          end
        end
      end
    endfunction
  endclass

endpackage


module rpe_tb;
  import rpe_ref_model_pkg::*;
  import rpe_tb_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] REG_ERROR_LOG = 12'h00C;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h010;
  localparam logic [11:0] REG_PAGES_WRITTEN = 12'h014;
  localparam logic [11:0] REG_PAGES_READ = 12'h018;
  localparam int RING_BASE_LO = 'h0;
  localparam int RING_BASE_HI = 'h4;
  localparam int RING_SIZE = 'h8;
  localparam int RECORD_SIZE = 'hC;
  localparam int QUEUE_STATUS = 'h10;
  localparam logic [31:0] ID_VALUE = 32'h5250_0001;

  // clocks and resets
  real  period_ns = 0.909;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // engine ports
  logic         spill_valid = 1'b0;
  logic         spill_ready;
  logic [1:0]   spill_queue = '0;
  logic         spill_last = 1'b0;
  logic [255:0] spill_data = '0;
  logic         fill_valid;
  logic         fill_ready = 1'b0;
  logic [1:0]   fill_queue;
  logic [7:0]   fill_tag;
  logic         fill_last;
  logic         fill_error;
  logic [3:0]   fill_dwords;
  logic [255:0] fill_data;
  logic         launch_valid = 1'b0;
  logic         launch_ready;
  logic [63:0]  launch_data = '0;
  logic         axi_awvalid;
  logic         axi_awready = 1'b0;
  logic [5:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [5:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic [7:0]   scan_out;
  logic         test_mode = 1'b0;

  rpe dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .test_mode   (test_mode),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out),
    .spill_valid (spill_valid),
    .spill_ready (spill_ready),
    .spill_queue (spill_queue),
    .spill_last  (spill_last),
    .spill_data  (spill_data),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_queue  (fill_queue),
    .fill_tag    (fill_tag),
    .fill_last   (fill_last),
    .fill_error  (fill_error),
    .fill_dwords (fill_dwords),
    .fill_data   (fill_data),
    .launch_valid(launch_valid),
    .launch_ready(launch_ready),
    .launch_data (launch_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq)
  );

  // bench state
  rpe_ref_model  model;
  rpe_axi_memory memory;
  rpe_random     random;
  string         test_name = "";
  int            seed = 1;
  int            seeds[$];
  longint        cycle = 0;
  longint        cycle_limit = 400000;
  longint        pass_start_cycle = 0;
  longint        idle_limit = 50000;
  longint        last_transfer_cycle = 0;
  int            last_apb_accesses = 0;
  int            first_error_seed = -1;
  bit            finished = 1'b0;

  // rate figures summed over the passes
  longint        figure_beats[string];
  longint        figure_cycles[string];
  string         figure_order[$];

  // Reset pin samples, newest in bit 0. They start at ones so that no reset is assumed before the first edge.
  logic [3:0]    core_samples = '1;
  logic [3:0]    apb_samples = '1;
  bit            core_reset_seen = 1'b0;
  bit            apb_reset_seen = 1'b0;
  longint        core_reset_cycle = 0;

  // spill driver
  typedef struct {
    int queue;
    int records;
    int framing_beat;
    int id;
  } spill_job_t;

  spill_job_t    spill_jobs[$];
  spill_job_t    spill_job;
  bit            spill_busy = 1'b0;
  int            spill_records_left = 0;
  int            spill_beat = 0;
  int            spill_beats = 1;
  int            spill_job_beat = 0;
  int            spill_gap_percent = 0;
  int            next_job_id = 0;
  longint        spill_done_cycle[int];

  // launch driver
  typedef struct {
    int     queue;
    int     count;
    int     after_job;
    int     delay;
  } launch_job_t;

  launch_job_t   launch_jobs[$];
  int            launch_gap_percent = 0;
  longint        launch_planned[4] = '{0, 0, 0, 0};

  // queue fabric ordering
  typedef struct {
    int     queue;
    longint last_record;
  } sent_launch_t;

  bit            fabric_order = 1'b0;
  sent_launch_t  sent_launches[$];
  bit            spill_offer_valid = 1'b0;
  int            spill_offer_queue = 0;
  int            fabric_switches = 0;
  bit            spill_after_reset = 1'b0;

  // fill consumer
  int            fill_ready_percent = 100;
  int            fill_stall_percent = 0;
  int            fill_stall_max = 1;
  int            fill_stall_left = 0;
  bit            fill_hold = 1'b0;

  // background traffic
  bit            policy_enabled = 1'b0;
  int            policy_generation = 0;
  int            policy_age = 200;
  int            policy_period_low = 30;
  int            policy_period_high = 120;
  bit            policy_split = 1'b0;
  bit            generator_enabled = 1'b0;
  int            generator_generation = 0;
  int            generator_records_max = 20;
  bit            full_pages_only = 1'b0;

  // throughput
  longint        spill_total = 0;
  longint        fill_total = 0;
  longint        first_spill_cycle = -1;
  longint        last_spill_cycle = -1;
  longint        first_fill_cycle = -1;
  longint        spill_before_first_fill = 0;
  longint        fill_at_last_spill = 0;
  longint        last_fill_cycle = -1;
  longint        r_total = 0;
  longint        memory_wait_cycles = 0;
  longint        spill_wait_cycles = 0;

  // previous edge
  bit            last_awvalid = 1'b0;
  bit            last_awready = 1'b0;
  logic [61:0]   last_aw = '0;
  bit            last_wvalid = 1'b0;
  bit            last_wready = 1'b0;
  logic [288:0]  last_w = '0;
  bit            last_arvalid = 1'b0;
  bit            last_arready = 1'b0;
  logic [55:0]   last_ar = '0;
  bit            last_fill_valid = 1'b0;
  bit            last_fill_ready = 1'b0;
  logic [272:0]  last_fill = '0;

  // APB master
  bit            apb_busy = 1'b0;
  longint        apb_start_cycle = 0;
  int            apb_accesses = 0;

  // clocks
  initial begin
    longint high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    high_ps = longint'(period_ns * 500.0);
    fork
      forever begin
        #(real'(high_ps) / 1000.0) clk = 1'b1;
        #(period_ns - real'(high_ps) / 1000.0) clk = 1'b0;
      end
      // pclk at an unrelated phase
      begin
        #1.237;
        forever #2.5 pclk = ~pclk;
      end
    join_none
  end

  function automatic logic [11:0] queue_register(int q, int offset);
    return 12'(32'h100 + 32'h20 * q + offset);
  endfunction

  function automatic longint ring_base(int q, int variant);
    return (longint'(q + 1) << 36) | (longint'(variant & 255) << 20) | 48'h3400;
  endfunction

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  // traffic requests
  function automatic int spill(int q, int records, int framing_beat = -1);
    spill_job_t job;
    job.queue = q;
    job.records = records;
    job.framing_beat = framing_beat;
    job.id = next_job_id++;
    spill_jobs.push_back(job);
    return job.id;
  endfunction

  function automatic void launch(int q, int count, int after_job = -1, int delay = 0);
    launch_job_t job;
    job.queue = q;
    job.count = count;
    job.after_job = after_job;
    job.delay = delay;
    launch_jobs.push_back(job);
    launch_planned[q] += count;
  endfunction

  function automatic bit launch_due(launch_job_t job);
    if (job.after_job < 0) return 1'b1;
    if (!spill_done_cycle.exists(job.after_job)) return 1'b0;
    return cycle >= spill_done_cycle[job.after_job] + job.delay;
  endfunction

  function automatic void clear_traffic();
    spill_jobs.delete();
    spill_busy = 1'b0;
    launch_jobs.delete();
    spill_done_cycle.delete();
    sent_launches.delete();
    spill_offer_valid = 1'b0;
    foreach (launch_planned[q]) launch_planned[q] = 0;
  endfunction

  // core clock edge
  always @(posedge clk) begin
    bit core_active;
    bit spill_handshake;
    bit launch_handshake;
    bit fill_handshake;
    bit fill_new;
    bit falling;
    bit in_reset;
    bit out_of_reset;

    cycle++;
    model.cycle = cycle;
    core_samples = {core_samples[2:0], rst_n};
    falling = !core_samples[0] && core_samples[1];

    // The synchronizer delays the reset by two or three edges. In test mode the pin acts at the next edge.
    in_reset = test_mode ? !core_samples[1] : !core_samples[2] && !core_samples[3];
    out_of_reset = test_mode ? core_samples[1] : core_samples[2] && core_samples[3];

    // core in reset
    if (in_reset) begin
      core_reset_seen = 1'b1;
      if (spill_ready) fail("spill_ready high while the core is in reset");
      if (launch_ready) fail("launch_ready high while the core is in reset");
      if (axi_bready) fail("axi_bready high while the core is in reset");
      if (axi_rready) fail("axi_rready high while the core is in reset");
      if (fill_valid) fail("fill_valid high while the core is in reset");
      if (axi_awvalid || axi_wvalid || axi_arvalid) fail("AXI valid high while the core is in reset");
    end
    if (core_reset_seen && out_of_reset && !axi_bready)
      fail("axi_bready low while the core is out of reset");
    core_active = core_reset_seen && core_samples[0];

    spill_handshake = spill_valid && spill_ready;
    launch_handshake = launch_valid && launch_ready;
    fill_handshake = fill_valid && fill_ready;
    fill_new = fill_valid && !(last_fill_valid && !last_fill_ready);

    if (core_active) begin
      // write channels
      if (axi_bvalid && axi_bready) model.b(int'(axi_bid), axi_bresp);
      if (axi_awvalid && axi_awready) model.aw(int'(axi_awid), longint'(axi_awaddr), int'(axi_awlen));
      if (axi_wvalid && axi_wready) model.w_beat(axi_wdata, axi_wstrb, axi_wlast);

      // read channels
      if (axi_arvalid && !(last_arvalid && !last_arready)) model.ar_check(longint'(axi_araddr), int'(axi_arlen));
      if (axi_arvalid && axi_arready) model.ar_accept(longint'(axi_araddr), int'(axi_arlen));
      if (axi_rvalid && axi_rready) begin
        // axi_rready comes from a register, so only a beat with fill_ready also high in the cycle
        // before counts for the latency.
        model.r_beat(axi_rdata, axi_rresp, axi_rlast, fill_ready && last_fill_ready);
        r_total++;
      end
      if (axi_rready && !axi_rvalid && memory.reads.size() > 0) memory_wait_cycles++;
      if (spill_valid && !spill_ready) spill_wait_cycles++;

      // west ports
      if (spill_handshake) begin
        if (spill_after_reset && spill_beat != 0)
          fail($sformatf("queue fabric restarted at beat %0d of a record after rst_n", spill_beat));
        spill_after_reset = 1'b0;
        void'(model.spill_beat(int'(spill_queue), spill_last, spill_data));
        spill_total++;
        if (first_spill_cycle < 0) first_spill_cycle = cycle;
        last_spill_cycle = cycle;
        fill_at_last_spill = fill_total + (fill_handshake ? 1 : 0);
      end
      if (launch_handshake) begin
        model.launch(launch_data);
        sent_launches.push_back('{queue: int'(launch_data[1:0]), last_record: model.queue[launch_data[1:0]].launched});
      end
      if (fill_new) model.fill_presented(int'(fill_dwords));
      if (fill_handshake) begin
        model.fill_beat(int'(fill_queue), int'(fill_tag), fill_last, fill_error, int'(fill_dwords), fill_data);
        if (first_fill_cycle < 0) begin
          first_fill_cycle = cycle;
          spill_before_first_fill = spill_total - (spill_handshake ? 1 : 0);
        end
        fill_total++;
        last_fill_cycle = cycle;
      end
      if (!fill_ready) model.fill_ready_low();

      // stable until accepted
      if (last_awvalid && !last_awready && (!axi_awvalid || last_aw != {axi_awid, axi_awaddr, axi_awlen}))
        fail("AW channel changed before AWREADY");
      if (last_wvalid && !last_wready && (!axi_wvalid || last_w != {axi_wdata, axi_wstrb, axi_wlast}))
        fail("W channel changed before WREADY");
      if (last_arvalid && !last_arready && (!axi_arvalid || last_ar != {axi_araddr, axi_arlen}))
        fail("AR channel changed before ARREADY");
      if (last_fill_valid && !last_fill_ready
          && (!fill_valid || last_fill != {fill_queue, fill_tag, fill_last, fill_error, fill_dwords, fill_data}))
        fail("fill beat changed before fill_ready");
    end

    last_awvalid = core_active && axi_awvalid;
    last_awready = axi_awready;
    last_aw = {axi_awid, axi_awaddr, axi_awlen};
    last_wvalid = core_active && axi_wvalid;
    last_wready = axi_wready;
    last_w = {axi_wdata, axi_wstrb, axi_wlast};
    last_arvalid = core_active && axi_arvalid;
    last_arready = axi_arready;
    last_ar = {axi_araddr, axi_arlen};
    last_fill_valid = core_active && fill_valid;
    last_fill_ready = fill_ready;
    last_fill = {fill_queue, fill_tag, fill_last, fill_error, fill_dwords, fill_data};

    // The queue fabric and the memory fabric are reset with rst_n and restart at a record boundary.
    if (!core_samples[0]) begin
      memory.reset();
      if (falling) begin
        $display("cycle %0d: rst_n low", cycle);
        if (spill_busy && spill_beat != 0)
          $display("rst_n cuts a record of queue %0d after %0d of its %0d beats", spill_job.queue, spill_beat, spill_beats);
        spill_after_reset = 1'b1;
        model.core_reset();
        clear_traffic();
        core_reset_cycle = cycle;
      end
      spill_busy = 1'b0;
      spill_valid <= 1'b0;
      launch_valid <= 1'b0;
      fill_ready <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      drive_memory();
      drive_spill(spill_handshake);
      drive_launch(launch_handshake);
      drive_fill_ready();
    end

    // deadlock
    if (spill_handshake || launch_handshake || fill_handshake || (axi_awvalid && axi_awready) || (axi_wvalid && axi_wready)
        || (axi_bvalid && axi_bready) || (axi_arvalid && axi_arready) || (axi_rvalid && axi_rready) || !core_samples[0]
        || apb_accesses != last_apb_accesses)
      last_transfer_cycle = cycle;
    last_apb_accesses = apb_accesses;
    if (cycle > last_transfer_cycle + idle_limit && !finished) begin
      fail($sformatf("no transfer on any port for %0d cycles: %s", idle_limit, model.pending()));
      finish_test();
    end
    if (cycle > pass_start_cycle + cycle_limit && !finished) begin
      fail($sformatf("watchdog: test %s seed %0d still running after %0d cycles", test_name, seed, cycle_limit));
      finish_test();
    end
    if (model.errors > 0 && first_error_seed < 0) first_error_seed = seed;
    if (model.errors >= 20 && !finished) finish_test();
  end

  task automatic drive_memory();
    memory.step(cycle,
                axi_awvalid, axi_awid, axi_awaddr, axi_awlen,
                axi_wvalid, axi_wdata, axi_wstrb,
                axi_bready,
                axi_arvalid, axi_araddr, axi_arlen,
                axi_rready);
    axi_awready <= memory.awready;
    axi_wready <= memory.wready;
    axi_arready <= memory.arready;
    axi_bvalid <= memory.bvalid;
    axi_bid <= memory.bid;
    axi_bresp <= memory.bresp;
    axi_rvalid <= memory.rvalid;
    axi_rdata <= memory.rdata;
    axi_rresp <= memory.rresp;
    axi_rlast <= memory.rlast;
  endtask

  task automatic drive_spill(bit handshake);
    logic [255:0] data;
    if (handshake) begin
      spill_job_beat++;
      if (spill_beat == spill_beats - 1) begin
        spill_beat = 0;
        spill_records_left--;
        if (spill_records_left == 0) begin
          spill_done_cycle[spill_job.id] = cycle;
          spill_busy = 1'b0;
        end
      end else begin
        spill_beat++;
      end
    end
    if (spill_valid && !spill_ready) return;

    if (fabric_order && spill_beat == 0 && !select_fabric_job()) begin
      spill_valid <= 1'b0;
      spill_offer_valid = 1'b0;
      return;
    end
    if (!spill_busy && spill_jobs.size() > 0) begin
      spill_job = spill_jobs.pop_front();
      spill_busy = 1'b1;
      spill_records_left = spill_job.records;
      spill_beat = 0;
      spill_job_beat = 0;
    end
    if (spill_busy && spill_beat == 0) spill_beats = (model.queue[spill_job.queue].record_size + 7) / 8;
    if (!spill_busy || random.chance(spill_gap_percent)) begin
      spill_valid <= 1'b0;
      spill_offer_valid = 1'b0;
      return;
    end
    spill_offer_valid = 1'b1;
    spill_offer_queue = spill_job.queue;

    // random padding lanes
    data = random.line();
    spill_valid <= 1'b1;
    spill_queue <= 2'(spill_job.queue);
    spill_last <= (spill_beat == spill_beats - 1) ^ (spill_job_beat == spill_job.framing_beat);
    spill_data <= data;
  endtask

  // first sent launch still short of records
  function automatic int waiting_launch_queue();
    while (sent_launches.size() > 0
           && sent_launches[0].last_record <= model.queue[sent_launches[0].queue].complete_records())
      void'(sent_launches.pop_front());
    foreach (sent_launches[i])
      if (sent_launches[i].last_record > model.queue[sent_launches[i].queue].complete_records())
        return sent_launches[i].queue;
    return -1;
  endfunction

  // At a record boundary, move to the first job of the queue that a sent launch waits for. The rest of
  // the current job goes back to the front of the list. Returns 0 when no such job is queued yet.
  function automatic bit select_fabric_job();
    int q = waiting_launch_queue();
    if (q < 0 || (spill_busy && spill_job.queue == q)) return 1'b1;
    if (spill_busy) begin
      spill_job.records = spill_records_left;
      spill_jobs.push_front(spill_job);
      spill_busy = 1'b0;
    end
    foreach (spill_jobs[i])
      if (spill_jobs[i].queue == q) begin
        spill_job = spill_jobs[i];
        spill_jobs.delete(i);
        spill_busy = 1'b1;
        spill_records_left = spill_job.records;
        spill_job_beat = 0;
        if (i != 0) fabric_switches++;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  task automatic drive_launch(bit handshake);
    launch_job_t job;
    logic [63:0] data;
    if (launch_valid && !launch_ready) return;
    if (launch_jobs.size() == 0 || !launch_due(launch_jobs[0]) || random.chance(launch_gap_percent)) begin
      launch_valid <= 1'b0;
      return;
    end

    // A launch short of records waits while a beat of another queue is offered.
    if (fabric_order && spill_offer_valid && spill_offer_queue != launch_jobs[0].queue
        && model.queue[launch_jobs[0].queue].launched + launch_jobs[0].count
           > model.queue[launch_jobs[0].queue].complete_records()) begin
      launch_valid <= 1'b0;
      return;
    end
    job = launch_jobs.pop_front();

    // random reserved bits
    data = {random.next(), random.next()};
    data[1:0] = 2'(job.queue);
    data[15:8] = 8'(random.next());
    data[27:16] = 12'(job.count - 1);
    launch_valid <= 1'b1;
    launch_data <= data;
  endtask

  task automatic drive_fill_ready();
    if (fill_hold) begin
      fill_ready <= 1'b0;
    end else if (fill_stall_left > 0) begin
      fill_stall_left--;
      fill_ready <= 1'b0;
    end else if (random.chance(fill_stall_percent)) begin
      fill_stall_left = random.range(1, fill_stall_max) - 1;
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= random.chance(fill_ready_percent);
    end
  endtask

  // APB clock edge
  always @(posedge pclk) begin
    apb_samples = {apb_samples[2:0], presetn};
    if (!apb_samples[0] && apb_samples[1]) $display("cycle %0d: presetn low", cycle);
    if (test_mode ? !apb_samples[1] : !apb_samples[2] && !apb_samples[3]) begin
      apb_reset_seen = 1'b1;
      if (apb_pready) fail("apb_pready high while the APB side is in reset");
      if (apb_irq) fail("apb_irq high while the APB side is in reset");
    end
    if (apb_reset_seen && core_reset_seen && apb_samples == 4'hF && model.error_events == 0
        && cycle > core_reset_cycle + 200 && apb_irq)
      fail("apb_irq high with no error reported");
  end

  // APB master
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data, output bit error,
                              output bit completed);
    int waited = 0;
    read_data = '0;
    error = 1'b0;
    completed = 1'b0;
    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pstrb <= write ? strobe : 4'h0;
    apb_start_cycle = cycle;
    apb_accesses++;
    forever begin
      @(posedge pclk);
      if (!presetn) break;
      if (apb_penable && apb_pready) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        completed = 1'b1;
        break;
      end
      apb_penable <= 1'b1;
      if (++waited > 2000) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0, logic [3:0] strobe = 4'hF);
    logic [31:0] ignored;
    bit error;
    bit completed;
    apb_transfer(1'b1, address, data, strobe, ignored, error, completed);
    if (completed && error != expect_error)
      fail($sformatf("APB write of %h to %h: PSLVERR %0d, expected %0d", data, address, error, expect_error));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    bit completed;
    apb_transfer(1'b0, address, 32'h0, 4'h0, data, error, completed);
    if (completed && error != expect_error)
      fail($sformatf("APB read of %h: PSLVERR %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  // queue configuration
  // Unlisted bits are written with ones, which the registers must ignore.
  task automatic set_ring(int q, longint base, int pages);
    apb_write(queue_register(q, RING_BASE_LO), 32'(base) | 32'h3FF);
    apb_write(queue_register(q, RING_BASE_HI), {16'hA5C3, 16'(base >> 32)});
    apb_write(queue_register(q, RING_SIZE), 32'hFFFF_FFC0 | 32'(pages - 1));
    model.set_ring(q, base, pages);
  endtask

  task automatic set_record_size(int q, int dwords);
    apb_write(queue_register(q, RECORD_SIZE), 32'hFFFF_FFC0 | 32'(dwords - 1));
    model.set_record_size(q, dwords);
  endtask

  task automatic configure(int sizes[4], int rings[4], int variant = 0);
    foreach (sizes[q]) begin
      set_ring(q, ring_base(q, variant), rings[q]);
      set_record_size(q, sizes[q]);
    end
    apb_write(REG_IRQ_ENABLE, 32'h7);
  endtask

  task automatic check_config(int q);
    apb_expect(queue_register(q, RING_BASE_LO), 32'(model.queue[q].ring_base) & 32'hFFFF_FC00);
    apb_expect(queue_register(q, RING_BASE_HI), 32'(model.queue[q].ring_base >> 32) & 32'h0000_FFFF);
    apb_expect(queue_register(q, RING_SIZE), 32'(model.queue[q].ring_size - 1));
    apb_expect(queue_register(q, RECORD_SIZE), 32'(model.queue[q].record_size - 1));
  endtask

  // counters when drained
  task automatic check_counters();
    apb_expect(REG_PAGES_WRITTEN, 32'(model.b_responses));
    apb_expect(REG_PAGES_READ, 32'(model.pages_read));
    apb_expect(REG_ERROR_COUNT, (model.error_events > 65535) ? 32'hFFFF : 32'(model.error_events));
    apb_expect(REG_IRQ_STATUS, 32'(model.status));
    for (int q = 0; q < 4; q++) apb_expect(queue_register(q, QUEUE_STATUS), 32'h0);
  endtask

  task automatic check_error_log(int kind, int q, int slot);
    logic [31:0] expected = 32'h8000_0000 | (32'(kind) << 24) | (32'(q) << 8) | 32'(slot & 63);
    apb_expect(REG_ERROR_LOG, expected);
  endtask

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_spill_idle(int limit = 100000);
    int waited = 0;
    while ((spill_busy || spill_jobs.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail("spill port never took every queued record");
  endtask

  task automatic wait_drained(int limit = 100000);
    int waited = 0;
    while (waited < limit) begin
      @(posedge clk);
      waited++;
      if (!spill_busy && spill_jobs.size() == 0 && launch_jobs.size() == 0 && !launch_valid
          && model.drained() && memory.idle())
        break;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic did not drain within %0d cycles (%0d spill jobs left): %s", limit,
                     spill_jobs.size() + spill_busy, model.pending()));
      return;
    end

    // silence after the drain
    repeat (64) begin
      @(posedge clk);
      if (fill_valid) fail("fill beat after every launch was delivered");
      if (axi_awvalid || axi_arvalid) fail("AXI request after every launch was delivered");
    end
  endtask

  task automatic wait_ready(int limit = 20000);
    int waited = 0;
    while (!(spill_ready && launch_ready) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail("spill_ready and launch_ready never rose after reset");
  endtask

  // launch spilled records
  function automatic void launch_spilled(int q, int age, bit split);
    rpe_queue_model s = model.queue[q];
    longint last = s.complete_records();
    longint count;
    if (full_pages_only) begin
      longint boundary = (s.dwords() / PAGE_DWORDS) * PAGE_DWORDS;
      if (boundary == 0) return;
      last = s.record_of(boundary - 1);
      if (s.record_end(last) <= boundary) last++;
      if (last > s.complete_records()) last = s.complete_records();
    end
    while (last > launch_planned[q] && s.records[last - 1].done_cycle > cycle - age) last--;
    count = last - launch_planned[q];
    if (count <= 0) return;
    if (count > 4096) count = 4096;
    if (split) count = random.range(1, int'(count));
    launch(q, int'(count));
  endfunction

  task automatic launch_policy(int generation);
    while (policy_enabled && generation == policy_generation) begin
      repeat (random.range(policy_period_low, policy_period_high)) @(posedge clk);
      if (!rst_n) continue;
      for (int q = 0; q < 4; q++)
        if (policy_enabled && generation == policy_generation) launch_spilled(q, policy_age, policy_split);
    end
  endtask

  task automatic traffic_generator(int generation);
    while (generator_enabled && generation == generator_generation) begin
      @(posedge clk);
      if (spill_jobs.size() < 2) void'(spill(random.range(0, 3), random.range(1, generator_records_max)));
    end
  endtask

  // background traffic
  task automatic start_policy();
    policy_enabled = 1'b1;
    policy_generation++;
    fork
      launch_policy(policy_generation);
    join_none
  endtask

  task automatic start_generator();
    generator_enabled = 1'b1;
    generator_generation++;
    fork
      traffic_generator(generator_generation);
    join_none
  endtask

  // stop and launch the rest
  task automatic stop_traffic();
    generator_enabled = 1'b0;
    policy_enabled = 1'b0;
    full_pages_only = 1'b0;
    wait_spill_idle();
    wait_cycles(4);
    for (int q = 0; q < 4; q++) launch_spilled(q, 0, 1'b0);
  endtask

  // resets
  // Call it at a falling clk edge, so that the pin is low for exactly that many rising edges.
  task automatic core_reset_pulse(int length);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(int length);
    presetn = 1'b0;
    repeat (length) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic start_up(int core_cycles, int apb_cycles);
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (apb_cycles) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    wait_ready();
    apb_expect(REG_ID, ID_VALUE);
  endtask

  function automatic void memory_defaults();
    memory.aw_ready_percent = 100;
    memory.aw_wait = 0;
    memory.aw_after_w = 1'b0;
    memory.w_ready_percent = 100;
    memory.ar_ready_percent = 100;
    memory.b_latency_min = 20;
    memory.b_latency_max = 100;
    memory.r_latency_min = 8;
    memory.r_latency_max = 20;
    memory.r_gap_percent = 0;
    memory.r_gap_max = 1;
    memory.b_error_percent = 0;
    memory.r_error_percent = 0;
    memory.b_exokay_percent = 0;
    memory.r_exokay_percent = 0;
  endfunction

  function automatic string rate(longint beats, longint cycles);
    longint milli = (cycles > 0) ? (beats * 1000) / cycles : 0;
    return $sformatf("%0d.%03d", milli / 1000, milli % 1000);
  endfunction

  // sustained workload
  task automatic test_workload();
    int sizes[4] = '{8, 3, 12, 20};
    int rings[4] = '{64, 64, 64, 64};
    int beats = 0;
    longint window;
    configure(sizes, rings);
    memory.b_latency_min = 40;
    memory.b_latency_max = 300;
    memory.r_latency_min = 12;
    memory.r_latency_max = 30;

    // Every launch trails the end of its run by 400 cycles. A run's last page is often closed only by
    // its launch, and then still needs a write, a B response and a read before its records can leave,
    // so the fill must run far enough behind the spill to cover that path after a 256-beat run. The
    // first read is answered after 800 cycles to start the fill that far behind; holding back the first
    // launch instead would bunch the launches behind it, with their last pages all still being written.
    memory.slow_reads = 1;
    memory.slow_read_latency = 800;
    while (beats < 6000) begin
      int q = random.range(0, 3);
      int per_record = (sizes[q] + 7) / 8;
      int records = random.range(32, 256) / per_record;
      int job = spill(q, records);
      launch(q, records, job, 400);
      beats += records * per_record;
    end
    wait_spill_idle();
    wait_drained();

    window = last_spill_cycle - first_fill_cycle + 1;
    if (first_fill_cycle < 0 || window < 1000) begin
      fail("workload: the fill port did not start well before the spill ended");
      return;
    end
    $display("workload window: cycles %0d to %0d, %0d spill beats, %0d fill beats",
             first_fill_cycle, last_spill_cycle, spill_total - spill_before_first_fill, fill_at_last_spill);
    add_rate("spill_beats_per_cycle", spill_total - spill_before_first_fill, window);
    add_rate("fill_beats_per_cycle", fill_at_last_spill, window);
    if (spill_total - spill_before_first_fill < window)
      fail($sformatf("workload: spill port lost %0d cycles in the window", window - (spill_total - spill_before_first_fill)));
    if (fill_at_last_spill < window)
      fail($sformatf("workload: fill port lost %0d cycles in the window", window - fill_at_last_spill));
    check_counters();
  endtask

  // full pages at the longest B latency
  task automatic test_fullpage();
    int sizes[4] = '{8, 24, 40, 12};
    int rings[4] = '{64, 64, 64, 64};
    int beats = 0;
    longint cycles;
    longint start_total;
    configure(sizes, rings);
    memory.b_latency_min = 32 * TRACKER_DEPTH - 1;
    memory.b_latency_max = 32 * TRACKER_DEPTH - 1;
    memory.r_latency_min = 20;
    memory.r_latency_max = 20;

    // Queue 3 (12-dword records) leaves W slack, so it gets only a small share of the traffic.
    while (beats < 6000) begin
      int q = random.chance(10) ? 3 : random.range(0, 2);
      int per_record = (sizes[q] + 7) / 8;
      int records = random.range(64, 256) / per_record;
      void'(spill(q, records));
      beats += records * per_record;
    end
    full_pages_only = 1'b1;
    policy_age = 64;
    policy_period_low = 32;
    policy_period_high = 32;
    start_policy();
    wait_spill_idle();
    cycles = last_spill_cycle - first_spill_cycle + 1;
    stop_traffic();
    wait_drained();

    $display("full pages at B latency %0d: %0d spill beats in %0d cycles, %s per cycle",
             memory.b_latency_max, spill_total, cycles, rate(spill_total, cycles));
    add_rate("spill_fullpage_beats_per_cycle", spill_total, cycles);
    if (spill_total < cycles) fail($sformatf("spill port lost %0d cycles with full pages", cycles - spill_total));
    check_counters();

    // records that straddle most page boundaries
    sizes = '{56, 24, 40, 52};
    set_record_size(0, sizes[0]);
    set_record_size(3, sizes[3]);
    first_spill_cycle = -1;
    start_total = spill_total;
    beats = 0;
    while (beats < 4000) begin
      int q = random.range(0, 3);
      int per_record = (sizes[q] + 7) / 8;
      int records = random.range(64, 256) / per_record;
      void'(spill(q, records));
      beats += records * per_record;
    end
    full_pages_only = 1'b1;
    start_policy();
    wait_spill_idle();
    cycles = last_spill_cycle - first_spill_cycle + 1;
    stop_traffic();
    wait_drained();
    $display("records of 56, 24, 40 and 52 dwords at B latency %0d: %0d spill beats in %0d cycles, %s per cycle",
             memory.b_latency_max, spill_total - start_total, cycles, rate(spill_total - start_total, cycles));
    add_rate("spill_fullpage_beats_per_cycle", spill_total - start_total, cycles);
    if (spill_total - start_total < cycles)
      fail($sformatf("spill port lost %0d cycles with 56, 24, 40 and 52-dword records", cycles - (spill_total - start_total)));
    check_counters();
  endtask

  // queue switch at every record
  task automatic test_switch();
    int sizes[4] = '{1, 9, 16, 6};
    int rings[4] = '{64, 64, 64, 64};
    int q = 0;
    longint cycles;
    configure(sizes, rings);
    memory.b_latency_min = 20;
    memory.b_latency_max = 200;
    for (int i = 0; i < 1500; i++) begin
      q = (q + random.range(1, 3)) % 4;
      void'(spill(q, 1));
    end
    policy_age = 150;
    policy_period_low = 40;
    policy_period_high = 120;
    start_policy();
    wait_spill_idle();
    cycles = last_spill_cycle - first_spill_cycle + 1;
    stop_traffic();
    wait_drained();
    $display("switching at every record: %0d spill beats in %0d cycles, %s per cycle", spill_total, cycles, rate(spill_total, cycles));
    if (spill_total < cycles) fail($sformatf("spill port lost %0d cycles while switching queues", cycles - spill_total));
    check_counters();
    fill_switch();
    fill_rotation(63, 2, 24);
    fill_rotation(57, 20, 24);
  endtask

  // queue switch at every launch
  // Every launch takes at least eight fill beats and names another queue than the launch before.
  // The pages are written and answered before the first launch, and each AR is answered in the next
  // cycle with no gaps, so the fill port must deliver a beat in every cycle from its first beat to
  // the last beat of the last launch.
  task automatic fill_switch();
    int sizes[4] = '{63, 6, 57, 20};
    int queues[$];
    int counts[$];
    int records[4] = '{0, 0, 0, 0};
    int q = 0;
    int waited = 0;
    longint fill_before;
    longint start;
    longint beats;
    longint cycles;
    foreach (sizes[i]) set_record_size(i, sizes[i]);
    for (int i = 0; i < 48; i++) begin
      int per_record;
      int count;
      q = (q + random.range(1, 3)) % 4;
      per_record = (sizes[q] + 7) / 8;
      count = (8 + per_record - 1) / per_record + random.range(0, 1);
      queues.push_back(q);
      counts.push_back(count);
      records[q] += count;
    end

    // A page more of each queue, so that every page these launches read is full and written.
    for (int i = 0; i < 4; i++) void'(spill(i, records[i] + PAGE_DWORDS / sizes[i] + 1));
    wait_spill_idle();
    wait_cycles(600);
    while ((model.outstanding.size() > 0 || memory.writes.size() > 0) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    memory.r_latency_min = 1;
    memory.r_latency_max = 1;
    memory.r_gap_percent = 0;
    memory.ar_ready_percent = 100;

    fill_before = fill_total;
    foreach (queues[i]) launch(queues[i], counts[i]);
    waited = 0;
    while (fill_total == fill_before && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    start = last_fill_cycle;
    while ((launch_jobs.size() > 0 || launch_valid || model.launches.size() > 0) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000) fail("launches that switch queue were not delivered within 20000 cycles");
    beats = fill_total - fill_before;
    cycles = last_fill_cycle - start + 1;
    $display("%0d launches switching queue at every launch, R one cycle after AR: %0d fill beats in %0d cycles, %s per cycle",
             queues.size(), beats, cycles, rate(beats, cycles));
    add_rate("fill_switch_beats_per_cycle", beats, cycles);
    if (beats < cycles) fail($sformatf("fill port lost %0d cycles over launches that switch queue", cycles - beats));

    for (int i = 0; i < 4; i++) launch(i, PAGE_DWORDS / sizes[i] + 1);
    wait_drained();
    check_counters();
  endtask

  // one-record launches in queue order
  // All four queues get records of one size from a fresh page, so their records cross a page
  // boundary in consecutive launches, and a record that starts in the last line of a page needs a
  // burst in each page. The fill port must still deliver a beat in every cycle, with the read
  // latency hidden too.
  task automatic fill_rotation(int size, int latency, int per_queue);
    int waited = 0;
    longint fill_before;
    longint start;
    longint beats;
    longint cycles;
    for (int q = 0; q < 4; q++) set_record_size(q, size);
    for (int q = 0; q < 4; q++) void'(spill(q, per_queue + PAGE_DWORDS / size + 1));
    wait_spill_idle();
    wait_cycles(600);
    while ((model.outstanding.size() > 0 || memory.writes.size() > 0) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    memory.r_latency_min = latency;
    memory.r_latency_max = latency;
    memory.r_gap_percent = 0;
    memory.ar_ready_percent = 100;

    fill_before = fill_total;
    for (int i = 0; i < per_queue; i++)
      for (int q = 0; q < 4; q++) launch(q, 1);
    waited = 0;
    while (fill_total == fill_before && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    start = last_fill_cycle;
    while ((launch_jobs.size() > 0 || launch_valid || model.launches.size() > 0) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000) fail($sformatf("one-record launches of %0d dwords were not delivered within 20000 cycles", size));
    beats = fill_total - fill_before;
    cycles = last_fill_cycle - start + 1;
    $display("%0d one-record launches of %0d dwords in queue order, R %0d cycles after AR: %0d fill beats in %0d cycles, %s per cycle",
             4 * per_queue, size, latency, beats, cycles, rate(beats, cycles));
    add_rate("fill_switch_beats_per_cycle", beats, cycles);
    if (beats < cycles)
      fail($sformatf("fill port lost %0d cycles over one-record launches of %0d dwords with R %0d cycles after AR",
                     cycles - beats, size, latency));

    for (int q = 0; q < 4; q++) launch(q, PAGE_DWORDS / size + 1);
    wait_drained();
    check_counters();
  endtask

  // fill latency
  task automatic test_latency();
    int sizes[4] = '{1, 5, 13, 7};
    int rings[4] = '{64, 64, 64, 64};
    longint reads_before;
    longint stalled_reads;
    longint fill_before;
    longint fill_start;
    longint waits_before;
    int pages_before;
    configure(sizes, rings);
    memory.b_latency_min = 20;
    memory.b_latency_max = 60;
    for (int round = 0; round < 24; round++) begin
      int q = round % 4;
      int records = random.range(8, 80);
      int mode = random.range(0, 2);
      int gaps = round % 3;
      memory.r_gap_percent = (gaps == 0) ? 0 : 35;
      memory.r_gap_max = (gaps == 2) ? 4 : 1;
      memory.r_latency_min = random.range(4, 12);
      memory.r_latency_max = memory.r_latency_min + 8;

      // consumer stalls
      fill_stall_percent = (round % 4 == 3) ? 2 : 0;
      fill_stall_max = 30;
      if (mode == 0) begin
        int job = spill(q, records);
        launch(q, records, job, random.range(0, 300));
      end else if (mode == 1) begin
        launch(q, records);
        void'(spill(q, records));
      end else begin
        int job = spill(q, records);
        launch(q, records / 2, job, 50);
        launch(q, records - records / 2, job, 50);
      end
      wait_drained();
    end

    // consumer stall ahead of five full pages
    // First five launches of a page each, then one launch of five pages, whose last lines are read
    // while the lines taken during the stall drain and count for the latency.
    memory.r_gap_percent = 0;
    memory.r_latency_min = 4;
    memory.r_latency_max = 12;
    fill_stall_percent = 0;
    set_record_size(0, 8);
    for (int launches = 5; launches >= 1; launches -= 4) begin
      int held = 0;
      longint samples_before;
      void'(spill(0, 5 * PAGE_DWORDS / 8));
      wait_spill_idle();
      wait_cycles(300);
      fill_hold = 1'b1;
      wait_cycles(2);
      reads_before = r_total;
      for (int i = 0; i < launches; i++) launch(0, 5 * PAGE_DWORDS / 8 / launches);
      repeat (400) begin
        @(posedge clk);
        if (model.lines_held() > held) held = model.lines_held();
      end
      stalled_reads = r_total - reads_before;
      samples_before = model.latency_samples;
      fill_hold = 1'b0;
      wait_drained();
      $display("consumer stall ahead of five pages in %0d launches: %0d R beats accepted, fill staging held up to %0d lines, %0d R beats counted after it",
               launches, stalled_reads, held, model.latency_samples - samples_before);
      if (held < 120)
        fail($sformatf("fill staging held at most %0d lines during a consumer stall ahead of five pages, expected at least 120", held));
      if (launches == 1 && model.latency_samples == samples_before)
        fail("no R beat of the five-page launch was counted for the latency after the consumer stall");
    end

    // short launches over shared lines
    // Lines shared by consecutive launches of a queue are held or read again, often with another
    // queue's launch in between, while R answers within a few cycles. A held line of 1-dword
    // records still has several beats to give when the next line arrives.
    memory.r_latency_min = 1;
    memory.r_latency_max = 3;
    memory.r_gap_percent = 20;
    memory.r_gap_max = 2;
    for (int q = 0; q < 4; q++) void'(spill(q, 120));
    wait_spill_idle();
    wait_cycles(300);
    begin
      int launched[4] = '{0, 0, 0, 0};
      int left = 4 * 120;
      while (left > 0) begin
        int q = random.range(0, 3);
        int count = random.range(1, 3);
        if (launched[q] == 120) continue;
        if (count > 120 - launched[q]) count = 120 - launched[q];
        launch(q, count);
        launched[q] += count;
        left -= count;
      end
    end
    wait_drained();
    memory.r_gap_percent = 0;

    // a queue's next launch after the fill port has gone idle
    // The first launch of each pair usually ends inside a line, which then waits in fill staging
    // until the second launch of the queue arrives.
    for (int q = 0; q < 4; q++) void'(spill(q, 100));
    wait_spill_idle();
    wait_cycles(300);
    begin
      int launched[4] = '{0, 0, 0, 0};
      for (int pair = 0; pair < 16; pair++) begin
        int q = pair % 4;
        for (int i = 0; i < 2; i++) begin
          int count = random.range(1, 12);
          launch(q, count);
          launched[q] += count;
          while (launch_jobs.size() > 0 || launch_valid || model.launches.size() > 0) @(posedge clk);
          wait_cycles(20);
        end
      end
      for (int q = 0; q < 4; q++) launch(q, 100 - launched[q]);
    end
    wait_drained();

    // one 63-dword record per launch
    // A launch that finds its records in the open page forces that page closed at once, so the fill
    // never waits for its write. The close is decided per queue, so every queue runs the case.
    memory.r_latency_min = 1;
    memory.r_latency_max = 1;
    for (int q = 0; q < 4; q++) begin
      int size_before = model.queue[q].record_size;
      set_record_size(q, 63);
      pages_before = model.queue[q].pages.size();
      void'(spill(q, 40));
      wait_spill_idle();
      wait_cycles(300);
      reads_before = r_total;
      fill_before = fill_total;
      waits_before = memory_wait_cycles;
      for (int i = 0; i < 40; i++) launch(q, 1);
      while (fill_total == fill_before) @(posedge clk);
      fill_start = last_fill_cycle;
      wait_drained();
      begin
        longint lines = 0;
        longint beats = fill_total - fill_before;
        longint cycles = last_fill_cycle - fill_start + 1;
        longint waits = memory_wait_cycles - waits_before;
        for (int i = pages_before; i < model.queue[q].pages.size(); i++) lines += model.queue[q].pages[i].lines;
        $display("queue %0d, 63-dword records, one per launch: %0d R beats for %0d lines, %0d fill beats in %0d cycles, %s per cycle, memory waits %0d cycles",
                 q, r_total - reads_before, lines, beats, cycles, rate(beats, cycles), waits);
        if (r_total - reads_before != lines)
          fail($sformatf("queue %0d: 63-dword launches read %0d R beats for %0d distinct lines", q, r_total - reads_before, lines));
        if (beats < cycles && waits == 0)
          fail($sformatf("queue %0d: fill port lost %0d cycles over 63-dword launches with R at full rate", q, cycles - beats));
      end
      set_record_size(q, size_before);
    end

    // head launch short of records ahead of five resident pages
    // Queue 3's five pages would fill fill staging on their own, so the lines of the later launch
    // must leave room for the records of queue 0 that arrive 1,000 cycles after both launches.
    memory.r_latency_min = 2;
    memory.r_latency_max = 6;
    void'(spill(3, 5 * PAGE_DWORDS / sizes[3]));
    wait_spill_idle();
    wait_cycles(600);
    launch(0, 40);
    launch(3, 5 * PAGE_DWORDS / sizes[3]);
    wait_cycles(1000);
    void'(spill(0, 40));
    wait_drained();

    // launches ahead of their 1-dword records
    // Every launch is sent before its records, which arrive at one beat a cycle with an idle cycle
    // between launches, so the fill port catches up and each launch closes a page that is written
    // and read just in time. With B and R after one cycle, a launch often reaches the head in the
    // cycle in which its page's first line is planned, while beats of its own are still ahead.
    memory.b_latency_min = 1;
    memory.b_latency_max = 1;
    memory.r_latency_min = 1;
    memory.r_latency_max = 1;
    set_record_size(0, 1);
    begin
      int counts[$];
      longint samples_before = model.latency_samples;
      for (int i = 0; i < 400; i++) begin
        counts.push_back(random.range(3, 40));
        launch(0, counts[i]);
      end
      foreach (counts[i]) begin
        void'(spill(0, counts[i]));
        wait_spill_idle();
      end
      wait_drained();
      $display("400 launches ahead of their 1-dword records: %0d R beats counted", model.latency_samples - samples_before);
      if (model.latency_samples == samples_before)
        fail("no R beat of the launches ahead of their records was counted for the latency");
    end

    $display("fill latency: worst %0d cycles over %0d R beats, first for the R beat of cycle %0d",
             model.worst_latency, model.latency_samples, model.worst_latency_cycle);
    $display("FIGURE fill_latency_cycles %0d", model.worst_latency);
    if (model.latency_samples < 200) fail($sformatf("only %0d R beats qualified for the latency figure", model.latency_samples));
    if (model.worst_latency > 6) fail($sformatf("fill latency %0d cycles is over 6", model.worst_latency));
    check_counters();
  endtask

  // read-after-write hazard
  task automatic test_hazard();
    int sizes[4] = '{8, 5, 32, 3};
    int rings[4] = '{2, 2, 2, 2};

    // Two-page rings make a read that passes its write return the page written two before it.
    configure(sizes, rings);
    for (int round = 0; round < 16; round++) begin
      int q = random.range(0, 3);
      int other = (q + 1) % 4;
      int page_records = PAGE_DWORDS / sizes[q];
      memory.b_latency_min = 150 + round;
      memory.b_latency_max = 400 + 8 * round;
      case (round % 4)
        0: begin
          int records = random.range(1, page_records - 1);
          int job = spill(q, records);
          launch(q, records, job, random.range(5, 40));
        end
        1: begin
          // launch first, ring full
          int records = random.range(page_records, 3 * page_records);
          launch(q, records);
          void'(spill(q, records));
        end
        2: begin
          int records = page_records + random.range(1, page_records - 1);
          int job = spill(q, records);
          launch(q, records, job, 10);
        end
        default: begin
          int records = random.range(1, page_records - 1);
          int other_records = random.range(1, PAGE_DWORDS / sizes[other] - 1);
          int first = spill(q, records);
          int second = spill(other, other_records);
          launch(q, records, first, 0);
          launch(other, other_records, second, 0);
        end
      endcase
      wait_drained();
    end

    // R in the cycle after the AR
    memory.r_latency_min = 1;
    memory.r_latency_max = 1;
    memory.b_latency_min = 30;
    memory.b_latency_max = 90;
    model.closest_ar_after_b = 1 << 30;
    for (int round = 0; round < 8; round++) begin
      int q = round % 4;
      int records = random.range(1, PAGE_DWORDS / sizes[q] - 1);
      if (round < 4) begin
        int job = spill(q, records);
        launch(q, records, job, random.range(0, 10));
      end else begin
        launch(q, records);
        void'(spill(q, records));
      end
      wait_drained();
    end
    $display("reads answered in one cycle: closest AR %0d cycles after the B of its page", model.closest_ar_after_b);
    if (model.closest_ar_after_b >= (1 << 30)) fail("no read followed a B response in the one-cycle read case");
    check_counters();

    // waiting launch across a late B response
    // Queue 2 gets a 64-page ring, and only the write to slot 20 (descriptor 148) is answered after
    // the longest B latency, so the read of that page waits on its own B and not on the pages before.
    memory.b_latency_min = 20;
    memory.b_latency_max = 100;
    set_ring(2, ring_base(2, 2), 64);
    memory.slow_write_address = ring_base(2, 2) + 20 * 1024;
    memory.slow_write_latency = 32 * TRACKER_DEPTH - 1;
    launch(2, 24 * PAGE_DWORDS / sizes[2]);
    void'(spill(2, 24 * PAGE_DWORDS / sizes[2]));
    wait_drained();
    memory.slow_write_address = -1;

    // queue 1 ring wraps while full
    // The ring is first moved on to slot 63, then filled with 64 pages and the spill staging pool
    // behind it, so slot 63 comes round again while it still holds an unread page.
    memory.b_latency_min = 30;
    memory.b_latency_max = 90;
    set_ring(1, ring_base(1, 3), 64);
    set_record_size(1, 8);
    launch(1, 63 * PAGE_DWORDS / 8);
    void'(spill(1, 63 * PAGE_DWORDS / 8));
    wait_drained();
    begin
      longint start = model.queue[1].dwords();
      void'(spill(1, 69 * PAGE_DWORDS / 8));
      wait_cycles(64 * 32 + 1500);
      if (!spill_busy || model.queue[1].dwords() - start >= 69 * PAGE_DWORDS)
        fail("queue 1 took every record of 69 pages with a 64-page ring and no launch");
    end
    launch(1, 69 * PAGE_DWORDS / 8);
    wait_drained();
    check_counters();

    // every slot closed under a waiting launch, AW slow
    // A launch waits ahead of 66 pages of each queue in turn. The spill port gets a beat in about two
    // cycles of three, every AW waits 12 cycles for AWREADY and B follows within 8 cycles, so the reads
    // catch up with the spill and every ring slot holds a closed page that the waiting launch needs
    // before its AW has been taken. Its read must still wait for that write and its B response.
    spill_gap_percent = 33;
    memory.aw_wait = 12;
    memory.b_latency_min = 4;
    memory.b_latency_max = 8;
    memory.r_latency_min = 2;
    memory.r_latency_max = 6;
    for (int q = 0; q < 4; q++) begin
      set_ring(q, ring_base(q, 4), 64);
      set_record_size(q, 8);
      launch(q, 66 * PAGE_DWORDS / 8);
      void'(spill(q, 66 * PAGE_DWORDS / 8));
      wait_drained();
    end
    spill_gap_percent = 0;

    // a launch waiting on every slot of one ring, AW slow
    // The timing above leaves some slots untried. Here a launch of one page is taken before any of
    // its records, and that page then fills, closes and waits 40 cycles for AWREADY, once in each
    // slot of queue 2's ring. Its read must still wait for the AW and the B response.
    memory.aw_wait = 40;
    set_ring(2, ring_base(2, 5), 64);
    set_record_size(2, 8);
    for (int slot = 0; slot < 64; slot++) begin
      launch(2, PAGE_DWORDS / 8);
      while (launch_jobs.size() > 0 || launch_valid) @(posedge clk);
      wait_cycles(20);
      void'(spill(2, PAGE_DWORDS / 8));
      wait_drained();
    end
    memory.aw_wait = 0;
    check_counters();
  endtask

  // error status, log and count
  task automatic check_error(int kind, int q, int slot, int events);
    wait_cycles(100);
    apb_expect(REG_IRQ_STATUS, 32'h1 << (kind - 1));
    if (!apb_irq) fail($sformatf("apb_irq low after an error of kind %0d with the interrupt enabled", kind));
    check_error_log(kind, q, slot);
    apb_expect(REG_ERROR_COUNT, 32'(events));
    apb_write(REG_IRQ_STATUS, 32'h1 << (kind - 1));
    model.status = 0;
    wait_cycles(50);
    apb_expect(REG_IRQ_STATUS, 32'h0);
    if (apb_irq) fail("apb_irq high after IRQ_STATUS was cleared");
  endtask

  function automatic void target_queue(int q);
    memory.forced_b_low = model.queue[q].ring_base;
    memory.forced_b_high = model.queue[q].ring_base + 64 * 1024;
    memory.forced_r_low = model.queue[q].ring_base;
    memory.forced_r_high = model.queue[q].ring_base + 64 * 1024;
  endfunction

  // error responses and framing
  task automatic test_errors();
    int sizes[4] = '{8, 6, 16, 11};
    int rings[4] = '{64, 64, 64, 64};
    int job;
    configure(sizes, rings);

    // one SLVERR on B
    target_queue(1);
    memory.forced_b_errors = 1;
    memory.forced_b_resp = 2'b10;
    job = spill(1, 60);
    launch(1, 60, job, 50);
    wait_drained();
    if (model.error_events != 1 || model.last_kind != KIND_B) fail("B SLVERR was not injected");
    check_error(KIND_B, 1, model.last_slot, 1);

    // one DECERR on B
    target_queue(0);
    memory.forced_b_errors = 1;
    memory.forced_b_resp = 2'b11;
    job = spill(0, 40);
    launch(0, 40, job, 50);
    wait_drained();
    if (model.error_events != 2 || model.last_kind != KIND_B) fail("B DECERR was not injected");
    check_error(KIND_B, 0, model.last_slot, 2);

    // one SLVERR on R
    target_queue(2);
    memory.forced_r_errors = 1;
    memory.forced_r_resp = 2'b10;
    job = spill(2, 40);
    launch(2, 40, job, 50);
    wait_drained();
    if (model.error_events != 3 || model.last_kind != KIND_R) fail("R SLVERR was not injected");
    check_error(KIND_R, 2, model.last_slot, 3);

    // one DECERR on R
    target_queue(3);
    memory.forced_r_errors = 1;
    memory.forced_r_resp = 2'b11;
    job = spill(3, 40);
    launch(3, 40, job, 50);
    wait_drained();
    if (model.error_events != 4 || model.last_kind != KIND_R) fail("R DECERR was not injected");
    check_error(KIND_R, 3, model.last_slot, 4);

    // one R beat whose RLAST disagrees with ARLEN
    target_queue(1);
    memory.forced_rlast_errors = 1;
    job = spill(1, 50);
    launch(1, 50, job, 50);
    wait_drained();
    if (model.error_events != 5 || model.last_kind != KIND_R) fail("RLAST mismatch was not injected");
    check_error(KIND_R, 1, model.last_slot, 5);

    // spill_last high on a beat that is not the last of its record
    job = spill(3, 30, 4);
    launch(3, 30, job, 50);
    wait_drained();
    check_error(KIND_FRAMING, 3, 0, 6);

    // EXOKAY is good
    memory.b_exokay_percent = 50;
    memory.r_exokay_percent = 50;
    for (int q = 0; q < 4; q++) begin
      job = spill(q, 40);
      launch(q, 40, job, 100);
    end
    wait_drained();
    wait_cycles(100);
    if (model.error_events != 6) fail("error events counted for EXOKAY responses");
    apb_expect(REG_IRQ_STATUS, 32'h0);
    apb_expect(REG_ERROR_COUNT, 32'd6);

    // random errors, interrupt masked
    apb_write(REG_IRQ_ENABLE, 32'h0);
    memory.b_error_percent = 6;
    memory.r_error_percent = 4;
    generator_records_max = 40;
    policy_age = 100;
    start_generator();
    start_policy();
    wait_cycles(6000);
    stop_traffic();
    wait_drained();
    memory.b_error_percent = 0;
    memory.r_error_percent = 0;
    wait_cycles(100);
    if (model.status == 0) fail("no error was injected in the random phase");
    if (apb_irq) fail("apb_irq high with IRQ_ENABLE clear");
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    wait_cycles(50);
    if (!apb_irq) fail("apb_irq low after IRQ_ENABLE was set with status pending");
    apb_expect(REG_IRQ_ENABLE, 32'h7);
    check_counters();
    apb_write(REG_IRQ_STATUS, 32'h7);
    model.status = 0;
    wait_cycles(50);
    if (apb_irq) fail("apb_irq high after every status bit was cleared");
    $display("errors: %0d events, %0d B and %0d R injected", model.error_events, memory.b_errors_sent, memory.r_errors_sent);
  endtask

  // register rules
  task automatic test_config();
    int sizes[4] = '{4, 10, 7, 33};
    int rings[4] = '{4, 3, 8, 2};
    logic [11:0] unmapped[7] = '{12'h01C, 12'h020, 12'h0FC, 12'h114, 12'h180, 12'h200, 12'hFFC};
    logic [11:0] read_only[6] = '{REG_ID, REG_ERROR_LOG, REG_ERROR_COUNT, REG_PAGES_WRITTEN, REG_PAGES_READ, 12'h130};
    int job;

    // reset values
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_IRQ_STATUS, 32'h0);
    apb_expect(REG_IRQ_ENABLE, 32'h0);
    apb_expect(REG_ERROR_LOG, 32'h0);
    apb_expect(REG_ERROR_COUNT, 32'h0);
    apb_expect(REG_PAGES_WRITTEN, 32'h0);
    apb_expect(REG_PAGES_READ, 32'h0);
    for (int q = 0; q < 4; q++) begin
      apb_expect(queue_register(q, RING_BASE_LO), 32'h0);
      apb_expect(queue_register(q, RING_BASE_HI), 32'h0);
      apb_expect(queue_register(q, RING_SIZE), 32'd63);
      apb_expect(queue_register(q, RECORD_SIZE), 32'd7);
      apb_expect(queue_register(q, QUEUE_STATUS), 32'h0);
    end

    // refused accesses
    foreach (unmapped[i]) begin
      logic [31:0] data;
      apb_read(unmapped[i], data, 1'b1);
      if (data != 0) fail($sformatf("unmapped address %h reads %h", unmapped[i], data));
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    foreach (read_only[i]) apb_write(read_only[i], 32'h1234_5678, 1'b1);
    apb_expect(REG_ID, ID_VALUE);
    apb_write(REG_IRQ_ENABLE, 32'h7, 1'b1, 4'h1);
    apb_expect(REG_IRQ_ENABLE, 32'h0);
    apb_write(queue_register(2, RECORD_SIZE), 32'd20, 1'b1, 4'hE);
    apb_write(queue_register(3, RING_BASE_LO), 32'h0004_0000, 1'b1, 4'h0);
    apb_expect(queue_register(2, RECORD_SIZE), 32'd7);
    apb_expect(queue_register(3, RING_BASE_LO), 32'h0);
    for (int q = 0; q < 4; q++) apb_write(queue_register(q, RING_SIZE), 32'hFFFF_FFC0, 1'b1);
    apb_expect(queue_register(1, RING_SIZE), 32'd63);

    configure(sizes, rings);
    for (int q = 0; q < 4; q++) check_config(q);
    apb_expect(REG_IRQ_ENABLE, 32'h7);

    // busy queues refuse configuration
    for (int q = 0; q < 4; q++) void'(spill(q, 12));
    wait_spill_idle();
    wait_cycles(20);
    for (int q = 0; q < 4; q++) begin
      logic [31:0] status;
      apb_write(queue_register(q, RING_BASE_LO), 32'(ring_base(q, 9)), 1'b1);
      apb_write(queue_register(q, RING_BASE_HI), 32'h0000_0ABC, 1'b1);
      apb_write(queue_register(q, RING_SIZE), 32'd20, 1'b1);
      apb_write(queue_register(q, RECORD_SIZE), 32'd2, 1'b1);
      check_config(q);
      apb_read(queue_register(q, QUEUE_STATUS), status);
      if ((status & 32'h17F) == 0 || (status & ~32'h17F) != 0)
        fail($sformatf("QUEUE_STATUS(%0d) reads %h with records spilled", q, status));
    end
    apb_write(REG_IRQ_ENABLE, 32'h5);
    apb_expect(REG_IRQ_ENABLE, 32'h5);

    // Advance each ring pointer past slot 0. Queue 3 needs a third page in its two-page ring, so its
    // launch goes first and frees slots as the records arrive.
    for (int q = 0; q < 4; q++) begin
      launch(q, 12 + PAGE_DWORDS / sizes[q] + 3);
      void'(spill(q, PAGE_DWORDS / sizes[q] + 3));
    end
    wait_drained();
    wait_cycles(200);
    for (int q = 0; q < 4; q++) apb_expect(queue_register(q, QUEUE_STATUS), 32'h0);

    // ring writes restart at slot 0
    apb_write(queue_register(0, RING_BASE_LO), 32'(ring_base(0, 5)));
    model.set_ring(0, ring_base(0, 5), 4);
    apb_write(queue_register(1, RING_SIZE), 32'd5);
    model.set_ring(1, model.queue[1].ring_base, 6);
    apb_write(queue_register(2, RING_BASE_HI), 32'(ring_base(2, 0) >> 32) + 32'h1);
    model.set_ring(2, model.queue[2].ring_base + (64'h1 << 32), 8);
    apb_write(queue_register(3, RING_SIZE), 32'd1);
    model.set_ring(3, model.queue[3].ring_base, 2);
    for (int q = 0; q < 4; q++) check_config(q);
    for (int q = 0; q < 4; q++) begin
      job = spill(q, PAGE_DWORDS / sizes[q] + 1);
      launch(q, PAGE_DWORDS / sizes[q] + 1, job, 30);
    end
    wait_drained();
    wait_cycles(200);

    // waiting launch across a size change
    launch(1, 15);
    wait_cycles(50);
    set_record_size(1, 17);
    void'(spill(1, 15));
    wait_drained();
    apb_write(queue_register(1, RING_SIZE), 32'd0, 1'b1);
    check_config(1);
    check_counters();

    // ring shrunk after ten pages
    set_ring(0, ring_base(0, 7), 64);
    job = spill(0, 10 * PAGE_DWORDS / sizes[0]);
    launch(0, 10 * PAGE_DWORDS / sizes[0], job, 30);
    wait_drained();
    wait_cycles(100);
    apb_expect(queue_register(0, QUEUE_STATUS), 32'h0);
    apb_write(queue_register(0, RING_SIZE), 32'd3);
    model.set_ring(0, model.queue[0].ring_base, 4);
    check_config(0);
    job = spill(0, 3 * PAGE_DWORDS / sizes[0] / 2);
    launch(0, 3 * PAGE_DWORDS / sizes[0] / 2, job, 30);
    wait_drained();
    wait_cycles(100);

    // ring moved to a new base
    apb_write(queue_register(0, RING_BASE_LO), 32'(ring_base(0, 8)));
    model.set_ring(0, ring_base(0, 8), 4);
    check_config(0);
    job = spill(0, PAGE_DWORDS / sizes[0] + 5);
    launch(0, PAGE_DWORDS / sizes[0] + 5, job, 30);
    wait_drained();
    wait_cycles(100);

    // base write with a resident page
    void'(spill(0, PAGE_DWORDS / sizes[0]));
    wait_spill_idle();
    wait_cycles(300);
    apb_expect(queue_register(0, QUEUE_STATUS), 32'h1);
    apb_write(queue_register(0, RING_BASE_LO), 32'(ring_base(0, 9)), 1'b1);
    apb_write(queue_register(0, RING_BASE_HI), 32'h0000_0ABC, 1'b1);
    check_config(0);
    launch(0, PAGE_DWORDS / sizes[0]);
    wait_drained();
    wait_cycles(100);

    // ring size write against waiting beats
    begin
      longint start;
      int length;
      int accepted = 0;
      @(posedge pclk);
      start = cycle;
      apb_write(queue_register(0, RING_SIZE), 32'd4);
      model.set_ring(0, model.queue[0].ring_base, 5);
      length = int'(cycle - start);
      for (int offset = 0; offset <= length + 2; offset++) begin
        int pages = (offset % 2 == 0) ? 3 : 5;
        logic [31:0] ignored;
        bit error;
        bit completed;
        fork
          apb_transfer(1'b1, queue_register(0, RING_SIZE), 32'(pages - 1), 4'hF, ignored, error, completed);
          begin
            int begun = apb_accesses;
            while (apb_accesses == begun) @(posedge clk);
            repeat (offset) @(posedge clk);
            job = spill(0, 10);
          end
        join
        if (completed && !error) begin
          model.set_ring(0, model.queue[0].ring_base, pages);
          accepted++;
        end
        launch(0, 10, job, 0);
        wait_drained();
        check_config(0);
      end
      $display("ring size writes swept over %0d cycles of the crossing against queue 0 beats: %0d accepted",
               length + 3, accepted);
      if (accepted == 0 || accepted == length + 3)
        fail($sformatf("ring size sweep took only one order (%0d of %0d writes accepted)", accepted, length + 3));
    end
    check_counters();
  endtask

  // random back-pressure
  task automatic test_backpressure();
    int sizes[4];
    int rings[4];
    foreach (sizes[q]) begin
      sizes[q] = random.range(1, 64);
      rings[q] = random.range(2, 6);
    end
    configure(sizes, rings);
    memory.aw_ready_percent = 60;
    memory.w_ready_percent = 70;
    memory.ar_ready_percent = 50;
    memory.r_gap_percent = 30;
    memory.r_gap_max = 4;
    memory.b_latency_min = 10;
    memory.b_latency_max = 400;
    memory.r_latency_min = 5;
    memory.r_latency_max = 40;
    fill_ready_percent = 70;
    fill_stall_percent = 3;
    fill_stall_max = 40;
    spill_gap_percent = 20;
    launch_gap_percent = 30;
    for (int i = 0; i < 50; i++) void'(spill(random.range(0, 3), random.range(1, 40)));
    policy_age = 0;
    policy_split = 1'b1;
    policy_period_low = 10;
    policy_period_high = 150;
    start_policy();
    wait_spill_idle(200000);
    stop_traffic();
    wait_drained(200000);
    check_counters();

    // full rings and a launch short of records
    spill_gap_percent = 0;
    launch_gap_percent = 0;
    for (int q = 0; q < 4; q++) set_ring(q, ring_base(q, 1), 2);
    fabric_order = 1'b1;
    for (int round = 0; round < 4; round++) begin
      int full = round;
      int other = (round + 1 + random.range(0, 2)) % 4;
      int ring_records = 2 * PAGE_DWORDS / sizes[full];
      int more = random.range(1, PAGE_DWORDS / sizes[full] + 1);
      int other_records = random.range(1, 3 * PAGE_DWORDS / sizes[other]);
      void'(spill(full, ring_records));
      wait_spill_idle();
      wait_cycles(800);
      launch(other, other_records);
      launch(full, ring_records + more);
      wait_cycles(40);

      // The fabric must send the other queue's records first, although they were queued last.
      void'(spill(full, more));
      void'(spill(other, other_records));
      wait_drained(200000);
    end
    fabric_order = 1'b0;
    $display("full rings: the queue fabric moved to a waiting launch's queue %0d times", fabric_switches);
    if (fabric_switches < 4) fail($sformatf("full-ring case reordered the spill port only %0d times", fabric_switches));
    check_counters();
    write_stall(sizes);
    blocked_ring();
    held_pair();
    aw_after_w();
  endtask

  // AWREADY only after W
  // The memory fabric raises AWREADY for a write only once it has taken a W beat of it. The engine
  // must present W without waiting for AWREADY, or no page is ever written.
  task automatic aw_after_w();
    int jobs[4];
    int waited = 0;
    memory_defaults();
    memory.aw_after_w = 1'b1;
    fill_ready_percent = 100;
    fill_stall_percent = 0;
    spill_gap_percent = 0;
    launch_gap_percent = 0;
    for (int q = 0; q < 4; q++) begin
      set_ring(q, ring_base(q, 10), 64);
      set_record_size(q, 8);
    end
    for (int q = 0; q < 4; q++) jobs[q] = spill(q, 40);
    for (int q = 0; q < 4; q++) launch(q, 40, jobs[q], 0);
    while (!(!spill_busy && spill_jobs.size() == 0 && launch_jobs.size() == 0 && !launch_valid
             && model.drained() && memory.idle()) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    memory.aw_after_w = 1'b0;
    if (waited < 5000) begin
      $display("AWREADY after W: 160 records of four queues written and filled in %0d cycles", waited);
      wait_drained();
      check_counters();
      return;
    end

    // hang, cleared by a core reset so that the run goes on
    fail($sformatf("AWREADY after W: traffic did not drain in 5000 cycles, %0d W beats taken ahead of an AW",
                   memory.early_data.size()));
    @(negedge clk);
    core_reset_pulse(8);
    wait_ready();
    apb_write(REG_IRQ_ENABLE, 32'h7);
  endtask

  // beat of a full ring taken ahead of another queue's launch
  // Queue 3's two-page ring is full and unread when one more beat of queue 3 is offered, and the
  // port takes it. A launch of queue 2 follows, short of its records, with a launch of queue 3
  // behind it. The queue fabric keeps its ordering rule, because the queue 3 beat has been taken.
  // Queue 2's beats must pass the waiting queue 3 beat, since only queue 3's launch can free its ring.
  task automatic blocked_ring();
    rpe_queue_model full = model.queue[3];
    longint target;
    int blocked;
    int waited = 0;
    memory_defaults();
    fill_ready_percent = 100;
    fill_stall_percent = 0;
    spill_gap_percent = 0;
    launch_gap_percent = 0;
    set_ring(2, ring_base(2, 6), 64);
    set_ring(3, ring_base(3, 6), 2);
    set_record_size(2, 8);
    set_record_size(3, 8);
    void'(spill(3, 2 * PAGE_DWORDS / 8));
    wait_spill_idle();
    wait_cycles(400);
    if (full.slot_page[0] == null || full.slot_page[1] == null || full.slot_page[0].received != 0)
      fail("queue 3's two-page ring was not full of unread pages before its extra beat");

    fabric_order = 1'b1;
    target = model.queue[2].delivered + 40 * 8;
    blocked = spill(3, 1);
    launch(2, 40, blocked, 0);
    void'(spill(2, 40));
    launch(3, 2 * PAGE_DWORDS / 8 + 1);
    while (model.queue[2].delivered < target && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    fabric_order = 1'b0;
    if (waited < 3000) begin
      $display("full ring: queue 2's launch delivered %0d cycles after a queue 3 beat for its full ring was taken",
               cycle - spill_done_cycle[blocked]);
      wait_drained();
      check_counters();
      return;
    end

    // deadlock, cleared by a core reset so that the run goes on
    fail($sformatf("queue 2's launch got %0d of its 320 dwords in 3000 cycles while a beat of queue 3 waited on its full ring",
                   320 - (target - model.queue[2].delivered)));
    @(negedge clk);
    core_reset_pulse(8);
    wait_ready();
    apb_write(REG_IRQ_ENABLE, 32'h7);
  endtask

  // two held beats of one queue that entered behind another queue's beat
  // Queues 0 and 1 have two-page rings full of unread pages. A beat of queue 0 is taken, then a beat of
  // queue 1 in the next cycle, while the queue 0 beat still waits in the engine. Queue 0's launch lets
  // its beat go on, the port then takes a second beat of queue 1, and only after that does a launch
  // of queue 1 free a slot of its ring. The two queue 1 beats must be stored in the order they came.
  task automatic held_pair();
    int ring_records = 2 * PAGE_DWORDS / 8;
    int passing_job;
    int held_job;
    longint waits_before;
    memory_defaults();
    fill_ready_percent = 100;
    fill_stall_percent = 0;
    spill_gap_percent = 0;
    launch_gap_percent = 0;
    for (int q = 0; q < 2; q++) begin
      set_ring(q, ring_base(q, 7), 2);
      set_record_size(q, 8);
    end
    for (int q = 0; q < 2; q++) void'(spill(q, ring_records));
    wait_spill_idle();
    wait_cycles(400);
    for (int q = 0; q < 2; q++)
      if (model.queue[q].slot_page[0] == null || model.queue[q].slot_page[1] == null
          || model.queue[q].slot_page[0].received != 0)
        fail($sformatf("queue %0d's two-page ring was not full of unread pages before the held pair", q));

    // queue 1's launch only once both of its beats are taken
    waits_before = spill_wait_cycles;
    passing_job = spill(0, 1);
    held_job = spill(1, 2);
    launch(0, ring_records + 1, passing_job, 0);
    launch(1, ring_records + 2, held_job, 0);
    wait_drained();
    $display("held pair: the spill port waited %0d cycles with two beats held, queue 1's second beat taken %0d cycles after queue 0's beat",
             spill_wait_cycles - waits_before, spill_done_cycle[held_job] - spill_done_cycle[passing_job]);
    if (spill_wait_cycles - waits_before < 20)
      fail($sformatf("held pair: the spill port waited only %0d cycles, so the engine never held two beats",
                     spill_wait_cycles - waits_before));
    check_counters();
  endtask

  // AW and W held low
  // Queue 3 opens a page first, which stays open while the pool fills, so its lines sit low in the
  // spill staging pool. A launch then closes a short page of queue 0, and two pages of each other
  // queue follow, more than the pool holds. The spill port must stop while the pool is full, and the
  // launch must wait for the write of its page although that page is closed long before its AW.
  task automatic write_stall(int sizes[4]);
    longint waits_before;
    int job;
    for (int q = 0; q < 4; q++) set_ring(q, ring_base(q, 2), 64);
    memory_defaults();
    fill_ready_percent = 100;
    fill_stall_percent = 0;
    memory.aw_ready_percent = 0;
    memory.w_ready_percent = 0;
    void'(spill(3, (3 * LINE_DWORDS + sizes[3] - 1) / sizes[3]));
    job = spill(0, 3);
    launch(0, 3, job, 0);
    for (int q = 1; q < 4; q++) void'(spill(q, 2 * PAGE_DWORDS / sizes[q] + 1));
    waits_before = spill_wait_cycles;
    for (int waited = 0; waited < 3000 && spill_wait_cycles - waits_before < 300; waited++) @(posedge clk);
    $display("AW and W stalled: the spill port waited %0d cycles with spill staging full", spill_wait_cycles - waits_before);
    if (spill_wait_cycles - waits_before < 300)
      fail($sformatf("spill port waited only %0d cycles while AW and W were stalled with more pages than spill staging holds",
                     spill_wait_cycles - waits_before));
    memory.aw_ready_percent = 100;
    memory.w_ready_percent = 100;
    stop_traffic();
    wait_drained();
    check_counters();
  endtask

  // resets
  function automatic int other_size(int dwords);
    return (dwords == 6) ? 11 : 6;
  endfunction

  task automatic read_record_size(output int dwords);
    logic [31:0] data;
    apb_read(queue_register(0, RECORD_SIZE), data);
    if ((data & ~32'h3F) != 0) fail($sformatf("RECORD_SIZE(0) reads %h", data));
    dwords = int'(data[5:0]) + 1;
  endtask

  // A core reset alone reloads the core from the APB side's copy, so the value must not move.
  task automatic check_copies_agree();
    int earlier;
    int later;
    read_record_size(earlier);
    @(negedge clk);
    core_reset_pulse(4);
    wait_ready();
    read_record_size(later);
    if (later != earlier) fail($sformatf("record size %0d before a core reset and %0d after it", earlier, later));
  endtask

  task automatic small_traffic();
    int first = spill(0, 3);
    int second = spill(1, 2);
    launch(0, 3, first, 0);
    launch(1, 2, second, 0);
    wait_drained(20000);
  endtask

  // length of one crossing
  task automatic crossing_length(output int length);
    longint start;
    int dwords = other_size(model.queue[0].record_size);
    @(posedge pclk);
    start = cycle;
    set_record_size(0, dwords);
    length = int'(cycle - start);
    $display("a RECORD_SIZE write takes %0d clk cycles", length);
  endtask

  // A RECORD_SIZE write to queue 0, with resets of the given kind (0 rst_n, 1 presetn, 2 both)
  // starting at the given clk cycle of its transfer.
  task automatic reset_during_access(int kind, int offset, input logic [31:0] value, output bit completed,
                                     output bit error);
    logic [31:0] ignored;
    fork
      apb_transfer(1'b1, queue_register(0, RECORD_SIZE), value, 4'hF, ignored, error, completed);
      begin
        int start = apb_accesses;
        while (apb_accesses == start) @(posedge clk);
        repeat (offset) @(posedge clk);
        @(negedge clk);
        fork
          if (kind != 1) core_reset_pulse(4);
          if (kind != 0) apb_reset_pulse(4);
        join
      end
    join
  endtask

  // Only rst_n alone is swept in single clk cycles. Sweeps with presetn move in steps of two, which
  // still land in every pclk cycle of the crossing.
  task automatic sweep_crossing(int kind);
    string names[3] = '{"rst_n", "presetn", "both resets"};
    int length;
    crossing_length(length);
    for (int offset = 0; offset <= length + 2; offset += (kind == 0) ? 1 : 2) begin
      bit completed;
      bit error;
      int old_size = model.queue[0].record_size;
      int new_size = other_size(old_size);
      int seen;
      reset_during_access(kind, offset, 32'(new_size - 1), completed, error);
      wait_ready();
      read_record_size(seen);
      if (kind == 0) begin
        int expected = error ? old_size : new_size;
        if (!completed) fail($sformatf("APB write lost to rst_n at cycle %0d of its transfer", offset));
        else if (seen != expected)
          fail($sformatf("rst_n at cycle %0d of a write: record size %0d, expected %0d (PSLVERR %0d)", offset, seen, expected, error));
      end else if (kind == 1) begin
        if (seen != old_size && seen != new_size)
          fail($sformatf("presetn at cycle %0d of a write: record size %0d, expected %0d or %0d", offset, seen, old_size, new_size));
      end else if (seen != 8) begin
        fail($sformatf("both resets at cycle %0d of a write: record size %0d, expected the reset value 8", offset, seen));
      end
      model.set_record_size(0, seen);
      if (kind == 2) begin
        apb_expect(REG_IRQ_ENABLE, 32'h0);
        apb_expect(queue_register(offset % 4, RING_SIZE), 32'd63);
        foreach (model.queue[q]) model.set_record_size(q, 8);
        if (offset % 4 == 0) configure('{6, 8, 3, 12}, '{4, 4, 4, 4});
      end else if (offset % 4 == 0) begin
        check_copies_agree();
      end
      if (offset % 4 == 0) small_traffic();
    end
    $display("%s swept over %0d cycles of an APB crossing", names[kind], length + 3);
  endtask

  // traffic before a reset
  task automatic traffic_until_reset(int low, int high);
    generator_records_max = 20;
    policy_age = 40;
    start_generator();
    start_policy();
    wait_cycles(random.range(low, high));
    generator_enabled = 1'b0;
    policy_enabled = 1'b0;
  endtask

  // With test_mode high the pin drives the core reset directly, so the first clk edge with rst_n low
  // already clears the readies. Through the synchronizer they would stay up for two more edges.
  task automatic scan_mode_core_reset();
    wait_ready();
    @(negedge clk);
    test_mode = 1'b1;
    @(negedge clk);
    if (!spill_ready || !launch_ready || !axi_bready) fail("test_mode alone dropped a ready output");
    rst_n = 1'b0;
    @(negedge clk);
    if (spill_ready || launch_ready || axi_bready)
      fail("a ready output still high one clk edge after rst_n fell with test_mode high");
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (!axi_bready) fail("axi_bready low one clk edge after rst_n rose with test_mode high");
    repeat (3) @(negedge clk);
    test_mode = 1'b0;
    wait_ready();
    $display("rst_n with test_mode high: readies low after one clk edge, back after %0d cycles", cycle - core_reset_cycle);
    for (int q = 0; q < 4; q++) check_config(q);
  endtask

  // core reset alone
  task automatic test_reset_core();
    int sizes[4] = '{5, 9, 17, 2};
    int rings[4] = '{8, 16, 4, 32};
    configure(sizes, rings);
    memory.aw_ready_percent = 90;
    memory.ar_ready_percent = 90;
    memory.b_latency_min = 10;
    memory.b_latency_max = 200;
    fill_ready_percent = 90;
    for (int round = 0; round < 3; round++) begin
      logic [31:0] data;
      traffic_until_reset(800, 2000);

      // APB read across the reset
      if (round == 2) begin
        fork
          begin
            bit error;
            bit completed;
            apb_transfer(1'b0, REG_PAGES_WRITTEN, 32'h0, 4'h0, data, error, completed);
            if (!completed) fail("APB read across the core reset never completed");
          end
        join_none
        wait_cycles(3);
      end
      // In round 1 the reset falls in the middle of a three-beat record.
      if (round == 1) begin
        int waited = 0;
        void'(spill(2, 4));
        while (!(spill_busy && spill_job.queue == 2 && spill_beat == 1) && waited < 20000) begin
          @(posedge clk);
          waited++;
        end
        if (waited >= 20000) fail("no queue 2 record reached its second beat before the core reset");
      end
      @(negedge clk);
      rst_n = 1'b0;
      repeat ((round == 0) ? 4 : random.range(5, 12)) @(posedge clk);

      // offers in the first cycle
      void'(spill(round % 4, 6));
      void'(spill((round + 1) % 4, 4));
      launch(round % 4, 6);
      @(negedge clk);
      rst_n = 1'b1;
      apb_expect(REG_IRQ_STATUS, 32'h0);
      wait_ready();
      apb_expect(REG_IRQ_ENABLE, 32'h0);
      apb_expect(REG_ERROR_LOG, 32'h0);
      for (int q = 0; q < 4; q++) check_config(q);
      launch((round + 1) % 4, 4);
      wait_drained();
      check_counters();
    end
    memory_defaults();
    fill_ready_percent = 100;
    sweep_crossing(0);
    check_counters();
    scan_mode_core_reset();
    small_traffic();
    check_counters();
  endtask

  // With test_mode high presetn clears apb_irq at the first pclk edge. The core keeps the status and
  // the enable, so the interrupt comes back once the APB side has left reset.
  task automatic scan_mode_apb_reset();
    int job;
    apb_write(REG_IRQ_ENABLE, 32'h7);
    job = spill(1, 4, 1);
    launch(1, 4, job, 20);
    wait_drained();
    wait_cycles(100);
    if (!apb_irq) fail("apb_irq low after a framing error with the interrupt enabled");
    @(negedge pclk);
    test_mode = 1'b1;
    @(negedge pclk);
    if (!apb_irq) fail("test_mode alone dropped apb_irq");
    presetn = 1'b0;
    @(negedge pclk);
    if (apb_irq) fail("apb_irq still high one pclk edge after presetn fell with test_mode high");
    presetn = 1'b1;
    repeat (3) @(negedge pclk);
    test_mode = 1'b0;
    apb_expect(REG_IRQ_ENABLE, 32'h7);
    apb_expect(REG_IRQ_STATUS, 32'(model.status));
    repeat (8) @(negedge pclk);
    if (!apb_irq) fail("apb_irq low after presetn alone, with the core still holding the status and the enable");
  endtask

  // APB reset alone
  task automatic test_reset_apb();
    int sizes[4] = '{6, 8, 3, 12};
    int rings[4] = '{16, 16, 16, 16};
    configure(sizes, rings);
    memory.b_latency_min = 10;
    memory.b_latency_max = 200;
    generator_records_max = 30;
    policy_age = 50;
    start_generator();
    start_policy();
    for (int round = 0; round < 4; round++) begin
      int q = round % 4;
      int length = (round == 0) ? 4 : random.range(5, 10);
      bit done = 1'b0;

      // reads across presetn
      fork
        begin
          while (!done) begin
            logic [31:0] data;
            bit error;
            bit completed;
            apb_transfer(1'b0, queue_register(q, RECORD_SIZE), 32'h0, 4'h0, data, error, completed);
            if (completed && (data != 32'(model.queue[q].record_size - 1) || error))
              fail($sformatf("RECORD_SIZE(%0d) reads %h during traffic", q, data));
          end
        end
        begin
          wait_cycles(random.range(300, 1200));
          #(0.1 * random.range(0, 49));
          done = 1'b1;
          apb_reset_pulse(length);
        end
      join

      // first access after the reset
      apb_expect(queue_register(q, RECORD_SIZE), 32'(model.queue[q].record_size - 1));
      apb_expect(REG_IRQ_ENABLE, 32'h7);
      for (int r = 0; r < 4; r++) check_config(r);
    end
    stop_traffic();
    wait_drained();
    check_counters();
    memory_defaults();
    sweep_crossing(1);
    check_counters();
    scan_mode_apb_reset();
    check_counters();
  endtask

  // reset values
  task automatic check_reset_values();
    apb_expect(REG_IRQ_STATUS, 32'h0);
    apb_expect(REG_IRQ_ENABLE, 32'h0);
    apb_expect(REG_ERROR_LOG, 32'h0);
    apb_expect(REG_ERROR_COUNT, 32'h0);
    apb_expect(REG_PAGES_WRITTEN, 32'h0);
    apb_expect(REG_PAGES_READ, 32'h0);
    for (int q = 0; q < 4; q++) begin
      apb_expect(queue_register(q, RING_BASE_LO), 32'h0);
      apb_expect(queue_register(q, RING_BASE_HI), 32'h0);
      apb_expect(queue_register(q, RING_SIZE), 32'd63);
      apb_expect(queue_register(q, RECORD_SIZE), 32'd7);
      apb_expect(queue_register(q, QUEUE_STATUS), 32'h0);
    end
  endtask

  // both resets
  task automatic test_reset_both();
    int sizes[4] = '{6, 8, 3, 12};
    int rings[4] = '{4, 4, 4, 4};
    int recovery;
    configure(sizes, rings);
    memory.b_latency_min = 4;
    memory.b_latency_max = 40;
    memory.r_latency_min = 3;
    memory.r_latency_max = 10;

    for (int round = 0; round < 2; round++) begin
      traffic_until_reset(200, 900);
      @(negedge clk);
      fork
        core_reset_pulse(4);
        apb_reset_pulse(4);
      join
      wait_ready();
      check_reset_values();
      foreach (sizes[q]) model.set_record_size(q, 8);
      configure(sizes, rings);
      stop_traffic();
      wait_drained(40000);
      check_counters();
    end

    sweep_crossing(2);

    // core recovery time
    begin
      longint start;
      @(negedge clk);
      core_reset_pulse(4);
      start = cycle;
      wait_ready();
      recovery = int'(cycle - start);
      $display("the core takes %0d clk cycles to recover from rst_n", recovery);
    end
    for (int order = 0; order < 2; order++) begin
      for (int step = 0; step <= 4; step++) begin
        int delay = (recovery + 8) * step / 4;
        int seen;
        int old_size = model.queue[0].record_size;
        @(negedge clk);
        fork
          if (order == 0) core_reset_pulse(4);
          else apb_reset_pulse(4);
          begin
            repeat (delay + ((order == 0) ? 4 : 22)) @(posedge clk);
            @(negedge clk);
            if (order == 0) apb_reset_pulse(4);
            else core_reset_pulse(4);
          end
        join
        wait_ready();

        // old or reset value, copies agree
        read_record_size(seen);
        if (seen != old_size && seen != 8)
          fail($sformatf("staggered resets (order %0d, delay %0d): record size %0d, expected %0d or 8", order, delay, seen, old_size));
        model.set_record_size(0, seen);
        check_copies_agree();
        if (step % 2 == 0) begin
          configure(sizes, rings);
          small_traffic();
        end
      end
    end
    check_counters();
  endtask

  // A rate figure of several passes is their beats over their cycles.
  function automatic void add_rate(string name, longint beats, longint cycles);
    if (!figure_beats.exists(name)) begin
      figure_beats[name] = 0;
      figure_cycles[name] = 0;
      figure_order.push_back(name);
    end
    figure_beats[name] += beats;
    figure_cycles[name] += cycles;
  endfunction

  // bench state as at time 0
  function automatic void bench_defaults();
    clear_traffic();
    spill_beat = 0;
    spill_beats = 1;
    spill_records_left = 0;
    spill_job_beat = 0;
    spill_gap_percent = 0;
    launch_gap_percent = 0;
    fabric_order = 1'b0;
    spill_offer_queue = 0;
    fabric_switches = 0;
    spill_after_reset = 1'b0;
    fill_ready_percent = 100;
    fill_stall_percent = 0;
    fill_stall_max = 1;
    fill_stall_left = 0;
    fill_hold = 1'b0;
    policy_enabled = 1'b0;
    policy_generation++;
    policy_age = 200;
    policy_period_low = 30;
    policy_period_high = 120;
    policy_split = 1'b0;
    generator_enabled = 1'b0;
    generator_generation++;
    generator_records_max = 20;
    full_pages_only = 1'b0;
    spill_total = 0;
    fill_total = 0;
    first_spill_cycle = -1;
    last_spill_cycle = -1;
    first_fill_cycle = -1;
    spill_before_first_fill = 0;
    fill_at_last_spill = 0;
    last_fill_cycle = -1;
    r_total = 0;
    memory_wait_cycles = 0;
    spill_wait_cycles = 0;
    spill_queue = '0;
    spill_last = 1'b0;
    spill_data = '0;
    launch_data = '0;
    foreach (model.queue[q]) begin
      model.set_ring(q, 0, 64);
      model.set_record_size(q, 8);
    end
  endfunction

  // Both resets again, at a time where clk and pclk stand in the same phase as at time 0, so that the
  // next seed's pass repeats a run started with +seed=N cycle for cycle. The time comes from counting
  // clk edges, because Verilator dropped the fraction of a ns from a delay computed from $realtime.
  task automatic restart();
    longint period_ps = longint'(period_ns * 1000.0);
    longint repeat_cycles = 1;
    while ((repeat_cycles * period_ps) % 5000 != 0) repeat_cycles++;

    // The falling clk edge after rising edge n is at n periods.
    do @(negedge clk); while (cycle % repeat_cycles != 0);
    rst_n = 1'b0;
    presetn = 1'b0;
    bench_defaults();
  endtask

  function automatic void parse_seeds();
    string list;
    int value = 0;
    bit digits = 1'b0;
    if (!$value$plusargs("seeds=%s", list)) begin
      seeds.push_back(seed);
      return;
    end
    for (int i = 0; i <= list.len(); i++) begin
      if (i < list.len() && list[i] >= "0" && list[i] <= "9") begin
        value = 10 * value + (list[i] - "0");
        digits = 1'b1;
      end else if (i == list.len() || list[i] == ",") begin
        if (!digits) fail($sformatf("+seeds=%s is not a list of seeds", list));
        else seeds.push_back(value);
        value = 0;
        digits = 1'b0;
      end else begin
        fail($sformatf("+seeds=%s is not a list of seeds", list));
        return;
      end
    end
  endfunction

  task automatic finish_test();
    finished = 1'b1;
    foreach (figure_order[i])
      $display("FIGURE %s %s", figure_order[i], rate(figure_beats[figure_order[i]], figure_cycles[figure_order[i]]));
    if (model.errors == 0) begin
      $display("test %s: %0d cycles, %0d spill beats, %0d fill beats", test_name, cycle, model.spill_beats, model.fill_beats);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test %s, %0d errors, first at cycle %0d with seed %0d", test_name, model.errors,
               model.first_error_cycle, (first_error_seed < 0) ? seed : first_error_seed);
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    model = new();
    parse_seeds();
    foreach (seeds[pass]) begin
      if (pass > 0) restart();
      seed = seeds[pass];
      pass_start_cycle = cycle;
      if (seeds.size() > 1) $display("pass %0d: test %s seed %0d from cycle %0d", pass + 1, test_name, seed, cycle);
      run_test();
    end
    finish_test();
  end

  task automatic run_test();
    random = new(64'(seed) * 64'h2545_F491_4F6C_DD1D + 64'(test_name.len()));
    memory = new(random.next() ^ 64'h5555);
    memory_defaults();

    start_up((test_name == "reset_both") ? 4 : 8, (test_name == "reset_both") ? 4 : 6);
    case (test_name)
      "workload": test_workload();
      "fullpage": test_fullpage();
      "switch": test_switch();
      "latency": test_latency();
      "hazard": test_hazard();
      "errors": test_errors();
      "config": test_config();
      "backpressure": test_backpressure();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();
    model.final_check();
  endtask

endmodule
