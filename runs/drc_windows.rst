DRC window coverage
===================

Sign-off's DRC check clips the GDS into windows of about 10 um, 352 over the
die, and runs the kit's deck on a draw of 71 of them. ``--seed`` draws others.
Ten draws of the drc check alone were run on the release layout (commit
ac4a7de, the layout that the release-bar run of 79a4dce rebuilt, with the same
final DEF, sha256 59c7cc55...), each with its own output folder, by the same
commands as ``make drc-draws``. The count of distinct windows is made by
``scripts/drc_windows.py``, which knows a window by the extent and the shape
count of its file on every layer.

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

::

    FIGURE windows_checked 209 of 352
    FIGURE judged_markers 0
    drc_windows: PASS

The ten draws checked 209 of the 352 windows and found no marker in a rule that
stock blocks keep. Each draw also reported about 120,000 markers in 14 or 15
rules that stock blocks break too, which sign-off does not judge. The new
windows per draw fall quickly, so the draws favour part of the die, and 143
windows have not been checked on this layout. Which windows those are, and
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
