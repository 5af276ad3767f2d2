Run 18: the sized clock tree signed off
=======================================

Run 18 is ``make signoff SIGNOFF_JOBS=8`` on a fresh clone of commit
c058910 with an empty build folder and the locked files beside it, from
2026-12-27 19:05 UTC. It is the first full run with the clock buffer sizing
in rounds on fresh estimates (commit 2f4c3d9) and the routing repair's
step-up of slow clock buffers. The committed timing models at c058910 were
release 1.2's, so both revisions' ``rebuilt`` checks were bound to fail; its
views were committed after it (``views/base``, ``views/eco``), and the
sign-off's ``rebuilt`` check, run alone (``--only rebuilt``) on run 18's
build folder with them, passed 4 of 4 on both revisions. Release 1.3 is not
declared on this run: it needs a ``make signoff`` from a clean checkout
that holds these views and records.

The machine ran nothing else but the metal-only change's trials (four
threads, 19:20 to 19:40 and 21:18 to 21:28 UTC, and a trial sign-off of the
change from 21:16 UTC with six jobs).

Base
----

.. list-table::
   :header-rows: 1

   * - stage
     - run 18 (s)
     - run 17 (s)
   * - 1_synth
     - 73
     - 122
   * - 3_1_global_place, 3_2_resize, 3_3_detail_place
     - 232, 69, 28
     - 318, 103, 36
   * - 4_cts
     - 230
     - 264
   * - 5_1_global_route
     - 736
     - 970
   * - 5_2_detail_route, 5_3_route_repair
     - 2,531, 1,380
     - 4,385, 2,149
   * - 5_5_close
     - 660
     - 1,572
   * - 6_final, views (four sessions)
     - 94, 201
     - 128, 290

The flow took 1 h 52 min. The tree stage merged 44 pass-through levels and
sized the clock buffers in three rounds: 107 over 0.14 ns stepped up, then
34 of 48, and 46 stayed over the target as sg13g2_buf_16 on long wires
(``4_cts.log``); its latest arrival was 2.908 ns at the slow corner, as in
the trial on run 16's placement. Global routing ended with no overflow
(Metal2 42.6%, Metal3 48.5% used), and detailed routing with no violation.
The routing repair stepped up 25 clock buffers whose extracted edge exceeded
0.165 ns and relayed no clock pin (16 relays in run 17). The closing stage
found no failing endpoint at 7.353 ns, buffered one overloaded SRAM output,
and changed 15 instances in all, and it redrew no SRAM net without a changed
pin.

The own checks on the base all passed (``18-make-signoff.txt``): scan 8 of
8 chains with 9,881 flops, clk insertion 2.459 ns at most (limit 3.0 ns),
four-state 0, utilization 50.05% with 1,302,915 um2 of cells, idle
standard-cell power 1.204 mW or 1.8% of 68.406 mW at full load, TopMetal2 0,
and pins equal to release 1.1's.

Insertion at the latest sink, ``qrd.train_half_reg``, at the slow corner
(``make check-insertion``):

.. list-table::
   :header-rows: 1

   * - level
     - budget (ns)
     - run 16 (ns)
     - run 17 (ns)
     - run 18 (ns)
   * - input buffer and root gate
     - 0.40
     - 0.379
     - 0.339
     - 0.377
   * - from the root gate to the leaf gate or tap tree
     - 1.10
     - 1.110
     - 1.441
     - 1.209
   * - local levels
     - 1.45
     - 0.900
     - 1.132
     - 0.873
   * - total
     - 2.95
     - 2.390
     - 2.911
     - 2.459

The middle level is 0.109 ns over its share of the budget and the local
levels 0.577 ns under theirs; the total is within the 2.95 ns budget and
0.541 ns within the specification's 3.0 ns.

Power
-----

The sign-off's per-instance table of the base (``make power-breakdown``,
``18-power-breakdown-base.txt``) sums to 52.683 mW, 16.1% below release
1.2's 62.768 mW and under the 53.35 mW bound:

.. list-table::
   :header-rows: 1

   * - group
     - run 16 (mW)
     - run 17 (mW)
     - run 18 (mW)
   * - registers (9,881)
     - 22.963
     - 22.871
     - 22.872
   * - clock buffers
     - 22.235
     - 11.878
     - 12.249
   * - combinational
     - 8.735
     - 8.702
     - 8.728
   * - data buffers
     - 6.763
     - 6.868
     - 6.809
   * - macros (10)
     - 1.644
     - 1.644
     - 1.644
   * - clock gates (168)
     - 0.333
     - 0.313
     - 0.315
   * - dummy loads (inverters)
     - 0.095
     - 0.067
     - 0.067
   * - total
     - 62.768
     - 52.342
     - 52.683

The clock network takes 12.631 mW, 0.37 mW more than run 17's, whose
undersized buffers ran slower edges; 514 clock buffers over 10 uW each carry
9.46 mW, 6.12 mW of it below the chirp gate and 3.40 mW below the array
gate. The supply current at 1.2 V is 43.9 mA (52.3 mA in release 1.2).

Sign-off of the base
--------------------

``signoff run signoff/stap.toml -j 8 --record`` ended in ``SIGNOFF FAIL stap
(not signed off): 29 passed; failed: rebuilt`` (``18-signoff-base.txt``),
and rebuilt passed the abstract and failed the three timing models, which
were release 1.2's. Its figures against runs 16 and 17:

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - run 17
     - run 18
   * - setup slack at 7.353 ns, slow corner
     - +0.179 ns
     - +0.128 ns
     - +0.137 ns
   * - hold slack, fast corner
     - +0.031 ns
     - +0.010 ns
     - +0.049 ns
   * - port register skew, clk, slow corner (limit 0.5 ns)
     - 0.367 ns
     - 0.516 ns
     - 0.290 ns
   * - mean clock arrival at the clk port registers, slow corner
     - 2.029 ns
     - 2.221 ns
     - 2.128 ns
   * - clock-pin slew, typical corner (limit 150 ps)
     - 118.4 ps
     - 108.4 ps
     - 104.5 ps
   * - workload power
     - 62.77 mW
     - 52.34 mW
     - 52.68 mW
   * - drc
     - 3 of 3 in 5,078 s
     - 3 of 3 in 5,109 s
     - 3 of 3 in 4,460 s

The clone's configuration at c058910 carried the power goal without its
bound, so the goal recorded 52.683 mW unjudged; it is under the 53.35 mW
bound that commit 495d515 added. The sign-off took 74 minutes, most of it
the extra rules of drc, one part of which ran 65 minutes on one core.

ECO rounds and the revision
---------------------------

Round 1 started from 26 failing endpoints at 7.042 ns (-0.174 ns, TNS
-1.693 ns, flow timing; 57 and -0.183 ns in run 17) and took 1,576 s; round
2 started from none and took 719 s, ending at +0.106 ns of setup and
+0.047 ns of hold at 7.042 ns in the flow's timing. The change budget
passed: 67 of 75,147 instances touched (0.09%: 58 resized, 9 added) and
+328.4 um2 of cell area (0.03%), round 2 touching 7 and adding 56.2 um2.
The own checks on round 2 all passed, with clk insertion 2.459 ns at most,
utilization 50.05%, idle power 1.204 mW or 1.8% of 68.416 mW, and pins
equal to release 1.1's.

``signoff run signoff/stap_eco.toml -j 8 --record`` started when the base's
sign-off ended and ended in ``SIGNOFF FAIL stap_eco (not signed off): 30
passed; failed: rebuilt`` (``18-signoff-eco.txt``), rebuilt again failing
only release 1.2's three timing models. Frozen passed 6 of 6 (logic, clock
tree, ports, pins, pin order, outline), and drc 3 of 3 in 3,743 s.

.. list-table::
   :header-rows: 1

   * - figure
     - run 16, round 2
     - run 18, round 2
   * - setup slack at 7.042 ns, slow corner
     - +0.122 ns
     - +0.106 ns
   * - hold slack, fast corner
     - +0.031 ns
     - +0.047 ns
   * - port register skew, clk, slow corner (limit 0.5 ns)
     - 0.366 ns
     - 0.289 ns
   * - clock-pin slew, typical corner (limit 150 ps)
     - 118.4 ps
     - 116.9 ps
   * - workload power
     - 65.50 mW
     - 54.98 mW
   * - clock network
     - not broken down
     - 13.19 mW

The revision's power table (``18-power-breakdown-eco.txt``) sums to
54.983 mW, 16.1% below release 1.2's 65.498 mW and under the 55.67 mW
bound, at 45.8 mA; the clone's configuration at c058910 carried the goal
without its bound (commit 495d515 added it), so the bound was not judged in
this run.

Metal-only change
-----------------

``make signoff``'s metal-only change, with the scripts of c058910, failed as
on run 17's base: it rebuilt ``_127248_`` (an OR2) from ``spare_05_nor2_0``
and ``spare_05_inv_1``, and routing on Metal1 to Metal3 left two shorts
between the inverter's output net ``_042192_`` and the held clock wire
``clknet_2_1_0__108662_`` on Metal2 (``Metal2 (1865.66, 223.72) -
(1865.86, 224.01)``), which runs over the inverter's output pin. The
router reported the markers and could not clear them in its 30 passes.

Commit 9046039 puts each marker left on a changed net down to the nearest
spare cell of the change on that net, leaves those cells out, and chooses
the change again (``eco/metal/attempts.sh``, up to four attempts). It was
run on run 18's base with the command of ``metal.mk``'s rule (four threads,
``FLOW_OUT`` a folder of its own, its start files run 18's final database,
DEF and parasitics) and its GDS by ``flow/gds.py``, and the results were put
in run 18's ``build/metal``:

- attempt 1: the change above, two markers 1.3 um from ``spare_05_inv_1``,
  which was left out;
- attempt 2: ``_185155_`` (an AND2, 1.718 ns of slack) rebuilt from
  ``spare_06_nand2_1`` and ``spare_06_inv_1`` within 10.7 um, and
  ``qrd.u_boundary.shift_diagonal[0]`` (120.4 um, on the path to
  ``qrd.u_rotator.queue_cl[1][8]_reg/D`` at 0.140 ns) split by
  ``spare_31_buf8_0``, which takes 4 of its 6 loads; 8 nets rerouted on
  Metal1 to Metal3, no marker, and the router's checker found no violation
  within 2 um of them. On the change's extraction the split path gained
  0.019 ns (0.159 ns), and setup at 7.353 ns stayed +0.137 ns and hold
  +0.049 ns.

On run 17's base the same retry took three attempts (``spare_05_inv_1``,
then ``spare_06_nand2_1`` left out). A trial sign-off without ``--record``
ended with only the record check failing, against release 1.2's rows.
After the revision's sign-off had written its rows, ``signoff run
signoff/stap_metal.toml -j 8 --record`` (main deck only, commit fc4f66e),
from a copy of the project at commit fc4f66e, with run 18's views and those
rows, over run 18's build folder, ended in ``SIGNOFF PASS stap_metal: 30 passed``
(``18-signoff-metal.txt``): frozen 14 of 14, drc 3 of 3 in 909 s, lvs 11 of
11. ``runs/signoff.csv`` holds the rows of the three recorded sign-offs.

Memory
------

Memory, sampled every 20 s by ``make signoff``, peaked at 30.2 GB of 47 GB
at 21:02 UTC, with the base's sign-off, ECO round 1, the metal-only change
and the own checks side by side. The peak that the target printed, 38.4 GB
at 22:30 UTC, includes the trial sign-off of the metal-only change (six
jobs) that ran beside the revision's sign-off from 22:15 UTC; no swap was
used. The target ran from 19:05 to 23:07 UTC, 4 h 2 min, without the metal
sign-off, which its failed change skipped. With the metal sign-off on the
main deck (about 21 minutes here), the whole target comes to about four
and a half hours on this machine.

What is open
------------

- Release 1.3: one ``make signoff`` from a clean checkout that holds run
  18's views and ``runs/signoff.csv`` rows, expected to rebuild the same
  views and pass all three sign-offs, then ``signoff run --release`` on both
  revisions.
- The insertion's middle level (1.209 ns) is over its 1.10 ns share of the
  budget, within the 2.95 ns total.
- Registers (22.87 mW) and data buffers (6.81 mW) were not changed in this
  job, for the reasons in run 17's record.
