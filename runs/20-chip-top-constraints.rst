Run 20: release 1.3 rebuilt, chip-top constraints from the mean arrival, two checks as specified
=================================================================================================

Run 20 is ``make signoff SIGNOFF_JOBS=8`` on a fresh clone of commit b5c1ad3
(release 1.3's files and its record) with an empty build folder, on a machine
that held no earlier build, from 2026-12-28 09:34 to 13:10 UTC (3 h 36 min,
``20-make-signoff.txt``). All three sign-offs passed as in run 19
(``20-signoff-base.txt``, ``20-signoff-eco.txt``, ``20-signoff-metal.txt``:
30, 31 and 30 passed), every own check and the change budget passed, the
views of both revisions were byte-equal to the committed ones (``rebuilt`` 4
of 4, and cmp against ``views/``), and the recorded sign-offs left
``runs/signoff.csv`` unchanged. The memory peak was 33.3 GB.

Three changes followed, each run alone on run 20's databases with the
scripts of the commit that holds them (``20-checks.txt``). ``make
signoff`` has not been run on that commit.

Chip-top constraints
--------------------

The chip top's SDC was written from the functional constraints with ideal
clocks, so its port budgets counted from the clock at the pin, while the
sign-off counts them from the mean clock arrival at the registers. Counted
from the pin, the base's outputs and input hold did not meet that file.
``flow/views_constraints.tcl`` now writes one file for each corner: it
measures the mean arrival of clk and cfg_clk on the routed database with that
corner's parasitics and the functional constraints' drivers and derates, and
adds it to every input delay and takes it from every output delay. A port
delay that it cannot parse stops it. The abstract step no longer writes an
SDC. The script was run directly on the copies of each database's SPEF
files first. ``make views views-eco`` on commit 1d8b58a then built them
through make over run 20's build folder in 10 min: the six files equal the
direct runs' byte for byte, and the LEF and Liberty views of both revisions
came out byte-equal to the committed ones after the corner scripts' shared
loading. A kept build folder still holds the old ``stap_top.sdc``, which
nothing writes now. The mean arrivals:

.. list-table::
   :header-rows: 1

   * - corner
     - base clk / cfg_clk (ns)
     - revision clk / cfg_clk (ns)
   * - slow
     - 2.128 / 1.144
     - 2.130 / 1.144
   * - typical
     - 1.345 / 0.695
     - 1.346 / 0.695
   * - fast
     - 0.895 / 0.441
     - 0.895 / 0.441

The clk figures equal the sign-off's means. In the base's slow file in_data
takes 5.437 ns (max) and 2.128 ns (min), and out_data 0.813 ns and
-2.128 ns. The files were not timed against the timing models.

Clock insertion with derates
----------------------------

``check-insertion`` removed the derates before it measured. It now measures
with the constraints' 5% late derates and reports the figures without
derates beside them. Both revisions give 2.582 ns at the slow corner
(2.459 ns without), 1.701 ns typical and 1.187 ns fast, all within 3.0 ns.
No bad input was found that passes without derates and fails with them:
copies of the base with the clk input buffer replaced by sg13g2_buf_1,
_2 or _4, alone or with the buffers that it drives made sg13g2_buf_2 or _4,
reached at most 2.773 ns with derates, since the latest sink lies behind the
root gate.

Idle power at the revision's period
-----------------------------------

``make signoff`` ran the revision's idle check with clk at the default
7.353 ns. ``CHECK_PERIOD`` is now 7.042 ns on the last ECO round's database,
and the check reads each window's clk period back from its trace and stops
when it differs from the constraints' by over 5 ps. The revision gives
1.248 mW, 1.7% of 71.438 mW at full load (run 20 at 7.353 ns: 1.204 mW, 1.8%
of 68.416 mW). The base's windows traced at 7.353 ns against constraints at
7.042 ns stop with "the busy window is traced with clk at 7.354 ns and the
constraints give 7.042 ns".
