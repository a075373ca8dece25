=========================
Pitohui-RPE Murphi models
=========================

The page-ordering protocol decides when a ring slot may be written, read and
given to a new page. Every page has a descriptor whose state goes FREE, OPEN,
CLOSED, WRITING, RESIDENT, READING and back to FREE. A page closes when it is
full or when a launch needs its records, and closed pages are written oldest
first. The tracker holds each page write from its AW handshake until its B
response. The prefetcher reads pages in launch order, only pages that are
WRITING or RESIDENT, and holds a read while its page address matches a valid
tracker entry. A slot is released after the last R beat of its page.

We check this protocol with two small Murphi models, written before
``rpe_desc_mgr`` and ``rpe_tracker`` are trusted. One covers the messages
between the engine and device memory, the other the read issue pipeline
cycle by cycle. Both use the smallest size at which requests collide: two
queues, each with a ring of two slots, so pages p and p + 2 of a queue share a
slot and the two queues compete for the tracker, the write order and the
launch order.

Properties
==========

Both models check the same four properties. A failed assertion stops the
check with a counterexample trace.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - How it is checked
   * - ownership
     - A page opens only on a FREE slot ("page opened on a slot that still
       holds a page"), a write never reaches a slot with a read of it in
       flight ("write to a slot with a read in flight"), and slots are
       released in ring order.
   * - data
     - Device memory is modelled per slot. Its contents are undefined from
       the AW until the B and after the slot is released. A read must find
       defined contents ("read returned a slot's stale contents"), no write
       waiting for its B ("read overlapped the write of its slot") and the
       page its descriptor names ("read returned another page than the
       slot's newest").
   * - order
     - Records (pages in the message model) of a queue leave in spill order,
       and each goes to the launch at the head of the table.
   * - deadlock
     - Rumur's deadlock detection fails a state whose every move leads back
       to itself. The liveness property "every launch completes" requires
       that from every reachable state some path empties the launch table.
       The pipeline model adds "every spill beat is taken".

The message model also fails any message that finds its page in a state
that does not expect it: a B for a page that is not WRITING, R data or a
slot release for a page that is not READING.

Message model
=============

``model/rpe_messages.m`` treats every message as an event that can happen at
any time after it is sent. A page's AW and W travel as one message, the
memory takes it (the slot's contents become undefined) and later sends the
B. B responses are taken in any order. AR and R are in order, because every
read uses ARID 0. The fill side sends a slot release for each page after its
R data has arrived. Launches name one page each, and the force close of an
open page is a separate step of the prefetcher.

Page numbers are kept relative to the next page due on the fill port, and
every number of a queue moves down by one when a page leaves. So the model
holds no absolute count, and its state space is finite.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Size
     - Value
   * - queues, slots per ring
     - 2, 2
   * - tracker entries
     - 2
   * - launch table entries
     - 2

Issue pipeline model
====================

In ``model/rpe_pipeline.m`` one firing of the rule ``cycle`` is one core
clock. Every decision in a cycle is taken from the state at the start of the
cycle, and the updates are applied at its end. The model holds every table
of the issue path: descriptors (state, records, records already requested,
first record), ring pointers (write, read and release slot), the close order,
the tracker, the B completions on their way to the descriptors, the AR
register, the reads accepted by memory, and the launch table with its
prefetch and fill cursors.

The memory fabric chooses in every cycle whether the AW is taken, which
entry gets a B response and whether an R beat arrives. The queue fabric
offers spill beats and launch intents between clock edges. A beat stays on
the port until it is taken, as the valid and ready rule requires.

The model contains only the stalls and bypasses that the design states:

* the read's page address is compared with every valid tracker entry in the
  cycle the AR would issue, and an entry whose B handshake is in that cycle
  still holds the read;
* a read is issued only for a WRITING or RESIDENT page, so a page has one
  burst in flight at a time and a partly read page goes back to RESIDENT
  when its burst returns;
* a launch whose remaining records all sit in the open page closes it, and
  the page is then written and read like any other;
* the AW handshake is registered before it reaches the descriptors, so a page
  turns WRITING in the cycle after its AW, while its tracker entry is taken in
  the AW cycle itself;
* the slot is released on the last R beat of the page;
* a ring size write resets the ring pointers to slot 0 only while the queue
  has no page;
* R data returns in AR order;
* a B completion reaches the descriptor two cycles after the B handshake,
  as ``rpe_tracker`` registers it, one cycle after the tracker entry is
  free.

Records stand for the queue's dword stream, and a page is full at two
records. Record numbers are relative, as in the message model.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Size
     - Value
   * - queues, slots per ring
     - 2, 2
   * - records per page
     - 2
   * - tracker entries
     - 2
   * - launch table entries
     - 2
   * - records per launch
     - 1 to 3
   * - reads accepted by memory
     - 2
   * - B completion delay
     - 2 cycles

A launch of three records needs more records than its queue's ring holds when
the pages are cut short by forced closes, so the model also checks that a
launch can finish by releasing slots as it goes.

Results
=======

``make model`` runs ``model/run.sh``, which builds each model with Rumur, and
compiles the verifier with ``cc -O2 -mcx16``. It then runs the two models and
their mutated copies in ``build/model/``, one verifier at a time
(``MODEL_JOBS``). A run that explores every state uses two threads
(``MODEL_THREADS``), and a mutated copy that stops at its first error uses
one, which keeps its counterexample repeatable. Every run has a limit of 300
seconds. The script fails if Rumur is not installed, if a model finds an
error, or if a mutated copy does not fail with the expected message. A whole
run took 7 min 42 s.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Model
     - Result
     - States
     - Seconds
   * - message model
     - no error
     - 57,976
     - 0
   * - issue pipeline model
     - no error
     - 3,406,444
     - 167

Both models reach every cover point. In the pipeline model these include a
forced close, a read due in the cycle between a page's AW and its WRITING
state, a read compared in the cycle its entry takes the B, a read of a page
whose B completion has not reached the descriptor, a B completion that finds
its page already READING, an AW waiting for a tracker entry, a beat held on a
full ring and a beat held in the cycle of a ring reset. The pipeline model
explores its states in 63 seconds and spends the rest on the liveness proof,
which Rumur runs on one thread.

Before the WRITING state was delayed, the pipeline model had 2,592,756 states
and took 144 seconds on one thread. The extra cycle holds the AW event in the
state, which adds 31% to the states. With every run on one thread and two
runs at a time, the liveness run of the copy without fabric order took 263
and then 294 seconds, too close to the limit, so the full explorations now
get two threads and run alone. It now takes 215 seconds, and a busy machine
can still make it time out, which fails ``make model``.

Mutated copies
==============

Each mutated copy is made by ``sed`` from a model and must fail. The
switches ``TRACKER_COMPARE``, ``READ_CLOSED_PAGE``, ``RELEASE_AT_ISSUE``,
``RING_WRITE_WHEN_BUSY`` and ``FABRIC_ORDER`` are constants at the top of
the models. The other copies change one line.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Copy
     - Change
     - Counterexample
   * - message, no tracker compare
     - a read may issue while its page's write is in flight
     - the write reaches memory after the read ("write to a slot with a read
       in flight")
   * - message, read of a CLOSED page
     - the prefetcher may read a CLOSED page
     - the page is read before its write is sent, and the write then finds it
       READING
   * - message, release at issue
     - the slot release is sent with the AR
     - the release frees the page before its R data arrives ("R for a page
       that is not being read")
   * - pipeline, no tracker compare
     - no compare
     - a launch closes its page, the AW goes, the page is WRITING a cycle
       later, the read follows in the next cycle and its AR is taken in the
       cycle of the B ("read overlapped the write of its slot")
   * - pipeline, read of a CLOSED page
     - the prefetcher may read a CLOSED page
     - the read of a just closed page issues in the cycle of its own AW
       ("write to a slot with a read in flight")
   * - pipeline, ring write when busy
     - ring size writes accepted with pages in the ring
     - the pointers move to slot 0 under an open page, and the next page
       opens on a slot still in use
   * - pipeline, beat in ring reset cycle
     - the packer may take a beat in the cycle of a ring reset
     - two open pages in one queue
   * - pipeline, B frees its entry at once
     - a read is not held by an entry whose B is in this cycle
     - the read issues in the cycle of the B, and its last R beat frees the
       slot in the cycle the B completion arrives, which then finds the page
       FREE
   * - pipeline, completion overwrites READING
     - a B completion sets RESIDENT on a READING page
     - R data arrive for a page that is no longer READING
   * - pipeline, no fabric order
     - the queue fabric may offer beats and launches in any order
     - deadlock, found both by deadlock detection (189,596 states) and by the
       liveness property (3,780,384 states, 215 seconds)

Findings and decisions
======================

**Head-of-line deadlock on a full ring.** Queue 0's ring fills with pages
that no launch has named yet, and the next queue 0 beat waits on the spill
port. A launch for queue 1 records arrives first in the launch table, but
those records are behind the waiting beat. Launches are served in order, so
queue 0's pages are never read, its slots are never released and the beat
never moves. The design allows each piece (a full ring holds its beat and
every other queue waits, and a launch may arrive before its records), and
together they deadlock. We decided that the queue fabric must keep two
rules, both visible at its own ports:

1. While a launch it has sent still needs records that have not been taken on
   the spill port, it offers new beats only of the first such launch's
   queue.
2. It sends a launch that needs records not yet taken only while no beat of
   another queue is waiting on the spill port.

With these rules every launch completes. They belong in the ordering rules of
Pitohui-RPE interface and in Pitohui-RPE integration notes, and the
testbench's queue fabric must keep them too.

**Ring reset in the cycle of a beat.** A ring size write accepted while the
queue has no page moves the pointers to slot 0. If the packer takes a beat of
that queue in the same cycle, the beat opens a page at the old write slot
just as the pointers move, and the queue ends with two open pages. We decided
that the packer holds a beat of the queue in the cycle its ring pointers
reset, so the record goes to slot 0 under the new settings. The idle check
must also see a page that opens in that cycle, so the check and the reset
must use the same cycle's state.

**B completion after the read.** The tracker entry is free one cycle after
the B handshake, and the completion reaches the descriptor one cycle later.
In between the read of the page may already be out. A B completion therefore
changes only a WRITING page to RESIDENT and leaves a READING page as it is.

**The one-cycle wait after B.** The data would be safe without it, because the
AR handshake comes at least one cycle after the compare and the B has then
been taken. The wait matters for the descriptor: without it, a short burst's
R data can return before the B completion, which then finds a RESIDENT page.
So the rule stays, for this reason as well as for the timing of the compare.

**The cycle between AW and WRITING.** ``rpe_desc_mgr`` registers the AW
event before it decodes it to the 256 descriptors, so a page stays CLOSED for
one cycle after its AW handshake. The pipeline model now does the same and
finds no error. A read that is due in that cycle waits, and the first read
the page can get is compared with a tracker entry that has been valid since
the AW cycle. A B completion cannot overtake the WRITING state either: the
earliest B is a cycle after the AW and its completion two cycles after that,
and the model would fail one that finds its page still CLOSED.

**When a launch closes a page.** The model closes the open page when the
launch at the prefetch cursor has all its remaining records in that page. A
launch further back in the table closes its page only when it reaches the
cursor. This is later than the earliest moment the design allows and costs
only latency. The RTL closes earlier: each queue keeps the record count that
accepted launches have asked for, and its open page is closed as soon as it
holds asked-for records and all of them have been received, wherever the
prefetch cursor is. The model has not been run with the earlier close. Its
ownership and data checks do not rest on when a page closes, but the
earlier close itself is covered only by the testbench.

Testbench cases
===============

Each counterexample is a case of one testbench run.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Counterexample
     - Run
     - Case
   * - read without the tracker compare, read of a CLOSED page
     - hazard
     - a launch for records in an open page of a two-page ring, with B
       latency of hundreds of cycles, so the page waits in CLOSED and WRITING
       while the read is due
   * - completion overwrites READING
     - hazard
     - a read waiting for its page's B, issued in the cycle after the B
       handshake
   * - B frees its entry at once
     - hazard
     - as above, with R data returning in the cycle after the AR (not yet in
       the testbench, whose reads take at least 8 cycles)
   * - release at issue
     - backpressure
     - R gaps on a two-page ring with the spill ahead of the fill, so each
       slot is wanted for the next page while its R data are still
       arriving
   * - ring write when busy
     - config
     - ring size and ring base writes to a queue with pages in its ring get
       PSLVERR and leave the pointers alone
   * - beat in ring reset cycle
     - config
     - ring size writes to an idle queue while beats of that queue are on the
       spill port, swept over the cycles of the APB crossing (not yet in the
       testbench)
   * - no fabric order
     - backpressure
     - full rings with a launch waiting for another queue's records, the
       queue fabric keeping the two rules (not yet in the testbench)

What the models leave out
=========================

* Dwords, lines, record sizes and partial last lines. A record is one unit
  and a page is full at two records.
* W beats, which go with their AW. The slot's contents are undefined from the
  AW to the B, which covers a half-written page.
* Spill and fill staging, their free lists and capacity, the tail-line
  buffer, the R acceptance rule (R4) and held lines (R5).
* AXI error responses, RLAST checks and their error bits.
* Resets and the APB crossing. A ring size write is a one-cycle request in
  the core, and only queue 0 gets one, because the queues are symmetric.
  Ring base writes act like ring size writes, and the ring size itself
  stays at two.
* AR back-pressure. The AR is taken whenever memory has room for the read.
* The registered ``spill_ready``. A beat is taken in the cycle the ring has
  room for it.
* Launch intents are taken between clock edges, so two may arrive in one
  cycle, which only adds behaviour.
* Pages of three records. One run of the pipeline model at that size had
  10.3 million states, found no error and took 336 seconds, which is over the
  limit, so ``make model`` keeps two.
* The timing of the RTL's read walk. The pipeline model issues every read in
  the first cycle its page allows and frees a slot on the last R beat. The
  RTL is slower at each step, as the table below lists. Apart from partial
  bursts, each difference only delays a read or a release, and the states it
  waits on cannot be undone meanwhile (a WRITING or RESIDENT page leaves
  that state only by its own read), so we expect no new behaviour from them.
  One run of a copy whose prefetcher may hold its read in any cycle (an
  extra ``read_stall`` input to ``cycle`` that clears ``issue``) had
  4,418,976 states, found no error and took 463 seconds on one thread, which
  is over the limit, so ``make model`` leaves it out. That run covers a later
  decision, compare and request, but not the later READING state, partial
  bursts or the later release.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Step
     - RTL
     - Pipeline model
   * - cursor page state
     - the walk samples it a cycle late and acts only while the sample is
       still for the cursor page
     - the state at the start of the cycle
   * - read decision to burst request
     - three more cycles (plan, lines, issue), five when the page is new to
       the walk (table read, count)
     - the same cycle
   * - tracker compare
     - in the cycle after the burst request, which ``rd_req_valid``
       registers, with ARVALID a cycle later
     - in the decision cycle, with ARVALID in the next
   * - READING state
     - a cycle after the request, only for the burst that reaches the page's
       last line, and also while the compare holds its AR
     - in the decision cycle, for every read that passes the compare
   * - partial bursts
     - a burst that ends inside the page leaves it WRITING or RESIDENT, so
       the next launch can read on in the same page while the first burst
       is out
     - one burst per page in flight, and a partly read page goes back to
       RESIDENT when its burst returns
   * - next burst
     - requested only after the previous AR handshake
     - may be decided in the handshake cycle
   * - slot release
     - fill staging writes the last R beat a cycle after its handshake and
       reports the release a cycle later, and the descriptor is FREE from
       the cycle after that
     - FREE in the cycle of the last R beat
   * - AW and B
     - AW at the earliest three cycles after the close, W after the AW, so B
       is several cycles later
     - AW in the cycle after the close and B in the next, which only adds
       behaviour
