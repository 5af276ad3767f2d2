Run 16: make signoff from an empty build folder, and release 1.2
================================================================

Run 16 builds everything that release 1.2 hands off from the committed files
alone: ``make signoff SIGNOFF_JOBS=6`` on a fresh clone of commit a87d292,
with ``build`` linked to an empty folder and the locked files beside the
clone, on a machine that held no earlier build folder. It ran from
2026-12-27 03:11 to 07:38 UTC, and make ended on ``Error 1`` from the
metal-only change's sign-off (below). Its output is
``16-make-signoff.txt``, and the sign-off's lines are ``16-signoff-base.txt``,
``16-signoff-eco.txt`` and ``16-signoff-metal.txt``. The scripts are run
15's (commit f9f227f and the metal-only change's commits before it), and the
views of both revisions that the clone holds are run 15's.

Base from an empty build folder
-------------------------------

The flow ran at 8 threads. The base's views came out byte-equal to the
committed ones in ``views/base`` (the abstract and the three Liberty models,
compared with cmp), which are run 15's, so the base of run 16 times as run
15's did. The earlier try of this run (below), on commit a87d292 as well,
reached global routing beside run 15's sign-offs before its machine was shut
down; its stage times are beside run 16's.

.. list-table::
   :header-rows: 1

   * - stage
     - run 16 (s)
     - earlier try, cut off (s)
   * - 1_synth
     - 85
     - 101
   * - 2_1_floorplan, 2_2_scan, 2_3_pdn
     - 16, 11, 20
     - 16, 19, 31
   * - 3_1_global_place, 3_2_resize, 3_3_detail_place
     - 309, 84, 34
     - 365, 86, 31
   * - 4_cts
     - 205
     - 225
   * - 5_1_global_route
     - 789
     - 1,103
   * - 5_2_detail_route, 5_3_route_repair
     - 3,087, 1,939
     - not finished
   * - 5_4_antenna_fix, 5_4_extract, 5_5_close
     - 34, 31, 683
     - not reached
   * - 6_final, 6_final_gds, views (four sessions)
     - 83, 11, 197
     - not reached

Run 15 took 4,429 s, 2,570 s and 816 s for detailed routing, route repair
and the closing stage (its record), beside other work.

No log of the base has ``DRT-1231``. The closing stage wrote ``SRAM nets
redrawn without a changed pin: 0`` (1,534 SRAM nets kept their wires, from
``reports/5_5_redrawn.tsv``), as in run 15.

The tree builder's log lists its clock roots in an order that is not the same
from run to run: ``flow/cts.tcl`` sorts the root nets with ``lsort -unique``
on OpenROAD's object handles, which follow memory addresses. In the earlier
try of this run (cut off by a machine shutdown during detailed routing) the
log of 4_cts differed from run 15's only in that list, and global routing's
log was the same. Run 16's views equal run 15's, so the order changed nothing
here, but nothing in the script rules out that it could.

ECO rounds
----------

Both rounds ran at 8 threads on run 16's base, round 1 in 2,018 s and round
2 in 1,453 s (2,154 s and 1,832 s in run 15), beside the base's and the
metal-only change's sign-offs. Each wrote ``SRAM nets redrawn without a
changed pin: 0``. Round 1 resized 44 cells and added 20 antenna diodes;
round 2 resized 14 cells and added 10 instances: 5 buffers on one net, 1
hold buffer and 4 antenna diodes (each round's ``eco_changes.tsv``), as in
run 15.
The flow's own timing, one session a mode and corner, is the same as in run
15:

.. list-table::
   :header-rows: 1

   * - figure (flow timing)
     - after round 1
     - after round 2
   * - setup at 7.042 ns, func, slow corner
     - +0.016 ns
     - +0.122 ns
   * - setup, shift, slow corner
     - +4.526 ns
     - +4.526 ns
   * - hold, fast corner (func and shift)
     - +0.031 ns
     - +0.031 ns

``make eco-budget``: ``87 of 74862 instances touched (0.12%, limit 5%: 57
resized, 30 added, 0 removed, 0 moved), cell area +459.0 of 1372557.3 um2
(+0.03%, limit 2%)``, as in run 15. Round 2's views came out byte-equal to
the committed ones in ``views/eco`` (cmp), which commit a87d292 took from run
15's round 2, so the rounds and their views are rebuilt from an empty build
folder with the same result.

Sign-off
--------

The sign-offs ran at 6 jobs each, the base's and the metal-only change's
beside the rounds and the revision's after them.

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
   * - setup at the configuration's period, func, slow corner
     - +0.179 ns at 7.353 ns
     - +0.122 ns at 7.042 ns
   * - setup, shift, slow corner
     - +4.526 ns
     - +4.526 ns
   * - hold, worst corner and mode
     - +0.031 ns
     - +0.031 ns
   * - worst slew, capacitance, fanout (slow corner)
     - 0.529 of 0.595 ns, SRAM output 39.8 of 64 fF, 8 of 8
     - 0.529 of 0.595 ns, SRAM output 39.8 of 64 fF, 8 of 8
   * - clk port register skew, slow corner
     - 0.367 ns of 0.5 ns
     - 0.366 ns of 0.5 ns
   * - clock-pin slew, typical corner
     - 118.4 ps of 150 ps
     - 118.4 ps of 150 ps
   * - power, workload, typical corner
     - 62.77 mW
     - 65.50 mW at 7.042 ns
   * - static IR drop, VDD
     - 0.186% (2.23 mV)
     - 0.195% (2.33 mV)
   * - drc, lvs
     - 3 of 3 in 5,078 s, 11 of 11
     - 3 of 3 in 4,105 s, 11 of 11
   * - equivalence against the RTL
     - every register matched; 729 of 32,628 compare points rest on random
       cycles
     - the same, 727 of 32,628
   * - mutants
     - 26 of 30, 20 of 20 in control, the same four survivors
     - the same
   * - views
     - rebuilt 4 of 4
     - rebuilt 4 of 4
   * - frozen, against the base
     - not applicable
     - 6 of 6; cells added 6, resized 57; nets rerouted 310
   * - change budget (``make eco-budget``)
     - not applicable
     - 87 of 74,862 instances (0.12%), +459.0 um2 (0.03%)

The frozen check of the revision counts 310 nets rerouted over both rounds,
against 1,212 in release 1.1's, and 6 cells added where the budget script
counts 30 added. The two count added cells differently, as listed since
run 12, and the cause was not looked into. The rounds' own net lists give 0 SRAM nets
redrawn without a changed pin, so the 310 are the nets that the rounds
changed and the neighbours that the router moved on its own.

The own checks, each on the base and on round 2 (``16-make-signoff.txt``):
scan shift 8 of 8 chains (9,881 flops, longest 1,398) on both, clock
insertion 2.390 ns at most on both, utilization 51.59% and 51.60%, idle power
1.465 mW (1.8% of 81.10 mW) on the base, four-state 0 unknowns on the base
(the rounds keep the synthesized netlist), TopMetal2 0 shapes and pins equal
to release 1.1's (188 pins, 264 shapes) on both. ``runs/signoff.csv`` is
this run's record, written by ``--record``. The base's sign-off figures
equal run 15's to the digits that its record gives (setup +0.179 ns, hold
+0.031 ns, power 62.77 mW). Against release 1.1's record the revision's
setup slack rises from +0.082 ns to +0.122 ns, its hold slack from
+0.026 ns to +0.031 ns, and its power from 65.11 mW to 65.50 mW.

Metal-only change
~~~~~~~~~~~~~~~~~

``make metal`` made the same change as in run 15 (364 s): ``_127248_``
rebuilt from ``spare_05_nor2_0`` and ``spare_05_inv_1``, and
``qrd.u_rotator.read_pointer`` split with ``spare_42_buf8_0``, 8 nets
rerouted on Metal1 to Metal3, no router marker within 2 um of them, setup
+0.179 ns before and after, the split path +0.295 to +0.305 ns. Its
sign-off in ``make signoff`` passed 30 checks, frozen 14 of 14 and drc 3 of
3 among them, and failed the record check: ``runs/signoff.csv has no row for
stap_metal: run once with --record, and commit it``
(``16-signoff-metal-make.txt``). The Makefile ran it without ``--record``,
and run 15 never reached its end. The Makefile now runs it with
``--record``. ``signoff run signoff/stap_metal.toml -j 4 --record`` then ran outside make
on a fresh clone of commit a87d292 over the same build folder, with its own
``--out``, from about 06:53 to 08:05 UTC, beside the revision's sign-off
and the release runs, and ended in ``SIGNOFF PASS stap_metal: 30 passed;
not applicable: rebuilt, levels, faults, record`` (``16-signoff-metal.txt``):
frozen 14 of 14 (base layers, clock tree, ports, pins, pin order, outline
and the eight held layers), setup +0.179 ns at 7.353 ns, hold +0.031 ns,
drc 3 of 3, lvs 11 of 11, 8 nets rerouted and no cell added, removed,
resized or moved. Its record wrote the 14 ``stap_metal`` rows of
``runs/signoff.csv``, which the release commit did not yet hold. The
metal-only change is a proof of the procedure, not a revision for hand-off.

Release runs
------------

Commit 4142f55 adds run 16's sign-off lines and its record in
``runs/signoff.csv`` to a87d292, with the Makefile's metal-only sign-off
now run with ``--record``; its flow and checks are a87d292's. On a fresh
clone of it, over run 16's build folder and with the locked files beside it,
``signoff run signoff/stap.toml --release -j 5`` and ``signoff run
signoff/stap_eco.toml --release -j 5`` ran side by side, each with its own
``--out``, from 07:39 UTC and ended at 08:10 and 08:11 UTC
(``16-release-base.txt``, ``16-release-eco.txt``):

- ``SIGNOFF PASS stap: 31 passed; not applicable: frozen, levels, faults``
  (lock 2 of 2, record 16 of 16, drc 3 of 3 in 1,574 s, lvs 11 of 11);
- ``SIGNOFF PASS stap_eco: 32 passed; not applicable: levels, faults``
  (lock 1 of 1, record 16 of 16, drc 3 of 3 in 1,908 s, lvs 11 of 11).

Release 1.2 is commit 4142f55. The release runs'
reports give the same setup, hold, power, skew, slew and IR figures as the
``make signoff`` run's. Their drc ran the kit's decks without its extra rules,
as the sign-off does for a release of over 10,000 cells, and without density,
which the chip top's fill decides. ``make ci`` passed on a fresh clone of
4142f55 with an empty HOME (``.ci/run``, 20 min).

What was not done, and what was seen
-------------------------------------

- A ``make signoff`` with the corrected Makefile, whose three sign-offs all
  run with ``--record``, has not been run. Those three could end at the same
  moment and write ``runs/signoff.csv`` together; whether the command guards
  that file against two writers was not looked into.
- ``make signoff`` at ``SIGNOFF_JOBS=6`` runs the base's and the metal-only
  change's sign-offs beside round 2, and used about 44 to 45 GB of this
  machine's 48 GB while their DRC ran (``free`` at 05:46 UTC, 2.8 to 4.7 GB
  available). The machine has no swap; a 32 GB swap file was added outside the
  project's scripts at 05:47 UTC to keep the kernel from ending a process. ``free`` read 0 B
  of swap used at each later look, and no process of the run ended early.
  A smaller ``SIGNOFF_JOBS`` is safer on a machine of this size.
- ``make image ODB=6_final.odb`` on run 16's build wrote a picture
  byte-equal to the committed ``routed.png`` (run 15's), which stays.
- The earlier try of this run, started on commit a87d292 at 01:50 UTC on
  another machine of this kind, was cut off by a machine shutdown during
  detailed routing; only its comparison of the CTS log above is used here.
- Release 1.1's rounds and views were not rebuilt from an empty build
  folder; run 16 rebuilds release 1.2's only.
