Release-bar sign-off
====================

Release 1.0 is signed off by one run of ``make signoff SIGNOFF_ARGS=--release``
on a fresh clone of commit 79a4dce, with an empty ``HOME`` and an empty build
folder (a link to a new folder under ``/var/cache``). The run rebuilt the
design from synthesis to GDS, ran the testbench, the whole sign-off command with
the release bars and then every project check, in 25 min 50 s while other runs
shared the machine. Sign-off judged both modes at SS, TT and FF. No tag marks
the release in the repository, and the commit names it. ``make handoff`` in the
same clone then wrote the views and read them back in 21 s. Its SS model is
the same file as the one read in runs/handoff.rst.

::

    SIGNOFF PASS imola_cqs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    check_clock SS 6_final.def: PASS  (also TT, FF, vt, grid, size, sources, scan shift, four-state)

The lock check was not applicable in that clone, because the clone stands
outside the project's folder and the check finds no locked copy to compare.
The lock was compared (2 of 2 items) in the whole runs of the project's
checkout (1e6ccb0, ac4a7de) and of the fresh clones of d6ba17b and 4412415
that were placed where the lock is found. No fault, frozen database, rebuilt
view or antenna rule applies to this block (the kit has no antenna rules), and
the block is flat, so it has no hierarchy levels. The final DEF of the release
clone is the same file (sha256 59c7cc55...) as that of the record run of
ac4a7de and of the twenty DRC draws in drc_windows.rst. The GDS files differ
only in the dates of their records.

First release-bar run
---------------------

The first release-bar run, on a fresh clone of d6ba17b with an empty ``HOME``,
also gave SIGNOFF PASS with the record compared (19 of 19), in 18 min 45 s.
Its setup margin was +45.4 ps at SS, against +103.9 ps on d2cb1de. The worst
path ran from ``u_bank[7].sts_stage_row[5]`` through the status row's adder to
the enable of the clock gate ``u_bank[7].g_sts_held[1].u_gate.u_icg``. The gate
hangs on the tap of the east trunk and is clocked 127 ps before the launching
register, so the 924 ps from the register's clock to the enable had 969 ps::

    u_bank[7].g_sts_held[1].u_gate.u_icg/ENA  data arrival 1.1996, required 1.2450
    0.0454   slack (MET)

The flow repaired setup to a margin of 0 on its own estimate, so sign-off's
margin followed the placement, which the moved straps had changed. The flow now
repairs to 50 ps (commit ac4a7de). Judged on a copy of the layout with the
slack and clocks checks alone, and then by the whole run of ac4a7de, this gave
+79.9 ps of setup at SS and +8.6 ps of hold at FF, for 0.2% more design area.
The worst setup path is now an input of the completion port
(``cpl_data[95]`` to ``u_ingress.ready``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release run of 79a4dce
     - first release run, d6ba17b
     - whole run of d2cb1de
   * - setup slack, SS (func)
     - +79.9 ps
     - +45.4 ps
     - +103.9 ps
   * - hold slack, FF
     - +8.6 ps
     - +8.1 ps
     - +8.7 ps
   * - static drop VDD / VSS
     - 2.45% / 2.57%
     - 2.45% / 2.57%
     - 2.84% / 2.57%
   * - power (workload, SS)
     - 122.8 mW
     - 122.7 mW
     - 122.9 mW
   * - placed cells
     - 40,923
     - 40,849
     - 41,528
   * - cell area, without macros
     - 6,156 um2
     - 6,116 um2
     - 6,150 um2
   * - wire length
     - 468,285 um
     - 470,055 um
     - 473,415 um
   * - core clock skew, SS (own check)
     - 51.9 ps
     - 47.3 ps
     - 49.7 ps
   * - mutants, all and control
     - 90% and 75%
     - 90% and 75%
     - 90% and 70%
   * - coverage, lines and branches
     - 99.8% and 99.0%
     - 99.8% and 99.0%
     - 99.8% and 99.0%
   * - DRC, judged markers
     - 0 (71 windows)
     - 0 (71 windows)
     - 0 (71 windows)

Record
------

``runs/signoff.csv`` was written by the whole run of ac4a7de in the project's
checkout (``make signoff SIGNOFF_ARGS=--record``, SIGNOFF PASS, lock compared),
whose layout the release run rebuilt, and the release run compared its figures
with it. After the release run, a separate ``make signoff SIGNOFF_ARGS=--record``
on a fresh clone of 4412415 (the code of 79a4dce, with later documents), placed
where the lock is found and with an empty ``HOME``, gave SIGNOFF PASS in
20 min 32 s with the lock compared (2 of 2), and wrote ``runs/signoff.csv``
with the same figures, so the committed file stands unchanged. A separate
``--record`` run on a fresh clone of d6ba17b had done the same for the first
release run.

Not run or open
---------------

- The DRC deck checked 71 windows in the release run, and 278 of the
  352 windows over 41 draws of the same layout (drc_windows.rst). The other
  74 windows were not drawn on the release layout.
- Setup at the SRAM pins, power and static drop rest on the SRAMs' typical-only
  views and on the macro power of the Specification. They are estimates.
- The static drop holds for the bump plan of the Integration notes (section
  Power and bumps) only.
- LVS traces the GDS to the cells' pins, because the kit has no LVS deck.
- No chip-level layout has used the hand-off views. They were compared with
  the flat block in a top of two copies without a clock tree of its own
  (handoff.rst).
- Sign-off counts 40,923 placed cells (every standard cell but taps, fill and
  decap). With 4,876 tap cells and the 18 macros the layout holds 45,817
  instances, against the plan's corrected figure of about 45,000
  (sizing.rst).
- Eight mutants survive, five of them argued to change nothing at the ports
  and three timing only (Verification, section Mutants). Control logic stands
  at 75%, one mutant above its 70% bar.
- The stream inputs read 6 to 12 ps more setup slack in the models than at
  sign-off and the scan outputs 14 ps less. Neither is traced path by path.

Release 1.0.1
-------------

Release 1.0.1 is commit 29a71b4. It changes the hand-off views, the notes and
the records, not the layout:

- Each timing model (SS, TT, FF) is timed against the flat block, netlist and
  SPEF of the same layout, in a top of two copies under one set of top
  constraints. Every interface, direction and check is within 5 ps of the flat
  block, or within the bound of an exception stated in the Integration notes
  (section Models against the flat block). The model writer's missing arcs
  from output pins had left the credit and SQ-head inputs up to 16.7 ps
  optimistic, and the models are now raised to the block's own checks.
- Scan shift has timing models at SS and FF, read in the same top.
- The Integration notes say how sign-off refers the port budgets (the
  reference register's derated arrival), with the figures per interface, and
  which view the chip reads in which mode. The ``core_rst_n`` and descriptor
  hold gaps of release 1.0's reading are traced in handoff.rst.
- 41 draws of the drc check alone on the release layout checked 278 of the
  die's 352 windows, with no marker in a rule that stock blocks keep. Of the
  74 windows never drawn, 47 lie wholly over macros (black boxes in the GDS),
  11 on macro edges, 5 hold standard cells and 11 only the grid, taps, decaps
  and fill. The draws were stopped by time, after four draws in a row had
  added nothing, not by a run of five. drc_windows.rst keeps these figures in
  its section Release 1.0 and lists the undrawn windows of the current layout.
- The placed size is stated in sign-off's terms beside the plan's corrected
  figure (sizing.rst).

On a fresh clone of that commit with an empty
``HOME`` and an empty build folder, outside the project's folder, one command
ran in 20 min 3 s::

    make final FLOW_THREADS=8 \
      && signoff run signoff/imola_cqs.toml --only timing -j 8 --out build/imola_cqs/signoff/imola_cqs \
      && make handoff

The final DEF has sha256 59c7cc55..., the file that release 1.0 signed off.
Sign-off's timing group passed on it (8 of 8 checks), and ``make handoff``
wrote the views, compared each model with the flat block in the two-copy top
(functional at SS, TT and FF, shift at SS and FF: 136 comparisons passed, five
of them within the bound of a stated exception), read the views against the
sign-off figures at SS and FF, and caught both bad inputs (a west pin moved
east, a model check table moved by 20 ps)::

    compare_views 5 runs: PASS
    check_views SS imola_cqs.lef: PASS
    check_views FF imola_cqs.lef: PASS
    FAIL views_flat_func_descriptors_in_max_SS model 353.1 flat 336.2 difference +16.9 within 5.0

The whole sign-off command was not run again for 1.0.1, since the layout and
the constraints that it judges are those of release 1.0.

The second sign-off level, ``imola_cqs_1ghz``, was built beside the 850 MHz
level and is not part of this release. The 850 MHz layout changed after it
(V5 rows, fixed pins), so release 1.1 carries both grades.

Release 1.1 candidate
---------------------

Release 1.1 is not made. Its candidate, commit 9503e5e, holds the 1 GHz grade as the sign-off level
``imola_cqs_1ghz`` beside ``imola_cqs``, one grid for both with V5 rows in
its via stacks, and the grade's own hold and clock settings
(grade_1ghz.rst). On a fresh clone of that commit, placed where the lock is
found, with an empty ``HOME`` and an empty build folder, one command ran::

    make signoff SIGNOFF_ARGS=--release && make handoff-grades

Both levels were built from synthesis to GDS and signed off with the release
bars, with the lock and the record compared, and every project check passed
on each layout, in about 43 minutes::

    SIGNOFF PASS imola_cqs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS imola_cqs_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The final DEFs are those of the whole ``--record`` runs whose figures
``runs/signoff.csv`` holds (850 MHz c70b3af, sha256 470688c8...; 1 GHz
800fe48, sha256 a869bdb0...), so the record compared 19 of 19 figures at each
level.

.. list-table::
   :header-rows: 1

   * - figure
     - ``imola_cqs``
     - ``imola_cqs_1ghz``
   * - setup, func, SS
     - +84.4 ps
     - +12.3 ps
   * - hold, FF
     - +8.6 ps
     - +14.2 ps
   * - static drop, VDD and VSS
     - 2.29%, 2.41%
     - 2.68%, 2.82%
   * - power, workload at SS
     - 122.7 mW
     - 144.2 mW
   * - placed cells
     - 40,819
     - 43,964
   * - SLVT share
     - 4.07%
     - 12.11%
   * - insertion and skew, SS
     - 286.1 ps, 37.7 ps
     - 312.3 ps, 61.9 ps
   * - bank macros to scheduler, SS
     - 24.2 ps
     - 23.2 ps
   * - cycles per capsule
     - 1.741
     - 1.763

``make handoff-grades`` in the same clone then failed, and two faults stand
against the release:

- The two abstracts differ in 267 of their 554 pins (``make check-abstracts``;
  size and supply shapes are alike). ``flow/pins.tcl`` gives each interface a
  side and a region, and the pin placer chooses the positions inside them from
  each grade's own placement, so the 1 GHz grade does not keep the pin
  positions of the 850 MHz grade, as the chip floorplan requires. The fix is to
  place the pins of both grades at one committed set of positions and to sign
  off both again; it was not made.
- The 850 MHz views of the release 1.1 layout first failed the comparison with
  the flat block on ``core_rst_n`` setup at TT (12.2 ps) and FF (10.1 ps), with
  the model the pessimistic side. With the bounds of the Integration notes
  raised for that case (commit 649a1ad) the same clone's views passed
  (136 comparisons, ``check_views`` at SS and FF, both bad-input cases
  caught). The 1 GHz views failed six comparisons, which were later traced
  (handoff.rst, section The 1 GHz grade)::

      FAIL views_flat_func_ahb_out_min_SS model 67.6 flat 75.0 difference -7.4 within 5.0
      FAIL views_flat_func_tick_in_min_SS model 69.2 flat 64.0 difference +5.2 within 5.0
      FAIL views_flat_func_ahb_out_min_TT model 46.4 flat 52.1 difference -5.7 within 5.0
      FAIL views_flat_func_core_reset_in_max_TT model 332.2 flat 340.4 difference -8.2 within 5.0
      FAIL views_flat_shift_tick_in_max_SS model 4753.2 flat 4758.4 difference -5.2 within 5.0
      FAIL views_flat_shift_tick_in_min_SS model 69.2 flat 64.0 difference +5.2 within 5.0

  The ``core_rst_n`` case lies within the bound raised for the 850 MHz grade;
  the hold of ``tick_1us`` reads 5.2 ps more slack in the model, the
  optimistic side.

Not run or open:

- The DRC deck checked 71 windows of each layout; the draws beyond it
  (drc_windows.rst) were made on the release 1.0 layout only.
- Setup at the SRAM pins, power and static drop rest on the SRAMs'
  typical-only views and the macro power of the limits. They are estimates.
- LVS traces the GDS to the cells' pins, because the kit has no LVS deck.
- At 1 GHz setup keeps 12.3 ps on the ingress clock-gate enables and the bank
  to scheduler skew moved from 23 to 36 ps between tree variants, so both
  figures have little margin against layout changes.

Release 1.1
-----------

Release 1.1 is commit 7936a67. On a fresh clone of it, placed where the lock
is found, with an empty ``HOME`` and an empty build folder, one command ran::

    make signoff SIGNOFF_ARGS=--release && make handoff-grades

The sign-off gave SIGNOFF PASS at both levels (29 checks each, lock and
record compared, 0 figures missing from the record and 0 unmeasured) and
every project check passed on both layouts, in 37 min 26 s. The final DEFs
are the files named below (sha256 bde316e7... and 9f6abf2a...), and the
figures are those of the table below. ``make handoff-grades`` then wrote and
read both grades' views in 15 min 27 s: 136 comparisons with the flat block
at each grade passed (the six ``tick_1us`` rows of the 1 GHz grade within
their listed bounds), ``check_views`` passed at SS and FF at both grades,
every bad input was caught, and the abstracts were alike in size, 554 pins
and 75 M7 supply shapes. The command took 53 minutes in all. The runs that
led to it follow.

Against release 1.0.1, both grades change as follows:

- The constraints take the core period from the level (1,176 or 1,000 ps),
  and the crossing bounds, the tick and the scan port budgets follow it. The
  port budgets and the 200 ps ``core_rst_n`` budget are the same at both
  grades. The core of 214.812 x 152.28 um is fixed for both.
- Every single V5 cut of the grid's via stacks is a row of three or five cuts
  (c70b3af), with the straps, shares and bump feed points unchanged. This took
  the static drop on VSS from 3.02% to 2.82% at 1 GHz and from 2.57% to 2.41%
  at 850 MHz.
- The 1 GHz grade repairs hold to 20 ps and puts BUFx6f leaf buffers at the
  macro clock pins (grade_1ghz.rst, with the path classes of the placed trial
  and every attempt). The review of the grade's budgets gave five findings,
  which the Design review lists with their runs (rows 28 to 32).
- The pins and the views change as the two fixes of the candidate below
  describe.

The faults of the candidate were fixed in two steps, neither of which touches
the RTL, the constraints or the grid:

- The pins of both grades are fixed at one committed list of positions
  (``flow/pin_positions.txt``), written from the 850 MHz placement (c3ae32f,
  grade_1ghz.rst, section Pin positions), which the floorplan check compares
  port by port. The 850 MHz layout kept every figure of its record, and the
  1 GHz layout was built again with the 850 MHz pins and signed off whole.
- The hand-off sessions time the inputs of a gate that carry one signal one by
  one, as sign-off's timer does (tools/views.tcl), and the exceptions table of
  the Integration notes names the grade of each row. The bounds of the
  ``tick_1us`` port net at 1 GHz follow from its mechanism (handoff.rst,
  section The 1 GHz grade, merged by 84a831e).

On a fresh clone of 98ac0cd, placed where the lock is found, with an empty
``HOME`` and an empty build folder, ``make signoff SIGNOFF_ARGS=--release``
rebuilt both levels from synthesis to GDS and signed them off with the
release bars, with the lock and the record compared, and every project check
passed on each layout, in 37 min 29 s::

    SIGNOFF PASS imola_cqs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS imola_cqs_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The final DEFs are the files of the whole ``--record`` runs of c3ae32f whose
figures ``runs/signoff.csv`` holds (850 MHz sha256 bde316e7..., 1 GHz
9f6abf2a...). The same clone was then brought to 84a831e, which changes the
views and their checks only, and ``make handoff-grades`` wrote and read the
views of both grades without rebuilding either layout, in 14 min 31 s::

    compare_views 5 runs: PASS      (each grade, 136 comparisons; six 1 GHz tick_1us rows within their listed bounds)
    check_views SS imola_cqs.lef: PASS
    check_views FF imola_cqs.lef: PASS
    PASS size 219.132 x 156.6 um
    PASS 554 pins alike, 2 of them supply pins with 75 M7 shapes
    compare_abstracts: PASS

Every bad input of the hand-off was caught at both grades (a pin moved to the
wrong side, a model with one check table moved by 20 ps, an exception row of
an unknown grade, an abstract with one strap cut short).

.. list-table::
   :header-rows: 1

   * - figure
     - ``imola_cqs``
     - ``imola_cqs_1ghz``
   * - setup, func, SS
     - +84.4 ps
     - +38.8 ps
   * - hold, FF
     - +8.6 ps
     - +14.6 ps
   * - static drop, VDD and VSS
     - 2.29%, 2.41%
     - 2.68%, 2.83%
   * - power, workload at SS
     - 122.7 mW
     - 144.4 mW
   * - placed cells
     - 40,819
     - 43,916
   * - SLVT share
     - 4.07%
     - 11.55%
   * - insertion and skew, SS
     - 286.1 ps, 37.7 ps
     - 306.5 ps, 25.5 ps
   * - bank macros to scheduler, SS
     - 24.2 ps
     - 8.8 ps
   * - cycles per capsule
     - 1.741
     - 1.763

Not run or open:

- The ``tick_1us`` port net is 12 fF long at 1 GHz, and a Liberty pin cannot
  carry it, so its model reads up to 7 ps more hold slack than the block has.
  The Integration notes give the margin that the chip must leave on that port.
  A port buffer placed beside the pin would remove the gap; it was not tried,
  since it changes both layouts.
- The DRC deck checked 71 windows of each layout in this run. Of the two
  layouts only the 850 MHz one was drawn further. 35 draws of c3ae32f's
  layout checked 273 of the 352 windows, with no judged marker
  (drc_windows.rst).
- Setup at the SRAM pins, power and static drop rest on the SRAMs'
  typical-only views and the macro power of the limits. They are estimates.
- LVS traces the GDS to the cells' pins, because the kit has no LVS deck.
- The 1 GHz clock figures came out of a tree that regrouped with the new pins
  (skew 61.9 to 25.5 ps). Earlier tree variants moved the bank to scheduler
  skew (8.8 ps in this run) by up to 12 ps, so those figures are not margins.
- No chip-level layout has used either grade's views.

Views after release 1.1
-----------------------

After release 1.1 a trial top of two 1 GHz copies (``make chip-trial``,
chip_trial.rst) was routed from the abstract and the SS and FF models, with
every copy interface within its budget. It found that the abstract's M7
obstruction covered the copies' own supply straps, so that the router marked
each M7 connection to them as a short. Commit 2040dc8 leaves each M7 supply
strap open with 72 nm around it and checks the openings on the GDS. The
columns between the straps' ends and the outline stay obstructed, so a chip
on the cut stack opens the free ones itself, as the trial does. On a fresh clone of 788a387 with an empty ``HOME`` and an empty build
folder, ``make final`` at both levels rebuilt the release 1.1 layouts (final
DEFs bde316e7... and 9f6abf2a...), sign-off's timing group passed on both
(8 checks each; setup +84.4 and +38.8 ps at SS, hold +8.6 and +14.6 ps at
FF), and ``make handoff-grades`` passed in 25 min 4 s: 136 comparisons with
the flat block at each grade, ``check_views`` at SS and FF, ``check_openings``
at both grades (75 straps open, no other M7 inside), the abstracts alike in
size, 554 pins and 75 M7 supply shapes, and every bad input caught, the GDS
with one M7 box beside a strap among them. The whole sign-off command was not
run again, since the layouts are release 1.1's. This hand-off is not named a
release.

Release 1.2
-----------

Release 1.2 is commit 9a63281. It adds functional ECO 1 (error completions
solicited at once) as the levels ``imola_cqs_eco1`` and ``imola_cqs_1ghz_eco1``,
made on the routed databases of release 1.1 (runs/eco1.rst). On a fresh clone
of it, placed where the lock is found, with an empty ``HOME`` and an empty
build folder, ``make signoff SIGNOFF_ARGS=--release && make handoff-ecos``
rebuilt both grades from synthesis, edited both grades' routed databases,
signed off all four levels with the release bars and ran every project check
on each layout, then wrote the ECO levels' views and checked them. The whole
run took 1 h 57 min while other runs shared the machine, 1 h 34 min of it
sign-off and the own checks.

::

    SIGNOFF PASS imola_cqs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS imola_cqs_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS imola_cqs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS imola_cqs_1ghz_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed   (each level)
    check_floorplan place: 48 checks, 0 failed   (each ECO level)
    compare_dropin: PASS   (each ECO level)

The lock and the record were compared at every level. The final DEFs are
those of the record runs: bde316e7... and 9f6abf2a... for the grades, as in
release 1.1, and a0f8d5eb... and 781a6bc7... for the ECO levels. Ten own
checks passed on each layout, and the floorplan check on each ECO database.
``make handoff-ecos`` then wrote each ECO level's views, timed each model
against the flat ECO block in the two-copy top (136 comparisons within their
bounds at each level), read the abstract and the SS and FF models against
sign-off's timing of the same DEF (``check_views`` PASS), caught every bad
input of those checks and of the openings check, and found each ECO level a
drop-in for its grade with the seven later descriptor outputs of each grade
stated (Integration notes, section ECO 1 against its grades).
``check-dropin-case`` caught its 18 bad copies at each level.

Not run for release 1.2: the base grades' own hand-off (``make
handoff-grades``, unchanged since the views after release 1.1), further DRC
draws beyond those in runs/eco1.rst, and a chip-level layout with the ECO
views. Later commits change records and documents only.

Release 1.3
-----------

Release 1.3 is commit 967952b. It lays both grades out again with hold repair
by class of endpoint on the kit's hold cells, 68 groups of spare cells and the
``tick_1us`` buffer at its pin, and makes the ECO 1 levels again on the new
databases (runs/layout_revision.rst). On a fresh clone of it, placed where the
lock is found, with an empty ``HOME`` and an empty build folder, ``make signoff
SIGNOFF_ARGS=--release`` rebuilt both grades from synthesis, edited both
routed databases for ECO 1, signed off all four levels with the release bars
and ran every project check on each layout (75 min 47 s, with DRC draws
beside it). ``make handoff-grades`` (17 min 41 s) and ``make handoff-ecos``
followed in the same clone.

::

    SIGNOFF PASS imola_cqs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS imola_cqs_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS imola_cqs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS imola_cqs_1ghz_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed   (each level)
    check_floorplan place: 53 checks, 0 failed   (each ECO level)
    compare_abstracts: PASS   (the two grades)

The lock and the record were compared at every level. The final DEFs are
those of the record runs: a03f52f5... and 1e03ee4d... for the grades and
03a2476e... and 9f993d67... for the ECO levels. Every own check passed on each
layout. ``make handoff-grades`` wrote both grades' views, timed each model
against the flat block in the two-copy top (every comparison within its bound),
read them against sign-off's timing of the same DEF (``check_views`` SS and FF
PASS), passed the openings check and its bad input, and found the two
abstracts alike (554 pins, 75 M7 supply shapes). ``make handoff-ecos``
(18 min 15 s) then wrote each ECO level's views, checked them in the same way,
and found each ECO level a drop-in for its grade with the ports of the
Integration notes (section ECO 1 against its grades) stated, and
``check-dropin-case`` caught its 18 bad copies at each level.

The views of release 1.1, which ``make check-release-dropin`` reads, were
built by ``make handoff`` on a clone of 9a63281 on this machine, which rebuilt
release 1.1's DEFs. Both grades' abstracts equal them, and the models differ
as the Integration notes state (section Layout revision against release 1.1).
That comparison was run in the working checkout, not in the release clone.

Not run for release 1.3: a chip-level layout with the revised views, and DRC
draws beyond those in runs/layout_revision.rst. Later commits change records
and documents only.

Release 1.4
-----------

Release 1.4 is commit 40cc931. It adds functional ECO 2 (CQE dword 2
accepted, ``VERSION`` 0x0001_0002) as a metal-only change on both grades' ECO 1
layouts (runs/eco2.rst). On a fresh clone of it, placed where the lock is
found, with an empty ``HOME`` and an empty build folder, the steps of ``make
signoff SIGNOFF_ARGS=--release`` ran level by level as ``make LEVEL=...
signoff-level SIGNOFF_ARGS=--release SIGNOFF_THREADS=5``, up to three at a
time where a level's inputs were built (``make signoff`` runs the same target
for each level in turn): both grades rebuilt from synthesis, both ECO 1
databases edited, both ECO 2 databases edited from them, and all six levels
signed off with the release bars, each followed by every project check on its
layout. ``make LEVEL=... handoff`` for both grades with ``check-abstracts``
and its bad input (the steps of ``make handoff-grades``), then ``make
LEVEL=... handoff-eco`` for the four ECO levels (the steps of ``make
handoff-ecos``) followed in the same clone. From the first step to the last
view: 2 h 13 min (14:32 to 16:45), with DRC draws of the working tree beside it.

::

    SIGNOFF PASS imola_cqs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS imola_cqs_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS imola_cqs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS imola_cqs_1ghz_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS imola_cqs_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS imola_cqs_1ghz_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed   (each level)
    check_floorplan place: 54 checks, 0 failed   (each ECO 2 level, with its used spare cells)
    compare_dropin: PASS   (each ECO level against the level it starts from)

The lock and the record were compared at every level. The final DEFs are
those of the record runs (sha256): a03f52f5... and 1e03ee4d... for the
grades, 03a2476e... and 9f993d67... for ECO 1, 96f87431... and d61b8197... for
ECO 2. Every own check passed on each layout, the spare-cell check of each
ECO 2 level with the ECO's list of used spare cells and its bad list caught.
The grades' views passed as in release 1.3 (every flat comparison within its
bound, ``check_views`` SS and FF, the openings check and its bad input, the
two abstracts alike, 554 pins and 75 M7 supply shapes). Each of the four ECO
levels' views passed its 136 flat comparisons, ``check_views`` SS and FF and
the openings check, and ``check-dropin`` against the level it starts from: the
ECO 1 levels with the ports of the Integration notes (section ECO 1 against
its grades), the ECO 2 levels with the ports of section Functional ECO 2
(worst 73.74 ps on ``ahb_hresetn`` at 850 MHz and 93.30 ps on ``ahb_hready``
at 1 GHz, SS, as stated). ``check-dropin-case`` caught its 21 bad copies and
passed its two good ones at each ECO level.

Not run for release 1.4: a chip-level layout with the ECO 2 views, and DRC
draws of the ECO 2 layouts beyond those listed in runs/eco2.rst. Later
commits change records, documents and the changed-window count's stale-GDS
rule (runs/eco2.rst, section Not checked), which no release step runs.

RTL freeze
----------

The RTL is frozen at commit fc880aa (merged by c1156a8), the last change to
``rtl/``, which added simulation assertions in the scheduler outside
synthesis. Every release since carries that RTL. An RTL change needs a reason
from a report, a review or a failing test, named in its commit. The figures
below are those of the frozen RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - synthesized cells and cell area
     - 32,590 cells of 4,783 um2 with 7,445 registers, and 18 macros of 11,180 um2
     - ``make synth``, ``build/synth/counts.rpt``
   * - core at 52% utilization
     - 214.81 x 152.28 um (32,712 um2)
     - sign-off, commit 79a4dce
   * - die
     - 219.13 x 156.60 um (34,316 um2)
     - sign-off, commit 79a4dce
   * - placed cells, without fill, decap and tap
     - 40,923
     - sign-off, commit 79a4dce
