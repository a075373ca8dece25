// Four-state reset check: no control output of rpe is unknown after both resets.
`timescale 1ps/100fs

module rpe_xcheck_tb;

  // both resets at their minimum length
  localparam int CORE_RESET_CYCLES = 4;
  localparam int APB_RESET_CYCLES = 4;

  // The check runs well past the APB readback and the configuration resend, which take about 1,100 clk cycles.
  localparam int CHECK_CYCLES = 3000;

  localparam realtime CLK_PERIOD = 909.0;
  localparam realtime PCLK_PERIOD = 5000.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(PCLK_PERIOD / 2) pclk = !pclk;

  // outputs
  logic [7:0]   scan_out;
  logic         spill_ready;
  logic         fill_valid;
  logic [1:0]   fill_queue;
  logic [7:0]   fill_tag;
  logic         fill_last;
  logic         fill_error;
  logic [3:0]   fill_dwords;
  logic [255:0] fill_data;
  logic         launch_ready;
  logic         axi_awvalid;
  logic [5:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bready;
  logic         axi_arvalid;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  // Every input is held at a known idle value, with the ready inputs high.
  rpe dut (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out),
    .spill_valid  (1'b0),
    .spill_ready  (spill_ready),
    .spill_queue  (2'd0),
    .spill_last   (1'b0),
    .spill_data   (256'd0),
    .fill_valid   (fill_valid),
    .fill_ready   (1'b1),
    .fill_queue   (fill_queue),
    .fill_tag     (fill_tag),
    .fill_last    (fill_last),
    .fill_error   (fill_error),
    .fill_dwords  (fill_dwords),
    .fill_data    (fill_data),
    .launch_valid (1'b0),
    .launch_ready (launch_ready),
    .launch_data  (64'd0),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (1'b1),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (1'b1),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (1'b0),
    .axi_bready   (axi_bready),
    .axi_bid      (6'd0),
    .axi_bresp    (2'd0),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (1'b1),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_rvalid   (1'b0),
    .axi_rready   (axi_rready),
    .axi_rdata    (256'd0),
    .axi_rresp    (2'd0),
    .axi_rlast    (1'b0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'h000),
    .apb_pwdata   (32'd0),
    .apb_pstrb    (4'h0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq)
  );

  // control outputs, always checked
  localparam int CONTROL_OUTPUTS = 14;

  logic [CONTROL_OUTPUTS-1:0] control;
  string control_name [CONTROL_OUTPUTS] = '{
    "spill_ready", "fill_valid", "launch_ready", "axi_awvalid", "axi_wvalid", "axi_bready", "axi_arvalid",
    "axi_rready", "apb_pready", "apb_pslverr", "apb_irq", "fill_last", "fill_error", "axi_wlast"
  };

  assign control = {axi_wlast, fill_error, fill_last, apb_irq, apb_pslverr, apb_pready, axi_rready,
                    axi_arvalid, axi_bready, axi_wvalid, axi_awvalid, launch_ready, fill_valid, spill_ready};

  // payloads, checked while their valid is high
  localparam int PAYLOADS = 5;

  logic [PAYLOADS-1:0] payload_valid;
  logic [PAYLOADS-1:0] payload_unknown;
  string payload_name [PAYLOADS] = '{
    "fill payload", "axi_aw payload", "axi_w payload", "axi_ar payload", "apb_prdata"
  };

  assign payload_valid = {apb_pready, axi_arvalid, axi_wvalid, axi_awvalid, fill_valid};
  assign payload_unknown = {$isunknown(apb_prdata),
                            $isunknown({axi_araddr, axi_arlen}),
                            $isunknown({axi_wdata, axi_wstrb}),
                            $isunknown({axi_awid, axi_awaddr, axi_awlen}),
                            $isunknown({fill_queue, fill_tag, fill_dwords, fill_data})};

  // resets
  // presetn is low from power-up. With +core_first rst_n is low too, for the first CORE_RESET_CYCLES
  // clk cycles, so the core leaves reset while the pclk side still holds its power-up state.
  // Otherwise the core pulse takes the last clk edges before presetn rises and ends just after it.
  localparam realtime APB_RELEASE = (APB_RESET_CYCLES - 0.5) * PCLK_PERIOD;

  bit core_first;

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    #1;
    presetn = 1'b1;
  end

  initial begin
    core_first = $test$plusargs("core_first");
    if (core_first) begin
      rst_n = 1'b0;
    end else begin
      while ($realtime + CORE_RESET_CYCLES * CLK_PERIOD < APB_RELEASE) begin
        @(posedge clk);
      end
      #1;
      rst_n = 1'b0;
    end
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #1;
    rst_n = 1'b1;
  end

  // checks
  // Outputs are sampled in the middle of every clk cycle, which also covers every pclk cycle.
  int unknown_samples = 0;
  int output_samples [CONTROL_OUTPUTS + PAYLOADS];
  int output_first [CONTROL_OUTPUTS + PAYLOADS];
  int output_last [CONTROL_OUTPUTS + PAYLOADS];

  function automatic string output_name(int index);
    if (index < CONTROL_OUTPUTS) begin
      return control_name[index];
    end
    return payload_name[index - CONTROL_OUTPUTS];
  endfunction

  function automatic void record(int index, logic value, int cycle);
    unknown_samples++;
    if (output_samples[index] == 0) begin
      output_first[index] = cycle;
    end
    output_samples[index]++;
    output_last[index] = cycle;
    if (unknown_samples <= 20) begin
      $display("unknown: %s = %b in clk cycle %0d after reset", output_name(index), value, cycle);
    end
  endfunction

  initial begin
    string first;

    wait (rst_n && presetn);
    first = "APB";
    if (core_first) begin
      first = "core";
    end
    $timeformat(-9, 3, " ns", 0);
    $display("resets released at %0t, %s first, rst_n low for %0d clk cycles, presetn for %0d pclk cycles",
             $realtime, first, CORE_RESET_CYCLES, APB_RESET_CYCLES);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CONTROL_OUTPUTS; i++) begin
        if ($isunknown(control[i])) begin
          record(i, control[i], cycle);
        end
      end
      for (int i = 0; i < PAYLOADS; i++) begin
        if (payload_valid[i] === 1'b1 && payload_unknown[i]) begin
          record(CONTROL_OUTPUTS + i, 1'bx, cycle);
        end
      end
    end

    for (int i = 0; i < CONTROL_OUTPUTS + PAYLOADS; i++) begin
      if (output_samples[i] > 0) begin
        $display("unknown in %0d cycles, first %0d, last %0d: %s", output_samples[i], output_first[i],
                 output_last[i], output_name(i));
      end
    end
    if (unknown_samples == 0) begin
      $display("XCHECK PASS: %0d control outputs known in each of %0d clk cycles after reset", CONTROL_OUTPUTS, CHECK_CYCLES);
      $finish;
    end else begin
      $fatal(1, "XCHECK FAIL: %0d unknown output samples after reset", unknown_samples);
    end
  end

endmodule
