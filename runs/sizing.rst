Size and bank count
===================

The block is sized by ``CTX_BANKS``, the number of context bank pipelines
(8 planned, 4 accepted). The macro count stays at 18 either way, so the choice
moves logic only. Every figure below is from a full-size netlist, with all
2,048 queues and 512 response entries.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - ``CTX_BANKS``
     - cells
     - registers
     - result
   * - first synthesis at SS
     - before commit fa31ed0
     - 8
     - 29,420
     - 6,883
     - 4,352 um2 of cells, 11,180 um2 of macros, 0.1% SLVT
   * - unit synthesis, both sizes
     - fa31ed0
     - 8 and 4
     - 31,819 and 24,686
     - 7,357 and 5,544
     - four banks lose 7,100 cells and run at 2.3 to 2.7 cycles per capsule
   * - release synthesis (``make synth``)
     - fa31ed0
     - 8
     - 32,608
     - 7,445
     - 4,783 um2 of cells, 0.1% SLVT
   * - placed (runs/placement.rst)
     - before fa31ed0
     - 8
     - 40,033 instances
     -
     - scan flops, taps, port and repair buffers added
   * - routed (runs/routing.rst)
     - before fa31ed0
     - 8
     - 44,601 instances
     -
     - with the clock tree and 3,688 hold buffers, taps and macros

Placed size of release 1.0
--------------------------

Sign-off counts 40,923 placed cells on the release 1.0 layout (commit 79a4dce,
final DEF sha256 59c7cc55...): every standard cell except tap, fill and decap
cells, and no macro. The plan's corrected figure of about 45,000 placed
instances counts the taps and macros too and leaves fill and decap aside. On
that count the same layout holds 45,817 instances, as the component list of
the final DEF gives them:

.. list-table::
   :header-rows: 1

   * - instances
     - count
     - counted by sign-off
   * - standard cells, buffers and registers
     - 40,923
     - yes (``placed_cells``)
   * - tap and end cells
     - 4,876
     - no
   * - macros
     - 18
     - no
   * - fill cells
     - 21,826
     - no, and not in the plan's figure
   * - decap cells
     - 44,576
     - no, and not in the plan's figure

Sizing decision
---------------

The plan first expected about 50,000 placed instances. Eight banks is the largest
setting the specification accepts and gives the most instances, about 44,600
after routing, so ``CTX_BANKS`` stays at 8. Four banks would take the block
further from the target and below the two-cycle rate. No logic is added to
reach the size. The difference from the plan comes from a smaller logic
estimate in the plan's sizing (about 7,300 um2 against 4,800 um2 synthesized).

The Vt mix is planned RVT first, LVT where timing needs it, and SLVT last, so
that SLVT stays well under the specification's 35%. Synthesis used 0.1% SLVT
cells, and the routed design's share is measured by the project's own check.
