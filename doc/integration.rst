Integration notes
=================

These notes give the chip top what it needs to place, feed and time the
block. Figures come from the routed database of the run named with each
one, and a figure that rests on an estimate says so.

Outline and pins
----------------

The die is 2,642.40 x 1,780.38 um, fixed at RTL freeze. The core is
2,602.08 x 1,735.02 um, placed 20.16 um in from the west and east edges and
22.68 um (six rows) in from the south and north edges. Runs 01 to 05 used the earlier 2,610 x 1,755 um die, and
their figures below are from it.
Samples enter on the west edge and leave on the east. The register port,
both clocks, both resets, the scan pins and test_mode are on the south edge,
with clk at its middle. Signal pins are on Metal2 (south edge) and Metal3
(west and east edges).

Supply
------

The block's supply pins are its TopMetal1 stripes and ring. The stripes are
4 um wide and run north-south, each net every 75.6 um and the two nets
37.8 um apart. The block draws nothing on TopMetal2, which is left to the
chip top.

The chip top is expected to run TopMetal2 straps east-west across the block,
each supply every 150 um, with VDD straps 37.5 um and VSS straps 112.5 um
above the die's south edge and every 150 um from there. The block's static
IR drop is measured with the supply fed only where those straps cross the
TopMetal1 pins of their net (``signoff/stap.sources.toml``, written by
``make ir-sources`` from a database of the frozen outline). Fed so, the
block's static drop in run 05 was 0.08% on VDD
(1.0 mV) and 0.19% on VSS (2.3 mV). A chip top with another strap pitch must
measure the block again. The block's drop adds to the chip top's own.

Clocks
------

clk and cfg_clk are asynchronous. The block's clock trees start at its pins,
and the insertion delay from the clk pin to any register or macro clock pin
is at most 3.0 ns at the slow corner (0.93 to 2.75 ns at the registers in
run 07, 0.42 to 1.45 ns at the fast corner). The macro clock pins are tapped about
0.8 ns ahead of the registers around them, so the chip top must not balance
to the macro pins.

Test
----

Scan has eight chains: chains 0 to 6 on clk, chain 7 on cfg_clk. Shifting
holds scan_en, test_mode, rst_n and cfg_rst_n at 1, with both clocks at
20 ns.
