Verification
============

The top-level testbench ``stap_tb`` (``tb/stap_tb.sv``) drives ``stap_top``
through its ports alone and judges it against the specification. Each run
plays one case of vectors from the reference model, described in
:doc:`vectors`, compares every output with the model in order, and adds the
checks that the model cannot make: handshake rules, resets placed inside
register accesses, the throughput and the cancellation depth. It is built by
Verilator (``--binary --timing``) and run by ``signoff run`` (groups design
and bench), one run per ``+test=NAME`` entry of the bench in ``design.json``.
A run passes when its last line is ``BENCH PASS``.

Clocks and resets
-----------------

clk toggles at half the period given by ``+period_ns``, so the same runs serve
the 136 MHz base and the 142 MHz revision. cfg_clk has a period of 20 ns and
starts after a phase of 1.7183 ns plus 0.2071 ns for each step of the seed
modulo 97, so the two clocks drift through every relative phase during a run.
The seed is ``+seed=N``, or a hash of the run name when it is not given, and
``+cases=FOLDER`` reads the vectors from another folder than ``tests/cases``.
``+then=NAME`` plays a second case in the same run once the first one and its
own checks are done. That case must start with RESET, which puts the block and
the testbench back in their state after reset. Both
resets are asserted from time zero, held for 12 clk and 6 cfg_clk cycles and
released. Nothing is judged before that release.

Source and sink
---------------

The source offers each SAMPLE of the stimulus until it is accepted. In a
sustained run it offers a sample in every cycle and out_ready stays high.
This is required wherever the stimulus reads the STATUS busy bits or
STATUS.LATE, because the model bounds those bits by the sustained timing. The
random source drops in_valid in a share of cycles and drives random data and
tags while in_valid is low. In the backpressure run and in the second part of
reset_min it also offers a random sample with in_valid high while in_ready is
low. In the backpressure run out_ready alternates between stretches at 90% and
at 15%.

Register accesses follow the four-phase handshake on cfg_clk, with requests
raised on the falling edge. Once cfg_req has fallen, cfg_addr, cfg_wdata and
cfg_we take random values. WRITE, DRAIN, IDLE and RESET wait until the source
has stopped. In the workload run a READ is carried out while the samples go
on, so that the stream is not interrupted. Before a bin 0 channel 0 is
offered, every pending read must be finished, because a chirp start changes
CHIRP_COUNT, the weights and CTRL.FRAME_START.

Checks
------

These checks run in every run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - rule
   * - outputs
     - every output matches the next expected output (bin, last, data); an
       output with none expected fails; at a RESET of the stimulus, the
       outputs before its marker that have not left are dropped
   * - all outputs arrive
     - at END every expected output has left, and 200 more cycles pass
       without one
   * - in_ready
     - low in the cycle after a transfer, while rst_n is asserted and at the
       first two clk edges after its release
   * - out_valid
     - low while rst_n is asserted
   * - output stall
     - out_valid, out_data, out_bin and out_last unchanged after a cycle
       with out_valid high and out_ready low
   * - cfg_ack
     - rises only while cfg_req is high, falls only after cfg_req has
       fallen, is low while cfg_rst_n is asserted, and does not rise once the
       clk domain has been in reset for more than three cfg_clk edges
   * - access time
     - at most 8 cfg_clk cycles plus 6 clk cycles from cfg_req to cfg_ack,
       for accesses started 500 ns or more after any reset
   * - write data
     - cfg_rdata is 0 with the acknowledge of a write
   * - unknown values
     - in_ready, out_valid and cfg_ack are never unknown after the first
       reset, nor out_data, out_bin and out_last with out_valid, nor
       cfg_rdata with cfg_ack
   * - after rst_n
     - the first access after each release reads CTRL as 0x00000002 (ENABLE
       cleared, a frame start armed), and the next reads ID
   * - STATUS at the end
     - TAG_ERR is set exactly when a tag differed inside a chirp since the
       last reset or W1C clear, and CHIRP_COUNT equals the chirps started
       since the last reset
   * - watchdog
     - 10,000 clk cycles without an accept, an output or an acknowledge,
       or a run over 150,000 cycles, fails

The testbench tracks the accepted samples as the front end must see them: a
chirp starts at every bin 0 channel 0, a bin is complete at its channel 3, and
a wrong tag inside a chirp ends the chirp. This gives the number of outputs
that a DRAIN waits for, the chirp of each output, the expected STATUS bits,
and the expected outputs where no model runs.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - run
     - review case
     - content
   * - workload
     - E1, throughput
     - sustained source, eight chirps back to back, 3,000 idle cycles, two
       chirps. Prints ``FIGURE chirp_cycles N``: the cycles from the first
       accepted sample of the first chirp to that of the last chirp in a row
       of at least four with no source pause between, divided by the number
       of chirps between. N must be 4,096, and at least one chirp must
       follow an IDLE of 3,000 cycles or more.
   * - backpressure
     - normal traffic
     - six chirps with in_valid dropped in 30% of cycles, blocked offers
       changed at random, and out_ready in random stretches
   * - tagerr
     - E2, S2
     - sustained source; the case starts with RESET and cuts the first chirp
       at bin 300 by a tag error
   * - late
     - E3, S2, S3
     - sustained source, so that the cut chirp 2 ends while the array drains
       and chirp 3 reads STATUS.LATE as 1. The run fails unless the stimulus
       checks LATE = 1 at least once.
   * - frame
     - S1
     - sustained source; FRAME_START in the middle of chirp 2 while the array
       drains, and a FORGET change before a set of zero snapshots
   * - depth
     - O2
     - sustained source. For every complete chirp from chirp 4 of the frame
       on, the output power over the chirp must be 30 dB or more below the
       power of the accepted channel 0 samples of its complete bins. This is
       judged from the port values alone, and each chirp's depth is printed.
   * - o1
     - O1
     - sustained source; x = 0.5 + j0.5 on every channel and R parts
       saturated at both ends
   * - deadchan
     - E4, rounding ties
     - sustained source; channel 3 zero with DIAG_LOAD 0, then the ties case
       (``+then=ties``), whose four training sets each meet an exact tie in
       back-substitution that changes the weights when the half is rounded
       down. The WEIGHT reads of chirps 3 to 6 and every output of those
       chirps are compared bit for bit with the model.
   * - reset_clk
     - rst_n alone
     - sustained source; rst_n for 10 cycles at bin 200 of chirp 3, then the
       accesses after rst_n in the first cfg_clk cycle after the release
   * - reset_cfg
     - E5, cfg_rst_n alone
     - random source. In parallel with the traffic, cfg_rst_n is asserted
       for its minimum of 4 cfg_clk cycles at each clk cycle of a DIAG_LOAD
       write, from cfg_req rising to past the fall of cfg_ack, at a random
       point inside the cycle. The requester then drops cfg_req and changes
       cfg_addr to 0x0C and cfg_wdata to a third value. The first access
       after the release reads DIAG_LOAD, which must hold exactly the old or
       the new value, and 0x0C must read 0. The old value is then written
       back. 32 more steps are placed in the clk cycles around the first
       offset that gave the new value. A step is deferred while CTRL reads a
       frame start armed, since DIAG_LOAD is copied at that frame start.
   * - reset_min
     - resets at minimum length
     - sustained source; the stimulus RESET (4 cycles, bin 100 of chirp 3)
       is applied together with cfg_rst_n for 4 cfg_clk cycles. After the
       case, rst_n is pulsed and the block carries on with random traffic of
       short chirps, random tag errors, random gaps and out_ready at 80%.
       With TRAIN_MASK at its reset value no set is ever stored, so every
       output equals the channel 0 sample of its bin, which the testbench
       predicts. Minimum-length rst_n (4 clk cycles), cfg_rst_n (4 cfg_clk
       cycles) and both together are each asserted at every clk cycle of a
       DIAG_LOAD write in mid-traffic. DIAG_LOAD must then read 0x0080 or the
       written value, 0x0C must read 0, and CTRL must read 0x00000002 after
       rst_n.
   * - regs
     - register map
     - sustained source; reset values, read-back of RW fields, every
       TRAIN_MASK word read back after each write to any of them (all ones,
       alternating, walking one, all zeros), writes to read-only and
       unmapped addresses, W1C, clamped FORGET read back as written, and
       STATUS.TRAIN_OVF. After the case, rst_n is pulsed and a W1C write of
       TAG_ERR meets a tag error at each clk cycle of the write, twice.

The W1C race in regs follows from the register port's structure. The clk
domain carries out a write in one cycle, and its acknowledge then passes a
two-flop synchronizer and the cfg_ack register, so the write lands at least
two cfg_clk periods (40 ns) before cfg_ack rises. Each step starts a chirp
with bin 0 channel 0, raises the write and offers a wrong tag a given number
of clk cycles after cfg_req rises. A tag error accepted 40 ns or less before
the rise of cfg_ack, or later, must leave STATUS.TAG_ERR set. Earlier ones may
be cleared, and the run prints at which cycles they were.

The assertion of the 14-cycle return in ``stap_boundary`` (B4) is active in
every run. The number of clk cycles swept by reset_cfg and reset_min is
the duration of a register access measured at the start of the run, in clk
cycles rounded to the nearest, plus three. At 136 MHz that is 26 cycles for reset_cfg and 29 for reset_min.

Results
-------

The last run of the design, bench and mutants groups, on the RTL at 7.353 ns,
gave the following. The 12 runs took 3.5 s of simulation in total, and 22 s
with the build.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - figures
   * - workload
     - pass
     - chirp_cycles 4096 (chirps 0 to 7); 2 chirps after 3,000 idle cycles
   * - backpressure
     - pass
     -
   * - tagerr
     - pass
     -
   * - late
     - pass
     - STATUS.LATE read as 1 once
   * - frame
     - pass
     -
   * - depth
     - pass
     - 38.11 to 38.93 dB in chirps 4 to 9
   * - o1
     - pass
     -
   * - deadchan
     - pass
     -
   * - reset_clk
     - pass
     -
   * - reset_cfg
     - pass
     - old value for cfg_rst_n at clk cycles 0 to 4 of the write, new value
       from cycle 5
   * - reset_min
     - pass
     - 29 offsets for each of the three kinds of reset
   * - regs
     - pass
     - W1C race: TAG_ERR cleared for a tag error at clk cycles 0 to 4 of
       the write, kept from cycle 5, over cycles 0 to 25

Seeds 2 to 5 gave the same results in every run, and every run also passes at
7.042 ns. In the sign-off of run 05 every run also passed on the synthesized
netlist and on the final netlist written from the routed database, from
three random start states and from all ones (gatesim, 24 of 24), and
coverage on RTL reached 99.9% of lines and 99.5% of branches.

The mutants check caught 26 of the 30 mutants drawn over all modules and 20
of the 20 drawn in control logic. Two more in control logic were proved to
change no output, and one in the whole draw, which holds a clock gate's test
pin at 0, was set aside by the check's rule and drawn again. The four
survivors change nothing at the ports, so no test of the testbench can catch
them.

One holds the read-valid qualifier of one element's registered read select in
the R store at 1. The rotator takes the R store's read data only in the
pipeline stage of a valid issue, and the select for that stage is always
decoded with the qualifier high, so the selects that the survivor adds for
invalid issues are never used.

One holds the weight gate's enable pin high, in place of the reset term that
is ORed in after ``weight_open``. In the cycles in which the clock gating
table of :doc:`specification` (Clocks, gating and reset) closes that gate, the
weight unit is idle. Its state machine is back in its idle state before
STATUS.WEIGHT_BUSY falls, and its other registers have an enable that is then
low or are read only under a valid bit that is then clear. Only the idle power
changes, and no port shows it.

One holds ``busy && !set_done`` at 1 in the array's ``busy_next``, which is
then high in every cycle but the last one of a reload. ``busy_next`` is read
only by the enable registers of the chirp, array and weight gates, so those
three gates open in nearly every cycle, while ``busy`` itself, and with it
STATUS.ARRAY_BUSY, is unchanged. In the cycles in which the gating table
closes them, the three groups are idle. Their valid bits are clear, the
array's schedule and square root have stopped, and their data registers are
read only under a valid bit. The extra clock edges therefore change no
register that an output or a register read depends on.

One holds ``!frame_armed`` at 1 in ``set_start_next``, so a set also starts in
the cycle of a frame start when the chirp before it was complete, stored
training snapshots and left the array idle. The frame run reaches this case
once. The frame start has priority in the array. The schedule is stopped
rather than started, and ``busy`` follows the reload. Only the set's own copies
of FORGET, SCALE and the training half, and the square root of lambda, change.
The next set start loads them again before any operation reads them, so no
output changes.

With each survivor built into a second copy of the design beside the original,
all twelve runs at seeds 1 to 3, from start states of zeros, ones and random
values, gave the same value on every output at every edge of clk and cfg_clk
(12.0 million comparisons for each survivor). The check's proof that a mutant
changes no output does not finish on this design within its time limit, so all
four stay survivors.

``make survivors`` proves the first two survivors equal to the original
design on every output in every cycle after reset, for every input sequence,
by unbounded proofs on single units with SymbiYosys (k-induction with Z3, or
ABC's PDR), joined by an argument over cycles that is written out beside the
proofs (``tests/formal``). For the R store, the read data of the mutant
equals the original's in every cycle that follows a read by two cycles, and
the rotator's outputs do not depend on the read data in any other cycle. For
the weight gate, a proof on the top level with seven units cut out shows that
``weight_open`` is high whenever frame_start, swap, set_done or
STATUS.WEIGHT_BUSY is, and two weight units behind the project's clock gate,
one with that enable and one held open, give the same outputs, given that the
array's set_done pulses are at least 80 cycles apart and that the weight unit
is idle whenever STATUS.WEIGHT_BUSY is low, which are proved on their own.
Each proof has a negative run on a broken copy that must fail, and does.

The fourth survivor, the set start in a frame start, is proved in the same
way by three unit proofs. The chirp control's outputs are equal apart from
the added set start, which comes only in a frame start cycle. Two copies of
the array, one with the added set start, give equal outputs except the
training half, which is equal whenever the training buffer is read. Two
training buffers with their macros cut give equal macro accesses, and equal
read data three cycles after their half selects agree. The argument that
joins them needs the chirp gate to give an edge in each of the three cycles
after a set start that no reset follows. That step rests on reasoning, since
a run on the top level did not finish within 20 minutes, and it is the
boundary of this proof. For the third survivor, two pieces are proved. The array's outputs other
than ``busy_next`` are unchanged and ``busy_next`` is high whenever the
original's is, so each gate of the mutant opens in every cycle in which the
original's opens. The weight unit behind a gate with any extra edges gives
the outputs of one behind the original gate. The same proof for the array and
for the chirp group is not done, so the third survivor rests on the
reasoning and the simulation above.

Three of the rules are also written as assertions in the RTL. The R store
asserts that no read select is set in a cycle that follows no read, the top
level asserts in every cycle out of reset that each gate's enable register is
high in exactly the cycles of the gating table, and the array asserts that a
set never starts together with a frame start. Each fails when its survivor is
built into the RTL with the assertions kept, and they hold in every run on the
RTL. The mutants check draws and simulates its mutants without the RTL's
assertions, so they do not count there. The survivor on the weight gate's pin
is not caught by any assertion, because the gate assertions check the enable
registers and the reset term is ORed in after them. The four stay listed as
weaknesses of the testbench.

Each kind of check was seen to fail on a deliberately broken stand-in for
``stap_top``: in_ready high after a transfer, one output bit flipped, output
data changed while stalled, cfg_ack dropped with cfg_req still high, the held
access copy cleared by cfg_rst_n (caught by the reset_cfg sweep as DIAG_LOAD
reading 0), a chirp of 6,144 cycles (chirp_cycles check), and outputs equal
to the reference channel (depth check, 0 dB). The TRAIN_MASK read-back in
regs fails when one bit of TRAIN_MASK7 inverts on writes to the other words.
The W1C race fails when the register port drops its internal request without
waiting for the synchronized acknowledge, since the clk domain then carries
out the write again shortly before cfg_ack rises.

The ties case fails on four copies of the RTL whose weight unit rounds one
kind of half down: the real part of acc (a rounding term of 2047 in place of
2048), its imaginary part, and the real or the imaginary part of the
weight's own rounding. The WEIGHT reads and the outputs catch the two acc
copies in chirps 3 and 4, where the sets with their ties are applied, and
both copies of the weight's rounding in chirp 5, whose set meets a tie in
each part.

Known weaknesses
----------------

In run 05 the sign-off's rtl check did not prove the final netlist equal to
the RTL: 34 registers differed, 781 had no partner and 634 stayed
undecided. The causes were synthesis folding sign-bit copies and equal bits
into one flop, the FSM pass recoding the weight unit's state, and
two-dimensional arrays that synthesis took for memories and renumbered.
Synthesis now keeps every flop and the RTL encoding, and those arrays are
registers of their own generate blocks. In run 07 every register has its
partner and none differs. 733 of the 32,622 compare points, the
multipliers' partial products, are not proved and rest on the check's
random runs of 20,000 cycles, which found no difference.

The insertion check's derated limit has not been seen to fail on its own.
Copies of the final database with the clk input buffer, and the buffers that
it drives, replaced by sg13g2_buf_1 to sg13g2_buf_4 reached at most 2.773 ns
with derates (2.641 ns without), because the latest sink lies behind the
root clock gate, so they pass both ways. The failure on a database without a
tree is the check's only negative run.

The other cases meet an exact tie in back-substitution only by chance, about
once in 4,000 row parts, so the roundings there are guarded by the ties case
alone. Coverage and mutants are measured on RTL only.

Checks on the layout
--------------------

Short scripts of the project cover what the sign-off command does not
measure. ``make -k checks`` runs them on ``build/flow/6_final.odb`` and the
GDS and views beside it (``check-antenna`` runs on its own), and each was
seen to fail on a bad input made for it.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - bad input that made it fail
   * - check-scan
     - a netlist written from the database, simulated in Verilator with
       cells from the Liberty, shifts a random pattern through every chain
       (length traced back from scan_out) and compares it at scan_out
     - one flop's scan input cut: 429 of 942 bits of chain 3 wrong
   * - check-insertion
     - clock arrival at every register and SRAM clock pin with the
       sign-off's derates, modes func and shift, slow, typical and fast
       corners, by level (root, trunk, local); fails over 3.0 ns or where no
       tree is built. The arrivals without derates are reported beside, for
       the chip top's balancing
     - the placed database (ideal clocks): no clock tree is built. No input
       that passes without derates and fails with them was made (listed
       under Known weaknesses)
   * - check-four-state
     - Icarus on the synthesized netlist with the kit's cell models, both
       resets at their minimum length, a register write and read and 16
       samples; no X or Z on in_ready, out_valid, out_last, cfg_ack, nor on
       data while valid
     - the output FIFO count's resets removed: 6,718 unknowns
   * - check-utilization
     - cells without fill and macros over the core, against 53%
     - buffers and inverters swapped to their _16 versions: 56.6%
   * - check-idle-power
     - standard-cell power at the typical corner of a 1,000-cycle idle and a
       1,000-cycle busy window of the workload stimulus, replayed into the
       netlist with clk at the database's period (7.042 ns on the last ECO
       round); idle at most 15% of busy. Each window's clk period is read
       from its trace and must equal the constraints' period
     - all 166 clock gates forced open: 98.7%. Windows traced at 7.353 ns
       against constraints at 7.042 ns: stopped before any power figure
   * - check-topmetal2
     - no shape on TopMetal2 in the GDS, the layer number read from the
       kit's layer file
     - a GDS with one TopMetal2 box, and a missing file
   * - check-models
     - each corner's timing model from the views step against that corner's
       chip-top constraints file, in OpenSTA with a netlist that holds only
       the block, every port tied to a pin of the same name, and propagated
       clocks, as the integration notes tell the chip top; worst setup and
       hold slack must not be negative, and a missing file, path or slack
       stops it
     - the same files timed with ideal clocks, which leaves out the models'
       clock tree paths: base, slow corner, setup -0.245 ns at out_ready and
       hold -0.352 ns at cfg_ack; hold misses at cfg_ack at the typical and
       fast corners too
   * - check-antenna
     - the kit's antenna deck on the GDS, macros included, in a copy made
       at run time in which a driver or diode protects a gate only from the
       metal that joins it. A cumulative metal ratio over 200 fails, except
       that one up to 220 stands and is listed, and a via ratio over 20 or
       any other item fails. ``make signoff`` runs it on the base, revision
       and metal-only GDS
     - one gate of 0.065 um2 joined to a Metal2 plate of 10 x 10 um without
       a diode (``tests/antenna/gate_plate.py``): ratio 1540.9, fails; with
       a 3.673 um plate, ratio 210.0, stands; with a diode, passes

The four-state run uses the synthesized netlist because Icarus does not
elaborate the RTL's constant functions and assignment patterns. The power
windows replay the workload stimulus into the netlist rather than the
testbench itself, because Verilator 5.046 stops with an internal error when
the testbench is traced; register reads are left out of them. On a routed database the power check
extracts parasitics itself (the flow platform's rules, nominal corner), and
before routing it uses placement estimates.
