Run 13: registered root-gate enables closed at 136 MHz and raised to 142 MHz
===========================================================================

Run 13 takes run 11's routed database, the first build of the RTL whose root
clock gates take their enables from registers beside the gates, to the 136
MHz base and the 142 MHz revision. It adds a closing stage to the flow
(``flow/close.tcl``, stage 5_5 between the antenna stage and the final
stage) and runs the ECO rounds of ``eco.mk`` on the new base. All runs are
on the branch ``gate-enable`` at 8 threads, with the build folder of run 11
kept, so synthesis to the antenna stage are run 11's, unchanged.

The miss
--------

The sign-off's timing checks on run 11's database (``--only
slack,clocks,electrical``) agreed with the flow to the picosecond and found
one more miss::

    fail setup/func/slow_1p08V_125C: -0.018132 ns (at least 0), input_front.port_bin[4]_reg/Q to chirp_control.marked_count[3]_reg/D; 1 of 20395 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst train_buffer.g_half[0].captured[13]_reg/Q 610.5 fF (at most 600)

The route repair stage had met its 0.05 ns margin on estimates (+0.088 ns)
and the port path still ended 0.018 ns short after routing. The flop
``captured[13]`` (sdfrbpq_2, the largest size) drives two loads 1.3 mm away,
and its extracted wire alone is 0.636 pF.

Closing stage
-------------

The closing stage times the database after the antenna stage on its own
extraction at both corners, sizes the failing and nearly failing paths with
the ECO rounds' repair (``flow/eco.tcl``, which ``eco/round.tcl`` now
shares), and redraws the changed nets and every net at an SRAM pin. Its
margins are the ones that run 08's five ECO rounds needed for the same gap
between estimates and extraction: 0.15 ns of setup, 0.05 ns of hold, and a
driver within 10% of a capacitance or slew limit sized up. A driver still
within 10% that has no larger size gets an sg13g2_buf_8 beside it for all of
its loads.

The first try extracted the database in the same session as the repair.
Detailed routing then stopped on wires at four port pins that it read as
non-orthogonal::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(502.08, 0.42) end=(502.56, 14.4), layer Metal2 on net cfg_rdata[17]
    Error: close.tcl, 28 DRT-1010

The extraction now runs in a session of its own (``flow/extract.tcl``,
target ``5_4_antenna_fix.spef``), and the stage reads its parasitics. The
second try, without the buffering step, sized 7 cells and met setup, but
left ``captured[13]`` at 0.64 pF, and the sign-off on that database (27
passed, drc 3 of 3 in 5,435 s) failed electrical on that one pin. The third
try buffered it:

.. code-block:: text

    failing endpoints at 7.353 ns before closing: 1
    overloaded train_buffer.g_half[0].captured[13]_reg/Q: 0.611 of 0.600 pF, sg13g2_buf_8 beside it for 3 loads
    [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 1 hold buffers.
    5_5_close: 2336 s

It resized 7 cells, added 3 (the load buffer, a fanout buffer from
repair_design and a hold buffer) and 52 antenna diodes, and routed to zero
violations. Under ``make -j`` the views of the base were first timed on the
parasitics of the previous database, because the copies of the SPEF files
did not wait for the final stage; ``views.mk`` now makes them wait, and the
committed views were built again.

.. list-table::
   :header-rows: 1

   * - figure (flow timing, one session a mode and corner)
     - run 11
     - run 13 base
   * - setup, func, slow, 7.353 ns
     - -0.018 ns, 1 endpoint
     - +0.188 ns
   * - setup, func, slow, 7.042 ns
     - -0.329 ns, 45 endpoints
     - -0.123 ns, 28 endpoints
   * - hold, fast
     - +0.025 ns
     - +0.027 ns
   * - capacitance, slow
     - 1 pin over (sign-off)
     - none
   * - shift, slow
     - met (+4.467 ns)
     - met (+4.467 ns)

ECO rounds on the new base
--------------------------

``eco.mk`` now gives each round the margins that the five rounds on run 08
ended with: setup 0.15 ns, hold 0.05 ns and sizing of drivers within 10% of
a limit. Round 1 started from 29 endpoints at or below zero slack (worst -0.123
ns), resized 55
cells (11 pin swaps), added 2 hold buffers and 3 more cells and 34 antenna
diodes, and met +0.118 ns on its estimates. Its extraction left one
endpoint at -0.007 ns, ``qrd.u_rotator.queue_cl[1][14]``, behind an
a221oi_1 (no larger size) that drives 45 fF with a 0.95 ns edge. Round 2
sizes again from that extraction with the same margins.

Round 2 started from that one endpoint, resized 8 cells (among them
``_174703_``, the nand2 on that path ahead of the a221oi), added 2 hold
buffers, a fanout buffer and 12 antenna diodes, and met +0.120 ns on its estimates. The one endpoint
that its sizing could not take past the margin was
``qrd.u_boundary.product[2][35]``, and its extraction meets the period.
Every round again drew the SRAM nets afresh.

.. list-table::
   :header-rows: 1

   * - figure (flow timing at 7.042 ns)
     - base
     - round 1
     - round 2
   * - setup, func, slow
     - -0.123 ns, 28 endpoints
     - -0.007 ns, 1 endpoint
     - +0.082 ns
   * - hold, fast
     - +0.027 ns
     - +0.026 ns
     - +0.026 ns
   * - slew and capacitance violations
     - 0
     - 0
     - 0
   * - instances touched since the base (``make eco-budget``)
     - 
     - 94 (0.13%), +468.1 um2
     - 117 of 73,890 (0.16%), +602.4 um2 (0.04%)

The change lists that ``eco/round.tcl`` wrote are ``13-eco-round1-changes.tsv``
and ``13-eco-round2-changes.tsv``.

Sign-off
--------

``signoff run --record -j 7`` ran on each configuration from a fresh
clone of the branch (commit 3e07809 for the base, eb95ddf for the
revision, which adds only the revision's views and change lists), with
``build`` linked to the kept build folder and the locked files beside the
clone. The own checks and the change budget ran on commit eb95ddf
(``13-own-checks.txt``). The sign-off's lines are ``13-signoff-base.txt``
and ``13-signoff-eco.txt``.

.. list-table::
   :header-rows: 1

   * - item
     - 136 MHz base
     - 142 MHz revision (round 2)
   * - sign-off
     - SIGNOFF PASS stap: 30 passed; not applicable: frozen, levels,
       faults, record
     - SIGNOFF PASS stap_eco: 31 passed
   * - setup, func, slow corner
     - +0.188 ns at 7.353 ns
     - +0.082 ns at 7.042 ns
   * - hold, worst corner and mode
     - +0.027 ns (fast)
     - +0.026 ns (fast)
   * - worst slew, capacitance, fanout (slow corner)
     - 0.517 ns of 0.595, 268.2 fF of 300, 8 of 8
     - met (slew 0.497 of 0.595 ns, SRAM output 32.6 of 64 fF, fanout 8 of 8)
   * - port register skew, clock-pin slew
     - 0.418 ns, 112.6 ps
     - 0.423 ns, 112.6 ps
   * - mutants
     - 26 of 30 (bar 26), 20 of 20
     - 26 of 30, 20 of 20
   * - power, IR drop
     - 62.41 mW, 0.19% on VDD
     - 65.11 mW at 7.042 ns, 0.20% on VDD
   * - drc, lvs
     - 3 of 3 (5,830 s), 11 of 11
     - clean (drc 3 of 3, 5,445 s; LVS 11 of 11)
   * - wall time
     - 97 min
     - 91 min
   * - own checks
     - all six pass (utilization 51.31%, insertion 2.458 ns, idle 1.8%)
     - all five pass (utilization 51.32%, insertion 2.460 ns, idle 1.8%)

The figures of both configurations are in ``signoff.csv``.

Not done
--------

``make signoff`` as one target and ``signoff run --release`` were not run
on these databases, and the closing stage, the rounds and the views ran on
the kept build folder of run 11, not from an empty one. The pin positions
moved from release 1.0's along the same edges, since the pin placer follows
the netlist. Two of the four mutant survivors of this RTL have no proof
(Verification). The cause of the DRT-1010 stop after an extraction in the
same session was not looked for.
