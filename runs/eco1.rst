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
sites and one row of each new cell are removed (in the layout revision the
window widens until it frees twice the cell's width, runs/layout_revision.rst),
every start cell is locked,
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

DRC windows with changed shapes
-------------------------------

ECO 1 changes the layout of each grade only near the capsule builder. The
logic cells are placed in a few windows of the DRC grid, and the rerouted
nets and the refilled rows change the metal and vias of the windows around
them. Sign-off's drc check runs the kit's deck on a draw of 71 of the 352
windows of the die (22 columns by 16 rows of 9.9605 x 9.7875 um, as the record
DRC window coverage describes them), and the seed is the only control of which
windows are drawn. Every window that holds a changed shape is therefore
listed below with the draws that reached it.

``make eco-changed-windows LEVEL=imola_cqs_eco1`` (or ``imola_cqs_1ghz_eco1``)
compares the final GDS of the ECO level with the final GDS of its grade. Every
layer that either file holds is XORed window by window on the grid of the ECO
DEF, the labels are compared by layer, place and text, and a window counts as
changed when the XOR leaves any area inside it or a label there differs. The
0.6 um margin that the deck also sees is not counted, as in the window count
of the record DRC window coverage. The cells added and removed are read from
the two DEF files and located by their middle. A logic cell added or removed
where no shape changed fails the comparison. Fill and decap cells are only
counted, because a refilled gap can hold the same shapes as before, and a
fill cell removed and placed again at the same place is not counted at all.

The comparison fails on a missing or unreadable file, on an outline that is
not the die of the DEF, on shapes outside the die, and on two GDS files whose
records differ while no shape or label does, since a comparison that finds
nothing between different files cannot be trusted. The records are compared
with the dates of the library and of its structures left out, because the
writer stamps them again at every rebuild. Two files with the same records
give the line ``NOTE nothing changed`` and no changed window.

Draws
~~~~~

Each draw is ``signoff run signoff/LEVEL.toml --only drc --seed N -j 4 --out
DIR``, without ``--seed`` for the default draw, into a folder of its own and
one at a time, as ``make eco-drc-draws ECO_DRAWS=DIR`` runs them. The two
levels took turns from the default seed upward, and the draws stopped after
seed 13 by the time set aside for them. The comparison reads every draw with
the reader of the window count, so that a draw of another DEF, a window file
that fits no window, or a drc check that failed on anything but its rules
fails it. A marker belongs to the window that holds its middle.

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz (``imola_cqs_eco1``)
     - 1 GHz (``imola_cqs_1ghz_eco1``)
   * - final DEF, sha256
     - a0f8d5eb...
     - 781a6bc7...
   * - windows with a changed shape
     - 33 of 352
     - 32 of 352
   * - windows with logic cells added
     - 6 (20 cells)
     - 3 (20 cells)
   * - fill and decap cells, removed and added
     - 30 and 28
     - 29 and 26
   * - draws (default and seeds 2 to 13)
     - 13, 350 to 419 s each
     - 13, 354 to 438 s each
   * - windows checked by the draws
     - 225 of 352
     - 217 of 352
   * - changed windows reached
     - 32 of 33
     - 30 of 32
   * - judged markers, changed windows and others
     - 0 and 0
     - 0 and 0
   * - result
     - ``changed_windows: PASS``
     - ``changed_windows: PASS``

Every drc check passed. No draw found a marker in a rule that sign-off
judges, in a changed window or elsewhere. The stock markers, in rules that
stock blocks break too, are added up over the draws that reached each window.

At 850 MHz the only changed window that no draw reached is c16r06. It holds
one rerouted net from M2 to M6, with 0.16 um2 of M2 changed and one shape on
each other layer. At 1 GHz no draw reached c12r07 and c12r09. c12r07 holds one
M5 shape and three M7 shapes of the rerouted nets, and c12r09 one shape on each
of M4 to M7. Neither level has a window with added logic cells that was left
out, and every window with cell layers changed was drawn four times or more.

Every changed window of the 850 MHz level had been checked by the draws of
its grade's layout (final DEF bde316e7..., the record DRC window coverage), so
before the ECO.

850 MHz
~~~~~~~

.. list-table::
   :header-rows: 1

   * - window
     - logic cells added
     - shapes changed
     - draws that reached it
     - stock markers (all draws)
     - judged markers
   * - c11r02
     - 0
     - M3 to M4
     - 3: 2, 5, 12
     - 7731
     - 0
   * - c12r02
     - 0
     - M2 to M4
     - 7: 3, 5, 7, 9, 10, 11, 13
     - 13853
     - 0
   * - c11r03
     - 0
     - M2 to M6
     - 5: default, 3, 6, 9, 11
     - 7805
     - 0
   * - c12r03
     - 0
     - M2 to M7
     - 6: 3, 4, 5, 7, 9, 11
     - 8214
     - 0
   * - c13r03
     - 0
     - M3 to M7
     - 3: default, 2, 5
     - 3672
     - 0
   * - c12r04
     - 0
     - M2 to M7
     - 4: default, 2, 4, 11
     - 2868
     - 0
   * - c13r04
     - 0
     - M2 to M7
     - 7: default, 6, 7, 9, 11, 12, 13
     - 10017
     - 0
   * - c14r04
     - 0
     - M2 to M5
     - 6: default, 2, 3, 6, 7, 11
     - 11916
     - 0
   * - c15r04
     - 4
     - cell layers, M1 to M7
     - 5: default, 2, 6, 7, 11
     - 11600
     - 0
   * - c16r04
     - 0
     - M2 to M4
     - 2: 4, 10
     - 2118
     - 0
   * - c17r04
     - 0
     - M2 to M7
     - 4: default, 5, 6, 13
     - 4684
     - 0
   * - c18r04
     - 0
     - M2 to M6
     - 2: default, 13
     - 3470
     - 0
   * - c13r05
     - 0
     - M2 to M7
     - 7: default, 2, 6, 9, 11, 12, 13
     - 18886
     - 0
   * - c14r05
     - 3
     - cell layers, M1 to M6
     - 8: 2, 3, 4, 6, 8, 10, 12, 13
     - 17728
     - 0
   * - c15r05
     - 4
     - cell layers, M1 to M7
     - 9: 2, 3, 4, 5, 6, 7, 9, 12, 13
     - 26100
     - 0
   * - c16r05
     - 4
     - cell layers, M1 to M6
     - 4: 3, 6, 10, 12
     - 8424
     - 0
   * - c17r05
     - 0
     - M2 to M7
     - 7: default, 3, 4, 6, 7, 8, 13
     - 19250
     - 0
   * - c18r05
     - 0
     - M2 to M6
     - 7: 3, 7, 8, 9, 10, 12, 13
     - 14595
     - 0
   * - c13r06
     - 0
     - M2 to M7
     - 9: 2, 3, 4, 5, 6, 10, 11, 12, 13
     - 24093
     - 0
   * - c14r06
     - 1
     - cell layers, M1 to M6
     - 7: default, 2, 4, 5, 6, 7, 13
     - 14805
     - 0
   * - c15r06
     - 0
     - M4 to M7
     - 9: default, 2, 3, 4, 5, 8, 9, 10, 11
     - 23760
     - 0
   * - c16r06
     - 0
     - M2 to M6
     - none
     -
     -
   * - c17r06
     - 0
     - M2 to M3
     - 1: 12
     - 2349
     - 0
   * - c15r07
     - 0
     - M6 to M7
     - 8: default, 2, 3, 4, 5, 7, 9, 12
     - 20512
     - 0
   * - c13r08
     - 0
     - M3 to M7
     - 1: 8
     - 2620
     - 0
   * - c14r08
     - 0
     - M4 to M7
     - 9: default, 2, 3, 5, 6, 7, 8, 9, 10
     - 18387
     - 0
   * - c15r08
     - 0
     - M6 to M7
     - 2: default, 3
     - 5198
     - 0
   * - c13r09
     - 0
     - M2 to M7
     - 7: 2, 3, 4, 5, 8, 12, 13
     - 18592
     - 0
   * - c14r09
     - 0
     - M3 to M6
     - 9: default, 2, 3, 4, 5, 7, 9, 10, 12
     - 18360
     - 0
   * - c15r09
     - 0
     - M4 to M7
     - 9: 2, 3, 4, 5, 6, 7, 11, 12, 13
     - 23040
     - 0
   * - c13r10
     - 4
     - cell layers, M1 to M7
     - 6: 6, 7, 8, 9, 11, 13
     - 16746
     - 0
   * - c14r10
     - 0
     - M2 to M5
     - 7: default, 5, 6, 9, 10, 12, 13
     - 14595
     - 0
   * - c15r10
     - 0
     - M4 to M5
     - 10: default, 2, 3, 4, 5, 6, 8, 9, 11, 13
     - 25850
     - 0

1 GHz
~~~~~

.. list-table::
   :header-rows: 1

   * - window
     - logic cells added
     - shapes changed
     - draws that reached it
     - stock markers (all draws)
     - judged markers
   * - c11r03
     - 0
     - M2 to M6
     - 5: default, 3, 6, 9, 11
     - 8395
     - 0
   * - c12r03
     - 0
     - M2 to M7
     - 7: 3, 4, 5, 7, 9, 11, 13
     - 9912
     - 0
   * - c11r04
     - 0
     - M5 to M7
     - 1: default
     - 830
     - 0
   * - c12r04
     - 0
     - M5 to M7
     - 4: default, 2, 4, 11
     - 3000
     - 0
   * - c14r04
     - 0
     - M2 to M6
     - 4: default, 2, 7, 11
     - 7472
     - 0
   * - c15r04
     - 0
     - M5 to M6
     - 4: default, 2, 6, 7
     - 8108
     - 0
   * - c12r05
     - 0
     - M5 to M7
     - 2: 10, 13
     - 1370
     - 0
   * - c14r05
     - 0
     - M2 to M6
     - 8: 2, 3, 4, 6, 8, 10, 12, 13
     - 17424
     - 0
   * - c15r05
     - 4
     - cell layers, M1 to M6
     - 7: 2, 5, 6, 7, 9, 12, 13
     - 19369
     - 0
   * - c16r05
     - 12
     - cell layers, M1 to M7
     - 4: 3, 6, 10, 12
     - 8604
     - 0
   * - c17r05
     - 0
     - M2 to M6
     - 7: default, 3, 4, 6, 7, 8, 13
     - 18823
     - 0
   * - c18r05
     - 0
     - M2 to M3
     - 3: 8, 9, 12
     - 6015
     - 0
   * - c12r06
     - 0
     - M5 to M7
     - 5: default, 4, 6, 8, 10
     - 3390
     - 0
   * - c14r06
     - 0
     - M2 to M6
     - 7: default, 2, 4, 5, 6, 7, 13
     - 15302
     - 0
   * - c15r06
     - 0
     - M2 to M6
     - 8: default, 2, 3, 4, 5, 8, 9, 10
     - 22024
     - 0
   * - c16r06
     - 0
     - M2 to M7
     - 5: 5, 6, 8, 11, 12
     - 10115
     - 0
   * - c12r07
     - 0
     - M5 to M7
     - none
     -
     -
   * - c13r07
     - 0
     - M4 to M7
     - 4: 2, 3, 6, 7
     - 9608
     - 0
   * - c14r07
     - 0
     - M4 to M7
     - 8: default, 2, 3, 5, 7, 10, 12, 13
     - 16512
     - 0
   * - c15r07
     - 0
     - M5 to M7
     - 11: default, 2, 3, 4, 5, 6, 7, 9, 10, 11, 12
     - 28908
     - 0
   * - c16r07
     - 0
     - M6 to M7
     - 9: default, 2, 4, 5, 6, 9, 10, 11, 12
     - 18504
     - 0
   * - c12r08
     - 0
     - M4 to M7
     - 1: default
     - 712
     - 0
   * - c13r08
     - 0
     - M3 to M7
     - 2: 8, 12
     - 5088
     - 0
   * - c14r08
     - 0
     - M4 to M7
     - 9: default, 2, 3, 5, 6, 7, 8, 9, 10
     - 19170
     - 0
   * - c15r08
     - 0
     - M6 to M7
     - 2: default, 3
     - 5214
     - 0
   * - c16r08
     - 0
     - M6 to M7
     - 7: 2, 3, 7, 9, 10, 11, 12
     - 14329
     - 0
   * - c12r09
     - 0
     - M4 to M7
     - none
     -
     -
   * - c13r09
     - 4
     - cell layers, M1 to M7
     - 7: 2, 3, 4, 5, 8, 12, 13
     - 19229
     - 0
   * - c14r09
     - 0
     - M4 to M7
     - 9: default, 2, 3, 4, 5, 7, 9, 10, 12
     - 19458
     - 0
   * - c15r09
     - 0
     - M6 to M7
     - 9: 2, 3, 4, 5, 6, 7, 11, 12, 13
     - 23130
     - 0
   * - c16r09
     - 0
     - M6 to M7
     - 6: 4, 5, 6, 7, 8, 9
     - 11754
     - 0
   * - c13r10
     - 0
     - M3 to M5
     - 6: 6, 7, 8, 9, 11, 13
     - 18090
     - 0

Bad inputs
~~~~~~~~~~

``make eco-changed-windows-case`` makes its inputs from the ECO layout with
``tests/cases/changed_gds.py`` and runs the comparison on each. It stops when
a case ends with another verdict than the one listed in
``tests/cases/changed_windows.expected`` or lacks its line. The last two cases
take their windows from the first draw, and their lines are written with the
inputs. Every case gave its verdict and line at both levels, except
``corner_box``, which was added after the run at 1 GHz and ran at 850 MHz
only. The lines below are those of the 850 MHz level.

.. list-table::
   :header-rows: 1

   * - case
     - input
     - verdict and line
   * - ``same``
     - the ECO GDS given twice
     - pass, ``NOTE nothing changed: both GDS hold the same records (sha256 8967ea6b280b1ba2 without dates)`` and ``FIGURE changed_windows 0 of 352``
   * - ``added_box``
     - one M2 box of 0.072 x 0.5 um added in the middle of c05r07
     - pass, ``NOTE changed c05r07 x 49.80-59.76 y 68.51-78.30: M2 20/0 0.0304 um2 4`` and one changed window
   * - ``corner_box``
     - the same box in the upper right corner of c21r15
     - pass, ``NOTE changed c21r15 x 209.17-219.13 y 146.81-156.60: M2 20/0 0.0360 um2 1`` and one changed window
   * - ``added_label``
     - one M2 label added in c10r12
     - pass, ``NOTE changed c10r12 x 99.61-109.57 y 117.45-127.24: M2.label 20/2 labels 1``
   * - ``cut``
     - the ECO GDS cut in half
     - fail, ``FAIL changed_windows: cannot read .../cut.gds: Unexpected end-of-file ...``
   * - ``missing``
     - no ECO GDS
     - fail, ``FAIL changed_windows: no GDS .../missing.gds``
   * - ``rewritten``
     - the ECO layout written again under another library name
     - fail, ``FAIL changed_windows: the GDS records differ (sha256 8967ea6b280b1ba2 and 575fe94f900f9859 without dates) but no shape or label does, so the comparison cannot be trusted``
   * - ``stale_gds``
     - the two DEF files, with the grade's GDS as both GDS files
     - fail, ``FAIL changed_windows: logic cells added or removed where no shape changed: c13r10 c14r05 c14r06 c15r04 c15r05 c16r05``
   * - ``drawn``
     - boxes in c01r06, which the default draw reached, and in c00r00, which it did not, with that draw
     - pass, ``NOTE drawn c01r06 draws 1 (good) judged_markers 0 stock_markers 2070``, ``NOTE undrawn c00r00`` and ``FIGURE changed_drawn 1 of 2``
   * - ``judged``
     - the same, with a copy of the draw that holds one ``M2.S.1`` marker in c01r06 in a failing rule
     - fail, ``NOTE judged judged M2.S.1 14.9408 63.6187 14.9608 63.6387 c01r06`` and ``FAIL changed_windows: judged markers: 1 in changed windows, 0 in others``

A box added over existing M2 reports less area than its own, so the lines of
``added_box`` differ between the levels in area and count only.

What went unchecked
~~~~~~~~~~~~~~~~~~~

- c16r06 at 850 MHz and c12r07 and c12r09 at 1 GHz hold rerouted wires that
  no draw checked.
- A change is given to the window that holds it. A shape within 0.6 um of a
  window's edge is also in the margin of its neighbour, which the deck sees
  when that neighbour is drawn, but only the window that holds the shape
  counts as reached.
- Labels are compared by layer, place and text, not by size or orientation.
- The stock markers of a changed window are added up but not compared with
  those of the grade's layout, whose draw folders are not kept. A marker in a
  rule that stock blocks break, added by the ECO, would not be seen.
- The 1 GHz grade's own layout has had only the windows of its sign-off runs,
  so which changed windows of that level were checked before the ECO is not
  known.
- The build of the 1 GHz ECO level held no design file, which the drc check
  reads, so it was made by its rule in the Makefile beside links to that build.
- Both ECO layouts were written again while the draws ran, with the same DEF
  and, with the dates left out, the same GDS records. Every draw names the DEF
  that the comparison read, and the comparison was made again on the files as
  they stood after the last draw.
