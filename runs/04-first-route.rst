Run 04: first route to GDS, on the run 02 placement
===================================================

The clock tree, routing and GDS stages were written and first run on the
detailed placement of run 02 (commit b575049), copied to a scratch build
folder, so that the scripts could be tried while the RTL changes of run 03
went on. The stage scripts are those of commit 8796f8c before its last two
changes (the row orientation of the scripted clock cells and the 0.2 ns hold
margin), which this run called for.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
     - WNS / TNS at 7.353 ns
     - hold WNS
     - clock insertion, slow corner
   * - clock tree and repair
     - 179
     - -0.198 / -0.253
     - +0.049
     - 1.09 to 2.85 ns
   * - global route and repair
     - 1,231
     - -0.038 / -0.224
     - +0.031
     - 1.02 to 2.63 ns
   * - detailed route and antenna rounds
     - 3,516
     -
     -
     -
   * - fill and extraction
     - 277
     - -0.692 / -0.738
     - -0.151 (fast)
     - 0.94 to 2.52 ns
   * - GDS
     - 21
     -
     -
     -

Global route had no overflow (Metal2 42%, Metal3 48%, Metal4 15%, Metal5
18% used). Detailed route went from 18,602 markers to 0 in seven
iterations; 27 nets still broke the antenna rules, one round of 41 diodes
cleared them, and the reroute ended at 0 markers. 176,819 fill cells were
placed, none of them decap cells. Utilization of cells and macros over the
core is 51%.

``signoff run --only timing,layout,decks`` on this database (a scratch
configuration pointing at the scratch folder) gave::

    FAIL  grid         connected/VDD: 259 pins and shapes are cut off: macro_clock_0_4/VDD, ...
    FAIL  electrical   slew: 1913 pins over; worst chirp_buffer.g_bank[0].memory.memory/A_BIST_DIN[0] 10.31 ns
                       capacitance: 28 pins over; worst train_buffer.read_data[1]_reg/Q 481.2 fF (at most 300)
                       fanout: 4 pins over; worst clkbuf_0__107146_/X 32 (at most 8)
    FAIL  slack        setup/func/slow: -1.2093 ns, cancel.stage_valid[2]_reg/Q to chirp_gate.gate/GATE; 7 endpoints
                       hold/func/fast: -0.1273 ns, train_buffer.write_data_q[20]_reg/Q to ...g_half[1]...A_DIN[20]; 22 endpoints
                       recovery/shift/slow: -0.9957 ns, rst_n to qrd.u_rstore.row_a[107]_reg/RESET_B; 789 endpoints
    ERROR ir           VDD is not in one piece; see the check grid
    FAIL  routing      shorts: 1 shorts: VDD to VSS on Metal1 at 1272.240 1149.120 um
    FAIL  lvs          shorts: 1 shorts: VDD [_107302_/VDD (948.24, 251.37)] with VSS [_107302_/VSS (948.24, 251.37)]
    FAIL  drc          rule/NW.a: 36 of 'Min. NWell width = 0.62' at (1281.12, 35.91) in stap_top ...
                       (NW.c, NW.d, NW.e, NW.f, pSD.a, pSD.c, pSD.d, pSD.f, pSD.g as well, 769 markers in all)
    FAIL  clocks       port_skew/func/slow/clk: 1.0073 ns (at most 0.5), 48 of 235 port registers over
                       slew/func/typ: 306.67 ps (at most 150), qrd.u_sched.train_read_reg/CLK; 3 of 9509 pins over

The placement, antenna, parasitics, corners, macros, power, constrained and
sdc checks passed. The drc check took 100 minutes, most of it in the kit's
extra rule decks, which run one core each.

The causes and what followed:

* The ten scripted clock cells (root gate drivers, trunk, taps and macro
  branches) were placed with R0 in rows that are mirrored, so their supply
  pins missed the rails, their rails shorted VDD to VSS, and their wells
  broke the NWell and pSD rules against their neighbours (every drc marker
  lies at the clock pin or on the trunk at x = 1,270 to 1,325 um). They now
  take their row's orientation. The drop could not be measured while the
  grid was cut.
* The tie that drove the scan_out ports also drove 1,789 tied macro inputs
  and carried the name scan_out[0], so stitching chain 0 to that port gave
  the tie's loads two drivers in the written netlist and a 10 ns slew. This
  was found on the placed database and fixed in commit 4308816.
* The worst setup path is the clock-gating check of the chirp group's root
  gate. Its enable collects the activity flags of units up to 1.5 mm away,
  whose clocks arrive about 1.9 ns after the root gate's, and a
  ``nand4_1`` drives the long wire with a 2.09 ns slew. Repair at global
  route saw -0.038 ns on it. This needs the enable registered near the
  gate, an RTL change, and stays open.
* Hold at the training macros' data inputs missed at every corner with a
  0.05 ns repair margin. The margin is now 0.2 ns.
* In shift mode test_mode takes rst_n straight to 3,438 reset pins. The
  shift constraints now hold both resets deasserted, as the tester does
  while the chains shift.
* The capacitance misses (read registers of the training buffer driving
  long wires) and the four clock buffers over the fanout limit of 8 remain
  for the next run. The root buffers of the tree builder's trees drive up
  to 32 loads.

The insertion delay split at the final stage was 0.40 ns at the root
against a 0.36 ns budget, 1.16 ns on the trunk against 1.6 ns, and 0.8 to
0.95 ns in the local trees against 0.55 ns. The total stays under 3.0 ns,
but the local budget is not met with taps up to 1.3 mm from a single centre
trunk. Register sinks spread 1.57 ns across the gated groups, because the
tree builder does not balance the listed nets against each other.
