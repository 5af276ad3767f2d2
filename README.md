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

![routed block](runs/routed.png)

## Status

**Release 1.0 is commit 73a5b58.** Both revisions are signed off from one
`make signoff` on a fresh clone (run 12), and `signoff run --release` was
run on that commit for both configurations (verdicts below). Commits after
73a5b58 change only documents.

The RTL is complete at full size and frozen at commit 7809d0a, with the
outline fixed at RTL freeze (core 2,602.08 x 1,735.02 um, die 2,642.40 x
1,780.38 um, specification, Floorplan). The changes after the freeze, each
called for by a line of run 05's sign-off, are listed in the specification's
change table and were made at commit 4b126ca.

**The 136 MHz base is signed off.** Run 08 (RTL 4b126ca; synthesis to
detailed route from run 07 with the flow of commit a67461d, whose scripts
for those stages are unchanged; repair on the routed database, antenna
stage, fill and GDS with the flow of commit fd7856c) ends in `SIGNOFF PASS
stap: 29 passed` in run 12, as it did in its own run on commit f7aa952.

**The 142 MHz revision is signed off.** Five timing ECO rounds on run 08
(run 10, `make eco`) end in `SIGNOFF PASS stap_eco: 30 passed` in run 12:
setup +0.111 ns at 7.042 ns, hold +0.047 ns, with 0.25% of the instances
touched and 0.08% of cell area added, netlist, clock tree, ports, pins and
outline unchanged from the base.

Run 12 is `make signoff SIGNOFF_JOBS=7` on a fresh clone of commit 175c590
over the kept build folder (`runs/12-release-signoff.rst`). Every stage,
round and view was reused because its inputs' content sums matched: the run
shows that main's scripts built the databases that it signs off, but it is
not a rebuild from an empty build folder. It also left out the own checks on
round 5 (a Makefile fault, fixed in 9d65b7d); they were run on their own and
pass. A second `make signoff` on a fresh clone of 54a0b9f printed every
line, all passing: both SIGNOFF PASS (lock included), the change budget, and
the own checks on both databases (`runs/12-make-signoff-final.txt`).

`signoff run --release -j 7` on commit 73a5b58, run from a clone with the
locked files beside it: `SIGNOFF PASS stap: 31 passed; not applicable:
frozen, levels, faults` and `SIGNOFF PASS stap_eco: 32 passed; not
applicable: levels, faults`, with lock and record passed in both
(`runs/12-release-base.txt`, `runs/12-release-eco.txt`).

### 136 MHz base

Figures from run 12's sign-off (`runs/12-signoff-base.txt`) and own checks
(`runs/12-make-signoff.txt`) on run 08's database, commit 175c590, unless a
row names another run.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 4,096 cycles per chirp | 4,096 (`bench_chirp_cycles`) | `signoff` bench, workload run |
| cancellation depth, one interferer | at least 30 dB | 38.11 dB or more, chirps 4 to 9 | bench run `depth` (run 08) |
| bench on RTL and on both netlists | 12 runs pass | 12 of 12 on RTL, synthesized and final netlists | `signoff` bench, gatesim |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | `signoff` mutants |
| coverage | 90% of lines and branches | 99.9% lines, 99.5% branches | `signoff` coverage |
| equivalence, final netlist against synthesis and RTL | proved | against synthesis proved; against the RTL every register matched, 733 of 32,622 compare points (partial products) rest on the check's random runs | `signoff` equiv, rtl |
| cells | about 31,000 planned; the specification's size limit of 62,000 | 58,435 logic cells in the synthesized netlist, buffers and ties aside (size check passes); 1.355 mm2 of standard cells after routing | `signoff` size |
| utilization, cells and macros over the core | 53% | 51.21% after routing | `make check-utilization` |
| setup at 136 MHz, slow corner, routed | WNS >= 0 | +0.081 ns (func), met in shift | `signoff` slack |
| hold, every corner and mode | WNS >= 0 | +0.016 ns (fast corner) | `signoff` slack |
| clock insertion delay | at most 3.0 ns | 2.871 ns at most, slow corner | `make check-insertion` |
| port register skew | within 0.5 ns of the mean | 0.428 ns at the slow corner | `signoff` clocks |
| clock-pin slew, typical corner | at most 150 ps | 114.6 ps | `signoff` clocks |
| slew, capacitance, fanout | Liberty's limits | met (slew 0.511 of 0.595 ns, 280.3 of 300 fF, fanout 4 of 8) | `signoff` electrical |
| antenna | no net over the rules | 0 nets | `signoff` antenna |
| power, workload, typical corner | reported | 60.86 mW | `signoff` power |
| idle power | at most 15% of full load | 1.223 mW, 1.6% of 78.44 mW at full load | `make check-idle-power` |
| static IR drop | at most 3% per rail | 0.20% (2.37 mV) on VDD, fed at TopMetal2 strap crossings every 150 um for each net | `signoff` ir |
| scan shift through every chain | 8 chains pass | 8 of 8 (9,830 flops, longest 1,387) | `make check-scan` |
| no unknown control output after reset | none | 0 unknowns | `make check-four-state` |
| TopMetal2 shapes | none | 0 shapes | `make check-topmetal2` |
| die area | at most 4.705 mm2 | 4.704 mm2 | `signoff` goals |
| DRC, LVS | clean | clean (drc 3 of 3, 5,727 s; LVS 11 of 11) | `signoff` drc, lvs |
| hand-off views | built, committed ones match | LEF and three Liberty models in `views/base`, equal to the built ones (rebuilt 4 of 4) | `signoff` rebuilt |
| full sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | run 12 |

### 142 MHz revision

Figures from run 12's sign-off (`runs/12-signoff-eco.txt`) and own checks
(`runs/12-make-signoff.txt`) on ECO round 5 of run 10, commit 175c590 (own
checks on round 5 on commit 9d65b7d), unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| setup at 7.042 ns, slow corner, routed | WNS >= 0 | +0.111 ns (func), met in shift; -0.230 ns on 13 endpoints on the base before the rounds (run 10) | `signoff` slack |
| hold, every corner and mode | WNS >= 0 | +0.047 ns (fast corner) | `signoff` slack |
| change budget | 5% of instances, 2% of cell area | 184 of 73,691 instances (0.25%), +1,083.2 um2 (0.08%) over five rounds | `make eco-budget` |
| equivalence with the frozen netlist and the RTL | proved | against the frozen netlist proved; against the RTL every register matched, 733 of 32,622 compare points rest on the check's random runs | `signoff` equiv, rtl |
| frozen logic, clock tree, ports, pins, outline | unchanged | unchanged (frozen 6 of 6) | `signoff` frozen |
| bench on RTL and on both netlists | 12 runs pass | 12 of 12 on RTL, on the synthesized and on round 5's netlist (clk at design.json's 7.353 ns; the simulation has no cell delays) | `signoff` bench, gatesim |
| clock insertion delay | at most 3.0 ns | 2.853 ns at most, slow corner | `make check-insertion` |
| port register skew | within 0.5 ns of the mean | 0.410 ns at the slow corner | `signoff` clocks |
| clock-pin slew, typical corner | at most 150 ps | 132.4 ps | `signoff` clocks |
| slew, capacitance, fanout | Liberty's limits | met (slew 0.552 of 0.595 ns, 267.5 of 300 fF, fanout 8 of 8) | `signoff` electrical |
| power, workload at 7.042 ns, typical corner | reported | 63.51 mW | `signoff` power |
| idle power | at most 15% of full load | 1.223 mW, 1.6% of 78.45 mW at full load | `make check-idle-power` |
| static IR drop | at most 3% per rail | 0.21% (2.52 mV) on VDD | `signoff` ir |
| utilization, scan, TopMetal2 | as for the base | 51.23%, 8 of 8 chains, 0 TopMetal2 shapes | own checks |
| DRC, LVS | clean | clean (drc 3 of 3, 5,767 s; LVS 11 of 11) | `signoff` drc, lvs |
| hand-off views | built, committed ones match | round 5's LEF and three Liberty models in `views/eco`, equal to the built ones (rebuilt 4 of 4) | `signoff` rebuilt |
| full sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed | run 12 |

This block has one level, so flat timing across a hierarchy does not apply.

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact reference model and its
vectors (`model/`, `tests/cases/`), the full RTL (`rtl/`, frozen, with the
listed changes), the self-checking testbench (`tb/`), constraints for the
func and shift modes (`constraints/`), the flow from synthesis to GDS
(`flow/`) with scan replacement and stitching, a scripted clock trunk,
antenna repair, a repair stage and an antenna stage on the routed database,
the flow's own timing in one session a mode and corner, the project's own
checks (`scripts/`, `checks.mk`), the hand-off views of both revisions
(`views/base`, `views/eco`), the integration notes, the timing ECO rounds
(`eco/`, `eco.mk`) with their change budget script, and the sign-off of both
revisions from one `make signoff` (run 12), recorded in `runs/signoff.csv`.

Open, and weaknesses:

- `make signoff` has not been run from an empty build folder on main. Run 12
  reused every stage by its content sums, and run 08 itself reuses run 07's
  stages up to detailed routing. The flow alone (`make gds views`) was run
  from an empty build folder in run 11, on the branch `gate-enable`; a full
  rebuild takes about 2.5 hours to GDS and about 4 more for the five rounds.
- Each ECO round removes the wires of every net at an SRAM pin and draws
  them again, because the router otherwise stops with `DRT-1231` (a pin
  without access point) on an SRAM pin that the round did not touch (run
  09). Those nets' timing and loads therefore move from round to round, and
  a round's repairs, made on estimates before routing, do not see it (round
  3 missed hold by 0.043 ns on `chirp_buffer.g_bank[2]` B_ADDR[0], which
  round 4 repaired; round 4 left `fanout29415/X` at 300.2 fF of 300 fF,
  which round 5 sized up).
- The ECO sizing crashes in the global router's callback
  (`grt::GlobalRouter::addDirtyNet`, signal 11) unless repair_design runs
  first. Its cause is not known. The rounds' endpoint-buffering step never
  buffered a pin, so it is untried on a routed database.
- The chirp group's root gate enable still crosses the core (setup +0.081 ns
  at 136 MHz is on this path). The RTL that registers each root gate's
  enable beside its gate is on the branch `gate-enable` (run 11): built from
  an empty build folder, it misses 136 MHz by 0.018 ns in the flow's timing
  on a port register to the chirp controller, so it is not on this line.
- Two mutants survive the sign-off's draw (a read-select qualifier in the R
  store and the weight group's clock-gate enable held open). `make survivors`
  proves that neither changes any output in any cycle (unit proofs joined by
  a written argument, `tests/formal/README.rst`), so no port test can catch
  them and they stay survivors of the mutants check.
- Seen in run 12 and not followed up: the electrical check's worst fanout
  differs between the two revisions on an unchanged net, and the sign-off's
  frozen check counts added and moved cells differently from the budget
  script (`runs/12-release-signoff.rst`).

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
and runs the flow through global placement followed by its constraint, macro and supply checks
(`flow/check.tcl`), the floorplan and scan check
(`scripts/check_floorplan.tcl`) and `signoff run --early` on the placed
database. Other targets: `make flow` (to detailed placement), `make gds` (to
`build/flow/6_final.gds`, about three hours at 8 threads), `make timing`
(the flow's slack in one session a mode and corner), `make -k checks` (the
project's own checks on `build/flow/6_final.odb`), `make ir-sources` (the
IR-drop feed points, `signoff/stap.sources.toml`), `make image`, and
`python3 model/gen_cases.py` (regenerates `tests/cases`). `make views`
writes the base's hand-off views to `build/flow/views` and `make
commit-views` copies the LEF and Liberty models into `views/base`; `make
views-eco` and `make commit-views-eco` do the same for the revision. `make
eco` runs the timing ECO rounds (`eco/round.tcl`, settings per round in
`eco.mk`), each on the previous round's final database and the first on the
base's (`build/eco/round1` to `round5`), with their timing and change budget
(`scripts/eco_budget.py`). `make signoff` builds the base to GDS and its
views (reusing each stage whose inputs' content is unchanged), runs the ECO
rounds and their views, runs `signoff run --record` on
`signoff/stap.toml` and `signoff/stap_eco.toml`, the own checks on both
final databases and the change budget, and prints one line for each.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, design review, verification plan, vector format, integration notes |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model, vector generator and their tests |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | one SDC per mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table and records |
| `views/` | the LEF abstract and timing models of each revision |
| `eco/` | timing ECO round script |
