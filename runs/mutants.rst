================
Mutant survivors
================

Sign-off's mutant run on the RTL after the fill timing fixes caught 26 of
the 30 mutants drawn over all modules and 17 of the 20 drawn in control
logic, against bars of 26 and 14. Both bars passed, but seven mutants
survived. One of them, 106, showed a gap in the bench and is now caught by
the latency run. The other six change nothing that Pitohui-RPE interface
lets a testbench check, and the reasons are given below. The RTL was not
changed.

.. list-table::
   :header-rows: 1
   :widths: 7 9 38 30 16

   * - Mutant
     - Draw
     - Change
     - Effect at the ports
     - Now
   * - 19
     - all
     - ``rpe_desc_mgr.sv:142``, descriptor 181 (queue 2, slot 53) goes
       FREE instead of CLOSED when its page closes
     - none
     - argued
   * - 21
     - all
     - ``rpe_apb_regs.sv:264``, ``response_retry`` loaded in every cycle
       except the arrival cycle
     - none
     - argued
   * - 26
     - all
     - ``rpe_fill_staging.sv:608``, ``held_pending`` stuck at 0 in
       ``horizon_floor``
     - ``axi_rready`` timing only
     - argued
   * - 29
     - all
     - ``rpe_fill_staging.sv:629``, bit 0 of ``candidate_add`` stuck at 1
       while ``axi_rready`` is high
     - ``axi_rready`` timing only
     - argued
   * - 95
     - control
     - ``rpe_fill_unpacker.sv:489``, output entry 2 not clocked in reset
     - fill fields while ``fill_valid`` is low
     - argued
   * - 100
     - control
     - ``rpe_desc_mgr.sv:147``, B response always present for descriptor
       148 (queue 2, slot 20)
     - none
     - argued
   * - 106
     - control
     - ``rpe_desc_mgr.sv:876``, queue 2's ``page_first_record`` loaded in
       every cycle except when a page of queue 2 opens
     - open page closed late, fill waits
     - caught, latency
   * - 104
     - control, 8d6a512
     - ``rpe_spill_packer.sv:150``, ``older_next`` stuck at 0
     - two held beats of one queue stored out of order
     - caught, backpressure

Sign-off mutates the RTL as Yosys reads it, after the loops are unrolled, so
mutants 19, 100 and 106 each touch one descriptor or one queue. Their sites
were read from the mutated netlist. The select bit of 106 feeds the
``page_first_record`` of queue 2. That of 19 feeds the enable of the FREE
assignment to descriptor 181 in the cycle of its close, which comes last and
wins, so the page goes FREE although Yosys names the change after the
``DESC_CLOSED`` line.

Caught by a new case
====================

**Mutant 106.** Queue 2's first-record count follows the received count,
so a launch is seen to ask for records in the open page only in the cycle
in which its last record arrives. A launch whose records are already in no
longer closes the open page, which then waits until the walk reaches the
launch, and the fill waits for its write, B response and read. The
63-dword one-record launches in the latency run showed this as lost fill
cycles on queue 1 only. They now run on every queue, restoring each
queue's record size afterwards.

**Mutant 104.** This one comes from a later draw, on the RTL after the
port repairs (commit 8d6a512), where sign-off caught 26 of 30 mutants and
17 of 20 in control logic. Its survivors were 19, 21, 25, 28, 95, 100 and
104. The first six are the same changes as 19, 21, 26, 29, 95 and 100 in
the table above, renumbered by the draw. The mutant holds the spill
packer's ``older_next`` at 0, so slot 0 always counts as the older input
slot. A beat enters slot 1 only while slot 0 stays full, so slot 1 holds
the older beat only once slot 0 has drained under it. That shows at the
ports when a beat of queue q waits in slot 1, the beat of another queue in
slot 0 goes on, and a second beat of q is then taken into slot 0. With q's
ring full both beats wait, and when a slot of the ring is released the
mutant stores the later beat first. None of the twelve runs reached that
order. The held-pair case, added after the full-ring case of the
backpressure run, builds it with two full two-page rings: a beat of queue 0,
then one of queue 1, a launch of queue 0, a second beat of queue 1, and
only then a launch of queue 1. On the mutant the W data check fails on
queue 1's new page, followed by the read-back and fill data checks of its
two records. Built against a copy of ``rtl/`` with the change, the run
fails at seed 1 with ``ERROR cycle 37367: queue 1 page 2 slot 0 dword 0
(stream 6554): wrote 008dab2f, expected b32ca71d``, and the twelfth run
fails in both passes, first with ``ERROR cycle 29710: queue 1 page 2 slot
0 dword 0 (stream 1892): wrote ae36e487, expected b2fe80d5``. The
unchanged RTL passes all twelve runs.

The seed sweep script (``tests/sweep/run.sh -n 1 -j 4``) ran every test at
seed 1 on the RTL and on a copy of ``rtl/`` with the one change applied.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - RTL
     - Result
     - First error
   * - unchanged
     - 11 of 11 pass
     - none
   * - mutant 19, FREE
     - 11 of 11 pass
     - none
   * - mutant 19, WRITING
     - hazard fails
     - ``ERROR cycle 32176: AR to queue 2 slot 53, which holds no page``
   * - mutant 106
     - latency fails
     - ``ERROR cycle 20383: queue 2: fill port lost 24 cycles over
       63-dword launches with R at full rate``

With every queue, the latency run reports 320 fill beats in 320 cycles and
315 R beats for 315 lines for each queue on the unchanged RTL.

Mutant 19 was first read from its description as CLOSED written as
WRITING. In that form the walk takes the closed page as ready and reads it
before its AW. The hazard run's phase of 66 pages per queue with AWREADY
12 cycles late is meant to close a page under a waiting launch in every
slot, but with seed 1 slot 53 of queue 2 was not one of them. The run now
also walks every slot of queue 2's 64-page ring with a launch of one page
sent ahead of its records and AWREADY 40 cycles late, which catches the
WRITING form (last row but one). The case stays in the bench. The form that
sign-off draws passes it, as the argument below expects.

Sign-off after the changes
==========================

Sign-off (``--only lock,design,bench,coverage,mutants -j
4``) drew the same 30 and 20 mutants. Mutant 103, which hung the switch run
before, now fails it, and both count as caught.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - mutants caught, all modules
     - 26 of 30
     - 26 of 30 (86.7%)
   * - mutants caught, control logic
     - 17 of 20
     - 18 of 20 (90.0%)
   * - survivors
     - 19, 21, 26, 29, 95, 100, 106
     - 19, 21, 26, 29, 95, 100
   * - bench runs passing
     - 12 of 12
     - 12 of 12
   * - ``rtl_simulation_s``
     - 22.9 (rpe testbench, Running)
     - 31.1 (four at once, loaded machine)
   * - line and branch coverage
     - 99.88% and 99.36% (Testbench throughput and the fill latency)
     - 99.74% and 99.48%
   * - ``bench_fill_latency_cycles``
     - 6
     - 6

Not visible at the ports
========================

**Mutant 19.** Descriptor 181 goes FREE instead of CLOSED when its page
closes and stays FREE until its AW makes it WRITING. CLOSED and FREE differ
only in the free map: the walk treats neither as ready and the forced close
looks only for OPEN. The free map is read only for the slot in which the
queue's next page will open. For that to be slot 53 while the page in slot
53 is still closed, the ring (at least 54 slots) would need at least 53
more pages of queue 2 to open before that page's AW. Pages are written in the order they
close, and the writeback list holds 8 closed pages, so at most about nine
more can open first.

**Mutant 21.** ``response_retry`` is read only in ``shadow_load``, in the
cycle after a response arrives. The mutant holds the value that
``resp_retry`` had one pclk edge before the arrival cycle instead of the
value at its end. ``resp_retry`` and ``ack`` are loaded at the same clk
edge, and ``ack`` needs two pclk edges through its synchronizer before
``response_arrived`` rises, so ``resp_retry`` is already stable at the
earlier edge. It cannot change again until a new request is captured, which
needs ``ack`` low, and ``ack`` stays high until ``req`` has fallen after the
arrival. Neither reset touches ``resp_retry`` or ``ack``. Both values are
therefore equal in every reachable state.

**Mutant 100.** Descriptor 148 moves from WRITING to RESIDENT in the cycle
after it becomes WRITING, without waiting for its B response. Every reader
of the state treats the two alike: the walk takes a cursor page in either
state as ready, the free map looks for FREE and the forced close for OPEN.
The read is held for the B response by the tracker, whose address compare
does not use the state. The hazard run's case with only slot 20 of queue 2
answered after 511 cycles already covers that read.

**Mutant 26.** The floor of 2 cycles for a held line planned on its own
covers the two cycles before its first beat reaches the fill port, and it
matters only when the unpacker is idle. Without it the horizon is 2 cycles
short until those two cycles have passed. The next line that fill staging
can take comes from an AR that the walk issues after the launch, at least
four cycles after the held line is planned (plan, lines, issue, ARVALID,
then the burst is announced). By then both cycles have passed, whether
``fill_ready`` was high or not, so the admission test works from a horizon
that is no longer short. The mutant can only raise ``axi_rready`` earlier
in cycles where the line still meets the bound. A directed case with a
held line of seven 1-dword records under a consumer stall, released 0 to 3
cycles after the next line's AR, gave a worst latency of 6 cycles with and
without the mutant, and it was not kept in the bench.

**Mutant 29.** The sum is the slot count of the line that ``axi_rready``
may take in this cycle, and the mutant adds one to it when it is even. It
is used only to admit the line after that one, which is then refused one
cycle more often. That happens only when the horizon, the line taken last
cycle and the line taken now add up to exactly 7 cycles (or the floor of 3
and the two lines do). The next line then comes one cycle later, in cycle
t+2 instead of t+1, and its first beat can still leave in cycle t+6 while
the planned work keeps the unpacker busy to t+7. The fill port does not
lose a cycle, and the R beat waits less. Only ``axi_rready`` differs, and
Pitohui-RPE interface, Page reads, lets it be low in any cycle.

**Mutant 95.** Output entry 2 keeps its fields through a core reset until
it is next loaded. It reaches the port only while ``fill_valid`` is low,
after the first two beats since the reset have left and before a third is
staged. ``fill_queue``, ``fill_tag``, ``fill_last``, ``fill_error`` and
``fill_dwords`` then show a beat from before the reset instead of zeros. Pitohui-RPE interface defines
these fields only with ``fill_valid`` high, and ``fill_data``, whose flops
have no reset, shows data from before the reset in the same cycles on the
unchanged RTL. A check for zeros there would hold the engine to its current
output queue, not to the interface.

For 26 and 29 a copy of the RTL in which each of the seven changes can be
switched on at run time was also run through switch, latency, workload and
errors at seeds 2 to 13 with either mutant on. All 96 runs passed.

Not checked
===========

Mutants 21, 95 and 100 were not run by hand, and their arguments rest on
the RTL alone. Mutant 19 in sign-off's form passed all eleven tests at seed
1, which supports its argument but does not prove it. No formal proof was
run for any of the six. Sign-off's own proof left them undecided after its
limit of about a minute.
