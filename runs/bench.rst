=========================================
Testbench throughput and the fill latency
=========================================

The testbench's sustained workload measures spill and fill beats per cycle,
and its latency run measures the worst fill latency over every R beat. These
runs decided four RTL changes. Figures are from ``signoff run
signoff/rpe.toml --only design,bench`` at each step.

Spill lost a cycle at each forced close
=======================================

The first full bench gave spill 0.998 beats per cycle in ``workload`` and
failed ``switch``::

    FAIL  bench  15 of 16 items passed
    fail run/test=switch: ... spill ends with 4 cycles lost

``spill_ready`` dropped for one cycle around every page that a launch forced
closed, because the packer refused the head beat in the cycle it closed its
queue. The packer now moves the residue to the tail-line buffer and lets
that beat start the queue's next page in the same cycle (commit
``59649ef``).

Fill waited for B responses
===========================

Fill stayed at 0.965. A launch closed an open page only when the prefetch
walk reached that launch, 650 to 1,000 cycles after it arrived, and the read
then waited at the tracker for the page's B response in stretches of 48 to
107 cycles. The descriptor manager now keeps, per queue, the record count
that accepted launches have asked for and closes the open page as soon as
those records are all in (commit ``9a89b74``). The same commit holds a
queue's beats while a configuration write of that queue is checked, which
closes the race that the pipeline model found.

One-record launches
===================

The second-review case R5 added 40 launches of one 63-dword record each to
the latency run. Every line is read once (315 R beats for 315 lines), but
fill delivered 328 beats in 504 cycles, 0.650 per cycle. Each launch switch
cost about 4.4 cycles in three places: the descriptor manager's walk (11
cycles a launch), the fill staging planner (two cycles at each switch) and
the unpacker (one cycle to load the held line into its window). Commit
``8606e53`` frees the head launch when its last burst issues, which brings
the walk to 8 cycles and the run to 0.820. The planner and unpacker cycles
remain, and the run still fails::

    ERROR cycle 11702: fill port lost 70 cycles over 63-dword launches with R at full rate

The unpacker's held-line load is also what leaves six single idle cycles in
the workload window, so fill reads 0.998 there.

.. list-table::
   :header-rows: 1

   * - figure
     - first bench
     - after ``59649ef``
     - after ``9a89b74``
     - after ``8606e53``
   * - workload spill beats per cycle
     - 0.998
     - 1.000
     - 1.000
     - 1.000
   * - workload fill beats per cycle
     - 0.966
     - 0.965
     - 0.998
     - 0.998
   * - fullpage spill beats per cycle
     - 1.000
     - 1.000
     - 1.000
     - 1.000
   * - worst fill latency, cycles
     - 6
     - 6
     - 6
     - 6
   * - one-record launches, fill beats per cycle
     - not in the bench
     - not in the bench
     - 0.650
     - 0.820

The fullpage run changed with the tracker depth: at 16 entries it runs at a
B latency of 511 cycles, with 56, 24, 40 and 52-dword records in a second
phase, and spill holds 1.000.

Still open: the one-record launch rate and the workload's fill goal, both in
the pending list. Mutants cannot run while a run fails with no mutant on.
The last mutant score, on the RTL before the fill timing fixes, was 22 of 30
over all modules (85% needed) and 18 of 20 in control logic.

Launch look-ahead
=================

Each launch switch cost three cycles: two in the fill planner, which worked
out the next launch only after the current one ended, and one in the unpacker,
which loaded a held line into its window. The descriptor walk was also slow
for this case, at about 9.7 cycles per launch against 8 fill beats. The
planner and the walk now prepare the next launch while the current one is
read, and the unpacker has a second window register that holds another
queue's line or swaps in the line that ended the last launch. The bench now
also fails when the workload loses a fill or spill cycle in its window.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - workload fill beats per cycle
     - 0.998
     - 1.000 (4,693 beats in 4,693 cycles)
   * - one-record launches, fill beats per cycle
     - 0.820
     - 1.000 (320 beats in 320 cycles)
   * - worst fill latency, cycles
     - 6
     - 6 (1,576 R beats)
   * - line coverage, all runs
     - not measured
     - 99.88%
   * - branch coverage, all runs
     - not measured
     - 99.36%

While working on the planner we also found that the head beat cut off by a
split grant was never counted in the R acceptance horizon. Under a consumer
stall that gave a fill latency of 7 cycles on the old RTL with ``+seed=55``.
The grant now adds that cycle.

A sweep of seeds 1 to 70, run outside sign-off, which uses seed 1 (and seed 2
for back-pressure), found three weaknesses that are still open:

* workload, seed 57: one fill cycle is lost where the spare window held
  another queue's line.
* fullpage, seeds 21, 33, 34, 36 and 57: the spill side loses cycles. The RTL
  before the look-ahead failed on a similar set (21, 32, 33, 34, 57 and 62).
* backpressure, seed 59: deadlock. A beat of queue 2 is taken at the spill
  port and waits in the packer behind a beat of queue 3, whose ring is full.
  Queue 3's pages can be read only by its launch, which comes after the
  launch of queue 2, and that launch needs the waiting record. The ordering
  rule for launches in Pitohui-RPE interface takes a record as received once
  the port has taken it, so either the packer must not take a beat behind a
  held one or the rule must change. The RTL before the look-ahead passed this
  seed by timing only.
* one-record launches mixing all four queues, R after one cycle and no memory
  waits (a trial outside the bench): the fill port loses 40 to 80 cycles at
  queue switches in each mix, for example 224 beats in 264 cycles at seed 3.
  The look-ahead removes the switch cost only between launches of one queue.

Changes after freeze
====================

The seed sweep and the routed layout's sign-off gave the reasons for six RTL
changes after freeze (Pitohui-RPE plan, Changes after freeze). Each failing
seed is now a pass of a sign-off run: ``workload`` folds seeds 1 and 57,
``fullpage`` seeds 1, 21, 33, 34, 36 and 57, and the twelfth run is
backpressure at seeds 2 and 59 (``+seeds=`` restarts the bench between
passes, so each pass repeats its seed cycle for cycle). The backpressure run
also ends with a directed phase in which queue 3's ring is full and one of
its beats has been taken when a launch of queue 2, short of records, arrives.

The causes:

* backpressure, seed 59: the queue 2 beat waited in the packer behind queue
  3's held beat. The packer now has two input slots, and a beat of another
  queue passes a beat that its own queue holds.
* fullpage, seeds 21, 33, 34, 36 and 57: every lost cycle came from a full
  spill staging pool. A tracker ID went back out on AW three cycles after its
  B, so 16 entries carried 16 pages in 514 cycles instead of 512 at B latency
  511. With every entry in use, the ID answered on B now goes out on AW in
  the next cycle.
* workload, seed 57, and queue switches: the unpacker's spare window never
  found a free cycle to copy another queue's held line, so a switch to that
  queue cost a load cycle. Each queue now has its own line register.
* fill staging held at most 4 lines in the latency run's 400-cycle stall.
  R beats that the latency bound does not count are now taken up to the
  whole ring of 128 lines.

The new checks failed on the frozen RTL, which shows that they catch these
misses::

    ERROR cycle 19420: workload: fill port lost 1 cycles in the window
    ERROR cycle 23771: spill port lost 10 cycles with full pages
    ERROR cycle 6856: fill port lost 9 cycles over launches that switch queue
    ERROR cycle 10351: fill staging held at most 4 lines during a consumer stall ahead of five pages, expected at least 120
    ERROR cycle 38871: queue 2's launch got 0 of its 320 dwords in 3000 cycles while a beat of queue 3 waited on its full ring
    ERROR cycle 96310: no transfer on any port for 50000 cycles

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL
     - changed RTL
   * - bench runs passing (sign-off items)
     - 10 of 16
     - 16 of 16
   * - workload spill and fill beats per cycle
     - 1.000 and 0.999 (seed 57)
     - 1.000 and 1.000
   * - full-page spill beats per cycle
     - 0.999 (seeds 21, 33, 34, 36, 57)
     - 1.000
   * - fill beats per cycle, launches that switch queue
     - 0.982 (500 beats in 509 cycles)
     - 1.000
   * - fill staging lines held in the 400-cycle stall
     - 4
     - 128
   * - worst counted fill latency, cycles
     - 6
     - 6
   * - seed sweep, seeds 1 to 70 of every run
     - 7 of 770 fail
     - 770 pass
   * - line and branch coverage
     - 99.88% and 99.36%
     - 99.74% and 99.48%
   * - mutants, all and control
     - 25 of 30 and 18 of 20
     - 26 of 30 and 17 of 20 (18 of 20 with the bench of ``85c5e4d``,
       mutants.rst)
   * - bench simulation, all runs
     - 16.0 s
     - 31.9 s

The changed RTL's figures come from ``signoff run signoff/rpe.toml --only
lock,design,bench,coverage,mutants`` and ``make sweep`` at commit
``10977cd``. An R beat now counts toward the latency bound only if
``fill_ready`` was also high in the cycle before its handshake, because
``axi_rready`` is a register output (Pitohui-RPE interface, Fill latency).

Still open: with two beats of a full queue held, for example both beats of a
9-dword record, ``spill_ready`` stays low for every queue, and the ports do
not show a full ring. No bench run builds that case, and the interface leaves
it to the queue fabric. While one beat waits on a full ring the other queues
get one beat every two cycles, which no run measures.

