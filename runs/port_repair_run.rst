=================================================================
Port repair run: the repaired RTL built from an empty build folder
=================================================================

Three faults at the ports changed the RTL after the fifth closure run
(doc/plan.rst, Changes after freeze): W beats waited for AWREADY, an R beat
was taken without the latency check when its line was planned in the same
cycle, and the fill look-ahead of three launches lost cycles when one-record
launches crossed pages in turn. The look-ahead now holds eight launches and
eight bursts. The same commits made the clock-tree check fail on a
clock-tree pin over the clock stage's 60 ps clock-path limit. So the
layout had to be built again.

This run is ``make signoff`` from a clean clone of ``d164535`` with an empty
build folder, on one machine with nothing else running except the function
checks, the seed sweep and the CI checks of the placed database during
synthesis and placement. Later commits change only the bench, the
documents and the records, so every stage input of the layout is the same
at the commits after it.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - result
   * - synthesis
     - 22:34
     - 72,517 cells, 13,391 flops, 45 clock gates, 7,489 buffers, SLVT 8.6%
   * - floorplan
     - 22:35
     - 7,489 ABC buffers removed, cells 9,810.0 um2, macros 3,310.6 um2,
       54.78% of the frozen core
   * - placement
     - 22:38
     - setup -0.7 ps (placement estimates)
   * - clock tree
     - 22:44
     - setup SS -21.6 ps, hold FF +5.4 ps, worst clock pin slew 53.7 ps
   * - global route
     - 22:57
     - setup SS 0.0 ps, hold FF +5.4 ps, no slew or capacitance miss, port
       register skew 39.2 / 27.6 / 21.4 ps at SS / TT / FF; shift hold at FF
       -38.5 ps repaired to +10.0 ps
   * - detailed route
     - 23:38
     - 0 violations, 0 antenna violations, router 37 min 17 s at fourteen
       threads, peak 29.7 GB
   * - ECO round 1
     - 01:01
     - repair 5 minutes, two kept-wire tries that stopped on DRT-1231, then
       every signal net routed again on its guides (30 min 23 s, 0
       violations)
   * - Vt swaps, round 2, Vt swaps
     - 01:12
     - six swaps after round 1; round 2 met at the start
   * - final, GDS
     - 01:13
     -
   * - sign-off
     - 01:49
     - SIGNOFF FAIL, 27 checks passed, the hold goal failed

ECO
===

From eco.rpt, vt_swap1.rpt, eco2.rpt and vt_swap2.rpt:

.. code-block:: text

   round 1, from route.odb
   before: setup SS 1.2 ps, hold SS 18.7 ps, setup TT 140.5 ps, hold TT 9.6 ps, setup FF 188.9 ps, hold FF 2.7 ps, slew violations 0
   to repair: hold FF 2.7 ps
   repaired, on the old parasitics: setup SS 10.8 ps, hold SS 22.5 ps, setup TT 140.5 ps, hold TT 14.9 ps, setup FF 188.9 ps, hold FF 10.0 ps, slew violations 0
   cells inserted 266, resized 1, Vt swapped 9, legalized 267
   nets to reroute 915, 387 of them for their shapes over new or moved cells (clock nets 0)
   routing scope guides, every signal net routed again on the guides, after kept-wire tries stopped on DRT-1231 at: u_writeback.axi_wdata\[227\]_reg/SI, u_fill_unpacker.out_entry\[1\].data\[110\]_reg/SI, u_spill_packer.slot\[1\].data\[219\]_reg/SI
   nets routed 83187, nets with kept wires 0, of which the router changed 0
   router violations 0

   Vt swaps after round 1, from eco.odb
   before: setup SS -17.7 ps, hold SS 20.3 ps, hold TT 13.8 ps, hold FF 7.9 ps, slew violations 0
   after: setup SS 2.0 ps, hold SS 20.3 ps, hold TT 13.8 ps, hold FF 7.9 ps, slew violations 0
   cells swapped 6, endpoints no swap improves 0

   round 2, from vt_swap1.odb
   met at the start (setup by 1.0 ps, hold by 7.0 ps): nothing repaired, nothing rerouted

The kept-wire tries stopped again on pins that the repair had not touched,
all three of them scan inputs (SI) of flops, the first after 24 minutes and
the second after 22. The route step then routed every signal net again on
the stored guides, which took 30 minutes and ended with 0 violations. That
whole reroute took setup at SS from the repair's +10.8 ps to -17.7 ps, at
four spill staging link registers, where a kept-wire routing had cost about
10 ps in earlier runs. The Vt swap stage took it back to +2.0 ps with six
cells moved to a faster Vt, keeping every wire, and the second round found
that layout met.
The ECO took 1 hour 34 minutes from its extraction to the end of the second
Vt swap stage. The cause of the DRT-1231 stops is still not known.

Sign-off
========

``make signoff`` then ran the whole ``signoff run --record`` at eight jobs,
in 36 minutes:

.. code-block:: text

   FAIL  goals        6 of 7 items passed, 0 s
           fail hold_slack_ns: 0.00182 (at least 0.006)
   SIGNOFF FAIL rpe (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, DRC and LVS among them. Figures of this run
(``build/signoff/rpe/report.json``, recorded in runs/signoff.csv), against
the fifth closure run's:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - fifth closure run
   * - func setup, worst (ps)
     - +2.0
     - +140.2
     - +189.0
     - +3.9, +134.8, +189.1
   * - func hold, worst (ps)
     - +20.6
     - +13.7
     - +7.9
     - +10.4, +11.0, +8.9
   * - shift setup / hold (ps)
     - +567.3 / +29.7
     - +684.3 / +11.9
     - +747.8 / **+1.8**
     - hold +36.2, +20.7, +8.9
   * - IR drop, VDD at 1.0 x peak
     - 11.08 mV (1.76%)
     -
     -
     - 11.00 mV
   * - power on the workload
     - 51.7 mW, 31.6 mW of it in the macros
     -
     -
     - 51.2 mW

The hold miss is in shift mode at FF, from ``scan_in[4]`` to
``u_desc_mgr.page_error[230]_reg``, the first flop of its scan chain. The
global-route stage had repaired shift hold at FF from -38.5 to +10.0 ps, and
functional hold at FF came out of the ECO at +7.9 ps. The ECO measures,
repairs and judges hold in functional mode only, and its first round routed
every signal net again, so the scan input's path lost its margin unseen.
The fix is for the ECO to hold both modes to its targets.

Own checks
==========

The own checks ran on the final database beside the sign-off, and
``make signoff`` ran them again after it. The scan shift simulation, the
four-state reset check, the SLVT share, the outline check (54.78% at the
floorplan) and the IR drop scaled to 1.25 times peak (VDD 13.84 mV, 2.20%;
VSS 11.39 mV, 1.81%) passed. The
clock-tree check, which now fails on any clock-tree pin over the clock
stage's 60 ps clock-path limit, failed:

.. code-block:: text

   Worst clock-tree slew: 91.7 ps at clkbuf_leaf_8_clk_regs/A (func SS), against the clock-path limit of 60 ps at every pin, corner and mode.
   func SS clk: buffer pin at 91.7 ps (clkbuf_leaf_8_clk_regs/A), over the 60 ps clock-path limit
   func SS pclk: buffer pin at 63.8 ps (clkbuf_0_pclk/A), over the 60 ps clock-path limit
   func FF clk: buffer pin at 84.9 ps (clkbuf_leaf_8_clk_regs/A), over the 60 ps clock-path limit
   clock-tree: FAIL, 0 reports missing, short or unparsed, 6 kinds of tree pin over the slew limit

Sixteen pins are over the limit at SS. Five are inputs of leaf buffers on
``clknet_5_18__leaf_clk_regs`` (82.3 to 91.7 ps), a net on which one BUFx12
drives eight buffers and an inverter. Eight are the outputs of the macro
clock buffers, each driving the clock pins of two staging banks (64.2 to
64.8 ps). One is a buffer that repair inserted on a clock net (67.7 ps), and
one the pclk root buffer behind the port's driver (63.8 ps). Every register,
macro and clock gate pin is within the limit, the worst at 50.2 ps on a
staging bank. The flow's clock-slew repair at global route buffers register
and clock gate pins only, and the earlier closure runs did not read the
tree's buffer pins against the limit, so they are not known to have met it
either. ``make clock-tree-selftest`` ran on these reports and each of its
three cases refused its bad input, but since the reports fail already, the
slew case shows the message rather than a pass turned into a failure.

Not run or not met
==================

* SIGNOFF FAIL on the hold goal in shift mode (1.8 ps against 6 ps), and the
  own clock-tree check failed. Both stand in signoff/pending.
* ``signoff run --release``, the hand-off views and their checks were not
  run on this layout.
