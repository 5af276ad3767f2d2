Integration notes
=================

The block is delivered in two revisions from one frozen netlist: the base,
signed off with clk at 136 MHz (7.353 ns), and the 142 MHz revision (7.042 ns),
which timing ECO rounds make from the base's routed database without a change
of function and which is signed off too. Both have the same outline, pins,
macros, power grid, clock gates and clock tree structure, so the chip top
places either one in the same slot. The databases described here are
release 1.5's (commit 7d921c6), built by run 22 from an empty build folder
and signed off by ``make signoff`` on commit 66e99a0 over it, and released
with ``signoff run --release``. Release 1.5 keeps the RTL, outline, pins and
floorplan and adds an antenna diode beside every SRAM input that no tie
cell drives and beside every gate that an SRAM output drives, because
release 1.4's GDS broke the antenna rule on SRAM address nets that the
router's check could not see. Its LEF abstracts equal release 1.4's and its
timing models are new. Release 1.4 (commit 21f9221, run 21) kept release
1.3's layout and added the chip-top constraints one file a corner and the
check of the timing models against them (Clocks and timing). Release 1.3
(commit bb99fc4, run 19) sized the clock tree's buffers to their
loads, which lowers the workload power by 16%. Release 1.2 (commit 4142f55,
run 16) rebuilt the base on the same RTL and outline for late changes: its pins come from a fixed plan and equal release 1.1's (commit
3e0aed2, run 14), it holds spare cells for changes in the metal layers only,
and later routing sessions no longer redraw the SRAM nets. Release 1.0 (run
12) holds the databases of the RTL before the registered root-gate enables,
with the same outline and pin edges.

Figures come from the routed database of the run named with each one, and a
figure that rests on an estimate says so.

Views
-----

``make views`` writes the base's views to ``build/flow/views`` and
``make views-eco`` the revision's to ``build/eco/round2/views``, each from its
final database. The LEF abstract and the three Liberty models of each revision
are kept in the repository under ``views/base`` and ``views/eco``, and the
sign-off checks that they equal the ones built from the databases. The
views of release 1.5 are those at commit 66e99a0, built in run 22. Its LEF
abstracts are byte-equal to those of releases 1.1 to 1.4, and its timing
models differ from release 1.4's, whose views were those at commit bb99fc4.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - kept in the repository
   * - layout
     - ``stap_top.gds``
     - no
   * - LEF abstract
     - ``stap_top.lef``
     - yes
   * - timing model, slow, typical and fast corners
     - ``stap_top_slow.lib``, ``stap_top_typ.lib``, ``stap_top_fast.lib``
     - yes
   * - netlist
     - ``stap_top.v``
     - no
   * - parasitics at each corner
     - ``stap_top_slow.spef``, ``stap_top_typ.spef``, ``stap_top_fast.spef``
     - no
   * - constraints for the chip top, slow, typical and fast corners
     - ``stap_top_slow.sdc``, ``stap_top_typ.sdc``, ``stap_top_fast.sdc``
     - no

Each Liberty model is written in a session of its own corner, from the
functional constraints without the input driving cell, so that the chip top's
own drivers are counted once. The slow model uses the maximum RC extraction
and the fast model the minimum, as the sign-off times them. The typical model
uses the nominal extraction. The kit's fast SRAM model is characterized at
-55 C where the cells' fast corner is at -40 C, so the fast model mixes the
two temperatures.

Outline and pins
----------------

The die is 2,642.40 x 1,780.38 um (4.704 mm2), fixed at RTL freeze. The core
is 2,602.08 x 1,735.02 um, placed 20.16 um in from the west and east edges and
22.68 um (six rows) in from the south and north edges. Samples enter on the
west edge and leave on the east. The register port, both clocks, both resets,
the scan pins and test_mode are on the south edge, with clk at its middle.
Signal pins are on Metal2 (south edge) and Metal3 (west and east edges). The
block uses the routing layers up to Metal5 and TopMetal1 for its supply.
Each pin keeps its edge and layer from release 1.0, but the pin placer follows
the netlist, so 18 of the pins and buses in the table below sit at other
positions along their edge than in release 1.0. From run 15 the pin placer
decides no position: the floorplan creates every signal pin from a plan
written from release 1.1's abstract (``constraints/pins.tsv``), so the pins
equal release 1.1's and stay there through later netlist changes. The
abstracts of both revisions of releases 1.2 and 1.3 (runs 16 and 19) are
byte-equal to release 1.1's,
so its pins equal release 1.1's, and ``make check-pins`` compares a built
abstract's pin shapes with release 1.1's. The table is from
``views/base/stap_top.lef``.

.. include:: pins.rst

Supply
------

The block's supply pins are its TopMetal1 stripes. The stripes are 4 um wide
and run north-south, each net every 75.6 um and the two nets 37.8 um apart.
The block draws nothing on TopMetal2, which is left to the chip top.

The chip top is expected to run TopMetal2 straps east-west across the block,
each supply every 150 um, with VDD straps 37.5 um and VSS straps 112.5 um
above the die's south edge and every 150 um from there. The block's static
IR drop is measured with the supply fed only where those straps cross the
TopMetal1 pins of their net (``signoff/stap.sources.toml``, written by
``make ir-sources`` from a database of the frozen outline). Fed so, the
block's static drop in run 22 (release 1.5) was 0.13% on VDD (1.58 mV) and
0.09% on VSS (1.03 mV) for the base, and 0.14% on VDD (1.65 mV) and 0.09% on
VSS (1.07 mV) for the revision (0.19% on VDD in release 1.2, run 16). A chip top
with another strap pitch must measure the block again. The block's drop adds
to the chip top's own.

Metal fill and density are left to the chip top. The block's GDS holds
filler cells in its rows and no metal fill.

Power
-----

Power is the sign-off's figure at the typical corner (1.2 V, 25 C) with the
activity of the testbench's sustained workload, one chirp of 512 bins every
4,096 cycles. Idle power is the own check's standard-cell power with the
clock running at the revision's own period and no chirp, against its own
full-load window, which is busier than the workload. For release 1.5 (run
22):

.. list-table::
   :header-rows: 1

   * - figure
     - base, 136 MHz
     - revision, 142 MHz
   * - workload power
     - 52.78 mW
     - 55.06 mW
   * - supply current at 1.2 V
     - 44.0 mA
     - 45.9 mA
   * - clock network
     - 12.66 mW
     - 13.21 mW
   * - idle standard-cell power
     - 1.207 mW, 1.8% of full load
     - 1.251 mW, 1.7% of full load
   * - clock insertion with derates, slow / typical / fast corner
     - 2.592 / 1.709 / 1.192 ns
     - 2.590 / 1.708 / 1.190 ns
   * - mean arrival at the clk port registers, slow corner
     - 2.124 ns
     - 2.125 ns

The base's workload power by group (``make power-breakdown``,
``runs/18-power-breakdown-base.txt``, which run 19's table equals):

.. list-table::
   :header-rows: 1

   * - group
     - instances
     - power (mW)
   * - registers
     - 9,881
     - 22.87
   * - clock buffers
     - 2,661
     - 12.25
   * - combinational cells
     - 48,809
     - 8.73
   * - data buffers
     - 11,109
     - 6.81
   * - SRAM macros
     - 10
     - 1.64
   * - clock gates and clock inverters
     - 637
     - 0.38

The SRAM selects follow each access, so the macros' share is small.

Release 1.2 (run 16) drew 62.77 mW (52.3 mA) on the base and 65.50 mW
(54.6 mA) on the revision, with 22.24 mW in 2,693 clock buffers
(``runs/17-power-breakdown-release-1.2-base.txt``) and idle power of 1.465 mW,
1.8% of full load. A chip top budgets the figures and the insertion of the
release whose views it takes.

Clocks and timing
-----------------

clk and cfg_clk are asynchronous. The block's clock trees start at its pins,
and the insertion delay from the clk pin to any register or macro clock pin is
at most 3.0 ns at every corner and mode with the sign-off's derates (2.592 ns
at the slow corner). The chip top balances on the figures without derates:

.. list-table::
   :header-rows: 1

   * - corner
     - latest register or macro pin (ns)
     - earliest (ns)
     - registers, mean (ns)
   * - slow
     - 2.469
     - 0.910
     - 2.124
   * - typical
     - 1.628
     - 0.612
     - 1.343
   * - fast
     - 1.135
     - 0.439
     - 0.894

The figures are the base's of release 1.5, from ``make check-insertion`` on
run 22's database (latest and earliest, without derates), and from the
views step and the sign-off's port skew check (mean), and are the same in
the func and shift modes.

The macro clock pins are tapped about 0.8 ns ahead of the registers around
them, so the chip top must not balance to the macro pins. The timing models
carry the block's clock insertion as clock tree paths on clk and cfg_clk,
which static timing applies to propagated clocks only, so the chip top times
the block with propagated clocks.

The stream ports take 45% of the clk period as input delay and 40% as output
delay, and the register port takes 10 ns each way of the 20 ns cfg_clk
period. These budgets count from the block's mean clock arrival at its
registers, which is how the sign-off times the block:

.. list-table::
   :header-rows: 1

   * - corner
     - clk, base (ns)
     - clk, revision (ns)
     - cfg_clk, base / revision (ns)
   * - slow
     - 2.124
     - 2.125
     - 1.104 / 1.103
   * - typical
     - 1.343
     - 1.344
     - 0.673 / 0.672
   * - fast
     - 0.894
     - 0.895
     - 0.428 / 0.428

The chip top must clock the port registers of both the range FFT and the
Doppler block at that arrival, or meet the timing models' arcs as they
stand.

``stap_top_slow.sdc``, ``stap_top_typ.sdc`` and ``stap_top_fast.sdc`` state
the budgets for the chip top in that mode, with propagated clocks, and each
port delay in them counts from the clock at the pin. ``make check-models``
times each revision's models against its files in that mode at each corner.
Each file is written from the functional constraints with its corner's mean arrival added to every input delay and
taken from every output delay. At the slow corner of the base, in_data
therefore takes 5.433 ns as its maximum and 2.124 ns as its minimum input
delay, and out_data 0.817 ns as its maximum and -2.124 ns as its minimum
output delay. The files also carry the port loads, the driving cell and the
asynchronous relation of the two clocks. The revision's files differ from
the base's in the clk period, from which the stream budgets follow, and in
the arrivals.

Test and resets
---------------

Scan has eight chains: chains 0 to 6 on clk, chain 7 on cfg_clk. Shifting
holds scan_en, test_mode, rst_n and cfg_rst_n at 1, with both clocks at
20 ns. test_mode opens every clock gate and takes both resets straight from
their pins. In functional operation scan_en and test_mode are held at 0. Both
resets assert asynchronously and are released through two-flop synchronizers,
so the chip top needs no reset sequencing beyond running both clocks while a
reset is released.

The 142 MHz revision
--------------------

The revision is made from the base's final database by timing ECO rounds
(``eco/round.tcl``, with each round's settings in ``eco.mk``), each of which
may only resize cells, insert or remove buffers and move cells, with the nets
that it touched routed again. The outline, pins, macros, power grid, clock
gates and clock tree structure stay as they are, and the netlist stays equal
to the frozen one. Up to release 1.1 every round also removed the wires of all nets at the
SRAM pins and drew them again, because the router otherwise stopped on an
SRAM pin without access point, so release 1.1's SRAM nets' wiring differs
from its base's. From release 1.2 (runs 15 and 16) the router's gcell rows are kept clear of the
SRAM pins, and a round redraws only the nets whose pins it changed.

Two rounds on run 22's base (release 1.5) resized 53 cells and added 14
instances, which is 67 of 76,123 instances and 384.7 um2 of cell area, and
gave no SRAM pin a new net, so they added no SRAM pin diode. Round 2 is
signed off (run 22, ``SIGNOFF PASS stap_eco: 31 passed``, and 32 passed with
``--release``): setup at 7.042 ns went from -0.246 ns on 36 endpoints (flow
timing) on the base to +0.127 ns, hold at the fast corner is +0.050 ns, and the sign-off
found the views in ``views/eco`` equal to the ones built from round 2's
database. In release 1.2 (run 16) two rounds touched 87 instances and took
setup from -0.132 ns to +0.122 ns.

The clock insertion of round 2 (``make check-insertion`` on run 22's
database) is 2.590 ns at most with derates at the slow corner, and 2.467 ns,
1.626 ns and 1.134 ns without derates at the slow, typical and fast corners,
in both modes, within 0.002 ns of the base's. Its mean arrivals are in the
table above. The outline, pins and power grid are the base's, so the pin
table, the supply pins and the strap plan above hold for the revision, and
the chip top times it with its own views and constraints
(``build/eco/round2/views``, clk at 7.042 ns).
