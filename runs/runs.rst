Runs
====

Each row is a run that decided something, with its record. Setup is at SS and
hold at FF. Overflow counts global-route edges over their real capacity, and
DRC counts the router's markers, or the sign-off deck's markers in rules that
stock blocks keep where the deck ran. Area is the flow's design area, macros
included, in the rows of flow runs, and sign-off's cell area, without macros,
fill, decaps and taps, in the rows of sign-off runs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial placement
     - e7e605d
     - placement
     - +62.0
     - 0
     - -3.4
     - 0
     - not run
     - 16,994
     - placement.rst
   * - first routed pass
     - d3b3296
     - GDS
     - +36.9
     - 0
     - +10.9
     - 0
     - 0 (router)
     - 17,510
     - routing.rst
   * - first whole sign-off run
     - d3b3296 (RTL fa31ed0)
     - sign-off, FAIL
     - +110 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 0
     - 16,223 (deck: 16,145 V6.S.1-2-3, 78 V1.S.3)
     - not kept
     - signoff_run1.rst
   * - grid rework, last step
     - 7660054
     - GDS, IR and DRC
     - +26.4
     - 0
     - +10.1
     - 0
     - 0 (router and deck)
     - 17,726
     - grid.rst
   * - second and third whole sign-off runs
     - 2f99351, then d2cb1de
     - sign-off, FAIL (a stale open item), then PASS
     - +34.6, then +103.9 (sign-off)
     - 0
     - +9.6, then +8.7 (sign-off)
     - 0
     - 0 (deck and router)
     - 6,156, then 6,150 (sign-off cell area)
     - signoff_run2.rst
   * - M7 straps moved onto the status macros
     - 5e021c4
     - GDS, IR
     - +37.0
     - 0
     - +8.65
     - 0
     - 0 (router); 0 in 207 windows (deck, ten draws)
     - 17,686
     - grid.rst, drc_windows.rst
   * - whole sign-off with --record
     - 1e6ccb0
     - sign-off, PASS
     - +45.4 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 0
     - 0 (deck and router)
     - 6,116 (sign-off cell area)
     - release.rst
   * - first release bars, fresh clone, empty HOME
     - d6ba17b
     - sign-off --release, PASS
     - +45.4 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 0
     - 0 (deck and router)
     - 6,116 (sign-off cell area)
     - release.rst
   * - repair to 50 ps of setup margin, whole sign-off with --record
     - ac4a7de
     - sign-off, PASS
     - +79.9 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 0
     - 0 (deck and router); 0 in 253 windows (deck, twenty draws)
     - 6,156 (sign-off cell area)
     - release.rst, drc_windows.rst
   * - release bars, fresh clone, empty HOME (release 1.0)
     - 79a4dce
     - sign-off --release, PASS
     - +79.9 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 0
     - 0 (deck and router)
     - 6,156 (sign-off cell area)
     - release.rst
   * - --record, fresh clone, empty HOME
     - 4412415
     - sign-off, PASS, record unchanged
     - +79.9 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 0
     - 0 (deck and router)
     - 6,156 (sign-off cell area)
     - release.rst
   * - views compared with the flat block, fresh clone, empty HOME (release 1.0.1)
     - 29a71b4
     - sign-off timing group, make handoff, PASS
     - +79.9 (sign-off)
     - 0
     - +8.6 (sign-off)
     - not read
     - not run
     - 6,156 (sign-off cell area)
     - release.rst, handoff.rst
   * - 1 GHz trial with the release scripts, routed
     - efa3f95
     - sign-off timing group, PASS
     - +35.2 (sign-off)
     - 0
     - +7.2 (sign-off)
     - not read
     - not run
     - not read
     - grade_1ghz.rst
   * - 1 GHz on the 850 MHz core, routed
     - fc4adc2
     - sign-off timing and power,ir; IR fails
     - +31.9 (sign-off)
     - 0
     - not read
     - not read
     - not run
     - not read
     - grade_1ghz.rst
   * - V5 rows in the via stacks, both levels, whole sign-off with --record
     - c70b3af
     - 850 MHz PASS; 1 GHz fails hold
     - +84.4 / +34.5 (sign-off)
     - 0 / 0
     - +8.6 / -2.2 (sign-off)
     - not read
     - 0 (deck and router)
     - 6,120 (850 MHz, sign-off cell area)
     - grade_1ghz.rst
   * - 1 GHz, hold to 20 ps, inputs 10 ps earlier, whole sign-off
     - b404fda
     - sign-off PASS; own clock check fails (bank to scheduler 35.6 ps)
     - +34.5 (sign-off)
     - 0
     - +13.9 (sign-off)
     - not read
     - 0 (deck and router)
     - 6,330 (sign-off cell area)
     - grade_1ghz.rst
   * - 1 GHz, BUFx6f macro leaf buffers, whole sign-off
     - 9e93e46
     - sign-off fails setup
     - -1.0 (sign-off)
     - -2.5
     - not read
     - not read
     - not read
     - not read
     - grade_1ghz.rst
   * - 1 GHz, hold to 20 ps, BUFx6f leaf buffers, whole sign-off with --record
     - 800fe48
     - sign-off PASS, every own check passing
     - +12.3 (sign-off)
     - 0
     - +14.2 (sign-off)
     - not read
     - 0 (deck and router)
     - 6,317 (sign-off cell area)
     - grade_1ghz.rst
   * - 1 GHz, pins at the 850 MHz positions, whole sign-off with --record
     - c3ae32f
     - sign-off PASS, every own check passing
     - +38.8 (sign-off)
     - 0
     - +14.6 (sign-off)
     - not read
     - 0 (deck and router)
     - 6,325 (sign-off cell area)
     - grade_1ghz.rst
   * - 850 MHz, pins fixed at the committed list, whole sign-off with --record
     - c3ae32f
     - sign-off PASS, every own check passing, record unchanged
     - +84.4 (sign-off)
     - 0
     - +8.6 (sign-off)
     - not read
     - 0 (deck and router)
     - 6,120 (sign-off cell area)
     - grade_1ghz.rst
   * - release bars at both levels, fresh clone, empty HOME, then make handoff-grades at 84a831e
     - 98ac0cd
     - sign-off --release, PASS at both levels; views and abstracts PASS
     - +84.4 / +38.8 (sign-off)
     - 0
     - +8.6 / +14.6 (sign-off)
     - not read
     - 0 (deck and router)
     - 6,120 / 6,325 (sign-off cell area)
     - release.rst
   * - release bars at both levels and make handoff-grades, fresh clone, empty HOME (release 1.1)
     - 7936a67
     - sign-off --release, PASS at both levels; views and abstracts PASS
     - +84.4 / +38.8 (sign-off)
     - 0
     - +8.6 / +14.6 (sign-off)
     - not read
     - 0 (deck and router)
     - 6,120 / 6,325 (sign-off cell area)
     - release.rst
   * - chip trial, two 1 GHz copies from their hand-off views, routed
     - 512d77b
     - detailed route
     - +220.3
     - 0
     - +21.4
     - 0
     - 150 (router), all supply stubs against the abstract's M7 obstruction; 0 with the obstruction opened
     - 69,384
     - chip_trial.rst
   * - DRC draws of the 850 MHz layout with fixed pins
     - c3ae32f
     - sign-off drc check alone, 35 draws, PASS
     - not run
     - not run
     - not run
     - not read
     - 0 in 273 windows (deck, 35 draws)
     - not read
     - drc_windows.rst
   * - ECO 1 at 850 MHz (imola_cqs_eco1), whole sign-off with --record
     - 102a3b5
     - sign-off PASS, frozen 20 cells added, 120 nets rerouted, every own check passing
     - +86.5 (sign-off)
     - 0
     - +8.6 (sign-off)
     - not read
     - 0 (deck and router)
     - 6,122 (sign-off cell area)
     - eco1.rst
   * - ECO 1 at 1 GHz (imola_cqs_1ghz_eco1), whole sign-off with --record
     - 102a3b5
     - sign-off PASS, frozen 20 cells added, 91 nets rerouted, every own check passing
     - +38.8 (sign-off)
     - 0
     - +14.6 (sign-off)
     - not read
     - 0 (deck and router)
     - 6,328 (sign-off cell area)
     - eco1.rst
   * - release 1.2 bars at all four levels, fresh clone, empty HOME, then make handoff-ecos
     - 9a63281
     - sign-off PASS at four levels, lock and record compared, every own check and hand-off check passing
     - +84.4, +38.8, +86.5, +38.8 (sign-off)
     - 0
     - +8.6, +14.6, +8.6, +14.6 (sign-off)
     - not read
     - 0 (deck and router)
     - as the record runs
     - release.rst
   * - revision attempt 1, class margins on global routes, both grades, sign-off timing group
     - d26b98f (working copy)
     - sign-off timing, hold fails
     - n/a
     - 0
     - -2.5, -2.5 (sign-off; 2 and 14 ends)
     - not read
     - not run
     - 1,194 and 1,415 hold cells
     - layout_revision.rst
   * - revision attempt 2, spare cells, routed hold pass to 3 ps
     - 413af68
     - sign-off timing, hold fails at 850 MHz
     - +77.2, +36.3 (sign-off)
     - 0
     - -0.8, +1.1 (sign-off)
     - not read
     - 0 (router)
     - 1,547 and 1,261 hold cells
     - layout_revision.rst
   * - revision attempt 3, routed margins from the measured gap
     - c6afd75
     - sign-off timing PASS at both grades
     - +77.2, +36.3 (sign-off)
     - 0
     - +1.7, +2.3 (sign-off)
     - not read
     - 0 (router)
     - 1,722 and 1,507 hold cells
     - layout_revision.rst
   * - revision, whole sign-off with --record, 850 MHz and its ECO
     - 47224ef
     - sign-off PASS (28 and 29 checks), every own check passing
     - +77.2 (sign-off)
     - 0
     - +1.7, +2.0 (sign-off)
     - not read
     - 0 (deck and router)
     - 5,991 (sign-off cell area)
     - layout_revision.rst
   * - revision at 1 GHz, own clock check fails (bank macros to scheduler 34.4 ps); trials of macro leaf cells
     - 47224ef, trials on 49735e5's parent
     - sign-off PASS, clock check FAIL; BUFx10 trial 22.9 ps
     - +36.3 (sign-off)
     - 0
     - +2.3 (sign-off)
     - not read
     - 0 (router)
     - n/a
     - layout_revision.rst
   * - revision, whole sign-off with --record, 1 GHz and its ECO
     - 49735e5
     - sign-off PASS (28 and 29 checks), every own check passing
     - +36.1 (sign-off)
     - 0
     - +4.1, +4.1 (sign-off)
     - not read
     - 0 (deck and router)
     - 5,972 (sign-off cell area)
     - layout_revision.rst
   * - ECO 2, first whole sign-off at 850 MHz (dead wiring cut back to the last piece)
     - 2fa6b20, working copy
     - sign-off FAIL: frozen (M1 vias, layers beyond M7), parasitics (4 nets open), hold, structure
     - +77.2 (sign-off)
     - 0
     - -3.5 (sign-off, drop register's scan path)
     - not read
     - not read
     - 5,993 (sign-off cell area)
     - eco2.rst
   * - ECO 2 at 850 MHz, wiring kept beyond 0.6 um of each moved pin
     - 9c0c7b4, working copy
     - sign-off FAIL: hold -0.9 ps, routing and drc (M4 width, minimum area at the cuts)
     - +77.2 (sign-off)
     - 0
     - -0.9 (sign-off)
     - not read
     - 2 (deck), 19 (router check)
     - 5,993 (sign-off cell area)
     - eco2.rst
   * - ECO 2, both grades, scan buffers, pin vias only, whole sign-off with --record
     - 2bdbdb6
     - sign-off PASS (29 checks each), every own check passing
     - +77.2, +36.1 (sign-off)
     - 0
     - +1.6, +4.1 (sign-off)
     - not read
     - 0 (deck and router)
     - 5,993 and 5,975 (sign-off cell area)
     - eco2.rst
   * - CI on a clean clone, quiet machine, empty HOME
     - 162b80f
     - CI passed in 1621 s, ECO 2 bench 552 s and mutants 619 s more: mutants left CI
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - README (Building and checking)
   * - ECO 2 views against ECO 1's, ports stated
     - 40cc931, views of 2bdbdb6
     - check-dropin PASS at both ECO 2 levels
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - eco2.rst (Views)
   * - DRC draws of the changed windows, ECO 2 seeds default and 2 to 4; ECO 1 seeds 10 to 12
     - 40cc931 to 1fd6425, record layouts
     - ECO 2: 13 of 21 and 20 of 28 reached; ECO 1: 33 of 37 and 16 of 17
     - not read
     - not read
     - not read
     - not read
     - 0 judged markers
     - not read
     - eco2.rst (Not checked)
   * - release 1.4, fresh clone, six levels with --release
     - 40cc931
     - SIGNOFF PASS at six levels, every own check passing, views of six levels
     - +77.2, +36.1, +77.2, +36.1, +77.2, +36.1 (record compared)
     - 0
     - +1.7, +4.1, +2.0, +4.1, +1.6, +4.1 (record compared)
     - not read
     - 0 judged
     - not read
     - release.rst (Release 1.4)

The first two rows come from the flow's own reports, the sign-off rows from the
sign-off command's report. The runs of the grid rework between its first and
last step are in grid.rst.
