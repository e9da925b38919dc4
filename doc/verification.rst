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

The Interface document bounds only the SQ-head race in cycles. The testbench
uses these bounds of its own for the other cases.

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
  response is held, no other word is taken and no AHB access is under way. Each
  run probes at least one idle queue, and a run in which no completion met these
  conditions fails.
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
     - 5,800 completions over 256 queues, 32 in each bank, with 48 credits each returned as descriptors leave, SQ-head updates and a tick every 850 cycles. The rate is measured over 4,000 descriptors after 1,000, and printed as ``FIGURE cycles_per_capsule``
     - Scheduling (sustained rate), power activity
   * - ``+test=single_queue``
     - ``one_response_one_descriptor``
     - three times, a queue with quantum 4 and 4 credits takes one completion and must send exactly one descriptor (more pending 0, event 1, count 1, 3 credits left). After every drain the buffer must take one response for each of exactly 256 idle queues
     - Completions, Design review 2
   * -
     - ``single_queue``
     - one queue with quantum 255 and 4,000 credits, then 32 queues of one bank, each at full completion rate, printed as ``FIGURE single_queue_cycles_per_capsule`` and ``FIGURE single_bank_cycles_per_capsule``
     - Scheduling (measured rates)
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
   * - ``+test=link_storm``
     - ``link_storm``
     - with ``dsc_ready`` low behind 8 eligible queues, 100 queues of one bank hold a response and no credit and 100 more a credit and no response, then credits go to the first group and completions to the second in the same cycles. All 216 responses must leave once ``dsc_ready`` rises. Done in bank 0, in bank 5, and with both groups spread over all banks. A fourth round spreads the groups again with ``dsc_ready`` high, while eight queues with 20 responses each requeue and the groups join one pair every four cycles, so that a completion, a credit return and a requeue can activate queues in the same cycle
     - Design review 5

Sign-off allows 40 s for all runs together, since the netlist simulations and
the mutant check repeat them. The ten runs take about 3 s in Verilator at the
default period.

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
  ``quantum_races_traffic``, with two and with eight queues. No other case checks
  which eligible queue goes next.
- Near 4,095 credits, a credit return that races a grant may or may not
  saturate. The cases keep such returns apart from grants, so ``CRD_OVF`` is
  checked only where the order is fixed.
- ``CRD_OVF``, ``CNT_OVF``, ``CPL_DROP`` and ``CRD_DROP`` are not driven to
  0xFFFF.
- Scan ports are held at 0. Scan is checked by its own shift simulation.
- The workload run draws the queue and the value of an SQ-head update in two
  calls within one argument list, whose order IEEE 1800 leaves to the simulator.
  The project's simulator and Verilator take them in opposite orders, so their
  stimulus differs from the first SQ-head update on, and
  ``cycles_per_capsule`` is 1.741 in the one and 1.751 in the other. Both are
  repeatable, and neither changes with the start state of the design.
- More pending is fixed when the grant is decided, and a grant can then wait
  behind ``dsc_ready`` for as long as the output is stalled. The write window of
  128 cycles therefore bounds the stalls of the cases rather than the design. In
  ``races`` the oldest further response of a descriptor sent with more pending 0
  was accepted 102 cycles before. For none of these descriptors had that
  response been appended when the grant was decided.
