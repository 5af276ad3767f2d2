Run 22: diodes at the SRAM pins, antenna check on the merged GDS, and release 1.5
================================================================================

Release 1.4's GDS broke the kit's antenna rule on three SRAM address nets
(``chirp_buffer.g_bank[1].memory.memory/A_ADDR[4]``, ``g_bank[6]``'s
``A_ADDR[6]`` and ``train_buffer.g_half[0]``'s ``A_ADDR[6]``, on Metal4),
while ``check_antennas`` in the flow and in the sign-off passed. Those
figures were measured on the GDS outside this project's runs. The SRAM
abstracts give each input's gate area but not the macro's own wire to it,
and a driver inside a macro joins the net only through the top's upper
metal, so the router's view of these nets is short of the merged GDS.

Fix
---

``macro_pin_diodes`` (``flow/reroute.tcl``) puts an sg13g2_antennanp beside
every SRAM input that no tie cell drives, one row outside the macro's halo
under the pin, and beside every gate that an SRAM output drives. The global
route stage runs it before the first route, and every later legalization of
changed cells runs it again, so a repair or an ECO round that gives such a
pin a new net adds its diode. A diode on the same net within 50 um counts.

.. list-table::
   :header-rows: 1

   * - stage
     - diodes added
     - furthest from its pin
   * - global route (``5_1``)
     - 929
     - 27.3 um
   * - routing repair (``5_3``)
     - 14
     - 17.4 um
   * - closing stage, ECO rounds 1 and 2
     - 0
     - none added

``make check-antenna`` (``checks.mk``, ``scripts/antenna_report.py``) copies
the kit's antenna deck at run time with the edits that count a driver or a
diode only from the metal that joins it, runs it on a GDS with the macros
inside, and fails on a cumulative metal ratio over 200 (one up to 220 stands
and is listed), a via ratio over 20, any other item, or a report that is
missing. On ``tests/antenna/gate_plate.py``'s single gate it failed with a
ratio of 1540.9 on a 10 um plate, listed 210.0 as standing on a 3.673 um
plate, and passed with a diode. ``make signoff`` runs it on the base,
revision and metal-only GDS, beside the sign-offs.

Build
-----

The machine held no earlier build. The stages were built through make into
one empty build folder: synthesis to the clock tree on commit 7afad26,
then global route onwards, the ECO rounds and the metal-only change on
commit 3cafc6b, whose flow, round and metal-only change inputs equal
release 1.5's. Stage times at 8 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis to detailed placement
     - 362
   * - clock tree
     - 182
   * - global route
     - 659
   * - detailed route
     - 1,640
   * - routing repair
     - 1,268
   * - antenna stage, extraction
     - 58
   * - closing stage
     - 883
   * - final, GDS
     - 111
   * - ECO round 1, round 2
     - 1,369, 546
   * - metal-only change
     - 527

Detailed routing ended with 0 violations and ``check_antennas`` found no
net or pin violation. The flow's own timing at 7.353 ns is +0.065 ns at the
slow corner and hold +0.042 ns at the fast one; at 7.042 ns the base misses
by -0.246 ns on 36 endpoints, and the rounds reach +0.029 ns (round 1) and
+0.127 ns (round 2). The metal-only change routed clean at its second
attempt, as before. The LEF abstracts of both revisions came out byte-equal
to release 1.4's and the Liberty models changed; commit 66e99a0 holds the
new models.

Sign-off
--------

``make signoff SIGNOFF_JOBS=8`` on a fresh clone of commit 66e99a0 over that
build folder ran from 05:22 to 07:26 UTC (``22-make-signoff.txt``) and
reused every database. The three sign-offs passed (``22-signoff-base.txt``,
``22-signoff-eco.txt``, ``22-signoff-metal.txt``), with ``antenna 1 of 1``
in each, and every own check and the change budget passed. The antenna
check failed on all three GDS files: klayout took the relative report path
from the input's folder, so the report was missing where the check looked,
and the check failed as it must on a missing report. Commit 7d921c6 passes
klayout whole paths, and the check run alone on that commit over the same
build folder passed on all three (``22-antenna.txt``). The memory peak of
``make signoff`` was 26.8 GB.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 21)
     - release 1.5 (run 22)
   * - base setup / hold (ns)
     - +0.137 / +0.049
     - +0.065 / +0.042
   * - revision setup / hold at 7.042 ns (ns)
     - +0.106 / +0.047
     - +0.127 / +0.050
   * - base / revision workload power (mW)
     - 52.68 / 54.98
     - 52.78 / 55.06
   * - standard-cell area, base (mm2)
     - 1.303
     - 1.308
   * - utilization, base
     - 50.05%
     - 50.17%
   * - clock insertion with derates, base (ns)
     - 2.582
     - 2.592
   * - models against the chip-top constraints, setup base / revision (ns)
     - +0.598 / +0.369
     - +0.533 / +0.303
   * - antenna check on the merged GDS
     - not run
     - no gate at or over a limit, base, revision and metal-only change

The release runs, ``signoff run --release -j 6`` on a second fresh clone of
commit 7d921c6 over the same build folder, ended in ``SIGNOFF PASS stap: 31
passed`` and ``SIGNOFF PASS stap_eco: 32 passed`` with ``record 16 of 16``
and drc in 1,044 s and 1,147 s (``22-release-base.txt``,
``22-release-eco.txt``). They ran beside the three antenna checks.
``make ci`` on a fresh clone of commit 7d921c6 with an empty HOME passed in
860 s, ``make test-rot-mults`` included.

Not checked
-----------

The antenna check lists only gates at or over a limit, so the margin of the
SRAM nets that pass is not known. Tie-driven SRAM inputs have no diode, and
rest on the check. ``make signoff`` has not been run on commit 7d921c6.
