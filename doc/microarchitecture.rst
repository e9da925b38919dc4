Microarchitecture
=================

The core of imola-cqs is built around its context banks. Every operation on a
queue, whatever unit asks for it, is carried out by the bank that holds the queue,
as a read, one cycle of logic and a later write of the queue's context or status
word. The requesters (ingress manager, event intake, scheduler, capsule builder
and register port) present operations to the banks through the bank crossbar, and
each bank returns one registered result per cycle. The scheduler chases its active
lists through the context words, the capsule builder reads the response buffer and
sends the descriptor, and the free map supplies entries to the ingress manager.

Queue *q* lives in bank *q* mod ``CTX_BANKS``. With eight banks the bank holds
the queue in row *q*\ [10:3] of one context macro and one status macro. The
four-bank case is described at the end of this chapter.

Cycle numbers count rising edges of ``core_clk``. A register loaded at edge *n*
is seen in cycle *n* + 1, and an operation is said to be taken by a bank in the
cycle in which the bank drives its macro address for it.

Words
-----

.. list-table:: Context word (256x64 macro)
   :header-rows: 1

   * - bits
     - field
     - use
   * - 7:0
     - quantum
     - capsules granted per visit, 1 after initialization
   * - 15:8
     - deficit
     - capsules left in the current visit
   * - 27:16
     - credits
     - transport credits, saturating at 4095
   * - 38:28
     - next
     - successor on the active list
   * - 39
     - active
     - the queue is on an active list or in the window
   * - 48:40
     - head
     - oldest written entry
   * - 57:49
     - tail
     - reserved entry, written by the next completion
   * - 58
     - valid
     - head and tail are in use
   * - 63:59
     - spare
     - always 0

The queue holds a written response when valid is 1 and head differs from tail.

.. list-table:: Status word (256x34 macro)
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - SQ head
   * - 23:16
     - coalescing count
   * - 33:24
     - age stamp

.. list-table:: Response buffer entry (256x128 macros, index bit 0 selects the macro)
   :header-rows: 1

   * - bits
     - field
   * - 95:0
     - CQE dwords 0, 1 and 3
   * - 116:96
     - bits 31:11 of the host queue ID word
   * - 125:117
     - index of the entry reserved for the queue's next response
   * - 127:126
     - spare, written as 0

Internal messages
-----------------

Each requester holds one operation in a register and presents it to the bank of
its queue until the bank takes it. The bank answers with an acknowledge in the
same cycle, and with a result two cycles later, when its loop has run. An append,
credit or quantum operation that has been refused for seven cycles is marked
urgent, which keeps a busy bank from starving it.

.. list-table:: Context operations
   :header-rows: 1

   * - operation
     - source
     - arguments
     - result
   * - grant read
     - scheduler
     - window slot
     - grant or refusal, and the context word's next field in the cycle after the read
   * - head advance
     - capsule builder
     - next index, hold, window slot
     - freed entries, a further grant, requeue or leave
   * - link
     - scheduler
     - successor queue
     - none
   * - quantum
     - register port
     - write flag, value
     - quantum read
   * - append
     - ingress manager
     - two free entries
     - write index, reservation, unused entry, activation
   * - credit
     - event intake
     - credits returned
     - overflow, activation

.. list-table:: Status operations
   :header-rows: 1

   * - operation
     - source
     - arguments
     - result
   * - capsule
     - capsule builder
     - more pending
     - SQ head, count, age, flag, overflow
   * - SQ head
     - event intake
     - SQ head
     - queue and SQ head, seen by the capsule builder
   * - scrub
     - bank itself, on the tick
     - row
     - none

A grant is kept in a register of its bank until the capsule builder takes it. It
holds the queue, the granted entry, the tail at the time of the grant, the credits
left after the grant, the hold flag (deficit left after the grant) and the window
slot.

At most one append, one credit, one head advance, one link, one quantum access and
one grant read are taken in any cycle, because each comes from a single register.
The crossbar therefore returns each kind of result as the OR of the banks' results
of that kind.

Bank
----

Each bank has a context port and a status port, each with its own macro, loop
stage and two-entry write-back buffer.

Port order
~~~~~~~~~~

In every cycle each port does one of the following, in this order of priority.

.. list-table::
   :header-rows: 1

   * - context port
     - status port
   * - initialization write
     - initialization write
   * - forced drain
     - forced drain
   * - urgent quantum, append or credit
     - scrub read
   * - grant read
     - SQ head or capsule read, in turn when both wait
   * - drain when the buffer is full
     - drain
   * - head advance, link, quantum, then append or credit in turn when both wait
     -
   * - drain
     -

A forced drain is needed when both buffer entries are in use and the operation in
the loop stage will write a row that neither holds. A grant read that meets a
forced drain or an urgent operation is refused. The buffer merges a result into the entry of the same
row, so a row is never held twice and a grant's write-back is usually completed by
the head advance that follows it.

Head advances go ahead of link writes, and a bank takes head advances, appends and
credit returns while a link for it waits. A waiting link cannot land after its
queue is activated, because the scheduler removes it when it takes the queue
(section Chase and links).

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - context port
   * - *t*
     - operation taken, macro read issued, operation loaded into the loop stage
   * - *t* + 1
     - read data, forwarding compare on the row against the buffer, loop, result
       and write-back loaded
   * - *t* + 2
     - result register seen by the requesters

Forwarding takes the buffer entry whose row matches, else the macro data, so an
operation never sees a word older than the last result for its queue. The status
port has the same stages.

Loop
~~~~

The context loop does the following for each operation.

Append
   When the queue is valid, the write index is the tail, the first free entry
   becomes the new tail and the second goes back to the free map. Otherwise the
   write index is the first free entry, the second is reserved and the queue
   becomes valid. An inactive queue with credits is activated.

Credit
   The credits are added, saturating at 4095 with an overflow pulse. An inactive
   queue with a written response and credits is activated.

Grant read
   When the bank's grant register is free, one credit and one capsule of deficit
   are taken and the grant is loaded, else the read is refused. The next field goes
   to the scheduler in either case.

Head advance
   The head moves to the next index and the old head is freed. If the next index
   equals the tail the queue is empty, the tail is freed too, and the queue leaves
   with active, valid and deficit cleared. A queue without credits also leaves. A
   queue whose deficit is 0 gets its quantum again and is activated for the tail of
   the list. Otherwise the head advance grants the next entry at once when the grant
   register is free, and reports that the window slot must read again when it is
   not.

Link
   The next field is written.

Quantum
   The quantum is returned and, on a write, replaced.

Every activation sets active, loads the quantum as deficit and clears the next
field.

The status loop does the following.

Capsule
   The count including this capsule is the stored count plus one, saturating at 255
   with an overflow pulse. For the first capsule after a flag (stored count 0) the
   age is 0 and the stamp is set to the tick count, else the age is the tick count
   less the stamp. The flag is set by the count threshold, the age threshold or
   more pending 0, and clears the count.

SQ head
   The field is written and the value returned.

Scrub
   A stamp older than 512 ticks is set to the tick count less 512. The word is
   written only then.

Scheduler
---------

Active lists
~~~~~~~~~~~~

The active list is two linked lists through the next fields. Activations are
appended to the lists in turn and queues are taken from them in turn, which keeps
one FIFO order. The scheduler holds each list's head, tail, whether the head is
known, and the queue whose next field it is waiting for.

Up to three activations arrive in a cycle (from an append, a credit and a head
advance) and all are taken. Appending a queue to a list that is not empty writes a
link from the tail to it. When the list whose turn it is to be taken from is empty,
an activation goes straight to the window.

Window
~~~~~~

The window has four slots. A slot is free, reading, waiting to read again, or
granted with deficit left. The scheduler issues at most one grant read a cycle,
from a register. A slot waiting to read again goes first, as soon as its bank's
grant register was seen free in the cycle before. Otherwise a free slot takes the
head of the list whose turn it is.

.. list-table:: Grant read
   :header-rows: 1

   * - cycle
     - step
   * - *s*
     - slot chosen, read registered
   * - *s* + 1
     - bank takes the read, or refuses it for a forced drain
   * - *s* + 2
     - next field returned and used for the chase, refusal at the port seen
   * - *s* + 3
     - grant result: slot freed, kept for the head advance, or set to read again

A grant that leaves deficit keeps its slot. The head advance then either grants
again, frees the slot (no deficit left, queue empty or no credits) or asks the
slot to read again. A queue therefore never has two grants in flight.

Rounds
~~~~~~

A visit begins when a queue is taken for the window and ends with the head
advance of its last grant, which requeues the queue or lets it leave. The
scheduler records up to 16 visits in the order in which they began. A requeue
joins the list only when every visit that began before it has ended, so a queue
begins its next visit only after every visit that began before its last one has
ended. A visit can still wait behind one whole visit of another queue of its
bank that began after it: the bank has one grant register, the head advances
of the visit holding it grant again at once (Head advance), and the waiting
visit's reads are refused (Window). A new queue is taken only while a visit can
be recorded.

Chase and links
~~~~~~~~~~~~~~~

After a queue is taken, the list's next head comes from that queue's grant read,
two cycles later, and the take can use it in the same cycle. When the taken queue
is the list's tail, the list is empty and nothing is chased. An activation in a
later cycle starts the list anew, so no link is written from a queue whose chase
is still open.

A link sits in the link buffer (24 entries) from its creation until its bank takes
it. Links are sent one at a time from a register, lowest entry first. For a take
in cycle *s* the buffer is searched in cycle *s* + 1 for a link from the taken
queue. The search sees the links of all appends up to cycle *s*, which are all
the links that the taken queue can have. A link that is found overrides the next
field of the read and is removed, since the word will not be read again before the
queue is appended anew. A removed link that is in the send register is cancelled
in cycle *s* + 2 unless its bank takes it in that cycle. The bank cannot take it
in cycle *s* + 1, which the take's grant read holds, so such a link runs through
the loop in cycle *s* + 3 at the latest. The queue's first head advance is taken
in cycle *s* + 5 at the earliest.

Two rules follow from this, and assertions in the scheduler check both in every
simulation:

- A queue is activated only when no link from it is left in the buffer or on its
  way to the bank. A link therefore never overwrites a next field that an
  activation has cleared. Only a queue that has been taken can requeue or leave,
  and the take removes its link.
- A chase takes the link found by the search when there is one, else the
  forwarded next field. A link written after the search would be missed, and none
  is.

The protocol models reach the same ends by another route, in which a link stays
in the table until its write has run and head advances wait behind link writes
(Protocol models, sections Counterexamples and Decisions). The block needs neither
and keeps head advances ahead of link writes.

Link buffer rule
~~~~~~~~~~~~~~~~

An accepted completion and an accepted credit return each hold a reservation of
one link-buffer entry until the bank's result shows whether they activated their
queue, and then until that activation has been placed on a list. The scheduler
counts the reservations a cycle late and registers a room flag, which is set while
the reservations and the entries in use leave at least nine entries free. The
completion and credit intakes raise their ready only with the room flag. A requeue
holds no reservation. It leaves the visit order only while the room flag is set,
and takes its entry as it joins the list. Up to three entries can be claimed in a
cycle (by a completion, a credit return and a requeue). A reservation enters the
count one cycle after it is made, and the intakes register their ready from the
flag, so at most eight entries can be claimed beyond a count that set the flag and
the buffer never overflows.

Nothing else waits on the room flag. Links drain to the banks ahead of appends and
credits, every visit can end without room, and the scheduler takes every
activation in the cycle it arrives, so the flag always rises again.

Capsule builder
---------------

The capsule builder keeps up to four capsules in grant order. It takes one grant
a cycle from the banks' grant registers, in turn over the banks, skipping a grant
whose response-buffer macro is being written in that cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - *a*
     - grant taken, response-buffer read issued
   * - *a* + 1
     - entry loaded, more pending set when its next index differs from the tail of
       the grant
   * - *a* + 2
     - head advance and capsule status operation offered to the bank
   * - *a* + 3
     - status loop in the bank
   * - *a* + 4
     - status result loaded into the descriptor register, or kept with the capsule
       when the register is still full
   * - *a* + 5
     - ``dsc_valid`` high

The head advance and the status operation are offered independently, each in
capsule order. A capsule leaves when it has gone to the descriptor register and
its head advance has been taken. SQ-head results from the banks replace the SQ
head of waiting capsules of the same queue, so a capsule stalled by ``dsc_ready``
still carries the newest SQ head when it is sent.

Ingress manager and free map
----------------------------

The ingress manager holds up to four accepted completions with the two free
entries each took at acceptance. The oldest not yet taken is offered to its bank
as an append. Two cycles after the bank takes it, the write index arrives and the
entry is written to the response buffer in that cycle, with the reservation as its
next index. A response buffer write always goes ahead of the capsule builder's
read, and the first grant of a response is decided at least a cycle later, so a
response counts for a grant only once its entry is written. A completion whose
dword 2 is not zero is accepted and dropped and pulses the drop counter. Each
accepted completion takes two entries, from the spare pair when one is held and
from the pool otherwise. A dropped completion leaves its two entries in the spare
pair, which keeps the data check off the pool.

The free map keeps 512 bits in eight groups of 64. Each group's lowest free entry
is found in one cycle and registered, and up to two entries are taken from
different groups in the next cycle into a pool of four. A group taken from in one
cycle is passed over in the next, because its registered result is stale.
``cpl_ready`` is high in the next cycle only when the pool will hold two entries or
the spare pair is held, the ingress has a free place, the room flag is set and
initialization is over.
Entries come back from appends (the unused one) and from head advances (the old
head, and the tail when the queue empties).

Event intake
------------

Credit returns and SQ-head updates each enter a four-entry FIFO whose head is
offered to the queue's bank. A word with a reserved field set is accepted and
dropped and pulses its drop counter. The tail entry loads the input in every cycle
in which the FIFO is ready, and the tail moves only for a word that is kept, which
keeps the input pins off the load enables. The ready for the next cycle leaves out the
bank's take in the current cycle, which keeps the acknowledge off the path to the
ready register.

Initialization and timer
------------------------

After ``core_rst_n`` rises, the crossbar's counter writes row *r* of every macro
in cycle *R* + *r*. The readies of the three inputs are registered and rise in
cycle *R* + 256. The age timer registers ``tick_1us``, counts ticks in 10 bits, and
asks every status port to scrub row (tick count mod 256) of each of its macros.

Idle latency
------------

.. list-table:: Completion to descriptor, idle queue with a credit
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - completion accepted, two free entries taken
   * - 1
     - append taken by the bank
   * - 2
     - bank loop, queue activated
   * - 3
     - entry written, activation placed in the window, grant read registered
   * - 4
     - grant read taken by the bank
   * - 5
     - grant loop
   * - 6
     - grant taken by the capsule builder, entry read
   * - 7
     - entry loaded
   * - 8
     - head advance and status operation taken
   * - 9
     - status loop
   * - 10
     - descriptor register loaded
   * - 11
     - ``dsc_valid`` high

Four banks
----------

With ``CTX_BANKS`` = 4, queue *q* lives in bank *q*\ [1:0]. The bank holds 512
queues in two macros of each kind. Bit *q*\ [2] selects the macro and *q*\ [10:3]
is the row, so each macro holds the queues of one eight-bank bank and the macro
count stays at 18. Each port still does one access a cycle, to the macro of its
operation, and initialization writes both macros of a bank in the same cycle. The
scrub reads row (tick count mod 256) of both macros, one after the other.
