=========================
Pitohui-RPE design review
=========================

The plan was reviewed twice before the design work, by working concrete
cases through it, and the table keeps every finding, its fix and the
test or run that covers it (O, E and B from the first review, R from the
second). The spill-side and fill-side changes after RTL freeze were
reviewed the same way (S and F). The signed-off layout and its hand-off were
reviewed from the closure runs' records, release 1.0, the hand-off views and
one build of the whole flow from an empty build folder (G). A reading of the
ports against the AXI rules and the latency and rate targets, with directed
traffic, found the faults P1 to P5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - With 8-dword records and 40-beat runs over four queues, page-sized
       staging slots left two pages waiting for the drain while a third
       queue closed, so ``spill_ready`` fell for 16 cycles and the backlog
       never cleared.
     - serious
     - Both staging memories are pools of 128 lines with a free list and a
       link per line. Pages close only when full or needed by a launch, so
       nothing is evicted.
     - workload and switch runs at 1.0 beats per cycle
   * - O2
     - Evicted partial pages averaged 20 lines, so at 1,000 cycles of B
       latency 50 writes were in flight against 32 entries and spill fell
       to 0.64 beats per cycle.
     - serious
     - No eviction, so pages are full unless a launch closes them. B latency
       runs from the AW to the B handshake, and full rate is claimed for
       full pages up to 32 x depth - 1 cycles.
     - fullpage run
   * - O3
     - Launches of 48 records over 32-record pages left half-read pages in
       every slot, and fill averaged about 0.7 beats per cycle.
     - serious
     - A launch reads only the lines that hold its records, and a slot is
       released once its page has been read.
     - workload run with launch sizes that are not multiples of a page
   * - O4
     - A launch closed open page P, which waited behind older pages for its
       AW. With no tracker entry yet, the read issued and returned the
       slot's previous page.
     - serious
     - A read is issued only for a page that is writing or resident, and the
       tracker holds it until the B response.
     - Murphi pipeline model, hazard run
   * - O5
     - A page closing with a partial last line while another queue wrote a
       full line needed the staging write port twice, for 0.98 beats per
       cycle.
     - serious
     - A tail-line buffer of four entries holds the partial line, which
       leaves as the burst's last W beat.
     - workload run with record sizes that leave tail lines
   * - O6
     - With 1-dword records a line makes 8 fill beats, so later R beats
       queued past six cycles.
     - minor
     - R beats are accepted only as fast as the unpacker can pass them on,
       refined by R4.
     - latency run with 1-dword records
   * - E1
     - A SLVERR on B left the slot's previous page in memory, which was then
       read and delivered as valid records.
     - serious
     - Error bits per descriptor and per fill staging line, ``fill_error``
       on every affected beat, an error log and ``apb_irq``.
     - errors run
   * - E2
     - Changing a queue's record size from 5 to 9 dwords under traffic made
       the fill side cut 459 dwords out of a 256-dword page.
     - serious
     - The record size is taken into the descriptor when a page opens, and
       configuration writes to a busy queue get PSLVERR. Sizes are stored
       minus one.
     - config run
   * - E3
     - After a core reset alone the configuration was back at its defaults,
       and new writes reused AXI IDs still owed B responses, so an old B
       freed a live tracker entry.
     - serious
     - The core asks for the configuration again and keeps the spill and
       launch ports not ready until it has it. The memory fabric's port is
       reset with ``rst_n``.
     - reset_core, reset_apb and reset_both runs
   * - E4
     - Tracker entries behind clock gates kept their valid bits through a
       synchronous reset, so reads waited forever and capacity dropped.
     - serious
     - Every clock gate's enable includes its domain's reset.
     - reset runs, four-state simulation
   * - E5
     - The synchronizer holds the logic in reset for two cycles after the
       pin rises, so a first APB write could complete and then be wiped.
     - minor
     - Every ready output and ``apb_pready`` is held low by the synchronized
       reset.
     - first-cycle access in the reset_core and reset_apb runs
   * - E6
     - ``test_mode`` had no budget in either mode.
     - minor
     - The specification's limits give it 2.25 ns in ``shift``.
     - sign-off timing in ``shift``
   * - E7
     - Setting the cell ceiling to 50,000 and dropping the mode from the
       functional port budgets was proposed.
     - none
     - Not taken. Synthesis settings alone move the cell count by half, so
       the ceiling stays at twice the estimate. In ``shift`` the functional
       budgets would be held against the 10 ns shift clock, which the
       Pitohui-RPE requirements do not state.
     - none needed
   * - B1
     - Peak draw of about 55 mW (3.2 W/mm2) with bumps of a rail 70.7 um
       apart scales to 2.6% to 5% drop on a stock grid, against 2.4%, and
       M8 and M9 straps under the bumps cannot be continuous in a
       checkerboard.
     - serious
     - Full interleaved VDD and VSS meshes on M8 and M9, sources on each
       rail's own straps under its pads, an IR budget in the plan, and an
       IR run at the floorplan before the outline freezes.
     - early IR run at the floorplan, sign-off ir check with the 1.25 times
       report
   * - B2
     - A record starting at dword 5 of line k needs line k+1 for its first
       beat, which the window register put at cycle 6, and one idle R cycle
       made it 7.
     - serious
     - The newest line goes from the staging read port straight into the
       rotate, and a head whose next line is late leaves as a partial beat.
       The interface states how a beat built from two R beats is counted.
     - latency run with straddling records and R gaps
   * - B3
     - Bands of 30%, 25% and 30% left 18 um for two columns that need
       24.7 um, and the centre could not hold both table macros.
     - minor
     - West and east bands of about 27 um, a centre of about 40 um, and the
       table macros back to back with their pins outward.
     - floorplan check in CI
   * - B4
     - A stacked column and its halo need a core 136.4 um high, which 54%
       gives only for a design of at least 8,370 um2.
     - minor
     - The outline stays at 54%. If it is too short, each staging becomes two
       columns of two banks before freeze.
     - floorplan check in CI
   * - B5
     - The kit's macro Liberty charges 1.345 pJ per clock edge and sign-off
       adds 3 mW per macro on top, so the macros counted about 90 mW instead
       of 30.
     - serious
     - Timing and power get a run-time copy of each macro's Liberty without
       internal power, still named as the typical view only.
     - sign-off power check, which lists 3 mW per macro
   * - B6
     - At 64 entries the tracker compare takes about 0.74 ns at SS, and
       driving the load enables of about 70 AR flops as well makes it about
       1.0 ns against 0.909 ns.
     - minor
     - The hit drives only the D input of ``axi_arvalid``, and the AR
       address reloads every cycle from the held request.
     - placed timing at the largest tracker depth tried
   * - R1
     - Shrinking a ring from 64 to 8 pages while its write slot stood at 40
       put the next page outside the ring, and a ring base write was not
       checked at all, so pages still in memory were read from the new base.
     - serious
     - Ring base writes get PSLVERR under the same rule as ring size, and an
       accepted ring base or ring size write sets both ring pointers to
       slot 0.
     - config run
   * - R2
     - Two reads with different IDs may return out of order, and the fill
       side, which places R beats in arrival order, would deliver the second
       page's records as the first page's.
     - serious
     - Every read uses ARID 0, tied by integration, so AXI returns R data in
       request order.
     - backpressure run with several reads in flight
   * - R3
     - A core reset in the middle of a record left the queue fabric sending
       the rest of it, which the packer took as a new record, so every later
       record of that queue was misframed.
     - serious
     - The integration notes require the queue fabric's ports to be reset
       with ``rst_n`` and to restart at a record boundary.
     - reset_core run
   * - R4
     - After ``fill_ready`` had been low, R beats accepted at the unpacker's
       rate queued behind the backlog, and their first fill beats left later
       than six cycles.
     - serious
     - R beats are accepted by the number of beats already planned ahead of
       the next line, with a bound fixed in the RTL, not by rate.
     - latency run with a 400-cycle consumer stall over five full pages
   * - R5
     - A line holding the end of one launch and the start of the next was
       read twice, which wastes a read at every launch and, for a page's
       last line, can read a slot that was already released.
     - serious
     - The partly used last line of a launch stays in fill staging for the
       queue's next launch, so no line is read twice. The fill planner and the
       descriptor walk prepare the next launch while the current one is read,
       and since the freeze the unpacker keeps the line in its queue's own
       line register, so one-record launches of 63 dwords run at one beat
       per cycle.
     - latency run with one-record launches (320 beats in 320 cycles),
       workload run, which checks that no line is read twice
   * - R6
     - Pages of whole records left 60-dword records at 240 dwords a page,
       so full write rate at a B latency of 1,023 cycles needed 35 tracker
       entries instead of 32.
     - serious
     - Records continue across pages as one stream per queue, so every page
       that a launch does not close early is full.
     - fullpage run with 56, 24, 40 and 52-dword records at B latency 511,
       switch run
   * - S1
     - Queue 3's ring is full and both beats of one of its 9-dword records
       are taken, the first held on the ring and the second behind it. The
       port then stays low, and a launch of queue 2 that comes before queue
       3's next launch can never get its record.
     - serious
     - Not removed. A beat taken after a held beat of another queue passes
       it, which fixes the one-beat case of the backpressure run at seed 59.
       Two held beats still hold the port, and the ports do not show a full
       ring, so the interface leaves the case to the queue fabric's own
       count of ring pages.
     - backpressure run at seed 59 for the one-beat case, none for two
       held beats
   * - S2
     - While one beat waits on a full ring the other three queues get one
       beat every two cycles, because only one input slot is left and
       ``spill_ready`` is registered.
     - minor
     - The plan states that the full spill rate assumes no full ring. A
       third slot used only beside a waiting beat would restore it, at about
       260 flops.
     - none, no run measures the rate with a full ring
   * - S3
     - With the B response registered before it frees the tracker entry,
       the interface row for a B in the compare cycle no longer held.
     - minor
     - The row now gives the earliest ``axi_arvalid`` as three cycles after
       the B handshake.
     - hazard run with R one cycle after the AR
   * - F1
     - Queue 1 has 1-dword records and a launch of three takes records 0 to
       2 from a page forced closed at five dwords. Records 3 and 4 stay in
       the held line, the slot is released, and the ring pointers show the
       queue idle, so a write to ``RECORD_SIZE(1)`` would be accepted.
     - serious
     - A queue's busy state also covers its held line, through the page use
       and the held dword count that the unpacker keeps, and the interface
       says the engine keeps a held line, not fill staging.
     - config run, writes to busy queues
   * - F2
     - ``axi_rready`` is decided a cycle ahead, so a launch end seen two
       cycles late let the fourth line of the next launch in without the
       horizon check, and its first beat left 25 cycles after its R beat.
     - minor
     - Fill staging takes the unpacker's launch end in the same cycle, and
       an R beat counts toward the bound only if ``fill_ready`` was also
       high in the cycle before its handshake.
     - latency run, 70 seeds in the sweep
   * - F3
     - A 128-entry arrival list with a launch number per line would cost
       about 2,500 flops, 59% utilization in the frozen outline.
     - minor
     - Held lines leave the pool for the unpacker's registers, so lines
       free in arrival order and fill staging is a ring with no list or
       free map. The launch number is kept only for the planned lines.
     - latency run with the 400-cycle stall, which fills all 128 lines
   * - F4
     - The held line's staging entry and its error bit are freed when the
       launch ends, so an R error in a held line would be lost.
     - minor
     - Each queue's line register carries its valid bit, dword count and
       error bit.
     - errors run
   * - G1
     - No signed-off release exists. Release 1.0 ended SIGNOFF OPEN, and
       the SIGNOFF PASS of the fourth closure run reused stages built at
       three earlier commits by their hashes.
     - serious
     - Release 1.1 is made by ``make signoff`` from a clean checkout into
       an empty build folder, then ``signoff run --release``, the views and
       their checks from that database, and a tag.
     - the release run's record (not yet made; the fifth closure run at
       ``f0e7c25`` signed off on stages copied from the fourth)
   * - G2
     - Hold at FF was +4.4 ps in both modes on the signed-off layout, and
       the ECO kept any layout that met by 1 ps. Flat timing of a block in a
       top reads hold 4 to 6 ps worse than the block alone.
     - serious
     - The block keeps 6 ps of hold at every corner in both modes. The ECO's
       met rule wants 7 ps of hold (6 ps plus its 1 ps extraction margin),
       its Vt swap stage aims there, and its repair keeps clock nets off the
       cells it moves, since the 5.6 ps lost after the first round came from
       a clock net rerouted for its shapes over a new cell.
     - sign-off's goal ``hold_slack_ns`` at least 0.006 ns in the locked
       limits, which the fifth closure run passed (worst hold +8.9 ps at FF,
       against +4.4 ps before)
   * - G3
     - The SS model's clock-to-output arcs missed flat timing by up to
       3.13 ps, and the FF model's hold side was never compared.
     - serious
     - The model's clock-to-output tables are timed again flat on the
       extracted parasitics at each table load. The fast model is the hold
       view, with the earliest arrivals in those tables.
     - ``make views-check`` (Liberty at 2 ps, hold side at FF) and its
       self-tests
   * - G4
     - The layout picture showed cells, macros and pins in pale colours at
       one weight.
     - minor
     - Macros are filled and named, cells dimmed, straps drawn and the pin
       edges marked, and a picture of the grid with its bumps is in the
       plan.
     - runs/layout.png, doc/grid.png
   * - G5
     - CI ran the four checks of the placed database one after another in
       the one job slot that the function checks left.
     - minor
     - They run side by side on two or three threads each. CI still took
       26 minutes, because the early sign-off alone takes about 16 after
       placement, most of it in one single-threaded constraint audit of
       shift mode. On a faster machine ``make ci`` took 14 minutes, so the
       20 minutes aimed at are met only there.
     - the CI time on a clean clone (README, Building and testing)
   * - G6
     - While one beat waits on a full ring the other queues get one beat
       every two cycles, and no run measures it (S2).
     - minor
     - Left for a functional ECO on the released database.
     - none yet
   * - G7
     - A clean build's first ECO round stopped its kept-wire routing on
       DRT-1231 at a flop's D pin and fell back to routing all 80,512 nets,
       which left setup at SS -41.7 ps and 53 slew misses for the second
       round to repair.
     - serious
     - A kept-wire try that stops on DRT-1231 gives up the named pin's net
       and the router runs once more. After a second stop every signal net
       is routed again on its stored guides, the global-route stage's and
       the repair's, and only if that fails from fresh global routes. Every
       round's report names its scope and try.
     - the fifth closure run, whose first try stopped on DRT-1231 at a
       scan input and whose second try routed with every other wire kept
       and 0 violations
   * - P1
     - A memory fabric that raises AWREADY only after it has seen WVALID, as
       AMBA AXI4 allows, hung the engine: AWVALID high with the page's
       address and WVALID low for 500 cycles and more.
     - serious
     - A page's W beats wait only for its AW to be issued, not for
       AWREADY.
     - the backpressure run's case with AWREADY after the first W beat
   * - P2
     - With 1-dword records read just in time (B and R after one cycle), the
       first line of a page reached the fill port 7 to 14 cycles after its R
       handshake, because ``axi_rready`` was decided with the launch left in
       an empty planner slot.
     - serious
     - The decision for a line planned in the same cycle takes that line's
       launch.
     - the latency run's just-in-time case (fails in 30 of 30 seeds
       without the fix)
   * - P3
     - One-record launches of 63 dwords in queue order, crossing a page in
       consecutive launches, ran at 0.988 fill beats per cycle (0.64 with R
       32 cycles after AR), because the walk ran at most three launches
       ahead.
     - serious
     - The walk runs up to eight launches and eight bursts ahead, which
       holds 1.000 up to an R latency of 20 cycles. The interface states
       that latency. Sixteen bursts would hold 32 cycles but do not fit the
       frozen outline.
     - the switch run's one-record launches at R 2 and 20 cycles after AR
   * - P4
     - The clock-tree check read every clock-tree pin's slew but passed a
       layout over the 60 ps clock-path limit.
     - minor
     - It fails where any tree pin is over the clock stage's limit at any
       corner in either mode.
     - ``make clock-tree-selftest`` (a buffer pin at 60.4 ps)
   * - P5
     - The shift-mode constraints said that functional ports keep their
       delays, while their false paths remove those ports from timing.
     - minor
     - The comment says what the constraints do.
     - none needed
