# Pitohui-RPE

Pitohui-RPE is the record paging engine of one shader-engine cluster of a desktop GPU. When a work-graph node's on-chip record queue overflows, the engine packs the queue's records into 1 KB pages and writes each page with one AXI4 burst to a slot of that queue's ring in device memory. Launch intents then name the records that the consumer will launch next, and the engine reads their pages back and streams the records out, record aligned, before the consumer asks for them. Spill and fill each run at one 256-bit beat per cycle at the same time. The block is SystemVerilog, about 68,000 cells and ten SRAM macros, taken to layout in ASAP7 at 1.1 GHz with its power grid fed from the package bumps.

![routed rpe block](runs/layout.png)

The routed layout of the frozen RTL (`make picture`, flow of `33a784d`): the spill staging column left of centre, the fill staging column right of it, the descriptor and launch tables at the south of the centre band, and the M5 to M7 straps over the macros. M8 and M9 are hidden.

The documents are in doc/: the plan (doc/plan.rst), the ports and registers (doc/interface.rst), the integration notes, the review table and the Murphi models. runs/ keeps the table of flow runs and a record of each run that decided something.

## Status

The block is **not signed off**. The RTL is frozen at `TRACKER_DEPTH` = 16 with the outline derived from it at 54%: core 141.264 x 169.560 um, die 144.936 x 173.880 um. The frozen RTL has been routed and run through the whole sign-off (runs/frozen_full_pass.rst). The bench, coverage, equivalence, gate simulation, crossings, IR drop, DRC, LVS and the SDC checks pass. Timing misses by 35 ps of setup at SS and 12 ps of hold at FF in functional mode, port register skew is 76 ps against 45 ps, 49 pins are over slew on one select net, and one mutant is short of the bar. Every miss stands in signoff/pending with its figure and cause. Shift mode passes at every corner.

Figures: the bench, coverage and mutants on the frozen RTL (`7cccd6b`, the same RTL as this commit); the layout, sign-off and own-check figures from the routed layout of the frozen RTL (flow of `33a784d`) and its whole sign-off run with `make signoff` at `ce7343c`, whose figures are in runs/signoff.csv.

| target | specification | measured | state |
|---|---|---|---|
| spill throughput | 1.0 beats per cycle | 1.000 (workload), 1.000 (full pages at B latency 511) | met in the bench |
| fill throughput | 1.0 beats per cycle | 1.000 (workload), 1.000 over one-record 63-dword launches | met in the bench |
| fill latency | at most 6 cycles | 6 (worst over 1,576 R beats, latency run) | met in the bench |
| tracker depth | 16 to 64, from trial synthesis | 16 (66,191 cells; 70,368 at 32, 77,502 at 64 at `fbd7e48`) | set |
| cells | about 50,000 planned, ceiling 100,000 | 68,208 synthesized at freeze, 12,180 flops | over the plan at every depth |
| timing, both modes, SS and FF, 5% OCV | slack >= 0 | func: setup SS -30.6 ps (`axi_wready` to the writeback's data clock gate), output setup SS -35.4 ps (`axi_wdata[227]`), hold FF -12.3 ps (265 spill input endpoints), hold TT -1.3 ps; shift: setup +598 ps, hold +1.6 ps at FF | **open** |
| port register skew | 5% of the period (45.5 ps) | 76.3 ps at SS, 53.2 ps at FF; gated branches clocked about 100 ps after free ones | **open** |
| static IR drop at 1.25 x peak | under 3% (19 mV) per rail | VDD 13.75 mV (2.18%), VSS 11.88 mV (1.89%) (`make ir-scaled` on sign-off's 11.0 and 9.5 mV at 1.0 x) | met |
| SLVT share | at most 35% of cells | 4.1% of 79,990 final cells (`make slvt-share`) | met |
| outline | height 1.2 x width at 54% | core 141.264 x 169.560 um (ratio 1.2003), 54.19% at synthesis, 58.94% routed | frozen |
| power | peak about 55 mW | 49.5 mW on the workload at SS | recorded |
| coverage | 90% of lines and branches | 99.88% lines, 99.36% branches (bench of `7cccd6b`) | met |
| mutants | 26 of 30, 14 of 20 in control | 25 of 30 and 18 of 20 on the frozen RTL; three survivors cannot change a port, and probes of the other two found no difference at the ports | **open** by one mutant |

Open items, each with its figure, are in signoff/pending. The sign-off command has not given SIGNOFF PASS at any level. The four-state reset simulation (`make xcheck`) runs on the gate-level netlist, because Icarus 13 stops with an internal assertion while it elaborates fill staging's RTL, and it releases the core reset just after the APB reset (tests/xcheck/README.rst says why). A seed sweep outside sign-off found a deadlock with back-pressure at seed 59 and lost cycles at a few other seeds, and one-record launches that switch between queues lose up to 15% of the fill cycles (runs/bench.rst).

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs `signoff run signoff/rpe.toml --only lock,design,bench,coverage,mutants`, synthesis, floorplan and placement, `signoff run --early` on the placed database, the floorplan and scan check with its self-test, and the IR estimate at placement. On a clean checkout `make ci` took 39 minutes at `fbd7e48`, most of it placement and the early constraint checks, against the 20 minutes aimed at.

Outside CI:

| target | what it does |
|---|---|
| `make gds` | every stage to the final database, netlist, SDC and GDS (`make synth floorplan place cts grt route final` stop earlier); about three hours at eight threads |
| `make signoff` | `make gds`, the whole `signoff run --record` into build/signoff/rpe (its figures go to runs/signoff.csv), then `make own-checks`, which also run after a sign-off FAIL; about an hour after the GDS |
| `make own-checks` | the checks that sign-off leaves to the project: IR drop scaled to 1.25 times peak, SLVT share, outline and utilization, clock insertion delay, skew and slew per corner and mode, the four-state reset simulation and the scan shift simulation; `make own-checks-selftest` feeds each one a bad input |
| `make scan-sim` | shift simulation through all eight scan chains of the final netlist, with cells modelled from Liberty (`make scan-sim-selftest` breaks the netlist first) |
| `make views` | hand-off views in build/views: GDS, LEF abstract, Liberty for SS and FF (one session per corner), netlist, SPEF, the SDC of both modes, the bump map and the IR report |
| `make ir-picture` | maps of sign-off's IR drop per rail (runs/ir_vdd.png and runs/ir_vss.png are copies from the run above) |
| `make model` | the Murphi models (rumur) |
| `make outline bumps` | rederive the outline and the bump map from the measured area |

Every stage keeps a hash of its inputs and is redone only when their content changes.

Tools the project needs: `signoff` 1.6 (the project's sign-off; only SIGNOFF PASS counts as signed off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Tcl with tcllib, and rumur for `make model`.
