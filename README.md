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

The RTL is complete at full size and frozen at commit 7809d0a, with the
outline fixed at RTL freeze (core 2,602.08 x 1,735.02 um, die 2,642.40 x
1,780.38 um, specification, Floorplan). The changes after the freeze, each
called for by a line of run 05's sign-off, are listed in the specification's
change table and were made at commit 4b126ca.

**The 136 MHz base is signed off.** Run 08 (RTL 4b126ca; synthesis to
detailed route from run 07 with the flow of commit a67461d, whose scripts
for those stages are unchanged; repair on the routed database, antenna stage,
fill and GDS with the flow of commit fd7856c) ends in `SIGNOFF PASS stap: 30
passed` from `signoff run signoff/stap.toml -j 8 --record` on commit f7aa952,
drc included, and every own check passes on it (`make -k checks`). That
database was not rebuilt from an empty build folder by `make signoff`, which
takes about four hours.

**The 142 MHz revision is routed but not signed off.** Five timing ECO
rounds on run 08 (run 10, `make eco`) meet setup at 7.042 ns (+0.111 ns) and
hold (+0.047 ns at the fast corner) in the flow's timing, within 0.25% of
the instances and 0.08% of the cell area. The sign-off on round 4 passed
slack (+0.043 ns, +0.027 ns) but failed the capacitance limit on one pin,
`fanout29415/X` at 300.2 fF of 300 fF, after the round redrew the SRAM nets.
Round 5 sizes that buffer up, and the sign-off has not been run on it.
Release 1.0 is not declared.

Figures below come from run 08 unless a row says otherwise.

### 136 MHz base

| target | specification | measured | run |
|---|---|---|---|
| throughput | 4,096 cycles per chirp | 4,096 (`bench_chirp_cycles`) | `signoff`, bench, workload run |
| cancellation depth, one interferer | at least 30 dB | 38.11 dB or more, chirps 4 to 9 | bench run `depth` |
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
| slew, capacitance, fanout | Liberty's limits | met (slew 0.511 of 0.595 ns, 280 of 300 fF, fanout 4 of 8) | `signoff` electrical |
| antenna | no net over the rules | 0 nets | `signoff` antenna |
| power, workload, typical corner | reported | 60.86 mW | `signoff` power |
| idle power | at most 15% of full load | 1.223 mW, 1.6% of 78.44 mW at full load | `make check-idle-power` |
| static IR drop | at most 3% per rail | 0.20% (2.37 mV) on VDD, fed at TopMetal2 strap crossings every 150 um for each net | `signoff` ir |
| scan shift through every chain | 8 chains pass | 8 of 8 (9,830 flops, longest 1,387) | `make check-scan` |
| no unknown control output after reset | none | 0 unknowns | `make check-four-state` |
| TopMetal2 shapes | none | 0 shapes | `make check-topmetal2` |
| die area | at most 4.705 mm2 | 4.704 mm2 | `signoff` goals |
| DRC, LVS | clean | clean (862 DRC rules; LVS 11 of 11) | `signoff` drc, lvs |
| hand-off views | built, committed ones match | LEF and three Liberty models in `views/base`, equal to the built ones | `signoff` rebuilt |
| full sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed | run 08 |

### 142 MHz revision

Figures come from the sign-off on ECO round 4 (run 10,
`signoff run signoff/stap_eco.toml -j 7 --record` on commit 2b1e065, stopped
before its drc, lvs, ir and rtl checks ended) unless a row names round 5,
whose figures are the flow's own timing. Round 5 is the last round and the
one that `signoff/stap_eco.toml` names.

| target | specification | measured | run |
|---|---|---|---|
| setup at 7.042 ns, slow corner, routed | WNS >= 0 | +0.043 ns (func); round 5 +0.111 ns (flow); -0.230 ns on 13 endpoints on the base before the rounds | `signoff` slack |
| hold, every corner and mode | WNS >= 0 | +0.027 ns (fast corner); round 5 +0.047 ns (flow) | `signoff` slack |
| change budget | 5% of instances, 2% of cell area | 184 of 73,691 instances (0.25%), +1,083.2 um2 (0.08%) over five rounds | `make eco-budget` |
| equivalence with the frozen netlist and the RTL | proved | against the frozen netlist proved; rtl on round 3 every register matched (733 of 32,622 compare points rest on random runs), on round 4 not finished | `signoff` equiv, rtl |
| frozen logic, clock tree, ports, pins, outline | unchanged | unchanged (frozen 6 of 6) | `signoff` frozen |
| slew, capacitance, fanout | Liberty's limits | **fanout29415/X 300.2 fF of 300 fF** (slow corner, func and shift); slew and fanout met; round 5 no miss (flow) | `signoff` electrical |
| power, workload at 7.042 ns, typical corner | reported | 63.52 mW (sum of the power check's instance table, round 4; base 60.86 mW at 7.353 ns) | `signoff` power |
| static IR drop | at most 3% per rail | not finished at the stop | `signoff` ir |
| DRC, LVS | clean | round 4 not finished at the stop; round 3 clean (drc 3 of 3, lvs 11 of 11) | `signoff` drc, lvs |
| utilization, scan, insertion, idle power, TopMetal2 | as for the base | 51.23%, 8 of 8 chains, 2.849 ns at most (slow), 1.224 mW idle (1.6%), 0 TopMetal2 shapes (all pass) | own checks on round 4 |
| hand-off views | built, committed ones match | round 5's LEF and three Liberty models in `views/eco`; round 4's matched (rebuilt 4 of 4) | `signoff` rebuilt |
| full sign-off | SIGNOFF PASS | not reached: electrical fails on round 4; round 5 not run | run 10, round 4 |

This block has one level, so flat timing across a hierarchy does not apply.

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact reference model and its
vectors (`model/`, `tests/cases/`), the full RTL (`rtl/`, frozen, with the
listed changes), the self-checking testbench (`tb/`), constraints for the
func and shift modes (`constraints/`), the flow from synthesis to GDS
(`flow/`) with scan replacement and stitching, a scripted clock trunk,
antenna repair, a repair stage and an antenna stage on the routed database,
the flow's own timing in one session a mode and corner, the project's own
checks (`scripts/`, `checks.mk`), the base's hand-off views (`views/base`,
`make views`), the integration notes, the base's sign-off (run 08), and the
timing ECO rounds (`eco/`, `eco.mk`) with their change budget script and the
revision's views (`views/eco`, round 4 of run 10).

Open:

- The 142 MHz revision (run 10): the sign-off on round 4 fails the
  capacitance limit by 0.2 fF on `fanout29415/X`, and round 5, which sizes
  it up, has not been signed off, so `signoff/stap_eco.toml` has not passed,
  `runs/signoff.csv` has no row for it and release 1.0 is not declared. Each
  round removes the wires of every net at an SRAM pin and draws them again,
  because the router otherwise stops with `DRT-1231` (a pin without access
  point) on an SRAM pin that the round did not touch (run 09). Those nets'
  timing therefore moves from round to round, and a round's hold repair,
  made on estimates before routing, does not see it (round 3 missed hold by
  0.043 ns on `chirp_buffer.g_bank[2]` B_ADDR[0], which round 4 repaired).
- The ECO sizing crashes in the global router's callback
  (`grt::GlobalRouter::addDirtyNet`, signal 11) unless repair_design runs
  first. Its cause is not known.
- `make signoff` has not been run from an empty build folder on this commit;
  run 08 reuses run 07's stages up to detailed routing. The flow alone
  (`make gds views`) was run from an empty build folder in run 11.
- The chirp group's root gate enable still crosses the core (setup +0.081 ns
  at 136 MHz is on this path). The RTL that registers each root gate's
  enable beside its gate is on the branch `gate-enable` (run 11): built from
  an empty build folder, it misses 136 MHz by 0.018 ns in the flow's timing
  on a port register to the chirp controller, so it is not on this line.
- Two mutants survive (a read-select qualifier in the R store and the weight
  group's clock-gate enable held open); both change only idle toggling, as
  `doc/verification.rst` explains.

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
model, runs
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
base's (`build/eco/round1` to `round3`), with their timing and change budget
(`scripts/eco_budget.py`). `make signoff` builds the base to GDS and its
views, runs the ECO rounds and their views, runs `signoff run --record` on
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
