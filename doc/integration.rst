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
     - 850 MHz (1 GHz in the 1 GHz grade, see Speed grades), 100 MHz in scan shift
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
     - one-cycle pulse synchronous to ``core_clk``, once a microsecond (every 850 cycles, 1,000 at 1 GHz)

The block's core clock insertion delay is at most 350 ps with at most 80 ps of
skew, so that it balances with its neighbours on the same clock root. The
measured insertion delay comes with the timing model.

The table gives the insertion delay of ``core_clk`` as the block's clock check
(``make check-clock``) measured it on the layout of the release-bar sign-off run
of release 1.0 (commit 79a4dce). Section Speed grades gives both grades'
figures on the layouts of release 1.1. Insertion counts from the input of the ``BUFx4_ASAP7_75t_R``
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

``cpl_ready`` and ``crd_ready`` can also fall under bursts of activations, while
the block's list updates catch up, for a time that the Interface document does
not bound (section Completions).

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

Sign-off does not count a budget from the chip's clock. Each port delay names
one register of the block as its reference, the one whose clock arrival lies
nearest the mean over all registers, and the timer takes that register's
arrival with the block's 5% derates: the late arrival on every max path and the
early arrival on every min path, for inputs and outputs alike. Counted from the
clock at the block's clock pin, a budget *b* therefore means the following at
the chip, where *L* and *E* are the late and early arrivals of the reference
register:

.. list-table::
   :header-rows: 1

   * - port delay
     - counted from the clock at the block's clock pin
   * - input, max
     - *b* + *L*
   * - input, min
     - *E*
   * - output, max
     - *b* − *L*
   * - output, min
     - −\ *E*

The arrivals were measured on the release layout from the clock pin, with the
derates and without a driver. The standalone SDCs carry them as
``imola_cqs_reference_arrival``, beside the mean arrival in
``imola_cqs_clock_arrival``.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean (ps)
     - early *E* (ps)
     - late *L* (ps)
   * - ``core_clk``
     - SS
     - 255.1
     - 234.8
     - 275.4
   * - ``core_clk``
     - TT
     - 192.9
     - 177.1
     - 208.7
   * - ``core_clk``
     - FF
     - 158.7
     - 146.8
     - 170.7
   * - ``ahb_hclk``
     - SS
     - 43.5
     - 39.7
     - 47.3
   * - ``ahb_hclk``
     - TT
     - 32.8
     - 30.1
     - 35.6
   * - ``ahb_hclk``
     - FF
     - 27.0
     - 24.8
     - 29.1

In functional mode the budgets come to these figures at the block's clock pin.
The earliest input is *E* and the least output delay −\ *E* on every
interface of a clock.

.. list-table::
   :header-rows: 1

   * - interface
     - budget (ps)
     - latest input, SS / TT / FF (ps)
     - output max delay, SS / TT / FF (ps)
   * - completions
     - 620
     - 895.4 / 828.7 / 790.7
     - 344.6 / 411.3 / 449.3
   * - SQ-head updates
     - 530
     - 805.4 / 738.7 / 700.7
     - 254.6 / 321.3 / 359.3
   * - credit returns
     - 450
     - 725.4 / 658.7 / 620.7
     - 174.6 / 241.3 / 279.3
   * - descriptors
     - 420
     - 695.4 / 628.7 / 590.7
     - 144.6 / 211.3 / 249.3
   * - AHB-Lite
     - 1,100
     - 1,147.3 / 1,135.6 / 1,129.1
     - 1,052.7 / 1,064.4 / 1,070.9
   * - tick
     - 588
     - 863.4 / 796.7 / 758.7
     - none
   * - core reset
     - 200
     - 475.4 / 408.7 / 370.7
     - none

The chip meets a budget when its own paths fit these figures, with its own
clock arrival at the block's clock pin as the origin. Note that the late
arrival on both ends of a max path is the timer's reading of a reference pin.
It gives an output 40.6 ps more at SS than the early arrival would (*L* − *E*),
and it is the figure that the block was signed off with. The same rule holds in
scan shift with a budget of 5,000 ps.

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
obstructs M1 to M6 over the whole block, and M7 everywhere but over the supply
straps. Each M7 strap of ``VDD`` and ``VSS`` is left open with 72 nm around it
(the M7 spacing of wide metal), so that the chip's supply vias and stubs can
land on it without a short against the obstruction. The 2.15 um between a
strap's end and the outline stay obstructed, since on the 850 MHz layout two
south columns and on the 1 GHz layout four north columns carry signal wires.
``make handoff`` checks on the GDS that the openings hold no other metal
(``scripts/check_openings.py``). Chip wiring must run around the block.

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

Speed grades
------------

The block comes in two speed grades, which are the same design with the same
outline, pins and grid, so that the chip floorplan takes either. Each grade has
its own views, built by ``make LEVEL=imola_cqs handoff`` and
``make LEVEL=imola_cqs_1ghz handoff`` into ``build/LEVEL/handoff``, and
``make handoff-grades`` builds both and checks that the two abstracts are alike
in size, pins and supply shapes. Every signal pin of both grades is fixed at
the position of the committed list ``flow/pin_positions.txt`` (written from
the 850 MHz placement), so the two abstracts have the same pins. The port
budgets, ``ahb_hclk``, scan shift and
the ``core_rst_n`` budget of 200 ps are the same in both. At 1 GHz ``tick_1us``
comes every 1,000 cycles and its input budget is 500 ps.

The clock figures are those of the project's clock check, counted as in the
table of Clocks and resets, on the layouts of the whole runs of c3ae32f at
both grades, which later commits rebuild unchanged. The 1 GHz tree differs
with its macro leaf buffers and hold repair. It comes out about 30 ps later
at its earliest sinks and with less skew, and both grades stay inside the
350 ps and 80 ps of the specification.

.. list-table::
   :header-rows: 1

   * - grade
     - ``core_clk``
     - corner
     - insertion, min (ps)
     - insertion, max (ps)
     - skew (ps)
     - bank macros to scheduler (ps)
   * - ``imola_cqs``
     - 850 MHz
     - SS
     - 248.4
     - 286.1
     - 37.7
     - 24.2
   * - 
     - 
     - TT
     - 185.9
     - 216.4
     - 30.6
     - 21.6
   * - 
     - 
     - FF
     - 147.8
     - 180.1
     - 32.4
     - 22.3
   * - ``imola_cqs_1ghz``
     - 1 GHz
     - SS
     - 281.0
     - 306.5
     - 25.5
     - 8.8
   * - 
     - 
     - TT
     - 207.5
     - 232.3
     - 24.8
     - 11.5
   * - 
     - 
     - FF
     - 165.9
     - 193.4
     - 27.6
     - 13.0

Drop-in check
~~~~~~~~~~~~~

A functional ECO is made on the routed layout of a grade and must leave the
block a drop-in for that grade at the chip. The ECO level ``imola_cqs_eco1``
stands in for ``imola_cqs``, and ``imola_cqs_1ghz_eco1`` for
``imola_cqs_1ghz``. ``make check-dropin`` compares the level's views in
``build/LEVEL/handoff`` with those of its base grade in
``build/GRADE/handoff`` (``scripts/compare_dropin.py``). The abstract must
equal the base abstract exactly, at the database resolution of the LEF. Each
model must match the base model at every port within 2 ps and 0.1 fF. At the
port driver of Port budgets (``BUFx4_ASAP7_75t_R``, about 2 ps/fF at SS)
0.1 fF moves the delay by 0.2 ps. A port that differs by more fails, unless
``DROPIN_ARGS`` raises its limit with a reason
(``--raise [MODEL:]PORTS PS REASON``), which the log then prints beside the
port's figure. The functional models at SS, TT and FF and the scan shift
models at SS and FF are compared and reported one by one.

.. list-table::
   :header-rows: 1

   * - view
     - compared
     - rule
   * - abstract
     - ``SIZE``, ``CLASS``, ``FOREIGN``, ``ORIGIN``, ``SYMMETRY``
     - equal
   * - abstract
     - every pin: direction, use, antenna and shape statements, and each
       shape of each port by layer and rectangle
     - equal
   * - abstract
     - the M7 straps of ``VDD`` and ``VSS``
     - equal
   * - abstract
     - obstructions, every rectangle on every layer
     - equal
   * - model
     - library header (thresholds, nominal conditions, voltage map) and the
       pin and bus lists
     - equal, with the time and capacitance units converted
   * - model
     - each pin's strings (``direction``, ``clock``, ``same_signal``)
     - equal
   * - model
     - each timing group, found by related pin, timing type, sense and
       ``sdf_cond``: ``cell_rise``, ``cell_fall``, ``rise_transition``,
       ``fall_transition``, ``rise_constraint`` and ``fall_constraint``, in
       the delay and check arcs and in ``min_clock_tree_path``,
       ``max_clock_tree_path``, ``minimum_period`` and ``min_pulse_width``
     - largest difference of the table values within 2 ps
   * - model
     - ``max_transition`` and the least delay in ``ways_through``
     - within 2 ps
   * - model
     - ``capacitance``, ``rise_capacitance``, ``fall_capacitance``, their
       ranges and ``max_capacitance``
     - within 0.1 fF
   * - model
     - cell area
     - reported

A pin, timing group or table found in one file only fails, and so does a
missing file, a line that the script cannot read, a group that it does not
compare, or a model in which no arc was compared. The last index of a
transition axis is the pin's own ``max_transition``, so two layouts seldom
share their tables' indices. Two tables are therefore compared at the indices
of both, each read from the other by linear interpolation, and a point beyond
the other table's last index is extrapolated and named so in the log. The log
holds one line per port and model with the worst difference and the arc and
table where it arises.

``make check-dropin-case`` makes 19 copies of the level's own views, each
with one fault, and compares each with the views, so that its fault is the
only difference. The check must fail on 18 of them with the line that
``tests/cases/dropin.expected`` gives, and pass on the copy whose
``setup_rising`` arcs of ``tick_1us`` are 1.9 ps late at SS.

.. list-table::
   :header-rows: 1

   * - view
     - faults
   * - abstract
     - ``sqh_valid`` one M4 track (48 nm) north, ``sqh_ready`` missing,
       ``tick_1us`` an output, one ``VDD`` strap and one M7 obstruction
       64 nm shorter, the outline 54 nm wider
   * - model
     - the ``setup_rising`` arcs of ``tick_1us`` 3 ps late at SS, the
       ``max_clock_tree_path`` of ``core_clk`` 3 ps late at TT, the
       ``rise_transition`` tables of ``cpl_ready`` 2.5 ps slower at FF, the
       capacitance of ``tick_1us`` 0.2 fF more, the ``max_capacitance`` of
       ``cpl_ready`` 46.08 fF less, the least delay through ``core_rst_n``
       2.5 ps more, a hold arc of ``sqh_valid`` missing in the shift model,
       the port ``sqh_ready`` missing
   * - file
     - the TT model cut after half its lines, a semicolon missing, the scan
       shift FF model missing, an SS model without timing groups

ECO 1 against its grades
~~~~~~~~~~~~~~~~~~~~~~~~

Both ECO levels pass the drop-in check with the differences below stated, on
the layouts of the revision (release 1.3). Each abstract equals its grade's
abstract in size, in all 552 signal pins, in the 38 ``VDD`` and 37 ``VSS``
straps and in the 238 obstruction rectangles. Every port of every model is
within 2 ps and 0.1 fF of the grade's model, except the ports in the table.
The new wires of the ECO run beside the cells that drive them, and the
coupling adds to their load. They were not traced one by one. The budgets of
these ports are met at both ECO levels by sign-off, whose timing takes the
same wires.

.. list-table::
   :header-rows: 1

   * - level
     - ports beyond 2 ps or 0.1 fF against the grade's model
     - worst, SS
     - limit raised to
   * - ``imola_cqs_eco1``
     - ``core_rst_n`` (setup), ``dsc_data`` bits 19, 119, 127, 135, 155
     - 5.5 ps (``dsc_data[19]``, ``core_rst_n``), 1.31 fF (``dsc_data[119]``)
     - 6 ps, 1.4 fF
   * - ``imola_cqs_1ghz_eco1``
     - ``dsc_data`` bits 130, 175, 179
     - 7.9 ps (``dsc_data[179]``), 0.17 fF (``dsc_data[175]``)
     - 8.5 ps, 0.2 fF

On the layouts of release 1.2 the ports were seven descriptor outputs at each
grade, up to 8.6 ps (runs/eco1.rst). A chip that was timed with a grade's
models takes the ECO level's models, or keeps the margin above on these ports.

Functional ECO 2
~~~~~~~~~~~~~~~~

Functional ECO 2 is made on the ECO 1 layouts, and each of its levels stands
in for the ECO 1 level of its grade at the chip: ``imola_cqs_eco2`` for
``imola_cqs_eco1`` and ``imola_cqs_1ghz_eco2`` for ``imola_cqs_1ghz_eco1``.
``make check-dropin`` compares the level's views with those of the ECO 1 level
(``build/ECO1_LEVEL/handoff``), by the rules of the table above. The abstract
must equal the ECO 1 abstract in size, pins, obstructions and supply shapes.
The change lies on M2 to M4 and V1 to V3 alone, beneath the abstract's
obstructions of M1 to M6 over the whole block. Each model must be within 2 ps and 0.1 fF of the ECO 1
model at every port, or the port is stated with its figure and reason.
On the record layouts the abstracts are equal, and the models differ at the
ports below, each stated with its cause and passed by ``make check-dropin``
with a raised limit or a list of dropped checks (``eco/eco.mk``; figures from
the views of 2bdbdb6, SS unless named):

.. list-table::
   :header-rows: 1

   * - Ports
     - 850 MHz
     - 1 GHz
     - Cause
   * - ``ahb_haddr[15:3]``, ``ahb_hsel``, ``ahb_htrans[1]``, ``ahb_hready``,
       ``ahb_hresetn``; ``ahb_hclk`` minimum period
     - up to 73.7 ps more setup; period 63.5 ps longer
     - up to 93.3 ps more setup; period 75.8 ps longer
     - ``VERSION`` bit 1 comes from a spare AO21 in series with read data
       bit 1's next state (42 ps of the ``ahb_hresetn`` path at 850 MHz in
       sign-off's SS report)
   * - ``cpl_data[95:64]``
     - setup and hold checks dropped
     - checks kept, moved by up to 49.1 ps
     - at 1 GHz the dword 2 reduction still reaches the D pin of
       ``u_ingress.cpl_drop_inc``, whose loads moved to a constant (traced
       for ``cpl_data[64]``); why those checks moved was not traced
   * - ``ahb_haddr[2]``, ``ahb_hrdata[13]``
     - within 2 ps
     - 11.1 ps, 5.8 ps
     - not traced

The AHB interface keeps its own budget: sign-off's worst slack into read data
bit 1 is 728 ps at 850 MHz (SS). A chip timed with the ECO 1 models takes the
ECO 2 models, or keeps these margins on the AHB inputs.

The 32 inputs ``cpl_data[95:64]`` keep their pins, their capacitance and the
budget of the completions, and lose their timing checks. On the ECO 2 layouts
nothing that they drive reaches an output or a register that an output
depends on (Specification, section Functional ECO 2), so a setup or hold check
that a model or sign-off still gives for them (at 1 GHz, into the drop pulse
register) ends at an unobservable register and need not be met.

On the ECO 2 layouts the back end may send whole completion queue entries with
dword 2 filled. On the grades' own layouts and on those of ECO 1 it must send
dword 2 as zero, since a completion with dword 2 set is dropped there and
counted in ``CPL_DROP``. ``VERSION`` reads 0x0001_0002 on the ECO 2 layouts
and 0x0001_0000 on all others, so software can tell the ECO 2 layouts apart
but not the ECO 1 layouts from the grades' own (Interface, section Registers).

Layout revision against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 lays both grades out again, with the same outline, pins, grid and
supply straps. ``make check-release-dropin`` compares each grade's views with
release 1.1's views of the grade, built by ``make handoff`` from commit
9a63281. The abstracts are equal in size, in all 552 signal pins, in the
supply straps and in the 238 obstruction rectangles, so the chip floorplan
takes the revision unchanged.

The timing models are not. On the points that both tables cover, 550 (850 MHz) and 548 (1 GHz) of the
552 ports move by more than 2 ps, for these reasons:

- The clock tree was built again on the new placement. The insertion delay at
  SS is 297.5 ps at 850 MHz (286.1 before) and 297.9 ps at 1 GHz (306.5), so
  every register-timed arc of every port moves with it.
- Hold cells on port paths changed. Port input registers now take ``HB1xp67``
  where chains of ``BUFx2`` stood, so the hold checks of the stream and AHB
  inputs move by tens of picoseconds (up to 36 ps at ``ahb_haddr``).
- Setup repair sized the output drivers differently (``dsc_data[183]`` is
  driven by a ``BUFx6f`` where a ``BUFx2`` stood), so the output transition
  and delay tables at large loads move by up to several hundred picoseconds,
  and so do the outputs' ``max_capacitance``.
- The ``tick_1us`` buffer now stands at its pin (below).

.. list-table:: Ports beyond 2 ps against release 1.1's SS model, by interface
   :header-rows: 1

   * - interface
     - ports, 850 MHz / 1 GHz
     - largest, 850 MHz / 1 GHz (ps)
   * - completions (``cpl_*``)
     - 162 / 162
     - 392.5 (``cpl_ready``, from ``core_rst_n`` at 92 fF) / 139.2
   * - SQ-head updates (``sqh_*``)
     - 34 / 34
     - 88.2 / 114.6
   * - credits (``crd_*``)
     - 34 / 34
     - 154.6 / 129.1
   * - descriptors (``dsc_*``)
     - 194 / 194
     - 323.8 / 292.8
   * - AHB-Lite (``ahb_*``)
     - 91 / 88
     - 157.8 (``ahb_hresp``) / 80.2 (``ahb_hresetn``)
   * - ``core_clk``, ``core_rst_n``, ``tick_1us``
     - 3 / 3
     - 45.2 (``core_rst_n``) / 36.2 (``tick_1us``)
   * - scan (``scan_*``)
     - 32 / 33
     - 283.7 / 169.4 (``scan_out``)

A chip timed with release 1.1's models takes the models of release 1.3. The
new models are compared with the flat block in the two-copy top as before
(section Models against the flat block), and the chip's budgets are those of
section Port budgets at both releases.

With its buffer at the pin, the ``tick_1us`` model now reads the block's own
hold within 0.4 ps at SS at 850 MHz (model 50.1 ps, flat 50.5 ps, the model
the pessimistic side), and at 1 GHz within 0.5 ps (64.2 against 64.7 ps),
where release 1.1's model read up to 7 ps more hold slack than the block
(table above).

Hand-off views
--------------

``make handoff`` writes the views to ``build/handoff`` from the final layout.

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
   * - Liberty timing models, functional
     - ``imola_cqs_SS.lib``, ``imola_cqs_TT.lib``, ``imola_cqs_FF.lib``
     - port timing in functional mode at each corner
   * - Liberty timing models, scan shift
     - ``imola_cqs_shift_SS.lib``, ``imola_cqs_shift_FF.lib``
     - port timing in scan shift at the slow and fast corners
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

Timing models
~~~~~~~~~~~~~

Each timing model is written in a session of its own corner and mode, from the
block's constraints of that mode without the inputs' driving cell, which would
count into every arc. The block's 5% OCV derates and the SRAMs' own derates
stay in, so the models' setup and hold arcs carry the block's on-chip
variation. The delay arcs carry no derate of the block, and the chip derates
them once, as it derates its own cells. The chip's derates do not reach the
setup and hold arcs. The models time the clock tree as built, so their clock-to-output and
setup arcs contain the measured insertion delay. A reader must propagate the
clock into a model for its ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs to count.

The model writer leaves out timing arcs that start at an output pin, such as
CON to SN of the full adders on the credit and SQ-head paths. The same session
therefore times every input's setup and hold with the whole timer, at zero
transitions and without uncertainty, and raises any table whose first entry
reads less by the difference. On the release layout this raised the setup
tables of 10 to 20 credit-return inputs and 6 SQ-head inputs at each corner,
by up to 16.7 ps at SS, 12.8 ps at TT and 10.1 ps at FF. No hold table was
raised.

The model writer times the inputs of one gate that carry one signal as
switching together, where OpenSTA, at sign-off and at the chip, times them one
by one. The model sessions therefore time them one by one too (Tools, section
Hand-off views). Before, a model read less slack wherever a reset reached two
inputs of one gate: 6.4 ps of setup on ``core_rst_n`` and 7.1 ps of hold from
``ahb_hresetn`` to ``ahb_hresp`` at SS on the 1 GHz layout, and up to 12.2 ps
of setup on ``core_rst_n`` at TT on the 850 MHz layout of release 1.1.

The scan shift models are written the same way from the shift constraints.
In them ``scan_en``, ``core_rst_n`` and ``ahb_hresetn`` are held at 1 and have
no arcs.

The chip reads these files in each mode:

.. list-table::
   :header-rows: 1

   * - timing
     - mode
     - files
   * - with the models
     - functional
     - ``imola_cqs.lef``, ``imola_cqs_SS.lib`` (``_TT``, ``_FF``), and the clocks
       and port budgets of ``imola_cqs_func.sdc`` counted from the clock at the
       block's pin with ``imola_cqs_reference_arrival`` (Port budgets)
   * - with the models
     - scan shift
     - ``imola_cqs.lef``, ``imola_cqs_shift_SS.lib`` or ``imola_cqs_shift_FF.lib``,
       and ``imola_cqs_shift.sdc`` applied in the same way
   * - flat, with the block's netlist
     - functional
     - ``imola_cqs.v``, ``imola_cqs.spef``, ``imola_cqs_func.sdc``
   * - flat, with the block's netlist
     - scan shift
     - ``imola_cqs.v``, ``imola_cqs.spef``, ``imola_cqs_shift.sdc``

There is no TT model of scan shift, since shift runs at 100 MHz and its
figures at SS and FF bound it.

Standalone constraints
~~~~~~~~~~~~~~~~~~~~~~

The SDCs are written by the timer from a session of the final layout with its
parasitics at SS, after the block's own constraints have been read. They hold
the clocks, case settings, exceptions, derates, drivers, loads and port delays
of their mode and source no other file. Each port delay names the register
whose clock arrival was nearest the mean at SS as its reference pin, so the
delays follow the tree at every corner when the block is timed from its netlist.
Times are in ps and loads in fF, and the driving cell names no library.

Flat timing at the chip
~~~~~~~~~~~~~~~~~~~~~~~

A flat run reads ``imola_cqs.spef`` once for each copy with ``read_spef -path``.
The port nets then keep the top's names, and OpenSTA looks for their parasitics
under those names, so it times them as bare pins. On ``tick_1us``, whose net
holds 15.7 fF, the flat block then read 58 ps more setup slack and 47 ps less
hold slack at SS. The port nets must therefore be read
again under the top's names, as ``scripts/compare_views.tcl`` writes them.

In scan shift OpenSTA passes no rising edge through a clock gate whose test
enable is held at 1, and leaves the registers behind the 82 clock gates
untimed (the descriptor outputs among them). A flat shift run must hold
``scan_en`` at 1 on the scan flops' enables only, as the comparison does.

Models against the flat block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` times a top of two copies, the second mirrored, twice with the
same top constraints: once with the models and once flat, with the block's
netlist and SPEF. The clocks are created at the copies' clock pins, each input
is driven by a ``BUFx4_ASAP7_75t_R`` and each output loaded with 10 fF, the
chip's 5% derates apply, and the port budgets count from the top's clock as in
Port budgets. It runs functional mode at SS, TT and FF and scan shift at SS and
FF, one corner a session. For each copy, interface, direction and check, the
model's worst slack must lie within 5 ps of the flat block's, unless the table
below gives a wider bound for the grade. The results are in the hand-off
record of the run records.

A Liberty pin is a lumped capacitance, and the two readings of a port net
differ for that reason. The chip's driver sees the whole net as its load,
without the wire's resistance, so its ramp at the pin is slower than the real
one, and the model's arcs, tabulated from a ramp at the port through the
extracted net, then count the net's delay and slope once more. The model
therefore sees every port's signal late. On a data input it reads more hold
slack and less setup slack than flat timing, and on the clock pin the reverse,
so that the two parts cancel in part. Most port nets end at a buffer beside the
pin, and the other interfaces agree within 3.5 ps. ``tick_1us`` runs from the
north edge to its input buffer inside the block (12 fF and 9 to 10 ps of wire
at SS on the 1 GHz layout), and differs most.

The data port's part of the difference is the lumped driver's delay and the
model writer's path from its ramp, against the same driver into the extracted
net. It is the largest difference that the mechanism can give, because the
clock pin's part only reduces it. On ``tick_1us``, with the driver of Port
budgets, it comes to these figures on the layouts of commit c3ae32f:

.. list-table::
   :header-rows: 1

   * - grade
     - setup, SS / TT / FF (ps)
     - hold, SS / TT / FF (ps)
     - measured against flat, setup and hold at SS (ps)
   * - ``imola_cqs``
     - 7.8 / 6.9 / 5.9
     - 4.1 / 4.1 / 3.8
     - −3.5, +3.4
   * - ``imola_cqs_1ghz``
     - 11.5 / 9.9 / 7.2
     - 7.0 / 6.1 / 4.7
     - −7.3, +6.3

In hold the model reads more slack than the block has. A chip that times
``tick_1us`` with the models must leave the hold figure of this table, rounded
up, as margin on that port, or time the port flat. The other inputs read up
to 3.4 ps more hold slack in the model (the completions at 850 MHz), which
lies within the 5 ps of the comparison but was not traced.

The table below lists the cases that a Liberty model cannot carry within
5 ps. The bound of a ``tick_1us`` row is the data port's part, rounded up to
the next ps, and a row holds for the grade that it names. A positive
difference means that the model reads more slack.

.. list-table::
   :header-rows: 1

   * - grade
     - mode
     - corner
     - interface
     - direction
     - check
     - bound (ps)
     - reason
   * - imola_cqs_1ghz
     - func
     - SS
     - tick
     - in
     - setup
     - 12
     - data port 11.5 ps, of which 3.7 ps are the model writer's late
       wire delay, which grows with the ramp at the port where OpenSTA's
       does not. The model reads 7.3 ps less.
   * - imola_cqs_1ghz
     - func
     - SS
     - tick
     - in
     - hold
     - 7
     - data port 7.0 ps. The model reads 6.3 ps more.
   * - imola_cqs_1ghz
     - func
     - TT
     - tick
     - in
     - setup
     - 10
     - data port 9.9 ps. The model reads 6.5 ps less.
   * - imola_cqs_1ghz
     - func
     - TT
     - tick
     - in
     - hold
     - 7
     - data port 6.1 ps. The model reads 5.6 ps more.
   * - imola_cqs_1ghz
     - shift
     - SS
     - tick
     - in
     - setup
     - 12
     - as in functional mode at SS, 6.4 ps less
   * - imola_cqs_1ghz
     - shift
     - SS
     - tick
     - in
     - hold
     - 7
     - as in functional mode at SS, 6.3 ps more

The same run reads the abstract as the chip will (``scripts/check_views.tcl``).
It fails if a signal pin of the abstract or of either copy lies off its side,
if a shape lies above M7, or if the abstract differs in size from the die. The
sides are read from the tables of this document (Clocks and resets, Port
budgets) and of the Interface document (Streams), and a pin that they give no
side, or two, fails too. It then lists the slack of each interface with the SS
and FF models beside sign-off's figure. Sign-off reads its own extraction of
the layout. On the layouts of commit c3ae32f the stream inputs read 6 to 11 ps
more setup slack in the models than at sign-off at SS, and 5 to 8 ps more at
FF. Both extractions give each via the same resistance. They differ most on the
clock trunk, whose wide wires sign-off's extraction reads with 2.5 to 3 times
the resistance, so that its clock reaches the reference register of the
budgets later. The extraction accounts for 2 to 6 ps of each figure at SS.
The rest arises in the reading itself and was not traced. The figures are in
the hand-off record of the run records.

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
