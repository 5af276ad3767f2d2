Run 21: make signoff with the chip-top constraints for propagated clocks, and release 1.4
==========================================================================================

Run 21 is ``make signoff SIGNOFF_JOBS=8`` on a fresh clone of commit 21f9221,
with ``build`` linked to run 20's build folder and the locked files beside the
clone, from 2026-12-28 16:06 to 18:12 UTC (``21-make-signoff.txt``). The
sign-offs' lines are ``21-signoff-base.txt``, ``21-signoff-eco.txt`` and
``21-signoff-metal.txt`` (lines without their notes), and the release runs on
the same commit are ``21-release-base.txt`` and ``21-release-eco.txt``. The
own check that times the models against the chip-top constraints, and the
same check on its bad input, are in ``21-models.txt``.

What was rebuilt
----------------

Run 20 built release 1.3's files from an empty build folder (commit
b5c1ad3). From that commit to 21f9221 no file that a flow stage, an ECO round
or the metal-only change reads has changed, so make reused every database by
its content sums. It rewrote the six chip-top constraint files, whose
generator's header line changed, and nothing else of the flow: the final
databases, the GDS files and the LEF and Liberty views of both revisions
kept their run 20 files (the views byte-equal to ``views/base`` and
``views/eco``, compared with cmp). The three sign-offs, the own checks, the
change budget and both release runs ran in full. This run does not rebuild
from an empty folder; run 20 did, from files that differ from 21f9221's only
in the views' constraints step, the own checks' scripts and the documents.

Timing models against the chip-top constraints
-----------------------------------------------

``make check-models`` (``scripts/models_timing.tcl``) times each corner's
Liberty model of the views step against that corner's chip-top constraints
file, one OpenSTA session a corner. The netlist holds only the block, with
every port tied to a chip pin of the same name; the constraints file is read
as written and the clocks are propagated, as the integration notes tell the
chip top, so that the models' clock tree paths give the block's insertion.
The files' line ``current_design stap_top`` is ignored there with OpenSTA's
warning 347, since the top of that netlist is not the block. Worst slacks in
``make signoff`` (ns):

.. list-table::
   :header-rows: 1

   * - revision, corner
     - setup (path)
     - hold (path)
   * - base, slow
     - +0.598 (out_data[22])
     - +0.352 (cfg_ack)
   * - base, typical
     - +1.884 (out_ready)
     - +0.202 (cfg_ack)
   * - base, fast
     - +2.588 (out_ready)
     - +0.119 (cfg_ack)
   * - revision, slow
     - +0.369 (out_data[22])
     - +0.351 (cfg_ack)
   * - revision, typical
     - +1.798 (out_ready)
     - +0.202 (cfg_ack)
   * - revision, fast
     - +2.473 (out_ready)
     - +0.119 (cfg_ack)

Every corner of both revisions is met. The bad input is the same files with
ideal clocks (``make check-models MODELS_CLOCKS=ideal``), which leaves the
clock tree paths out: it fails on both revisions, at the slow corner with
setup -0.245 ns (base) and -0.270 ns (revision) at out_ready and hold
-0.352 ns at cfg_ack, and with hold -0.234 ns (typical) and -0.164 ns (fast)
at cfg_ack. The header line that the views step now writes, base, slow
corner::

    # slow corner, for the chip top with propagated clocks, so that the block's timing model gives its clock insertion: port delays count from the clock at the pin, the budgets plus the mean clock arrival at the registers (clk 2.128 ns, cfg_clk 1.144 ns)

Documents
---------

Commit 21f9221 also states the channel gains for which the specification's
cancellation depth holds (Cancellation depth), the room that a bin whose
chirp is cut short holds (interface, Sample input), and the clock mode in
which the chip-top constraints hold (integration notes, Clocks and timing).
No RTL, testbench or vector changed.

Own checks and budget
---------------------

All passed (``21-make-signoff.txt``), with run 20's figures: scan 8 of 8
chains with 9,881 flops on both revisions, clk insertion 2.582 ns at most
with derates (2.459 ns without) on both, four-state 0 unknowns, utilization
50.05% on both, idle standard-cell power 1.204 mW, 1.8% of 68.406 mW at
7.353 ns (base) and 1.248 mW, 1.7% of 71.438 mW at 7.042 ns (revision),
TopMetal2 0 shapes, pins equal to release 1.1's, and the models check above.
``make eco-budget``: 67 of 75,147 instances touched (0.09%), +328.4 um2
(0.03%).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - line
     - 136 MHz base
     - 142 MHz revision (round 2)
   * - sign-off (``make signoff``, with ``--record``)
     - SIGNOFF PASS stap: 30 passed; not applicable: frozen, levels,
       faults, record (16:08 to 16:58 UTC)
     - SIGNOFF PASS stap_eco: 31 passed; not applicable: levels, faults,
       record (16:58 to 17:53 UTC)
   * - setup at the configuration's period, func, slow corner
     - +0.137 ns at 7.353 ns
     - +0.106 ns at 7.042 ns
   * - hold, worst corner and mode
     - +0.049 ns
     - +0.047 ns
   * - power, workload, typical corner (goal)
     - 52.683 mW, at most 53.35 mW: pass
     - 54.983 mW at 7.042 ns, at most 55.67 mW: pass
   * - drc, lvs
     - 3 of 3 in 2,961 s (extra rules included), 11 of 11
     - 3 of 3 in 3,305 s (extra rules included), 11 of 11
   * - views
     - rebuilt 4 of 4
     - rebuilt 4 of 4

The sign-offs' figures equal run 20's and run 19's to every digit that
``runs/signoff.csv`` holds, so the recorded sign-offs left that file
unchanged (``git status`` clean in the clone).

Metal-only change
~~~~~~~~~~~~~~~~~

``signoff run signoff/stap_metal.toml -j 8 --record``, main deck only, ran
in ``make signoff`` after the revision's, from 17:53 to 18:12 UTC, on the
metal-only change's database of run 20, which make reused, and ended in
``SIGNOFF PASS stap_metal: 30 passed; not applicable: rebuilt, levels,
faults, record`` (``21-signoff-metal.txt``): frozen 14 of 14, drc 3 of 3 in
1,109 s, lvs 11 of 11, setup +0.137 ns at 7.353 ns, hold +0.049 ns, power
52.684 mW. The metal-only change is a proof of the procedure, not a
revision for hand-off.

Release runs
------------

On a second fresh clone of commit 21f9221 over the same build folder, with
the locked files beside it, each with its own ``--out``:

- ``signoff run signoff/stap.toml --release -j 6``, 16:34 to 16:50 UTC,
  beside the base's sign-off: ``SIGNOFF PASS stap: 31 passed; not
  applicable: frozen, levels, faults`` (lock 3 of 3, record 16 of 16, drc 3
  of 3 in 868 s, lvs 11 of 11; ``21-release-base.txt``);
- ``signoff run signoff/stap_eco.toml --release -j 6``, 16:59 to 17:18 UTC,
  beside the revision's sign-off: ``SIGNOFF PASS stap_eco: 32 passed; not
  applicable: levels, faults`` (lock 2 of 2, record 16 of 16, frozen 6 of 6,
  drc 3 of 3 in 933 s, lvs 11 of 11; ``21-release-eco.txt``).

Their figures lines equal the ``make signoff`` run's. Their drc ran the
kit's decks without the extra rules and without density, as the sign-off
does for a release of over 10,000 cells. Release 1.4 is commit 21f9221.

Memory
------

``make signoff`` ran from 16:06:57 to 18:12:18 UTC, 2 h 5 min, and ended
with every line passing. Its memory samples peaked at 37.2 GB of 47 GB at
17:12 UTC, with the revision's sign-off and the revision's release run (six
jobs) side by side. No swap was used.

What was not done
-----------------

- The build folder was not emptied (above), and the layout picture was not
  drawn again: the final databases are run 20's, byte-equal to run 18's,
  whose picture is ``18-routed.png``.
- The models check times the block alone with its ports tied to chip pins,
  so no wire or cell of a chip top is in its paths.
- The case in which the reference channel is 12 dB below the auxiliaries
  was not simulated here; the specification's depth now excludes it.
