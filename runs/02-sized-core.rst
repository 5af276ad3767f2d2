Run 02: core sized for the measured design, RTL register stages
===============================================================

Run 01 showed cells and macros at 70.3% of the planned 2,120 x 1,415 um core,
and a trial global route that did not clear its overflow. The core was set to
2,570 x 1,715 um, derived in the specification's Floorplan section for 53%
with the tree, repair and ECO growth. In the same step the RTL gained the
register stages that run 01 and a trial placement in a scratch folder asked
for (registered stream inputs, a registered read mux per macro row, a
registered training read and a two-stage array-input rounding, registered
R and z write-back, a split cancel accumulator). The bench passed all twelve
runs on that RTL before the run.

Run with ``make flow`` at 8 threads on commit b575049.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
     - WNS / TNS at 7.353 ns
     - WNS / TNS at 7.042 ns
   * - synthesis
     - 111
     -
     -
   * - global placement
     - 331
     - -0.594 / -11.2
     - -0.905 / -83.2
   * - repair_design
     - 60
     - -0.594 / -10.8
     - -0.905 / -82.5
   * - detailed placement
     - 33
     - -0.650 / -12.7
     - -0.961 / -73.8

After detailed placement the block has 66,339 standard cells (1.157 mm2,
9,509 flops, 8,184 buffers) and ten macros. ``scripts/check_floorplan.tcl``
reads 47.9% utilization of cells and macros over the core (47.6% after
global placement) and passes on the global placement, which CI checks. On
the detailed placement it fails on one interface flop of the bottom channel
that legalization moved out of its channel.

The worst paths at 7.353 ns::

    Startpoint: train_buffer.half_select[0]_reg   Endpoint: train_buffer.read_data[9]_reg     -0.650
    Startpoint: cancel.factor_x[25]_reg           Endpoint: cancel.low_product[2][18]_reg     -0.589
    Startpoint: cancel.factor_x[25]_reg           Endpoint: cancel.low_product[1][22]_reg     -0.557

The first is the select between the two training halves, one flop driving
64 multiplexers spread under two 784 um macros in the top row. The second is
a 16 x 9 partial product of the cancel unit in one stage, with its operand
registers far from the product registers. Both are RTL matters: a select
replicated per byte near the macros, and a deeper split or a placement
group for the cancel multipliers. The larger core also lengthened the paths
between the macro rows and the logic below them, which shows in the TNS at
7.042 ns.

Placed WNS at 7.353 ns is -0.650 ns, so the target of about 5% of the period
(-0.37 ns) is not met yet. Clock tree, timing repair and routing were not
run, and hold was not looked at.
