Floorplan and placement
=======================

.. image:: placement.png
   :width: 600

These runs place the synthesized netlist on the derived M7 platform at the
slow corner, with the constraints of ``constraints/imola_cqs.sdc`` and ideal
clocks. The figures below are for the netlist of 31,289 cells with 7,198
registers and 18 macros. Timing rests on the typical-only SRAM views and is
an estimate.

Floorplan
---------

The core is sized from the netlist at the start of the floorplan step: cell
area with every flop counted at the size of its scan twin (5,116 um2), macro
area (11,427 um2) and an estimate of the taps (250 um2), over 0.52. The die is
1.4 times as wide as it is tall, and the core sits 2.16 um (8 rows, 40 sites)
inside it.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 217.836 x 155.520 um (1.401)
   * - core
     - 213.516 x 151.200 um, 560 rows
   * - utilization at the floorplan (cells, taps, macros)
     - 51.68 %
   * - taps and end caps
     - 4,839 placed, 8,555 estimated
   * - band between the bank rows
     - 67.20 um
   * - free width at each end of a bank row
     - 4.43 um

Each bank tile is its context macro (mirrored, pins east), a 14 um channel
and its status macro (pins west). Tiles 0 to 3 are flush with the north core
edge and tiles 4 to 7 with the south edge, two on each side of the central
gap. Macros that stand side by side are 0.144 um apart, so that their M4
obstructions keep the 72 nm spacing of wide M4.

.. list-table::
   :header-rows: 1

   * - macros
     - x (um)
     - y (um)
     - orientation
   * - ``u_bank[0..3].u_ctx_ram[0]``
     - 6.624, 46.464, 131.712, 171.552
     - 111.360
     - MY
   * - ``u_bank[0..3].u_sts_ram[0]``
     - 37.344, 77.184, 162.432, 202.272
     - 111.360
     - R0
   * - ``u_bank[4..7].u_ctx_ram[0]``
     - as banks 0 to 3
     - 2.160
     - MY
   * - ``u_bank[4..7].u_sts_ram[0]``
     - as banks 0 to 3
     - 2.160
     - R0
   * - ``u_rsp_buffer.u_rsp_ram[0]``
     - 92.112
     - 35.760
     - R0
   * - ``u_rsp_buffer.u_rsp_ram[1]``
     - 109.008
     - 35.760
     - MY

The response buffers are 84 um tall and the band between the bank rows is
67 um, so the buffers cannot stand in the band alone. They stand back to back
at the centre of the core, pins west towards the ingress manager and east
towards the capsule builder, and reach 8.4 um into the central gap of each
bank row. That gap is made wide enough for both buffers and a 6 um pin
channel on each side. Turned by 90 degrees, the buffers would have their M4
pins on the north and south edges, away from both units, and a taller core
would break the aspect ratio or the utilization.

Pins lie on the sides that the specification gives (section Ports). West and
east pins take the band between the bank rows, north and south pins the
central gap of their row, and ``core_clk`` sits on the routing track nearest
the middle of the south edge.

Power grid
----------

The grid is M1 rails, M7 straps of 0.416 um and M6 straps of 0.288 um. Both
strap patterns repeat every 40 um, the bump pitch, with 7 pairs of M7 straps
and 5 pairs of M6 straps in each bump cell. VDD straps centre on a column 10
um into each cell from the die origin and VSS straps on the column half a
cell further on. Each net has an M7 strap every 5.7 um, so a 16 um bump pad
covers at least two straps of its own net wherever it lands. Each M6 strap
centres on an M1 rail of its own net, which keeps it clear of the via stacks
of the rails beside it. The M4 supply pins of the macros join the M7 straps
through via stacks. A track counts as taken where a strap or its spacing
blocks it.

.. list-table::
   :header-rows: 1

   * - layer
     - share of tracks
     - limit
   * - M6
     - 13.4 % of 2,363
     - 15 %
   * - M7
     - 20.0 % of 3,336
     - 25 %

Scan
----

Every flop is a scan flop. The chains are stitched by location after a first
global placement, each from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 14
     - ``core_clk``
     - 474 or 475
   * - 15
     - ``ahb_hclk``
     - 80

No chain ends on one of the four synchronizer first stages
(``*_sync.sample*``), and ``scan_en`` reaches the 7,198 SE pins through a tree
of its own.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS / TNS (ps)
     - overflow
     - DRC
     - instances
     - area (um2)
     - utilization
   * - floorplan
     - not judged
     - not judged
     - not judged
     - not run
     - 0 (grid and macros)
     - 36,128
     - 16,684
     - 51.7 %
   * - placement
     - 62.0
     - 0
     - -3.4 / -99
     - 0
     - not run
     - 40,033
     - 16,994
     - 52.6 %

The worst paths at placement run from the bank result registers through the
slot select of the response buffers into the capsule builder and the buffer
addresses::

    u_capsule.held_queue[33]$_DFFE_PP_/D                 1083.49 1021.48   62.01 (MET)
    u_rsp_buffer.u_rsp_ram[1].u_macro/addr_in[5]         1091.00 1027.94   63.06 (MET)
    u_capsule.held_queue[12]$_DFFE_PP_/D                 1086.71 1017.57   69.14 (MET)

In the revision before (31,227 cells) the same paths kept only 4.2 ps, from
the context result registers of bank 2 through the same slot select.

A global route of the placed design leaves 711 gcell edges over the adjusted
capacity, by 814 tracks in all, and every one of them keeps free tracks, so no
edge is over its real capacity. The floorplan takes 10 s and placement 32 s
on 8 threads. Two runs from the same netlist gave the same result.

The project's check passes 24 items on the floorplan and 47 on the placed
design. On the placed design with the faults of
``tests/cases/check_floorplan_faults.tcl`` it fails the seven items listed in
``check_floorplan_faults.expected``. The early sign-off run on the placed
layout passes lock, placement, sdc, constrained and exceptions.

Decisions
---------

With M6 straps in the same grid as the rails, the grid generator stopped,
because no rail within about 0.7 um of an M6 strap found a via stack to M7::

    [WARNING PDN-0178] Remaining channel (2.1600, 5.3910) - (3.7800, 6.4890) on M1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

The generator now builds the rails, the M7 straps and the macro stacks, and
``flow/pdn_straps.tcl`` draws the M6 straps afterwards. A strap joins M7
through the stacks of the rails of its own net that it covers. It is broken
around every other stack landing, since M6 takes rectangles only, and a
piece that covers no landing of its own net is left out. A first version
also broke the straps at every macro, which split each supply net into three
parts at the pin channels of the response buffers.

The M7 straps were first 0.544 um wide. Each blocks 11 tracks, and the share
came to 25.3 %. At 0.416 um a strap blocks 9 tracks.

Macros placed edge to edge left 32 to 46 nm between their M4 obstructions,
which the router's checker marked five times.

Row pieces shorter than 5 um, between the halos of a status macro and a
response buffer, lay under no VSS strap and stayed unconnected, so the tap
step now drops them.

Fences that held the cells of each bank in the channel of its tile were
tried once. Legalization then moved cells up to 51 um, and paths across the
core grew long. The fences were removed, and the bank pipelines are placed
freely, mostly in the band between the bank rows.

.. list-table::
   :header-rows: 1

   * - change
     - before
     - after
   * - M6 straps drawn after the grid
     - 191 unconnected rail channels, no grid
     - none, every supply shape connected
   * - M6 straps no longer broken at macros
     - each supply net in 3 parts
     - 1 part
   * - M7 straps 0.544 to 0.416 um
     - 25.3 % of M7 tracks
     - 20.0 %
   * - 0.144 um between macros
     - 5 spacing markers on M4
     - 0
   * - row pieces under 5 um dropped
     - 96 cell pins cut off from VSS
     - 0
   * - bank fences, then removed
     - WNS -189.8 ps, TNS -1,985 ps
     - WNS -24.9 ps, TNS -24.9 ps

Placement WNS moved between -25 and +62 ps with the synthesis revisions and
the changes above, so a few tens of picoseconds at this stage are within the
spread of small netlist changes. The bar of -59 ps held in every run without
fences.

.. list-table::
   :header-rows: 1

   * - netlist (cells, registers)
     - floorplan
     - WNS (ps)
     - hold WNS (ps)
   * - 29,420, 6,883
     - M7 straps of 0.416 um
     - 58.3
     - -4.3
   * - 29,452, 6,891
     - bank fences
     - -189.8
     - -4.0
   * - 29,452, 6,891
     - fences removed
     - -24.9
     - -3.5
   * - 29,452, 6,891
     - seams between macros
     - 34.1
     - -2.4
   * - 29,452, 6,891
     - short row pieces dropped
     - 42.0
     - -3.1
   * - 29,452, 6,891
     - M6 straps across macros
     - 6.5
     - -3.7
   * - 29,843, 7,011
     - as above
     - 18.0
     - -3.4
   * - 31,227, 7,198
     - as above
     - 4.2
     - -4.4
   * - 31,289, 7,198
     - as above
     - 62.0
     - -3.4

Open
----

- Static IR drop was not run on these layouts. It needs the bump sources in
  the sign-off configuration, and the chip's bump positions are still an
  assumption.
- Hold is reported with ideal clocks only, and the scan shift mode is not
  timed in the flow.
- The bank to capsule paths kept only 4.2 ps in one revision. They are the
  legs that the specification (section Latency and timing budget) allows a
  register stage only where placement shows the need.
- The netlist places at 40,033 instances against the plan's 50,000. The core
  follows the netlist, and the bank rows fit with 4.4 um to spare at each
  end. A smaller netlist would not fit them, and the floorplan step then
  stops and reports the width that it lacks.
