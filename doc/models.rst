Protocol models
===============

The ordering and ownership protocol of imola-cqs is checked by two Murphi models
in ``model/``. ``messages.m`` holds the messages between the ingress manager, the
context banks, the scheduler and the capsule builder in abstract time.
``bank_pipeline.m`` holds the context banks' read-modify-write pipelines and the
scheduler's chase cycle by cycle, with the write-back buffers, forwarding, list
heads and tails, window, link table and link buffer. Both follow the
Specification (sections Response buffer and lists, Context and status, Bank
pipelines and Scheduler) together with the two fixes that their counterexamples
led to.

``make model`` generates each checker with rumur, compiles it with
``cc -O2 -mcx16`` and runs it with four threads in ``build/model/``. The target
is not part of CI. It fails when a model reports an error or a deadlock, when a
model does not finish within 300 seconds, and when a checker cannot be built or
run. The log of each model is kept beside its checker.

Size
----

Both models have three queues. Queues 0 and 1 live in bank 0 and queue 2 in bank
1, so two queues share a context port and the third competes with them only at
the scheduler. Queue 0 has quantum 2 and queues 1 and 2 have quantum 1, so a
queue can be granted twice in one visit and a queue can be sent to the tail after
a single grant.

.. list-table::
   :header-rows: 1

   * - parameter
     - messages model
     - pipeline model
     - block
   * - queues
     - 3
     - 3
     - 2,048
   * - banks
     - 2
     - 2
     - 8
   * - response entries
     - 5
     - 6, counted per queue
     - 512
   * - pending responses of one queue
     - up to 3
     - up to 2
     - up to 511
   * - credits of one queue
     - 0 to 2
     - 0 to 2
     - 0 to 4,095
   * - window
     - 2 queues
     - 2 queues
     - 4 queues
   * - link buffer
     - 2 entries
     - 2 entries
     - not fixed by the Specification
   * - write-back buffer
     - none
     - 2 entries per bank
     - 2 entries per table

Every queue on an active list holds a written response and its reservation, that
is two entries. The lists are appended to in turn, so a link is written only when
three queues are on the lists at once, two on one list and one on the other. In
the pipeline model a queue keeps its entries until its chase read has returned,
so these three queues need six entries. In the messages model a chase read can
wait while another queue drains, and links are written with four entries. The
first counterexample below also needs a queue with a second response, which
takes a fifth entry. With four entries the messages model passes, and the
pipeline model writes no link at all.

The window holds two queues instead of four, so that three queues can fill it and
leave one waiting on a list.

The transport engine holds an allowance of two credits per queue. It posts them
one at a time whenever it chooses, and gets one back with every descriptor.
Credits are therefore 0 after reset, and a queue whose allowance is partly held
back behaves as one with a smaller allowance.

Messages model
--------------

Each unit is a set of rules, and any enabled rule may fire next. Messages travel
on channels that keep their order.

.. list-table::
   :header-rows: 1

   * - message
     - from
     - to
     - channel
   * - completion
     - back end
     - ingress manager
     - taken when two entries are free, with any two of them
   * - append (queue, two free entries)
     - ingress manager
     - bank
     - FIFO per bank, 2 deep
   * - credit return
     - transport engine
     - bank
     - FIFO per bank, 1 deep
   * - activation
     - bank
     - scheduler
     - one flag per queue
   * - link write (tail, successor)
     - scheduler
     - bank
     - link buffer, one FIFO of 2
   * - grant read (chase of a list, or a window queue)
     - scheduler
     - bank
     - FIFO per bank
   * - grant (queue, head, tail, more pending)
     - bank
     - capsule builder
     - FIFO
   * - head advance (popped entry, next index)
     - capsule builder
     - bank
     - FIFO per bank
   * - descriptor
     - capsule builder
     - transport engine
     - sent in the step that reads the entry

A bank serves one message per step. The result of a grant read (grant, leave or
requeue, and the next field) reaches the scheduler in the same step. The entry
write is folded into the bank's append step. In the block the entry is written
one cycle after the append's loop, and a grant that sends it is decided at least
one cycle after that loop and reads the entry one cycle later still. A register
stage on the return of the write index to the ingress manager is therefore
absorbed by the rule that a write goes ahead of a read, and a second stage is
not.

A message that the receiver's state does not expect stops the check.

.. list-table::
   :header-rows: 1

   * - message
     - unexpected when
   * - append
     - it carries an entry that is free
   * - grant read
     - the queue is not active, or a grant of the queue is in flight
   * - grant, at the capsule builder
     - the entry is not written, belongs to another queue, or is not the queue's oldest response
   * - head advance
     - no grant of the queue is in flight, or the popped entry is not the head
   * - credit return
     - the queue's credits already equal its allowance
   * - activation
     - the queue is already waiting to be appended
   * - append to a list
     - the queue still has a link in flight, or the tail already has one
   * - chase result
     - no successor is found while the list holds another queue

Pipeline model
--------------

One rule firing is one cycle of ``core_clk``. In each cycle the environment
chooses the queue whose completion and the queue whose credit return are
accepted, or none, and every register then updates at once. A queue's response
list is held as the number of its responses, and a queue with *k* responses
holds *k* + 1 entries.

.. list-table:: Timing
   :header-rows: 1

   * - cycle
     - step
   * - *t*
     - a bank's context port takes an operation and reads the macro row
   * - *t* + 1
     - the loop runs with forwarding from the write-back buffer and puts its result in the buffer. A chase read's next field sets the list head, and an activation or a grant is registered
   * - *t* + 2
     - the activation is appended to a list. The capsule builder takes the grant, sends the descriptor and queues the head advance
   * - *t* + 3
     - the link write of that append and the head advance can be taken by their banks

A completion or credit return accepted in cycle *t* is offered to its bank from
cycle *t* + 1. The scheduler's next chase of a list is read two cycles after the
last one, and a window queue is read again after its head advance's loop.

Each bank's context port does one of the following in a cycle, in this order.

#. Drain the oldest write-back when both buffer entries are in use.
#. Chase read of the head of the list whose turn it is.
#. Grant read of the lowest-numbered ready window queue of the bank, when the
   link buffer has a place free for its requeue.
#. Link write from the head of the link buffer.
#. Head advance.
#. Append.
#. Credit return.
#. Drain the oldest write-back.

A bank takes no head advance, append or credit return while a link write for it
waits anywhere in the link buffer (see the first counterexample). A result is
merged into the buffer entry of its queue when there is one. While a write-back
is pending, the macro row of the queue is not read by the model at all, which
holds the forwarding rule exactly.

Checks
------

.. list-table::
   :header-rows: 1

   * - property
     - messages model
     - pipeline model
   * - every entry is free, held by an append, or on exactly one queue's list
     - by walking each list from head to tail
     - by counting entries
   * - the capsule builder reads a written entry of its queue holding the queue's oldest response, and more pending matches the list
     - yes
     - no response is lost or sent twice
   * - a queue with a response and a credit is active
     - yes
     - yes
   * - an active queue is in exactly one place (activation, either list, window) and is reached from its list's head
     - yes
     - yes
   * - a list's tail has no successor
     - yes
     - yes
   * - the two lists keep one order (untaken queues alternate)
     - yes
     - yes
   * - one grant in flight per queue
     - yes
     - yes
   * - credits of a queue add up to its allowance
     - yes
     - yes
   * - deficit at most the quantum, and 0 when inactive
     - yes
     - yes
   * - from every state all pending responses can still be sent
     - yes
     - yes
   * - no deadlock
     - yes
     - yes

A queue is reached when walking from its list's head, with the link table
ahead of the next fields, arrives at it before the tail. The drain property is a
liveness check, and deadlock is a state in which no rule changes the state.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time, 4 threads
     - result
   * - messages
     - 1,287,984
     - 5,886,766
     - 107 s
     - no error
   * - pipeline
     - 969,180
     - 2,269,030
     - 77 s
     - no error

Counterexamples
---------------

Link lands after a requeue
~~~~~~~~~~~~~~~~~~~~~~~~~~

The messages model found this one when head advances were served in any order
against link writes. Queue numbers are given as block queues: model queue 0 is
queue 0 (bank 0), model queue 1 is queue 8 (bank 0) and model queue 2 is queue 1
(bank 1).

.. list-table::
   :header-rows: 1

   * - step
     - event
   * - 1
     - queue 0 and queue 1 each take one completion and one credit, and are activated
   * - 2
     - queue 1 is appended to list 0 and queue 0 to list 1. Queue 1 gets a second credit and queue 8 one credit
   * - 3
     - chase reads of queue 1 (bank 1) and queue 0 (bank 0) are issued
   * - 4
     - bank 0 grants queue 0, its descriptor is sent and its head advance empties it
   * - 5
     - queue 1 takes a second completion. A completion for queue 8 activates it, and it is appended to list 0 behind queue 1, whose chase read still waits. The link write queue 1 to queue 8 enters the link buffer
   * - 6
     - bank 1 grants queue 1 (deficit 0), and the chase takes queue 8 from the link table
   * - 7
     - bank 1 takes queue 1's head advance ahead of the link write
   * - 8
     - the window's grant read of queue 1 requeues it, since it has a response, a credit and no deficit, and it is appended again while its own link write has not landed

When the link write lands after this requeue, queue 1's next field names queue 8
again, which has already been taken. Queue 8 then appears on two lists, or a list
forms a loop.

The cause is that the requeue clears the next field in the bank before an older
link write to the same word has reached it. The fix is a rule of the bank's
port. A bank takes no head advance, append or credit return while a link write
for it waits in the link buffer. A requeue always follows a head advance of the
queue, and a reactivation is made by an append or a credit return, so the
queue's link has landed before its next field is cleared. The block reaches the
same end without this rule, because the scheduler removes a queue's link when it
takes the queue (Microarchitecture, section Chase and links).

Testbench case ``races/link_lands_after_requeue``: queue 1 (quantum 1) with two
responses and two credits, queue 8 with one credit, and two further bank 1
queues (9 and 17) with traffic that keeps bank 1's port busy with grant reads and
head advances. Queue 8's completion is swept from 0 to 12 cycles after queue 1's
second completion. Every response must leave once, in order, and every queue
must drain. An assertion in the scheduler checks that no queue is activated while
a link from it can still land.

Append in the cycle a chase returns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline model found this one when the chase took the link table as it stood
at the start of the cycle. Cycles count from the first accepted word, and the
queue numbers are those of the block as above.

.. list-table::
   :header-rows: 1

   * - cycle
     - inputs
     - inside
   * - 0
     - completion queue 8, credit queue 1
     -
   * - 3, 5
     - credit queue 8, twice
     - queue 8 is activated in cycle 5
   * - 6
     -
     - queue 8 appended to list 0
   * - 7
     - completion queue 8
     - chase read of queue 8
   * - 8
     - credit queue 0
     - queue 8 granted with deficit 0, list 0 empty
   * - 10
     - completion queue 1
     - queue 8's head advance is taken
   * - 12
     - completion queue 0
     - queue 1 activated
   * - 13
     -
     - queue 1 appended to list 1, alone
   * - 14
     -
     - bank 1 reads queue 1 for the chase, bank 0 reads queue 8 for the window, queue 0 activated
   * - 15
     -
     - queue 8 requeued, queue 0 appended to list 0 and queue 8 to list 1 behind queue 1, while queue 1's chase returns an empty next field

With a registered link table, the chase result empties list 1 and queue 8 stays
active on no list, so its responses are never sent. The fix is in the next-head
select. It takes the link table after the appends of the same cycle, so a link
written in the cycle in which the chase returns is used. A next field that is
empty while the tail differs from the chased queue then cannot occur.

Testbench case ``races/append_in_chase_cycle``: queue 1 alone on its list, and an
append behind it (a requeue of queue 8 or an activation of queue 0) reaching the
scheduler in the cycle of queue 1's chase result. Queue 1's completion is swept
from 0 to 8 cycles against queue 8's second completion, and queue 0's completion
likewise. All three queues must keep being served.

Decisions
---------

The Specification leaves the following open. The models decide them as below.

.. list-table::
   :header-rows: 1

   * - question
     - decision in the models
   * - who clears the next field at an append
     - the bank's loop, when it activates or requeues the queue, with no link write of its own
   * - when a link leaves the link table
     - when its write has run through the bank's loop. The chase uses it without removing it
   * - which links the chase sees
     - the link table after the appends of the same cycle (second counterexample)
   * - where head advances stand in the port order
     - after link writes, and not while a link write for the bank waits (first counterexample)
   * - what a full write-back buffer does
     - it drains ahead of all reads, and the scheduler's read waits a cycle
   * - how the write-back buffer holds two results of one queue
     - merged into one entry, oldest entry drained first
   * - how a grant's write-back is completed
     - the head advance is an operation of its own through the loop, and the queue stays in the window until that loop has run
   * - when a queue that used its deficit goes to the tail
     - at its next grant read. A chase read never requeues, because every append loads the quantum
   * - what a grant read decides
     - grant with a written response, a credit and deficit, else leave without a response or credit, else requeue
   * - a link write to a queue that has left
     - dropped in the model. In the block it writes an idle field that the next activation clears
   * - what holds a place in the link buffer
     - accepted completions and credit returns until their loop, activations until appended, and window grant reads until their result, since these can requeue. The scheduler issues a window read only with a place free
   * - order of appends in one cycle (pipeline model)
     - activations from the previous cycle, then requeues, each to the list whose turn it is

What the models leave out
-------------------------

- The status table, SQ-head updates, coalescing, ticks and the scrub. With SQ-head
  updates on one queue the messages model needed about three times the states
  and no longer finished in time. The updates touch no list, entry or credit.
- Quantum and threshold writes, the register port, reset, initialization, the
  overflow counters and dropped words. Credits never saturate with an allowance of
  two.
- In the pipeline model, entry indices, the response buffer's macros and the rule
  that a write goes ahead of a read. The messages model and the timing argument
  above cover them.
- Back-pressure from ``dsc_ready``, register stages on the crossbar, and the
  crossing cycle between intake and bank. The pipeline model's capsule builder
  takes a grant in every cycle.
- The link buffer rule cannot be broken with three queues and two entries. Both
  models also pass without it, so the rule is modelled but not exercised.
- Order between queues beyond the two-list order and the drain property, and all
  rates.
- The four-bank configuration.

Checks seen to fail
-------------------

Each change below was made to a copy of a model, and the check named stopped it at
the depth given (rule firings in the messages model, cycles in the pipeline
model).

.. list-table::
   :header-rows: 1

   * - change
     - model
     - failed check
     - depth
   * - head advance not held behind a link write
     - messages
     - queue appended with a link still held
     - 29
   * - chase uses the link table of the start of the cycle
     - pipeline
     - chase found no successor while the list holds another queue
     - 16
   * - no link table, next field only
     - messages
     - active list ends before its tail
     - 20
   * - no link table, next field only
     - pipeline
     - chase found no successor while the list holds another queue
     - 16
   * - a window queue read again while its grant is in flight
     - messages
     - one grant in flight per queue
     - 8
   * - the last pop keeps the reservation
     - messages
     - every entry has exactly one owner
     - 9
   * - a new queue joins with deficit 0
     - messages
     - queue appended with a link still held
     - 14
   * - the loop reads the macro row, without forwarding
     - pipeline
     - every entry is free or held once
     - 4
   * - no link buffer places held
     - both
     - none, passes
     -
   * - head advances behind link writes only at the link buffer's head
     - pipeline
     - none, passes
     -

Differences from the microarchitecture
--------------------------------------

The Microarchitecture document describes a design that differs from the models
in the following points.

.. list-table::
   :header-rows: 1

   * - point
     - models
     - Microarchitecture
     - consequence
   * - decision after a grant
     - at the next grant read
     - at the head advance, which can grant again, requeue or make the queue leave
     - requeues happen in head advances, which is where the first counterexample strikes
   * - link of a taken queue
     - kept in the table until its write has run
     - searched at the take and removed, except a link already in the send register
     - a removed link in the send register is cancelled, or lands before the queue's first head advance, so the first counterexample cannot occur
   * - head advance against link write
     - link write first, and no head advance while a link for the bank waits
     - head advance first
     - none, because a head advance can requeue only a queue whose link the take has removed
   * - end of a list
     - found when the chase returns no successor
     - known at the take when the taken queue is the tail
     - the second counterexample does not arise in this form, but a take and an append to the same list in one cycle still need ``races/append_in_chase_cycle``
   * - activation when the list whose turn it is is empty
     - appended to the list
     - can go straight to the window
     - not modelled
   * - grants at a bank
     - any number, queued at the capsule builder
     - one grant register per bank, reads refused while it is full
     - not modelled
   * - grant reads
     - one per bank and cycle
     - one per cycle for the block
     - fewer interleavings in the block
   * - link buffer
     - two entries, exact places
     - 24 entries, room while nine are free, places also for head advances that use the last deficit
     - the same rule, larger
