Run 19: make signoff from an empty build folder, and release 1.3
================================================================

Run 19 builds everything that release 1.3 hands off from the committed files
alone: ``make signoff SIGNOFF_JOBS=8`` on a fresh clone of commit bb99fc4,
with ``build`` linked to an empty folder and the locked files beside the
clone, from 2026-12-27 23:58 UTC. Commit bb99fc4 holds run 18's views of
both revisions in ``views/`` and the rows of run 18's three recorded
sign-offs in ``runs/signoff.csv``. The make output is
``19-make-signoff.txt``, and the sign-offs' lines are
``19-signoff-base.txt``, ``19-signoff-eco.txt`` and ``19-signoff-metal.txt``
(lines without their notes; logs in ``build/signoff/...``). The release runs
on the same commit are ``19-release-base.txt`` and ``19-release-eco.txt``.

Apart from the two release runs (below) and ``make power-breakdown`` on
both revisions' sign-off tables, the machine ran nothing else.

Rebuilt equal to run 18
-----------------------

Each stage's database from scan insertion to ``6_final.odb``, the ECO
rounds' databases and DEFs, each round's change list, and the metal-only
change's database, DEF and change list are byte-equal to run 18's (compared
with cmp against run 18's build folder on this machine), and so are the
reports of every flow stage, round and metal-only change, but for three
exceptions: the floorplan's and global routing's databases differ in their
bytes while the next stage's database is equal, and the closing stage's and
rounds' lists of SRAM nets kept or redrawn hold the same lines in another
order. The views of both revisions came out byte-equal to the committed
ones (``rebuilt`` 4 of 4 on both), and the sign-offs' figures equal run 18's
to every digit that ``runs/signoff.csv`` holds, so the three recorded
sign-offs left that file unchanged (``git status`` clean in the clone). The
layout is run 18's, whose picture is ``18-routed.png``, and the power tables
by group (``make power-breakdown``) equal ``18-power-breakdown-base.txt`` and
``18-power-breakdown-eco.txt`` line for line.

.. list-table::
   :header-rows: 1

   * - stage
     - run 19 (s)
     - run 18 (s)
   * - 1_synth
     - 64
     - 73
   * - 3_1_global_place, 3_2_resize, 3_3_detail_place
     - 176, 52, 24
     - 232, 69, 28
   * - 4_cts
     - 158
     - 230
   * - 5_1_global_route
     - 514
     - 736
   * - 5_2_detail_route, 5_3_route_repair
     - 2,376, 1,511
     - 2,531, 1,380
   * - 5_4_antenna_fix, 5_4_extract, 5_5_close
     - 25, 27, 515
     - 19, 29, 660
   * - 6_final, 6_final_gds, views (four sessions)
     - 91, 10, 162
     - 94, about 200 together
   * - ECO round 1, round 2
     - 1,390, 479
     - 1,576, 719
   * - metal-only change (two attempts)
     - 614
     - outside make

The flow wrote ``6_final.gds`` at 01:34 UTC (1 h 36 min). The metal-only
change, inside ``make signoff`` this time (``eco/metal/attempts.sh``), made
the same two attempts as run 18's trial: attempt 1 left two markers 1.3 um
from ``spare_05_inv_1``, which was left out, and attempt 2 rebuilt
``_185155_`` from ``spare_06_nand2_1`` and ``spare_06_inv_1`` and split
``qrd.u_boundary.shift_diagonal[0]`` by ``spare_31_buf8_0`` (split path
+0.140 to +0.159 ns; setup +0.137 ns and hold +0.049 ns at 7.353 ns before
and after).

Own checks and budget
---------------------

All passed (``19-make-signoff.txt``), with run 18's figures: scan 8 of 8
chains with 9,881 flops (longest 1,398) on both revisions, clk insertion
2.459 ns at most (limit 3.0 ns) on both, four-state 0 unknowns on the base,
utilization 50.05% on both, idle standard-cell power 1.204 mW or 1.8% of
68.406 mW (base) and 68.416 mW (revision) at full load, TopMetal2 0 shapes,
pins equal to release 1.1's (188 pins, 264 shapes). ``make eco-budget``: 67
of 75,147 instances touched (0.09%: 58 resized, 9 added), +328.4 um2 of
cell area (0.03%), round 2 touching 7 and adding 56.2 um2. Round 1 started
from 26 endpoints failing at 7.042 ns.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - line
     - 136 MHz base
     - 142 MHz revision (round 2)
   * - sign-off (``make signoff``, with ``--record``)
     - SIGNOFF PASS stap: 30 passed; not applicable: frozen, levels,
       faults, record (01:34 to 02:28 UTC)
     - SIGNOFF PASS stap_eco: 31 passed; not applicable: levels, faults,
       record (02:28 to 03:15 UTC)
   * - setup at the configuration's period, func, slow corner
     - +0.137 ns at 7.353 ns
     - +0.106 ns at 7.042 ns
   * - setup, shift, slow corner
     - +4.743 ns
     - +4.754 ns
   * - hold, worst corner and mode
     - +0.049 ns (fast corner)
     - +0.047 ns (fast corner)
   * - worst slew, capacitance, fanout, slow corner
     - 0.527 of 0.595 ns (SRAM input), 267.4 of 300 fF, 7 of 8
     - the same
   * - clk port register skew, slow corner
     - 0.290 ns of 0.5 ns (mean 2.128 ns)
     - 0.289 ns of 0.5 ns (mean 2.130 ns)
   * - clock-pin slew, typical corner
     - 104.5 ps of 150 ps
     - 116.9 ps of 150 ps
   * - power, workload, typical corner (goal)
     - 52.683 mW, at most 53.35 mW: pass
     - 54.983 mW at 7.042 ns, at most 55.67 mW: pass
   * - static IR drop, VDD
     - 0.127% (1.52 mV)
     - 0.132% (1.58 mV)
   * - drc, lvs
     - 3 of 3 in 3,236 s (extra rules included), 11 of 11
     - 3 of 3 in 2,828 s, 11 of 11
   * - equivalence against the RTL
     - every register matched; 729 of 32,628 compare points rest on
       random cycles
     - the same
   * - mutants
     - 26 of 30, 20 of 20 in control, the same four survivors
     - the same
   * - views
     - rebuilt 4 of 4
     - rebuilt 4 of 4
   * - frozen, against the base
     - not applicable
     - 6 of 6

The power goals carry their bounds from commit 495d515, so this is the
first run in which the sign-off judged them (``goals`` 3 of 3 and 4 of 4).

Metal-only change
~~~~~~~~~~~~~~~~~

``signoff run signoff/stap_metal.toml -j 8 --record``, main deck only
(commit fc4f66e), ran in ``make signoff`` after the revision's, from 03:15
to 03:29 UTC, and ended in ``SIGNOFF PASS stap_metal: 30 passed; not
applicable: rebuilt, levels, faults, record`` (``19-signoff-metal.txt``):
frozen 14 of 14 (base layers, clock tree, ports, pins, pin order, outline
and the eight held layers), drc 3 of 3 in 794 s, lvs 11 of 11, 8 nets
rerouted and no cell added, removed, resized or moved, setup +0.137 ns at
7.353 ns, hold +0.049 ns, power 52.684 mW. The metal-only change is a proof
of the procedure, not a revision for hand-off.

Release runs
------------

On a second fresh clone of commit bb99fc4 over the same build folder, with
the locked files beside it, each with its own ``--out``:

- ``signoff run signoff/stap.toml --release -j 6``, 02:38 to 02:55 UTC,
  beside the revision's sign-off: ``SIGNOFF PASS stap: 31 passed; not
  applicable: frozen, levels, faults`` (lock 3 of 3, record 16 of 16, drc 3
  of 3 in 944 s, lvs 11 of 11; ``19-release-base.txt``);
- ``signoff run signoff/stap_eco.toml --release -j 6``, 03:19 to 03:37 UTC,
  beside the metal-only change's sign-off: ``SIGNOFF PASS stap_eco: 32
  passed; not applicable: levels, faults`` (lock 2 of 2, record 16 of 16,
  frozen 6 of 6, drc 3 of 3 in 785 s, lvs 11 of 11;
  ``19-release-eco.txt``).

The release runs' figures lines equal the ``make signoff`` run's. Their drc
ran the kit's decks without its extra rules, as the sign-off does for a
release of over 10,000 cells, and without density, which the chip top's
fill decides. Release 1.3 is commit bb99fc4.

Memory
------

``make signoff`` ran from 23:58:55 to 03:29:20 UTC, 3 h 30 min, and ended
with every line passing (``19-make-signoff.txt``). Its memory samples peaked
at 35.8 GB of 47 GB at 02:50 UTC, with the base's release run (six jobs)
beside the revision's sign-off; before that run started the peak was
30.7 GB at 01:44 UTC, with the base's sign-off, ECO round 1, the metal-only
change and the own checks side by side. No swap was used.

What was not done, and what was seen
-------------------------------------

- The layout picture was not drawn again: the final database is byte-equal
  to run 18's, whose picture is ``18-routed.png``.
- The insertion's middle level (root gate to leaf gate) takes 1.209 ns
  against its 1.10 ns share of the budget, within the 2.95 ns total (run 18's
  record); registers (22.87 mW) and data buffers (6.81 mW) were not changed
  in release 1.3, for the reasons in run 17's record.
