# imola-cqs

imola-cqs is the NVMe-oF target completion and response scheduler of an RDMA
storage NIC. Back-end completions enter on the west edge and are held per host
queue in a 512-entry response buffer. A deficit round-robin scheduler over
2,048 queues, whose context sits in eight banks, grants queues that hold both a
response and a transport credit, and the capsule builder sends each response as
a 192-bit descriptor to the RDMA transport engine on the east edge. An AHB-Lite
port sets quanta and coalescing thresholds. The block is built on ASAP7 with the
metal stack cut to M7, with 18 SRAM macros, in two speed grades of the same
design, outline, pins and grid: 850 MHz (sign-off level `imola_cqs`) and 1 GHz
(`imola_cqs_1ghz`). It is hardened once and placed twice on the NIC.

<img src="runs/routing.png" width="480" alt="routed layout">

The specification, interface, verification plan and integration notes are in
`doc/` (reStructuredText, start at `doc/index.rst`). Run records are in `runs/`,
with one table of all runs in `runs/runs.rst`.

## Release 1.1

The 1 GHz speed grade is a second sign-off level of the same design
(Specification, section Speed grades), built from the same scripts in
`build/LEVEL`, with the same outline, pins and grid as the 850 MHz grade.

Release 1.1 is commit 7936a67. On a fresh clone of it, with an empty `HOME`
and an empty build folder, `make signoff SIGNOFF_ARGS=--release && make
handoff-grades` gave **SIGNOFF PASS** at both levels (29 checks each, lock and
record compared), every project check passed on both layouts, both grades'
views passed every comparison with the flat block and every reading, and the
two abstracts are alike in size, 554 pins and 75 M7 supply shapes, in 53
minutes (runs/release.rst, section Release 1.1). An earlier release-bar run of
98ac0cd and its hand-off at 84a831e gave the same layouts and results.
After the release, the abstract was changed to leave the M7 supply straps open
(2040dc8); a fresh clone of 788a387 rebuilt the same layouts, passed sign-off's
timing group at both levels and `make handoff-grades` (runs/release.rst,
section Views after release 1.1). That hand-off is not named a release.

What changed against release 1.0.1, for both grades:

- The constraints take the core period from the level (1,176 or 1,000 ps),
  with the crossing bounds, the tick and the scan port budgets following it;
  the port budgets and the 200 ps `core_rst_n` budget are the same at both
  grades. The core of 214.812 x 152.28 um is fixed for both.
- Every single V5 cut of the grid's via stacks is a row of three or five cuts,
  which took static drop from 3.02% to 2.82% (VSS) at 1 GHz and from 2.57% to
  2.41% at 850 MHz, with the straps, shares and bump feed points unchanged.
- Every signal pin of both grades is fixed at one committed list of positions
  (`flow/pin_positions.txt`, written from the 850 MHz placement), which the
  floorplan check compares port by port.
- The 1 GHz grade repairs hold to 20 ps and puts BUFx6f leaf buffers at the
  macro clock pins (runs/grade_1ghz.rst, with the path classes of the placed
  trial and every attempt). The review of the grade's budgets has its five
  findings and their runs in doc/design_review.rst (rows 28 to 32).
- The views time the inputs of a gate that carry one signal one by one, as
  sign-off does, and the exceptions of the comparison with the flat block name
  their grade. At 1 GHz the `tick_1us` model reads up to 7 ps more hold slack
  than the block, a limit of a lumped Liberty pin on a 12 fF port net; the
  Integration notes give the margin that the chip must leave on that port
  (runs/handoff.rst, section The 1 GHz grade).

Open: at 1 GHz the clock tree regrouped with the new pins, and its skew
figures (25.5 ps, bank macros to scheduler 8.8 ps) moved by up to 12 ps
between earlier tree variants, so they are not margins; the `tick_1us` port
buffer is not beside its pin; DRC beyond sign-off's 71 windows was drawn on
the 850 MHz layout only (273 of 352 windows over 35 draws of c3ae32f's layout,
no judged marker, runs/drc_windows.rst). A trial top of two 1 GHz copies (`make chip-trial`, run
record Chip trial) routed from the abstract and the SS and FF models with every
copy interface within its budget. It found that release 1.1's abstract
obstructs the copies' own M7 supply straps, so that the router marks each M7
connection to them as a short. Main (2040dc8) leaves the straps open in the
abstract and checks the openings on the GDS; the columns between the straps'
ends and the outline stay obstructed, so a chip on the cut stack opens the
free ones itself, as the trial does.

## Release 1.0.1

Release 1.0.1 is commit 29a71b4. It changes the hand-off views, the
notes and the records, and keeps the layout of release 1.0: the 850 MHz level
rebuilds the same final DEF (sha256 59c7cc55...). What changed:

- Each timing model (SS, TT, FF) is timed against the flat block, netlist and
  SPEF of the same layout, in a top of two copies under one set of top
  constraints. Every interface, direction and check is within 5 ps of the flat
  block, or within the bound of an exception stated in the Integration notes
  (section Models against the flat block). The model writer's missing arcs
  from output pins had left the credit and SQ-head inputs up to 16.7 ps
  optimistic, and the models are now raised to the block's own checks.
- Scan shift has timing models at SS and FF, read in the same top.
- The Integration notes say how sign-off refers the port budgets (the
  reference register's derated arrival) with the figures per interface, and
  which view the chip reads in which mode. The `core_rst_n` and descriptor
  hold gaps of release 1.0's reading are traced in runs/handoff.rst.
- DRC coverage: 41 draws of the drc check alone on the release layout checked
  278 of the die's 352 windows, with no marker in a rule that stock blocks
  keep. Of the 74 windows never drawn, 47 lie wholly over macros (black boxes
  in the GDS), 11 on macro edges, 5 hold standard cells and 11 only the grid,
  taps, decaps and fill. The draws were stopped by time, four draws in a row
  having added nothing, not by a run of five. runs/drc_windows.rst keeps these
  figures in its section Release 1.0 and lists the undrawn windows of the
  layout on main.
- The placed size is stated in sign-off's terms beside the plan's corrected
  figure (runs/sizing.rst).

On a fresh clone of 29a71b4 with an empty `HOME` and an empty build folder,
`make final`, sign-off's timing group and `make handoff` rebuilt the release
1.0 layout (same final DEF), and every comparison and reading of the views
passed, with both bad-input cases caught (runs/release.rst, section Release
1.0.1). The whole sign-off command was not run again, since the layout is
release 1.0's.

The second sign-off level, `imola_cqs_1ghz`, was built beside the 850 MHz level
and is not part of this release. The 850 MHz layout changed after it (V5 rows,
fixed pins), so release 1.1 carries both grades.

## Release 1.0

Release 1.0 is commit 79a4dce. `make signoff SIGNOFF_ARGS=--release` on a
fresh clone of that commit, with an empty `HOME` and an empty build folder,
rebuilt the block from synthesis to GDS and gave **SIGNOFF PASS** with the
release bars: 28 checks passed, the recorded figures compared (19 of 19), both
modes at SS, TT and FF, and every project check passed on the same layout
(runs/release.rst). No tag marks it in the repository; the commit names it.

What was run and what was not:

- Not applicable in that run: the lock (the clone stands outside the project's
  folder, so no locked copy is found; it was compared in the whole runs of the
  project's checkout), faults, frozen database, rebuilt views, antenna rules
  (none in the kit) and hierarchy levels (the block is flat).
- LVS traces the GDS to the cells' pins, because the kit has no LVS deck.
- Setup at the SRAM pins, power and static IR drop rest on the SRAMs'
  typical-only views and the macro power of the Specification, so they are
  estimates.
- The static drop is judged with the bump plan of the Integration notes,
  section Power and bumps, and holds for that plan only.
- No chip-level layout has used the hand-off views. They were compared with
  the flat block in a top of two copies without a clock tree of its own
  (runs/handoff.rst).

Still open:

- Sign-off counts 40,923 placed cells (every standard cell but taps, fill and
  decap). With 4,876 tap cells and the 18 macros the layout holds 45,817
  instances, against the plan's corrected figure of about 45,000
  (runs/sizing.rst).
- Eight mutants survive, five of them argued to change nothing at the ports and
  three timing only (doc/verification.rst, section Mutants). Control logic
  stands at 75%, one mutant above its 70% bar.
- The stream inputs read 6 to 12 ps more setup slack in the models than at
  sign-off and the scan outputs 14 ps less; neither is traced path by path.
- 74 of the 352 DRC windows have not been drawn on the release layout.

## Targets and results

Both columns are the whole `--record` runs of commit c3ae32f (final DEFs
sha256 bde316e7... at 850 MHz and 9f6abf2a... at 1 GHz), unless another run is
named. The release-bar runs of 98ac0cd and of 7936a67 (release 1.1) rebuilt both layouts with the same DEFs
and figures. The 850 MHz figures are also those of the run of c70b3af, whose
layout differs only in its pins being placed rather than fixed. "Sign-off" is
the `signoff` command, "own" is a project script run by `make signoff` after
it, and "estimate" marks a figure that rests on the SRAMs' typical-only views.
Release 1.0's figures are in runs/release.rst.

| target | limit | 850 MHz | 1 GHz | by |
|---|---|---|---|---|
| setup, both modes, SS/TT/FF, 5% OCV, 35 ps uncertainty | 0 | +84.4 ps (func, SS) | +38.8 ps (func, SS; `core_rst_n` to `cpl_ready`) | sign-off |
| hold, both modes, 8 ps uncertainty | 0 | +8.6 ps (FF) | +14.6 ps (FF) | sign-off |
| port budgets (completions 620 ps, SQ-head 530, credits 450, descriptors 420, AHB 1.1 ns) | as stated at both grades | met, port skew 18.3 ps | met, port skew 14.3 ps | sign-off |
| core insertion delay | 350 ps | 286.1 ps (SS) | 306.5 ps (SS) | own |
| core skew over registers and macro clock pins | 80 ps | 37.7 ps (SS), 30.6 (TT), 32.4 (FF) | 25.5 ps (SS), 24.8 (TT), 27.6 (FF) | own |
| bank macros to scheduler flops (plan) | 30 ps | 24.2 ps (SS) | 8.8 ps (SS) | own |
| SLVT share | 35% of cells | 4.07% | 11.55% | own |
| static IR drop per rail, SS, own power | 3% | VDD 2.29%, VSS 2.41% (estimate) | VDD 2.68%, VSS 2.83% (estimate) | sign-off |
| grid tracks, the same grid at both grades | 15% of M6, 25% of M7 | 14.04% (and 0.12% trunk), 24.58% | the same, 14.04% and 24.58% | own |
| shapes above M7 | none | none | none | sign-off |
| DRC (stock classes aside), LVS | clean | 0 markers in 71 windows; LVS passed | 0 markers in 71 windows; LVS passed | sign-off |
| sustained rate | 2.0 cycles per capsule | 1.741 | 1.763 | sign-off (bench) |
| idle completion to descriptor | 14 cycles | 11, held by a bench assertion in every run | the same bench | bench |
| die area (outline goal), both grades | 34,320 um2 | 34,316 um2 (219.13 x 156.60 um) | 34,316 um2, the same outline | sign-off |
| placed instances | about 45,000 with taps and macros | 40,819 placed cells as sign-off counts them | 43,916 placed cells | sign-off |
| coverage | 90% of lines and branches | 99.8% and 99.0% | the same RTL and bench | sign-off |
| mutants caught | 85%, 70% in control logic | 90%, 75% | 90%, 75% | sign-off |
| scan shift through every chain | no mismatch | 0 over 16 chains | 0 over 16 chains | own |
| control outputs after reset, four-state | none unknown | 0 of 2,012 samples | 0 of 2,012 samples | own |
| equivalence, RTL to final netlist | proved | proved | proved | sign-off |
| power, workload at SS | reported | 122.7 mW, 111.8 mW of it macros (estimate) | 144.4 mW, 131.0 mW of it macros (estimate) | sign-off |

## Building and checking

| command | what it does |
|---|---|
| `make ci` | the test command, for both levels: the flow through placement with its checks, the platform check on two bad cuts (`make check-platform-case`), equivalence of the placed netlist with the RTL, sign-off's lock, design, bench, coverage and mutants checks, and the early sign-off run on the placed layout; the function checks run at 850 MHz only. `.ci/run` calls it. |
| `make signoff` | for each level, synthesis to GDS, the testbench, the whole sign-off run, then the project's own checks on the same layout |
| `make final` | synthesis to GDS only (`build/LEVEL/flow/results/asap7/imola_cqs/base/6_final.gds`, `LEVEL` being `imola_cqs` by default or `imola_cqs_1ghz`) |
| `make handoff` | the views for the chip in `build/LEVEL/handoff` (see the Integration notes), each model compared with the flat block in a top of two copies, and the views read against the sign-off timing of the same layout, which must have run first |
| `make handoff-grades` | the views of both levels, and their abstracts compared in size, pins and supply shapes (`make check-abstracts`, which must fail on an abstract with one strap cut short) |
| `make pin-positions` | writes `flow/pin_positions.txt` from the level's placed pins; the committed list came from the 850 MHz placement with the pin placer choosing inside each side's region (`PIN_POSITIONS=` builds that way) |
| `make path-classes` | the worst setup slack of each path class of the 1 GHz plan at SS, from both levels' sign-off runs |
| `make drc-draws` | sign-off's DRC check alone over 41 draws of windows (`DRC_SEEDS`), each in its own folder, and the count of distinct windows checked with what the undrawn ones hold and the markers by rule; a draw with judged markers is counted and fails the count (needs the klayout Python module, `PYTHON_EXE`) |
| `make eco-changed-windows`, `make eco-changed-windows-case` | for an ECO level, every DRC window in which a shape or label of the ECO GDS differs from its grade's GDS, by layer, and which of them the drc draws in `ECO_DRAWS` reached, with their markers (`make eco-drc-draws` makes the draws); the case target runs the comparison on ten inputs made from the ECO layout |
| `make chip-trial`, `make chip-checks` | a trial top of two 1 GHz copies laid out from their hand-off views to detailed route in `build/chip`, and its checks (`make chip-checks-case` runs each on its bad input); outside CI, see the run record Chip trial |
| `make bench` | the testbench runs of `design.json` in the simulator |
| `make model` | the Murphi models of `model/` (outside CI) |
| `make own-checks`, `make own-checks-selftest` | the project's own checks on the final layout, and each of them on a bad input |

`build/` holds every result and can be deleted; `make` rebuilds it from the
committed files. The layout runs at 8 threads (`FLOW_THREADS`), and a run
repeats exactly at a fixed thread count.

The block is one flat level, so flat timing across a hierarchy does not arise.

## Tools

The sign-off command `signoff` is required: only its SIGNOFF PASS signs the
block off. Synthesis, the layout, the simulator and the equivalence check run
on the tools listed in `tools/README.rst`, which also gives their versions and
which tool runs each step. OpenROAD-flow-scripts is read from
`/opt/orfs/flow` (`FLOW_HOME`), and OpenROAD, KLayout, Verilator, Tcl and
Python 3 must be on the path. `make model` also needs rumur.

## RTL freeze

The RTL is frozen at commit fc880aa (merged by c1156a8), the last change to `rtl/` (simulation
assertions in the scheduler, outside synthesis). From here on an RTL change
needs a reason from a report, a review or a failing test, named in its commit.

| figure | value | run |
|---|---|---|
| synthesized cells and cell area | 32,590 cells of 4,783 um2 with 7,445 registers, and 18 macros of 11,180 um2 | `make synth`, `build/synth/counts.rpt` |
| core at 52% utilization | 214.81 x 152.28 um (32,712 um2) | sign-off, commit 79a4dce |
| die | 219.13 x 156.60 um (34,316 um2) | sign-off, commit 79a4dce |
| placed cells, without fill, decap and tap | 40,923 | sign-off, commit 79a4dce |
