Runs
====

One row per run that decided something. Timing is setup at the slow corner
in the func mode with ideal clocks (no clock tree yet), from the flow's own
report after the stage named. Hold, overflow and DRC stay empty until the
clock tree and routing exist. Area is the placed standard-cell area without
the macros.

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
