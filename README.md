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

## Release 1.1 (not made)

The 1 GHz speed grade is a second sign-off level of the same design
(Specification, section Speed grades), built from the same scripts in
`build/LEVEL`. Its candidate, commit 9503e5e, passes the release bars but not
the hand-off, so release 1.1 is not made.

- `make signoff SIGNOFF_ARGS=--release` on a fresh clone of 9503e5e, with an
  empty `HOME` and an empty build folder, gave **SIGNOFF PASS** at both levels
  (29 checks each, lock and record compared) and every project check passed
  on both layouts (runs/release.rst, section Release 1.1 candidate).
- The abstracts of the two grades differ in 267 of 554 pin positions, because
  the pin placer chooses positions inside each side's region from each
  grade's placement. The chip floorplan needs the same pins at both grades,
  so this is open, and its fix (one committed set of pin positions for both)
  needs both levels signed off again.
- The 1 GHz views fail six comparisons with the flat block, by 5.2 to 8.2 ps,
  not yet explained. The 850 MHz views of the same candidate pass, with the
  bound for `core_rst_n` setup raised to 13 ps (model pessimistic, commit
  649a1ad).

What changed on the way, for both grades:

- The constraints take the core period from the level (1,176 or 1,000 ps),
  with the crossing bounds, the tick and the scan port budgets following it;
  the port budgets and the 200 ps `core_rst_n` budget are the same at both
  grades. The core of 214.812 x 152.28 um is fixed for both.
- Every single V5 cut of the grid's via stacks is a row of three or five cuts,
  which took static drop from 3.02% to 2.82% (VSS) at 1 GHz and from 2.57% to
  2.41% at 850 MHz, with the straps, shares and bump feed points unchanged.
  The 850 MHz layout on main therefore differs from release 1.0's; release
  1.0.1 stays the signed-off 850 MHz hand-off.
- The 1 GHz grade repairs hold to 20 ps and puts BUFx6f leaf buffers at the
  macro clock pins (runs/grade_1ghz.rst, with the path classes of the placed
  trial and every attempt). The review of the grade's budgets has its five
  findings and their runs in doc/design_review.rst (rows 28 to 32).

Also open: at 1 GHz setup keeps 12.3 ps on the ingress clock-gate enables and
the bank to scheduler skew (23.2 ps against 30) moved by 12 ps between tree
variants; DRC beyond sign-off's 71 windows was drawn on the 850 MHz layouts
only (273 of 352 windows over 35 draws of c3ae32f's layout, no judged marker,
runs/drc_windows.rst); no chip-level layout has used either grade's views.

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

The second sign-off level, `imola_cqs_1ghz`, is built beside the 850 MHz level
from the same scripts (Specification, section Speed grades) and is not part of
this release.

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

The 850 MHz column is the whole `--record` run of commit c70b3af (the layout
that later commits rebuild unchanged, final DEF sha256 470688c8...), the 1 GHz
column the whole `--record` run of commit 800fe48 (final DEF a869bdb0...),
unless another run is named; the release-bar run of the release 1.1 candidate 9503e5e rebuilt both layouts with the same DEFs and figures. "Sign-off" is the `signoff` command, "own"
is a project script run by `make signoff` after it, and "estimate" marks a
figure that rests on the SRAMs' typical-only views. Release 1.0's figures are
in runs/release.rst.

| target | limit | 850 MHz | 1 GHz | by |
|---|---|---|---|---|
| setup, both modes, SS/TT/FF, 5% OCV, 35 ps uncertainty | 0 | +84.4 ps (func, SS) | +12.3 ps (func, SS; ingress clock-gate enables) | sign-off |
| hold, both modes, 8 ps uncertainty | 0 | +8.6 ps (FF) | +14.2 ps (FF) | sign-off |
| port budgets (completions 620 ps, SQ-head 530, credits 450, descriptors 420, AHB 1.1 ns) | as stated at both grades | met, port skew 18.3 ps | met, port skew 22.1 ps | sign-off |
| core insertion delay | 350 ps | 286.1 ps (SS) | 312.3 ps (SS) | own |
| core skew over registers and macro clock pins | 80 ps | 37.7 ps (SS), 30.6 (TT), 32.4 (FF) | 61.9 ps (SS), 52.3 (TT), 48.2 (FF) | own |
| bank macros to scheduler flops (plan) | 30 ps | 24.2 ps (SS) | 23.2 ps (SS) | own |
| SLVT share | 35% of cells | 4.07% | 12.11% | own |
| static IR drop per rail, SS, own power | 3% | VDD 2.29%, VSS 2.41% (estimate) | VDD 2.68%, VSS 2.82% (estimate) | sign-off |
| grid tracks, the same grid at both grades | 15% of M6, 25% of M7 | 14.04% (and 0.12% trunk), 24.58% | the same, 14.04% and 24.58% | own |
| shapes above M7 | none | none | none | sign-off |
| DRC (stock classes aside), LVS | clean | 0 markers in 71 windows; LVS passed | 0 markers in 71 windows; LVS passed | sign-off |
| sustained rate | 2.0 cycles per capsule | 1.741 | 1.763 | sign-off (bench) |
| idle completion to descriptor | 14 cycles | 11, held by a bench assertion in every run | the same bench | bench |
| die area (outline goal), both grades | 34,320 um2 | 34,316 um2 (219.13 x 156.60 um) | 34,316 um2, the same outline | sign-off |
| placed instances | about 45,000 with taps and macros | 40,819 placed cells as sign-off counts them | 43,964 placed cells | sign-off |
| coverage | 90% of lines and branches | 99.8% and 99.0% | the same RTL and bench | sign-off |
| mutants caught | 85%, 70% in control logic | 90%, 75% | 90%, 75% | sign-off |
| scan shift through every chain | no mismatch | 0 over 16 chains | 0 over 16 chains | own |
| control outputs after reset, four-state | none unknown | 0 of 2,012 samples | 0 of 2,012 samples | own |
| equivalence, RTL to final netlist | proved | proved | proved | sign-off |
| power, workload at SS | reported | 122.7 mW, 111.8 mW of it macros (estimate) | 144.2 mW, 131.0 mW of it macros (estimate) | sign-off |

## Building and checking

| command | what it does |
|---|---|
| `make ci` | the test command, for both levels: the flow through placement with its checks, the platform check on two bad cuts (`make check-platform-case`), equivalence of the placed netlist with the RTL, sign-off's lock, design, bench, coverage and mutants checks, and the early sign-off run on the placed layout; the function checks run at 850 MHz only. `.ci/run` calls it. |
| `make signoff` | for each level, synthesis to GDS, the testbench, the whole sign-off run, then the project's own checks on the same layout |
| `make final` | synthesis to GDS only (`build/LEVEL/flow/results/asap7/imola_cqs/base/6_final.gds`, `LEVEL` being `imola_cqs` by default or `imola_cqs_1ghz`) |
| `make handoff` | the views for the chip in `build/LEVEL/handoff` (see the Integration notes), each model compared with the flat block in a top of two copies, and the views read against the sign-off timing of the same layout, which must have run first |
| `make handoff-grades` | the views of both levels, and their abstracts compared in size, pins and supply shapes (`make check-abstracts`, which must fail on an abstract with one strap cut short) |
| `make path-classes` | the worst setup slack of each path class of the 1 GHz plan at SS, from both levels' sign-off runs |
| `make drc-draws` | sign-off's DRC check alone over 41 draws of windows (`DRC_SEEDS`), each in its own folder, and the count of distinct windows checked with what the undrawn ones hold and the markers by rule; a draw with judged markers is counted and fails the count (needs the klayout Python module, `PYTHON_EXE`) |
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
