Integration notes
=================

imola-cqs is hardened once as a flat block (``imola_cqs``) and placed twice on the
NIC, one copy per pair of 200GbE ports. Each copy takes completions on its west
edge and sends response descriptors to the RDMA transport engine on its east
edge. Its ports and registers are specified in the Interface document, and its
design in the Specification. This document gives what the chip must provide and
what it receives.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - side
     - requirement
   * - ``core_clk``
     - south, mid-edge
     - 850 MHz, 100 MHz in scan shift
   * - ``ahb_hclk``
     - north
     - 400 MHz fabric clock, asynchronous to ``core_clk``, 100 MHz in scan shift
   * - ``core_rst_n``
     - south
     - from a register in the chip's reset controller, synchronous to ``core_clk``
   * - ``ahb_hresetn``
     - north
     - from the chip's reset controller, synchronous to ``ahb_hclk``
   * - ``tick_1us``
     - north
     - one-cycle pulse synchronous to ``core_clk``, once a microsecond (every 850 cycles)

The block's core clock insertion delay is at most 350 ps with at most 80 ps of
skew, so that it balances with its neighbours on the same clock root. The
measured insertion delay comes with the timing model.

The table gives the insertion delay of ``core_clk`` as the block's clock check
(``make check-clock``) measured it on the layout of the release-bar sign-off run
(commit 79a4dce). Insertion counts from the input of the ``BUFx4_ASAP7_75t_R``
that drives the clock port to each register and SRAM clock pin, without OCV
derates, and skew is the spread between the earliest and the latest of these
pins. The mean arrival is the mean over the registers, counted from the block's
clock pin with no driver, and is the figure that the port budgets count from.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, min (ps)
     - insertion, max (ps)
     - skew (ps)
     - mean arrival from the pin (ps)
   * - SS
     - 257.9
     - 309.8
     - 51.9
     - 255.1
   * - TT
     - 191.3
     - 234.6
     - 43.3
     - 192.9
   * - FF
     - 153.1
     - 194.3
     - 41.2
     - 158.7

Each timing model gives the insertion delay as its ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``core_clk`` and ``ahb_hclk``, tabulated by the
transition at the clock pin. At a transition of 0 ps they are 234.4 and
298.7 ps at SS, 176.5 and 227.4 ps at TT, and 142.5 and 189.1 ps at FF. Behind
the same driver the models give 243.9 and 310.5 ps at SS and 146.9 and 194.6 ps
at FF, so the maximum agrees with the check within 1 ps. The model's minimum is
6 to 14 ps lower because it takes each pin's early arrival, where the check
takes the late one.

Both resets are asserted and released on an edge of their own clock and are used
inside the block without a synchronizer. ``core_rst_n`` gates ``cpl_ready``,
``sqh_ready``, ``crd_ready`` and ``dsc_valid`` combinationally, so that no
transfer is accepted in a cycle in which it is low. It must therefore be driven
from a register to meet its early budget (see Port budgets).

A core reset loses all responses, credits and lists in the block. After it, a
256-cycle initialization runs before the input streams become ready, and
accesses to core registers end with ERROR until ``STATUS.core_ready`` reads 1.
An AHB reset alone resets the register port, and the core keeps scheduling.

Credits after reset
-------------------

Credits are 0 after each core reset. After each core reset the transport engine
must discard the credit returns still outstanding towards the block and post each
queue's full allowance on the credit port. Without credits no descriptor is sent,
and once the response buffer is full completions stall.

Response buffer limit
---------------------

The response buffer has 512 entries. A queue with *k* pending responses holds
*k* + 1 entries, so 256 queues with one response each and no credit fill the
buffer and stall all completions. Credit returns are what drain it. The chip must
not make credit returns depend on the block accepting completions, because the
two would then wait on each other.

``cpl_ready`` and ``crd_ready`` can also fall for short periods under bursts of
activations, while the block's list updates catch up.

Port budgets
------------

Each budget is the time used outside the block, at the slow corner, against the
mean clock arrival at the block's registers. It holds for all signals of the
interface in both directions.

.. list-table::
   :header-rows: 1

   * - interface
     - side
     - ports
     - budget (ps)
   * - completions
     - west
     - ``cpl_valid``, ``cpl_ready``, ``cpl_data[159:0]``
     - 620
   * - SQ-head updates
     - west
     - ``sqh_valid``, ``sqh_ready``, ``sqh_data[31:0]``
     - 530
   * - credit returns
     - east
     - ``crd_valid``, ``crd_ready``, ``crd_data[31:0]``
     - 450
   * - descriptors
     - east
     - ``dsc_valid``, ``dsc_ready``, ``dsc_data[191:0]``
     - 420
   * - AHB-Lite
     - north
     - ``ahb_*`` including ``ahb_hresetn``
     - 1,100
   * - tick
     - north
     - ``tick_1us``
     - 588 (half the core period)
   * - core reset
     - south
     - ``core_rst_n``
     - 200
   * - all ports, in scan shift
     - all
     - including ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` on the south edge
     - 5,000 (half the shift period)

Each port is driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. The two clock domains are
asynchronous and need no timing between them at the chip.

A timing model has no registers to count from. At a model's port, a budget is
applied against the clock at the block's own clock pin, with the mean arrival
of that clock added to an input delay and taken off an output delay. The
standalone SDCs give the mean arrival of both clocks at each corner in
``imola_cqs_clock_arrival``.

Power and bumps
---------------

The block's grid is fed from bumps landing on M7 over the block. The chip must
land its bumps over the block as in the table below. Each bump is taken as its
16 um pad over the M7 straps of its own net beneath it. This is the only plan
for which the drop has been judged (``signoff/power_sources.toml``, made by
``scripts/power_sources.tcl`` from the floorplan). Any other plan, a wider
pitch in particular, needs its own run of the drop analysis before it is used.
For a mirrored copy the plan is mirrored with the block.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - rows (y of the bump centre)
     - 23.16, 59.77, 96.38 and 132.98 um, 36.6 um apart, the outer two centred on the south and north macro rows
   * - columns
     - 6 over the core width, 35.8 um apart from the core edge at x = 2.16 um
   * - bumps in a column
     - one VDD and one VSS, at a quarter and at three quarters of the column (x = 11.11 + 35.8 *k* and 29.01 + 35.8 *k* um)
   * - order
     - VDD at the quarter in the south row and the third row, VSS at the quarter in the other two
   * - pad
     - 16 x 16 um on M7

With this plan the static drop at SS is VDD 2.45% and VSS 2.57% (release-bar
sign-off run of commit 79a4dce, with the macro power of the
Specification, section Memories). The figures are estimates, because the SRAMs
have typical views only.

The block's static IR drop is at most 3% per rail at SS. This is the block's
share of the chip's budget, and the drop in the chip's own supply above the bumps
is not included in it.

Metal stack
-----------

The block uses M1 to M7 only and contains no shape or via above M7. Its grid is
M1 rails with M6 and M7 straps, and its signals use M2 to M7. The abstract
obstructs M1 to M7 over the whole block, and chip wiring must run around it.

Two copies
----------

Both copies are the same hardened block with the same views. Each copy has its
own resets, tick, AHB select and stream ports. Both core clocks come from one
root and are balanced with the measured insertion delay. A copy may be mirrored,
but it must keep its bump rows lined up with its macro rows, and its pin sides
turn with it.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - use
   * - ``scan_en``
     - in
     - shift enable, low in functional mode, also the test enable of the clock gates
   * - ``scan_in[15:0]``
     - in
     - chain inputs, chains 0 to 14 in the ``core_clk`` domain and chain 15 in the ``ahb_hclk`` domain
   * - ``scan_out[15:0]``
     - out
     - chain outputs

The block has two modes, functional (``func``) and scan shift (``shift``).
All flops are scan flops, and each chain holds at most 600 flops within one
clock domain.

Hand-off views
--------------

``make handoff`` writes the views to ``build/handoff`` from the final layout.
Each timing model is written in a session of its own corner, from the
functional constraints without the inputs' driving cell, which would count into
every arc. The block's 5% OCV derates and the SRAMs' own derates stay in, so
the models' setup and hold arcs carry the block's on-chip variation. The chip
derates the models' delay arcs as it derates its own cells, as for any cell.
The models time the clock tree as built, so their clock-to-output and setup
arcs contain the measured insertion delay. A reader must propagate the clock
into a model for its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs to
count.

Read as the chip reads them (``make handoff``, runs/handoff.rst), the models
agree with the block's sign-off within 17 ps at the stream and AHB outputs and
within 2 ps at the AHB inputs. At the inputs of the ``core_clk`` domain they
read up to 32 ps more setup slack and up to 24 ps more hold slack than sign-off
at SS, and up to 29 and 18 ps more at FF. The block's own sign-off figures are
the ones that hold, and the chip must keep that difference as margin at those
inputs.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - GDS
     - ``imola_cqs.gds``
     - merged layout of the block
   * - LEF abstract
     - ``imola_cqs.lef``
     - outline, pins and obstructions on the cut stack
   * - Liberty timing models
     - ``imola_cqs_SS.lib``, ``imola_cqs_TT.lib``, ``imola_cqs_FF.lib``
     - port timing in functional mode at each corner
   * - netlist
     - ``imola_cqs.v``
     - routed gate-level netlist
   * - SPEF
     - ``imola_cqs.spef``
     - extracted parasitics of the routed block
   * - SDC
     - ``imola_cqs_func.sdc``, ``imola_cqs_shift.sdc``
     - the constraints of each mode, standing alone
   * - stack-derivation script
     - ``scripts/derive_platform.tcl`` in the repository
     - derives the M7 platform from the kit's LEF, routing and extraction set-up

The SDCs are written by the timer from a session of the final layout with its
parasitics at SS, after the block's own constraints have been read. They hold
the clocks, case settings, exceptions, derates, drivers, loads and port delays
of their mode and source no other file. Each port delay names the register
whose clock arrival was nearest the mean at SS as its reference pin, so the
delays follow the tree at every corner when the block is timed from its netlist.
Times are in ps and loads in fF, and the driving cell names no library.

The chip reads these files in each mode:

.. list-table::
   :header-rows: 1

   * - timing
     - mode
     - files
   * - with the models
     - functional
     - ``imola_cqs.lef``, the model of the corner, and the clocks and port
       budgets of ``imola_cqs_func.sdc`` applied at the block's ports with
       ``imola_cqs_clock_arrival``
   * - flat, with the block's netlist
     - functional
     - ``imola_cqs.v``, ``imola_cqs.spef``, ``imola_cqs_func.sdc``
   * - flat, with the block's netlist
     - scan shift
     - ``imola_cqs.v``, ``imola_cqs.spef``, ``imola_cqs_shift.sdc``

The models hold functional timing only, so scan shift is timed from the
netlist.

``make handoff`` then reads the views once as the chip will
(``scripts/check_views.tcl``). It places two copies in a top netlist, the second
mirrored east of the first, and fails if a signal pin of the abstract or of
either copy lies off its side, if a shape lies above M7, or if the abstract
differs in size from the die. The sides are read from the tables of this
document (Clocks and resets, Port budgets) and of the Interface document
(Streams), and a pin that they give no side, or two, fails too. It then
times both copies' ports with the SS and FF models under the functional
budgets and lists the slack of each interface beside sign-off's figure.

Cut platform
------------

``scripts/derive_platform.tcl`` derives the M7 platform from the kit's ASAP7
platform, and ``scripts/check_platform.tcl`` checks the result against the kit.
``make platform`` runs both and rebuilds the platform whenever a kit file that
they read, or either script, changes. A chip flow on the same stack runs the
same target, or the two scripts with the kit folder and an output folder as
arguments, and sets ``PLATFORM_DIR`` to the output.

.. list-table::
   :header-rows: 1

   * - input, in the kit
     - output, in ``build/platform/asap7_m7``
   * - ``lef/asap7_tech_1x_201209.lef``
     - the same file without the LAYER, VIA and VIARULE statements of M8, M9,
       V7, V8 and V9
   * - ``rcx_patterns.rules``
     - the same rules without the tables of the removed levels, with the
       levels above renumbered (Pad moves from 10 to 8)
   * - ``setRC.tcl``, ``fastroute.tcl``, ``openRoad/make_tracks.tcl``,
       ``openRoad/pdn/*.tcl``
     - the same commands less those that name a removed layer
   * - every other file
     - a symbolic link to the kit's own

Only files that change are written, which on the present kit are the
technology LEF, the extraction rules, ``setRC.tcl`` and
``openRoad/make_tracks.tcl``. The Pad layer is neither a metal nor a via of the
removed ones and stays.

The check fails unless every kit file is reached, the routing layers are the
kit's less M8 and M9, no set-up file names a removed layer, the extraction
rules count the layers of the cut stack, and each written file equals the kit's
less whole statements, commands or tables of removed layers. Files that the
derivation leaves as links are not compared. ``tests/cases/bad_platform.tcl``
makes a broken copy of a cut platform (``no_pad`` deletes Pad, ``via_rc``
leaves a V7 resistance in ``setRC.tcl``), on which the check must fail.
