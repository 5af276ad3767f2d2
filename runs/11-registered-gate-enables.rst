Run 11: registered root-gate enables, built from an empty build folder
======================================================================

Run 11 is the first build of the RTL in which each root clock gate takes its
enable from a register of its own beside the gate (specification, change
table). It ran ``make gds views`` and ``make timing`` from a clean checkout of
commit 7f43d9d with an empty build folder, at 8 threads, and took 2 h 22 min
to GDS (detailed routing 3,885 s, repair on the routed database 1,977 s). The
sign-off was not run on it.

The floorplan placed the four enable registers in the gate row beside the clk
pin (``array_open_reg`` at 1,257.60 um, ``chirp_open_reg`` at 1,277.28 um,
``register_open_reg`` at 1,345.44 um, ``weight_open_reg`` at 1,365.60 um).
The root gates' enable pins are no longer on any path within 2 ns of the
worst.

Results
-------

The flow's own timing, one session a mode and corner on its extraction
(``make timing``), against run 08 on the RTL before the change:

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 11
   * - setup, func, slow, 7.353 ns
     - +0.081 ns (``chirp_gate.gate/GATE``)
     - -0.018 ns, 1 endpoint (``chirp_control.marked_count[3]_reg/D``)
   * - setup, func, slow, 7.042 ns
     - -0.230 ns, 13 endpoints
     - -0.329 ns, 45 endpoints
   * - setup at global route, 7.042 ns
     - -0.241 ns (run 07)
     - -0.169 ns
   * - hold, fast
     - +0.016 ns
     - +0.025 ns
   * - shift, slow
     - met
     - met (+4.467 ns)
   * - clock insertion, slow corner (flow's tree report)
     - 2.871 ns
     - 2.672 ns
   * - utilization
     - 51.21%
     - 51%

Cause of the miss
-----------------

The worst path now starts at the port register ``input_front.port_bin[4]``,
whose clock comes from the port branch at 2.238 ns, and ends in the chirp
controller's marked-bin count, clocked from the ungated tree. The register
(sg13g2_sdfrbpq_1) drives 89 fF and takes 0.671 ns, and a buf_1 on the way
(``place22239``) another 0.557 ns. The same family of paths was at -0.142 ns
at 7.042 ns in run 08. At 7.042 ns the register port's read multiplexer
(``cfg_port.access_address[1]`` to ``cfg_port.read_hold[0]``, -0.223 ns) also
fails, which it did not in run 08.

Read again from the flow's path report (``6_final.func_slow.timing.paths.txt``
of this build): the launch clock passes the port branch's delay chain
(``port_delay_0`` to ``port_delay_6``, seven buf_4, 0.92 ns), which holds the
port registers within 0.5 ns of their mean, and a clock gate, and reaches
the register at 2.238 ns, while the capture register in the chirp controller
is clocked from the ungated tree at 1.259 ns (8.612 ns less the period). The
path therefore has 0.98 ns less than a period, against which its 5.83 ns of
data delay misses by 0.018 ns. Besides the two weak drivers above, a buf_2
(``fanout30949``) drives 215 fF with a 0.564 ns edge. Sizing those three
drivers, or capturing ``port_bin`` once more in a register on the ungated
tree before the chirp controller (if the marked-bin count can take it a cycle
later, which was not checked), are the fixes that this report supports;
neither has been tried.

Not done
--------

The sign-off, the own checks and the ECO rounds were not run on this build,
and the base stays run 08 until this RTL meets 136 MHz and is signed off.
Run 13 continues from this build folder with a closing stage and the ECO
rounds, and signs off both revisions.
