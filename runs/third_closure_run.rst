======================================================
Third closure run: the layout without ABC's buffers
======================================================

The flow with the floorplan that removes ABC's buffers
(floorplan_without_abc_buffers.rst), taken from its routed database through
both ECO rounds, the Vt swap stage, the final stage and a whole sign-off run,
by ``make signoff`` in one build folder. Synthesis through detailed routing
ran there earlier, at the commits named in that record, with the
same stage inputs as at ``fcf0852``; make reused them by their hashes.

ECO rounds
==========

``make signoff`` at ``aed98ca`` redid both rounds (the ECO script's hash had
changed with a comment since the first round's earlier try). Three corners
in one session, on the parasitics extracted from the round's input:

.. code-block:: text

   round 1, from route.odb
   port registers hung one stage up the clock tree 4, late ones left 0
   hold buffers on setup paths under the margin 0, removed 0
   before: setup SS -1.5 ps, hold SS 26.7 ps, setup TT 137.1 ps, hold TT 13.0 ps, setup FF 191.4 ps, hold FF 4.1 ps, slew violations 0
   repaired, on the old parasitics: setup SS 10.4 ps, hold SS 27.7 ps, setup TT 137.1 ps, hold TT 19.9 ps, setup FF 191.4 ps, hold FF 10.0 ps, slew violations 0
   cells inserted 359, resized 2, Vt swapped 4, legalized 361
   nets to reroute 1283, 565 of them for their shapes over new or moved cells
   routing scope kept: nets routed 1650, nets with kept wires 78667, of which the router changed 216
   router violations 0

   round 2, from eco.odb
   port registers hung one stage up the clock tree 0, late ones left 0
   hold buffers on setup paths under the margin 0, removed 0
   before: setup SS -1.2 ps, hold SS 27.0 ps, setup TT 136.2 ps, hold TT 15.5 ps, setup FF 190.6 ps, hold FF 3.7 ps, slew violations 0
   repaired, on the old parasitics: setup SS 10.9 ps, hold SS 27.0 ps, setup TT 136.2 ps, hold TT 20.1 ps, setup FF 190.6 ps, hold FF 10.0 ps, slew violations 0
   cells inserted 77, resized 0, Vt swapped 2, legalized 77
   nets to reroute 274, 122 of them for their shapes over new or moved cells
   routing scope kept: nets routed 665, nets with kept wires 79729, of which the router changed 220
   router violations 0

The first round's routing took 85 minutes at 12 threads with nothing else
running (7,340 router markers after its first iteration), the second's
69 minutes. Each round lost most of its setup margin to its own rerouting:
+10.4 to -1.2 ps in the first, +10.9 to +3.0 ps in the second.

Where the first round's margin went
-----------------------------------

Its routed result (``eco.odb`` on its extracted parasitics, one session at
SS) failed on one endpoint, ``u_desc_mgr.burst_error_reg/D``, by 1.2 ps. The
route database had the same path at -0.9 ps in the repair's three-corner
session (its worst, -1.5 ps, ran through another branch of the same cone).
The path crosses ``place13305``, a buffer that drives 31 loads. A probe that
repeated the first round's repair on ``route.odb`` and reported the endpoint
before and after it found the path's cells unchanged, but the buffer's net
timed at 41.7 fF and 51.5 ps of wire delay to ``_121071_/C`` after the repair,
against 45.8 fF and 60.9 ps before it: the repair had changed one of the
net's other loads, so the session dropped the net's extracted parasitics for
a placement estimate, and the path read +17.2 ps. The net lost its wires
with that change and was rerouted, and the extracted result was 45.9 fF and
63.2 ps again. The repair therefore judged that net by an estimate lighter
than its routed wire, and its 10 ps margin was spent on a path that it never
changed.

The estimates are not light on the whole, though.
``flow/scripts/estimate_error.tcl`` estimates every signal net of a stage
database from its pins' places, as the repair does, and reads it again from
extracted parasitics; ``flow/scripts/estimate_error.py`` sums the table up
over the nets estimated at 0.5 fF or more. Run outside make on this run's
databases:

.. code-block:: text

   route.odb against route.spef (before the first round):
   all: nets 23545, extracted/estimated in sum 1.025, median 0.992, 10th percentile 0.784, 90th 1.207
   eco_repaired.odb against eco.spef (the first round's repair against its routed result):
   all: nets 23537, extracted/estimated in sum 1.024, median 0.993, 10th percentile 0.783, 90th 1.207
   without wires: nets 485, extracted/estimated in sum 0.965, median 0.951, 10th percentile 0.780, 90th 1.107
   with wires: nets 23052, extracted/estimated in sum 1.026, median 0.994, 10th percentile 0.783, 90th 1.207

So the estimate of one net is off by about a fifth either way, while the
sum is within 3.5%, and the nets that the first round rerouted came out 3.5%
lighter than estimated. A single scale on the estimates' wire resistance and
capacitance would not remove the error. What it does to the margin follows
from how the repair works: it repairs the paths that read worst, so the paths
that it leaves near its margin are the ones whose changed nets read light, as
``place13305``'s did (9% light). The margin has to cover that spread; a round
whose routed result meets needs no second round (see the ECO's met rule in
the fourth closure run's record).

Vt swap stage
=============

``fcf0852`` adds ``flow/rpe/vt_swap.tcl`` after the second round. It reads
the second round's database with parasitics extracted from its wires (the
ECO's extraction step) and, worst endpoint first, tries each cell of the
failing path at the next Vt: faster for setup at SS, slower for hold at TT
and FF. The swap that gains the endpoint most stays, if the other check
through that cell stays at its 2 ps target or where it was. A Vt swap keeps
the footprint and the pins, so no wire changes and the extracted parasitics
stay exact.

On the first round's routed result (a probe with that database in place of
the second round's), one swap took setup at SS from -1.2 to +8.2 ps
(``place13305`` from ``BUFx5_ASAP7_75t_L`` to ``BUFx5_ASAP7_75t_SL``, the
endpoint to +12.3 ps) with hold unchanged (TT +15.5 ps, FF +3.7 ps); a
one-corner session of the probe's database on the same parasitics read the
same +8.2 ps at SS and +3.7 ps at FF.

Its hold pass (slower Vt for hold at TT or FF) met no miss in the run. A
probe ran the stage on the second round's result with its targets raised to
5 ps for setup and 15 ps for hold and at most 30 steps a pass: the setup pass
swapped ``place13305`` to SLVT (setup at SS +3.0 to +10.5 ps), and the hold
pass swapped ``place13683`` from LVT to RVT (``wd_in[7]`` of the descriptor
table at FF +10.0 to +14.9 ps) and set aside 29 scan input endpoints under
15 ps, each fed straight from the previous flop's output with no cell to
swap; worst hold stayed +20.1 ps at TT and +9.0 ps at FF. In the run, the
stage read the second round's result as met and swapped nothing:

.. code-block:: text

   from eco2, on its extracted parasitics (three corners in one session)
   before: setup SS 3.0 ps, hold TT 20.1 ps, hold FF 9.0 ps, slew violations 0
   after: setup SS 3.0 ps, hold TT 20.1 ps, hold FF 9.0 ps, slew violations 0
   cells swapped 0, endpoints no swap improves 0

Sign-off
========

``make signoff`` then ran the final stage on the Vt swap stage's database
(the same as the second round's, since nothing was swapped) and the whole
``signoff run --record`` at eight jobs, in about 47 minutes beside a
placement probe and another build folder's floorplan and placement:
**SIGNOFF FAIL**, 26 checks passed, two failed.

* electrical, ``port_buffers``: the eight ``scan_out`` ports meet logic with
  no buffer between. The floorplan now removes ABC's buffers, and those had
  stood between each port and the constant that drives it until the scan
  chains are stitched. ``buffer_ports`` leaves a constant-driven port alone,
  so the stitch joined each port straight to its chain's last flop, whose
  output also drives functional logic. ``483664e`` gives such a port a
  buffer of its own next to that flop at the stitch; a placement probe on
  this run's floorplan shows each ``scan_out`` net driven by its own buffer
  and nothing else on it. No layout with that change has been routed yet.
* slack, ``pending/*``: nothing failed under the pending row for slack, which
  was left from the second closure run; ``483664e`` removes it. Every slack
  item passed.

Figures of this sign-off run (``build/signoff/rpe/report.json``; runs/signoff.csv
holds its recorded figures):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - func setup, worst (ps)
     - +3.0 (``u_desc_mgr.request_desc[0]_reg`` to ``burst_error_reg``)
     - +136.2
     - +191.6
   * - func hold, worst (ps)
     - +27.1
     - +20.1
     - +9.0 (scan input of ``u_writeback.buffer_entry[3].data[91]_reg``)
   * - shift setup / hold (ps)
     - +529.8 / +33.7
     - +663.4 / +20.1
     - +735.6 / +9.0
   * - port register skew, clk (ps, bar 45.5)
     - 36.8
     - 26.2
     - 20.3
   * - port register skew, pclk (ps, bar 250)
     - 8.1
     - 4.8
     - 3.4
   * - worst slew (ns, limit 0.32)
     - 0.2947
     - 0.2452
     - 0.2537

Worst paths
-----------

Worst path of each mode, corner and check in sign-off's timing reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` under build/signoff/rpe):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - check
     - slack (ps)
     - from, to
   * - func SS
     - setup
     - +3.0
     - ``u_desc_mgr.request_desc[0]_reg``, ``u_desc_mgr.burst_error_reg``
   * - func SS
     - hold
     - +27.1
     - ``spill_queue[0]``, ``u_spill_packer.slot[1].queue[0]_reg``
   * - func TT
     - setup
     - +136.2
     - ``axi_wready``, ``u_writeback.axi_wdata[134]_reg``
   * - func TT
     - hold
     - +20.1
     - ``u_spill_packer.close_recent_mask[2]_reg``, ``u_apb_regs.cfg_record_size_m1[7]_reg`` (scan input)
   * - func FF
     - setup
     - +191.6
     - ``axi_wready``, ``u_writeback.axi_wdata[134]_reg``
   * - func FF
     - hold
     - +9.0
     - ``u_writeback.buffer_entry[0].data[84]_reg``, ``u_writeback.buffer_entry[3].data[91]_reg`` (scan input)
   * - shift SS
     - setup
     - +529.8
     - ``u_apb_regs.req_write_data[6]_reg``, ``u_apb_regs.access_write_data[6]_reg``
   * - shift SS
     - hold
     - +33.7
     - ``u_spill_packer.close_recent_mask[2]_reg``, ``u_apb_regs.cfg_record_size_m1[7]_reg``
   * - shift TT
     - setup
     - +663.4
     - ``u_apb_regs.req_write_data[6]_reg``, ``u_apb_regs.access_write_data[6]_reg``
   * - shift TT
     - hold
     - +20.1
     - ``u_spill_packer.close_recent_mask[2]_reg``, ``u_apb_regs.cfg_record_size_m1[7]_reg``
   * - shift FF
     - setup
     - +735.6
     - ``u_apb_regs.req_write_data[6]_reg``, ``u_apb_regs.access_write_data[6]_reg``
   * - shift FF
     - hold
     - +9.0
     - ``u_writeback.buffer_entry[0].data[84]_reg``, ``u_writeback.buffer_entry[3].data[91]_reg``

Worst setup path, func SS, launch clock tree left out (ns)::

    Startpoint: u_desc_mgr.request_desc[0]_reg
    Endpoint: u_desc_mgr.burst_error_reg
         Cap      Slew     Delay      Time   Description
                0.0229    0.0011    0.3211 ^ u_desc_mgr.request_desc[0]_reg/CLK (SDFHx1_ASAP7_75t_R)
      1.3567    0.0377    0.0883    0.4094 ^ u_desc_mgr.request_desc[0]_reg/QN (SDFHx1_ASAP7_75t_R)
     34.2759    0.0990    0.0461    0.4555 ^ place14154/Y (BUFx5_ASAP7_75t_L)
      9.2276    0.0680    0.0767    0.5322 v _098072_/Y (INVx3_ASAP7_75t_SL)
     45.9329    0.1016    0.0604    0.5926 v place13305/Y (BUFx5_ASAP7_75t_L)
      0.6121    0.0265    0.1820    0.7745 v _120977_/Y (OA211x2_ASAP7_75t_R)
        ...
      9.1064    0.0237    0.0359    1.1575 v place10664/Y (BUFx6f_ASAP7_75t_L)
                0.0283    0.0057    1.1632 v u_desc_mgr.burst_error_reg/D (SDFHx1_ASAP7_75t_R)
                          0.9090    0.9090   clock clk (rise edge)
                0.0215    0.0011    1.1971 ^ u_desc_mgr.burst_error_reg/CLK (SDFHx1_ASAP7_75t_R)
                         -0.0270    1.1701   clock uncertainty
                          0.0207    1.1908   clock reconvergence pessimism
                         -0.0247    1.1662   library setup time
                                    0.0030   slack (MET)

Worst hold path, func FF (ns)::

    Startpoint: u_writeback.buffer_entry[0].data[84]_reg
    Endpoint: u_writeback.buffer_entry[3].data[91]_reg
                0.0148    0.0017    0.1799 ^ u_writeback.buffer_entry[0].data[84]_reg/CLK (SDFHx1_ASAP7_75t_R)
      1.7733    0.0196    0.0389    0.2188 v u_writeback.buffer_entry[0].data[84]_reg/QN (SDFHx1_ASAP7_75t_R)
                0.0196    0.0002    0.2191 v u_writeback.buffer_entry[3].data[91]_reg/SI (SDFHx1_ASAP7_75t_R)
                0.0184    0.0038    0.2085 ^ u_writeback.buffer_entry[3].data[91]_reg/CLK (SDFHx1_ASAP7_75t_R)
                          0.0080    0.2165   clock uncertainty
                         -0.0130    0.2034   clock reconvergence pessimism
                          0.0066    0.2101   library hold time
                                    0.0090   slack (MET)

Port register clock arrivals per interface on the final layout, one session
a corner on the final SPEF with the flow's ``report_port_skew`` (a script
outside make on that database); the worst distance from the
clock's mean arrival over all its registers is the figure that sign-off
judges, and it read the same:

.. list-table::
   :header-rows: 1

   * - corner
     - west (1,383 registers), min / mean / max (ps)
     - east (675), min / mean / max (ps)
     - clk mean arrival, worst distance (bar 45.5 ps)
     - north (APB, 85), worst distance from pclk's mean (bar 250 ps)
   * - SS
     - 310.3 / 335.9 / 362.6
     - 311.8 / 328.1 / 357.2
     - 325.8, 36.8
     - 8.1
   * - TT
     - 229.1 / 246.0 / 265.4
     - 230.0 / 240.3 / 260.4
     - 239.2, 26.2
     - 4.8
   * - FF
     - 183.1 / 195.4 / 210.7
     - 183.3 / 190.7 / 205.7
     - 190.3, 20.3
     - 3.4

The Vt swap stage's session on the second round's extracted parasitics had
read the same worst figures as sign-off: setup at SS +3.0 ps, hold at TT
+20.1 ps and at FF +9.0 ps.

Also read there: clock pin slew 39.4 ps at TT (limit 60); static IR drop
11.01 mV on VDD (1.75%); power 51.2 mW on the workload at SS, 31.5 mW of it
in the macros; 0 DRC violations, 0 router violations, LVS, equivalence, gate
simulation, the bench (16 items), coverage (99.74% lines, 99.48% branches)
and mutants (86.7%, 90.0% in control) passed; 79,452 placed cells,
502,008 um of wire.

The project's own checks, run by ``make signoff`` after it:
``ir-scaled`` passed (VDD 13.76 mV, 2.18%, and VSS 11.37 mV, 1.81%, at
1.25 times peak, against 18.9 mV), ``slvt-share`` passed (3.9%),
``check-outline`` passed (53.89% at the floorplan), ``clock-tree`` gave its
figures (clk insertion 312.7 to 418.1 ps over 12,842 flops at SS, worst
clock pin slew 45.9 ps at SS on a register), and ``xcheck`` passed in all
five cases. ``scan-sim`` did not end: its netlist check ran for 30 minutes in
building the netlist's connectivity and was stopped. The cause was in the
check: its lookup of ``assign`` aliases compressed paths into a self-loop,
and this netlist has 25 assigns to ports (``axi_araddr[0]``, ...,
``scan_out[0]`` to ``[7]``), which the netlists that it had passed before did
not. ``e435b48`` fixes the lookup, and ``make scan-sim`` on the same final
netlist then passed: every chain shifts, 13,142 flops on eight chains (four
of 1,835 and three of 1,834 on clk, 300 on pclk), with length and polarity
measured as traced.
``make scan-sim-selftest`` with the fixed lookup then failed each of its
four broken copies of that netlist with the expected message.
