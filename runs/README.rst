====
Runs
====

One row per run that reached a stage or decided something. Slack is the
worst setup slack at SS in functional mode, with 5% OCV and 27 ps
uncertainty, and hold is the worst at FF. Runs on a working tree name the
last commit before them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - first placement
     - working tree after ``c082d64``
     - placement
     - -280.0
     - -205.0
     - not read
     - not routed
     - not routed
     - 9,710 um2 cells, 54.85%
   * - second placement
     - working tree after ``c082d64``
     - placement
     - -86.4
     - -36.9
     - not read
     - not routed
     - not routed
     - 9,710 um2 cells, 54.85%
   * - trial synthesis, depths 16, 32, 64
     - ``fbd7e48``
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 66,191 / 70,368 / 77,502 cells
   * - CI flow
     - ``fbd7e48``
     - placement
     - -13.1
     - -0.28
     - +14.0 at SS, ideal clocks
     - not routed
     - not routed
     - 9,371 um2 cells, 53.42%
   * - clock tree and global route trial
     - working tree after ``c034dbb``
     - global route
     - -198.1
     - -258.9
     - -11.6
     - see below
     - not routed
     - not read
   * - first routed layout, whole sign-off
     - ``5822995``
     - GDS, sign-off
     - -51.0 (sign-off -51.6)
     - -5.74
     - +0.8
     - none
     - 0 router markers, DRC clean beyond the stock markers
     - 10,135 um2 cells, 57.14%
   * - frozen RTL, outline at freeze
     - ``ee15541``
     - placement
     - -0.9
     - -0.002
     - not read
     - not routed
     - not routed
     - 9,669 um2 cells, 54.19%
   * - frozen RTL, clock tree
     - ``ee15541``
     - clock tree
     - -20.8
     - -0.04
     - +6.2
     - not routed
     - not routed
     - clock pin slew 50.1 ps at SS
   * - frozen RTL, whole sign-off
     - flow ``33a784d``, sign-off ``ce7343c``
     - GDS, sign-off
     - -55.9 (sign-off -35.4)
     - -1.18
     - +1.6 (sign-off -12.3)
     - none
     - 0 router markers, DRC clean beyond the stock markers
     - 10,687 um2 cells, 58.94%
   * - changed RTL after freeze, CI flow
     - ``10977cd``
     - placement, early sign-off
     - +0.2
     - 0.0
     - not read
     - not routed
     - not routed
     - 13,523 um2 with macros, 56% (56.39% at the floorplan)
   * - ECO trial on the frozen routed layout
     - ``cd11566``
     - ECO repair, detailed route stopped
     - -30.7 before routing (-35.2 before the ECO)
     - not read
     - +10.0 before routing (-12.6 before the ECO)
     - none
     - 93 router markers when stopped
     - 791 cells added, 17 resized, 9 Vt swaps
   * - rebuilt clock tree on the frozen placement
     - ``919c3d5``
     - global route
     - +0.5 (one corner a session)
     - 0.0
     - +8.9 (TT +16.2)
     - none
     - not routed
     - 14,067 um2 with macros; port skew 19.1 ps at SS
   * - changed RTL, rebuilt clock tree
     - RTL ``e4bc59a``, flow ``e7f832f``
     - global route
     - -13.9 (one corner a session)
     - -0.08
     - +7.9 (TT +2.7)
     - none
     - not routed
     - port skew 46.0 ps at SS
   * - release 1.0, whole sign-off
     - flow ``37178a1``, final stage and sign-off ``dda964c``
     - GDS, sign-off (SIGNOFF OPEN)
     - -47.0 (sign-off -47.0)
     - -0.90
     - +1.3 (TT +9.4)
     - none
     - 0 router markers, DRC clean beyond the stock markers
     - 11,332 um2 cells, 61.63% with macros; port skew 57.6 ps at SS
   * - four rounds of port leaf delay, routed
     - ``ee19824``
     - detailed route, ECO repair (routing stopped, DRT-1231)
     - -37.5 (flow, one corner a session); +5.8 after the ECO repair
     - -1.28
     - +0.1 (TT +4.0)
     - none
     - 0 router markers; ECO routing 946 after its second iteration when stopped
     - port skew 56.9 ps at SS against the mean clock arrival (21.7 ps
       against the port registers' own mean)
   * - global route against the mean clock arrival, on the same clock tree
     - ``9674a96``
     - global route
     - -16.4 (one corner a session)
     - -0.16
     - +8.2 (TT +10.7)
     - none
     - not routed
     - port skew 47.2 ps at SS (2 over), 40.5 at TT, 36.6 at FF
   * - second closure run: the flow against the mean clock arrival, with the ECO
     - ``225cc0a``
     - GDS, sign-off (SIGNOFF FAIL: slack and electrical open, clocks failed only on its stale pending row)
     - -4.5 (sign-off -4.5); -32.1 routed, before the ECO (three corners in one session)
     - -0.02
     - -1.4 (TT +13.8)
     - none
     - 0 router markers after detailed route and after the ECO's routing
     - port skew 40.8 ps at SS, 28.9 at TT, 24.2 at FF; 58 pins over slew
       on one net
   * - second closure run, the ECO's second round
     - ``23212e8`` (ECO), ``d6e166d`` (final stage, sign-off)
     - GDS; two sign-off runs stopped for lack of memory before their end (electrical passed, slack open on setup at SS); the second's equivalence miss was not repeated by ``--only equiv``
     - -9.4 (flow's final timing; sign-off -9.4)
     - -0.03
     - +8.4 (TT +16.7)
     - none
     - 0 router markers after the second round's routing
     - no pin over slew, capacitance or fanout; port skew not read (no sign-off clocks group ended)
   * - floorplan without ABC's buffers
     - working tree after ``23212e8``, the floorplan of ``1c92361``
     - global route; detailed route at ``0d4e72c`` (0 router markers), continued in the next row
     - +0.1 (one corner a session)
     - 0.0
     - +9.9 (TT +17.0)
     - none
     - not routed
     - 9,478.7 um2 cells at the floorplan, 53.89%; 78,352 cells after
       global route; port skew 46.7 ps at SS (4 over), 37.0 at TT, 31.1 at FF
   * - third closure run: the layout without ABC's buffers, both ECO rounds, the Vt swap stage
     - ``aed98ca`` (ECO rounds), ``fcf0852`` (Vt swap, final stage, sign-off); earlier stages as in the row above and ``0d4e72c`` (detailed route)
     - GDS, sign-off (SIGNOFF FAIL: ``port_buffers`` on the eight ``scan_out`` ports, and the slack check's stale pending row)
     - +3.0 (sign-off); -1.2 after the first ECO round, -1.5 routed before the ECO
     - 0.0
     - +9.0 (TT +20.1)
     - none
     - 0 router markers after detailed route and after each ECO round's routing; 0 DRC violations
     - port skew 36.8 ps at SS, 26.2 at TT, 20.3 at FF; no pin over slew; 79,452 cells; 502,008 um of wire
   * - fourth closure run: ``scan_out`` port buffers, the ECO's met rule and Vt swaps after each round
     - ``483664e`` (floorplan to global route), ``0122f45`` (detailed route), ``d7fcd1f`` (ECO, final stage, sign-off); synthesis at ``37178a1``
     - GDS, sign-off (SIGNOFF PASS, 28 checks passed)
     - +4.0 (sign-off and after the first ECO round); -2.8 on the routed database's extracted parasitics before the ECO, -5.1 at global route
     - 0.0
     - +4.4 (TT +11.2)
     - none
     - 0 router markers after detailed route and after the ECO's routing; 0 DRC violations
     - port skew 38.9 ps at SS, 27.6 at TT, 21.5 at FF; no pin over slew; 79,263 cells; 501,234 um of wire
   * - fifth closure run: hold kept for the chip, clock wires kept, DRT-1231 recovered
     - ``f0e7c25`` (ECO, final stage, sign-off); earlier stages copied from the fourth closure run
     - GDS, sign-off (SIGNOFF PASS, 28 checks passed, the hold goal among them)
     - +3.9 (sign-off and after the first ECO round); -2.8 before the ECO
     - 0.0
     - +8.9 (TT +11.0)
     - none
     - first kept-wire try stopped on DRT-1231, second routed with 0 router markers; 0 DRC violations
     - port skew 38.5 ps at SS, 27.4 at TT, 21.3 at FF; no pin over slew; 79,262 cells; 501,207 um of wire
   * - clean build to global route, and the moved mirroring twice
     - ``41ded4a`` from an empty build folder; working tree after ``f6fa716`` with the mirroring moved, twice from the same placed database
     - global route
     - -4.7 (two endpoints), all three runs
     - -0.01
     - +8.7 (TT +17.5)
     - none
     - not routed
     - ``grt.odb`` byte-equal in all three; placement equal to the fourth closure run's, the clock tree not
   * - port repair run: the RTL with the W, horizon and look-ahead repairs from an empty build folder
     - ``d164535``, ``make signoff`` from an empty build folder
     - GDS, sign-off (SIGNOFF FAIL on the hold goal, 27 checks passed); own clock-tree check failed
     - +2.0 (sign-off and after the Vt swaps); +1.2 before the ECO, 0.0 at global route
     - 0.0
     - +7.9 in functional mode (TT +13.7); +1.8 in shift mode at FF
     - none
     - kept-wire tries stopped twice on DRT-1231, every net routed on its guides with 0 router markers; 0 DRC violations
     - 16 clock-tree buffer pins over 60 ps (91.7 ps at SS); 82,266 cells; 513,913 um of wire; 54.78% at the floorplan
   * - tree repair run: clock-slew repair at every tree pin, shift hold in the ECO
     - ``5ae7564``, ``make signoff`` with synthesis, floorplan and placement from the port repair run's build
     - GDS, sign-off (SIGNOFF PASS, 28 checks passed); own checks passed, clock-tree among them
     - +5.9 (sign-off and after the Vt swaps), -5.9 before the ECO, +0.3 at global route
     - 0.0
     - +8.6 in functional mode (TT +14.7); +8.6 in shift mode at FF
     - none
     - kept-wire tries stopped on DRT-1231 in both rounds, every net routed on its guides twice with 0 router markers; 0 DRC violations
     - worst clock-tree pin 51.1 ps at SS; 82,179 cells; 518,649 um of wire; 54.78% at the floorplan

Records:

* Trial synthesis and the tracker depth (trial_synthesis.rst).
* Testbench throughput and the fill latency (bench.rst).
* Placement, the early IR estimate and the clock tree trial (placement.rst).
* The first routed layout and its whole sign-off run (first_full_pass.rst).
* The routed layout of the frozen RTL and its whole sign-off run (frozen_full_pass.rst).
* The ECO stage on the routed layout and the final timing (eco_stage.rst).
* The clock tree and timing closure at global route (clock_tree_closure.rst).
* Better tests for the surviving mutants (mutants.rst).
* The release run of the changed RTL and its whole sign-off (release_run.rst).
* The four-round flow routed, the ECO's routing with kept wires and the port
  skew reference (closure_run.rst).
* The second closure run, from the clock tree to sign-off with the ECO
  (second_closure_run.rst).
* The ECO's second round, hold buffers given back to setup, and placement
  estimates in the ECO's repair (eco_rounds.rst).
* The floorplan without ABC's buffers, to global route
  (floorplan_without_abc_buffers.rst).
* The third closure run: that layout through both ECO rounds, the Vt swap
  stage and a whole sign-off (third_closure_run.rst).
* The fourth closure run: the layout with a buffer at each ``scan_out``
  port, from the floorplan through the ECO with its met rule to SIGNOFF PASS
  (fourth_closure_run.rst).
* Repeatability: a clean build against the fourth closure run, stage by
  stage, and the clock tree's mirroring (repeatability.rst).
* The fifth closure run: the ECO keeping clock wires and 6 ps of hold, and a
  router stop on DRT-1231 recovered, to SIGNOFF PASS (fifth_closure_run.rst).
* The port repair run: the repaired RTL from an empty build folder, a
  whole ECO routing on the guides, and the shift-mode hold and clock-tree
  slew misses (port_repair_run.rst).
* The tree repair run: the clock-slew repair at every clock-tree pin, the
  scan input padding and the ECO's shift step, two ECO rounds routed on
  their guides, and the sign-off of the repaired RTL (tree_repair_run.rst).
