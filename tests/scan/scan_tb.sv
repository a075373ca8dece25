// Scan shift test of the rpe gate-level netlist, all eight chains at once.
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 65536;
  localparam int REPORT_LIMIT = 5;

  // shift clocks at 100 MHz, pclk offset because the two are unrelated
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #5 clk = !clk;

  initial begin
    #2.5;
    forever #5 pclk = !pclk;
  end

  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // shift mode, with resets released and every other input low
  rpe dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(1'b1),
    .presetn(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .spill_valid(1'b0),
    .spill_queue(2'd0),
    .spill_last(1'b0),
    .spill_data(256'd0),
    .spill_ready(),
    .fill_valid(),
    .fill_ready(1'b0),
    .fill_queue(),
    .fill_tag(),
    .fill_last(),
    .fill_error(),
    .fill_dwords(),
    .fill_data(),
    .launch_valid(1'b0),
    .launch_ready(),
    .launch_data(64'd0),
    .axi_awvalid(),
    .axi_awready(1'b0),
    .axi_awid(),
    .axi_awaddr(),
    .axi_awlen(),
    .axi_wvalid(),
    .axi_wready(1'b0),
    .axi_wdata(),
    .axi_wstrb(),
    .axi_wlast(),
    .axi_bvalid(1'b0),
    .axi_bready(),
    .axi_bid(6'd0),
    .axi_bresp(2'd0),
    .axi_arvalid(),
    .axi_arready(1'b0),
    .axi_araddr(),
    .axi_arlen(),
    .axi_rvalid(1'b0),
    .axi_rready(),
    .axi_rdata(256'd0),
    .axi_rresp(2'd0),
    .axi_rlast(1'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .apb_irq()
  );

  integer trace;
  logic [CHAINS-1:0] finished = '0;
  int bad_samples [CHAINS];

  initial begin
    string trace_name;
    if (!$value$plusargs("trace=%s", trace_name)) begin
      trace_name = "shift_trace.txt";
    end
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $display("SHIFT FAIL: cannot open %s", trace_name);
      $finish;
    end
  end

  // One lane per chain. It samples scan_out and then drives its next bit at the falling edge of its
  // own clock, so the bit driven in cycle t reaches scan_out in cycle t + length.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : lane
    int length;
    int invert;
    int on_pclk;
    int cycles;
    int mismatches = 0;
    int unknowns = 0;
    bit stream [MAX_CYCLES];
    logic drive = 1'b0;

    wire shift_clock = on_pclk ? pclk : clk;

    assign scan_in[chain] = drive;

    initial begin
      logic [31:0] lfsr;
      logic observed;
      logic expected;
      bit next;
      int section;

      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert)
          || !$value$plusargs($sformatf("pclk%0d=%%d", chain), on_pclk)) begin
        $display("SHIFT FAIL: chain %0d has no length, invert or pclk argument", chain);
        $finish;
      end

      // pseudo-random, all zero and all one sections, then length more cycles to shift out the ones
      section = length + MARGIN;
      cycles = 3 * section + length;
      if (length < 1 || cycles > MAX_CYCLES) begin
        $display("SHIFT FAIL: chain %0d length %0d is outside 1 to %0d", chain, length,
                 (MAX_CYCLES - 3 * MARGIN) / 4);
        $finish;
      end

      lfsr = 32'h1 + chain * 32'h9e37_79b9;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        @(negedge shift_clock);
        observed = scan_out[chain];

        // compare once the chain is full
        if (cycle >= length) begin
          expected = stream[cycle - length] ^ invert[0];
          if ($isunknown(observed)) begin
            unknowns++;
            if (unknowns <= REPORT_LIMIT) begin
              $display("unknown: chain %0d cycle %0d scan_out is %b", chain, cycle, observed);
            end
          end else if (observed !== expected) begin
            mismatches++;
            if (mismatches <= REPORT_LIMIT) begin
              $display("mismatch: chain %0d cycle %0d scan_out %b, expected %b (bit driven in cycle %0d)",
                       chain, cycle, observed, expected, cycle - length);
            end
          end
        end

        // next stream bit
        if (cycle < section) begin
          next = lfsr[0];
          lfsr = (lfsr >> 1) ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
        end else begin
          next = cycle >= 2 * section;
        end
        stream[cycle] = next;
        drive = next;
        $fwrite(trace, "%0d %0d %b %b\n", chain, cycle, next, observed);
      end
      $display("chain %0d: length %0d, %0d cycles, %0d compared, %0d mismatches, %0d unknown",
               chain, length, cycles, cycles - length, mismatches, unknowns);
      bad_samples[chain] = mismatches + unknowns;
      finished[chain] = 1'b1;
    end
  end

  initial begin
    int failed;
    wait (&finished);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      failed += bad_samples[chain];
    end
    $fclose(trace);
    if (failed == 0) begin
      $display("SHIFT PASS");
    end else begin
      $display("SHIFT FAIL: %0d bad samples", failed);
    end
    $finish;
  end

endmodule
