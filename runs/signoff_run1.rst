First whole sign-off run
========================

The first whole ``signoff run signoff/imola_cqs.toml`` ran on the routed
layout of commit d3b3296 (RTL of commit fa31ed0), in both modes at SS, TT and
FF. Its verdict was SIGNOFF FAIL. The report itself is not kept, so this record
holds the figures and lines that were read from it at the time.

Passed
------

Grid, placement, design, size, macros, LVS, electrical, parasitics,
equivalence, slack, corners, coverage, RTL, routing, gate-level simulation,
power, exceptions, constrained, clocks, SDC and goals passed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - logic cells (size)
     - 32,573
   * - placed cells (placement)
     - 40,631
   * - die and core
     - 219.1 x 156.6 um and 214.8 x 152.3 um
   * - utilization
     - 53.9%
   * - setup, worst of 36 mode and corner views
     - +110 ps (SS)
   * - hold, worst
     - +5.5 ps (FF)
   * - coverage
     - 99.8% of lines, 98.8% of branches
   * - power (workload, SS)
     - 122.5 mW, of which 111.8 mW in the macros
   * - ``bench_cycles_per_capsule``
     - 1.751 (goal 2.0 at most)

The worst chase path of finding 8 of the design review (the macro-to-scheduler
group), from the context macro of bank 2 to ``u_sched.list_from[2]``, kept
255 ps at SS in the flow's own report of the same layout.

Failed
------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
     - what followed
   * - structure
     - ``ahb_htrans[0]`` read by nothing
     - the AHB slave needs only ``ahb_htrans[1]`` to tell an active transfer
     - listed under ``[[allow]]`` with its reason (commit 90c35f0)
   * - crossings
     - the crossings were not listed
     - no ``[[crossing]]`` entries
     - listed in signoff/imola_cqs.toml (commit 90c35f0)
   * - bench
     - a pending row that no longer matched a failure
     - the row had been left from an earlier run
     - removed (commit 90c35f0)
   * - drc
     - 16,145 V6.S.1-2-3 and 78 V1.S.3 markers
     - the via arrays from the rails to the M7 straps had 34 nm between V6
       cuts, where the deck asks 45 nm
     - runs/grid.rst
   * - ir
     - VDD 9.52% (60 mV at ``u_bank[1].u_sts_ram[0]``), VSS 7.19%, limit 3%
     - the M6 straps were broken over every macro, so the macro rows were fed
       along the M7 straps only
     - runs/grid.rst
   * - mutants
     - 21 of 30 caught (70%, bar 85%), 70% in control logic
     - survivors in the status row, the list tail select and a gated clock
     - doc/verification.rst, section Mutants
   * - record
     - no runs/signoff.csv
     - recorded only by a whole run with ``--record``
     - open

The lock check read N/A in that run, because it ran in a separate worktree
without the locked files beside it. It passes in the project's own checkout.
