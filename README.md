# Pitohui-RPE

Pitohui-RPE is the record paging engine of one shader-engine cluster of a desktop GPU. When a work-graph node's on-chip record queue overflows, the engine packs the queue's records into 1 KB pages and writes each page with one AXI4 burst to a slot of that queue's ring in device memory. Launch intents then name the records that the consumer will launch next, and the engine reads their pages back and streams the records out, record aligned, before the consumer asks for them. Spill and fill each run at one 256-bit beat per cycle at the same time. The block is SystemVerilog, about 71,000 cells and ten SRAM macros, taken to layout in ASAP7 at 1.1 GHz with its power grid fed from the package bumps.

![routed rpe block](runs/layout.png)

The routed layout of the frozen RTL (`make picture`, flow of `33a784d`): the spill staging column left of centre, the fill staging column right of it, the descriptor and launch tables at the south of the centre band, and the M5 to M7 straps over the macros. M8 and M9 are hidden.

The documents are in doc/: the plan (doc/plan.rst), the ports and registers (doc/interface.rst), the integration notes, the review table and the Murphi models. runs/ keeps the table of flow runs and a record of each run that decided something.

## Status

The block is **not signed off**. The RTL was frozen at `TRACKER_DEPTH` = 16 with the outline derived from it at 54%: core 141.264 x 169.560 um, die 144.936 x 173.880 um. The frozen RTL was routed and run through the whole sign-off (runs/frozen_full_pass.rst), which passed the bench, coverage, equivalence, gate simulation, crossings, IR drop, DRC, LVS and the SDC checks, and missed setup by 35 ps at SS, hold by 12 ps at FF, port register skew (76 ps against 45 ps) and slew on one select net.

Since then the RTL has changed in six places, for five causes that the seed sweep and that run found (doc/plan.rst, Changes after freeze): a deadlock under back-pressure, lost spill cycles at B latency 511, fill staging that buffered nothing during a consumer stall, lost fill cycles at queue switches, and port inputs that reached clock-gate enables. The changed RTL passes the bench, coverage and mutants in sign-off and a sweep of 770 runs, and has been synthesized and placed in the frozen outline with the early sign-off passing. It has been through the clock tree and global route (below), but not routed or signed off yet, so the layout, timing, IR and power figures in the table still come from the frozen RTL.

The clock tree and the global-route stage were rebuilt for port register skew and tried on the frozen placement (runs/clock_tree_closure.rst, flow of `919c3d5`): port buffers and output registers at their pins, port-path clock gates cloned per cluster of registers, leaves balanced on global-route parasitics, and repairs with one corner a session. At global route that layout reads setup +0.5 ps at SS, hold +8.9 ps at FF and +16.2 ps at TT, no pin over slew, and port register skew of 19.1 ps at SS. On the frozen layout global route read the skew 20 ps lower than sign-off did, so these figures wait for a routed layout. The flow's final timing now runs one corner a session and gives sign-off's own figures on the frozen layout (runs/eco_stage.rst). The changed RTL with that tree (flow of `e7f832f`) reads setup -13.9 ps at SS at global route, at the W data registers whose D input now carries the `axi_wready` select, hold +2.7 ps at TT and +7.9 ps at FF, no pin over slew, and port register skew of 46.0 ps at SS, 0.5 ps over the bar.

Figures: bench, coverage and mutants of the changed RTL from `signoff run --only lock,design,bench,coverage,mutants` on the bench of `85c5e4d` (RTL of `e4bc59a`, unchanged since); synthesis and placement of the changed RTL from `make ci` on a clean checkout of `10977cd`; layout, sign-off and own-check figures from the routed layout of the frozen RTL (flow of `33a784d`) and its whole sign-off run with `make signoff` at `ce7343c` (runs/signoff.csv).

| target | specification | measured | state |
|---|---|---|---|
| spill throughput | 1.0 beats per cycle | 1.000 (workload, seeds 1 and 57), 1.000 with full pages at B latency 511 (seeds 1, 21, 33, 34, 36 and 57) | met in the bench |
| fill throughput | 1.0 beats per cycle | 1.000 (workload), 1.000 over launches that change queue at every launch | met in the bench |
| fill latency | at most 6 cycles | 6, worst counted R beat of the latency run, with fill staging filled to 128 lines in a 400-cycle consumer stall | met in the bench |
| tracker depth | 16 to 64, from trial synthesis | 16 (66,191 cells; 70,368 at 32, 77,502 at 64 at `fbd7e48`) | set |
| cells | about 50,000 planned, ceiling 100,000 | 71,268 synthesized (68,208 at freeze), 13,142 flops | over the plan at every depth |
| timing, both modes, SS and FF, 5% OCV | slack >= 0 | frozen layout, func: setup SS -30.6 ps (`axi_wready` to the writeback's data clock gate, removed in the changed RTL), output setup SS -35.4 ps (`axi_wdata[227]`), hold FF -12.3 ps (265 spill input endpoints), hold TT -1.3 ps; shift: setup +598 ps, hold +1.6 ps at FF | **open** |
| port register skew | 5% of the period (45.5 ps) | frozen layout: 76.3 ps at SS, 53.2 ps at FF; rebuilt tree on the frozen placement at global route: 19.1 ps at SS, 14.0 at TT, 11.5 at FF (not routed) | **open** |
| slew | 0.32 ns | frozen layout: 49 pins at 0.390 ns on the fill unpacker's rotate select | **open** |
| static IR drop at 1.25 x peak | under 3% (19 mV) per rail | frozen layout: VDD 13.75 mV (2.18%), VSS 11.88 mV (1.89%) (`make ir-scaled` on sign-off's 11.0 and 9.5 mV at 1.0 x) | met |
| SLVT share | at most 35% of cells | frozen layout: 4.1% of 79,990 final cells (`make slvt-share`) | met |
| outline | height 1.2 x width at 54%, fixed at freeze | die 144.936 x 173.880 um (25,201.5 um2), core ratio 1.2003, 54.19% at freeze; the changed RTL fills it to 56.39% at the floorplan | frozen; utilization **open** |
| power | peak about 55 mW | frozen layout: 49.5 mW on the workload at SS | recorded |
| coverage | 90% of lines and branches | 99.74% lines, 99.48% branches | met |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 18 of 20 in control; six survivors that no legal input can show, each argued in runs/mutants.rst | met |

Open items, each with its figure and cause, are in signoff/pending. The sign-off command has not given SIGNOFF PASS at any level. Other weaknesses that stay listed:

- With two beats of a full queue held (for example both beats of a 9-dword record), `spill_ready` stays low for every queue. The ports do not show a full ring, so the interface leaves this case to the queue fabric, and no bench run builds it (runs/bench.rst, doc/design_review.rst S1).
- While one beat waits on a full ring, the other queues get one beat every two cycles (S2).
- The rebuilt flow stores the inverse of each of the 318 output registers moved to their pins, so that QN drives the port buffer directly. Sign-off's equivalence check has not yet run on a netlist with these registers.
- The bench takes 31 s of simulation of the 40 s that sign-off allows.
- The ECO stage (`make eco`) repairs setup, hold and slew on the routed database, but its detailed route has not ended clean yet, so `make final` still starts from the routed database (runs/eco_stage.rst).
- The hand-off views' Liberty models miss the clock-to-output arcs of ports whose buffer sits far from the pin by up to 47 ps at SS (`make views-check`, doc/handoff.rst).
- The four-state reset simulation (`make xcheck`) runs on the gate-level netlist, because Icarus 13 stops with an internal assertion on fill staging's RTL. It runs both release orders, and in the core-first order it sets the 48 flops of the APB side's power-up request and the core's acknowledge to 0 and to 1 in four cases, whose unknown is simulation pessimism (tests/xcheck/README.rst).
- `make ci` took 38 minutes on a clean checkout of `e4441e1` on a loaded machine, against the 20 aimed at. Timing-driven global placement alone takes about 17 minutes (a trial without timing-driven placement took one minute but left -55 ps), and the early sign-off about 13.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs `signoff run signoff/rpe.toml --only lock,design,bench,coverage,mutants`, synthesis, floorplan and placement, `signoff run --early` on the placed database, the floorplan and scan check with its self-test, and the IR estimate at placement. On a clean checkout `make ci` took 38 minutes at `e4441e1`, most of it placement and the early constraint checks, against the 20 minutes aimed at.

Outside CI:

| target | what it does |
|---|---|
| `make gds` | every stage to the final database, netlist, SDC and GDS (`make synth floorplan place cts grt route final` stop earlier); about three hours at eight threads |
| `make signoff` | `make gds`, the whole `signoff run --record` into build/signoff/rpe (its figures go to runs/signoff.csv), then `make own-checks`, which also run after a sign-off FAIL; about an hour after the GDS |
| `make own-checks` | the checks that sign-off leaves to the project: IR drop scaled to 1.25 times peak, SLVT share, outline and utilization, clock insertion delay, skew and slew per corner and mode, the four-state reset simulation and the scan shift simulation; `make own-checks-selftest` feeds each one a bad input |
| `make scan-sim` | shift simulation through all eight scan chains of the final netlist, with cells modelled from Liberty (`make scan-sim-selftest` breaks the netlist first) |
| `make views` | hand-off views in build/views: GDS, LEF abstract, Liberty for SS and FF (one session per corner), netlist, SPEF per corner, the integration SDC per mode and corner, the bump map and the IR report with its maps (doc/handoff.rst); `make views-check` compares each view with the design it came from, and `make views-check-selftest` feeds each check a bad input |
| `make eco` | the ECO stage on the routed database (its routing is still open, see above) |
| `make sweep` | every bench run for seeds 1 to 70 from one Verilator build, with a table of failing seeds |
| `make ir-picture` | maps of sign-off's IR drop per rail (runs/ir_vdd.png and runs/ir_vss.png are copies from the run above) |
| `make model` | the Murphi models (rumur) |
| `make outline bumps` | rederive the outline and the bump map from the measured area |

Every stage keeps a hash of its inputs and is redone only when their content changes.

Tools the project needs: `signoff` 1.6 (the project's sign-off; only SIGNOFF PASS counts as signed off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Tcl with tcllib, and rumur for `make model`.
