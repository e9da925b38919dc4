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

The picture is the routed 850 MHz layout of the whole `--record` run of
c70b3af, with V5 rows in the grid and the pins placed by the pin placer rather
than fixed.

The specification, interface, verification plan and integration notes are in
`doc/` (reStructuredText, start at `doc/index.rst`). Run records are in `runs/`,
with one table of all runs in `runs/runs.rst`.

## Targets and results

The 850 MHz and 1 GHz columns are the whole `--record` runs of commit c3ae32f
(final DEFs sha256 bde316e7... at 850 MHz and 9f6abf2a... at 1 GHz), unless
another run is named. The release-bar runs of 98ac0cd and of 7936a67 (release
1.1) rebuilt both layouts with the same DEFs and figures. The 850 MHz figures
are also those of the run of c70b3af, whose layout differs only in its pins
being placed rather than fixed. "Sign-off" is
the `signoff` command, "own" is a project script run by `make signoff` after
it, and "estimate" marks a figure that rests on the SRAMs' typical-only views.
Release 1.0's figures are in runs/release.rst. The ECO 1 columns are the
whole `--record` runs of commit 102a3b5 on the ECO layouts made from those
DEFs (final DEFs a0f8d5eb... and 781a6bc7..., runs/eco1.rst).

| target | limit | 850 MHz | 1 GHz | 850 MHz, ECO 1 (`imola_cqs_eco1`) | 1 GHz, ECO 1 (`imola_cqs_1ghz_eco1`) | by |
|---|---|---|---|---|---|---|
| setup, both modes, SS/TT/FF, 5% OCV, 35 ps uncertainty | 0 | +84.4 ps (func, SS) | +38.8 ps (func, SS; `core_rst_n` to `cpl_ready`) | +86.5 ps (func, SS; same path) | +38.8 ps (func, SS; `core_rst_n` to `cpl_ready`) | sign-off |
| hold, both modes, 8 ps uncertainty | 0 | +8.6 ps (FF) | +14.6 ps (FF) | +8.6 ps (FF) | +14.6 ps (FF) | sign-off |
| port budgets (completions 620 ps, SQ-head 530, credits 450, descriptors 420, AHB 1.1 ns) | as stated at both grades | met, port skew 18.3 ps | met, port skew 14.3 ps | met, port skew 18.3 ps | met, port skew 14.5 ps | sign-off |
| core insertion delay | 350 ps | 286.1 ps (SS) | 306.5 ps (SS) | 286.1 ps (SS) | 306.7 ps (SS) | own |
| core skew over registers and macro clock pins | 80 ps | 37.7 ps (SS), 30.6 (TT), 32.4 (FF) | 25.5 ps (SS), 24.8 (TT), 27.6 (FF) | 37.6 ps (SS), 30.6 (TT), 32.4 (FF) | 25.7 ps (SS), 24.8 (TT), 27.6 (FF) | own |
| bank macros to scheduler flops (plan) | 30 ps | 24.2 ps (SS) | 8.8 ps (SS) | 24.3 ps (SS) | 9.0 ps (SS) | own |
| SLVT share | 35% of cells | 4.07% | 11.55% | 4.07% | 11.54% | own |
| static IR drop per rail, SS, own power | 3% | VDD 2.29%, VSS 2.41% (estimate) | VDD 2.68%, VSS 2.83% (estimate) | VDD 2.29%, VSS 2.41% (estimate) | VDD 2.68%, VSS 2.83% (estimate) | sign-off |
| grid tracks, the same grid at both grades | 15% of M6, 25% of M7 | 14.04% (and 0.12% trunk), 24.58% | the same, 14.04% and 24.58% | 14.04%, 24.58%, unchanged | 14.04%, 24.58%, unchanged | own |
| shapes above M7 | none | none | none | none | none | sign-off |
| DRC (stock classes aside), LVS | clean | 0 markers in 71 windows; LVS passed | 0 markers in 71 windows; LVS passed | 0 judged markers in 13 draws, 32 of 33 changed windows reached; LVS passed | 0 judged markers in 13 draws, 30 of 32 changed windows reached; LVS passed | sign-off |
| sustained rate | 2.0 cycles per capsule | 1.741 | 1.763 | 1.741 | 1.763 | sign-off (bench) |
| idle completion to descriptor | 14 cycles | 11, held by a bench assertion in every run | the same bench | the patched bench, every run | the same bench | bench |
| die area (outline goal), both grades | 34,320 um2 | 34,316 um2 (219.13 x 156.60 um) | 34,316 um2, the same outline | 34,316 um2, unchanged | 34,316 um2, unchanged | sign-off |
| placed instances | about 45,000 with taps and macros | 40,819 placed cells as sign-off counts them | 43,916 placed cells | 40,839 (20 added) | 43,936 (20 added) | sign-off |
| coverage | 90% of lines and branches | 99.8% and 99.0% | the same RTL and bench | 99.8% and 99.0% (patched RTL and bench) | the same RTL and bench | sign-off |
| mutants caught | 85%, 70% in control logic | 90%, 75% | 90%, 75% | 90%, 75% (patched RTL and bench) | the same | sign-off |
| scan shift through every chain | no mismatch | 0 over 16 chains | 0 over 16 chains | 0 over 16 chains | 0 over 16 chains | own |
| control outputs after reset, four-state | none unknown | 0 of 2,012 samples | 0 of 2,012 samples | 0 of 2,012 samples | 0 of 2,012 samples | own |
| equivalence, RTL to final netlist | proved | proved | proved | proved against the patched RTL | proved against the patched RTL | sign-off |
| power, workload at SS | reported | 122.7 mW, 111.8 mW of it macros (estimate) | 144.4 mW, 131.0 mW of it macros (estimate) | 122.6 mW, 111.8 mW of it macros (estimate) | 144.3 mW, 131.0 mW of it macros (estimate) | sign-off |
| ECO: start cells moved or removed | 0 | | | 0 | 0 | sign-off (frozen) |
| ECO: cells added | 80 | | | 20 | 20 | sign-off (frozen) |
| ECO: nets rerouted | 300 | | | 120 | 91 | sign-off (frozen) |
| ECO: ports, pins, pin order, outline, placement, clock tree | unchanged | | | unchanged | unchanged | sign-off (frozen) |
| ECO: views a drop-in for the grade's | abstract equal, models within 2 ps | | | abstract equal; 7 descriptor outputs up to 8.6 ps later at SS, stated | abstract equal; 7 descriptor outputs up to 6.1 ps later at SS, stated | own (`check-dropin`) |

## Releases

| release | commit | what changed | record |
|---|---|---|---|
| 1.0 | 79a4dce | first release, the 850 MHz block from synthesis to GDS, signed off with the release bars | runs/release.rst |
| 1.0.1 | 29a71b4 | hand-off views timed against the flat block, scan shift models and notes, on the layout of 1.0 | runs/release.rst |
| 1.1 | 7936a67 | the 1 GHz grade beside the 850 MHz grade, V5 rows in the grid, every signal pin at one committed position, views that time a gate's inputs on one signal one by one and exceptions by grade | runs/release.rst |
| 1.2 | 9a63281 | functional ECO 1, error completions solicited at once, as an ECO on both grades' routed databases (levels `imola_cqs_eco1`, `imola_cqs_1ghz_eco1`), with views shown to be drop-ins | runs/eco1.rst, runs/release.rst |

Each release was signed off by `make signoff SIGNOFF_ARGS=--release` on a fresh
clone with an empty `HOME` and an empty build folder, except 1.0.1, which kept
the layout of 1.0 and ran sign-off's timing group and the views again. No tag
marks a release, and its commit names it. After release 1.1 the abstract leaves
the M7 supply straps open (2040dc8), and a fresh clone of 788a387 rebuilt both
layouts and passed `make handoff-grades`. That hand-off is not named a release.
Release 1.2 was signed off at all four levels by the release bars on a fresh
clone of 9a63281, which rebuilt the same four DEFs, and `make handoff-ecos`
then passed in the same clone (1 h 57 min in all). The base grades' hand-off
was not run again for it.

The RTL in `rtl/` is frozen at fc880aa (runs/release.rst, section RTL freeze).
Release 1.2 leaves it as released and carries its change as `eco/rtl.patch`
(Specification, section Functional ECO 1).

## Open

- At 1 GHz the clock tree regrouped with the fixed pins, and earlier tree
  variants moved its skew figures (25.5 ps, bank macros to scheduler 8.8 ps)
  by up to 12 ps, so they are not margins.
- The `tick_1us` port buffer is not beside its pin, and at 1 GHz the port's
  model reads up to 7 ps more hold slack than the block. The Integration notes
  give the margin that the chip must leave.
- DRC beyond sign-off's 71 windows was drawn on the 850 MHz layout only (273 of
  352 windows over 35 draws of c3ae32f's layout, no judged marker,
  runs/drc_windows.rst).
- The abstract keeps the columns between the M7 straps' ends and the outline
  obstructed, so a chip on the cut stack opens the free ones itself, as the
  chip trial does.
- Setup at the SRAM pins, power and static drop rest on the SRAMs'
  typical-only views, and LVS traces the GDS to the cells' pins, because the
  kit has no LVS deck.
- Three windows with changed shapes of the ECO layouts were reached by no
  DRC draw (c16r06 at 850 MHz, c12r07 and c12r09 at 1 GHz, runs/eco1.rst).
- ECO 1 moves the clock-to-output of seven descriptor outputs of each grade
  by more than 2 ps against the grade's models (Integration notes, section
  ECO 1 against its grades). Only one of them was traced to its cause.

## Building and checking

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`, for both grades: the flow through placement with its checks, the platform check on two bad cuts (`make check-platform-case`), equivalence of the placed netlist with the RTL, sign-off's lock and design checks, and the early sign-off run on the placed layout; for ECO 1 at 850 MHz: both patches applied (and refused by a changed source), the patched bench failing on the released RTL, equivalence of the patched netlist, sign-off's design, bench, coverage and mutants checks on the patched copy, and the early run on its synthesized netlist |
| `make signoff` | for each of the four levels, synthesis to GDS (for an ECO level, the edit of its grade's routed database), the testbench, the whole sign-off run, then the project's own checks on the same layout |
| `make handoff-ecos` | the views of both ECO levels with `make handoff`, and `make check-dropin` against the grade's views with its bad inputs (`make check-dropin-case`) |
| `make final` | synthesis to GDS only (`build/LEVEL/flow/results/asap7/imola_cqs/base/6_final.gds`, `LEVEL` being `imola_cqs` by default, `imola_cqs_1ghz`, or an ECO level, `imola_cqs_eco1` or `imola_cqs_1ghz_eco1`) |
| `make handoff` | the views for the chip in `build/LEVEL/handoff`, each model compared with the flat block in a top of two copies, and the views read against the sign-off timing of the same layout, which must have run first |
| `make handoff-grades` | the views of both levels, and their abstracts compared in size, pins and supply shapes (`make check-abstracts`, which must fail on an abstract with one strap cut short) |
| `make spare-image` | writes `runs/spare_cells.png`, the placed 850 MHz design with its spare groups marked |
| `make pin-positions` | writes `flow/pin_positions.txt` from the level's placed pins (`PIN_POSITIONS=` lets the pin placer choose instead) |
| `make hold-classes` | the hold cells of the final layout (or of the folder `HOLD_RESULTS`) by the class of the endpoint that each chain serves, with area, chain lengths and their share of the logic's workload power at SS, from the activity and parasitics of a sign-off run (`HOLD_SIGNOFF`); `make hold-classes-case` sees it fail on activity of another scope and on a cut hold chain |
| `make path-classes` | the worst setup slack of each path class of the 1 GHz plan at SS, from both levels' sign-off runs |
| `make drc-draws` | sign-off's DRC check alone over 41 draws of windows (`DRC_SEEDS`), each in its own folder, and the count of distinct windows checked with what the undrawn ones hold and the markers by rule; a draw with judged markers is counted and fails the count (needs the klayout Python module, `PYTHON_EXE`) |
| `make eco-changed-windows`, `make eco-changed-windows-case` | for an ECO level, every DRC window in which a shape or label of the ECO GDS differs from its grade's GDS, by layer, and which of them the drc draws in `ECO_DRAWS` reached, with their markers (`make eco-drc-draws` makes the draws); the case target runs the comparison on inputs made from the ECO layout |
| `make chip-trial`, `make chip-checks` | a trial top of two 1 GHz copies laid out from their views in `build/chip`, and its checks (`make chip-checks-case` runs each on its bad input) |
| `make bench` | the testbench runs of `design.json` in the simulator |
| `make model` | the Murphi models of `model/` |
| `make own-checks`, `make own-checks-selftest` | the project's own checks on the final layout, and each of them on a bad input |

CI runs `make ci`, which leaves some checks out. It stops the layout at
placement, so the whole sign-off command, the project's own checks on the
final layout, the views, the DRC draws and the chip trial run outside it, and
so do the Murphi models (`make model`). The function checks run at 850 MHz
only, since both grades share the RTL and the testbench. The bench, coverage
and mutants run on the ECO 1 copy alone, since the released RTL and testbench
are locked and running them on both took CI to 21 min 29 s. The released
bench, coverage and mutants run in `make signoff`. No ECO layout is built in
CI.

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
