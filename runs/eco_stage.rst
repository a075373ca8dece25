=============================================
ECO stage on the routed layout, final timing
=============================================

This run had two aims: to make the flow's final timing read what sign-off
reads, and to add a stage between route and final that repairs slew, setup
and hold on the routed database and reroutes only the nets it changes. All
runs started from the frozen layout's ``route.odb`` and ``final.odb`` at
``2f833ba``, with at most 4 threads for OpenROAD.

The final timing now agrees with sign-off to the picosecond. The ECO's repair
works, but its routing does not end clean yet, so ``make final`` still starts
from ``route.odb``. The figures below come from ``cd11566``'s scripts, which
differ from the ones that ran only in comments and in one setting that
changed nothing (the via resistances, set again to the values already in
the database).

Final timing
============

The old final report timed SS and FF in one session, and read the SDC, whose
port budgets count from the clock arrivals, while the parasitics were still
estimated from placement. Sign-off times one corner a session and reads the
SPEF first. On the frozen layout the old report read setup -55.9 ps at SS and
hold +1.6 ps at FF, while sign-off read -35.4 ps and -12.3 ps. We did not
measure which of the two differences caused how much.

``flow/rpe/final.tcl`` now extracts the SPEF as before. Then ``make final``
runs one session for each mode and corner (SS, TT, FF), reading that corner's
Liberty, the SPEF, the mode's SDC and the SPEF again, as sign-off does. The
cut layers already carry the platform's via resistances in the database
(V1 to V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 6.3), the same values
sign-off sets before its own extraction.

On the frozen ``final.odb``, the flow's figures and sign-off's are the same:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, flow (ps)
     - setup, sign-off (ps)
     - hold, flow (ps)
     - hold, sign-off (ps)
     - slew pins over, flow
   * - func SS
     - -35.4
     - -35.4
     - +20.9
     - +20.9
     - 49
   * - func TT
     - +93.3
     - +93.3
     - -1.3
     - -1.3
     - 39
   * - func FF
     - +155.5
     - +155.5
     - -12.3 (265 endpoints, -1.29 ns in all)
     - -12.3 (265 endpoints, -1.29 ns in all)
     - 39
   * - shift SS
     - +598.5
     - +598.5
     - +34.2
     - +34.2
     - 49
   * - shift TT
     - +703.2
     - +703.2
     - +13.9
     - +13.9
     - 39
   * - shift FF
     - +759.4
     - +759.4
     - +1.6
     - +1.6
     - 39

The slew counts match the ones sign-off lists for the same layout (49 pins
at SS, 39 at TT and FF). ``make -j4 THREADS=1 -o build/rpe/route.odb final``
at ``cd11566`` took 6 min 36 s and gave the same figures. The ``-o`` keeps
make from routing again, since ``THREADS`` is part of the stage hashes.

ECO recipe
==========

``make eco`` runs ``flow/rpe/eco.tcl`` three times (``ECO_STEP``):

1. ``extract`` writes ``route.spef`` from ``route.odb``. It has a session of
   its own because extraction drops the router's patches from the database.
2. ``repair`` loads SS, TT and FF in one session, reads the SPEF for each
   corner, and runs ``repair_design -slew_margin 20``, then setup repair by
   sizing, Vt swap and pin swap (no buffer removal, which crashes on a
   routed database, and no cloning), then hold repair with a 10 ps margin.
   One session is used because hold buffers at FF and TT must not break setup
   at SS. The SDC has no generated clock, and every port budget has a
   reference pin at its own corner, so the corners do not mix.
   Cells that the repair did not touch are set LOCKED for
   ``detailed_placement`` and get their status back after it. The wires go
   from every net whose pins changed or whose cells moved, resized cells
   included, while a Vt swap keeps its wires. In the trials below, new and
   changed cells got the pin access of an unchanged cell of the same master,
   orientation and track offsets. A plain ``global_route`` then gives the
   nets without wires their guides, and the step writes
   ``eco_repaired.odb``.
3. ``route`` took, in the trials below, every other net without a port from
   the router: its pins were disconnected, its wire detached, and where the
   changed nets' guides ran, its shapes became obstructions. After
   ``detailed_route`` the pins and wires were put back, then filler and
   ``global_connect``. The step has since changed (Routing with kept
   wires).

Repair
======

The three-corner session read the frozen layout within 0.4 ps of sign-off
(setup SS -35.2 ps, hold TT -1.7 ps, hold FF -12.6 ps). The repair step took
8.5 minutes and the extraction 40 s::

    [INFO RSZ-0034] Found 47 slew violations.
    [INFO RSZ-0039] Resized 9 instances.
    [INFO RSZ-0038] Inserted 24 buffers in 41 nets.
    [INFO RSZ-0051] Resized 19 instances: 9 up, 0 up match, 0 down, 10 VT
    [INFO RSZ-0043] Swapped pins on 5 instances.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 783 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 767 hold buffers.

.. list-table:: Worst slack before and after the repair, before rerouting
   :header-rows: 1

   * - figure
     - before (ps)
     - after (ps)
   * - setup SS
     - -35.2
     - -30.7
   * - hold SS
     - +21.1
     - +34.2
   * - hold TT
     - -1.7
     - +21.5
   * - hold FF
     - -12.6
     - +10.0
   * - slew violations
     - 49
     - 6

The "after" figures keep the extracted parasitics of the old nets and have
none for the new ones, so they are optimistic. The output path to
``axi_wdata[227]`` was repaired. The input path from ``axi_wready`` to the
writeback's data clock gate (ENA) stays at -30.7 ps, because its cause is the
gate's early clock, which sizing cannot move. Legalization moved 808 new and
resized cells, by 6.5 um at most, and ``check_placement`` found nothing.
1,638 nets lost their wires, and global routing of those took 78 s.

Routing
=======

The routing does not end clean. The route step ran for 57 minutes before it
was stopped in the router's 12th iteration, 93 violations short of clean:

.. list-table::
   :header-rows: 1

   * - part
     - time
     - result
   * - pin access, whole block
     - 8 min 28 s
     - needed for 2 cells that had no class peer
   * - iteration 0
     - 19 min 13 s
     - 1,692 violations, 26.9 GB peak
   * - iteration 1
     - 17 min 20 s
     - 322
   * - iteration 2
     - 2 min 20 s
     - 256
   * - iterations 3 to 10
     - 8 min
     - 111, 105, 105, 105, 105, 94, 94, 93

The violations at iteration 10::

    Viol/Layer          M2     M3
    EOL                  2      0
    Metal Spacing       12      1
    Short               36      0
    eolKeepOut          42      0

The router cannot move the obstructions. In ``eco_repaired.odb``, 513 of the
808 new and resized cells lie under M1 or M2 shapes of 594 nets that keep
their wires, so we expect the M2 shorts and keep-outs to sit there. The
markers themselves were not written, since the run was stopped, so this is
not confirmed. The next step is to reroute those 594 nets as well.

How we got there:

- A plain ``detailed_route`` on the routed database sweeps the whole block
  in its first three iterations, with every net that has wires in each
  worker. With 4 changed nets it reached 10% of the first iteration after
  4 min 56 s at 4 threads, which is about 50 minutes for the iteration.
- Making the kept nets special, with their shapes as special wiring, failed
  at once with ``DRT-0053 updateGCWorker cannot find frNet in DRWorker``
  and grew to 42 GB. Giving them the POWER type changed nothing.
- Disconnecting a port from its net crashes the router
  (``TopLayerBTermHandler::processBTermsAboveTopLayer``), so the 1,347 nets
  with ports keep their routes and stay in the sweep.
- With the kept nets taken out and their shapes within two gcells of the
  changed guides as obstructions, one inserted buffer and one Vt swap routed
  clean in 14 min 46 s (53,396 obstructions, 11.2 GB, 27 violations after
  the first iteration and none after the second). For the full ECO the same
  margin made 1.45 million obstructions, and the router passed 32 GB and was
  stopped, so the margin is now zero (697,913 obstructions, 27.9 GB).
- ``global_route -start_incremental`` and ``-end_incremental`` around
  ``insert_buffer`` gave the new net a guide that missed the moved load pin
  (``DRT-0218 Guide is not connected to design``). A plain ``global_route``
  after the wires are gone routes only the nets without wires.
- ``swapMaster`` keeps the old master's pin access index and access points,
  and a new cell has none that fits. ``detailed_route -no_pin_access`` then
  stops in ``GuideProcessor::coverPins`` or with ``DRT-0218``. The ECO
  therefore copies the access of a class peer, uses another Vt of the same
  layout as a stand-in where the own Vt has no peer, and leaves the rest to
  the router's pin access on the whole block.

Open
====

- The ECO's routing ends with violations, so there is no ``eco.odb``. The
  final stage still reads ``route.odb``, and no final timing or sign-off run
  exists for a repaired layout.
- The setup miss into the writeback's data clock gate stays, as explained
  above.
- The repair's figures are not on extracted parasitics of the new nets.
- Wires of kept nets more than the guides' own gcells away from a changed
  net are hidden from the router. A route that strays there is not checked
  by the router, only by sign-off's routing and DRC checks.
- The whole ECO took about 66 minutes (40 s, 8.5 min, then 57 min of
  routing before it was stopped), against a budget of well under an hour.
  The routing alone needs the two sweeps of the first iterations (36 min)
  and, while any cell lacks a class peer, the pin access of the whole block.

Kept nets over new cells
========================

The repair step now also takes the wires from every net whose M1 or M2
shapes, or V1 vias, cross a new or moved cell, since the router cannot move
a kept wire that shorts a new cell. On the frozen layout that adds 916 nets
(2,554 to reroute in all, against 1,638 before), and on the release run's
routed layout 566 (1,289 in all).

The repair step alone, on the release run's ``route.odb`` with its own
extraction, at four threads:

.. list-table::
   :header-rows: 1

   * - figure, routed parasitics of the old nets
     - before (ps)
     - after (ps)
   * - setup SS
     - -56.0
     - +6.0
   * - hold TT
     - +13.1
     - +15.7
   * - hold FF
     - +0.4
     - +10.0
   * - slew violations
     - 4
     - 0

It inserted 359 cells and swapped 29 Vt. The session with all three corners
loaded reads setup at SS 9 ps worse than sign-off (-47.0 ps) on the same
layout. With the larger set of rerouted nets, the guides' gcells give about
1.44 million obstructions on the frozen layout. The first two routing tries, one
on each layout, ran beside a sign-off run under a guard that stops the
router when less than 4 to 5 GB of memory is left, and both were stopped
before the router's first iteration ended. A third try on the release
layout, with only CI beside it, set 82,018 nets aside behind 1,290,979
obstructions and held 38 GB after 40 minutes without ending its first
iteration, and was stopped. The obstructions are now the limit: the next
step is to hide only the kept nets' shapes near the rerouted guides on the
layers those guides use, or to give the router every net with the guides
kept.

Routing with kept wires
=======================

The obstructions are gone. The repair step still takes the wires from every
changed net and from every net whose M1 or M2 shapes cross a new or moved
cell, and routes them globally. The route step now hands the whole block to
``detailed_route``, which reads the remaining wires as routed. In its first
three iterations the router skips every net that came with wires (its
incremental mode), so only the changed nets are routed, and from the fourth
on it repairs markers as usual, which can rip up a kept net beside one. The
router runs its own pin access on the whole block, so the step no longer
copies access points between cells. It runs at a pinned 12 threads, since
it runs alone.

On the layout of the four-round flow (closure run, below) the repair step
inserted 492 cells, resized one and swapped 26 to another Vt, and took the
wires from 1,732 nets (746 of them for shapes over new or moved cells). The
first routing try read 83,635 nets with wires and 1,880 without:

.. list-table::
   :header-rows: 1

   * - part
     - time
     - result
   * - pin access, whole block
     - 5 min 24 s
     -
   * - iteration 0
     - 25 min 7 s
     - 5,031 violations, 28.6 GB peak
   * - iteration 1
     - 25 min 20 s
     - 936 violations, 29.9 GB peak
   * - iteration 2
     - stopped
     - ``[ERROR DRT-1231] Pin u_fill_unpacker.out_entry\[2\].data\[31\]_reg/SE does not have access point``

The pin belongs to a kept net (``net9899``, scan enable, 62 pins) on a cell
that the repair did not touch. The router went on for a minute and a half
after the message and grew to 43.6 GB, when the kernel stopped it for lack of
memory. Three single-corner timing sessions ran beside it at the time, so
whether the message alone would have stopped the step is not known.

``make eco`` now runs the route step up to three times. After a try that
stops with DRT-1231, the nets of the pins it names lose their wires too and
the step runs again. The second try, with ``net9899`` rerouted as well, read
5,028 violations after iteration 0 and 946 after iteration 1, and met the same
message in iteration 2 on another kept scan enable net:

::

    [ERROR DRT-1231] Pin u_desc_mgr.page_error\[225\]_reg/SE does not have access point

The step then ended with an error, about a minute and a half after the
message. Both pins are scan enable pins of SDFHx1 cells whose nets kept
their wires.
Each try needs about 55 minutes to reach iteration 2, so three tries do not
fit the time that a routing of the whole block takes (116 minutes). The next
step is either to reroute every scan enable net with the changed ones, on the
reading that the kept wires leave those pins no access point, or to route
every net again from the ECO's global routes.

Scan enable nets and the fallback
=================================

Pin access before routing, run alone on the repaired database of the
four-round layout (``pin_access``, then each instance pin's preferred access
points read back from the database), found an access point for every one of
the 288,579 pins, the two failing scan enable pins among them. The cells
beside the two pins were not new and had not moved: the nearest new cell to
the first lies two rows away, and none lies within 1 um of the second. The
message therefore does not come from the repair's placement but from the
router ripping up a kept net in its third iteration.

Both failing pins are scan enable pins, so the route step now takes the wires
of every scan enable net on its kept-wire try (``ECO_ROUTE_SCOPE=kept``): 209
of the 243 scan enable nets still had wires there. Their guides are the
global-route stage's, which the database keeps. On the same repaired
database this try read 2,089 nets to route and 83,426 with wires, at 12
threads:

.. list-table::
   :header-rows: 1

   * - part
     - time
     - result
   * - pin access, whole block
     - 5 min 28 s
     -
   * - iteration 0
     - 23 min 22 s
     - 8,381 violations
   * - iteration 1
     - 29 min 45 s
     - 1,183 violations, 30.4 GB peak
   * - iteration 2
     - 10 min 3 s
     - 948 violations
   * - iteration 3
     - 8 min 43 s
     - 13 violations
   * - iteration 4
     - 33 s
     - 0 violations
   * - whole router
     - 72 min 29 s
     - no DRT-1231

The session then ended with exit status 1 right after the router's
post-processing message. Its log holds nothing after that line, its standard
error had been discarded, the report file was created but left empty, and no
database was written, so the routing was lost and its timing was not read.
The same report code, run on the routed layout with the router left out,
wrote its report. It showed one fault of its own: ``dbWire getLength``
returns a pointer in Tcl, so every kept net counted as changed. The count now
compares the size of each kept net's wire data. The route step now writes the
routed database before any report, and renames it to the stage's result only
once every check has passed, and ``make eco`` keeps the router's standard
error in its own output.

On the routed layout of the second closure run the same try, now by ``make
eco`` at ``225cc0a``, routed 1,852 nets (218 of them scan enable nets) with
82,655 nets keeping their wires: pin access 7 minutes, then 7,620, 1,174,
896, 7 and 0 violations over 75 minutes at 12 threads, 30.4 GB at the peak,
and the step ended clean. The router changed the wires of 301 kept nets.

Should the kept-wire try stop with DRT-1231 again, ``make eco`` runs the
route step once more with ``ECO_ROUTE_SCOPE=all``: every signal net loses
its wires and is routed globally again with the global-route stage's layer
adjustments (the global router routes only nets without wires), then in
detail. The signal wires of a whole routing took 116 minutes at 8 threads.

Port register clocks in the ECO
===============================

The repair step first measures every port register's clock latency against
the mean clock arrival of all the clock's registers, at SS, TT and FF, with
the same measurement that the SDC's port budgets use. A port register later
than the mean by more than the bar less a margin, at any corner, is hung from
the input of its leaf buffer, one stage up the tree, if the arrival there
lies within the same band at every corner. A register right below a clock
gate stays where it is. The nets whose pins changed lose their wires like
the repair's; every other clock net keeps its wires, so the other registers
keep the latency that the extracted layout gives them. The global-route
stage left the AXI write valid register 47.2 ps late at SS, the worst of the
clock, below a leaf buffer that took 45 ps.

The first version used a margin of 8 ps (a band of 37.5 ps) and let at most
three registers join one net, in the order the registers were listed. On the
four-round layout, whose port registers lie up to 56.9 ps late, it moved 163
registers and left 945 over 37.5 ps, every one because three registers had
joined its leaf buffer's input already; that trial repair was not routed. On
the routed layout of the flow at ``111b4c0`` (second closure run) it moved
six and left 62, four of them over the bar: the AXI write side's buffer
count and read pointer registers, 48.8 to 49.8 ps late, below four leaf
buffers fed from one net that the two fill read pointer registers and the
write valid register had filled first. Every other register left lay within
41 ps. That repair's routing was stopped.

The step now takes the latest registers first, lets up to eight join one
net, and uses a margin of 3 ps (a band of 42.5 ps), which only those seven
registers exceeded there.
