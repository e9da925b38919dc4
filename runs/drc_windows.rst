DRC window coverage
===================

The 850 MHz layout on main (commit c3ae32f, final DEF sha256 bde316e7...) has
a die of 219.132 x 156.6 um. Its 18 SRAM macros stand in three groups: the
context and status memories of banks 0 to 3 along the top edge (y 112.0 to
154.0 um), those of banks 4 to 7 along the bottom edge (y 2.2 to 44.2 um), and
the two response buffer memories side by side in the middle (x 92.7 to 126.4
um, y 36.0 to 120.0 um). The logic cells fill the space between them. The
macros and straps stand where they stood in release 1.0. Since then every
single V5 cut of the grid's via stacks has become a row of three or five cuts,
and the signal pins are fixed at one committed list of positions, so the draws
of the release layout no longer apply.

Sign-off's DRC check splits the die into 352 windows and runs the kit's deck
on a draw of 71 of them. ``--seed`` draws others. This record counts the
distinct windows that the draws of the current layout have checked, lists the
markers that the deck found in them, and says what the windows that no draw
reached hold.

Windows
-------

The windows form a grid of 22 columns and 16 rows of equal size, which the
window files show, since each file keeps whole every shape that touches its
window and a margin of 0.6 um around it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - columns x rows
     - 22 x 16 (352 windows)
   * - window width
     - 9.9605 um (219.132 / 22)
   * - window height
     - 9.7875 um (156.6 / 16)
   * - margin handed to the deck
     - 0.6 um

A window is named by its column and row from the lower left corner of the die,
so c00r00 lies at x 0 to 9.96 um and y 0 to 9.79 um, and c21r15 at the upper
right. The M7 straps of a window file are vertical and give its column, and the
M6 straps are horizontal and give its row. The straps are used because every
window has them and they cannot be cut short. Over all draws each file fitted
exactly one column and one row. The cell layers cannot place a window, because
a file of a window over a macro also holds one tap cell from elsewhere on the
die.

Counting
--------

``make drc-draws`` runs the drc check alone for every seed of ``DRC_SEEDS``
that has no report yet, one at a time and with 4 jobs, each into its own
folder ``build/signoff/drc_SEED``. A draw that fails does not stop the ones
after it. The target then counts the windows with ``scripts/drc_windows.py``,
which reads the final DEF and the LEF files of the platform and of the macros.

A draw counts only when its report names the same final DEF as the one that
is read, and when its drc check either passed or failed on rules alone. A draw
with judged markers has checked its windows all the same, so its windows are
counted, each judged marker is listed with its place and window, and the count
fails at the end. A check that failed on anything else, such as the GDS
differing from the database, makes the count fail on that draw. The marker
list ``drc/violations.txt`` of each draw must hold exactly as many lines as
the report's judged and stock markers together, and the count tallies the
markers of every rule over the draws. The GDS is not compared, because a
rebuild of the same layout changes the dates in its records.

Each window is then read against the DEF. A logic cell is any placed cell
other than a tap, decap or fill cell. The margin is left out, so a cell or
macro counts only where it overlaps the window itself.

.. list-table::
   :header-rows: 1

   * - kind
     - the window holds
   * - macro
     - part of one or two macros and no logic cell
   * - macro and cells
     - part of a macro and at least one logic cell
   * - cells
     - logic cells and no macro
   * - grid only
     - supply straps, with taps, decaps and fill or nothing else

The count fails, before it counts, on each of the bad draws that
``tests/cases/bad_draws.py`` makes from the first draw, and ``make
drc-draws`` stops when one of them passes or fails with another line
(``tests/cases/drc_windows.expected``).

.. list-table::
   :header-rows: 1

   * - bad draw
     - line of the count
   * - report kept, window files removed
     - ``FAIL drc_windows: .../no_windows/drc holds 0 window files, the deck ran on 71``
   * - first window file cut in half
     - ``FAIL drc_windows: cannot read .../cut_window/drc/window0.gds: Unexpected end-of-file ...``
   * - first window file without its M7 shapes
     - ``FAIL drc_windows: cannot place .../no_m7/drc/window0.gds: no shapes on 70/0``
   * - second window file a copy of the first
     - ``FAIL drc_windows: .../window_twice: 71 window files hold only 70 different windows``
   * - report of another DEF
     - ``FAIL drc_windows: .../other_def checked another DEF than the one given``
   * - drc check failed on ``gds/wires``
     - ``FAIL drc_windows: .../gds_differs/report.json: the drc check failed on gds/wires``
   * - last line of the marker list removed
     - ``FAIL drc_windows: .../cut_markers/drc/violations.txt lists 135290 markers, the report counts 135291``
   * - one ``M2.S.1`` marker added, with its failing rule in the report
     - ``FAIL drc_windows: judged markers in M2.S.1 (1 in all)``

The last case is counted like any other draw, and its marker is listed as
``NOTE judged judged_marker M2.S.1 154.909 46.231 154.997 46.271 c15r04``
before the count fails. The count of the release draws refused every draw
whose drc check had failed, and it exited with code 0 after a FAIL line, so it
could not have reported a judged marker. The name ``rule/NAME`` of a failing
item is taken from sign-off's help on decks, and the marker list from passing
draws, since no draw of this layout failed.

The count also fails on a DEF component that it cannot read, on a cell with no
LEF size, on a window outline that is not the die of the DEF, on a marker line
that is not a rule and four coordinates, and on a report whose window total
differs from the grid of the DEF. These were not tried on bad inputs.

Draws
-----

The default seed and seeds 2 to 35 were drawn by ``make drc-draws
LEVEL=imola_cqs DRC_JOBS=4``, one at a time and with 4 jobs, on the final
layout of c3ae32f as it was built, without a rebuild. A draw took 334 to 507 s
(380 s on average), because other runs shared the machine. The draws were
stopped after seed 35 by the time set aside for them, not because the count
had settled.

.. list-table::
   :header-rows: 1

   * - draw
     - time
     - new windows
     - windows so far
     - stock markers
     - judged markers
   * - default seed
     - 429 s
     - 71
     - 71
     - 135,291
     - 0
   * - seed 2
     - 506 s
     - 36
     - 107
     - 146,020
     - 0
   * - seed 3
     - 507 s
     - 27
     - 134
     - 152,845
     - 0
   * - seed 4
     - 435 s
     - 20
     - 154
     - 142,968
     - 0
   * - seed 5
     - 382 s
     - 14
     - 168
     - 142,595
     - 0
   * - seed 6
     - 398 s
     - 9
     - 177
     - 146,021
     - 0
   * - seed 7
     - 384 s
     - 9
     - 186
     - 144,787
     - 0
   * - seed 8
     - 378 s
     - 6
     - 192
     - 147,250
     - 0
   * - seed 9
     - 360 s
     - 9
     - 201
     - 139,299
     - 0
   * - seed 10
     - 377 s
     - 6
     - 207
     - 139,573
     - 0
   * - seed 11
     - 347 s
     - 5
     - 212
     - 140,347
     - 0
   * - seed 12
     - 357 s
     - 8
     - 220
     - 144,258
     - 0
   * - seed 13
     - 362 s
     - 5
     - 225
     - 142,811
     - 0
   * - seed 14
     - 358 s
     - 8
     - 233
     - 142,690
     - 0
   * - seed 15
     - 356 s
     - 6
     - 239
     - 141,066
     - 0
   * - seed 16
     - 373 s
     - 1
     - 240
     - 147,671
     - 0
   * - seed 17
     - 354 s
     - 5
     - 245
     - 137,903
     - 0
   * - seed 18
     - 363 s
     - 1
     - 246
     - 147,269
     - 0
   * - seed 19
     - 376 s
     - 2
     - 248
     - 150,941
     - 0
   * - seed 20
     - 365 s
     - 2
     - 250
     - 150,587
     - 0
   * - seed 21
     - 356 s
     - 3
     - 253
     - 142,110
     - 0
   * - seed 22
     - 355 s
     - 3
     - 256
     - 136,497
     - 0
   * - seed 23
     - 364 s
     - 0
     - 256
     - 143,271
     - 0
   * - seed 24
     - 391 s
     - 1
     - 257
     - 148,968
     - 0
   * - seed 25
     - 378 s
     - 2
     - 259
     - 141,766
     - 0
   * - seed 26
     - 384 s
     - 4
     - 263
     - 135,635
     - 0
   * - seed 27
     - 423 s
     - 1
     - 264
     - 148,038
     - 0
   * - seed 28
     - 362 s
     - 2
     - 266
     - 142,677
     - 0
   * - seed 29
     - 372 s
     - 2
     - 268
     - 141,448
     - 0
   * - seed 30
     - 371 s
     - 2
     - 270
     - 141,122
     - 0
   * - seed 31
     - 336 s
     - 0
     - 270
     - 135,301
     - 0
   * - seed 32
     - 356 s
     - 1
     - 271
     - 144,968
     - 0
   * - seed 33
     - 334 s
     - 0
     - 271
     - 136,261
     - 0
   * - seed 34
     - 381 s
     - 0
     - 271
     - 147,516
     - 0
   * - seed 35
     - 379 s
     - 2
     - 273
     - 138,964
     - 0

Every draw passed the drc check with no marker in a rule that stock blocks
keep.

Markers
-------

Each draw reported 135,291 to 152,845 markers in 14 or 15 rules that stock
blocks break too, which sign-off does not judge. Over the 35 draws they fall
in the 15 rules below.

.. list-table::
   :header-rows: 1

   * - rule
     - draws with markers
     - markers in a draw
   * - ``GATE.S.1``
     - 35
     - 11 to 132
   * - ``LIG.LISD.S.7``
     - 11
     - 8 to 16
   * - ``LIG.S.4-5``
     - 35
     - 2,943 to 4,021
   * - ``M1.S.2``
     - 35
     - 2,944 to 4,011
   * - ``M4.S.3``
     - 35
     - 11 to 22
   * - ``M4.S.4``
     - 35
     - 4 to 16
   * - ``M4.S.5``
     - 35
     - 2,021 to 2,534
   * - ``M5.S.5``
     - 35
     - 620 to 817
   * - ``M5.W.2``
     - 35
     - 3,838 to 4,212
   * - ``V0.S.1``
     - 35
     - 9 to 27
   * - ``V1.M2.AUX.2``
     - 35
     - 22,552 to 27,118
   * - ``V2.M3.AUX.2``
     - 35
     - 22,536 to 27,106
   * - ``V4.M5.AUX.2``
     - 35
     - 19,045 to 20,994
   * - ``V5.M6.AUX.2``
     - 35
     - 29,829 to 32,746
   * - ``V6.M7.AUX.2``
     - 35
     - 27,166 to 29,655

The ``AUX.2`` rules ask that a via be exactly as wide as the metal above it,
across that metal, so a cut under a wider strap or pad is marked. Each
``V5.M6.AUX.2`` marker of the default draw is a single cut of 24 x 32 nm.
``V5.M6.AUX.2`` is now the rule with the most markers, but the release 1.0
draws kept no count by rule, so how many of them the V5 rows of the grid
added is not known. ``GATE.ACTIVE.S.4``, which the release draws had marked,
appears in no draw of the current layout.

Result
------

::

    FIGURE windows_checked 273 of 352
    FIGURE judged_markers 0
    FIGURE kind cells windows 113 checked 107
    FIGURE kind grid windows 19 checked 8
    FIGURE kind macro windows 83 checked 33
    FIGURE kind macro_edge windows 137 checked 125
    drc_windows: PASS

.. list-table::
   :header-rows: 1

   * - kind
     - windows
     - checked
     - never drawn
   * - cells
     - 113
     - 107
     - 6
   * - macro and cells
     - 137
     - 125
     - 12
   * - macro
     - 83
     - 33
     - 50
   * - grid only
     - 19
     - 8
     - 11
   * - all
     - 352
     - 273
     - 79

The 35 draws checked 273 of the 352 windows. No marker in a judged rule was
found, so nothing had to be traced in the layout. The 79 windows that were
never drawn are listed below.

Windows never drawn
-------------------

Windows over a macro and without logic cells, grouped by the macro that covers
most of each:

.. list-table::
   :header-rows: 1

   * - macro (most of the window)
     - windows
   * - ``u_bank[0].u_ctx_ram[0]``
     - c01r11 c00r12 c00r13 c01r13 c00r14 c01r14 c00r15 c01r15
   * - ``u_bank[0].u_sts_ram[0]``
     - c04r12 c04r13 c04r14 c04r15
   * - ``u_bank[1].u_ctx_ram[0]``
     - c05r13
   * - ``u_bank[2].u_ctx_ram[0]``
     - c16r14
   * - ``u_bank[3].u_ctx_ram[0]``
     - c20r12 c21r12 c20r13 c21r13 c21r14 c20r15 c21r15
   * - ``u_bank[3].u_sts_ram[0]``
     - c17r12 c17r15
   * - ``u_bank[4].u_ctx_ram[0]``
     - c00r00 c01r00 c01r01 c00r02 c01r02 c00r03 c01r03
   * - ``u_bank[4].u_sts_ram[0]``
     - c04r00 c04r01 c04r02 c04r03
   * - ``u_bank[5].u_ctx_ram[0]``
     - c05r00 c05r01 c05r03
   * - ``u_bank[6].u_ctx_ram[0]``
     - c16r00 c16r01 c16r02
   * - ``u_bank[7].u_ctx_ram[0]``
     - c20r00 c20r01 c21r01 c20r02 c21r02
   * - ``u_bank[7].u_sts_ram[0]``
     - c17r00 c17r01 c17r02 c17r03
   * - ``u_rsp_buffer.u_rsp_ram[1]``
     - c11r09

Windows over the edge of a macro that hold a few logic cells, with the count
of logic cells in brackets:

.. list-table::
   :header-rows: 1

   * - macro (most of the window)
     - windows (logic cells)
   * - ``u_bank[0].u_sts_ram[0]``
     - c03r14(4)
   * - ``u_bank[3].u_ctx_ram[0]``
     - c21r11(19)
   * - ``u_bank[3].u_sts_ram[0]``
     - c18r15(3)
   * - ``u_bank[4].u_ctx_ram[0]``
     - c01r04(1)
   * - ``u_bank[4].u_sts_ram[0]``
     - c03r00(6) c03r02(2)
   * - ``u_bank[6].u_ctx_ram[0]``
     - c15r00(34)
   * - ``u_bank[6].u_sts_ram[0]``
     - c13r00(9)
   * - ``u_bank[7].u_ctx_ram[0]``
     - c19r00(3) c19r03(41) c20r04(1) c21r04(1)

Windows with logic cells and no macro: c09r02 (8 logic cells), c00r05 (1),
c02r06 (1), c20r07 (1), c20r10 (4) and c21r10 (2). c09r02 lies beside bank
5's status memory, below the response buffer, and the others at the left and
right edges of the die.

Windows with the grid alone: c02r05, c00r06, c20r06, c21r06, c00r07, c01r07,
c02r07, c21r07, c01r08, c20r08 and c01r09. They hold the supply straps, taps,
decaps and fill of the rows at the left and right edges of the die, between
the lower and upper banks.

What the draw favours
---------------------

The draw takes windows with many logic cells far more often than others. Over
the 35 draws the number of draws that took a window rose with its count of
logic cells (correlation 0.95), and every window with more than 41 logic cells
was drawn at least once.

.. list-table::
   :header-rows: 1

   * - logic cells in the window
     - windows
     - times drawn, mean
     - never drawn
   * - 0
     - 102
     - 0.7
     - 61
   * - 1 to 20
     - 48
     - 1.6
     - 16
   * - 21 to 50
     - 38
     - 3.3
     - 2
   * - 51 to 100
     - 33
     - 5.1
     - 0
   * - 101 to 200
     - 33
     - 8.7
     - 0
   * - 201 to 400
     - 66
     - 16.1
     - 0
   * - 401 to 600
     - 32
     - 21.6
     - 0

The windows never drawn are the interiors of the bank memories in the corners
and along the top and bottom edges, the columns at x 40 to 60 um and 159 to
179 um over the bank memories, one window over the right response buffer
memory, and the rows at the left and right edges of the die, which hold only
taps, decaps and fill. This is observed from the draws alone, and what the
draw is weighted by was not looked for.

Release 1.0
-----------

The same count was made on the release 1.0 layout (commit ac4a7de, final DEF
sha256 59c7cc55...) with 41 draws, the default seed and seeds 2 to 41. Those
draws do not apply to the current layout, whose final DEF differs, and their
folders are not kept. The window grid and the number of windows of each kind
are the same on both layouts, but the logic cells of the edge windows moved a
little (c09r02 held 6 logic cells and now holds 8).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (ac4a7de)
     - current 850 MHz (c3ae32f)
   * - draws
     - 41 (default, 2 to 41)
     - 35 (default, 2 to 35)
   * - windows checked
     - 278 of 352
     - 273 of 352
   * - windows checked after 35 draws
     - 274
     - 273
   * - never drawn (macro, macro and cells, cells, grid only)
     - 74 (47, 11, 5, 11)
     - 79 (50, 12, 6, 11)
   * - judged markers
     - 0
     - 0
   * - stock markers per draw
     - 119,692 to 134,787 in 13 to 16 rules
     - 135,291 to 152,845 in 14 or 15 rules

Ten draws of the layout of 5e021c4 had checked 207 windows, and the two draws
of commit d2cb1de 107, all with no judged marker.

What went unchecked
-------------------

- The 79 windows listed above were never checked on the current layout. 61 of
  them hold no logic cell, and the deck sees there only the supply straps, the
  pins and obstructions of the macros, which are black boxes, and the taps,
  decaps and fill of the edge rows. The other 18 hold 1 to 41 logic cells each.
- The count had not settled. The longest run without a new window was two
  draws (seeds 33 and 34), and seeds 31 to 35 still added three windows.
- The 1 GHz layout has had only the 71 windows of its sign-off runs. No draw
  beyond them was made on it.
- The path of a failing draw through the count was tried on the bad draws
  alone, since no real draw failed.
- The grid and its margin were read from the window files, not from a
  description by sign-off. The count fails when a file fits no column or row,
  or more than one.
- What a window holds is read from the DEF with the window's own extent. A
  cell or macro within the 0.6 um margin alone is not counted.
- The stock markers are tallied by rule but not looked at. The V5 rows of the
  grid did not add a judged marker in any of the 273 windows.
