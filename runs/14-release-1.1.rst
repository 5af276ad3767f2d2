Run 14: make signoff on main and release 1.1
============================================

Run 14 signs off run 13's databases, which carry the registered root-gate
enables, from one ``make signoff`` on a fresh clone of main, and runs
``signoff run --release`` on both revisions.

make signoff
------------

``make signoff SIGNOFF_JOBS=7`` ran on a fresh clone of commit b8eecc1, with
``build`` linked to the build folder of runs 11 and 13 and the locked files
beside the clone, from 2026-12-26 10:30 to 12:04 UTC (exit status 0). Its
output is ``14-make-signoff.txt``, and the sign-off's lines are
``14-signoff-base.txt`` and ``14-signoff-eco.txt``.

Before the run, every content sum of the base, the two ECO rounds and their
views was computed again on the clone and compared with a copy taken first.
All 27 were equal, and ``make -n`` on the stage targets, with the sums held
as they were, found nothing to do. So every stage was reused: synthesis to
the antenna stage from run 11, which built them from an empty build folder,
and the closing stage, the final stage, both rounds and the views from run
13. This run shows that main's scripts are the ones that built the
databases and signs them off. It is not a rebuild from an empty build folder.

.. list-table::
   :header-rows: 1

   * - line
     - 136 MHz base
     - 142 MHz revision (round 2)
   * - sign-off
     - SIGNOFF PASS stap: 30 passed; not applicable: frozen, levels, faults,
       record
     - SIGNOFF PASS stap_eco: 31 passed; not applicable: levels, faults,
       record
   * - lock
     - 2 of 2
     - 1 of 1
   * - setup at the configuration's period, slow corner
     - +0.188 ns at 7.353 ns
     - +0.082 ns at 7.042 ns
   * - hold, worst corner and mode
     - +0.027 ns
     - +0.026 ns
   * - power, workload, typical corner
     - 62.41 mW
     - 65.11 mW
   * - drc, lvs
     - 3 of 3 in 5,521 s, 11 of 11
     - 3 of 3 in 5,589 s, 11 of 11
   * - mutants
     - 2 of 2 items, the same four survivors as in run 13
     - 2 of 2 items, the same four survivors
   * - change budget
     - not applicable
     - 117 of 73,890 instances (0.16%), +602.4 um2 (0.04%)
   * - own checks
     - six of six pass
     - five of five pass (four-state simulates the synthesized netlist,
       which the rounds keep)

The record check wrote the 28 figures to ``signoff.csv`` again, and the
file came out unchanged from run 13's.

Release runs
------------

Commit 3e0aed2 adds run 14's sign-off lines to b8eecc1. On a fresh clone of
it, over the same build folder and with the locked files beside it,
``signoff run signoff/stap.toml --release -j 7`` and ``signoff run
signoff/stap_eco.toml --release -j 7`` ran side by side from 12:10 UTC and
ended at 12:38 and 12:40 UTC (``14-release-base.txt``,
``14-release-eco.txt``):

- ``SIGNOFF PASS stap: 31 passed; not applicable: frozen, levels, faults``
  (lock 2 of 2, record 16 of 16, drc 3 of 3 in 1,668 s, lvs 11 of 11);
- ``SIGNOFF PASS stap_eco: 32 passed; not applicable: levels, faults``
  (lock 1 of 1, record 16 of 16, drc 3 of 3 in 1,767 s, lvs 11 of 11).

Release 1.1 is commit 3e0aed2. The release runs' reports give the same
figures as run 13's record:

.. list-table::
   :header-rows: 1

   * - figure
     - 136 MHz base
     - 142 MHz revision
   * - setup, func, slow corner
     - +0.188 ns at 7.353 ns
     - +0.082 ns at 7.042 ns
   * - hold, worst corner and mode
     - +0.027 ns
     - +0.026 ns
   * - worst slew, capacitance, fanout (slow corner)
     - 0.517 of 0.595 ns, 268.2 of 300 fF, 8 of 8
     - 0.497 of 0.595 ns, SRAM output 32.6 of 64 fF, 8 of 8
   * - clk port register skew, slow corner
     - 0.418 ns of 0.5 ns
     - 0.423 ns of 0.5 ns
   * - clock-pin slew, typical corner
     - 112.6 ps of 150 ps
     - 112.6 ps of 150 ps
   * - power, workload, typical corner
     - 62.41 mW
     - 65.11 mW at 7.042 ns
   * - static IR drop, VDD and VSS
     - 0.189% (2.27 mV), 0.091%
     - 0.199% (2.38 mV), 0.094%

The drc check of a release ran the kit's decks in three parts and left out
the kit's extra rules, as it does for a release of over 10,000 cells, and
density, which the chip top's fill decides. It took under a third of its
time in the ``make signoff`` run, as in run 12.

Rebuild from an empty build folder
----------------------------------

To show that the committed files rebuild the released base, ``make gds``
ran at 8 threads on a fresh clone of commit d2906a0 with an empty build
folder, from 12:43 to 15:29 UTC (2 h 46 min), and rebuilt the released
base to GDS. Every stage came out the same as the released build's. ``scripts/compare_builds.sh``
writes each stage's database of both build folders as DEF and compares them
with the stage logs, leaving out run times and the order in which the tree
builder lists its roots. It was seen to fail against the build folder of
release 1.0 (4_cts: 296,626 DEF lines and 8,670 log lines differ) and on a
missing stage.

.. list-table::
   :header-rows: 1

   * - stage
     - time from the empty folder (s)
     - against the released build
   * - 1_synth
     - 139
     - netlist byte for byte the same
   * - 2_1_floorplan
     - 26
     - same
   * - 2_2_scan
     - 19
     - same
   * - 2_3_pdn
     - 29
     - same
   * - 3_1_global_place
     - 400
     - same
   * - 3_2_resize
     - 114
     - same
   * - 3_3_detail_place
     - 38
     - same
   * - 4_cts
     - 237
     - same
   * - 5_1_global_route
     - 1,022
     - same
   * - 5_2_detail_route
     - 3,757
     - same
   * - 5_3_route_repair
     - 1,749
     - same
   * - 5_4_antenna_fix
     - 46
     - same
   * - 5_4_extract
     - 40
     - parasitics the same apart from the date line
   * - 5_5_close
     - 2,204
     - same
   * - 6_final
     - 139
     - same; the three corners' parasitics the same apart from the date line
   * - 6_final_gds
     - 17
     - GDS of the same size, differing only in the date fields of its 348 library and structure headers

The database files themselves differ in a few bytes at two stages (the
floorplan and global route) while their DEF and logs are the same, so the
comparison is made on the DEF. The GDS headers were compared by reading its
records once with a short Python loop, which is not kept as a check, and
the synthesized netlists with cmp.

What was not done
-----------------

The ECO rounds and the views were not rebuilt from an empty build folder.
Two of the four mutant survivors of this RTL had no proof at the release
(Verification). The summary line
that ``make signoff`` printed for the insertion check was the last line of
its output (the worst sink of the shift mode at the fast corner), not the
largest insertion, which the check's log gives (2.458 ns at the slow corner
for the base, ``13-own-checks.txt``). After the release, the check ends
with a line for the largest insertion over both modes and three corners,
and fails when fewer than six runs report; on the base it reads
``clk insertion: 2.458 ns at most (func slow)``.
