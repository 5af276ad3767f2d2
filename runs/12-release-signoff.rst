Run 12: make signoff on both revisions
======================================

What was run
------------

``make signoff SIGNOFF_JOBS=7`` on a fresh clone of commit 175c590, with
``build`` linked to the kept build folder that holds run 08 (the base) and
run 10 (ECO rounds 1 to 5). It started at 2026-12-25 23:40 UTC and ended at
2026-12-26 01:17 UTC. Its output is ``12-make-signoff.txt``; the sign-off's
lines are ``12-signoff-base.txt`` and ``12-signoff-eco.txt``.

Every stage of the flow, every ECO round and the views of both revisions
were reused, not rebuilt: make reruns a stage when the content of its inputs
changes, and each stage's content sum, computed on the clone, equalled the
one recorded when the stage was built (checked before the run by comparing
the sum files with a copy taken first, and by ``make -n`` on the stage
targets, which found nothing to do). Commit 175c590 put the views and the
rounds' timing reports on content sums too; before it they depended on the
dates of the constraint files and would have been rebuilt on any fresh
clone. So this run shows that main's scripts are the ones that built the
databases, and signs them off, but it is not a rebuild from an empty build
folder. The flow alone was last run from an empty build folder in run 11, on
the branch ``gate-enable`` with other RTL.

The target started ``signoff run signoff/stap.toml -j 7 --record`` and
``signoff run signoff/stap_eco.toml -j 7 --record`` side by side, the change
budget, and the own checks on the base. It printed no line for the own
checks on round 5: their list in the Makefile was assigned before
``checks.mk`` defines the checks, so it was empty. Commit 9d65b7d fixes the
assignment and makes an empty list fail the target. The five own checks on
round 5 were then run by hand on that commit (``make CHECK
OUT=build/eco/round5 CHECKS=build/checks-eco``), and their lines are at the
end of ``12-make-signoff.txt``. The lock check was not applicable in both
runs, because the clone had no locked copy beside it to compare with.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - item
     - 136 MHz base (run 08)
     - 142 MHz revision (run 10, round 5)
   * - sign-off
     - SIGNOFF PASS stap: 29 passed; not applicable: lock, frozen, levels,
       faults, record
     - SIGNOFF PASS stap_eco: 30 passed; not applicable: lock, levels,
       faults, record
   * - period (clk)
     - 7.353 ns
     - 7.042 ns
   * - setup, func, slow corner
     - +0.081 ns
     - +0.111 ns
   * - hold, worst corner and mode
     - +0.016 ns (fast)
     - +0.047 ns (fast)
   * - worst slew, capacitance, fanout (slow corner)
     - 0.511 of 0.595 ns, 280.3 of 300 fF, 4 of 8
     - 0.552 of 0.595 ns (``g_bank[0]`` B_ADDR[3]), 267.5 of 300 fF
       (``place24090/X``), 8 of 8 (``_108952_/Y``)
   * - clk port register skew, slow corner
     - 0.428 ns of 0.5 ns
     - 0.410 ns of 0.5 ns
   * - clock-pin slew, typical corner
     - 114.6 ps of 150 ps
     - 132.4 ps of 150 ps
   * - power, workload, typical corner
     - 60.86 mW (workload at 7.353 ns)
     - 63.51 mW (workload at 7.042 ns)
   * - static IR drop, VDD
     - 0.197% (2.37 mV)
     - 0.210% (2.52 mV)
   * - drc, lvs
     - 3 of 3 (5,727 s), 11 of 11
     - 3 of 3 (5,767 s), 11 of 11
   * - frozen against the base
     - not applicable
     - 6 of 6 unchanged (logic, clock tree, ports, pins, pin order,
       outline)
   * - change budget (``make eco-budget``)
     - not applicable
     - 184 of 73,691 instances (0.25%), +1,083.2 um2 (0.08%)
   * - own checks
     - scan 8 of 8, insertion 2.871 ns at most, four-state 0 unknowns,
       utilization 51.21%, idle 1.223 mW (1.6%), TopMetal2 0: all pass
     - scan 8 of 8, insertion 2.853 ns at most, utilization 51.23%, idle
       1.223 mW (1.6%), TopMetal2 0: all pass (four-state simulates the
       synthesized netlist, which the rounds do not change)

``runs/signoff.csv`` gained the 14 ``stap_eco`` figures from this run; the
``stap`` rows were written again with the same values.

Release runs
------------

Commit 73a5b58 adds this run's ``runs/signoff.csv`` rows and logs to
175c590 and 9d65b7d. On a fresh clone of it, with the locked files beside
the clone so that the lock check compares them, ``signoff run
signoff/stap.toml --release -j 7`` and ``signoff run signoff/stap_eco.toml
--release -j 7`` ran side by side (started 2026-12-26 01:31 UTC, both ended
by 02:27 UTC):

- ``SIGNOFF PASS stap: 31 passed; not applicable: frozen, levels, faults``
  (lock 2 of 2, record 16 of 16, drc 3 of 3 in 1,734 s, lvs 11 of 11);
- ``SIGNOFF PASS stap_eco: 32 passed; not applicable: levels, faults``
  (lock 1 of 1, record 16 of 16, drc 3 of 3 in 1,807 s, lvs 11 of 11).

Their lines are ``12-release-base.txt`` and ``12-release-eco.txt``. The drc
check ran its decks in three parts (front, back, wells) here and took under
a third of the time that it took in the make signoff run above, where both
runs' drc shared the machine with the other checks; the reason for the
difference was not looked into. Release 1.0 is commit 73a5b58.

Second make signoff, with every line
------------------------------------

Because the first run left out the own checks on round 5, ``make signoff
SIGNOFF_JOBS=7`` was run once more on a fresh clone of commit 54a0b9f (the
release documents on top of 73a5b58), over the same kept build folder and
with the locked files beside the clone (2026-12-26 02:40 to 04:21 UTC, exit
status 0). Every stage was again reused by its content sums. It printed a
line for each of the change budget, the six own checks on the base, the
five on round 5 and both sign-offs, all passing
(``12-make-signoff-final.txt``):

- ``SIGNOFF PASS stap: 30 passed; not applicable: frozen, levels, faults,
  record`` (lock 2 of 2, drc 3 of 3 in 5,781 s), ``12-signoff-base-final.txt``;
- ``SIGNOFF PASS stap_eco: 31 passed; not applicable: levels, faults,
  record`` (lock 1 of 1, drc 3 of 3 in 5,845 s), ``12-signoff-eco-final.txt``.

The figures and ``runs/signoff.csv`` came out the same as in the first run.

What was seen and not followed up
---------------------------------

- The electrical check names ``_108952_/Y`` with a fanout of 8 (the limit)
  on round 5, and ``max_cap29303/X`` with 4 as the worst on the base. Read
  with odb, that inverter drives the same eight inputs in both databases, so
  the two runs rank or count fanout differently; the cause was not looked
  into.
- The sign-off's frozen check counts 18 cells added, 36 resized and 18
  moved, where the project's budget script counts 148 added (7 buffers, 11
  delay cells, 130 antenna diodes), 36 resized and 0 moved. Its 18 added are
  the buffers and delay cells, so it leaves the diodes out; which 18 cells
  it counts as moved was not looked into. Both counts are within the budget.
- The clock-pin slew at the typical corner rose from 114.6 ps to 132.4 ps
  (worst at ``input_front.sample_address_rows[0]_reg/CLK`` in both). Each
  round draws the clock nets at the SRAM clock pins again, which is the
  likely cause; the net was not traced.
