Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases through
it step by step (area and pin counts, timing budgets across corners, the clock and
power plans, and the design's own hazards) and reported only faults they could
show with a failing case. Cases 24 to 27 come from a second review of the revised
plan, cases 28 to 32 from a review of the 1 GHz grade against its budgets, and
cases 33 to 36 from a review of functional ECO 1 at limits, errors and mode
changes, cases 37 to 41 from a review of the layout revision (hold
recovery and spare cells) against the budgets, and cases 42 to 44 from a
review of the plan of functional ECO 2 as a metal-only change.

Each fix is part of the Specification. Tests are named by testbench run and case
(``run/case``). Where a run is named without a case, its figure or the reference
model's check of its descriptors covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A completion is written before its index is known. Queue 5 holds entry 40
       with 41 reserved, and its next completion is written in cycle 1 although
       the reservation only returns from the bank in cycle 3, so 41 is never
       written and the next pop sends garbage.
     - serious
     - The append carries two free indices, the bank's loop chooses the write
       index and the new reservation, unused indices go back, and the entry is
       written afterwards. ``cpl_ready`` needs two free indices, writes go ahead
       of reads, and a response counts for a grant only once written.
     - ``races/back_to_back_one_queue``, ``races/completion_races_last_grant``,
       ``limits/two_free_entries``, ``limits/one_free_entry``
   * - 2
     - A queue with one response, deficit 4 and credits 4 gets a second grant
       from the forwarded word before the entry's next index is read, so the
       response is sent and freed twice.
     - serious
     - The head advance from the entry's next index completes the grant's
       write-back, with at most one grant in flight per queue. The queue is empty
       when the next index equals the tail. The descriptor carries a more-pending
       bit in place of a remaining count.
     - ``single_queue/one_response_one_descriptor``
   * - 3
     - The list holds only A in bank 0. B in bank 1 activates while A's next
       field is read as empty, and the link write A.next = B lands after the
       read. A leaves, the head becomes empty, and B stays active but is not
       served again.
     - serious
     - The scheduler keeps the links it has written that may be in flight and
       takes a successor from them over the read next field. The next field is
       cleared on every append.
     - ``races/link_race``
   * - 4
     - A newly active queue reaches the head with deficit 0 and goes to the tail,
       so with one response per visit each capsule takes two visits.
     - serious
     - A queue put on the list gets its quantum as deficit.
     - ``races/new_queue_first_visit``, ``workload``, assertion
       ``latency_idle_queue``
   * - 5
     - One serial chase takes two cycles per new queue, which is the target
       with no margin.
       About one head read in four waits behind write-backs, giving about 2.25
       cycles per capsule.
     - serious
     - Two active lists appended and taken alternately, a window of up to four
       queues, scheduler reads first at each bank, and write-backs in a
       two-entry buffer covered by forwarding. The target holds for spread
       traffic, and the single-queue and single-bank rates are measured.
     - ``workload`` (``FIGURE cycles_per_capsule``), ``single_queue`` (both
       figures)
   * - 6
     - With a write pending, a core reset clears the acknowledge while the AHB
       side holds the request, and the bus hangs. An AHB reset just after the
       request rose changes the held data while the core captures it.
     - serious
     - A synchronized core-ready flag, ERROR for new and pending core accesses
       while it is low with the request dropped, no reset on the core's request
       synchronizer or the held data, and a new request only after the
       acknowledge is seen low.
     - ``core_reset/core_reset_during_ahb_write``,
       ``ahb_reset/ahb_reset_mid_handshake``
   * - 7
     - The master starts a write in the first cycle after ``ahb_hresetn`` rises,
       which is legal. A slave with a reset synchronizer is still in reset and
       answers OKAY while dropping the write.
     - serious
     - Both resets come from the chip's reset controller synchronous to their
       clocks, are timed as inputs and are used without a synchronizer.
     - ``ahb_reset/first_access_after_ahb_reset``,
       ``core_reset/first_cycle_after_reset``
   * - 8
     - The macro-to-scheduler path has about 800 ps, or about 720 ps with 80 ps
       of skew. A 600 ps loop, a 150 ps leg and the selects on it exceed that by
       50 to 130 ps, and the path cannot be pipelined.
     - serious
     - The chase uses only the forwarded next field (about 640 ps), and the skew
       between bank macros and scheduler flops is held within 30 ps.
     - Routed timing of the macro-to-scheduler path group at SS
       (runs/routing.rst, runs/signoff_run2.rst) and the bank-to-scheduler
       skew of ``check-clock-SS``, ``-TT`` and ``-FF``
   * - 9
     - With one VDD bump per 50 x 50 um over the north bank row, a bump carries
       about 17 mA and the drop is about 3.3% of 0.63 V before via stacks.
     - serious
     - A bump plan of six columns 35.8 um apart and four rows 36.6 um apart,
       lined up with the macro rows, stated exactly as the integration
       requirement, the M7 share spent on wide straps, two straps of each net
       over every status macro, each bump modelled as its pad footprint, and
       the drop checked from the floorplan on.
     - Static IR drop at SS by sign-off with the bump sources (runs/grid.rst,
       runs/release.rst)
   * - 10
     - The plan had no clock structure. The farthest macro clock pins are about
       260 um from the mid-south root. A stock tree in this kit has reached
       480 ps at 52,000 cells and clocked scattered SRAMs about 150 ps away
       from the flops.
     - serious
     - A designed trunk from the south pin on M5 and M6 with its own wire
       estimate, macro clock pins on the register tree's leaves, and the trunk's
       M6 tracks counted apart from the grid.
     - ``check-clock-SS``, ``-TT`` and ``-FF``, the project's insertion delay
       and skew script over registers and macro clock pins (runs/routing.rst,
       runs/signoff_run2.rst)
   * - 11
     - Readies stay high for the cycles a synchronized reset takes.
     - minor
     - No transfer is accepted in a cycle whose reset pin is low.
     - ``core_reset/offer_in_reset_cycle``
   * - 12
     - A quantum of 0 never grants and holds its entries.
     - minor
     - The initial quantum is 1, and a write of 0 ends with ERROR.
     - ``limits/quantum_zero_refused``
   * - 13
     - A large credit return wraps the 12-bit credit field.
     - minor
     - Credits and the count saturate, and saturations are counted.
     - ``limits/credit_saturation``, ``limits/count_saturation``
   * - 14
     - Lowering the count threshold below a queue's count wraps the compare.
     - minor
     - The compare is "at least" and the count saturates.
     - ``coalesce/by_count``, ``limits/count_saturation``
   * - 15
     - 256 queues with one response each and no credit fill the buffer and stall
       all completions.
     - minor
     - None in the block, since credit returns drain it. Stated as a system
       limit in the Integration notes.
     - ``limits/buffer_full``
   * - 16
     - A bank waiting on an activation while the scheduler waits on a link write
       into that bank deadlocks.
     - minor
     - Activations are always accepted and link writes have their own buffer.
     - ``link_storm``
   * - 17
     - ``tick_1us`` had no budget.
     - minor
     - ``tick_1us`` gets half the core period, and every port half the shift
       period in scan shift.
     - Sign-off port budgets at SS
   * - 18
     - The last capsules of a burst never carried the solicited-event flag.
     - minor
     - The flag is also set when a capsule takes the queue's last response.
     - ``coalesce/by_drain``
   * - 19
     - The SQ ID had no source.
     - minor
     - It is bits 31:16 of the host queue ID word.
     - ``random`` (seed 1)
   * - 20
     - A write and a read meet on one response buffer macro about half the time,
       not seldom.
     - minor
     - Writes go first and the read waits a cycle.
     - ``workload``, ``random`` (seed 1)
   * - 21
     - Hold buffers at about 1,220 macro inputs and on scan paths add thousands
       of instances.
     - minor
     - The size is judged on placed instances.
     - Sign-off placed instance count
   * - 22
     - The stack script also deleted the Pad layer, beyond the requirement.
     - minor
     - The Pad layer stays.
     - Not tested. The stack-derivation script deletes only the layers it
       names.
   * - 23
     - A register stage on a scheduler leg costs a cycle of every chase as well
       as a cycle of latency.
     - minor
     - Stages are added only where placement shows the need.
     - ``workload``, assertion ``latency_idle_queue``
   * - 24
     - Quantum write A is pending in the core when a one-cycle ``ahb_hresetn``
       clears the request. The AHB side raises B and overwrites the held fields,
       the core's acknowledge of A ends B, and B is not written.
     - serious
     - The core returns a synchronized busy level. After an AHB reset the AHB
       side waits for the synchronizer round trip, then for busy and acknowledge
       low, before its first request. The busy and acknowledge synchronizers have
       no reset.
     - ``ahb_reset/ahb_reset_mid_handshake``,
       ``ahb_reset/first_access_after_ahb_reset``
   * - 25
     - Credits after a core reset were undefined, so the block and the transport
       engine could each wait on the other indefinitely.
     - serious
     - Credits are zero after each core reset, and the engine then discards
       outstanding returns and posts each queue's full allowance.
     - ``core_reset/credits_after_reset``, ``core_reset/reset_mid_traffic``
   * - 26
     - Link writes overflow their buffer because activations never wait. In bank
       0, 100 queues hold a response and no credit and 100 idle queues hold a
       credit, with ``dsc_ready`` low until the window is full. Credits to the
       first group and completions to the second then cause two activations per
       turn while one link write drains.
     - serious
     - Link writes have priority over appends and credit operations in each
       bank. The completion and credit intakes stall while the link buffer lacks
       room for every activation that operations in the pipelines can cause.
     - ``link_storm``
   * - 27
     - ``core_rst_n`` at half the period (588 ps) plus the 620 ps budget of
       ``cpl_ready`` exceeds the 1,176 ps period before uncertainty, so no time is
       left to block a completion in the reset cycle.
     - serious
     - ``core_rst_n`` gets an early input budget of 200 ps from a register in the
       reset controller, in the constraints and the Integration notes. The paths
       to the ready outputs are timed with no exception.
     - Sign-off timing of ``core_rst_n`` to ``cpl_ready``, ``sqh_ready``,
       ``crd_ready`` and ``dsc_valid`` at SS, and
       ``core_reset/offer_in_reset_cycle``
   * - 28
     - The first plan of the 1 GHz grade scaled the stream port budgets with the
       period (527, 451, 383 and 357 ps), which takes 63 to 93 ps from the
       neighbours, whose floorplan does not change.
     - serious
     - The budgets stay 620, 530, 450 and 420 ps at both grades, in the locked
       limits and in the constraints.
     - Sign-off port budgets of the level ``imola_cqs_1ghz`` (runs/grade_1ghz.rst)
   * - 29
     - ``core_rst_n`` was given half the period in one place and 200 ps in
       another. At half the period the path to ``cpl_ready`` has
       1,000 - 500 - 620 - 35 = -155 ps at 1 GHz.
     - serious
     - 200 ps at both grades, which leaves 145 ps to ``cpl_ready`` at 1 GHz
       (Specification, Speed grades).
     - Sign-off setup of ``core_rst_n`` to ``cpl_ready`` at 1 GHz, SS
       (runs/grade_1ghz.rst)
   * - 30
     - In scan shift, half the period in and half out leaves -35 ps on the paths
       from ``core_rst_n`` and ``ahb_hresetn`` to the readies.
     - serious
     - No change to the budgets. The tester holds both resets inactive in shift,
       and the shift constraints set them by case analysis at both grades.
     - Sign-off timing in shift at both levels
   * - 31
     - By the plan's budget the bank loop is 165 ps short at 1 GHz
       (635 ps against 550 ps of logic and 250 ps of wire), and the loop cannot
       take a stage.
     - serious
     - Measured instead of budgeted: macro read paths had 203 ps or more at
       850 MHz. A placed trial at 1 GHz came first, read by path class, with no
       stage added to the loop.
     - Path classes of the placed trial (runs/grade_1ghz.rst, ``make path-classes``)
   * - 32
     - Macro power scaled by 1.176 puts VSS drop near 3.0% at 1 GHz, and a grid
       that differed between the grades would change the abstract's M7 supply
       shapes.
     - serious
     - One grid for both grades, changed only in via stacks (V5 rows) with the
       straps in place, judged on each run's own power and signed off at both
       levels.
     - Sign-off IR at both levels, and ``make check-abstracts``
       (runs/grade_1ghz.rst)
   * - 33
     - The testbench draws CQE dword 3 of each completion at random, so with
       the ECO all but about one completion in 32,768 has a non-zero status
       field and sets the flag. Coalescing by count and by age is then hardly
       exercised.
     - serious
     - The patched testbench draws the status field as zero by default and
       non-zero for 1 completion in 16 in the workload and random runs.
       Directed cases set it, and the existing coalescing cases keep their
       expected results.
     - The ECO levels' testbench with the ``coalesce`` cases unchanged, and
       mutants on the patched RTL: bench 16 of 16, mutants 90% and 75% in
       control logic in the ``--record`` runs of 102a3b5 (runs/eco1.rst)
   * - 34
     - Fill and decap cells listed under the exceptions of the frozen check
       make that check fail at the ECO levels.
     - serious
     - Nothing is listed for fill and decap, and no logic cell of the starting
       database is moved or removed.
     - The frozen check of both ECO levels, with no ``except``: 6 of 6
       items, 0 cells moved or removed, 20 added at each grade, in the
       ``--record`` runs of 102a3b5 (runs/eco1.rst)
   * - 35
     - The DRC draws take their windows by seed and cannot be aimed at the
       windows that the ECO changes. A change along the long net from the
       status-slot select to the eight banks would touch windows across the
       die.
     - minor
     - Each slot's bit is gated ahead of the existing select, so only short
       nets inside the capsule builder change. The record lists the windows
       with changed shapes and which of them were drawn.
     - The ECO's DRC draws and their window list: 33 and 32 changed windows,
       of which 13 draws a level reached 32 and 30, no judged marker
       (runs/eco1.rst, section DRC windows with changed shapes)
   * - 36
     - With the model and testbench change inside the RTL patch, one reading
       of the rule would go into both the design and its check, and a mistake
       in it would pass.
     - minor
     - The model and testbench changes are a patch of their own, written from
       the Specification apart from the RTL patch. The lock is not extended
       before the release.
     - The two patches ``eco/rtl.patch`` and ``eco/bench.patch``; the
       patched bench fails on the released RTL (``make eco-bench-case``, in
       CI)
   * - 37
     - Removing one hold cell at an SRAM pin needs the macro clock about 60 ps
       (850 MHz) or 76 ps (1 GHz) earlier at SS, and the bank macros, which
       hold 944 of the 1,220 SRAM input pins, must stay within 30 ps of the
       scheduler flops.
     - serious
     - The bank macros keep their place in the tree. An earlier clock at the
       two response buffers was not tried, and the targets do not count on
       it.
     - The clock check, bank macros to scheduler flops: 25.6 ps at 850 MHz and 22.9 ps at 1 GHz (SS) in the
       ``--record`` runs of 47224ef (runs/layout_revision.rst)
   * - 38
     - Hold repair that picks the cell with the best delay per area takes
       ``HB4xp67`` everywhere, and a one-buffer fix then costs 140% of its
       area, so half the hold-cell area does not follow.
     - serious
     - Hold repair picks its cell by class of endpoint, in passes with the
       usable cells changed between them (Specification, section Hold repair),
       and the area target is 60% of release 1.1's hold-cell area.
     - The hold-cell class tables of release 1.1 and of the revision:
       4,057 to 1,722 cells and 330.5 to 103.3 um\ :sup:`2` at 850 MHz, 5,740
       to 1,568 cells and 470.2 to 94.2 um\ :sup:`2` at 1 GHz, one ``HB4xp67`` in
       all (runs/layout_revision.rst)
   * - 39
     - An ``HB4xp67`` in place of one ``BUFx2`` behind the stream ports costs
       58 to 79 ps at SS, where the 1 GHz stream inputs have about 39 ps of
       setup.
     - serious
     - Port input registers take ``HB1xp67``, or ``BUFx2`` where the setup
       slack is under 60 ps, and never ``HB4xp67``.
     - The 1 GHz path classes of the sign-off runs (``make path-classes``):
       the stream inputs at +47.0 ps at SS in the ``--record`` run of 49735e5,
       with no ``HB4xp67`` on a port path (runs/layout_revision.rst)
   * - 40
     - At 1% of the logic cells the farthest point of the standard-cell area
       is 18 um from a spare group, so the count and the 15 um reach cannot
       both hold.
     - minor
     - The group count follows the reach: a group in each cell of an 11 x 8
       grid that holds row space, 68 groups and 748 cells (2.0%), and every
       size figure gives the spare count beside it.
     - The floorplan check of the spare groups in CI (``make
       check-floorplan``, and ``check-floorplan-case`` with a group removed
       and an input left open): 68 groups, reach 12.40 um over the rows
   * - 41
     - Read literally, an unchanged frozen table would compare the ECO layouts
       with release 1.1's databases and see thousands of cells added and
       removed.
     - minor
     - ``[frozen] start`` names the grade's routed database at its build path,
       which ``make`` now builds from the revision, and the databases of
       releases 1.1 and 1.2 are rebuilt from their own commits.
     - The frozen check of both ECO levels on the revision: 6 of 6 items, 0 cells moved or removed, 20 added, 136 and 92 nets
       rerouted, in the
       ``--record`` runs of 47224ef (runs/eco1.rst)
   * - 42
     - With the dword 2 check alone taken out of the RTL, the spare pair and the
       drop pulse stay as logic that no input reaches. Coverage can never
       reach it, and a mutant inside it can never be caught.
     - serious
     - The RTL patch removes the check, the spare pair and the drop pulse
       together. ``CPL_DROP`` reads 0 from its counter, which has no
       increment. The layout moves the loads of those registers to constant
       nets, and the registers stay in place, unobservable.
     - Coverage and mutants on the twice-patched RTL, and sign-off's
       equivalence checks at both ECO 2 levels, with the unobservable
       registers named in runs/eco2.rst
   * - 43
     - "Tie low" breaks ``accept`` where the cut carries a zero test (a NOR
       into an AND with the handshake). ``accept`` is then 0 for every
       completion, and the free map drains after 256 completions.
     - serious
     - Each cut input takes its value with dword 2 zero and the spare pair
       empty, evaluated in the netlist, and a high comes from a spare
       inverter. The edited netlist is simulated against the unedited one and
       proved equal to the twice-patched RTL before routing.
     - The simulation check of ``eco/eco2_plan.py``, the equivalence of the
       edited netlist (``make eco2-equiv-edited``), sign-off's equivalence of
       the final netlists, and the patched testbench's completions with
       dword 2 zero and set
   * - 44
     - Routing a changed net again removes its wiring on held layers (M5 and
       M6 segments), and the frozen check of those layers fails.
     - minor
     - A changed net keeps its wiring. Only M2 to M4 pieces that served moved
       pins are removed, each added branch starts from an existing M2 to M4
       piece of its net, and the stubs left without a load are stated.
     - The frozen check with its held layers at both ECO 2 levels, and the
       record's list of GDS layers with changed shapes (runs/eco2.rst)
