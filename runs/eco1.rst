Functional ECO 1
================

ECO 1 makes a capsule whose CQE status field (dword 3, bits 31:17) is not zero
set the solicited-event flag at once (Interface, section Coalescing). It is
made on the routed databases of release 1.1 at both grades, so that neither
grade is closed again. The RTL change is ``eco/rtl.patch``: each of the four
held slots of the capsule builder gets a reduction of its own status field,
which gates the slot's more-pending bit ahead of the status-slot select
(Specification, section Functional ECO 1). The reference model and testbench
change is ``eco/bench.patch``, written from the specification apart from the
RTL patch. ``make`` applies both to a copy in ``build/LEVEL/src`` for the ECO
levels ``imola_cqs_eco1`` (850 MHz) and ``imola_cqs_1ghz_eco1`` (1 GHz).
``rtl/``, ``tb/`` and the flow's scripts are as released, and the base levels
rebuild the final DEFs of release 1.1 (sha256 bde316e7... and 9f6abf2a...),
which were rebuilt again after the ECO's make files and the testbench rule
changed (commit 78f2786).

The edit
--------

``eco/eco1.tcl`` runs on the grade's ``6_final.odb`` as the stage that takes
the place of the fill stage, so that the flow's own final report and GDS
merge write the DEF, netlist, SPEF and GDS. It finds the cells by query. For
each slot it takes the held more-pending register, follows its output through
buffers and inverters to every input pin, and keeps the pins whose fan-out
ends only at the eight banks' ``sts_stage_arg[0]`` registers; a pin that also
reaches another register stops the script. The fifteen status registers of the
slot's held entry (``g_entry[i].data[95:81]``) give their QN outputs to three
AND5 gates beside them and a reduction gate, AND3 where the select reads the
bit true and NAND3 where it reads it inverted. A gate beside the select (AND2
or OR2) then drives the select's pins. Fill and decap cells within twelve
sites and one row of each new cell are removed, every start cell is locked,
the new cells are legalized, the gaps are filled again, and the nets whose
pins changed lose their wires and are routed again incrementally. The script
stops if a changed path misses at either corner, and repairs nothing else.

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz
     - 1 GHz
   * - select pins moved
     - 5 (slot 2 reads the bit on two pins of one cell)
     - 6
   * - polarity read by the select
     - true at every slot
     - inverted at every slot
   * - cells added (sign-off, frozen)
     - 20 (12 AND5, 4 AND3, 4 AND2)
     - 20 (12 AND5, 4 NAND3, 4 OR2)
   * - nets touched by the script
     - 84 (20 new, 60 status QN nets, 4 more-pending nets)
     - 84
   * - nets rerouted (sign-off, frozen)
     - 120
     - 91
   * - start cells moved, removed, resized
     - 0, 0, 0
     - 0, 0, 0
   * - fill and decap cells removed, then gaps filled
     - 101, 99 placed again
     - 82, 79 placed again
   * - final DEF (sha256)
     - a0f8d5eb...
     - 781a6bc7...

The router rerouted 36 nets at 850 MHz and 7 at 1 GHz beyond those the script
touched. At 850 MHz the global router's incremental pass left an overflow of
3 and rerouted the nets around it, among them a leaf net of the capsule
builder's data clock and nets of banks 6 and 7. Their pins and cells are
unchanged. The run takes about
20 s at 8 threads and gives the same DEF each time.

Changed paths
-------------

Setup at SS and hold at FF through the moved select pins before the edit and
through the new gates after it, from the script's own extraction of the start
and routed wires (``build/LEVEL/flow/eco1.rpt``), in ps.

.. list-table::
   :header-rows: 1

   * - slot
     - 850 MHz setup, before / after
     - 850 MHz hold, before / after
     - 1 GHz setup, before / after
     - 1 GHz hold, before / after
   * - 0
     - 637.9 / 330.1
     - 85.7 / 99.5
     - 236.0 / 113.2
     - 137.9 / 157.3
   * - 1
     - 635.2 / 321.2
     - 85.3 / 99.5
     - 297.2 / 104.4
     - 118.1 / 132.7
   * - 2
     - 588.7 / 314.4
     - 96.5 / 110.0
     - 312.8 / 86.8
     - 125.0 / 137.5
   * - 3
     - 600.7 / 315.4
     - 100.1 / 113.0
     - 246.9 / 82.7
     - 150.0 / 163.5

The new path runs from the status registers, near (150, 50) um, to the select
beside the more-pending registers, near (136, 101) um, so the reduction's
output crosses about 50 um of the capsule builder. The status stage still
takes its worst path elsewhere: sign-off's worst setup of each ECO level is
that of its grade.

Sign-off
--------

Both ECO levels were signed off by whole ``--record`` runs of commit 102a3b5
(``make signoff-level SIGNOFF_ARGS=--record``), each followed by the project's
own checks, which all passed, the floorplan check on the edited database
included (48 checks). The runs took 24 min 41 s and 23 min 17 s, and wrote
the levels' rows of ``runs/signoff.csv``. A first ``--record`` run of the
850 MHz level at 78f2786 also passed; it was run again once the bench patch
gained its last cases.

::

    PASS  frozen       6 of 6 items passed   (ports, pins, pin_order, outline, placement, clock_tree: 0 changes)
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS imola_cqs_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS imola_cqs_1ghz_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz grade
     - ``imola_cqs_eco1``
     - 1 GHz grade
     - ``imola_cqs_1ghz_eco1``
   * - setup, SS, ps
     - +84.4
     - +86.5
     - +38.8
     - +38.8
   * - hold, FF, ps
     - +8.6
     - +8.6
     - +14.6
     - +14.6
   * - static drop VDD / VSS
     - 2.29% / 2.41%
     - 2.29% / 2.41%
     - 2.68% / 2.83%
     - 2.68% / 2.83%
   * - power at SS, mW
     - 122.7
     - 122.6
     - 144.4
     - 144.3
   * - clock insertion / skew / banks to scheduler, SS, ps
     - 286.1 / 37.7 / 24.2
     - 286.1 / 37.6 / 24.3
     - 306.5 / 25.5 / 8.8
     - 306.7 / 25.7 / 9.0
   * - placed cells
     - 40,819
     - 40,839
     - 43,916
     - 43,936
   * - coverage, lines / branches
     - 99.8% / 99.0%
     - 99.8% / 99.0%
     - the same
     - 99.8% / 99.0%
   * - mutants caught, all / control
     - 90% / 75%
     - 90% / 75%
     - the same
     - 90% / 75%
   * - cycles per capsule
     - 1.741
     - 1.741
     - 1.763
     - 1.763

The grade columns are the record runs of c3ae32f. The worst setup path is
the same at each grade (``sqh_data[15]`` to ``u_event_in.head_ready`` at
850 MHz, ``core_rst_n`` to ``cpl_ready`` at 1 GHz). At 850 MHz it reads 2.1 ps
more, which is not traced; the port budgets are referred to the registers'
clock arrivals, and one clock leaf net was rerouted. The bench, coverage and
mutant figures of the ECO levels come from the patched RTL and testbench
(Verification, section Functional ECO 1).

Views
-----

``make handoff`` on each ECO level wrote its views, timed each model against
the flat ECO block in the two-copy top (136 comparisons at each grade within
their bounds), read the abstract and SS/FF models against sign-off's timing
(``check_views`` PASS at SS and FF, worst port slack 29.0 ps SS and 7.6 ps FF
at 850 MHz), and caught its bad inputs. These runs read the sign-off timing of
the preview runs of b61fc73, whose DEFs are the record runs' DEFs.
``make check-dropin`` found each abstract equal to its grade's and every model
port within 2 ps except seven descriptor data outputs at each grade, which are
stated with their cause in the Integration notes (section ECO 1 against its
grades) and given a raised limit in ``eco/eco.mk``.

What failed on the way
----------------------

- The first routed database gave the new cells and nets the same names
  (``eco1_slot0_field_zero`` for both), which the netlist reader of sign-off's
  logic checks refused. Nets now carry names of their own.
- The first 1 GHz edit made both reductions for each slot although that
  select reads only the inverted bit, which left four AND3 gates driving
  nothing (24 cells). It was seen in the script's report before any sign-off
  run. Each reduction is now made only in the polarity that a select pin reads.
- The first timing figures of the script (811 ps before the edit) had no
  wires: the router's extraction reaches timing only once it is written and
  read back as SPEF, which the script now does.
- Sign-off's bench, coverage, mutants, gate-level runs and power failed on the
  ECO layouts with the released testbench, as expected (every run flagged
  capsules whose random dword 3 is an error), until the patched testbench
  came in.

Not checked
-----------

- The seven descriptor outputs of each grade whose models move by more than
  2 ps are stated in the Integration notes (section ECO 1 against its grades);
  only ``dsc_data[93]`` at 850 MHz was traced to its cause.
- No chip-level layout was made with the ECO views; they are compared with
  the flat ECO block in the two-copy top by ``make handoff-eco``.
