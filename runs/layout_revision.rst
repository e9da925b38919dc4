Layout revision: hold recovery and spare cells
==============================================

Both grades are laid out again from the RTL of fc880aa, the testbench, the pin
list, the die and the grid of release 1.2, with hold repair by class of
endpoint on the kit's hold cells, 68 groups of spare cells and the
``tick_1us`` input buffer at its pin. The ECO 1 levels are made again on the
new routed databases with the same patches. ``make`` builds the revision's
databases only, and the DEFs of releases 1.1 and 1.2 are rebuilt from their
own commits (9a63281 rebuilt both, sha256 bde316e7... and 9f6abf2a..., on
the machine of this revision).

The final DEFs of the record runs are sha256 a03f52f5... (850 MHz, 47224ef),
1e03ee4d... (1 GHz, 49735e5), 03a2476e... (``imola_cqs_eco1``) and
9f993d67... (``imola_cqs_1ghz_eco1``).

Hold cells of release 1.1, by class
-----------------------------------

``make hold-classes`` on the release 1.1 layouts, rebuilt from 9a63281, with
the activity, SS and FF parasitics of sign-off runs of the same layouts
(power group). A chain is a run of hold cells in series, each the only load of
its driver. It counts in the class of its endpoint with the least hold slack
at FF: an SRAM input pin, the scan input of a flop, a register whose earliest
path starts at an input port, or the rest. Power is that of the hold cells at
SS on the workload, as a share of the logic's power (total less the macros).

.. list-table:: 850 MHz, release 1.1 (logic power 10.88 mW)
   :header-rows: 1

   * - class
     - chains
     - cells
     - area (um2)
     - mean / longest chain
     - power share
   * - SRAM input pins (256x64 write data 1,317 cells, 256x34 write data 455,
       256x128 write data 146, addresses and enables 66)
     - 914
     - 1,984
     - 162.6
     - 2.17 / 5
     - 1.24%
   * - port input registers
     - 183
     - 452
     - 39.4
     - 2.47 / 4
     - 0.73%
   * - scan shift paths
     - 1,410
     - 1,570
     - 124.5
     - 1.11 / 4
     - 0.36%
   * - the rest
     - 43
     - 51
     - 4.0
     - 1.19 / 2
     - 0.02%
   * - all
     - 2,550
     - 4,057
     - 330.5
     - 1.59 / 5
     - 2.35%

.. list-table:: 1 GHz, release 1.1 (logic power 13.40 mW)
   :header-rows: 1

   * - class
     - chains
     - cells
     - area (um2)
     - mean / longest chain
     - power share
   * - SRAM input pins (256x64 write data 1,343 cells, 256x34 write data 570,
       256x128 write data 435, addresses and enables 105)
     - 1,193
     - 2,453
     - 207.1
     - 2.06 / 5
     - 1.82%
   * - port input registers
     - 214
     - 480
     - 40.9
     - 2.24 / 4
     - 0.73%
   * - scan shift paths
     - 2,471
     - 2,715
     - 214.7
     - 1.10 / 5
     - 0.51%
   * - the rest
     - 75
     - 92
     - 7.5
     - 1.23 / 3
     - 0.07%
   * - all
     - 3,953
     - 5,740
     - 470.2
     - 1.45 / 5
     - 3.12%

The cells are ``BUFx2`` (2,865 at 850 MHz) and ``BUFx4`` (1,192), the BUFx4
being hold buffers that later sizing took up. The script counts every cell
whose name starts with ``hold``, 4,057 and 5,740, where the plan gives 4,042
and 4,405. The difference was not traced. The SRAM pins
hold half the cells at 850 MHz and 43% at 1 GHz, and the scan shift paths
39% and 47%, so the recovery is judged on both classes.

Where the hold cells came from
------------------------------

The flow's repair gave three causes, read from its logs of the release 1.1
run and from probes on the same netlist:

- Every end was repaired to the 10 ps margin after the clock tree, on
  placement wires. The global-route estimate then moved most of them under
  the margin again, and each took a second cell: at 850 MHz the tree step
  inserted 2,671 cells at 1,656 ends and the global-route step 1,388 more.
- Besides the margin, the router's hold repair pads ends that meet it
  narrowly, by up to 0.6% of the area. A probe with ``HB1xp67`` free and
  the release margins ended with 4,198 hold cells at global route, more than
  release 1.1. In a probe with a 3 ps margin the margin was met after 735
  cells, and the padding added 1,402 more.
- The margin was one value for all ends, though the gap between the
  estimate and sign-off differs by class (below).

HB1 and HB4 replace the BUFx2 chains only once these are removed. With the
class margins below, an SRAM pin lacks less than one ``HB1xp67`` gives in
nearly every case, so the repair chose ``HB4xp67`` for one pin at 850 MHz
and none at 1 GHz.

What changed in the flow
------------------------

- Hold repair by class (``flow/hold_repair.tcl``): SRAM input pins and port
  input registers are repaired by the project's own pass, which picks the
  cell by what the pin lacks and by its setup slack, and the other ends by
  the stock repair with ``HB1xp67`` free, then with the platform's cells for
  ends where an HB1 would break setup. Synthesis, sizing and setup repair
  keep the platform's cell set (flow/config.mk says why).
- After the clock tree only failing ends are mended, and the class margins
  apply after global routing, ahead of setup repair. Setup repair mends
  failing hold ends itself with ``BUFx2`` and took no hold margin of -1000 ps
  as a bar (1,243 BUFx2 in one probe), so it comes after the hold passes.
- Hold cells placed by class are dont-touch. Without it the later sizing
  took every ``HB4xp67`` but nine back to ``HB1xp67`` and hold failed.
- The router's padding is off (the tools' hook, ``tools/hold.tcl``), since
  the margins now come from the measured gap.
- The last misses are mended after detailed routing on extracted wires
  (``flow/hold_eco.tcl``), in up to two rounds.
- One cell serves the failing pins of a net within a 10 um bin and is
  placed at their centre.
- ``tick_1us``: its input buffer is moved to the pin and held (FIRM) after
  the clock tree. It stood 68 um from the pin in release 1.1.
- Spare cells (next section).
- ECO 1: ``eco/eco1.tcl`` clears fill and decap in a window that widens until
  it frees twice each new cell's width, because the legalizer was 36 sites
  short on the revised 850 MHz layout with the 12-site window. The script's
  summary of the change moved to this record and to runs/eco1.rst.

Hold margins from the gap to sign-off
-------------------------------------

``make hold-gap`` reads the flow's hold at FF for every register data pin and
SRAM input and sign-off's on the same layout, and gives the gap (flow minus
sign-off, positive where the flow is optimistic) by class over the ends
within a given slack of failing.

.. list-table:: Global-route estimate against sign-off, release 1.1 layouts,
   ends within 30 ps (ps)
   :header-rows: 1

   * - class
     - 850 MHz mean / 90th percentile / largest
     - 1 GHz mean / 90th percentile / largest
   * - SRAM input pins
     - 6.3 / 14.4 / 27.4
     - 0.2 / 7.5 / 25.0
   * - port input registers
     - 0.7 / 8.4 / 18.4
     - -3.1 / 0.8 / 3.5
   * - scan shift paths
     - 0.4 / 2.4 / 19.9
     - 0.5 / 3.3 / 56.9
   * - the rest
     - 0.1 / 2.7 / 4.1
     - 1.2 / 7.6 / 9.0

The global-route margins follow the 90th percentile: 15, 12 and 3 ps at
850 MHz and 10, 5 and 4 ps at 1 GHz. The largest values belong to a few ends
each, which the routed pass takes.

.. list-table:: Final extraction against sign-off, layouts of 413af68, ends
   within 10 ps (ps)
   :header-rows: 1

   * - class
     - 850 MHz mean / 90th percentile / largest
     - 1 GHz mean / 90th percentile / largest
   * - SRAM input pins
     - 5.4 / 7.8 / 8.8
     - 1.8 / 3.3 / 4.7
   * - port input registers
     - 2.3 / 3.8 / 5.6
     - 0.5 / 2.0 / 4.0
   * - scan shift paths
     - 1.2 / 4.0 / 6.3
     - 0.7 / 1.5 / 6.9

The routed margins take the largest value: 9 ps at SRAM inputs and 7 ps
elsewhere at 850 MHz, 5 and 7 ps at 1 GHz. The flow's extraction reads the
SRAM inputs 5 ps optimistic on average at 850 MHz (traced below).

Extraction gap at the SRAM inputs
---------------------------------

The gap was traced on the 850 MHz layout of release 1.3 (DEF a03f52f5...) at
``u_bank[3].u_ctx_ram[0].u_macro/wd_in[4]``, the SRAM input with the least
hold at FF in sign-off (1.98 ps, 10.22 ps in the flow), against a run of
``signoff run signoff/imola_cqs.toml --only slack`` on the same layout. Each
part below was isolated by timing the pin in OpenSTA with the flow's
libraries and constraints and swapping in sign-off's parasitics for one group
of nets at a time, and the other way round.

.. list-table:: Hold at FF, flow against sign-off (ps)
   :header-rows: 1

   * - part
     - ``wd_in[4]``
     - 39 SRAM ends within 10 ps, mean / largest
   * - router against OpenSTA, same parasitics
     - 0.06
     - 0.35 / 0.87
   * - libraries, constraints, derates
     - 0.00
     - 0.00 / 0.00
   * - parasitics of the three clock trunk nets
     - 2.81
     - 2.52 / 3.60
   * - parasitics of the other 646 clock nets
     - 1.47
     - 0.84 / 1.70
   * - parasitics of the signal nets
     - 3.90
     - 1.74 / 4.49
   * - total
     - 8.24
     - 5.46 / 8.81

The trunk nets use the wide non-default rule (M5 at 0.12 um, M6 at 0.16 um).
Sign-off prices their resistance at the single width per layer of the
extraction rules (1,425 ohm on the east branch, against 1,406 predicted from
the drawn length at that width), while the flow's extraction takes the drawn
width (481 ohm, 482 predicted) and gives the root net 1.9 times sign-off's
capacitance. Sign-off's wire delay from the root to each branch is therefore
about twice the flow's (36.6 against 18.8 ps east, 31.7 against 16.6 ps
west). The branches lie beyond the point where clock reconvergence credit
stops, so an SRAM clocked from the east branch and written from registers on
the west branch loses 2.8 to 3.6 ps at sign-off (the context SRAMs of banks
2, 3, 6 and 7 and the status SRAM of bank 5), and nothing where both sit on
one branch. On the signal nets the flow's capacitance is a median 1.17 times
sign-off's over 39,967 nets, more to ground and less coupling, with
resistance within 2%. On the write-data path the four nets carry 0.15 to
0.40 fF more each, behind weak drivers, so the flow's data arrives 4 ps later
and its hold reads better. The Liberty pin capacitance (5 fF, typical view)
is the same in both. Why the flow's extraction puts more capacitance on short
nets, and which trunk resistance is the physical one, was not traced; nor
were the SS corner, the 1 GHz layout and the other hold classes.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - settings
     - hold cells, 850 MHz / 1 GHz
     - sign-off hold at FF, 850 MHz / 1 GHz
   * - 1, working copy committed as d26b98f (without the ``tick_1us`` move)
     - class margins on global routes, no routed pass
     - 1,194 / 1,415
     - -2.5 ps at 2 scan ends / -2.5 ps at 14 ends
   * - 2, 413af68
     - spare cells, routed pass to 3 ps (8 ps at SRAM inputs)
     - 1,547 / 1,261
     - -0.8 ps at 3 scan ends / +1.1 ps
   * - 3, c6afd75 (the 850 MHz layout of the record runs, 47224ef)
     - routed margins from the measured gap
     - 1,722 / 1,507
     - +1.7 / +2.3 ps
   * - 3 at 1 GHz with BUFx10 macro leaves, 49735e5 (record run)
     - as attempt 3
     - 1,568 at 1 GHz
     - +4.1 ps

Each attempt was routed to GDS and timed by sign-off's timing group. The router
reported no violation after the routed pass in attempts 2 and 3. In a first
version of attempt 2 the routed pass placed cells for SRAM pins up to 72 um
away, since the 12-site fill window did not reach the rows beside the macro,
and an ``HB1xp67`` driving that wire cost 256 ps (1 GHz setup -57.9 ps on the
flow's extraction). The window now spans 4 um and two rows around the
target.

Not tried: an earlier clock at the two response buffers. The bank macros keep
their place in the tree.

At 1 GHz the stream inputs keep +47.0 ps of setup at SS (``make
path-classes`` on the record run), with no ``HB4xp67`` on a port path, against
+35.2 ps in the placed trial of release 1.1.

The 1 GHz layout of attempt 3 passed sign-off but not the clock check: the
bank macros were clocked 34.4 ps from the scheduler flops at SS, where the
plan allows 30 (release 1.1: 8.8 ps). The spare cells had moved the placement,
and the north-west tap's tree came out late. Placed trials at 1 GHz with other
macro leaf cells read 36.5 ps (BUFx8), 33.9 ps (BUFx12f) and 22.9 ps
(BUFx10), and a tap-balance step that lets the latest tap grow by 5 ps
changed nothing with BUFx10 (the same DEF). BUFx10 is the setting (49735e5).
The figure turns on how the tree groups its sinks and is no margin.

Hold cells after the revision, by class
---------------------------------------

``make hold-classes`` on the layouts of the record runs, with the activity and
parasitics of those runs.

.. list-table::
   :header-rows: 1

   * - class
     - 850 MHz, release 1.1: cells, area (um2)
     - 850 MHz, revision
     - 1 GHz, release 1.1
     - 1 GHz, revision
   * - SRAM input pins
     - 1,984, 162.6
     - 905, 52.8
     - 2,453, 207.1
     - 710, 41.4
   * - port input registers
     - 452, 39.4
     - 288, 17.1
     - 480, 40.9
     - 493, 30.2
   * - scan shift paths
     - 1,570, 124.5
     - 523, 33.0
     - 2,715, 214.7
     - 339, 21.0
   * - the rest
     - 51, 4.0
     - 6, 0.4
     - 92, 7.5
     - 26, 1.6
   * - all
     - 4,057, 330.5
     - 1,722, 103.3
     - 5,740, 470.2
     - 1,568, 94.2
   * - share of release 1.1, count and area
     -
     - 42%, 31%
     -
     - 27%, 20%
   * - hold-cell power at SS, share of the logic's
     - 255.3 uW, 2.35%
     - 128.0 uW, 1.19%
     - 418.6 uW, 3.12%
     - 119.0 uW, 0.93%

Both grades meet the targets of at most half the count (2,021 and 2,202) and
60% of the area. The cells are ``HB1xp67`` but for one ``HB4xp67`` at
850 MHz, 64 ``BUFx4`` and no ``BUFx2`` at 850 MHz, 58 ``BUFx4`` and 13
``BUFx2`` at 1 GHz, and chains are 1.18 and 1.22 cells long on average. The
logic power at SS is 10.74 mW and 12.85 mW.

Power, timing and clock before and after
----------------------------------------

.. list-table:: whole ``--record`` runs, release 1.1 (c3ae32f) against the revision (47224ef, 49735e5)
   :header-rows: 1

   * - figure
     - 850 MHz, 1.1
     - 850 MHz, revision
     - 1 GHz, 1.1
     - 1 GHz, revision
   * - setup, SS (ps)
     - +84.4
     - +77.2
     - +38.8
     - +36.1
   * - hold, FF (ps)
     - +8.6
     - +1.7
     - +14.6
     - +4.1
   * - power, workload at SS (mW)
     - 122.7
     - 122.6
     - 144.4
     - 143.8
   * - cell area, sign-off (um2)
     - 6,119.7
     - 5,991.1
     - 6,325.1
     - 5,972.0
   * - placed cells (spare cells among them)
     - 40,819
     - 39,843 (748)
     - 43,916
     - 40,159 (748)
   * - insertion delay, SS (ps)
     - 286.1
     - 297.5
     - 306.5
     - 297.9
   * - skew, SS (ps)
     - 37.7
     - 50.7
     - 25.5
     - 42.6
   * - bank macros to scheduler flops, SS (ps)
     - 24.2
     - 25.6
     - 8.8
     - 22.9
   * - SLVT share
     - 4.07%
     - 4.54%
     - 11.55%
     - 12.00%

Hold slack is now spent rather than padded, so sign-off's hold is 1.7 and
4.1 ps. The skew grew with the spare cells' placement and stays inside 80 ps.
The sustained rate (1.741 and 1.763 cycles per capsule) is unchanged.

Spare cells
-----------

``flow/spare_cells.tcl`` places 68 groups of eleven cells (two INVx1, BUFx2,
NAND2x1, NOR2x1, AND2x2, OR2x2, AO21x1, OA21x2 and XOR2x2, all regular Vt, and
a TIELOx1 that holds every input) before global placement, fixed and
dont-touch, one to each cell of an 11 x 8 grid of 19.53 x 19.04 um that holds
row space. Every bank channel holds two. The farthest point of the rows is
12.40 um from a group. The plan's estimate was about 53 groups and 580 cells,
which a coarser grid would give only by leaving points of the rows beyond
15 um. The 748 cells are 2.0% of the logic cells and take 61.5 um2, at the
same sites at both grades. The floorplan check (in CI) holds the count, the
reach, the tied inputs, the open outputs, and fails on a group removed and on
an input left open. Sign-off's structure, equivalence, RTL and LVS checks
pass with them in, and structure reports nothing of the open outputs or
the tied inputs. The scan flush and four-state runs do not reach them.
The hold-class script leaves their 688 unloaded outputs out of its parasitic
count.

ECO 1 on the revised layouts
----------------------------

Both ECO levels start from the revision's routed databases at the same build
paths. ``eco/eco1.tcl`` changed only in its fill window (above). SIGNOFF PASS
at both (29 checks), frozen 6 of 6: 20 cells added, none moved or removed,
136 and 92 nets rerouted. The spare cells are start cells and stay in place,
since the legalizer moves only the new cells. The changed paths keep at least
254.3 ps of setup at SS and 116.2 ps of hold at FF (1 GHz; 275.4 and 133.4 ps
at 850 MHz). The 850 MHz ECO layout reads
the same setup as its grade, +77.2 ps on the same path, so the 2.1 ps of
release 1.2 does not recur. It was not traced on the release 1.2 layouts.

DRC
---

Sign-off's 71 windows pass at all four levels. Twelve draws (seeds default
and 2 to 12) of the 850 MHz layout reached 216 of 352 windows with no judged
marker, and twelve draws of the 1 GHz layout reached 214 of 352 (``make
drc-draws`` with ``DRC_SEEDS`` of default and 2 to 12, ``DRC_JOBS=4``, 89 min
at each grade beside other runs). Each count caught its eight bad draws. The
draws now take the level's own configuration, where earlier they took the
850 MHz one at every level. The windows with changed shapes of the ECO
layouts are in the next section.

DRC windows with changed shapes of the ECO layouts
--------------------------------------------------

``make eco-changed-windows`` lists every window in which a shape of the ECO
GDS differs from its grade's GDS, and which draws of the ECO layout reached
it (``make eco-drc-draws``). Three draws a level were made (default and seeds
2 and 3), against thirteen for release 1.2, for lack of time.

.. list-table::
   :header-rows: 1

   * - level
     - windows with changed shapes
     - reached by the draws
     - judged markers
     - not reached
   * - ``imola_cqs_eco1``
     - 37
     - 24
     - 0
     - c10r02, c14r03 to c18r03, c10r04, c16r04, c11r05, c12r05, c18r05,
       c10r07, c12r07
   * - ``imola_cqs_1ghz_eco1``
     - 17
     - 13
     - 0
     - c12r05, c16r06, c12r07, c13r08

What went unchecked
-------------------

- An earlier clock at the response buffers was not tried.
- The extraction gap at SRAM inputs is traced to its parts (above) but not
  to its cause inside either extraction.
- The plan's hold-cell counts of release 1.1 (4,042 and 4,405) differ from the
  class script's (4,057 and 5,740), untraced.
- Thirteen and four changed windows of the ECO layouts were reached
  by no draw.
- The trials were judged by sign-off's timing group only. The whole runs were
  made on the final settings.
