Run 07: closure fixes on the frozen outline
===========================================

The RTL of commit 4b126ca, with the changes after freeze that run 05's
sign-off called for, was built from synthesis to GDS on the frozen outline
(core 2,602.08 x 1,735.02 um, die 2,642.40 x 1,780.38 um) with ``make gds``
at 8 threads, with the flow scripts of commit 7a1774f and the repair stage of commit
a67461d. The sign-off run is ``signoff run signoff/stap.toml --record -j 10``
with every check but drc, and drc in a run of its own, both on commit
a67461d.

What changed against run 05, each for a line of run 05's sign-off:

* Register port: the held cfg_clk access copy is loaded into clk registers
  before the decode, so the read multiplexer no longer sits on the crossing
  (shift setup -0.191 ns).
* Chirp buffer: each macro row has its own write address, write data, write
  enable and read address registers (80 slew misses on SRAM inputs, one
  register per bit drove eight macros). Tie cells serve one macro and four
  mask pins each (4 of the 80 were tied mask pins on a tie shared by two
  macros).
* Boundary processor: the row state is read one cycle early into its own
  registers (setup -0.340 ns, state_row to op_a through an eight-level
  buffer tree).
* Rotator and scheduler arrays as named registers, and synthesis without
  flop folding or FSM recoding (rtl check, 815 registers not shown equal).
* Clock tree: port registers on tapped branches, tree nets split to the
  fanout limit, far sinks relayed (port skew 1.158 ns, 5 root buffers at
  fanout 16, one clock pin at 169 ps).
* Flow timing as sign-off times it (sign-off's cut resistances and corner
  capacitance scales, one session a mode and corner), repair margins from
  the measured gap, a repair stage on the routed database, interface flops
  put back into their channels after each legalization, and a hold margin
  of 0.05 ns in place of 0.2 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
     - WNS / TNS at 7.353 ns
     - WNS / TNS at 7.042 ns
     - area (um2, cells and macros)
   * - synthesis
     - 143
     -
     -
     -
   * - global placement
     - 495
     -
     -
     -
   * - repair and detailed placement
     - 153
     - -0.051 / -0.051
     - -0.362 / -3.9
     -
   * - clock tree and repair
     - 286
     - -0.091 / -0.091
     - -0.402 / -47.5
     - 2,293,732
   * - global route and repair
     - 1,696
     - 0.000 / 0.0
     - -0.241 / -8.6
     - 2,309,469
   * - detailed route and five antenna rounds
     - 6,186
     -
     -
     -
   * - repair on the routed database, reroute
     - 1,875
     - +0.081 / 0.0 (on estimates)
     -
     -
   * - fill and extraction (flow's own timing, one session a mode and corner)
     - 108
     - +0.081 / 0.0
     - -0.230 / -1.7
     - 2,311,459
   * - GDS
     - 17
     -
     -
     -

Placement, tree and global route
--------------------------------

Detailed placement read -0.051 ns at 7.353 ns, on one recovery endpoint
with ideal clocks. One interface flop left its channel and was put back.
The tree has 235 port registers. The five ungated ones and the leaf gate in
front of 43 more hang on two branches tapped from a chain of sg13g2_buf_4
cells at the pin (levels 10 and 7), which brought their means to 2.63 and
2.54 ns against 2.56 ns for the gated port registers. Four tree nets were
split to the fanout limit and eleven far sinks relayed.

With the hold margin at 0.2 ns, as in run 05, the tree's hold repair found
8,302 endpoints and inserted 6,985 delay cells (114,000 um2), which put the
cells and macros at 53.0% of the core before global routing. The run was
stopped there. Most of those endpoints were scan shift paths whose hold
slack lay between 0 and 0.2 ns. Since the flow now times exactly as the
sign-off does, the margin went to 0.05 ns. The tree stage then inserted 995
delay cells, and area fell from 2,391,547 to 2,293,732 um2.

Global routing needed 13 extra iterations, as run 05 did, and ended without
overflow. Its repair with the margins from run 05's gap (setup 0.3 ns, slew
30%, capacitance 50%) reached 0.000 ns at 7.353 ns on global-route
estimates, and inserted 215 buffers for slew and capacitance and 311 for
setup.

Detailed route and antennas
---------------------------

The first detailed route ended with 0 violations after about 35 minutes.
The antenna loop then ran all five rounds (31, 3, 1, 1 and 1 nets), each a
full reroute from pin access of about ten minutes, and one net stayed over
the rule after the last. The loop now stops once a round leaves as many
violations as the one before. In this run that change was made to the
repair stage only, so that the detailed route stage stays as committed.

Repair on the routed database
-----------------------------

Before repair, on the extracted parasitics, setup read -0.184 ns (TNS
-0.604 ns) and hold -0.065 ns. The first try of the stage stopped in setup
repair with ``[ERROR GRT-0703] No segment was found in the routing that
connects to the pin position.``: the incremental global route turned
estimates back to global routes, whose guides miss the diodes added during
detailed routing. Estimating changed nets from placement after the
incremental start stopped at the same place. The stage now repairs without
the incremental global route: it removes the wires of the nets that the
repair changed, routes the whole design globally again, so that every net's
guides reach its diodes, and then routes in detail, which keeps the wires
that are still there.

The repair resized 2 cells and inserted 12 buffers for slew and
capacitance, fixed the four setup endpoints by sizing (+0.081 ns on
estimates) and inserted 32 hold buffers (109 endpoints, +0.050 ns against
the 0.05 ns margin). It changed 116 instances and 237 nets. The new global
route needed no extra iteration, and detailed routing ended with 0
violations and, after one diode, 0 antenna violations.

The flow's own timing of the final database, one openroad session for each
mode and corner with the sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - slew / capacitance misses
   * - func, slow
     - +0.081 / 0.0
     - +0.093
     - 13 / 3
   * - func, fast
     - +2.469 / 0.0
     - +0.044
     - 0 / 0
   * - shift, slow
     - +5.472 / 0.0
     - +0.093
     - 13 / 3
   * - shift, fast
     - +6.439 / 0.0
     - +0.044
     - 0 / 0
   * - func, slow, clk at 7.042 ns
     - -0.230 / -1.7 (12 endpoints)
     - +0.093
     - 13 / 3

The 13 slew misses are the test_mode net to the clock gates' SCE pins
(2.78 ns against 2.507 ns), which the detailed route's antenna rounds gave
four diodes. The repair stage reads the func constraints, whose case
analysis holds test_mode, so repair_design leaves that net alone. The
resize stage lifts that case analysis first, and the repair stage must do
the same. The 3 capacitance misses are capture flops of the chirp buffer
(up to 357 fF against 300 fF), which the 10% margin on extracted
parasitics did not reach.


Sign-off
--------

``signoff run signoff/stap.toml --only`` (every check but drc) ``-j 10
--record`` ended in ``SIGNOFF FAIL stap (not signed off): 24 passed; failed:
rtl, slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
faults, record; not run: drc``. rtl and slack failed only on the pending
rows of run 05, which nothing failed under any more::

    fail pending/registers: nothing fails under the pending row stap:rtl:registers: remove the row
    fail pending/setup/func/*: nothing fails under the pending row stap:slack:setup/func/*: remove the row
    fail pending/setup/shift/*: nothing fails under the pending row stap:slack:setup/shift/*: remove the row
    fail pending/port_skew/*: nothing fails under the pending row stap:clocks:port_skew/*: remove the row
    fail pending/fanout/*: nothing fails under the pending row stap:electrical:fanout/*: remove the row

Those rows are gone from ``signoff/pending``. What still fails::

    fail slew/func/slow_1p08V_125C: 13 pins over; worst weight_gate.gate/SCE 2.78 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst chirp_buffer.g_bank[1].captured[2]_reg/Q 357 fF (at most 300)
    fail capacitance/func/typ_1p20V_25C: 2 pins over; worst chirp_buffer.g_bank[1].captured[2]_reg/Q 319.8 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 184.49 ps (at most 150), input_front.sample_address_rows[31]_reg/CLK; 4 of 9830 pins over

The same items fail in the shift mode. The clock-pin slew misses are on the
new read address registers of the chirp buffer, which stand in the macro
channels far from the tree's leaves.

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - run 07
   * - setup WNS, func, slow (ns)
     - -0.340 (11 endpoints)
     - +0.081
   * - setup WNS, shift, slow (ns)
     - -0.191 (1 endpoint)
     - met
   * - hold WNS, every corner (ns)
     - +0.087
     - +0.044
   * - slew / capacitance / fanout misses, slow
     - 80 / 25 / 5
     - 13 / 3 / 0
   * - port skew (ns, limit 0.5)
     - 1.158
     - 0.427
   * - clock-pin slew, typical (ps, limit 150)
     - 168.7 (1 pin)
     - 184.5 (4 pins)
   * - rtl check
     - 815 of 9,597 registers not shown equal
     - every register matched, 733 of 32,622 points on random runs
   * - cells and macros over the core
     - 53.58% (old core)
     - 51.20%
   * - standard-cell area (mm2, no fill)
     - 1.407
     - 1.355
   * - logic cells (size check)
     - 57,599
     - 58,435
   * - IR drop, worst rail
     - 0.19%
     - 0.20% (2.35 mV)
   * - clock insertion, slow (ns, own check)
     - 2.284
     - 2.747
   * - setup at 7.042 ns, func, slow (flow)
     - -0.189 (flow's old report)
     - -0.230 / -1.704 (12 endpoints)

LVS passed (11 of 11, the SRAMs as the kit's black boxes), and so did
equiv, crossings (with the new crossing entries), gatesim (24 of 24),
mutants (28 of 30 and 20 of 20, the same two survivors), coverage, power
(60.9 mW) and ir. The drc check runs for over an hour and a half on this
GDS, and was started in its own run beside the others; it had not finished
when these records were written, so drc is not judged for run 07. The
project's own checks (``make -k checks``) all passed: scan shift through
8 of 8 chains (9,830 flops), insertion 2.747 ns at most at the slow corner,
four-state 0 unknowns, utilization 51.20%, idle power 1.222 mW (1.6% of
78.5 mW) and no TopMetal2 shape.

``runs/routed.png`` is ``make image ODB=6_final.odb`` of this run, scaled
to 800 pixels wide.

