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
