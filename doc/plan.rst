=================
Pitohui-RPE plan
=================

The record paging engine (``rpe``) moves work-graph records between the queue
fabric of one shader-engine cluster and device memory. The GPU has eight
clusters and one engine in each. When a node's on-chip record queue overflows,
the queue fabric streams the records into the engine on the west edge. We pack
them into 1 KB pages and write each page with one AXI4 burst to a slot of that
queue's ring in device memory. Later the consumer sends launch intents that
name the records it will launch next. We read those pages back on the east
edge and stream the records out on the west edge, each record starting in
lane 0, before the consumer needs them.

The block is one flat level with top module ``rpe``, written in SystemVerilog
and taken to GDS in ASAP7 at 1.1 GHz. It has about 50,000 instances and ten
SRAM macros. At that size it closes flat in a few hours, so we do not
partition it.

The ports, registers and ordering rules that verification checks are given in
Pitohui-RPE interface. This plan explains the design behind them.

An example
==========

Take queue 2 with 5-dword records and a ring of 64 pages at
``0x0000_8000_0000``, and let the fabric spill 100 records into it.

1. The first 256 dwords of the queue's stream fill page 0. The page closes
   because it is full and is written to slot 0 (AWADDR ``0x0000_8000_0000``,
   AWLEN 31). Record 51 covers stream dwords 255 to 259, so its first dword
   is the last dword of page 0 and its other four dwords open page 1.
2. The remaining 244 dwords sit in page 1, which is still open in spill
   staging.
3. The consumer sends a launch for 60 records of queue 2 with tag ``0x11``
   (``launch_data`` = ``0x003B_1102``). Records 52 to 59 are in the open page
   and all 60 records are already in, so page 1 is closed at its current
   write position. It holds 244 dwords and goes out as 31 W beats (AWLEN 30).
   The last beat carries 4 dwords, so its strobe is ``0x0000_FFFF``.
4. The launch reads all of page 0 (ARADDR ``0x0000_8000_0000``, ARLEN 31)
   and lines 0 to 5 of page 1 (ARADDR ``0x0000_8000_0400``, ARLEN 5). The
   second read waits for the B response of page 1.
5. The fill port delivers 60 records with ``fill_queue`` 2 and ``fill_tag``
   ``0x11``, normally one 5-dword beat each. Record 51 comes from two R beats
   of two bursts. It leaves as one beat of 5 dwords, or as a beat of 1 dword
   and a beat of 4 if line 0 of page 1 is late.
6. Line 5 of page 1 holds the end of record 59 and the start of record 60.
   It stays in fill staging, and the next launch of queue 2 starts from it
   without reading it again.
7. Slot 0 is released when the last line of page 0 has arrived. New records
   of queue 2 go into page 2 in slot 2, starting at line 0.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - Value
     - Checked by
   * - Core clock
     - 1.1 GHz (0.909 ns) at SS (0.63 V, 100 C) and FF, 5% OCV
     - sign-off timing, ``func``
   * - APB clock
     - 200 MHz, asynchronous to the core clock
     - sign-off timing, ``func``
   * - Scan
     - 100 MHz shift and capture on both clocks
     - sign-off timing, ``shift``
   * - Throughput
     - one beat per cycle on spill and on fill at the same time
     - workload run
   * - Fill latency
     - at most 6 core cycles
     - latency run
   * - Full write rate
     - holds while B latency is at most 32 x ``TRACKER_DEPTH`` - 1 cycles
     - fullpage run
   * - Static IR drop
     - 3% per rail (19 mV) at 1.25 times peak power
     - sign-off ir check and our 1.25 times report
   * - SLVT
     - at most 35% of cells
     - our own script
   * - Outline
     - 54% utilization at RTL freeze, height 1.2 times width
     - floorplan check in CI
   * - Routing
     - signals on M1 to M7, M8 and M9 for power only
     - sign-off routing
   * - Size
     - about 50,000 instances, ceiling 100,000
     - sign-off
   * - Tracker depth
     - 16 to 64 entries, planned 32, set to 16
     - trial synthesis

Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Instance
     - Module
     - Job
   * - ``u_spill_packer``
     - ``rpe_spill_packer``
     - takes spill beats of four queues, packs records dword aligned into
       lines, opens and closes pages
   * - ``u_spill_staging``
     - ``rpe_spill_staging``
     - four two-port banks holding a pool of 128 lines, the line free list
       and links, and a tail-line buffer of four entries
   * - ``u_writeback``
     - ``rpe_writeback``
     - one AXI4 write burst per closed page, oldest page first
   * - ``u_tracker``
     - ``rpe_tracker``
     - holds every page write from AW to B and compares each read against
       every entry
   * - ``u_desc_mgr``
     - ``rpe_desc_mgr``
     - descriptor table, ring pointers, launch table, read scheduling and
       slot release
   * - ``u_fill_staging``
     - ``rpe_fill_staging``
     - R input, the beat planner and four two-port banks holding a ring of
       128 lines with an error bit per line
   * - ``u_fill_unpacker``
     - ``rpe_fill_unpacker``
     - reads lines into one line register per queue and drives
       record-aligned beats on the fill port
   * - ``u_apb_regs``
     - ``rpe_apb_regs``
     - registers on ``pclk`` and the crossings into the core
   * - ``u_core_reset``, ``u_apb_reset``
     - ``rpe_reset_sync``
     - reset synchronizers of the two domains

Kit cells and macros appear only inside the wrappers ``rpe_sram_2p_128x64``,
``rpe_sram_1p_256x64``, ``rpe_sram_1p_128x64``, ``rpe_clock_gate``,
``rpe_sync`` and ``rpe_reset_sync``.

Spill side
----------

The packer takes one beat a cycle. It rotates each record to its queue's
current dword offset and merges it with that queue's residue of up to seven
dwords, so every cycle at most one full line goes into spill staging. A line
is one access of all four banks at one row, because bank b holds bits
64b+63 to 64b of every line.

Beats from the port land in two input slots, which lets ``spill_ready`` come
from a flop. The packer normally works on the older slot. A beat can be held
by its own queue, when it needs a new page and the queue's ring has no free
slot, or while a configuration write of its queue is checked. Such a beat is
marked as waiting, and a beat of another queue in the other slot goes first.
Beats of one queue always go in order. This keeps a beat that the port has
taken from waiting behind another queue's full ring, which could otherwise
hold back the very records that a launch of that other queue needs. The
packer decides which slot it works on at the end of the previous cycle, so
the rotate still starts from flops.

The full spill rate assumes that no ring is full. While one slot holds a
waiting beat the other queues get one beat every two cycles, because only one
slot is left and ``spill_ready`` is registered. Two waiting beats, such as the
two beats of one 12-dword record of the full queue, hold the port for every
queue until a slot of that ring is released.

Spill staging is a pool of 128 lines handed out one at a time from a free
list, with a link per line, so a page is a list of up to 32 lines. A page is
closed only when it is full or when a launch needs its records. We never
evict an open page. Closed pages drain oldest first, and the writeback
returns one line a cycle to the free list. An open page holds at most 31 full
lines, because it closes as its 32nd line is written, so the four open pages
hold at most 124 lines. The drain frees a line in every cycle that the packer
takes one, so the pool fills only when AXI pushes back.

A page that closes with a partial last line would need the staging write port
in the same cycle as a full line of another queue. We avoid that with a
tail-line buffer of four entries, one per queue. The partial line waits there
and leaves as the burst's last W beat.

Each page write takes a tracker entry in the cycle its AW issues, and the
entry index is the AWID. The B response is registered and frees the entry at
the end of the next cycle. When every entry is in use, the writeback puts the
ID just answered on B straight onto AW in the cycle after the B handshake.
The entry is then reloaded at the end of that cycle, after the answered
write's descriptor has been read out for the B error mark, the resident
state and the error log.

Fill side
---------

Launch intents go into the launch table in arrival order. For each launch the
descriptor manager works out which lines of which pages hold its records and
issues one read per page or part of a page, with ARID 0. A read is issued
only for a page that is writing or resident. Its page address (bits 47:10) is
compared with every valid tracker entry in the cycle the AR would issue, and
a hit holds the read until the B response frees that entry. The hit drives
only the D input of ``axi_arvalid``. The AR address register reloads every
cycle from the held request, because at 64 entries the compare alone takes
most of the period.

R beats are registered at the east edge, written into fill staging, read back
and rotated into the fill output register. Fill staging is a ring of 128
lines with an error bit per line. Lines take the ring's positions in arrival
order and the unpacker gives them back in the same order, so no free list is
needed. The descriptor manager reserves a line for every beat when it issues
a read, so the ring never overruns. A page's slot in its queue's ring is
released when the last R beat of the page has been accepted.

A line that holds the end of one launch and the start of the queue's next
launch (a held line) stays in the unpacker's line register of its queue, and
its ring position is given back when the launch ends. No line is read twice,
and a held line takes no room in the ring.

``axi_rready`` is not a rate limit. The fill side counts the unpacker cycles
already planned for the lines it has accepted, from the record size and
position (the horizon). While the consumer is ready and the next line belongs
to the launch being delivered, the next R beat is accepted only if the
horizon still lets that line's first beat leave within the latency bound.
The next line may be one that the planner plans in the same cycle, and it
then belongs to the launch that the planner is working on.
Otherwise the latency bound does not count the beat, and R beats are taken
as fast as the planner can plan them, up to all 128 lines. A consumer stall
of hundreds of cycles therefore fills the ring with up to four pages instead
of holding the memory fabric's R channel, and once the consumer is ready the
horizon holds R back until the backlog has drained. The threshold is fixed
in the RTL.

Reads are issued in launch order and each reserves its lines at issue, so
every line of the launch being delivered is reserved before any line of a
later launch. Lines of later launches can never starve it, and a read held at
the tracker holds every later read behind it.

Data format
===========

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Size
   * - dword
     - 32 bits
   * - line
     - 8 dwords (256 bits, 32 bytes), dword j in bits 32j+31 to 32j
   * - page
     - 32 lines (256 dwords, 1 KB)
   * - record
     - 1 to 64 dwords, fixed per queue by ``RECORD_SIZE``
   * - ring
     - 2 to 64 pages per queue, set by ``RING_SIZE``

Records of a queue are packed back to back, dword aligned, into one dword
stream per queue. A page holds up to 256 dwords of that stream and always
starts at line 0, dword 0 of its slot. Records continue across page
boundaries, so every page that is not forced closed is exactly full.

A launch forces a page closed when the page holds records of the launch. The
close waits until every record of the launch has been received and then cuts
the stream at the current write position, which may be in the middle of a
record. The rest of that record starts the queue's next page. The descriptor
of page p keeps its dword count, from 1 to 256, and page p holds the stream's
dwords from its start to its start plus that count.

Queue q's ring has ``RING_SIZE`` + 1 slots, and slot s sits at ring base plus
s x 1024. Pages take the slots in order and wrap. The descriptor index is
q x 64 + s, so the descriptor table needs no free list. A descriptor holds
the queue, slot, record size taken when the page opened, dword count, the
page's sequence in the stream, an error bit and a state (free, open, closed,
writing, resident, reading).

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 28 20 14 38

   * - Instances
     - Macro
     - Size (um)
     - Organization
   * - ``u_spill_staging.bank[0..3]``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - one write and one read port, both on ``clk``, bank b holds bits
       64b+63 to 64b of every line
   * - ``u_fill_staging.bank[0..3]``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - as spill staging
   * - ``u_desc_mgr.desc_table``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - single port, 4 queues x 64 slots, one access a cycle, arbitrated
   * - ``u_desc_mgr.launch_table``
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - single port, launch intents in arrival order

The macros take 3,311 um2 together. Each wrapper holds its macro as
``u_macro``. A read returns data after the clock edge and holds it until the
next read, and a write leaves the read data unchanged. A read of the row being
written at the same edge returns the old data on the two-port banks. The RTL
never relies on that, so the fill path writes at edge 2 and reads at edge 3.

The kit's models of these macros have the wrong ports or none, so we keep our
own behavioural models with the LEF's pins for the testbench and for
sign-off.

Macro Liberty
-------------

All ten macros have only a typical Liberty view, so timing derates them by
10%. The read clock-to-output of 218 ps becomes about 240 ps. The kit's
Liberty also carries placeholder energies of 1.345 pJ on every clock edge,
about 3 mW per clock pin at 1.1 GHz, and sign-off adds the specification's
3 mW per macro on top of what Liberty gives. Left alone, a two-port bank would
read about 9 mW and the ten macros roughly three times the 30 mW that the
specification takes.

The flow therefore hands timing and power a run-time copy of each macro's
Liberty with the internal power removed and nothing else changed. The copy
is still named as the typical view only, so the 10% derate still applies,
and the 3 mW per macro is then the macro's whole draw. The copy is made under
the build directory and never committed.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 25 25 35

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 0.909 ns (1.1 GHz)
     - 10 ns
     - core
   * - ``pclk``
     - 5 ns (200 MHz)
     - 10 ns
     - APB, asynchronous to ``clk``

Both clocks carry 27 ps setup and 8 ps hold uncertainty in both modes. Timing
is closed at SS (0.63 V, 100 C) and FF with 5% OCV on cells and nets. In
``func`` the pins ``test_mode`` and ``scan_en`` are 0. In ``shift``
``test_mode`` is 1 and ``scan_en`` is left free, so shift and capture are
both timed at 100 MHz.

``rst_n`` and ``presetn`` are active low and asynchronous at the pins. Each
goes through a two-flop synchronizer into a synchronous active-high reset of
its own domain, because no ASAP7 scan flop has an asynchronous clear. With
``test_mode`` at 1 the synchronizer is bypassed and the pin drives the reset
directly, so ATPG controls it.

Minimum reset length
--------------------

``rst_n`` must be low for at least 4 ``clk`` cycles and ``presetn`` for at
least 4 ``pclk`` cycles. We derive both the same way. The synchronized reset
starts two or three cycles after the pin falls and ends two or three cycles
after it rises, so it lasts as long as the pin, give or take one cycle. One
edge of the synchronized reset clears every register of the domain,
including those behind clock gates, because every gate's enable includes the
reset. Four cycles of pin therefore leave at least three cycles of reset
against the one that the logic needs.

The only handshake that a reset has to clear is the APB crossing. When
``presetn`` drops the request, the core side of the crossing returns to idle
within a few ``clk`` cycles, well inside four ``pclk`` cycles. ``rst_n`` at
its minimum of 3.6 ns is shorter than one ``pclk`` cycle, and the APB side
need not see it at all, because the core itself asks for the configuration
once it leaves reset.

After a core reset alone the core asks the APB side to send every
configuration register again, and ``spill_ready`` and ``launch_ready`` stay
low until that is done. After an APB reset alone the APB side reads the
core's configuration back before it accepts an access. Either way both
copies agree again, taken from the domain that kept its state. Every ready
output and ``apb_pready`` is held low by its domain's synchronized reset, so
no port accepts a transfer while the logic behind it is in reset. The full
rules are in Pitohui-RPE interface, section Resets.

Fill latency
============

An R beat reaches the fill port in four cycles when its launch is waiting.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Cycle
     - Where
     - What happens
   * - 0
     - east port
     - R handshake (455 ps input delay), line registered at the east edge
   * - 1
     - fill staging
     - write of the line at the end of the cycle (edge 2)
   * - 2
     - fill staging
     - read of the same line at the end of the cycle (edge 3)
   * - 3
     - across the block, unpacker
     - read data crosses the block on M6 and is rotated with the previous
       line into the output register
   * - 4
     - west port
     - ``fill_valid`` with the beat (360 ps output delay)

A record that starts near the end of line k needs line k+1 for its first beat.
With back-to-back R beats that beat leaves in cycle 5, counted from line k's
handshake. If line k+1 has not arrived by then, the head of the record leaves
alone as a partial beat and the rest follows, so a gap in RVALID never breaks
the bound. The window holds only the previous line. The newest line goes from
the staging read port straight into the rotate, because holding it for another
cycle would put a straddling head at cycle 6, or at cycle 7 after a one-cycle
gap on R. There is no bypass around the staging macros.

The unpacker has one line register per queue, and the window is the register
of the current launch's queue. A line read from staging lands in that
register, and a line that a launch ends inside simply stays there until the
queue's next launch, whatever launches of other queues come in between. A
launch therefore starts on its held line without a staging read, and a launch
switch costs no cycle. The fill planner and the descriptor walk prepare the
next launch while the current one is read. The walk keeps each queue's last
planned page (its dword count and address), so a launch that goes on in its
queue's page skips the table read even after launches of other queues.
Launches of eight or more fill beats then run at one beat per cycle when the
queue changes at every launch, for example one 63-dword record per launch,
as long as the memory fabric returns each burst's R beats back to back from
at most 20 cycles after its AR handshake. The walk runs up to eight launches
and eight read bursts ahead of the launch being delivered. That hides the 20
cycles even when all four queues cross a page in consecutive launches, where
each launch needs a burst in each page and about ten walk cycles against its
eight fill cycles. One-record launches of 57 to 63 dwords read 0.999 beats
per cycle at 24 cycles and 0.966 to 0.974 at 28 (64-dword records 1.000).

Cycle 3 is the long one.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - clock period
     - 909
   * - setup uncertainty
     - -27
   * - available
     - 882
   * - macro clock-to-output (218 ps typical plus the 10% derate)
     - 240
   * - wire from the fill column to the west band on M6, buffered
     - 100
   * - rotate of the read line and the window into the output register
     - 150
   * - 5% OCV on the wire and the rotate
     - 13
   * - path
     - 503
   * - left for the output register's setup, clock skew and margin
     - 379

That leaves room for the cross-block wire, which the six-cycle bound does
not let us pipeline. The window is picked from the four line registers by a
select registered a cycle earlier, so it settles before the read data
arrives, and the read data sees the same select and shifters as with one
window. Each read data bit drives the D pins of four registers.

Tracker sizing
==============

``TRACKER_DEPTH`` is the parameter of ``rpe`` that sizes the design. Its
range is 16 to 64 entries and 32 is planned. Each entry has its own AXI ID,
so the ID is 6 bits wide for every depth.

B latency counts from the AW handshake to the B handshake. A full page is 32
W beats, so at full rate an AW issues every 32 cycles. Page i issues its AW in
cycle 32i and frees its entry after cycle 32i + L, where L is the B latency.
Page i + D needs an entry in cycle 32(i + D), which gives the full-rate
condition below. It holds only if the AW of page i + D can issue in the cycle
right after the B of page i. Issuing from the freed entry through the
tracker's free search takes three cycles, which at 511 cycles carried 16
pages per 514 cycles and filled the spill staging pool. The writeback
therefore reuses the answered ID directly.

   L <= 32 x ``TRACKER_DEPTH`` - 1

That is 511 cycles at 16 entries, 1,023 at 32 and 2,047 at 64. Pages closed
early by a launch are shorter, so the condition is stated for full pages.

An entry holds the 38-bit page address, the 8-bit descriptor index and a
valid bit, so every 16 entries add about 750 flops. The compare of one read
address against 64 entries takes about 0.74 ns at SS, which is why the hit
drives only ``axi_arvalid``.

The trial synthesis set the depth to 16. The whole block came to 66,191
cells at 16 entries, 70,368 at 32 and 77,502 at 64, so every depth lies
above the planned 50,000 and 16 is the nearest (the runs record, Trial
synthesis and the tracker depth). At 16 entries full write rate holds while
B latency stays at or under 511 cycles, and integration must keep the memory
fabric's write response within that. The compare at 64 entries was timed on
the tracker alone after placement at about 771 ps of arrival into the
``axi_arvalid`` flop, which meets 0.909 ns. The whole block has not been
placed at 64 entries.

Port budgets and margins
========================

A port budget is the part of the cycle used outside the block. What is left
inside, after uncertainty and OCV, decides where the first and last register
of each interface sits.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 14 22 22

   * - Edge
     - Clock
     - Period
     - Budget
     - Left after 27 ps
     - Left after 5% OCV
   * - west (``spill_``, ``fill_``, ``launch_``)
     - ``clk``
     - 909 ps
     - 360 ps
     - 522 ps
     - about 497 ps
   * - east (``axi_``)
     - ``clk``
     - 909 ps
     - 455 ps
     - 427 ps
     - about 407 ps
   * - north (``apb_``)
     - ``pclk``
     - 5 ns
     - 2.25 ns
     - 2.72 ns
     - about 2.6 ns
   * - north (``scan_``, ``test_mode``)
     - both, ``shift``
     - 10 ns
     - 2.25 ns
     - 7.72 ns
     - about 7.4 ns

Crossing the block costs about 100 ps of wire alone, so the west and east
interfaces are registered in their edge bands. Inputs go straight into a
register, and ``spill_ready``, ``launch_ready``, ``fill_valid`` and
``axi_rready`` come straight from one. ``fill_ready`` is the exception. It
also crosses the block to pick the horizon update and the R acceptance in the
east band, which leaves about 390 ps after the wire for a 2:1 select and the
setup of those flops. The APB and scan ports have time to spare.

Hold gets a margin of its own. Timed flat inside a top, with the top's
parasitics around the ports and the whole tree in one graph, a block's hold
slack has read 4 to 6 ps worse than the same block timed alone. The routed
block therefore keeps at least 6 ps of hold slack at every corner in both
modes, on top of the 8 ps hold uncertainty, and sign-off holds it as a goal on
the worst hold slack (``hold_slack_ns`` at least 0.006 ns).

Floorplan
=========

The trial estimate sets the first outline.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Area (um2)
   * - 9,000 scan flops at 0.36 um2
     - 3,240
   * - 40,000 other cells at 0.07 um2
     - 2,800
   * - ten macros
     - 3,311
   * - design
     - about 9,400
   * - core at 54% utilization
     - about 17,400

At a height of 1.2 times the width this is a core of about 120 um by 145 um.
The outline is fixed from the measured area at RTL freeze, at 54% exactly,
with the same aspect ratio.

The RTL is frozen at ``TRACKER_DEPTH`` = 16. Synthesis gives 68,208 cells,
which is 9,549 um2 of cells with scan flops, about 70 um2 of taps and 3,311 um2
of macros. At 54% the core is 141.264 um wide and 169.560 um high, and the die
144.936 um by 173.880 um. A later RTL change needs a reason from a report, a
review or a failing test, and each one since is listed below.

Changes after freeze
--------------------

Three spill-side changes came after the freeze, for a deadlock and lost
cycles that the seed sweep found and a setup miss in the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Unit
     - Change
     - Reason
   * - ``rpe_spill_packer``
     - two input slots, and a beat held by its own queue is passed by
       another queue's beat
     - deadlock in the backpressure run at seed 59, a queue 2 record taken
       behind a queue 3 beat on a full ring
   * - ``rpe_writeback``, ``rpe_tracker``
     - the ID answered on B goes out on AW in the next cycle when no entry
       is free
     - fullpage at seeds 21, 33, 34, 36 and 57 lost 2 to 10 spill cycles,
       because an ID came back to AW three cycles after its B
   * - ``rpe_writeback``, ``rpe_tracker``, ``rpe_spill_packer``,
       ``rpe_fill_staging``
     - clock-gate enables taken from flops, with the port handshake in the
       registers' D path
     - ``axi_wready`` reached the W data gate's enable in the same cycle,
       setup -30.6 ps at SS with the gate clocked 193 ps early, and
       ``axi_rvalid`` reached fill staging's intake gate the same way

With the gate enable gone, ``axi_wready`` selects the W data registers' D
inputs, and synthesis folded that select into the read-ahead buffer's entry
select, so the port reached every leg of the four-way select on 290 bits
(setup -13.9 ps at SS at global route). The buffer's head entry is now a kept
net, so the entry is selected from registers alone. The port now passes the
two gates of the load decision and then, after its buffer tree, one or two
gates in each bit. The function is unchanged.

Three fill-side changes followed, each for a case that the latency run, the
seed sweep or a trial of queue switches showed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - R beats that the latency bound does not count are taken up to the
       whole of fill staging, which became a ring of 128 lines
     - In the latency run's 400-cycle stall over five full pages only 4 R
       beats were taken, so fill staging never held more than 9 lines and
       the memory fabric's R channel was held for the whole stall. The same
       stall now fills the ring with 128 lines, and the worst counted latency
       stays at 6 cycles.
   * - one unpacker line register per queue, in place of the window and the
       spare window
     - With records that run across lines every beat reads staging, so the
       spare window never found a free cycle to copy another queue's held
       line, and a switch to such a queue cost a load cycle. One-record
       launches of 63 dwords that change queue at every launch ran at 0.924
       to 0.935 beats per cycle, and the workload at seed 57 lost a fill
       cycle where the spare held another queue's line.
   * - a page cache per queue in the descriptor walk
     - Without the load cycles the same launches reached 0.977 beats per
       cycle, limited by the walk's table read at every queue switch. With
       the cache they run at 1.000.

The three changes add 956 flops, 3,466 cells (71,674 in all) and about
570 um2 of cells with scan flops. In the frozen outline that is about 56%
utilization instead of 54%.

Three more changes came from faults found at the ports.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - ``rpe_writeback`` loads a page's first W beat once its AW is issued,
       not after the AW handshake
     - A memory fabric may hold AWREADY until it sees WVALID (AMBA AXI4,
       A3.3.1), and with such a fabric the engine stopped with AWVALID high
       and WVALID low.
   * - fill staging decides ``axi_rready`` for a line planned in the same
       cycle with that line's launch
     - The empty planner slot still held an older line's launch, so the line
       looked like a later launch's and was taken without the horizon
       check. With 1-dword records read just in time the first line of a
       page reached the fill port 7 to 14 cycles after its R handshake.
   * - the walk runs up to eight launches and eight bursts ahead of the fill
       port, instead of four launches
     - When all four queues crossed a page in consecutive one-record
       launches, four launches of two bursts each used up the look-ahead,
       and fill dropped to 0.988 beats per cycle with R 2 cycles after AR
       (0.64 at 32 cycles).

Together they add 249 flops (13,391 in all) and give 72,517 cells, which
with ABC's buffers removed fill 54.78% of the frozen core. Sixteen bursts
would have hidden an R latency of 32 cycles, but at 55.14% they do not fit
the outline.

Data enters and leaves on opposite edges, so the block is cut into vertical
bands from west to east. The widths below are for the 120 um estimate.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Band
     - Width
     - Contents
   * - west
     - about 27 um
     - spill input skid and packer, launch intake, unpacker and fill output
   * - spill staging column
     - 12.4 um
     - four banks stacked (134.4 um), pins facing west (R0), 2 um halo
   * - centre
     - about 40 um
     - descriptor manager and prefetcher, the two table macros back to back
       at the south edge, APB registers under the north edge
   * - fill staging column
     - 12.4 um
     - four banks stacked, pins facing east (MY), 2 um halo
   * - east
     - about 27 um
     - writeback and W output, tracker, AR issue, R input and fill staging
       writes

A column is 8.36 um of macro plus a 2 um halo on each side, and the five
bands add up to about 119 um of the 120 um. The two table macros are 33.4 um
side by side, and back to back with their pins outward (descriptor table R0
with pins west, launch table MY with pins east) they fit the centre band with
their halos.

Bank b of both columns sits at the same height, and the pins of 64-bit lane
b (bits 64b+63 to 64b of the spill, fill, W and R data) sit at that height on
both edges. Each lane then runs straight across the block. The control pins
of each interface sit at the middle of its lane group. The spill read bus
and the fill read bus cross the whole width in opposite directions over both
columns on M6, the only horizontal signal layer above the macros' M1 to M4
blockage.

The columns stand flush with the south core edge. The strip of rows above
each column is about 10 um high, under the 14 um that gets tap cells, so it
gets a placement blockage. A column and its halo need a core at least
136.4 um high, which 54% gives only for a design of at least 8,370 um2. If
the measured area makes the core shorter, each staging becomes two columns of
two banks and the floorplan is redrawn before freeze.

Pins are placed by interface: ``spill_``, ``fill_`` and ``launch_`` on the
west edge, ``axi_`` on the east edge, and APB, test, clock and reset pins on
the north edge.

Power grid and bumps
====================

The package places bumps on a 50 um grid over the block, VDD and VSS
alternating in a checkerboard. A rail's nearest bumps are therefore 70.7 um
apart, and a 120 um by 145 um block holds six to nine bumps, three to five
per rail. We draw the bump map, commit it, and feed the grid only from it.
The sources are points on each rail's own M9 straps under its pads, with the
pad size stated in the map. The die's offset on the bump grid is chosen with
the outline, to put the most bumps on the block and a VDD and a VSS bump near
each staging column.

Peak draw is spill and fill at full rate together, with all ten macros
accessed every cycle and the activity of the workload run. The first
estimate follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - mW
   * - clock tree and clock pins
     - 10
   * - logic gates
     - 9
   * - buses and flop data
     - 4
   * - leakage at SS
     - 1
   * - ten macros at 3 mW
     - 30
   * - peak
     - about 55

That is 3.2 W/mm2 over the core, and the staging columns alone draw about
10 W/mm2. This kit has been seen to drop 1.3% at half that density with
pad-sized sources, and scaling that to our density and bump spacing gives 2.6%
to 5%. A stock grid will not do, so we design it.

In a checkerboard a strap through a VDD pad meets a VSS pad 50 um along, so
M8 and M9 are full interleaved VDD and VSS meshes across the whole block,
near their 2 um maximum width at about 50% metal, since they carry nothing
else. Below them are M7 and M6 straps, M5 straps that also reach the macros'
M4 pins, and the M1 and M2 rails, all denser over the staging columns. Over
the columns the M6 straps take at most 30% of the 2,100 tracks, so the 512
bus wires and their control (about 760 tracks) still fit.

On the signed-off layout the map holds twelve bumps, six per rail, and each
pad covers four to nine crossings of its own rail's M9 and M8 straps, where
sign-off feeds the rail (61 points in all). Below the meshes, M5 and M6 run at
half their core pitch over the staging columns, and M5 does the same over the
two tables.

.. figure:: grid.png
   :width: 100%

   The signed-off grid (``make grid-picture``). The left half shows the M9
   and M8 meshes with the bump pads and sign-off's feed points, and the right
   half the M5 to M7 straps beneath them, with the macros in grey.

The limit is 3% of 0.63 V (18.9 mV) at 1.25 times peak power. The sign-off
check runs at 1.0 times peak, so it holds the drop to 2.4% (15.1 mV), and our
own script reports the drop scaled by 1.25. The block is one level, so the
whole 15.1 mV is its own.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the path
     - Share (mV)
   * - M9 and M8 meshes, from the pads
     - 5
   * - M7 to M5 straps and their vias
     - 5
   * - M2 and M1 rails to the cells and macro pins
     - 3
   * - margin
     - 2.1
   * - total
     - 15.1

The grid is checked for IR at the floorplan, with estimated currents and the
real bump map, before the outline freezes.

Clock gating, scan and Vt
=========================

Every register bank with a common enable (data registers, tracker entries,
configuration) sits behind an ``ICGx1`` through ``rpe_clock_gate``. Its test
enable is ``scan_en``, and its enable includes the domain's reset so that a
synchronous reset reaches the registers behind it. The clock tree of ``clk``
drives the staging macros' clock pins from the same tree as the registers,
and meets the clock slew limit at SS.

No port input drives a clock-gate enable in the same cycle. A gate sits
ahead of the clock tree of its bank, so its clock pin is about 190 ps early
and an input with a 455 ps budget cannot reach its enable in time. Where a
handshake decides whether a bank loads, the gate is enabled from a registered
condition and the handshake selects the new or the held value in the D path,
or the port is registered first. The W data register, for example, is clocked
while a line and an AW credit are waiting, and ``axi_wready`` only chooses
between the next line and the held one. The reset pins reach the enables
only through the synchronizers' test-mode bypass, outside ``func``.

Port registers of one clock must be clocked within 5% of the period (45.5
ps) of each other at every corner, because the port budgets count from the
clock's mean arrival at them. The tree builder balances a gated branch
against the free ones only on placement estimates, and a gate whose
registers span the block gets a deep tree, so the flow shapes the tree
around the port registers. Port buffers are moved to their pins, and the
output registers beside them, each storing the inverse of its RTL value so
that its QN drives the port buffer with no inverter in between. A clock gate
on a port path is cloned for each cluster of its registers. After global
route, early port register leaves get a buffer in front of them and late
branches are moved above the tree builder's delay buffers, judged on the
global routes with one corner a session. The stage reports give the port
registers' spread per interface at SS, TT and FF.

There are eight scan chains, seven on ``clk`` and one on ``pclk``. No chain
mixes clocks, and no chain ends on the first stage of a synchronizer. The
chains are balanced by length and stitched in placement order. The flow swaps
the flops for ``SDFHx1`` with its own odb script, so the RTL only carries the
scan ports, with ``scan_out`` tied low.

SLVT cells are at most 35% of all cells.

Verification
============

The specification and a SystemVerilog reference model come before the RTL.
The page-ordering protocol is model-checked in Murphi before ``rpe_desc_mgr``
and ``rpe_tracker`` are written. One model covers the messages (spill write,
B, read, slot release) with two queues and two slots, and one covers the read
issue pipeline with its tracker compare. They are described in Pitohui-RPE
Murphi models and run by ``make model`` outside CI.

The self-checking testbench is written from the specification,
independently of the RTL. Every run compares every fill beat with the
reference model and ends with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - Run
     - Traffic
     - Checks and figures
   * - workload
     - all four queues, runs of 32 to 256 beats, mixed record sizes
       including sizes that leave tail lines, B latency of tens to hundreds
       of cycles, launches trailing the spill by more than the B latency,
       launch sizes that are not multiples of a page, spill and fill at full
       rate together
     - ``FIGURE spill_beats_per_cycle`` and ``FIGURE fill_beats_per_cycle``
       over a window without the start and the final drain, at least 1.0
       each, and the activity for power
   * - fullpage
     - full pages, B latency of 32 x ``TRACKER_DEPTH`` - 1
     - spill rate 1.0
   * - switch
     - a different queue at every record, then launches of eight or more
       fill beats that change queue at every launch, with R at full rate,
       and one-record launches in queue order that cross a page in
       consecutive launches, with R 2 and 20 cycles after AR
     - spill rate 1.0, ``FIGURE fill_switch_beats_per_cycle`` at least 1.0,
       data
   * - latency
     - records straddling lines, 1-dword records, R gaps of one and more
       cycles, consumer stalls, a stall of 400 cycles over five full pages,
       and launches sent before their 1-dword records with B and R after
       one cycle
     - ``FIGURE fill_latency_cycles``, the worst over every counted R beat,
       at most 6, and at least 120 lines taken into fill staging during the
       long stall
   * - hazard
     - launches for records in open pages, reads of slots just written, B
       in the compare cycle, full rings
     - data and order
   * - errors
     - SLVERR and DECERR on B and R, RLAST mismatch, framing errors
     - ``fill_error``, ``IRQ_STATUS``, ``ERROR_LOG``, ``ERROR_COUNT``,
       ``apb_irq``
   * - config
     - configuration writes under traffic, ring changes, bad strobes,
       read-only and unmapped addresses
     - PSLVERR, ring pointers, data
   * - backpressure
     - random valid and ready on every channel, several reads in flight,
       and AWREADY held until the write's first W beat
     - data, no beat lost or repeated
   * - reset_core
     - ``rst_n`` alone in mid-traffic, at its minimum length, from a random
       state and in each cycle of an APB crossing
     - reset rules, an access in the first cycle after the reset
   * - reset_apb
     - ``presetn`` alone, as above
     - as above
   * - reset_both
     - both resets together and staggered, at their minimum lengths
     - as above

Sign-off is the installed ``signoff`` command with the specification's
limits. Our own scripts cover a scan shift simulation through every chain, a
short four-state simulation of the routed netlist in Icarus in which no
control output is unknown after reset (Icarus cannot elaborate the fill
staging RTL), the SLVT share, the IR drop scaled by 1.25, and a floorplan
check in CI that holds the placed design to utilization, keep-outs, pin
sides, macro orientation, chains and routing layers. CI also runs the flow
through global placement and ``signoff run --early`` on the placed database.

The figures in this plan come from the trial estimate and from the
typical-only macro views, so they are estimates until the trial synthesis
and the routed runs replace them.
