Run 17: clock tree sized by its loads
=====================================

Release 1.2's clock network spent 22.66 mW of the base's 62.77 mW at the
sign-off's workload, and 21.75 mW of it in 2,643 sg13g2_buf_16. The tree
builder had been given only a root cell (``-root_buf``), and it placed that
cell at every level and at every leaf (``CTS-0051 Sink buffer is
sg13g2_buf_16``), although its list started at sg13g2_buf_4. Every buffer
that ``flow/cts.tcl`` placed itself shared the same setting. Commit b9b89fa
gives the tree builder its tree and leaf cells by name, names a cell for each
scripted role, merges tree levels that only pass the clock on into the
buffer above, and sizes every clock buffer outside the trunk and taps to its
load (specification, Clocks, gating and reset).

Run 17 is ``make signoff SIGNOFF_JOBS=8`` on a fresh clone of commit b9b89fa
with an empty build folder and the locked files beside it, from 2026-12-27
13:44 UTC. Its base is a build run, not a release: the committed timing
models are release 1.2's, so the base's ``rebuilt`` check was bound to fail.

Choosing the tree
-----------------

The cells were chosen at the tree stage on run 16's placement (the database
before the tree is the same in both runs, byte for byte), with the power
of the own check's full-load window (``make check-idle-power`` on the tree
stage's database, placement estimate). That window is busier than the
sign-off's workload, whose clock network reads about 0.8 times as much. The
sized trees were sized by the single pass described under Clock misses.

.. list-table::
   :header-rows: 1

   * - tree
     - clock power (mW)
     - latest arrival, slow (ns)
     - WNS at 7.353 / 7.042 ns
   * - release 1.2, every buffer sg13g2_buf_16
     - 28.14
     - 2.830
     - -0.018 / -0.329
   * - sg13g2_buf_4 leaves, sg13g2_buf_8 levels
     - 16.47
     - 3.135
     - 0.000 / -0.302
   * - sg13g2_buf_4 leaves and levels
     - 15.49
     - 3.366
     - -0.055 / -0.366
   * - levels merged, every buffer sized from sg13g2_buf_4
     - 13.97
     - 3.837
     - -0.224 / -0.535
   * - levels merged, leaves from sg13g2_buf_4 and levels from sg13g2_buf_8 (run 17)
     - 14.85
     - 3.192
     - -0.013 / -0.324

Sizing the inner levels down to sg13g2_buf_4 saved another 0.9 mW but made
the latest arrival 0.65 ns later, which the 3.0 ns insertion limit does not
leave room for, so inner levels start at sg13g2_buf_8. Merging levels made
the mean arrival at each macro row's capture flops about 0.2 ns earlier (the
tree sized from sg13g2_buf_4, with and without merging).

Base
----

.. list-table::
   :header-rows: 1

   * - stage
     - run 17 (s)
     - run 16 (s)
   * - 1_synth
     - 122
     - 85
   * - 3_1_global_place, 3_2_resize, 3_3_detail_place
     - 318, 103, 36
     - 309, 84, 34
   * - 4_cts
     - 264
     - 205
   * - 5_1_global_route
     - 970
     - 789
   * - 5_2_detail_route, 5_3_route_repair
     - 4,385, 2,149
     - 3,087, 1,939
   * - 5_5_close
     - 1,572
     - 683
   * - 6_final, views (four sessions)
     - 128, 290
     - 83, 197

The run shared the machine with the tree stage trials above, so its times
are longer than run 16's. Global routing ended with no overflow, and
detailed routing with no violation. The routing repair relayed 16 clock
nets whose extracted edge at a register exceeded 0.165 ns (none in run 16),
and the closing stage found one failing endpoint at 7.353 ns and redrew no
SRAM net without a changed pin.

The own checks on the base all passed (``17-make-signoff.txt``): scan
8 of 8 chains with 9,881 flops, clk insertion 2.911 ns at most (limit
3.0 ns), four-state 0, utilization 50.08% with 1,304,535 um2 of cells
(1,372,557 in run 16), idle standard-cell power 1.134 mW or 1.7% of
68.037 mW at full load (81.103 mW in run 16), TopMetal2 0, and pins equal
to release 1.1's.

Power
-----

The sign-off's per-instance table of the base (``make power-breakdown``)
sums to 52.342 mW, 16.6% below release 1.2's 62.768 mW and under the
53.35 mW that the job aims at:

.. list-table::
   :header-rows: 1

   * - group
     - run 16 (mW)
     - run 17 (mW)
   * - registers (9,881)
     - 22.963
     - 22.871
   * - clock buffers
     - 22.235
     - 11.878
   * - combinational
     - 8.735
     - 8.702
   * - data buffers
     - 6.763
     - 6.868
   * - macros (10)
     - 1.644
     - 1.644
   * - clock gates (168)
     - 0.333
     - 0.313
   * - dummy loads (inverters)
     - 0.095
     - 0.067
   * - total
     - 62.768
     - 52.342

The supply current at 1.2 V is 43.6 mA against 52.3 mA. The breakdowns are
``17-power-breakdown-base.txt`` and ``17-power-breakdown-eco.txt``, and
release 1.2's are ``17-power-breakdown-release-1.2-base.txt`` and
``-eco.txt``, each summing to its sign-off's figure within 0.001%. The
script was seen to fail on a table cut in mid-line (``line 67624 has 5
columns, not 6``), on one cut at a line boundary (``55,718 instances of the
database are not in the table``), on a mangled number, on a missing report
and on a file that is not a database.

Sign-off of the base
--------------------

``signoff run signoff/stap.toml --record`` ended in ``SIGNOFF FAIL stap
(not signed off): 28 passed; failed: clocks, rebuilt``
(``17-signoff-base.txt``). Its figures against run 16's:

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - run 17
   * - setup slack at 7.353 ns, slow corner
     - +0.179 ns
     - +0.128 ns
   * - hold slack, fast corner
     - +0.031 ns
     - +0.010 ns
   * - port register skew (limit 0.5 ns)
     - 0.367 ns
     - 0.516 ns
   * - clock-pin slew, typical corner (limit 150 ps)
     - 118.4 ps
     - 108.4 ps
   * - mean clock arrival at the port registers
     - 2.029 ns
     - 2.221 ns
   * - workload power
     - 62.77 mW
     - 52.34 mW
   * - drc
     - 3 of 3 in 5,078 s
     - 3 of 3 in 5,109 s

The rebuilt check passed the abstract, whose pins and outline are unchanged,
and failed the three timing models, which are release 1.2's. Its
``--record`` wrote run 17's figures to the clone's ``runs/signoff.csv``;
they were not committed, since the base is not signed off.

Clock misses
------------

The base's sign-off failed its ``clocks`` check on one port register:
``port_skew/func/slow_1p08V_125C/clk: 0.51571 ns (at most 0.5),
register_open_reg/CLK at 2.737, mean 2.221``. The insertion check gave
2.911 ns at ``qrd.train_half_reg``, 0.52 ns more than run 16, with 1.441 ns
between the root gate and the leaf gate where the budget gives 1.10 ns.
Both come from the tree stage's sizing. It stepped through the cells of
each buffer and timed each one, from the leaves up, but ``replace_cell``
drops the placement estimate of every net at the replaced cell, so a buffer
whose loads had been resized was timed without its wires. The port branch's
leaf ``clkbuf_1_1__f_port_clock_registers_net`` passed as sg13g2_buf_4 at
0.055 ns, although on a fresh estimate it drives 200 fF at a 0.34 ns edge
(209 fF after extraction), and ``register_open_reg`` behind it and a relay
arrives 0.5 ns after the other port registers.

Commit 2f4c3d9 sizes in rounds: every buffer starts at its role's cell, and
each round times all of them on a fresh estimate before it steps the slow
ones up one drive. On run 16's placement the rounds stepped up 107 and then
34 buffers that the single pass had left small, and 46 stayed over 0.14 ns
as sg13g2_buf_16, and the latest arrival at the tree stage fell from 3.192 to
2.908 ns, with the window's clock power at 15.42 mW and WNS -0.134 /
-0.445 ns at the tree stage. The routing repair now also steps up any clock
buffer whose extracted edge exceeds 0.165 ns; on run 17's routed tree it
would have stepped up 54. Neither change has been through a full run.

Rounds and the metal-only change
--------------------------------

Round 1 started from 57 failing endpoints at 7.042 ns (-0.183 ns, flow
timing, against 29 and -0.132 ns in run 16) and changed 71 instances; round
2 started from 1 (-0.123 ns) and ended at +0.038 ns of setup and +0.146 ns
of hold at 7.042 ns in the flow's timing. The change budget passed: 109 of
75,289 instances touched (0.14%: 82 resized, 27 added) and +589.7 um2
(0.05%). The own checks on round 2 all passed, with clk insertion 2.931 ns
at most, utilization 50.09% and idle power 1.7% of full load.

The revision's sign-off (``17-signoff-eco-partial.txt``) had passed every
check but two when these notes were written, with drc still running:
rebuilt failed on release 1.2's timing models as on the base, and clocks
failed on the same port register (0.516 ns from the mean), which the rounds
cannot move. Frozen passed 6 of 6 and slack 36 of 36. Its power table sums
to 54.617 mW, 16.6% below release 1.2's 65.50 mW and under the 55.67 mW that
the job aims at.

The metal-only change rebuilt ``_127248_`` from two spare cells as before,
but on this base it split another net (spare_38_buf2_0 takes 6 of 8 loads)
and its routing on Metal1 to Metal3 left 2 shorts with the clock net
``clknet_2_1_0__108662_`` on Metal2, so ``make metal`` failed and its
sign-off was not run.

Memory, sampled every 20 s by ``make signoff``, peaked at 27.4 GB of 47 GB at
16:53 UTC, with the base's sign-off, round 1, the metal-only change and the
own checks side by side, and no swap was used up to 18:30 UTC. The run's
remaining lines (the revision's drc and verdict, and the memory line) were
not reached before the session ended.

Not looked at in this run
-------------------------

The register gating that synthesis could add without an RTL change was
measured on release 1.2's netlist: of the 1,011 registers on a root gate or
the ungated clock whose output changes in under 5% of cycles (4.21 mW), 947
have no enable in the RTL and load every cycle, and lowering the clock
gate's minimum group from 4 to 3 gates 27 more flops for an estimated
0.08 mW, so it was not applied. Downsizing the data cells with slack at
7.042 ns (``repair_timing -recover_power``) on run 17's tree stage saved
0.53 mW of the window's combinational power but took the TNS at 7.042 ns
from -16.6 to -64.1 ns, which the ECO rounds would have to recover, so it was
not applied either.
