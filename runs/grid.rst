Power grid rework
=================

The first whole sign-off run (runs/signoff_run1.rst) failed static IR drop on
both rails and DRC in the grid's via arrays. These runs rebuilt the grid on the
same RTL and judged each step with ``signoff run --only power,ir`` and
``--only drc`` on the final layout, flow at 8 threads.

Cause
-----

The drop map of the first run (worst drop in each 20 um square) showed that the
logic area stayed under 10 mV while the status macros of the north row reached
60 mV and those of the south row 38 to 45 mV. The currents on the M7 straps over
``u_bank[1].u_sts_ram[0]`` fell from 4.5 mA at the macro's lower edge to almost
nothing at its upper edge, so the macro was fed from the bump row 30 um below,
along two straps, and not from the sides.

The M6 straps were drawn on the rails of their own net and broken wherever a
landing of the other net came too close. Over a macro there are no rails, and
the macros' M4 stripes change net every 0.384 um, so a strap always came within
spacing of a landing of the other net and was cut into short pieces that joined
nothing. The macro rows had no lateral conduction on M6 at all::

    144.552 9.846 166.84 10.134     VDD M6 pieces over bank 6, x0 y0 x1 y1 (um)
    147.432 17.946 164.024 18.234

The DRC markers came from the via arrays between the rails and the M7 straps,
whose V6 cuts were 34 nm apart (``CUTSPACING 34 34`` in the generated vias)
where the deck asks 45 nm. The V1 markers lay at the end cuts of the same
arrays. The rail stacks' V1 cuts have no M2 beyond their upper and lower
edges, and the router put signal V1 cuts on the next M2 track, about 29.5 nm
away, where the deck asks 30 nm between two cuts without end caps::

    V1.S.3 75.474 99.3215 75.479 99.3535     end cut of the stack at x 75.728

Fix
---

- Each M6 strap is moved by whole rail pairs, at most three each way, to a track
  where it runs within 0.117 um of a supply stripe of its own net in every macro
  it crosses. It then clears the other net's landings and covers its own, and
  passes over the macro unbroken.
- The north macro row and the response buffers sit a whole number of stripe
  pitches (0.768 um) from the south row, so that one track passes all of them.
  The north row moves 0.432 um down from the core edge.
- Where an M6 and an M7 strap of one net cross with no landing, in the halos and
  at macro edges, three copies of the rail stack's top via are added, 80 nm
  apart.
- The grid's share goes to its limits: M7 straps of 0.544 um (seven pairs in
  40 um, 24.6% of the tracks), and six M6 pairs of 0.288 um (14.0%, plus 0.12%
  for the clock trunk). M6 straps stay at 0.288 um, because a wider strap on a
  rail comes within 0.072 um of the other net's rail landings.
- The rails' via stacks use a cut pitch of 80 nm, as the macro grid already did.
- Each V1 array of a rail stack gets an M2 pad 7 nm beyond its cuts on every
  side (11,651 pads), so its cuts have end caps, and the router keeps its own M2
  off the pad.
- The bank tiles east of the centre are mirrored, so that the context macros
  (16.7 um wide, crossed by three straps of each net) stand at both ends of each
  row, where the bumps feed from one side only, and the status macros (8.9 um)
  move inwards next to a pad of each net.

The feed points in signoff/power_sources.toml were made again from the new
floorplan (``make power-sources``).

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - VDD drop
     - VSS drop
     - worst place
     - V6 markers
   * - first whole run, commit d3b3296
     - 9.52% (60.0 mV)
     - 7.19% (45.3 mV)
     - ``u_bank[1].u_sts_ram[0]`` (VDD)
     - 16,145
   * - straps aligned, shares at limits, cut pitch
     - 2.83% (17.8 mV)
     - 3.65% (23.0 mV)
     - ``u_bank[3].u_sts_ram[0]`` (VSS)
     -
   * - with cuts at bare crossings
     - 2.71% (17.1 mV)
     - 3.02% (19.1 mV)
     - ``u_bank[3].u_sts_ram[0]`` (VSS)
     -
   * - east tiles mirrored
     - 2.84% (17.9 mV)
     - 2.57% (16.2 mV)
     - ``u_bank[7].u_sts_ram[0]`` (VDD)
     - 0 (87 V1.S.3)
   * - M2 end caps on the rail cuts
     - 2.84% (17.9 mV)
     - 2.57% (16.2 mV)
     - ``u_bank[7].u_sts_ram[0]`` (VDD)
     - 0 (0 V1.S.3)

The limit is 3% of 0.63 V (18.9 mV). The second row ran with the feed points of
the old floorplan, which lay on the same strap centres. Power was 122.8 mW in
the last run, with the macro power of the specification. The DRC deck ran on
71 of the die's 352 windows, as sign-off draws them, and found no marker in a
rule that stock blocks keep. The grid takes 14.0% of the M6 tracks and 24.6%
of the M7 tracks (``make check-grid`` on the floorplan).

The last layout routed with no global-route edge over its real capacity and no
router violation, and the flow's report gives +26.4 ps of setup slack at SS and
+10.1 ps of hold slack at FF, against +31.4 and +9.5 ps before the M2 pads.

Straps onto the status macros
-----------------------------

After the rework the margin on VDD was 1.0 mV, at ``u_bank[7].u_sts_ram[0]``.
The status macros draw 3 mW over 8.9 um of width. The M7 pattern repeats every
40 um, and the tiles east of the centre are mirrored, so the east status macros
were crossed by one VDD and two VSS straps and the west ones by two VDD and one
VSS. The worst drops followed that pattern (VDD on the east macros, VSS on the
west). On the worst macro all VDD current entered through the via stacks of the
one strap at x 175.696. That strap lies between two VSS bumps of the south row,
so the current came along the seven M6 VDD straps from the bump-fed strap at
x 187.152, 11.5 um east. The current file of the run shows 4.0 mA on M6 across
x 183 to 186 within the macro row::

    M6 cut x=183.0 segs 7  net current 3.992 mA     VDD, y below 46 um
    M7 x 175.696 current at y 44.5: 1.47 mA          from the north

Fix: when fewer than two straps of a net cross a macro's supply stripes, the
nearest strap of that net outside the macro, within 3 um, moves onto the
stripes, on an M7 track and at least 1 um from every other strap. Four straps
moved, one for each status macro column (x 181.456 to 180.816, 141.456 to
140.944, 47.120 to 46.544, 87.120 to 86.416), so every status macro is now
crossed by two straps of each net. The straps are now added one at a time, so
a centre that rounds to another track in one 40 um column keeps its own place,
and one VSS strap by the response buffers moved by one track (110.032 to
109.968). No strap was added and the shares are unchanged. The feed points were
made again, and the strap that moved to 46.544 still lies under its VSS pad.

.. list-table::
   :header-rows: 1

   * - run
     - VDD drop
     - VSS drop
     - worst VDD place
     - worst VSS place
   * - whole run of d2cb1de
     - 2.84% (17.9 mV)
     - 2.57% (16.2 mV)
     - ``u_bank[7].u_sts_ram[0]``
     - ``u_bank[4].u_ctx_ram[0]``
   * - straps moved, commit 5e021c4, ``--only power,ir``
     - 2.45% (15.4 mV)
     - 2.57% (16.2 mV)
     - ``u_bank[7].u_ctx_ram[0]``
     - ``u_bank[4].u_ctx_ram[0]``

The status macro of bank 7 went from 17.9 to 13.6 mV. Both rails now stay
under 2.70% (17.0 mV), which keeps 10% of the limit, with 3.5 mV of margin on
VDD and 2.7 mV on VSS. The worst places are now the context macros at the
east and west ends of the south row, where the bumps feed from one side only.
``make own-checks`` on the same layout gave M6 14.04% (and 0.11% for the clock
trunk) and M7 24.58%, and the flow's report gave +37.0 ps of setup slack at SS
and +8.65 ps of hold slack at FF, with no router violation.

The figures rest on the typical-only SRAM views and the macro power of the
Specification, so they are estimates. They hold for the bump plan of the
Integration notes, section Power and bumps, which is the plan that was judged.
No other bump plan was run.
