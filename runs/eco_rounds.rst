================================================
ECO rounds: a second round, hold buffers, wires
================================================

The second closure run's ECO (one round, ``225cc0a``) left three misses on
its final layout: 58 pins over the slew limit on ``net9059``, whose wire its
rerouting had lengthened from 32.4 to 40.9 fF; setup at SS -4.5 ps from
``axi_wready`` into the AXI write data registers; and hold at FF -1.4 ps
into the descriptor table macro. Its repair had read the routed parasitics
and could not see what the rerouting of its own nets would do.

Second round
============

``23212e8`` makes the ECO two rounds. ``flow/rpe/eco.tcl`` takes the database
it starts from (``ECO_FROM``) and its own name (``ECO_NAME``), and the
Makefile runs extraction, repair and routing a second time on the first
round's ``eco.odb``, writing ``eco2.odb``, which the final stage reads.

It ran in the second closure run's build folder by ``make -o
build/rpe/eco.odb build/rpe/eco2.odb`` at ``23212e8``, so that the first
round's ``eco.odb`` (made at ``225cc0a``, whose ECO script differs only in
file names) was taken as built. The repair on the first round's extracted
parasitics, three corners in one session:

.. code-block:: text

   before: setup SS -3.6 ps, hold SS 19.5 ps, setup TT 93.6 ps, hold TT 13.8 ps, setup FF 142.7 ps, hold FF -1.4 ps, slew violations 58
   repaired, on the old parasitics: setup SS 1.5 ps, hold SS 24.3 ps, setup TT 95.7 ps, hold TT 16.8 ps, setup FF 142.4 ps, hold FF 10.0 ps, slew violations 31
   cells inserted 123, resized 5, Vt swapped 18, legalized 128
   nets to reroute 468, 213 of them for their shapes over new or moved cells
   routing scope kept: nets routed 847, nets with kept wires 83783, of which the router changed 241
   router violations 0

The slew repair inserted 3 buffers in 8 nets, the setup repair one buffer
and 27 resized cells (19 of them Vt swaps) and stopped with RSZ-0062 at
+1.5 ps, and the hold repair 119 buffers. The 31 slew violations after the
repair are ``net9059``'s remaining 37 loads: the session keeps the net's
extracted wire, of all 60 loads, after the repair has moved 23 of them to a
new buffer. Detailed routing took 72 minutes at 12 threads (its first
iteration alone 27 minutes, since every iteration sweeps the whole block),
peak 29.4 GB, with 5,715, 729, 490 and then 0 violations.

The final stage then ran at ``d6e166d`` (its script unchanged since
``23212e8``), one session a mode and corner on the final SPEF:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - slew, capacitance, fanout over
   * - func SS
     - -9.4 (9 endpoints, -26.2 in all)
     - +25.8
     - 0, 0, 0
   * - func TT
     - +95.5
     - +16.7
     - 0, 0, 0
   * - func FF
     - +144.2
     - +8.4
     - 0, 0, 0
   * - shift SS / TT / FF
     - +620.1 / +717.4 / +770.5
     - +25.8 / +18.5 / +8.4
     - 0, 0, 0

Slew and hold are met. The worst setup path is no longer the ``axi_wready``
input but the fill staging's tail pointer into its read-ahead registers
(``u_fill_staging.tail[41]_reg`` to ``u_fill_staging.ahead[1][28]_reg``),
through ``load_slew21881``, a buffer that this round's slew repair inserted
on a net of 51 loads. The repair timed that buffer's nets with no wire at all
(EST-0027: no estimated parasitics), so the path read better there than once
routed.

Hold buffers given back to setup
================================

The first round's hold repair had put two buffers on the ``axi_wready`` trunk,
ahead of every load (``hold20309`` and ``hold20310``, 67 ps at SS), for hold
at registers whose hold slack had since grown to +41 ps at FF. ``0d4e72c``
adds a step to the repair: a buffer named by the hold repair that lies on a
path under the setup margin at SS is tried out. Its loads join its input net;
if the worst hold slack through those loads stays at the hold margin (10 ps)
or more at every corner, the buffer and its output net go, else the loads
return. The joined net has no extracted wire in the session, so the try errs
on the side of hold.

On the first round's layout (the repair step alone, with ``ECO_NAME=probe``)
it kept ``hold20310`` (FF hold would be +0.8 ps without it) and removed
``hold20309`` (FF hold +32.0 ps without it) and ``hold21478`` (+15.1 ps).
The repair then left setup at SS at +9.2 ps on the old parasitics, where the
second round had stopped at +1.5 ps.

Placement estimates under the extracted parasitics
==================================================

``23f44cc`` runs ``estimate_parasitics -placement`` in the repair session
before the extracted parasitics are read. The SPEF replaces the estimate of
every net the layout holds, and a net that the repairs change or create is
estimated again from its pins' places. On the first round's layout the
figures before the repair were the same as without the estimates, and the
repair (with the hold buffer step) gave:

.. code-block:: text

   hold buffers on setup paths under the margin 3, removed 2
   before: setup SS -3.6 ps, hold SS 19.5 ps, setup TT 93.6 ps, hold TT 13.8 ps, setup FF 142.7 ps, hold FF -1.4 ps, slew violations 58
   repaired, on the old parasitics: setup SS 10.0 ps, hold SS 24.3 ps, setup TT 104.8 ps, hold TT 16.8 ps, setup FF 153.5 ps, hold FF 10.0 ps, slew violations 0
   cells inserted 113, resized 0, Vt swapped 5, legalized 113
   nets to reroute 409, 183 of them for their shapes over new or moved cells

That repair was not routed.

On the layout without ABC's buffers (floorplan_without_abc_buffers.rst) the
first round's repair at ``23f44cc`` stopped right after its clock step, which
had hung four fill unpacker registers (43.2 to 44.0 ps late at SS) one stage
up the tree: ``[ERROR EST-0104] inconsistent parasitics state``. The repairs
refuse to start while nets edited after the last estimate wait to be
estimated again. ``2984c1e`` therefore runs the hold buffer step before the
slew repair and estimates after both edits, reading the extracted parasitics
again over the estimates. The stopped session had read that layout, three
corners in one session, after the clock step and before any repair: setup SS
-1.5 ps, hold FF +4.1 ps, TT +13.0 ps, no pin over slew.

A third round that was not run
==============================

The repair step on the second round's ``eco2.odb`` stopped with a
segmentation fault in its first setup move, a Vt swap
(``odb::dbInst::swapMaster`` into ``grt::GRouteDbCbk::instItermsDirty`` and
``grt::GlobalRouter::addDirtyNet``), three times: with and without the
placement estimates, and with the hold buffer step left out. The same step
ran to its end on the first round's ``eco.odb`` with the same script. The
cause was not found, so a third round on that layout was not run. The
Makefile has two rounds.

Sign-off on the second round's layout
=====================================

A sign-off run on that layout (``make signoff`` at ``d6e166d``, sign-off at
three jobs) was stopped by the kernel for lack of memory after its timing
groups, while a detailed route ran beside it. It had read setup at SS
-9.4 ps in the functional mode and hold met at every corner in both modes
(FF +8.4 ps), as the flow's final timing did. Its own checks then tried to
rebuild the floorplan of the newer flow in the same build folder, since the
sub-make for the own checks does not carry make's ``-o`` options, and were
stopped; the floorplan, placement, clock tree and global route databases of
that folder are since the newer flow's, while its ECO and final databases
are still the second round's.

A second sign-off run on the same final files (``signoff run --record`` at
two jobs, started by hand at ``23f44cc``'s configuration with the pending
list of this record) reported ``equiv`` FAIL: 58 of 722 outputs and 58 of
13,142 registers' next states differ from the synthesized netlist (the AR
channel's address and length registers, the AW length registers and the
interrupt synchroniser, with their outputs). ``signoff run --only equiv`` on
the same files, run right after it into another folder, passed all 6 items
in 199 s. A comparison of the first and second rounds' databases, following
every input pin through buffers to its driver and comparing each cell's
function, found one difference: the inputs A and B of one OR3 swapped by the
setup repair (RSZ-0043), which does not change the function. The failing
comparison is therefore not explained; it ran while the machine was short of
memory. It is listed, and the next whole sign-off run will show whether it
comes back.

That second run was stopped by the kernel for lack of memory too, beside the
next layout's ECO routing, before it had ended. By then ``electrical``,
``parasitics``, ``corners``, ``power``, ``bench``, ``macros``, ``ir``,
``lock``, ``design``, ``size``, ``structure``, ``placement``, ``lvs``,
``crossings`` and ``grid`` had passed, ``slack`` was open on its pending row
(setup at SS only) and ``equiv`` had failed as above; ``coverage``,
``mutants``, ``gatesim``, ``rtl``, ``routing``, ``drc``, ``clocks``, ``sdc``,
``constrained``, ``exceptions`` and ``goals`` had not ended, so the port
register skew of that layout was not read.
