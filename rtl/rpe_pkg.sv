package rpe_pkg;

  // stream geometry
  localparam int QUEUES = 4;
  localparam int DWORDS_PER_LINE = 8;
  localparam int LINE_BITS = 256;
  localparam int LINES_PER_PAGE = 32;
  localparam int DWORDS_PER_PAGE = 256;
  localparam int POOL_LINES = 128;
  localparam int LINE_INDEX_BITS = 7;

  // memory side
  localparam int ADDR_BITS = 48;
  localparam int PAGE_ADDR_BITS = 38;
  localparam int AXI_ID_BITS = 6;
  localparam int SLOT_BITS = 6;
  localparam int DESC_BITS = 8;

  // configuration fields, stored as size minus one
  localparam int SIZE_FIELD_BITS = 6;

  // launch intent fields
  localparam int TAG_BITS = 8;
  localparam int LAUNCH_COUNT_BITS = 12;

  // fill side look-ahead
  // The walk runs up to eight launches and eight read bursts ahead of the fill port. That hides an
  // R latency of 20 cycles for one-record launches of eight beats that change queue at every launch,
  // page crossings included. Sixteen bursts would hide 32 cycles, but their lists do not fit the
  // frozen outline.
  localparam int FILL_LAUNCHES = 8;
  localparam int FILL_LAUNCH_BITS = 3;
  localparam int FILL_BURSTS = 8;
  localparam int FILL_BURST_BITS = 3;

  // descriptor states
  typedef enum logic [2:0] {
    DESC_FREE = 3'd0,
    DESC_OPEN = 3'd1,
    DESC_CLOSED = 3'd2,
    DESC_WRITING = 3'd3,
    DESC_RESIDENT = 3'd4,
    DESC_READING = 3'd5
  } desc_state_t;

  // AXI response codes
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_EXOKAY = 2'b01;

  function automatic logic resp_is_error(input logic [1:0] resp);
    return resp[1];
  endfunction

endpackage
