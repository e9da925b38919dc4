Chip trial
==========

The trial top ``cqs_pair`` (``chip/``) places two copies of the 1 GHz grade
side by side and lays them out with the stock flow on the router, reading only
the hand-off views of release 1.1 (commit 7936a67): the abstract as each
copy's macro, and the SS and FF models as its timing. The second copy is
mirrored, so that the east edges of both face a middle channel. The top
registers every stream once in each direction, gives each copy its own
``core_rst_n`` register, counts the microsecond tick, decodes ``ahb_haddr[16]``
into the two selects and muxes the read data back. The scan chains of the
first copy continue in the second.

.. image:: chip_trial.png
   :width: 600
   :alt: routed trial top

The picture is written by ``make chip-image`` (copy 0 on the left, the
mirrored copy 1 on the right, M1, M6 and M7 hidden).

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 535.0 x 205.2 um (109,782 um2), which holds two copies of 219.132 x
       156.6 um with 24.3 um channels at the die edges and 48 um between the
       copies, rounded up
   * - copies
     - ``u_cqs0`` R0 at (24.336, 24.336) um, ``u_cqs1`` MY at (291.468, 24.336) um,
       2 um halo
   * - ports
     - 976: completions and SQ-head of copy 0 on the west edge and of copy 1 on
       the east edge, credits and descriptors at the north (copy 0) and south
       (copy 1) ends of the middle channel, with the AHB port at the north end
       and the clocks, resets and scan at the south end
   * - routing
     - M2 to M7, in the channels only
   * - grid
     - M1 and M2 rails, M6 straps over the whole core outside the copies, M5
       and M7 straps in the three channels only, and an M7 stub from the south
       end of each of the copies' 150 supply straps to the next M6 strap of
       its net, with the grid's own V6 via

The stubs cross the 2.15 um between a strap's end and the outline, which the
abstract's M7 obstruction covers. Joining the straps at M7 is the only way on
the cut stack, since the abstract obstructs M1 to M7 over the whole block and
there is no V7. The block's GDS holds no other M7 within 72 nm (the spacing of
wide M7) of any strap or of the column below it, while at the north ends four
VSS columns hold signal wires (``make chip-stub-columns``). So every stub goes
south.

Commands
--------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make chip-trial``
     - synthesis of the top, then floorplan to detailed route in
       ``build/chip/flow``, at 4 threads, in about 40 s
   * - ``make chip-checks``
     - timing with the models at SS and FF against the port budgets
       (``chip-timing``), both copies on the supply grid (``chip-supply``),
       every signal pin reached and no wire over a copy (``chip-pins``), and
       the free columns below the straps in the copies' GDS
       (``chip-stub-columns``)
   * - ``make chip-checks-case``
     - each check on its bad input: block constraints with the completions
       budget cut to 100 ps, the stubs of the mirrored copy taken away, an
       abstract with ``cpl_valid`` moved to the east edge and a layout with
       the mirrored copy moved 30 um west, and the north ends of the straps
   * - ``CHIP_ABSTRACT=open``
     - the same runs with a copy of the abstract whose M7 obstruction is
       opened over the straps and the columns below them
       (``chip/open_supply_columns.py``), in a flow variant of its own

Every check passed on both layouts, and every check failed on its bad input.
The trial is not part of ``make ci``.

Results
-------

Timing is read by ``chip/timing.tcl`` from the router's extraction of the
routed layout, one corner a session, with the chip's 5% derates, 35 ps of
setup and 8 ps of hold uncertainty and the clocks propagated into the models.

.. list-table::
   :header-rows: 1

   * - figure
     - abstract as delivered
     - abstract opened over the straps
   * - synthesized cells
     - 1,813, 868 of them registers
     - the same netlist
   * - cells after routing, without taps, fill and decap
     - 5,219 (1,191 hold buffers, 968 port buffers, 171 clock buffers)
     - 5,219
   * - global route overflow
     - 0 (10,487 tracks over on the first routes), 111,894 um of wire
     - the same
   * - router markers
     - 150, one short of each stub and its strap against the copy's M7
       obstruction; 0 on signal nets
     - 0
   * - setup WNS, SS
     - +220.3 ps, TNS 0
     - +220.4 ps
   * - hold WNS, SS and FF
     - +36.7 and +21.4 ps
     - +35.8 and +21.4 ps
   * - copies' signal pins reached on their own layer
     - 1,104 of 1,104, no wire over a copy
     - the same
   * - supply shapes of both nets on one grid, both copies
     - yes
     - yes

The clock tree counts the models' insertion. The tree step reports the
``core_clk`` tree with 6.6 ps of skew and the copies' clock pins at 169.8 ps
against 476.6 ps at the latest register, so it drives the pins early by the
block's own tree. After routing, without derates, the top's registers lie
within the spread of the copies' own registers at SS. At FF the copies' tree
is relatively slower, and their registers lie 11 to 44 ps after the top's.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - top registers (ps)
     - copy 0: pin, registers (ps)
     - copy 1: pin, registers (ps)
   * - ``core_clk``, SS
     - 398.3 to 440.1 (864)
     - 143.5, 401.6 to 441.8
     - 146.0, 404.6 to 444.7
   * - ``core_clk``, FF
     - 219.7 to 232.9
     - 87.0, 243.8 to 276.9
     - 80.8, 237.3 to 270.4
   * - ``ahb_hclk``, SS
     - 170.8 to 171.4 (4)
     - 112.1, 163.7 to 168.0
     - 113.0, 165.0 to 169.2
   * - ``ahb_hclk``, FF
     - 98.0 to 99.2
     - 70.9, 102.6 to 105.6
     - 78.2, 110.2 to 113.1

A copy's registers are its pin arrival plus the model's minimum and maximum
clock tree path at the pin's transition, which spans the block's own skew.

Port budgets
------------

Each copy interface is read against its budget in the block's standalone
constraints (Integration notes, sections Port budgets and Speed grades), in
the terms of that section, counted from the clock at the copy's clock pin.
An input at SS must arrive by *b* + *L*, an output at SS gets at most
*b* − *L* of the period outside, and an input at FF must not change before
*E*. Each row gives the worse copy.

.. list-table::
   :header-rows: 1

   * - interface
     - input at SS: latest / allowed (ps)
     - output at SS: used / allowed (ps)
     - input at FF: earliest / E (ps)
   * - completions
     - 575.6 / 911.2
     - −176.2 / 328.8
     - 169.6 / 155.8
   * - SQ-head updates
     - 556.5 / 821.2
     - −129.0 / 238.8
     - 167.5 / 155.8
   * - credit returns
     - 512.8 / 741.2
     - −81.7 / 158.8
     - 179.6 / 155.8
   * - descriptors
     - 478.2 / 711.2
     - −14.4 / 128.8
     - 204.0 / 155.8
   * - AHB-Lite
     - 1,046.9 / 1,151.1
     - 1,007.1 / 1,048.9
     - 154.6 / 27.6
   * - tick
     - 614.8 / 791.2
     - none
     - 262.2 / 155.8
   * - core reset
     - 417.0 / 491.2
     - none
     - 170.4 / 155.8

The stream paths use less than half of their budgets, because the top's
registers sit beside the pins and are clocked with the copies' registers, so
an output reads a negative figure. The AHB port is the tightest, with 41.8 ps
left on the read data of copy 0, and the inputs at FF keep 11.7 to 48.2 ps
over *E* on the streams.

Runs before the last
--------------------

The first run took the flow's tree settings and counted the top's port delays
from the clock port. The tree builder then clocked the top's registers some
470 ps late, to balance them with the copies' insertion, and every port path
missed hold by up to 491 ps. Hold repair stopped at its limit of 1,819
buffers. With the port delays counted from a top register
(``-reference_pin``, as the block's own constraints do), the top's registers
still spread over 92 ps, and the input registers missed hold by 65 ps after
1,810 buffers. A least input delay of 80 ps and the block's skew bound on the
trees (from the tool settings) left 375 hold buffers after the tree. The bound
also balanced the ``ahb_hclk`` tree, which had clocked the top's AHB registers
126 ps after the copies' own.

One shared ``core_rst_n`` register used 51 ps more than the 200 ps budget. A
register of each copy's own, kept apart in synthesis, brought the margin to
+61 ps after the tree and +74 ps after routing.

The AHB address phase reaches both copies through the select gates alone, and
the read data leaves through the top's mux, so the top's AHB port delays and
the top's own path share the block's 1,100 ps. The table gives the worse copy
(SS, after the tree unless named).

.. list-table::
   :header-rows: 1

   * - AHB ports and port delay
     - input margin (ps)
     - output margin (ps)
   * - over copy 0, 1,000 ps
     - −321.0
     - −345.4
   * - middle channel, 800 ps
     - −3.6
     - −41.9
   * - middle channel, 700 ps, after global route
     - +1.8
     - −59.0
   * - middle channel, 600 ps, routed
     - +104.2
     - +41.8

The first detailed route left 164 markers: the 150 stub shorts and 14
spacing faults at the copies' north-edge M5 pins, where the top's M5 straps
ended at the copies' outlines. With M5 straps in the channels only, the
signal nets route clean. The opened abstract first touched the straps' edges
(300 shorts), then stood 40 nm off them (300 spacing faults, since wide M7
needs 72 nm), and at 72 nm it routed without a marker.

Findings
--------

- The abstract, the SS and FF models and the mirrored placement serve a
  chip flow: the router placed both copies, reached every signal pin of both
  on its own layer, kept every top wire off the copies, and timed the copies'
  boundary paths with the models, setup and hold met at SS and FF and every
  interface within its budget.
- The tree builder balances the top's registers against the copies'
  ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, at the slow
  corner. At FF the copies' registers come 11 to 44 ps after the top's.
- The abstract's M7 obstruction covered the copies' own supply straps and the
  2.15 um from their ends to the outline, so any M7 connection to them is a
  short for the router. An abstract whose obstruction keeps 72 nm clear of
  each strap and of the column below it removes all 150 markers, and the
  copies' GDS is free there. At the north ends four VSS columns hold signal
  wires, so the opening must stay on the south side.
- Since commit 2040dc8 the delivered abstract leaves every M7 supply strap
  open with 72 nm around it, which serves the chip's supply vias from above
  (Integration notes, Metal stack), and ``make handoff`` checks the openings
  on the GDS. The columns below the straps stay obstructed, because the
  850 MHz layout has signal wires in two south columns. Run again with that
  abstract, the trial gave the same 150 shorts with the abstract as delivered,
  since its M7 stubs cross the columns, and none with the columns opened by
  ``chip/open_supply_columns.py``; ``make chip-checks`` passed with both. A
  chip on the cut stack, which has no V7, must therefore open the free
  columns itself, as this trial does.
- The combinational AHB fan-out to two copies 270 um apart leaves the fabric
  600 ps of the block's 1,100 ps, with the AHB port between the copies.

Not run
-------

The trial stops after detailed routing: no fill, final report, GDS merge,
KLayout DRC or LVS, and no drop analysis of the stubs and the channel grid.
Scan shift was not timed, so the chain from copy 0 into copy 1 is untimed,
and neither was TT. The top has no testbench and no equivalence run. The
1,191 hold buffers end mostly at input registers fed from the ports (80 ps
least input delay) and at 134 descriptor registers fed by the copies. On
``cpl_data_q[5]`` the routed layout keeps 111.9 ps of hold slack at SS and
83.1 ps at FF behind three hold buffers that add 87 ps at SS, so these
buffers answer the estimates of the earlier steps and are no longer needed.
The other paths were not traced. The budget reading of an output takes the
latest arrival and the worst slack through the pin, which can come from two
different paths and then reads less time used than there is.
