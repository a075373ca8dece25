=============================
Pitohui-RPE integration notes
=============================

The engine sits between the queue fabric of a shader-engine cluster, which
abuts its west edge, and the memory fabric, which it reaches through an AXI4
manager port on its east edge. Configuration comes over APB on the north
edge, together with the clocks, resets and test pins. These notes list what
the chip has to provide and respect around the block. The ports and
registers themselves are specified in Pitohui-RPE interface, and the views
that the chip team receives are described in Pitohui-RPE hand-off views.

Figures that come from a run (insertion delays, power, IR drop, chain
lengths) are gathered in the last section, Figures, with the run that made
them, and the other sections refer to them by name.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Pin
     - Functional use
     - Scan test
     - Notes
   * - ``clk``
     - 1.1 GHz (0.909 ns)
     - 100 MHz
     - core clock, drives the port registers of the west and east edges and
       the ten SRAM macros
   * - ``pclk``
     - 200 MHz (5 ns)
     - 100 MHz
     - APB clock, with no phase relation to ``clk``

Both clocks are buffered inside the block, so the chip delivers each one to
its pin and treats the pin as one sink with the block's insertion delay. The
insertion delay at the port registers, their spread and the reference
register's arrival are listed per corner under Figures. The Liberty models
give the range of insertion delay over every register as
``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin.

The port registers of ``clk`` lie within the specification's 5% of the
period (45.5 ps) of that mean at every corner, and those of ``pclk`` well
within it (Figures). A chip that balances its own flops to the mean
insertion delay still allows for that spread in its margins on the west and
east edges.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Pin
     - Minimum low
     - What it resets
   * - ``rst_n``
     - 4 ``clk`` cycles
     - the core: staging, descriptors, ring pointers, tracker, launch
       table, counters, interrupt state and the core's copy of the
       configuration
   * - ``presetn``
     - 4 ``pclk`` cycles
     - the APB side and its copy of the configuration

Both resets are active low and asynchronous at the pins. Each goes through a
two-flop synchronizer into a synchronous reset of its domain, so its clock
must run while the pin is low, and the chip needs no synchronizer of its own.
Either reset may be asserted alone at any time. Each synchronized reset ends
two or three cycles after its pin rises, and the ready outputs stay low
until then. After a core reset the core fetches its configuration from the
APB side again, so ``spill_ready`` and ``launch_ready`` stay low longer.
With ``rst_n`` low for 4 ``clk`` cycles alone, both rise 636 to 641 ``clk``
cycles after the pin rises. The full rules are in Pitohui-RPE interface, section Resets.

At power-up both are held low together for their minimum lengths with both
clocks running, and ``rst_n`` is released last, at or after ``presetn``.
The design also recovers from the other order, since a configuration write
that the core picks up from the APB side's power-up state is undone when the
core fetches its configuration again. That order has not been shown clean in
four-state simulation of the routed netlist, however, whereas ``rst_n`` last
has.

A core reset drops every AXI transaction in flight and the position of every
record in the packer. The memory fabric's AXI port must therefore be reset
with ``rst_n``, so that it owes the engine no B or R beats once the reset
ends. Otherwise an old B response could free a tracker entry that a new
write already holds. The queue fabric's spill, fill and launch ports must be
reset with ``rst_n`` as well (see Queue fabric).

With ``test_mode`` at 1 both pins drive their domain's reset directly, past
the synchronizers, and a reset takes effect at the next edge of its clock.

Port budgets
============

Each port is timed against one clock with the specification's budget, which
is the part of the period that the chip may use outside the block. A budget
counts from the clock as it arrives at the block's registers, not at the
clock pin. If the chip's own flops see the clock at the same moment as the
block's registers, the chip has the whole budget for its wire and logic. The
``-min`` side is 0, so an input must not change before the block's
registers have been clocked.

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 12 26

   * - Edge
     - Ports
     - Clock
     - Budget
     - Mode
   * - west
     - ``spill_*``, ``fill_*``, ``launch_*``
     - ``clk``
     - 360 ps
     - functional
   * - east
     - ``axi_*``
     - ``clk``
     - 455 ps
     - functional
   * - north
     - ``apb_*``
     - ``pclk``
     - 2.25 ns
     - functional
   * - north
     - ``scan_in``, ``scan_out`` (chain 7 on ``pclk``), ``scan_en``,
       ``test_mode``
     - both
     - 2.25 ns
     - scan shift

Every input is budgeted as driven by a ``BUFx2_ASAP7_75t_R`` and every
output as loaded by 4 fF. ``rst_n`` and ``presetn`` are asynchronous and
have no budget, and inside the block each reaches its synchronizer within
one cycle of its domain. The
integration SDC of each mode and corner states the budgets against the clock
pins, with the reference register's arrival added (Pitohui-RPE hand-off
views, section Constraints for integration).

Timing margins
==============

Inside the block every path meets at every corner in both modes, timed
alone with 5% OCV and the clocks' uncertainty (27 ps for setup, 8 ps for
hold). The slack that is left is the margin that the chip may spend on what
it adds to the block's own paths: flat timing with the top's parasitics
around the ports, one clock tree with its own reconvergence, supply drop
beyond the block's share and any derate larger than the block's. Ports are
not part of it, since each port has its budget above.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - functional
     - +5.9 ps
     - +137.2 ps
     - +184.9 ps
     - +27.5 ps
     - +14.7 ps
     - +8.6 ps
   * - scan shift
     - +563.0 ps
     - +681.7 ps
     - +745.9 ps
     - +33.0 ps
     - +19.3 ps
     - +8.6 ps

The figures are sign-off's worst slacks of the tree repair run
(runs/tree_repair_run.rst), the latest layout that sign-off has judged and
passed. Release 1.1 will replace them with its own.

Flat timing of a block inside a top has read hold 4 to 6 ps worse than the
block timed alone, so the block keeps at least 6 ps of hold at every corner
in both modes, and sign-off holds that as a goal. A chip whose flat timing
reads hold more than the table's slack worse than the block alone must
repair it at the top, on the ports' side. Setup at SS leaves only a few
picoseconds, so the chip can take nothing from it on paths inside the
block, and a chip-level derate or drop above the block's would need the
block timed again.

Memory fabric
=============

The AXI fields that the engine does not drive are tied as the table in
Pitohui-RPE interface, section AXI fields tied by integration, gives. Every
read uses ARID 0, so the fabric must return R data in request order, and the
fill side relies on that order. Every beat is one 32-byte line in an INCR
burst of at most 32 beats, and no burst crosses a 1 KB boundary. B responses
may come back in any order, and ``axi_bready`` is high whenever the core is
out of reset.

Full write rate holds for full pages as long as the B latency, counted from
the AW handshake to the B handshake, stays within 32 x ``TRACKER_DEPTH`` - 1
cycles. At the depth of 16 that the block is built with, the memory fabric
must answer every write within 511 ``clk`` cycles. A longer B latency only
slows the spill side and loses no data.

Queue fabric
============

The spill port takes the beats of the four queues interleaved at any beat,
since the engine keeps each queue's place in its current record, and
``spill_last`` marks the last beat of every record. The fill port delivers
each record from lane 0 and may split it into more beats than its size needs
when an R beat is late, so the consumer rebuilds a record from
``fill_dwords`` and ``fill_last``.

Launch intents are served strictly in arrival order, all queues together.
A launch of N records of a queue delivers the next N records of that queue's
stream, starting where its previous launch stopped. A launch may arrive
before its records. It then waits for them, and every launch behind it waits
too.

After a core reset the queue fabric must restart every queue at a record
boundary, because a record cut by the reset would shift the framing of every
later record of that queue. Records spilled and launches sent before the
reset are lost with it, and the first launch after the reset starts at the
first record spilled after it.

Software changes the ring base, ring size and record size of a queue only
while the queue is idle. The engine refuses other writes with PSLVERR.

Full rings
----------

A beat that needs a new page while its queue's ring is full waits inside
the engine until the queue's launch releases a slot. A beat of another queue
taken meanwhile passes it, so one held beat never stops the other queues,
although the port then takes at most one beat every two cycles. A second
held beat (for example the second beat of a 12-dword record of the full
queue) holds ``spill_ready`` low for every queue until the first can go.

The ports do not show a full ring, so the queue fabric must keep that second
case from meeting a launch that is short of records. While a launch it has
sent still needs records not yet taken on the spill port, it offers new
beats only of that launch's queue, and it sends such a launch only while no
beat of another queue waits on the spill port. It must also not offer a
second beat of a queue whose ring may be full while such a launch may
follow. The ports show neither when a launch closes a page (after the
launch's last record, at the current write position) nor when a slot is
released (at the page's last R beat), so the fabric cannot count a ring's
pages exactly. It keeps an upper bound on the ring's pages in use, from the
dwords taken and not yet delivered and the launches not yet finished.
Pitohui-RPE interface, section Ordering rules, gives the cases.

Scan
====

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 6 run on ``clk`` and chain 7 on ``pclk``, and their lengths are
listed under Figures. Every scan flop is an ``SDFHx1``, which shifts through
its inverting output, so the polarity at ``scan_out`` follows the parity of
the chain's length and inverters (``make scan-sim`` lists both for each
chain).

In scan test ``test_mode`` is 1 and both clocks run at 100 MHz. ``scan_en``
high shifts and low captures, and it also enables every clock gate. The
resets act directly, without their synchronizers. In functional use
``test_mode`` and ``scan_en`` are tied to 0 and ``scan_in`` may be tied low.
The chains exist only in the netlist from the flow, since the RTL ties
``scan_out`` low.

Power and bumps
===============

The block has one supply, VDD (0.63 V at the slow corner), and ground, VSS.
The package places bumps on a 50 um grid over the block, alternating VDD and
VSS in a checkerboard, with 16 um pads. The block's bump map holds twelve
bumps, six for each rail, with the first VDD bump 36.0 um right of and
9.0 um above the die's lower-left corner. The chip must place the block so
that this point lies on a VDD bump of the package grid, which puts every
other bump of the map on the grid too.

The bumps are the only feed of the block's grid. Its VDD and VSS pins are
the M9 straps of each rail under its own pads, and M8 and M9 inside the
block carry power only, so the chip routes no signal over the block on
those layers.

Each of the ten SRAM macros is counted at the specification's 3 mW, which
stands in for a power model of the memories. The block's power on the
workload and its static IR drop are listed under Figures. The drop limit is
3% of 0.63 V (18.9 mV) at 1.25 times peak power. Sign-off's drop counts from
ideal supplies at the bumps, so the bumps, the package and the chip's own
supply network must share the rest of the 3%, listed under Figures as the
block's share of the budget.

Hand-off views
==============

``make views`` writes the views from the final database into build/views,
and ``make views-check`` compares each one with the design it came from.
Pitohui-RPE hand-off views lists each file, how it is made and what it rests
on.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - View
     - Files
     - Contents
   * - layout
     - ``rpe.gds``
     - the routed layout that sign-off's DRC and LVS judged, with the macros
       as empty cells
   * - abstract
     - ``rpe.lef``
     - signal pins at the layout's pin shapes, supply pins on M9 under the
       bumps, obstructions on every metal
   * - timing model
     - ``rpe_SS.lib``, ``rpe_FF.lib``
     - functional mode, one corner per file
   * - netlist
     - ``rpe.v``
     - the final netlist with the scan chains
   * - parasitics
     - ``rpe_SS.spef``, ``rpe_FF.spef``
     - the extracted parasitics, one file per corner
   * - constraints
     - ``rpe_func_SS.sdc``, ``rpe_func_FF.sdc``, ``rpe_shift_SS.sdc``,
       ``rpe_shift_FF.sdc``
     - the SDC of each mode and corner, naming only ports and clocks
   * - bump map
     - ``rpe_bumps.csv``
     - VDD and VSS bump positions and pad size
   * - IR drop
     - ``rpe_ir.rpt``, ``rpe_ir_vdd.png``, ``rpe_ir_vss.png``
     - each rail's static drop at 1.0 and 1.25 times peak power, and the
       drop maps

The staging and table macros have only typical Liberty views and the kit's
placeholder LEFs, so the timing model, the insertion delays, the power and
the IR drop are estimates until the real memories' views replace them.
Each Liberty arc has one table, so the two models serve different checks:
setup is timed on ``rpe_SS.lib``, whose clock-to-output tables hold the
latest arrival at each output, and hold on ``rpe_FF.lib``, whose tables hold
the earliest. Pitohui-RPE hand-off views, section Timing model, explains
how the tables are made.

Figures
=======

The figures below come from the release 1.0 run: ``make signoff`` from a
clean checkout of ``37178a1``, with its sign-off at ``dda964c`` recorded in
runs/signoff.csv and in Release run: the changed RTL, routed and signed off.
The reference register arrivals come from ``make views`` on the same final
database. That layout was not signed off. Its open items were the setup
miss at SS, the port register spread at SS and four slew pins at FF. Later
layouts closed them (Timing margins gives the latest layout's slack), and
release 1.1 will replace every figure below with its own.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - FF
     - Made by
   * - ``clk`` mean clock arrival over all its registers, which the port
       budgets count from
     - 348.3 ps
     - 207.3 ps
     - sign-off, clocks
   * - ``clk`` port registers, largest distance from that mean (bar 45.5 ps,
       open)
     - 57.6 ps
     - 36.7 ps
     - sign-off, clocks
   * - ``pclk`` mean clock arrival over all its registers, which the port
       budgets count from
     - 174.2 ps
     - 97.4 ps
     - sign-off, clocks
   * - ``pclk`` port registers, largest distance from that mean
     - 11.0 ps
     - 5.2 ps
     - sign-off, clocks
   * - ``clk`` reference register, early and late arrival
     - 324.49, 372.02 ps
     - 193.82, 220.71 ps
     - ``make views``
   * - ``pclk`` reference register, early and late arrival
     - 161.64, 191.78 ps
     - 89.84, 104.93 ps
     - ``make views``
   * - ``clk`` insertion over every register, rising, without derates
     - 281 to 418 ps
     - 169 to 249 ps
     - ``make views`` (Liberty model)
   * - ``pclk`` insertion over every register, rising, without derates
     - 127 to 153 ps
     - 77 to 90 ps
     - ``make views`` (Liberty model)
   * - worst functional setup and hold slack (open)
     - setup -47.0 ps
     - hold +1.3 ps
     - sign-off, slack

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Figure
     - Value
     - Made by
   * - power on the workload at SS, with 3 mW for each macro
     - 52.3 mW
     - sign-off, power
   * - static IR drop at 1.0 times peak power, VDD and VSS
     - 11.18 mV (1.77%), 9.96 mV (1.58%)
     - sign-off, ir
   * - the same scaled to 1.25 times
     - 13.97 mV (2.22%), 12.45 mV (1.98%)
     - ``make ir-scaled``
   * - block's share of the 18.9 mV budget, VDD and VSS
     - 74%, 66%
     - from the row above
   * - left for bumps, package and chip supply, VDD and VSS
     - 4.93 mV, 6.45 mV
     - from the row above
   * - scan chain lengths, chains 0 to 6 on ``clk``
     - four of 1,835 and three of 1,834 flops
     - ``make scan-sim``
   * - scan chain length, chain 7 on ``pclk``
     - 300 flops
     - ``make scan-sim``

The port register figures are sign-off's, which places each register at the
midpoint of its early and late arrival. The reference register is the
register whose arrival lies nearest that mean, and its early and late
arrivals are the numbers in the integration SDC of that corner.
