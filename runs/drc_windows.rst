DRC window coverage
===================

The release layout of imola-cqs (commit ac4a7de, final DEF sha256
59c7cc55...) has a die of 219.132 x 156.6 um. Its 18 SRAM macros stand in
three groups: the context and status memories of banks 0 to 3 along the top
edge (y 112.0 to 154.0 um), those of banks 4 to 7 along the bottom edge (y 2.2
to 44.2 um), and the two response buffer memories side by side in the middle
(x 92.7 to 126.4 um, y 36.0 to 120.0 um). The logic cells fill the space
between them.

Sign-off's DRC check splits the die into 352 windows and runs the kit's deck
on a draw of 71 of them. ``--seed`` draws others. This record counts the
distinct windows that the draws of the release layout have checked, and says
what the windows that no draw reached hold.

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
die (c21r00 of the default draw holds one at x 193.05 um, y 4.59 um).

Counting
--------

``make drc-draws`` runs the drc check alone for every seed of ``DRC_SEEDS``
that has no report yet, one at a time and with 4 jobs, each into its own
folder ``build/signoff/drc_SEED``. It then counts the windows with
``scripts/drc_windows.py``, which reads the final DEF and the LEF files of the
platform and of the macros. A draw counts only when its drc check passed and
its report names the same final DEF as the one that is read. The GDS is not
compared, because a rebuild of the same layout changes the dates in its
records.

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

The count also fails on a DEF component that it cannot read, on a cell with no
LEF size, on a window outline that is not the die of the DEF, and on a report
whose window total differs from the grid of the DEF. These were not tried on
bad inputs.

Draws
-----

The draws of the default seed and of seeds 2 to 20 were run first, seeds 11 to
20 in a second batch. Seeds 21 to 41 were then run by the same commands, one
at a time and with 4 jobs, on the layout that ``make final FLOW_THREADS=8``
rebuilt, whose final DEF was the same file. These took 352 to 446 s against 152
to 260 s for the first twenty, because other runs shared the machine.

.. list-table::
   :header-rows: 1

   * - draw
     - time
     - new windows
     - windows so far
     - judged markers
   * - default seed
     - 199 s
     - 71
     - 71
     - 0
   * - seed 2
     - 202 s
     - 36
     - 107
     - 0
   * - seed 3
     - 190 s
     - 27
     - 134
     - 0
   * - seed 4
     - 202 s
     - 20
     - 154
     - 0
   * - seed 5
     - 208 s
     - 13
     - 167
     - 0
   * - seed 6
     - 181 s
     - 10
     - 177
     - 0
   * - seed 7
     - 152 s
     - 12
     - 189
     - 0
   * - seed 8
     - 210 s
     - 5
     - 194
     - 0
   * - seed 9
     - 260 s
     - 8
     - 202
     - 0
   * - seed 10
     - 226 s
     - 7
     - 209
     - 0
   * - seed 11
     - 166 s
     - 5
     - 214
     - 0
   * - seed 12
     - 177 s
     - 9
     - 223
     - 0
   * - seed 13
     - 174 s
     - 3
     - 226
     - 0
   * - seed 14
     - 156 s
     - 9
     - 235
     - 0
   * - seed 15
     - 158 s
     - 6
     - 241
     - 0
   * - seed 16
     - 161 s
     - 1
     - 242
     - 0
   * - seed 17
     - 169 s
     - 6
     - 248
     - 0
   * - seed 18
     - 198 s
     - 1
     - 249
     - 0
   * - seed 19
     - 170 s
     - 2
     - 251
     - 0
   * - seed 20
     - 167 s
     - 2
     - 253
     - 0
   * - seed 21
     - 419 s
     - 2
     - 255
     - 0
   * - seed 22
     - 388 s
     - 4
     - 259
     - 0
   * - seed 23
     - 409 s
     - 0
     - 259
     - 0
   * - seed 24
     - 418 s
     - 0
     - 259
     - 0
   * - seed 25
     - 389 s
     - 2
     - 261
     - 0
   * - seed 26
     - 359 s
     - 4
     - 265
     - 0
   * - seed 27
     - 446 s
     - 1
     - 266
     - 0
   * - seed 28
     - 401 s
     - 2
     - 268
     - 0
   * - seed 29
     - 384 s
     - 2
     - 270
     - 0
   * - seed 30
     - 385 s
     - 2
     - 272
     - 0
   * - seed 31
     - 365 s
     - 0
     - 272
     - 0
   * - seed 32
     - 398 s
     - 0
     - 272
     - 0
   * - seed 33
     - 352 s
     - 0
     - 272
     - 0
   * - seed 34
     - 390 s
     - 0
     - 272
     - 0
   * - seed 35
     - 364 s
     - 2
     - 274
     - 0
   * - seed 36
     - 377 s
     - 1
     - 275
     - 0
   * - seed 37
     - 383 s
     - 0
     - 275
     - 0
   * - seed 38
     - 401 s
     - 0
     - 275
     - 0
   * - seed 39
     - 375 s
     - 2
     - 277
     - 0
   * - seed 40
     - 423 s
     - 1
     - 278
     - 0
   * - seed 41
     - 421 s
     - 0
     - 278
     - 0

Seeds 21 to 41 were run until five draws in a row added no window, or until
the time set aside for the draws ran out, whichever came first. The time ran
out after seed 41. The longest run without a new window was four draws (seeds
31 to 34), and seeds 35 to 41 still added six windows, so the count had not
settled.

Every draw passed the drc check with no marker in a rule that stock blocks
keep. Each also reported 119,692 to 134,787 markers in 13 to 16 rules that
stock blocks break too, which sign-off does not judge. Over the 41 draws these
fall in 16 rules (``GATE.S.1``, ``GATE.ACTIVE.S.4``, ``LIG.S.4-5``,
``LIG.LISD.S.7``, ``M1.S.2``, ``M4.S.3``, ``M4.S.4``, ``M4.S.5``, ``M5.S.5``,
``M5.W.2``, ``V0.S.1`` and the five ``AUX.2`` via rules from V1 to V6).

Result
------

::

    FIGURE windows_checked 278 of 352
    FIGURE judged_markers 0
    FIGURE kind cells windows 113 checked 108
    FIGURE kind grid windows 19 checked 8
    FIGURE kind macro windows 83 checked 36
    FIGURE kind macro_edge windows 137 checked 126
    drc_windows: PASS

.. list-table::
   :header-rows: 1

   * - kind
     - windows
     - checked
     - never drawn
   * - cells
     - 113
     - 108
     - 5
   * - macro and cells
     - 137
     - 126
     - 11
   * - macro
     - 83
     - 36
     - 47
   * - grid only
     - 19
     - 8
     - 11
   * - all
     - 352
     - 278
     - 74

The 41 draws checked 278 of the 352 windows. No marker in a judged rule was
found, so nothing in the flow had to be traced or mended. The 74 windows that
were never drawn are listed below.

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
   * - ``u_bank[3].u_ctx_ram[0]``
     - c20r12 c21r12 c20r13 c21r13 c21r14 c20r15 c21r15
   * - ``u_bank[3].u_sts_ram[0]``
     - c17r15
   * - ``u_bank[4].u_ctx_ram[0]``
     - c00r00 c01r00 c01r01 c00r02 c01r02 c00r03 c01r03
   * - ``u_bank[4].u_sts_ram[0]``
     - c04r00 c04r01 c04r02 c04r03
   * - ``u_bank[5].u_ctx_ram[0]``
     - c05r00 c05r01 c05r03
   * - ``u_bank[6].u_ctx_ram[0]``
     - c16r00 c16r02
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
   * - ``u_bank[0].u_ctx_ram[0]``
     - c02r15(24)
   * - ``u_bank[0].u_sts_ram[0]``
     - c03r14(5)
   * - ``u_bank[3].u_ctx_ram[0]``
     - c21r11(18)
   * - ``u_bank[4].u_ctx_ram[0]``
     - c01r04(1)
   * - ``u_bank[4].u_sts_ram[0]``
     - c03r02(17)
   * - ``u_bank[6].u_ctx_ram[0]``
     - c15r00(37)
   * - ``u_bank[6].u_sts_ram[0]``
     - c13r00(6)
   * - ``u_bank[7].u_ctx_ram[0]``
     - c19r00(2) c19r03(39) c20r04(3) c21r04(1)

Windows with logic cells and no macro: c09r02 (6 logic cells), c00r05 (1),
c02r06 (2), c20r07 (1) and c21r10 (3). c09r02 lies beside bank 5's status
memory, below the response buffer, and the others at the left and right edges of the
die.

Windows with the grid alone: c02r05, c00r06, c20r06, c21r06, c00r07, c01r07,
c02r07, c21r07, c01r08, c20r08 and c01r09. They hold the supply straps, taps,
decaps and fill of the rows at the left and right edges of the die, between
the lower and upper banks.

What the draw favours
---------------------

The draw takes windows with many logic cells far more often than others. Over
the 41 draws the number of draws that took a window rose with its count of
logic cells (correlation 0.95), and every window with more than 39 logic cells
was drawn at least once.

.. list-table::
   :header-rows: 1

   * - logic cells in the window
     - windows
     - times drawn, mean
     - never drawn
   * - 0
     - 102
     - 0.8
     - 58
   * - 1 to 20
     - 49
     - 1.8
     - 13
   * - 21 to 50
     - 42
     - 4.0
     - 3
   * - 51 to 100
     - 29
     - 6.0
     - 0
   * - 101 to 200
     - 30
     - 10.6
     - 0
   * - 201 to 400
     - 66
     - 18.7
     - 0
   * - 401 to 600
     - 34
     - 24.9
     - 0

The windows never drawn have that in common. They are the interiors of the
bank memories in the corners and along the top and bottom edges, the columns
at x 40 to 60 um and 159 to 179 um over the bank memories, one window over the
right response buffer memory, and the rows at the left and right edges of the
die, which hold only taps, decaps and fill. Windows with no logic cell were
drawn 0.8 times each on average over the 41 draws, so every window seems to
have some chance, but the draws would have to go on for long to reach them
all. This is observed from the draws alone, and what the draw is weighted by
was not looked for.

Earlier layouts
---------------

Ten draws of the layout of 5e021c4 (the moved straps, before the repair margin
changed the placement) had checked 207 windows, also with no judged marker.
An earlier record gave "at most 142" windows for the two draws of commit
d2cb1de. Those two draws covered 107 distinct windows, since 35 windows were
drawn twice.

What went unchecked
-------------------

- The 74 windows listed above were never checked on the release layout. 58 of
  them hold no logic cell, and the deck sees there only the supply straps, the
  pins and obstructions of the macros, which are black boxes, and the taps,
  decaps and fill of the edge rows. The other 16 hold 1 to 39 logic cells each.
- The grid and its margin were read from the window files, not from a
  description by sign-off. The count fails when a file fits no column or row,
  or more than one.
- What a window holds is read from the DEF with the window's own extent. A
  cell or macro within the 0.6 um margin alone is not counted.
- The count tells only whether a window was drawn, not what the deck found in
  the rules that sign-off does not judge.
