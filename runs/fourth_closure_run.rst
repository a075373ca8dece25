=====================================================
Fourth closure run: scan_out buffers and the met rule
=====================================================

The third closure run failed sign-off only on ``port_buffers``: the eight
``scan_out`` ports met their chains' last flops with no buffer between.
``483664e`` gives each such port a buffer at the scan stitch, which changes
placement, so this run took the flow from the floorplan through detailed
routing, the ECO and a whole sign-off in one build folder. Synthesis is the
netlist built at ``37178a1``, whose inputs have not changed since. The
floorplan to global route ran at ``483664e`` and detailed routing at
``0122f45``, whose stage inputs are the same. The ECO, the final stage and
sign-off ran by ``make signoff`` at ``d7fcd1f``, which reused the earlier
stages by their hashes. No run from an empty build folder has been made at
that commit.

Two changes to the ECO came between the route and the ECO, both from the
third closure run. A round whose starting layout meets setup and hold by
1 ps at every corner of its session, with no slew or capacitance miss and
no late port register, now repairs nothing and keeps its layout without
running the router (``34524a7``). Vt swaps, which keep every wire, now
follow each round rather than only the second (``d7fcd1f``). On the third
closure run's databases the new chain gave one swap after the first round
(setup at SS -1.2 to +8.2 ps) and then a second round of about ten minutes
that kept that layout, where the old second round had taken 75 minutes of
repair and routing.

Routing
=======

Detailed routing took 2 hours 5 minutes at eight threads and ended with 0
router violations and 0 antenna violations. The global-route stage before it
read setup at SS -5.1 ps on one endpoint, hold at FF +9.2 ps and one port
register at 45.5 ps, against the bar of 45.5 ps (grt.rpt).

ECO
===

Three corners in one session, on the parasitics extracted from each
stage's input (eco.rpt, vt_swap1.rpt, eco2.rpt, vt_swap2.rpt):

.. code-block:: text

   round 1, from route.odb
   port registers hung one stage up the clock tree 4, late ones left 0
   before: setup SS -2.8 ps, hold SS 27.5 ps, setup TT 132.9 ps, hold TT 13.9 ps, setup FF 189.7 ps, hold FF 4.9 ps, slew violations 0
   to repair: setup SS -2.8 ps, port register clocks late
   repaired, on the old parasitics: setup SS 10.5 ps, hold SS 18.6 ps, setup TT 135.6 ps, hold TT 18.7 ps, setup FF 189.7 ps, hold FF 10.0 ps, slew violations 0
   cells inserted 342, resized 4, Vt swapped 2, legalized 346
   nets to reroute 1212, 513 of them for their shapes over new or moved cells
   routing scope kept: nets routed 1574, nets with kept wires 78631, of which the router changed 234
   router violations 0

   Vt swaps after round 1, from eco.odb
   before: setup SS 4.0 ps, hold TT 11.1 ps, hold FF 4.4 ps, slew violations 0
   cells swapped 0, endpoints no swap improves 0

   round 2, from vt_swap1.odb
   before: setup SS 4.0 ps, hold SS 10.5 ps, setup TT 134.9 ps, hold TT 11.1 ps, setup FF 189.2 ps, hold FF 4.4 ps, slew violations 0
   met by 1.0 ps or more at the start: nothing repaired, nothing rerouted
   routing: every net keeps its wires, the router did not run

   Vt swaps after round 2, from eco2.odb
   before: setup SS 4.0 ps, hold TT 11.1 ps, hold FF 4.4 ps, slew violations 0
   cells swapped 0, endpoints no swap improves 0

The first round's routing took 85 minutes, 79 of them in the detailed
router (7,061 markers after its first sweep). It ran at 14 threads against
12 in the third closure run, whose first round took 78 minutes there, so the
two extra threads gained nothing on this machine. The first round again
lost most of its margin to its own rerouting (+10.5 to +4.0 ps at SS), and
hold at TT and FF fell from the repaired 18.7 and 10.0 ps to 11.1 and
4.4 ps. Both stay met, so the second round and both Vt swap stages changed
nothing, and the ECO took 114 minutes in all (the second round 10 minutes,
each Vt swap stage 5).

Sign-off
========

``make signoff`` then ran the final stage on ``vt_swap2.odb`` and the whole
``signoff run --record`` at eight jobs, in 55 minutes with only a port skew
probe beside it: **SIGNOFF PASS**, 28 checks passed, none failed, and
frozen, antenna, rebuilt, levels, faults and record not applicable.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1614 s
   PASS  slack        36 of 36 items passed, 1618 s
   PASS  clocks       16 of 16 items passed, 3276 s
   SIGNOFF PASS rpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of this sign-off run (``build/signoff/rpe/report.json``;
runs/signoff.csv holds its recorded figures):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - func setup, worst (ps)
     - +4.0
     - +134.7
     - +190.0
   * - func hold, worst (ps)
     - +10.1
     - +11.2
     - +4.4
   * - shift setup / hold (ps)
     - +523.3 / +33.0
     - +659.1 / +17.4
     - +732.7 / +4.4
   * - port register skew, clk (ps, bar 45.5)
     - 38.9
     - 27.6
     - 21.5
   * - port register skew, pclk (ps, bar 250)
     - 7.4
     - 4.3
     - 3.5
   * - worst slew (ns, limit 0.32)
     - 0.2679
     - 0.2684
     - 0.2818

Worst path of each mode, corner and check in sign-off's timing reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` under build/signoff/rpe,
the least slack over each file):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - check
     - slack (ps)
     - from, to
   * - func SS
     - setup
     - +4.0
     - ``u_desc_mgr.request_desc[0]_reg``, ``u_desc_mgr.burst_error_reg``
   * - func SS
     - hold
     - +10.1
     - ``spill_queue[0]``, ``u_spill_packer.slot[1].queue[0]_reg``
   * - func TT
     - setup
     - +134.7
     - ``axi_wready``, ``u_writeback.axi_wdata[134]_reg``
   * - func TT
     - hold
     - +11.2
     - ``spill_queue[0]``, ``u_spill_packer.slot[1].queue[0]_reg``
   * - func FF
     - setup
     - +190.0
     - ``axi_wready``, ``u_writeback.axi_wdata[134]_reg``
   * - func FF
     - hold
     - +4.4
     - ``u_desc_mgr.next_tag[1]_reg``, ``u_fill_unpacker.line_reg[2].data[19]_reg`` (scan input)
   * - shift SS
     - setup
     - +523.3
     - ``u_apb_regs.req_write_data[6]_reg``, ``u_apb_regs.access_write_data[6]_reg``
   * - shift SS
     - hold
     - +33.0
     - ``u_fill_unpacker.line_reg[1].data[23]_reg``, ``u_fill_unpacker.line_reg[2].data[17]_reg``
   * - shift TT
     - setup
     - +659.1
     - ``u_apb_regs.req_write_data[6]_reg``, ``u_apb_regs.access_write_data[6]_reg``
   * - shift TT
     - hold
     - +17.4
     - ``u_fill_unpacker.line_reg[1].data[23]_reg``, ``u_fill_unpacker.line_reg[2].data[17]_reg``
   * - shift FF
     - setup
     - +732.7
     - ``u_apb_regs.req_write_data[6]_reg``, ``u_apb_regs.access_write_data[6]_reg``
   * - shift FF
     - hold
     - +4.4
     - ``u_desc_mgr.next_tag[1]_reg``, ``u_fill_unpacker.line_reg[2].data[19]_reg``

Port register clock arrivals per interface on the final layout, one session
a corner on the final SPEF with the flow's ``report_port_skew`` (a script
outside make on that database). The worst distance from the clock's mean
arrival over all its registers is the figure that sign-off judges, and it
read the same:

.. list-table::
   :header-rows: 1

   * - corner
     - west (1,383 registers), min / mean / max (ps)
     - east (675), min / mean / max (ps)
     - clk mean arrival, worst distance (bar 45.5 ps)
     - north (APB, 85), worst distance from pclk's mean (bar 250 ps)
   * - SS
     - 309.5 / 335.2 / 363.0
     - 310.7 / 324.5 / 354.1
     - 324.1, 38.9
     - 7.4
   * - TT
     - 228.2 / 245.5 / 265.5
     - 228.8 / 237.7 / 258.3
     - 237.9, 27.6
     - 4.3
   * - FF
     - 182.1 / 194.9 / 210.6
     - 180.7 / 188.6 / 204.0
     - 189.2, 21.5
     - 3.5

The ECO's session on the first round's extracted parasitics had read the
same worst figures as sign-off: setup at SS +4.0 ps, hold at TT +11.1 ps and
at FF +4.4 ps.

Also read there: clock pin slew 36.5 ps at TT (limit 60); static IR drop
11.00 mV on VDD (1.75%); power 51.2 mW on the workload at SS, 31.5 mW of it
in the macros; 0 DRC violations, 0 router violations, no opens or shorts;
LVS, equivalence, gate simulation (24 items), the bench (16 items, 30.0 s of
RTL simulation), coverage (99.74% lines, 99.48% branches) and mutants
(86.7%, 90.0% in control) passed; the goals (spill with full pages and fill
over queue switches at 1.0 beats per cycle, die area 25,201.5 um2) passed;
79,263 placed cells, 501,234 um of wire.

The FF hold slack of +4.4 ps is below the 10 ps that the ECO's repair aims
at, because the first round's rerouting took hold at FF from the repaired
+10.0 to +4.4 ps and the met rule then kept that layout. The path runs into
a scan input through three hold buffers that are already RVT, the slowest
Vt, so no Vt swap reaches it. Timing
at a top, where flat hold has read a few ps worse than in the block alone,
has less to work with than after the third closure run (+9.0 ps).

The project's own checks, run by ``make signoff`` after it, all passed:
``ir-scaled`` (VDD 13.76 mV, 2.18%, and VSS 11.35 mV, 1.80%, at 1.25 times
peak, against 18.9 mV), ``slvt-share`` (4.1% of 79,263 cells),
``check-outline`` (53.89% at the floorplan, 60.18% final), ``clock-tree``
(figures only: clk insertion 311 to 398 ps over 12,842 flops at SS, worst
clock pin slew 50.2 ps at SS on a fill staging macro), ``xcheck`` (all five
cases) and ``scan-sim`` (all eight chains shift from the zero, one and random
states with 0 mismatches, and each chain's traced length and output polarity
agree with the measured ones). ``make signoff`` took 3 hours 5 minutes from
the ECO's first step to the end of ``scan-sim``.

Hand-off views
==============

``make views`` and ``make -k views-check`` ran on this layout after
sign-off. Every view's check passed but the SS Liberty model's, which
misses the flat clock-to-output timing of three arcs by more than the 2 ps
tolerance, as on earlier layouts (the model leaves out the wire from the
output buffer to the pin):

.. code-block:: text

   rpe_SS.lib: 50 clock-to-output arcs, largest difference 3.13 ps (axi_awaddr[47] cell_rise)
   rpe_SS.lib: off  axi_awaddr[47] cell_rise 570.34 ps in the model against 573.48 ps flat
   rpe_SS.lib: off  axi_awaddr[47] cell_fall 545.45 ps in the model against 548.09 ps flat
   rpe_SS.lib: off  axi_araddr[10] cell_rise 438.21 ps in the model against 440.53 ps flat
   rpe_SS.lib: FAIL, 3 arcs off by more than 2 ps
   rpe_FF.lib: 50 clock-to-output arcs, largest difference 1.78 ps (axi_awaddr[47] cell_rise)

Not run on this layout: the own checks' self-tests and the views checks'
self-tests.
