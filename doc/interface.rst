=====================
Pitohui-RPE interface
=====================

The engine has a queue-fabric interface on the west edge (spill in, fill out
and launch intents), an AXI4 manager port toward the memory fabric on the
east edge, and APB registers with the test pins on the north edge. The west
and east interfaces run on ``clk`` and APB runs on ``pclk``. Every valid and
ready pair follows the AXI handshake rule. A transfer takes place at a clock
edge where both are high, and a valid that is high stays high with its
payload unchanged until the transfer. The engine keeps this rule on its
outputs and needs it on its inputs.

Ports
=====

The clock column names the clock that a port is timed against. A budget is
the part of that clock's period used outside the block, as input and output
delay. The west, east and APB budgets apply in ``func`` and the scan budgets
in ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 13 12 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 0.909 ns
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, 5 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - none
     - asynchronous
     - core reset, active low
   * - ``presetn``
     - in
     - 1
     - none
     - asynchronous
     - APB reset, active low
   * - ``test_mode``
     - in
     - 1
     - both
     - 2.25 ns
     - 0 in functional use, 1 in scan test
   * - ``scan_en``
     - in
     - 1
     - both
     - 2.25 ns
     - scan shift enable and clock-gate test enable, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - both
     - 2.25 ns
     - scan chain inputs, unread in the RTL, chain 7 on ``pclk``
   * - ``scan_out``
     - out
     - 8
     - both
     - 2.25 ns
     - scan chain outputs, tied low in the RTL and connected by the flow
   * - ``spill_valid``
     - in
     - 1
     - ``clk``
     - 360 ps
     - spill beat valid
   * - ``spill_ready``
     - out
     - 1
     - ``clk``
     - 360 ps
     - spill beat taken, from a register
   * - ``spill_queue``
     - in
     - 2
     - ``clk``
     - 360 ps
     - queue of the beat
   * - ``spill_last``
     - in
     - 1
     - ``clk``
     - 360 ps
     - last beat of a record
   * - ``spill_data``
     - in
     - 256
     - ``clk``
     - 360 ps
     - record dwords, lane j in bits 32j+31 to 32j
   * - ``fill_valid``
     - out
     - 1
     - ``clk``
     - 360 ps
     - fill beat valid, from a register
   * - ``fill_ready``
     - in
     - 1
     - ``clk``
     - 360 ps
     - fill beat taken
   * - ``fill_queue``
     - out
     - 2
     - ``clk``
     - 360 ps
     - queue of the launch
   * - ``fill_tag``
     - out
     - 8
     - ``clk``
     - 360 ps
     - tag of the launch that the record belongs to
   * - ``fill_last``
     - out
     - 1
     - ``clk``
     - 360 ps
     - last beat of a record
   * - ``fill_error``
     - out
     - 1
     - ``clk``
     - 360 ps
     - some dword of the beat comes from a page or line in error
   * - ``fill_dwords``
     - out
     - 4
     - ``clk``
     - 360 ps
     - dwords in the beat, 1 to 8, in the low lanes
   * - ``fill_data``
     - out
     - 256
     - ``clk``
     - 360 ps
     - record dwords, lanes at and above ``fill_dwords`` zero
   * - ``launch_valid``
     - in
     - 1
     - ``clk``
     - 360 ps
     - launch intent valid
   * - ``launch_ready``
     - out
     - 1
     - ``clk``
     - 360 ps
     - launch intent taken, from a register
   * - ``launch_data``
     - in
     - 64
     - ``clk``
     - 360 ps
     - launch intent
   * - ``axi_awvalid``
     - out
     - 1
     - ``clk``
     - 455 ps
     - AW valid
   * - ``axi_awready``
     - in
     - 1
     - ``clk``
     - 455 ps
     - AW ready
   * - ``axi_awid``
     - out
     - 6
     - ``clk``
     - 455 ps
     - tracker entry of the write
   * - ``axi_awaddr``
     - out
     - 48
     - ``clk``
     - 455 ps
     - ring base + slot x 1024
   * - ``axi_awlen``
     - out
     - 8
     - ``clk``
     - 455 ps
     - lines of the page minus one
   * - ``axi_wvalid``
     - out
     - 1
     - ``clk``
     - 455 ps
     - W valid
   * - ``axi_wready``
     - in
     - 1
     - ``clk``
     - 455 ps
     - W ready
   * - ``axi_wdata``
     - out
     - 256
     - ``clk``
     - 455 ps
     - one line
   * - ``axi_wstrb``
     - out
     - 32
     - ``clk``
     - 455 ps
     - all ones except on a page's partial last line
   * - ``axi_wlast``
     - out
     - 1
     - ``clk``
     - 455 ps
     - last line of the page
   * - ``axi_bvalid``
     - in
     - 1
     - ``clk``
     - 455 ps
     - B valid
   * - ``axi_bready``
     - out
     - 1
     - ``clk``
     - 455 ps
     - high whenever the core is out of reset
   * - ``axi_bid``
     - in
     - 6
     - ``clk``
     - 455 ps
     - ID of the write answered
   * - ``axi_bresp``
     - in
     - 2
     - ``clk``
     - 455 ps
     - OKAY and EXOKAY are good, SLVERR and DECERR are errors
   * - ``axi_arvalid``
     - out
     - 1
     - ``clk``
     - 455 ps
     - AR valid
   * - ``axi_arready``
     - in
     - 1
     - ``clk``
     - 455 ps
     - AR ready
   * - ``axi_araddr``
     - out
     - 48
     - ``clk``
     - 455 ps
     - ring base + slot x 1024 + line x 32
   * - ``axi_arlen``
     - out
     - 8
     - ``clk``
     - 455 ps
     - lines read minus one
   * - ``axi_rvalid``
     - in
     - 1
     - ``clk``
     - 455 ps
     - R valid
   * - ``axi_rready``
     - out
     - 1
     - ``clk``
     - 455 ps
     - R ready, from a register
   * - ``axi_rdata``
     - in
     - 256
     - ``clk``
     - 455 ps
     - one line
   * - ``axi_rresp``
     - in
     - 2
     - ``clk``
     - 455 ps
     - coded as ``axi_bresp``
   * - ``axi_rlast``
     - in
     - 1
     - ``clk``
     - 455 ps
     - last beat of the burst, checked against the engine's own count
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - 2.25 ns
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - 2.25 ns
     - APB access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - 2.25 ns
     - write access
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - 2.25 ns
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - 2.25 ns
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``pclk``
     - 2.25 ns
     - write strobes, must be all ones on a write
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - 2.25 ns
     - read data, valid with ``apb_pready`` on a read
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - 2.25 ns
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - 2.25 ns
     - access refused, valid with ``apb_pready``
   * - ``apb_irq``
     - out
     - 1
     - ``pclk``
     - 2.25 ns
     - interrupt, active high level

``TRACKER_DEPTH`` (16 to 64, planned 32, set to 16 by the trial synthesis)
is the only parameter of ``rpe``.
Write IDs run from 0 to ``TRACKER_DEPTH`` - 1.

AXI fields tied by integration
------------------------------

The engine drives only the AXI fields above. The others must be tied as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Field
     - Value
     - Reason
   * - AWSIZE, ARSIZE
     - 3'b101
     - every beat is one 32-byte line
   * - AWBURST, ARBURST
     - 2'b01 (INCR)
     - a burst covers consecutive lines
   * - ARID
     - 0
     - every read has the same ID, so R data returns in request order, and
       there is no RID port
   * - AWLOCK, ARLOCK
     - 0
     - normal access
   * - AWCACHE, ARCACHE, AWPROT, ARPROT, AWQOS, ARQOS, AWREGION, ARREGION
     - 0
     - AXI defaults, unless the memory fabric needs other values

Spill port
==========

A record of queue q has S dwords, where S is ``RECORD_SIZE(q)`` + 1, and
enters as ceil(S/8) beats. Beat k of the record carries record dwords 8k to
8k+7 in lanes 0 to 7. Lanes past the end of the record in its last beat are
ignored. ``spill_last`` must be high on the last beat of every record and low
on the others. Beats of different queues may be interleaved at any beat,
because the engine keeps each queue's place in its current record.

The engine frames records by S alone. A beat whose ``spill_last`` disagrees
with S is still stored as S frames it and raises a framing error.

``spill_ready`` can be low in any cycle. It is low while the core is in reset
and until it has its configuration again, while spill staging has no free
line, and while the engine holds two beats that cannot go on.

A beat that needs a new page while its queue's ring is full waits in the
engine until a slot of that queue is released, and so does a beat of a queue
whose configuration write is being checked. A beat of another queue that the
port takes meanwhile passes it, so a beat taken on the port never waits for
another queue. Beats of one queue are always stored in their order. While one
beat waits, the port takes at most one beat every two cycles. A second beat
that cannot go on, such as the next beat of the same record, holds
``spill_ready`` low for every queue until the first can go.

Page writes
===========

The engine writes each page with one burst. Pages are written in the order in
which they close.

* AWADDR is the queue's ring base plus slot x 1024, so a burst never crosses
  a 4 KB boundary.
* AWLEN is ceil(count / 8) - 1, where count is the page's dword count
  (1 to 256).
* AWID is the tracker entry of the write. Two writes in flight never share an
  ID.
* W beat i carries line i of the page, with page dword 8i + j in lane j.
  Every full line has all 32 strobes set. A partial last line of n dwords
  (1 to 7) has strobes 4n-1 to 0 set and the others clear.
* ``axi_wlast`` is high on beat AWLEN.
* W beats never wait for AWREADY. The first beat of a page can be presented
  in the cycle after AWVALID rises and before the AW handshake, so the
  memory fabric may hold AWREADY low until it has seen WVALID.

B responses may come in any order. ``axi_bready`` is high in every cycle in
which the core is out of reset. A B response with an ID that has no write in
flight breaks the protocol, and its outcome is not defined.

Launch intents
==============

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - queue
     - queue whose records are launched
   * - 15:8
     - tag
     - returned on ``fill_tag`` with every beat of the launch
   * - 27:16
     - count
     - records minus one (1 to 4096 records)
   * - others
     - reserved
     - ignored

Launches are served strictly in arrival order, all queues together. A launch
of N records of queue q delivers the next N records of q's stream, starting
where q's previous launch stopped. The first launch after a core reset starts
at the first record spilled after that reset.

A launch may arrive before its records. It then waits for them, and the
launches behind it wait too. Its pages are read as soon as they are written,
so a launch may start on the fill port before all of its records are in.
``launch_ready`` can be low in any cycle. It is low while the core is in
reset and until it has its configuration again, while the launch table is
full, and for one cycle when a read of the single-port launch table finds
the port taken by a write. The engine takes up to 130 launches that wait for
their records, and then holds ``launch_ready`` low until one is served.
Forty one-record launches offered back to back, with their records already
spilled, enter in about 61 cycles.

Page reads
==========

A launch reads only the lines that hold its records, with one burst per page
or part of a page. ARADDR is the ring base plus slot x 1024 plus line x 32,
and ARLEN is the number of lines minus one. Reads are issued in launch order,
and R data returns in that order because ARID is 0.

* A line is read at most once between two writes of its slot. A line that
  holds the end of one launch and the start of the queue's next launch is
  kept in the engine and not read again.
* ``axi_arvalid`` for a page is never high before the cycle after the B
  handshake of that page's write.
* A slot is reused for a new page only after the last R beat of its old page
  has been accepted.

The engine counts the beats of each burst itself and takes exactly ARLEN + 1
beats. A beat whose ``axi_rlast`` disagrees with that count is an R error.
``axi_rready`` can be low in any cycle. The engine reserves a fill staging
line for every beat of a read when it issues the AR, so a beat never waits
for a line. ``axi_rready`` is low for a cycle or two after the AR handshake,
until the beat's line has been planned. It is also low when ``fill_ready`` was
high in the previous cycle, the beat belongs to the launch at the head of the
launch order (see Fill latency), and the beats already planned ahead of it
would delay its first fill beat past the latency bound. While ``fill_ready``
is low, or while the beat's launch is not yet at the head, beats are taken up
to the 128 lines (four pages) of fill staging.

Fill port
=========

Each record leaves as one or more beats.

* The first beat of a record carries record dword 0 in lane 0. A beat carries
  dwords of one record only.
* The beats of a record carry consecutive dwords. ``fill_dwords`` gives their
  number (1 to 8), in lanes 0 to ``fill_dwords`` - 1, and the lanes above
  are zero.
* A beat normally carries 8 dwords, or the dwords left in the record if
  fewer. It may carry fewer only when its last dword is the last dword of a
  stored line (dword 7 of a line, or the last dword of a page). The engine
  ends a beat there when the next line has not been accepted on R yet, when
  the beat starts on a line that is read from fill staging in the same
  cycle, and when the beat would otherwise need three lines (after a
  partial page-end line).
* ``fill_last`` is high on the last beat of each record. A launch of N
  records ends with its N-th ``fill_last``.
* ``fill_queue`` and ``fill_tag`` are those of the launch.
* ``fill_error`` is high when any dword of the beat comes from an R beat with
  a bad response or RLAST mismatch, or from a page whose write got a bad B
  response. Its data may be wrong, but its dword count and ``fill_last``
  follow the rules above.

A testbench must accept any split of a record that these rules allow, and
should check that every short beat ends at a line boundary.

Worked example
--------------

Queue 1 has ``RECORD_SIZE`` 12, so its records are 13 dwords and enter as
beats of 8 and 5 dwords. Its page in slot 2 was forced closed by a launch
after the first beat of record r, that is after record dwords 0 to 7, since
a forced close cuts between spill beats. The page in slot 3 therefore starts
with dwords 8 to 12 of record r at page dwords 0 to 4, and record r+1 starts
at page dword 5.

Record r+1 enters as two spill beats. The first carries record dwords 0 to 7
in lanes 0 to 7. The second carries dwords 8 to 12 in lanes 0 to 4 with
``spill_last`` high, and its lanes 5 to 7 are ignored. In the page the record
is placed as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 25 20 30

   * - Record dwords
     - Page dwords
     - Line
     - Lanes of the line
   * - 0 to 2
     - 5 to 7
     - 0
     - 5 to 7
   * - 3 to 10
     - 8 to 15
     - 1
     - 0 to 7
   * - 11 to 12
     - 16 to 17
     - 2
     - 0 to 1

With a ring base of ``0x0000_8000_0000`` the three lines are at
``0x0000_8000_0C00``, ``0x0000_8000_0C20`` and ``0x0000_8000_0C40``. The
fill port may deliver the record in three ways.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - When
     - Beats (``fill_dwords``)
     - Record dwords per beat
   * - lines 1 and 2 in time
     - 8, 5
     - 0 to 7, 8 to 12
   * - line 1 late
     - 3, 8, 2
     - 0 to 2, 3 to 10, 11 to 12
   * - line 2 late
     - 8, 3, 2
     - 0 to 7, 8 to 10, 11 to 12

In each case only the last beat has ``fill_last`` high. In the first case the
first beat holds dwords of lines 0 and 1. Dwords 0 to 4 of line 0 belong to
record r and left earlier, so that beat is the first to carry line 1 and its
latency is counted from line 1's R handshake only.

Fill latency
============

The latency bound is 6 ``clk`` cycles. It is measured for every R beat that
is accepted while ``fill_ready`` is high and whose launch is already at the
head of the launch order, meaning that every earlier launch has delivered its
last record in an earlier cycle. The latency of such an R beat is the cycle
of the first fill beat presented with ``fill_valid`` that carries any dword
of it, minus the cycle of its R handshake. The R beat is counted only if
``fill_ready`` is high from the cycle before its handshake to that fill beat.
``axi_rready`` comes from a register, so the engine decides on a beat before
it sees ``fill_ready`` in the beat's own cycle.

A beat built from two R beats counts once for each R beat whose dwords it is
the first to carry. With back-to-back R beats a line's own records leave 4
cycles after its handshake, and a record head that straddles into the next
line leaves 5 cycles after the first line's handshake.

With ``fill_ready`` high, launches of eight or more fill beats leave at one
beat per cycle, also when the queue changes at every launch, as long as the
memory fabric returns each burst's R beats back to back from at most 20
``clk`` cycles after its AR handshake. The engine has reads outstanding for
up to eight launches and eight bursts ahead of the launch at the head of the
launch order.

Registers
=========

All registers are 32 bits wide at byte offsets in a 4 KB space. The
per-queue registers of queue q (0 to 3) are at 0x100 + 0x20 x q.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 13 45

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5250_0001
     - block identifier and version
   * - 0x004
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit 0 ``B_ERROR``, bit 1 ``R_ERROR``, bit 2 ``FRAMING_ERROR``
   * - 0x008
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 2:0, one enable for each bit of ``IRQ_STATUS``
   * - 0x00C
     - ``ERROR_LOG``
     - RO
     - 0
     - bit 31 valid, bits 25:24 kind (1 B, 2 R, 3 framing), bits 9:8
       queue, bits 5:0 slot
   * - 0x010
     - ``ERROR_COUNT``
     - RO
     - 0
     - bits 15:0, error events, saturating at 0xFFFF
   * - 0x014
     - ``PAGES_WRITTEN``
     - RO
     - 0
     - B responses received, wrapping at 2^32
   * - 0x018
     - ``PAGES_READ``
     - RO
     - 0
     - pages whose last line has been read, wrapping at 2^32
   * - 0x100 + 0x20q
     - ``RING_BASE_LO(q)``
     - RW
     - 0
     - bits 31:10 ring base bits 31:10, bits 9:0 read 0
   * - 0x104 + 0x20q
     - ``RING_BASE_HI(q)``
     - RW
     - 0
     - bits 15:0 ring base bits 47:32
   * - 0x108 + 0x20q
     - ``RING_SIZE(q)``
     - RW
     - 63
     - bits 5:0 pages minus one, at least 1
   * - 0x10C + 0x20q
     - ``RECORD_SIZE(q)``
     - RW
     - 7
     - bits 5:0 dwords minus one
   * - 0x110 + 0x20q
     - ``QUEUE_STATUS(q)``
     - RO
     - 0
     - bits 6:0 pages in use (descriptors not free), bit 8 open page

Bits not listed read 0 and ignore writes. ``apb_irq`` is high while any bit
of ``IRQ_STATUS`` and ``IRQ_ENABLE`` are both set. The ring base, ring size
and record size registers are the configuration. The APB side keeps a copy of
them, while ``IRQ_ENABLE`` and the status registers are kept in the core
only.

Access rules
------------

An access gets PSLVERR and changes nothing in these cases.

* The address is not in the map. A read then returns 0.
* A write goes to a read-only register.
* A write has ``apb_pstrb`` other than 4'hF. The strobes are ignored on
  reads.
* A write to ``RING_SIZE(q)`` has 0 in bits 5:0, because the smallest ring is
  two pages.
* A write goes to ``RING_BASE_LO(q)``, ``RING_BASE_HI(q)``, ``RING_SIZE(q)``
  or ``RECORD_SIZE(q)`` while queue q is busy. The queue is busy while it has
  pages in use or an open page (as ``QUEUE_STATUS(q)`` shows), while a launch
  of the queue is being read, until its last R beat has been accepted, and
  while the engine keeps a held line of the queue with records not yet
  launched. A launch that waits for records not yet spilled does not make
  its queue busy.
* A write goes to ``RECORD_SIZE(q)`` while the spill port has taken part of
  a record of queue q.

The rings of different queues must not overlap. The engine does not check
this.

An accepted write to ``RING_BASE_LO(q)``, ``RING_BASE_HI(q)`` or
``RING_SIZE(q)`` sets both ring pointers of queue q (write slot and read slot)
to slot 0. While the core handles a write to one of these four registers of
queue q, the spill port takes no beat of queue q for about five core cycles,
so that no page of q can open between the busy check and the new pointers.
Beats of other queues pass such a beat. A new record size applies to pages
opened after the write, and records always leave the fill port with the size
they were spilled with.

Access timing
-------------

Every access except one to ``ID`` crosses into the core by a four-phase
request and acknowledge handshake, with its address and data held on the APB
side. An access to ``ID`` is answered on the APB side with one wait state,
except after a reset. After an APB reset it waits for the configuration
read-back (see Resets), and after a core reset, while the APB side sends the
configuration to the core, it waits like every other access (one started 10
``clk`` cycles after ``rst_n`` rose saw 117 wait states). For the others ``apb_pready`` is low from the first cycle of the access phase
until the core's answer is back, and ``apb_prdata`` and ``apb_pslverr`` are
valid in the cycle in which ``apb_pready`` is high. With the functional clocks
the request reaches the core and is served within one ``pclk`` cycle, and the
acknowledge takes two more cycles through its synchronizer, so an access
normally sees three or four wait states. An access that follows at once may
wait a few more cycles while the previous handshake returns to idle. The count
depends on the phase of the two clocks, so a testbench must accept any number
of wait states.

``apb_irq`` is driven from a ``pclk`` register and follows a change of
``IRQ_STATUS`` or ``IRQ_ENABLE`` in the core within 4 ``pclk`` cycles. After
an APB reset ``apb_irq`` follows ``IRQ_STATUS`` and ``IRQ_ENABLE`` again
within 4 ``pclk`` cycles of the reset's end.

Errors
======

.. list-table::
   :header-rows: 1
   :widths: 26 30 18 26

   * - Event
     - Effect on data
     - ``IRQ_STATUS``
     - ``ERROR_LOG``
   * - B response SLVERR or DECERR
     - the page is marked, and every beat with a dword of it has
       ``fill_error``
     - ``B_ERROR``
     - kind 1, queue and slot of the page
   * - R beat with RRESP SLVERR or DECERR, or RLAST mismatch
     - the line is marked, and every beat with a dword of it has
       ``fill_error``
     - ``R_ERROR``
     - kind 2, queue and slot of the page
   * - spill beat whose ``spill_last`` disagrees with the record size
     - none, the records are stored as the record size frames them
     - ``FRAMING_ERROR``
     - kind 3, queue of the beat, slot 0

Each B response, R beat or spill beat in error is one event and adds one to
``ERROR_COUNT``. A status bit is set by its event whether or not it is
enabled, and stays set until software writes 1 to it. ``ERROR_LOG`` holds
the latest event. ``PAGES_WRITTEN`` counts B responses in error too.

An event shows in ``ERROR_COUNT``, ``IRQ_STATUS`` and ``ERROR_LOG`` at most
two ``clk`` cycles after its B or R handshake. A framing error shows at most
two cycles after the cycle in which the engine takes its spill beat on from
the port's input slots, which is later than the beat's handshake when the
beat has to wait.

Ordering rules
==============

These are the places where two requests can meet on one address or resource,
with the outcome in each case.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - a read and a write of one ring slot
     - The slot is reused for a new page only after the last R beat of the
       old page has been accepted, so a write never overtakes a read. A page
       is read only once its write is under way or done, and the read is
       held until that write's B response. A read always returns the page
       that the launch asked for.
   * - a launch for records still in an open page
     - The page is closed once every record of the launch has been received,
       at the current write position. It is then written and read after its
       B response. Nothing is passed from spill staging to the fill side
       directly.
   * - a B response in the cycle in which a read is compared
     - The tracker entry stays valid in that cycle and the next, so the read
       waits. Its ``axi_arvalid`` rises three cycles after the B handshake at
       the earliest.
   * - two launches needing one line
     - The line is read once and kept in the engine for the second launch,
       whatever launches of other queues come in between.
   * - two queues asking for the last free spill staging line
     - The spill port takes one beat a cycle, so the beats are served in
       their order on the port. The later beat waits with ``spill_ready``
       low.
   * - a full ring
     - The beat that needs a new page of the full queue is held in the
       engine until a slot of that queue is released. Beats of other queues
       taken after it pass it. A second held beat keeps ``spill_ready`` low.
   * - several page writes in flight
     - B responses may return in any order, and each frees its own entry.
       Reads return in launch order.
   * - a launch and the records it needs
     - The order is free. A launch that arrives first waits for the records.
   * - a launch waiting for records while beats of another queue wait on
       a full ring
     - One held beat is passed, and the waiting launch's records go in. With
       two held beats (for example both beats of a 12-dword record of the
       full queue) ``spill_ready`` stays low, and nothing moves: the full
       ring drains only through a later launch, and the waiting launch
       blocks the launches behind it. The engine does not remove this case,
       and the ports do not show a full ring. The queue fabric must avoid
       it from an upper bound on each ring's pages in use, as Pitohui-RPE
       integration notes, section Full rings, describes. While a launch it has
       sent still needs records not yet taken on the spill port, it offers
       new beats only of the first such launch's queue, and it sends such a
       launch only while no beat of another queue waits on the spill port.
       The pipeline model in Pitohui-RPE Murphi models found this case.
   * - a configuration write while the queue has traffic
     - While the queue is busy, as the access rules define it, the write
       gets PSLVERR and changes nothing. A launch that only waits for
       records not yet spilled does not make the queue busy, so the write
       is accepted, and the launch takes the records spilled after it,
       framed by the new settings.
   * - a configuration write and a spill beat of the same queue in one core
       cycle
     - The write goes first. The spill port holds the beat while the core
       checks and applies the write, so the write is accepted when the queue
       is idle, and the beat then opens a page with the new settings.
   * - an event and a write of 1 to its ``IRQ_STATUS`` bit in one core cycle
     - The bit stays set.
   * - several error events in one core cycle
     - Each adds one to ``ERROR_COUNT``. ``ERROR_LOG`` holds one of them,
       and which one is free.
   * - a status or counter read while events occur
     - The read returns the value in the core cycle in which it is served.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 35 35

   * - Reset
     - Minimum
     - Returns to reset
     - Afterward
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
     - the whole core: staging, descriptors (all free), ring pointers
       (slot 0), tracker, launch table, counters, ``ERROR_LOG``,
       ``IRQ_STATUS``, ``IRQ_ENABLE`` and the core's copy of the
       configuration
     - The core asks the APB side for every configuration register.
       ``spill_ready`` and ``launch_ready`` stay low until it has them.
   * - ``presetn`` alone
     - 4 ``pclk`` cycles
     - the APB side: its copy of the configuration and any access in
       progress
     - The APB side reads the configuration back from the core, with
       ``apb_pready`` low until it has done so. The core keeps all its
       state.
   * - both, overlapping
     - each its own
     - everything
     - Every register is at its reset value.

While a domain is in reset no port behind it accepts a transfer.
``spill_ready``, ``launch_ready``, ``axi_bready`` and ``axi_rready`` are low
during the core's reset, and ``apb_pready`` during the APB side's. The valid
outputs ``fill_valid``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_arvalid``
are low during the core's reset, and ``apb_irq`` is low during the APB side's.
Each synchronized reset ends two or three cycles after its pin rises, so a
transfer offered in the first cycle after a reset waits until the ready comes
up.

Outstanding AXI transactions are lost with a core reset. The memory fabric's
port and the queue fabric's spill, fill and launch ports must therefore be
reset with ``rst_n``, and the queue fabric restarts at a record boundary.

An APB access in progress when ``rst_n`` goes low is not lost. It waits until
the core has left reset and taken its configuration again, and then completes
once, with the result that the core gave either before or after the reset. An
access in progress when ``presetn`` goes low is dropped. If the core had
already performed it, the configuration read-back brings the APB side's copy
up to date.

The recovery from ``rst_n`` alone ends when ``spill_ready`` and
``launch_ready`` rise, about 640 ``clk`` cycles after the pin rises, most of
it spent fetching the configuration. The recovery from ``presetn`` alone
ends when the APB side has read the configuration back from the core, about
100 ``pclk`` cycles (500 ns) after the pin rises, when an ``ID`` read is
answered again. When one reset starts before the recovery from the other has
finished, both copies of the configuration agree once both recoveries are
done, and each configuration register holds either its value from before
the resets or its reset value.

With ``test_mode`` at 1 the pins drive the resets directly, without the
synchronizers. A reset then takes effect at the next edge of its clock.
