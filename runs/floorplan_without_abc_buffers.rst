=================================
Floorplan without ABC's buffers
=================================

The outline was frozen at 54% of the synthesized area, and the RTL changes
after freeze (plan, Changes after freeze) raised the synthesized netlist from
68,208 to 70,652 cells, which filled the frozen core to 56.12% at the
floorplan, against 54% +-1. Of that netlist, 7,312 cells are buffers that
ABC's speed script inserts for its own load model (``abc.constr``: one
driving cell and a fixed load on every net). Placement's ``repair_design``
and ``repair_timing`` buffer the placed wires again in any case.

Change
======

``flow/rpe/floorplan.tcl`` removes those buffers (``remove_buffers``) right
after the scan swap, before the outline and the macros are placed, so the
floorplan holds the logic alone. ``make check-outline`` now reads the cells of
``floorplan.odb`` in place of the synthesized netlist, which is what the
floorplan check in CI (``make check-floorplan``) already read. The synthesized
netlist, which equivalence and gate simulation read, is unchanged.

Measured on the second closure run's synthesized netlist, with the scan swap
and ``remove_buffers`` in one session: 70,642 cells (10,012.7 um2) before,
63,330 cells (9,478.7 um2) after. With 119.3 um2 of taps and 3,310.6 um2 of
macros over the core's 23,952.7 um2 that is 53.89%. ``make check-outline``
passes it, and fails the second closure run's floorplan, which kept the
buffers, at 56.12%.

Run to global route
===================

A clone of ``23212e8`` with the floorplan change (the same file as in
``1c92361``), seeded with the second closure run's library views and
synthesis, whose inputs are the same, so make reused them. Floorplan,
placement, clock tree and global route then ran by ``make`` at eight threads,
confined to three cores (``taskset``) beside the second ECO round of the
second closure run, so the times are not comparable with other runs.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - without ABC's buffers
     - second closure run
   * - floorplan
     - utilization (cells, taps and macros)
     - 53.89%
     - 56.12%
   * - placement
     - ``repair_design`` buffers
     - 3,175 in 514 nets (114 capacitance violations, 39 long wires)
     - 178 in 75 nets
   * - placement
     - worst setup, total negative (placement parasitics)
     - -2.8 ps, -16.1 ps
     - -3.0 ps, -4.1 ps
   * - clock tree
     - setup SS, one-corner session
     - -11.0 ps (166 endpoints)
     - -3.1 ps (8 endpoints)
   * - clock tree
     - port register skew SS / TT / FF
     - 62.4 / 44.6 / 34.8 ps
     - 74.7 / 54.2 / 42.7 ps
   * - global route
     - setup SS, one-corner session
     - +0.1 ps
     - -16.4 ps (39 endpoints)
   * - global route
     - hold FF, TT
     - +9.9 ps, +17.0 ps
     - +8.2 ps, +10.7 ps
   * - global route
     - port register skew SS / TT / FF
     - 46.7 / 37.0 / 31.1 ps (4 registers over 45.5 at SS)
     - 47.2 / 40.5 / 36.6 ps
   * - global route
     - overflow, wire length
     - none, 630,692 um
     - none, 660,164 um
   * - global route
     - cells after the stage's last legalization
     - 78,352
     - 81,869
   * - global route
     - clock pin slew
     - 53.3 ps
     - 54.1 ps

Both runs read slew and capacitance clean at every corner after global route.
The layout without ABC's buffers is smaller and meets setup at global route
where the second closure run missed by 16.4 ps, so the change was kept.

Detailed route and after
========================

Detailed route ran by ``make`` at ``0d4e72c``, whose route stage has the same
inputs as at the head: 0 router markers and 0 antenna violations after
123 minutes at eight threads, beside other runs (peak 26.5 GB; the second
closure run's took 106 minutes alone). A first start of it was stopped by the
kernel for lack of memory while a sign-off ran beside it, and was started
again from global route.

The ECO's first round at ``23f44cc`` stopped in its repair with EST-0104
(eco_rounds.rst); before that error the session had read, after the clock step
moved four fill unpacker registers one stage up the tree: setup SS -1.5 ps,
hold SS +26.7 ps, TT +13.0 ps, FF +4.1 ps, no pin over slew (three corners in
one session). The ECO at ``2984c1e`` then repaired it (three corners in one
session, on the extracted parasitics with placement estimates for the nets
it changed):

.. code-block:: text

   port registers hung one stage up the clock tree 4, late ones left 0
   hold buffers on setup paths under the margin 0, removed 0
   before: setup SS -1.5 ps, hold SS 26.7 ps, setup TT 137.1 ps, hold TT 13.0 ps, setup FF 191.4 ps, hold FF 4.1 ps, slew violations 0
   repaired, on the old parasitics: setup SS 10.4 ps, hold SS 27.7 ps, setup TT 137.1 ps, hold TT 19.9 ps, setup FF 191.4 ps, hold FF 10.0 ps, slew violations 0
   cells inserted 359, resized 2, Vt swapped 4, legalized 361
   nets to reroute 1283, 565 of them for their shapes over new or moved cells

That try's routing was stopped before it ended. The ECO's rounds, the Vt swap
stage and a whole sign-off of this layout followed in the third closure run
(third_closure_run.rst).
