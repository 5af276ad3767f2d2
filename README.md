# Aracaju-STAP

Aracaju-STAP is the space-time adaptive interference canceller of the radar
processor, between the range FFT and the Doppler and CFAR block. Four receive
channels arrive as complex samples on a valid/ready stream, the previous
chirp is kept in eight two-port SRAMs, a folded QR-decomposition RLS array
trains on the range bins that the register map marks, and a multiply-accumulate
cancels the reference channel of every bin against the other seven samples
of its space-time snapshot. It is one flat block, `stap_top`, in IHP SG13G2
with ten SRAM macros, to be signed off at 136 MHz and raised to 142 MHz by
timing ECO rounds.

![routed block](runs/22-routed.png)

## Status

**Release 1.5 is commit 7d921c6.** It hands off a new layout of both
revisions on the same RTL, outline, pins and floorplan, with an antenna
diode beside every SRAM input that no tie cell drives and beside every gate
that an SRAM output drives (specification, Floorplan). The SRAM abstracts
leave out the macros' own wire and drivers, so the router's antenna check
and the sign-off's (`check_antennas`) passed SRAM address nets that break
the kit's antenna rule in the merged GDS. `make check-antenna` runs the
kit's antenna deck with a driver or diode counted only from the metal that
joins it, and finds no gate at or over the limits on the base, revision or
metal-only GDS (run 22). CI also runs the bench on the RTL built with
ROT_MULTS at 5 and 6 (`make test-rot-mults`), which fails on operand faults
of those rotator sizes that no run at the built size of 4 can see.

Run 22 (`runs/22-antenna-diodes.rst`) built every database and view from
an empty build folder on a machine that held no earlier build, stage by
stage through make on commits 7afad26 to 3cafc6b, and then ran `make
signoff SIGNOFF_JOBS=8` on a fresh clone of commit 66e99a0, which holds
the views built from those databases, over that build folder: make reused
every database, and the three sign-offs ended in `SIGNOFF PASS stap: 30
passed`, `SIGNOFF PASS stap_eco: 31 passed` and `SIGNOFF PASS stap_metal:
30 passed` with every own check and the change budget passing. The antenna
check failed there on all three GDS files because klayout saved its report
beside the input, and was run again alone on commit 7d921c6, which passes
it whole paths. `signoff run --release` on a fresh clone of commit 7d921c6
over the same build folder ended in `SIGNOFF PASS stap: 31 passed` and
`SIGNOFF PASS stap_eco: 32 passed`. `make signoff` has not been run on
commit 7d921c6 itself.

**Release 1.4 is commit 21f9221** (run 21, `runs/21-release-1.4.rst`): it
kept release 1.3's layout and added the chip top's constraints one file a
corner for a chip top with propagated clocks, and `make check-models`.
Its layout has the SRAM antenna faults above.

**Release 1.3 is commit bb99fc4** (run 19, `runs/19-release-1.3.rst`): it
sized the clock tree to its loads, which took the base's workload power
from release 1.2's 62.77 mW to 52.68 mW (-16.1%), the clock network's from
22.66 mW to 12.63 mW, and the revision's from 65.50 mW to 54.98 mW (`make
power-breakdown` sums the sign-off's power table by group, tree stage,
drive and unit). Its chip-top SDC counted port delays from the pin with
ideal clocks; release 1.4's files replace it.

The metal-only change is a proof of the procedure, not a revision for
hand-off. From commit 9046039 a routing marker on a changed net leaves out
the nearest spare cell of the change on that net and the change is chosen
again (`eco/metal/attempts.sh`, up to four attempts); in runs 19 to 22 the
second attempt routed clean inside `make signoff`.

**Release 1.2 is commit 4142f55** (run 16, `runs/16-release-1.2.rst`), with
2,643 of its 2,693 clock buffers sg13g2_buf_16; **release 1.1 is commit 3e0aed2** (run
14), with the pins placed by the pin placer and every SRAM net redrawn in
each routing session; release 1.0 (commit 73a5b58, run 12) holds the RTL
before the registered root-gate enables, with the same outline and pin edges
and other pin positions along them. Their records stay as they were written.

The RTL is complete at full size and frozen at commit 7809d0a, with the
outline fixed at RTL freeze (core 2,602.08 x 1,735.02 um, die 2,642.40 x
1,780.38 um, specification, Floorplan). The changes after the freeze are
listed in the specification's change table: those called for by a line of
run 05's sign-off were made at commit 4b126ca, and each root clock gate's
enable became a register beside its gate at commit 7f43d9d (called for by
run 04's worst path, which ended on the chirp gate's enable pin).

**The 136 MHz base is signed off** at 7.353 ns with +0.065 ns of setup
slack (run 22). Its closing stage on the routed database (`flow/close.tcl`)
found no failing endpoint at 7.353 ns in runs 18, 19 and 22 and changed 17
instances in run 22 for overloaded drivers, slew and hold; in release 1.1 it
took the base from -0.018 ns to met (runs 11 and 13). **The 142 MHz revision is
signed off**: two timing ECO rounds (`make eco`) take setup at 7.042 ns from
-0.246 ns on 36 endpoints of the base (flow timing) to +0.127 ns (sign-off, hold +0.050 ns), with
0.09% of the instances touched and 0.03% of cell area added, netlist, clock
tree, ports, pins and outline unchanged from the base.

### 136 MHz base

Figures of release 1.5 from run 22's sign-off (`runs/22-signoff-base.txt`,
`make signoff` on a fresh clone of commit 66e99a0, and
`runs/22-release-base.txt`, the release run on commit 7d921c6) and own
checks (`runs/22-make-signoff.txt`, `runs/22-antenna.txt`), unless a row
names another run.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 4,096 cycles per chirp | 4,096 (`bench_chirp_cycles`) | `signoff` bench, workload run |
| cancellation depth, one interferer | at least 30 dB | 38.11 dB or more in chirps 4 to 9, with SCALE 1 and the interferer 12 dB below full scale | `signoff` bench, run `depth` |
| bench on RTL and on both netlists | 12 runs pass | 12 of 12 on RTL, synthesized and final netlists, each netlist from four power-up states | `signoff` bench, gatesim |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20; two of the four survivors proved to change no output, a third within a stated boundary and parts of the fourth (`make survivors`) | `signoff` mutants |
| bench at the unbuilt rotator sizes | the model's results at every ROT_MULTS | 12 of 12 runs pass at ROT_MULTS 5 and at 6; with either operand fault of `tests/rot_mults` its size fails 12 of 12 | `make test-rot-mults` |
| coverage | 90% of lines and branches | 99.9% lines, 99.5% branches | `signoff` coverage |
| equivalence, final netlist against synthesis and RTL | proved | against synthesis proved; against the RTL every register matched, 729 of 32,628 compare points (partial products) rest on the check's random runs | `signoff` equiv, rtl |
| cells | about 31,000 planned; the specification's size limit of 62,000 | 58,319 logic cells in the synthesized netlist, buffers and ties aside (size check passes); 1.308 mm2 of standard cells after routing, spare cells included | `signoff` size |
| spare cells | about 1% of the logic cells, counted in utilization | 735 spare cells in 49 clusters and 196 ties, 11,113 um2 | `make check-utilization` |
| utilization, cells and macros over the core | 53%, with the ECO's 2% room | 50.17% after routing | `make check-utilization` |
| pins | equal to release 1.1's | 188 pins and 264 shapes equal | `make check-pins` |
| setup at 136 MHz, slow corner, routed | WNS >= 0 | +0.065 ns (func), +4.439 ns (shift) | `signoff` slack |
| hold, every corner and mode | WNS >= 0 | +0.042 ns (fast corner) | `signoff` slack |
| clock insertion delay, slow corner with derates | at most 3.0 ns | 2.592 ns at most (root 0.394, middle 1.251, local 0.947 at the latest sink); 2.469 ns without derates | `make check-insertion` |
| port register skew | within 0.5 ns of the mean | 0.329 ns at the slow corner | `signoff` clocks |
| clock-pin slew, typical corner | at most 150 ps | 107.7 ps | `signoff` clocks |
| slew, capacitance, fanout | Liberty's limits | met (slew 0.533 of 0.595 ns at an SRAM input, 266.9 of 300 fF, fanout 7 of 8) | `signoff` electrical |
| antenna, routed database | no net over the rules | 0 nets | `signoff` antenna |
| antenna, merged GDS with the SRAMs' metal and gates | no gate over the rule (metal 200, up to 220 may stand; vias 20) | no gate at or over a limit | `make check-antenna` |
| power, workload, typical corner | release 1.3's goal: at most 53.35 mW, 15% below release 1.2's 62.77 mW | 52.78 mW (-15.9%), 44.0 mA; clock network 12.66 mW (22.66 in release 1.2) | `signoff` power, goals; `make power-breakdown` |
| idle power | at most 15% of full load | 1.207 mW, 1.8% of 68.52 mW at full load (clk at 7.353 ns) | `make check-idle-power` |
| static IR drop | at most 3% per rail | 0.13% (1.58 mV) on VDD, fed at TopMetal2 strap crossings every 150 um for each net | `signoff` ir |
| scan shift through every chain | 8 chains pass | 8 of 8 (9,881 flops, the 49 spare flops among them, longest 1,398) | `make check-scan` |
| no unknown control output after reset | none | 0 unknowns | `make check-four-state` |
| TopMetal2 shapes | none | 0 shapes | `make check-topmetal2` |
| die area | at most 4.705 mm2 | 4.704 mm2 | `signoff` goals |
| DRC, LVS | clean | clean (drc 3 of 3 in 3,094 s with the extra rules, and in 1,044 s in the release run; LVS 11 of 11) | `signoff` drc, lvs |
| hand-off views | built, committed ones match | LEF and three Liberty models in `views/base`, byte-equal to the built ones (rebuilt 4 of 4) | `signoff` rebuilt |
| timing models against the chip top's constraints, propagated clocks | met at every corner | worst setup +0.533 ns (slow), worst hold +0.123 ns (fast) | `make check-models` |
| full sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed (lock included); with `--release`, 31 passed (record included) | run 22 |

### 142 MHz revision

Figures of release 1.5 from run 22's sign-off (`runs/22-signoff-eco.txt`,
`make signoff` on a fresh clone of commit 66e99a0, and
`runs/22-release-eco.txt`, the release run on commit 7d921c6) and own
checks (`runs/22-make-signoff.txt`, `runs/22-antenna.txt`) on ECO round 2,
unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| setup at 7.042 ns, slow corner, routed | WNS >= 0 | +0.127 ns (func), +4.438 ns (shift); -0.246 ns on 36 endpoints on the base before the rounds (flow timing) | `signoff` slack |
| hold, every corner and mode | WNS >= 0 | +0.050 ns (fast corner) | `signoff` slack |
| change budget | 5% of instances, 2% of cell area | 67 of 76,123 instances (0.09%), +384.7 um2 (0.03%) over two rounds | `make eco-budget` |
| SRAM nets redrawn without a changed pin | none | 0 in the closing stage and in each round; 276 nets rerouted over both rounds in the frozen check | rounds' logs, `signoff` frozen |
| equivalence with the frozen netlist and the RTL | proved | against the frozen netlist proved; against the RTL every register matched, 729 of 32,628 compare points rest on the check's random runs | `signoff` equiv, rtl |
| frozen logic, clock tree, ports, pins, outline | unchanged | unchanged (frozen 6 of 6) | `signoff` frozen |
| pins | equal to release 1.1's | 188 pins and 264 shapes equal | `make check-pins` |
| bench on RTL and on both netlists | 12 runs pass | 12 of 12 on RTL, on the synthesized and on round 2's netlist (clk at design.json's 7.353 ns; the simulation has no cell delays) | `signoff` bench, gatesim |
| clock insertion delay, slow corner with derates | at most 3.0 ns | 2.590 ns at most; 2.467 ns without derates | `make check-insertion` |
| port register skew | within 0.5 ns of the mean | 0.326 ns at the slow corner | `signoff` clocks |
| clock-pin slew, typical corner | at most 150 ps | 107.6 ps | `signoff` clocks |
| slew, capacitance, fanout | Liberty's limits | met (slew 0.531 of 0.595 ns at an SRAM input, 269.4 of 300 fF, fanout 7 of 8) | `signoff` electrical |
| antenna, merged GDS with the SRAMs' metal and gates | no gate over the rule | no gate at or over a limit, also on the metal-only change's GDS | `make check-antenna` |
| power, workload at 7.042 ns, typical corner | release 1.3's goal: at most 55.67 mW, 15% below release 1.2's 65.50 mW | 55.06 mW (-15.9%), 45.9 mA; clock network 13.21 mW | `signoff` power, goals; `make power-breakdown` |
| idle power, clk at 7.042 ns | at most 15% of full load | 1.251 mW, 1.7% of 71.54 mW at full load | `make check-idle-power` |
| static IR drop | at most 3% per rail | 0.14% (1.65 mV) on VDD | `signoff` ir |
| utilization, scan, TopMetal2 | as for the base | 50.18%, 8 of 8 chains, 0 TopMetal2 shapes | own checks |
| DRC, LVS | clean | clean (drc 3 of 3 in 3,241 s with the extra rules, and in 1,147 s in the release run; LVS 11 of 11) | `signoff` drc, lvs |
| hand-off views | built, committed ones match | round 2's LEF and three Liberty models in `views/eco`, byte-equal to the built ones (rebuilt 4 of 4) | `signoff` rebuilt |
| timing models against the chip top's constraints, propagated clocks | met at every corner | worst setup +0.303 ns (slow), worst hold +0.124 ns (fast) | `make check-models` |
| full sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 passed (lock included); with `--release`, 32 passed (record included) | run 22 |

The power bounds are release 1.3's goals, 15% below release 1.2's figures,
written as `[[goal]]` entries of `signoff/stap.toml` and
`signoff/stap_eco.toml` from commit 495d515; run 19 is the first run whose
sign-off judged them (goals 3 of 3 and 4 of 4).

This block has one level, so flat timing across a hierarchy does not apply.

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact reference model and its
vectors (`model/`, `tests/cases/`), the full RTL (`rtl/`, frozen, with the
listed changes), the self-checking testbench (`tb/`), constraints for the
func and shift modes (`constraints/`), the flow from synthesis to GDS
(`flow/`) with scan replacement and stitching, a scripted clock trunk,
antenna repair, and a repair stage, an antenna stage and a closing stage on
the routed database, the flow's own timing in one session a mode and
corner, the project's own checks (`scripts/`, `checks.mk`), the hand-off
views of both revisions (`views/base`, `views/eco`), the integration notes,
the timing ECO rounds (`eco/`, `eco.mk`) with their change budget script,
the proofs of mutant survivors (`tests/formal`, two in full and a third
within a stated boundary), the pin plan and its comparison
(`constraints/pins.tsv`, `scripts/pin_plan.py`, `scripts/compare_pins.py`),
the spare cells (`flow/spares.tcl`), SRAM nets kept through later routing
sessions (`clear_gcell_rows`), the metal-only change (`eco/metal`,
`metal.mk`), the clock tree sized to its loads with its power breakdown
(`make power-breakdown`), the chip top's constraints one file a corner with
the models timed against them (`make check-models`), the antenna diodes at
the SRAM pins with the antenna check on the merged GDS (`make
check-antenna`), the bench on the unbuilt rotator sizes (`make
test-rot-mults`), and the sign-off and release of both revisions (run 22,
release 1.5; run 21 over run 20's build folder, release 1.4; run 19,
release 1.3, and run 16, release 1.2, from an empty build folder),
recorded in `runs/signoff.csv`.

Open, and weaknesses:

- The sign-off's antenna check reads each SRAM as its abstract and cannot
  see the nets that break the rule in the merged GDS. It stays open in
  `signoff/pending` under a row whose reason starts with 'tool:', and `make
  check-antenna` stands in for it.
- `make check-antenna` lists only gates at or over a limit, so the margin of
  the nets that pass is not known. It takes 21 to 25 minutes a GDS on one
  core (4 GB).
- Release 1.5's databases were built stage by stage through make on commits
  7afad26 to 3cafc6b, whose flow, round and metal-only change inputs equal
  release 1.5's, and its `make signoff` (run 22) ran on commit 66e99a0 over
  that build folder. There the antenna check failed on a path fault, and
  it passed when run alone on commit 7d921c6; `make signoff` has not been
  run on commit 7d921c6.
- Tie-driven SRAM inputs get no diode, since their driver is joined on
  Metal1 and their wire is a few microns long; the antenna check on the
  merged GDS covers them.
- Release 1.4's layout, which chip integration may still hold, has SRAM
  nets that break the antenna rule in its GDS.
- `make check-models` times each revision's timing models against its chip
  top constraints with the block alone, every port tied to a chip pin, so
  no wire or cell of the chip top is in its paths. The files' line
  `current_design stap_top` is ignored there with a warning, since the top
  of that netlist is not the block.
- The specification's cancellation depth is stated for a reference channel
  at most 3 dB below the strongest channel and no channel more than 12 dB
  below it. With a weaker reference the weights' walk along the directions
  that only the noise fixes is measured against less reference power, and
  the depth is not promised. No testbench run has a reference channel
  weaker than the others, and the arithmetic for such gains was not run
  here.
- The metal-only change of commit c058910 failed on run 17's and run 18's
  bases with two shorts where the spare inverter `spare_05_inv_1` has its
  output pin under a held clock wire on Metal2. From commit 9046039 a
  routing marker on a changed net leaves out the nearest spare cell of the
  change on that net, and the change is chosen again
  (`eco/metal/attempts.sh`, up to four attempts); in run 19's `make
  signoff` the second attempt routed clean and was signed off. The retry
  steps round such a pin; it does not keep the router from leaving it.
- The metal-only change is signed off on the kit's main deck only
  (`[decks] extra_rules = false` in `signoff/stap_metal.toml`, as at a
  release), to keep `make signoff` with its three sign-offs one after
  another within about four hours; the base's sign-off runs the extra rules
  on the layout that the change starts from.
- `make signoff` runs its three sign-offs one after another, so that only
  one writes `runs/signoff.csv` at a time, and builds the ECO rounds and the
  metal-only change while the base is signed off; it samples memory every
  20 s and prints the peak. Run 19 ran it to its end in 3 h 30 min
  (`SIGNOFF_JOBS=8`) with a peak of 35.8 GB of 47 GB and no swap, with the
  base's release run beside the revision's sign-off; without that run its
  peak was 30.7 GB.
- The tree builder's dummy loads include 30 sg13g2_buf_16, and 46 clock
  buffers stay over the 0.14 ns sizing target as sg13g2_buf_16 at the tree
  stage (long wires); in runs 18 and 19 the routing repair stepped up 25
  clock buffers and relayed no clock pin. The middle level of the insertion
  (root gate to leaf gate) takes 1.209 ns without derates against its 1.10 ns
  share of the budget, within the 2.95 ns total (1.269 ns with derates).
- The clock insertion check with derates has not been seen to fail on an
  input that passes without them (doc/verification.rst, Known weaknesses).
- The chip top's constraints are built by `make views` and `make views-eco`
  and are not compared by the sign-off, which keeps the LEF and Liberty
  views only.
- Register power (22.9 mW) was left as it is: of the registers clocked in
  nearly every cycle whose data rarely changes, almost all have no enable in
  the RTL, and a smaller clock-gate group gains about 0.08 mW (run 17's
  record). Downsizing data cells with slack at 7.042 ns saved 0.5 mW in a
  trial but quadrupled the TNS left to the ECO rounds, and was not applied.
- No spare flop is on the ungated clock (specification, Spare cells), so a
  late fix that needs a free-running register cannot be made in the metal
  layers alone.
- The metal-only change finds its long net by a rule that found 2 usable
  nets of 120 on run 15's base; the router of its scratch session can leave
  markers where a spare cell's pin lies under held wiring, which the retry
  above steps round by taking other spares, and its DEF reader covers only
  what OpenROAD writes (`eco/metal`).
- Release 1.1's ECO rounds and views were not rebuilt from an empty build
  folder. Its base was: `make gds` from an empty folder at commit d2906a0
  gave the same database as the released one at every stage, compared as
  DEF and logs by `scripts/compare_builds.sh`, and a GDS that differs only
  in its date fields (run 14).
- The release runs' drc ran the kit's decks without its extra rules (the
  sign-off leaves them out of a release of over 10,000 cells) and without
  density, which is left to the chip top's fill.
- The pin positions of run 13 differ from release 1.0's along the same edges
  and layers, because the pin placer followed the netlist, which the
  registered enables changed (integration notes, Outline and pins). From run
  15 the pins come from a plan equal to release 1.1's.
- Up to release 1.1 each ECO round and the closing stage removed the wires
  of every net at an SRAM pin and drew them again, because the router
  otherwise stopped with `DRT-1231` (a pin without access point) on an SRAM
  pin that was not touched (run 09). Every pin that failed is on the bottom
  macro row, the only one whose pins straddle a gcell row, and run 15 keeps
  the gcell rows clear of the SRAM pins and no longer redraws those nets.
  The closing stages and rounds of runs 15 and 16 routed without
  `DRT-1231`, but the cause was not reproduced on a copy of release 1.1's
  database, so it rests on that geometry and on those runs' stages.
- Detailed routing after an extraction in the same OpenROAD session stopped
  on wires at port pins that it read as non-orthogonal (`DRT-1010`), so the
  closing stage extracts in a session of its own. The cause is not known.
- The ECO sizing crashes in the global router's callback
  (`grt::GlobalRouter::addDirtyNet`, signal 11) on a database as loaded. In
  release 1.1's rounds repair_design inserted buffers first, which avoided
  it; on run 15's base it inserted nothing and round 1 crashed. An
  incremental global route started and ended ahead of the repairs avoids it
  (reproduced by hand on the round's start both ways); left started through
  the round, it made the detailed route after the antenna diodes redraw most
  of the block. Its cause inside the router is not known. The rounds'
  endpoint-buffering step never buffered a pin, so it is untried on a routed
  database.
- Four mutants survive the sign-off's draw on this RTL (26 of 30 caught,
  the bar is 26). `make survivors` proves that two of them (a read-select
  qualifier in the R store and the weight group's clock gate held open)
  change no output in any cycle (unit proofs joined by a written argument,
  `tests/formal/README.rst`). From release 1.2 it also proves the third,
  `set_start_next` without its frame qualifier, except one step of the
  argument that joins its unit proofs: that the chirp gate gives an edge in
  each of the three cycles after a set start, which rests on reasoning
  because a run on the top level did not finish within 20 minutes. The
  array miter of that proof starts both copies from one power-up state for
  registers without reset. For the fourth (`busy_next` held high, which
  opens three gates in nearly every cycle), two pieces are proved: the
  array's outputs are unchanged apart from `busy_next`, which only adds
  cycles, and the weight group gives equal outputs with any extra clock
  edges. The array and chirp groups with extra edges are not proved, so this
  survivor rests on reasoning and on simulation of a second copy beside the
  original (`doc/verification.rst`). No port test can catch any of the four.
- Seen in run 12 and not followed up: the electrical check's worst fanout
  differs between the two revisions on an unchanged net. The frozen check
  and the budget script count added cells differently: in run 16 the frozen
  check counted 6 and the script 30, and the 24 between are the rounds'
  antenna diodes (20 in round 1 and 4 in round 2 by their change lists),
  which the script counts and the frozen check does not; in run 19 they
  counted 3 and 9, the 6 between being round 1's antenna diodes.

## Using it

The project needs the `signoff` command installed on the machine, which is
the project's sign-off; only `SIGNOFF PASS` from it counts as signed off. It
also uses Yosys (with `read_slang`), OpenROAD, Verilator, Python 3 with
NumPy and pytest, the IHP SG13G2 kit in `$PDK_ROOT` and the flow platform in
`$FLOW_HOME`.

Make `build` a link to a folder outside the checkout (for example under
`/var/cache`) before a long run. The test command, which CI runs, is

    make ci

It runs the model's unit tests and checks the committed vectors against the
model, runs the survivor proofs (`make survivors`), runs
`signoff run signoff/stap.toml --only lock,design,bench,mutants,coverage`,
runs the bench's twelve runs on copies of the RTL with ROT_MULTS at 5 and 6
against the model's vectors for each (`make test-rot-mults`), and runs the flow through global placement followed by its constraint, macro and supply checks
(`flow/check.tcl`), the floorplan and scan check
(`scripts/check_floorplan.tcl`) and `signoff run --early` on the placed
database. Other targets: `make flow` (to detailed placement), `make gds` (to
`build/flow/6_final.gds` and the views, 1 h 36 min at 8 threads from an
empty build folder in run 19), `make timing`
(the flow's slack in one session a mode and corner), `make -k checks` (the
project's own checks on `build/flow/6_final.odb`), `make ir-sources` (the
IR-drop feed points, `signoff/stap.sources.toml`), `make image`,
`python3 model/gen_cases.py` (regenerates `tests/cases`), and
`scripts/compare_builds.sh FIRST SECOND STAGE...` (the same stages of two
build folders compared as DEF and logs). `make views`
writes the base's hand-off views to `build/flow/views` and `make
commit-views` copies the LEF and Liberty models into `views/base`; `make
views-eco` and `make commit-views-eco` do the same for the revision. `make
eco` runs the timing ECO rounds (`eco/round.tcl`, settings per round in
`eco.mk`), each on the previous round's final database and the first on the
base's (`build/eco/round1` and `round2`), with their timing and change budget
(`scripts/eco_budget.py`). `make signoff` builds the base to GDS and its
views (reusing each stage whose inputs' content is unchanged), runs the ECO
rounds, their views and the metal-only change while `signoff run --record`
signs off `signoff/stap.toml`, runs the own checks on both final databases
and the change budget and `make check-antenna` on all three GDS files, then signs off `signoff/stap_eco.toml` and
`signoff/stap_metal.toml` with `--record`, one after the other, and prints
one line for each and the memory peak (3 h 30 min at `SIGNOFF_JOBS=8` from
an empty build folder in run 19). `make power-breakdown` sums the base's
sign-off power table (`POWER_CONFIG=stap_eco OUT=build/eco/round2` for the
revision's) by group, stage and level of the clock tree, drive and unit, and
fails when the table does not parse or its total is more than 1% from the
sign-off's figure. `make metal` runs the metal-only change alone (`build/metal`), `make
check-pins` compares a built abstract's pins with release 1.1's, `make
check-models` times the views' timing models against the chip top's
constraints with propagated clocks at each corner, `make check-antenna` runs the kit's antenna deck on a GDS
(`OUT=build/eco/round2` or `OUT=build/metal` for the others) with a driver
or diode counted only from the metal that joins it, and
`scripts/redrawn_nets.py START PLACED [FINAL]` counts the nets that a
closing stage or round redrew.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, design review, verification plan, vector format, integration notes |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model, vector generator and their tests |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | one SDC per mode, and the pin plan |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table and records |
| `views/` | the LEF abstract and timing models of each revision |
| `eco/` | timing ECO round script, and the metal-only change (`eco/metal`) |
