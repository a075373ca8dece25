===========================================================================
Closure run: the four-round flow routed, the ECO stage, port skew reference
===========================================================================

We took a clean clone of ``ee19824`` (the flow after release 1.0, with four
rounds of port leaf delay at global route) into a fresh build folder, seeded
with the release run's synthesis, floorplan, placement and clock tree. Those
stages' inputs had not changed, so make reused them, and the run redid global
route and detailed route. The ECO stage then ran on the routed database:
extraction, repair and the first routing try by ``make eco`` at ``03c5cf3``,
the second routing try at ``32cf492`` on the same repaired database. No
sign-off run was made on this layout.

The run found that the flow measured port register skew against another
reference than sign-off's, so the four-round balancing does not close the
sign-off item it aimed at. The ECO stage's repair reads setup +5.8 ps on the
routed parasitics, but its routing stopped twice in iteration 2 on a kept
scan enable pin without access point (ECO stage on the routed layout, final
timing: Routing with kept wires).

Flow
====

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup SS (ps)
     - hold FF (ps)
     - notes
   * - global route
     - 24 min
     - +0.2 (one corner a session)
     - +8.2
     - no pin over slew; shift hold FF -42.5 -> +10.0 ps
   * - detailed route
     - 116 min
     - -37.5
     - +0.1 (TT +4.0)
     - 19,528 violations after the first pass, then 2,010, 952, 10, 1, 1
       and 0; peak 27.0 GB; no pin over slew at any corner

The routed figures come from one openroad session per corner on
``route.odb`` with its extracted SPEF, read as the final stage reads them
(the SPEF, the SDC, the SPEF again). The worst setup path ends in the spill
packer's residue lanes (109 endpoints, -1.28 ns in all). The fill unpacker's
rotate select, which failed setup and slew in the release run, is not among
the misses.

Port skew reference
===================

Sign-off holds every port register to the mean clock arrival of all the
registers of its clock, the same reference that the port budgets count from
(``mean_clock_arrival``). The flow's reports and its balancing at global
route used the mean of the port registers alone. On the release layout the
two differ by 30 ps at SS:

.. list-table::
   :header-rows: 1

   * - layout, SS
     - mean clock arrival
     - port registers' own mean
     - worst against the own mean
     - worst against the mean clock arrival
   * - release run, final
     - 348.3 ps (sign-off: 348.3)
     - 378.6 ps
     - 44.3 ps (pass)
     - 57.6 ps (sign-off: 57.6 ps, 555 over)
   * - this run, routed
     - 349.5 ps
     - 386.4 ps
     - 21.7 ps (TT 16.2, FF 17.6)
     - 56.9 ps, 444 over

The port registers as a group sit about 37 ps after the mean of all
registers, and the four rounds of leaf delay, which raised their own mean by
16 ps, moved them further from sign-off's reference. ``9674a96`` makes the
flow's skew reports and the global-route balancing use the mean clock
arrival.

Global route against the mean clock arrival
===========================================

Three trials ran the global-route stage on this run's clock tree
(``cts.odb``), each in a build folder of its own. The figures are the
stage's one-corner sessions after its repairs. The mean clock arrival at SS
read 369.3 ps at global route in the second row, against 349.5 ps on this
run's routed layout, and the port registers move with it.

.. list-table::
   :header-rows: 1

   * - global-route stage
     - worst port register against the mean clock arrival, SS / TT / FF (ps)
     - over the bar at SS
     - setup SS, hold FF (ps)
   * - four rounds around the port registers' own mean (this run, ``ee19824``)
     - not read at global route; routed: 56.9 / not read / not read
     - 444 routed
     - +0.2, +8.2
   * - moves and leaf delay against the mean clock arrival (``9674a96``)
     - 47.2 / 40.5 / 36.6
     - 2
     - -16.4 (39 endpoints), +8.2
   * - as above, and late port leaves hung one level up
     - 136.4 / 86.4 / 60.0
     - 552
     - +0.2, +3.3
   * - as above, with the gate above the lifted leaves sized up to ICGx4
     - 48.8 / 32.1 / 23.1
     - 92
     - +0.2, +9.3

With the mean clock arrival as reference, 25 late branches moved above their
delay buffers and the leaf delay rounds delayed 59, 14 and 2 early leaves.
The late end is the third output entry of the fill unpacker, below the
second clone of its clock gate. That clone drives one buffer, which drives
eight leaf buffers. Hanging the leaves from the gate's output took that
buffer out of the path but left an ICGx1 driving eight leaf buffers, and
those registers went to 136 ps late. With the gate sized up to ICGx4, TT and
FF improved and the W valid register at the east end came in, but at SS the
same entry stayed 48.8 ps late, so the step was not kept. The committed
stage is the second row. None of the three was routed.

ECO repair
==========

The ECO stage's repair step ran on this run's ``route.odb`` (three corners in
one session, the extracted SPEF) and took 8 minutes:

.. list-table::
   :header-rows: 1

   * - figure, routed parasitics of the old nets
     - before (ps)
     - after (ps)
   * - setup SS
     - -37.5
     - +5.8
   * - hold TT
     - +6.0
     - +16.5
   * - hold FF
     - +0.9
     - +10.0
   * - slew violations
     - 0
     - 0

It inserted 492 cells (482 hold buffers and 10 slew buffers), resized one
and swapped 26 to another Vt, and took the wires from 1,732 nets, 746 of
them for shapes over new or moved cells. Its routing is recorded in the ECO
stage's record.

What was not run
================

No sign-off run was made on this layout, and no final stage, GDS or views.
The port skew at TT and FF against the mean clock arrival was not read on the
routed layout. The routed timing figures above are the flow's own sessions,
which equalled sign-off's on the release layout (release run, Flow).
