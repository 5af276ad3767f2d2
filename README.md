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

![placed block](runs/placed.png)

## Status

The RTL is complete at full size and passes its testbench, and the flow
places it on its floorplan within the placed timing target. Nothing has been
routed yet, and the block is not signed off. Figures below come from commit
e19e66f unless a row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 4,096 cycles per chirp | 4,096 (`bench_chirp_cycles`) | `signoff --only bench`, workload run |
| cancellation depth, one interferer | at least 30 dB | 38.11 dB or more, chirps 4 to 9 | bench run `depth` |
| bench on RTL | 12 runs pass | 12 of 12 | `signoff --only bench` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | `signoff --only mutants` |
| coverage | 90% of lines and branches | 99.9% lines, 99.5% branches | `signoff --only coverage` |
| placed cells | about 31,000 planned | 66,214 standard cells, 1.160 mm2 | runs/ run 03 |
| utilization, cells and macros over the core | 53% | 48.0% on a 2,570 x 1,715 um core | run 03, `scripts/check_floorplan.tcl` |
| setup at 136 MHz, slow corner, placed, ideal clocks | WNS >= -0.37 ns (5% of the period) | +0.021 ns (TNS 0), met | runs/ run 03 |
| setup at 142 MHz, same conditions | reported | -0.290 ns (TNS -41.6 ns) | runs/ run 03 |
| clock insertion delay | at most 3.0 ns | not measured, no clock tree yet | |
| idle power | at most 15% of full load | not measured | |
| static IR drop | at most 3% per rail | not measured | |
| DRC, LVS, routing, full sign-off | clean, SIGNOFF PASS | not run | |

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact reference model and its
vectors (`model/`, `tests/cases/`), the full RTL (`rtl/`), the self-checking
testbench (`tb/`), constraints for the func and shift modes (`constraints/`),
and the flow from synthesis through detailed placement with scan replacement
and stitching (`flow/`), which meets the placed timing target at 136 MHz.

Open:

- The design is about twice the requirements' 31,000-cell estimate (see the
  specification's Size section). ROT_MULTS is 4, the value nearest the
  estimate, and the planned size and outline are corrected to the measured
  figures.
- After detailed placement three interface flops lie one to three rows
  outside their channel (`signoff/pending`).
- Clock tree, routing, GDS, the full `signoff run`, the scan shift
  simulation, the four-state simulation, the insertion-delay, idle-power,
  IR-drop and TopMetal2 scripts, RTL freeze and the 142 MHz ECO rounds are
  not done.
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
model, runs `signoff run signoff/stap.toml --only lock,design,bench,mutants,coverage`,
and runs the flow through global placement followed by its constraint,
macro and supply checks (`flow/check.tcl`), the floorplan and scan check
(`scripts/check_floorplan.tcl`) and `signoff run --early` on the placed
database. Other targets: `make flow` (to detailed placement), `make image`,
`python3 model/gen_cases.py` (regenerates `tests/cases`).

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, design review, verification plan, vector format |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model, vector generator and their tests |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | one SDC per mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table and records |
