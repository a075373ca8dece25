# Pitohui-RPE

Pitohui-RPE is the record paging engine of one shader-engine cluster of a desktop GPU. When a work-graph node's on-chip record queue overflows, the engine packs the queue's records into 1 KB pages and writes each page with one AXI4 burst to a slot of that queue's ring in device memory. Launch intents then name the records that the consumer will launch next, and the engine reads their pages back and streams the records out, record aligned, before the consumer asks for them. Spill and fill each run at one 256-bit beat per cycle at the same time. The block is SystemVerilog, about 72,500 cells and ten SRAM macros, taken to layout in ASAP7 at 1.1 GHz with its power grid fed from the package bumps.

![routed rpe block](runs/layout.png)

The signed-off layout of the tree repair run (`make picture` at `5ae7564`): the spill staging banks (blue) left of centre, the fill staging banks (green) right of it, the descriptor and launch tables (purple) at the south of the centre band, and the M5 to M7 straps in orange and red over grey standard cells and pale blue signal routing. The black bars outside the die are the pin groups of the west (spill, fill, launch), east (AXI) and north edges. M8 and M9 are hidden; doc/plan.rst shows them with the bumps (`make grid-picture`).

The documents are in doc/: the plan (doc/plan.rst), the ports and registers (doc/interface.rst), the integration notes, the review table and the Murphi models. runs/ keeps the table of flow runs and a record of each run that decided something.

## Status

The current RTL is **signed off** by the tree repair run (runs/tree_repair_run.rst): `make signoff` at `5ae7564` of the RTL with the three port repairs (W beats no longer wait for AWREADY, the latency check of an R beat whose line is planned in the same cycle, and a fill look-ahead of eight launches), with synthesis, floorplan and placement taken from the port repair run's build folder, whose inputs are the same, and every stage from the clock tree on run anew. It ended with **SIGNOFF PASS**: 28 checks passed, DRC and LVS among them, and frozen, antenna, rebuilt, levels, faults and record were not applicable. Every own check passed, the clock-tree check among them: no clock-tree pin is over the clock stage's 60 ps clock-path limit at any corner in either mode (worst 51.1 ps at SS, at a repair buffer's input), and its self-test refused the same reports with one buffer pin raised to 60.4 ps. In the second ECO round the route step's second kept-wire try was stopped by hand and the round's routing on the guides run by hand, after the script was changed to one kept-wire try (`8477c66`); the run record says why the result is the committed flow's.

The flow changes since the port repair run, which failed the hold goal in shift mode (1.8 ps against 6 ps at FF, runs/port_repair_run.rst) and the clock-tree check at 16 buffer pins (worst 91.7 ps at SS): each macro clock pin has a clock buffer of its own; the global-route stage repairs every clock-tree pin over 55 ps, buffer pins included, by a buffer that splits the slow wire or a stronger driver; the scan input paths get delay buffers to 25 ps of hold at FF at global route; and the ECO has a shift step that pads every scan enable and scan data pin under 7 ps of hold in shift mode to 10 ps, within the met rule. Release 1.1 has not been made, and release 1.0 (`v1.0`) was not signed off.

The RTL was frozen at `TRACKER_DEPTH` = 16 with the outline derived from it at 54%: core 141.264 x 169.560 um, die 144.936 x 173.880 um. Since then it has changed in ten places, for causes that the seed sweep, the frozen layout's sign-off, its global route and directed traffic at the ports found (doc/plan.rst, Changes after freeze): a deadlock under back-pressure, lost spill cycles at B latency 511, fill staging that buffered nothing during a consumer stall, lost fill cycles at queue switches, port inputs that reached clock-gate enables, the W data select that synthesis folded into the read-ahead buffer's entry select, W beats that waited for AWREADY (a fabric that raises AWREADY only after WVALID hung the engine), an R beat taken without the latency check when its line was planned in the same cycle (up to 14 cycles to the fill port), and a fill look-ahead of three launches that lost fill cycles when one-record launches crossed pages in turn. The outline stays frozen. The floorplan stage removes the buffers that ABC's speed script leaves in the synthesized netlist before the outline is judged (runs/floorplan_without_abc_buffers.rst), and the logic then fills 54.78% of the core at `d164535` (53.89% before the last three changes, 56.12% with ABC's buffers before them). The fill look-ahead has eight bursts because sixteen, which would hide an R latency of 32 cycles instead of 20, filled 55.14%, outside the outline check's 54% +-1.

Figures: layout figures come from the tree repair run's sign-off (`signoff run --record` at `5ae7564`, runs/signoff.csv) and the own checks of that run, each row with the port repair run's and the fifth closure run's figures beside them, unless a row names another run. The release run of release 1.0 (`make signoff` from a clean checkout of `37178a1`, runs/release_run.rst) ended SIGNOFF OPEN with setup at SS (-47.0 ps), port register skew (57.6 ps) and slew (0.3206 ns at FF) open; the runs between it and the fifth closure run are described below the table.

The ten SRAM macros have typical Liberty views only, so the timing, slew, port register skew, power and IR drop figures below are estimates until the real memories' views replace them.

| target | specification | measured | state |
|---|---|---|---|
| spill throughput | 1.0 beats per cycle | 1.000 (workload, seeds 1 and 57), 1.000 with full pages at B latency 511 (seeds 1, 21, 33, 34, 36 and 57); in the seed sweep fullpage seed 41 loses 7 cycles (below) | met in the bench |
| fill throughput | 1.0 beats per cycle | 1.000 (workload), 1.000 over launches that change queue at every launch, also over one-record launches that cross a page in consecutive launches with R 2 and 20 cycles after AR (held up to 20 cycles) | met in the bench |
| fill latency | at most 6 cycles | 6, worst counted R beat of the latency run, with fill staging filled to 128 lines in a 400-cycle consumer stall and 1-dword records read just in time | met in the bench |
| tracker depth | 16 to 64, from trial synthesis | 16 (66,191 cells; 70,368 at 32, 77,502 at 64 at `fbd7e48`) | set |
| cells | about 50,000 planned, ceiling 100,000 | 72,517 synthesized at `d164535` (68,208 at freeze), 13,391 flops; 65,028 at the floorplan without ABC's buffers; 82,179 placed in the tree repair run's final layout with buffers, tie cells and the tree (82,266 in the port repair run, 83,439 in the release 1.0 run) | over the plan at every depth |
| timing, both modes, SS and FF, 5% OCV | slack >= 0, and hold >= 6 ps (goal) | tree repair run (sign-off): func setup SS +5.9 ps, TT +137.2 ps, FF +184.9 ps; hold SS +27.5 ps, TT +14.7 ps, FF +8.6 ps; shift setup SS +563.0 ps, hold SS +33.0, TT +19.3, FF +8.6 ps. Port repair run: func setup SS +2.0 ps, hold FF +7.9 ps, shift hold FF +1.8 ps. Fifth closure run: func setup SS +3.9 ps, hold FF +8.9 ps, shift hold FF +8.9 ps. Release 1.0 run: setup SS -47.0 ps | met (estimate) |
| port register skew | 5% of the period (45.5 ps) | tree repair run (sign-off): 37.8 ps at SS, 26.6 ps at TT, 20.3 ps at FF, none of 2,057 over; pclk 9.9 ps at SS. Port repair run: 41.5 ps at SS. Fifth closure run: 38.5 ps at SS. Release 1.0 run: 57.6 ps at SS | met (estimate) |
| slew | 0.32 ns | tree repair run (sign-off): no pin over slew or capacitance in either mode at any corner, worst 0.2712 ns at FF. Port repair run: 0.2666 ns at FF. Fifth closure run: 0.2819 ns at FF. Release 1.0 run: 4 pins at 0.3206 ns at FF | met (estimate) |
| clock slew | 60 ps at every clock-tree pin (the clock stage's `set_max_transition -clock_path`) | tree repair run: sign-off's clock pin check 38.1 ps at TT; `make clock-tree` no tree pin over the limit, worst 51.1 ps at SS (a repair buffer's input; 41.3 ps at FF), register, macro and gate pins at most 45.9 ps. Port repair run: 16 buffer pins over, worst 91.7 ps at SS. Fifth closure run: clock pins 40.2 ps at TT, buffer pins not read | met (estimate) |
| static IR drop at 1.25 x peak | under 3% (19 mV) per rail | VDD 13.85 mV (2.20%), VSS 12.42 mV (1.97%) (`make ir-scaled` on sign-off's 11.08 and 9.94 mV at 1.0 x, tree repair run; 13.84 and 11.39 mV in the port repair run) | met (estimate) |
| SLVT share | at most 35% of cells | 4.3% of 82,179 cells (`make slvt-share`, tree repair run; 4.3% in the port repair run) | met |
| outline | height 1.2 x width at 54%, fixed at freeze | die 144.936 x 173.880 um (25,201.5 um2), core ratio 1.2003, 54.19% at freeze; the changed RTL fills it to 54.78% at the floorplan without ABC's buffers at `d164535` (53.89% before the port repairs, `make check-outline` in the fifth closure run; 56.12% with the buffers, as in the release run) | met |
| power | peak about 55 mW | 51.8 mW on the workload at SS, 31.6 mW of it in the ten macros (tree repair run; 51.7 mW in the port repair run) | recorded (estimate) |
| coverage | 90% of lines and branches | 99.74% lines, 99.48% branches (`signoff run --only ...,coverage,mutants` at `d8fd897`) | met |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 18 of 20 in control (86.7% and 90.0% at `d8fd897`); six survivors that no legal input can show, each argued in runs/mutants.rst, and a seventh drawn after the port repairs now caught by the backpressure run | met |

The setup and slew misses of the release run come from one net: the fill unpacker's rotate select leaves one buffer that drives 105 gates across the 256-bit lane, which global route read within both limits. The port register skew has a different cause. Sign-off holds every port register to the mean clock arrival of all the clock's registers (348.3 ps at SS on the release layout), while the flow balanced the port registers around their own mean (378.6 ps), so they sit about 37 ps late as a group and their late end fails.

After the release, the flow with four rounds of port leaf delay was routed once from the release's clock tree (runs/closure_run.rst); its port registers read 56.9 ps at SS against the mean clock arrival. The global-route stage now balances against the mean clock arrival, and the ECO stage (`make eco`) repairs the routed database before the final stage: it hangs port registers later than the bar less 3 ps one stage up the clock tree, repairs slew, setup and hold on the extracted parasitics, and reroutes the nets it changed while every other net keeps its wires. A kept-wire try that stops on a pin without an access point (DRT-1231) is followed by a routing of every signal net on its guides, and only if that fails from fresh global routes.

The second closure run (runs/second_closure_run.rst) took the flow at `225cc0a` from the clock tree to GDS with the ECO. Port register skew met at every corner (40.8 ps at SS), but setup at SS read -4.5 ps, hold at FF -1.4 ps, and 58 pins were over the slew limit on one net that the ECO's rerouting lengthened. A second ECO round on it (`23212e8`, runs/eco_rounds.rst) cleared slew and hold and left setup at SS -9.4 ps, on a path through a buffer that its slew repair had inserted and timed without a wire. No sign-off run on it ended. One was stopped by the kernel for lack of memory, and another reported an equivalence miss that `signoff run --only equiv` on the same files did not repeat.

The ECO's repair now gives back hold buffers that setup needs, where hold keeps its margin without them, and times the nets it changes with placement estimates under the extracted parasitics. The third closure run (runs/third_closure_run.rst) took the layout without ABC's buffers through both rounds: the first repaired setup at SS from -1.5 to +10.4 ps and its rerouted result read -1.2 ps, the second repaired that to +10.9 ps and its result read +3.0 ps, with hold at FF +9.0 ps and no slew miss. Each round loses most of its margin to its own rerouting, and not only on the nets it reroutes: a resize on one load of a 31-load net had the session drop the net's extracted parasitics for a placement estimate 4.1 fF lighter, so the repair read +17.2 ps on a path it never changed, which the routed layout gave back at -1.2 ps. The Vt swap stage after the second round (`fcf0852`) closes what is left with Vt swaps timed on the extracted parasitics, which change no wire; on the first round's result one swap took setup at SS from -1.2 to +8.2 ps, and on the second round's result it had nothing to do. Its sign-off failed only on `port_buffers`, since the eight `scan_out` ports met their chains' last flops with no buffer between, and on a stale pending row. `483664e` gives each such port a buffer of its own at the scan stitch.

The fourth closure run (runs/fourth_closure_run.rst) took the flow with those buffers from the floorplan to sign-off. Two changes to the ECO came before its ECO stage. A round whose starting layout already meets setup and hold by 1 ps at every corner, with no slew or capacitance miss and no late port register, now changes nothing and does not run the router (`34524a7`), and Vt swaps now follow each round (`d7fcd1f`). Its first round repaired setup at SS from -2.8 to +10.5 ps, and the rerouted result read +4.0 ps with hold at FF +4.4 ps. The second round and both Vt swap stages therefore kept that layout, and the ECO took 114 minutes, where the two full rounds of the third closure run had taken about three hours. Sign-off read the same +4.0 and +4.4 ps.

The fifth closure run (runs/fifth_closure_run.rst) ran the changed ECO on the fourth closure run's routed database. The lost hold came from one clock net: the first round had rerouted 59 clock nets only because their M1 or M2 shapes lay over a new cell, and one sink's clock wire grew from 4.9 to 9.3 ps. The repair now legalizes its cells with the clock nets' low shapes as placement blockages, so no clock net was rerouted, and hold at FF came out at +8.9 ps against +4.4 ps. The met rule now wants 7 ps of hold at every corner. The first kept-wire try stopped on DRT-1231 at a scan input that the repair had not touched, the second gave that net up as well and routed with every other wire kept, and sign-off passed with the new hold goal.

Other weaknesses that stay listed:

- One sign-off run on the second ECO round's layout reported 58 registers and outputs that differ from the synthesized netlist; `signoff run --only equiv` on the same files passed, and a comparison of the two rounds' databases found no change of function (runs/eco_rounds.rst). It is not explained.
- The ECO's repair on the second round's own result stopped with a segmentation fault in the resizer's first Vt swap (in `grt::GlobalRouter::addDirtyNet`), with and without the newer repair steps, so a third round was not run (runs/eco_rounds.rst).
- The ECO's repair times the nets it changes by placement estimates, which are off by about a fifth either way net by net (10th and 90th percentiles 0.78 and 1.21 of the extracted capacitance, within 3.5% in sum; `flow/scripts/estimate_error.tcl` on the third closure run). Since it repairs the paths that read worst, those it leaves near its margin are the ones whose nets read light, so its 10 ps margin is largely spent by its own rerouting (runs/third_closure_run.rst); the Vt swap stage stands behind it, but a miss that no Vt swap can close would stay after the second round.
- The ECO's router sweeps the whole block for about 80 minutes to route some 1,500 nets, with more processor time (about 14 core-hours in the fourth closure run) than the whole detailed route took (about 13). It took 79 minutes at 14 threads in the fourth closure run against 78 at 12 in the third. Its kept-wire tries have stopped on DRT-1231 about an hour in, on pins of cells that the repair had not touched, both with and without every scan enable net routed anew; the cause is not known, so a round can take two such tries and a routing of the whole block on its guides. In the tree repair run the first try stopped in both rounds (on scan inputs of fill unpacker flops, one of them the same pin as in the port repair run), and the route step now makes one kept-wire try before routing every signal net on its guides.
- `make signoff` runs the own checks in a sub-make that does not carry make's `-o` options, so a build folder whose earlier stages are older than the flow rebuilds them there.
- Setup at SS is +5.9 ps in the signed-off layout of the tree repair run, little for a chip to take (doc/integration.rst, Timing margins). Each of its ECO rounds routed every signal net again on its guides after a kept-wire try stopped on DRT-1231, which took setup at SS from the repair's +11.1 and +10.0 ps to -14.8 and -7.0 ps; Vt swaps, which keep every wire, took it back each time, and the met rule keeps any layout that meets setup by 1 ps.
- A whole build from an empty folder takes about four and a half hours when the ECO routes once (detailed routing took 1 hour 24 minutes at fourteen threads in the build of `d5c63f5`, runs/repeatability.rst), plus about an hour when a kept-wire try stops on DRT-1231 as in the fifth closure run. A release also needs `signoff run --release`, a second whole sign-off of about 55 minutes, and the views, about 20 minutes.
- With two beats of a full queue held (for example both beats of a 9-dword record), `spill_ready` stays low for every queue. The ports do not show a full ring, so the interface leaves this case to the queue fabric, and no bench run builds it (runs/bench.rst, doc/design_review.rst S1).
- While one beat waits on a full ring, the other queues get one beat every two cycles (S2).
- The bench took 30.0 s of RTL simulation in the fourth closure run (20.4 s in the third), of the 40 s that sign-off allows; 10.3 s at `d164535` with five checks at once on an otherwise lightly loaded machine.
- In the seed sweep of `d164535` (`make sweep`, seeds 1 to 70 of every run) 769 of 770 runs pass. Fullpage seed 41 fails with "spill port lost 7 cycles with 56, 24, 40 and 52-dword records": in that run's second part, launches ask for records in open pages and force short pages, each holding a tracker entry for the full 511 cycles, so the run's premise of full pages does not hold there. The RTL before the port repairs passed seeds 1 to 120 of that run. Not fixed.
- One-record launches of eight beats that change queue at every launch hold one beat per cycle only while R beats arrive within 20 cycles of AR (0.999 at 24 cycles, 0.966 to 0.974 at 28 for 57 to 63-dword records), and launches of fewer than eight beats can fall below one beat per cycle (0.928 for one-record launches of 40 dwords at 8 cycles, 0.937 for 50-dword records at 32 cycles, in a rate trial of the eight-launch, eight-burst look-ahead), which the plan does not claim.
- The hand-off timing models' clock-to-output tables are now flat timing's own arrivals at each table load (the SS model the latest, the FF model, the hold view, the earliest), so `make views-check` confirms how they were written and are read rather than comparing an independent model; the setup and hold constraint arcs still come from `write_timing_model` and agree with flat timing to 0.01 ps (doc/handoff.rst, on the fourth closure run's database).
- The four-state reset simulation (`make xcheck`) runs on the gate-level netlist, because Icarus 13 stops with an internal assertion on fill staging's RTL. It runs both release orders, and in the core-first order it sets the 48 flops of the APB side's power-up request and the core's acknowledge to 0 and to 1 in four cases, whose unknown is simulation pessimism (tests/xcheck/README.rst).
- CI time depends on the machine: `.ci/run` took 26 minutes on a clean clone of `e099859` with an empty HOME, against the 20 aimed at, and `make ci` 14 minutes on a clean clone of `bfab378` on a faster machine. Its long pole is the early sign-off after placement (about 16 and 8 minutes), most of it one single-threaded constraint audit of shift mode.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs `signoff run signoff/rpe.toml --only lock,design,bench,coverage,mutants` beside synthesis, floorplan and placement, and then four checks of the placed database side by side: `signoff run --early`, the floorplan and scan check, its self-test and the IR estimate at placement. On a clean clone of `e099859` with an empty HOME and nothing else running, `.ci/run` passed in 26 minutes (1,563 s), against the 20 minutes aimed at (31 minutes at `f0e7c25` beside two timing-model sessions). On a faster machine `make ci` passed in 14 minutes (840 s) on a clean clone of `bfab378` with an empty HOME, its early sign-off taking about 8 minutes after placement. Placement ends after about 12 minutes, and the early sign-off then takes about 16, most of them in one single-threaded constraint audit of shift mode, so running the checks side by side did not shorten CI.

Outside CI:

| target | what it does |
|---|---|
| `make gds` | every stage to the final database, netlist, SDC and GDS (`make synth floorplan place cts grt route eco final` stop earlier); about four and a half hours when the ECO routes once: about 40 minutes to global route at eight threads, detailed routing (1 hour 24 minutes at fourteen threads in the build of `d5c63f5`, against 1 hour 46 minutes at eight in the fourth closure run), and the ECO about two hours with its router at fourteen (a kept-wire try that stops on DRT-1231 adds about an hour) |
| `make signoff` | `make gds`, the whole `signoff run --record` into build/signoff/rpe (its figures go to runs/signoff.csv), then `make own-checks`, which also run after a sign-off FAIL; about an hour after the GDS (`SIGNOFF_JOBS`, 8 by default, sets sign-off's parallel jobs) |
| `make own-checks` | the checks that sign-off leaves to the project: IR drop scaled to 1.25 times peak, SLVT share, outline and utilization, clock insertion delay and skew per corner and mode, and slew at every clock-tree pin against the clock stage's 60 ps clock-path limit (it fails on a pin over it), the four-state reset simulation and the scan shift simulation; `make own-checks-selftest` feeds each one a bad input |
| `make scan-sim` | shift simulation through all eight scan chains of the final netlist, with cells modelled from Liberty (`make scan-sim-selftest` breaks the netlist first) |
| `make views` | hand-off views in build/views: GDS, LEF abstract, Liberty for SS (the setup view) and FF (the hold view, with the earliest clock-to-output arrivals), one session per corner, netlist, SPEF per corner, the integration SDC per mode and corner, the bump map and the IR report with its maps (doc/handoff.rst); `make views-check` compares each view with the design it came from, and `make views-check-selftest` feeds each check a bad input |
| `make eco` | the ECO stage on the routed database, in two rounds, each followed by Vt swaps: extraction; a scan shift mode session at the three corners, which pads every scan enable and scan data pin under 7 ps of hold with delay buffers to 10 ps; repair of late port register clocks, slew, setup (after giving back hold buffers that setup needs) and hold to 10 ps, on the extracted parasitics with placement estimates for the nets it changes, legalizing new and resized cells off every clock net's M1 and M2 shapes so that no clock net is rerouted for them; then routing of the changed nets while every other net keeps its wires, where a try that stops on a pin without an access point (DRT-1231) is followed by routing every signal net again on its guides, and from fresh global routes only if that fails; the round's report names the scope used; then Vt swaps on the round's extracted parasitics for the setup misses at SS (to a faster Vt) and hold under 7 ps at any corner (to a slower one), which keep every wire. A round whose starting layout already meets setup by 1 ps and hold by 7 ps at every corner in functional mode and hold by 7 ps in shift mode, with no slew or capacitance miss and no late port register, changes nothing |
| `make sweep` | every bench run for seeds 1 to 70 from one Verilator build, with a table of failing seeds |
| `make ir-picture` | maps of sign-off's IR drop per rail (runs/ir_vdd.png and runs/ir_vss.png are copies from the run above) |
| `make picture`, `make grid-picture` | the layout picture above and the grid picture of doc/plan.rst (doc/grid.png), from the final DEF and GDS |
| `make model` | the Murphi models (rumur) |
| `make outline bumps` | rederive the outline and the bump map from the measured area |

Every stage keeps a hash of its inputs and is redone only when their content changes.

Tools the project needs: `signoff` 1.6 (the project's sign-off; only SIGNOFF PASS counts as signed off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Tcl with tcllib, and rumur for `make model`.
