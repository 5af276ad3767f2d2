Run 06: placement on the frozen outline
=======================================

The outline fixed at RTL freeze (core 2,602 x 1,735 um, on the site and row
grid 2,602.1 x 1,735.0 um) was placed with ``make flow`` at 8 threads on
commit 715a798, with the frozen RTL of 7809d0a, to see that the macro rows,
channels and pins follow the new core and that placed timing holds. The
clock tree and routing were not run on it.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
     - WNS / TNS at 7.353 ns
     - WNS / TNS at 7.042 ns
   * - synthesis
     - 132
     -
     -
   * - global placement
     - 415
     -
     -
   * - repair and detailed placement
     - 125
     - 0.000 / 0.0
     - -0.275 / -2.1

After detailed placement the block has 66,293 standard cells (1.161 mm2,
9,753 flops, 7,617 buffers), at 46.9% utilization of cells and macros over
the core, against 48.1% for the same stage of run 05 on the old core.
``scripts/check_floorplan.tcl`` fails only on two write-data flops of the
training buffer that legalization put below their channel, as in run 05.
