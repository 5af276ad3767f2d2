Runs
====

One row per run that decided something. Timing is setup at the slow corner
in the func mode. For placed runs it is the flow's own report after the stage
named, with ideal clocks. For routed runs it is the sign-off's, with
extracted parasitics, and hold is the worst over all corners and modes. Area
is the standard-cell area without the macros and without fill, and
utilization counts cells and macros over the core. ``signoff.csv`` holds the
figures that the sign-off's record check compares, written by
``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS / TNS at 7.353 ns
     - WNS / TNS at 7.042 ns
     - hold
     - overflow
     - DRC
     - area (mm2)
     - utilization
   * - :doc:`01-planned-core`
     - 5f2af4e (RTL of 31f2aa4)
     - detailed placement
     - -0.755 / -3.5
     - -1.066 / -9.0
     - not run
     - not run
     - not run
     - 1.15
     - 70.3%
   * - :doc:`02-sized-core`
     - b575049
     - detailed placement
     - -0.650 / -12.7
     - -0.961 / -73.8
     - not run
     - not run
     - not run
     - 1.16
     - 47.9%
   * - :doc:`03-replicas-and-repair`
     - e19e66f
     - detailed placement
     - +0.021 / 0.0
     - -0.290 / -41.6
     - not run
     - not run
     - not run
     - 1.16
     - 48.0%
   * - :doc:`04-first-route`
     - b575049 placement, route scripts before 8796f8c
     - GDS, trial sign-off
     - -1.209 / -3.2
     - -1.003 / -2.0 (flow)
     - -0.127
     - 0
     - 769 (misoriented clock cells)
     - 1.30
     - 51%
   * - :doc:`05-first-signoff`
     - fb3ee62 (RTL 7809d0a)
     - GDS, full sign-off
     - -0.340 / -1.4
     - -0.189 / -0.8 (flow)
     - met
     - 0
     - 0
     - 1.41
     - 53.6%
   * - :doc:`06-frozen-outline`
     - 715a798 (RTL 7809d0a)
     - detailed placement
     - 0.000 / 0.0
     - -0.275 / -2.1
     - not run
     - not run
     - not run
     - 1.16
     - 46.9%
   * - :doc:`07-frozen-outline-closure`
     - a67461d (RTL 4b126ca, flow a67461d)
     - GDS, sign-off without drc, drc alone
     - +0.081 / 0.0
     - -0.230 / -1.7 (flow)
     - met
     - 0
     - 0 (router); drc check not finished
     - 1.35
     - 51.2%
   * - :doc:`08-electrical-closure`
     - f7aa952 (run 07's detailed route, repair and antenna stages of fd7856c)
     - GDS, full sign-off, SIGNOFF PASS
     - +0.081 / 0.0
     - -0.230 / -1.5 (flow)
     - met (+0.016)
     - 0
     - 0
     - 1.36
     - 51.2%
   * - :doc:`09-eco-round-1`
     - e2940cf (ECO round on run 08)
     - sizing; routing stopped (DRT-1231)
     -
     - +0.057 (estimate, not routed)
     - not routed
     -
     - not routed
     - 1.36
     - 51.2%
   * - :doc:`10-eco-rounds`
     - 2b1e065 (rounds 1 to 4 on run 08), round 5 after it
     - five ECO rounds routed, GDS; sign-off FAIL on round 3 (hold, power setting), on round 4 electrical fails and drc was not finished; round 5 flow timing only
     - not timed
     - +0.043 / 0.0 (rounds 3 and 4), +0.111 (round 5, flow)
     - +0.027 (round 4), -0.043 (round 3), +0.047 (round 5, flow)
     - 0
     - 0 (round 3's drc check)
     - 1.36
     - 51.23%
   * - :doc:`11-registered-gate-enables`
     - 7f43d9d (branch, empty build folder)
     - GDS, flow timing only
     - -0.018 / -0.018 (flow)
     - -0.329 / -5.0 (flow)
     - +0.025 (flow)
     - 0
     - 0 (router)
     - 1.36
     - 51%
   * - :doc:`12-release-signoff`
     - 175c590 (run 08 and run 10's round 5, reused by content sums)
     - make signoff: SIGNOFF PASS for the base and for the revision
     - +0.081 / 0.0 (base)
     - +0.111 / 0.0 (round 5)
     - +0.016 (base), +0.047 (round 5)
     - 0
     - 0 (drc 3 of 3 on both)
     - 1.36
     - 51.21% (base), 51.23% (round 5)
   * - :doc:`13-gate-enable-closure`
     - 3e07809 and eb95ddf (run 11 to the antenna stage, kept build folder)
     - closing stage, two ECO rounds, GDS; SIGNOFF PASS for the base, SIGNOFF PASS for the revision
     - +0.188 / 0.0 (base)
     - +0.082 ns / 0.0 (round 2)
     - +0.027 (base), +0.026 ns (round 2)
     - 0
     - 0 (drc 3 of 3 on both)
     - 1.36
     - 51.31% (base), 51.32% (round 2)
   * - :doc:`14-release-1.1`
     - b8eecc1 and 3e0aed2 (run 13's databases, reused by content sums)
     - make signoff and release runs: SIGNOFF PASS for the base and for the revision; release 1.1
     - +0.188 / 0.0 (base)
     - +0.082 / 0.0 (round 2)
     - +0.027 (base), +0.026 (round 2)
     - 0
     - 0 (drc 3 of 3 on both)
     - 1.36
     - 51.31% (base), 51.32% (round 2)
   * - :doc:`15-base-for-late-changes`
     - f9f227f (working tree of main, base from an empty build folder)
     - base with pin plan, spare cells and SRAM nets kept, GDS; SIGNOFF PASS for the base; two ECO rounds; metal-only change
     - +0.179 / 0.0 (base)
     - -0.132 / -1.755 on the base (flow timing); +0.122 / 0.0 after round 2 (flow timing)
     - +0.031 (base)
     - 0
     - 0 (drc 3 of 3 on the base)
     - 1.37
     - 51.59% (base)
   * - :doc:`16-release-1.2`
     - a87d292 (make signoff, empty build folder) and 4142f55 (release runs)
     - make signoff from an empty build folder: base, two ECO rounds, views, GDS; SIGNOFF PASS for the base and for the revision; metal-only change signed off with --record after make signoff's run failed its record check; release 1.2
     - +0.179 / 0.0 (base)
     - +0.122 / 0.0 (round 2)
     - +0.031 (base), +0.031 (round 2)
     - 0
     - 0 (drc 3 of 3 on both)
     - 1.37
     - 51.59% (base), 51.60% (round 2)
   * - :doc:`17-clock-tree-power`
     - b9b89fa (make signoff, empty build folder)
     - make signoff from an empty build folder with the clock tree sized by its loads: base to GDS and views, own checks, ECO rounds; base not signed off (clocks: one port register 0.516 ns from the mean; rebuilt: release 1.2's views); metal-only change failed; workload power 52.34 mW against 62.77 mW
     - +0.128 / 0.0 (base)
     - +0.038 / 0.0 (round 2, flow timing)
     - +0.010 (base)
     - 0
     - 0 (drc 3 of 3, base)
     - 1.30
     - 50.08% (base)
   * - :doc:`18-sized-tree-signoff`
     - c058910 (make signoff, empty build folder); metal-only change with 9046039 and fc4f66e
     - make signoff from an empty build folder with the clock tree sized in rounds: base, two ECO rounds, views, GDS; both revisions pass every sign-off check but rebuilt (release 1.2's views), own checks and budget pass; metal-only change signed off after a retry without an unreachable spare; workload power 52.68 / 54.98 mW against 62.77 / 65.50 mW
     - +0.137 / 0.0 (base)
     - +0.106 / 0.0 (round 2)
     - +0.049 (base), +0.047 (round 2)
     - 0
     - 0 (drc 3 of 3 on base, revision and metal-only change)
     - 1.30
     - 50.05% (base), 50.05% (round 2)
   * - :doc:`19-release-1.3`
     - bb99fc4 (make signoff, empty build folder, and release runs)
     - make signoff from an empty build folder with run 18's views committed: base, two ECO rounds, views, metal-only change, GDS, every database byte-equal to run 18's; SIGNOFF PASS for the base, the revision and the metal-only change, own checks and budget pass, power goals met (52.68 / 54.98 mW); release runs pass on both; release 1.3
     - +0.137 / 0.0 (base)
     - +0.106 / 0.0 (round 2)
     - +0.049 (base), +0.047 (round 2)
     - 0
     - 0 (drc 3 of 3 on base, revision and metal-only change)
     - 1.30
     - 50.05% (base), 50.05% (round 2)
   * - :doc:`20-chip-top-constraints`
     - b5c1ad3 (make signoff, empty build folder), then the following commit's changed steps
     - make signoff on another machine: SIGNOFF PASS for the base (30), the revision (31) and the metal-only change (30), own checks and budget pass, views byte-equal to the committed ones; then on its databases the chip top's constraints one corner a file from the mean clock arrivals, the insertion check with derates (2.582 ns on both) and the revision's idle power at 7.042 ns (1.7%)
     - +0.137 / 0.0 (base)
     - +0.106 / 0.0 (round 2)
     - +0.049 (base), +0.047 (round 2)
     - 0
     - 0 (drc 3 of 3 on base, revision and metal-only change)
     - 1.30
     - 50.05% (base), 50.05% (round 2)
   * - :doc:`21-release-1.4`
     - 21f9221 (make signoff over run 20's build folder, and release runs)
     - make signoff with the chip-top constraints one file a corner for propagated clocks: databases and views reused from run 20, six constraint files rewritten; SIGNOFF PASS for the base (30), the revision (31) and the metal-only change (30), own checks and budget pass, the models met against the constraints at every corner (setup +0.598 / +0.369 ns, hold +0.119 ns); release runs pass on both; release 1.4
     - +0.137 / 0.0 (base)
     - +0.106 / 0.0 (round 2)
     - +0.049 (base), +0.047 (round 2)
     - 0
     - 0 (drc 3 of 3 on base, revision and metal-only change)
     - 1.30
     - 50.05% (base), 50.05% (round 2)
   * - :doc:`22-antenna-diodes`
     - 66e99a0 (make signoff over the build folder of 7afad26 to 3cafc6b), 7d921c6 (antenna check and release runs)
     - empty build folder to GDS with a diode beside every SRAM input and every gate that an SRAM output drives; SIGNOFF PASS for the base (30), the revision (31) and the metal-only change (30), own checks and budget pass; the antenna check on the merged GDS failed on a report path, then passed alone on all three GDS; release runs pass on both; release 1.5
     - +0.065 / 0.0 (base)
     - +0.127 / 0.0 (round 2)
     - +0.042 (base), +0.050 (round 2)
     - 0
     - 0 (drc 3 of 3 on base, revision and metal-only change)
     - 1.31
     - 50.17% (base), 50.18% (round 2)
