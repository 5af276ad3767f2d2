Run 05: frozen RTL to GDS and the first full sign-off run
=========================================================

The RTL of commit 7809d0a (operand and select replicas, capture registers
in their macros' generate blocks, scan-output tie kept apart) was built from
synthesis to GDS with ``make gds`` at 8 threads, with the flow scripts of
commit 8796f8c, on the 2,570 x 1,715 um core. The sign-off run is
``signoff run signoff/stap.toml -j 10 --record`` on commit fb3ee62, whose
only change to the inputs of the build is the shift constraints, which the
flow does not read.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
     - WNS / TNS at 7.353 ns
     - WNS / TNS at 7.042 ns
     - hold WNS
   * - synthesis
     - 202
     -
     -
     -
   * - global placement
     - 550
     -
     -
     -
   * - repair and detailed placement
     - 238
     - -0.061 / -0.089
     - -0.372 / -5.3
     -
   * - clock tree and repair
     - 372
     - -0.141 / -0.285
     - -0.452 / -79.9
     - -0.511
   * - global route and repair
     - 1,206
     - -0.057 / -0.184
     - -0.368 / -115.1
     - +0.127
   * - detailed route and antenna rounds
     - 4,337
     -
     -
     -
   * - fill and extraction (flow's own report)
     - 200
     - +0.122 / 0.0
     - -0.189 / -0.843
     - +0.068
   * - GDS
     - 20
     -
     -
     -

Global route had no overflow (Metal2 42.5%, Metal3 48.0%, Metal4 16.4%,
Metal5 18.9%). Detailed route went from 18,630 markers to 0 in five
iterations, and two antenna rounds (50 diodes, then 1) each rerouted to 0.
The routed block has 1.407 mm2 of standard cells without fill, 53.6% of the
core with the macros, over the specification's 53%, which sized the frozen
outline (specification, Floorplan). The clock insertion delay at the slow
corner is 0.80 to 2.28 ns at the registers and macro clock pins, with the
macro clock pins 0.75 to 1.10 ns ahead of the flops around them.

Sign-off, every check, both modes, every corner::

    PASS  lock, design, bench, size, structure, coverage, placement, antenna, grid, crossings,
          equiv, macros, parasitics, corners, constrained, exceptions, sdc, gatesim (24 of 24),
          power, mutants, routing, ir, lvs (11 of 11), drc (3 of 3), goals
    N/A   frozen (the configuration freezes nothing), rebuilt (no [[rebuilt]] view is listed)
    FAIL  electrical   slew/func/slow_1p08V_125C: 80 pins over; worst chirp_buffer.g_bank[1].memory.memory/A_DIN[18] 0.9961 ns (at most 0.5952)
                       capacitance/func/slow_1p08V_125C: 25 pins over; worst train_buffer.g_half[1].captured[27]_reg/Q 367.7 fF (at most 300)
                       fanout/func/slow_1p08V_125C: 5 pins over; worst clkbuf_0__107663_/X 16 (at most 8)
    FAIL  slack        setup/func/slow_1p08V_125C: -0.34031 ns, qrd.u_boundary.state_row[1]_reg/Q to qrd.u_boundary.op_a[0][7]_reg/D; 11 of 19903 endpoints miss
                       setup/shift/slow_1p08V_125C: -0.19071 ns, cfg_port.access_address[0]_reg/Q to cfg_port.read_hold[19]_reg/D; 1 of 19901 endpoints miss
    FAIL  clocks       port_skew/func/slow_1p08V_125C/clk: 1.1582 ns (at most 0.5), input_front.in_ready_reg/CLK at 0.8242, mean 1.982; 48 of 235 port registers over
                       slew/func/typ_1p20V_25C: 168.73 ps (at most 150), qrd.u_sched.train_read_reg/CLK; 1 of 9587 pins over
    FAIL  rtl          registers: 815 of 9597 registers' next states differ from the RTL: qrd.u_rotator.x_im[0], ...
                       note: 43 registers of the RTL have no partner: weight_unit.op_b[3][16], weight_unit.op_b[3][15], ...

The static drop with the supply fed at the 432 VDD and 396 VSS strap
crossings was 0.08% on VDD (1.02 mV) and 0.19% on VSS (2.34 mV).

The drc check passed (3 of 3 items) after 94 minutes, most of it in the
kit's first extra rule deck on one core; it notes that density was not
checked and that the SRAMs are black boxes. The run ended::

    SIGNOFF FAIL stap (not signed off): 25 passed; failed: rtl, slack, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` holds its 14 recorded figures (setup_slack_ns -0.340,
hold_slack_ns +0.087, cell_area_um2 1.407e6, die_area_um2 4.598e6,
power_mw 58.4 at the typical corner).

The project's own checks (``make -k checks``) on the same database::

    scan shift: 8 of 8 chains pass, 9587 flops, longest 1353
    clk insertion func slow: 2.284 ns at most (root 0.932, trunk 1.710, local 0.898), 0.801 ns least, 9484 sinks, 2993 tree buffers
    clk insertion func fast: 1.153 ns at most (root 0.466, trunk 0.825, local 0.420), 0.407 ns least, 9484 sinks, 2993 tree buffers
    four-state: 0 unknown values at the outputs after reset, 4 output beats
    utilization 53.58% against 53.0%: cells 1406550 um2, macros 956494 um2, core 4410291 um2
    idle standard-cell power 0.906 mW, 1.2% of 75.837 mW at full load, limit 15%
    TopMetal2 shapes: 0 in stap_top (layer 134)

The insertion script's root level ends at a root gate's output, its local
level starts at a leaf gate or at the driver of the sink's net, and the
trunk is what lies between. Each level's figure is the largest over all
sinks, so the three do not add up to the total.
Shift mode reads the same arrivals as func. Utilization misses, and it sized
the frozen outline.

What this run shows and what follows from it:

* The scripted clock cells now sit in their rows' orientation: grid,
  routing shorts and LVS shorts of run 04 are gone, and the drop could be
  measured.
* Setup misses by 0.340 ns at the slow corner on 11 endpoints, all in the
  boundary processor's operand registers (``qrd.u_boundary.state_row[1]_reg``
  to ``op_a[0][7]_reg``), and in shift mode by 0.191 ns on one register-port
  crossing bounded at 7.0 ns. Hold is met at every corner.
* The slew misses are on SRAM data and mask inputs (worst 0.996 ns against
  0.595 ns at the slow corner, 80 pins), which one write register per bit
  drives across several macro rows. The capacitance misses are capture
  flops of the training and chirp buffers driving the read multiplexers
  (worst 368 fF against 300 fF, 25 pins). The flow repairs slew and
  capacitance on estimated parasitics only, so both need margins at global
  route or a repair on the extracted database.
* Five root buffers of the tree builder's trees drive 16 loads against the
  fanout limit of 8.
* The port registers' clock arrivals spread 1.16 ns against 0.5 ns, because
  in_ready and the other ungated port registers hang on the short ungated
  branch at the clk pin while the gated ones come from the trees.
* The clock-gating check of run 04 no longer binds after this placement,
  but its enable path still crosses the core and is left for an RTL change.
