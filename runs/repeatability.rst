====================================================
Repeatability: a clean build against the closure run
====================================================

A build of the whole flow from an empty build folder is reported to have
read setup at SS -4.7 ps on two endpoints at global route, where the fourth
closure run's record gives -5.1 ps on one (doc/design_review.rst, G7). We
built ``41ded4a`` from a clean checkout into an empty build folder on this
machine, at the flow's pinned eight threads, as far as global route, and
compared each stage's database with the fourth closure run's, which came
from the same stage inputs.

Stage by stage
==============

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Stage
     - Database
     - Compared with the fourth closure run
   * - synthesis
     - ``synth.v``
     - same bytes
   * - floorplan
     - ``floorplan.odb``
     - same bytes
   * - placement
     - ``place.odb``
     - same bytes, same report
   * - clock tree
     - ``cts.odb``
     - different bytes, same report; the log is the same line for line up
       to ``optimize_mirroring``, which mirrored 28,468 cells here and
       28,467 there (HPWL after 413,818.0 against 413,817.7 um)
   * - global route
     - ``grt.odb``
     - different: setup at SS -4.7 ps on two endpoints against -5.1 ps on
       one, hold at FF +8.7 against +9.2 ps, two port registers at the
       45.5 ps bar at SS against one, shift-mode hold at FF +9.7 against
       +10.0 ps after its repair

The clean build's global route gave exactly the figures reported for the
other machine's clean build, so the two runs are not machine effects. The
difference starts in the clock-tree stage.

Cause
=====

We ran the clock-tree stage twice more from the same placed database, with
a database written after each of its steps. Both runs were equal byte for
byte after the first legalization, the design repair, the tree, the second
legalization, the clock net repair, the setup repair, the hold repair and
the last legalization. After ``optimize_mirroring`` they differed: 28,469
and 28,468 cells mirrored, a third result beside the two above. The
database from the last legalization, read back from its file and mirrored
in a fresh session, gave the same database six times out of six, three at
one thread and three at eight, and that database equals the clean build's
clock tree. So ``optimize_mirroring`` depends on state that the earlier
steps of its session leave behind, and not on the thread count.

Fix
===

``optimize_mirroring`` now runs at the start of the global-route stage, on
the clock tree's database as read from its file. Two runs of the changed
clock-tree and global-route stages from the same placed database gave the
same ``cts.odb`` and the same ``grt.odb`` byte for byte, and that
``grt.odb`` equals the clean build's at ``41ded4a`` (the variant whose
mirroring matched the fresh session's), with the same report: setup at SS
-4.7 ps on two endpoints, hold at FF +8.7 ps.

A build from an empty folder
============================

The build of ``d5c63f5`` for release 1.1 ran ``make signoff`` from a clean
clone into an empty build folder. Its ``synth.v``, ``floorplan.odb`` and
``place.odb`` equal the fourth closure run's byte for byte, and its
``cts.odb`` and ``grt.odb`` equal those of the two runs above. So its
``grt.odb`` also equals the clean build's at ``41ded4a``, and three builds
from empty folders agree through global route.

Detailed routing then took 1 hour 24 minutes at fourteen threads (1 hour
46 minutes at eight in the fourth closure run), with 18,727, 1,638, 866,
13 and 0 violations after its iterations and a peak of 29.1 GB. The ECO's
first kept-wire try stopped on DRT-1231 at
``u_desc_mgr.rd_req_addr[9]_reg/D`` in the router's second iteration, the
pin at which the other machine's clean build of ``41ded4a`` stopped. The
second try, without that pin's net, stopped in the same iteration at
``u_fill_unpacker.out_entry[2].data[178]_reg/SI``, each try after about an
hour. The repair added or moved no cell within 8 um along the row and four
rows above or below either pin.
Both are data and scan pins of scan flops, and the kept-wire scope routes
every scan enable net again, so every flop's SE pin is routed beside its
other pins' kept wires. We suspect that, not the repair's new cells, of
leaving such pins without an access point when the router rips up their
nets in its second iteration.

Not checked: whether detailed routing, the ECO and the final stage repeat
byte for byte. No two runs of them from equal inputs have been compared.
