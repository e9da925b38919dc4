DRC window coverage
===================

Sign-off's DRC check clips the GDS into windows of about 10 um, 352 over the
die, and runs the kit's deck on a draw of 71 of them. ``--seed`` draws others.
Twenty draws of the drc check alone were run on the release layout (commit
ac4a7de, the layout that the release-bar run of 79a4dce rebuilt, with the same
final DEF, sha256 59c7cc55...), each with its own output folder, by the same
commands as ``make drc-draws`` (seeds 11 to 20 in a second batch). The count of
distinct windows is made by ``scripts/drc_windows.py``, which knows a window by
the extent and the shape count of its file on every layer.

.. list-table::
   :header-rows: 1

   * - draw
     - time
     - new windows
     - judged markers
   * - default seed
     - 199 s
     - 71
     - 0
   * - seed 2
     - 202 s
     - 36
     - 0
   * - seed 3
     - 190 s
     - 27
     - 0
   * - seed 4
     - 202 s
     - 20
     - 0
   * - seed 5
     - 208 s
     - 13
     - 0
   * - seed 6
     - 181 s
     - 10
     - 0
   * - seed 7
     - 152 s
     - 12
     - 0
   * - seed 8
     - 210 s
     - 5
     - 0
   * - seed 9
     - 260 s
     - 8
     - 0
   * - seed 10
     - 226 s
     - 7
     - 0
   * - seed 11
     - 166 s
     - 5
     - 0
   * - seed 12
     - 177 s
     - 9
     - 0
   * - seed 13
     - 174 s
     - 3
     - 0
   * - seed 14
     - 156 s
     - 9
     - 0
   * - seed 15
     - 158 s
     - 6
     - 0
   * - seed 16
     - 161 s
     - 1
     - 0
   * - seed 17
     - 169 s
     - 6
     - 0
   * - seed 18
     - 198 s
     - 1
     - 0
   * - seed 19
     - 170 s
     - 2
     - 0
   * - seed 20
     - 167 s
     - 2
     - 0

::

    FIGURE windows_checked 253 of 352
    FIGURE judged_markers 0
    drc_windows: PASS

The twenty draws checked 253 of the 352 windows and found no marker in a rule
that stock blocks keep. The first ten reached 209. Each draw also reported
about 120,000 markers in 14 or 15 rules that stock blocks break too, which
sign-off does not judge. The new windows per draw fall to one or two by the
twentieth draw, so the draws favour part of the die, and 99 windows have not
been checked on this layout. Which windows those are, and
whether the draw can reach them at all, was not found out.

Ten draws of the layout of 5e021c4 (the moved straps, before the repair margin
changed the placement) had checked 207 windows, also with no judged marker.
An earlier record gave "at most 142" windows for the two draws of commit
d2cb1de. Counted by the script, those two draws covered 107 distinct windows,
since 35 windows were drawn twice.

The script fails when a run's drc check did not pass, when the runs checked
different GDS files, and when the files of one draw are not all different. It
was seen to fail on the first two of these (an old failing drc run of another
commit, and the draws of d2cb1de counted with those of 5e021c4).
