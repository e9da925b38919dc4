Release-bar sign-off
====================

Release 1.0 is signed off by one run of ``make signoff SIGNOFF_ARGS=--release``
on a fresh clone of commit d6ba17b, with an empty ``HOME`` and an empty build
folder (a link to a new folder under ``/var/cache``). The run rebuilt the
design from synthesis to GDS, ran the testbench, the whole sign-off command with
the release bars and then every project check, in 18 min 45 s. ``make handoff``
in the same clone then wrote and read back the views in 22 s.

::

    SIGNOFF PASS imola_cqs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    check_clock SS 6_final.def: PASS  (also TT, FF, vt, grid, size, sources, scan shift, four-state)

The lock check was not applicable in that clone, because it stands outside the
project's folder and finds no locked copy to compare (``there is no
../shared/lock, so nothing was compared``). The lock was compared in the record
runs of the project's checkout (1e6ccb0) and of a second fresh clone of d6ba17b
placed where the lock is found (2 of 2 items). No fault, frozen database,
rebuilt view or antenna rule applies to this block. The final DEF of the
release clone is the same file (sha256 1b9871f3...) as that of the record run of
1e6ccb0 and of the ten DRC draws in drc_windows.rst. The GDS files differ only
in the dates of their records.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release run of d6ba17b
     - whole run of d2cb1de
   * - setup slack, SS (func)
     - +45.4 ps
     - +103.9 ps
   * - hold slack, FF
     - +8.1 ps
     - +8.7 ps
   * - static drop VDD / VSS
     - 2.45% / 2.57%
     - 2.84% / 2.57%
   * - power (workload, SS)
     - 122.7 mW
     - 122.9 mW
   * - placed cells
     - 40,849
     - 41,528
   * - cell area, without macros
     - 6,116 um2
     - 6,150 um2
   * - wire length
     - 470,055 um
     - 473,415 um
   * - mutants, all and control
     - 90% and 75%
     - 90% and 70%
   * - coverage, lines and branches
     - 99.8% and 99.0%
     - 99.8% and 99.0%
   * - DRC, judged markers
     - 0 (71 windows)
     - 0 (71 windows)

Setup margin fell from +103.9 to +45.4 ps with the new placement that the
moved straps gave. The worst path now runs from
``u_bank[7].sts_stage_row[5]`` through the status row's adder to the enable of
the clock gate ``u_bank[7].g_sts_held[1].u_gate.u_icg``. The gate hangs on the
tap of the east trunk and is clocked 127 ps before the launching register, so
the 924 ps from the register's clock to the enable have 969 ps::

    u_bank[7].g_sts_held[1].u_gate.u_icg/ENA  data arrival 1.1996, required 1.2450
    0.0454   slack (MET)

The flow's own report gave +37.0 ps on the same layout. The path was not
worked on. Moving the gate below the leaf buffers of its registers would give
it back most of the 127 ps.

Record
------

A separate run with ``--record`` was made afterwards on another fresh clone of
d6ba17b with an empty ``HOME`` (``make signoff SIGNOFF_ARGS=--record``). Its
figures equal those of the release run, and it wrote ``runs/signoff.csv``.
Before the release run, the record had been renewed by a whole run of 1e6ccb0
(SIGNOFF PASS, the same layout), because the moved straps had shifted setup
slack and power beyond the 2% that the record check allows.

Not run or open
---------------

- The DRC deck checked 71 windows in the release run, and 207 of the 352
  windows over ten draws of the same layout (drc_windows.rst).
- Setup at the SRAM pins, power and static drop rest on the SRAMs' typical-only
  views and on the macro power of the Specification. They are estimates.
- The static drop holds for the bump plan of the Integration notes only.
- LVS traces the GDS to the cells' pins, because the kit has no LVS deck.
