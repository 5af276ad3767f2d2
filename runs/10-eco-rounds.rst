Run 10: timing ECO rounds for 142 MHz
=====================================

Five rounds of ``eco/round.tcl`` (``make eco``, 7 threads, round 5 at 4)
take run 08's signed-off database to 7.042 ns. Each round starts from a copy
of the previous round's final database and its extracted parasitics, and
ends with fill, extraction, GDS and the flow's timing in one session a mode
and corner (``make eco-timing``). Round 1 starts from run 08.

Routing on the routed database
------------------------------

Run 09 stopped in every try with ``[ERROR DRT-1231] Pin
chirp_buffer.g_bank\[0\].memory.memory/B_BM[5] does not have access point``.
The router stops this way when a rip-up region of a later iteration takes in
an SRAM pin whose net still has its wires from the base, even where the
round changed nothing nearby. With the wires of the 147 nets at that SRAM
removed, the router passed the iteration at which it had stopped. A first try
of round 1 that removed the wires of every signal net at an SRAM pin stopped
at the same point on ``chirp_buffer.g_bank[1].memory.memory/A_CLK``. The
round now removes the wires of every net at an SRAM pin, clock nets included
(1,808 nets, of which about 1,536 had wires), before its global route. All
five rounds then routed to zero violations.

The price is that every round draws the SRAM nets afresh, and their timing
moves from round to round. Round 3 is where this showed as a hold miss.

Rounds
------

The figures are the flow's own timing at 7.042 ns, with the sign-off's
extraction corners (slow corner with maximum RC, fast with minimum), one
session a mode and corner. The shift mode met setup and hold in every round.

.. list-table::
   :header-rows: 1

   * - round
     - setup margin
     - failing before (WNS)
     - changes
     - setup after, func slow
     - hold after, fast
     - stage time
   * - 1
     - 0.05 ns
     - 13 (-0.230 ns, TNS -1.453 ns)
     - 14 resized, 1 buffer, 48 antenna diodes
     - -0.016 ns, TNS -0.031 ns, 2 endpoints
     - +0.018 ns
     - 2,190 s
   * - 2
     - 0.15 ns
     - 2 (-0.016 ns)
     - 18 resized, 2 buffers, 39 diodes
     - -0.024 ns, 1 endpoint
     - +0.018 ns
     - 2,222 s
   * - 3
     - 0.15 ns, data pins behind an edge over 0.3 ns buffered
     - 1 (-0.024 ns)
     - 4 resized, 3 buffers, 29 diodes
     - +0.043 ns, 0 endpoints
     - -0.043 ns, 1 endpoint
     - 3,251 s
   * - 4
     - none for setup, hold to 0.05 ns
     - 1 hold (-0.043 ns)
     - 10 delay cells, 1 buffer, 9 diodes
     - +0.043 ns, 0 endpoints
     - +0.027 ns
     - 2,540 s
   * - 5
     - none for setup, hold to 0.05 ns, drivers within 10% of a limit sized
     - 1 capacitance (300.2 fF)
     - 2 resized, 1 delay cell, 5 diodes
     - +0.111 ns, 0 endpoints
     - +0.047 ns
     - 3,035 s

Round 1 targeted the 13 endpoints of run 08 at 7.042 ns, led by
``chirp_gate.gate/GATE`` (-0.230 ns), the boundary processor's
``product[0][35]`` (-0.218 ns) and ``sum_a[31]`` (-0.144 ns), and the chirp
controller's ``marked_count[4]`` and ``[5]`` (-0.142 ns). Its sizing read
+0.057 ns on its estimates, but the extraction left
``qrd.u_boundary.product[0][35]`` at -0.016 ns, so round 2 sized with a margin
of 0.15 ns. Round 2 stopped at -0.003 ns on its estimates
(``RSZ-0062 Unable to repair all setup violations``) and ended at -0.024 ns on
``qrd.u_sched.train_read_reg``, whose data pin sits behind a 190 fF net with a
1.26 ns edge. Round 3 buffers such pins beside their driver
(``buffer_slow_endpoints``). On round 3's estimates after sizing, which took
``_113804_`` on that path up to a21oi_2, no pin under the margin lay behind
such an edge, so the step buffered none, and the extraction read
``train_read_reg`` at +0.043 ns.

The change list of each round, written by ``eco/round.tcl``, is committed as
``10-eco-round1-changes.tsv`` to ``10-eco-round5-changes.tsv``. The diodes come from the router's antenna
rounds on the SRAM nets drawn afresh.

Change budget
-------------

``make eco-budget`` (``scripts/eco_budget.py``), against run 08's 73,691
instances (fill aside) and 1,355,316.9 um2 of standard cells:

.. list-table::
   :header-rows: 1

   * - after round
     - instances touched
     - cell area added
     - this round
   * - 1
     - 63 (0.09%)
     - +317.5 um2 (0.02%)
     - 63, +317.5 um2
   * - 2
     - 122 (0.17%)
     - +611.5 um2 (0.05%)
     - 59, +293.9 um2
   * - 3
     - 157 (0.21%)
     - +807.4 um2 (0.06%)
     - 36, +196.0 um2
   * - 4
     - 177 (0.24%)
     - +1,027.0 um2 (0.08%)
     - 20, +219.5 um2
   * - 5
     - 184 (0.25%)
     - +1,083.2 um2 (0.08%)
     - 8, +56.2 um2

The limits are 5% and 2%.

Hold after round 3
------------------

Round 3 misses hold at the fast corner by 0.043 ns at
``chirp_buffer.g_bank[2].memory.memory/B_ADDR[0]``, from
``input_front.sample_address_rows[8]_reg`` through ``place23668``. Neither
cell changed in any round, and the round's hold repair, on its estimates
before routing, found no violation. The SRAM's address net and clock net were
drawn afresh in round 3. The sign-off on round 3 (``signoff run
signoff/stap_eco.toml -j 8``, commit ae9ef09 with the configuration naming
round 3) agrees to the picosecond:

.. code-block:: text

   FAIL  slack        30 of 36 items passed, 437 s
           fail hold/func/fast_1p32V_m40C: -0.042989 ns (at least 0), input_front.sample_address_rows[8]_reg/Q to chirp_buffer.g_bank[2].memory.memory/B_ADDR[0]; 1 of 20346 endpoints miss, by 0.04299 ns in all
   FAIL  power        3 of 4 items passed, 841 s
           fail period/clk: the workload test=workload runs clk at 7.354 ns, and the mode func signs it off at 7.042 ns; pass the bench that period in power.workload

Setup read +0.0426 ns there. The power check's miss was in the configuration,
which now passes the workload +period_ns=7.042 (``--only power`` on round 3:
4 of 4, 63.517 mW). The ir check, which needs the power, ended in ERROR.
Every other check passed, drc (3 of 3, 6,417 s) and lvs (11 of 11)
included, except record, which needs a first run with ``--record``. The run
ended in ``SIGNOFF FAIL stap_eco (not signed off): 28 passed; failed: power,
ir, slack, record``. Its check lines are in ``10-signoff-round3.txt``.

Sign-off on round 4
-------------------

Round 4 repairs hold to a margin of 0.05 ns and leaves setup alone. It added
10 delay cells, and the flow's timing after it reads +0.043 ns of setup and
+0.027 ns of hold at the fast corner. The sign-off on it (``signoff run
signoff/stap_eco.toml -j 7 --record``, commit 2b1e065) agrees on timing and
fails on one load:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 392 s
   FAIL  electrical   17 of 19 items passed, 383 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout29415/X 300.2 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst fanout29415/X 300.2 fF (at most 300)

``fanout29415`` is the buf_1 that round 1's repair_design put on the chirp
buffer's write-data net, and its load moves with each redraw of the SRAM
nets (0.30 pF in the flow's report after round 2, within the limit at round
3's sign-off). The setup is +0.0426 ns at the
slow corner and the hold +0.027 ns at the fast one. Its drc, lvs, ir and rtl
checks were still running when the run was stopped, so it has no verdict
line, and ``runs/signoff.csv`` has no row for ``stap_eco`` yet. Its check
lines up to then are in ``10-signoff-round4.txt``.

Round 5 sizes drivers within 10% of a capacitance or slew limit on the extraction
before its repairs, as the base's repair stage does. On round 4's extraction
it took ``fanout29415`` from buf_1 to buf_4 (0.300 pF) and ``place23932``
from buf_2 to buf_4 (0.125 pF). It added one delay cell for hold, and the
flow's timing after it reads +0.111 ns of setup, +0.047 ns of hold at the
fast corner and no capacitance, slew or fanout miss. Round 5 is the last
round that ``make`` runs and the one that ``signoff/stap_eco.toml`` names.
Its sign-off is run 12 (``12-release-signoff.rst``): ``SIGNOFF PASS
stap_eco: 30 passed``, setup +0.111 ns at 7.042 ns and hold +0.047 ns, the
same as the flow's timing of round 5 at the three decimals that it reports.

Not done
--------

Round 2's stage ended in an error after its last command: ``eco/round.tcl``
was changed while the round ran, and the interpreter, which reads the script
as it goes, read past the old end of the file. Every output of the round had
been written by then, so the round was kept, and its stage time comes from
the file dates. The endpoint buffering step has not buffered a pin in any
round, so it is untried on a routed database. The rounds were run one by one
with ``make eco``; run 12's ``make signoff`` reused them by their content
sums and did not run them again. Because every round draws all SRAM
nets again, their delays and loads change from round to round, and a
round's repairs, made before that redraw, can be undone by it, as in rounds
3 and 4.
