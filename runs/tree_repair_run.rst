==========================================================================
Tree repair run: clock-tree slew at every tree pin and shift hold in the ECO
==========================================================================

The port repair run (runs/port_repair_run.rst) failed in two places: the
hold goal in shift mode at FF (1.8 ps against 6 ps, from ``scan_in[4]``),
and the own clock-tree check, with 16 clock-tree buffer pins over the clock
stage's 60 ps clock-path limit at SS. The RTL is unchanged since then; the
flow changed at ``6760969`` and ``5ae7564``:

* The clock stage gives each macro clock pin a clock buffer of its own. One
  BUFx12 for both clock pins of a register file (50 fF) read 64 to 65 ps at
  its output.
* The global-route stage's clock-slew repair reads every pin of the clock
  network, the tree's buffer and inverter pins as well as register, clock
  gate and macro pins, and repairs those over 55 ps (the 60 ps limit less 5
  ps). The slow inputs of one net get a buffer halfway between the net's
  driver and their middle, which splits the long wire (on a port-driven net,
  at the port's pin), and a buffer whose own output is slow becomes a BUFx24.
  Run on the port repair run's global routes, this reading had found the
  five leaf buffer inputs at 82 to 90 ps, the pclk root buffers at 83 ps and
  the macro clock buffers at 65 to 66 ps.
* The shift hold stage pads the path from each ``scan_in`` port to the first
  flop of its chain with delay buffers to 25 ps of hold at FF, since routing
  changes these long wires by more than the 10 ps repair margin.
* The ECO gains a shift step, a session of its own with the shift-mode
  constraints at the three corners, on the round's extracted parasitics. It
  finds every scan enable and scan data pin under 7 ps of hold and sizes
  delay-buffer padding to 10 ps, timed with placement estimates for the nets
  it changes; the repair step applies that padding and counts it in the met
  rule.

Before the run, the shift step was tried on the port repair run's last ECO
database: it found three pins under 7 ps (shift hold at FF 2.2 ps on this
flow's extraction, 1.8 ps at sign-off), padded five after re-reading each
round, and read 7.8 ps with the estimates; the repair step then applied the
padding and legalized and rerouted 173 nets.

The run is ``make signoff`` at ``5ae7564``. Synthesis, floorplan and
placement were not run again: their results were copied from the port
repair run's build folder, whose inputs are the same (their stage hashes
matched, so make kept them). Every later stage ran from the clock tree on.
An earlier start of the global-route stage at ``6760969`` was stopped ten
minutes into detailed routing, since a repair buffer on a clock net read
59.9 ps on its global routes, within 0.1 ps of the limit; the 5 ps margin
then went in.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - result
   * - clock tree
     - 02:39
     - one clock buffer for each of the 18 macro clock pins; setup SS -0.1
       ps, hold FF +6.7 ps, worst clock pin slew 41.6 ps
   * - global route
     - 03:27
     - clock-slew repair: six nets buffered and one buffer made a BUFx24
       before the port leaf delay, four nets and one more after it; setup SS
       +0.3 ps, hold FF +7.9 ps, worst clock pin slew 46.5 ps, no pin of the
       tree over 54.3 ps on the global routes; shift hold at FF -36.6 ps
       repaired to +10.0 ps, and the eight scan input paths padded with 11
       delay buffers to 25.8 to 35.7 ps
   * - detailed route
     - 04:04
     - 0 violations, 0 antenna violations, router 34 min 28 s at fourteen
       threads, peak 29.0 GB
   * - ECO round 1
     - 05:50
     - shift step 8 minutes (shift hold FF 2.1 ps, 33 scan pins padded);
       repair 6 minutes; two kept-wire tries that stopped on DRT-1231, then
       every signal net routed again on its guides (0 violations)
   * - Vt swaps
     - 05:53
     - seven swaps, setup SS -14.8 to +4.2 ps
   * - ECO round 2
     - 07:10
     - shift step (shift hold FF 6.4 ps, 3 scan enable pins padded);
       repair; one kept-wire try that stopped on DRT-1231 after 22
       minutes, a second try stopped by hand (below), then every signal net
       routed again on its guides (35 min 30 s, 0 violations)
   * - Vt swaps, final, GDS
     - 07:18
     - three swaps, setup SS -7.0 to +5.9 ps, hold FF +8.6 ps
   * - sign-off
     - 07:47
     - SIGNOFF PASS, 28 checks passed

ECO
===

From eco_shift.rpt, eco.rpt, vt_swap1.rpt, eco2_shift.rpt and eco2.rpt:

.. code-block:: text

   round 1, shift step, from route.odb
   before: shift hold SS 28.6 ps, shift hold TT 15.3 ps, shift hold FF 2.1 ps
   scan pins padded 33 (under 7.0 ps, or padded and still under 10.0 ps), other endpoints under 7.0 ps 0
   after, with placement estimates for the changed nets: shift hold SS 30.8 ps, shift hold TT 17.9 ps, shift hold FF 7.0 ps

   round 1, repair
   before: setup SS -5.9 ps, hold SS 18.5 ps, setup TT 140.5 ps, hold TT 10.0 ps, setup FF 188.5 ps, hold FF 5.1 ps, slew violations 0
   to repair: setup SS -5.9 ps, hold FF 5.1 ps, 33 scan pins under 7.0 ps of hold in shift mode
   repaired, on the old parasitics: setup SS 11.1 ps, hold SS 27.6 ps, setup TT 140.5 ps, hold TT 14.9 ps, setup FF 188.5 ps, hold FF 10.0 ps, slew violations 0
   cells inserted 318, resized 1, Vt swapped 7, legalized 319
   nets to reroute 1084, 462 of them for their shapes over new or moved cells (clock nets 0)
   routing scope guides, every signal net routed again on the guides, after kept-wire tries stopped on DRT-1231 at: u_fill_unpacker.out_entry\[0\].data\[103\]_reg/SI, u_fill_unpacker.out_entry\[1\].data\[110\]_reg/SI, u_fill_unpacker.out_entry\[0\].data\[104\]_reg/SI
   router violations 0

   Vt swaps after round 1, from eco.odb
   before: setup SS -14.8 ps, hold SS 25.4 ps, hold TT 13.4 ps, hold FF 7.0 ps, slew violations 0
   after: setup SS 4.2 ps, hold SS 25.4 ps, hold TT 13.4 ps, hold FF 7.0 ps, slew violations 0
   cells swapped 7, endpoints no swap improves 0

   round 2, shift step, from vt_swap1.odb
   before: shift hold SS 34.0 ps, shift hold TT 17.4 ps, shift hold FF 6.4 ps
   scan pins padded 3 (under 7.0 ps, or padded and still under 10.0 ps), other endpoints under 7.0 ps 0

   round 2, repair
   before: setup SS 4.2 ps, hold SS 25.4 ps, setup TT 144.0 ps, hold TT 13.4 ps, setup FF 192.2 ps, hold FF 7.0 ps, slew violations 0
   to repair: 3 scan pins under 7.0 ps of hold in shift mode
   repaired, on the old parasitics: setup SS 10.0 ps, hold SS 27.3 ps, setup TT 144.0 ps, hold TT 14.8 ps, setup FF 192.2 ps, hold FF 10.0 ps, slew violations 0
   cells inserted 90, resized 0, Vt swapped 3, legalized 90
   nets to reroute 305, 129 of them for their shapes over new or moved cells (clock nets 0)
   routing scope guides, every signal net routed again on the guides, after kept-wire tries stopped on DRT-1231 at: u_fill_unpacker.out_entry\[1\].data\[26\]_reg/SE, u_fill_unpacker.out_entry\[0\].data\[103\]_reg/SI, u_fill_unpacker.out_entry\[1\].data\[110\]_reg/SI, u_spill_packer.residue_bank\[2\].lanes\[85\]_reg/D
   router violations 0

   Vt swaps after round 2, from eco2.odb
   before: setup SS -7.0 ps, hold SS 27.7 ps, hold TT 14.7 ps, hold FF 8.6 ps, slew violations 0
   after: setup SS 5.9 ps, hold SS 27.7 ps, hold TT 14.7 ps, hold FF 8.6 ps, slew violations 0
   cells swapped 3, endpoints no swap improves 0

Of the 33 scan pins that the first round's shift step padded, 20 are scan
data inputs and 13 scan enable pins. The
kept-wire tries stopped again on scan inputs (SI) of fill unpacker flops
that the repair had not touched, one of them the same pin as in the port
repair run (``u_fill_unpacker.out_entry[1].data[110]_reg/SI``); the cause is
still not known. The whole reroute on the guides then cost setup at SS
about 26 ps against the repair (+11.1 to -14.8 ps), and seven Vt swaps took
it back to +4.2 ps.

In the second round the first kept-wire try stopped too, on four pins. The
route step's script then still made a second try, as in both earlier rounds
that reached one; that try was stopped by hand three minutes in, the script
was changed to one kept-wire try (``8477c66``), and the round's routing on
the guides was run by hand with the same route step and environment that
the script gives it (``ECO_ROUTE_SCOPE=guides``), on the same repaired
database and with the first try's pins in the round's drop list. The
routing on the guides reads only the repaired database and routes every
signal net again, so the tries before it do not change its result. The two
rounds' stage hashes were then stamped anew for the changed script, and
make went on from the second round's Vt swaps. Both rounds' results are
thus what the committed flow gives, provided that its kept-wire try stops
as it did here; a rebuild that found the try ending would keep more wires.
The second round's whole reroute again cost setup at SS (+10.0 ps repaired,
-7.0 ps routed), and three Vt swaps took it to +5.9 ps.

Sign-off
========

``make signoff`` then ran the whole ``signoff run --record`` at eight jobs,
in about 30 minutes:

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS rpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures (``build/signoff/rpe/report.json``, recorded in runs/signoff.csv),
against the port repair run's:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - port repair run
   * - func setup, worst (ps)
     - +5.9
     - +137.2
     - +184.9
     - +2.0, +140.2, +189.0
   * - func hold, worst (ps)
     - +27.5
     - +14.7
     - +8.6
     - +20.6, +13.7, +7.9
   * - shift setup / hold (ps)
     - +563.0 / +33.0
     - +681.7 / +19.3
     - +745.9 / +8.6
     - hold +29.7, +11.9, **+1.8**
   * - port register skew, clk (ps)
     - 37.8
     - 26.6
     - 20.3
     - 41.5, 29.3, 22.5
   * - worst slew (ns)
     - 0.2705
     - 0.2559
     - 0.2712
     - 0.2666 at FF
   * - IR drop at 1.0 x peak
     - VDD 11.08 mV (1.76%), VSS 9.94 mV
     -
     -
     - VDD 11.07 mV, VSS 9.11 mV
   * - power on the workload
     - 51.8 mW, 31.6 mW of it in the macros
     -
     -
     - 51.7 mW

Sign-off's clock pin slew at TT is 38.1 ps. The layout has 82,179 placed
cells and 518,649 um of wire; DRC and LVS passed.

Own checks
==========

``make slvt-share check-outline clock-tree xcheck scan-sim`` ran on the
final database beside the sign-off, and ``make signoff`` ran the own checks
again after it. All passed: the scan shift simulation through all eight
chains, the four-state reset check in all five cases, the SLVT share (4.3%
of 82,179 cells), the outline check, the IR drop scaled to 1.25 times peak
(VDD 13.85 mV, 2.20%; VSS 12.42 mV, 1.97%) and the clock-tree check:

.. code-block:: text

   Worst clock-tree slew: 51.1 ps at wire15075/A (func SS), against the clock-path limit of 60 ps at every pin, corner and mode.
   clock-tree: PASS (no tree pin over 60 ps; insertion and skew are figures only)

Register, macro and clock gate pins are at most 45.9 ps at SS and 35.5 ps
at FF. ``make clock-tree-selftest`` then ran on these passing reports, and
its slew case, the same reports with one buffer pin raised to 60.4 ps, was
refused: ``shift SS clk: buffer pin at 60.4 ps (wire15075/A), over the 60 ps
clock-path limit``.

Not run or not met
==================

* ``signoff run --release``, the hand-off views and their checks were not
  run on this layout, and release 1.1 was not made.
* The run did not start from an empty build folder: synthesis, floorplan
  and placement came from the port repair run's build, and the second
  round's routing was started by hand (above).
* The cause of the DRT-1231 stops is not known.
