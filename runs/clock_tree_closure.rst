=============================================
Clock tree and timing closure at global route
=============================================

We rebuilt the clock tree and the global-route stage of the frozen RTL's
layout, starting from the frozen placement (``make grt`` at eight threads,
with synthesis, floorplan and placement unchanged by their stage hashes).
Every figure below comes from a session with one corner loaded, as sign-off
times it, on global-route parasitics. Neither layout was detail-routed or
signed off in this run.

Causes
======

The frozen layout missed sign-off on port register skew, hold at FF, output
setup and slew. The tree builder puts the clock gates on a tree of their own
and balances the gated branches against the free ones on placement
estimates. Several port-path gates drove registers spread over the block
(the spill packer's head and spare lines along the whole west edge, the
writeback's data gate over 77 by 124 um), so their trees were deep and their
registers came about 100 ps after the free ones. On the global routes the
port registers spread from 335 to 447 ps at SS, and the gated ones behind
the spill packer's gates were the late end.

Placement had also drawn some port buffers toward their loads, up to 76 um
from the pin (``axi_wready``), and the W data registers sat 50 um from the
east edge, with an inverter between QN and the port buffer. Both the QN net
and the inverter's net then carried about 15 fF of wire.

The flow repaired timing with SS and FF loaded in one session. There the
port budgets count from another reference register, and the resizer's slew
repair left the rotate selects of the fill unpacker at 0.39 ns, which
sign-off read too.

Fixes
=====

Clock tree (flow/rpe/clock.tcl, before the tree is built):

- Every port buffer moves to the legal site nearest its pin.
- An output register whose QN reaches the port through one inverter (318 of
  them, the AXI W data, AW and AR address registers and a few controls)
  moves beside its port buffer. The inverter moves from QN to D, so the
  register holds the inverse of its RTL value and QN, which now equals the
  RTL register's value, drives the port buffer with no cell between. This
  is the same function at every port and every other register, since each
  cycle the register loads the inverse of the RTL next state and QN inverts
  it again. Only registers whose QN has no load besides the inverter and
  scan inputs are changed. The scan path (SI to QN) is untouched, so the
  chains shift as before, and only the value captured in test capture is
  inverted.
- A port-path clock gate whose registers span more than 40 um is cloned.
  Its registers are halved by count along the longer side until each part
  spans 40 um, and each part gets its own clone at its middle, with the
  gate's enable and test enable. The data gate became 14 gates and the spill
  packer's head and spare gates 12 each. Halving at the geometric middle
  instead gave fewer, larger clusters and read 40.2 ps of port skew and
  -37.2 ps of setup at SS on the global routes, so it was dropped.

Global route (flow/rpe/global_route.tcl, after the routes and before any
repair):

- A branch right below one of the tree builder's delay buffers is hung from
  that buffer's input when all its port registers are later than the mean
  by more than half the buffer's delay (eight branches, among them the data
  gate clones 4 and 5 at 415 ps behind ``delaybuf_9``).
- A leaf whose port registers lie more than 12 ps ahead of the port
  registers' mean gets a BUFx6f between its leaf buffer and all its sinks,
  in two rounds. Moving only the early registers to the new buffer sped
  up the rest of the leaf by up to 28 ps, so whole leaves are delayed.
- Clock pins over 60 ps at SS get a buffer beside them, before the
  balancing and again after it, since a moved branch can load a leaf (the
  fill unpacker's two line gates read 88 ps). The balancing is sensitive to
  where it starts. A run with this step only after it, which left out one
  legalization and one incremental route ahead of the balancing, ended at
  36.5 ps of port skew at SS (the fill unpacker's output entry 1 clusters at
  424 ps) instead of 19.1 ps.
- Repairs run one corner a session on the saved database: slew (15% margin)
  and setup at SS, hold at FF, hold at TT, and a last setup pass at SS that
  removes no buffer. The hold margin stays at 10 ps, because the global
  routes read the frozen layout's hold 14 ps worse than sign-off at FF
  (-26.3 against -12.3 ps) and 13 ps worse at TT (-13.9 against -1.3 ps).

cts.rpt and grt.rpt now end with each corner alone: worst and total slack,
failing endpoints, slew and capacitance misses, and the port registers'
latency by interface with the spread of each clock against the bar. A port
register is one that an input port's paths end at or an output port's paths
start from, which gives sign-off's count (2,783 on ``clk``, 85 on ``pclk``).
On the frozen global routes the report fails as it should::

    port skew SS clk all 2783 registers mean 391.5 worst 55.9 ps at u_desc_mgr.intake_count_m1[11]_reg bar 45.5 ps FAIL 208 over

The tool's own lines from the new run::

    clock nets with pins over 60 ps: 0
    late branches moved above their delay buffer: 8, port register mean 383.3 ps
    port leaf delay, round 1: 77 leaf nets ahead of the mean 382.4 ps
    port leaf delay, round 2: 45 leaf nets ahead of the mean 386.5 ps
    clock nets with pins over 60 ps: 1
    [INFO RSZ-0034] Found 95 slew violations.
    [INFO RSZ-0094] Found 716 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 1375 hold buffers.
    [INFO RSZ-0033] No hold violations found.

Results at global route
=======================

.. list-table::
   :header-rows: 1

   * - figure
     - frozen layout
     - this flow
   * - setup SS: worst, total, endpoints
     - -43.2 ps, -431.3 ps, 41
     - +0.5 ps, 0.0 ps, 0
   * - hold FF: worst, total, endpoints
     - -26.3 ps, -8,557.7 ps, 492
     - +8.9 ps, 0.0 ps, 0
   * - hold TT: worst, total, endpoints
     - -13.9 ps, -932.9 ps, 199
     - +16.2 ps, 0.0 ps, 0
   * - output setup SS, ``axi_wdata``
     - -28.2 ps at ``axi_wdata[227]``
     - +148.3 ps at ``axi_wdata[221]``
   * - pins over slew, SS / TT / FF
     - 66 / 51 / 58
     - 0 / 0 / 0
   * - port skew of ``clk``, SS / TT / FF (bar 45.5 ps)
     - 55.9 / 45.0 / 39.3 ps
     - 19.1 / 14.0 / 11.5 ps
   * - worst clock pin slew (two-corner report)
     - 55.8 ps
     - 53.6 ps
   * - overflow
     - 0
     - 0
   * - design area
     - 14,114 um2
     - 14,067 um2

Port register latency by interface (min, mean, max in ps):

.. list-table::
   :header-rows: 1

   * - interface
     - corner
     - frozen layout
     - this flow
   * - west (clk)
     - SS
     - 335.5, 409.5, 446.8
     - 374.3, 389.7, 402.7
   * - west (clk)
     - TT
     - 244.9, 305.8, 334.8
     - 276.6, 287.9, 294.9
   * - west (clk)
     - FF
     - 193.2, 247.3, 271.5
     - 221.1, 229.8, 235.4
   * - east (clk)
     - SS
     - 336.7, 373.8, 399.0
     - 374.2, 386.3, 407.1
   * - east (clk)
     - TT
     - 245.8, 274.2, 293.5
     - 276.7, 285.4, 300.6
   * - east (clk)
     - FF
     - 193.9, 218.1, 234.2
     - 220.4, 228.3, 240.5
   * - north (pclk)
     - SS
     - 184.4, 186.1, 190.0
     - 180.5, 183.1, 184.9
   * - north (pclk)
     - TT
     - 131.9, 133.5, 137.2
     - 128.9, 131.1, 132.6
   * - north (pclk)
     - FF
     - 102.8, 104.4, 108.0
     - 100.1, 102.2, 103.5

The sign-off figures of the frozen layout, on extracted parasitics, were
-30.6 ps setup and -35.4 ps output setup at SS, -12.3 ps hold at FF, 76.3 ps
of port skew at SS and 49 pins over slew.

The new database is build/rpe/grt.odb (``/var/cache/rpe-build-flow/rpe``),
with its reports beside it. The figures above precede the shift-mode hold
repair, which then went from -39.2 to +10.0 ps at FF and was not timed in
functional mode again. With both corners loaded the same tree reads setup
-1.2 ps at SS and a clock pin slew of 53.6 ps.

Open points
===========

Nothing here was detail-routed, extracted or signed off. On the frozen
layout the global routes read the port skew 20 ps under sign-off (55.9
against 76.3 ps at SS), so the skew above has to be confirmed on the routed
layout before the pending rows change.

The inverted output registers are equivalent at every port, but sign-off's
equivalence and RTL checks match registers by name and were not run on them.
If either check cannot prove an inverted register, the inverter goes back
after QN and the register stays beside its pin.

The scan chains were stitched on the placement before the output registers
moved, so a moved register's QN also carries the wire to the next scan input
(36 um for ``axi_wdata[227]``). Stitching again after the move would remove
that load.

Hold repair at FF put its buffers ahead of the port buffer on 539 port
nets, so the cell at such a pin is a hold buffer, placed by the repair and
not moved to the pin.

The port register balancing ends within 19 ps at SS here, but the same
steps ended at 36.5 ps after one legalization fewer, and late registers are
pulled in only where a delay buffer of the tree builder sits right above
their branch. A late branch elsewhere (such as the output entry clusters
behind three delay buffers and a shared leaf) stays late.

The grt.rpt header and the path reports still come from a session with both
corners loaded, which picks another reference register and read setup at SS
from 2 to 55 ps worse than the session with SS alone on the same trees. The
shift-mode hold repair also still runs with both corners.

On the changed RTL
==================

The changed RTL (``e4bc59a``) went through the same stages on the placement
that ``make ci`` built from a clean checkout of ``10977cd``: first with the
clock tree and global route of ``2dc6b06`` (33 minutes at eight threads),
then with the global route of ``e7f832f``, which adds the buffers on slow
clock pins (20 minutes, from the same clock tree). The two gave the same
timing and port skew below, and the clock pin slew in ``grt.rpt``'s
two-corner summary fell from 72.9 to 57.7 ps.

.. list-table::
   :header-rows: 1

   * - figure at global route, one corner a session
     - SS
     - TT
     - FF
   * - setup worst (ps)
     - -13.9 (13 endpoints, -81.8 ps in all)
     - +102.0
     - +129.0
   * - hold worst (ps)
     - +30.9
     - +2.7
     - +7.9
   * - pins over slew
     - 0
     - 0
     - 0
   * - clk port register skew (ps, bar 45.5)
     - 46.0 (4 over)
     - 42.1
     - 39.1

The setup misses end at the W data registers (``u_writeback.axi_wdata[4]``
first), whose D input now carries the ``axi_wready`` select that replaced
the clock-gate enable, across 290 bits. The same registers are the late end
of the port register skew (``axi_wdata[232]`` at 428.9 ps against a mean of
382.9 ps at SS). The changed RTL has 2,057 port registers on ``clk`` instead
of 2,783. Nothing here was routed or signed off.


Kept head entry, and four rounds of leaf delay
==============================================

``37178a1`` keeps the writeback's head entry as a net of its own, so that
synthesis selects the read-ahead entry from registers and ``axi_wready``
reaches each W data bit after the load decision through one or two gates
(70,652 cells, 13,142 flops). Its ``make signoff`` from a clean checkout
read at global route:

.. list-table::
   :header-rows: 1

   * - figure at global route, one corner a session
     - two rounds (``37178a1``)
     - four rounds (``37178a1`` and this flow)
   * - setup SS worst (ps)
     - -5.3 (33 endpoints, clock-gate enables in the writeback)
     - +0.2
   * - hold TT, FF worst (ps)
     - +10.2, +8.2
     - +19.5, +8.2
   * - clk port register skew SS, TT, FF (ps, bar 45.5)
     - 51.0 (4 over), 37.3, 29.6
     - 27.5, 20.2, 16.9
   * - port register mean at SS (ps)
     - 400.7
     - 408.7
   * - hold buffers at FF
     - 1,323
     - 1,796

The W data setup miss of the earlier section is gone in both. With two
rounds of leaf delay, the W strobe registers (``u_writeback.axi_wstrb[7]``)
stayed 51 ps ahead of the mean at SS, because each round raises the mean
that the next one aims at (389.2, 396.1, 400.7 and 404.9 ps before rounds
1 to 4), and 116, 89, 88 and 67 leaves were still more than 12 ps early.
Four rounds bring every port register within 27.5 ps of the mean, at the
cost of 8 ps more insertion delay and 473 more hold buffers at FF.

The four-round trial ran the global-route stage alone at four threads on
the clock tree of the same run, and was not routed. The release run's
sign-off read the two-round layout at 57.6 ps at SS, 6.6 ps above its global
route, with the far end at another register, so the trial's 27.5 ps is a
figure at global route only. It is also measured against the port
registers' own mean, while sign-off measures against the mean clock arrival
of all the clock's registers. Routed, the four-round flow read 56.9 ps at SS
against that reference (closure run record). The change that names the buffered clock nets
apart from their buffers came after the trial and has not run yet.
