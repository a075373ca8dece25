// Eviction tracker: holds every page write from its AW handshake until its B response, one entry
// per AXI ID. It also issues the descriptor manager's page reads on AR, comparing each read's page
// address with every valid entry in the cycle before ARVALID rises, so a read never passes a write
// of the same page. Entries are cleared at the end of the cycle after the B handshake.
module rpe_tracker
  import rpe_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  output logic                      free,
  output logic [AXI_ID_BITS-1:0]    free_id,
  output logic                      reuse_valid,
  output logic [AXI_ID_BITS-1:0]    reuse_id,
  input  logic                      alloc_pending,
  input  logic [AXI_ID_BITS-1:0]    alloc_id,
  input  logic                      alloc_valid,
  input  logic [PAGE_ADDR_BITS-1:0] alloc_page_addr,
  input  logic [DESC_BITS-1:0]      alloc_desc,

  input  logic                      axi_bvalid,
  output logic                      axi_bready,
  input  logic [AXI_ID_BITS-1:0]    axi_bid,
  input  logic [1:0]                axi_bresp,
  output logic                      bdone_valid,
  output logic [DESC_BITS-1:0]      bdone_desc,
  output logic                      bdone_error,

  input  logic                      rd_req_valid,
  input  logic [ADDR_BITS-1:0]      rd_req_addr,
  input  logic [7:0]                rd_req_len,
  output logic                      rd_req_taken,
  output logic                      axi_arvalid,
  input  logic                      axi_arready,
  output logic [ADDR_BITS-1:0]      axi_araddr,
  output logic [7:0]                axi_arlen
);

  localparam int GROUPS = (DEPTH + 7) / 8;
  localparam int PAGE_OFFSET_BITS = ADDR_BITS - PAGE_ADDR_BITS;

  logic                      response_fire;
  logic                      response_valid;
  logic [AXI_ID_BITS-1:0]    response_id;
  logic [DEPTH-1:0]          entry_valid;
  logic [DEPTH-1:0]          entry_hit;
  logic [DESC_BITS-1:0]      entry_desc [DEPTH];

  assign response_fire = axi_bvalid && axi_bready;
  assign reuse_valid = response_fire;
  assign reuse_id = axi_bid;

  // entries
  // The B and AW ports reach an entry only through flops or the D input of its valid bit. The
  // entry registers are clocked while the AW that names the entry waits on the port, and an entry
  // is released from the registered B response a cycle after the handshake.
  for (genvar e = 0; e < DEPTH; e++) begin : entry
    logic                      pending;
    logic                      allocate;
    logic                      release_entry;
    logic                      gated_clk;
    logic                      valid;
    logic [PAGE_ADDR_BITS-1:0] page_addr;
    logic [DESC_BITS-1:0]      desc;

    assign pending = alloc_pending && alloc_id == AXI_ID_BITS'(e);
    assign allocate = alloc_valid && pending;
    assign release_entry = response_valid && response_id == AXI_ID_BITS'(e);

    rpe_clock_gate u_gate (
      .clk        (clk),
      .enable     (reset || pending),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      page_addr <= alloc_page_addr;
      desc <= alloc_desc;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        valid <= 1'b0;
      end else if (allocate) begin
        valid <= 1'b1;
      end else if (release_entry) begin
        valid <= 1'b0;
      end
    end

    assign entry_valid[e] = valid;
    assign entry_desc[e] = desc;
    assign entry_hit[e] = valid && page_addr == rd_req_addr[ADDR_BITS-1:PAGE_OFFSET_BITS];
  end

  // free entry
  // The offered ID holds until it is allocated, because the writeback has already put it on AWID.
  // Entries released this cycle join the search one cycle later.
  logic [GROUPS*8-1:0]    candidates;
  logic [GROUPS-1:0]      group_any;
  logic [2:0]             group_lowest [GROUPS];
  logic [2:0]             first_group;
  logic [2:0]             first_lowest;

  always_comb begin
    candidates = '0;
    for (int e = 0; e < DEPTH; e++) begin
      candidates[e] = !entry_valid[e] && !(free && free_id == AXI_ID_BITS'(e))
                   && !(alloc_pending && alloc_id == AXI_ID_BITS'(e));
    end

    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |candidates[8*g +: 8];
      group_lowest[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (candidates[8*g + i]) begin
          group_lowest[g] = 3'(i);
        end
      end
    end

    first_group = 3'd0;
    first_lowest = 3'd0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = 3'(g);
        first_lowest = group_lowest[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free <= 1'b0;
      free_id <= '0;
    end else if (alloc_valid || !free) begin
      free <= |group_any;
      free_id <= {first_group, first_lowest};
    end
  end

  // write responses
  logic                      response_error;
  logic [DESC_BITS-1:0]      response_desc;

  always_comb begin
    response_desc = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (response_id == AXI_ID_BITS'(e)) begin
        response_desc = entry_desc[e];
      end
    end
  end

  // The descriptor is looked up a cycle after the handshake from the registered ID, so the port's
  // input delay is not followed by a 64-way mux. An entry reloads only at the end of a cycle in
  // which its AW waits, so the lookup still sees the answered write's descriptor.
  always_ff @(posedge clk) begin
    if (reset) begin
      axi_bready <= 1'b0;
      response_valid <= 1'b0;
      response_id <= '0;
      response_error <= 1'b0;
      bdone_valid <= 1'b0;
      bdone_desc <= '0;
      bdone_error <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      response_valid <= response_fire;
      response_id <= axi_bid;
      response_error <= axi_bresp != RESP_OKAY && axi_bresp != RESP_EXOKAY;
      bdone_valid <= response_valid;
      bdone_desc <= response_desc;
      bdone_error <= response_error;
    end
  end

  // read address
  // The compare across all entries takes most of the period, so the hit drives only the D input
  // of ARVALID. Address and length reload every cycle from the request, which is held until taken.
  logic read_hit;

  assign read_hit = |entry_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_arvalid <= 1'b0;
    end else if (axi_arvalid) begin
      axi_arvalid <= !axi_arready;
    end else begin
      axi_arvalid <= rd_req_valid && !read_hit;
    end
  end

  always_ff @(posedge clk) begin
    axi_araddr <= rd_req_addr;
    axi_arlen <= rd_req_len;
  end

  assign rd_req_taken = axi_arvalid && axi_arready;

endmodule
