Run 09: first timing ECO round for 142 MHz (not routed)
========================================================

The round (``make eco``, ``eco/round.tcl`` of commit e2940cf, 6 threads)
starts from run 08's signed-off database and its extracted parasitics, with
clk at 7.042 ns. It did not reach a routed database, so it has no sign-off,
views or change list, and the revision is not built.

Endpoints and changes
---------------------

Before the round, on run 08's extraction at the slow corner, 13 endpoints
failed at 7.042 ns (WNS -0.230 ns, TNS -1.453 ns), led by
``chirp_control.marked_count[4]_reg/D`` from ``input_front.port_bin[2]_reg``,
``chirp_gate.gate/GATE`` from ``snapshot.valid_delay[1]_reg`` and the
boundary processor's ``product[0][35]``. Hold at the fast corner was
+0.016 ns.

The round's sizing (setup margin 0.05 ns, no buffering) resized 14 cells,
all up by one drive (nine nor, nand and nor3 gates, four buffers and
``input_front.port_bin[2]_reg``), swapped pins on 7, and reached +0.057 ns
on its estimates. repair_design, which runs first, added one buffer
(``fanout29415``, on the write-data net of the chirp buffer's replicas). With
hold repaired below 0.01 ns no hold buffer was added, so the round touched
15 of about 73,700 instances and added well under 0.1% of cell area, within
the budget of 5% and 2%. Those counts come from comparing the round's placed
database with the base, since the round stopped before its own change list.

What failed
-----------

.. list-table::
   :header-rows: 1

   * - try
     - result
   * - repair_timing alone, as first written
     - signal 11 in ``grt::GlobalRouter::addDirtyNet`` on the first size-up
   * - repair_design first (kept), hold margin 0.05 ns (8 hold buffers)
     - detailed routing stopped: ``[ERROR DRT-1231] Pin
       chirp_buffer.g_bank\[0\].memory.memory/B_BM[5] does not have access point``
   * - hold margin 0.01 ns (no hold buffer), 6 threads
     - the same DRT-1231, after 305 and 35 violations
   * - the same placed database at 7 and at 8 threads
     - the same DRT-1231
   * - the repair_design buffer moved beside its driver, 142 um west of
       that SRAM, 8 threads
     - the same DRT-1231, after 300 and 37 violations
   * - the 147 nets at that SRAM's pins routed afresh
     - ``[ERROR DRT-0206] checkConnectivity error``
   * - ``detailed_route -no_pin_access``
     - assertion in the router's pin access table, abort

Run 08's first repair try stopped with DRT-1231 on A_DIN[1] of the same
SRAM. Its pins lie on the macro's south edge, on Metal2, 0.26 um wide. The
sizing crash does not occur once repair_design has buffered that write-data
net. It comes back if that buffer is removed again before sizing, if every
net is held while repair_design runs, and if repair_design is skipped with
the driver and loads of that net held. Neither cause is known.

Not done
--------

The round's routing, fill, extraction, GDS, timing at both corners, views,
change list and sign-off were not reached. Moving the one new buffer away
from that SRAM did not help, so the router stops there whatever the round
changes nearby. A next try has to find why the router loses that pin's
access points on a routed database (for example by routing that SRAM's
south-edge nets on their own in a small test) before the round can be
routed.
