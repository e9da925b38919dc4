Functional ECO 2
================

ECO 2 stores every completion whose CQE dword 2 is not zero instead of
dropping it, leaves ``CPL_DROP`` at 0 and sets ``VERSION`` to 0x0001_0002
(Specification, section Functional ECO 2). It is made as a metal-only change
on the routed ECO 1 layouts of both grades, at the levels ``imola_cqs_eco2``
(850 MHz) and ``imola_cqs_1ghz_eco2`` (1 GHz). The RTL change is
``eco/rtl2.patch`` and the model and testbench change ``eco/bench2.patch``,
written from the specification apart from the RTL patch. ``make`` applies
them after the ECO 1 patches to the copy in ``build/LEVEL/src``. The ECO 1
layouts are those of release 1.3 (DEFs sha256 03a2476e... and 9f993d67...).

The edit
--------

``make LEVEL=imola_cqs_eco2 final`` runs ``eco/eco2_plan.py`` on the ECO 1
netlist and DEF, ``eco/eco2_def.py edit`` on the DEF, the equivalence check on
the edited netlist, the routing session of ``eco/eco2_route.tcl`` (three
attempts at most) and ``eco2_def.py splice``. The spliced DEF is read into the
database that takes the place of the fill stage, and the flow's own final
report and GDS merge write the rest. Both grades take the whole stage in 5 to
7 minutes at 8 threads and repeat it exactly.

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz
     - 1 GHz
   * - nets that the removed logic alone sets
     - 82
     - 88
   * - cells and registers that only the removed registers read
     - 21
     - 25
   * - cut inputs (high / low)
     - 75 (30 / 45)
     - 75 (30 / 45)
   * - nets made constant (driver taken off, spare cell on the net)
     - 3 (``net1481``, ``net5475``, ``u_regs._0578_``, all low)
     - 3 (``_5895_`` and ``net1198`` high, ``net1241`` low)
   * - new constant nets (at most 12 inputs each)
     - 6 (5 high, 1 low)
     - 5 (3 high, 2 low)
   * - scan inputs moved behind a spare buffer
     - 2 (``counters[2]`` on the drop register's net, ``g_sts_held[1].word[23]``)
     - 2 (``alloc_ptr[0]``, ``grant_word[16]`` of bank 5)
   * - ``VERSION`` bit 1
     - ``spare_64_07`` AO21, 8.75 um from the register, A1 and A2 on ``u_regs._0160_``
     - ``spare_64_07`` AO21, 15.28 um, A1 and A2 on ``u_regs._0167_``
   * - spare cells used
     - 12 in 7 groups (39, 47, 48, 49, 57, 58, 64)
     - 11 in 7 groups (38, 40, 46, 50, 56, 57, 64)
   * - pins moved
     - 45
     - 59
   * - nets changed (the limit is 40)
     - 21
     - 21
   * - routing attempts
     - 3
     - 3
   * - simulation of the edited netlist against ECO 1, 4,096 vectors
     - every live register input and output port as expected
     - the same
   * - equivalence of the edited netlist with the twice-patched RTL
     - equivalent (``make eco2-equiv-edited``)
     - equivalent

Both grades read bit 16's load term from one net, so A1 and A2 of the AO21 take
the same net. In both the reduction of ``cpl_data[95:64]`` is mapped into
gates with ``accept``, so that 30 cut inputs of each grade are tied high: tied
low, ``accept`` would fall for every completion. At 850 MHz the spare pair's
valid register reaches the 36 select inputs of the index muxes through one
buffer, whose net became the constant net, and its other copy reaches 19
inputs and a scan input, which move to constant nets one by one.

Cut points
~~~~~~~~~~

The values are those of the nets with dword 2 zero and the spare pair empty.
The distance is from the spare cell to the farthest input it drives.

.. list-table:: 850 MHz
   :header-rows: 1

   * - net cut (driver)
     - inputs
     - value
     - spare cell (group), farthest input
   * - ``net5475`` (buffer of the valid register)
     - 36
     - 0
     - net made constant by ``spare_39_02`` BUFx2 (39), 12.74 um
   * - ``net4864`` (buffer of the valid register)
     - 19
     - 1
     - ``spare_39_01`` INVx1 (39) 12 inputs, 10.80 um; ``spare_39_00`` 4, 9.72 um;
       ``spare_49_01`` (49) 2, 9.50 um; ``spare_47_01`` (47) 1, 12.74 um
   * - ``_3140_`` (drop register's QN)
     - 10
     - 1
     - ``spare_64_01`` INVx1 (64), 18.20 um
   * - ``u_regs._0578_`` (drop counter's increment)
     - 7
     - 0
     - net made constant by ``spare_57_02`` BUFx2 (57), 12.37 um
   * - ``net1481``
     - 1
     - 0
     - net made constant by ``spare_47_02`` BUFx2 (47), 9.99 um
   * - ``_5811_``
     - 1
     - 1
     - ``spare_47_01`` INVx1 (47), 10.64 um
   * - ``u_ingress._0032_``
     - 1
     - 0
     - ``spare_48_02`` BUFx2 (48), 6.97 um

.. list-table:: 1 GHz
   :header-rows: 1

   * - net cut (driver)
     - inputs
     - value
     - spare cell (group), farthest input
   * - ``net1241``
     - 24
     - 0
     - net made constant by ``spare_40_02`` BUFx2 (40), 13.07 um
   * - ``net1242``
     - 11
     - 1
     - ``spare_40_01`` INVx1 (40), 13.34 um
   * - ``net6514``
     - 9
     - 1
     - ``spare_40_00`` INVx1 (40) 6 inputs, 13.93 um; ``spare_38_01`` (38) 2,
       15.98 um; ``spare_40_01`` 1, 11.56 um
   * - ``u_ingress._0033_``
     - 12
     - 0
     - ``spare_50_02`` BUFx2 (50), 16.42 um
   * - ``u_regs._0560_`` (drop counter's increment)
     - 9
     - 0
     - ``spare_38_02`` BUFx2 (38), 13.55 um
   * - ``net1198``
     - 4
     - 1
     - net made constant by ``spare_38_00`` INVx1 (38), 11.18 um
   * - ``net1199``
     - 4
     - 1
     - ``spare_38_01`` INVx1 (38), 9.50 um
   * - ``_5895_``
     - 2
     - 1
     - net made constant by ``spare_46_01`` INVx1 (46), 10.91 um

The scan buffers are ``spare_58_02`` (17.66 um from ``counters[2]``) and
``spare_49_02`` (6.21 um) at 850 MHz, ``spare_56_02`` (10.80 um) and
``spare_57_02`` (4.70 um) at 1 GHz. Of the 748 spare cells, 736 at 850 MHz
and 737 at 1 GHz are left with their inputs tied, in all 68 groups; the
floorplan check of each ECO 2 layout holds them so (``check-eco-floorplan``
with the ECO's list, which ``check-eco2-spares-case`` sees fail when one used
cell is left off the list).

The unobservable registers are the same 20 at both grades:
``u_ingress.spare_valid``, ``u_ingress.cpl_drop_inc`` and
``u_ingress.spare_first[0..8]`` and ``spare_second[0..8]``. They stay on their
scan chains.

Wiring
~~~~~~

Only V1 to V3 and M2 to M4 change. Each net that lost a pin lost only the via
on it, and where its wire ended on that via, the via's M2 plate stays as a
patch. The wire to each moved pin stays as an unloaded stub, on held layers
where the old route climbed: ``net4864`` (M5 to M7, V4 to V6), ``_5811_``
(M5) and ``u_ingress._0032_`` (M5 to M7) at 850 MHz, ``net1199`` (M5 to M7)
and ``net6514`` (M5, V4) at 1 GHz; on the other changed nets the stubs lie
on M2 to M4 alone. Where the router found no way onto a moved pin beside such
a stub (4 pins at 850 MHz, 7 at 1 GHz in the first attempt), the second
attempt cleared the stub's pieces beside those pins and joined the net again
around them (``_3140_`` and ``net4864`` at 850 MHz; ``net1199``, ``net6514``,
``net1242``, ``u_ingress._0033_`` and ``u_regs._0560_`` at 1 GHz). The second
attempt then left 13 and 11 violations on new wires, and the third none.

A comparison of each ECO 2 GDS with its ECO 1 GDS (``make eco-changed-windows``)
finds shapes changed on M2, V1, V2, M3, V3 and M4 alone, in 21 of 352 windows
at 850 MHz and 28 at 1 GHz, and no cell added or removed:

.. list-table:: Changed area by layer (um\ :sup:`2`, polygons)
   :header-rows: 1

   * - layer
     - 850 MHz
     - 1 GHz
   * - M2
     - 1.19, 88
     - 1.26, 124
   * - V1
     - 0.021, 65
     - 0.027, 82
   * - V2
     - 0.042, 131
     - 0.059, 186
   * - M3
     - 1.99, 113
     - 3.64, 162
   * - V3
     - 0.031, 72
     - 0.046, 108
   * - M4
     - 1.66, 41
     - 2.12, 58

No shape changed on M1, although the frozen check counts the new and removed
V1 vias on cell pins as M1 changes (section Sign-off).

Sign-off
--------

Both ECO 2 levels were signed off by whole runs of ``make LEVEL=... signoff-level
SIGNOFF_ARGS=--record SIGNOFF_THREADS=7`` at 2bdbdb6, side by side on a
loaded machine (39 and 37 minutes): SIGNOFF PASS with 29 checks at each
level, and every own check passing, the floorplan check with the ECO's list
of used spare cells and its bad list caught (``check-eco2-spares-case``). The
final DEFs are 96f87431... (850 MHz) and d61b8197... (1 GHz).

.. list-table:: ECO 1 record runs against ECO 2 record runs
   :header-rows: 1

   * - figure
     - 850 MHz, ECO 1
     - 850 MHz, ECO 2
     - 1 GHz, ECO 1
     - 1 GHz, ECO 2
   * - setup at SS (ps)
     - +77.2
     - +77.2
     - +36.1
     - +36.1
   * - hold at FF (ps)
     - +2.0
     - +1.6
     - +4.1
     - +4.1
   * - power, workload at SS (mW)
     - 122.5
     - 122.5
     - 143.7
     - 143.7
   * - static drop, worst rail (%)
     - 2.41
     - 2.41
     - 2.82
     - 2.82
   * - cells added, removed, moved, resized
     - 20, 0, 0, n/a
     - 0, 0, 0, 0
     - 20, 0, 0, n/a
     - 0, 0, 0, 0
   * - nets rerouted (limit 40 for ECO 2)
     - 136
     - 21
     - 92
     - 21
   * - drc markers in 71 windows, LVS
     - 0, passed
     - 0, passed
     - 0, passed
     - 0, passed
   * - equivalence with the RTL
     - patched RTL
     - twice-patched RTL, 6 of 6
     - patched RTL
     - twice-patched RTL, 6 of 6
   * - lines, branches, mutants (all / control)
     - 99.8%, 99.0%, 90% / 75%
     - 99.8%, 99.0%, 90% / 75%
     - the same RTL
     - 90% / 70%

The worst setup paths are the grades' own, away from the change. At 850 MHz
the hold minimum moved from +2.0 to +1.6 ps at FF; the first layouts of this
work missed hold on the drop register's scan path by 3.5 and 0.9 ps before
the scan buffers. The frozen check passes 16 of 16 items with the nets whose
vias onto cell pins changed listed under ``except`` (19 and 20 nets), and the
GDS comparison above shows that none of their M1 shapes changed. The
structure check at 850 MHz finds ``cpl_data[95:64]`` unread and takes them
as listed; at 1 GHz it finds no unread input, so the list is not given there.
At 1 GHz the dword 2 reduction still reaches the D pin of the drop pulse
register ``u_ingress.cpl_drop_inc``, whose loads the ECO moved to a
constant: a scratch timing session of the router on the 1 GHz final database
with its own parasitics at SS (``report_checks -from cpl_data[64]``) ends
there, 127.9 ps of slack. At 850 MHz the constant stands ahead of that
register, so the inputs reach none. Only ``cpl_data[64]`` was traced.


What failed on the way
----------------------

- The first configuration named M8, M9 and V7 to V9 among the held layers;
  the cut stack ends at M7 and Pad, and the frozen check stops on a layer
  that the layout lacks.
- The patched RTL reads no bit of dword 2, so the structure check failed on
  32 unread inputs until they were listed under ``[[allow]]``.
- The first plan gave a new constant net to each input beyond 12 um of the
  last spare cell, 24 new nets at 1 GHz. At 20 um there are 4 to 5.
- The first routing sessions held the other nets as blockages, which the
  router judges against as if every piece ended where its rectangle ends;
  with the other nets as special wiring of their own names only real faults
  were left. Taps on a single pin via had no access point and now go to the
  router as plain pins.
- Wiring removed to the last piece that no remaining pin needed took most of
  the drop register's load off: its scan path to ``counters[2]`` missed hold
  at FF by 3.5 ps, and with the 0.6 um radius still by 0.9 ps. The scan
  buffers removed the miss.
- The extraction joins a net's paths only at shared points, so the first
  splices left four to six nets open at sign-off's parasitics check, and a
  new wire that ran over the kept one closed loops that left pins open. The
  splice now splits and drops as the specification says.
- The frozen check counts a new or removed V1 via on a cell pin as a change
  on M1, although its M1 plate lies inside the pin. The nets are listed under
  ``except``, which the check refuses to hold a name that no change matches.
- Cutting the dead wiring back, to the last piece or to 0.6 um from each moved
  pin, left new line ends and short remnants under held vias: sign-off's
  routing check found corner spacing, minimum area and M4 minimum width at
  the cuts (and its drc check the M4 width at 850 MHz). Only the pin vias go
  now.
- A new constant net with 18 inputs on an x1 spare inverter gave 0.33 ns of
  slew at SS at 1 GHz (limit 0.32); new constant nets take 12 inputs at most.

Views
-----

``make LEVEL=... handoff-eco`` built the views of both ECO 2 levels and
compared them with the ECO 1 views of the grade (``check-dropin``, after the
record runs, in the working tree). The abstracts are equal in size, 552
signal pins, supply shapes and 238 obstruction rectangles. The models differ
at the ports below; the first comparison failed on them, and
``check-dropin`` now passes with each stated (``eco/eco.mk``; the same views
of 2bdbdb6 compared again at 40cc931, PASS at both levels):

- ``cpl_data[95:64]`` at 850 MHz lose their setup and hold arcs (32 ports,
  every corner and mode), as the change intends: nothing they drive reaches
  a register. The check takes them with ``--lost-checks``, which accepts
  only dropped setup and hold arcs of the listed ports (its four bad inputs
  fail). At 1 GHz they keep checks into the unloaded drop pulse register
  (section Sign-off), moved by up to 49.1 ps at SS; why they moved was not
  traced.
- The AHB address-phase inputs need more setup against ``ahb_hclk``: at
  850 MHz up to 73.7 ps at SS (``ahb_hresetn``, ``ahb_hready``, ``ahb_hsel``,
  ``ahb_htrans[1]``, ``ahb_haddr[15:3]``), 45.4 at TT and 30.1 at FF, and
  ``ahb_hclk``'s minimum period grows by 63.5 ps at SS; at 1 GHz up to
  93.3 ps at SS, period 75.8 ps. The cause is the ``VERSION`` bit: the spare
  AO21 stands in series with read data bit 1's next state, 42.3 ps of the
  ``ahb_hresetn`` path at 850 MHz in sign-off's SS report (slack 728 ps), and
  sits 8.75 um (850 MHz) and 15.28 um (1 GHz) from the register. A metal-only
  change cannot avoid a gate in series there; a nearer spare cell or another
  term net was not tried.
- At 1 GHz ``ahb_haddr[2]`` moves by 11.1 ps and ``ahb_hrdata[13]`` by 5.8 ps
  at SS; their cause was not traced.

Not checked
-----------

- The DRC windows that ECO 2 changed (``make LEVEL=... eco-drc-draws
  ECO_SEEDS="default 2 3 4" DRC_JOBS=2`` and ``eco-changed-windows`` on the
  record layouts, in the working tree from 40cc931 to 1fd6425): four draws a
  level reached 13 of 21 at 850 MHz and 20 of 28 at 1 GHz (seed 4 added
  none), with no judged marker in any window drawn. Seeds 5 and 6 were
  started and not finished.
  Not reached: c13r08, c12r09, c12r10, c13r10, c10r12, c10r14, c11r14 and
  c10r15 (850 MHz); c12r09, c12r10, c09r11, c12r11, c10r12, c10r14, c11r14
  and c10r15 (1 GHz). The count's stale-GDS bad input passed at ECO 2, since
  the count caught it only by cells added; it now fails on DEF wiring that
  changed where no shape did, and the case is caught at both levels.
- ECO 1's changed windows: twelve draws a level (default and seeds 2 to 12;
  seeds 10 to 12 run in this work with ``DRC_JOBS=2``, then
  ``eco-changed-windows``) reached 33 of 37 at 850 MHz and 16 of 17 at 1 GHz,
  with no judged marker. c17r03, c18r03, c10r04 and c12r07 (850 MHz) and
  c12r07 (1 GHz) were reached by none; the draws are at their limit of 12.
- The stubs were stated from the edit's log before the second attempt's
  clearing; their pieces after it were not listed one by one.
- No chip-level layout was made with the ECO 2 views.
