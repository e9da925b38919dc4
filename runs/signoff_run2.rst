Second and third whole sign-off runs
====================================

Both runs are ``make signoff SIGNOFF_ARGS=--record``: synthesis to GDS, the
testbench, the whole ``signoff run`` in both modes at SS, TT and FF, and then
the project's own checks on the same layout. The flow and sign-off ran at 8
threads.

Second run, commit 2f99351
--------------------------

Sign-off passed 28 checks and failed only ``record``, whose pending row had
been left from before the first record::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row imola_cqs:record: remove the row
    SIGNOFF FAIL imola_cqs (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The project's clock check failed at every corner::

    FAIL clock_skew_ps_SS 87.9 (limit 80)
    FAIL bank_sched_skew_ps_SS 51.7 (limit 30)
    NOTE earliest u_bank[6].u_ctx_ram[0].u_macro/clk, latest u_bank[6].g_ctx_held[0].row[5]$_DFF_P_/CLK

Grouped by the tap that drives them, the register and macro clock pins arrived
as below at SS (extracted, no derates). The tree builder balances each tap's
tree on its own, and after the bank tiles east of the centre were mirrored
(runs/grid.rst) the south-east tap drove fewer and nearer sinks and came 30 to
50 ps before the others.

.. list-table::
   :header-rows: 1

   * - tap
     - sinks
     - arrival (ps)
   * - ``clk_tap_west_north``
     - 2,440
     - 268.2 to 309.4
   * - ``clk_tap_east_north``
     - 2,247
     - 260.1 to 282.1
   * - ``clk_tap_west_south``
     - 1,615
     - 257.5 to 317.0
   * - ``clk_tap_east_south``
     - 1,081
     - 229.1 to 242.1

``flow/cts_repair.tcl`` now measures the sinks of each tap after the tree and
puts a buffer in front of the tap with the earliest sink, as long as its latest
sink then stays before the latest sink of the whole tree. At the tree step the
south-east tap moved from 219 to 248 ps at its earliest sink with one buffer,
and the next buffer would have passed the tree's latest sink, so the step
stopped.

.. list-table::
   :header-rows: 1

   * - figure (project clock check)
     - commit 2f99351
     - commit d2cb1de
     - limit
   * - skew, SS
     - 87.9 ps
     - 49.7 ps
     - 80 ps
   * - skew, TT
     - 83.4 ps
     - 46.4 ps
     - 80 ps
   * - skew, FF
     - 81.7 ps
     - 45.8 ps
     - 80 ps
   * - bank macros to scheduler flops, SS
     - 51.7 ps
     - 23.4 ps
     - 30 ps
   * - bank macros to scheduler flops, FF
     - 40.0 ps
     - 23.3 ps
     - 30 ps
   * - insertion delay, SS
     - 317.0 ps
     - 309.0 ps
     - 350 ps
   * - setup slack at SS, sign-off
     - +34.6 ps
     - +103.9 ps
     -

The sign-off command's own clock figures of the second run were a skew of
84.9 ps and a port skew of 35.7 ps, which its clocks check passed.

Third run, commit d2cb1de
-------------------------

The third run gave SIGNOFF PASS, and every own check passed::

    SIGNOFF PASS imola_cqs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed, 937 s
    PASS  mutants      2 of 2 items passed, 1017 s

Record is not applicable in a run with ``--record``, which wrote the 17 main
figures to runs/signoff.csv. Frozen, rebuilt, levels and faults have nothing
listed, and the kit has no antenna rules. The run took 19 min 37 s with the
own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit or goal
   * - setup slack, worst of both modes and three corners
     - +103.9 ps (``func``, SS)
     - 0
   * - hold slack, worst
     - +8.7 ps (FF)
     - 0
   * - static IR drop
     - VDD 2.84% (17.9 mV at ``u_bank[7].u_sts_ram[0]``), VSS 2.57% (16.2 mV at ``u_bank[4].u_ctx_ram[0]``)
     - 3%
   * - power, workload at SS
     - 122.9 mW, 111.8 mW of it in the macros
     -
   * - DRC markers in rules that stock blocks keep
     - 0 (119,345 in 14 rules that stock blocks also break)
     - 0
   * - router violations
     - 0
     - 0
   * - coverage
     - 99.8% of lines, 99.0% of branches
     - 90%
   * - mutants caught
     - 90% (27 of 30), 70% in control logic
     - 85% and 70%
   * - ``bench_cycles_per_capsule``
     - 1.741
     - 2.0
   * - placed cells (no fill, decap or tap)
     - 41,528
     - about 50,000 planned
   * - die and core
     - 219.13 x 156.60 um and 214.81 x 152.28 um
     -
   * - utilization (cells, taps and macros over the core)
     - 54.2%
     - 52% at the floorplan
   * - clock latency, skew and port skew (sign-off)
     - 269.8 ps, 49.5 ps and 19.2 ps
     -
   * - own clock check, SS
     - insertion 309.0 ps, skew 49.7 ps, bank to scheduler 23.4 ps
     - 350, 80 and 30 ps
   * - SLVT share (own check)
     - 6.89% of cells
     - 35%
   * - grid tracks (own check)
     - M6 14.04% and 0.12% for the trunk, M7 24.58%
     - 15% and 25%
   * - scan shift and four-state runs (own checks)
     - 0 mismatches over 16 chains, 0 unknown control outputs in 2,012 samples
     - 0

The design places at 41,528 cells against the plan's 50,000. runs/sizing.rst
records why ``CTX_BANKS`` stays at 8 and no logic is added to reach the size.
The DRC deck runs on 71 of the die's 352 windows, as sign-off draws them. A
second draw is reported below, and the windows of neither draw are not
checked. Power and IR drop rest on the
macros' Liberty views and the macro power of the specification, and are
estimates.

From a clean checkout, commit 15f7c37
-------------------------------------

``make signoff`` on a fresh clone of commit 15f7c37, with an empty build folder
and an empty HOME, rebuilt synthesis to GDS and ran the whole command and the
own checks in 21 min 38 s. It gave SIGNOFF PASS, with record comparing the 17
figures of runs/signoff.csv (19 of 19 items passed), and every own check
passed. Lock read N/A there, because the clone has no locked files beside it.
The DRC deck found the same 119,345 markers in stock rules as the third run,
so the layout was rebuilt the same.

A second draw of DRC windows (``signoff run --only drc --seed 2``) on the
layout of commit d2cb1de ran the deck on 71 other windows, and found no marker
in a rule that stock blocks keep.

Macro-to-scheduler paths
------------------------

Finding 8 of the design review concerns the chase path from a bank's context
macro through the crossbar to the scheduler. On the layout of commit d2cb1de
the worst path of that group at SS (flow parasitics, the constraints' derates)
runs from ``u_bank[7].u_ctx_ram[0].u_macro`` to
``u_sched.visit_queue[103]`` with +261.3 ps of slack. On the layout of commit
2f99351 it ran from bank 2 to ``u_sched.visit_queue[77]`` with +252.2 ps.
