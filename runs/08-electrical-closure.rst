Run 08: electrical leftovers on the routed database
===================================================

Run 08 starts from run 07's detailed route (``5_2_detail_route.odb``, RTL
4b126ca, flow a67461d up to that stage) and reruns the repair stage on the
routed database with the scripts of commit fd7856c, then a new antenna stage,
fill, extraction and GDS (``make route_repair antenna_fix final gds`` at 8
threads). The sign-off run is ``signoff run signoff/stap.toml -j 8 --record``
on commit f7aa952, with every check, drc included. The own checks are
``make -k checks`` on the same database.

Run 07 left three classes open, each in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - class
     - run 07, sign-off
     - cause
   * - slew, slow corner
     - 13 pins, 2.78 ns against 2.507 ns on clock-gate SCE pins
     - the test_mode net (a sg13g2_buf_1 driving 0.44 pF over 1.4 mm) was
       left alone by repair_design under the constraints' case analysis
   * - capacitance, slow corner
     - 3 capture flops, 357 fF against 300 fF
     - repair_design took up the nets but changed none: it rebuffers from
       placement estimates, which put these 850 um nets under the limit
   * - clock-pin slew, typical corner
     - 184.5 ps against 150 ps on 4 read-address replicas
     - one sg13g2_buf_16 drives 0.225 pF of wire to four flops at the far end

The first two were read on run 07's final database: after
``report_check_types`` listed the violations on the extracted parasitics,
``repair_design`` reported 20 nets repaired with no buffer and no resize, and
the violations stayed. The clock-pin slews were read in a session at the
slow corner and in one at the typical corner; the same pins read 1.23 times
higher at the slow corner.

Fixes
-----

* The repair stage lifts the case analysis on scan_en and test_mode for
  repair_design, as the resize stage does, and restores it for the timing
  repair.
* After repair_design, every driver whose extracted load is within 10% of
  its capacitance limit, or whose net is within 10% of a slew limit, takes
  the smallest larger size of its family that allows twice its load, or
  else the largest that holds it. Run 08 sized 19 drivers: 15 capture and
  select flops from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2 (limit 300 to
  600 fF), one sg13g2_buf_1 and four sg13g2_buf_2 driving SRAM address pins.
* Register clock pins whose slew at the slow corner exceeds 0.165 ns (150 ps
  at the typical corner less 10%, times 1.23) get a sg13g2_buf_8 at the
  centre of such sinks of one tree net. Run 08 relayed 3 nets with 9 sinks.
* An antenna stage (``flow/antenna_fix.tcl``) puts a diode beside each pin
  that the router's antenna rounds leave in violation and routes its net
  afresh.

Route repair and antennas
-------------------------

The first try of the repair stage freed the neighbours of every changed
cell for legalization and changed 660 nets. Its second antenna round
stopped in detailed routing with ``[ERROR DRT-1231] Pin
chirp_buffer.g_bank\[0\].memory.memory/A_DIN[1] does not have access
point``. The cause was not found. The second try legalized the changed
cells with every other cell locked, as before (the freed neighbours are now
only a fallback when that fails), changed 335 nets and passed. Its antenna
rounds went 9, 1 and 1 nets, and one net stayed over the rule: net29303,
part of the test_mode tree, at ``fanout25596/A`` with a Metal4 cumulative
area ratio of 285 against 200. The router's diodes for it had gone beside
the clock gates' SCE pins at the other end of the net. The antenna stage put
a diode beside ``fanout25596/A``, and the check then found 0 nets.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
     - result
   * - repair on the routed database (second try)
     - 2,394
     - 148 instances new, resized or moved; 0 DRC; 1 antenna net left
   * - antenna stage
     - 802
     - 1 diode, 0 DRC, 0 antenna nets
   * - fill and extraction
     - 108
     -
   * - GDS
     - 13
     -

Results
-------

``signoff run signoff/stap.toml -j 8 --record`` ends in SIGNOFF PASS, 30
checks passed, with frozen, levels, faults and record not applicable
(``runs/08-signoff.txt`` holds its check lines). drc ran all 862 rules of the
deck on this GDS and passed. The own checks (``make -k checks``) all pass.

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - run 08
   * - slew, slow corner
     - 13 pins over, 2.78 ns on clock-gate SCE pins
     - 0 over, worst 0.511 ns against 0.595 ns (SRAM data input)
   * - capacitance, slow corner
     - 3 pins over, 357 fF
     - 0 over, worst 280.3 fF against 300 fF
   * - clock-pin slew, typical corner
     - 184.5 ps on 4 pins
     - 114.6 ps at most
   * - fanout
     - met
     - met, at most 4
   * - antenna nets
     - 0
     - 0
   * - setup at 7.353 ns, func, slow corner
     - +0.081 ns
     - +0.081 ns
   * - hold, every corner and mode
     - +0.044 ns
     - +0.016 ns (fast corner, a capture flop to a scan input)
   * - port register skew, clk, slow corner
     - 0.427 ns
     - 0.428 ns
   * - insertion, slow corner (``make check-insertion``)
     - 2.747 ns
     - 2.871 ns (``qrd.train_half_reg``, one of the relayed sinks)
   * - standard-cell area
     - 1.35496 mm2
     - 1.35532 mm2
   * - utilization (``make check-utilization``)
     - 51.20%
     - 51.21%
   * - static IR drop, VDD and VSS
     - 0.20%, 0.07%
     - 0.20% (2.37 mV), 0.07% (0.86 mV)
   * - power, workload, typical corner
     - 60.87 mW
     - 60.86 mW
   * - idle power (``make check-idle-power``)
     - 1.6% of full load
     - 1.223 mW, 1.6% of 78.44 mW
   * - setup at 7.042 ns (flow's ``make timing``)
     - -0.230 ns, 12 endpoints
     - -0.230 ns, 13 endpoints (TNS -1.453 ns)
   * - DRC
     - not judged
     - clean (862 rules)

The relay on ``qrd.train_half_reg`` added 0.124 ns to the block's latest
sink, so the insertion budget by level is set again from this tree in the
specification (Clocks). The rtl check proves every register, with 733 of
32,622 compare points (partial products) resting on its random runs, as in
run 07.

Not checked
-----------

The cause of DRT-1231 is not known, and it can recur on any reroute near
that SRAM's pins. The base was not rebuilt from synthesis in this run: the
stages before the repair are run 07's, whose scripts are unchanged since.
