The 1 GHz grade
===============

The grade is the same design built with ``core_clk`` at 1.000 ns as the level
``imola_cqs_1ghz`` (``make LEVEL=imola_cqs_1ghz``), in its own build folder.
Its functional constraints differ only in the period, the crossing bounds of
one core period, the tick and scan port budgets of half the period, and the
macro power for IR. Every run below is at 8 flow threads.

Placed trial
------------

The first trial took the release 1.0 scripts unchanged with the 1 GHz
constraints (commit efa3f95). Synthesis at 1 GHz gave 33,078 cells against
32,590 at 850 MHz and estimated a miss of 33 ps on ``core_rst_n`` to
``cpl_ready``. The flow's own timing, 5% OCV and 35 ps uncertainty included:

.. list-table::
   :header-rows: 1

   * - stage
     - 850 MHz, release 1.0
     - 1 GHz trial
   * - detailed placement
     - +80.1 ps
     - -122.7 ps
   * - after the clock tree and its repair
     - +71.0 ps
     - -42.9 ps (``core_rst_n`` to ``cpl_ready``)
   * - final report
     - +75.5 ps
     - -8.4 ps (same path)
   * - hold buffers added
     - 4,042
     - 4,405

The flow counts the reference register of the port budgets without common
path credit, so it reads the reset path 40 ps worse than sign-off does. The
routed trial was therefore timed by sign-off (``--only timing``), and every
class of the plan's section on the 1 GHz grade met its setup check at SS with
the release scripts. ``make path-classes`` gives the table from sign-off's
timing tables (worst setup slack of each class, func mode, SS):

.. list-table::
   :header-rows: 1

   * - path class
     - 850 MHz, release 1.0
     - 1 GHz, first trial
     - 1 GHz, 850 MHz core
   * - ``core_rst_n`` to ``cpl_ready``
     - +149.5
     - +37.1
     - +31.9
   * - stream inputs to the ingress manager and event intake
     - +79.9
     - +35.2
     - +32.0
   * - macro read data to bank registers
     - +203.1
     - +118.5 or more
     - +118.5
   * - capsule builder pointers to the macros
     - +115.6
     - +119.8
     - +50.1
   * - other paths to the macros
     - +114.7
     - +83.1
     - +74.3
   * - clock-gate enables
     - +106.9
     - +96.6
     - +76.3
   * - free map search
     - +88.1
     - +101.6
     - +96.3
   * - bank stage registers
     - +107.7
     - +80.0
     - +72.2
   * - output ports
     - +191.5
     - +99.3
     - +95.9
   * - other register paths
     - +121.0
     - +111.3
     - +80.1

A class takes each endpoint once, with its worst path, so in the first trial
the macro read paths fall under the classes of their endpoints; the bound
given is the smallest slack of those classes. The plan had expected 352
endpoints to fail at 1 GHz (176 ps less slack than at 850 MHz); repair at the
shorter period closed them all, with 11.5% SLVT cells in place of 4.6%. No
class needed the Vt plan, the placement regions or the RTL changes that the
plan holds in reserve, and none was tried.

Outline
-------

The first trial's floorplan estimate sized the core from the 1 GHz netlist,
0.8% larger, and gave a die 219.402 um wide. That broke the outline goal
(34,358 um2 against 34,320) and moved four M7 straps, so the bump feed points
no longer matched (``check-sources`` failed). The core of the 850 MHz grade is
now a setting of the floorplan for both grades (214.812 x 152.28 um,
commit fc4adc2), and the 850 MHz level rebuilt the release 1.0 layout with
the same final DEF (sha256 59c7cc55...).

Static IR drop
--------------

On the 850 MHz core the 1 GHz layout failed static drop on VSS, with the
macro power of its limits (7.1, 4.7 and 3.5 mW):

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
     - worst VSS place
   * - release 1.0 grid, 850 MHz (release run)
     - 2.45%
     - 2.57%
     - ``u_bank[4].u_ctx_ram[0]``
   * - release 1.0 grid, 1 GHz
     - 2.86%
     - 3.02% (fails)
     - ``u_bank[4].u_ctx_ram[0]``
   * - edge straps moved fully onto the context macros, 1 GHz
     - 2.86%
     - 3.00%
     - same
   * - V5 rows in the via stacks, 1 GHz
     - 2.68%
     - 2.82%
     - same

The worst places are the context macros at the west and east ends of the
south row. The current file shows the macro current spread over its 56 M4
stripes and taken up through the via stacks of the three straps of each net
that cross it, with the bumps right above. Moving the strap that only touched
the macro's edge onto its stripes gained 0.1 mV, so the M7 straps and their
positions are not what limits. Every via stack of the grid, in the rails and
at the macro pins, reached M6 through a single V5 cut: the kit's generate
rule for V5 keeps routing vias to one cut, and the grid generator takes it
for power stacks too, beside V4 and V6 arrays of six or seven cuts. Each
single V5 cut is now a row of three or five cuts 82 nm apart, as many as the
M5 landing holds (16,705 stacks, ``flow/pdn_straps.tcl``). Strap positions and
track shares are unchanged, so the bump feed points are the same.

Hold and clock skew
-------------------

The first whole run of both levels on the new grid (``make signoff
SIGNOFF_ARGS=--record`` on c70b3af) gave SIGNOFF PASS at 850 MHz and failed
hold at 1 GHz by 2.2 ps at FF, on five endpoints::

    fail hold/func/FF: -0.002153 ns (at least 0), scan_in[10] to u_capsule.dsc_data[86]$_DFF_P_/SI; 5 of 16143 endpoints miss

The misses were input ports to their first registers (``scan_in``,
``cpl_data``). Sign-off counts an input's minimum delay from a reference
register near the mean clock arrival, and the flow and sign-off pick that
register each under their own parasitics: at FF sign-off took one clocked
21 ps before the capturing register, where the flow's repair had seen its
10 ps margin. The runs below judged each fix with sign-off's timing group and
the project's clock check on the routed 1 GHz layout (whole runs where the
commit is named):

.. list-table::
   :header-rows: 1

   * - run
     - setup, SS (ps)
     - hold, FF (ps)
     - bank macros to scheduler, SS (ps)
   * - hold to 10 ps, whole run of c70b3af
     - +34.5
     - -2.2
     - not run
   * - hold to 20 ps
     - +22.9
     - +0.2
     - not run
   * - hold to 20 ps, inputs seen 25 ps earlier in the flow
     - +11.5
     - +7.4
     - not run
   * - hold to 20 ps, inputs seen 10 ps earlier, whole run of b404fda
     - +34.5
     - +13.9
     - 35.6 (fails)
   * - the same with BUFx6f macro leaf buffers, whole run of 9e93e46
     - -1.0 (fails)
     - not read
     - not read
   * - the same with BUFx8 macro leaf buffers
     - not run
     - not run
     - 34.6 (fails)
   * - BUFx6f leaf buffers and setup repaired to 80 ps
     - not run
     - not run
     - 34.9 (fails)
   * - hold to 20 ps, BUFx6f leaf buffers, no input margin (commit 800fe48)
     - +12.3
     - +14.2
     - 23.2

Repairing hold to 20 ps alone left one input at +0.2 ps. Seeing the inputs
earlier in the flow (their minimum delays moved by a margin after the tree)
gave them hold but cost the stream inputs setup through the buffers behind
their ports, and with the input margin of 10 ps the whole run of b404fda
passed sign-off (28 checks) while the project's clock check failed the plan's
30 ps between bank macros and scheduler flops: the macros of banks 2 and 3
were clocked at 288 ps against 253 to 265 ps at the scheduler (SS). A leaf
buffer of BUFx6f in place of BUFx4 at each macro clock pin brought that to
23.9 ps, but the tree then clocked the ingress clock gates early enough that
``cpl_valid`` missed their enables by 1.0 ps at SS. Without the input margin
the same leaf buffers gave every check its limit, which is the grade's
setting. BUFx8, or a setup margin of 80 ps, regrouped the tree and put the
skew back over 30 ps, so this figure moves with the tree and has little
margin, and so does setup on the ingress clock-gate enables (+12.3 ps).

Pin positions
-------------

Both grades must offer the chip the same pins. Up to 800fe48 the pin placer
chose each pin's position inside its side region from the grade's own
placement, and the two abstracts differed in 267 of 554 pins. The pins of
both grades are now fixed at one committed list, ``flow/pin_positions.txt``,
written by ``scripts/write_pin_positions.tcl`` from the pins that the placer
had chosen for the 850 MHz layout of 42049e2 (commit c3ae32f). The 850 MHz
layout came out the same, apart from its pins now being fixed rather than
placed (551 status lines of the final DEF). Its whole ``--record`` run of
c3ae32f gave SIGNOFF PASS with every figure of ``runs/signoff.csv`` unchanged.
The floorplan check now compares every port with the list.

The 1 GHz layout was rebuilt with the 850 MHz pins and signed off whole with
``--record`` (c3ae32f)::

    SIGNOFF PASS imola_cqs_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 800fe48, own pins
     - c3ae32f, 850 MHz pins
   * - setup, func, SS
     - +12.3 ps (``cpl_valid`` to an ingress clock-gate enable)
     - +38.8 ps (``core_rst_n`` to ``cpl_ready``)
   * - hold, FF
     - +14.2 ps
     - +14.6 ps
   * - insertion and skew, SS (clock check)
     - 312.3 ps, 61.9 ps
     - 306.5 ps, 25.5 ps
   * - bank macros to scheduler, SS
     - 23.2 ps
     - 8.8 ps
   * - static drop, VDD and VSS
     - 2.68%, 2.82%
     - 2.68%, 2.83%
   * - power, workload at SS
     - 144.2 mW
     - 144.4 mW
   * - placed cells, SLVT share
     - 43,964, 12.11%
     - 43,916, 11.55%

The stream inputs now lead their class at +39.1 ps and the clock-gate
enables stand at +97.7 ps (``make path-classes``). The clock tree came out
regrouped with the new placement, which took the skew from 61.9 to 25.5 ps
and put the ingress clock gates later. As with the tree variants above, the
1 GHz skew and clock-gate figures follow the tree, so they are not margins
that a later layout change can count on.
