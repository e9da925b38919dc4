# imola-cqs

imola-cqs is the NVMe-oF target completion and response scheduler of an RDMA
storage NIC. Back-end completions enter on the west edge and are held per host
queue in a 512-entry response buffer. A deficit round-robin scheduler over
2,048 queues, whose context sits in eight banks, grants queues that hold both a
response and a transport credit, and the capsule builder sends each response as
a 192-bit descriptor to the RDMA transport engine on the east edge. An AHB-Lite
port sets quanta and coalescing thresholds. The block is one flat level on
ASAP7 with the metal stack cut to M7 and 18 SRAM macros. It comes in two speed
grades of the same design, outline, pins and grid, 850 MHz (sign-off level
`imola_cqs`) and 1 GHz (`imola_cqs_1ghz`), and is hardened once and placed
twice on the NIC.

<img src="runs/routing.png" width="480" alt="routed layout">

The picture is the routed 850 MHz layout of the layout revision (47224ef),
from `make final-image`. `runs/spare_cells.png` marks the spare groups.

The specification, interface, verification plan and integration notes are in
`doc/` (reStructuredText, start at `doc/index.rst`). Run records are in `runs/`,
with one table of all runs in `runs/runs.rst`.

## Targets and results

The grade and ECO 1 columns are whole `--record` runs of the layout revision:
the 850 MHz levels at 47224ef and the 1 GHz levels at 49735e5
(runs/layout_revision.rst, runs/eco1.rst). The ECO 2 column is the whole
`--record` runs of both ECO 2 levels at 2bdbdb6 (runs/eco2.rst). "Sign-off" is the `signoff` command, "own" a project script
run by `make signoff` after it, and "estimate" a figure that rests on the
SRAMs' typical-only views. Release 1.2's figures are in runs/release.rst.

| target | limit | 850 MHz | 1 GHz | ECO 1, 850 MHz / 1 GHz | ECO 2, 850 MHz / 1 GHz | by |
|---|---|---|---|---|---|---|
| setup, both modes, SS/TT/FF, 5% OCV, 35 ps uncertainty | 0 | +77.2 ps (SS) | +36.1 ps (SS, `core_rst_n` to `cpl_ready`) | +77.2 ps / +36.1 ps | +77.2 / +36.1 ps | sign-off |
| hold, both modes, 8 ps uncertainty | 0 | +1.7 ps (FF) | +4.1 ps (FF) | +2.0 ps / +4.1 ps | +1.6 / +4.1 ps | sign-off |
| port budgets at both grades | as stated | met | met | met | met | sign-off |
| hold cells | half of release 1.1's (2,021 and 2,202), 60% of their area | 1,722, 103.3 um2 (31% of 330.5) | 1,568, 94.2 um2 (20% of 470.2) | the grade's | the grade's | own (`hold-classes`) |
| spare cells | no point over 15 um from a group | 68 groups, 748 cells, 12.4 um | the same sites | unchanged | 12 / 11 used, the rest tied | own (CI) |
| core insertion delay | 350 ps | 297.5 ps (SS) | 297.9 ps (SS) | 298.1 ps / 297.9 ps | 298.1 / 297.9 ps | own |
| core skew | 80 ps | 50.7 ps (SS), 47.2 (TT), 47.0 (FF) | 42.6 ps (SS), 39.2 (TT), 39.3 (FF) | 51.2 ps (SS) / 42.6 ps (SS) | 51.2 / 42.6 ps (SS) | own |
| bank macros to scheduler flops | 30 ps | 25.6 ps (SS) | 22.9 ps (SS) | 25.6 ps / 22.9 ps | 25.6 / 22.9 ps | own |
| SLVT share | 35% of cells | 4.54% | 12.00% | 4.54% / 12.00% | 4.54% / 12.00% | own |
| static IR drop, worst rail, SS | 3% | 2.41% (estimate) | 2.82% (estimate) | 2.41% / 2.82% | 2.41% / 2.82% | sign-off |
| grid tracks, same grid at both grades | 15% of M6, 25% of M7 | 14.04%, 24.58% | the same | the same | the same | own |
| shapes above M7 | none | none | none | none | none | sign-off |
| DRC (stock classes aside), LVS | clean | 0 markers in 71 windows, 216 of 352 over 12 draws; LVS passed | 0 markers in 71 windows, 214 of 352 over 12 draws; LVS passed | 0 markers in 71 windows; LVS passed | 0 markers in 71 windows; LVS passed | sign-off |
| sustained rate | 2.0 cycles per capsule | 1.741 | 1.763 | 1.741 / 1.763 | 1.741 / 1.763 | sign-off (bench) |
| die area, both grades | 34,320 um2 | 34,316 um2 (219.13 x 156.60 um) | the same | unchanged | unchanged | sign-off |
| placed instances | about 45,000 with taps and macros | 39,843, 748 of them spare cells | 40,159, 748 spare | 39,863 (20 added) / 40,179 (20 added) | 39,863 / 40,179 (none added) | sign-off |
| coverage, mutants | 90%; 85%, 70% in control | 99.8% and 99.0%; 90%, 75% | the same RTL | the patched RTL: the same | twice-patched RTL: 99.8%, 99.0%; 90%, 75% / 70% | sign-off |
| scan shift, four-state after reset | no mismatch, none unknown | 0 over 16 chains; 0 of 2,012 | the same | the same | the same | own |
| equivalence, RTL to final netlist | proved | proved | proved | proved (patched RTL) | proved (twice-patched RTL) | sign-off |
| power, workload at SS | reported | 122.6 mW (estimate) | 143.8 mW (estimate) | 122.5 mW / 143.7 mW | 122.5 / 143.7 mW | sign-off |
| ECO: cells moved, added, nets rerouted | 0, 80, 300 |  |  | 0, 20, 136 / 0, 20, 92 | 0, 0, 21 / 0, 0, 21 (limits 0, 0, 40; none removed or resized) | sign-off (frozen) |
| ECO views a drop-in for the grade's | abstract equal, models within 2 ps |  |  | abstract equal; 6 ports up to 5.5 ps and 1.3 fF, stated / abstract equal; 3 ports up to 7.9 ps, stated | abstract equal; AHB inputs up to 73.7 / 93.3 ps (VERSION bit), `cpl_data[95:64]` checks dropped / moved, stated | own (`check-dropin`) |
| abstract against release 1.1's | equal | equal | equal |  |  | own (`check-release-dropin`) |
| ECO 2: layers held (M1, V4 and above) | unchanged | | | | GDS changed on M2 to M4 and V1 to V3 only, in 21 / 28 windows | sign-off (frozen), own (GDS) |

## Releases

| release | commit | what changed | record |
|---|---|---|---|
| 1.0 | 79a4dce | the 850 MHz block from synthesis to GDS | runs/release.rst |
| 1.0.1 | 29a71b4 | views timed against the flat block, scan shift models | runs/release.rst |
| 1.1 | 7936a67 | the 1 GHz grade, V5 rows, fixed pin positions | runs/release.rst |
| 1.2 | 9a63281 | functional ECO 1 on both grades' routed databases | runs/eco1.rst, runs/release.rst |
| 1.3 | 967952b | layout revision: hold repair by class on the kit's hold cells, 68 spare groups, `tick_1us` buffer at its pin, ECO 1 made again | runs/layout_revision.rst, runs/release.rst |
| 1.4 | 40cc931 | functional ECO 2 as a metal-only change on both ECO 1 layouts (dword 2 accepted, `VERSION` 0x0001_0002) | runs/eco2.rst, runs/release.rst |

Each release was signed off by `make signoff SIGNOFF_ARGS=--release` on a fresh
clone with an empty `HOME` and build folder, except 1.0.1 (timing group and
views only). No tag marks a release. `make` builds the revision's layouts, so
the DEFs of releases 1.1 and 1.2 are rebuilt from their own commits. Release
1.4 passed the release bars at all six levels on a fresh clone of 40cc931
(levels run side by side as `signoff-level`), with the same DEFs as the record
runs, and the grades' and ECO levels' views passed in the same clone. No chip
layout used its views.

The RTL in `rtl/` is frozen at fc880aa. ECO 1 is `eco/rtl.patch`, and ECO 2
is `eco/rtl2.patch`, applied after it and made as a metal-only change on the
ECO 1 layouts (Specification, sections Functional ECO 1 and 2), released as
1.4.

## Open

- The ECO 2 models pass the drop-in check only with stated ports: the spare
  AO21 of the `VERSION` bit adds up to 73.7 / 93.3 ps of setup at the AHB
  inputs (Integration notes, Functional ECO 2); two 1 GHz ports untraced.
- The frozen check counts a new or removed V1 via on a cell pin as a change
  on M1, although its M1 plate lies inside the pin; the nets concerned are
  listed under `except`, and the GDS comparison shows M1 unchanged.
- DRC windows changed by ECO 2 reached by four draws: 13 of 21 (850 MHz)
  and 20 of 28 (1 GHz); of ECO 1's, 33 of 37 and 16 of 17 after 12 draws.
  The rest are listed in runs/eco2.rst.
- Hold at sign-off is +1.7 and +4.1 ps, on margins from the gap to
  sign-off; the 5 ps gap at SRAM inputs comes from the clock trunk's pricing
  and the flow's capacitance on short nets (runs/layout_revision.rst).
- The revision's models differ from release 1.1's at 550 of 552 ports. The
  1 GHz bank-to-scheduler skew rests on the macro leaf cell alone.
- Setup at the SRAM pins, power and static drop rest on typical-only SRAM
  views. No chip layout used the revised or ECO views.
- The testbench holds the SQ-head race to 16 cycles, clamped ages to 767 and
  the round-robin spread to 2, tighter than the Interface (27 or 35 cycles,
  768, 4 at the descriptor port); it does not time the counters or the age's
  tick window to the cycle.

## Building and checking

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`, for both grades: the flow through placement with its checks, the platform check on two bad cuts (`make check-platform-case`), equivalence of the placed netlist with the RTL, sign-off's lock and design checks, and the early sign-off run on the placed layout; for ECO 2 at 850 MHz: the four patches applied (each pair refused by a changed source), the ECO 2 bench failing on the ECO 1 RTL and the ECO 1 bench on the released RTL, equivalence of the twice-patched netlist, sign-off's design, bench and coverage checks on the twice-patched copy, and the early run on its synthesized netlist |
| `make signoff` | for each of the six levels, synthesis to GDS (for an ECO level, the edit of the routed database it starts from), the testbench, the whole sign-off run, then the project's own checks on the same layout |
| `make handoff-ecos` | the views of the four ECO levels with `make handoff`, and `make check-dropin` against the views of the level each starts from, with its bad inputs (`make check-dropin-case`) |
| `make final` | synthesis to GDS only (`build/LEVEL/flow/results/asap7/imola_cqs/base/6_final.gds`, `LEVEL` being `imola_cqs` by default, `imola_cqs_1ghz`, or an ECO level, `imola_cqs_eco1`, `imola_cqs_1ghz_eco1`, `imola_cqs_eco2` or `imola_cqs_1ghz_eco2`) |
| `make handoff` | the views for the chip in `build/LEVEL/handoff`, each model compared with the flat block in a top of two copies, and the views read against the sign-off timing of the same layout, which must have run first |
| `make handoff-grades` | the views of both levels, and their abstracts compared in size, pins and supply shapes (`make check-abstracts`, which must fail on an abstract with one strap cut short) |
| `make hold-gap` | the gap between the flow's hold at FF (global routes, or `GAP_STAGE=final`) and sign-off's, by class of endpoint, from which the hold margins are set |
| `make check-release-dropin` | the grade's abstract against an earlier release's (`RELEASE_VIEWS`, built by `make handoff` at that release's commit), and its model ports over 2 ps by interface |
| `make spare-image` | writes `runs/spare_cells.png`, the placed 850 MHz design with its spare groups marked (`make eco2-image` writes `runs/eco2_changed_area.png` for an ECO 2 level) |
| `make pin-positions` | writes `flow/pin_positions.txt` from the level's placed pins (`PIN_POSITIONS=` lets the pin placer choose instead) |
| `make hold-classes` | the hold cells of the final layout (or of the folder `HOLD_RESULTS`) by the class of the endpoint that each chain serves, with area, chain lengths and their share of the logic's workload power at SS, from the activity and parasitics of a sign-off run (`HOLD_SIGNOFF`); `make hold-classes-case` sees it fail on activity of another scope and on a cut hold chain |
| `make path-classes` | the worst setup slack of each path class of the 1 GHz plan at SS, from both levels' sign-off runs |
| `make drc-draws` | sign-off's DRC check alone over 41 draws of windows (`DRC_SEEDS`), each in its own folder, and the count of distinct windows checked with what the undrawn ones hold and the markers by rule; a draw with judged markers is counted and fails the count (needs the klayout Python module, `PYTHON_EXE`) |
| `make eco-changed-windows`, `make eco-changed-windows-case` | for an ECO level, every DRC window in which a shape or label of the ECO GDS differs from its grade's GDS, by layer, and which of them the drc draws in `ECO_DRAWS` reached, with their markers (`make eco-drc-draws` makes the draws); the case target runs the comparison on inputs made from the ECO layout |
| `make chip-trial`, `make chip-checks` | a trial top of two 1 GHz copies laid out from their views in `build/chip`, and its checks (`make chip-checks-case` runs each on its bad input) |
| `make bench` | the testbench runs of `design.json` in the simulator |
| `make model` | the Murphi models of `model/` |
| `make own-checks`, `make own-checks-selftest` | the project's own checks on the final layout, and each of them on a bad input |

CI runs `make ci`, which stops the layout at placement, so the whole
sign-off, the own checks on the final layout, the views, the DRC draws, the
chip trial and the Murphi models run outside it. The function checks run at
850 MHz only. The bench and coverage run on the ECO 2 copy alone, the block's
latest function; the released and ECO 1 benches, coverage and all mutants run
in `make signoff`. With mutants in, a clean clone of 162b80f took 27 min on a
quiet machine, over the 20 minutes CI aims at. No ECO layout is built in CI.

`build/` holds every result and can be deleted, and `make` rebuilds it from the
committed files. The layout runs at 8 threads (`FLOW_THREADS`), and a run
repeats exactly at a fixed thread count.

## Tools

The sign-off command `signoff` is required, and only its SIGNOFF PASS signs the
block off. Synthesis, the layout, the simulator and the equivalence check run
on the tools listed in `tools/README.rst`, which also gives their versions and
which tool runs each step. OpenROAD-flow-scripts is read from
`/opt/orfs/flow` (`FLOW_HOME`), and OpenROAD, KLayout, Verilator, Tcl and
Python 3 must be on the path. `make model` also needs rumur.
