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
change table and were made at commit 4b126ca. Run 07 built that RTL from
synthesis to GDS on the frozen outline with the flow of commit a67461d, and
`signoff run signoff/stap.toml --record` on it, with drc in a run of its own,
ends in SIGNOFF FAIL (24 checks passed, drc not finished). rtl and slack
failed only on run 05's pending rows, which this run made stale and which
are now removed. Setup and hold are met in both modes at every corner, the
port registers are within their skew limit and no clock net exceeds the
fanout limit. Left open are 13 slew misses on the test_mode net to the
clock gates, 3 capacitance misses on capture flops and the clock-pin slew
of 4 registers, each in `signoff/pending` with its figure. The block is not
signed off. Figures below come from run 07 unless a row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 4,096 cycles per chirp | 4,096 (`bench_chirp_cycles`) | `signoff`, bench, workload run |
| cancellation depth, one interferer | at least 30 dB | 38.11 dB or more, chirps 4 to 9 | bench run `depth` |
| bench on RTL and on both netlists | 12 runs pass | 12 of 12 on RTL, synthesized and final netlists | `signoff` bench, gatesim |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | `signoff` mutants |
| coverage | 90% of lines and branches | 99.9% lines, 99.5% branches | `signoff` coverage |
| equivalence, final netlist against synthesis and RTL | proved | against synthesis proved; against the RTL every register matched, 733 of 32,622 compare points (partial products) rest on the check's random runs | `signoff` equiv, rtl |
| cells | about 31,000 planned; the specification's size limit of 62,000 | 58,435 logic cells in the synthesized netlist, buffers and ties aside (size check passes); 1.355 mm2 of standard cells after routing | `signoff` size |
| utilization, cells and macros over the core | 53% | 51.20% after routing | `make check-utilization` |
| setup at 136 MHz, slow corner, routed | WNS >= 0 | +0.081 ns (func), met in shift | `signoff` slack |
| hold, every corner and mode | WNS >= 0 | met (+0.044 ns, func, fast corner) | `signoff` slack |
| setup at 142 MHz, flow's extracted report | reported | -0.230 ns on 12 endpoints (TNS -1.704 ns) | `make timing` |
| clock insertion delay | at most 3.0 ns | 2.747 ns at most, slow corner | `make check-insertion` |
| port register skew | within 0.5 ns of the mean | met at every corner | `signoff` clocks |
| clock-pin slew, typical corner | at most 150 ps | 184.5 ps on 4 of 9,830 pins, over | `signoff` clocks |
| slew, capacitance, fanout | Liberty's limits | 13 slew and 3 capacitance misses, fanout met | `signoff` electrical |
| idle power | at most 15% of full load | 1.222 mW, 1.6% of 78.5 mW at full load | `make check-idle-power` |
| static IR drop | at most 3% per rail | 0.20% (2.35 mV) on the worst rail, fed at TopMetal2 strap crossings every 150 um for each net | `signoff` ir |
| scan shift through every chain | 8 chains pass | 8 of 8 (9,830 flops, longest 1,387) | `make check-scan` |
| no unknown control output after reset | none | 0 unknowns | `make check-four-state` |
| TopMetal2 shapes | none | 0 shapes | `make check-topmetal2` |
| die area | at most 4.705 mm2 | 4.704 mm2 | `signoff` goals |
| DRC, LVS | clean | LVS clean (11 of 11); the drc check on this GDS did not finish in the run (run 05's GDS passed it) | `signoff` drc, lvs |
| full sign-off | SIGNOFF PASS | SIGNOFF FAIL, 24 passed; rtl and slack on stale pending rows only; clocks and electrical open; drc not finished | run 07 |

This block has one level, so flat timing across a hierarchy does not apply.

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact reference model and its
vectors (`model/`, `tests/cases/`), the full RTL (`rtl/`, frozen, with the
listed changes), the self-checking testbench (`tb/`), constraints for the
func and shift modes (`constraints/`), the flow from synthesis to GDS
(`flow/`) with scan replacement and stitching, a scripted clock trunk,
antenna repair and a repair stage on the routed database, the flow's own
timing in one session a mode and corner (within 0 ps of the sign-off on
run 05's database), the project's own checks (`scripts/`, `checks.mk`) and
`make signoff`.

Open, each with its figure in `signoff/pending` where the sign-off judges it:

- Slew on the test_mode net to the clock gates' SCE pins (13 pins, worst
  2.78 ns against 2.507 ns). The repair on the routed database keeps the
  constraints' case analysis on test_mode and so leaves that net alone,
  though detailed routing added diodes to it.
- Capacitance on 3 capture flops (worst 357 fF against 300 fF).
- Clock-pin slew at the typical corner on 4 of the chirp buffer's new read
  address registers (184.5 ps against 150 ps).
- The drc check of run 07's GDS did not finish with the rest of the run, so
  DRC is not judged for this database. The drc check does not check
  density.
- The 142 MHz ECO rounds, the committed hand-off views and release 1.0 are
  not done. The scripts for them (`eco/`, `eco.mk`, `views.mk`,
  `signoff/stap_eco.toml`, `scripts/eco_budget.py`) were tried on run 05's
  database only.
- The chirp group's root gate enable still crosses the core. Registering it
  beside the gate is prepared but not part of this RTL.
- The specification's insertion budget by level is not derived again for
  the tree of run 07, whose port branches and split levels move delay
  between levels; the total stays within 3.0 ns.
- Two mutants survive (a read-select qualifier in the R store and the weight
  group's clock-gate enable held open); both change only idle toggling, as
  `doc/verification.rst` explains.

## Using it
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
model, runs `signoff run signoff/stap.toml --only lock,design,bench,mutants,coverage`,
and runs the flow through global placement followed by its constraint,
macro and supply checks (`flow/check.tcl`), the floorplan and scan check
(`scripts/check_floorplan.tcl`) and `signoff run --early` on the placed
database. Other targets: `make flow` (to detailed placement), `make gds`
(to `build/flow/6_final.gds`, about three hours at 8 threads), `make timing`
(the flow's slack in one session a mode and corner), `make -k checks`
(the project's own checks on `build/flow/6_final.odb`), `make ir-sources`
(the IR-drop feed points, `signoff/stap.sources.toml`), `make image`, and
`python3 model/gen_cases.py` (regenerates `tests/cases`). `make signoff`
builds to GDS, then runs `signoff run signoff/stap.toml --record` beside
every own check and prints one line for each.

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
