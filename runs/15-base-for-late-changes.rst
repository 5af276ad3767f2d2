Run 15: a base for late changes
===============================

Run 15 rebuilds the 136 MHz base on the frozen RTL and outline with three
changes that a block needs once a chip top integrates it: pins from a fixed
plan, SRAM pin access that survives a later routing session, and spare
cells. It then runs the timing ECO rounds, a metal-only change on spare
cells, and the sign-off of each. The base was built with ``make gds`` from
an empty build folder on main's working tree at 8 threads, from 2026-12-26
19:51 to 23:08 UTC (global placement and the stages after it ran again
after the first-pass change below). It is not a ``make signoff`` from a
clean checkout.

Pin plan
--------

Up to release 1.1 the floorplan and global placement both ran the pin
placer, which follows the netlist, so release 1.1's pins sit elsewhere along
their edges than release 1.0's. ``scripts/pin_plan.py`` now writes
``constraints/pins.tsv`` from release 1.1's abstract (186 signal pins, one
shape each) and the floorplan creates the pins from it. The abstract built in
this run is byte-equal to release 1.1's, and ``make check-pins``
(``scripts/compare_pins.py`` against release 1.1's abstract) reads
``PASS: 188 pins and 264 shapes``. Against release 1.0's abstract it fails
with 137 of 188 pins moved.

Global placement first ran its scan-order pass with the ports, since they no
longer move. Timing-driven placement then left 444 endpoints at up to
-2.2 ns after resizing, against 3 in release 1.1. With the first pass
skipping the ports as before, both passes start where release 1.1's started,
and the placement equals release 1.1's (HPWL 4,157,143,712 and timing-driven
slack +0.028 ns in both) until the spare cells go in.

SRAM pin access
---------------

Every closing stage and ECO round up to release 1.1 removed the wires of all
1,808 nets at SRAM pins, because detailed routing in a later session had
stopped with ``DRT-1231`` on SRAM pins of nets that the stage had not
touched (run 08: ``chirp_buffer.g_bank[0]`` ``B_BM[5]`` and ``A_DIN[1]``,
then ``g_bank[1]/A_CLK``). All three pins are on the bottom macro row
(banks 0 and 1, placed at y = 770.28 um). The global router draws a gcell
row every 7.2 um from y = 0, and the row at 770.40 um runs through every
south-edge pin of that macro row (770.28 to 770.54 um), 10 nm below the pins'
access points. The router's workers end on gcell rows, and the error always
came in the third iteration, whose workers end on that row. The routed
databases of release 1.1 hold SRAM pin wires cut exactly at 770.40 um on
banks 0 and 1 only (117 and 127 pins in the antenna stage), and on the other
four rows the pins lie inside one gcell. Pin access itself is the same in
every session (1,495 access points, none missing on a macro pin). An attempt
to force the error on a copy of release 1.1's database, with nets near bank
0 rerouted and shorts forced, did not reproduce it, so the cause rests on
this geometry and on the run below, not on a reproduction.

The tracks stay as they are, since the pins and cells sit on them, and the
SRAM pins step at 0.51 um, so no macro shift puts them on the 0.48 um Metal2
tracks. ``clear_gcell_rows`` (``flow/reroute.tcl``) moves the gcell rows
before every detailed route, which global routing resets, to the offset that
keeps the SRAM pins furthest from a row: 5.89 um, with every SRAM pin at
least 1.19 um from a row. The closing stage and the rounds no longer redraw
SRAM nets whose pins did not change (``redraw_macro_nets`` in
``flow/eco.tcl``). In this run the closing stage routed to no violation in
its fourth iteration, with no ``DRT-1231``, and took 816 s against 2,336 s
in release 1.1.

SRAM nets redrawn without a changed pin come from each stage's own list
(``reports/*_redrawn.tsv``), and the wiring compare from
``scripts/redrawn_nets.py`` on the stage's start, placed and final
databases.

.. list-table::
   :header-rows: 1

   * - stage
     - SRAM nets redrawn, pins unchanged, release 1.1
     - same, run 15
     - nets wired otherwise at the end, pins unchanged (of them at SRAM pins), release 1.1
     - same, run 15
   * - closing stage
     - 1,536
     - 0
     - 1,402 (1,318)
     - 6 (1)
   * - round 1
     - 1,535
     - 0
     - 1,053 (913)
     - 130 (2)
   * - round 2
     - 1,534
     - 0
     - 891 (857)
     - 10 (0)

The sign-off's frozen check on release 1.1's round 2 counted 1,212 nets
rerouted over both rounds. Run 15's revision was not signed off, so that
figure is open for it. The router still moves some neighbours of the nets
that it redraws on its own (130 in round 1 and 10 in round 2), but almost
none at the SRAMs (2 and 0).

Spare cells
-----------

``flow/spares.tcl`` places 49 clusters after global placement, 43 by cell
density and two beside each of the rotator, the boundary processor and the
register port: 735 spare cells and 196 tie cells, 11,113 um2, about 1% of the
64,892 logic cells. The set and the rule are in the specification
(Floorplan, Spare cells). The spare flops are clocked through the tree and
stitched inside the chains, and the floorplan check at global placement read
8 chains, none ending on a spare flop. The sign-off's structure,
equivalence, LVS and electrical checks pass with the spares in the netlist.
The utilization check reads 51.59% after routing (931 spare and tie cells,
11,113 um2, counted), and 52.2% with the ECO's 2% of cell area added, within
the specification's 53%.

Base
----

.. list-table::
   :header-rows: 1

   * - figure (flow timing, one session a mode and corner)
     - release 1.1
     - run 15
   * - setup at 7.353 ns, slow corner
     - +0.188 ns
     - +0.179 ns
   * - hold, fast corner
     - +0.027 ns
     - +0.031 ns
   * - setup at 7.042 ns, slow corner
     - -0.123 ns, 28 endpoints
     - -0.132 ns, 29 endpoints
   * - detailed route, route repair, closing stage
     - 3,885 s, 1,977 s, 2,336 s
     - 4,429 s, 2,570 s, 816 s

ECO rounds
----------

Round 1 on run 15's base crashed in its first size-up in the global router's
callback (``grt::GlobalRouter::addDirtyNet``, signal 11), as listed for
release 1.1, although repair_design had run first: it found nothing to
repair, while in release 1.1's rounds it had inserted buffers. The same
repairs on a copy of the round's start, run by hand, crashed again, and with
``global_route -start_incremental`` ahead of them they finished. The round
now starts the router's incremental state before its repairs and still
routes every net globally afterwards.

Round 1 then resized 44 cells and added 20 antenna diodes (2,154 s, against
2,595 s in release 1.1), and its extraction leaves no endpoint failing at
7.042 ns, with hold at +0.050 ns (the start of round 2's log, flow timing).
Round 2 resized 14 cells and added 10 instances, 5 buffers on one net, 1
hold buffer and 4 antenna diodes (1,832 s, against 1,869 s in
release 1.1). The flow's own timing at 7.042 ns, one session a mode and
corner, reads +0.016 ns after round 1 and +0.122 ns after round 2 at the
slow corner, hold +0.031 ns at the fast corner after each. ``make
eco-budget``: 87 of 74,862 instances touched (0.12%: 57 resized, 30 added),
+459.0 um2 of cell area (0.03%). The revision's views were being built and
its sign-off was not run when this record was written.

Metal-only change
-----------------

``make metal`` (``eco/metal/change.tcl``) ran on a copy of run 15's base in
458 s at 4 threads. It takes only spare cells and cells already placed, and
routes only the changed nets, on Metal1 to Metal3, in a scratch session that
holds every other net's wiring as special wires.

.. list-table::
   :header-rows: 1

   * - item
     - what the change did
   * - gate rebuilt from spares
     - ``_127248_`` (sg13g2_or2_1, output slack 1.832 ns) from
       ``spare_05_nor2_0`` and ``spare_05_inv_1``, 10.5 um away; the original
       gate stays in place with its output open
   * - spare buffer on a long net
     - ``qrd.u_rotator.read_pointer`` (170.9 um) on the path to
       ``qrd.u_rotator.op_b[2][16]_reg/D``: ``spare_42_buf8_0`` takes 6 of its
       7 loads
   * - nets rerouted
     - 8: ``_042150_``, ``_042190_``, ``_042192_``,
       ``qrd.u_rotator.read_pointer``, ``spare_05_lo_0``,
       ``spare_05_nor2_0_Y``, ``spare_42_buf8_0_X``, ``spare_42_lo_2``
   * - masks changed
     - Metal1 (via landings), Via1, Metal2, Via2, Metal3; Via3 to TopMetal2
       held
   * - antenna diodes used
     - none needed
   * - setup at 7.353 ns, slow corner
     - +0.179 ns before and after; the split path +0.295 ns to +0.305 ns
   * - hold
     - +0.044 ns before and after (the change's own session, both corners
       loaded)

The first run on the real base stopped with one Metal2 spacing marker
against a held net (``_042194_``). The detailed router extends each special
rectangle by half its width past its ends, so held wires read 0.1 um longer
than drawn; the held shapes are now stored shortened by that much, and the
change checks the router's DRC around every rerouted net and stops on any
marker.

Sign-off
--------

``signoff run signoff/stap.toml -j 5 --record`` on run 15's base (23:12 to
00:44 UTC) ended in ``SIGNOFF PASS stap: 30 passed; not applicable: frozen,
levels, faults, record`` (``15-signoff-base.txt``): setup +0.179 ns at
7.353 ns, hold +0.031 ns, power 62.77 mW, drc 3 of 3 in 5,487 s, lvs 11 of
11, with the base's views in ``views/base`` rebuilt 4 of 4. The figures it
wrote to ``runs/signoff.csv`` were not kept, since that file holds a
release's record, which this run is not.

``signoff run signoff/stap_metal.toml -j 4`` on the metal-only change started
at 00:09 UTC. At 00:53 it had passed 25 checks, frozen 14 of 14 among them
(base layers, clock tree, ports, pins, pin order, outline and the eight held
layers), equiv, rtl, lvs, slack and routing, with ir, gatesim, mutants and
drc still running (``15-signoff-metal.txt``). It is a proof of the
procedure, not a revision for hand-off.

``routed.png`` is run 15's routed base (``make image``).

Own checks on the base (``15-own-checks.txt``): scan shift 8 of 8 chains
(9,881 flops, the 49 spare flops among them, longest 1,398), clock insertion
2.390 ns at most (func, slow corner; trunk 1.110 ns against its level budget
of 1.10 ns), utilization 51.59%, four-state 0 unknowns, TopMetal2 0 shapes,
pins equal to release 1.1's, idle power 1.465 mW, 1.8% of 81.10 mW at full
load.

Not done in this run
--------------------

- ``make signoff`` from a clean checkout with an empty build folder, which
  release 1.2 needs, and with it the record in ``runs/signoff.csv``.
- The revision's views and its sign-off at 7.042 ns, and the own checks on round 2.
- The end of the metal-only change's sign-off.
