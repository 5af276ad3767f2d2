Run 03: operand and select replicas, setup repair at placement
==============================================================

Run 02 missed the placed target (-0.650 ns against about -0.37 ns at
7.353 ns). Its two worst path families came from single registers driving
loads spread far over the core:

* the training buffer's half select, one flop per half driving 64 AND-OR
  gates under two 784 um macros (-0.650 ns), and
* the cancel unit's operand registers, each shared by up to four
  multipliers, where one ``sg13g2_sdfrbpq_1`` drove 0.247 pF with a 1.54 ns
  slew before the first partial-product gate (-0.589 ns).

The RTL now copies these registers, one copy for each group of loads: the
half select for each byte of the read register, and the cancel operands for
each of the four real products. Synthesis keeps registers named
``*_replica`` apart (``flow/synth.tcl``), which it would otherwise merge.
The resize stage also runs ``repair_timing -setup`` after ``repair_design``,
because the remaining misses were undersized drivers on long nets (an
``a21oi_1`` driving 0.162 pF into the training read flop) that only setup
repair sizes and buffers. Latency and function are unchanged, and the bench
passed all twelve runs on the new RTL (``signoff run --only
lock,design,bench``), with mutants at 28 of 30 and 20 of 20 and coverage
passing (``--only mutants,coverage``).

Run with ``make flow`` at 8 threads on commit e19e66f.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
     - WNS / TNS at 7.353 ns
     - WNS / TNS at 7.042 ns
   * - synthesis
     - 123
     -
     -
   * - global placement
     - 414
     - -1.028 / -372.5
     - -1.339 / -512.5
   * - repair_design and repair_timing
     - 74
     - +0.021 / 0.0
     - -0.279 / -59.6
   * - detailed placement
     - 35
     - +0.021 / 0.0
     - -0.290 / -41.6

The repair log starts from 439 violating endpoints at -1.028 ns, led by
the rotator's vector registers::

    Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
       0*| ... |   -1.028 |      -16.0 |     -372.5 |    439 | qrd.u_rotator.vector\[636\]_reg/D
      24*| ... |   -0.052 |       -0.1 |       -0.1 |    439 | qrd.u_boundary.part_hi\[0\]\[17\]_reg/D

After detailed placement the block has 66,214 standard cells (1.160 mm2,
9,753 flops, 7,932 buffers) and ten macros, at 48.0% utilization of cells
and macros over the core. The worst families at 7.042 ns are the
boundary processor's high partial products (-0.290 ns, 10 endpoints), the
rotator's vector registers (-0.228 ns, 405 endpoints) and its high partial
products (-0.218 ns). They are left to the repair after the clock tree and
to the 142 MHz ECO rounds.

``scripts/check_floorplan.tcl`` passes on the global placement and fails on
the detailed placement with three write-data flops of the training buffer
(``write_data_q[1]``, ``[37]``, ``[39]``) legalized one to three rows below
their channel at its west end, where the interface flops crowd in front of
the macro pins. ``signoff run --early`` passes on the detailed placement.
Clock tree, routing and hold were not run.
