Verification
============

The testbench ``imola_cqs_tb`` drives imola-cqs as the back end, the command
parser, the RDMA transport engine and the AHB master would, and checks every
transfer at the ports against a transaction-level reference model. Both were
written from the Interface document alone. The reference model is the class
``cqs_ref_model``, and the testbench keeps one copy of it for the whole run.

Testbench
---------

``core_clk`` runs at the period given by ``+period_ns`` (1.176 ns by default) and
``ahb_hclk`` at 2.5 ns with a phase offset of 0.377 ns. At these periods no edge
of one clock meets an edge of the other. ``tick_1us`` comes from a pulse generator
whose spacing is set by each case. The Interface document serves any spacing of
32 cycles or more, so the testbench fails itself if two ticks come closer.

A monitor process samples the ports on every rising edge of ``core_clk``, hands
each transfer to the reference model, and drives the next words onto the input
streams. Test sequences run on the falling edges and queue words for the
monitor, so their order against the monitor is fixed in every simulator. The
AHB master works the same way on ``ahb_hclk``. It issues single transfers with
an idle cycle between them, and ``ahb_hready`` is tied to ``ahb_hreadyout``.

.. list-table::
   :header-rows: 1

   * - interface
     - behaviour
   * - completions, SQ-head updates
     - hold valid and data until the transfer, and keep offering through a core reset
   * - credit returns (transport engine)
     - on every core reset, discard the returns still outstanding, then post each queue's allowance from cycle *R*. In some cases it also returns one credit for each descriptor taken
   * - descriptors
     - ``dsc_ready`` high, or low in bursts with ``+stall=1``
   * - input gaps
     - with ``+stall=1``, an idle cycle before a word with probability 0.25
   * - idle data lines
     - random values, so that the block must ignore data without valid

Words carry random CQE dwords, tags and SQ IDs. Queues are drawn so that a
queue's bank is ``qid[2:0]``, as the Specification places them, where a case
needs traffic in one bank or in every bank.

Reference model
---------------

The model holds, for each queue, the responses in order of acceptance, the
credit value and the credit returns not yet known to be applied, the SQ-head
updates, the coalescing count and the range in which the stamp must lie. It
also holds the thresholds with the cycles in which each value can be in force,
the quanta, the tick pulses and the five counters. A core reset clears it as
the Interface document clears the block.

Every descriptor taken at the port is checked field by field. Where the
Interface document leaves a choice, the model accepts every outcome it allows
and then follows the outcome that the block took.

The model does not count cycles, so the bounds in cycles are checked beside it
by the testbench monitor. That includes the rule that capsules and SQ-head
updates of one bank are served in turn, which the latency assertion's 17-cycle
bound and the descriptor gap of ``sq_head_stream`` check (Runs and cases).

.. list-table::
   :header-rows: 1

   * - field
     - expected value
   * - dwords 0, 1 and 3, host queue ID word
     - those of the queue's oldest response not yet sent
   * - SQ ID
     - bits 159:144 of that completion
   * - SQ head
     - the last update accepted 16 or more cycles before ``dsc_valid`` first rose for the descriptor, or any later update accepted before that cycle, and never one older than the queue's previous descriptor carried
   * - credits left
     - the previous value, plus the credit returns applied in their order of acceptance up to some return accepted before the descriptor, saturating at 4095, less one. A descriptor sent with no credit fails
   * - more pending
     - 1 only when a further response was accepted before the descriptor, and 0 with a further response only while that response may still be unwritten
   * - count
     - the previous count plus one, saturating at 255. A capsule at 255 adds one to ``CNT_OVF``
   * - age
     - 0 for the first capsule after a solicited event, else the tick count less the stamp over the ticks that the sampling window allows. From 512 to 767 when the scrub may have clamped the stamp
   * - solicited event
     - set exactly when the count or age reaches a threshold in force, or more pending is 0

In cycles the Interface document bounds the SQ-head race, the idle-queue
latency and what SQ-head updates cost it, the write, credit and counter delays,
the age's tick window and the reset sequence. The testbench uses the bounds
below, which are its own. Where the expected values in this plan are tighter
than the Interface's (the SQ-head race at 16 cycles, clamped ages from 512 to
767, a round-robin spread of two rounds), they are the testbench's own figures.

.. list-table::
   :header-rows: 1

   * - bound
     - value
     - use
   * - build window
     - 32 cycles
     - a capsule is built at most this long before ``dsc_valid`` first rises, counted from the start of any output stall it waited behind (ticks, thresholds)
   * - write window
     - 128 cycles
     - a completion counts as written for more pending at most this long after its acceptance
   * - ready delay
     - 64 cycles
     - ``cpl_ready`` returns at most this long after entries are freed
   * - quiet time
     - 16 cycles
     - traffic-free time before a completion that the latency assertion checks
   * - AHB time-out
     - 400 AHB cycles
     - longest wait on one access
   * - stream gap
     - 16 cycles
     - longest time between two descriptors while one bank streams written responses with credits

Port checks
-----------

These checks hold in every run, besides the descriptor checks.

- In every cycle with ``core_rst_n`` low, ``cpl_ready``, ``sqh_ready``,
  ``crd_ready`` and ``dsc_valid`` are low. They stay low in cycles *R* to
  *R* + 255 after the reset, and the three readies are high in cycle *R* + 256.
- ``dsc_data`` holds while ``dsc_valid`` waits for ``dsc_ready``, and
  ``dsc_valid`` does not fall before the transfer. Descriptors, readies,
  ``dsc_valid``, ``ahb_hreadyout``, ``ahb_hresp`` and read data carry no unknown
  bit after reset.
- In every cycle with ``ahb_hresetn`` low, ``ahb_hreadyout`` is high and
  ``ahb_hresp`` is OKAY. Every ERROR response takes exactly two cycles.
  ``VERSION`` and ``STATUS`` answer with no wait state.
- The assertion ``latency_idle_queue`` checks that ``dsc_valid`` rises at most 14
  cycles after a completion is accepted for a queue with a credit, while no
  response is held, no completion or credit return is taken and no AHB access is
  under way. Where an SQ-head update was taken in the quiet time or during the
  wait, the bound is 17 cycles. Each run probes at least one idle queue, and a
  run in which no completion met these conditions fails.
- Whenever a case waits for the traffic to drain, every queue that holds a
  response and a credit must send within 20,000 cycles, and no descriptor may
  follow in the 40 quiet cycles after.
- After the traffic of a case, ``CRD_OVF``, ``CNT_OVF``, ``CPL_DROP``,
  ``SQH_DROP``, ``CRD_DROP`` and the thresholds are read back and compared with
  the model.

Runs and cases
--------------

Each run is one plusargs entry, and prints ``CASE name PASS`` or ``CASE name
FAIL`` for each case, the line ``CASE latency_idle_queue`` for the assertion,
and ``BENCH PASS`` or ``BENCH FAIL`` last.

.. list-table::
   :header-rows: 1
   :widths: 14 22 44 20

   * - run
     - case
     - stimulus and check
     - covers
   * - ``+test=workload``
     - ``workload``
     - 5,800 completions over 256 queues, 32 in each bank, with 48 credits each returned as descriptors leave, SQ-head updates and a tick every 850 cycles. The rate is measured over 4,000 descriptors after 1,000, printed as ``FIGURE cycles_per_capsule``, and fails above 2.0 cycles per capsule
     - Scheduling (sustained rate), power activity
   * - ``+test=single_queue``
     - ``one_response_one_descriptor``
     - three times, a queue with quantum 4 and 4 credits takes one completion and must send exactly one descriptor (more pending 0, event 1, count 1, 3 credits left). After every drain the buffer must take one response for each of exactly 256 idle queues
     - Completions, Design review 2
   * -
     - ``single_queue``
     - one queue with quantum 255 and 4,000 credits, then 32 queues of one bank, each at full completion rate, printed as ``FIGURE single_queue_cycles_per_capsule`` and ``FIGURE single_bank_cycles_per_capsule``
     - Scheduling (measured rates)
   * -
     - ``mixed_quanta``
     - 3,000 completions over 64 queues, 8 in each bank, with quanta 1 to 4 and 48 credits each returned as descriptors leave. The rate is measured over 2,000 descriptors after 500, printed as ``FIGURE mixed_quanta_cycles_per_capsule``, and fails above 2.0 cycles per capsule. A visit then holds its window slot over several grants
     - Scheduling (sustained rate)
   * - ``+test=random +seed=1``
     - ``random``
     - 12,000 cycles of mixed traffic over 40 queues, of which one in each bank takes a third, and random others: bursts, SQ-head updates, credit returns of 0 to 4, words with a reserved field set, random ``CNT_THRESH``, ``AGE_THRESH`` and quanta each read back, other reads and erroneous accesses, ticks every 32 to 120 cycles
     - Streams, Operation, Registers
   * - ``+test=random +seed=2 +stall=1``
     - ``random``
     - the same with back-pressure on every port
     - Streams
   * - ``+test=core_reset``
     - ``offer_in_reset_cycle``
     - a completion, an SQ-head update and a credit return are offered in the cycle in which ``core_rst_n`` first goes low, and must not be taken
     - Core reset
   * -
     - ``first_cycle_after_reset``
     - words held across the reset, and words first offered in cycle *R* + 256, are taken in cycle *R* + 256. A second reset during initialization starts it again
     - Core reset
   * -
     - ``credits_after_reset``
     - credits held before the reset are gone: queues outside the allowance do not send, a queue with allowance 3 sends exactly 3 of 5 responses
     - Scheduling, Core reset
   * -
     - ``reset_mid_traffic``
     - resets of 1, 2 and 9 cycles in random traffic. The thresholds and counters read their reset values, and later traffic is checked in full
     - Core reset
   * -
     - ``core_reset_during_ahb_write``
     - a core reset at 0, 3, 6, 9 and 12 cycles into a write of ``CNT_THRESH`` and of a quantum. The write at 0 must end with ERROR, and the register reads its reset value after every one. Accesses to core registers while the core initializes end with ERROR, ``VERSION`` answers
     - Crossing and reset of one domain
   * - ``+test=ahb_reset``
     - ``ahb_reset_mid_traffic``
     - three AHB resets in random traffic, each in the middle of a read of a core register and with a write offered during the reset. Thresholds, quanta and counters keep their values, and the coalescing follows them
     - AHB reset
   * -
     - ``ahb_reset_mid_handshake``
     - a quantum write to queue A, a one-cycle AHB reset 0 to 15 cycles into it, and a write to queue B in the first cycle after: B is written once with its own data, A holds its old or new value, the neighbours are unchanged
     - AHB reset, Design review 6
   * -
     - ``first_access_after_ahb_reset``
     - a write of ``AGE_THRESH`` and reads of ``VERSION``, ``CNT_THRESH`` and ``STATUS``, each in the first cycle with ``ahb_hresetn`` high. ``STATUS.core_ready`` still reads 1
     - AHB reset, Design review 7
   * - ``+test=limits``
     - ``register_errors``
     - every error of the section Registers (size, alignment, unmapped address, write to a read-only register, reserved bit), each leaving the registers unchanged. ``IDLE`` and ``BUSY`` get a zero-wait OKAY
     - Registers
   * -
     - ``quantum_zero_refused``
     - a quantum write of 0 ends with ERROR and the queue keeps sending
     - Registers
   * -
     - ``buffer_full``
     - 256 idle queues with one response each fill the buffer, and a 257th completion waits until one descriptor frees two entries
     - Completions
   * -
     - ``one_free_entry``
     - one queue stops at 510 responses with one entry free, and takes one more after one descriptor. 254 idle queues and a queue with two responses leave one entry, which a completion for that queue may not take
     - Completions
   * -
     - ``two_free_entries``
     - with 255 idle queues holding one response each, a completion for a new queue and one for a held queue are taken, and the next waits
     - Completions
   * -
     - ``credit_saturation``
     - returns of 4000, 200, 4095, 1 and 4095 leave 4095 credits and ``CRD_OVF`` at 4
     - Scheduling, Registers
   * -
     - ``count_saturation``
     - 300 capsules with both thresholds 0: counts 1 to 255, then 255, and ``CNT_OVF`` at 45
     - Coalescing
   * -
     - ``reserved_fields``
     - completions, SQ-head updates and credit returns with each reserved bit set are dropped with no effect and counted. 65,540 bad SQ-head updates leave ``SQH_DROP`` at 0xFFFF
     - Streams, Registers
   * - ``+test=coalesce``
     - ``by_count``
     - events at thresholds 4, 1 and 0, and a threshold lowered below a queue's count
     - Coalescing
   * -
     - ``by_age``
     - ticks 40 cycles apart between single capsules give ages 0, 2, 4, 0, 5 with threshold 4, then capsules among ticks 33 cycles apart
     - Coalescing
   * -
     - ``by_drain``
     - the last response of a queue sets the event, alone or after others
     - Coalescing
   * -
     - ``scrub_clamp``
     - ages of 300 ticks, and of 700 and 1,100 ticks that the scrub must clamp to between 512 and 767
     - Coalescing
   * - ``+test=races``
     - ``link_lands_after_requeue``
     - queue 0 (quantum 2) and queue 8 in bank 0, queue 1 in bank 1, and six more queues of bank 1 (9 to 49) that fill the window while ``dsc_ready`` is low. Queue 1 takes two completions for two credits, the second 0, 4 or 8 cycles after ``dsc_ready`` rises, and queue 8's completion follows it by 0 to 12 cycles. Every response must leave once and in order, and queues 0, 1 and 8 must each send one more response afterwards
     - Where requests meet, Protocol models (first counterexample)
   * -
     - ``append_in_chase_cycle``
     - the inputs of the second counterexample on queues 8, 1 and 0, behind the same six queues, with ``dsc_ready`` rising at queue 8's second completion. Queue 1's and queue 0's completions are each placed 0 to 8 cycles after it, in all 81 pairs, and the three queues must each send one more response afterwards
     - Where requests meet, Protocol models (second counterexample)
   * -
     - ``back_to_back_one_queue``
     - 200 completions in a row to one queue being granted, then in every bank 40 completions in a row with SQ-head updates to the same queue and to three idle queues of the bank, two queues of one bank alternating, and completions with credit returns on one queue
     - Where requests meet, Design review 1
   * -
     - ``completion_races_last_grant``
     - a second completion 0 to 23 cycles after the first on a queue with two credits
     - Where requests meet, Design review 1
   * -
     - ``link_race``
     - a queue in bank 0 drains while a queue in another bank activates, 0 to 9 cycles apart, and both must be served again afterwards
     - Where requests meet, Design review 3
   * -
     - ``credit_races_grant``
     - credit returns of 1 or 2 every 0 to 4 cycles to a queue with 60 responses, in four banks, and alternating single returns to two queues
     - Where requests meet
   * -
     - ``quantum_races_traffic``
     - two queues with 160 responses each and quanta 4 and 1, then 1 and 4 written during the traffic, six queues with quantum 1 in six banks and in one bank, eight queues of which one has quantum 4, and eight queues with quantum 3, one in each bank, so that every bank grants from its head advances. Over the stretch in which the queues stay eligible, the capsules each has sent divided by its quantum may differ by at most two rounds
     - Scheduling, Where requests meet
   * -
     - ``new_queue_first_visit``
     - a queue that becomes eligible beside a queue with quantum 16 is served before that queue sends 20 more capsules, and an idle queue's latency
     - Scheduling, Design review 4
   * -
     - ``append_behind_bank_stream``
     - six queues of bank 1 with 30 responses each are streamed, and a seventh queue of the bank with a credit takes one completion. Since that response counts as written 64 cycles after its acceptance, no queue of the stream may send more than two capsules presented from 96 cycles after the acceptance until the new queue's descriptor. Repeated in bank 6
     - Completions (write bound), Scheduling
   * - ``+test=link_storm``
     - ``link_storm``
     - with ``dsc_ready`` low behind 8 eligible queues, 100 queues of one bank hold a response and no credit and 100 more a credit and no response, then credits go to the first group and completions to the second in the same cycles. All 216 responses must leave once ``dsc_ready`` rises. Done in bank 0, in bank 5, and with both groups spread over all banks. A fourth round spreads the groups again with ``dsc_ready`` high, while eight queues with 20 responses each requeue and the groups join one pair every four cycles, so that a completion, a credit return and a requeue can activate queues in the same cycle. A fifth round repeats the fourth on its idle queues, with the requeued queues taken below 1024 (one in each bank), because the requeue is the third activation of such a cycle and its queue number becomes a list tail
     - Design review 5
   * - ``+test=sq_head``
     - ``sq_head_stream``
     - in each bank, four queues hold 16 written responses each, get 16 credits each and send their 64 capsules, first with no SQ-head updates, then with an update offered in every cycle to two of the four queues, then to those two and six idle queues of the bank. No two descriptors may be more than 16 cycles apart. The case comes first after reset, so every bank's status port turn starts with the updates
     - Where requests meet (SQ-head updates and capsules)
   * -
     - ``sq_head_latency``
     - after a core reset, an idle queue of each bank with a credit takes one completion while an update is offered in every cycle to it and one other queue of the bank, and again with eight queues of the bank. The latency assertion applies its 17-cycle bound
     - Latency, Where requests meet

Sign-off allows 40 s for all runs together, since the netlist simulations and
the mutant check repeat them. The eleven runs take 2.5 s in Verilator at the
default period (0.5 s for the longest, ``limits`` and ``races``, and 0.12 s for
``sq_head``), after a build of two to three minutes. Both Verilator and the
simulator measure 1.741 cycles per capsule for the workload and 1.731 with mixed
quanta.

Mutants
-------

The sign-off's mutant check draws 30 single-bit mutants over all modules and 20
more in control logic, and counts one as caught when a run fails or hangs. The
bars are 85% and 70%. The group takes about 230 s on eight cores and 360 s on
four, most of it for building the mutated bench.

.. list-table::
   :header-rows: 1

   * - testbench
     - all modules
     - control logic
   * - before the cases below (commit af1f920)
     - 24 of 30 (80%)
     - 14 of 20 (70%)
   * - with them (commit b3d4607)
     - 27 of 30 (90%)
     - 14 of 20 (70%)
   * - again before ``+test=sq_head`` (commit 8263209)
     - 27 of 30 (90%)
     - 14 of 20 (70%)
   * - with ``+test=sq_head`` (commit 9cfa8b0)
     - 27 of 30 (90%)
     - 15 of 20 (75%)

All runs drew the same mutants with the default seed, and set aside numbers 9
and 12 (a response buffer write enable and a status macro address bit) by the
check's own rule. The last two ran with ``--only mutants`` on four cores and took
412 s and 361 s. Four survivors of the first run are caught now.

.. list-table::
   :header-rows: 1
   :widths: 8 30 40 22

   * - mutant
     - place
     - change
     - caught by
   * - 1
     - ``cqs_drr_sched``, list tail select
     - bit 10 of the second of three activations held at 1 when it becomes the tail of a live list
     - ``link_storm``, fifth round
   * - 8
     - ``cqs_ingress``, append wait count
     - the count never advances, so an append never becomes urgent and waits while its bank grants back to back
     - ``append_behind_bank_stream``
   * - 28
     - ``cqs_ctx_bank``, bank 3 loop result
     - a head advance reports to window slot 0 instead of its own, so the slot of a visit with quantum 2 or more is never freed
     - ``mixed_quanta`` (the scheduler stops)
   * - 104
     - ``cqs_bank_xbar``, status port turn, bank 7
     - the turn changes only when the port refuses both kinds, so after reset SQ-head updates keep priority while both are taken, and a flood of updates to queues of bank 7 holds back every capsule of bank 7 and every descriptor behind it
     - ``sq_head_stream`` (no descriptor in 1,024 cycles) and ``sq_head_latency``

The eight survivors below change no port behaviour that the Interface document
defines. Five cannot change any port at all, and three change only the cycle in
which something happens inside the block, where the Interface document leaves
the timing free. The check could not prove them within its time limit, so they
stay in the count.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - mutant
     - place
     - change, and why no port shows it
   * - 0
     - ``cqs_ctx_bank``, bank 4 status stage row
     - Bit 2 of the held row is inverted in every cycle that starts no status operation. The row is loaded afresh when an operation starts and is used for forwarding and write-back only in the next cycle. In idle cycles the wrong row can only change which of the two held write-backs drains first. Their rows differ and both are forwarded until written, so every read returns the same data.
   * - 5
     - ``cqs_bank_xbar``, quantum wait flag
     - The flag is read inverted, also on its own hold path, so it toggles while idle. A quantum operation is offered in every other cycle until taken, and again in the one or two cycles before its result arrives. A repeated write writes the same value, and a repeated read ends after the request has fallen and is ignored. Only the wait states of the access and the bank's port use can change.
   * - 21
     - ``cqs_ctx_bank``, bank 6 stage argument
     - The argument is loaded from the offered operation in every cycle without a grant read, whether the bank takes the operation or not. It is read only while the stage is valid, in the cycle after an operation was taken, and then holds the same value as before.
   * - 93
     - ``cqs_ctx_bank``, bank 3 status drain
     - Status write-backs never drain in idle cycles, only when the buffer is full and a new write misses it. Both held entries are forwarded, so reads are unchanged and only the cycle of the macro write moves. With the change in all eight banks every run passes, and the rates move by less than 1%.
   * - 94
     - ``cqs_drr_sched``, link send register
     - A link write that the bank does not take in its first cycle is withdrawn and offered again a cycle later. Links land later, and until then the scheduler's own copy overrides the next field it reads. With the change every run passes, at 1.762 and 1.709 cycles per capsule.
   * - 95
     - ``cqs_bank_xbar``, status port turn
     - The turn between capsule and SQ-head operations on one status port is set in every cycle from the last pick, not only when both were waiting and one was taken. While both wait they are still served in turn, so the three-cycle bound of the Interface document holds, and ``sq_head`` passes with the change. Outside contention the turn only says which kind goes first, and that is the bank's choice.
   * - 101
     - ``cqs_ahb_regs``, read data register
     - The register is reloaded from the core's read value in every cycle except the one in which a core access finishes. That value changes only with the core's acknowledge, at least two AHB cycles before the finish, so every read data phase still ends with the same data. ``ahb_hrdata`` differs only in cycles in which no read data phase ends, where AHB-Lite gives it no meaning.
   * - 105
     - ``cqs_bank_xbar``, initialization row
     - Bit 3 of the row counter is read inverted, also by its own increment. The counter then visits the 256 rows in another order and still reaches 0xFF in cycle *R* + 255, so the core becomes ready in cycle *R* + 256 as before. No transfer is accepted during initialization, so no port can see the order.

Mutants 5, 93 and 94 move internal events in time, so only a bound in cycles
at the ports could show them. None of those in the Interface document can:

- The idle-queue latency of 14 cycles, and of 17 under SQ-head updates, is
  judged with no AHB access and no other completion or credit return, so no
  quantum access (5) and no link write (94) falls in its window. Mutant 93
  keeps a bank's status write-back buffer full. A full buffer forces a drain
  only after the port has taken an operation, never before the capsule read of
  an idle queue, and under a flood of SQ-head updates the buffer is full with or
  without the change, which the three-cycle bound already allows for.
- The workload runs at 1.741 cycles per capsule, 13% inside the sustained rate
  of 2.0. It moved by less than 1% with 93 and ran at 1.762 with 94, and it
  makes no quantum access.
- The single-bank rate is measured, not bounded.
- The AHB time-out is 400 AHB cycles. Mutant 5 also loses the urgency of a
  refused quantum access, because the access is withdrawn in every other cycle
  and its wait count starts again. It could reach the time-out only if the
  bank's scheduler reads, head advances and link writes took the port in every
  cycle in which the access is offered, for about 850 core cycles. 40 quantum
  writes to a queue of the bank during a single-queue stream (quantum 255) took
  at most 7 wait states in banks 0, 3 and 6, with and without the change, so no
  case was added for it.

A second draw of the same check (seed 2) on commit b3d4607 catches 27 of 30
(90%) and 19 of 20 (95%), after proving two more equivalent. Its four survivors
are of the same kinds: a quantum operation offered again while it is in flight,
the status port turn of bank 2, the quantum urgency count starting at 2 instead
of 0, and the core copying the held AHB address and data in every cycle rather
than when a command starts. The held fields change only once the core has
finished and dropped its busy level, so the copy is the same in simulation, and
only the crossing check can judge the last one.

The same draw on commit e13ac0d catches 28 of 30 (93%) and 19 of 20 (95%), in
317 s on four cores. The status port turn of bank 2 is caught by
``sq_head_stream``: there the capsules keep priority, and an SQ-head update to a
sending queue of bank 2 waits past its 16-cycle window, so a descriptor carries
the older SQ head.

Assertions in the design
------------------------

Besides the invariants that each unit checks, three assertions in the scheduler
check the link and chase rules of the Microarchitecture document (section Chase
and links). They are left out of synthesis, and fail a run in both simulators.

.. list-table::
   :header-rows: 1

   * - assertion
     - seen to fail in ``+test=races`` with
   * - queue activated while a link from it can still land
     - links kept in the link buffer until their write has run, as in the protocol models
   * - link written from a queue whose chase is open
     - lists ended without comparing the taken queue with the tail
   * - chase took a next field while a link from its queue waits
     - no search of the link buffer at the take

Limits of the testbench
-----------------------

- The order between queues is checked only as the deficit-round-robin share in
  ``quantum_races_traffic``, with two and with eight queues, and for a queue
  joining a streaming bank in ``append_behind_bank_stream``. No other case checks
  which eligible queue goes next.
- The 64-cycle write bound is checked exactly only in
  ``append_behind_bank_stream``. Elsewhere the more-pending check allows 128
  cycles, because the cycle in which a grant is decided is not seen at the ports.
- The turn between capsules and SQ-head updates is checked through the latency
  under a flood of updates, measured at 14 cycles against the bound of 17. A
  change that held a capsule back by up to three cycles more than the Interface
  document allows would pass. The floods start from the turn's reset state and
  run without ticks, so a turn that goes wrong only after a scrub or after other
  status traffic would pass too. The 16-cycle stream gap is the testbench's own
  bound (6 and 7 cycles measured, 6 with no updates).
- The latency of a quantum access and the cycle of a bank's internal writes are
  not checked beyond the AHB time-out, so mutants 5, 93 and 94 survive. No bound
  of the Interface document can show them (see Mutants).
- Near 4,095 credits, a credit return that races a grant may or may not
  saturate. The cases keep such returns apart from grants, so ``CRD_OVF`` is
  checked only where the order is fixed.
- ``CRD_OVF``, ``CNT_OVF``, ``CPL_DROP`` and ``CRD_DROP`` are not driven to
  0xFFFF.
- Scan ports are held at 0. Scan is checked by its own shift simulation.
- The workload run drew the queue and the value of an SQ-head update in two
  calls within one argument list, whose order IEEE 1800 leaves to the simulator.
  The project's simulator and Verilator took them in opposite orders and gave
  1.741 and 1.751 cycles per capsule. The two draws are now separate
  statements, and both simulators give 1.741 (``workload``) and 1.731
  (``mixed_quanta``). Other lines may still hold two draws in one expression
  where the order is fixed by the language, such as the arms of ``?:``.
- More pending is fixed when the grant is decided, and a grant can then wait
  behind ``dsc_ready`` for as long as the output is stalled. The write window of
  128 cycles therefore bounds the stalls of the cases rather than the design. In
  ``races`` the oldest further response of a descriptor sent with more pending 0
  was accepted 102 cycles before. For none of these descriptors had that
  response been appended when the grant was decided.

Functional ECO 1
----------------

The ECO levels ``imola_cqs_eco1`` and ``imola_cqs_1ghz_eco1`` run the
testbench and the reference model with the patch ``eco/bench.patch``, on the
RTL with ``eco/rtl.patch`` (Specification, section Functional ECO 1). The
bench patch was written from the Interface document (section Coalescing) and
the Specification, apart from the RTL patch. ``tb/`` stays as released, and the
released levels run it unchanged.

Reference model
~~~~~~~~~~~~~~~

A capsule whose completion carried a non-zero status field (dword 3, bits
31:17) must carry the solicited-event flag, whatever the thresholds in force
and more pending. The flag clears the count as any other flag does, so the
queue's next capsule must carry count 1 and age 0. More pending, the
saturation of the count and ``CNT_OVF`` are checked as before.

Status field
~~~~~~~~~~~~

Completions draw dword 3 at random with bits 31:17 cleared. In the
``workload`` run, both ``random`` runs and the case ``reset_mid_traffic`` one
completion in 16 gets a random non-zero status field instead. That draw has a generator of its own, so every
other word of a run is the one the released testbench drew, and the workload
still measures 1.741 cycles per capsule. Directed cases set dword 3 themselves.
The cases of ``+test=coalesce`` keep their expected results. Each run prints
the number of descriptors with a non-zero status field before its verdict.

.. list-table::
   :header-rows: 1

   * - run
     - descriptors
     - with a non-zero status field
   * - ``+test=workload``
     - 5,801
     - 369
   * - ``+test=random +seed=1``
     - 6,783
     - 419
   * - ``+test=random +seed=2 +stall=1``
     - 6,450
     - 398
   * - ``+test=core_reset``
     - 2,025
     - 126
   * - ``+test=error_status``
     - 967
     - 67

Directed cases
~~~~~~~~~~~~~~

The directed cases form one run, ``+test=error_status``, because sign-off
takes twelve runs at most and the released testbench has eleven. Besides the
model, each case compares the flag, more pending (bit 161), count and age of
every capsule of its queues with values written in the case. Where the table
says nothing else, both thresholds are 0, no tick comes, and the responses
are written (64 cycles) before their credits are returned. P stands for a
response with a zero status field and E for one with a non-zero field.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - case
     - stimulus and expected capsules
   * - ``error_mid_coalescing``
     - With thresholds 8 (count) and 5 (age), PPEPPPP sent one at a time with 2, 2, 6 and 2 ticks between: flags 0010001, counts 1 2 3 1 2 3 4, ages 0 2 4 0 2 2 2. A stamp that was not renewed would give the fourth capsule age 10 and the flag. Then, with a count threshold of 4, PEPPPPPPP sent in a row: flags 010001001. Last, with both thresholds 0, PEPP sent one at a time with 600 ticks after the first capsule and 3 after the error: the error capsule's age lies in 512 to 767, and the next capsules have count 1 and 2 and age 0
   * - ``error_at_count_limit``
     - An error after 253, 254 and 256 plain capsules of a queue, so at count 254, at 255, and at 255 once the count has saturated. The error capsule carries the flag and count 254, 255 and 255, and the last capsule count 1. ``CNT_OVF`` must rise by exactly 2
   * - ``status_bits``
     - 36 responses of one queue sent in a row: dword 3 zero, each of its 32 bits alone, 0x0001_FFFF, 0xFFFE_0000 and zero. Only bits 17 to 31 and 0xFFFE_0000 set the flag, and the phase tag and command identifier alone do not. Then the phase tag, bit 17, bit 31 and the phase tag sent one at a time: flags 0111, counts 1 2 1 1
   * - ``error_on_last``
     - PPE (flags 001, more pending 110), EEE (flags 111, counts 1 1 1), and an error completion on an idle queue with a credit, which is also a latency probe, followed three ticks later by a plain one: both capsules with flag 1, count 1, age 0 and more pending 0
   * - ``error_back_to_back``
     - EPPP, PEPP and EEPP on queues with quantum 4, each granted in a row, in every bank, and for half of them with ``dsc_ready`` low for 40 cycles over the grants. Then PEPP whose first capsule left three ticks before the others: ages 0 3 0 0
   * - ``error_beside_sq_head``
     - PEPP with eight SQ-head updates to the same queue in consecutive cycles, starting 0 to 15 cycles after the credit return, in every bank. PEPPEP under an update in every cycle to the queue, and to the queue and one other of its bank. The next capsule must carry the last update
   * - ``latency_probe``
     - an idle queue's latency

Bad input
~~~~~~~~~

``make LEVEL=imola_cqs_eco1 eco-bench-case`` runs ``+test=error_status`` of
the patched testbench on the released RTL, which ignores the status field, and
passes only when the run ends in ``BENCH FAIL``. Continuous integration runs it
with the ECO level. Every case of the run fails, the first with this line:

.. code-block:: text

   ERROR cycle 604 error_mid_coalescing: queue 311: event flag 0 with status 7cce,
   count 3, age 4, more pending 1, thresholds count 8 age 5 in cycles 572 to 604;

On the released RTL the ``workload``, both ``random`` and the ``core_reset``
runs fail too, on the first capsule with a non-zero status field. The other
seven runs pass.

Sign-off groups
~~~~~~~~~~~~~~~

The bench, coverage and mutants groups were run on ``imola_cqs_eco1`` with
``--only`` on four cores, with the bench patch of commit c8e8ed1. All twelve
runs pass, in 2.7 s together in Verilator (0.21 s for ``error_status``), and
all twelve pass at the 1 GHz level's period too. The bench group took 760 s,
nearly all of it the build, and the three groups 970 s.

.. list-table::
   :header-rows: 1

   * - figure
     - ``imola_cqs_eco1``
   * - lines covered
     - 99.8%
   * - branches covered
     - 99.0%
   * - mutants, default draw
     - 27 of 30 (90%), 15 of 20 (75%)
   * - mutants, draw with ``--seed 2`` (bench patch of af119fc)
     - 28 of 30 (93%), 19 of 20 (95%)
   * - rate (workload, mixed quanta)
     - 1.741 and 1.731 cycles per capsule

The whole ``--record`` runs of 102a3b5 gave the same coverage and default-draw
mutant figures at both ECO levels (runs/eco1.rst). The default draw sets aside
9 and 12 by the check's rule, as on the released
RTL. Its eight survivors are the mutants 0, 5, 21, 93, 94, 95, 101 and 105 of
the section Mutants, at the same places and with the same changes, and no port
shows them for the reasons given there. One mutant of this draw lies in the
ECO's logic: mutant 2 holds the reduction of a held slot's status field at the
value of an error, so that every capsule is offered with more pending 0 and
takes the flag. ``ahb_reset`` catches it. The draw with seed 2 leaves three
survivors of the kinds named for that seed in the section Mutants: a quantum
operation offered again while in flight (0), the quantum urgency count
starting at 2 (24), and the core copying the held AHB command in every cycle
(109). None of the survivors lies in the capsule builder.

The four points that coverage did not reach are outside the ECO's logic: an
arm of the quantum urgency test in ``cqs_bank_xbar``, the ``default`` arms of
two case statements in ``cqs_ctx_bank``, and an arm of the free search in
``cqs_drr_sched``.

Limits of the ECO 1 cases
~~~~~~~~~~~~~~~~~~~~~~~~~

- An error whose capsule races a new completion for its queue, or a credit
  return near 4,095, is met only by chance in the ``random`` runs.
- Error capsules meet a core reset only by chance, in ``reset_mid_traffic``.
- An error capsule that also reaches a threshold sets the same flag, so the
  cases cannot tell which condition set it.
- Only one error capsule follows a stamp the scrub has clamped.
- Each status bit is checked alone and all fifteen together, on queues of a
  few banks. Other combinations come only from the random draw.

Functional ECO 2
----------------

The ECO 2 levels ``imola_cqs_eco2`` and ``imola_cqs_1ghz_eco2`` run the
testbench and the reference model with ``eco/bench.patch`` and then
``eco/bench2.patch``, on the RTL with ``eco/rtl.patch`` and
``eco/rtl2.patch`` (Specification, section Functional ECO 2). ``tb/`` and the
ECO 1 bench patch stay as they are, and the grades' levels and the ECO 1
levels run their own testbenches unchanged.

Reference model
~~~~~~~~~~~~~~~

The model stores every completion taken, whatever its dword 2, and expects
``CPL_DROP`` to read 0 and ``VERSION`` 0x0001_0002. SQ-head updates and credit
returns with a reserved bit set are dropped and counted as before. The
descriptor's dword 2 is checked as before, against the queue's SQ-head updates
and the SQ ID of the host queue ID word, so a descriptor that carried the
completion's own dword 2 fails.

Dword 2
~~~~~~~

Every completion that the testbench draws carries a random SQ head and SQ ID
in dword 2 three times in four, and zero otherwise. That draw has a generator
of its own, so every other word of a run is the one that the ECO 1 testbench
drew. The latency assertion now takes completions with any dword 2, where it
took only those with dword 2 zero. ``VERSION`` is read wherever the released
testbench reads it, now against 0x0001_0002. Each run ends with the case
``final_registers``, which reads ``CPL_DROP`` and ``VERSION``, and prints the
number of completions taken with dword 2 set before its verdict.

``limits/reserved_fields`` keeps its four completions with dword 2 set
(0x0000_0001, 0x8000_0000, 0xFFFF_FFFF and 0x0001_0000) but now expects all
four to be sent, each with the SQ head of the last good update. Its SQ-head
updates and credit returns with a reserved bit set must still be dropped and
counted.

Directed cases
~~~~~~~~~~~~~~

The directed cases follow those of ECO 1 in ``+test=error_status``, because
sign-off takes twelve runs at most and ECO 1 took the twelfth. They also run
alone as ``+test=dword2``, which serves the bad input below and is not a
sign-off run. Besides the model, ``dword2_all_ones``, ``dword2_after_reset``
and ``dword2_reserved_bits`` compare dword 2 of every capsule of their queues
with the queue's SQ head and the SQ ID of its host queue ID word, and every
case but the latency probe reads ``CPL_DROP`` as 0.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - case
     - stimulus and check
   * - ``dword2_all_ones``
     - A queue without credits takes an SQ-head update (0x5A5A) and eight completions whose dword 2 is all ones, bit 0, bit 31, the low half, the high half, bit 16, zero and all ones. None is sent before its credits, and then all eight leave in a row with SQ head 0x5A5A. Then in every bank a queue with four credits takes four completions with dword 2 all ones in a row and sends all four. Last, an idle queue's latency with dword 2 all ones
   * - ``dword2_after_reset``
     - A completion with dword 2 all ones is first offered in the cycle after a two-cycle core reset begins and is held through it, followed by one with 0x0001_0000. The first is taken in cycle *R* + 256 and both are sent. After a three-cycle reset, two completions with dword 2 set and a credit return offered in cycle *R* + 254 are taken in cycle *R* + 256 and sent
   * - ``dword2_two_free``
     - 255 idle queues hold one response each with dword 2 set, which leaves two entries free. Completions with dword 2 set then come in consecutive cycles, to two new queues, twice to a held queue, and twice to one new queue, and exactly one is taken. With 254 idle queues (four entries free) three completions to new queues come, and exactly two are taken. The next must wait 200 cycles, until a descriptor frees entries, and then be taken within the ready delay. The model must hold no entry after each drain
   * - ``dword2_reserved_bits``
     - SQ-head updates with each reserved bit (11 to 15) set and with all of them, among completions with dword 2 all ones to their queue and to a queue without credits, and credit returns with each reserved bit (11 to 15, 28 to 31) and with all of them to the second queue. The first queue's five capsules carry the SQ head of the last good update (0x1234), the second queue sends nothing, ``SQH_DROP`` rises by 6 and ``CRD_DROP`` by 10. A later good update reaches the next capsule, and after five good credits the second queue sends its five responses
   * - ``latency_probe``
     - an idle queue's latency with a non-zero dword 2

Bad inputs
~~~~~~~~~~

``make LEVEL=imola_cqs_eco2 eco2-bench-case`` runs ``+test=dword2`` of the ECO 2
testbench on the ECO 1 RTL, which drops and counts a completion whose dword 2
is not zero. It passes only when the run ends in ``BENCH FAIL`` with
``dword2_all_ones`` failing. ``make LEVEL=imola_cqs_eco2 eco2-patches-case``
applies ``eco/rtl2.patch`` to a copy of the RTL with the ECO 1 patch, and
passes only when the patch applies there and is refused by the same copy once
one line of its context in the register port differs. The ECO 1 cases
``eco-patches-case`` and ``eco-bench-case`` run at the ECO 2 levels too.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Sign-off's coverage and mutant checks run at the ECO 2 levels on the
twice-patched RTL. The RTL patch removes the check, the spare pair and the
drop pulse, so no logic is left there that no input reaches, and a mutant in
the ingress manager can be caught at the ports (Design review, row 42). The
layouts keep the removed registers as unobservable ones, which the
equivalence checks judge (Specification, section Functional ECO 2) and the
testbench cannot. In the ``--record`` runs of 2bdbdb6 the twice-patched RTL
reached 99.8% of lines (1,040 of 1,042) and 99.0% of branches (402 of 406),
and 90% of the drawn mutants (27 of 30) with 75% in control logic at 850 MHz
and 70% at 1 GHz, whose draw differs. Mutant 100 (a bank's status write-back
hit held at 0) survived the first draw until the case ``dword2_beside_sq_head``
was added; the survivors 0, 5, 21, 93, 94, 95, 101 and 105 are those of ECO 1's
draw and have no better test yet.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``make ci`` runs its function checks on the ECO 2 copy at 850 MHz
(``imola_cqs_eco2``): the four patches applied, the patch and bench cases of
both ECOs, equivalence of the patched netlist, sign-off's design, bench and
coverage checks on the patched copy, and the early run on its synthesized
netlist. The mutants of the ECO 2 copy run in ``make signoff`` at both ECO 2
levels: with them in, a clean clone of 162b80f took 27 minutes on a quiet
machine (mutants 10 of them), over the 20 that CI aims at. The bench,
coverage and mutants of the ECO 1 copy, like those of the released RTL, run
in ``make signoff`` only.

Limits of the ECO 2 cases
~~~~~~~~~~~~~~~~~~~~~~~~~

- The constants at the cut points and the registers left unobservable in the
  layouts are judged by the plan script's simulation and the equivalence
  checks. The gate-level runs of the testbench at sign-off see them only
  through the ports.
- Each dword 2 pattern of ``dword2_all_ones`` is tried on one queue. Other
  values come only from the random draw.

Gate-level checks of the final netlist
--------------------------------------

Two simulations of the final netlist belong to the project's own checks and
run in ``make own-checks``. Both use the kit's cell models without timing, and
the macro models in ``macros/``. The LVT and SLVT cells take the function of
their RVT twins, because the kit has models of its RVT cells only. On the
final layout the scan shift check takes about 7 s with its trace, and the
four-state run about 2 s.

Scan shift
~~~~~~~~~~

The chains are first traced in the final layout (``scripts/scan_chains.tcl``),
from each ``scan_in`` port through the scan input of one flop after another to
a ``scan_out`` port, passing buffers and inverters. The trace fails when a net
leads to no scan input or to more than one, when a chain reaches a flop twice or
ends at the output of another chain, and when the flops of one chain are
clocked from different ports. Every scan flop must lie on a chain, and every
flop must be a scan flop. For each chain the trace gives its clock, the number
of shift cycles and whether it inverts. Each flop has only an inverting output,
so a chain inverts when it holds an odd number of flops and inverters.

The testbench ``scan_shift_tb`` shifts the netlist by that table. ``scan_en`` is
high, both resets are released and every other input is 0. Each clock runs at
100 MHz while the other is stopped, so that a chain with a flop of the other
domain fails. A random bit enters each chain a quarter cycle after each rising
edge. The bit at ``scan_out`` at the same point must equal, or for an inverting
chain be the inverse of, the bit that entered one shift length earlier. The
first 128 such bits of every chain are compared, and an unknown bit counts as a
mismatch. Because the table comes from the layout and the shift from the
netlist, a netlist that does not match the layout fails.

The layout built from commit af1f920 has these chains, and every one shifts
without a mismatch:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each
     - shift cycles
     - polarity
   * - 0 to 14
     - ``core_clk``
     - 491
     - 491
     - inverted
   * - 15
     - ``ahb_hclk``
     - 80
     - 80
     - not inverted

Four-state run after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench ``four_state_tb`` starts the netlist with every register and
memory word unknown. Both clocks run at their functional periods with the
offset of the main testbench, ``scan_en`` is low, and both resets are asserted
from time 0 for eight ``core_clk`` cycles. Each is then released after a
falling edge of its own clock. The inputs stay idle: no valid, the AHB port
unselected with ``ahb_hready`` high, and ``dsc_ready`` low for 200 cycles and
then high.

From the third reset cycle until 400 cycles after the release, ``cpl_ready``,
``sqh_ready``, ``crd_ready`` and ``dsc_valid`` are sampled on every falling edge
of ``core_clk``, and ``ahb_hreadyout`` and ``ahb_hresp`` on every falling edge
of ``ahb_hclk``. Any X or Z fails the check. The check also fails when the scan
outputs are known at time 0, because the registers then did not start unknown.

On the same layout no sample of the 2,012 was unknown, and ``cpl_ready`` rose
in cycle *R* + 256. ``dsc_data`` stays unknown in all 192 bits while
``dsc_valid`` is low, which the Interface document allows (Descriptor word).

Bad inputs
~~~~~~~~~~

``make own-checks-selftest`` makes these inputs from the final netlist and
layout, and each must fail its check.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - scan shift
     - the scan inputs of two flops that follow each other are swapped, which
       leaves one flop on a loop of its own (``tests/cases/break_chain.tcl``)
     - 71 of 128 bits wrong on chain 13
   * - scan shift
     - the scan input of one flop is left open
     - 128 of 128 bits wrong on chain 13
   * - scan shift
     - the DEF is cut short
     - the trace fails
   * - four-state
     - the reset input of the gate before the register behind ``dsc_valid`` is
       tied to its inactive level (``tests/cases/drop_reset.tcl``)
     - 201 unknown samples of ``dsc_valid``, until ``dsc_ready`` rises
   * - four-state
     - the netlist is cut short
     - the simulator stops with an error

Limits of the gate-level checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Only shift is simulated. Capture through the functional input of the scan
  flops is not, and the shift runs without delays, so hold on the short
  scan paths rests on the sign-off timing of the ``shift`` mode.
- The trace knows the kit's buffers and inverters by name. A scan path through
  any other cell fails the trace rather than passing it.
- The trace is not compared with the chains that placement meant to stitch,
  because the flow writes no chain report.
- The four-state run covers reset and idle inputs only. Unknown values under
  traffic, for example from a memory read before a write, are left to the
  gate-level runs of the main testbench at sign-off, which start from random
  states rather than from X.
