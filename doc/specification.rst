Specification
=============

imola-cqs is the NVMe-oF target completion and response scheduler of the RDMA
storage NIC. Back-end completions enter on the west edge and are held per host
queue in a response buffer. They leave on the east edge as response descriptors
to the RDMA transport engine when a deficit round-robin scheduler grants their
queue. The NIC contains two copies of the block, one per pair of 200GbE ports, so
the block is hardened once and placed twice.

The block is built on ASAP7 with the metal stack cut to M7, at 850 MHz and in a
1 GHz grade (see Speed grades), with about 45,000 placed instances and 18 SRAM
macros. It is one flat level with top module
``imola_cqs``. Synthesis keeps the unit hierarchy for timing reports and
equivalence, and the layout is flat.

Everything visible at the ports and registers is specified in the Interface
document, which the testbench checks against. This document gives the design
behind it.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - ingress manager
     - ``cqs_ingress``
     - accepts completions, strips SQ ID and SQ head, sends an append to the queue's bank and writes the entry at the index the bank returns
   * - free map
     - ``cqs_free_map``
     - 512-bit flop vector of free response entries, keeps free indices ready for allocation
   * - response buffer
     - ``cqs_rsp_buffer``
     - two 256x128 macros, one access each per cycle, writes ahead of reads
   * - event intake
     - ``cqs_event_in``
     - credit returns and SQ-head updates, each a 32-bit valid/ready stream
   * - bank crossbar
     - ``cqs_bank_xbar``
     - routes operations from the requesters to the queue's bank, returns results and arbitrates each bank
   * - context bank (x8)
     - ``cqs_ctx_bank``
     - one 256x64 context macro and one 256x34 status macro, each with its own read-modify-write pipeline, write-back buffer and same-queue forwarding
   * - scheduler
     - ``cqs_drr_sched``
     - deficit round robin over the active list, with a window of queues in their turn
   * - capsule builder
     - ``cqs_capsule``
     - reads the granted entry and status, stamps SQ head and SQ ID, sets the solicited-event flag and drives the 192-bit descriptor
   * - age timer
     - ``cqs_age_timer``
     - counts ``tick_1us`` and drives the status scrub
   * - register port
     - ``cqs_ahb_regs``
     - AHB-Lite slave on ``ahb_hclk`` with a request and acknowledge crossing into the core domain
   * - wrappers
     - ``cqs_sram_*``, ``cqs_clock_gate``, ``cqs_sync``
     - SRAM macros, clock gates and synchronizers

A completion passes through the block as follows. The ingress manager registers
the 160-bit word, takes two free indices from the free map and sends an append
carrying both to bank ``qid[2:0]``. The bank reads context row ``qid[10:3]``. Its
loop picks the entry to write (the queue's reservation, or the first new index
when the queue has none) and the new reservation. It returns the write index to
the ingress manager and gives back any index it did not use. The ingress manager
then writes the entry.

When the queue now holds a response and a credit and is not active, the bank asks
the scheduler to append it to the active list. When the scheduler's turn reaches
the queue, the bank's loop decides the grant, subtracts one from the deficit and
one from the credits, and passes the entry index and the queue to the capsule
builder. The capsule builder reads the entry and the status row, stamps the
capsule and sends the descriptor. The entry's next index goes back to the bank,
which advances the list head and frees the entry.

Credit returns and SQ-head updates enter through the event intake and become
read-modify-write operations on the queue's context or status row. Quantum writes
from the register port take the same path into the context row.

Response buffer and lists
-------------------------

An entry holds the CQE without dword 2 (96 bits), bits 31:11 of the host queue ID
word (tag and SQ ID, 21 bits) and the 9-bit index of the queue's next entry. That
is 126 of the 128 bits.

The macros are single-port and have no write mask, so a link cannot be added to
an entry after it is written. Each write therefore carries the index of the entry
reserved for the queue's next response, and the context's list tail is that
reserved entry. A queue with *k* pending responses holds *k* + 1 entries. A pop
leaves the queue empty when the popped entry's next index equals the tail. The
last pop frees the reservation too, and an idle queue holds no entry.

``cpl_ready`` requires two free indices ready in the free map, because an idle
queue needs two entries for its first response. Entries alternate between the two
macros by index bit 0. A write goes ahead of a read on the same macro and the read
waits one cycle. A response counts for a grant only once its entry is written.

Context and status
------------------

Queue ``q`` lives in bank ``q[2:0]``, row ``q[10:3]``, in both tables.

.. list-table:: Context word (256x64 macro)
   :header-rows: 1

   * - field
     - bits
     - use
   * - quantum
     - 8
     - capsules granted per visit, 1 to 255, initial value 1
   * - deficit
     - 8
     - capsules left in the current visit
   * - credits
     - 12
     - transport credits, saturating at 4095
   * - active-list next
     - 11
     - next queue on the active list
   * - active
     - 1
     - queue is on the active list
   * - list head
     - 9
     - oldest pending entry
   * - list tail
     - 9
     - reserved entry for the next response
   * - list valid
     - 1
     - queue holds entries
   * - spare
     - 5
     - written as zero

.. list-table:: Status word (256x34 macro)
   :header-rows: 1

   * - field
     - bits
     - use
   * - SQ head
     - 16
     - last SQ head from the command parser
   * - coalescing count
     - 8
     - capsules sent since the last solicited event, saturating at 255
   * - age stamp
     - 10
     - tick count when the first of those capsules was sent

Quantum and deficit count capsules, since all response capsules cost the same.
Credit returns add to the credits and saturate, and the count saturates. Each
saturation is counted in a register (``CRD_OVF``, ``CNT_OVF``). A quantum write of
0 ends with an ERROR response and changes nothing.

Bank pipelines
--------------

Each bank has two independent read-modify-write pipelines, one for context and
one for status. Read data comes one cycle after the address. The bank's loop
(forwarding compare on queue ID, deficit subtract, credit check, write-back
select) completes in the next cycle. This one-cycle loop is fixed by the
requirements and is not pipelined further.

An operation on a queue whose write-back is still pending takes the pending
value, not the SRAM's. Write-backs wait in a two-entry buffer per table, which
forwarding covers and which drains in idle cycles or when full. A grant's
write-back is completed by the head advance from the entry's next index, and a
queue has at most one grant in flight.

The single port of each context macro serves its users in this order of priority:

#. scheduler reads,
#. head advances,
#. link writes of the active list,
#. quantum accesses, appends and credit returns.

A quantum access, append or credit return that has been refused for seven cycles
goes ahead of the scheduler's reads. Write-backs take the port in cycles that none
of these use, or ahead of them when the write-back buffer is full.

Activations are accepted in every cycle and never wait on a bank. Link writes have
their own buffer. To avoid overflowing it, the completion and credit intakes stall
(``cpl_ready`` and ``crd_ready`` low) while the link buffer lacks room for all
activations that the operations already in the pipelines can cause. SQ-head
updates cause no activation and are not stalled by this rule.

The single port of each status macro serves its users in this order of priority:

#. a write-back that must drain because the buffer is full and the operation in
   the loop matches neither entry,
#. the scrub,
#. capsule reads and SQ-head updates, in turn,
#. write-backs in idle cycles.

The turn belongs to one of the two kinds and passes to the other whenever the
port takes one of them while both wait. It starts with SQ-head updates after
reset. A forced drain can only follow a cycle in which the port took an
operation, so a capsule read waits behind SQ-head updates for three cycles at
most: the drain forced by an update taken in the cycle before, one update, and
the drain that this update forces. The Interface document gives this bound
(Where requests meet).

An accepted SQ-head update waits in the event intake's four-entry FIFO behind at
most three others, and the status port takes the FIFO's head within six cycles
(forced drain, scrub, forced drain, one capsule read in its turn, forced drain,
update), or eight with four banks, whose scrub reads two macros. An update is
therefore taken at most 24 cycles after its acceptance (32 with four banks), its
result reaches the capsule builder two cycles later, and a capsule first
presented in the cycle after that or later carries it, which gives the Interface
document's bound of 27 cycles (35 with four banks).

Scheduler
---------

The active list holds queues that have a written response and a credit. It is two
linked lists through the active-list next fields of the context words, appended to
alternately and taken from alternately. Its order is one FIFO while two chases of
the list run side by side. A queue put on the list gets its quantum as deficit.

The scheduler keeps the heads and tails in flops. It also keeps the links it has
written that may still be in flight, and these override the next field read from
a context word. The next field is cleared whenever a queue is appended.

When the scheduler takes a queue from a list, it removes the queue's link from the
link buffer and uses it as the next head. A link already on its way to the bank
is cancelled or lands before the queue's first head advance. A queue is therefore
activated only when no link from it can still land, and a link never overwrites a
next field that an activation has cleared. When the taken queue is the list's tail, the list is
empty from the take on and a later activation starts it anew. Every link from a
taken queue is thus made by the end of the take's cycle, and the chase uses it.

The scheduler holds a window of up to four queues taken from the front of the
list and grants them in turn, with one grant in flight per queue. A grant needs a
deficit of at least one, a credit and a written response. A queue leaves the
window when it has used its deficit, in which case it gets its quantum again and
goes to the tail. It also leaves when it runs out of responses or credits, in
which case it leaves the list and its deficit is cleared.

A bank has one grant register, and the head advance of a visit (a queue's
turn in the window) that holds it grants again at once, so a visit of another
queue of the bank, once begun, has its reads refused until the holding visit
ends. That queue can end its visit, go to the tail and begin one more visit
meanwhile, but it returns to the tail again only after every visit that began
before this one has ended, the refused visit among them (Microarchitecture,
Rounds). A visit therefore waits out of turn behind at most one whole visit of
another queue of its bank, which raises the round-robin bound for two queues of
one bank from 2 to 3.

The next head comes only from the forwarded next field, so the grant decision is
not on the macro-to-scheduler path. Banks and scheduler do not wait on each other
within a cycle.

The sustained rate is at most 2.0 cycles per capsule with eight banks, for the
same number of active queues in every bank and completions arriving in random
queue order or interleaved over the banks. The accepted rate with four banks is
one capsule per three cycles for the same traffic. The rates for a single queue
and for a single bank are given under Measured performance.

Coalescing and capsules
-----------------------

The coalescing count is the number of capsules the queue has sent since its last
solicited event. The stamp is the tick count when the first of them was sent. The
age is the 10-bit difference between the tick count and the stamp.

The capsule builder sets the solicited-event flag when the count including this
capsule reaches the count threshold, when the age reaches the age threshold, or
when the capsule takes the queue's last pending response. The flag clears the
count. Both compares are "at least". Lowering a threshold below a queue's count
therefore sets the flag on its next capsule.

In the layouts of functional ECO 1 the flag is also set when the capsule's CQE
status field (dword 3, bits 31:17) is not zero, so that the host learns of a
failed command at once. The phase tag (bit 16) and the command identifier take
no part. Like the other conditions, this flag clears the count, and the
queue's next capsule starts a new stamp with age 0. The layouts of release 1.1
do not carry this condition (section Functional ECO 1).

A scrub visits row ``tick mod 256`` of each status table once per tick and clamps
any stamp older than 512 ticks to an age of 512. Each row is visited once in 256
ticks, which keeps ages at or below 768. An age therefore does not wrap under a
threshold of up to 255 ticks. Ages count ticks rather than time, and a faster
tick reaches the age threshold sooner.

The capsule stamps the SQ head from the status row and the SQ ID from bits 31:16
of the host queue ID word into dword 2. Each descriptor bit carries a defined
value. Each input bit is used or checked, and a word whose reserved field is not
zero is dropped and counted. In the layouts of functional ECO 2 dword 2 of a
completion is neither used nor checked (section Functional ECO 2).

Register port
-------------

The AHB-Lite slave runs on ``ahb_hclk``. Thresholds and quanta live in the core
domain and are written through a four-phase request and acknowledge handshake
with held address and data.

The rules of the crossing are:

- The held address and data have no reset. A new request is raised only after the
  acknowledge has been seen low.
- The core's request synchronizer has no reset. It follows the real request level
  across a core reset instead of taking the idle level.
- A core-ready flag (out of reset and initialized) is synchronized into the AHB
  domain. While it is low, new and pending accesses to core registers end with an
  ERROR response and a pending request is dropped.
- The core returns a synchronized busy level, high from the request being seen
  until the access has completed and the acknowledge has fallen.
- After an AHB reset the AHB side waits for the round trip through the
  synchronizers, then for busy and acknowledge both low, before it raises its
  first request or changes the held fields. The busy and acknowledge
  synchronizers have no reset.

The last two rules close a hazard of an AHB reset in mid-handshake. Without them,
a quantum write A pending in the core, a one-cycle ``ahb_hresetn`` that clears the
request, and a new access B that overwrites the held fields would let the core's
acknowledge of A end B, and B would not be written. With them, A is written fully
or not at all and B is carried out once.

Latency
-------

Completion to descriptor for an idle queue with a credit and no contention is at
most 14 cycles. Counting the cycle in which the completion is accepted as cycle 0,
the design spends 10.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - completion accepted (``cpl_valid`` and ``cpl_ready`` high)
   * - 1
     - completion registered, two free indices taken
   * - 2
     - append crosses to the bank
   * - 3
     - context read
   * - 4
     - write index and reservation chosen, queue activated
   * - 5
     - entry written, scheduler appends the queue
   * - 6
     - context read for the queue's turn
   * - 7
     - grant decided, entry read and status read started
   * - 8
     - entry and status read
   * - 9
     - stamp and flag
   * - 10
     - ``dsc_valid`` high

SQ-head updates to the queue's bank can delay the status read by three cycles
(see Bank pipelines), so the path takes 13 cycles under them, within the
Interface document's 17.

This path crosses four crossbar legs: the append, the activation, the turn read
and the grant. A register stage on a leg costs a cycle of latency, and the four
cycles of margin allow one stage on each. A stage on a scheduler leg also costs a
cycle of each chase, and stages are added only where placement shows the need.

Bank access load
----------------

Each macro has a single port, and the accesses per capsule set the rate. The
count below assumes one response and one credit return per visit, which is the worst
case for the spread workload.

.. list-table::
   :header-rows: 1

   * - operation
     - context accesses
     - status accesses
   * - completion append (read, write)
     - 2
     - 0
   * - credit return (read, write)
     - 2
     - 0
   * - SQ-head update (read, write)
     - 0
     - 2
   * - scheduler turn read
     - 1
     - 0
   * - grant and head advance (write)
     - 1
     - 0
   * - list append (old tail's link, new tail's cleared next field)
     - 2
     - 0
   * - capsule builder (read, write of count and stamp)
     - 0
     - 2
   * - total per capsule
     - 8
     - 4

At 2.0 cycles per capsule spread over eight banks, each bank sees one capsule
in 16 cycles. Its context port is then busy 8 of 16 cycles (50%) and its status
port 4 of 16 (25%), which leaves idle cycles for write-back drains and for reads
that wait behind link writes. With four banks at 2.0 cycles per capsule the
context port would be busy 8 of 8 cycles, so four banks are accepted only at one
capsule per three cycles (8 of 12, 67%). The scrub adds two status accesses per
tick (0.2%).

When all capsules come from one bank, its context port bounds the rate at about
8 cycles per capsule, less what forwarding saves on repeated queues. The
single-queue and single-bank rates are therefore measured, not derived.
Completions that arrive in runs to one bank are likewise taken at that bank's
rate, because the ingress issues its appends in order and a context port takes
appends only after grant reads, head advances and link writes.

Each response buffer macro takes one write and one read per two capsules on
average, that is 2 accesses in 4 cycles (50%). A write and a read meet on one
macro about half the time, and the read then waits a cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - area (um\ :sup:`2`)
     - count
     - power for IR (mW)
   * - ``u_rsp_ram[0:1]``
     - ``fakeram_256x128``
     - 16.72 x 84.00
     - 1,404.5
     - 2
     - 6
   * - ``u_bank[b].u_ctx_ram``
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - 702.2
     - 8
     - 4
   * - ``u_bank[b].u_sts_ram``
     - ``fakeram7_256x34``
     - 8.93 x 42.00
     - 375.1
     - 8
     - 3

The 18 macros cover 11,427 um\ :sup:`2` and draw 68 mW. Their signal pins lie on
the left edge on M4. In the R0 orientation the read-data pins occupy the lower
part of the edge, write data the middle, and address, enables and clock the top. The supply pins are M4 stripes
across the macro, and the macros obstruct M1 to M4 only, so M5 to M7 route over
them.

The views give a read-data delay of 218 ps after the clock and a setup and hold
of 50 ps at all slews and loads. They are characterized at the typical corner
only (0.7 V, 25 C), so any figure that rests on them is an estimate. The
read-data delay does not change with load, and the wire from the read-data pins is
budgeted separately in each path.

The sizing parameter ``CTX_BANKS`` (8 planned, 4 accepted) sets the number of bank
pipelines. With 4 banks each bank holds 512 queues in two macros of each kind, and
the macro count stays at 18.

The 1,220 macro input pins (2 x 138, 8 x 74 and 8 x 44) need hold buffers at the
fast corner because of the 50 ps hold time. With scan and clock buffers they add
several thousand instances after synthesis, and the size is judged on placed
instances.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional
     - scan shift
   * - ``core_clk``
     - ``core_clk``
     - 1.176 ns (850 MHz)
     - 10 ns
   * - ``ahb_hclk``
     - ``ahb_hclk``
     - 2.5 ns (400 MHz), asynchronous to ``core_clk``
     - 10 ns

The modes are ``func`` and ``shift``. All flops are scan flops. Chains stay
within one clock domain and hold at most 600 flops. There are 16 chains, 15 in
the core domain and one in the AHB domain, and no chain ends on a synchronizer's
first stage. Clock gates are integrated clock-gating cells whose test enable is
``scan_en``, and ``scan_en`` has its own buffer tree.

Each domain has its own reset from the chip's reset controller, asserted and
released synchronously to its clock and used without a synchronizer. Both resets
are synchronous and timed as inputs, because the kit's scan flops have no
asynchronous reset.

``core_rst_n`` gates ``cpl_ready``, ``sqh_ready``, ``crd_ready`` and ``dsc_valid``
combinationally, so no transfer is accepted in a cycle in which it is low. It must
arrive from a register in the reset controller within 200 ps of the clock, and the
paths from it to those four outputs are timed with no exception (see Timing
budget). After ``core_rst_n`` rises, a 256-cycle initialization writes all
context and status rows, and the input streams stay not ready until it ends. All
responses, credits and lists are lost in a core reset. Credits restart at zero,
and the transport engine must post each queue's full allowance again (see the
Integration notes, section Credits after reset).

While ``ahb_hresetn`` is low the core keeps scheduling with the registers it holds,
and only the AHB side's state is reset. The crossing rules under Register port
keep a handshake in flight either complete or not carried out.

``tick_1us`` is a one-cycle pulse synchronous to ``core_clk``, once in 850 cycles at
850 MHz and once in 1,000 cycles at 1 GHz (see Speed grades).

Timing budget
-------------

The budgets below are at the slow corner (SS, 0.63 V, 100 C). The macro figures
are estimates, since the SRAM views are typical only.

.. list-table:: Macro-to-flop path
   :header-rows: 1

   * - item
     - ps
   * - period
     - 1,176
   * - setup uncertainty
     - -35
   * - macro clock to read data, 218 ps plus 10% derate
     - -240
   * - flop setup
     - -40
   * - 5% OCV on the 861 ps left for the data path
     - -43
   * - 5% OCV on about 150 ps of clock path past the common point, at each end
     - -15
   * - available for logic and wire with no skew
     - 803

The bank loop runs from a context macro to the write-back and forwarding flops in
its own tile, where the skew is small. Its logic is budgeted at 550 ps, which
leaves about 250 ps for the wire from the read-data pins into the channel, the
flop's input wire and repair.

The chase path runs from a bank macro through the forwarding select, the crossbar
leg and the next-head select into a scheduler flop. It is estimated at 640 ps,
with about 150 ps for a leg of up to 180 um. The clock skew between bank macros
and scheduler flops is held within 30 ps, which leaves 803 - 30 - 640 = 133 ps of
margin. With the full 80 ps skew allowed elsewhere the margin falls to 83 ps. This
path cannot be pipelined because of the 14-cycle latency limit.

The reset paths from ``core_rst_n`` to the stream outputs pass through the block
within one cycle. With the 200 ps input budget and the output budget of each
interface, less 35 ps of uncertainty, they have:

.. list-table::
   :header-rows: 1

   * - output
     - output budget (ps)
     - path from ``core_rst_n`` (ps)
   * - ``cpl_ready``
     - 620
     - 321
   * - ``sqh_ready``
     - 530
     - 411
   * - ``crd_ready``
     - 450
     - 491
   * - ``dsc_valid``
     - 420
     - 521

These paths include the wire from the south edge to the west and east edges, up
to about 200 um. At half the period (588 ps) for ``core_rst_n`` the path to
``cpl_ready`` would have -67 ps, which is why the early budget is required.

Speed grades
------------

The block has two speed grades, which are the same design: the same RTL, ports,
macros, die, pin positions and grid, so that the chip floorplan takes either.
Each is a sign-off level of its own, built in its own folder from the same
scripts (``make LEVEL=...``).

.. list-table::
   :header-rows: 1

   * - item
     - ``imola_cqs``
     - ``imola_cqs_1ghz``
   * - ``core_clk`` period, functional
     - 1.176 ns (850 MHz)
     - 1.000 ns (1 GHz)
   * - crossing bound, AHB to core and core to AHB
     - 1,176 ps
     - 1,000 ps
   * - ``tick_1us`` input budget, half the core period
     - 588 ps
     - 500 ps
   * - ``tick_1us`` interval
     - 850 cycles
     - 1,000 cycles
   * - macro power for IR (256x128, 256x64, 256x34)
     - 6, 4 and 3 mW
     - 7.1, 4.7 and 3.5 mW
   * - ``ahb_hclk``, scan shift, port budgets, ``core_rst_n`` budget, targets
     - as stated above
     - the same

The port budgets are the neighbours' figures and do not scale with the period.
At 1 GHz the macro-to-flop path leaves 1,000 - 35 - 240 - 40 - 34 - 15 = 636 ps
for logic and wire with no skew, and the reset paths from ``core_rst_n`` keep
200 ps at the input, so they have 145 ps to ``cpl_ready``, 235 ps to
``sqh_ready``, 315 ps to ``crd_ready`` and 345 ps to ``dsc_valid``, including the
wire from the south pin. Scan shift is the same at both grades. The core of
214.812 x 152.28 um is set for both grades, since the 1 GHz netlist at 52%
would have widened the die by 0.27 um.

Functional ECO 1
----------------

Functional ECO 1 adds the status condition of the solicited-event flag
(section Coalescing and capsules, and Interface, section Coalescing) to both
grades, as an ECO on their routed databases. Its levels, ``imola_cqs_eco1`` at
850 MHz and ``imola_cqs_1ghz_eco1`` at 1 GHz, are those of release 1.2. The
levels ``imola_cqs`` and ``imola_cqs_1ghz`` keep the layouts of release 1.1 and
the old rule.

The bank's status loop already sets the flag for a capsule offered with more
pending 0, which is how a queue's last response is marked (Microarchitecture,
section Bank). The capsule builder offers the status operation to the bank in
cycle *a* + 2 with more pending in bit 0 of its argument (Microarchitecture,
section Capsule builder). The ECO therefore changes only what the capsule
builder offers. A capsule with a non-zero status field is offered with bit 0
clear, and the bank's loop sets the flag and clears the count as for a last
response. The queue's next capsule then finds a count of 0 and takes a new
stamp with age 0. The bank's one-cycle loop (section Bank pipelines) is not
touched.

Each of the four held slots of the capsule builder gets a reduction of its 15
status bits (the held entry's dword 3, bits 31:17), which gates the slot's
more-pending bit on its way into the existing status-slot select. The gated
bit goes nowhere else. The gate is placed ahead of the select so that the
select still drives the long net to the status stage registers of the eight
banks, and only short nets inside the capsule builder change. The reduction
lengthens the path from the held entry's registers to those stage registers,
and its slack is judged at both ECO levels.

.. list-table::
   :header-rows: 1

   * - item
     - in ECO 1
   * - capsule builder
     - a reduction and gate for each of the four held slots, ahead of the status-slot select
   * - registers
     - none added, so the scan chains and the clock tree stay
   * - bank status loop, bank crossbar
     - unchanged
   * - descriptor bit 161 (more pending)
     - unchanged, from the capsule builder's own register, so it shows the true more pending
   * - rate, 14-cycle idle latency, ports, other descriptor fields
     - unchanged

The RTL in ``rtl/`` stays as released. The change is the patch
``eco/rtl.patch``, and the change of the reference model and testbench is the
patch ``eco/bench.patch``. For the two ECO levels make applies both patches to
a copy of the sources in the level's build folder (``build/LEVEL/src``).

The layouts are made by an ECO script (``eco/eco1.tcl``) on each grade's
routed database of release 1.1. It keeps the ports, pins, outline, placement
and clock tree of that database, and no logic cell of it is moved or removed.
The findings of the review of the ECO and their covers are rows 33 to 36 of
the Design review.

Functional ECO 2
----------------

The completion queue entry of the NVMe base specification carries the SQ head
pointer and the SQ identifier in dword 2, and a back end that builds whole
entries fills them. The capsule builder replaces dword 2 with its own stamps
(section Coalescing and capsules), yet up to ECO 1 the ingress manager dropped
every completion whose dword 2 (bits 95:64 of the completion word) was not
zero and counted it in ``CPL_DROP``. Functional ECO 2 stores every completion
that is taken and ignores its dword 2. The drop pulse is never raised, and
``CPL_DROP`` keeps its counter and reads 0. SQ-head updates and credit returns
keep their reserved-field checks and drop counters. ``VERSION`` reads
0x0001_0002 on the ECO 2 layouts. The grades' own layouts and those of ECO 1
read 0x0001_0000, since ECO 1 left ``VERSION`` as it was. The rate, the
latency, the ports and every descriptor field are unchanged (Interface,
sections Completion word and Registers).

ECO 2 is a metal-only change on the routed ECO 1 layout of each grade, at the
levels ``imola_cqs_eco2`` (850 MHz) and ``imola_cqs_1ghz_eco2`` (1 GHz), so
its layouts also carry the status condition of ECO 1.

The RTL change is ``eco/rtl2.patch``, applied after ``eco/rtl.patch``. It
removes the dword 2 check of the ingress manager, its spare pair and its drop
pulse together, and sets ``VERSION``. The spare pair held the two free entries
of a dropped completion for the next completion. Without drops it would never
fill, and with the check alone removed it and the drop pulse would be logic
that no input reaches, which coverage cannot reach and in which no mutant can
be caught. Every register left in the patched RTL can be reached and
observed. The ``CPL_DROP`` counter stays in the register port with no
increment. ``rtl/``, ``tb/`` and the patches of ECO 1 stay as released, and
for the ECO 2 levels make applies ``eco/rtl.patch``, ``eco/bench.patch``,
``eco/rtl2.patch`` and ``eco/bench2.patch`` in this order to the copy in
``build/LEVEL/src``.

.. list-table::
   :header-rows: 1

   * - item
     - patched RTL
     - ECO 2 layouts
   * - dword 2 check (reduction of bits 95:64)
     - removed
     - in place, its output's live loads moved to constant nets
   * - spare pair (valid register and 18 index registers)
     - removed
     - in place, unobservable
   * - drop pulse (``cpl_drop_inc``)
     - removed, held at 0
     - register in place and unobservable, its loads moved to constant nets
   * - ``CPL_DROP`` counter
     - kept, no increment
     - kept, no increment
   * - ``VERSION``
     - 0x0001_0002
     - bit 1 set by a spare AO21 at the read data register
   * - SQ-head update and credit return checks
     - unchanged
     - unchanged

A respin of a grade may change only the masks of M2 to M4 and V1 to V3, six
masks in all. Every cell, fill and decap included, keeps its master and its
place, and the change is built from the spare cells and tie nets of the base
layers (section Spare cells). Each ECO 2 level includes the locked limits of
its grade unchanged. Its frozen check starts from the grade's ECO 1 routed
DEF and keeps the ports, pins, pin order, outline, placement, base layers and
clock tree. M1, V4 and every layer above V4, by the names of the kit's
technology LEF, are held and may not change. The level's goals are 0 cells
added, removed, moved and resized, and at most 40 nets rerouted.
``make LEVEL=imola_cqs_eco2 final`` (or ``LEVEL=imola_cqs_1ghz_eco2``) builds
the grade's ECO 1 level first and then the edit of ``eco/eco2.mk``.

Cut points and values
~~~~~~~~~~~~~~~~~~~~~

``eco/eco2_plan.py`` plans the edit from the ECO 1 level's final netlist and
DEF and from the cells' Liberty functions. It finds every object by query, by
a cell's function, a net's connections and the distance between places, and
the registers of the removed logic by their RTL names, never by a layout's
cell name.

The sources of the removed function are the inputs ``cpl_data[95:64]`` and the
outputs of ``spare_valid`` and ``cpl_drop_inc``. The script follows the nets
that these sources alone set, which are the reduction and what only it feeds.
The registers ``spare_valid``, ``cpl_drop_inc`` and the 18 index registers of
the spare pair, the logic that only they read and the reduction's gates stay
in place, and no output depends on them. Every load of those nets outside
this logic is a cut input and moves to a constant net.

Each cut input takes the value that it has with dword 2 zero and the spare
pair empty, found by evaluating the netlist. That value can be high, because
synthesis merged the reduction into the gates of ``accept``, where the cut
carries a zero test. Tied low, such an input would hold ``accept`` low for
every completion, and the free map would drain after 256 completions.

A high comes from a spare inverter and a low from a spare buffer, each with
its input left on its group's tie-low net. Where every live load of a net is
a cut input of one value, the net itself becomes the constant net. Its
driver's output pin is taken off and the nearest spare cell of that value
drives the net, so that its loads keep their wiring. Any other cut input
moves to a new constant net, driven by the nearest free spare cell of its
value, which also serves the cut inputs of that value within 20 um
(``--reach``), twelve at most (``--fanout``), since an x1 spare cell with 18
inputs over 14 um gave 0.33 ns of slew at SS against the limit of 0.32.

A cut net that keeps a scan input loses most of its load, so the scan path
through it gets faster. At 850 MHz the drop register's path to the next
chain flop then missed hold at FF by 0.9 ps in a first layout. The scan input
of every such net therefore moves behind the nearest free spare buffer, whose
input joins the cut net. The chain keeps its order and polarity.

``VERSION`` gains bit 1 at the register port's read data register. A spare
AO21 drives the D input of bit 1. Its B input takes the register's old D net,
and A1 and A2 take the net that loads ``VERSION``, or two nets whose AND is
that term where no single net carries it. The script finds the term as the
next state of bit 16, the one bit set in the old ``VERSION``, with bit 16's
own state at zero.

Before the plan is written, the script simulates the edited netlist against
the unedited one over 4,096 random vectors (``--vectors``), half of them
addressing ``VERSION``, with dword 2 zero and the spare pair empty in the
unedited netlist. Every live register input and every output port must
match, and the D input of read data bit 1 must differ by the ``VERSION`` term
alone. ``eco/eco2_def.py edit`` then applies the pin moves to the ECO 1 DEF.
The netlist written from the edited DEF (``eco/eco2_db.tcl``) must be proved
equal to the twice-patched RTL by the equivalence check before any routing
(``make eco2-equiv-edited``).

Routing with held wiring
~~~~~~~~~~~~~~~~~~~~~~~~

A changed net keeps its wiring, and only its M2 to M4 and V1 to V3 pieces
change. Only the via on each moved pin is taken off. Where the net's wire
ends on that via, the via's M2 plate stays as a patch, so that the wire keeps
its shape. The rest of the wire to the moved pin stays as an unloaded stub.
Cutting it back left new line ends beside other nets, and the minimum area
of short remnants under held vias, at every cut in earlier layouts, and cost
the nets their load (``--radius`` takes the dead wiring within a radius of
each moved pin off, and carries what served only pins bound for one new net
over to it). Where the router finds no way onto a moved pin beside the old
net's stub, the next attempt clears the stub's M2 to M4 pieces beside that
pin, never one joined to wiring on a held layer, and joins the net again
around it. A piece that joins two kept pieces is never taken off, and a
piece left with no pin and nothing on a held layer would float and goes.
Every stub is stated in the record of the run.

A new connection to a cell pin needs a V1 via, whose M1 plate lies inside
the pin's M1 shape, so the M1 mask is unchanged. The splice refuses any other
new shape on M1 and any new shape on V4 or above. The frozen check counts such
a via on M1, so each level names the nets that gain or lose one under
``[frozen] except``, as ``make eco2-pin-vias`` lists them from the logs of the
edit.

The changed connections are routed in a session of their own
(``eco/eco2_route.tcl``), on M2 to M4 for signals and clocks alike.
``eco/eco2_def.py`` writes the session's layout, in which the changed
connections are the only nets. Every other net keeps its shapes as fixed
special wiring, cut to a window around the change, and M2 to M4 are blocked
outside that window. Each changed net's kept wiring is reached through a tap
on one of its own M2 to M4 pieces, the one nearest the pins that it must
reach, so that each added branch starts from an existing piece of the net.

After each attempt ``eco2_def.py check`` reads the router's violations and
keeps those that touch a new wire, leaving out those between a net and its
own kept wiring and those that the kept wiring covers. A tap that the router
cannot reach counts as a violation at its place. An attempt that leaves one is followed by another, which
clears the net's own M2 to M4 pieces beside the moved pins at the violation
and picks taps away from it, up to three attempts in all. A net that cannot
be closed on M2 to M4 in three attempts may use M5 and V4, and is listed as a
miss. ``eco2_def.py splice`` adds the routed wires to the edited DEF. The
extraction joins a net's paths only at shared points, so the splice splits a
kept segment wherever a new wire ends on it, leads an end inside a via's
plate to its centre, and drops new wire that runs over kept wire, which would
close a loop. The spliced DEF takes the place of the fill stage, so that the
flow's own final report and GDS merge write the DEF, netlist, SPEF and GDS.

The findings of the review of ECO 2 and their covers are rows 42 to 44 of the
Design review.

Floorplan
---------

The core is a 1.4:1 rectangle, wider than tall, at 52% utilization (cells, taps
and macros over the core area). The logic area below is an estimate, to be
replaced by the first synthesis figure.

.. list-table::
   :header-rows: 1

   * - item
     - instances
     - area (um\ :sup:`2`)
   * - macros (from the LEF views)
     - 18
     - 11,427
   * - scan flops (SDFHx1, 0.365 um\ :sup:`2`), estimate
     - 6,000
     - 2,190
   * - other cells and buffers (0.09 um\ :sup:`2` average), estimate
     - 37,000
     - 3,330
   * - tap and end cells (0.029 um\ :sup:`2`), estimate
     - 7,000
     - 200
   * - total
     - 50,000
     - 17,150

The core area is 17,150 / 0.52 = 32,980 um\ :sup:`2`. At 1.4:1 this gives a core
of 214.9 x 153.9 um, rounded up to 3,980 sites of 0.054 um and 570 rows of
0.27 um. With a margin of 2 um for pins the die is about 219 x 158 um.

The core fits the macro rows as follows. A bank tile is its context macro and its
status macro with their pin edges facing each other across a 14.04 um channel
(260 sites) that holds the bank's pipelines. The channel is not narrower than
14 um, because narrower rows beside a macro get no tap cells. A tile is
16.72 + 14.04 + 8.93 = 39.69 um wide and 42 um tall. Four tiles sit flush with
the south core edge and four along the north edge, two each side of a central
gap of 214.9 - 4 x 39.69 = 56.2 um. The north row stands up to one stripe pitch
(0.768 um) below the core edge, so that the supply stripes of every macro line
up (section Power and stack). West of the gap a tile holds its context macro on the
west, and east of the gap the tile is mirrored, so that the wider context
macros stand at the row ends, where the bumps feed from one side only.

The two response buffer macros stand back to back in the centre of that gap
(33.44 x 84 um), with RB0's pins west towards the ingress manager and RB1's pins
east towards the capsule builder. They leave 34.9 um above and below for the
register port and the clock entry. Where they overlap the bank rows by 7 um, the
pockets of about 11 x 7 um between them and the tiles are blocked for placement,
again because short rows beside a macro get no taps. The scheduler sits just east
of the response buffer, and the farthest bank is about 180 um of wire from it.

.. code-block:: text

                          north: ahb_*, tick_1us
   +--------------------------------------------------------------------+
   | [B0 ctx|ch|sts][B1 ctx|ch|sts]  AHB regs, CDC  [B2 ...][B3 ...]    |  42 um
   |                                 +-----+-----+                      |
   |                                 |     |     |                      |
 W | ingress, free map,              | RB0 | RB1 |  scheduler, capsule  | E
   | SQ-head intake                  |pinsW|pinsE|  builder, credit     |
   |                                 |     |     |  intake              |
   |                                 +-----+-----+                      |
   | [B4 ...][B5 ...]              clock entry, resets  [B6 ...][B7 ...]|  42 um
   +--------------------------------------------------------------------+
                 south: core_clk (mid-edge), core_rst_n, scan_*

Each macro's pin edge faces the logic of its tile or, for the response buffers,
its neighbour unit. Both bank rows use the same orientations, so the read-data
pins, which lie in the lower part of a macro's pin edge, face the core centre in
the north row and the south core edge in the south row.

.. list-table::
   :header-rows: 1

   * - macros
     - position
     - orientation
   * - ``u_bank[0:1].u_ctx_ram``, ``u_bank[4:5].u_ctx_ram``
     - west of the gap, west in the tile, pins east
     - MY
   * - ``u_bank[0:1].u_sts_ram``, ``u_bank[4:5].u_sts_ram``
     - west of the gap, east in the tile, pins west
     - R0
   * - ``u_bank[2:3].u_sts_ram``, ``u_bank[6:7].u_sts_ram``
     - east of the gap, west in the tile, pins east
     - MY
   * - ``u_bank[2:3].u_ctx_ram``, ``u_bank[6:7].u_ctx_ram``
     - east of the gap, east in the tile, pins west
     - R0
   * - ``u_rsp_ram[0]``
     - centre, pins west
     - R0
   * - ``u_rsp_ram[1]``
     - centre, pins east
     - MY

The pins fit their edges with room to spare, at one pin per four tracks
(0.192 um on M4 for the west and east edges, on M5 for the north and south
edges):

.. list-table::
   :header-rows: 1

   * - side
     - pins
     - edge used (um)
     - edge available (um)
   * - west (completions, SQ-head updates)
     - 196
     - 37.6
     - 69.9 between the macro rows
   * - east (descriptors, credit returns)
     - 228
     - 43.8
     - 69.9 between the macro rows
   * - north (AHB-Lite, ``tick_1us``)
     - 93
     - 17.9
     - 56.2 of central gap
   * - south (clock, reset, scan)
     - 35
     - 6.7
     - 56.2 of central gap

Macro placement, pin placement and the grid are scripts that find their objects
by query.

Spare cells
~~~~~~~~~~~

Spare cells for metal-only fixes are placed in groups before global placement,
fixed and dont-touch. A group contains one tie-low cell and ten regular-Vt logic
cells, and every input of the logic cells is tied to the tie-low output, while
the outputs are left open. Registers are not included.

.. list-table::
   :header-rows: 1

   * - cell
     - count
   * - ``INVx1_ASAP7_75t_R``
     - 2
   * - ``BUFx2_ASAP7_75t_R``
     - 1
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 1 each
   * - ``AND2x2_ASAP7_75t_R``, ``OR2x2_ASAP7_75t_R``
     - 1 each
   * - ``AO21x1_ASAP7_75t_R``, ``OA21x2_ASAP7_75t_R``
     - 1 each
   * - ``XOR2x2_ASAP7_75t_R``
     - 1
   * - ``TIELOx1_ASAP7_75t_R``
     - 1

A group is 3.51 um wide and one row tall. The groups stand on a grid over the
core with a pitch of at most 21 um (``SPARE_GROUP_PITCH``), so the
214.81 x 152.28 um core is cut into 11 x 8 cells of 19.53 x 19.04 um. Each
cell that holds row space for a whole group gets one, in the row and at the
site nearest its centre, and 68 of the 88 cells do (figures of the placement
of bb9c30e at both grades). Every bank channel holds
two groups. A point of the rows is then at most 12.40 um from a group, within
the 15 um that a fix may reach. The strips between the corner macros and the
west and east core edges hold no rows, because they are narrower than a tap row
piece, so no cell stands there and they are not counted. The 748 cells are
2.0% of the 37,440 logic cells of the 850 MHz placement by count and take
61.5 um\ :sup:`2`. ``runs/spare_cells.png`` (``make spare-image``) shows the
groups on that placement.

Instances are named ``spare_NN_*`` by group, with the tie net
``spare_NN_low``. A net and a cell of one name would make the written netlist
unreadable to sign-off. Both grades have the same die and macros, so their
groups stand at the same sites.

Clocking
--------

``core_clk`` enters at the middle of the south edge. Its tree is a designed trunk
from that pin north to the centre and out to the two macro rows, built on M5 and
M6. The trunk uses non-default rules of 0.12 um on M5 and 0.16 um on M6 with
0.096 um spacing. These are the narrowest wide widths in the kit's width tables
(a plain double width of 0.048 or 0.064 um is not a legal width). A trunk wire on
M6 takes five tracks, and these are counted apart from the grid's share. The wire
estimate for the trunk uses its own layer.

The trunk ends in four taps, one for each quadrant of the core, and each tap
drives a tree of its own. The tree builder balances each tree alone, so after
the trees are built a buffer goes in front of the tap with the earliest sink,
as long as that tap's latest sink stays before the latest sink of all.

The macros' clock pins hang on the register tree's leaves, balanced with the
flops. The farthest sinks are the clock pins of the north corner macros, about
260 um of wire from the root. Insertion delay is at most 350 ps and skew at most
80 ps over all registers and macro clock pins. The skew between bank macros and
scheduler flops is held within 30 ps for the chase path.

``ahb_hclk`` enters from the north and drives a small tree in the north part of
the central gap.

Hold repair
-----------

Hold is repaired by class of endpoint, with the kit's hold cells ``HB1xp67``
and ``HB4xp67``, which the platform bars together with every other ``xp``
cell. Only hold repair uses them. Synthesis, sizing and setup repair keep the
platform's cell set.

.. list-table::
   :header-rows: 1

   * - class of endpoint
     - cells
     - margin on global routes, 850 MHz / 1 GHz
     - margin on extracted wires, 850 MHz / 1 GHz
   * - SRAM input pins
     - ``HB4xp67`` where the pin lacks more than 20 ps, else ``HB1xp67``
     - 15 / 10 ps
     - 9 / 5 ps
   * - register inputs whose earliest path starts at an input port
     - ``HB1xp67``, or ``BUFx2`` where the setup slack is under 60 ps
     - 12 / 5 ps
     - 7 / 7 ps
   * - scan shift paths and the rest
     - ``HB1xp67``, then the platform's buffers for what is left
     - 3 / 4 ps
     - 7 / 7 ps

After the clock tree only ends that fail are mended. After global routing each
class is repaired to its margin before setup repair, because setup repair also
mends failing hold ends and would do so with ``BUFx2``. After detailed routing
the ends under the routed margins get a cell each on the extracted wires, in
up to two rounds, with fill cleared around the new cells and the touched nets
routed again. One cell serves the failing pins of a net that lie within a
10 um bin and stands at their centre. A cell placed by class is dont-touch,
since later sizing took ``HB4xp67`` back to ``HB1xp67``.

Each margin is the gap between the flow's own hold at FF and sign-off's on the
same layout, over the ends within a few picoseconds of failing (``make
hold-gap``). The global-route margins cover the 90th percentile of that gap
on the release 1.1 layouts, and the routed margins its largest value on the
first layouts with these steps (runs/layout_revision.rst).

The ``tick_1us`` input buffer is moved to its pin after the clock tree and
held there, because placement takes the buffer of a wide fanout input to its
loads and leaves the long wire on the port net, outside the timing model.

Power and stack
---------------

A build-time script derives the cut platform from the kit's. It deletes M8, M9,
the cut layers V7, V8 and V9, and all vias and via rules on them, from the
technology LEF and the routing and extraction set-up, and changes nothing else.
The Pad layer stays. Signals route on M2 to M7.

The grid is M1 rails with M6 and M7 straps. M7 (vertical) and M6 (horizontal)
both have a 0.064 um track pitch, legal widths of 0.032, 0.16, 0.288, 0.416 and
0.544 um, and a spacing of 0.072 um next to a wide wire. A strap of width
0.032 + 0.128\ *n* um therefore takes 2\ *n* + 3 tracks. The widest strap
(0.544 um, 11 tracks) carries the most metal per track, and M7 uses it. An M6
strap lies on a rail of its own net, and one wider than 0.288 um would come
within 0.072 um of the other net's rail landings, so M6 uses 0.288 um.

.. list-table::
   :header-rows: 1

   * - layer
     - strap
     - tracks per VDD and VSS pair
     - limit
     - pairs in 40 um
     - share
   * - M7
     - 0.544 um
     - 22
     - 25%
     - 7 (5.71 um pair pitch)
     - 24.6%
   * - M6
     - 0.288 um
     - 14
     - 15%
     - 6 (6.67 um pair pitch)
     - 14.0%, and 0.12% for the clock trunk

At 5.71 um each status macro (8.93 um wide) is crossed by at least one VDD and
one VSS strap on M7. Where only one strap of a net crosses a macro's supply
stripes, the nearest strap of that net outside it (within 3 um) moves onto the
stripes, so that every status macro is crossed by two straps of each net and
takes its current from both sides. The rails join the M7 straps through via stacks where they
cross, and so do the macros' M4 supply stripes. The M6 straps tie the M7 straps
together. Over a macro the M4 stripes change net every 0.384 um, so an M6 strap
passes a macro only on a track within 0.117 um of a stripe of its own net. Each
strap is moved by up to three rail pairs to such a track, and the north macro
row and the response buffers sit a whole number of stripe pitches (0.768 um)
from the south row so that one track passes all of them. Where an M6 and an M7
strap of one net cross without a via stack, they get V6 cuts of their own.

With the flow's resistance for M7 (12.5 ohm/um at 0.032 um, 0.40 ohm per square)
the M7 straps give about 0.40 x 5.71 / 0.544 = 4.2 ohm per square per net.

The grid is fed from bumps landing on M7 over the block, in the plan of the
Integration notes, section Power and bumps: six columns 35.8 um apart and four
rows 36.6 um apart, lined up with the macro rows, with one VDD and one VSS bump
in each cell. Each bump is modelled as its pad footprint over the straps
beneath it. The north bank row draws 4 x (4 + 3) mW over 4 x 1,667 um\ :sup:`2`, about
4.2 uW/um\ :sup:`2`. A bump on a 50 um pitch carries about 17 mA there and the drop
comes to about 20.6 mV, 3.3% of 0.63 V. For a fixed grid the drop scales with the
current per bump, so a 40 um pitch gives about 20.6 x 0.64 = 13.2 mV (2.1%). Both
figures are estimates that leave out the via stacks and the one-sided edge rows,
and the drop is checked from the floorplan on. Static IR drop is at most 3% per
rail at SS, with the macro power of the Memories table. The 3% is the block's
share, and the chip's own drop above the bumps is budgeted separately.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured by
   * - setup and hold, both modes
     - SS and FF (hold at both), 5% OCV, uncertainty 35 ps setup and 8 ps hold
     - sign-off
   * - port budgets
     - Integration notes, section Port budgets
     - sign-off
   * - core insertion delay and skew
     - 350 ps and 80 ps over registers and macro clock pins
     - project script after the clock tree
   * - skew, bank macros to scheduler flops
     - 30 ps
     - project script after the clock tree
   * - SLVT share
     - 35% of cells
     - project script
   * - static IR drop
     - 3% per rail at SS
     - sign-off
   * - grid tracks
     - 15% of M6, 25% of M7
     - project script
   * - shapes above M7
     - none
     - sign-off routing on the cut LEF
   * - throughput
     - 2.0 cycles per capsule
     - testbench, ``workload`` run (``FIGURE cycles_per_capsule``)
   * - latency, idle queue
     - 14 cycles
     - testbench assertion ``latency_idle_queue``
   * - size
     - about 45,000 placed instances, taps and macros included, fill and decap aside
     - sign-off placed cell count, with taps and macros added

Measured performance
--------------------

The figures are those of the release-bar sign-off run of commit 79a4dce, whose
bench runs print them. The mixed-quanta workload ran at 1.731 cycles per
capsule. The latency is the worst that the assertion saw over all runs
(``latency_idle_queue`` line of each run's log).

.. list-table::
   :header-rows: 1

   * - figure
     - testbench output
     - limit
     - measured
   * - workload, cycles per capsule
     - ``FIGURE cycles_per_capsule``
     - 2.0
     - 1.741
   * - single queue, cycles per capsule
     - ``FIGURE single_queue_cycles_per_capsule``
     - none
     - 4.016
   * - single bank, cycles per capsule
     - ``FIGURE single_bank_cycles_per_capsule``
     - none
     - 5.609
   * - idle-queue latency, cycles
     - assertion ``latency_idle_queue``
     - 14
     - 11, and 14 under SQ-head updates (limit 17 there)
