Clock tree and routing
======================

.. image:: routing.png
   :width: 600

These runs take the placed design of the record Floorplan and placement
through the clock tree, routing, fill and GDS on the derived M7 platform. The
netlist is the same (31,289 cells, 7,198 registers, 18 macros). Setup is
judged at SS and hold at FF, on parasitics extracted from the routed layout.
Every figure on a path through an SRAM rests on its typical-only view and is
an estimate.

Clock tree
----------

``core_clk`` runs from its pin at the middle of the south edge through a
designed trunk to four taps, one per quadrant of the core. The spine is on M5
from the pin to the core centre, where it turns into an M6 bar to the middle
of each half. From there an M5 branch runs 30 um north and 30 um south to a
tap in the band next to each macro row. Every trunk and tap cell is a
``BUFx16f_ASAP7_75t_L``.

.. list-table::
   :header-rows: 1

   * - instance
     - place (um, lower left)
     - drives
   * - ``clk_trunk_root``
     - 108.3, 10.5
     - spine and bar (M5, M6)
   * - ``clk_trunk_west``, ``clk_trunk_east``
     - 55.0, 78.0 and 161.7, 77.2
     - branches (M5)
   * - ``clk_tap_west_north``, ``clk_tap_west_south``
     - 55.1, 108.0 and 55.0, 48.1
     - 1,410 and 1,094 sinks
   * - ``clk_tap_east_north``, ``clk_tap_east_south``
     - 162.1, 107.5 and 161.7, 48.1
     - 1,200 and 369 sinks

Each sink goes to the tap of its quadrant, clock gates included. The trunk
nets carry the rule ``CLK_TRUNK``, which sets a width of 0.12 um on M5 and
0.16 um on M6 with 0.096 um spacing on both. The width tables of the
technology LEF start at 0.024 and 0.12 um on M5 and at 0.032 and 0.16 um on
M6, so a plain double width is not legal there, and the spacing table asks
0.072 um next to any wide wire. The router keeps these nets on M5 and M6.
Clock wires are estimated on M5 (19 ohm/um) in place of the platform average
of 51 ohm/um.

Below the taps the tree builder builds one tree per tap, and one behind each
of the 41 clock gates. The gated trees are built first, so that each tap tree
sees the delay behind its gates and balances it against the flops. Each SRAM
clock pin is driven by a dedicated leaf buffer (``BUFx4_ASAP7_75t_L``) placed
beside it, whose input is a sink of the tap tree like a flop, so the macros
are balanced with the registers and get no macro tree. Skew is bounded at
20 ps within each tree. ``ahb_hclk`` has a separate tree in the north gap, a
root buffer and five leaf buffers for its 80 flops.

Arrivals at the register and macro clock pins of ``core_clk`` on the routed
layout, without the OCV derates, as the project's clock script measures
them:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ps)
     - skew (ps)
     - bank macros (ps)
     - scheduler flops (ps)
     - bank to scheduler (ps)
   * - SS
     - 246.1 to 292.8
     - 46.7
     - 252.6 to 275.3
     - 247.6 to 278.0
     - 27.7
   * - TT
     - 183.0 to 222.1
     - 39.2
     - 186.9 to 205.0
     - 186.0 to 208.0
     - 21.1
   * - FF
     - 147.7 to 184.1
     - 36.5
     - 150.4 to 165.8
     - 151.8 to 169.5
     - 19.1

The limits are 350 ps, 80 ps and 30 ps. The worst chase path, from the
context macro of bank 2 to ``u_sched.list_from[2]``, keeps 255 ps at SS.

Each trunk wire on M6 takes five tracks. The bar cannot run straight: the via
stacks from the rails to the M7 straps land on M6 every 2.9 um, so the bar
moves between two tracks at each strap. Its 118 um of M6 take 0.12% of the M6
track length in the core, and together with the 9.07% of the grid the layer is 9.19% taken.

Routing and fill
----------------

Global routing has no edge over its real capacity. With the platform's
adjustment of 25% it reports::

    [INFO GRT-9010] 876 gcell edges exceed the adjusted capacity by 1001 tracks; all have free tracks.

Most of these edges are on M6, between the straps. Detailed routing on
M2 to M7 ends with no violation, and the kit has no antenna rules. Fillers and
decaps are placed before detailed routing, so that the router sees their M1
obstructions. The kit has no metal fill rules, so no metal fill is added. The
GDS is merged from the cut platform's cell views in the results folder, with
the via cells in place, and the SRAMs have no GDS of their own.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - instances
     - area (um2)
     - run time
   * - clock tree, repaired
     - 37.5
     - 0
     - 10.0
     - not run
     - not run
     - 42,993
     - 17,368
     - 27 s
   * - global route, repaired
     - 25.0
     - 0
     - 10.3
     - 0
     - not run
     - 44,601
     - 17,510
     - 27 s
   * - routed, SS setup and FF hold
     - 36.9
     - 0
     - 10.9
     - 0
     - 0
     - 44,601
     - 17,510
     - 1 min 57 s

Instances count cells, taps and macros, and fillers and decaps bring the
final layout to 108,801. The routed design has 39,744 placed
cells without taps, 5,478 of them repair buffers (3,688 for hold), and 582
clock buffers. Utilization is 54.2%. Before repair the tree left setup at
+29.2 ps and hold at -17.4 ps (1,240 ends, -1,702 ps), mostly on the scan
shift paths. The metrics of the tree step are taken before the hook that
reads the constraints again, and show -136 ps and -231 ps. From the placed
database to the GDS the flow takes under 4 minutes on 8 threads, and two runs
from the same database gave the same result.

The report of the flow reads the SPEF once for each corner. The worst setup path
at SS ends at a response buffer address, and the worst hold paths at FF are
AHB register loads and scan shift paths::

    u_rsp_buffer.u_rsp_ram[1].u_macro/addr_in[0]        1345.82 1308.97   36.86 (MET)
    u_regs.access_word[5]$_DFFE_PP_/D                     48.13   58.99   10.86 (MET)
    u_event_in.head_queue[0][9]$_DFFE_PP_/SI             179.11  189.97   10.87 (MET)

A partial sign-off run on the final layout passes placement, routing,
electrical, slack and clocks. It reads setup at +43.0 ps (SS) and hold at
+10.7 ps (FF) in both modes, against +36.9 and +10.9 ps in the flow, and
gives a mean clock latency of 267 ps, a clock skew of 45.8 ps, a port skew of
19.7 ps and a clock slew of 26.0 ps.

Decisions
---------

The tree builder builds each net given to it as a separate tree and
balances it alone. Built in one call, the tap trees took each clock gate for
a flop, and the gated flops came 211 ps after the others. With the gated
trees built in a first call, the tap trees balance them.

SRAM clock pins hung on the nearest leaf after the tree came late, because a
leaf buffer sits up to 70 um from the far edge of a bank row, where the north
macros have their clock pins, and the pin adds 25 fF. A leaf buffer copied for
each macro, still on a long input wire, left the north-east macros 30 ps
late. The leaf buffers of the macros now go in before the tree, and the tree
builder balances them.

The router first took the spine and the bar onto M7, where the trunk rule has
no width, although global routing had kept them below. The trunk nets are now
held to M5 and M6 in both routers.

A repair before the tree had taken out the buffer behind ``sqh_valid``, and
sign-off failed the port for it. The tree step now puts a buffer behind any
input that drives logic directly, and keeps it.

.. list-table::
   :header-rows: 1

   * - change
     - before
     - after
   * - gated trees built first
     - 149 to 361 ps at the tree, 3,595 hold buffers there (not routed)
     - SS skew 66.3 ps routed, 4,660 hold buffers
   * - macro leaf buffers before the tree
     - macros 272 to 316 ps at SS, bank to scheduler 61.0 ps
     - macros 261 to 287 ps, 28.8 ps, 3,701 hold buffers
   * - trunk held on M5 and M6
     - spine on M7 at 0.032 um, insertion 255 to 300 ps at SS
     - 247 to 290 ps
   * - input buffer put back on ``sqh_valid``
     - sign-off electrical fails ``port_buffers``
     - passes

The 20 ps bound holds within each tree, not between the tap trees, and a pass
that evens out the built tree changed no cell.

Open
----

- The bank to scheduler skew at SS is 27.7 ps against 30 ps. The four tap
  trees differ by up to 20 ps at the tree, because the quadrants hold 369 to
  1,410 direct sinks.
- The final netlist ``6_final.v`` was not proved against the RTL, because the
  RTL has changed since the netlist was synthesized.
- IR drop, DRC and LVS decks, power and the rest of sign-off were not run on
  this layout.
- The M5 density rule of the technology LEF (15% to 90%) was not checked.
- The design places at 39,744 cells and 44,601 instances with taps and
  macros, against the plan's 50,000.
