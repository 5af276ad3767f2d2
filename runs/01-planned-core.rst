Run 01: first placement on the planned core
===========================================

The flow is one Tcl script a stage (``flow/``), each reading the previous
checkpoint in ``build/flow`` and writing its own, with a timing report at the
slow corner after it. ``make flow`` runs it to detailed placement, and
``make ci-flow`` runs it to global placement with the landing checks. All
placement and repair runs use 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - checkpoint
     - wall time (s)
   * - synthesis
     - ``flow/synth.tcl``
     - ``1_synth.v``
     - 98 to 134
   * - floorplan, macros, pins, ties, channels
     - ``flow/floorplan.tcl``
     - ``2_1_floorplan.odb``
     - 25 to 33
   * - scan flop replacement
     - ``flow/scan.tcl``
     - ``2_2_scan.odb``
     - 14 to 16
   * - power grid
     - ``flow/pdn.tcl``
     - ``2_3_pdn.odb``
     - 20 to 27
   * - global placement, scan stitching
     - ``flow/global_place.tcl``
     - ``3_1_global_place.odb``
     - 268 to 351
   * - ports buffered, repair_design
     - ``flow/resize.tcl``
     - ``3_2_resize.odb``
     - 47 to 71
   * - detailed placement
     - ``flow/detail_place.tcl``
     - ``3_3_detail_place.odb``
     - 28 to 42

Results on the current RTL
--------------------------

The RTL is far larger than the plan. It maps to 9,420 flops and about
1.12 mm2 of standard cells before scan, against at least 3,500 scan flops and
0.60 to 0.70 mm2 in the plan. The QRD array alone holds about 4,900 flops
(R store 896, rotator vectors 864, row state 448), and the register file
keeps two copies of the 512-bit training mask. On the planned core of
2,120 x 1,414 um, cells and macros fill 70.3% after detailed placement, and
``scripts/check_floorplan.tcl`` fails on the 53% target. At this size the core
would be about 4.4 mm2 (for example 2,570 x 1,715 um) once the tree and hold
repair are added, so the outline waits for the RTL freeze.

.. list-table:: Setup at the slow corner, func mode, ideal clocks (ns)
   :header-rows: 1

   * - stage
     - WNS at 7.353
     - TNS at 7.353
     - WNS at 7.042
     - TNS at 7.042
   * - global placement
     - -0.651
     - -3.0
     - -0.962
     - -6.9
   * - repair_design
     - -0.651
     - -3.0
     - -0.962
     - -6.9
   * - detailed placement
     - -0.755
     - -3.5
     - -1.066
     - -9.0

Before placement the figures carry no wire estimate and unbuffered nets, and
are meaningless (-82 ns at the floorplan).

After detailed placement only two groups of endpoints fail at 7.353 ns:
``qrd.scale_q`` into ``qrd.train_sample`` (-0.755 ns, 6 endpoints) and
``cancel.factor_x`` into ``cancel.low_product`` (-0.072 ns, 2 endpoints). The
first spends 1.6 ns in a chain of small buffers on the fanout of
``scale_q`` and 2.6 ns in three weak gates on long wires, so sizing in timing
repair should recover it. The logic itself (a shift by SCALE and the
rounding) takes about 3 ns.

Earlier RTL of the same day failed by up to 2.2 ns on paths that were RTL
faults, and they are gone from the current RTL:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - worst slack (ns)
   * - ``qrd.u_rotator.product``
     - ``qrd.u_rstore.element``, ``qrd.u_rotator.vector``
     - -2.19
   * - ``chirp_buffer.odd_bin``
     - ``snapshot.snapshot_previous``
     - -1.90
   * - ``train_buffer.captured``, ``read_half_delay``
     - ``qrd.u_rotator.x_re``, ``x_im``, ``qrd.u_boundary.operand_*``
     - -1.71
   * - ``in_chan``, ``in_bin`` (ports)
     - ``chirp_control.*``, ``input_front.*``, leaf clock gate enables
     - -1.48

Decisions and fixes
-------------------

The platform's single-port SRAM Liberty gives its outputs a max_capacitance of
6.4e-14 pF, and timing-driven global placement stopped with RSZ-0169. The flow
reads both macros' views from the kit's SRAM folder, whose copy has 0.064 pF.

Timing-driven placement keeps its repair buffers, which joined no supply net.
``flow/check.tcl`` found them (PSM-0039 on about 6,600 cells). Every stage now
runs ``global_connect`` before it writes its checkpoint.

``scan_en`` reached 8,993 scan flops unbuffered, because repair skips nets
under case analysis. ``flow/resize.tcl`` lifts the case analysis on
``scan_en`` and ``test_mode`` before ``buffer_ports`` and ``repair_design``.
WNS went from -2.19 to -1.65 ns on the same RTL.

The global placer diverged (GPL-0304) once the channel regions had groups,
because it counts all macros into each region's blockage. The channels are
now soft blockages with an odb region that records their flops, and the
flops are moved under the macro pins they serve, in the middle of the
channel, after global placement. Detailed placement then left 79, 27, 6 and
finally none of the 449 interface flops outside their channel.

Scan chains are stitched by location after a first placement pass: seven
strips from west to east on ``clk`` (about 1,275 flops each) and one chain on
``cfg_clk`` (121 flops). A chain ends on a flop that is not a synchronizer's
first stage and drives at most 8 loads, because the first stitching put
``scan_out[0]`` on a net with 1,794 loads.

A global route on the placed design (Metal2 to Metal5, adjustments 0.65,
0.5, 0.15 and 0.15) had not removed its overflow after 12 extra iterations
of about a minute each and was stopped. Routing is not expected to close at
70% utilization.

Checks
------

``flow/check.tcl`` fails on a constraint that names nothing (an STA warning
with "not found"), on any ``check_setup`` finding or unconstrained path in
either mode, on a macro outside the core, off the manufacturing grid or
overlapping another, and on a supply pin off the supply nets or a grid that
``check_power_grid`` rejects. It passes on the global and the detailed
placement.

``scripts/check_floorplan.tcl`` was run on a copy of the detailed placement
with ``chirp_buffer.g_bank[5]`` turned to MX and ``in_valid`` moved to the
south edge. Besides the utilization, it reported the orientation, the row no
longer level, 95 cells in that macro's halo and the pin off the west edge,
and make stopped with an error. On the unchanged database only the
utilization fails.

``signoff run --early`` passes lock, sdc, constrained and exceptions in both
modes on the global and on the detailed placement. ``make ci-flow`` (synthesis
to global placement, then the three checks) takes about 10 to 12 minutes.

Not done
--------

Clock tree, timing repair, routing and everything after them. The clock pins
of the macros are not yet tapped early. Hold and shift-mode timing were not
looked at. The leaf clock gates keep anonymous names from synthesis.
